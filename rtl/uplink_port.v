// One uplink: receive and transmit paths, their crossings, clock monitor and link control
//
// The port owns every crossing of its uplink, so it also owns their resets. The
// receive group (rx FIFO, received R_RDY count) is cleared by the core reset, the
// uplink's rx reset or a hold from the core, the transmit group (tx FIFO, owed
// R_RDY count, frames-sent count) by the core reset, the tx reset or a hold. The
// uplink half of a group takes the reset port directly, so it is cleared without a
// clock. The core half sees the port only through the uplink half's own reset,
// taken into the core clock by a synchronizer, so every core flop changes in step
// with clk_core. Each half leaves reset through its own reset_sync.
`default_nettype none

module uplink_port #(
  parameter UPLINK_INDEX      = 0,
  parameter UPLINK_FIFO_DEPTH = 48
) (
  // clocks, resets, test
  input  wire        clk_core_root,
  input  wire        clk_up_rx_root,
  input  wire        clk_up_tx_root,
  input  wire        rst_core_n,
  input  wire        rst_up_rx_n,
  input  wire        rst_up_tx_n,
  input  wire        core_rst_n,
  input  wire        test_mode,

  // uplink receive (clk_up_rx_root)
  input  wire [31:0] up_rx_data,
  input  wire [3:0]  up_rx_k,
  input  wire        up_rx_link_active,

  // uplink transmit (clk_up_tx_root)
  output wire [31:0] up_tx_data,
  output wire [3:0]  up_tx_k,
  output wire        up_tx_link_reset,

  // downstream frames to down_buffer
  output wire        down_valid,
  input  wire        down_ready,
  output wire [63:0] down_data,
  output wire        down_sof,
  output wire        down_eof,
  output wire        down_half,
  output wire [3:0]  down_port,
  output wire        down_discard,
  output wire        down_frame_end,
  output wire        down_frame_closing,

  // down_buffer credit interface
  input  wire        rrdy_owed,
  input  wire        rrdy_soon,
  input  wire        room_for_login,
  output wire        uplink_committed,
  output wire        uplink_clear,

  // reverse lookup in core_regs
  output wire        reverse_lookup,
  output wire [8:0]  reverse_lookup_index,
  input  wire        reverse_lookup_grant,
  input  wire [31:0] reverse_lookup_entry,

  // registers
  input  wire [15:0] prefix,
  input  wire [7:0]  transmit_credit,
  input  wire        tables_ready,
  output wire        uplink_up,
  output wire        link_reset_requested,
  output wire        clock_present,
  output wire [7:0]  credit,
  output wire        up_event,
  output wire        down_event,
  output wire        count_sent,
  output wire        count_down_frames,
  output wire        count_down_crc,
  output wire        count_down_lookup,
  output wire        count_down_aborted,

  // transmit FIFO write from up_egress
  input  wire        tx_valid,
  input  wire [31:0] tx_data,
  input  wire [3:0]  tx_k,
  output wire        tx_ready,

  // scheduler, egress and remap_controller
  output wire        credit_available,
  input  wire        credit_take,
  input  wire        credit_return,
  output wire        frame_sent,
  output wire        uplink_down,
  output wire        transmit_flushed
);

  localparam LEVEL_WIDTH = (2 * UPLINK_FIFO_DEPTH > 64) ? 7 : ((2 * UPLINK_FIFO_DEPTH > 32) ? 6 : 5);

  wire rx_hold;
  wire tx_hold;
  wire clock_lost;

  // Receive group reset, both halves at once
  wire rx_clear_n;
  wire rx_rst_n;
  wire rx_core_rst_n;
  wire rx_port_rst_n;

  assign rx_clear_n = rst_core_n & rst_up_rx_n & ~rx_hold;

  reset_sync rx_reset (
    .clk       (clk_up_rx_root),
    .rst_in_n  (rx_clear_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  // The core half follows the uplink half's reset, seen in the core clock. That
  // reset stays low for at least one uplink cycle, longer than a core cycle, so
  // even a short pulse on the port reaches the core.
  wire rx_uplink_running;
  wire rx_core_clear_n;

  bit_sync #(.WIDTH(1)) rx_uplink_sync (
    .clk   (clk_core_root),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (rx_uplink_running)
  );

  assign rx_core_clear_n = rst_core_n & rx_uplink_running & ~rx_hold;

  reset_sync rx_core_reset (
    .clk       (clk_core_root),
    .rst_in_n  (rx_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (rx_core_rst_n)
  );

  // Link active and clock toggle see the rx reset alone
  reset_sync rx_port_reset (
    .clk       (clk_up_rx_root),
    .rst_in_n  (rst_up_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_port_rst_n)
  );

  // Transmit group reset, both halves at once
  wire tx_clear_n;
  wire tx_rst_n;
  wire tx_core_rst_n;

  assign tx_clear_n = rst_core_n & rst_up_tx_n & ~tx_hold;

  reset_sync tx_reset (
    .clk       (clk_up_tx_root),
    .rst_in_n  (tx_clear_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  wire tx_uplink_running;
  wire tx_core_clear_n;

  bit_sync #(.WIDTH(1)) tx_uplink_sync (
    .clk   (clk_core_root),
    .rst_n (core_rst_n),
    .d     (tx_rst_n),
    .q     (tx_uplink_running)
  );

  assign tx_core_clear_n = rst_core_n & tx_uplink_running & ~tx_hold;

  reset_sync tx_core_reset (
    .clk       (clk_core_root),
    .rst_in_n  (tx_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (tx_core_rst_n)
  );

  // Receive path
  wire        rx_write_valid;
  wire [33:0] rx_write_data;
  wire        rx_write_ready;
  wire        rx_write_active;
  wire        rx_link_active;
  wire        rx_clock_toggle;
  wire [3:0]  rrdy_code;

  uplink_rx receiver (
    .clk            (clk_up_rx_root),
    .rst_n          (rx_rst_n),
    .port_rst_n     (rx_port_rst_n),
    .rx_data        (up_rx_data),
    .rx_k           (up_rx_k),
    .rx_link_active (up_rx_link_active),
    .fifo_valid     (rx_write_valid),
    .fifo_data      (rx_write_data),
    .fifo_ready     (rx_write_ready),
    .fifo_active    (rx_write_active),
    .link_active    (rx_link_active),
    .clock_toggle   (rx_clock_toggle),
    .rrdy_code      (rrdy_code)
  );

  wire        rx_read_valid;
  wire [33:0] rx_read_data;
  wire        rx_read_take;
  wire        rx_running;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [LEVEL_WIDTH-1:0] rx_read_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(
    .DEPTH             (UPLINK_FIFO_DEPTH),
    .WIDTH             (34),
    .WRITE_CODE_STAGES (3)
  ) rx_fifo (
    .test_mode    (test_mode),
    .write_clk    (clk_up_rx_root),
    .write_rst_n  (rx_rst_n),
    .write_valid  (rx_write_valid),
    .write_data   (rx_write_data),
    .write_ready  (rx_write_ready),
    .write_active (rx_write_active),
    .read_clk     (clk_core_root),
    .read_rst_n   (rx_core_rst_n),
    .read_valid   (rx_read_valid),
    .read_data    (rx_read_data),
    .read_take    (rx_read_take),
    .read_active  (rx_running),
    .read_level   (rx_read_level)
  );

  down_ingress #(
    .UPLINK_INDEX (UPLINK_INDEX)
  ) ingress (
    .clk                  (clk_core_root),
    .rst_n                (core_rst_n),
    .clear                (~rx_running),
    .fifo_valid           (rx_read_valid),
    .fifo_data            (rx_read_data),
    .fifo_take            (rx_read_take),
    .reverse_lookup       (reverse_lookup),
    .reverse_lookup_index (reverse_lookup_index),
    .reverse_lookup_grant (reverse_lookup_grant),
    .reverse_lookup_entry (reverse_lookup_entry),
    .prefix               (prefix),
    .tables_ready         (tables_ready),
    .down_valid           (down_valid),
    .down_ready           (down_ready),
    .down_data            (down_data),
    .down_sof             (down_sof),
    .down_eof             (down_eof),
    .down_half            (down_half),
    .down_port            (down_port),
    .down_discard         (down_discard),
    .down_frame_end       (down_frame_end),
    .down_frame_closing   (down_frame_closing),
    .count_down_frames    (count_down_frames),
    .count_down_crc       (count_down_crc),
    .count_down_lookup    (count_down_lookup),
    .count_down_aborted   (count_down_aborted)
  );

  clock_monitor monitor (
    .clk          (clk_core_root),
    .rst_n        (core_rst_n),
    .clock_toggle (rx_clock_toggle),
    .clock_lost   (clock_lost)
  );

  // Control
  wire       tx_running;
  wire       link_release;
  wire [5:0] owed_code;
  wire [3:0] sent_code;

  uplink_control control (
    .clk                  (clk_core_root),
    .rst_n                (core_rst_n),
    .rx_core_rst_n        (rx_core_rst_n),
    .tx_core_rst_n        (tx_core_rst_n),
    .link_active          (rx_link_active),
    .clock_lost           (clock_lost),
    .rx_running           (rx_running),
    .tx_running           (tx_running),
    .tx_link_reset        (up_tx_link_reset),
    .room_for_login       (room_for_login),
    .tables_ready         (tables_ready),
    .rrdy_code            (rrdy_code),
    .sent_code            (sent_code),
    .rx_hold              (rx_hold),
    .tx_hold              (tx_hold),
    .link_release         (link_release),
    .rrdy_owed            (rrdy_owed),
    .owed_code            (owed_code),
    .transmit_credit      (transmit_credit),
    .credit_take          (credit_take),
    .credit_return        (credit_return),
    .credit               (credit),
    .credit_available     (credit_available),
    .uplink_up            (uplink_up),
    .link_reset_requested (link_reset_requested),
    .clock_present        (clock_present),
    .up_event             (up_event),
    .down_event           (down_event),
    .frame_sent           (frame_sent),
    .transmit_flushed     (transmit_flushed),
    .uplink_committed     (uplink_committed),
    .uplink_clear         (uplink_clear)
  );

  assign uplink_down = down_event;
  assign count_sent = frame_sent;

  // Transmit path; the egress is stopped while a link reset is requested
  wire        tx_write_ready;
  wire        tx_read_valid;
  wire [35:0] tx_read_data;
  wire        tx_read_take;
  /* verilator lint_off UNUSEDSIGNAL */
  wire        tx_read_active;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [LEVEL_WIDTH-1:0] tx_read_level;

  assign tx_ready = tx_write_ready & link_release;

  async_fifo #(
    .DEPTH            (UPLINK_FIFO_DEPTH),
    .WIDTH            (36),
    .READ_CODE_STAGES (3)
  ) tx_fifo (
    .test_mode    (test_mode),
    .write_clk    (clk_core_root),
    .write_rst_n  (tx_core_rst_n),
    .write_valid  (tx_valid & link_release),
    .write_data   ({tx_k, tx_data}),
    .write_ready  (tx_write_ready),
    .write_active (tx_running),
    .read_clk     (clk_up_tx_root),
    .read_rst_n   (tx_rst_n),
    .read_valid   (tx_read_valid),
    .read_data    (tx_read_data),
    .read_take    (tx_read_take),
    .read_active  (tx_read_active),
    .read_level   (tx_read_level)
  );

  uplink_tx #(
    .LEVEL_WIDTH (LEVEL_WIDTH)
  ) transmitter (
    .clk           (clk_up_tx_root),
    .rst_n         (tx_rst_n),
    .fifo_valid    (tx_read_valid),
    .fifo_data     (tx_read_data),
    .fifo_take     (tx_read_take),
    .fifo_level    (tx_read_level),
    .link_release  (link_release),
    .rrdy_soon     (rrdy_soon),
    .owed_code     (owed_code),
    .sent_code     (sent_code),
    .tx_data       (up_tx_data),
    .tx_k          (up_tx_k),
    .tx_link_reset (up_tx_link_reset)
  );

endmodule

`default_nettype wire
