Run 11: the release run from a clean checkout
=============================================

Run 11 is the release run of 1.0: ``make route`` and then ``make signoff NUM_CORES=8
ROUTE_CORES=8`` in a fresh clone of the repository with an empty build folder, 17:48 to 21:40.
The clone's ``progress.txt`` records each step. It started at commit 72cc9ff and was moved
forward four times while it ran, each time to a commit that changed only stages it had not yet
run or stages that then ran again from their own inputs:

* fc7493a during placement (``flow/stitch.tcl``: chain order);
* 5df78d7 after placement stopped on ODB-0370 (``flow/place.tcl``: port buffers open held
  loads); placement ran again;
* 72c2bf7 after hold repair stopped on RSZ-3009 (``flow/repair.tcl``); repair ran again;
* 7b9af7f after the ECO stopped on ODB-0368 (``flow/eco.tcl``: held cells keep their master);
  the ECO ran again.

Make's content stamps cover each stage's inputs, so the build folder holds what a ``make
signoff`` of 7b9af7f makes from empty; the later commits change documents and records only.
Sign-off compared the lock (PASS). Verdict: **SIGNOFF FAIL**, failed: slack, clocks,
electrical. ``signoff/pending`` was empty for the run, so the three misses read as failures,
not as open items; the pending file now lists them with these figures.

.. image:: images/r11_final.png
   :width: 200

.. image:: images/r11_congestion.png
   :width: 200

Global-route usage on run 11's repaired placement (``scripts/congestion_picture.tcl``, which
routes the database again with the flow's settings): the densest area is the logic between the
macro rows, with no overflow on any layer in the route stage itself.

Flow figures (stage reports)
----------------------------

============================================ ==========================================
figure                                       run 11
============================================ ==========================================
port buffers after placement repair          623 inputs, plus ``BUFx12f`` on test_mode
buffer trees                                 scan_en 8,773 loads, 2 levels, 397 buffers;
                                             test_mode 44 loads, 3 buffers
wide clk_core leaves cut after the tree      8
clock-tree database, SS, placement RC        clk_core 320.2 / 38.4 ps, clk_half 356.8,
                                             clk_qtr 326.5; shift skew 76.1 ps
chains                                       16, 2 lockup latches, 8,338 of 8,757 shift
                                             pairs on one leaf
hold buffers                                 2,779 at FF, 1 at SS (run 9: 3,143)
global route                                 0 overflow, 715,231 um; setup +9.6 ps at SS
detailed routing                             0 markers, 0 antenna violations
ECO at SS                                    setup -12.64 to +9.89 ps, 450 swaps (setup
                                             and slew); 58 slew pins left, no faster
                                             driver (``place5065`` is already SLVT)
ECO at FF                                    hold -4.58 to -2.23 ps, 19 swaps; 4 endpoints
                                             left, with no cell to slow
============================================ ==========================================

Sign-off figures (``build/signoff/report.json``)
------------------------------------------------

============================================ ======================== ========================
figure                                       run 11                   run 7
============================================ ======================== ========================
setup at SS / TT / FF, func                  +9.9 / +301.7 / +332.8 ps -178.5 ps at SS
hold at SS / TT / FF, func                   +12.7 / +14.8 / **-2.2**  -72.0 ps at FF
hold at SS / TT / FF, shift                  **-12.2 / -6.3 / -2.5**   in the -72.0
clock-pin slew at TT                         **64.0 ps** on 3 pins     344.4 ps on 466 pins
signal slew at SS                            **0.364 ns** on 58 pins   1.204 ns on 494 pins
IR drop VDD / VSS                            1.04% / 1.27%             2.87% / 6.10%
router markers, DRC, LVS                     0, clean, clean           5 markers
rtl check                                    passes                    5 outputs differ
placed cells, utilization                    57,138, 59.0%             53,944, 57.4% placed
wire length                                  600,829 um                779,758 um
power over the workload                      49.9 mW (macros 35.4)     51.4 mW
============================================ ======================== ========================

The misses, with their causes:

* hold at FF, -2.2 ps on 4 endpoints (``u_ingress/word_data[113]`` and three more D inputs):
  clk_half to clk_core paths through a single RVT inverter. The ECO adds no cell, and an RVT
  cell has no slower flavour, so it left them.
* hold in shift mode, -12.2 ps at SS on 5 endpoints (``axi_bready`` to
  ``u_regs/axi_bvalid`` D): input paths that the flow's hold repair, which uses the func SDC
  with scan_en free, does not time as shift mode does, and that the port buffers shortened.
* clock-pin slew at TT, 64.0 ps on 3 pins (``u_ingress/word_select[7]`` and two more), on the
  clk_core leaf that was cut in two after the tree (73.5 ps in run 10): the cut half still
  spans too far.
* signal slew at SS, up to 0.364 ns on 57 loads of ``net5064`` (102 pins on one
  ``BUFx6f_ASAP7_75t_SL`` that repair did not split) and on ``test_mode_tree_top/A``
  (0.356 ns at TT) behind the new ``BUFx12f`` at the test_mode pin.

The project's own checks (``make own-checks`` inside ``make signoff``)
---------------------------------------------------------------------

Clock insertion and skew on the final database with sign-off's SPEFs
(``make check-clock-skew``), all four sessions PASS::

    clk_core       8093      8         315.6       270.2     45.4        350         80   (SS func)
    clk_half        643      0         334.7       315.4     19.3        420         80
    clk_qtr          37      0         309.3       289.8     19.5        420         80
    clk_core/clk_half        1148           -53.0
    clk_core/clk_qtr          965           -14.1
    clk_half/clk_qtr            1            20.3
    scan_clk       8773      8         332.2       268.1     64.1          -         80   (SS shift)
    clk_core       8093      8         205.4       162.7     42.7        350         80   (FF func)
    scan_clk       8773      8         203.7       161.0     42.7          -         80   (FF shift)

Floorplan (placed and final, 154,931 route statements none above M7) and its negative case,
SLVT share (SLVT 1.29% of 57,138 cells, RVT 4.90%) and its negative case, clock skew's
negative case, scan shift on the stitched and the final netlist with both negative cases, and
the four-state reset check with its negative case: ``13 passed, 0 failed``.

Hand-off views (``make views VIEWS_RUN="run 11"``, ``make views-check``)
-----------------------------------------------------------------------

19 files from the final database, with sign-off's parasitics. Read back: 120 items pass and 4
fail. The LEF reads over the kit's technology LEF with 0 warnings, with 1,003 pins against the
database's 1,003 ports; OpenSTA reads the netlist, SPEF and SDC with 0 warnings and reproduces
sign-off's worst setup and hold at SS and FF in both modes to the 0.1 ps printed (func SS setup
9.9 ps, sign-off 9.9; func FF hold -2.2, sign-off -2.2). The four misses are the Liberty setup
arcs of the egress outputs: up to +11.1 ps at SS and +15.9 ps at FF on ``mac_flit[30]``
against the netlist's own timing, over the 10 ps that the check allows (pessimistic in the
model). The pin order table in ``doc/pin_order.rst`` was generated from this database; the
first read-back ran before sign-off's report existed and also failed on that, and the table
check failed until the table was regenerated; both pass in the second read-back.

The run wrote its figures to ``runs/signoff.csv`` (``--record``), committed with this record.
