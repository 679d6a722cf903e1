Closure of the route at the SRAM edges
======================================

On the sign-off of commit b3f8018, detailed routing stopped after four
rounds with 838 violations and the note that violations at obstructions,
pins or supply wires do not move. Classified by place, 399 of the 828 left
after the ECO rounds lay within 2 um of an SRAM's north or south edge: 126
met4 spacing and 69 met4 shorts against the reserved-track obstructions, 61
met3 shorts and 65 met4 spacing or shorts against the macros themselves. The
rest lay at the mouth of the sequencer column and in the south band, where
the router had not gone on working once the first kind stood still.

Diagnosis
---------

Each SRAM has 107 or 108 met4 pins on its north and south edges, 0.38 um wide
and at an irregular pitch. A reserved track's obstruction is 0.3 um wide and
ran up to the macro outline. At the floorplan's offsets, 2 pins on each macro
covered a track and 24 to 35 more stood within 0.75 um of one, so that a met4
stub leaving such a pin broke spacing to the obstruction. 166 of those 269
pins had a met4 marker within 1 um, against 36 of the 679 pins farther off.
No offset helps: the best leaves 12 pins on or beside a track on every macro.

The way out that the plan gives, a via3 inside the pin and a met3 wire, was
closed by the kit's LEF. It blocks met3 in a strip 0.62 to 0.76 um inside
both edges, which leaves a via3 inside the pin 5 nm short of met3 spacing.
The kit's GDS has no met3 there: the nearest met3 of each macro is its vssd1
ring, from 1.36 um inside the edge. A script that reads both
(``flow/sram_lef.py``) drops the 14 strips of each view only where the GDS
has no met3 within spacing of them.

A pin that ends on the edge closer than spacing to a track, without covering
it, also breaks spacing with the obstruction's corner, as it would with a
chip wire on the track. There the obstruction now ends 0.3 um short of the
edge (111 track ends); where a pin covers the track, it still runs to the
edge.

Antennas were checked on the routing guides only: 970 nets broke the ratio
after detailed routing on commit b3f8018, most of them met3 side area. A
repair on the routed wires of that layout (build e1) left 11.

Trials
------

Trials t1 to t9 ran ``make route`` (THREADS=3 to 8) on the synthesis of the
sign-off of commit b3f8018 with the changes named. "Reserved" and "trunk"
count the exceptions of the rule script on the routed database.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Gcells over, setup at global routing
     - Router's violations
     - Reserved, trunk, padding
     - Antenna nets
   * - b3f8018
     - none (sign-off)
     - 8,243, +0.564 ns
     - 838
     - 103, 162, 0
     - 970
   * - t1
     - obstruction 0.7 um short of every macro edge
     - 7,900, -1.778 ns
     - 57
     - 196, 138, 0
     - 956
   * - t2
     - t1 and routability-driven global placement
     - 5,164, -0.878 ns
     - 57
     -
     - 866
   * - t3
     - t1 and the lanes spread by 2 sites
     - 8,275, -1.494 ns
     - 52
     -
     - 856
   * - t4
     - obstruction to the edge, LEF without the strips
     - 6,849, +0.191 ns
     - 12
     - 0, 129, 0
     - 855
   * - t5
     - obstruction 1.0 um short, LEF without the strips
     - 6,990, +0.229 ns
     - 0
     - 225, 131, 25
     - 0
   * - t6
     - t4 and routability-driven global placement
     - 5,121, +0.411 ns
     - 13
     - 0, 210, 0
     - 859
   * - t7
     - t4 and the lanes spread by 2 sites
     - 8,568, +0.012 ns
     - 2,348
     -
     -
   * - t8
     - t4 and the corner setback, antenna repair on the routed wires
     - 6,582, +0.482 ns
     - 0
     - 0, 115, 15
     - 0
   * - t9
     - t8 with the router's antenna cure by bridges alone
     - 6,582, +0.482 ns
     - 0
     - 0, 115, 0
     - 0

Trimming the obstruction (t1, t5) moved the stubs onto the reserved tracks,
so the rule script counted them. The remaining 12 of t4 were all pins whose
edge stood 0.015 to 0.295 um from a track, which the setback of t8 cleared.
In t8 the router's own antenna cure at the end of the route placed diodes in
the padding sites of their neighbours; with bridges alone (t9) none remained.
The three ECO rounds of t9 each closed their routing with no violation.

Sign-off of commit b192f2f
--------------------------

