-- SIZES
const
  PEND_DEPTH: 2;
  ADDRESSES: 2;
  PORTS: 2;
  WAIT_BOUND: 17;               -- cycles a request of port 0 may wait until its port takes a pick
  CHECK_WAIT: true;             -- check the wait bound
  REFUSALS: 3;                  -- picks port 0 may refuse for one request, one per older queue entry
  CLAIMS: true;                 -- fill and write-back claims offered

-- Only address 0 carries data. The bank treats every address alike, so a data
-- fault at another address has a twin at address 0 with the names swapped.
  WATCHED: 0;

-- FIXES
-- Each switch is true in the committed model. Setting one to false brings back
-- the fault it removed, so that the counterexample can be reproduced.
const
  HOLD_HITS_FOR_DRAIN: true;    -- no write is picked while the count is full, not even a hit
  IGNORE_DRAINED_ENTRY: true;   -- a write to an entry whose drain has left stage 1 misses
  CANCEL_ON_WRITE_ONLY: true;   -- only a write in B cancels a drain of its entry
  COUNT_PICKED_WRITES: true;    -- a write in stage 1 counts as taking an entry
  NO_DRAIN_BEHIND_WRITE: true;  -- no drain is chosen while a write is in stage 1
  PASS_OVER_PICKED_PORT: true;  -- the port picked in the last cycle is passed over
  RETRY_CLAIMED_PICK: true;     -- but not when a claim took that pick back
  KEEP_POINTER_AT_WRITE: true;  -- the pointer stays at a port whose write the count holds back
  RELEASE_CLAIMED_PICK: true;   -- a pick that a claim takes back neither counts nor holds an entry

type
  address_t: 0..ADDRESSES-1;
  entry_t: 0..PEND_DEPTH-1;
  count_t: 0..PEND_DEPTH+2;
  port_t: 0..PORTS-1;
  word_t: 0..3;                 -- two bytes of one bit
  bit_t: 0..1;
  enable_t: 1..2;               -- 1 writes byte 0, 2 writes byte 1
  wait_t: 0..WAIT_BOUND;
  refusal_t: 0..REFUSALS;
  port_input_t: 0..2 * ADDRESSES + 1;
  claim_input_t: 0..2 * ADDRESSES;

  op_kind_t: enum { OP_READ, OP_WRITE, OP_FILL, OP_DRAIN };
  entry_state_t: enum { E_FREE, E_VALID };

  request_rec: record
    valid: boolean;
    write: boolean;
    address: address_t;
    enable: enable_t;
  end;

  -- In stage 2 valid means that an operation goes on to the bank. A pick that
  -- its port did not take stays in stage 2 as a thread pick, invalid or turned
  -- into a drain, because the arbiter still counts its write.
  op_rec: record
    valid: boolean;
    kind: op_kind_t;
    thread: boolean;            -- a thread pick, stages 1 and 2
    port: port_t;               -- stage 1
    write: boolean;             -- the pick was a write, stages 1 and 2
    ready: boolean;             -- a drain was chosen in the pick's cycle
    keep: boolean;              -- the pointer stays when the pick leaves stage 1
    entry: entry_t;             -- drain entry, or the entry a write will hold
    takes: boolean;             -- write counted as taking an entry
    address: address_t;
    enable: enable_t;
    data: bit_t;
    expect: word_t;             -- value a read must return, or a write must leave
    bypass: boolean;            -- registered hits, in B only
    pending_hit: boolean;
    pending_entry: entry_t;
  end;

  entry_rec: record
    state: entry_state_t;
    address: address_t;
    data: word_t;
  end;

  shadow_rec: record
    valid: boolean;
    address: address_t;
    age: entry_t;               -- 0 is the oldest entry taken
  end;

