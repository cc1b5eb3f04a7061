const
  ways: 2;
  blocks: 3;
  passes_in_flight: 2;

  -- hazard fixes, each switched off in one variant
  l1_resets_with_core: true;
  registers_wait_for_core_idle: true;
  request_drops_at_acknowledge: true;
  allocate_in_request_order: true;
  clear_slots_at_drain_end: true;

  -- an L1 outside the interface, switched on in one variant
  l1_offers_unrequested_ids: false;

type
  block_t: 1..blocks;
  slot_t: 0..ways - 1;
  pass_index_t: 0..passes_in_flight - 1;
  epoch_t: 0..1;
  generation_t: 0..1;
  slot_state_t: enum { invalid, pending, valid };
  fill_stage_t: enum { idle, queued, at_l1, decoding };
  access_t: enum { invalidate, format_rgb8, format_rgba8 };
  master_phase_t: enum { master_idle, master_request, master_release };

  slot_entry_t: record
    state: slot_state_t;
    tag: block_t;
    references: 0..passes_in_flight;
    generation: generation_t;
    data_block: block_t;
    data_epoch: epoch_t;
  end;

  pass_t: record
    valid: boolean;
    block: block_t;
    allocated: boolean;
    slot: slot_t;
  end;

  fill_t: record
    stage: fill_stage_t;
    block: block_t;
    generation: generation_t;
    data_epoch: epoch_t;
  end;

  return_t: record
    valid: boolean;
    slot: slot_t;
    block: block_t;
    data_epoch: epoch_t;
    requested: boolean;
    generation: generation_t;
  end;

var
  slots: array [slot_t] of slot_entry_t;
  least_recent: slot_t;
  passes: array [pass_index_t] of pass_t;
  fills: array [slot_t] of fill_t;
  l1_return: return_t;
  epoch: epoch_t;
  format: 0..1;
  expected_format: 0..1;

  master_phase: master_phase_t;
  master_access: access_t;
  master_done: boolean;
  forward: boolean;
  forward_access: access_t;
  acknowledge: boolean;
  waiting_for_core: boolean;
  core_busy: boolean;
  core_access: access_t;
  core_current: boolean;
  core_asked: boolean;
  core_done: boolean;

  draining: boolean;

-- idle fields

procedure clear_pass(i: pass_index_t);
begin
  passes[i].valid := false;
  undefine passes[i].block;
  undefine passes[i].allocated;
  undefine passes[i].slot;
end;

procedure clear_fill(s: slot_t);
begin
  fills[s].stage := idle;
  undefine fills[s].block;
  undefine fills[s].generation;
  undefine fills[s].data_epoch;
end;

procedure clear_return();
begin
  l1_return.valid := false;
  undefine l1_return.slot;
  undefine l1_return.block;
  undefine l1_return.data_epoch;
  undefine l1_return.requested;
  undefine l1_return.generation;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := invalid;
  undefine slots[s].tag;
  slots[s].references := 0;
  undefine slots[s].data_block;
  undefine slots[s].data_epoch;
end;

procedure clear_core_access();
begin
  core_busy := false;
  undefine core_access;
  core_current := false;
  core_asked := false;
end;

-- queries

function pass_count(): 0..passes_in_flight;
var
  n: 0..passes_in_flight;
begin
  n := 0;
  for i: pass_index_t do
    if passes[i].valid then n := n + 1; end;
  end;
  return n;
end;

function next_to_allocate(): 0..passes_in_flight;
begin
  for i: pass_index_t do
    if passes[i].valid & !passes[i].allocated then
      return i;
    end;
  end;
  return passes_in_flight;
end;

function may_allocate(i: pass_index_t): boolean;
begin
  if !passes[i].valid | passes[i].allocated then
    return false;
  end;
  if allocate_in_request_order then
    return i = next_to_allocate();
  end;
  return true;
end;

function passes_holding(s: slot_t): 0..passes_in_flight;
var
  n: 0..passes_in_flight;
begin
  n := 0;
  for i: pass_index_t do
    if passes[i].valid & passes[i].allocated & passes[i].slot = s then n := n + 1; end;
  end;
  return n;
end;

function lookup_hits(b: block_t): boolean;
begin
  return exists s: slot_t do slots[s].state != invalid & slots[s].tag = b end;
end;

function free_way(): boolean;
begin
  return exists s: slot_t do slots[s].state != pending & slots[s].references = 0 end;
end;

function drained(): boolean;
begin
  return pass_count() = 0
       & !l1_return.valid
       & forall s: slot_t do fills[s].stage = idle end;
