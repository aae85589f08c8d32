Run 15: first ECO's layout stages and sign-off, development run
===============================================================

Run 15 takes the first functional ECO (release 1.2, ``eco/``) through every layout stage
of ``eco/eco.mk`` to a GDS and through the ECO's whole sign-off
(``signoff/sesia_fcp_eco1.toml``) and own checks, on run 13's final database and synthesis
netlist (``/var/cache/sesia_fcp/r13_build``), which equal release 1.1's (run 14 rebuilt
every stage database with the same checksums). It is a development run in the working
checkout, not a release run: ``make eco1-signoff ECO_BUILD=build/eco_pd
ECO_START_DB=.../r13_build/flow/6_final.odb ECO_START_SYNTH=.../r13_build/flow/1_synth.v
SIGNOFF_ARGS=--record ROUTE_CORES=6`` at ``ECO_CORES`` = 4, on commit 0af9f21 with the
stage scripts as committed there.

**Verdict: SIGNOFF FAIL** (27 passed; failed: equiv, routing, drc). The ECO is not
signed off; the causes and what was tried after the run are below. Own checks: 10 passed,
0 failed.

.. image:: images/r15_eco1_final.png
   :width: 260

The picture is the ECO's final database of this run with the 497 cells that the patch
added highlighted (``make eco1-picture``): most stand in the egress near the east edge, the
rest beside the registers and reused nets they join.

Stages and figures
------------------

==================================== ================================================
stage                                result
==================================== ================================================
register diff (``eco1-diff``)         9,950 points, 120 registers differ, 3 new, 0 removed
patch (``eco1-patch``)                466 cone cells, 163 old nets reused, 120 D pins
                                      rewired, 3 ``SDFHx1`` added on chain 11 (548 to
                                      551), 367 gates swept, 1,481 fill displaced,
                                      repair: 28 buffers, 0 start cells resized, worst
                                      setup through the patch +302 ps at SS (placement)
proof (``eco1-check``)                patched database equal to the patched synthesis at
                                      9,953 points but the 16 ``scan_out`` ports
global route (``eco1-route``)         929 nets, 0 overflow, 15,683 um; design setup and
                                      hold equal to the start's in all four corner and
                                      mode sessions; through the patch +271 ps setup at
                                      SS, +34.6 ps hold at FF
detailed route (``eco1-detail``)      1,206 nets routed (929 patch, 277 neighbours), 0
                                      router markers in one attempt, every spliced wire
                                      equal to the scratch session's, no other net's wire
                                      changed; 29 min at 4 threads
flavour swaps (``eco1-repair``)       no miss on extracted parasitics: SS func setup
                                      +5.77 ps, hold +11.18; FF func hold +9.20; SS shift
                                      hold +16.70; FF shift hold +7.20 ps; 0 swaps
fill, GDS                             1 min
==================================== ================================================

Sign-off (``build/signoff-eco1``), started 01:25 UTC and ended 02:44 UTC (its views were
written again first; the frozen table check passed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      15 of 15 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 193 s
    PASS  frozen       7 of 7 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 282 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  corners      11 of 11 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  crossings    3 of 3 items passed, 1234 s
    PASS  grid         7 of 7 items passed, 1286 s
    PASS  rtl          7 of 7 items passed, 2639 s
    PASS  coverage     3 of 3 items passed, 2694 s
    PASS  constrained  19 of 19 items passed, 2826 s
    PASS  exceptions   3 of 3 items passed, 2826 s
    PASS  clocks       16 of 16 items passed, 2826 s
    PASS  sdc          21 of 21 items passed, 2826 s
    PASS  bench        16 of 16 items passed, 3423 s
    PASS  macros       19 of 19 items passed, 3474 s
    FAIL  routing      4 of 15 items passed, 3624 s
    FAIL  drc          3 of 6 items passed, 3758 s
    PASS  power        3 of 3 items passed, 3809 s
    PASS  gatesim      24 of 24 items passed, 3832 s
    PASS  ir           2 of 2 items passed, 3922 s
    PASS  mutants      2 of 2 items passed, 3955 s
    FAIL  equiv        5 of 6 items passed, 4011 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sesia_fcp_eco1 (not signed off): 27 passed; failed: equiv, routing, drc; not applicable: antenna, levels, faults, record

An earlier start of the same sign-off was stopped after its ``design`` check failed on a
missing source file: a make call in the same checkout had rebuilt the patched sources
while it read them. The run above was started again from the start.

Frozen check: ports, pins, pin order, outline, clock tree and placement all with 0 changes
outside the exceptions (the 3 new registers and the 367 swept gates); figures
``cells_added`` 497, ``cells_removed`` 367, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 1,568. A first frozen table that also named the 1,481 displaced fill
cells failed (``listed``: names that match no change), so fill is not listed.

Other figures of the run (sign-off), against release 1.1 (run 14):

=============================== ================ ================
figure                          run 15 (ECO)     release 1.1
=============================== ================ ================
setup slack, worst              +5.77 ps         +5.9 ps
hold slack, worst               +10.5 ps         +8.9 ps
wire length                     607,438 um       601,787 um
cell area                       8,362.3 um2      8,346.8 um2
clk_core insertion, skew at SS  331.1, 61.9 ps   329.7, 60.9 ps
power, sustained workload       49.9 mW          49.9 mW
bench ingress / egress          204.8 / 204.8    204.8 / 204.8
slot latency                    2 cycles         2 cycles
coverage, lines / branches      pass             99.7 / 99.3%
mutants                         pass (104, 108   pass (103, 107
                                survive)         survive)
=============================== ================ ================

The figures were written to ``runs/signoff.csv`` by ``--record`` and then taken out again,
since the layout that failed is not the one to compare later runs with.

Own checks on the ECO (``make eco1-own-checks``): 10 passed, 0 failed: floorplan on the
final database; SLVT 1.25% of cells (RVT 5.78%) with its negative case; clock insertion and
skew, all four sessions PASS, with its negative case; scan shift through all 16 chains of
the final netlist (chain 11 with 551 flops) with both negative cases; four-state on the
patched RTL with its negative case. ``eco1-frozen-negative`` and ``eco1-wires-negative``
failed as they must.

Causes
------

**routing and drc.** Sign-off's routing check (the router's own rule checker on the final
database) found 428 markers, and its DRC deck 170 (M2.S.6 and M3.S.6 corner-to-corner
spacing, M4.S.2). All but one of the routing check's markers pair a net that the scratch
session routed with a net that it held: 355 corner spacing, 57 end-of-line keep-out, 14
end-of-line spacing and 1 metal spacing. The scratch session held the other nets as
special nets, and the router does not apply these rules against special-net shapes, so it
reported 0 markers while the spliced wires broke them. The rule check of the spliced
database (``eco/flow/check_drc.tcl``, ``drt::check_drc``) finds the same 430 markers
between a routed and a held net.

