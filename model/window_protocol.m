-- SIZES
const
  WINDOWS: 2;
  HALVES: 2;
  RETRY_LIMIT: 1;               -- re-reads of one half after a double-bit error
  PM_RD_CREDITS: 2;
  PM_WR_CREDITS: 2;
  PM_FILL_CREDITS: 1;
  COMMANDS_PER_THREAD: 2;       -- window commands one thread may have outstanding

-- FIXES
-- Each switch is true in the committed model. Setting one to false brings back
-- the fault it removed, so that the counterexample can be reproduced.
const
  HELD_FLAG: true;              -- release accepted only while the window is held
  OK_AFTER_CREDITS: true;       -- release OK waits for the credits of its beats
  ERROR_AFTER_READS: true;      -- ERROR waits until no read of the window is out

type
  window_t: 0..WINDOWS-1;
  half_t: 0..HALVES-1;
  thread_t: scalarset(2);
  handle_t: scalarset(3);
  version_t: 0..1;              -- toggled by the one write a half takes per holding
  retry_t: 0..RETRY_LIMIT;
  release_count_t: 0..COMMANDS_PER_THREAD;
  write_count_t: 0..PM_WR_CREDITS;

  window_state_t: enum { W_FREE, W_FILLING, W_VALID, W_WRITEBACK };
  read_state_t: enum { R_NEED, R_OUT, R_DONE, R_FAILED };
  status_t: enum { S_OK, S_FULL, S_BAD, S_ERROR };
  command_kind_t: enum { C_ACQUIRE, C_RELEASE };
  beat_check_t: enum { E_CLEAN, E_CORRECTED, E_DOUBLE };

  half_data_t: record
    handle: handle_t;
    version: version_t;
  end;

  half_rec: record
    read: read_state_t;         -- while filling
    retries: retry_t;           -- while filling
    data: half_data_t;          -- once landed
    dirty: boolean;
    sent: boolean;              -- while writing back
  end;

  window_rec: record
    state: window_state_t;
    handle: handle_t;
    owner: thread_t;
    held: boolean;
    half: array[half_t] of half_rec;
  end;

  command_rec: record
    valid: boolean;
    kind: command_kind_t;
    thread: thread_t;
    handle: handle_t;
    window: window_t;
  end;

  pm_read_rec: record
    valid: boolean;
    handle: handle_t;
  end;

  fill_rec: record
    valid: boolean;
    window: window_t;
    half: half_t;
    handle: handle_t;           -- carried for the check only
    version: version_t;
  end;

  pm_write_rec: record
    handle: handle_t;
    half: half_t;
    version: version_t;
    visible: boolean;
    window: window_t;           -- the slice's own list of beats awaiting credit
  end;

  thread_rec: record
    acquiring: boolean;
    acquire_handle: handle_t;
    holds: array[window_t] of boolean;
    releases: array[window_t] of release_count_t;
    release_ok: array[window_t] of boolean;   -- an accepted release awaits its OK
  end;

var
  -- SLICE
  window: array[window_t] of window_rec;
  command: command_rec;
  rd_credit: 0..PM_RD_CREDITS;
  wr_credit: 0..PM_WR_CREDITS;

  -- PACKET MEMORY
  memory: array[handle_t] of array[half_t] of version_t;
  pm_read: array[window_t] of array[half_t] of pm_read_rec;
  pm_write: array[0..PM_WR_CREDITS-1] of pm_write_rec;
  pm_writes: write_count_t;
  fill_credit: 0..PM_FILL_CREDITS;
  fill: fill_rec;

  -- THREADS AND REFERENCE
  thread: array[thread_t] of thread_rec;
  released: array[handle_t] of array[half_t] of version_t;

-- HELPERS
function outstanding(t: thread_t): 0..COMMANDS_PER_THREAD + 1;
var n: 0..COMMANDS_PER_THREAD + 1;
begin
  n := 0;
  if thread[t].acquiring then n := n + 1; end;
  for w: window_t do
    n := n + thread[t].releases[w];
  end;
  return n;
end;

function handle_busy(h: handle_t): boolean;
begin
  return (exists t: thread_t do thread[t].acquiring & thread[t].acquire_handle = h end)
       | (exists w: window_t do window[w].state != W_FREE & window[w].handle = h end);
