Verification
============

KYANITE-SUE is verified against its reference model (model/kyanite_model.py),
which defines every result bit for bit. The top-level testbench plays event
and configuration streams into the block, compares each result beat with the
model's, and checks the port rules of the interface document. It was written
from the interface and algorithm documents, not from the RTL.

Top-level testbench
-------------------

The testbench is kyanite_sue_tb in tb/kyanite_sue_tb.sv. It instantiates the
block as dut with its default parameters, a stream source on s_axis
(tb/stream_source.sv) and a result sink on m_axis (tb/result_sink.sv). Each run
reads three case files from tests/cases, named after the run's +test plusarg.

clk_core has the period given by +period_ns (12.5 ns when it is absent), and
its first rising edge comes half a period after 1 ns. clk_host has a period of
20 ns, and its first rising edge comes at 14.125 ns. At 12.5 ns no edge of one
clock then comes closer than 0.625 ns to an edge of the other. Both reset
ports are low at time 0 and rise after 16 clk_core and 12 clk_host cycles.
scan_en and scan_in are held at 0. scan_mode is 0 except around the two resets
that test its bypass of the reset synchronizers.

The source offers one word a cycle from the stimulus file, with random gaps
when the run asks for them, and keeps tvalid and tdata steady until the word is
taken. The sink takes beats with random stalls when the run asks for them,
and compares each beat with the expected file. Both draw their random numbers
from +seed.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Result data
     - Every beat taken equals the expected beat. A difference is printed as
       MISMATCH with the beat, the result, the event identifier and the words
       that differ.
   * - tlast
     - m_axis_tlast is high on beat 9 of each result and on no other beat.
   * - Stalled beat
     - While m_axis_tvalid is high and m_axis_tready low, m_axis_tvalid,
       m_axis_tdata and m_axis_tlast keep their values into the next cycle.
   * - Nothing extra
     - After the last expected beat, the run goes on for 5,000 clk_core
       cycles, and a beat taken then is an error.
   * - Core reset
     - From the third clk_core edge after rst_core_n falls, s_axis_tready is
       low until the first transfer edge after rst_core_n rises.
   * - First transfer after a core reset
     - The source offers a word from the third edge after rst_core_n falls,
       and the word must be taken at the first transfer edge, counted in
       clk_core edges after rst_core_n rises.
   * - Host reset
     - From the third clk_host edge after rst_host_n falls, m_axis_tvalid is
       low until the first transfer edge after rst_host_n rises.
   * - First beat after a host reset
     - The sink holds m_axis_tready high through the reset. Where a result is
       waiting, its first beat must be offered and taken at the first transfer
       edge, counted in clk_host edges after rst_host_n rises.
   * - Reset with scan_mode high
     - The internal reset follows the port at once, so s_axis_tready (after
       rst_core_n falls) or m_axis_tvalid (after rst_host_n falls) is low at
       every clock edge while the port is low, from the first edge on.
   * - Watchdog
     - A run fails when neither port transfers for 20,000 clk_core cycles,
       apart from the waits that the run asks for.

The first transfer edges are those of the interface document, section
"Timing of a reset". They are edge 4 after rst_core_n rises for s_axis and
edge 8 after rst_host_n rises for m_axis. The power-up reset is judged by the
same rules as a reset of one port, from the third edge on.

A run prints every control step, every packet of eight words or more that it
sends, every result that it takes and every reset. Its last line is BENCH PASS
when every expected beat arrived and matched, nothing more came and no check
failed, and BENCH FAIL otherwise.

Case files
~~~~~~~~~~

