Unit regions and the lane operand source at global routing
==========================================================

The routability revision needs global routing at 75% or less of the
horizontal and of the vertical tracks of met1 to met4. Release 1.0 asks 99.3%
and 90.7%. The wiring accounting (run record "Wiring accounting of release
1.0") gave each planned change an expected gain of at most 9.2 points of the
horizontal demand, and the largest were the lane operand source (9.2 points)
and holding every unit in an area of the plan (3.5 horizontal, 4.5 vertical).
These trials built the first of them and the placement regions that both
need, and judged each at global routing.

Every trial is ``make groute`` with 4 or 8 threads from synthesis on, in a
build folder of its own. Demand figures are those of the router's congestion report
of the first global route (``GRT-0096``), before the repairs on its wires,
and setup is the worst slack at the slow corner at the end of the stage,
after them. Horizontal demand is
met1 and met3 together, vertical met2 and met4. The placed area is the
movable cell area at the end of the stage.

Cell names
----------

A layout region is given to a group of cells by name, and the flat netlist
named only registers by their unit, so about 34,000 logic cells carried no
unit. Synthesis now optimises over every module border as before and writes
the flat netlist with each made-up name beginning with its module's path
(``u_seq.u_column._12_``), commit d9853cf. It gives 42,236 cells and
403,411 um2, against 42,446 cells flat. The register names are unchanged but
one constant register of the entry scaler that no longer appears. Equivalence
with the RTL passes, and so does the CI target, on a build of that change.

The new names alone moved global routing from 95.08% to 95.71% of the tracks
(builds T0a and T0b below), because the placer's result depends on the order
of the cells.

Regions
-------

Global placement takes a region and a group for each area, and the group's
cells stay inside its boxes. The router's placer closes a region that holds
cells to every other cell, whatever the region's type
(``GPL-9040``), so the last area of the plan is left as the rest of the
rows, where ungrouped cells and buffers go. Trial T1 held the plan's
arrangement: lanes 3 to 7 and the array's own logic in the lane band (56.8%
of its rows), and lanes 0 to 2, the sequencer's datapath modules and the
reciprocal unit in the region east of u_spc1 (50.9%). Trials T3 and T4 held
only the array, with the operand bus, in the region east of u_spc1 (53.3%),
which is where placement puts the lanes when left free.

The lane operand source
-----------------------

Commit ad7f5d2 (branch of the change) selects each lane's b operand at the
source and sends it on its own 18 bits, with the a operand as one word for
even and one for odd lanes, and moves each lane's own logic into a module of
its own. The source has no registers. Synthesis over the module borders then
gives exactly the netlist of before, 42,236 cells and 403,411 um2, with
other names. So the change alone cannot lower the demand: it gains only if
placement holds the source and the lanes in the arrangement that the census
counted, with the source between lanes on both sides.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Build
     - Total
     - Horizontal
     - Vertical
     - met1
     - Setup (ns)
     - Placed (um2)
   * - T0a, commit ccc3cf8 (release 1.0 layout)
     - 95.08%
     - 99.3%
     - 90.7%
     - 112.0%
     - +0.065
     - 569,235
   * - T0b, commit d9853cf (cell names)
     - 95.71%
     - 100.7%
     - 90.6%
     - 113.6%
     - -0.224
     - 587,901
   * - T1, T0b with the plan's arrangement held by regions
     - 120.61%
     - 125.2%
     - 115.9%
     - 140.9%
     - -2.88
     - 689,110
   * - T2, lane operand source, no regions
     - 98.74%
     - 107.7%
     - 89.4%
     - 122.2%
     - -0.028
     - 595,346
   * - T3, lane operand source, array held east of u_spc1
     - 98.46%
     - 104.5%
     - 92.2%
     - 116.3%
     - -2.468
     - 575,100
   * - T4, T0b with the array held east of u_spc1
     - 99.06%
     - 106.5%
     - 91.4%
     - 119.1%
     - -1.917
     - 611,817

The builds T0b and T2 have the same cells and differ only in names, and
their demand differs by 3.0 points of the total and 7.0 of the horizontal.
T3 and T4 also have the same cells and regions, and differ by 0.6 points of the total and 2.0 of the horizontal, the other way round. A trial must
therefore gain more than about 7 points of the horizontal demand before its
change can be told from the placer's own spread.

Diagnosis
---------

