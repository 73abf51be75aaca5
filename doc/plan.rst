=========================
Jayapura-EQ specification
=========================

Jayapura-EQ is the per-minislot channel estimator and MMSE equalizer of a
headend upstream OFDMA receiver. The remote-PHY node chip carries two
instances, and each serves four 96 MHz OFDMA channels at 50 kHz subcarrier
spacing. The block takes one minislot at a time from the frame memory,
estimates the channel at every element position from the minislot's pilots
with a precomputed Wiener filter, and sends the equalized symbol and its LLR
scale for each data element to the demapper. It is one flat ASAP7 block, runs
its datapath on the 1.024 GHz core clock ``clk`` and is built around 14 SRAM
macros at the planned six lanes. A register ring on its own 100 MHz clock
``ring_clk`` writes the weights and noise tables.

What you see at the ports and registers, and every rule that a testbench
checks there, is given in the Jayapura-EQ interface document.

Design
======

Data flows west to east. The units below are listed in that order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Input stage
     - Port registers, framing checks, element counter, a context for each
       staging bank (channel, minislot index, weight set and its enable,
       length, σ², 1/σ²), pilot capture registers (12 × 24 bits)
   * - Staging banks
     - Four 256x32 memories used in rotation, one minislot per bank, one
       element per word
   * - Estimate scheduler
     - Starts the next complete minislot, copies its pilots to the lanes,
       sequences positions, weight addresses and staging reads
   * - Weight fetch
     - One 256x128 memory per lane, a read-data register, a 120-bit tap
       register and a six-way tap select
   * - MAC lanes
     - ``LANES`` lanes, each with the pilot registers it uses and a
       12 × 10 bit complex multiplier in two stages
   * - Lane sum
     - Adder tree over the lanes with two partial sums per node, and the
       accumulation over 12 / LANES cycles
   * - MMSE equalizer
     - Rounding of h, \|h\|², conj(h)·y, the denominator, the product with
       the reciprocal
   * - Reciprocal
     - Leading-zero normalization, a 64-entry seed table and one
       Newton-Raphson step
   * - LLR scaling
     - \|h\|² × 1/σ², and the four 256x32 noise tables, one per channel
   * - Output stage
     - Output port registers and the tag
   * - Register ring
     - The ring node in the ring domain, the bridge to the core domain and
       the core registers

``LANES`` is a parameter of the RTL package. It is planned at 6 and may be set
from 6 to 8 at the first synthesis. Throughput is LANES / 12 estimates per
cycle, so six lanes give one estimate every two cycles, which is 512 M
elements/s against the 384 M/s that four full channels need.

Function
========

Minislots
---------

A minislot is 1 to 144 elements (8 subcarriers by up to 18 symbols) that
arrive one per cycle. The channel, the minislot index and the weight set are
taken from its first element. Pilots are flagged elements that the frame
memory has already de-rotated, so each one is a least-squares observation of
the channel. pilot(k) is the k-th pilot in arrival order, for k from 0 to 11,
and a pilot register that the minislot does not fill reads as zero. Minislots
start at least 288 cycles apart.

Channel estimate
----------------

The estimate at position p of a minislot that uses weight set s is

.. math::

   H(p) = \sum_{k=0}^{11} w(s, p, k) \cdot \mathrm{pilot}(k)

where w is a complex tap of 10 bits per part. Tap t = 12p + k is processed by
lane t mod ``LANES`` in estimation cycle ⌊t / LANES⌋ of the minislot. The
estimator walks positions 0 to L−1 of a minislot of length L, pilots included,
and takes ⌈12L / LANES⌉ cycles. At six lanes an estimate takes exactly two
cycles and lane j uses pilots j and j+6. At eight lanes each lane uses three
pilots, and at seven lanes every lane needs all 12.

The next complete minislot starts on the edge that ends the previous one's
last estimation cycle. A lane reads its pilot registers in the tap cycle and
registers the operands at the end of it, and the next minislot's pilots are
copied into the lanes on that same edge. Its tap 0 is therefore in lane 0 of
the next cycle, and the estimator has no idle cycle while a complete minislot
waits. At seven and eight lanes one cycle can hold taps of two estimates, so
every adder of the lane sum carries two partial sums split at the estimate
boundary. At six lanes the second partial sum is constant zero and synthesis
removes it. In the last cycle of a minislot the lanes that hold no tap of it
(t ≥ 12L) add nothing.

Equalizer and LLR scale
-----------------------

For each data position the equalizer gives

.. math::

   \hat{x} = \frac{\overline{h}\, y}{|h|^2 + \sigma^2}, \qquad
   \mathrm{scale} = |h|^2 \cdot \frac{1}{\sigma^2}

where y is the element and σ² and 1/σ² come from the noise table of the
minislot's channel at its minislot index. Software writes both values, so LLR
scaling is a product and the only divider is the reciprocal of \|h\|² + σ².
Pilot positions give no output.

Weight sets and their enables
-----------------------------

The weight memories hold up to four weight sets (pilot pattern and
delay-spread class). Each set has an enable bit in the core register
``WSET_ENABLE``, sampled when a minislot's first element is accepted. A
minislot that names a disabled set is estimated with all-zero taps, so its
outputs are zero with a zero LLR scale, and it is counted. A ring write to a
set that is enabled, or still in use by a minislot in flight, is refused. To
change a set, you disable it, rewrite it and enable it again, so every minislot
sees one whole set and the outputs stay reproducible bit for bit.

Number formats and arithmetic
=============================

Formats are written Qm.n, with m integer bits (the sign included for signed
values) and n fraction bits. An operator ``>>`` on a signed value is an
arithmetic shift, which rounds toward minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 42

   * - Quantity
     - Format
     - Bits
     - Range and note
   * - Element y and pilot, each part
     - Q1.11 signed
     - 12
     - [−1, 1)
   * - Tap w, each part
     - Q1.9 signed
     - 10
     - [−1, 1)
   * - Estimate sum H, each part
     - Q7.20 signed
     - 27
     - \|H\| < 2²⁵, so 26 bits hold it and one bit is spare
   * - Estimate h, each part
     - Q5.11 signed
     - 16
     - [−16, 16), saturated
   * - \|h\|²
     - Q10.22 unsigned
     - 32
     - at most 2³¹
   * - conj(h)·y, each part
     - Q7.22 signed
     - 29
     - \|value\| ≤ 2²⁷
   * - σ²
     - Q0.16 unsigned
     - 16
     - [0, 1), in the units of \|y\|²
   * - 1/σ²
     - Q10.6 unsigned
     - 16
     - [0, 1024)
   * - Denominator \|h\|² + σ²
     - Q10.22 unsigned
     - 32
     - below 2³² for every input
   * - Reciprocal r
     - unsigned integer
     - 16
     - about 2⁴⁷ divided by the normalized denominator
   * - Equalized symbol, each part
     - Q3.12 signed
     - 16
     - [−8, 8), saturated
   * - LLR scale
     - Q10.2 unsigned
     - 12
     - [0, 1024), saturated