tests/cases/gen_bench_cases.py writes the case files from the model. Run it
from any folder with ``python3 tests/cases/gen_bench_cases.py`` to write every
run, or give run names to write only those. Each run has three files.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - NAME.stim.hex
     - One s_axis word a line, 9 hex digits, {3'b0, tlast, tdata[31:0]}.
   * - NAME.exp.hex
     - One m_axis beat a line, 16 hex digits. tlast is implied on every
       tenth beat.
   * - NAME.control.hex
     - The run's control steps, one a line, 8 hex digits, with the operation
       in bits [31:28] and its argument in bits [27:0].

The source sends only the words that the control steps allow. When the steps
are done, it sends the rest of the stimulus.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Code
     - Operation
     - Argument and action
   * - 1
     - send
     - Allow the source to send words up to line A.
   * - 2
     - wait sent
     - Wait until A words have been taken.
   * - 3
     - wait beats
     - Wait until A expected beats have been taken.
   * - 4
     - wait cycles
     - Wait A clk_core cycles.
   * - 5
     - core reset
     - Hold rst_core_n low for bits [13:0] clk_core cycles. The source drops
       the packet in progress and goes on from line [27:14].
   * - 6
     - host reset
     - Hold rst_host_n low for bits [26:0] clk_host cycles. Bit 27 says that
       a result is waiting at the release. The sink expects the interrupted
       result again from its first beat.
   * - 7
     - hold
     - Hold m_axis_tready low once A beats have been taken.
   * - 8
     - release
     - End the hold.
   * - 9
     - mark
     - Predict when a later result will be offered, as the time result
       [27:14] was offered plus [13:0] times the interval since the result
       before it.
   * - 10
     - core reset before
     - Hold rst_core_n low for 8 cycles, starting [13:0] clk_core cycles
       before the predicted time. The source goes on from line [27:14].
   * - 11
     - figure
     - Measure the cycles per event from result [27:14] to result [13:0].
   * - 12
     - gaps
     - Leave s_axis_tvalid low in A% of the cycles between words.
   * - 13
     - stalls
     - Hold m_axis_tready low in A% of the cycles.
   * - 14
     - bypass reset
     - Set scan_mode high, then hold rst_core_n low for bits [13:0] clk_core
       cycles, the source going on from line [26:14], or rst_host_n for bits
       [13:0] clk_host cycles when bit 27 is set. scan_mode falls four
       clk_core cycles after the port rises.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Plusargs
     - What the run covers
     - Review case
   * - +test=workload
     - 26 events sent back to back after a configuration load, so that the
       event buffer is never empty and the result FIFO's packet counters
       start a second lap. No gaps or stalls. Prints FIGURE cycles_per_event,
       the mean interval from result 2 to result 25, and FIGURE
       steady_from_ns and steady_to_ns, the window of steady activity for
       the power analysis.
     - 4, 14
   * - +test=interleave +seed=2
     - A gain packet and then a whole configuration, each queued behind
       events. The events ahead of each packet must use the old
       configuration. Then a third configuration with words aimed at factor
       addresses 1024 to 1407, which must be ignored, in a packet that covers
       them all and in two packets that straddle their ends and carry real
       factor words at 1016 to 1023 and 1408 to 1415. Gaps 25%, stalls 35%.
     - Ordering rule
   * - +test=backpressure +seed=3
     - m_axis is held after the first result until the result FIFO is full
       and the engine waits, while the event buffer fills. Gaps 40%, stalls
       50%.
     - 1
   * - +test=malformed +seed=4
     - Short and long event packets, an event swallowed by a long packet,
       unknown packet types, configuration packets that fail each check
       (among them a short spectra packet and a zero noise value), and a
       count saturated at 255. Each count lands in a known result, and the
       old configuration must still give exact results.
     - 2, 13
   * - +test=core_reset +seed=5
     - A core reset while result 4 is written into u_rbf, m_axis holds
       result 2 in mid-packet, two events are queued and one is half
       received. Then a header in the first cycle after the reset, events
       with the kept configuration, a reset in the middle of an event, a
       reset of an idle core that clears the malformed count, and a reset
       with scan_mode high halfway through an event.
     - 1, 12
   * - +test=host_reset +seed=6
     - Host resets in mid-packet, on a stalled beat and on a stalled tlast
       beat, each followed by the first beat in the first cycle after the
       reset. A reset held for 1.5 events while the core publishes a result,
       a reset of an idle host side, and a reset with scan_mode high while
       beat 3 of a result is stalled.
     - 1
   * - +test=config_reset +seed=7
     - A core reset in the middle of a factor packet's copy into u_fac0 and
       another in the middle of a gain packet, each packet sent again, then
       events whose results must be exact.
     - 9, 12
   * - +test=limits +seed=8
     - Blank and dim events with fitted values below zero, events of very
       different brightness, a saturated event at 0xFFFFFF, a flat event at
       0xE00000, and a spectra set with two equal signatures.
     - 2, 3, 11
   * - +test=candidates +seed=9
     - Noise-free events built from each autofluorescence candidate in turn,
       each of which must select its candidate. Two events in which a pair of
       candidates, each the other's nearest, have residuals 1% apart, once in
       each order. These events also carry a part outside every signature
       (2,000 area units RMS), so that their residuals are large.
     - 5
   * - +test=close_pair +seed=10
     - Two noise-free events whose autofluorescence part mixes two
       candidates with residuals 1% apart, the better one first, and which
       leave nothing else over (residuals 5.264e7 and 5.318e7, and 2.638e8
       and 2.665e8 area units squared). The generator writes the run only if
       the model selects the better candidate in both.
     - 5, 17
   * - +test=range +seed=11
     - A badly conditioned panel (dye 3 unused, dye 5 within 300 counts of
       dye 4, dye 9 at 1/256) with mixtures from 10^3 to 2 x 10^7 area units
       and a flat event near full scale, then noise values near 2^24 with two
       dim events, then a factor set whose basis words for dye 0 and candidate
       5 are at full scale. Every stage of the fit saturates somewhere in the
       run, a variance reaches its limit, a weight is raised to its floor and
       pivots are clamped, so the status carries the pivot, range and weight
       bits.
     - 2
   * - +test=fitted_range +seed=12
     - Three full-scale events with a band of dark detectors, under three
       sets of random spectra with the default detector constants, between
       ordinary events. Their fitted signal saturates in the residual only
       (spectra of seed 1, detectors 30 to 40 dark), in the second pass and
       the residual (seed 7, detectors 2 to 11), and in the second pass only
       (seed 139, detectors 8 to 17). The generator writes the run only if
       the range bit of each comes from the fitted signal alone. Gaps and
       stalls 5%.
     - Status bit 26

Resets with a known outcome
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Which events survive a reset depends on where the engine is when it comes, so
each reset run is arranged so that the outcome is fixed.

- A core reset in mid-traffic is timed from the results. The testbench
  measures the interval between results 1 and 2, predicts when result 4 will
  be offered, and pulls rst_core_n low 24 clk_core cycles before that. Result
  3 has then been published and is kept, and result 4 is still being written
  and is lost, with the queued and half-received events behind it.
- Malformed event packets are sent only when every earlier result has been
  taken, so that their count lands in the result of the next event.
  Malformed configuration packets wait at the barrier and need no such wait.
- A core reset during a configuration load comes half a packet length after
  the packet's last word has been taken, which is inside its copy to the
  target. The events after it see the packet sent again in full.
- A host reset comes while the sink holds m_axis_tready low at a known beat,
  so the beats taken before it are known. A host reset held for 1.5 event
  times after a result has been taken has the next result waiting at its
  release.

Running
~~~~~~~

Sign-off runs the testbench with Verilator (--binary --timing) for each
plusargs entry of the bench in design.json, from the project's root, with
+period_ns appended::

    signoff run signoff/kyanite_sue.toml --only design,bench

To run one case by hand, build with the same sources and the kit's cell
models, which the clock gates need, and run the binary from the project's
root::

    CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    verilator --binary --timing --threads 1 -j 4 -Wno-fatal --timescale 1ns/1ps \
        -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module kyanite_sue_tb \
        -Mdir build/bench/obj rtl/*.sv tb/models/*.v \
        $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v \
        tb/stream_source.sv tb/result_sink.sv tb/kyanite_sue_tb.sv
    build/bench/obj/Vkyanite_sue_tb +test=core_reset +seed=5 +period_ns=12.5

After a change to the model, write the case files again and run every case.

Results
~~~~~~~

``make signoff`` on a clean clone of commit e7474b6 ran the testbench, its
coverage check and its mutant check with the rest of the sign-off. All twelve
runs pass. Together they took 14.9 s of Verilator run time, where sign-off
allows 40 s. The same checks run alone with::

    signoff run signoff/kyanite_sue.toml --only lock,design,bench
    signoff run signoff/kyanite_sue.toml --only coverage,mutants -j 6

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Verdict
     - Notes
   * - workload
     - pass
     - 4,195 clk_core cycles an event, against 4,176 in the model's
       schedule and the required 5,000
   * - interleave, backpressure, malformed, core_reset, host_reset,
       config_reset, limits, candidates, close_pair, range
     - pass
     -
   * - fitted_range
     - pass
     - 3 of its 7 results carry the range bit from a saturated fitted
       signal alone

Before the low parts of the candidate basis, the model selected the worse
candidate in the second event of close_pair, and the generator left the run
unwritten. With them, three random events of workload, backpressure and
core_reset also select another candidate, in each case the one with the
smallest unweighted residual in double precision, which they had missed.

The core resets were seen to land where the runs intend them. In core_reset
the internal reset asserted after 9 of the 20 words of result 4 had been
written into u_rbf, and in config_reset after 141 of the 288 words of the
factor packet had been written into u_fac0. These were observed once, on an
earlier RTL, with a debug wrapper, kept out of the repository, that watches
the SRAM ports of u_rbf and u_fac0. The testbench itself reads no internal
signal.

Each check of the testbench was seen to fail once, on a behavioural stand-in
of the block that was written for the testbench's bring-up and kept out of the
repository, with one fault planted at a time. The faults were a ready port in
reset, a first transfer one edge early or late on each port, a beat that
changes while stalled, a result not sent again after a host reset, a queue
kept through a core reset, a count that does not saturate, a configuration
applied before the events ahead of it, tlast on the wrong beat and a hang. An
expected file one result short failed the run as well. The check of a reset
with scan_mode high failed when the testbench left scan_mode low during that
reset, so that the synchronizer stayed in the path. The ignored factor words
of interleave failed the run on a copy of the RTL that writes them into
u_fac2, and so did a stimulus without the packet that straddles address 1408.

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Measure
     - Reached
     - Required
   * - Lines
     - 1,696 of 1,702 (99.6%)
     - 90%
   * - Branches
     - 754 of 763 (98.8%)
     - 90%

No input reaches the nine branch points that are left. A copy of
signoff/kyanite_sue.toml with them as [[coverage.exclude]] entries reached
every other line and branch.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Point
     - Why no input reaches it
   * - loop_sequencer, the else arms of ``if (read_used[0])`` to
       ``if (read_used[2])`` in the matrix phase
     - The normal-matrix block table is a constant of LANES. At eight lanes
       every block reads its first three dye slots.
   * - loop_sequencer, ``default`` of the phase case in the sequential block
     - The phase register holds one of the ten phase codes, and each has its
       own case item.
   * - loop_sequencer, ``difference < -131072`` in the residual
     - The difference is y - f with y from 0 to 65,535 and f at least
       -131,072, so it is never below -131,071.
   * - loop_sequencer, ``recip_out_valid && recip_flag``
     - The reciprocal unit flags an input of zero or below. Its inputs are
       variances of at least the noise value, which configuration keeps
       above zero, and pivots that the sequencer has raised to the floor.
   * - lane_operands, slots 6 and 7, a_mode 3 and the default of the other
       b operand
     - The sequencer selects slots 0 to 5 only, a_mode 0 to 2, and common[0]
       or common[1] as the other b operand.

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Draw
     - Caught
     - Required
   * - All modules
     - 28 of 30, two more set aside
     - 26
   * - Control logic
     - 20 of 20
     - 14

range catches the mutant that lets the abundance operand run past its 18-bit
floor (power_scaler, ``wide`` stuck at 1), which no run caught before.

The two survivors of the present draw are equivalent mutants. Each changes
internal state that no output and no behaviour of the interface or algorithm
documents depends on, so no test can catch it. The check's own proof does not
decide them in its time limit, because each acts only deep in an event,
thousands of cycles after the proof's start.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no output changes
   * - loop_sequencer line 1156, the row bound of reading lane 3 (array
       lane 4) raised from 17 to 19. The check's report calls the lane
       lanes[2], its place in the group of lanes 2 to 5 that the comparison
       drives.
     - In the rounds whose first row is 15 or 16 (columns 2, 3, 8, 9, 14 and
       15 of each pass), lane 4 is given row 18 or 19, which the factor does
       not have, and it is cleared and accumulates. The column store and the
       range flag take a round sum only for a row up to 17, so that sum is
       dropped. Every later use of the lane starts with a clear, in the load
       step of a Cholesky round or with the first term of any other phase,
       so the held value that the mutant overwrites is never read.
   * - loop_sequencer line 392, the four stages of the decision records
       (stage) lose their reset
     - The stages then go on clocking while the core is in reset and take
       the empty record of the idle phase, so a reset of four cycles or more
       empties them as before. A shorter reset, or a pulse shorter than a
       cycle with scan_mode high, leaves up to four records of the
       interrupted phase. They move through the lane pipeline while the
       engine is idle, and every control that they drive is decoded by phase
       except the capture. An idle capture copies the cleared accumulators
       into the result chain and starts a drain that writes nothing, and the
       next capture loads the chain and the drain registers again before
       they are read. The records are gone nine cycles after the internal
       reset ends, and the first event after a core reset cannot start
       before its 49th word has been taken, at least 49 cycles later. A
       configuration write while idle does not depend on the drain.

Both arguments were checked by simulation. Each mutation was applied to a
copy of the RTL outside the repository, with probes that count where it acts,
and run beside the unchanged RTL on the same stimulus: the configuration of
workload and its events sent in a loop, then 300 core resets at random
intervals of 200 to 2,700 cycles, in every phase from the projection to the
back substitution, and then workload's 26 events without a reset. Of the
resets, 230 lasted one or two cycles through the synchronizers and 70 were
5 ns pulses with scan_mode high. A run without resets sent 36 events.
s_axis_tready at every clk_core edge, and m_axis_tvalid, m_axis_tlast and
m_axis_tdata at every clk_host edge, were the same for the mutant and the
unchanged RTL in both runs, and the last 26 results equal workload's.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Seen acting
   * - Line 1156
     - Lane 4 was cleared for row 18 or 19 in 432 rounds of the run without
       resets, 12 for each event.
   * - Line 392
     - Records of the interrupted phase were left after 194 of the 230
       synchronized resets, 693 idle cycles held such a record, and 29
       captures came in the idle phase.

Earlier draws left three more survivors, which the present draw does not
hold. No test was found for them. Each was run against the cases of this
document, and the entry scaler's also against the variants named in the
table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no test catches it
   * - mac_array line 99, lane_request of lane 4 stuck at 1
     - The lane's clock runs in every cycle. An idle lane adds a zero
       product to its held value, so no output changes.
   * - loop_sequencer line 1126, the matrix operand's valid bit stuck at 1
       in lane 2's enable
     - Lane 2 also accumulates in matrix-phase cycles without a term. No
       run shows a difference, so those products must fall before a block's
       first term, which clears the accumulator, or after its capture.
   * - entry_scaler line 43, start stuck at 1 for the shift
     - The shift follows the reciprocal unit's exponent in every cycle
       instead of once a column. Variants of range with the nearly equal
       dyes in columns 0 and 1, or 1 and 2, whose pivots are clamped, did not
       catch it either.

With the operand select at the source (lane_operands and array_lane), the
default draw of ``signoff run signoff/kyanite_sue.toml --only mutants`` again
caught 28 of 30, with two more set aside, and 20 of 20 in control logic. The
array's expressions moved, so the draw changed, and it holds two other
survivors. A review draw with ``--seed 2`` caught 25 of 30, below the 26
that the bar needs, and 19 of 20. The same review draw on the RTL before the
change caught 26 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - Default draw, clock_gate line 9, test_en inverted at the lane gate of
       lane 6
     - The lane's clock runs in every cycle and no output changes.
       mac_array_tb counts every lane's gated clock and fails on it.
   * - Default draw, loop_sequencer line 1101, the operand's valid bit stuck
       at 1 in lane 7's enable in the fitted-signal and residual phases
     - Like line 1126 above, lane 7 accumulates in cycles without a term, and
       the top-level bench sees no change. sequencer_tb fails on it, because
       lane 7 is then enabled without lane 6. The mutant check still counts
       it as a survivor (line 1114 after the sequencer's registered decodes),
       since it runs only the top-level bench.
   * - Seed 2, array_lane line 44, row_busy of lane 5 without its reset
     - The lane's clock runs for one more edge in reset. mac_array_tb resets
       the lanes one to three cycles after a request and fails on it.
   * - Seed 2, loop_sequencer line 1540, the drain's shift condition stuck
       at 1
     - Drawn only after the change. It has not been examined, and no test
       catches it.
   * - Seed 2, power_scaler line 31, result_formatter line 144,
       block_table line 186 and loop_sequencer line 2042
     - Survivors of the same review draw before the change.

Unit benches
------------

Each arithmetic and control unit also has a bench of its own in ``tb/unit/``.
``make unit-benches`` builds and runs all of them with Verilator, four at a
time, in ``build/unit``. The lane-sized benches run at 6, 8 and 10 lanes, so
fourteen runs in all, and each prints its pass and fail counts and ends the
run with a failure on any mismatch. ``UNIT_SELECT`` takes a regular expression
on the run names to run fewer.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Bench
     - Checks
   * - mac_lane_tb
     - The accumulator against a reference with the same pipeline, and every
       request seen in the accumulator exactly three cycles later, which holds
       only if the accumulate loop closes in one cycle
   * - mac_array_tb
     - Operand selection and accumulation of every lane against a scoreboard,
       from vectors in ``tests/cases``. Directed rounds place each lane's b
       in its own bytes of the sources and expect a(lane parity) x b(lane) in
       every lane, for every form, byte and delay mode and a_mode. A lane
       that takes another lane's b, or the a word of the other parity, fails
       and is named. Each lane's gated clock and result clock are counted
       every cycle against en, clr, capture, shift and test_en.
   * - recip_unit_tb
     - Every output bit and the latency of every result of 1/x and
       1/sqrt(x), from vectors in ``tests/cases``
   * - weight_unit_tb
     - The variance, its flag and latency, and the broadcast operand two
       cycles after its request, with configuration writes and resets between
       requests
   * - sequencer_tb
     - Every result word of the loop sequencer with the SRAM models, against
       the model's expected words, with random stalls and malformed counts.
       In the fitted-signal and residual phases the odd lane of each pair
       must never be enabled without its even lane. A second case
       (sequencer_range, at 6 to 10 lanes) holds eight events whose range
       bit comes from the fitted signal alone, in the residual or in the
       second pass.
   * - pivot_latency_tb
     - The pivot latency of every column in both passes, at most 16 cycles
   * - ingress_tb
     - Event and configuration packets with random gaps, the port while in
       reset, and the first cycles after reset
   * - result_fifo_tb
     - Packets across the two clocks with random stalls, a core reset that
       drops the packet in progress, a host reset that sends the interrupted
       packet again, and the Gray code steps of the packet counters

CI runs every unit bench. In the CI run on commit d3d97bf all nineteen runs
passed, in 77.5 seconds with their builds.