end;

function any_failed(w: window_t): boolean;
begin
  return exists h: half_t do window[w].half[h].read = R_FAILED end;
end;

function any_read_out(w: window_t): boolean;
begin
  return exists h: half_t do window[w].half[h].read = R_OUT end;
end;

function beats_awaiting_credit(w: window_t): boolean;
begin
  return exists i: write_count_t do i < pm_writes & pm_write[i].window = w end;
end;

function reads_out(): 0..WINDOWS * HALVES;
var n: 0..WINDOWS * HALVES;
begin
  n := 0;
  for w: window_t do
    for k: half_t do
      if pm_read[w][k].valid then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure free_window(w: window_t);
begin
  window[w].state := W_FREE;
  window[w].held := false;
  undefine window[w].handle;
  undefine window[w].owner;
  undefine window[w].half;
end;

procedure clear_command();
begin
  undefine command;
  command.valid := false;
end;

-- RESPONSES
procedure acquire_response(t: thread_t; w: window_t; status: status_t);
var h: handle_t;
begin
  assert thread[t].acquiring "acquire response without an acquire";
  h := thread[t].acquire_handle;
  if status = S_OK then
    cover "acquire reads data written back earlier"
      exists k: half_t do released[h][k] != 0 end;
    for k: half_t do
      assert window[w].half[k].data.handle = h "acquired window holds another packet";
      assert window[w].half[k].data.version = released[h][k] "acquired window misses the last released data";
    end;
    assert !exists u: thread_t do thread[u].holds[w] end "window given to a second owner";
    thread[t].holds[w] := true;
  end;
  thread[t].acquiring := false;
  undefine thread[t].acquire_handle;
end;

procedure release_response(t: thread_t; w: window_t; status: status_t);
begin
  assert thread[t].releases[w] > 0 "release response without a release";
  if status = S_OK then
    assert thread[t].release_ok[w] "release OK for a window the thread did not hold";
    thread[t].release_ok[w] := false;
    for k: half_t do
      released[window[w].handle][k] := window[w].half[k].data.version;
    end;
  else
    assert status = S_BAD "release answered with an acquire status";
    assert thread[t].releases[w] > (thread[t].release_ok[w] ? 1 : 0) "release BAD while only an accepted release is out";
  end;
  thread[t].releases[w] := thread[t].releases[w] - 1;
end;

-- RESET
startstate "reset"
begin
  for w: window_t do
    free_window(w);
  end;
  clear_command();
  rd_credit := PM_RD_CREDITS;
  wr_credit := PM_WR_CREDITS;

  for h: handle_t do
    for k: half_t do
      memory[h][k] := 0;
      released[h][k] := 0;
    end;
  end;
  for w: window_t do
    for k: half_t do
      undefine pm_read[w][k];
      pm_read[w][k].valid := false;
    end;
  end;
  undefine pm_write;
  pm_writes := 0;
  fill_credit := PM_FILL_CREDITS;
  undefine fill;
  fill.valid := false;

  for t: thread_t do
    thread[t].acquiring := false;
    undefine thread[t].acquire_handle;
    for w: window_t do
      thread[t].holds[w] := false;
      thread[t].releases[w] := 0;
      thread[t].release_ok[w] := false;
    end;
  end;
end;

-- THREADS
-- A thread acquires only a handle that no window and no other acquire has, so
-- the handle of a release is free again only after its response.
ruleset t: thread_t; h: handle_t do
  rule "thread acquires"
    !command.valid & !thread[t].acquiring & outstanding(t) < COMMANDS_PER_THREAD & !handle_busy(h)
  ==>
  begin
    command.valid := true;
    command.kind := C_ACQUIRE;
    command.thread := t;
    command.handle := h;
    thread[t].acquiring := true;
    thread[t].acquire_handle := h;
  end;
end;

-- Any window may be released, held or not, to exercise the BAD answers.
ruleset t: thread_t; w: window_t do
  rule "thread releases"
    !command.valid & outstanding(t) < COMMANDS_PER_THREAD
  ==>
  begin
    command.valid := true;
    command.kind := C_RELEASE;
    command.thread := t;
    command.window := w;
    thread[t].releases[w] := thread[t].releases[w] + 1;
  end;
end;

