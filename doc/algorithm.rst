Algorithm
=========

The engine fits 16 dye signatures and one autofluorescence (AF) signature to
the 48 pulse areas of an event by weighted least squares. Every step is an
integer operation, and the reference model (model/kyanite_model.py with
model/datapath.py) defines each bit of every result. This document gives the
steps, the number formats, the memory maps, the cycle schedule, the result
words and the interfaces of the weight unit and the multiply-accumulate array.

Fit
---

An event passes through these steps:

1. Scaling. The sequencer reads the 48 areas of the slot and finds
   p = bitlen(OR of the areas). The internal scale is q = p - 16, from -16 to
   8, and the scaled areas are y(d) = area(d) x 2^-q, rounded half up and
   limited to 65,535. The largest y lies in [2^15, 2^16) unless the event is
   blank. For an event with a peak of at least 2^16, q equals the event shift
   that ingress writes into word 0.
2. Forward sums. The lanes form s(i) = sum over d of y(d) Q(d, i) for the 16
   dye columns and the last column of each of the 8 candidates. Q = A M' is
   the orthonormal basis of the unweighted design matrix, and M = L^-1 is the
   inverse of the Cholesky factor of A'A. Both are precomputed and stored in
   the factor banks. The dye part of L, M and Q is the same for every
   candidate, because the AF column is the last one. Each candidate column
   also has an 8-bit low part, and a second sum over the low parts is added
   to the candidate's s at a weight of 2^-8.
3. Candidate. The candidate with the largest magnitude of s(16 + c) is chosen, which is
   the one with the largest z(16)^2 and so the smallest unweighted residual.
   A tie goes to the lower index. The comparison uses the exact 40-bit sums.
   The chosen candidate's unweighted residual is at most 1% above the
   smallest, so closer candidates can be chosen in either order.
4. Initial solution. z is s rounded to 18 bits, and x0 = M' z uses the dye
   block of M and the chosen candidate's last row.
5. Two reweighting passes. Each pass computes the fitted signal f = A x, the
   variance V(d) = gain(d) x max(f(d), 0) + noise(d) in the scale of y, the
   weight w(d) = 1/V(d) through the reciprocal unit, the weighted normal
   matrix N = A'WA together with A'Wy and y'Wy, a power-of-two
   equilibration, the Cholesky factor of the equilibrated matrix augmented by
   A'Wy (its last row is the forward solution), and the back substitution.
6. Residual. The fitted signal of the final solution gives the residual
   R = sum over d of (y(d) - f(d))^2, and the abundances are scaled back to
   area units.

Numbers
-------

All values are two's complement integers. A real value v is held as
round(v x 2^F), and the table gives F as the number of fraction bits. "Round"
always means round half up, which is an addition of half a step before an
arithmetic right shift. "Saturate" clamps to the signed range of the stated
width and sets the range bit of the status. The lanes accumulate exact
products, so the order of the terms never changes a result.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Quantity
     - Width
     - Format
     - Range and origin
   * - area(d)
     - 24
     - unsigned integer
     - Pulse area from the event packet
   * - y(d)
     - 17
     - unsigned integer
     - 0 to 65,535, area scaled by 2^-q
   * - A(d, i)
     - 16
     - unsigned, 16 fraction bits
     - Spectra value, 0 to 65,535
   * - Q(d, i)
     - 16
     - signed, 15 fraction bits
     - Basis value, -32,767 to 32,767
   * - Q_low(d, c)
     - 8
     - signed, 23 fraction bits
     - Low part of a candidate basis value, -128 to 127
   * - M(i, m)
     - 18
     - signed, F_M fraction bits
     - Inverse factor entry, F_M from the factor header
   * - s(i)
     - 40
     - signed integer
     - Forward sum, at most 48 x 2^16 x 2^15 = 2^36.6
   * - s_low(c)
     - 40
     - signed integer
     - Low sum of a candidate, at most 48 x 2^16 x 2^7 = 2^28.6
   * - z(i)
     - 18
     - signed, -2 fraction bits
     - s(i) rounded by 2^17, at most sqrt(48) x 2^16 / 4 = 2^16.8
   * - x0(i), x(i)
     - 18
     - signed integer, y units
     - Abundance operand for the fitted signal, saturated
   * - f(d)
     - 18
     - signed integer, y units
     - Fitted signal, saturated
   * - gain(d)
     - 16
     - unsigned, 4 fraction bits
     - Area units a photoelectron, 0 to 4,095.94
   * - noise(d)
     - 24
     - unsigned integer
     - Read noise variance in area units squared, 1 to 2^24 - 1
   * - V(d)
     - 40
     - unsigned, 8 fraction bits
     - 16 gain max(f, 0) + noise 2^(8-q), limited to 2^39 - 1
   * - w(d)
     - 17
     - unsigned
     - Weight operand, 16 to 65,536, relative to the largest weight
   * - P(d, i)
     - 18
     - unsigned
     - Broadcast operand (w A 2^-15), at most 131,070
   * - N(i, j)
     - 32
     - unsigned
     - Stored matrix entry, weighted sum rounded by 2^7
   * - e(i)
     - 5
     - unsigned
     - Equilibration exponent, ceil(bitlen(N(i, i)) / 2)
   * - Ñ(i, j)
     - 18
     - signed, 17 fraction bits
     - Equilibrated entry N 2^(17 - e(i) - e(j)), 0 to 1 - 2^-17
   * - L(i, j)
     - 18
     - signed, 17 fraction bits
     - Factor entry, row 17 holds the forward solution
   * - r(j)
     - 18 + 7
     - mantissa and exponent
     - 1/sqrt of the pivot from the reciprocal unit
   * - x̃(i)
     - 18
     - signed, 13 fraction bits
     - Equilibrated solution, -16 to 16
   * - R
     - 40
     - unsigned integer
     - Residual in y units squared

