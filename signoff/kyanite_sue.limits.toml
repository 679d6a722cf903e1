# KYANITE-SUE limits, from the specification

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 38,000 instances
cells = 76000

[limits]
ir_drop_pct = 3

# signals on met1 to met4; met5 is the chip's
[routing]
top_layer = "met4"

# 5 mW for each SRAM in the IR analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# setup at ss 1.60 V 100 C, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# events from the adjacent pulse processor
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# results to the host DMA across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 10.0]

# at most 5,000 cycles per event with eight lanes
[[goal]]
figure = "bench_cycles_per_event"
max = 5000

# release 2.0 outline: no smaller than the 1.0 outline (2,399.36 x 1,501.44 um), which did not route, and at most
# 20% over it; pinned to the chosen outline once it is fixed
[[goal]]
figure = "die_area_um2"
min = 3598900
max = 4320000
