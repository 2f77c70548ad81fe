// Uplink control: up and down state, clear sequence, link reset request and transmit credit
//
// Every clear of the uplink runs the same sequence. The link reset request rises,
// the receive path is held for a few cycles, and once the transmitter has raised
// its link reset output the transmit path is held as well, which cuts any frame in
// progress and empties the tx FIFO and its counts in both domains. The request
// falls when both paths run again, the receive clock is present, the tables are
// ready and down_buffer has room for the login frame of this uplink.
`default_nettype none

module uplink_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       rx_core_rst_n,
  input  wire       tx_core_rst_n,

  // state of the uplink
  input  wire       link_active,
  input  wire       clock_lost,
  input  wire       rx_running,
  input  wire       tx_running,
  input  wire       tx_link_reset,
  input  wire       room_for_login,
  input  wire       tables_ready,

  // counts from the uplink domains, not yet synchronized
  input  wire [3:0] rrdy_code,
  input  wire [3:0] sent_code,

  // clears and the link reset request
  output wire       rx_hold,
  output wire       tx_hold,
  output wire       link_release,

  // owed R_RDYs
  input  wire       rrdy_owed,
  output wire [5:0] owed_code,

  // transmit credit
  input  wire [7:0] transmit_credit,
  input  wire       credit_take,
  input  wire       credit_return,
  output wire [7:0] credit,
  output wire       credit_available,

  // status and events
  output wire       uplink_up,
  output wire       link_reset_requested,
  output wire       clock_present,
  output wire       up_event,
  output wire       down_event,
  output wire       frame_sent,
  output wire       transmit_flushed,
  output wire       uplink_committed,
  output wire       uplink_clear
);

  localparam [2:0] STATE_HOLD_RX   = 3'd0;
  localparam [2:0] STATE_WAIT_LINK = 3'd1;
  localparam [2:0] STATE_SETTLE    = 3'd2;
  localparam [2:0] STATE_HOLD_TX   = 3'd3;
  localparam [2:0] STATE_WAIT_TX   = 3'd4;
  localparam [2:0] STATE_RELEASE   = 3'd5;
  localparam [2:0] STATE_RUN       = 3'd6;

  // Synchronizers on the core reset
  wire link_active_seen;
  wire link_reset_seen;

  bit_sync #(.WIDTH(1)) link_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_active),
    .q     (link_active_seen)
  );

  bit_sync #(.WIDTH(1)) link_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_link_reset),
    .q     (link_reset_seen)
  );

  // Clear sequence
  reg  [2:0] state;
  reg  [1:0] wait_cycles;
  reg        request;
  reg        link_was_active;
  reg        up;
  reg        up_pulse;
  reg        down_pulse;
  reg        flushed_pulse;
  reg        rx_hold_q;
  reg        tx_hold_q;
  wire       trigger;
  wire       up_next;

  assign trigger = (state == STATE_RUN) & (~rx_running | ~tx_running | clock_lost | (link_was_active & ~link_active_seen));
  assign up_next = (state == STATE_RUN) & ~trigger & link_active_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HOLD_RX;
      wait_cycles <= 2'd0;
      request <= 1'b1;
      link_was_active <= 1'b0;
      up <= 1'b0;
      up_pulse <= 1'b0;
      down_pulse <= 1'b0;
      flushed_pulse <= 1'b0;
      rx_hold_q <= 1'b1;
      tx_hold_q <= 1'b0;
    end else begin
      up <= up_next;
      up_pulse <= up_next & ~up;
      down_pulse <= trigger & up;
      flushed_pulse <= 1'b0;
      rx_hold_q <= clock_lost | (state == STATE_HOLD_RX);
      tx_hold_q <= (state == STATE_HOLD_TX);
      wait_cycles <= wait_cycles + 2'd1;

      case (state)
        STATE_HOLD_RX: begin
          if (wait_cycles == 2'd3) begin
            state <= STATE_WAIT_LINK;
          end
        end

        // Frames that finish before the transmitter sees the request still count as sent
        STATE_WAIT_LINK: begin
          wait_cycles <= 2'd0;
          if (link_reset_seen) begin
            state <= STATE_SETTLE;
          end
        end

        STATE_SETTLE: begin
          if (wait_cycles == 2'd3) begin
            state <= STATE_HOLD_TX;
          end
        end

        STATE_HOLD_TX: begin
          if (wait_cycles == 2'd3) begin
            state <= STATE_WAIT_TX;
          end
        end

        STATE_WAIT_TX: begin
          wait_cycles <= 2'd0;
          if (tx_running & ~tx_hold_q) begin
            flushed_pulse <= 1'b1;
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          wait_cycles <= 2'd0;
          link_was_active <= 1'b0;
          if (rx_running & tx_running & ~clock_lost & ~rx_hold_q & room_for_login & tables_ready) begin
            request <= 1'b0;
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          wait_cycles <= 2'd0;
          if (trigger) begin
            request <= 1'b1;
            state <= STATE_HOLD_RX;
          end else if (link_active_seen) begin
            link_was_active <= 1'b1;
          end
        end

        default: begin
          state <= STATE_HOLD_RX;
        end
      endcase
    end
  end

  assign rx_hold = rx_hold_q;
  assign tx_hold = tx_hold_q;
  assign link_release = ~request;
  assign uplink_up = up;
  assign link_reset_requested = request;
  assign clock_present = ~clock_lost;
  assign up_event = up_pulse;
  assign down_event = down_pulse;
  assign transmit_flushed = flushed_pulse;
  assign uplink_committed = ~request;
  assign uplink_clear = (state == STATE_HOLD_RX);

  // Received R_RDYs, cleared with the receive path
  wire [3:0] rrdy_seen_code;
  reg  [3:0] rrdy_total;
  reg  [3:0] rrdy_counted;
  reg        rrdy_pulse;

  // Three flops and counted only while the receive half runs, so the count's
  // jump to zero when that half is reset never shows as R_RDYs
  bit_sync #(.WIDTH(4), .STAGES(3)) rrdy_sync (
    .clk   (clk),
    .rst_n (rx_core_rst_n),
    .d     (rrdy_code),
    .q     (rrdy_seen_code)
  );

  always @(*) begin
    rrdy_total[3] = rrdy_seen_code[3];
    rrdy_total[2] = rrdy_total[3] ^ rrdy_seen_code[2];
    rrdy_total[1] = rrdy_total[2] ^ rrdy_seen_code[1];
    rrdy_total[0] = rrdy_total[1] ^ rrdy_seen_code[0];
  end

  always @(posedge clk or negedge rx_core_rst_n) begin
    if (!rx_core_rst_n) begin
      rrdy_counted <= 4'd0;
      rrdy_pulse <= 1'b0;
    end else begin
      rrdy_pulse <= 1'b0;
      if (rx_running & (rrdy_total != rrdy_counted)) begin
        rrdy_counted <= rrdy_counted + 4'd1;
        rrdy_pulse <= 1'b1;
      end
    end
  end

  // Frames sent, cleared with the transmit path
  wire [3:0] sent_seen_code;
  reg  [3:0] sent_total;
  reg  [3:0] sent_counted;
  reg        sent_pulse;

  // Likewise for the frames-sent count and the transmit half
  bit_sync #(.WIDTH(4), .STAGES(3)) sent_sync (
    .clk   (clk),
    .rst_n (tx_core_rst_n),
    .d     (sent_code),
    .q     (sent_seen_code)
  );

  always @(*) begin
    sent_total[3] = sent_seen_code[3];
    sent_total[2] = sent_total[3] ^ sent_seen_code[2];
    sent_total[1] = sent_total[2] ^ sent_seen_code[1];
    sent_total[0] = sent_total[1] ^ sent_seen_code[0];
  end

  always @(posedge clk or negedge tx_core_rst_n) begin
    if (!tx_core_rst_n) begin
      sent_counted <= 4'd0;
      sent_pulse <= 1'b0;
    end else begin
      sent_pulse <= 1'b0;
      if (tx_running & (sent_total != sent_counted)) begin
        sent_counted <= sent_counted + 4'd1;
        sent_pulse <= 1'b1;
      end
    end
  end

  assign frame_sent = sent_pulse;

  // Owed R_RDYs, cleared with the transmit path
  reg  [5:0] owed_count;
  reg  [5:0] owed_gray;
  wire [5:0] owed_count_next;

  assign owed_count_next = owed_count + 6'd1;

  always @(posedge clk or negedge tx_core_rst_n) begin
    if (!tx_core_rst_n) begin
      owed_count <= 6'd0;
      owed_gray <= 6'd0;
    end else if (rrdy_owed & tx_running) begin
      owed_count <= owed_count_next;
      owed_gray <= owed_count_next ^ (owed_count_next >> 1);
    end
  end

  assign owed_code = owed_gray;

  // Transmit credit
  reg  [7:0] credit_q;
  wire [9:0] credit_sum;
  wire [9:0] credit_after;
  wire       credit_add;

  assign credit_add = rrdy_pulse | credit_return;
  assign credit_sum = {2'b00, credit_q} + {9'd0, rrdy_pulse} + {9'd0, credit_return};
  assign credit_after = credit_sum - {9'd0, credit_take & (credit_sum != 10'd0)};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 8'd0;
    end else if (!up_next) begin
      credit_q <= 8'd0;
    end else if (!up) begin
      credit_q <= transmit_credit;
    end else if (credit_add | credit_take) begin
      credit_q <= (credit_after > 10'd255) ? 8'd255 : credit_after[7:0];
    end
  end

  assign credit = credit_q;
  assign credit_available = up & (credit_q != 8'd0);

endmodule

`default_nettype wire
