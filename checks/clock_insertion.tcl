# Clock insertion delay and skew

# Read one corner, the routed layout, the functional constraints and the corner's parasitics
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_CORNER)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
report_worst_slack -max
puts "clock insertion: $::env(CORNER)"

# Give the count, mean, least, greatest and spread of the clock arrivals at a set of register clock pins.
# Each pin's arrival is midway between its early and late arrival, as the sign-off counts port budgets.
proc arrivals {pins} {
    set times {}
    set early {}
    set late {}
    foreach pin $pins {
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        if {$low eq "" || $high eq "" || abs($high) > 1e6} {
            continue
        }
        lappend times [expr {($low + $high) / 2}]
        lappend early $low
        lappend late $high
    }
    if {![llength $times]} {
        return {0 - - - - - -}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set greatest [tcl::mathfunc::max {*}$times]
    list [llength $times] $mean $least $greatest [expr {$greatest - $least}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Give the clock pins of the registers among a set of instances, leaving out clock gates and macros
proc register_clocks {cells} {
    set pins {}
    foreach cell $cells {
        if {[get_property $cell is_macro] || [string match *clkp* [get_property [get_property $cell liberty_cell] name]]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin] && $pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Give the registers at the far end of every path from or to a set of ports
proc port_registers {direction ports} {
    set cells {}
    set ends [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach end $ends {
        set pin [get_property $end [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
        if {![get_property $pin is_port]} {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    return $cells
}

# Find the port registers: behind the s_axis inputs and ahead of s_axis_tready on clk_core, ahead of the
# m_axis outputs and behind m_axis_tready on clk_host
set groups [list \
    clk_core all [register_clocks [all_registers -clock clk_core -cells]] \
    clk_core s_axis [register_clocks [concat \
        [port_registers from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]] \
        [port_registers to [get_ports s_axis_tready]]]] \
    clk_host all [register_clocks [all_registers -clock clk_host -cells]] \
    clk_host m_axis [register_clocks [concat \
        [port_registers to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]] \
        [port_registers from [get_ports m_axis_tready]]]]]

# Write one row a group
set table [open $::env(TABLE) w]
foreach {clock group pins} $groups {
    lassign [arrivals $pins] count mean least greatest spread early late
    set row [format "%-12s %-8s %-8s %6s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
        $::env(CORNER) $clock $group $count $mean $least $greatest $spread $early $late]
    puts $table $row
    puts "clock insertion: $row"
}
close $table
