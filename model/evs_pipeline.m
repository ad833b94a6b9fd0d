-- ============================================================================
-- evs_pipeline.m   Cycle-level model of one slice pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------

const
  NUM_CORES   : 2;
  NUM_CTX     : 2;
  NUM_GROUPS  : 2;
  NUM_ENTRIES : 4;
  NUM_ADDS    : 3;
  DEPTH_LIMIT : 1;
  PIPE_OPS    : 3;

  -- Setting one of these to false puts back the fault that it names.
  FORWARD_OLDER   : true;
  FORWARD_YOUNGER : true;
  ONE_RETRY       : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  core_t   : 0..NUM_CORES-1;
  ctx_t    : 0..NUM_CTX-1;
  group_t  : 0..NUM_GROUPS-1;
  entry_t  : 0..NUM_ENTRIES-1;
  count_t  : 0..NUM_ENTRIES;
  id_t     : 0..NUM_ADDS-1;
  age_t    : 0..6;
  pipe_t   : 0..PIPE_OPS-1;
  kind_t   : enum { ATOMIC, PARALLEL };
  op_t     : enum { ADD, RELEASE, DISPATCH, RETRY };
  status_t : enum { UNUSED, STORED, RETURNING, RUNNING, DONE };

  context_r : record
    held  : boolean;
    core  : core_t;
    count : count_t;
    head  : entry_t;
    hgrp  : group_t;
    tail  : entry_t;
  end;

  attr_r : record
    ctx   : ctx_t;
    group : group_t;
    kind  : kind_t;
    link  : entry_t;
    lgrp  : group_t;
  end;

  wait_r : record
    count : count_t;
    head  : entry_t;
    tail  : entry_t;
  end;

  op_r : record
    valid  : boolean;
    kind   : op_t;
    age    : age_t;
    ctx    : ctx_t;
    group  : group_t;
    etype  : kind_t;
    core   : core_t;
    id     : id_t;
    entry  : entry_t;
    append : boolean;
    first  : boolean;
    place  : boolean;
    wait   : boolean;
    oldtl  : entry_t;
    work   : context_r;
    link   : entry_t;
    lgrp   : group_t;
  end;

  request_r : record
    valid : boolean;
    ctx   : ctx_t;
    group : group_t;
    kind  : kind_t;
  end;

  handle_r : record
    valid : boolean;
    entry : entry_t;
  end;

  port_r : record
    valid : boolean;
    id    : id_t;
  end;

  holder_r : record
    valid    : boolean;
    taken    : boolean;
    parallel : boolean;
    ctx      : ctx_t;
  end;

  release_r : record
    valid : boolean;
    ctx   : ctx_t;
  end;

  core_r : record
    busy : boolean;
    id   : id_t;
  end;

  event_r : record
    status : status_t;
    ctx    : ctx_t;
    group  : group_t;
    kind   : kind_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase       : 0..1;
  cxm         : array[ctx_t] of context_r;
  eva_word    : array[entry_t] of id_t;
  eva_link    : array[entry_t] of entry_t;
  evb         : array[entry_t] of attr_r;
  free_head   : entry_t;
  free_count  : count_t;
  waiting     : array[group_t] of wait_r;
  pipe        : array[pipe_t] of op_r;
  reserved    : array[core_t] of count_t;

  adds_made   : 0..NUM_ADDS;
  adds_issued : 0..NUM_ADDS;
  add_req     : request_r;
  rel_req     : array[core_t] of release_r;
  dsp_req     : array[core_t] of handle_r;
  queue       : array[core_t] of handle_r;
  outstanding : array[core_t] of boolean;
  port        : array[core_t] of port_r;
  holder      : array[core_t] of holder_r;
  core        : array[core_t] of core_r;

  ev          : array[id_t] of event_r;
  used        : array[entry_t] of boolean;

  -- Context write of the current edge, kept only within one edge
  last_write  : op_r;

-- ----------------------------------------------------------------------------
-- Core pick
-- ----------------------------------------------------------------------------

-- Depth counts the handles queued and the picks of this slice whose queue
-- write is still ahead. Group 1 is masked to core 1.
function depth(c : core_t) : count_t;
begin
  if queue[c].valid then return reserved[c] + 1; endif;
  return reserved[c];
end;

