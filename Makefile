FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
# Detailed routing takes most of the run, and its memory grows little with
# its threads (peak 41 GB at 8 threads, runs/route-first), so it gets 14.
ROUTE_CORES := 14
WORK := $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/gim_proxy/$(FLOW_VARIANT)
REPORTS = $(WORK)/reports/asap7/gim_proxy/$(FLOW_VARIANT)
FLOW_VARIANT ?= base
SIGNOFF_CONFIG := signoff/gim_proxy.toml

# The platform sets its own list of cells that synthesis must not use, so
# the whole list goes on the command line. DFFHQx4 is barred because it has
# no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(ORFS_AT) NUM_CORES=$(NUM_CORES)

.PHONY: synth synth-count floorplan gp place cts grt route eco final report picture
.PHONY: flow-checks check-floorplan test-check-floorplan early ci clean-flow bench model
.PHONY: four-state four-state-netlist test-four-state scan-shift test-scan-shift clock-check test-clock-check
.PHONY: slvt-share test-slvt-share crossings test-crossings views views-check test-views-check signoff gate-bench test-gate-bench

# function, through signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# four-state simulation in Icarus
four-state:
	scripts/four_state.sh

# the same simulation on the routed netlist
FOUR_STATE_STAGE ?= 6_final
four-state-netlist:
	scripts/four_state.sh --netlist $(RESULTS)/$(FOUR_STATE_STAGE).v $(WORK)/four_state

# the simulation must fail on a divider whose qclk rises one lclk edge after hclk
test-four-state:
	mkdir -p build/four_state
	! scripts/four_state.sh tests/cases/gim_clkgen_qclk_late.v > build/four_state/qclk_late.txt
	grep -q "qclk rose on an lclk edge on which hclk did not" build/four_state/gim_clkgen_qclk_late/sim.log
	@echo "four_state.sh fails on a divider whose qclk rises late, as it should"

# Murphi models and their known-bad variants, outside CI
model:
	$(MAKE) --no-print-directory -C model all mutants

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

gp:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

# The tree with setup repair, then hold repair in sessions of one mode and
# one corner each, the first of which also balances the test legs.
cts: $(RESULTS)/4_cts.odb

# The platform's make decides whether the tree is out of date.
$(RESULTS)/4_1_cts.odb: FORCE
	$(ORFS) $(RESULTS)/4_1_cts.odb

