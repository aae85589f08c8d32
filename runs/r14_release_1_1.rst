Run 14: release 1.1, rebuilt from one commit
============================================

Run 14 is the release run of release 1.1: commit 4c03fbb (tag ``v1.1``), cloned fresh into a
checkout with an empty build folder and the lock beside it, then ``make signoff`` at its
default 8 threads (flow to GDS, the hand-off views, the whole sign-off with ``--record``, and
the project's own checks), and ``signoff run signoff/sesia_fcp.toml --release`` on the same
build. The checkout was not moved during the run. RTL (bd5c44f) and flow are run 13's; the
commit adds the hand-off views that sign-off now compares (``handoff/``, written by ``make
views`` before the sign-off command) and copies in the locked limits of the first ECO.

Verdicts
--------

``make signoff`` (its sign-off command's last lines)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      15 of 15 items passed, 3 s
    ...
    PASS  slack        36 of 36 items passed, 1734 s
    PASS  clocks       16 of 16 items passed, 2247 s
    PASS  electrical   13 of 13 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 3105 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sesia_fcp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures written to ``runs/signoff.csv`` equal the committed ones, so the file did not
change. ``lock`` compared the checkout with the lock beside it and passed, and ``rebuilt``
compared the 15 committed views with the ones just built and passed (review finding R34).

``signoff run signoff/sesia_fcp.toml --release --out build/signoff_release_p -j 7`` on the same
build, started at 21:20 UTC as soon as ``make signoff``'s sign-off command had ended, beside
its own checks, which read only the flow's databases and sign-off's parasitics. The run
script would have started the same command after ``make signoff``; that second start was
stopped after 3 s, so only this one counts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      15 of 15 items passed, 2 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  slack        36 of 36 items passed, 433 s
    PASS  clocks       16 of 16 items passed, 1536 s
    PASS  mutants      2 of 2 items passed, 3111 s
    PASS  gatesim      24 of 24 items passed, 3518 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sesia_fcp: 30 passed; not applicable: frozen, antenna, levels, faults

The release run took 59 min (21:20:24 to 22:19:17 UTC, 3,533 s, beside the own checks and the
views check). Its ``record`` check compared the run's figures with ``runs/signoff.csv`` and
passed 18 of 18, and nothing was open or pending.

The project's own checks inside ``make signoff``: 13 passed, 0 failed (floorplan placed and final with its negative case, SLVT share and its negative case, clock skew and its negative case, scan shift on the stitched and final netlists with both negative cases, four-state with its negative case), and ``make signoff`` returned 0.

.. image:: images/r14_final.png
   :width: 200

.. image:: images/r14_congestion.png
   :width: 200

Left: the final database (``scripts/layout_picture.tcl``). Right: global-route usage on the
global-route database after hold repair (``scripts/congestion_picture.tcl``). Both pictures
are byte for byte run 13's.

Stage databases
---------------

Every stage database equals the one of the rebuild of 5e2b675 recorded before this release,
so a later rebuild can be compared against these sha256 checksums (first 12 digits). The run
also reproduced run 13's figures to the last digit, as the table below shows.

=========== ============== =========
database    sha256         finished
=========== ============== =========
place       9cb3031e8ecd   15:59
cts         2ee82c519850   16:00
stitch      6ca09f3c8b42   16:00
repair      d783f18ecaf7   16:06
route       c6ab20dd967e   20:17
eco         5a45d0c5c0b1   20:22
6_final     6441d3646758   20:23
=========== ============== =========

Times: synthesis to repair 24 min (15:42 to 16:06 UTC), global route and its hold repair
12 min, detailed routing 3 h 56 min (0 violations after iteration 13, the same counts by
iteration as run 13: 26,335, 5,616, 5,106, 599, 374, 161, 149, 115, 105, 70, 11, 7, 7, 0),
ECO, fill and GDS 6 min, views 3 min, sign-off 54 min (20:26 to 21:20 UTC, mutants the longest check at 3,105 s), own checks 10 min; ``make signoff`` took 5 h 47 min (15:42:44 to 21:30:12 UTC, 20,848 s).

Figures of the README's targets table
-------------------------------------

Of the 97 figures in sign-off's report, 96 equal run 13's exactly; the one that differs is
the RTL simulation's own run time (3.99 s against 2.72 s).

============================================ ============================== ==========================
figure                                       run 14 (release 1.1)           run 13
============================================ ============================== ==========================
setup at SS / TT / FF, func                  +5.9 / +303.2 / +333.4 ps      the same
setup at SS, shift                           +4.38 ns                       the same
hold at SS / TT / FF, func                   +14.0 / +12.9 / +8.9 ps        the same
hold at SS / TT / FF, shift                  +15.6 / +12.1 / +9.2 ps        the same
signal slew at SS / TT / FF                  0.319 / 0.285 / 0.290 ns      the same
clock-pin slew at TT                         49.7 ps, none over 60          the same
IR drop VDD / VSS                            1.44% / 1.27%                  the same
routing, DRC, LVS, rtl, equiv, gatesim       pass                           pass
placed cells                                 58,712 (4,022 hold buffers)    the same
synthesized cells, registers                 54,895, 8,773                  the same
wire length                                  601,787 um, 747,024 vias       the same
power over the workload                      49.9 mW                        the same
bench ingress / egress, slot latency         204.8 / 204.8 Gb/s, 2 cycles   the same
coverage lines / branches                    99.7% / 99.3%                  the same
mutants all / control                        100% / 90%, survivors 103, 107 the same
============================================ ============================== ==========================

The project's own checks gave the same figures as in run 13. Clock insertion and skew
(``make check-clock-skew`` with sign-off's SPEFs), all four sessions PASS::

    clk_core       8093      8         329.7       268.9     60.9        350         80   (SS func)
    clk_half        643      0         333.9       306.7     27.2        420         80
    clk_qtr          37      0         300.1       283.0     17.1        420         80
    clk_core/clk_half        1148           -51.3
    clk_core/clk_qtr          965            11.1
    clk_half/clk_qtr            1            25.9
    scan_clk       8773      8         329.1       266.9     62.2          -         80   (SS shift)
    clk_core       8093      8         201.5       163.6     37.9        350         80   (FF func)
    scan_clk       8773      8         199.9       162.0     37.9          -         80   (FF shift)

SLVT share 1.26% of the cells (RVT 5.79%), utilization 59.4% on the final database, scan
shift through all 16 chains on the stitched and the final netlist.

Hand-off views
--------------

``make views`` wrote 22 files; sign-off's rebuilt check compared the 15 committed ones in
``handoff/`` with them and passed 15 of 15 (LEF, six Liberty views, six hand-off SDCs, pin
order, scan chains). The committed views name only ``make views`` and no run, commit or date,
which is what lets a rebuild equal them (review finding R34). The manifest in the build
folder gives the commit and each build product's size and checksum:

================================ ============= ==============
build product                    bytes         sha256
================================ ============= ==============
``sesia_fcp.odb``                172,699,239   6441d3646758
``sesia_fcp.gds``                110,409,974   4ab9e927f7cd
``sesia_fcp.v``                  7,093,651     97c73d4822b3
``sesia_fcp.pg.v``               8,855,293     2c167c19856d
``sesia_fcp_ss.spef`` (TT, FF)   129,760,696   0013534418f1
================================ ============= ==============

The manifest names commit 4c03fbb with no uncommitted change; its run field reads "unnamed
run", because ``make signoff`` passes no ``VIEWS_RUN``. The three SPEF files are one
extraction and have the same checksum.

The hand-off views of this run were read back by ``make views-check`` of commit ce0e4be
(the check of the plain hand-off SDCs, which came after 4c03fbb) in a separate checkout
whose build folder was this run's, with two sessions at a time: 169 passed, 0 failed in
18.6 min. Every port's worst setup and hold slack read with the hand-off SDCs agreed with
the project's SDCs within 0.172 ps (func FF, ``half_rst_n`` setup; 0.000 ps at SS in both
modes and at FF in shift), over 2,002 figures in each mode and corner. The negative cases of
that check were run on views rebuilt from run 13's database, which equal these, not on this
run's folder.

What was not run: the Murphi models (unchanged since run 13).
