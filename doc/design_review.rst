Design review
=============

The plan of KYANITE-SUE was reviewed before design work began by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported each fault with the case that
shows it. The plan was then fixed, and a later review of it found five more
cases. When the first floorplan did not route (row 16), the floorplan section
of the plan was revised and reviewed again against the budgets (rows 18 to
21). The plan with the revised data paths and the three-row floorplan was then
reviewed by a reviewer who had no part in it and got only the requirements
and the plan (rows 22 to 30). Release 1.0 did not route, and the plan gained
a routability revision, whose review found four faults before it was built
(rows 31 to 34). The revision as written into the specification and the
algorithm document was then reviewed by another reviewer who had no part in
it and got only the requirements and those documents (rows 35 to 46). Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. A test
that does not exist yet is marked planned, with the place where it will be.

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
       least 10% margin before the RTL was written. Its schedule gives 4,176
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
       The pair 1% apart with nothing left over is row 17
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
       layout of commits af14799 and 67ae0ea (run record "Fifth and sixth
       full sign-off") every macro pin meets its slew limit, and one dout
       pin fails its load limit (u_fac2 dout0[11], 30.14 fF against
       27.56 fF, after a detour of the unclosed route), listed in
       signoff/pending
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
       1,022 met4 shapes on reserved tracks on commits af14799 and 67ae0ea
       (run record "Fifth and sixth full sign-off"), so zero exceptions is
       not yet shown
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
       case (a weight ratio of 631 where the raw variances give 14,926, commit
       7516b2c) on a planted fault and passes on the design (14,926 with
       ``make review-cases`` on commit 75e1d3e). Unit bench weight_unit_tb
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
     - The schedule check of tests/review_cases.py (4,176 cycles against the
       4,500-cycle margin), and the cycles per event of bench run workload
       (4,195 in run record "Release 1.0 sign-off", commit 37a44ee)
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
       56b74df (run record "Second full sign-off"), with placement
       parasitics (an estimate), seen to fail with the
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
       (2,399 x 1,501 um for the 40,583 cells of commit c3279af, run record
       "Lane count from trial synthesis") leaves about 0.9 mm2 of rows
       around 2.28 mm2 of macros, which block met1 to met4 over their whole
       area. In the centre band the four macros take 2,123 um of the 2,389 um
       core width, so the north and south halves meet through 266 um of
       openings, about 585 vertical tracks, while 1,319 nets cross there. The
       lanes and the sequencer need about 650,000 um2 of rows, which neither
       half holds, and the 448 operand bits travel from seven banks round the
       die. Global routing asks 137% of the tracks. The crossing and routing
       figures are those of commit 5dbc09a (run record "Global routing in
       the macro channels").
     - serious
     - open
     - A larger die breaks the utilization target, fences for the lanes made
       it worse (188%, run record "Global routing in the macro channels"), and
       a lower utilization alone still left 176,024 violations at 25.9% (run
       record "Starting utilization and detailed routing", commit e5debba).
       The data paths were then revised (a shared operand bus of six words, a
       result chain with two exits) and the macros set in three rows around a
       lane band, with the centre row's openings sized from the routing
       census. Global routing fell from 116% of the tracks to between 92% and
       101%, and the router's violations from 296,493 to 228,296. The first
       figures are those of commit 67ae0ea (run record "Fifth and sixth full
       sign-off"), the second those of commits 77ec26a and e571eb8 (run record
       "Three macro rows around the lane band"). Release 1.0 (run record
       "Release 1.0 sign-off", commit 37a44ee) asks 95.1% and leaves 194,052.
       A third attempt (capture muxes with their registers, edge-channel
       blockages, a second repair, placement regions and starts) cut the
       overflow by at most a quarter. Routing stays open after these three
       attempts, with its best figures in the pending list: the channels'
       horizontal tracks are 99.3% asked for, and the census of the same
       layout is at 76% in plan mode with the units where placement puts them
       and at 170% with the plan's own areas (run record "Closure of the
       three-row plan", build of commit 75e1d3e). The lane band cannot hold
       the lanes, and the horizontal demand has to fall by about a quarter in
       this outline (rows 22 and 23). The block is not signed off.
     - Run records "Routing congestion", "Global routing in the macro
       channels", "Starting utilization and detailed routing", "Three macro
       rows around the lane band", "Global routing demand of the three-row
       plan" and "Closure of the three-row plan", and make census
   * - 17
     - Two candidates whose residuals differ by 1% in a noise-free event with
       nothing left over (residuals 2.638e8 and 2.665e8 area units squared,
       the second event of bench run close_pair as its case generator reports
       it on commit 75e1d3e): the engine selected the worse. In the model's
       forward sums the 16-bit rounding of the candidate basis decides it.
       With the basis unrounded and the areas as stored, the pair is resolved,
       and with the areas unrounded and the basis as stored, it is not.
     - serious
     - closed
     - Each candidate basis value has an 8-bit low part in free factor
       words, and a low block ahead of the forward sums adds each
       candidate's low sum, rounded by 2^-8, to its sum before the
       comparison and z(16). The block adds 48 cycles an event (4,176 in
       the schedule, 4,195 at the bench in run record "Release 1.0
       sign-off", commit 37a44ee). The factor banks have 116 free
       words, too few for 16-bit low parts. The 8-bit part leaves little
       margin: a pair that needs a finer basis, or whose difference the
       rounding of the areas hides, can still be selected wrongly.
     - The close-pair check of tests/review_cases.py, bench run close_pair
       (the RTL equals the model on both events), and unit bench
       sequencer_tb at 6, 8 and 10 lanes

Review of the floorplan revision
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 18
     - With one 40-bit result path out of the array, column 0's 17 scaled
       entries left one a cycle, so the last write landed 5 + 2 + 17 = 24
       cycles after the pivot, against 16.
     - serious
     - fixed
     - The factor column leaves over two write paths, one to port 0 of each
       working bank, and every transport register is counted. Column j
       takes 6 + ceil((17 - j) / 2) cycles, 15 at most.
     - Unit bench pivot_latency_tb at 6, 8 and 10 lanes, on every column
   * - 19
     - With the working banks in the south row and an operand bus of two
       18-bit words, the Cholesky ran two products a cycle, so an event took
       5,132 to 5,948 cycles. The candidate phase at two factor words a cycle
       took 612 cycles against 300.
     - serious
     - fixed
     - The working banks and u_fac0 face the lane band, the operand bus has
       six words, and the Cholesky reads six entries and the broadcast a
       cycle. The schedule was recounted with the write-port cycles: 532
       cycles a Cholesky, 4,176 an event.
     - The schedule check of tests/review_cases.py, unit bench sequencer_tb
       at 6, 8 and 10 lanes, and bench run workload (4,195 cycles in run
       record "Release 1.0 sign-off", commit 37a44ee)
   * - 20
     - The lanes (about 254,200 um2 at 45%) needed a band about 152 um high,
       and the sequencer (302,700 um2) fitted neither the east region of
       194,000 um2 nor a 44 um south band.
     - serious
     - open
     - The sequencer took the region east of u_spc1 below the keep-out and
       the centre row's openings. The lane band is still too small for the
       lanes (row 23).
     - make check-floorplan (placed utilization of each area), run record
       "Three macro rows around the lane band"
   * - 21
     - A lane band of 152 um left a south band of 49 um, about 217 tracks.
       The factor banks' port-1 words, a working-bank word and the 40-bit
       result path along it took 63% of its tracks before any control net.
     - serious
     - fixed
     - Crossing traffic goes through the centre row's openings, and the
       south band carries the capture registers, ingress and the host side.
       The census of 77ec26a has no south band boundary among its five
       worst.
     - make census, run record "Three macro rows around the lane band"

Review of the revised data paths and floorplan
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 22
     - The plan accepts a floorplan only when no boundary asks for more than
       60% of its tracks. The census of 77ec26a finds 92% between u_wkn and
       u_wkl and its five worst boundaries at 66% to 92% in plan mode, and
       82 of 98 above 60% in placed mode. At least 299 nets must cross the
       lane band at u_spc1's east edge, about 72% of 413 tracks (estimate).
       The middle opening would need about 43 um more width, and the centre
       row has 7.4 um.
     - serious
     - open
     - None in this outline, which is fixed. The demand has to come off the
       centre row. The specification states that the plan fails its own
       acceptance figure.
     - make census, run record "Three macro rows around the lane band"
   * - 23
     - The areas of the plan (687,033 um2, 639,785 um2 of distinct rows) would
       be placed at 73% or more with the 512,100 um2 of placed cells at freeze
       (make check-floorplan on commit 8cd72a4), above the floorplan check's
       68%. The eight lanes alone take about 133,600 um2 placed, 75% of the
       lane band, before the result chain, the b delay and the capture
       registers. The band cannot grow.
     - serious
     - open
     - None yet. The areas pass the check (54% to 64% on commit 77ec26a) only
       because the lanes spill east of u_spc1 and the sequencer into the lane
       band, which the specification states. A lane band sized from the lane
       area, or part of the array east of u_spc1, needs another plan.
     - make check-floorplan, run record "Three macro rows around the lane
       band"
   * - 24
     - As reported: reading lane l took port rank l >> 1, so lane 6 and the
       broadcast met on u_wkn port 0 (column 1, round 0, L(7, 0) at address
       7 and L(1, 0) at address 1).
     - serious
     - fixed
     - The algorithm document was wrong, not the RTL. Lane l reads rank
       (l - 1) >> 1, each rank serves two lanes of opposite class, and
       port 0 of the working banks carries only the broadcast. The document
       now says so.
     - Unit benches sequencer_tb and pivot_latency_tb at 6, 8 and 10 lanes
       (bit for bit against the model)
   * - 25
     - The block kept all 3% of the IR limit, so a block at 2.9% behind a chip
       grid dropping 0.5% gives 3.4% at the cells. The strap pitch was
       derived from 1.5% of 1.8 V (27 mV), which is 1.68% of 1.60 V.
     - serious
     - fixed
     - The block designs for 1.5% of 1.60 V (24 mV) and the chip's grid to
       the block's met5 pins has the other 24 mV (integration document).
       The pitch was derived again at 1.60 V (66 periods). Sign-off still
       holds the block to 3%.
     - Sign-off ir, against 3%. The 24 mV share is not checked by sign-off
   * - 26
     - The lanes were placed west to east in lane order in one section and
       with the exits, lanes 0 and 1, at the east end in another. With lane 0
       at the west end the 80 drain wires run the whole band, and the pivot
       path crosses about 1.4 mm.
     - minor
     - fixed
     - Lane order runs from east to west, lanes 0 and 1 next to the
       sequencer. Placement has no unit regions and does not hold the order.
     - Not checked in the placed design (row 23)
   * - 27
     - The north edge channel has 7 rows (19.04 um) against the 20 um rule.
       A met5 net repeats every 27.2 um, more than the north channel and its
       halo (24.04 um), so for about a third of the met5 offsets one net's
       rails there were fed only from the channel's ends, about 1.4 mm
       away.
     - minor
     - fixed
     - The power grid script chooses the met5 offset that puts a strap of
       each net over both edge channels, and stops if none does. The 19.04 um
       channel stays, stated as the exception, since an eighth row would
       come out of the lane band.
     - The power grid script's own stop, and sign-off ir and grid
   * - 28
     - The 35 s_axis pins take 95.2 um of the west edge against 42.7 um of
       south band, and the 69 host pins 187.7 um of the east edge against
       61.8 um.
     - minor
     - fixed
     - The specification's pin table gives each group's range. Both run on
       beside the macros above and below the south band, in the 20 um edge
       channels.
     - make check-floorplan (pin sides), and the pin table of the
       abstract (make pin-table)
   * - 29
     - The SRAM address and mask pins are held at sign-off to the SDC's
       1.0 ns, while the flow designs for 80 ps and the view is
       characterized to 40 ps. A 400 ps slew on an address pin passes.
     - minor
     - open
     - None yet. OpenSTA sets no transition limit on a single pin, so the
       SDC cannot hold these pins alone. Sign-off would have to read the
       flow's SRAM views with 80 ps as their Liberty.
     - Sign-off electrical, at 1.0 ns
   * - 30
     - The model gave 4,176 cycles an event, the bench 4,195 (run record
       "Release 1.0 sign-off", commit 37a44ee) and the pivot testbench
       4,194 (``make unit-benches`` on commit 75e1d3e), with the difference
       unexplained. The margin was 17% in one document and 16% in the other,
       and not every broadcast column filled its blocks exactly.
     - minor
     - fixed
     - The RTL spends 18 cycles more than the model, in the cycle that
       decides each phase's first read and the last drain of some phases,
       none inside a pivot latency. The bench adds one idle cycle between
       events. The margin is 16%, and the block table's three short blocks
       are named.
     - Unit bench pivot_latency_tb (the phases of one event), bench run
       workload (cycles_per_event), the schedule check of
       tests/review_cases.py

Review of the routability revision
----------------------------------

Rows 31 to 34 are the faults found in the revision before it was built, rows
35 to 46 those found in it as the specification's section "Routability
revision" and the algorithm document give it. The trials named are those of
run record "Unit regions and the lane operand source at global routing".

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 31
     - At the planned 38,000 cells synthesis comes to about 361,000 um2,
       40.0% of the 901,600 um2 of rows, below the floorplan check's 42%. At
       the release's growth of 1.41 a placed cap of 470,000 um2 needs at most
       333,000 um2 synthesized (36.9%), which relaxes the 45% target.
     - serious
     - fixed
     - Synthesis stays at 42% to 48% of the rows (403,411 um2, 44.8%, on
       commit d9853cf). Nothing is removed or added to reach a size, and the
       gain must come from the wire and the growth, which is now budgeted by
       stage.
     - make check-floorplan (starting utilization); growth by stage in the
       specification, build of d9853cf
   * - 32
     - The lane band's 177,433 um2 of rows hold 106,460 um2 at 60%. The eight
       lanes take 100,900 um2 synthesized, 116,900 um2 with scan and the
       result chain, and the release placed them at 134,000 um2 (75.5%).
     - serious
     - open
     - The array was held east of u_spc1, where placement puts the lanes
       anyway (trials T3 and T4, 98.46% and 99.06%), without a gain. No area
       of the stack holds the lanes with the units that they talk to at 62%
       (row 36).
     - Trials T1, T3 and T4
   * - 33
     - Every recorded trial without global placement's own repair ended
       global routing 0.5 to 3.2 ns worse in setup, and removing the clock
       tree stage's 0.1 ns margins cost 0.47 to 1.07 ns.
     - serious
     - fixed
     - The clock-tree margins stay. Global placement drops its repair only
       if setup at global routing stays within 2% of the period at two
       seeds. Without it the demand fell to 88.14% and 83.20%, but setup
       ended at -2.12 and -2.30 ns. With the sequencer's decodes registered a
       cycle ahead it ends at +0.122 and -0.752 ns, so the repair stays.
     - Trials T0b, T0c, T5a and T5b; run record "Sequencer decodes at
       global routing without placement repair"
   * - 34
     - The lane band's baseline counted 18 a-operand wires, not 54, and left
       out 9 array controls: it is 311 wires, 75% of 413 tracks. With the
       sources at the middle the cut beside them still carries about 158
       nets (38%) before select codes and bank words.
     - serious
     - open
     - The baseline is 311 wires (75%). The lane operand source was built
       (commit ad7f5d2) and gives the same netlist, so it gains only with the
       arrangement that the count assumes, which the band cannot hold. No
       census of the revision's arrangement has been run.
     - Trials T2 and T3; census not run
   * - 35
     - The lanes' interface to the sequencer alone (56 lane controls, 54
       common and product wires, 9 array controls, 80 drain wires) is 199
       wires, 48% of the lane band's 413 tracks against the 40% figure. With
       the lanes east of the cut, the facing ports' words and addresses
       cross it instead, at least 171 nets (41%).
     - serious
     - open
     - The specification states that the figure is out of reach with this
       interface and stack. The interface (one exit, lane enables decoded in
       the lane) or the stack goes to the next plan, with a cut figure
       derived from the counts.
     - None yet (census of the revision not run)
   * - 36
     - The units overfill their areas in synthesis already: the lanes 68.7%
       of the lane band, the sequencer, weight and reciprocal units 86.2% of
       the region east of u_spc1. At 62% they need 717,000 um2 of rows,
       more than the areas' 639,785 um2 of distinct rows. At today's growth
       the design takes 65.2% of all rows.
     - serious
     - open
     - Stated in the specification. The areas are to be derived again from
       the unit sizes, with the stage at which 62% is measured named.
     - make check-floorplan (placed utilization of each area, fails above
       68%)
   * - 37
     - From 99.3% to 75% the wire must fall by about 1.49 m of 6.1 m (24.5%).
       The open items named (the sequencer's own nets, 230 mm, and the
       detector-constant clocks, 61 mm) and a generous credit for the growth
       come to about 12 points, and the one measured gain, the lane operand
       source, gave nothing without its arrangement.
     - serious
     - open
     - The specification states that the changes built cannot reach 75% and
       sends the plan back to review with the wire and the stack in scope.
       The best trial (T5b) reached 87.7% of the horizontal tracks.
     - Trials T0b to T5b
   * - 38
     - The 25% growth aim had no budget by stage. Scan (+11.8), placement
       repair (+1.0) and the clock tree (+4.0) leave 8.2 points for the two
       repairs that take 28.8 today, and dropping the placer's repair moves
       its area into placement repair.
     - serious
     - fixed
     - The specification gives each stage a budget (scan 12%, placement with
       its repair 5%, clock tree 4%, repair on global routes 4%), with scan
       counted in the 25%.
     - Growth by stage in the specification, build of d9853cf; no script
       holds the budget yet
   * - 39
     - A read word staged once, by removing the stage of the facing ports,
       brings port 0 of u_spc0 and u_spc1 a cycle ahead of their port 1 and
       of u_fac2 in the matrix phase, so a lane sums A(d + 1, j) w(d) A(d, 0).
       The fitted signal, the Cholesky and the solve pair words of two
       cycles the same way.
     - serious
     - fixed
     - The facing ports' address and control are delayed a cycle in place of
       the stage, so every read keeps its latency of 3 cycles.
     - Not built; the bench, sequencer_tb and pivot_latency_tb will cover it
   * - 40
     - Counted in clock edges, column 0 needs W - P + 1 = 16, exactly the
       limit, and a testbench that fails only above 16 would pass a path of
       17.
     - serious
     - no change
     - The plan and the algorithm document define the latency as W - P,
       from the cycle in which the pivot is in the accumulator to the cycle
       in which the last write is presented. The testbench also fails any
       column whose latency differs from 6 + ceil((17 - j) / 2), so one
       added transport register fails column 0. Column 0 keeps one spare
       cycle, which the specification states.
     - Unit bench pivot_latency_tb at 6, 8 and 10 lanes
   * - 41
     - The acceptance had no census figure for the centre row's openings and
       the south band's mouths, where the worst boundaries on record lie (the
       middle opening at 92%, the mouth east of u_rbf at 76%). The centre row
       has about 1.8 um to spare beyond its three openings, not 7.4 um.
     - minor
     - fixed
     - The acceptance has a row for each opening of the centre row and each
       mouth of the south band, at 60% of its tracks across the crossing, and
       the specification gives the openings' widths (56.0, 73.2 and 54.9 um
       between the halos). The east opening takes what the row leaves, so
       nothing is spare.
     - Floorplan of commit 6b6f94a; census of the openings not run on
       the revision
   * - 42
     - The die formula's free area (959,708 um2), the core's (923,106 um2)
       and the rows (901,600 um2) put the cells at 40.3%, 41.9% and 42.9%,
       and only the rows' figure lies in the 42% to 48% window.
     - minor
     - fixed
     - The die size section names the rows (901,600 um2) as the one
       denominator of the window and of the 45% start, and gives the other
       two figures with their reason.
     - make check-floorplan
   * - 43
     - Flop storage moved into free SRAM words can be overwritten by
       configuration (the free words of u_fac1, u_fac2 and the spectra banks
       still accept it), survives a core reset that the registers did not,
       and competes with the working banks' ports in the Cholesky rounds.
     - minor
     - fixed
     - The specification lists what each candidate needs: its word, its
       phase slot, its write-before-read rule, a configuration filter on the
       words, and no value that a reset clears.
     - Not built
   * - 44
     - Padding is in no area figure. Each scan flop has five signal pins and
       gets 2.50 um2 of padding, about 19,100 um2 (2.1 points of the rows)
       before the lanes' adders and multiplexers.
     - minor
     - fixed
     - The specification budgets padding: 2.50 um2 a scan flop, 19,150 um2
       for 7,656 flops (2.1 points of the rows), on top of the cell area
       that the floorplan check counts.
     - make check-floorplan (cell area only; padding by the
       specification's count)
   * - 45
     - The four units that exchange most wire take 296,400 x 515,379 /
       403,411 = 378,700 um2 at placement, not about 360,000, and need
       610,800 um2 of rows at 62%, not 580,000.
     - minor
     - fixed
     - Figures corrected in the specification.
     - Growth by stage, build of d9853cf
   * - 46
     - The same layout was given as 95.1% of the tracks and as 99.3% of the
       horizontal tracks, and the 75% did not say which.
     - minor
     - fixed
     - The specification defines the demand: the report of the first global
       route, whole block, met1 and met3 for horizontal, met2 and met4 for
       vertical, all four for the total. The 75% holds for the horizontal
       and the vertical figure.
     - Trials of the run record, all read the same way

Second review of the routability revision
-----------------------------------------

The revision went back to review after the trials of run record "Cross-unit
paths at global routing without placement repair". One more reviewer, with
only the requirements and the plan, worked the entry scaler's operand stage,
the new acceptance rows, the statements of what limits the revision and the
note on the macro stack. The stage breaks no column: column 0 reaches the 16
cycles exactly, and the reviewer's bound of 69 cycles an event more (36
measured on branch ``entry``) keeps the model under 4,500 and the bench under
5,000.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 47
     - The census rows for the bands (40%) and for the openings and mouths
       (60%) named no census mode. Plan mode puts the lane band at 18% to 29%
       on commit 32c5dc1, at most 120 of 413 tracks, where the plan's own
       count at u_spc1's east edge is at least 171 nets, so plan mode would
       pass a row that the plan shows cannot be met. The release column mixed
       a hand count and two plan-mode figures of different builds.
     - serious
     - fixed in the plan
     - Both rows are judged in placed mode on the build under trial, the
       hand counts are lower bounds, and a census figure below one is a
       fault of the census. The release column names each source.
     - ``make census`` on builds p-f1 and p-n3 of commit 6b6f94a
       (specification, section "Routability revision"): placed mode 79
       and 61 of 98 boundaries over 60%
   * - 48
     - The rule for keeping a change was applied unevenly and in mixed
       units. The cross-unit registers left setup without the placer's
       repair worse at seeds 1 and 2 (-1.28 and -0.87 against +0.122 and
       -0.752 ns) and gained 0.9 to 3.6 points, under the spread, yet stay
       built, while the stack exchange was set aside as within the spread.
       One netlist's setup spreads over 1.09 ns at three seeds, four times
       the condition. Totals were compared with a horizontal spread, and
       the seed count was not fixed.
     - serious
     - fixed in the plan
     - The specification states the spread by direction and for setup on
       equal netlists, asks every trial for the horizontal and the vertical
       figure, fixes seeds 1 and 2 for every condition with a third seed
       reported, and separates the rules: a change with a cost in cycles,
       area or arrangement must gain more than the spread; a change without
       one that ends a failing path at a register stays while the flow's
       setup at seeds 1 and 2 holds. The cross-unit registers (3 flops, no
       cycle) stay under the second rule, the stack exchange falls under the
       first.
     - Trials of run record "Cross-unit paths at global routing without
       placement repair"
   * - 49
     - Exchanging u_spc1 and u_fac1 pays only with the array split between
       the bands. u_spc0 then gives the lane band 2 words a cycle and u_spc1
       with u_fac2 the south band 4, and each candidate's AF words lie in one
       bank, which cannot take the other half (576 words). With four lanes a
       side the blocks of columns 6 and 11 leave the north lanes 3 partners,
       and a search gives 24 blocks for candidates 0 to 3 (192 cycles an
       event more, 4,437 with the operand stage). Keeping 22 blocks needs
       five south lanes, about 97,400 um2 placed against the south band's
       95,018 um2 of rows.
     - serious
     - fixed in the plan
     - The specification gives what the split would need and withdraws the
       exchange on this stack unless the band heights are divided again.
     - Stack trial of the run record (branch ``stack``)
   * - 50
     - The revision keeps the 45% starting utilization on rows, but the
       requirement's area, left free by macros, halos and the keep-out, is
       923,106 um2 in the core and 959,708 um2 by the die formula, on which
       synthesis is 43.7% and 42.0% (commit d9853cf). The sentence that the
       formula counts the halos' corners was wrong: the halo ring already
       leaves them out.
     - minor
     - fixed
     - The die size section gives the requirement's figure beside the rows'
       (41.6% and 43.2% on commit 6b6f94a, 44.3% of the rows), the wrong
       sentence is gone, and the shortfall from 45% is a pending row.
     - make floorplan (its log), make check-floorplan; pending row
       starting-utilization
   * - 51
     - Padding is larger than 2 points in the dense areas: the lane band's
       2,480 flops take 6,206 um2 (3.5 points of its rows), and the weight
       unit's constants 1.8 points of the region east of u_spc1.
     - minor
     - fixed in the plan
     - The 62% of an area holds for its cell area and padding together,
       counted from its own flops and cells. The floorplan check reports
       that figure for every area.
     - ``make check-floorplan`` (63.0% to 71.2% with padding on the
       placement of commit 6b6f94a)
   * - 52
     - With the operand stage column 0 reaches the limit exactly, the
       plan's breakdown (5 + 2 + 9) was the old pipeline counted inclusively,
       and the planned addressing change on the write path into the working
       banks would put column 0 at 17.
     - minor
     - fixed in the plan
     - The changes table gives W - P = 7 + ceil((17 - j) / 2) by stage and
       marks that write path as having no spare cycle with the stage. The
       stage is not merged, so column 0 stays at 15.
     - Unit bench pivot_latency_tb on branch ``entry`` (16 on column 0 at
       6, 8 and 10 lanes)
   * - 53
     - The remaining expected gains were overstated: the lane operand
       source was still called the largest expected gain (9.2 points) after
       it gave no gain, and the best seed is 10.6 points over 75% with the
       repair's gain counted.
     - minor
     - fixed
     - The specification says that the expected gain did not come and that
       no change built since has gained more than the spread.
     - Trials T2 and T3

