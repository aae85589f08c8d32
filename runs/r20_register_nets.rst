Run 20: the clock stage cuts every register net
===============================================

Run 20 lays out the same RTL as run 19 (commit e1a5f0c, the chip reset clearing the core reset
steps after three edges) again from the clock stage, after one change to the flow. Run 19 failed
sign-off on two clock pins of the qtr reset synchronizer, at 69.0 ps of slew at TT against 60.
The ``clk_qtr`` tree builder had hung its 36 registers straight from level-2 nets, named
``clknet_2_<n>_0_clk_qtr``, and the clock stage chose the nets to cut by name
(``clknet_leaf_*`` for leaves, ``*__leaf_clk_qtr`` for branches), so it judged none of them.
``clknet_2_0_0_clk_qtr`` drove eight time-base input registers on the north edge and the two
synchronizer flops 80 um south of its buffer (111.6 um in all). The clock stage now judges every
level net of the three trees that drives a register as a leaf, whatever its name
(``flow/cts.tcl``). Everything before the clock stage is run 19's.

Run
---

Run 20 started at 10:22 UTC with ``make gds NUM_CORES=12 ROUTE_CORES=12`` on a copy of run 19's
build folder, from the clock stage on (the clock stage's input had changed; placement and
everything before it were run 19's). Then ``make handoff`` (commit 4518d74) and ``make signoff
NUM_CORES=12 ROUTE_CORES=12`` at 4518d74.

=========================== ==================== =======================================
stage                       ended (UTC)          figures
=========================== ==================== =======================================
clock tree, chains          10:23                20 cuts of wide leaves (18 in run 19),
                                                 ``clknet_2_0_0_clk_qtr`` cut twice
repair (setup, hold x4)     10:27                3,480 hold buffers at BC, 3,654 in all
global route and repair     10:38                overflow 0, setup +11.3 ps at SS, 981
                                                 hold buffers (4,635 in all)
detailed route              11:45                18,944, 4,939, 4,198, 122, 2, 0
                                                 violations by iteration
ECO, fill, GDS              11:51                4 clock leaf swaps, 1,040 flavour swaps
                                                 in the WC pass (setup -33.4 to +10.5 ps
                                                 at SS); 9 pins left over the slew limit
views, hand-off             12:03
sign-off                    13:29                SIGNOFF FAIL (electrical), 28 passed
own checks                  13:45                15 of 15
=========================== ==================== =======================================

Sign-off
--------

``clocks`` now passes (16 of 16 items). ``clknet_2_0_0_clk_qtr`` was cut twice in the clock
stage, and the two synchronizer flops have a leaf buffer of their own beside them::

    Clock tree: clknet_2_0_0_clk_qtr spanned 111.6 um; 6 of its 11 loads moved to clkbuf_split_4
    Clock tree: clknet_2_0_0_clk_qtr spanned 111.0 um; 2 of its 5 loads moved to clkbuf_split_15

``electrical`` fails on signal slew::

    FAIL  electrical   7 of 13 items passed, 162 s
            fail slew/func/SS: 10 pins over; worst _74876_/B 0.3332 ns (at most 0.32), _74879_/B 0.3327 ns (at most 0.32)
            fail slew/func/TT: 8 pins over; worst _74876_/B 0.3245 ns (at most 0.32), _74879_/B 0.324 ns (at most 0.32)

All the pins are on one net, ``net4724``: a ``BUFx5`` that the placement stage's repair added
drives 27 ``OR3x1`` inputs over 34 um in x and 46 um in y. It is a term of the circuit register
write decode in ``u_regs`` (``cal_slot[4]`` through ``_56211_`` to the ``RING`` and ``PACE``
registers of many circuits), whose paths have some 509 ps of setup slack at SS. Repair on the
global routes left it under its target (0.272 ns, 15% under the limit), and the routed wire gave
0.333 ns at SS. The ECO's slew rule swapped the buffer to SLVT and left nine pins over, because
the SLVT flavour is the fastest one, and a faster flavour of the gate before it changed the
slew by under 0.1 ps in the timer. In run 19 the same net reached 0.317 ns at SS, just under the
limit. A mend needs a stronger or split driver and new wires: for example a lower fanout limit
in the flow's repair (``repair_max_fanout``, now 32, against the 27 loads here) or a larger slew
margin. Neither has been run yet, so the block is laid out again from placement in the next run.

Before and after
----------------

============================================ ============================== ==============================
figure                                       run 20                         run 19
============================================ ============================== ==============================
verdict                                      SIGNOFF FAIL (electrical)      SIGNOFF FAIL (clocks)
placed cells, hold buffers                   57,007, 4,635                  57,026, 4,660
setup at SS / TT / FF, func                  +10.5 / +331.2 / +367.3 ps     +6.1 / +346.9 / +394.6 ps
hold at SS / TT / FF, func                   +12.9 / +12.5 / +5.1 ps        +20.4 / +15.0 / +3.5 ps
hold at SS / TT / FF, shift                  +10.8 / +12.0 / +4.9 ps        +20.1 / +14.9 / +3.5 ps
clock-pin slew at TT                         56.0 ps                        69.0 ps (two pins over)
signal slew at SS / TT / FF                  0.333 / 0.325 / 0.329 ns       0.317 / 0.301 / 0.300 ns
clk_core skew SS / FF, insertion SS          64.1 / 52.9 ps, 333.3 ps       69.2 / 56.8 ps, 337.4 ps
clk_half / clk_qtr skew at SS                51.6 / 22.8 ps                 54.3 / 20.8 ps
shift skew SS / FF                           69.0 / 71.1 ps                 75.3 / 75.2 ps
crossings                                    -37.4 to 39.1 ps               -32.5 to 45.7 ps
IR drop VDD / VSS                            1.67% / 1.50%                  1.71% / 1.54%
power                                        49.9 mW                        49.9 mW
SLVT share                                   2.16%                          2.03%
============================================ ============================== ==============================

Bench, coverage (99.7% and 98.8%), mutants (100% and 90%, survivors 104 and 108), gate
simulation (24 of 24), equivalence, DRC, LVS, routing and IR passed in both runs. The own checks
of run 20 passed 15 of 15, scan shift with 16 chains of 544 or 545. Hold at FF (+4.9 ps in shift mode) is now the thinnest timing margin, and the
``clk_core`` insertion at SS (333.3 ps) the closest clock figure to its limit (350 ps).

Not run on this layout: the release bars, and the repair change that the slew miss calls for.

.. image:: images/r20_final.png
   :width: 200
