-- Upstream dequeue pipeline of npv_gateway, one rule firing per core cycle

-- Frames 0 and 1 belong to login 0 and frame 2 to login 1. Frame 0 takes two
-- pages and the others one. Login 0 starts on uplink 0 and login 1 on uplink 1.
-- The flops and macros of the pipeline description are in the record s, and
-- every cycle computes the next record n from s.

const
  LOGINS: 2;
  UPLINKS: 2;
  FRAMES: 3;
  PAGES: 5;
  FIFO_FRAMES: 2;

  -- Uplink 0 down, transmit_flushed and up again. With them the run does not
  -- finish in five minutes, so make model runs with 0.
  UPLINK_EVENTS: 0;

  -- Seeded fault for the self-test of the model (0 is the design)
  --   1: forward write refused only for a valid to valid uplink change
  --   2: Q0 issues an operation on a login that is still in Q3
  --   3: the drain snapshot is taken in the hold cycle instead of one cycle later
  --   4: the egress pulses credit_return for a discarded frame at once, ahead
  --      of earlier frames of its uplink that are still in the transmit FIFO
  FAULT: 0;

type
  login_t: 0..LOGINS-1;
  uplink_t: 0..UPLINKS-1;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  page_t: 0..PAGES-1;
  count_t: 0..FRAMES;
  fifo_count_t: 0..FIFO_FRAMES;

  frame_state_t: enum { F_NONE, F_WRITING, F_ENQUEUED, F_QUEUED, F_TAKEN, F_FIFO, F_GONE };
  op_t: enum { OP_ENQUEUE, OP_DEQUEUE };
  egress_state_t: enum { E_IDLE, E_WAIT, E_SEND, E_DISCARD, E_RETURN, E_DONE };
  link_state_t: enum { L_UP, L_DOWN, L_FLUSHED };

  queue_entry: record
    head: page_t;
    tail: page_t;
  end;

  forward_entry: record
    valid: boolean;
    uplink: uplink_t;
  end;

  -- Queue table pipeline stage
  q_stage: record
    valid: boolean;
    op: op_t;
    login: login_t;
    frame_page: page_t;
    uplink: uplink_t;
    entry: queue_entry;
    nonempty: boolean;
    empties: boolean;
    next_head: page_t;
  end;

  egress_rec: record
    state: egress_state_t;
    login: login_t;
    entry: forward_entry;
    entry_age: 0..2;
    have_frame: boolean;
    frame: frame_t;
    first: page_t;
    page: page_t;
    abandon: boolean;
  end;

  state_rec: record
    -- ghost frames
    frame: array [frame_t] of frame_state_t;
    frame_uplink: array [frame_t] of uplink_t;

    -- ingress
    ingress_frame: frame_count_t;
    ingress_pages: 0..2;
    ingress_first: page_t;
    ingress_last: page_t;

    -- queue_manager
    table: array [login_t] of queue_entry;
    nonempty: array [login_t] of boolean;
    page_next: array [page_t] of page_t;
    page_owner: array [page_t] of frame_count_t;
    frame_last: array [page_t] of page_t;
    frame_next: array [page_t] of page_t;
    free_head: page_t;
    free_tail: page_t;
    enq_valid: boolean;
    enq_login: login_t;
    enq_page: page_t;
    dq_pending: array [uplink_t] of boolean;
    dq_login: array [uplink_t] of login_t;
    q1: q_stage;
    q2: q_stage;
    q3: q_stage;

    -- up_scheduler
    sc_step: 0..5;
    sc_uplink: uplink_t;
    sc_eligible: array [login_t] of boolean;
    sc_login: login_t;
    commit: boolean;
    commit_uplink: uplink_t;
    commit_login: login_t;
    busy: array [uplink_t] of boolean;
    pending: array [uplink_t] of boolean;
    pending_login: array [uplink_t] of login_t;

    -- up_egress and transmitter
    egress: array [uplink_t] of egress_rec;
    fifo: array [uplink_t] of array [0..FIFO_FRAMES-1] of frame_t;
    fifo_count: array [uplink_t] of fifo_count_t;
    link: array [uplink_t] of link_state_t;
    link_age: array [uplink_t] of 0..2;

    -- remap_controller
    held: array [login_t] of boolean;
    drained: array [login_t] of boolean;
    written: array [login_t] of boolean;
    outstanding: array [uplink_t] of count_t;
    remaining: array [uplink_t] of count_t;
    snapshot: boolean;
    drain_pending: boolean;
    changed: boolean;
    release_check: boolean;
    mark: boolean;
    mark_login: login_t;

    -- environment: REMAP writes, forward writes to logins not held and uplink
    -- down events left in this run
    budget: 0..2;

    -- core_regs: forward table macro, shadow and the write on its way
    forward: array [login_t] of forward_entry;
    shadow: array [login_t] of forward_entry;
    write_age: 0..3;
    write_login: login_t;
    write_entry: forward_entry;
  end;

