Global routing in the macro channels
====================================

The block did not route on met1 to met4. The first global route of the flow
used 137% of the routing resource, with 80% of the die over capacity. These
runs trace where the nets go, and they try the layout settings that could
change it. The runs started from commit 5dbc09a, and the two changes that
were kept landed as commits 3919f5c and 72eb89c. Every run used the netlist of
40,583 cells and ran ``make groute``
from the floorplan on, with the layer adjustments of ``flow/global_route.tcl``
(0.45, 0.3, 0.15 and 0.1 on met1 to met4). The figures come from the first
global route, before the repair on its wires. The seed of global placement
alone moves the usage by about 3 points either way, so each setting was run
with several seeds.

Cause
-----

In the centre band, u_evb, u_wkn, u_wkl and u_rbf take 2,123 um of the core's
2,389 um. The north and south halves meet only through 266 um of openings: the
west and east edge strips and three gaps of 50 to 61 um. All logic lies in
these places:

* bands of 58 to 80 um between the macro rows
* edge strips of 45 to 53 um
* three pockets at the corners

A cell is counted to a unit by the registers that it feeds. The global-route
wire then divides as follows:

.. list-table::
   :header-rows: 1

   * - Nets
     - Wire (m)
     - Share
   * - Inside the sequencer
     - 1.885
     - 24.4%
   * - Inside the lanes
     - 1.304
     - 16.9%
   * - SRAM capture registers to the lanes (operand broadcast)
     - 0.834
     - 10.8%
   * - Inside the weight unit
     - 0.640
     - 8.3%
   * - Sequencer to and from the lanes
     - 0.510
     - 6.6%
   * - Sequencer to the SRAM input drivers
     - 0.379
     - 4.9%
   * - Clock
     - 0.356
     - 4.6%

The sequencer (168,000 um2) and the weight unit (101,000 um2) lie over every
channel of the die, and the lanes spread over the north-east and south-east
pockets. Units that lie on both sides of the centre band send their own nets
through its openings. 1,319 nets cross a line through the middle of the band,
where about 585 vertical tracks pass. The global router reported 80% of the
die asking for more than detailed routing can fill, up to 1,834% near
(1863.0, 538.2) um.

The placer's routability mode swelled the cells in crowded places and raised
the target density to 0.94 and then 0.99 (GPL-0079). Every channel is crowded,
so this packed the north-west corner to 87% (94% with the padding sites).

Repair on the global routes added 53,500 um2 (9.8%) of cells. On the global
routes the worst setup slack fell from +0.40 ns to -3.21 ns (TNS -1,102 ns on
1,306 endpoints). The worst paths end at the lanes' multiplicand registers,
with nets of 0.09 to 0.24 pF on inv_2 and inv_4 drivers, so the repair pays
for the detours around the macros.

Fix
---

Two changes were kept:

* Global placement now runs with ``-skip_routability``, which is the larger
  gain.
* The north row is placed from the west edge. The channel between u_spc0 and
  u_spc1 then lines up with those east of u_evb and u_fac0, and the 202 um left
  before the keep-out joins the pocket below it. The lanes gather in that
  pocket. The mean usage falls only 0.6 points, which is less than the
  seed's scatter. The mean overflow falls 4%, from 270,000 to 259,000 tracks.
  The setup slack on the global routes is 0.78 ns better on average, and
  better at every seed. After the stage's repair it is -1.09 ns to +0.12 ns,
  against -0.49 ns to -2.82 ns.

.. list-table::
   :header-rows: 1

   * - Setting
     - Usage, seeds 1 to 5
     - Mean
     - Die over capacity
     - Wire (m)
     - Placed WNS (ns)
     - WNS on global routes before repair (ns)
   * - Before (routability on)
     - 137.2, 138.4
     - 137.8
     - 80, 84%
     - 7.64, 7.69
     - +0.56, +0.72
     - -3.21, -3.43
   * - ``-skip_routability``
     - 124.1, 122.6, 129.2, 124.3, 120.4
     - 124.1
     - 64 to 71%
     - 6.75 to 7.18
     - +0.69 to +1.33
     - -2.83 to -3.48
   * - Both changes
     - 116.7, 123.3, 126.4, 128.3, 122.7
     - 123.5
     - 59 to 72%
     - 6.60 to 7.15
     - +0.87 to +1.45
     - -2.21 to -2.69

Settings tried and not kept
---------------------------

Each of these settings was worse, or no better than the seed's scatter:

* Placement without timing weights: 112% and 114% on the old row, but 117%
  and 122% with the rows lined up. On the global routes the slack after repair
  fell to -1.7 and -3.3 ns.
* Routability with a density cap of 0.80 or 0.72: 113% and 127%.
* A density target of 0.75 or uniform: 112% and 116%, against 112% at 0.65.
* No repair inside global placement: 119%, then 124% with the rows lined up.
* Fences of each lane's cells in the east pockets: 188%.
* Soft blockages over the west and east edge strips of the centre band:
  119%.
* No soft blockages over the gaps of the north and south rows: 124% at two
  seeds.
* The centre band set against the north row: 121%.
* The centre band set against the south row: 122.0% mean over seeds 1 to 5,
  against 123.5%. This is within the scatter, and the slack on the global
  routes fell back to -3.10 ns.
* Macro edges moved onto the 6.9 um gcell grid, on one placement: 0.5% more
  resource and 0.4 points less usage. The top edges stay 0.8 um above the
  grid, where the SRAM pins route.

What remains
------------

No setting reaches 100%. On the placement of seed 1 with both changes (117.1%
when routed alone), two more global routes measured the operand broadcast:

* Leaving the 1,966 broadcast segments out of the router (the capture
  registers' nets into the lanes and their buffers) gives 101.3%, with 42% of
  the die over capacity.
* An operand select beside the lanes was modelled with the broadcast left out.
  It adds one net from each of the 428 capture registers to the lane array's
  middle and 18 nets from there to each lane. This gives 117.4%.

The broadcast therefore costs about 16 points. Its cost is the 448 bits that
travel from seven banks round the die to the lanes. The fan-out to eight lanes
costs little once the lanes are grouped, so a select near the lanes gains
nothing. The lanes and the sequencer together need about 650,000 um2 of rows,
which neither half of the die holds, so their own nets also cross the centre
band. A cure needs a floorplan in which the lane array has a contiguous region
beside the banks that it reads, which is a change to the specification's plan
and is for review.

Not run here: detailed routing, extraction and sign-off timing. The stage's
repair and incremental global route ran, but their congestion is not in these
tables. At both seeds without the changes, the stage stopped after its repair
because u_spc1's clk0 arrived 0.012 ns before a capture register. With both
changes it completed at all five seeds. On the placement of seed 1, the
floorplan and scan check passes, and the placed netlist is proved equal to the
RTL.