function eligible(g : group_t; c : core_t) : boolean;
begin
  return (g = 0 | c = 1) & depth(c) < DEPTH_LIMIT;
end;

function room(g : group_t) : boolean;
begin
  return exists c : core_t do eligible(g, c) endexists;
end;

function least_loaded(g : group_t; c : core_t) : boolean;
begin
  return eligible(g, c) &
         forall d : core_t do eligible(g, d) -> depth(c) <= depth(d) endforall;
end;

-- ----------------------------------------------------------------------------
-- Context forwarding
-- ----------------------------------------------------------------------------

-- The context that an operation registers on t+2 is the read data, then
-- the write of the operation two issues older, then that of the operation
-- one issue older, each where the index matches.
procedure merge(p : pipe_t);
begin
  if last_write.valid & FORWARD_OLDER &
     (last_write.kind = ADD & last_write.etype = ATOMIC | last_write.kind = RELEASE |
      last_write.kind = RETRY & last_write.etype = ATOMIC & !last_write.wait) &
     last_write.ctx = pipe[p].ctx then
    if last_write.kind = RETRY then
      pipe[p].work.core := last_write.work.core;
    else
      pipe[p].work := last_write.work;
    endif;
  endif;
  for q : pipe_t do
    if pipe[q].valid & pipe[q].age = 4 & FORWARD_YOUNGER &
       (pipe[q].kind = ADD & pipe[q].etype = ATOMIC | pipe[q].kind = RELEASE |
        pipe[q].kind = RETRY & pipe[q].etype = ATOMIC & !pipe[q].wait) &
       pipe[q].ctx = pipe[p].ctx then
      if pipe[q].kind = RETRY then
        pipe[p].work.core := pipe[q].work.core;
      else
        pipe[p].work := pipe[q].work;
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline slots
-- ----------------------------------------------------------------------------

procedure wait_append(g : group_t; e : entry_t);
begin
  if waiting[g].count > 0 then
    evb[waiting[g].tail].link := e;
    evb[waiting[g].tail].lgrp := g;
  else
    waiting[g].head := e;
  endif;
  waiting[g].tail := e;
  waiting[g].count := waiting[g].count + 1;
end;

-- Edge t+2: the registered context is complete and the operation decides.
procedure slot_decide(p : pipe_t);
var o : op_r;
begin
  merge(p);
  o := pipe[p];
  if o.kind = ADD & o.etype = ATOMIC then
    if o.work.held then
      o.append := true;
      o.first := o.work.count = 0;
      if !o.first then o.oldtl := o.work.tail; endif;
      o.work.count := o.work.count + 1;
    else
      if o.work.count != 0 then error "idle context with pending events"; endif;
      o.place := true;
      o.work.held := true;
    endif;
  elsif o.kind = ADD then
    o.place := true;
  elsif o.kind = RELEASE then
    if !o.work.held | isundefined(o.work.core) then
      error "release of a context that no core holds";
    endif;
    if o.work.core != o.core then error "release of a context that another core holds"; endif;
    if o.work.count = 0 then
      o.work.held := false;
      undefine o.work.core;
      undefine o.work.head;
      undefine o.work.hgrp;
      undefine o.work.tail;
    else
      o.place := true;
      o.entry := o.work.head;
      o.group := o.work.hgrp;
      o.work.count := o.work.count - 1;
    endif;
  endif;
  pipe[p] := o;
end;

