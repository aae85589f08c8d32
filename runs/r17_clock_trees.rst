Run 17: the mended RTL with new clock trees
===========================================

Run 17 lays out the same RTL as run 16 (the five mends of the run 16 record) with the clock
stage changed at the causes that run 16's record names, the repair and ECO stages that read the
SDC after the wires (commit 217496a), and one new ECO pass on the clock leaves.

What changed
------------

All of these were judged at the clock stage, on run 16's placement with estimated wires, by
``make check-clock-skew CHECK_DB=...`` in all four sessions (SS and FF, func and shift), before
the layout run started:

========================================= ============ ============ ============ ============
clock stage, estimated wires              clk_core     clk_core     clk_half     shift skew
                                          skew SS/FF   insertion SS skew SS      SS / FF
========================================= ============ ============ ============ ============
run 16's tree                             87.3 / 86.6  360.3        32.5         88.9 / -
branch nets of clk_core cut               54.2 / 33.1  315.6        38.5         101.9 / -
and the divided branch nets and leaves    54.2 / 33.1  315.6        23.2         87.4 / 40.1
and clk_half's first buffer at its mux    54.2 / 33.1  315.6        47.0         54.2 / 43.6
========================================= ============ ============ ============ ============

(ps; a dash is a session not run for that trial.)

* **Crowded branch nets are cut** (``flow/cts.tcl``). The tree builder's last H-tree level of
  ``clk_core`` drove 9 to 19 leaves, and every cut of a wide leaf adds a load to that net: in
  run 16 these nets carried 13 to 25 buffers over 53 to 97 um, their far leaves saw 65 to 237 ps
  of input slew at SS, and the leaves under ``clknet_4_1_0`` (97.5 um, 17 loads) clocked the
  latest registers 87 ps after the earliest. A branch net with more than 10 loads or wider than
  60 um (x plus y) is now cut in two like a wide leaf, its far half driven from the net above
  it, so that every register keeps the same number of buffers. Levels are cut from the bottom
  up. 35 cuts in run 17.
* **Divided leaves are cut too**: the leaf cut of 45 um now takes the ``clk_half`` and
  ``clk_qtr`` leaves as well (run 16 left ``clknet_leaf_20_clk_half``, 65.5 um, with 77.7 ps of
  clock-pin slew at TT). 20 cuts of wide leaves in run 17, and the divided branch nets that
  then drove 14 leaves over 111 um are cut by the rule above.
* **The divided roots stand beside their muxes**: the tree builder put ``clk_half``'s first
  buffer 70.0 um from the clock mux, so the mux (AO22x2) drove that wire with 100 ps of slew at
  SS and ``clk_half`` reached its registers about 30 ps after ``clk_core``. The buffer is now
  moved beside the mux, and the strong buffer drives the wire. ``clk_qtr``'s first buffer was
  8.9 um away.
