// Core side of the configuration port: registers, counters and address tables.
// A request from the cfg domain is seen through a synchronizer, its command is
// latched, decoded and carried out by a small state machine, and the answer is
// held stable while acknowledge is high. The forward and reverse tables sit in
// SRAM with port 0 for software and the clear walk and port 1 for lookups, and
// the forward table keeps a flop shadow of valid, uplink and server port.
`default_nettype none

module core_regs (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,

  // handshake from cfg
  input  wire          request,
  input  wire          request_write,
  input  wire [15:2]   request_address,
  input  wire [31:0]   request_data,
  input  wire [3:0]    request_strobe,
  output reg           acknowledge,
  output reg  [31:0]   response_data,
  output reg  [1:0]    response_code,
  output reg           core_running,
  output reg           interrupt,

  // uplink status
  input  wire [1:0]    uplink_up,
  input  wire [1:0]    link_reset_requested,
  input  wire [1:0]    clock_present,
  input  wire [7:0]    credit0,
  input  wire [7:0]    credit1,
  input  wire [1:0]    up_event,
  input  wire [1:0]    down_event,

  // counter events
  input  wire          count_up_frames,
  input  wire          count_up_crc,
  input  wire          count_up_format,
  input  wire [2:0]    count_up_login,
  input  wire [1:0]    count_sent,
  input  wire [1:0]    count_down_frames,
  input  wire [1:0]    count_down_crc,
  input  wire [1:0]    count_down_lookup,
  input  wire [1:0]    count_down_aborted,

  // remap controller
  input  wire [255:0]  held,
  input  wire [255:0]  drained,
  input  wire          drain_event,
  input  wire [7:0]    frames_lost_add,
  output reg           remap_request,
  output reg  [7:0]    remap_login,
  output reg           forward_write,
  output wire [7:0]    forward_write_login,
  output wire [31:0]   forward_write_entry,
  output wire          forward_write_old_valid,
  output wire          forward_write_old_uplink,
  input  wire          forward_write_done,
  input  wire          forward_write_refused,

  // settings
  output wire [15:0]   prefix,
  output wire [7:0]    transmit_credit0,
  output wire [7:0]    transmit_credit1,
  output wire          tables_ready,

  // forward lookup
  input  wire          forward_lookup,
  input  wire [7:0]    forward_lookup_login,
  output wire [31:0]   forward_lookup_entry,

  // reverse lookup
  input  wire [1:0]    reverse_lookup,
  input  wire [8:0]    reverse_lookup_index0,
  input  wire [8:0]    reverse_lookup_index1,
  output wire [1:0]    reverse_lookup_grant,
  output wire [31:0]   reverse_lookup_entry,

  // login shadow
  output wire [255:0]  login_valid,
  output wire [255:0]  login_uplink,
  output wire [1023:0] login_port,
  output wire [31:0]   port_uplink_used
);

  localparam [31:0] BLOCK_ID = 32'h4E505631;

  localparam [1:0] RESPONSE_OKAY   = 2'd0;
  localparam [1:0] RESPONSE_SLVERR = 2'd2;
  localparam [1:0] RESPONSE_DECERR = 2'd3;

  localparam [3:0] STATE_IDLE          = 4'd0;
  localparam [3:0] STATE_DECODE        = 4'd1;
  localparam [3:0] STATE_EXECUTE       = 4'd2;
  localparam [3:0] STATE_COMBINE       = 4'd3;
  localparam [3:0] STATE_DECIDE        = 4'd4;
  localparam [3:0] STATE_WRITE_WAIT    = 4'd5;
  localparam [3:0] STATE_TABLE_READ    = 4'd6;
  localparam [3:0] STATE_TABLE_WAIT    = 4'd7;
  localparam [3:0] STATE_TABLE_CAPTURE = 4'd8;
  localparam [3:0] STATE_ACKNOWLEDGE   = 4'd9;

  localparam COUNTERS = 13;

  // Request synchronizer
  wire request_seen;

  bit_sync #(.WIDTH(1)) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Table clear walk
  reg       walk_active;
  reg [8:0] walk_address;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_address <= 9'd0;
    end else if (walk_active) begin
      walk_address <= walk_address + 9'd1;
      if (walk_address == 9'd511) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign tables_ready = ~walk_active;

  // Command
  reg  [3:0]  state;
  reg         command_write;
  reg  [15:2] command_address;
  reg  [31:0] command_data;
  reg  [3:0]  command_strobe;

  wire command_load;
  assign command_load = (state == STATE_IDLE) & request_seen;

  // The cfg side holds these stable while request is high, and request has
  // passed two synchronizer flops before they are sampled here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= 14'd0;
      command_data <= 32'd0;
      command_strobe <= 4'd0;
    end else if (command_load) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
      command_strobe <= request_strobe;
    end
  end

  // Address decode
  reg       select_low;
  reg       select_counter;
  reg       select_held;
  reg       select_drained;
  reg       select_forward;
  reg       select_reverse;
  reg       mapped;
  reg       strobe_full;

  wire low_hit;
  wire counter_hit;
  wire vector_hit;
  wire forward_hit;
  wire reverse_hit;
  assign low_hit = (command_address[15:5] == 11'd0) & (command_address[4:2] != 3'd7);
  assign counter_hit = (command_address[15:6] == 10'd1) & (command_address[5:2] < COUNTERS);
  assign vector_hit = command_address[15:6] == 10'd4;
  assign forward_hit = command_address[15:10] == 6'b000100;
  assign reverse_hit = command_address[15:11] == 5'b00100;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_low <= 1'b0;
      select_counter <= 1'b0;
      select_held <= 1'b0;
      select_drained <= 1'b0;
      select_forward <= 1'b0;
      select_reverse <= 1'b0;
      mapped <= 1'b0;
      strobe_full <= 1'b0;
    end else if (state == STATE_DECODE) begin
      select_low <= low_hit;
      select_counter <= counter_hit;
      select_held <= vector_hit & ~command_address[5];
      select_drained <= vector_hit & command_address[5];
      select_forward <= forward_hit;
      select_reverse <= reverse_hit;
      mapped <= low_hit | counter_hit | vector_hit | forward_hit | reverse_hit;
      strobe_full <= &command_strobe;
    end
  end

  wire select_table;
  assign select_table = select_forward | select_reverse;

  // Forward write decision
  wire forward_accepted;
  assign forward_accepted = (state == STATE_DECIDE) & forward_write_done;

  wire forward_refused;
  assign forward_refused = (state == STATE_DECIDE) & forward_write_refused & ~forward_write_done;

  assign forward_write_login = command_address[9:2];
  assign forward_write_entry = command_data;

  // Pending table writes
  reg forward_write_pending;
  reg reverse_write_pending;

  wire forward_conflict;
  wire forward_write_go;
  assign forward_conflict = forward_lookup & (forward_lookup_login == command_address[9:2]);
  assign forward_write_go = forward_write_pending & ~forward_conflict;

  wire       reverse_lookup_enable;
  wire [8:0] reverse_lookup_address;
  wire       reverse_conflict;
  wire       reverse_write_go;
  assign reverse_conflict = reverse_lookup_enable & (reverse_lookup_address == command_address[10:2]);
  assign reverse_write_go = reverse_write_pending & ~reverse_conflict;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_write_pending <= 1'b0;
      reverse_write_pending <= 1'b0;
    end else begin
      if (forward_accepted) begin
        forward_write_pending <= 1'b1;
      end else if (forward_write_go) begin
        forward_write_pending <= 1'b0;
      end
      if ((state == STATE_EXECUTE) & select_reverse & tables_ready & command_write & strobe_full) begin
        reverse_write_pending <= 1'b1;
      end else if (reverse_write_go) begin
        reverse_write_pending <= 1'b0;
      end
    end
  end

  // State machine
  wire table_write_waiting;
  assign table_write_waiting = forward_write_pending | reverse_write_pending;

  reg [3:0] next_state;
  reg       orphaned;

  always @(*) begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (request_seen) begin
          next_state = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        next_state = STATE_EXECUTE;
      end
      STATE_EXECUTE: begin
        if (!select_table) begin
          if (command_write) begin
            next_state = STATE_ACKNOWLEDGE;
          end else begin
            next_state = STATE_COMBINE;
          end
        end else if (!tables_ready) begin
          next_state = STATE_EXECUTE;
        end else if (!command_write) begin
          next_state = STATE_TABLE_READ;
        end else if (!strobe_full) begin
          next_state = STATE_ACKNOWLEDGE;
        end else if (select_forward) begin
          next_state = STATE_TABLE_READ;
        end else begin
          next_state = STATE_WRITE_WAIT;
        end
      end
      STATE_COMBINE: begin
        next_state = STATE_ACKNOWLEDGE;
      end
      STATE_DECIDE: begin
        if (forward_write_done) begin
          next_state = STATE_WRITE_WAIT;
        end else if (forward_write_refused) begin
          next_state = STATE_ACKNOWLEDGE;
        end
      end
      STATE_WRITE_WAIT: begin
        if (!table_write_waiting) begin
          next_state = STATE_ACKNOWLEDGE;
        end
      end
      STATE_TABLE_READ: begin
        next_state = STATE_TABLE_WAIT;
      end
      STATE_TABLE_WAIT: begin
        next_state = STATE_TABLE_CAPTURE;
      end
      STATE_TABLE_CAPTURE: begin
        if (command_write) begin
          next_state = STATE_DECIDE;
        end else begin
          next_state = STATE_ACKNOWLEDGE;
        end
      end
      STATE_ACKNOWLEDGE: begin
        if (!request_seen) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase

    // A request can only fall before its acknowledge through a cfg reset.
    // The access is still carried out, but it is not acknowledged, so that
    // a later request is never answered with its response.
    if ((next_state == STATE_ACKNOWLEDGE) & (state != STATE_ACKNOWLEDGE) & (orphaned | ~request_seen)) begin
      next_state = STATE_IDLE;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphaned <= 1'b0;
    end else if (state == STATE_IDLE) begin
      orphaned <= 1'b0;
    end else if ((state != STATE_ACKNOWLEDGE) & ~request_seen) begin
      orphaned <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      state <= next_state;
      acknowledge <= next_state == STATE_ACKNOWLEDGE;
    end
  end

  // Settings
  reg [15:0] prefix_register;
  reg [15:0] transmit_credit_register;
  reg [5:0]  irq_status;
  reg [5:0]  irq_enable;

  wire register_write;
  assign register_write = (state == STATE_EXECUTE) & command_write & select_low;

  wire [2:0] low_index;
  assign low_index = command_address[4:2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_register <= 16'd0;
      transmit_credit_register <= 16'h0101;
      irq_enable <= 6'd0;
    end else if (register_write) begin
      if ((low_index == 3'd1) & command_strobe[0]) begin
        prefix_register[7:0] <= command_data[7:0];
      end
      if ((low_index == 3'd1) & command_strobe[1]) begin
        prefix_register[15:8] <= command_data[15:8];
      end
      if ((low_index == 3'd2) & command_strobe[0]) begin
        transmit_credit_register[7:0] <= command_data[7:0];
      end
      if ((low_index == 3'd2) & command_strobe[1]) begin
        transmit_credit_register[15:8] <= command_data[15:8];
      end
      if ((low_index == 3'd5) & command_strobe[0]) begin
        irq_enable <= command_data[5:0];
      end
    end
  end

  assign prefix = prefix_register;
  assign transmit_credit0 = transmit_credit_register[7:0];
  assign transmit_credit1 = transmit_credit_register[15:8];

  // Interrupt status
  wire [5:0] irq_set;
  wire [5:0] irq_clear;
  assign irq_set = {forward_refused, up_event[1], up_event[0], down_event[1], down_event[0], drain_event};
  assign irq_clear = command_data[5:0] & {6{register_write & (low_index == 3'd4) & command_strobe[0]}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 6'd0;
      interrupt <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      interrupt <= |(irq_status & irq_enable);
    end
  end

  // Remap request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remap_request <= 1'b0;
      remap_login <= 8'd0;
    end else begin
      remap_request <= register_write & (low_index == 3'd6) & command_strobe[0];
      if (register_write & (low_index == 3'd6)) begin
        remap_login <= command_data[7:0];
      end
    end
  end

  // Forward write request, once the old entry has been read
  wire forward_write_issue;
  assign forward_write_issue = (state == STATE_TABLE_CAPTURE) & command_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_write <= 1'b0;
    end else begin
      forward_write <= forward_write_issue;
    end
  end

  // Counter events, registered before the adders
  reg [8*COUNTERS-1:0] counter_add;
  reg [COUNTERS-1:0]   counter_active;

  wire [8*COUNTERS-1:0] counter_event;
  assign counter_event[7:0] = {7'd0, count_up_frames};
  assign counter_event[15:8] = {7'd0, count_up_crc};
  assign counter_event[23:16] = {6'd0, 2'd0 + count_up_login[0] + count_up_login[1] + count_up_login[2]};
  assign counter_event[31:24] = {7'd0, count_up_format};
  assign counter_event[39:32] = {7'd0, count_sent[0]};
  assign counter_event[47:40] = {7'd0, count_sent[1]};
  assign counter_event[55:48] = {7'd0, count_down_frames[0]};
  assign counter_event[63:56] = {7'd0, count_down_frames[1]};
  assign counter_event[71:64] = {6'd0, 2'd0 + count_down_crc[0] + count_down_crc[1]};
  assign counter_event[79:72] = {6'd0, 2'd0 + count_down_lookup[0] + count_down_lookup[1]};
  assign counter_event[87:80] = {6'd0, 2'd0 + count_down_aborted[0] + count_down_aborted[1]};
  assign counter_event[95:88] = {7'd0, forward_refused};
  assign counter_event[103:96] = frames_lost_add;

  wire [COUNTERS-1:0] counter_event_any;

  genvar event_index;
  generate
    for (event_index = 0; event_index < COUNTERS; event_index = event_index + 1) begin : event_any
      assign counter_event_any[event_index] = |counter_event[8*event_index +: 8];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_add <= {8*COUNTERS{1'b0}};
      counter_active <= {COUNTERS{1'b0}};
    end else begin
      counter_add <= counter_event;
      counter_active <= counter_event_any;
    end
  end

  // Counters, each clocked only when it counts
  wire [32*COUNTERS-1:0] counter_value;

  genvar counter_index;
  generate
    for (counter_index = 0; counter_index < COUNTERS; counter_index = counter_index + 1) begin : counter
      wire counter_clock;
      reg [31:0] count;

      clock_gate gate (
        .clk         (clk),
        .enable      (counter_active[counter_index] | ~rst_n),
        .test_enable (test_mode),
        .gclk        (counter_clock)
      );

      always @(posedge counter_clock or negedge rst_n) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else begin
          count <= count + {24'd0, counter_add[8*counter_index +: 8]};
        end
      end

      assign counter_value[32*counter_index +: 32] = count;
    end
  endgenerate

  // Register read, first stage by group
  reg [31:0] low_read;
  reg [31:0] counter_read;
  reg [31:0] vector_read;

  wire [31:0] status_word;
  assign status_word = {8'd0, credit1, credit0, 1'b0, clock_present[1], clock_present[0], link_reset_requested[1], link_reset_requested[0], uplink_up[1], uplink_up[0], tables_ready};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_read <= 32'd0;
      counter_read <= 32'd0;
      vector_read <= 32'd0;
    end else if (state == STATE_EXECUTE) begin
      case (low_index)
        3'd0: low_read <= BLOCK_ID;
        3'd1: low_read <= {16'd0, prefix_register};
        3'd2: low_read <= {16'd0, transmit_credit_register};
        3'd3: low_read <= status_word;
        3'd4: low_read <= {26'd0, irq_status};
        3'd5: low_read <= {26'd0, irq_enable};
        default: low_read <= 32'd0;
      endcase
      if (command_address[5:2] < COUNTERS) begin
        counter_read <= counter_value[32*command_address[5:2] +: 32];
      end else begin
        counter_read <= 32'd0;
      end
      if (select_drained) begin
        vector_read <= drained[32*command_address[4:2] +: 32];
      end else begin
        vector_read <= held[32*command_address[4:2] +: 32];
      end
    end
  end

  // Forward table
  wire        forward_enable0;
  wire [7:0]  forward_address0;
  wire [31:0] forward_rdata0;
  wire [31:0] table_wdata;

  assign forward_enable0 = walk_active | ((state == STATE_TABLE_READ) & select_forward) | forward_write_go;
  assign forward_address0 = walk_active ? walk_address[7:0] : command_address[9:2];
  assign table_wdata = command_data & {32{~walk_active}};

  sram_256x32 forward_table (
    .clk      (clk),
    .test_mode(test_mode),
    .enable0  (forward_enable0),
    .write0   (walk_active | forward_write_pending),
    .mask0    (4'b1111),
    .address0 (forward_address0),
    .wdata0   (table_wdata),
    .rdata0   (forward_rdata0),
    .enable1  (forward_lookup),
    .address1 (forward_lookup_login),
    .rdata1   (forward_lookup_entry)
  );

  // Reverse table, uplink 0 first
  wire        reverse_enable0;
  wire [8:0]  reverse_address0;
  wire [31:0] reverse_rdata0;

  assign reverse_lookup_grant[0] = tables_ready & reverse_lookup[0];
  assign reverse_lookup_grant[1] = tables_ready & reverse_lookup[1] & ~reverse_lookup[0];
  assign reverse_lookup_enable = |reverse_lookup_grant;
  assign reverse_lookup_address = reverse_lookup[0] ? reverse_lookup_index0 : reverse_lookup_index1;

  assign reverse_enable0 = walk_active | ((state == STATE_TABLE_READ) & select_reverse) | reverse_write_go;
  assign reverse_address0 = walk_active ? walk_address : command_address[10:2];

  sram_512x32 reverse_table (
    .clk      (clk),
    .test_mode(test_mode),
    .enable0  (reverse_enable0),
    .write0   (walk_active | reverse_write_pending),
    .mask0    (4'b1111),
    .address0 (reverse_address0),
    .wdata0   (table_wdata),
    .rdata0   (reverse_rdata0),
    .enable1  (reverse_lookup_enable),
    .address1 (reverse_lookup_address),
    .rdata1   (reverse_lookup_entry)
  );

  // Response
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 32'd0;
      response_code <= RESPONSE_OKAY;
    end else begin
      case (state)
        STATE_EXECUTE: begin
          if (command_write & ~select_table) begin
            response_data <= 32'd0;
            response_code <= mapped ? RESPONSE_OKAY : RESPONSE_DECERR;
          end else if (command_write & tables_ready & ~strobe_full) begin
            response_data <= 32'd0;
            response_code <= RESPONSE_SLVERR;
          end
        end
        STATE_COMBINE: begin
          response_data <= (low_read & {32{select_low}}) | (counter_read & {32{select_counter}}) | (vector_read & {32{select_held | select_drained}});
          response_code <= mapped ? RESPONSE_OKAY : RESPONSE_DECERR;
        end
        STATE_DECIDE: begin
          response_data <= 32'd0;
          response_code <= forward_write_done ? RESPONSE_OKAY : RESPONSE_SLVERR;
        end
        STATE_WRITE_WAIT: begin
          response_data <= 32'd0;
          if (select_reverse) begin
            response_code <= RESPONSE_OKAY;
          end
        end
        STATE_TABLE_CAPTURE: begin
          if (!command_write) begin
            response_data <= select_forward ? forward_rdata0 : reverse_rdata0;
            response_code <= RESPONSE_OKAY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Old entry of the login being written
  reg       old_valid;
  reg       old_uplink;
  reg [3:0] old_port;

  wire [7:0] write_login;
  assign write_login = command_address[9:2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
      old_uplink <= 1'b0;
      old_port <= 4'd0;
    end else if (forward_write_issue) begin
      old_valid <= forward_rdata0[31];
      old_uplink <= forward_rdata0[30];
      old_port <= forward_rdata0[29:26];
    end
  end

  assign forward_write_old_valid = old_valid;
  assign forward_write_old_uplink = old_uplink;

  // Shadow update, one clock gate for each group of 32 logins
  reg [7:0] shadow_group_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_group_write <= 8'd0;
    end else if (forward_accepted) begin
      shadow_group_write <= 8'd1 << write_login[7:5];
    end else begin
      shadow_group_write <= 8'd0;
    end
  end

  genvar group_index;
  generate
    for (group_index = 0; group_index < 8; group_index = group_index + 1) begin : shadow_group
      wire shadow_clock;

      clock_gate gate (
        .clk         (clk),
        .enable      (shadow_group_write[group_index] | ~rst_n),
        .test_enable (test_mode),
        .gclk        (shadow_clock)
      );

      reg [31:0]  valid;
      reg [31:0]  uplink;
      reg [127:0] port;
      integer     member_index;

      always @(posedge shadow_clock or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 32'd0;
          uplink <= 32'd0;
          port <= 128'd0;
        end else begin
          for (member_index = 0; member_index < 32; member_index = member_index + 1) begin
            if (write_login[4:0] == member_index[4:0]) begin
              valid[member_index] <= command_data[31];
              uplink[member_index] <= command_data[30];
              port[4*member_index +: 4] <= command_data[29:26];
            end
          end
        end
      end

      assign login_valid[32*group_index +: 32] = valid;
      assign login_uplink[32*group_index +: 32] = uplink;
      assign login_port[128*group_index +: 128] = port;
    end
  endgenerate

  // Logins for each server port and uplink, kept as counts
  reg [31:0] use_increment;
  reg [31:0] use_decrement;
  reg        use_update;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_increment <= 32'd0;
      use_decrement <= 32'd0;
      use_update <= 1'b0;
    end else begin
      use_update <= forward_accepted;
      if (forward_accepted) begin
        use_increment <= {31'd0, command_data[31]} << {command_data[29:26], command_data[30]};
        use_decrement <= {31'd0, old_valid} << {old_port, old_uplink};
      end
    end
  end

  wire use_clock;

  clock_gate use_gate (
    .clk         (clk),
    .enable      (use_update | ~rst_n),
    .test_enable (test_mode),
    .gclk        (use_clock)
  );

  genvar use_index;
  generate
    for (use_index = 0; use_index < 32; use_index = use_index + 1) begin : use_count
      reg [8:0] logins;

      always @(posedge use_clock or negedge rst_n) begin
        if (!rst_n) begin
          logins <= 9'd0;
        end else begin
          logins <= logins + {8'd0, use_increment[use_index]} - {8'd0, use_decrement[use_index]};
        end
      end

      assign port_uplink_used[use_index] = |logins;
    end
  endgenerate

endmodule

`default_nettype wire
