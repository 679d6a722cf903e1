Cell accounting of the routed layout
====================================

Synthesis gives 40,583 cells, and the routed layout of the clean build of
commit 67ae0ea (``make signoff`` on a clean checkout, ``build/flow``) holds
57,625 cells with a function, 12,296 taps and 60,107 filler and decap cells.
The sign-off counts 57,616 placed cells there, the same figure without the
nine SRAMs. (The 63,852 placed cells of the first sign-off came from an
earlier layout, with other repair settings.) This record tells which stage
and which command adds each cell, which additions no limit asks for, and
the reason for every repair margin of the flow.

The counts come from the DEF that each stage writes: the instances of each
stage are compared by name with those of the stage before, and sorted by
master (buffer, clock buffer, inverter, delay cell, diode, tie, tap, filler,
decap, flop and other logic) and by the name that the command gives them.
Within a stage, the share of each command comes from the stage's log.

Cells by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - What adds or removes cells
     - Added
     - Removed
     - Cells after
   * - Synthesis
     - 7,285 flops, 179 clock gates, 2 tie cells, 186 buffers, 2,537
       inverters, 30,385 other logic cells and the 9 SRAMs
     - 40,583
     -
     - 40,583
   * - Floorplan
     - ``tapcell`` every 14 um in every row piece (counted apart)
     - 12,296 taps
     -
     - 40,583
   * - Scan swap
     - every flop becomes its scan twin in place
     - 0
     - 0
     - 40,583
   * - Global placement
     - ``global_placement -timing_driven`` keeps the buffers and sizes of its
       own timing repair: 7,073 inverters, 3,450 buffers and 993 clock
       buffer cells, and takes out synthesis buffers and inverters
     - 11,516
     - 414
     - 51,685
   * - Scan stitching
     - 6 lockup latches; the 8 buffers that drove the tied scan outputs go
     - 6
     - 8
     - 51,683
   * - Placement repair
     - ``buffer_ports`` 118, ``repair_design`` 1,157 buffers in 1,017 nets
       (794 slew and 391 load misses at the start, 26 nets repaired
       against crosstalk) and 35 tie cells, ``repair_timing -setup`` 2,883
       buffers in and 4,154 out, 4,492 cones of logic rebuilt
     - 9,216
     - 6,971
     - 53,928
   * - Clock trees
     - 1,748 clock buffers (1,724 on clk_core, 7,160 sinks, 885 leaves, 16
       levels; 24 on clk_host), 17 SRAM clock buffers, setup repair 740
       buffers in and 912 out, hold repair 183 cells
     - 4,931
     - 3,511
     - 55,348
   * - Global routing
     - ``repair_design`` 1,030 buffers (78 nets repaired against
       crosstalk), setup repair 62 buffers, hold repair 977 cells, antenna
       repair 34 diodes, 39 repeaters and 25 loads
     - 2,167
     - 0
     - 57,515
   * - Detailed routing
     - none
     - 0
     - 0
     - 57,515
   * - Fill
     - ``filler_placement``: 33,132 fillers and 26,991 decaps (counted
       apart)
     - 60,123
     -
     - 57,515
   * - ECO rounds 1 to 3
     - ``repair_design`` on extracted wires 58, 27 and 21 buffers (17, 10
       and 4 nets against crosstalk), hold repair 4 cells in round 1
     - 110
     - 0
     - 57,625

Of the 17,042 cells that the layout adds to synthesis, 7,335 are inverters,
4,882 buffers, 2,546 clock buffer cells, 397 delay cells, 34 diodes, 35
ties, 6 lockup latches and 1,807 logic cells from rebuilt cones. Timing-driven
global placement adds two thirds of them, before any limit has been checked
on a placed wire.

Cause
-----

Timing-driven global placement runs the repairs of slew, load and setup twice
while it spreads the cells, and keeps what it built. Placement repair then
takes out 4,154 buffers and puts in 2,883 elsewhere, so much of the first
buffering did not survive the first look at placed wires. A trial with
``global_placement -keep_resize_below_overflow 0`` (the same flow otherwise)
left the netlist as synthesis gave it. ``repair_design`` then added 5,574
buffers in 3,844 nets for slew and load, which the limits do ask for, and the
layout after the clock trees held 1,384 cells fewer than the clean build,
with setup met at the slow corner on the placement (+0.80 ns) and behind
the clock trees (+0.80 ns, hold +0.10 ns).

