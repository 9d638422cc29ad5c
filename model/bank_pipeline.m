-- SIZES
const
  PEND_DEPTH: 2;
  ADDRESSES: 2;
  PORTS: 2;
  WAIT_BOUND: 13;               -- cycles a request of port 0 may wait for its grant
  CLAIMS: true;                 -- fill and write-back claims offered

-- Only address 0 carries data. The bank treats every address alike, so a data
-- fault at another address has a twin at address 0 with the names swapped.
  WATCHED: 0;

-- FIXES
-- Each switch is true in the committed model. Setting one to false brings back
-- the fault it removed, so that the counterexample can be reproduced.
const
  IGNORE_DRAINED_ENTRY: true;   -- a write to an entry whose drain is granted misses
  CANCEL_ON_WRITE_ONLY: true;   -- only a write in B cancels a drain of its entry
  HOLD_HITS_FOR_DRAIN: true;    -- a write waiting for an entry holds back hits

type
  address_t: 0..ADDRESSES-1;
  entry_t: 0..PEND_DEPTH-1;
  entry_count_t: 0..PEND_DEPTH;
  port_t: 0..PORTS-1;
  word_t: 0..3;                 -- two bytes of one bit
  bit_t: 0..1;
  enable_t: 1..2;               -- 1 writes byte 0, 2 writes byte 1
  wait_t: 0..WAIT_BOUND;
  port_input_t: 0..2 * ADDRESSES + 1;
  claim_input_t: 0..2 * ADDRESSES;

  op_kind_t: enum { OP_READ, OP_WRITE, OP_FILL, OP_DRAIN };
  entry_state_t: enum { E_FREE, E_VALID, E_CLEARED };

  request_rec: record
    valid: boolean;
    write: boolean;
    address: address_t;
    enable: enable_t;
  end;

  op_rec: record
    valid: boolean;
    kind: op_kind_t;
    address: address_t;
    enable: enable_t;
    data: bit_t;
    entry: entry_t;             -- drains
    takes: boolean;             -- writes counted as taking an entry at grant
    expect: word_t;             -- value a read must return, or a write must leave
    bypass: boolean;            -- registered hits, in B only
    pending_hit: boolean;
    pending_entry: entry_t;
  end;

  entry_rec: record
    state: entry_state_t;
    address: address_t;
    data: word_t;
    age: entry_t;               -- 0 is the oldest allocated entry
  end;

var
  -- ARBITER
  request: array[port_t] of request_rec;
  claim_last: boolean;          -- claims come at most every other cycle
  priority: port_t;
  count: entry_count_t;
  wait: wait_t;                 -- port 0 only, the ports being alike

  -- BANK
  stage_g: op_rec;              -- granted, in the per-bank request register
  stage_a: op_rec;
  stage_b: op_rec;
  bypass_data: word_t;          -- result of the write in B last cycle
  entry: array[entry_t] of entry_rec;
  sram: word_t;                 -- the word at the watched address

  -- REFERENCE
  reference: word_t;            -- last accepted write
  done: word_t;                 -- last write that has reached the bank

-- HELPERS
function merge(base: word_t; enable: enable_t; data: bit_t): word_t;
begin
  if enable = 1 then
    return (base / 2) * 2 + data;
  else
    return data * 2 + base % 2;
  end;
end;

