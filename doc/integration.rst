=======================
Jayapura-EQ integration
=======================

Jayapura-EQ is the per-minislot channel estimator and MMSE equalizer of the
headend upstream OFDMA receiver. The remote-PHY node chip carries two
instances, and each serves four 96 MHz OFDMA channels. An instance takes
minislots from the frame memory on its west edge, sends the equalized symbols
and their LLR scales to the demapper on its east edge and is configured over
the register ring on its north edge. It is one flat ASAP7 hard macro of about
50,000 standard cells and 14 SRAM macros (six fakeram_256x128 and eight
fakeram7_256x32) on a single supply pair, VDD and VSS.

You instantiate the macro ``jayapura_eq`` once for each instance. It has no
parameters, and the layout is built at six lanes. The RTL top level and the
netlist have the same name and ports. What each port does, the core registers
and the ring packets are given in the Jayapura-EQ interface document. This
document gives what you need to place, connect, time and test the two
instances.

Revisions
=========

Four revisions of the block are released, and a fifth is in progress.
Software tells them apart by ``ID`` bits 15:8, whose high nibble is the base
stepping and whose low nibble is the revision on that base.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Stepping
     - ``ID``
     - Release
     - Layout
   * - A0
     - 0x4A4500LL
     - 1.0
     - final4, commit ccfc6bc; 0x17 is refused with 0x04
   * - A1
     - 0x4A4501LL
     - 1.1
     - final4 after ECO E1 (the ``EVENTS`` register), commit fdc25db
   * - B0
     - 0x4A4510LL
     - 1.2
     - a new base with A1's function, spare cells and revision cells
   * - B1
     - 0x4A4511LL
     - 1.3
     - B0 after a metal-only change: the ``FREEZE`` register at 0x18, which
       B0 and every earlier revision refuse with 0x04
   * - C0
     - 0x4A4520LL
     - not released
     - a new base with B1's function, the noise-table access of the
       interface's revision table and lower power at full load, with B0's
       ports, pins and outline

B0 drops into release 1.0's place: its die, core, ports and every pin's layer,
shape and place are those of A0, and its sign-off run checks them against A0's
globally placed database. Its abstract has the same outline and pins as A0's.
The clock tree, the placement and the port timing are new, so take B0's timing
models and clock reports, not A0's.

B1 drops into B0's place. It is a metal-only change: the same cells in the
same places, the same fill, ports, pins, outline and clock tree, and the same
M8, M9, V7 and V8, all checked by its sign-off run against B0's final
database. Its routing on M1 to M7 differs along 195 nets, so its timing
models, parasitics and clock reports are its own. For software, B1 adds
``FREEZE`` at 0x18 (the interface document) and reads 0x11 in ``ID`` bits
15:8. Each release's views rebuild from its commit with the command that the
README gives; the repository at B1 keeps B1's abstract, timing models and
spare list in ``views/b1/``, and the rest of this document describes B1,
which differs from B0 only where it says so.

Spare cells and metal-only revisions
------------------------------------

Later revisions of B0 (B1 and on) are metal-only changes. For them, B0 carries
95 groups of spare cells on a grid of about 16.8 by 16.7 µm over the
standard-cell rows, and 97.6% of the rows lie within 15 µm of a group. Each
group holds two scan flip-flops (``SDFHx1``), two ``INVx2``, two ``NAND2x1``,
two ``NOR2x1``, one each of ``AOI21x1``, ``AOI22x1``, ``AO21x1``, ``OA211x2``,
``XOR2x1`` and ``BUFx4`` (all LVT) and one ``TIELOx1`` that holds every spare
input low. ``views/b1/spare_cells.csv`` lists every spare cell with its group,
kind, cell and place, the pins over which B0 routed another net, and, for the
29 spares that B1 uses, the patch gate and its connections.

