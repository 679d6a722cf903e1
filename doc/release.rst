Release
=======

A release of KYANITE-SUE is one commit of this repository and the hand-off
views that ``make`` builds from a clean checkout of it. Release 1.0 is commit
37a44ee. It is not signed off: its routed layout does not close, and
the views are those of the best routed database so far, built and loaded as
the chip would load them, so that integration can start on the outline, the
keep-out, the supply and the port budgets, which the specification fixes. Pin
positions follow the floorplan and can still move until the route closes:
the east pins moved 251 um south between the first plan's layout and this
one.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Content
   * - Commit
     - 37a44ee, tagged v1.0
   * - GDS
     - ``kyanite_sue.gds``, the routed layout with the cells' and SRAMs'
       layouts
   * - Abstract
     - ``kyanite_sue.lef``, with the reserved met4 tracks left open outside
       the macro outlines
   * - Timing views
     - ``kyanite_sue_CORNER.lib`` and ``kyanite_sue_CORNER.spef`` for
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each Liberty written in
       a session with one corner loaded
   * - Constraints
     - ``kyanite_sue_func.sdc`` and ``kyanite_sue_shift.sdc``
   * - Netlist
     - ``kyanite_sue.v``, with the scan chains
   * - Manufacturability-rule report
     - ``kyanite_sue_manufacturability.rpt``
   * - Sign-off record
     - ``build/signoff/kyanite_sue/report.json`` and the run record
       "Release 1.0 sign-off"
   * - Integration notes
     - The integration document

No view is committed. Every view lies under ``build/handoff/`` after the
command below.

Rebuilding
----------

You rebuild the release from a clean checkout of its commit with one
command, which runs every stage to the GDS, the full sign-off, the project's
own checks and the global-route gate, then writes the views, loads each of
them as the chip would, and measures the clock insertion:

.. code-block:: sh

   git checkout v1.0
   make -k signoff views views-check views-check-faults clock-insertion pin-table

It needs the installed tools that the README lists and ``$PDK_ROOT``, and
takes about two hours on 8 threads (the release run took 2 hours 7 minutes).
``-k`` lets the views follow a sign-off that is not clean.

Verdict
-------

The release is not signed off. Figures are from ``make -k signoff views
views-check views-check-faults clock-insertion pin-table`` on a clean
checkout of 37a44ee (run record "Release 1.0 sign-off").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.0
     - Source
   * - Sign-off verdict
     - SIGNOFF OPEN: 25 checks passed; open: routing, antenna, drc, lvs,
       slack, electrical
     - ``make signoff``
   * - Own checks
     - 3 passed, 1 failed (manufacturability rules: 134 clock trunk, 343
       reserved track, 0 padding exceptions)
     - same run
   * - Global-route gate
     - fails: met1 and met2 over capacity (95.1% of the tracks of met1 to
       met4); setup +0.065 ns
     - ``make groute-gate``
   * - Setup, func, ss, after the ECO rounds
     - -5.825 ns on 20 endpoints of the reciprocal unit
     - sign-off slack
   * - Hold, worst of all corners and modes
     - +0.046 ns
     - sign-off slack
   * - Routing, DRC, LVS, antennas
     - 146,459 shorts and 28,156 checker markers; 72,963 DRC results; 296
       shorts and 3,195 SRAM-edge faults; 831 antenna nets
     - sign-off routing, drc, lvs, antenna
   * - Static IR drop, power
     - 0.101% (1.81 mV); 125.5 mW, estimates
     - sign-off ir, power
   * - View loading checks
     - 1 of 3 passed: the netlist is equal to the RTL; the abstract fails on
       the route's met4 in the keep-out (3.4 um2) and on 132 reserved tracks;
       the timing models fail at every corner (no derates)
     - ``make views-check``, run record "Release 1.0 sign-off"
   * - Damaged views
     - all 4 caught with the damaged-view harness of afcdf50, on the release
       build; the release run's own harness missed one and counted an
       undecided netlist check as caught (run record "Release 1.0 sign-off")
     - ``make views-check-faults``

