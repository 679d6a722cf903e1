Interface
=========

KYANITE-SUE takes events from the pulse processor on a 32-bit AXI4-Stream slave
on clk_core and returns one result packet per event on a 64-bit AXI4-Stream
master on clk_host. Configuration packets travel on the event stream, between
events, and load the reference spectra, the precomputed factors and the
detector constants. Results leave in the order in which their events arrived,
and every event sees the configuration that preceded it in the stream.

This document gives everything that you can see at the ports and in the
registers that configuration writes. Internal formats, the arithmetic and the
cycle schedule are in the algorithm document (algorithm.rst).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - Clock
     - Function and behaviour in reset
   * - clk_core
     - in
     - 1
     -
     - Core clock, 80 MHz (12.5 ns).
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low. See `Resets`_ for how it is taken in.
   * - clk_host
     - in
     - 1
     -
     - Host clock, 50 MHz (20 ns), asynchronous to clk_core.
   * - rst_host_n
     - in
     - 1
     - async
     - Host reset, active low. See `Resets`_.
   * - s_axis_tdata
     - in
     - 32
     - clk_core
     - Event and configuration words. Ignored while s_axis_tready is low.
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - A word is offered.
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - Last word of a packet.
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - The block takes the word in this cycle. Low while the core's internal
       reset is asserted.
   * - m_axis_tdata
     - out
     - 64
     - clk_host
     - Result beat. Not defined while m_axis_tvalid is low.
   * - m_axis_tvalid
     - out
     - 1
     - clk_host
     - A beat is offered. Low while the host side's internal reset is
       asserted.
   * - m_axis_tlast
     - out
     - 1
     - clk_host
     - High on the tenth beat of a result and only there. Low while the
       host side's internal reset is asserted.
   * - m_axis_tready
     - in
     - 1
     - clk_host
     - The host takes the beat in this cycle.
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable. Held 0 in func and 1 in shift.
   * - scan_mode
     - in
     - 1
     -
     - Test mode. Held 0 in func and 1 in shift. It also makes each internal
       reset follow its reset port directly.
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs, one a chain.
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs. Tied low in the RTL and connected when the chains
       are stitched.

A transfer happens on a rising edge of the port's clock at which both tvalid
and tready are high. Both streams follow the AXI4-Stream rules. Once tvalid is
high, the master keeps it and the data unchanged until the transfer happens.
The block never drops a word that it has taken except where this document says
so (malformed packets and resets).

Event packets
-------------

An event packet has 49 words, a header and the 48 detector pulse areas in
detector order. s_axis_tlast is high on the 49th word and only there.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - Packet type, 4'h1 for an event
   * -
     - [27:16]
     - Ignored
   * -
     - [15:0]
     - Event identifier, returned in the result
   * - 1 to 48
     - [31:24]
     - Ignored
   * -
     - [23:0]
     - Pulse area of detector 0 to 47, unsigned

Ingress writes the areas into a free slot of the event buffer as they arrive
and commits the slot after the last word. The event buffer has ten slots. The
engine keeps the slot of the event that it is processing until it has read
the areas for the residual, near the end of the event, so the buffer holds
that event and up to nine more. A burst of events is taken at one word a
cycle while a slot is free.

The 48 areas are scaled to one shared exponent. The event shift is
max(0, bitlen(peak) - 16), where peak is the largest area and bitlen(x) is the
index of the highest one bit plus one (0 for x = 0). The shift is returned in
the result.

Result packets
--------------

A result has 20 words of 32 bits, sent as ten 64-bit beats. Beat k carries word
2k in bits [31:0] and word 2k+1 in bits [63:32]. m_axis_tlast is high on beat 9.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Content
   * - 0
     - [15:0]
     - Event identifier from the event's header
   * -
     - [18:16]
     - Index of the selected autofluorescence candidate, 0 to 7
   * -
     - [19]
     - 0
   * -
     - [23:20]
     - Event shift
   * -
     - [31:24]
     - Status, see `Status bits`_
   * - 1
     - [31:26]
     - Residual exponent E
   * -
     - [25:0]
     - Residual mantissa M. The residual is M x 2^(E - 16) in area units
       squared.
   * - 2 to 17
     - [31:0]
     - Abundances of dyes 0 to 15
   * - 18
     - [31:0]
     - Abundance of the selected autofluorescence signature
   * - 19
     - [7:0]
     - Malformed packet count, see `Malformed packets`_
   * -
     - [31:8]
     - 0