Review of the release 2.0 outline
---------------------------------

The 1.0 outline did not route, and the plan moved the block to a larger
outline with routing channels (specification, "Release 2.0 outline"). One
fresh reviewer, with only the requirements and the revised specification of
commit 84bfba3 (and the kit's SRAM abstracts and slow-corner cell library for
pin positions, pin capacitance and transition times), worked the channel
derivation, the pin drivers, the utilization, the grid and the budget on the
new outline. It found seven serious and four minor faults, and judged R19 not
handled and R20 and R21 partly handled.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 54
     - The openings (80 um) and the south row's gaps (115 um) are whole
       channels, so the west-side addr0 pins, 129 to 184 um from the port-0
       edge, are 200 to 220 um from the nearest row. That is 47 to 51 fF,
       and a buf_16 gives 103 to 108 ps, against 80 ps, on at least 35
       pins.
     - serious
     - fixed
     - Row islands at the pin groups of every side whose channel is deeper
       than 30 um, 22.08 um wide so that each holds a strap pair (26
       islands, commit 84de70d).
     - ``make sram-pin-slew``; ``make check-floorplan`` (channels and
       islands); run record "Release 2.0 outline at global routing"
   * - 55
     - Nothing checks the 80 ps. The sign-off holds the SRAM address and
       mask pins to the SDC's 1 ns, so a pin at 108 ps passes.
     - serious
     - fixed
     - Own check ``make sram-pin-slew`` in ``make signoff``: every SRAM
       address, mask, chip-select, write-enable and clock pin at 80 ps or
       less at ss on the routed database.
     - Fails on build a1 of commit 217f645 (110 of 237 pins over 80 ps,
       parasitics estimated); ``make signoff``
   * - 56
     - A row island of 30 um has a strap pair crossing both nets at about
       6% of offsets, and the half-pitch rule never adds one, so its rails
       join no supply.
     - serious
     - not a fault
     - The rule does add pairs for islands: 17 of 27 pairs on commit
       217f645 and 28 of 38 on commit 84de70d serve such row pieces, and the
       power grid stage's connectivity check finds every shape of VPWR and
       VGND connected. The met5 paragraph now gives the 2.0 edge channels.
     - Power grid stage of ``make floorplan`` to ``make groute`` (its
       connectivity check stops the flow); sign-off ir
   * - 57
     - The rows between the macro rows (204.28 um) cannot bring the lane
       band's worst span below 101% on the specification's model with any
       split, and the channel depths do not come from the demand.
     - serious
     - open
     - The depths now come from the trials' demand (run record "Release 2.0
       outline at global routing"). The lane band between x = 824 and
       2,090 um stays at 92% to 162% of its tracks where placement puts
       the units, which is the listed miss of the acceptance.
     - ``make channel-demand`` on builds a1 and a2; pending row
       ``groute-gate``
   * - 58
     - The stated inputs give 3.82 horizontal tracks a micron over a
       channel, not 2.78, the added height is 141.44 um, not 141.7, and two
       needs were rounded down.
     - minor
     - fixed
     - The text gives 10.48 met1 tracks in place of 7.16 over a channel, so
       (10.48 + 8.73) / 6.9 = 2.78, the height 141.44 um, and every need
       rounded up (363 um of channel in all).
     - Specification, "Release 2.0 outline"
   * - 59
     - The die-size section still quoted the 1.0 die-area goal, which the
       2.0 die exceeds by 19.7%, and no source was given for the budget.
     - serious
     - fixed
     - The locked limits now give the budget (3,598,900 to 4,320,000 um2),
       and the die-size section says so. The floorplan check reads it from
       the limits.
     - ``signoff run --only lock``; ``make check-floorplan``
   * - 60
     - With only the 5 um ring as halo the figure is 24.6%, so counting the
       channels as halo lets any die read 45%.
     - serious
     - stated
     - The plan defines the channels as halos (R21). The specification
       gives both figures and says that the budget sets this die and the
       45% sets how much of it stays free of rows.
     - Specification, "Release 2.0 outline"
   * - 61
     - The check's window was defined on two areas, and the synthesis
       window in um2 and the flop-storage margin are 1.0 figures.
     - minor
     - fixed
     - For 2.0 the window applies to the requirement's figure alone; the
       1.0 bounds stay in the 1.0 sections, which say so.
     - ``make check-floorplan``
   * - 62
     - No placed density was stated, and with the earlier builds' growth the
       mean with padding is 62% to 64% at placement and 70.4% after the
       repair on the global routes.
     - serious
     - measured
     - The floorplan check gives every area's density: 58.0% to 63.8%
       placed on build a1 of commit 217f645, 59.7% over all rows; the cell
       area at global routing is 65.1% of the rows.
     - ``make check-floorplan``; run record "Release 2.0 outline at global
       routing"
   * - 63
     - The band heights, macro positions, pin ranges, area rows and strap
       count of 2.0 were missing, and the depths were given two ways.
     - minor
     - fixed
     - A table of rows and bands in the specification, the macro positions
       in the implementation document, and every depth counted from the
       macro edge with the halo included.
     - Specification, "Release 2.0 outline"; implementation document
   * - 64
     - The strap pitch of 66 periods was derived on 1.0's rows; on 2.0's
       the same model gives 24.9 mV against 24 mV.
     - minor
     - fixed
     - The power grid script scales the span by the rows (64 periods,
       235.52 um, on commit 84de70d).
     - Power grid stage; sign-off ir