Holding the plan's arrangement (T1) made every layer worse. The gcells of
the congestion report that lie over macros, where the router could only
overflow, carried 69,343 of overflow against 27,446 in T0a, and the
openings of the centre row 33,034 against 13,399. The units kept out of the
two regions (the weight unit, the sequencer's own logic, ingress and the
read stages, 212,516 um2) went to the south band, the south row's gaps and
the edges, and their traffic to the lanes and the sequencer's datapath then
crossed the centre row. The placed area grew to 689,110 um2, 71% over
synthesis, and setup fell to -2.88 ns.

Left free (T0b), placement already puts the lanes east of u_spc1 below the
keep-out (106,000 of their 118,000 um2), the sequencer's own logic and the
reciprocal unit in the lane band, and the weight unit and the sequencer's
datapath in the south band and the south row's gaps. Holding the array
there (T3, T4) changed little and cost setup.

The units that exchange most of the wire are the lanes, the weight unit, the
reciprocal unit and the sequencer's datapath. In synthesis they take
296,400 um2 (accounting record), about 360,000 um2 with scan and the growth
to placement, which at 62% needs about 580,000 um2 of rows. The largest
contiguous area of the stack, east of u_spc1 and below the keep-out, has
271,113 um2, and the lane band 177,433 um2 in a strip 125 um high. No
arrangement of these areas holds the four units together, so either they are
split across the centre row, whose openings then carry their traffic, or
they overfill one area. The demand follows the total wire against the channels'
tracks: 6.00 to 6.19 m of global routes in every trial but T1, and 7.31 m in
T1, whose regions lengthened it. The regions of T3 and T4 moved wire between
channels without shortening it.

Placer without its own repair
-----------------------------

Global placement with timing adds 9,905 cells and 59,888 um2 (+14.8% of
synthesis) by its own repair before legalization. Left out
(``PLACE_REPAIR=0``), placement repair adds about as much afterwards
(514,498 um2 at the end of placement, against 515,379), but global placement
spreads the cells by the unrepaired netlist, and the global routes get
shorter. The trial ran at seeds 1 and 2 on commit 73e235a, with the flow at
seed 2 beside it (``PLACE_SEED=2``), since the revision lets global placement
drop its repair only if setup at two seeds stays within 2% of the period.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Build
     - Total
     - Horizontal
     - Vertical
     - Wire (m)
     - Setup (ns)
     - Area (um2)
   * - T0b, seed 1, repair kept
     - 95.71%
     - 100.7%
     - 90.6%
     - 6.00
     - -0.224
     - 587,901
   * - T0c, seed 2, repair kept
     - 95.82%
     - 100.1%
     - 91.4%
     - 6.02
     - -1.803
     - 584,323
   * - T5a, seed 1, no repair in global placement
     - 88.14%
     - 93.3%
     - 82.8%
     - 5.56
     - -2.115
     - 589,458
   * - T5b, seed 2, no repair in global placement
     - 83.20%
     - 87.7%
     - 78.5%
     - 5.29
     - -2.301
     - 556,942

Without the placer's repair the demand falls by 7.6 and 12.6 points of the
total at the two seeds, more than the spread between equal netlists, and the
wire by 7% and 12%. Setup fails the condition at both seeds. Placement ends at
+1.16 ns, and the first global routes leave -2.83 ns (seed 2), which the
repair on the global routes brings only to -2.30 ns: its buffering step was
taken back because, timed in full, it ended worse (``RSZ-9930``). The failing
endpoints (with global-route parasitics, about 370 at seed 2) are the column
store's entries and their clock-gate enables (267), the drain (67), the entry
scaler's products (34), the write data of the working banks (16) and the
weights (12). The worst path runs from ``u_seq.drain_count[1]`` through
9.6 ns of the sequencer's control and the column store's select, add and
saturation into ``u_seq.u_column.g_entry[6].value[7]``, with 0.9 ns of clock
skew against it. The gain can be taken only once these paths are shortened in
the RTL. Note that the flow itself misses the condition at seed 2
(-1.803 ns), so the setup of the global-route stage depends on the seed by
about 1.6 ns.

What was not run
----------------

No trial but the last was run at a second placement seed. No census was run on these
builds. Detailed routing was not started on any of them, since none met the
global-route acceptance. The lane operand source was not tried with the
source held between lanes on both sides of it, because the lane band cannot
hold the lanes (R16) and the region east of u_spc1 is not a band.
