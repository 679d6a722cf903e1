# KYANITE-SUE sign-off
include = "signoff/kyanite_sue.limits.toml"
design = "design.json"

# Patience doubles every tool's time-out, for a flat block of about 50,000 cells and nine SRAMs
patience = 2

# The synthesized netlist, the DEF of the ECO on the routed and filled layout, and its GDS
[files]
synth = "build/flow/1_synth.v"
def = "build/flow/14_eco.def"
gds = "build/flow/14_eco.gds"

# Power from the bench's sustained workload, over the window in which results stream steadily. The supplies are
# fed at the block's met5 pins, from which the specification measures the drop, so no other sources are named.
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/block.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/block.sdc"]

# Port budgets that the limits leave open, derived in the constraints
[[timing.port]]
name = ["s_axis_tready"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
load_ff = 17

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["m_axis_*", "scan_out*"]
load_ff = 32

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["clk_core", "clk_host"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["rst_core_n", "rst_host_n", "s_axis_*", "m_axis_tready", "scan_en", "scan_mode", "scan_in*"]
driver = "sky130_fd_sc_hd__buf_4"

# Scan flops replace every flop after the floorplan and are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# The address and mask pins' Liberty limit of 0.04 ns is met by no cell at any load
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask transitions to 0.04 ns, which no sky130_fd_sc_hd cell meets; each pin has its own strong driver near it and is held to the SDC's limit"

# Result FIFO packet counts
[[crossing]]
scheme = "synchroniser"
from = ["u_formatter.write_gray"]
reason = "written-packet count into clk_host, a Gray code that steps one bit a packet"

[[crossing]]
scheme = "synchroniser"
from = ["u_formatter.u_reader.read_gray"]
reason = "read-packet count into clk_core, a Gray code that steps one bit a packet"

# Reset ports; shift mode holds both high and is not searched
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
to = ["u_formatter.write_count", "u_formatter.write_gray", "u_formatter.u_reader.read_count", "u_formatter.u_reader.read_gray"]
modes = ["func"]
reason = "both resets low clear the FIFO packet counters at once; either port's release finds its domain held in reset for two more edges, with every input of these flops at its reset value"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "each port is sampled by its own two-flop synchronizer; both low together clear the synchronizers at once"

# Lockup latches where a scan chain passes between clk_core and clk_host flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches clocked by the launching flop, inserted where a scan chain changes clock"

# SRAM views with antenna gate area on every input and without the met3 edge strips over no GDS met3, built
# by the Makefile, and the bench's own SRAM models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Faults of the project's own checks. The rule faults are planted in the clock tree database, which holds
# no routed wire and meets all three rules, and the others in the final database or its netlist.
[[fault]]
name = "reserved_track_wire"
build = "make plant-fault FAULT=reserved_track_wire ROUTED_DB=build/flow/8_cts.odb"
command = "make manufacturability-rules ROUTED_DB=build/flow/8_cts.odb"
says = "on the reserved track"
needs = ["build/flow/8_cts.odb"]

[[fault]]
name = "trunk_on_met2"
build = "make plant-fault FAULT=trunk_on_met2 ROUTED_DB=build/flow/8_cts.odb"
command = "make manufacturability-rules ROUTED_DB=build/flow/8_cts.odb"
says = "trunk net clk_core: met2"
needs = ["build/flow/8_cts.odb"]

[[fault]]
name = "padding_neighbour"
build = "make plant-fault FAULT=padding_neighbour ROUTED_DB=build/flow/8_cts.odb"
command = "make manufacturability-rules ROUTED_DB=build/flow/8_cts.odb"
says = "padding site"
needs = ["build/flow/8_cts.odb"]

[[fault]]
name = "early_sram_clock"
build = "make plant-fault FAULT=early_sram_clock"
command = "make sram-read-hold"
says = "read ports with a negative margin"
needs = ["build/flow/14_eco.odb", "build/handoff/kyanite_sue_ss_100C_1v60.spef", "build/handoff/kyanite_sue_ff_n40C_1v95.spef"]

[[fault]]
name = "lockup_wrong_clock"
build = "make plant-fault FAULT=lockup_wrong_clock"
command = "make scan-shift"
says = "scan shift: 7 passed, 1 failed"
needs = ["build/flow/14_eco.v", "build/flow/14_eco.odb"]

[[fault]]
name = "unreset_valid"
build = "make plant-fault FAULT=unreset_valid"
command = "make reset-state"
says = "m_axis_tvalid unknown"
needs = ["build/flow/14_eco.v", "build/flow/14_eco.odb"]
