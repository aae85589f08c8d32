Run 21: repair fanout limit 16, port buffers in the hold ECO
==========================================================

Run 21 lays out run 19's RTL (commit e1a5f0c, the chip reset clearing the core reset steps after
three edges) from synthesis with two changes to the flow. Run 20 failed sign-off on one net,
``net4724``: a ``BUFx5`` that placement repair had added drove 27 ``OR3x1`` inputs over 80 um,
under the repair target on the global routes (0.272 ns) and at 0.333 ns at SS once routed.

* ``flow/settings.tcl``: the flow's repair fanout limit is 16 (was 32), commit 6b012b2. The
  synthesized netlist has one signal net above 16 loads, so the limit binds mainly the nets that
  repair builds.
* ``flow/eco.tcl``: the hold passes of the ECO may slow an input port buffer by one flavour, as a
  database swap (commit ff3701e). The first ECO of this run left one hold miss that no other
  cell could mend (below).

Run
---

``make synth NUM_CORES=12`` at 04:51 UTC, then ``make gds NUM_CORES=7 ROUTE_CORES=7`` from
05:03 at 6b012b2; the ECO stage again after ff3701e (``make gds NUM_CORES=7 ROUTE_CORES=7``);
``make handoff`` (commit 96385e8); ``make signoff NUM_CORES=7 ROUTE_CORES=7`` at 96385e8.

=========================== ==================== =======================================
stage                       ended (UTC)          figures
=========================== ==================== =======================================
synthesis                   04:53                52,734 cells, 8,706 registers
placement                   05:14                fanout violations repaired: 1, then 2
clock tree, chains          05:14                28 cuts of wide or crowded leaves
repair (setup, hold x4)     05:19                3,581 hold buffers at BC, 3,713 in all
global route and repair     05:29                overflow 0, setup +10.4 ps at SS, 801
                                                 hold buffers (4,514 in all)
detailed route              06:52                23,799, 4,533, 4,240, 119, 4, 0
                                                 violations by iteration
ECO (first), fill, GDS      06:59                one hold miss left (below)
ECO (second), fill, GDS     07:17                615 flavour swaps in the WC pass (setup
                                                 -21.0 to +10.2 ps at SS), one port
                                                 buffer to RVT; no pin over the slew limit
views, hand-off             07:32
sign-off                    09:44                SIGNOFF PASS, 29 passed
own checks                  10:00                15 of 15
=========================== ==================== =======================================

The ECO stage's first pass left ``u_queue_manager/packet_words[27][0]`` unmended: its scan input
comes from the ``scan_in[1]`` port through ``scan_in_buffer_1`` (``BUFx2``), and the ECO read
-4.1 ps of hold at SS in its func pass and -5.3 ps at SS and -1.7 ps at FF in shift mode. The
chain's first register is clocked 56 ps after the register that the port budget takes as
reference, and the only cell on the path is the port buffer, which the swap rule kept. The
global-route hold pass, which times this path in func mode with ``scan_en`` free, had left no
path under +20.6 ps at SS; why the routed path read some 25 ps less was not traced. A timer trial on the routed database with the
buffer in RVT read +7.1 ps at SS and +3.5 ps at FF in shift mode, so the ECO's hold passes now
may slow an input port buffer by a database swap. The second ECO swapped it and left no hold
miss: +8.3 ps at SS and +4.1 ps at FF in func, +7.1 and +3.5 ps in shift.

