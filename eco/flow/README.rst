First functional ECO: layout flow
=================================

Release 1.1's layout is frozen, so the ECO's RTL change (``eco/rtl.patch``) is put into its
final database as a patch: the registers whose next state changes get new fan-in cones, copied
from a synthesis of the patched RTL, and the logic that no longer drives anything is swept.
Every stage is a make target in ``eco/eco.mk`` and writes to ``$(ECO_BUILD)/flow``. It starts
from ``ECO_START_DB`` and ``ECO_START_SYNTH`` (release 1.1's ``6_final.odb`` and ``1_synth.v``,
by default ``build/flow``'s, as ``make`` rebuilds them) and reads the start's parasitics from its
views (``ECO_START_SPEF_SS``, ``ECO_START_SPEF_FF``: ``make views`` writes them, and they equal
sign-off's SPEF, so the ECO need not wait for the start's sign-off run). OpenROAD runs at
``ECO_CORES`` threads (8; run 15's stages ran at 4, and its first detailed-route attempt gave
the same 430 rule markers at 8), one session at a time.

Stages
------

================= ==========================================================================
target            what it does
================= ==========================================================================
``eco1-synth``    synthesises ``$(ECO_SRC)/rtl`` with release 1.1's ORFS call (``1_synth.v``)
``eco1-diff``     proves each register's next state against the start's synthesis
                  (``reports/eco1_diff.rpt``, ``eco1_diff.json``)
``eco1-patch``    plans the patch (``eco1_plan.txt``), applies it to the start database,
                  places the new cells with every start cell locked, and repairs slew,
                  capacitance and fanout on the touched nets (``eco1_patch.odb``,
                  ``reports/eco1_patch.rpt``, ``reports/scan_chains.rpt``)
``eco1-check``    proves the patched database's netlist against the patched ``1_synth.v``
``eco1-route``    global route of the touched nets, and timing at SS and FF in both modes,
                  start against patch (``reports/eco1_route.rpt``)
``eco1-detail``   detailed routing with every other net held, splice of the new wires into
                  the patched database, wire comparison (``eco1_route.odb``,
                  ``reports/eco1_detail.rpt``, ``reports/eco1_wires.rpt``)
``eco1-repair``   the flow's flavour-swap passes (``flow/eco.tcl``) on extracted parasitics
                  (``final/eco.odb``, ``final/reports/eco_*.rpt``)
``eco1-finish``   the flow's fill stage (``flow/finish.tcl``): ``final/6_final.odb``
``eco1-gds``      the flow's GDS recipe: ``final/6_final.gds``
``eco1-frozen``   writes the ``[frozen]`` table from the patch's lists and fails if it differs
                  from ``signoff/sesia_fcp_eco1_frozen.toml`` (``eco1-frozen-write`` renews it)
``eco1-views``    the hand-off views of the ECO, as release 1.1's (``eco1-handoff`` copies the
                  committed ones into ``handoff_eco1/``)
``eco1-signoff``  views, frozen table, ``signoff run signoff/sesia_fcp_eco1.toml`` and the
                  project's own checks on the ECO (``eco1-own-checks``)
``eco1-picture``  layout picture with the patch's cells marked
================= ==========================================================================

Negative cases: ``eco1-frozen-negative`` (a table without one register must fail) and
``eco1-wires-negative`` (a scratch DEF with one point of one spliced net moved by a track must
fail the wire comparison). Both were run on run 15's build and failed as they must.

A development run on run 13's database, which equals release 1.1's (run 15)::

    make eco1-signoff ECO_BUILD=build/eco_pd \
      ECO_START_DB=/var/cache/sesia_fcp/r13_build/flow/6_final.odb \
      ECO_START_SYNTH=/var/cache/sesia_fcp/r13_build/flow/1_synth.v

Do not edit the files that ``$(ECO_SRC)/design.json`` depends on (``eco/eco.mk`` among them)
while a sign-off of the ECO runs: the next make call rebuilds the patched sources, and a
sign-off that reads them meanwhile fails on a missing file (seen once in run 15, whose sign-off
was then started again).

How the patch is found
----------------------