Estimate
--------

Each pilot product is exact. With pilot(k) = (P\ :sub:`i`, P\ :sub:`q`) and
w = (W\ :sub:`i`, W\ :sub:`q`),

.. math::

   pr_k = W_i P_i - W_q P_q, \qquad pq_k = W_i P_q + W_q P_i

A product of Q1.9 and Q1.11 is Q2.20, and one part of a complex product is at
most 2²¹ in magnitude. Twelve of them stay below 12 · 2²¹ < 2²⁵, so the sums
H\ :sub:`i` and H\ :sub:`q` are exact in 26 bits and are carried in 27. The
estimate is rounded to Q5.11 by adding half a unit and shifting,

.. math::

   h_i = \mathrm{sat16}\left((H_i + 2^8) \gg 9\right)

and likewise h\ :sub:`q`, where sat16 clamps to [−32768, 32767]. Because
\|H\|/2⁹ reaches 3 · 2¹⁴, saturation occurs with large taps and pilots.

Equalizer
---------

The equalizer forms, in integers,

.. math::

   hh &= h_i^2 + h_q^2 \\
   num_i &= h_i y_i + h_q y_q, \qquad num_q = h_i y_q - h_q y_i \\
   den &= hh + \sigma^2 \cdot 2^6

hh and num carry the scale 2²² of a product of Q5.11 and Q1.11 values, and σ²
in Q0.16 is shifted by six bits to the same scale. hh is at most 2³¹ (both
parts at −32768), and den stays below 2³¹ + 2²² < 2³², so no step needs a
saturation. num is at most 2²⁷ in magnitude and fits 29 bits.

Reciprocal
----------

The reciprocal works on the normalized denominator. With lz the number of
leading zeros of den as a 32-bit word, dn = den · 2^lz lies in [2³¹, 2³²).
Then:

#. The six bits dn[30:25] after the leading one select one of 64 intervals of
   width 2²⁵. The seed is SEED[i] = ⌊2²³/(129 + 2i)⌋, which is 2⁴⁷ divided by
   the middle of interval i, (129 + 2i) · 2²⁴. The seed y0 approximates
   2⁴⁷/dn and lies between 2¹⁵ and 2¹⁶.
#. One Newton-Raphson step computes y1 = y0 · (2 − dn · y0/2⁴⁷). With
   m16 = dn[31:16], the product m16 · y0 stands for dn · y0/2⁴⁷ with 2³¹ as
   one. So e = 2³² − m16 · y0 stands for the factor (2 − dn · y0/2⁴⁷),
   e17 = e ≫ 15 scales that factor to 2¹⁶ for one, and
   y1 = (y0 · e17) ≫ 16.
#. r = min(y1, 65535).

A denominator of zero gives lz = 31 and r = 65535. This happens only when
h = 0 and σ² = 0, and num is then zero too, so the output is zero.

r depends only on dn[31:16]. The model check (``model/test_model.py``)
evaluates it for every such value at both ends of its interval and finds the
relative error of r against 2⁴⁷/dn between −8.83 · 10⁻⁵ and +2.99 · 10⁻⁵,
inside 2⁻¹³. The seed alone would be off by up to 1/128.

Equalized symbol and LLR scale
------------------------------

Since 1/den = r · 2^lz / 2⁴⁷ and the output has 12 fraction bits, the
equalized symbol is num · r / 2^(35 − lz). With sh = 35 − lz, which lies
between 4 and 35,

.. math::

   out_i = \mathrm{sat16}\left((num_i \cdot r + 2^{sh-1}) \gg sh\right)

and likewise out\ :sub:`q`. The product num · r is a 45-bit signed value.
Adding half a unit before the shift rounds halves toward plus infinity. Against
the exact conj(h)·y/(\|h\|² + σ²), an unsaturated output is within half a unit
plus 2⁻¹³ of its magnitude (the model check, 50,000 random cases).

The scale is the product s = hh · 1/σ², a 48-bit value with the scale
2²² · 2⁶ = 2²⁸. In Q10.2 that is

.. math::

   out\_scale = \mathrm{sat12u}\left((s + 2^{25}) \gg 26\right)

where sat12u clamps to [0, 4095].

Software writes σ² and 1/σ² as one noise-table word and the block never checks
that they agree. The consistent value is 1/σ² = min(65535, round(2²²/σ²)).
An entry with σ² = 0 turns the equalizer into a zero-forcing one, and its 1/σ²
is normally written as 65535.

Pipeline and latency
====================

Latency runs from the cycle in which a minislot's last element is at the input
port to the cycle in which its last output is at the output port. The limit is
1728 / LANES + 22 cycles, which is 310 at six lanes, 268 at seven (1728/7
rounded down) and 238 at eight.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles at six lanes
   * - Input register
     - 1
   * - Pilot capture and copy to the lanes
     - 1
   * - Estimation, 144 positions of 2 cycles
     - 288
   * - Tap × pilot product
     - 2
   * - Lane sum and accumulation
     - 2
   * - Rounding of h, \|h\|², conj(h)·y
     - 2
   * - Denominator and normalization
     - 2
   * - Reciprocal
     - 4
   * - Product with the reciprocal, LLR scale
     - 2
   * - Output register
     - 1
   * - Total
     - 305

The part before estimation is 2 cycles and the part after the last estimation
cycle is 15 cycles at every lane count. A full minislot that ends with a data
element therefore has a latency of 2 + ⌈1728 / LANES⌉ + 15 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Lanes
     - Estimation cycles
     - Latency
     - Reserve against the limit
   * - 6
     - 288
     - 305
     - 5
   * - 7
     - 247
     - 264
     - 4
   * - 8
     - 216
     - 233
     - 5

The reserve is for the equalizer or for a repeater stage on a long east-west
wire. The demapper's burst timing fixes latency, so the long wires cannot buy
more stages.

Under any sequence that keeps the 288-cycle spacing and has every minislot's
last element at most 143 cycles after its first, latency does not grow. A
complete minislot starts estimation 3 cycles after its last element (and not
before its noise entry is read, 5 cycles after its first element), or in the
cycle after the previous minislot's last estimation cycle, whichever is later.
At six lanes that start is at most 146 cycles after the minislot's first
element, by induction over the sequence, because its last element is at most
143 cycles after its first and every minislot needs at most 288 estimation
cycles. A minislot of L elements then has a latency of at most
146 + 2L + 15 − L = 161 + L cycles, which is 305 at L = 144, and its estimation
ends at most 433 cycles after its first element, before the next minislot but
one can arrive. With full minislots at exactly 288 cycles the estimator is busy
in every cycle.

The equalizer accepts one estimate per cycle, which seven and eight lanes
need.

Memories
========