var
  -- PORTS
  request: array[port_t] of request_rec;
  refused: refusal_t;           -- picks port 0 has refused for its request
  wait: wait_t;                 -- port 0 only, the ports being alike
  claim_last: boolean;          -- claims come at most every other cycle
  claiming: boolean;            -- a claim in the cycle being computed, false between edges

  -- ARBITER
  -- Stage 1 keeps the name stage_g so that trace_case.tcl shows the pick in its
  -- grant column. Stage 2 also holds a claim on its way to the bank.
  stage_g: op_rec;              -- stage 1, the pick register
  stage_2: op_rec;              -- stage 2, the per-bank request register
  priority: port_t;
  shadow: array[entry_t] of shadow_rec;  -- the arbiter's own table of pending entries
  count: count_t;               -- the count after the edge, for the case files

  -- BANK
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

function picked_write(): boolean;
begin
  return stage_g.valid & stage_g.thread & stage_g.write & !(RELEASE_CLAIMED_PICK & claiming);
end;

function stage_write(): boolean;
begin
  return stage_2.valid & stage_2.thread & stage_2.kind = OP_WRITE;
end;

function converting(): boolean;
begin
  return stage_2.valid & stage_2.thread & stage_2.kind = OP_DRAIN;
end;

-- A drain that has left stage 1 and not yet left A
function draining(e: entry_t): boolean;
begin
  return (stage_2.valid & stage_2.kind = OP_DRAIN & stage_2.entry = e)
       | (stage_a.valid & stage_a.kind = OP_DRAIN & stage_a.entry = e);
end;

function drained_address(e: entry_t): address_t;
begin
  if stage_2.valid & stage_2.kind = OP_DRAIN & stage_2.entry = e then
    return stage_2.address;
  end;
  return stage_a.address;
end;

function matches(e: entry_t): boolean;
begin
  if !stage_write() then return false; end;
  if shadow[e].valid then return shadow[e].address = stage_2.address; end;
  return !IGNORE_DRAINED_ENTRY & draining(e) & drained_address(e) = stage_2.address;
end;

function stage_hit(): boolean;
begin
  return exists e: entry_t do matches(e) end;
end;

function occupied(): count_t;
var n: count_t;
begin
  n := 0;
  if COUNT_PICKED_WRITES & picked_write() then n := n + 1; end;
  if stage_2.thread & stage_2.write then n := n + 1; end;
  for e: entry_t do
    if shadow[e].valid then n := n + 1; end;
  end;
  return n;
end;

-- Entries that the pick in stage 1 may still drain
function held(e: entry_t): boolean;
begin
  return stage_g.valid & (stage_g.kind = OP_DRAIN | stage_g.ready) & stage_g.entry = e
       & !(RELEASE_CLAIMED_PICK & claiming);
end;

function drainable(e: entry_t): boolean;
begin
  return shadow[e].valid & !matches(e) & !(converting() & stage_2.entry = e) & !held(e);
end;

function drain_entry(e: entry_t): boolean;
begin
  return drainable(e) & forall f: entry_t do !drainable(f) | shadow[f].age >= shadow[e].age end;
end;

function drain_blocked(): boolean;
begin
  return NO_DRAIN_BEHIND_WRITE & picked_write();
end;

function drain_first(): boolean;
begin
  return occupied() >= PEND_DEPTH & !drain_blocked()
       & exists e: entry_t do shadow[e].valid & !held(e) end;
end;

function offers(p: port_t; claim: boolean): boolean;
begin
  return request[p].valid
       & !(PASS_OVER_PICKED_PORT & stage_g.valid & stage_g.thread & stage_g.port = p
           & (!claim | !RETRY_CLAIMED_PICK));
end;

function eligible(p: port_t; claim: boolean): boolean;
begin
  if !offers(p, claim) then return false; end;
  if request[p].write then
    return occupied() < PEND_DEPTH
         | (!HOLD_HITS_FOR_DRAIN
            & exists e: entry_t do shadow[e].valid & shadow[e].address = request[p].address & !held(e) end);
  end;
  return !drain_first();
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
  op.thread := false;
end;

procedure free_shadow(e: entry_t);
begin
  for f: entry_t do
    if shadow[f].valid & shadow[f].age > shadow[e].age then
      shadow[f].age := shadow[f].age - 1;
    end;
  end;
  undefine shadow[e];
  shadow[e].valid := false;
end;