var
  s: state_rec;

-- Fixed frame shape

function owner(f: frame_t): login_t;
begin
  if f < 2 then
    return 0;
  end;
  return 1;
end;

function frame_pages(f: frame_t): 1..2;
begin
  if f = 0 then
    return 2;
  end;
  return 1;
end;

function next_frame_of(l: login_t): frame_count_t;
begin
  for f: frame_t do
    if s.frame[f] = F_NONE & owner(f) = l then
      return f;
    end;
  end;
  return FRAMES;
end;

-- Oldest linked frame of a login, by acceptance order
function oldest_queued(l: login_t): frame_count_t;
begin
  for f: frame_t do
    if s.frame[f] = F_QUEUED & owner(f) = l then
      return f;
    end;
  end;
  return FRAMES;
end;

function newest_queued(l: login_t): frame_count_t;
var
  r: frame_count_t;
begin
  r := FRAMES;
  for f: frame_t do
    if s.frame[f] = F_QUEUED & owner(f) = l then
      r := f;
    end;
  end;
  return r;
end;

function first_page_of(f: frame_t): page_t;
begin
  for p: page_t do
    if s.page_owner[p] = f then
      if isundefined(s.frame_last[p]) then
      else
        return p;
      end;
    end;
  end;
  error "frame has no first page";
end;

function in_q(l: login_t): boolean;
begin
  return (s.q1.valid & s.q1.login = l) | (s.q2.valid & s.q2.login = l) |
         (FAULT != 2 & s.q3.valid & s.q3.login = l);
end;

function taken_for(l: login_t): boolean;
begin
  for u: uplink_t do
    if s.pending[u] & s.pending_login[u] = l &
       (s.egress[u].state = E_IDLE | !s.egress[u].abandon) then
      return true;
    end;
  end;
  for f: frame_t do
    if owner(f) = l & (s.frame[f] = F_TAKEN | s.frame[f] = F_FIFO) then
      return true;
    end;
  end;
  return false;
end;

-- Where the design takes turns between the uplinks or logins in this cycle
function both_ask(): boolean;
var
  both: boolean;
begin
  switch s.sc_step
  case 0:
    both := s.link[0] = L_UP & s.link[1] = L_UP & !s.busy[0] & !s.busy[1];
  case 4:
    both := s.sc_eligible[0] & s.sc_eligible[1];
  else
    both := false;
  end;
  return both | (s.dq_pending[0] & s.dq_pending[1]) |
         (s.egress[0].state = E_RETURN & s.egress[1].state = E_RETURN);
end;

-- A forward write that changes the table; writes that are refused or write
-- the same entry to a login that is not held change nothing and are left out
function useful_write(software: 3..10): boolean;
var
  l: login_t;
  valid: boolean;
  uplink: uplink_t;
