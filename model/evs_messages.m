-- ============================================================================
-- evs_messages.m   Message-level model of the flow protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------

const
  NUM_CORES        : 2;
  NUM_FLOWS        : 2;
  NUM_GROUPS       : 2;
  NUM_PKT          : 3;
  NUM_NOC          : 2;
  NUM_EVENTS       : NUM_PKT + NUM_NOC;
  NUM_ENTRIES      : 2;
  RESERVED_ENTRIES : 1;
  QUEUE_SIZE       : 2;
  ADDS_PER_EVENT   : 2;

  -- Setting one of these to false puts back the fault that it names.
  OUTSTANDING_BIT  : true;
  RELEASE_IF_TAKEN : true;
  PARALLEL_BIT     : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  core_t     : 0..NUM_CORES-1;
  flow_t     : scalarset(NUM_FLOWS);
  group_t    : 0..NUM_GROUPS-1;
  event_t    : 0..NUM_EVENTS-1;
  length_t   : 0..NUM_EVENTS;
  adds_t     : 0..ADDS_PER_EVENT;
  kind_t     : enum { ATOMIC, PARALLEL };
  status_t   : enum { UNUSED, STORED, RETURNING, RUNNING, DONE, LOST };
  scenario_t : enum { PLAIN, WITH_RESET };

  list_t : record
    count : length_t;
    slot  : array[0..NUM_EVENTS-1] of event_t;
  end;

  event_r : record
    status : status_t;
    flow   : flow_t;
    group  : group_t;
    kind   : kind_t;
  end;

  request_r : record
    valid : boolean;
    flow  : flow_t;
    group : group_t;
    kind  : kind_t;
  end;

  context_r : record
    held    : boolean;
    core    : core_t;
    pending : list_t;
  end;

  slot_r : record
    valid : boolean;
    event : event_t;
  end;

  holder_r : record
    valid    : boolean;
    taken    : boolean;
    parallel : boolean;
    flow     : flow_t;
  end;

  release_r : record
    valid : boolean;
    flow  : flow_t;
  end;

  core_r : record
    busy  : boolean;
    stale : boolean;
    event : event_t;
    adds  : adds_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  scenario    : scenario_t;
  reset_done  : boolean;
  pkt_count   : 0..NUM_PKT;
  noc_count   : 0..NUM_NOC;
  next_event  : length_t;
  ev          : array[event_t] of event_r;

  noc_fifo    : request_r;
  free_count  : 0..NUM_ENTRIES;
  ctx         : array[flow_t] of context_r;
  waiting     : array[group_t] of list_t;

  queue       : array[core_t] of list_t;
  outstanding : array[core_t] of boolean;
  ret         : array[core_t] of slot_r;

  port        : array[core_t] of slot_r;
  holder      : array[core_t] of holder_r;
  rel_pend    : array[core_t] of release_r;
  core        : array[core_t] of core_r;

-- ----------------------------------------------------------------------------
-- List helpers
-- ----------------------------------------------------------------------------

procedure push(var l : list_t; e : event_t);
begin
  assert l.count < NUM_EVENTS "list overflow";
  l.slot[l.count] := e;
  l.count := l.count + 1;
end;

-- Loops run over the whole array because a rumur loop whose upper bound is
-- below its lower bound still runs once.
procedure drop_head(var l : list_t);
begin
  assert l.count > 0 "pop of an empty list";
  for i := 0 to NUM_EVENTS - 2 do
    if i + 1 < l.count then l.slot[i] := l.slot[i + 1]; endif;
  end;
  undefine l.slot[l.count - 1];
  l.count := l.count - 1;
end;

procedure empty_list(var l : list_t);
begin
  l.count := 0;
  undefine l.slot;
end;

-- ----------------------------------------------------------------------------
-- Configuration and core pick
-- ----------------------------------------------------------------------------

-- Group 0 may use every core up to the queue size. Group 1 is masked to
-- core 1 at depth 1, so that its handles wait.
function depth_limit(g : group_t) : length_t;
begin
  if g = 0 then return QUEUE_SIZE; endif;
  return 1;
end;

function eligible(g : group_t; c : core_t) : boolean;
begin
  return (g = 0 | c = 1) & queue[c].count < depth_limit(g);
end;

function room(g : group_t) : boolean;
begin
  return exists c : core_t do eligible(g, c) endexists;
end;

