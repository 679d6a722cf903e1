# Timing view of one corner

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

# Time the clocks through their trees on the extracted wires, with constraints that leave the ports' outside
# drivers to the chip
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
report_worst_slack -max
report_worst_slack -min

# Write the block as one Liberty cell of this corner
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(LIB_OUT)
