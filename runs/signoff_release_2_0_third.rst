Sign-offs after the placed-density changes
==========================================

``make signoff THREADS=8`` ran on clean clones of commit c564ec3 (the
floorplan of commit 1547f66 with the dense units spread in global placement,
at seed 2), of commit 5a6c913 (the same layout with the ECO rounds run) and
of commit 0b2bfe4 (the rounds without the weakest buffers) and of commit
b3f8018 (the gap between the spectra banks all channel), each with an empty
environment and home, in 26 to 35 minutes. Two more, on commits c4602d2 and
1be223d (``THREADS=7``), were stopped after their timing checks and
reverted. Run
record "Placed density and the router's violations" gives the trials behind
the two layout commits. Global routing leaves 7,181 gcells over capacity with
setup at +0.430 ns, as in build v2 of that record, so ``-allow_congestion``
stays, and detailed routing leaves 779 violations after four rounds, against
6,827 on commit 217f645::

  c564ec3: SIGNOFF FAIL kyanite_sue (not signed off): 22 passed; failed: faults, record;
  open: routing, antenna, drc, lvs, clocks, electrical
  5a6c913: SIGNOFF FAIL kyanite_sue (not signed off): 22 passed; failed: slack, record;
  open: routing, antenna, drc, lvs, clocks, electrical
  0b2bfe4: SIGNOFF FAIL kyanite_sue (not signed off): 22 passed; failed: slack, record;
  open: routing, antenna, drc, lvs, clocks, electrical
  b3f8018: SIGNOFF FAIL kyanite_sue (not signed off): 22 passed; failed: slack, clocks,
  electrical, record; open: routing, antenna, drc, lvs

On commit c564ec3 the faults check could not copy the project, because the
disk was full ("No space left on device"); run again alone on the same build
(``signoff run --only faults``) after trial builds were removed, it passed 6
of 6. The record check failed on the figures of commit 0d4b66c, and
``--record`` runs of the size, slack, power, placement, structure,
constrained, exceptions, parasitics and routing checks renewed
``runs/signoff.csv`` from the build of commit 0b2bfe4, whose record
check had failed on the figures of commit 0d4b66c as well. On commit b3f8018
the slack, clocks and electrical checks failed only because their pending
rows were still listed ("nothing fails under the pending row"), since setup,
hold, slew, load and the clocks pass there, and the record check only on the
setup figure of commit 0b2bfe4; the record was renewed from that build, last.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - 217f645 (best before)
     - c564ec3
     - 5a6c913 (ECO rounds)
     - 0b2bfe4 (no weak buffers)
     - b3f8018 (no rows between the spectra banks)
   * - Global routing, gcells over capacity
     - 7,078
     - 7,181
     - 7,181
     - 7,181
     - 8,243
   * - Detailed routing left
     - 6,827
     - 779
     - 779, then 777, 790 and 776 after the rounds
     - 779, then 827, 792 and 796 after the rounds
     - 838, then 878, 830 and 828 after the rounds
   * - Sign-off routing: shorts
     - 7,157
     - 226
     - 265
     - 261
     - 282
   * - DRC results
     - 2,321
     - 301
     - 251
     - 330
     - 213
   * - LVS shorts, SRAM-edge faults
     - 144 and 223
     - 80 and 0
     - 82 and 0
     - 111 and 0
     - 117 and 0
   * - Antenna nets
     - 918
     - 873
     - 868
     - 875
     - 970
   * - Slew and load at ss (pins over)
     - 175 and 3
     - 219 and 6
     - 8 and 2
     - 7 and 0
     - 0 and 0
   * - Register clock pins over 150 ps at tt
     - 0 (115.2 ps)
     - 64 (546 ps)
     - 16 (552 ps)
     - 20 (558 ps)
     - 0 (108.6 ps)
   * - Port skew at ss
     - 0.33 ns
     - 0.341 ns
     - 0.256 ns
     - 0.338 ns
     - 0.186 ns
   * - Setup, hold at the worst corner (ns)
     - +0.301, +0.057
     - +0.493, +0.094
     - -0.320 (one endpoint), +0.031
     - -0.280 (one endpoint), +0.098
     - +0.657, +0.095
   * - Manufacturability rules: trunk, reserved met4, padding
     - 142, 99, 0
     - 69, 98, 0
     - 76, 98, 0
     - 68, 111, 0
     - 162, 103, 0
   * - SRAM pins over 80 ps at ss
     - 110 at global routing (estimate)
     - 41 of 237, worst 129 ps
     - 31 of 237, worst 258 ps
     - 29 of 237, worst 253 ps
     - 25 of 237, worst 137 ps
   * - Power, IR drop (estimates)
     - 121.8 mW, 0.164%
     - 123.3 mW, 0.159%
     - 123.3 mW, 0.159%
     - 123.4 mW, 0.159%
     - 123.6 mW, 0.197%

