Specification
=============

KYANITE-SUE is the spectral unmixing engine of the acquisition chip of a
full-spectrum flow cytometer. For each event it receives 48 detector pulse
areas from the pulse processor, fits 16 dye signatures and one autofluorescence
signature to them by weighted least squares, and sends the 17 abundances, the
residual and the chosen autofluorescence candidate to the host. It runs at
80 MHz in sky130 and finishes an event in at most 5,000 cycles with eight
multiply-accumulate lanes, which is 16,000 events a second.

Each event goes through three fits. An unweighted fit against each of the
eight stored autofluorescence candidates selects the candidate with the
smallest residual. Two reweighting passes follow. Each pass sets one weight a
detector from the Poisson variance (gain times fitted signal, plus read noise),
rebuilds the 17 x 17 normal matrix, factors it by Cholesky and solves again.

What you see at the ports, the packet formats and the configuration registers
are specified in the interface document. The algorithm, the number formats,
the memory maps and the cycle schedule are in the algorithm document, and the
multiply-accumulate lane and the reciprocal unit in the arithmetic document.
How the layout is built is in the implementation document.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - clk_core
     - 12.5 ns (80 MHz), four times the 20 MSa/s detector ADC clock
   * - clk_host
     - 20 ns (50 MHz), asynchronous to clk_core
   * - Scan shift
     - 40 ns (25 MHz) on both clocks
   * - Timing corners
     - Setup at ss, 1.60 V, 100 C. Hold at ss and ff.
   * - Clock uncertainty
     - Setup 3% of the period, hold 50 ps
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the SRAMs, which have a
       typical view only
   * - Throughput
     - At most 5,000 cycles an event with LANES = 8
   * - Fixed latencies
     - The accumulate loop closes in one cycle. A final pivot reaches its
       scaled column in the working banks in at most 16 cycles.
   * - Size
     - About 38,000 standard cells and nine SRAM macros
   * - Starting utilization
     - 45% of the area left free by macros, halos and the keep-out
   * - Static IR drop
     - At most 3% a rail, each SRAM counted at 5 mW
   * - Manufacturability
     - The three rules of `Manufacturability rules`_, with zero exceptions

The block is implemented flat, as one sign-off level with no hardened
partition. Its critical paths, the SRAM read data into the lanes, would
otherwise cross a partition boundary. Timing is therefore signed off on the
whole block at once, and no flat-timing script across levels is needed.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Module
     - Instance
     - Job
   * - ingress
     - u_ingress
     - AXI4-Stream slave for events and configuration. Writes events into
       the event buffer, checks and applies configuration packets, counts
       malformed packets.
   * - mac_array
     - u_mac_array
     - The operand select (lane_operands), which forms each lane's b and
       the a words of the even and odd lanes from the operand bus, and LANES
       array lanes (array_lane), each a multiply-accumulate lane (mac_lane)
       with its b delay, clock gates and register of the result chain
   * - recip_unit
     - u_recip
     - 1/x and 1/sqrt(x), one request a cycle
   * - weight_unit
     - u_weight
     - The 48 gain and 48 noise registers, the weights and the pre-scale
       multiplier that forms the weighted broadcast operand
   * - operand_bus
     - u_operand_bus
     - Fills the six slots of the lanes' operand bus from the bank read
       ports that the phase needs
   * - loop_sequencer
     - u_seq
     - Phase control, SRAM addressing, candidate selection, the solution
       registers and the result words
   * - result_formatter
     - u_formatter
     - Writes results into the result buffer and runs the asynchronous FIFO
       around it. Its host side (result_reader) presents the beats on m_axis.
   * - reset_sync
     - u_rst_core, u_rst_host
     - The two reset synchronizers

Every unit runs on clk_core except the host side of the result FIFO, which runs
on clk_host.

Data flow
~~~~~~~~~

Ingress writes the 48 areas of an event into a slot of the event buffer
(u_evb) and commits the slot. The sequencer reads the event through the event
buffer's port 1, scales it to 18-bit operands with one shared exponent and
steps through the phases of the schedule. The lanes read spectra rows from
u_spc0 and u_spc1 and factors from u_fac0 to u_fac2, and write the working
normal matrix and factor into u_wkn and u_wkl. The reciprocal unit serves the
weights, the pivots and the inverse diagonal. When an event is done, the
sequencer streams its 20 result words to the formatter, which writes them
into the result buffer (u_rbf). The host side reads them through u_rbf port 1
on clk_host.

Ingress
~~~~~~~

Ingress registers each word it takes and decodes it in the next cycle. Only
the packet type of a header, with tvalid and tlast, decides s_axis_tready for
the next cycle, so that the port closes behind a configuration header. Event
areas go straight into the
event buffer through its port 0, one word a cycle, and the event shift is found
from the OR of the areas. A configuration packet is held at the barrier,
staged in the event buffer, checked and then copied to its destination, one
word a cycle, through a three-cycle read pipeline. The packet rules and their
timing at the port are in the interface document.

Multiply-accumulate array
~~~~~~~~~~~~~~~~~~~~~~~~~

The array holds LANES lanes, the operand selection in front of them, a
two-cycle delay of the b operands for the weighted normal matrix and a result
chain of one register a lane. Each lane multiplies two 18-bit signed operands and
adds the product into a 40-bit accumulator. Stage 1 forms the radix-4 Booth
partial products and reduces them to two rows. Stage 2 adds the two rows and
the accumulator in one 3:2 level and a 40-bit parallel-prefix adder, so the
accumulate loop closes in one cycle. An operand pair presented in cycle n is
in the accumulator in cycle n + 3. Every operand source is one register away
from the lane input, and the memory read data come from the read stages
behind the SRAM wrappers (see `Memories`_). The accumulator wraps, and the
algorithm document bounds every sum below 2^39. The lane is specified in the
arithmetic document, the array's interface in the algorithm document.

The sums leave the array through the two exits of the result chain, lanes 0
and 1, which sit at the east end of the lane band next to the sequencer. A
capture copies every accumulator into its result register, and each shift
moves the results two lanes towards the exits, so a block of eight sums takes
four cycles. For the pivot and the back substitution the exits show the
accumulators of lanes 0 and 1 directly. No lane is loaded, because every sum
that starts from a value begins with a product of it and a power of two. The
results, accumulators and loads of the whole array therefore cross to the
sequencer on 80 wires, where a bus a lane took 960.

The lanes take their bank operands from a shared operand bus of six words,
192 wires, which the operand_bus unit fills from two sources a slot. A
5-bit code a lane selects a half or an entry of one slot. The selection is
made at the source, which sends each lane its own 18-bit b operand and the
even and odd lanes one a word each, so the bus itself does not run along the
lanes. The sign of the product is shared. The operand bus and the
lane controls replace the 448 read-data wires that reached every lane and
the 376 wires of lane operands and per-lane controls. Of these, each lane's
en and clr (16 wires) run along the lanes, and the b codes (40 wires) end at
the select.

Reciprocal unit
~~~~~~~~~~~~~~~

The reciprocal unit takes one request a cycle, 1/x or 1/sqrt(x) of a signed
40-bit input, and returns an 18-bit normalized mantissa and an exponent after a
fixed latency of five cycles for both operations. An input of zero or below
gives a saturated result and a flag. It normalizes the input, looks up a seed
and a slope in a table and applies one Newton-Raphson step. The reference
model (model/recip.py) defines every bit, and the arithmetic document gives
the pipeline.

Weight unit
~~~~~~~~~~~

The weight unit holds the detector constants. In each pass it forms the
variance of one detector a cycle, V(d) = gain(d) x max(f(d), 0) + noise(d),
in the scale of the event, where f is the fitted signal. The sequencer sends
the variance to the reciprocal unit and keeps the weight w(d) = 1/V(d) in
u_wkn. In the normal-matrix phase the weight unit's pre-scale multiplier
forms w(d) A(d, i), the broadcast operand, so each weighted term costs one
lane multiply. Both paths take one input a cycle with a latency of two
cycles. The algorithm document gives the formats and the interface.

Loop sequencer
~~~~~~~~~~~~~~

The sequencer owns the schedule. It drives every SRAM address except the event
buffer's port 0 and the result buffer, selects the lane operands, compares the
candidates, holds the solution and forms the result words, including the
status bits and the malformed count. It also merges configuration writes into
port 0 of the spectra and factor banks while it is idle.

The sequencer stands at the east end of the lane band and takes only the read
data that it uses itself. Its ports take 123 bank read bits, of which
synthesis keeps 119, where it kept 284 of the 448 bits of the whole bank read
data before (synthesis before and after commit 20dee1d, whose message gives
both figures). The netlist with the units kept that ``make census``
synthesized on commit 37a44ee also keeps 119. Every word comes from a read
stage. The spectra value of the weight unit's broadcast operand and the
factor header share the operand bus: the sequencer names a slot and a half,
and the bus returns that half.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Source
     - Bits
     - Use
   * - u_wkn port 0
     - 25
     - Inverse diagonal of a back substitution row, broadcast entry of the
       Cholesky
   * - u_wkn port 1
     - 32
     - Weights of the normal matrix, prefetched matrix entries of the
       Cholesky
   * - u_wkl port 0
     - 18
     - Abundance operand x(2k + 1) of the fitted signal, broadcast entry of
       the Cholesky
   * - u_wkl port 1
     - 32
     - Forward values of the initial solution, abundance operands x(2k) and
       x(16), prefetched matrix entries of the Cholesky
   * - Operand bus tap
     - 16
     - Spectra value of the broadcast operand, factor header (u_fac0 port 1
       in slot 1 during the load)

The event buffer's port 1 also ends at the sequencer, where the same netlist
keeps 28 of its 32 bits.

Result formatter
~~~~~~~~~~~~~~~~

The result buffer holds twelve results of 20 words. The formatter writes a
result into the slot that its write packet counter gives, and publishes it by
stepping the counter two cycles after the last word is taken, after the word
has been written. The host side reads a published result two words a beat and
frees the slot when the beat with tlast is taken. The packet counters cross
the clock boundary as Gray codes (see `Clock domain crossings`_).

Memories
~~~~~~~~

