Sesia-FCP specification
=======================

Sesia-FCP is the flow-control port of the training-fabric chip, one of 32 on
each die. The fabric is circuit-switched. A chip-wide calendar gives every
time slot to one circuit, and the port must have that circuit's data on the
link when the slot opens. Packets come in from the on-die network as 512-bit
words at 400 MHz and go out to the link MAC as 256-bit flits at 800 MHz, so
both directions carry 204.8 Gb/s.

The block is one flat level, ``sesia_fcp``, built in ASAP7 for 800 MHz with
eight fakeram macros. It is written in SystemVerilog, synthesized in
OpenROAD-flow-scripts, and taken to GDS by the project's own Tcl stages. The
one size parameter is ``CIRCUITS``, accepted from 32 to 96. It sets the
number of per-circuit queues and token buckets and moves the area more than
anything else, but it has no effect on throughput. The RTL default, and the
value the flow builds, is 39. Trial synthesis showed about 850 cells per
circuit, and 39 comes nearest the 50,000 placed cells that the block is
sized for (51,556 were placed).

The ports, registers and every behaviour seen at them are given in the
document Sesia-FCP ports and registers. This document explains how the block
is built to meet them.


Data flow
---------

A word arrives on the west edge on ``clk_half``. The ingress registers it,
adds 64 SEC-DED check bits (Hsiao 72/64 on each of the eight 64-bit lanes),
builds a 34-bit tag (circuit, start, end, valid bytes and the tag's own check
bits) and hands it to ``clk_core``. The queue manager gives the write address
from the circuit's ring, and the buffer writes data, check bits and tag on an
even cycle. The packet stays invisible to the scheduler until its last word
is written, so a packet cut short at the ingress by a reset or a drop never
leaves in part.

The slot tracker follows the chip time base on ``clk_qtr``, predicts the next
slot boundary, and reads the next slot's entry from the active calendar
during the slot before. The scheduler in the pacing unit works LEAD = 5 core
cycles ahead of the link. On odd cycles it issues one buffer read for the
circuit that will own the link five cycles later, if that circuit has a
committed word and enough tokens. The egress corrects single-bit errors,
flags double-bit errors, splits the word into one or two flits and registers
them onto the east edge. The entry is freed at the issue and becomes a
pending credit, which the backlog unit returns to the sender on the west
edge.

As an example, take circuit 5 with a 3-word packet of 150 bytes. The three
words cross the west edge on three ``clk_half`` edges. The third carries
``noc_eop`` and ``noc_bytes`` = 21, so its single-flit flag is set. When slot
s of circuit 5 opens at core edge b, the words leave as flits at b+2 to b+5
(two words of two flits) and b+6 (one flit with 22 valid bytes). Each issue
frees an entry, and three credits go back for circuit 5.

Rings and the packet limit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software may give a circuit any ring from 1 to 256 words, so all 39 circuits
can be configured together (6 words each fill 234 of the 256 entries). A ring
must still hold a whole packet, because a packet is read only after its last
word is written. We therefore limit each circuit's packets to the smaller of
``CONFIG.max_packet`` and its ring size, and the queue manager drops a longer
packet as over-long. On a ring no longer than max_packet the over-long word is
the one that fills the ring without ending the packet, since the sender has
no credit for a further word. The exact rule and the round-trip guideline for
rings that must refill at line rate are given in Sesia-FCP ports and
registers, section Ring sizing.

The limit of each arriving word's circuit is formed in the ingress, in the
same core cycle as the check bits, from the ring size of the word's circuit
and max_packet. It travels to the queue manager in the handoff register with
the word (``word_limit`` and ``word_limit_on``). The over-long test then
compares the open packet's word count with a register, as it did with
max_packet, so the queue manager's state read, whose paths from
``u_backlog/walk_valid`` are the worst in the block, gets no deeper.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Clock
     - Work
   * - ``fcp_ingress``
     - clk_half, clk_core
     - input registers, ``noc_ready``, ECC encode, tag, handoff to the core
   * - ``fcp_queue_manager``
     - clk_core
     - head, tail, committed tail, open flag and length per circuit in
       flops, single-flit flags, write and read addresses, occupancy
   * - ``fcp_packet_buffer``
     - clk_core
     - the six buffer macros, with their address and data registers in the
       channel between them
   * - ``fcp_slot_tracker``
     - clk_qtr, clk_core
     - time base lock, slot and epoch, boundary prediction, calendar
       lookahead, swap
   * - ``fcp_calendar``
     - clk_core
     - the two calendar macros, shadow written by AXI, active read by the
       tracker
   * - ``fcp_pacing``
     - clk_core
     - token buckets, refill, the charge loop, the read scheduler and close
       issues
   * - ``fcp_backlog``
     - clk_core, clk_half
     - pending credits per circuit, re-advertise walk, choice of the next
       return (circuits with 8 or more pending first, round robin), credit
       output
   * - ``fcp_egress``
     - clk_core
     - read data, syndrome and correction, gearbox, ``mac_`` output
       registers, cut-packet flags and the close flit
   * - ``fcp_regs``
     - clk_half, clk_core
     - AXI4-Lite slave, register file, configuration store, counters,
       error injection
   * - ``fcp_clock_gen``
     - clk_core root
     - test mux, sync register, dividers, divided clock muxes, even and odd
       phase

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``fcp_sram_256x128``, ``fcp_sram_256x64``, ``fcp_sram_256x34``,
``fcp_sram_256x32``, ``fcp_clock_gate``, ``fcp_clock_mux``, ``fcp_sync`` and
``fcp_reset_sync``).

Per-circuit state
~~~~~~~~~~~~~~~~~

Per-circuit state is kept in flops, which is why ``CIRCUITS`` moves the area
most. Each ring pointer carries a lap bit, so that a full ring can be told
from an empty one.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - State
     - Bits per circuit
     - Bits at 39 circuits
   * - ring base and size
     - 17
     - 663
   * - head, tail and committed tail, each with a lap bit
     - 27
     - 1,053
   * - open flag and packet length
     - 8
     - 312
   * - occupied entries
     - 9
     - 351
   * - rate and burst
     - 16
     - 624
   * - tokens
     - 8
     - 312
   * - pending credits
     - 9
     - 351
   * - open, broken and close-owed flags of the egress
     - 3
     - 117
   * - total
     - 97
     - 3,783

With 256 single-flit flags, about 3,200 datapath registers (input, handoff,
write, read data, syndrome and output stages of a 610-bit word with check
bits and tag) and the AXI, tracker and counter logic, the block holds about
8,700 flops. The ``CIRCUITS``-to-1 read muxes of the queue manager, pacing and
backlog and the ECC trees make up most of the rest of the cells. Synthesis at
39 circuits gives 51,579 cells with 6,807 um2 of cell area.


Pipeline and cycle budgets
--------------------------

Edges below are ``clk_core`` rising edges. A ``clk_half`` edge is an even
edge, and the cycle that starts there is even.

Ingress to buffer
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - h
     - input register loaded on ``clk_half`` (the pin path has 2.5 - 1.1 =
       1.4 ns, less 75 ps of uncertainty, so no logic sits before it)
   * - h+1
     - ECC encode and tag in one core cycle, core handoff register
   * - h+2
     - write address, data and tag registers in the channel, committed tail
       moved on an end word
   * - h+3
     - the macros take the write at the end of the even cycle

The path from the input register to the handoff register crosses from
``clk_half`` to ``clk_core`` in one core period. An encoder lane is an XOR tree
of about 30 inputs, five levels deep, which fits easily.

Read issue to the ``mac_`` pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - b-5 to b-3
     - head word, single-flit flag and tokens of the slot circuit looked up,
       charge loop in the even cycle before the issue
   * - b-3
     - read address register loaded (the issue, an odd edge)
   * - b-2
     - macros clocked, data out about 240 ps later (estimate)
   * - b-1
     - read data register in the channel
   * - b
     - syndrome register
   * - b+1
     - corrected flit register, gearbox
   * - b+2
     - ``mac_`` output register, first flit on the pins

Slot latency
~~~~~~~~~~~~

