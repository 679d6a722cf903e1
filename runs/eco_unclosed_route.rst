ECO rounds on an unclosed route
===============================

The three ECO rounds size drivers and repair slew, load, setup and hold on
the extracted wires, then route the nets that they touched again. On a layout
whose global routing overflows, those nets are routed round the overflow,
and each round's detours break more than the round mends. In release 1.0
(run record "Release 1.0 sign-off", commit 37a44ee) the flow's own reading of
setup at ss went from -0.02 ns before the first round to -3.00 and -5.37 ns
before the second and third, and the sign-off read -5.825 ns on 20 endpoints
of the reciprocal unit. The slew and load misses of the sign-off sat on the
rounds' own repeaters.

Measurement
-----------

``signoff run --only slack,electrical`` was run on the release build with
the layout before the ECO rounds (``11_final``) in place of the final one,
in a copy of the build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, sign-off at ss unless named
     - After three ECO rounds (release 1.0)
     - Before the ECO rounds
   * - Setup, func
     - -5.825 ns, 20 endpoints, -44.41 ns in all
     - -0.014 ns, 1 endpoint (u_recip.normal_op to u_recip.seed_offset[9])
   * - Hold, worst of every corner
     - +0.046 ns
     - +0.053 ns
   * - Pins over 1 ns of slew, func
     - 96
     - 46
   * - Pins over their load limit, func
     - 17
     - 4

Without any round, one register clock pin read 155 ps of slew at tt
(u_mac_array.lanes[1].u_lane.accumulate), against the specification's
150 ps, where the release's first clock round had sized its driver up. That
was seen in a ``make signoff`` of a copy of the release build with every
round passed over, stopped once slack, electrical and clocks had reported
(antenna 882 nets in place of 831).

A round that sizes only the clock drivers was tried next, on another copy of
the release build. It sized one driver and removed the wires of two nets,
but its detailed routing worked the whole layout again, as every round does:
the router's count rose from 158,400 to 502,696 over its passes and ended
at 407,089 violations with 120 opens, where the detailed routing of the
flow had left 194,052. The flow's reading of setup at ss went from -0.02 to
-1.01 ns. The trial was stopped there.

Change
------

An ECO round now reads the global-route gate's verdict and passes the layout
on unchanged when the gate failed (commit fdc72f9). On a layout whose global
routing passes the gate the rounds run in full, to fix the last violations.
The gate file is an input of each round, so a change of the verdict runs the
rounds again. The one clock pin over its slew limit is left with the route
that does not close.

Sign-off with the change
------------------------

``make -k signoff`` of commit fdc72f9 ran on a copy of the release's build
folder, so that stages 1 to 11 stood as release 1.0 built them and only the
ECO rounds, the GDS and the sign-off ran again. Every round reported::

   eco: skipped, since global routing failed its gate

.. code-block:: text

   SIGNOFF FAIL kyanite_sue (not signed off): 23 passed; failed: clocks; open:
   routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen,
   rebuilt, levels

The lock check did not apply because the copy had no locked limits beside it
(the limits file of the checkout is the locked one). Its record check passed
only because a second sign-off run, ``--only size,bench,slack,clocks,power,
ir,goals,sdc,constrained,exceptions,parasitics,routing,record --record``,
started while it ran and had already written this layout's figures into
``runs/signoff.csv``, which is committed with this record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (three ECO rounds)
     - fdc72f9 (rounds passed over)
   * - Setup, func, ss
     - -5.825 ns, 20 endpoints
     - -0.014 ns, 1 endpoint
   * - Hold, worst corner
     - +0.046 ns
     - +0.053 ns
   * - Clock pin slew at tt
     - 148.6 ps
     - 155.0 ps, 1 pin over 150 ps
   * - Port skew at ss
     - 0.30 ns
     - 0.21 ns
   * - Slew over 1 ns, load over limit, func at ss
     - 96, 17
     - 46, 4
   * - Routing: shorts, checker markers
     - 146,459, 28,156
     - 123,518, 33,296
   * - DRC results
     - 72,963
     - 35,360 (m3.2 13,550, m1.2 9,014, m4.2 6,384, m2.2 5,453)
   * - LVS: shorts, SRAM-edge wire faults
     - 296, 3,195
     - 503, 3,261
   * - Antenna nets
     - 831
     - 882
   * - Manufacturability rules: clock trunk, reserved track, padding
     - 134, 343, 0
     - 45, 521, 0
   * - Power, IR drop (estimates)
     - 125.5 mW, 0.101%
     - 124.3 mW, 0.103%

The layout as detailed routing left it is closer to closure on timing, slew,
load, DRC and the clock trunk layers. It is worse on the router's markers,
LVS shorts, antennas and the reserved tracks, which the release's ECO rounds
had partly rerouted, and on one clock pin's slew. None of these is closed by
the rounds on a route that overflows.



Not checked
-----------

The slew and load misses left before the ECO rounds (46 and 4 pins, most of
them on hold buffers such as hold44702 and hold44923 and on
load_slew39161) were not traced to their nets; they stand in the pending
list with the route that does not close.
