Closure of the three-row plan
=============================

The block is not signed off. Routing has missed three different attempts,
the plan's own routing census has missed three, and so has the one register
clock pin over its slew limit. This record gives the last sign-off of the
layout, the census of the same layout, two clock tree trials that were not
kept, and, for every open item, its best figure, its cause and the attempts
behind it.

``make -k THREADS=8 signoff`` ran on a fresh clone of commit 75e1d3e with an
empty build folder. No layout script changed between release 1.0 (commit
37a44ee) and 75e1d3e ahead of the ECO rounds, and the flow is deterministic
at 8 threads, so the detailed-routed and final layouts are those of the
release (the DEF files of ``10_route`` and ``11_final`` have the same
checksums in both builds). The global-route gate failed, so the three ECO
rounds passed the layout on unchanged (commit fdc72f9), and the sign-off
judged the layout as detailed routing left it.

::

   SIGNOFF OPEN kyanite_sue (not signed off): 24 passed; open: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels
   own checks: 3 passed, 1 failed
   groute gate: FAIL, 20000 gcells over capacity in the congestion report,
   worst setup 0.065 ns (at least -0.250)

The record check passed (18 of 18): ``runs/signoff.csv`` already held the
figures of this layout, taken from the same layout in run record "ECO rounds
on an unclosed route", and every figure of this run equals that record's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, at ss unless named
     - Release 1.0 (37a44ee, after three ECO rounds)
     - This run (75e1d3e, rounds passed over)
   * - Setup, func
     - -5.825 ns, 20 endpoints
     - -0.014 ns, 1 of 15,892 endpoints (u_recip.normal_op to
       u_recip.seed_offset[9])
   * - Hold, worst of every mode and corner
     - +0.046 ns
     - +0.053 ns (ff_n40C_1v95)
   * - Register clock pin slew at tt
     - 148.6 ps
     - 155.0 ps on one pin (limit 150)
   * - Pins over 1 ns of slew, over their load limit
     - 96, 17
     - 46, 4
   * - Routing: shorts, checker markers
     - 146,459, 28,156
     - 123,518, 33,296
   * - DRC results
     - 72,963
     - 35,360 (m3.2 13,550, m1.2 9,014, m4.2 6,384, m2.2 5,453)
   * - LVS: shorts, SRAM-edge wire faults
     - 296, 3,195
     - 503, 3,261
   * - Antenna nets
     - 831
     - 882
   * - Manufacturability rules: clock trunk, reserved track, padding
     - 134, 343, 0
     - 45, 521, 0
   * - Static IR drop, power (estimates)
     - 0.101%, 125.5 mW
     - 0.103% (1.86 mV), 124.3 mW
   * - Placed cells, cell area
     - 57,735, 571,375 um2
     - 57,383, 569,235 um2

Census of the layout
--------------------

``make census`` ran on the build of this run, once with the unit regions that
the placed design gives (the densest tiles of each unit) and once with
``CENSUS_REGIONS=tests/cases/census_plan_areas.txt``, which puts each unit in
the area of the plan that the floorplan keeps: the lanes in eighths of the
lane band, the sequencer east of u_spc1 and in the centre row's openings,
the weight and reciprocal units at the lanes' east end.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Census
     - Boundaries above 60%, of 98
     - Worst
   * - Plan mode, units where placement puts them
     - 1
     - 76%, south band mouth east of u_rbf (67 of 88 tracks)
   * - Plan mode, the plan's areas
     - 12
     - 170%, lane band at u_fac0's east edge (710 of 418 tracks)
   * - Placed mode, every net at its cells
     - 80
     - 414%, west edge channel beside u_spc0 (364 of 88 tracks)

The arrangement that global placement finds almost meets the plan's
acceptance figure in plan mode. Its one boundary above 60% is the mouth of
the south band east of u_rbf, where the result formatter's write data to
u_rbf's port 0 (26 bits) and m_axis (18 bits) cross, since placement spread
the formatter along the east edge channel. The plan's own areas are far
worse, because the sequencer's traffic to the lanes then runs the length of
the lane band west of u_wkn. Placement found the better arrangement, as the
register starts of run record "Global routing demand of the three-row plan"
showed. Placed mode counts every net at its cells, and there the units' own
nets, spread over the whole die, fill every opening two to four times over.

