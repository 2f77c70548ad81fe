// N_Port virtualization gateway between 16 server ports and two uplinks
`default_nettype none

module npv_gateway #(
  parameter UPLINK_FIFO_DEPTH = 48
) (
  // clocks and resets
  input  wire         clk_core,
  input  wire         clk_cfg,
  input  wire         clk_up0_rx,
  input  wire         clk_up1_rx,
  input  wire         clk_up_tx,
  input  wire         clk_scan,
  input  wire         rst_core_n,
  input  wire         rst_cfg_n,
  input  wire         rst_up0_rx_n,
  input  wire         rst_up1_rx_n,
  input  wire         rst_up_tx_n,

  // test
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [23:0]  scan_in,
  output wire [23:0]  scan_out,

  // server in
  input  wire         srv_in_valid,
  output wire         srv_in_ready,
  input  wire [63:0]  srv_in_data,
  input  wire         srv_in_sof,
  input  wire         srv_in_eof,
  input  wire         srv_in_half,
  input  wire [3:0]   srv_in_port,
  output wire [15:0]  srv_in_port_ready,

  // server out
  output wire         srv_out_valid,
  input  wire         srv_out_ready,
  output wire [63:0]  srv_out_data,
  output wire         srv_out_sof,
  output wire         srv_out_eof,
  output wire         srv_out_half,
  output wire [3:0]   srv_out_port,

  // uplink 0
  input  wire [31:0]  up0_rx_data,
  input  wire [3:0]   up0_rx_k,
  input  wire         up0_rx_link_active,
  output wire [31:0]  up0_tx_data,
  output wire [3:0]   up0_tx_k,
  output wire         up0_tx_link_reset,

  // uplink 1
  input  wire [31:0]  up1_rx_data,
  input  wire [3:0]   up1_rx_k,
  input  wire         up1_rx_link_active,
  output wire [31:0]  up1_tx_data,
  output wire [3:0]   up1_tx_k,
  output wire         up1_tx_link_reset,

  // configuration
  input  wire         cfg_awvalid,
  output wire         cfg_awready,
  input  wire [15:0]  cfg_awaddr,
  input  wire         cfg_wvalid,
  output wire         cfg_wready,
  input  wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_wstrb,
  output wire         cfg_bvalid,
  input  wire         cfg_bready,
  output wire [1:0]   cfg_bresp,
  input  wire         cfg_arvalid,
  output wire         cfg_arready,
  input  wire [15:0]  cfg_araddr,
  output wire         cfg_rvalid,
  input  wire         cfg_rready,
  output wire [31:0]  cfg_rdata,
  output wire [1:0]   cfg_rresp,
  output wire         cfg_irq
);

  // Scan chains are stitched by the flow
  assign scan_out = 24'd0;

  // Clock roots
  wire clk_core_root;
  wire clk_cfg_root;
  wire clk_up0_rx_root;
  wire clk_up1_rx_root;
  wire clk_up_tx_root;

  clock_mux core_clock_mux (
    .clk_functional (clk_core),
    .clk_scan       (clk_scan),
    .select         (test_mode),
    .clk_out        (clk_core_root)
  );

  clock_mux cfg_clock_mux (
    .clk_functional (clk_cfg),
    .clk_scan       (clk_scan),
    .select         (test_mode),
    .clk_out        (clk_cfg_root)
  );

  clock_mux up0_rx_clock_mux (
    .clk_functional (clk_up0_rx),
    .clk_scan       (clk_scan),
    .select         (test_mode),
    .clk_out        (clk_up0_rx_root)
  );

  clock_mux up1_rx_clock_mux (
    .clk_functional (clk_up1_rx),
    .clk_scan       (clk_scan),
    .select         (test_mode),
    .clk_out        (clk_up1_rx_root)
  );

  clock_mux up_tx_clock_mux (
    .clk_functional (clk_up_tx),
    .clk_scan       (clk_scan),
    .select         (test_mode),
    .clk_out        (clk_up_tx_root)
  );

  // Core and cfg resets
  wire core_rst_n;
  wire cfg_rst_n;

  reset_sync core_reset_sync (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync cfg_reset_sync (
    .clk       (clk_cfg_root),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // Registers and tables
  wire          tables_ready;
  wire [15:0]   prefix;
  wire [7:0]    transmit_credit0;
  wire [7:0]    transmit_credit1;
  wire [255:0]  login_valid;
  wire [255:0]  login_uplink;
  wire [1023:0] login_port;
  wire [31:0]   port_uplink_used;

  // Uplink status
  wire [1:0]  uplink_up;
  wire [1:0]  link_reset_requested;
  wire [1:0]  clock_present;
  wire [7:0]  credit0;
  wire [7:0]  credit1;
  wire [1:0]  up_event;
  wire [1:0]  down_event;
  wire [1:0]  count_sent;
  wire [1:0]  count_down_frames;
  wire [1:0]  count_down_crc;
  wire [1:0]  count_down_lookup;
  wire [1:0]  count_down_aborted;
  wire [1:0]  credit_available;
  wire [1:0]  credit_take;
  wire [1:0]  credit_return;
  wire [1:0]  outstanding_one;
  wire [1:0]  frame_sent;
  wire [1:0]  uplink_down;
  wire [1:0]  transmit_flushed;

  // Reverse lookup
  wire [1:0]  reverse_lookup;
  wire [8:0]  reverse_lookup_index0;
  wire [8:0]  reverse_lookup_index1;
  wire [1:0]  reverse_lookup_grant;
  wire [31:0] reverse_lookup_entry;

  // Forward lookup
  wire        forward_lookup;
  wire [7:0]  forward_lookup_login;
  wire [31:0] forward_lookup_entry;

  // Remap
  wire         remap_request;
  wire [7:0]   remap_login;
  wire         forward_write;
  wire [7:0]   forward_write_login;
  wire [31:0]  forward_write_entry;
  wire         forward_write_old_valid;
  wire         forward_write_old_uplink;
  wire         forward_write_done;
  wire         forward_write_refused;
  wire [255:0] held;
  wire [255:0] drained;
  wire         drain_event;
  wire [7:0]   frames_lost_add;

  // Upstream counters
  wire        count_up_frames;
  wire        count_up_crc;
  wire        count_up_format;
  wire        count_up_login_ingress;
  wire [1:0]  count_up_login_egress;

  // Configuration handshake
  wire        request;
  wire        request_write;
  wire [15:2] request_address;
  wire [31:0] request_data;
  wire [3:0]  request_strobe;
  wire        acknowledge;
  wire [31:0] response_data;
  wire [1:0]  response_code;
  wire        core_running;
  wire        interrupt;
  wire        core_in_reset;

  wire        access_valid;
  wire        access_write;
  wire [15:2] access_address;
  wire [31:0] access_data;
  wire [3:0]  access_strobe;
  wire        access_done;
  wire [31:0] access_response_data;
  wire [1:0]  access_response_code;

  // Configuration port
  axi_lite_slave cfg_slave (
    .clk                  (clk_cfg_root),
    .rst_n                (cfg_rst_n),
    .core_in_reset        (core_in_reset),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (cfg_wstrb),
    .cfg_bvalid           (cfg_bvalid),
    .cfg_bready           (cfg_bready),
    .cfg_bresp            (cfg_bresp),
    .cfg_arvalid          (cfg_arvalid),
    .cfg_arready          (cfg_arready),
    .cfg_araddr           (cfg_araddr),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rready           (cfg_rready),
    .cfg_rdata            (cfg_rdata),
    .cfg_rresp            (cfg_rresp),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_strobe        (access_strobe),
    .access_done          (access_done),
    .access_response_data (access_response_data),
    .access_response_code (access_response_code)
  );

  cfg_regs cfg_side (
    .clk                  (clk_cfg_root),
    .rst_n                (cfg_rst_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_strobe        (access_strobe),
    .access_done          (access_done),
    .access_response_data (access_response_data),
    .access_response_code (access_response_code),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_strobe       (request_strobe),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .response_code        (response_code),
    .core_running         (core_running),
    .interrupt            (interrupt),
    .core_in_reset        (core_in_reset),
    .cfg_irq              (cfg_irq)
  );

  core_regs registers (
    .clk                   (clk_core_root),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .request_strobe        (request_strobe),
    .acknowledge           (acknowledge),
    .response_data         (response_data),
    .response_code         (response_code),
    .core_running          (core_running),
    .interrupt             (interrupt),
    .uplink_up             (uplink_up),
    .link_reset_requested  (link_reset_requested),
    .clock_present         (clock_present),
    .credit0               (credit0),
    .credit1               (credit1),
    .up_event              (up_event),
    .down_event            (down_event),
    .count_up_frames       (count_up_frames),
    .count_up_crc          (count_up_crc),
    .count_up_format       (count_up_format),
    .count_up_login        ({count_up_login_egress, count_up_login_ingress}),
    .count_sent            (count_sent),
    .count_down_frames     (count_down_frames),
    .count_down_crc        (count_down_crc),
    .count_down_lookup     (count_down_lookup),
    .count_down_aborted    (count_down_aborted),
    .held                  (held),
    .drained               (drained),
    .drain_event           (drain_event),
    .frames_lost_add       (frames_lost_add),
    .remap_request         (remap_request),
    .remap_login           (remap_login),
    .forward_write         (forward_write),
    .forward_write_login   (forward_write_login),
    .forward_write_entry   (forward_write_entry),
    .forward_write_old_valid (forward_write_old_valid),
    .forward_write_old_uplink (forward_write_old_uplink),
    .forward_write_done    (forward_write_done),
    .forward_write_refused (forward_write_refused),
    .prefix                (prefix),
    .transmit_credit0      (transmit_credit0),
    .transmit_credit1      (transmit_credit1),
    .tables_ready          (tables_ready),
    .forward_lookup        (forward_lookup),
    .forward_lookup_login  (forward_lookup_login),
    .forward_lookup_entry  (forward_lookup_entry),
    .reverse_lookup        (reverse_lookup),
    .reverse_lookup_index0 (reverse_lookup_index0),
    .reverse_lookup_index1 (reverse_lookup_index1),
    .reverse_lookup_grant  (reverse_lookup_grant),
    .reverse_lookup_entry  (reverse_lookup_entry),
    .login_valid           (login_valid),
    .login_uplink          (login_uplink),
    .login_port            (login_port),
    .port_uplink_used      (port_uplink_used)
  );

  // Upstream ingress and queues
  wire        frame_start;
  wire        frame_start_uplink;
  wire        frame_waiting;
  wire [3:0]  frame_waiting_port;
  wire        page_request;
  wire [6:0]  page_number;
  wire        enqueue;
  wire [7:0]  enqueue_login;
  wire [6:0]  enqueue_first_page;
  wire [2:0]  enqueue_last_word;
  wire        enqueue_half;
  wire [5:0]  enqueue_pages;
  wire        discard;
  wire [6:0]  discard_first_page;
  wire [6:0]  discard_last_page;
  wire [5:0]  discard_pages;
  wire        queue_ready;
  wire [1:0]  share_room;

  wire        buffer_write_enable;
  wire [9:0]  buffer_write_address;
  wire [63:0] buffer_write_data;

  up_ingress ingress (
    .clk                (clk_core_root),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .srv_in_valid       (srv_in_valid),
    .srv_in_ready       (srv_in_ready),
    .srv_in_data        (srv_in_data),
    .srv_in_sof         (srv_in_sof),
    .srv_in_eof         (srv_in_eof),
    .srv_in_half        (srv_in_half),
    .srv_in_port        (srv_in_port),
    .login_valid        (login_valid),
    .login_uplink       (login_uplink),
    .login_port         (login_port),
    .queue_ready        (queue_ready),
    .share_room         (share_room),
    .frame_waiting      (frame_waiting),
    .frame_waiting_port (frame_waiting_port),
    .frame_start        (frame_start),
    .frame_start_uplink (frame_start_uplink),
    .page_request       (page_request),
    .page_number        (page_number),
    .enqueue            (enqueue),
    .enqueue_login      (enqueue_login),
    .enqueue_first_page (enqueue_first_page),
    .enqueue_last_word  (enqueue_last_word),
    .enqueue_half       (enqueue_half),
    .enqueue_pages      (enqueue_pages),
    .discard            (discard),
    .discard_first_page (discard_first_page),
    .discard_last_page  (discard_last_page),
    .discard_pages      (discard_pages),
    .write_enable       (buffer_write_enable),
    .write_address      (buffer_write_address),
    .write_data         (buffer_write_data),
    .count_up_frames    (count_up_frames),
    .count_up_crc       (count_up_crc),
    .count_up_login     (count_up_login_ingress),
    .count_up_format    (count_up_format)
  );

  // Dequeue
  wire [1:0]   dequeue_request;
  wire [7:0]   dequeue_login;
  wire [255:0] nonempty;
  wire [1:0]   dequeue_valid;
  wire [6:0]   dequeue_first_page;
  wire [2:0]   dequeue_last_word;
  wire         dequeue_half;
  wire [5:0]   dequeue_pages;
  wire         dequeue_share_uplink;
  wire [1:0]   entry_valid;
  wire [1:0]   egress_done;

  // Page links and returns
  wire [6:0]  link_page0;
  wire [6:0]  link_page1;
  wire [6:0]  link_next0;
  wire [6:0]  link_next1;
  wire [1:0]  page_return;
  wire [6:0]  page_return_page0;
  wire [6:0]  page_return_page1;
  wire [1:0]  page_return_uplink;
  wire [1:0]  page_return_accept;

  queue_manager queues (
    .clk                  (clk_core_root),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .tables_ready         (tables_ready),
    .frame_start          (frame_start),
    .frame_start_uplink   (frame_start_uplink),
    .frame_waiting        (frame_waiting),
    .frame_waiting_port   (frame_waiting_port),
    .page_request         (page_request),
    .page_number          (page_number),
    .enqueue              (enqueue),
    .enqueue_login        (enqueue_login),
    .enqueue_first_page   (enqueue_first_page),
    .enqueue_last_word    (enqueue_last_word),
    .enqueue_half         (enqueue_half),
    .enqueue_pages        (enqueue_pages),
    .discard              (discard),
    .discard_first_page   (discard_first_page),
    .discard_last_page    (discard_last_page),
    .discard_pages        (discard_pages),
    .queue_ready          (queue_ready),
    .share_room           (share_room),
    .port_uplink_used     (port_uplink_used),
    .srv_in_port_ready    (srv_in_port_ready),
    .dequeue_request      (dequeue_request),
    .dequeue_login        (dequeue_login),
    .nonempty             (nonempty),
    .dequeue_valid        (dequeue_valid),
    .dequeue_first_page   (dequeue_first_page),
    .dequeue_last_word    (dequeue_last_word),
    .dequeue_half         (dequeue_half),
    .dequeue_pages        (dequeue_pages),
    .dequeue_share_uplink (dequeue_share_uplink),
    .link_page0           (link_page0),
    .link_page1           (link_page1),
    .link_next0           (link_next0),
    .link_next1           (link_next1),
    .page_return          (page_return),
    .page_return_page0    (page_return_page0),
    .page_return_page1    (page_return_page1),
    .page_return_uplink   (page_return_uplink),
    .page_return_accept   (page_return_accept)
  );

  up_scheduler scheduler (
    .clk                  (clk_core_root),
    .rst_n                (core_rst_n),
    .nonempty             (nonempty),
    .held                 (held),
    .login_uplink         (login_uplink),
    .uplink_up            (uplink_up),
    .credit_available     (credit_available),
    .egress_done          (egress_done),
    .dequeue_valid        (dequeue_valid),
    .dequeue_request      (dequeue_request),
    .dequeue_login        (dequeue_login),
    .credit_take          (credit_take),
    .forward_lookup       (forward_lookup),
    .forward_lookup_login (forward_lookup_login),
    .entry_valid          (entry_valid)
  );

  remap_controller remap (
    .clk                   (clk_core_root),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .remap_request         (remap_request),
    .remap_login           (remap_login),
    .forward_write         (forward_write),
    .forward_write_login   (forward_write_login),
    .forward_write_entry   (forward_write_entry),
    .forward_write_old_valid (forward_write_old_valid),
    .forward_write_old_uplink (forward_write_old_uplink),
    .forward_write_done    (forward_write_done),
    .forward_write_refused (forward_write_refused),
    .login_valid           (login_valid),
    .login_uplink          (login_uplink),
    .held                  (held),
    .drained               (drained),
    .drain_event           (drain_event),
    .frames_lost_add       (frames_lost_add),
    .credit_take           (credit_take),
    .credit_return         (credit_return),
    .frame_sent            (frame_sent),
    .uplink_down           (uplink_down),
    .transmit_flushed      (transmit_flushed),
    .outstanding_one       (outstanding_one)
  );

  // Upstream buffer
  wire [1:0]  read_request;
  wire [9:0]  read_address0;
  wire [9:0]  read_address1;
  wire [1:0]  read_grant;
  wire [63:0] read_data;

  upstream_buffer upstream_pages (
    .clk           (clk_core_root),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_request  (read_request),
    .read_address0 (read_address0),
    .read_address1 (read_address1),
    .read_grant    (read_grant),
    .read_data     (read_data)
  );

  // Egress and transmit FIFO writes
  wire        tx_valid0;
  wire [31:0] tx_data0;
  wire [3:0]  tx_k0;
  wire        tx_ready0;
  wire        tx_valid1;
  wire [31:0] tx_data1;
  wire [3:0]  tx_k1;
  wire        tx_ready1;

  up_egress #(
    .UPLINK_INDEX (0)
  ) egress0 (
    .clk                  (clk_core_root),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .dequeue_commit       (dequeue_request[0]),
    .entry_valid          (entry_valid[0]),
    .forward_lookup_entry (forward_lookup_entry),
    .dequeue_valid        (dequeue_valid[0]),
    .dequeue_first_page   (dequeue_first_page),
    .dequeue_last_word    (dequeue_last_word),
    .dequeue_half         (dequeue_half),
    .dequeue_pages        (dequeue_pages),
    .dequeue_share_uplink (dequeue_share_uplink),
    .link_page            (link_page0),
    .link_next            (link_next0),
    .read_request         (read_request[0]),
    .read_address         (read_address0),
    .read_grant           (read_grant[0]),
    .read_data            (read_data),
    .tx_valid             (tx_valid0),
    .tx_data              (tx_data0),
    .tx_k                 (tx_k0),
    .tx_ready             (tx_ready0),
    .uplink_up            (uplink_up[0]),
    .transmit_flushed     (transmit_flushed[0]),
    .credit_return        (credit_return[0]),
    .outstanding_one      (outstanding_one[0]),
    .count_login_error    (count_up_login_egress[0]),
    .page_return          (page_return[0]),
    .page_return_page     (page_return_page0),
    .page_return_uplink   (page_return_uplink[0]),
    .page_return_accept   (page_return_accept[0]),
    .egress_done          (egress_done[0])
  );

  up_egress #(
    .UPLINK_INDEX (1)
  ) egress1 (
    .clk                  (clk_core_root),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .dequeue_commit       (dequeue_request[1]),
    .entry_valid          (entry_valid[1]),
    .forward_lookup_entry (forward_lookup_entry),
    .dequeue_valid        (dequeue_valid[1]),
    .dequeue_first_page   (dequeue_first_page),
    .dequeue_last_word    (dequeue_last_word),
    .dequeue_half         (dequeue_half),
    .dequeue_pages        (dequeue_pages),
    .dequeue_share_uplink (dequeue_share_uplink),
    .link_page            (link_page1),
    .link_next            (link_next1),
    .read_request         (read_request[1]),
    .read_address         (read_address1),
    .read_grant           (read_grant[1]),
    .read_data            (read_data),
    .tx_valid             (tx_valid1),
    .tx_data              (tx_data1),
    .tx_k                 (tx_k1),
    .tx_ready             (tx_ready1),
    .uplink_up            (uplink_up[1]),
    .transmit_flushed     (transmit_flushed[1]),
    .credit_return        (credit_return[1]),
    .outstanding_one      (outstanding_one[1]),
    .count_login_error    (count_up_login_egress[1]),
    .page_return          (page_return[1]),
    .page_return_page     (page_return_page1),
    .page_return_uplink   (page_return_uplink[1]),
    .page_return_accept   (page_return_accept[1]),
    .egress_done          (egress_done[1])
  );

  // Uplinks
  wire [1:0]  down_valid;
  wire [1:0]  down_ready;
  wire [63:0] down_data0;
  wire [63:0] down_data1;
  wire [1:0]  down_sof;
  wire [1:0]  down_eof;
  wire [1:0]  down_half;
  wire [3:0]  down_port0;
  wire [3:0]  down_port1;
  wire [1:0]  down_discard;
  wire [1:0]  down_frame_end;
  wire [1:0]  down_frame_closing;
  wire [1:0]  rrdy_owed;
  wire [1:0]  rrdy_soon;
  wire [1:0]  room_for_login;
  wire [1:0]  uplink_committed;
  wire [1:0]  uplink_clear;

  uplink_port #(
    .UPLINK_INDEX      (0),
    .UPLINK_FIFO_DEPTH (UPLINK_FIFO_DEPTH)
  ) uplink0 (
    .clk_core_root        (clk_core_root),
    .clk_up_rx_root       (clk_up0_rx_root),
    .clk_up_tx_root       (clk_up_tx_root),
    .rst_core_n           (rst_core_n),
    .rst_up_rx_n          (rst_up0_rx_n),
    .rst_up_tx_n          (rst_up_tx_n),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .up_rx_data           (up0_rx_data),
    .up_rx_k              (up0_rx_k),
    .up_rx_link_active    (up0_rx_link_active),
    .up_tx_data           (up0_tx_data),
    .up_tx_k              (up0_tx_k),
    .up_tx_link_reset     (up0_tx_link_reset),
    .down_valid           (down_valid[0]),
    .down_ready           (down_ready[0]),
    .down_data            (down_data0),
    .down_sof             (down_sof[0]),
    .down_eof             (down_eof[0]),
    .down_half            (down_half[0]),
    .down_port            (down_port0),
    .down_discard         (down_discard[0]),
    .down_frame_end       (down_frame_end[0]),
    .down_frame_closing   (down_frame_closing[0]),
    .rrdy_owed            (rrdy_owed[0]),
    .rrdy_soon            (rrdy_soon[0]),
    .room_for_login       (room_for_login[0]),
    .uplink_committed     (uplink_committed[0]),
    .uplink_clear         (uplink_clear[0]),
    .reverse_lookup       (reverse_lookup[0]),
    .reverse_lookup_index (reverse_lookup_index0),
    .reverse_lookup_grant (reverse_lookup_grant[0]),
    .reverse_lookup_entry (reverse_lookup_entry),
    .prefix               (prefix),
    .transmit_credit      (transmit_credit0),
    .tables_ready         (tables_ready),
    .uplink_up            (uplink_up[0]),
    .link_reset_requested (link_reset_requested[0]),
    .clock_present        (clock_present[0]),
    .credit               (credit0),
    .up_event             (up_event[0]),
    .down_event           (down_event[0]),
    .count_sent           (count_sent[0]),
    .count_down_frames    (count_down_frames[0]),
    .count_down_crc       (count_down_crc[0]),
    .count_down_lookup    (count_down_lookup[0]),
    .count_down_aborted   (count_down_aborted[0]),
    .tx_valid             (tx_valid0),
    .tx_data              (tx_data0),
    .tx_k                 (tx_k0),
    .tx_ready             (tx_ready0),
    .credit_available     (credit_available[0]),
    .credit_take          (credit_take[0]),
    .credit_return        (credit_return[0]),
    .frame_sent           (frame_sent[0]),
    .uplink_down          (uplink_down[0]),
    .transmit_flushed     (transmit_flushed[0])
  );

  uplink_port #(
    .UPLINK_INDEX      (1),
    .UPLINK_FIFO_DEPTH (UPLINK_FIFO_DEPTH)
  ) uplink1 (
    .clk_core_root        (clk_core_root),
    .clk_up_rx_root       (clk_up1_rx_root),
    .clk_up_tx_root       (clk_up_tx_root),
    .rst_core_n           (rst_core_n),
    .rst_up_rx_n          (rst_up1_rx_n),
    .rst_up_tx_n          (rst_up_tx_n),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .up_rx_data           (up1_rx_data),
    .up_rx_k              (up1_rx_k),
    .up_rx_link_active    (up1_rx_link_active),
    .up_tx_data           (up1_tx_data),
    .up_tx_k              (up1_tx_k),
    .up_tx_link_reset     (up1_tx_link_reset),
    .down_valid           (down_valid[1]),
    .down_ready           (down_ready[1]),
    .down_data            (down_data1),
    .down_sof             (down_sof[1]),
    .down_eof             (down_eof[1]),
    .down_half            (down_half[1]),
    .down_port            (down_port1),
    .down_discard         (down_discard[1]),
    .down_frame_end       (down_frame_end[1]),
    .down_frame_closing   (down_frame_closing[1]),
    .rrdy_owed            (rrdy_owed[1]),
    .rrdy_soon            (rrdy_soon[1]),
    .room_for_login       (room_for_login[1]),
    .uplink_committed     (uplink_committed[1]),
    .uplink_clear         (uplink_clear[1]),
    .reverse_lookup       (reverse_lookup[1]),
    .reverse_lookup_index (reverse_lookup_index1),
    .reverse_lookup_grant (reverse_lookup_grant[1]),
    .reverse_lookup_entry (reverse_lookup_entry),
    .prefix               (prefix),
    .transmit_credit      (transmit_credit1),
    .tables_ready         (tables_ready),
    .uplink_up            (uplink_up[1]),
    .link_reset_requested (link_reset_requested[1]),
    .clock_present        (clock_present[1]),
    .credit               (credit1),
    .up_event             (up_event[1]),
    .down_event           (down_event[1]),
    .count_sent           (count_sent[1]),
    .count_down_frames    (count_down_frames[1]),
    .count_down_crc       (count_down_crc[1]),
    .count_down_lookup    (count_down_lookup[1]),
    .count_down_aborted   (count_down_aborted[1]),
    .tx_valid             (tx_valid1),
    .tx_data              (tx_data1),
    .tx_k                 (tx_k1),
    .tx_ready             (tx_ready1),
    .credit_available     (credit_available[1]),
    .credit_take          (credit_take[1]),
    .credit_return        (credit_return[1]),
    .frame_sent           (frame_sent[1]),
    .uplink_down          (uplink_down[1]),
    .transmit_flushed     (transmit_flushed[1])
  );

  // Downstream buffer and server out
  down_buffer #(
    .UPLINK_FIFO_DEPTH (UPLINK_FIFO_DEPTH)
  ) downstream (
    .clk              (clk_core_root),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .down_valid       (down_valid),
    .down_ready       (down_ready),
    .down_data0       (down_data0),
    .down_data1       (down_data1),
    .down_sof         (down_sof),
    .down_eof         (down_eof),
    .down_half        (down_half),
    .down_port0       (down_port0),
    .down_port1       (down_port1),
    .down_discard     (down_discard),
    .down_frame_end   (down_frame_end),
    .down_frame_closing (down_frame_closing),
    .uplink_committed (uplink_committed),
    .uplink_clear     (uplink_clear),
    .rrdy_owed        (rrdy_owed),
    .rrdy_soon        (rrdy_soon),
    .room_for_login   (room_for_login),
    .srv_out_valid    (srv_out_valid),
    .srv_out_ready    (srv_out_ready),
    .srv_out_data     (srv_out_data),
    .srv_out_sof      (srv_out_sof),
    .srv_out_eof      (srv_out_eof),
    .srv_out_half     (srv_out_half),
    .srv_out_port     (srv_out_port)
  );

endmodule

`default_nettype wire
