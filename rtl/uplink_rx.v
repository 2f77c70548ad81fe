// Uplink receiver: input register, ordered-set decode and rx FIFO write
//
// Frame words go into the rx FIFO with their SOF and EOF marks, and every other
// word stays here. Received R_RDYs are counted in a Gray count that the core reads
// through a synchronizer, so they never wait behind frame words. The link active
// flop and the clock toggle are reset by the uplink's rx reset alone, because the
// core reads them to decide when to clear this domain.
`default_nettype none

module uplink_rx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_rst_n,

  // uplink pins
  input  wire [31:0] rx_data,
  input  wire [3:0]  rx_k,
  input  wire        rx_link_active,

  // rx FIFO write
  output wire        fifo_valid,
  output wire [33:0] fifo_data,
  input  wire        fifo_ready,
  input  wire        fifo_active,

  // to the core
  output wire        link_active,
  output wire        clock_toggle,
  output wire [3:0]  rrdy_code
);

  localparam [9:0] MAX_WORDS = 10'd537;

  // Link state and clock toggle
  reg link_active_q;
  reg toggle;

  always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      link_active_q <= 1'b0;
      toggle <= 1'b0;
    end else begin
      link_active_q <= rx_link_active;
      toggle <= ~toggle;
    end
  end

  assign link_active = link_active_q;
  assign clock_toggle = toggle;

  // Input register
  reg [31:0] word;
  reg [3:0]  word_k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
      word_k <= 4'd0;
    end else begin
      word <= rx_data;
      word_k <= rx_k;
    end
  end

  // Ordered sets
  wire ordered;
  wire is_idle;
  wire is_rrdy;
  wire is_eof;
  wire is_sof;
  wire eof_byte;

  assign ordered = (word_k == 4'b1000) & (word[31:24] == 8'hBC);
  assign is_idle = ordered & (word[23:0] == 24'h95B5B5);
  assign is_rrdy = ordered & (word[23:0] == 24'h954A4A);
  assign eof_byte = (word[15:8] == 8'h75) | (word[15:8] == 8'hD5) | (word[15:8] == 8'hF5);
  assign is_eof = ordered & eof_byte;
  assign is_sof = ordered & (word[23:16] == 8'hB5) & ~eof_byte;

  // Framing
  reg  [9:0] frame_words;
  reg        in_frame;
  wire       accept;
  wire       frame_word;
  wire       overlong;
  wire       take_sof;
  wire       take_word;

  assign accept = link_active_q & fifo_active;
  assign frame_word = accept & in_frame & ~is_sof & ~is_idle & ~is_rrdy;
  assign take_sof = accept & is_sof;

  // Past its 537th word a frame writes only its EOF, because the R_RDY accounting
  // bounds a frame to 537 words and the ingress cuts it at the 537th anyway
  assign overlong = (frame_words == MAX_WORDS);
  assign take_word = frame_word & (~overlong | is_eof);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_words <= 10'd0;
    end else if (!accept) begin
      in_frame <= 1'b0;
      frame_words <= 10'd0;
    end else if (is_sof) begin
      in_frame <= 1'b1;
      frame_words <= 10'd1;
    end else begin
      if (is_eof) begin
        in_frame <= 1'b0;
      end
      if (frame_word & ~overlong) begin
        frame_words <= frame_words + 10'd1;
      end
    end
  end

  // FIFO write; a word that finds the FIFO full is lost, which the R_RDY accounting prevents
  assign fifo_valid = (take_sof | take_word) & fifo_ready;
  assign fifo_data = {take_sof, take_word & is_eof, word};

  // Received R_RDY count
  reg [3:0] rrdy_count;
  reg [3:0] rrdy_gray;
  wire [3:0] rrdy_count_next;

  assign rrdy_count_next = rrdy_count + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrdy_count <= 4'd0;
      rrdy_gray <= 4'd0;
    end else if (accept & is_rrdy) begin
      rrdy_count <= rrdy_count_next;
      rrdy_gray <= rrdy_count_next ^ (rrdy_count_next >> 1);
    end
  end

  assign rrdy_code = rrdy_gray;

endmodule

`default_nettype wire
