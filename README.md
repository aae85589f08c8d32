# Sesia-FCP

Sesia-FCP is the time-synchronized flow-control port of a training-fabric network chip. It
takes packets from the on-die network as 512-bit words at 400 MHz, buffers them per circuit in
four 256x128 SRAMs with SEC-DED check bits and word tags beside them, and sends each circuit's
data to the link MAC as 256-bit flits at 800 MHz in the time slots that a chip-wide calendar
gives that circuit. Credits flow back to the senders, a token bucket paces every circuit, and a
slot tracker follows the chip time base. The block is one flat level, `sesia_fcp`, in ASAP7 at
800 MHz with 39 circuits, eight SRAM macros and three related clocks (`clk_core`, `clk_half`,
`clk_qtr`) in two modes (`func`, `shift`).

<img src="runs/images/r16_final.png" width="200" alt="routed sesia_fcp">

The picture is the final database of run 16, the layout of the current RTL: the four data banks
stand in a row of mirrored pairs on the south edge, and the check-bit, tag and calendar macros
in facing pairs on the north edge, with the logic between them.

## Status

**Release 1.1 is signed off** and stays the block's signed-off release: commit 4c03fbb (tag
`v1.1`, run 14, `runs/r14_release_1_1.rst`), where `make signoff` and `signoff run
signoff/sesia_fcp.toml --release` both gave **SIGNOFF PASS**.