Slot boundaries fall on even edges and reads issue on odd ones, so a first
flit can leave at b+0 or b+2 but never at b+1. We chose b+2, which gives the
tracker two more cycles than b+0 to hand over the slot circuit. The limit is
12, and the testbench measures 2 in the sustained workload. The rule has one
exception. A slot that starts while the rest of a cut packet is still being
read and discarded (section Cut packets) sends its first flit only after
those reads, so neither b+2 nor the limit applies to it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Built
     - Allowed
   * - calendar entry read and checked, strobe at the scheduler
     - b-4L to b-8
     - during the slot before
   * - lookup and charge
     - b-5 to b-3
     -
   * - read pipeline (address, macro, data register)
     - 3 cycles
     -
   * - syndrome, correction, gearbox, output register
     - 3 cycles
     -
   * - first flit on the pins after the boundary
     - 2 cycles
     - 12 cycles

The last issue for a slot is at b'-5, where b' is the next boundary. A
two-flit word issued there leaves its second flit at b'+1, so the slot ends
cleanly and the next slot starts at b'+2.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 42 15 15

   * - Macro
     - Count
     - Holds
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - 4
     - word bits [128i+127:128i] in bank i
     - 16.72 x 84
     - 4 x 1,404.48
   * - fakeram_256x64
     - 1
     - check bits, 8 per lane, [8l+7:8l] for lane l
     - 16.72 x 42
     - 702.24
   * - fakeram7_256x34
     - 1
     - tag: circuit, start, end, valid bytes, 6 check bits
     - 8.93 x 42
     - 375.06
   * - fakeram7_256x32
     - 2
     - calendars A and B, an entry (valid, circuit) with its check bits
     - 8.36 x 42
     - 2 x 351.12
   * - total
     - 8
     -
     -
     - 7,397.46

The six buffer macros are single-ported. A write is presented during an even
cycle and a read during an odd one, one word each, which is exactly the line
rate both ways (one word per ``clk_half`` cycle in, one flit per core cycle
out). All six share one address per cycle, so the data, check bits and tag of
a word always sit at the same entry. The calendars are not split this way,
because AXI writes the shadow macro and the tracker reads the active one.

The read data appears 218 ps after the clock edge in the typical view. We
derate it by 10% to about 240 ps at SS, and every macro input needs about
50 ps of hold. Both figures rest on the fakeram abstract views and
typical-only models, so they are estimates until the macros have real
timing models.


Charge loop
-----------

The pacing update must close in one core cycle, because tokens are charged
per flit and a circuit can send on consecutive issues. The slot circuit's
token count is read through a ``CIRCUITS``-to-1 mux, compared with the word's
flit count, decremented, merged with the round-robin refill when it meets
the same circuit, clamped to the burst and written back. In the RTL both the
slot and the refill reads are AND-OR trees on one-hot selects, and every
candidate result (charge of 0, 1 or 2, with or without the refill) is formed
in parallel, so the charge, the latest signal, only picks one at the end.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part (SS)
     - ps
   * - clock to output of the token register
     - 65
   * - ``CIRCUITS``-to-1 mux
     - 200
   * - compare, decrement, refill add and burst clamp
     - 300 to 450
   * - write-back to ``CIRCUITS`` registers (enable fan-out and data)
     - 120
   * - setup, 35 ps uncertainty and 5% OCV
     - 100
   * - total
     - 785 to 935

We budget 950 ps of the 1.25 ns cycle, which leaves 300 ps for the wires of
the placed loop. If placed timing at SS misses the budget, the slot circuit's
count moves into a working register at the start of its slot, and the loop
then runs on that register alone. The figures are estimates for LVT cells
at SS before placement, made at 64 circuits, so the mux and write-back
figures are upper bounds at 39.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 16 16 16

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Insertion limit
     - Planned insertion
   * - ``clk_core``
     - port, through the test mux
     - 1.25 ns
     - 35 / 10 ps
     - 350 ps
     - 330 ps
   * - ``clk_half``
     - divide-by-2, clock mux
     - 2.5 ns
     - 75 / 10 ps
     - 420 ps
     - 330 ps
   * - ``clk_qtr``
     - divide-by-4, clock mux
     - 5 ns
     - 150 / 10 ps
     - 420 ps
     - 330 ps
   * - ``scan_clk``
     - port, through the test mux
     - 10 ns
     - 150 / 10 ps
     -
     -

The clock pins enter mid-west, next to the clock generator. The test mux
selects ``clk_core`` or ``scan_clk`` and gives the root. The divider flops hang
on the root, and each divided clock leaves its flop through an
``fcp_clock_mux``. In test mode that mux takes the root through a delay of kit
buffers matched to the divider's clock-to-output, so the three trees keep
the same alignment in shift mode. The generated clocks are defined on the
mux outputs. A path between two clocks takes the larger uncertainty of the
pair, and every crossing is timed at the tightest pair of edges, one
``clk_core`` period.

The ``clk_core`` budget at SS is 40 ps for the test mux, 110 ps for the trunk
from the mid-west pin, and 180 ps for the tree
to about 8,700 flops and eight macros. That gives 330 ps against 350 ps.
The divided clocks start a flop and a mux later, about 70 ps and 40 ps, so
their trunk and tree get 290 - 110 = 180 ps and arrive at the crossing
registers together with ``clk_core``, also at 330 ps against 420 ps. No delay
is added to ``clk_core``. The trees are planned so that the leaves of all
three meet within 30 ps at every corner, against a limit of 80 ps within a
domain and across every crossing pair, and the crossing registers of each
pair are placed together. Insertion delay and skew are measured by the
project's clock skew script (``make check-clock-skew``, which runs
``scripts/checks/clock_skew.tcl`` at SS and FF in the ``func`` and ``shift``
modes). Its failing case, ``make check-clock-skew-negative``, sets limits
below any real tree's figures.

The sync pulse is registered on the root and sets the divider phase once
after a chip reset. Later pulses are checked and counted when they disagree,
never applied, because moving the phase under traffic would shorten a
divided cycle. The first pulse itself may shorten a divided cycle, and until
it arrives ``clk_half`` may be out of phase with the neighbours, so a port
that opened earlier would capture AXI and ``noc_`` inputs with half the
setup time that STA assumes. The clock generator therefore holds all three
domain resets after a chip reset until ``phase_locked`` has been 1 for 40
core cycles (``reset_hold``, a 6-bit counter on the root). The clock
generator also gives the core a registered even phase signal and a signal
for the first core cycle of each ``clk_qtr`` cycle.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The placement and clock tree stages build the plan above as listed in the
table. Cell names are those of the ASAP7 library.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Part
     - Cells
     - Placement and connection
   * - clock generator
     - root test mux, the two divider flops, the matched delay, the
       ``clk_half`` and ``clk_qtr`` muxes
     - one column, a row each, 2 um inside the west core edge beside the
       ``clk_core`` pin, fixed after global placement
   * - ``clk_core`` trunk
     - ``BUFx12f``
     - beside the root mux, drives the whole ``clk_core`` tree
   * - divider outputs
     - an ``INVx4`` and a ``BUFx4`` for each divider flop
     - the inverter drives only the divider's clock mux, the buffer drives
       the phase logic
   * - root sinks
     - divider flops and matched delay
     - on the root mux output, ahead of the trunk buffer
   * - trees
     - LVT ``BUFx12f``
     - clusters of at most 30 sinks within 45 um, wire parasitics estimated
       on M5, the tree builder's non-default rules kept through routing
   * - configuration clock gates
     - ``ICGx4``
     - in place of the ``ICGx1`` of the ``fcp_clock_gate`` wrapper, each
       moved to the middle of its registers before the trees are built
   * - SRAM clock pins
     - a ``BUFx12f`` for each macro
     - beside the macro's clock pin, driven from the branch that feeds the
       register leaf buffer nearest that pin

The clock generator cells are placed after global placement, not before it,
because the placer's timing-driven buffering stopped on an OpenSTA assertion
with these cells fixed from the start. Placed together, they let the divided
trees start from the same spot as the ``clk_core`` trunk, and the root net
stays a few microns long.

Synthesis shares one inverter on each divider output between the clock mux
and the phase logic. The clock tree stage gives the mux an inverter of its
own and moves the phase logic to a separate buffer, so the divided clocks
start early and with sharp edges. The divider flops and the matched delay
are held off the tree while it is built and then joined to the root mux
output, so that the divided trees are ahead of the ``clk_core`` trunk by the
divider and mux delays, as the budget assumes.

Each configuration clock gate drives about 33 registers. With the
``ICGx1`` of the RTL wrapper, its slow edge set the latency to which the rest
of ``clk_core`` was balanced, so the gates are swapped for ``ICGx4`` before
the trees are built. The macro clock pins are also held off during the build,
because the tree builder would give the macros a tree of their own that
arrives well ahead of the registers. A macro clock pin loads a net about as
much as a dozen registers, so each macro gets its own leaf buffer instead of
joining a register leaf.

