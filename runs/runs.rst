Runs
====

Each run of the flow that decided something. Slack is the worst setup slack of ``clk_core``
at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, from the
placement stage's ``place_timing.rpt`` with ideal clocks up to run 6, and from the whole
sign-off on the extracted layout from run 7 on. Hold is not judged before the clock tree, and
overflow and DRC count only after routing, so those columns read "not run" until then.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core (um), placed utilization
     - Cells
     - Record
   * - 1
     - before the first commit
     - synthesis
     -
     -
     - not run
     - not run
     - not run
     -
     - 45,553 / 59,282 / 72,584 synthesized at 32 / 48 / 64 circuits
     - r01_trial_synthesis.rst
   * - 2
     - before the first commit, CIRCUITS = 36, any flavour
     - placement
     - +13.3
     - 0
     - not run
     - not run
     - not run
     - 113.40 x 226.80, 56.9%
     - 47,345 placed
     - r02_first_placement.rst
   * - 3
     - 67c2bdd at CIRCUITS = 39, LVT synthesis
     - placement
     - -76.5
     - -33.10
     - not run
     - not run
     - not run
     - 114.48 x 228.96, 57.2%
     - 50,482 placed
     - r03_lvt_placement.rst
   * - 4
     - 6de481b
     - placement
     - -6.9
     - -0.46
     - not run
     - not run
     - not run
     - 115.56 x 231.12, 56.5%
     - 51,670 placed
     - r04_vt_swap_and_backlog.rst
   * - 5
     - 9c86e5e
     - placement
     - -1.1
     - -0.003
     - not run
     - not run
     - not run
     - 115.56 x 231.12, 56.5%
     - 51,556 placed
     - r05_trial_netlist.rst
   * - 6
     - 0a63f78
     - placement
     - +11.7
     - 0
     - not run
     - not run
     - not run
     - 115.56 x 231.12, 56.5%
     - 51,556 placed
     - r06_repair_after_legalization.rst
   * - 7
     - bd5c44f, flow of 7494869
     - GDS and the whole sign-off
     - -178.5 (sign-off, SS)
     - -115.4
     - -72.0 ps at FF, 22 endpoints
     - 2,553 at global route
     - 5 router markers
     - 115.56 x 231.12, 57.4% placed
     - 53,944 placed, 68,260 final
     - r07_first_full_pass.rst
   * - 8
     - 7056eeb synthesis, flow before bae201a, two arrangements
     - placement and global route
     - -18.1 (rows, global route, ideal)
     - -1.82
     - not run
     - 0 (rows), 0 (bars)
     - not run
     - 115.56 x 231.12, 57%
     - not recorded
     - r08_floorplan_trials.rst
   * - 9
     - 912b561 from the clock tree, placement of 5adb8d4
     - routing (ECO crashed)
     - +9.6 (global route, after repair)
     - 0
     - -4.46 ps at FF (ECO's extraction)
     - 0
     - 0 markers
     - 115.56 x 231.12
     - 3,143 hold buffers
     - r09_routed_new_floorplan.rst
   * - 10
     - run 9's routing (912b561), ECO and later stages of eff1d90
     - whole sign-off, SIGNOFF FAIL
     - +12.5 (sign-off, SS)
     - 0
     - +0.5 ps at FF; -1.9 ps at SS in shift (noc_valid)
     - 0
     - 22,541 sign-off router markers (patches lost in the ECO)
     - 115.56 x 231.12, 58.9% final
     - 56,856 placed
     - r10_first_whole_signoff.rst
   * - 11
     - clean clone, flow of 7b9af7f (release 1.0)
     - whole sign-off, SIGNOFF FAIL (slack, clocks, electrical)
     - +9.9 (sign-off, SS)
     - 0
     - -2.2 ps at FF (4 endpoints); -12.2 ps at SS in shift (5)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 59.0% final
     - 57,138 placed, 2,780 hold buffers
     - r11_release_run.rst
   * - 12
     - flow of 7b93f4f (crossing and shift hold passes, fanout limit, test_mode repeaters, leaves cut until narrow)
     - whole sign-off, SIGNOFF FAIL (clocks: stale pending row only; open: slack, electrical)
     - +5.4 (sign-off, SS)
     - 0
     - -13.6 ps at SS, -6.7 at FF (func); -12.2 at SS (shift); 2 or 3 scan_in paths
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 59.3% final
     - 58,089 placed, 3,399 hold buffers
     - r12_closure_run.rst
   * - 13
     - clean clone, flow of 7f63ce1 (hold repair on global routes, ECO slew swaps on output drivers and a register)
     - whole sign-off, SIGNOFF PASS
     - +5.9 (sign-off, SS)
     - 0
     - +8.9 ps at FF (func), +9.2 at FF (shift)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 59.4% final
     - 58,712 placed, 4,022 hold buffers
     - r13_signoff_run.rst
   * - 14
     - release 1.1: clean clone of 4c03fbb with the lock beside it, flow of run 13, views written before sign-off
     - whole sign-off, SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +5.9 (sign-off, SS)
     - 0
     - +8.9 ps at FF (func), +9.2 at FF (shift)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 59.4% final
     - 58,712 placed, 4,022 hold buffers
     - r14_release_1_1.rst
   * - 15
     - first ECO (release 1.2) on run 13's database, which equals release 1.1's: patch, repair on the patch, detailed route with the other nets held, splice, flavour swaps, fill
     - ECO's whole sign-off, SIGNOFF FAIL (routing, drc, equiv)
     - +5.8 (sign-off, SS)
     - 0
     - +10.5 ps worst
     - 0
     - 428 router rule markers and 170 deck markers between the patch's wires and held wires
     - 115.56 x 231.12, 497 cells added, 367 removed
     - 58,842 placed
     - r15_eco_development.rst
   * - 16
     - 470be84: the mended RTL (writes across a core reset, first refill, credit choice, uncorrectable tags, core reset steps), CIRCUITS = 39, 14 threads
     - whole sign-off and own checks, SIGNOFF FAIL (slack, clocks); own clock skew check failed
     - +5.1 (sign-off, SS)
     - 0
     - -14.9 ps at FF in shift mode on noc_data inputs
     - 0
     - 0
     - 115.56 x 231.12, 59.0% final
     - 57,627 placed
     - r16_mended_rtl.rst
   * - 17
     - the RTL of run 16 with new clock trees (crowded branch nets cut, divided leaves cut, divided roots beside their muxes) and the ECO clock pass, from run 16's placement, 14 threads
     - whole sign-off and own checks, SIGNOFF PASS (29 passed); own checks 13 of 13
     - +10.3 (sign-off, SS)
     - 0
     - +3.1 ps at FF (func), +3.3 at FF (shift)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 59.0% final
     - 57,335 placed, 4,380 hold buffers
     - r17_clock_trees.rst
   * - 18
     - 3e3b36f's RTL (the core reset steps cleared by the chip reset, the close at a disable) with run 17's flow, signed off at 1b8a09a, 12 threads
     - whole sign-off and own checks, SIGNOFF PASS (29 passed); own checks 15 of 15
     - +5.0 (sign-off, SS)
     - 0
     - +8.0 ps at FF (func and shift)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 58.8% final
     - 57,181 placed, 4,288 hold buffers
     - r18_disable_close.rst
   * - 19
     - e1a5f0c's RTL (the chip reset clears the core reset steps after three edges) with run 18's flow, signed off at afc4656, 12 threads
     - whole sign-off and own checks, SIGNOFF FAIL (clocks: 69.0 ps clock-pin slew at TT on two pins of the qtr reset synchronizer); own checks 15 of 15
     - +6.1 (sign-off, SS)
     - 0
     - +3.5 ps at FF (func and shift)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 58.9% final
     - 57,026 placed, 4,660 hold buffers
     - r19_chip_reset_steps.rst
   * - 20
     - run 19's RTL and placement with the clock stage judging every tree net that drives a register, signed off at 4518d74, 12 threads
     - whole sign-off and own checks, SIGNOFF FAIL (electrical: one net at 0.333 ns of signal slew at SS); own checks 15 of 15
     - +10.5 (sign-off, SS)
     - 0
     - +4.9 ps at FF (shift), +5.1 (func)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 58.9% final
     - 57,007 placed, 4,635 hold buffers
     - r20_register_nets.rst
   * - 21
     - run 19's RTL from synthesis with the repair fanout limit at 16 and input port buffers in the ECO's hold swaps, signed off at 96385e8, 7 threads
     - whole sign-off and own checks, SIGNOFF PASS, 29 passed; own checks 15 of 15
     - +10.2 (sign-off, SS)
     - 0
     - +3.8 ps at FF (shift), +4.1 (func)
     - 0
     - 0 markers, DRC and LVS clean
     - 115.56 x 231.12, 59.2% final
     - 58,149 placed, 4,514 hold buffers
     - r21_repair_fanout.rst
