Fifth and sixth full sign-off
=============================

``make signoff`` ran on a fresh clone of commit af14799 (fifth run) and, after
two fixes named below, of commit 67ae0ea (sixth run), each with an empty build
folder and 8 threads. Against the fourth run (8e52e9f), the flow now ends in
three ECO rounds on the extracted wires (run record "ECO rounds on the routed
layout"), the tree builder bounds the register clock pins' slew, the
router's own options come from the tool layer, the hand-off Liberty and SPEF
are written, and the SRAM hold check reads the extracted wires. The RTL is the
frozen RTL of c3279af. Both runs built the same layout: every figure of the
two reports is the same (cell area 577,136 um2, wire 4,890,887 um, 618,341
vias, setup +0.113513 ns), and so are the own checks' figures.

Sixth run::

   SIGNOFF OPEN kyanite_sue (not signed off): 26 passed; open: routing,
   antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels
   own checks: 3 passed, 1 failed

Fifth run::

   SIGNOFF FAIL kyanite_sue (not signed off): 23 passed; failed: slack,
   clocks, electrical, faults; open: routing, antenna, drc, lvs; not
   applicable: frozen, rebuilt, levels
   own checks: 3 passed, 1 failed

The fifth run failed for two reasons of the project's own, not of the design.
Four pending rows had nothing left under them (setup at ss, clock slew at tt in
both modes and data slew), which the sign-off fails until they are removed.
The faults check stopped on early_sram_clock, whose command found no SPEF file,
since ``make signoff`` extracted the final layout only for the own checks,
after the sign-off run. Commit 67ae0ea removed the rows and extracts the
layout before the sign-off run.

In the sixth run every failing check is on the pending list, so the verdict is
OPEN, not PASS. Faults passed six of six and record passed against the figures
that ``--record`` wrote from the layout of af14799 (commit f736af1). Passed in
both runs: lock, design, size, bench, gatesim, coverage (99.6%
of lines, 98.7% of branches), mutants (27 of 30 and 18 of 20), structure,
crossings, equiv, rtl, grid, placement, macros, power, ir, parasitics,
corners, sdc, constrained, exceptions, goals (4,060 cycles an event) and
record. In the sixth run slack and clocks passed as well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (8e52e9f)
     - Fifth and sixth run (af14799, 67ae0ea)
   * - Setup, func, ss
     - -0.004 ns, 1 endpoint
     - +0.114 ns
   * - Hold, worst of all corners
     - +0.047 ns
     - +0.021 ns
   * - Clock pin slew at tt
     - 172.8 ps, 20 pins over 150 ps
     - 132.1 ps, none over
   * - Data slew at ss
     - 154 pins over 1 ns, worst 4.169 ns
     - none over
   * - Capacitance
     - 6 pins, worst hold75335 170.0 fF against 81.5 fF
     - 1 pin, u_fac2 dout0[11] 30.14 fF against 27.56 fF
   * - Port skew, clock latency of clk_core at ss
     - 0.17 ns, 4.84 ns
     - 0.16 ns, 5.24 ns
   * - Detailed router, violations left
     - 294,262
     - 296,493 after routing, 297,439 after the ECO
   * - Router's checker, markers and shorts
     - 32,691 and 183,518
     - 34,066 and 187,352
   * - DRC results
     - 49,622
     - 51,040
   * - Antenna nets
     - 976
     - 951
   * - LVS shorts, wires at the SRAMs' edges
     - 359, 12,541
     - 396, 12,393
   * - Cell area, wire
     - 571,921 um2, 4.90 m
     - 577,136 um2, 4.89 m
   * - Power of the workload
     - 123.8 mW
     - 125.0 mW (80.5 mW in the SRAMs, 13.7 mW in the clock, estimate)
   * - IR drop
     - 0.047%
     - 0.047% (0.84 mV)
   * - Rules: clock trunks, reserved met4, padding
     - 143, 1,060, 0
     - 377, 1,022, 0
   * - SRAM read hold, ss and ff
     - +0.956, +0.901 ns (placement parasitics)
     - +0.837, +0.889 ns (extracted parasitics)

The clock trunk exceptions rose from 143 to 377 with the tree that bounds the
clock pins' slew, which has 1,074 trunk nets in place of 588. They are short
met1 and met2 pieces where the trunk nets enter cell pins, on the unclosed
route. The detailed route before the ECO gives the same 377 (rule script on
``10_route.odb`` of the fifth run's clone).

Timing
------

With extracted wires, 5% OCV and the uncertainties, both runs:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, ss_100C_1v60
     - +0.114
     - u_seq.fitted_detector[4] to u_weight.gain_product[27]
     - +0.188
     - u_mac_array.lanes[6].result_value[31] to u_weight.product[13]
   * - func, tt_025C_1v80
     - +2.740
     - u_fac2 dout0[12] to its capture register
     - +0.053
     - lanes[6] multiplicand[0] to lanes[2] multiplicand[2] (scan data)
   * - func, ff_n40C_1v95
     - +3.729
     - as at tt
     - +0.021
     - lanes[6] load_value[12] to u_spc1.dout1[24] (scan data)
   * - shift, ss_100C_1v60
     - +12.525
     - scan_lockup_3_2 to u_formatter.u_reader.m_axis_tdata[0]
     - +0.188
     - as in func
   * - shift, tt_025C_1v80
     - +15.428
     - as at ss
     - +0.053
     - as in func
   * - shift, ff_n40C_1v95
     - +16.651
     - as at ss
     - +0.021
     - as in func

The reset recovery path from rst_core_n's synchronizer to the ingress
registers runs through about 40 buffers of the reset tree and meets recovery
with 0.33 ns at ss. That chain is long for a 12.5 ns period and is listed as
a weakness in the README.

Own checks
----------

The manufacturability rules fail on 377 clock trunk exceptions and 1,022 met4
shapes on reserved tracks; padding holds with 0 exceptions on 18,184 cells.
The SRAM read hold (+0.837 ns at ss, +0.889 ns at ff, now on the extracted
wires of the hand-off SPEF, an estimate from the typical-only SRAM model), the
scan shift (8 of 8 chains at each of three skews) and the reset state (30 of
30 controls) pass.

Not checked
-----------

The layout picture (``routed_layout.png``) was drawn in the sixth run's clone
after the run (``make picture``), and the rule script's run on
``10_route.odb`` in the fifth run's clone. ``make views`` ran in the sixth
run's clone after the run and wrote every view; its timing views give a worst
setup slack of +0.11 ns at ss and a worst hold slack of +0.02 ns at ff,
without the ports' outside drivers. No run judged whether the flow repeats
at another thread count.