begin
  l := (software - 3) / 4;
  valid := ((software - 3) / 2) % 2 = 1;
  uplink := (software - 3) % 2;
  if s.held[l] then
    return !s.written[l];
  end;
  if FAULT = 1 then
    return (valid != s.shadow[l].valid | uplink != s.shadow[l].uplink) &
           !(s.shadow[l].valid & valid & uplink != s.shadow[l].uplink);
  end;
  return valid != s.shadow[l].valid & uplink = s.shadow[l].uplink;
end;

-- Work is left only where an input must come: a transmitter that has not sent,
-- a held login that software has not written, or an uplink that is down
function waiting_for_input(): boolean;
var
  idle: boolean;
begin
  idle := true;
  for f: frame_t do
    if s.frame[f] != F_NONE & s.frame[f] != F_GONE then
      idle := false;
    end;
  end;
  for l: login_t do
    if s.held[l] then
      idle := false;
    end;
  end;
  return idle | s.fifo_count[0] > 0 | s.fifo_count[1] > 0 | s.link[0] != L_UP |
         (exists l: login_t do s.held[l] & !s.written[l] end);
end;

procedure clear_stage(var q: q_stage);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_egress(var e: egress_rec);
begin
  undefine e;
  e.state := E_IDLE;
end;

startstate "queues empty, both uplinks up"
begin
  undefine s;

  for f: frame_t do
    s.frame[f] := F_NONE;
  end;

  s.ingress_frame := FRAMES;
  s.ingress_pages := 0;

  for l: login_t do
    s.nonempty[l] := false;
    s.held[l] := false;
    s.drained[l] := false;
    s.written[l] := false;
    s.forward[l].valid := true;
    s.forward[l].uplink := l;
    s.shadow[l] := s.forward[l];
  end;

  for p: page_t do
    if p + 1 < PAGES then
      s.page_next[p] := p + 1;
    end;
    s.page_owner[p] := FRAMES;
  end;
  s.free_head := 0;
  s.free_tail := PAGES - 1;

  s.enq_valid := false;
  clear_stage(s.q1);
  clear_stage(s.q2);
  clear_stage(s.q3);

  s.sc_step := 0;
  s.commit := false;

  for u: uplink_t do
    s.dq_pending[u] := false;
    s.busy[u] := false;
    s.pending[u] := false;
    clear_egress(s.egress[u]);
    s.fifo_count[u] := 0;
    s.link[u] := L_UP;
    s.link_age[u] := 0;
    s.outstanding[u] := 0;
    s.remaining[u] := 0;
  end;

  s.snapshot := false;
  s.drain_pending := false;
  s.changed := false;
  s.release_check := false;
  s.mark := false;
  s.write_age := 0;
  s.budget := 2;
end;

-- One core cycle. Inputs: a new frame on srv_in, software access, uplink
-- event, whether each transmitter gives an EOF to the PCS, and which side
-- goes first where the design takes turns (round-robin pointers are replaced
-- by a free choice, which covers every order they can give).