-- Edge t+3: EVA and EVB read slot, add attribute write, and the pick.
procedure slot_read(p : pipe_t; c : core_t);
var o : op_r;
begin
  o := pipe[p];
  if o.kind = ADD then
    if isundefined(free_head) then error "add without a free entry"; endif;
    o.entry := free_head;
    if used[o.entry] then error "free list hands out an entry in use"; endif;
    used[o.entry] := true;
    if isundefined(eva_link[o.entry]) then undefine o.link; else o.link := eva_link[o.entry]; endif;
    evb[o.entry].ctx := o.ctx;
    evb[o.entry].group := o.group;
    evb[o.entry].kind := o.etype;
    undefine evb[o.entry].link;
    undefine evb[o.entry].lgrp;
    if o.append then
      o.work.tail := o.entry;
      if o.first then
        o.work.head := o.entry;
        o.work.hgrp := o.group;
      endif;
    endif;
  elsif o.kind = DISPATCH then
    if !used[o.entry] then error "dispatch of a free entry"; endif;
    if ev[eva_word[o.entry]].status != STORED then error "dispatch of an event not stored"; endif;
    o.id := eva_word[o.entry];
    if evb[o.entry].ctx != ev[o.id].ctx | evb[o.entry].kind != ev[o.id].kind then
      error "event attributes lost";
    endif;
    o.etype := evb[o.entry].kind;
    o.ctx := evb[o.entry].ctx;
  elsif o.kind = RELEASE & o.place | o.kind = RETRY then
    if !used[o.entry] then error "list holds a free entry"; endif;
    if isundefined(evb[o.entry].link) then
      undefine o.link;
      undefine o.lgrp;
    else
      o.link := evb[o.entry].link;
      o.lgrp := evb[o.entry].lgrp;
    endif;
    o.etype := evb[o.entry].kind;
    o.ctx := evb[o.entry].ctx;
  endif;

  if o.kind = RETRY then
    if least_loaded(o.group, c) then
      o.core := c;
      reserved[c] := reserved[c] + 1;
      waiting[o.group].count := waiting[o.group].count - 1;
    else
      o.wait := true;
    endif;
  elsif o.place then
    if waiting[o.group].count > 0 | !room(o.group) then
      o.wait := true;
      if o.etype = ATOMIC then undefine o.work.core; endif;
    else
      o.core := c;
      reserved[c] := reserved[c] + 1;
      if o.etype = ATOMIC then o.work.core := c; endif;
    endif;
  endif;
  pipe[p] := o;
end;

-- Edge t+4: EVA write slot, EVB link write slot, read data registered.
procedure slot_write(p : pipe_t);
var o : op_r;
begin
  o := pipe[p];
  if o.kind = ADD then
    eva_word[o.entry] := o.id;
    if isundefined(o.link) then undefine free_head; else free_head := o.link; endif;
    undefine eva_link[o.entry];
    if o.append & !o.first then
      evb[o.oldtl].link := o.entry;
      evb[o.oldtl].lgrp := o.group;
    endif;
  elsif o.kind = DISPATCH then
    if isundefined(free_head) then
      undefine eva_link[o.entry];
    else
      eva_link[o.entry] := free_head;
    endif;
    undefine eva_word[o.entry];
    free_head := o.entry;
    free_count := free_count + 1;
    used[o.entry] := false;
    ev[o.id].status := RETURNING;
    if port[o.core].valid | holder[o.core].valid then error "event returned to a busy port"; endif;
    port[o.core].valid := true;
    port[o.core].id := o.id;
    holder[o.core].valid := true;
    holder[o.core].taken := false;
    holder[o.core].parallel := o.etype = PARALLEL;
    holder[o.core].ctx := o.ctx;
    outstanding[o.core] := false;
  elsif o.kind = RELEASE & o.place then
    if o.work.count > 0 then
      o.work.head := o.link;
      o.work.hgrp := o.lgrp;
    else
      undefine o.work.head;
      undefine o.work.hgrp;
      undefine o.work.tail;
    endif;
  elsif o.kind = RETRY & !o.wait then
    if waiting[o.group].count > 0 then
      waiting[o.group].head := o.link;
    else
      undefine waiting[o.group].head;
      undefine waiting[o.group].tail;
    endif;
    if o.etype = ATOMIC then o.work.core := o.core; endif;
  endif;
  if o.place & o.wait then wait_append(o.group, o.entry); endif;
  pipe[p] := o;
end;

-- Edge t+6: context write and queue write.
procedure slot_finish(p : pipe_t);
var o : op_r;
begin
  o := pipe[p];
  if o.kind = ADD & o.etype = ATOMIC | o.kind = RELEASE then
    cxm[o.ctx] := o.work;
  elsif o.kind = RETRY & o.etype = ATOMIC & !o.wait then
    if !cxm[o.ctx].held | !isundefined(cxm[o.ctx].core) then
      error "retry of a context that is not waiting";
    endif;
    cxm[o.ctx].core := o.core;
  endif;
  if (o.place | o.kind = RETRY) & !o.wait then
    if queue[o.core].valid then error "queue write over a queued handle"; endif;
    queue[o.core].valid := true;
    queue[o.core].entry := o.entry;
    reserved[o.core] := reserved[o.core] - 1;
  endif;
  last_write := o;
  undefine pipe[p];
  pipe[p].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Older operations act first, so that an operation registering its
