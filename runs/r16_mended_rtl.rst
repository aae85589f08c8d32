Run 16: a new layout of the mended RTL
======================================

Run 16 lays out the RTL with five mends made at their causes, found by testing the block at its
ports against the interface document. Each has a bench test that fails on release 1.1's RTL
and passes on the mended one.

* A write in flight at a core reset ran twice: the engine applied it, the reset cleared
  ``write_ack`` while the ``clk_half`` side still held its request, and the engine ran it again
  after the release. One ``CTRL.swap`` write then gave two swaps, and the calendar swapped back.
  The engine now keeps a flag through the reset that marks the write as applied, and answers it
  without running it again (``reset_write``).
* Circuit 0's first refill after a core reset used circuit 1's rate and burst, because the
  operands were prepared from the rotated refill select, which names circuit 1 during the
  reset. They are now prepared from the select that the next cycle will use
  (``reset_pacing``).
* The credit choice read ``has_credit`` and ``urgent`` flags registered a cycle late, so the
  first return after a walk missed the last circuit's count, and the choice made during a send
  could go back to the circuit that the send emptied (an idle ``clk_half`` cycle). The flags now
  follow the counts in the same cycle, and the circuit being sent takes its count after the
  send (``credit_walk``).
* The discard of a cut packet's rest ended on the end bit of a word whose tag was
  uncorrectable, and a sent word with such a tag set ``open`` from that bit. Such a word now
  never ends a discard, a sent one ends its packet at the MAC with ``mac_eop`` and
  ``mac_error`` and the rest is discarded, and a word whose tag marks a start ends a discard
  (``tag_discard``).
* The synchronized core reset reached ``clk_half`` registers on any core edge, directly and
  through registers that it cleared on any edge, so the RTL closed the ports one ``clk_half``
  cycle before the netlist did. The core reset now takes two steps: a port gate at the end of
  an even cycle, and the core logic reset at the next ``clk_half`` edge, so the core clears one
  core cycle after the ports have closed (``reset_edges``).

The reset-pin comment of the functional SDC and the ``CIRCUITS`` comment of the flow settings
now give the real reasons. The first ECO's stages, which start from release 1.1's database,
left the build and CI; they stay in ``eco/`` and run at commit 354ad40.

Run
---

