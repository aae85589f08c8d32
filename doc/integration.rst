Sesia-FCP integration notes
===========================

Sesia-FCP (``sesia_fcp``) is a flat hard block with eight fakeram macros,
placed 32 times on each die of the training-fabric chip. It is built with
``CIRCUITS`` = 39. Its core is 115.56 x 231.12 um and its outline, with the
core margins, 117.72 x 235.44 um. The outline is frozen with the RTL, so the
floorplan stage takes it from the flow settings and not from the synthesized
cell area. The link MAC abuts the block on the east edge, and the on-die
network and the chip control bus reach it from the west and north. The
behaviour at every pin is given in Sesia-FCP ports and registers.

The four data banks stand in one row along the south edge of the core, up
to y = 86.16 um (88.16 um with the halo), in two mirrored pairs. Each pair
faces a channel of its own, banks 0 and 1 the west channel (x = 17.80 to
40.45 um) and banks 2 and 3 the east channel (x = 77.90 to 99.90 um). The
two calendars, the check-bit macro and the tag macro stand in two facing
pairs along the north edge, from y = 191.26 um (189.26 um with the halo).
Their places and orientations are given in Sesia-FCP specification, section
Macros.


Pins
----

Pins are placed by edge as below, on M4 on the west and east edges and on M5
on the north and south edges, each group spread evenly over its stretch of
edge. No pin lies beside or over a macro. The west pins all lie north of the
bank row, the east pins between the bank row and the north macros, the
north pins in the open stretches beside and between the north macros and
the south pins in the mouths of the two bank channels. The stretch of a group runs
from its first to its last pin centre, as y on the west and east edges and
as x on the north and south edges, from the die's south-west corner. The
pitch is the mean step between neighbouring pins of the group. Signals are
routed on M2 to M7, and the supply pins are M7 straps (section Power).

.. list-table::
   :header-rows: 1
   :widths: 12 42 16 10 20

   * - Edge
     - Pins, in order
     - Stretch (um)
     - Pitch (um)
     - Clock and budget
   * - west, north end
     - ``noc_valid``, ``noc_ready``, ``noc_sop``, ``noc_eop``,
       ``noc_circuit``, ``noc_bytes``
     - 226.5 to 232.1
     - 0.35
     - ``clk_half``, 1.1 ns in and out
   * - west
     - ``noc_data[0]`` to ``noc_data[511]`` in bit order, north to south,
       bits 422:0 north of the clock pins and bits 511:423 south of them
     - 94.3 to 225.1
     - 0.25
     - ``clk_half``, 1.1 ns in
   * - west, middle
     - ``spine_sync``, ``clk_core``, ``scan_clk``, in a gap of about 2 um in
       the data pins at half the core height
     - 117.4 to 118.0
     - 0.34
     - ``spine_sync`` 40% of ``clk_core``
   * - west, south end
     - ``noc_credit_valid``, ``noc_credit_clear``, ``noc_credit_circuit``,
       ``noc_credit_count``, just north of the bank row
     - 89.3 to 93.0
     - 0.31
     - ``clk_half``, 1.1 ns out
   * - east
     - ``mac_valid``, ``mac_sop``, ``mac_eop``, ``mac_error``,
       ``mac_circuit``, ``mac_bytes``, then ``mac_flit[0]`` to
       ``mac_flit[255]`` in bit order, north to south, all between the bank
       row and the north macros
     - 89.3 to 188.1
     - 0.36
     - ``clk_core``, 0.5 ns out
   * - north
     - ``axi_`` channels in the order AW, W, B, AR, R, spread over three
       stretches. The first lies west of calendar A and ends at
       ``axi_wdata[12]``, the second lies between the calendars and holds
       ``axi_wdata[13]`` to ``axi_wdata[29]``, and the third runs from
       calendar B to the check-bit macro.
     - 2.2 to 9.8, 22.4 to 26.2 and 38.7 to 53.7
     - 0.24
     - ``clk_half``, 1.25 ns
   * - north
     - ``time_valid``, ``time_count``, east of the tag macro
     - 95.8 to 115.4
     - 0.61
     - ``clk_qtr``, 2.5 ns
   * - south
     - ``core_rst_n``, ``half_rst_n``, ``qtr_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, in the mouth of the west bank channel
     - 21.2 to 37.1
     - 0.79
     - asynchronous or static, scan data 40% of ``scan_clk``
   * - south
     - ``scan_out[15:0]``, in the mouth of the east bank channel
     - 81.4 to 96.4
     - 1.00
     - scan data 40% of ``scan_clk``

