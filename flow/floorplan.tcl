# Floorplan

source flow/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set um [expr {double($dbu)}]
set site_width 0.46
set row_height 2.72

# Outline of release 2.0, the largest that the die-area budget allows at 1.6:1: 714 reserved-track
# periods wide and 600 rows of core high
set die_width 2627.52
set die_height 1642.88
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]

# Plan figures. A channel depth counts from the macro edge and holds its 5 um halo. The band rows are
# what the capture registers, the pin drivers and the units of each band need; the lane band takes the
# height that is left.
set keepout_width_share 0.30
set keepout_height_share 0.25
set halo 5.0
set north_edge_channel 25.0
set spectra_channel 40.0
set centre_north_channel 35.0
set centre_south_channel 25.0
set south_band_rows 30.0
set south_north_channel 25.0
set south_edge_channel 30.0
set side_channel 12.0
set centre_side_channel 80.0
set south_side_channel 70.0
set sequencer_channel 60.0
set edge_reach 30.0
set island_depth [expr {4 * $row_height}]
set island_reach 30.0
set side_island_width [expr {48 * $site_width}]
set island_margin 15.0

# Gaps of each macro row from west to east: the edge gaps and openings share the row's free width in the
# proportions of the vertical demand that global routing found across them
set north_west_gap 85.0
set spectra_gap 50.0
set centre_gaps {53 116 156 116 53}
set south_gaps {54 220 226 68}

# Find the SRAMs by their wrappers
proc find_macros {pattern} {
    global block
    lmap name [lsort [lmap cell [get_cells $pattern] {get_full_name $cell}]] {$block findInst $name}
}
lassign [find_macros u_spc*.u_macro] spectra0 spectra1
lassign [find_macros u_fac*.u_macro] factor0 factor1 factor2
set event_buffer [find_macros u_evb.u_macro]
set working_matrix [find_macros u_wkn.u_macro]
set working_factor [find_macros u_wkl.u_macro]
set result_buffer [find_macros u_rbf.u_macro]
set north_row [list $spectra0 $spectra1]
set centre_row [list $factor0 $working_matrix $working_factor $result_buffer]
set south_row [list $event_buffer $factor1 $factor2]
foreach inst [concat $north_row $centre_row $south_row] {
    if {$inst in {NULL {}}} {
        error "floorplan: an SRAM of the plan is missing from the netlist"
    }
}

# Measure the cells and macros of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($um * $um)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Give the x position within one reserved-track period with the fewest met4 pins whose span holds a
# reserved track's centre line, edges included, since such a pin can be left only by a via3 and met3.
# Count in database units, so that a centre line on a pin's edge is seen alike everywhere.
set met4 [$tech findLayer met4]
set met4_pitch 0.92
set met4_offset 0.46
set reserved_period [expr {4 * $met4_pitch}]
set reserved_half_width 0.15
proc met4_pin_spans {inst orient} {
    global met4
    set master [$inst getMaster]
    set width [$master getWidth]
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $met4} {
                    continue
                }
                switch $orient {
                    R0 - MX { lappend spans [list [$box xMin] [$box xMax]] }
                    R180 - MY { lappend spans [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]] }
                }
            }
        }
    }
    return $spans
}
proc reserved_hits {spans x} {
    global reserved_period met4_offset met4_pitch dbu
    set period [expr {round($reserved_period * $dbu)}]
    set first [expr {round(($met4_offset + 3 * $met4_pitch) * $dbu)}]
    set shift [expr {round($x * $dbu)}]
    set hits 0
    foreach span $spans {
        lassign $span low high
        set low [expr {$low + $shift}]
        set high [expr {$high + $shift}]
        set track [expr {$first + ($low - $first + $period - 1) / $period * $period}]
        if {$track <= $high} {
            incr hits
        }
    }
    return $hits
}
proc best_offset {inst orient x direction} {
    set x [expr {round($x * 200) / 200.0}]
    set spans [met4_pin_spans $inst $orient]
    set best_x $x
    set best_hits [reserved_hits $spans $x]
    set moves {}
    if {$direction == 0} {
        for {set step 1} {$step <= 368} {incr step} {
            lappend moves $step [expr {-$step}]
        }
    } else {
        for {set step 1} {$step < 736} {incr step} {
            lappend moves [expr {$direction * $step}]
        }
    }
    foreach move $moves {
        set trial [expr {$x + $move * 0.005}]
        set hits [reserved_hits $spans $trial]
        if {$hits < $best_hits} {
            set best_hits $hits
            set best_x $trial
        }
    }
    return [list [format %.3f $best_x] $best_hits]
}

