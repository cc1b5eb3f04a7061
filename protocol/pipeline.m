const
  ways: 2;
  blocks: 3;
  queue_depth: 2;
  skid_depth: 1;
  decoders: 2;
  miss_fifo_depth: 1;
  drain_bound: 60;
  foreign: ways;

  -- hazard fixes, each switched off in one variant
  skip_hit_ways: true;
  skip_taken_ways: true;
  compare_edge3: true;
  replaced_hit_is_miss: true;
  bypass_needs_credit: true;
  reread_while_stalled: true;
  decoders_stall_together: true;
  start_avoids_row0: true;

type
  block_t: 1..blocks;
  slot_t: 0..ways - 1;
  fill_slot_t: 0..ways;
  row_t: 0..3;
  sequence_t: 0..queue_depth + skid_depth + 4;
  way_mask_t: array [slot_t] of boolean;
  reference_t: 0..queue_depth + 1;
  slot_state_t: enum { invalid, pending, valid };

  slot_entry_t: record
    state: slot_state_t;
    tag: block_t;
    references: reference_t;
  end;

  sample_t: record
    tag: block_t;
    busy: boolean;
  end;

  stage_t: record
    valid: boolean;
    block: block_t;
  end;

  lookup_t: record
    valid: boolean;
    block: block_t;
    sample: array [slot_t] of sample_t;
  end;

  compare_t: record
    valid: boolean;
    block: block_t;
    hit: boolean;
    has_way: boolean;
    way: slot_t;
  end;

  allocation_t: record
    valid: boolean;
    block: block_t;
    miss: boolean;
    way: slot_t;
  end;

  pass_t: record
    valid: boolean;
    block: block_t;
    slot: slot_t;
    sequence: sequence_t;
  end;

  beat_t: record
    valid: boolean;
    sequence: sequence_t;
  end;

  miss_t: record
    valid: boolean;
    slot: slot_t;
    block: block_t;
  end;

  decoder_t: record
    active: boolean;
    slot: fill_slot_t;
    block: block_t;
    row: row_t;
  end;

  bank_t: record
    block: block_t;
    rows: 0..4;
  end;

var
  slots: array [slot_t] of slot_entry_t;
  least_recent: slot_t;

  request: stage_t;
  lookup: lookup_t;
  compare: compare_t;
  allocation: allocation_t;

  bypass: pass_t;
  queue: array [0..queue_depth - 1] of pass_t;
  queue_count: 0..queue_depth;
  read: beat_t;
  crossbar1: beat_t;
  crossbar2: beat_t;
  output: array [0..skid_depth - 1] of beat_t;
  output_count: 0..skid_depth;
  undelivered: 0..queue_depth + skid_depth + 4;

  miss_fifo: miss_t;
  l1_outstanding: array [slot_t] of block_t;
  decoder: array [0..decoders - 1] of decoder_t;
  bank: array [slot_t] of bank_t;

  draining: boolean;
  drain_cycles: 0..drain_bound;

-- idle fields

procedure clear_pass(var p: pass_t);
begin
  p.valid := false;
  undefine p.block;
  undefine p.slot;
  undefine p.sequence;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.sequence;
end;

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.block;
  undefine lookup.sample;
end;

procedure clear_compare();
begin
  compare.valid := false;
  undefine compare.block;
  undefine compare.hit;
  undefine compare.has_way;
  undefine compare.way;
end;

procedure clear_allocation();
begin
  allocation.valid := false;
  undefine allocation.block;
  undefine allocation.miss;
  undefine allocation.way;
end;

procedure clear_decoder(d: 0..decoders - 1);
begin
  decoder[d].active := false;
  undefine decoder[d].slot;
  undefine decoder[d].block;
  undefine decoder[d].row;
end;

-- output credit

function beats_in_flight(): 0..skid_depth + 4;
var
  n: 0..skid_depth + 4;
begin
  n := output_count;
  if bypass.valid then n := n + 1; end;
  if read.valid then n := n + 1; end;
  if crossbar1.valid then n := n + 1; end;
  if crossbar2.valid then n := n + 1; end;
  return n;
end;

function credit_free(): boolean;
begin
  return beats_in_flight() < skid_depth;
end;

-- bank read at this edge

function head_ready(): boolean;
begin
  return queue_count > 0
       & slots[queue[0].slot].state = valid
       & credit_free();
end;

function read_issued(): boolean;
begin
  return bypass.valid | head_ready();
end;

-- decoder row writes this cycle

