Starting utilization and detailed routing
=========================================

At the specification's starting utilization the block does not route on met1
to met4. The global route asks for 116.7% of the tracks and the detailed
router stops with 294,262 violations (run record "Fourth full sign-off").
Earlier global routes alone gave 89.1% at a floorplan utilization of 0.35 and
70.6% at 0.30 (run record "Routing congestion"), but no such die had been
through detailed routing. These runs take three larger dies to a GDS, to find
the largest starting utilization at which the block routes.

Each run started from commit e5debba with one line of ``flow/floorplan.tcl``
changed, ``set utilization 0.45`` to 0.35, 0.30 or 0.25. The change was not
kept. The runs used the synthesized netlist of that commit (40,583 cells) and
ran the stage targets from the floorplan to the GDS with ``THREADS=3``, each
in a build folder of its own. The runs at 0.35 and 0.30 ran side by side, and
the run at 0.25 ran after them. The figures for 0.45 come from the clean run
of 8e52e9f, whose layout scripts are the same as e5debba's, on 8 threads.
Every other flow setting stayed as it is.

Results
-------

No die routes. Going from 0.45 to 0.35 removes about a quarter of the
violations, and at 25.9% starting utilization 176,024 are left. The detailed
router ended each run itself after two or three rounds, in under five minutes,
with its verdict that the layout does not close, so the half-hour limit of the
stage was never reached. In each run this was the first detailed route of a
new layout. Because 0.30 still left 192,556 violations, the run at 0.25
followed, and because no die came near 1,000 violations, none between 0.35 and
0.45 was tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.45 (8e52e9f)
     - 0.35
     - 0.30
     - 0.25
   * - Die (um)
     - 2,399.36 x 1,501.44
     - 2,454.56 x 1,536.80
     - 2,517.12 x 1,574.88
     - 2,605.44 x 1,629.28
   * - Starting utilization of the free area
     - 42.9%
     - 36.4%
     - 31.4%
     - 25.9%
   * - Placed utilization with scan, taps and buffers
     - 56.8%
     - 48.2%
     - 40.8%
     - 33.7%
   * - Global route usage
     - 116.7%
     - 98.5%
     - 81.0%
     - 65.9%
   * - Share of the die over capacity
     - 59%
     - 45%
     - 36%
     - 27%
   * - Detailed router violations left
     - 294,262
     - 216,686
     - 192,556
     - 176,024
   * - Worst setup after repair on the global routes (ns)
     - -0.753 (TNS -9.35)
     - -0.045 (TNS -0.04)
     - -0.758 (TNS -8.47)
     - +0.116
   * - Worst hold after repair on the global routes (ns)
     - +0.078
     - +0.095
     - +0.099
     - +0.076
   * - Nets with antenna violations after detailed routing
     - 976
     - 937
     - 884
     - 952
   * - Cell area after global routing (um2)
     - 571,921
     - 559,001
     - 555,844
     - 553,834
   * - Wire, global and detailed route (m)
     - 6.60, 4.90
     - 6.38, 4.80
     - 6.11, 4.56
     - 5.90, 4.49

The starting utilization comes out above the floorplan's figure at 0.35, 0.30
and 0.25, because the die margins and the 20 um blocked strips beside the
macros take area that the formula counts as free. At 0.45 the die is also
widened until the plan's channels fit, which gives 42.9%. The setup slack on
the global routes does not follow the utilization. It scatters with the
placement by about a nanosecond, as the seeds did in the run record "Global
routing in the macro channels".

On the current flow the larger dies route less well in global routing than the
earlier trials suggested (98.5% against 89.1% at 0.35, and 81.0% against 70.6%
at 0.30). Those trials ran on an older placement, with the placer's room for
routes turned on and the north row not yet lined up, which gave 129.8% at
0.45.

Global route usage by layer, from the first global route of the stage, before
repair:

.. list-table::
   :header-rows: 1

   * - Layer
     - 0.45
     - 0.35
     - 0.30
     - 0.25
   * - met1
     - 131.8%
     - 109.8%
     - 88.4%
     - 71.9%
   * - met2
     - 121.9%
     - 103.5%
     - 87.0%
     - 71.1%
   * - met3
     - 106.6%
     - 92.6%
     - 76.4%
     - 63.6%
   * - met4
     - 100.8%
     - 81.6%
     - 66.2%
     - 50.6%
   * - Total
     - 116.7%
     - 98.5%
     - 81.0%
     - 65.9%
   * - Worst gcell, share of what detailed routing can fill
     - 1,221% at (1435.2, 1035.0)
     - 1,351% at (2373.6, 524.4)
     - 804% at (1435.2, 1104.0)
     - 457% at (55.2, 220.8)