# Snap a length to a grid
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Set a top edge 0.8 um above a multiple of 6.9 um, where the SRAMs' side pins routed in columns
proc top_on_grid {top direction} {
    if {$direction > 0} {
        return [expr {[snap_up [expr {$top - 0.8}] 6.9] + 0.8}]
    }
    return [expr {[snap_down [expr {$top - 0.8}] 6.9] + 0.8}]
}

proc macro_size {inst} {
    global um
    set master [$inst getMaster]
    list [expr {[$master getWidth] / $um}] [expr {[$master getHeight] / $um}]
}
proc row_height_of {row} {
    set height 0
    foreach inst $row {
        set height [expr {max($height, [lindex [macro_size $inst] 1])}]
    }
    return $height
}

# Place a macro at its least-hit offset from an x, moving east or west, and record it
set places {}
proc put {inst orient x y direction} {
    global places
    lassign [best_offset $inst $orient $x $direction] x hits
    dict set places $inst [list $x $y $orient $hits]
    return $x
}
proc place_x0 {inst} {
    global places
    lindex [dict get $places $inst] 0
}
proc place_x1 {inst} {
    global places
    expr {[lindex [dict get $places $inst] 0] + [lindex [macro_size $inst] 0]}
}

set keepout_x [expr {$die_width - [snap_up [expr {$keepout_width_share * $die_width}] $site_width]}]
set keepout_y [expr {$die_height - [snap_up [expr {$keepout_height_share * $die_height}] $row_height]}]
set macro_height [row_height_of [concat $north_row $centre_row $south_row]]

# Stack the rows of macros. The south row stands on its edge rows and channel, the centre row on the
# south band, and the north row hangs from its edge rows and channel. The lane band takes the height
# that is left between the centre and north rows.
set south_top [top_on_grid [expr {$core_y0 + $south_edge_channel + $macro_height}] 1]
set south_bottom [expr {$south_top - $macro_height}]
set centre_top [top_on_grid [expr {$south_top + $south_north_channel + $south_band_rows + $centre_south_channel + $macro_height}] 1]
set centre_bottom [expr {$centre_top - $macro_height}]
set north_top [top_on_grid [expr {$core_y1 - $north_edge_channel}] -1]
set north_bottom [expr {$north_top - $macro_height}]
set lane_rows [expr {$north_bottom - $centre_top - $spectra_channel - $centre_north_channel}]
puts [format "floorplan: rows of macros at y %.2f, %.2f and %.2f (tops), south band %.1f um, lane band %.1f um with %.1f um of rows" \
    $north_top $centre_top $south_top [expr {$centre_bottom - $south_top}] [expr {$north_bottom - $centre_top}] $lane_rows]
if {$lane_rows < 60} {
    error "floorplan: the lane band keeps $lane_rows um of rows between its channels"
}

# Place a row of macros with their top edges on one line, each at the x that the gaps before it give, moved
# by at most half a reserved-track period either way, so that every gap keeps its planned width within that
proc place_row {insts gaps orient top} {
    global core_x0
    set x $core_x0
    foreach inst $insts gap [lrange $gaps 0 [expr {[llength $insts] - 1}]] {
        lassign [macro_size $inst] width height
        set x [expr {$x + $gap}]
        put $inst $orient $x [expr {$top - $height}] 0
        set x [expr {$x + $width}]
    }
}

