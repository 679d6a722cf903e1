Implementation
==============

KYANITE-SUE is laid out as one flat block in sky130_fd_sc_hd, with the nine
SRAM macros of the kit's sky130_sram_macros inside it. Make drives the flow:
synthesis, then the floorplan, the scan flop swap, the power grid, a first
global placement, scan stitching, repair with detailed placement, the clock
trees, global routing, detailed routing and fill, an ECO on the extracted
wires of the routed layout, and a GDS streamed from its DEF with KLayout. Each layout stage is a Tcl script in ``flow/`` that
runs in a session of the router of its own, reads the database of the stage
before and writes a database and a DEF. The tools that run each step and their
versions are listed in ``tools/README.rst``. This document describes the flow,
derives the floorplan and the constraints, and gives the results of the last
run.

Running the flow
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``make synth``
     - Synthesized netlist ``build/flow/1_synth.v``
   * - ``make floorplan``
     - Floorplan ``build/flow/2_floorplan.odb`` and ``.def``
   * - ``make place``
     - Every stage through detailed placement, ending in
       ``build/flow/7_place.odb``, ``.def`` and the netlist ``.v``
   * - ``make cts``
     - Clock trees and timing repair, ``build/flow/8_cts.odb``
   * - ``make groute``
     - Global routing, repair on its wires and antenna repair,
       ``build/flow/9_groute.odb``
   * - ``make route``
     - Detailed routing, ``build/flow/10_route.odb``
   * - ``make final``
     - Filler and decap cells, ``build/flow/11_final.odb``, ``.def`` and
       ``.v``
   * - ``make eco``
     - Three rounds of extraction at three corners and the ECO on the
       extracted wires, ending in ``build/flow/14_eco.odb``, ``.def`` and
       the final netlist ``.v``
   * - ``make gds``
     - The GDS ``build/flow/14_eco.gds``
   * - ``make views``
     - The hand-off views in ``build/handoff`` (see `Hand-off views`_)
   * - ``make signoff``
     - Builds every stage through the GDS, then runs the full sign-off and
       the project's own checks (``make own-checks``, see the checks
       document), and fails if either fails
   * - ``make picture``
     - Pictures of the placed and the routed layout
   * - ``make check-floorplan``
     - Holds the placed design to the floorplan and scan targets
   * - ``make equivalence``
     - Proves the placed netlist equal to the RTL in functional mode
   * - ``make early``
     - Sign-off's early run on the placed DEF, which judges the constraints
       and taps
   * - ``make signoff-quick``
     - Sign-off's lock, design and bench checks
   * - ``make ci``
     - All of the above, as CI runs them

A stage runs again only when the content of one of its inputs changes: the
database of the stage before, its script, the shared scripts, the constraints,
the run-time SRAM views and the settings that the Makefile passes. Make keeps
a SHA-256 stamp of these beside each stage's database (``*.inputs``), and
rewrites the stamp only when a sum differs, so that a touched file or a
rebuilt but unchanged database starts nothing. Every session runs with eight
threads, and reads the Liberty views of the slow corner (ss_100C_1v60) and the
fast corner (ff_n40C_1v95), so that repair sees setup and hold at once. The
SRAMs have a typical view only, which serves both corners with the 10% derate
of the constraints.

Every layout stage stops with an error where a constraint matches no object.
From the clock tree stage on, each stage also stops where an SRAM clock pin
arrives before one of its read-data capture registers.
The floorplan also stops where a macro lies off the manufacturing grid, outside
the core or over another macro, the power grid and placement where a supply pin
or a piece of the grid joins no supply net, and placement where an endpoint is
not timed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stage
     - Script
     - Work
   * - 1_synth
     - ``tools/synth.tcl``
     - Synthesis at ss_100C_1v60 with the functional constraints
   * - 2_floorplan
     - ``flow/floorplan.tcl``
     - Die from the cell area, macros, keep-out, reserved met4 tracks,
       halos, channel blockages, pins, rows and taps
   * - 3_scan
     - ``flow/scan_swap.tcl``
     - Every flop replaced by its scan twin
   * - 4_pdn
     - ``flow/pdn.tcl``
     - Rails, straps, SRAM rings joined, supply pins
   * - 5_global
     - ``flow/global_place.tcl``
     - Timing-driven global placement with the padding
   * - 6_stitch
     - ``flow/scan_stitch.tcl``
     - Eight chains stitched by location, lockup latches
   * - 7_place
     - ``flow/detail_place.tcl``
     - Repair of slew, load and fanout and of late paths, detailed
       placement, checks and the placed timing report
   * - 8_cts
     - ``flow/clock_tree.tcl``, ``flow/sram_clock.tcl``
     - Clock trees, constraints read again against the trees, setup repair,
       the SRAM clock buffers, hold repair, detailed placement
   * - 9_groute
     - ``flow/global_route.tcl``
     - Global routing, repair of design rules, setup and hold on the global
       routes, antenna repair with diodes
   * - 10_route
     - ``flow/detail_route.tcl``
     - Detailed routing on met1 to met4, the antenna report
   * - 11_final
     - ``flow/fill.tcl``
     - Filler and decap cells, supply connections, a netlist
   * - 12_eco to 14_eco
     - ``flow/extract.tcl``, ``flow/eco.tcl``
     - Three rounds of extraction at ss, tt and ff, sizing of the drivers of
       clock and data pins over their slew limits, repair of slew,
       capacitance, setup and hold on the extracted wires, the changed nets
       routed again, fill again; the final netlist
   * - GDS
     - ``flow/stream_gds.py``
     - The routed DEF streamed to GDS with the kit's cell and SRAM layouts