-- context on this edge sees what the older ones learn on the same edge.
procedure advance(c : core_t);
begin
  for a := 6 to 1 by -1 do
    for p : pipe_t do
      if pipe[p].valid & pipe[p].age = a - 1 then
        pipe[p].age := a;
        if a = 1 & pipe[p].kind != DISPATCH & pipe[p].kind != RETRY then
          if pipe[p].kind = RELEASE | pipe[p].etype = ATOMIC then
            pipe[p].work := cxm[pipe[p].ctx];
          endif;
        elsif a = 2 then
          slot_decide(p);
        elsif a = 3 then
          slot_read(p, c);
        elsif a = 4 then
          slot_write(p);
        elsif a = 6 then
          slot_finish(p);
        endif;
      endif;
    end;
  end;
  phase := 1 - phase;
  undefine last_write;
  last_write.valid := false;
end;

function free_pipe() : pipe_t;
begin
  for p : pipe_t do
    if !pipe[p].valid then return p; endif;
  end;
  error "no free pipeline record";
  return 0;
end;

procedure issue(k : op_t; x : ctx_t; g : group_t; t : kind_t; c : core_t; e : entry_t; i : id_t);
var p : pipe_t;
begin
  p := free_pipe();
  pipe[p].valid := true;
  pipe[p].kind := k;
  pipe[p].age := 0;
  pipe[p].ctx := x;
  pipe[p].group := g;
  pipe[p].etype := t;
  pipe[p].core := c;
  pipe[p].entry := e;
  pipe[p].id := i;
  pipe[p].append := false;
  pipe[p].first := false;
  pipe[p].place := false;
  pipe[p].wait := false;
end;

function retry_in_flight(g : group_t) : boolean;
begin
  return exists p : pipe_t do
           pipe[p].valid & pipe[p].kind = RETRY & pipe[p].group = g
         endexists;
end;

-- The pick core is a parameter of every edge, and is used only by the
-- operation that reaches its pick on that edge. No other operation acts
-- on the queue depths or waiting lists on that edge.
function pick_ok(c : core_t) : boolean;
begin
  for p : pipe_t do
    if pipe[p].valid & pipe[p].age = 2 then
      if pipe[p].kind = RETRY |
         pipe[p].place & waiting[pipe[p].group].count = 0 & room(pipe[p].group) then
        if room(pipe[p].group) then return least_loaded(pipe[p].group, c); endif;
      endif;
    endif;
  end;
  return c = 0;
end;

-- The arbiter issues whenever a request is ready on an issue edge.
function can_issue() : boolean;
begin
  return phase = 0 &
         (add_req.valid & free_count > 0 |
          (exists r : core_t do rel_req[r].valid | dsp_req[r].valid endexists) |
          (exists g : group_t do
             waiting[g].count > 0 & room(g) & (!ONE_RETRY | !retry_in_flight(g))
           endexists));
end;

ruleset c : core_t do
  rule "edge"
    !can_issue() & pick_ok(c)
  ==>
  begin
    advance(c);
  end;

  rule "edge, issue add"
    phase = 0 & add_req.valid & free_count > 0 & pick_ok(c)
  ==>
  var i : id_t;
  begin
    i := adds_issued;
    adds_issued := adds_issued + 1;
    free_count := free_count - 1;
    ev[i].status := STORED;
    ev[i].ctx := add_req.ctx;
    ev[i].group := add_req.group;
    ev[i].kind := add_req.kind;
    advance(c);
    issue(ADD, add_req.ctx, add_req.group, add_req.kind, 0, 0, i);
    undefine add_req;
    add_req.valid := false;
  end;
end;

ruleset c : core_t; r : core_t do
  rule "edge, issue release"
    phase = 0 & rel_req[r].valid & pick_ok(c)
  ==>
  begin
    advance(c);
    issue(RELEASE, rel_req[r].ctx, 0, ATOMIC, r, 0, 0);
    undefine rel_req[r];
    rel_req[r].valid := false;
  end;

  rule "edge, issue dispatch"
    phase = 0 & dsp_req[r].valid & pick_ok(c)
  ==>
  begin
    advance(c);
    issue(DISPATCH, 0, 0, ATOMIC, r, dsp_req[r].entry, 0);
    undefine dsp_req[r];
    dsp_req[r].valid := false;
  end;