Input budgets are taken from the mean clock arrival at the port registers.
Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every output
to drive 10 fF. A neighbour that drives or loads the pins harder must say so,
because the block's port timing was closed at those values.

Pin order
~~~~~~~~~

The table below is written by ``scripts/pin_order.tcl`` (``make pin-order``)
from the database that ``VIEWS_DB`` names, the final database by default.
The signal pins do not move after the floorplan stage, but the supply straps
are made with the power grid, so the second table lists them only when it is
written from the power grid stage or a later one. Order counts
from the north end of the west and east edges and from the west end of the
north and south edges. An offset is the pin centre's distance from the die's
south-west corner along the edge (y on the west and east edges, x on the
north and south edges). Every bus runs with bit 0 first in that order, so
bit 0 is the northmost pin of a west or east bus and the westmost pin of a
north or south bus. Pins are snapped to the 48 nm track grid of M4 and M5,
so the steps inside a range vary slightly. The pitch column gives the mean
step and, where the steps differ, their spread. A range that jumps a macro
has one long step at each jump, so ``axi_wdata`` shows steps of up to
12.6 um where it crosses the two calendars. The offset of every pin is in
``sesia_fcp_pins.csv`` in the hand-off folder.

.. include:: pin_order.rst

Abutment with the MAC
~~~~~~~~~~~~~~~~~~~~~

The link MAC abuts the east edge. Its west edge must carry the ``mac_``
signals in the same order, from north to south: ``mac_valid``, ``mac_sop``,
``mac_eop``, ``mac_error``, ``mac_circuit[0]`` to ``mac_circuit[6]``,
``mac_bytes[0]`` to ``mac_bytes[4]`` and ``mac_flit[0]`` to ``mac_flit[255]``,
each at the offset of its partner in ``sesia_fcp_pins.csv``. Flit bit i
belongs to byte i/8 of the flit, so ``mac_flit[0]``, the lowest bit of byte
0, is the northmost flit pin. ``make pin-order`` fails when the east edge of
the database differs from this sequence. Its failing case,
``make pin-order-negative``, swaps ``mac_flit[7]`` and ``mac_flit[8]``.

The pins are M4 shapes of 0.204 x 0.024 um that touch the east die edge,
with centres from y = 89.34 um (``mac_flit[255]``) to 188.08 um
(``mac_valid``). The block has no halo of its own, so the MAC's pins meet
them directly or by a short M4 stub. Every ``mac_`` output leaves a register
in the egress, and no signal runs from the MAC back into the block, because
the MAC has no ready.


Clocks and phase alignment
--------------------------

The chip gives the block three clock inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What the chip must give
   * - ``clk_core``
     - 800 MHz (1.25 ns) from the spine, running in functional mode and
       through every reset, held at 0 during scan shift
   * - ``spine_sync``
     - a pulse of one ``clk_core`` cycle from the same spine, timed as a
       ``clk_core`` input with 500 ps outside the block, and sampled at the
       same ``clk_core`` edge by every block on the root
   * - ``scan_clk``
     - 100 MHz in test mode only, held at 0 in functional mode

