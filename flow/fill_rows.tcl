# Row fill

# Fill every gap in the rows, with decoupling capacitance where it fits. Filler and decap cells may stand in
# the padding sites. A decap cell abutting the east side of an and2_0 breaks npc.2 (53 of the 64 npc.2 results
# on the layout of commit b192f2f), so such a decap gives its first site to a fill_1 and its other sites to
# smaller cells.
proc fill_rows {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set decap_sizes {12 8 6 4 3}
    set fill_sizes {2 1}
    set masters [concat [lmap size $decap_sizes {format sky130_fd_sc_hd__decap_%d $size}] \
                     [lmap size $fill_sizes {format sky130_fd_sc_hd__fill_%d $size}]]
    filler_placement $masters

    # Find the decap cells by their west edge, and the and2_0 cells
    set decaps {}
    set ands {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__decap_* $name]} {
            set box [$inst getBBox]
            dict set decaps "[$box xMin],[$box yMin]" $inst
        } elseif {$name eq "sky130_fd_sc_hd__and2_0"} {
            lappend ands $inst
        }
    }

    # Refill the decap cells that abut an and2_0 on its east side
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set refilled 0
    set count 0
    foreach inst $ands {
        set box [$inst getBBox]
        set key "[$box xMax],[$box yMin]"
        if {![dict exists $decaps $key]} {
            continue
        }
        set decap [dict get $decaps $key]
        set orient [$decap getOrient]
        lassign [$decap getLocation] x y
        set sites [expr {[[$decap getMaster] getWidth] / $site}]
        odb::dbInst_destroy $decap
        set pieces [list sky130_fd_sc_hd__fill_1]
        set left [expr {$sites - 1}]
        foreach size [concat $decap_sizes $fill_sizes] {
            set kind [expr {$size in $decap_sizes ? "decap" : "fill"}]
            while {$left >= $size} {
                lappend pieces sky130_fd_sc_hd__${kind}_$size
                set left [expr {$left - $size}]
            }
        }
        foreach name $pieces {
            set master [$db findMaster $name]
            set piece [odb::dbInst_create $block $master "NPC_FILL_$count"]
            incr count
            $piece setOrient $orient
            $piece setLocation $x $y
            $piece setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
        }
        incr refilled
    }
    puts "fill: $refilled decap cells beside an and2_0 refilled with a fill_1 first"
}