Tried after the run, on the same patch:

1. Routing again the held nets that the rule check names (``eco1-detail`` attempts): the
   first attempt gave the same 430 markers at 8 threads as at 4; with the 346 nets they name
   routed too, the second gave 627 markers between a routed and a held net, naming 502 more.
   The frontier grows, so this does not converge, and the loop was stopped.
2. The held nets as ordinary routed nets without guides: the router worked on them too
   (pin access on an untouched register, DRT-1231 on ``u_regs/g_circuit[23].base[4]`` SE),
   as on the whole database, and the trial was stopped.
3. The held wires as special shapes and also as routing obstructions, each held shape on a
   routing layer once more as an obstruction. The router then applies the rules to them:
   6,480 markers after its first iteration, 792 after the second, 6 left after 24 (end-of-line
   keep-out between ``_20139_`` and ``_47199_`` and against an obstruction). The rule check of
   the spliced database then found 119 markers between a routed and a held net (naming 60
   held nets; run 15's first routing had 430): end-of-line keep-out 60, corner spacing 42 (M2
   26, M4 15, M5 1), end-of-line spacing 14 and metal spacing 3, and none of M3's 233 corner
   spacing markers. The detailed-route stage now adds the obstructions by default and routes
   again the nets that the router's or the rule check's markers name, up to four attempts. A
   run of that stage on this patch (started 04:12 UTC, 8 threads): attempt 1 left the same 6
   router markers; attempt 2, with the nets they name routed too, left 0 router markers and
   112 rule-check markers between a routed and a held net, naming 60 more held nets. That is
   little better than attempt 1's 119, and the run was stopped there with the session.

**equiv.** 16 registers of the final netlist had no partner in the patched synthesis, and
17 registers' next states then differed: Yosys's type suffix of ``close_owed`` changed with
its inferred reset (``$_SDFFE_PP0P_`` to ``$_SDFFE_PN0P_``), while the patched database
keeps release 1.1's instance names. The synthesis stage now renames the 39 registers in
the patched synthesis to the start's names (``netlist.py align``, ``reports/eco1_align.rpt``).
With that netlist, ``signoff run ... --only equiv`` on this run's layout pairs every
register, and 2 registers stay undecided, ``u_egress.word_syndrome[5]`` and ``[63]``, at
``patience`` 4 and at 8 alike (they were among 47 undecided before the renaming). Their
check-bit logic is unchanged by the patch but was restructured by the new synthesis, so the
final netlist holds release 1.1's structure and the patched synthesis another. The
project's own proof (``eco1-check``, ABC SAT sweeping) proves these registers equal.

Other checks at the same time
-----------------------------

A side test of the flow's routing stage at 11 threads (``ROUTE_CORES`` = 11) on release
1.1's repair database gave a global-route database equal to release 1.1's (sha256
91a41d089c7c) and the same router marker counts through iteration 9 (26,335, 5,616, 5,106,
599, 374, 161, 149, 115, 70, 11); it was then killed by the kernel's out-of-memory killer
at iteration 10, when a routing trial of the ECO ran beside it. The thread count's effect on
the routed database is therefore not settled.

Times: patch to GDS about 55 min at 4 threads beside other runs (detailed routing 29 min);
views 4 min; sign-off 79 min at ``-j`` 6; own checks 10 min.