The spine brings ``clk_core`` (800 MHz) and ``spine_sync`` to every port from
one root. The block makes ``clk_half`` and ``clk_qtr`` itself, by dividing
``clk_core`` by 2 and 4, and does not export them. Each neighbour on the same
root divides its own copy in the same way. The shared sync pulse aligns them
all. When the pulse is sampled at ``clk_core`` edge n, both divided clocks rise
at edge n+2, in this block and in every neighbour that follows the same rule.
This is how a port on a divided clock (``noc_``, ``axi_``, ``time_``) gets the
phase of that clock at the boundary.

The chip must meet three conditions for this to hold:

* ``spine_sync`` is sampled at the same ``clk_core`` edge in every block on the
  root, so its arrival skew between blocks stays inside the 40% input budget.
* The first pulse after the chip reset comes before the first AXI access or
  word. That pulse may shorten one divided cycle, and only the first pulse
  sets the phase. A pulse while the chip reset is held loads the divider but
  does not lock it.
* Later pulses keep the same phase. A pulse that disagrees is ignored and
  counted in ``SYNC_MISS``, so a nonzero count means that the spine and the
  block disagree about the phase.

The block's clock trees are planned at about 330 ps of insertion delay at SS
for all three clocks (350 ps allowed for ``clk_core``, 420 ps for the divided
clocks), with leaves meeting within 30 ps. The neighbours' ``clk_half`` and
``clk_qtr`` must meet the same latency at their port registers for the 1.1 ns
and 1.25 ns budgets to hold. In the first routed pass (run 7) sign-off reads
mean arrivals at the registers of 326 ps (``clk_core``), 317 ps (``clk_half``)
and 301 ps (``clk_qtr``) at SS, and 209, 181 and 184 ps at FF. The
``clk_core`` tree is not yet within its limits there: the gated
configuration subtrees reach 468.9 ps at SS, with 152.1 ps of skew.

The divider has no reset. In a four-state simulation of the chip the
block's divided clocks, and every output on them, stay X until a sync pulse
arrives, so such a simulation must send a pulse, during or after the chip
reset, before it judges those outputs. The chip reset may be released before
that pulse. The calendar macros power up unknown, and a four-state macro model
gives X where the chip reads a word that fails its check as an idle slot, so
such a simulation should clear the calendar macros' contents at time 0.

Ports on the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block exports no divided clock, so a port on ``clk_half`` or ``clk_qtr``
gets only that clock's phase at the boundary. Its partner on the chip side
runs on its own divided clock from the same root and the same sync pulse.
In the timing views these ports are timed against ``clk_core``. Their setup
and hold arcs count from a rising ``clk_core`` edge at the ``clk_core`` pin,
and so do their clock-to-output arcs. The chip must therefore time them over
two ``clk_core`` cycles (``clk_half``: ``noc_``, ``axi_``) or four
(``clk_qtr``: ``time_valid``, ``time_count``), against the edges that are
divided-clock edges. For a block instance ``u_fcp`` that could read as
follows::

    set half_in [get_pins -filter "direction == input" {u_fcp/noc_* u_fcp/axi_*}]
    set half_out [get_pins -filter "direction == output" {u_fcp/noc_* u_fcp/axi_*}]
    set qtr_in [get_pins u_fcp/time_*]
    set_multicycle_path 2 -setup -end -to $half_in
    set_multicycle_path 1 -hold -end -to $half_in
    set_multicycle_path 2 -setup -start -from $half_out
    set_multicycle_path 1 -hold -start -from $half_out
    set_multicycle_path 4 -setup -end -to $qtr_in
    set_multicycle_path 3 -hold -end -to $qtr_in

The model reaches those registers through the divided-clock muxes'
test-mode path, a matched delay of two hold buffers that stands in for the
divider flop. The read-back in section Hand-off views compares every port
arc with the netlist on the real divided clocks, and for these ports the two
agreed within 5 ps at SS and FF in run 7.