Global routing shows where the supply ends. Horizontal wires can pass the
three rows of macros only in the channels between them, on met1 and met3,
and those ask 344,692 of 346,989 tracks (99.3%). Vertical wires, on met2 and
met4, ask 303,572 of 334,850 (90.7%). The die is fixed at the outline of the
RTL freeze, and the macros take 63% of it, so the horizontal demand has to
fall by about a quarter before detailed routing can close. No setting,
blockage or placement region tried so far has cut the overflow by more than a
quarter, and none brought met1 under its capacity (run record "Global routing
demand of the three-row plan").

Clock tree trials
-----------------

The one clock pin over its limit (u_mac_array.lanes[1].u_lane.accumulate) is
the only register of its leaf, and the tree builder placed the leaf buffer
320.7 um east of it, where the rows had room. The routed leaf wire carries
0.123 pF, and the pin reads 154.6 ps at tt, while every other register clock
pin reads 120 ps or less on the same extracted wires. Two changes were
tried on a copy of the build, from the clock tree stage to global routing
with 4 threads, on the same placement (its DEF is identical to the
release's):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Flow as it stands
     - Clock wires buffered over 200 um after the tree
     - Tree buffers at most 200 um apart
   * - Clock buffers of clk_core
     - 1,306
     - 1,306 and 283 more on 133 nets
     - 1,863
   * - Latency of clk_core at the tree (ns)
     - 4.32 to 4.47
     - 4.32 to 4.47 before the wire buffers
     - 5.03 to 5.20
   * - Clock nets with a sink over 300 um from the driver
     - 69
     - not counted
     - 6 (that pin's leaf still 302.7 um)
   * - Setup / hold at ss before the stage's repair (ns)
     - +0.88 / -0.07
     - -1.32 / -2.95
     - +0.82 / -0.11
   * - Setup at the end of global routing (ns)
     - +0.065
     - not run
     - -0.347 (-2.57 in all)

Buffering the long clock wires after the tree put 283 buffers on 133 nets,
which unbalanced the tree by more than a nanosecond. Building the tree with
buffers at most 200 um apart balanced it, but the pin's leaf stayed 302.7 um
long, since its rows still had no room, and the longer tree cost 0.41 ns of
setup at global routing, so the gate would fail on setup as well. Neither
change was kept. The third attempt at this pin is the ECO's clock round,
which sized the leaf driver in release 1.0 (148.6 ps) but whose detailed
routing worked the whole overflowed layout again (run record "ECO rounds on an
unclosed route").

Open items
----------

Every item below stands in ``signoff/pending`` with the figure of this run.

.. list-table::
   :header-rows: 1
   :widths: 16 24 38 22

   * - Item
     - Best figure
     - Attempts
     - Cause
   * - Routing, with DRC, LVS, antennas and the manufacturability rules
     - Global routing 95.1% of met1 to met4; 123,518 shorts and 33,296 markers
     - 1. The first plan, with layout settings and dies up to 25.9% starting
       utilization: 116.3% and 296,493 router violations, 176,024 at 25.9%
       (run records "Routing congestion", "Starting utilization and detailed
       routing", "Fifth and sixth full sign-off"). 2. The revised data paths
       and the three-row floorplan: 95.4% and 189,029 (run record "Seventh
       full sign-off: the revised plan"). 3. Capture muxes moved with their
       registers, soft blockages on the edge channels, a second repair,
       placement regions and register starts: 95.1% and 194,052 (run records
       "Global routing demand of the three-row plan", "Release 1.0
       sign-off").
     - Horizontal demand at 99.3% of the channels' supply
   * - Routing census (plan acceptance, at most 60% at every boundary)
     - Plan mode 76% at one of 98 boundaries, arrangement of the placed
       design
     - 1. First floorplan: placed mode 306%. 2. Three rows with the revised
       data paths: plan mode 92% (77ec26a). 3. Openings sized from the census,
       u_fac1 midway in the south row, the west opening widened, the capture
       muxes moved: 76% (this run).
     - The formatter spread along the east edge channel; with the plan's
       areas the lane band carries the sequencer's traffic (170%)
   * - Setup at ss
     - -0.014 ns on 1 endpoint
     - The repair on the global routes meets +0.065 ns; the ECO rounds in
       release 1.0 took it to -5.825 ns; passing them over leaves this
       figure (run record "ECO rounds on an unclosed route")
     - Wires detoured round the overflow
   * - Slew and load
     - 46 pins over 1 ns, 4 over their load
     - As setup
     - Hold buffers and repair repeaters whose wires detour
   * - Register clock pin slew at tt
     - 155.0 ps on one pin against 150
     - The ECO's clock round, and the two tree trials above
     - A single-register leaf whose buffer found room 320 um away
   * - Global-route gate
     - Overflow on met1 and met2; setup +0.065 ns
     - As routing
     - As routing

``-allow_congestion`` stays in the global-route stage, since the gate has
never passed, and without it the flow would stop before a layout that the
sign-off can judge.

What was not run
----------------

* The hand-off views were not rebuilt in this run. Those of release 1.0 come
  from the same layout after the ECO rounds, which this run passes over.
* The clock tree trials stopped at global routing, so their effect on the
  routed pin was not measured.
* The census of the plan's areas places each unit at the point of its area
  nearest its nets' other ends, and does not hold the units to the areas'
  capacity (specification, section "Areas of the plan").