All nine macros are the kit's 1RW+1R SRAMs, behind the wrappers sram_512x32
and sram_256x32. Each wrapper has one capture register on each read port, which
takes the macro's read data pins directly and is placed next to them.

Behind the capture register, every read port of the seven banks and port 1 of
u_evb has a read stage (module read_stage), one more 32-bit register. A port
that faces away from the lane band sends only the staged word across the
macro rows, and the word has a whole cycle for that wire. The ports that face
the lane band take the same stage, so that every word of an operand cycle
arrives together. Read data of these ports is valid three cycles after the
address is presented. u_evb port 0 (ingress) and u_rbf port 1 (host side)
have no stage, and their read data is valid after two cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Row
     - Instance
     - Port 0
     - Port 1
   * - North (R0)
     - u_spc0, u_spc1
     - Faces the lane band, staged
     - Faces the north edge channel, staged
   * - Centre (MX)
     - u_fac0, u_wkn, u_wkl
     - Faces the lane band, staged
     - Faces the south band, staged
   * - Centre (MX)
     - u_rbf
     - Written only
     - Host side, no stage
   * - South (MX)
     - u_fac1, u_fac2
     - Faces the south band, staged
     - Faces the south edge channel, staged
   * - South (MX)
     - u_evb
     - Ingress, no stage
     - Faces the south edge channel, staged

The stages add 480 registers. No read lies on the path from a final pivot
to its scaled column, so they leave the pivot latency unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 18 18

   * - Instance
     - Words
     - Contents
     - Port 0
     - Port 1
   * - u_evb
     - 512
     - Ten event slots of 49 words, configuration staging
     - Ingress
     - Sequencer
   * - u_spc0, u_spc1
     - 512
     - Dye spectra (in both banks), autofluorescence spectra (split)
     - Configuration writes, lane reads
     - Lane reads
   * - u_fac0, u_fac1
     - 512
     - Orthonormal basis, low parts of the candidate basis, inverse dye
       factor, candidates' last rows, scratch copy of the weighted factor
     - Configuration and engine writes, lane reads
     - Lane reads
   * - u_fac2
     - 512
     - Inverse dye factor, candidates' last rows, low parts of the candidate
       basis for five detectors, a copy of the dye spectra
     - Configuration and engine writes, lane reads
     - Lane reads
   * - u_wkn
     - 256
     - Working normal matrix, factor entries, pivot reciprocals, weights
     - Engine writes, lane reads
     - Lane reads
   * - u_wkl
     - 256
     - Working normal matrix, factor entries, abundance operands
     - Engine writes, lane reads
     - Lane reads
   * - u_rbf
     - 256
     - Result FIFO, twelve results of 20 words
     - Formatter (clk_core)
     - Host side (clk_host)

Every dye word is stored in both spectra banks and a third time in u_fac2,
and the autofluorescence words are split between the two spectra banks. Each
spectra bank uses 480 of its 512 words. The lanes can then read six spectra
words, twelve values at one detector, in every cycle of the normal-matrix
phase. The memory maps are in the algorithm document, section "Memory maps".

Schedule
~~~~~~~~

The sequencer runs one event at a time through fixed phases: load and
scaling, forward sums, candidate selection, the initial solution, two passes
of fitted signal and weights, weighted normal matrix, Cholesky and solve, then
the residual and the result words. The phases, their cycle counts for 6, 8
and 10 lanes and the pivot latency are given in the algorithm document,
sections "Schedule" and "Pivot latency", and the reference model counts them
(cycles_per_event in model/schedule.py). With eight lanes the model gives
4,176 cycles an event, of which the two weighted normal matrices take 2,144.
The RTL takes 4,194 cycles from the start of the load to idle in the pivot
latency testbench (``make unit-benches`` on commit 75e1d3e), because the
sequencer decides each read a cycle before its port presents it and waits for
the last drain of some phases, which the model does not count. The bench's
workload run measures 4,195 cycles from one result to the next (run record
"Release 1.0 sign-off", commit 37a44ee), the RTL's 4,194 and one idle cycle
between events. The algorithm document gives the
difference phase by phase (section "Cycles of the RTL"). A final pivot
reaches the last scaled entry of its column j in 6 + ceil((17 - j) / 2)
cycles, 15 at most, and no cycle of the difference lies in that window.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Drives
   * - clk_core
     - 12.5 ns
     - All logic and every SRAM port except the two below
   * - clk_host
     - 20 ns
     - The host side of the result FIFO and u_rbf port 1

The two clocks are asynchronous. In shift both run at 40 ns.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - Direction
     - Crossing
   * - Write packet counter
     - core to host
     - 5-bit Gray code from a register, two-flop synchronizer on clk_host
   * - Read packet counter
     - host to core
     - 5-bit Gray code from a register, two-flop synchronizer on clk_core
   * - rst_core_n, rst_host_n
     - port to domain
     - Two-flop reset synchronizer in each domain
   * - Both resets low
     - ports to both
     - Asynchronous clear of both synchronizers, both packet counters and
       their synchronizer copies
   * - Result words
     - core to host
     - Through u_rbf. A word is read only after the write counter that
       publishes it has crossed, so no logic path carries it.

A packet counter counts states 0 to 23, the slot being the state modulo 12.
It crosses as the Gray code of the state plus 4. The 24 codes from gray(4) to
gray(27) form a cycle in which each step changes one bit, so a synchronizer
that samples during a step sees either the old or the new count. Each
crossing is bounded by set_max_delay with -ignore_clock_latency and released
for hold by set_false_path -hold. The bound is half a core cycle (6.25 ns) for
both counters. A counter steps at most once in 20 core cycles or 10 host
cycles, so the skew between its bits stays far below one step and the
receiving side samples at most one changing bit. The reset ports are bounded
by one core cycle (12.5 ns), so that the clear by both ports reaches every
flop that it clears, across the die, within a cycle.

Resets
------

Each domain has its own active-low internal reset, core_rst_n and host_rst_n,
from a reset synchronizer. Flops take it on their asynchronous clear pins.

A reset port alone is shifted into its domain like data. Its synchronizer's
two flops are not cleared by the port, so the internal reset asserts two clock
edges after the port falls and releases two edges after it rises, and both its
edges arrive at a known time after a clock edge. The reset tree is timed for
recovery and removal, and both edges of the internal reset take the same tree.
Assertion is timed this way because state that must survive a reset of one
domain would otherwise be corrupted by it. An asynchronous clear arriving in
the middle of a cycle can stop the enable of a FIFO packet counter while the
counter takes its step, or the write enable of a gain register during a
configuration write, so that a retained register takes a mixture of old and
new bits. With timed assertion every retained register either takes its
update at the clock edge or does not.

Only when both reset ports are low does the reset assert asynchronously. The
combined reset clears both synchronizers, the two packet counters and the
synchronizer copies of the counters at once. When either port rises again,
both domains are still held in reset by their synchronizers, and every flop
that the combined reset clears holds its reset value at its input, so the
unclocked release of the combined reset cannot change one.

With scan_mode high each internal reset follows its reset port directly, so
the tester controls it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - State
     - rst_core_n alone
     - rst_host_n alone
     - Both
   * - Core logic, queued events, the packet being written
     - cleared
     - kept
     - cleared
   * - SRAM contents
     - kept
     - kept
     - kept
   * - Gain and noise registers
     - kept
     - kept
     - kept
   * - SRAM chip select and write enable registers
     - cleared (core ports)
     - cleared (u_rbf port 1)
     - cleared
   * - SRAM address, data and mask registers
     - kept
     - kept
     - kept
   * - Packet counters and their synchronizer copies
     - kept
     - kept
     - cleared
   * - Host side beat state
     - kept
     - cleared
     - cleared

Because chip select and write enable are cleared at a timed edge and the
address, data and mask registers have no reset, a write that a reset
interrupts either completes at its own address or does not happen. A
configuration load that a reset interrupts must be repeated.

Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 12.5 ns, clk_host 20 ns
   * - shift
     - 1
     - 1
     - Both 40 ns

Every flip-flop is a scan flop. The flops form 8 chains, from scan_in[i] to
scan_out[i], balanced to within three flops. Each chain takes a band of rows,
so its flops are stitched in the order in which they are placed, and it starts
and ends on a clk_core flop. Wherever a chain changes clock, a lockup latch
(sky130_fd_sc_hd__dlxtn_1) holds the bit for half a cycle, because the two
trees are not balanced against each other. No chain ends on the first stage of
a synchronizer. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the
clock_gate wrapper, with scan_en on SCE, so every gated clock runs in shift.
Hold both reset ports high in shift.

Port timing budgets
-------------------

Port delays count from the mean clock arrival at the block's registers. The
event and result budgets are the requirements'. The others are derived here.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 50

   * - Ports
     - Clock
     - Delay, max and min
     - Derivation
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast
     - clk_core
     - input 5.0, 0.0
     - The adjacent pulse processor's register and wire take 5.0 ns. The
       block keeps 12.5 - 5.0 - 0.375 = 7.1 ns for the path into ingress's
       registers.
   * - s_axis_tready
     - clk_core
     - output 5.0, 0.0
     - The pulse processor gets the same 5.0 ns for tready as it takes for
       its data. tready leaves the block from a register.
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - clk_host
     - output 10.0, 0.0
     - Half the host cycle to cross the die to the host DMA. Every output
       comes from a register.
   * - m_axis_tready
     - clk_host
     - input 10.0, 0.0
     - The same half cycle back across the die, which leaves
       20 - 10 - 0.6 = 9.4 ns inside the block.
   * - scan_in, scan_out
     - clk_core
     - 16.0, 0.0 in shift
     - 40% of the clk_core period each way for the tester's pads and wires,
       16 ns in shift (5 ns in func, where no path uses them).
   * - rst_core_n, rst_host_n
     - none
     - max delay 12.5
     - See `Clock domain crossings`_.
   * - scan_en, scan_mode
     - none
     - constant
     - Held by case analysis in each mode.

Every input except the clocks is driven by a sky130_fd_sc_hd__buf_4, the port
buffer of a neighbour. The clocks are driven by a sky130_fd_sc_hd__clkbuf_8 of
the chip's clock tree. s_axis_tready is loaded with 17 fF, a buf_4 input behind
100 um of met4 in the pulse processor. m_axis and scan_out are loaded with
32 fF, the first repeater of the route across the die behind 200 um of met4.
In shift the event and result ports keep the budgets of func.

