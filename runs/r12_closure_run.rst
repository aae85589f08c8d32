Run 12: a whole run with a fix for each of run 11's misses
==========================================================

Run 12 is ``make route`` and then ``make signoff NUM_CORES=8 ROUTE_CORES=8`` in the
repository's own build folder, which was empty at the start (the machine was new), 22:31 to
03:10. Synthesis ran from commit 3d8a1b6 (its inputs did not change afterwards); floorplan to
routing ran from the flow of 2c634a1; the ECO stage first stopped on an OpenSTA assertion
(below) and then ran from the flow of 7b93f4f, which is the flow that every figure here comes
from. Sign-off compared the lock (PASS). Verdict: **SIGNOFF FAIL**, 25 passed; failed:
clocks; open: slack, electrical. The one failure is sign-off's own item ``pending/*``:
nothing fails under the pending row for clocks any more, so that row had to go. With the
pending file that this record lands with (slack and electrical only, run 12 figures), the same
database reads SIGNOFF OPEN.

.. image:: images/r12_final.png
   :width: 200

.. image:: images/r12_congestion.png
   :width: 200

Left: the final database (``scripts/layout_picture.tcl``). Right: global-route usage on
run 12's repaired placement (``scripts/congestion_picture.tcl``, which routes the database
again with the flow's settings); the route stage itself had no overflow on any layer.

What changed against run 11, each for one of its misses
------------------------------------------------------

========================================================= =====================================
change (commit 2c634a1 unless stated)                      run 11 miss that it answers
========================================================= =====================================
hold repair gives paths between two clocks 15 ps more     func hold -2.2 ps at FF, clk_half to
margin (25 ps of hold uncertainty in the repair sessions) clk_core through one RVT inverter
two more hold passes with the shift SDC, at SS and FF     shift hold -12.2 ps at SS from
                                                          ``axi_bready``
repair fanout limit 32, slew margin 15%, and a last       0.364 ns on the 57 loads of a
``repair_design`` on the global routes after setup repair ``BUFx6f`` with 102 pins
test_mode repeaters (``BUFx12f``) every 40 um to the      0.356 ns at TT at
muxes and to the tree's root                              ``test_mode_tree_top/A``
wide clk_core leaves cut again until none spans 45 um     64.0 ps clock-pin slew at TT
ECO hold passes in shift mode at SS and FF (5381fb5)      shift hold after routing
ECO leaves cells on a port's net alone (7b93f4f)          none: the first ECO attempt stopped
========================================================= =====================================

Flow figures (stage reports)
----------------------------

============================================ ==========================================
figure                                       run 12
============================================ ==========================================
placement, SS, ideal clocks                  clk_core +6.8 ps, TNS 0
port buffers, buffer trees                   623 inputs; scan_en 8,773 loads, 397
                                             buffers; test_mode 44 loads, 3 buffers
test_mode repeaters                          3 over 135.9 um to the 6 mux pins, 5 over
                                             201.3 um to the tree's root
wide clk_core leaves                         6 cut, 10 cuts in all (one far half cut
                                             three more times)
clock-tree database, SS, placement RC        clk_core 331.4 / 53.3 ps, clk_half 348.1 /
(``make check-clock-skew`` on cts.odb)       25.7, clk_qtr 316.9 / 21.4; shift skew 74.6
chains                                       16, 2 lockup latches, 8,337 of 8,757 shift
                                             pairs on one leaf
hold buffers                                 2,906 func FF, 1 func SS, 159 shift SS,
                                             333 shift FF: 3,399 (run 11: 2,780)
shift passes, before                         -37.4 ps at SS (``u_ingress/input_circuit[5]``
                                             D), -3.9 ps at FF (``u_slot_tracker``)
global route                                 0 overflow on every layer, 715,010 um;
                                             setup -37.8 ps before and +10.2 ps after
                                             repair at SS
detailed routing                             0 violations after iteration 12,
                                             2 h 51 min (run 11: about 1.5 h), 600,759 um,
                                             743,151 vias
ECO, func SS                                 setup -18.95 to +5.42 ps, 86 swaps; 5 slew
                                             pins left; 3 SI hold misses left
ECO, func FF / shift SS / shift FF           1 / 0 / 0 swaps; hold left -10.17 /
                                             +1.58 / -12.53 ps, all scan_in paths
============================================ ==========================================

The first ECO attempt stopped in the func SS pass on an assertion in OpenSTA's timing graph
(``TableBlock<Edge>``, signal 6) while it swapped ``scan_in_buffer_4`` from LVT to RVT for hold.
That buffer's input is the ``scan_in[4]`` port. The ECO now writes each swap to its report
before making it, and leaves every cell on a port's net alone; it then ran through.

Sign-off figures (``build/signoff/report.json``)
------------------------------------------------

