# Sesia-FCP

Sesia-FCP is the time-synchronized flow-control port of a training-fabric network chip. It
takes packets from the on-die network as 512-bit words at 400 MHz, buffers them per circuit in
four 256x128 SRAMs with SEC-DED check bits and word tags beside them, and sends each circuit's
data to the link MAC as 256-bit flits at 800 MHz in the time slots that a chip-wide calendar
gives that circuit. Credits flow back to the senders, a token bucket paces every circuit, and a
slot tracker follows the chip time base. The block is one flat level, `sesia_fcp`, in ASAP7 at
800 MHz with 39 circuits, eight SRAM macros and three related clocks (`clk_core`, `clk_half`,
`clk_qtr`) in two modes (`func`, `shift`).

<img src="runs/images/r21_final.png" width="200" alt="routed sesia_fcp">

The picture is the final database of run 21, the signed-off layout of the current RTL: the four data banks
stand in a row of mirrored pairs on the south edge, and the check-bit, tag and calendar macros
in facing pairs on the north edge, with the logic between them.

## Status

**The current RTL is signed off.** Its layout, run 21 (`runs/r21_repair_fanout.rst`), gave
**SIGNOFF PASS** (29 passed) with `make signoff NUM_CORES=7 ROUTE_CORES=7` at commit 96385e8,
and the project's own checks passed in the same command. The figures below come from run 21,
beside run 18 (`runs/r18_disable_close.rst`, SIGNOFF PASS at commit 1b8a09a), whose RTL differs
from the current one only in when the chip reset clears the core reset steps.

The current RTL differs from release 1.1's at seven points, each mended at its cause and each
with a test that fails before the mend:

* a write in flight at a core reset is applied exactly once (`+test=reset_write`);
* circuit 0's first refill after a core reset uses its own rate and burst (`reset_pacing`);
* the credit choice after a walk uses the current counts (`credit_walk`);
* a word with an uncorrectable tag never ends a discard, and a sent one ends its packet at the
  MAC (`tag_discard`);
* the core reset closes the `clk_half` ports first and clears the core logic one core cycle
  later, at even edges (`reset_edges`);
* the chip reset also clears the two core reset step flops, once its synchronized form has
  been low for three core edges, so a chip reset released before the first sync pulse leaves
  no unknown reset in four-state simulation (`make four-state-gates`, on a generic gate netlist
  beside the RTL), and at a chip reset's assertion the steps still fall in their own order and
  parity (`chip_reset_edges`);
* a `CTRL.enable` fall ends every packet begun on the `mac_` pins with one close flit in its
  circuit's own slot, whether the port is enabled again or not, and `STATUS.closes_pending`
  (bit 5) reads 1 until the last close has left (specification, Closing packets at a disable;
  `+test=disable_close`).

**Release 1.1** (commit 4c03fbb, tag `v1.1`, run 14, `runs/r14_release_1_1.rst`) is the last
release that passed `signoff run signoff/sesia_fcp.toml --release`; it has release 1.1's RTL.

| release or run | commit | verdict |
|---|---|---|
| release 1.0, run 11 | 7b9af7f | not signed off (hold, clock-pin slew and signal slew missed) |
| release 1.1, run 14 | 4c03fbb, tag `v1.1` | SIGNOFF PASS, also with `--release` |
| first ECO (planned as release 1.2), run 15 | its stages and patches stay in `eco/` and run at commit 354ad40 | not signed off (routing, drc, equiv); deferred |
| mended RTL, run 16 | 7be32d8 | SIGNOFF FAIL (slack, clocks) |
| mended RTL, run 17 | e7e18b9 | SIGNOFF PASS (`--release` not completed) |
| previous RTL, run 18 | 1b8a09a | SIGNOFF PASS (`--release` not run) |
| current RTL, run 19 | afc4656 | SIGNOFF FAIL (clocks: clock-pin slew on two pins) |
| current RTL, run 20 | 4518d74 | SIGNOFF FAIL (electrical: signal slew on one net) |
| current RTL, run 21 | 96385e8 | SIGNOFF PASS (`--release` not run) |