Transitions are limited to 1.0 ns everywhere, 8% of the core period. The SRAM
views limit their address and mask pins to 40 ps, which no cell meets, so
those pins are listed for sign-off as macro pins held to the SDC's limit. The
flow's run-time copy of each SRAM view sets 80 ps on the address, mask, chip
select and write enable pins instead, so that repair puts a strong driver
next to each of them.

Floorplan
---------

The block is a rectangle with an aspect ratio of 1.6:1, its long side east
to west. Release 2.0 sets it at 2,627.52 x 1,642.88 um (`Release 2.0
outline`_), and release 1.0 had the outline fixed at RTL freeze,
2,399.36 x 1,501.44 um. Events enter on the
west edge and results leave on the east edge. The nine SRAMs stand in three
rows around one lane band, so that the banks that the lanes read every cycle
face the lanes with port 0. The sequencer, the weight unit and the reciprocal
unit stand east of the spectra banks below the keep-out, next to the lanes'
east end. Ingress and the event buffer sit at the west end, and the result
buffer's host side at the east end, next to m_axis. The floorplan script
(flow/floorplan.tcl) finds every macro by its wrapper instance, places it from
the macros' own sizes and the outline, and keeps the areas of the plan on the
design, where the placement and the floorplan check read them.

The first floorplan put the event buffer, the working banks and the result
buffer across the centre band, which left 266 um of openings between the
north and south halves, and it spread the lanes and the sequencer along
channels of 45 to 70 um. With every lane selecting its operand from all 448
read-data bits, global routing asked 116% of the tracks and the router stopped
with about 297,000 violations (run record "Fifth and sixth full sign-off",
commits af14799 and 67ae0ea).
The arrangement below, with the data paths of `Multiply-accumulate array`_,
gave the lowest figures of the arrangements counted by the routing census,
but it does not meet the census's own acceptance figure and does not route
(`Routing census`_).

Release 2.0 outline
~~~~~~~~~~~~~~~~~~~

The 1.0 outline did not route. Its nine macros take 63% of the die and block
met1 to met4, the keep-out takes 7.5%, and the rows filled almost all of the
rest, so every wire ran over the cells' own rows (run records "Closure of the
three-row plan" and "Closure of the routability revision"). Release 2.0 keeps
the RTL, the macro stack, the pin edges and every target, and moves the block
to a larger outline whose added area is kept free of cells as routing
channels. The subsections after this one describe the 1.0 outline unless they
say otherwise.

**Budget.** The die may grow to 4,320,000 um2, 20% over the 1.0 outline. The
macros keep their size, so all of the added height and width goes to the
bands, the edge channels and the openings. At 1.6:1 the largest die in the
budget is 2,627.52 x 1,642.88 um (4,316,700 um2): 714 reserved-track periods
of 3.68 um wide, and 600 rows of core high with the two-row margin north and
south. It gives 382.4 um of height beside the three macro rows (241 um on
1.0) and 494.1 um of free width in the centre row (265.9 um on 1.0). The
keep-out is 788.44 x 410.72 um.

**Demand.** The channel widths are derived from the global router's own
demand on the 1.0 outline, in builds p-f1 and p-f2 of commit 6b6f94a (the
flow's settings at seeds 1 and 2). ``make channel-demand`` writes the guides
of a global-routed database (flow/route_guides.tcl) and counts, for every
band between the macro rows, the horizontal wires across each vertical gcell
cut, and for every gap of a macro row the vertical wires across each
horizontal cut (flow/channel_demand.py). The tracks are the router's own
derated capacity a free gcell in build p-f1 (met1 7.16, met2 9.37, met3 8.73
and met4 5.95 tracks a 6.9 um gcell edge, after the layer adjustments, the
reserved met4 tracks and the straps). A gcell without rows has 10.48 met1
tracks instead of 7.16, because no rails take their share there (20.29 of
20.29 tracks before the adjustment instead of 13.86). That gives 2.30
horizontal tracks a micron of band height over rows, (10.48 + 8.73) / 6.9 =
2.78 over a channel, and 2.22 vertical tracks a micron of width either way. The model reads 97.1% of the horizontal
tracks for p-f1 where the router reported 100.0%.

The placed-mode census of `Routing census`_ only locates demand, since its
worst cuts would ask for more height than any outline in the budget, and it is
no acceptance figure of this outline. The growth of wire on the larger die is
taken as the ratio of the widths,
1.095. The tracks that a band needs are its worst x span's mean demand times
1.095 at 75% of the tracks, rounded up.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Band or row gap
     - Tracks on 1.0
     - Demand p-f1, p-f2 (mean of the worst span, worst cut)
     - Tracks needed at 75%
     - Height or width needed
   * - South edge channel
     - 62
     - 83 / 116, 106 / 141
     - 155
     - 38 um of channel beyond 21.8 um of rows
   * - South band
     - 127
     - 203 / 239, 206 / 245
     - 301
     - 73 um of channel beyond 42.7 um of rows
   * - Lane band
     - 318
     - 602 / 644, 462 / 496
     - 879
     - 213 um of channel beyond 125.5 um of rows
   * - North edge channel
     - 65
     - 103 / 125, 80 / 122
     - 151
     - 39 um of channel beyond 19.0 um of rows
   * - Centre row, five gaps together
     - 589
     - 824, 847 (sum of the means)
     - 1,237
     - 558 um of free width
   * - South row, four gaps together
     - 748
     - 798, 786
     - 1,166
     - 526 um of free width

The bands need 363 um of channel above their 1.0 rows, and the budget's
largest die adds 141.44 um of height. With no rows in the bands at all,
382.4 um gives 1,063 horizontal tracks against 1,486 for the four worst
spans, and the centre row's 494.1 um gives 89% of the width that its
crossings need. No die
in the budget brings every cut to 75% where the 1.0 layout put the demand,
so the largest one is the only outline derived and tried. What it can do
depends on where placement puts the units, and the channels were therefore
arranged from the router's demand on trial layouts of this outline (run record
"Release 2.0 outline at global routing"). Over the whole die the first trial
layout of this outline asked 58.2% of the horizontal and 53.1% of the vertical
tracks, and every later one less.

