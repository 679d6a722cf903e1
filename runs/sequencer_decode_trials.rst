Sequencer decodes at global routing without placement repair
=============================================================

Global placement without its own repair lowers the demand of global routing,
but setup at the end of the stage then misses the 2% of the period that the
routability revision allows (run record "Unit regions and the lane operand
source at global routing", section "Placer without its own repair"). The
failing paths ran through the sequencer's control before reaching the
datapath. The worst, at seed 2, started at ``u_seq.drain_count[1]`` and
formed ``sum_position`` and ``sum_valid`` with two adders and a compare
before the column store's select, add and saturation::

   Startpoint: u_seq.drain_count[1]$_DFFE_PP0P_
   Endpoint: u_seq.u_column.g_entry[6].value[7]$_DFF_P_
       18    0.142    0.165    0.225   10.245 v u_seq._08234_/Y (sky130_fd_sc_hd__inv_8)
       23    0.127    0.153    0.206   15.855 v remap61996/Y (sky130_fd_sc_hd__inv_8)
                                       -2.301   slack (VIOLATED)

At seed 1 the worst ran from ``u_seq.phase[1]`` through the entry scaler's
operand selects into ``u_seq.u_entry.second_product`` (-2.115 ns).

Changes
-------

Each decode that these paths formed from counters and the phase is now
formed a cycle ahead from the next values of its sources, so that the
register holds exactly what the combinational form gave. No cycle count,
result or latency changes.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Commit
     - Change
     - Flops
   * - 07d014f
     - The column store's round-sum rounding and the lane drain's
       fitted-signal rounding enter their add as the carry, which removes a
       24-bit and a 25-bit increment from each path
     - none
   * - 90494bb
     - ``sum_valid`` and ``sum_position``, the drain target and exit select,
       the entry scaler's start and chain pair, and the fitted detector's
       range, each a register formed from next values. Flags for the
       fitted, residual, Cholesky and solve phases
     - 29 added, 5 removed (``drain_position``)
   * - 6ed49e8
     - One decode of the phase's end and next phase, from which the flags,
       the result chain's capture and shift, and a copy of the phase for the
       lane controls (``lane_phase``) are registered
     - 6 added

The unit testbenches (14 runs, sequencer_tb and pivot_latency_tb at 6, 8
and 10 lanes among them) pass on each commit, and so do the review cases and
the bench of ``signoff run --only lock,design,bench``, at 4,195 cycles per
event.

Results
-------

Every trial is ``make groute THREADS=4 PLACE_REPAIR=0`` at seed 1 or 2.
Demand is the total of the first congestion report (``GRT-0096``), and
setup and hold are the worst slacks at the end of the stage.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 11 11 10 10 11

   * - Build
     - Total
     - Horizontal
     - Vertical
     - Wire (m)
     - Setup (ns)
     - Hold (ns)
     - Area (um2)
   * - T5a, commit 73e235a, seed 1
     - 88.14%
     - 93.3%
     - 82.8%
     - 5.56
     - -2.115
     - -0.01
     - 589,458
   * - T5b, commit 73e235a, seed 2
     - 83.20%
     - 87.7%
     - 78.5%
     - 5.29
     - -2.301
     - +0.07
     - 556,942
   * - T6a, commit 90494bb, seed 1
     - 86.36%
     - 90.2%
     - 82.4%
     - 5.44
     - +0.122
     - +0.06
     - 568,309
   * - T6b, commit 90494bb, seed 2
     - 84.19%
     - 87.4%
     - 80.9%
     - 5.31
     - -0.752
     - +0.10
     - 564,807
   * - T7a, commit 6ed49e8, seed 1
     - 83.71%
     - 85.7%
     - 81.6%
     - 5.34
     - -0.033
     - +0.07
     - 571,332
   * - T7b, commit 6ed49e8, seed 2
     - 87.55%
     - 93.4%
     - 81.5%
     - 5.56
     - -2.799
     - +0.03
     - 542,270

Diagnosis
---------

At seed 1 both commits meet the 2% condition, and no path of the column
store, the drain or the entry scaler is left among the worst. At seed 2,
commit 90494bb left one class, the capture decode from ``u_seq.phase[3]``
to the lanes' result registers (-0.752 ns), which commit 6ed49e8 moved into
a register.

Trial T7b then failed widely. The clock-tree stage ended at +0.63 ns, and
on the global routes 1,102 endpoints missed before the repair (510 in T7a),
which could bring only part of them back::

   [INFO RSZ-9930] The repair is taken back (WNS -6.742, TNS -952.1, area +5.9%): timed in full, it ended worse than it began.
   [INFO RSZ-9943] Work on ends within reach took +0.06 % of area: 1022 endpoints miss (1157 before).

Its worst paths are wire, not logic. The path from ``u_seq.lane_phase[0]``
into ``lanes[1].u_lane.multiplier[5]`` passes six slew buffers and 1.25 ns
of launch-capture skew, and the one from ``u_seq.sum_position[6]`` into
``g_entry[12].value[6]`` ends on a 1.64 ns wire to the register. Its demand
(87.55%) and wire (5.56 m) are the highest of the four new trials. Between
T6b and T7b the netlist changed by six flops and the worst slack by 2 ns,
which is within the seed spread of 1.6 ns that the earlier record found on
equal netlists, so the trials cannot tell whether commit 6ed49e8 helped.

Global placement's repair therefore stays: the condition holds at seed 1
only.

Decision and the flow's own trials
----------------------------------

Commit 6ed49e8 left setup worse than commit 90494bb at both seeds, so it was
taken back (commit 1e9cdfa), and the RTL keeps the decodes of 90494bb. With
them the flow as it stands, with the placer's repair, was run again at both
seeds on commit 32c5dc1 (``make groute THREADS=4`` with ``PLACE_SEED=1`` and
``PLACE_SEED=2``). Setup at the end of the stage now meets the 2% condition at
both seeds, where the same flow on commit 73e235a ended at -0.224 and
-1.803 ns. The demand does not change.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 11 11 10 10 11

   * - Build
     - Total
     - Horizontal
     - Vertical
     - Wire (m)
     - Setup (ns)
     - Hold (ns)
     - Area (um2)
   * - T0b, commit 73e235a, seed 1, repair kept
     - 95.71%
     - 100.7%
     - 90.6%
     - 6.00
     - -0.224
     - +0.06
     - 587,901
   * - T0c, commit 73e235a, seed 2, repair kept
     - 95.82%
     - 100.1%
     - 91.4%
     - 6.02
     - -1.803
     - +0.10
     - 584,323
   * - T8a, commit 32c5dc1, seed 1, repair kept
     - 94.97%
     - 99.3%
     - 90.5%
     - 5.98
     - +0.182
     - +0.07
     - 574,500
   * - T8b, commit 32c5dc1, seed 2, repair kept
     - 95.86%
     - 101.3%
     - 90.3%
     - 6.03
     - -0.243
     - +0.08
     - 567,282

The decodes are kept for that: the flow's own setup at global routing no
longer depends on the seed by more than the 2% condition. Dropping the
placer's repair would still gain 9 to 11 points of the total demand (T6a and
T6b against T8a and T8b), once seed 2 meets the condition as well.

