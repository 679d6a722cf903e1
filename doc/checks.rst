Own checks
==========

Sign-off judges KYANITE-SUE's layout, timing and testbench, but five of the
block's requirements lie outside what it measures: the three manufacturability
rules, the hold of SRAM read data from the SRAM's rising clock edge, the 80 ps
of slew at the SRAMs' address, mask, select and clock pins, scan shift through
every chain, and known control outputs after reset. The scripts in
``checks/`` check these on the database and the netlist that the flow ends
with. Each prints what it finds as it runs and fails on a single exception.

Running the checks
------------------

The Makefile includes ``checks/checks.mk``, which gives these targets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make own-checks``
     - Runs the five checks below, prints ``own checks: N passed, M failed``
       and fails if any check fails
   * - ``make manufacturability-rules``
     - The rule report ``build/checks/rules/manufacturability.rpt``
   * - ``make sram-read-hold``
     - One log a corner, ``build/checks/hold/slow.log`` and ``fast.log``
   * - ``make sram-pin-slew``
     - The log ``build/checks/pin_slew/slow.log``
   * - ``make scan-shift``
     - The chain report ``build/checks/scan/chains.txt`` and one log a run,
       ``build/checks/scan/shift_SKEW.log``
   * - ``make reset-state``
     - The log ``build/checks/reset/reset.log``
   * - ``make plant-fault FAULT=NAME``
     - Damages the checked database or netlist with ``tests/faults/NAME``
       (see `Faults`_)

The checks judge the database ``ROUTED_DB``, which the Makefile sets to the
final database ``build/flow/14_eco.odb``, and the netlist written beside it
under the same name with the extension ``.v`` (``ROUTED_NETLIST``).
``make own-checks`` builds that database and the hand-off SPEF files of the
slow and fast corner first. Each check alone judges the files as they stand
and builds nothing, and ``ROUTED_DB=FILE`` on the command line points it at
another database. ``ROUTED_SPEF_SLOW`` and ``ROUTED_SPEF_FAST`` name the SPEF
files of the SRAM hold check, which the Makefile sets to the hand-off views.
A named SPEF file that is missing stops the check. Without them the check
extracts the routed wires itself, or estimates them from placement where
extraction refuses the wiring, and says which.

Manufacturability rules
-----------------------

``checks/manufacturability_rules.tcl`` runs in a session of the router on the
database. For each rule it prints one line with its counts and then its first
50 exceptions, each with its net or cell and its place in um. It writes every
exception to the rule report and stops with an error if it found any. The
rules are those of the specification (section "Manufacturability rules"), and
the script measures them as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Measured
   * - Clock trunk layers
     - The script follows clk_core and clk_host from their ports through
       buffers, inverters and clock gates (CLK to GCLK). A clock net that
       drives a clock pin of a flop, a latch or an SRAM is a leaf net, and
       every other clock net is a trunk net. Every wire and via box of a trunk
       net must lie on met3, via3 or met4. A box on li1, mcon, met1, via, met2
       or via2 passes only if it lies wholly inside the outline of a cell whose
       pin the net connects. A box on via4 or met5 is always an exception.
   * - Cell padding
     - A cell has five or more signal pins when five or more of its pins have
       a use other than power or ground (VPWR, VGND, VPB and VNB do not
       count). Every other cell that overlaps the site (0.46 um) directly west
       or directly east of such a cell in its row is an exception, unless it is
       a filler (sky130_fd_sc_hd__fill_*) or a decap
       (sky130_fd_sc_hd__decap_*). Each side counts once.
   * - Reserved met4 tracks
     - The met4 track grid must start 0.46 um from the die's west edge with a
       pitch of 0.92 um. Every track with index k mod 4 = 3 (x = 3.22 + 3.68 m
       um) has a footprint 0.30 um wide, the least met4 width, over the die's
       height. A met4 box of the block on a footprint is an exception unless
       the overlap lies wholly inside macro outlines. Signal wires, via
       landings of via3 and via4, special wires (straps included) and pins all
       count.

Where the specification leaves a case open, the script takes the strict
reading:

- li1 and its contacts (mcon) on a trunk net are held like met1 and met2,
  since the cells' pins lie on li1 and each via stack starts there.
- A via landing or a wire that reaches out of a macro outline onto a footprint
  is an exception by any amount, since only the part inside the outline is
  exempt.
- A clock net that reaches a pin which is no clock pin (a clock gate's enable,
  a data pin) is reported as a note. Such a load does not make the net a leaf.

SRAM read-data hold
-------------------

Each SRAM keeps its old read data valid until shortly after its clock's rising
edge, and the Liberty view does not model this (see the specification, section
"SRAM clocking"). ``checks/sram_read_hold.tcl`` therefore computes, for every
register that captures read data, the margin

