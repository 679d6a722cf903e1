# First global placement

source flow/open.tcl
source flow/padding.tcl

# Route signals on met1 to met4 and clock trunks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Place the units without regions. Inclusive regions on each unit's registers, removed again before
# legalization, fenced the rest of the logic into the openings, bands and channels at 85% of their rows, so
# placement ended at 33% overflow, placed setup fell to -12.5 ns and the clock tree failed.

# Place timing-driven at a density of 0.65, with the router's own options, which make no room for routes. In
# these channels the swelling of crowded cells packed the rest up to a density of 0.99, and global routing then
# overflowed more.
global_placement -timing_driven -density 0.65 {*}[router_options global_placement]

source flow/save.tcl