Every memory sits behind a wrapper module (``jeq_sram_256x32`` or
``jeq_sram_256x128``), is clocked by ``clk`` and is neither reset nor scanned.
Its contents survive both resets.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 30 28

   * - Memories
     - Macro
     - Count
     - Contents
     - Port use
   * - Staging banks
     - fakeram7_256x32
     - 4
     - One element per word, {pilot, i, q} in bits 24:0, words 0 to L−1
     - Written while its minislot arrives, read while that minislot is
       estimated, never both in one cycle
   * - Weight memories
     - fakeram_256x128
     - ``LANES``
     - Six taps per word, set s from word 64s, 48 words per set at six
       lanes, 42 at seven, 36 at eight
     - Datapath read first, a ring access takes the next cycle without one
   * - Noise tables
     - fakeram7_256x32
     - 4
     - One word per minislot index, {1/σ², σ²}
     - Read once at a minislot's first element, a ring access takes the next
       cycle without one, or the next cycle after waiting one

A lane reads its weight memory once every six estimation cycles, so at full
rate five cycles in six are free for ring accesses and a ring access waits at
most one cycle. The noise tables share one port between the ring and the
first-element reads, which under the legal spacing come at least 288 cycles
apart. First elements in consecutive cycles break framing (F2, F6) but can
still arrive, so a ring access that has waited one cycle takes the port ahead
of a first-element read. That read is held for one cycle, or replaced by a
newer one whose first element has discarded its minislot, and the minislot is
not handed to the estimator until its entry is in. A ring access thus never
waits more than one cycle, and under the legal spacing the two never meet in
consecutive cycles, so no estimation start moves. The read data go into a
register with nothing in front of it but a load-enable select, and are
captured only in the cycle after a read, because the kit's behavioural model
drives its output unknown after a cycle without ``ce_in``. The kit's timing
view is typical only (0.7 V, 25 °C) and gives 218 ps from the clock pin to the
read data, with 50 ps of setup and hold on every input. The read path is
planned with that access time derated by 10%, 240 ps, which leaves the
register beside the read pins the rest of the cycle's first half. These
figures are estimates, since they rest on the typical-only view.

The kit's behavioural model ORs written data into the old word and starts with
unknown contents. Any simulation of the block must use a memory model that
replaces the word on a write, or a rewritten weight word and every reused
staging bank would read wrong.

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 976.5625 ps
     - Core, ten times the 102.4 MHz sample rate. Setup uncertainty 30 ps,
       hold uncertainty 8 ps.
   * - ``ring_clk``
     - 10 ns
     - Ring node and the ring side of the bridge, asynchronous to ``clk``.
       Setup uncertainty 300 ps, hold uncertainty 8 ps.

In the shift mode both clock ports run at 100 MHz from the tester and are timed
as one clock. In the functional mode ``scan_en`` and ``test_mode`` are held at
0.

Two things cross between the domains. The bridge's request and acknowledge
each pass a two-flop synchronizer (``jeq_sync``), and the command, address,
write data and response that they qualify stay stable in the sending domain's
registers while the request or acknowledge is high. The core's reset state
reaches the ring domain through one more ``jeq_sync``. There is no other
crossing.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may change at any time at the port. Each passes a two-flop
reset synchronizer (``jeq_reset_sync``) in its own domain and then acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. With
``test_mode`` at 1 the synchronizers are bypassed, so that the tester controls
both resets directly. The clock-gate wrapper ORs its domain's synchronized
reset into the gate's enable, so every register behind a closed gate sees the
reset. Both clocks must run during either reset.

A core reset alone clears the input stage, the scheduler, every pipeline and
the core registers (enables and counters to 0). It does not clear the core
side's acknowledge and response registers while the synchronized request is
high, and it does not touch the memories. The internal reset rises after the
second ``clk`` edge that samples ``rst_n`` low, so a minislot that is open or
in flight then is lost. Elements are ignored until the reset ends, and the
input then waits for a first element. ``out_valid`` is 0 from the third edge
that samples ``rst_n`` low until new outputs are due.

A ring reset alone clears the ring node and the ring side of the bridge.
``ring_out_valid`` is 0 during it. The core side completes a request that it
has already captured, so a write is never left half done, and lowers its
acknowledge once it sees the request low.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 20 20 40

   * - Reset
     - ``clk`` cycles
     - ``ring_clk`` cycles
     - Covers
   * - ``rst_n`` alone
     - 48
     - 4.7
     - Synchronizer (2), gate latch and clearing edge (2), and 4 ring cycles
       (41 core cycles) in which the ring node samples the core in reset.
       That is 45 cycles, so 3 cycles are spare.
   * - ``ring_rst_n`` alone
     - 41
     - 4
     - Synchronizer (2), gate latch and clearing edge (2)
   * - Both
     - 48 for ``rst_n``
     - 4 for ``ring_rst_n``
     - Each at its own minimum, in any order and overlap

The first cycles after a reset are counted from the first edge of the
domain's clock that samples the reset port high, which is edge 1.

.. list-table:: First cycle after each reset
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - First transfer accepted
   * - ``rst_n``
     - The core leaves reset after edge 2. An element at the input port for
       edge 3 or later is taken, and those at edges 1 and 2 are ignored.
   * - ``rst_n`` with ``test_mode`` at 1
     - The synchronizer is bypassed, so the core is in reset at every edge
       that samples ``rst_n`` low and leaves it at edge 1. An element at
       edge 1 is taken, and one at the last edge that samples ``rst_n`` low
       is ignored. ``out_valid`` is 0 from the second edge that samples
       ``rst_n`` low.
   * - ``ring_rst_n``
     - The node leaves reset after edge 2 and then waits until it samples
       ``ring_in_valid`` low (edge 3 or later). A packet whose byte 0 is at
       edge 4 or later, with ``ring_in_valid`` low at the edge before it, is
       served.
   * - Both
     - Each domain as above. Core accesses are served once the node sees the
       core out of reset, 2 to 3 ring cycles after the core leaves reset.

What a ring access meets during each reset is given in the interface
document, section Requests that meet.

Register bridge
===============

The ring node forwards every byte with a delay of exactly two ring cycles. A
packet addressed to it (hop count 0) is served, and the node overwrites its
read-data slots and status slot on the way out. Every access reaches the core
domain through a four-phase request and acknowledge handshake. A level
handshake is used rather than a toggle, because either domain can be reset
alone.

Handshake timing
----------------

Number the ring cycles by the bytes of a packet, so byte n is at the port in
cycle n and is captured by the edge that ends it, edge n. The node decodes each
byte in its input register, so it raises ``req`` at the edge after the one that
captures the last byte an access needs, which is byte 2 of a read and the last
data byte of a write. Call that byte b, so ``req`` rises at edge b+1 and is high
from cycle b+2. The core side sees ``req`` after its synchronizer within 3
core cycles and answers within 6 more, which are taking the command (1),
waiting for a cycle without a datapath read (at most 1), the memory access (1),
the read-data register (1), the completion register (1) and the response and
acknowledge register (1). ``ack`` therefore rises at most 9 core cycles,
8.8 ns, after ``req``, which is before edge b+2. The completion register keeps
the memory arbiters' late completion off the enables of the 131 response
flip-flops.