# Place the spectra banks in the north row, port 0 south to the lanes and port 1 north to the edge
# channel. The rest of the row, east of u_spc1 and below the keep-out, takes the sequencer.
place_row $north_row [list $north_west_gap $spectra_gap] R0 $north_top

# Place the centre row, port 0 north to the lane band: u_fac0 at the west end, the working banks, and
# u_rbf at the east end, whose port 1 then faces the host logic
place_row $centre_row $centre_gaps MX $centre_top

# Place the south row, port 0 north to the south band: u_evb at the west end next to ingress, u_fac1 and
# u_fac2. Each gap lifts the port-1 words of the banks beside it to the south band.
place_row $south_row $south_gaps MX $south_top

# Give each macro its routing channels, the halo of each edge, and stop where one reaches past the core,
# into the keep-out or into another macro
set channel_depths [dict create \
    north [list $north_edge_channel $spectra_channel $side_channel] \
    centre [list $centre_north_channel $centre_south_channel $centre_side_channel] \
    south [list $south_north_channel $south_edge_channel $south_side_channel]]
set channels {}
set boxes {}
foreach {row insts} [list north $north_row centre $centre_row south $south_row] {
    lassign [dict get $channel_depths $row] north_depth south_depth side_depth
    foreach inst $insts {
        lassign [dict get $places $inst] x y
        lassign [macro_size $inst] width height
        lappend boxes [list $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set west [expr {$x - ($inst eq [lindex $centre_row 0] ? $side_channel : $side_depth)}]
        set east [expr {$x + $width + ($inst eq $spectra1 ? $sequencer_channel : \
                                       $inst eq [lindex $centre_row end] ? $side_channel : $side_depth)}]

        # Make the gap between the spectra banks all channel, with islands at the side pins only. Its 26 um
        # column of rows held the weight unit's constant registers on clock leaves 400 um long, and the
        # address wires to u_spc1's west pins detoured round them until one missed setup.
        if {$inst eq $spectra0} {
            set east [expr {$x + $width + $spectra_gap / 2}]
        }
        if {$inst eq $spectra1} {
            set west [expr {$x - $spectra_gap / 2}]
        }

        # Run a channel that ends near the core edge on to it, since rows there would serve only the pins.
        # The west gaps of the north and centre rows hold no rows at all: each is a pocket that joins the
        # bands only at its ends, and the dense unit that placement put there left most of the router's
        # violations in it.
        if {$west - $core_x0 < $edge_reach || $inst eq $spectra0 || $inst eq [lindex $centre_row 0]} {
            set west $core_x0
        }
        if {$core_x1 - $east < $edge_reach} {
            set east $core_x1
        }
        set south [expr {$row eq "south" ? $core_y0 : $y - $south_depth}]
        set north [expr {$row eq "north" ? $core_y1 : $y + $height + $north_depth}]
        lappend channels [list $west $south $east $north]
    }
}

# Give the pin groups on a macro's edge a row island beyond the halo, for their capture registers and drivers,
# where the channel runs to the die edge or, on a side, is deeper than the island reach. Pins less than twice
# the margin apart form one group. Spans run along the edge in the macro's own axes, north up. An island on
# a side is wide enough for a strap pair of its own, which no other strap reaches.
proc edge_pin_spans {inst orient edge} {
    global um
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$orient eq "MX"} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                switch $edge {
                    south { set on [expr {$y0 < 1000}]; set span [list [$box xMin] [$box xMax]] }
                    north { set on [expr {$y1 > $height - 1000}]; set span [list [$box xMin] [$box xMax]] }
                    west { set on [expr {[$box xMin] < 1000}]; set span [list $y0 $y1] }
                    east { set on [expr {[$box xMax] > $width - 1000}]; set span [list $y0 $y1] }
                }
                if {$on} {
                    lappend spans [lmap value $span {expr {$value / $um}}]
                }
            }
        }
    }
    set groups {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $groups] && $low - [lindex $groups end 1] < 2 * $::island_margin} {
            lset groups end 1 [expr {max([lindex $groups end 1], $high)}]
        } else {
            lappend groups [list $low $high]
        }
    }
    return $groups
}
set islands {}
set side_islands 0
foreach {row insts orient} [list north $north_row R0 centre $centre_row MX south $south_row MX] {
    foreach inst $insts {
        lassign [dict get $places $inst] x y
        lassign [macro_size $inst] width height
        lassign [lindex $channels [lsearch -index 0 $boxes $inst]] c0 d0 c1 d1
        set edges {}
        if {$row eq "north"} {
            lappend edges north
        }
        if {$row eq "south"} {
            lappend edges south
        }
        if {$x - $c0 > $island_reach || $inst eq $spectra1} {
            lappend edges west
        }
        if {$c1 - $x - $width > $island_reach || $inst eq $spectra0} {
            lappend edges east
        }
        foreach edge $edges {
            foreach group [edge_pin_spans $inst $orient $edge] {
                lassign $group low high
                switch $edge {
                    north {
                        set island [list [expr {$x + $low - $island_margin}] [expr {$y + $height + $halo}] \
                                        [expr {$x + $high + $island_margin}] [expr {$y + $height + $halo + $island_depth}]]
                    }
                    south {
                        set island [list [expr {$x + $low - $island_margin}] [expr {$y - $halo - $island_depth}] \
                                        [expr {$x + $high + $island_margin}] [expr {$y - $halo}]]
                    }
                    west {
                        set island [list [expr {$x - $halo - $side_island_width}] [expr {$y + $low - $island_margin}] \
                                        [expr {$x - $halo}] [expr {$y + $high + $island_margin}]]
                        incr side_islands
                    }
                    east {
                        set island [list [expr {$x + $width + $halo}] [expr {$y + $low - $island_margin}] \
                                        [expr {$x + $width + $halo + $side_island_width}] [expr {$y + $high + $island_margin}]]
                        incr side_islands
                    }
                }
                lassign $island i0 j0 i1 j1
                lappend islands [list [expr {max($i0, $core_x0)}] [expr {max($j0, $core_y0)}] \
                                     [expr {min($i1, $core_x1)}] [expr {min($j1, $core_y1)}]]
            }
        }
    }
}
puts "floorplan: [llength $islands] row islands at the pin groups of the channels, $side_islands of them on macro sides"
foreach box $boxes channel $channels {
    lassign $box inst x0 y0 x1 y1
    lassign $channel c0 d0 c1 d1
    if {$c0 < $core_x0 - 1e-6 || $d0 < $core_y0 - 1e-6 || $c1 > $core_x1 + 1e-6 || $d1 > $core_y1 + 1e-6} {
        error "floorplan: the channels of [$inst getName] reach past the core"
    }
    if {$c1 > $keepout_x && $d1 > $keepout_y} {
        error "floorplan: the channels of [$inst getName] reach into the keep-out"
    }
    foreach other $boxes {
        lassign $other other_inst a0 b0 a1 b1
        if {$other_inst ne $inst && $c0 < $a1 - 1e-6 && $a0 < $c1 - 1e-6 && $d0 < $b1 - 1e-6 && $b0 < $d1 - 1e-6} {
            error "floorplan: the channels of [$inst getName] reach into [$other_inst getName]"
        }
    }
}

