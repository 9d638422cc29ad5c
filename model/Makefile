BUILD := ../build/model
CASES := ../tests/cases/model

RUMUR := rumur
RUMURFLAGS := --threads 4 --pack-state off
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

.PHONY: model counterexamples clean
.DELETE_ON_ERROR:

# MODEL RUNS
# Each run is the model with some constants set: NAME SOURCE CONSTANTS
RUNS := \
  window_protocol \
  bank_depth1 \
  bank_depth2 \
  bank_depth2_three \
  bank_depth1_no_claims \
  bank_depth1_no_wait \
  bank_depth2_no_wait

window_protocol_SOURCE := window_protocol.m
window_protocol_SET :=
bank_depth1_SOURCE := bank_pipeline.m
bank_depth1_SET := PEND_DEPTH=1 ADDRESSES=2 CLAIMS=true WAIT_BOUND=48
bank_depth2_SOURCE := bank_pipeline.m
bank_depth2_SET := PEND_DEPTH=2 ADDRESSES=2 CLAIMS=true WAIT_BOUND=32
bank_depth2_three_SOURCE := bank_pipeline.m
bank_depth2_three_SET := PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false
bank_depth1_no_claims_SOURCE := bank_pipeline.m
bank_depth1_no_claims_SET := PEND_DEPTH=1 ADDRESSES=2 CLAIMS=false WAIT_BOUND=33

# The claim runs above fail the wait bound, so these repeat them without it to
# check every other property over the whole state space.
bank_depth1_no_wait_SOURCE := bank_pipeline.m
bank_depth1_no_wait_SET := PEND_DEPTH=1 ADDRESSES=2 CLAIMS=true CHECK_WAIT=false
bank_depth2_no_wait_SOURCE := bank_pipeline.m
bank_depth2_no_wait_SET := PEND_DEPTH=2 ADDRESSES=2 CLAIMS=true CHECK_WAIT=false

# COUNTEREXAMPLES
# Each reverts one fix and must fail. The entry table check is lifted in the
# runs that follow a wrong table on to the write it loses, and the wait bound in
# the runs about data.
CEX := \
  held_flag \
  ok_after_credits \
  error_after_reads \
  drained_entry_depth2 \
  cancel_on_read_depth1 \
  cancel_on_read_depth2 \
  starvation_depth1 \
  starvation_depth2 \
  picked_write_depth1 \
  drain_behind_write_depth2 \
  pass_over_depth1 \
  claimed_pick_depth1

LIFT_TABLE := -e 's/^invariant "arbiter entry table matches the bank"/& true |/'

held_flag_SOURCE := window_protocol.m
held_flag_SET := HELD_FLAG=false
held_flag_TITLE := Window protocol, release accepted without the held flag

ok_after_credits_SOURCE := window_protocol.m
ok_after_credits_SET := OK_AFTER_CREDITS=false
ok_after_credits_TITLE := Window protocol, release OK sent before the write credits return

error_after_reads_SOURCE := window_protocol.m
error_after_reads_SET := ERROR_AFTER_READS=false
error_after_reads_TITLE := Window protocol, ERROR sent while a read of the window is out

drained_entry_depth2_SOURCE := bank_pipeline.m
drained_entry_depth2_SET := IGNORE_DRAINED_ENTRY=false PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false CHECK_WAIT=false
drained_entry_depth2_LIFT := $(LIFT_TABLE)
drained_entry_depth2_TITLE := Bank pipeline, write to an entry whose drain has left stage 1 counted as a hit

cancel_on_read_depth1_SOURCE := bank_pipeline.m
cancel_on_read_depth1_SET := CANCEL_ON_WRITE_ONLY=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=true CHECK_WAIT=false
cancel_on_read_depth1_LIFT := $(LIFT_TABLE)
cancel_on_read_depth1_TITLE := Bank pipeline, drain cancelled by a read of its entry in B

