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

![Routed layout of the clean build of commit 6b6f94a, whose route does not close](runs/routed_layout.png)

**Status: not signed off.** The last full sign-off, `make signoff` on a
clean clone of commit 6b6f94a (run record "Sign-off with the cross-unit
paths ended at flops"), gives SIGNOFF FAIL with 21 checks passed. Routing
(137,284 shorts and 19,412 checker markers), DRC (37,419 results), LVS,
antennas, slew and load, clock slew and port skew, setup and hold, and the
manufacturability rules stay open in `signoff/pending` with their figures,
because the route does not close. Setup (-0.418 ns) and hold (-1.127 ns)
fail on 13 registers of the reciprocal unit behind one clock net that
detours round the overflow, where the build of commit ad17f79 met both
(+0.226 and +0.061 ns). Release 1.0 is commit 37a44ee (tag v1.0); no later
route is better on every routing figure, so there is no release 1.1.
`make signoff` runs from a clean checkout to a GDS and the full sign-off, and
`make views` builds the hand-off views from the same database.

Global routing asks 94.6% of the tracks of met1 to met4 (100.0% horizontal,
89.1% vertical) on commit 6b6f94a, and the plan's routability revision
(specification, section "Routability revision") must bring both to 75%
before detailed routing starts. The changes built so far are accounted by
unit and wire (run record "Wiring accounting of release 1.0"), and each was
judged by a global-route trial. Cell names by unit, each lane's operand
selected at the source, the sequencer's decodes formed a cycle ahead and the
cross-unit paths ended at flops are kept. Placement regions on the units,
the weight unit held to the lane band and an exchange of u_spc1 and u_fac1
made routing worse or gained nothing. Global placement without its own
timing repair asks 81.4% to 84.1%, but setup at global routing then misses
the 2% condition at one seed or more, and each path ended at a flop has
moved the miss to another path (run record "Cross-unit paths at global
routing without placement repair"), so the flow keeps the repair. The
revision's reviews (review table, rows 31 onwards) found that the 75%, the
lane band's 40% and the areas' 62% cannot be met with the lanes' present
interface and this macro stack. The acceptance has missed three different
attempts on the revised plan, so every open item stays in `signoff/pending`
with its best figure and cause (run record "Closure of the routability
revision"), and what is left needs an architecture change with its own
review. The outline stays fixed at 2,399.36 x
1,501.44 um. The figures below come from the sign-off of commit 6b6f94a
unless the table names another source; `doc/release.rst` describes the
release.

## Targets and measured results

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | fit of 16 dyes and one of 8 AF candidates, two reweighting passes | 11 bench runs pass on RTL, and on the synthesized and final netlists | sign-off bench, gatesim | closed |
| Close-pair selection (review case) | the better of two candidates 1% apart | the better is selected in both noise-free events, on the model and the RTL | `make review-cases`, bench run close_pair | closed |
| Throughput at 8 lanes | at most 5,000 cycles an event | 4,195 (bench workload, commit 6b6f94a), 4,176 (model schedule) | sign-off goals | closed |
| Accumulate loop | one cycle | asserted on every lane | `make unit-benches` (mac_lane_tb) | closed |
| Pivot latency | at most 16 cycles | 15 cycles at most, every column, every transport register counted | `make unit-benches` (pivot_latency_tb) | closed |
| Instances | about 38,000 | 41,400 at synthesis (LANES = 8), commit 6b6f94a | sign-off size | closed (estimate) |
| Coverage | 90% of lines and branches | 99.6% and 98.8% | sign-off coverage | closed |
| Mutants | the sign-off's rates | passed on commit 6b6f94a (28 of 30); survivors in clock_gate (test enable inverted at one lane gate, which mac_array_tb catches) and loop_sequencer line 1111 (lane 7's enable, which sequencer_tb catches), verification document | sign-off mutants | closed |
| Setup at ss_100C_1v60, func, 12.5 ns | slack of 0 or more | -0.418 ns on 4 endpoints of the reciprocal unit, behind a detoured clock net of the unclosed route; +0.600 ns at global routing (commit 6b6f94a); +0.226 ns on commit ad17f79 | sign-off slack | open |
| Hold at ff_n40C_1v95 and ss, both modes | slack of 0 or more | -1.127 ns at ss, -0.311 ns at ff on 9 scan inputs of the reciprocal unit, behind the same clock net (commit 6b6f94a); +0.061 ns on commit ad17f79 | sign-off slack | open |
| Shift mode, 40 ns | setup and hold met | setup +13.38 ns; hold -1.127 ns at ss on the same registers (commit 6b6f94a) | sign-off slack | open |
| Port budgets | 5.0 ns in on clk_core, 10 ns out on clk_host | constrained, met at every corner | sign-off sdc, slack | closed |
| Starting utilization | 45% of the free area | 41.6% of the area left free by macros, halos and the keep-out (44.3% of the rows, within the floorplan check's 42% to 48%); placed 56.4% of the rows with scan, taps and buffers | `make floorplan`, `make check-floorplan` (CI run of 6b6f94a) | open (outline fixed at RTL freeze) |
| Outline | about 1.6:1, long side east-west, fixed at RTL freeze | 2,399.36 x 1,501.44 um (1.598), die area 3,602,500 um2 | sign-off size (goal); `make check-floorplan` | closed |
| Keep-out | no cells, rows or wires in the north-east 0.30 W x 0.25 H | no cells or rows; 3.4 um2 of met4 of the unclosed route in it | check-floorplan; `make views-check-abstract` | open |
| Routing | met1 to met4, no violation | 137,284 shorts and 19,412 checker markers, no open net; global routing at 94.6% (commit 6b6f94a) | sign-off routing, parasitics | open |
| Global-route demand (routability revision) | 75% of the horizontal and of the vertical tracks of met1 to met4 | 100.0% and 89.1% (commit 6b6f94a); trials without the placer's repair 85.3% to 89.7% and 75.5% to 80.0%, setup missing at one seed or more | run record "Cross-unit paths at global routing without placement repair" | open |
| Routing census (routability revision) | at most 40% of a band's tracks and 60% of an opening's, placed mode | 79 of 98 boundaries over 60%, worst 436%; 20 of 21 cross-sections of the band north of the centre row over 40% (build p-f1 of commit 6b6f94a) | `make census` | open |
| Global-route gate | no overflow after repair, setup within 2% of the period | overflow on met1 and met2; setup +0.600 ns (commit 6b6f94a) | `make groute-gate` | open |
| DRC, LVS, antennas | clean | 37,419 DRC results; 505 shorts and 4,035 SRAM-edge faults; 1,047 antenna nets (commit 6b6f94a) | sign-off drc, lvs, antenna | open |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, rule report | all built by `make views`; netlist equal to the RTL, layout timing with the SPEF and SDC equal to the sign-off's; the abstract check fails on the route's met4 in the keep-out and on 132 reserved tracks, and the timing models leave out the derates | `make views-check` | open |
| Static IR drop | at most 3% a rail (1.5% the block's share) | 0.093% (1.68 mV), commit 6b6f94a; estimate, SRAMs at 5 mW each | sign-off ir | closed |
| Clock slew and port skew | as the sign-off limits | 8 of 7,661 register clock pins over 150 ps at tt, worst 200.0 ps; port skew 1.59 ns at ss against 0.5 ns (commit 6b6f94a); slew 148.6 ps and port skew 0.30 ns in release 1.0 | sign-off clocks | open |
| Slew, load and fanout | 1 ns, the cells' and SRAM pins' load limits | 127 pins over 1 ns and 2 over their load at ss, on repairs and a clock net whose wires detour round the overflow (commit 6b6f94a); fanout met | sign-off electrical | open |
| Manufacturability rules | 0 exceptions | clock trunks 58 (short met1 and met2 pieces at pins), reserved met4 tracks 699, padding 0 (commit 6b6f94a) | `make manufacturability-rules` | open |
| Reset trees | recovery and removal met | recovery +1.79 ns at ss (core reset), removal +0.15 ns at ff (host reset) | sign-off slack; run record "Reset trees" | closed |
| Scan | 8 chains balanced within a few flops, lockup latches | 7,657 flops in 8 chains, the longest 958 flops; shift passes through every chain at three clock skews (commit 6b6f94a) | `make scan-shift` | closed |
| Reset state | no control output unknown after reset | 30 of 30 known | `make reset-state` | closed |
| SRAM read-data hold | positive margin from the SRAM's rising edge | +0.797 ns at ss and +0.894 ns at ff, on extracted wires (commit 6b6f94a, estimate) | `make sram-read-hold` | closed (estimate) |
| Power of the workload | reported | 122.4 mW (commit 6b6f94a, estimate) | sign-off power | reported |

## Known weaknesses

- The route does not close, so the routing, DRC, LVS and antenna checks and the
  manufacturability rules judge unfinished wiring. The ECO rounds cannot mend
  it, because their detailed routing works the whole overflowed layout again,
  so they pass over it, and a clock net that detours round the overflow
  leaves setup, hold and clock skew open on the reciprocal unit (see the
  status above).
- The placement does not hold the units to the plan's areas: the lanes gather
  east of u_spc1, the weight unit beside u_evb and the sequencer's parts over
  the whole block. Placement regions on the units made it worse (the region
  tables stay in `flow/regions/` for `make groute PLACE_REGIONS=...`).
- Global routing's setup depends on the placement seed by about 1.6 ns
  (-0.22 ns at seed 1, -1.80 ns at seed 2, commit 73e235a), and equal
  netlists with other cell names spread by about 7 points of the horizontal
  demand. Without the placer's own repair the path that misses moves with
  the seed and the netlist.
- The hand-off Liberty leaves out the 5% OCV derates, so its port slacks are
  0.11 to 0.47 ns better than the layout's at ss, and its reset arcs 1.78 ns
  better (run record "Release 1.0 sign-off"). Time the boundary flat on the
  netlist, SPEF and SDC.
- The close-pair fix stores 8-bit low parts of the candidate basis, since the
  factor banks have no room for 16; closer pairs can still be resolved wrongly.
- The SRAM figures rest on the kit's typical-only SRAM views and are
  estimates. The SRAM address and mask pins are signed off at the constraints'
  1 ns slew, not the 80 ps that the flow designs for (review table, row 29).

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
| `make signoff` | Everything from a clean checkout to GDS, then the full sign-off, the project's own checks and the global-route gate |
| `make own-checks` | The project's own checks on the final database: manufacturability rules, SRAM read-data hold, scan shift, reset state |
| `make groute-gate` | The global-route gate: no overflow after repair and setup within 2% of the period |
| `make census` | The routing census of the floorplan and of the placed design |
| `make accounting` | Cells and area by unit and by sequencer function, placed area by unit, and wire by class and driving unit |
| `make groute PLACE_REPAIR=0 PLACE_SEED=2` | A global-route trial without the placer's own repair, or at another seed, or with `PLACE_REGIONS=flow/regions/NAME.txt` with units held to areas |
| `make views-check`, `make clock-insertion` | Each hand-off view loaded as the chip would load it, and the clock insertion at the ports |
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
