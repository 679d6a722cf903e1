# KYANITE-SUE build

TOP := kyanite_sue
DESIGN := design.json
BUILD := build
FLOW := $(BUILD)/flow
VIEWS := $(BUILD)/views
THREADS := 8

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Process kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Build run-time SRAM views, the LEF with antenna gate area on every input and without the met3 blockage
# strips along the north and south edges that stand over no met3 of the GDS, and the typical Liberty with
# 0.08 ns in place of the address and mask pins' 0.04 ns, which no cell meets, and on the chip selects and
# the write enable, so that repair puts a strong driver near each of these pins
MACRO_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
MACRO_LIBS := $(SRAMS:%=$(VIEWS)/%.lib)

# Keep every step off probes, low-power cells and latches (the scan lockup latch is placed by name)
DONT_USE := *probe* *lpflow* *macro_sparecell* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*
# Synthesis also leaves scan flops to the scan swap, enable flops to plain muxes, and delay and clock cells to layout
SYNTH_DONT_USE := $(DONT_USE) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clk*

# Modules kept through synthesis: none in the flow, whose netlist is flat with every cell named by its unit's
# path; the routing census and the accounting set the units here for netlists of their own
SYNTH_KEEP_HIERARCHY ?=

# Constraints of the functional mode, which synthesis and the layout close
SDC_FUNC := constraints/func.sdc constraints/block.sdc constraints/crossings.sdc

# RTL from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
RTL_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"] or []))' 2>/dev/null)

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEF LIB_SLOW LIB_FAST MACRO_LEFS MACRO_LIBS DONT_USE

FLOW_COMMON := flow/open.tcl flow/save.tcl flow/padding.tcl $(ROUTER_OPTIONS_TCL) $(MACRO_LEFS) $(MACRO_LIBS) $(SDC_FUNC)

.PHONY: all synth floorplan place cts groute groute-gate channel-demand route final eco gds views signoff check-floorplan equivalence early signoff-quick review-cases ci picture FORCE
all: place

# Stamp the content of a stage's inputs, so that a stage runs again only when one of them changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout stage on the router, from the database of the stage before
define stage
	@echo "flow: $(1)"
	@mkdir -p $(FLOW)/logs
	@rm -f $(basename $@).odb $(basename $@).def
	$(3) STAGE_IN=$(2) STAGE_OUT=$(basename $@) SDC_FILES="$(SDC_FUNC)" \
	    $(ROUTE) -log $(FLOW)/logs/$(notdir $(basename $@)).log flow/$(1).tcl > /dev/null
	@test -s $(basename $@).odb
endef

# Run-time SRAM views
$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef $(SRAM_DIR)/gds/%.gds flow/sram_lef.py
	@mkdir -p $(@D)
	klayout -b -r flow/sram_lef.py -rd lef_in=$< -rd gds=$(SRAM_DIR)/gds/$*.gds -rd lef_out=$@
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0.04 *;/max_transition : 0.08;/' \
	    -e 's/^\( *\)pin(\(csb0\|csb1\|web0\)){/&\n\1    max_transition : 0.08;/' $< > $@

# Synthesis
synth: $(FLOW)/1_synth.v
$(FLOW)/1_synth.inputs: $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(MACRO_LEFS) $(MACRO_LIBS) $(SDC_FUNC) FORCE
	$(call stamp,$(SYNTH_DONT_USE) | $(RTL_FILES) | $(RTL_INCLUDE) | $(SYNTH_KEEP_HIERARCHY))
$(FLOW)/1_synth.v: $(FLOW)/1_synth.inputs
	@echo "flow: synthesis"
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files, $(DESIGN) is missing"; exit 1; }
	@mkdir -p $(FLOW)/synth $(FLOW)/logs
	@printf '%s\n' $(RTL_FILES) > $(FLOW)/synth/rtl.f
	SYNTH_DIR=$(FLOW)/synth RTL_LIST=$(FLOW)/synth/rtl.f RTL_INCLUDE="$(RTL_INCLUDE)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_HIERARCHY="$(SYNTH_KEEP_HIERARCHY)" SDC_FILES="$(SDC_FUNC)" \
	    $(SYNTHESIZE) > $(FLOW)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW)/logs/1_synth.log; exit 1; }
	cp $(FLOW)/synth/$(TOP).v $@
	@grep -E '^synthesis:' $(FLOW)/logs/1_synth.log

# Floorplan with the die, macros, pins, keep-out, reserved met4 tracks, rows and taps
floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/2_floorplan.inputs: $(FLOW)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE))
$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.inputs
	$(call stage,floorplan,$(FLOW)/1_synth.v)

