# Reset trees

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Tree shape. A leaf buffer drives at most 24 reset pins within 300 um (about 200 fF with its wire), a branch
# buffer at most 6 buffers, and no buffer drives a pin more than 350 um away, where a repeater is put in.
# Placed estimates gave a buf_8 0.45 ns of slew at ss at 450 um and 0.96 ns at 860 um, and these nets are held
# from later repair, so each stays at about half the 1 ns limit to leave room for detoured routes.
set reset_leaf_fanout 24
set reset_leaf_span 300
set reset_branch_fanout 6
set reset_reach 350
set reset_leaf_buffer sky130_fd_sc_hd__buf_6
set reset_branch_buffer sky130_fd_sc_hd__buf_8
set reset_root_buffer sky130_fd_sc_hd__buf_16

# Give buf or inv for a repeater, a cell with one input that only buffers or inverts it, else nothing
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} $master]} {
        return buf
    }
    if {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master]} {
        return inv
    }
    return ""
}

# Give the output pin that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Give the input net and output net of a repeater
proc repeater_nets {inst} {
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        }
    }
    list $in $out
}

# Give the first net upstream of a pin that a cell other than a repeater drives
proc source_net {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [repeater_kind [$driver getInst]] eq ""} {
            return $net
        }
        set net [lindex [repeater_nets [$driver getInst]] 0]
    }
}

# Give the loads of a net behind its repeaters as {sinks repeaters depth}, each sink an input pin with the
# number of inverters in front of it
proc reset_loads {root {through_inverters 1}} {
    set sinks {}
    set repeaters {}
    set depth 0
    set level [list [list $root 0]]
    while {[llength $level]} {
        set next {}
        foreach pair $level {
            lassign $pair net inversions
            if {[llength [$net getBTerms]]} {
                error "reset tree: [$net getName] reaches a port"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [repeater_kind $inst]
                if {$kind eq "" || ($kind eq "inv" && !$through_inverters)} {
                    lappend sinks [list $iterm $inversions]
                    continue
                }
                lappend repeaters $inst
                lappend next [list [lindex [repeater_nets $inst] 1] [expr {$inversions + ($kind eq "inv")}]]
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    list $sinks $repeaters $depth
}

# Give the output net of the bypass multiplexer behind a synchronizer's last stage. The last stage is the
# flop of the synchronizer whose data comes from another of its flops, and the multiplexer is the one
# combinational cell that its output reaches, the scan path aside.
proc synchronizer_output {name} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "$name.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    set last {}
    foreach inst $flops {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [source_net [$data getNet]]]
        if {$driver ne "NULL" && [$driver getInst] in $flops} {
            lappend last $inst
        }
    }
    if {[llength $last] != 1} {
        error "reset tree: $name has [llength $last] last stages, not one"
    }
    set output [lindex $last 0]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set cells {}
            foreach sink [lindex [reset_loads [$iterm getNet]] 0] {
                set inst [[lindex $sink 0] getInst]
                if {![[$inst getMaster] isSequential]} {
                    lappend cells $inst
                }
            }
            if {[llength [lsort -unique $cells]] != 1} {
                error "reset tree: [$output getName] reaches [llength $cells] combinational cells, not one multiplexer"
            }
            foreach pin [[lindex $cells 0] getITerms] {
                if {[$pin isOutputSignal]} {
                    return [$pin getNet]
                }
            }
        }
    }
    error "reset tree: no output of $name found"
}

# Give the net that clears both synchronizers, as the source of their flops' asynchronous reset pins
proc both_asserted_reset {names} {
    set block [ord::get_db_block]
    set roots {}
    foreach name $names {
        foreach inst [$block getInsts] {
            if {![string match "$name.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
                    lappend roots [source_net [$iterm getNet]]
                }
            }
        }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        error "reset tree: the synchronizers' flops are cleared by [llength $roots] nets, not one"
    }
    return [lindex $roots 0]
}

# Split points {x y payload} in two at the median of their longer side, until each part holds at most count
# points and spans at most span microns (width plus height)
proc split_points {points count span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $count && $width + $height <= $span || [llength $points] < 2} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [split_points [lrange $sorted $half end] $count $span]
}

