Routing congestion
==================

The first runs of global and detailed routing showed that the block, as
planned, does not route on met1 to met4. All runs below used the netlist of
40,583 cells and the clock tree database of the second clock tree run, on
commit 7516b2c with uncommitted changes (the new flow scripts).

Global route
------------

The first global route (``make groute``), with layer adjustments of 0.45,
0.3, 0.15 and 0.1 on met1 to met4, stopped with GRT-0116::

   Layer         Resource        Demand        Usage (%)
   met1            157083        228698          145.59%
   met2            186063        251902          135.39%
   met3            170535        200046          117.30%
   met4            102605        119089          116.07%
   Total           616286        799735          129.77%

The router reported 73% of the die asking for more than detailed routing can
fill, up to 1,493% near (1863.0, 538.2) um, and 2,760 nets that must cross the
edge of the area from (724.5, 0.0) to (1794.0, 1435.2) um, where it counted
1,337 tracks (messages in ``tools/log_excerpts.rst``).

The wires total 7.25 m. The SRAMs cover 63% of the die and block met1 to met3
over their whole area, so east-west wires can pass the three rows of macros
only in the channels between the rows and along the die's edges, on met1 and
met3. The lanes in the centre exchange operands and results with the working
banks, the sequencer and the weight unit east of u_wkn and u_wkl, and 2,760
nets must cross the centre columns where 1,337 tracks pass. The worst places
are the mouths of the channels beside u_rbf and u_wkl. Placement, at a density
of 0.72 with the padding, also spreads the weight unit's 96 gain and noise
registers over every free channel.

Three runs of global routing alone judged what would change this. Each is one
change that the router's own diagnosis names, not a sweep:

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Starting utilization
     - Usage
     - Share of the die over capacity
     - Wire (m)
   * - First
     - 2,399 x 1,501
     - 42.9%
     - 129.8%
     - 73%
     - 7.25
   * - Stock adjustments (0.2 on every layer)
     - 2,399 x 1,501
     - 42.9%
     - 113.2%
     - 73%
     - 7.23
   * - Utilization 0.35 in the floorplan
     - 2,455 x 1,537
     - 36.4%
     - 89.1%
     - 51%
     - 6.60
   * - Utilization 0.30 in the floorplan
     - 2,517 x 1,575
     - 31.4%
     - 70.6%
     - 34%
     - 6.13

A larger die lowers the average, but even at 31% starting utilization a third
of the die stays over capacity, up to 958% at the channel mouths, because the
macro rows still span the die. Both larger dies also break the specification's
starting utilization of 45% (the floorplan check allows 42 to 48%), so neither
was kept. The cure lies in the plan: wider channels between the macro rows,
or the east units (sequencer, weight unit, reciprocal unit) beside the lanes
so that fewer nets cross the macro columns. That is an architecture change
for review, not a flow setting.

Detailed route
--------------

To reach a GDS and a full sign-off, global routing now accepts the overflow
(``-allow_congestion``) and detailed routing stops after half an hour. On the
global routes, repair took setup from -3.25 ns to -0.79 ns (TNS -23.47 ns) and
hold to -0.05 ns. Antenna repair found 585 violations and added 177 diodes, 54
repeaters and 72 load gates. The detailed router then gave up after its first
start with 421,491 violations left on 65,993 nets: 138,719 shorts on met4,
103,108 on met3, 72,097 on met1 and 48,476 on met2, and 23,096, 13,267, 8,043
and 7,647 spacing violations on met3, met1, met2 and met4::

   [INFO ANT-0002] Found 1242 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after fill (no filler, decap or tap)
     - 63,852, of which 51 diodes
   * - Cell area
     - 606,970 um2, 67.3% of the rows
   * - Router violations
     - 421,491
   * - Nets with antenna violations
     - 1,242
   * - Detailed routing time
     - 4 min 38 s

The flow therefore ends in a GDS that is not clean, and the first sign-off run
judges it (see the sign-off run record). The picture ``routed_layout.png``
shows this layout. Wires also cross the keep-out in the north-east corner,
where every layer carries an obstruction: these are among the router's
shorts.

Routing channels in the centre band
-----------------------------------

One more floorplan, on commit 4b42f42 with the floorplan script changed and
not kept, tried hard-blocked routing channels of 200 um between the centre
band's four macros, in place of the 50 to 61 um gaps, so that about 690 um
would open between the north and south halves. To hold the starting
utilization, the area that the wider die adds was to go into blocked routing
strips along the north and south edges. The floorplan gave::

   floorplan: the plan's channels need 2829.9 um of width over the formula's 2364.5 um
   floorplan: placeable 1974039 um2 over the free area 859560 um2, routing strips of 144.16 um at the north and south edges
   floorplan: die 2829.92 x 1770.72 um, keep-out from x 1980.76 and y 1327.36

At 1.6:1 the 430 um of extra width bring 270 um of height, and the die grows
by 1.4 mm2. Strips of 144 um were the most that still left the centre band its
channels, and the placeable area stayed about 0.30 mm2 over the free area of
the formula, a starting utilization near 33%. The run stopped in detailed
placement, since the tap cells stood under the hard blockages (DPL-0033), and
did not reach global routing. The utilization target cannot be held this way,
so the attempt was dropped.