HOLD_SESSIONS = shift:slow shift:fast func:fast func:slow
$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb flow/hold.tcl constraints/func.sdc constraints/shift.sdc
	input=$(RESULTS)/4_1_cts.odb; \
	for session in $(HOLD_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; output=$(RESULTS)/4_2_hold_$${mode}_$$corner.odb; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=4_2_hold_$${mode}_$$corner \
	    GIM_HOLD_IN=$$input GIM_HOLD_OUT=$$output GIM_HOLD_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    GIM_HOLD_CORNER=$$corner || exit 1; \
	  input=$$output; \
	done; \
	cp $$input $@

grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: cts
	$(ORFS_AT) NUM_CORES=$(ROUTE_CORES) route

# The platform's fill and final steps read the routed database by its
# stage name, so the ECO's database, with fill cells, takes the place of
# 5_route.odb. The copy keeps the date of the filled database, so that the
# platform's make runs the final steps only when the ECO changed.
final: eco $(RESULTS)/5_4_eco_fill.odb
	cp -p $(RESULTS)/5_4_eco_fill.odb $(RESULTS)/5_route.odb
	$(ORFS) finish

$(RESULTS)/5_4_eco_fill.odb: $(RESULTS)/5_3_eco.odb flow/eco_fill.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_4_eco_fill GIM_ECO_IN=$< GIM_ECO_OUT=$@

# Hold ECO on the routed database: repair sessions of one mode and one
# corner each, the incremental detailed route, then a check of every mode
# and corner on the routed result. The database keeps its final name only
# once all checks pass.
# The first slow sessions give the figures that the checks hold the result
# to. A fast session cannot see slow-corner setup, so the slow session after
# the fast ones removes their hold cells from paths that miss setup there,
# and the last fast sessions repair those endpoints again with the nets of
# the removed cells held.
ECO_SESSIONS = func:slow shift:slow func:fast shift:fast func:slow func:fast shift:fast
ECO_CHECKS = func:slow shift:slow func:fast shift:fast
ECO_HOLD_CELLS = */HB1xp67_ASAP7_75t_R
ECO_SETUP_MARGIN = 10
# slew is repaired on nets over 320 ps less 10%, to 60% below that on the
# estimate, which is low on routed nets
ECO_SLEW_LIMIT = 288
ECO_SLEW_MARGIN = 60
ECO_HOLD_TOLERANCE = 0
ECO_SETUP_TOLERANCE = 1
# The router holds the whole block, about 30 GB at 6 threads with the held
# wiring (signoff-fourth).
ECO_ROUTE_CORES = 6
ECO_LOGS = $(WORK)/logs/asap7/gim_proxy/$(FLOW_VARIANT)
eco: route $(RESULTS)/5_3_eco.odb

# The last session's database; the route below starts from it, so that a
# change of the route does not repeat the sessions.
ECO_LAST = $(RESULTS)/5_3_eco_$(words $(ECO_SESSIONS))_$(subst :,_,$(lastword $(ECO_SESSIONS))).odb
ECO_RECORDS = $(foreach index,$(shell seq $(words $(ECO_SESSIONS))),$(REPORTS)/5_3_eco_$(index)_$(subst :,_,$(word $(index),$(ECO_SESSIONS))).txt)
# The route runs in rounds of one process each; a round that leaves
# violations names the nets in them, which the next round routes again.
# Then the nets of flow/eco_release.txt, violations that the router left
# in the flow's route without reporting them, are routed again in a round
# of their own, each kept out of its listed box.
ECO_ROUNDS = 4
# After the route, setup at SS is repaired by threshold voltage alone, which
# keeps the wires (flow/eco_vt.tcl), on at most this many cells.
ECO_VT_LIMIT = 200

$(ECO_LAST): $(RESULTS)/5_2_route.odb flow/eco.tcl flow/eco_wires.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc
	rm -f $(REPORTS)/5_3_eco_[0-9]*.txt
	input=$(RESULTS)/5_2_route.odb; records=; index=0; \
	for session in $(ECO_SESSIONS); do \
	  index=$$((index + 1)); mode=$${session%:*}; corner=$${session#*:}; \
	  stem=5_3_eco_$${index}_$${mode}_$$corner; output=$(RESULTS)/$$stem.odb; record=$(REPORTS)/$$stem.txt; \
	  spef=$${input%.odb}.spef; \
	  if [ ! -f $$spef ] || [ $$spef -ot $$input ]; then \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=$${stem}_extract \
	      GIM_EXTRACT_IN=$$input GIM_EXTRACT_OUT=$$spef || exit 1; fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$$stem \
	    GIM_ECO_IN=$$input GIM_ECO_OUT=$$output GIM_ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    GIM_ECO_CORNER=$$corner GIM_ECO_RECORD=$$record GIM_ECO_RECORDS="$$records" \
	    GIM_ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)' GIM_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    GIM_ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) GIM_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) || exit 1; \
	  input=$$output; records="$$records $$record"; \
	done

# A check that fails on hold, once the route and the threshold-voltage
# step are done, gets a further repair session of its mode and corner on
# the routed database (flow/eco.tcl, with the records of every earlier
# session), and the route rounds, the step and the checks then run again,
# up to ECO_HOLD_PASSES times. The route and the step change delays that
# the sessions could only estimate: the new cells' wires, the nets that the
# rounds route again, and the cells swapped to SLVT, which are faster at FF
# too. A setup fault, or a check that fails in any other way, ends the make
# at once. After a failed check, flow/eco_paths.tcl writes the worst
# failing paths of its mode and corner to the reports.
ECO_HOLD_PASSES = 2

$(RESULTS)/5_3_eco.odb: $(ECO_LAST) flow/eco.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/eco_vt.tcl flow/eco_paths.tcl flow/eco_release.txt constraints/func.sdc constraints/shift.sdc
	rm -f $(REPORTS)/5_3_eco_hold_*.txt $(REPORTS)/5_3_eco_paths_*.rpt
	input=$(ECO_LAST); records="$(ECO_RECORDS)"; pass=0; \
	while true; do \
	  stem=5_3_eco_route; \
	  if [ $$pass -gt 0 ]; then stem=5_3_eco_route_pass$$pass; fi; \
	  release=; round=1; \
	  while true; do \
	    output=$(RESULTS)/$${stem}_$$round.odb; \
	    $(ORFS_AT) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$${stem}_$$round \
	      GIM_ECO_IN=$$input GIM_ECO_OUT=$$output GIM_ECO_RELEASE=$$release || exit 1; \
	    test -f $${output%.odb}.release || break; \
	    if [ $$round -ge $(ECO_ROUNDS) ]; then echo "eco: violations left after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	    release=$${output%.odb}.release; input=$$output; round=$$((round + 1)); \
	  done; \
	  if [ $$pass = 0 ] && grep -q '^[^#[:space:]]' flow/eco_release.txt; then \
	    $(ORFS_AT) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_3_eco_route_listed \
	      GIM_ECO_IN=$$output GIM_ECO_OUT=$(RESULTS)/5_3_eco_route_listed.odb GIM_ECO_LISTED=$(CURDIR)/flow/eco_release.txt || exit 1; \
	    if [ -f $(RESULTS)/5_3_eco_route_listed.release ]; then echo "eco: the round of the listed nets left violations"; exit 1; fi; \
	    output=$(RESULTS)/5_3_eco_route_listed.odb; \
	  fi; \
	  vt=5_3_eco_vt; \
	  if [ $$pass -gt 0 ]; then vt=5_3_eco_vt_pass$$pass; fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=$$vt GIM_ECO_IN=$$output \
	    GIM_ECO_OUT=$(RESULTS)/5_3_eco_routed.odb GIM_ECO_SDC=$(CURDIR)/constraints/func.sdc \
	    GIM_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) GIM_ECO_VT_LIMIT=$(ECO_VT_LIMIT) || exit 1; \
	  cp $${output%.odb}.spef $(RESULTS)/5_3_eco_routed.spef; \
	  checks=; \
	  for session in $(ECO_CHECKS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    $(ORFS_AT) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_check_$${mode}_$$corner \
	      GIM_ECO_IN=$(RESULTS)/5_3_eco_routed.odb GIM_ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      GIM_ECO_CORNER=$$corner GIM_ECO_RECORDS="$(ECO_RECORDS)" GIM_ECO_HOLD_TOLERANCE=$(ECO_HOLD_TOLERANCE) \
	      GIM_ECO_SETUP_TOLERANCE=$(ECO_SETUP_TOLERANCE) > /dev/null 2>&1 & \
	    checks="$$checks $$session:$$!"; \
	  done; \
	  failed=; \
	  for check in $$checks; do \
	    session=$${check%:*}; wait $${check##*:} || failed="$$failed $$session"; \
	  done; \
	  for session in $(ECO_CHECKS); do \
	    grep -h "^eco: .*: hold\|passes\|^Error" $(ECO_LOGS)/5_3_eco_check_$$(echo $$session | tr : _).log; \
	  done; \
	  test -n "$$failed" || break; \
	  repairs=; \
	  for session in $$failed; do \
	    log=$(ECO_LOGS)/5_3_eco_check_$$(echo $$session | tr : _).log; \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    $(ORFS_AT) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=5_3_eco_paths_$${mode}_$$corner \
	      GIM_ECO_IN=$(RESULTS)/5_3_eco_routed.odb GIM_ECO_SDC=$(CURDIR)/constraints/$$mode.sdc GIM_ECO_CORNER=$$corner \
	      GIM_ECO_PATHS=$(REPORTS)/5_3_eco_paths_$${mode}_$${corner}_pass$$pass.rpt > /dev/null 2>&1 \
	      || echo "eco: the paths of the failed $$mode $$corner check could not be written"; \
	    if ! grep -q "^Error: .*after routing: hold [-0-9.]* ps is below" $$log || grep -q "^Error: .*after routing: .*setup" $$log; then \
	      echo "eco: the $$mode $$corner check failed on more than hold; see $$log"; exit 1; fi; \
	    repairs="$$repairs $$session"; \
	  done; \
	  if [ $$pass -ge $(ECO_HOLD_PASSES) ]; then echo "eco: hold still fails after $(ECO_HOLD_PASSES) further repair passes"; exit 1; fi; \
	  pass=$$((pass + 1)); input=$(RESULTS)/5_3_eco_routed.odb; \
	  for session in $(ECO_CHECKS); do \
	    case " $$repairs " in *" $$session "*) ;; *) continue;; esac; \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    stem=5_3_eco_hold_$${pass}_$${mode}_$$corner; output=$(RESULTS)/$$stem.odb; record=$(REPORTS)/$$stem.txt; \
	    spef=$${input%.odb}.spef; \
	    if [ ! -f $$spef ] || [ $$spef -ot $$input ]; then \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=$${stem}_extract \
	        GIM_EXTRACT_IN=$$input GIM_EXTRACT_OUT=$$spef || exit 1; fi; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$$stem \
	      GIM_ECO_IN=$$input GIM_ECO_OUT=$$output GIM_ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      GIM_ECO_CORNER=$$corner GIM_ECO_RECORD=$$record GIM_ECO_RECORDS="$$records" \
	      GIM_ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)' GIM_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	      GIM_ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) GIM_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) || exit 1; \
	    input=$$output; records="$$records $$record"; \
	  done; \
	done
	mv $(RESULTS)/5_3_eco_routed.spef $(RESULTS)/5_3_eco.spef
	mv $(RESULTS)/5_3_eco_routed.odb $@

# cells of every module, from a synthesis that keeps the hierarchy
synth-count:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(WORK) FLOW_VARIANT=count NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
		SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	tclsh flow/count.tcl $(WORK)/reports/asap7/gim_proxy/count/synth_stat.txt

# timing and size of a placed database in both modes, and its picture for runs/
REPORT_STAGE ?= 3_place
report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl GIM_REPORT_ODB=$(RESULTS)/$(REPORT_STAGE).odb \
		GIM_SDC=$(CURDIR)/constraints/func.sdc RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl GIM_REPORT_ODB=$(RESULTS)/$(REPORT_STAGE).odb \
		GIM_SDC=$(CURDIR)/constraints/shift.sdc RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_shift

PICTURE ?= $(WORK)/$(REPORT_STAGE).png
picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl GIM_PICTURE_ODB=$(RESULTS)/$(REPORT_STAGE).odb \
		GIM_PICTURE_BOXES=$(WORK)/$(REPORT_STAGE).boxes
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture.py $(WORK)/$(REPORT_STAGE).boxes $(PICTURE)

# checks on the placed design
flow-checks: gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl GIM_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
		GIM_SDC=$(CURDIR)/constraints/func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl GIM_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
		GIM_SDC=$(CURDIR)/constraints/shift.sdc

check-floorplan: gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		GIM_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb GIM_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb

# The check must fail on a damaged copy of the placed database, and name
# each fault that the case plants.
test-check-floorplan: gp
	mkdir -p $(WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_faults.tcl \
		GIM_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb GIM_CASE_ODB=$(WORK)/cases/floorplan_faults.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		GIM_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb GIM_PLACED_ODB=$(WORK)/cases/floorplan_faults.odb \
		> $(WORK)/cases/floorplan_faults.log 2>&1
	grep -q "FAIL  macro pins face" $(WORK)/cases/floorplan_faults.log
	grep -q "FAIL  .* pins on their planned edges" $(WORK)/cases/floorplan_faults.log
	grep -q "FAIL  .* plain flops" $(WORK)/cases/floorplan_faults.log
	grep -q "FAIL  .* every channel mouth covered" $(WORK)/cases/floorplan_faults.log
	grep -q "FAIL  .* scan chains end at scan_out" $(WORK)/cases/floorplan_faults.log
	@echo "check_floorplan fails on the damaged database as it should"

# shift a pattern through every stitched chain
SCAN_STAGE ?= 3_3_place_gp
scan-shift: gp
	scripts/scan_shift.sh $(RESULTS)/$(SCAN_STAGE).odb $(RESULTS)/scan_chains.txt $(WORK)/scan_shift

# the shift simulation must fail on a netlist with one chain link cut
test-scan-shift: gp
	mkdir -p $(WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_cut_link.tcl GIM_SCAN_ODB=$(RESULTS)/$(SCAN_STAGE).odb \
		GIM_CASE_NETLIST=$(WORK)/cases/scan_cut_link.v
	! scripts/scan_shift.sh $(WORK)/cases/scan_cut_link.v $(RESULTS)/scan_chains.txt $(WORK)/cases/scan_cut_link \
		> $(WORK)/cases/scan_cut_link.log 2>&1
	grep -q "FAIL  chain 5:" $(WORK)/cases/scan_cut_link.log
	@echo "scan_shift.sh fails on a cut chain as it should"

# the project's bench on the routed netlist, standing in for sign-off's
# gatesim (README, section Open items)
GATE_STAGE ?= 6_final
gate-bench:
	scripts/gate_bench.sh $(RESULTS)/$(GATE_STAGE).v $(WORK)/gate_bench

# the gate bench must fail on a netlist whose buffer on hreq_data[5] inverts
test-gate-bench:
	mkdir -p $(WORK)/cases
	python3 tests/cases/gate_port_invert.py $(RESULTS)/$(GATE_STAGE).v $(WORK)/cases/gate_port_invert.v
	! scripts/gate_bench.sh $(WORK)/cases/gate_port_invert.v $(WORK)/cases/gate_port_invert \
		> $(WORK)/cases/gate_port_invert.log 2>&1
	grep -q "^FAIL  +test=" $(WORK)/cases/gate_port_invert.log
	@echo "gate_bench.sh fails on a netlist with an inverted port bit, as it should"

# insertion delay and skew of every tree, one session per corner and mode
CLOCK_STAGE ?= 4_cts
clock-check:
	status=0; for corner in slow typical fast; do for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_check.tcl GIM_CLOCK_ODB=$(RESULTS)/$(CLOCK_STAGE).odb \
	    GIM_CLOCK_SDC=$(CURDIR)/constraints/$$mode.sdc GIM_CLOCK_CORNER=$$corner \
	    GIM_CLOCK_SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/gim_proxy_$$(echo $$corner | sed 's/slow/ss/;s/typical/tt/;s/fast/ff/').spef) \
	    || status=1; done; done; exit $$status

# the clock check must fail on a tree with a delay on one branch
test-clock-check:
	mkdir -p $(WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_delay_branch.tcl GIM_CLOCK_ODB=$(RESULTS)/$(CLOCK_STAGE).odb \
		GIM_CASE_ODB=$(WORK)/cases/clock_delay_branch.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_check.tcl GIM_CLOCK_ODB=$(WORK)/cases/clock_delay_branch.odb \
		GIM_CLOCK_SDC=$(CURDIR)/constraints/func.sdc GIM_CLOCK_CORNER=fast > $(WORK)/cases/clock_delay_branch.log 2>&1
	grep -q "FAIL  hclk skew" $(WORK)/cases/clock_delay_branch.log
	@echo "clock_check.tcl fails on a delayed branch as it should"

# share of SLVT cells, fill, tap, tie, decap and macros left out
SLVT_STAGE ?= 6_final
slvt-share:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl GIM_SLVT_ODB=$(RESULTS)/$(SLVT_STAGE).odb

# the share check must fail on a copy with logic cells swapped to their SLVT twins
test-slvt-share:
	mkdir -p $(WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/slvt_swap.tcl GIM_SLVT_ODB=$(RESULTS)/$(SLVT_STAGE).odb \
		GIM_CASE_ODB=$(WORK)/cases/slvt_swap.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl GIM_SLVT_ODB=$(WORK)/cases/slvt_swap.odb \
		> $(WORK)/cases/slvt_swap.log 2>&1
	grep -q "FAIL  SLVT share" $(WORK)/cases/slvt_swap.log
	@echo "slvt_share.tcl fails on a copy with too many SLVT cells, as it should"

# every crossing and exception, one session per corner and mode
CROSSINGS_STAGE ?= 6_final
crossings:
	mkdir -p $(WORK)/crossings
	status=0; for corner in slow typical fast; do for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/crossings.tcl GIM_CROSSINGS_ODB=$(RESULTS)/$(CROSSINGS_STAGE).odb \
	    GIM_CROSSINGS_SDC=$(CURDIR)/constraints/$$mode.sdc GIM_CROSSINGS_CORNER=$$corner \
	    GIM_CROSSINGS_SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/gim_proxy_$$(echo $$corner | sed 's/slow/ss/;s/typical/tt/;s/fast/ff/').spef) \
	    GIM_CROSSINGS_REPORT=$(WORK)/crossings/$${mode}_$$corner.txt || status=1; done; done; exit $$status

# the report must fail on constraints with a cut crossing window and clock groups without a reason
test-crossings:
	mkdir -p $(WORK)/cases
	tclsh tests/cases/crossing_faults.tcl constraints/func.sdc $(WORK)/cases/crossing_faults/func.sdc
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/crossings.tcl GIM_CROSSINGS_ODB=$(RESULTS)/$(CROSSINGS_STAGE).odb \
		GIM_CROSSINGS_SDC=$(WORK)/cases/crossing_faults/func.sdc GIM_CROSSINGS_CORNER=slow \
		GIM_CROSSINGS_REPORT=$(WORK)/cases/crossing_faults.txt > $(WORK)/cases/crossing_faults.log 2>&1
	grep -q "FAIL  lclk -> hclk setup slack -" $(WORK)/cases/crossing_faults.log
	grep -q "FAIL  lclk <-> qclk has no timed path" $(WORK)/cases/crossing_faults.log
	grep -q "FAIL  line [0-9]* set_clock_groups has no reason" $(WORK)/cases/crossing_faults.log
	@echo "crossings.tcl fails on the damaged constraints as it should"

# hand-off views, one session for each corner and mode of the timing model
VIEWS_STAGE ?= 6_final
VIEWS = $(CURDIR)/build/views
VIEWS_WORK = $(WORK)/views
VIEWS_CORNERS = SS TT FF
VIEWS_CORES = 4
VIEWS_RUN = $(ORFS_AT) NUM_CORES=$(VIEWS_CORES) run GIM_VIEWS_WORK=$(VIEWS_WORK) GIM_VIEWS_ODB=$(RESULTS)/$(VIEWS_STAGE).odb
views:
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	for mode in func shift; do \
	  sed '/^set_driving_cell/d' constraints/$$mode.sdc > $(VIEWS_WORK)/$$mode.sdc; \
	  ! grep -q set_driving_cell $(VIEWS_WORK)/$$mode.sdc || exit 1; done
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_layout.tcl GIM_VIEWS_OUT=$(VIEWS) RUN_LOG_NAME_STEM=views_layout
	for corner in $(VIEWS_CORNERS); do for mode in func shift; do \
	  low=$$(echo $$corner | tr A-Z a-z); spef=$(VIEWS)/gim_proxy_$$low.spef; [ -f $$spef ] || spef=; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views.tcl GIM_VIEWS_CORNER=$$corner \
	    GIM_VIEWS_SDC=$(VIEWS_WORK)/$$mode.sdc GIM_VIEWS_SPEF=$$spef \
	    GIM_VIEWS_OUT=$(VIEWS)/gim_proxy_$${mode}_$$low.lib GIM_VIEWS_CONTEXT=$(VIEWS)/gim_proxy_$${mode}_model.sdc \
	    RUN_LOG_NAME_STEM=views_$${mode}_$$low || exit 1; done; done
	for mode in func shift; do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views.tcl GIM_VIEWS_CORNER=SS \
	    GIM_VIEWS_SDC=$(CURDIR)/constraints/$$mode.sdc GIM_VIEWS_SPEF=$(VIEWS)/gim_proxy_ss.spef \
	    GIM_VIEWS_OUT=$(VIEWS)/gim_proxy_$$mode.sdc RUN_LOG_NAME_STEM=views_$$mode || exit 1; done
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/gim_proxy_scan_chains.txt
	cp $(RESULTS)/$(VIEWS_STAGE).gds $(VIEWS)/gim_proxy.gds

# The models against the flat netlist with each corner's SPEF, at SS and FF,
# in functional and shift mode. Every model is read with the abstract, and
# TT is read without a comparison. A pattern is then shifted through every
# chain of the hand-off netlist.
CHECK_CORNERS = SS FF
views-check:
	mkdir -p $(VIEWS_WORK)/check
	rm -f $(VIEWS_WORK)/check/*.figures
	status=0; for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	  low=$$(echo $$corner | tr A-Z a-z); \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl GIM_CHECK_ROLE=flat GIM_VIEWS_CORNER=$$corner \
	    GIM_CHECK_NETLIST=$(VIEWS)/gim_proxy.v GIM_CHECK_SPEF=$(VIEWS)/gim_proxy_$$low.spef \
	    GIM_CHECK_SDC=$(VIEWS)/gim_proxy_$$mode.sdc GIM_CHECK_FIGURES=$(VIEWS_WORK)/check/$${mode}_$$low.figures \
	    RUN_LOG_NAME_STEM=views_check_flat_$${mode}_$$low || status=1; done; done; \
	for corner in $(VIEWS_CORNERS); do for mode in func shift; do \
	  low=$$(echo $$corner | tr A-Z a-z); \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl GIM_CHECK_ROLE=model GIM_VIEWS_CORNER=$$corner \
	    GIM_CHECK_LEF=$(VIEWS)/gim_proxy.lef GIM_CHECK_MODEL=$(VIEWS)/gim_proxy_$${mode}_$$low.lib \
	    GIM_CHECK_CONTEXT=$$([ -f $(VIEWS)/gim_proxy_$${mode}_model.sdc ] && echo $(VIEWS)/gim_proxy_$${mode}_model.sdc) \
	    GIM_CHECK_FIGURES=$(VIEWS_WORK)/check/$${mode}_$$low.figures \
	    RUN_LOG_NAME_STEM=views_check_model_$${mode}_$$low || status=1; done; done; \
	scripts/scan_shift.sh $(VIEWS)/gim_proxy.v $(VIEWS)/gim_proxy_scan_chains.txt $(VIEWS_WORK)/scan_shift || status=1; \
	exit $$status

# the check must fail on a model whose setup arc on hcpl_valid[0] is 30 ps looser
test-views-check:
	mkdir -p $(WORK)/cases
	python3 tests/cases/model_arc_edit.py $(VIEWS)/gim_proxy_func_ss.lib $(WORK)/cases/model_arc_edit.lib
	! $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl GIM_CHECK_ROLE=model GIM_VIEWS_CORNER=SS \
		GIM_CHECK_LEF=$(VIEWS)/gim_proxy.lef GIM_CHECK_MODEL=$(WORK)/cases/model_arc_edit.lib \
		GIM_CHECK_CONTEXT=$(VIEWS)/gim_proxy_func_model.sdc GIM_CHECK_FIGURES=$(VIEWS_WORK)/check/func_ss.figures \
		RUN_LOG_NAME_STEM=views_check_model_arc_edit > $(WORK)/cases/model_arc_edit.log 2>&1
	grep -q "^FAIL  hcpl_valid\[0\] setup" $(WORK)/cases/model_arc_edit.log
	@echo "views_check.tcl fails on a model with one arc edited, as it should"

# sign-off's constraint and tap checks on the placed database
early: gp
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/early --early $(RESULTS)/3_3_place_gp.odb

# The whole sign-off from a clean checkout: the flow to GDS, the views, then
# the signoff command and, beside it, the project's own checks on the routed
# block with the views' parasitics. Every check runs, and the target fails
# if any did.
FINAL_CHECKS = clock-check test-clock-check slvt-share test-slvt-share crossings test-crossings \
	scan-shift test-scan-shift four-state four-state-netlist test-four-state gate-bench test-gate-bench \
	views-check test-views-check
signoff: final
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) > $(WORK)/signoff_run.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) CLOCK_STAGE=6_final SLVT_STAGE=6_final \
		CROSSINGS_STAGE=6_final SCAN_STAGE=6_final SPEF_DIR=$(CURDIR)/build/views || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(WORK)/signoff_run.log; \
	exit $$status

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory flow-checks check-floorplan test-check-floorplan early

FORCE:

clean-flow:
	rm -rf $(WORK)
