export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = estuary_hc
export DESIGN_NICKNAME = estuary_hc
export PLATFORM        = asap7

# LIBRARIES
# LVT comes first, so flops, buffers and the clock tree are LVT; SLVT is for repair.
export ASAP7_USE_VT = LVT SLVT

export MACRO_NAMES     = fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Wire estimates from the layers that signals and clocks take when routed.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/wire_rc.tcl

# The fakeram views are typical only, so both corners read them; the SDC derates them by 10%.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The file list follows design.json; a bring-up run may give VERILOG_FILES on make's command line.
ifeq ($(origin VERILOG_FILES),undefined)
  ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
    export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
  else
    export VERILOG_FILES := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
  endif
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SDC_FILE           = $(PROJECT_ROOT)/flow/flow.sdc
export CORNER             = WC
export ABC_CLOCK_PERIOD_IN_PS = 833

# The stock FAx1/HAxp5 adder map and yosys's own ABC pass are slow at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# The project's script runs the stock steps but keeps memories at the RTL's word width, so that every flop
# is named after its element of the RTL's array.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl

# DFFHQx4 has no scan twin: make's command line adds it to DONT_USE_CELLS (the platform overwrites the
# variable here), so flops map to DFFHQN and are swapped to SDFH after the floorplan.

# FLOORPLAN
# The outline is fixed since RTL freeze: 320.112 x 160.110 um of core, 46% of it taken by the cells and
# macros of the freeze's synthesis (flops at their scan size), in a die of 324.432 x 164.430 um.
export CORE_WIDTH              = 320.112
export CORE_HEIGHT             = 160.110
export CORE_TARGET_UTILIZATION = 46
export CORE_TARGET_ASPECT      = 2
export CORE_MARGIN_UM          = 2.16
export PRE_FLOORPLAN_TCL       = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL      = $(PROJECT_ROOT)/flow/floorplan.tcl

# MACRO PLACEMENT
export MACRO_PLACE_HALO      = 1 1
export MACRO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/macros.tcl

# TAPS
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL       = $(PROJECT_ROOT)/flow/taps.tcl

# POWER GRID
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Every repair_design aims 20% under the slew and capacitance limits. In run F7 the repair on
# global-route parasitics left no slew miss, and the extracted layout then had 786 pins over 320 ps
# at the slow corner (worst 449 ps).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# CLOCK TREE
# The project's hooks build the whole tree: clock gates split and moved to their flops, a root at the pin,
# a trunk to the centre, an H-tree of SLVT BUFx24 to 16 regions, eight nodes a region, taps of at most
# 40 flops within 30 um, balance buffers, and the SRAMs hung on the tree with a 15 ps lead. The balance is
# done again on global routes before routing for good. The
# stock step then gets only the port net, which has a single load and is skipped (CTS-0041); without
# -clk_nets it would buffer every net of the tree again.
export CTS_ARGS = -clk_nets clk
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/clock_tree.tcl
# Gates of at most 30 flops (trial C4) made 912 sinks of the tree where 40 made 574, and the nodes that
# drove them came later on global routes.
export CLOCK_GATE_MAX_SINKS = 40
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_repair.tcl

# Port delays follow the tree, so the hook reads the SDC again once the tree is built; the flow has unset
# SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC             = $(PROJECT_ROOT)/flow/flow.sdc

# Hold is repaired to 5 ps. At 15 ps (run F8) the repair after the tree stopped at -63.2 ps on a
# register-port flop, a miss that sign-off, one corner a session, does not see (the divided clock takes
# the slow corner's latency up to its divider at the fast corner too), added 15,391 buffers, and the
# repair after global routing then took 2.5 s a round.
export HOLD_SLACK_MARGIN      = 5

# GLOBAL ROUTE
# M8 and M9 carry power only (MAX_ROUTING_LAYER below). Every global route weighs layer resistance.
# Setup and hold are repaired in the first hook on a resistance-aware global route's parasitics, since
# the installed router stops on GRT-0183 when the flow's own repair reroutes nets after such a route
# (runs F12 to F12c); the second hook reports timing on the final global route with both corners loaded.
export ENABLE_RESISTANCE_AWARE = 1
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/global_route_clock.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/report_global_route.tcl

# REPORTS
# Metrics reports take minutes a stage here; the project's own reports stand in for them.
export SKIP_REPORT_METRICS = 1

# DETAILED ROUTE
# Antennas are repaired after global routing and again after detailed routing (the flow's default of
# five rounds each).
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
# Repair after routing targets 20% under the slew limit, and runs again on the Steiner estimate scaled by
# each factor of ECO_WIRE_RC_SCALES. Setup repair stops after 500 rounds: on run F2's layout the worst
# slack reached -72.4 ps in round 440, and 370 more rounds took the total from -11.3 to -10.2 ns only.
export ECO_SLEW_MARGIN           = 20

# Hold is repaired to 5 ps on extracted parasitics, as in the flow. Once no endpoint is left under the
# margin that the resizer can still mend, it keeps inserting buffers: on run F7's layout with 15 ps
# (trial E6) it met hold with 2,387 buffers by round 960 and then grew the area by another 2.3% over
# 10,000 rounds, held back by a bank's SRAM data input at 14.97 ps whose setup allowed no more delay.
# Unchanged nets keep their wires through the stage, so their slack moves only with their neighbours.
export ECO_HOLD_MARGIN           = 5
export ECO_WIRE_RC_SCALES        = 2 3
export ECO_SETUP_MAX_ITERATIONS  = 500

# Shift mode's register-port hold is added to the functional constraints for the repair. With both
# corners loaded, the register clock takes the slow corner's latency up to its divider at the fast corner
# too, so against the core clock's mean these inputs read worse than a session of the fast corner alone
# shows (on run F13's layout -89.0 ps against -15.3 ps), and the repair gives them more delay than shift
# mode needs; their setup budget is most of the register clock's 1,666 ps period.
export ECO_EXTRA_SDC             = $(PROJECT_ROOT)/flow/shift_hold.sdc

# VT SWAPS
# The Vt swaps after the last round work the failing paths in up to three passes. Setup swaps take every
# path within 5 ps of failing; hold swaps take every path within 2 ps, and slow a cell only where its
# setup slack is at least 20 ps in each mode. The next slower Vt of an LVT cell is RVT.
export ECO_VT_PASSES           = 3
export ECO_VT_SETUP_MARGIN     = 5
export ECO_VT_HOLD_MARGIN      = 2
export ECO_VT_HOLD_SETUP_GUARD = 20
# Clock-path swaps take buffers that drive at most this many loads.
export ECO_VT_CLOCK_FANOUT     = 2
# RVT is loaded from the Vt swaps on (RVT_VIEWS=1 on make's command line), so that a hold swap can slow
# an LVT cell by one step. Synthesis, placement, the clock tree and the repair rounds keep to LVT and SLVT.
export RVT_LEF               = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export RVT_TYPICAL_LIB_FILES = $(subst PLACEHOLDER,R,$(TC_NLDM_LIB_FILES_T))
ifeq ($(RVT_VIEWS),1)
  export SLOW_LIB_FILES  += $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T))
  export FAST_LIB_FILES  += $(subst PLACEHOLDER,R,$(BC_NLDM_LIB_FILES_T))
  export ADDITIONAL_LEFS += $(RVT_LEF)
  export ADDITIONAL_GDS  += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
endif

# FINAL
# The fakeram macros have abstracts only, so the GDS leaves their cells empty.
export GDS_ALLOW_EMPTY      = fakeram.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
