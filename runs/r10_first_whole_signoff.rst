Run 10: the first whole sign-off of the new flow
================================================

Run 10 is run 9's routed database taken through the rebuilt ECO, fill, GDS and the whole
``make signoff``. It ran in run 9's clone and build folder: the stages up to routing were
made there from an empty folder at commit 912b561 (run 9), and the clone was moved to commit
eff1d90, whose changes after 912b561 are the ECO stage alone, so make went on from the ECO.
``make signoff NUM_CORES=8 ROUTE_CORES=8``, 15:30 to 16:20. The clone was outside the
project's usual location, so sign-off's lock comparison read "N/A". Verdict: **SIGNOFF FAIL**
(failed: rtl, grid, drc, lvs; open: routing, ir, slack, clocks, electrical).

.. image:: images/r10_final.png
   :width: 200

Layout of the final database (``scripts/layout_picture.tcl``): the four data banks in a row of
mirrored pairs on the south edge, the check-bit, tag and calendar macros in facing pairs on the
north edge. The routing, and so the congestion, are run 9's (``r09_routed_new_floorplan.rst``).

The ECO
-------

The ECO stage of run 9 crashed in an incremental detailed route. ``flow/eco.tcl`` now mends the
last misses by flavour swaps, which keep every wire. Its reports (``eco_WC.rpt``,
``eco_BC.rpt``, ``eco_CHECK.rpt``)::

    before WC setup worst   -13.27 ps  TNS    -267.40 ps  hold worst    -3.15 ps
    after  WC setup worst    12.48 ps  TNS       0.00 ps  hold worst     5.06 ps
    before BC setup worst   420.05 ps  TNS       0.00 ps  hold worst    -1.95 ps  TNS      -2.73 ps
    after  BC setup worst   420.05 ps  TNS       0.00 ps  hold worst     0.47 ps
    left hold u_ingress/word_data[191]$_DFF_P_/D 0.47 ps

