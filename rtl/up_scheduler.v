// Upstream scheduler: round robin over eligible logins, one dequeue pass at a time
//
// A pass serves one uplink whose egress is free: from the logins that are non-empty,
// not held and on that uplink it picks a group of 16 and then a login in it, round
// robin from the uplink's last pick, and checks the pick again against the current
// flops before committing the dequeue. The commit starts the forward
// lookup, takes a credit and marks the egress busy until it reports done.
`default_nettype none

module up_scheduler (
  input  wire         clk,
  input  wire         rst_n,

  // eligibility
  input  wire [255:0] nonempty,
  input  wire [255:0] held,
  input  wire [255:0] login_uplink,
  input  wire [1:0]   uplink_up,
  input  wire [1:0]   credit_available,
  input  wire [1:0]   egress_done,
  input  wire [1:0]   dequeue_valid,

  // commit
  output reg  [1:0]   dequeue_request,
  output reg  [7:0]   dequeue_login,
  output reg  [1:0]   credit_take,
  output reg          forward_lookup,
  output reg  [7:0]   forward_lookup_login,
  output reg  [1:0]   entry_valid
);

  localparam [2:0] STEP_IDLE   = 3'd0;
  localparam [2:0] STEP_LOAD   = 3'd1;
  localparam [2:0] STEP_GROUPS = 3'd2;
  localparam [2:0] STEP_GROUP  = 3'd3;
  localparam [2:0] STEP_LOGIN  = 3'd4;
  localparam [2:0] STEP_CHECK  = 3'd5;

  reg [2:0] step;
  reg       uplink;
  reg       served_last;
  reg [1:0] busy;
  reg [1:0] pending;
  reg [7:0] pending_login0;
  reg [7:0] pending_login1;
  reg [7:0] last0;
  reg [7:0] last1;

  // Uplink of the next pass
  wire [1:0] candidate;
  wire       choose;
  assign candidate = uplink_up & credit_available & ~busy;
  assign choose = (candidate == 2'b11) ? ~served_last : candidate[1];

  // Eligible logins of the pass, taken from the live vectors at each step.
  // A login that changes during the pass is caught by the final check.
  wire [255:0] eligible;
  assign eligible = nonempty & ~held & (login_uplink ^ {256{~uplink}});

  // Round robin start, one past the last pick
  reg  [7:0] start;
  wire [7:0] start_next;
  assign start_next = (uplink ? last1 : last0) + 8'd1;

  wire [15:0] at_or_above;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : threshold
      assign at_or_above[bit_index] = bit_index >= start[3:0];
    end
  endgenerate

  // Groups of 16
  reg  [15:0] group_any;
  reg         start_hit;
  wire [15:0] group_or;

  genvar group_index;
  generate
    for (group_index = 0; group_index < 16; group_index = group_index + 1) begin : groups
      assign group_or[group_index] = |eligible[16*group_index +: 16];
    end
  endgenerate

  // Group pick: the start's own group above the start, then the groups after it, then from 0
  reg  [3:0]  group;
  reg         group_found;
  reg         from_start;
  wire [15:0] groups_after;
  reg  [3:0]  first_after;
  reg  [3:0]  first_any;

  generate
    assign groups_after[0] = 1'b0;
    for (group_index = 1; group_index < 16; group_index = group_index + 1) begin : after
      assign groups_after[group_index] = group_any[group_index] & (start[7:4] < group_index);
    end
  endgenerate

  integer group_scan;

  always @(*) begin
    first_after = 4'd0;
    first_any = 4'd0;
    for (group_scan = 15; group_scan >= 0; group_scan = group_scan - 1) begin
      if (groups_after[group_scan]) begin
        first_after = group_scan[3:0];
      end
      if (group_any[group_scan]) begin
        first_any = group_scan[3:0];
      end
    end
  end

  // Login pick in the group
  reg  [7:0]  pick;
  reg         pick_found;
  wire [15:0] slice;
  wire [15:0] candidates_in_group;
  reg  [3:0]  first_in_group;
  assign slice = eligible[16*group +: 16];
  assign candidates_in_group = from_start ? (slice & at_or_above) : slice;

  integer login_scan;

  always @(*) begin
    first_in_group = 4'd0;
    for (login_scan = 15; login_scan >= 0; login_scan = login_scan - 1) begin
      if (candidates_in_group[login_scan]) begin
        first_in_group = login_scan[3:0];
      end
    end
  end

  // Final check against the current flops
  wire       other_pending;
  wire [7:0] other_login;
  wire       commit;
  assign other_pending = uplink ? pending[0] : pending[1];
  assign other_login = uplink ? pending_login0 : pending_login1;
  assign commit = (step == STEP_CHECK) & pick_found & ~held[pick] & nonempty[pick] & (login_uplink[pick] == uplink) & uplink_up[uplink] & credit_available[uplink] & ~(other_pending & (other_login == pick));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      uplink <= 1'b0;
      served_last <= 1'b0;
      start <= 8'd0;
      group_any <= 16'd0;
      start_hit <= 1'b0;
      group <= 4'd0;
      group_found <= 1'b0;
      from_start <= 1'b0;
      pick <= 8'd0;
      pick_found <= 1'b0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (|candidate) begin
            uplink <= choose;
            served_last <= choose;
            step <= STEP_LOAD;
          end
        end
        STEP_LOAD: begin
          start <= start_next;
          step <= STEP_GROUPS;
        end
        STEP_GROUPS: begin
          group_any <= group_or;
          start_hit <= |(eligible[16*start[7:4] +: 16] & at_or_above);
          step <= STEP_GROUP;
        end
        STEP_GROUP: begin
          group_found <= |group_any;
          if (start_hit) begin
            group <= start[7:4];
            from_start <= 1'b1;
          end else if (|groups_after) begin
            group <= first_after;
            from_start <= 1'b0;
          end else begin
            group <= first_any;
            from_start <= 1'b0;
          end
          step <= STEP_LOGIN;
        end
        STEP_LOGIN: begin
          pick <= {group, first_in_group};
          pick_found <= group_found & (|candidates_in_group);
          step <= STEP_CHECK;
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // Commit and the egress state
  reg [1:0] request_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_request <= 2'd0;
      dequeue_login <= 8'd0;
      credit_take <= 2'd0;
      forward_lookup <= 1'b0;
      forward_lookup_login <= 8'd0;
      entry_valid <= 2'd0;
      request_delay <= 2'd0;
      busy <= 2'd0;
      pending <= 2'd0;
      pending_login0 <= 8'd0;
      pending_login1 <= 8'd0;
      last0 <= 8'd0;
      last1 <= 8'd0;
    end else begin
      dequeue_request <= {commit & uplink, commit & ~uplink};
      credit_take <= {commit & uplink, commit & ~uplink};
      forward_lookup <= commit;

      // The logins load at every check and the login registers of the
      // uplink one cycle after its commit, to keep them off the check's path.
      if (step == STEP_CHECK) begin
        dequeue_login <= pick;
        forward_lookup_login <= pick;
      end
      if (dequeue_request[0]) begin
        pending_login0 <= dequeue_login;
        last0 <= dequeue_login;
      end
      if (dequeue_request[1]) begin
        pending_login1 <= dequeue_login;
        last1 <= dequeue_login;
      end
      request_delay <= dequeue_request;
      entry_valid <= request_delay;

      if (commit & ~uplink) begin
        busy[0] <= 1'b1;
        pending[0] <= 1'b1;
      end else begin
        if (egress_done[0]) begin
          busy[0] <= 1'b0;
        end
        if (dequeue_valid[0]) begin
          pending[0] <= 1'b0;
        end
      end
      if (commit & uplink) begin
        busy[1] <= 1'b1;
        pending[1] <= 1'b1;
      end else begin
        if (egress_done[1]) begin
          busy[1] <= 1'b0;
        end
        if (dequeue_valid[1]) begin
          pending[1] <= 1'b0;
        end
      end
    end
  end

endmodule

`default_nettype wire