# Scan flops in place of every flop
$(FLOW)/3_scan.inputs: $(FLOW)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/3_scan.odb: $(FLOW)/3_scan.inputs
	$(call stage,scan_swap,$(FLOW)/2_floorplan.odb)

# Power grid
$(FLOW)/4_pdn.inputs: $(FLOW)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/4_pdn.odb: $(FLOW)/4_pdn.inputs
	$(call stage,pdn,$(FLOW)/3_scan.odb)

# First global placement, with the units held to areas of the plan where a region table is given
# (make groute PLACE_REGIONS=flow/regions/NAME.txt); the flow gives none
PLACE_REGIONS ?=
# The placement seed, and trials without the placer's own timing repair (PLACE_REPAIR=0). The flow takes
# seed 1: with the capture registers held through global placement and ingress spread, detailed routing
# closed with no violation at seed 1 and still held 1,170 after 540 s at seed 2, at the mouth of the
# sequencer column, where that trial was stopped (run record "Closure of the route at the SRAM edges").
PLACE_SEED ?= 1
PLACE_REPAIR ?= 1
# and with other units spread in global placement than the flow's (PLACE_SPREAD="SITES PATTERN ...; ...", or none)
PLACE_SPREAD ?=
export PLACE_REGIONS PLACE_SEED PLACE_REPAIR PLACE_SPREAD
$(FLOW)/5_global.inputs: $(FLOW)/4_pdn.odb flow/global_place.tcl flow/capture_registers.tcl $(PLACE_REGIONS) $(FLOW_COMMON) FORCE
	$(call stamp,$(PLACE_REGIONS) | $(PLACE_SEED) | $(PLACE_REPAIR) | $(PLACE_SPREAD))
$(FLOW)/5_global.odb: $(FLOW)/5_global.inputs
	$(call stage,global_place,$(FLOW)/4_pdn.odb)

# Scan chains stitched by location
$(FLOW)/6_stitch.inputs: $(FLOW)/5_global.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/6_stitch.odb: $(FLOW)/6_stitch.inputs
	$(call stage,scan_stitch,$(FLOW)/5_global.odb)

# Repair and detailed placement
place: $(FLOW)/7_place.odb
$(FLOW)/7_place.inputs: $(FLOW)/6_stitch.odb flow/detail_place.tcl flow/capture_registers.tcl flow/reset_tree.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/7_place.odb: $(FLOW)/7_place.inputs
	$(call stage,detail_place,$(FLOW)/6_stitch.odb)

# Clock trees, timing repair with the trees, SRAM clocks behind their capture registers
cts: $(FLOW)/8_cts.odb
$(FLOW)/8_cts.inputs: $(FLOW)/7_place.odb flow/clock_tree.tcl flow/sram_clock.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/8_cts.odb: $(FLOW)/8_cts.inputs
	$(call stage,clock_tree,$(FLOW)/7_place.odb)

# Global routing, timing repair on its wires, antenna repair
groute: $(FLOW)/9_groute.odb
$(FLOW)/9_groute.inputs: $(FLOW)/8_cts.odb flow/global_route.tcl flow/sram_clock.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/9_groute.odb: $(FLOW)/9_groute.inputs
	$(call stage,global_route,$(FLOW)/8_cts.odb)
$(FLOW)/9_groute.gate: $(FLOW)/9_groute.odb
	@test -s $@

# Detailed routing
route: $(FLOW)/10_route.odb
$(FLOW)/10_route.inputs: $(FLOW)/9_groute.odb flow/detail_route.tcl $(PRE_DETAIL_ROUTE_TCL) $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/10_route.odb: $(FLOW)/10_route.inputs
	$(call stage,detail_route,$(FLOW)/9_groute.odb)
$(FLOW)/10_route.drc.rpt: $(FLOW)/10_route.odb
	@test -f $@

# Filler and decap cells, and the final netlist
final: $(FLOW)/11_final.odb
$(FLOW)/11_final.inputs: $(FLOW)/10_route.odb flow/fill.tcl flow/fill_rows.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(FLOW)/11_final.odb: $(FLOW)/11_final.inputs
	$(call stage,fill,$(FLOW)/10_route.odb)

# Extract a routed layout at each sign-off corner for the ECO, in the timing-view tool
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
define extract
$(FLOW)/$(1)_$(2).spef: $(FLOW)/$(1).odb flow/extract.tcl
	@echo "flow: extract $(1) $(2)"
	CORNER=$(2) RC_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(RC_$(2)).calibre STAGE_IN=$(FLOW)/$(1).def SPEF_OUT=$$@ \
	    $$(TIMING_VIEWS) -log $(FLOW)/logs/$(1)_extract_$(2).log flow/extract.tcl > /dev/null