# Keep the areas of the plan with the design, one or more boxes each, for the unit regions and the
# floorplan check
set plan_areas {}
proc keep_area {name args} {
    global block plan_areas
    lappend plan_areas $name
    odb::dbStringProperty_create $block "plan_area:$name" [lmap value $args {format %.3f $value}]
}
set sequencer_x [expr {[place_x1 $spectra1] + $sequencer_channel}]
keep_area lane_band $core_x0 $centre_top $sequencer_x $north_bottom
keep_area sequencer $sequencer_x $centre_top $core_x1 $keepout_y $sequencer_x $keepout_y $keepout_x $core_y1
keep_area south_band $core_x0 $south_top $core_x1 $centre_bottom
keep_area ingress $core_x0 $south_top [expr {[place_x1 $event_buffer] + $side_channel}] $centre_bottom \
    $core_x0 $centre_bottom [place_x0 $factor0] $centre_top
keep_area host [expr {[place_x0 $result_buffer] - $side_channel}] $south_top $core_x1 $centre_top
odb::dbStringProperty_create $block plan_areas $plan_areas
puts [format "floorplan: sequencer region %.1f x %.1f um east of u_spc1 below the keep-out" \
    [expr {$core_x1 - $sequencer_x}] [expr {$keepout_y - $centre_top}]]