To use a spare gate, you cut its input from the group's tie net, connect the
inputs and the output to the nets of the change, and route those nets with
the router's incremental mode on the routed database, as B1 does
(``flow/b1_route.tcl``). The router may move neighbouring wires, so time the
result again. The spare gates are dont_touch, so the flow's
repairs leave them. A spare flip-flop is already clocked from a leaf of the
ungated register tree and sits in a scan chain, with D tied low. A change that
uses one rewires D and takes QN, which is inverted and already drives the next
link's SI, so allow for the inversion and for the new load on that net's shift
hold.

On C0, which main builds and which is not released yet, the spare
flip-flops of each region of 4 by 4 grid points sit behind a clock gate
(``spare_gate_N``) that is closed in function and open in scan shift. Its
enable comes from the flip-flop ``spare_gate_N_enable``, whose D sits on the
tie-high cell ``spare_gate_N_tiehi``. A change that uses a spare flip-flop
moves that D onto the tie-low cell ``spare_gate_N_tielo`` beside it, so the
gate opens one cycle later, and lists the move in its binding list.

The eight revision cells that drive ``ID`` bits 15:8 stand in pairs with the
opposite tie cell of each bit (``revision_opposite_N``). A revision moves a
bit's net from its cell to the opposite cell beside it, so a metal change can
set the low nibble to the change's number.

Views
=====

``make handoff`` builds the views from the final layout into
``build/handoff/``. The folder's ``README.txt`` names the layout they come
from, and the repository keeps copies of the abstract, the three timing
models and the spare list in ``views/b1/``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``build/handoff/jayapura_eq.lef``
     - Abstract: outline, signal pins, VDD and VSS pins on M8 and M9,
       obstructions
   * - ``build/handoff/jayapura_eq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of the functional mode, one per corner
   * - ``build/handoff/jayapura_eq.v``
     - Flat netlist with fill, decap and tap cells, as in the GDS
   * - ``build/handoff/jayapura_eq_nofill.v``
     - Flat netlist without the physical-only cells, for simulation and
       timing
   * - ``build/handoff/jayapura_eq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the routed layout
   * - ``build/handoff/jayapura_eq_func_slow.sdc`` and the rest of
       ``_{func,shift}_{slow,typ,fast}.sdc``
     - Constraints of each mode at each corner with their values as numbers,
       reading no other file
   * - ``build/handoff/jayapura_eq.gds``
     - Filled layout, as signed off
   * - ``build/handoff/spare_cells.csv``
     - Every spare cell with its group, kind, cell and place
   * - ``build/handoff/clock_report/``
     - Insertion delay at each memory clock pin and sink group, for each
       mode and corner
   * - ``build/handoff/liberty_comparison.txt``
     - The timing models against flat timing of the same ports

.. list-table:: Corners
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Cell library
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 °C
   * - typ
     - TT
     - 0.70 V
     - 25 °C
   * - fast
     - FF
     - 0.77 V
     - 0 °C

The memories have typical views only (0.70 V, 25 °C), and all three corners
use them. Setup is signed off at the slow corner and hold at the slow and fast
corners.

To simulate the netlist you need the kit's cell models and a model of each
memory. The kit's behavioural memory model ORs written data into the old word,
so use one that replaces the word on a write, or rewritten weight words and
reused staging banks will read wrong (the Jayapura-EQ specification, section
Memories).

Outline and pins
================

The outline is 273.24 × 138.24 µm with its origin at the lower-left corner.
The core is 268.92 × 133.92 µm inside a 2.16 µm ring. The 148 signal pins
stand in one group per edge, with the groups and layers below. Within a group
the pins are packed at 0.096 µm, every second track, and each pin is a
0.024 × 0.084 µm shape on the outline.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 10 8 44 8 30

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Pins
     - Span along the edge (µm)
   * - West
     - M4
     - ``in_valid``, ``in_first``, ``in_last``, ``in_pilot``,
       ``in_channel``, ``in_minislot``, ``in_wset``, ``in_i``, ``in_q``,
       from south to north
     - 40
     - about 67.1 to 70.9 from the south corner
   * - East
     - M4
     - ``out_valid``, ``out_tag``, ``out_scale``, ``out_i``, ``out_q``, from
       south to north
     - 52
     - about 67.4 to 72.3 from the south corner
   * - North
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``, from west to east
     - 20
     - about 234.7 to 236.6 from the west corner, 37 µm short of the
       north-east corner
   * - South
     - M5
     - ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``test_mode``,
       ``scan_out``, from west to east
     - 36
     - about 136.2 to 139.6 from the west corner, at the middle

