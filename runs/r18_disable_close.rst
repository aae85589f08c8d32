Run 18: the core reset steps in four states and the close at a disable
======================================================================

Run 18 lays out the RTL with two more mends, both found by testing the RTL of run 17 at its
ports and in a four-state simulation of its gates.

* The core reset's two step flops (``core_ports_step``, ``core_logic_step``) had no reset and
  loaded only on ``core_even``, which the divider gives only from the first sync pulse. With the
  chip reset released before that pulse, as the interface document allows, a four-state
  simulation of the synthesized gates held both unknown, and with them the core logic reset.
  Registers that only the chip reset clears then took unknown values (``swap_pending`` through
  ``apply_ctrl``), and the AXI handshake and later the ``noc_`` and ``mac_`` outputs went
  unknown. Both step flops now also clear while the synchronized chip reset is low. No other
  register without a reset decides a reset or a control output before the pulse in the check
  below (the divider and its phase flags, the synchronizer flops, ``sync_sample`` and the
  backlog's ``enable_seen`` all follow known inputs once the chip reset has been low for two
  core cycles and the pulse has come).
* A ``CTRL.enable`` fall cut a packet on the ``mac_`` pins without a mark: the egress flags
  were held clear while the port was disabled, the discard of a cut packet's rest needed the
  enable, and the scheduler issued closes only while enabled. The rule of section Closing
  packets at a disable, first written as the first ECO's patch against release 1.1, is now
  merged into the current egress (discard without the enable, the flags cleared by the core
  reset alone, the seven-cycle drain, closes issued while disabled, ``STATUS.closes_pending``).

Tests
-----

``make four-state-gates`` (new, in CI and among the own checks) synthesizes the RTL to generic
gates with every enable and synchronous reset as logic (``dfflegalize`` to plain flops), so an
unknown one is not taken as false as Icarus does for an RTL ``if``, and simulates the netlist
beside the RTL from an all-X start: the chip reset for 48 core cycles without a pulse, the
release 50 cycles before the first pulse, the bring-up with all 256 ``CALENDAR`` writes, the
time base, ``CTRL`` = enable and swap, and 24 words out as flits. On the RTL before the mend
(commit d8329ec) it failed::

    LATE-SYNC FAIL: 6102 core cycles judged, 6068 with an unknown control output, 6068 with a difference from the RTL, 24 flits, 260 writes

and on the current RTL it passes, with the pulse 1, 7, 50 and 301 cycles after the release::

    LATE-SYNC PASS: 6102 core cycles judged, 24 flits, no control output unknown, no difference from the RTL

Its negative case (``make four-state-gates-negative``) takes the chip reset out of the step
flops and fails in the same way. A first version of the check wrote the synthesized flops with
their enables and resets as ``if`` statements, which Icarus again takes as false when unknown,
and passed on the unmended RTL; it was not kept.

``+test=disable_close`` (appended to the ``timejump,cut_packet`` run) drives the fault report's
input (circuit 32, ``slot_shift`` = 2, the ``CTRL`` = 0 handshake at t+8 and ``CTRL`` = 1 at
t+22, boundary b at t+32, with circuit 32 given slots 40 and 43 so that b is its next slot), the
port left disabled, a close owed at a lost boundary kept through a fall, a fall while the rest
of a cut packet is discarded, a swap during the disable to a calendar without the circuit's
slot (design review R36), a close in flight at a jump, and a core reset clearing an owed close.
On the RTL before the mend it failed with 21 bench and 48 model errors, among them::

    circuit 32 after a disable of 14 cycles in mid-packet: no close flit at b+2 (boundary edge 5420)
    STATUS.closes_pending read 0 between the fall (by edge 5404) and the close at edge 5422
    circuit 28: flit without a mac_sop before it (mac_error 0)

The bench's framing monitor no longer excuses packets left open by a disable, and the ``cut_packet``
variant with a disable now expects the owed close. The bench also had a static initializer in
its run loop that left the model's circuit count at 0 for the second test of a run; it is
fixed.

Run
---

Run 18 started at 01:15 UTC from commit 3e3b36f (the RTL) in the working checkout with ``make
gds NUM_CORES=12 ROUTE_CORES=12`` on run 17's build folder, whose stamps all changed with the
RTL, so every stage ran. Then ``make handoff`` (commit 1b8a09a, after the bench commits) and
``make signoff NUM_CORES=12 ROUTE_CORES=12`` at 1b8a09a.

=========================== ==================== =======================================
stage                       ended (UTC)          figures
=========================== ==================== =======================================
synthesis                   01:17                53,616 cells
placement                   01:31                57% placed utilization
clock tree, chains          01:32
repair (setup, hold x4)     01:36                setup +10.1 ps at SS on estimated wires,
                                                 3,294 hold buffers at BC, 134 and 187 in
                                                 shift mode (3,615 in all)
global route and repair     01:47                overflow 0, setup +11.0 ps, 674 hold
                                                 buffers (4,288 in all)
detailed route              03:31                18,531, 4,785, 4,191, 276, 28, 6, 6, 0
                                                 violations by iteration
ECO, fill, GDS              03:37                3 clock leaf swaps, 408 flavour swaps in
                                                 the WC pass (setup -8.7 to +5.0 ps at SS)
