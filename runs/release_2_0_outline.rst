Release 2.0 outline at global routing
=====================================

The release 2.0 outline is the largest die that the budget allows at 1.6:1,
2,627.52 x 1,642.88 um, because the derivation from the router's demand on
the 1.0 outline found no smaller die that could carry it (specification,
"Release 2.0 outline"). Eight arrangements of its routing channels were judged
at global routing with the flow's own settings, the placer's repair kept,
each one built from what ``make channel-demand``, the congestion report or
the design review showed on the one before. The floorplan is that of the
last, commit 3561b2b, and the best route so far that of commit 217f645.

On every arrangement the whole die asks about half of its tracks, far below
the acceptance's 75%, but 6,800 to 16,500 gcells stay over their capacity
after the repairs, so the acceptance is missed. In builds a1 and a2 (commit
217f645) the overflow lies in the lane band between x = 824 and 2,090 um, where the
band asks 92% to 162% of its horizontal tracks. Placement puts the array
east of u_spc1 below the keep-out and the sequencer in the lane band, and the
words of the spectra and working banks, the array's controls and the
sequencer's addresses all cross there. The band cannot be made taller within
the budget.

Trials
------

Every trial ran ``make groute THREADS=4 PLACE_SEED=s`` (THREADS=3 from a1
on) on a build whose synthesis was that of build p-f1, commit 6b6f94a, whose
RTL is unchanged since. Builds t1 to t10 ran working versions of
``flow/floorplan.tcl`` between commits e09e8ba and 217f645, with the
parameters given below; builds a1 and a2 and the later ones ran the commits
that the table names and rebuild from them. Figures are the final congestion report of the global-route stage and its
gate, and the cell area of its database.

.. list-table::
   :header-rows: 1
   :widths: 9 6 11 11 14 12 12 12 13

   * - Build
     - Seed
     - Arrangement
     - Horizontal
     - Vertical
     - Gcells over capacity
     - Setup (ns)
     - Wire (m)
     - Cell area (um2)
   * - t1
     - 1
     - A
     - 58.2%
     - 53.1%
     - 12,701
     - -1.397
     - 5.95
     - 572,174
   * - t2
     - 2
     - A
     - 58.8%
     - 53.0%
     - 12,633
     - -0.785
     - 6.00
     - 573,282
   * - t3
     - 1
     - B
     - 52.9%
     - 51.5%
     - 14,415
     - -3.052
     - 5.61
     - 543,958
   * - t4
     - 2
     - B
     - 53.0%
     - 50.6%
     - 14,177
     - -2.575
     - 5.56
     - 550,817
   * - t5
     - 1
     - C
     - 50.2%
     - 47.2%
     - 14,738
     - -0.354
     - 5.29
     - 566,734
   * - t6
     - 2
     - C
     - 52.6%
     - 48.7%
     - 16,503
     - -1.457
     - 5.53
     - 564,559
   * - t7
     - 1
     - D
     - 51.7%
     - 51.8%
     - 7,867
     - -1.954
     - 5.49
     - 561,408
   * - t8
     - 1
     - D with the array held to the lane band
     - stopped at the clock tree
     -
     -
     - -2.328 placed
     -
     -
   * - t9
     - 1
     - E
     - 53.9%
     - 50.2%
     - 11,157
     - -0.586
     - 5.59
     - 567,841
   * - t10
     - 2
     - E
     - 50.3%
     - 48.9%
     - 7,586
     - +0.411
     - 5.35
     - 557,335
   * - a1
     - 1
     - F, commit 217f645
     - 48.7%
     - 46.9%
     - 7,078
     - +0.260
     - 5.15
     - 555,365
   * - a2
     - 2
     - F, commit 217f645
     - 50.4%
     - 48.4%
     - 7,480
     - +0.567
     - 5.32
     - 559,138
   * - g1
     - 1
     - F, placement with room for routes
     - stopped at global routing
     - 
     - 
     - -4.13 at the first estimate
     - 
     - 
   * - g2
     - 2
     - F, placement with room for routes
     - 54.1%
     - 50.7%
     - 9,460
     - +0.427
     - 5.55
     - 567,191
   * - h1
     - 1
     - H, commit 84de70d
     - 52.3%
     - 50.5%
     - 10,235
     - -0.723
     - 5.44
     - 558,554
   * - h2
     - 2
     - H, commit 84de70d
     - 50.2%
     - 49.5%
     - 6,799
     - +0.265
     - 5.27
     - 563,410
   * - i1
     - 1
     - I, commit 3561b2b
     - 52.3%
     - 50.6%
     - 10,025
     - +0.098
     - 5.44
     - 556,943
   * - i2
     - 2
     - I, commit 3561b2b
     - 50.3%
     - 49.7%
     - 6,961
     - +0.252
     - 5.28
     - 564,559

The setup condition is -0.250 ns (2% of the period). The 1.0 outline at the
same seeds asked 100.0% and 89.1% (build p-f1) with 5.96 m of wire.

Arrangements
------------

**A.** The first derivation: 55 um channels on both port-0 edges of the lane
band, 30 um on both edges of the south band with 30 um of rows between them,
the edge strips with 19 um and 22 um of rows at the die edge behind 20 and
15 um channels, 25 um side channels (70 um in the south row) and 100 um east
of u_spc1. The edge strips' rows asked 95% to 131% of their horizontal tracks
(``make channel-demand``), and the centre row's openings 126% to 137% of
their vertical tracks. Of the 1,370 nets across the centre row, 184 joined
cells of u_seq alone and 73 of u_weight alone: both units stood on both sides
of it, in the south band and the south row's gaps.