Scaling and forward sums
~~~~~~~~~~~~~~~~~~~~~~~~

y(d) = min(65535, round(area(d) x 2^-q)). For q of 0 or below the areas are
shifted left, exactly. The forward sum of column i is
s(i) = sum over d of y(d) Q(d, i), with Q taken from the low or high half of
a basis word as a signed 16-bit value. z(i) = round(s(i) x 2^-17) for the 16
dyes and for the chosen candidate, saturated to 18 bits.

The 16-bit rounding of the candidate basis decides between two candidates
whose residuals differ by about 1%, so each candidate value carries a low
part

Q_low(d, c) = clamp(round((q(d, c) x 2^15 - Q(d, 16 + c)) x 2^8), -128, 127)

where q is the exact basis value. The candidate sums used from the candidate
step on are

s(16 + c) = sum over d of y(d) Q(d, 16 + c) + round(s_low(c) x 2^-8),
s_low(c) = sum over d of y(d) Q_low(d, c)

The low parts bring the basis error of the comparison down by a factor of
256. They are 8 bits wide, not 16, because the factor banks have 116 free
words, and 16-bit parts would need 192.

The basis avoids the cancellation that M b with b = A'y rounded to 18 bits
would suffer. Because the columns of Q are orthonormal, each product is
bounded by y and each z(i) carries the precision of y.

Initial solution
~~~~~~~~~~~~~~~~

x0(i) = round((sum over m >= i of M(m, i) z(m)) x 2^(2 - F_M)), saturated to
18 bits, where M(16, i) is the chosen candidate's last row. Each sum has at
most 17 terms of at most 2^17 x 2^17, so it stays below 2^38.1.

Fitted signal and weights
~~~~~~~~~~~~~~~~~~~~~~~~~

Two lanes form the fitted signal of one detector. The even lane sums the even
dye columns and the AF column, the odd lane the odd dye columns:

f(d) = sat18(round(even x 2^-16) + round(odd x 2^-16))

Each partial sum has at most 9 terms of at most 65,535 x 2^17, below 2^36.2.

The variance is put into the scale of y. With f in y units, the variance of
an area is gain x f x 2^q + noise, and the variance of y is that times 2^-2q.
Dropping the common factor 2^-q, which does not change the fit, gives
V = gain x f + noise x 2^-q. The engine keeps 8 fraction bits, so that the
noise term never becomes zero for q up to 8:

V(d) = min(2^39 - 1, 16 x gain(d) x max(f(d), 0) + noise(d) x 2^(8 - q))

gain(d) x f(d) is at most 2^16 x 2^17, so the first term stays below 2^37.
Only a blank or very dim event with a large noise value reaches the limit,
which sets the weight bit of the status.

The reciprocal unit returns 1/V(d) as (mant, exp). With E the largest exp of
the event, the weight operand is w(d) = round(mant x 2^-(E - exp + 1)), which
is 0 when the shift exceeds 17. A weight below 16 is raised to 16 and sets
the weight bit of the status. The largest weight lies in [2^15, 2^16], so
the weights span at most 2^12. A wider span would leave detectors whose share
of the normal matrix the 18-bit factor cannot resolve.

Weighted normal matrix
~~~~~~~~~~~~~~~~~~~~~~

The matrix has 18 columns: the 16 dyes, the chosen AF signature (16) and y
(17). Each of its 171 entries {i, j} is summed by one lane over the 48
detectors as

N(i, j) = round((sum over d of P(d, i) v(d, j)) x 2^-7)

where i is the broadcast column of the entry, P(d, i) = (w(d) a(d, i) +
2^14) >> 15 is formed by the weight unit, a and v are the spectra value or
y(d) of the column, and the lane operand v(d, j) is read in the same cycle.
Each sum is at most 48 x 131,070 x 65,535, below 2^38.6, and the stored value
fits 32 bits unsigned. Because P is rounded, the sum depends on which column
is broadcast. The orientation is therefore fixed by a table, the same for
every lane count (`Normal-matrix blocks`_).

Equilibration
~~~~~~~~~~~~~

e(i) = ceil(bitlen(N(i, i)) / 2) for i = 0 to 17, so that
N(i, i) 2^-2e(i) lies in [1/4, 1). Every entry of the 18 x 17 lower triangle
(rows 0 to 17, columns 0 to 16) becomes

Ñ(i, j) = min(2^17 - 1, round(N(i, j) x 2^(17 - e(i) - e(j))))

By the Cauchy-Schwarz inequality Ñ(i, j) is below 1, and so is every factor
entry, which lets the factor use 17 fraction bits. The power-of-two scale
costs one shift a value where the exact 1/sqrt scale would cost two
multiplies, and it loses less than one bit of the 18.

Cholesky
~~~~~~~~

For each column j from 0 to 16 and each row i from j to 17:

acc(i) = Ñ(i, j) 2^17 - sum over m < j of L(i, m) L(j, m)

The pivot is acc(j). A pivot at or below 2^18 (2^-16 in real terms) is
replaced by 2^18 and sets the pivot bit of the status. (mant, exp) =
recip(pivot, 1), and every other entry of the column becomes

u = sat18(round(acc(i) x 2^-17)),   L(i, j) = sat18(round(u x mant x 2^(exp + 1)))

Row 17 gives the forward solution z(j) = L(17, j). Each sum is at most
2^34 + 16 x 2^34, below 2^38.1.

Back substitution
~~~~~~~~~~~~~~~~~

For i from 16 down to 0, with (mant, exp) the pivot result of column i:

