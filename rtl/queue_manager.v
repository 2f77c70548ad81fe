// Upstream queues: queue table, page lists, page shares and server port admission
//
// Each login's queue is a list of frames, each frame a chain of pages. The queue
// table holds the first page of the oldest and of the newest frame of each login,
// and flops hold the page links, the end of each frame and the link to the next
// frame. Enqueues and dequeues share one read-modify-write pipeline on the table
// (Q0 to Q3), which never starts an operation on a login that is still in it.
// Free pages form one list, taken at its head by the ingress and returned at its
// tail, so a frame's pages are linked in the order they were taken.
`default_nettype none

module queue_manager (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,
  input  wire          tables_ready,

  // up_ingress
  input  wire          frame_start,
  input  wire          frame_start_uplink,
  input  wire          frame_waiting,
  input  wire [3:0]    frame_waiting_port,
  input  wire          page_request,
  output wire [6:0]    page_number,
  input  wire          enqueue,
  input  wire [7:0]    enqueue_login,
  input  wire [6:0]    enqueue_first_page,
  input  wire [2:0]    enqueue_last_word,
  input  wire          enqueue_half,
  input  wire [5:0]    enqueue_pages,
  input  wire          discard,
  input  wire [6:0]    discard_first_page,
  input  wire [6:0]    discard_last_page,
  input  wire [5:0]    discard_pages,
  output reg           queue_ready,
  output reg  [1:0]    share_room,

  // admission
  input  wire [31:0]   port_uplink_used,
  output reg  [15:0]   srv_in_port_ready,

  // up_scheduler
  input  wire [1:0]    dequeue_request,
  input  wire [7:0]    dequeue_login,
  output wire [255:0]  nonempty,

  // up_egress, both
  output reg  [1:0]    dequeue_valid,
  output reg  [6:0]    dequeue_first_page,
  output reg  [2:0]    dequeue_last_word,
  output reg           dequeue_half,
  output reg  [5:0]    dequeue_pages,
  output reg           dequeue_share_uplink,
  input  wire [6:0]    link_page0,
  input  wire [6:0]    link_page1,
  output reg  [6:0]    link_next0,
  output reg  [6:0]    link_next1,
  input  wire [1:0]    page_return,
  input  wire [6:0]    page_return_page0,
  input  wire [6:0]    page_return_page1,
  input  wire [1:0]    page_return_uplink,
  output wire [1:0]    page_return_accept
);

  // Queue table clear walk
  reg [8:0] walk_count;
  wire      walk_active;
  assign walk_active = ~walk_count[8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_count <= 9'd0;
      queue_ready <= 1'b0;
    end else begin
      if (walk_active) begin
        walk_count <= walk_count + 9'd1;
      end
      queue_ready <= ~walk_active & tables_ready;
    end
  end

  // Share reservation of the frame being written
  reg reserve_active;
  reg reserve_uplink;

  // Frame end and next-frame links, indexed by a frame's first page
  reg [10:0] frame_info [0:127];
  reg [6:0]  frame_next [0:127];

  wire info_clock;

  clock_gate info_gate (
    .clk         (clk),
    .enable      (enqueue),
    .test_enable (test_mode),
    .gclk        (info_clock)
  );

  always @(posedge info_clock) begin
    frame_info[enqueue_first_page] <= {reserve_uplink, enqueue_pages, enqueue_half, enqueue_last_word};
  end

  // Request registers
  reg       enqueue_waiting;
  reg [7:0] enqueue_waiting_login;
  reg [6:0] enqueue_waiting_page;
  reg [1:0] dequeue_waiting;
  reg [7:0] dequeue_waiting_login0;
  reg [7:0] dequeue_waiting_login1;
  reg       dequeue_turn;

  // Pipeline stages
  reg       q1_valid;
  reg       q1_enqueue;
  reg       q1_uplink;
  reg [7:0] q1_login;
  reg [6:0] q1_page;
  reg       q2_valid;
  reg       q2_enqueue;
  reg       q2_uplink;
  reg [7:0] q2_login;
  reg [6:0] q2_page;
  reg       q2_nonempty;
  reg        q3_valid;
  reg [7:0]  q3_login;
  reg [13:0] q3_entry;
  reg        q3_write;
  reg        q3_keep;
  reg        q3_link;
  reg [6:0]  q3_link_page;
  reg [6:0]  q3_link_target;

  // Q0: issue, never on a login still in Q1 to Q3
  wire busy_enqueue;
  wire busy_dequeue0;
  wire busy_dequeue1;
  assign busy_enqueue = (q1_valid & (q1_login == enqueue_waiting_login)) | (q2_valid & (q2_login == enqueue_waiting_login)) | (q3_valid & (q3_login == enqueue_waiting_login));
  assign busy_dequeue0 = (q1_valid & (q1_login == dequeue_waiting_login0)) | (q2_valid & (q2_login == dequeue_waiting_login0)) | (q3_valid & (q3_login == dequeue_waiting_login0));
  assign busy_dequeue1 = (q1_valid & (q1_login == dequeue_waiting_login1)) | (q2_valid & (q2_login == dequeue_waiting_login1)) | (q3_valid & (q3_login == dequeue_waiting_login1));

  wire go_enqueue;
  wire go_dequeue0;
  wire go_dequeue1;
  wire issue_dequeue0;
  wire issue_dequeue1;
  wire issue;
  wire [7:0] issue_login;
  assign go_enqueue = enqueue_waiting & ~busy_enqueue;
  assign go_dequeue0 = dequeue_waiting[0] & ~busy_dequeue0;
  assign go_dequeue1 = dequeue_waiting[1] & ~busy_dequeue1;
  assign issue_dequeue0 = ~go_enqueue & go_dequeue0 & (~dequeue_turn | ~go_dequeue1);
  assign issue_dequeue1 = ~go_enqueue & go_dequeue1 & (dequeue_turn | ~go_dequeue0);
  assign issue = go_enqueue | issue_dequeue0 | issue_dequeue1;
  assign issue_login = go_enqueue ? enqueue_waiting_login : issue_dequeue1 ? dequeue_waiting_login1 : dequeue_waiting_login0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_waiting <= 1'b0;
      enqueue_waiting_login <= 8'd0;
      enqueue_waiting_page <= 7'd0;
      dequeue_waiting <= 2'd0;
      dequeue_waiting_login0 <= 8'd0;
      dequeue_waiting_login1 <= 8'd0;
      dequeue_turn <= 1'b0;
    end else begin
      if (enqueue) begin
        enqueue_waiting <= 1'b1;
        enqueue_waiting_login <= enqueue_login;
        enqueue_waiting_page <= enqueue_first_page;
      end else if (go_enqueue) begin
        enqueue_waiting <= 1'b0;
      end
      if (dequeue_request[0]) begin
        dequeue_waiting[0] <= 1'b1;
        dequeue_waiting_login0 <= dequeue_login;
      end else if (issue_dequeue0) begin
        dequeue_waiting[0] <= 1'b0;
      end
      if (dequeue_request[1]) begin
        dequeue_waiting[1] <= 1'b1;
        dequeue_waiting_login1 <= dequeue_login;
      end else if (issue_dequeue1) begin
        dequeue_waiting[1] <= 1'b0;
      end
      if (issue_dequeue0 | issue_dequeue1) begin
        dequeue_turn <= issue_dequeue0;
      end
    end
  end

  // Queue table
  wire [31:0] table_read;
  wire [31:0] table_port0;

  sram_256x32 queue_table (
    .clk       (clk),
    .test_mode (test_mode),
    .enable0   (walk_active | (q3_valid & q3_write)),
    .write0    (1'b1),
    .mask0     (4'b1111),
    .address0  (walk_active ? walk_count[7:0] : q3_login),
    .wdata0    (walk_active ? 32'd0 : {18'd0, q3_entry}),
    .rdata0    (table_port0),
    .enable1   (issue),
    .address1  (issue_login),
    .rdata1    (table_read)
  );

  // Non-empty flags
  reg  [255:0] nonempty_flags;
  wire         nonempty_clock;
  assign nonempty = nonempty_flags;

  clock_gate nonempty_gate (
    .clk         (clk),
    .enable      (q3_valid | ~rst_n),
    .test_enable (test_mode),
    .gclk        (nonempty_clock)
  );

  integer login_index;

  always @(posedge nonempty_clock or negedge rst_n) begin
    if (!rst_n) begin
      nonempty_flags <= 256'd0;
    end else begin
      for (login_index = 0; login_index < 256; login_index = login_index + 1) begin
        if (q3_login == login_index[7:0]) begin
          nonempty_flags[login_index] <= q3_keep;
        end
      end
    end
  end

  // Q2: entry read, new entry and the dequeued frame
  wire [6:0]  head;
  wire [6:0]  tail;
  wire [10:0] head_info;
  wire [6:0]  head_next;
  wire        single;
  assign head = table_read[6:0];
  assign tail = table_read[13:7];
  assign head_info = frame_info[head];
  assign head_next = frame_next[head];
  assign single = head == tail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q1_enqueue <= 1'b0;
      q1_uplink <= 1'b0;
      q1_login <= 8'd0;
      q1_page <= 7'd0;
      q2_valid <= 1'b0;
      q2_enqueue <= 1'b0;
      q2_uplink <= 1'b0;
      q2_login <= 8'd0;
      q2_page <= 7'd0;
      q2_nonempty <= 1'b0;
      q3_valid <= 1'b0;
      q3_login <= 8'd0;
      q3_entry <= 14'd0;
      q3_write <= 1'b0;
      q3_keep <= 1'b0;
      q3_link <= 1'b0;
      q3_link_page <= 7'd0;
      q3_link_target <= 7'd0;
      dequeue_valid <= 2'd0;
      dequeue_first_page <= 7'd0;
      dequeue_last_word <= 3'd0;
      dequeue_half <= 1'b0;
      dequeue_pages <= 6'd0;
      dequeue_share_uplink <= 1'b0;
    end else begin
      q1_valid <= issue;
      q1_enqueue <= go_enqueue;
      q1_uplink <= issue_dequeue1;
      q1_login <= issue_login;
      q1_page <= enqueue_waiting_page;

      q2_valid <= q1_valid;
      q2_enqueue <= q1_enqueue;
      q2_uplink <= q1_uplink;
      q2_login <= q1_login;
      q2_page <= q1_page;
      q2_nonempty <= nonempty_flags[q1_login];

      q3_valid <= q2_valid;
      q3_login <= q2_login;
      if (q2_enqueue) begin
        q3_entry <= {q2_page, q2_nonempty ? head : q2_page};
        q3_write <= 1'b1;
        q3_keep <= 1'b1;
      end else begin
        q3_entry <= {tail, head_next};
        q3_write <= ~single;
        q3_keep <= ~single;
      end
      q3_link <= q2_valid & q2_enqueue & q2_nonempty;
      q3_link_page <= tail;
      q3_link_target <= q2_page;

      dequeue_valid <= {q2_valid & ~q2_enqueue & q2_uplink, q2_valid & ~q2_enqueue & ~q2_uplink};
      if (q2_valid & ~q2_enqueue) begin
        dequeue_first_page <= head;
        dequeue_last_word <= head_info[2:0];
        dequeue_half <= head_info[3];
        dequeue_pages <= head_info[9:4];
        dequeue_share_uplink <= head_info[10];
      end
    end
  end

  // Q3: link behind the login's newest frame
  wire next_clock;

  clock_gate next_gate (
    .clk         (clk),
    .enable      (q3_link),
    .test_enable (test_mode),
    .gclk        (next_clock)
  );

  always @(posedge next_clock) begin
    frame_next[q3_link_page] <= q3_link_target;
  end

  // Page returns: a discard first, then the egresses in turn
  reg  return_turn;
  wire discard_push;
  wire push;
  wire [6:0] push_first;
  wire [6:0] push_last;
  assign discard_push = discard & (discard_pages != 6'd0);
  assign page_return_accept[0] = page_return[0] & ~discard_push & (~page_return[1] | ~return_turn);
  assign page_return_accept[1] = page_return[1] & ~discard_push & (~page_return[0] | return_turn);
  assign push = discard_push | (|page_return_accept);
  assign push_first = discard_push ? discard_first_page : page_return_accept[1] ? page_return_page1 : page_return_page0;
  assign push_last = discard_push ? discard_last_page : page_return_accept[1] ? page_return_page1 : page_return_page0;

  // Free list through the page links
  reg [895:0] page_links;
  reg [6:0]   free_head;
  reg [6:0]   free_tail;
  wire        link_clock;

  assign page_number = free_head;

  clock_gate link_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (test_mode),
    .gclk        (link_clock)
  );

  integer page_index;

  always @(posedge link_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (page_index = 0; page_index < 128; page_index = page_index + 1) begin
        page_links[7*page_index +: 7] <= page_index[6:0] + 7'd1;
      end
    end else begin
      for (page_index = 0; page_index < 128; page_index = page_index + 1) begin
        if (free_tail == page_index[6:0]) begin
          page_links[7*page_index +: 7] <= push_first;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= 7'd0;
      free_tail <= 7'd127;
      return_turn <= 1'b0;
      link_next0 <= 7'd0;
      link_next1 <= 7'd0;
    end else begin
      if (page_request) begin
        free_head <= page_links[7*free_head +: 7];
      end
      if (push) begin
        free_tail <= push_last;
      end
      if (|page_return_accept) begin
        return_turn <= page_return_accept[0];
      end
      link_next0 <= page_links[7*link_page0 +: 7];
      link_next1 <= page_links[7*link_page1 +: 7];
    end
  end

  // Page shares
  wire [15:0] port_uplink_even;
  wire [15:0] port_uplink_odd;

  genvar port;
  generate
    for (port = 0; port < 16; port = port + 1) begin : port_uplinks
      assign port_uplink_even[port] = port_uplink_used[2*port];
      assign port_uplink_odd[port] = port_uplink_used[2*port+1];
    end
  endgenerate

  reg  [5:0] used0;
  reg  [5:0] used1;
  wire       reserve_end;
  wire       return_uplink;
  wire       returning;
  assign reserve_end = (enqueue | discard) & reserve_active;
  assign returning = |page_return_accept;
  assign return_uplink = page_return_accept[1] ? page_return_uplink[1] : page_return_uplink[0];

  wire [6:0] add0;
  wire [6:0] add1;
  wire [6:0] remove0;
  wire [6:0] remove1;
  wire [6:0] used0_next;
  wire [6:0] used1_next;
  assign add0 = ((frame_start & ~frame_start_uplink) ? 7'd34 : 7'd0) + ((enqueue & ~reserve_uplink) ? {1'b0, enqueue_pages} : 7'd0);
  assign add1 = ((frame_start & frame_start_uplink) ? 7'd34 : 7'd0) + ((enqueue & reserve_uplink) ? {1'b0, enqueue_pages} : 7'd0);
  assign remove0 = ((reserve_end & ~reserve_uplink) ? 7'd34 : 7'd0) + {6'd0, returning & ~return_uplink};
  assign remove1 = ((reserve_end & reserve_uplink) ? 7'd34 : 7'd0) + {6'd0, returning & return_uplink};
  assign used0_next = {1'b0, used0} + add0 - remove0;
  assign used1_next = {1'b0, used1} + add1 - remove1;

  // Admission also waits for a frame whose reservation is not yet in used
  wire [1:0] waiting_uplinks;
  wire [1:0] reserving;
  wire [1:0] admit;
  assign waiting_uplinks = {port_uplink_odd[frame_waiting_port], port_uplink_even[frame_waiting_port]} & {2{frame_waiting}};
  assign reserving = {frame_start & frame_start_uplink, frame_start & ~frame_start_uplink};
  assign admit = share_room & ~waiting_uplinks & ~reserving;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used0 <= 6'd0;
      used1 <= 6'd0;
      share_room <= 2'b00;
      reserve_active <= 1'b0;
      reserve_uplink <= 1'b0;
      srv_in_port_ready <= 16'd0;
    end else begin
      used0 <= used0_next[5:0];
      used1 <= used1_next[5:0];
      share_room <= {used1_next <= 7'd26, used0_next <= 7'd26};
      if (frame_start) begin
        reserve_active <= 1'b1;
        reserve_uplink <= frame_start_uplink;
      end else if (reserve_end) begin
        reserve_active <= 1'b0;
      end
      srv_in_port_ready <= {16{queue_ready}} & (~port_uplink_even | {16{admit[0]}}) & (~port_uplink_odd | {16{admit[1]}});
    end
  end

endmodule

`default_nettype wire
