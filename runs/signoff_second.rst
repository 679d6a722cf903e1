Second full sign-off
====================

The flow was rebuilt from a clean build folder on commit 56b74df
(``make gds``, eight threads), and ``signoff run signoff/kyanite_sue.toml
--record`` judged the result. The own checks ran after it
(``make own-checks``). Nothing was reused from the first run.

::

   SIGNOFF FAIL kyanite_sue (not signed off): 22 passed; failed: routing,
   antenna, drc, lvs, slack, clocks, electrical, faults; not applicable:
   frozen, rebuilt, levels, record

Passed: lock, design, size, bench, gatesim, coverage (99.6% of lines, 98.7%
of branches), mutants (27 of 30 and 18 of 20), structure, crossings, equiv,
rtl, grid, placement, macros, power (127.8 mW), ir, parasitics, corners, sdc,
constrained, exceptions and goals (4,060 cycles an event). The record check
wrote ``runs/signoff.csv``.

What changed since the first run
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - This run
   * - Hold, shift, ss
     - -3.557 ns (Gray count crossings)
     - +0.194 ns
   * - Clock pin slew at tt
     - 722.9 ps, 739 pins over
     - 263.6 ps, 64 pins over
   * - SRAM dout load at tt
     - 34.3 fF
     - 32.6 fF, 2 pins over
   * - Ports without a buffer
     - 35
     - 0
   * - LVS of the SRAMs
     - LEF abstracts in the GDS
     - drawn layouts in the GDS; wires touch their inner met3
   * - Setup, func, ss
     - -0.903 ns
     - -1.318 ns
   * - Router violations (router's checker)
     - 33,920
     - 35,315
   * - DRC results
     - 58,734
     - 73,624

The shift-mode hold exceptions on the Gray count crossings, the capture
registers moved to their dout pins, the port buffers and the SRAM GDS read over
the LEF abstracts came in between.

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
     - -1.318
     - u_mac_array.lanes[1].u_lane.acc[27] to u_seq.u_entry.second_product[31]
     - +0.194
     - u_formatter.rbf_din0[8] to u_seq.res_data[6] (SCD)
   * - func, tt_025C_1v80
     - +3.270
     - u_spc1 dout0[18] to its capture register
     - +0.064
     - as at ss
   * - func, ff_n40C_1v95
     - +4.089
     - u_fac0 dout0[3] to its capture register
     - +0.019
     - u_weight.rows[7].noise_value[10] to rows[6].noise_value[12] (SCD)
   * - shift, ss_100C_1v60
     - +12.384
     - scan_lockup_3_0 to u_rbf.dout1[5] (SCD)
     - +0.194
     - as in func
   * - shift, tt_025C_1v80
     - +15.420
     - as at ss
     - +0.064
     - as in func
   * - shift, ff_n40C_1v95
     - +16.653
     - as at ss
     - +0.019
     - as in func

53 endpoints miss setup at ss, by 22.35 ns in all. The worst runs from a lane
accumulator to the sequencer's entry scaler. The lanes and the sequencer stand
on opposite sides of the middle macro row, and the routes between them detour
round the overflowed channel mouths. Clock latency at ss is 5.16 ns for
clk_core and 0.85 ns for clk_host, with 0.36 ns of skew at the s_axis port
registers.

Routing
-------

Global routing used 137.2% of the capacity of met1 to met4 and reported 80% of
the die over what detailed routing can fill, up to 1,834% at the mouth of the
channel west of u_rbf (1,863, 538 um). Repair on the global routes left setup
at -1.85 ns (TNS -203 ns). The detailed router stopped after its first start with 469,942 violations
left::

   [INFO ANT-0002] Found 1402 net violations.

The sign-off's own checker counted 35,315 router violations and 299,331
shorts. The picture ``routed_layout.png`` shows wires in the keep-out in the
north-east corner, where the floorplan blocks every layer; these are among the
shorts.

Other failures
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - antenna
     - 1,402 nets
     - The router stopped before its own antenna repair
   * - drc
     - 73,624 (m3.2 27,414, m1.2 16,036, m4.2 14,272, m2.2 10,476)
     - The unclosed route
   * - lvs
     - 267 shorts, 16,998 wires touching the SRAMs' inner met3
     - The unclosed route
   * - clocks
     - clock pin slew 263.6 ps at tt (at most 150), 64 pins
     - Leaf wires detour round the overflow
   * - electrical
     - 101 pins over 1 ns of slew at ss, worst u_wkl din0[15] 2.748 ns; u_fac1
       dout0[19] and u_fac2 dout0[3] 32.6 fF against 27.56 fF
     - Detoured wires, and capture registers legalized away from their pins
       in the crowded channels
   * - faults
     - lockup_wrong_clock could not be planted
     - A repair buffer stood between the lockup latch and its flop, which the
       fault's script did not follow. It now does, and the fault makes the
       scan shift run with 10 ns of skew fail one chain. The other five
       faults were caught.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Manufacturability rules
     - Fail. Clock trunk layers: 9,452 exceptions on 781 trunk nets. Padding:
       0 exceptions on 18,037 cells. Reserved met4 tracks: 5,128 exceptions.
   * - SRAM read hold
     - Pass, worst margin +1.008 ns at ss and +0.927 ns at ff. An estimate:
       extraction refused the shorted wiring, so the check used placement
       parasitics, and the data-valid time comes from the typical-only model.
   * - Scan shift
     - Pass, 8 of 8 chains at skews of 0 and plus and minus 10 ns
   * - Reset state
     - Pass, 30 of 30 controls known after reset

The IR drop (0.047%, 0.84 mV) is fed at the block's met5 pin shapes, where the
chip's grid joins it, so it leaves out the chip grid's own share. The power and
the SRAM path slacks are estimates, since the SRAM views are typical only.
Every miss stands in ``signoff/pending``.
