-- ppb_order pipeline, one rule per clock cycle

const
  SLICES: 2;
  SLOTS: 2;
  TAGS: 3;
  FLOWS: 2;
  LINK_DEPTH: 2;
  SPACING: 4;

  -- the liveness proof is run at two tags only, where it takes a second
  CHECK_LIVENESS: false;

  -- each rule of the schedule can be switched off to show what it prevents
  ADVANCE_FIRST: true;
  SELECT_COMPARE: true;
  ENQUEUE_COMPARE: true;
  LINK_BYPASS: true;
  POP_BLOCK: true;

type
  tag_t: 0..TAGS-1;
  flow_t: scalarset(FLOWS);
  slice_t: 0..SLICES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..TAGS;
  queue_count_t: 0..LINK_DEPTH;
  fifo_count_t: 0..FLOWS;
  gap_t: 0..SPACING-1;

  -- a length stands for its header: the generation bit of the tag
  len_t: boolean;

  word_t: record
    next: tag_t;
    len: len_t;
    flow: flow_t;
  end;

  head_t: record
    tag: tag_t;
    len: len_t;
  end;

  pend_t: record
    valid: boolean;
    tag: tag_t;
    len: len_t;
  end;

  link_t: record
    slot: slot_t;
    word: word_t;
  end;

  link_queue_t: record
    n: queue_count_t;
    e: array [0..LINK_DEPTH-1] of link_t;
  end;

  enq_stage_t: record
    valid: boolean;
    tag: tag_t;
    flow: flow_t;
    len: len_t;
    tail: tag_t;
  end;

  a1_t: record
    valid: boolean;
    flow: flow_t;
    pend: pend_t;
    head: head_t;
  end;

  a2_t: record
    valid: boolean;
    flow: flow_t;
    head: head_t;
    raw: word_t;
  end;

  a3_t: record
    valid: boolean;
    flow: flow_t;
    head: head_t;
    word: word_t;
  end;

  push_t: record
    valid: boolean;
    flow: flow_t;
  end;

  tag_state_t: enum { FREE, PARKED };

  order_t: record
    n: count_t;
    e: array [0..TAGS-1] of tag_t;
  end;

var
  -- tables
  context: array [tag_t] of word_t;
  tail: array [flow_t] of tag_t;
  head: array [flow_t] of head_t;
  pend: array [flow_t] of pend_t;
  count: array [flow_t] of count_t;
  done: array [tag_t] of boolean;
  waiting: array [tag_t] of boolean;
  fifo: array [0..FLOWS-1] of flow_t;
  fifo_n: fifo_count_t;
  wake: push_t;
  enq_push: push_t;
  link_queue: array [slice_t] of link_queue_t;

  -- pipeline registers
  e1: enq_stage_t;
  e2: enq_stage_t;
  a1: a1_t;
  a2: a2_t;
  a3: a3_t;

  -- environment and reference
  state: array [tag_t] of tag_state_t;
  owner: array [tag_t] of flow_t;
  gen: array [tag_t] of len_t;
  responded: array [tag_t] of boolean;
  order: array [flow_t] of order_t;
  gap: array [flow_t] of gap_t;

function slice_of(t: tag_t): slice_t;
begin
  return t / SLOTS;
end;

function slot_of(t: tag_t): slot_t;
begin
  return t % SLOTS;
end;

function in_fifo(f: flow_t): boolean;
begin
  for i: 0..FLOWS-1 do
    if i < fifo_n & fifo[i] = f then
      return true;
    endif;
  endfor;
  return false;
end;

function enq_legal(enq: boolean; ef: flow_t; et: tag_t): boolean;
begin
  if !enq then
    return et = 0;
  endif;
  return state[et] = FREE & gap[ef] = 0;
end;

function rsp_legal(rt: 0..TAGS): boolean;
begin
  if rt = TAGS then
    return true;
  endif;
  return state[rt] = PARKED & !responded[rt];
end;

