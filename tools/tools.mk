# Tool commands

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIZE = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# Place and route, one stage script a session
ROUTER := laypnr
ROUTE = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit

# Extraction and timing views of the routed layout. The router's extractor keeps no parasitics of a layout
# with shorts (RCX-0577, "faults of the layout; no parasitics are kept"), so OpenROAD reads the DEF,
# extracts the SPEF for the ECO and the hand-off, and writes the Liberty, one corner a session.
TIMING_VIEWS = openroad -no_init -no_splash -threads $(THREADS) -exit

# Options and settings of the router's own, which every stage reads, and the hook ahead of detailed routing
export ROUTER_OPTIONS_TCL := tools/router_options.tcl
export PRE_DETAIL_ROUTE_TCL := tools/clock_trunk_layers.tcl

# Equivalence of a layout netlist with the RTL: top, netlist, RTL file list, synthesis stages, work folder
EQUIVALENCE := eqcheck
EQUIVALENCE_CHECK = THREADS=$(THREADS) tools/equivalence.sh

# Simulation of a netlist with the kit's cell models, four-state: file list, top, log, then plusargs
SIMULATE_NETLIST = THREADS=$(THREADS) tools/simulate_netlist.sh
