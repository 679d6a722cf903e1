Sign-off with the cross-unit paths ended at flops
================================================

``make signoff THREADS=8`` ran on a clean clone of commit 6b6f94a, with an
empty environment and home, in about 37 minutes. The commit adds to the
layout of commit ad17f79 (run record "Sign-off after the first routability
changes") the result chain's registered capture and shift, the weight unit's
registered multiplier operands and the registered pivot flag. The flow and
its settings are unchanged, with global placement's own repair kept.

::

  SIGNOFF FAIL kyanite_sue (not signed off): 21 passed; failed: parasitics, slack, record;
  open: routing, antenna, drc, lvs, clocks, electrical

Global routing asked 94.63% of the tracks (100.0% horizontal, 89.1%
vertical), the same figures as trial p-f1 at three threads, and detailed
routing stopped after two rounds with 216,355 violations (``DRT-9910``).

Setup and hold now fail, where commit ad17f79 met both. All 13 endpoints
lie in the reciprocal unit, behind one clock net that detours round the
overflow. The buffer ``clkbuf_11_19__f_clk_core`` drives 664 fF at 2.0 ns
of slew, so its leaf registers are clocked 1.6 ns after the mean at ss::

   Startpoint: u_seq.bank_addr0[3]$_DFF_P_
   Endpoint: u_recip.seed_slope[5]$_DFF_P_ (hold, at SCD)
     2  663.9302    1.9994    1.6898    5.2056 ^ clkbuf_11_19__f_clk_core/X (sky130_fd_sc_hd__buf_6)
                                       -1.1273   slack (VIOLATED)

The same net gives the port skew (1.59 ns at u_recip.seed_offset[4]) and
one of the two load misses. It is a route that did not close, not a timing
fault of the RTL, and no ECO ran, because global routing fails its gate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (37a44ee)
     - ad17f79
     - 6b6f94a
   * - Global routing, total
     - 95.1%
     - 95.0%
     - 94.6%
   * - Setup and hold, signed off
     - -5.825 and +0.046 ns
     - +0.226 and +0.061 ns
     - -0.418 and -1.127 ns
   * - Router shorts and checker markers
     - 146,459 and 28,156
     - 106,558 and 32,555
     - 137,284 and 19,412
   * - DRC results
     - 72,963
     - 43,398
     - 37,419
   * - LVS shorts and SRAM-edge faults
     - 296 and 3,195
     - 530 and 4,136
     - 505 and 4,035
   * - Antenna nets
     - 831
     - 881
     - 1,047
   * - Pins over 1 ns of slew at ss, over load
     - 
     - 249 and 1
     - 127 and 2
   * - Register clock pins over 150 ps at tt
     - 
     - 6 (152.6 ps)
     - 8 (200.0 ps)
   * - Manufacturability rules: trunks, reserved met4
     - 134 and 343
     - 151 and 543
     - 58 and 699
   * - Cell area after the ECO stage, synthesized cells
     - 
     - 577,136 um2, 42,437
     - 555,677 um2, 41,400
   * - Static IR drop
     - 0.101%
     - 0.093%
     - 0.093% (1.68 mV, estimate)
   * - Power of the workload
     - 125.5 mW
     - 123.9 mW
     - 122.4 mW (estimate)

Release 1.0's column comes from its release notes, which give no figure for
the empty cells. The route is better than release 1.0's on shorts, checker
markers and DRC results and worse on LVS shorts, SRAM-edge faults and
antenna nets, so it is not better on every routing figure.

The parasitics check failed only because the pending list still held its
row: the route has no open net now. The row was removed, and a row for the
slack was added. The record check failed because setup, hold, the cell area,
the synthesized cells, the routed wire (4.33 m against 4.44 m) and the
endpoints under exceptions (134 against 142) moved. They were renewed with
``signoff run --only slack,exceptions,routing,placement,size,parasitics,record
--record`` on the same build with the new pending list.

The scan shift (8 chains, the longest 958 flops, at three clock skews), the
reset state (30 of 30 controls known) and the SRAM read-data hold (worst
+0.797 ns at ss and +0.894 ns at ff, an estimate from the typical-only
model) pass. The global-route gate and the rule script (757 exceptions, no
padding exception) fail.

Not run: the hand-off views and their checks, and the ECO rounds.
