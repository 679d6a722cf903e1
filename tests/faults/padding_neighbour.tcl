# Deliberate test bug: a cell in a padding site

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$tech getDbUnitsPerMicron])}]

# Find a scan flop with a cell east of it in its row that is not fill, and the nearest such cell. A flop at
# the east end of a row piece has none, so the search goes on to the next flop.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set flop NULL
set neighbour NULL
set fills {}
foreach inst [$block getInsts] {
    if {![string match *__sdfxtp_1 [[$inst getMaster] getName]]} {
        continue
    }
    set flop_box [$inst getBBox]
    set candidate NULL
    set row_fills {}
    foreach other [dict get $rows [$flop_box yMin]] {
        set box [$other getBBox]
        if {[$box xMin] < [$flop_box xMax]} {
            continue
        }
        if {[regexp {__(fill|decap)_[0-9]+$} [[$other getMaster] getName]]} {
            lappend row_fills $other
        } elseif {[$other getPlacementStatus] ne "PLACED"} {
            continue
        } elseif {$candidate eq "NULL" || [$box xMin] < [[$candidate getBBox] xMin]} {
            set candidate $other
        }
    }
    if {$candidate ne "NULL" && [[$candidate getBBox] xMin] - [$flop_box xMax] < 20 * $um} {
        set flop $inst
        set neighbour $candidate
        set fills $row_fills
        break
    }
}
if {$flop eq "NULL"} {
    error "fault: no scan flop with a cell east of it in its row"
}

# Move it west against the flop, taking out any fill that it then covers
set width [[$neighbour getMaster] getWidth]
foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMin] < [$flop_box xMax] + $width} {
        odb::dbInst_destroy $fill
    }
}
set from [expr {[[$neighbour getBBox] xMin] / $um}]
$neighbour setLocation [$flop_box xMax] [$flop_box yMin]
puts [format "fault: %s moved from x = %.3f to %.3f um, against %s" [$neighbour getName] $from \
    [expr {[$flop_box xMax] / $um}] [$flop getName]]

write_db $::env(STAGE_OUT)
