// Self-checking testbench of npv_gateway
`timescale 1ns/1ps

// Wait for a count to reach a value, or report what did not happen
`define WAIT_COUNT(count, target, limit, what) \
    begin \
      realtime wait_start; \
      wait_start = $realtime; \
      while ((count) < (target) && $realtime - wait_start < (limit)) \
        #50; \
      if ((count) < (target)) \
        tb_error($sformatf("%s: %0d of %0d after %0.0f ns", what, count, target, $realtime - wait_start)); \
    end

// Wait for a condition, or report that it did not come
`define WAIT_UNTIL(condition, limit, what) \
    begin \
      realtime wait_start; \
      wait_start = $realtime; \
      while (!(condition) && $realtime - wait_start < (limit)) \
        #20; \
      if (!(condition)) \
        tb_error($sformatf("%s: not seen after %0.0f ns", what, $realtime - wait_start)); \
    end

// Wait for an edge of clk_core at which a condition holds, for at most a number of cycles
`define WAIT_EDGE(condition, cycles, what) \
    begin \
      int edge_count; \
      edge_count = 0; \
      @(posedge clk_core); \
      while (!(condition) && edge_count < (cycles)) begin \
        @(posedge clk_core); \
        edge_count++; \
      end \
      if (!(condition)) \
        tb_error($sformatf("%s: not seen in %0d core cycles", what, cycles)); \
    end