-- A thread stops writing a window once it has sent the window's release.
ruleset t: thread_t; w: window_t; k: half_t do
  rule "thread writes a half"
    thread[t].holds[w] & thread[t].releases[w] = 0 & !window[w].half[k].dirty
  ==>
  begin
    window[w].half[k].data.version := 1 - window[w].half[k].data.version;
    window[w].half[k].dirty := true;
  end;
end;

-- WINDOW COMMANDS
rule "slice takes an acquire"
  command.valid & command.kind = C_ACQUIRE
==>
var found: boolean;
var w: window_t;
begin
  found := false;
  for v: window_t do
    if !found & window[v].state = W_FREE then
      found := true;
      w := v;
    end;
  end;

  if found then
    window[w].state := W_FILLING;
    window[w].handle := command.handle;
    window[w].owner := command.thread;
    window[w].held := false;
    for k: half_t do
      window[w].half[k].read := R_NEED;
      window[w].half[k].retries := 0;
      window[w].half[k].dirty := false;
    end;
  else
    cover "acquire answered FULL" true;
    acquire_response(command.thread, 0, S_FULL);
  end;
  clear_command();
end;

rule "slice takes a release"
  command.valid & command.kind = C_RELEASE
==>
var w: window_t;
var accept: boolean;
begin
  w := command.window;
  accept := window[w].state != W_FREE & window[w].owner = command.thread;
  if HELD_FLAG then
    accept := accept & window[w].held;
  end;

  -- A release sent before its window's acquire OK arrived is judged by the
  -- thread's view when the slice takes it, because that is the order the slice sees.
  assert accept = thread[command.thread].holds[w] "release judged against the owner's view";

  cover "release by the owner during the fill answered BAD"
    window[w].state = W_FILLING & window[w].owner = command.thread;
  cover "repeated release answered BAD"
    window[w].state = W_WRITEBACK & window[w].owner = command.thread;

  if accept then
    thread[command.thread].holds[w] := false;
    thread[command.thread].release_ok[w] := true;
    window[w].held := false;
    window[w].state := W_WRITEBACK;
    for k: half_t do
      window[w].half[k].sent := !window[w].half[k].dirty;
    end;
  else
    release_response(command.thread, w, S_BAD);
  end;
  clear_command();
end;

-- FILL
ruleset w: window_t; k: half_t do
  rule "slice sends pm_rd"
    window[w].state = W_FILLING & window[w].half[k].read = R_NEED & !any_failed(w) & rd_credit > 0
  ==>
  begin
    assert !pm_read[w][k].valid "second read of one window half outstanding";
    rd_credit := rd_credit - 1;
    window[w].half[k].read := R_OUT;
    pm_read[w][k].valid := true;
    pm_read[w][k].handle := window[w].handle;
  end;

  -- Packet memory serves the reads in any order. The read credit returns as the
  -- beat leaves, and the beat needs one of the slice's fill credits.
  rule "packet memory sends a fill beat"
    pm_read[w][k].valid & fill_credit > 0
  ==>
  begin
    assert !fill.valid "fill beat sent without a fill credit";
    fill.valid := true;
    fill.window := w;
    fill.half := k;
    fill.handle := pm_read[w][k].handle;
    fill.version := memory[pm_read[w][k].handle][k];
    fill_credit := fill_credit - 1;
    undefine pm_read[w][k];
    pm_read[w][k].valid := false;
    assert rd_credit < PM_RD_CREDITS "pm_rd credit above its start count";
    rd_credit := rd_credit + 1;
  end;
end;

ruleset check: beat_check_t do
  rule "fill beat lands"
    fill.valid
  ==>
  var w: window_t;
  var k: half_t;
  begin
    w := fill.window;
    k := fill.half;
    assert window[w].state = W_FILLING & window[w].half[k].read = R_OUT "fill beat for a window half that expects none";
    assert fill.handle = window[w].handle "fill beat of another packet";

    if check = E_DOUBLE then
      if window[w].half[k].retries < RETRY_LIMIT then
        window[w].half[k].retries := window[w].half[k].retries + 1;
        window[w].half[k].read := R_NEED;
      else
        window[w].half[k].read := R_FAILED;
        cover "half fails while the other half is read" any_read_out(w);
      end;
    else
      cover "re-read lands" window[w].half[k].retries > 0;
      window[w].half[k].read := R_DONE;
      window[w].half[k].data.handle := fill.handle;
      window[w].half[k].data.version := fill.version;
    end;

    undefine fill;
    fill.valid := false;
    assert fill_credit < PM_FILL_CREDITS "fill credit above its start count";
    fill_credit := fill_credit + 1;
  end;