Run 16 started from commit 470be84's RTL and flow (the RTL at 7be32d8 is the same; the later
commits add the bench tests, documents and hand-off views) in the working checkout, with
``make gds NUM_CORES=14 ROUTE_CORES=14`` on an empty build folder, then ``make views`` and
``make handoff`` (committed as 7be32d8), then ``make signoff NUM_CORES=14 ROUTE_CORES=14``
(sign-off with ``--record`` and the project's own checks). An earlier start at 11:56 UTC, on
RTL whose egress still discarded the second flit of a start word, was stopped in detailed
routing when the bench showed the fault.

=========================== ==================== =======================================
stage                       ended (UTC)          figures
=========================== ==================== =======================================
synthesis                   13:27                53,222 cells
placement                   13:42                56.7% placed utilization
clock tree, chains          13:43
repair (setup, hold x4)     13:48
global route and repair     14:02                overflow 0, setup +12.6 ps, 1,155 hold
                                                 buffers (4,694 in all)
detailed route              15:45                25,752, 5,373, 4,459, 210, 58, 2, 2, 0
                                                 violations by iteration
ECO, fill, GDS              15:51                291 flavour swaps in the WC pass
views                       15:57
sign-off                    16:53                SIGNOFF FAIL, 27 passed
=========================== ==================== =======================================

Detailed routing took 1 h 40 min at 14 threads (release 1.1's took 3 h 56 min at 8).

Verdicts
--------

Sign-off (``make signoff``'s sign-off command, last lines)::

    FAIL  slack        33 of 36 items passed, 422 s
          fail hold/shift/SS: -0.001942 ns (at least 0), half_rst_n to u_half_reset_sync/first_stage$_DFF_P_/D; 1 of 18145 endpoints miss
          fail hold/shift/TT: -0.004816 ns (at least 0), noc_data[490] to u_ingress/input_data[490]$_DFF_P_/D; 8 of 18145 endpoints miss
          fail hold/shift/FF: -0.014892 ns (at least 0), noc_data[495] to u_ingress/input_data[495]$_DFF_P_/D; 19 of 18145 endpoints miss
    FAIL  clocks       14 of 16 items passed, 2031 s
          fail slew/func/TT: 77.65 ps (at most 60), u_ingress/input_data[507]$_DFF_P_/CLK; 15 of 8702 pins over
          fail slew/shift/TT: 77.65 ps (at most 60), u_ingress/input_data[507]$_DFF_P_/CLK; 15 of 8702 pins over
    PASS  mutants      2 of 2 items passed, 2228 s
    PASS  gatesim      24 of 24 items passed, 3324 s
    SIGNOFF FAIL sesia_fcp (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, rebuilt (15 of 15), size, structure, placement, design, grid,
crossings, lvs, parasitics, electrical, corners, routing, equiv, bench (16 of 16), exceptions,
constrained, sdc, coverage, drc, macros, power, ir, rtl, goals. The figures that ``--record``
wrote to ``runs/signoff.csv`` were not kept, because the run is not signed off; the file holds
release 1.1's.

The project's own checks inside ``make signoff``: 12 passed, 1 failed. ``check-clock-skew``
failed (``clk_core`` skew 81.6 ps at SS and 84.7 ps at FF, shift skew 95.8 ps at SS and 84.7 ps
at FF, limit 80; insertion ``clk_core`` 344.8 ps, ``clk_half`` 359.4 ps, ``clk_qtr`` 304.1 ps
at SS, crossings -79.5 to 31.1 ps). Floorplan placed and final (59.0% final utilization, no
route above M7) with its negative case, SLVT share 1.12% with its negative case, the clock
skew negative case, scan shift through all 16 chains (543 or 544 flops) on the stitched and
final netlists with both negative cases, and four-state with its negative case passed.

Causes
------

Both sign-off misses and the skew miss sit on the clock tree of the new placement.

* Two ``clk_half`` leaves are wide: ``clknet_leaf_17_clk_half`` spans 77.8 um and
  ``clknet_leaf_20_clk_half`` 65.5 um (x plus y), each with 30 ingress input registers along
  the west edge. The clock stage cuts only ``clk_core`` leaves wider than 45 um (a trial in an
  earlier run showed that cutting divided leaves delayed the whole ``clk_half`` tree), and no
  divided leaf broke the slew limit in release 1.1. Here leaf 20 gives 77.7 ps of clock-pin
  slew at TT and arrives 64 ps after the reference register of the port budgets at FF in shift
  mode, which is the hold miss of the ``noc_data`` inputs behind it.
* The shift-mode hold passes did not see those inputs. The port budgets count from the mean
  clock arrival at the registers, and the SDC helper picks its reference register from the
  arrivals at the moment the SDC is read. The repair and ECO passes read the SDC before the
  wires were estimated or the SPEF was read, so they took a register that arrives 31 ps later
  at FF than sign-off's (``u_egress/word_data[103]`` at 186.4 ps against
  ``u_ingress/input_data[189]`` at 155.4 ps), and saw the worst input at +16.1 ps where sign-off
  reads -14.9 ps.
* The ``clk_core`` skew of 81.6 ps at SS (84.7 at FF, limit 80) comes from the packet buffer's
  read data and the egress word registers, latest at 344.8 ps at SS, against 329.7 ps and
  60.9 ps of skew in release 1.1.

Trials on run 16's data
-----------------------

With the parasitics estimated before the SDC is read (``flow/repair.tcl``) and the SPEF read
before it (``flow/eco.tcl``), a rerun of the repair stage from run 16's stitched database in a
scratch folder listed the ``noc_data`` input registers among the worst shift-mode hold
endpoints (``u_ingress/input_data[449]`` at +0.7 ps before the BC shift pass) and added 209
buffers in that pass (271 in run 16). The ECO passes on run 16's routed database then report
the input misses at -12.8 ps at FF, within 2.1 ps of sign-off, where they had reported +8.3 ps
as the worst shift hold. Flavour swaps cannot mend them: swapping both cells that may change on
the worst path (the port buffer and one hold buffer) to RVT gains 4.7 ps. These two changes
are committed. No layout run has been made with them, nor with divided leaves cut.

The clock tree was also read at the clock stage, with estimated wires (``make
check-clock-skew CHECK_DB=build/flow/cts.odb``): run 16's tree already had 86.6 ps of
``clk_core`` skew at FF and 360.3 ps of insertion at SS there, so the ``clk_core`` tree of this
placement needs work of its own. A trial that also cut the divided leaves wider than 45 um (20
cuts instead of 15; ``clknet_leaf_20_clk_half`` needed three) left ``clk_core`` unchanged and
moved ``clk_half`` skew from 28.4 to 37.7 ps at FF and from 32.5 to 38.5 ps at SS. That change
is not committed.

Before and after
----------------

============================================ ============================== ==========================
figure                                       run 16 (mended RTL)            run 14 (release 1.1)
============================================ ============================== ==========================
synthesized cells                            53,222                         54,895
placed cells                                 57,627                         58,712
registers                                    8,700                          8,773
setup at SS / TT / FF, func                  +5.1 / +306.2 / +355.1 ps      +5.9 / +303.2 / +333.4 ps
hold at SS / TT / FF, func                   +20.3 / +18.2 / +2.3 ps        +14.0 / +12.9 / +8.9 ps
hold at SS / TT / FF, shift                  -1.9 / -4.8 / -14.9 ps         +15.6 / +12.1 / +9.2 ps
clock-pin slew at TT                         77.7 ps                        49.7 ps
signal slew at SS                            0.316 ns                       0.319 ns
wire length                                  592,522 um                     600,829 um
IR drop VDD / VSS                            1.08% / 0.93%                  1.44% / 1.27%
power                                        49.9 mW                        49.9 mW
coverage lines / branches                    99.7% / 98.8%                  99.7% / 99.3%
mutants all / control                        100% / 90%                     100% / 90%
============================================ ============================== ==========================

.. image:: images/r16_final.png
   :width: 200