The census of build T8a (``make census BUILD=build/t8a PLACE_SEED=1``) in
plan mode, with the units in the regions where placement put them, has one
boundary over its 60% (the south band's mouth east of u_rbf, 73%) and three
cross-sections of a band over the revision's 40%: the north edge channel at
x 1106 (53%) and x 373 (44%), and the band east of u_spc1 at x 1564 (41%).
The lane band's cross-sections are at 18% to 29%, because placement puts the
lanes east of u_spc1. In placed mode 86 of the 98 boundaries are over 60%
(worst 431%).

Registered capture and shift
----------------------------

At seed 2 without the placer's repair only the result chain's capture decode
still failed (``u_seq.phase[3]`` into ``lanes[2].u_array_lane.result[30]``,
-0.752 ns). Commit 5f89485 (branch ``capture``) registered only ``capture``
and ``shift``, formed a cycle ahead from the next round record and drain
state (2 flops), with a sequencer_tb check that compares them with the old
decode in every cycle. The unit testbenches, the bench (4,195 cycles per
event) and the mutants passed on it. Trials on commit 81eee04:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Build
     - Total
     - Wire (m)
     - Setup (ns)
     - Hold (ns)
   * - No placer repair, seed 1
     - 81.72%
     - 5.20
     - -0.652
     - +0.09
   * - No placer repair, seed 2
     - 82.49%
     - 5.25
     - -1.876
     - +0.08
   * - Flow, seed 1
     - 90.34%
     - 5.72
     - +0.091
     - +0.10
   * - Flow, seed 2
     - 94.62%
     - 5.95
     - -0.095
     - +0.02

The capture class left the worst paths, but without the placer's repair
setup got worse at both seeds. The new worst ends are wire: at seed 1
``u_seq.phase[1]`` into ``u_seq.bank_cs0[4]`` behind a 0.72 pF net, at seed 2
``u_seq.u_drain.fitted[9]`` into ``u_weight.gain_product[26]`` behind an
inverter driving 0.98 pF. With the placer's repair the demand came out 4.6
and 1.2 points lower than on commit 32c5dc1, within the placer's spread, and
setup moved by -0.09 and +0.15 ns. The change does not gain reliably, so it
is not merged, and the placer's repair stays. Without it the demand is 81.7%
to 88.1% of the tracks in all eight trials on four RTL states, and setup at
one seed or the other misses by 0.65 to 2.8 ns on whatever long wire the
placement leaves, so the remaining misses come from the placement's
spread rather than from one logic path.

A third seed
------------

Both settings ran once more at seed 3 on commit 80bace7, whose RTL is that
of commit 32c5dc1 (``make groute THREADS=4 PLACE_SEED=3``, with and without
``PLACE_REPAIR=0``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Build
     - Total
     - Horizontal
     - Vertical
     - Wire (m)
     - Setup (ns)
     - Area (um2)
   * - Flow, seed 3
     - 97.92%
     - 101.2%
     - 94.5%
     - 6.15
     - +0.326
     - 573,210
   * - No placer repair, seed 3
     - 85.39%
     - 89.8%
     - 80.8%
     - 5.38
     - +0.072
     - 563,343

The flow meets the setup condition at all three seeds. Without the placer's
repair setup is met at seeds 1 and 3 and missed at seed 2 by 0.50 ns beyond
the allowed -0.25 ns, and the total demand is 84.2% to 86.4% against 94.97%
to 97.92% with the repair, 9 to 13 points lower at every seed. The flow
keeps the repair, because a seed that misses stands against the condition
whichever two seeds are picked.

What was not run
----------------

The trials ran once for each commit and seed; only commit 80bace7 ran at a third seed.
Detailed routing was not run on these commits. The lane controls (``a_mode``,
``select_b``, ``lane_en`` and the rest) are still decoded from
``lane_phase`` and the operand record in the operand cycle, and the column
store's 17-way select still comes after its position register.