end;

ruleset w: window_t do
  rule "acquire completes"
    window[w].state = W_FILLING & forall k: half_t do window[w].half[k].read = R_DONE end
  ==>
  begin
    window[w].state := W_VALID;
    window[w].held := true;
    for k: half_t do
      undefine window[w].half[k].read;
      undefine window[w].half[k].retries;
    end;
    acquire_response(window[w].owner, w, S_OK);
  end;

  rule "acquire fails"
    window[w].state = W_FILLING & any_failed(w) & (!ERROR_AFTER_READS | !any_read_out(w))
  ==>
  begin
    cover "acquire answered ERROR" true;
    acquire_response(window[w].owner, w, S_ERROR);
    free_window(w);
  end;
end;

-- WRITE-BACK
ruleset w: window_t; k: half_t do
  rule "slice sends a pm_wr beat"
    window[w].state = W_WRITEBACK & !window[w].half[k].sent & wr_credit > 0
  ==>
  begin
    assert window[w].half[k].data.handle = window[w].handle "write-back of another packet";
    pm_write[pm_writes].handle := window[w].handle;
    pm_write[pm_writes].half := k;
    pm_write[pm_writes].version := window[w].half[k].data.version;
    pm_write[pm_writes].visible := false;
    pm_write[pm_writes].window := w;
    pm_writes := pm_writes + 1;
    wr_credit := wr_credit - 1;
    window[w].half[k].sent := true;
  end;
end;

-- Writes become visible in any order. The credits return in the order the
-- beats were sent, each only once its write is visible.
ruleset i: write_count_t do
  rule "packet memory makes a write visible"
    i < pm_writes & !pm_write[i].visible
  ==>
  begin
    cover "write made visible ahead of an older one" i > 0 & !pm_write[0].visible;
    memory[pm_write[i].handle][pm_write[i].half] := pm_write[i].version;
    pm_write[i].visible := true;
  end;
end;

rule "packet memory returns pm_wr_credit"
  pm_writes > 0 & pm_write[0].visible
==>
begin
  for i: write_count_t do
    if i + 1 < pm_writes then
      pm_write[i] := pm_write[i + 1];
    end;
  end;
  pm_writes := pm_writes - 1;
  undefine pm_write[pm_writes];
  assert wr_credit < PM_WR_CREDITS "pm_wr credit above its start count";
  wr_credit := wr_credit + 1;
end;

ruleset w: window_t do
  rule "release completes"
    window[w].state = W_WRITEBACK
    & (forall k: half_t do window[w].half[k].sent end)
    & (!OK_AFTER_CREDITS | !beats_awaiting_credit(w))
  ==>
  begin
    release_response(window[w].owner, w, S_OK);
    free_window(w);
  end;
end;

-- PROPERTIES
invariant "a window has at most one owner"
  forall w: window_t do
    forall t: thread_t do
      thread[t].holds[w] ->
        (window[w].state = W_VALID & window[w].owner = t & window[w].held
         & forall u: thread_t do u = t | !thread[u].holds[w] end)
    end
  end;

invariant "reads outstanding only for halves being filled"
  forall w: window_t do
    forall k: half_t do
      (pm_read[w][k].valid | (fill.valid & fill.window = w & fill.half = k))
        -> (window[w].state = W_FILLING & window[w].half[k].read = R_OUT)
    end
  end;

invariant "pm_rd credits conserved"
  rd_credit + reads_out() = PM_RD_CREDITS;

invariant "pm_wr credits conserved"
  wr_credit + pm_writes = PM_WR_CREDITS;

invariant "fill credits conserved"
  fill_credit + (fill.valid ? 1 : 0) = PM_FILL_CREDITS;

liveness "every command is answered"
  !command.valid
  & forall t: thread_t do
      !thread[t].acquiring & forall w: window_t do thread[t].releases[w] = 0 end
    end;