.. math::

   m = t_{sram,early} + t_{valid} - (t_{capture,late} + t_{hold} + t_{uncertainty})

with these terms:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Term
     - Value
   * - t_sram,early
     - Earliest arrival of the rising edge at the SRAM's clk0 or clk1 pin
   * - t_valid
     - 1.0 ns, the time after the rising edge for which the kit's behavioural
       model keeps the old data. The SRAM views are typical only, so this value
       and the margins are estimates.
   * - t_capture,late
     - Latest arrival of the rising edge at the capture register's clock pin
   * - t_hold
     - The register's library hold time at its data pin, from its earliest
       timed path
   * - t_uncertainty
     - The hold uncertainty of the constraints, 0.05 ns

Both arrivals carry the constraints' 5% early and late derates of cells and
wires along the whole clock path. The check takes no credit for the part of
the tree that the two paths share, so its margins are pessimistic by up to a
tenth of the shared latency. It takes no credit either for the delay from the
SRAM's pin to the register.

The capture registers of a read port are the registers whose data pins the
port's dout pins reach through buffers and multiplexers (the enable
multiplexer in front of each wrapper register). A port whose read data drives
nothing is named and skipped. In this design that is u_rbf port 0, which only
the formatter writes.

The check runs in one session a corner, at ss_100C_1v60 and ff_n40C_1v95, each
with the SRAMs' typical view and the functional mode's constraints, and prints
the worst register of each read port and the worst margin of each macro. It
reads a SPEF file where one is given, extracts the routed wires otherwise, and
estimates the parasitics from placement where the database has no routing or
extraction refuses its wiring, which it then notes. It fails on a negative
margin at either corner, and on a database whose clock ports still drive
registers or SRAMs, which has no clock tree to judge.

SRAM pin slew
-------------

The floorplan designs every SRAM address, mask, chip-select, write-enable and
clock pin for 80 ps of slew from a strong driver of its own, with the capture
registers and drivers in the first rows or row islands beyond the pin's
channel. The sign-off holds these pins only to the constraints' 1 ns, so
``checks/sram_pin_slew.tcl`` reads the database at ss_100C_1v60 with the
slow corner's SPEF (or extracts the routed wires, or estimates them from
placement, and says which), takes the worst transition at each of those
pins of every SRAM, and fails when one is above 80 ps. It prints the number
over and the five worst::

  sram pin slew: 110 of 237 pins over 80 ps at the slow corner, worst u_fac1.u_macro/clk0 456 ps, ...

That line is the check on build a1 of commit 217f645 at global routing, with
the wires estimated from placement, before the side-pin islands and the SRAM
clock pins' own drivers. The check also stops when it finds no such pin or
no slew at one.

Scan shift
----------

``checks/scan_chains.py`` traces each chain in the netlist from scan_in[i]
through buffers, inverters, the SCD pins of scan flops and the lockup latches
to scan_out[i]. It counts each chain's flops, lockup latches and changes of
clock, and its polarity, and writes them to the chain report. It fails where a
chain does not reach its own scan_out, where a chain changes clock without a
lockup latch, or where a scan flop stands in no chain.

``checks/scan_shift_tb.sv`` then simulates the netlist in shift mode, as
``constraints/shift.sdc`` sets it: scan_mode and scan_en at 1, both resets
held high, both clocks at 40 ns and the functional inputs quiet. At each
falling edge of clk_core it compares scan_out[i] with the bit that it put on
scan_in[i] a chain's length of edges earlier, then puts the next bit of a
random pattern on scan_in[i]. It shifts for the longest chain's length and
then twice that length, so every chain passes at least 1,820 bits. A mismatch
or an unknown value fails the run.

The tester's two clocks are in phase. Two more runs move clk_host a quarter
period (10 ns) behind and ahead of clk_core. A chain that passes between
the clocks then works only if its lockup latches hold each bit for half a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - clk_host against clk_core
   * - ``shift_0.log``
     - In phase
   * - ``shift_10000.log``
     - 10 ns behind
   * - ``shift_-10000.log``
     - 10 ns ahead

Reset state
-----------

``checks/reset_state_tb.sv`` starts the netlist with every register and input
unknown. After 3 ns it asserts both resets and sets scan_mode and scan_en to 0,
s_axis_tvalid to 0 and m_axis_tready to 1. The data and scan inputs stay
unknown throughout, since no control may depend on them while nothing is
transferred. Both resets rise between edges after 8 clk_host cycles. From the
fourth clk_host edge after that, the bench samples the controls below at every
falling edge of either clock for 200 clk_core cycles, and fails if any of them
is unknown in any sample.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Control
     - Where
   * - s_axis_tready, m_axis_tvalid, m_axis_tlast
     - Ports
   * - csb0, web0 and csb1 of each of the nine SRAMs
     - Macro pins, by hierarchical name (such as ``dut.\u_evb.u_macro .csb0``)

