Hand-off views
==============

The views were written and loaded on the routed database of commit 67ae0ea
(``build/flow/14_eco``, with the SPEF of the sixth sign-off run), copied into
a build folder of its own, with the scripts of this branch and 4 threads:
``make views``, ``make views-check``, ``make clock-insertion``,
``make pin-table`` and ``make views-check-faults``.

Abstract
--------

Before, the abstract blocked every used layer over the whole die, met5 and
the keep-out included, so the chip could not route over the reserved tracks
nor place the PLL. The obstructions are now written from the database:
li1 to met4 are blocked over the die less the keep-out, the met4 strips of the
652 reserved tracks (0.90 um, a minimum wire and its spacing on each side) are
left open outside the macro outlines, every piece of block metal that lies in
those open areas is obstructed where it lies, and the signal pins are cut out
with their layer's spacing. met5 carries only the VPWR and VGND straps as
pins. The abstract check lays the abstract over the GDS::

   abstract check: outline: pass, 2399.36 x 1501.44 um
   abstract check: pins: pass, 126 pins by name and shape
   abstract check: obstructions cover the layout: pass
   abstract check: met5 holds only the supply pins: pass, 109 strap shapes
   abstract check: keep-out empty on every layer: FAIL
   abstract check:   met4: layout metal in the keep-out, 410.399 um2
   abstract check: reserved met4 tracks free: FAIL
   abstract check:   1051 obstructions on 233 of 652 reserved tracks, 789.1 um of track length

Both failures are the layout's, not the abstract's. 21 nets of the unclosed
route run met4 up to 70 um into the keep-out from the south, which the
routing obstruction of the floorplan did not stop, and the route leaves met4
in the strips of 233 tracks (490 pieces on the 0.30 um footprints, which the
rule script counts as 1,022 exceptions). The README's keep-out row, which
reads "no wire in the routed picture", does not hold for met4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Abstract
     - Before
     - After
   * - met4 over the reserved tracks
     - blocked everywhere
     - open on 419 tracks, blocked only where block metal lies
   * - Keep-out
     - blocked on every layer
     - open but for the 410 um2 of met4 in it
   * - met5
     - blocked over the die
     - supply straps only
   * - Drawn metal not shown by the abstract
     - none
     - none

Timing views
------------

The layout timing reads the final DEF with the hand-off SPEF and SDC of each
mode and corner. Its worst slacks equal the sign-off's in every mode and
corner (setup +0.1135 ns at ss, hold +0.0206 ns at ff), so the SPEF and SDC
views hold. The timing models do not reproduce the port timing. Read in a
top around the block's cell, with the hand-off SDC taken at the boundary,
every port group at ss_100C_1v60 in func is better on the model than on the
layout:

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 20 24

   * - Group, side
     - Layout
     - Model, derated layout
     - Layout without derates
     - Model, underated
   * - s_axis in, setup
     - 3.444
     - 3.794
     - 4.084
     - 4.052
   * - s_axis in, hold
     - 0.460
     - 0.775
     - 1.000
     - 1.033
   * - s_axis_tready, setup
     - 5.151
     - 5.362
     - 5.245
     - 5.104
   * - scan_out, hold
     - 1.731
     - 2.266
     - 1.825
     - 2.008
   * - resets, max delay
     - 4.602
     - 5.603
     - 4.991
     - 5.603

A model written in a session without the derates came out identical to the
hand-off model, so the model writer leaves the 5% derates out. Without the
derates on the layout as well, the s_axis and scan inputs agree within
0.035 ns, m_axis_tready is 0.10 ns off at ss, the clock-to-output arcs are
0.06 to 0.30 ns longer than the layout's paths and the reset arcs 0.24 to
0.61 ns off. The cause of the output difference was
not found. The models hold func mode only. The check fails at every corner in
both modes, and stays in until the models are corrected.

Netlist and clocks
------------------

The hand-off netlist is proved equal to the RTL by the flow's equivalence
script (EQUIVALENT, exit 0). The insertion delay at the port registers is
5.094 ns on clk_core and 0.933 ns on clk_host at ss, with 0.027 and 0.089 ns
of skew between them; the integration document has the table.

Damaged views
-------------

``make views-check-faults`` plants an obstruction on a reserved track in a
stretch that the layout leaves free, moves s_axis_tvalid by one row, makes
its setup arc 1 ns longer at every corner and turns one AND gate into an OR.
Each check failed on its copy and named the damage (the netlist check with
the verdict "not equivalent", in tools/log_excerpts.rst)::

   abstract check:   1052 obstructions on 234 of 652 reserved tracks, 799.1 um of track length
   abstract check: pins: FAIL, 126 pins by name and shape
   abstract check:   met3: pin shapes differ over 0.300 um2
   s_axis_in      max      4.0838     3.0522  -1.0316 OFF     (plain comparison at ss)
   faults: 0 of 4 damaged views passed their check

The planted obstruction is listed in the report among the 1,052, one more
than on the undamaged abstract. The longer arc moves the s_axis group from
within tolerance to 1.0 ns off at every corner.

Not checked
-----------

The abstract was not read by a chip router, and no top was routed against
it. The abstract check took about 7 minutes a run on a loaded machine, against
17 seconds alone. The tt models were compared but the sign-off record holds no tt figure.
The views describe an unclosed route with shorts, and every figure of an SRAM
path is an estimate.