# Give the centre of points {x y payload}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Give the STA pin of an instance pin
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Give the placed centre of an instance in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {[$box xCenter] / $::um}] [expr {[$box yCenter] / $::um}]
}

# Give the Manhattan distance between two points
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Put repeaters in front of a buffer's input, one every reach microns on the way to a point, and give the
# input pin that is left to connect there
proc reach_toward {pin target tag} {
    global reset_reach reset_branch_buffer
    set place [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    set step 0
    while {[set gap [distance $place $target]] > $reset_reach} {
        set share [expr {$reset_reach / $gap}]
        set place [list [expr {[lindex $place 0] + $share * ([lindex $target 0] - [lindex $place 0])}] \
                       [expr {[lindex $place 1] + $share * ([lindex $target 1] - [lindex $place 1])}]]
        set name ${tag}_repeater_$step
        set buffer [insert_buffer -buffer_cell $reset_branch_buffer -load_pins $pin -location $place \
                        -buffer_name $name -net_name $name]
        set pin [get_pins [get_full_name $buffer]/A]
        incr step
    }
    return $pin
}

# Give a buffer at the centre of points {x y pin} that drives their pins, with repeaters to the far ones
proc cluster_buffer {cluster cell name} {
    set centre [centroid $cluster]
    set pins {}
    foreach point $cluster {
        lappend pins [reach_toward [lindex $point 2] $centre $name]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location $centre -buffer_name $name -net_name $name
}

# Give points {x y pin} of the inputs of buffers
proc buffer_points {buffers} {
    lmap buffer $buffers {
        concat [inst_centre [sta::sta_to_db_inst $buffer]] [list [get_pins [get_full_name $buffer]/A]]
    }
}

# Take the repeaters off a reset net, and build a tree of buffers on it like a clock tree. The sinks are
# clustered by place, each cluster gets a buffer at its centre, and the buffers are clustered again, level by
# level, up to one root buffer, which a chain of repeaters joins to the net's driver where it stands far off.
proc build_reset_tree {root tag} {
    global reset_leaf_fanout reset_leaf_span reset_branch_fanout reset_reach
    global reset_leaf_buffer reset_branch_buffer reset_root_buffer

    # Take the loads up to the first inverter on each path. An inverter is a load of this tree, and the
    # reset behind it gets a tree of its own below.
    lassign [reset_loads $root 0] sinks repeaters depth
    foreach sink $sinks {
        lassign $sink iterm inversions
        if {$inversions % 2} {
            error "reset tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] sees [$root getName] inverted"
        }
    }
    puts "reset tree: $tag ([$root getName]), [llength $sinks] sinks behind [llength $repeaters] repeaters, $depth deep"

    # Take out the repeaters and hang every sink on the root net
    set nets {}
    foreach inst $repeaters {
        lappend nets [lindex [repeater_nets $inst] 1]
    }
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach inst $repeaters {
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # Cluster the sinks and give each cluster a leaf buffer at its centre
    set points {}
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        lappend points [concat [inst_centre [$iterm getInst]] [list [sta_pin $iterm]]]
    }
    set level 1
    set buffers {}
    set index 0
    foreach cluster [split_points $points $reset_leaf_fanout $reset_leaf_span] {
        lappend buffers [cluster_buffer $cluster $reset_leaf_buffer reset_${tag}_l${level}_$index]
        incr index
    }
    puts "reset tree: $tag level $level, [llength $buffers] buffers"

    # Cluster the buffers of each level under the next, until one level holds a few. Where the buffers stand
    # too far apart for a level to halve their number within the reach, the span is doubled and repeaters
    # bridge the distance.
    set span [expr {2 * $reset_reach}]
    while {[llength $buffers] > $reset_branch_fanout} {
        set clusters [split_points [buffer_points $buffers] $reset_branch_fanout $span]
        if {[llength $clusters] > [llength $buffers] / 2} {
            set span [expr {2 * $span}]
            continue
        }
        incr level
        set buffers {}
        set index 0
        foreach cluster $clusters {
            lappend buffers [cluster_buffer $cluster $reset_branch_buffer reset_${tag}_l${level}_$index]
            incr index
        }
        puts "reset tree: $tag level $level, [llength $buffers] buffers"
    }

    # Drive a top level of several buffers from a root buffer at their centre
    if {[llength $buffers] > 1} {
        incr level
        set buffers [list [cluster_buffer [buffer_points $buffers] $reset_root_buffer reset_${tag}_root]]
        puts "reset tree: $tag level $level, root buffer"
    }

    # Join the top buffer to the driver through repeaters where it stands far off
    set driver [net_driver $root]
    reach_toward [get_pins [get_full_name [lindex $buffers 0]]/A] [inst_centre [$driver getInst]] reset_${tag}_trunk

    # Keep later repair off the tree's nets, which it would otherwise buffer again as a chain. The buffers
    # stay free, so that repair and the ECO can still size them.
    lassign [reset_loads $root 0] sinks repeaters depth
    set held [get_nets [$root getName]]
    foreach inst $repeaters {
        lappend held [get_nets [[lindex [repeater_nets $inst] 1] getName]]
    }
    set_dont_touch $held
    puts "reset tree: $tag built, [llength $repeaters] buffers, $depth deep, [llength $sinks] sinks, nets held from repair"

    # Give the inverted reset behind each inverter load a tree of its own
    set loads {}
    set index 0
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set inst [$iterm getInst]
        if {[repeater_kind $inst] ne "inv"} {
            lappend loads $iterm
            continue
        }
        set inverted [lindex [repeater_nets $inst] 1]
        if {$inverted eq "NULL" || ![llength [$inverted getITerms]]} {
            continue
        }
        set loads [concat $loads [build_reset_tree $inverted ${tag}_inverted$index]]
        incr index
    }
    return $loads
}

# Give the worst slack of one kind of check at a set of pins and a corner, from the timing report
proc worst_check {pins delay corner} {
    sta::with_output_to_variable report {
        report_checks -path_delay $delay -corner $corner -to $pins -group_path_count 1 -format end -digits 3
    }
    set worst untimed
    foreach line [split $report "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack] && ($worst eq "untimed" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Give the earliest and latest arrival of the rising edge at a pin, at a corner. A path from a port without
# input delay has only a latest arrival.
proc rising_span {pin corner} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp { r (\S+):(-?[0-9.]+)} $text -> early late]} {
        error "reset tree: no rising arrival at [get_full_name $pin]"
    }
    if {![string is double -strict $early]} {
        set early $late
    }
    list $early $late
}

