# Global-route guides

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]

# Write the gcell grid, the macros, the keep-out, the rows and every signal guide on met1 to met4
set out [open $::env(GUIDES_OUT) w]
puts $out "grid [lindex [$grid getGridX] 1] [llength [$grid getGridX]] [llength [$grid getGridY]] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
        puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {met1 met2 met3 met4}} {
            continue
        }
        set box [$guide getBox]
        puts $out "guide $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr guides
    }
}
close $out
if {$guides == 0} {
    error "route guides: the database holds no global-route guides"
}
puts "route guides: $guides guides written"
