// Upstream egress for one uplink: buffer pages to the transmit FIFO
//
// A committed dequeue brings the login's forward entry two cycles later and the
// frame's page chain from the queue manager a few cycles after that. The egress
// reads the frame's bus words in page order through the shared read port, keeping
// at most four ahead, splits them into transmission words, puts the fabric FCID
// into S_ID and replaces the CRC word, and writes the transmit FIFO. Each page goes
// back to the free list as soon as its last word has been read. A discarded or
// abandoned frame walks the rest of its chain and returns it page by page.
`default_nettype none

module up_egress #(
  parameter UPLINK_INDEX = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // dequeue and forward entry
  input  wire        dequeue_commit,
  input  wire        entry_valid,
  input  wire [31:0] forward_lookup_entry,
  input  wire        dequeue_valid,
  input  wire [6:0]  dequeue_first_page,
  input  wire [2:0]  dequeue_last_word,
  input  wire        dequeue_half,
  input  wire [5:0]  dequeue_pages,
  input  wire        dequeue_share_uplink,

  // page links
  output wire [6:0]  link_page,
  input  wire [6:0]  link_next,

  // upstream buffer read
  output wire        read_request,
  output wire [9:0]  read_address,
  input  wire        read_grant,
  input  wire [63:0] read_data,

  // transmit FIFO
  output wire        tx_valid,
  output reg  [31:0] tx_data,
  output reg  [3:0]  tx_k,
  input  wire        tx_ready,

  // uplink state
  input  wire        uplink_up,
  input  wire        transmit_flushed,
  input  wire        outstanding_one,

  // discard at egress
  output reg         credit_return,
  output reg         count_login_error,

  // page return
  output reg         page_return,
  output reg  [6:0]  page_return_page,
  output reg         page_return_uplink,
  input  wire        page_return_accept,

  output reg         egress_done
);

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_LOOKUP = 3'd1;
  localparam [2:0] STATE_WAIT   = 3'd2;
  localparam [2:0] STATE_SEND   = 3'd3;
  localparam [2:0] STATE_DISCARD = 3'd4;
  localparam [2:0] STATE_RETURN = 3'd5;

  reg [2:0] state;
  reg       abandon;
  reg [5:0] pages_left;
  wire      return_complete;
  wire      walk_return;

  // Frame descriptor and entry
  reg        entry_good;
  reg [23:0] fabric_id;
  reg [2:0]  last_word;
  reg [9:0]  crc_index;
  reg [9:0]  before_crc_index;

  wire entry_ok;
  assign entry_ok = forward_lookup_entry[31] & (forward_lookup_entry[30] == UPLINK_INDEX[0]);

  // Frame position
  reg       sent_last;
  wire      tx_accept;
  wire      frame_end;
  assign tx_accept = tx_valid & tx_ready;
  assign frame_end = (state == STATE_SEND) & sent_last & tx_accept;

  wire start_send;
  wire start_return;
  assign start_send = (state == STATE_WAIT) & dequeue_valid & ~abandon & ~transmit_flushed & entry_good;
  assign start_return = (state == STATE_WAIT) & dequeue_valid & ~start_send;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      abandon <= 1'b0;
      credit_return <= 1'b0;
      count_login_error <= 1'b0;
      egress_done <= 1'b0;
    end else begin
      credit_return <= 1'b0;
      count_login_error <= 1'b0;
      egress_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          abandon <= 1'b0;
          if (dequeue_commit) begin
            state <= STATE_LOOKUP;
          end
        end
        STATE_LOOKUP: begin
          if (transmit_flushed) begin
            abandon <= 1'b1;
          end
          if (entry_valid) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (transmit_flushed) begin
            abandon <= 1'b1;
          end
          if (start_send) begin
            state <= STATE_SEND;
          end else if (start_return) begin
            if (abandon | transmit_flushed) begin
              state <= STATE_RETURN;
            end else begin
              state <= STATE_DISCARD;
            end
          end
        end
        STATE_DISCARD: begin
          // A discard completes only as the uplink's last outstanding frame, so
          // that the drain sees the frames of an uplink complete in the order taken.
          if (transmit_flushed) begin
            state <= STATE_RETURN;
          end else if (outstanding_one) begin
            state <= STATE_RETURN;
            credit_return <= 1'b1;
            count_login_error <= 1'b1;
          end
        end
        STATE_SEND: begin
          if (transmit_flushed | frame_end) begin
            state <= STATE_RETURN;
          end
        end
        default: begin
          if (return_complete) begin
            state <= STATE_IDLE;
            egress_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Entry and descriptor registers
  wire capture_entry;
  wire capture_descriptor;
  wire descriptor_clock;
  assign capture_entry = (state == STATE_LOOKUP) & entry_valid;
  assign capture_descriptor = (state == STATE_WAIT) & dequeue_valid;

  clock_gate descriptor_gate (
    .clk         (clk),
    .enable      (capture_entry | capture_descriptor | ~rst_n),
    .test_enable (test_mode),
    .gclk        (descriptor_clock)
  );

  always @(posedge descriptor_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_good <= 1'b0;
      fabric_id <= 24'd0;
      last_word <= 3'd0;
      crc_index <= 10'd0;
      before_crc_index <= 10'd0;
    end else if (capture_entry) begin
      entry_good <= entry_ok;
      fabric_id <= forward_lookup_entry[23:0];
    end else begin
      last_word <= dequeue_last_word;
      crc_index <= {dequeue_pages - 6'd1, dequeue_last_word, ~dequeue_half} - 10'd1;
      before_crc_index <= {dequeue_pages - 6'd1, dequeue_last_word, ~dequeue_half} - 10'd2;
    end
  end

  // Page reads
  reg [6:0] read_page;
  reg [2:0] read_word;
  reg       reads_done;
  reg [2:0] read_credit;
  reg [1:0] grant_delay;
  reg       link_ready;

  wire grant_taken;
  wire pop;
  wire read_last;
  wire page_end;
  wire page_read;
  assign read_last = (pages_left == 6'd1) & (read_word == last_word);
  assign page_end = (read_word == 3'd7) | read_last;
  assign read_request = (state == STATE_SEND) & ~reads_done & (read_credit != 3'd0) & ~(page_end & page_return);
  assign read_address = {read_page, read_word};
  assign grant_taken = read_request & read_grant;
  assign page_read = grant_taken & page_end;
  assign link_page = read_page;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_page <= 7'd0;
      read_word <= 3'd0;
      reads_done <= 1'b0;
      read_credit <= 3'd4;
      grant_delay <= 2'd0;
      link_ready <= 1'b0;
    end else begin
      link_ready <= ~capture_descriptor & ~page_read & ~walk_return;
      if (capture_descriptor) begin
        read_page <= dequeue_first_page;
        read_word <= 3'd0;
        reads_done <= 1'b0;
      end else if (walk_return) begin
        read_page <= link_next;
      end else if (grant_taken) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          read_page <= link_next;
        end
        if (read_last) begin
          reads_done <= 1'b1;
        end
      end
      if (state != STATE_SEND) begin
        read_credit <= 3'd4;
        grant_delay <= 2'd0;
      end else begin
        read_credit <= read_credit - {2'd0, grant_taken} + {2'd0, pop};
        grant_delay <= {grant_delay[0], grant_taken};
      end
    end
  end

  // Read-ahead FIFO of four bus words
  reg [63:0] fifo_data0;
  reg [63:0] fifo_data1;
  reg [63:0] fifo_data2;
  reg [63:0] fifo_data3;
  reg [1:0]  fifo_write;
  reg [1:0]  fifo_read;
  reg [2:0]  fifo_count;

  wire fifo_push;
  assign fifo_push = grant_delay[1] & (state == STATE_SEND);

  wire [3:0] slot_clock;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : read_slot
      clock_gate slot_gate (
        .clk         (clk),
        .enable      ((fifo_push & (fifo_write == slot)) | ~rst_n),
        .test_enable (test_mode),
        .gclk        (slot_clock[slot])
      );
    end
  endgenerate

  always @(posedge slot_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data0 <= 64'd0;
    end else begin
      fifo_data0 <= read_data;
    end
  end

  always @(posedge slot_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data1 <= 64'd0;
    end else begin
      fifo_data1 <= read_data;
    end
  end

  always @(posedge slot_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data2 <= 64'd0;
    end else begin
      fifo_data2 <= read_data;
    end
  end

  always @(posedge slot_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data3 <= 64'd0;
    end else begin
      fifo_data3 <= read_data;
    end
  end

  reg [63:0] fifo_head;

  always @(*) begin
    case (fifo_read)
      2'd0: fifo_head = fifo_data0;
      2'd1: fifo_head = fifo_data1;
      2'd2: fifo_head = fifo_data2;
      default: fifo_head = fifo_data3;
    endcase
  end

  // Word being split
  reg        word_valid;
  reg [63:0] word_data;
  reg        low_half;
  reg [9:0]  tx_index;
  reg [31:0] crc;
  reg        tx_full;

  // Position flags of tx_index, registered to keep compares off the CRC path
  reg        word_first;
  reg        word_id;
  reg        word_covered;
  reg        word_crc;
  reg        word_last;

  wire load_out;
  wire word_used;
  wire word_load;
  assign load_out = (state == STATE_SEND) & ~transmit_flushed & word_valid & ~sent_last & (~tx_full | tx_accept);
  assign word_used = load_out & (low_half | word_last);
  assign word_load = (fifo_count != 3'd0) & (~word_valid | word_used);
  assign pop = word_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
      word_valid <= 1'b0;
    end else if (state != STATE_SEND) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
      word_valid <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (word_load) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, word_load};
      if (word_load) begin
        word_valid <= 1'b1;
      end else if (word_used) begin
        word_valid <= 1'b0;
      end
    end
  end

  wire word_clock;

  clock_gate word_gate (
    .clk         (clk),
    .enable      (word_load | ~rst_n),
    .test_enable (test_mode),
    .gclk        (word_clock)
  );

  always @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= 64'd0;
    end else begin
      word_data <= fifo_head;
    end
  end

  // Transmission word
  wire [31:0] raw_word;
  wire [31:0] rewritten;
  wire [31:0] crc_next;
  assign raw_word = low_half ? word_data[31:0] : word_data[63:32];
  assign rewritten = word_id ? {raw_word[31:24], fabric_id} : raw_word;

  crc32_next crc_step (
    .crc_in  (crc),
    .data    ({rewritten, 32'd0}),
    .half    (1'b1),
    .crc_out (crc_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_last <= 1'b0;
      low_half <= 1'b0;
      tx_index <= 10'd0;
      tx_full <= 1'b0;
      word_first <= 1'b0;
      word_id <= 1'b0;
      word_covered <= 1'b0;
      word_crc <= 1'b0;
      word_last <= 1'b0;
    end else if ((state != STATE_SEND) | transmit_flushed) begin
      sent_last <= 1'b0;
      low_half <= 1'b0;
      tx_index <= 10'd0;
      tx_full <= 1'b0;
      word_first <= 1'b1;
      word_id <= 1'b0;
      word_covered <= 1'b0;
      word_crc <= 1'b0;
      word_last <= 1'b0;
    end else begin
      if (load_out) begin
        low_half <= ~low_half & ~word_last;
        tx_index <= tx_index + 10'd1;
        sent_last <= word_last;
        tx_full <= 1'b1;
        word_first <= 1'b0;
        word_id <= tx_index == 10'd1;
        word_covered <= (word_first | word_covered) & (tx_index != before_crc_index);
        word_crc <= tx_index == before_crc_index;
        word_last <= tx_index == crc_index;
      end else if (tx_accept) begin
        tx_full <= 1'b0;
      end
    end
  end

  assign tx_valid = tx_full & uplink_up;

  wire out_clock;

  clock_gate out_gate (
    .clk         (clk),
    .enable      (load_out | ~rst_n),
    .test_enable (test_mode),
    .gclk        (out_clock)
  );

  always @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 32'd0;
      tx_k <= 4'd0;
      crc <= 32'd0;
    end else begin
      tx_data <= word_crc ? ~crc : rewritten;
      tx_k <= (word_first | word_last) ? 4'b1000 : 4'b0000;
      if (word_first) begin
        crc <= 32'hFFFF_FFFF;
      end else if (word_covered) begin
        crc <= crc_next;
      end
    end
  end

  // Page return, one page as its last word is read, else one page of the walk.
  // The link of a returned page has already been taken into read_page, so the
  // appends that follow may overwrite it.
  assign walk_return = (state == STATE_RETURN) & ~page_return & link_ready & (pages_left != 6'd0);
  assign return_complete = (~page_return | page_return_accept) & (pages_left == 6'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_left <= 6'd0;
      page_return <= 1'b0;
      page_return_page <= 7'd0;
      page_return_uplink <= 1'b0;
    end else begin
      if (capture_descriptor) begin
        pages_left <= dequeue_pages;
        page_return_uplink <= dequeue_share_uplink;
      end else if (page_read | walk_return) begin
        pages_left <= pages_left - 6'd1;
      end

      if (page_read | walk_return) begin
        page_return <= 1'b1;
        page_return_page <= read_page;
      end else if (page_return_accept) begin
        page_return <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
