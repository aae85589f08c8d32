First functional ECO: layout flow
=================================

Release 1.1's layout is frozen, so the ECO's RTL change (``eco/rtl.patch``) is put into its
final database as a patch: the registers whose next state changes get new fan-in cones, copied
from a synthesis of the patched RTL, and the logic that no longer drives anything is swept.
Every stage is a make target in ``eco/eco.mk`` and writes to ``$(ECO_BUILD)/flow``. It starts
from ``ECO_START_DB`` and ``ECO_START_SYNTH`` (release 1.1's ``6_final.odb`` and ``1_synth.v``)
and reads the start's sign-off parasitics from ``ECO_START_PARASITICS``. OpenROAD runs at
``ECO_CORES`` threads (4), one session at a time.

Stages
------

=============== ============================================================================
target          what it does
=============== ============================================================================
``eco1-synth``  synthesises ``$(ECO_SRC)/rtl`` with release 1.1's ORFS call (``1_synth.v``)
``eco1-diff``   proves each register's next state against the start's synthesis
                (``reports/eco1_diff.rpt``, ``eco1_diff.json``)
``eco1-patch``  plans the patch (``eco1_plan.txt``) and applies it to the start database
                (``eco1_patch.odb``, ``reports/eco1_patch.rpt``, ``reports/scan_chains.rpt``)
``eco1-check``  proves the patched database's netlist against ``1_synth.v``
``eco1-route``  global route of the touched nets, and timing at SS and FF in both modes,
                start against patch (``reports/eco1_route.rpt``)
``eco1-detail`` detailed routing trial, rerouted nets and router markers
                (``reports/eco1_wires.rpt``)
=============== ============================================================================

A development run on run 13's database, which equals release 1.1's::

    make eco-src ECO_BUILD=build/eco_pd ECO_PATCHES=eco/rtl.patch
    make eco1-route ECO_BUILD=build/eco_pd ECO_PATCHES=eco/rtl.patch \
      ECO_START_DB=/var/cache/sesia_fcp/r13_build/flow/6_final.odb \
      ECO_START_SYNTH=/var/cache/sesia_fcp/r13_build/flow/1_synth.v

``ECO_START_PARASITICS`` defaults to ``signoff/parasitics`` beside the start's flow folder.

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

Results on run 13's database
----------------------------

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
clock gate or port point differs.

======================================= ===========
patch                                   count
======================================= ===========
cells copied from the new cones         466
old nets used in the cones              163
registers rewired (D)                   120
registers added                         3
cells added                             469
cells swept                             367
fill cells displaced                    1,340
nets touched (new and changed)          901
======================================= ===========

No start cell moved (checked cell by cell against the start). The three new registers are on
``clknet_leaf_121_clock_trunk_regs`` and follow ``u_egress/flit_error`` on chain 11, which
grows from 548 to 551 registers and becomes inverting. ``eco1-check`` proves the patched
database equal to the patched synthesis at all 9,953 points except the 16 ``scan_out`` ports,
which the chains drive.

Global route of the 901 touched nets (432 of them lose their old wires) took under a minute
with no overflow on any layer, 15,536 um of wire. Timing on the start's SPEF with the touched
nets from the global routes, one corner and mode a session:

=============== ============= ============= ================================
corner, mode    setup worst   hold worst    note
=============== ============= ============= ================================
SS func         +5.86 ps      +11.70 ps     start and patch equal
SS shift        +4376.5 ps    +16.75 ps     start and patch equal
FF func         +333.4 ps     +5.82 ps      start and patch equal
FF shift        +4595.8 ps    +3.43 ps      start and patch equal
=============== ============= ============= ================================

The worst slew is 0.3186 ns at SS on ``_53039_/Y`` (limit 0.32), as at the start. Through the
patch's own cells the worst setup slack is +566 ps at SS and the worst hold slack +42.0 ps at SS
and +12.9 ps at FF. Note that this harness reads hold 2 to 6 ps below sign-off on the start
itself (sign-off: +14.0 ps at SS and +8.9 ps at FF in func, +9.2 ps at FF in shift), while
setup matches (+5.9 ps). Sign-off reads its own copy of the sequential Liberty, which this
harness does not.

An incremental global route in its own session (``global_route -start_incremental``, the wires
destroyed, the pins reconnected, ``-end_incremental``) rerouted no net (GRT-0009, 0 nets),
because the router marks nets dirty only from edits made inside the session. A plain
``global_route`` on the patched database routes exactly the nets without wires and counts every
other wire as used track, which is what the stage needs, so ``route.tcl`` runs that.

Later stages
------------

Repair on the patch. The patch's own paths have margin at global route, so repair may not be
needed. Where it is, every start instance and every untouched net is set ``dont_touch`` first,
so that ``repair_design`` (slew, capacitance) and ``repair_timing`` (setup, then hold one corner
at a time, as the flow does) act only on the touched nets. The start already sits at 0.319 ns
of slew, so a repair margin on the whole design would rework hundreds of old nets. New buffers
are legalised with the start cells locked and the fill in the way recorded, as in the patch.

Threshold-voltage swaps elsewhere. Misses outside the patch, after the patch is extracted, are
mended by the flow's own ECO pass (``flow/eco.tcl``, ``ECO_PASS`` = EXTRACT, WC, BC, SHIFT_WC,
SHIFT_BC, CHECK) run with ``FLOW_BUILD`` in an ECO folder that holds the routed patch as
``route.odb``. Swaps keep every footprint and wire, so the placement is kept.

Detailed routing. ``eco1-detail`` runs ``detailed_route`` on the global-route database with the
old wires in place, and compares every net's routing in the DEF with the start's. On run 13's
database it did not finish. The router sweeps the whole die in every pass, about 30 minutes a
pass at 4 threads and 21 GB, and found 2,675 markers after the first pass and 403 after the
second (run 13's own routing: 26,335 and 5,616, then ten more passes to 0). Twice it stopped on
a pin without an access point (DRT-1231), on nets that the patch did not touch:
``u_regs/g_circuit[23].base[4]`` SE after 12 minutes, and ``u_regs/g_circuit[25].base[6]`` D
in the third pass of the second attempt. The target takes such a pin's net out with the patch's
and tries again, up to three times, but a whole trial can take three to four hours. The trial
was stopped there, so no count of rerouted nets exists yet. A detailed route that keeps the
old wires as fixed shapes (the nets the patch left alone made special, in a scratch session
from the DEF) would confine the router to the 901 touched nets.

Fill and GDS. ``filler_placement`` with the flow's fill cells fills the sites left free, and
``global_connect`` (with the held cells opened, as in ``flow/finish.tcl``) joins the new cells'
supplies. The final database is written as ``eco1_final.odb``, and the GDS comes from the
Makefile's GDS recipe with ``FLOW_BUILD`` pointing at the ECO's folder.

Sign-off. ``signoff/sesia_fcp_eco1.toml`` reads ``1_synth.v`` and ``eco1_final.odb``. Its
``[frozen]`` section must list under ``except`` the swept cells (``eco1_removed.txt``), the
displaced fill (``eco1_fill_removed.txt``), the new fill, and the three new registers, which
join the clock tree.
