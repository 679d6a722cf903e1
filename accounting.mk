# Unit accounting

ACCOUNTING_BUILD ?= $(BUILD)/accounting
ACCOUNTING_UNITS := ingress mac_array mac_lane operand_bus read_stage recip_unit weight_unit loop_sequencer block_table \
    column_store entry_scaler back_substitution power_scaler lane_drain residual_format result_formatter result_reader
ACCOUNTING_NETLIST ?= $(ACCOUNTING_BUILD)/flow/1_synth.v
ACCOUNTING_PLACED ?= $(FLOW)/7_place.def
ACCOUNTING_ROUTED ?= $(FLOW)/9_groute.def
ACCOUNTING_ROUTING_LOG ?= $(FLOW)/logs/9_groute.log
ACCOUNTING_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
ACCOUNTING_REPORT ?= $(ACCOUNTING_BUILD)/unit_accounting.rst

# A flat netlist whose made-up cell names begin with their module's path, to cross-check the units (optional)
ACCOUNTING_GROUPED ?=

ACCOUNTING := flow/unit_accounting.py
ACCOUNTING_CASES := tests/cases

.PHONY: accounting accounting-selftest

# Synthesize with the units and the sequencer's submodules kept, in a build folder of its own
$(ACCOUNTING_BUILD)/flow/1_synth.v: $(RTL_FILES) $(SYNTHESIS_SCRIPT) FORCE
	$(MAKE) --no-print-directory BUILD=$(ACCOUNTING_BUILD) SYNTH_KEEP_HIERARCHY="$(ACCOUNTING_UNITS)" $@

# The global routing stage writes its DEF beside its database
$(FLOW)/9_groute.def: $(FLOW)/9_groute.odb

accounting: $(ACCOUNTING_NETLIST) $(ACCOUNTING_PLACED) $(ACCOUNTING_ROUTED)
	$(ACCOUNTING) --netlist $(ACCOUNTING_NETLIST) $(if $(ACCOUNTING_GROUPED),--grouped $(ACCOUNTING_GROUPED)) \
	    --liberty $(LIB_TYPICAL) --lef $(ACCOUNTING_LEFS) --placed $(ACCOUNTING_PLACED) \
	    --routed $(ACCOUNTING_ROUTED) --routing-log $(ACCOUNTING_ROUTING_LOG) --out $(ACCOUNTING_REPORT) \
	    | tee $(ACCOUNTING_BUILD)/unit_accounting.log

# Expect a netlist with a sequencer register that no function names to stop the accounting with status 1
accounting-selftest:
	@mkdir -p $(ACCOUNTING_BUILD)/selftest
	@status=0; \
	$(ACCOUNTING) --netlist $(ACCOUNTING_CASES)/accounting_unmatched.v --liberty $(LIB_TYPICAL) \
	    --lef $(ACCOUNTING_LEFS) --placed $(ACCOUNTING_PLACED) --routed $(ACCOUNTING_ROUTED) \
	    --routing-log $(ACCOUNTING_ROUTING_LOG) --out $(ACCOUNTING_BUILD)/selftest/unmatched.rst \
	    > $(ACCOUNTING_BUILD)/selftest/unmatched.log 2>&1 || status=$$?; \
	grep '^accounting: FAIL' $(ACCOUNTING_BUILD)/selftest/unmatched.log | sed 's/^/  /' || true; \
	if [ $$status -eq 1 ] && grep -q 'spare_count' $(ACCOUNTING_BUILD)/selftest/unmatched.log; then \
	    echo "accounting-selftest: ok, the unmatched register stops the accounting"; \
	else echo "accounting-selftest: FAILED, status $$status"; exit 1; fi