``netlist.py`` reads both synthesis netlists with the kit's Liberty functions. Registers are
paired by name without Yosys's type suffix, since the suffix follows the inferred reset and
changes with it (``close_owed[5]$_SDFFE_PP0P_`` becomes ``$_SDFFE_PN0P_``). Both netlists go
into one miter, cut at ports, register states, macro outputs and clock gate outputs, with one
output for each register's next state, macro input, clock gate input and output port. Yosys maps
it to an AIG and ABC's SAT sweeping (``&fraig``) reduces every proved output to 0. An output
that is left counts as differing. Random simulation on 4,096 vectors checks the proof from the
other side, and every point that it finds different must be among those left. Yosys's own
``equiv_simple`` did not finish on this design: it stalled for minutes on one register
inside ``u_backlog``, whose logic ABC had restructured.

The new cone of each register is then walked back from its D input. A node stops the walk where
it is a cut point, or where it is proved equal (in the same miter) to an old net whose driver
the start database still holds with the same function; the patch then uses that net. Buffers in
the new netlist are passed through. Every other node is copied as a new cell ``eco1_N`` on a
net ``eco1_net_N``.

The patch itself (``patch.tcl``) joins input ports behind their port buffers and registers at
their QN pins, moves each register's D pin (never SI) to its new cone, and adds the new
registers as ``SDFHx1`` twins of their ``DFFHQNx1``. They take the clock leaf and scan enable
net of the nearest egress register and follow it on its chain. Cells that drive nothing are
then swept until none is left. Registers, clock gates, latches, macros, taps, fill, held cells
and the cells that drove nothing at the start stay. The new cells start at the mean location of
their neighbours and are legalised with every start cell locked. All fill is taken out for
that and put back where no new cell stands, so the fill in the way is exactly the fill not put
back (``eco1_fill_removed.txt``).

Repair of the patch. The patched synthesis leaves its nets unbuffered: the drain's end drives
117 registers, and a first routed trial without repair missed setup at SS by 450 ps on the
``open`` registers, with a 426 ps slew. So ``patch.tcl`` runs the flow's ``repair_design``
(slew and capacitance margins and the fanout limit of ``flow/settings.tcl``) at SS on placement
parasitics, with every untouched net held, legalises the new buffers with the start cells
locked, and names them ``eco1_buf_N``. Start cells cannot be held with ``dont_touch`` (the
repair then stops with RSZ-3006, since a buffer on a touched net must rewire their pins), so a
start cell that the repair resized gets its master back, and the stage fails if one is gone.

Global-route timing. ``route.tcl`` gives every untouched net the start's extracted parasitics
and the touched nets the global routes' estimate, merged into one SPEF (``netlist.py spef
--extra``, with the estimate's units converted). An earlier version read the start's SPEF after
``estimate_parasitics``, which left the touched nets with no parasitics at all and reported the
patch 1 ns too fast.

Detailed routing
----------------

A detailed route on the patched database itself sweeps the whole die in every pass, about 30
minutes a pass at 4 threads and 21 GB, reroutes neighbours and clock wires as it likes, and
twice stopped on a pin without an access point (DRT-1231) on nets that the patch did not touch.
``detail.tcl`` instead reads the patched database's DEF in a scratch session, takes the old
wires off the touched nets, and makes every other net special with its wires as fixed special
shapes, rect for rect and via for via, so that the router can route only the touched nets and
must keep clear of every old wire. A held wire on M1, V1 or M2 over a new cell would leave the
cell's pins without access, so such nets (neighbours) are routed again too; a net that a router
marker names would be freed on a second attempt (up to three). The router runs at most 24
iterations. ``wires.tcl`` writes each routed net's wire op by op (the database's wire decoder;
a rectangle's offsets come from the wire's raw data, since the decoder gives them only through
output arguments), and ``splice.tcl`` writes them into the patched database with the wire
encoder. ``netlist.py wires`` then compares the DEF of the spliced database with the scratch
session's DEF net for net, and every other net's wire with the start's.