function allocated(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then n := n + 1; end;
  end;
  return n;
end;

function is_write(op: op_rec; a: address_t): boolean;
begin
  return op.valid & op.kind = OP_WRITE & op.address = a;
end;

function write_in_flight(a: address_t): boolean;
begin
  return is_write(stage_g, a) | is_write(stage_a, a) | is_write(stage_b, a);
end;

function drain_granted(e: entry_t): boolean;
begin
  return (stage_g.valid & stage_g.kind = OP_DRAIN & stage_g.entry = e)
       | (stage_a.valid & stage_a.kind = OP_DRAIN & stage_a.entry = e);
end;

function drainable(e: entry_t): boolean;
begin
  if entry[e].state = E_FREE | drain_granted(e) then return false; end;
  if entry[e].state = E_CLEARED then return true; end;
  return !write_in_flight(entry[e].address);
end;

function drain_entry(e: entry_t): boolean;
begin
  return drainable(e) & forall f: entry_t do !drainable(f) | entry[f].age >= entry[e].age end;
end;

-- The youngest operation in flight at the address decides. A granted drain or
-- fill means that the entry will be gone by the time the write reaches A.
function decides(op: op_rec; a: address_t): boolean;
begin
  if !op.valid then return false; end;
  if op.kind = OP_DRAIN then
    return IGNORE_DRAINED_ENTRY & entry[op.entry].state = E_VALID & entry[op.entry].address = a;
  end;
  return (op.kind = OP_WRITE | op.kind = OP_FILL) & op.address = a;
end;

function write_hits(a: address_t): boolean;
begin
  if decides(stage_g, a) then return stage_g.kind = OP_WRITE; end;
  if decides(stage_a, a) then return stage_a.kind = OP_WRITE; end;
  if is_write(stage_b, a) then return true; end;
  return exists e: entry_t do entry[e].state = E_VALID & entry[e].address = a end;
end;

function waiting_write(): boolean;
begin
  return count = PEND_DEPTH
       & exists p: port_t do
           request[p].valid & request[p].write & !write_hits(request[p].address)
         end;
end;

function eligible(p: port_t): boolean;
begin
  if !request[p].valid then return false; end;
  if !request[p].write then return true; end;
  if HOLD_HITS_FOR_DRAIN & waiting_write() then return false; end;
  return count < PEND_DEPTH | write_hits(request[p].address);
end;

procedure load(p: port_t; input: port_input_t);
begin
  request[p].valid := true;
  if input <= ADDRESSES then
    request[p].write := false;
    request[p].address := input - 1;
  elsif input < 2 * ADDRESSES then
    request[p].write := true;
    request[p].address := (WATCHED + input - ADDRESSES) % ADDRESSES;
  else
    request[p].write := true;
    request[p].address := WATCHED;
    request[p].enable := input - 2 * ADDRESSES + 1;
  end;
end;

procedure idle(var op: op_rec);
begin
  undefine op;
  op.valid := false;
end;

procedure free_entry(e: entry_t);
begin
  for f: entry_t do
    if entry[f].state != E_FREE & entry[f].age > entry[e].age then
      entry[f].age := entry[f].age - 1;
    end;
  end;
  undefine entry[e];
  entry[e].state := E_FREE;
end;

-- RESET
startstate "reset"
begin
  for p: port_t do
    undefine request[p];
    request[p].valid := false;
  end;
  claim_last := false;
  priority := 0;
  count := 0;
  wait := 0;

  idle(stage_g);
  idle(stage_a);
  idle(stage_b);
  undefine bypass_data;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := E_FREE;
  end;
  sram := 0;
  reference := 0;
  done := 0;
end;

-- CLOCK
-- New requests and a claim arrive with the clock edge that arbitrates them, so
-- that no state is stored between arrival and arbitration. A port input is 0
-- for none, then a read of each address, a write of each address other than
-- the watched one, and the writes of byte 0 and byte 1 of the watched address.
-- A claim input is 0 for none, then a fill of each address, then a write-back
-- read of each address.
-- A write of the watched address inverts its byte as the byte stood when the
-- write was granted. A write that leaves the word as it was can hide no stale
-- data, so the model leaves those out.
ruleset input_0: port_input_t; input_1: port_input_t; claim_input: claim_input_t do
rule "clock"
  (input_0 = 0 | !request[0].valid)
  & (input_1 = 0 | !request[1].valid)
  & (claim_input = 0 | (CLAIMS & !claim_last))
==>
var grant: op_rec;
var granted: boolean;
var p: port_t;
var e: entry_t;
var base: word_t;
var result: word_t;
var found: boolean;
var b_index: entry_t;
var b_write: boolean;
var hit_bypass: boolean;
var hit_pending: boolean;
var hit_entry: entry_t;
var a: address_t;
begin
  -- INPUTS
  if input_0 > 0 then load(0, input_0); end;
  if input_1 > 0 then load(1, input_1); end;

  -- ARBITER
  idle(grant);
  granted := false;

  -- Claims come first. A write-back read goes down the pipeline as a plain read.
  if claim_input > 0 then
    grant.valid := true;
    grant.address := (claim_input - 1) % ADDRESSES;
    if claim_input <= ADDRESSES then
      grant.kind := OP_FILL;
      if grant.address = WATCHED then reference := 0; end;
    else
      grant.kind := OP_READ;
      if grant.address = WATCHED then grant.expect := reference; end;
    end;
    granted := true;
  end;
  claim_last := granted;

  if !granted & count = PEND_DEPTH then
    for f: entry_t do
      if !granted & drain_entry(f) then
        grant.valid := true;
        grant.kind := OP_DRAIN;
        grant.entry := f;
        count := count - 1;
        granted := true;
      end;
    end;
  end;

  if !granted then
    for i: port_t do
      p := (priority + i) % PORTS;
      if !granted & eligible(p) then
        grant.valid := true;
        grant.address := request[p].address;
        if request[p].write then
          grant.kind := OP_WRITE;
          grant.takes := !write_hits(request[p].address);
          if grant.takes then count := count + 1; end;
          if request[p].address = WATCHED then
            grant.enable := request[p].enable;
            grant.data := 1 - (request[p].enable = 1 ? reference % 2 : reference / 2);
            grant.expect := merge(reference, grant.enable, grant.data);
            reference := grant.expect;
          end;
        else
          grant.kind := OP_READ;
          if request[p].address = WATCHED then grant.expect := reference; end;
        end;
        undefine request[p];
        request[p].valid := false;
        priority := (p + 1) % PORTS;
        granted := true;
      end;
    end;
  end;

  if !granted then
    for f: entry_t do
      if !granted & drain_entry(f) then
        grant.valid := true;
        grant.kind := OP_DRAIN;
        grant.entry := f;
        count := count - 1;
        granted := true;
      end;
    end;
  end;

  if request[0].valid then
    assert wait < WAIT_BOUND "thread request waits too long for its grant";
    wait := wait + 1;
  else
    wait := 0;
  end;

  -- STAGE B
  b_write := false;
  if stage_b.valid then
    a := stage_b.address;
    if stage_b.pending_hit then
      assert entry[stage_b.pending_entry].state = E_VALID
           & entry[stage_b.pending_entry].address = a "registered pending hit lost its entry";
    end;
    if a = WATCHED then
      if stage_b.bypass then
        base := bypass_data;
      elsif stage_b.pending_hit then
        base := entry[stage_b.pending_entry].data;
      else
        base := sram;
      end;
    end;

    if stage_b.kind = OP_WRITE then
      if stage_b.pending_hit then
        b_index := stage_b.pending_entry;
      else
        found := false;
        for f: entry_t do
          if !found & entry[f].state = E_FREE then
            found := true;
            b_index := f;
          end;
        end;
        assert found "write finds the pending buffer full";
      end;
      b_write := true;
      if a = WATCHED then
        result := merge(base, stage_b.enable, stage_b.data);
        assert result = stage_b.expect "write merged over a stale word";
      end;
    elsif a = WATCHED then
      assert base = stage_b.expect "read returned other than the last accepted write";
    end;
  end;

  -- STAGE A COMPARE
  -- The write in B carries the entry it will hold, so a bypass hit takes it.
  if stage_a.valid & (stage_a.kind = OP_READ | stage_a.kind = OP_WRITE) then
    hit_bypass := b_write & stage_b.address = stage_a.address;
    hit_pending := hit_bypass;
    if hit_bypass then
      hit_entry := b_index;
    else
      for f: entry_t do
        if entry[f].state = E_VALID & entry[f].address = stage_a.address then
          hit_pending := true;
          hit_entry := f;
        end;
      end;
    end;
  end;

  -- ENTRY UPDATE AT THE END OF B
  if b_write then
    if !stage_b.pending_hit then
      entry[b_index].age := allocated();
    end;
    entry[b_index].state := E_VALID;
    entry[b_index].address := stage_b.address;
    if stage_b.address = WATCHED then
      entry[b_index].data := result;
      done := result;
    end;
  end;

  -- FILL AND DRAIN AT THE END OF A
  -- A fill clears after the update from B, so it also clears an entry that the
  -- write in B updates or takes at the same edge.
  if stage_a.valid & stage_a.kind = OP_FILL then
    a := stage_a.address;
    if a = WATCHED then
      sram := 0;
      done := 0;
    end;
    for f: entry_t do
      if entry[f].state = E_VALID & entry[f].address = a then
        entry[f].state := E_CLEARED;
        undefine entry[f].address;
        undefine entry[f].data;
      end;
    end;
  end;

  if stage_a.valid & stage_a.kind = OP_DRAIN then
    e := stage_a.entry;
    assert entry[e].state != E_FREE "drain of a free entry";
    if entry[e].state = E_CLEARED then
      free_entry(e);
    elsif stage_b.valid & stage_b.address = entry[e].address
          & (stage_b.kind = OP_WRITE | !CANCEL_ON_WRITE_ONLY) then
      -- The grant-time count has freed this entry already, so a cancel here
      -- must fail the count invariant.
      a := entry[e].address;
    else
      a := entry[e].address;
      if a = WATCHED then
        assert entry[e].data = done "drain writes an entry older than the last fill";
        sram := entry[e].data;
      end;
      free_entry(e);
    end;
  end;

  -- SHIFT
  if stage_a.valid & (stage_a.kind = OP_READ | stage_a.kind = OP_WRITE) then
    stage_b := stage_a;
    stage_b.bypass := hit_bypass;
    stage_b.pending_hit := hit_pending;
    if hit_pending then
      stage_b.pending_entry := hit_entry;
    end;
    if hit_bypass & stage_a.address = WATCHED then
      bypass_data := result;
    else
      undefine bypass_data;
    end;
  else
    idle(stage_b);
    undefine bypass_data;
  end;
  stage_a := stage_g;
  stage_g := grant;
end;
end;

-- PROPERTIES
invariant "at most one valid entry per address"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entry[e].state = E_VALID & entry[f].state = E_VALID) -> entry[e].address != entry[f].address
    end
  end;

