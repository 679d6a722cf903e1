# Floorplan and scan targets

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$tech getDbUnitsPerMicron])}]
set misses 0

# Report a target and count a miss
proc target {met text} {
    global misses
    if {$met} {
        puts "check: pass  $text"
    } else {
        puts "check: MISS  $text"
        incr misses
    }
}

# Give a box in um
proc box_um {box} {
    global um
    list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set keepout [list [expr {$die_x1 - 0.30 * $die_width}] [expr {$die_y1 - 0.25 * $die_height}] $die_x1 $die_y1]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    } else {
        lappend cells $inst
    }
}

# Hold the outline to 1.6:1, long side east-west
target [expr {abs($die_width / $die_height - 1.6) < 0.01}] [format "die %.1f x %.1f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# Hold the die to the release 2.0 outline
set outline_width 2627.52
set outline_height 1642.88
target [expr {abs($die_width - $outline_width) < 0.005 && abs($die_height - $outline_height) < 0.005}] \
    [format "die %.2f x %.2f um against the release 2.0 outline, %.2f x %.2f um" $die_width $die_height $outline_width $outline_height]

# Read the die-area budget from the goals of the limits
set limits_file signoff/$::env(TOP).limits.toml
set budget {}
if {![catch {open $limits_file} channel]} {
    set goals {}
    set in_goal 0
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {(^|\s)#.*$} $line {}]]
        if {[string match {\[*} $line]} {
            set in_goal [expr {$line eq {[[goal]]}}]
            if {$in_goal} {
                lappend goals {}
            }
        } elseif {$in_goal && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            lset goals end [dict replace [lindex $goals end] $key [string trim $value {"}]]
        }
    }
    close $channel
    foreach goal $goals {
        if {[dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2" && [dict exists $goal min] && [dict exists $goal max]} {
            set budget [list [string map {_ {}} [dict get $goal min]] [string map {_ {}} [dict get $goal max]]]
        }
    }
}
set die_area [expr {$die_width * $die_height}]
lassign $budget area_min area_max
if {[string is double -strict $area_min] && [string is double -strict $area_max]} {
    target [expr {$die_area >= $area_min && $die_area <= $area_max}] \
        [format "die area %.0f um2 within the budget of the limits, %.0f to %.0f um2" $die_area $area_min $area_max]
} else {
    target 0 "die-area budget (goal die_area_um2, min and max) read from $limits_file"
}

# Measure the rows
set row_area 0.0
set row_boxes {}
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    lappend row_boxes $box
    lassign $box x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# Recompute the starting utilization as the requirement measures it: the synthesized cells over the die less
# the keep-out, the macros, and the halos with the routing channels. Whatever of the core is neither keep-out,
# macro nor row is halo or channel.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
set keepout_in_core [expr {max(0, min($core_x1, $keepout_x1) - max($core_x0, $keepout_x0)) *
                           max(0, min($core_y1, $keepout_y1) - max($core_y0, $keepout_y0))}]
set macro_area 0.0
dict for {name inst} $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
}
set channel_area [expr {$core_area - $keepout_in_core - $macro_area - $row_area}]
set free_area [expr {$die_area - $keepout_area - $macro_area - $channel_area}]
puts [format "check: figure die %.0f um2 less keep-out %.0f, macros %.0f, halos and channels %.0f leaves %.0f um2 free, with %.0f um2 of rows" \
    $die_area $keepout_area $macro_area $channel_area $free_area $row_area]
set synthesized_property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set free_property [odb::dbDoubleProperty_find $block free_area]
if {$synthesized_property eq "NULL" || $free_property eq "NULL"} {
    target 0 "floorplan records the synthesized cell area and its free area"
} else {
    set synthesized_area [$synthesized_property getValue]
    set starting [expr {100 * $synthesized_area / $free_area}]
    set planned_free [$free_property getValue]
    set apart [expr {100 * abs($free_area - $planned_free) / $planned_free}]
    target [expr {$starting >= 42 && $starting <= 48 && $apart <= 0.5}] \
        [format "starting utilization %.1f%% of the free area with %.0f um2 of synthesized cells (42%% to 48%%), free area %.2f%% from the floorplan's %.0f um2 (0.5%% at most)" \
            $starting $synthesized_area $apart $planned_free]
}

# Measure all placed cells over the rows
set placed_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
}
set placed [expr {100 * $placed_area / $row_area}]
target [expr {$placed <= 68}] [format "placed utilization %.1f%% with scan, taps and buffers (68%% at most to route)" $placed]

# Measure the placed utilization of each area that the floorplan keeps, over the rows in its boxes
proc clipped {box boxes} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach {a0 b0 a1 b1} $boxes {
        set w [expr {min($x1, $a1) - max($x0, $a0)}]
        set h [expr {min($y1, $b1) - max($y0, $b0)}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + $w * $h}]
        }
    }
    return $area
}

# Tell the cells that carry a padding site on each side, as the placement gives them: five or more signal pins,
# and the tie cell
proc padded {master} {
    if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
        return 1
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    expr {$signals >= 5}
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $um}]

