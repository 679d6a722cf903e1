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

![Routed layout of the clean build of commit 0b2bfe4 on the release 2.0 outline, whose route does not yet close](runs/routed_layout.png)

**Status: not signed off.** The block is on the release 2.0 outline,
2,627.52 x 1,642.88 um, the largest die at 1.6:1 within the die-area budget,
whose added area is kept free of cells as routing channels along the macro
edges (specification, section "Release 2.0 outline"). The latest full
sign-off, `make signoff` on a clean clone of commit 0b2bfe4 (run record
"Sign-offs after the placed-density changes"), gives SIGNOFF FAIL with
22 checks passed. Its route is almost closed: detailed routing
leaves 779 violations (6,827 on commit 217f645, the best before), and the
sign-off finds 261 shorts, 330 DRC results and 111 LVS
shorts, with no SRAM-edge fault. Nearly all of them lie at the mouth of the
sequencer column beside the keep-out, where placement puts the lanes.
Hold, port skew, IR drop and every check of function, equivalence and
structure pass. Setup misses at ss by 0.280 ns on one endpoint, an address
wire from the sequencer to u_spc1 that detours round that place and that
the ECO rounds buffered in a chain. The data slew is over its limit on 7
pins at ss, 20 register clock pins (the weight unit's detector-constant
registers in the column between the spectra banks) read up to 558 ps at tt,
875 nets break the antenna rule, and the manufacturability rules have
179 (68 on the clock trunks, 111 on reserved met4 tracks) exceptions. Global routing still leaves 7,181 gcells over
capacity, so the outline's acceptance is missed and `-allow_congestion`
stays, although detailed routing now closes almost all of them.

