=====================
Jayapura-EQ interface
=====================

Jayapura-EQ takes minislots on its west edge from the frame memory, sends one
word per data element on its east edge to the demapper and is configured over
a register ring on its north edge. This document gives what you see at every
port and register, fully enough to verify the block from, and the outcome
wherever two requests meet on one address or resource. The arithmetic behind
every output word is in the Jayapura-EQ specification, section Number formats
and arithmetic, and the reset lengths and the first cycle after each reset are
in its section Clocks and resets.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 14 12 40

   * - Port
     - Dir
     - Bits
     - Clock, delay
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 976.5625 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - Core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``, 440 ps
     - west
     - An element is at the input
   * - ``in_first``
     - in
     - 1
     - ``clk``, 440 ps
     - west
     - First element of a minislot
   * - ``in_last``
     - in
     - 1
     - ``clk``, 440 ps
     - west
     - Last element of a minislot
   * - ``in_pilot``
     - in
     - 1
     - ``clk``, 440 ps
     - west
     - The element is a pilot
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - ``clk``, 440 ps
     - west
     - Element, Q1.11 two's complement
   * - ``in_channel``
     - in
     - 2
     - ``clk``, 440 ps
     - west
     - Channel, taken from the first element
   * - ``in_minislot``
     - in
     - 8
     - ``clk``, 440 ps
     - west
     - Minislot index, taken from the first element
   * - ``in_wset``
     - in
     - 2
     - ``clk``, 440 ps
     - west
     - Weight set, taken from the first element
   * - ``out_valid``
     - out
     - 1
     - ``clk``, 390 ps
     - east
     - An output word is valid
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk``, 390 ps
     - east
     - Equalized symbol, Q3.12 two's complement
   * - ``out_scale``
     - out
     - 12
     - ``clk``, 390 ps
     - east
     - LLR scale, Q10.2 unsigned
   * - ``out_tag``
     - out
     - 7
     - ``clk``, 390 ps
     - east
     - [1:0] channel, [5:2] minislot index bits 3:0, [6] last data element
       of the minislot
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - Ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``, 5 ns
     - north
     - Ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``, 5 ns
     - north
     - Ring byte in is valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``, 5 ns
     - north
     - Ring byte out
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``, 5 ns
     - north
     - Ring byte out is valid
   * - ``scan_en``
     - in
     - 1
     - shift, 5 ns
     - south
     - Scan shift enable, 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     - shift, 5 ns
     - south
     - Bypasses the reset synchronizers, 0 in the functional mode
   * - ``scan_in``
     - in
     - 16
     - shift, 5 ns
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift, 5 ns
     - south
     - Scan chain outputs, tied low in the RTL

Every input is driven by a BUFx2 cell and every output drives 10 fF in the
timing constraints. In the functional mode ``scan_en`` and ``test_mode`` are
held at 0, and the scan ports are connected only in the netlist.

Element input
=============

An element is taken when ``in_valid`` is 1 at a rising edge of ``clk``. A
minislot is 1 to 144 elements, with ``in_first`` on its first element and
``in_last`` on its last (a one-element minislot has both). ``in_channel``,
``in_minislot`` and ``in_wset`` are taken from the first element and ignored on
later ones. Elements normally arrive in consecutive cycles, and ``in_valid``
may also be low between two elements of a minislot, as long as its last element
is at the input port at most 143 cycles after its first. Position p is the
(p+1)-th element taken. Pilots are the elements with ``in_pilot`` at 1, and
pilot k is the (k+1)-th of them. Minislots must start at least 288 cycles
apart, which is the legal spacing.

When the first element is accepted, the block samples the enable of the named
weight set and reads the noise table of ``in_channel`` at address
``in_minislot``. The minislot uses that enable and that entry for every output.

Framing
-------

Each rule below is counted in a core register. Rules F1 to F3 count in
``FRAMING_ERRORS``.

