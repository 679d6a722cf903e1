Arithmetic units
================

KYANITE-SUE has two arithmetic units that the rest of the block shares. The
multiply-accumulate lane (module mac_lane) multiplies two signed 18-bit
operands and adds the product into a 40-bit accumulator, and the array holds
LANES of them. The reciprocal unit (module recip_unit, instance u_recip)
returns 1/x or 1/sqrt(x) of a signed 40-bit input as an 18-bit mantissa and an
exponent. Both run on clk_core, take a new request every cycle and have a fixed
latency. Their flip-flops with a reset use the asynchronous clear of the core
reset, which the reset synchronizer asserts and releases on clock edges.

Multiply-accumulate lane
------------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - clk
     - in
     - 1
     - clk_core
   * - rst_n
     - in
     - 1
     - Core reset, active low
   * - a, b
     - in
     - 18
     - Signed operands
   * - en
     - in
     - 1
     - Accumulate the product a x b
   * - neg
     - in
     - 1
     - Subtract the product instead of adding it
   * - clr
     - in
     - 1
     - Start from zero instead of the held value
   * - acc
     - out
     - 40
     - Accumulator, a register output

Operation
~~~~~~~~~

You present the operands and the controls together in one cycle.
If you present them in cycle n, their effect is in acc in cycle n + 3, and a
request in every cycle changes acc in every cycle. The next value of the
accumulator follows this table, in which p is the product a x b. All sums wrap
modulo 2^40, and the accumulator does not saturate.

.. list-table::
   :header-rows: 1

   * - en
     - clr
     - neg
     - acc three cycles later
   * - 0
     - 0
     - any
     - acc (held)
   * - 0
     - 1
     - any
     - 0
   * - 1
     - 0
     - 0
     - acc + p
   * - 1
     - 0
     - 1
     - acc - p
   * - 1
     - 1
     - 0
     - p
   * - 1
     - 1
     - 1
     - -p

The lane has no load. A sum that starts from a value v begins with the
product of v and a power of two, as the Cholesky and the back substitution
do (algorithm document, section "Phases").

The reset clears acc and every control register, so acc reads 0 from the
first cycle after reset until the first request takes effect. The operands
are not reset.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Logic
     - Register at the end of the cycle
   * - n
     - None, the operand buses reach the lane
     - Operands and controls
   * - n + 1
     - Radix-4 Booth partial products and five 3:2 levels
     - Sum row, carry row, restart (clr)
   * - n + 2
     - One 3:2 level and a 40-bit Kogge-Stone adder
     - acc

The multiplier (module booth_multiplier) recodes b into nine radix-4 digits
in -2 to +2 and selects 0, a or 2a for each. A negative digit inverts its row
and adds the missing 1 two columns below the next row. The lane input neg
inverts the sign of every digit, so the rows sum to -p without a separate
negation. When en is low every digit is zero and the rows sum to zero, so the
held value passes through the adder unchanged. The sign extension of all rows
is folded into one constant (minus the sum of 2^(18 + 2j) over the nine rows,
modulo 2^40), which row 0 carries in its upper bits. The 1 of the last row has
no free column below another row, so it forms a tenth row of one bit. Ten
rows reduce to two in five levels of 3:2 adders (module carry_save_adder).
Bits 0 to 4, 6 and 37 to 39 of the carry row are zero for every operand pair
and have no register.

In stage 2 the accumulator, or zero after clr, meets the sum and carry
rows in one 3:2 level. The adder (module prefix_adder) merges generate and
propagate terms over spans of 1, 2, 4, 8, 16 and 32 bits, six levels, and
the sum goes back into acc. This is the one-cycle accumulate loop.

Timing and size
~~~~~~~~~~~~~~~

The lane was synthesized alone at the ss corner (ss_100C_1v60) with the
technology LEF, and timed with OpenSTA at 12.5 ns with 0.375 ns setup
uncertainty and a 5% late derate. The timing uses the library's "Small" wire
load model, without placement or clock tree, so the figures are estimates.
Synthesis trades spare time for area, so a netlist built for 12.5 ns uses up
most of the period. The netlist built for a 10 ns clock and the one built for
speed show how much logic each stage holds.

