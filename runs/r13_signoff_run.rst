Run 13: the whole run that signs off
====================================

Run 13 is ``make repair`` and then ``make signoff NUM_CORES=8 ROUTE_CORES=8`` in a fresh clone
of the repository with an empty build folder, 03:47 to 09:04. The clone was taken at 709830d for
the stages up to timing repair and moved to 7f63ce1 before routing began (and to 2f271ec,
which empties ``signoff/pending``, before sign-off); no input of synthesis, floorplan,
placement, clock trees, stitching or repair differs between those commits. Those stages
reproduced run 12's databases byte for byte (``place.odb``, ``cts.odb``, ``stitch.odb`` and
``repair.odb`` have the same checksums as run 12's), so the run shows the flow repeating at
a fixed thread count. Every figure here comes from the flow of 7f63ce1.

Verdict: **SIGNOFF PASS**, 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record. The project's own checks: 13 passed, 0 failed. ``make signoff`` returned 0.
The run took 5 h 17 min, 3 h 49 min of it in detailed routing and 43 min in sign-off.

.. image:: images/r13_final.png
   :width: 200

.. image:: images/r13_congestion.png
   :width: 200

Left: the final database (``scripts/layout_picture.tcl``). Right: global-route usage on
run 13's global-route database after hold repair (``scripts/congestion_picture.tcl``, which
routes it again with the flow's settings); the route stage itself had no overflow on any
layer.

What changed against run 12, each for one of its misses
-------------------------------------------------------

============================================================ =====================================
change                                                       run 12 miss that it answers
============================================================ =====================================
hold repair once more on the global routes, at both corners, hold -13.6 ps at SS to -6.6 ps at FF
after the last slew repair there (7f63ce1)                   on the ``scan_in`` paths
the ECO swaps cells whose output, not input, is on a port's  0.345 ns at SS on four ``INVx1``
net (39e0f89)                                                drivers of ``mac_flit`` outputs
the ECO may swap a data register one flavour faster for      0.327 ns at SS on ``_71635_/B``
slew alone (bddbb8f)                                         behind a ``SDFHx1``'s QN
============================================================ =====================================

The ``scan_in`` misses came from the placement estimate. On run 12's repair database the
``scan_in[4]`` path read, at SS::

    33.02   60.80   97.66  351.56 v scan_in[4] (in)
     0.58   19.51   52.18  403.74 v scan_in_buffer_4/Y (BUFx2_ASAP7_75t_L)
                          62.22   slack (MET)

and at sign-off the same wire was 21.85 fF and 41.9 ps, and the buffer 36.3 ps, for -13.6 ps.
A long wire reads slower on the estimate than routed, which hides hold misses, so hold is now
repaired once more on the global routes. The global-route hold report before that repair::

    u_regs/g_circuit[0].size[5]$_DFFE_PP_/SI   357.52  349.77   -7.75 (VIOLATED)
    u_regs/g_circuit[17].burst[1]$_DFFE_PP_/SI 352.83  351.28   -1.55 (VIOLATED)
    u_ingress/word_data[508]$_DFF_P_/SI        211.69  210.17   -1.52 (VIOLATED)

The route session holds both corners, so ``clk_half`` and ``clk_qtr`` paths at FF get the
slow corner's latency up to their divider and read down to -88.9 ps there, which sign-off,
one corner at a time, did not see in run 12. The pass buffers those too.

The slew pin behind the scan flop was a 100 um net from ``u_packet_buffer/read_check[17]``
(``SDFHx1``) to an ``XOR2x2``, estimated at 0.261 ns at placement and 0.327 ns once routed.

Flow figures (stage reports)
----------------------------

============================================ ========================================== ==========================
figure                                       run 13                                     run 12
============================================ ========================================== ==========================
stages up to repair                          identical databases                        (from empty as well)
hold buffers from the repair passes          3,399                                      3,399
global route                                 0 overflow, setup +10.2 ps at SS           same
hold repair on the global routes             623 buffers, 4,022 in all; hold +23.6 ps   none
                                             at SS and +15.0 at FF after it
detailed routing                             0 violations after iteration 13,           0 after iteration 12,
                                             3 h 49 min, 601,787 um, 747,024 vias       2 h 51 min, 600,759 um
