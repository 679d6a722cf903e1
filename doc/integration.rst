Integration
===========

KYANITE-SUE is one flat hard block of 2,399.36 x 1,501.44 um with nine SRAM
macros inside. It sits beside the pulse processor, which feeds it events on
the west edge, and sends results to the host DMA from its east edge. The chip's
ADC-clock PLL takes the block's north-east corner. This document gives what
you need to place, connect, power, clock and test the block. The ports and
packet formats are specified in the interface document, and the block's own
plan in the specification.

The figures below come from release 1.0, the routed database of commit
37a44ee, built, signed off and handed off by one run on a clean checkout (run
record "Release 1.0 sign-off"). That database is not signed off. You renew
every figure on a later build with:

.. code-block:: sh

   make views views-check clock-insertion pin-table

Hand-off views
--------------

``make views`` writes the views into ``build/handoff``. ``make views-check``
loads each of them as you would and judges it against the layout.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - File
     - Content
     - Loading check on 37a44ee
   * - ``kyanite_sue.gds``
     - The routed layout with the cells' and SRAMs' layouts
     - Read as the reference of the abstract check
   * - ``kyanite_sue.lef``
     - Abstract: outline, pins, obstructions on li1 to met4, supply pins on
       met5
     - Outline, pins and cover of every drawn shape pass; keep-out and
       reserved tracks fail (see below)
   * - ``kyanite_sue_CORNER.lib``
     - Timing model of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, func mode
     - Fails: see `Timing models`_
   * - ``kyanite_sue_CORNER.spef``
     - Parasitics of the same corners (max, nominal and min rules)
     - Read by the layout timing, which gives the sign-off figures exactly
   * - ``kyanite_sue_func.sdc``, ``kyanite_sue_shift.sdc``
     - Constraints of each mode, written flat for the final netlist
     - Read with the netlist and SPEF, and at the boundary of the model
   * - ``kyanite_sue.v``
     - Final netlist with scan chains and lockup latches
     - Proved equal to the RTL in func mode
   * - ``kyanite_sue_manufacturability.rpt``
     - Every exception to the three manufacturability rules
     - 477 exceptions (134 clock trunk, 0 padding, 343 reserved track)

Outline and placement
---------------------

