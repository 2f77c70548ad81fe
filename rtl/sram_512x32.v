// 512x32 SRAM, one read-write and one read port, data two cycles after the address
`default_nettype none

module sram_512x32 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        enable0,
  input  wire        write0,
  input  wire [3:0]  mask0,
  input  wire [8:0]  address0,
  input  wire [31:0] wdata0,
  output wire [31:0] rdata0,
  input  wire        enable1,
  input  wire [8:0]  address1,
  output wire [31:0] rdata1
);

  // Macro selects
  wire select0;
  wire select1;
  wire read0;
  assign select0 = enable0 & ~test_mode;
  assign select1 = enable1 & ~test_mode;
  assign read0 = select0 & ~write0;

  wire [31:0] macro_dout0;
  wire [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk),
    .csb0   (~select0),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (wdata0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~select1),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // Read pending for the next edge
  reg pending0;
  reg pending1;

  always @(posedge clk) begin
    pending0 <= read0;
    pending1 <= select1;
  end

  // Output registers load through a clock gate rather than an enable mux,
  // because the macro output is valid only until just after the next edge
  // and must reach the flop with no logic in between.
  wire capture_clk0;
  wire capture_clk1;

  clock_gate capture_gate0 (
    .clk         (clk),
    .enable      (pending0),
    .test_enable (test_mode),
    .gclk        (capture_clk0)
  );

  clock_gate capture_gate1 (
    .clk         (clk),
    .enable      (pending1),
    .test_enable (test_mode),
    .gclk        (capture_clk1)
  );

  reg [31:0] data0;
  reg [31:0] data1;

  always @(posedge capture_clk0) begin
    data0 <= macro_dout0;
  end

  always @(posedge capture_clk1) begin
    data1 <= macro_dout1;
  end

  assign rdata0 = data0;
  assign rdata1 = data1;

endmodule

`default_nettype wire