**B.** The edge strips became channels with row islands at the pin groups
(35 um), the south band kept 20 um of rows, and the side channels fell to
12 um to hold the starting utilization. The edge strips fell to 26% to 58%.
The south band's east half rose to 123% to 167%, the entry stage of the
sequencer (2,521 cells) stood in the south row's east gap, and ingress spread
over 750 um, whose internal paths made setup -2.6 to -3.1 ns.

**C.** The south row's gaps became channels (115 um a side), the south band
took 30 um of rows, each row's tops were aligned and its east macro placed
from the east. Setup came to -0.35 ns at seed 1. The crossings of the
centre row stayed at 127% to 147%: of 1,314 nets across it, 217 joined only
cells of u_weight, 185 of u_seq and 113 of its column store, all placed in
the openings' rows.

**D.** The openings became channels (80 um a side). The gcells over capacity
halved to 7,867 and the vertical overflow fell from 28,641 to 8,700 tracks,
but setup was -1.95 ns with rows back in the south row's gaps.

**D with the array held to the lane band** (``PLACE_REGIONS=
flow/regions/lanes_in_band.txt``): global placement put 143,885 um2 of the
array in 200,293 um2 of rows (71.8%), placed setup fell to -2.33 ns against
+1.25 ns without the region, and the clock-tree stage stopped because the
clock of u_evb's port 0 arrived 0.066 ns before its capture registers. The
table stays in ``flow/regions/`` and is not used.

**E.** The band channels fell to 30 um, so that the lane band holds 179 um of
rows, and the south row's gaps became channels again. Setup passed at seed 2.
The overflow moved into the lane band between x = 861 and 2,087 um (102% to
127% of its tracks).

**F.** The floorplan of commit 217f645: E with every macro at its planned x within
1.84 um, rows in the outer gaps of the centre row for ingress (which E placed
at 68.2% of its rows) and the host side, and 35 um on the spectra banks'
port-0 edges. Setup passes at both seeds, with the fewest gcells over capacity
of all trials.

**F with placement that makes room for routes.** Global placement without
``-skip_routability`` (builds g1 and g2), since the router's own warning
points to it and the reason for skipping it was the narrow channels of the
1.0 outline: 9,460 gcells over capacity at seed 2, more than F's 7,480, and
at seed 1 the stage stopped with four SRAM clock pins ahead of their capture
registers and setup at -4.13 ns. The option stays as it was.

**H.** Row islands at the side-pin groups of every side whose channel is
deeper than 30 um, after the review found the west-side address pins 200 um
or more from any row (design review, row 54), and 40 and 35 um channels on
the lane band's edges to hold the starting utilization at 44.5% (commit
84de70d). The overflow moved with the seed: 10,235 gcells at seed 1, 6,799
at seed 2, the fewest of all trials, and setup missed at seed 1.

**I.** H with a clkbuf_4 beside every SRAM clock pin (commit 3561b2b): the
worst SRAM clock pin came from 375 to 404 ps to 127 to 163 ps (estimated from
placement), and setup passes at both seeds. Commit 0d4b66c, which only gives
detailed routing more time, has this layout, and its sign-off is run record
"Second sign-off on the release 2.0 outline".

Channel demand of the floorplan
-------------------------------

``make channel-demand`` on builds a1 and a2, mean and worst cut of each span,
in percent of the span's tracks (the model's tracks, specification "Release
2.0 outline")::

  lane band    824-857     92% / 98%     97% / 103%
  lane band    857-1337    99% / 117%   100% / 123%
  lane band   1337-1494   109% / 123%   128% / 161%
  lane band   1507-1974   109% / 127%   115% / 157%
  lane band   1974-2090   100% / 112%    92% / 106%
  south band   963-1646    94% / 125%    91% / 123%
  centre row west edge    125% / 155%   108% / 134%
  centre row east edge     96% / 118%   143% / 170%
  spectra channel         101% / 155%   115% / 164%

Every other span of the bands asks 77% or less on average, the edge channels
72% or less, and the south row's gaps 26% or less. The openings of the centre
row ask 37% to 87% of their tracks, against 127% to 147% with rows in them.
The outer gaps of the centre row, whose rows hold ingress and the host side,
ask up to 143%.

Against the derivation, the lane band's worst span asks 944 wires (a2,
between u_wkl's west edge and u_spc1's east edge), against the 879 tracks
that the derivation needed for 602 wires on 1.0, and it has 584. The whole
die's wire fell from 5.96 and 5.79 m on 1.0 (builds p-f1 and p-f2) to 5.15
and 5.32 m, and the cell area at global routing from 570,998 and 563,676 to
555,365 and 559,138 um2, so the larger die did not add wire or repair. The added supply went to the
bands' channels, and the demand moved with the units to the middle of the lane
band.

What limits the outline
-----------------------

At x = 1,450 um in the lane band of build a1, 622 nets cross the band on
met1 and met3 (traced through buffers to the units that they join). 182 of
them join cells of the sequencer's own top level on both sides, 41 more the
sequencer and its drain, and 34 and 29 the sequencer and the array with the
weight unit. The sequencer's cells spread over 1,060 um of the band (x = 887
to 1,949 um between its 10th and 90th percentiles), so its own wiring runs
the band's length. Where placement puts the units, the middle of the lane
band needs about 60% more horizontal tracks than the 239 um band has, and the budget's largest die
leaves no height to give it: the edge channels and the south band are
already at the depth that their own pins and capture registers need. The
array and the sequencer would have to exchange places, and holding the array
in the band cost 2.3 ns of placed setup. The acceptance is therefore missed on
the only outline that the budget allows, and the floorplan of commit 217f645
goes on to closure with the miss listed in ``signoff/pending``.

Not run
-------

No trial ran detailed routing. The placed-mode census was not run on the new
outline, since the derivation takes the router's own demand. Trial t8 was
not repeated after its clock-tree stop.