set areas_property [odb::dbStringProperty_find $block plan_areas]
target [expr {$areas_property ne "NULL"}] "floorplan keeps the areas of its plan"
if {$areas_property ne "NULL"} {
    foreach name [$areas_property getValue] {
        set boxes [[odb::dbStringProperty_find $block "plan_area:$name"] getValue]
        set rows 0.0
        foreach box $row_boxes {
            set rows [expr {$rows + [clipped $box $boxes]}]
        }
        set used 0.0
        set padding 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            if {[string match *tapvpwrvgnd* [$master getName]]} {
                continue
            }
            set box [box_um [$inst getBBox]]
            set used [expr {$used + [clipped $box $boxes]}]
            if {[padded $master]} {
                lassign $box x0 y0 x1 y1
                set padding [expr {$padding + [clipped [list [expr {$x0 - $site_width}] $y0 $x0 $y1] $boxes] \
                    + [clipped [list $x1 $y0 [expr {$x1 + $site_width}] $y1] $boxes]}]
            }
        }
        target [expr {$rows > 0 && $used / $rows <= 0.68}] [format "%s placed at %.1f%% of %.0f um2 of rows (68%% at most)" \
            $name [expr {$rows > 0 ? 100 * $used / $rows : 0}] $rows]
        puts [format "check: figure %s with its padding sites (%.0f um2) at %.1f%% of its rows (62%% in the routability revision, judged at global routing)" \
            $name $padding [expr {$rows > 0 ? 100 * ($used + $padding) / $rows : 0}]]
    }
}

# Find nothing in the north-east keep-out of 30% x 25%, and an obstruction over it on every layer
set inside 0
foreach box $row_boxes {
    incr inside [overlaps $box $keepout]
}
foreach inst [$block getInsts] {
    incr inside [overlaps [box_um [$inst getBBox]] $keepout]
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr inside [overlaps [box_um $box] $keepout]
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr inside [overlaps [box_um $box] $keepout]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_box [$wire getBBox]
        if {$wire_box ne "NULL"} {
            incr inside [overlaps [box_um $wire_box] $keepout]
        }
    }
}
target [expr {$inside == 0}] "keep-out holds no row, cell, pin or wire ($inside found)"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    lassign $keepout k0 k1 k2 k3
    if {$x0 <= $k0 + 1e-6 && $y0 <= $k1 + 1e-6 && $x1 >= $k2 - 1e-6 && $y1 >= $k3 - 1e-6} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set open_layers [lmap layer $routing_layers {expr {$layer in $blocked_layers ? [continue] : $layer}}]
target [expr {![llength $open_layers]}] "keep-out blocked on every routing layer (open: [join $open_layers {, }])"

# Find events and core control on the west edge, results and host control on the east edge below the
# keep-out, and the supplies on met5
proc pin_edge {bterm} {
    global die_x0 die_x1 die_y0 die_y1
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {$x0 <= $die_x0 + 1e-6} {
                return [list west $layer [expr {($y0 + $y1) / 2}]]
            }
            if {$x1 >= $die_x1 - 1e-6} {
                return [list east $layer [expr {($y0 + $y1) / 2}]]
            }
            return [list inside $layer [expr {($y0 + $y1) / 2}]]
        }
    }
    return {none {} 0}
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_edge $bterm] edge layer y
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "met5"} {
            lappend wrong "$name on $layer"
        }
    } elseif {[regexp {^(s_axis_|scan_|clk_core$|rst_core_n$)} $name]} {
        if {$edge ne "west"} {
            lappend wrong "$name $edge"
        }
    } elseif {[regexp {^(m_axis_|clk_host$|rst_host_n$)} $name]} {
        if {$edge ne "east" || $y > [lindex $keepout 1]} {
            lappend wrong "$name $edge"
        }
    } else {
        lappend wrong "$name has no planned edge"
    }
    if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {met1 met2 met3 met4}} {
        lappend wrong "$name on $layer"
    }
}
target [expr {![llength $wrong]}] "pins on their planned edges and layers [join [lrange $wrong 0 4] {, }]"