The block's clock insertion delay is part of every arc. The views also carry
it as clock tree path arcs on the clock pin, and the chip must time the
block with a propagated clock, because with an ideal clock OpenSTA takes that
insertion out of the arcs again. In run 7 the latest path from ``clk_core``
to a sink is 442 ps at SS, 362 ps at TT and 319 ps at FF, and the earliest
(the sync and divider flops on the root) 29 ps at SS.


Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers (``at_mean_arrival`` in the SDC). The
block takes the rest of the cycle, less the clock uncertainty of the
domain.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 20 20

   * - Edge
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - west
     - ``noc_`` link and credit return
     - ``clk_half``
     - 1,100 of 2,500
     - 1,100 of 2,500
   * - west
     - ``spine_sync``
     - ``clk_core``
     - 500 of 1,250
     -
   * - east
     - ``mac_``
     - ``clk_core``
     -
     - 500 of 1,250
   * - north
     - ``axi_``
     - ``clk_half``
     - 1,250 of 2,500
     - 1,250 of 2,500
   * - north
     - ``time_valid``, ``time_count``
     - ``clk_qtr``
     - 2,500 of 5,000
     -
   * - south
     - ``scan_in``, ``scan_out`` in functional mode
     - ``clk_core``
     - 500 of 1,250
     - 500 of 1,250
   * - south
     - ``core_rst_n``, ``half_rst_n``, ``qtr_rst_n``
     - ``clk_core``
     - 500, and at most 1,250 from pin to first synchronizer flop
     -
   * - all
     - every port in shift mode
     - ``scan_clk``
     - 4,000 of 10,000
     - 4,000 of 10,000

The reset pins have no hold requirement, and ``test_mode`` and ``scan_en``
are static. In run 7 the mean arrivals at SS are 326 ps (``clk_core``),
317 ps (``clk_half``) and 301 ps (``clk_qtr``), and at FF 209, 181 and
184 ps.


Reset sequencing
----------------

Each reset pin is synchronized on its own clock for assertion and release,
so the clocks must run during every reset. The minimum low times below are
those of Sesia-FCP ports and registers, section Minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reset
     - Minimum low time (``clk_core`` cycles)
     - Clears
   * - ``core_rst_n``
     - 34
     - the ``clk_core`` domain
   * - ``half_rst_n``
     - 36
     - the ``clk_half`` domain
   * - ``qtr_rst_n``
     - 40
     - the ``clk_qtr`` domain
   * - chip reset, all three low, counted from the last to fall
     - 40
     - all three domains, the configuration, the calendar selection and the
       phase lock

The chip reset is the only reset that clears the configuration, the calendar
selection and the phase lock. After it the block holds all three domains in
reset until the first ``spine_sync`` has set the phase, and for 40
``clk_core`` cycles more. It must follow every use of test mode, because scan shift
leaves the divider and its lock in an unknown state. Set ``test_mode`` and
``scan_en`` to 0 before the chip reset is released.

After the chip reset the bring-up order is:

1. Let the spine send its first sync pulse.
2. Write ``CONFIG`` (slot length and maximum packet length). The ring check
   uses the maximum packet length in force, so ``CONFIG`` comes before the
   rings when it lowers that length below its reset value of 8.
3. Write ``RING[c]`` and ``PACE[c]`` for every circuit in use. Rings must not
   overlap and must hold at least max_packet + 6 words.
4. Write both calendars fully. AXI writes only the shadow, which is B after
   the reset. Fill B, write ``CTRL.swap``, wait for ``STATUS.swap_pending`` = 0
   (the time base must be running, and the swap takes up to two epochs), then
   fill A.
5. Wait for ``STATUS.phase_locked`` = 1.
6. Write ``CTRL.enable`` = 1. The port then clears the sender's credits,
   advertises every ring and raises ``noc_ready``.

