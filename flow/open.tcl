# Stage start

set_thread_count $::env(THREADS)

# Read the libraries of the slow and the fast corner, and of the typical one where a stage judges clock slew
# there. The SRAMs have only a typical view, which serves every corner.
set corners {slow fast}
if {[info exists ::env(LIB_TYPICAL)]} {
    set corners {slow typical fast}
}
define_corners {*}$corners
read_liberty -corner slow $::env(LIB_SLOW)
if {"typical" in $corners} {
    read_liberty -corner typical $::env(LIB_TYPICAL)
}
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS) {
    foreach corner $corners {
        read_liberty -corner $corner $lib
    }
}

# Read the netlist or the database of the stage before
if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(TOP)
} else {
    read_db $::env(STAGE_IN)
}

# Time the clocks through their trees once the trees are built, and count port budgets from them
set tree_property [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built]
if {$tree_property ne "NULL" && [$tree_property getValue]} {
    set ::clock_tree_built 1
}

# Read the constraints and stop at one that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [flow_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Read the router's own options and settings where the tool layer gives them, else take OpenROAD's defaults
if {[info exists ::env(ROUTER_OPTIONS_TCL)] && $::env(ROUTER_OPTIONS_TCL) ne ""} {
    source $::env(ROUTER_OPTIONS_TCL)
} else {
    proc router_options {step} {
        return {}
    }
    proc router_settings {stage} {
    }
}
