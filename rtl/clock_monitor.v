// Receive clock monitor: a toggle that stops for 8 core cycles means the clock is lost
`default_nettype none

module clock_monitor (
  input  wire clk,
  input  wire rst_n,
  input  wire clock_toggle,
  output wire clock_lost
);

  wire toggle_seen;

  bit_sync #(.WIDTH(1)) toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clock_toggle),
    .q     (toggle_seen)
  );

  reg       toggle_last;
  reg [2:0] quiet_cycles;
  reg       lost;
  wire      changed;

  assign changed = toggle_seen ^ toggle_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      quiet_cycles <= 3'd0;
      lost <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (changed) begin
        quiet_cycles <= 3'd0;
        lost <= 1'b0;
      end else if (quiet_cycles == 3'd7) begin
        lost <= 1'b1;
      end else begin
        quiet_cycles <= quiet_cycles + 3'd1;
      end
    end
  end

  assign clock_lost = lost;

endmodule

`default_nettype wire
