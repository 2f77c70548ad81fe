// Restart run in four states (Icarus): the stop points of each receive clock, every output checked for X
//
// The self-checking bench needs class and queue support that Icarus lacks, so this bench repeats its
// restart run in plain Verilog with a reduced reference. Frames are numbered by a tag in header word 5
// and their words follow from the tag. The scoreboard keeps the order of each uplink's frames, the
// rewritten S_ID, D_ID and CRC, and which frames an uplink clear may write off. Every output is checked
// for an unknown or floating bit at each edge of its clock once its domain's reset has been released.
// +points=HEX selects the stop points (bit p for point p).
`timescale 1ns/1ps
`default_nettype none

module restart_four_state_tb;

  // Ordered sets
  localparam [31:0] IDLE_WORD  = 32'hBC95B5B5;
  localparam [31:0] RRDY_WORD  = 32'hBC954A4A;
  localparam [31:0] SOFI3_WORD = 32'hBCB55656;
  localparam [31:0] SOFN3_WORD = 32'hBCB53636;
  localparam [31:0] EOFT_WORD  = 32'hBC957575;
  localparam [31:0] EOFN_WORD  = 32'hBC95D5D5;
  localparam [31:0] EOFA_WORD  = 32'hBC95F5F5;
  localparam [31:0] LR_WORD    = 32'hBC49BF49;
  localparam [3:0]  K_ORDERED  = 4'b1000;

  localparam [15:0] PREFIX = 16'h7A31;
  localparam real   UPLINK_PERIOD = 18.82;
  localparam real   SHORT_STOP_NS = 60.0;
  localparam integer POINTS = 20;
  localparam integer TAGS = 1024;
  localparam integer QUEUE = 256;
  localparam integer MAX_WORDS = 600;
  localparam integer OUTPUTS = 24;

  // Clocks; a receive clock stops at the end of a low phase
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_up_tx = 1'b0;
  reg clk_up0_rx = 1'b0;
  reg clk_up1_rx = 1'b0;
  reg run0 = 1'b1;
  reg run1 = 1'b1;

  initial begin
    #2.0;
    forever begin
      clk_core = 1'b1;
      #6.0;
      clk_core = 1'b0;
      #6.0;
    end
  end

  initial begin
    #5.3;
    forever begin
      clk_cfg = 1'b1;
      #12.0;
      clk_cfg = 1'b0;
      #12.0;
    end
  end

  initial begin
    #3.1;
    forever begin
      clk_up_tx = 1'b1;
      #9.41;
      clk_up_tx = 1'b0;
      #9.41;
    end
  end

  initial begin
    #1.2;
    forever begin
      wait (run0);
      clk_up0_rx = 1'b1;
      #9.41;
      clk_up0_rx = 1'b0;
      #9.41;
    end
  end

  initial begin
    #7.9;
    forever begin
      wait (run1);
      clk_up1_rx = 1'b1;
      #9.411;
      clk_up1_rx = 1'b0;
      #9.411;
    end
  end

  // Resets
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rst_up0_rx_n = 1'b0;
  reg rst_up1_rx_n = 1'b0;
  reg rst_up_tx_n = 1'b0;

  // Ports
  wire [23:0] scan_out;
  reg         srv_in_valid = 1'b0;
  wire        srv_in_ready;
  reg  [63:0] srv_in_data = 64'd0;
  reg         srv_in_sof = 1'b0;
  reg         srv_in_eof = 1'b0;
  reg         srv_in_half = 1'b0;
  reg  [3:0]  srv_in_port = 4'd0;
  wire [15:0] srv_in_port_ready;
  wire        srv_out_valid;
  wire        srv_out_ready = 1'b1;
  wire [63:0] srv_out_data;
  wire        srv_out_sof;
  wire        srv_out_eof;
  wire        srv_out_half;
  wire [3:0]  srv_out_port;
  wire [31:0] up0_rx_data;
  wire [3:0]  up0_rx_k;
  wire        up0_rx_link_active;
  wire [31:0] up1_rx_data;
  wire [3:0]  up1_rx_k;
  wire        up1_rx_link_active;
  wire [31:0] up0_tx_data;
  wire [3:0]  up0_tx_k;
  wire        up0_tx_link_reset;
  wire [31:0] up1_tx_data;
  wire [3:0]  up1_tx_k;
  wire        up1_tx_link_reset;
  reg         cfg_awvalid = 1'b0;
  wire        cfg_awready;
  reg  [15:0] cfg_awaddr = 16'd0;
  reg         cfg_wvalid = 1'b0;
  wire        cfg_wready;
  reg  [31:0] cfg_wdata = 32'd0;
  reg  [3:0]  cfg_wstrb = 4'd0;
  wire        cfg_bvalid;
  reg         cfg_bready = 1'b0;
  wire [1:0]  cfg_bresp;
  reg         cfg_arvalid = 1'b0;
  wire        cfg_arready;
  reg  [15:0] cfg_araddr = 16'd0;
  wire        cfg_rvalid;
  reg         cfg_rready = 1'b0;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire        cfg_irq;

  npv_gateway dut (
    .clk_core           (clk_core),
    .clk_cfg            (clk_cfg),
    .clk_up0_rx         (clk_up0_rx),
    .clk_up1_rx         (clk_up1_rx),
    .clk_up_tx          (clk_up_tx),
    .clk_scan           (1'b0),
    .rst_core_n         (rst_core_n),
    .rst_cfg_n          (rst_cfg_n),
    .rst_up0_rx_n       (rst_up0_rx_n),
    .rst_up1_rx_n       (rst_up1_rx_n),
    .rst_up_tx_n        (rst_up_tx_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (24'd0),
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

  // ---------------------------------------------------------------------------
  // Errors and the summary
  integer errors = 0;
  string  phase = "power-on";

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("restart_four_state: ERROR %0.1f ns (%s): %s", $realtime, phase, message);
      if (errors >= 20) begin
        $display("restart_four_state: FAIL, stopped after 20 errors");
        $finish;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Unknown outputs, each clock domain from its reset's release on
  reg check_core = 1'b0;
  reg check_cfg = 1'b0;
  reg check_tx = 1'b0;
  reg [OUTPUTS-1:0] reported = {OUTPUTS{1'b0}};
  integer unknown_samples = 0;
  integer checked_samples = 0;

  function string output_name(input integer index);
    case (index)
      0:  output_name = "srv_in_ready";
      1:  output_name = "srv_in_port_ready";
      2:  output_name = "srv_out_valid";
      3:  output_name = "srv_out_data";
      4:  output_name = "srv_out_sof";
      5:  output_name = "srv_out_eof";
      6:  output_name = "srv_out_half";
      7:  output_name = "srv_out_port";
      8:  output_name = "scan_out";
      9:  output_name = "cfg_awready";
      10: output_name = "cfg_wready";
      11: output_name = "cfg_bvalid";
      12: output_name = "cfg_bresp";
      13: output_name = "cfg_arready";
      14: output_name = "cfg_rvalid";
      15: output_name = "cfg_rdata";
      16: output_name = "cfg_rresp";
      17: output_name = "cfg_irq";
      18: output_name = "up0_tx_data";
      19: output_name = "up0_tx_k";
      20: output_name = "up0_tx_link_reset";
      21: output_name = "up1_tx_data";
      22: output_name = "up1_tx_k";
      default: output_name = "up1_tx_link_reset";
    endcase
  endfunction

  integer unknown_count [0:OUTPUTS-1];
  real    last_unknown [0:OUTPUTS-1];

  task automatic sample(input integer index, input [63:0] value);
    begin
      checked_samples = checked_samples + 1;
      if (^value === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        unknown_count[index] = unknown_count[index] + 1;
        last_unknown[index] = $realtime;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("restart_four_state: %s unknown at %0.1f ns (%s), %h", output_name(index), $realtime, phase, value);
        end
      end
    end
  endtask

  task automatic report_unknown;
    integer index;
    begin
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (unknown_count[index] > 0)
          $display("restart_four_state: %s unknown in %0d samples, last at %0.1f ns", output_name(index),
                   unknown_count[index], last_unknown[index]);
    end
  endtask

  always @(posedge clk_core) begin
    if (check_core) begin
      sample(0, srv_in_ready);
      sample(1, srv_in_port_ready);
      sample(2, srv_out_valid);
      sample(3, srv_out_data);
      sample(4, srv_out_sof);
      sample(5, srv_out_eof);
      sample(6, srv_out_half);
      sample(7, srv_out_port);
      sample(8, scan_out);
    end
  end

  always @(posedge clk_cfg) begin
    if (check_cfg) begin
      sample(9, cfg_awready);
      sample(10, cfg_wready);
      sample(11, cfg_bvalid);
      sample(12, cfg_bresp);
      sample(13, cfg_arready);
      sample(14, cfg_rvalid);
      sample(15, cfg_rdata);
      sample(16, cfg_rresp);
      sample(17, cfg_irq);
    end
  end

  always @(posedge clk_up_tx) begin
    if (check_tx) begin
      sample(18, up0_tx_data);
      sample(19, up0_tx_k);
      sample(20, up0_tx_link_reset);
      sample(21, up1_tx_data);
      sample(22, up1_tx_k);
      sample(23, up1_tx_link_reset);
    end
  end

  // ---------------------------------------------------------------------------
  // Frames: every word follows from the frame's tag
  reg [9:0]  tag_words [0:TAGS-1];
  reg        tag_up [0:TAGS-1];
  reg        tag_uplink [0:TAGS-1];
  reg        tag_lossable [0:TAGS-1];
  reg [31:0] tag_crc_in [0:TAGS-1];
  reg [31:0] tag_crc_out [0:TAGS-1];
  integer    next_tag = 1;

  function [7:0] login_of(input integer uplink);
    login_of = uplink ? 8'd8 : 8'd0;
  endfunction

  function [23:0] fabric_fcid(input integer uplink);
    fabric_fcid = {8'h60 + uplink[7:0], 8'h0A, login_of(uplink)};
  endfunction

  function [31:0] mix(input integer tag, input integer index);
    reg [31:0] value;
    begin
      value = tag * 32'h9E3779B1 ^ index * 32'h85EBCA6B;
      value = value ^ (value >> 15);
      value = value * 32'h2C1B3C6D;
      mix = value ^ (value >> 13);
    end
  endfunction

  // Word as the source sends it; the CRC word is the one stored for the tag
  function [31:0] source_word(input integer tag, input integer index);
    integer words;
    begin
      words = tag_words[tag];
      if (index == 0)
        source_word = (tag_up[tag] || tag[0]) ? SOFN3_WORD : SOFI3_WORD;
      else if (index == words - 1)
        source_word = tag[1] ? EOFT_WORD : EOFN_WORD;
      else if (index == words - 2)
        source_word = tag_crc_in[tag];
      else if (index == 1)
        source_word = tag_up[tag] ? {8'h22, 8'h3C, tag[15:0]} : {8'h22, fabric_fcid(tag_uplink[tag])};
      else if (index == 2)
        source_word = tag_up[tag] ? {8'h00, 16'hB2C4, login_of(tag_uplink[tag])} : {8'h00, 8'h5A, tag[15:0]};
      else if (index == 3)
        source_word = {8'h08, 24'h290000};
      else if (index == 5)
        source_word = 32'h0000FFFF;
      else if (index == 6)
        source_word = {16'hA5C3, tag[15:0]};
      else
        source_word = mix(tag, index);
    end
  endfunction

  // Word as it must leave the gateway: S_ID or D_ID rewritten and the CRC regenerated
  function [31:0] expected_word(input integer tag, input integer index);
    begin
      if (index == tag_words[tag] - 2)
        expected_word = tag_crc_out[tag];
      else if (tag_up[tag] && index == 2)
        expected_word = {8'h00, fabric_fcid(tag_uplink[tag])};
      else if (!tag_up[tag] && index == 1)
        expected_word = {8'h22, PREFIX, login_of(tag_uplink[tag])};
      else
        expected_word = source_word(tag, index);
    end
  endfunction

  // CRC-32, bit 31 first, no reflection
  function [31:0] crc32_step(input [31:0] crc_in, input [31:0] data);
    integer i;
    reg [31:0] crc;
    reg feedback;
    begin
      crc = crc_in;
      for (i = 31; i >= 0; i = i - 1) begin
        feedback = crc[31] ^ data[i];
        crc = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ 32'h04C11DB7;
      end
      crc32_step = crc;
    end
  endfunction

  function integer new_frame(input integer words, input reg upstream, input integer uplink);
    integer tag;
    integer i;
    reg [31:0] crc;
    begin
      tag = next_tag;
      next_tag = next_tag + 1;
      tag_words[tag] = words;
      tag_up[tag] = upstream;
      tag_uplink[tag] = uplink;
      tag_lossable[tag] = 1'b0;
      crc = 32'hFFFFFFFF;
      for (i = 1; i < words - 2; i = i + 1)
        crc = crc32_step(crc, source_word(tag, i));
      tag_crc_in[tag] = ~crc;
      crc = 32'hFFFFFFFF;
      for (i = 1; i < words - 2; i = i + 1)
        crc = crc32_step(crc, expected_word(tag, i));
      tag_crc_out[tag] = ~crc;
      new_frame = tag;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard: frames expected in order on each uplink, one login each
  integer up_queue [0:2*QUEUE-1];
  integer up_head [0:1];
  integer up_tail [0:1];
  integer down_queue [0:2*QUEUE-1];
  integer down_head [0:1];
  integer down_tail [0:1];
  reg     held [0:1];
  integer frames_up = 0;
  integer frames_down = 0;
  integer frames_lost = 0;

  // A frame seen at the far side: skipped frames must be ones that a clear may write off
  task automatic arrived(input reg upstream, input integer uplink, input integer tag);
    integer position;
    integer found;
    begin
      found = -1;
      if (upstream) begin
        for (position = up_head[uplink]; position != up_tail[uplink] && found < 0; position = (position + 1) % QUEUE)
          if (up_queue[uplink * QUEUE + position] == tag)
            found = position;
      end else begin
        for (position = down_head[uplink]; position != down_tail[uplink] && found < 0; position = (position + 1) % QUEUE)
          if (down_queue[uplink * QUEUE + position] == tag)
            found = position;
      end
      if (found < 0 && upstream) begin
        fail($sformatf("upstream frame %0d on uplink %0d not expected (repeated, reordered or unknown)", tag, uplink));
      end else if (found < 0) begin
        fail($sformatf("downstream frame %0d on uplink %0d not expected (repeated, reordered or unknown)", tag, uplink));
      end else if (upstream) begin
        while (up_head[uplink] != found) begin
          if (!tag_lossable[up_queue[uplink * QUEUE + up_head[uplink]]])
            fail($sformatf("upstream frame %0d of uplink %0d lost or passed", up_queue[uplink * QUEUE + up_head[uplink]], uplink));
          frames_lost = frames_lost + 1;
          up_head[uplink] = (up_head[uplink] + 1) % QUEUE;
        end
        up_head[uplink] = (up_head[uplink] + 1) % QUEUE;
        frames_up = frames_up + 1;
      end else begin
        while (down_head[uplink] != found) begin
          if (!tag_lossable[down_queue[uplink * QUEUE + down_head[uplink]]])
            fail($sformatf("downstream frame %0d of uplink %0d lost or passed", down_queue[uplink * QUEUE + down_head[uplink]], uplink));
          frames_lost = frames_lost + 1;
          down_head[uplink] = (down_head[uplink] + 1) % QUEUE;
        end
        down_head[uplink] = (down_head[uplink] + 1) % QUEUE;
        frames_down = frames_down + 1;
      end
    end
  endtask

  function integer pending(input integer uplink);
    pending = (up_tail[uplink] - up_head[uplink] + QUEUE) % QUEUE + (down_tail[uplink] - down_head[uplink] + QUEUE) % QUEUE;
  endfunction

  function integer queued_up(input integer uplink);
    queued_up = (up_tail[uplink] - up_head[uplink] + QUEUE) % QUEUE;
  endfunction

  // At a quiet point whatever is still expected has been lost, and must have been lossable
  task automatic settle;
    integer uplink;
    begin
      for (uplink = 0; uplink < 2; uplink = uplink + 1) begin
        while (up_head[uplink] != up_tail[uplink]) begin
          if (!tag_lossable[up_queue[uplink * QUEUE + up_head[uplink]]])
            fail($sformatf("upstream frame %0d of uplink %0d never sent", up_queue[uplink * QUEUE + up_head[uplink]], uplink));
          frames_lost = frames_lost + 1;
          up_head[uplink] = (up_head[uplink] + 1) % QUEUE;
        end
        while (down_head[uplink] != down_tail[uplink]) begin
          if (!tag_lossable[down_queue[uplink * QUEUE + down_head[uplink]]])
            fail($sformatf("downstream frame %0d of uplink %0d never reached srv_out", down_queue[uplink * QUEUE + down_head[uplink]], uplink));
          frames_lost = frames_lost + 1;
          down_head[uplink] = (down_head[uplink] + 1) % QUEUE;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fabric port and PCS of each uplink, as in the bench's fabric model
  wire [1:0]  clk_rx = {clk_up1_rx, clk_up0_rx};
  wire [63:0] tx_data_both = {up1_tx_data, up0_tx_data};
  wire [7:0]  tx_k_both = {up1_tx_k, up0_tx_k};
  wire [1:0]  tx_reset_both = {up1_tx_link_reset, up0_tx_link_reset};
  reg  [1:0]  loss = 2'b00;
  reg  [1:0]  active_q = 2'b00;
  reg  [31:0] rx_data [0:1];
  reg  [3:0]  rx_k [0:1];

  assign up0_rx_data = rx_data[0];
  assign up0_rx_k = rx_k[0];
  assign up1_rx_data = rx_data[1];
  assign up1_rx_k = rx_k[1];
  assign up0_rx_link_active = active_q[0] & ~loss[0];
  assign up1_rx_link_active = active_q[1] & ~loss[1];

  // controls
  reg     fail_link [0:1];
  reg     pause_send [0:1];
  reg     hold_rrdy [0:1];
  reg     expect_loss_reset [0:1];
  integer send_queue [0:2*64-1];
  integer send_head [0:1];
  integer send_tail [0:1];

  // receive side of the gateway
  reg      active [0:1];
  reg      sending [0:1];
  integer  send_index [0:1];
  integer  current [0:1];
  integer  fabric_credit [0:1];
  integer  gateway_credit [0:1];
  integer  rrdy_owed [0:1];
  real     rrdy_due [0:2*16-1];
  integer  due_head [0:1];
  integer  due_tail [0:1];
  integer  withheld [0:1];
  reg      reset_seen_high [0:1];
  integer  up_count [0:1];
  integer  gap_words [0:1];
  integer  idle_run [0:1];
  integer  frames_sent [0:1];
  real     sent_eof_time [0:1];
  integer  link_ups [0:1];

  // restart bound
  reg      restart_pending [0:1];
  integer  restart_cycles [0:1];
  integer  restart_worst [0:1];
  reg      reset_during_loss [0:1];
  reg      reset_since_loss [0:1];

  // transmit side of the gateway
  reg      receiving [0:1];
  integer  received_words [0:1];
  reg [31:0] tx_words [0:2*MAX_WORDS-1];
  reg      frame_whole [0:1];
  reg      reset_since_sof [0:1];
  integer  tx_gap [0:1];
  integer  tx_idle_run [0:1];
  reg      gap_valid [0:1];
  integer  frames_delivered [0:1];

  integer uplink_index;
  initial begin
    for (uplink_index = 0; uplink_index < OUTPUTS; uplink_index = uplink_index + 1)
      unknown_count[uplink_index] = 0;
    for (uplink_index = 0; uplink_index < 2; uplink_index = uplink_index + 1) begin
      rx_data[uplink_index] = IDLE_WORD;
      rx_k[uplink_index] = K_ORDERED;
      fail_link[uplink_index] = 1'b0;
      pause_send[uplink_index] = 1'b0;
      hold_rrdy[uplink_index] = 1'b0;
      expect_loss_reset[uplink_index] = 1'b1;
      send_head[uplink_index] = 0;
      send_tail[uplink_index] = 0;
      active[uplink_index] = 1'b0;
      sending[uplink_index] = 1'b0;
      send_index[uplink_index] = 0;
      current[uplink_index] = 0;
      fabric_credit[uplink_index] = 0;
      gateway_credit[uplink_index] = 0;
      rrdy_owed[uplink_index] = 0;
      due_head[uplink_index] = 0;
      due_tail[uplink_index] = 0;
      withheld[uplink_index] = 0;
      reset_seen_high[uplink_index] = 1'b0;
      up_count[uplink_index] = 0;
      gap_words[uplink_index] = 0;
      idle_run[uplink_index] = 0;
      frames_sent[uplink_index] = 0;
      sent_eof_time[uplink_index] = -1.0e9;
      link_ups[uplink_index] = 0;
      restart_pending[uplink_index] = 1'b0;
      restart_cycles[uplink_index] = 0;
      restart_worst[uplink_index] = 0;
      reset_during_loss[uplink_index] = 1'b0;
      reset_since_loss[uplink_index] = 1'b0;
      receiving[uplink_index] = 1'b0;
      received_words[uplink_index] = 0;
      frame_whole[uplink_index] = 1'b0;
      reset_since_sof[uplink_index] = 1'b0;
      tx_gap[uplink_index] = 0;
      tx_idle_run[uplink_index] = 0;
      gap_valid[uplink_index] = 1'b0;
      frames_delivered[uplink_index] = 0;
      up_head[uplink_index] = 0;
      up_tail[uplink_index] = 0;
      down_head[uplink_index] = 0;
      down_tail[uplink_index] = 0;
      held[uplink_index] = 1'b0;
    end
  end

  // A clear writes off only a frame on the wire, or one the gateway could still take with its
  // credit, and a downstream frame whose EOF was still in the receive pipeline
  task automatic fabric_down(input integer uplink);
    integer last;
    begin
      if (active[uplink] && sending[uplink]) begin
        tag_lossable[current[uplink]] = 1'b1;
        sending[uplink] = 1'b0;
      end
      if (active[uplink]) begin
        if (up_head[uplink] != up_tail[uplink] && (receiving[uplink] || (gateway_credit[uplink] > 0 && !held[uplink])))
          tag_lossable[up_queue[uplink * QUEUE + up_head[uplink]]] = 1'b1;
        held[uplink] = 1'b1;
        last = (down_tail[uplink] + QUEUE - 1) % QUEUE;
        if (down_head[uplink] != down_tail[uplink] && $realtime - sent_eof_time[uplink] < 4 * UPLINK_PERIOD)
          tag_lossable[down_queue[uplink * QUEUE + last]] = 1'b1;
      end
      active[uplink] = 1'b0;
      rrdy_owed[uplink] = 0;
      due_head[uplink] = due_tail[uplink];
      withheld[uplink] = 0;
      reset_seen_high[uplink] = tx_reset_both[uplink];
      up_count[uplink] = 0;
    end
  endtask

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : fabric
      always @(posedge loss[side]) begin
        fabric_down(side);
        active_q[side] = 1'b0;
        reset_during_loss[side] = 1'b0;
        reset_since_loss[side] = 1'b0;
      end

      always @(negedge loss[side]) begin
        restart_pending[side] = 1'b1;
        restart_cycles[side] = 0;
      end

      // Fabric to gateway
      always @(posedge clk_rx[side]) begin
        if (restart_pending[side]) begin
          restart_cycles[side] = restart_cycles[side] + 1;
          if (tx_reset_both[side] === 1'b0 && reset_since_loss[side]) begin
            restart_pending[side] = 1'b0;
            if (restart_cycles[side] > restart_worst[side])
              restart_worst[side] = restart_cycles[side];
            if (restart_cycles[side] > 64)
              fail($sformatf("uplink %0d: link reset fell %0d receive cycles after the restart", side, restart_cycles[side]));
            if (expect_loss_reset[side] && !reset_during_loss[side])
              fail($sformatf("uplink %0d: no link reset request during the clock loss", side));
            if (!expect_loss_reset[side] && reset_during_loss[side])
              fail($sformatf("uplink %0d: link reset during a stop shorter than the clock monitor's window", side));
          end else if (restart_cycles[side] == 65) begin
            fail($sformatf("uplink %0d: link reset not released 64 receive cycles after the restart", side));
          end
        end

        while (due_head[side] != due_tail[side] && rrdy_due[side * 16 + due_head[side]] <= $realtime) begin
          due_head[side] = (due_head[side] + 1) % 16;
          rrdy_owed[side] = rrdy_owed[side] + 1;
        end

        if (!active[side]) begin
          if (tx_reset_both[side] === 1'b1)
            reset_seen_high[side] = 1'b1;
          if (!fail_link[side] && !loss[side] && tx_reset_both[side] === 1'b0 && reset_seen_high[side])
            up_count[side] = up_count[side] + 1;
          else
            up_count[side] = 0;
          rx_data[side] <= LR_WORD;
          rx_k[side] <= K_ORDERED;
          if (up_count[side] >= 12) begin
            active[side] = 1'b1;
            active_q[side] <= 1'b1;
            fabric_credit[side] = 1;
            gateway_credit[side] = 1;
            rrdy_owed[side] = 0;
            due_head[side] = due_tail[side];
            withheld[side] = 0;
            link_ups[side] = link_ups[side] + 1;
            gap_words[side] = 0;
            idle_run[side] = 0;
            rx_data[side] <= IDLE_WORD;
          end
        end else if (tx_reset_both[side] !== 1'b0 || fail_link[side]) begin
          fabric_down(side);
          active_q[side] <= 1'b0;
          rx_data[side] <= LR_WORD;
          rx_k[side] <= K_ORDERED;
        end else if (sending[side]) begin
          rx_data[side] <= source_word(current[side], send_index[side]);
          rx_k[side] <= (send_index[side] == tag_words[current[side]] - 1) ? K_ORDERED : 4'b0000;
          send_index[side] = send_index[side] + 1;
          if (send_index[side] == tag_words[current[side]]) begin
            sending[side] = 1'b0;
            frames_sent[side] = frames_sent[side] + 1;
            sent_eof_time[side] = $realtime;
            gap_words[side] = 0;
            idle_run[side] = 0;
          end
        end else if (rrdy_owed[side] > 0) begin
          rx_data[side] <= RRDY_WORD;
          rx_k[side] <= K_ORDERED;
          rrdy_owed[side] = rrdy_owed[side] - 1;
          gateway_credit[side] = gateway_credit[side] + 1;
          gap_words[side] = gap_words[side] + 1;
          idle_run[side] = 0;
        end else if (gap_words[side] >= 6 && idle_run[side] >= 2 && fabric_credit[side] > 0 &&
                     send_head[side] != send_tail[side] && !pause_send[side]) begin
          current[side] = send_queue[side * 64 + send_head[side]];
          send_head[side] = (send_head[side] + 1) % 64;
          fabric_credit[side] = fabric_credit[side] - 1;
          down_queue[side * QUEUE + down_tail[side]] = current[side];
          down_tail[side] = (down_tail[side] + 1) % QUEUE;
          rx_data[side] <= source_word(current[side], 0);
          rx_k[side] <= K_ORDERED;
          send_index[side] = 1;
          sending[side] = 1'b1;
        end else begin
          rx_data[side] <= IDLE_WORD;
          rx_k[side] <= K_ORDERED;
          gap_words[side] = gap_words[side] + 1;
          idle_run[side] = idle_run[side] + 1;
        end
      end

      // Gateway to fabric
      reg [31:0] word;
      reg [3:0]  word_k;
      reg        link_reset;
      reg        passing;
      reg        ordered;
      reg        is_eof;
      reg        is_sof;
      integer    tag;
      integer    index;

      always @(posedge clk_up_tx) begin
        word = tx_data_both[32 * side +: 32];
        word_k = tx_k_both[4 * side +: 4];
        link_reset = tx_reset_both[side];
        passing = active[side] && !loss[side] && link_reset === 1'b0;
        ordered = word_k === K_ORDERED && word[31:24] === 8'hBC;
        is_eof = ordered && (word[15:8] === 8'h75 || word[15:8] === 8'hD5 || word[15:8] === 8'hF5);
        is_sof = ordered && word[23:16] === 8'hB5 && !is_eof;
        if (link_reset === 1'b1) begin
          reset_seen_high[side] = 1'b1;
          reset_since_loss[side] = 1'b1;
          if (loss[side])
            reset_during_loss[side] = 1'b1;
          if (is_sof || (is_eof && receiving[side]))
            fail($sformatf("uplink %0d: %08h sent during link reset", side, word));
          reset_since_sof[side] = 1'b1;
        end

        if (is_sof) begin
          if (receiving[side] && !reset_since_sof[side] && passing)
            fail($sformatf("uplink %0d: SOF inside a frame with no link reset", side));
          if (passing && gap_valid[side] && (tx_gap[side] < 6 || tx_idle_run[side] < 2))
            fail($sformatf("uplink %0d: gap of %0d words (%0d IDLE last) before a SOF", side, tx_gap[side], tx_idle_run[side]));
          receiving[side] = 1'b1;
          tx_words[side * MAX_WORDS] = word;
          received_words[side] = 1;
          frame_whole[side] = passing;
          reset_since_sof[side] = link_reset === 1'b1;
          if (passing) begin
            gateway_credit[side] = gateway_credit[side] - 1;
            if (gateway_credit[side] < 0)
              fail($sformatf("uplink %0d: frame sent without credit", side));
          end
        end else if (is_eof) begin
          if (receiving[side]) begin
            tx_words[side * MAX_WORDS + received_words[side]] = word;
            received_words[side] = received_words[side] + 1;
            frame_whole[side] = frame_whole[side] && passing;
            if (frame_whole[side]) begin
              tag = tx_words[side * MAX_WORDS + 6][15:0];
              if (received_words[side] < 9 || tx_words[side * MAX_WORDS + 6][31:16] !== 16'hA5C3 || tag >= next_tag ||
                  !tag_up[tag] || tag_uplink[tag] != side) begin
                fail($sformatf("uplink %0d: unknown frame of %0d words", side, received_words[side]));
              end else begin
                if (received_words[side] != tag_words[tag])
                  fail($sformatf("uplink %0d: frame %0d of %0d words, expected %0d", side, tag, received_words[side], tag_words[tag]));
                for (index = 0; index < received_words[side] && index < tag_words[tag]; index = index + 1)
                  if (tx_words[side * MAX_WORDS + index] !== expected_word(tag, index))
                    fail($sformatf("uplink %0d: frame %0d word %0d is %08h, expected %08h", side, tag, index,
                                   tx_words[side * MAX_WORDS + index], expected_word(tag, index)));
                arrived(1'b1, side, tag);
              end
              frames_delivered[side] = frames_delivered[side] + 1;
              if (hold_rrdy[side]) begin
                withheld[side] = withheld[side] + 1;
              end else begin
                rrdy_due[side * 16 + due_tail[side]] = $realtime + $urandom_range(40, 2) * UPLINK_PERIOD;
                due_tail[side] = (due_tail[side] + 1) % 16;
              end
            end
            receiving[side] = 1'b0;
          end else if (passing) begin
            fail($sformatf("uplink %0d: EOF outside a frame", side));
          end
          tx_gap[side] = 0;
          tx_idle_run[side] = 0;
          gap_valid[side] = passing;
        end else if (ordered && word === IDLE_WORD) begin
          if (receiving[side] && passing && !reset_since_sof[side])
            fail($sformatf("uplink %0d: IDLE inside a frame", side));
          tx_gap[side] = tx_gap[side] + 1;
          tx_idle_run[side] = tx_idle_run[side] + 1;
        end else if (ordered && word === RRDY_WORD) begin
          if (receiving[side] && passing && !reset_since_sof[side])
            fail($sformatf("uplink %0d: R_RDY inside a frame", side));
          if (passing)
            fabric_credit[side] = fabric_credit[side] + 1;
          tx_gap[side] = tx_gap[side] + 1;
          tx_idle_run[side] = 0;
        end else begin
          if (receiving[side]) begin
            if (word_k !== 4'b0000 && passing)
              fail($sformatf("uplink %0d: K flags %b on a frame data word", side, word_k));
            if (received_words[side] < MAX_WORDS) begin
              tx_words[side * MAX_WORDS + received_words[side]] = word;
              received_words[side] = received_words[side] + 1;
            end else begin
              fail($sformatf("uplink %0d: frame without EOF", side));
              receiving[side] = 1'b0;
            end
          end else if (passing) begin
            fail($sformatf("uplink %0d: word %08h/%b outside a frame", side, word, word_k));
          end
          tx_gap[side] = tx_gap[side] + 1;
          tx_idle_run[side] = 0;
        end
        if (!passing) begin
          frame_whole[side] = 1'b0;
          gap_valid[side] = 1'b0;
        end
      end
    end
  endgenerate

  task automatic release_rrdy(input integer uplink);
    begin
      hold_rrdy[uplink] = 1'b0;
      while (withheld[uplink] > 0) begin
        rrdy_due[uplink * 16 + due_tail[uplink]] = $realtime;
        due_tail[uplink] = (due_tail[uplink] + 1) % 16;
        withheld[uplink] = withheld[uplink] - 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Server input: the port block, one frame at a time
  integer in_queue [0:TAGS-1];
  integer in_head = 0;
  integer in_tail = 0;
  reg     in_active = 1'b0;
  integer in_tag = 0;
  integer in_beat = 0;
  integer in_beats = 0;
  integer in_frames_taken = 0;

  always @(posedge clk_core) begin
    if (srv_in_valid && srv_in_ready === 1'b1 && rst_core_n) begin
      in_beat = in_beat + 1;
      if (in_beat == in_beats) begin
        in_frames_taken = in_frames_taken + 1;
        up_queue[tag_uplink[in_tag] * QUEUE + up_tail[tag_uplink[in_tag]]] = in_tag;
        up_tail[tag_uplink[in_tag]] = (up_tail[tag_uplink[in_tag]] + 1) % QUEUE;
        in_active = 1'b0;
      end
    end
    #1;
    if (!in_active && in_head != in_tail && srv_in_port_ready[tag_uplink[in_queue[in_head]] ? 8 : 0] === 1'b1) begin
      in_tag = in_queue[in_head];
      in_head = (in_head + 1) % TAGS;
      in_active = 1'b1;
      in_beat = 0;
      in_beats = (tag_words[in_tag] + 1) / 2;
    end
    if (in_active) begin
      srv_in_valid = 1'b1;
      srv_in_port = tag_uplink[in_tag] ? 4'd8 : 4'd0;
      srv_in_sof = in_beat == 0;
      srv_in_eof = in_beat == in_beats - 1;
      if (2 * in_beat + 1 < tag_words[in_tag]) begin
        srv_in_data = {source_word(in_tag, 2 * in_beat), source_word(in_tag, 2 * in_beat + 1)};
        srv_in_half = 1'b0;
      end else begin
        srv_in_data = {source_word(in_tag, 2 * in_beat), 32'h0};
        srv_in_half = 1'b1;
      end
    end else begin
      srv_in_valid = 1'b0;
      srv_in_sof = 1'b0;
      srv_in_eof = 1'b0;
      srv_in_half = 1'b0;
    end
  end

  task automatic send_up(input integer uplink, input integer words);
    begin
      in_queue[in_tail] = new_frame(words, 1'b1, uplink);
      in_tail = (in_tail + 1) % TAGS;
    end
  endtask

  task automatic send_down(input integer uplink, input integer words);
    begin
      send_queue[uplink * 64 + send_tail[uplink]] = new_frame(words, 1'b0, uplink);
      send_tail[uplink] = (send_tail[uplink] + 1) % 64;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Server output
  reg [31:0] out_words [0:MAX_WORDS-1];
  integer    out_count = 0;
  reg        out_open = 1'b0;
  reg [3:0]  out_port;
  integer    out_untagged = 0;

  task automatic down_observed;
    integer tag;
    integer index;
    integer compare;
    reg [31:0] eof;
    begin
      eof = out_words[out_count - 1];
      tag = out_words[6][15:0];
      if (out_count < 9 && eof === EOFA_WORD) begin
        out_untagged = out_untagged + 1;
      end else if (out_count < 9 || out_words[6][31:16] !== 16'hA5C3 || tag >= next_tag || tag_up[tag]) begin
        fail($sformatf("srv_out: unknown frame of %0d words", out_count));
      end else begin
        if (out_port !== (tag_uplink[tag] ? 4'd8 : 4'd0))
          fail($sformatf("srv_out: frame %0d on port %0d", tag, out_port));
        if (eof === EOFA_WORD) begin
          if (!tag_lossable[tag])
            fail($sformatf("srv_out: frame %0d ended with EOFa with no clear", tag));
          compare = out_count - 2;
        end else begin
          if (out_count != tag_words[tag])
            fail($sformatf("srv_out: frame %0d of %0d words, expected %0d", tag, out_count, tag_words[tag]));
          compare = out_count;
        end
        for (index = 0; index < compare && index < tag_words[tag]; index = index + 1)
          if (out_words[index] !== expected_word(tag, index))
            fail($sformatf("srv_out: frame %0d word %0d is %08h, expected %08h", tag, index, out_words[index], expected_word(tag, index)));
        arrived(1'b0, tag_uplink[tag], tag);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_open = 1'b0;
    end else if (srv_out_valid === 1'b1 && srv_out_ready) begin
      if (srv_out_sof) begin
        if (out_open)
          fail("srv_out: SOF inside an open frame");
        out_open = 1'b1;
        out_port = srv_out_port;
        out_words[0] = srv_out_data[63:32];
        out_words[1] = srv_out_data[31:0];
        out_count = 2;
      end else if (!out_open) begin
        fail("srv_out: word outside a frame");
      end else if (out_count < MAX_WORDS - 2) begin
        out_words[out_count] = srv_out_data[63:32];
        out_count = out_count + 1;
        if (!(srv_out_eof && srv_out_half)) begin
          out_words[out_count] = srv_out_data[31:0];
          out_count = out_count + 1;
        end
      end else begin
        fail("srv_out: frame without EOF");
        out_open = 1'b0;
      end
      if (srv_out_eof && out_open) begin
        out_open = 1'b0;
        down_observed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master, one access at a time
  reg axi_busy = 1'b0;
  reg write_address_taken = 1'b0;

  task automatic axi_write(input [15:0] address, input [31:0] data, output [1:0] response);
    integer cycles;
    reg address_done;
    reg data_done;
    reg answered;
    begin
      while (axi_busy)
        @(posedge clk_cfg);
      axi_busy = 1'b1;
      @(posedge clk_cfg);
      #1;
      cfg_awaddr = address;
      cfg_wdata = data;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      cfg_bready = 1'b1;
      write_address_taken = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      answered = 1'b0;
      response = 2'b11;
      cycles = 0;
      while (!answered && cycles < 4000) begin
        @(posedge clk_cfg);
        cycles = cycles + 1;
        if (cfg_awvalid && cfg_awready === 1'b1) begin
          address_done = 1'b1;
          write_address_taken = 1'b1;
        end
        if (cfg_wvalid && cfg_wready === 1'b1)
          data_done = 1'b1;
        if (cfg_bvalid === 1'b1) begin
          answered = 1'b1;
          response = cfg_bresp;
        end
        #1;
        if (address_done)
          cfg_awvalid = 1'b0;
        if (data_done)
          cfg_wvalid = 1'b0;
      end
      if (!answered)
        fail($sformatf("AXI write to %04h timed out", address));
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = 1'b0;
      axi_busy = 1'b0;
    end
  endtask

  task automatic axi_read(input [15:0] address, output [31:0] data);
    integer cycles;
    reg address_done;
    reg answered;
    begin
      while (axi_busy)
        @(posedge clk_cfg);
      axi_busy = 1'b1;
      @(posedge clk_cfg);
      #1;
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
      cfg_rready = 1'b1;
      address_done = 1'b0;
      answered = 1'b0;
      data = 32'h0;
      cycles = 0;
      while (!answered && cycles < 4000) begin
        @(posedge clk_cfg);
        cycles = cycles + 1;
        if (cfg_arvalid && cfg_arready === 1'b1)
          address_done = 1'b1;
        if (cfg_rvalid === 1'b1) begin
          answered = 1'b1;
          data = cfg_rdata;
          if (cfg_rresp !== 2'b00)
            fail($sformatf("read of %04h: response %0d", address, cfg_rresp));
        end
        #1;
        if (address_done)
          cfg_arvalid = 1'b0;
      end
      if (!answered)
        fail($sformatf("AXI read of %04h timed out", address));
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b0;
      axi_busy = 1'b0;
    end
  endtask

  task automatic cfg_write(input [15:0] address, input [31:0] data);
    reg [1:0] response;
    begin
      axi_write(address, data, response);
      if (response !== 2'b00)
        fail($sformatf("write %08h to %04h: response %0d", data, address, response));
    end
  endtask

  function [31:0] forward_entry(input integer uplink);
    forward_entry = {1'b1, uplink[0], uplink ? 4'd8 : 4'd0, 2'b00, fabric_fcid(uplink)};
  endfunction

  function [31:0] reverse_entry(input integer uplink);
    reverse_entry = {1'b1, 19'h0, uplink ? 4'd8 : 4'd0, login_of(uplink)};
  endfunction

  // Forward writes go to a held login or restate its uplink, so they are never refused
  task automatic write_forward(input integer uplink);
    begin
      cfg_write(16'h1000 + 4 * login_of(uplink), forward_entry(uplink));
      held[uplink] = 1'b0;
    end
  endtask

  task automatic remap(input integer uplink);
    begin
      cfg_write(16'h0018, {24'h0, login_of(uplink)});
      held[uplink] = 1'b1;
    end
  endtask

  function held_bit(input [31:0] value, input integer uplink);
    held_bit = value[login_of(uplink)];
  endfunction

  // ---------------------------------------------------------------------------
  // Waits
  function all_arrived(input reg dummy);
    all_arrived = in_head == in_tail && !in_active && send_head[0] == send_tail[0] && send_head[1] == send_tail[1] &&
                  !sending[0] && !sending[1] && pending(0) == 0 && pending(1) == 0;
  endfunction

  // Until everything sent has arrived, or nothing has moved for 20 us
  task automatic wait_quiet;
    real last_move;
    integer moved;
    integer now_moved;
    begin
      last_move = $realtime;
      moved = -1;
      while (!all_arrived(1'b0) && $realtime - last_move < 20000) begin
        #100;
        now_moved = frames_up + frames_down + in_frames_taken;
        if (now_moved != moved || sending[0] || sending[1] || receiving[0] || receiving[1]) begin
          moved = now_moved;
          last_move = $realtime;
        end
      end
      settle;
    end
  endtask

  task automatic wait_link(input integer uplink);
    real start;
    begin
      start = $realtime;
      while (!active[uplink] && $realtime - start < 20000)
        #100;
      if (!active[uplink])
        fail($sformatf("uplink %0d not up after 20 us", uplink));
    end
  endtask

  task automatic rx_edge(input integer uplink);
    begin
      if (uplink == 0)
        @(posedge clk_up0_rx);
      else
        @(posedge clk_up1_rx);
      #1;
    end
  endtask

  task automatic wait_send_index(input integer uplink, input integer first, input integer last);
    real start;
    begin
      start = $realtime;
      rx_edge(uplink);
      while (!(sending[uplink] && send_index[uplink] >= first && send_index[uplink] <= last) && $realtime - start < 40000)
        rx_edge(uplink);
    end
  endtask

  task automatic wait_received(input integer uplink, input integer first, input integer last);
    real start;
    begin
      start = $realtime;
      @(posedge clk_up_tx);
      #1;
      while (!(receiving[uplink] && received_words[uplink] >= first && received_words[uplink] <= last) &&
             $realtime - start < 40000) begin
        @(posedge clk_up_tx);
        #1;
      end
    end
  endtask

  task automatic wait_drained(input integer uplink);
    reg [31:0] value;
    real start;
    begin
      start = $realtime;
      value = 32'h0;
      while (!held_bit(value, uplink) && $realtime - start < 20000)
        axi_read(16'h0120, value);
    end
  endtask

  // Software after a clear: wait until the login is held, then write its entry
  task automatic rewrite_held(input integer uplink);
    reg [31:0] value;
    real start;
    begin
      start = $realtime;
      value = 32'h0;
      while (!held_bit(value, uplink) && $realtime - start < 60000)
        axi_read(16'h0100, value);
      if (!held_bit(value, uplink))
        fail($sformatf("login of uplink %0d not held after its uplink went down (HELD0 %08h)", uplink, value));
      write_forward(uplink);
    end
  endtask

  // After a stop in the forward write the login is held again only if the write came first
  task automatic rewrite_if_held(input integer uplink);
    reg [31:0] value;
    begin
      #2000;
      axi_read(16'h0100, value);
      if (held_bit(value, uplink))
        write_forward(uplink);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stop points
  function short_stop(input integer point);
    short_stop = point == 0 || point == 5 || point == 9 || point == 11 || point == 13 || point == 15 ||
                 point == 17 || point == 19;
  endfunction

  function upstream_in_flight(input integer point);
    upstream_in_flight = (point >= 6 && point <= 11) || point == 14 || point == 15 || point == 16 || point == 18 ||
                         point == 19;
  endfunction

  function string point_name(input integer point);
    case (point)
      0, 1:   point_name = "idle";
      2:      point_name = "downstream SOF and header";
      3, 5:   point_name = "downstream payload";
      4:      point_name = "downstream CRC";
      6:      point_name = "upstream SOF and header";
      7, 9:   point_name = "upstream payload";
      8:      point_name = "upstream CRC";
      10, 11: point_name = "both directions mid-frame";
      12, 13: point_name = "transmit credit exhausted";
      14, 15: point_name = "R_RDY owed";
      16:     point_name = "remap hold, drain under way";
      17:     point_name = "remap drained";
      18:     point_name = "remap forward write";
      default: point_name = "remap release";
    endcase
  endfunction

  task automatic point_check(input integer uplink, input integer point, input reg condition, input string what);
    begin
      if (!condition)
        fail($sformatf("uplink %0d, point %0d (%s) not reached: %s", uplink, point, point_name(point), what));
    end
  endtask

  // Stop a receive clock; a long stop restarts once the other uplink's frames have left the buffer
  task automatic stop_receive_clock(input integer uplink, input reg short);
    real start;
    begin
      start = $realtime;
      expect_loss_reset[uplink] = !short;
      loss[uplink] = 1'b1;
      if (uplink == 0)
        run0 = 1'b0;
      else
        run1 = 1'b0;
      if (short) begin
        #(SHORT_STOP_NS);
      end else begin
        #($urandom_range(800, 400));
        while ((down_tail[1 - uplink] - down_head[1 - uplink] + QUEUE) % QUEUE != 0 && $realtime - start < 50000)
          #100;
        #100;
      end
      if (uplink == 0)
        run0 = 1'b1;
      else
        run1 = 1'b1;
      loss[uplink] = 1'b0;
    end
  endtask

  task automatic reach_point(input integer u, input integer point);
    reg [31:0] value;
    reg [31:0] held_value;
    integer delivered;
    integer sent;
    real start;
    begin
      case (point)
        0, 1: begin
          #200;
          point_check(u, point, !sending[u] && !receiving[u] && pending(u) == 0, "a frame is under way");
        end
        2, 3, 4, 5: begin
          send_down(u, 150);
          if (point == 2)
            wait_send_index(u, 2, 7);
          else if (point == 4)
            wait_send_index(u, 149, 149);
          else
            wait_send_index(u, 40, 100);
          point_check(u, point, sending[u] && send_index[u] >= ((point == 2) ? 2 : (point == 4) ? 149 : 40) &&
                      send_index[u] <= ((point == 2) ? 7 : (point == 4) ? 149 : 100),
                      $sformatf("fabric sending %0d, word %0d", sending[u], send_index[u]));
        end
        6, 7, 8, 9: begin
          send_up(u, 150);
          if (point == 6)
            wait_received(u, 2, 7);
          else if (point == 8)
            wait_received(u, 148, 149);
          else
            wait_received(u, 40, 100);
          point_check(u, point, receiving[u] && received_words[u] >= ((point == 6) ? 2 : (point == 8) ? 148 : 40) &&
                      received_words[u] <= ((point == 6) ? 7 : (point == 8) ? 149 : 100),
                      $sformatf("fabric receiving %0d, word %0d", receiving[u], received_words[u]));
        end
        10, 11: begin
          send_down(u, 300);
          send_up(u, 300);
          start = $realtime;
          rx_edge(u);
          while (!(sending[u] && receiving[u] && send_index[u] > 40 && received_words[u] > 40 && send_index[u] < 250 &&
                   received_words[u] < 250) && $realtime - start < 40000)
            rx_edge(u);
          point_check(u, point, sending[u] && receiving[u] && send_index[u] > 40 && received_words[u] > 40,
                      "frames not on the wire both ways");
        end
        12, 13: begin
          hold_rrdy[u] = 1'b1;
          delivered = frames_delivered[u];
          send_up(u, 20);
          start = $realtime;
          while (frames_delivered[u] == delivered && $realtime - start < 20000)
            #100;
          send_up(u, 20);
          #3000;
          axi_read(16'h000C, value);
          point_check(u, point, value[8 * u + 8 +: 8] == 8'd0 && queued_up(u) == 1 && !receiving[u] &&
                      frames_delivered[u] == delivered + 1, $sformatf("STATUS %08h, %0d frames queued", value, queued_up(u)));
        end
        14, 15: begin
          send_up(u, 537);
          wait_received(u, 20, 100);
          sent = frames_sent[u];
          send_down(u, 20);
          start = $realtime;
          while (!(frames_sent[u] > sent && (down_tail[u] - down_head[u] + QUEUE) % QUEUE == 0) && $realtime - start < 20000)
            #20;
          point_check(u, point, receiving[u] && received_words[u] < 500 && fabric_credit[u] == 0 && !sending[u],
                      $sformatf("receiving %0d at word %0d, fabric credit %0d", receiving[u], received_words[u], fabric_credit[u]));
        end
        16: begin
          send_up(u, 537);
          wait_received(u, 20, 100);
          remap(u);
          send_up(u, 30);
          axi_read(16'h0100, held_value);
          axi_read(16'h0120, value);
          point_check(u, point, held_bit(held_value, u) && !held_bit(value, u) && receiving[u],
                      $sformatf("HELD0 %08h, DRAINED0 %08h, receiving %0d", held_value, value, receiving[u]));
        end
        default: begin
          remap(u);
          send_up(u, (point == 19) ? 150 : 30);
          send_up(u, 30);
          wait_drained(u);
          start = $realtime;
          while ((in_head != in_tail || in_active) && $realtime - start < 20000)
            #100;
          axi_read(16'h0100, held_value);
          axi_read(16'h0120, value);
          point_check(u, point, held_bit(held_value, u) && held_bit(value, u) && queued_up(u) == 2,
                      $sformatf("HELD0 %08h, DRAINED0 %08h, %0d frames queued", held_value, value, queued_up(u)));
          if (point == 19) begin
            write_forward(u);
            wait_received(u, 40, 100);
            axi_read(16'h0100, held_value);
            point_check(u, point, !held_bit(held_value, u) && receiving[u] && received_words[u] < 140,
                        $sformatf("HELD0 %08h, receiving %0d at word %0d", held_value, receiving[u], received_words[u]));
          end
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  reg [31:0] point_mask;
  integer    stops = 0;
  reg [31:0] lost_before;
  reg [31:0] lost_after;
  reg [31:0] value;

  initial begin
    integer event_index;
    integer u;
    integer point;
    integer delivered;
    real start;
    if (!$value$plusargs("points=%h", point_mask))
      point_mask = 32'hFFFFF;

    // Power-on, each domain checked from its own release
    #300;
    rst_up_tx_n = 1'b1;
    repeat (3) @(posedge clk_up_tx);
    check_tx = 1'b1;
    #20;
    rst_up0_rx_n = 1'b1;
    rst_up1_rx_n = 1'b1;
    #20;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk_cfg);
        check_cfg = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_core);
        check_core = 1'b1;
      end
    join
    phase = "table clear";
    start = $realtime;
    value = 32'h0;
    while (value[0] !== 1'b1 && $realtime - start < 50000)
      axi_read(16'h000C, value);
    if (value[0] !== 1'b1)
      fail("STATUS tables ready never set");

    // Logins 0 on uplink 0 and 8 on uplink 1, from ports 0 and 8
    phase = "configuration";
    cfg_write(16'h0004, {16'h0, PREFIX});
    for (u = 0; u < 2; u = u + 1) begin
      cfg_write(16'h2000 + 4 * login_of(u), reverse_entry(u));
      cfg_write(16'h2400 + 4 * login_of(u), reverse_entry(u));
      cfg_write(16'h1000 + 4 * login_of(u), forward_entry(u));
    end
    wait_link(0);
    wait_link(1);

    for (event_index = 0; event_index < 2 * POINTS; event_index = event_index + 1) begin
      u = event_index % 2;
      point = event_index / 2;
      if (point_mask[point]) begin
        pause_send[1 - u] = 1'b1;
        phase = "before a stop";
        wait_quiet;
        axi_read(16'h0070, lost_before);
        phase = $sformatf("uplink %0d, point %0d, %s", u, point, point_name(point));
        if (short_stop(point))
          phase = {phase, ", short stop"};
        else
          phase = {phase, ", long stop"};
        $display("%0.0f ns: %s", $realtime, phase);
        reach_point(u, point);

        // the forward write in flight: address taken, no response yet
        if (point == 18) begin
          fork
            write_forward(u);
            begin
              @(posedge clk_cfg);
              while (!write_address_taken && cfg_bvalid !== 1'b1)
                @(posedge clk_cfg);
              #1;
              point_check(u, point, cfg_bvalid !== 1'b1, "write answered before its address was seen taken");
              held[u] = 1'b0;
              stop_receive_clock(u, short_stop(point));
            end
          join
          rewrite_if_held(u);
        end else begin
          stop_receive_clock(u, short_stop(point));
          rewrite_held(u);
        end
        stops = stops + 1;
        wait_link(u);
        release_rrdy(u);
        pause_send[1 - u] = 1'b0;

        // the uplink passes frames again, and every held frame arrives
        delivered = frames_delivered[u];
        send_up(u, 20);
        send_down(u, 20);
        start = $realtime;
        while (frames_delivered[u] == delivered && $realtime - start < 40000)
          #100;
        if (frames_delivered[u] == delivered)
          fail($sformatf("no upstream frame on uplink %0d after the restart", u));
        wait_quiet;
        axi_read(16'h0070, lost_after);
        if (lost_after - lost_before > 1)
          fail($sformatf("%0d frames written off at one stop, at most one is in flight", lost_after - lost_before));
        if (!upstream_in_flight(point) && lost_after != lost_before)
          fail($sformatf("FRAMES_LOST rose from %0d to %0d with no upstream frame taken", lost_before, lost_after));
      end
    end

    phase = "end";
    wait_quiet;
    axi_read(16'h0100, value);
    if (value !== 32'h0)
      fail($sformatf("HELD0 %08h at the end", value));
    if (errors == 0 && unknown_samples == 0 && checked_samples > 0 && stops > 0)
      $display("restart_four_state: PASS, %0d stops, %0d output samples known, %0d upstream and %0d downstream frames in order, %0d written off, link reset released within %0d/%0d receive cycles of a restart",
               stops, checked_samples, frames_up, frames_down, frames_lost, restart_worst[0], restart_worst[1]);
    else begin
      report_unknown;
      $display("restart_four_state: FAIL, %0d errors, %0d unknown output samples of %0d, %0d stops",
               errors, unknown_samples, checked_samples, stops);
    end
    $finish;
  end

  // Watchdog
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_us=%f", limit))
      limit = 2000.0;
    #(limit * 1000.0);
    $display("restart_four_state: FAIL, watchdog at %0.0f us (%s)", limit, phase);
    $finish;
  end

endmodule

`default_nettype wire