module npv_gateway_tb;
  import npv_reference_pkg::*;

  // Sustained downstream rate over ten frame periods, pass bounds of the specification
  localparam real SUSTAINED_UPLINK_MIN_MBPS = 195.0;
  localparam real SUSTAINED_BOTH_MIN_MBPS = 390.0;

  // Clocks
  real  core_period = 12.0;
  real  cfg_period = 24.0;
  real  uplink_period = 18.82;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_up0_rx = 1'b0;
  logic clk_up1_rx = 1'b0;
  logic clk_up_tx = 1'b0;
  logic clk_scan = 1'b0;
  bit   rx_run0 = 1;
  bit   rx_run1 = 1;

  // Resets and test
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_up0_rx_n = 1'b0;
  logic rst_up1_rx_n = 1'b0;
  logic rst_up_tx_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 24'h0;
  wire  [23:0] scan_out;

  // Server ports
  logic        srv_in_valid = 1'b0;
  wire         srv_in_ready;
  logic [63:0] srv_in_data = 64'h0;
  logic        srv_in_sof = 1'b0;
  logic        srv_in_eof = 1'b0;
  logic        srv_in_half = 1'b0;
  logic [3:0]  srv_in_port = 4'h0;
  wire  [15:0] srv_in_port_ready;
  wire         srv_out_valid;
  logic        srv_out_ready = 1'b1;
  wire  [63:0] srv_out_data;
  wire         srv_out_sof;
  wire         srv_out_eof;
  wire         srv_out_half;
  wire  [3:0]  srv_out_port;

  // Uplinks
  wire  [31:0] up0_rx_data;
  wire  [3:0]  up0_rx_k;
  wire         up0_rx_link_active;
  wire  [31:0] up1_rx_data;
  wire  [3:0]  up1_rx_k;
  wire         up1_rx_link_active;
  wire  [31:0] up0_tx_data;
  wire  [3:0]  up0_tx_k;
  wire         up0_tx_link_reset;
  wire  [31:0] up1_tx_data;
  wire  [3:0]  up1_tx_k;
  wire         up1_tx_link_reset;
  logic        loss0 = 1'b0;
  logic        loss1 = 1'b0;
  logic        tx_reset_check = 1'b0;

  // Configuration port
  logic        cfg_awvalid = 1'b0;
  wire         cfg_awready;
  logic [15:0] cfg_awaddr = 16'h0;
  logic        cfg_wvalid = 1'b0;
  wire         cfg_wready;
  logic [31:0] cfg_wdata = 32'h0;
  logic [3:0]  cfg_wstrb = 4'h0;
  wire         cfg_bvalid;
  logic        cfg_bready = 1'b0;
  wire  [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  wire         cfg_arready;
  logic [15:0] cfg_araddr = 16'h0;
  wire         cfg_rvalid;
  logic        cfg_rready = 1'b0;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  wire         cfg_irq;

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
    .test_mode          (test_mode),
    .scan_en            (scan_en),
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
    .up1_rx_data        (up1_rx_data),
    .up1_rx_k           (up1_rx_k),
    .up1_rx_link_active (up1_rx_link_active),
    .up0_tx_data        (up0_tx_data),
    .up0_tx_k           (up0_tx_k),
    .up0_tx_link_reset  (up0_tx_link_reset),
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

  npv_fabric_model #(.UPLINK(0)) fabric0 (
    .clk_rx            (clk_up0_rx),
    .clk_tx            (clk_up_tx),
    .loss_of_signal    (loss0),
    .tx_reset_asserted (tx_reset_check),
    .rx_data           (up0_rx_data),
    .rx_k              (up0_rx_k),
    .rx_link_active    (up0_rx_link_active),
    .tx_data           (up0_tx_data),
    .tx_k              (up0_tx_k),
    .tx_link_reset     (up0_tx_link_reset)
  );

  npv_fabric_model #(.UPLINK(1)) fabric1 (
    .clk_rx            (clk_up1_rx),
    .clk_tx            (clk_up_tx),
    .loss_of_signal    (loss1),
    .tx_reset_asserted (tx_reset_check),
    .rx_data           (up1_rx_data),
    .rx_k              (up1_rx_k),
    .rx_link_active    (up1_rx_link_active),
    .tx_data           (up1_tx_data),
    .tx_k              (up1_tx_k),
    .tx_link_reset     (up1_tx_link_reset)
  );

  // Clock generators
  initial begin
    #2.0;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #5.3;
    forever begin
      clk_cfg = 1'b1;
      #(cfg_period / 2.0);
      clk_cfg = 1'b0;
      #(cfg_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      clk_up_tx = 1'b1;
      #(uplink_period / 2.0);
      clk_up_tx = 1'b0;
      #(uplink_period / 2.0);
    end
  end

  // Receive clocks stop at the end of a low phase
  initial begin
    #1.2;
    forever begin
      wait (rx_run0);
      clk_up0_rx = 1'b1;
      #(uplink_period / 2.0);
      clk_up0_rx = 1'b0;
      #(uplink_period / 2.0);
    end
  end

  initial begin
    #7.9;
    forever begin
      wait (rx_run1);
      clk_up1_rx = 1'b1;
      #(uplink_period / 2.0 + 0.001);
      clk_up1_rx = 1'b0;
      #(uplink_period / 2.0 + 0.001);
    end
  end

  // Run state
  string   test_name;
  realtime poll_start;
  bit      trace_out = 0;
  bit      trace_gaps = 0;
  realtime watchdog_ns = 700000;
  int      seed;
  bit      outputs_checked = 0;
  int      core_reset_cycles = 1000000;
  int      logins[$];

  // ---------------------------------------------------------------------------
  // Server input: the port block
  fc_frame port_queue[16][$];
  fc_frame in_frame;
  bit      in_active;
  int      in_beat;
  int      in_beats;
  int      in_port_next = 0;
  int      srv_in_gap_percent = 0;
  realtime in_sof_time;
  int      in_last_cycles;
  int      in_last_words;
  realtime in_eof_time;
  int      in_frames_taken;
  bit      in_offer_pending;
  bit      in_oldest_first = 0;

  function automatic int beats_of(fc_frame frame);
    if (frame.stray)
      return 1;
    if (frame.truncate_beats > 0)
      return frame.truncate_beats;
    return (frame.w.size() + 1) / 2;
  endfunction

  function automatic int queued_in_frames();
    int count;
    count = 0;
    for (int p = 0; p < 16; p++)
      count += port_queue[p].size();
    if (in_active)
      count++;
    return count;
  endfunction

  task automatic present_beat();
    int first;
    first = 2 * in_beat;
    srv_in_valid = 1'b1;
    srv_in_port = 4'(in_frame.port);
    srv_in_sof = (in_beat == 0) && !in_frame.stray;
    srv_in_eof = (in_beat == in_beats - 1) && (in_frame.truncate_beats == 0);
    if (first + 1 < in_frame.w.size()) begin
      srv_in_data = {in_frame.w[first], in_frame.w[first + 1]};
      srv_in_half = 1'b0;
    end else begin
      srv_in_data = {in_frame.w[first], 32'h0};
      srv_in_half = srv_in_eof;
    end
  endtask

  initial begin : srv_in_driver
    int p;
    int oldest;
    forever begin
      @(posedge clk_core);
      if (srv_in_valid && srv_in_ready && rst_core_n) begin
        if (in_beat == 0)
          in_sof_time = $realtime;
        in_beat++;
        in_offer_pending = 0;
        if (in_beat == in_beats) begin
          in_last_cycles = int'(($realtime - in_sof_time) / core_period) + 1;
          in_eof_time = $realtime;
          in_last_words = in_frame.w.size();
          in_frames_taken++;
          if (in_frame.truncate_beats == 0 && !in_frame.stray)
            model.up_accepted(in_frame, in_frame.port);
          in_active = 0;
        end
      end
      if (!rst_core_n && in_active) begin
        in_active = 0;
        in_offer_pending = 0;
      end
      #1;
      // a flag, not the handle, marks the frame in progress
      if (!in_active && rst_core_n) begin
        // a port block that takes its frames in arrival order among the ports whose bit is set
        oldest = -1;
        for (int i = 0; i < 16 && in_oldest_first; i++)
          if (port_queue[i].size() > 0 && srv_in_port_ready[i] === 1'b1 &&
              (oldest < 0 || port_queue[i][0].tag < port_queue[oldest][0].tag))
            oldest = i;
        if (oldest >= 0) begin
          in_frame = port_queue[oldest].pop_front();
          in_active = 1;
        end
        for (int i = 0; i < 16 && !in_active && !in_oldest_first; i++) begin
          p = (in_port_next + i) % 16;
          if (port_queue[p].size() > 0 && srv_in_port_ready[p] === 1'b1) begin
            in_frame = port_queue[p].pop_front();
            in_active = 1;
            in_port_next = (p + 1) % 16;
          end
        end
        // stray words and cut frames need no port ready
        for (int i = 0; i < 16 && !in_active; i++)
          if (port_queue[i].size() > 0 && (port_queue[i][0].stray || port_queue[i][0].force_start)) begin
            in_frame = port_queue[i].pop_front();
            in_active = 1;
          end
        if (in_active) begin
          in_beat = 0;
          in_beats = beats_of(in_frame);
        end
      end
      if (in_active && (in_offer_pending || $urandom_range(99, 0) >= srv_in_gap_percent)) begin
        present_beat();
        in_offer_pending = 1;
      end else begin
        srv_in_valid = 1'b0;
        srv_in_sof = 1'b0;
        srv_in_eof = 1'b0;
        srv_in_half = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Server output: monitor, stalls and output checks
  int          srv_out_stall_percent = 0;
  bit          srv_out_hold = 0;
  logic [31:0] out_words[$];
  bit          out_open = 0;
  int          out_port;
  realtime     out_first_time;
  realtime     out_sof_time;
  int          out_last_cycles;
  int          out_frames;
  logic        out_prev_valid = 1'b0;
  logic        out_prev_ready = 1'b0;
  logic [72:0] out_prev_word;
  int          cycles_since_core_reset = 0;

  always @(posedge clk_core) begin
    logic [72:0] out_word;
    out_word = {srv_out_data, srv_out_sof, srv_out_eof, srv_out_half, srv_out_port, srv_out_valid};
    if (!rst_core_n)
      cycles_since_core_reset = 0;
    else
      cycles_since_core_reset++;

    if (outputs_checked) begin
      if ($isunknown({srv_in_ready, srv_in_port_ready, srv_out_valid, scan_out}))
        tb_error("unknown value on srv_in_ready, srv_in_port_ready, srv_out_valid or scan_out");
      if (srv_out_valid && $isunknown({srv_out_data, srv_out_sof, srv_out_eof, srv_out_half, srv_out_port}))
        tb_error("unknown value on srv_out with srv_out_valid");
      if (scan_out !== 24'h0)
        tb_error("scan_out not low in functional mode");
    end
    if (!rst_core_n || (outputs_checked && cycles_since_core_reset < 500)) begin
      if (outputs_checked && (srv_in_ready || srv_in_port_ready != 16'h0 || srv_out_valid))
        tb_error("server port active during the core reset or the table clear");
    end

    if (rst_core_n && out_prev_valid && !out_prev_ready && cycles_since_core_reset > 1) begin
      if (!srv_out_valid || out_word !== out_prev_word)
        tb_error("srv_out word changed or withdrawn before it was taken");
    end
    out_prev_valid = srv_out_valid;
    out_prev_ready = srv_out_ready;
    out_prev_word = out_word;

    if (!rst_core_n) begin
      out_open = 0;
      out_words.delete();
    end else if (srv_out_valid && srv_out_ready) begin
      if (srv_out_sof) begin
        if (out_open)
          tb_error("srv_out: SOF inside an open frame");
        out_open = 1;
        out_words.delete();
        out_port = srv_out_port;
        out_first_time = $realtime;
        out_words.push_back(srv_out_data[63:32]);
        out_words.push_back(srv_out_data[31:0]);
        if (srv_out_eof)
          tb_error("srv_out: SOF and EOF in one word");
      end else if (!out_open) begin
        tb_error("srv_out: word outside a frame");
      end else begin
        if (srv_out_port != 4'(out_port))
          tb_error("srv_out: port changed inside a frame");
        out_words.push_back(srv_out_data[63:32]);
        if (!(srv_out_eof && srv_out_half))
          out_words.push_back(srv_out_data[31:0]);
        if (out_words.size() > 540) begin
          tb_error("srv_out: frame without EOF");
          out_open = 0;
        end
      end
      if (srv_out_eof && out_open) begin
        if (trace_out)
          $display("%0.1f ns: srv_out frame of %0d words ends with %08h", $realtime, out_words.size(), out_words[out_words.size() - 1]);
        out_open = 0;
        out_last_cycles = int'(($realtime - out_first_time) / core_period) + 1;
        out_frames++;
        model.down_observed(out_words, out_port, out_first_time);
      end
    end
    if (srv_out_valid && srv_out_ready && srv_out_sof)
      out_sof_time = $realtime;
    if (trace_gaps && out_open && rst_core_n && !(srv_out_valid && srv_out_ready))
      $display("%0.1f srv_out gap in frame after %0d words: valid %b ready %b", $realtime, out_words.size(),
               srv_out_valid, srv_out_ready);
  end

  initial begin : srv_out_stall
    forever begin
      @(posedge clk_core);
      #1;
      srv_out_ready = !srv_out_hold && ($urandom_range(99, 0) >= srv_out_stall_percent);
    end
  end

  // cfg outputs known after reset
  always @(posedge clk_cfg) begin
    if (outputs_checked && rst_cfg_n) begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq}))
        tb_error("unknown value on a cfg handshake output or cfg_irq");
      if (cfg_rvalid && $isunknown({cfg_rdata, cfg_rresp}))
        tb_error("unknown cfg_rdata or cfg_rresp");
      if (cfg_bvalid && $isunknown(cfg_bresp))
        tb_error("unknown cfg_bresp");
    end
    if (outputs_checked && !rst_cfg_n && cfg_irq !== 1'b0)
      tb_error("cfg_irq high during rst_cfg_n");
  end

  // Port trace for debugging, +trace_axi
  bit trace_axi = 0;
  always @(posedge clk_cfg) begin
    if (trace_axi && (cfg_awvalid || cfg_wvalid || cfg_bvalid || cfg_arvalid || cfg_rvalid))
      $display("%0.1f cfg aw %b/%b %04h w %b/%b %08h %b b %b/%b %0d ar %b/%b %04h r %b/%b %08h %0d",
               $realtime, cfg_awvalid, cfg_awready, cfg_awaddr, cfg_wvalid, cfg_wready, cfg_wdata, cfg_wstrb,
               cfg_bvalid, cfg_bready, cfg_bresp, cfg_arvalid, cfg_arready, cfg_araddr, cfg_rvalid, cfg_rready,
               cfg_rdata, cfg_rresp);
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  bit axi_busy = 0;
  bit cfg_arvalid_drop = 0;
  bit cfg_awvalid_drop = 0;
  bit cfg_wvalid_drop = 0;
  int axi_aborted = 0;

  task automatic axi_lock();
    while (axi_busy)
      @(posedge clk_cfg);
    axi_busy = 1;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0, input bit immediate = 0);
    bit address_done;
    bit data_done;
    int cycles;
    axi_lock();
    if (!immediate) begin
      @(posedge clk_cfg);
      #1;
    end
    address_done = 0;
    data_done = 0;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_awvalid = (order != 2);
    cfg_wvalid = (order != 1);
    cfg_bready = 1'b1;
    response = 2'bxx;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (!rst_cfg_n) begin
        axi_aborted++;
        break;
      end
      if (cfg_awvalid && cfg_awready)
        address_done = 1;
      if (cfg_wvalid && cfg_wready)
        data_done = 1;
      if (cfg_bvalid && cfg_bready) begin
        if (!address_done || !data_done)
          tb_error($sformatf("AXI write response to %04h before its address and data were taken", address));
        response = cfg_bresp;
        break;
      end
      if (cycles > 4000) begin
        tb_error($sformatf("AXI write to %04h timed out", address));
        break;
      end
      #1;
      if (address_done)
        cfg_awvalid = 1'b0;
      if (data_done)
        cfg_wvalid = 1'b0;
      if (order == 1 && address_done && !data_done && cycles > 3)
        cfg_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done && cycles > 3)
        cfg_awvalid = 1'b1;
    end
    #1;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit immediate = 0);
    int cycles;
    bit address_done;
    axi_lock();
    if (!immediate) begin
      @(posedge clk_cfg);
      #1;
    end
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    address_done = 0;
    data = 32'hxxxxxxxx;
    response = 2'bxx;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (!rst_cfg_n) begin
        axi_aborted++;
        break;
      end
      if (cfg_arvalid && cfg_arready)
        address_done = 1;
      if (cfg_rvalid && cfg_rready) begin
        if (!address_done)
          tb_error($sformatf("AXI read data for %04h before its address was taken", address));
        data = cfg_rdata;
        response = cfg_rresp;
        break;
      end
      if (cycles > 4000) begin
        tb_error($sformatf("AXI read of %04h timed out", address));
        break;
      end
      #1;
      if (address_done)
        cfg_arvalid = 1'b0;
    end
    #1;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    axi_busy = 0;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] expected = 2'b00, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      tb_error($sformatf("write %08h to %04h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = 2'b00);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
      tb_error($sformatf("read of %04h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (expected & mask))
      tb_error($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Tables and traffic
  function automatic int login_port(int login);
    return login % 16;
  endfunction

  function automatic logic [31:0] forward_entry(int login, int uplink);
    return {1'b1, 1'(uplink), 4'(login_port(login)), 2'b00, fabric_fcid(login, uplink)};
  endfunction

  function automatic logic [31:0] reverse_entry(int login);
    return {1'b1, 19'h0, 4'(login_port(login)), 8'(login)};
  endfunction

  // The expected response follows the refusal rule unless the caller gives it
  task automatic write_forward(int login, logic [31:0] entry, int expected = -1);
    logic [1:0] response;
    bit refuse;
    refuse = model.forward_would_refuse(login, entry);
    if (expected < 0)
      expected = refuse ? 2 : 0;
    axi_write(16'h1000 + 16'(4 * login), entry, 4'hF, response);
    if (response !== 2'(expected))
      tb_error($sformatf("forward write of login %0d (%08h over %08h, held %0d): response %0d, expected %0d",
                         login, entry, model.forward[login], model.held[login], response, expected));
    if (response === 2'b00)
      model.forward_written(login, entry);
    if (response === 2'b10 && refuse)
      model.counter[C_REFUSED]++;
  endtask

  task automatic remap(int login);
    cfg_write(16'h0018, 32'(login));
    model.remap_written(login);
  endtask

  task automatic write_reverse(int index, logic [31:0] entry);
    cfg_write(16'h2000 + 16'(4 * index), entry);
    model.reverse_written(index, entry);
  endtask

  task automatic write_prefix(logic [15:0] value);
    cfg_write(16'h0004, {16'h0, value});
    model.prefix = value;
  endtask

  // Logins 0 up and 8 up, count / 2 of each, one per port, ports 8..15 on uplink 1
  task automatic configure(int count);
    logins.delete();
    for (int i = 0; i < count / 2; i++)
      logins.push_back(i);
    for (int i = 0; i < count / 2; i++)
      logins.push_back(8 + i);
    write_prefix(16'h7A31);
    foreach (logins[i]) begin
      write_reverse(logins[i], reverse_entry(logins[i]));
      write_reverse(256 + logins[i], reverse_entry(logins[i]));
    end
    foreach (logins[i])
      write_forward(logins[i], forward_entry(logins[i], login_port(logins[i]) >= 8));
  endtask

  // TX_CREDIT is loaded at link-up, so both links are taken down and up again
  task automatic load_tx_credit(logic [15:0] value);
    logic [31:0] status;
    cfg_write(16'h0008, {16'h0, value});
    fabric[0].login_credit = value[7:0];
    fabric[1].login_credit = value[15:8];
    fabric[0].fail_link = 1;
    fabric[1].fail_link = 1;
    `WAIT_UNTIL(!fabric[0].active && !fabric[1].active, 20000, "both links down")
    #400;
    fabric[0].fail_link = 0;
    fabric[1].fail_link = 0;
    wait_link(0, 20000);
    wait_link(1, 20000);
    #300;
    cfg_read(16'h000C, status);
    if (status[15:8] !== value[7:0] || status[23:16] !== value[15:8])
      tb_error($sformatf("STATUS %08h after link-up, expected transmit credits %04h", status, value));
  endtask

  function automatic int uplink_of(int login);
    return model.forward[login][30];
  endfunction

  task automatic send_up(int login, int words, bit bad_crc = 0, int port = -1);
    fc_frame frame;
    frame = build_frame(words, 24'h3C0000 + 24'($urandom_range(65535, 0)), {16'hB2C4, 8'(login)},
                        bad_crc, SOFN3_WORD, ($urandom_range(1, 0) != 0) ? EOFT_WORD : EOFN_WORD);
    frame.port = (port < 0) ? login_port(login) : port;
    port_queue[frame.port].push_back(frame);
  endtask

  task automatic send_down(int uplink, int login, int words, bit bad_crc = 0);
    fc_frame frame;
    frame = build_frame(words, fabric_fcid(login, uplink), 24'h5A0000 + 24'($urandom_range(65535, 0)),
                        bad_crc, ($urandom_range(1, 0) != 0) ? SOFN3_WORD : SOFI3_WORD,
                        ($urandom_range(1, 0) != 0) ? EOFT_WORD : EOFN_WORD);
    fabric[uplink].send_queue.push_back(frame);
  endtask

  function automatic int random_words();
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 3)
      return 537;
    if (pick < 6)
      return $urandom_range(40, 9);
    return $urandom_range(536, 9);
  endfunction

  // Logins of one uplink among the configured ones
  function automatic int random_login(int uplink);
    int login;
    for (int tries = 0; tries < 100; tries++) begin
      login = logins[$urandom_range(logins.size() - 1, 0)];
      if (model.forward[login][31] && uplink_of(login) == uplink)
        return login;
    end
    return (uplink == 0) ? 0 : 8;
  endfunction

  function automatic bit traffic_done();
    return queued_in_frames() == 0 && fabric[0].send_queue.size() == 0 && fabric[1].send_queue.size() == 0 &&
           !fabric[0].sending && !fabric[1].sending &&
           model.pending_up(0) == 0 && model.pending_down(0) == 0;
  endfunction

  function automatic bit all_arrived();
    return traffic_done() && model.pending_up(1) == 0 && model.pending_down(1) == 0;
  endfunction

  // Wait until everything sent has arrived, or nothing has moved for 40 us, then settle the losses
  task automatic wait_quiet(realtime limit, string where);
    realtime start;
    realtime last_move;
    int moved;
    int now_moved;
    start = $realtime;
    last_move = $realtime;
    moved = -1;
    while (!all_arrived() && $realtime - start < limit && $realtime - last_move < 20000) begin
      #100;
      now_moved = model.up_delivered + model.down_delivered + in_frames_taken;
      if (now_moved != moved || fabric[0].sending || fabric[1].sending || fabric[0].receiving || fabric[1].receiving) begin
        moved = now_moved;
        last_move = $realtime;
      end
    end
    if (!traffic_done())
      tb_error($sformatf("%s: traffic not done after %0.0f ns (srv_in %0d, fabric %0d/%0d, up %0d, down %0d)",
                         where, $realtime - start, queued_in_frames(), fabric[0].send_queue.size(), fabric[1].send_queue.size(),
                         model.pending_up(0), model.pending_down(0)));
    model.settle();
  endtask

  task automatic wait_link(int uplink, realtime limit);
    realtime start;
    start = $realtime;
    while (!fabric[uplink].active && $realtime - start < limit)
      #100;
    if (!fabric[uplink].active)
      tb_error($sformatf("uplink %0d not up after %0.0f ns", uplink, limit));
  endtask

  task automatic wait_tables_ready();
    logic [31:0] status;
    realtime start;
    start = $realtime;
    status = 0;
    while (status[0] !== 1'b1 && $realtime - start < 50000)
      cfg_read(16'h000C, status);
    if (status[0] !== 1'b1)
      tb_error("STATUS tables ready never set");
  endtask

  // Software after a hold: wait until the logins of the uplinks are held, then write their entries
  task automatic rewrite_held(bit [1:0] uplinks, int move_to = -1);
    logic [31:0] expected;
    logic [31:0] held;
    realtime start;
    expected = 0;
    foreach (logins[i])
      if (logins[i] < 32 && model.forward[logins[i]][31] && uplinks[uplink_of(logins[i])])
        expected[logins[i]] = 1'b1;
    start = $realtime;
    held = 0;
    while ((held & expected) != expected && $realtime - start < 60000)
      cfg_read(16'h0100, held);
    if ((held & expected) != expected)
      tb_error($sformatf("HELD0 %08h, expected bits %08h after the uplink went down", held, expected));
    for (int login = 0; login < 32; login++)
      if (expected[login]) begin
        model.held[login] = 1;
        write_forward(login, forward_entry(login, (move_to < 0) ? uplink_of(login) : move_to));
      end
  endtask

  task automatic wait_released(realtime limit);
    logic [31:0] held;
    realtime start;
    start = $realtime;
    held = 32'hFFFFFFFF;
    while (held != 0 && $realtime - start < limit)
      cfg_read(16'h0100, held);
    if (held != 0)
      tb_error($sformatf("HELD0 still %08h", held));
  endtask

  // Counters against the model
  task automatic check_counters(string where);
    logic [31:0] value[COUNTERS];
    int lost;
    int excess;
    int short_sent;
    for (int i = 0; i < COUNTERS; i++)
      cfg_read(16'h0040 + 16'(4 * i), value[i]);
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == C_DOWN_FRAMES0 || i == C_DOWN_FRAMES1 || i == C_FRAMES_LOST || i == C_UP_SENT0 || i == C_UP_SENT1)
        continue;
      if (value[i] != 32'(model.counter[i]))
        tb_error($sformatf("%s: counter %04h is %0d, model %0d", where, 16'h40 + 4 * i, value[i], model.counter[i]));
    end

    // A frame whose EOF left just before rst_up_tx_n may lose its frames-sent increment with the
    // crossing and be written off instead (at most one a frame per uplink and reset).
    lost = model.up_lost - model.pcs_cut;
    excess = int'(value[C_FRAMES_LOST]) - lost;
    short_sent = 0;
    for (int u = 0; u < 2; u++) begin
      if (value[C_UP_SENT0 + u] > 32'(model.counter[C_UP_SENT0 + u]) ||
          value[C_UP_SENT0 + u] + 32'(model.tx_reset_events) < 32'(model.counter[C_UP_SENT0 + u]))
        tb_error($sformatf("%s: UP_SENT%0d is %0d, model %0d", where, u, value[C_UP_SENT0 + u], model.counter[C_UP_SENT0 + u]));
      short_sent += int'(model.counter[C_UP_SENT0 + u]) - int'(value[C_UP_SENT0 + u]);
    end
    if (excess != short_sent || excess < 0)
      tb_error($sformatf("%s: FRAMES_LOST %0d, but %0d frames were lost, %0d cut by the PCS and %0d sent frames not counted",
                         where, value[C_FRAMES_LOST], model.up_lost, model.pcs_cut, short_sent));
    if (excess > 0)
      $display("%0.0f ns %s: %0d frames that reached the fabric within a few cycles of rst_up_tx_n counted as lost",
               $realtime, where, excess);

    // DOWN_FRAMES counts every frame passed to srv_out, EOFni and EOFa included
    if (value[C_DOWN_FRAMES0] + value[C_DOWN_FRAMES1] != 32'(model.down_seen[0] + model.down_seen[1] + model.down_untagged))
      tb_error($sformatf("%s: DOWN_FRAMES %0d + %0d, but %0d frames left srv_out", where, value[C_DOWN_FRAMES0],
                         value[C_DOWN_FRAMES1], model.down_seen[0] + model.down_seen[1] + model.down_untagged));
    for (int u = 0; u < 2; u++)
      if (value[C_DOWN_FRAMES0 + u] < 32'(model.down_seen[u]) || value[C_DOWN_FRAMES0 + u] > 32'(model.down_seen[u] + model.down_untagged))
        tb_error($sformatf("%s: DOWN_FRAMES%0d is %0d, expected %0d (+%0d too short to tell)", where, u,
                           value[C_DOWN_FRAMES0 + u], model.down_seen[u], model.down_untagged));
    $display("%0.0f ns %s: counters up %0d/%0d/%0d/%0d sent %0d/%0d down %0d/%0d crc %0d lookup %0d aborted %0d refused %0d lost %0d",
             $realtime, where, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
             value[8], value[9], value[10], value[11], value[12]);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_up0_rx_n = 1'b0;
    rst_up1_rx_n = 1'b0;
    rst_up_tx_n = 1'b0;
    #300;
    rst_up_tx_n = 1'b1;
    #20;
    rst_up0_rx_n = 1'b1;
    rst_up1_rx_n = 1'b1;
    #20;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    outputs_checked = 1;
    // a forward write issued as the core reset ends waits for the table clear and is kept
    if (test_name == "registers") begin
      write_forward(0, forward_entry(0, 0));
      cfg_expect(16'h1000, forward_entry(0, 0));
    end
    wait_tables_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Background traffic
  bit background = 0;
  int background_words_max = 537;
  int background_gap_ns = 2000;

  task automatic background_traffic();
    fork
      begin
        while (1) begin
          #(background_gap_ns);
          if (background) begin
            for (int u = 0; u < 2; u++) begin
              if (fabric[u].send_queue.size() < 2 && !fabric[u].pause_send)
                send_down(u, random_login(u), $urandom_range(background_words_max, 9));
              if (queued_in_frames() < 6)
                send_up(random_login(u), $urandom_range(background_words_max, 9));
            end
          end
        end
      end
    join_none
  endtask


  // ---------------------------------------------------------------------------
  // workload
  task automatic run_workload();
    int eof_in_frame[2];
    int worst;
    int taken;
    int delivered;
    realtime first_eof;
    realtime window;
    real rate;
    real total;
    load_tx_credit(16'h0404);
    configure(8);

    // srv_in beats of a maximum frame with pages free, and a second one for the same uplink,
    // which must be taken while the first is still being sent because pages are freed as read
    srv_out_hold = 1;
    send_down(0, 1, 537);
    taken = in_frames_taken;
    delivered = fabric[0].frames_delivered;
    send_up(2, 537);
    send_up(2, 537);
    `WAIT_COUNT(in_frames_taken, taken + 1, 20000, "first maximum frame on srv_in")
    if (in_last_words != 537)
      tb_error("frame_cycles: wrong frame measured on srv_in");
    worst = in_last_cycles;
    $display("srv_in: 537-word frame in %0d cycles", in_last_cycles);
    `WAIT_COUNT(in_frames_taken, taken + 2, 30000, "second maximum frame on srv_in")
    `WAIT_COUNT(fabric[0].frames_delivered, delivered + 1, 30000, "first maximum frame on up0_tx")
    first_eof = fabric[0].last_eof_time;
    $display("second maximum frame for uplink 0 taken %0.0f ns before the first one's EOF on up0_tx", first_eof - in_eof_time);
    if (in_eof_time > first_eof)
      tb_error("second maximum frame for an uplink waited for the first to be sent completely");

    // srv_out beats of a frame that has fully arrived
    `WAIT_UNTIL(fabric[0].frames_sent > 0 && !fabric[0].sending, 40000, "buffered frame sent by the fabric")
    #1000;
    srv_out_hold = 0;
    wait_quiet(40000, "buffered frame");
    $display("srv_out: buffered 537-word frame in %0d cycles", out_last_cycles);
    if (out_last_cycles > worst)
      worst = out_last_cycles;
    $display("FIGURE frame_cycles %0d", worst);
    if (worst > 269)
      tb_error($sformatf("frame_cycles %0d above 269", worst));

    // D_ID latency, srv_out idle and ready
    model.did_latency_worst = 0;
    send_down(1, 9, 20);
    wait_quiet(20000, "latency frame");
    $display("FIGURE did_latency_cycles %0d", int'($ceil(model.did_latency_last / core_period)));
    if (model.did_latency_last > 16 * core_period || model.did_latency_last <= 0)
      tb_error($sformatf("D_ID word left srv_out %0.1f ns after it was sampled, limit 16 core cycles", model.did_latency_last));

    // Sustained maximum frames both ways on both uplinks: each uplink's rate from the SOF of its
    // second downstream frame to the SOF of the tenth after it. The first period is left out,
    // because an upstream frame already under way when it starts can hold its R_RDY back.
    fabric[0].clear_statistics();
    fabric[1].clear_statistics();
    model.clear_rates();
    for (int i = 0; i < 12; i++)
      for (int u = 0; u < 2; u++) begin
        send_down(u, random_login(u), 537);
        send_up(random_login(u), 537);
      end
    `WAIT_UNTIL(fabric[0].sof_times.size() >= 12 && fabric[1].sof_times.size() >= 12, 220000, "twelve downstream frames on each uplink")
    total = 0.0;
    for (int u = 0; u < 2; u++) begin
      string periods;
      rate = 0.0;
      if (fabric[u].sof_times.size() >= 12)
        rate = 10 * 2148 * 1000.0 / (fabric[u].sof_times[11] - fabric[u].sof_times[1]);
      total += rate;
      // each period in words, and the R_RDY that let the next frame go, in words after the EOF
      periods = "";
      for (int i = 1; i <= 11 && i < fabric[u].sof_times.size(); i++) begin
        realtime last_rrdy;
        last_rrdy = 0;
        foreach (fabric[u].rrdy_times[j])
          if (fabric[u].rrdy_times[j] < fabric[u].sof_times[i])
            last_rrdy = fabric[u].rrdy_times[j];
        periods = {periods, $sformatf(" %0d/%0d", int'((fabric[u].sof_times[i] - fabric[u].sof_times[i - 1]) / UPLINK_PERIOD_NS),
                                      int'((last_rrdy - fabric[u].eof_times[i - 1]) / UPLINK_PERIOD_NS))};
      end
      $display("uplink %0d downstream periods in words, each with the R_RDY before the next SOF, in words after the EOF:%s", u, periods);
      $display("uplink %0d: %0d R_RDYs came before the EOF of the frame they return", u, fabric[u].early_rrdy);
      $display("FIGURE down%0d_rate_mbps %0d", u, int'(rate));
      $display("sustained downstream rate on uplink %0d: %0.1f MB/s, pass bound %0.0f MB/s", u, rate, SUSTAINED_UPLINK_MIN_MBPS);
      if (rate < SUSTAINED_UPLINK_MIN_MBPS)
        tb_error($sformatf("sustained downstream rate on uplink %0d %0.1f MB/s below %0.0f MB/s", u, rate, SUSTAINED_UPLINK_MIN_MBPS));
    end
    $display("FIGURE sustained_down_mbps %0d", int'(total));
    $display("sustained downstream rate of both uplinks: %0.1f MB/s, pass bound %0.0f MB/s", total, SUSTAINED_BOTH_MIN_MBPS);
    if (total < SUSTAINED_BOTH_MIN_MBPS)
      tb_error($sformatf("sustained downstream rate of both uplinks %0.1f MB/s below %0.0f MB/s", total, SUSTAINED_BOTH_MIN_MBPS));
    wait_quiet(100000, "maximum frames");
    for (int u = 0; u < 2; u++) begin
      window = fabric[u].last_eof_time - fabric[u].first_sof_time;
      rate = (window > 0) ? fabric[u].bytes_delivered * 1000.0 / window : 0.0;
      $display("FIGURE up%0d_rate_mbps %0d", u, int'(rate));
    end
    $display("uplink line rate 212.5 MB/s each way");

    // Mixed frames with random srv_out stalls
    srv_out_stall_percent = 20;
    srv_in_gap_percent = 10;
    for (int i = 0; i < 6; i++) begin
      for (int u = 0; u < 2; u++) begin
        send_down(u, random_login(u), random_words());
        send_up(random_login(u), random_words());
      end
    end
    wait_quiet(100000, "mixed frames");
    srv_out_stall_percent = 0;
    srv_in_gap_percent = 0;

    // Upstream frames back to back, of lengths that put each SOF at a new place in the transmit
    // FIFO, so its pointers wrap many times; downstream frames meanwhile make R_RDYs come due
    // while upstream frames are being sent
    $display("%0.0f ns: back-to-back upstream frames of many lengths, R_RDYs due mid-frame", $realtime);
    for (int u = 0; u < 2; u++)
      eof_in_frame[u] = fabric[u].down_eof_in_up_frame;
    for (int i = 0; i < 48; i++)
      for (int u = 0; u < 2; u++) begin
        send_up(random_login(u), 9 + (i * 23 + u * 7) % 90);
        if (i % 3 == 0)
          send_down(u, random_login(u), 9 + (i * 37) % 200);
      end
    wait_quiet(100000, "back-to-back upstream frames");
    for (int u = 0; u < 2; u++) begin
      $display("uplink %0d: %0d downstream EOFs while an upstream frame was being sent", u,
               fabric[u].down_eof_in_up_frame - eof_in_frame[u]);
      if (fabric[u].down_eof_in_up_frame == eof_in_frame[u])
        tb_error($sformatf("uplink %0d: no R_RDY came due while an upstream frame was being sent", u));
    end
    check_counters("workload");

    // Idle tail
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    #10000;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    check_counters("idle tail");
  endtask

  // ---------------------------------------------------------------------------
  // restart: 20 stops of each receive clock
  task automatic stop_clock(int uplink, realtime length);
    if (uplink == 0) begin
      loss0 = 1'b1;
      rx_run0 = 0;
    end else begin
      loss1 = 1'b1;
      rx_run1 = 0;
    end
    #(length);
    if (uplink == 0) begin
      rx_run0 = 1;
      loss0 = 1'b0;
    end else begin
      rx_run1 = 1;
      loss1 = 1'b0;
    end
  endtask

  // The 20 points of each uplink, in the order of the table in the verification plan. A short
  // stop is within the clock monitor's window of 8 core cycles, a long one far beyond it.
  localparam int RESTART_POINTS = 20;
  localparam realtime SHORT_STOP_NS = 60.0;

  function automatic string point_name(int point);
    case (point)
      0:  return "idle";
      1:  return "idle";
      2:  return "downstream SOF and header";
      3:  return "downstream payload";
      4:  return "downstream CRC";
      5:  return "downstream payload";
      6:  return "upstream SOF and header";
      7:  return "upstream payload";
      8:  return "upstream CRC";
      9:  return "upstream payload";
      10: return "both directions mid-frame";
      11: return "both directions mid-frame";
      12: return "transmit credit exhausted";
      13: return "transmit credit exhausted";
      14: return "R_RDY owed";
      15: return "R_RDY owed";
      16: return "remap hold, drain under way";
      17: return "remap drained";
      18: return "remap forward write";
      default: return "remap release";
    endcase
  endfunction

  function automatic bit short_stop(int point);
    return point == 0 || point == 5 || point == 9 || point == 11 || point == 13 || point == 15 ||
           point == 17 || point == 19;
  endfunction

  // Upstream frames taken from their queue at one of these points may be written off
  function automatic bit upstream_in_flight(int point);
    return (point >= 6 && point <= 11) || point == 14 || point == 15 || point == 16 || point == 18 || point == 19;
  endfunction

  task automatic point_check(int uplink, int point, bit condition, string what);
    if (!condition)
      tb_error($sformatf("uplink %0d, restart point %0d (%s) not reached: %s", uplink, point, point_name(point), what));
  endtask

  // Polls sample just after the model's own edge
  task automatic rx_edge(int uplink);
    if (uplink == 0)
      @(posedge clk_up0_rx);
    else
      @(posedge clk_up1_rx);
    #1;
  endtask

  task automatic wait_send_index(int uplink, int first, int last);
    realtime start;
    start = $realtime;
    rx_edge(uplink);
    while (!(fabric[uplink].sending && fabric[uplink].send_index >= first && fabric[uplink].send_index <= last) &&
           $realtime - start < 40000)
      rx_edge(uplink);
  endtask

  task automatic wait_received(int uplink, int first, int last);
    realtime start;
    start = $realtime;
    @(posedge clk_up_tx);
    #1;
    while (!(fabric[uplink].receiving && fabric[uplink].received_words >= first && fabric[uplink].received_words <= last) &&
           $realtime - start < 40000) begin
      @(posedge clk_up_tx);
      #1;
    end
  endtask

  function automatic bit held_bit(logic [31:0] value, int login);
    return value[login % 32];
  endfunction

  task automatic wait_drained(int login);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    value = 0;
    while (value[login % 32] !== 1'b1 && $realtime - start < 20000)
      cfg_read(16'h0120, value);
  endtask

  // Stop, and restart once the other uplink's frames have left the buffer, so the room that the
  // 64-cycle bound needs is there. A short stop cannot wait for that, so it is drained before.
  task automatic stop_receive_clock(int uplink, bit short);
    realtime start;
    start = $realtime;
    if (uplink == 0) begin
      fabric0.expect_loss_reset = !short;
      loss0 = 1'b1;
      rx_run0 = 0;
    end else begin
      fabric1.expect_loss_reset = !short;
      loss1 = 1'b1;
      rx_run1 = 0;
    end
    if (short) begin
      #(SHORT_STOP_NS);
    end else begin
      #($urandom_range(800, 400));
      while (model.down_queue[1 - uplink].size() > 0 && $realtime - start < 50000)
        #100;
      #100;
    end
    if (uplink == 0) begin
      rx_run0 = 1;
      loss0 = 1'b0;
    end else begin
      rx_run1 = 1;
      loss1 = 1'b0;
    end
  endtask

  // Software after a stop in the forward write: the write may have reached the core before the
  // uplink clear or after it, and only in the first case is the login held again
  task automatic rewrite_if_held(int uplink, int login);
    logic [31:0] held;
    #2000;
    cfg_read(16'h0100, held);
    if (held[login % 32] === 1'b1) begin
      model.held[login] = 1;
      write_forward(login, forward_entry(login, uplink));
    end
  endtask

  // The transmitter waits for the same fill of the transmit FIFO wherever a frame lies in it.
  // Right after the clear, 40-word frames are timed from their EOF beat on srv_in to their SOF on
  // the uplink, alternately with the SOF in the last entry before the pointers wrap (entry 95)
  // and at entry 39, with other frames in between to place them. The scheduler's passes
  // add up to 6 core cycles at random, so the least latency of each set is compared, with the
  // other uplink down so that it takes no passes.
  task automatic transmit_start(int uplink, int login);
    realtime latency;
    realtime least[2];
    int delivered;
    fabric[1 - uplink].fail_link = 1;
    `WAIT_UNTIL(!fabric[1 - uplink].active, 20000, "other uplink down")
    least[0] = 1.0e9;
    least[1] = 1.0e9;
    send_up(login, 15);
    send_up(login, 40);
    send_up(login, 40);
    wait_quiet(20000, "transmit start");
    for (int i = 0; i < 12; i++) begin
      #($urandom_range(900, 700));
      delivered = fabric[uplink].frames_delivered;
      send_up(login, 40);
      `WAIT_COUNT(fabric[uplink].frames_delivered, delivered + 1, 20000, "frame for the transmit start")
      latency = ((uplink == 0) ? fabric0.up_sof_time : fabric1.up_sof_time) - in_eof_time;
      if (latency < least[i % 2])
        least[i % 2] = latency;
      if (i % 2 == 1)
        send_up(login, 16);
      wait_quiet(20000, "transmit start");
    end
    $display("uplink %0d: least latency of a 40-word frame from EOF on srv_in to SOF %0.1f ns with its SOF at the wrap of the transmit FIFO, %0.1f ns elsewhere",
             uplink, least[0], least[1]);
    if (least[0] - least[1] > 4 * core_period || least[1] - least[0] > 4 * core_period)
      tb_error($sformatf("uplink %0d: transmit start %0.1f ns with the SOF at the FIFO wrap against %0.1f ns elsewhere",
                         uplink, least[0], least[1]));
    fabric[1 - uplink].fail_link = 0;
    rewrite_held(2'b01 << (1 - uplink));
    wait_link(1 - uplink, 20000);
  endtask

  // Bring uplink u to one point, and check at the stop that it is there
  task automatic reach_point(int u, int point, int login);
    logic [31:0] value;
    logic [31:0] held;
    int delivered;
    int sent;
    case (point)
      0, 1: begin
        #200;
        point_check(u, point, !fabric[u].sending && !fabric[u].receiving && model.pending_up(1) == 0 &&
                    model.pending_down(1) == 0, "a frame is under way");
      end
      2, 3, 4, 5: begin
        send_down(u, login, 150);
        if (point == 2)
          wait_send_index(u, 2, 7);
        else if (point == 4)
          wait_send_index(u, 149, 149);
        else
          wait_send_index(u, 40, 100);
        point_check(u, point, fabric[u].sending && fabric[u].send_index >= ((point == 2) ? 2 : (point == 4) ? 149 : 40) &&
                    fabric[u].send_index <= ((point == 2) ? 7 : (point == 4) ? 149 : 100),
                    $sformatf("fabric sending %0d, word %0d", fabric[u].sending, fabric[u].send_index));
      end
      6, 7, 8, 9: begin
        send_up(login, 150);
        if (point == 6)
          wait_received(u, 2, 7);
        else if (point == 8)
          wait_received(u, 148, 149);
        else
          wait_received(u, 40, 100);
        point_check(u, point, fabric[u].receiving && fabric[u].received_words >= ((point == 6) ? 2 : (point == 8) ? 148 : 40) &&
                    fabric[u].received_words <= ((point == 6) ? 7 : (point == 8) ? 149 : 100),
                    $sformatf("fabric receiving %0d, word %0d", fabric[u].receiving, fabric[u].received_words));
      end
      10, 11: begin
        send_down(u, login, 300);
        send_up(login, 300);
        poll_start = $realtime;
        rx_edge(u);
        while (!(fabric[u].sending && fabric[u].receiving && fabric[u].send_index > 40 && fabric[u].received_words > 40 &&
                 fabric[u].send_index < 250 && fabric[u].received_words < 250) && $realtime - poll_start < 40000)
          rx_edge(u);
        point_check(u, point, fabric[u].sending && fabric[u].receiving && fabric[u].send_index > 40 &&
                    fabric[u].received_words > 40, "frames not on the wire both ways");
      end
      12, 13: begin
        fabric[u].hold_rrdy = 1;
        delivered = fabric[u].frames_delivered;
        send_up(login, 20);
        `WAIT_COUNT(fabric[u].frames_delivered, delivered + 1, 20000, "frame spending the transmit credit")
        send_up(login, 20);
        #3000;
        cfg_read(16'h000C, value);
        point_check(u, point, value[8 * u + 8 +: 8] == 8'd0 && model.login_queue[login].size() == 1 && !fabric[u].receiving &&
                    fabric[u].frames_delivered == delivered + 1,
                    $sformatf("STATUS %08h, %0d frames queued", value, model.login_queue[login].size()));
      end
      14, 15: begin
        send_up(login, 537);
        wait_received(u, 20, 100);
        sent = fabric[u].frames_sent;
        send_down(u, login, 20);
        `WAIT_UNTIL(fabric[u].frames_sent > sent && model.down_queue[u].size() == 0, 20000, "downstream frame through srv_out")
        point_check(u, point, fabric[u].receiving && fabric[u].received_words < 500 && fabric[u].fabric_credit == 0 &&
                    !fabric[u].sending, $sformatf("receiving %0d at word %0d, fabric credit %0d", fabric[u].receiving,
                    fabric[u].received_words, fabric[u].fabric_credit));
      end
      16: begin
        send_up(login, 537);
        wait_received(u, 20, 100);
        remap(login);
        send_up(login, 30);
        cfg_read(16'h0100, held);
        cfg_read(16'h0120, value);
        point_check(u, point, held_bit(held, login) && !held_bit(value, login) && fabric[u].receiving,
                    $sformatf("HELD0 %08h, DRAINED0 %08h, receiving %0d", held, value, fabric[u].receiving));
      end
      17, 18, 19: begin
        remap(login);
        send_up(login, (point == 19) ? 150 : 30);
        send_up(login, 30);
        wait_drained(login);
        `WAIT_UNTIL(queued_in_frames() == 0, 20000, "held frames taken on srv_in")
        cfg_read(16'h0100, held);
        cfg_read(16'h0120, value);
        point_check(u, point, held_bit(held, login) && held_bit(value, login) && model.login_queue[login].size() == 2,
                    $sformatf("HELD0 %08h, DRAINED0 %08h, %0d frames queued", held, value, model.login_queue[login].size()));
        if (point == 19) begin
          write_forward(login, forward_entry(login, u));
          wait_received(u, 40, 100);
          cfg_read(16'h0100, held);
          point_check(u, point, !held_bit(held, login) && fabric[u].receiving && fabric[u].received_words < 140,
                      $sformatf("HELD0 %08h, receiving %0d at word %0d", held, fabric[u].receiving, fabric[u].received_words));
        end
      end
      default: ;
    endcase
  endtask

  task automatic run_restart();
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    int login;
    int delivered;
    configure(2);
    wait_link(0, 20000);
    wait_link(1, 20000);
    fabric0.strict_clear = 1;
    fabric1.strict_clear = 1;
    for (int event_index = 0; event_index < 2 * RESTART_POINTS; event_index++) begin
      int u;
      int point;
      u = event_index % 2;
      point = event_index / 2;
      login = (u == 0) ? 0 : 8;

      // the other uplink's downstream traffic pauses, so the buffer has room at the restart
      fabric[1 - u].pause_send = 1;
      wait_quiet(40000, "before a restart point");
      cfg_read(16'h0070, lost_before);
      if (short_stop(point))
        $display("%0.0f ns: restart point %0d of uplink %0d, %s, short stop", $realtime, point, u, point_name(point));
      else
        $display("%0.0f ns: restart point %0d of uplink %0d, %s, long stop", $realtime, point, u, point_name(point));
      reach_point(u, point, login);

      // the forward write stop: the write is in flight, address taken and no response yet
      if (point == 18) begin
        fork
          write_forward(login, forward_entry(login, u));
          begin
            @(posedge clk_cfg);
            while (!(cfg_awvalid && cfg_awready) && !cfg_bvalid)
              @(posedge clk_cfg);
            #1;
            point_check(u, point, !cfg_bvalid, "write answered before its address was seen taken");
            model.held[login] = 0;
            stop_receive_clock(u, short_stop(point));
          end
        join
      end else begin
        stop_receive_clock(u, short_stop(point));
      end

      if (point == 18)
        rewrite_if_held(u, login);
      else
        rewrite_held(2'b01 << u);
      wait_link(u, 20000);
      fabric[u].hold_rrdy = 0;
      if (point == 1)
        transmit_start(u, login);
      fabric[1 - u].pause_send = 0;

      // the uplink passes frames again, and the held frames are all delivered
      delivered = fabric[u].frames_delivered;
      send_up(login, 20);
      send_down(u, login, 20);
      `WAIT_COUNT(fabric[u].frames_delivered, delivered + 1, 40000, $sformatf("upstream frames on uplink %0d after restart point %0d", u, point))
      wait_quiet(40000, "after a restart");
      cfg_read(16'h0070, lost_after);
      if (lost_after - lost_before > 1)
        tb_error($sformatf("%0d frames written off at one clock stop, at most one is in flight", lost_after - lost_before));
      if (!upstream_in_flight(point) && lost_after != lost_before)
        tb_error($sformatf("FRAMES_LOST rose from %0d to %0d over a stop with no upstream frame taken", lost_before, lost_after));
    end
    wait_quiet(40000, "restart end");
    wait_released(20000);
    check_counters("restart");
    $display("restart: link reset fell at most %0d/%0d receive cycles after a restart",
             fabric[0].restart_worst, fabric[1].restart_worst);
  endtask

  // ---------------------------------------------------------------------------
  // remap
  function automatic logic [31:0] invalid_entry(int login, int uplink);
    logic [31:0] entry;
    entry = forward_entry(login, uplink);
    entry[31] = 1'b0;
    return entry;
  endfunction

  task automatic run_remap();
    logic [31:0] value;
    logic [31:0] lost_before;
    realtime start;
    realtime drained_time;
    int delivered;
    load_tx_credit(16'h0404);
    configure(16);

    // Software remap of login 1 with frames queued behind spent credit
    $display("%0.0f ns: Software remap of login 1 with frames queued behind spent credit", $realtime);
    fabric[0].hold_rrdy = 1;
    delivered = fabric[0].frames_delivered;
    for (int i = 0; i < 6; i++)
      send_up(1, 40);
    `WAIT_COUNT(fabric[0].frames_delivered, delivered + 4, 20000, "frames of login 1 on uplink 0")
    #1000;
    cfg_write(16'h0014, 32'h3F);
    cfg_write(16'h0010, 32'h3F);
    remap(1);
    cfg_expect(16'h0100, 32'h2, 32'h2);
    start = $realtime;
    value = 0;
    while (value[1] !== 1'b1 && $realtime - start < 20000)
      cfg_read(16'h0120, value);
    if (value[1] !== 1'b1)
      tb_error("login 1 not drained after REMAP");
    cfg_expect(16'h0010, 32'h1, 32'h1);
    if (cfg_irq !== 1'b1)
      tb_error("cfg_irq low with a drained login and the interrupt enabled");
    cfg_write(16'h0014, 32'h0);
    remap(1);
    write_forward(1, forward_entry(1, 1));
    wait_quiet(20000, "software remap");
    cfg_expect(16'h0100, 32'h0);
    cfg_expect(16'h0120, 32'h0);
    fabric[0].release_rrdy();

    // Remap of a streaming login, entry written before the drain is done
    $display("%0.0f ns: Remap of a streaming login, entry written before the drain is done", $realtime);
    delivered = fabric[0].frames_delivered;
    for (int i = 0; i < 6; i++)
      send_up(2, $urandom_range(200, 9));
    `WAIT_COUNT(fabric[0].frames_delivered, delivered + 2, 20000, "frames of login 2 on uplink 0")
    remap(2);
    write_forward(2, forward_entry(2, 1));
    wait_quiet(40000, "streaming remap");

    // A frame discarded at egress must not complete the drain of an older frame in flight
    $display("%0.0f ns: Discard at egress during the drain of an older frame", $realtime);
    remap(4);
    send_up(4, 20);
    #1000;
    delivered = fabric[0].frames_delivered;
    send_up(3, 300);
    `WAIT_UNTIL(fabric[0].receiving, 20000, "frame of login 3 on up0_tx")
    remap(3);
    write_forward(4, invalid_entry(4, 0));
    model.up_discard_queued(4);
    start = $realtime;
    value = 0;
    while (value[3] !== 1'b1 && $realtime - start < 20000)
      cfg_read(16'h0120, value);
    drained_time = $realtime;
    if (value[3] !== 1'b1)
      tb_error("login 3 not drained after its frame was sent");
    if (fabric[0].frames_delivered == delivered || fabric[0].last_eof_time > drained_time)
      tb_error("login 3 drained while its frame was still being sent");
    write_forward(3, forward_entry(3, 1));
    send_up(3, 20);
    write_forward(4, forward_entry(4, 0));
    wait_quiet(20000, "discard during a drain");

    // Uplink 0 fails while a discard waits behind an older frame still on the wire. Both were
    // taken from their queues, so both are written off, and the discard counts in FRAMES_LOST
    // instead of UP_LOGIN_ERRORS.
    $display("%0.0f ns: Uplink loss while a discard at egress waits for an older frame", $realtime);
    cfg_read(16'h0070, lost_before);
    remap(4);
    send_up(4, 20);
    #1000;
    delivered = fabric[0].frames_delivered;
    send_up(5, 537);
    `WAIT_UNTIL(fabric[0].receiving, 20000, "frame of login 5 on up0_tx")
    write_forward(4, invalid_entry(4, 0));
    model.up_discard_queued(4);
    // The discard is taken once the older frame is all in the 48-word transmit FIFO. The link
    // fails 20 words before that frame's EOF, early enough for the link reset to cut it.
    `WAIT_UNTIL(fabric[0].received_words >= 517, 20000, "frame of login 5 near its end on up0_tx")
    fabric[0].fail_link = 1;
    model.counter[C_UP_LOGIN_ERRORS]--;
    model.up_lost++;
    rewrite_held(2'b01);
    fabric[0].fail_link = 0;
    wait_link(0, 20000);
    write_forward(4, forward_entry(4, 0));
    wait_quiet(40000, "loss during a discard");
    if (fabric[0].frames_delivered != delivered)
      tb_error("frame of login 5 reached the fabric although its uplink failed before its EOF");
    cfg_read(16'h0070, value);
    if (value != lost_before + 2)
      tb_error($sformatf("FRAMES_LOST rose by %0d, expected 2 for a frame cut and a discard taken", value - lost_before));
    check_counters("loss during a discard");

    // Remap by uplink loss with frames queued
    $display("%0.0f ns: Remap by uplink loss with frames queued", $realtime);
    fabric[0].hold_rrdy = 1;
    for (int login = 5; login < 8; login++)
      for (int i = 0; i < 3; i++)
        send_up(login, $urandom_range(100, 9));
    #5000;
    fabric[0].fail_link = 1;
    rewrite_held(2'b01, 1);
    wait_quiet(40000, "remap by link loss");
    fabric[0].fail_link = 0;
    fabric[0].hold_rrdy = 0;
    wait_link(0, 20000);
    check_counters("after link loss remap");

    // Back to uplink 0 through a software remap
    for (int login = 0; login < 8; login++)
      if (uplink_of(login) == 1)
        remap(login);
    for (int login = 0; login < 8; login++)
      if (uplink_of(login) == 1)
        write_forward(login, forward_entry(login, 0));
    wait_released(20000);

    // DR-6 and frames for uplink 0 queued without credit: uplink 0 fails with every port sending
    $display("%0.0f ns: DR-6: uplink 0 fails with frames queued without credit and every port sending", $realtime);
    fabric[0].hold_rrdy = 1;
    delivered = fabric[0].frames_delivered;
    for (int i = 0; i < 4; i++)
      send_up(0, 20);
    `WAIT_COUNT(fabric[0].frames_delivered, delivered + 4, 20000, "frames spending the credit of uplink 0")
    send_up(0, 537);
    for (int login = 1; login < 8; login++)
      send_up(login, 40);
    #4000;
    fabric[0].fail_link = 1;
    fabric[1].clear_statistics();
    for (int login = 8; login < 16; login++)
      send_up(login, 150);
    `WAIT_COUNT(fabric[1].frames_delivered, 8, 40000, "frames on uplink 1 while uplink 0 is down")
    fabric[0].fail_link = 0;
    fabric[0].hold_rrdy = 0;
    rewrite_held(2'b01);
    wait_quiet(60000, "DR-6");

    // Receive reset while an upstream frame is partly sent, then remap to uplink 1
    $display("%0.0f ns: Receive reset while an upstream frame is partly sent, then remap to uplink 1", $realtime);
    wait_link(0, 20000);
    cfg_read(16'h0070, lost_before);
    send_up(3, 300);
    send_up(3, 60);
    `WAIT_UNTIL(fabric[0].receiving, 20000, "frame of login 3 on up0_tx")
    #1500;
    start = $realtime;
    rst_up0_rx_n = 1'b0;
    #200;
    rst_up0_rx_n = 1'b1;
    value = 0;
    while (value[3] !== 1'b1 && $realtime - start < 20000)
      cfg_read(16'h0120, value);
    if (value[3] !== 1'b1)
      tb_error("login 3 not drained after the receive reset");
    if (fabric[0].link_reset_rise_time < start)
      tb_error("login 3 drained with no link reset request on uplink 0");
    rewrite_held(2'b01, 1);
    send_up(3, 60);
    wait_quiet(40000, "receive reset mid-frame");
    cfg_read(16'h0070, value);
    if (value != lost_before + 1)
      tb_error($sformatf("FRAMES_LOST rose by %0d for one frame cut mid-frame", value - lost_before));
    wait_link(0, 20000);
    check_counters("remap");
  endtask

  // ---------------------------------------------------------------------------
  // resets
  task automatic traffic_both_ways(int frames);
    for (int i = 0; i < frames; i++)
      for (int u = 0; u < 2; u++) begin
        send_down(u, random_login(u), $urandom_range(150, 9));
        send_up(random_login(u), $urandom_range(150, 9));
      end
  endtask

  task automatic pulse_tx_reset(realtime length);
    rst_up_tx_n = 1'b0;
    tx_reset_check = 1'b1;
    model.tx_reset_events++;
    #(length);
    @(posedge clk_up_tx);
    #1;
    tx_reset_check = 1'b0;
    rst_up_tx_n = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [1:0] response;
    int aborted;
    int delivered;
    int link_ups_before;
    configure(4);
    wait_link(0, 20000);
    wait_link(1, 20000);
    background_words_max = 150;
    background_gap_ns = 1000;
    background = 1;
    background_traffic();
    #5000;

    // cfg reset alone: the core keeps going
    $display("%0.0f ns: cfg reset alone: the core keeps going", $realtime);
    cfg_write(16'h0014, 32'h18);
    if (cfg_irq !== 1'b1) begin
      repeat (20) @(posedge clk_cfg);
    end
    if (cfg_irq !== 1'b1)
      tb_error("cfg_irq low with link-up status enabled");
    fork
      begin
        logic [31:0] data;
        logic [1:0] lost_response;
        axi_read(16'h0000, data, lost_response);
      end
      begin
        repeat (3) @(posedge clk_cfg);
        #2;
        rst_cfg_n = 1'b0;
      end
    join
    repeat (4) @(posedge clk_cfg);
    #1;
    // a read in the first cycle after the reset waits until the port is ready
    rst_cfg_n = 1'b1;
    fork
      begin
        logic [31:0] data;
        logic [1:0] first_response;
        axi_read(16'h0000, data, first_response, 1);
        if (data !== 32'h4E505631 || first_response !== 2'b00)
          tb_error($sformatf("ID read in the first cycle after rst_cfg_n returned %08h, response %0d", data, first_response));
      end
      begin
        for (int i = 0; i < 2; i++) begin
          @(posedge clk_cfg);
          if (cfg_arready || cfg_awready || cfg_wready)
            tb_error($sformatf("cfg port ready %0d cycles after rst_cfg_n rose", i));
        end
      end
    join
    // and a write
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    fork
      axi_write(16'h0014, 32'h10, 4'hF, response, 0, 1);
      begin
        for (int i = 0; i < 2; i++) begin
          @(posedge clk_cfg);
          if (cfg_arready || cfg_awready || cfg_wready)
            tb_error($sformatf("cfg port ready %0d cycles after rst_cfg_n rose", i));
        end
      end
    join
    if (response !== 2'b00)
      tb_error($sformatf("write in the first cycle after rst_cfg_n: response %0d", response));
    cfg_expect(16'h0014, 32'h10);
    cfg_write(16'h0014, 32'h18);
    repeat (20) @(posedge clk_cfg);
    if (cfg_irq !== 1'b1)
      tb_error("cfg_irq not restored after rst_cfg_n");
    cfg_write(16'h0014, 32'h0);
    #3000;

    // Each uplink's receive reset alone, mid-traffic
    for (int u = 0; u < 2; u++) begin
      link_ups_before = fabric[1 - u].link_ups;
      $display("%0.0f ns: rst_up%0d_rx_n", $realtime, u);
      poll_start = $realtime;
      while (!(fabric[u].sending || fabric[u].receiving) && $realtime - poll_start < 20000)
        #20;
      #($urandom_range(1500, 200));
      if (u == 0)
        rst_up0_rx_n = 1'b0;
      else
        rst_up1_rx_n = 1'b0;
      #300;
      if (u == 0)
        rst_up0_rx_n = 1'b1;
      else
        rst_up1_rx_n = 1'b1;
      rewrite_held(2'b01 << u);
      wait_link(u, 20000);
      #3000;
      if (fabric[1 - u].link_ups != link_ups_before)
        tb_error($sformatf("uplink %0d went down at the receive reset of uplink %0d", 1 - u, u));
    end
    background = 0;
    traffic_both_ways(2);
    wait_quiet(40000, "receive resets");
    check_counters("receive resets");

    // Transmit reset: both uplinks go down, IDLE and link reset during it
    $display("%0.0f ns: Transmit reset: both uplinks go down, IDLE and link reset during it", $realtime);
    background = 1;
    #3000;
    poll_start = $realtime;
    while (!(fabric[0].receiving || fabric[1].receiving) && $realtime - poll_start < 20000)
      #20;
    #500;
    @(posedge clk_up_tx);
    #1;
    pulse_tx_reset(400);
    rewrite_held(2'b11);
    wait_link(0, 20000);
    wait_link(1, 20000);
    background = 0;
    traffic_both_ways(2);
    wait_quiet(40000, "transmit reset");
    check_counters("transmit reset");

    // Transmit reset 0 to 4 core cycles after an EOF on up0_tx: the frame is seen by the fabric
    // or written off, and never both unless its increment was still crossing
    $display("%0.0f ns: Transmit reset just after an EOF", $realtime);
    for (int offset = 0; offset < 5; offset++) begin
      delivered = fabric[0].frames_delivered;
      send_up(0, 20);
      `WAIT_COUNT(fabric[0].frames_delivered, delivered + 1, 20000, "frame before a transmit reset")
      repeat (offset) @(posedge clk_core);
      #1;
      pulse_tx_reset(100);
      rewrite_held(2'b11);
      wait_link(0, 20000);
      wait_link(1, 20000);
      wait_quiet(20000, "transmit reset after an EOF");
    end
    check_counters("transmit reset after an EOF");

    // Core reset alone, mid-traffic
    $display("%0.0f ns: Core reset alone, mid-traffic", $realtime);
    background = 1;
    #3000;
    poll_start = $realtime;
    while (!(fabric[0].sending || fabric[1].receiving) && $realtime - poll_start < 20000)
      #20;
    #700;
    background = 0;
    rst_core_n = 1'b0;
    model.core_reset();
    for (int p = 0; p < 16; p++)
      port_queue[p].delete();
    fabric[0].send_queue.delete();
    fabric[1].send_queue.delete();
    #400;
    // a frame, a register write and a table write waiting as the reset ends
    send_up(200, 60, 0, 4);
    port_queue[4][0].force_start = 1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    write_prefix(16'h7A31);
    write_reverse(4, reverse_entry(4));
    cfg_expect(16'h2000 + 4 * 4, reverse_entry(4));
    cfg_expect(16'h1000 + 4 * 5, 32'h0);
    cfg_expect(16'h0004, 32'h7A31);
    wait_tables_ready();
    configure(4);
    wait_link(0, 40000);
    wait_link(1, 40000);
    traffic_both_ways(2);
    wait_quiet(40000, "core reset");
    check_counters("core reset");

    // cfg reset while a table write waits in the core for the table clear: the write still takes
    // effect, and the read that follows the reset gets its own response
    $display("%0.0f ns: cfg reset while a table write waits for the table clear", $realtime);
    rst_core_n = 1'b0;
    model.core_reset();
    #400;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    aborted = axi_aborted;
    fork
      axi_write(16'h2000 + 16'(4 * 9'h1F0), 32'h80000A5C, 4'hF, response);
      begin
        repeat (40) @(posedge clk_cfg);
        #2;
        rst_cfg_n = 1'b0;
      end
    join
    if (axi_aborted != aborted + 1)
      tb_error("table write answered before the table clear was done");
    repeat (4) @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    model.reverse_written(9'h1F0, 32'h80000A5C);
    cfg_expect(16'h2000 + 16'(4 * 9'h1F0), 32'h80000A5C);
    wait_tables_ready();
    configure(4);
    wait_link(0, 40000);
    wait_link(1, 40000);
    traffic_both_ways(1);
    wait_quiet(40000, "cfg reset during the table clear");
    check_counters("cfg reset during the table clear");

    // Core reset at several points of an upstream frame with R_RDYs owed to the fabric
    for (int k = 0; k < 6; k++) begin
      int due_before[2];
      $display("%0.0f ns: core reset %0d inside an upstream frame with R_RDYs owed", $realtime, k);
      for (int u = 0; u < 2; u++) begin
        due_before[u] = fabric[u].down_eof_in_up_frame;
        send_up(random_login(u), 537);
        for (int i = 0; i < 3; i++)
          send_down(u, random_login(u), 150);
      end
      `WAIT_UNTIL((fabric[0].receiving && fabric[0].down_eof_in_up_frame > due_before[0]) ||
                  (fabric[1].receiving && fabric[1].down_eof_in_up_frame > due_before[1]), 40000,
                  "downstream EOF inside an upstream frame")
      #(37.0 * k + 5.0);
      rst_core_n = 1'b0;
      model.core_reset();
      for (int p = 0; p < 16; p++)
        port_queue[p].delete();
      fabric[0].send_queue.delete();
      fabric[1].send_queue.delete();
      #200;
      @(posedge clk_core);
      #1;
      rst_core_n = 1'b1;
      wait_tables_ready();
      configure(4);
      wait_link(0, 40000);
      wait_link(1, 40000);
      traffic_both_ways(1);
      wait_quiet(40000, "core reset inside an upstream frame");
    end
    check_counters("core resets inside upstream frames");
  endtask

  // ---------------------------------------------------------------------------
  // errors
  task automatic run_errors();
    logic [31:0] value;
    int aborted;
    int delivered;
    configure(8);
    wait_link(0, 20000);
    wait_link(1, 20000);

    // Upstream CRC, invalid login, port mismatch
    $display("%0.0f ns: Upstream CRC, invalid login, port mismatch", $realtime);
    send_up(1, 20, 1);
    send_up(1, 20);
    send_up(40, 20);
    send_up(2, 20, 0, 6);
    send_up(2, 20);
    wait_quiet(20000, "upstream errors");
    check_counters("upstream errors");

    // Format errors: short, long, a word outside a frame, a SOF inside an open frame
    $display("%0.0f ns: Format errors: short, long, a word outside a frame, a SOF inside an open frame", $realtime);
    send_up(3, 8);
    send_up(3, 538);
    send_up(3, 20);
    port_queue[3][port_queue[3].size() - 1].stray = 1;
    send_up(3, 40);
    port_queue[3][port_queue[3].size() - 1].truncate_beats = 10;
    send_up(3, 40);
    port_queue[3][port_queue[3].size() - 1].force_start = 1;
    model.counter[C_UP_FORMAT] += 2;
    wait_quiet(20000, "format errors");
    check_counters("format errors");

    // SOF and EOF in one bus word, a frame far over the maximum, a SOF after a cut frame of one
    // page, and a good frame after them
    $display("%0.0f ns: Format errors: SOF and EOF in one word, 600 words, a SOF after a one-page cut", $realtime);
    send_up(3, 2);
    send_up(3, 600);
    send_up(3, 40);
    port_queue[3][port_queue[3].size() - 1].truncate_beats = 3;
    send_up(3, 30);
    port_queue[3][port_queue[3].size() - 1].force_start = 1;
    send_up(3, 20);
    model.counter[C_UP_FORMAT] += 1;
    wait_quiet(20000, "more format errors");
    check_counters("more format errors");

    // Downstream CRC error, invalid reverse entry, too short and too long
    $display("%0.0f ns: Downstream CRC error, invalid reverse entry, too short and too long", $realtime);
    send_down(0, 3, 40, 1);
    send_down(1, 9, 40);
    fabric[1].send_queue[0].w[1][7:0] = 8'h80;
    fabric[1].send_queue[0].w[fabric[1].send_queue[0].w.size() - 2] = frame_crc(fabric[1].send_queue[0].w);
    send_down(1, 10, 30);
    send_down(1, 10, 8);
    fabric[1].send_queue[fabric[1].send_queue.size() - 1].expect_abort = 1;
    fabric[1].send_queue[fabric[1].send_queue.size() - 1].lossable = 1;
    send_down(0, 2, 540);
    fabric[0].send_queue[fabric[0].send_queue.size() - 1].expect_abort = 1;
    send_down(0, 2, 30);
    wait_quiet(40000, "downstream errors");
    check_counters("downstream errors");

    // A frame of SOF, D_ID word and EOF ends with EOFa; one of SOF and EOF alone has no D_ID
    // to look up, so nothing reaches srv_out and it is only counted as aborted. Both earn their
    // R_RDY, or the frames behind them would not come.
    $display("%0.0f ns: Downstream frames of three and two words", $realtime);
    for (int u = 0; u < 2; u++) begin
      fc_frame frame;
      send_down(u, 10 - 8 * u, 9);
      frame = fabric[u].send_queue[fabric[u].send_queue.size() - 1];
      frame.w = {frame.w[0], frame.w[1], frame.w[frame.w.size() - 1]};
      frame.expect_abort = 1;
      frame.lossable = 1;
      send_down(u, 10 - 8 * u, 9);
      frame = fabric[u].send_queue[fabric[u].send_queue.size() - 1];
      frame.w = {frame.w[0], frame.w[frame.w.size() - 1]};
      send_down(u, 10 - 8 * u, 30);
    end
    wait_quiet(40000, "downstream frames of three and two words");
    check_counters("downstream frames of three and two words");

    // Frame cut by link loss ends with EOFa
    $display("%0.0f ns: Frame cut by link loss ends with EOFa", $realtime);
    aborted = model.down_aborted_seen;
    send_down(0, 2, 300);
    poll_start = $realtime;
    while (!(fabric[0].sending && fabric[0].send_index > 100) && $realtime - poll_start < 20000)
      #20;
    fabric[0].fail_link = 1;
    #1500;
    if (model.down_aborted_seen != aborted + 1)
      tb_error("frame cut by a link loss did not end with EOFa on srv_out");
    fabric[0].fail_link = 0;
    rewrite_held(2'b01);
    wait_link(0, 20000);
    send_down(0, 2, 40);
    wait_quiet(20000, "link loss abort");
    check_counters("link loss abort");

    // Refused forward write
    $display("%0.0f ns: Refused forward write", $realtime);
    cfg_write(16'h0010, 32'h3F);
    cfg_write(16'h0014, 32'h20);
    write_forward(3, forward_entry(3, 1), 2'b10);
    cfg_expect(16'h1000 + 4 * 3, forward_entry(3, 0));
    cfg_expect(16'h0010, 32'h20, 32'h20);
    repeat (10) @(posedge clk_cfg);
    if (cfg_irq !== 1'b1)
      tb_error("cfg_irq low after a refused write");
    cfg_write(16'h0010, 32'h20);
    cfg_expect(16'h0010, 32'h0, 32'h20);
    repeat (10) @(posedge clk_cfg);
    if (cfg_irq !== 1'b0)
      tb_error("cfg_irq high after IRQ_STATUS was cleared");
    cfg_write(16'h0014, 32'h0);

    // Entry made invalid under a hold while frames are queued: discarded at egress
    $display("%0.0f ns: Entry made invalid under a hold while frames are queued: discarded at egress", $realtime);
    fabric[0].hold_rrdy = 1;
    delivered = fabric[0].frames_delivered;
    send_up(0, 40);
    `WAIT_COUNT(fabric[0].frames_delivered, delivered + 1, 20000, "frame spending the credit of uplink 0")
    send_up(0, 40);
    send_up(0, 40);
    #2000;
    remap(0);
    write_forward(0, invalid_entry(0, 0));
    model.up_discard_queued(0);
    fabric[0].release_rrdy();
    #3000;
    write_forward(0, forward_entry(0, 0));
    send_up(0, 40);
    wait_quiet(20000, "egress discard");
    check_counters("errors");
  endtask

  // ---------------------------------------------------------------------------
  // stalls

  // srv_out takes a word in few cycles at first, so the buffer stays full while the words that
  // waited outside it, the CRC and the EOF come in
  task automatic release_slowly(realtime length);
    srv_out_stall_percent = 95;
    srv_out_hold = 0;
    #(length);
    srv_out_stall_percent = 0;
  endtask

  task automatic run_stalls();
    int up_before[2];
    int delivered;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    int up_lost_before;
    int down_lost_before;

    // DR-5: server stalled at link-up. Uplink 0's frame fills 269 words of the buffer, then
    // uplink 1's frame finds 243 and its last 26 bus words wait in its receive FIFO and pipeline.
    $display("%0.0f ns: DR-5: maximum frames at link-up into a stalled server port", $realtime);
    send_down(0, 0, 537);
    `WAIT_UNTIL(fabric[0].frames_sent > 0 && !fabric[0].sending, 40000, "first frame on uplink 0")
    send_down(1, 8, 537);
    send_down(0, 1, 537);

    // DR-4: R_RDYs for upstream frames still arrive while the receive FIFO holds a stalled tail
    `WAIT_UNTIL(fabric[1].frames_sent > 0 && !fabric[1].sending, 40000, "first frame on uplink 1")
    for (int i = 0; i < 5; i++) begin
      send_up(2, 60);
      send_up(9, 60);
    end
    #500;
    up_before[0] = fabric[0].frames_delivered;
    up_before[1] = fabric[1].frames_delivered;
    #8000;
    $display("stall: upstream frames delivered %0d/%0d with the downstream buffer full",
             fabric[0].frames_delivered - up_before[0], fabric[1].frames_delivered - up_before[1]);
    if (fabric[0].frames_delivered - up_before[0] < 2 || fabric[1].frames_delivered - up_before[1] < 2)
      tb_error("upstream stopped while the server port stalled (R_RDY behind a stalled frame)");
    if (fabric[0].frames_sent != 1 || fabric[0].sending)
      tb_error("uplink 0 got an R_RDY with the downstream buffer full");
    release_slowly(12000);
    wait_quiet(40000, "stall at link-up");
    check_counters("stall at link-up");

    // DR-3 and a clock loss with the buffer full: uplink 0 fills the buffer once uplink 1 is down,
    // and uplink 1 may come up only when there is room for its login credit
    $display("%0.0f ns: DR-3: uplink 1 loses its clock and comes back while uplink 0 fills the buffer", $realtime);
    srv_out_hold = 1;
    delivered = fabric[0].frames_sent;
    send_down(0, 2, 537);
    send_down(0, 3, 537);
    `WAIT_UNTIL(fabric[0].frames_sent > delivered && !fabric[0].sending, 40000, "frame filling the buffer")
    fabric[1].check_restart = 0;
    stop_clock(1, 600);
    rewrite_held(2'b10);
    `WAIT_UNTIL(fabric[0].frames_sent >= delivered + 2 && !fabric[0].sending, 40000, "second frame filling the buffer")
    #2000;
    if (fabric[1].active || up1_tx_link_reset !== 1'b1)
      tb_error("uplink 1 came up with the downstream buffer full");
    release_slowly(12000);
    wait_link(1, 20000);
    fabric[1].check_restart = 1;
    send_down(1, 9, 537);
    wait_quiet(40000, "late uplink");

    // The PCS raises link active long after the clock returns
    $display("%0.0f ns: The PCS raises link active long after the clock returns", $realtime);
    cfg_read(16'h0070, lost_before);
    up_lost_before = model.up_lost;
    down_lost_before = model.down_lost;
    fabric[0].link_up_delay = 300;
    stop_clock(0, 400);
    rewrite_held(2'b01);
    for (int i = 0; i < 2; i++) begin
      send_up(i, 100);
      send_down(0, i, 100);
    end
    wait_quiet(40000, "late link active");
    cfg_read(16'h0070, lost_after);
    if (lost_after != lost_before || model.up_lost != up_lost_before || model.down_lost != down_lost_before)
      tb_error("frames lost while the link came up late");
    fabric[0].link_up_delay = 12;

    // A frame over the maximum whose end waits behind a full buffer: its first 536 words leave
    // with EOFa, and the rest is dropped
    $display("%0.0f ns: frame over the maximum into a full buffer", $realtime);
    srv_out_hold = 1;
    delivered = fabric[0].frames_sent;
    send_down(0, 2, 537);
    `WAIT_UNTIL(fabric[0].frames_sent > delivered && !fabric[0].sending, 40000, "frame filling the buffer")
    send_down(1, 9, 540);
    fabric[1].send_queue[0].expect_abort = 1;
    `WAIT_UNTIL(fabric[1].send_queue.size() == 0 && !fabric[1].sending, 40000, "frame over the maximum on uplink 1")
    release_slowly(12000);
    wait_quiet(40000, "frame over the maximum");
    check_counters("stalls");
  endtask

  // ---------------------------------------------------------------------------
  // registers
  task automatic wait_login_released(int login, realtime limit);
    logic [31:0] held;
    realtime start;
    start = $realtime;
    held = 32'hFFFFFFFF;
    while (held[login % 32] !== 1'b0 && $realtime - start < limit)
      cfg_read(16'h0100 + 16'(4 * (login / 32)), held);
    if (held[login % 32] !== 1'b0)
      tb_error($sformatf("login %0d still held", login));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] entry;
    logic [1:0] response;
    logic [15:0] unmapped[$];
    int delivered;

    // identification and reset values
    cfg_expect(16'h0000, 32'h4E505631);
    cfg_expect(16'h0003, 32'h4E505631);
    cfg_expect(16'h0004, 32'h0);
    cfg_expect(16'h0008, 32'h00000101);
    cfg_expect(16'h0014, 32'h0);
    cfg_expect(16'h0018, 32'h0);
    for (int i = 0; i < COUNTERS; i++)
      cfg_expect(16'h0040 + 16'(4 * i), 32'h0);
    for (int i = 0; i < 16; i++)
      cfg_expect(16'h0100 + 16'(4 * i), 32'h0);

    // read-write bits and strobes
    cfg_write(16'h0004, 32'hFFFFFFFF);
    cfg_expect(16'h0004, 32'h0000FFFF);
    cfg_write(16'h0004, 32'h12345678, 2'b00, 4'b0010);
    cfg_expect(16'h0004, 32'h000056FF);
    cfg_write(16'h0004, 32'h12345678, 2'b00, 4'b1101);
    cfg_expect(16'h0004, 32'h00005678);
    cfg_write(16'h0004, 32'h0);
    cfg_write(16'h0008, 32'hAABBCCDD);
    cfg_expect(16'h0008, 32'h0000CCDD);
    cfg_write(16'h0008, 32'h00000101);
    cfg_write(16'h0014, 32'hFFFFFFFF);
    cfg_expect(16'h0014, 32'h0000003F);
    cfg_write(16'h0014, 32'h0);
    cfg_write(16'h0040, 32'h12345678);
    cfg_expect(16'h0040, 32'h0);
    cfg_write(16'h000C, 32'hFFFFFFFF);
    cfg_write(16'h0100, 32'hFFFFFFFF);
    cfg_expect(16'h0100, 32'h0);

    // write orders
    begin
      logic [1:0] r;
      axi_write(16'h0004, 32'h0000A5A5, 4'hF, r, 1);
      if (r !== 2'b00)
        tb_error("write with address first failed");
      cfg_expect(16'h0004, 32'h0000A5A5);
      axi_write(16'h0004, 32'h00005A5A, 4'hF, r, 2);
      if (r !== 2'b00)
        tb_error("write with data first failed");
      cfg_expect(16'h0004, 32'h00005A5A);
    end

    // a read and a write waiting together: the read goes first
    begin
      int cycles;
      bit read_done;
      bit write_done;
      axi_lock();
      @(posedge clk_cfg);
      #1;
      cfg_araddr = 16'h0004;
      cfg_arvalid = 1'b1;
      cfg_rready = 1'b1;
      cfg_awaddr = 16'h0004;
      cfg_awvalid = 1'b1;
      cfg_wdata = 32'h0000C3C3;
      cfg_wstrb = 4'hF;
      cfg_wvalid = 1'b1;
      cfg_bready = 1'b1;
      read_done = 0;
      write_done = 0;
      cfg_arvalid_drop = 0;
      cfg_awvalid_drop = 0;
      cfg_wvalid_drop = 0;
      cycles = 0;
      while (!(read_done && write_done) && cycles < 2000) begin
        @(posedge clk_cfg);
        cycles++;
        if (cfg_arvalid && cfg_arready)
          cfg_arvalid_drop = 1;
        if (cfg_awvalid && cfg_awready)
          cfg_awvalid_drop = 1;
        if (cfg_wvalid && cfg_wready)
          cfg_wvalid_drop = 1;
        if (cfg_rvalid && cfg_rready && !read_done) begin
          read_done = 1;
          if (write_done)
            tb_error("write answered before a read that waited with it");
          if (cfg_rdata !== 32'h00005A5A)
            tb_error($sformatf("read waiting with a write returned %08h, expected the old 00005A5A", cfg_rdata));
        end
        if (cfg_bvalid && cfg_bready && !write_done) begin
          write_done = 1;
          if (cfg_bresp !== 2'b00)
            tb_error("write waiting with a read failed");
        end
        #1;
        if (cfg_arvalid_drop)
          cfg_arvalid = 1'b0;
        if (cfg_awvalid_drop)
          cfg_awvalid = 1'b0;
        if (cfg_wvalid_drop)
          cfg_wvalid = 1'b0;
        if (read_done)
          cfg_rready = 1'b0;
        if (write_done)
          cfg_bready = 1'b0;
      end
      if (!(read_done && write_done))
        tb_error("read and write together did not both finish");
      cfg_arvalid = 1'b0;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_rready = 1'b0;
      cfg_bready = 1'b0;
      axi_busy = 0;
      cfg_expect(16'h0004, 32'h0000C3C3);
      cfg_write(16'h0004, 32'h0);
    end

    // unmapped addresses
    $display("%0.0f ns: unmapped addresses", $realtime);
    unmapped = '{16'h001C, 16'h003C, 16'h0074, 16'h00FC, 16'h0140, 16'h0800, 16'h0FFC,
                 16'h1400, 16'h1FFC, 16'h2800, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, response);
      if (response !== 2'b11 || value !== 32'h0)
        tb_error($sformatf("read of unmapped %04h: %08h response %0d", unmapped[i], value, response));
      axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, response);
      if (response !== 2'b11)
        tb_error($sformatf("write to unmapped %04h: response %0d", unmapped[i], response));
    end

    // both tables over every address bit, with invalid forward entries
    $display("%0.0f ns: both tables over every address bit", $realtime);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      int index;
      logic [31:0] pattern;
      index = 1 << bit_index;
      pattern = {1'b0, 31'($urandom())};
      if (index < 256) begin
        write_forward(index, pattern);
        write_forward(255 - index, ~pattern & 32'h7FFFFFFF);
      end
      write_reverse(index & 9'h1FF, pattern);
      write_reverse(511 - index, ~pattern);
    end
    for (int i = 0; i < 256; i++)
      if (model.forward[i] !== 32'h0)
        cfg_expect(16'h1000 + 16'(4 * i), model.forward[i]);
    for (int i = 0; i < 512; i++)
      if (model.reverse[i] !== 32'h0)
        cfg_expect(16'h2000 + 16'(4 * i), model.reverse[i]);
    cfg_expect(16'h13FC, 32'h0);
    cfg_expect(16'h27FC, 32'h0);
    // table writes with a partial strobe are refused and change nothing
    cfg_write(16'h1000 + 4 * 3, 32'hDEADBEEF, 2'b10, 4'b0111);
    cfg_expect(16'h1000 + 4 * 3, model.forward[3]);
    cfg_write(16'h2000 + 4 * 3, 32'hDEADBEEF, 2'b10, 4'b1000);
    cfg_expect(16'h2000 + 4 * 3, model.reverse[3]);

    // R_RDYs beyond the loaded credit: the transmit credit stops at 255
    $display("%0.0f ns: transmit credit held at 255", $realtime);
    load_tx_credit(16'hFFFE);
    fabric[0].rrdy_owed += 3;
    fabric[1].rrdy_owed += 1;
    #2000;
    cfg_read(16'h000C, value);
    if (value[23:8] !== 16'hFFFF)
      tb_error($sformatf("STATUS %08h after extra R_RDYs, expected both transmit credits at 255", value));
    load_tx_credit(16'h0101);

    // live configuration
    $display("%0.0f ns: live configuration", $realtime);
    configure(8);
    wait_link(0, 20000);
    wait_link(1, 20000);
    #1000;
    cfg_read(16'h000C, value);
    if (value[6:0] !== 7'b1100111 || value[15:8] !== 8'd1 || value[23:16] !== 8'd1)
      tb_error($sformatf("STATUS %08h with both uplinks up and idle", value));
    cfg_expect(16'h0010, 32'h18, 32'h18);
    cfg_write(16'h0010, 32'h18);
    cfg_expect(16'h0010, 32'h0, 32'h18);

    // HELD, DRAINED, REMAP twice, release by a write
    $display("%0.0f ns: HELD, DRAINED, REMAP twice, release by a write", $realtime);
    cfg_write(16'h0018, 32'h00000103);
    model.remap_written(3);
    cfg_expect(16'h0100, 32'h8);
    #500;
    cfg_expect(16'h0120, 32'h8);
    remap(3);
    cfg_expect(16'h0100, 32'h8);
    send_up(3, 40);
    #4000;
    if (model.pending_up(0) != 1)
      tb_error("frame of a held login left before its release");
    write_forward(3, forward_entry(3, 0));
    wait_quiet(20000, "release");
    cfg_expect(16'h0100, 32'h0);
    cfg_expect(16'h0120, 32'h0);

    // Forward write rule. A fresh login is set up on uplink 1 directly.
    $display("%0.0f ns: forward write rule", $realtime);
    write_forward(20, forward_entry(20, 1), 2'b00);
    delivered = fabric[1].frames_delivered;
    send_up(20, 30);
    `WAIT_COUNT(fabric[1].frames_delivered, delivered + 1, 20000, "frame of a fresh login on uplink 1")
    // same uplink, new FCID: accepted
    entry = forward_entry(20, 1);
    entry[23:16] = 8'h6C;
    write_forward(20, entry, 2'b00);
    // other uplink or invalid, not held: refused and the entry kept
    write_forward(20, forward_entry(20, 0), 2'b10);
    write_forward(20, invalid_entry(20, 1), 2'b10);
    cfg_expect(16'h1000 + 4 * 20, entry);
    cfg_expect(16'h0010, 32'h20, 32'h20);
    cfg_write(16'h0010, 32'h20);
    // invalid under a hold: accepted, and the login is released
    remap(20);
    write_forward(20, invalid_entry(20, 1), 2'b00);
    wait_login_released(20, 20000);
    // old entry invalid: accepted on either uplink
    write_forward(20, invalid_entry(20, 0), 2'b00);
    write_forward(20, forward_entry(20, 0), 2'b00);
    delivered = fabric[0].frames_delivered;
    send_up(20, 30);
    `WAIT_COUNT(fabric[0].frames_delivered, delivered + 1, 20000, "frame of login 20 on uplink 0")

    // DR-11: with a frame in flight on uplink 0, a move to uplink 1 or an invalid entry without a
    // hold is refused, and the login's next frame follows on uplink 0
    $display("%0.0f ns: DR-11: forward writes to a login with a frame in flight", $realtime);
    send_up(2, 300);
    `WAIT_UNTIL(fabric[0].receiving, 20000, "frame of login 2 on up0_tx")
    write_forward(2, invalid_entry(2, 0), 2'b10);
    write_forward(2, forward_entry(2, 1), 2'b10);
    send_up(2, 30);
    wait_quiet(20000, "refused writes in flight");
    cfg_expect(16'h0010, 32'h20, 32'h20);

    // Requests that meet: REMAP while a login streams, an entry rewrite while frames pass
    $display("%0.0f ns: Requests that meet: REMAP while a login streams, an entry rewrite while frames pass", $realtime);
    for (int i = 0; i < 4; i++)
      send_up(9, $urandom_range(100, 9));
    #($urandom_range(1500, 500));
    remap(9);
    write_forward(9, forward_entry(9, 0));
    for (int i = 0; i < 4; i++)
      send_down(1, 9, $urandom_range(100, 9));
    #($urandom_range(1500, 500));
    write_reverse(256 + 9, reverse_entry(9));
    wait_quiet(20000, "meeting requests");
    for (int i = 0; i < 4; i++)
      send_up(9, $urandom_range(100, 9));
    wait_quiet(20000, "after remap");
    check_counters("registers");

    login_sweep();
    check_counters("login sweep");
    scheduler_spread();
    check_counters("scheduler spread");
  endtask

  // ---------------------------------------------------------------------------
  // Every login: entries, frames, holds and releases
  function automatic int bit_of(int value, int index);
    return (value >> index) & 1;
  endfunction

  // Port, uplink and FCID differ between neighbours and between rounds; each group of 32 logins
  // has 16 on each uplink
  function automatic logic [31:0] sweep_entry(int login, int round);
    int uplink;
    int port;
    uplink = bit_of(login, 0) ^ bit_of(login, 3) ^ bit_of(login, 5) ^ bit_of(login, 6) ^ (round % 2);
    port = (5 * login + login / 16 + 3 * round) % 16;
    return {1'b1, 1'(uplink), 4'(port), 2'b00, 8'(8'h40 + 8'(3 * login) + 8'(16 * round)),
            8'(login) ^ 8'hA5 ^ 8'(8'h3C * round), 8'(login)};
  endfunction

  function automatic int entry_port(int login);
    return model.forward[login][29:26];
  endfunction

  task automatic send_own_port(int login, int words);
    send_up(login, words, 0, entry_port(login));
  endtask

  // One short frame for every login from its own port, and frames from a wrong port for a spread
  // of logins, each differing in one port bit
  task automatic sweep_frames(string where);
    int delivered[2];
    int expected[2];
    for (int u = 0; u < 2; u++) begin
      delivered[u] = fabric[u].frames_delivered;
      expected[u] = 0;
    end
    for (int login = 0; login < 256; login++) begin
      send_own_port(login, 9 + login % 8);
      expected[uplink_of(login)]++;
    end
    for (int login = 1; login < 256; login += 12)
      send_up(login, 12, 0, entry_port(login) ^ (1 << (login % 4)));
    send_up(85, 12, 0, entry_port(85) ^ 2);
    send_up(85, 12, 0, entry_port(85) ^ 1);
    wait_quiet(200000, where);
    for (int u = 0; u < 2; u++)
      if (fabric[u].frames_delivered - delivered[u] != expected[u])
        tb_error($sformatf("%s: %0d frames on uplink %0d, expected %0d", where, fabric[u].frames_delivered - delivered[u], u, expected[u]));
  endtask

  task automatic expect_held(logic [31:0] expected, int word, string where);
    logic [31:0] held;
    realtime start;
    start = $realtime;
    cfg_read(16'h0100 + 16'(4 * word), held);
    while (held !== expected && $realtime - start < 20000)
      cfg_read(16'h0100 + 16'(4 * word), held);
    if (held !== expected)
      tb_error($sformatf("%s: HELD%0d %08h, expected %08h", where, word, held, expected));
  endtask

  // Hold every login, then batch by batch of 32: queue a frame for each, see that none leaves,
  // write the new entries (the uplink moves) and see the batch released and its frames leave
  // with the new entries
  task automatic hold_sweep(int round, bit descending);
    int batch;
    int login;
    int delivered;
    int held_frames;
    int expected;
    logic [31:0] entry;
    for (int i = 0; i < 256; i++)
      remap(i);
    for (int w = 0; w < 8; w++) begin
      expect_held(32'hFFFFFFFF, w, "every login held");
      cfg_expect(16'h0120 + 16'(4 * w), 32'hFFFFFFFF);
    end
    for (int b = 0; b < 8; b++) begin
      batch = descending ? 7 - b : b;
      delivered = fabric[0].frames_delivered + fabric[1].frames_delivered;
      expected = 0;
      for (int i = 0; i < 32; i++) begin
        send_own_port(32 * batch + i, 9 + i % 8);
        if (model.forward[32 * batch + i][31])
          expected++;
      end
      `WAIT_UNTIL(queued_in_frames() == 0, 20000, "frames of held logins taken")
      #2000;
      held_frames = model.pending_up(0);
      if (held_frames != expected || fabric[0].frames_delivered + fabric[1].frames_delivered != delivered)
        tb_error($sformatf("batch %0d: %0d frames left while held, %0d queued, expected %0d", batch,
                           fabric[0].frames_delivered + fabric[1].frames_delivered - delivered, held_frames, expected));
      // in the first move every seventh login is made invalid, and its queued frame is discarded
      for (int i = 0; i < 32; i++) begin
        login = 32 * batch + (descending ? 31 - i : i);
        entry = sweep_entry(login, round);
        if (round == 1 && login % 7 == 3)
          entry[31] = 1'b0;
        write_forward(login, entry);
        model.forward_settled(login);
        if (!entry[31])
          model.up_discard_queued(login);
      end
      expect_held(32'h0, batch, $sformatf("batch %0d released", batch));
      cfg_expect(16'h0120 + 16'(4 * batch), 32'h0);
      `WAIT_UNTIL(model.pending_up(0) == 0, 40000, $sformatf("frames of batch %0d sent after the release", batch))
    end
  endtask

  task automatic login_sweep();
    logic [31:0] value;
    $display("%0.0f ns: login sweep: every forward entry", $realtime);
    for (int u = 0; u < 2; u++)
      fabric[u].rrdy_delay_max = 8;
    // logins in use are held first, so that any entry is accepted
    for (int login = 0; login < 256; login++)
      if (model.forward[login][31])
        remap(login);
    for (int login = 0; login < 256; login++)
      write_forward(login, sweep_entry(login, 0));
    for (int w = 0; w < 8; w++)
      expect_held(32'h0, w, "released after the sweep writes");
    for (int login = 0; login < 256; login += 17)
      cfg_expect(16'h1000 + 16'(4 * login), sweep_entry(login, 0));
    sweep_frames("login sweep, first entries");

    // the frames queued under the next holds come from the ports of these entries
    $display("%0.0f ns: login sweep: hold every login, move it to the other uplink", $realtime);
    hold_sweep(1, 0);

    $display("%0.0f ns: login sweep: hold every login, move it back, highest first", $realtime);
    hold_sweep(2, 1);
    sweep_frames("login sweep, entries moved back");
    for (int u = 0; u < 2; u++)
      fabric[u].rrdy_delay_max = 40;
    cfg_read(16'h0010, value);
    if (value[0] !== 1'b1)
      tb_error("IRQ_STATUS drain bit not set after the holds");
    cfg_write(16'h0010, 32'h3F);
  endtask

  // ---------------------------------------------------------------------------
  // Frames queued for logins in every scheduler group while the uplinks have no credit
  function automatic int first_login_on(int uplink, int from);
    for (int login = from; login < 256; login++)
      if (model.forward[login][31] && uplink_of(login) == uplink)
        return login;
    return from;
  endfunction

  task automatic spend_credit();
    logic [31:0] status;
    int delivered[2];
    for (int u = 0; u < 2; u++) begin
      fabric[u].hold_rrdy = 1;
      `WAIT_UNTIL(fabric[u].rrdy_due.size() == 0 && fabric[u].rrdy_owed == 0 && !fabric[u].receiving, 20000, "R_RDYs returned")
      delivered[u] = fabric[u].frames_delivered;
    end
    for (int u = 0; u < 2; u++)
      send_own_port(first_login_on(u, 48), 9);
    for (int u = 0; u < 2; u++)
      `WAIT_COUNT(fabric[u].frames_delivered, delivered[u] + 1, 20000, $sformatf("frame spending the credit of uplink %0d", u))
    #500;
    cfg_read(16'h000C, status);
    if (status[23:8] !== 16'h0)
      tb_error($sformatf("STATUS %08h, expected no transmit credit on either uplink", status));
  endtask

  task automatic scheduler_spread();
    int picked[2];
    int login;
    int delivered;
    // One login at a time with frames behind each other, in every group of 16 on both uplinks:
    // each later frame is found after the round robin wraps round to the login's group
    $display("%0.0f ns: frames of one login at a time in every scheduler group", $realtime);
    for (int u = 0; u < 2; u++)
      fabric[u].rrdy_delay_max = 8;
    for (int group = 0; group < 16; group++) begin
      delivered = fabric[0].frames_delivered + fabric[1].frames_delivered;
      for (int u = 0; u < 2; u++)
        for (int i = 0; i < 3; i++)
          send_own_port(first_login_on(u, 16 * group), $urandom_range(16, 9));
      `WAIT_COUNT(fabric[0].frames_delivered + fabric[1].frames_delivered, delivered + 6, 20000,
                  $sformatf("frames of one login in group %0d", group))
    end
    wait_quiet(20000, "one login at a time");
    for (int u = 0; u < 2; u++)
      fabric[u].rrdy_delay_max = 40;

    $display("%0.0f ns: frames queued in every scheduler group without credit", $realtime);
    for (int round = 0; round < 3; round++) begin
      spend_credit();
      delivered = fabric[0].frames_delivered + fabric[1].frames_delivered;
      // one login of each uplink in each group of 16, two frames for every third
      for (int group = 0; group < 16; group++) begin
        picked[0] = -1;
        picked[1] = -1;
        for (int i = 0; i < 16; i++) begin
          login = 16 * group + (i + 5 * round + group) % 16;
          if (picked[uplink_of(login)] < 0)
            picked[uplink_of(login)] = login;
        end
        for (int u = 0; u < 2; u++) begin
          send_own_port(picked[u], $urandom_range(16, 9));
          if ((group + round) % 3 == 0)
            send_own_port(picked[u], $urandom_range(16, 9));
        end
      end
      `WAIT_UNTIL(queued_in_frames() == 0, 20000, "frames for every group taken")
      #2000;
      if (fabric[0].frames_delivered + fabric[1].frames_delivered != delivered)
        tb_error("frames sent with no transmit credit");
      fabric[0].release_rrdy();
      fabric[1].release_rrdy();
      wait_quiet(100000, "frames in every scheduler group");
    end
  endtask

  // ---------------------------------------------------------------------------
  // admission: srv_in_port_ready while the share of a down uplink fills
  realtime     port_ready_rise[16];
  logic [15:0] port_ready_last = 16'h0;

  always @(posedge clk_core) begin
    for (int p = 0; p < 16; p++)
      if (srv_in_port_ready[p] === 1'b1 && port_ready_last[p] !== 1'b1)
        port_ready_rise[p] = $realtime;
    port_ready_last = srv_in_port_ready;
  end

  function automatic logic [31:0] port_entry(int login, int uplink, int port);
    return {1'b1, 1'(uplink), 4'(port), 2'b00, fabric_fcid(login, uplink)};
  endfunction

  // Uplink 0 stays down from power-on, so its share only fills. Port 3 has login 100 on
  // uplink 0 and port 4 has login 101 on uplink 1.
  task automatic run_admission();
    fc_frame last_small;
    fc_frame maximum;
    int delivered;
    int taken;
    realtime restored;
    realtime first_eof;
    write_prefix(16'h7A31);
    write_forward(100, port_entry(100, 0, 3));
    write_forward(101, port_entry(101, 1, 4));
    wait_link(1, 20000);
    in_oldest_first = 1;

    // 26 frames of one page each leave 34 pages in the share, so bit 3 stays set
    $display("%0.0f ns: 26 frames of one page from port 3 for uplink 0, which is down", $realtime);
    taken = in_frames_taken;
    for (int i = 0; i < 26; i++)
      send_up(100, $urandom_range(16, 9), 0, 3);
    `WAIT_COUNT(in_frames_taken, taken + 26, 20000, "frames of port 3 taken")
    #500;
    if (srv_in_port_ready[3] !== 1'b1 || srv_in_port_ready[4] !== 1'b1)
      tb_error($sformatf("srv_in_port_ready %04h with 26 pages of uplink 0's share used, expected bits 3 and 4 set",
                         srv_in_port_ready));

    // A 27th frame of 5 bus words leaves 33 pages. The maximum frame of port 3 behind it
    // must then wait for its bit, and the port 4 frames go ahead of it.
    $display("%0.0f ns: a 27th frame of 5 bus words, then a maximum frame of port 3 and four of port 4", $realtime);
    send_up(100, 9 + $urandom_range(1, 0), 0, 3);
    last_small = port_queue[3][port_queue[3].size() - 1];
    send_up(100, 537, 0, 3);
    maximum = port_queue[3][port_queue[3].size() - 1];
    `WAIT_EDGE(in_active && in_frame == last_small, 1000, "27th frame of port 3 started")
    delivered = fabric[1].frames_delivered;
    for (int i = 0; i < 4; i++)
      send_up(101, $urandom_range(40, 9), 0, 4);

    // the cycle after the EOF is taken, in which the port block picks its next frame
    `WAIT_EDGE(srv_in_valid && srv_in_ready && srv_in_eof && in_frame == last_small, 100, "EOF of the 27th frame taken")
    #1;
    $display("%0.0f ns: 27th frame taken in %0d cycles, srv_in_port_ready %04h in the next cycle", $realtime,
             int'(($realtime - 1.0 - in_sof_time) / core_period) + 1, srv_in_port_ready);
    if (srv_in_port_ready[3] !== 1'b0)
      tb_error("srv_in_port_ready[3] set in the cycle after the EOF of a frame that leaves 33 pages in the share of uplink 0");
    `WAIT_COUNT(fabric[1].frames_delivered, delivered + 4, 20000, "frames of port 4 on uplink 1 while uplink 0 is down")
    if (in_active && in_frame == maximum)
      tb_error("maximum frame of port 3 started with 33 pages left in the share of uplink 0");

    // Room returns once uplink 0 sends, and bit 3 rises when the first frame's page is read
    $display("%0.0f ns: uplink 0 comes up", $realtime);
    restored = $realtime;
    fabric[0].fail_link = 0;
    wait_link(0, 20000);
    delivered = fabric[0].frames_delivered;
    `WAIT_COUNT(fabric[0].frames_delivered, delivered + 1, 20000, "first frame of port 3 on uplink 0")
    first_eof = fabric[0].last_eof_time;
    `WAIT_UNTIL(port_ready_rise[3] > restored, 20000, "srv_in_port_ready[3] set again once uplink 0 sends")
    if (port_ready_rise[3] > first_eof + 1000.0)
      tb_error($sformatf("srv_in_port_ready[3] set again %0.0f ns after the first frame for uplink 0 left",
                         port_ready_rise[3] - first_eof));
    wait_quiet(100000, "admission");
    check_counters("admission");
  endtask

  // ---------------------------------------------------------------------------
  // overlong: frames beyond 536 words that wait behind a full downstream buffer
  task automatic run_overlong();
    int rrdy_before[2];
    int frames_before;
    fc_frame overlong;
    configure(8);
    wait_link(0, 20000);
    wait_link(1, 20000);

    // Worked example of the credit accounting, with B over the maximum: A fills 269 words of
    // the buffer and earns its R_RDY, B fills the rest and its tail waits outside the buffer
    $display("%0.0f ns: frames of 537 and 567 words on uplink 0 into a stalled server port, uplink 1 in link reset", $realtime);
    rst_up1_rx_n = 1'b0;
    `WAIT_UNTIL(!fabric[1].active && up1_tx_link_reset === 1'b1, 20000, "uplink 1 in link reset")
    #2000;
    rrdy_before[0] = fabric[0].rrdy_received;
    send_down(0, 1, 537);
    send_down(0, 2, 567);
    overlong = fabric[0].send_queue[1];
    overlong.expect_abort = 1;
    `WAIT_UNTIL(fabric[0].send_queue.size() == 0 && !fabric[0].sending, 60000, "frames of 537 and 567 words sent on uplink 0")
    #2000;
    if (fabric[0].rrdy_received != rrdy_before[0] + 1)
      tb_error($sformatf("%0d R_RDYs on up0_tx with the buffer full, expected one for the frame of 537 words",
                         fabric[0].rrdy_received - rrdy_before[0]));
    frames_before = out_frames;
    srv_out_hold = 0;
    `WAIT_COUNT(out_frames, frames_before + 2, 20000, "frames of 537 and 567 words on srv_out")
    `WAIT_UNTIL(fabric[0].rrdy_received >= rrdy_before[0] + 2, 2000, "R_RDY for the frame of 567 words on up0_tx")
    #5000;
    if (fabric[0].rrdy_received != rrdy_before[0] + 2)
      tb_error($sformatf("%0d R_RDYs on up0_tx for two frames", fabric[0].rrdy_received - rrdy_before[0]));

    // A lost R_RDY leaves uplink 0 without credit, and a receive reset gives the login credit back
    if (fabric[0].fabric_credit == 0) begin
      $display("%0.0f ns: uplink 0 has no credit, receive reset", $realtime);
      rst_up0_rx_n = 1'b0;
      #300;
      rst_up0_rx_n = 1'b1;
      wait_link(0, 20000);
    end
    send_down(0, 3, 40);
    rst_up1_rx_n = 1'b1;
    wait_link(1, 20000);
    wait_quiet(40000, "overlong frame into a full buffer");
    check_counters("overlong frame into a full buffer");

    // srv_out stalls after the SOF word of a short frame of uplink 1, so a frame of 591 words
    // on uplink 0 is placed behind that frame's reservation and its writes stop at the ring's end
    $display("%0.0f ns: srv_out stalls after a SOF of uplink 1, then a frame of 591 words on uplink 0", $realtime);
    #1000;
    rrdy_before[0] = fabric[0].rrdy_received;
    rrdy_before[1] = fabric[1].rrdy_received;
    send_down(1, 9, 100);
    `WAIT_EDGE(srv_out_valid && srv_out_ready && srv_out_sof, 2000, "SOF word of uplink 1's frame on srv_out")
    srv_out_hold = 1;
    if (srv_out_port !== 4'(login_port(9)))
      tb_error($sformatf("frame on port %0d on srv_out, expected uplink 1's on port %0d", srv_out_port, login_port(9)));
    send_down(0, 2, 591);
    overlong = fabric[0].send_queue[0];
    overlong.expect_abort = 1;
    `WAIT_UNTIL(fabric[0].send_queue.size() == 0 && !fabric[0].sending, 40000, "frame of 591 words sent on uplink 0")
    #2000;
    frames_before = out_frames;
    srv_out_hold = 0;
    `WAIT_COUNT(out_frames, frames_before + 2, 20000, "frames of 100 and 591 words on srv_out")
    `WAIT_UNTIL(fabric[0].rrdy_received >= rrdy_before[0] + 1, 2000, "R_RDY for the frame of 591 words on up0_tx")
    #5000;
    for (int u = 0; u < 2; u++)
      if (fabric[u].rrdy_received != rrdy_before[u] + 1)
        tb_error($sformatf("%0d R_RDYs on up%0d_tx for one frame", fabric[u].rrdy_received - rrdy_before[u], u));
    send_down(0, 3, 40);
    send_down(1, 10, 40);
    wait_quiet(40000, "overlong frame behind a reservation");
    check_counters("overlong frame behind a reservation");
  endtask

  // ---------------------------------------------------------------------------
  // clears: one clear of an uplink at quarter-word points after a downstream SOF
  localparam int CLEAR_LINK = 0;
  localparam int CLEAR_RX = 1;
  localparam int CLEAR_TX = 2;

  // Swept points in quarter words from the edge that drives the SOF at upN_rx_data
  localparam int CLEAR_FIRST[3] = '{4, 20, 16};
  localparam int CLEAR_LAST[3] = '{18, 40, 36};

  function automatic string clear_name(int kind, int uplink);
    case (kind)
      CLEAR_LINK: return $sformatf("up%0d_rx_link_active low", uplink);
      CLEAR_RX:   return $sformatf("rst_up%0d_rx_n", uplink);
      default:    return "rst_up_tx_n";
    endcase
  endfunction

  task automatic apply_clear(int uplink, int kind);
    case (kind)
      // the PCS drops link active with its receive clock still running
      CLEAR_LINK: begin
        if (uplink == 0)
          loss0 = 1'b1;
        else
          loss1 = 1'b1;
        #600;
        if (uplink == 0)
          loss0 = 1'b0;
        else
          loss1 = 1'b0;
      end
      CLEAR_RX: begin
        if (uplink == 0)
          rst_up0_rx_n = 1'b0;
        else
          rst_up1_rx_n = 1'b0;
        #300;
        if (uplink == 0)
          rst_up0_rx_n = 1'b1;
        else
          rst_up1_rx_n = 1'b1;
      end
      default: pulse_tx_reset(300);
    endcase
  endtask

  // Only the core reset brings back a server port left inside a frame
  task automatic clear_recover();
    rst_core_n = 1'b0;
    model.core_reset();
    fabric[0].send_queue.delete();
    fabric[1].send_queue.delete();
    #200;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait_tables_ready();
    configure(4);
    wait_link(0, 40000);
    wait_link(1, 40000);
  endtask

  // One point: the frame that started ends with EOFa or leaves nothing, the uplink comes
  // back and its next frame passes
  task automatic clear_point(int uplink, int kind, int quarter, int words, output bit failed);
    int login;
    int delivered;
    realtime sof_time;
    realtime start;
    string   where;
    failed = 0;
    login = (uplink == 0) ? 0 : 8;
    where = $sformatf("uplink %0d, %s %0.2f words after the SOF", uplink, clear_name(kind, uplink), quarter / 4.0);
    send_down(uplink, login, words);
    start = $realtime;
    rx_edge(uplink);
    while (!(fabric[uplink].sending && fabric[uplink].send_index == 1) && $realtime - start < 20000)
      rx_edge(uplink);
    sof_time = $realtime - 1.0;
    #(sof_time + quarter * uplink_period / 4.0 - $realtime);

    // by 1 us after the clear the frame has ended on srv_out, or nothing of it has left
    fork
      apply_clear(uplink, kind);
      begin
        #1000;
        if (out_open) begin
          tb_error($sformatf("%s: srv_out left inside a frame after %0d words, with no EOFa", where, out_words.size()));
          failed = 1;
        end
      end
    join
    if (failed)
      return;
    wait_link(uplink, 20000);
    if (kind == CLEAR_TX)
      wait_link(1 - uplink, 20000);
    delivered = model.down_delivered;
    send_down(uplink, login, 20);
    start = $realtime;
    while (model.down_delivered == delivered && $realtime - start < 10000)
      #50;
    if (model.down_delivered == delivered) begin
      tb_error($sformatf("%s: no downstream frame after the clear", where));
      failed = 1;
    end
  endtask

  task automatic run_clears();
    int points;
    int failures;
    bit failed;
    configure(4);
    wait_link(0, 20000);
    wait_link(1, 20000);
    points = 0;
    failures = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int uplink = 0; uplink < 2; uplink++) begin
        $display("%0.0f ns: %s from %0.2f to %0.2f words after a SOF on uplink %0d", $realtime, clear_name(kind, uplink),
                 CLEAR_FIRST[kind] / 4.0, CLEAR_LAST[kind] / 4.0, uplink);
        for (int quarter = CLEAR_FIRST[kind]; quarter <= CLEAR_LAST[kind]; quarter++) begin
          clear_point(uplink, kind, quarter, 29 + (37 * points) % 281, failed);
          points++;
          if (failed) begin
            failures++;
            clear_recover();
          end
        end
      end
    $display("clears: %0d of %0d points failed", failures, points);
    wait_quiet(40000, "uplink clears");
    check_counters("uplink clears");
  endtask

  // ---------------------------------------------------------------------------
  initial begin
    real period;
    model = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_period_ns = core_period;
    trace_axi = $test$plusargs("trace_axi");
    trace_out = $test$plusargs("trace_out");
    trace_gaps = $test$plusargs("trace_gaps");
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case (test_name)
      "workload":  seed += 100;
      "restart":   seed += 200;
      "remap":     seed += 300;
      "resets":    seed += 400;
      "errors":    seed += 500;
      "stalls":    seed += 600;
      "registers": seed += 700;
      "admission": seed += 800;
      "overlong":  seed += 900;
      "clears":    seed += 1000;
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    void'($urandom(seed));
    if (test_name == "registers")
      watchdog_ns = 2500000;
    $display("test %s, seed %0d, core period %0.2f ns", test_name, seed, core_period);

    if (test_name == "stalls" || test_name == "overlong")
      srv_out_hold = 1;
    // uplink 0 stays down from power-on, once the fabric models have made their state
    if (test_name == "admission") begin
      #1;
      fabric[0].fail_link = 1;
    end
    power_on();
    case (test_name)
      "workload":  run_workload();
      "restart":   run_restart();
      "remap":     run_remap();
      "resets":    run_resets();
      "errors":    run_errors();
      "stalls":    begin
                     configure(8);
                     run_stalls();
                   end
      "registers": run_registers();
      "admission": run_admission();
      "overlong":  run_overlong();
      "clears":    run_clears();
      default: ;
    endcase
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog, its limit set by the test at time 0
  initial begin
    #1;
    #(watchdog_ns - 1);
    tb_error("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