ruleset ingress_go: 0..LOGINS; software: 0..10; event: 0..1; transmit: 0..3; first: uplink_t do
  rule "core cycle"
    (software = 0 | (s.write_age = 0 & !s.mark &
                     (s.budget > 0 | (software >= 3 & s.held[(software - 3) / 4])) &
                     (software < 3 | useful_write(software)))) &
    (first = 0 | both_ask()) &
    (event = 0 | (UPLINK_EVENTS = 1 &
                  ((s.link[0] = L_UP & s.budget > 0) | s.link[0] = L_FLUSHED | s.link_age[0] = 2))) &
    (ingress_go = 0 | (s.ingress_frame = FRAMES & next_frame_of(ingress_go - 1) < FRAMES &
                       s.shadow[ingress_go - 1].valid)) &
    (transmit % 2 = 0 | s.fifo_count[0] > 0) &
    (transmit < 2 | s.fifo_count[1] > 0)
  ==>
  var
    n: state_rec;
    remap_request: boolean;
    remap_login: login_t;
    forward_write: boolean;
    write_login: login_t;
    write_entry: forward_entry;
    uplink_down: array [uplink_t] of boolean;
    flushed: array [uplink_t] of boolean;
    frame_sent: array [uplink_t] of 0..1;
    credit_take: array [uplink_t] of 0..1;
    credit_return: array [uplink_t] of 0..1;
    dequeue_valid: array [uplink_t] of boolean;
    lookup: boolean;
    lookup_login: login_t;
    table_write: boolean;
    table_write_login: login_t;
    hold_set: array [login_t] of boolean;
    release: array [login_t] of boolean;
    new_hold: boolean;
    drain_now: boolean;
    write_busy: boolean;
    held_now: boolean;
    refused: boolean;
    done: 0..2;
    issue: boolean;
    issue_stage: q_stage;
    f: frame_count_t;
    g: frame_count_t;
    p: page_t;
    u: uplink_t;
    l: login_t;
    ok: boolean;
    returned: boolean;
  begin
    n := s;

    -- Inputs
    remap_request := software >= 1 & software <= 2;
    if remap_request then
      remap_login := software - 1;
    end;
    forward_write := software >= 3;
    if remap_request | (forward_write & !s.held[(software - 3) / 4]) | (event = 1 & s.link[0] = L_UP) then
      n.budget := s.budget - 1;
    end;
    if forward_write then
      write_login := (software - 3) / 4;
      write_entry.valid := ((software - 3) / 2) % 2 = 1;
      write_entry.uplink := (software - 3) % 2;
    end;

    for v: uplink_t do
      uplink_down[v] := false;
      flushed[v] := false;
      frame_sent[v] := 0;
      credit_take[v] := 0;
      credit_return[v] := 0;
      dequeue_valid[v] := false;
    end;

    -- Uplink 0 events: down, then transmit_flushed two cycles after uplink_up
    -- fell or later, then up again
    if event = 1 then
      switch s.link[0]
      case L_UP:
        uplink_down[0] := true;
        n.link[0] := L_DOWN;
        n.link_age[0] := 0;
      case L_DOWN:
        flushed[0] := true;
        n.link[0] := L_FLUSHED;
        n.link_age[0] := 0;
      case L_FLUSHED:
        n.link[0] := L_UP;
      end;
    end;
    for v: uplink_t do
      if s.link[v] = L_DOWN & s.link_age[v] < 2 then
        n.link_age[v] := s.link_age[v] + 1;
      end;
    end;

    -- Transmitters: EOF of the FIFO's first frame given to the PCS
    for v: uplink_t do
      ok := (v = 0 & transmit % 2 = 1) | (v = 1 & transmit >= 2);
      if ok & s.link[v] = L_UP & s.fifo_count[v] > 0 then
        f := s.fifo[v][0];
        for h: frame_t do
          if h < f & owner(h) = owner(f) then
            assert s.frame[h] = F_GONE
              "frames of one login reach the fabric out of acceptance order";
          end;
        end;
        n.frame[f] := F_GONE;
        undefine n.frame_uplink[f];
        for i: 0..FIFO_FRAMES-1 do
          if i + 1 < s.fifo_count[v] then
            n.fifo[v][i] := s.fifo[v][i + 1];
          end;
        end;
        n.fifo_count[v] := s.fifo_count[v] - 1;
        undefine n.fifo[v][s.fifo_count[v] - 1];
        frame_sent[v] := 1;
      end;
    end;

    -- Transmit flush: the FIFO's frames are written off
    for v: uplink_t do
      if flushed[v] then
        for i: 0..FIFO_FRAMES-1 do
          if i < s.fifo_count[v] then
            n.frame[s.fifo[v][i]] := F_GONE;
            undefine n.frame_uplink[s.fifo[v][i]];
          end;
        end;
        n.fifo_count[v] := 0;
        undefine n.fifo[v];
      end;
    end;

    -- Ingress: the SOF takes the first page, frame 0 takes its second page in
    -- the next cycle, and the EOF follows. Enqueues are at least 5 cycles apart
    -- on srv_in; the model lets them come as soon as the enqueue register is
    -- free, which covers that.
    if s.ingress_frame = FRAMES then
      if ingress_go > 0 then
        f := next_frame_of(ingress_go - 1);
        assert s.free_head != s.free_tail "free_tail handed out";
        p := s.free_head;
        n.free_head := s.page_next[p];
        n.page_owner[p] := f;
        n.ingress_frame := f;
        n.ingress_first := p;
        n.ingress_last := p;
        n.ingress_pages := 1;
        n.frame[f] := F_WRITING;
      end;
    elsif s.ingress_pages < frame_pages(s.ingress_frame) then
      assert s.free_head != s.free_tail "free_tail handed out";
      p := s.free_head;
      n.free_head := s.page_next[p];
      n.page_owner[p] := s.ingress_frame;
      n.ingress_last := p;
      n.ingress_pages := s.ingress_pages + 1;
    elsif !s.enq_valid then
      f := s.ingress_frame;
      n.enq_valid := true;
      n.enq_login := owner(f);
      n.enq_page := s.ingress_first;
      n.frame_last[s.ingress_first] := s.ingress_last;
      undefine n.page_next[s.ingress_last];
      n.frame[f] := F_ENQUEUED;
      n.ingress_frame := FRAMES;
      n.ingress_pages := 0;
      undefine n.ingress_first;
      undefine n.ingress_last;
    end;

    -- Software access through core_regs
    for l2: login_t do
      hold_set[l2] := false;
      release[l2] := false;
    end;
    if remap_request then
      hold_set[remap_login] := true;
    end;
    for l2: login_t do
      for v: uplink_t do
        if uplink_down[v] & s.shadow[l2].valid & s.shadow[l2].uplink = v then
          hold_set[l2] := true;
        end;
      end;
    end;

    write_busy := forward_write | s.mark;
    for l2: login_t do
      release[l2] := s.release_check & s.held[l2] & s.drained[l2] & s.written[l2] & !write_busy;
    end;
    new_hold := false;
    for l2: login_t do
      if hold_set[l2] & (!s.held[l2] | release[l2]) then
        new_hold := true;
      end;
    end;

    n.mark := false;
    undefine n.mark_login;
    if forward_write then
      held_now := s.held[write_login] | hold_set[write_login];
      if FAULT = 1 then
        refused := !held_now & s.shadow[write_login].valid & write_entry.valid &
                   write_entry.uplink != s.shadow[write_login].uplink;
      else
        refused := !held_now & s.shadow[write_login].valid &
                   (!write_entry.valid | write_entry.uplink != s.shadow[write_login].uplink);
      end;
      if !refused then
        n.mark := held_now;
        n.mark_login := write_login;
        n.write_age := 1;
        n.write_login := write_login;
        n.write_entry := write_entry;
      end;
      if !n.mark then
        undefine n.mark_login;
      end;
    end;

    -- Forward table: shadow and macro take an accepted write at c+2, the macro
    -- one cycle later when it meets a lookup of the same login
    lookup := s.commit;
    if lookup then
      lookup_login := s.commit_login;
    end;
    table_write := false;
    if s.write_age = 1 then
      n.write_age := 2;
    elsif s.write_age = 2 then
      n.shadow[s.write_login] := s.write_entry;
      if lookup & lookup_login = s.write_login then
        n.write_age := 3;
      else
        table_write := true;
      end;
    elsif s.write_age = 3 then
      table_write := true;
    end;
    if table_write & lookup & lookup_login = s.write_login then
      error "forward table read and write of one address in one cycle";
    end;
    if table_write then
      n.forward[s.write_login] := s.write_entry;
      n.write_age := 0;
      undefine n.write_login;
      undefine n.write_entry;
    end;

    -- Scheduler commit: dequeue request, credit and forward lookup
    if s.commit then
      u := s.commit_uplink;
      credit_take[u] := 1;
      if s.dq_pending[u] then
        error "dequeue request while one is pending for the uplink";
      end;
      n.dq_pending[u] := true;
      n.dq_login[u] := s.commit_login;
      n.egress[u].state := E_WAIT;
      n.egress[u].login := s.commit_login;
      n.egress[u].entry := s.forward[s.commit_login];
      n.egress[u].entry_age := 1;
      n.egress[u].have_frame := false;
      n.egress[u].abandon := false;
      n.commit := false;
      undefine n.commit_uplink;
      undefine n.commit_login;
    end;

    -- Queue table pipeline, Q3: write back and hand the frame to the egress
    if s.q3.valid then
      l := s.q3.login;
      if s.q3.op = OP_ENQUEUE then
        f := s.page_owner[s.q3.frame_page];
        assert s.frame[f] = F_ENQUEUED "enqueue of a frame that is not waiting";
        n.frame[f] := F_QUEUED;
        n.table[l].tail := s.q3.frame_page;
        if s.q3.nonempty then
          n.table[l].head := s.q3.entry.head;
          n.frame_next[s.q3.entry.tail] := s.q3.frame_page;
        else
          n.table[l].head := s.q3.frame_page;
        end;
        n.nonempty[l] := true;
      else
        u := s.q3.uplink;
        f := oldest_queued(l);
        assert f < FRAMES "dequeue of an empty queue";
        assert s.q3.entry.head = first_page_of(f) "dequeue takes a frame other than the head";
        n.frame[f] := F_TAKEN;
        n.frame_uplink[f] := u;
        if s.q3.empties then
          n.nonempty[l] := false;
          undefine n.table[l];
        else
          n.table[l].head := s.q3.next_head;
          n.table[l].tail := s.q3.entry.tail;
        end;
        undefine n.frame_next[s.q3.entry.head];
        dequeue_valid[u] := true;
        n.pending[u] := false;
        undefine n.pending_login[u];
        n.egress[u].have_frame := true;
        n.egress[u].frame := f;
        n.egress[u].first := s.q3.entry.head;
      end;
    end;

    -- Q2: compute the new entry from the read data
    clear_stage(n.q3);
    if s.q2.valid then
      n.q3 := s.q2;
      if s.q2.op = OP_DEQUEUE then
        assert s.q2.nonempty "dequeue reads an empty queue";
        n.q3.empties := s.q2.entry.head = s.q2.entry.tail;
        if !n.q3.empties then
          n.q3.next_head := s.frame_next[s.q2.entry.head];
        end;
      end;
      if s.q2.op = OP_ENQUEUE & !s.q2.nonempty then
        undefine n.q3.entry;
      end;
    end;

    -- Q1: the macro has read; nonempty is registered
    clear_stage(n.q2);
    if s.q1.valid then
      n.q2 := s.q1;
      n.q2.nonempty := s.nonempty[s.q1.login];
    end;

    -- Q0: issue one operation, the enqueue first
    clear_stage(n.q1);
    issue := false;
    if s.enq_valid & !in_q(s.enq_login) then
      issue := true;
      issue_stage.valid := true;
      issue_stage.op := OP_ENQUEUE;
      issue_stage.login := s.enq_login;
      issue_stage.frame_page := s.enq_page;
      undefine issue_stage.uplink;
      n.enq_valid := false;
      undefine n.enq_login;
      undefine n.enq_page;
    else
      for k: uplink_t do
        u := (first + k) % UPLINKS;
        if !issue & s.dq_pending[u] & !in_q(s.dq_login[u]) then
          issue := true;
          issue_stage.valid := true;
          issue_stage.op := OP_DEQUEUE;
          issue_stage.login := s.dq_login[u];
          undefine issue_stage.frame_page;
          issue_stage.uplink := u;
          n.dq_pending[u] := false;
          undefine n.dq_login[u];
        end;
      end;
    end;
    if issue then
      l := issue_stage.login;
      if s.q3.valid & s.q3.login = l & (s.q3.op = OP_ENQUEUE | !s.q3.empties) then
        error "queue table read and write of one address in one cycle";
      end;
      if s.q3.valid & s.q3.login = l then
        -- the macro's read data is undefined
        undefine issue_stage.entry;
      else
        issue_stage.entry := s.table[l];
      end;
      undefine issue_stage.nonempty;
      undefine issue_stage.empties;
      undefine issue_stage.next_head;
      n.q1 := issue_stage;
    end;

    -- Scheduler pass: SC0 to SC5, commit in the cycle after SC5
    switch s.sc_step
    case 0:
      -- A pass that can find no login is left out, since it changes nothing.
      ok := true;
      for l2: login_t do
        if s.nonempty[l2] & !s.held[l2] then
          ok := false;
        end;
      end;
      for k: uplink_t do
        u := (first + k) % UPLINKS;
        if !ok & s.link[u] = L_UP & !s.busy[u] then
          ok := true;
          n.sc_uplink := u;
          n.sc_step := 1;
        end;
      end;
    case 1:
      for l2: login_t do
        n.sc_eligible[l2] := s.nonempty[l2] & !s.held[l2] & s.shadow[l2].uplink = s.sc_uplink;
      end;
      n.sc_step := 2;
    case 2:
      n.sc_step := 3;
    case 3:
      n.sc_step := 4;
    case 4:
      ok := false;
      for k: login_t do
        l := (first + k) % LOGINS;
        if !ok & s.sc_eligible[l] then
          ok := true;
          n.sc_login := l;
        end;
      end;
      undefine n.sc_eligible;
      n.sc_step := 5;
    case 5:
      u := s.sc_uplink;
      if !isundefined(s.sc_login) then
        l := s.sc_login;
        ok := !s.held[l] & s.nonempty[l] & s.shadow[l].uplink = u & s.link[u] = L_UP;
        ok := ok & !(s.pending[1 - u] & s.pending_login[1 - u] = l);
        if ok then
          n.commit := true;
          n.commit_uplink := u;
          n.commit_login := l;
          n.busy[u] := true;
          n.pending[u] := true;
          n.pending_login[u] := l;
        end;
      end;
      n.sc_step := 0;
      undefine n.sc_uplink;
      undefine n.sc_login;
    end;

    -- Egress
    returned := false;
    for k: uplink_t do
      u := (first + k) % UPLINKS;
      switch s.egress[u].state
      case E_IDLE:
      case E_WAIT:
        if s.egress[u].entry_age = 1 then
          n.egress[u].entry_age := 2;
        end;
        if dequeue_valid[u] then
          assert s.egress[u].entry_age = 2 "frame arrives before its forward entry";
          f := n.egress[u].frame;
          if s.egress[u].abandon | flushed[u] then
            -- written off by the flush, so no credit_return
            n.frame[f] := F_GONE;
            undefine n.frame_uplink[f];
            n.egress[u].state := E_RETURN;
          elsif !s.egress[u].entry.valid | s.egress[u].entry.uplink != u then
            n.egress[u].state := E_DISCARD;
          else
            n.egress[u].state := E_SEND;
            n.egress[u].page := n.egress[u].first;
          end;
        elsif flushed[u] then
          n.egress[u].abandon := true;
        end;
      case E_SEND:
        f := s.egress[u].frame;
        if flushed[u] then
          n.frame[f] := F_GONE;
          undefine n.frame_uplink[f];
          n.egress[u].state := E_RETURN;
          undefine n.egress[u].page;
        elsif s.link[u] = L_UP then
          p := s.egress[u].page;
          assert s.page_owner[p] = f "egress reads a page of another frame";
          if p != s.frame_last[s.egress[u].first] then
            n.egress[u].page := s.page_next[p];
          elsif s.fifo_count[u] < FIFO_FRAMES then
            n.fifo[u][n.fifo_count[u]] := f;
            n.fifo_count[u] := n.fifo_count[u] + 1;
            n.frame[f] := F_FIFO;
            n.egress[u].state := E_RETURN;
            undefine n.egress[u].page;
          end;
        end;
      case E_DISCARD:
        -- The discard completes only when it is the uplink's last outstanding
        -- frame, so that frames of one uplink complete in the order taken.
        f := s.egress[u].frame;
        if flushed[u] then
          n.frame[f] := F_GONE;
          undefine n.frame_uplink[f];
          n.egress[u].state := E_RETURN;
        elsif FAULT = 4 | s.outstanding[u] = 1 then
          credit_return[u] := 1;
          n.frame[f] := F_GONE;
          undefine n.frame_uplink[f];
          n.egress[u].state := E_RETURN;
        end;
      case E_RETURN:
        -- one append to the free list in a cycle, egresses in turn
        if !returned then
          returned := true;
          p := s.egress[u].first;
          n.page_next[s.free_tail] := p;
          n.free_tail := s.frame_last[p];
          undefine n.page_next[s.frame_last[p]];
          for q: page_t do
            if s.page_owner[q] = s.egress[u].frame then
              n.page_owner[q] := FRAMES;
            end;
          end;
          undefine n.frame_last[p];
          n.egress[u].state := E_DONE;
        end;
      case E_DONE:
        n.busy[u] := false;
        clear_egress(n.egress[u]);
      end;
    end;

    -- Remap controller
    for v: uplink_t do
      done := frame_sent[v] + credit_return[v];
      if flushed[v] then
        n.outstanding[v] := 0;
        n.remaining[v] := 0;
      else
        if s.outstanding[v] + credit_take[v] < done then
          error "a frame completes that was never taken";
        end;
        n.outstanding[v] := s.outstanding[v] + credit_take[v] - done;
        if (FAULT != 3 & s.snapshot) | (FAULT = 3 & new_hold) then
          n.remaining[v] := n.outstanding[v];
        elsif s.remaining[v] > done then
          n.remaining[v] := s.remaining[v] - done;
        else
          n.remaining[v] := 0;
        end;
      end;
    end;
    n.snapshot := new_hold;

    drain_now := s.drain_pending & !s.snapshot & s.remaining[0] = 0 & s.remaining[1] = 0;
    n.drain_pending := new_hold | (s.drain_pending & !drain_now);

    for l2: login_t do
      n.held[l2] := hold_set[l2] | (s.held[l2] & !release[l2]);
      n.drained[l2] := !release[l2] & (s.drained[l2] | (drain_now & s.held[l2]));
      n.written[l2] := !release[l2] & (s.written[l2] | (s.mark & s.mark_login = l2 & s.held[l2]));
      if hold_set[l2] & release[l2] then
        n.drained[l2] := false;
        n.written[l2] := false;
      end;
    end;
    n.changed := drain_now | s.mark;
    n.release_check := s.changed | (s.release_check & write_busy);

    -- Deadlock: with no input the state moves, or it waits only for an input
    if ingress_go = 0 & software = 0 & event = 0 & transmit = 0 & n = s then
      assert waiting_for_input() "no move without an input while work is left";
    end;

    s := n;
  end;
end;

-- Ownership: a login is marked drained only when none of its frames is taken
-- and not yet sent, discarded or written off
invariant "drained logins own no frame in flight"
  forall l: login_t do s.drained[l] -> !taken_for(l) end;

-- Ownership: a frame in the transmit FIFO is on the uplink of its login's
-- valid entry, unless the login is held
invariant "frames in flight on their login's uplink"
  forall f: frame_t do
    s.frame[f] = F_FIFO ->
      (s.held[owner(f)] | !s.shadow[owner(f)].valid | s.shadow[owner(f)].uplink = s.frame_uplink[f])
  end;

-- Data: the queue table entry of a non-empty login names its oldest and newest frames
invariant "queue table head and tail"
  forall l: login_t do
    s.nonempty[l] = (oldest_queued(l) < FRAMES) &
    (s.nonempty[l] ->
      (s.table[l].head = first_page_of(oldest_queued(l)) &
       s.table[l].tail = first_page_of(newest_queued(l))))
  end;
