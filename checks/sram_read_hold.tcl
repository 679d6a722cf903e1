# SRAM read-data hold

set corner $::env(CORNER)
set data_valid 1.0

# Read one corner's cells with the SRAMs' typical view, the database and the functional constraints
define_corners $corner
read_liberty -corner $corner $::env(LIB_CORNER)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Stop where a clock port still drives a register or an SRAM, since the check needs the clock trees
foreach port {clk_core clk_host} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
            error "sram hold: $port drives [[$iterm getInst] getName] directly, so the database has no clock tree"
        }
    }
}

# Time the clocks through their trees, with the port budgets counted from them
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the parasitics from a SPEF where one is given, else extract the routed wires, else estimate from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        error "sram hold: no SPEF '$::env(SPEF)'"
    }
    read_spef $::env(SPEF)
    set parasitics "parasitics from $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        # Fall back on the estimate where extraction refuses the wiring, and say so
        puts "sram hold: note: extraction stopped ([string trim $message]), so the parasitics are estimated"
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement, since extraction stopped"
    } else {
        write_spef $::env(WORK_DIR)/$corner.spef
        read_spef $::env(WORK_DIR)/$corner.spef
        set parasitics "extracted parasitics of $routed routed nets"
    }
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement, no routing in the database"
}
puts "sram hold: $corner corner, $parasitics"

# Give the early and late arrival of the rising transition at a pin
proc rising_arrival {name} {
    sta::with_output_to_variable text {report_arrival -digits 4 [get_pins $name]}
    foreach line [split $text "\n"] {
        if {[regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
            return [list $early $late]
        }
    }
    error "sram hold: no rising arrival at $name"
}

# Give the hold time and the hold uncertainty of a register's data pin from its earliest path
proc hold_terms {name} {
    sta::with_output_to_variable text {report_checks -path_delay min -to [get_pins $name] -format full_clock_expanded -digits 4}
    set hold ""
    set uncertainty 0.0
    foreach line [split $text "\n"] {
        regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> hold
        regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> uncertainty
    }
    if {$hold eq ""} {
        error "sram hold: no hold check at $name"
    }
    list $hold $uncertainty
}

# Find the registers that capture a read-data pin, through buffers and multiplexers, and the data pin each uses
proc capture_pins {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 4} {
        return $found
    }
    foreach load [$net getITerms] {
        if {$load eq $iterm || [[$load getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found [$inst getName]/[[$load getMTerm] getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
                set found [concat $found [capture_pins $output [expr {$depth + 1}]]]
            }
        }
    }
    return $found
}

# Measure each read port: the SRAM clock pin's earliest rising arrival plus the data-valid time against each
# capture register's latest rising clock arrival plus its hold time and the hold uncertainty
set rows {}
set worst_margin 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getName]
    foreach port {0 1} {
        set clock_pin $macro/clk$port
        lassign [rising_arrival $clock_pin] sram_early sram_late
        set captures {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[string match "dout$port\\\[*" [[$iterm getMTerm] getName]]} {
                if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    incr loaded
                }
                set captures [concat $captures [capture_pins $iterm 0]]
            }
        }
        set captures [lsort -unique $captures]
        if {!$loaded} {
            puts "sram hold: $macro port $port is never read, its read data drives nothing"
            continue
        }
        if {![llength $captures]} {
            error "sram hold: $macro port $port has no capture register"
        }
        set port_margin 1e9
        foreach data_pin $captures {
            set register [file dirname $data_pin]
            lassign [rising_arrival $register/CLK] capture_early capture_late
            lassign [hold_terms $data_pin] hold uncertainty
            set margin [expr {$sram_early + $data_valid - ($capture_late + $hold + $uncertainty)}]
            if {$margin < $port_margin} {
                set port_margin $margin
                set row [list $macro $port [llength $captures] $sram_early $capture_late $hold $uncertainty $margin $register]
            }
        }
        lappend rows $row
        set worst_margin [expr {min($worst_margin, $port_margin)}]
    }
}

# Report the worst register of each read port and each macro's worst margin
puts [format "sram hold: %-16s %4s %8s %10s %10s %7s %7s %8s  %s" macro port captures "sram early" "reg late" hold uncert margin register]
set failing 0
foreach row $rows {
    lassign $row macro port count sram_early capture_late hold uncertainty margin register
    puts [format "sram hold: %-16s %4d %8d %10.3f %10.3f %7.3f %7.3f %8.3f  %s" $macro $port $count $sram_early \
        $capture_late $hold $uncertainty $margin $register]
    if {$margin < 0} {
        incr failing
    }
}
set macros {}
foreach row $rows {
    lassign $row macro port count sram_early capture_late hold uncertainty margin
    if {![dict exists $macros $macro] || $margin < [dict get $macros $macro]} {
        dict set macros $macro $margin
    }
}
dict for {macro margin} $macros {
    puts [format "sram hold: %s worst margin %.3f ns at the %s corner" $macro $margin $corner]
}
puts [format "sram hold: %s corner, worst margin %.3f ns, %d of %d read ports negative (data valid %.1f ns after the SRAM's rising edge, an estimate from the typical-only model)" \
    $corner $worst_margin $failing [llength $rows] $data_valid]
if {$failing} {
    error "sram hold: $failing read ports with a negative margin at the $corner corner"
}