A reset of one domain alone keeps the configuration and the calendars, so no
software step is needed after it. The port re-advertises its credits on its
own after a core or half reset. An AXI transaction cut by a half reset is
lost, and a write among them may already have been applied. The master starts
it again after the reset, except a ``CTRL.swap`` write, which it repeats only
if ``STATUS.swap_pending`` reads 0 and ``STATUS.active`` is unchanged. A core
reset cuts a packet that has already started on the ``mac_`` pins with neither ``mac_eop`` nor ``mac_error``, and the next flit of
that circuit carries ``mac_sop``, so the MAC must treat a core reset as the
end of every packet in flight.

Clearing ``CTRL.enable`` does not cut a packet in this way. The reads already
issued leave, and every packet that has begun on the ``mac_`` pins is ended by
one close flit (``mac_eop`` and ``mac_error``) in its circuit's own slot,
whether the port is enabled again or not. ``STATUS.closes_pending`` reads 1
until the last close has left, and software waits for 0 before it swaps the
calendar, writes ``RING`` or ``CONFIG``, or hands the port over (Sesia-FCP
specification, section Closing packets at a disable).

A word whose tag has an uncorrectable error ends its packet at the MAC. Every
flit of it carries ``mac_error``, its last flit carries ``mac_eop``, and the
rest of the packet is discarded. The MAC therefore sees no flit without a
preceding ``mac_sop`` unless the flit carries ``mac_error``.


Power
-----

The block's supply pins are M7 straps that run the height of the core, from
y = 2.151 to 233.289 um. VDD and VSS alternate, and the straps of one net
are 10.8 um apart, 11 VDD and 11 VSS across the block, each 0.544 um wide.
The westmost strap is VSS at x = 3.08 um and the eastmost VDD at
x = 116.48 um. Their positions are in the second table of section Pin order.
The chip joins them from M8. The macros are counted at 17 mW in all (3 mW
for each 256x128, 2 mW for the 256x64 and 1 mW for each smaller macro). The
logic power is taken from the sustained workload's activity and reported
with the block's sign-off.

The static IR drop is signed off at under 3% on each rail, measured from the
block's M7 pins down with ideal supplies at those pins. In the chip the drop
of the grid above those pins adds to the block's own. The chip's limit must
therefore be shared, and the chip grid gets only what is left after the
block's measured drop. For example, with a chip budget of 5% per rail and
the block at 2.5%, the chip grid from the bumps to the block's M7 pins may
drop 2.5%.

The table gives the sign-off figures. Power is taken over the sustained
workload in functional mode at TT, with activity from a simulation without
cell delays, so glitch power is left out. The macros are counted from their
Liberty views and the figures above, so power and drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 7
     - Run 11 (release 1.0)
   * - total power (mW)
     - 51.4
     - 49.9
   * - of which the eight macros (mW)
     - 35.6
     - 35.4
   * - of which leakage (mW)
     - 1.2
     - 1.1
   * - static drop on VDD, of 630 mV at SS
     - 2.87% (20.1 mV)
     - 1.04% (7.3 mV)
   * - static drop on VSS, of 630 mV at SS
     - 6.10% (42.7 mV)
     - 1.27% (8.9 mV)
   * - the block's share of the chip's drop budget per rail
     - 6.10% (VSS sets it)
     - 1.27% (VSS sets it)

Run 7 fed each rail over three M7 straps 38.4 um apart, and its VSS drop
(worst at the calendar macro ``u_calendar/u_calendar_a``) was over the limit
and over any share that a chip could give. With the straps 10.8 um apart,
run 11's worst drop is 1.27% on VSS (8.9 mV, at ``clkbuf_leaf_80`` near
(41.5, 203.0) um) and 1.04% on VDD, so with a chip budget of 5% per rail the
chip grid down to the block's M7 pins may drop up to 3.7%. Power and drop
were measured by sign-off on run 11 (``runs/r11_release_run.rst``).


Scan
----