function least_loaded(g : group_t; c : core_t) : boolean;
begin
  return eligible(g, c) &
         forall d : core_t do eligible(g, d) -> queue[c].count <= queue[d].count endforall;
end;

function must_wait(g : group_t) : boolean;
begin
  return waiting[g].count > 0 | !room(g);
end;

-- A rule that may pick takes the core as a parameter, and core 0 stands
-- for "no pick" so that such a rule fires once.
function pick_ok(g : group_t; c : core_t) : boolean;
begin
  if must_wait(g) then return c = 0; endif;
  return least_loaded(g, c);
end;

procedure place(e : event_t; c : core_t);
var g : group_t;
begin
  g := ev[e].group;
  if must_wait(g) then
    push(waiting[g], e);
    if ev[e].kind = ATOMIC then undefine ctx[ev[e].flow].core; endif;
  else
    push(queue[c], e);
    if ev[e].kind = ATOMIC then ctx[ev[e].flow].core := c; endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slice operations
-- ----------------------------------------------------------------------------

function add_ok(f : flow_t; g : group_t; k : kind_t; c : core_t) : boolean;
begin
  if k = ATOMIC & ctx[f].held then return c = 0; endif;
  return pick_ok(g, c);
end;

-- Event numbers are given out in slice add order, so that a lower number
-- always means an earlier add.
procedure add(f : flow_t; g : group_t; k : kind_t; c : core_t);
var e : event_t;
begin
  e := next_event;
  next_event := next_event + 1;
  free_count := free_count - 1;
  ev[e].status := STORED;
  ev[e].flow := f;
  ev[e].group := g;
  ev[e].kind := k;
  if k = PARALLEL then
    place(e, c);
  elsif ctx[f].held then
    push(ctx[f].pending, e);
  else
    assert ctx[f].pending.count = 0 "idle flow with pending events";
    ctx[f].held := true;
    place(e, c);
  endif;
end;

-- The packet input FIFO is folded into its add, because only the
-- interconnect side needs its back-pressure modelled.
ruleset f : flow_t; g : group_t; k : kind_t; c : core_t do
  rule "add from packet input"
    pkt_count < NUM_PKT & free_count > RESERVED_ENTRIES & (k = ATOMIC | g = 0) &
    add_ok(f, g, k, c)
  ==>
  begin
    pkt_count := pkt_count + 1;
    add(f, g, k, c);
  end;
end;

ruleset c : core_t do
  rule "add from interconnect"
    noc_fifo.valid & free_count > 0 &
    add_ok(noc_fifo.flow, noc_fifo.group, noc_fifo.kind, c)
  ==>
  begin
    add(noc_fifo.flow, noc_fifo.group, noc_fifo.kind, c);
    undefine noc_fifo;
    noc_fifo.valid := false;
  end;
end;

function release_ok(r : core_t; c : core_t) : boolean;
var f : flow_t;
begin
  f := rel_pend[r].flow;
  if ctx[f].pending.count = 0 then return c = 0; endif;
  return pick_ok(ev[ctx[f].pending.slot[0]].group, c);
end;

ruleset r : core_t; c : core_t do
  rule "release"
    rel_pend[r].valid & release_ok(r, c)
  ==>
  var f : flow_t; e : event_t;
  begin
    f := rel_pend[r].flow;
    if !ctx[f].held | isundefined(ctx[f].core) then
      error "release of a flow that no core holds";
    endif;
    if ctx[f].core != r then
      error "release of a flow that another core holds";
    endif;
    if ctx[f].pending.count = 0 then
      ctx[f].held := false;
      undefine ctx[f].core;
    else
      e := ctx[f].pending.slot[0];
      drop_head(ctx[f].pending);
      place(e, c);
    endif;
    rel_pend[r].valid := false;
    undefine rel_pend[r].flow;
  end;
end;

ruleset g : group_t; c : core_t do
  rule "retry"
    waiting[g].count > 0 & least_loaded(g, c)
  ==>
  var e : event_t;
  begin
    e := waiting[g].slot[0];
    drop_head(waiting[g]);
    push(queue[c], e);
    if ev[e].kind = ATOMIC then
      if !ctx[ev[e].flow].held | !isundefined(ctx[ev[e].flow].core) then
        error "retry of a flow that is not waiting";
      endif;
      ctx[ev[e].flow].core := c;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue manager and dispatch ports
-- ----------------------------------------------------------------------------