-- RESET
startstate "reset"
begin
  for p: port_t do
    undefine request[p];
    request[p].valid := false;
  end;
  refused := 0;
  wait := 0;
  claim_last := false;
  claiming := false;

  idle(stage_g);
  idle(stage_2);
  priority := 0;
  for e: entry_t do
    undefine shadow[e];
    shadow[e].valid := false;
  end;
  count := 0;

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
-- New requests and a claim arrive with the clock edge that picks them, so that
-- no state is stored between arrival and the pick. A port input is 0 for none,
-- then a read of each address, a write of each address other than the watched
-- one, and the writes of byte 0 and byte 1 of the watched address. A claim
-- input is 0 for none, then a fill of each address, then a write-back read of
-- each address. take is the port's choice for the pick in stage 1. A port
-- refuses a pick only to take one of an older entry at another bank, so port 0
-- refuses at most REFUSALS picks of one request. Port 1 may refuse any pick,
-- which only widens the behaviour covered.
-- A write of the watched address inverts its byte as the byte stood when its
-- port took it. A write that leaves the word as it was can hide no stale data,
-- so the model leaves those out.
ruleset input_0: port_input_t; input_1: port_input_t; claim_input: claim_input_t; take: boolean do
rule "clock"
  (input_0 = 0 | !request[0].valid)
  & (input_1 = 0 | !request[1].valid)
  & (claim_input = 0 | (CLAIMS & !claim_last))
  & (take
     | (stage_g.valid & stage_g.thread & claim_input = 0 & request[stage_g.port].valid
        & (stage_g.port != 0 | refused < REFUSALS)))