The route is almost closed. On commit 0b2bfe4 the sign-off's routing check
finds 1,188 markers, 261 of them shorts. 340 lie at the lanes below the
keep-out's corner, between x = 1,450 and 1,800 um in the lane band, 353 in
the 26 um column of rows between the spectra banks, where the weight unit's
detector-constant registers and their clock leaves stand, and most of the
rest along the SRAM edges, where met4 wires come within the spacing of the
macros' own met4 (about 300 in every layout of this outline). On commit
c564ec3, before the ECO rounds, the column held none of the 1,069 markers
and the lanes 622, so the rounds' new wires in the column added them. The
router
stopped because the violations that were left lay at obstructions, pins or
supply wires and did not move.

On commit c564ec3 the register clock slew fails where placement put the
detector-constant registers of the weight unit into the 26 um column of rows
between the spectra banks: their leaf wires run 400 um behind clkinv_16
drivers, 546 ps at tt. The ECO rounds of commit 5a6c913 took the data slew
from 219 pins to 8 and the register clock pins from 64 to 16, but the first
round's slew repair strung weak buffers (clkbuf_1 to buf_2, up to 134 fF
each) along the address wire from u_seq.bank_addr0[14] to u_spc1's addr0[5],
and after the last round's routing that path missed setup at ss by
0.320 ns. The same chain makes u_spc1's addr0[7] and addr0[5] the worst SRAM
pins (258 and 210 ps). Commit 0b2bfe4 bars buf_1, buf_2, clkbuf_1 and
clkbuf_2 from that repair: the data slew fell to 7 pins and the miss to
0.280 ns on the same kind of path (u_seq.bank_addr0[16] to addr0[7]), now a
chain of buf_4 stages whose last two drive 336 and 311 fF. The wire detours
round the column between the spectra banks, where u_spc1's addr0 pins lie,
so the address path is the next cause to take on, with the column itself.

Commit b3f8018 makes the gap between the spectra banks all channel, with
row islands at both banks' side pins. Setup (+0.657 ns), hold (+0.095 ns),
slew, load, the register clock slew (108.6 ps at tt) and port skew
(0.186 ns) then pass at every corner in both modes, DRC falls to 213, and
the column's markers are gone. What is left of the route lies at the lanes
below the keep-out's corner (403 of the 1,153 markers) and along the SRAM
edges, with a new group of 242 in the south band between x = 1,200 and 1,450 um. The
antenna nets rose to 970 and the clock trunk exceptions to 162, on a clock
tree of 946 trunk nets against 813.

Commit 1be223d kept the row islands free of the units' own cells by soft
blockages in global placement, after CI's floorplan check had failed on
commit 37ef0ee (a capture register of u_fac1 419.7 um from its pin). Global
routing then missed setup by 2.512 ns and the sign-off found setup 1.504 ns
short on 19 endpoints, and on the placement of commit b3f8018 the same check
passes without them (57.1 um), so the commit was reverted.

Commit c4602d2 split every leaf clock net whose driver had no larger size
into pieces of at most 100 um behind clkbuf_8 buffers. Its sign-off found
setup 6.563 ns short on seven endpoints, the register clock slew up to
883 ps on 9 pins and 39 pins over the data slew limit, so it was reverted.

Not run
-------

``make views`` was not run, since the layout is not closed. The routed
picture in the README is of commit b3f8018. The sign-offs of commits
c4602d2 and 1be223d were stopped after their slack, electrical and clocks
checks.
