Run 9: the new floorplan routed, ECO stage crashed
=================================================

Run 9 is ``make gds NUM_CORES=8 ROUTE_CORES=8`` in a clean clone of the repository, started
at commit 6dfe724 and moved to later commits while it ran, as below. It reached routing; the
ECO stage crashed, so there is no final database, GDS or whole sign-off of this run.

How it ran
----------

The clone's ``progress.txt`` records each step. By mistake two ``make gds`` ran in the same
build folder from 09:09 to 10:01 (one on 6fa3ba8 files, one on 5adb8d4), and two detailed
routings at once ran out of memory (route killed, status 137). The stages from the clock tree
on were then run again alone at commit 912b561, on the placement of 5adb8d4, whose placement
inputs equal those of 912b561 (the scan_en and test_mode trees are in its log). So from the
clock tree on, this run is make at 912b561; the placement's provenance is as stated, not
proved by a second run.

Figures (from the stage reports)
--------------------------------

=============================================== =========================== ===============
figure                                          run 9                       run 7
=============================================== =========================== ===============
clk_core insertion / skew at SS, tree database  320.5 / 38.5 ps (trial of   366.1 / 63.3 ps
                                                the same stage on the same
                                                placement)
shift-mode skew at SS, tree database            76.4 ps (same trial)        not measured
shift pairs on one clock leaf                   8,345 of 8,757              none ordered so
hold buffers from repair                        3,143 (FF alone)            11,742
global route overflow after the tree            0                           2,553
global route wire length                        712,319 um                  779,758 um
setup at SS on global route after repair        +9.6 ps                     -208 ps
detailed routing markers                        0                           5
antenna violations                              0                           0
hold at FF, extracted, one corner (ECO input)   -4.46 ps on 3 endpoints     -72.0 ps
=============================================== =========================== ===============

The hold figure comes from ``flow/eco.tcl``'s own extraction with the platform's rules, not
from sign-off. Its worst endpoints::

    u_packet_buffer/access_data[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  211.94  207.48   -4.46 (VIOLATED)
    u_ingress/word_data[191]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  200.02  198.08   -1.95 (VIOLATED)
    u_ingress/word_data[190]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  199.15  198.37   -0.78 (VIOLATED)

What failed
-----------

The ECO stage repaired hold at FF (26 hold buffers on the 5adb8d4 routing) and then stopped in
``detailed_route`` with a segmentation fault, after ``Error2: bp.y() >= ep.y()`` lines and
``checkConnectivity break, net mac_flit[15]``, on a net that the ECO had not touched. It did so
on both routed databases. The fix is open: the closing help's remedy (destroy the wires of the
nets that the router reports and route again), or hold fixed by swapping flavours in place,
which needs no routing. Because the stage failed, fill, GDS, the whole sign-off, the own
checks on the final database and the hand-off views were not run on run 9, and the misses in
``signoff/pending`` still carry run 7's figures.
