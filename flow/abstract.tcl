# Abstract view

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Write the outline and pins with the writer; its obstructions block every used layer over the whole die
# and are replaced below
set pins_lef $::env(LEF_OUT).pins
write_abstract_lef -bloat_occupied_layers $pins_lef

# Find the keep-out as the hard placement blockage that the floorplan put in the north-east corner
set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $keepout]} {
    error "abstract: no hard placement blockage, so the keep-out is unknown"
}
puts [format "abstract: keep-out (%.2f %.2f) (%.2f %.2f)" {*}[lmap value $keepout {expr {$value / $um}}]]

# Collect the macro outlines, whose met4 the macros occupy
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Read the reserved tracks off the met4 grid, every track with index 3 mod 4, and keep a strip free around
# each that holds a minimum-width wire of the chip with its spacing on both sides
set met4 [$tech findLayer met4]
set track_xs [[$block findTrackGrid $met4] getGridX]
set half_strip [expr {[$met4 getMinWidth] / 2 + [$met4 getSpacing]}]
set reserved {}
for {set index 3} {$index < [llength $track_xs]} {incr index 4} {
    lappend reserved [lindex $track_xs $index]
}
set pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
puts [format "abstract: %d reserved met4 tracks at x = %.2f + %.2f m um, strips %.2f um wide" \
    [llength $reserved] [expr {([lindex $reserved 0] - [$die xMin]) / $um}] [expr {4 * $pitch / $um}] \
    [expr {2 * $half_strip / $um}]]

# Build the free area of each layer: the keep-out on every layer, and on met4 the strips outside the macros
set layers {li1 met1 met2 met3 met4}
set strips [odb::newSetFromRect 0 0 0 0]
foreach x $reserved {
    set strips [odb::orSet $strips [odb::newSetFromRect [expr {$x - $half_strip}] [$die yMin] \
        [expr {$x + $half_strip}] [$die yMax]]]
}
foreach macro $macros {
    set strips [odb::subtractSet $strips [odb::newSetFromRect {*}$macro]]
}
foreach layer $layers {
    set free($layer) [odb::newSetFromRect {*}$keepout]
}
set free(met4) [odb::orSet $free(met4) $strips]

# Give the part of a box that may lie in the free area of its layer: in the keep-out, or on met4 in the
# strips by arithmetic on x. The macro outlines are taken off later, with the free area.
proc free_part {layer x0 y0 x1 y1} {
    global keepout reserved half_strip pitch
    set parts {}
    lassign $keepout k0 l0 k1 l1
    if {$x1 > $k0 && $x0 < $k1 && $y1 > $l0 && $y0 < $l1} {
        lappend parts [list [expr {max($x0, $k0)}] [expr {max($y0, $l0)}] [expr {min($x1, $k1)}] [expr {min($y1, $l1)}]]
    }
    if {$layer eq "met4"} {
        set first [lindex $reserved 0]
        set period [expr {4 * $pitch}]
        set low [expr {max(0, int(ceil(double($x0 - $half_strip - $first) / $period)))}]
        set high [expr {min([llength $reserved] - 1, int(floor(double($x1 + $half_strip - $first) / $period)))}]
        for {set track $low} {$track <= $high} {incr track} {
            set centre [lindex $reserved $track]
            set a0 [expr {max($x0, $centre - $half_strip)}]
            set a1 [expr {min($x1, $centre + $half_strip)}]
            if {$a1 > $a0} {
                lappend parts [list $a0 $y0 $a1 $y1]
            }
        }
    }
    return $parts
}

# Collect every block shape that reaches into a free area: wires, vias, special wires, pins and cells
set occupied {}
proc take {layer x0 y0 x1 y1} {
    global occupied layers
    if {$layer ni $layers || $x1 <= $x0 || $y1 <= $y0} {
        return
    }
    foreach part [free_part $layer $x0 $y0 $x1 $y1] {
        dict lappend occupied $layer $part
    }
}
set via_boxes {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                set box [$shape getBox]
                take [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set name [$via getName]
            if {![dict exists $via_boxes $name]} {
                dict set via_boxes $name [lmap box [$via getBoxes] {
                    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }]
            }
            lassign [$shape getViaXY] x y
            foreach box [dict get $via_boxes $name] {
                lassign $box layer a0 b0 a1 b1
                take $layer [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                take [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                continue
            }
            foreach box [$sbox getViaBoxes] {
                take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {li1 met1} {
        take $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Obstruct each layer over the die less its free area, and over every block shape inside that area. Cut the
# signal pins out with their layer's spacing, so that the chip's router reaches each pin from the edge.
set die_set [odb::newSetFromRect {*}$die_box]
set obstructions {}
foreach layer $layers {
    set obstruction [odb::subtractSet $die_set $free($layer)]
    set inside 0
    if {[dict exists $occupied $layer]} {
        set parts [odb::orSets [lmap part [dict get $occupied $layer] {odb::newSetFromRect {*}$part}]]
        set parts [odb::andSet $parts $free($layer)]
        set inside [llength [odb::getPolygons $parts]]
        set obstruction [odb::orSet $obstruction $parts]
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    set obstruction [odb::subtractSet $obstruction [odb::newSetFromRect \
                        [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
                }
            }
        }
    }
    set rects [odb::getRectangles $obstruction]
    dict set obstructions $layer $rects
    puts "abstract: $layer obstruction of [llength $rects] rectangles, with $inside pieces of block metal inside the free area"
}

# Write the obstructions in place of the writer's, with nothing on met5 but the supply pins
set text [read [set channel [open $pins_lef]]]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $::env(TOP)\n" $text]
if {$start < 0 || $end < 0} {
    error "abstract: no obstruction section in $pins_lef"
}
set section "\n  OBS\n"
dict for {layer rects} $obstructions {
    append section "    LAYER $layer ;\n"
    foreach rect $rects {
        append section [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$rect xMin] / $um}] [expr {[$rect yMin] / $um}] \
            [expr {[$rect xMax] / $um}] [expr {[$rect yMax] / $um}]]
    }
}
append section "  END"
set channel [open $::env(LEF_OUT) w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$section[string range $text $end end]"
close $channel
file delete $pins_lef
puts "abstract: wrote $::env(LEF_OUT)"
