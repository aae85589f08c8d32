# Sesia-FCP

Sesia-FCP is the time-synchronized flow-control port of a training-fabric network chip. It
takes packets from the on-die network as 512-bit words at 400 MHz, buffers them per circuit in
four 256x128 SRAMs with SEC-DED check bits and word tags beside them, and sends each circuit's
data to the link MAC as 256-bit flits at 800 MHz in the time slots that a chip-wide calendar
gives that circuit. Credits flow back to the senders, a token bucket paces every circuit, and a
slot tracker follows the chip time base. The block is one flat level, `sesia_fcp`, in ASAP7 at
800 MHz with 39 circuits, eight SRAM macros and three related clocks (`clk_core`, `clk_half`,
`clk_qtr`) in two modes (`func`, `shift`).

<img src="runs/images/r14_final.png" width="200" alt="routed sesia_fcp">

The picture is the final database of release 1.1 (run 14): the four data banks stand in a row
of mirrored pairs on the south edge, and the check-bit, tag and calendar macros in facing pairs
on the north edge, with the logic between them.

## Status

**Release 1.1 is signed off.** It is commit 4c03fbb (tag `v1.1`), rebuilt from that one
commit in a clean checkout with an empty build folder and the lock beside it (run 14,
`runs/r14_release_1_1.rst`): `make signoff` gave **SIGNOFF PASS** (29 passed, lock and
rebuilt among them; frozen, antenna, levels, faults and record not applicable) with the
project's own checks passing 13 of 13,
and `signoff run signoff/sesia_fcp.toml --release` on the same build gave **SIGNOFF PASS** (30
passed, record among them; frozen, antenna, levels and faults not applicable).
Every figure below comes from that run. The RTL is frozen at bd5c44f, and `signoff/pending`
is empty.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | 7b9af7f (the commit run 11 was built from) | run 11 | not signed off (hold, clock-pin slew and signal slew missed) |
| 1.1 | 4c03fbb, tag `v1.1` | run 14 | SIGNOFF PASS, also with `--release` |
| 1.2 (first ECO, in progress) | not released | run 15, a development run on release 1.1's database | not signed off: the ECO's sign-off failed on routing, drc and equiv |

