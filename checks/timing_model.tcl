# Port timing of the block's timing model

# Read the layout's figures of this mode and corner, and the block's timing model with the kit's cells
set channel [open $::env(LAYOUT_RESULTS)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        worst { set layout_worst([lindex $line 1]) [lindex $line 2] }
        port {
            if {[lindex $line 1] eq $::env(COMPARE)} {
                set layout_port([lindex $line 2],[lindex $line 3]) [lindex $line 4]
            }
        }
        arrival {
            if {[lindex $line 1] eq $::env(COMPARE)} {
                set arrival([lindex $line 2]) [lrange $line 3 4]
            }
        }
    }
}
close $channel
read_liberty $::env(LIB_CORNER)
read_liberty $::env(LIB_MODEL)
puts "timing: model [file tail $::env(LIB_MODEL)], $::env(MODE) at $::env(CORNER), against the $::env(COMPARE) layout"

# Write a top that instantiates the block's cell, with a port of the same name for every pin
set cell [lindex [get_lib_cells */$::env(TOP)] 0]
set widths {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_full_name $pin]
    regsub {^.*/} $name {} name
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        set width [expr {$index + 1}]
        if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
            dict set widths $base $width
        }
        set port_direction($base) [get_property $pin direction]
    } elseif {[regexp {^\w+$} $name]} {
        dict set widths $name 0
        set port_direction($name) [get_property $pin direction]
    }
}
set top_file $::env(WORK_DIR)/$::env(TOP)_top.v
set channel [open $top_file w]
puts $channel "module $::env(TOP)_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set kind [expr {$port_direction($name) eq "output" ? "output" : "input"}]
    puts $channel [expr {$width ? "  $kind \[[expr {$width - 1}]:0\] $name;" : "  $kind $name;"}]
}
puts $channel "  $::env(TOP) u_block ([join [lmap name [dict keys $widths] {string cat ".$name" "($name)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_file
link_design $::env(TOP)_top
puts "timing: top with [dict size $widths] ports and buses around u_block"

# Read the hand-off constraints at the block's boundary. Objects inside the block do not exist here, so an
# exception keeps only its ports. A port delay counted from an inner register's clock becomes a delay from the
# clock port, with the layout's arrival at that register, late for max and early for min, as the layout's
# timing takes it. The derates are left
# out, because the model already holds them.
rename get_cells sdc_get_cells
rename get_pins sdc_get_pins
proc get_cells {args} {
    return {}
}
proc get_pins {args} {
    return [list inner [lindex $args end]]
}
rename current_design sdc_current_design
proc current_design {args} {
    if {![llength $args]} {
        return [sdc_current_design]
    }
}
set skipped 0
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
    incr ::skipped
}
foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set at [lsearch -exact $args -reference_pin]
        if {$at < 0} {
            return [uplevel 1 [linsert $args 0 sdc_COMMAND]]
        }
        set pin [lindex $args $at+1 1]
        set args [lreplace $args $at $at+1]
        lassign $::arrival($pin) early late
        set index [lsearch -regexp $args {^-?[0-9.]+$}]
        set delay [lindex $args $index]
        set shift [expr {"-max" in $args ? $late : $early}]
        if {"COMMAND" eq "set_output_delay"} {
            set shift [expr {-$shift}]
        }
        lset args $index [expr {$delay + $shift}]
        return [uplevel 1 [linsert $args 0 sdc_COMMAND]]
    }]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        foreach option {-from -to -through} {
            set at [lsearch -exact $args $option]
            if {$at < 0} {
                continue
            }
            set objects [lsearch -all -inline -not -regexp [lindex $args $at+1] {^$|^inner }]
            if {![llength $objects]} {
                incr ::skipped
                return
            }
            lset args $at+1 $objects
        }
        return [uplevel 1 [linsert $args 0 sdc_COMMAND]]
    }]
}
source $::env(SDC_IN)
puts "timing: [file tail $::env(SDC_IN)] read at the boundary, $skipped commands that name only inner objects or derates left out"

# Compare each port group's worst slack with the layout's
source [file join [file dirname [info script]] port_groups.tcl]
set tolerance $::env(TOLERANCE_NS)
set failed 0
set results [open $::env(RESULTS) w]
puts $results [format "%-14s %-4s %10s %10s %8s" group side layout model diff]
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
        set reference $layout_port($group,$side)
        set state ok
        if {$slack eq "none" && $reference eq "none"} {
            set difference -
        } elseif {$slack eq "none" || $reference eq "none"} {
            set difference -
            set state "MISSING"
            incr failed
        } else {
            set difference [format %.4f [expr {$slack - $reference}]]
            if {abs($difference) > $tolerance} {
                set state "OFF"
                incr failed
            }
        }
        puts $results [format "%-14s %-4s %10s %10s %8s %s" $group $side $reference $slack $difference $state]
        puts "timing: $group $side: layout $reference, model $slack, $state"
    }
}
close $results
if {$failed} {
    puts "timing: $failed port groups differ from the layout by more than $tolerance ns or lack paths"
    exit 1
}
puts "timing: every port group within $tolerance ns of the layout"
