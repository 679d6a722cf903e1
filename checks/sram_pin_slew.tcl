# SRAM input pin slew

set corner $::env(CORNER)
set slew_limit 0.080

# Read one corner's cells with the SRAMs' typical view, the database and the functional constraints
define_corners $corner
read_liberty -corner $corner $::env(LIB_CORNER)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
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
        error "sram pin slew: no SPEF '$::env(SPEF)'"
    }
    read_spef $::env(SPEF)
    set parasitics "parasitics from $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        # Fall back on the estimate where extraction refuses the wiring, and say so
        puts "sram pin slew: note: extraction stopped ([string trim $message]), so the parasitics are estimated"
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
puts "sram pin slew: $corner corner, $parasitics"

# Measure the slew at every address, mask, chip-select, write-enable and clock pin of every SRAM, which the
# floorplan designs for 80 ps from a strong driver, against the sign-off's 1 ns for other pins
set pins 0
set over {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(addr[01]|wmask0)\[[0-9]+\]$|^(csb[01]|web0|clk[01])$} $name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/$name"]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "sram pin slew: no slew at [$inst getName]/$name"
        }
        incr pins
        if {$slew > $slew_limit} {
            lappend over [list $slew "[$inst getName]/$name"]
        }
    }
}
if {$pins == 0} {
    error "sram pin slew: no SRAM address, mask, select or clock pin found"
}
set over [lsort -real -decreasing -index 0 $over]
set worst [lrange $over 0 4]
puts [format "sram pin slew: %d of %d pins over %.0f ps at the %s corner%s" [llength $over] $pins [expr {1000 * $slew_limit}] $corner \
    [expr {[llength $worst] ? ", worst [join [lmap entry $worst {format {%s %.0f ps} [lindex $entry 1] [expr {1000 * [lindex $entry 0]}]}] {, }]" : ""}]]
if {[llength $over]} {
    exit 1
}