An abundance is a signed 32-bit value with 6 fraction bits in area units. It
is scaled so that a signature whose largest value is 65,536, with an
abundance of one, contributes one area unit at its peak. An abundance beyond
the 32-bit range is saturated and sets the range bit. The residual is the sum
over the detectors of the squared difference between the event and the final
fit. The algorithm document defines every bit of both in its section "Result
formats", and the reference model computes them (process_event).

Status bits
~~~~~~~~~~~

The status bits collect over the whole event.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Set when
   * - 24
     - pivot
     - A Cholesky pivot of either pass was at or below the floor and was
       replaced by it
   * - 25
     - reciprocal
     - The reciprocal unit was given an input of zero or below
   * - 26
     - range
     - A value was saturated on the way to the result (an intermediate value,
       an abundance or a residual difference)
   * - 27
     - weight
     - A variance reached its limit of 2^39 - 1, or a weight was raised to
       its floor
   * - 28 to 31
     -
     - 0

Because configuration keeps every noise value above zero, the variance never
falls to zero and bit 25 stays clear in normal use. The algorithm document
gives the exact conditions in its section "Status bits".

Configuration packets
---------------------

A configuration packet has a header and N data words, with s_axis_tlast on the
last data word. It writes N consecutive words of one target, starting at the
start address.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Header bits
     - Content
   * - [31:28]
     - Packet type, 4'h2 for configuration
   * - [27:24]
     - Target, 0 to 4 (table below)
   * - [23:13]
     - Start address, 11 bits
   * - [12:9]
     - Must be 0
   * - [8:0]
     - Number of data words N, 1 to 480

Data word i is written at target address a = start + i.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 60

   * - Target
     - Contents
     - Addresses
     - Address map and destination
   * - 0
     - Dye spectra
     - 0 to 383
     - a = 8d + k for detector d and word k. Bits [15:0] hold dye 2k and
       bits [31:16] dye 2k+1. Each word is written to both spectra banks,
       u_spc0 and u_spc1, at address a.
   * - 1
     - Autofluorescence spectra
     - 0 to 191
     - a = 4d + k for detector d and word k. Bits [15:0] hold candidate 2k
       and bits [31:16] candidate 2k+1. Words k = 0 and 1 go to u_spc0,
       words k = 2 and 3 to u_spc1, at address 384 + 2d + (k mod 2).
   * - 2
     - Factors
     - 0 to 1535
     - Bank a[10:9] (u_fac0, u_fac1, u_fac2), word a[8:0]. The contents
       are defined in the algorithm document, section "Factor banks".
       Words 1024 to 1407 are ignored, because the engine keeps its own copy
       of the dye words there.
   * - 3
     - Gain
     - 0 to 47
     - Gain register of detector a, from bits [15:0].
   * - 4
     - Read noise
     - 0 to 47
     - Noise register of detector a, from bits [23:0]. Must not be 0.

Spectra values are unsigned 16-bit fractions (Q0.16). The largest entry of a
signature is normally near 65535.

For a panel of fewer than 16 dyes, load zero spectra for the unused dyes, with
the factors that factor_words gives. Their abundances are then 0, and every
result has the pivot bit set.

The factors are derived from the spectra. The reference model computes them
(factor_words), and its config_packets function gives the complete set of
packets that loads one configuration. Its factor download is five packets,
which together carry every factor word that the engine reads:

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Start
     - N
     - Bank
     - Words
   * - 0
     - 288
     - u_fac0
     - Basis words (bank addresses 0 to 287)
   * - 369
     - 143
     - u_fac0
     - Low words of detectors 0 to 42 (addresses 369 to 383, 435 to 447 and
       496 to 510), inverse factor (384 to 495), header (511)
   * - 512
     - 288
     - u_fac1
     - Basis words (0 to 287)
   * - 881
     - 143
     - u_fac1
     - Low words of detectors 0 to 42 and the inverse factor, as in u_fac0
   * - 1408
     - 128
     - u_fac2
     - Inverse factor (384 to 495), low words of detectors 43 to 47 (496 to
       505)

