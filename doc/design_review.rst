Sesia-FCP design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets from the kit's
LEF and Liberty files. Every finding below was accepted and the plan was
changed before the RTL was started. A second pass over the plan, made after
the RTL was written, found R17 to R21, and the RTL was changed for each. The
last column records only runs that have been made.

Bench tests are named by their plusarg (``+test=NAME``), and a pass means
that the run carrying the test passed under
``signoff run signoff/sesia_fcp.toml --only lock,design,bench,coverage`` at
``CIRCUITS`` = 39 on commit 560daec. The Murphi models are
``model/credit_protocol.m`` and ``model/queue_pacing.m``, run by
``make model``. Both pass, and each of five deliberately broken rules makes
one of them fail.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - A swap asked for in epoch e takes effect one slot late, because entry
       0 of epoch e+1 is read from the old calendar during slot 255. Reading
       the new calendar earlier would meet AXI writes to it.
     - serious
     - The request is sampled at the lookahead read of entry 0, where the
       tracker's read select and the AXI shadow select change together. A
       later request waits an epoch. Calendar writes are refused while a
       swap is pending, which covers the change cycle.
     - ``+test=swap``, with requests in each of the last two slots of an
       epoch and a shadow write in the change cycle
     - pass (``+test=swap``)
   * - R2
     - A half reset in the middle of a 4-word packet rolls back words 1 and
       2. Words 3 and 4 then commit on their end and leave as a packet
       without a start or an error. A core reset does the same.
     - serious
     - ``noc_sop`` and an open-packet flag per circuit. A word on a circuit
       without an open packet is dropped unless it starts one, and its
       credit is returned. ``mac_sop`` comes from the start bit of the tag.
     - ``+test=reset_core`` and ``+test=reset_half`` in mid-packet. The
       scoreboard checks that no fragment reaches the ``mac_`` pins.
     - pass (``+test=reset_core``, ``+test=reset_half``)
   * - R3
     - A half reset clears 4 credits in the output register before they
       reach the pins, and the circuit never sends again. After a core
       reset, ``noc_ready`` rising before the clear lets an old credit
       overfill the emptied ring.
     - serious
     - After either reset the port sends ``noc_credit_clear``, sets pending
       to ring size less occupied, and raises ``noc_ready`` only after the
       clear is on the pins. Occupied counts from the input register, and
       pending until the credit is on the pins.
     - ``model/credit_protocol.m`` with resets. Invariant assertion at every
       ``clk_half`` edge in all runs. ``+test=reset_min`` with resets in each
       cycle of a credit transfer, and ``+test=credits``.
     - pass (``model/credit_protocol.m``, ``+test=reset_min``,
       ``+test=credits``, invariant in all twelve runs)
   * - R4
     - A 5-word packet on a 4-word ring spends every credit without a
       commit, so the circuit hangs. Separately, 4-word rings give a 16-cycle
       slot only 6 of its 8 words, because the credit round trip is 12 core
       cycles.
     - serious
     - ``CONFIG.max_packet``, rings of at least max_packet + 6 words (smaller
       ``RING`` writes refused), and the over-long packet dropped, counted
       and its credits returned. The workload keeps to this rule. The ring
       size rule was replaced by R17.
     - ``+test=credits`` with an over-long packet, ``+test=workload`` at
       204.8 Gb/s each way
     - pass (``+test=credits``, ``+test=workload`` at 204.8 Gb/s each way)
   * - R5
     - After a core reset alone, the next ``spine_sync`` disagrees by one
       core cycle and reloads the divider. ``clk_qtr`` gets a 3.75 ns cycle,
       even and odd cycles swap under a transfer, and the port falls out of
       phase with its neighbours.
     - serious
     - Only the first pulse after a chip reset sets the phase. A core reset
       alone keeps the divider and its lock. Disagreeing pulses are counted
       and ignored. A chip reset must follow test mode.
     - ``+test=resync``, under traffic, with a core reset alone followed by
       an agreeing and a disagreeing pulse
     - pass (``+test=resync``)
   * - R6
     - A one-word, 20-byte packet with one token. The end and byte fields
       come from the tag macro three cycles after the issue, so the
       scheduler charges 2 tokens for 1 flit or 1 for 2.
     - serious
     - A single-flit flag for each of the 256 entries, in flops, written
       with the tag and read in the even cycle before the issue. A two-flit
       word with one token waits.
     - ``+test=pacing`` with one-word packets, charged rate against the set
       rate. ``model/queue_pacing.m``.
     - pass (``+test=pacing``, ``model/queue_pacing.m``)
   * - R7
     - A matched delay at the ``clk_core`` root gives 410 to 450 ps at SS
       (40 mux, 110 divider copy, 260 to 300 tree), over 350 ps, and the
       divided clocks balanced to it exceed 420 ps.
     - serious
     - No added delay on ``clk_core``. The divided trees are built shorter
       by the divider and mux delays and balanced at the crossing registers.
       The divider flops and the matched delay sit on the root mux output,
       ahead of the ``clk_core`` trunk buffer. Clock nets on M5 with LVT
       BUFx12f. Budget 40 + 110 + 180 = 330 ps.
     - the project's clock skew script, ``make check-clock-skew``
       (``scripts/checks/clock_skew.tcl``), insertion and skew after the
       clock tree at SS and FF in ``func`` and ``shift``.
       ``make check-clock-skew-negative`` must fail.
     - passes on release 1.1 (run 14, routed, with sign-off's SPEF) at SS:
       ``clk_core`` 329.7 ps of insertion and 60.9 ps of skew,
       ``clk_half`` 333.9 ps, ``clk_qtr`` 300.1 ps, crossings -51.3 to
       25.9 ps, and the negative case fails. Closed by run 14.
   * - R8
     - At 54% with about 6,000 um2 of cells the core is about 111 x 223 um.
       A column of 84 + 84 + 42 = 210 um leaves 3 to 11 um at the north,
       less than a 42 um calendar. At 32 circuits the core is shorter than a
       column.
     - serious
     - Calendars stacked at the north end of the east region against the
       east edge, pins facing west. Macros in a column abut. The north strip
       holds only AXI and tracker cells. A netlist under about 4,700 um2 of
       cells needs another macro arrangement.
     - ``scripts/check_floorplan.tcl`` (utilization, macro places and
       orientation, halos, pin sides), first placed layout picture
     - ``scripts/check_floorplan.tcl`` passes on the placed database at
       ``CIRCUITS`` = 39, core 115.56 x 231.12 um. Layout picture in runs/.
   * - R9
     - In shift mode ``scan_clk`` reaches the ``clk_core`` leaves through the
       full tree but the divided leaves through their muxes alone. With
       trees built 110 ps apart for func mode, one scan domain has 110 ps of
       skew at SS (57 ps at FF) against 80 ps.
     - serious
     - In test mode each divided clock mux takes the root through a delay
       matched to the divider's clock-to-output.
     - ``make check-clock-skew`` (``scripts/checks/clock_skew.tcl``) in
       ``shift`` at SS and FF, shift-mode hold in sign-off. Scan shift
       simulation of the stitched netlist, ``make check-scan-shift``, which
       must fail under ``make check-scan-shift-negative-swap`` and
       ``make check-scan-shift-negative-flag``.
     - passes on release 1.1 (run 14): shift skew 62.2 ps at SS and 37.9 ps
       at FF, shift-mode hold +15.6 ps at SS, +12.1 ps at TT and +9.2 ps at
       FF in sign-off, scan shift through all 16 chains on the stitched and
       final netlists, and both negative targets fail as they must. Closed
       by run 14.
   * - R10
     - The charge loop was given 700 ps. Clock-to-output 65, 64-to-1 mux
       200, compare, decrement, refill and clamp 300 to 450, write-back 120
       and margins 100 add up to 800 to 950 ps.
     - minor
     - Budget 950 ps of the 1.25 ns cycle. If placed timing misses it, the
       slot circuit's count moves into a working register for the slot.
     - placed timing at SS, slack of the token loop
     - placed at SS with ideal clocks, the token loop has +205.3 ps of slack
       (about 1,030 ps with setup and uncertainty, over the 950 ps estimate
       but inside the cycle), so no working register is needed. The design's
       worst ``clk_core`` slack is -1.1 ps there (runs/, run 5).
   * - R11
     - A word in the input register has spent its credit but was not yet
       counted as occupied, so the first invariant fails in normal traffic.
     - minor
     - Occupied counts from the input register on (as R3).
     - as R3
     - pass (as R3)
   * - R12
     - The plan aimed at a first flit at +1. Boundaries fall on even cycles
       and reads issue on odd ones, so only +0 or +2 is possible.
     - minor
     - First flit planned at +2, LEAD odd.
     - ``+test=workload``, ``FIGURE slot_latency_cycles``
     - pass (``+test=workload``, worst slot latency 2 cycles)
   * - R13
     - A 20-word packet continues in its circuit's next slot, and its word
       8 looks like a first word to the MAC.
     - minor
     - ``mac_sop`` from the start bit of the tag (as R2).
     - ``+test=workload`` with packets that span slots
     - pass (``+test=workload``)
   * - R14
     - After a time-base jump, reads issued LEAD + 4 cycles ahead of the
       predicted boundary would leave in another circuit's slot.
     - minor
     - The egress drops and counts flits issued toward a lost boundary, and
       the rest of that packet leaves with ``mac_error``.
     - ``+test=timejump``, also ``+test=reset_qtr``
     - pass (``+test=timejump``, ``+test=reset_qtr``)
   * - R15
     - A 16 um channel between the macro columns breaks the rule of rows at
       least 14 um long once the 2 um halos are taken.
     - minor
     - Channel of 18 um between macro edges.
     - ``scripts/check_floorplan.tcl``
     - ``scripts/check_floorplan.tcl`` passes on the placed database
   * - R16
     - After a swap to calendar B, a core reset alone would return the port
       to calendar A without software knowing.
     - minor
     - Configuration and the calendar selection are cleared by the chip
       reset only.
     - ``+test=reset_core`` after a swap, traffic following the calendar that
       software chose
     - pass (``+test=reset_core``)
   * - R17
     - Not every circuit can have a ring. A ring had to hold max_packet + 6
       words, so with max_packet = 8 the 256 entries gave rings to 18 of the
       39 circuits, and the others could never carry traffic.
     - serious
     - A ``RING`` write is refused only while enabled or past entry 256. Each
       circuit's packet limit is the smaller of max_packet and its ring size,
       and a longer packet is dropped as over-long, on a short ring at the
       word that fills it. The 6-word round trip is a guideline for circuits
       that must refill at line rate.
     - ``+test=ring_share``, with all 39 circuits on 6-word rings and
       packets longer than the ring
     - pass (``+test=ring_share``)
   * - R18
     - A time-base jump drops words 2 and 3 of a six-word packet after words 0
       and 1 have left. Words 4 and 5 still leave, and a packet whose word 0
       was dropped leaves without ``mac_sop``.
     - serious
     - The rest of a cut packet is read and discarded. If its start had left,
       the circuit's next slot begins with one close flit with ``mac_eop`` and
       ``mac_error``.
     - ``+test=cut_packet``, with both variants, and the MAC framing monitor
       in every run
     - pass (``+test=cut_packet``, framing monitor in all twelve runs)
   * - R19
     - A sender holding a word while the port clears its credits has the word
       taken once ``noc_ready`` rises, and ends with one credit more than the
       ring has entries.
     - serious
     - ``noc_credit_clear`` cancels an offered word. The sender withdraws it
       and offers it again only against a new credit. ``noc_ready`` stays 0
       in the clear cycle and the next one, which the RTL already did.
     - ``+test=clear_waiting``, with the sender holding a word through a
       core reset, a half reset and a disable
     - pass (``+test=clear_waiting``)
   * - R20
     - After a chip reset the ports open before the first ``spine_sync``. An
       AXI transfer then has 1.25 ns instead of 2.5 ns, and the pulse moves
       the phase under traffic.
     - serious
     - All three domains stay in reset after a chip reset until
       ``phase_locked`` has been 1 for 40 core cycles.
     - ``make four-state``, with the pulse 100 cycles after the release.
       ``+test=sync_first``, with no ready or valid output before 43 core
       edges after the first pulse.
     - pass (``make four-state``, ``+test=sync_first``),
       ``make four-state-negative`` fails as it must
   * - R21
     - A half reset asserted next to a ``clk_half`` edge reaches some
       registers before the edge and others after it. An AXI write to
       ``RING[5]`` can keep its strobe and lose its address, and overwrite
       ``RING[0]``.
     - serious
     - The reset synchronizers pass the assertion through both flops as well,
       so each internal reset changes only on its own clock edge. Minimum
       reset lengths grow by two cycles of the domain's clock.
     - ``+test=reset_assert``, with half resets at 12 offsets into a
       ``RING[5]`` write
     - pass (``+test=reset_assert``). The test cannot fail in zero-delay
       simulation, so the synchronous assertion is shown by timing of the
       synchronous reset paths.


Found by the first full pass
----------------------------

Run 7, the first pass through routing and sign-off, showed three faults of
the plan that no review had found. They are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R22
     - Each macro column stacks 84 + 84 + 42 = 210 um of the 231 um core
       height and blocks M1 to M4, so every horizontal wire between the
       regions crosses a column on M6, which the grid shares. Global routing
       ended with 2,553 overflowed tiles, 2,293 of them horizontal over the
       columns, and setup at SS fell from +8.5 ps after the tree to -208 ps
       on global-route parasitics.
     - serious
     - The banks stand in one row of mirrored pairs on the south edge, each
       pair facing its own channel, and the small macros in facing pairs on
       the north edge, so that wires cross the macros on M5 and M7 and M2 to
       M6 run across the whole width over 43.6% of the core height. The
       turned-bar arrangement was judged as well.
     - ``scripts/trial_global_route.tcl`` on both arrangements after
       placement, global route of run 8, ``scripts/check_floorplan.tcl``
     - trial global route: rows 0 overflow, 652,158 um, -18.1 ps at SS
       with ideal clocks; bars 0 overflow, 698,581 um, -31.9 ps (run 8
       record)
   * - R23
     - The lowest ``rd_out`` pin of a 256x128 lies 48 nm above its bottom
       edge, so the macro abutted below it breaks M4 spacing (five markers
       in run 7).
     - serious
     - At least one halo between any two macros.
     - ``scripts/check_floorplan.tcl`` (macro spacing), detailed routing
       with no markers
     - floorplan check passes on the trial placement; routing of run 8
       in its record
   * - R24
     - Three M7 straps a net, 38.4 um apart, carry about 51 mW, and VSS
       dropped 6.10% (42.7 mV) at the north-east calendar.
     - serious
     - M7 straps 10.8 um apart for each net, derived in the specification's
       Power section from run 7's drop, and M5 straps placed so that each
       bank channel has two of each net.
     - the sign-off's ir check
     - run 8 record


Review of the run 8 floorplan
-----------------------------

The rows arrangement was reviewed before it went into the flow, by a
reviewer who had no part in it and worked from the requirements, the
specification and the floorplan and grid databases of a trial placement. The
cases were worked with figures read from the databases, the kit's LEF and
Liberty files and the platform's wire settings. Pin access was run on the
macros alone, and every one of the 1,436 macro pins found an access point
in all four orientations used. Each bank channel has 591 M3 and 438 M5
tracks free for its 534 pins. Findings R25 to R32 came out of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R25
     - The ``clk_core`` trunk budget of 110 ps assumed half the block height,
       115.6 um. The north-east and south-east core corners are 232 um from
       the clock pin, which a repeated ``BUFx12f`` line on M5 crosses in
       about 109 ps at SS, with the platform's clock wire values 160 ps.
     - serious
     - The trees are judged on the clock-tree database against 320 ps, so
       that routing may add 30 ps. The budget text gives the real distance.
     - ``make check-clock-skew`` on the clock-tree and final databases
     - run 8 record
   * - R26
     - The east bank channel had only one M5 pair, so its rails were up to
       10.1 um from a strap, about 1.7% by the square law of the Power
       section.
     - minor
     - M5 straps start 3.9 um inside the core, two of each net in each bank
       channel.
     - the sign-off's ir check
     - run 8 record
   * - R27
     - The backs of the bank pairs stood 4.66 um apart, which left 319 rows
       of 0.59 um between the halos.
     - minor
     - The backs stand exactly two halos apart.
     - ``scripts/check_floorplan.tcl``, floorplan report
     - gap 4.02 um, no rows between the backs (floorplan of run 8)
   * - R28
     - 54 of the 147 north pins lay over the calendars.
     - minor
     - The ``axi_`` pins are spread over the open stretches beside and
       between the calendars only.
     - floorplan database
     - no north pin over a calendar (floorplan of run 8)
   * - R29
     - 187 of the 545 west pins sat on M4 tracks blocked by the via pads of
       the first M5 pair, 1.3 um inside the core.
     - minor
     - The first M5 strap moves to 3.9 um inside the core.
     - detailed routing with no markers
     - run 8 record
   * - R30
     - M2 and M4 cross the full width over 43.6% of the core height, not
       most of it, and a third of the M4 tracks in that band carry via pads.
     - note
     - Stated as measured in the specification.
     - global route with no overflow
     - run 8 record
   * - R31
     - The specification gave clusters of 20 sinks within 40 um and the
       settings 30 within 45 um.
     - minor
     - The specification follows the settings.
     - none needed
     - done
   * - R32
     - The M7 straps take 13% of the M7 tracks, not a tenth.
     - note
     - Corrected in the Power section.
     - none needed
     - done

Release 1.1 and the first ECO
-----------------------------

The plans for release 1.1 and for the first functional ECO were read against
the requirements, the specification, the interface document and the
sign-off tool's own description. Findings R33 to R37 came out of that reading.
All five are serious, and each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R33
     - Committing the Verilog netlists with the views would commit a
       netlist, which the requirements keep out of the repository together
       with GDS, SPEF and databases.
     - serious
     - Only the LEF, the Liberty views, the hand-off SDCs, the pin order and
       the scan chain report are committed (``handoff/``). Netlists, GDS,
       SPEF and the database stay in the build folder.
     - the ``[[rebuilt]]`` entries of ``signoff/sesia_fcp.toml``, which name
       no netlist
     - 15 entries, none a netlist
   * - R34
     - A committed view whose header names its run or commit differs from
       every later rebuild, so the rebuilt check of a release run would fail
       by construction.
     - serious
     - Each committed view names only the command that writes it. The run,
       the commit and the checksums go into the run record and into the
       manifest, which stays in the build folder and is not compared.
     - the rebuilt check of the release 1.1 run
     - pass, 15 of 15, in ``make signoff`` and in ``--release`` (run 14)
   * - R35
     - The sign-off helper exists on this machine and the worst slacks do
       not depend on it, so a hand-off SDC that still sources it reads the
       same figures, and a check of the figures alone cannot fail on it.
     - serious
     - ``make views-check`` fails on any file that a hand-off SDC reads from
       outside the hand-off folder, and compares every port's setup and hold
       slack per mode at SS and FF with the project's SDC, to within 1 ps.
     - ``make views-check-negative-sdc-source`` and
       ``views-check-negative-sdc-budget``
     - both fail as they must, on views rebuilt from run 13's database
   * - R36
     - Circuit 7 owns slot 40. The port is disabled in slot 100, and a swap
       during the disable takes effect at boundary 255 with a calendar that
       gives circuit 7 no slot, so its close is never sent.
     - serious
     - The specification (Closing packets at a disable) says that such a
       close stays owed until a calendar that gives the circuit a slot is
       active, and ``STATUS.closes_pending`` tells software when every close
       has left. The current RTL carries the rule.
     - ``+test=disable_close``, with a swap during the disable to a calendar
       that gives the circuit no slot and a swap back
     - fails on the RTL before the close at a disable, and on a copy of the
       current RTL that drops an owed close at a swap; passes on the current
       RTL
   * - R37
     - ``remove_fillers`` displaces fill, an added register changes the clock
       tree, and the router also moves neighbours and clock trunks. A keep
       list of every untouched cell, a rerouted-net bound from the patch
       alone and repair on the patch alone would all fail on the commonest
       ECO, since release 1.1 closed at +5.9 ps setup and 0.319 ns slew.
     - serious
     - The ECO's frozen table lists every added register and every swept
       gate under ``except`` with its reason; the displaced fill needs no
       entry, since the check counts no fill cell as a change (a table that
       listed it failed). The rerouted-net bound (1,750) comes from the trial
       of run 15 (1,568), and threshold-voltage swaps in place are allowed on
       any path (none was needed in run 15).
     - the ECO's frozen check and whole sign-off
       (``runs/r15_eco_development.rst``)
     - frozen 7 of 7 in run 15 (497 cells added, 367 removed, 0 moved, 0
       resized, 1,568 nets rerouted); the whole sign-off of run 15 failed on
       routing, drc and equiv, so the ECO is not signed off