A second layout with the slew margin at 20% as well was run beside this one from placement
(branch commit 445a8d3, not on main). Its detailed route was stopped by the kernel's memory limit
while both routers ran (about 25 GB each), was run again alone at 8 threads and reached GDS at
08:39 (ECO: setup +9.1 ps at SS, hold +6.3 ps at FF, no slew miss). Its sign-off was started and
stopped unfinished at 09:34 to give this run's sign-off the machine; it makes no claim.

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 4345 s
    PASS  slack        36 of 36 items passed, 4346 s
    PASS  clocks       16 of 16 items passed, 7495 s
    SIGNOFF PASS sesia_fcp: 29 passed; not applicable: frozen, antenna, levels, faults, record

    slew/func/SS: 0 pins over; worst _51498_/Y 0.296 ns (at most 0.32)
    slew/func/TT: 0 pins over; worst place8069/A 0.2097 ns (at most 0.32)
    slew/func/TT (clocks): 40.489 ps (at most 60), u_regs/g_circuit[3].size[0]$_DFFE_PP_/CLK

The worst signal slew at SS is now a driver of a ``mac_flit`` output (its wire to the east pins),
not a repair net.

Before and after
----------------

============================================ ============================== ==============================
figure                                       run 21                         run 20
============================================ ============================== ==============================
verdict                                      SIGNOFF PASS                   SIGNOFF FAIL (electrical)
placed cells, hold buffers                   58,149, 4,514                  57,007, 4,635
setup at SS / TT / FF, func                  +10.2 / +343.6 / +376.6 ps     +10.5 / +331.2 / +367.3 ps
hold at SS / TT / FF, func                   +8.3 / +7.5 / +4.1 ps          +12.9 / +12.5 / +5.1 ps
hold at SS / TT / FF, shift                  +8.8 / +6.4 / +3.8 ps          +10.8 / +12.0 / +4.9 ps
setup in shift at SS                         +4.54 ns                       +4.52 ns
clock-pin slew at TT                         40.5 ps                        56.0 ps
signal slew at SS / TT / FF                  0.296 / 0.210 / 0.209 ns       0.333 / 0.325 / 0.329 ns
clk_core skew SS / FF, insertion SS          45.6 / 35.0 ps, 323.9 ps       64.1 / 52.9 ps, 333.3 ps
clk_half / clk_qtr skew at SS                53.2 / 23.6 ps                 51.6 / 22.8 ps
clk_half / clk_qtr insertion at SS           315.7 / 304.6 ps               317.9 / 303.9 ps
shift skew SS / FF                           64.1 / 58.6 ps                 69.0 / 71.1 ps
crossings                                    -35.7 to 32.4 ps               -37.4 to 39.1 ps
IR drop VDD / VSS                            1.64% / 1.28%                  1.67% / 1.50%
power                                        49.9 mW                        49.9 mW
SLVT share (RVT)                             1.39% (6.39%)                  2.16% (6.42%)
final utilization                            59.2%                          58.9%
============================================ ============================== ==============================

Sign-off's other checks passed as in run 20: bench 16 of 16 (204.8 and 204.8 Gb/s, slot latency
2), coverage 99.7% of lines and 98.8% of branches, mutants 100% and 90% (survivors 104 and 108),
gate simulation 24 of 24, equivalence (8,706 of 8,706 registers), DRC, LVS and routing with no
marker, 0 router violations. The clock figures above come from ``make check-clock-skew`` on
sign-off's SS and FF parasitics, the SLVT share from ``make check-vt-share``, the utilization from
``make check-floorplan-final``.

The own checks passed 15 of 15 in the same command (``make own-checks``): floorplan on the placed
and final databases, SLVT share, clock skew at SS and FF in both modes, scan shift on the
stitched and final netlists (16 chains of 544 or 545), and the four-state checks on the RTL and
on the gate netlist (LATE-SYNC PASS, 6,102 cycles), each with its failing case.

Hold at FF is the thinnest margin: +3.8 ps in shift mode and +4.1 ps in func, both on the
``scan_in[1]`` path that the ECO mended (sign-off's hold reports). The setup margin at SS is
+10.2 ps.

Not run on this layout: the release bars (``--release``). Not traced: why the ``scan_in[1]``
path lost some 25 ps of hold between the global routes and the routed wires.

.. image:: images/r21_final.png
   :width: 200
