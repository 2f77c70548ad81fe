// Clock root mux between the functional and the scan clock
`default_nettype none

module clock_mux (
  input  wire clk_functional,
  input  wire clk_scan,
  input  wire select,
  output wire clk_out
);

  sky130_fd_sc_hd__mux2_4 mux_cell (
    .A0 (clk_functional),
    .A1 (clk_scan),
    .S  (select),
    .X  (clk_out)
  );

endmodule

`default_nettype wire