**The current RTL is not signed off.** It mends five faults of release 1.1's RTL at their
causes: a write applied before a core reset ran again after it (one `CTRL.swap` gave two
swaps), circuit 0's first refill after a core reset used circuit 1's settings, the credit
choice after a walk used flags a cycle old, an uncorrectable tag ended a discard, and the core
reset reached `clk_half` registers on any core edge. Each has a bench test that fails on release
1.1's RTL. Run 16 (`runs/r16_mended_rtl.rst`) laid it out afresh from commit 7be32d8 with
`make signoff NUM_CORES=14 ROUTE_CORES=14`: **SIGNOFF FAIL**, 27 passed, failed **slack**
(shift-mode hold at 19 `noc_data` input registers, worst -14.9 ps at FF, -4.8 ps at TT, and
-1.9 ps at SS on `half_rst_n`) and **clocks** (clock-pin slew 77.7 ps at TT on the 15 registers
of one `clk_half` leaf, limit 60). Both come from two `clk_half` leaves that span 65.5 and
77.8 um, which the flow does not cut (it cuts only `clk_core` leaves), and from the shift-mode
hold passes, which chose the port budgets' reference register before the wires were estimated
and so did not see those inputs. The second cause is mended in the flow at this commit (judged
on run 16's data, not yet through a layout run); the first is not. `signoff/pending` lists both
misses. The project's own checks passed 12 of 13: `make check-clock-skew` fails on
`clk_core` skew (81.6 ps at SS, 84.7 at FF) and shift skew (95.8 ps at SS), limit 80 ps.

| release or run | commit | verdict |
|---|---|---|
| release 1.0, run 11 | 7b9af7f | not signed off (hold, clock-pin slew and signal slew missed) |
| release 1.1, run 14 | 4c03fbb, tag `v1.1` | SIGNOFF PASS, also with `--release` |
| first ECO (planned as release 1.2), run 15 | its stages and patches stay in `eco/` and run at commit 354ad40 | not signed off (routing, drc, equiv); deferred |
| mended RTL, run 16 | 7be32d8 | SIGNOFF FAIL (slack, clocks) |

| target (the specification's) | run 16, mended RTL | release 1.1, run 14 | from |
|---|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +5.1 ps at SS, +306.2 at TT, +355.1 at FF; shift +4.40 ns | +5.9 ps, +303.2, +333.4; shift +4.38 ns | sign-off |
| hold 10 ps uncertainty, also at FF | func +20.3 ps at SS, +18.2 at TT, +2.3 at FF; **shift -1.9, -4.8, -14.9 (missed)** | func +14.0, +12.9, +8.9; shift +15.6, +12.1, +9.2 | sign-off |
| about 50,000 placed cells | 57,627 placed (53,222 synthesized, 8,700 registers), 4,694 hold buffers | 58,712 placed (54,895, 8,773), 4,022 | sign-off, flow log |
| SLVT at most 32% of cells | 1.12% (RVT 6.14%) | 1.26% (RVT 5.79%) | `make check-vt-share` |
| twice as tall as wide, 54% starting utilization | core 115.56 x 231.12 um, die 117.72 x 235.44 um; 59.0% final | the same; 59.4% | sign-off, `scripts/check_floorplan.tcl` |
| signals on M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| insertion under 350 ps (clk_core), 420 ps (divided) | clk_core 344.8 ps, clk_half 359.4, clk_qtr 304.1 at SS | clk_core 329.7 ps, clk_half 333.9, clk_qtr 300.1 at SS | `make check-clock-skew` |
| skew under 80 ps in a domain and across each crossing pair | **clk_core 81.6 ps (missed)**, clk_half 44.7, clk_qtr 13.7; crossings -79.5 to 31.1; **shift 95.8 at SS, 84.7 at FF (missed)** | clk_core 60.9 ps, clk_half 27.2, clk_qtr 17.1; crossings -51.3 to 25.9; shift 62.2 at SS, 37.9 at FF | `make check-clock-skew` |
| clock-pin slew at most 60 ps at TT | **77.7 ps on 15 pins (missed)** | 49.7 ps | sign-off clocks |
| signal slew at most 0.32 ns | 0.316 ns at SS, 0.294 at TT, 0.296 at FF | 0.319, 0.285, 0.290 | sign-off electrical |
| static IR drop under 3% per rail | VDD 1.08%, VSS 0.93% | VDD 1.44%, VSS 1.27% | sign-off |
| DRC and LVS | router 0 markers, DRC clean, LVS traced clean | the same | sign-off |
| ingress and egress 204.8 Gb/s | 204.8 and 204.8 | 204.8 and 204.8 | bench, `+test=workload` |
| slot boundary to first flit at most 12 core cycles | 2 | 2 | bench |
| coverage 90% of lines and branches | 99.7% and 98.8% | 99.7% and 99.3% | sign-off coverage |
| mutants 85% and 70% | 100% and 90% (survivors 103 and 107 in control) | 100% and 90% (the same survivors) | sign-off mutants |
| scan shift through every chain | 16 chains of 543 or 544, pass on the stitched and final netlists | 16 chains of 548 or 549 | `make check-scan-shift` |
| no control output unknown after reset (four-state) | none | none | `make four-state` |
| power from the sustained workload | 49.9 mW | 49.9 mW | sign-off power |

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), which describe the mended
RTL, the review table with a test for each finding, the RTL at full size, the bench with
coverage and mutants in CI, both SDCs, and the project's own flow from floorplan to GDS
(`flow/`): the frozen outline with the banks in a row of mirrored pairs, M7 supply straps
10.8 um apart, port buffers, buffer trees for scan_en and test_mode with repeaters on the
test_mode wire, clock trees with their rules kept through routing and wide `clk_core` leaves cut
until none spans 45 um, chains stitched by clock leaf after the tree, hold repaired one corner
at a time in func and in shift mode with more margin on clock crossings and once more on the
global routes, an ECO by flavour swaps that keeps every wire, fill and GDS. The hand-off views
that chip integration reads are committed in `handoff/` (LEF, Liberty and plain SDC for each
mode and corner, pin order, scan chains), written from run 16's database, and sign-off's
rebuilt check compares them with each build (15 of 15 in run 16). Release 1.1's views are in
its tag.

Open: the layout of the mended RTL misses shift-mode hold and clock-pin slew (above); the next
run needs the divided-clock leaves cut as the `clk_core` ones are, and the flow change of this
commit. Mutants 103 and 107 survive and are argued equivalent at the pins, not proved. Known
weakness: clearing `CTRL.enable` in mid-packet cuts a packet silently (specification,
Disabling the port in mid-packet); the first ECO that mends it on release 1.1's database is
deferred, and its stages run only at commit 354ad40. The models' output hold uses the latest
clock-to-output (integration notes).

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout (`$FLOW_HOME`), the ASAP7
platform as installed there, Verilator 5, Icarus Verilog, and for the models the Debian package
`rumur`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the four-state check, synthesis and placement, the floorplan and SLVT checks (each with its failing case), and `signoff run --early` on the placed database |
| `make bench`, `make verify` | `signoff run --only lock,design,bench` and the same with coverage and mutants |
| `make place`, `make cts`, `make route`, `make gds` | the flow to each stage; each stage restarts when its inputs' content changes |
| `make check-clock-skew`, `make check-scan-shift`, `make check-vt-share` | the project's own checks on the final database and netlist, each with a `-negative` target that must fail |
| `make views`, `make views-check` | the routed database, LEF, Liberty and plain SDC at SS, TT and FF in both modes, netlists, SPEF, GDS and the pin order in `build/flow/views` with a manifest; read back by OpenROAD and OpenSTA against sign-off's figures and the project's SDCs |
| `make handoff` | copies the views that integration reads into `handoff/`, after a change that moves them |
| `make signoff` | the flow to GDS, the views, the whole sign-off and every own check (`make own-checks`); `SIGNOFF_ARGS=--release` gives the release bars |
| `make model` | both Murphi models (outside CI, about 5 minutes) |

`build/` holds every result and is never committed.