.. list-table::
   :header-rows: 1

   * - Netlist built for
     - Cells (registers)
     - Stage 1 path
     - Stage 2 path (loop)
     - Worst slack at 12.5 ns
   * - 12.5 ns
     - 1,323 (192)
     - 9.64 ns
     - 10.04 ns
     - 1.79 ns
   * - 10 ns
     - 1,349 (192)
     - 8.60 ns
     - 8.11 ns
     - 3.23 ns
   * - Speed
     - 2,325 (192)
     - 5.49 ns
     - 4.59 ns
     - 6.33 ns

The path figures include the derate and end at the register's D pin, before
its setup time.

Reciprocal unit
---------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - clk
     - in
     - 1
     - clk_core
   * - rst_n
     - in
     - 1
     - Core reset, active low
   * - in_valid
     - in
     - 1
     - Request in this cycle
   * - op
     - in
     - 1
     - 0 for 1/x, 1 for 1/sqrt(x)
   * - x
     - in
     - 40
     - Signed input
   * - out_valid
     - out
     - 1
     - Result in this cycle
   * - mant
     - out
     - 18
     - Unsigned mantissa, in [2^16, 2^17]
   * - exp
     - out
     - 7
     - Signed exponent
   * - flag
     - out
     - 1
     - The input was zero or below

Operation
~~~~~~~~~

You present a request with in_valid high in cycle n, and the result is on the
outputs with out_valid high in cycle n + 5, for both operations. The unit
takes a request in every cycle and has no stall. All outputs are registers.
The reset clears the valid pipeline only, so the outputs other than out_valid
hold undefined values until the first result.

The result stands for

   result = mant x 2^-16 x 2^exp

where mant is in [2^16, 2^17], so mant x 2^-16 lies in [1, 2]. A mantissa of
exactly 2^17 occurs (for x = 1, for instance) and is not renormalized. For
x = 2^k with k from 0 to 38, 1/x gives mant = 2^17 and exp = -k - 1. 1/x gives
exp from -39 to -1 and 1/sqrt(x) from -20 to -1.

For x of zero or below, flag is 1, mant is 2^17 - 1 and exp is 63, the largest
exponent, which stands for a value near 2^64.

The Python function recip(x, op) in model/recip.py returns (mant, exp, flag)
and defines every bit of the result.

Method
~~~~~~

Let k be the position of the leading one of x, so that x = m x 2^k with m in
[1, 2). The unit keeps the 20 fraction bits of m below the leading one and
drops the rest. For 1/sqrt(x) with odd k it works with u = 2m in [2, 4), else
with u = m, so that the exponent of the result is exact. The result is
2/u (exp = -k - 1) or 2/sqrt(u) (exp = -floor(k / 2) - 1), both in (1, 2].

The table has 512 entries. Entries 0 to 255 cover 1/x on 256 intervals of m,
indexed by the top 8 fraction bits. Entries 256 to 383 and 384 to 511 cover
1/sqrt(x) for even and odd k on 128 intervals each, indexed by the top 7
fraction bits. Each entry holds three integers, which the RTL and the model
compute from the same rule (the function seed_table in the model, and a
constant function of the RTL that builds the table at elaboration):

- The seed y0, in units of 2^-12, is 1/u or 1/sqrt(u) at the interval's
  midpoint, rounded to nearest. Its top bit is always one and is not stored.
- The offset, in units of 2^-22, is the Newton-Raphson residual
  r = 1 - u y0 (1/x) or r = (1 - u y0^2) / 2 (1/sqrt(x)) at the interval's
  lower end, plus a bias of half the step's largest error on the interval.
  The step's error is always negative (its relative size is r^2 for 1/x and
  about 1.5 r^2 for 1/sqrt(x)), and the bias centres it.
- The slope, in units of 2^-14, is the rate at which r falls with the
  fraction bits below the index. For 1/x it equals y0 and is not stored.

With L the fraction bits below the index (12 bits for 1/x, 13 for
1/sqrt(x)), the unit forms the residual at the operand and applies the step:

   delta = floor((offset x 2^12 - L x slope) / 2^12)

   mant = floor((seed x (2^22 + delta) + 2^16) / 2^17)

