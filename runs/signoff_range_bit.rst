Sign-off of the fitted-signal range bit
=======================================

Commit e7474b6 sets the range bit of the status when the fitted signal of a
detector saturates, in the fitted phase of either pass and in the residual.
Before it, a full-scale event dark at detectors 30 to 40, under spectra drawn
from seed 1 with the default detector constants, gave word 0 = 0x00850001 on
the RTL and the model, although the fitted signal of detector 6 was clamped
from 138,332 to 131,071 in the residual. lane_drain now registers a flag
beside the fitted signal, the sequencer takes it into the range bit in the
cycles in which the fitted signal of a detector below 48 is used, and the
model's fitted_signal takes the status. The event now gives 0x04850001.

The netlist changed, so the layout was run again from synthesis. ``make
signoff THREADS=8`` ran on a clean clone of commit e7474b6 with an empty
environment and home, in about 35 minutes::

  SIGNOFF FAIL kyanite_sue (not signed off): 27 passed; failed: record; open: antenna, drc;
  not applicable: lock, frozen, rebuilt, levels

Tests
-----

The new bench run fitted_range and the new unit case sequencer_range fail on
the RTL of commit 0254981 and pass on commit e7474b6. Each of their flagged
events owes its range bit to the fitted signal alone, which the case
generators check by running the model once more without that flag.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - RTL of 0254981
     - RTL of e7474b6
   * - fitted_range (bench, 8 lanes)
     - fail, 3 beats in 3 of 7 results
     - pass
   * - sequencer_range at 7 and 9 lanes
     - fail, event 1 word 0 00852111 against 04852111
     - pass at 6, 7, 8, 9 and 10 lanes
   * - fitted_range without the fitted-phase term
     -
     - fail at result 5 (second pass only)
   * - fitted_range without the residual term
     -
     - fail at result 1 (residual only)

The eleven earlier bench runs pass unchanged on commit e7474b6, and their case
files are the same when written again from the mended model.

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0254981
     - e7474b6
   * - Cells at synthesis, cell area placed
     - 41,400, 544,656 um2
     - 41,376, 545,906 um2
   * - Global routing, gcells over capacity, setup
     - 7,290, -0.510 ns
     - 6,609, +0.313 ns
   * - Router violations after routing and each ECO round
     - 0
     - 0 (the third round found nothing to mend)
   * - Setup at ss, hold at ff and ss
     - +0.422, +0.017, +0.134 ns
     - +0.726, +0.098, +0.462 ns
   * - Register clock pin slew at tt, port skew
     - 131.3 ps, 0.250 ns
     - 115.8 ps, 0.111 ns
   * - Wire
     - 4.07 m
     - 3.98 m
   * - DRC
     - 20 npc.2
     - 23 npc.2
   * - Antenna nets
     - 4
     - 1
   * - Clock trunk exceptions, reserved, padding
     - 141, 0, 0
     - 174, 0, 0
   * - SRAM pins over 80 ps
     - 26 of 237
     - 29 of 237
   * - SRAM read-data hold at ff (estimate)
     - +1.019 ns
     - +1.016 ns
   * - IR drop, power (estimates)
     - 0.187%, 122.9 mW
     - 0.123%, 123.2 mW

The record check failed on two figures of commit 0254981::

  fail setup_slack_ns: 0.72599, recorded as 0.42227 (within 0.25)
  fail wire_length_um: 3.9757e+06, recorded as 4.0696e+06 (within 8.14e+04)

A ``--record`` run of the size, slack, power, placement, structure,
constrained, exceptions, parasitics, routing and record checks renewed
``runs/signoff.csv`` from this build.

The one antenna net is a clock net::

  clknet_6_4_0_clk_core on met3 at clkbuf_7_7_0_clk_core/A (ratio 843.59, at most 400.00)

The flow's own check finds it as well, after the route stage and after each
ECO round, and the bridge repair leaves it each time. Every npc.2 result lies
at the west edge of an and2_0 whose neighbour (o21ai_0, o21ai_1, a decap cell
or buf_1) has a nitride poly cut that reaches the shared edge. The cut of
and2_0 stops 0.16 um short of its west edge from mid-height up, which leaves
a gap below the rule's 0.27 um. Neither was changed here, since the change
asked for the range bit alone.

Own checks and CI
-----------------

Scan shift, reset state and SRAM read-data hold pass. The manufacturability
rules and the SRAM pin slew miss as listed in ``signoff/pending``, and the
global-route gate misses its condition. CI on commit c27aa4b failed the
floorplan check's capture-register target on five u_evb read-data pins,
because synthesis of the new netlist builds their hold mux from two gates
and the check followed one. Commit d3d97bf follows two, and CI passed on it
(19 unit runs, 77.5 s with their builds).
