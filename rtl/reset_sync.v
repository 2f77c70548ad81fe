// Reset synchronizer: asynchronous assertion, two-flop release
`default_nettype none

module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  // Scan holds the reset off, so the flops shift like any other
  wire reset_n;
  assign reset_n = rst_in_n | test_mode;

  reg meta_n;
  reg sync_n;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign rst_out_n = sync_n | test_mode;

endmodule

`default_nettype wire
