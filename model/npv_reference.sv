// Transaction-level reference model of npv_gateway, used as the testbench scoreboard
`timescale 1ns/1ps

package npv_reference_pkg;

  // Ordered sets
  localparam logic [31:0] IDLE_WORD  = 32'hBC95B5B5;
  localparam logic [31:0] RRDY_WORD  = 32'hBC954A4A;
  localparam logic [31:0] SOFI3_WORD = 32'hBCB55656;
  localparam logic [31:0] SOFN3_WORD = 32'hBCB53636;
  localparam logic [31:0] EOFT_WORD  = 32'hBC957575;
  localparam logic [31:0] EOFN_WORD  = 32'hBC95D5D5;
  localparam logic [31:0] EOFNI_WORD = 32'hBC8AD5D5;
  localparam logic [31:0] EOFA_WORD  = 32'hBC95F5F5;
  localparam logic [31:0] LR_WORD    = 32'hBC49BF49;

  localparam logic [3:0] K_ORDERED = 4'b1000;

  // Counter registers, index (address - 0x40) / 4
  localparam int C_UP_FRAMES       = 0;
  localparam int C_UP_CRC_ERRORS   = 1;
  localparam int C_UP_LOGIN_ERRORS = 2;
  localparam int C_UP_FORMAT       = 3;
  localparam int C_UP_SENT0        = 4;
  localparam int C_UP_SENT1        = 5;
  localparam int C_DOWN_FRAMES0    = 6;
  localparam int C_DOWN_FRAMES1    = 7;
  localparam int C_DOWN_CRC        = 8;
  localparam int C_DOWN_LOOKUP     = 9;
  localparam int C_DOWN_ABORTED    = 10;
  localparam int C_REFUSED         = 11;
  localparam int C_FRAMES_LOST     = 12;
  localparam int COUNTERS          = 13;

  localparam real UPLINK_PERIOD_NS = 18.82;
  real core_period_ns = 12.0;

  // Error reporting
  int error_count = 0;
  int error_limit = 25;

  function automatic void tb_error(string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Word classes
  function automatic bit is_sof(logic [31:0] word, logic [3:0] k);
    return k == K_ORDERED && word[31:24] == 8'hBC && word[23:16] == 8'hB5 &&
           word[15:8] != 8'h75 && word[15:8] != 8'hD5 && word[15:8] != 8'hF5;
  endfunction

  function automatic bit is_eof(logic [31:0] word, logic [3:0] k);
    return k == K_ORDERED && word[31:24] == 8'hBC &&
           (word[15:8] == 8'h75 || word[15:8] == 8'hD5 || word[15:8] == 8'hF5);
  endfunction

  // CRC-32, bit 31 first, no reflection
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [31:0] data);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // CRC word of words[1] .. words[size-3]
  function automatic logic [31:0] frame_crc(ref logic [31:0] words[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 1; i < words.size() - 2; i++)
      crc = crc32_step(crc, words[i]);
    return ~crc;
  endfunction

  // One frame, as SOF .. EOF transmission words
  class fc_frame;
    int unsigned tag;
    bit          upstream;
    int          uplink;
    int          login;
    int          port;
    logic [31:0] w[$];
    logic [31:0] expect_w[$];
    int          expect_port;
    bit          bad_crc;
    bit          lossable;
    bit          cut;
    bit          void_frame;
    realtime     sent_time;
    realtime     did_sample_time;
    // server input only: a single word outside a frame, a frame cut after some words
    bit          stray;
    int          truncate_beats;
    bit          force_start;
    // downstream frames that the gateway must end with EOFa (too short or too long)
    bit          expect_abort;
  endclass

  int unsigned next_tag = 32'h0000_1000;

  // Header word 5 carries a unique tag, so every frame is found again at the far side
  function automatic fc_frame build_frame(int words, logic [23:0] d_id, logic [23:0] s_id,
                                          bit bad_crc, logic [31:0] sof, logic [31:0] eof);
    fc_frame frame;
    logic [31:0] body[$];
    frame = new;
    frame.tag = next_tag;
    next_tag++;
    frame.bad_crc = bad_crc;
    body.push_back(sof);
    body.push_back({8'h22, d_id});
    body.push_back({8'h00, s_id});
    body.push_back({8'h08, 24'h290000});
    body.push_back($urandom());
    body.push_back({16'h0000, 16'hFFFF});
    body.push_back(frame.tag);
    for (int i = 9; i < words; i++)
      body.push_back($urandom());
    // short frames keep only their first words
    while (body.size() > words - 2)
      void'(body.pop_back());
    body.push_back(32'h0);
    body.push_back(eof);
    body[body.size() - 2] = frame_crc(body);
    if (bad_crc)
      body[body.size() - 2] = body[body.size() - 2] ^ 32'h0000_0100;
    frame.w = body;
    return frame;
  endfunction

  function automatic logic [23:0] fabric_fcid(int login, int uplink);
    return {8'h60 + 8'(uplink), 8'h0A, 8'(login)};
  endfunction

  // Per-uplink fabric model state, shared between the fabric module and the test program
  class fabric_state;
    // controls
    bit      fail_link;
    int      link_up_delay = 12;
    bit      hold_rrdy;
    int      rrdy_delay_min = 2;
    int      rrdy_delay_max = 40;
    bit      pause_send;
    // frames that the fabric lets the gateway send after a link-up, as TX_CREDIT is set
    int      login_credit = 1;
    bit      check_restart = 1;
    fc_frame send_queue[$];
    // link state
    bit      active;
    int      fabric_credit;
    int      gateway_credit;
    int      rrdy_owed;
    realtime rrdy_due[$];
    int      rrdy_withheld;
    bit      reset_seen_high;
    realtime inactive_since;
    bit      sending;
    int      send_index;
    fc_frame current;
    bit      receiving;
    int      received_words;
    int      link_ups;
    bit      restart_pending;
    int      restart_cycles;
    int      restart_worst;
    // statistics
    int      frames_delivered;
    longint  bytes_delivered;
    realtime first_sof_time;
    realtime last_eof_time;
    int      frames_sent;
    realtime sent_eof_time;
    int      rrdy_received;
    bit      link_reset_during_loss;
    realtime link_reset_rise_time;
    // downstream SOF and EOF sent, R_RDY received, for the sustained rate
    realtime sof_times[$];
    realtime eof_times[$];
    realtime rrdy_times[$];
    int      eof_since_up;
    int      rrdy_since_up;
    int      early_rrdy;
    // downstream EOFs sent while an upstream frame was coming in, each making an R_RDY due mid-frame
    int      down_eof_in_up_frame;

    function void clear_statistics();
      sof_times.delete();
      eof_times.delete();
      rrdy_times.delete();
      frames_delivered = 0;
      bytes_delivered = 0;
      first_sof_time = -1;
      last_eof_time = 0;
    endfunction

    function void release_rrdy();
      hold_rrdy = 0;
      repeat (rrdy_withheld)
        rrdy_due.push_back($realtime);
      rrdy_withheld = 0;
    endfunction
  endclass

  fabric_state fabric[2];

  // Whole-block reference
  class npv_reference;
    logic [31:0] forward[256];
    logic [31:0] reverse[512];
    logic [31:0] forward_history[256][$];
    int          history_position[256];
    logic [15:0] prefix;
    longint unsigned counter[COUNTERS];
    bit          held[256];

    fc_frame login_queue[256][$];
    fc_frame down_queue[2][$];
    fc_frame by_tag[int unsigned];
    realtime login_last_eof[256];

    // loss accounting
    int up_lost;
    int pcs_cut;
    int down_lost;
    int up_delivered;
    int down_delivered;
    int down_aborted_seen;
    int down_crc_seen;
    int down_seen[2];
    int down_untagged;
    int clear_events[2];
    int tx_reset_events;
    realtime core_reset_time;

    // statistics per uplink for rates
    longint  down_bytes[2];
    realtime down_first[2];
    realtime down_last[2];
    realtime down_sof_times[2][$];
    realtime did_latency_worst;
    realtime did_latency_last;

    function new();
      core_reset();
      core_reset_time = -1.0e9;
    endfunction

    // Core reset: tables, registers, counters and queues are cleared
    function void core_reset();
      foreach (forward[i]) begin
        forward[i] = 0;
        forward_history[i].delete();
        forward_history[i].push_back(0);
        history_position[i] = 0;
        for (int j = 0; j < login_queue[i].size(); j++)
          login_queue[i][j].void_frame = 1;
        login_queue[i].delete();
        login_last_eof[i] = -1;
        held[i] = 0;
      end
      foreach (reverse[i])
        reverse[i] = 0;
      for (int u = 0; u < 2; u++) begin
        for (int j = 0; j < down_queue[u].size(); j++)
          down_queue[u][j].void_frame = 1;
        down_queue[u].delete();
      end
      prefix = 0;
      foreach (counter[i])
        counter[i] = 0;
      up_lost = 0;
      pcs_cut = 0;
      tx_reset_events = 0;
      for (int u = 0; u < 2; u++)
        down_seen[u] = 0;
      down_untagged = 0;
      core_reset_time = $realtime;
    endfunction

    // Table writes as accepted by the gateway. An accepted write to a held login leads to its
    // release once its drain is complete, so the login is taken as no longer held.
    function void forward_written(int login, logic [31:0] entry);
      forward[login] = entry;
      forward_history[login].push_back(entry);
      held[login] = 0;
    endfunction

    // No frame of the login is in flight, so its later frames all leave with this entry or a newer one
    function void forward_settled(int login);
      history_position[login] = forward_history[login].size() - 1;
    endfunction

    function void remap_written(int login);
      held[login] = 1;
    endfunction

    function void reverse_written(int index, logic [31:0] entry);
      reverse[index] = entry;
    endfunction

    // A login not held with a valid entry keeps a valid entry on its uplink
    function bit forward_would_refuse(int login, logic [31:0] entry);
      return !held[login] && forward[login][31] && (!entry[31] || entry[30] != forward[login][30]);
    endfunction

    // Upstream: frame taken on srv_in up to its EOF
    function void up_accepted(fc_frame frame, int port);
      int words;
      int login;
      logic [31:0] entry;
      words = frame.w.size();
      if (words < 9 || words > 537) begin
        counter[C_UP_FORMAT]++;
        return;
      end
      login = frame.w[2][7:0];
      entry = forward[login];
      if (!entry[31] || entry[29:26] != 4'(port)) begin
        counter[C_UP_LOGIN_ERRORS]++;
        return;
      end
      if (frame_crc(frame.w) != frame.w[words - 2]) begin
        counter[C_UP_CRC_ERRORS]++;
        return;
      end
      counter[C_UP_FRAMES]++;
      frame.upstream = 1;
      frame.login = login;
      frame.port = port;
      by_tag[frame.tag] = frame;
      login_queue[login].push_back(frame);
    endfunction

    // Queued frames of a login whose entry became invalid are discarded at egress
    function void up_discard_queued(int login);
      counter[C_UP_LOGIN_ERRORS] += login_queue[login].size();
      login_queue[login].delete();
    endfunction

    // The fabric saw EOF on upN_tx (the frames-sent count)
    function void up_eof_given(int uplink);
      counter[C_UP_SENT0 + uplink]++;
    endfunction

    // A frame reached the fabric whole
    function void up_observed(int uplink, ref logic [31:0] words[$], input realtime sof_time,
                              input realtime eof_time);
      fc_frame frame;
      int login;
      int index;
      int version;
      logic [31:0] entry;
      logic [31:0] expect_words[$];
      if (words.size() < 9) begin
        tb_error($sformatf("uplink %0d: frame of %0d words from the gateway", uplink, words.size()));
        return;
      end
      if (!by_tag.exists(words[6])) begin
        tb_error($sformatf("uplink %0d: unknown frame, tag %08h, S_ID %06h", uplink, words[6], words[2][23:0]));
        return;
      end
      frame = by_tag[words[6]];
      if (!frame.upstream) begin
        tb_error($sformatf("uplink %0d: downstream frame %08h came back upstream", uplink, frame.tag));
        return;
      end
      if (frame.void_frame) begin
        if (sof_time - core_reset_time > 500.0 || sof_time < core_reset_time)
          tb_error($sformatf("uplink %0d: frame %08h from before the core reset was sent", uplink, frame.tag));
        return;
      end
      login = frame.login;
      index = -1;
      for (int i = 0; i < login_queue[login].size(); i++)
        if (login_queue[login][i] == frame && index < 0)
          index = i;
      if (index < 0) begin
        tb_error($sformatf("uplink %0d: frame %08h of login %0d sent twice or after a later frame", uplink, frame.tag, login));
        return;
      end
      for (int i = 0; i < index; i++) begin
        if (!login_queue[login][i].lossable)
          tb_error($sformatf("login %0d: frame %08h skipped with no uplink clear (order or loss)", login, login_queue[login][i].tag));
        up_lost++;
      end
      for (int i = 0; i <= index; i++)
        void'(login_queue[login].pop_front());
      if (sof_time <= login_last_eof[login])
        tb_error($sformatf("login %0d: frame %08h started on uplink %0d before the previous frame of the login ended", login, frame.tag, uplink));
      login_last_eof[login] = eof_time;

      // entry used: the current one or a later write
      version = -1;
      for (int v = history_position[login]; v < forward_history[login].size(); v++) begin
        entry = forward_history[login][v];
        if (version < 0 && entry[31] && entry[30] == 1'(uplink) && entry[23:0] == words[2][23:0])
          version = v;
      end
      if (version < 0) begin
        tb_error($sformatf("uplink %0d: frame %08h of login %0d with S_ID %06h matches no forward entry (current %08h)",
                           uplink, frame.tag, login, words[2][23:0], forward[login]));
        return;
      end
      history_position[login] = version;
      expect_words = frame.w;
      expect_words[2] = {frame.w[2][31:24], words[2][23:0]};
      expect_words[expect_words.size() - 2] = frame_crc(expect_words);
      compare_words($sformatf("uplink %0d frame %08h", uplink, frame.tag), words, expect_words, words.size());
      up_delivered++;
    endfunction

    // Word by word comparison of the first count words
    function void compare_words(string name, ref logic [31:0] got[$], ref logic [31:0] expected[$], input int count);
      int mismatches;
      if (got.size() != expected.size() && count == got.size()) begin
        tb_error($sformatf("%s: %0d words, expected %0d", name, got.size(), expected.size()));
        return;
      end
      mismatches = 0;
      for (int i = 0; i < count && i < expected.size(); i++)
        if (got[i] !== expected[i]) begin
          if (mismatches < 3)
            tb_error($sformatf("%s: word %0d is %08h, expected %08h", name, i, got[i], expected[i]));
          mismatches++;
        end
    endfunction

    // Every frame still queued for an uplink may be lost by a clear
    function void uplink_clear(int uplink);
      clear_events[uplink]++;
      for (int login = 0; login < 256; login++) begin
        if (forward[login][31] && forward[login][30] == 1'(uplink))
          held[login] = 1;
        if (forward[login][30] == 1'(uplink) || !forward[login][31])
          for (int i = 0; i < login_queue[login].size(); i++)
            login_queue[login][i].lossable = 1;
      end
      for (int i = 0; i < down_queue[uplink].size(); i++)
        down_queue[uplink][i].lossable = 1;
    endfunction

    // Downstream: the fabric starts a frame on uplink u
    function void down_sent(int uplink, fc_frame frame);
      int index;
      logic [31:0] entry;
      logic [31:0] crc;
      frame.upstream = 0;
      frame.uplink = uplink;
      frame.sent_time = $realtime;
      by_tag[frame.tag] = frame;
      // A frame shorter than 9 words is counted as aborted. With no header word it has no D_ID
      // to look up, so nothing of it reaches srv_out.
      if (frame.w.size() < 3) begin
        counter[C_DOWN_ABORTED]++;
        return;
      end
      index = {uplink[0], frame.w[1][7:0]};
      entry = reverse[index];
      if (!entry[31]) begin
        counter[C_DOWN_LOOKUP]++;
        return;
      end
      frame.login = entry[7:0];
      frame.expect_port = entry[11:8];
      frame.expect_w = frame.w;
      frame.expect_w[1] = {frame.w[1][31:24], prefix, entry[7:0]};
      crc = frame_crc(frame.expect_w);
      if (frame.bad_crc) begin
        frame.expect_w[frame.w.size() - 2] = ~crc;
        frame.expect_w[frame.w.size() - 1] = EOFNI_WORD;
      end else begin
        frame.expect_w[frame.w.size() - 2] = crc;
      end
      down_queue[uplink].push_back(frame);
    endfunction

    function void down_cut(int uplink, fc_frame frame);
      frame.cut = 1;
      frame.lossable = 1;
    endfunction

    // A frame left srv_out
    function void down_observed(ref logic [31:0] words[$], input int port, input realtime first_beat_time);
      fc_frame frame;
      int uplink;
      int index;
      logic [31:0] eof;
      eof = words[words.size() - 1];
      if (eof == EOFA_WORD) begin
        counter[C_DOWN_ABORTED]++;
        down_aborted_seen++;
      end
      // a frame too short to carry its tag
      if (words.size() < 9 && eof == EOFA_WORD) begin
        down_untagged++;
        return;
      end
      if (words.size() < 8) begin
        tb_error($sformatf("srv_out: frame of %0d words not ended with EOFa", words.size()));
        return;
      end
      if (!by_tag.exists(words[6])) begin
        tb_error($sformatf("srv_out: unknown frame, tag %08h, D_ID %06h", words[6], words[1][23:0]));
        return;
      end
      frame = by_tag[words[6]];
      if (frame.upstream) begin
        tb_error($sformatf("srv_out: upstream frame %08h came back downstream", frame.tag));
        return;
      end
      if (frame.void_frame) begin
        if (first_beat_time - core_reset_time > 500.0 || first_beat_time < core_reset_time)
          tb_error($sformatf("srv_out: frame %08h from before the core reset", frame.tag));
        return;
      end
      uplink = frame.uplink;
      index = -1;
      for (int i = 0; i < down_queue[uplink].size(); i++)
        if (down_queue[uplink][i] == frame && index < 0)
          index = i;
      if (index < 0) begin
        tb_error($sformatf("srv_out: frame %08h of uplink %0d not expected (discarded, repeated or reordered)", frame.tag, uplink));
        return;
      end
      for (int i = 0; i < index; i++) begin
        if (!down_queue[uplink][i].lossable)
          tb_error($sformatf("srv_out: frame %08h of uplink %0d skipped with no uplink clear (order or loss)", down_queue[uplink][i].tag, uplink));
        down_lost++;
      end
      for (int i = 0; i <= index; i++)
        void'(down_queue[uplink].pop_front());
      if (port != frame.expect_port)
        tb_error($sformatf("srv_out: frame %08h on port %0d, expected %0d", frame.tag, port, frame.expect_port));
      down_seen[uplink]++;
      if (frame.expect_abort && eof != EOFA_WORD)
        tb_error($sformatf("srv_out: frame %08h of %0d words ended with %08h, expected EOFa", frame.tag, frame.w.size(), eof));
      if (eof == EOFA_WORD) begin
        if (!frame.lossable && !frame.expect_abort)
          tb_error($sformatf("srv_out: frame %08h of uplink %0d ended with EOFa with no clear", frame.tag, uplink));
        if (frame.expect_abort && frame.w.size() > 537 && words.size() != 537)
          tb_error($sformatf("srv_out: frame %08h of %0d words left as %0d words, expected 536 and EOFa", frame.tag, frame.w.size(), words.size()));
        compare_words($sformatf("srv_out aborted frame %08h", frame.tag), words, frame.expect_w, words.size() - 2);
      end else begin
        compare_words($sformatf("srv_out frame %08h", frame.tag), words, frame.expect_w, words.size());
        if (eof == EOFNI_WORD) begin
          counter[C_DOWN_CRC]++;
          down_crc_seen++;
        end
        if (down_first[uplink] < 0)
          down_first[uplink] = first_beat_time;
        down_last[uplink] = $realtime;
        down_bytes[uplink] += 4 * words.size();
        down_sof_times[uplink].push_back(first_beat_time);
      end
      // measured to the core edge that put the SOF word on srv_out
      if (frame.did_sample_time > 0) begin
        did_latency_last = first_beat_time - core_period_ns - frame.did_sample_time;
        if (did_latency_last > did_latency_worst)
          did_latency_worst = did_latency_last;
      end
      down_delivered++;
    endfunction

    function void clear_rates();
      for (int u = 0; u < 2; u++) begin
        down_bytes[u] = 0;
        down_first[u] = -1;
        down_last[u] = 0;
        down_sof_times[u].delete();
      end
    endfunction

    function int pending_up(bit include_lossable);
      int count;
      count = 0;
      for (int i = 0; i < 256; i++)
        for (int j = 0; j < login_queue[i].size(); j++)
          if (include_lossable || !login_queue[i][j].lossable)
            count++;
      return count;
    endfunction

    function int pending_down(bit include_lossable);
      int count;
      count = 0;
      for (int u = 0; u < 2; u++)
        for (int j = 0; j < down_queue[u].size(); j++)
          if (include_lossable || !down_queue[u][j].lossable)
            count++;
      return count;
    endfunction

    // At a quiet point: what is still expected is lost, and must have been lossable
    function void settle();
      for (int i = 0; i < 256; i++) begin
        for (int j = 0; j < login_queue[i].size(); j++) begin
          if (!login_queue[i][j].lossable)
            tb_error($sformatf("login %0d: frame %08h never sent", i, login_queue[i][j].tag));
          up_lost++;
        end
        login_queue[i].delete();
      end
      for (int u = 0; u < 2; u++) begin
        for (int j = 0; j < down_queue[u].size(); j++) begin
          if (!down_queue[u][j].lossable)
            tb_error($sformatf("uplink %0d: frame %08h never reached srv_out", u, down_queue[u][j].tag));
          down_lost++;
        end
        down_queue[u].delete();
      end
    endfunction
  endclass

  npv_reference model;

endpackage