Simulation
----------

Both benches run in the simulator, four-state, with the kit's functional cell
models (FUNCTIONAL defined, UNIT_DELAY empty) and without timing, and with the
SRAM models of ``tb/models``. The simulator's command stands in
``tools/simulate_netlist.sh``.

Faults
------

Each check was seen to fail on a deliberately damaged copy. The scripts in
``tests/faults/`` make the damage, and ``make plant-fault FAULT=NAME`` applies
one to the checked database (the ``.tcl`` scripts) or netlist (the ``.py``
scripts). The rule faults were planted in a copy of the clock tree database
``build/flow/8_cts.odb``, which meets all three rules, and each made the check
fail with exactly one exception. The other faults were planted in copies of
the final database and netlist, which pass those checks.

.. list-table::
   :header-rows: 1
   :widths: 24 36 18 22

   * - Fault
     - Damage
     - Check that fails
     - Printed
   * - reserved_track_wire
     - A met4 wire 10 um long on the reserved track nearest the die's centre,
       near the south edge
     - manufacturability-rules
     - on the reserved track at x = 1199.220 um
   * - trunk_on_met2
     - A met2 wire on the clk_core port's net beside the west edge, outside
       every cell
     - manufacturability-rules
     - trunk net clk_core: met2
   * - padding_neighbour
     - The cell east of a scan flop moved against it
     - manufacturability-rules
     - in its east padding site
   * - early_sram_clock
     - u_evb's clk0 moved from its own clock net to the highest net of the
       clk_core tree below the port with the same polarity
     - sram-read-hold
     - read ports with a negative margin
   * - lockup_wrong_clock
     - The first lockup latch clocked by the capturing flop's clock
     - scan-shift, run ``shift_10000``
     - scan shift: 7 passed, 1 failed
   * - unreset_valid
     - The reset pin of m_axis_tvalid's register tied inactive
     - reset-state
     - m_axis_tvalid unknown after reset

Results
-------

The figures below are from ``make signoff`` on a clean checkout of commit
f3345ec (run record "Seventh full sign-off: the revised plan"), which judged
its final database ``build/flow/14_eco.odb`` and netlist
``build/flow/14_eco.v``. Detailed routing of this database did not close: the
router left 326,578 violations after the last ECO round. The clock trunk and
reserved-track figures therefore judge unfinished wiring. The SRAM hold
margins rest on the extracted wires of the hand-off SPEF files, with the
SRAMs' typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Check
     - Figures
     - Result
   * - Clock trunk layers
     - 762 trunk nets and 844 leaf nets. 206 exceptions, short met1 and met2
       pieces where trunk nets enter cell pins (377 on the first plan's
       layout, commit 67ae0ea)
     - fail
   * - Cell padding
     - 18,951 cells with five or more signal pins, 0 exceptions
     - pass
   * - Reserved met4 tracks
     - 652 tracks, 131,118 met4 shapes, 393 exceptions (1,022 on the first
       plan's layout)
     - fail
   * - SRAM read-data hold
     - Worst margin 0.722 ns at the slow corner and 0.889 ns at the fast
       corner, estimates (see the table below)
     - pass
   * - Scan shift
     - 8 chains of 954 and 955 flops (7,633 flops), 6 lockup latches, every
       chain right in all three runs
     - pass
   * - Reset state
     - All 30 controls known from 13 ns, during reset, and in all 325 samples
       after it
     - pass
   * - Global-route gate (``make groute-gate``)
     - met1 and met2 over capacity after the repairs (the congestion report
       stops at 20,000 gcells); setup -0.214 ns against -0.25 ns
     - fail

Worst SRAM read-data hold margin of each macro, in ns (estimates):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - ss_100C_1v60
     - ff_n40C_1v95
   * - u_evb
     - 1.038
     - 0.964
   * - u_spc0
     - 1.034
     - 0.945
   * - u_spc1
     - 0.913
     - 0.899
   * - u_fac0
     - 1.024
     - 0.951
   * - u_fac1
     - 0.722
     - 0.946
   * - u_fac2
     - 0.723
     - 0.889
   * - u_wkn
     - 0.935
     - 0.898
   * - u_wkl
     - 0.992
     - 0.942
   * - u_rbf
     - 1.342
     - 1.074

The global-route gate was seen to fail on this layout. No layout of the
project has yet passed it, so its pass has not been seen. An earlier placed
database ``build/flow/7_place.odb``, of commit 1d49695 with uncommitted flow
changes, met all three rules with 0 exceptions (18,392 padded cells, no
signal wiring yet), and its netlist passed the scan shift and reset state
checks.