* **ECO clock pass** (``flow/eco.tcl``, pass ``CLOCK``, added after run 17's first sign-off):
  a clock leaf whose registers all arrive more than 72 ps before the latest clock pin in shift
  mode at SS goes from LVT to RVT, which keeps every wire. On run 17's routed database it
  swapped one buffer, ``clkbuf_split_15``, the leaf of the two earliest registers
  (``u_packet_buffer/read_data[61]`` and ``access_data[84]``, 239.5 ps against the lockup latch
  ``scan_lockup_14_1`` at 320.6 ps), which moved them to 244.7 ps. In a scratch session on the
  first sign-off's parasitics, the swap left the worst hold of the paths into and out of the
  two registers at +11.8 ps at FF and their worst setup at +96.5 ps at SS.

Run
---

Run 17 started at 18:44 UTC from commit ae9ca25 in the working checkout with ``make gds
NUM_CORES=14 ROUTE_CORES=14``. The build folder held run 16's results, and the content stamps
of synthesis, floorplan, power grid, scan swap and placement matched (their inputs had not
changed since run 16), so those stages were not run again: run 17's placement is run 16's
(53,222 synthesized cells). Then ``make views`` and ``make handoff`` (commit e14b0cd) and
``make signoff NUM_CORES=14 ROUTE_CORES=14`` (the first sign-off below). After it the ECO clock
pass was added (commit bcc6770), and ``make gds`` ran the ECO stage, fill and GDS again from
run 17's routed database; ``make views``, ``make handoff`` and the removal of the two pending
rows (commit e7e18b9) came before the second ``make signoff NUM_CORES=14 ROUTE_CORES=14``.

=========================== ==================== =======================================
stage                       ended (UTC)          figures
=========================== ==================== =======================================
clock tree, chains          18:44                20 leaf cuts, 35 branch cuts
repair (setup, hold x4)     18:48                setup +10.1 ps at SS on estimated wires;
                                                 3,362 hold buffers at BC, 21 and 137 in
                                                 shift mode (3,520 in all)
global route and repair     18:57                overflow 0, setup +10.1 ps, 861 hold
                                                 buffers (4,380 in all)
detailed route              20:16                26,391, 5,732, 4,684, 230, 5, 5, 0
                                                 violations by iteration
ECO, fill, GDS              20:21                889 flavour swaps in the WC pass (setup
                                                 -36.0 to +10.3 ps at SS)
first sign-off and checks   21:35                SIGNOFF FAIL, 27 passed (below)
ECO again with the clock    21:47                1 clock leaf swap, the same 889 swaps
pass, fill, GDS
second sign-off and checks  22:46                SIGNOFF PASS, 29 passed; own checks 13
                                                 of 13
=========================== ==================== =======================================

Detailed routing took 1 h 18 min at 14 threads (run 16's took 1 h 40 min).

First sign-off
--------------

The first sign-off, on the database before the clock pass, read::

    FAIL  slack        36 of 37 items passed, 254 s
          fail pending/*: nothing fails under the pending row sesia_fcp:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 1899 s
          fail pending/*: nothing fails under the pending row sesia_fcp:clocks: remove the row
    SIGNOFF FAIL sesia_fcp (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, levels, faults, record

Every check passed but the two pending rows of run 16, under which nothing failed any more
(setup +10.3 ps at SS, hold +3.1 ps at FF in func and +3.5 ps in shift mode). The project's own
checks passed 12 of 13: ``check-clock-skew`` failed in shift mode at SS alone, 81.1 ps
(limit 80), from the lockup latch ``scan_lockup_14_1`` (its falling edge at 320.6 ps) to
``u_packet_buffer/read_data[61]`` (239.5 ps); func skew was 74.2 ps for ``clk_core`` at SS and
46.5 ps at FF. That miss is what the ECO clock pass mends.

Second sign-off
---------------

The second sign-off (``make signoff``'s sign-off command with ``--record``, last lines)::

    PASS  slack        36 of 36 items passed, 228 s
    PASS  clocks       16 of 16 items passed, 1160 s
    PASS  gatesim      24 of 24 items passed, 2601 s
    PASS  ir           2 of 2 items passed, 2701 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sesia_fcp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed: lock, rebuilt (15 of 15), size, structure, placement, design, grid,
crossings, parasitics, electrical, slack, corners, lvs, equiv, constrained, exceptions, clocks,
sdc, routing, macros, bench (16 of 16), coverage, drc, mutants, rtl, power, gatesim, ir, goals.
``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote.

A sign-off of the same database with the release bars (``signoff run signoff/sesia_fcp.toml
--release``, at 8 jobs beside a CI run) was started at 22:47 UTC and stopped after an hour,
unfinished: lock, rebuilt, size, structure, placement, design, crossings, grid, lvs, equiv,
parasitics, electrical, slack, corners and bench had passed, and the rest had not ended. Run 17
makes no claim on the release bars.

The project's own checks inside ``make signoff``: 13 passed, 0 failed. ``check-clock-skew`` on
sign-off's parasitics:

======================== ============== ============== ==========================
session                  clock          insertion ps   skew ps (limit 80)
======================== ============== ============== ==========================
SS func                  clk_core       315.8 (350)    69.0
SS func                  clk_half       310.6 (420)    43.6
SS func                  clk_qtr        303.6 (420)    14.6
SS shift                 scan_clk       320.6          75.9
FF func                  clk_core       194.6          44.7
FF func                  clk_half       188.9          40.4
FF func                  clk_qtr        182.6          9.9
FF shift                 scan_clk       192.9          47.6
======================== ============== ============== ==========================

Crossings: -35.6 to 14.8 ps at SS and -27.8 to 28.5 ps at FF. The latest pin in shift mode at
SS is still the lockup latch ``scan_lockup_14_1`` (its falling edge), 4.1 ps under the limit;
the stitch stage hangs it on a ``clk_qtr`` leaf, and its falling edge arrives 6.9 ps after the
latest flop (``u_packet_buffer/access_address[0]``, 313.7 ps). Floorplan placed and final (59.0% final utilization, no
route above M7) with its negative case, SLVT share 1.97% (RVT 6.14%) with its negative case,
the clock skew negative case, scan shift through all 16 chains (543 or 544 flops) on the
stitched and final netlists with both negative cases, and four-state with its negative case
passed.

Before and after
----------------

============================================ ============================== ==============================
figure                                       run 17                         run 16
============================================ ============================== ==============================
verdict                                      SIGNOFF PASS, 29 passed        SIGNOFF FAIL (slack, clocks)
placed cells                                 57,335                         57,627
hold buffers                                 4,380                          4,694
setup at SS / TT / FF, func                  +10.3 / +324.4 / +359.2 ps     +5.1 / +306.2 / +355.1 ps
hold at SS / TT / FF, func                   +8.2 / +3.9 / +3.1 ps          +20.3 / +18.2 / +2.3 ps
hold at SS / TT / FF, shift                  +6.3 / +4.3 / +3.3 ps          -1.9 / -4.8 / -14.9 ps
clock-pin slew at TT                         43.0 ps                        77.7 ps
clk_core skew SS / FF                        69.0 / 44.7 ps                 81.6 / 84.7 ps
shift skew SS / FF                           75.9 / 47.6 ps                 95.8 / 84.7 ps
clk_core insertion at SS                     315.8 ps                       344.8 ps
signal slew at SS                            0.304 ns                       0.316 ns
wire length                                  594,262 um                     592,522 um
IR drop VDD / VSS                            0.99% / 0.86%                  1.08% / 0.93%
power                                        49.9 mW                        49.9 mW
SLVT share                                   1.97%                          1.12%
coverage lines / branches                    99.7% / 98.8%                  99.7% / 98.8%
mutants all / control                        100% / 90%                     100% / 90%
============================================ ============================== ==============================

Hold at FF is the thinnest margin: +3.1 ps in func mode and +3.3 ps in shift mode, against the
ECO's hold margin of 3 ps over its own extraction.

.. image:: images/r17_final.png
   :width: 200