The router repairs nets against crosstalk on its own, in every repair of
slew and load: nets into asynchronous set and reset pins and into the SRAMs,
whose neighbours could switch them. No limit asks for this. The sign-off
times the layout from the cells' tables with 5% derates, and checks slew,
load and fanout, not noise. A trial with that repair turned off in the
router's own settings held 1,081 cells fewer after placement repair and
1,249 fewer after the clock trees, with placed setup slack +0.84 ns (clean
build +1.20 ns) and +0.81 ns and hold +0.10 ns behind the trees. The trial's
global placement differed a little from the clean build's, so part of that
difference is a different placement, which also gave a clock tree of 1,219
buffers in place of 1,724.

Repair builds the reset of the core domain as a chain. After placement
repair, 117 repeaters stand between the core reset synchronizer and its 1,298
pins, 19 in a row, and at sign-off the deepest path passes 37 buffers and
meets recovery at ss by 0.33 ns. The reset trees (``runs/reset_tree.rst``)
replace it.

What no limit asks for
----------------------

.. list-table::
   :header-rows: 1

   * - Addition
     - Cells
     - Limit behind it
     - How to stop it
   * - Repair against crosstalk
     - 135 nets repaired over the flow; 1,249 cells fewer behind the clock
       trees in the trial
     - none
     - the router's own setting that turns it off, in the tool layer
       (``tools/``)
   * - Buffers and sizes that timing-driven global placement keeps
     - 11,102 net; 1,384 fewer behind the clock trees in the trial
     - none beyond what placement repair meets again
     - ``-keep_resize_below_overflow 0`` on ``global_placement``
   * - Chain on the core reset
     - 117 repeaters at placement
     - slew and recovery, which a tree meets with margin
     - ``flow/reset_tree.tcl``
   * - Tie cells split per SRAM by placement repair
     - 35
     - none (a tie cell may drive 1.79 pF at ss)
     - no OpenROAD option found; left, since they are few

These additions do answer a limit: the port buffers (the sign-off asks for a
buffer at each port that switches), the repairs of slew (1 ns), load (the
cells' and the SRAM pins' Liberty limits) and setup and hold, the clock
trees (150 ps of clock slew at tt), antenna repair, the taps (a tap within
15 um of every cell) and the two tie cells of synthesis. The filler and decap
cells fill every gap of the rows for the well and implant rules. Decaps only
take the place of fillers and add no instances of their own, and no limit
asks for their capacitance (the static IR drop is 0.047%).

Repair margins
--------------