end;

startstate
begin
  for s: slot_t do
    clear_slot(s);
    slots[s].generation := 0;
    clear_fill(s);
  end;
  least_recent := 0;
  for i: pass_index_t do
    clear_pass(i);
  end;
  clear_return();
  epoch := 0;
  format := 0;
  expected_format := 0;

  master_phase := master_idle;
  undefine master_access;
  master_done := false;
  forward := false;
  undefine forward_access;
  acknowledge := false;
  waiting_for_core := false;
  clear_core_access();
  core_done := false;

  draining := false;
end;

-- address unit

ruleset b: block_t do
rule "address unit sends a request"
  !draining & !core_busy & pass_count() < passes_in_flight
==>
var
  i: pass_index_t;
begin
  i := pass_count();
  passes[i].valid := true;
  passes[i].block := b;
  passes[i].allocated := false;
end;
end;

-- lookup and allocation, in request order

ruleset i: pass_index_t do
rule "lookup"
  may_allocate(i) & (lookup_hits(passes[i].block) | free_way())
==>
var
  b: block_t;
  found: boolean;
  way: slot_t;
begin
  b := passes[i].block;
  found := false;

  for s: slot_t do
    if !found & slots[s].state != invalid & slots[s].tag = b then
      found := true;
      way := s;
    end;
  end;
  if found then
    slots[way].references := slots[way].references + 1;
  else
    if slots[least_recent].state != pending & slots[least_recent].references = 0 then
      found := true;
      way := least_recent;
    end;
    for s: slot_t do
      if !found & slots[s].state != pending & slots[s].references = 0 then
        found := true;
        way := s;
      end;
    end;

    assert fills[way].stage = idle "slot allocated while the L1 still owes a return for it";
    slots[way].state := pending;
    slots[way].tag := b;
    slots[way].references := 1;
    slots[way].generation := (slots[way].generation + 1) % 2;
    undefine slots[way].data_block;
    undefine slots[way].data_epoch;
    fills[way].stage := queued;
    fills[way].block := b;
    fills[way].generation := slots[way].generation;
  end;

  least_recent := (way + 1) % ways;
  passes[i].allocated := true;
  passes[i].slot := way;
end;
end;

-- L1

ruleset s: slot_t do
rule "miss FIFO sends the L1 request"
  fills[s].stage = queued
==>
begin
  fills[s].stage := at_l1;
end;

rule "L1 offers the return"
  fills[s].stage = at_l1 & !l1_return.valid
==>
begin
  l1_return.valid := true;
  l1_return.slot := s;
  l1_return.block := fills[s].block;
  l1_return.data_epoch := epoch;
  l1_return.requested := true;
  l1_return.generation := fills[s].generation;
  clear_fill(s);
end;
end;

ruleset s: slot_t; b: block_t do
rule "L1 offers a return for an id it was not asked for"
  l1_offers_unrequested_ids & !draining
  & !l1_return.valid & slots[s].state != pending & fills[s].stage = idle
==>
begin
  l1_return.valid := true;
  l1_return.slot := s;
  l1_return.block := b;
  l1_return.data_epoch := epoch;
  l1_return.requested := false;
  undefine l1_return.generation;
end;
end;

-- fill path

rule "fill path takes the return"
  l1_return.valid
==>
var
  s: slot_t;
begin
  s := l1_return.slot;
  if slots[s].state = pending then
    assert l1_return.requested & l1_return.generation = slots[s].generation
           "return taken as the fill of a later request for its slot";
    assert fills[s].stage = idle "second return for one request";
    fills[s].stage := decoding;
    fills[s].block := l1_return.block;
    fills[s].generation := l1_return.generation;
    fills[s].data_epoch := l1_return.data_epoch;
  end;
  clear_return();
end;

ruleset s: slot_t do
rule "decoder writes the last row"
  fills[s].stage = decoding
==>
begin
  assert slots[s].state = pending & slots[s].tag = fills[s].block
         "fill completes into a slot that holds another block";
  slots[s].state := valid;
  slots[s].data_block := fills[s].block;
  slots[s].data_epoch := fills[s].data_epoch;
  clear_fill(s);
end;
end;

-- filter unit

rule "filter unit takes the oldest beat"
  passes[0].valid & passes[0].allocated & slots[passes[0].slot].state = valid
==>
var
  s: slot_t;
