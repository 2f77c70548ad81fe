// Unit bench of uplink_port: each uplink reset asserted across one core period, with a split core edge
`timescale 1ns/1ps
`default_nettype none

module uplink_reset_tb;

  localparam [31:0] IDLE_WORD = 32'hBC95B5B5;
  localparam [3:0]  K_ORDERED = 4'b1000;
  localparam [2:0]  STATE_RUN = 3'd6;

  localparam integer POINTS = 48;
  localparam real    STEP_NS = 0.25;
  localparam real    FIRST_OFFSET_NS = 0.125;
  localparam real    HOLD_NS = 300.0;
  localparam integer RETURN_CYCLES = 400;

  // A D input that changes this close before a core edge, and not because of
  // a core edge, is taken by a flop on one side of the race only
  localparam real SETUP_WINDOW_NS = 1.0;

  // Clocks and resets
  reg clk_core = 1'b0;
  reg clk_up_rx = 1'b0;
  reg clk_up_tx = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_up_rx_n = 1'b0;
  reg rst_up_tx_n = 1'b0;

  always #6.0 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #9.41 clk_up_rx = ~clk_up_rx;
  end

  initial begin
    #7.1;
    forever #9.41 clk_up_tx = ~clk_up_tx;
  end

  wire core_rst_n;

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // Receive PCS in sync, sending IDLE
  wire [31:0] up_rx_data = IDLE_WORD;
  wire [3:0]  up_rx_k = K_ORDERED;
  wire        up_rx_link_active = 1'b1;

  // Port under test
  wire [31:0] up_tx_data;
  wire [3:0]  up_tx_k;
  wire        up_tx_link_reset;
  wire        down_valid;
  wire [63:0] down_data;
  wire        down_sof;
  wire        down_eof;
  wire        down_half;
  wire [3:0]  down_port;
  wire        down_discard;
  wire        down_frame_end;
  wire        down_frame_closing;
  wire        uplink_committed;
  wire        uplink_clear;
  wire        reverse_lookup;
  wire [8:0]  reverse_lookup_index;
  wire        uplink_up;
  wire        link_reset_requested;
  wire        clock_present;
  wire [7:0]  credit;
  wire        up_event;
  wire        down_event;
  wire        count_sent;
  wire        count_down_frames;
  wire        count_down_crc;
  wire        count_down_lookup;
  wire        count_down_aborted;
  wire        tx_ready;
  wire        credit_available;
  wire        frame_sent;
  wire        uplink_down;
  wire        transmit_flushed;

  uplink_port #(
    .UPLINK_INDEX      (0),
    .UPLINK_FIFO_DEPTH (48)
  ) dut (
    .clk_core_root        (clk_core),
    .clk_up_rx_root       (clk_up_rx),
    .clk_up_tx_root       (clk_up_tx),
    .rst_core_n           (rst_core_n),
    .rst_up_rx_n          (rst_up_rx_n),
    .rst_up_tx_n          (rst_up_tx_n),
    .core_rst_n           (core_rst_n),
    .test_mode            (1'b0),
    .up_rx_data           (up_rx_data),
    .up_rx_k              (up_rx_k),
    .up_rx_link_active    (up_rx_link_active),
    .up_tx_data           (up_tx_data),
    .up_tx_k              (up_tx_k),
    .up_tx_link_reset     (up_tx_link_reset),
    .down_valid           (down_valid),
    .down_ready           (1'b1),
    .down_data            (down_data),
    .down_sof             (down_sof),
    .down_eof             (down_eof),
    .down_half            (down_half),
    .down_port            (down_port),
    .down_discard         (down_discard),
    .down_frame_end       (down_frame_end),
    .down_frame_closing   (down_frame_closing),
    .rrdy_owed            (1'b0),
    .rrdy_soon            (1'b0),
    .room_for_login       (1'b1),
    .uplink_committed     (uplink_committed),
    .uplink_clear         (uplink_clear),
    .reverse_lookup       (reverse_lookup),
    .reverse_lookup_index (reverse_lookup_index),
    .reverse_lookup_grant (reverse_lookup),
    .reverse_lookup_entry (32'd0),
    .prefix               (16'd0),
    .transmit_credit      (8'd1),
    .tables_ready         (1'b1),
    .uplink_up            (uplink_up),
    .link_reset_requested (link_reset_requested),
    .clock_present        (clock_present),
    .credit               (credit),
    .up_event             (up_event),
    .down_event           (down_event),
    .count_sent           (count_sent),
    .count_down_frames    (count_down_frames),
    .count_down_crc       (count_down_crc),
    .count_down_lookup    (count_down_lookup),
    .count_down_aborted   (count_down_aborted),
    .tx_valid             (1'b0),
    .tx_data              (32'd0),
    .tx_k                 (4'd0),
    .tx_ready             (tx_ready),
    .credit_available     (credit_available),
    .credit_take          (1'b0),
    .credit_return        (1'b0),
    .frame_sent           (frame_sent),
    .uplink_down          (uplink_down),
    .transmit_flushed     (transmit_flushed)
  );

  // Split edge model
  //
  // When trigger changes between core edges and less than the window before
  // one, that edge takes the change into all of state and request but one, and
  // the one that misses keeps its old value, as a flop does when the clock
  // wins the race. The old value is written back 1 ps after the edge, before
  // any other clock can sample it.
  reg        split_state = 1'b0;
  reg        split_armed = 1'b0;
  integer    split_edges = 0;
  real       core_edge_time = 0.0;
  real       trigger_change_time = -1000.0;
  reg  [2:0] state_before;
  reg        request_before;

  always @(dut.control.trigger) begin
    if ($realtime != core_edge_time) begin
      trigger_change_time = $realtime;
    end
  end

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    if (split_armed && core_rst_n && dut.control.state == STATE_RUN
        && $realtime - trigger_change_time < SETUP_WINDOW_NS) begin
      state_before = dut.control.state;
      request_before = dut.control.request;
      split_edges = split_edges + 1;
      #0.001;
      if (split_state) begin
        dut.control.state[2] = state_before[2];
      end else begin
        dut.control.request = request_before;
      end
    end
  end

  // What one clear did. The request is sampled at core edges, as the core
  // reads it, so that the written-back value of a split edge does not count.
  reg  watching = 1'b0;
  reg  went_down = 1'b0;
  reg  requested = 1'b0;
  reg  held_tx = 1'b0;
  real link_reset_fall = 0.0;
  real request_seen = 0.0;

  always @(negedge uplink_up) begin
    if (watching) begin
      went_down = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (watching && link_reset_requested === 1'b1) begin
      requested = 1'b1;
      request_seen = $realtime;
    end
  end

  always @(negedge up_tx_link_reset) begin
    if (watching) begin
      link_reset_fall = $realtime;
    end
  end

  always @(posedge dut.control.tx_hold) begin
    if (watching) begin
      held_tx = 1'b1;
    end
  end

  // Core reset, then the uplink up and steady
  task bring_up;
    output reg ok;
    integer cycles;
    begin
      rst_core_n = 1'b0;
      rst_up_rx_n = 1'b0;
      rst_up_tx_n = 1'b0;
      #100.0;
      rst_core_n = 1'b1;
      rst_up_rx_n = 1'b1;
      rst_up_tx_n = 1'b1;
      cycles = 0;
      while (!(uplink_up === 1'b1 && up_tx_link_reset === 1'b0) && cycles < RETURN_CYCLES) begin
        @(posedge clk_core);
        cycles = cycles + 1;
      end
      repeat (20) @(posedge clk_core);
      ok = (uplink_up === 1'b1 && up_tx_link_reset === 1'b0 && link_reset_requested === 1'b0);
    end
  endtask

  // One clear at one point of the core period
  integer points = 0;
  integer failures = 0;
  reg [8*160-1:0] first_failure = "";

  task clear_point;
    input integer tx_port;
    input integer state_race;
    input real offset;
    reg [8*24-1:0]  port_name;
    reg [8*16-1:0]  race_name;
    reg [8*100-1:0] reason;
    integer cycles;
    integer splits_before;
    reg ok;
    begin
      port_name = tx_port ? "rst_up_tx_n" : "rst_up_rx_n";
      race_name = state_race ? "state[2]" : "request";
      reason = "";
      split_state = state_race;
      splits_before = split_edges;
      went_down = 1'b0;
      requested = 1'b0;
      held_tx = 1'b0;
      link_reset_fall = 0.0;
      request_seen = 0.0;

      // Assert at the point, hold, release
      @(posedge clk_core);
      watching = 1'b1;
      split_armed = 1'b1;
      #(offset);
      if (tx_port) begin
        rst_up_tx_n = 1'b0;
      end else begin
        rst_up_rx_n = 1'b0;
      end
      #(HOLD_NS);
      rst_up_rx_n = 1'b1;
      rst_up_tx_n = 1'b1;

      // The uplink must come back as in Uplink operation
      cycles = 0;
      while (!(uplink_up === 1'b1 && up_tx_link_reset === 1'b0 && link_reset_requested === 1'b0)
             && cycles < RETURN_CYCLES) begin
        @(posedge clk_core);
        cycles = cycles + 1;
      end
      split_armed = 1'b0;
      watching = 1'b0;

      if (uplink_up !== 1'b1) begin
        $sformat(reason, "uplink_up low %0d cycles after release, state %0d, request %b",
                 RETURN_CYCLES, dut.control.state, dut.control.request);
      end else if (up_tx_link_reset !== 1'b0) begin
        $sformat(reason, "up_tx_link_reset high %0d cycles after release", RETURN_CYCLES);
      end else if (link_reset_requested !== 1'b0) begin
        $sformat(reason, "link reset still requested %0d cycles after release", RETURN_CYCLES);
      end else if (!went_down) begin
        reason = "uplink_up never fell";
      end else if (!requested) begin
        reason = "no link reset requested, uplink_committed never fell";
      end else if (!held_tx) begin
        reason = "clear sequence skipped the transmit hold";
      end else if (link_reset_fall < request_seen) begin
        reason = "up_tx_link_reset fell before the request was withdrawn";
      end

      points = points + 1;
      ok = (reason == "");
      $display("uplink_reset_tb: %0s %0s race, %6.3f ns after the core edge, %0d split edges: %0s%0s%0s",
               port_name, race_name, offset, split_edges - splits_before,
               ok ? "PASS" : "FAIL", ok ? "" : ", ", reason);
      if (!ok) begin
        if (failures == 0) begin
          $sformat(first_failure, "first %0s %0s race at %0.3f ns, %0s", port_name, race_name, offset, reason);
        end
        failures = failures + 1;
        bring_up(ok);
        if (!ok) begin
          $display("uplink_reset_tb: FAIL, uplink not up after a core reset");
          $finish;
        end
      end else begin
        repeat (20) @(posedge clk_core);
      end
    end
  endtask

  // Sweeps: each port alone, each side of the race
  integer tx_port;
  integer state_race;
  integer point;
  reg     up_ok;

  initial begin
    bring_up(up_ok);
    if (!up_ok) begin
      $display("uplink_reset_tb: FAIL, uplink not up after the first reset");
      $finish;
    end

    for (tx_port = 0; tx_port < 2; tx_port = tx_port + 1) begin
      for (state_race = 0; state_race < 2; state_race = state_race + 1) begin
        for (point = 0; point < POINTS; point = point + 1) begin
          clear_point(tx_port, state_race, FIRST_OFFSET_NS + STEP_NS * point);
        end
      end
    end

    if (failures == 0) begin
      $display("uplink_reset_tb: PASS, %0d points, %0d split edges", points, split_edges);
    end else begin
      $display("uplink_reset_tb: FAIL, %0d of %0d points, %0d split edges, %0s",
               failures, points, split_edges, first_failure);
    end
    $finish;
  end

endmodule

`default_nettype wire