# Make the die and its rows, less the keep-out. The rows stop a site and a row short of it, so that no
# rail reaches in.
set notch_x [expr {$keepout_x - $site_width}]
set notch_y [expr {$margin_y + [snap_down [expr {$keepout_y - $row_height / 2 - $margin_y}] $row_height]}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y \
                    $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Cut the routing channels out of the rows, and drop a piece narrower than 20 sites
set site [[lindex [$block getRows] 0] getSite]
set channel_boxes [lmap channel $channels {lmap value $channel {expr {round($value * $um)}}}]
set island_boxes [lmap island $islands {lmap value $island {expr {round($value * $um)}}}]
set min_piece [expr {20 * round($site_width * $um)}]
set site_step [expr {round($site_width * $um)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach channel $channel_boxes {
        lassign $channel c0 d0 c1 d1
        if {$d0 >= [$box yMax] || $d1 <= [$box yMin]} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$c1 <= $low || $c0 >= $high} {
                lappend kept $piece
                continue
            }
            set cut0 [expr {[$box xMin] + ($c0 - [$box xMin]) / $site_step * $site_step}]
            set cut1 [expr {[$box xMin] + ($c1 - [$box xMin] + $site_step - 1) / $site_step * $site_step}]
            if {$cut0 > $low} {
                lappend kept [list $low $cut0]
            }
            if {$cut1 < $high} {
                lappend kept [list $cut1 $high]
            }
        }
        set pieces $kept
    }

    # Put back the islands that hold this row whole
    foreach island $island_boxes {
        lassign $island c0 d0 c1 d1
        if {$d0 <= [$box yMin] && $d1 >= [$box yMax]} {
            set low [expr {[$box xMin] + ($c0 - [$box xMin] + $site_step - 1) / $site_step * $site_step}]
            set high [expr {[$box xMin] + ($c1 - [$box xMin]) / $site_step * $site_step}]
            lappend pieces [list [expr {max($low, [$box xMin])}] [expr {min($high, [$box xMax])}]]
        }
    }
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $piece
        }
    }
    set pieces $merged
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece low high
        if {$high - $low >= $min_piece} {
            odb::dbRow_create $block "${name}_$index" $site $low $y $orient HORIZONTAL [expr {($high - $low) / $site_step}] $site_step
            incr index
        }
    }
}
odb::dbStringProperty_create $block routing_channels [join [lmap channel $channels {lmap value $channel {format %.3f $value}}]]
odb::dbStringProperty_create $block row_islands [join [lmap island $islands {lmap value $island {format %.3f $value}}]]
puts [format "floorplan: die %.2f x %.2f um, keep-out from x %.2f and y %.2f" $die_width $die_height $keepout_x $keepout_y]

# Place the SRAMs
dict for {inst place} $places {
    lassign $place x y orient hits
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "floorplan: %-14s %-3s at %8.3f %8.3f, %d met4 pins on reserved tracks" [$inst getName] $orient $x $y $hits]
}
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macro_insts $inst
    }
}