acc = z(i) 2^13 - sum over m > i of L(m, i) x̃(m)

v = sat18(round(acc x 2^-18)),   x̃(i) = sat18(round(v x mant x 2^(exp + 2)))

v has 12 fraction bits and lies in [-32, 32). The magnitude of acc stays below
2^30 + 16 x 2^34. The abundance operand for the next fitted signal is
x(i) = sat18(round(x̃(i) x 2^(e(17) - e(i) + 3))).

Residual
~~~~~~~~

R = sum over d of (y(d) - f(d))^2 with the difference saturated to 18 bits.
The sum is formed exactly in a 40-bit register of the sequencer, and each
square is at most 2^34.

Accumulator ranges
~~~~~~~~~~~~~~~~~~

Every lane sum in the fit is bounded above, and each bound is below
2^39 = 5.50e11, so no 40-bit accumulator wraps. The model asserts every
bound on every term.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Sum
     - Bound
     - Value
   * - Forward sum s(i)
     - 48 x 65,535 x 32,767
     - 1.03e11
   * - Low sum s_low(c)
     - 48 x 65,535 x 128
     - 4.03e8
   * - Initial solution
     - 17 x 2^17 x 2^17
     - 2.92e11
   * - Fitted signal, one lane
     - 9 x 65,535 x 2^17
     - 7.73e10
   * - Normal matrix entry
     - 48 x 131,070 x 65,535
     - 4.12e11
   * - Cholesky entry
     - 2^17 x 2^17 + 16 x 2^34
     - 2.92e11
   * - Back substitution
     - 2^17 x 2^13 + 16 x 2^34
     - 2.76e11

Memory maps
-----------

Spectra banks
~~~~~~~~~~~~~

u_spc0 and u_spc1 hold the spectra as the interface document defines them.
Dye word 8d + k holds dyes 2k (bits [15:0]) and 2k + 1 (bits [31:16]) at
detector d, in both banks. AF word 384 + 2d + k[0] of bank k[1] holds
candidates 2k and 2k + 1. Words 480 to 511 are unused.

Factor banks
~~~~~~~~~~~~

