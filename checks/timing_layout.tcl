# Port timing of the routed layout

# Read one corner, the routed layout, the hand-off constraints of one mode and the corner's parasitics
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
puts "timing: layout, $::env(MODE) at $::env(CORNER)"

# Report the worst slack of the whole block
set results [open $::env(RESULTS) w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $results [list worst max [sta::time_sta_ui $setup]]
puts $results [list worst min [sta::time_sta_ui $hold]]
puts [format "timing: worst setup slack %.4f ns, worst hold slack %.4f ns" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
source [file join [file dirname [info script]] port_groups.tcl]

# Give the clock arrival of each register that the constraints count port delays from
set text [read [set channel [open $::env(SDC_IN)]]]
close $channel
set references {}
foreach {- pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {$pin ni $references} {
        lappend references $pin
    }
}

# Report each port group's worst slack and the reference arrivals, first with the derates and then without
# them, because the timing model leaves the derates out
foreach derates {derated plain} {
    if {$derates eq "plain"} {
        unset_timing_derate
    }
    foreach {group direction patterns} $port_groups {
        set ports [get_ports -quiet $patterns]
        foreach side {max min} {
            set slack none
            if {[llength $ports]} {
                set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -unique_paths_to_endpoint]
                if {[llength $ends]} {
                    set slack [format %.4f [get_property [lindex $ends 0] slack]]
                }
            }
            puts $results [list port $derates $group $side $slack]
            puts "timing: $derates $group $side slack $slack"
        }
    }
    foreach pin $references {
        set object [get_pins $pin]
        puts $results [list arrival $derates $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
    }
}
close $results