The farthest registers are not at half the block height from the clock
pin. From the pin at mid-west, the north-east and south-east core corners lie
232 um away, and a repeated ``BUFx12f`` line on M5 takes about 109 ps at SS
over that distance, so the trunk's 110 ps holds with no margin. The farthest
macro clock pin, the tag macro's, is 158 um away. The clock-tree stage is
judged by ``make check-clock-skew`` on its own database, at SS, before
routing, with the target of 320 ps for ``clk_core``, so that routing can add
up to 30 ps.

In run 7 routing took the non-default rules off the clock nets, and the
gated subtrees were detoured around the congestion over the macro columns.
Their clock pins then reached a slew of 344 ps at TT, and ``clk_core`` an
insertion of 469 ps. The clock nets now keep their rules, and the clock gates
stand in the middle of their registers.

The tree builder's clusters may still spread far: in run 10 one ``clk_core``
leaf drove 30 registers over 72.5 um (x plus y) and three of its clock pins
reached 73.5 ps of slew at TT. After the build, each register leaf of any of the
three clocks wider than 45 um is cut in two across its longer side, and the
far half gets a ``BUFx12f`` of its own from the same parent net. Both halves
are then judged again, until no leaf spans more than 45 um: in run 11, which
cut each leaf once, the near half of one cut leaf still reached 64.0 ps at TT
on three clock pins, and in run 16, which cut only ``clk_core`` leaves, a
``clk_half`` leaf of 65.5 um reached 77.7 ps. A register leaf is any net of
the three trees that drives a register, whatever its name. With few sinks the
tree builder hangs registers straight from a level net, and in run 19 the
``clk_qtr`` net ``clknet_2_0_0_clk_qtr`` drove 11 registers over 111.6 um
without being cut, so the qtr reset synchronizer saw 69.0 ps at TT.

Each cut adds a load to the branch net above the leaf. In run 16 the last
H-tree level of ``clk_core`` then drove 13 to 25 buffers over 53 to 97 um,
its far leaves saw up to 237 ps of input slew at SS, and ``clk_core`` skew
was 87 ps at the clock stage. A branch net with more than 10 loads or wider
than 60 um is therefore cut the same way, from the bottom level up, its far
half driven from the net above, so that every register keeps the same number
of buffers. The tree builder also put ``clk_half``'s first buffer 70 um from
its clock mux, whose ``AO22x2`` then drove that wire; the first buffer of
each divided tree is moved beside its mux. On run 16's placement these
changes took the clock stage from 87.3 to 54.2 ps of ``clk_core`` skew and
from 360.3 to 315.6 ps of insertion at SS (run 17's record).

The ECO stage starts with one pass on the clock leaves: in shift mode at SS,
where every register is on ``scan_clk``, a leaf whose registers all arrive
more than 72 ps before the latest clock pin goes from LVT to RVT, which keeps
every wire. In run 17 it slowed one leaf of two registers, and the shift-mode
skew at SS went from 81.1 to 75.9 ps. In run 18 it slowed the three
``clk_half`` leaves of the ingress input registers on the west edge.

Modes
~~~~~

The ``func`` mode has ``test_mode`` = 0 and ``scan_en`` = 0. The ``shift`` mode
has both at 1, with every register on ``scan_clk`` at 100 MHz. Each mode has
its own SDC, and both are signed off at SS for setup and at SS and FF for
hold with 5% OCV.


Resets
------

Each domain has its own reset, and all three together are the chip reset,
which alone clears the configuration, the calendar selection and the phase
lock. Each reset pin passes a two-flop synchronizer on its own clock, for the
assertion as well as the release. The synchronizer flops have no asynchronous
reset, so every internal reset changes only at an edge of its own clock and
is timed like any other path to the registers it clears. An asynchronous
assertion would reach the D-input logic of many registers at once near a
clock edge, and some would take the reset while others kept their old
value. A half reset during an AXI write to ``RING[5]`` could then keep the
write strobe and lose the address, and overwrite ``RING[0]``, which only a
chip reset clears again. The clocks therefore run during every reset, and the
logic uses synchronous resets, also because the ASAP7 scan flops have no reset
pin.

The synchronizer delays the assertion by two edges of the domain's clock, so
the minimum lengths are 32 ``clk_core`` cycles plus two cycles of that clock
(34, 36 and 40 for the core, half and qtr resets). What each reset clears,
the minimum lengths and the re-advertise sequence are given in Sesia-FCP
ports and registers, section Resets. After a chip reset the inputs of the
three synchronizers are also held low by ``reset_hold`` from the clock
generator (see Clocking), so the domains leave reset only on aligned clocks.
A reset of one domain alone does not wait for a pulse. In test mode the hold
is off and the synchronizers are bypassed, so the reset pins reach the
registers directly. A chip reset must follow test mode, because scan shift
scrambles the divider and its lock.

The core reset reaches registers that ``clk_half`` registers read, such as
the AXI acknowledges, ``traffic_ready`` and the credit staging register. Such
a register may only change at the end of an even core cycle, because the
chip times the path to the ``clk_half`` register as hold on the same edge,
where it sees the old value, while a zero-delay simulation would see the new
one. The synchronizer output can change at any core edge, so it takes two
more steps. A port gate follows it at the end of the next even cycle and
closes the ``clk_half`` ports at the next ``clk_half`` edge. The core logic
reset follows the gate at that ``clk_half`` edge, so the core registers clear
at the end of the even cycle after it, one core cycle after the ports have
closed. No transfer can therefore complete into a core that is already in
reset, and a ``clk_half`` register sees in simulation the value that it sees
in the chip. The steps
add three or four core cycles to the assertion and to the release, so the
internal reset keeps its length. The chip reset also clears both step
flops, once its synchronized form has been low for three core edges. They
load on ``core_even``, which is unknown in a four-state simulation until the
first sync pulse, and the chip reset may be released before that pulse
(interface document, Resets). The core domain reset is held over that time,
so the steps stay at a known 0 until the divider has its phase. The clear
waits because ``core_rst_n`` is low in every chip reset and its synchronizer
is no slower than the chip reset's, so both steps have already fallen in
their own order, at their own parity, by the third edge. A clear at the first
edge would make both fall together on whatever edge came next, often a
``clk_half`` edge, which is the race that the steps remove.

The AXI engine keeps a flag through the core reset that marks the write in
hand as applied. The clk_half side still holds its request after the reset,
and the engine then answers it without running it again, since a
``CTRL.swap`` or ``INJECT`` write must take effect exactly once. A calendar
write counts as applied from its request to the calendar, which the core
reset does not clear.

A core reset in the middle of a packet that has already started on the
``mac_`` pins cuts it there, with neither ``mac_eop`` nor ``mac_error`` on its
last flit, and the next flit of that circuit carries ``mac_sop``. The core
reset clears the egress, which then keeps no record of the packet, so the cut
is not marked.


Cut packets
-----------

When the time base jumps or ``qtr_rst_n`` is asserted, the egress drops the
flits of reads issued toward the lost boundary. The entries behind them were
freed at the issue, so the packet they belong to cannot be completed. The
egress keeps three flags per circuit. ``open`` is set while the circuit's last
flit on the pins did not end its packet, ``broken`` while the rest of a cut
packet is to be discarded, and ``close_owed`` while the MAC still needs the
end of a packet whose start has left. A dropped flit sets ``broken`` unless it
ends its packet, and moves ``open`` into ``close_owed``. A word whose tag has
an uncorrectable error has no start or end that we can trust. It never ends
a discard, and when it is sent, its last flit carries ``mac_eop`` with
``mac_error`` and sets ``broken``, so the rest of its packet is discarded. A
word whose tag marks a start is never discarded and clears ``broken``, which
ends a discard whose end word was lost to such an error. Later reads of the
circuit are made as usual, and their flits are discarded while ``broken`` is
set, up to the end flit. The flag is read one cycle early, in the word
register stage, with a bypass from the flit stage when both flits belong to
one circuit, so the discard only adds a registered term to the send decision
of the ``mac_`` registers.

The scheduler reads ``close_owed`` of the slot circuit together with its head
word. When it is set, the first issue of the slot is a close issue instead of
a read. It takes no token and no entry and travels down the read pipeline as a
one-flit word, and the egress sends it as a flit with ``mac_eop`` and
``mac_error`` and clears ``close_owed`` at the issue. A close that is itself
dropped at a lost boundary is owed again. The lost slot sends nothing, and
the next slot served after a relock begins at least 16 core cycles later,
while the dropped flits reach the flags within 8, so the flags are always set
before the circuit's next issue.

The close costs one issue of the slot. The discarded rest of a cut packet
costs its reads and tokens but no link time on the pins, which stay idle.

Disabling the port in mid-packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing ``CTRL.enable`` empties every ring. The reads already issued finish,
and a packet that is partly on the ``mac_`` pins at that moment would be left
open, because the MAC cannot see ``CTRL.enable`` and cannot tell such a cut
from a packet that waits for its circuit's next slot. The egress therefore
ends every such packet with a close flit, as the next section describes, and
keeps the closes that were owed before the fall.

Closing packets at a disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CTRL.enable`` fall ends every packet that has begun on the ``mac_`` pins,
and a close that is owed is kept and sent.

When the core sees ``CTRL.enable`` fall (edge F, the first core edge at which
the enable is 0 and its core copy still 1), the reads already issued finish
as before, and their flits leave or are dropped at a lost boundary. No read
is issued while the port is disabled. A read issued at F has its second flit
in the egress flit register in the cycle that starts at F+5, so the flags are
final from F+6. At edge F+7, the end of the drain, every circuit whose last
flit on the pins did not end its packet (``open`` set) is marked as owing a
close, and ``open`` and ``broken`` are cleared. A close that was owed before
the fall stays owed. The drain runs to its end even when the port is enabled
again meanwhile.

A circuit that owes a close gets one close flit in its own slot, whether the
port is enabled or not. It is the flit of section Cut packets
(``mac_valid``, ``mac_eop`` and ``mac_error`` = 1, ``mac_sop`` = 0,
``mac_bytes`` and ``mac_flit`` 0), it takes no token and no entry, and it goes
at the first issue edge of a slot of that circuit that comes at least two
cycles after the close became owed, because the scheduler registers the
decision a cycle ahead. Usually that is the first issue of the circuit's next
slot, at b-3, and the flit is on the pins at b+2. When the drain ends while
the circuit's own slot is still running and the slot has an issue edge left
from F+9 on, the close goes at that edge. Reads of a cut packet that are in
flight at the fall are still discarded, so no flit without a ``mac_sop``
before it reaches the pins. While the port is disabled no other flit leaves. When the port is
enabled again before the circuit's slot, the close still goes first and the
circuit's words follow from b+4.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event while a close is owed
     - What becomes of the close
   * - time-base jump, or ``qtr_rst_n``, with the close in flight
     - dropped at the lost boundary and owed again, sent in the circuit's
       first slot served after the relock
   * - ``core_rst_n`` or the chip reset
     - cleared and not sent
   * - the active calendar gives the circuit no served slot
     - stays owed until a calendar that gives it one is active
   * - calendar swap (interface document, Calendar swap)
     - the swap takes effect as usual, and the close follows the new calendar

``STATUS.closes_pending`` (bit 5) is 1 from edge F while the drain runs,
while any close is owed and while a close flit is between its issue and the
flit register, and 0 otherwise. It falls at the edge that puts the last close
flit on the pins, so a read that returns 0 comes after every close has left.
Software clears ``CTRL.enable`` and waits for
``closes_pending`` = 0 before it swaps the calendar, writes ``RING`` or
``CONFIG``, or hands the port over. If the bit stays 1, a circuit that owes a
close has no slot in the active calendar, or the tracker is unlocked. Software
then swaps in a calendar that gives every such circuit a slot, or applies a
core reset, which drops the closes.

For a locked tracker and a circuit that keeps a slot in the active calendar,
the close is on the pins at most 7 + 4L x G + 2 core cycles after edge F,
where 4L is the slot length in core cycles and G the largest distance in
slots from one of the circuit's slots to its next (256 with one slot an
epoch). The worst case is a drain that ends just after the circuit's last
issue edge in a running slot. At the reset ``slot_shift`` of 4 (64 core cycles
a slot) and one slot an epoch, that is 16,393 core cycles, within 257 slot
boundaries of the fall.