Synthesis
---------

Synthesis reads the RTL files that ``design.json`` lists, maps them to
sky130_fd_sc_hd with the ss_100C_1v60 Liberty and the technology LEF for wire
estimates, and times them with the functional mode's constraints. The SRAMs are
read from their run-time Liberty copies (see `SRAM views`_). Every register
keeps its RTL name, and registers that are constant or equal to another stay,
so that sign-off's RTL check can pair them. The outline is sized on this
netlist. The clock gates that the ``clock_gate`` wrapper instantiates are kept
as they are. Logic is optimised across the module borders, and the netlist is
written flat with every cell's name beginning with its module's path
(``u_seq.u_column._12_``), so that a layout script can find all the cells of
a unit, not only its registers. This gives 42,236 cells against 42,446 when
the names are not kept (commit d9853cf).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Cells not used
     - Reason
   * - probe, lpflow and spare cells
     - Probe points, power domains and spares have no place here
   * - latches (dlx, dlr) and dlclkp
     - The design has no latch. Clock gates are sdlclkp with a test enable.
       The scan lockup latch (dlxtn) is placed by name.
   * - sdf, sedf (synthesis only)
     - Scan flops are put in by the scan swap, from plain flops
   * - edf (synthesis only)
     - An enable becomes a multiplexer before a plain flop, since the scan
       twin of an enable flop (sedfxtp) costs about 0.2 ns more a path
   * - dly and clk cells (synthesis only)
     - Delay cells are for hold repair and clock cells for the tree

Floorplan
---------

The specification fixes the arrangement and derives the outline (its section
"Release 2.0 outline"): the spectra banks in the north row, u_fac0, the
working banks and u_rbf in the centre row, u_evb, u_fac1 and u_fac2 in the
south row, the lane band between the north and centre rows, and the sequencer
region east of u_spc1 below the keep-out. ``flow/floorplan.tcl`` finds the
macros by their wrapper names and places them, the routing channels, the row
islands, the pins and the reserved tracks from the outline and the macros' own
sizes.

Outline and rows
~~~~~~~~~~~~~~~~

The die is 2,627.52 x 1,642.88 um, the largest at 1.6:1 within the die-area
budget of the locked limits. The core is inset by 12 sites (5.52 um) east and
west and by two rows (5.44 um) north and south, and is notched round the
keep-out. The south row stands on its edge channel, the centre row on the
south band, and the north row hangs from its edge channel. Each row's top edge
lies 0.8 um above a multiple of 6.9 um, where the SRAMs' side pins routed in
columns on this kit, and the lane band takes the height that is left.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Parameter in flow/floorplan.tcl
     - Value (um)
   * - north_edge_channel, south_edge_channel
     - 25 and 30, each with row islands at the pin groups
   * - spectra_channel, centre_north_channel
     - 35 and 30, the port-0 edges that face the lane band
   * - centre_south_channel, south_north_channel, south_band_rows
     - 25, 25 and 30
   * - side_channel, centre_side_channel, south_side_channel
     - 12 (and the outer sides of the centre row), 80 and 70
   * - sequencer_channel
     - 60, east of u_spc1
   * - north_west_gap, spectra_gap
     - 85 and 50
   * - centre_gaps, south_gaps
     - 53 116 156 116 53, and 54 220 226 68

A channel within 30 um of the core's west or east edge runs on to it, and so
do those on the west sides of u_spc0 and u_fac0: rows there would form a
pocket that joins the bands only at its ends, and the reciprocal unit placed
in such a pocket left most of the router's violations there. The gap between
the spectra banks is all channel for the same reason, with row islands at
both banks' side pins. The script cuts the channels out of the rows after ``initialize_floorplan``,
drops any row piece narrower than 20 sites, puts back the row islands, and
then places the taps. It keeps the channel boxes and the islands on the
design as the properties ``routing_channels`` and ``row_islands``, the free
area as ``free_area``, and the areas of the plan as before. ``make floorplan``
on commit b3f8018 reports 877,284 um2 of rows and a starting utilization of
43.5%.

Macro placement
~~~~~~~~~~~~~~~

