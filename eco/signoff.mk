# Sign-off of the functional ECO
# The ECO's database stands in the flow variant functional_eco. The views
# and the project's own checks of make signoff run on it with the Makefile's
# rules, and the checks that need the patched sources run from the copies
# under build/eco.
ECO_VARIANT = functional_eco
ECO_RESULTS = $(WORK)/results/asap7/gim_proxy/$(ECO_VARIANT)
ECO_CONFIG = signoff/gim_proxy_eco.toml
ECO_VIEWS = $(CURDIR)/build/views-eco
ECO_WORK = $(WORK)/eco_checks
ECO_AT = FLOW_VARIANT=$(ECO_VARIANT) VIEWS=$(ECO_VIEWS) VIEWS_WORK=$(WORK)/views-eco

.PHONY: eco-views eco-signoff eco-scan-shift test-eco-scan-shift eco-four-state eco-four-state-netlist
.PHONY: test-eco-four-state eco-gate-bench test-eco-gate-bench

eco-views: eco-database
	$(MAKE) --no-print-directory views $(ECO_AT)

# shift a pattern through every chain of the ECO's netlist
eco-scan-shift:
	scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt $(ECO_WORK)/scan_shift

test-eco-scan-shift:
	mkdir -p $(ECO_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_cut_link.tcl \
		GIM_SCAN_ODB=$(ECO_RESULTS)/6_final.odb GIM_CASE_NETLIST=$(ECO_WORK)/cases/scan_cut_link.v
	! scripts/scan_shift.sh $(ECO_WORK)/cases/scan_cut_link.v $(ECO_RESULTS)/scan_chains.txt $(ECO_WORK)/cases/scan_cut_link \
		> $(ECO_WORK)/cases/scan_cut_link.log 2>&1
	grep -q "FAIL  chain 5:" $(ECO_WORK)/cases/scan_cut_link.log
	@echo "scan_shift.sh fails on a cut chain of the ECO's netlist as it should"

# four-state simulation of the patched RTL and of the ECO's netlist
eco-four-state: eco-sources
	cd $(ECO_BUILD) && scripts/four_state.sh rtl/gim_clkgen.v $(ECO_WORK)/four_state/rtl

eco-four-state-netlist: eco-sources
	$(ECO_BUILD)/scripts/four_state.sh --netlist $(ECO_RESULTS)/6_final.v $(ECO_WORK)/four_state/netlist

test-eco-four-state: eco-sources
	mkdir -p $(ECO_WORK)/four_state
	! (cd $(ECO_BUILD) && scripts/four_state.sh $(CURDIR)/tests/cases/gim_clkgen_qclk_late.v \
		$(ECO_WORK)/four_state/qclk_late) > $(ECO_WORK)/four_state/qclk_late.txt
	grep -q "qclk rose on an lclk edge on which hclk did not" $(ECO_WORK)/four_state/qclk_late/sim.log
	@echo "four_state.sh fails on the patched RTL with a divider whose qclk rises late, as it should"

# the patched bench on the ECO's netlist
eco-gate-bench: eco-sources
	$(ECO_BUILD)/scripts/gate_bench.sh $(ECO_RESULTS)/6_final.v $(ECO_WORK)/gate_bench

test-eco-gate-bench: eco-sources
	mkdir -p $(ECO_WORK)/cases
	python3 tests/cases/gate_port_invert.py $(ECO_RESULTS)/6_final.v $(ECO_WORK)/cases/gate_port_invert.v
	! $(ECO_BUILD)/scripts/gate_bench.sh $(ECO_WORK)/cases/gate_port_invert.v $(ECO_WORK)/cases/gate_port_invert \
		> $(ECO_WORK)/cases/gate_port_invert.log 2>&1
	grep -q "^FAIL  +test=" $(ECO_WORK)/cases/gate_port_invert.log
	@echo "gate_bench.sh fails on an ECO netlist with an inverted port bit, as it should"

# The ECO's sign-off from a clean checkout: release 1.0's flow, the ECO, its
# views, then the signoff command on the ECO's configuration and, beside it,
# every own check of make signoff on the ECO's database.
ECO_FINAL_CHECKS = clock-check test-clock-check slvt-share test-slvt-share crossings test-crossings \
	views-check test-views-check eco-scan-shift test-eco-scan-shift eco-four-state eco-four-state-netlist \
	test-eco-four-state eco-gate-bench test-eco-gate-bench
eco-signoff: eco-database eco-sources
	$(MAKE) --no-print-directory eco-views
	mkdir -p $(ECO_WORK)
	status=0; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) > $(ECO_WORK)/signoff_run.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory -k $(ECO_FINAL_CHECKS) $(ECO_AT) CLOCK_STAGE=6_final SLVT_STAGE=6_final \
		CROSSINGS_STAGE=6_final SPEF_DIR=$(ECO_VIEWS) || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(ECO_WORK)/signoff_run.log; \
	exit $$status
