# KYANITE-SUE

KYANITE-SUE is the spectral unmixing engine of a full-spectrum flow cytometer's
acquisition chip. For each event it takes 48 detector pulse areas from the pulse
processor on a 32-bit AXI4-Stream, fits 16 dye signatures and one of eight
autofluorescence signatures by weighted least squares (an unweighted fit that
selects the autofluorescence candidate, then two Poisson-reweighted passes with
a Cholesky solve), and sends the 17 abundances, the residual and the chosen
candidate to the host on a 64-bit AXI4-Stream. It is one flat block in sky130
(sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros), with eight
multiply-accumulate lanes and nine SRAMs, clocked at 80 MHz.

![Routed layout, commit 8e52e9f](runs/routed_layout.png)

**Status: not signed off.** `make signoff` runs from a clean checkout to a GDS
and the full sign-off, but the routed layout does not close. Global routing
asks for 117% of the capacity of met1 to met4. The nine SRAMs take two thirds
of the die and block those layers, and the four macros of the centre band leave
only 266 um between the north and south halves, so the nets between the units
crowd the narrow channels. The unclosed route is the cause of most open items
below. No layout setting tried reaches 100%, and a larger die breaks the
starting-utilization target, so the cure is a change of the floorplan plan,
which is open in the review table. The RTL is frozen at commit c3279af, and
the outline was fixed then at 2,399.36 x 1,501.44 um (specification, section
"Die size"). Every miss stands in `signoff/pending` with its figure and
cause, so the sign-off verdict is OPEN. The figures below come from
`make signoff` on a clean checkout of commit 8e52e9f (`runs/signoff_fourth.rst`)
unless the table says otherwise.

## Targets and measured results

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | fit of 16 dyes and one of 8 AF candidates, two reweighting passes | 10 bench runs pass on RTL, synthesized and final netlists | sign-off bench, gatesim | closed |
| Close-pair selection (review case) | the better of two candidates 1% apart | the worse is selected in a noise-free event with nothing left over | `make review-cases` | open |
| Throughput at 8 lanes | at most 5,000 cycles an event | 4,060 (bench workload), 4,041 (model schedule) | sign-off goals | closed |
| Accumulate loop | one cycle | asserted on every lane | `make unit-benches` (mac_lane_tb) | closed |
| Pivot latency | at most 16 cycles | 15 cycles at most, every column | `make unit-benches` (pivot_latency_tb) | closed |
| Instances | about 38,000 | 40,583 at synthesis (LANES = 8); 6 lanes give 37,616 but 5,784 cycles | `runs/lanes_trial.rst`, commit c3279af | closed (estimate) |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | sign-off coverage | closed |
| Setup at ss_100C_1v60, func, 12.5 ns | slack of 0 or more | placed +1.20 ns (909849e, same placement); routed -0.004 ns, 1 endpoint | `make place`; sign-off slack | open |
| Hold at ff_n40C_1v95 and ss, both modes | slack of 0 or more | +0.047 ns | sign-off slack | closed |
| Shift mode, 40 ns | setup and hold met | +13.08 ns and +0.047 ns | sign-off slack | closed |
| Port budgets | 5.0 ns in on clk_core, 10 ns out on clk_host | constrained, met at every corner | sign-off sdc, slack | closed |
| Starting utilization | 45% of the free area | 42.9%: the die comes from the formula at 45% and is then widened by 35 um so that the plan's channels fit | `make check-floorplan` | closed |
| Outline | about 1.6:1, long side east-west, fixed at RTL freeze | 2,399.36 x 1,501.44 um (1.598), fixed at the freeze of c3279af | `make floorplan` in the clean run of 8e52e9f; `make check-floorplan` | closed |
| Keep-out | no cells, rows or wires in the north-east 0.30 W x 0.25 H | none placed, no wire in the routed picture | check-floorplan; `runs/routed_layout.png` | closed |
| Routing | met1 to met4, no violation | 32,691 router violations, 183,518 shorts; global route at 117% | sign-off routing | open |
| DRC, LVS, antennas | clean | 49,622 DRC results; 359 shorts; 976 antenna nets | sign-off drc, lvs, antenna | open |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode | all written, from the unclosed route; worst setup -0.00 ns at ss, hold +0.05 ns at ff in the extracted views (8cd72a4) | `make views` | closed (views of a layout that is not signed off) |
| Static IR drop | at most 3% a rail | 0.047% (fed at the block's met5 pins; SRAMs at 5 mW each, estimate) | sign-off ir | closed |
| Clock slew and port skew | as the sign-off limits | slew 172.8 ps at tt (limit 150 ps), 20 pins; port skew 0.17 ns (limit 0.5) | sign-off clocks | open |
| Manufacturability rules | 0 exceptions | clock trunks 143 (none over 0.55 um), reserved met4 tracks 1,060, padding 0 | `make manufacturability-rules` | open |
| Scan | 8 chains balanced within a few flops, lockup latches | 910 to 911 flops, 6 lockup latches, shift passes through every chain | check-floorplan, `make scan-shift` | closed |
| Reset state | no control output unknown after reset | 30 of 30 known | `make reset-state` | closed |
| SRAM read-data hold | positive margin from the SRAM's rising edge | +0.956 ns at ss, +0.901 ns at ff (estimate) | `make sram-read-hold` | closed (estimate) |
| Power of the workload | reported | 123.8 mW, of which 80.5 mW in the SRAMs (estimate) | sign-off power | reported |

## Building

You need the installed `signoff` command, which is the project's sign-off, the
open tools (Verilator, Yosys, OpenROAD, KLayout, Magic, Netgen, Python 3 with
NumPy from the distribution's python3-numpy) and the four team tools that `tools/README.rst` lists with their
versions and the steps they run. The process kit is read from `$PDK_ROOT`
(sky130A). `build/` holds every generated file and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The continuous-integration set (`.ci/run` calls `make -k ci`): the sign-off's lock, design, bench, coverage and mutant checks, the unit benches, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the floorplan and scan check and the review-case checks. `.ci/run` installs what it needs first. |
| `make place` | Synthesis, floorplan, scan flop swap, power grid, placement, scan stitching and detailed placement, a database after each stage |
| `make gds`, `make views` | The rest of the flow to GDS (clock trees, routing, fill, and three ECO rounds on the extracted wires), and the hand-off views (GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make signoff` | Everything from a clean checkout to GDS, then the full sign-off and the project's own checks |
| `make own-checks` | The project's own checks on the final database: manufacturability rules, SRAM read-data hold, scan shift, reset state |
| `make review-cases` | Directed checks of the review cases on the reference model |
| `make unit-benches` | The unit benches |

## Documents

The specification (`doc/specification.rst`) is the plan of the block, with its
floorplan and clocking. The interface (`doc/interface.rst`) gives every port,
packet, register and reset rule. The algorithm, number formats, memory maps and
cycle schedule are in `doc/algorithm.rst`, the arithmetic units in
`doc/arithmetic.rst`, the testbench in `doc/verification.rst`, the flow in
`doc/implementation.rst`, the project's own checks in `doc/checks.rst`, the
review table in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Runs that decided something are recorded in `runs/`.