Each macro stands at the x that its row's gaps give, moved by at most half a
reserved-track period (1.84 um) either way to the offset with the fewest met4
pins whose span holds a reserved track's centre line (see `Reserved met4
tracks`_). The tops of each row are aligned, so the 256-word macros of the
centre row, which are 19.04 um lower, leave that height to the south band's
channel. Only R0 and MX are used, in which the met5 straps cross the SRAMs'
met4 rings.

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Instance
     - Orient
     - Lower-left corner (um), commit 217f645
     - met4 pins on reserved tracks
   * - u_spc0.u_macro
     - R0
     - 90.585, 1,191.960
     - 2
   * - u_spc1.u_macro
     - R0
     - 823.515, 1,191.960
     - 2
   * - u_fac0.u_macro
     - MX
     - 58.075, 536.460
     - 2
   * - u_wkn.u_macro
     - MX
     - 857.475, 555.500
     - 2
   * - u_wkl.u_macro
     - MX
     - 1,494.105, 555.500
     - 2
   * - u_rbf.u_macro
     - MX
     - 2,090.265, 555.500
     - 2
   * - u_evb.u_macro
     - MX
     - 60.585, 39.660
     - 2
   * - u_fac1.u_macro
     - MX
     - 962.745, 39.660
     - 2
   * - u_fac2.u_macro
     - MX
     - 1,871.715, 39.660
     - 2

Halos and channels
~~~~~~~~~~~~~~~~~~

No row lies within 5 um of a macro, and no row or cell lies in a routing
channel outside its row islands. The detailed placement stage moves each SRAM
read-data capture register that global placement left more than 30 um from
its dout pin to the first rows in front of that pin: 1 um past the channel of
that edge, or 1 um past the halo where the channel runs to the core edge and
the row island stands. Its enable mux and buffers go with it, and
legalization then finds them sites.

Keep-out
~~~~~~~~

The keep-out is the north-east corner, 0.30 W wide and 0.25 H high, rounded up
to sites and rows. The core is an L-shaped polygon without it, so it has no
rows, and the rows stop one site and one row short of it, so that no rail
reaches in. A hard placement blockage and a routing obstruction on every
routing layer cover it, so that no cell, strap or wire enters.

Reserved met4 tracks
~~~~~~~~~~~~~~~~~~~~

Every fourth met4 track, index 3 mod 4 of the met4 grid (x = 3.22 + 3.68 k um),
is kept free for the chip's nets. The floorplan lays a routing obstruction of
the least met4 width (0.3 um) along each such track, over the whole die
outside the macro outlines and the keep-out. The met4 straps of the power grid
lie between reserved tracks. No offset keeps every met4 pin of an SRAM off the
reserved tracks, so each macro sits at the offset with the fewest pins whose
span holds a reserved track's centre line. Such a pin is reached by a via3
inside the pin and a met3 wire, which the SRAM LEF copies allow (see
`SRAM views`_). Where a pin ends on a macro edge closer than met4 spacing
(0.3 um) to a track's footprint without covering it, the obstruction stops
0.3 um short of that edge (111 track ends), since the pin breaks spacing with
its corner as it would with a chip wire on the track. Everywhere else it runs
to the macro outline (run record "Closure of the route at the SRAM edges").

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins, all on met3
   * - West, north part
     - s_axis_tdata[31:0], s_axis_tvalid, s_axis_tlast, s_axis_tready,
       centred on the north row beside ingress
   * - West, middle
     - scan_mode, rst_core_n, clk_core, scan_en
   * - West, spread
     - scan_in[i] and scan_out[i] together, chain 0 at the south. Each chain
       starts and ends beside its pins.
   * - East, below the keep-out
     - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tlast, m_axis_tready,
       clk_host, rst_host_n, centred on u_rbf
   * - met5 straps
     - VPWR, VGND

Pins stand four met3 tracks (2.72 um) apart. Taps (tapvpwrvgnd_1) are placed
every 14 um in every row piece, and row pieces too short for a tap are
dropped.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Layer
     - Shape
     - Placement
   * - met1
     - 0.48 um rails
     - Along every row
   * - met4
     - 1.6 um straps
     - VPWR and VGND 14.72 um apart, each pair every 29.44 um, centred
       between two reserved tracks with 0.89 um to each
   * - met5
     - 1.6 um straps
     - Every 27.2 um over the whole block but the keep-out, across the
       macros. These are the block's supply pins.

The straps' spacing is a multiple of the reserved-track period, so every met4
strap stays between two reserved tracks. A strap of 1.6 um centred there takes
the three met4 tracks between them. The met4 straps stop at the macros' halos,
and the met5 straps join the macros' met4 rings by via4. The SRAMs' vccd1 and
vssd1 join VPWR and VGND. The stage stops if any supply pin joins no net or if
the power grid analysis finds a piece that is cut off.

Scan
----

After the floorplan every flop is replaced by its scan twin of the same size
(dfxtp_2 by sdfxtp_2, dfrtp_1 by sdfrtp_1), under its own name, with SCE on
scan_en and SCD on its own Q until stitching. After the first global placement
``flow/scan_stitch.tcl`` stitches eight chains by location:

- The first stage of each synchronizer (a flop that samples a flop of the
  other clock or a reset port) is joined to its second stage, and the two stay
  together in the chain, so no chain ends on a first stage.
- The flops are cut into eight bands of rows from the south, each with an
  equal share of flops, and band i becomes chain i.
- Each chain runs east along the lower half of its band and back west along the
  upper half, so both its ends lie near its scan_in and scan_out pins.
- clk_host flops are moved off the ends, so every chain starts and ends on a
  clk_core flop, and the scan ports are timed against clk_core alone.
- Where a chain passes between clk_core and clk_host flops, a lockup latch
  (dlxtn_1, transparent while its clock is low) clocked by the launching flop's
  clock holds the data for half a cycle.
- scan_out[i], which the RTL ties low, is driven by the chain's last flop, and
  the tie cell and buffers that drove it are removed.

On the full netlist the 7,283 flops form eight chains of 910 and 911 flops. Twelve
synchronizers (five bits each way of the FIFO counts and the two reset
synchronizers) keep their two stages together, and 6 lockup latches stand
where chains pass between the clocks.

Placement
---------

Every cell with five or more signal pins (a scan flop, a full adder, an a22o)
gets one free placement site on each side, by ``set_placement_padding`` on its
master, set again before every step that places or legalizes. The tie cell
conb_1 is padded too, since beside some cells it breaks the poly spacing rule.

Global placement is timing driven at a target density of 0.65, with signals on
met1 to met4 and clock trunks on met3 and met4, at seed 1. For that placement
only, the cells of the sequencer and the reciprocal unit get two sites a side
more than their padding and those of the lanes and ingress one, so that these
dense units leave room for their own wiring (run records "Placed density and
the router's violations" and "Closure of the route at the SRAM edges"). Each
SRAM read-data capture register stands on the row site in front of its dout
pin, fixed for global placement only, so that the placer fills the row
islands around the registers and not over them. Four build variables serve trials: ``PLACE_REGIONS`` names a
table in ``flow/regions/`` that holds units to areas of the plan by cell name
(a pattern that begins with ``!`` takes cells out of its line),
``PLACE_SEED`` sets the placer's seed, ``PLACE_SPREAD`` gives other units
and sites to spread (or ``none``), and ``PLACE_REPAIR=0`` leaves out the
placer's own timing repair (run records "Unit regions and the lane operand
source at global routing" and "Cross-unit paths at global routing without
placement repair"). The placer raises the density
to 0.72, the least at which the cells with their padding fit. It makes no
room for routes (``-skip_routability``). In this floorplan every channel is
crowded, so the placer's swelling of cells in crowded places raised the
target density to 0.99 everywhere else, and global routing rose from about
125% to 137% of its capacity. After
stitching, each SRAM read-data capture register that global placement left
more than 30 um from its dout pin is moved to the channel in front of that
pin, on the first rows beyond the channel of its edge or in the row island
beside the halo, and legalized there, since each dout pin drives at most
27.6 fF. After the last legalization, a capture register left more than 60 um
from its pin changes place with the nearest register of its own master that
stands nearer the pin, which keeps both legal. Every port
that switches then gets a buffer of its own. Repair buffers long and heavy
nets, scan_en among them, and puts a strong driver near each SRAM address,
mask and control pin to meet the run-time views' 0.08 ns.
A second repair then sizes and buffers the late paths, also where not all of
them can meet the clock, and detailed placement legalizes with the padding
held.

SRAM views
~~~~~~~~~~

The Makefile builds run-time copies of the SRAM views in ``build/views``,
outside the repository. The LEF copy (``flow/sram_lef.py``) gives every input
pin an antenna gate area of 0.06 um2, which the kit's LEF lacks, so that
antenna repair protects the nets into the macros. It also drops the kit's
met3 blockage strips 0.62 to 0.76 um inside the north and south edges, where
the kit's GDS has no met3 within spacing (the nearest met3 is the vssd1 ring,
1.36 um inside), since the strip leaves a via3 inside an edge pin 5 nm short
of met3 spacing. Every other blockage stays as the kit gives it. The Liberty copy holds the address and mask pins to
0.08 ns in place of the kit's 0.04 ns, which no cell meets, and adds the same
limit to the chip selects and the write enable, so that repair gives each of
these pins its own strong driver near it.

Clock trees
-----------

The tree builder gives clk_core and clk_host a tree each, with every flop,
lockup latch, clock gate and SRAM clock pin of the clock as a sink. Its skew
is bounded at 0.25 ns, so that it does not spend skew on timing, which would
move the SRAM clocks against their capture registers. The slew at the register
clock pins is bounded at 0.25 ns at the slow corner, which the builder aims
at 0.2 ns. The clock slews of this tree at the typical corner are about 0.6 of
those at the slow corner (u_spc1 dout0[30] CLK: 0.287 ns at ss and 0.173 ns
at tt in the sign-off run of 8e52e9f), so that leaves about 30 ps under the
specification's 0.15 ns at tt for the detours of the routed leaf wires. Both
bounds are options of the router's own, which the tool layer in tools/ gives.
The builder moves each
clock gate to the registers it drives. Once the trees stand, the stage marks
the database as clocked (the property ``clock_tree_built``), reads the
constraints again and propagates the clocks. From then on every stage does the
same when it opens the database, so that the port budgets count from the
registers' mean clock arrival of this layout.

Setup is repaired first, with 0.1 ns in hand at the slow corner. Then the SRAM
clock pins are set behind their capture registers (see `SRAM clock pins`_),
hold is repaired at the fast corner with 0.1 ns in hand, and detailed
placement legalizes the new cells with the padding held. Hold repair leaves the
trees as they are, because a register moved to another leaf could come after
its SRAM again.

The nets from each clock port down to the inputs of the last buffer level
route on met3 and met4 (``set_routing_layers -clock met3-met4``, which holds
every clock net that reaches no register or macro clock pin). Leaf nets use
met1 to met4. Note that the global router counts a clock gate's CLK as a
register clock pin, so the nets into the clock gates are not held there, and
that it drops trunks to met1 and met2 where met3 and met4 overflow. The
detailed routing stage therefore holds the trunks itself (see `Routing`_). scan_en has its own buffer tree from placement repair, as every
high-fanout net does.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins must arrive no earlier than the registers that capture
their read data, since the SRAM keeps its old read data only until shortly
after its rising edge and no timing check sees that hold path (see the
specification, "SRAM clocking"). After setup repair, ``flow/sram_clock.tcl``
finds the capture registers of each SRAM port by name (``dout0`` on clk0,
``dout1`` on clk1 of the wrapper) and hangs the port's clock pin on a clkbuf_8
of its own. The buffer takes its input from the leaf net of the capture
register that arrives last at the slow corner, and stands beside that leaf's
driver, so that the long wire to the SRAM delays the SRAM alone. The
pin itself is driven by a clkbuf_4 of its own, placed just past the halo of
the pin's edge, so that legalization puts it on the nearest row or row
island and the pin sees a short wire (80 ps is the floorplan's target for
the SRAM pins). Where the SRAM arrives less than 0.05 ns after a capture
register at a corner, early against early or late against late, a clkbuf_1
is added ahead of that pin driver, up to six times. Global routing sets the
pins once after its timing repair and once more after antenna repair, since
each legalization moves cells on the leaves. The tree's branch that fed the
pin alone is removed. u_rbf port 0 is written only and has no capture
register, so its clock pin stays on its leaf and gets only the pin driver.

At the end of the clock tree stage and of global routing, the stage prints for
every SRAM clock pin how long after its latest capture register it arrives, at
the worse of both corners, and stops if one arrives earlier. In the last run
every SRAM clock pin came 0.10 to 0.59 ns after its capture registers, with
placement wires. The delay costs the read paths that much of their slack, of
which they have about 3.8 ns, and adds to the hold time that the SRAM's
address and data pins need.

Routing
-------

Global routing uses met1 to met4. met5 carries only the power grid, which
belongs to the chip. A share of each layer is left to the detailed router:
0.45 of met1, whose tracks the cells' pins take first, 0.3 of met2, 0.15 of
met3 and 0.1 of met4, which already loses every fourth track to the reserved
tracks and three tracks in eight to the straps. The route is accepted with
overflow, so that the flow reaches the detailed router and sign-off, and the
stage writes the overflow to ``9_groute.congestion.rpt``.

On the global routes' wires, repair fixes slew, capacitance and fanout, then
setup with 0.05 ns in hand, the SRAM clock pins again, and hold with 0.08 ns in
hand. Antenna repair then adds diodes (diode_2), repeaters or load gates with
a margin of 30% below the allowed ratios, since detailed routing changes the
wires. The SRAM LEF copies carry an antenna gate area on every input (see
`SRAM views`_), so the nets into the macros are repaired as well.

Detailed routing runs on met1 to met4 along the global routes and cures the
antenna violations that remain with metal bridges alone, since diodes placed
after routing would stand in the padding sites. Where the check on the routed
wires still finds one, the stage repairs it again by bridges and routes what
changed. The detailed router takes no clock layer
range, so a hook of the stage (``PRE_DETAIL_ROUTE_TCL``, which the tool layer
in tools/ sets) gives every trunk net, found as the specification defines it,
the layers met3 and met4 with the router's own per-net setting. Only the way
into a pin may then leave them. It stops after half an hour, because a route
that has not closed by then does not close later, and writes the violations
left to ``10_route.drc.rpt`` and the antenna faults to
``10_route.antenna.rpt``.

The reserved met4 tracks carry routing obstructions from the floorplan on, so
the router keeps its own spacing from them. The padding is set again in every
stage that places or legalizes (``flow/padding.tcl``).

Fill and GDS
------------

After routing, every gap in the rows is filled, with decap cells (decap_12 to
decap_3) where they fit and fill_2 and fill_1 elsewhere (``flow/fill_rows.tcl``).
Filler and decap cells may stand in the padding sites. A decap cell that
abuts an and2_0 on its east side breaks npc.2, so there a fill_1 takes its
first site and smaller cells the rest. The stage joins their supply pins, checks the
placement, stops at a supply pin without its net, and writes a netlist
without filler, decap and tap cells (``11_final.v``).

ECO on the routed layout
------------------------

The last repair runs on the routed and filled layout, with the parasitics
extracted from its wires, since the detailed route changes them from what
global routing estimated. ``flow/extract.tcl`` extracts the layout at ss, tt
and ff with the kit's max, nominal and min rules, each corner in a session of
its own. ``flow/eco.tcl`` then reads the database with all three corners and
their SPEF files and does the following:

#. It passes the layout on as routed where setup is at least 0.1 ns, hold is
   met and no register clock pin or data pin is over its slew limit. On commit
   b192f2f the rounds after a clean first round rerouted a net of 272 um over
   3.3 mm and ended 0.94 ns short.
#. It takes out the filler and decap cells, so that new and resized cells find
   room in the rows.
#. It sizes up, one step in its own family, the buffer or inverter that
   drives a register clock pin with more than 0.14 ns of slew at the typical
   corner, against the specification's 0.15 ns there, in up to three rounds.
#. It sizes up the driver of each pin with more than 0.9 ns of slew at the
   slow corner, against the limit of 1 ns, in up to three rounds. Repair
   buffers by its own wire estimate, which misses the detours of routed
   wires, so these drivers are found on the extracted wires instead.
#. It repairs slew and capacitance with a 10% margin, with the scan controls
   free of their case analysis so that the scan enable tree is repaired too,
   then setup with 0.1 ns in hand, then hold without a margin. The first two
   steps may not use buf_1, buf_2, clkbuf_1 or clkbuf_2, which the rounds had
   strung along a detoured SRAM address wire until it missed setup. The router's
   hold repair would otherwise pad ends that already meet hold.
#. It legalizes only the new and resized cells. Every other cell is held
   where it stands, so only the nets of changed cells move.
#. It takes the wires off every net whose pins, or whose cells' masters or
   places, changed, and routes those nets again, globally and in detail, with
   the same clock trunk layers as the routing stage, and repairs the antennas
   of the routed wires as the routing stage does.
#. It fills the rows again, with the padding lifted for that step, since
   filler and decap cells may stand in the padding sites. It stops at an SRAM
   clock pin that the sizing moved ahead of its capture registers, and writes
   the netlist.

The new wires of the changed nets detour round the same overflow and break a
few limits again, so each later round extracts the layout of the round before
and runs the same script on it. There are three rounds (``12_eco``,
``13_eco`` and ``14_eco``), and ``14_eco`` is the final layout, with
``14_eco.v`` the final netlist. A round passes the layout on unchanged where
global routing failed its gate and detailed routing left more than 2,000
violations, since its own detailed routing would then work the whole
unfinished layout again: on the 1.0 outline, with 194,052 violations, one
round left 407,089. On commit 0b2bfe4 detailed routing leaves 779, so the
rounds run. A hook of the ECO stage (``PRE_ECO_TCL``,
which the tool layer in tools/ sets) lets setup repair spend more area on
ends that miss by a few picoseconds.

``flow/stream_gds.py`` streams ``14_eco.def`` to GDS with KLayout and the
kit's layer map (the platform's ``sky130hd.lyt``). It gives the technology,
cell and SRAM LEFs by their full paths, since the layer map's own LEF paths
count from the DEF's folder and a DEF read from elsewhere would lose its vias.
The cells' and SRAMs' drawn layouts come from the kit's GDS files. The pins of
the top cell, which the DEF writes on the pin datatype (16) alone, are copied
to the drawn datatype (20), since the rule deck counts only drawn metal. The
script stops where a cell has no drawn layout or the top cell has no via.

Hand-off views
--------------

``make views`` writes the views that chip integration takes into
``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``kyanite_sue.gds``
     - The routed layout
   * - ``kyanite_sue.lef``
     - Abstract: outline, pins and every used layer blocked over the die
   * - ``kyanite_sue.v``
     - The final netlist
   * - ``kyanite_sue_CORNER.lib``
     - Timing model of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session with that corner alone
   * - ``kyanite_sue_CORNER.spef``
     - Parasitics of the same corners, extracted with the kit's rules (max,
       nominal and min)
   * - ``kyanite_sue_func.sdc``, ``kyanite_sue_shift.sdc``
     - The constraints of each mode, written flat with the clocks propagated

With several corners in one session a timing model mixes their clock-to-output
times, so each corner's Liberty comes from a session of its own. The timing
models are written from constraints without the ports' outside drivers, which
a model would count into every arc of its ports; the chip gives its own.

Each corner's SPEF is extracted from the final DEF by ``flow/extract.tcl``,
as in the ECO, and its Liberty is written by ``flow/views.tcl``, which reads
that SPEF. Both read the DEF, not the database, and run in another tool than
the router, whose own extractor keeps no parasitics of a layout with shorts
(``tools/README.rst``). The cuts get the contact resistances of the kit's Magic
technology file (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), which
the technology LEF lacks. While the route is unclosed, the views describe it
as it is, shorts included.

Sign-off
--------

``make signoff`` builds every stage through the GDS, runs
``signoff run signoff/kyanite_sue.toml`` on the synthesized netlist, the final
DEF and the GDS, and then the project's own checks. The sign-off configuration
names the SRAM LEF copies and the bench's own SRAM models, and takes power
from the bench's workload run between the figures ``steady_from_ns`` and
``steady_to_ns`` that the run prints. The supplies are fed at the block's met5
pins, from which the specification measures the drop. Each check that fails
stands in ``signoff/pending`` with its figure and cause.

Constraints
-----------

The constraints are arranged by mode, clock and interface:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``constraints/func.sdc``
     - Functional clocks, uncertainty, scan_mode and scan_en held low
   * - ``constraints/shift.sdc``
     - Shift clocks, uncertainty, scan_mode, scan_en and both reset ports
       held high
   * - ``constraints/block.sdc``
     - Loads, drivers and port budgets, the transition limit and the derates
       of both modes
   * - ``constraints/crossings.sdc``
     - The functional mode's clock-domain crossings and reset ports

The functional mode reads ``func.sdc``, ``block.sdc`` and ``crossings.sdc``,
and the shift mode reads ``shift.sdc`` and ``block.sdc``. Synthesis and the
layout flow close the functional mode.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - Clock
     - Mode
     - Period (ns)
     - Uncertainty setup / hold (ns)
     - Source
   * - clk_core
     - func
     - 12.5
     - 0.375 / 0.05
     - 3% of the period, from the specification
   * - clk_host
     - func
     - 20.0
     - 0.6 / 0.05
     - 3% of the period
   * - clk_core, clk_host
     - shift
     - 40.0
     - 1.2 / 0.05
     - 3% of the tester's 25 MHz

In shift the two clocks come from the tester in phase, so paths between them
are timed as synchronous. The scan chains' lockup latches keep those paths
clear of the two trees' skew.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers, through
sign-off's helper ``at_mean_arrival``, so the clock tree's latency is not
charged to the neighbour.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
     - Derivation
   * - s_axis_tdata, tvalid, tlast
     - clk_core
     - 5.0 / 0.0
     -
     - From the specification
   * - s_axis_tready
     - clk_core
     -
     - 5.0 / 0.0
     - The pulse processor gets the same 5.0 ns of the cycle for tready as it
       takes to send its data
   * - m_axis_tdata, tvalid, tlast
     - clk_host
     -
     - 10.0 / 0.0
     - From the specification
   * - m_axis_tready
     - clk_host
     - 10.0 / 0.0
     -
     - Crosses the die like the data, so it gets the same half of the host
       cycle
   * - scan_in, scan_out
     - clk_core
     - 0.4 T / 0.0
     - 0.4 T / 0.0
     - The tester's pads and the chip's wires get 40% of the cycle each way,
       16 ns in shift and 5 ns in func
   * - rst_core_n, rst_host_n
     - none
     -
     -
     - Asynchronous, bounded by a maximum delay (see `Crossings`_)

The shift mode keeps the functional ports' budgets in nanoseconds.

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Ports
     - Driver or load
     - Derivation
   * - clk_core, clk_host
     - clkbuf_8
     - The chip's clock tree ends in a strong clock buffer
   * - All other inputs
     - buf_4
     - A neighbour's port buffer
   * - s_axis_tready
     - 17 fF
     - A buf_4 input (2.4 fF) behind 100 um of met4 (0.148 fF/um) in the
       adjacent pulse processor
   * - m_axis outputs
     - 32 fF
     - The first repeater of the route to the host DMA, a buf_4 behind 200 um
       of met4
   * - scan_out
     - 32 fF
     - As m_axis, with the chip's test multiplexer in place of the repeater

Transition limit and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Transitions are limited to 1.0 ns, 8% of the core period, in both modes. The
SRAM address and mask pins carry a Liberty limit of 0.04 ns that no
sky130_fd_sc_hd cell meets at any load, so sign-off lists them as macro pins
held to this limit (``[[timing.macro_pin]]``), and the flow holds them, with
the chip selects and the write enable, to 0.08 ns through the run-time views.
A buf_4 within 30 um of such a pin gives about 0.06 ns at ss.

Cells and wires are derated by 5% early and late for on-chip variation. The
SRAM macros have only a typical view, so their cells are derated by 10%.

Crossings
~~~~~~~~~

The only crossings are the result FIFO's packet counts and the reset ports,
and in the functional mode the scan chains' lockup latches.
Each is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, and the reason stands above each line in
``crossings.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Path
     - Bound
     - Reason
   * - u_formatter.write_gray to the clk_host synchronizers
     - 6.25 ns
     - A Gray code that steps one bit a packet, at most once in 20 core
       cycles. Half a core cycle keeps the bits' skew far below one step.
   * - u_formatter.u_reader.read_gray to the clk_core synchronizers
     - 6.25 ns
     - As above, at most one step in 10 host cycles
   * - rst_core_n, rst_host_n
     - 12.5 ns
     - Each port is sampled by its own synchronizer, and both low clear the
       synchronizers and the FIFO counters at once. The bound makes that
       clear reach all of them, across the die, within one core cycle.
   * - Scan lockup latches to the next flop
     - 12.5 ns
     - A lockup latch passes shift data from one clock's flop to the other's
       SCD input, which no flop takes while scan_en is low, so these paths
       carry nothing in the functional mode. The bound keeps them short.

In shift the tester holds both reset ports high, so no reset path is timed
there.

Checks of the floorplan and scan
--------------------------------

``flow/check_floorplan.tcl`` reads the placed database and fails on any missed
target:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Held to
   * - Outline
     - Aspect 1.6:1 within 1%, the release 2.0 die of 2,627.52 x 1,642.88 um
       within 5 nm, and its area within the die-area budget read from the
       locked limits
   * - Utilization
     - The requirement's figure, synthesized cells over the die less the
       keep-out, the macros and the halos with the channels, 42% to 48%,
       recomputed and within 0.5% of the floorplan's own free area. All
       placed cells over the rows 68% at most
   * - Areas of the plan
     - The cell area in each area 68% at most of its rows. The figure with
       the padding sites is reported beside it
   * - Keep-out
     - No row, cell, pin or wire in the north-east 0.30 W x 0.25 H, and an
       obstruction over it on every routing layer
   * - Pins
     - Each port on its planned edge, m_axis and the host clock and reset
       below the keep-out, signals on met1 to met4, supplies on met5
   * - Macros
     - The planned orientation, the fewest met4 pins on reserved tracks of
       any offset, no row inside the 5 um halo, each row's macros with one
       top edge and its gaps within 4 um of the plan
   * - Channels
     - No row and no cell in a routing channel outside its row islands
   * - Capture registers
     - Every SRAM read-data pin within 100 um of the register that it feeds,
       through buffers or the register's enable mux of one or two gates
   * - Reserved tracks
     - An obstruction along every reserved met4 track outside the macros, and
       no met4 strap on or beside one
   * - Padding
     - A free site beside every cell with five or more signal pins
   * - Scan
     - Eight chains from scan_in to scan_out, balanced within three flops,
       every flop in one, clk_core flops at both ends, a lockup latch at each
       change of clock, and no chain ending on a synchronizer's first stage
   * - Routing layers
     - Signals on met1 to met4, clock trunks on met3 and met4

On the placement of commit 217f645 at seed 1 (build a1) every target is met:
starting utilization 44.7%, placed utilization 59.7%, the capture registers
within 64.3 um of their dout pins, and no row or cell in a channel. Each test
of the release 2.0 outline was seen to fail on a damaged copy of the placed
database of commit 384b5d2 at seed 1: a die of 2,720 x 1,600 um (aspect,
outline and budget), limits that
cannot be read, u_wkl moved 10 um east (halo, gaps and reserved-track pins), a
cell and a row put into a channel, the channel property deleted, the
synthesized area raised to 450,000 um2, a capture register moved 1,036 um from
its pin, and 186 row pieces deleted east of u_spc1 (placed and starting
utilization).

Equivalence
-----------

The placed netlist, with its scan flops, chains, lockup latches and repair
buffers, is proved equal to the RTL in functional mode: scan_en is held low,
and scan_out, which only the layout drives, is taken off both designs. The
stages of synthesis guide the search.

Results
-------

The figures below are from the clean run of commit 909849e, at ss_100C_1v60 with
ideal clocks, placement parasitics, the scan flops and clock gates in, 5%
derates and the setup uncertainty. The target at this stage is a worst setup
slack no worse than -0.625 ns (5% of the period).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after synthesis
     - 40,583, of which 7,294 registers and 179 clock gates
   * - Worst setup slack, clk_core
     - +1.20 ns (u_seq.u_entry.first_product[35])
   * - Total negative slack
     - 0 ns
   * - Worst setup slack, clk_host
     - +5.18 ns
   * - Maximum-delay paths (crossings) and reset recovery
     - all met, least slack 4.70 ns (Gray count crossings) and 4.47 ns
       (reset recovery in ingress)
   * - Placed utilization
     - 56.8%
   * - Equivalence of the placed netlist with the RTL
     - proved in functional mode

The worst clk_core paths end in the sequencer's entry scaler, from the
fitted-signal drain and from the lane accumulators. Timing-driven global
placement, repair of slew, load and fanout, and repair of the late paths
before legalization reach this.

The early sign-off run on the placed DEF passes its lock, sdc, constrained,
exceptions and placement checks. Not run at this stage: clock tree, routing,
extraction and the sign-off timing that follows them.