Factor word a is stored in bank a[10:9] (u_fac0 to u_fac2) at address
a[8:0]. The bank offsets below are addresses inside one bank. The model's
factor_words() produces every word from the spectra.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Banks
     - Addresses
     - Contents
   * - 0, 1
     - 0 to 287
     - Basis words. Word w (0 to 11) of detector d is in bank (w >> 1) & 1
       at address 6d + 2 (w >> 2) + (w & 1). Words 0 to 7 hold the dye basis
       columns 2w (bits [15:0]) and 2w + 1 (bits [31:16]). Words 8 to 11 hold
       the last basis column of candidates 2(w - 8) and 2(w - 8) + 1. Each
       half is signed with 15 fraction bits.
   * - 0, 1
     - 288 to 368
     - Working copy of the weighted factor, written by the engine
   * - 0, 1
     - 369 to 383, 435 to 447, 496 to 510
     - Low words of detectors 0 to 42, word 0 in bank 0 and word 1 in bank
       1, both at address A(d) = 369 + d for d below 15, 420 + d for d below
       28, and 468 + d above. Low word k holds Q_low(d, 4k + j) in bits
       [8j + 7:8j].
   * - 0, 1, 2
     - 384 to 434
     - Inverse factor M(r, c) of the dyes, c <= r <= 15, in bank
       (r + c) mod 3 at address 384 + B(r) + floor(c / 3), where
       B(r) = sum over k < r of (floor(k / 3) + 1)
   * - 0, 1, 2
     - 448 to 495
     - Last row M_c(16, c') of candidate c, in bank (c + c') mod 3 at address
       448 + 6c + floor(c' / 3)
   * - 0
     - 511
     - Header, bits [4:0] hold F_M
   * - 2
     - 0 to 383
     - Copy of the dye words (8d + k), written by the engine together with
       every dye configuration word
   * - 2
     - 496 to 505
     - Low words of detectors 43 to 47, word k at address 453 + 5k + d

An inverse factor word holds its entry in bits [17:0], sign extended to 32
bits. The layout puts the entries that one cycle needs into different banks:
six consecutive rows (or columns) at one column (or row) of M fall on the two
ports of the three banks. The model picks F_M as the largest value for which
every entry fits 18 bits.

The sequencer drops factor configuration words aimed at u_fac2 addresses 0 to
383, because the dye copy lives there. A factor word written to addresses 288
to 368 of u_fac0 or u_fac1 is harmless, because the engine writes those
addresses before it reads them. The copy of the dye words lets the lanes read
six spectra words a cycle in the normal-matrix phase.

Working banks
~~~~~~~~~~~~~

Entry (i, j) of the augmented lower triangle, j <= i <= 17, is at address
S(j) + i - j with S(j) = 18j - j(j - 1)/2. The table is 171 words long.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bank
     - Addresses
     - Contents
   * - both
     - 0 to 170
     - N(i, j) as 32-bit unsigned values, written to both banks in the
       normal-matrix phase
   * - u_wkn
     - 0 to 170
     - L(i, j) for even i - j - 1 overwrites N(i, j). The diagonal address of
       column j receives r(j) as {exp in [24:18], mant in [17:0]}.
   * - u_wkl
     - 0 to 170
     - L(i, j) for odd i - j - 1 overwrites N(i, j)
   * - u_wkn
     - 176 to 223
     - Weight of detector d at 176 + d, {exp in [24:18], mant in [17:0]}
   * - u_wkl
     - 176 to 192
     - Abundance operands x(i)
   * - u_wkl
     - 200 to 216
     - Forward values z(i) of the unweighted fit

Each factor entry is also copied to the scratch area of u_fac0 (even
i - j - 1) or u_fac1 (odd i - j - 1), at address 288 + H(j) + floor((i - j -
1) / 2) with H(j) = sum over k < j of floor((18 - k) / 2). An entry of either
class can then be read through four ports.

Event buffer
~~~~~~~~~~~~

Slot k occupies u_evb addresses 49k to 49k + 48, as the interface document
defines. The sequencer reads word 49k + 1 + d for area d through port 1.

Read ports by phase
~~~~~~~~~~~~~~~~~~~

Port 0 of u_spc0, u_spc1, u_fac0, u_wkn and u_wkl faces the lane band. Every
other read port faces away from it, and its staged word crosses a macro row
to reach the lanes or the sequencer. The table gives the ports that each
phase reads.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Phase
     - Lanes, facing ports
     - Lanes, other ports
     - Sequencer
   * - load
     -
     -
     - u_evb port 1, u_fac0 port 1
   * - projection
     - u_fac0 port 0
     - u_fac0 port 1, both ports of u_fac1, both ports of u_fac2 for the low
       words of detectors 43 to 47
     - u_evb port 1
   * - initial
     - u_fac0 port 0
     - u_fac0 port 1, both ports of u_fac1 and u_fac2
     - u_wkl port 1
   * - fitted, residual
     - u_spc0 and u_spc1 port 0
     - u_spc0 and u_spc1 port 1, u_fac2 port 0 with ten lanes
     - u_wkl both ports, u_evb port 1 in the residual
   * - matrix
     - u_spc0 and u_spc1 port 0
     - u_spc0 and u_spc1 port 1, both ports of u_fac2
     - u_wkn port 1, u_evb port 1, the tap
   * - cholesky
     - u_fac0 port 0
     - u_fac0 port 1, both ports of u_fac1, u_wkn and u_wkl port 1
     - both ports of u_wkn and u_wkl
   * - solve
     -
     - u_fac0, u_fac1, u_wkn and u_wkl port 1
     - u_wkn port 0

The normal matrix takes more than half of an event and reads six spectra
words a cycle, so it needs all six ports of the three banks that hold the
dye words. Only the spectra banks among them face the lane band. u_fac0 could
take the dye copy in place of u_fac2 only by trading contents with it (u_fac0
uses all 512 of its words and u_fac2 493). The basis words and the scratch
copies would then move to the south row, and the projection, the Cholesky and the back substitution would read
their factor words from the south row alone. One more word would also cross
the centre row, because slot 4 of the operand bus, which now takes u_fac2
port 0 or u_wkn port 1, both in the south band, would take a facing port or
a crossing one. The bank layout therefore stays as it is. The working banks
have no room for a copy of the dye words.

Normal-matrix blocks
--------------------

A block is 48 cycles in which every lane sums one entry over the detectors.
All lanes of a block share the broadcast column, and their own columns
(partners) must come from at most six spectra words, counting the broadcast
column's word. Six words are read a cycle, from both ports of u_spc0, u_spc1
and u_fac2 (the dye copy). The AF word comes from the spectra bank of the
chosen candidate, and y costs no spectra word.

The partners of each broadcast column are fixed. A set bit j of the mask
makes (column, j) an entry of that broadcast column.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Column
     - Mask
     - 
     - Column
     - Mask
   * - 0
     - 0x37FFD
     -
     - 9
     - 0x3DFFE
   * - 1
     - 0x37DFF
     -
     - 10
     - 0x3541C
   * - 2
     - 0x0A1F4
     -
     - 11
     - 0x10CBC
   * - 3
     - 0x1414C
     -
     - 12
     - 0x019EC
   * - 4
     - 0x07118
     -
     - 13
     - 0x23F08
   * - 5
     - 0x36438
     -
     - 14
     - 0x37844
   * - 6
     - 0x12D70
     -
     - 15
     - 0x3FDFB
   * - 7
     - 0x064F8
     -
     - 16 (AF)
     - 0x33194
   * - 8
     - 0x24DA0
     -
     - 17 (y)
     - 0x218DC

The sequencer walks the broadcast columns from 0 to 17 and takes each
column's partners in ascending order. A block closes when it has one partner
a lane, or when the next partner would need a seventh word. With eight lanes
each broadcast column takes one or two blocks, which gives 22 blocks for the
171 entries. Every block is full except those of columns 3, 4 and 8, which
have 6, 6 and 7 partners. The table was found by a search for the fewest
blocks with eight lanes. Nine and ten lanes also need 22 blocks, six lanes 38
and seven 37.

Schedule
--------

The sequencer runs one event at a time through fixed phases. Every phase is
pipelined to one operand set a lane a cycle, and the counts below follow from
the read latency of three cycles, the lane latency of three, the weight unit's
two-cycle product and variance, and the reciprocal unit's five cycles. The
table was produced by model/schedule.py (python3 model/schedule.py on commit
75e1d3e), which the model's cycles_per_event() returns phase by phase.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Phase
     - 6 lanes
     - 8 lanes
     - 10 lanes
     - Work
   * - load
     - 52
     - 52
     - 52
     - Read word 0 and 48 areas, find q
   * - projection
     - 294
     - 198
     - 198
     - Low sums of the 8 candidates (one block, two with six lanes), then
       forward sums of 24 basis columns, up to 8 a block
   * - candidate
     - 8
     - 10
     - 10
     - Drain the last block, compare, write z(16)
   * - initial
     - 46
     - 46
     - 46
     - x0 = M'z in rounds of 6 columns
   * - fitted (each pass)
     - 178
     - 139
     - 130
     - Fitted signal, variance, reciprocal, weights
   * - matrix (each pass)
     - 1,834
     - 1,072
     - 1,072
     - 38, 22 and 22 blocks of 48 cycles
   * - cholesky (each pass)
     - 557
     - 532
     - 532
     - 17 columns, forward solution in row 17
   * - solve (each pass)
     - 115
     - 115
     - 115
     - Back substitution on two lanes
   * - residual
     - 173
     - 134
     - 125
     - Fitted signal and sum of squares
   * - result
     - 20
     - 20
     - 20
     - 20 result words to the formatter
   * - total
     - 5,961
     - 4,176
     - 4,149
     -

With eight lanes the model gives 4,176 cycles an event, 16.5% below the
required 5,000 and within the 4,500 that the schedule aims for. Six lanes miss
5,000, because the block table is laid out for eight. The result words assume
that the formatter takes one word a cycle.

Cycles of the RTL
~~~~~~~~~~~~~~~~~

The RTL takes 18 cycles an event more than the model, and the bench measures
one more. The model counts each phase from the cycle in which its first read
is presented at an SRAM port to its last write or drain. The sequencer decides
each read one cycle before its port registers present it, and that cycle
belongs to the phase in the RTL. At the end of some phases the sequencer also
waits a cycle or two for the last drain, write or register (q in the load)
before it starts the next phase. The phases below are those that the pivot
latency testbench prints for one event with eight lanes, from the start of
the load to idle (``make unit-benches`` on commit e7474b6, and the same
testbench with LANES at 7 and 9).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - Model
     - RTL
     - Difference
   * - load
     - 52
     - 54
     - +2
   * - projection and candidate
     - 208
     - 208
     - 0
   * - initial
     - 46
     - 48
     - +2
   * - fitted (each pass)
     - 139
     - 140
     - +1
   * - matrix (each pass)
     - 1,072
     - 1,074
     - +2
   * - cholesky (each pass)
     - 532
     - 533
     - +1
   * - solve (each pass)
     - 115
     - 116
     - +1
   * - residual
     - 134
     - 137
     - +3
   * - result
     - 20
     - 21
     - +1
   * - total
     - 4,176
     - 4,194
     - +18

In the same run with six, seven, nine and ten lanes the RTL takes 5,979,
5,832, 4,194 and 4,161 cycles, 18, 22, 18 and 12 more than the model. The
extra cycle of the Cholesky is the one in which the sequencer decides its
first prefetch read. Every pivot and every last write of a column, in both
passes and at 6, 8 and 10 lanes, comes exactly one cycle later after the start
of the phase than in the model, so the pivot latency is the model's on every
column.

The bench's workload run measures 4,195 cycles from one result to the next
(FIGURE cycles_per_event, run record "Release 1.0 sign-off", commit 37a44ee),
with events queued in the event buffer. That is the RTL's 4,194 and the one
idle cycle in which the sequencer takes the next event after the last result
word. With 4,195 cycles an event the margin to 5,000 is 16.1%.

Phases
~~~~~~

- projection. The lanes take y(d) as common[0] and the basis half as b. The
  low block comes first. Lane l takes byte l mod 4 of low word l >> 2, which
  it reads through port 0 of u_fac0 (word 0) or u_fac1 (word 1) at A(d), or
  for detectors 43 to 47 through port 0 or 1 of u_fac2. With six lanes two
  blocks of four lanes read word 0 and word 1. Each basis block then reads
  four basis words a cycle from both ports of u_fac0 and u_fac1,
  with words 4g and 4g + 1 in u_fac0 and 4g + 2 and 4g + 3 in u_fac1, and y
  from u_evb port 1.
- candidate. Each block's sums are captured and drained one a cycle. The
  drain keeps the low sums, rounded by 2^-8, in eight registers of its own,
  so they use no write port. It rounds the dye sums to z and writes them to
  u_wkl, and adds the low sum to each candidate sum before the comparison.
- initial. Round r gives lanes 0 to 5 the columns 6r to 6r + 5. A round
  lasts at least six terms, the time its results take to drain, so the last
  round starts at row 11 with its lanes idle until their first term. Lane l reads
  M(m, 6r + l) from bank (m + l) mod 3 (for row 16, (c + l) mod 3) through
  port floor(l / 3), and z(m) arrives as common[0] from u_wkl port 1.
- fitted. Lanes 2p and 2p + 1 form the detector of pair p, with
  min(LANES / 2, 6) pairs a round. In eight cycles pair p reads the dye words
  of its detector through port p of u_spc0, u_spc1 and u_fac2 (in that
  order), the even lane takes the low half and x(2k) from common[0], the odd
  lane the high half and x(2k + 1) from common[1]. Then the pairs read their
  AF words from the chosen candidate's bank, two pairs a cycle, and the even
  lanes add the AF term. The pairs leave the result chain one a cycle from
  the cycle after the capture.
- matrix. The sequencer reads the six words of detector d, the weight of d
  from u_wkn port 1 and y(d) in one cycle. The weight unit's product reaches
  the lanes two cycles after the words, so the array takes b with delay_b
  set. Each block ends with a capture, and the next 48 cycles write the
  block's entries to both working banks, one a cycle.
- cholesky. Column j runs ceil((17 - j) / G) rounds of max(j + 1, D + 1)
  cycles, with G = min(LANES - 1, 6) reading lanes (array lanes 1 to G) and
  lane 0 for the pivot in the last round. D = ceil((G + 1) / 2) is the number
  of cycles in which a round's sums leave the result chain, 4 with eight
  lanes, so that a short round waits for them. A round clears the reading
  lanes and then subtracts the j products. As each sum leaves the chain, the
  column store adds it, rounded by 2^-17, to the entry's Ñ, which gives
  exactly the rounded acc(i) of the Cholesky section. The pivot lane needs
  the full pivot at once, so in its first step it subtracts Ñ(j, j) x -2^17,
  with Ñ(j, j) on common[0] and -2^17 on common[1], from a cleared
  accumulator. In round r reading lane l (1 to G) takes row j + l + G r,
  and it reads L(i, m) of class c = (i - m - 1) & 1 from port rank
  (l - 1) >> 1 of that class. The ranks of class 0 are u_wkn port 1, u_fac0
  port 1, u_fac0 port 0 and u_wkn port 0, those of class 1 the same with
  u_wkl and u_fac1. Lanes 1 and 2 read rank 0, lanes 3 and 4 rank 1 and
  lanes 5 and 6 rank 2, through the operand bus. The two lanes of a rank
  hold adjacent rows, so they are of different classes and read different
  banks. Rank 3, port 0 of the working banks, carries only the broadcast
  L(j, m), of class (j - m - 1) & 1, which the sequencer takes and gives to
  every lane as common[0]. No port therefore serves two reads in one cycle.
  While a column's entries are written, the next column's Ñ is read two
  values a cycle through port 1 of both working banks. The next column's
  reads start after the last write, so that its first reads through port 0
  come after the writes, and its first operands reach the lanes a read
  latency, three cycles, after that write.
- solve. Rows 16 down to 0 alternate between lanes 0 and 1, which take their
  a operands from common[0] and common[1]. A row starts by
  subtracting z(i) x -2^13 from a cleared accumulator, with -2^13 as the
  lane's a operand, and then adds its products in order of falling m, each as soon as
  x̃(m) is ready. Lane 0 reads through port 1 of the working banks, lane 1
  through port 1 of u_fac0 and u_fac1. x̃(i) is ready three cycles after the
  row's sum, after the rounding to v and the scale multiplier. A lane holds
  its row's inverse diagonal from the row's last operand, because the read
  for its next row arrives before the scaling.
- residual. As fitted, with y(d) from u_evb and the square summed by the
  sequencer instead of the reciprocal.

Pivot latency
~~~~~~~~~~~~~

The pivot latency of column j runs from cycle P, in which the final pivot
acc(j) is in the accumulator of the pivot lane (lane 0, which the array shows
at exit 0 in that cycle), to cycle W, in which the
write of the column's last scaled entry is presented at port 0 of u_wkn or
u_wkl (the macro takes it at the clock edge that ends cycle W). In cycle P
the pivot enters the reciprocal unit, and its result is ready in cycle P + 5.
Two scale multipliers in the sequencer take the unscaled entries of the
column in pairs from cycle P + 5 and register the products. The next cycle
rounds them into the write data registers, so pair k is written in cycle
P + 7 + k, the even position to u_wkn and the odd one to u_wkl (with the
copies to u_fac0 and u_fac1 in the same cycle). Column j has 17 - j scaled
entries (rows j + 1 to 16 and the forward value in row 17), so

W - P = 6 + ceil((17 - j) / 2)

which is 15 for column 0 and falls to 7 for column 16, within the required
16 cycles. The inverse diagonal r(j) is written to u_wkn in cycle P + 6 and is
not a scaled entry. No memory read lies between P and W, so the read stages
behind the SRAM wrappers do not add to the latency. The unit testbench tb/unit/pivot_latency_tb.sv measures
P and W on every column and fails on a latency above 16.

Result formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - w0
     - [15:0] event_id, [18:16] chosen candidate, [19] 0, [23:20] event shift
       max(0, bitlen(peak) - 16), [31:24] status
   * - w1
     - Residual in area units squared, as M 2^(E - 16) with E in [31:26] and
       M in [25:0]. With v = R 2^(2q + 16) (shifted down, truncated, when
       2q + 16 is negative), E = max(0, bitlen(v) - 26) and M = v >> E.
   * - w2 to w17
     - Abundances of dyes 0 to 15
   * - w18
     - Abundance of the chosen AF signature
   * - w19
     - [7:0] malformed packet count, [31:8] zero

An abundance is signed with 6 fraction bits in area units, scaled so that a
signature with a largest value of 65,536 and an abundance of one contributes
one area unit at its peak:

abundance(i) = sat32(round(x̃(i) x 2^(e(17) - e(i) + q + 9)))

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Name
     - Set when
   * - 24
     - pivot
     - A Cholesky pivot of either pass was at or below the floor and was
       replaced by it
   * - 25
     - reciprocal
     - The reciprocal unit flagged an input of zero or below
   * - 26
     - range
     - A value was saturated (z, x0, x, f, a factor entry, x̃, an abundance or
       a residual difference)
   * - 27
     - weight
     - A variance exceeded 2^39 - 1 and was limited, or a weight was raised
       to the floor
   * - 28 to 31
     - 
     - Zero

The bits collect over the whole event. With the variance bounded below by the
noise, which configuration keeps above zero, bit 25 stays clear in normal use.

Detector constants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Register
     - Bits
     - Format
   * - gain(d)
     - data[15:0]
     - Unsigned with 4 fraction bits, the area of one photoelectron in area
       units (16 is 1.0)
   * - noise(d)
     - data[23:0]
     - Unsigned integer, the read noise variance in area units squared. Zero
       is rejected by configuration.

Weight unit
-----------

The weight unit (module weight_unit, instance u_weight) holds the detector
constants, forms the variance of one detector a cycle and forms the broadcast
operand of the weighted normal matrix. The sequencer sends the variance to
the reciprocal unit and writes the result to u_wkn, so the weight unit has no
connection to the reciprocal unit.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - clk_core and core_rst_n
   * - test_en
     - in
     - 1
     - scan_en, holds every clock gate of the unit open
   * - cfg_valid, cfg_target, cfg_addr, cfg_data
     - in
     - 1, 3, 11, 32
     - Configuration write. Target 3 writes cfg_data[15:0] into gain(cfg_addr)
       and ignores cfg_data[31:16]. Target 4 writes cfg_data[23:0] into
       noise(cfg_addr) and ignores cfg_data[31:24]. An address above 47 writes
       nothing, and other targets are ignored.
   * - fitted_valid
     - in
     - 1
     - A fitted signal is presented
   * - fitted
     - in
     - 18
     - f(d), signed
   * - fitted_detector
     - in
     - 6
     - d, 0 to 47. A number above 47 reads gain and noise as zero.
   * - scale
     - in
     - 5
     - q of the event, signed, -16 to 8
   * - variance_valid
     - out
     - 1
     - fitted_valid delayed by two cycles
   * - variance
     - out
     - 40
     - V(d), unsigned, below 2^39
   * - variance_limited
     - out
     - 1
     - V(d) was limited to 2^39 - 1
   * - weight_word
     - in
     - 32
     - {exp in [24:18], mant in [17:0]} of one detector, read from u_wkn.
       Bits [31:25] are ignored.
   * - exponent_max
     - in
     - 7
     - E, the largest exp of the event, signed
   * - prescale_operand
     - in
     - 16
     - Unsigned value to weight, a spectra value or y(d)
   * - product
     - out
     - 18
     - P = (w x prescale_operand + 2^14) >> 15, unsigned
   * - weight_floored
     - out
     - 1
     - The weight of this product was raised to 16

Both paths are pipelined for one input a cycle and have no stall.

- Variance. fitted, fitted_detector and scale of cycle n give variance in
  cycle n + 2. Stage 1 registers gain(d) x max(fitted, 0) (16 x 17 bits) and
  noise(d) x 2^(8 - scale) with a flag for a value of 2^39 or more. Stage 2
  adds 16 x the product and the noise term and limits the sum to 2^39 - 1.
  No event gives a scale above 8, because an area has 24 bits. A scale of 9
  to 15 shifts the noise right by scale - 8 bits and drops the bits shifted
  out.
- Broadcast operand. weight_word, exponent_max and prescale_operand of cycle
  n give product and weight_floored in cycle n + 2. Stage 1 registers
  w = round(mant x 2^-k) with k = E - exp + 1 (w = 0 for k above 17), raised
  to 16 when smaller, and the operand. Stage 2 multiplies and rounds. For
  every detector of an event k is at least 1 and w at most 65,536. An exp
  above E (k of 0 or below) gives w = 16 and sets weight_floored.

The gain and noise registers are written only through configuration, have no
reset and keep their values through a core reset. Each of the 96 registers
is clocked through a clock gate of its own (module clock_gate), which opens
only in the cycle of a configuration write to that register, so the
registers have no load multiplexer. test_en holds every gate open for scan
shift. A write and a read of the same detector in one cycle cannot happen,
because configuration arrives only while the sequencer is idle.

Multiply-accumulate array
-------------------------

The array (module mac_array, instance u_mac_array, parameter LANES) holds
the operand select (module lane_operands, instance u_operands) and LANES
array lanes (module array_lane, instance lanes[l].u_array_lane). An array
lane contains its mac_lane (u_lane), the two-cycle delay of its b operand,
its register of the result chain and its two clock gates, so every cell of a
lane stays under the lane's instance. Every vector port packs its elements (memory words, common
operands, lanes or exits) with element i of width W in bits
[W i + W - 1 : W i]. Slot i of operand_word is in bits [32i + 31 : 32i],
common[i] in [18i + 17 : 18i] and exit k of drain in [40k + 39 : 40k].
Lane l takes bits [5l + 4 : 5l] of select_b and bit l of en and clr.