**Open: the held wires' rules.** The router does not check corner spacing, end-of-line
keep-out and end-of-line spacing against special-net shapes, so the scratch session reported
0 markers while the spliced database breaks those rules between new and held wires: 430
markers in the router's own rule check of the spliced database (``check_drc.tcl``), 428 in
sign-off's routing check and 170 in its DRC deck (run 15). The stage now runs that rule check
after each splice (``netlist.py markers``) and routes the held nets it names again, up to four
attempts; on run 15's patch the second attempt gave 627 markers naming 502 more nets, so this
does not converge. Held nets left as ordinary routed nets without guides were reworked by the
router as on the whole database (DRT-1231 on an untouched pin). Every held shape on a routing
layer is now also a routing obstruction (``ECO_HOLD_SPECIAL_ONLY`` leaves them out), and the
router applies the rules to those: on run 15's patch it ended with 6 markers of its own, and
the rule check of the spliced database found 119 between a routed and a held net instead of
430. A second attempt, with the nets that the router's 6 markers named routed too, left 112,
naming 60 more held nets, so the attempts converge slowly if at all. Until the rule check
finds none, the ECO's routing and drc checks fail.

Results (run 15, on run 13's database)
--------------------------------------

Registers whose next state differs (cone: cells in the fan-in cone of D in the patched
synthesis, up to registers, ports and macros):

======================================== ================================= ============
register                                 reason                            cone cells
======================================== ================================= ============
``u_egress/open[0..38]``                 no clear on ``cfg_enable`` = 0,   29 to 37
                                         cleared at the drain's end
``u_egress/broken[0..38]``               as ``open``                       29 to 33
``u_egress/close_owed[0..38]``           no clear on ``cfg_enable`` = 0,   39 to 46
                                         set from ``open`` at the drain's
                                         end, ungated ``close_issue``
``u_egress/flit_discard``                ``discard_next`` without          104
                                         ``cfg_enable``
``u_egress/issue_close[0]``              ``close_issue`` without           10
                                         ``cfg_enable`` (``fcp_pacing``)
``u_regs/global_value[5]``               STATUS bit 5, ``closes_pending``  95
``u_egress/drain_count[0..2]``           new                               10 to 16
======================================== ================================= ============

9,950 points were compared: 120 registers differ, 3 are new, none is removed, and no macro,
clock gate or port point differs. ``eco1-check`` proves the patched database (buffers included)
equal to the patched synthesis at all 9,953 points except the 16 ``scan_out`` ports, which the
chains drive.

======================================= ===========
patch                                   run 15
======================================= ===========
cells copied from the new cones         466
old nets used in the cones              163
registers rewired (D)                   120
registers added                         3
repair buffers                          28
cells added                             497
cells swept                             367
fill cells displaced                    1,481
nets touched by the patch               929
neighbours routed again                 277
nets routed in the scratch session      1,206
router markers                          0 (one attempt, 24 iterations at most)
nets whose wires changed or are new     1,203 (706 changed, 497 new)
other nets whose wires changed          0
======================================= ===========

No start cell moved or was resized. The three new registers are on
``clknet_leaf_121_clock_trunk_regs`` and follow ``u_egress/flit_error`` on chain 11, which
grows from 548 to 551 registers and becomes inverting.

Global route of the 929 touched nets: no overflow, 15,683 um. Timing with the merged SPEF, one
corner and mode a session: the design's worst setup and hold equal the start's in all four
(SS func +5.86 ps setup, +11.70 ps hold; FF func +5.82 ps hold; FF shift +3.43 ps hold in this
harness), the worst slew stays 0.3186 ns at SS, and through the patch's cells setup is +271 ps
at SS and hold +34.6 ps at FF.

The scratch session took 29 minutes at 4 threads beside another 11-thread run (pin access
4 minutes, 0 markers after the stubborn-tile iterations), and 15.8 GB at its peak. Its
result breaks rules against held wires (above), and the ECO's sign-off failed on routing,
drc and equiv (``runs/r15_eco_development.rst``). Repair on
extracted parasitics (``final/reports/eco_*.rpt``): SS func setup +5.77 ps and hold +11.18 ps,
FF func hold +9.20 ps, SS shift hold +16.70 ps, FF shift hold +7.20 ps, no miss, so no swap was
made. The stages from the patch to the GDS took about 55 minutes.