The outline is the full rectangle of 2,399.36 x 1,501.44 um, with the origin at
the south-west corner. Place the block in R0 or MX, so that its met4 stays
vertical under your horizontal met5. Put its origin on your met4 track grid
(x = 0.46 + 0.92 k um) and on your row grid, so that the reserved tracks below
are tracks of yours. In MY or R180 the reserved tracks move to index 0 mod 4 of
the grid (x = 0.46 + 3.68 m um from the block's new west edge).

Keep-out
~~~~~~~~

The keep-out is the block's north-east corner, 719.90 x 375.36 um, from
(1,679.46, 1,126.08) to (2,399.36, 1,501.44). That is 0.30 of the width and 0.25
of the height, each rounded up to whole sites (0.46 um) and rows (2.72 um). It
protects the PLL's jitter from the block's switching. The block places no
cells, rows, fill, power straps or pins there, and its abstract shows no
obstruction there on any layer, so that you can place the PLL and route its
nets into the corner from the north and east. The LEF outline cannot be
notched, so your placer sees the PLL overlap the block's outline. Place the
PLL as a fixed instance and let the overlap stand there.

On 37a44ee the keep-out is not clean. The unclosed route leaves 3.4 um2 of
met4 in it. The abstract shows each of these pieces as an obstruction, so your
router will not short to them, but the keep-out check fails until the route
closes.

Reserved met4 tracks
~~~~~~~~~~~~~~~~~~~~

Every fourth met4 track is left free for your nets across the block. The met4
tracks lie at x = 0.46 + 0.92 k um from the block's west edge, and the
reserved ones are those with k mod 4 = 3, at x = 3.22 + 3.68 m um, 652 tracks
in all. Outside the macro outlines the abstract leaves a strip of 0.90 um
free around each of them, which holds a wire of the minimum met4 width
(0.30 um) centred on the track with its 0.30 um spacing on both sides. Inside
a macro outline the macro's own met4 may cross the track, so a net of yours on
a reserved track must not pass over a macro. The macro outlines are the
abstract's met4 obstructions of the three macro rows.

On 37a44ee the strips are not all free. The unclosed route leaves met4 within
the strips of 132 of the 652 tracks (380 pieces over 158 um of track, 164 of
them on the 0.30 um footprint itself; the rule script counts 343
exceptions). The abstract obstructs each piece where it lies, so your router
sees them. A reserved track is usable wherever the abstract shows no
obstruction on it.

Pins
----

Signal pins are on met3 at the west and east edges, 1.00 x 0.30 um, four met3
tracks (2.72 um) apart. The supply pins are the met5 straps. The tables are
written by ``checks/pin_table.py`` from the abstract (``make pin-table``).
The sides and layers are fixed. The positions along each edge follow the
floorplan's bands and can still move until the route closes: the east group
moved 251 um south with the three-row floorplan.

.. pin-table-begin
.. Written by checks/pin_table.py from the abstract of the build of 37a44ee.

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 8 7 20 12 14

   * - Pins
     - Direction
     - Edge
     - Layer
     - Count
     - Centres along the edge (um)
     - Pitch (um)
     - Shape (um)
   * - m_axis_tdata[63:0]
     - output
     - east
     - met3
     - 64
     - 398.14 to 569.50
     - 2.72
     - 1.00 x 0.30
   * - m_axis_tvalid
     - output
     - east
     - met3
     - 1
     - 395.42
     - 
     - 1.00 x 0.30
   * - m_axis_tlast
     - output
     - east
     - met3
     - 1
     - 392.70
     - 
     - 1.00 x 0.30
   * - m_axis_tready
     - input
     - east
     - met3
     - 1
     - 389.98
     - 
     - 1.00 x 0.30
   * - clk_host
     - input
     - east
     - met3
     - 1
     - 387.26
     - 
     - 1.00 x 0.30
   * - rst_host_n
     - input
     - east
     - met3
     - 1
     - 384.54
     - 
     - 1.00 x 0.30
   * - scan_out[7:0]
     - output
     - west
     - met3
     - 8
     - 602.82 to 1418.82
     - 116.28 to 116.96
     - 1.00 x 0.30
   * - scan_in[7:0]
     - input
     - west
     - met3
     - 8
     - 600.10 to 1416.10
     - 116.28 to 116.96
     - 1.00 x 0.30
   * - scan_mode
     - input
     - west
     - met3
     - 1
     - 991.78
     - 
     - 1.00 x 0.30
   * - rst_core_n
     - input
     - west
     - met3
     - 1
     - 989.06
     - 
     - 1.00 x 0.30
   * - clk_core
     - input
     - west
     - met3
     - 1
     - 986.34
     - 
     - 1.00 x 0.30
   * - scan_en
     - input
     - west
     - met3
     - 1
     - 983.62
     - 
     - 1.00 x 0.30
   * - s_axis_tdata[31:0]
     - input
     - west
     - met3
     - 32
     - 438.94 to 523.26
     - 2.72
     - 1.00 x 0.30
   * - s_axis_tvalid
     - input
     - west
     - met3
     - 1
     - 436.22
     - 
     - 1.00 x 0.30
   * - s_axis_tlast
     - input
     - west
     - met3
     - 1
     - 433.50
     - 
     - 1.00 x 0.30
   * - s_axis_tready
     - output
     - west
     - met3
     - 1
     - 430.78
     - 
     - 1.00 x 0.30

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 22 24 24

   * - Supply
     - Layer
     - Straps
     - Centres (um)
     - Pitch (um)
     - Extent in x (um)
   * - VPWR
     - met5
     - 55
     - 19.84 to 1488.64
     - 27.20
     - 5.52 to 1677.86; 5.52 to 2393.84
   * - VGND
     - met5
     - 55
     - 6.24 to 1475.04
     - 27.20
     - 5.52 to 1677.86; 5.52 to 2393.84

.. pin-table-end

Power
-----

The block has one supply, VPWR, and one ground, VGND, at 1.8 V nominal. Its
supply pins are its met5 straps, 1.6 um wide and horizontal, VPWR and VGND
alternating 13.6 um apart, so each repeats every 27.2 um. They run from
x = 5.52 um to the east edge of the core, and the rows under the keep-out stop
at x = 1,677.86 um. met5 carries nothing else of the block. Join your met5
grid to the straps where they end at the block's west and east edges, or run
yours on the same pitch across the block. The SRAMs take their supply from the
same straps.

The specification limits the static IR drop that a cell in the block sees to
3% a rail, which is 48 mV at the slow corner's 1.60 V. The drop of your grid up
to the block's met5 pins adds to the block's own, so the limit is shared
between the two levels. The block's grid is designed for half of it, 1.5% or
24 mV from its met5 pins, with each SRAM counted at 5 mW. Your grid has the
other 24 mV, from the chip's supply to those pins, at the block's power of the
workload run (125 mW, about 78 mA at 1.60 V).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Value
     - Produced by
   * - Block power in the workload run
     - 125.5 mW, of which 80.4 mW in the SRAMs (estimate)
     - sign-off power, 37a44ee
   * - Block IR drop from the met5 pins, worst rail
     - 0.101% (1.81 mV) of 1.8 V (estimate)
     - sign-off ir, 37a44ee
   * - Block's share of the limit
     - 24 mV a rail (1.5% of 1.60 V)
     - specification, section "Power grid"
   * - Your grid's share, chip supply to the block's met5 pins
     - 24 mV a rail (1.5% of 1.60 V)
     - specification, section "Power grid"

Hold your grid to its 24 mV whatever the block measures. The block's sign-off
limit is still the whole 3% a rail, so the block's 24 mV is its design figure
and is not yet enforced by sign-off. The 0.101% above was measured on the present grid of 15 met4 strap pairs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - func
     - shift
     - Notes
   * - clk_core
     - 12.5 ns
     - 40 ns
     - From the chip's 80 MHz clock, four times the detector ADC clock
   * - clk_host
     - 20 ns
     - 40 ns
     - Asynchronous to clk_core. The block makes no assumption on the phase
       or frequency relation.

The block takes no divided or generated clock and forwards none. Every
crossing between the two clocks is inside the block. Drive each clock pin from
a sky130_fd_sc_hd__clkbuf_8 or stronger.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The block's own trees are built. ``make clock-insertion`` measures, on the
final layout with its extracted wires and the func constraints, the clock
arrival at every register clock pin from the clock port, each pin taken
midway between its early and late arrival (5% on-chip variation). The port
registers are those behind s_axis_tdata, s_axis_tvalid and s_axis_tlast and
ahead of s_axis_tready on clk_core, and those ahead of the m_axis outputs and
behind m_axis_tready on clk_host. Clock gates and SRAMs are not counted.

.. clock-table-begin
.. Figures of make clock-insertion on the routed database of 37a44ee (release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 9 12 20 15

   * - Corner
     - Clock
     - Registers
     - Pins
     - Mean (ns)
     - Least to greatest (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - clk_core
     - every register
     - 7,509
     - 5.347
     - 1.918 to 6.334
     - 4.415
   * - ss_100C_1v60
     - clk_core
     - s_axis
     - 37
     - 5.069
     - 5.045 to 5.089
     - 0.044
   * - ss_100C_1v60
     - clk_host
     - every register
     - 150
     - 1.579
     - 1.451 to 5.229
     - 3.778
   * - ss_100C_1v60
     - clk_host
     - m_axis
     - 99
     - 1.551
     - 1.514 to 1.580
     - 0.066
   * - ff_n40C_1v95
     - clk_core
     - every register
     - 7,509
     - 1.895
     - 0.722 to 2.222
     - 1.499
   * - ff_n40C_1v95
     - clk_core
     - s_axis
     - 37
     - 1.812
     - 1.802 to 1.818
     - 0.016
   * - ff_n40C_1v95
     - clk_host
     - every register
     - 150
     - 0.590
     - 0.539 to 1.841
     - 1.301
   * - ff_n40C_1v95
     - clk_host
     - m_axis
     - 99
     - 0.580
     - 0.567 to 0.591
     - 0.024

The port registers of each interface lie within 0.07 ns of each other, so
their mean is the insertion delay that the port budgets count from. Over every
register the spread is several nanoseconds, and the registers at its ends
were not identified in this run. The sign-off's clock check takes 49 port
registers on clk_core, where this script takes 37, and reads their mean at
5.346 ns at ss, close to the mean over every register here (5.347 ns) and
not to the s_axis registers' 5.069 ns. On clk_host it reads 1.553 ns, 2 ps
from the m_axis registers' mean here. The clk_core difference was not
traced, so allow 0.28 ns of uncertainty on the s_axis figure when you
budget the inputs.
.. clock-table-end

Port budgets, drivers and loads
-------------------------------

Port delays count from the mean clock arrival at the block's registers, which
is the insertion delay above. Balance your tree so that each clock reaches the
block's pin earlier than your own registers by that insertion delay, or take
it into your budgets. Every output leaves the block from a register, and every
input is taken into a register without logic shared between ports.
Transitions at the ports must stay within 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 9 12 16 20 17

   * - Ports
     - Edge
     - Clock
     - Budget outside
     - Driver or load assumed
     - Layout slack, ss and ff (ns)
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast
     - west
     - clk_core
     - 5.0 ns input delay
     - sky130_fd_sc_hd__buf_4
     - setup 1.241, hold 0.371
   * - s_axis_tready
     - west
     - clk_core
     - 5.0 ns output delay
     - 17 fF
     - setup 5.741, hold 0.314
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - east
     - clk_host
     - 10.0 ns output delay
     - 32 fF
     - setup 6.862, hold 0.351
   * - m_axis_tready
     - east
     - clk_host
     - 10.0 ns input delay
     - sky130_fd_sc_hd__buf_4
     - setup 4.772, hold 0.293
   * - scan_in, scan_out
     - west
     - clk_core in shift
     - 16.0 ns each way
     - buf_4, 32 fF
     - shift: setup 19.017, hold 0.258
   * - rst_core_n, rst_host_n
     - west, east
     - none
     - 12.5 ns to every flop they clear
     - sky130_fd_sc_hd__buf_4
     - 4.155
   * - scan_en, scan_mode
     - west
     - none
     - constant in each mode
     - sky130_fd_sc_hd__buf_4
     -
   * - clk_core, clk_host
     - west, east
     -
     -
     - sky130_fd_sc_hd__clkbuf_8
     -

The setup slack is the worst at ss_100C_1v60 and the hold slack the worst at
ff_n40C_1v95, both in func unless named, from ``make views-check`` on the
layout with the hand-off SPEF and SDC. The budgets assume a pulse processor
that launches s_axis from a register within 5.0 ns of its clock edge and
captures s_axis_tready with at least 5.0 ns of the cycle, and a host DMA
across the die that has half of each 20 ns cycle in each direction. The
specification derives each budget.

Timing models
~~~~~~~~~~~~~

The Liberty view of each corner is a timing model of the block in func mode.
Its timing of the whole block agrees with the sign-off: the layout timing of
``make views-check`` reproduces the sign-off's worst setup slack (-5.825 ns
at ss) and worst hold slack (+0.046 ns at ff) in both modes. The model
itself does not reproduce the port timing, and you should not close the
chip's boundary paths on it alone:

- The model carries no on-chip variation. The model writer leaves out the
  5% derates, so at ss in func every port group's slack on the model is 0.11
  to 0.47 ns better than on the layout, and the reset ports' 1.78 ns better.
- Without the derates on either side, the port groups still differ by up to
  0.13 ns at ss in both directions (s_axis inputs 0.13 ns pessimistic for
  setup and 0.13 ns optimistic for hold), and the reset arcs by 1.37 ns.

Until the models are corrected, time the boundary flat. Read the final netlist
with the SPEF of the corner and the SDC of the mode, which name the block's
registers as the reference of every port budget. In a top of your own, take
from the SDC only what names ports, and add the layout's clock arrival at the
named reference register to each port delay (late for max, early for min), as
``checks/timing_model.tcl`` does.

Resets
------

Drive rst_core_n and rst_host_n from any source. The block synchronizes each
one into its own domain with two flops, so a reset of one domain alone
asserts and releases on that domain's clock edges. The interface document
gives the full rules and the timing of each reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - rst_core_n alone
     - The core domain returns to its reset state. Queued events, the event in
       progress and the result being written are lost. The spectra, the
       factors, the gain and noise registers and every published result are
       kept, and the host side goes on sending. s_axis_tready is low from the
       second clk_core edge after the port falls until the third edge after it
       rises, and the first word is taken at the fourth. A configuration
       packet that the reset interrupts must be sent again.
   * - rst_host_n alone
     - m_axis_tvalid is low while the host side is in reset. Results in the
       FIFO are kept, and the result being sent is sent again from its first
       beat. The core side goes on and stalls only when the FIFO is full. The
       first beat can be taken at the eighth clk_host edge after the port
       rises.
   * - Both together
     - Both domains are reset at once, without a clock edge, and the result
       FIFO is emptied. SRAM contents and the gain and noise registers are
       kept. Hold both ports low together for at least one clk_host period
       (20 ns), and do so at power-up, because only both together clear the
       FIFO's packet counters.

No port takes a transfer while the logic behind it is in reset. Inside the
block each reset port reaches every flop that it clears within 12.5 ns, which
is the only timing that the block asks of the reset ports.

Test
----

Every flip-flop of the block is a scan flop. The block has 8 scan chains of
954 or 955 flops (7,633 in all, release 1.0), from scan_in[i] to scan_out[i],
each starting and ending on a clk_core flop, with 6 lockup latches where
chains 0, 1 and 2 change clock. The clock gates open in shift. With scan_mode high each
internal reset follows its reset port, so the tester controls it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_mode
     - scan_en
     - Clocks and resets
   * - func
     - 0
     - 0
     - clk_core 12.5 ns, clk_host 20 ns
   * - shift
     - 1
     - 1
     - Both clocks 40 ns from the tester, in phase. Both reset ports held high.

The scan ports have 16 ns each way in shift for your pads and wires. The
Liberty views hold func mode only, so time shift on the netlist with the
shift SDC.

Estimates
---------

The SRAM macros have a typical view only, which serves every corner with a
10% derate. These figures rest on it and are estimates: the power and IR drop
above (each SRAM counted at 5 mW for IR), every timing figure of a path that
starts or ends at an SRAM, and the SRAM clock pins' share of the tree's
load. The block's worst setup slack of release 1.0 lies in the reciprocal unit
and does not rest on them. The port paths themselves
start and end at registers and the ports, so the port slacks above do not
rest on the SRAM views.
