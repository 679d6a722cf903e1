# Timing ECO on the routed layout

source flow/open.tcl
source flow/padding.tcl
source flow/sram_clock.tcl
set block [ord::get_db_block]

# Read the extracted wires of each corner
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner typical $::env(SPEF_TYPICAL)
read_spef -corner fast $::env(SPEF_FAST)
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Leave the layout as routed where global routing failed its gate and detailed routing left more than 2,000
# violations. The round's detailed routing then works the whole unfinished layout again, not only the nets
# that the round touched: on the routed layout of 37a44ee a round that sized one clock driver and rerouted its
# two nets left 407,089 violations and 120 opens where detailed routing had left 194,052, and three full rounds
# took setup at ss from -0.014 to -5.825 ns.
set gate_file [open $::env(GROUTE_GATE)]
set gate [string trim [read $gate_file]]
close $gate_file
set route_report [open $::env(ROUTE_DRC)]
set route_violations [regexp -all -line {^violation type:} [read $route_report]]
close $route_report
puts "eco: detailed routing left $route_violations violations"
if {![string match "groute gate: PASS*" $gate] && $route_violations > 2000} {
    puts "eco: skipped, since global routing failed its gate ($gate) and detailed routing left $route_violations violations"
    source flow/save.tcl
    write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
        $::env(STAGE_OUT).v
    exit
}

# Note each net's pins, with the place and master of their cells, to find the nets that the ECO changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set ends {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $ends]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Give the next drive strength in a cell's own family that synthesis may use, or nothing
proc larger_master {name} {
    if {![regexp {^(.*)_([0-9]+)$} $name -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp {^(.*)_([0-9]+)$} $other -> other_family other_size] || $other_family ne $family ||
                $other_size <= $size || ($best ne "" && $other_size >= $best_size)} {
                continue
            }
            set usable 1
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $other]} {
                    set usable 0
                }
            }
            if {$usable} {
                set best $other
                set best_size $other_size
            }
        }
    }
    return $best
}

# Give the pins over a slew limit at one corner, from the report of that corner's violators. Only lines with
# the limit asked for count, so that the SRAM pins' own limits stay out.
proc pins_over {corner limit clock_path} {
    if {$clock_path} {
        set_max_transition -clock_path $limit [all_clocks]
    } else {
        set_max_transition $limit [current_design]
    }
    sta::with_output_to_variable report {report_check_types -max_slew -violators -corner $corner}
    set_max_transition -clock_path 1.0 [all_clocks]
    set_max_transition 1.0 [current_design]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin wanted slew] &&
            abs($wanted - $limit) < 1e-6} {
            lappend pins $pin
        }
    }
    return $pins
}

# Size up the driver of each pin in a list, one step in its family, and give the count
proc size_up_drivers {pins what} {
    set drivers {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set sized 0
    foreach name [dict keys $drivers] {
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        set larger [larger_master $master]
        if {$larger ne ""} {
            replace_cell $name $larger
            incr sized
        } else {
            puts "eco: $name ($master) drives $what and has no larger size"
        }
    }
    return $sized
}

# Leave the layout as routed where the round finds nothing to mend: setup at least the repair's margin, no
# hold miss, no register clock pin over the clock sizing's limit and no data pin over the specification's 1 ns
# of slew. On the layout of commit b192f2f the first round left setup at +0.75 ns. The two rounds after it
# buffered nets within their own margins, their routing took one net of 272 um over 3.3 mm through the
# crowded opening between u_wkn and u_wkl, and the last layout missed setup by 0.94 ns.
set clock_slew_limit 0.14
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        dict set register_clock_pins [get_full_name $pin] 1
    }
}
set clock_misses 0
foreach pin [pins_over typical $clock_slew_limit 1] {
    incr clock_misses [dict exists $register_clock_pins $pin]
}
set data_misses 0
foreach corner {slow typical fast} {
    incr data_misses [llength [pins_over $corner 1.0 0]]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d register clock pins over %.2f ns, %d data pins over 1 ns" \
          $setup $hold $clock_misses $clock_slew_limit $data_misses]
if {$setup >= 0.1 && $hold >= 0 && !$clock_misses && !$data_misses} {
    puts "eco: skipped, since the layout has nothing to mend"
    source flow/save.tcl
    write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
        $::env(STAGE_OUT).v
    exit
}

# Take out the filler and decap cells, which fill every gap, so that new and resized cells find room
set fillers 0
foreach inst [$block getInsts] {
    if {[string match {sky130_fd_sc_hd__decap_*} [[$inst getMaster] getName]] ||
        [string match {sky130_fd_sc_hd__fill_*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers filler and decap cells taken out"
global_route -start_incremental -allow_congestion

# Size up the clock buffers of register clock pins over 0.14 ns of slew at the typical corner, against the
# specification's 0.15 ns there. The SRAM clock pins keep their own buffers, which set their arrival.
foreach round {1 2 3} {
    set over {}
    foreach pin [pins_over typical $clock_slew_limit 1] {
        if {[dict exists $register_clock_pins $pin]} {
            lappend over $pin
        }
    }
    puts "eco: clock round $round, [llength $over] register clock pins over $clock_slew_limit ns at the typical corner"
    puts "eco: clock round $round, [size_up_drivers $over {register clock pins}] drivers sized up"
}

# Size up the drivers of data pins over 0.9 ns of slew at the slow corner, against the limit of 1 ns. Repair
# buffers by its own wire estimate, which misses the detours of the routed wires.
set data_slew_limit 0.9
foreach round {1 2 3} {
    set over [pins_over slow $data_slew_limit 0]
    puts "eco: data round $round, [llength $over] pins over $data_slew_limit ns at the slow corner"
    puts "eco: data round $round, [size_up_drivers $over {pins over the slew limit}] drivers sized up"
}

# Give the router its own settings for the repair
router_settings eco

# Mend slew and capacitance on the extracted wires, then setup, then hold. The scan controls are freed for the
# first step, since repair passes over nets held constant and the scan enable tree must meet the limits in
# every mode.
# The weakest buffers are barred from these two steps: on the layout of commit 5a6c913 the rounds strung
# clkbuf_1 to buf_2 along a detoured SRAM address wire, up to 134 fF each, and after the last round's routing
# that path missed setup at ss by 0.320 ns. Hold repair may use them again.
set weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_dont_use $weak_buffers
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.1
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin -0.001 {*}[router_options hold_repair]

# Legalize only the new and resized cells, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set ends [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && [dict get $cells_before $name] eq $ends} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route those nets again
set pins_after [net_pins]
set rerouted 0
dict for {name ends} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $ends} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_OUT).congestion.rpt

# Give the router its own settings, then route, repair the antennas of the routed wires and route what the
# repair changed
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
    {*}[router_options detailed_route]
if {[check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 10
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
        {*}[router_options detailed_route]
}
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

# Fill the rows again. Filler and decap cells may stand in the padding sites, so the padding is taken off
# for this step and its check.
set_placement_padding -masters [concat $padded sky130_fd_sc_hd__conb_1] -left 0 -right 0
source flow/fill_rows.tcl
fill_rows
global_connect
check_placement -verbose

# Stop at an SRAM clock pin that the sizing moved ahead of its capture registers
sram_clock_report

source flow/save.tcl

# Write the final netlist without the cells that have no function
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(STAGE_OUT).v