.. list-table:: Bridge timeline, in ring cycles after the last needed byte
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Earliest
     - Latest
   * - First ring synchronizer stage samples ``ack`` high
     - edge b+2
     - edge b+3
   * - Ring side sees ``ack``, captures the response, drops ``req``
     - edge b+4
     - edge b+5
   * - Response held in the node's registers
     - cycle b+5
     - cycle b+6
   * - Core sees ``req`` low and drops ``ack``, within 4 core cycles
     - cycle b+5
     - cycle b+6
   * - Ring side sees ``ack`` low, bridge idle
     - cycle b+7
     - cycle b+9

The latest column allows one missed edge at each ring synchronizer stage. A
core access thus holds the bridge for 5 to 7 ring cycles.

Packet format derived from the handshake
----------------------------------------

A slot byte at the port in ring cycle s leaves the node in cycle s+2 from an
output register loaded at the end of cycle s+1, so the response must be held
by cycle s+1. With the latest timing that needs s ≥ b+5. The packet puts 8 gap
bytes between the last needed byte and the first slot that carries the
response, and the bytes are laid out in the interface document, section Ring
packets.

- In a read, b is byte 2 and the first read-data slot is byte 11, so the
  response is there 4 ring cycles (40 ns) early.
- In a write of N data bytes, b is byte N+2 and the status slot is byte N+11,
  again 4 ring cycles early.
- Packets need only one idle ring cycle between them. A write packet is N+12
  bytes long, so the next packet starts at byte N+13. The node judges the
  bridge busy at the edge that captures that packet's byte 2, edge N+15, which
  is 4 ring cycles after the bridge is idle at the latest (b+9 = N+11). After a
  read of N bytes the margin is N+4 ring cycles.

With no margin the gap would be 4 bytes. The 4 ring cycles of margin absorb a
core answer that is up to 40 core cycles late before any access is refused. An
access that nonetheless finds the bridge busy, or a slot that arrives before
its response, is refused with status 0x03 as the interface document states.

Core reset and the bridge
-------------------------

Three rules keep the reported status of every access true across a core reset.

- The node raises no request while it sees the core in reset. Because that
  view lags by the synchronizer, a request can still rise during the first
  cycles of a core reset. A request that is high and not yet acknowledged when
  the core's synchronized reset ends is answered with a refused acknowledge
  (0x03) and is not carried out, so no access accepted during a reset is
  carried out after it.
- The core side's acknowledge and response registers are not cleared by a core
  reset while its synchronized request is high. A response that was already
  acknowledged therefore survives the reset, and the ring side captures the
  true result rather than a cleared one.
- After a core reset the node raises no request until its own request and the
  synchronized acknowledge are both low, so a new access never meets a core
  side that is still finishing the interrupted one.

A memory write and the done response that reports it are set by the same
``clk`` edge, so a core reset either stops both or lets both through.

Floorplan
=========

The outline is a rectangle about twice as wide as tall, sized from a starting
utilization of 52% (standard cells and macros over the core area) at the lane
count chosen at the first synthesis. It is fixed at RTL freeze and then stays
unchanged with the pin edges. At six lanes the core is 268.92 × 133.92 µm and
the die 273.24 × 138.24 µm, with a 2.16 µm ring between them. The core height
is a multiple of 2.16 µm, so that the memories flush with the north edge have
their M4 pins on the M4 track grid; one unit off the grid, two memories had
pins that the detailed router could not reach. Signals use M1 to M7, and M8 and M9 carry power
only.

Macros
------

Every macro has all its signal pins on one long side, on M4, with the read
data in the lower half of that side in the unrotated view. The macros are
placed flush with a core edge in facing pairs. The left macro of a pair is
mirrored about its vertical axis, so both pin sides face a 14 µm channel
between them and no pin side faces another macro's body. Pairs stand 4 µm
apart back to back.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Macro
     - Size (µm)
     - Area (µm²)
     - Facing pair width (µm)
   * - fakeram7_256x32
     - 8.36 × 42
     - 351.12
     - 8.36 × 2 + 14 = 30.72
   * - fakeram_256x128
     - 16.72 × 84
     - 1,404.48
     - 16.72 × 2 + 14 = 47.44

- West: the staging pairs S0 and S1 flush with the north edge, S2 and S3 flush
  with the south edge, and the input stage between them next to the west
  pins.
- Middle: the weight memories flush with the north edge in facing pairs. A
  pair's channel holds only the two lanes' memory input registers, read-data
  and tap registers and tap selects, beside the read pins. The multipliers,
  lane pilot registers and lane sum sit in the band below the memories, and a
  pair sum is formed below each pair. At seven lanes the last memory stands
  alone with its pins facing west.
- East: the end of the lane sum, the equalizer, the reciprocal and LLR
  scaling, then the output registers at the east pins. The noise tables stand
  in two facing pairs flush with the south edge, and the ring node in the
  north-east corner under the ring pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Ports
     - Edge
     - Layer
     - Count
   * - ``in_*``
     - West, between the staging pairs
     - M4
     - 40
   * - ``out_*``
     - East
     - M4
     - 52
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - North, east end
     - M5
     - 20
   * - ``clk``, ``rst_n``
     - South, middle
     - M5
     - 2
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - South
     - M5
     - 34

Size of the outline
-------------------

The macros take 11,236 µm² at six lanes (6 × 1,404.48 + 8 × 351.12), 12,640
µm² at seven and 14,045 µm² at eight. The standard cells are planned at 8,000
to 10,000 µm² after scan and repair at six lanes and about 1,000 µm² more at
eight. At 52% the core area is A = (cells + macros)/0.52, and an outline twice
as wide as tall is √(2A) by √(A/2).

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Lanes
     - Cells + macros (µm²)
     - Core area (µm²)
     - Width × height (µm)
   * - 6
     - 19,236 to 21,236
     - 36,992 to 40,838
     - 272 to 286 × 136 to 143
   * - 8
     - 23,045 to 25,045
     - 44,317 to 48,163
     - 298 to 310 × 149 to 155

At six lanes the weight row is 3 × 47.44 + 2 × 4 = 150.3 µm wide, and at eight
lanes 4 × 47.44 + 3 × 4 = 201.8 µm. At eight lanes the west column (30.7 µm),
the weight row (201.8 µm) and the east column with the two noise pairs side by
side (at least 61.4 µm plus 4 µm) take 298 µm of a width of 298 to 310 µm. The
floorplan is therefore drawn for the chosen lane count, with every channel in
the width budget, before the outline is fixed. At six lanes the weight row is
84 µm tall and leaves a band of 52 to 59 µm below it for the lanes.

Clock tree
==========

