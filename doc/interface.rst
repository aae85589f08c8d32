Sesia-FCP ports and registers
=============================

Sesia-FCP (block ``sesia_fcp``) is one port of the training-fabric chip. It
takes packets from the on-die network as 512-bit words on ``clk_half``, keeps
them in a ring per circuit, and sends each circuit's words to the link MAC as
256-bit flits on ``clk_core`` in the time slots that the chip calendar gives
that circuit. The sender is paced by credits that the port returns per
circuit. Software configures the port through an AXI4-Lite slave.

The block is built with ``CIRCUITS`` = 39, the RTL default, and the examples
below use that size. The parameter may be set from 32 to 96, and circuit
numbers are 7 bits wide at every size, so circuits 39 to 127 are out of range
in the built block.


Ports
-----

Inputs on ``clk_half`` and ``clk_qtr`` are sampled at the rising edges of that
divided clock, and outputs on them change only just after those edges. Every
such edge is also a ``clk_core`` rising edge.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 800 MHz clock from the spine. Root of all three functional clocks.
   * - ``spine_sync``
     - in
     - 1
     - clk_core
     - Sync pulse from the spine, high for one ``clk_core`` cycle. Sets the
       phase of the divided clocks.
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan clock, used when ``test_mode`` = 1.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk_core`` domain, active low.
   * - ``half_rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk_half`` domain, active low.
   * - ``qtr_rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk_qtr`` domain, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 puts every register on ``scan_clk`` and bypasses the reset
       synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Connected by scan insertion.
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Scan chain inputs. Connected by scan insertion.
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Scan chain outputs. Tied to 0 in the RTL and connected by scan
       insertion.