Known weaknesses
----------------

- The route does not close: global routing asks 95% of the tracks of met1 to
  met4, the router stops with about 194,000 violations, and the ECO rounds,
  which reroute over the same overflow, leave setup, slew and load misses on
  their own repeaters. Routing, DRC, LVS and antenna checks judge unfinished
  wiring, and so do the manufacturability rules.
- The units do not stand where the plan puts them, and the plan's lane band
  cannot hold the lanes at the placed utilization (review table, rows 16, 22
  and 23).
- The timing models carry no on-chip variation, and some of their output arcs
  differ from the layout, so the boundary should be timed flat on the netlist,
  SPEF and SDC. They hold func mode only.
- Every SRAM figure rests on the kit's typical-only SRAM views and is an
  estimate.

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and cause.
After the release, the ECO rounds were made to pass over a layout whose
global routing fails its gate (commit fdc72f9, run record "ECO rounds on an
unclosed route"), so the pending list now holds the figures of the release's
layout without them, and this document's table those of the release itself.
A clean ``make signoff`` of commit 75e1d3e repeats that layout exactly (run
record "Closure of the three-row plan"). Routing, the routing census, setup,
slew and load and one clock pin have each missed three attempts there and
stay open with their best figures, so the block is not signed off. A
routable block needs about a quarter less east-west wiring in this outline:
a new arrangement of the units or a new structure of the sequencer.

Since release 1.0 the plan's routability revision has changed synthesis
(every cell named by its unit), the array (each lane's operand selected at
the source) and the sequencer (its decodes formed a cycle ahead). A clean
``make signoff`` of commit ad17f79 (run record "Sign-off after the first
routability changes") meets setup and hold at every corner, but global
routing still asks 95.0% of the tracks, and the route gives 106,558 shorts
and 43,398 DRC results against the release's 123,518 and 35,360. That is not
better than release 1.0 on every routing figure, so no release 1.1 has been
made, and release 1.0 stays the release.

The revision then ended the sequencer's and the weight unit's cross-unit
paths at registers. A clean ``make signoff`` of commit 6b6f94a (run record
"Sign-off with the cross-unit paths ended at flops") gives 137,284 shorts,
19,412 checker markers and 37,419 DRC results, fewer than release 1.0's
146,459, 28,156 and 72,963, but more LVS shorts (505 against 296), SRAM-edge
faults (4,035 against 3,195) and antenna nets (1,047 against 831), and setup
and hold fail behind a clock net that detours round the overflow. It is not
better on every routing figure either, so release 1.0 stays the release.

The revision's acceptance at global routing has now missed three different
attempts on the revised plan, and the items that follow from it stay open
with their best figures (run record "Closure of the routability revision").
A release 1.1 waits for a route that is better than release 1.0 on every
routing figure, which needs an architecture change with its own review.

Release 2.0
-----------

Release 2.0 is the same block on a larger outline, 2,627.52 x 1,642.88 um,
with routing channels along the macro edges (specification, "Release 2.0
outline"). It changes the chip's footprint, the pin positions and the
keep-out, so it is a new major release, and release 1.0 stays buildable from
its tag. A release 2.0 is made only from a route that closes (no shorts or
open nets) and beats release 1.0 on every routing figure.

The first full sign-off on the new outline, a clean ``make signoff`` of commit
217f645 (run record "First sign-off on the release 2.0 outline"), beats
release 1.0 on every routing figure but the antenna nets: 7,157 shorts and
2,829 other markers against 146,459 and 28,156, 2,321 DRC results against
72,963, 144 LVS shorts and 223 SRAM-edge faults against 296 and 3,195, but
918 antenna nets against 831. Setup, hold and the clocks pass.

The sign-off of commit b3f8018 (run record "Sign-offs after the
placed-density changes") comes closer: 282 shorts and 871 other markers,
213 DRC results, 117 LVS shorts and no SRAM-edge fault, with setup, hold,
slew and the clocks met, but 970 antenna nets. The route is still not closed, so no release 2.0 has been made yet,
and the integration notes still describe release 1.0.