``clk`` enters at the middle of the south edge and is built with LVT buffers.
The tree reaches ``LANES`` + 8 macro clock pins (14 at six lanes) and every
core flip-flop, partly through ``LANES`` + 2 clock gates, one per lane, one for
the lane sum and equalizer and one for the pilot capture registers. The ring
node has one more gate on ``ring_clk``. Synthesis infers no other gates, and
every gate's test enable is driven by ``scan_en``.

Before the tree is built, the flow splits each gate into local copies that
clock at most 128 registers each (36 gate instances at six lanes), because a
single gate's branch across its unit arrived about 567 ps late. The copies
share the gate's enable and test enable, and the sign-off equivalence check
proves them against the RTL's gate.

The kit's memory views give the access time and the input checks from the
clock pin and carry no internal clock path, and they are typical only (0.7 V,
25 °C). The latches inside a memory are clocked later than its pin, so each
memory type is given an estimated internal clock delay, and the tree clocks
its pin early by that amount. The estimate is built from the macro's size,
its clock pin load and the kit's buffer and wire delays, and
``make memory-clock-delay`` writes it to ``flow/memory_clock_delay.tcl``:

* The 25 fF pin load is taken as an M4 spine along the pin edge, the macro's
  height long, with the local clock buffers spread along it. The pin's
  arrival already counts that load, so the estimate adds the spine's wire
  delay (Elmore, load spread evenly, 20.3 Ω and 0.189 fF per µm of M4).
* One local buffer stage follows, a BUFx12 for every 16 latches as at the
  block's own leaves, driving 16 DHLx1 clock pins and a wire across the
  macro's width.

.. list-table:: Memory clock pins
   :header-rows: 1
   :widths: 22 12 12 12 14 14 14

   * - Macro
     - Size (µm)
     - Pin load
     - Spine delay
     - Internal delay, slow
     - Typical
     - Fast
   * - fakeram_256x128
     - 16.72 × 84.0
     - 25 fF
     - 21.3 ps
     - 64.3 ps
     - 54.7 ps
     - 48.2 ps
   * - fakeram7_256x32
     - 8.36 × 42.0
     - 25 fF
     - 10.7 ps
     - 52.7 ps
     - 43.4 ps
     - 37.0 ps

Each memory clock pin is taken off the tool's macro tree. Once the register
tree is built, each pin gets its own BUFx12, placed beside the driver of the
free ``clk`` net whose arrival plus the buffer's stage best meets the
registers' mean arrival less the memory's slow-corner internal delay. The
upper net then takes only a short stub, and the buffer drives the long wire to
the pin. A second pass corrects each choice by the stage delay measured in the
first. The clock report adds each memory's internal delay to its pin's arrival
at every corner, and skew and insertion delay are held with it included.

The timing analysis still times each memory from its pin with the kit's arcs,
so the early pin gives the read paths more setup slack and the paths into a
memory less, and eases the memories' 50 ps input hold. Every figure at a
memory clock pin rests on the typical-only views and on the internal delay
estimate, and is itself an estimate.

Two steps follow the tool's tree, before timing repair. First, every
buffer-driven clock net whose slowest input pin is over a target at the slow
corner on placement estimates (58 ps where the net feeds registers, clock
gates or memories, 75 ps where it feeds only buffers) is split in two by
location behind a copy of its driver, or, with a single load, gets a driver one
size larger. On the freeze layout a few upper nets spread over up to 90 µm had
left the typical-corner clock-pin slew over its limit and set the latest
arrivals. Second, a delay buffer, or a tree buffer that drives a single buffer,
ahead of a late branch is taken out where that neither delays the latest
arrival nor widens the skew; buffers on a clock port's net stay, since the
port's weak driver then took the long wire. The tool balances the register
tree against the gated tree with delay buffers, and with the gates split into
local copies it had left the register tree the later of the two.

The targets at the slow corner are a skew of at most 80 ps with the memory
clock pins included and their internal delay modelled, and an insertion delay
of at most 350 ps. They are held to the project's clock report (``make
clock-report``), which counts, in the functional mode at the slow corner on
the flow's extracted parasitics, the late arrival of ``clk`` at every register
clock pin and at every memory clock pin plus its internal delay. ``ring_clk``
is reported beside it.

