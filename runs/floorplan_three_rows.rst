Three macro rows around the lane band
=====================================

The three-row floorplan (commit 963628f) brought global routing from 116.3%
of the met1 to met4 tracks to 99.0%, with overflow left on met1 and met2. Its
worst gcells were at the mouth of the channel between u_spc0 and u_spc1
(759, 1049) and in the lane band under u_spc1. These runs size the openings of the centre
row from the routing census and check whether unit regions help global
placement. Every run is ``make groute`` with 8 threads, followed by
``make census`` on the same build (the floorplan census with the regions that
the placed design gives, and the census of the placed design at its pins).
The builds lie under ``/var/cache/kyanite/fp2`` and are named in the tables.

The RTL changed during the work. Runs marked "old RTL" use the RTL of 963628f
(every lane selects over all 14 read words). Runs marked "new RTL" use the
merge of 5079e92 (the lanes' result chain and the shared operand bus of six
words), which is commit 33608bc on this branch and after.

Cause
-----

The census of the first floorplan put the crossing traffic of the centre row
where the routes were worst. The 20 um side channel between the working banks
carried more nets than either opening:

.. list-table::
   :header-rows: 1

   * - Centre row gap (new RTL, build n0)
     - Rows (um)
     - Tracks
     - Nets crossing (floorplan census)
     - Nets crossing (placed census)
   * - u_fac0 to u_wkn
     - 85.4
     - 276
     - 7
     - 403
   * - u_wkn to u_wkl
     - 21.7
     - 88
     - 55 (62%)
     - 443 (503%)
   * - u_wkl to u_rbf
     - 77.0
     - 253
     - 89
     - 541

The port-0 pins of u_fac1 lie under the middle gap, and the read words of
the working banks start beside it.

Fix
---

The centre row now has three openings: 50 um of rows west of u_wkn, 70 um
between the working banks and the rest (58.5 um) west of u_rbf (commit
10d6a1a). The spectra channel stays at 40 um, since its opening and mouths
take 27% to 45% of their tracks in every run. u_fac1 stays midway in the south
row. Each of its gaps then carries 24% and 31% of its tracks in the floorplan
census (old RTL), while a move beside either neighbour leaves a 20 um channel
at 120% to 130%.

.. list-table::
   :header-rows: 1

   * - Build
     - RTL, floorplan
     - Openings (um of rows)
     - met1 / met2 / met3 / met4
     - Total
     - Overflow (tracks)
     - Setup / hold after repair (ns)
   * - fp/build
     - old, 963628f
     - 85.4, 20, 77.0
     - 117.2 / 103.5 / 92.6 / 80.0
     - 99.03%
     - 174,287
     - -0.22 / +0.09
   * - v0
     - old, 1c72512
     - 85.4, 20, 77.0
     - 116.4 / 103.7 / 92.4 / 80.4
     - 98.97%
     - 173,662
     - 0.00 / +0.09
   * - o6
     - old, 77ec26a
     - 52.3, 73.3, 58.5
     - 116.7 / 106.2 / 93.0 / 83.6
     - 100.58%
     - 181,082
     - -0.36 / +0.07
   * - n0, seed 1 and 2
     - new, 33608bc
     - 85.4, 20, 77.0
     - 114.8 / 103.0 / 92.4 / 78.2
     - 97.99%, 98.08%
     - 183,405, 183,380
     - -0.95 / +0.06, +0.12 / +0.07
   * - build, seed 1
     - new, 77ec26a
     - 52.3, 73.3, 58.5
     - 111.5 / 101.2 / 90.3 / 77.8
     - 96.01%
     - 168,973
     - +0.03 / +0.07
   * - n6, seeds 2 and 3
     - new, 77ec26a
     - 52.3, 73.3, 58.5
     - 106.5 / 98.7 / 86.0 / 73.9 (seed 2)
     - 92.20%, 96.10%
     - 151,295, 170,452
     - +0.10 / +0.10, -3.22 / -0.02

The seed of global placement moves the total by a few points, so the new
openings were run at three seeds and the old ones at two. With the new RTL
the openings gain 2 to 6 points at each seed, which is about the seed's
scatter. With the old RTL they lose 1.6 points at seed 1 (one seed only),
and the floorplan census of that build puts the middle opening's mouth at
200%, because every lane there still takes all 14 read words.

The census of the final build still fails. Its five worst boundaries are:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Tracks
     - Nets
     - Use
   * - Centre row opening u_wkn to u_wkl (floorplan census)
     - 242
     - 223
     - 92%
   * - Its mouth to the south band
     - 242
     - 221
     - 91%
   * - Its mouth to the lane band
     - 242
     - 216
     - 89%
   * - Lane band at x 1394
     - 418
     - 277
     - 66%
   * - Lane band at u_wkl's west edge
     - 418
     - 275
     - 66%

