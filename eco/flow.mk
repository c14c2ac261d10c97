# Functional ECO flow on release 1.0's final database
ECO_VARIANT = functional_eco
ECO_RESULTS = $(WORK)/results/asap7/gim_proxy/$(ECO_VARIANT)
BASE_RESULTS = $(WORK)/results/asap7/gim_proxy/base
ECO_RTL ?= $(ECO_BUILD)/rtl
ECO_SOURCES ?= $(ECO_BUILD)/sources.done
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-database eco-synth

# release 1.0, built only where it is missing
$(BASE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory final FLOW_VARIANT=base

# patched RTL with release 1.0's synthesis settings
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# The copies under build/eco are written again whenever any patch changes,
# so synthesis follows the RTL and its patch alone.
$(ECO_RESULTS)/1_2_yosys.v: $(wildcard rtl/*.v) $(wildcard eco/rtl.patch) | $(ECO_SOURCES)
	$(ECO_ORFS) VERILOG_FILES="$$(echo $(ECO_RTL)/*.v)" synth

# registers added, removed and changed, and the plan of the new cones
ECO_OBJECTS = $(WORK)/objects/asap7/gim_proxy/$(ECO_VARIANT)
ECO_NETLIST_JSON = FLOW_HOME=$(FLOW_HOME) yosys -q -c $(CURDIR)/eco/netlist_json.tcl

$(ECO_RESULTS)/eco_registers.txt $(ECO_RESULTS)/eco_plan.txt &: $(BASE_RESULTS)/6_final.odb \
    $(ECO_RESULTS)/1_2_yosys.v eco/cones.py eco/netlist_json.tcl
	mkdir -p $(ECO_OBJECTS)
	GIM_JSON_NETLIST=$(BASE_RESULTS)/1_2_yosys.v GIM_JSON_OUT=$(ECO_OBJECTS)/release.json $(ECO_NETLIST_JSON)
	GIM_JSON_NETLIST=$(ECO_RESULTS)/1_2_yosys.v GIM_JSON_OUT=$(ECO_OBJECTS)/patched.json $(ECO_NETLIST_JSON)
	python3 eco/cones.py $(ECO_OBJECTS)/release.json $(ECO_OBJECTS)/patched.json \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --work $(ECO_OBJECTS)/proof \
	  --registers $(ECO_RESULTS)/eco_registers.txt --plan $(ECO_RESULTS)/eco_plan.txt

# the new cones in release 1.0's database, fill cells taken out
$(ECO_RESULTS)/5_1_eco_netlist.odb: $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_plan.txt eco/netlist.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/netlist.tcl RUN_LOG_NAME_STEM=5_1_eco_netlist \
	  GIM_ECO_IN=$< GIM_ECO_OUT=$@ GIM_ECO_PLAN=$(ECO_RESULTS)/eco_plan.txt GIM_ECO_NETS=$(@:.odb=.nets) GIM_ECO_CELLS=$(@:.odb=.cells) \
	  GIM_ECO_CHAINS_IN=$(BASE_RESULTS)/scan_chains.txt GIM_ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt

# buffers, sizes and setup of the new cones on the placement's estimate
$(ECO_RESULTS)/5_1_eco_repair.odb: $(ECO_RESULTS)/5_1_eco_netlist.odb eco/repair.tcl constraints/func.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=5_1_eco_repair \
	  GIM_ECO_IN=$< GIM_ECO_OUT=$@ GIM_ECO_CELLS=$(<:.odb=.cells) GIM_ECO_CELLS_OUT=$(@:.odb=.cells) \
	  GIM_ECO_SDC=$(CURDIR)/constraints/func.sdc GIM_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# new cells legalized beside their fan-in, every other cell held
$(ECO_RESULTS)/5_1_eco_place.odb: $(ECO_RESULTS)/5_1_eco_repair.odb eco/place.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/place.tcl RUN_LOG_NAME_STEM=5_1_eco_place \
	  GIM_ECO_IN=$< GIM_ECO_OUT=$@ GIM_ECO_CELLS=$(<:.odb=.cells) GIM_ECO_NETS=$(@:.odb=.nets)

# new flops on leaves of their own clock, margin in ps below the tree's insertion
ECO_CLOCK_MARGIN = 10
$(ECO_RESULTS)/5_1_eco_clock.odb: $(ECO_RESULTS)/5_1_eco_place.odb eco/clock.tcl constraints/func.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clock.tcl RUN_LOG_NAME_STEM=5_1_eco_clock \
	  GIM_ECO_IN=$< GIM_ECO_OUT=$@ GIM_ECO_PLAN=$(ECO_RESULTS)/eco_plan.txt \
	  GIM_ECO_CELLS=$(ECO_RESULTS)/5_1_eco_repair.cells GIM_ECO_NETS=$(@:.odb=.nets) \
	  GIM_ECO_SDC=$(CURDIR)/constraints/func.sdc GIM_ECO_CLOCK_MARGIN=$(ECO_CLOCK_MARGIN)

# touched nets opened and routed globally
$(ECO_RESULTS)/5_1_eco_open.odb: $(ECO_RESULTS)/5_1_eco_clock.odb eco/route.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=5_1_eco_open \
	  GIM_ECO_IN=$< GIM_ECO_OUT=$@ GIM_ECO_CELLS=$(ECO_RESULTS)/5_1_eco_repair.cells \
	  GIM_ECO_NETS="$(foreach stage,netlist place clock,$(ECO_RESULTS)/5_1_eco_$(stage).nets)"

# The router holds the whole block, about 30 GB at six threads, on a
# machine that others share, so each route waits for that much memory.
ECO_ROUTE_MEMORY = 35
ECO_WAIT_MEMORY = until [ $$(free -g | awk '/^Mem:/ {print $$7}') -ge $(ECO_ROUTE_MEMORY) ]; do \
	  echo "eco: waiting for $(ECO_ROUTE_MEMORY) GB of free memory"; sleep 60; done

# detailed route of the touched nets in rounds, the other wires held, as
# release 1.0's ECO routes
$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_1_eco_open.odb flow/eco_route.tcl flow/eco_wires.tcl
	input=$<; release=; round=1; \
	while true; do \
	  $(ECO_WAIT_MEMORY); \
	  output=$(ECO_RESULTS)/5_1_eco_route_$$round.odb; \
	  $(ORFS_AT) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_1_eco_route_$$round GIM_ECO_IN=$$input GIM_ECO_OUT=$$output GIM_ECO_RELEASE=$$release || exit 1; \
	  test -f $${output%.odb}.release || break; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "eco: violations left after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	  release=$${output%.odb}.release; input=$$output; round=$$((round + 1)); \
	done; \
	cp -p $$output $@; cp -p $${output%.odb}.spef $(@:.odb=.spef)

# Setup and hold repair, route, fill and the final steps by release 1.0's
# rules on the variant. The platform's final steps read 5_route.odb and its
# constraints, and are kept from rebuilding them from the earlier stages.
ECO_REPAIR_SOURCES = flow/eco.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/eco_vt.tcl flow/extract.tcl \
	flow/eco_fill.tcl flow/eco_release.txt constraints/func.sdc constraints/shift.sdc
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_2_route.odb $(ECO_REPAIR_SOURCES) eco/release.tcl
	$(ECO_WAIT_MEMORY)
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) $(ECO_RESULTS)/5_4_eco_fill.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/release.tcl RUN_LOG_NAME_STEM=5_4_eco_release \
	  GIM_ECO_IN=$(ECO_RESULTS)/5_4_eco_fill.odb GIM_ECO_OUT=$(ECO_RESULTS)/5_route.odb
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_RESULTS)/6_* $(WORK)/logs/asap7/gim_proxy/$(ECO_VARIANT)/6_*
	$(ECO_ORFS) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc finish

eco-database: $(ECO_RESULTS)/6_final.odb
