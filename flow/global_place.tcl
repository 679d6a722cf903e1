# First global placement

source flow/open.tcl
source flow/padding.tcl

# Route signals on met1 to met4 and clock trunks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Place timing-driven at a density of 0.65, with the router's own options, which make no room for routes. In
# these channels the swelling of crowded cells packed the rest up to a density of 0.99, and global routing then
# overflowed more.
global_placement -timing_driven -density 0.65 {*}[router_options global_placement]

source flow/save.tcl
