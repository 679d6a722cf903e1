# Synthesis

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register by name until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL file list
set rtl_files {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend rtl_files $line
    }
}
close $list_file
set include_options {}
foreach folder $::env(RTL_INCLUDE) {
    lappend include_options -include $folder
}
set parameter_options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameter_options -parameter $parameter
    }
}
read_rtl -top $top {*}$include_options {*}$parameter_options {*}$rtl_files

# Keep the named units as modules for the census and the accounting. Else optimise over every module border
# and write one flat module in which each made-up cell name begins with its module's path (u_seq.u_column._12_),
# so that layout scripts find every cell of a unit by name, as they find its registers.
set netlist_options {}
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_HIERARCHY)
} else {
    set_keep_hierarchy -all -across
    set netlist_options {-flat -paths}
}
link_design $top

# Keep the clock gates that the RTL instantiates
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Constrain with the functional mode
foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir /opt/signoff $sdc
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

synthesize -stages $out_dir/stages

# Write the netlist and the reports
write_netlist {*}$netlist_options $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/paths.txt
puts [format "synthesis: %d cells, %d registers, worst slack %.2f ns by the estimate" \
    [llength [get_cells *]] [llength [all_registers]] [worst_slack -max]]
