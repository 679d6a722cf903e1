Third full sign-off
===================

``make signoff`` ran on a fresh clone of commit 909849e, with an empty build
folder. It built every stage to the GDS, ran ``signoff run
signoff/kyanite_sue.toml`` and then the own checks. Against the second run,
the layout now places without the placer's room for routes and with the north
row lined up with the other rows' channels (run record "Global routing in the
macro channels").

::

   SIGNOFF FAIL kyanite_sue (not signed off): 23 passed; failed: record;
   open: routing, antenna, drc, lvs, slack, clocks, electrical; not
   applicable: frozen, rebuilt, levels
   own checks: 3 passed, 1 failed

Every open check stands in ``signoff/pending``. The record check failed
because the figures moved from those of the second run (setup slack from
-1.318 to -0.031 ns, wire from 5.96 to 4.90 m, cell area from 598,831 to
571,921 um2, power from 127.8 to 123.7 mW, excepted endpoints from 130 to
138). ``signoff run --record`` on the same clone then wrote the new figures to
``runs/signoff.csv``.

Passed: lock, design, size, bench, gatesim, coverage (99.6% of lines, 98.7%
of branches), mutants (27 of 30 and 18 of 20), structure, crossings, equiv,
rtl, grid, placement, macros, power, ir, parasitics, corners, sdc,
constrained, exceptions, goals (4,060 cycles an event) and faults (6 of 6).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (56b74df)
     - This run (909849e)
   * - Global routing, usage of met1 to met4
     - 137.2%
     - 116.7%
   * - Setup slack on the global routes after repair
     - -1.85 ns
     - -0.75 ns
   * - Detailed router, violations left
     - 469,942
     - 294,088
   * - Router's checker, markers and shorts
     - 35,315 and 299,331
     - 32,775 and 183,267
   * - DRC results
     - 73,624
     - 49,475
   * - Antenna nets
     - 1,402
     - 1,028
   * - LVS shorts
     - 267
     - 355
   * - Setup, func, ss
     - -1.318 ns, 53 endpoints
     - -0.031 ns, 1 endpoint
   * - Hold, worst of all corners
     - +0.019 ns
     - +0.061 ns
   * - Clock pin slew at tt
     - 263.6 ps, 64 pins
     - 188.2 ps, 23 pins
   * - Clock latency of clk_core at ss, port skew
     - 5.16 ns, 0.36 ns
     - 4.73 ns, 0.30 ns
   * - Placed cells, cell area
     - 64,660, 598,831 um2
     - 56,833, 571,921 um2
   * - Wire, vias
     - 5.96 m, 694,161
     - 4.90 m, 603,401
   * - Power of the workload
     - 127.8 mW
     - 123.7 mW (80.5 mW in the SRAMs, estimate)
   * - IR drop
     - 0.047%
     - 0.047% (0.84 mV)
   * - Rules: clock trunks, padding, reserved met4
     - 9,452, 0, 5,128
     - 4,258, 0, 1,068
   * - SRAM read hold, ss and ff
     - +1.008, +0.927 ns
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
     - -0.031
     - u_seq.phase[0] to u_seq.bank_din0[194]
     - +0.340
     - u_weight.rows[36].noise_value[8] to rows[33].noise_value[15] (SCD)
   * - func, tt_025C_1v80
     - +3.044
     - u_fac0 dout0[16] to its capture register
     - +0.130
     - as at ss
   * - func, ff_n40C_1v95
     - +3.945
     - as at tt
     - +0.061
     - as at ss
   * - shift, ss_100C_1v60
     - +13.149
     - scan_lockup_4_4 to u_rbf.read1_pending (SCD)
     - +0.340
     - as in func
   * - shift, tt_025C_1v80
     - +15.789
     - as at ss
     - +0.130
     - as in func
   * - shift, ff_n40C_1v95
     - +16.870
     - u_fac0 dout0[16] to its capture register
     - +0.061
     - as in func

One endpoint misses setup at ss. The path starts at the sequencer's phase
register and runs through about 40 cells of the bank write-data selection to
u_seq.bank_din0[194]. It is not yet clear how much of the miss is logic depth
and how much detour, since the routed wires are not clean.

Routing
-------

The detailed router stopped after its first start with 294,088 violations
left, on 59,072 nets that met in more places than further rounds could part
(its messages are in ``tools/log_excerpts.rst``)::

   [INFO ANT-0002] Found 1028 net violations.

The router's checker counted 32,775 markers (met3 spacing 7,152, met4 shorts
5,658, met1 spacing 4,647) and 183,267 shorts. The picture
``routed_layout.png`` now shows no wire in the keep-out. The congestion and its
cause are in the routing run records.

Other failures
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical
     - 191 pins over 1 ns of slew at ss, worst u_fac0 din0[2] 4.068 ns;
       hold75335 driving 167.1 fF against 81.5 fF; u_fac2 dout0[21] 31.6 fF
       against 27.56 fF at tt
     - SRAM data inputs and a hold buffer behind detoured wires, and a
       capture register legalized away from its pin
   * - clocks
     - clock pin slew 188.2 ps at tt (at most 150), 23 pins
     - Leaf wires detour round the overflow
   * - lvs
     - 355 shorts, 12,389 wires touching the SRAMs' inner met3
     - The unclosed route
   * - Hand-off views
     - No Liberty or SPEF
     - Extraction refuses the shorted layout (33,546 faults)

Own checks
----------

The manufacturability rules fail: 4,258 exceptions to the clock trunk layers
on 435 of the 588 trunk nets (2,117 boxes of met2, 1,104 of met1, 556 via2
and 481 via boxes; 3,095 of them under 2 um, and the longest a met2 wire of
196 um), and 1,068 met4 shapes on reserved tracks. Where these lie against the
congestion was not measured. The padding rule holds with 0 exceptions on 18,166 cells. The SRAM read hold (+0.956 ns at ss,
+0.901 ns at ff, on placement parasitics since extraction refused the
wiring, an estimate), the scan shift (8 of 8 chains at each of three skews)
and the reset state (30 of 30 controls) pass.

The IR drop is fed at the block's met5 pin shapes, where the chip's grid joins
it, so it leaves out the chip grid's share. Power and the SRAM path figures are
estimates, since the SRAM views are typical only.
