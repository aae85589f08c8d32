# Sesia-FCP

Sesia-FCP is the time-synchronized flow-control port of a training-fabric network chip. It
takes packets from the on-die network as 512-bit words at 400 MHz, buffers them per circuit in
four 256x128 SRAMs with SEC-DED check bits and word tags beside them, and sends each circuit's
data to the link MAC as 256-bit flits at 800 MHz in the time slots that a chip-wide calendar
gives that circuit. Credits flow back to the senders, a token bucket paces every circuit, and a
slot tracker follows the chip time base. The block is one flat level, `sesia_fcp`, in ASAP7 at
800 MHz with 39 circuits, eight SRAM macros and three related clocks (`clk_core`, `clk_half`,
`clk_qtr`) in two modes (`func`, `shift`).

<img src="runs/images/r13_final.png" width="200" alt="routed sesia_fcp">

The picture is the final database of run 13: the four data banks stand in a row of mirrored
pairs on the south edge, and the check-bit, tag and calendar macros in facing pairs on the
north edge, with the logic between them.

## Status

The latest whole run is run 13 (`runs/r13_signoff_run.rst`): `make repair` and `make signoff`
in a fresh clone with an empty build folder, with the flow of commit 7f63ce1; the record, this
README and the views' figures were written after it. The RTL is frozen at bd5c44f. The design
is **signed off**: the verdict is **SIGNOFF PASS**, 27 passed (lock, frozen, antenna, rebuilt,
levels, faults and record not applicable; the lock, not beside the clone, passed in the main
checkout), and the project's own checks pass, 13 of 13. `signoff/pending` is empty. Release
1.0 (tag `v1.0`) is run 11, which did not sign off.

| target (the specification's) | measured | from |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +5.9 ps at SS, +303.2 ps at TT, +333.4 ps at FF; shift +4.38 ns | sign-off, run 13 |
| hold 10 ps uncertainty, also at FF | func +14.0 ps at SS, +12.9 at TT, +8.9 at FF; shift +15.6, +12.1, +9.2 | sign-off, run 13 |
| about 50,000 placed cells | 58,712 placed (54,895 synthesized, 8,773 registers), 4,022 hold buffers, CIRCUITS = 39 | sign-off, run 13 |
| SLVT at most 32% of cells | 1.26% (RVT 5.79%) | `make check-vt-share`, run 13 |
| twice as tall as wide, 54% starting utilization | core 115.56 x 231.12 um, die 117.72 x 235.44 um (27,716.0 um2); 59.4% final | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl`, sign-off, run 13 |
| signals on M1 to M7 | M2 to M7, none above M7 | sign-off routing, `make check-floorplan-final`, run 13 |
| insertion under 350 ps (clk_core), 420 ps (divided) | clk_core 329.7 ps, clk_half 333.9, clk_qtr 300.1 at SS | `make check-clock-skew`, run 13 |
| skew under 80 ps in a domain and across each crossing pair | clk_core 60.9 ps, clk_half 27.2, clk_qtr 17.1; crossings -51.3 to 25.9; shift 62.2 at SS, 37.9 at FF | `make check-clock-skew`, run 13 |
| clock-pin slew at most 60 ps at TT | 49.7 ps, no pin over | sign-off clocks, run 13 |
| signal slew at most 0.32 ns | 0.319 ns at SS, 0.285 at TT, 0.290 at FF | sign-off electrical, run 13 |
| static IR drop under 3% per rail | VDD 1.44%, VSS 1.27% | sign-off, run 13 |
| DRC and LVS | router 0 markers, DRC clean, LVS traced clean | sign-off, run 13 |
| ingress and egress 204.8 Gb/s | 204.8 and 204.8 | bench, `+test=workload`, run 13 |
| slot boundary to first flit at most 12 core cycles | 2 | bench, run 13 |
| coverage 90% of lines and branches | 99.7% and 99.3% | sign-off coverage, run 13 |
| mutants 85% and 70% | 100% and 90% (survivors 103 and 107 in control) | sign-off mutants, run 13 |
| scan shift through every chain | 16 chains of 548 or 549, pass on the stitched and final netlists | `make check-scan-shift`, run 13 |
| no control output unknown after reset (four-state) | none | `make four-state`, run 13 |
| power from the sustained workload | 49.9 mW | sign-off power, run 13 |

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table with a
test for each finding, the frozen RTL at full size, the bench with coverage and mutants in CI,
both SDCs, and the project's own flow from floorplan to GDS (`flow/`): the frozen outline with
the banks in a row of mirrored pairs, M7 supply straps 10.8 um apart, port buffers, buffer
trees for scan_en and test_mode with repeaters on the test_mode wire, clock trees with their
rules kept through routing and wide leaves cut until none spans 45 um, chains stitched by
clock leaf after the tree, hold repaired one corner at a time in func and in shift mode with
more margin on clock crossings and once more on the global routes, an ECO by flavour swaps
that keeps every wire, fill and GDS. Run 13 is the first whole run to give SIGNOFF PASS. The
hand-off views (`make views`) of run 13 read back with 124 items passing and none failing
(`make views-check`), and the pin order in `doc/pin_order.rst` is generated from the final
database.

Open: mutants 103 and 107 survive and are argued equivalent at the pins, not proved. Known
weakness: clearing `CTRL.enable` in mid-packet cuts a packet silently (specification, Cut
packets). The models' output hold uses the latest clock-to-output (integration notes), and
detailed routing took 3 h 49 min in run 13, up from 2 h 51 min in run 12.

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