182 swaps at SS (setup: LVT to SLVT on u_queue_manager's tail and commit paths) and 13 at FF
(hold). The three FF endpoints under the 3 ps margin have no cell left to slow (an RVT
inverter, or a direct wire from a port). Sign-off then read +12.481 ps setup at SS, the ECO's
own figure, and +0.467 ps hold at FF.

Figures (sign-off, from ``build/signoff/report.json``)
------------------------------------------------------

========================================== ============================== ====================
figure                                     run 10                         run 7
========================================== ============================== ====================
setup at SS, func                          +12.5 ps                       -178.5 ps
hold at FF / SS / TT, func                 +0.5 / +7.3 / +9.3 ps          -72.0 ps at FF
hold at SS, shift                          **-1.9 ps**, noc_valid to      (in the -72.0)
                                           u_ingress/input_valid D
clk_core insertion / skew at SS, routed    321.1 / 50.9 ps                468.9 / 152.1 ps
clk_half, clk_qtr insertion at SS          339.0, 300.8 ps                367.0, 327.7 ps
crossing skew, worst (SS)                  -51.7 ps                       38.7 to 59.6 ps
shift-mode skew at SS                      **89.3 ps** (limit 80)         152.1 ps
clock-pin slew at TT                       **73.5 ps** on 3 pins          344.4 ps on 466 pins
signal slew at SS                          **0.568 ns** on the test_mode  1.204 ns on 494 pins
                                           wire; 40 pins 0.321 to 0.332
port buffers                               **axi_awvalid, noc_valid**     passed
supply pins on no net                      **800** (the buffer trees)     0
router markers (sign-off's checker)        **22,541**                     5
GDS against database                       **4 M2 wire ends**             clean
IR drop                                    not counted (open supply pins) VSS 6.10%
rtl check                                  **passes**; its pending row    5 outputs differ
                                           must go
wire length                                598,647 um                     779,758 um
power (workload)                           49.8 mW                        51.4 mW
========================================== ============================== ====================

The own checks: floorplan (placed), SLVT share, scan shift on the stitched and final netlists,
four-state reset and every negative case passed; the floorplan check of the final database
stopped on a Tcl error, and the clock-skew check failed on shift-mode skew at SS (89.3 ps).

Causes and the fixes that went into the next run
------------------------------------------------

* Router markers (Min_Area, Corner_Spacing, V1 enclosure): sign-off's note says that no wire
  had a patch. The ECO's SS pass extracted parasitics and then wrote its database, and
  ``extract_parasitics`` drops the router's patches. The extraction now runs in a pass of its
  own that writes no database. On the ECO's trial database the DEF has 111,061 patch
  statements, as many as the routed database.
* GDS against database: the four wire ends came from the same loss (a short step with an
  extension of 0 where a patch had been). ``scripts/def_path_ends.py`` writes the database's
  overhang into the DEF for the GDS merge; it edited these four, and finds none on the trial
  database with patches.
* Supply pins: ``global_connect`` skips do-not-touch cells, and the buffer trees of scan_en
  and test_mode are held. ``flow/finish.tcl`` opens them for it and fails on any open supply
  pin; on run 10's ECO database the stage fails without the opening (800 pins) and passes
  with it.
* test_mode slew: its pin is on the south edge and its loads, the clock muxes, beside the
  clk_core pin on the west edge; a strong buffer at the pin (``flow/place.tcl``) now takes
  the wire.
* Port buffers and the shift hold: noc_valid and axi_awvalid met logic directly, and
  noc_valid's direct path missed hold by 1.9 ps. Every data input that still meets logic
  after placement repair gets a held port buffer (623 on run 9's placement, in a trial).
* Slew of 40 pins at SS: repair_design now works to 10% margins under the slew and
  capacitance limits, and the ECO swaps the driver of a pin over the limit to a faster
  flavour (4 swaps in the trial on run 9's database).
* Clock-pin slew: clknet_leaf_91 spread its 30 registers over 72.5 um (x plus y). After the
  tree, ``flow/cts.tcl`` cuts each clk_core leaf wider than 45 um in two (8 leaves on run 9's
  placement), with the same insertion and skew on the trial (320.4 / 38.4 ps at SS). Cutting
  clk_half leaves too delayed that tree to 359.4 ps and was left out; smaller clusters for
  the tree builder (30, 35, 40 um) moved clk_half's insertion and the crossing skew by up to
  20 ps either way and were not taken.
* Shift-mode skew: the latest clock pin was the lockup latch ``scan_lockup_15_0`` on a
  clk_half leaf, whose opening (falling) edge came 23.5 ps after the latest rising edge of a
  register (333.5 ps); without it the shift skew is 65.8 ps. Hanging the latches one level
  up the tree made the clk_half subtree later (106.8 ps on the trial). The chains now run
  clk_core, clk_qtr, clk_half, so that the two lockup latches sit on a clk_core leaf and on
  the clk_qtr tree: 76.4 ps on the trial stitch.
* rtl: the check passes on the layout; its pending row is removed.
* Floorplan check of the final database: the Tcl interface has no shape list for a wire; the
  check now reads the routed layers from the database's DEF (154,931 route statements on run
  10's final database, none above M7) and fails with the top layer taken one lower (527
  nets).

Trial of the ECO and finish fixes on the same routing
-----------------------------------------------------

Run 9's routed database through the ECO of commit 72cc9ff (extraction in its own pass) and the
finish stage of 8eb8f78, then ``signoff run signoff/sesia_fcp.toml --only routing,grid`` in a
scratch clone with its own ``--out``::

    PASS  grid         7 of 7 items passed, 210 s
    FAIL  routing      5 of 6 items passed, 319 s
            fail pending/*: nothing fails under the pending row sesia_fcp:routing: remove the row

So the router markers came from the lost patches alone, and the supply pins are connected.
