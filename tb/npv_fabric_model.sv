// Fabric port and PCS of one uplink
`timescale 1ns/1ps

module npv_fabric_model #(
    parameter int UPLINK = 0
) (
    input  logic        clk_rx,
    input  logic        clk_tx,
    input  logic        loss_of_signal,
    input  logic        tx_reset_asserted,
    output logic [31:0] rx_data,
    output logic [3:0]  rx_k,
    output logic        rx_link_active,
    input  logic [31:0] tx_data,
    input  logic [3:0]  tx_k,
    input  logic        tx_link_reset
);
  import npv_reference_pkg::*;

  fabric_state state;
  bit          trace_restart;
  logic        active_q = 1'b0;
  int          up_count;
  int          down_cycles;
  logic        did_pending;

  // Set by the test program. A stop shorter than the clock monitor's window must not raise
  // the link reset while the clock is stopped, one longer must. Strict clears write off only
  // what can be in flight, so that a held frame is never taken as lost.
  bit          expect_loss_reset = 1;
  bit          strict_clear = 0;
  bit          reset_since_loss;
  realtime     up_sof_time;

  // Receive side of the gateway
  logic [31:0] tx_words[$];
  bit          frame_whole;
  bit          frame_late;
  bit          reset_since_sof;
  realtime     sof_time;
  int          gap_words;
  int          idle_run;
  bit          gap_valid;

  assign rx_link_active = active_q & ~loss_of_signal;

  initial begin
    state = new;
    trace_restart = $test$plusargs("trace_out");
    state.clear_statistics();
    fabric[UPLINK] = state;
    rx_data = IDLE_WORD;
    rx_k = K_ORDERED;
  end

  // Only a frame on the wire, or one that the gateway could still take with its credit, and a
  // downstream frame whose EOF is still in the receive pipeline may be written off
  function automatic void clear_in_flight();
    int last;
    model.clear_events[UPLINK]++;
    for (int login = 0; login < 256; login++)
      if (model.forward[login][31] && model.forward[login][30] == 1'(UPLINK)) begin
        if (model.login_queue[login].size() > 0 && (state.receiving || (state.gateway_credit > 0 && !model.held[login])))
          model.login_queue[login][0].lossable = 1;
        model.held[login] = 1;
      end
    last = model.down_queue[UPLINK].size() - 1;
    if (last >= 0 && $realtime - state.sent_eof_time < 4 * UPLINK_PERIOD_NS)
      model.down_queue[UPLINK][last].lossable = 1;
  endfunction

  // Link goes down: cut what we send and drop owed R_RDYs
  function automatic void go_down();
    if (state.active && state.sending) begin
      model.down_cut(UPLINK, state.current);
      state.sending = 0;
    end
    if (state.active && strict_clear)
      clear_in_flight();
    else if (state.active)
      model.uplink_clear(UPLINK);
    state.active = 0;
    state.rrdy_owed = 0;
    state.rrdy_due.delete();
    state.rrdy_withheld = 0;
    state.reset_seen_high = tx_link_reset;
    state.inactive_since = $realtime;
    down_cycles = 0;
    up_count = 0;
  endfunction

  // Loss of signal acts at once, with the receive clock stopped
  always @(posedge loss_of_signal) begin
    if (trace_restart)
      $display("%0.1f ns: uplink %0d receive clock stops, sending %b word %0d", $realtime, UPLINK, state.sending, state.send_index);
    go_down();
    active_q = 1'b0;
    state.link_reset_during_loss = 0;
    reset_since_loss = 0;
  end

  always @(negedge loss_of_signal) begin
    if (trace_restart)
      $display("%0.1f ns: uplink %0d receive clock restarts, link reset %b", $realtime, UPLINK, tx_link_reset);
    state.restart_pending = 1;
    state.restart_cycles = 0;
  end

  // Fabric to gateway, on the recovered clock
  always @(posedge clk_rx) begin
    if (did_pending && state.current != null)
      state.current.did_sample_time = $realtime;
    did_pending = 0;

    // Link reset must fall within 64 cycles of a restart. After a short stop it is raised only
    // once the gateway sees link active low, so it must rise and fall again in that time.
    if (state.restart_pending) begin
      state.restart_cycles++;
      if (!tx_link_reset && reset_since_loss) begin
        state.restart_pending = 0;
        if (trace_restart)
          $display("%0.1f ns: uplink %0d link reset fell %0d receive cycles after the clock restart", $realtime, UPLINK, state.restart_cycles);
        if (state.restart_cycles > state.restart_worst)
          state.restart_worst = state.restart_cycles;
        if (state.check_restart && state.restart_cycles > 64)
          tb_error($sformatf("uplink %0d: link reset fell %0d receive cycles after the clock restart", UPLINK, state.restart_cycles));
        if (expect_loss_reset && !state.link_reset_during_loss)
          tb_error($sformatf("uplink %0d: no link reset request during the clock loss", UPLINK));
        if (!expect_loss_reset && state.link_reset_during_loss)
          tb_error($sformatf("uplink %0d: link reset during a stop shorter than the clock monitor's window", UPLINK));
      end else if (state.check_restart && state.restart_cycles == 65) begin
        tb_error($sformatf("uplink %0d: link reset not released 64 receive cycles after the clock restart", UPLINK));
      end
    end

    while (state.rrdy_due.size() > 0 && state.rrdy_due[0] <= $realtime) begin
      void'(state.rrdy_due.pop_front());
      state.rrdy_owed++;
    end

    if (!state.active) begin
      down_cycles++;
      if (tx_link_reset)
        state.reset_seen_high = 1;
      if (!state.reset_seen_high && down_cycles == 2000 && !loss_of_signal)
        tb_error($sformatf("uplink %0d: no link reset request after the link went down", UPLINK));
      if (!state.fail_link && !loss_of_signal && !tx_link_reset && state.reset_seen_high)
        up_count++;
      else
        up_count = 0;
      rx_data <= LR_WORD;
      rx_k <= K_ORDERED;
      if (up_count >= state.link_up_delay) begin
        // link reset done: login credit of one frame each way
        state.active = 1;
        active_q <= 1'b1;
        state.fabric_credit = 1;
        state.gateway_credit = state.login_credit;
        state.rrdy_owed = 0;
        state.rrdy_due.delete();
        state.rrdy_withheld = 0;
        state.sending = 0;
        state.link_ups++;
        state.eof_since_up = 0;
        state.rrdy_since_up = 0;
        gap_words = 0;
        idle_run = 0;
        rx_data <= IDLE_WORD;
      end
    end else if (tx_link_reset || state.fail_link) begin
      go_down();
      active_q <= 1'b0;
      rx_data <= LR_WORD;
      rx_k <= K_ORDERED;
    end else if (state.sending) begin
      rx_data <= state.current.w[state.send_index];
      rx_k <= (state.send_index == state.current.w.size() - 1) ? K_ORDERED : 4'b0000;
      if (state.send_index == 1)
        did_pending = 1;
      state.send_index++;
      if (state.send_index == state.current.w.size()) begin
        state.sending = 0;
        state.frames_sent++;
        if (state.receiving)
          state.down_eof_in_up_frame++;
        state.sent_eof_time = $realtime;
        state.eof_times.push_back($realtime);
        state.eof_since_up++;
        gap_words = 0;
        idle_run = 0;
      end
    end else if (state.rrdy_owed > 0) begin
      rx_data <= RRDY_WORD;
      rx_k <= K_ORDERED;
      state.rrdy_owed--;
      state.gateway_credit++;
      gap_words++;
      idle_run = 0;
    end else if (gap_words >= 6 && idle_run >= 2 && state.fabric_credit > 0 &&
                 state.send_queue.size() > 0 && !state.pause_send) begin
      state.current = state.send_queue.pop_front();
      state.fabric_credit--;
      state.sof_times.push_back($realtime);
      model.down_sent(UPLINK, state.current);
      rx_data <= state.current.w[0];
      rx_k <= K_ORDERED;
      state.send_index = 1;
      state.sending = 1;
    end else begin
      rx_data <= IDLE_WORD;
      rx_k <= K_ORDERED;
      gap_words++;
      idle_run++;
    end
  end

  // Gateway to fabric, on the transmit clock
  logic [31:0] word;
  logic [3:0]  word_k;
  bit          passing;
  int          tx_gap;
  int          tx_idle_run;
  logic        link_reset_q = 1'b0;

  always @(posedge clk_tx) begin
    word = tx_data;
    word_k = tx_k;
    passing = state.active && !loss_of_signal && !tx_link_reset;
    if (tx_link_reset === 1'b1 && link_reset_q !== 1'b1)
      state.link_reset_rise_time = $realtime;
    link_reset_q = tx_link_reset;
    // the link reset comes first, so a frame in progress is cut with no EOF and none starts
    if (tx_link_reset === 1'b1 && !tx_reset_asserted && word_k == K_ORDERED && word[31:24] == 8'hBC &&
        (is_sof(word, word_k) || (is_eof(word, word_k) && state.receiving)))
      tb_error($sformatf("uplink %0d: %08h on the transmit side during link reset", UPLINK, word));
    if (tx_link_reset) begin
      state.reset_seen_high = 1;
      reset_since_loss = 1;
      if (loss_of_signal)
        state.link_reset_during_loss = 1;
      reset_since_sof = 1;
    end

    if (tx_reset_asserted) begin
      if (word !== IDLE_WORD || word_k !== K_ORDERED)
        tb_error($sformatf("uplink %0d: transmit word %08h/%b during rst_up_tx_n, expected IDLE", UPLINK, word, word_k));
      if (tx_link_reset !== 1'b1)
        tb_error($sformatf("uplink %0d: link reset not requested during rst_up_tx_n", UPLINK));
    end else if ($isunknown({word, word_k, tx_link_reset})) begin
      tb_error($sformatf("uplink %0d: unknown transmit output", UPLINK));
    end

    if (word_k == K_ORDERED && word[31:24] == 8'hBC && is_sof(word, word_k)) begin
      if (state.receiving && !reset_since_sof && passing)
        tb_error($sformatf("uplink %0d: SOF inside a frame with no link reset", UPLINK));
      if (passing && gap_valid && (tx_gap < 6 || tx_idle_run < 2))
        tb_error($sformatf("uplink %0d: gap of %0d words (%0d IDLE last) before a SOF", UPLINK, tx_gap, tx_idle_run));
      tx_words.delete();
      tx_words.push_back(word);
      state.received_words = 1;
      state.receiving = 1;
      frame_whole = passing;
      frame_late = !passing && ($realtime - state.inactive_since > 40 * UPLINK_PERIOD_NS);
      reset_since_sof = tx_link_reset;
      sof_time = $realtime;
      up_sof_time = $realtime;
      if (passing) begin
        state.gateway_credit--;
        if (state.gateway_credit < 0)
          tb_error($sformatf("uplink %0d: gateway sent a frame without credit", UPLINK));
      end
    end else if (word_k == K_ORDERED && is_eof(word, word_k)) begin
      if (state.receiving) begin
        tx_words.push_back(word);
        model.up_eof_given(UPLINK);
        frame_whole = frame_whole && passing;
        if (frame_whole) begin
          model.up_observed(UPLINK, tx_words, sof_time, $realtime);
          state.frames_delivered++;
          state.bytes_delivered += 4 * tx_words.size();
          if (state.first_sof_time < 0)
            state.first_sof_time = sof_time;
          state.last_eof_time = $realtime;
          // R_RDY back after a while
          if (state.hold_rrdy)
            state.rrdy_withheld++;
          else
            state.rrdy_due.push_back($realtime + $urandom_range(state.rrdy_delay_max, state.rrdy_delay_min) * UPLINK_PERIOD_NS);
        end else if (!frame_late) begin
          model.pcs_cut++;
        end
        state.receiving = 0;
      end else if (passing) begin
        tb_error($sformatf("uplink %0d: EOF outside a frame", UPLINK));
      end
      tx_gap = 0;
      tx_idle_run = 0;
      gap_valid = passing;
    end else if (word_k == K_ORDERED && word == IDLE_WORD) begin
      if (state.receiving && passing && !reset_since_sof)
        tb_error($sformatf("uplink %0d: IDLE inside a frame", UPLINK));
      tx_gap++;
      tx_idle_run++;
    end else if (word_k == K_ORDERED && word == RRDY_WORD) begin
      if (state.receiving && passing && !reset_since_sof)
        tb_error($sformatf("uplink %0d: R_RDY inside a frame", UPLINK));
      if (passing) begin
        state.fabric_credit++;
        state.rrdy_received++;
        state.rrdy_times.push_back($realtime);
        // an R_RDY returns a frame that has been received, so it follows that frame's EOF
        state.rrdy_since_up++;
        if (state.rrdy_since_up > state.eof_since_up) begin
          state.early_rrdy++;
          if (state.early_rrdy == 1)
            tb_error($sformatf("uplink %0d: R_RDY %0d since link-up before the EOF of frame %0d (%0d words into it)", UPLINK,
                               state.rrdy_since_up, state.rrdy_since_up, state.send_index));
        end
      end
      tx_gap++;
      tx_idle_run = 0;
    end else begin
      if (state.receiving) begin
        if (word_k != 4'b0000 && passing)
          tb_error($sformatf("uplink %0d: K flags %b on a frame data word", UPLINK, word_k));
        tx_words.push_back(word);
        state.received_words = tx_words.size();
        if (tx_words.size() > 600) begin
          tb_error($sformatf("uplink %0d: frame without EOF", UPLINK));
          state.receiving = 0;
        end
      end else if (passing) begin
        tb_error($sformatf("uplink %0d: word %08h/%b outside a frame", UPLINK, word, word_k));
      end
      tx_gap++;
      tx_idle_run = 0;
    end
    if (!passing) begin
      frame_whole = 0;
      gap_valid = 0;
    end
  end

endmodule