The lanes read the banks through the operand bus (module operand_bus,
instance u_operand_bus), six words that the sequencer fills phase by phase
with two shared selects, and no lane selects over every bank word. Each slot
has two sources, so the bus can stand next to the banks that feed it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Slot
     - factor_low = 0, working_high = 0
     - factor_low = 1, working_high = 1
   * - 0, 1
     - u_spc0 dout0, dout1
     - u_fac0 dout0, dout1
   * - 2, 3
     - u_spc1 dout0, dout1
     - u_fac1 dout0, dout1
   * - 4, 5
     - u_fac2 dout0, dout1
     - u_wkn dout1, u_wkl dout1

Slots 0 to 3 follow factor_low and slots 4 and 5 follow working_high. The
load, the projection and the initial solution set factor_low alone, and
the Cholesky and the back substitution set both. The fitted signal, the
residual and the normal matrix set neither. Six words is the least width
that keeps the schedule: the normal matrix reads six spectra words a cycle,
and with its orientation table fixed (the numerics depend on it) the best
grouping into blocks needs 30 blocks at five words and 39 at four (commit
25fa7cc), against 22 at six, which would add 768 or 1,632 cycles an event.

The bus also has a tap for the sequencer, which returns bits [15:0] or
[31:16] (tap_high) of slot tap_slot as tap_half in the same cycle, and zero
for slots 6 and 7. In the normal-matrix phase the sequencer taps the spectra
value of the broadcast operand, which the weight unit weights, unless that
operand is y(d). Otherwise it taps the low half of slot 1, which holds the
factor header from u_fac0 port 1 in cycle 4 of the load.