``make signoff`` on a clean clone of commit b192f2f (the changes of t9) gave
SIGNOFF FAIL with 23 passed. Routing and LVS failed only because their
pending rows had nothing left under them: 0 shorts, 0 opens and 0 router
violations, and LVS compared 131,040 instances and 57,316 nets with no fault.
What failed:

- Setup at ss by 0.942 ns on one endpoint, behind load_slew31590/A at 2.08 ns
  of slew. The first ECO round left setup at +0.75 ns; the two after it
  buffered nets within their own margins, and their routing took net26120,
  272 um between its pins, over 3,345 um through the crowded opening between
  u_wkn and u_wkl.
- DRC: 64 npc.2 results, 53 of them where a decap cell abutted an and2_0 on its
  east side, and 1 m3.7 (a met3 hole).
- Antenna: 1 net, net11756 to u_fac2 din0[9], at a met4 side-area ratio of
  2,557 against 400. The flow's own check credits the driver's diffusion there
  (3,135 allowed) and the sign-off's does not. The met4 is the router's
  antenna bridges along a 720 um met2 wire.
- The floorplan check: ingress placed at 68.1% of its rows, over 68%.

Global routing left 6,582 gcells over capacity at setup +0.482 ns, the rule
script counted 115 trunk exceptions and none on reserved tracks or padding,
and 28 of 237 SRAM pins were over 80 ps of slew.

Placement after that sign-off
-----------------------------

Spreading ingress by one site (t10) brought its area to 61.7% but left 25
capture registers of u_fac1 400 to 680 um from their pins, and seed 1 (t11)
left one 395 um away: global placement had filled the row island under
u_fac1 with other logic. A swap with a register of the same master passed t11
(58.7 um) but not t10, where no such register stood in the island. The
capture registers are now held on the row site in front of their pins through
global placement.

.. list-table::
   :header-rows: 1

   * - Build
     - Seed
     - Ingress area
     - Capture registers within
     - Gcells over, setup at global routing
     - Router's violations
   * - t12
     - 2
     - 64.1%
     - 57.7 um
     - 8,376, +0.072 ns
     - 1,170 after 540 s, stopped; 562 at the sequencer column's mouth
   * - t13
     - 1
     - 66.2%
     - 55.4 um
     - 7,290, -0.510 ns
     - 0

The flow takes seed 1. The fill now gives the first site east of an and2_0
to a fill_1 (96 decap cells on t9), and an ECO round leaves a layout with
nothing to mend as routed.

Sign-off of commit 0254981
--------------------------

``make signoff`` on a clean clone of commit 0254981 (seed 1, the capture
registers held, the new fill and ECO rounds) gave SIGNOFF FAIL with 25
passed. Routing and LVS failed only on their pending rows again: 0 shorts, 0
open nets, 0 router violations and a clean LVS. The record failed on 134
excepted endpoints against the 130 of the record of commit b3f8018 that the
clone held. What stays open:

- DRC: 20 npc.2 results, none of them where a decap cell abuts an and2_0.
- Antenna: 4 nets, three into SRAM data inputs on met4 (ratios 1,029 to
  1,129 against 400) and one on met3 into a lane cell (608), which the flow's
  own check passes.

The first ECO round's detailed routing left 2 violations, which its antenna
pass closed; the third round found nothing to mend and passed the layout on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit b3f8018
     - Commit b192f2f
     - Commit 0254981
   * - Setup at ss, func
     - +0.657 ns
     - -0.942 ns
     - +0.422 ns
   * - Hold at ff
     - +0.095 ns
     - +0.097 ns
     - +0.017 ns
   * - Register clock slew at tt, port skew
     - 108.6 ps, 0.186 ns
     - met
     - 131.3 ps, 0.250 ns
   * - Shorts, LVS
     - 282, 117 shorts
     - 0, clean
     - 0, clean
   * - DRC results
     - 213
     - 65
     - 20
   * - Antenna nets
     - 970
     - 1
     - 4
   * - Trunk, reserved, padding exceptions
     - 162, 103, 0
     - 115, 0, 0
     - 141, 0, 0
   * - SRAM pins over 80 ps
     - 25
     - 28
     - 26
   * - IR drop, power
     - 0.197%, 123.6 mW
     - 0.159%, 122.2 mW
     - 0.187%, 122.9 mW

Not done
--------

Global routing still leaves gcells over capacity at both seeds, so the
outline's acceptance is missed. Seed 2 no longer closes the route. The
antenna nets that only the sign-off's check finds have no repair in the flow,
and the 20 npc.2 results are not yet classified. Hold at ff has 17 ps in
hand. The clock trunks keep 141 exceptions at buffer pins.