-- Bank read r (1 to 4) reads rows r - 1 and r mod 4. It is the head pass's
-- read when one issues, otherwise a pass of another tag array, which is only
-- offered while every decoder is busy to keep the state count down.

function row_lost(d: 0..decoders - 1; bank_read: 0..4): boolean;
begin
  return decoder[d].active
       & bank_read > 0
       & (decoder[d].row = bank_read - 1 | decoder[d].row = bank_read % 4);
end;

function any_row_lost(bank_read: 0..4): boolean;
begin
  return exists d: 0..decoders - 1 do row_lost(d, bank_read) end;
end;

function row0_written(): boolean;
begin
  return exists d: 0..decoders - 1 do decoder[d].active & decoder[d].row = 0 end;
end;

function decoder_holds(d: 0..decoders - 1; bank_read: 0..4): boolean;
begin
  if decoders_stall_together then
    return any_row_lost(bank_read);
  else
    return row_lost(d, bank_read);
  end;
end;

function decoder_ready(d: 0..decoders - 1; bank_read: 0..4): boolean;
begin
  return !decoder[d].active
       | (decoder[d].row = 3 & !decoder_holds(d, bank_read));
end;

function return_ready(bank_read: 0..4): boolean;
begin
  return (exists d: 0..decoders - 1 do decoder_ready(d, bank_read) end)
       & !(start_avoids_row0 & row0_written())
       & !any_row_lost(bank_read);
end;

-- allocation at this edge

function bypass_allowed(): boolean;
begin
  return compare.valid
       & compare.hit
       & queue_count = 0
       & slots[compare.way].state = valid
       & (credit_free() | !bypass_needs_credit);
end;

function allocation_happens(): boolean;
begin
  if !compare.valid then
    return false;
  end;
  if !compare.hit & (!compare.has_way | miss_fifo.valid) then
    return false;
  end;
  return bypass_allowed() | queue_count < queue_depth;
end;

function lookup_moves(): boolean;
begin
  return lookup.valid & (!compare.valid | allocation_happens());
end;

function request_moves(): boolean;
begin
  return request.valid & (!lookup.valid | lookup_moves());
end;

function request_ready(): boolean;
begin
  return !request.valid | request_moves();
end;

-- victim choice

procedure pick_way(candidate: way_mask_t; var found: boolean; var way: slot_t);
begin
  found := false;
  if candidate[least_recent] then
    found := true;
    way := least_recent;
    return;
  end;
  for w: slot_t do
    if !found & candidate[w] then
      found := true;
      way := w;
    end;
  end;
end;

-- tag compare of the lookup stage, registered at edge 2

procedure compare_lookup(var result: compare_t);
var
  hit_ahead: way_mask_t;
  taken_ahead: way_mask_t;
  candidate: way_mask_t;
  found: boolean;
  b: block_t;
  way: slot_t;
begin
  b := lookup.block;
  for w: slot_t do
    hit_ahead[w] := false;
    taken_ahead[w] := false;
  end;

  -- passes in the edge-2 and edge-3 registers
  if compare.valid & compare.has_way then
    if compare.hit then
      hit_ahead[compare.way] := true;
    else
      taken_ahead[compare.way] := true;
    end;
  end;
  if allocation.valid & compare_edge3 then
    if allocation.miss then
      taken_ahead[allocation.way] := true;
    else
      hit_ahead[allocation.way] := true;
    end;
  end;

  result.valid := true;
  result.block := b;
  result.hit := false;
  result.has_way := false;
  undefine result.way;

  -- tag bypass
  if compare.valid & compare.has_way & compare.block = b then
    result.hit := true;
    result.has_way := true;
    result.way := compare.way;
    return;
  end;
  if allocation.valid & compare_edge3 & allocation.block = b then
    result.hit := true;
    result.has_way := true;
    result.way := allocation.way;
    return;
  end;

  -- tag array word
  for w: slot_t do
    if !isundefined(lookup.sample[w].tag) then
      if lookup.sample[w].tag = b & !(replaced_hit_is_miss & taken_ahead[w]) then
        result.hit := true;
        result.has_way := true;
        result.way := w;
        return;
      end;
    end;
  end;

  -- victim
  for w: slot_t do
    candidate[w] := !lookup.sample[w].busy
                  & !(skip_hit_ways & hit_ahead[w])
                  & !(skip_taken_ways & taken_ahead[w]);
  end;
  pick_way(candidate, found, way);
  if found then
    result.has_way := true;
    result.way := way;
  end;
