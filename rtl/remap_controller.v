// Remap controller: hold, drain and release of logins, forward write decisions
//
// A login is held by a REMAP write or by its uplink going down, and released once
// its drain is complete and its forward entry has been written since the hold.
// The drain is counted per uplink: one cycle after a hold we note how many frames
// each uplink has taken and not yet completed, and every held login is drained
// when that many more have completed on both uplinks. Frames of an uplink complete
// in the order taken, because the egress holds back the discard of a frame until
// it is the uplink's only outstanding one.
`default_nettype none

module remap_controller (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  // core_regs
  input  wire         remap_request,
  input  wire [7:0]   remap_login,
  input  wire         forward_write,
  input  wire [7:0]   forward_write_login,
  input  wire [31:0]  forward_write_entry,
  input  wire         forward_write_old_valid,
  input  wire         forward_write_old_uplink,
  output reg          forward_write_done,
  output reg          forward_write_refused,
  input  wire [255:0] login_valid,
  input  wire [255:0] login_uplink,
  output wire [255:0] held,
  output wire [255:0] drained,
  output reg          drain_event,
  output reg  [7:0]   frames_lost_add,

  // uplinks, scheduler and egress
  input  wire [1:0]   credit_take,
  input  wire [1:0]   credit_return,
  input  wire [1:0]   frame_sent,
  input  wire [1:0]   uplink_down,
  input  wire [1:0]   transmit_flushed,
  output reg  [1:0]   outstanding_one
);

  reg [255:0] held_flags;
  reg [255:0] drained_flags;
  reg [255:0] written_flags;

  assign held = held_flags;
  assign drained = drained_flags;

  // Hold requests
  wire [255:0] remap_select;
  wire [255:0] hold_set;
  wire         hold_any;

  genvar login;
  generate
    for (login = 0; login < 256; login = login + 1) begin : decode
      assign remap_select[login] = remap_request & (remap_login == login);
    end
  endgenerate

  assign hold_set = remap_select | (login_valid & ~login_uplink & {256{uplink_down[0]}}) | (login_valid & login_uplink & {256{uplink_down[1]}});
  assign hold_any = remap_request | (|uplink_down);

  // Release
  reg          release_check;
  reg          changed;
  reg          mark;
  reg  [7:0]   mark_login;
  wire         write_busy;
  wire [255:0] release_now;
  wire         new_hold;
  assign write_busy = forward_write | mark;
  assign release_now = held_flags & drained_flags & written_flags & {256{release_check & ~write_busy}};
  assign new_hold = |(hold_set & (~held_flags | release_now));

  // Frame accounting for each uplink
  reg  [7:0] outstanding0;
  reg  [7:0] outstanding1;
  reg  [7:0] remaining0;
  reg  [7:0] remaining1;
  reg        snapshot;
  reg        drain_pending;

  wire [1:0] done0;
  wire [1:0] done1;
  wire [7:0] outstanding0_next;
  wire [7:0] outstanding1_next;
  assign done0 = {1'b0, frame_sent[0]} + {1'b0, credit_return[0]};
  assign done1 = {1'b0, frame_sent[1]} + {1'b0, credit_return[1]};
  assign outstanding0_next = transmit_flushed[0] ? 8'd0 : outstanding0 + {7'd0, credit_take[0]} - {6'd0, done0};
  assign outstanding1_next = transmit_flushed[1] ? 8'd0 : outstanding1 + {7'd0, credit_take[1]} - {6'd0, done1};

  wire drain_now;
  assign drain_now = drain_pending & ~snapshot & (remaining0 == 8'd0) & (remaining1 == 8'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding0 <= 8'd0;
      outstanding1 <= 8'd0;
      remaining0 <= 8'd0;
      remaining1 <= 8'd0;
      outstanding_one <= 2'b00;
      snapshot <= 1'b0;
      drain_pending <= 1'b0;
      drain_event <= 1'b0;
      frames_lost_add <= 8'd0;
    end else begin
      outstanding0 <= outstanding0_next;
      outstanding1 <= outstanding1_next;
      outstanding_one <= {outstanding1_next == 8'd1, outstanding0_next == 8'd1};

      if (transmit_flushed[0]) begin
        remaining0 <= 8'd0;
      end else if (snapshot) begin
        remaining0 <= outstanding0_next;
      end else if (remaining0 > {6'd0, done0}) begin
        remaining0 <= remaining0 - {6'd0, done0};
      end else begin
        remaining0 <= 8'd0;
      end

      if (transmit_flushed[1]) begin
        remaining1 <= 8'd0;
      end else if (snapshot) begin
        remaining1 <= outstanding1_next;
      end else if (remaining1 > {6'd0, done1}) begin
        remaining1 <= remaining1 - {6'd0, done1};
      end else begin
        remaining1 <= 8'd0;
      end

      snapshot <= new_hold;
      drain_pending <= new_hold | (drain_pending & ~drain_now);
      drain_event <= drain_now;
      frames_lost_add <= (transmit_flushed[0] ? outstanding0 - {6'd0, done0} : 8'd0) + (transmit_flushed[1] ? outstanding1 - {6'd0, done1} : 8'd0);
    end
  end

  // Forward write decision
  // A login that is not held may not leave its valid entry's uplink, neither
  // directly nor through an invalid entry, while its frames may be in flight.
  wire held_now;
  wire moves_away;
  wire refused;
  assign held_now = held_flags[forward_write_login] | (remap_request & (remap_login == forward_write_login)) | (forward_write_old_valid & uplink_down[forward_write_old_uplink]);
  assign moves_away = ~forward_write_entry[31] | (forward_write_entry[30] != forward_write_old_uplink);
  assign refused = ~held_now & forward_write_old_valid & moves_away;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_write_done <= 1'b0;
      forward_write_refused <= 1'b0;
      mark <= 1'b0;
      mark_login <= 8'd0;
      changed <= 1'b0;
      release_check <= 1'b0;
    end else begin
      forward_write_done <= forward_write & ~refused;
      forward_write_refused <= forward_write & refused;
      mark <= forward_write & ~refused & held_now;
      if (forward_write) begin
        mark_login <= forward_write_login;
      end
      changed <= drain_now | mark;
      release_check <= changed | (release_check & write_busy);
    end
  end

  // Login vectors change only on events, so they load through a clock gate
  wire vector_update;
  wire vector_clock;
  assign vector_update = hold_any | drain_now | mark | release_check;

  clock_gate vector_gate (
    .clk         (clk),
    .enable      (vector_update | ~rst_n),
    .test_enable (test_mode),
    .gclk        (vector_clock)
  );

  wire [255:0] mark_select;

  generate
    for (login = 0; login < 256; login = login + 1) begin : mark_decode
      assign mark_select[login] = mark & (mark_login == login);
    end
  endgenerate

  always @(posedge vector_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_flags <= 256'd0;
      drained_flags <= 256'd0;
      written_flags <= 256'd0;
    end else begin
      held_flags <= hold_set | (held_flags & ~release_now);
      drained_flags <= ~release_now & (drained_flags | (held_flags & {256{drain_now}}));
      written_flags <= ~release_now & (written_flags | (mark_select & held_flags));
    end
  end

endmodule

`default_nettype wire