==>
var pick: op_rec;
var next_2: op_rec;
var next_a: op_rec;
var p: port_t;
var picked: boolean;
var offered: boolean;
var keep: boolean;
var drain_any: boolean;
var drain_index: entry_t;
var live: boolean;
var taken: boolean;
var hit: boolean;
var hit_index: entry_t;
var free_index: entry_t;
var write_index: entry_t;
var take_entry: boolean;
var free_drain: boolean;
var freed: entry_t;
var e: entry_t;
var base: word_t;
var result: word_t;
var b_index: entry_t;
var b_write: boolean;
var hit_bypass: boolean;
var hit_pending: boolean;
var hit_entry: entry_t;
var drain_go: boolean;
var a: address_t;
begin
  -- INPUTS
  claiming := claim_input > 0;
  if input_0 > 0 then load(0, input_0); end;
  if input_1 > 0 then load(1, input_1); end;

  -- DRAIN CHOICE
  drain_any := false;
  for f: entry_t do
    if !drain_any & drain_entry(f) then
      drain_any := true;
      drain_index := f;
    end;
  end;
  drain_any := drain_any & !drain_blocked();

  -- PICK
  -- The pointer stays for a write of the first port from it that the count
  -- holds back, so that the other writers cannot take every freed entry first.
  idle(pick);
  picked := false;
  offered := false;
  keep := false;
  for i: port_t do
    p := (priority + i) % PORTS;
    if !offered & offers(p, claim_input > 0) then
      offered := true;
      keep := KEEP_POINTER_AT_WRITE & request[p].write & !eligible(p, claim_input > 0);
    end;
  end;
  for i: port_t do
    p := (priority + i) % PORTS;
    if !picked & eligible(p, claim_input > 0) then
      picked := true;
      pick.valid := true;
      pick.thread := true;
      pick.port := p;
      pick.address := request[p].address;
      pick.write := request[p].write;
      pick.kind := request[p].write ? OP_WRITE : OP_READ;
      if pick.write then pick.takes := true; end;
      pick.ready := drain_any;
      if drain_any then pick.entry := drain_index; end;
      pick.keep := keep;
    end;
  end;
  if !picked & drain_any then
    pick.valid := true;
    pick.kind := OP_DRAIN;
    pick.entry := drain_index;
  end;

  -- STAGE 2 COMPARE
  -- A write taken in stage 2 is a hit on the entry at its address, and a miss
  -- takes the lowest free entry.
  hit := false;
  for f: entry_t do
    if !hit & matches(f) then
      hit := true;
      hit_index := f;
    end;
  end;
  free_index := 0;
  for f: entry_t do
    if !shadow[PEND_DEPTH - 1 - f].valid then free_index := PEND_DEPTH - 1 - f; end;
  end;
  take_entry := stage_write() & !hit;
  write_index := hit ? hit_index : free_index;

  idle(next_a);
  if stage_2.valid then
    next_a := stage_2;
    next_a.thread := false;
    undefine next_a.port;
    undefine next_a.write;
    undefine next_a.ready;
    if stage_2.kind = OP_WRITE then
      next_a.entry := write_index;
      next_a.takes := take_entry;
    end;
  end;

  -- STAGE 1
  -- A claim takes the slot of the pick in stage 1, and the port does not take
  -- that pick.
  idle(next_2);
  live := stage_g.valid & stage_g.thread & claim_input = 0;
  taken := live & take & request[stage_g.port].valid;

  if claim_input > 0 then
    next_2.valid := true;
    next_2.address := (claim_input - 1) % ADDRESSES;
    if claim_input <= ADDRESSES then
      next_2.kind := OP_FILL;
      if next_2.address = WATCHED then reference := 0; end;
    else
      next_2.kind := OP_READ;
      if next_2.address = WATCHED then next_2.expect := reference; end;
    end;
  elsif stage_g.valid & stage_g.kind = OP_DRAIN then
    next_2.valid := true;
    next_2.kind := OP_DRAIN;
    next_2.entry := stage_g.entry;
    if !IGNORE_DRAINED_ENTRY then next_2.address := shadow[stage_g.entry].address; end;
  elsif taken then
    p := stage_g.port;
    assert request[p].write = stage_g.write "port takes a pick made for another request";
    next_2.valid := true;
    next_2.thread := true;
    next_2.write := stage_g.write;
    next_2.kind := stage_g.kind;
    next_2.address := request[p].address;
    if next_2.write then next_2.takes := true; end;
    if request[p].address = WATCHED then
      if request[p].write then
        next_2.enable := request[p].enable;
        next_2.data := 1 - (request[p].enable = 1 ? reference % 2 : reference / 2);
        next_2.expect := merge(reference, next_2.enable, next_2.data);
        reference := next_2.expect;
      else
        next_2.expect := reference;
      end;
    end;
    undefine request[p];
    request[p].valid := false;
    if p = 0 then refused := 0; end;
  elsif live then
    -- A pick not taken becomes a drain of the entry chosen with it.
    if stage_g.port = 0 & request[0].valid then refused := refused + 1; end;
    next_2.thread := true;
    next_2.write := stage_g.write;
    if stage_g.ready then
      next_2.valid := true;
      next_2.kind := OP_DRAIN;
      next_2.entry := stage_g.entry;
      if !IGNORE_DRAINED_ENTRY then next_2.address := shadow[stage_g.entry].address; end;
    end;
  end;
  claim_last := claim_input > 0;

  -- POINTER
  if live & !stage_g.keep then
    priority := (stage_g.port + 1) % PORTS;
  end;

  -- ENTRY TABLE UPDATE
  -- An entry is freed when a drain leaves stage 1 without a claim or a pick not
  -- taken turns into a drain, and taken when a missing write leaves stage 2.
  free_drain := false;
  if stage_g.valid & stage_g.kind = OP_DRAIN & claim_input = 0 then
    free_drain := true;
    freed := stage_g.entry;
  elsif converting() then
    free_drain := true;
    freed := stage_2.entry;
  end;
  if free_drain & shadow[freed].valid then
    free_shadow(freed);
  end;
  if take_entry then
    shadow[free_index].valid := true;
    shadow[free_index].address := stage_2.address;
    shadow[free_index].age := 0;
    for f: entry_t do
      if f != free_index & shadow[f].valid then
        shadow[free_index].age := shadow[free_index].age + 1;
      end;
    end;
  end;

  if CHECK_WAIT & request[0].valid then
    assert wait < WAIT_BOUND "thread request waits too long for its port to take a pick";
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
      b_index := stage_b.entry;
      assert !stage_b.pending_hit | stage_b.pending_entry = b_index "write hits another entry than its own";
      assert entry[b_index].state = E_FREE | entry[b_index].address = a "write's entry holds another address";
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

  -- DRAIN IN A
  -- A drain is cancelled when a fill has freed its entry or the write in B
  -- updates it.
  drain_go := false;
  if stage_a.valid & stage_a.kind = OP_DRAIN then
    e := stage_a.entry;
    drain_go := entry[e].state = E_VALID
              & !(b_write & b_index = e)
              & !(!CANCEL_ON_WRITE_ONLY & stage_b.valid & stage_b.kind = OP_READ
                  & stage_b.address = entry[e].address);
    if drain_go & entry[e].address = WATCHED then
      assert entry[e].data = done "drain writes an entry older than the last fill";
      sram := entry[e].data;
    end;
  end;

  -- ENTRY UPDATE AT THE END OF B
  if b_write then
    undefine entry[b_index];
    entry[b_index].state := E_VALID;
    entry[b_index].address := stage_b.address;
    if stage_b.address = WATCHED then
      entry[b_index].data := result;
      done := result;
    end;
  end;

  -- FILL AND DRAIN AT THE END OF A
  -- A fill frees entries after the update from B, so it also removes an entry
  -- that the write in B updates or takes at the same edge.
  if stage_a.valid & stage_a.kind = OP_FILL then
    a := stage_a.address;
    if a = WATCHED then
      sram := 0;
      done := 0;
    end;
    for f: entry_t do
      if entry[f].state = E_VALID & entry[f].address = a then
        undefine entry[f];
        entry[f].state := E_FREE;
      end;
    end;
  end;

  if drain_go then
    undefine entry[stage_a.entry];
    entry[stage_a.entry].state := E_FREE;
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
  stage_a := next_a;
  stage_2 := next_2;
  stage_g := pick;
  claiming := false;
  count := occupied();
