export TMPDIR := /tmp

FLOW_VARIANT ?= base
NUM_CORES    := 4
FLOW_WORK    := $(CURDIR)/build/flow
RESULTS      := $(FLOW_WORK)/results/asap7/estuary_hc/$(FLOW_VARIANT)
SECTIONS     := $(FLOW_WORK)/sections/$(FLOW_VARIANT)
OPENROAD_RUN := openroad -exit -no_init -threads $(NUM_CORES)

# DFFHQx4 has no scan twin, and the platform's config overwrites DONT_USE_CELLS, so it is set here.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'
# From the Vt swaps on, the layout may hold RVT cells, so every later step loads the RVT views too.
ORFS_RVT = $(ORFS) RVT_VIEWS=1

ifeq ($(origin VERILOG_FILES),undefined)
  RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
else
  RTL_FILES := $(VERILOG_FILES)
endif

.PHONY: all synth floorplan global-place place place-report layout-picture global-route-picture routed-picture ci-flow cts cts-report global-route \
        route final signoff model check-floorplan test-floorplan-check ci clean-flow
all: place

# CONFIGURATION SECTIONS
# Each stage depends on its own section of flow/config.mk, rewritten only when its text changes, so a
# changed setting restarts the flow at the first stage that reads it.
$(SECTIONS)/%.mk: flow/config.mk
	@mkdir -p $(SECTIONS)
	@awk -v want="$*" 'BEGIN { name = "common" } /^# [A-Z][A-Z ]+$$/ { name = tolower(substr($$0, 3)); gsub(/ /, "_", name) } name == want' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON := $(SECTIONS)/common.mk $(SECTIONS)/libraries.mk

# CONTENT STAMPS
# A checkout gives every file a new date, so stages depend on a hash of each input file, rewritten only
# when its content changes.
STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
hashed = $(patsubst %,$(STAMPS)/%.sha1,$(1))

$(STAMPS)/%.sha1: %
	@mkdir -p $(dir $@)
	@sha1sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(RESULTS)/1_synth.odb: $(call hashed,$(RTL_FILES) design.json flow/synth.tcl) $(COMMON) $(SECTIONS)/synthesis.mk $(call hashed,flow/flow.sdc) $(call hashed,constraints/func.sdc)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

synth: $(RESULTS)/1_synth.odb

# FLOORPLAN
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(SECTIONS)/floorplan.mk $(SECTIONS)/routing.mk \
                              $(call hashed,flow/outline.tcl) $(call hashed,flow/floorplan.tcl) $(call hashed,flow/wire_rc.tcl) $(call hashed,flow/scan_swap.tcl) $(call hashed,flow/pins.tcl) $(call hashed,flow/ring_region.tcl) $(call hashed,flow/plan.tcl)
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(SECTIONS)/macro_placement.mk $(call hashed,flow/macros.tcl) $(call hashed,flow/plan.tcl)
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(SECTIONS)/taps.mk $(call hashed,flow/taps.tcl)
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(SECTIONS)/power_grid.mk $(call hashed,flow/pdn.tcl)
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb $(SECTIONS)/placement.mk
	$(ORFS) do-3_1_place_gp_skip_io

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(call hashed,flow/scan_stitch.tcl) $(call hashed,flow/port_buffers.tcl)
	$(ORFS) do-3_3_place_gp

global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb

# REPORTS
place-report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

