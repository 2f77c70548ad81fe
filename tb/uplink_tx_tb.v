// Unit bench of uplink_tx: whole frames, owed R_RDYs and a FIFO underrun inside a frame
`timescale 1ns/1ps
`default_nettype none

module uplink_tx_tb;

  // Ordered sets
  localparam [31:0] IDLE_WORD  = 32'hBC95B5B5;
  localparam [31:0] RRDY_WORD  = 32'hBC954A4A;
  localparam [31:0] SOFI3_WORD = 32'hBCB55656;
  localparam [31:0] SOFN3_WORD = 32'hBCB53636;
  localparam [31:0] EOFT_WORD  = 32'hBC957575;
  localparam [31:0] EOFN_WORD  = 32'hBC95D5D5;
  localparam [3:0]  K_ORDERED  = 4'b1000;
  localparam [3:0]  K_DATA     = 4'b0000;

  localparam integer FIFO_DEPTH = 48;
  localparam integer START_LEVEL = 9;
  localparam integer MAX_WORDS = 1024;
  localparam integer MAX_CYCLES = 4000;
  localparam integer FRAMES = 14;

  // An R_RDY owed this many cycles before a word is sampled was seen when the
  // transmitter chose that word: two edges through owed_sync, one to choose
  // and one to sample
  localparam integer OWED_SEEN_CYCLES = 4;

  // Clock and reset
  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #9.41 clk = ~clk;

  // Inputs from the core
  reg        link_release = 1'b0;
  reg        rrdy_soon = 1'b0;
  integer    owed = 0;
  integer    owed_cycle = 0;
  wire [5:0] owed_binary = owed[5:0];
  wire [5:0] owed_code = owed_binary ^ (owed_binary >> 1);

  // FIFO model, words visible as soon as written
  reg [35:0] stored [0:MAX_WORDS-1];
  integer    written = 0;
  integer    taken = 0;
  wire       fifo_valid = (taken < written);
  wire [35:0] fifo_data = fifo_valid ? stored[taken] : 36'h0;
  wire [6:0] fifo_level = written - taken;
  wire       fifo_take;

  // Transmitter
  wire [3:0]  sent_code;
  wire [31:0] tx_data;
  wire [3:0]  tx_k;
  wire        tx_link_reset;

  uplink_tx #(
    .LEVEL_WIDTH (7)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_take     (fifo_take),
    .fifo_level    (fifo_level),
    .link_release  (link_release),
    .rrdy_soon     (rrdy_soon),
    .owed_code     (owed_code),
    .sent_code     (sent_code),
    .tx_data       (tx_data),
    .tx_k          (tx_k),
    .tx_link_reset (tx_link_reset)
  );

  // Line state
  integer cycle = 0;
  integer line_frames = 0;
  integer frames_ended = 0;
  integer words_checked = 0;
  integer words_in_frame = 0;
  integer gap_words = 0;
  integer idle_run = 0;
  integer rrdy_seen = 0;
  integer rrdy_in_frames = 0;
  integer underrun_idles = 0;
  integer starved_owed_cycles = 0;
  integer held_words = 0;
  reg     line_in_frame = 1'b0;
  reg [35:0] line_word;

  // Errors
  integer errors = 0;
  string  first_error = "";
  reg     at_end = 1'b0;

  task report_error(input string text);
    begin
      errors = errors + 1;
      if (errors == 1) begin
        first_error = text;
      end
      if (errors <= 20 || at_end) begin
        $display("uplink_tx_tb: ERROR in cycle %0d, %s", cycle, text);
      end
    end
  endtask

  // Word decoding as in uplink_tx
  function is_ordered(input [35:0] word);
    is_ordered = (word[35:32] == K_ORDERED) && (word[31:24] == 8'hBC);
  endfunction

  function is_eof(input [35:0] word);
    is_eof = is_ordered(word) && ((word[15:8] == 8'h75) || (word[15:8] == 8'hD5) || (word[15:8] == 8'hF5));
  endfunction

  function is_sof(input [35:0] word);
    is_sof = is_ordered(word) && (word[23:16] == 8'hB5) && !is_eof(word);
  endfunction

  // Frame words, CRC-32 MSB first, preset to ones, complemented
  function [31:0] crc_step(input [31:0] crc, input [31:0] word);
    integer b;
    reg [31:0] c;
    reg feedback;
    begin
      c = crc;
      for (b = 31; b >= 0; b = b - 1) begin
        feedback = c[31] ^ word[b];
        c = {c[30:0], 1'b0};
        if (feedback) begin
          c = c ^ 32'h04C11DB7;
        end
      end
      crc_step = c;
    end
  endfunction

  function [31:0] body_word(input integer frame, input integer index);
    reg [7:0] tag;
    begin
      tag = frame;
      case (index)
        1: body_word = {8'h06, 16'h0102, tag};
        2: body_word = {8'h00, 16'h0A0B, tag};
        3: body_word = 32'h08290000;
        4: body_word = {tag, 24'h000000};
        5: body_word = IDLE_WORD;
        6: body_word = RRDY_WORD;
        default: body_word = {tag, 8'h5A, index[15:0]};
      endcase
    end
  endfunction

  function [35:0] frame_word(input integer frame, input integer length, input integer index);
    integer j;
    reg [31:0] crc;
    begin
      if (index == 0) begin
        frame_word = {K_ORDERED, frame[0] ? SOFI3_WORD : SOFN3_WORD};
      end else if (index == length - 1) begin
        frame_word = {K_ORDERED, frame[0] ? EOFT_WORD : EOFN_WORD};
      end else if (index == length - 2) begin
        crc = 32'hFFFFFFFF;
        for (j = 1; j < length - 2; j = j + 1) begin
          crc = crc_step(crc, body_word(frame, j));
        end
        frame_word = {K_DATA, ~crc};
      end else begin
        frame_word = {K_DATA, body_word(frame, index)};
      end
    end
  endfunction

  // Stimulus steps, each on a falling edge
  task put_word(input [35:0] word);
    begin
      if (written - taken >= FIFO_DEPTH) begin
        report_error("bench wrote to a full FIFO");
      end
      stored[written] = word;
      written = written + 1;
    end
  endtask

  task write_word(input [35:0] word);
    begin
      while (written - taken >= FIFO_DEPTH) begin
        @(negedge clk);
      end
      put_word(word);
      @(negedge clk);
    end
  endtask

  task write_words(input integer frame, input integer length, input integer first, input integer last);
    integer index;
    begin
      for (index = first; index <= last; index = index + 1) begin
        write_word(frame_word(frame, length, index));
      end
    end
  endtask

  task owe_rrdy;
    begin
      owed = owed + 1;
      owed_cycle = cycle;
      @(negedge clk);
    end
  endtask

  task wait_cycles(input integer count);
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  task wait_line_sof(input integer frame);
    begin
      while (line_frames < frame) begin
        @(negedge clk);
      end
    end
  endtask

  task wait_line_idle(input integer count);
    begin
      while (line_in_frame || frames_ended != line_frames) begin
        @(negedge clk);
      end
      wait_cycles(count);
    end
  endtask

  task wait_fifo_empty;
    begin
      while (taken != written) begin
        @(negedge clk);
      end
    end
  endtask

  // FIFO read side
  reg fifo_frame_open = 1'b0;

  always @(posedge clk) begin
    if (fifo_take) begin
      if (!fifo_valid) begin
        report_error("fifo_take with the FIFO empty");
      end else begin
        taken <= taken + 1;
        if (is_sof(fifo_data)) begin
          fifo_frame_open <= 1'b1;
          if (fifo_level < START_LEVEL) begin
            report_error($sformatf("frame started with %0d words in the FIFO", fifo_level));
          end
        end
        if (is_eof(fifo_data)) begin
          fifo_frame_open <= 1'b0;
        end
      end
    end
  end

  // Line checks, sampled at each rising edge ahead of the output register
  always @(posedge clk) begin
    cycle = cycle + 1;
    line_word = {tx_k, tx_data};

    if (rst_n) begin
      if (^line_word === 1'bx) begin
        report_error($sformatf("unknown word %h on the line", line_word));
      end else if (tx_link_reset) begin
        if (line_word != {K_ORDERED, IDLE_WORD}) begin
          report_error($sformatf("word %h sent during link reset", line_word));
        end
      end else if (line_word == {K_ORDERED, RRDY_WORD}) begin
        if (line_in_frame) begin
          report_error($sformatf("R_RDY inside frame %0d after %0d of its words", line_frames, words_in_frame));
          rrdy_in_frames = rrdy_in_frames + 1;
        end
        if (rrdy_seen >= owed) begin
          report_error($sformatf("R_RDY sent beyond the %0d owed", owed));
        end
        rrdy_seen = rrdy_seen + 1;
        gap_words = gap_words + 1;
        idle_run = 0;
      end else if (line_word == {K_ORDERED, IDLE_WORD}) begin
        if (line_in_frame) begin
          underrun_idles = underrun_idles + 1;
        end else begin
          gap_words = gap_words + 1;
          idle_run = idle_run + 1;
        end
      end else begin
        if (words_checked >= written) begin
          report_error($sformatf("word %h sent that was never written", line_word));
        end else if (line_word != stored[words_checked]) begin
          report_error($sformatf("frame %0d word %0d sent as %h, written as %h", line_frames, words_in_frame, line_word, stored[words_checked]));
        end
        words_checked = words_checked + 1;

        if (is_sof(line_word)) begin
          if (line_in_frame) begin
            report_error($sformatf("SOF inside frame %0d", line_frames));
          end
          if (gap_words < 6 || idle_run < 2) begin
            report_error($sformatf("gap of %0d words ending in %0d IDLEs before frame %0d", gap_words, idle_run, line_frames + 1));
          end
          if (rrdy_seen < owed && cycle - owed_cycle >= OWED_SEEN_CYCLES) begin
            report_error($sformatf("SOF of frame %0d sent with an R_RDY owed", line_frames + 1));
          end
          line_frames = line_frames + 1;
          line_in_frame = 1'b1;
          words_in_frame = 0;
        end else if (!line_in_frame) begin
          report_error($sformatf("frame word %h outside a frame", line_word));
        end
        words_in_frame = words_in_frame + 1;

        if (is_eof(line_word)) begin
          line_in_frame = 1'b0;
          frames_ended = frames_ended + 1;
          gap_words = 0;
          idle_run = 0;
        end
      end
    end

    // Directed underrun reached
    if (fifo_frame_open && !fifo_valid && owed > rrdy_seen - rrdy_in_frames && cycle - owed_cycle >= OWED_SEEN_CYCLES) begin
      starved_owed_cycles = starved_owed_cycles + 1;
    end

    if (cycle > MAX_CYCLES) begin
      report_error($sformatf("time-out after %0d cycles", MAX_CYCLES));
      finish_run;
    end
  end

  // Result
  task finish_run;
    begin
      if (errors == 0) begin
        $display("uplink_tx_tb: PASS, %0d frames of %0d words in order, %0d R_RDYs sent of %0d owed, %0d underrun cycles inside a frame with an R_RDY owed, %0d IDLEs inside frames, SOF held %0d words by rrdy_soon",
                 frames_ended, words_checked, rrdy_seen, owed, starved_owed_cycles, underrun_idles, held_words);
        $finish;
      end else begin
        $display("uplink_tx_tb: FAIL, %0d errors, first %s", errors, first_error);
        $fatal(1, "uplink_tx_tb stopped");
      end
    end
  endtask

  // Sequence
  integer offset;
  integer step;
  integer ready_cycle;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);
    link_release = 1'b1;
    wait_cycles(12);

    // Frame 1, minimum size, with an R_RDY owed before it
    owe_rrdy;
    write_words(1, 9, 0, 8);
    wait_line_sof(1);

    // Frame 2, an R_RDY owed while it is on the line
    write_words(2, 24, 0, 15);
    wait_line_sof(2);
    owe_rrdy;
    write_words(2, 24, 16, 23);

    // Frames 3 and 4 back to back in the FIFO, two R_RDYs owed during frame 3
    write_words(3, 30, 0, 19);
    wait_line_sof(3);
    owe_rrdy;
    wait_cycles(3);
    owe_rrdy;
    write_words(3, 30, 20, 29);
    write_words(4, 30, 0, 29);
    wait_line_sof(4);

    // Frame 5 starts with START_LEVEL words and the FIFO runs dry twice,
    // each time with an R_RDY owed, the second time just before the EOF
    wait_fifo_empty;
    write_words(5, 40, 0, START_LEVEL - 1);
    wait_line_sof(5);
    owe_rrdy;
    wait_fifo_empty;
    wait_cycles(8);
    write_words(5, 40, START_LEVEL, 29);
    owe_rrdy;
    write_words(5, 40, 30, 38);
    wait_fifo_empty;
    wait_cycles(6);
    write_words(5, 40, 39, 39);

    // Frame 6 after the underrun
    write_words(6, 9, 0, 8);
    wait_line_sof(6);

    // Frames 7 to 12 reach START_LEVEL with an R_RDY owed from three cycles
    // before to two cycles after, so that one of them meets the R_RDY in the
    // cycle where it would start
    for (offset = 0; offset < 6; offset = offset + 1) begin
      wait_line_idle(16);
      write_words(7 + offset, 9, 0, START_LEVEL - 2);
      for (step = 0; step < 6; step = step + 1) begin
        if (step == offset) begin
          owed = owed + 1;
          owed_cycle = cycle;
        end
        if (step == 3) begin
          put_word(frame_word(7 + offset, 9, START_LEVEL - 1));
        end
        @(negedge clk);
      end
      wait_line_sof(7 + offset);
    end

    // Frame 13 held by rrdy_soon until the R_RDY that it announces is owed
    wait_line_idle(16);
    rrdy_soon = 1'b1;
    wait_cycles(4);
    write_words(13, 9, 0, 8);
    wait_cycles(20);
    if (line_frames != 12) begin
      report_error("frame 13 not held by rrdy_soon");
    end
    rrdy_soon = 1'b0;
    owe_rrdy;
    wait_line_sof(13);

    // Frame 14 held by rrdy_soon with no R_RDY owed
    wait_line_idle(16);
    rrdy_soon = 1'b1;
    wait_cycles(4);
    ready_cycle = cycle;
    write_words(14, 9, 0, 8);
    wait_line_sof(14);
    rrdy_soon = 1'b0;
    held_words = cycle - ready_cycle - 1;
    if (held_words > 64) begin
      report_error($sformatf("frame 14 held for %0d words by rrdy_soon", held_words));
    end

    // One more R_RDY in the last gap
    wait_cycles(20);
    owe_rrdy;
    wait_cycles(100);

    // End of run
    at_end = 1'b1;
    if (line_in_frame) begin
      report_error($sformatf("frame %0d still open at the end", line_frames));
    end
    if (frames_ended != FRAMES || words_checked != written) begin
      report_error($sformatf("%0d frames and %0d words sent, %0d and %0d written", frames_ended, words_checked, FRAMES, written));
    end
    if (rrdy_seen != owed) begin
      report_error($sformatf("%0d R_RDYs sent, %0d owed", rrdy_seen, owed));
    end
    if (sent_code != (FRAMES[3:0] ^ (FRAMES[3:0] >> 1))) begin
      report_error($sformatf("sent_code %b after %0d frames", sent_code, FRAMES));
    end
    if (starved_owed_cycles < 8) begin
      report_error($sformatf("underrun with an R_RDY owed reached in only %0d cycles", starved_owed_cycles));
    end
    finish_run;
  end

endmodule

`default_nettype wire
