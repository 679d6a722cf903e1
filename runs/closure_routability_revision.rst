Closure of the routability revision
===================================

The block is not signed off, and there is no release 1.1. The revision's
acceptance at global routing, at most 75% of the horizontal and of the
vertical tracks of met1 to met4 with no overflow, has missed three different
attempts on the revised plan, each judged at global routing at seeds 1 and 2.
Every open item of the sign-off follows from the same unclosed route, and
each stays in ``signoff/pending`` with its best figure. This record gives
the attempts, the best figure of each item and its cause, and what was not
run.

The last full sign-off is ``make signoff THREADS=8`` on a clean clone of
commit 6b6f94a (run record "Sign-off with the cross-unit paths ended at
flops"). No file of the design, the flow or the constraints has changed
since that commit::

  SIGNOFF FAIL kyanite_sue (not signed off): 21 passed; failed: parasitics, slack, record;
  open: routing, antenna, drc, lvs, clocks, electrical

The parasitics and record failures were the pending list and the record
lagging the new layout, and both pass on the same build with the list and
record renewed.

Attempts at the acceptance
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - No.
     - Change
     - Global routing, horizontal and vertical
     - Run record
   * - 1
     - Cell names by unit, each lane's operand selected at the source, the
       sequencer's decodes formed a cycle ahead; placement regions on the
       units (four tables)
     - 95.0% in all at commit ad17f79 (detailed routing stopped at 194,084
       violations); regions 120.6% at worst, none better than the spread
     - "Unit regions and the lane operand source at global routing",
       "Sequencer decodes at global routing without placement repair",
       "Sign-off after the first routability changes"
   * - 2
     - Cross-unit paths ended at flops (commits 5f89485, b368f30, 6b6f94a),
       with and without global placement's own repair
     - 100.0% and 89.1% with the repair at seed 1 (setup +0.60 ns); 85.6%
       to 87.6% and 78.7% to 80.0% without it, setup -1.28 and -0.87 ns at
       seeds 1 and 2
     - "Cross-unit paths at global routing without placement repair",
       "Sign-off with the cross-unit paths ended at flops"
   * - 3
     - The entry scaler's operand stage and the drain's best-candidate gate
       (branch ``entry``), the weight unit held to the lane band (branch
       ``weight``), u_spc1 exchanged with u_fac1 (branch ``stack``), and
       the split array counted by ``model/split_blocks.py``
     - Best 87.0% and 75.5% (81.36% in all, build e-n3, seed 3, without
       the repair), setup -0.36 ns at seed 1; weight 106.6% and 96.5%;
       stack within the spread; no split keeps the schedule (30 blocks,
       4,944 cycles in the model)
     - "Cross-unit paths at global routing without placement repair";
       specification, section "Routability revision"

Each attempt overflowed on met1 and met2 after the repairs. Without the
placer's repair the demand falls by 9 to 13 points, but setup at global
routing then misses 2% of the period at seed 1 or 2, and each path ended at
a flop has moved the miss to another crossing, because the worst path
follows where the placer puts the sequencer's units. The placed-mode census
of commit 6b6f94a puts 79 of 98 boundaries over 60% with the repair and 61
without it, and 20 of the 21 cross-sections of the band north of the centre
row over 40% in both.

Cause
-----

The cells need more track than the channels between the macros hold. The
nine macros take 63% of the fixed outline and block met1 to met4, and the
rows left hold 901,600 um2. Synthesis is 399,218 um2 (44.3% of the rows),
the layout places 548,000 to 572,000 um2 (61% to 63%) with scan, repair and
padding, and the padding sites add 5 to 7 points more in every area of the
plan (the floorplan check's figures on the placement of the CI run of commit
b772513). The global routes carry at least 5.15 m of wire in every trial,
whatever the arrangement.
The units that exchange most of the wire need about 610,800 um2 of rows in
one place at 62%, and the largest area of the stack has 271,113 um2
(specification, section "What limits the revision"). What is left is an
architecture change with its own review.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Item
     - Best figure
     - Cause
   * - Global-route gate and the 75% acceptance
     - 87.0% and 75.5% a direction without the placer's repair (setup
       missed at seed 1); 94.6% with it, setup +0.600 ns (6b6f94a)
     - Channel supply, as above
   * - Routing
     - 106,558 shorts (ad17f79); 137,284 shorts, 19,412 markers and no open
       net on 6b6f94a
     - Detailed routing on an overflowed global route
   * - DRC
     - 37,419 results (6b6f94a)
     - The same route
   * - LVS
     - 296 shorts and 3,195 SRAM-edge faults (release 1.0); 505 and 4,035
       on 6b6f94a
     - Shorts and wires of the unclosed route against the SRAMs' inner met3
   * - Antennas
     - 831 nets (release 1.0); 1,047 on 6b6f94a
     - The router stops before its own antenna repair
   * - Setup and hold
     - +0.226 and +0.061 ns (ad17f79); -0.418 and -1.127 ns on 6b6f94a
     - One clock net that detours round the overflow with 664 fF
   * - Slew, load, clock slew and port skew
     - 127 pins over 1 ns, 2 over their load, 8 clock pins up to 200 ps,
       port skew 1.59 ns (6b6f94a)
     - Repair wires and the same clock net, detoured
   * - Manufacturability rules
     - 58 trunk and 699 reserved-track exceptions, padding 0 (6b6f94a)
     - Short met1 and met2 pieces at pins and met4 of the unclosed route
   * - Census
     - Placed mode 79 of 98 over 60%, worst 436% (6b6f94a)
     - As the gate
   * - Starting utilization
     - 41.6% of the area left free by macros, halos and keep-out
     - Outline fixed at RTL freeze with the channels widened

Release
-------

No route of the revision is better than release 1.0 on every routing
figure. Commit 6b6f94a has fewer shorts, checker markers and DRC results
and more LVS shorts, SRAM-edge faults and antenna nets, and its horizontal
demand is 100.0% against 99.3%. So release 1.0 (tag v1.0) stays the
release.

Not run
-------

* No trial was taken to detailed routing, because every one overflowed.
* The ECO rounds and the hand-off views were not run on commit 6b6f94a, since
  global routing fails its gate.
* The Liberty models still leave out the derates (integration notes).