The sign-off run gives a ``clock_skew_ns`` figure that counts differently. It
takes the arrivals at register clock pins only, memories left out, on its own
extraction, for each mode and corner, and reports the widest spread of any
clock. That is the shift mode at the slow corner, where one scan clock drives
both the core and ring trees, so the figure includes the distance between the
two trees (114 ps on the final4 layout, against 57.4 ps for ``clk`` in the
project's report). That spread does not limit shift, because every chain
passes between clock groups through a lockup latch, and hold in the shift mode
is checked in full by the sign-off timing. The specification's skew target is
therefore held to the project's figure.

Hold buffers are budgeted at every memory input, at most five BUFx2 each. At
six lanes there are 6 × 138 + 8 × 42 = 1,164 memory inputs, so the budget is
1,164 × 5 × 0.0729 µm² = 424 µm², about 5% of the standard-cell area, and the
channels leave room for them. Together with the shift-mode hold repair this
must stay under 10% of the standard-cell area.

``ring_clk`` enters at the east end of the north edge and drives a small tree
for the ring node and the ring side of the bridge in the north-east corner.

Scan
====

Every flip-flop is a scan flip-flop. Synthesis maps to DFFHQN cells, and the
flow swaps them for SDFH cells after the floorplan and stitches 16 chains
after global placement. Chain lengths are within 10% of each other.

The registers are ordered by clock group: the registers behind each clock
gate, the ungated registers of ``clk``, then the ring domain's groups last,
next to the ring node. The ``clk`` groups follow each other from west to east.
Within a group the registers are taken in strips of 32 from west to east, up
one strip and down the next. The sequence is then cut into 16 chains of equal
length. In the shift mode the groups' clocks arrive up to about 110 ps apart,
and chains stitched by location alone ran back and forth between them.

The spare flip-flops' groups, one behind each spare clock gate, are taken out
of that sequence and end chains 0, 1, 3, 5, 7, 9, 11 and 13, from west to
east, each chain taking that many fewer registers from the sequence. A spare
group's lockup latch then feeds only the scan output. Where it fed a functional
register's scan input, sign-off's equivalence check left the spare flip-flop's
next state undecided, even with ``scan_en`` held at 0.

Ordering by group did not lower the shift-mode hold repair: it added 4,154
hold buffers on a trial layout (t1) and 4,126 on final4, against 4,069 on
final2 with 128 fewer registers. On t1's clock-tree database before repair, 1,880 of the 3,621 scan
inputs of registers outside the clock gates had between 15 and 20 ps of hold
slack at the fast corner and only 4 had less (the gated registers were not
timed in that check), so most of those buffers come from the 20 ps shift-mode
hold margin (``SHIFT_HOLD_SLACK_MARGIN``), not from the chain order. That margin stays,
because the final2 layout lost up to 15.7 ps of shift-mode hold slack between
the placement estimates and extraction.

Wherever a chain passes from one clock group into the next it goes through a
lockup latch (an active-low DLLx1 latch on the clock of the register before
it). The latch holds the data through the high phase, so the register that
follows cannot take a new value early, whatever the skew between the two
groups. The groups' arrivals are not known when the chains are stitched, so
every crossing gets a latch, 53 on C0's second layout. No chain and no domain's part of
a chain ends on a synchronizer's first stage. Memories are not scanned.

In the shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
10 ns and the scan ports have 5 ns of delay each way. ``scan_in`` is unused in
the RTL and ``scan_out`` is tied low there, because the flow connects both when
it stitches the chains.

Power grid
==========

The grid has rails on M1 and M2, straps on M5 and M6, sparse straps on M7 and a
mesh on M8 and M9. Macro grids on M5 and M6 reach the memories' M4 power pins.
The block is fed at its M9 pins. Flip-flops and clock buffers are LVT, RVT
fills the rest, and SLVT is used only where repair needs it, at most 25% of the
cells.

Static IR drop is held to 3% per rail, which is 18.9 mV at the slow corner's
0.63 V. The budget is split evenly, 6.3 mV to the M8 and M9 mesh, 6.3 mV
to the M5 to M7 straps and their vias, and 6.3 mV to the rails and their via
stacks. The analysis assumes 1.5 mW for each 256x128 memory and 0.8 mW for
each 256x32, which is 15.4 mW at six lanes and 18.4 mW at eight, and takes the
standard cells' power from the activity of the workload run. The memory
figures are estimates.

ECO E1
======

Release 1.1 (stepping A1) added the revision in ``ID`` and the ``EVENTS``
register as an ECO on the released final4 layout. Its RTL, model, testbench
and interface changes were patches applied to a copy of the release sources.
The patched RTL was synthesized with the flow's settings, and the patch was
found by simulating that netlist and the layout's netlist on the same random
register and port values. It was applied to final4's routed database and
repaired and routed in two rounds, and a last step swapped two clock buffers to
SLVT cells of the same size. Round one routed every signal net again (37,681
nets for 139 new cells). The route of the changed nets alone stopped on
DRT-1231 at scan-enable pins of released cells, and the new wires beside the
kept clock tree took the latest register from 347.6 to 350.0 ps. Release 1.1's
commit (fdc25db) holds those scripts and rebuilds the ECO layout. Stepping B0
keeps only what a metal-only change can use again: the patch tool
(``scripts/eco_apply.sh``), the patch finder (``scripts/eco_netlist_patch.py``)
and the extraction session (``flow/eco1_extract.tcl``).

Stepping B0
===========

Stepping A has no spare cells, so every change of function on it needs new
base layers. B0 is therefore a new base that carries A1's function on A0's
outline, pins and limits, and adds what a metal-only change needs: spare cells,
revision cells and headroom in the clock tree and in hold. This is the one
change after the RTL freeze. The ECO E1 patch is merged into the RTL, model,
testbench and interface document, and ``ID`` bits 15:8 read 0x10 (base B,
revision 0). Later changes (B1 and on) are metal-only ECOs on B0, each with a
configuration and locked limits of its own name and a ``[frozen]`` table that
keeps ``base_layers``.

B0 must drop into release 1.0's place in the chip. Its sign-off configuration
keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` against A0's globally
placed database, which ``make a0-start`` builds from the release 1.0 commit
(ccfc6bc) in a worktree of its own under ``build/a0``. The floorplan sets the
outline and the pin constraints, but ORFS drops ``FOOTPRINT_TCL`` after the
floorplan stage, so the I/O placement step after the first global placement
places the pins again within those constraints. A0's floorplan database
therefore holds pins in other places than A0's layout, and the globally placed
database holds them where the layout has them.

Revision cells
--------------

Each of ``ID`` bits 15:8 is one net from one tie cell instantiated in the RTL
(``jeq_revision``), so the read mux takes a signal and no constant reaches the
logic. The floorplan stage makes the eight cells and nets dont_touch before its
tie fan-out repair, and the scan stitching's sweep of unloaded tie cells skips
dont_touch cells. After that sweep, the opposite tie cell of each bit
(``revision_opposite_N``, output open) is created beside it, and after detailed
placement each pair is set side by side in one row and fixed there. A metal
change of one bit moves that bit's net from one cell of the pair to the other.
The own check ``make revision-check`` fails unless all eight pairs stand side
by side and carry the RTL's bits; it is run on a copy of the layout without
one opposite cell too, where it must fail.

Spare cells
-----------

A spare gate is useful only within reach of the logic that a change touches.
The plan's reach is 15 µm of wire (Manhattan distance) from any point of the
standard-cell rows to a group. On a regular grid of pitch p the farthest point
is p away, so p is about 15 to 17 µm. The rows cover about 22,800 µm² of the
36,014 µm² core, which gives about 22,800 / 16² = 90 to 22,800 / 15² = 100
groups. The flow takes a grid of 16 by 8 points over the core (16.81 by
16.74 µm). A point on a memory moves to the nearest point 3 µm clear of it, if
that is within half a pitch, and otherwise is dropped, and a moved point closer
than half a pitch to another group is dropped too. This leaves 95 groups. On
the placed B0, 97.6% of the row points lie within 15 µm of a group's center,
99% within 16.0 µm, and the farthest point lies 20.1 µm away, in the narrow
row strips between the weight-memory pairs.

Each group holds cells that the flow allows and that a change of this design
uses, after ECO E1's patch:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - register; output QN only
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, QN to Q
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - decode and enables
   * - ``AOI21x1``, ``AOI22x1``, ``AO21x1``, ``OA211x2``, ``XOR2x1`` (LVT)
     - 1 each
     - set and clear terms, mux, compare
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - a repeater on a long new wire
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every spare input low

That is 15 cells and 1.98 µm² a group, so 95 groups add 1,425 cells and
188 µm², 2.3% of the standard-cell area and 0.5 points of utilization. The
spares are LVT like the design's flip-flops, because ECO E1's first layout
missed setup by 62.9 ps on long wires with weaker gates. The groups are added
after global placement and before scan stitching (``flow/spare_cells.tcl``),
not in the RTL, where no test could catch a mutant of them. Names begin with
``spare_NNN_``.

The spare gates are dont_touch, and their outputs stay open. The spare
flip-flops are not, because a dont_touch flip-flop stops the tree builder
(ODB-0370). On B0 and B1 they are clocked from ``clk`` like the ungated
registers, so the tree builder hangs them on the nearest leaf of the ungated
register tree. From C0 on they sit behind their region's closed clock gate
(section Stepping C0), and a change that uses one also opens that gate. Scan
stitching makes them links of the chains, at the chains' ends from C0 on
(section Scan). A change that uses one rewires D
and takes QN, which already drives the next link's SI: QN is inverted, and the
new loads on that net change its shift hold. ``make spare-check`` checks every
group's contents, ties and connections on the layout, measures the reach, and
writes the list of every spare cell with its group, type and place
(``views/b0/spare_cells.csv``) for the ECO engineer.

Headroom for metal-only changes
-------------------------------

A0 met the insertion delay limit by 2.4 ps and shift-mode hold by 3.0 ps. ECO
E1's routes alone added 2.4 ps of insertion, and its clock step, a threshold
swap of two clock buffers, moved the shift-mode reference register and cost
0.5 ps of shift hold. A metal-only change can use neither the swap nor any
other change of base layers, so B0 is built with headroom, as its own targets
beside the limits: insertion delay at most 340 ps at the slow corner with the
spare flip-flops in the tree, and hold at least +5 ps in both modes at every
corner.

On A0 the latest registers came from the depth of the register tree: eight
buffer stages from the port to a register, each 39 to 52 ps at the slow corner
with LVT buffers. B0's tree uses SLVT buffers, in the register tree and in the
memories' clock feeds alike, which took the latest register on the trial's
clock-tree database from 367.1 ps (A0) to 320.9 ps on placement estimates. The
worst shift-mode hold paths on A0 were tester inputs into late registers:
their budgets count from the register nearest the mean clock arrival, so an
input into a register 31 ps later lost those 31 ps. The shift-mode hold repair
now repairs the tester inputs to 10 ps more than its margin.

Metal-only route
----------------

A metal change reroutes only the nets that it names. OpenROAD's router moves
neighbours and clock trunks whatever their wire type, so the route step holds
every other net: in a scratch session from the DEF, each held net becomes a
special net with its shapes as special wires, the changed nets are routed, and
their wiring is spliced into the changed database. B0 is proved for that on
scratch copies: a null change, in which about 300 signal nets spread over the
block lose their wires and are routed again, and a spare trial, which connects
the inputs and outputs of every spare type in several groups, one of them in
the densest area. Each must end with zero violations, every other net's wires
unchanged, and insertion and hold measured again.

Where each check ran
--------------------

A placed database cannot show that equivalence, LVS or the clock report
accept the spares. The scan shift simulation runs on the stitched placed
netlist, the clock report on the clock-tree database of a trial build, and
equivalence and LVS on the first routed B0. The release build runs them all
again on its own layout.

Stepping B1
===========

B1 is the first metal-only change on B0. It adds the counter freeze, a core
register ``FREEZE`` at 0x18, which release 1.3 asks for after the RTL freeze,
and ``ID`` bits 15:8 read 0x11 (base B, revision 1). The change goes into the
RTL, model, testbench and interface document as any change does, so that the
bench, coverage, mutants and equivalence judge it, and into the layout as a
patch on B0's spare cells and wires. 0x18 was unmapped in every earlier
revision, so no earlier driver writes it.

``make signoff`` builds B0's final database from the release 1.2 commit
(37fdfdf) in a worktree of its own under ``build/b0`` (``make b0-start``),
applies and routes the patch there, and signs off variant b1. Its
configuration keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` against B0's final database. Signal routing
ends at M7, so the change leaves M8, M9, V7 and V8 as they are, and the
configuration holds those four layers. The trial layout differs from B0 on
M1 to M7 and V1 to V6 (``make b1-masks``), so a B1 mask set renews those 13
masks; the M1 difference is 0.048 µm² of pin-access shapes.

Patch
-----

The patch is written at the cause. Each counter's count event is gated once
where it enters that counter, and ``EVENTS`` and ``LAST_REFUSED`` keep the raw
event. ``scripts/b1_patch.py`` finds the entry points in B0's netlist: from
each event's source net it follows buffers and inverters to the first pins
whose fan-out reaches only that counter's flip-flops, and it stops if a gate
serves the counter and other registers alike. Five counters take their event
from a flip-flop's QN, and the refused-write event comes from the one net that
reaches exactly that counter, ``EVENTS`` bit 4 and ``LAST_REFUSED``. That gives
17 entry pins. A patch finder that rebuilt each changed register's cone would
have given all 96 counter D pins a new select, about four selects a group and
24 groups.

The register itself takes its decode of 0x18 from the address flip-flops' QN
and two existing terms (decode and not stale, address bits 1:0 zero), one
spare flip-flop, and the write and keep terms in front of its D. Read-back,
status and write accept are patched at the response registers: a register
access to 0x18 now answers 0x01 in place of 0x04 (status bits 0 and 2) and
returns the freeze bit in read data bit 0. The read data's D logic is on B0's
critical path, and it ends in an inverter, so a NAND2 of the inverter's input
and the new term takes the inverter's place rather than adding a gate behind
it.

Every gate is mapped onto the spare masters and bound to the nearest free
spare of its master to its loads, gates that feed a register first. The
freeze flip-flop is a spare ``SDFHx1`` near the counters. Its SI, SE and clock
stay, and its QN keeps its scan link and takes the new loads. Its synchronous
reset comes from the leaf of the core reset buffer tree nearest the counters,
through an AO21, never from the tree's root after the reset synchronizer,
where B0's worst setup path starts. The binding list ``flow/b1_binding.csv``
is generated from B0's layout by the same script and committed, and
``make b1-patch`` fails if a new run of the script gives another list.

Revision bit 8 moves by the same edit list from its tie-low cell to the
tie-high cell beside it (``revision_opposite_0``). The patch finder is not
used for it, since it would copy a new tie cell.

Route
-----

The route runs in one OpenROAD session on a copy of B0's final database:
``global_route -start_incremental``, the edits, the changed nets' wires
destroyed, ``global_route -end_incremental`` and ``detailed_route``. Every
other wire stays an ordinary wire, so the router applies its corner-spacing
and end-of-line rules against it and may move neighbours to clear the changed
nets. Clock nets are ordinary wires too, so they may move, and the clock
report and both modes' hold are read again after the route. On DRT-1231 (a
pin without access) the route destroys the wires of the nets at that pin's
cell too and runs again, up to four times, and records the pins.

