Floorplan trials: a row of bank pairs against turned bars
=========================================================

.. image:: images/r08_trial_rows_congestion.png
   :width: 200

.. image:: images/r08_trial_bars_congestion.png
   :width: 200

Run 8 judged two macro arrangements inside the frozen outline (die 117.72 x 235.44 um) on the
synthesized netlist of commit 7056eeb, whose memory flops carry the RTL's names. Both took the
flow of the working tree just before commit bae201a from floorplan to placement, each in a
build folder of its own (``FLOW_BUILD=build/trial_rows`` and ``build/trial_bars``, with
``MACRO_ARRANGEMENT`` set), placement at 8 and 4 threads, and then
``scripts/trial_global_route.tcl``, which routes the placed database globally with the routing
stage's layer adjustments and reports setup at SS on global-route parasitics with ideal clocks.
In these trials scan_en and test_mode were left free during placement, which adds the shift
paths to the timed endpoints (21,762 against about 18,300). The pictures (left rows, right
bars) show global-route usage from ``scripts/congestion_picture.tcl``.

Arrangements
------------

*rows*: the four banks in one row on the south edge, bank 0 (MY) and bank 1 (R0) facing a
22 um channel at the west, bank 2 (MY) and bank 3 (R0) facing one at the east; the calendars
and the check-bit and tag macros in facing pairs on the north edge.

*bars*: the banks turned R90 and MYR90 into 84 x 16.7 um bars, in two facing pairs around
22 um west-to-east channels centred in x, the small macros as in *rows*.

Before either was routed, ``pin_access`` on a floorplan with the banks turned found no access
point for ``rd_out[0]`` of any turned 256x128 (DRT-0073) in R90, MXR90, R270 or MYR90. That
pin lies 24 nm from the macro's M4 VSS pin, and a via on it cannot clear the supply pin. The
bars arrangement cannot be routed in detail with the kit's macro abstract, so its figures
below are for comparison only.

Results
-------

From the trial global route logs (``GRT-0096``, ``GRT-0018``) and ``trial_grt.rpt``:

=================================== ================= ================= =================
figure                              rows              bars              run 7 (columns)
=================================== ================= ================= =================
overflow, all layers                0                 0                 2,553
usage M2 / M4 / M6                  42.8 / 30.3 /     46.2 / 35.3 /     not recorded
                                    18.0%             16.2%
wire length                         652,158 um        698,581 um        779,758 um
setup at SS, global route, ideal    -18.1 ps          -31.9 ps          -208 ps (after the
                                                                        tree)
failing endpoints                   285               575               1,385 (sign-off)
setup at SS after placement, ideal  +15.9 ps          +8.5 ps           +9.9 ps
=================================== ================= ================= =================

The worst global-route paths of *rows* end at ``u_backlog/pending[*][8]`` and
``u_queue_manager/commit_lap[*]``, logic paths of the credit and queue state::

    u_backlog/pending[29][8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1191.35 1209.44  -18.09 (VIOLATED)
    u_queue_manager/commit_lap[38]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1191.74 1208.18  -16.43 (VIOLATED)

*rows* was chosen: no overflow, 7% less wire than *bars* and 16% less than run 7, the smaller
setup miss, and pins that the router can reach. Its floorplan was then reviewed (R25 to R32 in
the design review), and the fixes went into commit bae201a and 5adb8d4: the pairs' backs two
halos apart, the ``axi_`` pins off the calendars, the first M5 strap 3.9 um inside the core.

The same trial placement was taken on through the new clock tree, stitch and repair stages,
to try them before the whole run (not a record of its own). On its clock-tree database
``make check-clock-skew``'s script gave ``clk_core`` 328.2 ps insertion and 57.6 ps skew at
SS with placement parasitics, against 366.1 ps in run 7; the chains put 8,346 of 8,757 shift
pairs on one leaf; and hold repair at FF alone took 3,279 buffers, against 11,742 in run 7.
The global route after the tree had no overflow either (711,122 um).
