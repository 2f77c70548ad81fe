-- Remap protocol of npv_gateway: software, core, transmitters and uplink events as messages

-- Frames 0 and 1 belong to login 0 and frame 2 to login 1. Login 0 starts on
-- uplink 0 and login 1 on uplink 1.

const
  LOGINS: 2;
  UPLINKS: 2;
  FRAMES: 3;

  -- Seeded fault for the self-test of the model (0 is the design)
  --   1: an rx-only clear writes off frames before the transmitter has stopped
  --   2: refusal rule as first written (only a valid to valid uplink change is refused)
  --   3: pages of a dequeued frame go back to the share of the login's current uplink
  --   4: a held login is released once written, without waiting for its drain
  FAULT: 0;

type
  login_t: 0..LOGINS-1;
  uplink_t: 0..UPLINKS-1;
  frame_t: 0..FRAMES-1;
  count_t: 0..FRAMES;

  frame_state_t: enum { F_NONE, F_QUEUED, F_FLIGHT, F_GONE };

  frame_rec: record
    state: frame_state_t;
    share: uplink_t;
    uplink: uplink_t;
  end;

  entry_rec: record
    valid: boolean;
    uplink: uplink_t;
  end;

  login_rec: record
    held: boolean;
    written: boolean;
    waiting: boolean;
    hold_uplink: uplink_t;
  end;

  -- Core view of an uplink
  stage_t: enum { S_UP, S_STOPPING, S_LINK_RESET, S_WAIT_ACTIVE };

  uplink_rec: record
    -- PCS
    active: boolean;

    -- rx-only clear not yet seen by the core
    rx_clear: boolean;

    -- core: frames taken and not yet counted back, and how many of them the drain waits for
    stage: stage_t;
    outstanding: count_t;
    drain_left: count_t;
    stop_request: boolean;

    -- up_tx domain: link reset request, which also stops the transmitter,
    -- and the frames in the egress and FIFO in order
    link_reset: boolean;
    flight: array [frame_t] of frame_t;
    flight_count: count_t;
    started: boolean;

    -- up_tx to core, in order: a frames-sent increment, then the flushed level
    sent_pending: boolean;
    flushed_pending: boolean;
    sent_erased: boolean;
  end;

var
  frame: array [frame_t] of frame_rec;
  entry: array [login_t] of entry_rec;
  login: array [login_t] of login_rec;
  up: array [uplink_t] of uplink_rec;
  share: array [uplink_t] of count_t;

-- Helpers

function owner(f: frame_t): login_t;
begin
  if f < 2 then
    return 0;
  end;
  return 1;
end;

function pcs_passing(u: uplink_t): boolean;
begin
  return up[u].active & !up[u].link_reset;
end;

function head_frame(l: login_t): count_t;
begin
  for f: frame_t do
    if frame[f].state = F_QUEUED & owner(f) = l then
      return f;
    end;
  end;
  return FRAMES;
end;

function next_frame(l: login_t): count_t;
begin
  for f: frame_t do
    if frame[f].state = F_NONE & owner(f) = l then
      return f;
    end;
  end;
  return FRAMES;
end;

