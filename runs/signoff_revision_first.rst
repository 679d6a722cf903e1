Sign-off after the first routability changes
============================================

``make -k THREADS=8 signoff`` ran on a clean clone of commit ad17f79, which
holds the routability revision's changes so far: cell names by unit from
synthesis, each lane's operand selected at the source, and the sequencer's
decodes formed a cycle ahead. The flow is otherwise that of release 1.0, with
global placement's own repair kept. The run took about 30 minutes.

::

  SIGNOFF FAIL kyanite_sue (not signed off): 21 passed; failed: parasitics, slack, record;
  open: routing, antenna, drc, lvs, clocks, electrical

Setup and hold now pass at every corner and mode with extracted parasitics
(setup +0.226 ns, hold +0.061 ns), so the check failed only because the
pending list still held the setup row of commit 75e1d3e, which the sign-off
asks to remove. The row is gone. The record check failed because the routed
wire (4.44 m against 4.32 m) and the endpoints under exceptions (142 against
138) moved with the RTL. Both figures were renewed by ``signoff run
--only exceptions,routing --record`` on the same build, and with the new
pending list ``--only slack,parasitics,electrical,clocks,record`` gives slack
and record PASS. The parasitics check is new among the misses: the router
left two nets open on the unclosed route (net10563 into u_evb and one net of
the sequencer), and they have no full parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 75e1d3e (release 1.0's layout)
     - ad17f79
   * - Global routing, total
     - 95.1%
     - 95.0%
   * - Setup at ss, signed off
     - -0.014 ns, 1 endpoint
     - +0.226 ns
   * - Hold, signed off
     - +0.053 ns
     - +0.061 ns
   * - Router shorts and checker markers
     - 123,518 and 33,296
     - 106,558 and 32,555, 2 opens
   * - DRC results
     - 35,360
     - 43,398
   * - LVS shorts and SRAM-edge faults
     - 503 and 3,261
     - 530 and 4,136
   * - Antenna nets
     - 882
     - 881
   * - Pins over 1 ns of slew at ss, over load
     - 46 and 4
     - 249 and 1
   * - Register clock pins over 150 ps at tt
     - 1 (155.0 ps)
     - 6 (152.6 ps)
   * - Manufacturability rules: trunks, reserved met4
     - 45 and 521
     - 151 and 543
   * - Static IR drop
     - 0.103%
     - 0.093% (1.67 mV, estimate)
   * - Power of the workload
     - 124.3 mW
     - 123.9 mW (estimate)

The layout does not close for the same cause as before: global routing
overflows on met1 and met2, and detailed routing stopped with 194,084
violations after two rounds (``DRT-9910``). The slew and DRC figures are
worse on this route because the detours round the overflow fall elsewhere;
neither was worked on. The scan shift (8 chains of 957 flops, three clock
skews), the reset state (30 of 30 controls known) and the SRAM read-data
hold (worst +0.792 ns at ss and +0.901 ns at ff, an estimate from the
typical-only model) pass. The global-route gate and the rule script fail.

Not run: the hand-off views and their checks, and the ECO rounds, which pass
over a layout whose global routing fails its gate.