Within each group the bits of a bus follow the bus order, bit 0 at the south
or west end. The spans are those of the final3 layout's abstract
(``views/b1/jayapura_eq.lef``), which gives the exact coordinates.

Supplies
--------

The block is fed at its M9 pins. The M8 straps under them are listed as pins
of the same nets.

.. list-table:: Supply pins (µm from the origin, k counting from 0)
   :header-rows: 1
   :widths: 10 18 10 10 26 26

   * - Net
     - Layer
     - Straps
     - Width
     - Centres
     - Extent
   * - VSS
     - M9, vertical
     - 12
     - 1.6
     - x = 12.96 + 21.6 k
     - y = 2.151 to 136.089
   * - VDD
     - M9, vertical
     - 12
     - 1.6
     - x = 16.56 + 21.6 k
     - y = 2.151 to 136.089
   * - VSS
     - M8, horizontal
     - 6
     - 1.6
     - y = 7.56 + 21.6 k
     - x = 7.288 to 267.032
   * - VDD
     - M8, horizontal
     - 6
     - 1.6
     - y = 11.16 + 21.6 k
     - x = 9.832 to 269.576

Connect VDD and VSS from above, through V9 from the Pad layer onto the M9
straps. The abstract obstructs M1 to M9 over the whole outline and no supply
pin reaches the edge, so the straps cannot be reached from the side.

The sign-off power analysis of the workload run gives 69.2 mW (B1, trial run b1, as B0) for one
instance at the typical corner, most of it the memories' figures from their
typical-only views. The block's static IR drop, from its M9 pins to the cells,
is 1.56% (B1, trial run b1, as B0) of the supply against the specification's 3% per rail. Your
grid's drop to the M9 pins adds to it, so the sum of the two must stay within
the chip's limit.

Placing two instances
=====================

Nothing of the chip may be placed or routed inside the outline on M1 to M9,
which the abstract obstructs together with the threshold-voltage implant
layers. The block's GDS is already filled, so keep the chip's fill out of the
outline as well. The Pad layer over the block is free.

Use the orientation N (as drawn) or FN (mirrored about the vertical axis).
With the kit's track offsets of 0.012 µm on M4 and M5, both keep every signal
pin on its track when the instance's origin lies on a multiple of 0.048 µm,
because the width less the two offsets is exactly 5692 M5 pitches. FS and S
put the west and east M4 pins half a pitch off the track grid, since the
height less the offsets is 2879.5 M4 pitches. A rotation by 90° turns the
block's layers against their preferred directions. The abstract has no
SYMMETRY statement, so give each instance its orientation explicitly.

The pin map favours one row with instance 1 mirrored, so that the two east
edges face each other across a channel:

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Instance
     - Orientation
     - Facing the channel
     - Facing out
   * - 0, west
     - N
     - Its east edge with the ``out_*`` pins. Its ring pins are 37 µm from
       the channel on the north edge.
     - Its west edge with the ``in_*`` pins
   * - 1, east
     - FN
     - Its east edge, now on its west side, with the ``out_*`` pins. Its ring
       pins are 37 µm from the channel on the north edge.
     - Its west edge, now on its east side, with the ``in_*`` pins

Both output buses then leave into the channel toward the demapper, and the
ring link between the instances is about 85 µm long. The ``clk`` pins sit at
the middle of the south edges, symmetric about the channel, so one clock
branch reaches both with equal wire. In FN the M9 straps mirror with the
block, so VDD lies west of VSS in each pair, and straps on the Pad layer cross
both patterns alike.

