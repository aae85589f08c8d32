Run 19: the core reset steps at a chip reset
============================================

Run 19 lays out the RTL with one more mend, found by testing run 18's RTL at its ports at
``CIRCUITS`` = 39 and 96.

Run 18 added a clear of the two core reset step flops (``core_ports_step``,
``core_logic_step``) while the synchronized chip reset was low, so that a chip reset released
before the first sync pulse leaves no unknown reset in four-state simulation. At a chip reset's
assertion that clear overrode the steps. Both flops fell at the first edge after the chip
reset's synchronizer, at the same edge and at either parity, so the port gate or the core logic
reset could change on a ``clk_half`` edge. There a zero-delay simulation gives ``noc_ready``,
the AXI readies and acknowledges and the credit outputs the new value, while the chip gives them
the old one, which is the race the steps were added to remove. With the three pins falling
together and ``clk_half`` edges at 1, 3 and 5, ``noc_ready`` was 0 from edge 3 instead of 5 and
``mac_valid`` from edge 4 instead of 6.

The clear now waits until ``chip_rst_n_sync`` has been low for three core edges (a three-flop
record of its inverse, ``chip_reset_age``). ``core_rst_n`` is low in every chip reset and its
synchronizer is no slower than the chip reset's, so both steps have fallen in their own order
by then, and the clear only keeps them at a known 0 while ``core_even`` is unknown. The other
registers that the chip reset clears directly were read for the same fault (the configuration,
the calendar selection and macro controls, the phase lock and reset hold, the AXI engine's
apply strobes and the counters). None of them feeds a ``clk_half`` or ``clk_qtr`` register
except ``reset_hold``, which reaches the half and qtr synchronizers through an AND with their
pins and rises at a chip reset only after those pins are already low. The step flops were the
only place where the fault occurred.

Tests
-----

``+test=chip_reset_edges`` (appended to the ``reset_qtr,reset_edges`` run) lets circuit 3 send
a 24-word packet at line rate, keeps ``noc_valid`` at 1 with forced words to a circuit without a
ring and offers an ``ID`` read. About 12 cycles into the packet the three pins fall together,
or ``core_rst_n`` falls one cycle ahead, each at both ``clk_half`` parities of edge 2. It checks
the edges of ``noc_ready``, the last flit and ``mac_valid``, every ready and credit output at 0
from the closing edge, the cut packet and the bring-up after it. On the RTL before the mend,
built at ``CIRCUITS`` = 39 and at 96, three of the four cases fail with the same 7 bench errors,
among them::

    BENCH FAIL edge 5331: chip reset with the pins together, edge 2 not a clk_half edge: noc_ready is 0 from edge 3, expected 1 up to edge 4 and 0 from edge 5
    ... flits leave up to edge 3 and mac_valid is 0 from edge 4, expected flits up to edge 5 and mac_valid 0 from edge 6

On the mended RTL all four pass at both sizes, with ``noc_ready`` 0 from edge 5 and
``mac_valid`` 0 from edge 6 when edge 2 is not a ``clk_half`` edge (4 and 5 otherwise). The
fourth case (``core_rst_n`` ahead, edge 2 a ``clk_half`` edge) cannot catch the fault, because
the old clear fell on the steps' own edges there. The four-state checks pass on the mended RTL
and on its generic gates (``LATE-SYNC PASS: 6102 core cycles judged, 24 flits, no control
output unknown, no difference from the RTL``), and their negative cases, whose script now
removes the new clear, still fail.

At ``CIRCUITS`` = 96 five other runs of the bench fail, before and after this change. Each
failure was traced to the bench, not the RTL: rings of the ``credit_walk`` layout that no longer
fit in 256 entries, watchdogs and delivery waits sized for 39 circuits, a fixed wait after a core
reset that is shorter than the 96-circuit re-advertise walk, and the drain's quiet time against
the longer idle stretches of the calendar. With those bench-side changes (not committed) the
five runs passed on the mended 96-circuit RTL. The bench is signed off at 39 circuits only.

