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

![Routed layout of the clean build of commit 217f645 on the release 2.0 outline, whose route does not yet close](runs/routed_layout.png)

**Status: not signed off.** The block has moved to the release 2.0 outline,
2,627.52 x 1,642.88 um, the largest die at 1.6:1 within the die-area budget,
whose added area is kept free of cells as routing channels along the macro
edges (specification, section "Release 2.0 outline"). The first full
sign-off on it, `make signoff` on a clean clone of commit 217f645 (run record
"First sign-off on the release 2.0 outline"), gives SIGNOFF FAIL with 22
checks passed. Setup (+0.301 ns), hold (+0.057 ns), the clock slew and the
port skew pass at every corner, and the slack and clocks checks failed only
on their stale pending rows, since removed. Routing (7,157
shorts and 2,829 other markers, against 137,284 shorts on the 1.0 outline),
DRC (2,321 results), LVS (144 shorts, 223 SRAM-edge faults), antennas (918
nets), slew and load (175 and 3 pins) and the manufacturability rules (142
trunk and 99 reserved-track exceptions) stay open in `signoff/pending`,
because global routing still leaves 7,078 gcells over capacity in the middle
of the lane band. Global routing asks under 51% of the tracks of met1 to
met4 in every direction at seeds 1 and 2, far below the outline's 75%, but
the band there asks 92% to 162% of its horizontal tracks where placement
puts the array and the sequencer, and the budget leaves no height to give
it (run record "Release 2.0 outline at global routing").

Commits 84de70d, 3561b2b and 0d4b66c add row islands at the SRAMs' side
pins, a driver of its own beside every SRAM clock pin and an hour for
detailed routing. Their sign-off, `make signoff` on a clean clone of commit
0d4b66c (run record "Second sign-off on the release 2.0 outline"), keeps
setup (+0.458 ns) and hold (+0.074 ns) and brings the SRAM-edge faults from
223 to 9, but at the flow's seed global routing left 10,025 gcells over
capacity, and every other routing figure is worse (12,407 shorts, 4,477 DRC
results), with port skew 0.08 ps over its 0.5 ns. Commit 6c3d7a9, which also
gives u_rbf's clk0 a driver of its own, gives a similar layout (13,137
shorts, 4,557 DRC results, port skew 0.523 ns, setup +0.194 ns), and
`signoff/pending` gives that run's figures with the best of each. The figures below are those of
commit 217f645, the best layout so far, unless the table names another
source. Release 1.0 is commit 37a44ee (tag v1.0) on the 1.0 outline, and
stays buildable from its tag. There is no release 2.0, because its route
does not close; `doc/release.rst` describes the releases, and the
integration notes describe release 1.0. `make signoff` runs from a clean
checkout to a GDS and the full sign-off, and `make views` builds the hand-off
views from the same database.

