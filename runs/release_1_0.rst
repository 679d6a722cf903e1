Release 1.0 sign-off
====================

``make -k THREADS=8 signoff views views-check views-check-faults
clock-insertion pin-table`` ran on a fresh clone of commit 37a44ee with an
empty build folder. It rebuilt every stage from the RTL to the GDS and the
ECO rounds, ran the full sign-off, the project's own checks and the
global-route gate, then wrote the hand-off views, loaded each of them and
measured the clock insertion. Commit 37a44ee is release 1.0 (tag v1.0). The
flow is deterministic at 8 threads: every sign-off figure equals that of the
build of commit 09c651e, whose layout it shares.

::

   SIGNOFF OPEN kyanite_sue (not signed off): 25 passed; open: routing,
   antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt,
   levels
   own checks: 3 passed, 1 failed
   groute gate: FAIL, 20000 gcells over capacity in the congestion report,
   worst setup 0.065 ns (at least -0.250)
   views check: 1 passed, 2 failed

Every open check of the sign-off, the failed own check and the gate stand in
``signoff/pending`` with the figures below. The record check passed, because
``runs/signoff.csv`` already held the figures of this layout.

Global and detailed routing
---------------------------

.. code-block:: text

   met1            156322        175062          111.99%            14 /  0 / 54713
   met2            204748        208119          101.65%             0 / 45 / 44873
   met3            190667        169630           88.97%             7 /  0 / 24824
   met4            130102         95453           73.37%             0 /  8 / 23796
   Total           681839        648264           95.08%            21 / 53 / 148206

The router reports 43.2% of the die above what detailed routing can fill,
the worst gcells at the west edge beside u_spc0 (tools/log_excerpts.rst),
and detailed routing stops after two rounds with 194,052 violations. Setup
after the repair on the global routes was +0.065 ns and hold +0.06 ns,
so the gate fails on overflow alone. The three ECO rounds reroute the nets
that they touch round the same overflow. They leave setup at -5.825 ns on
20 endpoints of the reciprocal unit and put the slew and load misses on their
own repeaters.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Release 1.0 (37a44ee)
   * - Setup, func, ss_100C_1v60
     - -5.825 ns, 20 of 15,892 endpoints, -44.41 ns in all
       (u_recip.normal_op to u_recip.seed_offset[9])
   * - Setup, func, tt and ff
     - +2.977 ns, +4.747 ns
   * - Hold, worst of every mode and corner
     - +0.046 ns (ff_n40C_1v95)
   * - Shift mode setup at ss
     - +12.669 ns
   * - Clock pin slew at tt, port skew
     - 148.6 ps (limit 150), 0.301 ns on clk_core at ss (limit 0.5)
   * - Slew over 1 ns, load over limit, func and shift at ss
     - 96 pins, 17 pins, on the ECO rounds' repeaters
   * - Routing: shorts, checker markers
     - 146,459, 28,156
   * - DRC results (m3.2, m2.2, m1.2, m4.2)
     - 72,963 (33,717, 13,092, 11,783, 7,499)
   * - LVS: shorts, SRAM-edge wire faults
     - 296, 3,195
   * - Antenna nets
     - 831 (worst 922 against 400, rst_host_n on met2)
   * - Static IR drop (estimate)
     - 0.101%, 1.81 mV
   * - Power of the workload (estimate)
     - 125.5 mW, of which 80.4 mW in the SRAMs and 14.4 mW in the clock
   * - Cells: synthesized, placed; cell area; wire
     - 42,437, 57,735; 571,375 um2; 4.53 m
   * - Cycles an event (bench workload)
     - 4,195
   * - Coverage, mutants
     - 99.6% of lines and 98.8% of branches; 93.3% of mutants, control 100%

The two surviving mutants are those the verification document lists: a
constant bit of the operand-bus bound in the sequencer and the reset of
u_seq.stage, which changes no port.

Own checks
----------

Manufacturability rules: 134 exceptions to the clock trunk layers (short met1
and met2 pieces at pins), 343 met4 shapes on reserved tracks and no padding
exception (18,924 padded cells). SRAM read hold, scan shift through the 8
chains and reset state passed (``make own-checks``).

Hand-off views
--------------

``make views`` wrote every view. ``make views-check`` loaded them:

