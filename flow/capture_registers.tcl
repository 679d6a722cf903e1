# SRAM read-data capture registers

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set channel_property [odb::dbStringProperty_find $block routing_channels]
if {$channel_property eq "NULL"} {
    error "place: the floorplan kept no routing channels"
}
set channel_boxes [lmap value [$channel_property getValue] {expr {round($value * $um)}}]
set core [$block getCoreArea]
set halo [expr {round(5 * $um)}]

# Give the distance from a macro edge to the first rows in front of it
proc rows_beyond {outline side} {
    global channel_boxes core halo um
    foreach {x0 y0 x1 y1} $channel_boxes {
        if {$x0 > [$outline xMin] || $y0 > [$outline yMin] || $x1 < [$outline xMax] || $y1 < [$outline yMax]} {
            continue
        }
        switch $side {
            west { set depth [expr {[$outline xMin] - $x0}]; set edge [expr {$x0 <= [$core xMin]}] }
            east { set depth [expr {$x1 - [$outline xMax]}]; set edge [expr {$x1 >= [$core xMax]}] }
            south { set depth [expr {[$outline yMin] - $y0}]; set edge [expr {$y0 <= [$core yMin]}] }
            north { set depth [expr {$y1 - [$outline yMax]}]; set edge [expr {$y1 >= [$core yMax]}] }
        }
        if {$edge} {
            set depth $halo
        }
        return [expr {$depth + round(1 * $um)}]
    }
    error "place: no routing channel holds [$outline xMin] [$outline yMin]"
}

# Give each SRAM read-data capture register (wrapper.dout0 and dout1) with the centre of its dout pin and the
# place in front of that pin where it stands: on the first rows beyond the routing channel of the pin's edge,
# or in the row island beside the halo where the channel runs to the core edge, since the pin drives at most
# 27.6 fF
proc capture_registers {} {
    set block [ord::get_db_block]
    set captures {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
        set outline [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![regexp {^dout([01])\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> port bit]} {
                continue
            }
            set register [$block findInst "$wrapper.dout$port\\\[$bit\\\]\$_DFFE_PP_"]
            if {$register eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [$pin xCenter]
            set y [$pin yCenter]
            set gaps [list [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
                          [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
            set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
            set reach [rows_beyond $outline $side]
            set target_x $x
            set target_y $y
            switch $side {
                west { set target_x [expr {[$outline xMin] - $reach - [[$register getMaster] getWidth]}] }
                east { set target_x [expr {[$outline xMax] + $reach}] }
                south { set target_y [expr {[$outline yMin] - $reach - [[$register getMaster] getHeight]}] }
                north { set target_y [expr {[$outline yMax] + $reach}] }
            }
            lappend captures [list $register $x $y $target_x $target_y]
        }
    }
    if {![llength $captures]} {
        error "place: no SRAM capture register found by its name"
    }
    return $captures
}
