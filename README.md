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

![Routed layout of the clean build of commit e7474b6 on the release 2.0 outline](runs/routed_layout.png)

**Status: not signed off.** The block is on the release 2.0 outline,
2,627.52 x 1,642.88 um, the largest die at 1.6:1 within the die-area budget,
whose added area is kept free of cells as routing channels along the macro
edges (specification, section "Release 2.0 outline"). Commit e7474b6 sets the
range bit of the status when the fitted signal saturates, in the fitted phase
of either pass or in the residual, and the layout was run again for it. The
latest full sign-off, `make signoff` on a clean clone of commit e7474b6 (run
record "Sign-off of the fitted-signal range bit"), gives SIGNOFF FAIL with 27
checks passed. The bench's 12 runs, coverage, mutants, equivalence and the
netlist simulations pass. Detailed routing and every ECO round end with no
violation, the sign-off finds 0 shorts and 0 open nets, LVS is clean, and
setup (+0.726 ns), hold (+0.098 ns at ff), slew, load, the register clock
slew (115.8 ps) and port skew (0.111 ns) pass at every corner in both modes.
The record failed only because setup and wire length moved from those
recorded for commit 0254981, and is renewed. Open: 23 npc.2 results in DRC,
and 1 antenna net, a clock net that the bridge repair leaves over the ratio.
The manufacturability rules have 174 exceptions, all on the clock trunks, 29
SRAM pins read over 80 ps, and global routing leaves 6,609 gcells over
capacity at the flow's seed 1, so the outline's acceptance is missed and
`-allow_congestion` stays. Later commits change only documents and the
floorplan check, so the figures of commit e7474b6 are those of the head.

The route closed at the SRAM edges. Each SRAM's met4 pins stand beside the
reserved met4 tracks, and the kit's LEF blocked the way out through a via3
inside the pin by a met3 strip that its GDS does not have. The run-time LEF
drops that strip where the GDS shows no met3 near it (commit d0d083e), the
reserved-track obstructions stop 0.3 um short of an edge where a pin stands
closer than spacing to them (commit 0de16c8), and antennas are repaired on
the routed wires by bridges (commits aa34144 and b192f2f). The capture
registers are held in front of their pins through global placement, ingress
is spread, and the flow takes seed 1, since seed 2 no longer closed the route
on commit 8b86716. The fill keeps decap cells off the east side of and2_0,
and an ECO round leaves a layout with nothing to mend as routed (commit
0254981). `signoff/pending` gives each miss of commit e7474b6 with the best
figure of its class. Release 1.0 is commit 37a44ee (tag v1.0)
on the 1.0 outline, and stays buildable from its tag. There is no release
2.0 yet: its hand-off views and integration notes are not built on the new
outline. `doc/release.rst` describes the releases, and the integration notes
describe release 1.0. `make signoff` runs from a clean checkout to a GDS and
the full sign-off, and `make views` builds the hand-off views from the same
database.