The unused words inside these ranges are written with 0. An event that is
processed after a factor download without the low words selects its
candidate from whatever those addresses hold.

Applying a configuration packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a barrier. Ingress takes the header and then holds
s_axis_tready low until no event is queued, the engine is idle and the result
of every earlier event has been written into the result FIFO. It then takes the
N data words at the full rate and stores them in the event buffer, which is
empty at that point. When tlast has arrived, ingress checks the packet. If
every check passes, it writes the words to the target, one a cycle. Only then
does it take the next packet.

The checks are:

- tlast is on data word N and on no earlier word;
- the target is 0 to 4;
- header bits [12:9] are 0 and N is 1 to 480;
- start + N is at most the target's size (384, 192, 1536, 48 or 48 words);
- for target 4, no data word has bits [23:0] equal to 0.

A packet that fails a check is discarded whole and counted (see
`Malformed packets`_), and no target word changes. Because the checks are
made after tlast, a malformed configuration packet waits at the barrier like
a good one. A configuration header with tlast is discarded at once.

Detector constant registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 62

   * - Register
     - Count
     - Written from
     - Format
   * - gain[d]
     - 48
     - data[15:0]
     - Unsigned with 4 fraction bits (16 is 1.0). The area of one
       photoelectron in area units.
   * - noise[d]
     - 48
     - data[23:0]
     - Unsigned integer, never 0. The read noise variance in area units
       squared.

Neither register has a reset. Both keep their values through a core reset,
as the memories do, and neither has a defined value after power-up. Load a
complete configuration before the first event.

Malformed packets
-----------------

A packet is malformed when:

- its header type is neither 4'h1 nor 4'h2;
- it is an event packet with tlast before word 49, or without tlast on word 49;
- it is a configuration packet that fails a check above.

A malformed packet is discarded and changes nothing but the malformed count.
Ingress discards every word up to and including the packet's tlast. When an
event packet has no tlast on word 49, the discard goes on through the next word
with tlast, so the words of the following packet are lost as well, and the two
count as one malformed packet.

The malformed count is an 8-bit counter that saturates at 255. It is reported
in word 19 of the next result packet that the engine forms and is cleared in the
cycle in which it is read. A packet discarded in that same cycle counts toward
the result after. The next result formed is not always the result of the event
that follows the malformed packet in the stream, because events already queued
may be finished first.

Flow control
------------

Within a packet the block takes one word a cycle. Between packets
s_axis_tready falls for a few cycles after the last word, while ingress
finishes the packet, so that no word of the next packet arrives before the last
one has been committed, discarded or applied.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - After the last word of
     - s_axis_tready is low for
   * - An event packet
     - 3 cycles, or until a slot is free if all ten are then full
   * - A malformed packet
     - 1 cycle
   * - A configuration packet that is applied
     - N + 5 cycles, while its N words are copied to the target

After the header of a configuration packet, s_axis_tready is low for at least
3 cycles and until the barrier conditions are met.

s_axis_tready is also low while the core's internal reset is asserted.

