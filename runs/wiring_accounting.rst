Wiring accounting of release 1.0
================================

Release 1.0 does not route, and the plan's revision (KYANITE-SUE
architecture, section "Routability revision after release 1.0") asks for the
wiring to change rather than the logic. This record gives the accounting that
the changes start from: the cells and area of every unit, the sequencer by
function, the placed area of each unit in the release layout, and the wire of
the global routes by class and by the unit that drives it, with the expected
gain of each planned change.

You rerun it with ``make accounting`` (the include ``accounting.mk``) and
check the script with ``make accounting-selftest``.

What was read
-------------

Every figure comes from commit ccc3cf8:

* The netlist with the units and the sequencer's submodules kept, which
  ``make accounting`` synthesized in its own build folder
  (``build/accounting``). It is byte for byte the netlist of the same command
  in the main build, 43,499 cells with the nine SRAMs.
* The flow of ccc3cf8 run to global routing with 8 threads
  (``build/flow/7_place.def`` and ``9_groute.def`` and the global routing
  log of the main build). Its global routes ask met1 111.99%, met2 101.65%,
  met3 88.97% and met4 73.37%, the figures of release 1.0.
* The trial synthesis whose made-up cell names begin with their module's path
  (``build/grouped``), only to cross-check the units.

The layout files were passed on the command line::

  make accounting THREADS=4 ACCOUNTING_PLACED=.../build/flow/7_place.def \
      ACCOUNTING_ROUTED=.../build/flow/9_groute.def \
      ACCOUNTING_ROUTING_LOG=.../build/flow/logs/9_groute.log \
      ACCOUNTING_GROUPED=.../build/grouped/flow/1_synth.v

Units
-----

Synthesis areas are the Liberty areas. The layout counts the LEF size of each
placed cell. Registers name their unit in the flat layout, and every other
cell takes the unit of its neighbours by the census's label propagation.
Repair and port buffers are given to the unit around them but shown in a
column of their own. Taps (15,321 um2), the reset trees (1,152 um2) and the
6 scan lockup latches are counted apart. The placement holds no clock tree
and no fill yet.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Placed (um2)
     - Repair buffers (um2)
     - Growth
   * - u_ingress
     - 786
     - 8,080
     - 9,683
     - 1,172
     - +34%
   * - Eight lanes (lane scopes)
     - 12,718
     - 121,944
     - 135,849
     - 9,464
     - +19%
   * - u_mac_array own logic (result chain)
     - 830
     - 10,298
     - 11,225
     - 741
     - +16%
   * - u_operand_bus
     - 491
     - 3,473
     - with its neighbours
     -
     -
   * - u_recip
     - 3,037
     - 21,761
     - 24,969
     - 3,597
     - +31%
   * - u_weight
     - 5,927
     - 71,032
     - 87,351
     - 7,672
     - +34%
   * - u_seq
     - 17,462
     - 140,851
     - 153,560
     - 23,424
     - +26%
   * - u_formatter
     - 499
     - 6,138
     - 7,321
     - 2,496
     - +60%
   * - Read stages
     - 451
     - 9,047
     - 12,004
     - 3,256
     - +69%
   * - Top level (capture registers, reset synchronizers)
     - 1,289
     - 17,373
     - 19,207
     - 2,459
     - +25%
   * - Total, with taps and the cells counted apart
     - 43,490
     - 409,999
     - 477,738
     - 54,281
     - +30%

The single lanes range from 16,839 to 20,249 um2 placed (+10% to +33%).
The operand bus has no registers, so its cells are counted with the lanes
and capture registers around them. With the units kept, synthesis gives
1,263 cells more than the grouped trial (42,227 cells without the SRAMs),
most of them in the sequencer (17,462 against 15,511), because logic is not
shared across the kept boundaries.

The sequencer
-------------

By kept module, the four datapath modules (column store 23,025, entry
scaling 24,377, drain 18,011 and back substitution 16,231 um2) hold 81,644
um2, 58% of the sequencer. Its own logic holds 52,117 um2 and 972 flops.

By function, each register is sorted by its name and every other cell is
shared evenly among the functions of the registers and outputs that its
forward cone reaches first. The split runs over the sequencer with its
submodules, so candidate selection (in the drain module) and the solution
values (in the back substitution) count under their own function.

.. list-table::
   :header-rows: 1

   * - Function
     - Flops
     - Logic cells
     - Area (um2)
     - Share
   * - Addressing (address, data, chip select and write enable registers)
     - 322
     - 3,080
     - 25,086
     - 17.8%
   * - Entry scaling
     - 87
     - 3,406
     - 24,606
     - 17.5%
   * - Solution and result
     - 373
     - 1,986
     - 20,278
     - 14.4%
   * - Column store
     - 323
     - 2,013
     - 18,948
     - 13.5%
   * - Phase control (phase, state and decision counters)
     - 265
     - 705
     - 10,602
     - 7.5%
   * - Drain
     - 194
     - 513
     - 7,419
     - 5.3%
   * - Candidate selection
     - 67
     - 785
     - 5,955
     - 4.2%
   * - Exponents
     - 119
     - 400
     - 5,177
     - 3.7%
   * - Back substitution
     - 171
     - 204
     - 5,034
     - 3.6%
   * - a operands (logic into ``common``)
     - 0
     - 652
     - 4,239
     - 3.0%
   * - Lane controls (logic into ``select_b``, ``lane_en`` and the rest)
     - 0
     - 568
     - 3,274
     - 2.3%
   * - Residual
     - 71
     - 315
     - 3,495
     - 2.5%
   * - Event header and y scaling, weights and fitted signal, prefetch,
       reciprocal operands, residual format
     - 140
     - 634
     - 6,739
     - 4.8%
   * - Total (68 clock gates included in the area)
     - 2,132
     - 15,262
     - 140,851
     -

