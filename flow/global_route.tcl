# Global routing and antenna repair

source flow/open.tcl
source flow/padding.tcl
source flow/sram_clock.tcl
set block [ord::get_db_block]

# Route signals on met1 to met4 and the clock trunks on met3 and met4, since met5 is the chip's
set_routing_layers -signal met1-met4 -clock met3-met4

# Leave part of each layer to the detailed router, most on met1 under the cells' pins and little on met4,
# which already loses every fourth track to the reserved tracks and three in eight to the straps
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1

# Accept a route with overflow, so that the flow reaches the detailed router and sign-off, and report it
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose -allow_congestion

# Repair setup and hold on the global routes' wires, and legalize what the repair moved
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
sram_clock_after_capture -global_routing
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.08 {*}[router_options hold_repair]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt

# Protect gates against long wires, with a margin on the ratio for what detailed routing changes. The SRAM
# views carry an antenna gate area on every input, so their nets are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement

# Set the SRAM clock pins behind their capture registers again, since hold repair, antenna repair and
# legalization moved cells on the leaves after the first pass, and route what that adds
global_route -start_incremental
estimate_parasitics -global_routing
sram_clock_after_capture -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt
check_placement -verbose
global_connect

# Report the timing on the global routes, and stop at an SRAM clock pin that arrives early
estimate_parasitics -global_routing
sram_clock_report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(STAGE_OUT).timing.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $::env(STAGE_OUT).timing.txt
report_worst_slack -max
report_worst_slack -min
report_tns

# Judge the layout before detailed routing: no gcell over its capacity after the repairs, and setup within 2%
# of the clock period. The congestion report lists every gcell over its capacity. The stage still saves its
# database, so that make can go on to a routed layout that the sign-off judges, and the make target
# groute-gate fails on this verdict.
set overflow 0
set report [open $::env(STAGE_OUT).congestion.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr overflow
    }
}
close $report
set setup [worst_slack -max]
set setup_floor [expr {-0.02 * [get_property [get_clocks clk_core] period]}]
set verdict [expr {$overflow == 0 && $setup >= $setup_floor ? "PASS" : "FAIL"}]
set gate [open $::env(STAGE_OUT).gate w]
puts $gate [format "groute gate: %s, %d gcells over capacity in the congestion report, worst setup %.3f ns (at least %.3f)" \
                $verdict $overflow $setup $setup_floor]
close $gate

source flow/save.tcl
