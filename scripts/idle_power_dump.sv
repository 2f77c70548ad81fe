// Activity capture of one window of the testbench run, for scripts/idle_power.sh
`timescale 1ns/1ps

module idle_power_dump;

  npv_gateway_tb bench ();

  real   until_ns;
  string activity_file;

  // A traced build stops with an internal error in Verilator 5.046 while
  // test_mode is a constant, so the bench's low level is written here as well
  initial
    bench.test_mode = 1'b0;

  // Counts run from time 0 in every run, so that the script takes a window
  // as the difference of two runs and the first sample's count drops out
  initial begin
    if (!$value$plusargs("until_ns=%f", until_ns) || !$value$plusargs("activity_file=%s", activity_file)) begin
      $display("idle_power_dump: +until_ns and +activity_file are required");
      $finish;
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    #(until_ns);
    $display("activity counted up to %0.0f ns", $realtime);
    $finish;
  end

endmodule

// Behavioral models of the two kit cells that the RTL instantiates

module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