Run
---

Run 19 started at 07:26 UTC from commit e1a5f0c (the RTL) with ``make gds NUM_CORES=12
ROUTE_CORES=12`` on run 18's build folder, so every stage ran. Then ``make handoff`` (commit
afc4656) and ``make signoff NUM_CORES=12 ROUTE_CORES=12`` at afc4656.

=========================== ==================== =======================================
stage                       ended (UTC)          figures
=========================== ==================== =======================================
synthesis                   07:29                8,706 registers
placement                   07:43                57% placed utilization
repair (setup, hold x4)     07:48                setup +11.6 ps at SS on estimated wires,
                                                 3,478 hold buffers at BC, 3,615 in all
global route and repair     07:58                overflow 0, setup +10.2 ps, 1,005 hold
                                                 buffers (4,660 in all)
detailed route              09:03                18,860, 4,797, 4,089, 168, 12, 1, 1, 0
                                                 violations by iteration
ECO, fill, GDS              09:09                5 clock leaf swaps, 995 flavour swaps in
                                                 the WC pass (setup -32.5 to +6.1 ps at SS)
views, hand-off             09:21
sign-off                    10:43                SIGNOFF FAIL (clocks), 28 passed
own checks                  11:01                15 of 15
=========================== ==================== =======================================

Detailed routing took about 1 h at 12 threads.

Sign-off
--------

Every check passed except ``clocks``::

    FAIL  clocks       14 of 16 items passed, 2595 s
            fail slew/func/TT: 68.974 ps (at most 60), u_qtr_reset_sync/first_stage$_DFF_P_/CLK; 2 of 8708 pins over
            fail slew/shift/TT: 68.974 ps (at most 60), u_qtr_reset_sync/first_stage$_DFF_P_/CLK; 2 of 8708 pins over
    SIGNOFF FAIL sesia_fcp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The two pins are the clocks of the qtr reset synchronizer. With 36 sinks, the tree builder hung
the ``clk_qtr`` registers straight from its level-2 nets, and named them
``clknet_2_<n>_0_clk_qtr``. In run 18 the same nets were called ``clknet_2_<n>__leaf_clk_qtr``
and the clock stage's cut of crowded branch nets took them. In run 19 neither the wide-leaf cut
(names ``clknet_leaf_*``) nor the branch cut matched, and ``clknet_2_0_0_clk_qtr`` drove 11
registers over 111.6 um: eight time-base input registers on the north edge and the two
synchronizer flops 80 um south of its buffer. A faster flavour of that buffer was tried in the
timer on the routed parasitics and gave 67.8 ps, because the slew comes from the wire. Inserting
a buffer needs new wires, which the ECO stage does not make. The clock stage now takes every
level net of the three trees that drives a register as a leaf (``flow/cts.tcl``), and run 20
lays the block out again from the clock stage.

The other figures of this run, for comparison with run 20: setup +6.1 ps at SS, +346.9 at TT,
+394.6 at FF; hold +20.4, +15.0, +3.5 ps (func) and +20.1, +14.9, +3.5 ps (shift); signal slew
0.317 ns at SS; 57,026 placed cells (52,734 synthesized, 8,706 registers); IR drop VDD 1.71%,
VSS 1.54%; power 49.9 mW; wire 592,282 um; coverage 99.7% and 98.8%; mutants 100% and 90%
(survivors 104 and 108, as in run 18); SLVT 2.03%; 58.9% final utilization. The project's own
checks passed 15 of 15: ``clk_core`` skew 69.2 ps at SS (insertion 337.4 ps), ``clk_half``
54.3 ps, ``clk_qtr`` 20.8 ps, shift 75.3 ps at SS and 75.2 ps at FF.

.. image:: images/r19_final.png
   :width: 200