so that mant x 2^-17 = y0 (1 + delta x 2^-22), rounded to nearest. Over every
input, delta lies in [-8687, 8816] and mant in [2^16, 2^17], so no clamp is
needed.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Logic
     - Register at the end of the cycle
   * - n
     - None
     - Request (in_valid, op, x)
   * - n + 1
     - Leading-one detection by bytes, shift by bytes then bits, sign and
       zero test
     - 20 fraction bits, leading zeros, flag
   * - n + 2
     - Table lookup, exponent
     - Seed, slope, offset, low fraction bits, exponent
   * - n + 3
     - 13 x 14 product and subtraction
     - delta
   * - n + 4
     - 12 x 15 product, rounding, saturation
     - mant, exp, flag, out_valid

Accuracy
~~~~~~~~

After normalization the result depends only on the operation, the parity of k
and the 20 kept fraction bits. The script in model/recip.py
(``python3 model/recip.py``) therefore measures every one of the 3 x 2^20 cases,
each for a short input, which normalizes exactly, and for the largest long
input that truncates to it. The error is the distance between mant and the
exact value 2^(16 - exp) / x (or / sqrt(x)), in units of the last place of
mant.

.. list-table::
   :header-rows: 1

   * - Operation
     - Largest error, short inputs
     - Largest error, long inputs
   * - 1/x
     - 0.785 ulp
     - 0.871 ulp
   * - 1/sqrt(x), even k
     - 0.907 ulp
     - 0.950 ulp
   * - 1/sqrt(x), odd k
     - 0.810 ulp
     - 0.854 ulp

Every result is therefore within one unit of the last place, one of the two
mantissas next to the exact value.

Timing and size
~~~~~~~~~~~~~~~

The unit was synthesized and timed alone as the lane was, with the same
corner, constraints and wire load model.

.. list-table::
   :header-rows: 1

   * - Netlist built for
     - Cells (registers)
     - Normalize
     - Table
     - Residual
     - Result
     - Worst slack at 12.5 ns
   * - 12.5 ns
     - 3,058 (194)
     - 8.65 ns
     - 7.54 ns
     - 10.43 ns
     - 10.41 ns
     - 1.40 ns
   * - 10 ns
     - 3,186 (194)
     - 6.83 ns
     - 6.71 ns
     - 8.30 ns
     - 8.29 ns
     - 3.53 ns
   * - Speed
     - 4,056 (194)
     - 5.02 ns
     - 4.84 ns
     - 5.39 ns
     - 5.56 ns
     - 6.27 ns

The table takes about 1,400 of the cells. The stages stay under 8 ns where
synthesis is given the time to build them for speed. A netlist built for
12.5 ns stretches the two product stages to 10.4 ns to save area.

Verification
------------

The testbenches run in Verilator from the repository root, for instance::

   verilator --binary --timing -j 4 --top-module mac_lane_tb tb/unit/mac_lane_tb.sv \
       rtl/mac_lane.sv rtl/booth_multiplier.sv rtl/carry_save_adder.sv rtl/prefix_adder.sv
   obj_dir/Vmac_lane_tb

tb/unit/mac_lane_tb.sv drives a directed sequence (products in consecutive
cycles, a load near the top of the range that wraps) and 200,000 cycles of
random operands and controls, with operands often at the ends of their range.
It compares acc in every cycle with a reference that has the same three-cycle
pipeline, and checks separately that acc in each cycle is the value of the
cycle before changed by the request of exactly three cycles before. The
second check holds only if consecutive products add in consecutive cycles.

tb/unit/recip_unit_tb.sv reads tests/cases/recip_vectors.hex, which
tests/cases/gen_recip_vectors.py writes from model/recip.py, and takes
``+vectors=FILE`` for another file. The vectors hold zero and negative inputs,
every power of two with its neighbours, both ends of every table interval and
6,000 random inputs spread over the leading-one positions, each for both
operations (16,940 requests). The testbench issues one request a cycle, with
an idle cycle now and then, and compares every bit of mant, exp and flag and
the latency of every result. The same testbench was also run once on all
3 x 2^20 normalized operands (3,145,728 requests, a 60 MB file that is not
kept), and the RTL matched the model on every one.