Leave at least 10 µm between the facing edges. The two output buses are 104
wires and take 5.0 µm of vertical M5 tracks at the 0.048 µm pitch, and the
rest of the channel holds the buffers that each output needs within about
50 µm of wire (see Port budgets). Two instances in the same orientation can
also stand side by side, but then the outputs of one and the inputs of the
other share the channel, and the ring pin groups are about 280 µm apart.

No floorplan with two instances has been built from these views. The
arrangement follows from the abstract.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 16 16

   * - Port
     - Functional mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 976.5625 ps (1.024 GHz)
     - 10 ns, from the shift clock
     - 30 ps, 300 ps in shift
     - 8 ps
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns, from the same shift clock
     - 300 ps
     - 8 ps

Each clock port is the root of its own tree inside the block. The timing
models give each tree's insertion delay on its clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the clock report
gives it at each sink group and memory clock pin. The specification limits
the core tree to 350 ps of insertion delay and 80 ps of skew at the slow
corner, memory clock pins included.

The port budgets count from the block's register clock (see Port budgets), so
the chip registers that talk to an instance must be clocked together with its
registers. Balance your tree so that it reaches the ``clk`` pin earlier than
those registers by the block's insertion delay. Drive the ``clk`` pins of both
instances from one branch and both ``ring_clk`` pins from the one ring clock.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may change at any time at the pin, because each passes a
two-flop synchronizer in its domain. Both clocks must run during either
reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 24 24 52

   * - Reset
     - Length
     - Note
   * - ``rst_n`` alone
     - 48 ``clk`` cycles
     - Includes 4 ring cycles in which the ring node sees the core in reset
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     -
   * - Both
     - Each at its own minimum
     - In any order and overlap

The first cycle in which each domain accepts a transfer after its reset is
given in the Jayapura-EQ specification, section Clocks and resets. The
memories keep their contents through both resets but are not initialized at
power-up. Write the weight sets and noise tables over the ring before the
first minislot, then enable each written set in ``WSET_ENABLE``.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 32 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Resets
   * - Functional
     - 0
     - 0
     - ``clk`` at 1.024 GHz, ``ring_clk`` at 100 MHz, asynchronous
     - Through their synchronizers
   * - Scan shift
     - 1
     - 1
     - Both ports from one 100 MHz source
     - Synchronizers bypassed, driven by the tester

In each mode ``scan_en`` and ``test_mode`` are constants of the constraints,
so no change between the modes is timed. Only these two modes are
constrained.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 10 28 14 24 24

   * - Edge
     - Ports
     - Clock
     - Latest
     - Earliest
   * - West
     - ``in_*``
     - ``clk``
     - input delay 440 ps
     - input delay 0 ps
   * - East
     - ``out_*``
     - ``clk``
     - output delay 390 ps
     - output delay 0 ps
   * - North
     - ``ring_in_*``
     - ``ring_clk``
     - input delay 5 ns
     - input delay 0 ns
   * - North
     - ``ring_out_*``
     - ``ring_clk``
     - output delay 5 ns
     - output delay 0 ns
   * - North, south
     - ``ring_rst_n``, ``rst_n``
     - asynchronous
     -
     -
   * - South
     - ``scan_in``, ``scan_out``, in the shift mode
     - shift clock
     - 5 ns each way
     - 0 ns each way
   * - South
     - ``scan_en``, ``test_mode``
     - constant in each mode
     -
     -

In the shift mode every port has 5 ns of delay each way against the shift
clock. Each delay counts from the clock edge as it arrives at the block's
registers (at the register nearest the mean insertion delay of that clock, at
each corner), not from the clock pin. An input must arrive at the pin at most
440 ps after that edge (5 ns on the ring) and must not change before it. An
output arrives at the pin early enough to leave your path 390 ps (5 ns on the
ring) before the next edge, setup of your register included, and stays stable
until the edge itself. The hold time of your receiving register and the clock
skew between it and the block must therefore come out of your path.

