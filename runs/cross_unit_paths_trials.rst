Cross-unit paths at global routing without placement repair
===========================================================

Global placement without its own repair asks 9 to 13 points less of the
tracks than the flow, but setup at the end of global routing then missed the
2% of the period at one seed of three (run record "Sequencer decodes at
global routing without placement repair"). The paths that missed all ended
a long wire between two units in logic or in a multiplier, in the same
cycle. On the capture trial of branch ``capture`` (commit 81eee04, seed 2)
the worst was the fitted signal into the weight unit's variance product::

   Startpoint: u_seq.u_drain.fitted[9]$_DFF_P_
   Endpoint: u_weight.gain_product[26]$_DFF_P_
                                       -1.876   slack (VIOLATED)

On the weight change below (commit b368f30, seed 3) it was the final-sum
record through the pivot decode, the drain's accumulator select, the back
substitution's rounding and the entry scaler's second multiplier, with 4.5
ns of decode ahead of 2 ns of wire::

   Startpoint: u_seq.late[7][12]$_DFF_PP0_
   Endpoint: u_seq.u_entry.second_product[32]$_DFF_P_
    10.360  ^  u_seq._07700_/Y (sky130_fd_sc_hd__inv_2)
    12.253  ^  load_slew69531/X (sky130_fd_sc_hd__buf_1)
                                       -2.633   slack (VIOLATED)

Changes
-------

Each change ends one of these paths at a flop. None changes a result, a
cycle count or the pivot latency.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Commit
     - Change
     - Flops
   * - 5f89485
     - The result chain's capture and shift are registers formed a cycle
       ahead (branch ``capture``, merged in 7273768)
     - 2 added
   * - b368f30
     - The weight unit registers the selected gain and the clamped fitted
       signal in place of their product, and multiplies in its second stage
       with the add
     - none (33 for 33)
   * - 6b6f94a
     - The pivot flag is a register formed from the final-sum record a stage
       ahead, and the drain's accumulator select takes the solve and pivot
       flags in place of a decode of the phase
     - 1 added

sequencer_tb compares the registered capture, shift, pivot, solve and
Cholesky flags with their decode in every cycle, and fails at once when the
pivot flag is formed a stage late. Every unit testbench, the review cases,
the bench, coverage and the mutants pass on 6b6f94a, and synthesis gives
399,218 um2 (44.3% of the rows, against 403,411 um2 on commit d9853cf).

Results
-------

Every trial is ``make groute THREADS=4`` (``THREADS=3`` for p-f1, p-f2,
p-n1 and p-n3), at the seed given, with the placer's repair (flow) or
without it (``PLACE_REPAIR=0``). Demand is read from the first congestion
report (``GRT-0096``) as the specification defines it, and setup, hold and
area at the end of the stage, taps not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 9 10 9 12

   * - Build
     - Total
     - Horizontal
     - Vertical
     - Wire (m)
     - Setup (ns)
     - Hold (ns)
     - Area (um2)
   * - f1, b368f30, flow, seed 1
     - 92.61%
     - 98.3%
     - 86.8%
     - 5.84
     - +0.06
     - +0.07
     - 568,036
   * - f2, b368f30, flow, seed 2
     - 94.70%
     - 100.7%
     - 88.5%
     - 6.01
     - +0.25
     - +0.09
     - 561,418
   * - n1, b368f30, no repair, seed 1
     - 82.05%
     - 85.5%
     - 78.5%
     - 5.23
     - -1.13
     - +0.04
     - 563,041
   * - n2, b368f30, no repair, seed 2
     - 82.45%
     - 86.8%
     - 77.9%
     - 5.24
     - -0.54
     - +0.03
     - 572,375
   * - n3, b368f30, no repair, seed 3
     - 87.07%
     - 92.5%
     - 81.5%
     - 5.52
     - -2.63
     - +0.09
     - 555,365
   * - p-f1, 6b6f94a, flow, seed 1
     - 94.63%
     - 100.0%
     - 89.1%
     - 5.96
     - +0.60
     - +0.07
     - 555,677
   * - p-f2, 6b6f94a, flow, seed 2
     - 91.62%
     - 96.7%
     - 86.4%
     - 5.79
     - -0.23
     - +0.06
     - 548,355
   * - p-n1, 6b6f94a, no repair, seed 1
     - 82.84%
     - 85.6%
     - 80.0%
     - 5.25
     - -1.28
     - +0.10
     - 554,612
   * - p-n2, 6b6f94a, no repair, seed 2
     - 83.19%
     - 87.6%
     - 78.7%
     - 5.30
     - -0.87
     - +0.08
     - 554,443
   * - p-n3, 6b6f94a, no repair, seed 3
     - 83.32%
     - 87.0%
     - 79.5%
     - 5.27
     - -0.19
     - +0.09
     - 556,915

With the repair the flow meets the 2% condition at seeds 1 and 2 on both
commits (the worst -0.23 ns), at 91.6% to 94.7% of the tracks, against
94.97% and 95.86% on commit 32c5dc1.

Without it the demand is 82.0% to 83.3% at every seed on 6b6f94a, and the
three seeds lie within 0.5 points, where commit 90494bb spread over 2.2
points. Setup meets the condition at seed 3 only. The worst paths at seeds
1 and 2 both end at the entry scaler's second multiplier, from the pivot
flag through the drain select and the back substitution's rounding
(-1.281 ns) and from the reciprocal unit's mantissa, which the first cycle
of each column multiplies without a register (-0.872 ns)::

   Startpoint: u_recip.mant[7]$_DFF_P_
   Endpoint: u_seq.u_entry.second_product[35]$_DFF_P_
                                       -0.872   slack (VIOLATED)

Global placement's repair therefore stays. The area at the end of the stage
is 548,000 to 572,000 um2 either way (growth of 37% to 43% from synthesis),
so the lower demand without the repair comes from where the cells stand,
not from fewer cells.

Where the overflow lies
-----------------------

The congestion report of n2 lists 64,138 tracks of horizontal and 40,282 of
vertical overflow. Summed in strips of 20 um, the horizontal overflow lies
in the lane band (about 4,000 tracks a strip from y 900 to 1,050 um), the
south band (4,200 to 5,000 a strip from y 440 to 520 um) and the south edge
channel (3,500), and the vertical overflow in the three openings of the
centre row (600 to 1,000 tracks a strip each, from y 520 to 920 um). On
p-n3 the placer put the array east of u_spc1 and below the keep-out (x 1,472
to 2,269 um), the entry scaler in the south band (centre x 1,513, y 436),
the column store beside u_rbf (x 1,854, y 535) and the reciprocal unit in
the south row's gap east of u_fac1 (x 1,562, y 152). The weight unit's
cells spread from x 456 to 1,644 um and from y 22 to 971 um, over every
band. The paths above cross the centre row between these places.

Entry scaler operand stage
--------------------------

Branch ``entry`` registers every operand of the entry scaler's two
multipliers at its input (commit bc87727), which takes column 0's spare
pivot cycle (16 cycles, the limit) and 36 cycles an event (4,231 at the
bench, 4,212 in the model). Its unit testbenches, the frozen bench cases
and the mutants pass. Commit cce8e1b then opens the drain's best-candidate
clock gate on every candidate sum and lets the compare select the data,
because the compare ended at the gate's enable at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 9 10 9 12

   * - Build
     - Total
     - Horizontal
     - Vertical
     - Wire (m)
     - Setup (ns)
     - Hold (ns)
     - Area (um2)
   * - e-n1, f865394, no repair, seed 1
     - 82.18%
     - 85.3%
     - 79.0%
     - 5.20
     - -0.36
     - +0.07
     - 542,035
   * - e-n2, f865394, no repair, seed 2
     - 81.70%
     - 87.5%
     - 75.7%
     - 5.16
     - +0.50
     - -0.12
     - 546,512
   * - e-n3, f865394, no repair, seed 3
     - 81.36%
     - 87.0%
     - 75.5%
     - 5.15
     - +0.15
     - +0.04
     - 531,067
   * - e-f1, f865394, flow, seed 1
     - 95.35%
     - 103.7%
     - 86.7%
     - 5.97
     - +0.36
     - -0.01
     - 550,617
   * - e-f2, f865394, flow, seed 2
     - 91.05%
     - 96.5%
     - 85.4%
     - 5.75
     - +0.08
     - +0.10
     - 549,776
   * - d-n1, cce8e1b, no repair, seed 1
     - 81.72%
     - 85.7%
     - 77.6%
     - 5.18
     - -0.61
     - +0.05
     - 543,285
   * - d-n2, cce8e1b, no repair, seed 2
     - 84.11%
     - 89.7%
     - 78.4%
     - 5.30
     - +0.04
     - +0.09
     - 547,236
   * - d-n3, cce8e1b, no repair, seed 3
     - 81.61%
     - 87.2%
     - 75.9%
     - 5.16
     - -1.33
     - +0.07
     - 538,994
   * - d-f1, cce8e1b, flow, seed 1
     - 92.62%
     - 98.1%
     - 87.0%
     - 5.84
     - +0.36
     - +0.09
     - 554,205
   * - d-f2, cce8e1b, flow, seed 2
     - 93.55%
     - 97.8%
     - 89.1%
     - 5.88
     - +0.56
     - +0.10
     - 554,444

The stage removes both classes that missed on 6b6f94a. Without the placer's
repair it then meets the condition at seeds 2 and 3 and misses at seed 1 by
0.11 ns, on the pivot flag through the drain select and the candidate
compare into the best-candidate gate's enable. Commit cce8e1b ends that path
at a register, and the misses move again: at seed 1 the scaler's rounding
shift into the working banks' write data (-0.611 ns), at seed 3 the
residual delay line into the residual gate's enable (-1.333 ns), and the
weight unit's second stage (-0.259 ns)::

   Startpoint: u_seq.u_entry.shift[2]$_DFFE_PP_
   Endpoint: u_seq.bank_din0[73]$_DFF_P_
                                       -0.611   slack (VIOLATED)

Each fix has ended its path, and each trial has shown a new one at a seed
that met before, because the worst path follows where the placer puts the
units of the sequencer, and that changes with every netlist. The demand
without the repair stays at 81.4% to 84.1% whatever the path. The branch
costs the pivot latency's last spare cycle and 36 cycles an event without
meeting the condition at seeds 1 and 2, so it is not merged, and the
placer's repair stays.

Macro stack trial
-----------------

A trial on branch ``stack`` (commit 80c7ec8) exchanged u_spc1 and u_fac1, which have the same
size, so that one spectra bank faced each inner band. Nothing else changed.
It gave 93.40% at setup -0.92 ns with the repair and 81.51% at -3.00 ns
without it at seed 1, within the seed spread of the other trials, so the
exchange alone gains nothing. The array would have to be split between the
two bands for it to count, and the block table searched again, which the
specification's section "Routability revision" keeps as the next change.

Detector constants in one cluster
---------------------------------

A trial on branch ``weight`` (commit cbb7457) held the weight unit alone to
the lane band with the region table (``PLACE_REGIONS``), so that its 96
constants and their select stood together, 82,827 um2 of cells in
177,433 um2 of rows (46.7%). Every other cell stayed free. At seed 1 with the
repair global routing asked 101.65% of the tracks (106.6% horizontal, 96.5%
vertical) over 6.32 m of wire, and setup ended at -7.47 ns, hold at
-0.12 ns. The region closes the lane band to the sequencer, which placement
then spreads further over the south band and the openings, so the cluster
costs more wire than it saves, as the earlier region trials did.

Not run
-------

No trial was taken to detailed routing, since every one overflows.

Census
------

``make census`` ran afterwards on the placements of p-f1 and p-n3, with the
netlist of the units kept as modules. The make rebuilt p-n3's placement from
its unchanged inputs before counting, and its stages after placement were
not run again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Census
     - p-f1 (flow, seed 1)
     - p-n3 (no repair, seed 3)
   * - Placed mode, boundaries over 60% of 98
     - 79, worst 436% (west mouth of the band north of the centre row)
     - 61, worst 289% (mouth between u_wkn and u_wkl, south band)
   * - Placed mode, cross-sections of the band north of the centre row over 40%
     - 20 of 21, worst 193% (u_spc1's east edge)
     - 20 of 21, worst 207%
   * - Plan mode, units where placement puts them
     - 1 over 60%, 64% (centre row opening u_wkn | u_wkl)
     - 2 over 60%, 65% (the same opening)

Placed mode counts the units' own wiring as well, so both placements stand
far over both census rows of the revision, and the one without the repair
less so, as its global routing does.