# Hold each macro to the plan's orientation and to the offset with the fewest met4 pins on reserved tracks
set planned {u_spc0.u_macro R0 u_spc1.u_macro R0 u_fac0.u_macro MX u_wkn.u_macro MX u_wkl.u_macro MX
             u_rbf.u_macro MX u_evb.u_macro MX u_fac1.u_macro MX u_fac2.u_macro MX}
set met4 [$tech findLayer met4]
set track_xs [[$block findTrackGrid $met4] getGridX]
set reserved_xs {}
for {set index 3} {$index < [llength $track_xs]} {incr index 4} {
    lappend reserved_xs [expr {[lindex $track_xs $index] / $um}]
}
set period [expr {[lindex $track_xs 7] - [lindex $track_xs 3]}]
proc reserved_hits {spans shift} {
    global track_xs period
    set first [lindex $track_xs 3]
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
foreach {name orient} $planned {
    if {![dict exists $macros $name]} {
        target 0 "$name is placed"
        continue
    }
    set inst [dict get $macros $name]
    target [expr {[$inst getOrient] eq $orient}] "$name in [$inst getOrient] ($orient planned)"
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer eq $met4} {
                lappend spans [list [$rect xMin] [$rect xMax]]
            }
        }
    }
    set hits [reserved_hits $spans 0]
    set fewest $hits
    for {set step 1} {$step < $period / 5} {incr step} {
        set fewest [expr {min($fewest, [reserved_hits $spans [expr {$step * 5}]])}]
    }
    target [expr {$hits == $fewest}] "$name has $hits met4 pins on reserved tracks, $fewest at best"
}

# Find no row within the 5 um halo of a macro
proc rows_in {region} {
    global row_boxes
    lassign $region x0 y0 x1 y1
    set area 0.0
    foreach box $row_boxes {
        lassign $box a0 b0 a1 b1
        set w [expr {min($x1, $a1) - max($x0, $a0)}]
        set h [expr {min($y1, $b1) - max($y0, $b0)}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + $w * $h}]
        }
    }
    expr {$area / (($x1 - $x0) * ($y1 - $y0))}
}
dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set halo [list [expr {$x0 - 4.99}] [expr {$y0 - 4.99}] [expr {$x1 + 4.99}] [expr {$y1 + 4.99}]]
    target [expr {[rows_in $halo] == 0}] "$name has no row within its 5 um halo"
}

# Hold the macros to their rows: spectra banks north, u_fac0, the working banks and u_rbf in the centre row
# with u_rbf at its east end, u_evb at the west end of the south row
proc macro_box {name} {
    global macros
    box_um [[dict get $macros $name] getBBox]
}
set rows {north {u_spc0 u_spc1} centre {u_fac0 u_wkn u_wkl u_rbf} south {u_evb u_fac1 u_fac2}}
set tops {}
dict for {row names} $rows {
    set members [lmap name $names {expr {[dict exists $macros $name.u_macro] ? "$name.u_macro" : [continue]}}]
    set row_tops [lsort -unique [lmap name $members {format %.2f [lindex [macro_box $name] 3]}]]
    target [expr {[llength $members] == [llength $names] && [llength $row_tops] == 1}] "$row row holds [join $names {, }] with one top edge ($row_tops)"
    dict set tops $row [lindex $row_tops 0]
    dict set order $row [lmap name [lsort -real -index 1 [lmap name $members {list $name [lindex [macro_box $name] 0]}]] {lindex $name 0}]
}
target [expr {[dict get $tops north] > [dict get $tops centre] && [dict get $tops centre] > [dict get $tops south]}] "rows in order north, centre, south"
target [expr {[lindex [dict get $order centre] end] eq "u_rbf.u_macro" && [lindex [dict get $order south] 0] eq "u_evb.u_macro"}] \
    "u_rbf at the east end of the centre row, u_evb at the west end of the south row"

