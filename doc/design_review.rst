Design review
=============

The plan of KYANITE-SUE was reviewed before design work began by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported each fault with the case that
shows it. The plan was then fixed. A later review of the revised plan found
five more cases. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. A test that does not exist
yet is marked planned, with the place where it will be.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The result FIFO counted words. A core reset while the host was in
       the middle of a packet moved the write pointer from 0_0110_0110 to 0
       in Gray code, four bits at once, so the host's synchronizer could
       take a mixture and see 486 words in a 256-word buffer. A half-written
       packet was also visible to the host, which could start it and never
       finish it.
     - serious
     - The FIFO counts whole packets in Gray code, and the counters are
       cleared only while both resets are low. The core publishes a packet
       after its 20th word. A host reset sends the interrupted packet again
       from its first beat.
     - Bench runs core_reset, host_reset and backpressure, with a transfer
       in the first cycle after each reset
   * - 2
     - With noise 100, gain 2 and a fitted value of -60 at one detector, the
       variance was -20 and the weight -0.05, about 100 times a normal weight
       with the wrong sign. The normal matrix became indefinite, a pivot went
       negative and 1/sqrt got a negative input. A fitted value of -50 gave
       1/0.
     - serious
     - The variance is gain x max(fitted, 0) + noise. Configuration rejects a
       noise value of 0. 1/x and 1/sqrt(x) of zero or below saturate. A pivot
       below a floor is clamped to the floor and flagged in the status.
     - Bench run limits (blank and dim events, two equal signatures) and
       bench run malformed (a noise value of 0)
   * - 3
     - An event with every detector at 0xFFFFFF, scaled to the full 18-bit
       range, gave y'y = 48 x (2^17 - 1)^2 = 8.25e11, above the accumulator's
       2^39 - 1 = 5.50e11, so the sum wrapped negative.
     - serious
     - The peak is scaled below 2^16, which bounds y'y at 2.06e11. The
       algorithm document bounds every lane sum below 2^39.
     - Bench run limits (every detector saturated, a flat event at
       0xE00000)
   * - 4
     - A weighted normal-matrix term such as A(10,3) w(10) A(10,5) has three
       operands and the lane one multiplier. Two multiplies a term added 918
       cycles a pass, about 6,290 cycles an event.
     - serious
     - The weight unit's pre-scale multiplier forms w(d) A(d,i) as the
       broadcast operand from one of the values read that cycle. The recount
       gave about 4,860 cycles, under 3% margin, so the model had to show at
       least 10% margin before the RTL was written. Its schedule gives 4,084
       cycles with eight lanes.
     - The model's cycle count by phase (cycles_per_event), and the cycles
       per event of bench run workload, held to 5,000 by sign-off
   * - 5
     - For a noise-free event built from one candidate with y'y = 2^37, the
       residual y'y - z'z carried a rounding error of about 8.5e5 against a
       true value of about 3. The residual was often negative and rounding
       decided the candidate.
     - serious
     - With the autofluorescence column last, the candidate with the largest
       z(16)^2 is selected. The residual is reported as the sum of
       (y - f)^2 after the second pass.
     - Bench run candidates (each candidate selected from its own noise-free
       events, and a pair 1% apart with a residual outside every signature).
       The close-pair check of tests/review_cases.py, with nothing left over,
       fails: see row 17
   * - 6
     - Counted to the column's first entry, the pivot latency was 14 cycles.
       Counted to the last entry, as the requirement reads, column 0 needed
       17 writes through one port and took 30 cycles.
     - serious
     - The latency is counted to the last scaled entry of the column. The
       factor is written two entries a cycle through port 0 of both working
       banks, and 1/sqrt takes at most 5 cycles.
     - Unit testbench tb/unit/pivot_latency_tb.sv, which measures the
       latency of every column
   * - 7
     - Port 1 of six macros faced the die edge with 0 to 10 um of room. A
       capture register past the end of the macro saw 37 to 80 fF on a
       dout1 pin whose limit is 27.6 fF, and addr1 behind 115 um of wire could
       not meet its 40 ps transition limit with any driver.
     - serious
     - Every pin edge faces a placeable channel at least 40 um wide. Capture
       registers stand within 100 um of their dout pin, and each address,
       mask and control pin has a strong driver within 30 um. The 40 ps limit
       is listed as a macro pin limit that no cell meets. u_spc1 stands
       40 um from the keep-out, and u_rbf is turned so that port 1 faces the
       host logic.
     - make check-floorplan (pin edges facing 40 um channels, the distance
       to the keep-out), and the sign-off electrical check. On the routed
       layout of the fifth and sixth sign-off every macro pin meets its slew
       limit, and one dout pin fails its load limit (u_fac2 dout0[11],
       30.14 fF against 27.56 fF, after a detour of the unclosed route),
       listed in signoff/pending
   * - 8
     - With a reserved met4 track every 3.68 um, every offset of every macro,
       swept in 5 nm steps, left at least two of its met4 pins under a
       reserved track, so the rule could never reach zero exceptions.
     - serious
     - The reserved-track obstructions stop at the macro outlines. Each macro
       sits at the offset with the fewest pins on reserved tracks, and such a
       pin is reached by a via3 inside the pin and a met3 wire. The rule
       judges block metal outside the macro outlines.
     - make check-floorplan (obstructions and best offsets), and the rule
       script checks/manufacturability_rules.tcl on the routed database, seen
       to fail on a database with a met4 wire on a reserved track. The
       routed database is not clean (see row 16), and the rule script finds
       1,022 met4 shapes on reserved tracks in the fifth and sixth sign-off,
       so zero exceptions is not yet shown
   * - 9
     - rst_core_n fell during a configuration write to u_fac0. The address
       registers, cleared by the reset, fell over about 0.3 ns while the
       macro's setup and hold window is 0.16 ns, so a clock edge in that
       spread wrote the word to a mixed address and damaged a kept factor.
     - serious
     - SRAM address, data and mask registers have no reset. Chip select and
       write enable do. A load that a reset interrupts must be repeated.
     - Bench run config_reset
   * - 10
     - The plan gave the SRAM's read time and its example die wrongly. The
       dout arc is 0.53 ns at most, 0.58 ns with the 10% derate, and
       2,560 x 1,600 um gives 40% utilization where the formula gives
       2,520 x 1,575 um for 45%.
     - minor
     - Both figures corrected. The die is taken from the formula after the
       first synthesis.
     - The first placed timing report, and the utilization figure of make
       check-floorplan

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 11
     - The fitted signal is in the event's scaled units, but the read noise
       was added in input units. An event near full scale has a shift of 8,
       so its noise term weighed 256 times too much against the Poisson term
       and bright events were fitted almost unweighted.
     - serious
     - fixed
     - Because the shift is shared by all 48 detectors, a common factor in
       the weights does not change the fit. The noise is shifted right by the
       event's scale with 8 fraction bits kept, and the algorithm document
       states the units of every term.
     - The noise-scale check of tests/review_cases.py, which reproduces the
       case (a weight ratio of 631 where the raw variances give 14,926) on a
       planted fault and passes on the design. Unit bench weight_unit_tb
       (the RTL equals the model bit for bit), bench runs limits and range,
       and the accuracy study model/accuracy.py
   * - 12
     - An asynchronous reset assertion can land in mid-cycle. It can clear
       the enable of a FIFO packet counter while the counter takes its step,
       or the write enable of a gain register during a configuration write,
       so a register that must survive the reset takes a mixture of old and
       new bits.
     - serious
     - fixed
     - A reset of one domain alone asserts synchronously, two clock edges
       after the port falls, and its tree is timed. Only both resets together
       assert asynchronously.
     - Bench runs config_reset and core_reset, and recovery and removal
       timing at sign-off
   * - 13
     - A malformed configuration packet, such as a spectra packet that ends
       early, is found only at its end, after its words have been written.
       It cannot then be discarded, and the configuration is damaged.
     - serious
     - fixed
     - Configuration packets are staged in the empty event buffer and applied
       only after tlast has arrived and every check has passed.
     - Bench run malformed, and unit bench ingress_tb (a staged packet with
       a zero noise word leaves every destination unwritten)
   * - 14
     - Each spectra bank has two read ports, four values a cycle. With the
       dyes split between the banks, a normal-matrix block whose eight values
       lay in one bank took two cycles, so blocks could not be packed to eight
       entries and the schedule lost its margin.
     - serious
     - fixed
     - Every dye word is stored in both spectra banks, and the
       autofluorescence words are split between them, so each bank uses 480
       of its 512 words. The engine keeps a third copy of the dye words in
       u_fac2, so the lanes read six spectra words a cycle.
     - The schedule check of tests/review_cases.py (4,084 cycles against the
       4,500-cycle margin), and the cycles per event of bench run workload
       (4,103)
   * - 15
     - With the SRAM clocks 0.5 ns early, the old read data is valid until
       1 ns after the SRAM's rising edge (the kit model's value), only 0.5 ns
       after the capture edge, before skew and variation. Liberty launches
       dout only from the falling edge, so timing analysis does not check
       this hold.
     - serious
     - fixed
     - SRAM clock pins hang on their own buffers behind the latest capture
       register's leaf, so they are clocked after, never before, the capture
       registers. A check of dout hold from the SRAM's rising edge, with skew,
       5% variation and the model's 1 ns as a stated estimate, runs on the
       final database.
     - checks/sram_read_hold.tcl: worst margin +1.008 ns at the slow corner
       and +0.927 ns at the fast one on the routed database of commit
       56b74df, with placement parasitics (an estimate), seen to fail with the
       SRAM clocks moved early (the early_sram_clock fault of the sign-off
       configuration)