function queued_on_share(u: uplink_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for f: frame_t do
    if frame[f].state = F_QUEUED then
      if frame[f].share = u then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_flight_on(u: uplink_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for f: frame_t do
    if frame[f].state = F_FLIGHT then
      if frame[f].uplink = u then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure hold(l: login_t);
var
  u: uplink_t;
begin
  u := entry[l].uplink;
  login[l].held := true;
  login[l].written := false;
  login[l].waiting := true;
  login[l].hold_uplink := u;
  up[u].drain_left := up[u].outstanding;
end;

procedure pop_flight(u: uplink_t);
begin
  for i: frame_t do
    if i + 1 < up[u].flight_count then
      up[u].flight[i] := up[u].flight[i + 1];
    end;
  end;
  up[u].flight_count := up[u].flight_count - 1;
  undefine up[u].flight[up[u].flight_count];
end;

-- Write-off of every frame taken for uplink u; the drains waiting on u complete
procedure write_off(u: uplink_t);
begin
  assert up[u].outstanding = in_flight_on(u) + (up[u].sent_erased ? 1 : 0)
    "FRAMES_LOST would not match the frames written off";

  for f: frame_t do
    if frame[f].state = F_FLIGHT then
      if frame[f].uplink = u then
        frame[f].state := F_GONE;
        undefine frame[f].uplink;
      end;
    end;
  end;

  for l: login_t do
    if login[l].waiting then
      if login[l].hold_uplink = u then
        login[l].waiting := false;
        undefine login[l].hold_uplink;
      end;
    end;
  end;

  up[u].outstanding := 0;
  up[u].drain_left := 0;
  up[u].sent_erased := false;
end;

-- Start

startstate "both uplinks up, login 0 on uplink 0, login 1 on uplink 1"
begin
  undefine frame;
  for f: frame_t do
    frame[f].state := F_NONE;
  end;

  for l: login_t do
    entry[l].valid := true;
    entry[l].uplink := l;
    login[l].held := false;
    login[l].written := false;
    login[l].waiting := false;
    undefine login[l].hold_uplink;
  end;

  for u: uplink_t do
    up[u].active := true;
    up[u].rx_clear := false;
    up[u].stage := S_UP;
    up[u].outstanding := 0;
    up[u].drain_left := 0;
    up[u].stop_request := false;
    up[u].link_reset := false;
    undefine up[u].flight;
    up[u].flight_count := 0;
    up[u].started := false;
    up[u].sent_pending := false;
    up[u].flushed_pending := false;
    up[u].sent_erased := false;
    share[u] := 0;
  end;
end;

-- Software: REMAP write (a second one to a held login has no effect)

ruleset l: login_t do
  rule "software REMAP write"
    !login[l].held
  ==>
  begin
    hold(l);
  end;
end;

-- Software: forward write, decided by the remap controller

ruleset l: login_t; valid: boolean; u: uplink_t do
  rule "software forward write"
    entry[l].valid != valid | entry[l].uplink != u | login[l].held
  ==>
  var
    refuse: boolean;
  begin
    if FAULT = 2 then
      refuse := !login[l].held & entry[l].valid & valid & entry[l].uplink != u;
    else
      refuse := !login[l].held & entry[l].valid & (!valid | entry[l].uplink != u);
    end;

    if !refuse then
      entry[l].valid := valid;
      entry[l].uplink := u;
      if login[l].held then
        login[l].written := true;
      end;
    end;
  end;
end;

-- Ingress: a good frame is queued behind its login's earlier frames and
-- counted against the share of its login's uplink

ruleset l: login_t do
  rule "frame accepted"
    next_frame(l) < FRAMES & entry[l].valid
  ==>
  var
    f: frame_t;
  begin
    f := next_frame(l);
    frame[f].state := F_QUEUED;
    frame[f].share := entry[l].uplink;
    share[entry[l].uplink] := share[entry[l].uplink] + 1;
  end;
end;

-- Scheduler and dequeue: take the head frame and read its forward entry

ruleset l: login_t do
  rule "dequeue"
    head_frame(l) < FRAMES & !login[l].held & up[entry[l].uplink].stage = S_UP
  ==>
  var
    f: frame_t;
    u: uplink_t;
  begin
    f := head_frame(l);
    u := entry[l].uplink;

    if FAULT = 3 then
      share[u] := share[u] - 1;
    else
      share[frame[f].share] := share[frame[f].share] - 1;
    end;
    undefine frame[f].share;

    if !entry[l].valid then
      frame[f].state := F_GONE;
    else
      frame[f].state := F_FLIGHT;
      frame[f].uplink := u;
      up[u].outstanding := up[u].outstanding + 1;
      up[u].flight[up[u].flight_count] := f;
      up[u].flight_count := up[u].flight_count + 1;
    end;
  end;
end;

-- Transmitter: start the head frame. The PCS passes words only while the link
-- is active, and once it has dropped the link it passes nothing until the link
-- reset, which flushes the transmitter, so a frame reaches the fabric exactly
-- when the PCS passes its EOF.

ruleset u: uplink_t do
  rule "transmitter starts a frame"
    !up[u].link_reset & up[u].flight_count > 0 & !up[u].started
  ==>
  begin
    up[u].started := true;
  end;
end;

-- Transmitter: give the EOF to the PCS and count the frame as sent. A frame
-- lasts at least 15 transmit cycles, longer than the count takes to cross, so
-- at most one increment is on its way.

ruleset u: uplink_t do
  rule "transmitter gives EOF"
    !up[u].link_reset & up[u].started & !up[u].sent_pending
  ==>
  var
    f: frame_t;
  begin
    f := up[u].flight[0];

    if frame[f].state != F_FLIGHT then
      error "a written-off frame is sent after its drain completed";
    end;

    if pcs_passing(u) then
      for g: frame_t do
        if g < f & owner(g) = owner(f) then
          assert frame[g].state != F_QUEUED & frame[g].state != F_FLIGHT
            "frames of one login reach the fabric out of acceptance order";
        end;
      end;
    end;

    frame[f].state := F_GONE;
    undefine frame[f].uplink;
    pop_flight(u);
    up[u].started := false;
    up[u].sent_pending := true;
  end;
end;

-- Uplink events. Uplink 1 goes down only with the tx reset, which takes both
-- uplinks down, because its own events make the run too long.

ruleset u: uplink_t do
  rule "PCS drops link active"
    u = 0 & up[u].active & !up[u].link_reset
  ==>
  begin
    up[u].active := false;
  end;
end;

ruleset u: uplink_t do
  rule "rx-only clear (rx reset or rx clock loss)"
    u = 0 & up[u].stage = S_UP & !up[u].rx_clear
  ==>
  begin
    up[u].rx_clear := true;
  end;
end;

-- rst_up_tx_n clears both transmitters and the frames-sent crossings at once
rule "tx reset"
  forall u: uplink_t do up[u].stage = S_UP & !up[u].link_reset end
==>
begin
  for u: uplink_t do
    up[u].link_reset := true;
    up[u].started := false;
    up[u].sent_erased := up[u].sent_pending;
    up[u].sent_pending := false;
  end;
end;

-- Core: uplink down seen; hold its logins and ask the transmitter to stop

ruleset u: uplink_t do
  rule "core sees uplink down"
    up[u].stage = S_UP & (up[u].rx_clear | up[u].link_reset | !up[u].active) &
    !(FAULT = 1 & up[u].sent_pending)
  ==>
  begin
    for l: login_t do
      if entry[l].valid & entry[l].uplink = u & !login[l].held then
        hold(l);
      end;
    end;

    if FAULT = 1 & up[u].rx_clear & !up[u].link_reset & up[u].active then
      write_off(u);
      up[u].stage := S_LINK_RESET;
    else
      up[u].stage := S_STOPPING;
    end;
    up[u].rx_clear := false;
    up[u].stop_request := true;
  end;
end;

-- Transmitter: stop request; raise the link reset, cut the frame, clear the FIFO

ruleset u: uplink_t do
  rule "transmitter stops and flushes"
    up[u].stop_request
  ==>
  begin
    up[u].stop_request := false;
    up[u].link_reset := true;
    undefine up[u].flight;
    up[u].flight_count := 0;
    up[u].started := false;
    up[u].flushed_pending := true;
  end;
end;

-- Core: frames-sent increment

ruleset u: uplink_t do
  rule "core counts a sent frame"
    up[u].sent_pending
  ==>
  begin
    if up[u].outstanding = 0 then
      error "frames-sent increment with no frame taken";
    end;
    up[u].sent_pending := false;
    up[u].outstanding := up[u].outstanding - 1;
    if up[u].drain_left > 0 then
      up[u].drain_left := up[u].drain_left - 1;
    end;
  end;
end;

-- Core: transmit_flushed; write off what is left, the drains complete

ruleset u: uplink_t do
  rule "core sees transmit flushed"
    up[u].flushed_pending & !up[u].sent_pending
  ==>
  begin
    up[u].flushed_pending := false;

    switch up[u].stage
    case S_STOPPING:
      write_off(u);
      up[u].stage := S_LINK_RESET;
    case S_LINK_RESET:
      if FAULT != 1 then
        error "transmit flushed in a state that does not expect it";
      end;
    else
      error "transmit flushed in a state that does not expect it";
    end;
  end;
end;

-- Core: both halves run and the transmitter is flushed; drop the link reset

ruleset u: uplink_t do
  rule "link reset released"
    up[u].stage = S_LINK_RESET & !up[u].stop_request & !up[u].flushed_pending
  ==>
  begin
    up[u].link_reset := false;
    up[u].stage := S_WAIT_ACTIVE;
  end;
end;

ruleset u: uplink_t do
  rule "PCS completes link reset"
    up[u].stage = S_WAIT_ACTIVE & !up[u].active
  ==>
  begin
    up[u].active := true;
  end;
end;

ruleset u: uplink_t do
  rule "core sees uplink up"
    up[u].stage = S_WAIT_ACTIVE & up[u].active
  ==>
  begin
    up[u].stage := S_UP;
  end;
end;

-- Core: drain and release

ruleset l: login_t do
  rule "drain complete"
    login[l].waiting & up[login[l].hold_uplink].drain_left = 0
  ==>
  begin
    login[l].waiting := false;
    undefine login[l].hold_uplink;
  end;
end;

ruleset l: login_t do
  rule "login released"
    login[l].held & login[l].written & (!login[l].waiting | FAULT = 4)
  ==>
  begin
    login[l].held := false;
    login[l].written := false;
    login[l].waiting := false;
    undefine login[l].hold_uplink;
  end;
end;

-- Ownership: a frame in flight is on the uplink of its login's valid entry unless the login is held
invariant "ownership"
  forall f: frame_t do
    frame[f].state = F_FLIGHT ->
      (login[owner(f)].held | !entry[owner(f)].valid | entry[owner(f)].uplink = frame[f].uplink)
  end;

invariant "page shares"
  forall u: uplink_t do share[u] = queued_on_share(u) end;

-- Deadlock: from every state the held logins can be released and every frame
-- can leave or be written off
liveness "held logins released and frames gone"
  (forall l: login_t do !login[l].held end) &
  (forall f: frame_t do frame[f].state != F_QUEUED & frame[f].state != F_FLIGHT end);