The MAC sees every packet that began on its pins end before the circuit's
next ``mac_sop``, either with its own last flit or with a close flit, so it
need not treat a disable like a core reset. Only a core reset still
cuts a packet without a mark.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle twice as tall as wide at 54% starting
utilization, with the macros counted in. The floorplan stage takes the
synthesized cell area from the netlist. For the frozen RTL at ``CIRCUITS`` =
39 the cells take 7,116.4 um2 and the macros 7,397.5 um2, so the core needs
(7,116.4 + 7,397.5) / 0.54 = 26,877 um2. With the height twice the width, the
width is sqrt(26,877 / 2) = 115.9 um, which is rounded to a multiple of
1.08 um (20 sites) so that the height lands on both the row grid and the M4
track grid. The core is 115.56 x 231.12 um at 54.3%, and the die adds 1.08 um
on the west and east and 2.16 um on the north and south.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outline of the frozen netlist
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 115.56
     - 231.12
     - 26,708.2
   * - die
     - 117.72
     - 235.44
     - 27,716.0

The outline is frozen with the RTL, so the floorplan stage takes it from the
settings and no longer from the synthesized area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bd5c44f, the first full pass through routing and
sign-off was made on it, and the outline above follows from it. A later RTL
change needs a reason from a report, a review finding or a failing test, and
is made as an ECO on the frozen database.

Macros
~~~~~~

Run 7 had the banks in two abutted columns around an 18 um channel. Each
column covered 210 of the 231 um of core height and blocked M1 to M4, so
every horizontal wire between the regions had only M6 over a column, and
global routing ended with 2,553 overflowed tiles. The macros are now
arranged so that wires cross them vertically, on M5 and M7, and M2 and M4
run across the whole width over most of the middle of the core.

The four banks stand in one row on the south edge of the core, in two
mirrored pairs. Each pair faces a channel of its own, 22 um between the
macro edges, into which all 534 signal pins of the pair point. The west
pair is bank 0 (mirrored, MY) and bank 1 (R0), flush with the west core
edge. The east pair is bank 2 (MY) and bank 3 (R0), flush with the east core
edge. The two pairs stand back to back in the middle, exactly two halos (4 um)
apart, so no sliver of row is left between them. The west channel is
therefore 22.65 um wide. The channel holds the address, write and read data registers
beside the macros and the hold buffers of the macro inputs. Its signals
leave it northward on M3 and M5, whose 22 um give 611 M3 and 458 M5 tracks
for about 540 wires a channel.

The small macros stand in two facing pairs flush with the north edge. The
calendars are nearest the clock pins, 10.8 um from the west core edge, with
an 8 um channel. The check-bit and tag macros are east of the middle, with a
10 um channel. These four are turned R180 and MX, which keeps their pins
facing the channel and puts each clock pin at the south end of the macro,
41 um nearer the clock root than in R0 and MY.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Macro
     - Orientation
     - Place (x, y of the lower left corner, um)
     - Pins face
   * - bank 0 (bits 127:0)
     - MY
     - 1.08, 2.16
     - east, the west channel
   * - bank 1 (bits 255:128)
     - R0
     - 40.45, 2.16
     - west, the west channel
   * - bank 2 (bits 383:256)
     - MY
     - 61.18, 2.16
     - east, the east channel
   * - bank 3 (bits 511:384)
     - R0
     - 99.90, 2.16
     - west, the east channel
   * - calendar A
     - R180
     - 11.88, 191.26
     - east
   * - calendar B
     - MX
     - 28.19, 191.26
     - west
   * - check bits
     - R180
     - 56.81, 191.26
     - east
   * - tag
     - MX
     - 83.54, 191.26
     - west

A macro's y place is moved by less than one M4 pitch so that its pins lie on
M4 tracks. Every macro has a 2 um halo, rows are cut at the halos, and no two
macros are closer than a halo.

The turned arrangement, with the banks as R90 bars around west-to-east
channels, was judged too. OpenROAD's pin access finds no access point for
``rd_out[0]`` of a turned 256x128 in any of the four turned orientations
(DRT-0073), because that pin lies 24 nm from the macro's M4 VSS pin and a
via on it cannot clear the supply pin. Its global route is given below for
comparison only.

Regions and routing
~~~~~~~~~~~~~~~~~~~