The constraints already hold the specification's setup uncertainty (3% of
the period, 0.375 ns on clk_core), its hold uncertainty (50 ps) and 5%
derates on cells and nets, early and late. A margin of a repair on top of
these is a second layer, and such layers add up to more pessimism than
either was meant to give ("Digital IC back-end STA: OCV and timing derate
configuration explained", section 5.2, third pitfall). A margin therefore
only stands where the wires that the repair estimates are known to read
worse later.

.. list-table::
   :header-rows: 1

   * - Stage and repair
     - Margin
     - Reason, from the clean build of 67ae0ea
   * - Placement, setup
     - none given
     - The router aims a little past zero by itself. The global routes later
       read the worst slack 3.4 ns lower (+0.65 ns behind the trees, -2.78
       ns on the first global routes), so no margin at placement covers that.
   * - Clock trees, setup
     - 0.1 ns
     - The global routes read the paths that this repair leaves near zero as
       misses. In three placements, taking both margins out left global
       routing 0.47 to 1.07 ns further from closure, with 138 to 5,572 more
       cells (below).
   * - Clock trees, hold
     - 0.1 ns
     - The global routes' wires take part of it: the worst end of the clean
       build fell from +0.10 to -0.09 ns. Without this margin alone, global
       routing of the clean build's placement ended with hold missed by
       0.01 ns (below).
   * - Global routing, setup
     - 0.05 ns
     - None found: extraction of the routed layout read the worst slack at
       +0.15 ns where the global routes had left -0.50 ns. Not changed here.
   * - Global routing, hold
     - 0.08 ns
     - Extraction read the worst hold end at -0.01 ns where the global routes
       had left +0.09 ns, so the routed wires took 0.10 ns, about this margin.
   * - ECO rounds, slew and load
     - 10%, and 0.9 ns on data pins
     - The sign-off extracts again with its own tools. Its first run found
       154 pins over 1 ns on a layout that the flow read clean
       (``runs/eco_rounds.rst``).
   * - ECO rounds, register clock pins
     - 0.14 ns at tt against 0.15 ns
     - The same, for the clock slew limit.
   * - ECO rounds, setup
     - 0.1 ns
     - Weak: the ECO's reading (+0.11 ns) and the sign-off's (+0.114 ns)
       agree closely, and the last round sized one cell for it. Not changed
       here.
   * - ECO rounds, hold
     - -0.001 ns
     - Ends the padding of ends that already meet hold.

Trials of the clock tree margins
--------------------------------

Neither margin of the clock tree stage looked needed at first: the
constraints hold the uncertainty and the derates, and global routing
repairs setup and hold again. The trials took them out of
``flow/clock_tree.tcl`` and ran to global routing, on the clean build's
placement (seed 1) and on two more placements drawn with
``global_placement -random_seed`` 2 and 3. Placement and clock tree were the
same with and without the margins. Cells are counted without taps.

.. list-table::
   :header-rows: 1

   * - Placement, margins
     - Cells after clock trees
     - Hold cells, clock trees and global routing
     - Cells after global routing
     - Setup, TNS and hold after global routing (ns)
   * - Seed 1, 0.1 ns (clean build)
     - 55,348
     - 1,160
     - 57,515
     - -0.50, -10.4, +0.09
   * - Seed 1, none
     - 55,507
     - 1,147
     - 63,087
     - -1.23, -38.1, +0.06
   * - Seed 1, setup only
     - 55,257
     - 414
     - 60,672
     - -0.78, -41.5, -0.01
   * - Seed 2, 0.1 ns
     - 56,048
     - 1,022
     - 58,368
     - -0.98, -15.8, +0.04
   * - Seed 2, none
     - 55,905
     - 1,172
     - 58,506
     - -1.45, -18.0, +0.03
   * - Seed 3, 0.1 ns
     - 56,941
     - 1,395
     - 59,410
     - -1.21, -87.6, +0.05
   * - Seed 3, none
     - 56,809
     - 1,259
     - 62,307
     - -2.28, -130.4, +0.05

In every placement the build without margins ended global routing further
from closure (0.47 to 1.07 ns of setup) and with more cells (138 to 5,572).
In two of the three, setup repair on the global routes rebuilt cones of
logic (6,717 and 11,931 cells added) only where the margins were missing.
The margins cost little at the clock trees (at most 160 cells either way),
so both stay, and their reasons now stand in ``flow/clock_tree.tcl``.

Whether that repair rebuilds logic decides most of the count after global
routing, and small changes upstream decide it. It did so in the trial of the
repair against crosstalk (10,577 cells added), which ended global routing at
61,168 cells (setup -0.58 ns, hold -0.08 ns), and not in the trial of global
placement, which ended at 56,697 cells (setup -1.07 ns, hold +0.01 ns). One
build each cannot judge either change beyond the clock trees. Nothing else
in the placement and clock tree stages adds cells that no limit asks for:
the port buffers, the repair of slew and load, setup repair and the clock
trees all answer a limit, and the two removals that save cells at the clock
trees are settings of the router and of the global placement stage.

Not checked
-----------

The trials of global placement and of the repair against crosstalk ran once
each, to global routing, and those of the margins on three placements. No
trial was routed or signed off, so the effect of any of them on the routed
cell count, the route's overflow and sign-off timing is not known.