The block has 16 scan chains of 548 or 549 registers each. Every chain starts
at its own ``scan_in`` bit and ends at the ``scan_out`` bit of the same index.
Where a chain passes from one of the block's clock trees to another it has a
lockup latch, so the skew between those trees needs no care from the chip.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Direction
     - In shift mode
   * - ``scan_clk``
     - in
     - 100 MHz, replaces ``clk_core`` at the clock root
   * - ``clk_core``
     - in
     - held at 0
   * - ``test_mode``
     - in
     - 1
   * - ``scan_en``
     - in
     - 1
   * - ``scan_in[15:0]``
     - in
     - one bit per chain, timed at 40% of ``scan_clk``
   * - ``scan_out[15:0]``
     - out
     - one bit per chain, timed at 40% of ``scan_clk``

A load of the longest chain takes 549 cycles of ``scan_clk``, 5.49 us. The
kit's scan flop (``SDFH``) has only an inverted output, so every register of
a chain inverts the bit it passes on. A chain of even length returns its data
as it was shifted in, and a chain of odd length returns it inverted. The
chain report delivered with the netlist (``scan_chains.rpt``) gives each
chain's length and inversion flag, with its first and last registers. The
test program must take the flags from that report, because the lengths can
change with the next placement.

Scan shift leaves the clock divider and its phase lock in an unknown state.
A chip reset must therefore follow every use of test mode, with
``test_mode`` and ``scan_en`` at 0 before it is released (section Reset
sequencing).


Hand-off views
--------------

The views that chip integration reads are committed in ``handoff/``: the LEF
abstract, a timing model and a plain SDC for each mode and corner, the pin
order and the scan chain report. ``make views`` writes them, with the
netlists, the parasitics, the GDS and a copy of the database, from the final
routed database into ``build/flow/views``, and sign-off's rebuilt check
compares the committed files with the ones just written. ``make signoff``
writes the views before it runs the sign-off command, so a release run
compares them every time. After a change that moves them, ``make handoff``
copies the new ones into ``handoff/``. Netlists, GDS, SPEF and the database
stay build products. ``VIEWS_DB`` and ``VIEWS_DIR`` name another database and
folder, logs and work files go to ``VIEWS_DIR-work``, and ``manifest.json``
in the build folder gives the run, the commit, the database's checksum and
each file's size and SHA-256. The committed files name only the command that
writes them, so a rebuild of a later commit can equal them.

The Liberty views are written one corner and one mode to an OpenROAD
session, because with several corners loaded a fast view takes the slow
clock-to-output and hides hold misses at the chip level. They are written
from the mode's SDC up to its port budgets and without ``set_driving_cell``,
because ``write_timing_model`` would count the clock port's driving cell
into every arc. Each output's 10 fF load is put on its pin node in a copy of
the parasitics before the model is written, and taken off the pin's
capacitance afterwards. ``write_timing_model`` sets port loads aside and adds
them through the driver's table alone, which leaves out the delay that the
load adds in the wire to the pin (11.9 ps on ``mac_flit[17]`` at FF in run
12). At the load budget the output setup arcs then agree with the netlist's
timing; above it the slope still comes from the driver's table.