The largest buses through the middle opening are the sequencer's write data
to u_fac2 (32 bits) and the port-0 words of u_wkn (25 bits to each of u_seq
and u_weight) and u_wkl. The census of the placed design finds 82 of 98
boundaries over 60%, the worst at the lane band's mouth west of u_spc0 (306
nets on 88 tracks) and between the working banks (823 nets on 242 tracks).
Every area of the plan is placed at 54% to 64% of its rows (the floorplan
check passes, 55.5% over all rows).

Global routing reports, for the final build::

  met1  157607  175673  111.46%  14 /  0 / 58517
  met2  205740  208106  101.15%   0 / 31 / 49378
  met3  192695  174067   90.33%   8 /  0 / 30073
  met4  131327  102111   77.75%   0 /  8 / 31005
  Total 687369  659957   96.01%  22 / 39 / 168973
  [INFO GRT-9011] Tightest area (1338.6, 883.2) (1366.2, 910.8) um: 1192% of
  what detailed routing can fill; 48.3% of the die is above 100%.
  comment: capacity:0 usage:20, bbox = (1883.7, 524.4) - (1890.6, 531.3)
  comment: capacity:15 usage:35, bbox = (1442.1, 1048.8) - (1449.0, 1055.7)

The worst gcells are now at the west edge of u_rbf and at the lane band's
mouth beside the east end of u_spc1.

Settings tried and not kept
---------------------------

Openings sized to the floorplan census with the units in their plan areas
(lanes in the lane band) were worse than the census of the placed design:

.. list-table::
   :header-rows: 1

   * - Build (new RTL)
     - Openings (um of rows)
     - Total
     - Floorplan census, worst
   * - n4
     - 81.7, 76.9, 25.4
     - 99.46%
     - 114% (mouth u_wkl to u_rbf)
   * - n5
     - 96.4, 58.5, 29.1
     - 99.29%
     - 124% (mouth u_wkl to u_rbf)
   * - n7
     - 22.8, 102.7, 58.5
     - 100.22%
     - 98% (mouth u_rbf to the east edge)
   * - n8
     - 22.8, 84.3, 77.0
     - 100.03%
     - 71% (lane band at u_wkl)

n7 and n8 pass the census best, with the west opening reduced to a side
channel, because the census finds fewer than 15 nets crossing there. Global
routing gets worse all the same, because that gap then carries a soft
blockage and its rows no longer hold cells.

Unit regions for global placement alone (build v0r, old RTL) were also
dropped. Inclusive regions held each unit's registers in its plan area (272
in each lane slice, 4,350 in the sequencer region), and were removed before
legalization. Global placement fenced the other cells out of the regions, so
they filled the rest of the rows at 84.8%. Placement stopped at 33% overflow,
and the lanes' registers were legalized away from their logic. Placed setup
fell from +1.10 ns to -12.46 ns (a lane's multiplier to its sum, 24.96 ns
needed), the placed census failed on all 98 boundaries (worst 3,615%), and the
clock tree stage stopped with an SRAM clock pin ahead of its capture registers.

Detailed routing of the merged design
-------------------------------------

The merge of these openings with the close-pair change (commit e571eb8) was
taken through detailed routing in the checkout's own build (``make route``,
8 threads, the default seed). Global routing asked 101.4% of the tracks
(met1 120.9%, met2 106.2%, met3 94.7%, met4 80.3%; overflow 181,839), setup
after the repair on the global routes -0.12 ns and hold +0.09 ns. The router
stopped after two rounds:

.. code-block:: text

   228296 violations are left after 2 rounds; this layout does not close.
   Why: 59231 nets met in far more places than rounds can part.

That is fewer than the first floorplan's 296,493, and still far from closed.
Half-perimeter wire on the global-routed design is 4.58 m over 59,045 nets.
Nets of 200 um and longer are 7,238 of them but carry 2.84 m, 61% of it.

What failed or was not checked
------------------------------

* No build reaches 100% or less on met1 and met2, so global routing still
  leaves overflow on every layer but met4, and about 40% to 50% of the die
  asks for more than detailed routing can fill.
* The census fails on every build. The lane band's sections stay at 63% to
  66% in the floorplan census, and the placed census finds 80 or more
  boundaries over 60%, because the units' cells spread over the die.
* The units do not stand where the plan puts them. In the placed picture of
  the final build the lanes' registers gather east of u_spc1, in the
  sequencer region, and the sequencer's registers fill the lane band and the
  channels of the south row.
* Detailed routing was run on the merged design only (above). Setup after the repair on the global routes
  ranges from -3.22 ns to +0.12 ns with the seed.
* Unit regions were tried on the old RTL only.