cancel_on_read_depth2_SOURCE := bank_pipeline.m
cancel_on_read_depth2_SET := CANCEL_ON_WRITE_ONLY=false PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false CHECK_WAIT=false
cancel_on_read_depth2_LIFT := $(LIFT_TABLE)
cancel_on_read_depth2_TITLE := Bank pipeline, drain cancelled by a read of its entry in B

# Without refusals by port 0 the bounds are 9 and 6 cycles, so these bounds leave
# room for the repeating pattern while keeping the runs short.
starvation_depth1_SOURCE := bank_pipeline.m
starvation_depth1_SET := HOLD_HITS_FOR_DRAIN=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=false REFUSALS=0 WAIT_BOUND=14
starvation_depth1_TITLE := Bank pipeline, hits picked while the count is full

starvation_depth2_SOURCE := bank_pipeline.m
starvation_depth2_SET := HOLD_HITS_FOR_DRAIN=false PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false REFUSALS=0 WAIT_BOUND=8
starvation_depth2_TITLE := Bank pipeline, hits picked while the count is full

picked_write_depth1_SOURCE := bank_pipeline.m
picked_write_depth1_SET := COUNT_PICKED_WRITES=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=false CHECK_WAIT=false
picked_write_depth1_TITLE := Bank pipeline, write in stage 1 not counted as taking an entry

drain_behind_write_depth2_SOURCE := bank_pipeline.m
drain_behind_write_depth2_SET := NO_DRAIN_BEHIND_WRITE=false PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false CHECK_WAIT=false
drain_behind_write_depth2_LIFT := $(LIFT_TABLE)
drain_behind_write_depth2_TITLE := Bank pipeline, drain chosen while a write is in stage 1

pass_over_depth1_SOURCE := bank_pipeline.m
pass_over_depth1_SET := PASS_OVER_PICKED_PORT=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=false CHECK_WAIT=false
pass_over_depth1_TITLE := Bank pipeline, port picked in two cycles running

claimed_pick_depth1_SOURCE := bank_pipeline.m
claimed_pick_depth1_SET := RELEASE_CLAIMED_PICK=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=true REFUSALS=0 WAIT_BOUND=14
claimed_pick_depth1_TITLE := Bank pipeline, write taken back by a claim still counted

model: $(RUNS:%=$(BUILD)/%.log)
	@for run in $(RUNS); do \
	  printf '%-20s ' $$run; \
	  grep 'states,' $(BUILD)/$$run.log; \
	done

counterexamples: $(CEX:%=$(CASES)/%.txt)

$(BUILD) $(CASES):
	mkdir -p $@

# Set each constant and stop if one is missing, so a renamed constant can't
# leave a run on the committed values unnoticed.
define variant
$(BUILD)/$(1).m: $$($(1)_SOURCE) Makefile | $(BUILD)
	cp $$< $$@.tmp
	for setting in $$($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name:\) [^;]*;/\1 $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name: $$$$value;" $$@.tmp || { echo "constant $$$$name not set"; exit 1; }; \
	done
	sed -e '' $$($(1)_LIFT) $$@.tmp > $$@
	rm $$@.tmp

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) $(2) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c $(LDLIBS)
endef

$(foreach run,$(RUNS),$(eval $(call variant,$(run),$(RUMURFLAGS))))

# One thread keeps the search breadth-first, so each trace is a shortest one.
$(foreach run,$(CEX),$(eval $(call variant,$(run),--threads 1 --pack-state off)))

$(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@

$(CASES)/%.txt: $(BUILD)/% trace_case.tcl | $(CASES)
	if $< > $(BUILD)/$*.trace; then echo "$* found no error"; exit 1; fi
	grep -q 'error trace' $(BUILD)/$*.trace || { tail -n 20 $(BUILD)/$*.trace; exit 1; }
	tclsh trace_case.tcl $(BUILD)/$*.m $(BUILD)/$*.trace $@ "$($*_TITLE)"

clean:
	rm -rf $(BUILD)
