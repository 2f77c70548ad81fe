// Downstream buffer: 4 KB ring shared by both uplinks, cut-through to srv_out
//
// Frames are stored whole and contiguous in a ring of 512 bus words. A frame that
// starts while the other uplink's frame is still arriving is placed after that
// frame's maximum size (269 words), so the earlier frame's unused reservation stays
// a hole until the reader passes it. A descriptor per frame, pushed at its SOF,
// gives the read order (order of first arrival) and the end of the frame once its
// EOF is written. The reader may follow a frame's writer one word behind.
//
// R_RDYs are given by accounting. The committed space is the ring from the oldest
// unread word to the end of the last reservation, plus 269 words for every frame
// that a peer may still send (login credit or R_RDYs given). One frame more is
// granted only while the committed space plus 269 fits in the ring plus the rx FIFO
// and ingress pipeline of one uplink, whose contents are already counted as
// committed. Events that raise the committed space take turns on a fixed cycle of
// ten phases, because the sum is registered and needs two cycles to follow a grant
// and three to follow a login release.
`default_nettype none

module down_buffer #(
  parameter UPLINK_FIFO_DEPTH = 48
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // frames from the two uplink ports
  input  wire [1:0]  down_valid,
  output wire [1:0]  down_ready,
  input  wire [63:0] down_data0,
  input  wire [63:0] down_data1,
  input  wire [1:0]  down_sof,
  input  wire [1:0]  down_eof,
  input  wire [1:0]  down_half,
  input  wire [3:0]  down_port0,
  input  wire [3:0]  down_port1,
  input  wire [1:0]  down_discard,
  input  wire [1:0]  down_frame_end,
  input  wire [1:0]  down_frame_closing,

  // credit interface
  input  wire [1:0]  uplink_committed,
  input  wire [1:0]  uplink_clear,
  output wire [1:0]  rrdy_owed,
  output wire [1:0]  rrdy_soon,
  output wire [1:0]  room_for_login,

  // server port out
  output wire        srv_out_valid,
  input  wire        srv_out_ready,
  output wire [63:0] srv_out_data,
  output wire        srv_out_sof,
  output wire        srv_out_eof,
  output wire        srv_out_half,
  output wire [3:0]  srv_out_port
);

  localparam [9:0]  MAX_FRAME   = 10'd269;
  localparam [11:0] LIMIT       = 12'd512 + (UPLINK_FIFO_DEPTH + 4) / 2 - 12'd269;
  localparam [11:0] SOON_WORDS  = 12'd96;
  localparam [4:0]  DESCRIPTORS = 5'd16;

  // Write arbitration, one word a cycle
  reg  [9:0] reserved_end;
  reg  [9:0] free_address;
  reg  [1:0] writing;
  reg  [9:0] write_address0;
  reg  [9:0] write_address1;
  reg  [3:0] write_slot0;
  reg  [3:0] write_slot1;
  reg        latest_uplink;
  reg        write_turn;
  reg  [4:0] slot_count;
  reg  [3:0] slot_tail;

  wire [9:0] word_address0;
  wire [9:0] word_address1;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [9:0] window0;
  wire [9:0] window1;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0] can_write;
  wire [1:0] grant;
  wire       pick;
  wire       write_fire;

  assign word_address0 = writing[0] ? write_address0 : reserved_end;
  assign word_address1 = writing[1] ? write_address1 : reserved_end;
  assign window0 = word_address0 - free_address;
  assign window1 = word_address1 - free_address;

  // A frame starts only with a SOF and a free descriptor; a stray word is taken and dropped
  assign can_write[0] = down_valid[0] & ~window0[9] & (writing[0] | ~down_sof[0] | (slot_count != DESCRIPTORS));
  assign can_write[1] = down_valid[1] & ~window1[9] & (writing[1] | ~down_sof[1] | (slot_count != DESCRIPTORS));
  assign pick = can_write[1] & (~can_write[0] | write_turn);
  assign grant[0] = can_write[0] & ~pick;
  assign grant[1] = can_write[1] & pick;
  assign write_fire = |grant;
  assign down_ready = grant;

  wire        in_sof;
  wire        in_eof;
  wire        in_half;
  wire [3:0]  in_port;
  wire [63:0] in_data;
  wire [9:0]  in_address;
  wire        in_writing;
  wire [3:0]  in_slot;
  wire        in_start;
  wire        in_store;
  wire        in_end;

  assign in_sof = pick ? down_sof[1] : down_sof[0];
  assign in_eof = pick ? down_eof[1] : down_eof[0];
  assign in_half = pick ? down_half[1] : down_half[0];
  assign in_port = pick ? down_port1 : down_port0;
  assign in_data = pick ? down_data1 : down_data0;
  assign in_address = pick ? word_address1 : word_address0;
  assign in_writing = pick ? writing[1] : writing[0];
  assign in_slot = pick ? write_slot1 : write_slot0;

  // A SOF inside a frame cannot come from down_ingress, which always ends a frame first
  assign in_start = write_fire & in_sof & ~in_writing;
  assign in_store = write_fire & (in_writing | in_sof);
  assign in_end = in_store & in_eof;

  // Descriptors
  reg        slot_uplink   [0:15];
  reg  [3:0] slot_port     [0:15];
  reg  [9:0] slot_start    [0:15];
  reg        slot_finished [0:15];
  reg  [9:0] slot_end      [0:15];
  reg        slot_half     [0:15];
  wire [3:0] end_slot;

  assign end_slot = in_writing ? in_slot : slot_tail;

  integer s;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 16; s = s + 1) begin
        slot_uplink[s] <= 1'b0;
        slot_port[s] <= 4'd0;
        slot_start[s] <= 10'd0;
        slot_finished[s] <= 1'b0;
        slot_end[s] <= 10'd0;
        slot_half[s] <= 1'b0;
      end
    end else begin
      if (in_start) begin
        slot_uplink[slot_tail] <= pick;
        slot_port[slot_tail] <= in_port;
        slot_start[slot_tail] <= reserved_end;
        slot_finished[slot_tail] <= 1'b0;
      end
      if (in_end) begin
        slot_finished[end_slot] <= 1'b1;
        slot_end[end_slot] <= in_address + 10'd1;
        slot_half[end_slot] <= in_half;
      end
    end
  end

  // Writers and reservation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_end <= 10'd0;
      writing <= 2'b00;
      write_address0 <= 10'd0;
      write_address1 <= 10'd0;
      write_slot0 <= 4'd0;
      write_slot1 <= 4'd0;
      latest_uplink <= 1'b0;
      write_turn <= 1'b0;
    end else begin
      if (write_fire) begin
        write_turn <= ~pick;
      end

      if (in_start) begin
        latest_uplink <= pick;
        reserved_end <= in_eof ? reserved_end + 10'd1 : reserved_end + MAX_FRAME;
      end else if (in_end & (latest_uplink == pick)) begin
        reserved_end <= in_address + 10'd1;
      end

      if (grant[0] & in_store) begin
        writing[0] <= ~down_eof[0];
        write_address0 <= word_address0 + 10'd1;
        if (in_start) begin
          write_slot0 <= slot_tail;
        end
      end
      if (grant[1] & in_store) begin
        writing[1] <= ~down_eof[1];
        write_address1 <= word_address1 + 10'd1;
        if (in_start) begin
          write_slot1 <= slot_tail;
        end
      end
    end
  end

  // Buffer macros, write port 0 and read port 1
  reg  [9:0]  read_address;
  wire        read_issue;
  wire [31:0] unused_high;
  wire [31:0] unused_low;
  wire [31:0] read_high;
  wire [31:0] read_low;

  sram_512x32 buffer_high (
    .clk       (clk),
    .test_mode (test_mode),
    .enable0   (in_store),
    .write0    (1'b1),
    .mask0     (4'b1111),
    .address0  (in_address[8:0]),
    .wdata0    (in_data[63:32]),
    .rdata0    (unused_high),
    .enable1   (read_issue),
    .address1  (read_address[8:0]),
    .rdata1    (read_high)
  );

  sram_512x32 buffer_low (
    .clk       (clk),
    .test_mode (test_mode),
    .enable0   (in_store),
    .write0    (1'b1),
    .mask0     (4'b1111),
    .address0  (in_address[8:0]),
    .wdata0    (in_data[31:0]),
    .rdata0    (unused_low),
    .enable1   (read_issue),
    .address1  (read_address[8:0]),
    .rdata1    (read_low)
  );

  // Reader
  reg        reading;
  reg  [3:0] slot_head;
  reg  [1:0] in_flight;
  reg  [1:0] queue_count;
  wire       head_present;
  wire       head_uplink;
  wire       head_finished;
  wire [9:0] head_end;
  wire [9:0] read_limit;
  wire       read_last;
  wire       room_out;
  wire [3:0] next_slot;
  wire [9:0] release_next;

  assign head_present = (slot_count != 5'd0);
  assign head_uplink = slot_uplink[slot_head];
  assign head_finished = slot_finished[slot_head];
  assign head_end = slot_end[slot_head];
  assign read_limit = head_finished ? head_end : (head_uplink ? write_address1 : write_address0);
  assign room_out = ({1'b0, in_flight} + {1'b0, queue_count}) < 3'd3;
  assign read_issue = reading & (read_address != read_limit) & room_out;
  assign read_last = head_finished & (read_address + 10'd1 == head_end);
  assign next_slot = slot_head + 4'd1;

  // The ring is freed only two cycles after its read, so a write never meets a read in flight
  assign release_next = (read_last & (slot_count != 5'd1)) ? slot_start[next_slot] : read_address + 10'd1;

  reg        first_word;
  reg  [1:0] release_valid;
  reg  [9:0] release_address0;
  reg  [9:0] release_address1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_address <= 10'd0;
      slot_head <= 4'd0;
      first_word <= 1'b0;
      release_valid <= 2'b00;
      release_address0 <= 10'd0;
      release_address1 <= 10'd0;
      free_address <= 10'd0;
    end else begin
      release_valid <= {release_valid[0], read_issue};
      release_address0 <= release_next;
      release_address1 <= release_address0;
      if (release_valid[1]) begin
        free_address <= release_address1;
      end

      if (!reading & head_present) begin
        reading <= 1'b1;
        read_address <= slot_start[slot_head];
        first_word <= 1'b1;
      end else if (read_issue) begin
        read_address <= read_address + 10'd1;
        first_word <= 1'b0;
        if (read_last) begin
          reading <= 1'b0;
          slot_head <= next_slot;
        end
      end
    end
  end

  // Descriptor count and tail
  wire slot_pop;

  assign slot_pop = read_issue & read_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 5'd0;
      slot_tail <= 4'd0;
    end else begin
      if (in_start) begin
        slot_tail <= slot_tail + 4'd1;
      end
      if (in_start & ~slot_pop) begin
        slot_count <= slot_count + 5'd1;
      end else if (slot_pop & ~in_start) begin
        slot_count <= slot_count - 5'd1;
      end
    end
  end

  // Marks of reads in flight
  reg  [1:0] mark_valid;
  reg  [6:0] mark_stage0;
  reg  [6:0] mark_stage1;
  wire [6:0] mark_now;

  assign mark_now = {first_word, read_last, read_last & slot_half[slot_head], slot_port[slot_head]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 2'b00;
      mark_stage0 <= 7'd0;
      mark_stage1 <= 7'd0;
    end else begin
      mark_valid <= {mark_valid[0], read_issue};
      mark_stage0 <= mark_now;
      mark_stage1 <= mark_stage0;
    end
  end

  // Output register and a three-word queue for reads that land while it stalls
  reg  [70:0] queue_entry [0:2];
  reg  [1:0]  queue_head;
  reg  [1:0]  queue_tail;
  reg         out_valid;
  reg  [70:0] out_word;
  wire [70:0] arriving;
  wire        out_free;
  wire        arrive;
  wire        direct;
  wire        from_queue;
  wire        queue_push;

  assign arriving = {mark_stage1, read_high, read_low};
  assign arrive = mark_valid[1];
  assign out_free = ~out_valid | srv_out_ready;
  assign from_queue = out_free & (queue_count != 2'd0);
  assign direct = out_free & (queue_count == 2'd0) & arrive;
  assign queue_push = arrive & ~direct;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, read_issue} - {1'b0, arrive};
    end
  end

  always @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= arriving;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
      out_valid <= 1'b0;
      out_word <= 71'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      if (from_queue) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, from_queue};

      if (from_queue) begin
        out_valid <= 1'b1;
        out_word <= queue_entry[queue_head];
      end else if (direct) begin
        out_valid <= 1'b1;
        out_word <= arriving;
      end else if (srv_out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign srv_out_valid = out_valid;
  assign srv_out_data = out_word[63:0];
  assign srv_out_port = out_word[67:64];
  assign srv_out_half = out_word[68];
  assign srv_out_eof = out_word[69];
  assign srv_out_sof = out_word[70];

  // Frames owed by each peer and R_RDYs owed to it
  reg  [2:0] outstanding0;
  reg  [2:0] outstanding1;
  reg  [4:0] pending0;
  reg  [4:0] pending1;
  reg  [1:0] committed_seen;
  reg  [1:0] counted;
  reg  [3:0] phase;
  reg  [1:0] grant_pulse;
  wire [1:0] arrival;
  wire [1:0] earned;
  wire [1:0] login;
  wire [1:0] may_grant;
  wire       space_ok;

  assign arrival[0] = (in_start & ~pick) | down_discard[0];
  assign arrival[1] = (in_start & pick) | down_discard[1];
  assign login = uplink_committed & ~committed_seen;

  // A frame leaves the owed credit at its start and earns its R_RDY at its end
  assign earned[0] = down_frame_end[0] & (arrival[0] ? (outstanding0 != 3'd0) : counted[0]);
  assign earned[1] = down_frame_end[1] & (arrival[1] ? (outstanding1 != 3'd0) : counted[1]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding0 <= 3'd0;
      outstanding1 <= 3'd0;
      pending0 <= 5'd0;
      pending1 <= 5'd0;
      committed_seen <= 2'b00;
      counted <= 2'b00;
      phase <= 4'd0;
      grant_pulse <= 2'b00;
    end else begin
      committed_seen <= uplink_committed;
      phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
      grant_pulse <= may_grant;

      if (uplink_clear[0]) begin
        outstanding0 <= 3'd0;
        pending0 <= 5'd0;
        counted[0] <= 1'b0;
      end else if (login[0]) begin
        outstanding0 <= 3'd1;
      end else begin
        outstanding0 <= outstanding0 + {2'd0, may_grant[0]} - {2'd0, arrival[0] & (outstanding0 != 3'd0)};
        pending0 <= pending0 + {4'd0, earned[0]} - {4'd0, may_grant[0]};
        if (arrival[0]) begin
          counted[0] <= outstanding0 != 3'd0;
        end
      end

      if (uplink_clear[1]) begin
        outstanding1 <= 3'd0;
        pending1 <= 5'd0;
        counted[1] <= 1'b0;
      end else if (login[1]) begin
        outstanding1 <= 3'd1;
      end else begin
        outstanding1 <= outstanding1 + {2'd0, may_grant[1]} - {2'd0, arrival[1] & (outstanding1 != 3'd0)};
        pending1 <= pending1 + {4'd0, earned[1]} - {4'd0, may_grant[1]};
        if (arrival[1]) begin
          counted[1] <= outstanding1 != 3'd0;
        end
      end
    end
  end

  // Committed space, registered
  reg  [11:0] committed;
  reg  [4:0]  slots_committed;
  reg  [11:0] owed_words;
  wire [2:0]  outstanding_total;
  wire [9:0]  ring_used;

  assign outstanding_total = outstanding0 + outstanding1;
  assign ring_used = reserved_end - free_address;

  always @(*) begin
    case (outstanding_total)
      3'd0: owed_words = 12'd0;
      3'd1: owed_words = 12'd269;
      3'd2: owed_words = 12'd538;
      3'd3: owed_words = 12'd807;
      default: owed_words = 12'd1076;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 12'd0;
      slots_committed <= 5'd0;
    end else begin
      committed <= {2'd0, ring_used} + owed_words;
      slots_committed <= slot_count + {2'd0, outstanding_total};
    end
  end

  // Increase events: login offer 0, grant 0, login offer 1, grant 1
  wire fits;

  assign fits = (committed <= LIMIT) & (slots_committed < DESCRIPTORS);
  assign space_ok = fits;
  assign room_for_login[0] = space_ok & (phase == 4'd0);
  assign room_for_login[1] = space_ok & (phase == 4'd5);
  assign may_grant[0] = space_ok & (phase == 4'd3) & (pending0 != 5'd0) & uplink_committed[0] & ~uplink_clear[0] & ~login[0];
  assign may_grant[1] = space_ok & (phase == 4'd8) & (pending1 != 5'd0) & uplink_committed[1] & ~uplink_clear[1] & ~login[1];
  assign rrdy_owed = grant_pulse;

  // An R_RDY is owed soon when the shortfall is less than the server drains in 64 uplink words.
  // The frame's end pulse bridges the cycle between closing and pending, because a
  // one-cycle gap would let uplink_tx start the SOF that it is holding.
  reg [1:0] soon;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soon <= 2'b00;
    end else begin
      soon[0] <= ((pending0 != 5'd0) | down_frame_end[0] | down_frame_closing[0]) & (committed <= LIMIT + SOON_WORDS);
      soon[1] <= ((pending1 != 5'd0) | down_frame_end[1] | down_frame_closing[1]) & (committed <= LIMIT + SOON_WORDS);
    end
  end

  assign rrdy_soon = soon;

endmodule

`default_nettype wire