The select forms every lane's b operand and two a words, one for the even
lanes and one for the odd lanes, at the source. The wires along the lanes
are therefore one 18-bit b operand a lane, the two a words, each lane's en
and clr, and neg, delay_b, capture, shift and test_en, which every lane
shares. The select holds no register, so the timing below does not depend
on it.

No sum leaves the array on a path of its own lane. A capture copies every
accumulator into its lane's result register, and each shift moves every
result two lanes towards the exit, so lanes 2k and 2k + 1 reach exits 0 and 1
after k shifts. The exits can also show the accumulators of lanes 0 and 1,
which the pivot and the back substitution need in the cycle of their sum.
The sequencer therefore takes all sums over 80 wires, and no lane is loaded:
a sum that starts from a value begins with a product of that value and a
power of two.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 58

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - clk_core and core_rst_n
   * - test_en
     - in
     - 1
     - scan_en, holds every clock gate of the array open
   * - operand_word
     - in
     - 6 x 32
     - Slots 0 to 5 of the operand bus
   * - common
     - in
     - 2 x 18
     - Two broadcast operands from the sequencer
   * - product
     - in
     - 18
     - Broadcast operand from the weight unit
   * - a_mode
     - in
     - 2
     - a of every lane: common[0] (0), common[l mod 2] for lane l (1),
       product (2), zero (3)
   * - select_b
     - in
     - LANES x 5
     - b from bits [4:3] (form) and [2:0] (slot s). Form 0 is bits [15:0] of
       operand_word[s], form 1 bits [31:16], form 2 bits [17:0] as a signed
       entry. Form 3 gives common[0] for s = 0, common[1] for 1 and zero
       otherwise. Slots 6 and 7 give zero.
   * - signed_halves
     - in
     - 1
     - Forms 0 and 1 are sign extended instead of zero extended
   * - byte_mode
     - in
     - 1
     - Forms 0 and 1 give one byte of the half, sign extended: bits [7:0]
       to an even lane and bits [15:8] to an odd one
   * - delay_b
     - in
     - 1
     - The lanes take b as it was selected two cycles earlier
   * - en, clr
     - in
     - LANES each
     - Lane controls, as the lane defines them
   * - neg
     - in
     - 1
     - The lane control neg, for every lane
   * - capture
     - in
     - 1
     - Copy every accumulator into its result register
   * - shift
     - in
     - 1
     - Without capture, move the result of lane l + 2 into lane l, and zero
       into the last two lanes
   * - drain_acc
     - in
     - 1
     - The exits show the accumulators of lanes 0 and 1 instead of their
       result registers
   * - drain
     - out
     - 2 x 40
     - Exits of the result chain