The block was timed with a BUFx2_ASAP7_75t_R driving each input and 10 fF on
each output. Drive each input with a cell at least as strong, placed near the
pin. Keep each output's load at or below 10 fF, which is about 50 µm of M4
(0.189 fF per µm) with a small receiver, so place a buffer or the receiving
register that close to every output pin.

Register ring between the instances
===================================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To
   * - Ring master output
     - Instance 0 ``ring_in_data``, ``ring_in_valid``
   * - Instance 0 ``ring_out_data``, ``ring_out_valid``
     - Instance 1 ``ring_in_data``, ``ring_in_valid``
   * - Instance 1 ``ring_out_data``, ``ring_out_valid``
     - The next node, or back to the ring master
   * - The ring clock
     - ``ring_clk`` of both instances

Each node forwards each byte two ring cycles later and decrements the hop
count in byte 0. The ring master therefore reaches instance 0 with hop count 0
and instance 1 with hop count 1, and a packet for instance 1 passes instance 0
changed only in byte 0. The packets and status codes are given in the
Jayapura-EQ interface document, section Register ring. Each core access is
answered within 9 core cycles of its request, well inside the packet's gap
bytes, so the ring sees the packet timing that document gives.

Connect the link between the instances directly, without logic. Setup has
nearly the whole 10 ns period to spare, and hold is what you check. On A0
(final4; B0's faster clock tree moves these figures, so take B0's from its
timing models) at the fast corner, the earliest ring output leaves instance 0 176 ps after the
edge at its ``ring_clk`` pin, and instance 1 needs its ring inputs held until
83 ps after the edge at its ``ring_clk`` pin. That leaves about 93 ps
for the wire, the skew between the two ``ring_clk`` pins and the 8 ps
of hold uncertainty. These figures are nominal, without derates. Keep the skew
between the two ``ring_clk`` pins well under that, and time the link with the
models, allowing for their early outputs (see What the views leave out).

A ring reset of instance 0 also stops the ring for instance 1 and the nodes
after it. During its reset a node forwards nothing, and afterwards it ignores
bytes until it has sampled ``ring_in_valid`` low, so the packet in flight is
lost.
What each access meets during a reset is given in the Jayapura-EQ interface
document, section Ring access during each reset.

Scan
====

Each instance has 16 scan chains of SDFH scan flip-flops. On B1 they hold
7,273 registers and 10 lockup latches, the same chains as B0's, since B1's
metal change keeps every chain link. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``.

.. list-table:: Scan chains of B1
   :header-rows: 1
   :widths: 20 25 25 30

   * - Chains
     - Registers each
     - Data at ``scan_out``
     - Last register clocked by
   * - 0 to 8
     - 455
     - inverted
     - ``clk``
   * - 9 to 14
     - 454
     - as shifted in
     - ``clk``
   * - 15
     - 454
     - as shifted in
     - ``ring_clk``

Each register passes its data on from QN, so a chain inverts once per
register and a chain of odd length returns its data inverted. The table comes
from the chain list that the flow writes when it stitches the chains, and the
project's scan shift simulation, which traces each chain in the netlist,
gives the same lengths and polarities on B0's clock-tree database.

The chains are stitched by clock group: the registers behind each clock gate,
the ungated registers of ``clk``, and the ring domain last. Wherever a chain
passes into another clock group it goes through a lockup latch, an active-low
DLLx1 on the clock of the register before it, named
``scan_lockup_<chain>_<position>``, where position is the number of registers
ahead of it in the chain. A lockup latch adds no shift cycle, so the lengths
above are the shift lengths.

C0 has its own chains, 7,319 registers and 53 lockup latches, with each
region's spare flip-flops at the end of one of chains 0, 1, 3, 5, 7, 9, 11
and 13 behind their own lockup latch.