Between the bank row (up to y = 88.2 um with the halo) and the north macros
(from y = 189.3 um) horizontal wires cross the whole width on M2, M4 and M6,
which is 43.6% of the core height. A third of the M4 tracks in that band
carry the via pads of the M5 straps, so about 29% of the core height's M4
tracks run straight across, and the router jogs the rest. The north row
blocks only 60 of the
116 um of width, and the bank row only its own height. The ingress sits
west of the middle, next to the ``noc_`` pins, the egress east, next to the
``mac_`` pins, and each pair's registers in its channel. Write data for the
east pair and read data from the west pair cross the open middle on M2 to
M6, and signals routed over a macro run north and south on M5 and M7. The
figures of the global route are in the run records (run 8).

Pins
~~~~

Pins on the west and east edges are on M4, and those on the north and south
edges on M5. Each group is spread evenly over its stretch of edge, and no pin
lies beside or over a macro, so every pin reaches open rows.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Pins
     - Count
     - Stretch (um)
   * - west
     - ``noc_`` ingress at the north, ``noc_data`` in bit order from north to
       south around the clock pins at half the core height, credit return at
       the south, all north of the bank row
     - 545
     - 89.2 to 232.3
   * - east
     - ``mac_`` control, then ``mac_flit`` in bit order from north to south,
       between the bank row and the north macros
     - 272
     - 89.2 to 188.3
   * - north
     - ``axi_`` in the open stretches west of, between and east of the
       calendars, ``time_`` east of the tag macro
     - 147
     - 2.1 to 9.9, 22.2 to 26.2, 38.5 to 53.8, and 95.5 to 115.6
   * - south
     - resets, ``test_mode``, ``scan_en`` and ``scan_in`` in the mouth of the
       west channel, ``scan_out`` in that of the east channel
     - 37
     - 20.8 to 36.8 and 80.9 to 96.9

Pin order is given in the integration notes, section Pins.

