// Upstream ingress: server stream to upstream buffer pages
//
// Words from srv_in pass a two-entry skid register into stage A, where framing,
// the CRC check and the page writes happen. The login in S_ID is checked against
// the forward table shadow two cycles after header word 1, and a good login
// reserves 34 pages of its uplink's share or stalls stage A until the share has
// room. Until then the open frame holds the shares of every uplink its port uses.
// At EOF the frame is handed to the queue manager or discarded.
`default_nettype none

module up_ingress (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,

  // server in
  input  wire          srv_in_valid,
  output reg           srv_in_ready,
  input  wire [63:0]   srv_in_data,
  input  wire          srv_in_sof,
  input  wire          srv_in_eof,
  input  wire          srv_in_half,
  input  wire [3:0]    srv_in_port,

  // login shadow
  input  wire [255:0]  login_valid,
  input  wire [255:0]  login_uplink,
  input  wire [1023:0] login_port,

  // queue manager
  input  wire          queue_ready,
  input  wire [1:0]    share_room,
  output wire          frame_waiting,
  output wire [3:0]    frame_waiting_port,
  output reg           frame_start,
  output reg           frame_start_uplink,
  output wire          page_request,
  input  wire [6:0]    page_number,
  output reg           enqueue,
  output reg  [7:0]    enqueue_login,
  output reg  [6:0]    enqueue_first_page,
  output reg  [2:0]    enqueue_last_word,
  output reg           enqueue_half,
  output reg  [5:0]    enqueue_pages,
  output reg           discard,
  output reg  [6:0]    discard_first_page,
  output reg  [6:0]    discard_last_page,
  output reg  [5:0]    discard_pages,

  // upstream buffer write
  output reg           write_enable,
  output reg  [9:0]    write_address,
  output reg  [63:0]   write_data,

  // counters
  output reg           count_up_frames,
  output reg           count_up_crc,
  output reg           count_up_login,
  output reg           count_up_format
);

  // Skid register
  reg        skid_valid;
  reg [63:0] skid_data;
  reg        skid_sof;
  reg        skid_eof;
  reg        skid_half;
  reg [3:0]  skid_port;

  // Stage A
  reg        a_valid;
  reg [63:0] a_data;
  reg        a_sof;
  reg        a_eof;
  reg        a_half;
  reg [3:0]  a_port;

  wire stall;
  wire take;
  wire accept;
  wire a_load;
  wire skid_load;

  assign take = a_valid & ~stall;
  assign accept = srv_in_valid & srv_in_ready;
  assign a_load = (~a_valid | take) & (skid_valid | accept);
  assign skid_load = a_valid & ~take & accept;

  wire skid_valid_next;
  assign skid_valid_next = skid_load | (skid_valid & a_valid & ~take);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      a_valid <= 1'b0;
      srv_in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (~a_valid | take) begin
        a_valid <= skid_valid | accept;
      end
      srv_in_ready <= ~skid_valid_next & queue_ready;
    end
  end

  // Word registers load through clock gates
  wire skid_clock;
  wire a_clock;

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (test_mode),
    .gclk        (skid_clock)
  );

  clock_gate a_gate (
    .clk         (clk),
    .enable      (a_load | ~rst_n),
    .test_enable (test_mode),
    .gclk        (a_clock)
  );

  always @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 64'd0;
      skid_sof <= 1'b0;
      skid_eof <= 1'b0;
      skid_half <= 1'b0;
      skid_port <= 4'd0;
    end else begin
      skid_data <= srv_in_data;
      skid_sof <= srv_in_sof;
      skid_eof <= srv_in_eof;
      skid_half <= srv_in_half;
      skid_port <= srv_in_port;
    end
  end

  always @(posedge a_clock or negedge rst_n) begin
    if (!rst_n) begin
      a_data <= 64'd0;
      a_sof <= 1'b0;
      a_eof <= 1'b0;
      a_half <= 1'b0;
      a_port <= 4'd0;
    end else if (skid_valid) begin
      a_data <= skid_data;
      a_sof <= skid_sof;
      a_eof <= skid_eof;
      a_half <= skid_half;
      a_port <= skid_port;
    end else begin
      a_data <= srv_in_data;
      a_sof <= srv_in_sof;
      a_eof <= srv_in_eof;
      a_half <= srv_in_half;
      a_port <= srv_in_port;
    end
  end

  // Frame state
  reg       in_frame;
  reg [8:0] word_index;
  reg       too_long;
  reg       login_failed;
  reg       reserved;
  reg [3:0] frame_port;
  reg [7:0] frame_login;
  reg [6:0] first_page;
  reg [6:0] current_page;
  reg [5:0] page_count;
  reg       spare_valid;
  reg [6:0] spare_page;

  // Word classes in stage A
  wire take_sof;
  wire take_word;
  wire take_outside;
  wire take_eof;
  wire frame_ending;
  // Stage A never stalls on a SOF or EOF word, so those words are taken
  // without waiting for the share check and stay off the share_room path.
  assign take_sof = a_valid & a_sof;
  assign take_word = take & ~a_sof & in_frame;
  assign take_outside = take & ~a_sof & ~in_frame;
  assign take_eof = a_valid & ~a_sof & a_eof & in_frame;
  assign frame_ending = (take_sof & in_frame) | take_eof;

  wire [2:0] word_slot;
  assign word_slot = a_sof ? 3'd0 : word_index[2:0];

  // Login check pipeline
  reg       lookup_valid;
  reg       check_valid;
  reg       check_ok;
  reg       check_uplink;

  // A short frame may end while its check is pending, and then no decision is made.
  wire boundary;
  wire decide;
  wire decide_start;
  wire decide_fail;
  assign boundary = a_valid & (a_sof | a_eof);
  assign decide = check_valid & ~boundary;
  assign decide_start = decide & check_ok & share_room[check_uplink];
  assign decide_fail = decide & ~check_ok;
  assign stall = decide & check_ok & ~share_room[check_uplink];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      check_valid <= 1'b0;
      check_ok <= 1'b0;
      check_uplink <= 1'b0;
    end else begin
      lookup_valid <= take_word & ~a_eof & (word_index == 9'd1);
      if (lookup_valid & ~frame_ending & ~take_sof) begin
        check_valid <= 1'b1;
        check_ok <= login_valid[frame_login] & (login_port[4*frame_login +: 4] == frame_port);
        check_uplink <= login_uplink[frame_login];
      end else if (decide_start | decide_fail | frame_ending | take_sof) begin
        check_valid <= 1'b0;
      end
    end
  end

  // A frame taken but not yet reserved still counts against its port's uplinks,
  // so srv_in_port_ready shows it by the cycle after its EOF
  assign frame_waiting = in_frame & ~reserved & ~login_failed;
  assign frame_waiting_port = frame_port;

  // Frame end
  wire       length_ok;
  wire       crc_ok;
  wire       format_error;
  wire       frame_good;
  wire       end_failed;
  wire       keep_page;
  wire       return_pages;
  assign length_ok = take_eof & ~too_long & (word_index >= 9'd4) & (word_index <= 9'd268) & ~((word_index == 9'd268) & ~a_half);
  assign format_error = ~length_ok;
  assign frame_good = take_eof & length_ok & ~login_failed & reserved & crc_ok;
  assign end_failed = frame_ending & ~frame_good;

  // Page for the word in A
  wire       open_word;
  wire       sof_page;
  wire       eof_page;
  wire       writing;
  wire       need_page;
  wire       use_kept;
  wire       use_spare;
  wire [6:0] word_page;
  wire [5:0] end_pages;
  wire [6:0] end_last_page;
  assign open_word = ~login_failed & ~too_long & (word_index != 9'd269);
  assign sof_page = take_sof & ~a_eof;
  assign writing = sof_page | (take_word & open_word & ~decide_fail);
  assign need_page = writing & (word_slot == 3'd0);

  // Page counts at the end of a frame, formed apart from the stall. An EOF
  // word is never stalled and never meets a decision.
  assign eof_page = take_eof & open_word & (word_index[2:0] == 3'd0);
  assign end_pages = page_count + {5'd0, eof_page};
  assign end_last_page = eof_page ? page_number : current_page;
  assign keep_page = end_failed & (end_pages == 6'd1);
  assign return_pages = end_failed & (end_pages >= 6'd2);

  // A SOF inside an open frame fails that frame, and it keeps its only page
  assign use_kept = sof_page & in_frame & (page_count == 6'd1);
  assign use_spare = sof_page & spare_valid;
  assign page_request = need_page & ~use_kept & ~use_spare;
  assign word_page = ~need_page ? current_page : use_kept ? first_page : use_spare ? spare_page : page_number;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      word_index <= 9'd0;
      too_long <= 1'b0;
      login_failed <= 1'b0;
      reserved <= 1'b0;
      frame_port <= 4'd0;
      frame_login <= 8'd0;
      first_page <= 7'd0;
      current_page <= 7'd0;
      page_count <= 6'd0;
      spare_valid <= 1'b0;
      spare_page <= 7'd0;
    end else begin
      if (take_sof) begin
        in_frame <= ~a_eof;
        word_index <= 9'd1;
        too_long <= 1'b0;
        login_failed <= 1'b0;
        reserved <= 1'b0;
        frame_port <= a_port;
        page_count <= {5'd0, ~a_eof};
        if (~a_eof) begin
          first_page <= word_page;
          current_page <= word_page;
        end
      end else if (take_word) begin
        if (a_eof) begin
          in_frame <= 1'b0;
        end
        if (word_index == 9'd269) begin
          too_long <= 1'b1;
        end else begin
          word_index <= word_index + 9'd1;
        end
        if (need_page) begin
          current_page <= word_page;
          page_count <= page_count + 6'd1;
        end
      end
      if (take_word & (word_index == 9'd1)) begin
        frame_login <= a_data[39:32];
      end
      if (decide_fail) begin
        login_failed <= 1'b1;
      end
      if (decide_start) begin
        reserved <= 1'b1;
      end

      // A one-page frame that fails keeps its page, because page_next of that
      // page still points at the free list head and the next frame can use it.
      if (use_spare) begin
        spare_valid <= 1'b0;
      end else if (keep_page & ~use_kept) begin
        spare_valid <= 1'b1;
        spare_page <= first_page;
      end
    end
  end

  // CRC check with one word of lookahead
  reg [31:0] crc_full;
  reg [31:0] crc_high;
  reg [31:0] low_word;

  wire [31:0] crc_full_next;
  wire [31:0] crc_high_next;
  wire        crc_load;
  assign crc_load = take_sof | (take_word & ~a_eof);

  // On the SOF word only header word 0 in [31:0] is taken
  crc32_next full_step (
    .crc_in  (a_sof ? 32'hFFFF_FFFF : crc_full),
    .data    (a_sof ? {a_data[31:0], 32'd0} : a_data),
    .half    (a_sof),
    .crc_out (crc_full_next)
  );

  crc32_next high_step (
    .crc_in  (crc_full),
    .data    (a_data),
    .half    (1'b1),
    .crc_out (crc_high_next)
  );

  assign crc_ok = a_half ? (low_word == ~crc_high) : (a_data[63:32] == ~crc_full);

  wire crc_clock;

  clock_gate crc_gate (
    .clk         (clk),
    .enable      (crc_load | ~rst_n),
    .test_enable (test_mode),
    .gclk        (crc_clock)
  );

  always @(posedge crc_clock or negedge rst_n) begin
    if (!rst_n) begin
      crc_full <= 32'd0;
      crc_high <= 32'd0;
      low_word <= 32'd0;
    end else begin
      crc_full <= crc_full_next;
      crc_high <= crc_high_next;
      low_word <= a_data[31:0];
    end
  end

  // Queue manager requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_start_uplink <= 1'b0;
      enqueue <= 1'b0;
      enqueue_login <= 8'd0;
      enqueue_first_page <= 7'd0;
      enqueue_last_word <= 3'd0;
      enqueue_half <= 1'b0;
      enqueue_pages <= 6'd0;
      discard <= 1'b0;
      discard_first_page <= 7'd0;
      discard_last_page <= 7'd0;
      discard_pages <= 6'd0;
    end else begin
      frame_start <= decide_start;
      if (decide_start) begin
        frame_start_uplink <= check_uplink;
      end
      enqueue <= frame_good;
      if (frame_good) begin
        enqueue_login <= frame_login;
        enqueue_first_page <= first_page;
        enqueue_last_word <= word_index[2:0];
        enqueue_half <= a_half;
        enqueue_pages <= end_pages;
      end
      discard <= end_failed & (reserved | return_pages);
      if (end_failed) begin
        discard_first_page <= first_page;
        discard_last_page <= end_last_page;
        discard_pages <= return_pages ? end_pages : 6'd0;
      end
    end
  end

  // Buffer write
  wire write_clock;

  clock_gate write_gate (
    .clk         (clk),
    .enable      (writing | ~rst_n),
    .test_enable (test_mode),
    .gclk        (write_clock)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= writing;
    end
  end

  always @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 10'd0;
      write_data <= 64'd0;
    end else begin
      write_address <= {word_page, word_slot};
      write_data <= a_data;
    end
  end

  // Counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_up_frames <= 1'b0;
      count_up_crc <= 1'b0;
      count_up_login <= 1'b0;
      count_up_format <= 1'b0;
    end else begin
      count_up_frames <= frame_good;
      count_up_format <= take_outside | (take_sof & (in_frame | a_eof)) | (take_eof & format_error);
      count_up_login <= take_eof & length_ok & login_failed;
      count_up_crc <= take_eof & length_ok & ~login_failed & reserved & ~crc_ok;
    end
  end

endmodule

`default_nettype wire
