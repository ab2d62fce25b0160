# Bromyard-LBT

Bromyard-LBT is the listen-before-talk sensor of a 6 GHz NR-U small-cell SoC.
It splits a 320 MHz span into 16 channels of 20 MHz with a polyphase filter
bank and a 16-point FFT, measures energy over 9 µs slots, correlates for the
legacy Wi-Fi training fields, keeps NAV records from the co-located Wi-Fi
receiver, and runs 16 Category-4 backoff engines that grant channels to the
MAC slot scheduler. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with seven SRAMs.

![Final layout of run 13: SRAM row along the south edge, logic above, power grid to M9](doc/images/bromyard_lbt_routed.png)

The picture is the final layout of run 13 (`runs/layout-run13.rst`),
drawn by the final finishing stage from its GDS with KLayout: the seven
SRAMs in one row along the south edge, the standard cells above, signal
routing on M2 to M7 and the power grid to M9.

## Status

The block is **not signed off**: the recorded sign-off run is SIGNOFF
OPEN, with one check open. The whole design is this one flat block, so
its timing is flat timing: no other level exists.

The RTL was frozen at commit 16ec400 with the outline of the
specification (die 188.325 x 125.550 um, core 183.978 x 121.230 um), and
changed twice since, each with a reason from a report (specification,
section 12): unit clock gates for idle power, and kept prefix-adder nodes
for the accumulator setup path. Run 13 (`runs/layout-run13.rst`) took that
RTL's netlist through every stage at the frozen outline: detailed route
clean, then the ECO stage on the routed database, which made five Vt
swaps and kept the routing, and the final finishing stage.

The whole `signoff run` on run 13's final layout is recorded in
`runs/signoff.csv` (`runs/signoff-run13.txt`, from commit 595cbd2):
SIGNOFF OPEN, 27 checks passed, among them slack in both modes at every
corner (setup +5.8 ps, hold +4.6 ps), electrical, equivalence, gate
simulation, bench, mutants, coverage, DRC, LVS, IR drop and routing. Open:
`clocks`, the clock slew at TT (6 of 9,668 clock pins over 60 ps, worst
106.25 ps), listed in `signoff/pending` with the project check that it
also fails (port-register arrivals).

Closed:
- Specification, interface and design review (`doc/`), with the Python
  reference model and Murphi models of the NAV record protocol; the review
  of the unit clock gates (cases G1 to G5).
- RTL of every unit, with all seven SRAMs, TAPS = 3.
- Self-checking bench, 12 runs; signoff `bench`, `mutants` and `coverage`
  in CI. The `core_reset` run also resets the core with the unit clocks
  stopped.
- Layout stages to the final GDS (`make final`): synthesis with inferred
  clock gates, floorplan at the frozen outline, power grid, placement with
  scan chains stitched by location, clock tree with the SRAM clocks on the
  register tree and `axi_clk` balanced to `core_clk`, global route without
  overflow, detailed route without violations, fill and GDS, the ECO stage
  on the routed database and the final finishing stage. Run 12 ran
  synthesis to finishing from an empty build folder; run 13 ran the
  floorplan to the final GDS on run 12's netlist, as its record lists.
  `make final` has not yet run from an empty build folder in one go.
- The ECO stage repairs setup, hold and slew by Vt swaps, which keep every
  footprint, and checks that every signal net kept its wire. On run 12's
  routed database it closed setup, hold and slew too (sign-off run
  `runs/signoff-run12-eco.txt`, not recorded).
- Project checks for the targets that sign-off does not measure, each seen
  to fail on a bad input of its own (`make checks-bad`, in CI); all met on
  run 13 but the port-register arrivals.

Open:
- Clock slew at TT, and with it one port register's arrival at FF (31.9
  ps from the mean against 30): a few flops beside the lag-16 SRAMs sit at
  the far end of two register-tree leaf nets about 100 um long. The fix is
  a leaf buffer beside them, which needs new wiring. The ECO stage makes
  it with `ECO_REROUTE=1`, but on run 13's routed database its detailed
  route did not converge (2,321 violations after the first iteration,
  2,246 late in the second) and was stopped; the router's second pass over
  the unchanged routed layout gave nearly as many violations, so the cause is the
  router's rerouting, not the changes (`runs/layout-run13.rst`, section
  6). The clock-tree stage does not yet check slew at TT, which is where
  the repair belongs.
- Synthesis maps to LVT, RVT and SLVT (65% RVT), not the plan's LVT
  default; an LVT-only trial missed by 78 ps (`runs/vt-mix.rst`).
- Size: about 67,900 placed cells and 9,668 flops against a plan of about
  52,000 cells and 7,700 flops.

Weaknesses known and not yet addressed:
- Detailed routing takes 2 h 43 min at 12 threads and 27 GB, so `make
  signoff` from a clean checkout takes about 3.5 hours. A detailed route
  over the routed database costs most of a full one and has not converged
  on this block, which is why the ECO's repairs that need new wiring are
  off by default and unproven.
- The clock-tree, routing and ECO stages each load the libraries and
  define the slack table in their own copy of the same code; the ECO
  stage's rerouting part repeats the global-route stage's layer
  adjustments.