# The picture is committed, so it must stay small.
LAYOUT_PICTURE := runs/placement.png
layout-picture: $(RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_PNG=$(CURDIR)/$(LAYOUT_PICTURE) LAYOUT_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init flow/save_layout.tcl > $(FLOW_WORK)/layout_picture.log 2>&1
	test $$(stat -c %s $(LAYOUT_PICTURE)) -lt 300000

GLOBAL_ROUTE_PICTURE := runs/global_route.png
global-route-picture: $(RESULTS)/5_1_grt.odb
	LAYOUT_ODB=$< LAYOUT_PNG=$(CURDIR)/$(GLOBAL_ROUTE_PICTURE) LAYOUT_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init flow/save_layout.tcl > $(FLOW_WORK)/global_route_picture.log 2>&1
	test $$(stat -c %s $(GLOBAL_ROUTE_PICTURE)) -lt 300000

ROUTED_PICTURE := runs/layout.png
routed-picture: $(RESULTS)/6_final.odb
	LAYOUT_ODB=$< LAYOUT_PNG=$(CURDIR)/$(ROUTED_PICTURE) LAYOUT_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init flow/save_layout.tcl > $(FLOW_WORK)/routed_picture.log 2>&1
	test $$(stat -c %s $(ROUTED_PICTURE)) -lt 300000

# CHECKS
check-floorplan: $(RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$< CHECK_CONFIGS=flow/config.mk $(OPENROAD_RUN) scripts/check_floorplan.tcl

ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan

test-floorplan-check: $(RESULTS)/3_3_place_gp.odb
	tests/check_floorplan_fails.sh $<

ci:
	scripts/ci.sh

# CLOCK TREE
# Eight threads from the clock tree on.
CTS_CORES := 8
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(SECTIONS)/clock_tree.mk $(call hashed,flow/clock_tree.tcl) $(call hashed,flow/clock_trunk.tcl) $(call hashed,flow/clock_procs.tcl) $(call hashed,flow/clock_repair.tcl) $(call hashed,flow/scan_reorder.tcl) \
                              $(call hashed,flow/flow.sdc) $(call hashed,constraints/func.sdc)
	$(ORFS) NUM_CORES=$(CTS_CORES) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# One corner a session, since a second loaded corner mixes into generated clocks' latencies.
cts-report: $(RESULTS)/4_cts.odb
	for corner in slow fast; do \
	    $(ORFS) NUM_CORES=$(CTS_CORES) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/report_clock_tree.tcl \
	        RUN_LOG_NAME_STEM=4_cts_report_$$corner run || exit 1; \
	done

# GLOBAL ROUTE
# Overflow stops the step, with the congestion report kept and 5_1_grt-failed.odb written. Repair after
# global routing works the total slack of the worst 10% of the setup endpoints only: in run F1, with all
# 1,342 of them, it took 5,700 rounds and 189 of the step's 217 minutes; the worst slack had reached
# -76.5 ps by round 2,290, and the remaining rounds worked on the total.
GRT_TNS_END_PERCENT := 10
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(SECTIONS)/routing.mk $(SECTIONS)/global_route.mk \
                              $(call hashed,flow/report_global_route.tcl) $(call hashed,flow/global_route_clock.tcl) \
                              $(call hashed,flow/route_layers.tcl)
	$(ORFS) NUM_CORES=$(CTS_CORES) TNS_END_PERCENT=$(GRT_TNS_END_PERCENT) do-5_1_grt

global-route: $(RESULTS)/5_1_grt.odb

# DETAILED ROUTE
# Detailed routing is most of the run after placement and runs alone, so it takes 14 of the 15 cores.
ROUTE_CORES := 14
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(SECTIONS)/detailed_route.mk
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) NUM_CORES=$(CTS_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# ECO AFTER ROUTING
# Slew, capacitance, setup and hold are repaired on extracted parasitics, the changed cells legalized and
# the block routed again. Each round is a stage of its own, which reads the previous round's layout, so
# that a further round starts from the last one. The first round routes every net again, the unchanged
# ones along their guides; the second holds the clock nets that reach M5 as fixed shapes, with their
# wires as the first round left them, and routes every other net again on a new global route. Vt swaps
# follow on the layout of round ECO_ROUNDS, and the final report takes theirs. The chain runs one round:
# the second round's detailed route converged in run F25 but the router stopped on "out of memory"
# before writing it, and ``make signoff ECO_ROUNDS=2`` runs it. The detailed router's result depends on its thread
# count, so each round keeps 14 threads, as the flow's routing does. Setup repair works the total slack
# of the worst 10% of the failing endpoints, as after global routing.
.PHONY: eco
ECO_ROUNDS          := 1
ECO_CORES           := 14
ECO_TNS_END_PERCENT := 10
ECO_INPUTS = $(SECTIONS)/eco.mk $(call hashed,flow/eco.tcl) $(call hashed,flow/flow.sdc) \
             $(call hashed,constraints/func.sdc) $(call hashed,flow/shift_hold.sdc)

define eco_round
$(RESULTS)/5_4_eco_$(1).odb: $(2) $(ECO_INPUTS)
	$(ORFS) NUM_CORES=$(ECO_CORES) TNS_END_PERCENT=$(ECO_TNS_END_PERCENT) ECO_ROUND=$(1) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1) run
endef
$(eval $(call eco_round,1,$(RESULTS)/5_route.odb))

# The second round extracts round 1's layout in a step that writes only the SPEF, since the extraction
# rewrites the wires of the database that it reads, then repairs on it in a session that reads the layout
# as written. Its database is kept only if a compare finds every held clock net's wire and every unlisted
# cell as round 1 left them.
ECO_HELD_OBJECTS := $(FLOW_WORK)/objects/asap7/estuary_hc/$(FLOW_VARIANT)
ECO_HELD_REPORTS := $(FLOW_WORK)/reports/asap7/estuary_hc/$(FLOW_VARIANT)
$(RESULTS)/5_4_eco_2.odb: $(RESULTS)/5_4_eco_1.odb $(ECO_INPUTS) $(call hashed,flow/eco_clock_held.tcl flow/eco_held_compare.py)
	rm -f $(ECO_HELD_OBJECTS)/5_4_eco_2_unchecked.odb $(ECO_HELD_OBJECTS)/5_4_eco_2_changes.txt
	for step in extract round; do \
	    $(ORFS) NUM_CORES=$(ECO_CORES) TNS_END_PERCENT=$(ECO_TNS_END_PERCENT) ECO_ROUND=2 ECO_ROUND_STEP=$$step \
	        RUN_SCRIPT=$(CURDIR)/flow/eco_clock_held.tcl RUN_LOG_NAME_STEM=5_4_eco_2_$$step run || exit 1; \
	done
	ECO_HELD_BEFORE=$< ECO_HELD_AFTER=$(ECO_HELD_OBJECTS)/5_4_eco_2_unchecked.odb \
	    ECO_HELD_CHANGES=$(ECO_HELD_OBJECTS)/5_4_eco_2_changes.txt \
	    openroad -python -exit flow/eco_held_compare.py > $(ECO_HELD_REPORTS)/5_4_eco_2_compare.txt 2>&1; \
	    status=$$?; cat $(ECO_HELD_REPORTS)/5_4_eco_2_compare.txt; exit $$status
	mv $(ECO_HELD_OBJECTS)/5_4_eco_2_unchecked.odb $@

# VT SWAPS
# The Vt swaps keep every cell's footprint and pins, so they leave every wire as routed. Two steps choose
# them on the extraction of the last round's layout (functional mode, then shift mode) and write no
# database, since the extraction rewrites the wires of the database that it reads; a third applies them
# to that layout as read, and the stage's database is kept only if it differs from that layout in the
# listed masters alone.
ECO_VT_OBJECTS := $(FLOW_WORK)/objects/asap7/estuary_hc/$(FLOW_VARIANT)
ECO_VT_REPORTS := $(FLOW_WORK)/reports/asap7/estuary_hc/$(FLOW_VARIANT)
$(RESULTS)/5_5_eco_vt.odb: $(RESULTS)/5_4_eco_$(ECO_ROUNDS).odb $(SECTIONS)/vt_swaps.mk \
                           $(call hashed,flow/eco_vt.tcl flow/eco_vt_compare.py flow/flow.sdc constraints/func.sdc constraints/shift.sdc)
	rm -f $(ECO_VT_OBJECTS)/5_5_eco_vt_unchecked.odb $(ECO_VT_OBJECTS)/5_5_eco_vt_swaps.txt
	for step in choose-func choose-shift apply; do \
	    $(ORFS_RVT) NUM_CORES=$(ECO_CORES) ECO_ROUNDS=$(ECO_ROUNDS) ECO_VT_STEP=$$step \
	        RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_$$step run || exit 1; \
	done
	ECO_VT_BEFORE=$< ECO_VT_AFTER=$(ECO_VT_OBJECTS)/5_5_eco_vt_unchecked.odb ECO_VT_SWAPS=$(ECO_VT_OBJECTS)/5_5_eco_vt_swaps.txt \
	    openroad -python -exit flow/eco_vt_compare.py > $(ECO_VT_REPORTS)/5_5_eco_vt_compare.txt 2>&1; \
	    status=$$?; cat $(ECO_VT_REPORTS)/5_5_eco_vt_compare.txt; exit $$status
	mv $(ECO_VT_OBJECTS)/5_5_eco_vt_unchecked.odb $@

ECO_RESULT := $(RESULTS)/5_5_eco_vt
eco: $(ECO_RESULT).odb

# FINAL
# The final report takes the ECO's layout in place of the flow's density fill, which the project does not
# use, writes the database, DEF, netlist and SPEF; the GDS is streamed from the DEF.
$(RESULTS)/6_final.odb: $(ECO_RESULT).odb $(SECTIONS)/final.mk $(call hashed,flow/final.tcl)
	cp $(ECO_RESULT).odb $(RESULTS)/6_1_fill.odb
	cp $(ECO_RESULT).sdc $(RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULT).sdc $(RESULTS)/6_final.sdc
	$(ORFS_RVT) NUM_CORES=$(CTS_CORES) do-6_report

# The layer map lists the LEFs that the GDS is streamed with, so it is made again with RVT's.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	rm -f $(ECO_VT_OBJECTS)/klayout.lyt
	$(ORFS_RVT) NUM_CORES=$(CTS_CORES) do-gds

final: $(RESULTS)/6_final.gds

# SIGN-OFF
# Builds the final layout, then runs the sign-off command and the project's own checks.
signoff: final
	scripts/signoff.sh

model:
	$(MAKE) -C model

clean-flow:
	rm -rf $(RESULTS) $(SECTIONS) $(FLOW_WORK)/logs/asap7/estuary_hc/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/estuary_hc/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/estuary_hc/$(FLOW_VARIANT)

# OWN SIGN-OFF SIMULATIONS
NETLIST ?= $(RESULTS)/6_final.v
.PHONY: scan-sim reset-sim

scan-sim:
	scripts/scan_shift_sim.py $(NETLIST)

reset-sim:
	scripts/reset_sim.sh $(NETLIST)

# OWN SIGN-OFF CHECKS
# The checks read the database as it stands and never rebuild it, so a missing one fails the check.
.PHONY: clock-report cell-shares
ODB             ?= $(RESULTS)/6_final.odb
SPEF_SLOW       ?=
SPEF_FAST       ?=
CHECK_DIR       ?= $(CURDIR)/build/clockreport
CLOCK_CORNERS   ?= slow fast
# Shift mode runs on the same tree, but OpenSTA passes no rising edge through a clock gate whose test
# enable is held at 1, so 13,733 gated flops read as unclocked there; the sign-off command times shift
# mode itself.
CLOCK_MODES     ?= func
EXTRA_SDC       ?=

# One corner and one mode a session, since a second loaded corner mixes into generated clocks' latencies.
clock-report:
	@mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/clock_*
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        CLOCK_ODB=$(abspath $(ODB)) CLOCK_MODE=$$mode CLOCK_OUT=$(abspath $(CHECK_DIR)) \
	        CLOCK_SPEF_SLOW='$(abspath $(SPEF_SLOW))' CLOCK_SPEF_FAST='$(abspath $(SPEF_FAST))' \
	        CLOCK_EXTRA_SDC='$(abspath $(EXTRA_SDC))' \
	        $(ORFS_RVT) CORNERS=$$corner LOG_DIR=$(abspath $(CHECK_DIR)) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	            RUN_LOG_NAME_STEM=clock_$${mode}_$$corner run || status=1; \
	    done; \
	done; \
	grep -h '^FAIL' $(CHECK_DIR)/clock_*.txt; \
	exit $$status

cell-shares:
	SHARES_ODB=$(abspath $(ODB)) $(OPENROAD_RUN) scripts/cell_shares.tcl

# Worst paths of each class on the final layout, one corner a session, for the run records.
.PHONY: final-timing
final-timing:
	@mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	    FINAL_ODB=$(abspath $(ODB)) FINAL_SPEF=$(abspath $(RESULTS)/6_final.spef) \
	    FINAL_REPORT=$(abspath $(CHECK_DIR))/final_timing_$$corner.rpt \
	    $(ORFS_RVT) CORNERS=$$corner LOG_DIR=$(abspath $(CHECK_DIR)) RUN_SCRIPT=$(CURDIR)/scripts/final_timing.tcl \
	        RUN_LOG_NAME_STEM=final_timing_$$corner run || exit 1; \
	done

# HAND-OFF
# Views for the chip team, built from a routed database into build/handoff. Every input may be given on
# the command line, so any routed run can be handed off; HANDOFF_RUN names that run in the generated tables.
.PHONY: handoff handoff-test test-handoff-check pin-order clock-tables overview-picture
HANDOFF_ODB     ?= $(RESULTS)/6_final.odb
HANDOFF_SPEF    ?= $(RESULTS)/6_final.spef
HANDOFF_GDS     ?= $(RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_DIR     ?= $(CURDIR)/build/handoff
HANDOFF_RUN     ?=
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_CORES   := 2
STA             ?= sta
PIN_ORDER       ?= doc/pin_order.rst
CLOCK_TABLES    ?= doc/clock_tables.rst
OVERVIEW_PICTURE := runs/overview.png

# The project's configuration has no typical corner, so its Liberty list is given here; the fakeram views
# are typical only and serve every corner.
TYPICAL_LIBS := '$$(TC_NLDM_LIB_FILES) $$(RVT_TYPICAL_LIB_FILES) $$(ADDITIONAL_LIBS)'
handoff_out  := $(abspath $(HANDOFF_DIR))
handoff_env  := HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_OUT=$(handoff_out)
HANDOFF_ORFS  = $(handoff_env) $(ORFS_RVT) NUM_CORES=$(HANDOFF_CORES) TYPICAL_LIB_FILES=$(TYPICAL_LIBS) LOG_DIR=$(handoff_out)/logs

# The platform has one set of extraction rules, so the three SPEF files are copies of one extraction.
# Liberty views and SDC are written one corner a session.
handoff:
	@mkdir -p $(handoff_out)/logs
	cp $(HANDOFF_GDS) $(handoff_out)/estuary_hc.gds
	cp $(HANDOFF_NETLIST) $(handoff_out)/estuary_hc.v
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF) $(handoff_out)/estuary_hc_$$corner.spef || exit 1; done
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=liberty_$$corner run || exit 1; \
	    for mode in $(HANDOFF_MODES); do \
	        HANDOFF_MODE=$$mode $(HANDOFF_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
	            RUN_LOG_NAME_STEM=sdc_$${mode}_$$corner run || exit 1; \
	    done; \
	done
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract run
	cd $(handoff_out) && sha1sum estuary_hc* > SHA1SUMS

# Each view against the block's own timing at its corner, with the block's SPEF, one corner a session
handoff-test:
	@mkdir -p $(handoff_out)/check $(handoff_out)/logs
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_REFERENCE=$(handoff_out)/check/block_$$corner.csv $(HANDOFF_ORFS) CORNERS=$$corner \
	        RUN_SCRIPT=$(CURDIR)/scripts/handoff_check.tcl RUN_LOG_NAME_STEM=check_$$corner run > /dev/null || exit 1; \
	    HANDOFF_VIEW=$(handoff_out)/estuary_hc_$$corner.lib HANDOFF_REFERENCE=$(handoff_out)/check/block_$$corner.csv \
	        HANDOFF_WORK=$(handoff_out)/check $(STA) -no_splash -exit scripts/handoff_compare.tcl \
	        > $(handoff_out)/check/view_$$corner.txt 2>&1 || status=1; \
	    cat $(handoff_out)/check/view_$$corner.txt; \
	done; \
	exit $$status

test-handoff-check:
	tests/handoff_views_fails.sh $(handoff_out)

pin-order:
	PIN_ODB=$(abspath $(HANDOFF_ODB)) PIN_ORDER=$(abspath $(PIN_ORDER)) PIN_RUN='$(HANDOFF_RUN)' \
	    openroad -exit -no_init -threads $(HANDOFF_CORES) scripts/pin_order.tcl

# The clock report at every hand-off corner, then its tables; the report's own verdict is printed but does
# not stop the tables.
clock-tables:
	-CLOCK_SPEF_TYPICAL=$(abspath $(HANDOFF_SPEF)) $(MAKE) --no-print-directory clock-report NUM_CORES=$(HANDOFF_CORES) \
	    ODB=$(HANDOFF_ODB) SPEF_SLOW=$(HANDOFF_SPEF) SPEF_FAST=$(HANDOFF_SPEF) CLOCK_CORNERS='$(HANDOFF_CORNERS)' \
	    CLOCK_MODES=func CHECK_DIR=$(handoff_out)/clockreport TYPICAL_LIB_FILES=$(TYPICAL_LIBS)
	python3 scripts/clock_tables.py --run '$(HANDOFF_RUN)' --corners '$(HANDOFF_CORNERS)' $(handoff_out)/clockreport \
	    $(CLOCK_TABLES) $(handoff_out)/clock_registers.csv

# The picture is committed, so it must stay small.
overview-picture:
	@mkdir -p $(handoff_out)
	LAYOUT_ODB=$(abspath $(HANDOFF_ODB)) LAYOUT_PNG=$(CURDIR)/$(OVERVIEW_PICTURE) LAYOUT_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -threads $(HANDOFF_CORES) flow/save_overview.tcl > $(handoff_out)/overview_picture.log 2>&1
	test $$(stat -c %s $(OVERVIEW_PICTURE)) -lt 300000
