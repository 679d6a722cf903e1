# Detailed routing

source flow/open.tcl
set block [ord::get_db_block]

# Give the router its own settings for this stage, such as the layers of the clock trunks
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}

# Route on met1 to met4 along the global routes. A route that has not closed after an hour does not close
# later, so the router's own options stop it then, with its violations in the report.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
    {*}[router_options detailed_route]

# Repair the antennas that the routed wires still break, by bridges to another layer, and route what the
# repair changed. The repair at global routing works on the routing guides: on the layout of commit b3f8018,
# 970 nets broke the antenna ratio after detailed routing, most of them on met3 side area. Diodes placed
# after routing would stand in the padding sites, so this repair adds no cells.
if {[check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 10
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
        {*}[router_options detailed_route]
}
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
global_connect

source flow/save.tcl
