# Power grid

source flow/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$tech getDbUnitsPerMicron])}]

# Join every supply pin to its net, the SRAMs' too
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# Set the met4 strap pitch from 1.5% of 1.60 V (24 mV), half the specification's 3% a rail at the slow
# corner's supply, so that the chip's grid up to the block's met5 pins keeps the other half. With 125 mW,
# each SRAM at 5 mW and the rest over the cells by area, OpenROAD's analyze_power_grid at 1.8 V on the placed
# 1.0 design, whose rows held 901,600 um2, found 29.8 mV midway along a met1 rail span of 309 um between
# straps of its net, 5 mV of it at the straps' own junctions and 0.84 mV in the SRAMs. At 1.60 V the same
# power draws 1.125 times the current, so a span drops about 28.1 mV x (length / 309 um)^2 x (901,600 um2 /
# rows), since the same cells on fewer rows draw more current a micron of rail. The junctions take 5.6 mV
# and the SRAMs 0.95 mV, which leaves 17.45 mV for the span. The pitch is the span that reaches it, rounded
# down to whole reserved-track periods (3.68 um), and no rail point lies more than half of it from a strap
# of its net.
set met4_grid [$block findTrackGrid [$tech findLayer met4]]
set track_xs [$met4_grid getGridX]
set reserved_period [expr {([lindex $track_xs 7] - [lindex $track_xs 3]) / $um}]
set first_between [expr {([lindex $track_xs 3] + [lindex $track_xs 7]) / 2 / $um - $reserved_period}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / ($um * $um)}]
}
set span [expr {309.0 * sqrt(17.45 / (28.1 * 901600.0 / $row_area))}]
set strap_pitch [expr {floor($span / $reserved_period) * $reserved_period}]
puts [format "pdn: rows %.0f um2, rail span %.1f um for 17.45 mV" $row_area $span]
set strap_width 1.6
set pair_spacing [expr {4 * $reserved_period}]
puts [format "pdn: met4 strap pitch %.2f um a net" $strap_pitch]

# Snap an x to the middle between two reserved tracks
proc between_tracks {x} {
    global first_between reserved_period
    expr {$first_between + round(($x - $first_between) / $reserved_period) * $reserved_period}
}

# Put a VPWR and VGND strap pair every pitch, the first half a pitch in from the core's west edge
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $um}]
set core_x1 [expr {[$core xMax] / $um}]
set pairs {}
for {set x [expr {$core_x0 + $strap_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $strap_pitch}]} {
    lappend pairs [between_tracks [expr {$x - $pair_spacing / 2}]]
}

# Give a row piece between macros its own pair where a point of it lies more than half a pitch from a
# strap of either net within it, since rails there join no other strap. Narrow channels beside the
# macros need this. The narrowest pieces go first, so that a wider piece can share their pair.
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set spans [list [expr {[$box xMin] / $um}] [expr {[$box xMax] / $um}]] 1
}
set reach [expr {$strap_pitch / 2 + $pair_spacing}]
set added 0
foreach span [lsort -command {apply {{a b} {
    expr {[lindex $a 1] - [lindex $a 0] < [lindex $b 1] - [lindex $b 0] ? -1 : 1}}}} [dict keys $spans]] {
    lassign $span x0 x1
    set within [lmap pair $pairs {expr {$pair - $strap_width > $x0 && $pair + $pair_spacing + $strap_width < $x1 ? $pair : [continue]}}]
    set covered [expr {[llength $within] > 0}]
    if {$covered} {
        set west [tcl::mathfunc::min {*}$within]
        set east [tcl::mathfunc::max {*}$within]
        set covered [expr {$west - $x0 <= $reach && $x1 - $east <= $reach}]
        foreach pair [lsort -real $within] {
            if {[info exists previous] && $pair - $previous > 2 * $reach} {
                set covered 0
            }
            set previous $pair
        }
        unset -nocomplain previous
    }
    if {!$covered} {
        set pair [between_tracks [expr {($x0 + $x1 - $pair_spacing) / 2}]]
        if {$pair - $strap_width / 2 < $x0 || $pair + $pair_spacing + $strap_width / 2 > $x1} {
            error [format "pdn: the row piece from x %.2f to %.2f is too narrow for a strap pair" $x0 $x1]
        }
        lappend pairs $pair
        incr added
    }
}
set pairs [lsort -real -unique $pairs]
puts "pdn: [llength $pairs] met4 strap pairs, $added of them for row pieces between macros"

# Rails on met1, straps on met4 and met5, block supply pins on met5
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
foreach pair $pairs {
    add_pdn_stripe -grid core -layer met4 -width $strap_width -offset [expr {$pair - $core_x0}] \
        -spacing [expr {$pair_spacing - $strap_width}] -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1 -starts_with POWER
}

# Put a VPWR and a VGND met5 strap over each edge channel, whose rails no other met5 strap reaches. A net's
# straps repeat every 27.2 um, so the offset is chosen from the channels between the outer macro edges and
# the core: the strap centres, 13.6 um apart and alternating, must put two whole straps inside each, where
# they cross the met4 straps that serve the channels' row islands.
set macro_top 0
set macro_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set channels [list [expr {$macro_top / $um}] [expr {[$core yMax] / $um}] [expr {[$core yMin] / $um}] [expr {$macro_bottom / $um}]]
set core_y0 [expr {[$core yMin] / $um}]
set met5_offset ""
for {set step 0} {$step < 136} {incr step} {
    set offset [expr {0.8 + 0.1 * $step}]
    set fits 1
    foreach {y0 y1} $channels {
        set inside 0
        for {set centre [expr {$core_y0 + $offset}]} {$centre < $y1} {set centre [expr {$centre + 13.6}]} {
            if {$centre - 0.8 >= $y0 && $centre + 0.8 <= $y1} {
                incr inside
            }
        }
        if {$inside < 2} {
            set fits 0
        }
    }
    if {$fits} {
        set met5_offset $offset
        break
    }
}
if {$met5_offset eq ""} {
    error "pdn: no met5 offset puts both nets over both edge channels"
}
puts [format "pdn: met5 offset %.1f um, edge channels %.2f to %.2f um and %.2f to %.2f um" $met5_offset {*}$channels]
add_pdn_stripe -grid core -layer met5 -width 1.6 -offset $met5_offset -pitch 27.2
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs' met4 rings to the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains Core -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Stop at a supply pin without its net, or a grid with pieces that join nothing
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] joins no supply"
        }
    }
}
check_power_grid -net VPWR
check_power_grid -net VGND

source flow/save.tcl