# Hold the gaps of each macro row, from the core's west edge to the first macro and then from macro to macro,
# to the floorplan's plan. A macro moves east by up to one reserved-track period (3.68 um) to its best offset.
# Where the plan gives one gap more than the row has macros, the last is the gap to the core's east edge.
set planned_gaps {north {85 50} centre {53 116 156 116 53} south {54 220 226 68}}
dict for {row planned} $planned_gaps {
    set gaps {}
    set x $core_x0
    foreach name [dict get $order $row] {
        lassign [macro_box $name] x0 y0 x1 y1
        lappend gaps [expr {$x0 - $x}]
        set x $x1
    }
    lappend gaps [expr {$core_x1 - $x}]
    set gaps [lrange $gaps 0 [expr {[llength $planned] - 1}]]
    set off 0
    foreach gap $gaps plan $planned {
        if {$gap eq "" || abs($gap - $plan) > 4} {
            incr off
        }
    }
    target [expr {!$off}] [format "%s row gaps %s um from the west (%s planned, 4 um either way)" \
        $row [join [lmap gap $gaps {format %.1f $gap}] {, }] [join $planned {, }]]
}

# Find no row and no cell in the routing channels outside their macros, except in the row islands.
# Compare in database units, in which the floorplan's boxes are whole numbers.
proc dbu_boxes {values} {
    global um
    set boxes {}
    foreach {x0 y0 x1 y1} $values {
        lappend boxes [list [expr {round($x0 * $um)}] [expr {round($y0 * $um)}] [expr {round($x1 * $um)}] [expr {round($y1 * $um)}]]
    }
    return $boxes
}

# Give the area of a box that none of the covering boxes holds
proc uncovered {box covers} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach cover $covers {
        lassign $cover a0 b0 a1 b1
        foreach x [list $a0 $a1] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $b0 $b1] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set held 0
            foreach cover $covers {
                lassign $cover a0 b0 a1 b1
                if {$a0 <= $xa && $xb <= $a1 && $b0 <= $ya && $yb <= $b1} {
                    set held 1
                    break
                }
            }
            if {!$held} {
                set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
            }
        }
    }
    return $area
}

# Tell whether a box in database units reaches into a routing channel outside its macro and the row islands
proc in_channel {box} {
    global channel_macros island_boxes
    lassign $box x0 y0 x1 y1
    foreach {channel macro} $channel_macros {
        lassign $channel c0 d0 c1 d1
        if {$x0 >= $c1 || $x1 <= $c0 || $y0 >= $d1 || $y1 <= $d0} {
            continue
        }
        set part [list [expr {max($x0, $c0)}] [expr {max($y0, $d0)}] [expr {min($x1, $c1)}] [expr {min($y1, $d1)}]]
        if {[uncovered $part [concat [list $macro] $island_boxes]] > 0} {
            return 1
        }
    }
    return 0
}
set channels_property [odb::dbStringProperty_find $block routing_channels]
set islands_property [odb::dbStringProperty_find $block row_islands]
if {$channels_property eq "NULL" || $islands_property eq "NULL"} {
    target 0 "floorplan keeps its routing channels and row islands"
} else {
    set island_boxes [dbu_boxes [$islands_property getValue]]

    # Pair each channel box with the macro inside it
    set channel_macros {}
    set unpaired 0
    foreach channel [dbu_boxes [$channels_property getValue]] {
        lassign $channel c0 d0 c1 d1
        set inside {}
        dict for {name inst} $macros {
            set box [$inst getBBox]
            if {[$box xMin] >= $c0 && [$box yMin] >= $d0 && [$box xMax] <= $c1 && [$box yMax] <= $d1} {
                lappend inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $inside] == 1} {
            lappend channel_macros $channel [lindex $inside 0]
        } else {
            incr unpaired
        }
    }
    set intruders {}
    set row_count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[in_channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            incr row_count
            lappend intruders [$row getName]
        }
    }
    set cell_count 0
    foreach inst $cells {
        set box [$inst getBBox]
        if {[in_channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            incr cell_count
            lappend intruders [$inst getName]
        }
    }
    target [expr {!$unpaired && !$row_count && !$cell_count}] [format "routing channels of %d macros free of rows and cells but in %d row islands (%d rows, %d cells, %d channels without one macro) %s" \
        [expr {[llength $channel_macros] / 2}] [llength $island_boxes] $row_count $cell_count $unpaired [join [lrange $intruders 0 4] {, }]]
}