ECO, func SS                                 setup -22.09 to +5.86 ps, 456 swaps; 4     -18.95 to +5.42 ps, 86
                                             slew swaps (3 ``mac_flit`` drivers and     swaps; 5 slew pins left
                                             ``read_check[17]`` to SLVT); hold +11.70
ECO, func FF / shift SS / shift FF           hold +1.18 to +3.02 / +16.75 / +0.62 to    hold left -10.17 /
                                             +3.43 ps, 1 / 0 / 1 swaps                  +1.58 / -12.53 ps
============================================ ========================================== ==========================

Detailed routing took an hour longer than in run 12 (violations by iteration: 26,335, 5,616,
5,106, 599, 374, 161, 149, 115, 105, 70, 11, 7, 7, 0). Two CI runs of 20 minutes each ran
beside it; whether they or the 623 extra buffers cost the hour was not measured.

Sign-off figures (``build/signoff/report.json``)
------------------------------------------------

============================================ ========================== ==========================
figure                                       run 13                     run 12
============================================ ========================== ==========================
setup at SS / TT / FF, func                  +5.9 / +303.2 / +333.4 ps  +5.4 / +302.8 / +333.4
setup at SS, shift                           +4.38 ns                   +4.62 ns
hold at SS / TT / FF, func                   +14.0 / +12.9 / +8.9 ps    -13.6 / -8.0 / -6.7
hold at SS / TT / FF, shift                  +15.6 / +12.1 / +9.2 ps    -12.2 / -7.4 / -6.6
signal slew at SS / TT / FF                  0.319 / 0.285 / 0.290 ns   0.345 / 0.278 / 0.280
clock-pin slew at TT                         49.7 ps, 0 of 8,775 over   52.1 ps
IR drop VDD / VSS                            1.44% / 1.27%              1.44% / 1.27%
routing, DRC, LVS, rtl, equiv, gatesim       pass                       pass
coverage lines / branches                    99.7% / 99.3%              99.7% / 99.3%
mutants all / control                        100% / 90%                 100% / 90%
placed cells                                 58,712 (4,022 hold         58,089 (3,399)
                                             buffers)
wire length                                  601,787 um                 600,759 um
power over the workload                      49.9 mW                    49.9 mW
============================================ ========================== ==========================

The worst setup path at SS runs from ``u_backlog/walk_valid`` to
``u_queue_manager/commit_lap[25]`` (+5.9 ps). The worst hold at FF is still a ``scan_in``
path (``scan_in[0]`` to ``u_ingress/word_data[508]`` SI, +8.9 ps), now behind hold buffers.
The worst slew at SS is ``_53039_/Y`` (0.3186 ns against 0.32), the ``mac_flit[29]`` driver,
which was under the limit on the ECO's extraction and kept its flavour.

The project's own checks (``make own-checks`` inside ``make signoff``)
----------------------------------------------------------------------

Clock insertion and skew on the final database with sign-off's SPEFs
(``make check-clock-skew``), all four sessions PASS::

    clk_core       8093      8         329.7       268.9     60.9        350         80   (SS func)
    clk_half        643      0         333.9       306.7     27.2        420         80
    clk_qtr          37      0         300.1       283.0     17.1        420         80
    clk_core/clk_half        1148           -51.3
    clk_core/clk_qtr          965            11.1
    clk_half/clk_qtr            1            25.9
    scan_clk       8773      8         329.1       266.9     62.2          -         80   (SS shift)
    clk_core       8093      8         201.5       163.6     37.9        350         80   (FF func)
    scan_clk       8773      8         199.9       162.0     37.9          -         80   (FF shift)

Floorplan (placed and final, 59.4% utilization on the final database) and its negative case, SLVT share
(1.26% of the cells, RVT 5.79%) and its negative case, clock skew's negative case,
scan shift on the stitched and the final netlist with both negative cases, and the four-state
reset check with its negative case: ``13 passed, 0 failed``.

Hand-off views (``make views VIEWS_RUN="run 13"`` and ``make views-check`` in the same clone,
at 2f271ec, with the models written from parasitics that carry each output's load): 19
files, read back with 124 items passing and none failing. Run 12's two misses, the egress
outputs' setup arcs at FF, are gone.

Sign-off here ran outside the main checkout, where it reads ``lock`` as not applicable
(there is no lock beside the clone); ``signoff run --only lock`` in the main checkout,
whose limits are the same file, passed (2 of 2).

The run wrote its figures to ``runs/signoff.csv`` (``--record``), committed with this record.