## Targets and measured results

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | fit of 16 dyes and one of 8 AF candidates, two reweighting passes | 12 bench runs pass on RTL, and on the synthesized and final netlists (commit e7474b6), among them fitted_range, whose range bit comes from a saturated fitted signal alone | sign-off bench, gatesim | closed |
| Close-pair selection (review case) | the better of two candidates 1% apart | the better is selected in both noise-free events, on the model and the RTL | `make review-cases`, bench run close_pair | closed |
| Throughput at 8 lanes | at most 5,000 cycles an event | 4,195 (bench workload, commit e7474b6), 4,176 (model schedule) | sign-off goals | closed |
| Accumulate loop | one cycle | asserted on every lane | `make unit-benches` (mac_lane_tb) | closed |
| Pivot latency | at most 16 cycles | 15 cycles at most, every column, every transport register counted | `make unit-benches` (pivot_latency_tb) | closed |
| Instances | about 38,000 | 41,376 at synthesis (LANES = 8), 54,882 placed (commit e7474b6) | sign-off size | closed (estimate) |
| Coverage | 90% of lines and branches | 99.6% and 98.8% (commit e7474b6) | sign-off coverage | closed |
| Mutants | the sign-off's rates | passed on commit e7474b6 (28 of 30); survivors in clock_gate (test enable inverted at one lane gate, which mac_array_tb catches) and loop_sequencer line 1111 (lane 7's enable, which sequencer_tb catches), verification document | sign-off mutants | closed |
| Setup at ss_100C_1v60, func, 12.5 ns | slack of 0 or more | +0.726 ns (commit e7474b6); -0.942 ns on commit b192f2f, where the last ECO rounds rerouted a net over 3.3 mm | sign-off slack | closed on this route |
| Hold at ff_n40C_1v95 and ss, both modes | slack of 0 or more | +0.098 ns at ff, +0.462 ns at ss (commit e7474b6) | sign-off slack | closed on this route |
| Shift mode, 40 ns | setup and hold met | setup +14.01 ns, hold +0.098 ns (commit e7474b6) | sign-off slack | closed on this route |
| Port budgets | 5.0 ns in on clk_core, 10 ns out on clk_host | constrained, met at every corner | sign-off sdc, slack | closed |
| Starting utilization | 45% of the area left free by macros, halos and the keep-out | 43.5% (CI on commit d3d97bf), with the routing channels counted as halos, within the check's 42% to 48% but below 45%, since the rows were grown against the placed density (44.5% on commit 84de70d); cells, padding and taps about 68% of the rows at global routing | `make floorplan`, `make check-floorplan` | open |
| Outline | about 1.6:1, long side east-west, within the die-area budget | 2,627.52 x 1,642.88 um (1.599), 4,316,700 um2, within 3,598,900 to 4,320,000 um2 | sign-off size (goal); `make check-floorplan` | closed |
| Keep-out | no cells, rows or wires in the north-east 0.30 W x 0.25 H | none found (CI on commit d3d97bf) | check-floorplan | closed at placement |
| SRAM pin drivers | 80 ps at every SRAM address, mask, select and clock pin | 29 of 237 pins over on the routed layout of commit e7474b6, the worst u_wkl clk0 at 133 ps | `make sram-pin-slew` | open |
| Capture registers | within 100 um of each dout pin | held in front of their pins through global placement since commit 8b86716: 58.5 um at most (CI on commit d3d97bf) | `make check-floorplan` | closed |
| Routing | met1 to met4, no violation | 0 router violations, 0 shorts and 0 open nets (commits b192f2f, 0254981 and e7474b6); 282 shorts on commit b3f8018 | sign-off routing, parasitics | closed on this route |
| Global routing (release 2.0 outline) | at most 75% of the horizontal and of the vertical tracks, no gcell over capacity, setup within 2% | 6,609 gcells over capacity, setup +0.313 ns at seed 1, the flow's (commit e7474b6); 6,582 and +0.482 ns at seed 2 (commit b192f2f) | `make groute-gate`, `make channel-demand` | open |
| DRC, LVS, antennas | clean | DRC 23 npc.2 results; LVS clean, 0 shorts and no SRAM-edge fault; 1 antenna net, clknet_6_4_0_clk_core on met3 (commit e7474b6) | sign-off drc, lvs, antenna | open |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, rule report | not built on the 2.0 outline; release 1.0's are described in the integration notes | `make views`, `make views-check` | open |
| Static IR drop | at most 3% a rail (1.5% the block's share) | 0.123%, commit e7474b6; estimate, SRAMs at 5 mW each | sign-off ir | closed |
| Clock slew and port skew | as the sign-off limits | register clock pin slew 115.8 ps at tt, port skew 0.111 ns (commit e7474b6) | sign-off clocks | closed on this route |
| Slew, load and fanout | 1 ns, the cells' and SRAM pins' load limits | met at every corner (commit e7474b6) | sign-off electrical | closed on this route |
| Manufacturability rules | 0 exceptions | clock trunks 174 (short met1 and met2 pieces and via landings at buffer pins), reserved met4 tracks 0, padding 0 (commit e7474b6) | `make manufacturability-rules` | open |
| Reset trees | recovery and removal met | met at every corner (commit e7474b6) | sign-off slack | closed |
| Scan | 8 chains balanced within a few flops, lockup latches | 7,657 flops in 8 chains, the longest 958 flops; shift passes through every chain at three clock skews (commit e7474b6) | `make scan-shift` | closed |
| Reset state | no control output unknown after reset | 30 of 30 known (commit e7474b6) | `make reset-state` | closed |
| SRAM read-data hold | positive margin from the SRAM's rising edge | +1.016 ns at ff, 0 of 17 read ports negative, on extracted wires (commit e7474b6, estimate) | `make sram-read-hold` | closed (estimate) |
| Power of the workload | reported | 123.2 mW (commit e7474b6, estimate) | sign-off power | reported |

## Known weaknesses

- Global routing still leaves 6,582 to 8,376 gcells over capacity, which
  detailed routing closes, so the outline's acceptance is missed.
- The route closes at seed 1 and not at seed 2, which still held 1,170
  violations after 540 s at the mouth of the sequencer column (trial t12).
- The ECO rounds reroute changed nets through the crowded opening between
  u_wkn and u_wkl: on commit b192f2f one net of 272 um took 3.3 mm, which set
  the setup miss. A round now leaves a layout with nothing to mend as routed.
- The antenna repair on the routed wires uses bridges alone, and on commit
  e7474b6 it left one clock net over the ratio through every round.
- Hold at ff has 98 ps in hand (commit e7474b6).
- The placement does not hold the units to the plan's areas: the array stands
  east of u_spc1 below the keep-out. Holding it, or the sequencer, to an area
  of the plan failed in legalization or cost setup (run records "Release 2.0
  outline at global routing" and "Placed density and the router's
  violations"). The region tables stay in `flow/regions/` for
  `make groute PLACE_REGIONS=...`.
- Within 0.3 um of 111 macro edges the reserved met4 tracks carry no
  obstruction, since the macros' own pins there already break spacing to a
  wire on the track; the rule script still holds every met4 shape off the
  tracks up to the macro outlines.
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
| `make groute PLACE_REPAIR=0 PLACE_SEED=1` | A global-route trial without the placer's own repair, or at another seed, with `PLACE_REGIONS=flow/regions/NAME.txt` with units held to areas, or with `PLACE_SPREAD="SITES PATTERN ...; ..."` with other units spread in global placement |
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
