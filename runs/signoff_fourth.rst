Fourth full sign-off
====================

``make signoff`` ran on a fresh clone of commit 8e52e9f, with an empty build
folder. Against the third run (909849e), detailed routing now holds the clock
trunks to met3 and met4 (run record "Clock trunk layers"). Placement and
global routing are the same as in the third run.

::

   SIGNOFF OPEN kyanite_sue (not signed off): 24 passed; open: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels
   own checks: 3 passed, 1 failed

Every failing check is on the pending list, so the verdict is OPEN, not
PASS. The record check passed against the figures of the third run. Passed:
lock, design, size, bench, gatesim, coverage (99.6% of lines, 98.7% of
branches), mutants (27 of 30 and 18 of 20), structure, crossings, equiv, rtl,
grid, placement, macros, power, ir, parasitics, corners, sdc, constrained,
exceptions, goals (4,060 cycles an event), faults (6 of 6) and record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (909849e)
     - This run (8e52e9f)
   * - Rules: clock trunk exceptions
     - 4,258 on 435 nets
     - 143 on 16 nets, none over 0.55 um
   * - Rules: reserved met4 tracks, padding
     - 1,068, 0
     - 1,060, 0
   * - Detailed router, violations left
     - 294,088
     - 294,262
   * - Router's checker, markers and shorts
     - 32,775 and 183,267
     - 32,691 and 183,518
   * - DRC results
     - 49,475
     - 49,622
   * - Antenna nets
     - 1,028
     - 976
   * - LVS shorts
     - 355
     - 359
   * - Setup, func, ss
     - -0.031 ns, 1 endpoint
     - -0.004 ns, 1 endpoint
   * - Hold, worst of all corners
     - +0.061 ns
     - +0.047 ns
   * - Clock pin slew at tt
     - 188.2 ps, 23 pins
     - 172.8 ps, 20 pins
   * - Port skew, clock latency of clk_core at ss
     - 0.30 ns, 4.73 ns
     - 0.17 ns, 4.84 ns
   * - Cell area, wire
     - 571,921 um2, 4.90 m
     - 571,921 um2, 4.90 m
   * - Power of the workload
     - 123.7 mW
     - 123.8 mW (80.5 mW in the SRAMs, estimate)
   * - IR drop
     - 0.047%
     - 0.047% (0.84 mV)
   * - SRAM read hold, ss and ff
     - +0.956, +0.901 ns
     - +0.956, +0.901 ns (estimate)

Timing
------

With extracted wires, 5% OCV and the uncertainties:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, ss_100C_1v60
     - -0.004
     - u_seq.fitted_detector[2] to u_weight.gain_product[29]
     - +0.335
     - u_seq.bank_din0[181] to u_wkn din0[21]
   * - func, tt_025C_1v80
     - +3.255
     - u_fac0 dout0[16] to its capture register
     - +0.110
     - u_weight.rows[32].noise_value[15] to rows[36].noise_value[2] (SCD)
   * - func, ff_n40C_1v95
     - +4.052
     - u_fac0 dout1[30] to its capture register
     - +0.047
     - as at tt
   * - shift, ss_100C_1v60
     - +13.078
     - scan_lockup_4_4 to u_rbf.read1_pending (SCD)
     - +0.335
     - as in func
   * - shift, tt_025C_1v80
     - +15.759
     - as at ss
     - +0.110
     - as in func
   * - shift, ff_n40C_1v95
     - +16.864
     - as at ss
     - +0.047
     - as in func

Routing and other failures
--------------------------

The detailed router again stopped after its first start with 294,262
violations. The router's checker counted 32,691 markers (met3 spacing 7,363,
met4 shorts 6,098, met1 spacing 4,475) and 183,518 shorts, and the rule deck
49,622 results (m3.2 20,006, m1.2 10,966, m4.2 8,780, m2.2 6,880). The
electrical check finds 154 pins over 1 ns of slew at ss, the worst
u_fac0 din0[2] at 4.169 ns, and the hold buffer hold75335 driving 170.0 fF
against 81.5 fF. ``make views`` again writes no Liberty or SPEF, since
extraction refuses the shorted layout (33,532 faults).

Own checks
----------

The manufacturability rules fail on 143 clock trunk exceptions (short met1 and
met2 pieces on 16 nets, none over 0.55 um) and 1,060 met4 shapes on reserved
tracks; padding holds with 0 exceptions on 18,166 cells. The SRAM read hold
(+0.956 ns at ss, +0.901 ns at ff, placement parasitics, an estimate), the
scan shift (8 of 8 chains at each of three skews) and the reset state (30 of
30 controls) pass.
