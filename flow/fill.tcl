# Fill

source flow/open.tcl
set block [ord::get_db_block]

# Fill every gap in the rows
source flow/fill_rows.tcl
fill_rows
global_connect
check_placement -verbose

# Stop at a supply pin without its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "fill: [$inst getName]/[[$iterm getMTerm] getName] joins no supply"
        }
    }
}

source flow/save.tcl

# Write the final netlist without the cells that have no function
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(STAGE_OUT).v