endef

# Repair slew, capacitance, setup, hold and clock slew on the extracted wires, and route what changed. Each
# later round mends what the round before's new wires broke. A round passes the layout on unchanged where it
# finds nothing to mend, or where global routing failed its gate and detailed routing left over 2,000 violations.
define eco
$(FLOW)/$(2).inputs: $(FLOW)/$(1).odb $(FLOW)/$(1)_ss_100C_1v60.spef $(FLOW)/$(1)_tt_025C_1v80.spef \
                     $(FLOW)/$(1)_ff_n40C_1v95.spef flow/eco.tcl flow/sram_clock.tcl flow/fill_rows.tcl $(PRE_DETAIL_ROUTE_TCL) \
                     $(FLOW)/9_groute.gate $(FLOW)/10_route.drc.rpt $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(FLOW)/$(2).odb: $(FLOW)/$(2).inputs
	$$(call stage,eco,$(FLOW)/$(1).odb,LIB_TYPICAL=$(LIB_TYPICAL) SPEF_SLOW=$(FLOW)/$(1)_ss_100C_1v60.spef \
	    SPEF_TYPICAL=$(FLOW)/$(1)_tt_025C_1v80.spef SPEF_FAST=$(FLOW)/$(1)_ff_n40C_1v95.spef \
	    GROUTE_GATE=$(FLOW)/9_groute.gate ROUTE_DRC=$(FLOW)/10_route.drc.rpt)
endef
$(foreach stage,11_final 12_eco 13_eco,$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(eval $(call extract,$(stage),$(corner)))))
$(eval $(call eco,11_final,12_eco))
$(eval $(call eco,12_eco,13_eco))
$(eval $(call eco,13_eco,14_eco))
eco: $(FLOW)/14_eco.odb

# The final layout is the third ECO round's
FINAL := $(FLOW)/14_eco

# Stream the routed DEF to GDS with the kit's layer map and the cells' own layouts
LAYER_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).odb flow/stream_gds.py $(MACRO_LEFS)
	@echo "flow: gds"
	STAGE_IN=$(FINAL).def GDS_OUT=$@ LAYER_TECH=$(LAYER_TECH) CELL_GDS="$(CELL_GDS)" \
	    klayout -b -zz -r flow/stream_gds.py > $(FLOW)/logs/gds.log 2>&1 || { tail -5 $(FLOW)/logs/gds.log; exit 1; }
	@grep -E '^gds:' $(FLOW)/logs/gds.log