R19 (channel widths from the router's demand): the derivation's arithmetic
holds, and the depths now follow the demand of the trials, but the lane band
cannot reach 75% within the budget where placement puts the units (row 57).
R20 (80 ps and 100 um): the capture registers stand within 64.3 um of their
dout pins (build a1), and rows 54 and 55 add the side islands and the check.
R21 (one figure): the figure is computed once and held at 42% to 48%, with
the channels counted as halos as the plan defines (rows 60 to 62).

Review of the release 2.0 floorplan revision
--------------------------------------------

The floorplan of commit 1547f66 made the west gaps of the north and centre
rows channels, gave the middles of the south row's gaps rows again and
spread the dense units in global placement (specification, "Release 2.0
outline"). One fresh reviewer, with only the requirements and the revised
specification, worked the utilization, the side pins, the pockets of rows
that are left and the south row's gaps. It found five serious and two minor
faults.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 10 28 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - 65
     - The starting utilization moved from 44.5% to 43.1% (399,218 of
       925,545 um2), away from the 45% target, and only the check's window
       holds it. At 45% the rows would be about 38,400 um2 fewer.
     - serious
     - open
     - The figure stays as the floorplan check computes it, with the margin
       ring counted as free as before. Commit b3f8018 takes the column
       between the spectra banks out of the rows, which brings it to 43.5%,
       and the 1.5 points below 45% are listed in ``signoff/pending`` with
       their cause: the rows were grown to bring the placed density down.
     - ``make check-floorplan``; pending row ``starting-utilization``
   * - 66
     - At 43.1% the 42% floor is 10,489 um2 of synthesis away, and the
       flop-storage allowance of 24,700 um2 is a 1.0 figure.
     - minor
     - stated
     - The RTL is unchanged and synthesis gives 399,218 um2 on every build;
       any change of synthesis runs the floorplan check in CI.
     - ``make check-floorplan`` in CI
   * - 67
     - The revision gave only placed densities, no global-route trial, and
       its lower density comes from the larger rows alone (69.8% of the old
       rows is 67.6% of the new).
     - serious
     - fixed
     - The trials were run at seeds 1 and 2 with detailed routing (builds v1
       to v3: 7,854, 7,181 and 6,213 gcells over capacity, 2,310, 779 and
       12,320 violations left), and the specification now gives them. The
       density is stated as a consequence of the rows.
     - Run record "Placed density and the router's violations"
   * - 68
     - The extra sites on the sequencer, the reciprocal unit and the lanes
       (about 117,400 um2) make global placement pack the units without
       them, such as the weight unit, above 68%.
     - serious
     - measured
     - The spread holds for global placement only. After detailed placement
       the floorplan check gives the lane band 67.1%, the sequencer region
       63.4%, the south band 62.0%, ingress 70.0% and the host side 58.1%
       of their rows with padding (build v3), so ingress stands above 68%.
     - ``make check-floorplan``
   * - 69
     - The rows between the south row's 70 um channels are pockets of the
       same size as the one removed, and the reciprocal unit would fit in
       either.
     - serious
     - measured
     - In builds v2 and v3 and in the sign-offs of commits c564ec3 to
       b3f8018 the router left no cluster of violations in the south row's
       gaps. The rows stay, since without them the figure of row 65 falls
       below 42%.
     - Run records "Placed density and the router's violations" and
       "Sign-offs after the placed-density changes"
   * - 70
     - The sequencer column beside the keep-out (about 110,200 um2 of rows)
       exits only through its 272 um mouth into the lane band, where the
       band already overflows.
     - serious
     - open
     - Confirmed: 403 of the 1,153 markers of the routing check of commit
       b3f8018 lie at that mouth, where placement puts the lanes. A cap on
       the column's density or a channel at its mouth is the next change to
       judge.
     - Run record "Sign-offs after the placed-density changes"
   * - 71
     - No flow step is said to drive the SRAM clock pins to 80 ps.
     - minor
     - stated
     - Every SRAM clock pin has its own clkbuf_4 beside it (implementation
       document, "SRAM clock pins"), and ``make sram-pin-slew`` measures all of
       them; some still read over 80 ps.
     - ``make sram-pin-slew``; pending row ``sram-pin-slew``
