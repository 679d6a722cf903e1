# SRAM clock arrival

# The SRAM model makes old read data unknown 1 ns after the rising edge, and the Liberty view launches dout
# only from the falling edge, so no timing check sees read-data hold. Each SRAM clock pin is therefore driven
# by a buffer of its own from the leaf net of its latest capture register, so that it arrives after every
# register that captures its read data. The buffer stands beside the leaf's driver, so that the long wire to
# the SRAM delays the SRAM alone and not the registers on that leaf.
set sram_clock_margin 0.05
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set sram_clock_delay sky130_fd_sc_hd__clkbuf_1
set sram_clock_pin_driver sky130_fd_sc_hd__clkbuf_4

# Give each SRAM clock pin with the clock pins of its capture registers (wrapper.dout0 on clk0, dout1 on clk1)
proc sram_clock_pins {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
        foreach port {0 1} {
            set captures {}
            foreach other [$block getInsts] {
                if {[string match "$wrapper.dout$port\\\[*" [string map {\\ ""} [$other getName]]]} {
                    lappend captures [$other findITerm CLK]
                }
            }
            if {![llength $captures]} {
                puts "sram clock: [$inst getName] clk$port has no capture register, its port reads nothing"
                continue
            }
            lappend pairs [$inst findITerm clk$port] $captures
        }
    }
    return $pairs
}

# Give the early and late arrival of the rising clock edge at a pin, at a corner
proc rising_arrival {iterm corner} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "sram clock: no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Give how much earlier an SRAM clock pin arrives than its latest capture register, the worst of early and late
# arrivals at both corners, and the capture register that arrives last at the slow corner
proc sram_clock_lead {sram captures} {
    set lead -1e9
    set latest ""
    foreach corner {slow fast} {
        lassign [rising_arrival $sram $corner] sram_early sram_late
        set last_early -1e9
        set last_late -1e9
        foreach capture $captures {
            lassign [rising_arrival $capture $corner] early late
            set last_early [expr {max($last_early, $early)}]
            if {$late > $last_late} {
                set last_late $late
                if {$corner eq "slow"} {
                    set latest $capture
                }
            }
        }
        set lead [expr {max($lead, $last_early - $sram_early, $last_late - $sram_late)}]
    }
    list $lead $latest
}

# Remove the clock buffers and inverters that drove a net which nothing reads any more
proc remove_dead_clock {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_clock $input
    }
}

# Give the output pin that drives a net
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "sram clock: [$net getName] has no driver"
}

# Drive an SRAM clock pin from a buffer of its own in the rows nearest to it, so that the pin's slew is that of
# a short wire, and give the buffer. The buffer is moved just past the halo of the pin's edge, and
# legalization then puts it on the nearest row, in the channel's island where there is one.
proc sram_pin_driver {sram name} {
    global sram_clock_pin_driver
    set block [ord::get_db_block]
    set pin [get_pins [[$sram getInst] getName]/[[$sram getMTerm] getName]]
    set pin_driver [[leaf_driver [$sram getNet]] getInst]
    if {[string match sram_clock_pin_$name* [$pin_driver getName]]} {
        return $pin_driver
    }
    set buffer [insert_buffer -buffer_cell $sram_clock_pin_driver -load_pins $pin \
                    -buffer_name sram_clock_pin_$name -net_name sram_clock_pin_net_$name]
    set pin_driver [$block findInst [get_full_name $buffer]]
    set outline [[$sram getInst] getBBox]
    set box [$sram getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set reach [expr {round(6 * [$block getDbUnitsPerMicron])}]
    set gaps [list [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
                  [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -integer -index 0 $gaps] 1] {
        west { set x [expr {[$outline xMin] - $reach - [[$pin_driver getMaster] getWidth]}] }
        east { set x [expr {[$outline xMax] + $reach}] }
        south { set y [expr {[$outline yMin] - $reach - [[$pin_driver getMaster] getHeight]}] }
        north { set y [expr {[$outline yMax] + $reach}] }
    }
    $pin_driver setLocation $x $y
    $pin_driver setPlacementStatus PLACED
    return $pin_driver
}

# Hang each SRAM clock pin on its own buffer behind its latest capture register, and add a delay buffer
# where it still leads at a corner. Wires are estimated from the placement or from the global routes.
proc sram_clock_after_capture {{wires -placement}} {
    global sram_clock_margin sram_clock_buffer sram_clock_delay sram_clock_pin_driver
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffer_master [$db findMaster $sram_clock_buffer]
    foreach {sram captures} [sram_clock_pins] {
        set name [string map {.u_macro ""} [[$sram getInst] getName]]_[[$sram getMTerm] getName]
        lassign [sram_clock_lead $sram $captures] lead latest
        set leaf [$latest getNet]
        set old [$sram getNet]
        if {$old ne $leaf && [$block findNet sram_clock_$name] eq "NULL"} {
            set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
            set driver [leaf_driver $leaf]
            $buffer setLocation {*}[[$driver getInst] getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $leaf
            set net [odb::dbNet_create $block sram_clock_$name]
            $net setSigType CLOCK
            $sram disconnect
            $sram connect $net
            [$buffer findITerm X] connect $net
            remove_dead_clock $old
        }

        set pin_driver [sram_pin_driver $sram $name]

        # Add delay buffers ahead of the pin's own buffer while the pin still leads its capture registers
        set delay_load [get_pins [$pin_driver getName]/A]
        estimate_parasitics $wires
        set step 0
        lassign [sram_clock_lead $sram $captures] lead latest
        while {$lead > -$sram_clock_margin && $step < 6} {
            insert_buffer -buffer_cell $sram_clock_delay -load_pins $delay_load \
                -buffer_name sram_clock_delay_${name}_$step -net_name sram_clock_${name}_$step
            estimate_parasitics $wires
            lassign [sram_clock_lead $sram $captures] lead latest
            incr step
        }
        puts [format "sram clock: %-18s after its capture registers by %.3f ns, %d delay buffers" $name [expr {-$lead}] $step]
    }

    # Give the clock pins of ports that read nothing a driver of their own too, which they need for their slew
    # alone, since no capture register orders them
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach port {clk0 clk1} {
            set sram [$inst findITerm $port]
            if {$sram ne "NULL" && [$sram getNet] ne "NULL"} {
                sram_pin_driver $sram [string map {.u_macro ""} [$inst getName]]_$port
            }
        }
    }
}

# Report how far each SRAM clock pin arrives after its capture registers, and stop where one leads
proc sram_clock_report {} {
    set early 0
    foreach {sram captures} [sram_clock_pins] {
        lassign [sram_clock_lead $sram $captures] lead latest
        set name [[$sram getInst] getName]/[[$sram getMTerm] getName]
        puts [format "sram clock: %-22s after its capture registers by %.3f ns" $name [expr {-$lead}]]
        if {$lead > 0} {
            incr early
        }
    }
    if {$early} {
        error "sram clock: $early SRAM clock pins arrive before their capture registers"
    }
}