Timing:

- In every cycle n each lane's b value is formed from select_b,
  signed_halves, byte_mode and the sources of cycle n, and a two-stage register keeps it
  for cycles n + 1 and n + 2.
- The lane input in cycle n is a from a_mode and the sources of cycle n,
  and b from cycle n when delay_b is 0 or from cycle n - 2 when delay_b is
  1, together with en, neg and clr of cycle n. The lane
  registers them at the end of cycle n, and the sum is in acc in cycle n + 3.
- capture in cycle n copies the accumulators of cycle n into the result
  registers, which hold them from cycle n + 1 until the next capture or
  shift. shift in cycle n moves the chain at the end of cycle n.
- drain shows, in the same cycle, the accumulators or the result registers
  of lanes 0 and 1, as drain_acc selects.

The sequencer sets delay_b in the normal-matrix phase, where the weight unit's
product for detector d is ready two cycles after the spectra words of d. The
only logic between a source register and the lane input register is the
selection, so the source of every operand is one register away from the
lane. The memory read
data come from the read stages behind the SRAM wrappers, which hold the
data of cycle n + 3 for a read presented in cycle n.

Each lane has two clock gates (module clock_gate), which test_en holds open
for scan shift:

- The result gate clocks the lane's result register and opens in a cycle
  with capture or shift set.