The size of the change is bounded by a goal on ``nets_rerouted`` of five
times the 59 nets that the patch names, 295, set in the configuration from
the patch before the route. ``make b1-patch`` fails if the goal and the patch
disagree.

B0's held-wire route step (``flow/metal*.tcl``) stays in the repository as
a tried method with its record. No target of the B1 flow uses it.

Timing
------

A metal-only change cannot swap a cell, so setup and hold are closed with
spare buffers and inverter pairs as delay and with the route. B0's own
headroom targets stay B1's targets, so that B2 is still possible: insertion at
most 340 ps at the slow corner (35.5 ps above B0's 304.5) and hold at least
+5 ps in both modes at every corner (3.9 ps above B0's shift hold of +8.9 ps at
the fast corner). ``make b1-timing`` times the patch's paths at the slow
corner on the edited netlist before the route, with placement estimates.

Stepping C0
===========

C0 is a new base, on every layer, with B1's function, the noise-table access
of the interface's revision table, and ``ID`` bits 15:8 reading 0x20 (base C,
revision 0). It recovers power at full load. Every earlier release took its
power and static IR drop as the average of the whole workload run, whose first
87 of 93 µs are power-on and ring programming with the core idle. C0's limits
take both on the traffic window, from the workload run's FIGURE
``traffic_start_ns`` to its FIGURE ``traffic_end_ns`` (16 full minislots at
the 288-cycle spacing). Its configuration keeps ``ports``, ``pins``,
``pin_order`` and ``outline`` against B0's final database, so C0 drops into
B1's place, and spare cells and revision cells are as on B0.

