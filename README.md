# Sesia-FCP

Sesia-FCP is the time-synchronized flow-control port of a training-fabric network chip. It
takes packets from the on-die network as 512-bit words at 400 MHz, buffers them per circuit in
four 256x128 SRAMs with SEC-DED check bits and word tags beside them, and sends each circuit's
data to the link MAC as 256-bit flits at 800 MHz in the time slots that a chip-wide calendar
gives that circuit. Credits flow back to the senders, a token bucket paces every circuit, and a
slot tracker follows the chip time base. The block is one flat level, `sesia_fcp`, in ASAP7 at
800 MHz with 39 circuits, eight SRAM macros and three related clocks (`clk_core`, `clk_half`,
`clk_qtr`) in two modes (`func`, `shift`).

<img src="runs/images/r12_final.png" width="200" alt="routed sesia_fcp">

The picture is the final database of run 12: the four data banks stand in a row of mirrored
pairs on the south edge, and the check-bit, tag and calendar macros in facing pairs on the
north edge, with the logic between them.

## Status

The latest whole run is run 12 (`runs/r12_closure_run.rst`): `make route` and `make signoff`
from an empty build folder, with the flow of commit 7b93f4f; the record, this README and
`signoff/pending` were written after it. The RTL is frozen at bd5c44f. The design is **not
signed off**: the verdict is **SIGNOFF FAIL**, 25 passed; failed: clocks, only because the
pending row for clocks had nothing left to cover (every clocks item passes); open: slack and
electrical. `signoff/pending` now lists exactly those two, so the same database would read
SIGNOFF OPEN. Routing, DRC, LVS, IR drop, rtl, gatesim, bench, coverage and mutants pass, and
so do the project's own checks (13 of 13). Release 1.0 (tag `v1.0`) is run 11.

| target (the specification's) | measured | from |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +5.4 ps at SS, +302.8 ps at TT, +333.4 ps at FF; shift +4.62 ns | sign-off, run 12 |
| hold 10 ps uncertainty, also at FF | func: **-13.6 ps at SS, -8.0 at TT, -6.7 at FF**; shift: **-12.2, -7.4, -6.6**; 2 or 3 endpoints a corner, all `scan_in` to a chain's first register | sign-off, run 12 |
| about 50,000 placed cells | 58,089 placed (54,895 synthesized, 8,773 registers), 3,399 hold buffers, CIRCUITS = 39 | sign-off, run 12 |
| SLVT at most 32% of cells | 0.62% (RVT 5.85%) | `make check-vt-share`, run 12 |
| twice as tall as wide, 54% starting utilization | core 115.56 x 231.12 um, die 117.72 x 235.44 um (27,716.0 um2); 59.3% final | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl`, sign-off, run 12 |
| signals on M1 to M7 | M2 to M7, none above M7 | sign-off routing, `make check-floorplan-final`, run 12 |
| insertion under 350 ps (clk_core), 420 ps (divided) | clk_core 329.3 ps, clk_half 334.2, clk_qtr 300.1 at SS | `make check-clock-skew`, run 12 |
| skew under 80 ps in a domain and across each crossing pair | clk_core 60.8 ps, clk_half 28.4, clk_qtr 16.6; crossings -51.9 to 24.5; shift 63.6 at SS, 37.3 at FF | `make check-clock-skew`, run 12 |
| clock-pin slew at most 60 ps at TT | 52.1 ps, no pin over | sign-off clocks, run 12 |
| signal slew at most 0.32 ns | **0.345 ns** at SS on 5 pins (4 `mac_flit` drivers, 1 behind a scan flop); 0.278 at TT, 0.280 at FF | sign-off electrical, run 12 |
| static IR drop under 3% per rail | VDD 1.44%, VSS 1.27% | sign-off, run 12 |
| DRC and LVS | router 0 markers, DRC clean, LVS traced clean | sign-off, run 12 |
| ingress and egress 204.8 Gb/s | 204.8 and 204.8 | bench, `+test=workload`, run 12 |
| slot boundary to first flit at most 12 core cycles | 2 | bench, run 12 |
| coverage 90% of lines and branches | 99.7% and 99.3% | sign-off coverage, run 12 |
| mutants 85% and 70% | 100% and 90% (survivors 103 and 107 in control) | sign-off mutants, run 12 |
| scan shift through every chain | 16 chains of 548 or 549, pass on the stitched and final netlists | `make check-scan-shift`, run 12 |
| no control output unknown after reset (four-state) | none | `make four-state`, run 12 |
| power from the sustained workload | 49.9 mW (macros 35.4 mW, leakage 1.1 mW) | sign-off power, run 12 |

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table with a
test for each finding, the frozen RTL at full size, the bench with coverage and mutants in CI,
both SDCs, and the project's own flow from floorplan to GDS (`flow/`): the frozen outline with
the banks in a row of mirrored pairs, M7 supply straps 10.8 um apart, port buffers, buffer
trees for scan_en and test_mode with repeaters on the test_mode wire, clock trees with their
rules kept through routing and wide leaves cut until none spans 45 um, chains stitched by
clock leaf after the tree, hold repaired one corner at a time in func and in shift mode with
more margin on clock crossings, an ECO by flavour swaps that keeps every wire, fill and GDS.
Since run 7, sign-off's routing, ir and rtl checks pass; since run 12 the clocks check passes
(clock-pin slew), and the run 11 misses at FF (clk_half to clk_core), in shift mode
(`axi_bready`), on the 102-load net and at the test_mode tree are gone. The hand-off views
(`make views`) are read back by `make views-check`, and the pin order in `doc/pin_order.rst`
is generated from the final database.

Open, each in `signoff/pending` with its figure and cause (run 12):

* hold on the `scan_in` paths, -13.6 ps at SS to -6.6 ps at FF in both modes: each runs from
  a `scan_in` port through the chain's `BUFx2` straight to the first register, with no hold
  buffer; repair had the worst one at +25.9 ps on the placement estimate and it was lost in
  the route stage, at a step not yet found; the ECO leaves cells on a port's net alone, since a
  swap there stopped the timer;
* signal slew, 0.345 ns at SS on the `INVx1` drivers of four `mac_flit` outputs, which the ECO
  left alone for the same reason (a side run with only input-side port nets excluded swapped
  them; not yet through sign-off), and 0.327 ns on one pin behind a scan flop.

Also open: the views' egress output setup arcs are up to 11.9 ps pessimistic against the
netlist at FF on run 12's views (views check: 122 passed, 2 failed); mutants 103 and 107 survive and are argued
equivalent at the pins, not proved. Known weakness: clearing `CTRL.enable` in mid-packet cuts a
packet silently (specification, Cut packets).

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
