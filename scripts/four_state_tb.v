// Four-state reset check: control outputs stay known from reset to the end
`timescale 1ns / 1ps
`default_nettype none

module four_state_tb;

  // Clocks
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_up0_rx = 1'b0;
  reg clk_up1_rx = 1'b0;
  reg clk_up_tx = 1'b0;
  reg clk_scan = 1'b0;

  always #6.0 clk_core = ~clk_core;
  always #12.0 clk_cfg = ~clk_cfg;
  always #9.41 clk_up_tx = ~clk_up_tx;
  always #20.0 clk_scan = ~clk_scan;

  // Receive clocks start off phase from the transmit clock and each other
  initial begin
    #3.1;
    forever #9.41 clk_up0_rx = ~clk_up0_rx;
  end

  initial begin
    #5.7;
    forever #9.41 clk_up1_rx = ~clk_up1_rx;
  end

  // Resets, all asserted from time 0
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rst_up0_rx_n = 1'b0;
  reg rst_up1_rx_n = 1'b0;
  reg rst_up_tx_n = 1'b0;

  // Inputs held at known levels
  wire [23:0] scan_in = 24'd0;
  wire        srv_in_valid = 1'b0;
  wire [63:0] srv_in_data = 64'd0;
  wire        srv_in_sof = 1'b0;
  wire        srv_in_eof = 1'b0;
  wire        srv_in_half = 1'b0;
  wire [3:0]  srv_in_port = 4'd0;
  wire        srv_out_ready = 1'b1;
  wire [31:0] up0_rx_data = 32'd0;
  wire [3:0]  up0_rx_k = 4'd0;
  wire [31:0] up1_rx_data = 32'd0;
  wire [3:0]  up1_rx_k = 4'd0;
  wire        cfg_awvalid = 1'b0;
  wire [15:0] cfg_awaddr = 16'd0;
  wire        cfg_wvalid = 1'b0;
  wire [31:0] cfg_wdata = 32'd0;
  wire [3:0]  cfg_wstrb = 4'd0;
  wire        cfg_bready = 1'b1;
  wire        cfg_arvalid = 1'b0;
  wire [15:0] cfg_araddr = 16'd0;
  wire        cfg_rready = 1'b1;

  // Outputs
  wire [23:0] scan_out;
  wire        srv_in_ready;
  wire [15:0] srv_in_port_ready;
  wire        srv_out_valid;
  wire [63:0] srv_out_data;
  wire        srv_out_sof;
  wire        srv_out_eof;
  wire        srv_out_half;
  wire [3:0]  srv_out_port;
  wire [31:0] up0_tx_data;
  wire [3:0]  up0_tx_k;
  wire        up0_tx_link_reset;
  wire [31:0] up1_tx_data;
  wire [3:0]  up1_tx_k;
  wire        up1_tx_link_reset;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire [1:0]  cfg_bresp;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire        cfg_irq;

  // PCS link state: active one receive cycle after the link reset request
  // falls. Only a known 0 counts, so the input is never unknown itself.
  reg up0_rx_link_active = 1'b0;
  reg up1_rx_link_active = 1'b0;

  always @(posedge clk_up0_rx) begin
    up0_rx_link_active <= (up0_tx_link_reset === 1'b0);
  end

  always @(posedge clk_up1_rx) begin
    up1_rx_link_active <= (up1_tx_link_reset === 1'b0);
  end

  npv_gateway dut (
    .clk_core           (clk_core),
    .clk_cfg            (clk_cfg),
    .clk_up0_rx         (clk_up0_rx),
    .clk_up1_rx         (clk_up1_rx),
    .clk_up_tx          (clk_up_tx),
    .clk_scan           (clk_scan),
    .rst_core_n         (rst_core_n),
    .rst_cfg_n          (rst_cfg_n),
    .rst_up0_rx_n       (rst_up0_rx_n),
    .rst_up1_rx_n       (rst_up1_rx_n),
    .rst_up_tx_n        (rst_up_tx_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .srv_in_valid       (srv_in_valid),
    .srv_in_ready       (srv_in_ready),
    .srv_in_data        (srv_in_data),
    .srv_in_sof         (srv_in_sof),
    .srv_in_eof         (srv_in_eof),
    .srv_in_half        (srv_in_half),
    .srv_in_port        (srv_in_port),
    .srv_in_port_ready  (srv_in_port_ready),
    .srv_out_valid      (srv_out_valid),
    .srv_out_ready      (srv_out_ready),
    .srv_out_data       (srv_out_data),
    .srv_out_sof        (srv_out_sof),
    .srv_out_eof        (srv_out_eof),
    .srv_out_half       (srv_out_half),
    .srv_out_port       (srv_out_port),
    .up0_rx_data        (up0_rx_data),
    .up0_rx_k           (up0_rx_k),
    .up0_rx_link_active (up0_rx_link_active),
    .up0_tx_data        (up0_tx_data),
    .up0_tx_k           (up0_tx_k),
    .up0_tx_link_reset  (up0_tx_link_reset),
    .up1_rx_data        (up1_rx_data),
    .up1_rx_k           (up1_rx_k),
    .up1_rx_link_active (up1_rx_link_active),
    .up1_tx_data        (up1_tx_data),
    .up1_tx_k           (up1_tx_k),
    .up1_tx_link_reset  (up1_tx_link_reset),
    .cfg_awvalid        (cfg_awvalid),
    .cfg_awready        (cfg_awready),
    .cfg_awaddr         (cfg_awaddr),
    .cfg_wvalid         (cfg_wvalid),
    .cfg_wready         (cfg_wready),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_bvalid         (cfg_bvalid),
    .cfg_bready         (cfg_bready),
    .cfg_bresp          (cfg_bresp),
    .cfg_arvalid        (cfg_arvalid),
    .cfg_arready        (cfg_arready),
    .cfg_araddr         (cfg_araddr),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rready         (cfg_rready),
    .cfg_rdata          (cfg_rdata),
    .cfg_rresp          (cfg_rresp),
    .cfg_irq            (cfg_irq)
  );

  // Control outputs under check
  localparam COUNT = 16;

  wire [COUNT-1:0] unknown;
  assign unknown[0] = ^srv_in_ready === 1'bx;
  assign unknown[1] = ^srv_in_port_ready === 1'bx;
  assign unknown[2] = ^srv_out_valid === 1'bx;
  assign unknown[3] = ^srv_out_sof === 1'bx;
  assign unknown[4] = ^srv_out_eof === 1'bx;
  assign unknown[5] = ^cfg_awready === 1'bx;
  assign unknown[6] = ^cfg_wready === 1'bx;
  assign unknown[7] = ^cfg_arready === 1'bx;
  assign unknown[8] = ^cfg_bvalid === 1'bx;
  assign unknown[9] = ^cfg_rvalid === 1'bx;
  assign unknown[10] = ^cfg_irq === 1'bx;
  assign unknown[11] = ^up0_tx_k === 1'bx;
  assign unknown[12] = ^up1_tx_k === 1'bx;
  assign unknown[13] = ^up0_tx_link_reset === 1'bx;
  assign unknown[14] = ^up1_tx_link_reset === 1'bx;
  assign unknown[15] = ^scan_out === 1'bx;

  function [8*24-1:0] name;
    input integer index;
    begin
      case (index)
        0: name = "srv_in_ready";
        1: name = "srv_in_port_ready";
        2: name = "srv_out_valid";
        3: name = "srv_out_sof";
        4: name = "srv_out_eof";
        5: name = "cfg_awready";
        6: name = "cfg_wready";
        7: name = "cfg_arready";
        8: name = "cfg_bvalid";
        9: name = "cfg_rvalid";
        10: name = "cfg_irq";
        11: name = "up0_tx_k";
        12: name = "up1_tx_k";
        13: name = "up0_tx_link_reset";
        14: name = "up1_tx_link_reset";
        default: name = "scan_out";
      endcase
    end
  endfunction

  // Every control bit, for the activity count
  wire [60:0] control;
  assign control = {srv_in_ready, srv_in_port_ready, srv_out_valid, srv_out_sof, srv_out_eof,
                    cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq,
                    up0_tx_k, up1_tx_k, up0_tx_link_reset, up1_tx_link_reset, scan_out};

  // Every change is checked, as well as the moment checking starts, and the
  // first unknown time of each output is reported once.
  reg checking = 1'b0;
  reg [8*40-1:0] phase = "initial reset";
  reg [COUNT-1:0] reported = {COUNT{1'b0}};
  integer failures = 0;
  integer checks = 0;
  integer index;

  always @(control or unknown or checking) begin
    if (checking) begin
      checks = checks + 1;
      for (index = 0; index < COUNT; index = index + 1) begin
        if (unknown[index]) begin
          failures = failures + 1;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("four_state: %0s unknown at %0.3f ns (%0s)", name(index), $realtime, phase);
          end
        end
      end
    end
  end

  // One domain's reset alone, held 200 ns (8 or more cycles of any domain)
  task reset_alone;
    input integer domain;
    input integer settle_core_cycles;
    begin
      @(negedge clk_core);
      case (domain)
        0: begin phase = "second rst_core_n"; rst_core_n = 1'b0; end
        1: begin phase = "second rst_cfg_n"; rst_cfg_n = 1'b0; end
        2: begin phase = "second rst_up0_rx_n"; rst_up0_rx_n = 1'b0; end
        3: begin phase = "second rst_up1_rx_n"; rst_up1_rx_n = 1'b0; end
        default: begin phase = "second rst_up_tx_n"; rst_up_tx_n = 1'b0; end
      endcase
      #200;
      case (domain)
        0: rst_core_n = 1'b1;
        1: rst_cfg_n = 1'b1;
        2: rst_up0_rx_n = 1'b1;
        3: rst_up1_rx_n = 1'b1;
        default: rst_up_tx_n = 1'b1;
      endcase
      repeat (settle_core_cycles) @(posedge clk_core);
    end
  endtask

  // Sequence
  initial begin
    #100;
    checking = 1'b1;

    #100;
    rst_cfg_n = 1'b1;
    #3;
    rst_core_n = 1'b1;
    #4;
    rst_up0_rx_n = 1'b1;
    #5;
    rst_up1_rx_n = 1'b1;
    #2;
    rst_up_tx_n = 1'b1;
    phase = "after initial reset";

    repeat (2000) @(posedge clk_core);

    reset_alone(0, 700);
    reset_alone(1, 100);
    reset_alone(2, 100);
    reset_alone(3, 100);
    reset_alone(4, 100);

    if (failures == 0 && checks > 0) begin
      $display("four_state: PASS, 16 control outputs known over %0d changes to %0.0f ns, tables cleared %0d, links requested %0d%0d",
               checks, $realtime, srv_in_ready, up0_tx_link_reset, up1_tx_link_reset);
    end else begin
      $display("four_state: FAIL, %0d unknown samples over %0d changes to %0.0f ns", failures, checks, $realtime);
    end
    $finish;
  end

endmodule

`default_nettype wire
