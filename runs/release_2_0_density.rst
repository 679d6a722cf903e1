Placed density and the router's violations
==========================================

Three sign-offs on the release 2.0 outline (commits 217f645, 0d4b66c and
6c3d7a9) ended detailed routing with 6,826, 12,938 and 13,494 violations in
the router's report. Counted by place, 55% to 65% of them lay in one pocket:
the rows west of u_spc0, between x = 0 and 90 um and above y = 1,192 um,
where placement had put the reciprocal unit. A second cluster, 1,405 to
2,832, lay where the sequencer region meets the lane band below the
keep-out's corner. The gcells that global routing left over capacity, 7,078
to 9,713, are spread along the lane band, and detailed routing closed almost
all of them.

Diagnosis
---------

The rows were fuller than the starting utilization suggests. On the
sign-off of commit 6c3d7a9 the cells at global routing take 62.5% of the
rows, and with the padding sites of the 19,354 cells that have five or more
signal pins and the taps they take 69.8%. Global placement's own repair added
60,379 um2 of buffers, and after legalization and the later repairs the cells
alone filled 100 um squares of the lane band to 45% to 86% of their rows.
Where a dense unit (the reciprocal unit, the sequencer, a group of
lanes) met a pocket or a narrow gap, its own wiring had no room.

Over the commit's stages the cell area grew from 447,140 um2 after the scan
swap to 505,480 um2 after global placement, 520,264 um2 after the clock tree
and 535,724 um2 after global routing. Without the placer's own repair
(builds x1 to x4) the later repairs added the same buffers back (541,457 um2
at global routing in build x2), so the repair is not what fills the rows.

Trials
------

Every trial ran ``make groute`` (THREADS=3 or 4) on the synthesis of build
a1 (commit 217f645, unchanged RTL), and the ones that the table names with a
count also ran ``make route`` (THREADS=7 or 8). Builds b2 to x4 ran commit
8016ce5 with the changes named; y1 to y4 and z1 to z4 added the south row's
rows (70 um channels); v1 to v4 the floorplan of commit 1547f66. "Spread"
names the units whose cells global placement padded by extra sites a side,
for that placement only: S is two sites for the sequencer, A is two for the
sequencer and the reciprocal unit and one for the lanes.

.. list-table::
   :header-rows: 1
   :widths: 7 6 37 11 11 14 14

   * - Build
     - Seed
     - Change
     - Gcells over capacity
     - Setup (ns)
     - Horizontal, vertical
     - Detailed routing left
   * - so22
     - 1
     - none (sign-off of commit 6c3d7a9)
     - 9,713
     - -1.178
     - 52.4%, 50.6%
     - 13,503
   * - b2
     - 2
     - none
     - 6,874
     - +0.368
     - 50.2%, 49.6%
     -
   * - r1
     - 1
     - sequencer held to the region east of u_spc1
     - stopped, 30,157 sites short in legalization
     - -3.77
     - 66%, 65%
     -
   * - r4, r5
     - 1, 2
     - array held to the lane band
     - stopped, 55,983 and 17,382 sites short
     - -5.21, -2.91
     - 75%, 74% and 68%, 66%
     -
   * - s1, s3
     - 1, 2
     - spread: sequencer by one site
     - 11,887 and 7,575
     - -0.128, +0.464
     - 52.8%, 50.8% and 51.4%, 50.4%
     -
   * - s2, s4
     - 1, 2
     - spread S
     - 8,160 and 6,219
     - +0.342, +0.093
     - 52.6%, 50.3% and 51.0%, 49.3%
     -
   * - w1, w2
     - 1, 2
     - no rows west of u_spc0
     - 10,065 and 8,060
     - -1.183, -0.337
     - 51.8%, 50.7% and 49.6%, 48.6%
     -
   * - w3, w4
     - 1, 2
     - as w1, spread S
     - 7,670 and 6,886
     - +0.172, -1.096
     - 51.8%, 48.6% and 50.3%, 47.3%
     - 14,199 and 21,260
   * - x1, x2, x4
     - 1, 2, 2
     - as w1 without the placer's repair, x4 with spread S
     - 11,145, 8,587 and 10,909
     - -1.821, +0.468, +0.436
     - 50.0%, 47.9% to 53.4%, 49.9%
     -
   * - y3, y4
     - 1, 2
     - as w1 with rows in the south row's gaps, spread S
     - 7,146 and 7,300
     - -0.624, +0.205
     - 54.7%, 51.2% and 51.8%, 50.7%
     - 13,562 and 2,221
   * - z3, z4
     - 1, 2
     - as y3, spread A
     - 9,492 and 7,728
     - +0.502, +0.421
     - 53.9%, 52.1% and 54.0%, 51.7%
     - 71,777 and 2,254
   * - v3
     - 1
     - commit 1547f66, spread S
     - 6,213
     - +0.252
     - 53.5%, 50.3%
     - 12,320
   * - v1, v2
     - 1, 2
     - commit 1547f66, spread A (commit c564ec3)
     - 7,854 and 7,181
     - -0.649, +0.430
     - 53.2%, 52.5% and 50.9%, 50.5%
     - 2,310 and 779

Holding the sequencer or the array to one area of the plan failed twice over:
a region closes its rows to every other cell, so the rest of the die could
not hold what was left after repair, and the wires between the units grew by
a quarter (6.81 m in build r1 against 5.45 m). The sequencer's top level
alone in the region (r3), and the sequencer with the array in the plan's
arrangement (r2), stopped in legalization for the same reason.

Spreading the sequencer by two sites took 10% to 16% off the gcells over
capacity at both seeds (s2 and s4 against so22 and b2), and setup held. No
rows west of u_spc0 emptied that pocket of violations in every routed build,
but the reciprocal unit then went into the centre row's west gap, which is
the same kind of pocket: build z3 left 71,777 violations, about 45,000 of
them in that gap, and rested after three rounds. The floorplan of commit 1547f66 makes both gaps channels
and gives the middles of the south row's gaps rows again, which asked 25% to
40% of their vertical tracks as channels. Cells, padding and taps then take
67.7% to 68.7% of the rows (builds v1 to v4). With the reciprocal unit spread
as well, the cluster that it left at
every seed (7,761 of the net names in the violations of build v3) is gone.

Build v2 is the best route on this outline so far: 779 violations after
four rounds, where the router stopped because the violations that were left
lay at obstructions, pins or supply wires and did not move. They lie at the
lanes below the keep-out's corner (445) and along the SRAM edges (about 300,
as in every build). Seed 1 leaves more on every floorplan
of this record, and in build v1 global routing also missed setup by 0.649 ns,
so the flow takes seed 2 (commit c564ec3).

Not run
-------

The acceptance at global routing is still missed at both seeds (6,213 to
7,854 gcells over capacity), so ``-allow_congestion`` stays. No trial ran
the ECO rounds or the sign-off; the sign-off of commit c564ec3 is its own
run record. Trials v4 (seed 2, spread S) and x3 (stopped at an SRAM clock
pin ahead of its capture registers) were not routed. The placed-mode census
was not run.