# Measure from each SRAM read-data pin to the D pin of every flop that its net drives, directly or through
# buffers, and list the farthest. A flop with an enable is a plain flop behind a hold mux of one or two gates,
# which counts as part of it where its Q feeds the mux back.
proc sinks {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}
proc flop_data {iterm} {
    expr {[regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"}
}
proc captures {net} {
    set found {}
    foreach iterm [sinks $net] {
        if {[flop_data $iterm]} {
            lappend found $iterm
            continue
        }

        # Follow the hold mux, which synthesis may build from one gate or two
        set path [list [$iterm getInst]]
        set frontier $path
        for {set depth 0} {$depth < 2} {incr depth} {
            set next {}
            foreach gate $frontier {
                foreach output [$gate getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach data [sinks [$output getNet]] {
                        if {![flop_data $data]} {
                            lappend next [$data getInst]
                            continue
                        }
                        set q [[$data getInst] findITerm Q]
                        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
                            continue
                        }
                        set held [lmap sink [sinks [$q getNet]] {$sink getInst}]
                        foreach member $path {
                            if {$member in $held} {
                                lappend found $data
                                break
                            }
                        }
                    }
                }
            }
            lappend path {*}$next
            set frontier $next
        }
    }
    return [lsort -unique $found]
}
proc centre_um {iterm} {
    global um
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2 * $um)}] [expr {([$box yMin] + [$box yMax]) / (2 * $um)}]
}
set distances {}
set read_pins 0
set unread 0
set uncaptured {}
dict for {name inst} $macros {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^dout[01]\[} $pin]} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || ![llength [sinks [$iterm getNet]]]} {
            incr unread
            continue
        }
        incr read_pins
        lassign [centre_um $iterm] pin_x pin_y
        set flops [captures [$iterm getNet]]
        if {![llength $flops]} {
            lappend uncaptured "$name/$pin"
        }
        foreach flop $flops {
            lassign [centre_um $flop] flop_x flop_y
            lappend distances [list [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}] "$name/$pin" [[$flop getInst] getName]]
        }
    }
}
set distances [lsort -real -decreasing -index 0 $distances]
set far [lmap entry $distances {expr {[lindex $entry 0] > 100 ? [format "%s %.1f um to %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]] : [break]}}]
target [expr {[llength $distances] && ![llength $far] && ![llength $uncaptured]}] [format "capture registers of %d read-data pins within %.1f um of their pins (100 um at most, %d pins unread), %d farther %s, %d pins without one %s" \
    $read_pins [expr {[llength $distances] ? [lindex $distances 0 0] : 0}] $unread [llength $far] [join [lrange $far 0 4] {, }] \
    [llength $uncaptured] [join [lrange $uncaptured 0 4] {, }]]

# Find a thin obstruction along each reserved met4 track outside the macros, and no strap on one
set obstructed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4 && [$box dx] < 1000} {
        dict incr covered [$box xMin] [$box dy]
    }
}
set uncovered 0
foreach x $reserved_xs {
    set need [expr {$die_height - ($x > [lindex $keepout 0] ? 0.25 * $die_height : 0)}]
    dict for {name inst} $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x > $x0 && $x < $x1} {
            set need [expr {$need - ($y1 - $y0)}]
        }
    }
    set have 0
    set key [expr {round(($x - 0.15) * $um)}]
    if {[dict exists $covered $key]} {
        set have [expr {[dict get $covered $key] / $um}]
    }
    if {$have < $need - 3} {
        incr uncovered
    }
}
target [expr {!$uncovered}] "[llength $reserved_xs] reserved met4 tracks obstructed outside the macros ($uncovered short)"
set on_reserved 0
foreach net {VPWR VGND} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met4} {
                continue
            }
            lassign [box_um $box] x0 y0 x1 y1
            foreach x $reserved_xs {
                if {$x > $x0 - 0.45 && $x < $x1 + 0.45} {
                    incr on_reserved
                }
            }
        }
    }
}
target [expr {!$on_reserved}] "no met4 strap on or beside a reserved track ($on_reserved found)"