Every data input that still drives logic directly after placement repair
gets a held ``BUFx4`` at its pin (623 inputs on run 9's placement), so that
the port sees one load and the input paths do not depend on the length of
the wire inside. ``test_mode`` gets a ``BUFx12f`` at its pin: its loads, the
three clock muxes, sit beside the ``clk_core`` pin on the west edge, and the
wire from the south edge had 0.57 ns of slew at SS in run 10. Behind that
buffer the wire still had 0.356 ns at TT at the root buffer of the
``test_mode`` tree in run 11, so the muxes and the tree's root are each
reached through a chain of held ``BUFx12f`` repeaters, one every 40 um along
the wire's path (up the west channel first, then across). The clock ports
(``clk_core``, ``scan_clk``) and ``scan_en``, which has a buffer tree of its
own, get none.


Power
-----

The grid has M1 and M2 rails on the 0.27 um rows, M5 and M6 straps on a
10.8 um pitch, an M5 grid on a 2.16 um pitch over each macro's M4 power pins,
and M7 straps, which are the block's supply pins. VDD and VSS alternate on
M7.

The static drop must stay under 3% on each rail, 21 mV at 0.7 V. The
workload draws 51.4 mW (run 7), 73 mA at 0.7 V, of which the macros take
35.6 mW. Run 7 had M7 straps of each net 38.4 um apart, three a net, and
dropped 42.7 mV on VSS at a calendar that lay 14 um beyond the last VSS
strap, so about 19 um of M6 and M5 from it. The lateral drop of a mesh that
carries an even current density grows with the square of that distance. For
under 1.5%, half the limit, the farthest point may then lie
19.2 x sqrt(10.5 / 42.7) = 9.5 um from a strap of its own net. We take the
M5 and M6 strap pitch of 10.8 um for M7 too, so every point lies within
5.4 um of an M7 strap of each net, which scales run 7's drop to about 3.4 mV
(0.5%) before the vias. The M5 straps start 3.9 um inside the west core edge,
which puts two straps of each net inside each bank channel, clear of the
halos, and keeps the M4 tracks at the west pins free of via pads for the first
3.9 um. A rail in a bank channel is then at most 7 um from an M5 strap of
its net. This is an estimate, and the ir check of the sign-off judges
the grid. The M7 straps are 0.544 um wide, two in every 10.8 um, and take
about 13% of the M7 tracks.

The macros are counted at 3 mW per 256x128, 2 mW for the 256x64 and 1 mW for
each smaller macro, as the sign-off's power settings give them. In a
hierarchy the drops of the levels add, so the 3% is shared between the block
and the grid above its M7 pins. The block's share is given in the
integration notes, section Power.


Scan
----

Every flop is swapped to the kit's scan flop ``SDFH`` before placement. The
swap joins every scan enable to ``scan_en`` and, until the chains are
stitched, ties each scan input to its own flop's output, so that no scan
input is an untimed endpoint. The RTL leaves ``scan_in`` unread and ties
``scan_out`` to 0.

After the clock trees are built, the stitch stage builds 16 chains of 548 or
549 registers each. It first sorts the registers by clock tree, found by
following each clock pin back through clock gates and buffers to the
``clk_core``, ``clk_half`` or ``clk_qtr`` mux, and then by leaf, the clock
net that drives the clock pin. The leaves of a tree are split by x into
stripes of equal count, one for each chain that the tree fills. The west half
of a stripe is walked north and the east half south, leaf by leaf, and the
registers of a leaf follow the same direction. A chain that fills one stripe
thus starts and ends near the scan pins on the south edge, and nearly every
shift path runs between two registers of one leaf, with no skew between
them. In run 7 the chains were stitched by location before the tree, and
hold repair then added 11,742 buffers, most of them on shift paths. The trees
follow one another in this order (``clk_core``, ``clk_qtr``, ``clk_half``),
and the whole order is cut into 16 equal pieces. ``clk_qtr`` stands between
the other two so that no lockup latch hangs on a ``clk_half`` leaf: a latch
opens on the falling edge, which in shift mode at SS reached the ``clk_half``
leaves about 23 ps after their rising edge, and in run 10 (order ``clk_core``,
``clk_half``, ``clk_qtr``) the latch there was the latest clock pin of the
block and made the shift-mode skew 89.3 ps against 80.

Two rules apply at the cuts and joins:

* A chain never ends on the first stage of a synchronizer, because the
  tester would then sample a register fed from another clock domain in
  capture. The cut moves on by one register until it does not.
* Where a chain passes from one tree to another, a lockup latch
  (``DLLx1``) is put in. It is clocked by the tree that launches and is open
  while that clock is low, so the bit is held for half a cycle against the
  skew between the trees. The present stitch has two.

Each chain has a ``BUFx2`` after its ``scan_in`` pin and ends on the buffer
that synthesis left on its ``scan_out`` pin. ``SDFH`` has only an inverted
output (QN), so every stage of a chain inverts, and a chain of odd length
(549 registers) shifts its data out inverted. The latches and buffers do not
invert. A load takes 549 cycles of ``scan_clk``, 5.49 us at 100 MHz.

The stitch stage writes the chain report
``build/flow/reports/scan_chains.rpt``, and the count of shift paths within
one leaf to ``build/flow/reports/scan_leaves.rpt``. The chain report has one
line per chain giving its length, lockup latches, inversion flag and first and last registers. The
shift is simulated on the stitched netlist in Icarus by
``make check-scan-shift``, which sends a pseudo-random sequence of its own
into every chain and compares what comes out with the length and inversion
flag in the report. It must fail when the last registers of two chains take
each other's scan input (``make check-scan-shift-negative-swap``) and when
one chain's inversion flag is flipped in the report
(``make check-scan-shift-negative-flag``).


Timing repair
-------------

Repair works to the SDC's limits with margins of the flow's own
(``flow/settings.tcl``): 15% under the slew limit and 10% under the
capacitance limit, a fanout limit of 16, 10 ps of setup and 15 ps of hold.
Sign-off reads only Liberty's limits; the fanout limit is the flow's, because
a net with many loads spread wide gets more slew from its routed wire than the
global routes estimate (up to 22% more, on a net of 27 loads over 80 um), and
no flavour swap mends it. Slew,
capacitance and fanout are repaired once more on the global routes after the
setup repair there, since setup repair can take buffers out.

Hold is repaired after the clock trees and chains, one corner a session, first
in ``func`` mode with ``scan_en`` free, at FF and then SS, and then with the
shift SDC at SS and then FF. Paths between two clocks get 15 ps of hold margin
more than paths within one: the divided trees and the ``clk_core`` tree move
against each other between the placement estimate and the routed database,
and in run 11 four ``clk_half`` to ``clk_core`` paths that repair had left at
their margin missed hold at FF by 2.2 ps. The shift passes see the port
budgets as shift mode sets them, from the mean arrival of ``scan_clk`` at all
registers; in run 11, without them, five paths from ``axi_bready`` missed
shift-mode hold at SS by 12.2 ps.

Hold is repaired once more on the global routes, after their last slew
repair, at both corners in ``func`` mode with the same margins. The placement
estimate makes a long wire slower than the router builds it, which hides hold
misses: in run 12 the 186 um wire from the ``scan_in[4]`` pin to its port
buffer read 97.7 ps at placement and 41.9 ps at sign-off, and that path,
left at +62 ps by the hold passes, missed hold at SS by 13.6 ps. With both
corners loaded, a divided clock takes the slow corner's latency up to its
divider at FF as well, so this pass also buffers ``clk_half`` and ``clk_qtr``
paths whose FF hold met at sign-off: on run 12's repair database it added
623 hold buffers.


Threshold voltages
------------------

LVT is the main flavour. SLVT is allowed on at most 32% of the cells and is
kept for the charge loop and the read path to the ``mac_`` pins where LVT
misses. RVT serves the hold buffers, chiefly at the macro inputs.

Synthesis maps to LVT alone, and RVT is on the do-not-use list until the
clock tree, so repair after placement can move a cell only to SLVT. The
first placement, with all three flavours open to synthesis, met timing with
63% RVT cells, because ABC chooses freely among cells of equal area.

The flavours of a cell share its footprint and its pin shapes, so the ECO on
the routed database (``flow/eco.tcl``) mends the last misses by flavour swaps
alone and no wire changes. One corner is loaded a session, on parasitics
extracted once from the routed wires. At SS, each path that misses setup by
less than a 5 ps margin gets its RVT cells swapped to LVT, or, where none is
left, up to two LVT cells to SLVT; each path that misses hold by less than a
3 ps margin gets one data-path cell a round swapped one flavour slower. At
FF, hold is mended the same way, where the cell's SS setup slack, written by
the SS pass, is above 40 ps (an LVT to RVT swap adds up to about 8 ps to a
stage). Two more passes then mend hold in shift mode, with the shift SDC, at
SS and at FF, under the same guard on each cell's func SS setup slack.
Sequential cells, clock gates, the clock generator, every cell on
a clock net and every cell with an input on a port's net keep their flavour
(the timer's cell swap stops on an assertion for a cell on a port's net), with
two exceptions. A data register that drives a pin over the slew limit at SS
may go one flavour faster (an ``SDFHx1`` driving a 100 um net); its clock pin
keeps its shape, and the hold passes that follow judge its faster
clock-to-output. An input port buffer (a ``BUF`` on a port's net) may go one
flavour slower for hold, swapped in the database rather than through the
timer: its wire to the port is the longest on its path, and a ``scan_in``
path into the first register of a chain has no other cell to slow. A last pass at SS reports the result. A miss
that no swap can mend is listed in the pass's report, since the stage adds
no cell: an incremental detailed route of the whole block crashed on this
database.


First ECO
---------

The rule of section Closing packets at a disable was first written as a
functional ECO on release 1.1's final database (``eco/``: RTL and bench
patches against release 1.1, the make stages in ``eco/eco.mk`` with notes in
``eco/flow/README.rst``, and the configuration ``signoff/sesia_fcp_eco1.toml``).
Its detailed route broke spacing rules against the wires that it kept, and it
was not signed off. The current RTL carries the rule, and its layout is a full
run of the flow, so the ECO's stages are outside the build and CI. They run at
commit 354ad40.


Verification
------------

The reference model (``tb/fcp_reference_model.sv``) follows the rules of the
ports and registers document at the level of words, credits and slots. The
self-checking testbench (``tb/sesia_fcp_tb.sv``) is written from those rules,
independently of the RTL. It reads ``CIRCUITS`` from ``ID`` at the start of each
test, compares every flit at the ``mac_`` pins with the model, checks the
credit invariant at every ``clk_half`` edge, and checks the counters at the
end of each test. In every test it also checks ``noc_ready`` around each
credit clear (see ``clear_waiting`` below), and it watches the framing as the
MAC sees it. Every packet must begin with ``mac_sop`` and end with
``mac_eop``, and the model decides which packets must end with
``mac_error``. Across a ``CTRL.enable`` fall the bench fails a packet left
open on the pins, and a close that is not owed, comes twice, leaves outside
its circuit's slot or later than the bound of section Closing packets at a
disable.

The bench has twelve runs, listed in ``design.json``. A run may carry two
tests (``+test=a,b``), which follow one another in one simulation, each from
a chip reset of its own and with fresh model and bench state. At commit
560daec with ``CIRCUITS`` = 39 all twelve runs of that time passed under
``signoff run signoff/sesia_fcp.toml --only lock,design,bench,coverage``.
The ``credit_order`` test and the ``resync`` run as described below came
later, and so did the tests ``reset_edges``, ``reset_write``,
``reset_pacing``, ``credit_walk`` and ``tag_discard``, which each fail on
release 1.1's RTL, ``walk_reads``, ``disable_close``, which fails on the
RTL before the close at a disable, and ``chip_reset_edges``, which fails on
the RTL whose chip reset cleared the steps at once. The results below are
those of run 21's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - Checks
     - Result
   * - ``workload``
     - sustained traffic on 16 circuits with 16-word rings, packets that span
       slots, throughput each way and the worst slot latency
       (``FIGURE ingress_gbps``, ``FIGURE egress_gbps``,
       ``FIGURE slot_latency_cycles``)
     - pass, 204.8 Gb/s in and out, worst slot latency 2 cycles
   * - ``reset_core``, ``clear_waiting``
     - core reset alone in mid-packet and after a swap, first access after
       release. A word held across a credit clear.
     - pass
   * - ``reset_half``, ``reset_assert``
     - half reset alone in mid-packet and mid-AXI, first access after
       release. Resets asserted at many offsets into a ``RING[5]`` write.
     - pass
   * - ``reset_qtr``, ``reset_edges``, ``chip_reset_edges``
     - qtr reset alone under traffic, relock, lost boundary. Core resets
       with an AXI read and a word on the bus at both ``clk_half`` parities
       of edge 2: the edge at which the ports close, a transfer completed at
       it and none later, the responses after the reset and the clear edge.
       Chip resets in mid-packet at both parities, with the three pins
       together and with ``core_rst_n`` a cycle ahead: the same edges for
       ``noc_ready``, the last flit and ``mac_valid``.
     - pass
   * - ``reset_min``, ``sync_first``
     - every reset at its minimum length, alone and together, at each core
       cycle of a ``clk_qtr`` cycle, and a half reset while the clear of a
       core reset is staged. Ports closed until the first sync pulse after a
       chip reset.
     - pass
   * - ``resync``
     - phase held through agreeing and disagreeing sync pulses under
       traffic, during a core reset and after each reset of one domain,
       ``SYNC_MISS`` counting only the disagreeing ones
     - pass
   * - ``ecc``, ``tag_discard``
     - single and double errors in data, check bits and tag through
       ``INJECT``. Words with an uncorrectable tag in the discarded rest of a
       cut packet, as its last word and sent in mid-packet, with the packet
       behind them intact.
     - pass
   * - ``swap``, ``reset_write``
     - swap requests in the last two slots of an epoch, calendar write in the
       change cycle. One ``CTRL.swap`` write with a core reset 0 to 7 edges
       after its address handshake gives exactly one swap.
     - pass
   * - ``pacing``, ``credit_order``, ``credit_walk``, ``walk_reads``
     - charged rate of one-word packets against the set rate, two-flit words
       with one token, ``PACE`` writes against refill. Round-robin order of
       the returns after an enable. Return order after enable, core and half
       walks with urgent circuits, the last circuit among them. Returns of
       15 from a 256-word ring in the same cycles as reads of it after a
       half reset, with the whole ring back at the sender.
     - pass
   * - ``credits``, ``ring_share``
     - credit conservation, over-long packets, words without a start,
       disables in mid-packet. Every circuit on a ring shorter than the
       packet limit.
     - pass
   * - ``axi``, ``reset_pacing``
     - responses, refused writes, reads and writes of one register together.
       Tokens of circuit 0 read as soon as ``noc_ready`` is back after a core
       reset.
     - pass
   * - ``timejump``, ``cut_packet``, ``disable_close``
     - time-base jumps ahead and back, lost flits and broken packets. A jump
       in the middle of a packet, in each of its variants. Closes after a
       ``CTRL.enable`` fall in mid-packet.
     - pass

Apart from ``credit_order`` and the seven tests named above, the second test
of each pair checks one of the rules added as R17 to R21 in Sesia-FCP design
review.

``resync``
   The bench runs its own ``clk_half`` and ``clk_qtr`` from the first sync
   pulse after the chip reset and never moves them. With traffic on seven
   circuits it sends nine pulses, agreeing ones and each disagreeing offset
   of one to three core cycles twice, then one agreeing and one disagreeing
   pulse during a core reset alone, and two more pulses after each of a
   core, a half and a qtr reset alone. Every ``clk_half`` output must change
   only at the bench's ``clk_half`` edges, and every slot judged for latency
   must send its first flit exactly two core cycles after the bench's
   ``clk_qtr`` edge at its boundary. After each pulse there must be flits and
   accepted words within 64 core cycles and at least two judged slots, and
   ``STATUS.phase_locked`` must be 1 and ``SYNC_MISS`` must equal the number
   of disagreeing pulses so far. Every flit is compared in order with the
   model, ``DROPS`` and ``LOST_FLITS`` must be 0 after the pulses alone, and
   the run ends with every word delivered and every credit home. The run
   fails on copies of the RTL that apply later pulses, that count agreeing
   ones, or that apply only the pulse which moves ``clk_qtr`` by two core
   cycles and leaves ``clk_half`` in phase. It shows that the phase set by
   the first pulse holds through resyncs under traffic and through a reset
   of each domain alone. The gate-level simulation repeats it on the
   synthesized and the final netlist.

``credit_order``
   Every ring is shorter than 8 words, so no circuit is urgent, and the
   sender sends nothing. Each rise of ``CTRL.enable`` sets the pending
   credits of every circuit to its ring size, and each ring circuit must then
   get its whole ring back in one return, in round-robin order of circuit
   number and in consecutive ``clk_half`` cycles. An idle cycle in between
   means that a turn went to a circuit with nothing pending. Three layouts
   put rings of 1 to 7 words on the circuits c with c mod 3 = 0, 1 and 2 in
   turn, so every circuit lies in a gap between rings in two of them.
   ``credit_walk`` checks the same rule with urgent circuits first, after
   each kind of walk.

``ring_share``
   All 39 circuits get a ring of 256 / 39 = 6 words with ``max_packet`` = 8
   and carry random packets of up to 6 words. A ``RING`` write that runs past
   entry 256 is refused, while a 1-word ring at base 255 and a 256-word ring
   at base 0 are accepted. A 7-word packet and an 8-word packet are then sent
   on 6-word rings. Each is dropped as over-long at the word that fills the
   ring, its later words are dropped as words without a start, and the next
   packet of the circuit leaves whole. ``OVERLONG`` and ``DROPS`` must match
   the model. The test ends with ``max_packet`` = 4, below the ring size, and
   a circuit with a 1-word ring.

``cut_packet``
   A custom calendar serves circuits 5, 9 and 36, and a jump of the time base
   removes the boundary for which the middle of a packet has been read. When
   the packet's start had already left, the circuit's next slot must send
   exactly one close flit with ``mac_eop`` and ``mac_error`` and discard the
   rest of the packet. When the start itself was lost, nothing more of the
   packet may leave. The variants are a cut after words 0 and 1, a cut of
   the start, a cut that takes the end word, a jump seen one ``clk_qtr``
   cycle earlier (the packet is then closed or leaves whole), and a disable
   and enable before the close, after which the owed close still leaves
   first. The cases run on circuits
   5 and 36, and the packet that follows a cut must always leave whole. Six
   more jumps follow under random traffic.

``disable_close``
   With ``slot_shift`` = 2 (16-core-cycle slots), circuit 32 owns slots 40
   and 43, and a packet of two-flit words begins on the pins at edge t in
   slot 40. The address handshake of a ``CTRL`` = 0 write is at t+8 and that
   of ``CTRL`` = 1 at t+22, and slot 43's boundary b is at t+32. Exactly one
   close flit must leave at b+2 and nothing else in that slot, and
   ``STATUS.closes_pending`` must read 1 between the fall and the close and 0
   after it. The test then leaves the port disabled with a circuit that has
   one slot an epoch, whose close must still leave at b+2 of its slot. A
   close owed at a lost boundary must survive a fall and a rise and leave at
   b+2, with the circuit's next packet from b+4. A fall while the rest of a
   packet cut at a lost boundary is being read must let no word of that rest
   leave. A swap during the disable to a calendar that gives the circuit no
   slot must keep its close owed, with ``closes_pending`` at 1 through that
   epoch, and the swap back must send exactly one close at b+2 of its slot. A
   close in flight at a time-base jump is owed again and sent after the
   relock without a count in ``LOST_FLITS``, and a core reset clears an owed
   close unsent.

``chip_reset_edges``
   Circuit 3 sends a 24-word packet at line rate while forced words to a
   circuit without a ring keep ``noc_valid`` at 1 and an ``ID`` read is
   offered. About 12 cycles into the packet the three reset pins fall
   together, or ``core_rst_n`` falls one cycle ahead of the other two, each
   at both ``clk_half`` parities of edge 2 (edges count from the core pin).
   ``noc_ready`` must be 1 up to the edge before the ports close (edge 4 when
   edge 2 is a ``clk_half`` edge, 5 otherwise) and 0 from it, with the last
   word taken at that edge. Flits must leave up to that edge and
   ``mac_valid`` must be 0 from the next, every ready and credit output must
   be 0 from the closing edge to edge 15, and the cut packet's last flit has
   neither ``mac_eop`` nor ``mac_error``. After the bring-up circuit 3's
   next flit carries ``mac_sop`` and traffic passes with the model in
   agreement. With the steps cleared at once by the chip reset, three of the
   four cases fail (the ports close and the flits stop one or two edges
   early). The case with ``core_rst_n`` ahead and edge 2 a ``clk_half`` edge
   cannot catch that fault, since the old clear fell on the steps' own
   edges there.

``clear_waiting``
   The sender holds a middle word of a packet on the bus while
   ``noc_ready`` is 0, through a core reset, a half reset and a
   ``CTRL.enable`` fall and rise in turn. The ``noc_credit_clear`` that
   follows takes the word back. The sender must no longer offer it after the
   clear, ``noc_ready`` must be 0 at the clear and at the next ``clk_half``
   edge, and once the re-advertise has finished every circuit must hold
   exactly its ring size in credits before the word is sent again.

``sync_first``
   A chip reset is released 400 core cycles before the first sync pulse,
   with a word and an AXI read of ``ID`` waiting. Every ready and valid
   output (``noc_ready``, the AXI readies and valids, ``noc_credit_valid``,
   ``noc_credit_clear`` and ``mac_valid``) must stay 0 until 43 core edges
   after the edge that samples the pulse, and the waiting read must then
   complete. The test repeats this after a chip reset whose only pulse came
   while the reset was held, and checks that a core reset or a half reset
   alone does not wait for a pulse.

``reset_assert``
   After a layout of different ring bases and sizes is written, half resets
   are asserted at 12 offsets into an AXI write of ``RING[5]``, each a whole
   number of core cycles plus a fraction of one. Core resets at four offsets
   and qtr resets at two follow. After each reset every ``RING`` register,
   ``CONFIG``, ``CTRL`` and ``PACE[0]`` are read back, and only ``RING[5]``
   may have changed, to the written value. Note that this test cannot fail
   in a zero-delay simulation, where every register sees the reset at the
   same instant. The synchronous assertion it stands for is shown by timing
   of the synchronous reset paths.

Coverage comes from the same sign-off run, and the mutants from a second run
that adds them (``--only lock,design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - Result
     - Required
   * - lines
     - 99.7% (901 of 904)
     -
   * - branches
     - 99.3% (397 of 400)
     -
   * - mutants, drawn from the whole RTL
     - 30 of 30 caught
     - 85%
   * - mutants, drawn from control logic
     - 18 of 20 caught
     - 70%

Three items stay uncovered:

* The single-bit correction of a calendar entry. It cannot be reached from
  the pins, because calendars are written only with correct check bits and
  ``INJECT`` reaches only the buffer.
* Saturation of ``DROPS``, which needs 65,536 drops.
* The test-mode bypass of the reset synchronizers, which needs scan mode.

The mutant figures come from a run with ``credit_order`` in the bench
(``--only lock,design,bench,mutants``), and the coverage figures from an
earlier run of the bench. A mutant that holds ``has_credit`` of one circuit in
``u_backlog`` at 1 survived earlier runs. That circuit then takes a turn of
the credit return with nothing pending, and ``credit_order`` now fails on it.
Two mutants of the control logic survive, and neither can be seen at the
pins in the ``func`` mode.

* The first loads a ring's tail in ``u_queue_manager`` from the state path,
  not from the ring base, while the port is in core reset or disabled. The
  tail is read only for a word that continues an open packet, and the same
  reset clears the open flag. The first word that the ring accepts after it
  is therefore a start word, which is written at the committed tail and sets
  the tail from it, and a refused word leaves the tail unread.
* The second drops the half reset from the staged credit valid and clear in
  ``u_backlog``. The staging register is then loaded during a half reset,
  but the ``clk_half`` credit output register is held in reset by the same
  synchronized signal over exactly those edges, and both versions load the
  same values after the release. With ``test_mode`` = 1 the synchronizer is
  bypassed and every register runs on ``scan_clk``, so the clear can leave
  one edge early, but no behaviour other than scan shift is specified in
  that mode.

No bench run toggles ``scan_clk``. The shift mode is simulated on the
stitched netlist instead (section Scan).

Two Murphi models, run by ``make model``, check the parts whose order and
replay rules carry the design. ``model/credit_protocol.m`` models the messages
between the sender, the ingress, the queue and the credit return, with every
reset, at two circuits and rings of 3 words. It checks the credit invariant,
that no fragment of a cut packet leaves, that the words of a packet leave in
order, that every circuit drains within a fixed bound, and that nothing
deadlocks. ``model/queue_pacing.m`` models the scheduler pipeline cycle by
cycle, from the single-flit flag and token lookup through the charge, refill
and free, at two circuits with 2-word rings. It checks that tokens charged
equal flits sent, that the merged refill and charge is
min(tokens + rate, burst) less the charge, that words leave in order, and
that no read comes before its word is written and committed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - ``model/credit_protocol.m``
     - 5.7 M
     - 119 s
     - pass
   * - ``model/queue_pacing.m``
     - 4.4 M
     - 145 s
     - pass

``make -C model negative`` switches on one broken rule at a time and requires
the model to fail. Each of the five is caught.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Broken rule
     - Caught by
   * - ``noc_ready`` raised in the clear cycle
     - credit invariant
   * - no start-of-packet rule
     - a packet tail leaving as a packet of its own
   * - half reset shorter than the core handoff
     - a word out of order inside its packet
   * - tokens charged per word instead of per flit
     - tokens charged differ from flits sent
   * - committed test taken a cycle after the flag read
     - tokens charged differ from flits sent

The floorplan target script (``scripts/check_floorplan.tcl``) checks the
outline, utilization, macro places, orientation and halos, pin sides and
layers, routing layers and the scan flop swap, and passes on the placed
database at ``CIRCUITS`` = 39. It fails, as it must, on a set of targets that
the database does not meet (``make check-floorplan-negative``).

A short four-state simulation in Icarus (``make four-state``) starts the RTL
from all-X, sends one sync pulse, applies a chip reset of 40 core cycles and
keeps an AXI read of ``ID`` waiting throughout. It requires every handshake
and framing output (the valids, readies, the credit clear and the ``mac_``
flags) to be known in each core cycle from 16 cycles after the release, sends
the next sync pulse 100 cycles after the release, and requires every ready
(``noc_ready`` and the three AXI readies) to stay 0 until 40 cycles after that
pulse and the AXI read to be accepted within 300. It passes. On the RTL
before the reset hold it fails, because the read is accepted too early.
Without the sync pulses the dividers stay unknown, because they have no
reset, and the same check fails (``make four-state-negative``). A chip model
must therefore send ``spine_sync`` during or after its first reset, as on
silicon. The macros are simulated there by a four-state model in the same
file as the kit cell models, because the kit's own model does not compile in
Icarus.

Icarus takes an unknown ``if`` condition as false, so an RTL simulation can
hide an unknown reset. A second check (``make four-state-gates``) therefore
synthesizes the RTL to generic gates with every enable and synchronous reset
as logic, and simulates the netlist beside the RTL with the same stimulus. The
chip reset is held for 48 core cycles from an all-X start without a pulse and
released 50 cycles before the first sync pulse. Then CONFIG, one ring, its
pacing and all 256 ``CALENDAR`` entries are written, the time base starts,
``CTRL`` enables the port with a swap, and 24 words are sent and leave as
flits. From 16 cycles after the pulse, no handshake or framing output of the
netlist may be unknown, and no output may differ from the RTL's (payload only
where its valid is 1). Both calendar macros start cleared, because a word that
was never written fails its fixed pattern in the chip and reads as an idle
slot, while the four-state macro model would read X. The check passes with
the pulse 1, 7, 50 and 301 cycles after the release. With the chip reset taken
out of the core reset steps it fails, with an unknown output in 6,068 of the
6,102 cycles judged (``make four-state-gates-negative``).

Placed timing at SS is listed with its result in Sesia-FCP design review.
The clock skew script and the scan shift simulation are described in
sections Clocking and Scan.


Decisions from the protocol models
----------------------------------

The models led to the decisions below.

* No word of a packet cut by a half reset may land after the rollback. A
  word that the core captured just before the assertion is written at the
  next even edge, and a rollback done only at the first edge of the reset
  would let it reopen its packet, with the sender's later words appended
  behind a lost one. The core clears its handoff register on every edge
  while it sees the half reset and rolls the open packets back after it, and
  the reset must last at least two ``clk_half`` edges as seen by the core,
  which the 32-cycle minimum covers.
* A word sent at the first ``clk_half`` edge at which the internal half
  reset is seen is lost. ``noc_ready`` is a ``clk_half`` register with a
  synchronous reset, so it is still 1 before that edge and the sender counts
  a transfer. The input register is in reset and keeps nothing. Since the
  synchronizer also delays the assertion, this is the third ``clk_half`` edge
  after the pin falls, and the word of the second edge is lost as well,
  because the core clears its handoff register by then. The clear repairs the
  sender's count, and the packet is lost whole, never as a fragment.
* A core reset in the middle of a packet that is already partly on the
  ``mac_`` pins cuts it with no ``mac_eop`` and no ``mac_error`` (section
  Resets).
* ``noc_ready`` stays 0 in the clear cycle. Otherwise a word sent on an old
  credit is taken and the ring holds one word more than its size. A word the
  sender was already offering when the clear came must be withdrawn for the
  same reason, and ``noc_ready`` stays 0 in the next cycle too, so that the
  sender can do it. In the RTL the re-advertise walk keeps ``noc_ready`` at 0
  for 39 ``clk_half`` cycles after the clear.
* A word is counted as occupied in the input register until the core takes
  it, and in the core after that, never in both. The occupied count used by
  the re-advertise is ring entries plus the handoff register plus a valid
  input word not yet taken.
* The scheduler samples the head, its single-flit flag and the committed test
  together in one cycle. A committed test taken a cycle after the flag read
  could see a word whose flag was written in between, and the word would be
  issued and charged with a stale flit count. The earliest issue of a word is
  therefore 3 cycles after its write cycle begins, edge h+5 for a word
  transferred at edge h (Sesia-FCP ports and registers, section Ingress
  timing).
* The charge compares the registered token count, not the refilled value, and
  the merged write stores min(tokens + rate, burst) less the charge.
* The refill index steps one circuit per core cycle and starts at circuit 0
  after a core reset. With an even ``CIRCUITS`` a circuit's refill always
  falls on the same parity, and only circuits refilled in odd cycles, where
  charges happen, would see the merged write. ``CIRCUITS`` = 39 is odd, so
  every circuit meets it. At an even size the testbench must pace a circuit
  of each parity.

What the models leave out:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Model
     - Not covered
   * - ``model/credit_protocol.m``
     - ring pointer wrap, circuits that are off or out of range, over-long
       packets beyond ``max_packet`` + 1 words, ECC, counters, AXI, the qtr
       reset, the calendar, tokens and slot prediction (replaced by free
       choices of the scheduler and backlog), more than one reset or enable
       change per ``clk_half`` cycle other than both resets asserting
       together, configuration changes while disabled, drain checks from
       states in reset or disabled, and the order of packets that have both
       been in the ring for more than three steps
   * - ``model/queue_pacing.m``
     - slot boundaries, LEAD and the end-of-slot cut (the calendar may name
       any circuit for any issue), resets other than the rollback, ``PACE``
       writes, ECC, the egress drop at a lost boundary, ``mac_sop`` and
       ``mac_eop``, the abandon and over-long rules, and ingress timing
       beyond one ``clk_half`` cycle from credit to write
   * - both
     - more than two circuits, so a refill index over more than two circuits
       and arbitration among more than two circuits are not covered
