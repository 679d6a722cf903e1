# Hand-off views and their checks

# Write the manufacturability-rule report of the final database beside the other views. The report lists
# every exception and stands as written; make manufacturability-rules is the check that fails on one.
RULES_VIEW := $(HANDOFF)/$(TOP)_manufacturability.rpt
views: $(RULES_VIEW)
$(RULES_VIEW): $(FINAL).odb checks/manufacturability_rules.tcl
	@mkdir -p $(@D) $(FLOW)/logs
	@echo "views: manufacturability rules"
	@STAGE_IN=$< RULES_REPORT=$@ $(ROUTE) -log $(FLOW)/logs/views_rules.log checks/manufacturability_rules.tcl > /dev/null || true
	@tail -1 $@ | grep -qE '^[0-9]+ exceptions$$' || { echo "views: the rule report is incomplete"; rm -f $@; exit 1; }
	@grep -E '^rules: [a-z0-9 ]+:' $(FLOW)/logs/views_rules.log | sed 's/^rules: /views: rules: /'

# Views that the loading checks read. Name another file on the command line to judge a changed copy, for
# example make views-check-abstract VIEW_LEF=FILE.
VIEW_LEF ?= $(HANDOFF)/$(TOP).lef
VIEW_GDS ?= $(HANDOFF)/$(TOP).gds
VIEW_NETLIST ?= $(HANDOFF)/$(TOP).v
VIEW_LIB_DIR ?= $(HANDOFF)
VIEW_SDC_DIR ?= $(HANDOFF)
VIEW_MODES := func shift
VIEWS_CHECK := $(BUILD)/checks/views
# The model's port slacks must come within this of the layout's
VIEW_TOLERANCE_NS := 0.05
VIEW_CHECKS := views-check-abstract views-check-timing views-check-netlist

.PHONY: views-check $(VIEW_CHECKS) views-check-faults clock-insertion pin-table

