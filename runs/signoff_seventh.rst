Seventh full sign-off: the revised plan
=======================================

``make signoff`` ran on a fresh clone of commit f3345ec with an empty build
folder and 8 threads, in 31.5 minutes. It is the first full run of the
revised plan: the lanes' result chain and shared operand bus, the staged read
words and the sequencer's four read words (rtl/), the low pass of the
close-pair fix, the three macro rows around the lane band, the power grid of
66 reserved-track periods, the reset trees, the capture registers' muxes
placed at their pins and the global-route gate.

::

   SIGNOFF FAIL kyanite_sue (not signed off): 24 passed; failed: record; open:
   routing, antenna, drc, lvs, slack, electrical; not applicable: frozen,
   rebuilt, levels
   own checks: 3 passed, 1 failed
   groute gate: FAIL, 20000 gcells over capacity in the congestion report,
   worst setup -0.214 ns (at least -0.250)

Every failing check but record is on the pending list. Record failed because
runs/signoff.csv still held the figures of the first plan's layout (4,060
cycles an event, setup +0.114 ns, 40,574 synthesized cells); its figures were
renewed from this layout by ``--record`` (size, slack, clocks, power, ir and
goals on the same build), so that the next run of the same commit is judged
against them. The congestion report stops at 20,000 gcells, so the gate's
count is a floor: the layout lacks about 55,000 gcell edges of capacity
(run record "Global routing demand of the three-row plan").

Global and detailed routing
---------------------------

Global routing asked 95.4% of the tracks of met1 to met4, against 116.3% on
the first plan (the sixth run):

.. code-block:: text

   met1            156506        174721          111.64%            13 /  0 / 54315
   met2            204899        207746          101.39%             0 / 43 / 45679
   met3            190630        171183           89.80%            11 /  0 / 26128
   met4            130100         97105           74.64%             0 /  7 / 26167
   Total           682135        650755           95.40%            24 / 50 / 152289

Detailed routing stopped after two rounds with 189,029 violations (296,493
in the sixth run). The three ECO rounds reroute the nets that they change
round the same overflow and leave 326,578 (297,439 in the sixth run), and the
last of them breaks setup on 12 endpoints of the reciprocal unit, whose nets
it detoured.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth run (67ae0ea)
     - Seventh run (f3345ec)
   * - Global routing, met1 to met4
     - 116.3%
     - 95.4%
   * - Router violations after detailed routing, after the ECO
     - 296,493, 297,439
     - 189,029, 326,578
   * - Sign-off routing: shorts, checker markers
     - 187,352, 34,066
     - 142,496, 27,782
   * - DRC results (m3.2, m2.2, m1.2, m4.2)
     - 51,040 (20,578, 6,890, 11,470, 8,929)
     - 71,920 (34,135, 12,636, 11,171, 7,504)
   * - LVS: shorts, SRAM-edge wire faults
     - 396, 12,393
     - 330, 3,887
   * - Antenna nets
     - 951
     - 829
   * - Setup, func, ss
     - +0.114 ns
     - -2.112 ns, 12 endpoints (u_recip.seed_low[1] to u_recip.step_delta[14]);
       -0.214 ns at global routing
   * - Hold, worst of all corners
     - +0.021 ns
     - +0.053 ns (ff)
   * - Shift mode setup
     - +12.53 ns
     - +13.35 ns
   * - Clock pin slew at tt, port skew
     - 132.1 ps, 0.16 ns
     - 134.8 ps, 0.34 ns
   * - Slew over 1 ns, load over limit (ss)
     - 0, 1 (u_fac2 dout0[11])
     - 44, 8, on the ECO's repeaters
   * - Core reset recovery at ss
     - +0.33 ns
     - +3.10 ns
   * - Static IR drop
     - 0.047% (81 strap pairs)
     - 0.090%, 1.61 mV (15 strap pairs)
   * - Power of the workload (estimate)
     - 125.0 mW
     - 124.2 mW (80.4 mW in the SRAMs, 13.0 mW in the clock)
   * - Cells: synthesized, placed; cell area
     - 40,583, 57,616; 577,136 um2
     - 42,437, 57,360; 571,265 um2
   * - Wire
     - 4.89 m
     - 4.54 m
   * - Cycles an event (bench workload)
     - 4,060
     - 4,195

Own checks
----------

Manufacturability rules: 206 exceptions to the clock trunk layers (short
met1 and met2 pieces at pins, as before), 393 met4 shapes on reserved tracks
(1,022 before) and no padding exception. SRAM read hold: worst margin
+0.889 ns at the fast corner, 0 of 17 read ports negative (estimate from the
typical-only model; +0.722 ns at the slow corner). Scan shift: 8 chains, the longest 955 flops, pass at the
three clock skews. Reset state: 30 of 30 controls known, 0 unknown samples
after reset.

What this run shows
-------------------

The revised data paths and floorplan cut the global-routing demand by about
21 points and the router's violations after detailed routing by 36%, but the
layout is still far from routable. The ECO rounds make the route worse on a
layout that does not close, and their repeaters are where slew, load and
setup now fail. Passed: lock, design, size, bench, gatesim, coverage, mutants
(28 of 30, control 20 of 20), structure, crossings, equiv, rtl, grid,
placement, macros, power, ir, parasitics, corners, sdc, constrained,
exceptions, clocks, goals and faults (6 of 6). Not checked here: the hand-off
views of this layout and their loading checks.
