Global routing demand of the three-row plan
===========================================

With the three-row floorplan and the revised data paths, global routing asked
92% to 101% of the met1 to met4 tracks, and detailed routing stopped with
228,296 violations. These runs find which nets make the demand and try the
layout changes that those nets point at, judged at global routing alone.

Every run is ``make groute`` with 8 threads, from the floorplan on, on the
synthesized netlist of the revised data paths, in a build folder of its own.
The placement seed is ``global_placement -random_seed``, where seed 1 is the
flow's default. The figures come from the report of the first global route
(``GRT-0096``), before the repair on its wires. Setup and hold are those at
the end of the stage, after that repair, at the slow and the fast corner.
Cells are the placed instances without taps. A change is kept where it
lowers the overflow, in total and in the worst gcells, at two seeds, and the
worst setup slack stays at -0.25 ns (2% of the period) or better.

The trials ran on commit 6120788 without the reset trees, because on that
commit the placement stage stopped in them::

  Error: detail_place.tcl, 66 reset tree: u_mac_array.lanes\[7\].u_lane.acc\[22\]$_DFF_PP0_/RESET_B sees _10255_ inverted

The change that was kept was measured again on commit dbd5545, with the
reset trees and the revised power grid, at seeds 1 to 3.

Long nets
---------

``flow/long_nets.py`` reads a placed or routed DEF with the LEF views, traces
each net through its logic back to the registers, SRAMs and ports that drive
it and on to those that it feeds, and sums its half-perimeter wire, taken
between pin centres, by the units at both ends. Nets into clock pins, scan
pins alone and reset pins form classes of their own. ``--across`` keeps only
the nets with pins on both sides of a band, such as a row of macros::

  flow/long_nets.py --def build/flow/9_groute.def --lef $CELL_LEF build/views/*.lef

On the global-routed design of dbd5545 at seed 1, the 60,463 nets carry
4.10 m, and the 6,292 nets of 200 um or more carry 2.33 m of it (57%). Of
that, 1.97 m lies on nets that a repair buffer drives or loads, so most long
connections are chains of repair buffers with each piece still over 200 um.
The script's unit pairs, grouped, are:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets before
     - Wire before (mm)
     - Nets after
     - Wire after (mm)
   * - Into the sequencer, from its own registers, the lanes and the
       reciprocal unit
     - 1,152
     - 432
     - 1,193
     - 433
   * - SRAM read words: capture loop and staging
     - 980
     - 412
     - 456
     - 184
   * - Operand bus from the staged words to the lanes and the weight unit
     - 1,113
     - 407
     - 1,087
     - 410
   * - Between the sequencer and the weight unit, the lanes, the reciprocal
       unit and the SRAM words
     - 951
     - 360
     - 943
     - 351
   * - Within and between the other units
     - 851
     - 264
     - 844
     - 261
   * - Write data, addresses and selects into the SRAMs
     - 490
     - 186
     - 487
     - 183
   * - Scan (chain links and scan_en)
     - 395
     - 140
     - 394
     - 143
   * - Clock
     - 337
     - 120
     - 366
     - 126
   * - Reset (the reset trees)
     - 23
     - 6
     - 24
     - 6

"Before" is the flow of dbd5545, "after" the same with the capture muxes
moved (below).

Capture muxes
-------------

Each SRAM read word is caught by a register with an enable (the read of the
cycle before), which synthesis builds as a register and a mux (a22o) that
feeds the register back to itself. Placement repair moves the register to
its dout pin, but the mux stayed where global placement had put it, next to
the staged register on the far side of the macro row. For u_wkl's port 1,
bit 3, the register stood at (1522, 511) beside its pin, and its mux at
(1972, 490) beside the staged register at (1980, 484). The pin's net and the
register's own feedback then both ran across the row. The SRAM read words
made 980 long nets and 412 mm of wire, against 456 nets and 184 mm with each
mux beside its register.

Placement now moves the mux and any buffers between it and the register's D
pin along with the register, 1,108 cells for 515 registers. The mux of that
bit now stands at (1504, 492). The staged register keeps its place near the
readers, so the one crossing of each bit is the capture register to the
staged register, as the plan intends.

.. list-table::
   :header-rows: 1

   * - dbd5545
     - Seed
     - met1 / met2 / met3 / met4 (%)
     - Total
     - Overflow
     - Worst gcells
     - Setup / hold (ns)
     - Cells
   * - Flow as it stands
     - 1
     - 121.2 / 106.9 / 95.8 / 81.5
     - 102.23%
     - 185,039
     - 29 / 46, 1227%
     - -0.14 / +0.04
     - 58,264
   * - Capture muxes moved
     - 1
     - 111.8 / 101.4 / 90.1 / 73.3
     - 95.28%
     - 151,849
     - 27 / 46, 1093%
     - -0.23 / +0.09
     - 59,062
   * - Flow as it stands
     - 2
     - 119.8 / 105.6 / 95.8 / 81.4
     - 101.50%
     - 182,273
     - 25 / 50, 1376%
     - -0.18 / -0.02
     - 58,076
   * - Capture muxes moved
     - 2
     - 109.6 / 100.1 / 89.9 / 75.1
     - 94.70%
     - 149,838
     - 22 / 47, 1314%
     - +0.22 / +0.08
     - 56,749
   * - Flow as it stands
     - 3
     - 121.5 / 107.8 / 95.3 / 82.4
     - 102.61%
     - 186,796
     - 33 / 49, 1321%
     - -0.70 / -0.22
     - 59,344
   * - Capture muxes moved
     - 3
     - 112.8 / 101.9 / 90.6 / 75.4
     - 96.21%
     - 158,216
     - 30 / 49, 1063%
     - -0.87 / +0.09
     - 56,846

Worst gcells are the largest overflow on one gcell edge (horizontal /
vertical) and the tightest area that the router names. The overflow falls by
15% to 18% at every seed. The report lines at seed 1, before and after::

  Total   681833   697009   102.23%   29 / 46 / 185039
  [INFO GRT-9011] Tightest area (41.4, 1062.6) (69.0, 1090.2) um: 1227% of what detailed routing can fill; 56.7% of the die is above 100%.
  Total   681968   649767    95.28%   27 / 46 / 151849
  [INFO GRT-9011] Tightest area (41.4, 1062.6) (69.0, 1090.2) um: 1093% of what detailed routing can fill; 45.4% of the die is above 100%.

Setup after the repair moves with the seed by up to 0.9 ns, in both flows.
It is -0.23, +0.22 and -0.87 ns with the moved muxes against -0.14, -0.18
and -0.70 ns without, so seed 3 misses the -0.25 ns gate either way. Hold
is met at every seed with the moved muxes and missed at two without.

Trials
------

These ran on 6120788, without the reset trees. Each row is one run, and A
is the moved capture muxes.

.. list-table::
   :header-rows: 1

   * - Change
     - Seed
     - met1 / met2 / met3 / met4 (%)
     - Total
     - Overflow
     - Worst gcells
     - Setup / hold (ns)
     - Cells
   * - Flow as it stands
     - 1
     - 120.9 / 105.8 / 94.3 / 79.9
     - 101.04%
     - 182,231
     - 30 / 49, 1224%
     - -0.52 / +0.06
     - 59,352
   * - Flow as it stands
     - 2
     - 118.3 / 104.7 / 94.5 / 79.3
     - 100.09%
     - 178,075
     - 24 / 45, 1370%
     - -0.24 / +0.09
     - 57,397
   * - A: capture muxes moved (kept)
     - 1
     - 111.2 / 100.0 / 88.8 / 74.0
     - 94.46%
     - 149,726
     - 25 / 44, 1061%
     - +0.18 / +0.08
     - 59,713
   * - A
     - 2
     - 109.5 / 99.5 / 89.3 / 73.3
     - 93.90%
     - 146,909
     - 21 / 46, 1317%
     - +0.01 / +0.05
     - 59,429
   * - B: placement keeps none of its own repairs
     - 1
     - 97.2 / 89.2 / 83.1 / 66.2
     - 84.90%
     - 136,561
     - 31 / 26, 918%
     - -1.58 / +0.01
     - 55,537
   * - A and B
     - 1
     - 91.9 / 86.2 / 80.3 / 62.2
     - 81.25%
     - 119,657
     - 21 / 24, 839%
     - -0.82 / +0.07
     - 54,881
   * - A, with repairs kept from the second pass only
     - 1
     - 105.0 / 95.5 / 88.2 / 69.1
     - 90.56%
     - 144,507
     - 36 / 19, 1016%
     - -0.17 / +0.08
     - 59,268
   * - E: A and soft blockages on every edge channel beside a macro
     - 1
     - 89.9 / 88.1 / 77.9 / 65.9
     - 81.40%
     - 123,895
     - 21 / 26, 839%
     - -0.37 / +0.05
     - 57,579
   * - E
     - 2
     - 91.0 / 85.5 / 76.7 / 63.5
     - 80.09%
     - 109,986
     - 19 / 24, 738%
     - -1.16 / -0.05
     - 57,198
   * - E on the west edge only
     - 1
     - 109.8 / 94.6 / 88.5 / 68.7
     - 91.36%
     - 142,586
     - 29 / 20, 1099%
     - +0.02 / +0.08
     - 59,504
   * - E on the west edge only
     - 2
     - 108.6 / 97.8 / 89.6 / 72.4
     - 93.08%
     - 150,355
     - 26 / 26, 1101%
     - -0.42 / +0.07
     - 60,946
   * - E with the placer's room for routes
     - 1
     - 100.6 / 94.9 / 85.1 / 71.5
     - 88.95%
     - 128,163
     - 22 / 21, 550%
     - -2.76 / +0.01
     - 56,154
   * - E and B
     - 1
     - 90.5 / 86.0 / 79.8 / 64.5
     - 81.17%
     - 128,535
     - 30 / 23, 1193%
     - -3.58 / +0.01
     - 57,136
   * - A, routability-driven, density at most 0.75
     - 1
     - 115.8 / 99.2 / 92.8 / 70.2
     - 95.64%
     - 136,565
     - 22 / 36, 706%
     - -0.16 / +0.09
     - 60,261
   * - A, routability-driven, density at most 0.75
     - 2
     - 120.6 / 102.7 / 96.3 / 76.5
     - 99.99%
     - 165,131
     - 23 / 38, 1030%
     - -0.11 / +0.03
     - 61,880
   * - A, routability-driven, density at most 0.70
     - 1
     - 113.0 / 98.3 / 90.9 / 70.2
     - 94.21%
     - 136,305
     - 26 / 40, 853%
     - -0.37 / +0.10
     - 59,867
   * - A, met1 adjustment 0.55 in place of 0.45
     - 1
     - 134.4 / 100.6 / 90.6 / 74.0
     - 98.81%
     - 163,452
     - 26 / 47, 1060%
     - -0.20 / +0.09
     - 56,994
   * - A, the capture registers moved before the scan chains are stitched
     - 1
     - 108.6 / 98.8 / 87.5 / 71.8
     - 92.70%
     - 143,523
     - 22 / 45, 1028%
     - +0.04 / +0.02
     - 57,072
   * - A, the capture registers moved before the scan chains are stitched
     - 2
     - 110.3 / 99.5 / 89.9 / 73.8
     - 94.36%
     - 147,370
     - 21 / 48, 1244%
     - +0.26 / +0.08
     - 58,884
   * - A, 5,298 registers of the sequencer, weight, reciprocal unit, ingress,
       formatter and result chain started in their areas of the plan
     - 1
     - 134.8 / 112.5 / 107.3 / 87.6
     - 111.35%
     - 229,639
     - 50 / 27, 1133%
     - +0.07 / +0.10
     - 63,016

Two more starts ran on dbd5545 with the capture muxes moved:

.. list-table::
   :header-rows: 1

   * - Change
     - Seed
     - met1 / met2 / met3 / met4 (%)
     - Total
     - Overflow
     - Worst gcells
     - Setup / hold (ns)
     - Cells
   * - The lanes' 320 result registers started across the lane band
     - 1
     - 117.4 / 98.2 / 94.2 / 72.2
     - 96.52%
     - 145,593
     - 27 / 27, 748%
     - +0.16 / +0.09
     - 59,688
   * - The lanes' 320 result registers started across the lane band
     - 2
     - 115.7 / 100.0 / 92.7 / 74.4
     - 96.64%
     - 150,429
     - 23 / 29, 953%
     - +0.07 / +0.07
     - 60,819
   * - Every lane's 231 registers started in its own slice of the lane band
     - 1
     - 124.4 / 106.6 / 99.5 / 81.2
     - 103.83%
     - 177,735
     - 25 / 40, 1472%
     - -0.12 / +0.10
     - 60,491

The edge-channel blockages and a second repair on the global routes ran
again on commit f3345ec, which holds the moved capture muxes:

.. list-table::
   :header-rows: 1

   * - Change
     - Seed
     - met1 / met2 / met3 / met4 (%)
     - Total
     - Overflow
     - Worst gcells
     - Setup / hold (ns)
     - Cells
   * - Flow as it stands
     - 1
     - 111.6 / 101.4 / 89.8 / 74.6
     - 95.40%
     - 152,289
     - 24 / 50, 1042%
     - -0.21 / +0.10
     - 57,232
   * - Flow as it stands
     - 2
     - 108.8 / 99.8 / 89.3 / 74.1
     - 94.04%
     - 148,443
     - 21 / 53, 1249%
     - +0.38 / +0.00
     - 58,805
   * - Flow as it stands
     - 3
     - 113.3 / 102.7 / 90.9 / 75.4
     - 96.59%
     - 158,859
     - 30 / 50, 1143%
     - -0.52 / +0.09
     - 57,214
   * - E: soft blockages on every edge channel beside a macro
     - 1
     - 91.4 / 88.6 / 78.7 / 67.1
     - 82.38%
     - 127,496
     - 21 / 22, 1179%
     - -1.45 / +0.06
     - 55,843
   * - E
     - 2
     - 91.8 / 86.2 / 78.0 / 64.6
     - 81.05%
     - 114,037
     - 20 / 21, 725%
     - -1.23 / +0.06
     - 54,542
   * - E without the south edge channel
     - 1
     - 104.0 / 92.2 / 85.5 / 68.3
     - 88.50%
     - 140,217
     - 24 / 22, 762%
     - -0.91 / +0.08
     - 62,090
   * - E without the south edge channel
     - 2
     - 98.4 / 90.8 / 83.9 / 66.7
     - 86.02%
     - 118,217
     - 20 / 27, 610%
     - -0.98 / +0.03
     - 55,285
   * - E and a second repair after the antenna repair
     - 1
     - 91.4 / 88.6 / 78.7 / 67.1
     - 82.38%
     - 127,496
     - 21 / 22, 1179%
     - -1.35 / -0.18
     - 56,097
   * - A second repair after the antenna repair
     - 1
     - 111.6 / 101.4 / 89.8 / 74.6
     - 95.40%
     - 152,289
     - 24 / 50, 1042%
     - +0.12 / +0.10
     - 57,363
   * - A second repair after the antenna repair
     - 2
     - 108.8 / 99.8 / 89.3 / 74.1
     - 94.04%
     - 148,443
     - 21 / 53, 1249%
     - +0.07 / +0.01
     - 59,611
   * - A second repair after the antenna repair
     - 3
     - 113.3 / 102.7 / 90.9 / 75.4
     - 96.59%
     - 158,859
     - 30 / 50, 1143%
     - -0.24 / +0.02
     - 57,358

The settings that were not kept, and why:

* Without the placer's own repairs (B, ``-keep_resize_below_overflow 0``),
  the netlist stays as synthesized and usage falls by 10 points, but the
  repair on the global routes ends 1 ns further from closure (-1.58 ns, and
  -0.82 ns with A). Keeping only the second pass (at overflow 0.18) lowered
  the total but made the worst horizontal gcell 36 tracks over.
* The soft blockages on the edge channels (E) gave the largest gain, 13 to
  14 points at every seed on both commits. A 25 um strip beside a macro has
  wires on one side only, and with A at seed 1 about 1,300 cells, mostly the
  reciprocal unit's logic and its buffers, packed the strip west of u_spc0
  and made the worst gcells there. Without the strips the cells need a
  density of 0.73 against 0.64, and setup after the repair ended between
  -0.37 and -1.45 ns in four runs. The worst paths run from the sequencer to
  the weight unit, and some of their nets are detoured by the router, such
  as 0.63 pF on a net of 572 um through the west opening. Leaving the south
  channel open, or blocking the west channels alone, did not recover setup
  at both seeds.
  Partial blockages (``-max_density 30``) in place of soft ones stopped
  placement, because ``check_placement`` then fails on the taps under them
  (DPL-0033).
* A second repair of slew, load and setup on the global routes, after the
  antenna repair, changed setup by +0.33, -0.31 and +0.28 ns at seeds 1 to
  3, with 130 to 800 more cells, and left hold at +0.01 ns or more. It does
  not help at every seed, and it did not recover E.
* The placer's room for routes (routability-driven, with the swelling capped
  at a density of 0.75 or 0.70, since without the cap it packs channels to
  0.99) lowered the overflow at seed 1 and raised it at seed 2 (165,131
  against 146,909). Its default mode on E lost 2.8 ns of setup. These need
  the router's own option that makes no room for routes to go from the tool
  layer.
* A larger met1 adjustment moved almost nothing to met3, and the overflow
  rose to 163,452 tracks.
* Starting the sequencer's, the weight unit's and the reciprocal unit's
  registers east of u_spc1, where the plan puts them, made the placed wire
  23% longer and the overflow 229,639 tracks. Starting only the lanes'
  result registers across the lane band brought the lanes there (median x
  908 um in place of 1,834 um) and the sequencer east of u_spc1. It cut the
  worst vertical gcells from 46 and 47 to 27 and 29 tracks, but the total
  overflow fell 4% at seed 1 and rose 0.4% at seed 2, with 600 and 4,000
  more cells. Every lane in its own slice drew the weight unit east as
  well, and the overflow rose to 177,735 tracks.
* Moving the capture registers and muxes right after global placement, so
  that the scan chains are stitched with them in place, cut the scan wire
  from 136 to 106 mm and lowered the overflow 4% at seed 1, but raised it
  0.3% at seed 2.

The centre row's orientation was not tried, because the census does not
point at it. Of the 305 nets that cross the centre row with A at seed 1
(``--across 521 918.5``), 22 carry port-1 words of the working banks. The
rest are mostly the sequencer's own nets (40), the staged words of u_fac0 and
u_fac1 (32) and the event buffer's words to the sequencer (27).

Next cause
----------

After the capture muxes, the largest classes are the sequencer's and the
operand bus's, 1.19 m of the 2.10 m in long nets. The lanes' registers
gather east of u_spc1 (median x 1,834 um), and the weight unit stands in the
south-west (median 763, 305 um) beside u_evb, whose words it reads, so every
operand word is broadcast across the die. The sequencer's parts spread over
the whole block: u_solve east of u_spc1, u_column beside u_wkl and u_rbf,
u_drain in the west of the lane band and u_entry in the south band. With the
lanes started in the lane band, the lanes and the sequencer took their
places of the plan, but the weight unit stayed in the south-west and the
overflow hardly moved. The arrangement of the units, the weight unit's place
against the lanes above all, or the sequencer's own structure is the next
change. No placement setting tried here reaches it.

What failed or was not checked
------------------------------

* No run with the kept change reaches 100% or less on met1, and 45% to 47%
  of the die still asks for more than detailed routing can fill. The
  congestion report holds at most 20,000 entries, so the stage's gate counts
  20,000 gcells over capacity while about 55,000 gcell edges are short. Detailed routing was not run.
* Setup after the repair misses the -0.25 ns gate at seed 3 with and without
  the moved muxes (-0.87 and -0.70 ns on dbd5545), and at seed 1 without
  them on 6120788 (-0.52 ns). The gate was read as -0.25 ns, not against the
  run without the change.
* The trials ran without the reset trees. Only the kept change was measured
  with them.
* Scan chain links of 200 um and more (394 nets, 143 mm with the moved
  muxes) come from the stitching order. On 6120788 about 170 of them join
  capture registers, which reach their pins only after the chains are
  stitched.
* The long-net wire is taken between pin centres, so its total (4.10 m)
  differs from the 4.58 m given for the same stage in the three-row record.
* The trials ran at seeds 1 and 2, the kept change at seeds 1 to 3. The seed
  moves the total by 1 to 2 points (4 in the routability-driven mode), and
  setup after the repair by up to 1.1 ns.