The project's SDCs take their port budgets from the sign-off tool's helper
``at_mean_arrival``, which picks, on the layout it is read with, the register
nearest each clock's mean arrival as the budgets' reference pin. The hand-off
SDCs are the same constraints in plain SDC. The common part stands in each
file, and each reference pin is written out as the helper picks it at that
corner, so each corner has its own file and no file reads another. On run
13's layout every port's worst setup and hold slack read with them in plain
OpenSTA equalled the project SDCs' at SS and came within 0.17 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``handoff/``
     - Contents and use
   * - ``sesia_fcp.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, read
       after the kit's technology LEF. It has every pin on its layer, the
       M7 supply straps as ``VDD`` and ``VSS`` pins and obstructions over
       the whole outline on M1 to M7, so the chip routes over the block on
       M8 and M9 only.
   * - ``sesia_fcp_func_ss.lib``, ``_tt``, ``_ff``
     - timing model in the ``func`` mode at one corner. Read one corner in
       a session and use a propagated clock.
   * - ``sesia_fcp_shift_ss.lib``, ``_tt``, ``_ff``
     - timing model in the ``shift`` mode, every arc on ``scan_clk``
   * - ``sesia_fcp_func_ss.sdc``, ``_tt``, ``_ff``, and the same for ``shift``
     - the block's constraints for flat timing with the netlist and SPEF,
       one file for each mode and corner
   * - ``sesia_fcp_pins.csv``
     - edge, layer, order and offset of every pin (section Pin order)
   * - ``scan_chains.rpt``
     - length, inversion and end registers of every scan chain

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build product in ``build/flow/views``
     - Contents and use
   * - ``sesia_fcp.odb``
     - the routed database itself, for OpenROAD
   * - ``sesia_fcp.gds``
     - the layout, merged at the chip's stream-out. The fakeram cells in it
       are empty, because the kit has no layout for them.
   * - ``sesia_fcp.v``
     - netlist without supply pins and without fill, tap and decap cells,
       for timing and simulation
   * - ``sesia_fcp.pg.v``
     - the same netlist with the supply pins connected
   * - ``sesia_fcp_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the routed block for flat timing, from OpenROAD's
       extraction with the platform rules and the via resistances that
       sign-off's extraction sets. The rules hold one RC corner, so the
       three files carry the same values, and they equal sign-off's own
       parasitics but for the header date (run 13).

Read-back
~~~~~~~~~

``make views-check`` reads each view once with the tool that uses it and
writes ``results.txt`` in ``VIEWS_DIR-work/check``. It fails on a missing
file, a tool that stops or times out, and every mismatch below.

* The manifest lists exactly the files of the folder, with matching
  checksums, and each SPEF is the views' own extraction.
* OpenROAD reads the LEF over the kit's technology LEF without warnings, and
  its size, pins, layers, shapes and supply pins equal the database's.
* OpenSTA reads each Liberty view without warnings, and its ports equal the
  database's.
* No hand-off SDC reads a file outside the hand-off folder. Every line is
  searched for commands and paths that would, and each SDC is read in plain
  OpenSTA with every file that it touches recorded.
* OpenSTA reads the netlist, the SPEF and the hand-off SDC at SS and at FF in
  each mode, one corner a session, and finds sign-off's worst setup and hold
  slack within 5 ps. Every loaded net must have parasitics.
* The worst setup and hold slack at every port, read with the hand-off SDC
  and with the project's SDC in the same way, agree within 1 ps, and both
  leave the same ports unconstrained.
* The setup and hold slack of every data port, against an ideal clock edge
  at the clock pin, is taken once from the netlist on its own clocks and
  once from the Liberty view in a wrapper. They must agree within 10 ps.
* KLayout reads the GDS, with one top cell inside the die.
* ``doc/pin_order.rst`` must be the table of the database.

Three cases must fail. ``make views-check-negative`` removes ``mac_flit[7]``
from a copy of the LEF (``tests/cases/lef_drop_pin.py``).
``views-check-negative-sdc-source`` sources the sign-off helper again at the
top of the func SS hand-off SDC (``tests/cases/sdc_source_helper.py``). The
helper does not move a single slack, so only the search for outside files can
catch it, and it does. ``views-check-negative-sdc-budget`` raises the
``mac_*`` output budget from 500 to 520 ps in the same file
(``tests/cases/sdc_change_budget.py``), and the port comparison fails on those
ports.

On release 1.1's views (run 14, read by the check of commit ce0e4be), 169
items passed and none failed. The worst slacks read back equal sign-off's
(func SS setup +5.9 ps and hold +14.0 ps, func FF hold +8.9 ps, shift SS
setup +4,376.5 ps). Over 2,002 port figures in each mode and corner, the
hand-off SDCs read as follows against the project's SDCs (hand-off less
project, in ps).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - worst port difference
     - 0.000
     - -0.172
     - 0.000
     - 0.000
   * - ports without a constrained path under both
     - 41
     - 41
     - 38
     - 38