Findings of the implementation
------------------------------

Work after the reviews found two more faults of the plan, each with its case.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 16
     - The die that the formula gives for 45% starting utilization
       (2,399 x 1,501 um for 40,583 cells) leaves about 0.9 mm2 of rows
       around 2.28 mm2 of macros, which block met1 to met4 over their whole
       area. In the centre band the four macros take 2,123 um of the 2,389 um
       core width, so the north and south halves meet through 266 um of
       openings, about 585 vertical tracks, while 1,319 nets cross there. The
       lanes and the sequencer need about 650,000 um2 of rows, which neither
       half holds, and the 448 operand bits travel from seven banks round the
       die. Global routing asks 137% of the tracks.
     - serious
     - open
     - Placement without the placer's room for routes and the north row
       lined up with the other rows' channels bring it to 117 to 128%
       (123.5% mean over five seeds). Three other kinds of attempt missed:
       a larger die (89% at 35% starting utilization, 71% at 30%) breaks the
       utilization target; fences for the lanes made it worse (168 to
       188%); an operand select beside the lanes, modelled in the router,
       gained nothing (117.4% against 117.1%). Routing channels between the
       centre band's macros cannot hold 45% at 1.6:1, because the extra
       width brings height that the bands would have to absorb. A lower
       utilization alone does not cure it: taken through detailed routing,
       dies at 36.4%, 31.4% and 25.9% starting utilization still leave
       216,686, 192,556 and 176,024 violations (294,262 at 42.9%), most at
       the mouths of the 60 um channels and the macro corners, which a larger
       die does not widen. A cure needs a plan with a contiguous region for
       the lane array beside the banks it reads, and is for the next review
       of the plan.
     - Run records "Routing congestion", "Global routing in the macro
       channels" and "Starting utilization and detailed routing" in runs/
   * - 17
     - Two candidates whose residuals differ by 1% in a noise-free event
       with nothing left over (residuals 2.638e8 and 2.665e8 area units
       squared): the engine selects the worse. By an estimate, rounding the
       areas and the basis words to 16 bits puts an error of about 2e7 on
       z(16)^2, larger than the 2.7e6 difference. With a residual outside
       every signature, as in a real event, the 1% pair is resolved.
     - serious
     - open
     - None yet. A second, low-order pass over the autofluorescence basis
       words would take one more 48-cycle block an event.
     - The close-pair check of tests/review_cases.py, which fails, listed in
       signoff/pending