.. list-table::
   :header-rows: 1
   :widths: 8 32 45 15

   * - Rule
     - Case
     - Outcome
     - Counter
   * - F1
     - An element without ``in_first`` while no minislot is open
     - Ignored
     - +1 per element
   * - F2
     - ``in_first`` while a minislot is open
     - The open minislot is discarded with no output and its bank is freed.
       The new minislot starts normally.
     - +1
   * - F3
     - A 145th element of an open minislot
     - The minislot is discarded with no output. Every later element up to
       and including the one with ``in_last`` is ignored and not counted
       again, and an ``in_first`` among them starts a new minislot normally.
     - +1
   * - F4
     - More than 12 pilots
     - Pilots after the 12th are not captured, and their positions stay pilot
       positions with no output. The minislot is otherwise processed
       normally. A 145th element is handled by F3 alone, even when it is a
       pilot.
     - ``PILOT_OVERFLOWS`` +1 at the 13th pilot, once per minislot
   * - F5
     - No pilot
     - Legal. Every pilot register reads zero, so every output is 0 with a
       scale of 0.
     - none
   * - F6
     - Overrun, as defined below
     - The minislot is dropped whole with no output. Its elements are
       ignored, and not counted, up to ``in_last`` or the next ``in_first``.
     - ``OVERRUN_DROPS`` +1

A minislot with no data element gives no output. ``MINISLOTS`` counts every
first element accepted into a staging bank, including minislots that F2 or F3
discard later and excluding those that F6 drops.

Overrun
-------

The block holds one complete minislot waiting for the estimator at most. A
complete minislot of L elements whose first and last elements are at the input
port in cycles a and c starts estimation in the latest of three cycles: c+3;
a+5 (its noise entry has then been read), or a+6 when that read yields to a
ring access to the noise tables that has waited a cycle, which only first
elements in consecutive cycles cause; and the cycle after the previous
minislot's last estimation cycle. It is estimated for ⌈12L / LANES⌉ cycles,
and its staging bank is free again from the second cycle after its last
estimation cycle.

A first element at the input port in cycle f is judged in cycle f+1. The
minislot is dropped (F6) if the last complete minislot starts estimation after
cycle f+1, or if no staging bank is free in cycle f+1. Because a minislot is
only accepted when no complete minislot waits, at most three of the four banks
are held at any time, so the bank condition never drops a minislot by itself.
With the legal spacing no minislot is dropped.

For example, at six lanes a full minislot at cycles 0 to 143 starts estimation
in cycle 146. A second minislot whose first element is at cycle 144 is dropped,
and one at cycle 145 is accepted. A one-element minislot at cycle 0 starts
estimation in cycle 5, so a first element at cycle 3 is dropped and one at
cycle 4 is accepted.

Output
======

``out_valid`` is 1 for one cycle per output word. ``out_i``, ``out_q``,
``out_scale`` and ``out_tag`` are 0 in every cycle in which ``out_valid`` is 0.
The block gives one word per data position of every minislot that is neither
discarded nor dropped, in position order, with minislots in arrival order.
Pilot positions give no word. ``out_tag[6]`` is 1 on the word of the
minislot's last data element. The demapper takes every word in the cycle in
which it is valid, since the block takes no backpressure.

Latency is counted from the cycle in which a minislot's last element is at the
input port to the cycle in which its last word is at the output port. It is at
most 1728 / LANES + 22 cycles (310 at six lanes, 268 at seven and 238 at
eight), and does not grow from one minislot to the next under the legal
spacing. A full minislot that ends with a data element and finds the estimator
idle has a latency of 2 + ⌈1728 / LANES⌉ + 15 cycles, which is 305 at six
lanes.

The word of position p is at the output port in cycle
S + ⌊(12p + 11) / LANES⌋ + 15, where S is the cycle in which its minislot
starts estimation (section Overrun).

At six lanes with full minislots at the legal spacing the block keeps up
exactly, which the workload run reports as 500 elements per 1000 cycles.

Weight memories
===============