# Hand-off views: GDS, abstract LEF, the final netlist, and Liberty, SPEF and constraints by corner and mode
HANDOFF := $(BUILD)/handoff
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SDC_SHIFT := constraints/shift.sdc constraints/block.sdc
VIEW_INPUTS := $(FINAL).odb $(MACRO_LIBS) $(MACRO_LEFS)
views: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(CORNERS:%=$(HANDOFF)/$(TOP)_%.lib) \
       $(CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc
$(HANDOFF)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(TOP).v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@

# Write the timing views from constraints without the outside drivers, which a timing model would count into
# every arc of its ports
$(HANDOFF)/views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cat $^ | grep -v '^set_driving_cell' > $@

# Extract each corner of the final layout, and write its Liberty in a session of its own
$(HANDOFF)/$(TOP)_%.spef: $(VIEW_INPUTS) flow/extract.tcl
	@mkdir -p $(@D)
	@echo "views: extract $*"
	CORNER=$* RC_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(RC_$*).calibre STAGE_IN=$(FINAL).def SPEF_OUT=$@ \
	    $(TIMING_VIEWS) -log $(FLOW)/logs/views_extract_$*.log flow/extract.tcl > /dev/null
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(VIEW_INPUTS) flow/views.tcl $(HANDOFF)/views.sdc
	@echo "views: liberty $*"
	CORNER=$* LIB_CORNER=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib STAGE_IN=$(FINAL).def SDC_FILES=$(HANDOFF)/views.sdc \
	    SPEF_IN=$< LIB_OUT=$@ $(TIMING_VIEWS) -log $(FLOW)/logs/views_$*.log flow/views.tcl > /dev/null
	@grep -E '^worst slack' $(FLOW)/logs/views_$*.log | sed 's/^/views: $*: /'
$(HANDOFF)/$(TOP).lef: $(FINAL).odb flow/abstract.tcl
	@mkdir -p $(@D)
	STAGE_IN=$< LEF_OUT=$@ $(ROUTE) -log $(FLOW)/logs/views_lef.log flow/abstract.tcl > /dev/null
$(HANDOFF)/$(TOP)_func.sdc: $(FINAL).odb flow/mode_sdc.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	STAGE_IN=$< SDC_FILES="$(SDC_FUNC)" SDC_OUT=$@ $(ROUTE) -log $(FLOW)/logs/views_func_sdc.log flow/mode_sdc.tcl > /dev/null
$(HANDOFF)/$(TOP)_shift.sdc: $(FINAL).odb flow/mode_sdc.tcl $(SDC_SHIFT)
	@mkdir -p $(@D)
	STAGE_IN=$< SDC_FILES="$(SDC_SHIFT)" SDC_OUT=$@ $(ROUTE) -log $(FLOW)/logs/views_shift_sdc.log flow/mode_sdc.tcl > /dev/null

FORCE:

# The project's own checks judge the final routed database and its netlist
ROUTED_DB := $(FINAL).odb
ROUTED_SPEF_SLOW := $(HANDOFF)/$(TOP)_ss_100C_1v60.spef
ROUTED_SPEF_FAST := $(HANDOFF)/$(TOP)_ff_n40C_1v95.spef
-include checks/checks.mk
include handoff.mk
-include tb/unit/unit.mk
include census.mk
include accounting.mk

# Count the global router's demand across the cuts of every band and every gap of a macro row
channel-demand: $(FLOW)/9_groute.odb
	STAGE_IN=$< GUIDES_OUT=$(FLOW)/9_groute.guides $(ROUTE) -log $(FLOW)/logs/route_guides.log flow/route_guides.tcl > /dev/null
	flow/channel_demand.py --guides $(FLOW)/9_groute.guides > $(FLOW)/9_groute.channels.txt; status=$$?; cat $(FLOW)/9_groute.channels.txt; exit $$status

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW)/7_place.odb
	STAGE_IN=$< $(ROUTE) -log $(FLOW)/logs/check_floorplan.log flow/check_floorplan.tcl > /dev/null || { grep -E '^check:' $(FLOW)/logs/check_floorplan.log; exit 1; }
	@grep -E '^check:' $(FLOW)/logs/check_floorplan.log

# Prove the placed netlist, scan chains and all, equal to the RTL in functional mode
equivalence: $(FLOW)/equivalence/passed
$(FLOW)/equivalence/passed: $(FLOW)/7_place.odb $(FLOW)/1_synth.v $(RTL_FILES) tools/equivalence.sh
	@rm -f $@
	$(EQUIVALENCE_CHECK) $(TOP) $(FLOW)/7_place.v $(FLOW)/synth/rtl.f $(FLOW)/synth/stages $(FLOW)/equivalence
	@touch $@

# Hold the placed design's constraints and taps to the limits before routing
early: $(FLOW)/7_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/7_place.def

# Check the lock, the design description and the testbench
signoff-quick:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6

# Directed checks of the review cases on the reference model
review-cases:
	python3 tests/review_cases.py

# Run the bench, the flow through placement, equivalence, early sign-off and the floorplan check in CI
ci: signoff-quick unit-benches review-cases place equivalence early check-floorplan

# Rebuild the block to GDS and extract its slow and fast corner, which the SRAM hold check and its planted
# fault read, then run the full sign-off and the project's own checks. Both run even if one fails, and the
# target fails if either does.
signoff: gds $(ROUTED_SPEF_SLOW) $(ROUTED_SPEF_FAST)
	@failed=0; \
	signoff run signoff/$(TOP).toml || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory groute-gate || failed=1; \
	test $$failed -eq 0

# The global-route gate: no gcell over capacity and setup within 2% of the period, the condition for
# detailed routing to be worth its time
groute-gate: $(FLOW)/9_groute.odb
	@test -s $(FLOW)/9_groute.gate || { echo "groute gate: no verdict in $(FLOW)/9_groute.gate"; exit 1; }
	@cat $(FLOW)/9_groute.gate
	@grep -q '^groute gate: PASS' $(FLOW)/9_groute.gate

# Draw the placed and the routed layout with OpenROAD, the routed one small enough for runs/
picture: $(FLOW)/7_place.png $(FINAL).png
$(FLOW)/7_place.png: $(FLOW)/7_place.odb flow/picture.tcl
	STAGE_IN=$(FLOW)/7_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1
$(FINAL).png: $(FINAL).odb flow/picture.tcl
	STAGE_IN=$(FINAL).def PICTURE=$@ PICTURE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture_final.log 2>&1