end;

-- tag array and slot state read of the lookup stage

procedure read_sample(var sample: array [slot_t] of sample_t);
begin
  for w: slot_t do
    if slots[w].state = invalid then
      undefine sample[w].tag;
    else
      sample[w].tag := slots[w].tag;
    end;
    sample[w].busy := slots[w].state = pending | slots[w].references > 0;
  end;
end;

-- progress

function empty(): boolean;
begin
  return !request.valid & !lookup.valid & !compare.valid & undelivered = 0;
end;

function cooperative(new_request: 0..blocks; filter_ready: boolean;
                     l1_request_ready: boolean; l1_return: 0..ways + 1): boolean;
begin
  return new_request = 0
       & filter_ready = (output_count > 0)
       & l1_request_ready = miss_fifo.valid
       & l1_return <= ways
       & (l1_return > 0 | forall w: slot_t do isundefined(l1_outstanding[w]) end);
end;

-- Blocks of other tag arrays may be filling at any time. Without them two
-- slots of one set cannot hold two fills and a readable block at once.

function l1_return_offered(s: fill_slot_t): boolean;
begin
  return s = foreign | !isundefined(l1_outstanding[s]);
end;

startstate
begin
  for w: slot_t do
    slots[w].state := invalid;
    undefine slots[w].tag;
    slots[w].references := 0;
    undefine l1_outstanding[w];
  end;
  for w: slot_t do
    undefine bank[w].block;
    bank[w].rows := 0;
  end;
  least_recent := 0;

  request.valid := false;
  undefine request.block;
  clear_lookup();
  clear_compare();
  clear_allocation();

  clear_pass(bypass);
  for i: 0..queue_depth - 1 do
    clear_pass(queue[i]);
  end;
  queue_count := 0;
  clear_beat(read);
  clear_beat(crossbar1);
  clear_beat(crossbar2);
  for i: 0..skid_depth - 1 do
    clear_beat(output[i]);
  end;
  output_count := 0;
  undelivered := 0;

  miss_fifo.valid := false;
  undefine miss_fifo.slot;
  undefine miss_fifo.block;
  for d: 0..decoders - 1 do
    clear_decoder(d);
  end;

  draining := false;
  undefine drain_cycles;
end;

-- One rule is one rising edge of clk, with the environment's inputs for the
-- edge as parameters. Every register takes its next value from values
-- computed before any register is written.

ruleset new_request: 0..blocks;
        filter_ready: boolean;
        l1_request_ready: boolean;
        l1_return: 0..ways + 1;
        bank_read: 0..4 do
rule "clock edge"
  (new_request = 0 | request_ready())
  & (!filter_ready | output_count > 0)
  & (!l1_request_ready | miss_fifo.valid)
  & (l1_return = 0 | l1_return_offered(l1_return - 1))
  & (bank_read > 0 | !read_issued())
  & (bank_read = 0 | read_issued() | forall d: 0..decoders - 1 do decoder[d].active end)
  & (!draining | cooperative(new_request, filter_ready, l1_request_ready, l1_return))
  & (!draining | bank_read = 0 | read_issued())
==>
var
  issue: boolean;
  issue_pass: pass_t;
  from_bypass: boolean;
  lost: array [0..decoders - 1] of boolean;
  holds: array [0..decoders - 1] of boolean;
  fill_done: array [fill_slot_t] of boolean;
  written: array [row_t] of boolean;
  accept_return: boolean;
  start_decoder: 0..decoders;
  allocate: boolean;
  allocate_to_bypass: boolean;
  new_pass: pass_t;
  lookup_advance: boolean;
  next_compare: compare_t;
  next_sample: array [slot_t] of sample_t;
  request_advance: boolean;
  take_beat: boolean;
  candidate: way_mask_t;
  found: boolean;
  way: slot_t;
  s: slot_t;
  f: fill_slot_t;
