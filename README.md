# Sesia-FCP

Sesia-FCP is the time-synchronized flow-control port of a training-fabric network chip. It
takes packets from the on-die network as 512-bit words at 400 MHz, buffers them per circuit in
four 256x128 SRAMs with SEC-DED check bits and word tags beside them, and sends each circuit's
data to the link MAC as 256-bit flits at 800 MHz in the time slots that a chip-wide calendar
gives that circuit. Credits flow back to the senders, a token bucket paces every circuit, and a
slot tracker follows the chip time base. The block is one flat level, `sesia_fcp`, in ASAP7 at
800 MHz with 39 circuits, eight SRAM macros and three related clocks (`clk_core`, `clk_half`,
`clk_qtr`) in two modes (`func`, `shift`).

<img src="runs/images/r11_final.png" width="200" alt="routed sesia_fcp">

The picture is the final database of run 11, release 1.0: the four data banks stand in a row
of mirrored pairs on the south edge, and the check-bit, tag and calendar macros in facing
pairs on the north edge, with the logic between them.

## Status

Release 1.0 is run 11 (`runs/r11_release_run.rst`): `make signoff` in a clean clone with an
empty build folder, whose build matches the flow of commit 7b9af7f; the records, this README
and `signoff/pending` were then written at the commit tagged `v1.0`. The RTL is frozen at
bd5c44f. The design is **not signed off**: the verdict is **SIGNOFF FAIL** on three checks,
slack, clocks and electrical, by small margins (below). `signoff/pending` was empty for the
run and now lists exactly these three misses with their figures, so the same database would
read SIGNOFF OPEN. `signoff run --release` was not run, since the verdict is not SIGNOFF
PASS. Every other sign-off check passes, among them routing, DRC, LVS, IR drop, rtl and
gatesim, and so do the project's own checks; the hand-off views read back with 4 of 124 items
missed (the egress output arcs).

| target (the specification's) | measured | from |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +9.9 ps at SS, +301.7 ps at TT, +332.8 ps at FF; shift +4.58 ns | sign-off, run 11 |
| hold 10 ps uncertainty, also at FF | func: +12.7 ps at SS, +14.8 at TT, **-2.2 ps at FF** (4 endpoints); shift: **-12.2 ps at SS** (5 endpoints, `axi_bready`), -6.3 at TT, -2.5 at FF | sign-off, run 11 |
| about 50,000 placed cells | 57,138 placed (54,895 synthesized, 8,773 registers), 2,780 hold buffers, CIRCUITS = 39 | sign-off, run 11 |
| SLVT at most 32% of cells | 1.29% (RVT 4.90%) | `make check-vt-share`, run 11 |
| twice as tall as wide, 54% starting utilization | core 115.56 x 231.12 um, die 117.72 x 235.44 um (27,716.0 um2); 59.0% final | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl`, sign-off, run 11 |
| signals on M1 to M7 | M2 to M7, none above M7 | sign-off routing, `make check-floorplan-final`, run 11 |
| insertion under 350 ps (clk_core), 420 ps (divided) | clk_core 315.6 ps, clk_half 334.7, clk_qtr 309.3 at SS | `make check-clock-skew`, run 11 |
| skew under 80 ps in a domain and across each crossing pair | clk_core 45.4 ps, clk_half 19.3, clk_qtr 19.5; crossings -53.0 to 20.3; shift 64.1 at SS, 42.7 at FF | `make check-clock-skew`, run 11 |
| clock-pin slew at most 60 ps at TT | **64.0 ps** on 3 pins of one clk_core leaf | sign-off clocks, run 11 |
| signal slew at most 0.32 ns | **0.364 ns** at SS on 57 loads of one net, 0.356 ns at TT at the test_mode tree | sign-off electrical, run 11 |
| static IR drop under 3% per rail | VDD 1.04%, VSS 1.27% | sign-off, run 11 |
| DRC and LVS | router 0 markers, DRC clean, LVS traced clean | sign-off, run 11 |
| ingress and egress 204.8 Gb/s | 204.8 and 204.8 | bench, `+test=workload` |
| slot boundary to first flit at most 12 core cycles | 2 | bench |
| coverage 90% of lines and branches | 99.7% and 99.3% | sign-off coverage, run 11 |
| mutants 85% and 70% | 100% and 90% (survivors 103 and 107 in control) | sign-off mutants, run 11 |
| scan shift through every chain | 16 chains of 548 or 549, pass on the stitched and final netlists | `make check-scan-shift`, run 11 |
| no control output unknown after reset (four-state) | none | `make four-state`, run 11 |
| power from the sustained workload | 49.9 mW (macros 35.4 mW, leakage 1.1 mW) | sign-off power, run 11 |

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table with a
test for each finding, the frozen RTL at full size, the bench with coverage and mutants in CI,
both SDCs, and the project's own flow from floorplan to GDS (`flow/`): the frozen outline with
the banks in a row of mirrored pairs, M7 supply straps 10.8 um apart, port buffers and buffer
trees for scan_en and test_mode, clock trees with their rules kept through routing and wide
leaves cut in two, chains stitched by clock leaf after the tree, hold repaired one corner at a
time, an ECO by flavour swaps that keeps every wire, fill and GDS. Since run 7, sign-off's
routing, ir and rtl checks pass, and clock insertion and skew are within their limits.
The hand-off views (`make views`) are read back by `make views-check`, and the pin order in
`doc/pin_order.rst` is generated from the final database.

Open, each in `signoff/pending` with its figure and cause (run 11):

* hold at FF, -2.2 ps on four clk_half to clk_core endpoints in `u_ingress` whose only cell
  is an RVT inverter, which the flavour-swap ECO cannot slow;
* shift-mode hold, -12.2 ps at SS from `axi_bready` and four more input paths, which the
  flow's hold repair (func SDC) does not see as shift mode times them;
* clock-pin slew, 64.0 ps at TT on three pins of a clk_core leaf whose far half still spans
  too far after the cut;
* signal slew, 0.364 ns at SS on the loads of `net5064` (102 pins on one SLVT `BUFx6f` that
  repair left unsplit) and 0.356 ns at TT at the input of the test_mode tree.

Also open: the views' egress output setup arcs are up to 15.9 ps pessimistic against the
netlist (views check, 4 items); mutants 103 and 107 survive and are argued equivalent at the
pins, not proved. Known weakness: clearing `CTRL.enable` in mid-packet cuts a packet silently
(specification, Cut packets).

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
| `make views`, `make views-check` | the routed database, LEF, Liberty at SS, TT and FF in both modes, netlists, SPEF, GDS, both SDCs and the pin order in `build/flow/views` with a manifest; read back by OpenROAD and OpenSTA against sign-off's figures |
| `make signoff` | the flow to GDS, the whole sign-off, and every own check (`make own-checks`) |
| `make model` | both Murphi models (outside CI, about 5 minutes) |

`build/` holds every result and is never committed.
