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
  bank_depth2_three

window_protocol_SOURCE := window_protocol.m
window_protocol_SET :=
bank_depth1_SOURCE := bank_pipeline.m
bank_depth1_SET := PEND_DEPTH=1 ADDRESSES=2 CLAIMS=true
bank_depth2_SOURCE := bank_pipeline.m
bank_depth2_SET := PEND_DEPTH=2 ADDRESSES=2 CLAIMS=true
bank_depth2_three_SOURCE := bank_pipeline.m
bank_depth2_three_SET := PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false

# COUNTEREXAMPLES
# Each reverts one fix and must fail. The pending-entry count check is lifted in
# the runs that follow a wrong count on to the write it loses.
CEX := \
  held_flag \
  ok_after_credits \
  error_after_reads \
  drained_entry_depth1 \
  drained_entry_depth2 \
  cancel_on_read_depth1 \
  cancel_on_read_depth2 \
  starvation_depth1 \
  starvation_depth2

LIFT_COUNT := \
  -e 's/^invariant "grant-time count matches the entries"/& true |/' \
  -e 's/^\(  count:\) entry_count_t;/\1 -PEND_DEPTH..2 * PEND_DEPTH;/'

held_flag_SOURCE := window_protocol.m
held_flag_SET := HELD_FLAG=false
held_flag_TITLE := Window protocol, release accepted without the held flag

ok_after_credits_SOURCE := window_protocol.m
ok_after_credits_SET := OK_AFTER_CREDITS=false
ok_after_credits_TITLE := Window protocol, release OK sent before the write credits return

error_after_reads_SOURCE := window_protocol.m
error_after_reads_SET := ERROR_AFTER_READS=false
error_after_reads_TITLE := Window protocol, ERROR sent while a read of the window is out

drained_entry_depth1_SOURCE := bank_pipeline.m
drained_entry_depth1_SET := IGNORE_DRAINED_ENTRY=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=false
drained_entry_depth1_LIFT := $(LIFT_COUNT)
drained_entry_depth1_TITLE := Bank pipeline, write to an entry whose drain is granted counted as a hit

drained_entry_depth2_SOURCE := bank_pipeline.m
drained_entry_depth2_SET := IGNORE_DRAINED_ENTRY=false PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false
drained_entry_depth2_LIFT := $(LIFT_COUNT)
drained_entry_depth2_TITLE := Bank pipeline, write to an entry whose drain is granted counted as a hit

cancel_on_read_depth1_SOURCE := bank_pipeline.m
cancel_on_read_depth1_SET := CANCEL_ON_WRITE_ONLY=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=true
cancel_on_read_depth1_LIFT := $(LIFT_COUNT)
cancel_on_read_depth1_TITLE := Bank pipeline, drain cancelled by a read of its entry in B

cancel_on_read_depth2_SOURCE := bank_pipeline.m
cancel_on_read_depth2_SET := CANCEL_ON_WRITE_ONLY=false PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false
cancel_on_read_depth2_LIFT := $(LIFT_COUNT)
cancel_on_read_depth2_TITLE := Bank pipeline, drain cancelled by a read of its entry in B

starvation_depth1_SOURCE := bank_pipeline.m
starvation_depth1_SET := HOLD_HITS_FOR_DRAIN=false PEND_DEPTH=1 ADDRESSES=2 CLAIMS=false
starvation_depth1_TITLE := Bank pipeline, hits granted while a write waits for an entry

starvation_depth2_SOURCE := bank_pipeline.m
starvation_depth2_SET := HOLD_HITS_FOR_DRAIN=false PEND_DEPTH=2 ADDRESSES=3 CLAIMS=false
starvation_depth2_TITLE := Bank pipeline, hits granted while a write waits for an entry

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