ruleset c : core_t do
  -- The dispatch operation is folded into the dequeue, since nothing else
  -- can touch the entry of a dequeued handle before the slice reads it.
  rule "dequeue and dispatch"
    queue[c].count > 0 & !port[c].valid & !holder[c].valid &
    (!OUTSTANDING_BIT | !outstanding[c])
  ==>
  var e : event_t;
  begin
    e := queue[c].slot[0];
    drop_head(queue[c]);
    outstanding[c] := true;
    if ev[e].status != STORED then error "dispatch of an entry that holds no event"; endif;
    if ret[c].valid then error "second event on its way to one core"; endif;
    free_count := free_count + 1;
    ev[e].status := RETURNING;
    ret[c].valid := true;
    ret[c].event := e;
  end;

  rule "load port register"
    ret[c].valid
  ==>
  var e : event_t;
  begin
    e := ret[c].event;
    if port[c].valid | holder[c].valid then error "event returned to a busy port"; endif;
    port[c].valid := true;
    port[c].event := e;
    holder[c].valid := true;
    holder[c].taken := false;
    holder[c].parallel := ev[e].kind = PARALLEL;
    holder[c].flow := ev[e].flow;
    outstanding[c] := false;
    ret[c].valid := false;
    undefine ret[c].event;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

function adds_promised() : 0..NUM_CORES * ADDS_PER_EVENT;
var n : 0..NUM_CORES * ADDS_PER_EVENT;
begin
  n := 0;
  for c : core_t do
    if core[c].busy then n := n + core[c].adds; endif;
  end;
  return n;
end;

function earlier_untaken(e : event_t) : boolean;
begin
  return exists d : event_t do
           d < e & (ev[d].status = STORED | ev[d].status = RETURNING) &
           ev[d].kind = ATOMIC & ev[d].flow = ev[e].flow
         endexists;
end;

-- A core chooses at the take how many interconnect adds it will make
-- before its release, and is then bound to make them.
ruleset c : core_t; k : adds_t do
  rule "core takes event"
    port[c].valid & !core[c].busy & noc_count + adds_promised() + k <= NUM_NOC
  ==>
  var e : event_t;
  begin
    e := port[c].event;
    if ev[e].status != RETURNING then error "event offered twice"; endif;
    if ev[e].kind = ATOMIC & earlier_untaken(e) then
      error "flow events taken out of add order";
    endif;
    ev[e].status := RUNNING;
    core[c].busy := true;
    core[c].stale := false;
    core[c].event := e;
    core[c].adds := k;
    port[c].valid := false;
    undefine port[c].event;
    if holder[c].valid then holder[c].taken := true; endif;
  end;
end;

ruleset c : core_t; f : flow_t; g : group_t; k : kind_t do
  rule "core adds through interconnect"
    core[c].busy & core[c].adds > 0 & !noc_fifo.valid & (k = ATOMIC | g = 0)
  ==>
  begin
    noc_count := noc_count + 1;
    noc_fifo.valid := true;
    noc_fifo.flow := f;
    noc_fifo.group := g;
    noc_fifo.kind := k;
    core[c].adds := core[c].adds - 1;
  end;
end;

ruleset c : core_t do
  rule "core releases event"
    core[c].busy & core[c].adds = 0 & !rel_pend[c].valid
  ==>
  var e : event_t;
  begin
    e := core[c].event;
    if holder[c].valid & (holder[c].taken | !RELEASE_IF_TAKEN) then
      if !(holder[c].parallel & PARALLEL_BIT) then
        rel_pend[c].valid := true;
        rel_pend[c].flow := holder[c].flow;
      endif;
      holder[c].valid := false;
      undefine holder[c].taken;
      undefine holder[c].parallel;
      undefine holder[c].flow;
    endif;
    ev[e].status := DONE;
    undefine ev[e].flow;
    undefine ev[e].group;
    undefine ev[e].kind;
    core[c].busy := false;
    core[c].stale := false;
    undefine core[c].event;
    undefine core[c].adds;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler reset
-- ----------------------------------------------------------------------------