Weight set s holds one complex tap (W\ :sub:`i`, W\ :sub:`q`, 10 bits each,
Q1.9 two's complement) for each position p and pilot k, 1728 taps in all,
numbered t = 12p + k. Each lane has its own memory of 256 words of 128 bits,
and the ring addresses it by lane (the command's index) and word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Lane
     - j = t mod LANES
   * - Estimation cycle
     - m = ⌊t / LANES⌋
   * - Word
     - 64s + ⌊m / 6⌋
   * - Slot
     - n = m mod 6
   * - Bits of the slot
     - W\ :sub:`i` in [20n+19 : 20n+10], W\ :sub:`q` in [20n+9 : 20n]
   * - Bits 127:120
     - Stored and read back by the ring, ignored by the datapath
   * - Words per set
     - 48 at six lanes, 42 at seven, 36 at eight

At seven lanes the last word of a set is used by lanes 0 to 5 only, because tap
1728 does not exist. Taps of positions that a minislot does not reach are
never used. For example, tap 37 of set 2 is lane 1, word 129, slot 0 at six
lanes, lane 2, word 128, slot 5 at seven lanes and lane 5, word 128, slot 4 at
eight lanes.

A ring write to a word of set s (address bits 7:6) is refused with status
0x02 and not carried out if ``WSET_ENABLE[s]`` is 1 or the set is in use. A set
is in use from the first element of a minislot that was accepted with the set
enabled until its staging bank is free again (section Overrun), or until the
minislot is discarded (F2, F3) or lost to a core reset. Ring reads of weight
words are always served.

Noise tables
============

Channel c has a table of 256 words of 32 bits, addressed by minislot index.
Bits 31:16 hold 1/σ² (Q10.6 unsigned) and bits 15:0 hold σ² (Q0.16
unsigned). Software writes both values, and the block uses them as written.
Ring reads and writes of noise entries are always served, and are answered in
time whatever the element input.

Core registers
==============

The core registers are 32 bits wide and are reached with the ring target 00.

.. list-table::
   :header-rows: 1
   :widths: 9 18 17 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read only
     - 0x4A4520LL
     - [31:16] 0x4A45, [15:8] revision, [7:0] ``LANES`` (06, 07 or 08)
   * - 0x01
     - ``WSET_ENABLE``
     - read and write
     - 0
     - [3:0] enable of weight sets 0 to 3, other bits read 0
   * - 0x10
     - ``MINISLOTS``
     - read, write clears
     - 0
     - [15:0] first elements accepted into a staging bank
   * - 0x11
     - ``FRAMING_ERRORS``
     - read, write clears
     - 0
     - [15:0] events F1, F2 and F3
   * - 0x12
     - ``OVERRUN_DROPS``
     - read, write clears
     - 0
     - [15:0] minislots dropped by F6
   * - 0x13
     - ``PILOT_OVERFLOWS``
     - read, write clears
     - 0
     - [15:0] minislots with more than 12 pilots
   * - 0x14
     - ``DISABLED_SET``
     - read, write clears
     - 0
     - [15:0] accepted minislots that named a disabled set
   * - 0x15
     - ``REFUSED_WRITES``
     - read, write clears
     - 0
     - [15:0] writes that the core side refused with 0x02 or 0x03
   * - 0x16
     - ``LAST_REFUSED``
     - read only
     - 0
     - [12:11] target, [10:8] index, [7:0] address of the last write that the
       core side refused with 0x02 or 0x03
   * - 0x17
     - ``EVENTS``
     - read, write one to clear
     - 0
     - [0] framing error, [1] overrun drop, [2] pilot overflow, [3] disabled
       set, [4] refused write, other bits read 0
   * - 0x18
     - ``FREEZE``
     - read and write
     - 0
     - [0] 1 stops the counters at 0x10 to 0x15, other bits read 0

Counters saturate at 0xFFFF and their bits 31:16 read 0. A write of any value
to a counter clears it and is answered 0x01. A write to ``FREEZE`` is
answered 0x01. A write to ``ID`` or ``LAST_REFUSED``, and any access to
another address, is refused with 0x04.

Each bit of ``EVENTS`` is set in every cycle in which the counter of its
class (0x11 to 0x15 for bits 0 to 4) counts an event, and also in every cycle
in which that counter would count but is saturated or frozen. A bit stays set
until you clear it. A write to ``EVENTS`` clears the bits written as 1, leaves
the other bits and the counters unchanged, and is answered 0x01. Bits 31:5 of
the write are ignored. Clearing a counter does not change ``EVENTS``.

Counter freeze
--------------

While ``FREEZE`` bit 0 is 1, none of the six counters at 0x10 to 0x15 counts.
An event that comes while the bit is set is not counted, neither then nor
after the bit is cleared. ``EVENTS`` and ``LAST_REFUSED`` still follow every
event, and a write to a counter still clears it to 0, so a clear in the same
cycle as an event leaves 0 while the counters are frozen. The freeze changes
no output word, no refusal and no status code. Bits 31:1 of a write are
ignored, and a core reset clears the bit.

To read the counters as one snapshot, you write 1 to ``FREEZE``, read the
counters that you need and write 0 to ``FREEZE``. Every read then returns the
count as it stood when the freeze took effect, even while minislots arrive.
The events in between are lost to the counters, so keep the freeze short and
read ``EVENTS`` to see which classes occurred during it.

Revisions
---------

The revision in ``ID`` bits 15:8 is 0x20. Its high nibble is the base
stepping (A 0, B 1, C 2) and its low nibble the revision on that base, which
from stepping B0 on is a metal-only change:

.. list-table:: Revisions
   :header-rows: 1
   :widths: 10 10 20 60

   * - Stepping
     - ``ID`` [15:8]
     - Release
     - Function
   * - A0
     - 0x00
     - 1.0
     - as this document, without ``EVENTS`` and ``FREEZE``: 0x17 and 0x18 are
       not mapped, so a read or write of either is refused with 0x04
   * - A1
     - 0x01
     - 1.1 (ECO E1)
     - as this document, without ``FREEZE``: 0x18 is not mapped
   * - B0
     - 0x10
     - 1.2
     - as A1, on a new base with spare cells; only the revision differs
   * - B1
     - 0x11
     - 1.3
     - B0 with ``FREEZE`` at 0x18 added by a metal-only change, as this
       document but for the noise-table access of C0
   * - C0
     - 0x20
     - 1.4
     - B1 on a new base with lower power at full load, as this document. On
       B1 and earlier, first elements in consecutive cycles can hold off a
       ring access to a noise entry past its status slot, so a write reported
       0x03 can still be carried out, and after a ring reset a later access
       can get that access's answer

You can tell A0 from the later revisions by ``EVENTS`` or the revision, B1
from the earlier ones by ``FREEZE`` or the revision, A1 from B0 only by the
revision, and B1 from C0 by the revision. No driver of an earlier revision writes 0x18, so such a driver
never freezes the counters of a B1.

Register ring
=============

The node forwards every byte it receives: ``ring_out_data`` and
``ring_out_valid`` are ``ring_in_data`` and ``ring_in_valid`` delayed by
exactly two ``ring_clk`` cycles, and ``ring_out_data`` is 0 in every cycle in
which ``ring_out_valid`` is 0. On the way out it replaces these bytes:

- Byte 0 of every packet, the hop count, leaves as hop−1 modulo 256.
- In a packet whose hop count is 0, which the node serves, the read-data slots
  of a read and the status slot of every access are overwritten.

Every other byte leaves unchanged, the gap bytes and any bytes after the status
slot included. A packet is a run of cycles with ``ring_in_valid`` at 1, and
packets are separated by at least one cycle with ``ring_in_valid`` at 0. A
packet that ends early is still forwarded. Its access is carried out if its
last needed byte arrived, and slots that never arrive are not written.

Ring packets
------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Contents
   * - 0
     - Hop count, 0 for this node
   * - 1
     - Command: [7] 1 write, 0 read. [6:5] target: 00 core register, 01 weight
       memory, 10 noise table, 11 reserved. [4:3] 0. [2:0] index: lane for a
       weight memory, channel for a noise table, 0 for a core register.
   * - 2
     - Address: register address, or word address 0 to 255

The payload is 4 bytes for a core register or a noise entry and 16 bytes for a
weight word, least significant byte first. A command with the reserved target
has the layout of a register access, so its status slot is byte 15.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 14 10 12

   * - Packet
     - Header
     - Data
     - Gap
     - Read data
     - Status
     - Length
   * - Register or noise write
     - 0 to 2
     - 3 to 6
     - 7 to 14
     -
     - 15
     - 16
   * - Weight write
     - 0 to 2
     - 3 to 18
     - 19 to 26
     -
     - 27
     - 28
   * - Register or noise read
     - 0 to 2
     -
     - 3 to 10
     - 11 to 14
     - 15
     - 16
   * - Weight read
     - 0 to 2
     -
     - 3 to 10
     - 11 to 26
     - 27
     - 28

The sender fills read-data and status slots with 0x00 and the gap bytes with
any value. The gap lets the bridge finish its handshake before the response is
due, as the specification derives in its section Register bridge.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 0x01
     - Done. A write has been carried out, and a read's data slots hold the
       value read.
   * - 0x02
     - Refused, not carried out: a write to a weight set that is enabled or in
       use
   * - 0x03
     - Refused, not carried out: the node sees the core in reset, the bridge
       is busy, or the response was not back before the first read-data
       slot (a read) or the status slot (a write)
   * - 0x04
     - Refused, not carried out: a bad command byte (the reserved target,
       bits [4:3] not 0, a lane of ``LANES`` or more, a channel index above
       3, a nonzero index for a core register), or a register address that is
       not mapped or is read only for a write

A bad command byte is answered 0x04 in every case. An unmapped or read-only
register address is found by the core, so it is answered 0x03 wherever a
mapped address would be refused with 0x03 (the core seen in reset, the bridge
busy, or a core reset during the access), and 0x04 otherwise.

A refused read returns 0x00 in every read-data slot. A write is carried out
if and only if its status slot says 0x01, except that a status lost to a ring
reset tells you nothing. At the timing below a response is late only when a
core reset interrupts the access, and the core side then refuses it as well.

The node raises an access's request to the core at its request edge, the ring
edge after the one that captures its last needed byte (byte 2 of a read, the
last data byte of a write). It judges the bridge busy (its request or the
synchronized acknowledge high) once, at the edge that captures the packet's
byte 2, and an access that finds it busy is refused with 0x03 and not carried
out. Packets need one idle ring cycle between them and no more. With that
spacing the node always finds the bridge idle, and every response is back 4
ring cycles before the slot that carries it.

Requests that meet
==================

Datapath and ring on one resource
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests that meet
     - Outcome
   * - Weight memory of a lane
     - A ring write and a datapath read in one cycle
     - The datapath read goes first and the write takes the next cycle
       without a read, at most one cycle later. The write is refused (0x02)
       if it targets a set that is enabled or in use, so a datapath read
       never meets a write to the set it reads, and outputs stay bit exact in
       either order.
   * - Weight memory of a lane
     - A ring read and a datapath read in one cycle
     - The datapath read goes first and the ring read takes the next free
       cycle. The ring read returns the stored word, and the outputs are not
       affected.
   * - Noise table entry
     - A ring write and the first element of a minislot that reads the same
       entry
     - The minislot uses the old or the new entry, never a mix, and the order
       is free. The first-element read goes first and sees the old entry,
       unless the ring write has already waited a cycle behind the previous
       first element's read. Then the write goes first, the first-element
       read takes the next cycle and sees the new entry.
   * - Noise table
     - A ring read and a first-element read in one cycle
     - The first-element read goes first and the ring read takes the next
       cycle, unless the ring read has already waited a cycle behind the
       previous first element's read. Then the ring read goes first, and the
       first-element read takes the next cycle.
   * - ``WSET_ENABLE``
     - A ring write and a first element
     - The minislot uses the enable before or after the write, and the order
       is free.
   * - ``WSET_ENABLE`` bit cleared
     - A minislot in flight that uses the set
     - The minislot keeps the set's taps, and the set stays in use (section
       Weight memories), so weight writes to it are refused with 0x02.
   * - A counter, ``FREEZE`` 0
     - A ring write that clears it and an event in one cycle
     - The counter reads 0 or 1 afterwards, and the order is free.
   * - A counter, ``FREEZE`` 1
     - A ring write that clears it and an event in one cycle
     - The counter reads 0 afterwards, and ``EVENTS`` follows the event as
       usual.
   * - ``FREEZE``
     - A ring write that sets or clears bit 0 and an event in one cycle
     - The event is counted or not, and the order is free. ``EVENTS`` follows
       the event either way.
   * - A counter
     - A ring read and an event
     - The read returns the count before or after the event, and the order is
       free.
   * - ``EVENTS`` bits 0 to 3
     - A ring write that clears the bit and an event of its class in one
       cycle
     - The bit stays set. A write clears only events of earlier cycles.
   * - ``EVENTS`` bit 4
     - A ring write that clears it and a write that the core side refuses
     - Never in one cycle, because both are accesses of the bridge, which
       carries out one access at a time. A write refused in an earlier
       access than the clearing write is cleared by it, and one refused in a
       later access sets the bit again, even at the least packet spacing.
   * - ``EVENTS``
     - A ring read and an event
     - The read returns the bit before or after the event, and the order is
       free.
   * - Bridge
     - Two core accesses closer than the least spacing
     - The second is refused with 0x03 if the bridge is busy at the edge that
       captures its byte 2. Accesses are never queued.
   * - Staging bank
     - The arriving minislot's writes and the estimated minislot's reads
     - Never in one bank, because each minislot has its own bank. The ring
       cannot reach the staging banks.

Ring access during each reset
-----------------------------

The ring node sees the core's reset state through a two-flop synchronizer, 2 to
3 ring cycles after the core's internal reset rises or falls, and judges it at
each access's request edge (section Ring packets). Which of two outcomes
applies to an access whose request edge falls inside that uncertainty is free,
but each access is reported exactly as it was carried out.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Access
     - Outcome
   * - Core reset
     - Any core access while the node sees the core in reset
     - Refused with 0x03, not carried out. Packets for other nodes are
       forwarded as usual.
   * - Core reset
     - An access whose request rose before the node saw the reset and that
       was not acknowledged when the core's reset ended
     - Refused with 0x03 after the reset and not carried out. A write
       refused this way is counted in ``REFUSED_WRITES`` and recorded in
       ``LAST_REFUSED``, and it sets bit 4 of ``EVENTS``.
   * - Core reset
     - An access already acknowledged when the reset rose
     - Its true result is reported. A write reported 0x01 has been carried
       out.
   * - Core reset
     - An access after the reset while the interrupted handshake is still
       finishing
     - Refused with 0x03 until the node's request and the synchronized
       acknowledge are both low
   * - Core reset
     - A read of a core register in the first access served after the reset
     - Returns the reset value, except that a write refused after the reset
       as in the row above already shows in ``REFUSED_WRITES``,
       ``LAST_REFUSED`` and bit 4 of ``EVENTS``. The memories keep their
       contents.
   * - Ring reset
     - Bytes during the reset
     - Ignored and not forwarded, ``ring_out_valid`` is 0
   * - Ring reset
     - An access whose request rose before the ring reset
     - The core carries it out whole if it had captured the request, or not
       at all, and lowers its acknowledge once the request is low. Its status
       is lost, so read the target back.
   * - Ring reset
     - Bytes after the reset ends
     - Ignored until the node has sampled ``ring_in_valid`` at 0. The next
       packet is served and forwarded, and the one in progress at that time
       is neither. A core access is refused with 0x03 while the core side is
       still lowering its acknowledge.
   * - Both resets
     - Any access
     - Each domain as above. Core accesses are served once the node sees the
       core out of reset and the bridge idle.

No port takes a transfer while the logic behind it is in reset. Elements are
ignored during a core reset, and ring bytes are ignored during a ring reset.
