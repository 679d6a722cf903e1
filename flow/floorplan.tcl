# Floorplan

source flow/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set um [expr {double($dbu)}]
set site_width 0.46
set row_height 2.72

# Outline fixed at RTL freeze
set die_width 2399.36
set die_height 1501.44
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]

# Plan figures
set utilization 0.45
set keepout_width_share 0.30
set keepout_height_share 0.25
set halo 5.0
set edge_channel 20.0
set side_channel 20.0
set south_band 40.0
set spectra_channel 40.0
set opening_west 54.0
set opening_middle 70.0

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
set north_row [list $spectra0 $factor1]
set centre_row [list $factor0 $working_matrix $working_factor $result_buffer]
set south_row [list $event_buffer $spectra1 $factor2]
foreach inst [concat $north_row $centre_row $south_row] {
    if {$inst in {NULL {}}} {
        error "floorplan: an SRAM of the plan is missing from the netlist"
    }
}

# Measure the cells and macros of the netlist
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / $um}]
    set height [expr {[$master getHeight] / $um}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
set keepout_share [expr {$keepout_width_share * $keepout_height_share}]
set free_area [expr {$die_width * $die_height * (1 - $keepout_share) - $macro_area - $halo_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, halos %.0f um2, free %.0f um2, cells at %.1f%% of free" \
    $cell_area $macro_area $halo_area $free_area [expr {100 * $cell_area / $free_area}]]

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
    for {set step 1} {$step < 736} {incr step} {
        set trial [expr {$x + $direction * $step * 0.005}]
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
set clear [expr {$edge_channel + $halo}]

# Stack the rows from the north and south edges inwards. The south band is measured under the tallest
# macro of the centre row, and the lane band takes the height that is left.
set north_top [top_on_grid [expr {$core_y1 - $clear}] -1]
set north_bottom [expr {$north_top - [row_height_of $north_row]}]
set south_top [top_on_grid [expr {$core_y0 + $clear + [row_height_of $south_row]}] 1]
set centre_top [top_on_grid [expr {$south_top + 2 * $halo + $south_band + [row_height_of $centre_row]}] 1]
set lane_band [expr {$north_bottom - $centre_top - 2 * $halo}]
puts [format "floorplan: rows of macros at y %.2f, %.2f and %.2f (tops), south band %.1f um, lane band %.1f um" \
    $north_top $centre_top $south_top [expr {$centre_top - [row_height_of $centre_row] - $south_top - 2 * $halo}] $lane_band]

# Place the spectra banks in the north row from the west edge, port 0 south to the lanes and port 1 north
# to the edge channel, with a channel between them for their side pins. The rest of the row, east of
# u_spc1 and below the keep-out, takes the sequencer.
set x [expr {$core_x0 + $clear}]
foreach inst $north_row {
    set height [lindex [macro_size $inst] 1]
    set x [put $inst R0 $x [expr {$north_top - $height}] 1]
    set x [expr {$x + [lindex [macro_size $inst] 0] + 2 * $halo + $spectra_channel}]
}

# Place u_fac0 at the west end and u_rbf at the east end of the centre row, tops to the lane band, port 0
# north. u_rbf's port 1 then faces the host logic at the east edge.
set height [lindex [macro_size $factor0] 1]
put $factor0 MX [expr {$core_x0 + $clear}] [expr {$centre_top - $height}] 1
lassign [macro_size $result_buffer] width height
put $result_buffer MX [expr {$core_x1 - $clear - $width}] [expr {$centre_top - $height}] -1

# Place the working banks between them with three openings of the centre row, sized from the routing
# census of the placed design. The crossing traffic between the lane band and the south band goes mostly
# through the opening between the working banks and the one west of u_rbf, and little west of u_wkn, so
# the west opening is the narrowest and the east one takes the rest of the row. The west opening also holds
# the capture registers and their muxes of u_fac0 and u_wkn, which placed it at 68.3% of its rows at 50 um
# (the floorplan check allows 68%), so it takes 4 um more from the east opening, which was at 59%.
lassign [macro_size $working_matrix] matrix_width height
set x [put $working_matrix MX [expr {[place_x1 $factor0] + 2 * $halo + $opening_west}] [expr {$centre_top - $height}] 1]
set height [lindex [macro_size $working_factor] 1]
put $working_factor MX [expr {$x + $matrix_width + 2 * $halo + $opening_middle}] [expr {$centre_top - $height}] 1
puts [format "floorplan: openings of the centre row %.1f, %.1f and %.1f um of rows" \
    [expr {[place_x0 $working_matrix] - [place_x1 $factor0] - 2 * $halo}] \
    [expr {[place_x0 $working_factor] - [place_x1 $working_matrix] - 2 * $halo}] \
    [expr {[place_x0 $result_buffer] - [place_x1 $working_factor] - 2 * $halo}]]

# Place u_evb at the west end of the south row next to ingress and u_fac2 at the east end, port 0 north to
# the south band, and u_fac1 midway between them. Each gap of about 140 um then lifts the port-1 words
# of the banks beside it to the south band, and the west gap lies under the centre row's west opening.
# Moved beside either neighbour, u_fac1 leaves a 20 um channel that the routing census finds at 120% to
# 130% of its tracks, against 24% and 31% for the two gaps here.
set height [lindex [macro_size $event_buffer] 1]
put $event_buffer MX [expr {$core_x0 + $clear}] [expr {$south_top - $height}] 1
lassign [macro_size $factor2] width height
put $factor2 MX [expr {$core_x1 - $clear - $width}] [expr {$south_top - $height}] -1
lassign [macro_size $spectra1] width height
set x [expr {([place_x1 $event_buffer] + [place_x0 $factor2] - $width) / 2}]
put $spectra1 MX $x [expr {$south_top - $height}] 1

# Stop where a macro misses a channel of its plan towards the core edge, the keep-out or another macro
set boxes {}
dict for {inst place} $places {
    lassign $place x y
    lassign [macro_size $inst] width height
    lappend boxes [list $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
foreach box $boxes {
    lassign $box inst x0 y0 x1 y1
    if {$x0 - $clear < $core_x0 - 1e-6 || $y0 - $clear < $core_y0 - 1e-6 ||
        $x1 + $clear > $core_x1 + 1e-6 || $y1 + $clear > $core_y1 + 1e-6} {
        error "floorplan: [$inst getName] leaves less than $edge_channel um to the core edge"
    }
    if {$x1 + $clear > $keepout_x && $y1 + $clear > $keepout_y} {
        error "floorplan: [$inst getName] leaves less than $edge_channel um to the keep-out"
    }
    foreach other $boxes {
        lassign $other other_inst a0 b0 a1 b1
        set reach [expr {$halo + $side_channel / 2}]
        if {$other_inst ne $inst && $x0 - $reach < $a1 + $reach - 1e-6 && $a0 - $reach < $x1 + $reach - 1e-6 &&
            $y0 - $reach < $b1 + $reach - 1e-6 && $b0 - $reach < $y1 + $reach - 1e-6} {
            error "floorplan: [$inst getName] and [$other_inst getName] leave less than $side_channel um between them"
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
set sequencer_x [expr {[place_x1 $factor1] + $halo}]
set lane_y0 [expr {$centre_top + $halo}]
set lane_y1 [expr {$north_bottom - $halo}]
set south_y0 [expr {$south_top + $halo}]
set south_y1 [expr {$centre_top - [row_height_of $centre_row] - $halo}]
keep_area lane_band $core_x0 $lane_y0 $sequencer_x $lane_y1
keep_area sequencer $sequencer_x $lane_y0 $core_x1 $keepout_y $sequencer_x $keepout_y $keepout_x $core_y1
keep_area opening_west [expr {[place_x1 $factor0] + $halo}] $south_y1 [expr {[place_x0 $working_matrix] - $halo}] $lane_y0
keep_area opening_middle [expr {[place_x1 $working_matrix] + $halo}] $south_y1 [expr {[place_x0 $working_factor] - $halo}] $lane_y0
keep_area opening_east [expr {[place_x1 $working_factor] + $halo}] $south_y1 [expr {[place_x0 $result_buffer] - $halo}] $lane_y0
keep_area south_band $core_x0 $south_y0 $core_x1 $south_y1
keep_area ingress $core_x0 $south_y0 [expr {[place_x1 $event_buffer] + $halo}] $south_y1
keep_area host [expr {[place_x0 $result_buffer] - $halo}] $south_y0 $core_x1 $lane_y0
odb::dbStringProperty_create $block plan_areas $plan_areas
puts [format "floorplan: sequencer region %.1f x %.1f um east of u_spc1 below the keep-out" \
    [expr {$core_x1 - $sequencer_x}] [expr {$keepout_y - $lane_y0}]]

# Make the die and its rows, less the keep-out. The rows stop a site and a row short of it, so that no
# rail reaches in.
set notch_x [expr {$keepout_x - $site_width}]
set notch_y [expr {$margin_y + [snap_down [expr {$keepout_y - $row_height / 2 - $margin_y}] $row_height]}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y \
                    $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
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

# Reserve every fourth met4 track, index 3 mod 4, for the chip's nets, outside the macro outlines
set grid [$block findTrackGrid $met4]
set track_xs [$grid getGridX]
set macro_spans {}
foreach inst $macro_insts {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set half [expr {round($reserved_half_width * $um)}]
set die_top [expr {round($die_height * $um)}]
set reserved 0
for {set index 3} {$index < [llength $track_xs]} {incr index 4} {
    set x [lindex $track_xs $index]
    set free [list [list 0 $die_top]]
    if {$x + $half > [lindex $keepout_box 0]} {
        set free [list [list 0 [lindex $keepout_box 1]]]
    }
    foreach span $macro_spans {
        lassign $span x0 y0 x1 y1
        if {$x + $half <= $x0 || $x - $half >= $x1} {
            continue
        }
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
puts "floorplan: $reserved reserved met4 tracks"

# Keep global placement out of the side channels between macros of one row, which only the pin drivers and
# capture registers that repair and legalization put there need. The openings, the bands and the edge
# channels stay open.
foreach first $macro_insts {
    foreach second $macro_insts {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {([$b xMin] - [$a xMax]) / $um}]
        if {$gap > 0 && $gap <= 2 * $halo + max($side_channel, $spectra_channel) + $reserved_period &&
            max([$a yMin], [$b yMin]) < min([$a yMax], [$b yMax])} {
            create_blockage -soft -region [list [expr {[$a xMax] / $um + $halo}] [expr {max([$a yMin], [$b yMin]) / $um}] \
                                              [expr {[$b xMin] / $um - $halo}] [expr {min([$a yMax], [$b yMax]) / $um}]]
        }
    }
}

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
puts [format "floorplan: rows %.0f um2, starting utilization %.1f%%" $row_area [expr {100 * $cell_area / $row_area}]]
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
