export PLATFORM         = asap7
export DESIGN_NAME      = gim_proxy
export DESIGN_NICKNAME  = gim_proxy

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc
export GIM_SHIFT_SDC    = $(PROJECT_DIR)/constraints/shift.sdc
export GIM_FLOW_DIR     = $(FLOW_DIR)

# macros, views straight from the platform
GIM_MACROS              = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach macro,$(GIM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(GIM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
# The macros have a typical view only, so the same file serves both corners.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical, for the clock checks only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first because it gives the flops and the clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE        :=
# flow/synth.tcl keeps every RTL register as a flop of its own under its
# RTL name, so that sign-off's rtl check pairs each one (the stock script
# recoded one register as a state machine, folded the read address flops of
# small arrays into their ports and merged equal flops: 1,248 of 18,662
# registers were left unproved in runs/signoff-first).
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1000
# ABC maps each unit alone. Mapped flat, every path was relaxed up to the
# longest one in the block, the 2 ns hclk logic of the ordering table, and
# placement then met lclk by 0.3 ps (run place-rework) against 48 ps.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# Synthesis gives 14,490 um2 of cells and about 19,100 flops. Scan flops
# add 0.073 um2 each, so cells and macros come to 22,520 um2, which at 54%
# needs 41,700 um2 of core: 146 x 292 um with a 1.08 um margin. The
# ordering table's registered link path and the egress queue at the link
# pins add about 510 um2 after the freeze, which would put that core at
# 56.1%, so the die is 147 x 294 um, 43,218 um2 against the outline goal of
# 43,300, still at 1:2.
export DIE_AREA          = 0 0 147 294
export CORE_AREA         = 1.08 1.08 145.92 292.92
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/unbuffer.tcl
# The reset synchronizers keep their asynchronous flops, which have no scan
# twin in the kit, and test mode bypasses them.
export GIM_UNSCANNED_FLOPS = *_sync[./]u_stage1 *_sync[./]u_stage2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl
# 54% of the frozen netlist, 56% after the closure changes to the ordering
# table on the same die (gim_proxy plan, section Core size)
export GIM_TARGET_UTILIZATION = 56

# bands from south to north, lower edges in um from the die's lower edge
export GIM_BANDS         = ingress 0 lookup 74 completion 124 ordering 198
export GIM_BAND_DENSITY  = 65

# pins, placed with the floorplan
export FOOTPRINT_TCL     = $(FLOW_DIR)/pins.tcl
export GIM_SIDE_PIN_LAYERS  = M4 M6
export GIM_NORTH_PIN_LAYERS = M5 M7

# placement
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/clock.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PLACE_DENSITY     = 0.58
export PRE_RESIZE_TCL    = $(FLOW_DIR)/resize.tcl
# Routed wires load their drivers more than the placement's estimate, which
# left 126 data pins over the 320 ps slew limit at SS in signoff-second.
export SLEW_MARGIN       = 10
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# The hook joins the SRAM clock pins to the tree and balances the roots, so
# the flow's own repair after the tree is skipped and the hook repairs last.
export PRE_CTS_TCL       = $(FLOW_DIR)/cts.tcl
# clock group position in um (flow/clock.tcl) and trunk repeater step
export GIM_CLOCK_GROUP   = 50 146
export GIM_TRUNK_STEP    = 100
# leaf slew at SS with placement parasitics above which a leaf is split
export GIM_LEAF_SLEW     = 45
export POST_CTS_TCL      = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export GIM_FUNC_SDC      = $(PROJECT_DIR)/constraints/func.sdc
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL

# Hold is repaired with a small margin in both modes, in sessions of one
# corner each after the tree (flow/hold.tcl).
export HOLD_SLACK_MARGIN = 5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global routing leaves about 800 tracks of overflow in the southwest corner
# under the link pins, which further passes do not reduce, and detailed
# routing takes it from there.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
# The stage's repair would time both corners in one session, where the
# divided clocks take the slow latency at the fast corner, so it is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules and no diode, and the repair's reroute on
# the corner's overflow drops the global routes (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# With the gated branches on the default rule, the passes at 14 threads
# took 16, 17, 12, 7 and 2 minutes and left 62,513, 14,586, 11,722, 560 and
# 87 faults (runs/signoff-first); the router ends by itself once none is
# left, and 30 passes bound it.
export DETAILED_ROUTE_END_ITERATION = 30

# final
# The register files have no layout of their own in the platform.
export GDS_ALLOW_EMPTY   = fake.*