.. code-block:: text

   abstract check: outline: pass, 2399.36 x 1501.44 um
   abstract check: pins: pass, 126 pins by name and shape
   abstract check: obstructions cover the layout: pass
   abstract check: met5 holds only the supply pins: pass, 110 strap shapes
   abstract check:   met4: layout metal in the keep-out, 3.404 um2
   abstract check:   380 obstructions on 132 of 652 reserved tracks, 157.6 um of track length
   timing: setup_slack_ns: views -5.8254, sign-off record -5.8254, pass
   timing: hold_slack_ns: views 0.0465, sign-off record 0.046455, pass
   views check: 1 passed, 2 failed

The abstract fails on the layout it describes: the unclosed route leaves
3.4 um2 of met4 in the keep-out and met4 within the strips of 132 reserved
tracks, and the abstract obstructs each piece where it lies. The layout
timing of the hand-off netlist, SPEF and SDC gives the sign-off's worst
slacks in every mode and corner. The timing models fail at every corner in
both modes: at ss in func the model's port slacks are 0.11 to 0.47 ns better
than the derated layout's, and 1.78 ns better on the reset arcs, because the
models leave out the 5% derates. The hand-off netlist is equal to the RTL
with scan_en at 0.

Damaged views
-------------

In the release run ``make views-check-faults`` failed: its harness reported
1 of 4 damaged views passed. Two faults of the harness, not of the checks,
were behind it:

- The obstruction was planted at a fixed place, x = 76.82 um from y = 500 to
  510 um, which the three-row floorplan had moved under u_fac0's outline. The
  abstract check did report the planted piece (381 obstructions in place of
  380, the piece cut at the outline), but the harness looked for its full
  coordinates and counted it as unseen.
- The changed gate, the first AND of the netlist, decoded the sequencer's
  word index, whose effect shows only deep into an event. The equivalence
  check ended undecided, and the harness counted any failure of the check as
  a catch.

Commit afcdf50 plants the obstruction on the first reserved-track stretch
that the abstract leaves free and names it from a file, changes the first AND
that reads an ingress register, and counts a netlist copy as caught only when
the equivalence check reports it unequal. ``make views-check-faults`` of
afcdf50, run on this release's build folder (no stage was rebuilt):

.. code-block:: text

   faults: track.lef has a met4 obstruction (76.670 20.000) (76.970 30.000) on a reserved track
   abstract check:   381 obstructions on 133 of 652 reserved tracks, 167.6 um of track length
   abstract check: pins: FAIL, 126 pins by name and shape
   s_axis_in      max      1.9832     0.8524  -1.1308 OFF
   equivalence: not equal
   faults: 0 of 4 damaged views passed their check

The copy with the ingress gate changed differs at u_evb's din0[31].

Clock insertion
---------------

``make clock-insertion`` on the final layout with the hand-off SPEF and the
func SDC:

.. code-block:: text

   corner       clock    group      pins     mean    least greatest     skew
   ss_100C_1v60 clk_core all        7509    5.347    1.918    6.334    4.415
   ss_100C_1v60 clk_core s_axis       37    5.069    5.045    5.089    0.044
   ss_100C_1v60 clk_host all         150    1.579    1.451    5.229    3.778
   ss_100C_1v60 clk_host m_axis       99    1.551    1.514    1.580    0.066
   ff_n40C_1v95 clk_core all        7509    1.895    0.722    2.222    1.499
   ff_n40C_1v95 clk_core s_axis       37    1.812    1.802    1.818    0.016
   ff_n40C_1v95 clk_host all         150    0.590    0.539    1.841    1.301
   ff_n40C_1v95 clk_host m_axis       99    0.580    0.567    0.591    0.024

The integration document has the table, and ``make pin-table`` rewrote its
pin table from this abstract. The layout picture ``routed_layout.png`` was
drawn from this run's final DEF by ``flow/picture.tcl``.

Continuous integration
----------------------

``.ci/run`` with an empty environment (``env -i HOME=/nonexistent CI=true``)
on clean clones of afcdf50 and of ec885a2, the commit of this record, passed
in 10.5 and 10 minutes: the sign-off's lock,
design, bench, coverage and mutant checks, the unit benches, the flow through
placement, equivalence of the placed netlist, the early sign-off, the
floorplan check (starting utilization 44.7%, placed 57.4%) and the review
cases.

Not checked
-----------

The abstract was not read by a chip router and no top was routed against
it. Every figure of an SRAM path, the power and the IR drop rest on the
kit's typical-only SRAM views and are estimates.