begin
  -- decisions from the values before the edge
  issue := read_issued();
  from_bypass := bypass.valid;
  if from_bypass then
    issue_pass := bypass;
  elsif issue then
    issue_pass := queue[0];
  end;

  for d: 0..decoders - 1 do
    lost[d] := row_lost(d, bank_read);
    holds[d] := decoder_holds(d, bank_read);
  end;
  accept_return := l1_return > 0 & return_ready(bank_read);
  start_decoder := decoders;
  if accept_return then
    for d: 0..decoders - 1 do
      if start_decoder = decoders & decoder_ready(d, bank_read) then
        start_decoder := d;
      end;
    end;
  end;

  allocate := allocation_happens();
  allocate_to_bypass := allocate & bypass_allowed();
  lookup_advance := lookup.valid & (!compare.valid | allocate);
  request_advance := request.valid & (!lookup.valid | lookup_advance);
  if lookup_advance then
    compare_lookup(next_compare);
  end;
  read_sample(next_sample);
  take_beat := filter_ready & output_count > 0;

  -- filter unit takes the oldest beat
  if take_beat then
    assert output[0].sequence = 0 "beat delivered out of request order";
    for i: 0..skid_depth - 1 do
      if i < skid_depth - 1 then
        output[i] := output[i + 1];
      end;
    end;
    clear_beat(output[skid_depth - 1]);
    output_count := output_count - 1;
    undelivered := undelivered - 1;
  end;

  -- crossbar to output register
  if crossbar2.valid then
    assert output_count < skid_depth "beat lost at the output";
    output[output_count] := crossbar2;
    output_count := output_count + 1;
  end;
  crossbar2 := crossbar1;
  crossbar1 := read;
  clear_beat(read);

  -- bank read of the bypass register or queue head
  if issue then
    s := issue_pass.slot;
    assert slots[s].state = valid "bank read of a slot that is not valid";
    assert bank[s].rows = 4 & bank[s].block = issue_pass.block
           "bank read returns texels of another block";
    slots[s].references := slots[s].references - 1;
    read.valid := true;
    read.sequence := issue_pass.sequence;
    if from_bypass then
      clear_pass(bypass);
    else
      for i: 0..queue_depth - 1 do
        if i < queue_depth - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      clear_pass(queue[queue_depth - 1]);
      queue_count := queue_count - 1;
    end;
  end;

  -- decoder row writes
  for w: fill_slot_t do
    fill_done[w] := false;
  end;
  for r: row_t do
    written[r] := false;
  end;
  for d: 0..decoders - 1 do
    if decoder[d].active & !lost[d] then
      f := decoder[d].slot;
      assert !written[decoder[d].row] "two decoders write one bank row";
      written[decoder[d].row] := true;
      if f = foreign then
        -- another tag array's slot, not read here
      elsif decoder[d].row = 0 then
        if !(bank[f].rows > 0 & bank[f].block = decoder[d].block) then
          bank[f].block := decoder[d].block;
          bank[f].rows := 1;
        end;
      else
        assert bank[f].block = decoder[d].block & bank[f].rows >= decoder[d].row
               "row written out of order";
        if bank[f].rows = decoder[d].row then
          bank[f].rows := bank[f].rows + 1;
        end;
      end;
    end;
  end;
  for d: 0..decoders - 1 do
    if decoder[d].active & !holds[d] then
      if decoder[d].row = 3 then
        f := decoder[d].slot;
        if f != foreign then
          assert bank[f].rows = 4 "fill completes with a row missing";
        end;
        fill_done[f] := true;
        clear_decoder(d);
      else
        decoder[d].row := decoder[d].row + 1;
      end;
    end;
  end;
  for w: slot_t do
    if fill_done[w] then
      assert slots[w].state = pending "fill of a slot that is not pending";
      slots[w].state := valid;
    end;
  end;

  -- L1 return into a decoder
  if accept_return & l1_return - 1 = foreign then
    decoder[start_decoder].active := true;
    decoder[start_decoder].slot := foreign;
    undefine decoder[start_decoder].block;
    decoder[start_decoder].row := 0;
  elsif accept_return then
    s := l1_return - 1;
    assert slots[s].state = pending & slots[s].tag = l1_outstanding[s]
           "return for a slot that does not expect it";
    decoder[start_decoder].active := true;
    decoder[start_decoder].slot := s;
    decoder[start_decoder].block := l1_outstanding[s];
    decoder[start_decoder].row := 0;
    undefine l1_outstanding[s];
  end;

  -- miss FIFO to the L1
  if l1_request_ready & miss_fifo.valid then
    assert isundefined(l1_outstanding[miss_fifo.slot]) "second L1 request for one slot";
    l1_outstanding[miss_fifo.slot] := miss_fifo.block;
    miss_fifo.valid := false;
    undefine miss_fifo.slot;
    undefine miss_fifo.block;
  end;

  -- sequence numbers follow the delivered beat
  if take_beat then
    if bypass.valid then bypass.sequence := bypass.sequence - 1; end;
    for i: 0..queue_depth - 1 do
      if queue[i].valid then queue[i].sequence := queue[i].sequence - 1; end;
    end;
    if read.valid then read.sequence := read.sequence - 1; end;
    if crossbar1.valid then crossbar1.sequence := crossbar1.sequence - 1; end;
    if crossbar2.valid then crossbar2.sequence := crossbar2.sequence - 1; end;
    for i: 0..skid_depth - 1 do
      if output[i].valid then output[i].sequence := output[i].sequence - 1; end;
    end;
  end;

  -- allocation, edge 3
  if allocate then
    s := compare.way;
    if compare.hit then
      assert slots[s].state != invalid & slots[s].tag = compare.block
             "hit on a slot that holds another block";
      slots[s].references := slots[s].references + 1;
    else
      assert slots[s].state != pending & slots[s].references = 0
             "victim is pending or referenced";
      slots[s].state := pending;
      slots[s].tag := compare.block;
      slots[s].references := 1;
      miss_fifo.valid := true;
      miss_fifo.slot := s;
      miss_fifo.block := compare.block;
    end;
    least_recent := (s + 1) % ways;

    allocation.valid := true;
    allocation.block := compare.block;
    allocation.miss := !compare.hit;
    allocation.way := s;

    new_pass.valid := true;
    new_pass.block := compare.block;
    new_pass.slot := s;
    new_pass.sequence := undelivered;
    undelivered := undelivered + 1;
    if allocate_to_bypass then
      bypass := new_pass;
    else
      queue[queue_count] := new_pass;
      queue_count := queue_count + 1;
    end;
  else
    clear_allocation();
  end;

  -- compare register, edge 2
  if lookup_advance then
    compare := next_compare;
  elsif compare.valid & !allocate & !compare.hit & !compare.has_way then
    -- A miss held for want of a free way looks again at the live slot state.
    -- Nothing allocates while it waits, so no pass ahead can be missing there.
    for w: slot_t do
      candidate[w] := slots[w].state != pending & slots[w].references = 0;
    end;
    pick_way(candidate, found, way);
    if found then
      compare.has_way := true;
      compare.way := way;
    end;
  elsif allocate then
    clear_compare();
  end;

  -- lookup stage, edge 1
  if request_advance then
    lookup.valid := true;
    lookup.block := request.block;
    lookup.sample := next_sample;
  elsif lookup_advance then
    clear_lookup();
  elsif lookup.valid & reread_while_stalled then
    lookup.sample := next_sample;
  end;

  -- request register, edge 0
  if new_request > 0 then
    request.valid := true;
    request.block := new_request;
  elsif request_advance then
    request.valid := false;
    undefine request.block;
  end;

  if draining then
    if empty() then
      draining := false;
      undefine drain_cycles;
    else
      drain_cycles := drain_cycles + 1;
    end;
  end;