Ingress link and credit return (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``noc_valid``
     - in
     - 1
     - clk_half
     - A word is offered.
   * - ``noc_ready``
     - out
     - 1
     - clk_half
     - The port can take a word.
   * - ``noc_data``
     - in
     - 512
     - clk_half
     - The word. Byte i is bits [8i+7:8i].
   * - ``noc_circuit``
     - in
     - 7
     - clk_half
     - Circuit of the word.
   * - ``noc_sop``
     - in
     - 1
     - clk_half
     - First word of a packet.
   * - ``noc_eop``
     - in
     - 1
     - clk_half
     - Last word of a packet.
   * - ``noc_bytes``
     - in
     - 6
     - clk_half
     - Valid bytes minus one. Read only with ``noc_eop``, and every other
       word counts as 64 bytes.
   * - ``noc_credit_valid``
     - out
     - 1
     - clk_half
     - A credit return is on the pins this cycle.
   * - ``noc_credit_circuit``
     - out
     - 7
     - clk_half
     - Circuit of the return.
   * - ``noc_credit_count``
     - out
     - 4
     - clk_half
     - Number of credits returned, 1 to 15.
   * - ``noc_credit_clear``
     - out
     - 1
     - clk_half
     - The sender must set its credit count of every circuit to 0 and
       withdraw a word it is offering (see Transfer).

Egress to the MAC (east)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mac_valid``
     - out
     - 1
     - clk_core
     - A flit is on the pins. The MAC has no ready signal.
   * - ``mac_flit``
     - out
     - 256
     - clk_core
     - The flit.
   * - ``mac_circuit``
     - out
     - 7
     - clk_core
     - Circuit of the flit.
   * - ``mac_sop``
     - out
     - 1
     - clk_core
     - First flit of a packet.
   * - ``mac_eop``
     - out
     - 1
     - clk_core
     - Last flit of a packet.
   * - ``mac_bytes``
     - out
     - 5
     - clk_core
     - Valid bytes of this flit minus one. It is 31 unless ``mac_eop`` = 1.
   * - ``mac_error``
     - out
     - 1
     - clk_core
     - The flit must not be trusted (uncorrectable ECC error, or the close
       flit of a packet cut at a lost boundary).

When ``mac_valid`` = 0 the other ``mac_`` outputs are 0. In the same way
``noc_credit_circuit`` and ``noc_credit_count`` are 0 while
``noc_credit_valid`` = 0.

Register access and time base (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_awvalid``
     - in
     - 1
     - clk_half
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - clk_half
     - Write address ready.
   * - ``axi_awaddr``
     - in
     - 16
     - clk_half
     - Write byte address.
   * - ``axi_wvalid``
     - in
     - 1
     - clk_half
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - clk_half
     - Write data ready.
   * - ``axi_wdata``
     - in
     - 32
     - clk_half
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - clk_half
     - Ignored. Every write writes all 32 bits.
   * - ``axi_bvalid``
     - out
     - 1
     - clk_half
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - clk_half
     - Write response ready.
   * - ``axi_bresp``
     - out
     - 2
     - clk_half
     - Write response.
   * - ``axi_arvalid``
     - in
     - 1
     - clk_half
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - clk_half
     - Read address ready.
   * - ``axi_araddr``
     - in
     - 16
     - clk_half
     - Read byte address.
   * - ``axi_rvalid``
     - out
     - 1
     - clk_half
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - clk_half
     - Read data ready.
   * - ``axi_rdata``
     - out
     - 32
     - clk_half
     - Read data.
   * - ``axi_rresp``
     - out
     - 2
     - clk_half
     - Read response.
   * - ``time_valid``
     - in
     - 1
     - clk_qtr
     - ``time_count`` is valid this ``clk_qtr`` cycle.
   * - ``time_count``
     - in
     - 32
     - clk_qtr
     - Chip time in ``clk_qtr`` cycles.

The port has no other pins. The AXI4-Lite slave has no PROT signals.


Clocks and the sync pulse
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Used for
   * - ``clk_core``
     - port ``clk_core``
     - 1.25 ns
     - buffer, queues, calendar, pacing, credits, egress, ``mac_`` pins
   * - ``clk_half``
     - divide-by-2 of ``clk_core``
     - 2.5 ns
     - ingress link, credit output, AXI4-Lite
   * - ``clk_qtr``
     - divide-by-4 of ``clk_core``
     - 5 ns
     - time base and slot counter
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - every register in scan shift

The divided clocks come from a free-running 2-bit divider on ``clk_core``.
The sync pulse only sets its phase. Let edge n be the ``clk_core`` rising edge
that samples ``spine_sync`` = 1. When that pulse sets the phase, edge n
registers the pulse, edge n+1 loads the divider, and ``clk_half`` and
``clk_qtr`` both rise at edge n+2. From then on ``clk_half`` rises at edges
n+2+2i and ``clk_qtr`` at edges n+2+4i. A later pulse agrees with the running
phase when it is sampled at an edge m with m - n a multiple of 4.

Only the first pulse after a chip reset sets the phase, and ``STATUS.phase_locked``
then reads 1. A later pulse that agrees changes nothing. A later pulse that
disagrees is ignored and counted in ``SYNC_MISS``, because moving the phase
under traffic would shorten a divided cycle. A reset of ``clk_core`` alone
keeps the divider and the lock. The divider has no reset, because a reset
that stopped it would also stop the divided clocks that the ``clk_half`` and
``clk_qtr`` registers need to see their own resets. Before the first pulse it
runs from an unknown state (X in a four-state simulation, so the divided
clocks do not toggle there until a pulse arrives), and the first pulse may
shorten one divided cycle. The port therefore keeps every domain in reset
after a chip reset until the first pulse has set the phase (see Resets), and
no transfer can take place on unaligned clocks.

A pulse while the chip reset is held loads the divider but neither locks it
nor is checked or counted. The first pulse after the chip reset loads it
again and sets ``phase_locked``. Seen at the pins this is the same as
ignoring pulses during the reset, and in a four-state simulation it gives
defined divided clocks, and working ``clk_half`` and ``clk_qtr`` reset
synchronizers, before the reset ends.

An even cycle is a ``clk_core`` cycle that begins on a ``clk_half`` rising edge,
and the others are odd. Buffer writes take even cycles and buffer reads odd
ones.

In test mode every register runs on ``scan_clk``. The divided clocks are then
``scan_clk`` through a delay matched to the divider, so all registers see one
clock.


Resets
------

Each of ``core_rst_n``, ``half_rst_n`` and ``qtr_rst_n`` may change at any
time and passes a two-flop synchronizer on its own clock, for the assertion
as well as the release. Every internal reset therefore changes only at an edge
of its own clock, two edges after the pin. The core reset then takes two more
steps, each at the end of an even ``clk_core`` cycle (an edge that is not a
``clk_half`` edge): the first closes the ports, and the second, two
``clk_core`` edges later, resets the core logic. All three low together form
the chip reset, which has its own synchronizer on ``clk_core``. The logic uses
synchronous resets from these signals. Test mode bypasses the synchronizers
and the steps. The clocks must run during a reset: ``clk_core`` at its pin,
and the divided clocks from the free-running divider.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reset
     - Minimum low time (``clk_core`` cycles)
     - Internal reset follows the pin by
   * - ``core_rst_n``
     - 34
     - 2 ``clk_core`` edges (the core logic 5 or 6)
   * - ``half_rst_n``
     - 36
     - 2 ``clk_half`` edges
   * - ``qtr_rst_n``
     - 40
     - 2 ``clk_qtr`` edges
   * - chip reset, counted from the moment the last of the three goes low
     - 40
     - 2 ``clk_core`` edges

After a chip reset the port holds all three domains in reset until the first
``spine_sync`` has set the divider phase, and then for 40 more ``clk_core``
cycles, counted from the edge at which ``phase_locked`` rises. Each domain
then leaves reset through its synchronizer. Until then every ready output is
0, and no credit, clear or flit leaves the port. For example, with the chip
reset released at edge r (the second ``clk_core`` edge that samples a reset
pin high) and the pulse sampled at edge n >= r, ``phase_locked``
rises at edge n+1, the hold ends at edge n+41, the core synchronizer releases
at edge n+43, the core logic leaves reset after edge n+46 and the
re-advertise sequence follows. A reset of one domain
alone does not wait for a pulse.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - ring pointers, open-packet flags, single-flit flags, buffer read and
       write pipelines, tokens, pending credits, egress, the counters
       ``DROPS`` to ``LOST_FLITS``, ``INJECT`` (its fields and armed bit)
     - configuration (``CTRL``, ``CONFIG``, ``RING``, ``PACE``), calendar
       contents and selection, divider phase and lock, ``SYNC_MISS``
   * - ``half_rst_n``
     - ingress input registers, the AXI slave, the credit output register.
       Open packets of every circuit are rolled back to the committed tail
       and their open flags cleared.
     - committed packets (they leave normally), configuration, counters
   * - ``qtr_rst_n``
     - the slot tracker and its lock
     - queues, packets, configuration, counters
   * - chip reset
     - all of the above, and configuration, calendar selection (back to A),
       ``CTRL.enable``, phase lock, ``SYNC_MISS``
     - calendar contents (the macros are never cleared)

Configuration and the calendar selection are cleared by the chip reset only,
so a reset of one domain never changes the ring layout or the active calendar
under the other two.

Ports during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. Because
the assertion passes the synchronizer, the ports keep working for two edges
of the domain's own clock after the pin falls, and for a core reset until
``clk_core`` edge 4 or 5. Below, edge k after assertion
means the k-th rising edge of the named clock after the pin falls.

* ``core_rst_n`` or ``half_rst_n`` low: ``noc_ready``, ``axi_awready``,
  ``axi_wready`` and ``axi_arready`` are 0 from the first ``clk_half`` edge
  at which the reset is seen until the re-advertise sequence has finished. For
  ``half_rst_n`` that is ``clk_half`` edge 3. For ``core_rst_n`` it is
  ``clk_core`` edge 4 when ``clk_core`` edge 2 is a ``clk_half`` edge, and
  edge 5 otherwise. A ready output that is 1 just before that edge can still
  complete one transfer at it. The core logic clears its registers one
  ``clk_core`` edge later (edge 5 or 6), so every transfer completes before
  the core is in reset. A word transferred at an edge before that is counted
  by the sender, and it is lost unless the core placed it before its logic
  was reset. The clear that follows makes the sender's credits for lost words
  void. The open packet is rolled back, and the later words of the packet
  arrive with no open packet and are dropped, so no fragment of it leaves.
* ``core_rst_n`` low: ``noc_credit_valid`` and ``noc_credit_clear`` are 0 from
  the same ``clk_half`` edge as the ready outputs, and ``mac_valid`` is 0 from
  ``clk_core`` edge 5 or 6 (as the core logic) until traffic resumes. At most
  one credit return may still reach the pins after the internal reset is
  asserted. It is made void by the clear. Slots are served again from the
  first boundary at least 8 core cycles after the release of the core logic,
  and the rest of the slot running at the release sends nothing.
  A packet of which some flits have already left is cut at the ``mac_`` pins
  with neither ``mac_eop`` nor ``mac_error``, and the next flit of that circuit
  carries ``mac_sop``. The cut can fall between the two flits of one word.
  The MAC must treat a core reset as the end of every packet in flight.
* ``half_rst_n`` low: ``noc_credit_valid`` and ``noc_credit_clear`` are 0 from
  ``clk_half`` edge 3 after assertion. An AXI transaction in flight is lost,
  and a write among them may already have been applied. The master starts it
  again after the reset, except a ``CTRL.swap`` write, which it repeats only
  if ``STATUS.swap_pending`` reads 0 and ``STATUS.active`` is unchanged.
* ``qtr_rst_n`` low: from ``clk_qtr`` edge 3 after assertion no slot is served.
  Words already issued toward a slot boundary are dropped at the egress and
  counted in ``LOST_FLITS``, as for a time-base jump. The running slot is
  lost as at a jump, with J the ``clk_qtr`` edge 3 after assertion. The
  ingress, credits and AXI carry on.

The AXI slave is not reset by ``core_rst_n``. A transaction in flight when
``core_rst_n`` is asserted gets its response after the reset has ended. A
write in flight is applied exactly once: a write that the core applied before
its reset is answered after the reset without being applied again, and any
other is applied after the reset. One ``CTRL.swap`` write therefore gives one
swap, and one ``INJECT`` write arms one injection.

In the first ``clk_half`` cycle after ``core_rst_n`` or ``half_rst_n`` goes
high, every ready output is still 0, because the synchronizer holds the reset
for two more edges and the re-advertise sequence follows. A word or AXI
request offered in that cycle waits. After ``qtr_rst_n`` goes high the tracker
is unlocked, and it locks on the first valid ``time_count`` (see Slot
tracking). The other ports are unaffected in that cycle.

Re-advertise sequence
~~~~~~~~~~~~~~~~~~~~~

The port runs this sequence after ``core_rst_n`` or ``half_rst_n`` is released
(also after the chip reset), and again whenever ``CTRL.enable`` goes from 0
to 1:

1. ``noc_ready`` stays 0.
2. ``noc_credit_clear`` is 1 for exactly one ``clk_half`` cycle, with
   ``noc_credit_valid`` = 0 in that cycle. ``noc_ready`` is 0 in the clear
   cycle and in the ``clk_half`` cycle after it, so the sender has one cycle
   to see the clear and withdraw a word it is offering.
3. Every circuit's pending credits are set to its ring size less its occupied
   entries.
4. Once every circuit has been set, ``noc_ready`` is 1 if ``CTRL.enable`` = 1,
   the AXI ready signals follow the protocol, and credits are returned
   normally. No credit is returned between the clear and that point.

The clear is on the pins from the second ``clk_half`` edge after the internal
release (for a core reset, the release of the core logic), counting the
release edge itself when it is a ``clk_half`` edge. The pending counts are then set one circuit per
``clk_half`` cycle, so ``noc_ready`` rises about 2 x ``CIRCUITS`` + 6
``clk_core`` cycles after the internal release (84 at ``CIRCUITS`` = 39).
The clear must be on the pins within ``CIRCUITS`` + 8 ``clk_half`` cycles after
the reset pin goes high (after a chip reset, after the end of the hold
described under Resets), and ``noc_ready`` must rise within ``CIRCUITS`` + 8
``clk_half`` cycles after the clear. The testbench checks both bounds. In the
built block the walk keeps ``noc_ready`` at 0 for ``CIRCUITS`` ``clk_half``
cycles after the clear, well past the one cycle that step 2 requires.

The sequence runs after a release even when ``CTRL.enable`` = 0 (as it is after
the chip reset), so that the AXI slave becomes ready for configuration. While
``CTRL.enable`` = 0, ``noc_ready`` stays 0, no credit is returned and no buffer
read is scheduled. Every ring is held empty, so words still in the buffer
when ``CTRL.enable`` falls are discarded without a count, and open packets are
closed. Reads already issued leave normally, and every packet that has begun on
the ``mac_`` pins is then ended by a close flit (Disabling in mid-packet).

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every register clears at the first edge of its own clock after its internal
reset is asserted (for the core, the core logic reset). The internal reset lasts as long as the pin is low, give or
take one cycle of its own clock, because both of its edges are sampled by the
synchronizer. The minimum length is set by the cross-domain work that must
also finish while the reset is held. The other domain must see the reset, and
a handshake between the two must complete or be abandoned. The table counts
the longest case, ``half_rst_n``, in ``clk_core`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk_core`` cycles
   * - sampling of the pin, one ``clk_half`` cycle
     - up to 2
   * - the core sees the reset through one register and rolls back the open
       packets of every circuit
     - 2
   * - an AXI write already handed to the core configuration store finishes
       its request and acknowledge handshake
     - up to 8
   * - a credit return already handed from the core to the ``clk_half``
       output register is dropped, and the core stops its handoff
     - up to 4
   * - total
     - 16

For ``qtr_rst_n`` the tracker needs one ``clk_qtr`` edge (up to 4 cycles) and
its ``clk_core`` back end one register and one cycle to clear the lookahead
and the boundary countdown, 6 to 8 in all. A core reset clears its own
registers at the first edge and then needs up to 8 cycles to close the AXI and
credit handshakes that wait on the core. The chip reset synchronizer needs two
``clk_core`` edges. Thirty-two cycles are twice the longest chain. When the
assertion was asynchronous, the internal reset lasted the pin time plus the
two release edges of the synchronizer. It now loses those two edges at the
assertion, so each minimum in the table under Resets is 32 cycles plus two
cycles of the domain's own clock (34, 36 and 40), which keeps the internal
resets as long as before. The testbench must apply every reset at exactly its
minimum, alone and together.

The half reset must be seen by the core for at least two ``clk_half`` edges,
which the minimum covers. A word that the core captured just before the
assertion is written only at the next even edge, and if the rollback were
done before that write, the word would reopen its packet and the sender's
later words would be appended behind a lost one. The core therefore clears
its handoff register on every edge while it sees the half reset, and rolls
the open packets back in the re-advertise that follows, so no word of the
cut packet can land after the rollback.


Ingress and credits
-------------------

Transfer
~~~~~~~~

A word is transferred at a ``clk_half`` edge where ``noc_valid`` and
``noc_ready`` are both 1. ``noc_ready`` is not back-pressure. It is 1 whenever
the port is enabled, out of reset and re-advertised, and flow control is done
with credits alone. The sender must obey these rules:

* One credit is spent per word, per circuit.
* Words of one packet are sent in order, and so are packets of one circuit.
* Packets of different circuits may interleave word by word.
* ``noc_credit_clear`` cancels a word that the sender is offering. A sender
  that sees the clear with ``noc_valid`` = 1 lowers ``noc_valid`` in the next
  ``clk_half`` cycle and offers that word again only against a credit returned
  after the clear. ``noc_ready`` is 0 in both cycles, so the word is never
  taken on the credit that the clear voided.

A word arriving on a circuit without a credit is a fault of the sender, and
the port behaviour after it is not defined. A word on a circuit that is off or
out of range needs no credit and is dropped as the Packets table says.

For example, circuit 5 has a 16-word ring and its sender holds a middle word W
of a packet with ``noc_valid`` = 1 while a core reset keeps ``noc_ready`` at 0.
After the release the port sends the clear and sets the pending credits of
circuit 5 to 16. The sender drops W, and its credit count for circuit 5 is 0. It gets 16
credits back, and W follows only with one of them. W has no ``noc_sop`` and its
packet is no longer open, so the port drops it and returns its credit, and
the sender again holds 16 credits for 16 entries. A sender that kept W on the
bus would have it taken on the voided credit and would end with 17.

Credit return
~~~~~~~~~~~~~

An entry of a ring is freed when its buffer read is issued, and a freed entry
becomes one pending credit of its circuit. A dropped word (other than a word
on a circuit that is off) also becomes a pending credit. The port returns
pending credits as (``noc_credit_circuit``, ``noc_credit_count``) with the
count from 1 to 15, at most one return per ``clk_half`` cycle. A return
carries all pending credits of its circuit, or 15 when more are pending.
Circuits with 8 or more pending credits are served first, in round-robin
order, and any circuit with pending credits is served, again in round-robin
order, when none has 8. The number of credits returned is exact.

Credit invariant
~~~~~~~~~~~~~~~~

A word counts as occupied from the ingress input register until its entry is
freed. A credit counts as pending until it is on the pins, including a credit
in the output register. At every ``clk_half`` edge and for every circuit c::

    occupied(c) + held by sender(c) + pending(c) = ring size(c)

The invariant holds at every edge except from the assertion of ``core_rst_n``
or ``half_rst_n`` to the end of the clear that follows. Seen from the pins,
after a clear the credits the sender has received for c less the words it has
sent on c never exceed the ring size of c, and once traffic stops and the
rings drain the sender holds exactly the ring size of c.

Packets
~~~~~~~

Each circuit has an open-packet flag. The port treats each word as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Word
     - Outcome
   * - on a circuit whose ring size is 0, or with ``noc_circuit`` >=
       ``CIRCUITS``
     - dropped and counted in ``DROPS``, no credit returned
   * - with ``noc_sop``
     - starts a packet and sets the open flag. An open packet on the same
       circuit is abandoned first. Its words are dropped and counted in
       ``DROPS``, and their credits are returned.
   * - without ``noc_sop`` on a circuit with no open packet
     - dropped and counted in ``DROPS``, its credit returned
   * - the word that would make the packet longer than the circuit's packet
       limit (see Ring sizing)
     - the whole packet is dropped (the words written so far are rolled
       back) and counted once in ``OVERLONG``, the credits of all its words
       are returned and the open flag clears
   * - with ``noc_eop`` on an open packet
     - commits the packet. The committed tail moves, the open flag clears and
       the packet becomes visible to the scheduler.

A word with ``noc_sop`` and ``noc_eop`` together is a one-word packet. After an
over-long packet is dropped, its remaining words arrive without ``noc_sop`` and
are dropped one by one by the third rule, each with its credit. The words of
an over-long packet and those rolled back by ``half_rst_n`` are not counted in
``DROPS``.

Because only committed packets are visible, a packet cut by a reset or a drop
never leaves in part, and the tail of such a packet never leaves as a packet
of its own.

Ring sizing
~~~~~~~~~~~

A ``RING[c]`` write is refused only while the port is enabled or when
base + size > 256, so every ring from 1 to 256 words is accepted. Each circuit
has a packet limit, the smaller of ``CONFIG.max_packet`` and its ring size. A
packet stays invisible until its last word is written, so a packet longer
than its ring would spend every credit of the circuit without a commit. The
over-long rule of the table above drops it instead. The word that makes the
packet too long is

* word max_packet + 1, when the ring holds more than max_packet words, and
* the word that fills the ring (word ``size``), when the ring holds
  max_packet words or fewer and that word does not carry ``noc_eop``. The
  sender could never get a credit for the next word, so the port cannot wait
  for it.

On a one-word ring only one-word packets pass, and a start word without
``noc_eop`` is dropped as over-long on its own. For example, with
max_packet = 8 and all 39 circuits on rings of 6 words (234 entries), a
6-word packet passes. A 7-word packet is dropped at its sixth word and
counted once in ``OVERLONG``, its six credits are returned, and its seventh
word then arrives with no open packet and is dropped and counted in ``DROPS``.
The circuit keeps working.

The sum of all rings must not exceed 256 entries and rings must not overlap.
The port checks ``base + size`` <= 256 but not overlap. A ring as long as its
circuit's longest packet carries traffic, but it refills at line rate only if
it also covers the credit round trip, the time between the freeing of an
entry and the first possible read of the word sent on its credit. A circuit
that must refill at line rate within a slot therefore needs a ring of at least
its longest packet plus 6 words.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Round trip step
     - ``clk_core`` cycles
   * - read issue frees the entry, pending credit counted
     - 1
   * - credit chosen and handed to the ``clk_half`` output register
     - 2
   * - credit on the pins, registered by the sender
     - 2
   * - sender drives the word, word in the input register
     - 2
   * - check bits added, handed to the core, committed tail moved
     - 2
   * - earliest read of the new word
     - 3
   * - total
     - 12

Twelve core cycles are 6 ``clk_half`` cycles, and the ingress takes one word
per ``clk_half`` cycle, so 6 words are in transit at line rate. For example,
with max_packet = 8 such a circuit needs 14 words, and at most 18 of them fit
in the buffer beside no other rings.

Ingress timing
~~~~~~~~~~~~~~

A word transferred at ``clk_half`` edge h (a ``clk_core`` edge) is in the input
register after h. Its check bits and tag are formed in the next ``clk_core``
cycle, and it is in the core handoff register after edge h+1. The write
address, data and tag registers beside the macros are loaded at edge h+2, so
the macro sees the write during the even cycle that starts there and takes it
at edge h+3. The committed tail of a packet whose last word is transferred at
edge h moves at edge h+2, and the earliest read of that word is issued at
edge h+5.


Flit format and order
---------------------

A word leaves as two flits on consecutive ``clk_core`` cycles, bits [255:0]
first and bits [511:256] second. The last word of a packet with 32 valid bytes
or fewer (``noc_bytes`` <= 31) leaves as one flit of bits [255:0]. Valid bytes
are always the low-numbered ones. Bytes past the valid count are carried as
received and must be ignored by the MAC.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Flit
     - ``mac_sop``
     - ``mac_eop``
     - ``mac_bytes``
     - Bits
   * - first flit of a two-flit word
     - the word's ``noc_sop``
     - 0
     - 31
     - [255:0]
   * - second flit of a word without ``noc_eop``
     - 0
     - 0
     - 31
     - [511:256]
   * - second flit of a word with ``noc_eop`` (``noc_bytes`` >= 32)
     - 0
     - 1
     - ``noc_bytes`` - 32
     - [511:256]
   * - only flit of a word with ``noc_eop`` (``noc_bytes`` <= 31)
     - the word's ``noc_sop``
     - 1
     - ``noc_bytes``
     - [255:0]

``mac_sop`` is taken from the start bit stored with the word, so a packet that
continues into a later slot of its circuit does not show a new start there.
For example, a 20-word packet on a 16-cycle slot leaves 8 words in the first
slot, and its ninth word opens the next slot of that circuit with
``mac_sop`` = 0.

The words of one circuit leave in the order they were committed. After a
one-flit word the next word starts two cycles later, so ``mac_valid`` is 0
for one cycle.


Slot tracking
-------------

Slots and epochs
~~~~~~~~~~~~~~~~

A slot is L = 2^k ``clk_qtr`` cycles long, with k = ``CONFIG.slot_shift`` from 2
to 15, so the shortest slot is 4 ``clk_qtr`` cycles (16 ``clk_core`` cycles).
The slot index is (time >> k) mod 256 and the epoch is time >> (k + 8), so an
epoch has 256 slots. A slot boundary is the ``clk_qtr`` edge that samples
``time_valid`` = 1 with ``time_count`` a multiple of L, or the edge at which a
locked tracker's own count reaches a multiple of L while ``time_valid`` = 0.
The ``clk_core`` edge that coincides with it is called edge b below, and it is
always an even edge.

For example, with the reset value k = 4 a slot is 16 ``clk_qtr`` cycles (64
core cycles, 80 ns). A boundary is sampled when ``time_count[3:0]`` = 0, the
slot index is ``time_count[11:4]`` and the epoch ``time_count[31:12]``.

Lock and time jumps
~~~~~~~~~~~~~~~~~~~

The tracker locks on the first valid count after a ``qtr_rst_n`` or chip reset
and from then keeps its own count, adding one per ``clk_qtr`` cycle. Cycles
with ``time_valid`` = 0 are bridged by the own count. A valid count that
differs from the own count is a jump, and the tracker takes the new count.
A slot is served only if its boundary comes at least 4 ``clk_qtr`` cycles
after the count that locked or relocked the tracker. Earlier slots send
nothing. When the first served boundary is only 4 to 7 ``clk_qtr`` cycles
after the lock, the tracker may hand the circuit over late. Its flits, if
any, belong to the slot circuit, and the latency rule below applies from the
next boundary on. ``STATUS.tracker_locked`` shows the lock.

Calendar lookahead
~~~~~~~~~~~~~~~~~~

During slot s the tracker reads the active calendar entry of slot s+1 within
the first 8 ``clk_core`` cycles after boundary s. The circuit and a strobe for
boundary s+1 reach the scheduler in the cycle that starts 8 ``clk_core`` edges
before that boundary, which at the shortest slot (16 cycles) is the edge by
which the read must be done. An entry with valid = 0, with an uncorrectable
check or with a circuit >= ``CIRCUITS`` (39 to 127 in the built block) leaves
its slot idle.

Read issue and slot latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read is issued when the read address register beside the macros is loaded
at an odd edge, so that the macro reads during the odd cycle that starts
there. At every odd edge the scheduler issues at most one read, for the
circuit that will own the link LEAD cycles later. It issues when that circuit
has a committed word and at least as many tokens as the word has flits. The
flit count comes from a single-flit flag kept for each buffer entry, set when
the word ends its packet with ``noc_bytes`` <= 31. LEAD is odd and is chosen
so that the first flit of a slot leaves at b+2. LEAD is 5. The read address
register is loaded at b-3, the macro is clocked at b-2, and the read data, the
syndrome, the corrected flit and the ``mac_`` output registers are loaded at
b-1, b, b+1 and b+2.

Slot latency is counted in ``clk_core`` edges from edge b to the edge after
which the flit is on the pins. When the slot circuit has a committed word and
enough tokens at least LEAD + 4 cycles before boundary b, ``mac_valid`` = 1
with ``mac_circuit`` equal to that circuit at b+2. The specification's limit
is 12. A circuit that meets this condition only later starts later in its
slot, and its flits then leave on the next free odd issue. A slot that begins
with the discarded rest of a cut packet (see Lost boundary) sends its first
flit only after those reads, so the limit does not apply to it.

No read is issued whose flits would leave after the next boundary plus one,
so a slot ends cleanly. A slot that starts at edge b and lasts 4L core cycles
has flits from b+2 to b+4L+1, at most 2L words. For the shortest slot that is
16 flits (8 words), the line rate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event (LEAD = 5)
     - ``clk_core`` edge
   * - entry of the next slot read from the active calendar
     - from b - 4L, done by b - 4L + 8
   * - circuit and boundary strobe at the scheduler
     - b - 8
   * - head word, single-flit flag and tokens of the slot circuit checked
     - b - 5 to b - 3
   * - first read address register loaded (odd edge)
     - b - 3
   * - macro read clock
     - b - 2
   * - first flit on the ``mac_`` pins
     - b + 2
   * - last flit of the slot on the pins
     - b + 4L + 1


Calendar swap
-------------

Software writes the shadow calendar through ``CALENDAR[s]`` and asks for a swap
by writing 1 to ``CTRL.swap``. ``STATUS.swap_pending`` (also read as
``CTRL.swap``) stays 1 until the swap has happened. The request is sampled at
the lookahead read of slot 0 of the next epoch, which the tracker makes during
slot 255. At that read the tracker's read select and the AXI shadow select
change together, so slot 0 of the new epoch is served from the new active
calendar. ``STATUS.active`` flips and ``swap_pending`` clears 2 ``clk_core``
edges after boundary 255. A request that reaches the core after
that read waits for the following epoch.

Measured from the write response of ``CTRL.swap``:

* A response 8 or more ``clk_core`` cycles before boundary 255 takes effect at
  the coming epoch.
* A response 16 or more ``clk_core`` cycles after boundary 255 waits one more
  epoch.
* In between, the outcome is free.

The tracker also reads the next entry when it locks or relocks, so a lock
inside slot 255 or on its boundary takes a pending swap. A swap needs a
locked tracker and happens whether the port is enabled or not.
A jump that skips the read of entry 0 delays the swap to the next read of
entry 0. Writing 1 to ``CTRL.swap`` while a swap is pending has no further
effect.

After a chip reset calendar A is active and neither calendar holds known
contents, so the active calendar may name any circuit until it has been
written. That does no harm while the port is disabled. To write both,
software fills B, requests a swap, waits until ``swap_pending`` = 0 and fills
A, which is then the shadow.


Pacing
------

Each circuit has an 8-bit token count, a rate and a burst (``PACE[c]``).
Tokens are charged per flit. A read issue subtracts the word's flit count (1
or 2) in the same cycle. A refill index steps through the circuits, one per
``clk_core`` cycle, and gives its circuit min(tokens + rate, burst). When a
refill and a charge meet on one circuit in one cycle, the result is
min(tokens + rate, burst) less the charge. The long-run rate is ``rate`` flits
per ``CIRCUITS`` core cycles when the burst is above the rate. With a lower
burst the tokens above it are lost at every refill. For example, rate = 13
at ``CIRCUITS`` = 39 gives one flit in three, about 68.3 Gb/s. After a core
reset the refill index starts at circuit 0.

Because ``CIRCUITS`` = 39 is odd, each circuit's refill falls in even and
odd cycles in turn, so every circuit meets the merged refill and charge. With
an even ``CIRCUITS`` a circuit is always refilled on the same parity, and only
the circuits refilled in odd cycles, where charges happen, would ever see the
merge.

The issue test compares the word's flit count with the registered token
count, not with the refilled value. A word with two flits and a single token
is not issued, even when the refill reaches its circuit in the same cycle,
and no token is taken. The issue cycle stays unused, and the word is tried
again on the next odd cycle of the circuit's slot. A burst below 2 is
refused, so every word can go once the bucket fills. Tokens are 0 after a
core or chip reset, so a circuit sends nothing until its first refill.

A ``PACE[c]`` write takes effect at a refill of that circuit. Every refill of c
that begins after the write response uses the new rate and burst, and a refill
between the acceptance of the write and its response may use either. Tokens
above a lowered burst are cut at the first refill that uses it. AXI never
writes the token count. A read of ``STAT[c]`` returns the count of one
``clk_core`` cycle between the acceptance of the read and its data, and which
cycle is free.


Error correction
----------------

Each 64-bit lane of a word has 8 check bits (Hsiao SEC-DED, 72/64), 64 check
bits a word, with check bits [8l+7:8l] covering data bits [64l+63:64l]. The
34-bit tag holds the circuit, start, end and valid bytes with SEC-DED check
bits over them, and its unused bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Tag bits
     - Field
   * - [6:0]
     - circuit
   * - [7]
     - start of packet
   * - [8]
     - end of packet
   * - [14:9]
     - valid bytes minus one
   * - [20:15]
     - check bits over [14:0]
   * - [33:21]
     - unused, 0

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Error in one word
     - Flits
     - Count
   * - one bit in a lane (data or check bits), in any number of lanes
     - corrected, ``mac_error`` = 0
     - ``ECC_CORRECTED`` + 1
   * - one bit in the tag
     - corrected, ``mac_error`` = 0
     - ``ECC_CORRECTED`` + 1
   * - two bits in one lane
     - every flit of the word has ``mac_error`` = 1
     - ``ECC_UNCORRECTED`` + 1
   * - two bits in the tag
     - every flit of the word has ``mac_error`` = 1, and its last flit has
       ``mac_eop`` = 1. ``mac_sop`` and ``mac_bytes`` of the word are
       undefined. The flit count follows the single-flit flag, and
       ``mac_circuit`` is the slot circuit. The rest of the packet is
       discarded as the rest of a cut packet (see Lost boundary).
     - ``ECC_UNCORRECTED`` + 1
   * - a bit in an unused tag bit
     - no effect
     - none

A word with both a correctable and an uncorrectable error counts only in
``ECC_UNCORRECTED``. The counters count words, not bits. A word counts when
it is read, also when its flits are then dropped or discarded.

Errors are injected through ``INJECT``. The next buffer write after the
``INJECT`` write has been applied flips the chosen bit (and the second bit when
enabled) of the chosen target, and ``INJECT.armed`` then clears. A word that
the packet rules drop is not written and leaves the injection armed. A bit
named as both first and second bit is flipped once. A buffer write
between the acceptance of the ``INJECT`` write and its response may or may not
take the injection. Two bits in one lane give an uncorrectable word, and two
bits in different lanes give two corrected lanes.


Lost boundary
-------------

A boundary is lost when the time base jumps or ``qtr_rst_n`` is asserted after
reads have been issued toward it. Flits of those reads are dropped at the
egress and each is counted in ``LOST_FLITS``. ``LOST_FLITS`` counts every
dropped flit of a read, also one of a rest being discarded, and never a close
flit. Their entries were freed at
issue, so their credits are returned as usual. The slot in which the jump
lands sends nothing, and later slots follow the lock rule above.

A packet that loses some of its flits this way is cut, and the MAC never sees
a shortened packet with ``mac_error`` = 0, nor flits without a preceding
``mac_sop``.

* The rest of a cut packet, up to and including its last word, is read in the
  circuit's later slots as usual (the reads take tokens and free their
  entries) and discarded at the egress. None of it leaves, and it is not
  counted in ``LOST_FLITS``. A word whose tag has an uncorrectable error
  never ends the discard, because its end bit cannot be trusted. The discard
  then ends at the first later word whose tag marks an end, or just before a
  word whose tag marks a start, which leaves as usual.
* If flits of the packet had already left, so that its ``mac_sop`` flit is on
  the MAC side, the circuit's next served slot begins with one close flit:
  ``mac_valid``, ``mac_eop`` and ``mac_error`` = 1, ``mac_sop`` = 0,
  ``mac_circuit`` the circuit, ``mac_bytes`` and ``mac_flit`` 0. It takes no
  token and no entry, and it leaves at b+2 like any first flit. The circuit's
  own words follow from b+4.
* If the packet's first flit was among the dropped ones, nothing more of it
  leaves.

For example, circuit 5 sends a six-word packet. Words 0 and 1 left in an
earlier slot of circuit 5, and words 2 and 3 have been read for the next
boundary when ``time_count`` jumps. Their four flits are dropped and counted
in ``LOST_FLITS``. In the next slot that serves circuit 5 the close flit
leaves first, then words 4 and 5 are read and discarded, and the next packet
of circuit 5 follows with ``mac_sop``. Had words 0 to 3 been the dropped
ones, no close would be sent and words 4 and 5 would be discarded. A close that is owed when a
core reset empties the rings is not sent. A ``CTRL.enable`` fall keeps it (below).

Let J be the ``clk_qtr`` edge that samples the jumped count. The tracker
marks the running slot lost at J + 2, and the scheduler issues nothing from
that edge. From J + 2 the running slot is lost as well. Every read still in
flight is dropped with its flits, which are counted in ``LOST_FLITS``, so the
last flit that leaves is on the pins after edge J + 1. The requirement, which
the testbench checks, is that no flit of the running slot leaves after J + 12
``clk_core`` edges. From then on no
flit leaves until a slot that the lock rule serves.

Disabling in mid-packet
~~~~~~~~~~~~~~~~~~~~~~~

A ``CTRL.enable`` fall ends every packet that has begun on the pins. The
flits of reads already issued still leave. Then every circuit whose packet has begun
on the pins without its last flit, and every circuit that owed a close, sends
one close flit as above in its own slot, whether the port is enabled again or
not. No other flit leaves while the port is disabled. If the port is enabled
before that slot, the close still goes first, at b+2, and the circuit's words
follow from b+4. A close dropped at a lost boundary during the disable is owed
again, and a core reset still clears every owed close unsent. A circuit with
no slot in the active calendar keeps its close until a calendar that gives it
a slot is active, a swap during the disable included.

``STATUS.closes_pending`` is 1 while the drain after a fall runs, while any
close is owed, one owed at a lost boundary included, and while a close flit is
in flight. Software waits for it to read 0 before it swaps the calendar, writes
``RING`` or ``CONFIG``, or hands the port over, and if it stays at 1 it gives
every circuit that owes a close a slot or applies a core reset. For a locked
tracker and a circuit that keeps its slot, the close leaves within 4L x G + 9
core cycles of the fall, where G is the largest distance in slots between the
circuit's slots (256 with one slot an epoch). The timing of each step is in
Sesia-FCP specification, section Closing packets at a disable.

For example, circuit 9 owns slot 40 and is three flits into a six-word packet
when software clears ``CTRL.enable`` in slot 100. Its flits already issued
leave, and in slot 40 of the next epoch a close flit with ``mac_eop`` and
``mac_error`` ends the packet, so the MAC never waits for the rest.


AXI4-Lite slave
---------------

The slave handles one transaction at a time in each direction. For a write it
raises ``axi_awready`` and ``axi_wready`` together in the cycle after it has
seen both ``axi_awvalid`` and ``axi_wvalid``, and raises ``axi_bvalid`` once the
write has been applied in the core. For a read it raises ``axi_arready`` in
the cycle after it has seen ``axi_arvalid``, and then ``axi_rvalid`` once the
data has been fetched. ``axi_bvalid`` or ``axi_rvalid`` is 1 at most 7
``clk_half`` cycles after the address handshake, calendar accesses included,
or 11 while a transaction of the other direction is in flight. The ready signals are 0 during a core
or half reset and until the re-advertise sequence that follows it has
finished. The re-advertise that runs when ``CTRL.enable`` rises does not hold
AXI off, so the enabling write gets its response as usual.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Response
     - Code
     - Meaning
   * - OKAY
     - 0
     - done
   * - SLVERR
     - 2
     - write refused, nothing changed
   * - DECERR
     - 3
     - no register at the address, nothing changed

Addresses are byte addresses of 32-bit registers. Unlisted addresses,
addresses with bits [1:0] not 0, and ``RING``, ``PACE`` and ``STAT`` of a
circuit >= ``CIRCUITS`` give DECERR. A write to a read-only register gets
SLVERR and changes nothing. Read-only fields and unused bits read as 0 and
ignore writes.

A read and a write may be in flight together, and their order is free unless
they touch the same register. Then a read accepted after the write response
sees the written value, and a read accepted before it sees either the old or
the new value.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 50 12

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - [31:16] 0x5EF0, [7:0] ``CIRCUITS``
     - 0x5EF00027
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] enable. [1] swap, write 1 to request, reads as ``swap_pending``.
     - 0
   * - 0x0008
     - ``STATUS``
     - RO
     - [0] active calendar (0 = A, 1 = B). [1] swap_pending. [2]
       tracker_locked. [3] phase_locked. [4] traffic_ready (``noc_ready`` may
       be 1). [5] closes_pending (Disabling in mid-packet).
     - 0
   * - 0x000C
     - ``CONFIG``
     - RW
     - [3:0] slot_shift, 2 to 15. [14:8] max_packet in words, 1 to 64.
     - 0x00000804
   * - 0x0010
     - ``SYNC_MISS``
     - RO
     - [15:0] disagreeing sync pulses
     - 0
   * - 0x0014
     - ``DROPS``
     - RO
     - [15:0] dropped words
     - 0
   * - 0x0018
     - ``OVERLONG``
     - RO
     - [15:0] packets dropped for length
     - 0
   * - 0x001C
     - ``ECC_CORRECTED``
     - RO
     - [15:0] corrected words
     - 0
   * - 0x0020
     - ``ECC_UNCORRECTED``
     - RO
     - [15:0] uncorrectable words
     - 0
   * - 0x0024
     - ``LOST_FLITS``
     - RO
     - [15:0] flits dropped at a lost boundary
     - 0
   * - 0x0028
     - ``INJECT``
     - RW
     - [9:0] first bit. [19:10] second bit. [20] second bit on. [23:22]
       target (0 data bits 0 to 511, 1 check bits 0 to 63, 2 tag bits 0 to
       33). [31] armed, cleared by the write that takes the injection.
     - 0
   * - 0x1000 + 16c
     - ``RING[c]``
     - RW
     - [7:0] base. [16:8] size in words, 0 = off.
     - 0
   * - 0x1004 + 16c
     - ``PACE[c]``
     - RW
     - [7:0] rate. [15:8] burst.
     - 0
   * - 0x1008 + 16c
     - ``STAT[c]``
     - RO
     - [8:0] occupied ring entries (a word still in the ingress registers
       is not counted). [23:16] tokens.
     - 0
   * - 0x2000 + 4s
     - ``CALENDAR[s]``
     - RW
     - [7] valid. [6:0] circuit. Entry s of the shadow calendar.
     - unknown

At ``CIRCUITS`` = 39 the per-circuit registers take 0x1000 to 0x126B, and
addresses from 0x1270 up to 0x1FFF give DECERR. A ``CALENDAR[s]`` read of an
entry whose check bits fail returns 0. The counters saturate at 0xFFFF and
clear on a core or chip reset, except
``SYNC_MISS``, which clears on the chip reset only. ``STATUS`` and ``CTRL.swap``
show live state. Configuration registers are cleared by the chip reset only.

Refused writes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Refused (SLVERR) when
   * - ``CONFIG``
     - ``CTRL.enable`` = 1, slot_shift < 2, or max_packet 0 or above 64
   * - ``RING[c]``
     - ``CTRL.enable`` = 1, or base + size > 256
   * - ``PACE[c]``
     - burst < 2
   * - ``CALENDAR[s]``
     - ``STATUS.swap_pending`` = 1
   * - ``INJECT``
     - target 3, a first bit past the target's width, or a second bit past
       it while [20] is 1
   * - read-only registers
     - always

A ``CONFIG`` write does not check rings already written, because every ring
size works with every max_packet (see Ring sizing).
``RING`` and ``CONFIG`` writes are taken only while the port is disabled, when
every ring is empty, so a new ring starts empty at its base. A new slot_shift
is in use by the write response, so the next boundary is the next count that
is a multiple of the new slot length.


Requests that meet
------------------

The cases below are the places where two requests can meet on one register,
memory or counter. Each has a fixed outcome, or its order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``PACE[c]`` write and a refill of c
     - refills after the write response use the new values, a refill between
       acceptance and response may use either
   * - refill and charge of one circuit in one cycle
     - merged, min(tokens + rate, burst) less the charge
   * - AXI and the charge loop
     - no conflict. AXI never writes the token count. ``PACE`` reaches it
       only through a refill and ``STAT`` only reads it.
   * - ``STAT[c]`` read and the charge loop
     - the token count of some cycle between acceptance and data (free)
   * - ``CALENDAR[s]`` write and the swap
     - refused with SLVERR while the swap is pending, so no write lands in the
       change cycle. Otherwise the write goes to the shadow.
   * - ``CALENDAR[s]`` write or read and the lookahead read
     - no conflict. AXI uses the shadow macro and the tracker the active one.
   * - ``CALENDAR[s]`` read around the change cycle
     - returns the shadow of either side of the change (free)
   * - ``CTRL.swap`` write near boundary 255
     - see Calendar swap (fixed outside a window of 8 to 16 core cycles,
       free inside)
   * - read and write of one register
     - a read accepted after the write response sees the new value, one
       accepted before it sees either value
   * - counter increment and counter read
     - the value of some cycle between acceptance and data (free)
   * - ``INJECT`` write and a buffer write
     - writes after the response take it, writes before it may take it
   * - ``INJECT`` write while armed
     - the new fields replace the old. A buffer write between the two takes
       either.
   * - ``RING`` or ``CONFIG`` write and a ``CTRL.enable`` write
     - writes are applied one at a time in order, so the check uses the
       enable value of the last write applied
   * - counter event in a cycle in which a core reset clears the counter
     - the clear wins
   * - end word in the ingress when ``half_rst_n`` is asserted
     - if the committed tail had moved before the core saw the reset, the
       packet stays and leaves. Otherwise it is rolled back. Which one
       happens for an end word transferred at the first or second
       ``clk_half`` edge after the pin falls is free. An earlier one always
       stays.
   * - credit return and ``core_rst_n`` or ``half_rst_n``
     - a return on the pins after assertion is voided by the clear. A return
       cut in the handoff is restored, because pending credits are set to
       ring size less occupied.
   * - credit return and the clear
     - ``noc_credit_valid`` = 0 in the clear cycle
   * - start word on a circuit with an open packet
     - the open packet is abandoned and counted in ``DROPS``, the new packet
       starts
   * - word transfer and ``CTRL.enable`` going to 0
     - words held in the buffer, including one transferred while
       ``noc_ready`` was still 1, are discarded without a count. Reads already
       issued leave normally.
   * - freed entries of several circuits
     - circuits with 8 or more pending first, round robin, then the others
       round robin. The number returned is exact.
   * - buffer write and buffer read of one entry
     - cannot meet, because writes use even cycles, reads odd ones, and an
       entry is read only after its packet is committed
   * - ``spine_sync`` during ``core_rst_n``
     - checked as usual. An agreeing pulse does nothing and a disagreeing one
       counts in ``SYNC_MISS``.
   * - ``spine_sync`` during the chip reset
     - loads the divider without locking it, and is neither checked nor
       counted. The first pulse after the chip reset loads the divider again
       and sets the phase.
