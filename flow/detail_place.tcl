# Repair and detailed placement

source flow/open.tcl
source flow/padding.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Move each SRAM read-data capture register that global placement left more than 30 um from its dout pin to
# its place in front of the pin. Legalization then finds it a site there.
source flow/capture_registers.tcl
set moved 0
set followers 0
set captures [capture_registers]
foreach entry $captures {
    lassign $entry register pin_x pin_y x y
    lassign [$register getLocation] register_x register_y
    if {abs($register_x - $pin_x) + abs($register_y - $pin_y) < 30 * $um} {
        set x $register_x
        set y $register_y
    } else {
        $register setLocation $x $y
        incr moved
    }

    # Take the register's enable mux and any buffers between it and D along. Left where global placement
    # put it, beside the staged register across the macro row, the mux made both the SRAM pin's net and
    # the register's own feedback hundreds of microns long.
    set cluster [list $register]
    set queue [list $register]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [[$input getMTerm] getName] in {CLK SCD SCE}} {
                continue
            }
            set net [$input getNet]
            if {$net eq "NULL"} {
                continue
            }
            set source_cell ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set source_cell [$other getInst]
                }
            }
            if {$source_cell eq "" || $source_cell in $cluster} {
                continue
            }
            set master [$source_cell getMaster]
            if {[$master isBlock] || [$master isSequential] || [llength [$net getITerms]] != 2} {
                continue
            }
            $source_cell setLocation $x $y
            lappend cluster $source_cell
            lappend queue $source_cell
            incr followers
        }
    }
}
puts "place: $moved of [llength $captures] capture registers moved to their dout pins,\
    with $followers cells of their inputs"
detailed_placement

# Put a buffer at each port that switches, between the port and the logic. scan_en and scan_mode are held by
# case analysis, which the command skips, and are buffered by repair as high-fanout nets.
buffer_ports -inputs -outputs

# Hold the port nets, so that timing repair keeps a buffer between each port and the logic. Where it found
# slack, setup repair took out rst_host_n's buffer and the port met logic. scan_en and scan_mode stay free for
# repair's buffer trees.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_full_name $port] in {scan_en scan_mode}} {
        continue
    }
    lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets

# Buffer long and heavy nets, scan_en's tree and the SRAM address pins among them
estimate_parasitics -placement
repair_design

# Build a buffer tree on each reset
source flow/reset_tree.tcl

# Size and buffer the late paths, also those that cannot all meet the clock
router_settings placement_repair
repair_timing -setup

# Legalize, holding the padding
detailed_placement

# Swap each capture register that legalization left more than 60 um from its dout pin with the nearest
# register of the same master that captures nothing and stands nearer the pin, so that both keep legal
# sites. Where global placement had filled a row island with other logic, legalization after repair put a
# capture register 395 um from its pin, across its macro, while a sequencer register of the same master
# stood in the island.
set capture_names {}
foreach entry $captures {
    dict set capture_names [[lindex $entry 0] getName] 1
}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$inst isFixed] && [$master isSequential] && ![dict exists $capture_names [$inst getName]]} {
        dict lappend registers [$master getName] $inst
    }
}
set swapped 0
foreach entry $captures {
    lassign $entry register x y
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance <= 60 * $um} {
        continue
    }
    set master [[$register getMaster] getName]
    set nearest ""
    foreach other [expr {[dict exists $registers $master] ? [dict get $registers $master] : {}}] {
        lassign [$other getLocation] other_x other_y
        set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other_distance < $distance} {
            set nearest $other
            set distance $other_distance
        }
    }
    if {$nearest eq ""} {
        puts "place: [$register getName] stands [expr {$distance / $um}] um from its pin, and no register can change place with it"
        continue
    }
    set register_orient [$register getOrient]
    set nearest_orient [$nearest getOrient]
    set nearest_location [$nearest getLocation]
    $register setOrient $nearest_orient
    $register setLocation {*}$nearest_location
    $nearest setOrient $register_orient
    $nearest setLocation $register_x $register_y
    incr swapped
}
puts "place: $swapped capture registers changed place with another register of their master"
check_placement -verbose
global_connect

# Stop at a supply pin without its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] joins no supply"
        }
    }
}

# Stop at an endpoint that no constraint times. An endpoint fed only by an unclocked reset port is timed by
# its maximum delay alone, which check_setup does not count.
check_setup -unconstrained_endpoints -verbose > $::env(STAGE_OUT).unconstrained.txt
set report [open $::env(STAGE_OUT).unconstrained.txt]
set unconstrained 0
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq "INF"} {
        puts "place: $name is not timed"
        incr unconstrained
    } else {
        puts "place: $name is timed by its maximum delay alone"
    }
}
close $report
if {$unconstrained} {
    error "place: $unconstrained endpoints without constraints"
}

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(STAGE_OUT).timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $::env(STAGE_OUT).timing.txt
report_worst_slack -max
report_tns

source flow/save.tcl
write_verilog $::env(STAGE_OUT).v
