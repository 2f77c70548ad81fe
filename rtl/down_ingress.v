// Downstream ingress: rx FIFO words to rewritten 64-bit frame words for down_buffer
//
// The D_ID word starts a reverse lookup, and the frame is held in the rx FIFO until
// the entry returns. We then send the SOF and the rewritten D_ID as the first bus
// word and pass the rest one transmission word at a time, keeping the latest word
// back because only the EOF shows that it was the CRC word. Two CRC registers run
// over the received and the rewritten words. At the EOF the received one decides
// between a good frame and EOFni with an inverted CRC, and the other gives the new
// CRC word. Short, long and cut frames end with EOFa.
`default_nettype none

module down_ingress #(
  parameter UPLINK_INDEX = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,

  // rx FIFO read side
  input  wire        fifo_valid,
  input  wire [33:0] fifo_data,
  output wire        fifo_take,

  // reverse lookup
  output wire        reverse_lookup,
  output wire [8:0]  reverse_lookup_index,
  input  wire        reverse_lookup_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] reverse_lookup_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [15:0] prefix,
  input  wire        tables_ready,

  // to down_buffer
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

  // counter pulses
  output wire        count_down_frames,
  output wire        count_down_crc,
  output wire        count_down_lookup,
  output wire        count_down_aborted
);

  localparam [9:0]  CLOSING_WORDS  = 10'd497;
  localparam [31:0] EOF_ABORT      = 32'hBC95F5F5;
  localparam [31:0] EOF_NORMAL_INV = 32'hBC8AD5D5;
  localparam [31:0] CRC_PRESET     = 32'hFFFFFFFF;
  localparam [9:0]  MAX_BEFORE_EOF = 10'd536;
  localparam [9:0]  MIN_BEFORE_EOF = 10'd8;
  localparam        UPLINK_BIT     = UPLINK_INDEX;

  localparam [3:0] STATE_IDLE    = 4'd0;
  localparam [3:0] STATE_DID     = 4'd1;
  localparam [3:0] STATE_LOOKUP  = 4'd2;
  localparam [3:0] STATE_START   = 4'd3;
  localparam [3:0] STATE_PASS    = 4'd4;
  localparam [3:0] STATE_CRC     = 4'd5;
  localparam [3:0] STATE_CUT     = 4'd6;
  localparam [3:0] STATE_END     = 4'd7;
  localparam [3:0] STATE_DISCARD = 4'd8;

  reg [3:0] state;

  // FIFO head
  wire        head_sof;
  wire        head_eof;
  wire [31:0] head_word;
  wire        head_data;

  assign head_sof = fifo_data[33];
  assign head_eof = fifo_data[32];
  assign head_word = fifo_data[31:0];
  assign head_data = fifo_valid & ~head_sof & ~head_eof;

  // Packer and output register
  reg [31:0] high_word;
  reg        high_valid;
  reg        out_valid;
  reg [63:0] out_data;
  reg        out_sof;
  reg        out_eof;
  reg        out_half;
  reg [3:0]  out_port;

  reg        emit_valid;
  reg [31:0] emit_word;
  reg        emit_eof;
  wire       emit_accept;
  wire       emit_fire;

  assign emit_accept = ~((high_valid | emit_eof) & out_valid);
  assign emit_fire = emit_valid & emit_accept;

  // Frame registers
  reg [31:0] sof_word;
  reg [31:0] did_word;
  reg [31:0] hold_word;
  reg        hold_valid;
  reg [31:0] crc_received;
  reg [31:0] crc_rewritten;
  reg [9:0]  word_count;
  reg [31:0] end_word;
  reg        end_abort;
  reg        discard_after;
  reg        frame_open;
  reg [3:0]  entry_port;
  reg [7:0]  entry_login;
  reg        lookup_request;
  reg [1:0]  lookup_wait;

  // Rewritten D_ID and CRC steps
  wire [31:0] did_rewritten;
  wire [31:0] did_crc_received;
  wire [31:0] did_crc_rewritten;
  wire [31:0] hold_crc_received;
  wire [31:0] hold_crc_rewritten;
  wire        crc_good;

  assign did_rewritten = {did_word[31:24], prefix, entry_login};
  assign crc_good = (hold_word == ~crc_received);

  crc32_next did_step_received (
    .crc_in  (CRC_PRESET),
    .data    ({did_word, 32'd0}),
    .half    (1'b1),
    .crc_out (did_crc_received)
  );

  crc32_next did_step_rewritten (
    .crc_in  (CRC_PRESET),
    .data    ({did_rewritten, 32'd0}),
    .half    (1'b1),
    .crc_out (did_crc_rewritten)
  );

  crc32_next hold_step_received (
    .crc_in  (crc_received),
    .data    ({hold_word, 32'd0}),
    .half    (1'b1),
    .crc_out (hold_crc_received)
  );

  crc32_next hold_step_rewritten (
    .crc_in  (crc_rewritten),
    .data    ({hold_word, 32'd0}),
    .half    (1'b1),
    .crc_out (hold_crc_rewritten)
  );

  // Word decisions in the pass state
  wire too_long;
  wire start_fire;
  wire entry_here;

  assign too_long = (word_count == MAX_BEFORE_EOF);
  assign start_fire = (state == STATE_START) & ~out_valid & ~high_valid & ~clear;
  assign entry_here = lookup_wait[1];

  // Packer input
  always @(*) begin
    emit_valid = 1'b0;
    emit_word = hold_word;
    emit_eof = 1'b0;
    case (state)
      STATE_PASS: begin
        emit_valid = head_data & hold_valid & ~too_long;
      end
      STATE_CRC: begin
        emit_valid = 1'b1;
        emit_word = crc_good ? ~crc_rewritten : crc_rewritten;
      end
      STATE_CUT: begin
        emit_valid = 1'b1;
      end
      STATE_END: begin
        emit_valid = 1'b1;
        emit_word = end_word;
        emit_eof = 1'b1;
      end
      default: begin
        emit_valid = 1'b0;
      end
    endcase
  end

  // FIFO reads
  reg take;

  always @(*) begin
    take = 1'b0;
    case (state)
      STATE_IDLE: take = fifo_valid & (~head_sof | tables_ready);
      STATE_DID: take = fifo_valid & ~head_sof;
      STATE_PASS: take = fifo_valid & ~head_sof & (head_eof | too_long | ~hold_valid | emit_accept);
      STATE_DISCARD: take = fifo_valid & ~head_sof;
      default: take = 1'b0;
    endcase
  end

  assign fifo_take = take & ~clear;

  // Control
  reg discard_pulse;
  reg end_pulse;
  reg lookup_error_pulse;
  reg frames_pulse;
  reg crc_pulse;
  reg aborted_pulse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      sof_word <= 32'd0;
      did_word <= 32'd0;
      word_count <= 10'd0;
      end_word <= EOF_ABORT;
      end_abort <= 1'b0;
      discard_after <= 1'b0;
      frame_open <= 1'b0;
      entry_port <= 4'd0;
      entry_login <= 8'd0;
      lookup_request <= 1'b0;
      lookup_wait <= 2'd0;
      discard_pulse <= 1'b0;
      end_pulse <= 1'b0;
      lookup_error_pulse <= 1'b0;
      frames_pulse <= 1'b0;
      crc_pulse <= 1'b0;
      aborted_pulse <= 1'b0;
    end else begin
      discard_pulse <= 1'b0;
      end_pulse <= 1'b0;
      lookup_error_pulse <= 1'b0;
      frames_pulse <= 1'b0;
      crc_pulse <= 1'b0;
      aborted_pulse <= 1'b0;
      lookup_wait <= {lookup_wait[0], lookup_request & reverse_lookup_grant};
      if (lookup_request & reverse_lookup_grant) begin
        lookup_request <= 1'b0;
      end

      if (clear & (state != STATE_END)) begin
        lookup_request <= 1'b0;
        if (frame_open) begin
          end_word <= EOF_ABORT;
          end_abort <= 1'b1;
          discard_after <= 1'b0;
          state <= STATE_END;
        end else begin
          state <= STATE_IDLE;
        end
      end else begin
        case (state)
          STATE_IDLE: begin
            if (fifo_valid & head_sof & tables_ready) begin
              sof_word <= head_word;
              word_count <= 10'd1;
              state <= STATE_DID;
            end
          end

          STATE_DID: begin
            if (fifo_valid & ~head_sof & ~head_eof) begin
              did_word <= head_word;
              word_count <= 10'd2;
              lookup_request <= 1'b1;
              state <= STATE_LOOKUP;
            end else if (fifo_valid) begin
              discard_pulse <= 1'b1;
              end_pulse <= 1'b1;
              aborted_pulse <= 1'b1;
              state <= STATE_IDLE;
            end
          end

          STATE_LOOKUP: begin
            if (entry_here) begin
              entry_port <= reverse_lookup_entry[11:8];
              entry_login <= reverse_lookup_entry[7:0];
              if (reverse_lookup_entry[31]) begin
                state <= STATE_START;
              end else begin
                discard_pulse <= 1'b1;
                lookup_error_pulse <= 1'b1;
                state <= STATE_DISCARD;
              end
            end
          end

          STATE_START: begin
            if (start_fire) begin
              frame_open <= 1'b1;
              state <= STATE_PASS;
            end
          end

          STATE_PASS: begin
            if (fifo_valid & head_sof) begin
              end_word <= EOF_ABORT;
              end_abort <= 1'b1;
              discard_after <= 1'b0;
              state <= hold_valid ? STATE_CUT : STATE_END;
            end else if (fifo_valid & head_eof) begin
              if (word_count < MIN_BEFORE_EOF) begin
                end_word <= EOF_ABORT;
                end_abort <= 1'b1;
                state <= hold_valid ? STATE_CUT : STATE_END;
              end else begin
                end_word <= head_word;
                end_abort <= 1'b0;
                state <= STATE_CRC;
              end
              discard_after <= 1'b0;
            end else if (fifo_valid & too_long) begin
              end_word <= EOF_ABORT;
              end_abort <= 1'b1;
              discard_after <= 1'b1;
              state <= STATE_CUT;
            end else if (take) begin
              word_count <= word_count + 10'd1;
            end
          end

          STATE_CRC: begin
            if (emit_fire) begin
              if (!crc_good) begin
                end_word <= EOF_NORMAL_INV;
                crc_pulse <= 1'b1;
              end
              state <= STATE_END;
            end
          end

          STATE_CUT: begin
            if (emit_fire) begin
              state <= STATE_END;
            end
          end

          STATE_END: begin
            if (emit_fire) begin
              frame_open <= 1'b0;
              end_pulse <= ~discard_after & ~clear;
              frames_pulse <= 1'b1;
              aborted_pulse <= end_abort;
              state <= (discard_after & ~clear) ? STATE_DISCARD : STATE_IDLE;
            end
          end

          STATE_DISCARD: begin
            if (fifo_valid & (head_sof | head_eof)) begin
              end_pulse <= 1'b1;
              state <= STATE_IDLE;
            end
          end

          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // Held word and CRC registers
  wire hold_load;
  wire hold_fold;

  assign hold_load = (state == STATE_PASS) & take & head_data & ~too_long & ~clear;
  assign hold_fold = (state == STATE_PASS) & emit_fire;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_word <= 32'd0;
      hold_valid <= 1'b0;
      crc_received <= CRC_PRESET;
      crc_rewritten <= CRC_PRESET;
    end else begin
      if (start_fire) begin
        crc_received <= did_crc_received;
        crc_rewritten <= did_crc_rewritten;
      end else if (hold_fold) begin
        crc_received <= hold_crc_received;
        crc_rewritten <= hold_crc_rewritten;
      end

      if (hold_load) begin
        hold_word <= head_word;
        hold_valid <= 1'b1;
      end else if ((state == STATE_END) | (state == STATE_IDLE)) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Packer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_word <= 32'd0;
      high_valid <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 64'd0;
      out_sof <= 1'b0;
      out_eof <= 1'b0;
      out_half <= 1'b0;
      out_port <= 4'd0;
    end else begin
      if (start_fire) begin
        out_valid <= 1'b1;
        out_data <= {sof_word, did_rewritten};
        out_sof <= 1'b1;
        out_eof <= 1'b0;
        out_half <= 1'b0;
        out_port <= entry_port;
      end else if (emit_fire & high_valid) begin
        out_valid <= 1'b1;
        out_data <= {high_word, emit_word};
        out_sof <= 1'b0;
        out_eof <= emit_eof;
        out_half <= 1'b0;
        high_valid <= 1'b0;
      end else if (emit_fire & emit_eof) begin
        out_valid <= 1'b1;
        out_data <= {emit_word, 32'd0};
        out_sof <= 1'b0;
        out_eof <= 1'b1;
        out_half <= 1'b1;
      end else begin
        if (emit_fire) begin
          high_word <= emit_word;
          high_valid <= 1'b1;
        end
        if (down_ready) begin
          out_valid <= 1'b0;
        end
      end
    end
  end

  assign down_valid = out_valid;
  assign down_data = out_data;
  assign down_sof = out_sof;
  assign down_eof = out_eof;
  assign down_half = out_half;
  assign down_port = out_port;
  assign down_discard = discard_pulse;

  // The frame has ended on the link and earns its R_RDY, and it is near its end
  assign down_frame_end = end_pulse;
  assign down_frame_closing = frame_open & ((word_count >= CLOSING_WORDS) | (state != STATE_PASS));

  assign reverse_lookup = lookup_request;
  assign reverse_lookup_index = {UPLINK_BIT[0], did_word[7:0]};

  assign count_down_frames = frames_pulse;
  assign count_down_crc = crc_pulse;
  assign count_down_lookup = lookup_error_pulse;
  assign count_down_aborted = aborted_pulse;

endmodule

`default_nettype wire
