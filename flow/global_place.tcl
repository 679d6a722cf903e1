# First global placement

source flow/open.tcl
source flow/padding.tcl

# Spread the cells of the densest units by more sites on each side than their padding, for this placement
# only, so that their own wiring finds room. Packed at the placer's density, the sequencer, the reciprocal
# unit and the lanes each left a cluster of 2,000 to 8,000 of the router's violations where they stood (run
# record "Placed density and the router's violations"). Ingress is spread too, since its area of the plan
# stood at 68.1% of its rows after placement, over the floorplan check's 68%. A trial gives its own list (make
# groute PLACE_SPREAD="SITES PATTERN ...; SITES PATTERN ...", or none).
set spread_units {2 u_seq.* u_recip.*; 1 u_mac_array.* u_ingress.*}
if {$::env(PLACE_SPREAD) ne ""} {
    set spread_units [expr {$::env(PLACE_SPREAD) eq "none" ? "" : $::env(PLACE_SPREAD)}]
}
if {$spread_units ne ""} {
    set groups [lmap group [split $spread_units ";"] {string trim $group}]
    set spread {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach group $groups {
            set found 0
            foreach pattern [lrange $group 1 end] {
                if {[string match $pattern $name]} {
                    set found 1
                    break
                }
            }
            if {$found} {
                set sites [expr {[lindex $group 0] + ([lsearch -exact $padded [$master getName]] >= 0)}]
                dict lappend spread $sites $inst
                break
            }
        }
    }
    dict for {sites insts} $spread {
        set_placement_padding -instances $insts -left $sites -right $sites
        puts [format "global placement: %d cells spread by %d sites a side" [llength $insts] $sites]
    }
}

# Route signals on met1 to met4 and clock trunks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Hold units to areas of the plan where a region table names them. Each line gives an area that the floorplan
# kept and the patterns of the cell names that it holds; the first line that fits a cell decides. A pattern
# that begins with ! takes the cells that it fits out of its line, ahead of the line's other patterns. The
# placer closes a region that holds cells to all other cells, so the rest of the rows stays open for
# ungrouped cells and buffers. The flow gives no table: both tables tried made global routing worse (run record
# "Unit regions and the lane operand source at global routing").
if {$::env(PLACE_REGIONS) ne ""} {
    set block [ord::get_db_block]
    set um [expr {double([$block getDbUnitsPerMicron])}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Read the table, keeping the backslashes of the patterns
    set areas {}
    set table [open $::env(PLACE_REGIONS)]
    foreach line [split [read $table] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        if {[llength $words] < 2} {
            error "global placement: $line names no cells"
        }
        lappend areas [lindex $words 0] [lrange $words 1 end]
    }
    close $table

    # Make a region and a group for each area
    set groups [dict create]
    foreach {name patterns} $areas {
        set property [odb::dbStringProperty_find $block "plan_area:$name"]
        if {$property eq "NULL"} {
            error "global placement: the floorplan kept no area $name"
        }
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        set row_area 0.0
        foreach {x0 y0 x1 y1} [$property getValue] {
            odb::dbBox_create $region [expr {round($x0 * $um)}] [expr {round($y0 * $um)}] \
                [expr {round($x1 * $um)}] [expr {round($y1 * $um)}]
            foreach row $rows {
                lassign $row a0 b0 a1 b1
                set w [expr {min($x1 * $um, $a1) - max($x0 * $um, $a0)}]
                set h [expr {min($y1 * $um, $b1) - max($y0 * $um, $b0)}]
                if {$w > 0 && $h > 0} {
                    set row_area [expr {$row_area + $w * $h / ($um * $um)}]
                }
            }
        }
        dict set groups $name [list [odb::dbGroup_create $region $name] $row_area 0.0]
    }

    # Put each cell in the group of the first area whose pattern fits its name
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst isFixed]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach {area patterns} $areas {
            set found 0
            foreach pattern $patterns {
                if {[string index $pattern 0] eq "!" && [string match [string range $pattern 1 end] $name]} {
                    break
                }
                if {[string match $pattern $name]} {
                    set found 1
                    break
                }
            }
            if {$found} {
                lassign [dict get $groups $area] group row_area cell_area
                $group addInst $inst
                set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
                dict set groups $area [list $group $row_area $cell_area]
                break
            }
        }
    }
    dict for {name entry} $groups {
        lassign $entry group row_area cell_area
        puts [format "global placement: area %-10s holds %7.0f um2 of cells in %7.0f um2 of rows, %.1f%%" \
            $name $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
    }
}

# Take the placement seed and whether the placer keeps its own timing repair from the build, for trials at
# other seeds; the flow gives seed 1 and keeps the repair
set trial_options {}
if {$::env(PLACE_SEED) ne ""} {
    lappend trial_options -random_seed $::env(PLACE_SEED)
}
if {!$::env(PLACE_REPAIR)} {
    lappend trial_options -keep_resize_below_overflow 0
}

# Hold each SRAM read-data capture register on the row site nearest its place in front of its dout pin
# through global placement, so that the placer fills the row islands around the registers and not over them.
# Left to the placer, the island under u_fac1 filled with other logic, and legalization put up to 25 of its
# capture registers 400 to 680 um from their pins.
source flow/capture_registers.tcl
set held {}
foreach entry [capture_registers] {
    lassign $entry register pin_x pin_y x y
    set width [[$register getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        continue
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    $register setOrient [$best getOrient]
    $register setLocation [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}] [$box yMin]
    $register setPlacementStatus FIRM
    lappend held $register
}
puts "global placement: [llength $held] capture registers held in front of their dout pins"

# Place timing-driven at a density of 0.65, with the router's own options, which make no room for routes. In
# these channels the swelling of crowded cells packed the rest up to a density of 0.99, and global routing then
# overflowed more.
global_placement -timing_driven -density 0.65 {*}[router_options global_placement] {*}$trial_options
foreach register $held {
    $register setPlacementStatus PLACED
}

source flow/save.tcl
