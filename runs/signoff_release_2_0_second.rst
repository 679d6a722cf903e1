Second sign-off on the release 2.0 outline
==========================================

``make signoff THREADS=8`` ran on a clean clone of commit 0d4b66c, with an
empty environment and home. Against the first sign-off on this outline
(commit 217f645) it adds the row islands at the SRAMs' side pins (commit
84de70d), a clkbuf_4 of its own beside every SRAM clock pin (commit
3561b2b) and an hour for detailed routing (commit 0d4b66c)::

  SIGNOFF FAIL kyanite_sue (not signed off): 21 passed; failed: slack, faults, record;
  open: routing, antenna, drc, lvs, clocks, electrical

Setup (+0.458 ns) and hold (+0.074 ns) pass, and the slack check fails only
on its stale pending row, as before. At the flow's seed global routing left
10,025 gcells over capacity, against 7,078 on commit 217f645, and detailed
routing rested after 286 s at 12,949 violations, because the count fell too
slowly (19,866 to 17,871 in 16 passes) for it to close in any time. The extra half hour was therefore not used.
Every routing figure is worse than on commit 217f645, so that commit's layout stays the
best one, and the seed-to-seed spread at global routing (6,799 to 10,235
gcells over capacity on this floorplan, run record "Release 2.0 outline at
global routing") is larger than what the islands changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 217f645
     - 0d4b66c
   * - Global routing, gcells over capacity
     - 7,078
     - 10,025
   * - Detailed routing left
     - 6,827
     - 12,949
   * - Sign-off routing: shorts, other markers
     - 7,157 and 2,829
     - 12,407 and 6,385
   * - DRC results
     - 2,321
     - 4,477
   * - LVS shorts, SRAM-edge faults
     - 144 and 223
     - 302 and 9
   * - Antenna nets
     - 918
     - 981
   * - Setup, hold (ns)
     - +0.301, +0.057
     - +0.458, +0.074
   * - Register clock pin slew at tt, port skew at ss
     - 115.2 ps, 0.33 ns
     - 133.8 ps, 0.50008 ns against 0.5
   * - Slew and load pins over their limits at ss
     - 175 and 3
     - 383 and 1
   * - Manufacturability rules: trunk, reserved met4, padding
     - 142, 99, 0
     - 305, 68, 0
   * - SRAM pins over 80 ps at ss
     - not run
     - 36 of 237, the worst u_rbf clk0 at 178 ps
   * - Static IR drop, power (estimates)
     - 0.164%, 121.8 mW
     - 0.143%, 122.6 mW

The SRAM-edge faults fell from 223 to 9, and the SRAM pins over 80 ps from
110 of 237 at global routing on commit 217f645 to 36 on the routed layout.
The worst is u_rbf's clk0, whose port reads nothing, so that the SRAM clock
step gives it no driver of its own, and then the address pins of u_wkn's
port 1 (125 to 130 ps), which face the middle opening's island.

The faults check stopped on fault ``lockup_wrong_clock``, whose script found
no flop behind the first lockup latch: repair had put an inverter pair
between them. Commit 9fa8694 follows inverters too, and ``signoff run
--only faults`` on this build then passes 6 of 6.

Commit 6c3d7a9
--------------

The sign-off of u_rbf's clk0 at 178 ps led to commit 6c3d7a9, which gives the
clock pin of a port that reads nothing a driver of its own too. ``make
signoff THREADS=8`` on a clean clone of it::

  SIGNOFF FAIL kyanite_sue (not signed off): 23 passed; failed: record;
  open: routing, antenna, drc, lvs, clocks, electrical

The record failed on the die, core and cell areas of the 1.0 outline, which
``runs/signoff.csv`` still held in that commit; commit a4ea577 renews them
from the build of commit 0d4b66c. Global routing left 9,713 gcells over
capacity at the flow's seed, with setup at -1.178 ns at the end of the stage,
and the routed layout is close to that of commit 0d4b66c: 13,137 shorts and
5,467 other markers, 4,557 DRC results, 303 LVS shorts and 9 SRAM-edge
faults, 959 antenna nets, 407 slew pins and 1 load pin, port skew 0.523 ns,
and 250 trunk and 91 reserved-track exceptions. Setup (+0.194 ns) and hold
(+0.113 ns) pass. u_rbf's clk0 came to 128 ps, and 35 of 237 SRAM pins stay
over 80 ps (the worst u_wkl clk0 at 135 ps and u_wkn's addr1 pins at 125 to
130 ps).

Post-route antenna repair
-------------------------

A copy of the global-routed database of commit 217f645 was routed again with
a step that puts diodes on the nets that still break an antenna rule after
detailed routing and routes what they change. Detailed routing, now with an
hour, rested again at 6,827 violations after 627 s, for want of 3,812 s more,
and the antenna repair refused to work on a route that far from closing
and left 918 nets. The step was not kept.

Not run: the hand-off views and the ECO rounds.