The models' port slacks agree with the netlist's within the 10 ps allowed,
for example up to -2.9 ps on the ingress inputs' setup at func SS and 0.0 ps
on the egress outputs' setup at both corners. Output hold is not judged, for
the reason given under Known weaknesses, and reads up to about 15 ps
optimistic in the model.

Release 1.1
-----------

Release 1.1 (tag ``v1.1``) is the signed-off block as chip integration takes
it, rebuilt from one commit with an empty build folder and passing the
sign-off's release bars (``runs/r14_release_1_1.rst``). Its margins, as signed
off, are what the top may rely on and no more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Limit
   * - setup at SS, ``func``
     - +5.9 ps
     - 0
   * - hold at FF, ``func`` and ``shift``
     - +8.9 ps and +9.2 ps
     - 0, with 10 ps uncertainty
   * - hold at SS, ``func`` and ``shift``
     - +14.0 ps and +15.6 ps
     - 0, with 10 ps uncertainty
   * - worst signal slew, at SS
     - 0.319 ns
     - 0.32 ns
   * - clock-pin slew at TT
     - 49.7 ps
     - 60 ps

The setup margin at SS and the slew margin are both thin, so the top must
not add load to the block's outputs beyond the 10 fF of the port budgets, nor
drive its inputs more weakly than a ``BUFx4``. Hold at the block's ports
belongs in the top's flat timing, since 8.9 ps at FF leaves little for the
top's own clock skew.

Release 1.1's RTL predates the close at a disable. A ``CTRL.enable`` fall
there cuts a packet that is partly on the ``mac_`` pins without ``mac_eop`` or
``mac_error`` and drops a close that is owed, and ``STATUS`` bit 5 reads 0, so
with release 1.1 software must let the circuits drain before it clears the
bit, or the MAC must treat the disable like a core reset.

Known weaknesses
----------------

The design has these weaknesses at its boundary.

* A core reset cuts a packet on the ``mac_`` pins without ``mac_eop`` or
  ``mac_error``, and a close that is owed is dropped.
* The divider has no reset, so the divided clocks are unknown until the first
  sync pulse, and scan shift leaves the divider and its lock in an unknown
  state. A chip reset must follow every use of test mode.
* The first sync pulse after a chip reset may shorten one divided cycle. The
  block stays in reset until then, so a chip must not expect ``noc_ready`` or
  the AXI ready signals before that pulse.
* Two mutants of the bench's mutation run survive, a ring tail loaded while
  in reset or disabled (``fcp_queue_manager``) and the half reset left out of
  a staged clear (``fcp_backlog``). Both are argued to be invisible at the
  pins in functional mode (Sesia-FCP specification, section Verification), and
  neither argument is a proof.

The views have these limits.

* A timing model carries no derate. The block's 5% OCV and the 10% on the
  fakeram macros, which only have a typical view, are not in its arcs, and a
  chip derate does not reach the setup and hold values.
* The model keeps one clock-to-output delay, the latest, and uses it for
  hold too, so its output hold slack is optimistic (by up to 35 ps at SS and
  18 ps at FF when measured on run 7's views). Hold at the MAC and at the
  network's inputs must be checked in flat timing with the netlist and SPEF,
  or with that margin.
* Setup and hold arcs are scalars, taken with ideal input edges, so the slew
  of the chip's driver is not in them.
* ``axi_wstrb[3:0]`` and ``axi_wdata`` bits 21 and 24 to 30 reach no
  register, and ``axi_rdata[24]``, ``axi_rdata[29]`` and
  ``noc_credit_circuit[6]`` are tied to 0 at ``CIRCUITS`` = 39, so these
  ports have no arcs.
* Each hand-off SDC holds the reference pins of one corner. Read at another
  corner, it shifts each port budget by the difference between its register's
  latency and the mean there, which was not measured.

The history of the runs before release 1.1, with the misses of release 1.0
(run 11) and of run 12, is in ``runs/``.