# Load every view as the chip would and judge it against the layout, and fail if any check fails
views-check: views
	@failed=0; \
	for check in $(VIEW_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "views check: $$(($(words $(VIEW_CHECKS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Lay the abstract over the GDS: outline, pins, obstructions against drawn metal, keep-out, reserved tracks
views-check-abstract:
	@mkdir -p $(VIEWS_CHECK)
	@test -f $(VIEW_LEF) -a -f $(VIEW_GDS) || { echo "abstract check: no '$(VIEW_LEF)' or '$(VIEW_GDS)'"; exit 1; }
	@GDS_IN=$(VIEW_GDS) LEF_IN=$(VIEW_LEF) TECH_LEF=$(TECH_LEF) LAYER_TECH=$(LAYER_TECH) \
	    REPORT=$(VIEWS_CHECK)/abstract.rpt python3 checks/abstract_view.py

# Time the layout and a top around the block's timing model in each mode and corner, compare their port
# slacks, and hold the layout's worst slacks to the sign-off record
views-check-timing:
	@mkdir -p $(VIEWS_CHECK)/timing
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(CORNERS); do \
	        run=$${mode}_$$corner; \
	        MODE=$$mode CORNER=$$corner LIB_CORNER=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib STAGE_IN=$(FINAL).def \
	            SDC_IN=$(VIEW_SDC_DIR)/$(TOP)_$$mode.sdc SPEF_IN=$(HANDOFF)/$(TOP)_$$corner.spef \
	            RESULTS=$(VIEWS_CHECK)/timing/layout_$$run.txt $(TIMING_VIEWS) -log $(VIEWS_CHECK)/timing/layout_$$run.log \
	            checks/timing_layout.tcl > /dev/null || { echo "timing: layout $$run failed"; failed=1; continue; }; \
	        grep -E '^timing: worst' $(VIEWS_CHECK)/timing/layout_$$run.log | sed "s/^timing: /timing: $$run: /"; \
	        for compare in plain derated; do \
	            MODE=$$mode CORNER=$$corner COMPARE=$$compare LIB_CORNER=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	                LIB_MODEL=$(VIEW_LIB_DIR)/$(TOP)_$$corner.lib SDC_IN=$(VIEW_SDC_DIR)/$(TOP)_$$mode.sdc \
	                LAYOUT_RESULTS=$(VIEWS_CHECK)/timing/layout_$$run.txt RESULTS=$(VIEWS_CHECK)/timing/model_$${run}_$$compare.txt \
	                WORK_DIR=$(VIEWS_CHECK)/timing TOLERANCE_NS=$(VIEW_TOLERANCE_NS) \
	                sta -no_init -no_splash -exit checks/timing_model.tcl > $(VIEWS_CHECK)/timing/model_$${run}_$$compare.log 2>&1 || failed=1; \
	            grep -E '^timing: (every|[0-9]+ port)' $(VIEWS_CHECK)/timing/model_$${run}_$$compare.log | \
	                sed "s/^timing: /timing: $$run, $$compare layout: /" || { tail -3 $(VIEWS_CHECK)/timing/model_$${run}_$$compare.log; failed=1; }; \
	        done; \
	    done; \
	done; \
	python3 checks/timing_summary.py $(VIEWS_CHECK)/timing runs/signoff.csv $(TOP) || failed=1; \
	test $$failed -eq 0

# Prove the hand-off netlist equal to the RTL, as the flow proves the placed netlist
views-check-netlist:
	@test -f $(VIEW_NETLIST) || { echo "netlist check: no '$(VIEW_NETLIST)'"; exit 1; }
	$(EQUIVALENCE_CHECK) $(TOP) $(VIEW_NETLIST) $(FLOW)/synth/rtl.f $(FLOW)/synth/stages $(VIEWS_CHECK)/equivalence

# Measure clock insertion delay and skew at each clock port and at the port registers, at ss and ff, on the
# final layout with its parasitics
INSERTION_CORNERS := ss_100C_1v60 ff_n40C_1v95
clock-insertion: $(FINAL).odb $(INSERTION_CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) $(HANDOFF)/$(TOP)_func.sdc
	@mkdir -p $(CHECKS)/clocks
	@printf '%-12s %-8s %-8s %6s %8s %8s %8s %8s %8s %8s\n' corner clock group pins mean least greatest skew early late \
	    > $(CHECKS)/clocks/insertion.txt
	@for corner in $(INSERTION_CORNERS); do \
	    CORNER=$$corner LIB_CORNER=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib STAGE_IN=$(FINAL).def \
	        SDC_IN=$(HANDOFF)/$(TOP)_func.sdc SPEF_IN=$(HANDOFF)/$(TOP)_$$corner.spef TABLE=$(CHECKS)/clocks/$$corner.txt \
	        $(TIMING_VIEWS) -log $(CHECKS)/clocks/$$corner.log checks/clock_insertion.tcl > /dev/null || \
	        { grep -E '^(clock insertion|Error)' $(CHECKS)/clocks/$$corner.log; exit 1; }; \
	    cat $(CHECKS)/clocks/$$corner.txt >> $(CHECKS)/clocks/insertion.txt; \
	done
	@sed 's/^/clock insertion: /' $(CHECKS)/clocks/insertion.txt

# Judge damaged copies of the views: an obstruction on a reserved track, a moved pin, a longer setup arc
# and a changed gate. Each check must fail on its copy and name the damage, and the target fails if one
# does not. A netlist check that ends without a verdict counts as missed, not as caught.
FAULTS := $(VIEWS_CHECK)/faults
views-check-faults: views
	@python3 checks/view_faults.py --lef $(HANDOFF)/$(TOP).lef --lib-dir $(HANDOFF) --netlist $(HANDOFF)/$(TOP).v \
	    --top $(TOP) --corners "$(CORNERS)" --out $(FAULTS)
	@missed=0; \
	echo "faults: abstract with an obstruction on a reserved track"; \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-abstract VIEW_LEF=$(FAULTS)/track.lef \
	    VIEWS_CHECK=$(FAULTS)/track > $(FAULTS)/track.log 2>&1 && \
	    grep -qF "$$(cat $(FAULTS)/track.txt)" $(FAULTS)/track/abstract.rpt || missed=$$((missed + 1)); \
	grep -E 'reserved met4 tracks free|obstructions on' $(FAULTS)/track.log; \
	echo "faults: abstract with a moved pin"; \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-abstract VIEW_LEF=$(FAULTS)/pin.lef \
	    VIEWS_CHECK=$(FAULTS)/pin > $(FAULTS)/pin.log 2>&1 && grep -q '^abstract check: pins: FAIL' $(FAULTS)/pin.log || \
	    missed=$$((missed + 1)); \
	grep -A2 '^abstract check: pins' $(FAULTS)/pin.log; \
	echo "faults: timing models with a longer setup arc"; \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-timing VIEW_LIB_DIR=$(FAULTS)/lib \
	    VIEW_MODES=func VIEWS_CHECK=$(FAULTS)/timing > $(FAULTS)/timing.log 2>&1 && \
	    grep -qE '^s_axis_in +max .* OFF$$' $(FAULTS)/timing/timing/model_func_ss_100C_1v60_plain.txt || missed=$$((missed + 1)); \
	grep -hE '^s_axis_in +max' $(FAULTS)/timing/timing/model_func_*_plain.txt; \
	echo "faults: netlist with a changed gate"; \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-netlist VIEW_NETLIST=$(FAULTS)/netlist.v \
	    VIEWS_CHECK=$(FAULTS)/netlist > $(FAULTS)/netlist.log 2>&1 && grep -q '^equivalence: not equal' $(FAULTS)/netlist.log || \
	    missed=$$((missed + 1)); \
	grep -E '^equivalence: (equal|not equal|undecided)' $(FAULTS)/netlist.log; \
	echo "faults: $$missed of 4 damaged views passed their check"; \
	test $$missed -eq 0

# Write the pin table of the integration document from the abstract
PIN_TABLE_SOURCE ?= the build of $(shell git rev-parse --short HEAD 2>/dev/null)
pin-table: $(HANDOFF)/$(TOP).lef
	python3 checks/pin_table.py $< --doc doc/integration.rst --source "$(PIN_TABLE_SOURCE)"