end;
end;

rule "address unit stops, filter unit and L1 answer at once"
  !draining & !empty()
==>
begin
  draining := true;
  drain_cycles := 0;
end;

-- ownership

invariant "no two slots hold one block"
  forall v: slot_t do forall w: slot_t do
    (v != w & slots[v].state != invalid & slots[w].state != invalid)
      -> slots[v].tag != slots[w].tag
  end end;

function fills_on_way(w: slot_t): 0..decoders + 2;
var
  n: 0..decoders + 2;
begin
  n := 0;
  if miss_fifo.valid & miss_fifo.slot = w then n := n + 1; end;
  if !isundefined(l1_outstanding[w]) then n := n + 1; end;
  for d: 0..decoders - 1 do
    if decoder[d].active & decoder[d].slot = w then n := n + 1; end;
  end;
  return n;
end;

function passes_holding(w: slot_t): 0..queue_depth + 1;
var
  n: 0..queue_depth + 1;
begin
  n := 0;
  if bypass.valid & bypass.slot = w then n := n + 1; end;
  for i: 0..queue_depth - 1 do
    if queue[i].valid & queue[i].slot = w then n := n + 1; end;
  end;
  return n;
end;

invariant "a pending slot has exactly one fill on its way"
  forall w: slot_t do
    fills_on_way(w) = (slots[w].state = pending ? 1 : 0)
  end;

invariant "references count the passes that will read the slot"
  forall w: slot_t do
    slots[w].references = passes_holding(w)
  end;

-- deadlock

invariant "every accepted request is delivered within the drain bound"
  draining -> drain_cycles < drain_bound;