## Targets and measured results

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | fit of 16 dyes and one of 8 AF candidates, two reweighting passes | 11 bench runs pass on RTL, and on the synthesized and final netlists | sign-off bench, gatesim | closed |
| Close-pair selection (review case) | the better of two candidates 1% apart | the better is selected in both noise-free events, on the model and the RTL | `make review-cases`, bench run close_pair | closed |
| Throughput at 8 lanes | at most 5,000 cycles an event | 4,195 (bench workload, commit 217f645), 4,176 (model schedule) | sign-off goals | closed |
| Accumulate loop | one cycle | asserted on every lane | `make unit-benches` (mac_lane_tb) | closed |
| Pivot latency | at most 16 cycles | 15 cycles at most, every column, every transport register counted | `make unit-benches` (pivot_latency_tb) | closed |
| Instances | about 38,000 | 41,400 at synthesis (LANES = 8), 53,466 placed (commit 217f645) | sign-off size | closed (estimate) |
| Coverage | 90% of lines and branches | 99.6% and 98.8% | sign-off coverage | closed |
| Mutants | the sign-off's rates | passed on commit 217f645 (28 of 30); survivors in clock_gate (test enable inverted at one lane gate, which mac_array_tb catches) and loop_sequencer line 1111 (lane 7's enable, which sequencer_tb catches), verification document | sign-off mutants | closed |
| Setup at ss_100C_1v60, func, 12.5 ns | slack of 0 or more | +0.301 ns (commit 217f645) | sign-off slack | closed on this route |
| Hold at ff_n40C_1v95 and ss, both modes | slack of 0 or more | +0.057 ns at ff, +0.231 ns at ss (commit 217f645) | sign-off slack | closed on this route |
| Shift mode, 40 ns | setup and hold met | setup +14.00 ns, hold +0.057 ns (commit 217f645) | sign-off slack | closed on this route |
| Port budgets | 5.0 ns in on clk_core, 10 ns out on clk_host | constrained, met at every corner | sign-off sdc, slack | closed |
| Starting utilization | 45% of the area left free by macros, halos and the keep-out | 44.7% on commit 217f645 and 44.5% on commit 84de70d, with the routing channels counted as halos; placed 59.7% of the rows with scan, taps and buffers (build a1) | `make floorplan`, `make check-floorplan` | closed |
| Outline | about 1.6:1, long side east-west, within the die-area budget | 2,627.52 x 1,642.88 um (1.599), 4,316,700 um2, within 3,598,900 to 4,320,000 um2 | sign-off size (goal); `make check-floorplan` | closed |
| Keep-out | no cells, rows or wires in the north-east 0.30 W x 0.25 H | none found (commit 217f645, build a1) | check-floorplan | closed at placement |
| SRAM pin drivers | 80 ps at every SRAM address, mask, select and clock pin | 35 of 237 pins over on the routed layout of commit 6c3d7a9, the worst u_wkl clk0 at 135 ps (36 and u_rbf clk0 at 178 ps on commit 0d4b66c); 110 over at global routing on commit 217f645 (build a1, estimated) | `make sram-pin-slew` | open |
| Capture registers | within 100 um of each dout pin | 64.3 um at most (build a1, commit 217f645) | `make check-floorplan` | closed |
| Routing | met1 to met4, no violation | 7,157 shorts and 2,829 other markers, no open net (commit 217f645) | sign-off routing, parasitics | open |
| Global routing (release 2.0 outline) | at most 75% of the horizontal and of the vertical tracks, no gcell over capacity, setup within 2% | 48.7% and 46.9%, setup +0.260 ns, but 7,078 gcells over capacity (seed 1); 50.4%, 48.4%, +0.567 ns and 7,480 (seed 2) | `make groute-gate`, `make channel-demand` | open |
| DRC, LVS, antennas | clean | 2,321 DRC results; 144 shorts and 223 SRAM-edge faults; 918 antenna nets (commit 217f645) | sign-off drc, lvs, antenna | open |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, rule report | not built on the 2.0 outline; release 1.0's are described in the integration notes | `make views`, `make views-check` | open |
| Static IR drop | at most 3% a rail (1.5% the block's share) | 0.164% (2.94 mV), commit 217f645; estimate, SRAMs at 5 mW each | sign-off ir | closed |
| Clock slew and port skew | as the sign-off limits | register clock pin slew 115.2 ps at tt, port skew 0.33 ns (commit 217f645); 133.8 ps and 0.50008 ns on commit 0d4b66c | sign-off clocks | open |
| Slew, load and fanout | 1 ns, the cells' and SRAM pins' load limits | 175 pins over 1 ns and 3 over their load at ss, on hold buffers and weight-unit registers whose wires cross the overflow (commit 217f645); fanout met | sign-off electrical | open |
| Manufacturability rules | 0 exceptions | clock trunks 142 (short met1 and met2 pieces at buffer pins), reserved met4 tracks 99 (pin stubs at macro edges), padding 0 (commit 217f645) | `make manufacturability-rules` | open |
| Reset trees | recovery and removal met | met at every corner (commit 217f645) | sign-off slack | closed |
| Scan | 8 chains balanced within a few flops, lockup latches | 7,657 flops in 8 chains, the longest 958 flops; shift passes through every chain at three clock skews (commit 217f645) | `make scan-shift` | closed |
| Reset state | no control output unknown after reset | 30 of 30 known | `make reset-state` | closed |
| SRAM read-data hold | positive margin from the SRAM's rising edge | +0.806 ns at ss and +0.920 ns at ff, 0 of 17 read ports negative, on extracted wires (commit 217f645, estimate) | `make sram-read-hold` | closed (estimate) |
| Power of the workload | reported | 121.8 mW (commit 217f645, estimate) | sign-off power | reported |

## Known weaknesses

- The route does not close, so the routing, DRC, LVS and antenna checks and the
  manufacturability rules judge unfinished wiring. The ECO rounds pass over it
  while global routing fails its gate, because on the 1.0 outline their
  detailed routing worked the whole overflowed layout again and made it worse.
- The placement does not hold the units to the plan's areas: the array stands
  east of u_spc1 below the keep-out and the sequencer in the middle of the lane
  band, which is where global routing overflows. Holding the array to the band
  cost 2.3 ns of placed setup (run record "Release 2.0 outline at global
  routing"). The region tables stay in `flow/regions/` for
  `make groute PLACE_REGIONS=...`.
- Global routing's overflow depends on the placement seed: 6,799 to 10,235
  gcells over capacity on the same floorplan at seeds 1 and 2.
- Antennas are repaired only at global routing, and 918 nets break the rule
  after detailed routing.
- The hand-off Liberty of release 1.0 leaves out the 5% OCV derates, so its
  port slacks are 0.11 to 0.47 ns better than the layout's at ss, and its reset
  arcs 1.78 ns better (run record "Release 1.0 sign-off"). Time the boundary
  flat on the netlist, SPEF and SDC.
- The close-pair fix stores 8-bit low parts of the candidate basis, since the
  factor banks have no room for 16; closer pairs can still be resolved wrongly.
- The SRAM figures rest on the kit's typical-only SRAM views and are
  estimates. The sign-off holds the SRAM address and mask pins only to the
  constraints' 1 ns slew; `make sram-pin-slew` holds them to 80 ps.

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
| `make own-checks` | The project's own checks on the final database: manufacturability rules, SRAM read-data hold, SRAM pin slew, scan shift, reset state |
| `make groute-gate` | The global-route gate: no overflow after repair and setup within 2% of the period |
| `make channel-demand` | The global router's demand across the cuts of every band and macro-row gap, against the tracks there |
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