The result FIFO holds twelve results. While it is full, the engine waits with
its finished result, and events queue behind it in the event buffer until the
host frees a slot. The formatter publishes a result two clk_core edges after
it takes the result's last word. The publication reaches the host side through
a two-flop synchronizer two or three clk_host edges later, and m_axis_tvalid
rises at the fifth clk_host edge after that. After each beat is taken,
m_axis_tvalid is low for four cycles while the next two words are read, so a
result takes at least 50 clk_host cycles. m_axis_tdata and m_axis_tlast do
not change while m_axis_tvalid is high, however long the host holds
m_axis_tready low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration packet behind queued events
     - The events ahead of it are processed with the old configuration, and
       their results are written into the result FIFO before the new words
       are applied. Events behind the packet see the new configuration.
   * - Configuration write to a bank that an event is reading
     - Cannot happen. Configuration words are written only while the engine
       is idle and no event is queued, and the events behind the packet are
       held off until the last word is written.
   * - Configuration staging in the event buffer
     - The staging words overwrite event slots, which are all free at that
       point. No event is lost.
   * - Event buffer full
     - s_axis_tready stays low at the next packet's header until the engine
       frees the slot of the event in progress, after that event's residual.
       No event is dropped.
   * - Result FIFO full
     - The engine holds its finished result until the host frees a slot, and
       then continues. Nothing is dropped. A configuration packet waiting at
       the barrier then waits for the host as well.
   * - Result FIFO, core side
     - The formatter writes the 20 words of a result into the slot that its
       write packet counter points to, and increments the counter only after
       the 20th word is written. The host never sees a partly written result.
   * - Result FIFO, host side
     - The host side reads only published slots, and increments its read
       packet counter only when the beat with tlast is taken. The core never
       writes a slot whose packet is still being sent.
   * - Malformed count read and a discard in the same cycle
     - The discard counts toward the following result.
   * - Core and host resets together
     - See `Resets`_.

Resets
------

Each clock domain has its own internal reset, derived from its reset port by a
two-flop synchronizer that samples the port on the domain's clock. A reset of
one domain alone therefore asserts and releases on that domain's clock edges.
Only when both ports are low does the reset act at once, without a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - rst_core_n alone
     - The core domain returns to its reset state. Queued events, the event
       in progress, the result being written into the FIFO and the malformed
       count are lost. The spectra, the factors, the gain and noise registers
       and every published result are kept, and the host side goes on
       sending. A configuration packet that the reset interrupts may have
       written part of its words, so you must send it again.
   * - rst_host_n alone
     - m_axis_tvalid is low while the host side is in reset. Results in the
       FIFO are kept, and the result that was being sent is sent again from
       its first beat. The core side goes on and stalls only when the FIFO is
       full.
   * - Both resets low together
     - Both domains are reset at once, and the FIFO's packet counters are
       cleared, so the FIFO is empty. SRAM contents and the gain and noise
       registers are kept.

Timing of a reset
~~~~~~~~~~~~~~~~~

Count the rising edges of the domain's clock from the first one at which the
synchronizer takes the port's new level as edge 1. Because the port is
asynchronous, that is the first edge after the change, or the next one when the
change falls within the synchronizer's setup and hold window. The internal
reset changes just after edge 2, both when it asserts and when it releases.
A pulse of one port alone that no rising edge of its clock samples has no
effect, and one that a single edge samples resets the domain for one cycle.

While rst_core_n is low and before edge 2, the core still runs. A word offered
on s_axis can be taken at edges 1 and 2, and it is then lost with the queued
events. In the same way, a beat can be taken on m_axis at edges 1 and 2 after
rst_host_n falls. If that beat is the last of its result, the result is freed.
Otherwise the result is sent again from its first beat after the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 22 20

   * - Port
     - Reset released
     - Internal reset
     - Port ready
     - First transfer
   * - s_axis
     - rst_core_n rises
     - high after edge 2
     - s_axis_tready high after edge 3
     - edge 4
   * - m_axis
     - rst_host_n rises
     - high after edge 2
     - m_axis_tvalid high after edge 7, if a result waits
     - edge 8

No port takes a transfer while the logic behind it is in reset.

When both ports are low together, both internal resets assert as soon as the
second port falls, and no transfer is taken on either port from then on. When
the ports rise again, each domain follows the table above from its own port's
rise. Keep both ports low together for at least one clk_host period (20 ns).
A shorter overlap can clear some of the packet counters and not others.

Assert both resets together at power-up, because only that clears the result
FIFO's packet counters.

Test ports
----------

In func, scan_mode and scan_en are 0. In shift, both are 1, both clocks run at
25 MHz and both reset ports are held high. Chain i runs from scan_in[i] to
scan_out[i], and every chain starts and ends on a clk_core flop. With
scan_mode high, each internal reset follows its reset port directly. The
chains are described in the specification, section "Modes and test".