Detailed router violations by type, summed over the layers:

.. list-table::
   :header-rows: 1

   * - Type
     - 0.45
     - 0.35
     - 0.30
     - 0.25
   * - Short
     - 251,194
     - 170,795
     - 150,713
     - 146,102
   * - Metal spacing
     - 38,120
     - 41,478
     - 37,988
     - 27,238
   * - Cut short
     - 4,837
     - 4,129
     - 3,631
     - 2,587
   * - Cut spacing, open, minimum area and hole
     - 111
     - 284
     - 224
     - 97

The detailed router counted 424,363, 379,873 and 318,285 violations after its
first pass at 0.35, 0.30 and 0.25. Its second start brought each down for one
round (to 177,227, 157,330 and 143,382) and then doubled it again, so the
count at the end is that of the first start to within 2%. In every run the
router reports about 59,000 nets that meet in far more places than its rounds
can part, as at 0.45.

Where the violations sit
------------------------

The violations crowd at the macro corners where channels meet. At 0.35, two
thirds lie within 25 um of a macro or the keep-out, and half lie in 21 of the
335 squares of 100 um that hold any. The worst square, (1400, 1000) to (1500,
1100) um, with 18,111, is the mouth of the north band at the south-east corner
of u_spc1, where the band opens into the pocket below the keep-out, just above
u_wkl. Next come the north-west corner of u_wkl (12,396) and the south-west
corner of u_rbf (11,421). The router's own list of its worst places gives the
same corners, where the macros block the tracks. At 0.30 the mouth above u_wkl
and the corner of u_rbf lead again. At 0.25 the share beside the macros falls
to 41%. The violations spread over the north band above u_wkn and the south
band below u_wkl, and the router's worst places move to the top corners of
u_fac1 and u_fac2, where the south row's channel opens, and to the south-east
corner of u_evb.

Run times
---------

Wall time of each stage in seconds, on 3 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - 0.35
     - 0.30
     - 0.25
   * - Floorplan, scan swap, power grid
     - 4
     - 4
     - 4
   * - Global placement and scan stitching
     - 16
     - 12
     - 11
   * - Repair and detailed placement
     - 16
     - 17
     - 15
   * - Clock trees
     - 70
     - 44
     - 35
   * - Global routing and repair
     - 54
     - 120
     - 101
   * - Detailed routing
     - 294
     - 257
     - 278
   * - Fill and GDS
     - 41
     - 43
     - 44
   * - Total
     - 495
     - 497
     - 488

Conclusion
----------

The block does not route at any starting utilization from 42.9% down to 25.9%,
so no utilization that routes could be bracketed. Even 19 points below the
specification's 45% the detailed router leaves 176,024 violations, 60% of the
count at 0.45. The count falls by 77,576 from 0.45 to 0.35 and by only 40,662
more from 0.35 to 0.25. A lower utilization target alone will not make the
block route. A larger die adds height to the bands between the macro rows and
width west of u_wkn, but the channels between u_wkn, u_wkl and u_rbf and those
of the north and south rows keep their width of about 60 um, and the
violations stay at their mouths and at the macro corners. This supports the
cure that the design review (row 16) names, a plan in which the lane array has
a contiguous region beside the banks that it reads.

Checks
------

The floorplan and scan check passes on each placed die except for the expected
misses of the outline fixed at RTL freeze and of the starting utilization. At
0.35 it also reports one reserved met4 track short of its obstruction. That
track lies exactly on the keep-out's west edge, where the floorplan ends the
track's obstruction at the keep-out while the check counts the track outside
it. Above that the keep-out's own obstruction reaches the track's centre line,
so no wire can use the track there. Sign-off, extraction, timing on the routed
wires, the manufacturability rule script and the netlist checks were not run
on these layouts. The 0.45 figures come from a run on 8 threads, and whether
the thread count moves the router's figures was not checked. The placement
seed was not varied, so each figure rests on one placement.
