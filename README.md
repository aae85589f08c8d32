# Sesia-FCP

Sesia-FCP is the time-synchronized flow-control port of a training-fabric network chip. It
takes packets from the on-die network as 512-bit words at 400 MHz, buffers them per circuit in
four 256x128 SRAMs with SEC-DED check bits and word tags beside them, and sends each circuit's
data to the link MAC as 256-bit flits at 800 MHz in the time slots that a chip-wide calendar
gives that circuit. Credits flow back to the senders, a token bucket paces every circuit, and a
slot tracker follows the chip time base. The block is one flat level, `sesia_fcp`, in ASAP7 at
800 MHz with 39 circuits, eight SRAM macros and three related clocks (`clk_core`, `clk_half`,
`clk_qtr`) in two modes (`func`, `shift`).

<img src="runs/images/r07_final.png" width="200" alt="routed sesia_fcp">

The picture is the routed database of run 7: the data banks stand in two columns around an
18 um channel, the check-bit and tag macros close them at the south, and the two calendars sit
against the east edge at the north.

## Status

The RTL is frozen at commit bd5c44f. The last whole sign-off is still run 7's, and the table
below gives its figures (`runs/r07_first_full_pass.rst`, flow of commit 7494869). The design is
**not signed off**: run 7's verdict is SIGNOFF OPEN, and every miss stands in
`signoff/pending` with run 7's figure.

Since then the flow was rebuilt for closure (runs 8 and 9, `runs/r08_floorplan_trials.rst`,
`runs/r09_routed_new_floorplan.rst`): the banks stand in a row of mirrored pairs on the south
edge, M7 supply straps are 10.8 um apart, synthesis keeps the RTL's names on memory flops,
scan_en and test_mode have buffer trees, the chains are stitched by clock leaf after the
tree, and hold is repaired one corner at a time. Run 9 routed the new floorplan with no
global-route overflow, no routing markers, +9.6 ps setup at SS on global-route parasitics and
3,143 hold buffers (11,742 in run 7), but its ECO stage crashed in detailed routing, so it has
no final database, GDS or sign-off. Release 1.0 has not been made.

| target (the specification's) | measured | from |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, extracted | setup **-178.5 ps** (1,385 endpoints); +110 ps at TT, +256 ps at FF; shift +4.5 ns | sign-off, run 7 |
| hold 10 ps uncertainty, also at FF | **-72.0 ps** at FF on 22 scan inputs | sign-off, run 7 |
| about 50,000 placed cells | 53,944 placed, 68,260 final with clock and hold buffers (54,895 synthesized), CIRCUITS = 39 | run 7 |
| SLVT at most 32% of cells | 1.78% | `make check-vt-share`, run 7 |
| twice as tall as wide, 54% starting utilization | core 115.56 x 231.12 um at 54.3%, die 117.72 x 235.44 um (27,716.0 um2); 62.4% final | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl`, sign-off |
| signals on M1 to M7 | M2 to M7 | sign-off routing |
| insertion under 350 ps (clk_core), 420 ps (divided) | clk_core **468.9 ps**, clk_half 367.0, clk_qtr 327.7 at SS | `make check-clock-skew`, run 7 |
| skew under 80 ps in a domain and across each crossing pair | clk_core **152.1 ps**, clk_half 34.2, clk_qtr 1.9; crossings 38.7 to 59.6; shift **152.1** | `make check-clock-skew`, run 7 |
| static IR drop under 3% per rail | VDD within, VSS **6.10%** | sign-off, run 7 |
| DRC and LVS | DRC 0 (stock classes aside), LVS traced clean; router **5 markers** | sign-off, run 7 |
| ingress and egress 204.8 Gb/s | 204.8 and 204.8 | bench, `+test=workload` |
| slot boundary to first flit at most 12 core cycles | 2 | bench |
| coverage 90% of lines and branches | 99.7% and 99.3% | sign-off coverage |
| mutants 85% and 70% | 29 of 30, 18 of 20 | sign-off mutants |
| scan shift through every chain | 16 chains of 548 or 549, pass on the final netlist | `make check-scan-shift` |
| no control output unknown after reset (four-state) | none | `make four-state` |
| power from the sustained workload | 51.4 mW (macros 35.6 mW) | sign-off power |

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table with a
test for each finding, the second plan review's five cases (each with its directed test: the
tests for cases 1, 2 and 4 fail on the RTL before bd5c44f and pass on it), the two Murphi
models, the frozen RTL at full size, the bench with coverage and mutants in CI, both SDCs, and
the project's own stages from floorplan to GDS (`flow/`): clock generator placement, scan
stitching with lockup latches, clock trees with divider drivers and per-macro leaves, routing,
fill and GDS. Sign-off passes design, bench, coverage, mutants, gatesim, size, equiv,
crossings, placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals on run 7, and the run wrote `runs/signoff.csv` for the record check. The project's own checks (SLVT share,
scan shift, four-state reset, floorplan targets, clock insertion and skew) each fail on their
bad inputs in CI or by their `-negative` targets.

Open, each in `signoff/pending` with its figure: setup at SS and a few scan holds at FF; the
clock tree's gated subtrees, which routing stripped of their rules and detoured (insertion,
skew and clock slew); the unbuffered `test_mode` net; five router markers where stacked macros
abut; VSS drop with only three M7 straps a net; and the rtl check, which the netlist's reversed
array indices defeat. Congestion over the two macro columns, which leave only M6 for
horizontal wires, causes most of the setup miss. Known weaknesses: clearing `CTRL.enable` in
mid-packet cuts a packet silently (specification, Cut packets), and three mutants survive.
The hand-off views of run 7 (LEF, Liberty at SS and FF, netlist, SPEF) were written by
`flow/views.tcl`, one corner a session, and have not been checked against anything.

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
| `make views` | LEF, Liberty at SS and FF, netlist, SPEF, GDS and both SDCs in `build/flow/views` |
| `make signoff` | the flow to GDS, the whole sign-off, and every own check (`make own-checks`) |
| `make model` | both Murphi models (outside CI, about 5 minutes) |

`build/` holds every result and is never committed.
