# Hand-off views of one corner

# Load this corner alone, since with several corners in one session a timing model mixes their clock-to-output
# times
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_CORNER)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Read the routed layout from its DEF, with the technology, cell and SRAM abstracts
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# Time the clocks through their trees, with constraints that leave the ports' outside drivers to the chip
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Give the cuts the contact resistances of the kit's Magic technology file, which the technology LEF leaves out
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract the routed wires with this corner's rules and write them as SPEF
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
report_worst_slack -max
report_worst_slack -min

# Write the block as one Liberty cell of this corner
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(LIB_OUT)