# Keep the PLL's corner free of cells and of wires on every layer
set keepout_box [list [expr {round($keepout_x * $um)}] [expr {round($keepout_y * $um)}] \
                     [expr {round($die_width * $um)}] [expr {round($die_height * $um)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout_box
    }
}

# Give the placed x spans of a macro's pins on its south or north edge
proc placed_edge_pins {inst edge} {
    global met4
    set box [$inst getBBox]
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {($edge eq "south" && [$pin yMin] == [$box yMin]) || ($edge eq "north" && [$pin yMax] == [$box yMax])} {
            lappend spans [list [$pin xMin] [$pin xMax]]
        }
    }
    return $spans
}

# Give how far a reserved track's obstruction stops short of a macro edge. A met4 pin that ends on the edge
# closer than met4 spacing to the track's footprint, without covering it, would break spacing with the
# obstruction's corner, and equally with a chip wire on the track, so the obstruction ends one spacing off
# the edge there. Where a pin covers the footprint, the obstruction runs to the edge, and the pin is left by
# a via3 inside it.
set met4_spacing [expr {round(0.3 * $um)}]
proc edge_setback {spans x} {
    global half met4_spacing
    set setback 0
    foreach span $spans {
        lassign $span low high
        if {$high > $x - $half && $low < $x + $half} {
            return 0
        }
        set gap [expr {$low >= $x + $half ? $low - $x - $half : $x - $half - $high}]
        if {$gap < $met4_spacing} {
            set setback $met4_spacing
        }
    }
    return $setback
}

# Reserve every fourth met4 track, index 3 mod 4, for the chip's nets, outside the macro outlines
set grid [$block findTrackGrid $met4]
set track_xs [$grid getGridX]
set macro_spans {}
foreach inst $macro_insts {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                             [placed_edge_pins $inst south] [placed_edge_pins $inst north]]
}
set half [expr {round($reserved_half_width * $um)}]
set die_top [expr {round($die_height * $um)}]
set reserved 0
set setbacks 0
for {set index 3} {$index < [llength $track_xs]} {incr index 4} {
    set x [lindex $track_xs $index]
    set free [list [list 0 $die_top]]
    if {$x + $half > [lindex $keepout_box 0]} {
        set free [list [list 0 [lindex $keepout_box 1]]]
    }
    foreach span $macro_spans {
        lassign $span x0 y0 x1 y1 south_pins north_pins
        if {$x + $half <= $x0 || $x - $half >= $x1} {
            continue
        }
        set south_setback [edge_setback $south_pins $x]
        set north_setback [edge_setback $north_pins $x]
        set y0 [expr {$y0 - $south_setback}]
        set y1 [expr {$y1 + $north_setback}]
        incr setbacks [expr {($south_setback > 0) + ($north_setback > 0)}]
        set pieces {}
        foreach piece $free {
            lassign $piece low high
            if {$y0 > $low} {
                lappend pieces [list $low [expr {min($high, $y0)}]]
            }
            if {$y1 < $high} {
                lappend pieces [list [expr {max($low, $y1)}] $high]
            }
        }
        set free $pieces
    }
    foreach piece $free {
        lassign $piece low high
        if {$high > $low} {
            odb::dbObstruction_create $block $met4 [expr {$x - $half}] $low [expr {$x + $half}] $high
        }
    }
    incr reserved
}
puts "floorplan: $reserved reserved met4 tracks, $setbacks obstruction ends set back from a macro edge"

# Place a port on a side edge at a height, on a met3 track
proc place_side_port {name edge y} {
    global die_width
    set y [expr {0.34 + round(($y - 0.34) / 0.68) * 0.68}]
    set x [expr {$edge eq "west" ? 0.5 : $die_width - 0.5}]
    place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.0 0.3}
}
set pin_pitch [expr {4 * 0.68}]

# Place s_axis on the west edge at the south band, beside ingress and u_evb port 0
set south_middle [expr {($south_top + $centre_top - [row_height_of $centre_row]) / 2}]
set event_ports [concat [lsort -dictionary -decreasing [lmap port [get_ports s_axis_tdata*] {get_full_name $port}]] s_axis_tvalid s_axis_tlast s_axis_tready]
set event_high [expr {$south_middle + [llength $event_ports] * $pin_pitch / 2}]
set y $event_high
foreach port $event_ports {
    place_side_port $port west $y
    set y [expr {$y - $pin_pitch}]
}
set event_low $y

