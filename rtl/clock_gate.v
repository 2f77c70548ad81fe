// Integrated clock gate, held open by test_enable during scan
`default_nettype none

module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  sky130_fd_sc_hd__sdlclkp_4 gate_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule

`default_nettype wire
