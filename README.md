# Bromyard-LBT

Bromyard-LBT is the listen-before-talk sensor of a 6 GHz NR-U small-cell SoC.
It splits a 320 MHz span into 16 channels of 20 MHz with a polyphase filter
bank and a 16-point FFT, measures energy over 9 µs slots, correlates for the
legacy Wi-Fi training fields, keeps NAV records from the co-located Wi-Fi
receiver, and runs 16 Category-4 backoff engines that grant channels to the
MAC slot scheduler. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with seven SRAMs.

![Final layout of run 14: SRAM row along the south edge, logic above, power grid to M9](doc/images/bromyard_lbt_routed.png)

The picture is the final layout of run 14 (`runs/layout-run14.rst`),
drawn by the final finishing stage from its GDS with KLayout: the seven
SRAMs in one row along the south edge, the standard cells above, signal
routing on M2 to M7 and the power grid to M9.

## Status

**Release 1.0.** The block is **signed off**. Run 14 is one `make signoff JOBS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 687ecdc with an
empty build folder: synthesis to the final GDS, the ECO stage, the whole
sign-off run and every project check, in 3 h 25 min. Its sign-off run
(`runs/signoff-run14.txt`, recorded in `runs/signoff.csv`) gave **SIGNOFF
PASS**, 28 checks passed and none open, and every project check passed.
The whole design is this one flat block, so its timing is flat timing: no
other level exists. The pending list (`signoff/pending`) is empty. On the
same final layout, `signoff run --release` (the release bars, with nothing
open) gave SIGNOFF PASS, 29 checks passed (`runs/signoff-release.txt`),
from the checkout of commit 786cc78, whose stage scripts, constraints, RTL
and sign-off configuration equal those of 687ecdc. Release 1.0 is this
commit's tree: the RTL, the flow that rebuilds the signed-off layout with
`make signoff`, and the hand-off views that `make views` builds from it
(not committed; `doc/integration.rst`, section 7).

The RTL was frozen at commit 16ec400 with the outline of the
specification (die 188.325 x 125.550 um, core 183.978 x 121.230 um), and
changed twice since, each with a reason from a report (specification,
section 12): unit clock gates for idle power, and kept prefix-adder nodes
for the accumulator setup path. Run 14 built the RTL of commit 482a9d0,
unchanged since.

Closed:
- Specification, interface and design review (`doc/`), with the Python
  reference model and Murphi models of the NAV record protocol.
- RTL of every unit, with all seven SRAMs, TAPS = 3.
- Self-checking bench, 12 runs; signoff `bench`, `mutants` and `coverage`
  in CI. The mutants check leaves four survivors, each listed with the
  reasoning why no run catches it (`tests/cases/README.rst`, section 3).
- Layout stages to the final GDS. The clock-tree stage gives far flops of
  a clock leaf a buffer fed from the free branch nearest the clock's mean,
  and stops a tree whose port registers spread over 30 ps or whose
  register clock pins exceed 60 ps of slew at TT (read in a TT session on
  estimated wires), so run 13's clock-slew and port-arrival misses cannot
  reach routing. Setup is repaired to a 10 ps margin at the tree and global
  route, and run 14 met setup after extraction (+1.4 ps) before the ECO
  stage, which made one Vt swap for hold and kept the routing.
- Hand-off views (`make views`): GDS, abstract, netlist, SPEF, Liberty
  models at SS and FF and the SDC of each mode standing alone, each read
  back; on run 14's final database 16 model arcs agree with the block's
  own timing within 0.64 ps. The integration notes are in
  `doc/integration.rst`.
- Project checks for the targets that sign-off does not measure, each seen
  to fail on a bad input of its own (`make checks-bad`, in CI); all met on
  run 14.
- DRC on further windows: the sign-off run's deck covers 50 of the die's
  247 windows, and four more draws (`--seed` 1 to 4) on run 14's final
  layout each passed (`runs/layout-run14.rst`, section 4).

Open and known weaknesses:
- The extracted margins are thin: +1.4 ps setup at SS and +2.1 ps hold at
  FF after the ECO.
- DRC is judged on sampled windows: five draws of 50 of the die's 247
  windows (the sign-off run's and four seeds), which may overlap, not the
  whole die.
- The timing of every SRAM path, and the power and IR drop of the SRAMs,
  rest on typical-only SRAM views and are estimates.
- Two compare points of the RTL equivalence (`u_energy.im_high_square[15]`
  and `re_high_square[15]`) rest on 20,000 random cycles, not on a proof.
- Detailed routing takes 2 h 22 min at 12 threads and 27 GB. A detailed
  route over the routed database has not converged on this block, so the
  ECO's repairs that need new wiring (`ECO_REROUTE=1`) are off and
  unproven.
- The flow repairs hold under the `func` constraints only. Shift hold is
  repaired there too, since the SI hold checks stay timed with
  `scan_en` at 0 (about 2,900 of the hold buffers end at SI pins); a
  repair under the `shift` constraints in the same session stopped on an
  assertion (`runs/layout-run14.rst`, section 2.4).
- The ECO's Vt swaps are greedy, one endpoint at a time. The project
  checks' own scripts (`scripts/port_arrivals.tcl`,
  `scripts/power_estimate.tcl`) still load the libraries in their own
  copies of the loop that the flow stages share in `flow/common.tcl`.
- Synthesis maps to LVT, RVT and SLVT (65% RVT), not the plan's LVT
  default; an LVT-only trial missed by 78 ps (`runs/vt-mix.rst`).
- Size: about 68,000 placed cells and 9,668 flops against a plan of about
  52,000 cells and 7,700 flops.

## Targets and measured results

Every figure comes from run 14 (`runs/layout-run14.rst`), the one `make
signoff` from a clean clone of commit 687ecdc; `signoff` means its
recorded sign-off run (`runs/signoff-run14.txt`). All timing rests on the
typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Source |
|--------|-------|----------|--------|
| Setup, SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +1.4 ps, both modes | run 14, signoff |
| Hold at SS and FF | 8 ps uncertainty | +2.1 ps (FF) | run 14, signoff |
| Slew, capacitance at SS | 0.32 ns, Liberty | no pin over | run 14, signoff |
| Clock slew at TT | 60 ps | 37.09 ps at worst, 9,668 clock pins | run 14, signoff |
| Port-register clock arrivals | within 30 ps of the mean | 20.9 ps at worst | run 14, `check_port_arrivals.py` |
| NAV update to grant drop | at most 6 cycles | 3 cycles | run 14, signoff bench |
| Throughput | at least 320 Msps | 333.3 Msps | run 14, signoff bench |
| Outline | frozen 188.325 x 125.550 um | equal (die 23,644 um2, goal met) | run 14, signoff and `check_floorplan.py` |
| Routing | signals M2 to M7 over M1 pins, power to M9 | no violation after 7 iterations, 387,694 um | run 14 |
| Global route overflow | none | none | run 14 |
| Static IR drop | 3% a rail | 2.547% | run 14, signoff |
| SLVT share | at most 25% of cells | 8.34% of 68,048 cells | run 14, `check_vt_share.py` |
| Clock gating | at least 90% of flops | 97.29% of 9,668 | run 14, `check_clock_gating.py` |
| Scan chains | at most 500 flops, one clock each | 24 chains, at most 405 flops, each shifts without error | run 14, `scan_shift_sim.py` |
| Control outputs after reset | never unknown | none unknown in 40,317 core_clk cycles (Icarus, four-state) | run 14, `four_state_sim.py` |
| Idle power, TT | at most 15% of full load | 12.0% (3.072 of 25.516 mW) | run 14, `power_estimate.py` |
| 4 of 16 channels, TT | at most 70% of full load | 64.5% (16.455 mW) | run 14, `power_estimate.py` |

The power figures are standard-cell power at TT from the final netlist and
the bench's activity. The SRAMs add about 12.5 mW on the specification's
assumption (1.5 mW for each 1R1W macro, 2.0 mW for each 256x64), an
estimate.

## Repository

| Path | Contents |
|------|----------|
| `doc/` | specification, interface, design review (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model, case generator, coefficient generator, Murphi models of the NAV record protocol |
| `tests/cases/` | bench cases, generated by `python3 model/lbt_model.py` |
| `tb/` | self-checking top-level bench, simulation models of the macros and the clock-gate cell |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis script and the block's own Tcl stages |
| `scripts/` | project checks that the sign-off command does not make, and the power estimate |
| `eco/eco1/` | ECO 1's patches of the specification, interface, RTL, model, cases, design file and bench, applied in that order to a copy in the build folder |
| `signoff/` | sign-off configurations of the base and of ECO 1, locked limits, pending items |
| `runs/` | table of runs and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog and Python 3. `.ci/run` installs
Icarus Verilog, Verilator and g++ from Debian's packages where they are
missing, and fails where a tool that no package gives is missing. `make
model` also needs Debian's `rumur`, which it installs.

## Commands

| Command | What it does |
|---------|--------------|
| `make ci` | the test command: signoff lock, design, bench, mutants and coverage; every project check on its bad input; the flow through placement with `signoff run --early` and the floorplan check |
| `make checks-bad` | runs each project check on a bad input of its own and fails unless the check fails on it (in CI) |
| `make cases` | regenerates the coefficient package and every bench case (CI checks that they are current) |
| `make bench` | signoff lock, design and bench |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | every stage to the finished GDS before the ECO: synthesis to detailed route, fill, GDS and picture |
| `make final` | every stage to the final base GDS: clock tree, global route, detailed route, finishing, the timing ECO and final finishing; `ECO_REROUTE=1` adds the timing ECO's repairs that need new wiring |
| `make eco1` | ECO 1 on the final base layout: the patched copy in `build/eco1/src` (patches of `eco/eco1` in order, cases regenerated and compared), synthesis of the patched RTL, the change from spare cells (`flow/eco1.tcl`) and the route of its nets alone (`flow/eco1_route.tcl`), then finishing |
| `make views` | hand-off views from ECO 1's final database (`make views-base` for the base layout's): GDS, abstract LEF, netlist, SPEF and Liberty models at SS and FF, and the SDC of each mode standing alone. The SDC files, abstract and models are read back, and the models' arcs compared with the block's (`build/eco1/views/views_check.rpt`, 5 ps tolerance) |
| `make picture` | copies the finishing stage's picture of the final GDS to `doc/images` |
| `make checks CHECK_ODB=...` | floorplan and outline, SLVT share, clock gating, scan shift through every chain and the four-state run, on a database |
| `make arrivals` | port-register clock arrivals at SS and FF, by default on the ECO's database and extraction (`ARRIVAL_ODB`, `ARRIVAL_SPEF`) |
| `make power CHECK_ODB=...` | standard-cell power at TT in the three load cases, from a database's netlist |
| `make signoff` | `make final`, the whole sign-off run on the base layout and every project check on it, then `make signoff-eco1`: ECO 1 and its own sign-off run (`signoff/bromyard_lbt_eco1.toml`) with every project check on its database; one command from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for both) |
| `make model` | model-checks the NAV record protocol (outside CI) |

`signoff run signoff/bromyard_lbt.toml -j 8 --record` renews
`runs/signoff.csv` after a change that moves the main figures; CI cannot
record.

CI runs `bash .ci/run`, which checks that the generated cases are current
and then runs the three parts of `make ci` (`ci-function`, `checks-bad`,
`ci-flow`) as steps of their own.