Wire by class
-------------

The census of the global-routed DEF sorts every net by the units at its ends
(``flow/long_nets.py``) and the driving unit is the unit of the driver cell.
Lengths are half-perimeters of the pins. All nets hold 3.77 m and the nets of
200 um or more 2.05 m, against 6.02 m of global routes.

.. list-table::
   :header-rows: 1

   * - Driving unit
     - Nets of 200 um or more
     - Their wire (mm)
     - Share
     - All nets (mm)
   * - u_seq
     - 2,114
     - 828.7
     - 40.5%
     - 1,437.0
   * - u_weight
     - 816
     - 293.7
     - 14.3%
     - 577.0
   * - Read stages
     - 385
     - 158.4
     - 7.7%
     - 204.1
   * - Eight lanes
     - 1,129
     - 393.4
     - 19.2%
     - 829.0
   * - Top level
     - 351
     - 122.7
     - 6.0%
     - 186.6
   * - u_recip
     - 330
     - 105.7
     - 5.2%
     - 253.0
   * - u_formatter
     - 217
     - 83.0
     - 4.1%
     - 117.8

The largest classes are the sequencer's own nets (``seq -> seq``, 230.3 mm),
its nets to the bank pins (``seq -> banks``, 132.5 mm), the read stages'
nets between banks (113.4 mm) and the lane drains into the sequencer
(``lanes,seq -> seq``, 111.6 mm). The weight unit's clock nets take 61.4 mm.
The operand bus nets show up as driven by lanes 0 and 2, whose neighbours
took its unnamed cells.

Expected gains
--------------

Each gain is the half-perimeter that the change takes from the nets of 200
um or more that it moves. It is given as routed wire at the design's ratio of
1.60 um of global route per um of half-perimeter, and as points of the
horizontal (99.3%) and vertical (90.7%) track demand, in proportion to the
half-perimeter in that direction (2.108 m and 1.661 m for all nets).

.. list-table::
   :header-rows: 1

   * - Change
     - Nets moved
     - Routed wire given up (m)
     - Horizontal points
     - Vertical points
   * - b operands selected at the source
     - 1,158 (435 mm)
     - 0.31
     - 9.2
     - 0
   * - Sequencer datapath in one cluster at the lane exits
     - 722 (284 mm)
     - 0.24
     - 3.5
     - 4.1
   * - Sequencer addressing beside the port pins (upper bound)
     - 347 (133 mm)
     - 0.20
     - 3.9
     - 2.3
   * - One lane outside the band
     -
     - 0.04
     - 1.1
     - 0
   * - Two lanes outside the band
     -
     - 0.06
     - 1.8
     - 0
   * - Detector constants in one cluster
     - 362 (124 mm)
     - 0.09
     - 1.5
     - 1.3
   * - Every unit in a region
     - 1,084 (371 mm)
     - 0.25
     - 3.5
     - 4.5

The methods are these:

* b operands at the source: every net into the lanes from another unit
  goes. In its place each lane gets 18 bits from the middle of the lanes'
  placed centres, and 61 wires (the even and odd a words, each lane's enable
  and clear, and the 9 array controls) run the lanes' span of 915 um. All of
  it is counted horizontal, and the vertical wire is taken as unchanged.
* A cluster or a region is a square of the placed area at 62%. A net inside
  it spans a third of the side each way, never more than it does now. The
  datapath cluster is 84,312 um2 (369 um a side), the weight unit 95,024 um2
  (391 um).
* Addressing: each net from the sequencer to a bank pin falls to 30 um. The
  nets into the moved registers are taken as no longer than now, so the
  figure is an upper bound.
* Lanes outside the band: the band wire of the first change, less the lanes
  farthest from the middle, whose own wires at the exits are taken as short.

The changes move overlapping nets, so their gains do not add. The first one
is the largest single gain (9.2 points of the horizontal demand), and the
sequencer datapath cluster, its addressing and the regions together come to
about the same again. None of these alone brings the horizontal demand from
99.3% to the plan's 75%. The layout also adds 30% to the synthesis area at
placement, most in the sequencer (36,132 um2, of which 23,424 um2 are repair
buffers) and the weight unit (23,992 um2), so the repair that follows the
long wires is part of what each change can give back.

Not run or not checked
----------------------

* No layout was run. The placed and global-routed DEFs are those of the main
  build of ccc3cf8, whose identity with the release layout rests on its
  global routing figures.
* Placed area is that of placement, before the clock trees and the repair on
  global routes, so it is below the routed 569,235 um2 of the release.
* Half-perimeters stand in for routed length, and one ratio (1.60) converts
  them for every class. The gains are estimates from that model and have not
  been checked by a global-route trial.
* Units of unnamed cells come from label propagation. One cell (6 um2)
  took no unit, because all its neighbours sit on nets of more than 64
  pins.