============================================ ========================== ========================
figure                                       run 12                     run 11
============================================ ========================== ========================
setup at SS / TT / FF, func                  +5.4 / +302.8 / +333.4 ps  +9.9 / +301.7 / +332.8
hold at SS / TT / FF, func                   **-13.6 / -8.0 / -6.7**    +12.7 / +14.8 / -2.2
hold at SS / TT / FF, shift                  **-12.2 / -7.4 / -6.6**    -12.2 / -6.3 / -2.5
clock-pin slew at TT                         52.1 ps, 0 pins over       64.0 ps on 3 pins
signal slew at SS                            **0.345 ns** on 5 pins     0.364 ns on 58 pins
signal slew at TT / FF                       0.278 / 0.280 ns           0.356 ns at TT
IR drop VDD / VSS                            1.44% / 1.27%              1.04% / 1.27%
routing, DRC, LVS, rtl, gatesim              pass                       pass
placed cells, utilization                    58,089, 59.3%              57,138, 59.0%
wire length                                  600,759 um                 600,829 um
power over the workload                      49.9 mW (macros 35.4)      49.9 mW
============================================ ========================== ========================

The misses, with what was read of their causes:

* hold, both modes, every corner, on 2 or 3 endpoints: each path runs from a ``scan_in``
  port through the chain's ``BUFx2`` straight to the first register's SI (``scan_in[4]`` to
  ``u_regs/g_circuit[17].burst[1]``, ``scan_in[0]`` to ``u_ingress/word_data[508]``), with
  no hold buffer. The first register of ``scan_in[4]``'s chain sits behind a clock gate.
  The func SS hold pass ended with ``word_data[508]`` at +25.9 ps on the placement estimate;
  the global-route report had it at -1.5 ps at FF. Which step in the
  route stage took the margin was not found in this run. The run 11 misses that these passes
  were meant for are gone: no clk_half to clk_core path and no ``axi_`` input path misses.
* signal slew at SS, 5 pins: four ``INVx1`` LVT drivers of ``mac_flit[10]``, ``[11]``,
  ``[21]`` and ``[29]`` (0.320 to 0.345 ns), which the ECO left alone because their output is
  on a port's net, and ``_71635_/B`` (0.327 ns), driven by a scan flop's QN, which the ECO
  does not swap. A side run of the ECO's func SS pass on run 12's routed database, with only
  cells whose input is on a port's net left alone, swapped the four drivers to SLVT and left
  only ``_71635_/B``; that variant was not taken through sign-off.
* clocks: every item passes (52.1 ps of clock-pin slew at TT against 60); sign-off failed
  only the stale pending row.

The project's own checks (``make own-checks`` inside ``make signoff``)
---------------------------------------------------------------------

Clock insertion and skew on the final database with sign-off's SPEFs
(``make check-clock-skew``), all four sessions PASS::

    clk_core       8093      8         329.3       268.6     60.8        350         80   (SS func)
    clk_half        643      0         334.2       305.8     28.4        420         80
    clk_qtr          37      0         300.1       283.4     16.6        420         80
    clk_core/clk_half        1148           -51.9
    clk_core/clk_qtr          965           -11.1
    clk_half/clk_qtr            1            24.5
    scan_clk       8773      8         330.3       266.6     63.6          -         80   (SS shift)
    clk_core       8093      8         200.7       163.4     37.3        350         80   (FF func)
    scan_clk       8773      8         199.1       161.8     37.3          -         80   (FF shift)

clk_core came out 13.7 ps later and 15.4 ps wider than in run 11 (315.6 / 45.4 ps), within
its limits; the latest registers are gated ``u_regs`` registers. Floorplan (placed and final,
1,463,085 route statements of 59,262 nets, none above M7) and its negative case, SLVT share
(0.62% of 58,089 cells, RVT 5.85%) and its negative case, clock skew's negative case, scan
shift on the stitched and the final netlist with both negative cases, and the four-state reset
check with its negative case: ``13 passed, 0 failed``.

Hand-off views (``make views VIEWS_RUN="run 12"`` at 9acafe9, whose flow differs from 7b93f4f
only in the ECO's port rule, which the views do not read; ``make views-check``): 19 files from
the final database, read back with 122 items passing and 2 failing. OpenSTA reproduces
sign-off's worst setup and hold at SS and FF in both modes to the 0.1 ps printed (func SS hold
-13.6 ps, sign-off -13.6; shift FF hold -6.7 against sign-off's -6.6). The two misses are the
Liberty setup arcs of the egress outputs at FF in both modes, up to +11.9 ps on
``mac_flit[17]`` against the netlist's own timing, over the 10 ps allowed (run 11: +15.9 ps
at FF, +11.1 at SS, 4 items).

CI
--

A clean clone of 5381fb5 failed ``check-vt-share-placed-negative`` (8 passed, 1 failed, 1,158
s): run 12's placement has 0.07% SLVT, above which the negative case's limit of 0.1% did not
fail. The case now sets the limit to 0 (86fc630); ``.ci/run`` on a clean clone of 86fc630,
with an empty HOME: 9 passed, 0 failed, 1,089 s, while detailed routing ran beside it. A
clean clone of 9acafe9 (the ECO's narrowed port rule and the documents; the later commits
change records and documents only): 9 passed, 0 failed, 1,148 s.

The run wrote its figures to ``runs/signoff.csv`` (``--record``), committed with this record.