-- places a flow can be in while it is on its way to a pop
function ready_places(f: flow_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for i: 0..FLOWS-1 do
    if i < fifo_n & fifo[i] = f then
      n := n + 1;
    endif;
  endfor;
  if wake.valid & wake.flow = f then
    n := n + 1;
  endif;
  if enq_push.valid & enq_push.flow = f then
    n := n + 1;
  endif;
  if a1.valid & a1.flow = f then
    n := n + 1;
  endif;
  if a2.valid & a2.flow = f then
    n := n + 1;
  endif;
  if a3.valid & a3.flow = f then
    n := n + 1;
  endif;
  return n;
end;

function waiting_heads(f: flow_t): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if waiting[t] & owner[t] = f then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function enq_in_flight(f: flow_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if e1.valid & e1.flow = f then
    n := n + 1;
  endif;
  if e2.valid & e2.flow = f then
    n := n + 1;
  endif;
  return n;
end;

function word_names(w: word_t; t: tag_t): boolean;
begin
  return !isundefined(w.next) & w.next = t;
end;

function named(t: tag_t): boolean;
begin
  for u: tag_t do
    if word_names(context[u], t) then
      return true;
    endif;
  endfor;
  for s: slice_t do
    for i: 0..LINK_DEPTH-1 do
      if i < link_queue[s].n & link_queue[s].e[i].word.next = t then
        return true;
      endif;
    endfor;
  endfor;
  if a2.valid & word_names(a2.raw, t) then
    return true;
  endif;
  if a3.valid & word_names(a3.word, t) then
    return true;
  endif;
  return false;
end;

procedure fifo_push(f: flow_t);
begin
  assert fifo_n < FLOWS "ready-flow FIFO overflow";
  assert !in_fifo(f) "flow pushed twice";
  fifo[fifo_n] := f;
  fifo_n := fifo_n + 1;
end;

startstate
begin
  undefine context;
  clear tail;
  clear head;
  clear pend;
  clear count;
  clear done;
  clear waiting;
  undefine fifo;
  fifo_n := 0;
  undefine wake;
  wake.valid := false;
  undefine enq_push;
  enq_push.valid := false;
  undefine link_queue;
  for s: slice_t do
    link_queue[s].n := 0;
  endfor;
  undefine e1;
  e1.valid := false;
  undefine e2;
  e2.valid := false;
  undefine a1;
  a1.valid := false;
  undefine a2;
  a2.valid := false;
  undefine a3;
  a3.valid := false;
  for t: tag_t do
    state[t] := FREE;
  endfor;
  undefine owner;
  clear gen;
  clear responded;
  clear order;
  clear gap;
end;

ruleset enq: boolean; ef: flow_t; et: tag_t; rt: 0..TAGS; room: boolean do
rule "cycle"
  enq_legal(enq, ef, et) & rsp_legal(rt)
==>
var
  rsp: boolean;
  f3: flow_t;
  h3: tag_t;
  succ3: boolean;
  m3: tag_t;
  push3: boolean;
  f2: flow_t;
  n2: tag_t;
  c2: count_t;
  empty2: boolean;
  push2: boolean;
  link2: link_t;
  h2: tag_t;
  w2: word_t;
  h1: head_t;
  raw1: word_t;
  read_slice: slice_t;
  reading: boolean;
  blocked: boolean;
  pop: boolean;
  f0: flow_t;
  pend0: pend_t;
  head0: head_t;
  wake0: boolean;
  wake_flow: flow_t;
  tail1: tag_t;
  q: link_queue_t;
  new_a1: a1_t;
  new_a2: a2_t;
  new_a3: a3_t;
  new_e1: enq_stage_t;
  new_e2: enq_stage_t;
  old_wake: push_t;
  old_enq_push: push_t;
begin
  rsp := rt < TAGS;
  push3 := false;
  push2 := false;
  empty2 := false;
  reading := false;
  clear read_slice;
  clear m3;
  clear n2;
  clear h3;
  succ3 := false;

  -- A3 select and dispatch
  if a3.valid then
    f3 := a3.flow;
    h3 := a3.head.tag;
    assert done[h3] "dispatch of a tag that is not done";
    assert state[h3] = PARKED "dispatch of a free tag";
    assert order[f3].n > 0 & order[f3].e[0] = h3 "dispatch out of flow order";
    assert a3.head.len = gen[h3] "dispatched length is not its own";
    assert owner[h3] = f3 "dispatched flow is not its own";
    succ3 := count[f3] >= 2;
    if succ3 then
      m3 := a3.word.next;
      assert a3.word.flow = f3 "context word of another flow";
      push3 := done[m3] | (SELECT_COMPARE & rsp & rt = m3);
    endif;
  endif;

  -- E2 link decision
  if e2.valid then
    f2 := e2.flow;
    n2 := e2.tag;
    c2 := count[f2];
    if ADVANCE_FIRST & a3.valid & a3.flow = f2 then
      c2 := c2 - 1;
    endif;
    empty2 := c2 = 0;
    if empty2 then
      push2 := done[n2] | (ENQUEUE_COMPARE & rsp & rt = n2);
    else
      link2.slot := slot_of(e2.tail);
      link2.word.next := n2;
      link2.word.len := e2.len;
      link2.word.flow := f2;
    endif;
  endif;

  -- A2 context word, youngest source first
  if a2.valid then
    h2 := a2.head.tag;
    w2 := a2.raw;
    if LINK_BYPASS then
      q := link_queue[slice_of(h2)];
      for i: 0..LINK_DEPTH-1 do
        if i < q.n & q.e[i].slot = slot_of(h2) then
          w2 := q.e[i].word;
        endif;
      endfor;
      if e2.valid & !empty2 & e2.tail = h2 then
        w2 := link2.word;
      endif;
    endif;
  endif;

  -- A1 head record and context read
  clear h1;
  undefine raw1;
  if a1.valid then
    if a1.pend.valid then
      h1.tag := a1.pend.tag;
      h1.len := a1.pend.len;
    else
      h1 := a1.head;
    endif;
    raw1 := context[h1.tag];
    read_slice := slice_of(h1.tag);
    reading := true;
  endif;

  -- A0 pop
  blocked := false;
  if POP_BLOCK then
    for s: slice_t do
      if link_queue[s].n >= LINK_DEPTH - 1 then
        blocked := true;
      endif;
    endfor;
  endif;
  pop := fifo_n > 0 & room & !blocked;
  clear pend0;
  clear head0;
  if pop then
    f0 := fifo[0];
    pend0 := pend[f0];
    head0 := head[f0];
  endif;

  -- R0 response
  wake0 := false;
  if rsp then
    assert !done[rt] "second response for one header";
    wake0 := waiting[rt];
    wake_flow := owner[rt];
  endif;

  -- E1 tail read
  clear tail1;
  if e1.valid then
    tail1 := tail[e1.flow];
  endif;

  -- updates at the clock edge

  -- A3
  if a3.valid then
    done[h3] := false;
    count[f3] := count[f3] - 1;
    state[h3] := FREE;
    responded[h3] := false;
    for i: 0..TAGS-2 do
      order[f3].e[i] := order[f3].e[i + 1];
    endfor;
    clear order[f3].e[TAGS-1];
    order[f3].n := order[f3].n - 1;
    if succ3 then
      head[f3].tag := m3;
      head[f3].len := a3.word.len;
      if !push3 then
        waiting[m3] := true;
      endif;
    endif;
  endif;

  -- E2
  if e2.valid then
    tail[f2] := n2;
    count[f2] := count[f2] + 1;
    if empty2 then
      assert !(pop & f0 = f2) "pending head written while popped";
      pend[f2].valid := true;
      pend[f2].tag := n2;
      pend[f2].len := e2.len;
      if !push2 then
        waiting[n2] := true;
      endif;
    endif;
  endif;

  -- R0
  if rsp then
    done[rt] := true;
    responded[rt] := true;
    if wake0 then
      waiting[rt] := false;
    endif;
  endif;

  -- A0 consumes the head record, which is then idle
  if pop then
    clear pend[f0];
    clear head[f0];
    for i: 0..FLOWS-2 do
      if i + 1 < fifo_n then
        fifo[i] := fifo[i + 1];
      else
        undefine fifo[i];
      endif;
    endfor;
    undefine fifo[FLOWS-1];
    fifo_n := fifo_n - 1;
  endif;

  -- ready-flow FIFO ports: wake, enqueue, advance
  old_wake := wake;
  old_enq_push := enq_push;
  if old_wake.valid then
    fifo_push(old_wake.flow);
  endif;
  if old_enq_push.valid then
    fifo_push(old_enq_push.flow);
  endif;
  if push3 then
    fifo_push(f3);
  endif;
  undefine wake;
  wake.valid := false;
  if wake0 then
    wake.valid := true;
    wake.flow := wake_flow;
  endif;
  undefine enq_push;
  enq_push.valid := false;
  if push2 then
    enq_push.valid := true;
    enq_push.flow := f2;
  endif;

  -- a context word is read once per header, so it is idle after A1
  if reading then
    undefine context[h1.tag];
  endif;

  -- link queues drain into idle macros, then take the new link
  for s: slice_t do
    if !(reading & read_slice = s) & link_queue[s].n > 0 then
      context[s * SLOTS + link_queue[s].e[0].slot] := link_queue[s].e[0].word;
      for i: 0..LINK_DEPTH-2 do
        link_queue[s].e[i] := link_queue[s].e[i + 1];
      endfor;
      undefine link_queue[s].e[LINK_DEPTH-1];
      link_queue[s].n := link_queue[s].n - 1;
    endif;
  endfor;
  if e2.valid & !empty2 then
    alias lq: link_queue[slice_of(e2.tail)] do
      assert lq.n < LINK_DEPTH "link queue overflow";
      lq.e[lq.n] := link2;
      lq.n := lq.n + 1;
    endalias;
  endif;

  -- advance stages
  undefine new_a3;
  new_a3.valid := false;
  if a2.valid then
    new_a3.valid := true;
    new_a3.flow := a2.flow;
    new_a3.head := a2.head;
    new_a3.word := w2;
  endif;
  undefine new_a2;
  new_a2.valid := false;
  if a1.valid then
    new_a2.valid := true;
    new_a2.flow := a1.flow;
    new_a2.head := h1;
    new_a2.raw := raw1;
  endif;
  undefine new_a1;
  new_a1.valid := false;
  if pop then
    new_a1.valid := true;
    new_a1.flow := f0;
    new_a1.pend := pend0;
    if !pend0.valid then
      new_a1.head := head0;
    endif;
  endif;
  a3 := new_a3;
  a2 := new_a2;
  a1 := new_a1;

  -- enqueue stages
  undefine new_e2;
  new_e2.valid := false;
  if e1.valid then
    new_e2 := e1;
    new_e2.tail := tail1;
  endif;
  undefine new_e1;
  new_e1.valid := false;
  if enq then
    gen[et] := !gen[et];
    state[et] := PARKED;
    owner[et] := ef;
    responded[et] := false;
    order[ef].e[order[ef].n] := et;
    order[ef].n := order[ef].n + 1;
    new_e1.valid := true;
    new_e1.tag := et;
    new_e1.flow := ef;
    new_e1.len := gen[et];
  endif;
  e2 := new_e2;
  e1 := new_e1;

  -- flow spacing
  for f: flow_t do
    if enq & ef = f then
      gap[f] := SPACING - 1;
    elsif gap[f] > 0 then
      gap[f] := gap[f] - 1;
    endif;
  endfor;

  -- the tail of an empty flow is never used
  for f: flow_t do
    if count[f] = 0 & enq_in_flight(f) = 0 then
      clear tail[f];
    endif;
  endfor;

  -- a free tag has no owner, and its generation matters only while a stale word names it
  for t: tag_t do
    if state[t] = FREE then
      undefine owner[t];
      if !named(t) then
        gen[t] := false;
      endif;
    endif;
  endfor;
endrule;
endruleset;

invariant "flow count matches the parked headers"
  forall f: flow_t do
    count[f] = order[f].n - enq_in_flight(f)
  endforall;

invariant "flow at most once in the ready path or waiting"
  forall f: flow_t do
    ready_places(f) + waiting_heads(f) <= 1
  endforall;

invariant "waiting tag is the unresolved head of its flow"
  forall t: tag_t do
    waiting[t] -> (state[t] = PARKED & !responded[t] & order[owner[t]].e[0] = t)
  endforall;

invariant "done tag is parked and resolved"
  forall t: tag_t do
    done[t] -> (state[t] = PARKED & responded[t])
  endforall;

invariant "pending head is the first header of its flow"
  forall f: flow_t do
    pend[f].valid -> (order[f].n > 0 & order[f].e[0] = pend[f].tag & pend[f].len = gen[pend[f].tag])
  endforall;

invariant "head of a parked flow is waiting or on its way"
  forall f: flow_t do
    (count[f] > 0 & !(a3.valid & a3.flow = f)) -> ready_places(f) + waiting_heads(f) = 1
  endforall;

invariant "flow on its way has a resolved head"
  forall f: flow_t do
    ready_places(f) = 1 -> (order[f].n > 0 & done[order[f].e[0]])
  endforall;

liveness "every parked header can leave"
  CHECK_LIVENESS -> forall f: flow_t do
    order[f].n = 0
  endforall;