end;

ruleset c : core_t; g : group_t do
  rule "edge, issue retry"
    phase = 0 & waiting[g].count > 0 & room(g) & (!ONE_RETRY | !retry_in_flight(g)) &
    pick_ok(c)
  ==>
  begin
    advance(c);
    issue(RETRY, 0, g, ATOMIC, 0, waiting[g].head, 0);
  end;
end;

-- ----------------------------------------------------------------------------
-- Ingress, queue manager, dispatch ports and cores
-- ----------------------------------------------------------------------------

ruleset x : ctx_t; g : group_t; k : kind_t do
  rule "add request"
    !add_req.valid & adds_made < NUM_ADDS & (k = ATOMIC | g = 0 & x = 0)
  ==>
  begin
    adds_made := adds_made + 1;
    add_req.valid := true;
    add_req.ctx := x;
    add_req.group := g;
    add_req.kind := k;
  end;
end;

ruleset c : core_t do
  rule "dequeue"
    queue[c].valid & !port[c].valid & !holder[c].valid & !outstanding[c] & !dsp_req[c].valid
  ==>
  begin
    dsp_req[c].valid := true;
    dsp_req[c].entry := queue[c].entry;
    undefine queue[c];
    queue[c].valid := false;
    outstanding[c] := true;
  end;

  rule "core takes event"
    port[c].valid & !core[c].busy
  ==>
  var i : id_t;
  begin
    i := port[c].id;
    if ev[i].status != RETURNING then error "event offered twice"; endif;
    if ev[i].kind = ATOMIC &
       exists d : id_t do
         d < i & (ev[d].status = STORED | ev[d].status = RETURNING) &
         ev[d].kind = ATOMIC & ev[d].ctx = ev[i].ctx
       endexists then
      error "context events taken out of add order";
    endif;
    ev[i].status := RUNNING;
    core[c].busy := true;
    core[c].id := i;
    undefine port[c];
    port[c].valid := false;
    holder[c].taken := true;
  end;

  rule "core releases event"
    core[c].busy & !rel_req[c].valid
  ==>
  begin
    if !holder[c].valid | !holder[c].taken then error "release without a taken event"; endif;
    if !holder[c].parallel then
      rel_req[c].valid := true;
      rel_req[c].ctx := holder[c].ctx;
    endif;
    undefine holder[c];
    holder[c].valid := false;
    ev[core[c].id].status := DONE;
    undefine ev[core[c].id].ctx;
    undefine ev[core[c].id].group;
    undefine ev[core[c].id].kind;
    undefine core[c];
    core[c].busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- Initialization leaves every context idle and threads the free list
-- through EVA in entry order.
startstate "after initialization"
begin
  undefine cxm;
  undefine eva_word;
  undefine eva_link;
  undefine evb;
  undefine waiting;
  undefine pipe;
  undefine add_req;
  undefine rel_req;
  undefine dsp_req;
  undefine queue;
  undefine port;
  undefine holder;
  undefine core;
  undefine ev;
  phase := 0;
  for x : ctx_t do
    cxm[x].held := false;
    cxm[x].count := 0;
  end;
  for e : entry_t do
    if e < NUM_ENTRIES - 1 then eva_link[e] := e + 1; endif;
    used[e] := false;
  end;
  free_head := 0;
  free_count := NUM_ENTRIES;
  for g : group_t do waiting[g].count := 0; end;
  for p : pipe_t do pipe[p].valid := false; end;
  for c : core_t do
    reserved[c] := 0;
    rel_req[c].valid := false;
    dsp_req[c].valid := false;
    queue[c].valid := false;
    outstanding[c] := false;
    port[c].valid := false;
    holder[c].valid := false;
    core[c].busy := false;
  end;
  for i : id_t do ev[i].status := UNUSED; end;
  adds_made := 0;
  adds_issued := 0;
  add_req.valid := false;
  undefine last_write;
  last_write.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function quiet() : boolean;
