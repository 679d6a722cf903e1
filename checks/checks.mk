# Own checks

# The database that the checks judge, with its netlist beside it. The including Makefile sets ROUTED_DB to its
# final routed stage before the include, and ROUTED_DB=FILE on the command line judges another database.
ROUTED_NETLIST ?= $(basename $(ROUTED_DB)).v
# Parasitics of the slow and fast corner for the SRAM hold check. Where none is given, the check extracts the
# routed wires itself, or else estimates them from placement, and says so.
ROUTED_SPEF_SLOW ?=
ROUTED_SPEF_FAST ?=
LIB_FAST ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CHECKS := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(SRAMS:%=tb/models/%.v)
OWN_CHECKS := manufacturability-rules sram-read-hold sram-pin-slew scan-shift reset-state

# Skews of clk_host behind clk_core in the scan shift runs, in ps. The tester's clocks are in phase. The other two
# runs put a quarter period between the trees, which a chain crosses only through a working lockup latch.
SCAN_SKEWS_PS := 0 10000 -10000

.PHONY: own-checks $(OWN_CHECKS) plant-fault

# Build the routed database, run every own check on it, and fail if any fails. Each check alone judges the
# database as it stands, so that a damaged copy is judged without a rebuild.
own-checks: $(ROUTED_DB) $(ROUTED_SPEF_SLOW) $(ROUTED_SPEF_FAST)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Report every exception to the three manufacturability rules
manufacturability-rules:
	@test -f "$(ROUTED_DB)" || { echo "rules: no database '$(ROUTED_DB)', set ROUTED_DB"; exit 1; }
	@mkdir -p $(CHECKS)/rules
	@STAGE_IN=$(ROUTED_DB) RULES_REPORT=$(CHECKS)/rules/manufacturability.rpt \
	    $(ROUTE) -log $(CHECKS)/rules/manufacturability.log checks/manufacturability_rules.tcl > /dev/null || \
	    { grep -E '^rules:' $(CHECKS)/rules/manufacturability.log; exit 1; }
	@grep -E '^rules:' $(CHECKS)/rules/manufacturability.log

# Hold the SRAM read data against its capture registers from the SRAM's rising edge, at each corner
sram-read-hold:
	@test -f "$(ROUTED_DB)" || { echo "sram hold: no database '$(ROUTED_DB)', set ROUTED_DB"; exit 1; }
	@mkdir -p $(CHECKS)/hold
	@failed=0; \
	for corner in slow fast; do \
	    library=$(LIB_SLOW); spef="$(ROUTED_SPEF_SLOW)"; \
	    if [ $$corner = fast ]; then library=$(LIB_FAST); spef="$(ROUTED_SPEF_FAST)"; fi; \
	    CORNER=$$corner LIB_CORNER=$$library STAGE_IN=$(ROUTED_DB) SPEF="$$spef" SDC_FILES="$(SDC_FUNC)" \
	        WORK_DIR=$(CHECKS)/hold $(ROUTE) -log $(CHECKS)/hold/$$corner.log checks/sram_read_hold.tcl > /dev/null || failed=1; \
	    grep -E '^(sram hold:|Error)' $(CHECKS)/hold/$$corner.log || failed=1; \
	done; \
	test $$failed -eq 0

# Hold every SRAM address, mask, select and clock pin to 80 ps of slew at the slow corner
sram-pin-slew:
	@test -f "$(ROUTED_DB)" || { echo "sram pin slew: no database '$(ROUTED_DB)', set ROUTED_DB"; exit 1; }
	@mkdir -p $(CHECKS)/pin_slew
	@status=0; \
	CORNER=slow LIB_CORNER=$(LIB_SLOW) STAGE_IN=$(ROUTED_DB) SPEF="$(ROUTED_SPEF_SLOW)" SDC_FILES="$(SDC_FUNC)" \
	    WORK_DIR=$(CHECKS)/pin_slew $(ROUTE) -log $(CHECKS)/pin_slew/slow.log checks/sram_pin_slew.tcl > /dev/null || status=1; \
	grep -E '^(sram pin slew:|Error)' $(CHECKS)/pin_slew/slow.log || status=1; \
	test $$status -eq 0

# Shift a random pattern through every scan chain of the netlist, with the chain lengths traced from it
scan-shift:
	@test -f "$(ROUTED_NETLIST)" || { echo "scan shift: no netlist '$(ROUTED_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS)/scan
	@printf '%s\n' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) $(ROUTED_NETLIST) \
	    checks/scan_shift_tb.sv > $(CHECKS)/scan/files.f
	@failed=0; \
	python3 checks/scan_chains.py $(ROUTED_NETLIST) --lef $(CELL_LEF) $(MACRO_LEFS) --report $(CHECKS)/scan/chains.txt \
	    --plusargs $(CHECKS)/scan/chains.args || failed=1; \
	for skew in $(SCAN_SKEWS_PS); do \
	    $(SIMULATE_NETLIST) $(CHECKS)/scan/files.f scan_shift_tb $(CHECKS)/scan/shift_$$skew.log \
	        $$(cat $(CHECKS)/scan/chains.args) +host_skew_ps=$$skew || failed=1; \
	    grep -E '^scan shift:' $(CHECKS)/scan/shift_$$skew.log | grep -v ' 0 mismatches, 0 unknown$$' || \
	        { tail -5 $(CHECKS)/scan/shift_$$skew.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# Reset the netlist from unknown and find no unknown control output or SRAM select afterwards
reset-state:
	@test -f "$(ROUTED_NETLIST)" || { echo "reset state: no netlist '$(ROUTED_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) $(ROUTED_NETLIST) \
	    checks/reset_state_tb.sv > $(CHECKS)/reset/files.f
	@failed=0; \
	$(SIMULATE_NETLIST) $(CHECKS)/reset/files.f reset_state_tb $(CHECKS)/reset/reset.log || failed=1; \
	grep -E '^reset state:' $(CHECKS)/reset/reset.log || { tail -5 $(CHECKS)/reset/reset.log; failed=1; }; \
	test $$failed -eq 0

# Plant a deliberate fault of tests/faults in the checked database or netlist: make plant-fault FAULT=NAME
plant-fault:
	@test -n "$(FAULT)" || { echo "plant-fault: name a fault with FAULT=NAME"; exit 1; }
	@mkdir -p $(CHECKS)
	@if [ -f tests/faults/$(FAULT).tcl ]; then \
	    STAGE_IN=$(ROUTED_DB) STAGE_OUT=$(ROUTED_DB) $(ROUTE) -log $(CHECKS)/fault.log tests/faults/$(FAULT).tcl > /dev/null; \
	    grep -E '^fault:' $(CHECKS)/fault.log; \
	else \
	    python3 tests/faults/$(FAULT).py $(ROUTED_NETLIST) $(ROUTED_NETLIST); \
	fi