**Channels and islands.** A routing channel is a macro's halo on one edge,
cut out of the rows so that no cell stands in it, and it carries wires on met1
to met4 only. The floorplan script gives each macro one box that holds the
macro and its channel on every side, and keeps the boxes on the design
(property ``routing_channels``), where the floorplan check and the placement
of the capture registers read them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Edge
     - Depth (um)
     - Why
   * - North row, north edges
     - to the core edge, 28.9
     - Row islands only at the pin groups of port 1 (below)
   * - North row, south edges (port 0)
     - 40
     - Capture registers and drivers of port 0 stand in the lane band's rows
       at 40 um or less
   * - Centre row, north edges (port 0)
     - 35
     - As above
   * - Centre row, south edges (port 1)
     - 25
     - The south band's rows hold the port-1 capture registers
   * - South row, north edges (port 0)
     - 25
     - As above
   * - South row, south edges
     - to the core edge, 34.2
     - Row islands only at the pin groups of port 1
   * - Inner sides of the centre row
     - 80, the whole opening, with row islands at the side pins
     - Rows in the openings held the sequencer and the weight unit across the
       centre row, whose openings then asked 127% to 147% of their tracks
   * - Sides of the south row
     - 70, with rows between them and row islands at the side pins
     - Rows across the whole gaps drew the entry stage and ingress away from
       their units, and with the gaps all channel they asked only 25% to 40%
       of their vertical tracks
   * - Inner sides of u_spc0 and u_spc1
     - 25 each, the whole 50 um gap, with row islands at the side pins
     - A 26 um column of rows there held the weight unit's constant
       registers on clock leaves 400 um long, and u_spc1's address wires
       detoured round them (run record "Sign-offs after the placed-density
       changes")
   * - West sides of u_spc0 and u_fac0
     - to the core edge, 85 and 53, with row islands at the side pins
     - Rows there form a pocket that joins the bands only at its ends, and
       the reciprocal unit placed there left most of the router's violations
       in it (run record "Placed density and the router's violations")
   * - u_spc1, east side
     - 60, with row islands at the side pins
     - Side pins of port 1, and the sequencer region beyond
   * - Other sides
     - 12, or to the core edge within 30 um
     - Side pins of the macros

Every depth counts from the macro edge and holds the 5 um halo. A row island
stands just beyond the halo at each group of signal pins on an edge whose
channel runs to the die edge, or on a side whose channel is deeper than
30 um, with 15 um to either side of the group; pins less than 30 um apart
form one group. On a north or south edge it is four rows (10.88 um) deep, and
on a side 22.08 um wide, so that it holds a strap pair of its own. The 15
islands on the outer edges hold the port-1 capture registers and drivers of
the north and south rows, and the 34 on the sides the drivers of the
addr0, addr1, chip-select, write-enable and clock pins there (property
``row_islands``). Without them the west-side addr0 pins, 129 to 184 um from
the port-0 edge, were 200 um or more from the nearest row, and addr0[3] of
u_wkn came to 128 ps at global routing (build a1 of commit 217f645). Every
other channel is at most 40 um deep, so the capture registers and drivers
stand in the first rows beyond it.
The placement step that moves each capture register to its dout pin moves it
past the channel of its edge, into those rows or the island. On the placement
of commit 217f645 the capture registers stand within 64.3 um of their dout
pins (floorplan check, build a1), against the 100 um that the 27.6 fF of
each dout pin allows. A driver 40 um from its pin loads about 8 fF of wire,
which holds 80 ps of slew at an address, mask, chip-select or clock pin with
a strong driver. The sign-off holds these pins only to the 1 ns of every
other pin, so the own check ``make sram-pin-slew`` measures every one of them
at ss on the routed database and fails above 80 ps.

The rows and bands that follow, on commit b3f8018:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Row or band
     - Height (um)
     - Contents
   * - North edge channel
     - 28.9, to the core edge
     - Row islands at the port-1 pins of u_spc0 and u_spc1
   * - North row
     - 416.54
     - u_spc0 and u_spc1 (R0), 85 um from the west core edge and 50 um
       apart (both channels), then the sequencer region up to the keep-out
   * - Lane band
     - 239.0: 40 of channel, 164 of rows, 35 of channel
     - The lanes, the sequencer, the weight unit and the reciprocal unit,
       as placement puts them
   * - Centre row
     - 416.54 for u_fac0, 397.50 for the others, tops aligned
     - u_fac0, u_wkn, u_wkl, u_rbf (MX), gaps of 53 (a channel), 116, 156,
       116 and 53 um from the west
   * - South band
     - 80.3: 25 of channel, 30.3 of rows, 25 of channel
     - Capture registers of the south row's port 0 and the centre row's
       port 1, ingress at the west end, the host side at the east end
   * - South row
     - 416.54
     - u_evb, u_fac1, u_fac2 (MX), gaps of 54, 220, 226 and 68 um, the
       inner two with 80 and 86 um of rows between their channels
   * - South edge channel
     - 34.2, to the core edge
     - Row islands at the port-1 pins of the south row

**Starting utilization.** The requirement's figure is the one figure: the
synthesized cell area over the die less the keep-out, the macros and the halos
with the channels. Whatever of the core is neither row, macro nor keep-out
counts as halo or channel, and the two-row margin inside the die counts as
free. The floorplan reports it, and the floorplan check recomputes it and
holds it to 42% to 48%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (``make floorplan``, commit b3f8018)
     - Value
   * - Die, keep-out, macros
     - 4,316,700, 323,828 and 2,279,368 um2
   * - Halos and channels
     - 796,141 um2
   * - Free area
     - 917,362 um2
   * - Synthesized cells
     - 399,218 um2
   * - Starting utilization
     - 43.5%
   * - Rows
     - 877,284 um2, against 901,600 um2 on 1.0

The channels count as halos, as the plan defines them. With only the 5 um
ring counted as halo, the same cells would take 24.6% of the die less the
macros, the ring and the keep-out, so on this outline the die is set by the
routing budget, and the 45% sets how much of it stays free of rows. The rows
hold the placed design at a higher density than on 1.0, because the free area
at 45% is smaller than 1.0's and the margin ring takes its share of it. The
placed density of every area is in the floorplan check and in the run record.

**Placed density.** The padding site on each side of every cell with five or
more signal pins, and the taps, take rows as well. On the floorplan of commit
84de70d the cells at global routing, their padding and the taps came to
69.8% of the rows (the sign-off of commit 6c3d7a9), and the cells alone
filled 100 um squares of the lane band to 45% to 86% of their rows.
Detailed routing then left its violations in clusters
where a dense unit stood, 55% to 65% of them in the north row's west gap,
where placement had put the reciprocal unit. On commit 1547f66 the west gaps
of the north and centre rows are channels, the middles of the south row's
gaps hold rows, and the same figure comes to 67.7% to 68.7% (builds v1 to
v4). Global placement spreads the sequencer and the reciprocal unit by
two sites a side more than their padding, and the lanes by one, for that
placement only (commit c564ec3). The gap between the spectra banks became
a channel too (commit b3f8018). The starting
utilization is 43.5%, within the window but 1.5 points below the 45% target,
because the rows grew by 19,765 um2 over those of commit 84de70d; the miss
is listed in ``signoff/pending``.

**At global routing.** With the flow's settings at seeds 1 and 2 (builds a1
and a2 of commit 217f645), the floorplan asks 48.7% and 50.4% of the
horizontal and 46.9% and 48.4% of the vertical tracks of met1 to met4, with
setup at +0.260 and +0.567 ns, but 7,078 and 7,480 gcells stay over their
capacity after the repairs, so the acceptance is missed. The overflow lies in
the lane band between x = 824 and 2,090 um, which asks 92% to 162% of its
horizontal tracks, because placement puts the array east of u_spc1 below the
keep-out and the sequencer in the middle of the band. Held to the band, the
array cost 2.3 ns of placed setup. The band would need about 60% more height
than the budget's largest die leaves it, so this is what limits the outline
(run record "Release 2.0 outline at global routing"). The placed density is
59.7% of the rows in build a1, and every area of the plan is at 68% or less.
On the floorplan of commit 1547f66 with the units spread (commit c564ec3,
builds v1 and v2), global routing asks 53.2% and 50.9% of the horizontal and
52.5% and 50.5% of the vertical tracks at seeds 1 and 2, with setup at
-0.649 and +0.430 ns, and 7,854 and 7,181 gcells stay over capacity, so the
acceptance is still missed. Detailed routing closes all but 2,310 and 779 of
its violations there, and the flow took seed 2 (run record "Placed density
and the router's violations"). With the SRAM edge pins reachable by a via3
inside the pin, the reserved-track obstructions set back from the pins beside
them, the capture registers held in front of their pins through global
placement and ingress spread, detailed routing closes with no violation at
seed 1 (global routing 7,290 gcells over capacity, setup -0.510 ns) and still
held 1,170 after 540 s at seed 2 (8,376, +0.072 ns), so the flow takes seed 1
(run record "Closure of the route at the SRAM edges").

Die size
~~~~~~~~

The die is derived from the cell area of the first synthesized netlist. The
cells take 45% of the area left free by the macros, their halos and the
keep-out, and the keep-out takes 0.30 x 0.25 = 7.5% of the die:

.. math::

   A_{free} = A_{cells} / 0.45

   A_{die} = (A_{macros} + A_{halos} + A_{free}) / (1 - 0.075)

   W = \sqrt{1.6 \, A_{die}}, \quad H = W / 1.6

A_macros is fixed by the kit's abstracts. Six 512 x 32 macros of
683.10 x 416.54 um and three 256 x 32 macros of 479.78 x 397.50 um take
2,279,368 um2. A_halos is the 5 um halo ring around each macro,
10 (w + h) + 100 um2 for a macro of w x h um, which is 93,197 um2 for the
nine. Channels and the wider halos of edges without a channel are not in the
formula.

W is rounded up to a whole number of reserved-track periods (3.68 um). H is
then W / 1.6 rounded so that the core holds a whole number of rows
(2.72 um). The core is inset from the die by 12 sites (5.52 um) east and
west and by 2 rows (5.44 um) north and south. If a macro cannot keep its
channels in that die, W grows one period at a time until every macro does,
and the script reports the width added. The utilization of the free area then
falls below 45%, and the floorplan check reports it. Since the outline was
fixed, the floorplan script sets it directly, and the formula stands as its
derivation.

The RTL is frozen at commit c3279af, the last commit that changed ``rtl/``.
From then on an RTL change needs a reason from a report, a review or a failing
test, and its commit message names it. The outline was fixed at the freeze
from the synthesized netlist of that RTL. The figures below come from
``make signoff`` on a clean checkout of commit 8e52e9f, whose RTL is that of
c3279af (run record "Fourth full sign-off"), and from ``make check-floorplan``
on the same netlist and placement, rebuilt on commit 8cd72a4.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure at RTL freeze
     - Value
     - Produced by
   * - A_cells, synthesized
     - 386,802 um2 (40,583 cells)
     - make floorplan
   * - A_die by the formula, W x H
     - 3,494,190 um2, 2,364.5 x 1,477.8 um
     - make floorplan
   * - Width added for the channels
     - 34.9 um
     - make floorplan
   * - Die W x H, keep-out W x H
     - 2,399.36 x 1,501.44 um (1.598:1), 719.90 x 375.36 um
     - make floorplan
   * - Starting utilization of the free area
     - 42.9%
     - make check-floorplan
   * - Placed utilization with scan, taps and buffers
     - 56.8%
     - make check-floorplan

The channels of the macro rows need 34.9 um more width than the formula
gives, so the cells take 42.9% of the free area rather than 45%. The
floorplan check accepts 42% to 48%.

The requirement measures the starting utilization over the area left free
by the macros, their halos and the keep-out. That area is 959,708 um2 by the
die formula and 923,106 um2 inside the core, and the synthesized cells of
commit 6b6f94a (399,218 um2) take 41.6% and 43.2% of it, below the 45% from
which the outline was derived, because the channels widened the die at RTL
freeze and the outline is fixed. The shortfall stays in the pending list.
On 1.0 the floorplan check measured the same cells over the rows (901,600 um2,
44.3%), the area that can take cells, and the areas' utilizations in the 1.0
subsections are on rows. For release 2.0 the check's window of 42% to 48%
applies to the requirement's figure alone (`Release 2.0 outline`_), and
each area's placed density stays on its rows.

After the freeze the data paths of the array were changed, because the first
floorplan did not route (`Routing census`_), and the candidate selection was
changed for review row 17. Each change names its reason in its commit
message. The locked limits held the 1.0 outline as a goal on the die area
(3,598,900 to 3,606,100 um2). For release 2.0 they give a budget of
3,598,900 to 4,320,000 um2 instead, to be replaced by the outline that is
chosen, and the floorplan check reads the budget from them.

Keep-out
~~~~~~~~

The keep-out covers the north-east corner, 0.30 W wide and 0.25 H high, each
rounded up to whole sites and rows. It holds no rows, cells, fill, power
straps, pins or wires on any layer, to protect the PLL's jitter. The core
outline is notched around it, with the rows stopping a site and half a row
short of it, and it carries a placement blockage and a routing obstruction on
every routing layer.

Rows and bands
~~~~~~~~~~~~~~

The three rows of macros, six 5 um halos and two edge channels of 20 um leave
about 171 um of height for the two bands between the rows. The south band
takes only what the port-0 capture registers of the south row, ingress and the
host side need, and the lane band takes the rest. Each macro's top edge lies
0.8 um above a line of the global router's 6.9 um gcell grid, where the
side pins of stacked SRAMs routed, so the lane band loses a few microns to
that rounding. The stack leaves 1.9 um of the core's height unassigned, so no
band can grow unless another gives up height.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Row or band
     - Height (um)
     - Contents
   * - North edge channel
     - 19.0 (7 rows)
     - Port-1 capture registers and address drivers of u_spc0 and u_spc1
   * - North row
     - 416.54
     - u_spc0, u_spc1 (R0), 40 um apart
   * - Lane band
     - 125.5
     - The LANES lanes, west of u_spc1's east edge. East of it, up to the
       keep-out, the sequencer region.
   * - Centre row
     - 416.54
     - u_fac0, u_wkn, u_wkl, u_rbf (MX), tops aligned on the lane band
   * - South band
     - 42.7 (61.8 under the 256-word banks)
     - Port-0 capture registers of the south row, port-1 capture registers
       of the centre row, ingress at the west end, the host side at the east
       end
   * - South row
     - 416.54
     - u_evb (west end), u_fac1, u_fac2 (east end), all MX
   * - South edge channel
     - 21.8
     - Port-1 capture registers and address drivers of the south row

The centre row holds 683 + 3 x 480 = 2,123 um of macros in a core 2,388 um
wide. After the two edge channels, the rest forms three openings, sized from
the routing census of the placed design. In the census of the earlier
arrangement on commit 33608bc (run record "Three macro rows around the lane
band"), 55 and 89 nets crossed between the working banks and west of u_rbf,
and 7 west of u_wkn. The openings have 54 um of rows west of u_wkn, 70 um
between u_wkn and u_wkl and the rest west of u_rbf. The floorplan of commit
37a44ee (run record "Release 1.0 sign-off") places them at 55.9, 73.3 and
54.9 um of rows. An opening narrower than about 44 um of rows gets the soft
blockage of a side channel and holds no cells, and global routing was worse
with the west opening at that width. The west opening also holds the capture
registers of u_fac0 and u_wkn with their muxes, which filled 68.3% of its rows
at 50 um against the floorplan check's 68% (the placed design before commit
09c651e, whose message gives the figure), so it takes 4 um from the east
opening. The spectra channel keeps 40 um of rows, since its opening and
mouths take at most 45% of their tracks in every census of that run record,
from commit 963628f on.

u_fac1 stands midway between u_evb and u_fac2, which leaves 132 um of rows in
each gap of the south row. Each gap lifts the port-1 words of the banks beside
it to the south band, and the west gap lies under the west opening of the
centre row. The census of commit 1c72512 (run record "Three macro rows around
the lane band") puts the two gaps at 24% and 31% of their tracks. With u_fac1
moved beside either neighbour, the 20 um channel left there reaches
120% to 130%.

Macro placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 38 34

   * - Instance
     - Orient
     - Position
     - Port 0 faces
   * - u_spc0, u_spc1
     - R0
     - North row from the west edge channel eastwards
     - South, the lanes
   * - u_fac0
     - MX
     - West end of the centre row
     - North, the lanes
   * - u_wkn, u_wkl
     - MX
     - Centre row, with an opening west of each and one between them
     - North, the lanes
   * - u_rbf
     - MX
     - East end of the centre row. Port 1 (south and east edges) faces the
       host side and m_axis.
     - North, the formatter
   * - u_evb
     - MX
     - West end of the south row, next to ingress
     - North, ingress
   * - u_fac1, u_fac2
     - MX
     - South row, u_fac2 at the east end
     - North, the south band

Only R0 and MX are used, so that each macro's met4 supply rings stay vertical
under the met5 straps. Within one reserved-track period each macro is moved
in 5 nm steps to the offset with the fewest met4 pins under a reserved track,
which is two pins for every macro in the floorplan of commit 37a44ee (run
record "Release 1.0 sign-off"). Every pin edge faces a channel of at least
20 um of rows beyond its 5 um halo, except at the north edge. A channel across
rows holds whole rows, and the stack leaves the north edge channel 7 rows
(19.04 um), because an eighth row would come out of the lane band. The
channels between two macros of one row carry a soft placement blockage, so
that only the capture registers and pin drivers that repair and legalization
place stand there.

Halos and channels
~~~~~~~~~~~~~~~~~~

Each macro has a 5 um halo, in which rows are cut and no cell stands. Every
pin edge faces a channel of rows beyond its halo (`Macro placement`_). Read-data
capture registers stand along the pin edge within 100 um of each dout pin,
because each dout pin drives at most 27.6 fF. Each address, mask and control
pin has its own strong driver within about 30 um.

Areas of the plan
~~~~~~~~~~~~~~~~~

The floorplan keeps the areas below on the design. The floorplan check
reports the placed utilization of each and fails above 68%. The unit names
give where each unit is meant to stand. Placement does not hold the units to
them. Inclusive regions on each unit's registers, given to global placement
alone and removed before legalization, fenced the other cells into the rest
of the rows at 85%, and placed setup fell from +1.1 ns to -12.5 ns (run record
"Three macro rows around the lane band", build v0r on the RTL of commit
963628f). The rows of each area below are those that the floorplan of commit
37a44ee reports (run record "Release 1.0 sign-off").

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Area
     - Place
     - Rows (um2)
     - Unit
   * - lane_band
     - Lane band west of u_spc1's east edge
     - 177,433
     - the lanes, from lane 0 at the east end westwards
   * - sequencer
     - East of u_spc1, below and beside the keep-out
     - 271,113
     - u_seq, u_weight, u_recip
   * - opening_west, opening_middle, opening_east
     - The centre row's openings, from the south band's top to the lane band
     - 23,743, 31,199 and 23,351
     - crossing traffic, sequencer
   * - south_band
     - Between the centre and south rows
     - 95,018
     - capture registers
   * - ingress
     - South band west of u_evb's east edge
     - 27,271
     - u_ingress
   * - host
     - Beside and below u_rbf, with the east edge channel
     - 37,905
     - u_formatter.u_reader

The lanes are meant to stand in lane order from east to west, because the
exits of the result chain, lanes 0 and 1, and the pivot lane 0 must be next
to the sequencer. Placement does not hold that order either.

The areas of the plan cannot hold the placed logic. At RTL freeze
(``make check-floorplan`` on commit 8cd72a4, `Die size`_) the rows are
901,600 um2 and the placed cells with scan, taps and buffers 56.8% of
them, 512,100 um2. The areas add up to 687,033 um2, and because ingress lies
in the south band and the host area overlaps it, they cover 639,785 um2 of
distinct rows. The rest are the edge channels, the spectra channel, the side
channels and the south row's gaps. If every unit stood in its area and about
10,000 um2 of capture registers and drivers stood outside, the areas would be
placed at 73% on their sum, or 78% on their distinct rows, above the 68% at
which the floorplan check fails and before any padding site. The lane band is
the worst. The eight mac_lane instances alone (1,323 cells each in the lane's
own synthesis, arithmetic document, commit 91f3581) take 100,900 um2 at the
block's mean of 9.53 um2 a cell, 57% of the band, and 133,600 um2 (75%) with
the growth from synthesis to placement (56.8 / 42.9). The result chain
(320 flops), the b delay (288 flops), the selects and the 320 capture and
stage registers of the five ports that face the band come on top. The band
would need about 230,000 um2 of rows to hold the lanes at 68%, and the stack
of rows and bands cannot give it more height (`Rows and bands`_).

The placed design passes the floorplan check only because placement spreads
the units beyond their areas. Every area is placed at 54% to 64% of its rows
(55.5% over all rows), while the lanes' registers gather east of u_spc1 in the
sequencer region and the sequencer's fill the lane band and the channels of
the south row (run record "Three macro rows around the lane band", commit
77ec26a). The figures above are recomputed from the plan's own numbers (design
review, row 23). A fix needs either a lane band sized from the lane area or
part of the array placed east of u_spc1, with its effect on the operand bus
and the drain, and is open.

Routing census
~~~~~~~~~~~~~~

The routing census (flow/census.py, ``make census``) counts, for every
boundary of the floorplan, the nets that must cross it against the tracks
that it has. The boundaries are found from the floorplan's DEF: each opening
between two macros of a row, each channel's mouths and its cross-sections at
every macro edge, and the bands between them. A vertical cut is crossed on
met1 and met3, a horizontal one on met2 and met4. The supply is the DEF's
tracks of those layers, less the reserved met4 tracks, the tracks under
straps and blockages, and half of the met1 tracks over the rows, which rails
and pin access take. Each net is routed through the channels and openings on
a grid of gcells of at most 40 um, with the macros blocked. A plan is
accepted when no boundary asks for more than 60% of its tracks.

The census has two modes. In plan mode it counts only the nets between units,
from a netlist synthesized with the units kept as modules, and puts each
unit's end of a net in that unit's area. In placed mode it counts every net
of a placed design at its cells. On the layout of the first floorplan at
commit 67ae0ea, the placed mode's three worst boundaries were global routing's
three worst, in the same order.

The census figures below come from ``make census``: on the layout of 67ae0ea
as the message of commit 1b0d294 gives them, where no plan-mode figure was
recorded, on 77ec26a as run record "Three macro rows around the lane band"
gives them, and on the build of 75e1d3e as run record "Closure of the
three-row plan" gives them. Global routing's figures are those of run record
"Fifth and sixth full sign-off" for 67ae0ea, of the same three-row record for
77ec26a and of run record "Release 1.0 sign-off" for the last layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Design
     - Plan mode, worst
     - Placed mode, worst
     - Global routing
   * - First floorplan, first data paths (67ae0ea)
     - not recorded
     - 306% (band north of the centre row)
     - 116.3% of the tracks
   * - Three rows, revised data paths (77ec26a)
     - 92% (opening between u_wkn and u_wkl), the five worst 66% to 92%
     - 348%, 82 of 98 above 60%
     - 92.2% to 96.1% over three seeds
   * - Three rows, openings from the census, capture muxes moved (layout
       of 37a44ee, rebuilt by 75e1d3e)
     - 76% (south band mouth east of u_rbf), 1 of 98 above 60%; with the
       plan's areas 170%, 12 of 98
     - 414%, 80 of 98 above 60%
     - 95.1% of the tracks

The revised plan does not meet its own acceptance figure. In the census of
commit 77ec26a (run record "Three macro rows around the lane band"), the five
worst boundaries in plan mode are at 66% to 92%, the worst the opening between
u_wkn and u_wkl, and the lane band's cross-sections are at 63% to 66%. In
placed mode 82 of the 98 boundaries are above 60%, and global routing asks
92.2% to 96.1% of the tracks. The revised data paths took the memory words off
the lane band's boundaries, but the band still fails in plan mode. Counted by
hand, at least 299 nets must cross the band at u_spc1's east edge, where the
sequencer region begins, against about 413 tracks (72%, an estimate, design
review row 22): 56 lane controls, 54 common and product wires, 9 array
controls, the 80 drain wires, 25 bits of u_wkn's port-0 word to the
sequencer, 43 address and control nets of the facing ports of u_spc0, u_spc1,
u_fac0 and u_wkn, and 32 bits of u_wkn's write data. With the tap and the
bus selects it is about 320 (77%).

The centre row cannot widen its openings to fix this. Its macros, halos and
edge channels leave 7.4 um of the core's width beyond the planned openings,
while the middle opening alone would need about 43 um more to come down to
60%, because its tracks grow with its width (census of 77ec26a). The outline
is fixed, so the demand has to come off the centre row, and no census of this
plan yet has every boundary at 60% or less.

On the last layout, the census's plan mode with the units where placement puts
them has one boundary above 60%: the mouth of the south band east of u_rbf at
76%, where the formatter's write data to u_rbf (26 bits) and m_axis cross,
because placement spread the formatter along the east edge channel. With the
plan's own areas (``make census
CENSUS_REGIONS=tests/cases/census_plan_areas.txt``), 12 boundaries are above
60%, the worst the lane band at u_fac0's east edge at 170%, since the
sequencer's traffic to the lanes then runs the length of the band. Placed mode
has 80 of the 98 above 60%, and global routing asks 99.3% of the channels'
horizontal tracks on met1 and met3 (run record "Closure of the three-row
plan").

Placed mode is worse than plan mode, because placement does not hold the
units to their areas (`Areas of the plan`_). In plan mode each unit's end of a
net is put inside its area, so with the areas overfull the plan mode is
optimistic. Placement regions on the units' registers fenced the rest of the
logic out and made routing worse. Routing therefore stays open on this plan.
Detailed routing of the revised data paths in this floorplan on commit e571eb8
(run record "Three macro rows around the lane band"), where global routing
asked 101.4% of the tracks, left 228,296 violations, against 296,493 on the
first floorplan at commit 67ae0ea (run record "Fifth and sixth full
sign-off").

Routability revision
~~~~~~~~~~~~~~~~~~~~

Release 1.0 does not route, and its records put the cause in the wiring, not
in the amount of logic. This revision keeps the outline, the macro stack, the
rows, the function, every target and the 45% starting utilization, and
changes how the units are wired and where they stand. It is judged at global
routing, before any detailed routing, against the figures below. Demand is
read from the report of the first global route of ``make groute`` over the
whole block: usage over capacity on met1 and met3 for the horizontal figure,
on met2 and met4 for the vertical one, and on all four for the total. Each
change is judged by a global-route trial before the next one is built, and a
trial counts only where it gains more than the spread that the placer shows
between equal netlists (7 points of the horizontal demand, run record "Unit
regions and the lane operand source at global routing").

Every trial reports the horizontal and the vertical figure. On commit
6b6f94a without the placer's repair, one netlist at seeds 1 to 3 spreads
over 85.6% to 87.6% of the horizontal and 78.7% to 80.0% of the vertical
tracks, and its setup over -1.28 to -0.19 ns, four times the 0.25 ns of the
condition, so one seed cannot judge a change's setup. A change that costs
cycles, area or the arrangement of the plan is kept only where it gains more
than the spread in the horizontal or the vertical demand. A change without
such a cost that ends a failing path at a register (a decode formed a cycle
ahead, an operand registered in place of a product) is kept while the flow's
setup at seeds 1 and 2 stays within 2% of the period, with no gain asked of
it. The placer's own repair is dropped only if setup stays within 2% at
seeds 1 and 2, the flow's seed and the next, and a third seed is reported
beside them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Acceptance at global routing
     - Limit
     - Release 1.0
   * - Horizontal and vertical demand on met1 to met4
     - 75% each
     - 99.3% and 90.7% (95.1% in total)
   * - Overflow after the repairs on the global routes
     - none on any layer or gcell
     - met1 and met2
   * - Setup at ss at the end of the stage
     - -0.25 ns or better (2% of the period)
     - +0.065 ns
   * - Synthesis against the rows
     - 42% to 48% (378,700 to 432,800 um2)
     - 44.7%
   * - Growth of the cell area from synthesis
     - at most 25%
     - 41%
   * - Placed utilization of every area of the plan
     - 62%
     - 54% to 64% with the units spread
   * - Census of every cross-section of a band
     - 40% of its horizontal tracks
     - lane band 75% (311 wires)
   * - Census of each opening of the centre row and each mouth of the south
       band
     - 60% of its tracks across the crossing
     - middle opening 92%, mouth east of u_rbf 76%

Both census rows are judged in placed mode (``make census``), with the
units where the build under trial puts them, and the hand counts of this
section are lower bounds: a census figure below a hand count is a fault of
the census, not a pass. Their release column mixes sources. The lane band's
75% is the hand count (311 wires of 413 tracks), the middle opening's 92% is
plan mode on the build of commit 77ec26a, and the mouth's 76% plan mode on
the release.

The placed-mode census of commit 6b6f94a (build p-f1 of run record
"Cross-unit paths at global routing without placement repair", the flow at
seed 1) puts 79 of the 98 boundaries over 60%, the worst the west mouth of
the band north of the centre row beside u_spc0 at 436%, and 20 of the 21
cross-sections of that band over 40% (193% at u_spc1's east edge). Without the placer's repair
(build p-n3, seed 3, placed again from the same inputs) it puts 61 over 60%,
the worst 289%. Placed mode counts every net at its cells, the units' own
wiring included, so it is far above plan mode on the same placement (64% at
one boundary for p-f1, 65% at two for p-n3).

On commit 32c5dc1 at seed 1 the flow asks 99.3% of the horizontal and 90.5%
of the vertical tracks at setup +0.182 ns, and its census in plan mode, with
the units where placement puts them, has three cross-sections of a band over
40%: the north edge channel at x 1106 (53%) and x 373 (44%) and the band east
of u_spc1 at x 1564 (41%), with the lane band at 18% to 29% (run record
"Sequencer decodes at global routing without placement repair").

The accounting of the release (run record "Wiring accounting of release
1.0", commit ccc3cf8) gives the units and the wire that they make. The
sequencer holds 140,851 um2 in synthesis, the eight lanes 121,944, the weight
unit 71,032 and the reciprocal unit 21,761. Of the 2.05 m of half-perimeter
in nets of 200 um or more, the sequencer drives 40.5%, the lanes 19.2% and
the weight unit 14.3%. The expected gains of the planned changes overlap.
The largest expected, 9.2 points of the horizontal demand for the lane
operand source, did not come: synthesis gave the same netlist, and the
arrangement it needs routed worse. No change built since has gained more than
the spread below.

An opening carries only the words and controls that cross the centre row,
so it takes the south band's figure of 60%. The openings are 56.0, 73.2 and
54.9 um of rows wide between the halos (floorplan of commit 6b6f94a): the
floorplan script sizes the west and middle ones and gives the east one what
the row leaves, so the centre row has no width to spare beyond them.

Padding is no cell area, but it takes rows. Every scan flop has five signal
pins and so a site on each side, 2 x 0.46 x 2.72 = 2.50 um2, which for the
7,656 flops is 19,150 um2, 2.1 points of the rows, before the adders and
multiplexers with five or more pins. Dense areas hold more than their share.
The lane band's 2,480 flops (192 a lane, the result chain's 320, the b
delay's 288, 320 capture and stage registers and 16 others) take 6,206 um2,
3.5 points of its 177,433 um2, and the weight unit's 1,920 constant flops
1.8 points of the region east of u_spc1. The 62% of an area holds for its
cell area and its padding together, counted from its own flops and cells of
five or more pins. The floorplan check reports that figure for each area
beside its cell area. On the placement of commit 6b6f94a in CI it is 63.0%
to 71.2%, 5 to 7 points over the cell area alone, and the lane band holds
9,678 um2 of padding.

Growth by stage
^^^^^^^^^^^^^^^

The cell area grows by stage as below, on the build of commit d9853cf
(``make groute``, 8 threads), taps not counted. Global placement's own
timing repair and the repair on the global routes add most of it. The second
follows from congestion: the detours of the first global routes leave setup
at -2.19 ns before that repair (against +1.13 ns at placement), and the
repair then sizes and buffers the long paths. The budget gives each stage its
share of the 25% aim, with scan counted in it. Scan falls only with the
number of flops, so the other stages share 13 points.

.. list-table::
   :header-rows: 1
   :widths: 32 14 16 14 24

   * - Stage
     - Cells
     - Area (um2)
     - Growth
     - Budget
   * - Synthesis
     - 42,227
     - 403,411
     -
     -
   * - Scan flops
     - 42,227
     - 451,173
     - +11.8%
     - +12%
   * - Global placement with its repair
     - 52,132
     - 511,061
     - +14.8%
     - +5%, with placement repair
   * - Placement repair and legalization
     - 53,211
     - 515,379
     - +1.0%
     -
   * - Clock tree and its repair
     - 54,609
     - 531,482
     - +4.0%
     - +4%
   * - Repair on the global routes
     - 60,616
     - 587,901
     - +14.0%
     - +4%
   * - Total
     -
     -
     - +45.7%
     - +25%

Changes
^^^^^^^

The changes that the revision names, with their state:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Change
     - What it is
     - State
   * - Cells named by unit
     - Synthesis optimises over the module borders and names every cell by
       its module's path, so that a layout script can hold a unit to an area.
     - Built (commit d9853cf). Same cells as before, global routing 95.71%.
   * - Lane operand source
     - Each lane's b operand is selected at the source and sent on its own
       18 bits, the a operand as one word for even and one for odd lanes.
     - Built (commit ad7f5d2). No registers, so synthesis gives the same
       netlist; no gain without the arrangement (trials T2 and T3).
   * - Units held to areas
     - Placement regions by unit name (``PLACE_REGIONS``).
     - Tried in two arrangements, both worse (trials T1, T3 and T4).
   * - Placer without its own repair
     - Global placement leaves the netlist alone (``PLACE_REPAIR=0``), and
       placement repair does what timing needs.
     - Tried at seeds 1 and 2: demand 88.14% and 83.20% against 95.71% and
       95.82%, but setup -2.12 and -2.30 ns. With the sequencer's decodes
       below, 86.36% and 84.19% at +0.122 and -0.752 ns. With the result
       chain's capture and shift also registered, 81.72% and 82.49% at
       -0.652 and -1.876 ns, on long wires. At a third seed 85.39% at
       +0.072 ns against 97.92% with the repair. With the cross-unit paths
       below ended at flops, 85.6% to 87.6% of the horizontal and 78.7% to
       80.0% of the vertical tracks at seeds 1 to 3, at -1.28, -0.87 and
       -0.19 ns. Not kept while seed 1 or 2 misses.
   * - Sequencer decodes a cycle ahead
     - The column store's position and valid, the drain target, the entry
       scaler's start and chain pair and the phase flags are registers formed
       from their sources' next values, and the round sums' rounding enters
       the add as its carry (net 24 flops).
     - Built (commits 07d014f and 90494bb). Setup at global routing of the
       flow +0.182 and -0.243 ns at seeds 1 and 2, against -0.224 and
       -1.803 ns (run record "Sequencer decodes at global routing without
       placement repair").
   * - Cross-unit paths ended at flops
     - The result chain's capture and shift, the pivot flag and the drain's
       accumulator select are registers formed a cycle ahead, and the
       weight unit registers its multiplier's operands in place of the
       product (3 flops added).
     - Built (commits 5f89485, b368f30 and 6b6f94a). Setup of the flow at
       global routing +0.60 and -0.23 ns at seeds 1 and 2, at 94.63% and
       91.62% (run record "Cross-unit paths at global routing without
       placement repair").
   * - Entry scaler operand stage
     - The entry scaler registers every operand of its two multipliers at its
       input (the entries, the reciprocal square root, the back substitution's
       value and mantissa, the residual's difference), so that each multiply
       starts at a flop. The scaled values come one cycle later. Column 0's
       pivot latency becomes 16, the limit, with no spare cycle:
       W - P = 7 + ceil((17 - j) / 2), the operands registered in P + 5, the
       product in P + 6, the rounding in P + 7 and the writes from P + 8 to
       P + 16. Each column of the Cholesky takes one cycle more, and the
       back substitution one a pass, because its start table had one cycle
       of slack. The write path into u_wkn, u_wkl and the scratch copies
       then has no spare cycle, so the addressing change below could not add
       a register to it.
     - Built on branch ``entry`` (commits bc87727 and cce8e1b), not merged.
       Without the placer's repair setup met at seeds 2 and 3 and missed at
       seed 1 by 0.11 ns, and with the drain's candidate gate also changed
       the misses moved to other paths (-0.61 and -1.33 ns at seeds 1 and
       3). It costs the last spare pivot cycle and 36 cycles an event
       without meeting the condition at seeds 1 and 2.
   * - Macro stack with a spectra bank facing each inner band
     - u_spc1 and u_fac1, of equal size, exchange places.
     - Tried alone at seed 1 (branch ``stack``): 93.40% and 81.51% with and
       without the repair, within the seed spread. It could count only
       with the array split between the two bands, and the split does not fit
       this stack. u_spc0 gives the lane band two words a cycle, u_spc1 and
       u_fac2 give the south band four, and each candidate's AF words lie in
       one spectra bank, so the block table would need a side for each
       partner. With four lanes a side that gives 24 blocks for candidates 0
       to 3 (192 cycles an event more), and keeping 22 blocks needs five
       lanes in the south band, about 97,400 um2 at placement against its
       95,018 um2 of rows. Not pursued without new band heights.
   * - Sequencer datapath at the lane exits
     - Column store, entry scaling, drain and back substitution in one
       cluster beside lanes 0 and 1.
     - Tried with the plan's arrangement (trial T1), worse.
   * - Sequencer addressing beside the port pins
     - The address, data and select registers of each bank beside its pins.
     - Not built.
   * - Flop storage in free SRAM words
     - Sequencer storage that a free word can hold without breaking the
       pivot latency or the schedule. Each candidate needs its word, its
       phase slot and its write-before-read rule, and the configuration
       filter must drop writes to the words used, because the free words of
       u_fac1, u_fac2 and the spectra banks still accept configuration. A
       core reset leaves the words as they were, so no value that a reset
       clears may move there.
     - Not built. Synthesis may lose at most 24,700 um2 before it falls
       below 42% of the rows, shared with every other change.
   * - Detector constants in one cluster
     - The 96 registers and their select beside the weight unit's datapath.
     - Tried as the weight unit alone in the lane band (branch ``weight``):
       101.65% at setup -7.47 ns against 94.63% at +0.60 ns, worse.
   * - One read stage
     - A read word is staged once, and only where its port faces away from
       its readers. Removing the stage of a facing port alone would bring its
       words a cycle ahead of the other ports' words of the same operand
       cycle, so the facing ports' address and control are delayed a cycle
       in its place, and every read keeps its latency of 3 cycles.
     - Not built.

The lane operand source keeps the schedule, the block table, the bank layout
and the pivot latency of the algorithm document as they are, because it holds
no registers.

What limits the revision
^^^^^^^^^^^^^^^^^^^^^^^^

The units that exchange most of the wire are the lanes, the weight unit, the
reciprocal unit and the sequencer's datapath, 296,400 um2 in synthesis and
about 378,700 um2 at placement with the growth of the build of d9853cf. At
62% they need about 610,800 um2 of rows in one place. The largest area of the stack, east
of u_spc1 and below the keep-out, has 271,113 um2, and the lane band
177,433 um2 in a strip 125 um high. Held apart in these areas, the units
send their traffic through the centre row's openings and over the macros,
and global routing rose from 95.71% to 120.61% (trial T1). Left free, the
placer already puts the lanes east of u_spc1 and the sequencer's own logic in
the lane band, and holding that arrangement gained nothing (trials T3 and
T4). The demand follows the total wire, 6.0 to 6.2 m in every trial without
regions, which the arrangement does not shorten.

The only change that cut the demand by more than the placer's spread is
global placement without its own repair, by 7.6 and 12.6 points. It failed
setup at global routing by about 2 ns at both seeds, on the column store's
entries and their clock-gate enables, the drain, the entry scaler's
products, the working banks' write data and the weights. The sequencer's
decodes and the cross-unit registers now take those paths to -1.28, -0.87
and -0.19 ns at seeds 1 to 3 on commit 6b6f94a. What still misses at seeds
1 and 2 ends at the entry scaler's second multiplier, from the reciprocal
unit's mantissa, which the first cycle of each column multiplies without a
register, and from the drain through the back substitution's rounding. Both
cross the centre row, because the placer puts the array east of u_spc1 and
the entry scaler and the reciprocal unit in the south band and the south
row's gap. The entry scaler's operand stage removed both, and the worst
path then moved to another crossing at a seed that had met before (run
record "Cross-unit paths at global routing without placement repair"). The
path that misses follows where the placer puts the sequencer's units, which
changes with every netlist, so ending paths one at a time does not converge.
Even with that gain taken, the trials leave 85.3% to 89.7% of the
horizontal tracks and 75.5% to 79.0% of the vertical ones.

The areas of the plan cannot hold their units at 62% either. The lanes alone
take 68.7% of the lane band's rows in synthesis, and the sequencer, the
weight unit and the reciprocal unit 86.2% of the region east of u_spc1. At
the growth aim of 25% the whole design takes 55.9% of the rows, which allows
an area at most 1.11 times the mean at 62%, and at today's growth the design
takes 65.2% of the rows, so no placement meets 62% everywhere. The census
figure of 40% at every cross-section of the lane band is out of reach too:
the lanes' interface to the sequencer alone (56 lane controls, 54 a operand
wires, 9 array controls and 80 drain wires) is 199 wires, 48% of the band's
413 tracks, and with the lanes east of the cut the facing ports' words and
addresses cross it in their place (at least 171 nets, 41%).

A split array does not fit the memory contents either. With the three banks
that hold the dye words (u_spc0, u_spc1 and u_fac2) side by side in the
centre row, port 0 to the lane band and port 1 to the south band, each half
of the array would read three words a cycle, one from each bank, the AF word
included. ``python3 model/split_blocks.py`` (commit 4c817e4, about six minutes)
finds 30 blocks for two sides of four lanes and three words, 768 cycles an
event more than the table's 22, which puts the model at 4,944 cycles against
the 4,500 of the schedule. Four words a side keep 22 blocks, but no bank has
room for a fourth copy of the dye words.

So the plan has gone back to review twice with these limits (review table,
rows 35 to 53), and the changes tried on it have missed the 75% in every
well-founded form: the wiring of the lanes and the sequencer, regions for
the units and for the weight unit alone, the placer without its repair with
every failing path ended at a register in turn, and the macro stack. What is
left to change is the amount of wire between units that one narrow band
after another must carry: the sequencer's spread over every band (its own
nets alone 230 mm of half-perimeter), the lanes' interface to the sequencer,
and a bank layout that would let a split array keep its blocks. Each of
these changes the architecture and needs its own review before it is built.
Until then the 75% stays open in the pending list with its best figure.

Pins
~~~~

Signal pins are on met3, on the west and east edges, four met3 tracks
(2.72 um) apart. The floorplan script centres each group on the band or
region that it serves, so a group longer than its band runs on beside the
macros above and below it, in the edge channel of 20 um between the macro
halos and the core edge. The ranges are the pin centres in the floorplan of
commit 37a44ee (run record "Release 1.0 sign-off"), measured from the die's
south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Pins
     - Edge
     - Range (um)
     - Beside
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready (35)
     - West
     - 430.8 to 523.3
     - The south band (454.3 to 497.0) and ingress, running on beside u_evb
       below and u_fac0 above
   * - scan_en, clk_core, rst_core_n, scan_mode (4)
     - West
     - 983.6 to 991.8
     - The middle of the lane band (923.5 to 1,049.0)
   * - scan_in[i] and scan_out[i] (16)
     - West
     - 600.1 to 1,418.8
     - Each chain's pair together, the pairs about 117 um apart, beside
       u_fac0, the lane band and u_spc0
   * - rst_host_n, clk_host, m_axis_tready, m_axis_tlast, m_axis_tvalid,
       m_axis_tdata (69)
     - East
     - 384.5 to 569.5
     - The south band under u_rbf (454.3 to 516.0) and the host side, running
       on beside u_fac2 below and u_rbf above
   * - VPWR, VGND
     - met5
     - whole block
     - The met5 straps (`Power grid`_)

Clock trees
-----------

clk_core enters on the west edge and clk_host on the east edge, each from
the chip's clock tree. The tree builder gives each clock its own tree, with
every flop, latch and SRAM clock pin of the clock as a sink of one tree.
Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the clock_gate wrapper,
with scan_en on SCE. The RTL gates the clock of each lane, open while the
lane works, of the lanes' result registers, open at a capture, and of each
gain and noise register, open only for a write to it. Synthesis keeps these
gates and adds none. The nets from each port down to the last buffer level
route on met3 and met4 only (see `Manufacturability rules`_).

SRAM clocking
~~~~~~~~~~~~~

The SRAMs are clocked no earlier than the registers that capture their read
data. The macro drives read data after the falling edge of its clock and
keeps the old data only until shortly after the next rising edge. The kit's
model sets dout unknown 1 ns after the rising edge. A capture register takes
the data at its own rising edge, so an SRAM clock that arrives earlier than the
register's clock ends the old data's validity early, possibly before the
capture edge. The Liberty view launches dout only from the falling edge, so
timing analysis does not see this hold path. The tree therefore balances the
SRAM clock pins with the registers and never lets them arrive earlier. That
costs the read path the time that an early SRAM clock would give it, and the
path still has ample slack:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Read path at ss, balanced clocks
     - ns
   * - Falling edge
     - 6.25
   * - dout after the falling edge, 0.53 in the typical view, 10% derate
     - 0.58
   * - Wire and buffer to the capture register, at most
     - 1.50
   * - Data at the register
     - 8.33
   * - Period less setup uncertainty
     - 12.125
   * - Slack before the register's setup time and variation
     - about 3.8

The figures rest on the typical-only SRAM view, so they are estimates.

The SRAM read-data hold check (``make sram-read-hold``) measures dout hold
from the SRAM's rising edge. It runs on the routed database, with extracted
parasitics, at the fast and slow corners. For every capture register, the SRAM clock pin's earliest arrival
plus 1 ns, the data-valid time of the kit's model and a stated estimate, must
come later than the capture register's latest clock arrival plus its hold
time, with 5% on-chip variation on both clock paths and the 50 ps hold
uncertainty. A negative margin fails the check. In release 1.0 (run record
"Release 1.0 sign-off", commit 37a44ee) the smallest margin was +0.747 ns at
ss and +0.846 ns at ff, on the wires of the unclosed route (estimates).

Power grid
----------

The grid is built by the power grid script (flow/pdn.tcl) over the core,
which excludes the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - met1
     - horizontal
     - Standard cell rails, 0.48 um wide
   * - met4
     - vertical
     - Straps 1.6 um wide, in VPWR and VGND pairs 4 reserved-track periods
       (14.72 um) apart, one pair every 64 periods (235.52 um) on the
       release 2.0 rows, each strap centred between two reserved tracks. A
       row piece that this pitch leaves more than half a pitch from a strap
       of either net, such as a row island, gets a pair of its own. The
       grid of commit 84de70d has 38 pairs, 28 of them for such row pieces,
       and the power grid check finds every shape of both nets connected.
   * - met5
     - horizontal
     - Straps 1.6 um wide, VPWR and VGND alternating 13.6 um apart, with an
       offset that puts a strap of each net over both edge channels. They
       are the block's supply pins.

The met5 straps cross the macros, and a macro grid joins each macro's met4
supply ring to the met5 straps above it. No strap enters the keep-out, and
met5 carries nothing but these straps. The edge channels between the outer
macro edges and the core are 28.9 and 34.2 um high, close to a net's met5
pitch of 27.2 um, so the offset is chosen to put two whole straps over each,
where they cross the met4 straps of the row islands, and the script stops if
no offset serves both.

Static IR drop is at most 3% a rail at the power of the bench's workload run,
with each SRAM counted at 5 mW. It is measured from the met5 supply pins. At
the chip, the drop of the chip's own grid up to those pins adds to the
block's, so the limit is shared: the block is designed for half of it, 1.5%
of the slow corner's 1.60 V (24 mV), and the chip's grid up to the block's
met5 pins has the other 24 mV (see the integration document).

The met4 strap pitch follows from that share. On the placed design with the
sparse grid of commit 5e63a96, at 1.8 V, analyze_power_grid found 29.8 mV
(1.66%) midway along a 309 um span of met1 rail between straps of its net,
5 mV of it at the straps' junctions and 0.84 mV in the SRAMs, with 125 mW,
each SRAM at 5 mW and the rest over the cells by area. Commit 9589ebd gives
these figures and set the earlier pitch of 77 periods from them. At 1.60 V the
same power draws 1.125 times the current, so a span drops about
28.1 mV x (length / 309 um)^2, the junctions 5.6 mV and the SRAMs 0.95 mV.
The 24 mV less those leaves 17.45 mV, which a span of 243.5 um reaches, so the
pitch was 66 reserved-track periods on the 901,600 um2 of 1.0's rows. The
same power on fewer rows draws more current a micron of rail, so the script
scales the span's drop by 901,600 um2 over the rows. On the 857,519 um2 of
release 2.0's rows (commit 84de70d) a span of 237.5 um reaches 17.45 mV, and
the pitch is 64 periods. The first grid, a pair every 8 periods,
gave 0.047% in sign-off (run record "Fifth and sixth full sign-off", commit
67ae0ea) while its straps took about a fifth of the free met4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Produced by
   * - Static IR drop, grid of 77 periods, VPWR and VGND
     - 1.36% and 1.45% of 1.8 V (estimate: cells' power spread by area)
     - analyze_power_grid on the placed design of commit 9589ebd
   * - Static IR drop, grid of 66 periods
     - 0.101% (1.81 mV), an estimate
     - sign-off ir (run record "Release 1.0 sign-off", commit 37a44ee)

Manufacturability rules
-----------------------

Three rules protect the product's yield and leave room for the chip's own
nets. A rule script on the routed database checks them as defined here,
reports every exception with its net or cell and its place, and fails on one.
The script must be seen to fail once on a database that breaks each rule.

Clock trunk layers
~~~~~~~~~~~~~~~~~~

The clock network is every net reached from clk_core or clk_host through
buffers, inverters and clock gates. A clock sink is the clock pin of a flop,
a latch or an SRAM macro. A leaf net is a clock net that drives at least one
sink, and every other clock net is a trunk net, from the clock port down to
the inputs of the last buffer level. Every wire of a trunk net lies on met3
or met4. A trunk net may have met1 and met2 only inside the outline of a cell
whose pin it connects, where its via stack rises from the pin to met3. Leaf
nets may use met1 to met4.

Cell padding
~~~~~~~~~~~~

A signal pin is a pin of the cell's abstract whose use is neither power nor
ground, so VPWR, VGND, VPB and VNB do not count. Every placed standard cell
with five or more signal pins has a padding site on each side, the site
(0.46 um) directly west and the site directly east of it in its row. A padding
site may be empty or hold a filler (sky130_fd_sc_hd__fill_*) or decap
(sky130_fd_sc_hd__decap_*) cell. Any other cell there, a tap cell or another
padded cell included, is an exception. A padding site beyond the end of a row
holds nothing and passes. The padding is set before global placement and
held through every legalization.

Reserved met4 tracks
~~~~~~~~~~~~~~~~~~~~

The met4 tracks run north to south at x = 0.46 + 0.92 k um from the die's
west edge. Every track with k mod 4 = 3, at x = 3.22 + 3.68 m um, is reserved
for the chip's nets crossing overhead. Its footprint is the strip of the
minimum met4 width, 0.30 um, centred on the track over the whole height of
the die, less the parts inside the macro outlines, whose met4 the macros
already occupy. No met4 shape of the block may overlap a footprint: no wire
of any net, power straps included, no via landing and no pin. The floorplan
puts a routing obstruction on every footprint, so the router keeps its own
spacing from them, and shapes on the neighbouring tracks are legal.

A macro pin under a reserved track lies inside the macro's outline and is not
an exception. No offset keeps every met4 pin of a macro off the reserved
tracks, so each macro stands at the offset with the fewest such pins. Such a
pin is reached by a via3 inside the pin and a met3 wire, so no block met4
leaves the outline on the reserved track.

Lane count
----------

The parameter LANES sets the number of multiply-accumulate lanes, from 6 to
10. It is 8. The lanes carry the projection, the fitted signal and the
weighted normal matrix, and the normal matrix dominates the cycle count. Its
blocks are limited by the six spectra words that can be read a cycle as well
as by the lanes, so its cycle count does not fall in proportion beyond eight
lanes. The Cholesky, the solves and the candidate selection do not depend on
the lane count.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - LANES
     - Cycles an event
     - Events a second at 80 MHz
     - Normal-matrix blocks
     - Standard cells
   * - 6
     - 5,961
     - 13,400
     - 38
     - 38,448
   * - 7
     - 5,810
     - 13,800
     - 37
     - 39,971
   * - 8
     - 4,176
     - 19,200
     - 22
     - 41,385
   * - 9
     - 4,176
     - 19,200
     - 22
     - 42,941
   * - 10
     - 4,149
     - 19,300
     - 22
     - 44,927

The cycle and block counts are those of the algorithm document's schedule,
produced by model/schedule.py. The cell counts come from synthesis of commit
e7474b6 at each lane count (``SYNTH_PARAMETERS="LANES=n"``), as in run record
"Lane count from trial synthesis", which chose the lane count from the counts
of commit c3279af. Six and seven lanes come nearest the planned 38,000 cells
but miss the limit of 5,000 cycles. Eight lanes meet it with 16% margin (4,176
cycles in the model, 4,195 in the bench's workload run of run record "Release
1.0 sign-off", commit 37a44ee), above the 10% that the plan asks of the
schedule. Nine and ten lanes gain less than 1% for their added lanes, because
they need the same 22 blocks as eight.