- The ECO's Vt swaps are greedy, one endpoint at a time, and judge the
  other corner by its worst and total slack only.
- The flow repairs hold in the `func` constraints only; shift-mode hold
  is judged by the sign-off run alone.
- Two compare points of the RTL equivalence (`u_energy.im_high_square[15]`
  and `re_high_square[15]`) rest on 20,000 random cycles, not on a proof.
- The timing of every SRAM path rests on typical-only SRAM views.
- Run 13's netlist was synthesized in run 12's build folder and copied;
  its stamp equals the current one, but run 13 itself did not run
  synthesis.

## Targets and measured results

Every figure names its run (`runs/README.rst`). Run 13 ran the scripts of
commit d573ced up to finishing and the ECO stage of commit 26a0667 (its
stage table is in `runs/layout-run13.rst`); its sign-off run and project
checks ran at commit 595cbd2, the checks by the scripts directly. All
timing rests on the typical-only SRAM views, so it is an estimate.

The table gives each target against the run 13 figure; `signoff` means
the recorded sign-off run on run 13 (`runs/signoff-run13.txt`).

| Target | Limit | Measured | Source |
|--------|-------|----------|--------|
| Setup, SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +5.8 ps, both modes | run 13, signoff |
| Hold at SS and FF | 8 ps uncertainty | +4.6 ps (FF) | run 13, signoff |
| Slew, capacitance at SS | 0.32 ns, Liberty | no pin over | run 13, signoff |
| Clock slew at TT | 60 ps | 6 of 9,668 clock pins over, worst 106.25 ps, missed | run 13, signoff |
| Port-register clock arrivals | within 30 ps of the mean | core_clk 24.7 ps at SS, 31.9 at FF, missed; axi_clk 6.6 and 8.6 | run 13, `check_port_arrivals.py` |
| NAV update to grant drop | at most 6 cycles | 3 cycles | run 13, signoff bench |
| Throughput | at least 320 Msps | 333.3 Msps | run 13, signoff bench |
| Outline | frozen 188.325 x 125.550 um | equal, 54.41% at the floorplan | run 13, `check_floorplan.py` |
| Routing | signals M2 to M7 over M1 pins, power to M9 | no violation after 7 iterations, 386,686 um | run 13 |
| Global route overflow | none | none | run 13 |
| SLVT share | at most 25% of cells | 8.32% of 67,894 cells | run 13, `check_vt_share.py` |
| Clock gating | at least 90% of flops | 97.29% of 9,668 | run 13, `check_clock_gating.py` |
| Scan chains | at most 500 flops, one clock each | 24 chains, at most 405 flops, each shifts without error | run 13, `scan_shift_sim.py` |
| Control outputs after reset | never unknown | none unknown in 40,317 core_clk cycles (Icarus, four-state) | run 13, `four_state_sim.py` |
| Idle power, TT | at most 15% of full load | 11.9% (3.024 of 25.434 mW) | run 13, `power_estimate.py` |
| 4 of 16 channels, TT | at most 70% of full load | 64.5% (16.393 mW) | run 13, `power_estimate.py` |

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog and Python 3 with NumPy. `make model`
also needs Debian's `rumur`, which it installs.

## Commands

| Command | What it does |
|---------|--------------|
| `make ci` | the test command: signoff lock, design, bench, mutants and coverage; every project check on its bad input; the flow through placement with `signoff run --early` and the floorplan check |
| `make checks-bad` | runs each project check on a bad input of its own and fails unless the check fails on it (in CI) |
| `make cases` | regenerates the coefficient package and every bench case (CI checks that they are current) |
| `make bench` | signoff lock, design and bench |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | every stage to the finished GDS before the ECO: synthesis to detailed route, fill, GDS and picture |
| `make final` | every stage to the final GDS: clock tree, global route, detailed route, finishing, ECO and final finishing; `ECO_REROUTE=1` adds the ECO's repairs that need new wiring |
| `make views` | hand-off views from the final database: GDS, abstract LEF, netlist, SPEF and Liberty models at SS and FF, and the SDC of each mode standing alone. The SDC files, abstract and models are read back, and the models' arcs compared with the block's (`build/flow/views/views_check.rpt`, 5 ps tolerance) |
| `make picture` | copies the finishing stage's picture of the final GDS to `doc/images` |
| `make checks CHECK_ODB=...` | floorplan and outline, SLVT share, clock gating, scan shift through every chain and the four-state run, on a database |
| `make arrivals` | port-register clock arrivals at SS and FF, by default on the ECO's database and extraction (`ARRIVAL_ODB`, `ARRIVAL_SPEF`) |
| `make power CHECK_ODB=...` | standard-cell power at TT in the three load cases, from a database's netlist |
| `make signoff` | `make final`, the whole sign-off run on the final layout, then every project check on it; one command from a clean checkout |
| `make model` | model-checks the NAV record protocol (outside CI) |

`signoff run signoff/bromyard_lbt.toml -j 8 --record` renews
`runs/signoff.csv` after a change that moves the main figures; CI cannot
record.

CI runs `bash .ci/run`, which checks that the generated cases are current
and then runs the three parts of `make ci` (`ci-function`, `checks-bad`,
`ci-flow`) as steps of their own.
