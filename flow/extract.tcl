# Parasitic extraction of one corner

# Read the routed layout from its DEF, with the technology, cell and SRAM abstracts
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# Give the cuts the contact resistances of the kit's Magic technology file, which the technology LEF leaves out
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract the routed wires with this corner's rules and write them as SPEF
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
