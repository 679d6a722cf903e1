# Clock trees

source flow/open.tcl
source flow/padding.tcl
source flow/sram_clock.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Build one tree for each clock, with every flop, latch, clock gate and SRAM clock pin as a sink. The router's
# own options bound the skew, which keeps the tree builder from spending skew on timing, since that would move
# the SRAM clocks against their capture registers.
estimate_parasitics -placement
clock_tree_synthesis {*}[router_options clock_tree_synthesis]

# Time the clocks through the trees, and count the port budgets from their mean arrival
set ::clock_tree_built 1
odb::dbBoolProperty_create $block clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup first, at the slow corner, 0.1 ns past the constraints. The global routes read the paths that
# this repair leaves near zero as misses, and without the margin global routing ended further from closure and
# with more cells on every placement tried.
repair_timing -setup -setup_margin 0.1

# Hold each SRAM clock pin no earlier than its read-data capture registers, then repair hold at the fast
# corner with 0.1 ns in hand, which the global routes' wires take part of. Without it, global routing ended
# with hold missed and more cells. Hold repair keeps the tree as it is, since a register moved to another leaf
# could then come after its SRAM.
sram_clock_after_capture
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 {*}[router_options hold_repair]

# Legalize the tree, the repair cells and the SRAM clock buffers, holding the padding
detailed_placement
check_placement -verbose
global_connect

# Report the trees and the timing of both corners, and stop at an SRAM clock pin that arrives early
estimate_parasitics -placement
sram_clock_report
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(STAGE_OUT).timing.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $::env(STAGE_OUT).timing.txt
report_worst_slack -max
report_worst_slack -min
report_tns

source flow/save.tcl
