First sign-off on the release 2.0 outline
=========================================

``make signoff THREADS=8`` ran on a clean clone of commit 217f645, with an
empty environment and home, in about 33 minutes. It is the first full layout
of the release 2.0 outline (run record "Release 2.0 outline at global
routing", arrangement F), with the flow's settings and ``-allow_congestion``
kept, since global routing still overflows in the lane band::

  SIGNOFF FAIL kyanite_sue (not signed off): 22 passed; failed: slack, clocks, record;
  open: routing, antenna, drc, lvs, electrical

Setup, hold and the clocks now pass at every corner and in both modes. The
slack and clocks checks fail only because their pending rows are still
listed ("nothing fails under the pending row"), and the record check because
``runs/signoff.csv`` held the figures of the 1.0 outline. Detailed routing
rested after 425 s with 6,827 violations, because it wanted 2,538 s more than
its half hour allowed, where the 1.0 outline left 216,355. The
router's markers in the sign-off's own check came to 9,986, 7,157 of them
shorts, against 137,284 shorts and 19,412 markers on 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (37a44ee)
     - 6b6f94a (1.0 outline)
     - 217f645 (2.0 outline)
   * - Die
     - 3,602,477 um2
     - 3,602,477 um2
     - 4,316,700 um2
   * - Global routing, horizontal and vertical
     - 99.3% horizontal
     - 100.0% and 89.1%
     - 48.7% and 46.9%, 7,078 gcells over
   * - Detailed routing left
     - 194,052
     - 216,355
     - 6,827
   * - Sign-off routing: shorts, other markers
     - 146,459 and 28,156
     - 137,284 and 19,412
     - 7,157 and 2,829
   * - DRC results
     - 72,963
     - 37,419
     - 2,321
   * - LVS shorts, SRAM-edge faults
     - 296 and 3,195
     - 505 and 4,035
     - 144 and 223
   * - Antenna nets
     - 831
     - 1,047
     - 918
   * - Setup, hold at the worst corner (ns)
     - -5.825, +0.046
     - -0.418, -1.127
     - +0.301, +0.057
   * - Register clock pin slew at tt, port skew
     - 148.6 ps, 0.30 ns
     - 200.0 ps, 1.59 ns
     - 115.2 ps, 0.33 ns
   * - Slew and load pins over their limits at ss
     - 96 and 17
     - 127 and 2
     - 175 and 3
   * - Manufacturability rules: trunk, reserved met4, padding
     - 134, 343, 0
     - 58, 699, 0
     - 142, 99, 0
   * - Static IR drop, power (estimates)
     - 0.101%, 125.5 mW
     - 0.093%, 122.4 mW
     - 0.164% (2.94 mV), 121.8 mW
   * - Placed cells, cell area
     - 57,735 cells
     - 555,677 um2
     - 53,466 cells, 540,739 um2

The routing markers lie where global routing overflowed, in the lane band
between u_spc1 and the sequencer region (for example ``_0135_`` and
``u_mac_array._0796_`` at 1,815.4, 1,081.7 um) and along the top edge of the
centre row. The DRC results are the same places (m3.2 1,095, m1.2 537,
m2.2 437). The 175 slew pins are mostly the inputs of hold buffers that the
repair put on the detoured wires (``hold26074/A`` at 3.24 ns), and the three
load pins are detector-constant registers of the weight unit whose outputs
cross the lane band (``u_weight.rows[29].noise_value[14]`` at 391.6 fF
against 194.1 fF).

Of the rule exceptions, the 99 on reserved met4 tracks are pin stubs that
leave a macro by less than 1 um at its edge (``u_wkl._002_`` at 1,640.8,
953.1 um), and the 142 on the clock trunks short met1 and met2 pieces at
trunk buffer pins. The LVS shorts are the routing's shorts, and the 223
SRAM-edge faults are wires that touch the 512 x 32 macros' inner met3.

No ECO round ran: the rounds pass the layout on unchanged while global
routing fails its gate. The sign-off's lock check was not applicable, since
the clone has no lock beside it.

What followed
-------------

- Row islands at the side-pin groups (commit 84de70d), since the openings'
  and gaps' channels left some address and clock pins far from any row, and
  the own check ``make sram-pin-slew`` for the 80 ps at every SRAM address,
  mask, select and clock pin, which the sign-off holds only to 1 ns.
- A clkbuf_4 of its own next to every SRAM clock pin (commit 3561b2b).
- An hour for detailed routing (commit 0d4b66c).

Not run: the hand-off views and the ECO rounds. The picture of this route
is runs/routed_layout.png (``make picture`` on the same build).
