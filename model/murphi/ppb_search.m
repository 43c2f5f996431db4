const
  SLOTS: 2;
  CREDITS: 2;
  REQUEST_DEPTH: 2;
  LOOKUPS: 4;
  RESETS: 3;

  -- true: no request and every response dropped until the pre-reset lookups are gone
  QUIET_PERIOD: true;
  -- true: the first credit pulse comes after the engine counts credits again
  LATE_GRANT: true;

type
  slot_t: 0..SLOTS-1;
  bit_t: 0..1;
  credit_t: 0..CREDITS;
  state_t: enum { FREE, QUEUED, WAITING, DONE };
  lookup_index_t: scalarset(LOOKUPS);

  context_t: record
    state: state_t;
    key: bit_t;
    action: bit_t;
  end;

  -- stale is a ghost: the lookup was issued before the latest reset
  lookup_t: record
    valid: boolean;
    epoch: bit_t;
    slot: slot_t;
    key: bit_t;
    stale: boolean;
  end;

  response_t: record
    slot: slot_t;
    action: bit_t;
    stale: boolean;
    drop: boolean;
  end;

var
  contexts: array [slot_t] of context_t;
  requests: array [0..REQUEST_DEPTH-1] of lookup_t;
  request_count: 0..REQUEST_DEPTH;
  responses: array [0..CREDITS-1] of response_t;
  response_count: 0..CREDITS;
  epoch: bit_t;
  quiet: boolean;
  owed: credit_t;

  engine_counting: boolean;
  engine_credits: credit_t;
  lookups: array [lookup_index_t] of lookup_t;

  resets: 0..RESETS;

function lookup_count(): 0..LOOKUPS;
var
  count: 0..LOOKUPS;
begin
  count := 0;
  for i: lookup_index_t do
    if lookups[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function stale_lookups(): 0..LOOKUPS;
var
  count: 0..LOOKUPS;
begin
  count := 0;
  for i: lookup_index_t do
    if lookups[i].valid then
      if lookups[i].stale then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure clear_lookup(i: lookup_index_t);
begin
  undefine lookups[i];
  lookups[i].valid := false;
end;

procedure add_lookup(lookup: lookup_t);
var
  placed: boolean;
begin
  placed := false;
  for i: lookup_index_t do
    if !placed & !lookups[i].valid then
      lookups[i] := lookup;
      placed := true;
    end;
  end;
  assert placed "engine accepted a request without room";
end;

procedure clear_block();
begin
  for s: slot_t do
    contexts[s].state := FREE;
    undefine contexts[s].key;
    undefine contexts[s].action;
  end;
  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
end;

startstate "power on"
  clear_block();
  epoch := 1;
  quiet := QUIET_PERIOD;
  owed := CREDITS;
  engine_counting := false;
  engine_credits := 0;
  for i: lookup_index_t do
    clear_lookup(i);
  end;
  resets := 0;
end;

-- block

ruleset s: slot_t; k: bit_t do
  rule "accept header"
    contexts[s].state = FREE & request_count < REQUEST_DEPTH
  ==>
  begin
    contexts[s].state := QUEUED;
    contexts[s].key := k;
    requests[request_count].valid := true;
    requests[request_count].epoch := epoch;
    requests[request_count].slot := s;
    requests[request_count].key := k;
    requests[request_count].stale := false;
    request_count := request_count + 1;
  end;
end;

rule "send request"
  request_count > 0 & !quiet & lookup_count() < LOOKUPS
==>
begin
  assert contexts[requests[0].slot].state = QUEUED "request for a slot without a queued header";
  contexts[requests[0].slot].state := WAITING;
  add_lookup(requests[0]);
  for i := 1 to REQUEST_DEPTH - 1 do
    requests[i - 1] := requests[i];
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

rule "response leaves queue"
  response_count > 0
==>
var
  head: response_t;
begin
  head := responses[0];
  for i := 1 to CREDITS - 1 do
    responses[i - 1] := responses[i];
  end;
  undefine responses[CREDITS - 1];
  response_count := response_count - 1;

  if !head.drop then
    assert !head.stale "response to a lookup from before the reset applied";
    assert contexts[head.slot].state = WAITING "response for a slot that is not waiting";
    contexts[head.slot].action := head.action;
    contexts[head.slot].state := DONE;
  end;

  assert owed < CREDITS "credit returned beyond the grant";
  owed := owed + 1;
end;

ruleset s: slot_t do
  rule "dispatch header"
    contexts[s].state = DONE
  ==>
  begin
    assert contexts[s].action = contexts[s].key "header leaves with another header's action";
    contexts[s].state := FREE;
    undefine contexts[s].key;
    undefine contexts[s].action;
  end;
end;

-- a pulse that the engine does not count is lost
rule "credit pulse"
  owed > 0 & (engine_counting | !LATE_GRANT)
==>
begin
  owed := owed - 1;
  if engine_counting then
    assert engine_credits < CREDITS "engine holds more credits than the block granted";
    engine_credits := engine_credits + 1;
  end;
end;

rule "quiet period ends"
  quiet & stale_lookups() = 0
==>
begin
  quiet := false;
end;

-- engine

rule "engine leaves reset"
  !engine_counting
==>
begin
  engine_counting := true;
end;

ruleset i: lookup_index_t do
  rule "engine responds"
    lookups[i].valid & engine_credits > 0
  ==>
  var
    lookup: lookup_t;
  begin
    lookup := lookups[i];
    clear_lookup(i);
    engine_credits := engine_credits - 1;

    if response_count = CREDITS then
      error "response beyond the credits granted";
    end;
    responses[response_count].slot := lookup.slot;
    responses[response_count].action := lookup.key;
    responses[response_count].stale := lookup.stale;
    responses[response_count].drop := quiet | lookup.epoch != epoch;
    response_count := response_count + 1;
  end;
end;

-- rst_n resets both sides, but lookups inside the engine survive it.  A
-- power-on reset clears the epoch, and its release inverts it to 1.

ruleset power_on: boolean do
  rule "reset"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    clear_block();
    if power_on then
      epoch := 1;
    else
      epoch := 1 - epoch;
    end;
    quiet := QUIET_PERIOD;
    owed := CREDITS;
    engine_counting := false;
    engine_credits := 0;
    for i: lookup_index_t do
      if lookups[i].valid then
        lookups[i].stale := true;
      end;
    end;
  end;
end;

-- properties

invariant "credits bounded"
  engine_credits + response_count + owed <= CREDITS;

invariant "credits conserved"
  engine_counting -> engine_credits + response_count + owed = CREDITS;

invariant "no credit lost"
  (lookup_count() = 0 & response_count = 0 & owed = 0 & engine_counting)
  -> engine_credits = CREDITS;

liveness "every header can leave"
  forall s: slot_t do contexts[s].state = FREE end & lookup_count() = 0;
