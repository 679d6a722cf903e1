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

![Routed layout, commit 67ae0ea](runs/routed_layout.png)

**Status: not signed off.** `make signoff` runs from a clean checkout to a GDS
and the full sign-off, but the routed layout does not close. Global routing
asks for 117% of the capacity of met1 to met4. The nine SRAMs take two thirds
of the die and block those layers, and the four macros of the centre band leave
only 266 um between the north and south halves, so the nets between the units
crowd the narrow channels. The unclosed route is the cause of most open items
below. No layout setting tried reaches 100%, and a lower starting utilization
alone does not cure it (176,024 router violations are left even at 25.9%), so
the cure is a change of the floorplan plan, which is open in the review table.
Three ECO rounds on the extracted wires of the routed layout close setup, hold,
clock slew and data slew at sign-off, and leave one SRAM read-data pin over its
load limit. The RTL is frozen at commit c3279af, and the outline was fixed then
at 2,399.36 x 1,501.44 um (specification, section "Die size"). Every miss
stands in `signoff/pending` with its figure and cause. The figures below come
from `make signoff` on a clean checkout of commit 67ae0ea
(`runs/signoff_fifth.rst`) unless the table says otherwise.

## Targets and measured results

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | fit of 16 dyes and one of 8 AF candidates, two reweighting passes | 10 bench runs pass on RTL, synthesized and final netlists | sign-off bench, gatesim | closed |
| Close-pair selection (review case) | the better of two candidates 1% apart | the worse is selected in a noise-free event with nothing left over | `make review-cases` | open |
| Throughput at 8 lanes | at most 5,000 cycles an event | 4,103 (bench workload), 4,084 (model schedule) | sign-off goals | closed |
| Accumulate loop | one cycle | asserted on every lane | `make unit-benches` (mac_lane_tb) | closed |
| Pivot latency | at most 16 cycles | 15 cycles at most, every column | `make unit-benches` (pivot_latency_tb) | closed |
| Instances | about 38,000 | 40,583 at synthesis (LANES = 8); 6 lanes give 37,616 but 5,784 cycles | `runs/lanes_trial.rst`, commit c3279af | closed (estimate) |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | sign-off coverage | closed |
| Setup at ss_100C_1v60, func, 12.5 ns | slack of 0 or more | +0.114 ns (u_seq.fitted_detector to u_weight.gain_product); placed +1.20 ns | sign-off slack; `make place` | closed |
| Hold at ff_n40C_1v95 and ss, both modes | slack of 0 or more | +0.021 ns | sign-off slack | closed |
| Shift mode, 40 ns | setup and hold met | +12.53 ns and +0.021 ns | sign-off slack | closed |
| Port budgets | 5.0 ns in on clk_core, 10 ns out on clk_host | constrained, met at every corner | sign-off sdc, slack | closed |
| Starting utilization | 45% of the free area | 42.9%: the die comes from the formula at 45% and is then widened by 35 um so that the plan's channels fit | `make check-floorplan` | closed |
| Outline | about 1.6:1, long side east-west, fixed at RTL freeze | 2,399.36 x 1,501.44 um (1.598), fixed at the freeze of c3279af | `make floorplan` in the clean runs of 8e52e9f and 67ae0ea; `make check-floorplan` | closed |
| Keep-out | no cells, rows or wires in the north-east 0.30 W x 0.25 H | none placed, no wire in the routed picture | check-floorplan; `runs/routed_layout.png` | closed |
| Routing | met1 to met4, no violation | 34,066 markers of the router's checker, 187,352 shorts; global route at 117% | sign-off routing | open |
| DRC, LVS, antennas | clean | 51,040 DRC results; 396 shorts; 951 antenna nets | sign-off drc, lvs, antenna | open |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode | all written, from the unclosed route; the views give setup +0.11 ns at ss and hold +0.02 ns at ff | `make views` in the clean clone of 67ae0ea | closed (views of a layout that is not signed off) |
| Static IR drop | at most 3% a rail | 0.047% (fed at the block's met5 pins; SRAMs at 5 mW each, estimate) | sign-off ir | closed |
| Clock slew and port skew | as the sign-off limits | slew 132.1 ps at tt (limit 150 ps); port skew 0.16 ns (limit 0.5) | sign-off clocks | closed |
| Slew, load and fanout | 1 ns, the cells' and SRAM pins' load limits | slew and fanout met; u_fac2 dout0[11] drives 30.14 fF against 27.56 fF | sign-off electrical | open |
| Manufacturability rules | 0 exceptions | clock trunks 377 (short met1 and met2 pieces at pins), reserved met4 tracks 1,022, padding 0 | `make manufacturability-rules` | open |
| Scan | 8 chains balanced within a few flops, lockup latches | 910 to 911 flops, 6 lockup latches, shift passes through every chain | check-floorplan, `make scan-shift` | closed |
| Reset state | no control output unknown after reset | 30 of 30 known | `make reset-state` | closed |
| SRAM read-data hold | positive margin from the SRAM's rising edge | +0.837 ns at ss, +0.889 ns at ff, on extracted wires (estimate) | `make sram-read-hold` | closed (estimate) |
| Power of the workload | reported | 125.0 mW, of which 80.5 mW in the SRAMs and 13.7 mW in the clock (estimate) | sign-off power | reported |

## Known weaknesses

- The route does not close, so the routing, DRC, LVS and antenna checks and the
  manufacturability rules judge unfinished wiring (see the status above).
- rst_core_n reaches the ingress and lane registers through a chain of about
  40 buffers from its synchronizer, which meets recovery at ss with 0.33 ns of
  a 12.5 ns period.
- The ECO reroutes the nets that it changes round the same overflow, so each
  round can break a limit that the one before had met. The last round leaves
  one SRAM read-data pin over its load limit.
- The SRAM figures rest on the kit's typical-only SRAM views and are
  estimates.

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