- The lane gate clocks the mac_lane instance. It opens in a cycle in which
  en or clr of the lane is set, and stays open for the two cycles after
  it, while the request passes the lane's input and row registers. Two
  flops a lane on the free clock follow the request for this purpose. An
  idle lane adds a zero product to its held value, so a stopped lane gives
  the same acc as a running one, for every sequence of en and clr.

The b delay registers run on the free clock, because delay_b can take b from
cycles in which the lane was idle.

Accuracy
--------

model/accuracy.py compares the engine with a double-precision fit of the
same events, which picks the candidate by the smallest unweighted residual
and runs the same two reweighting passes without any rounding. The test set
is make_spectra(1) with gain 4.0 (register value 64) and noise 400 on every
detector, and 600 events from seed 7. Each event has a random half of the
dyes present with exponential abundances and one candidate, at a level drawn
log-uniformly between 10^1.5 and 10^6.8 area units, with Poisson photon
noise and Gaussian read noise. Events with a peak below 4,096 area units
count as dim, above 262,144 as bright. The script prints these figures
(python3 model/accuracy.py on commit 75e1d3e):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Median
     - 99%
   * - Abundance error in standard errors of the fit, all events
     - 0.063
     - 5.0
   * - Dim events
     - 0.010
     - 0.10
   * - Medium events
     - 0.055
     - 0.80
   * - Bright events
     - 0.53
     - 6.6
   * - Relative abundance error, abundances above 10 standard errors
     - 2.65e-3
     - 0.15
   * - Relative residual error
     - 2.8e-3
     - 2.3

The candidate matches the double-precision choice in all 600 events. The
largest abundance error is 9.1 standard errors, in a bright event. For bright
events the 18-bit operands, not the photon noise, limit the precision. The
rounding of the broadcast operand P and of the equilibrated matrix, amplified
by the conditioning of the normal matrix, accounts for most of it. Dim and
medium events stay well inside one standard error.
