# Routing census

CENSUS_BUILD ?= $(BUILD)/census
CENSUS_UNITS := ingress array_lane recip_unit weight_unit loop_sequencer result_formatter
CENSUS_NETLIST ?= $(CENSUS_BUILD)/flow/1_synth.v
CENSUS_FLOORPLAN ?= $(FLOW)/4_pdn.def
CENSUS_PLACED ?= $(FLOW)/7_place.def
CENSUS_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)

# Unit regions: a table given on the command line, else the densest tiles of each unit in the placed design.
# A floorplan with REGIONS overrides both.
CENSUS_REGIONS ?= $(CENSUS_BUILD)/regions.txt

CENSUS := flow/census.py
CENSUS_CASES := tests/cases

.PHONY: census census-selftest

# Synthesize with the units kept as modules, in a build folder of its own
$(CENSUS_NETLIST): $(RTL_FILES) $(SYNTHESIS_SCRIPT) FORCE
	$(MAKE) --no-print-directory BUILD=$(CENSUS_BUILD) SYNTH_KEEP_HIERARCHY="$(CENSUS_UNITS)" $(CENSUS_BUILD)/flow/1_synth.v

# The stage that writes a database writes its DEF beside it
$(FLOW)/4_pdn.def: $(FLOW)/4_pdn.odb
$(FLOW)/7_place.def: $(FLOW)/7_place.odb

$(CENSUS_BUILD)/regions.txt: $(CENSUS_PLACED) $(CENSUS_NETLIST) $(CENSUS)
	$(CENSUS) regions --def $(CENSUS_PLACED) --netlist $(CENSUS_NETLIST) --lef $(CENSUS_LEFS) --out $@

# Count the floorplan with unit regions and the placed design at its pins. Both run, and the target fails if
# either finds a boundary over the limit.
census: $(CENSUS_NETLIST) $(CENSUS_FLOORPLAN) $(CENSUS_PLACED) $(CENSUS_REGIONS)
	@failed=0; \
	$(CENSUS) plan --def $(CENSUS_FLOORPLAN) --netlist $(CENSUS_NETLIST) --regions $(CENSUS_REGIONS) \
	    --lef $(CENSUS_LEFS) --out $(CENSUS_BUILD)/plan.rst || failed=1; \
	$(CENSUS) placed --def $(CENSUS_PLACED) --netlist $(CENSUS_NETLIST) \
	    --lef $(CENSUS_LEFS) --out $(CENSUS_BUILD)/placed.rst || failed=1; \
	test $$failed -eq 0

# Hold the census to its own cases: the narrow opening must fail, the wide one must pass, a placed design with
# the wide bus must fail, and a broken region table must stop with status 2
census-selftest:
	@mkdir -p $(CENSUS_BUILD)/selftest
	@status=0; \
	run() { expected=$$1; shift; got=0; \
	    $(CENSUS) "$$@" > $(CENSUS_BUILD)/selftest/last.log 2>&1 || got=$$?; \
	    grep -E '^census: (PASS|FAIL|ERROR)' $(CENSUS_BUILD)/selftest/last.log | sed 's/^/  /' || true; \
	    if [ $$got -eq $$expected ]; then echo "census-selftest: ok, status $$got"; \
	    else echo "census-selftest: FAILED, status $$got where $$expected was expected"; status=1; fi; }; \
	lefs="$(CENSUS_CASES)/census_library.lef"; \
	run 1 plan --def $(CENSUS_CASES)/census_narrow.def --netlist $(CENSUS_CASES)/census_units.v \
	    --regions $(CENSUS_CASES)/census_regions.txt --lef $$lefs --out $(CENSUS_BUILD)/selftest/narrow.rst; \
	run 0 plan --def $(CENSUS_CASES)/census_wide.def --netlist $(CENSUS_CASES)/census_units.v \
	    --regions $(CENSUS_CASES)/census_regions.txt --lef $$lefs --out $(CENSUS_BUILD)/selftest/wide.rst; \
	run 1 placed --def $(CENSUS_CASES)/census_placed.def --netlist $(CENSUS_CASES)/census_units.v \
	    --lef $$lefs --out $(CENSUS_BUILD)/selftest/placed.rst; \
	run 2 plan --def $(CENSUS_CASES)/census_wide.def --netlist $(CENSUS_CASES)/census_units.v \
	    --regions $(CENSUS_CASES)/census_broken_regions.txt --lef $$lefs; \
	test $$status -eq 0