invariant "grant-time count matches the entries"
  count = allocated()
        + (stage_g.valid & stage_g.kind = OP_WRITE & stage_g.takes ? 1 : 0)
        + (stage_a.valid & stage_a.kind = OP_WRITE & stage_a.takes ? 1 : 0)
        + (stage_b.valid & stage_b.kind = OP_WRITE & stage_b.takes ? 1 : 0)
        - (stage_g.valid & stage_g.kind = OP_DRAIN ? 1 : 0)
        - (stage_a.valid & stage_a.kind = OP_DRAIN ? 1 : 0);

invariant "bank holds the last write that reached it"
  forall e: entry_t do
    (entry[e].state = E_VALID & entry[e].address = WATCHED) -> entry[e].data = done
  end
  & ((!exists e: entry_t do entry[e].state = E_VALID & entry[e].address = WATCHED end) -> sram = done);

-- SCENARIOS REACHED
-- The fill scenarios are trivially met in a run without claims.
cover "bypass from the write in B"
  stage_b.valid & stage_b.bypass;

cover "pending hit in B"
  stage_b.valid & stage_b.pending_hit & !stage_b.bypass;

cover "write waits for an entry"
  count = PEND_DEPTH & request[0].valid & request[0].write
  & !exists e: entry_t do entry[e].state = E_VALID & entry[e].address = request[0].address end;

cover "write granted behind the drain of its entry"
  stage_a.valid & stage_a.kind = OP_DRAIN & entry[stage_a.entry].state = E_VALID
  & is_write(stage_g, entry[stage_a.entry].address);

cover "drain while a read of its entry is in B"
  stage_a.valid & stage_a.kind = OP_DRAIN & entry[stage_a.entry].state = E_VALID
  & stage_b.valid & stage_b.kind = OP_READ & stage_b.address = entry[stage_a.entry].address;

cover "write in B while a fill of its address is in A"
  !CLAIMS
  | (stage_a.valid & stage_a.kind = OP_FILL & is_write(stage_b, stage_a.address));

cover "drain of a cleared entry"
  !CLAIMS
  | (stage_a.valid & stage_a.kind = OP_DRAIN & entry[stage_a.entry].state = E_CLEARED);