# Place clk_core, its reset and the scan controls at the middle of the west edge
set middle [expr {($centre_top + $north_bottom) / 2}]
set y [expr {$middle + 2 * $pin_pitch}]
foreach port {scan_mode rst_core_n clk_core scan_en} {
    place_side_port $port west $y
    set y [expr {$y - $pin_pitch}]
}

# Place each chain's scan_in and scan_out together, spread over the west edge apart from the other groups
set chains [llength [get_ports scan_in*]]
set span_low [expr {$event_high + 20}]
set span_high [expr {$core_y1 - 20}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {$span_low + ($chain + 0.5) * ($span_high - $span_low) / $chains}]
    if {abs($y - $middle) < 6 * $pin_pitch} {
        set y [expr {$middle + ($y < $middle ? -6 : 6) * $pin_pitch}]
    }
    place_side_port "scan_in\[$chain\]" west [expr {$y - $pin_pitch / 2}]
    place_side_port "scan_out\[$chain\]" west [expr {$y + $pin_pitch / 2}]
}

# Place m_axis, clk_host and its reset on the east edge at the south band, beside u_rbf port 1
set host_ports [concat [lsort -dictionary -decreasing [lmap port [get_ports m_axis_tdata*] {get_full_name $port}]] \
                    m_axis_tvalid m_axis_tlast m_axis_tready clk_host rst_host_n]
set y [expr {$south_middle + [llength $host_ports] * $pin_pitch / 2}]
foreach port $host_ports {
    place_side_port $port east $y
    set y [expr {$y - $pin_pitch}]
}

# Cut the rows under the macros and their 5 um halos, and place a tap in every row piece
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# Stop at a macro off the manufacturing grid, outside the core or over another
set grid_step [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
foreach inst $macro_insts {
    set box [$inst getBBox]
    if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $macro_insts {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# Report the starting utilization over the rows, and the rows of each area of the plan
set row_boxes {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / ($um * $um)}]
}

# Report the starting utilization as the requirement measures it: the synthesized cells over the die less
# the macros, the halos with the routing channels, and the keep-out. Whatever of the core is neither row,
# macro nor keep-out is halo or channel.
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / ($um * $um)}]
set keepout_area [expr {($die_width - $keepout_x) * ($die_height - $keepout_y)}]
set keepout_in_core [expr {($core_x1 - $keepout_x) * ($core_y1 - $keepout_y)}]
set channel_area [expr {$core_area - $keepout_in_core - $macro_area - $row_area}]
set free_area [expr {$die_width * $die_height - $keepout_area - $macro_area - $channel_area}]
odb::dbDoubleProperty_create $block free_area $free_area
puts [format "floorplan: die %.0f um2, keep-out %.0f, macros %.0f, halos and channels %.0f, free %.0f um2" \
    [expr {$die_width * $die_height}] $keepout_area $macro_area $channel_area $free_area]
puts [format "floorplan: rows %.0f um2, starting utilization %.1f%% of the free area (cells %.0f um2)" \
    $row_area [expr {100 * $cell_area / $free_area}] $cell_area]
foreach name $plan_areas {
    set area 0.0
    set boxes [[odb::dbStringProperty_find $block "plan_area:$name"] getValue]
    foreach {x0 y0 x1 y1} $boxes {
        foreach box $row_boxes {
            lassign $box a0 b0 a1 b1
            set w [expr {min($x1, $a1) - max($x0, $a0)}]
            set h [expr {min($y1, $b1) - max($y0, $b0)}]
            if {$w > 0 && $h > 0} {
                set area [expr {$area + $w * $h}]
            }
        }
    }
    lassign $boxes x0 y0 x1 y1
    puts [format "floorplan: %-13s %7.1f x %6.1f um first box, rows %7.0f um2" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $area]
}

source flow/save.tcl