Power at full load
------------------

B1 takes 93.3 mW on the traffic window at the typical corner, 55.9 mW of it in
the memories. Each memory's view charges 2.75 mW of clock-pin energy at
1.024 GHz whether or not it is enabled, and the analysis adds the
specification's 1.5 mW or 0.8 mW for each memory on top. The target is
therefore set on the standard cells (``power_mw`` less ``macro_power_mw``),
which take 37.40 mW on the window. C0's configuration holds them to at most
33.66 mW, 10% below B1, as the goal ``standard_cell_power_mw``. The static IR
drop of B1 at full load is 1.58% on VDD and 1.52% on VSS, within the 3%.

.. list-table:: Standard cells of B1 on the traffic window
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - mW
     - Cause
   * - combinational logic
     - 15.5
     - MAC lanes, equalizer, reciprocal and lane sum at work
   * - registers
     - 10.8
     - 3.3 mW in the weight fetch's 2,448 flip-flops, which take every edge
       of the ungated clock and load rarely
   * - clock tree
     - 10.3
     - 3.2 mW of the leaf buffers drive those flip-flops and the 190 spare
       flip-flops
   * - hold buffers
     - 0.50
     - 5,967 BUFx2, mostly idle
   * - spare cells
     - 0.25
     - clock pins of the 190 spare flip-flops

Fixes and their expected savings
--------------------------------

A register that loads rarely is a multiplexer in front of a plain flip-flop,
since the kit has no enable flip-flop, so it takes every clock edge. The fixes
put such registers behind a clock gate whose enable is their own load enable,
so a gate stuck open or closed changes the outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Registers
     - Gate enable
     - Flip-flops
     - Expected saving
   * - ``first_word[set].value`` of each lane
     - ``first_load[set]``, the write of the set's word 0 decoded a cycle
       ahead into a flip-flop (one gate per set and lane)
     - 960
     - 1.2 mW registers, 1.1 mW tree
   * - ``read_word`` of each lane
     - ``read_pending``
     - 768
     - 0.9 mW registers, 0.7 mW tree
   * - ``tap_word`` of each lane
     - ``datapath_ready``
     - 720
     - 0.8 mW registers, 0.7 mW tree
   * - spare flip-flops
     - a flip-flop with its D on a tie-high cell, one for each region, and
       ``scan_en``
     - 190
     - 0.25 mW registers, 0.4 mW tree

The read and tap words load once every six cycles at full load, so their
gates remove about five sixths of their clock power. The tree's part is the
leaf buffers' power shared out over their sinks on B1. The expected saving is
about 6 mW, 16% of B1's standard cells, against the 10% target.

Each gate feeds from ``clk``, so every register sits behind one gate level.
The three weight-fetch words have no reset, so their gates leave the reset
out of their enables, which keeps the new enables off the core reset net that
sets B1's worst setup path. Each new enable comes from a flip-flop, whose
clock arrives 100 to 160 ps after the gate's.

The spare flip-flops sit behind eight gates, one for each region of 4 by 4
spare-grid points (about 67 by 67 µm). Each gate's test enable is
``scan_en``, so the spares shift in scan mode. Its enable is the output of a
flip-flop of its own on the ungated clock, whose D sits on a tie-high cell, so
the gate stays closed in function. A tie cell straight on the enable would
stop the spares' clock in the timer as well, and leave their pins and the
chain links after them unconstrained (199 endpoints and a scan input on the
first placement).
A tie-low cell sits beside each tie-high cell. A metal-only change that uses a
spare flip-flop opens its region's gate by moving the enable flip-flop's D
from the tie-high to that tie-low cell, and the gate opens one cycle later.
Each region's flip-flops hang on a local tree below their gate, so a used
spare sees local skew. ``make spare-check`` holds every spare flip-flop behind
its region's gate, the enable flip-flop's D on its tie-high cell unless a
binding list moves it, and the gate's test enable on ``scan_en``.

Left as they are:

- The lane pilot registers (288 flip-flops, 0.33 mW) already run on the lane
  gate, and their load enable is the scheduler's combinational take of a
  minislot. A gate of their own would need an enable a cycle ahead.
- The bridge's words (384 flip-flops, 0.50 mW) load on enables combined from
  the request synchronizer, so no flip-flop gives them a cycle ahead.
- Operand isolation in the MAC lanes and the equalizer: they compute on every
  valid element at full load, so few operand changes are unused.
- Hold buffers take 0.50 mW (1.3%), so they are left as they are, and the
  kit's delay cells stay on the flow's don't-use list.
- No gate is put on a memory's clock. The views' clock energy would show a
  saving that comes from the view, not from the design.

Main sizes and margins
======================

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Item
     - Planned value
     - Limit
     - Margin
   * - Throughput at six lanes
     - 512 M elements/s
     - 384 M/s needed
     - 33%
   * - Latency at six, seven, eight lanes
     - 305, 264, 233 cycles
     - 310, 268, 238
     - 5, 4, 5 cycles
   * - Estimation of a full minislot at six lanes
     - 288 cycles
     - 288-cycle spacing
     - none, busy every cycle
   * - Reciprocal relative error
     - 8.83 · 10⁻⁵
     - 2⁻¹³
     - 28%
   * - Bridge response ahead of its slot
     - held in cycle b+6
     - cycle b+10, for the slot at b+9
     - 4 ring cycles
   * - Bridge idle ahead of the next access
     - cycle b+9
     - b+13 at the least spacing
     - 4 ring cycles
   * - ``rst_n`` minimum
     - 48 core cycles
     - 45 needed
     - 3 core cycles
   * - Memory read, access derated by 10% (estimate)
     - 240 ps
     - first half cycle, 488 ps
     - 248 ps for wire and select
   * - Hold buffers at memory inputs
     - at most 424 µm²
     - 10% of cell area
     - about 5%
   * - Core outline at six lanes
     - 268.92 × 133.92 µm
     - 52% utilization at placement
     - fixed at RTL freeze
   * - Width used at eight lanes
     - 298 µm
     - 298 to 310 µm
     - 0 to 12 µm
   * - Static IR drop
     - 18.9 mV per rail
     - 3%
     - the whole 3%, since the block is flat
   * - Scan chains
     - 16
     - balanced within 10%
     -