Three changes brought the route this far (run record "Placed density and
the router's violations"). The router's violations on the earlier layouts
lay 55% to 65% in one pocket of rows west of u_spc0, filled with the
reciprocal unit, so the west gaps of the north and centre rows became
channels (commit 1547f66). The south row's gaps got rows back, which brings
cells, padding and taps from 69.8% to about 68% of the rows, at a starting
utilization of 43.1%. Global placement spreads the sequencer, the
reciprocal unit and the lanes by extra sites for that placement only, and
takes seed 2 (commit c564ec3). The ECO rounds now run where detailed
routing left at most 2,000 violations (commits 5a6c913 and 0b2bfe4).
`signoff/pending` gives each miss of commit 0b2bfe4 with the best figure of
its class. Release 1.0 is commit 37a44ee (tag v1.0) on the 1.0 outline,
and stays buildable from its tag. There is no release 2.0, because its
route does not close; `doc/release.rst` describes the releases, and the
integration notes describe release 1.0. `make signoff` runs from a clean
checkout to a GDS and the full sign-off, and `make views` builds the
hand-off views from the same database.

## Targets and measured results

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | fit of 16 dyes and one of 8 AF candidates, two reweighting passes | 11 bench runs pass on RTL, and on the synthesized and final netlists | sign-off bench, gatesim | closed |
| Close-pair selection (review case) | the better of two candidates 1% apart | the better is selected in both noise-free events, on the model and the RTL | `make review-cases`, bench run close_pair | closed |
| Throughput at 8 lanes | at most 5,000 cycles an event | 4,195 (bench workload, commit 0b2bfe4), 4,176 (model schedule) | sign-off goals | closed |
| Accumulate loop | one cycle | asserted on every lane | `make unit-benches` (mac_lane_tb) | closed |
| Pivot latency | at most 16 cycles | 15 cycles at most, every column, every transport register counted | `make unit-benches` (pivot_latency_tb) | closed |
| Instances | about 38,000 | 41,400 at synthesis (LANES = 8), 55,116 placed (commit 0b2bfe4) | sign-off size | closed (estimate) |
| Coverage | 90% of lines and branches | 99.6% and 98.8% | sign-off coverage | closed |
| Mutants | the sign-off's rates | passed on commit 0b2bfe4 (28 of 30); survivors in clock_gate (test enable inverted at one lane gate, which mac_array_tb catches) and loop_sequencer line 1111 (lane 7's enable, which sequencer_tb catches), verification document | sign-off mutants | closed |
| Setup at ss_100C_1v60, func, 12.5 ns | slack of 0 or more | -0.280 ns on one endpoint, an SRAM address wire that the ECO rounds buffered in a chain (commit 0b2bfe4); +0.493 ns on commit c564ec3 before the rounds | sign-off slack | open |
| Hold at ff_n40C_1v95 and ss, both modes | slack of 0 or more | +0.098 ns at ff, +0.409 ns at ss (commit 0b2bfe4) | sign-off slack | closed on this route |
| Shift mode, 40 ns | setup and hold met | setup +12.68 ns, hold +0.098 ns (commit 0b2bfe4) | sign-off slack | closed on this route |
| Port budgets | 5.0 ns in on clk_core, 10 ns out on clk_host | constrained, met at every corner | sign-off sdc, slack | closed |
| Starting utilization | 45% of the area left free by macros, halos and the keep-out | 43.1% on commit 1547f66, with the routing channels counted as halos, within the check's 42% to 48% but below 45%, since the rows were grown against the placed density (44.5% on commit 84de70d); cells, padding and taps 67.7% to 68.7% of the rows at global routing | `make floorplan`, `make check-floorplan` | open |
| Outline | about 1.6:1, long side east-west, within the die-area budget | 2,627.52 x 1,642.88 um (1.599), 4,316,700 um2, within 3,598,900 to 4,320,000 um2 | sign-off size (goal); `make check-floorplan` | closed |
| Keep-out | no cells, rows or wires in the north-east 0.30 W x 0.25 H | none found (commit 1547f66, build v3) | check-floorplan | closed at placement |
| SRAM pin drivers | 80 ps at every SRAM address, mask, select and clock pin | 29 of 237 pins over on the routed layout of commit 0b2bfe4, the worst u_spc1 addr0[7] at 253 ps on the detoured address wire of the setup miss, then u_spc0 addr1[4] at 179 ps and u_wkl clk0 at 128 ps | `make sram-pin-slew` | open |
| Capture registers | within 100 um of each dout pin | 58.8 um at most (build v3, commit 1547f66) | `make check-floorplan` | closed |
| Routing | met1 to met4, no violation | 261 shorts and 927 other markers, no open net (commit 0b2bfe4); 7,157 shorts on commit 217f645 | sign-off routing, parasitics | open |
| Global routing (release 2.0 outline) | at most 75% of the horizontal and of the vertical tracks, no gcell over capacity, setup within 2% | 50.9% and 50.5%, setup +0.430 ns, but 7,181 gcells over capacity (seed 2, the flow's, commit 0b2bfe4); 53.2%, 52.5%, -0.649 ns and 7,854 at seed 1 (build v1) | `make groute-gate`, `make channel-demand` | open |
| DRC, LVS, antennas | clean | 330 DRC results; 111 shorts and no SRAM-edge fault; 875 antenna nets (commit 0b2bfe4) | sign-off drc, lvs, antenna | open |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, rule report | not built on the 2.0 outline; release 1.0's are described in the integration notes | `make views`, `make views-check` | open |
| Static IR drop | at most 3% a rail (1.5% the block's share) | 0.159% (2.86 mV), commit 0b2bfe4; estimate, SRAMs at 5 mW each | sign-off ir | closed |
| Clock slew and port skew | as the sign-off limits | 20 register clock pins over 150 ps at tt, the worst 557.6 ps, in the column between the spectra banks; port skew 0.338 ns (commit 0b2bfe4); 115.2 ps and 0.33 ns on commit 217f645 | sign-off clocks | open |
| Slew, load and fanout | 1 ns, the cells' and SRAM pins' load limits | 7 pins over 1 ns at ss on one detoured address wire, none over its load (commit 0b2bfe4); fanout met | sign-off electrical | open |
| Manufacturability rules | 0 exceptions | clock trunks 68 (short met1 and met2 pieces at buffer pins), reserved met4 tracks 111 (pin stubs at macro edges), padding 0 (commit 0b2bfe4) | `make manufacturability-rules` | open |
| Reset trees | recovery and removal met | met at every corner (commit 0b2bfe4) | sign-off slack | closed |
| Scan | 8 chains balanced within a few flops, lockup latches | 7,657 flops in 8 chains, the longest 958 flops; shift passes through every chain at three clock skews (commit 0b2bfe4) | `make scan-shift` | closed |
| Reset state | no control output unknown after reset | 30 of 30 known | `make reset-state` | closed |
| SRAM read-data hold | positive margin from the SRAM's rising edge | +0.790 ns at ss and +0.883 ns at ff, 0 of 17 read ports negative, on extracted wires (commit 0b2bfe4, estimate) | `make sram-read-hold` | closed (estimate) |
| Power of the workload | reported | 123.4 mW (commit 0b2bfe4, estimate) | sign-off power | reported |

## Known weaknesses

- The route does not close. Global routing still leaves 7,181 gcells over
  capacity, and the ECO rounds run because detailed routing leaves fewer than
  2,000 violations. Their repair of slew on detoured wires adds chains of
  buffers, one of which misses setup by 0.280 ns.
- The sequencer column beside the keep-out leaves the lane band only through
  its mouth, where placement puts the lanes, and the 26 um column of rows
  between the spectra banks holds the weight unit's detector-constant
  registers on long clock leaves. Most of what is left of the route, the
  clock slew and the setup miss lie at these two places (design review,
  rows 65 to 71).
- The placement does not hold the units to the plan's areas: the array stands
  east of u_spc1 below the keep-out. Holding it, or the sequencer, to an area
  of the plan failed in legalization or cost setup (run records "Release 2.0
  outline at global routing" and "Placed density and the router's
  violations"). The region tables stay in `flow/regions/` for
  `make groute PLACE_REGIONS=...`.
- The result depends on the placement seed: on the floorplan of commit
  1547f66 detailed routing left 2,310 and 12,320 violations at seed 1 and 779
  at seed 2, which the flow takes.
- Antennas are repaired only at global routing and in the ECO rounds'
  routing, and 875 nets break the rule after detailed routing.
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