views, hand-off             03:49
sign-off and checks         05:27                SIGNOFF PASS, 29 passed; own checks 15
                                                 of 15
=========================== ==================== =======================================

Detailed routing took 1 h 44 min at 12 threads (run 17's took 1 h 18 min at 14).

The clock stage was read before routing with estimated wires (``make check-clock-skew
CHECK_DB=build/flow/cts.odb``): ``clk_core`` skew 34.7 ps at SS and 22.8 ps at FF, insertion
316.4 ps at SS; ``clk_half`` 65.3 ps at SS, from the ingress input registers on the west edge
(254.7 ps) to the AXI address registers (320.0 ps); shift skew 65.3 ps at SS. The ECO's clock
pass then slowed the three ``clk_half`` leaves of the ingress input registers (30 registers
each, latest at 247.8 ps against the latest clock pin at 323.1 ps in shift mode at SS) from
LVT to RVT.

Sign-off
--------

The sign-off (``make signoff``'s sign-off command with ``--record``, last lines)::

    PASS  mutants      2 of 2 items passed, 4033 s
    PASS  ir           2 of 2 items passed, 4150 s
    PASS  gatesim      24 of 24 items passed, 4562 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sesia_fcp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed: lock, rebuilt (15 of 15), placement, size, structure, grid, design,
parasitics, electrical, slack (36 of 36), corners, lvs, crossings, equiv, bench (16 of 16),
exceptions, constrained, clocks, sdc, coverage, routing, macros, drc, power, mutants, ir, rtl,
gatesim, goals. ``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote. The
release bars (``--release``) were not run.

The project's own checks inside ``make signoff``: 15 passed, 0 failed (floorplan placed and
final with the negative case, SLVT share with its negative case, clock skew with its negative
case, scan shift on the stitched and final netlists with both negative cases, four-state on
the RTL and on the gate netlist, each with its negative case). ``check-clock-skew`` on
sign-off's parasitics:

======================== ============== ============== ==========================
session                  clock          insertion ps   skew ps (limit 80)
======================== ============== ============== ==========================
SS func                  clk_core       316.0 (350)    47.3
SS func                  clk_half       307.9 (420)    56.0
SS func                  clk_qtr        303.7 (420)    15.9
SS shift                 scan_clk       323.1          76.5
FF func                  clk_core       195.8          32.4
FF func                  clk_half       191.8          54.1
FF func                  clk_qtr        184.3          11.6
FF shift                 scan_clk       194.3          59.6
======================== ============== ============== ==========================

Crossings: -43.0 to 45.4 ps at SS and -42.1 to 46.4 ps at FF. The latest pin in shift mode at
SS is again the lockup latch ``scan_lockup_14_1`` (its falling edge, 323.1 ps), and the earliest
is ``u_ingress/input_data[386]`` (246.6 ps), so shift skew is 3.5 ps under the limit. The
``clk_half`` skew comes from the same ingress input registers against the AXI read data
registers (``u_regs/axi_rdata[13]``, 307.9 ps at SS).

Before and after
----------------

============================================ ============================== ==============================
figure                                       run 18                         run 17
============================================ ============================== ==============================
verdict                                      SIGNOFF PASS, 29 passed        SIGNOFF PASS, 29 passed
synthesized / placed cells                   53,608 / 57,181                53,222 / 57,335
hold buffers                                 4,288                          4,380
setup at SS / TT / FF, func                  +5.0 / +299.5 / +332.6 ps      +10.3 / +324.4 / +359.2 ps
hold at SS / TT / FF, func                   +12.8 / +11.9 / +8.0 ps        +8.2 / +3.9 / +3.1 ps
hold at SS / TT / FF, shift                  +12.6 / +10.7 / +8.0 ps        +6.3 / +4.3 / +3.3 ps
clock-pin slew at TT                         36.8 ps                        43.0 ps
clk_core skew SS / FF                        47.3 / 32.4 ps                 69.0 / 44.7 ps
clk_half skew SS                             56.0 ps                        43.6 ps
shift skew SS / FF                           76.5 / 59.6 ps                 75.9 / 47.6 ps
clk_core insertion at SS                     316.0 ps                       315.8 ps
signal slew at SS                            0.293 ns                       0.304 ns
wire length                                  578,604 um                     594,262 um
IR drop VDD / VSS                            1.09% / 0.96%                  0.99% / 0.86%
power                                        49.8 mW                        49.9 mW
SLVT share                                   0.97%                          1.97%
final utilization                            58.8%                          59.0%
coverage lines / branches                    99.7% / 98.8%                  99.7% / 98.8%
mutants all / control                        100% / 90%                     100% / 90%
============================================ ============================== ==============================

Setup at SS is now the thinnest margin (+5.0 ps, against release 1.1's +5.9 ps), and shift
skew at SS the closest figure to its limit. The mutant survivors are numbered 104 and 108 in
this RTL; they are the same two mutants as 103 and 107 before.

Not run on this layout: the release bars, and an ECO of the first ECO's kind (the layout is a
full run of the flow).

.. image:: images/r18_final.png
   :width: 200