.. list-table:: Scan chains of C0
   :header-rows: 1
   :widths: 20 25 25 30

   * - Chains
     - Registers each
     - Data at ``scan_out``
     - Last register clocked by
   * - 0 to 6
     - 458
     - as shifted in
     - ``clk``
   * - 7 to 14
     - 457
     - inverted
     - ``clk``
   * - 15
     - 457
     - inverted
     - ``ring_clk``

The Jayapura-EQ specification, section Scan, gives the ordering.

To shift, set ``scan_en`` and ``test_mode`` to 1 and drive ``clk`` and
``ring_clk`` from one 100 MHz source. The block times both pins as one clock
with one edge, so bring the shift clock to the two pins of an instance with
matched delay. The scan ports have 5 ns of delay each way. Hold both resets
high while you shift, as the project's shift simulation does.

Each instance brings 16 chains. If you join the chains of the two instances,
each join passes from one instance's tree to the other's, so put a
lockup latch there as the block does between its clock groups.

The memories are neither scanned nor covered by a built-in test. The weight
memories and noise tables can be written and read back over the ring, and the
staging banks cannot be reached.

What the views leave out
========================

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Left out
     - What you do
   * - Abstract
     - Antenna values. ASAP7 has no antenna rules.
     - Nothing in ASAP7
   * - Abstract
     - Free tracks over the block. Every layer from M1 to M9 is obstructed
       over the whole outline.
     - Route around the block
   * - Abstract
     - A SYMMETRY statement
     - Set each instance's orientation
   * - Timing models
     - The shift mode. The models cover the functional mode only.
     - Time the shift mode with the netlist, the SPEF and
       ``jayapura_eq_shift_<corner>.sdc``
   * - Timing models
     - The earliest output delay. The model has one delay per output arc, the
       latest, and the outputs can change up to about 22 ps (slow), 12 ps
       (typ) and 8 ps (fast) earlier (A0, final4; not measured on B0).
     - Take that much off the hold margin at each receiver, or time hold
       flat
   * - Timing models
     - Part of the ring output delay. The models re-evaluate each output
       driver with a lumped load and give the ring outputs up to 5.5 ps
       early.
     - Take that much off the setup margin at the receiver
   * - Timing models
     - OCV derates
     - Apply the chip's own
   * - Timing models
     - Power
     - Use the power figure under Supplies
   * - Stand-alone constraints
     - A form that suits the timing models. Each port delay keeps
       ``-reference_pin`` on one internal register, the one nearest the mean
       clock arrival at the file's corner, as sign-off picks it, so port
       slacks come within 3 ps of the sign-off's. Release 1.3's commit writes
       one file per mode, picked with all three corners loaded.
     - Use them with the netlist and SPEF, not with the models
   * - Parasitics
     - A separate extraction per corner. ASAP7 has one extraction rule set.
     - Nothing, since all three files are the same

Setup and hold of the inputs in the models match flat timing of the ports
exactly. The models were written without a port driver, derates or
uncertainty, from the ideal clock edge at each clock pin.

Estimates
=========

The kit's memory views are typical only, and each memory's internal clock
delay is estimated, so the figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Rests on
   * - Every timing figure at a memory (218 ps access from the clock pin,
       50 ps setup and hold on the inputs)
     - The typical-only views, used at all three corners with a 10% derate
       each way
   * - Memory internal clock delay, 64.3, 54.7 and 48.2 ps for
       fakeram_256x128 and 52.7, 43.4 and 37.0 ps for fakeram7_256x32 at the
       slow, typical and fast corners
     - An estimate from the macro's size, its clock pin load and the kit's
       buffer and wire delays. The flow clocks each memory pin early by it.
   * - Skew and insertion delay with the memory clock pins
     - The clock report, which adds each memory's internal delay to its pin.
       A flat analysis of the netlist times each memory from its pin with the
       kit's arcs and does not see that delay.
   * - Static IR drop
     - 1.5 mW for each fakeram_256x128 and 0.8 mW for each fakeram7_256x32
   * - Power
     - The memories' power from their typical-only views