end;
end;

-- PROPERTIES
invariant "at most one valid entry per address"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entry[e].state = E_VALID & entry[f].state = E_VALID) -> entry[e].address != entry[f].address
    end
  end;

-- Every entry that the bank holds, or that a write in A or B will hold, is in
-- the arbiter's table at its address, unless its drain has left stage 1.
invariant "arbiter entry table matches the bank"
  forall e: entry_t do
    !draining(e)
    -> ((entry[e].state = E_VALID -> shadow[e].valid & shadow[e].address = entry[e].address)
        & ((stage_a.valid & stage_a.kind = OP_WRITE & stage_a.entry = e)
           -> shadow[e].valid & shadow[e].address = stage_a.address)
        & ((stage_b.valid & stage_b.kind = OP_WRITE & stage_b.entry = e)
           -> shadow[e].valid & shadow[e].address = stage_b.address))
  end;

invariant "missing write in stage 2 finds a free entry"
  (stage_write() & !stage_hit()) -> exists e: entry_t do !shadow[e].valid end;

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
  count >= PEND_DEPTH & request[0].valid & request[0].write;

cover "port refuses a pick"
  REFUSALS = 0 | refused > 0;

-- At PEND_DEPTH 1 a pending entry fills the count, so no thread is picked while
-- a drain can be chosen and no write is picked behind a drain.
cover "pick not taken turned into a drain"
  PEND_DEPTH = 1 | converting();

cover "write taken behind the drain of its entry"
  PEND_DEPTH = 1
  | (stage_a.valid & stage_a.kind = OP_DRAIN & entry[stage_a.entry].state = E_VALID
     & stage_write() & stage_2.address = entry[stage_a.entry].address);

cover "drain while a read of its entry is in B"
  stage_a.valid & stage_a.kind = OP_DRAIN & entry[stage_a.entry].state = E_VALID
  & stage_b.valid & stage_b.kind = OP_READ & stage_b.address = entry[stage_a.entry].address;

cover "write in B while a fill of its address is in A"
  !CLAIMS
  | (stage_a.valid & stage_a.kind = OP_FILL & stage_b.valid & stage_b.kind = OP_WRITE
     & stage_b.address = stage_a.address);

cover "drain of an entry that a fill has freed"
  !CLAIMS
  | (stage_a.valid & stage_a.kind = OP_DRAIN & entry[stage_a.entry].state = E_FREE);
