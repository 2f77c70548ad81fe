// Uplink transmitter: frames from the tx FIFO, owed R_RDYs and IDLEs in the gaps
//
// Frames leave back to back from the tx FIFO with at least six IDLE or R_RDY words
// between them, and the last two words before a SOF are IDLE. Owed R_RDYs arrive
// as a Gray count from the core and go out first in every gap. While the core
// warns that an R_RDY is about to be owed, a ready SOF waits up to 64 words. A
// link reset request stops the transmitter at once and cuts a frame in progress.
`default_nettype none

module uplink_tx #(
  parameter LEVEL_WIDTH = 7
) (
  input  wire                   clk,
  input  wire                   rst_n,

  // tx FIFO read side
  input  wire                   fifo_valid,
  input  wire [35:0]            fifo_data,
  output wire                   fifo_take,
  input  wire [LEVEL_WIDTH-1:0] fifo_level,

  // from the core, not yet synchronized
  input  wire                   link_release,
  input  wire                   rrdy_soon,
  input  wire [5:0]             owed_code,

  // to the core
  output wire [3:0]             sent_code,

  // uplink pins
  output wire [31:0]            tx_data,
  output wire [3:0]             tx_k,
  output wire                   tx_link_reset
);

  localparam [31:0] IDLE_WORD   = 32'hBC95B5B5;
  localparam [31:0] RRDY_WORD   = 32'hBC954A4A;
  localparam [3:0]  ORDERED_K   = 4'b1000;
  localparam [LEVEL_WIDTH-1:0] START_LEVEL = 9;

  // Synchronizers
  wire       release_seen;
  wire       soon_seen;
  wire [5:0] owed_seen;

  bit_sync #(.WIDTH(1)) release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_release),
    .q     (release_seen)
  );

  bit_sync #(.WIDTH(1)) soon_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rrdy_soon),
    .q     (soon_seen)
  );

  bit_sync #(.WIDTH(6)) owed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (owed_code),
    .q     (owed_seen)
  );

  // Owed R_RDYs
  reg [5:0] owed_count;
  reg [5:0] rrdy_sent;
  integer i;

  always @(*) begin
    owed_count[5] = owed_seen[5];
    for (i = 4; i >= 0; i = i - 1) begin
      owed_count[i] = owed_count[i+1] ^ owed_seen[i];
    end
  end

  // FIFO head
  wire [31:0] head_word;
  wire [3:0]  head_k;
  wire        head_ordered;
  wire        head_sof;
  wire        head_eof;

  assign head_word = fifo_data[31:0];
  assign head_k = fifo_data[35:32];
  assign head_ordered = (head_k == ORDERED_K) & (head_word[31:24] == 8'hBC);
  assign head_eof = head_ordered & ((head_word[15:8] == 8'h75) | (head_word[15:8] == 8'hD5) | (head_word[15:8] == 8'hF5));
  assign head_sof = head_ordered & (head_word[23:16] == 8'hB5) & ~head_eof;

  // Gap state
  reg       in_frame;
  reg [2:0] gap_words;
  reg [1:0] idle_words;
  reg [5:0] hold_words;
  wire      rrdy_pending;
  wire      gap_open;
  wire      hold_sof;
  wire      start_frame;
  wire      send_rrdy;
  wire      drop_word;
  wire      send_frame_word;

  assign rrdy_pending = (owed_count != rrdy_sent);
  assign gap_open = (gap_words == 3'd6) & (idle_words == 2'd2);
  assign hold_sof = soon_seen & (hold_words != 6'd63);
  assign send_rrdy = release_seen & ~in_frame & rrdy_pending;
  assign start_frame = release_seen & ~in_frame & ~rrdy_pending & fifo_valid & head_sof & gap_open & ~hold_sof & (fifo_level >= START_LEVEL);
  assign drop_word = release_seen & ~in_frame & fifo_valid & ~head_sof;
  assign send_frame_word = release_seen & in_frame & fifo_valid;

  assign fifo_take = start_frame | drop_word | send_frame_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      gap_words <= 3'd0;
      idle_words <= 2'd0;
      hold_words <= 6'd0;
      rrdy_sent <= 6'd0;
    end else if (!release_seen) begin
      in_frame <= 1'b0;
      gap_words <= 3'd0;
      idle_words <= 2'd0;
      hold_words <= 6'd0;
    end else if (in_frame) begin
      if (send_frame_word & head_eof) begin
        in_frame <= 1'b0;
        gap_words <= 3'd0;
        idle_words <= 2'd0;
      end
    end else if (send_rrdy) begin
      rrdy_sent <= rrdy_sent + 6'd1;
      idle_words <= 2'd0;
      if (gap_words != 3'd6) begin
        gap_words <= gap_words + 3'd1;
      end
    end else if (start_frame) begin
      in_frame <= 1'b1;
      hold_words <= 6'd0;
    end else begin
      if (gap_words != 3'd6) begin
        gap_words <= gap_words + 3'd1;
      end
      if (idle_words != 2'd2) begin
        idle_words <= idle_words + 2'd1;
      end
      if (soon_seen & fifo_valid & head_sof & gap_open) begin
        hold_words <= hold_words + 6'd1;
      end else if (!soon_seen) begin
        hold_words <= 6'd0;
      end
    end
  end

  // Output register
  reg [31:0] out_data;
  reg [3:0]  out_k;
  reg        out_link_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= IDLE_WORD;
      out_k <= ORDERED_K;
      out_link_reset <= 1'b1;
    end else begin
      out_link_reset <= ~release_seen;
      if (start_frame | send_frame_word) begin
        out_data <= head_word;
        out_k <= head_k;
      end else if (send_rrdy) begin
        out_data <= RRDY_WORD;
        out_k <= ORDERED_K;
      end else begin
        out_data <= IDLE_WORD;
        out_k <= ORDERED_K;
      end
    end
  end

  assign tx_data = out_data;
  assign tx_k = out_k;
  assign tx_link_reset = out_link_reset;

  // Frames sent, counted at each EOF
  reg  [3:0] sent_count;
  reg  [3:0] sent_gray;
  wire [3:0] sent_count_next;

  assign sent_count_next = sent_count + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count <= 4'd0;
      sent_gray <= 4'd0;
    end else if (send_frame_word & head_eof) begin
      sent_count <= sent_count_next;
      sent_gray <= sent_count_next ^ (sent_count_next >> 1);
    end
  end

  assign sent_code = sent_gray;

endmodule

`default_nettype wire