| target (the specification's) | run 21, current RTL (signed off) | run 18, previous RTL (signed off) | from |
|---|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +10.2 ps at SS, +343.6 at TT, +376.6 at FF; shift +4.54 ns | +5.0 ps, +299.5, +332.6; shift +4.54 ns | sign-off |
| hold 10 ps uncertainty, also at FF | func +8.3 ps at SS, +7.5 at TT, +4.1 at FF; shift +8.8, +6.4, +3.8 | func +12.8, +11.9, +8.0; shift +12.6, +10.7, +8.0 | sign-off |
| about 50,000 placed cells | 58,149 placed (52,734 synthesized, 8,706 registers), 4,514 hold buffers | 57,181 placed (53,608, 8,703), 4,288 | sign-off, flow log |
| SLVT at most 32% of cells | 1.39% (RVT 6.39%) | 0.97% (RVT 6.33%) | `make check-vt-share` |
| twice as tall as wide, 54% starting utilization | core 115.56 x 231.12 um, die 117.72 x 235.44 um; 59.2% final | the same; 58.8% | sign-off, `scripts/check_floorplan.tcl` |
| signals on M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| insertion under 350 ps (clk_core), 420 ps (divided) | clk_core 323.9 ps, clk_half 315.7, clk_qtr 304.6 at SS | clk_core 316.0 ps, clk_half 307.9, clk_qtr 303.7 at SS | `make check-clock-skew` |
| skew under 80 ps in a domain and across each crossing pair | clk_core 45.6 ps, clk_half 53.2, clk_qtr 23.6 at SS; crossings -35.7 to 32.4; shift 64.1 at SS, 58.6 at FF | clk_core 47.3 ps, clk_half 56.0, clk_qtr 15.9 at SS; crossings -43.0 to 46.4; shift 76.5 at SS, 59.6 at FF | `make check-clock-skew` |
| clock-pin slew at most 60 ps at TT | 40.5 ps | 36.8 ps | sign-off clocks |
| signal slew at most 0.32 ns | 0.296 ns at SS, 0.210 at TT, 0.209 at FF | 0.293 ns at SS, 0.282 at TT, 0.286 at FF | sign-off electrical |
| static IR drop under 3% per rail | VDD 1.64%, VSS 1.28% | VDD 1.09%, VSS 0.96% | sign-off |
| DRC and LVS | router 0 markers, DRC clean, LVS traced clean | the same | sign-off |
| ingress and egress 204.8 Gb/s | 204.8 and 204.8 | 204.8 and 204.8 | bench, `+test=workload` |
| slot boundary to first flit at most 12 core cycles | 2 | 2 | bench |
| coverage 90% of lines and branches | 99.7% and 98.8% | 99.7% and 98.8% | sign-off coverage |
| mutants 85% and 70% | 100% and 90% (survivors 104 and 108 in control) | the same | sign-off mutants |
| scan shift through every chain | 16 chains of 544 or 545, pass on the stitched and final netlists | 16 chains of 543 or 544, pass on the stitched and final netlists | `make check-scan-shift` |
| no control output unknown after reset (four-state) | none, in RTL and on a gate netlist with the chip reset released before the first sync pulse | none, in RTL and on a gate netlist | `make four-state`, `make four-state-gates` |
| power from the sustained workload | 49.9 mW | 49.8 mW | sign-off power |

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), which describe the current
RTL, the review table with a test for each finding, the RTL at full size, the bench with
coverage and mutants in CI, both SDCs, and the project's own flow from floorplan to GDS
(`flow/`): the frozen outline with the banks in a row of mirrored pairs, M7 supply straps
10.8 um apart, port buffers, buffer trees for scan_en and test_mode with repeaters on the
test_mode wire, clock trees with their rules kept through routing, wide leaves of every clock
(every tree net that drives a register) cut until none spans 45 um and crowded branch nets cut until none has more than 10 loads or
spans 60 um, the divided roots beside their muxes, chains stitched by clock leaf after the
tree, hold repaired one corner at a time in func and in shift mode with more margin on clock
crossings and once more in func mode on the global routes, an ECO by flavour swaps that keeps every wire
(with a first pass that slows clock leaves more than 72 ps early, and input port buffers among the cells that hold may slow), fill and GDS. The hand-off
views that chip integration reads are committed in `handoff/` (LEF, Liberty and plain SDC for
each mode and corner, pin order, scan chains), written from run 21's database, and sign-off's
rebuilt check compares them with each build (15 of 15 in run 21). Release 1.1's views are in
its tag. The four-state checks run on the RTL and on a generic gate netlist beside it.

Open: the release bars (`--release`) have not been run on runs 18 to 21; release 1.1 is the last
release that passed them. Hold at FF is the thinnest margin of run 21 (+3.8 ps in shift mode, +4.1 ps in
func), both on the path from the `scan_in[1]` port to the first register of its chain. That
path read some 25 ps less hold slack once routed than on the global routes, for a cause not yet
traced, and the ECO mended its miss (-5.3 ps at SS in shift mode) by slowing its port buffer. The
setup margin at SS is +10.2 ps, and the `clk_core` insertion at SS is 323.9 ps against 350. Mutants 104 and 108 survive and
are argued equivalent at the pins, not proved. A core or chip reset still cuts a packet on the
`mac_` pins without a mark, possibly between the two flits of a word, and drops an owed close
(interface document and integration notes). The bench is written and signed off for 39
circuits: built at 96, five of its twelve runs fail on bench assumptions (rings of the
`credit_walk` layout that no longer fit 256 entries, watchdogs and waits sized for 39 circuits,
the drain's quiet time), as traced against the RTL; those bench changes are not committed. The
first ECO, which put the close at a disable into release 1.1's database as a patch, was not
signed off; its stages and patches stay in `eco/`, outside the build and CI, and run at commit
354ad40. The models' output hold uses the latest clock-to-output (integration notes).

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout (`$FLOW_HOME`), the ASAP7
platform as installed there, Verilator 5, Icarus Verilog, and for the models the Debian package
`rumur`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the four-state checks on the RTL and on a gate netlist, synthesis and placement, the floorplan and SLVT checks (each with its failing case), and `signoff run --early` on the placed database |
| `make bench`, `make verify` | `signoff run --only lock,design,bench` and the same with coverage and mutants |
| `make place`, `make cts`, `make route`, `make gds` | the flow to each stage; each stage restarts when its inputs' content changes |
| `make check-clock-skew`, `make check-scan-shift`, `make check-vt-share` | the project's own checks on the final database and netlist, each with a `-negative` target that must fail |
| `make four-state`, `make four-state-gates` | the four-state reset checks in Icarus, on the RTL and on a generic gate netlist beside the RTL, each with a `-negative` target that must fail |
| `make views`, `make views-check` | the routed database, LEF, Liberty and plain SDC at SS, TT and FF in both modes, netlists, SPEF, GDS and the pin order in `build/flow/views` with a manifest; read back by OpenROAD and OpenSTA against sign-off's figures and the project's SDCs |
| `make handoff` | copies the views that integration reads into `handoff/`, after a change that moves them |
| `make signoff` | the flow to GDS, the views, the whole sign-off and every own check (`make own-checks`); `SIGNOFF_ARGS=--release` gives the release bars |
| `make model` | both Murphi models (outside CI, about 5 minutes) |

`build/` holds every result and is never committed.