begin
  return !add_req.valid &
         (forall p : pipe_t do !pipe[p].valid endforall) &
         (forall c : core_t do
            !rel_req[c].valid & !dsp_req[c].valid & !queue[c].valid & !port[c].valid &
            !core[c].busy
          endforall) &
         (forall g : group_t do waiting[g].count = 0 endforall);
end;

function atomic_in(e : entry_t; x : ctx_t) : boolean;
begin
  return evb[e].kind = ATOMIC & evb[e].ctx = x;
end;

function offered(c : core_t; x : ctx_t) : boolean;
begin
  if core[c].busy & ev[core[c].id].kind = ATOMIC & ev[core[c].id].ctx = x then return true; endif;
  if port[c].valid & ev[port[c].id].kind = ATOMIC & ev[port[c].id].ctx = x then return true; endif;
  if dsp_req[c].valid & atomic_in(dsp_req[c].entry, x) then return true; endif;
  if queue[c].valid & atomic_in(queue[c].entry, x) then return true; endif;
  for p : pipe_t do
    if pipe[p].valid & pipe[p].kind = DISPATCH & pipe[p].core = c & pipe[p].age < 4 &
       atomic_in(pipe[p].entry, x) then
      return true;
    endif;
    if pipe[p].valid & (pipe[p].place | pipe[p].kind = RETRY) & pipe[p].age >= 3 &
       !pipe[p].wait & pipe[p].core = c & pipe[p].etype = ATOMIC & pipe[p].ctx = x then
      return true;
    endif;
  end;
  return false;
end;

procedure mark(var n : array[entry_t] of 0..7; e : entry_t);
begin
  if n[e] < 7 then n[e] := n[e] + 1; endif;
end;

-- With the pipeline empty, every entry is on exactly one of the free
-- list, a pending list, a waiting list or a core queue, and every list
-- walks its count to its tail.
function lists_sound() : boolean;
var n : array[entry_t] of 0..7; e : entry_t;
begin
  for i : entry_t do n[i] := 0; end;
  if free_count > 0 then
    if isundefined(free_head) then return false; endif;
    e := free_head;
    for i := 1 to NUM_ENTRIES do
      if i <= free_count then
        mark(n, e);
        if used[e] then return false; endif;
        if i < free_count then
          if isundefined(eva_link[e]) then return false; endif;
          e := eva_link[e];
        elsif !isundefined(eva_link[e]) then
          return false;
        endif;
      endif;
    end;
  elsif !isundefined(free_head) then
    return false;
  endif;
  for x : ctx_t do
    if cxm[x].count > 0 then
      if !cxm[x].held | isundefined(cxm[x].head) then return false; endif;
      e := cxm[x].head;
      for i := 1 to NUM_ENTRIES do
        if i <= cxm[x].count then
          mark(n, e);
          if !used[e] | evb[e].ctx != x then return false; endif;
          if i < cxm[x].count then
            if isundefined(evb[e].link) then return false; endif;
            e := evb[e].link;
          elsif e != cxm[x].tail then
            return false;
          endif;
        endif;
      end;
    endif;
  end;
  for g : group_t do
    if waiting[g].count > 0 then
      e := waiting[g].head;
      for i := 1 to NUM_ENTRIES do
        if i <= waiting[g].count then
          mark(n, e);
          if !used[e] then return false; endif;
          if i < waiting[g].count then
            if isundefined(evb[e].link) then return false; endif;
            e := evb[e].link;
          elsif e != waiting[g].tail then
            return false;
          endif;
        endif;
      end;
    endif;
  end;
  for c : core_t do
    if dsp_req[c].valid then mark(n, dsp_req[c].entry); endif;
    if queue[c].valid then mark(n, queue[c].entry); endif;
  end;
  for i : entry_t do
    if n[i] != 1 & (n[i] != 0 | used[i]) then return false; endif;
  end;
  return true;
end;

invariant "one core per atomic context"
  forall x : ctx_t do
    forall c : core_t do
      forall d : core_t do
        offered(c, x) & offered(d, x) -> c = d
      endforall
    endforall
  endforall;

invariant "lists and free list are disjoint and counted"
  (forall p : pipe_t do !pipe[p].valid endforall) -> lists_sound();

invariant "idle contexts are empty"
  (forall p : pipe_t do !pipe[p].valid endforall) ->
  forall x : ctx_t do !cxm[x].held -> cxm[x].count = 0 endforall;

liveness "drains"
  quiet();