# Find a free site on each side of every cell with five or more signal pins, where only fill may stand
set occupied {}
foreach inst $cells {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set fill [regexp {__(fill|decap)} [$master getName]]
    lappend occupied [list [format %.2f $y0] $x0 $x1 [expr {$signals >= 5}] $fill]
}
set crowded 0
set previous {}
foreach cell [lsort -index 0 [lsort -real -index 1 $occupied]] {
    if {$previous ne "" && [lindex $previous 0] eq [lindex $cell 0]} {
        set gap [expr {[lindex $cell 1] - [lindex $previous 2]}]
        set padded [expr {([lindex $previous 3] || [lindex $cell 3]) && ![lindex $previous 4] && ![lindex $cell 4]}]
        if {$padded && $gap < 0.46 - 1e-6} {
            incr crowded
        }
    }
    set previous $cell
}
target [expr {!$crowded}] "one free site beside every cell with five or more signal pins ($crowded pairs too close)"

# Trace a net back through buffers, inverters and clock gates to the cell or port that drives it
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|sdlclkp|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_} $master]} {
            set input [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
            continue
        }
        return [list cell $inst]
    }
    return {none {}}
}

# Follow the 8 chains from scan_in to scan_out, and hold them to balance, clk_core flops at both ends, a
# lockup latch at each change of clock, every flop in one, and no chain ending on a synchronizer's first stage
set clock_of {}
set flops 0
set non_scan 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        incr non_scan
    }
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
        incr flops
        dict set clock_of $inst [lindex [source_of [[$inst findITerm CLK] getNet]] 1]
    }
}
proc first_stage {inst} {
    global clock_of
    lassign [source_of [[$inst findITerm D] getNet]] kind origin
    if {$kind eq "port" && [string match rst_* $origin]} {
        return 1
    }
    expr {$kind eq "cell" && [dict exists $clock_of $origin] && [dict get $clock_of $origin] ne [dict get $clock_of $inst]}
}
# Find the next scan flop, lockup latch or scan output that a net feeds, through buffers and inverters, and the net that
# reaches it
proc next_link {net} {
    if {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*] >= 0} {
        return [list port $net]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* [[$inst getMaster] getName]])} {
            return [list $inst $net]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [next_link [$output getNet]] found through
                    if {$found ne "NULL"} {
                        return [list $found $through]
                    }
                }
            }
        }
    }
    return {NULL NULL}
}
set chain_lengths {}
set chained {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set unlocked 0
    set latch_clock ""
    while {$net ne "NULL"} {
        lassign [next_link $net] next net
        if {$next in {NULL port}} {
            break
        }
        if {[dict exists $clock_of $next]} {
            if {[llength $members] && [dict get $clock_of [lindex $members end]] ne [dict get $clock_of $next] && $latch_clock eq ""} {
                incr unlocked
            }
            lappend members $next
            dict set chained $next $chain
            set latch_clock ""
        } else {
            set latch_clock [lindex [source_of [[$next findITerm GATE_N] getNet]] 1]
        }
        set net [[$next findITerm Q] getNet]
    }
    set reaches [expr {$net ne "NULL" && "scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]}]
    target $reaches "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $members] flops"
    lappend chain_lengths [llength $members]
    if {[llength $members]} {
        set ends [list [dict get $clock_of [lindex $members 0]] [dict get $clock_of [lindex $members end]]]
        target [expr {$ends eq {clk_core clk_core}}] "chain $chain starts and ends on clk_core flops"
        target [expr {![first_stage [lindex $members end]]}] "chain $chain ends on no synchronizer's first stage"
    }
    target [expr {!$unlocked}] "chain $chain has a lockup latch at each change of clock ($unlocked without)"
}
target [expr {[llength $chain_lengths] == 8}] "[llength $chain_lengths] scan chains (8 planned)"
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
target [expr {$spread <= 3}] "chains balanced within $spread flops: [join $chain_lengths {, }]"
target [expr {$non_scan == 0 && [dict size $chained] == $flops}] "[dict size $chained] of $flops flops in chains, $non_scan without scan"

# Hold signals to met1 to met4 and clock trunks to met3 and met4
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set signal_top [[$tech findRoutingLayer $max_layer] getName]
target [expr {$signal_top eq "met4" && [[$tech findRoutingLayer $min_layer] getName] eq "met1"}] "signal layers met1 to $signal_top"
set clock_low [$block getMinLayerForClock]
set clock_high [$block getMaxLayerForClock]
target [expr {$clock_low > 0 && [[$tech findRoutingLayer $clock_low] getName] eq "met3" && [[$tech findRoutingLayer $clock_high] getName] eq "met4"}] "clock layers met3 to met4"

if {$misses} {
    error "check: $misses targets missed"
}
puts "check: all targets met"