begin
  s := passes[0].slot;
  assert slots[s].data_block = passes[0].block "texels of another block delivered";
  assert slots[s].data_epoch = epoch "texels of an invalidated block delivered";
  slots[s].references := slots[s].references - 1;
  for i: pass_index_t do
    if i < passes_in_flight - 1 then
      passes[i] := passes[i + 1];
    end;
  end;
  clear_pass(passes_in_flight - 1);
end;

-- register port, register side

ruleset a: access_t do
rule "register master starts an access"
  !draining & master_phase = master_idle & !acknowledge
==>
begin
  master_phase := master_request;
  master_access := a;
  master_done := false;
end;
end;

rule "register side passes the access to the core"
  master_phase = master_request & !forward & !acknowledge & !waiting_for_core
==>
begin
  forward := true;
  forward_access := master_access;
end;

rule "register side acknowledges"
  forward & core_done & !acknowledge
==>
begin
  acknowledge := true;
  if request_drops_at_acknowledge then
    forward := false;
    undefine forward_access;
  end;
end;

rule "register master sees the acknowledge"
  master_phase = master_request & acknowledge
==>
begin
  assert master_done "acknowledge for an access that was not carried out";
  master_phase := master_release;
  undefine master_access;
end;

rule "register side withdraws the access"
  forward & master_phase != master_request
==>
begin
  forward := false;
  undefine forward_access;
end;

rule "register side drops the acknowledge"
  acknowledge & master_phase = master_release & !forward & !core_done
==>
begin
  acknowledge := false;
end;

rule "register master ends the access"
  master_phase = master_release & !acknowledge
==>
begin
  master_phase := master_idle;
  master_done := false;
end;

rule "core side reports idle"
  waiting_for_core & !core_busy & !core_done
==>
begin
  waiting_for_core := false;
end;

-- register port, core side

rule "core takes the access"
  forward & !core_busy & !core_done
==>
begin
  core_busy := true;
  core_access := forward_access;
  core_current := master_phase = master_request;
  core_asked := core_current;
end;

rule "drain ends, slots cleared"
  core_busy & drained()
==>
begin
  if clear_slots_at_drain_end then
    for s: slot_t do
      clear_slot(s);
    end;
    least_recent := 0;
  end;
  epoch := (epoch + 1) % 2;
  if core_access = format_rgb8 then
    format := 0;
  elsif core_access = format_rgba8 then
    format := 1;
  end;
  if core_current then
    master_done := true;
  end;
  if core_asked then
    expected_format := format;
  end;
  clear_core_access();
  core_done := true;
end;

rule "core drops done"
  core_done & !forward
==>
begin
  core_done := false;
end;

-- resets

rule "rst_n pulse"
  !draining
==>
begin
  for s: slot_t do
    clear_slot(s);
    if l1_resets_with_core | fills[s].stage != at_l1 then
      clear_fill(s);
    end;
  end;
  if l1_resets_with_core then
    clear_return();
  end;
  least_recent := 0;
  for i: pass_index_t do
    clear_pass(i);
  end;

  -- texture memory may be rewritten while the core is in reset
  epoch := (epoch + 1) % 2;
  format := 0;
  expected_format := 0;
  clear_core_access();
  core_done := false;
end;

rule "reg_rst_n pulse"
  !draining
==>
begin
  master_phase := master_idle;
  undefine master_access;
  master_done := false;
  forward := false;
  undefine forward_access;
  acknowledge := false;
  waiting_for_core := registers_wait_for_core_idle;
  core_current := false;
end;

-- ownership

invariant "no two slots hold one block"
  forall v: slot_t do forall w: slot_t do
    (v != w & slots[v].state != invalid & slots[w].state != invalid)
      -> slots[v].tag != slots[w].tag
  end end;

invariant "a pending slot has exactly one fill on its way"
  forall s: slot_t do
    slots[s].state = pending
      -> (fills[s].stage != idle ? 1 : 0)
         + (l1_return.valid & l1_return.slot = s & l1_return.requested ? 1 : 0)
         = 1
  end;

invariant "references count the allocated passes"
  forall s: slot_t do
    slots[s].references = passes_holding(s)
  end;

invariant "FORMAT is the value last written since rst_n"
  format = expected_format;

-- deadlock

-- From any state the address unit may stop and the resets stay high. Every
-- accepted request must then be delivered. A state in which nothing can move
-- before that is a deadlock, which rumur reports, and no rule can repeat for
-- ever while draining because each one moves a pass, a fill or the register
-- handshake forward.

rule "address unit stops, resets stay high"
  !draining & pass_count() > 0
==>
begin
  draining := true;
end;

rule "every accepted request delivered"
  draining & pass_count() = 0
==>
begin
  draining := false;
end;