procedure reset_scheduler();
begin
  for e : event_t do
    if ev[e].status = STORED | ev[e].status = RETURNING then
      ev[e].status := LOST;
      undefine ev[e].flow;
      undefine ev[e].group;
      undefine ev[e].kind;
    endif;
  end;
  for f : flow_t do
    ctx[f].held := false;
    undefine ctx[f].core;
    empty_list(ctx[f].pending);
  end;
  for g : group_t do
    empty_list(waiting[g]);
  end;
  undefine noc_fifo;
  noc_fifo.valid := false;
  free_count := NUM_ENTRIES;
  for c : core_t do
    empty_list(queue[c]);
    outstanding[c] := false;
    ret[c].valid := false;
    undefine ret[c].event;
    port[c].valid := false;
    undefine port[c].event;
    holder[c].valid := false;
    undefine holder[c].taken;
    undefine holder[c].parallel;
    undefine holder[c].flow;
    rel_pend[c].valid := false;
    undefine rel_pend[c].flow;
    if core[c].busy then core[c].stale := true; endif;
  end;
end;

-- The cores run on across the reset. An event that a core still runs is
-- marked stale, because the scheduler no longer knows of it.
rule "scheduler reset"
  scenario = WITH_RESET & !reset_done
==>
begin
  reset_done := true;
  reset_scheduler();
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

-- The reset is a scenario of its own, so that it cannot hide a deadlock
-- of the run without it.
ruleset s : scenario_t do
  startstate "start"
  begin
    undefine ev;
    for e : event_t do ev[e].status := UNUSED; end;
    for c : core_t do
      core[c].busy := false;
      core[c].stale := false;
      undefine core[c].event;
      undefine core[c].adds;
    end;
    scenario := s;
    reset_done := false;
    pkt_count := 0;
    noc_count := 0;
    next_event := 0;
    reset_scheduler();
  end;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------

function in_flight() : boolean;
begin
  return noc_fifo.valid |
         (exists e : event_t do
            ev[e].status = STORED | ev[e].status = RETURNING | ev[e].status = RUNNING
          endexists) |
         (exists c : core_t do core[c].busy | rel_pend[c].valid endexists);
end;

-- Deadlock is a state with no enabled rule, so the drained state gets an
-- empty rule of its own.
rule "drained"
  !in_flight()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function atomic_at(s : slot_r; f : flow_t) : boolean;
begin
  return s.valid & ev[s.event].kind = ATOMIC & ev[s.event].flow = f;
end;

function offered(c : core_t; f : flow_t) : boolean;
begin
  if core[c].busy & !core[c].stale &
     ev[core[c].event].kind = ATOMIC & ev[core[c].event].flow = f then
    return true;
  endif;
  if atomic_at(port[c], f) | atomic_at(ret[c], f) then return true; endif;
  for i := 0 to QUEUE_SIZE - 1 do
    if i < queue[c].count & ev[queue[c].slot[i]].kind = ATOMIC &
       ev[queue[c].slot[i]].flow = f then
      return true;
    endif;
  end;
  return false;
end;

procedure count_list(var n : array[event_t] of 0..15; l : list_t);
begin
  for i := 0 to NUM_EVENTS - 1 do
    if i < l.count then n[l.slot[i]] := n[l.slot[i]] + 1; endif;
  end;
end;

procedure count_slot(var n : array[event_t] of 0..15; s : slot_r);
begin
  if s.valid then n[s.event] := n[s.event] + 1; endif;
end;

-- Every event in flight is found exactly once, and the entries in use are
-- the events that the slice stores.
function conserved() : boolean;
var n : array[event_t] of 0..15; stored : length_t;
begin
  for e : event_t do n[e] := 0; end;
  for f : flow_t do count_list(n, ctx[f].pending); end;
  for g : group_t do count_list(n, waiting[g]); end;
  for c : core_t do
    count_list(n, queue[c]);
    count_slot(n, ret[c]);
    count_slot(n, port[c]);
    if core[c].busy then n[core[c].event] := n[core[c].event] + 1; endif;
  end;
  stored := 0;
  for e : event_t do
    if ev[e].status = STORED then stored := stored + 1; endif;
    if ev[e].status = UNUSED | ev[e].status = DONE | ev[e].status = LOST then
      if n[e] != 0 then return false; endif;
    elsif n[e] != 1 then
      return false;
    endif;
  end;
  return free_count + stored = NUM_ENTRIES;
end;

invariant "one core per atomic flow"
  forall f : flow_t do
    forall c : core_t do
      offered(c, f) ->
        ctx[f].held & !isundefined(ctx[f].core) & ctx[f].core = c &
        forall d : core_t do d != c -> !offered(d, f) endforall
    endforall
  endforall;

invariant "every event in exactly one place"
  conserved();

invariant "queue within its size"
  forall c : core_t do queue[c].count <= QUEUE_SIZE endforall;