# Report a tree's insertion delay, from its driver to its sinks, and the recovery and removal slack at its
# asynchronous pins, at both corners
proc report_reset_tree {tag root sinks} {
    set driver [net_driver $root]
    set source [sta_pin $driver]
    set asynchronous {}
    set other {}
    foreach iterm $sinks {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend asynchronous [sta_pin $iterm]
        } else {
            lappend other [sta_pin $iterm]
        }
    }
    foreach corner {slow fast} {
        lassign [rising_span $source $corner] source_early source_late
        set first 1e9
        set last -1e9
        foreach pin [concat $asynchronous $other] {
            lassign [rising_span $pin $corner] early late
            set first [expr {min($first, $early - $source_early)}]
            set last [expr {max($last, $late - $source_late)}]
        }
        puts [format "reset tree: %-5s %-4s insertion %.3f to %.3f ns, recovery %s, removal %s, on %d pins" \
                  $tag $corner $first $last [worst_check $asynchronous max $corner] \
                  [worst_check $asynchronous min $corner] [llength $asynchronous]]
    }
}

# Build a tree on each synchronizer's output and on the reset that clears both
set reset_roots [list core [synchronizer_output u_rst_core] host [synchronizer_output u_rst_host] \
                     both [both_asserted_reset {u_rst_core u_rst_host}]]
set reset_sinks {}
foreach {tag root} $reset_roots {
    dict set reset_sinks $tag [build_reset_tree $root $tag]
}

# Legalize the new buffers, holding the padding, and report the trees
detailed_placement
estimate_parasitics -placement
foreach {tag root} $reset_roots {
    report_reset_tree $tag $root [dict get $reset_sinks $tag]
}