| target (the specification's) | measured | from |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +5.9 ps at SS, +303.2 ps at TT, +333.4 ps at FF; shift +4.38 ns | sign-off, run 14 |
| hold 10 ps uncertainty, also at FF | func +14.0 ps at SS, +12.9 at TT, +8.9 at FF; shift +15.6, +12.1, +9.2 | sign-off, run 14 |
| about 50,000 placed cells | 58,712 placed (54,895 synthesized, 8,773 registers), 4,022 hold buffers, CIRCUITS = 39 | sign-off, run 14 |
| SLVT at most 32% of cells | 1.26% (RVT 5.79%) | `make check-vt-share`, run 14 |
| twice as tall as wide, 54% starting utilization | core 115.56 x 231.12 um, die 117.72 x 235.44 um (27,716.0 um2); 59.4% final | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl`, sign-off, run 14 |
| signals on M1 to M7 | M2 to M7, none above M7 | sign-off routing, `make check-floorplan-final`, run 14 |
| insertion under 350 ps (clk_core), 420 ps (divided) | clk_core 329.7 ps, clk_half 333.9, clk_qtr 300.1 at SS | `make check-clock-skew`, run 14 |
| skew under 80 ps in a domain and across each crossing pair | clk_core 60.9 ps, clk_half 27.2, clk_qtr 17.1; crossings -51.3 to 25.9; shift 62.2 at SS, 37.9 at FF | `make check-clock-skew`, run 14 |
| clock-pin slew at most 60 ps at TT | 49.7 ps, no pin over | sign-off clocks, run 14 |
| signal slew at most 0.32 ns | 0.319 ns at SS, 0.285 at TT, 0.290 at FF | sign-off electrical, run 14 |
| static IR drop under 3% per rail | VDD 1.44%, VSS 1.27% | sign-off, run 14 |
| DRC and LVS | router 0 markers, DRC clean, LVS traced clean | sign-off, run 14 |
| ingress and egress 204.8 Gb/s | 204.8 and 204.8 | bench, `+test=workload`, run 14 |
| slot boundary to first flit at most 12 core cycles | 2 | bench, run 14 |
| coverage 90% of lines and branches | 99.7% and 99.3% | sign-off coverage, run 14 |
| mutants 85% and 70% | 100% and 90% (survivors 103 and 107 in control) | sign-off mutants, run 14 |
| scan shift through every chain | 16 chains of 548 or 549, pass on the stitched and final netlists | `make check-scan-shift`, run 14 |
| no control output unknown after reset (four-state) | none | `make four-state`, run 14 |
| power from the sustained workload | 49.9 mW | sign-off power, run 14 |

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table with a
test for each finding, the frozen RTL at full size, the bench with coverage and mutants in CI,
both SDCs, and the project's own flow from floorplan to GDS (`flow/`): the frozen outline with
the banks in a row of mirrored pairs, M7 supply straps 10.8 um apart, port buffers, buffer
trees for scan_en and test_mode with repeaters on the test_mode wire, clock trees with their
rules kept through routing and wide leaves cut until none spans 45 um, chains stitched by
clock leaf after the tree, hold repaired one corner at a time in func and in shift mode with
more margin on clock crossings and once more on the global routes, an ECO by flavour swaps
that keeps every wire, fill and GDS. The hand-off views that chip integration reads are
committed in `handoff/` (LEF, Liberty and plain SDC for each mode and corner, pin order, scan
chains) and sign-off's rebuilt check compares them with each build (15 of 15 in run 14).

Open: mutants 103 and 107 survive and are argued equivalent at the pins, not proved. Known
weakness of release 1.1: clearing `CTRL.enable` in mid-packet cuts a packet silently
(specification, Disabling the port in mid-packet). The models' output hold uses the latest
clock-to-output (integration notes).

Release 1.2, a functional ECO that mends the weakness, is under way and **not signed off**.
In: its rule (specification, Closing packets at a disable; interface document), model, bench
and RTL patch (`eco/`; the bench fails without the patch and passes with it), and the layout
stages from release 1.1's database to a GDS as make targets (`eco/eco.mk`, notes in
`eco/flow/README.rst`; specification section Layout of the first ECO, with the patch's
targets), the ECO's sign-off configuration with its `[frozen]` table and goals, its views in
`handoff_eco1/`, and `make signoff` running both configurations. Run 15
(`runs/r15_eco_development.rst`), a development run on run 13's database, which equals
release 1.1's: 497 cells added, 367 removed, 0 moved, 1,568 nets rerouted; frozen check 7 of
7; setup +5.77 ps and hold +10.5 ps at sign-off; bench 16 of 16, coverage and mutants pass;
own checks 10 of 10 (scan shift through the 551 flops of chain 11 among them). Its sign-off
failed: **routing** and **drc** (the patch's wires break corner-spacing and end-of-line rules
against held wires, which the router did not apply to them; two ways of mending it were
tried and did not converge), and **equiv** (register names, since mended; 2 check-bit
registers then stay undecided by the sign-off's proof, while the project's own proof of the
patch proves them). The release run of 1.2 has not been made.

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout (`$FLOW_HOME`), the ASAP7
platform as installed there, Verilator 5, Icarus Verilog, and for the models the Debian package
`rumur`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the four-state check, release 1.2's bench on the patched sources, synthesis and placement, the floorplan and SLVT checks (each with its failing case), and `signoff run --early` on the placed database |
| `make bench`, `make verify` | `signoff run --only lock,design,bench` and the same with coverage and mutants |
| `make place`, `make cts`, `make route`, `make gds` | the flow to each stage; each stage restarts when its inputs' content changes |
| `make check-clock-skew`, `make check-scan-shift`, `make check-vt-share` | the project's own checks on the final database and netlist, each with a `-negative` target that must fail |
| `make views`, `make views-check` | the routed database, LEF, Liberty and plain SDC at SS, TT and FF in both modes, netlists, SPEF, GDS and the pin order in `build/flow/views` with a manifest; read back by OpenROAD and OpenSTA against sign-off's figures and the project's SDCs |
| `make handoff` | copies the views that integration reads into `handoff/`, after a change that moves them |
| `make eco-bench`, `make eco-verify` | release 1.2's bench (and coverage and mutants) on release 1.1's sources with the patches in `eco/` |
| `make eco1-gds`, `make eco1-signoff` | the first ECO's layout stages from release 1.1's final database to a GDS, and its views, sign-off and own checks (`eco/flow/README.rst`) |
| `make signoff` | the flow to GDS, the views, release 1.1's whole sign-off and every own check (`make own-checks`), and beside it `make eco1-signoff` (log in `build/eco1-signoff.log`); `SIGNOFF_ARGS=--release` gives both sign-offs the release bars |
| `make model` | both Murphi models (outside CI, about 5 minutes) |

`build/` holds every result and is never committed.
