# Bromyard-LBT

Bromyard-LBT is the listen-before-talk sensor of a 6 GHz NR-U small-cell SoC.
It splits a 320 MHz span into 16 channels of 20 MHz with a polyphase filter
bank and a 16-point FFT, measures energy over 9 µs slots, correlates for the
legacy Wi-Fi training fields, keeps NAV records from the co-located Wi-Fi
receiver, and runs 16 Category-4 backoff engines that grant channels to the
MAC slot scheduler. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with seven SRAMs.

![Routed layout of run 10: SRAM row along the south edge, logic above, power grid to M9](doc/images/bromyard_lbt_routed.png)

The picture is the finished layout of run 10 (`runs/layout-run10.rst`),
drawn by the finishing stage from the final GDS with KLayout: the seven
SRAMs in one row along the south edge, the standard cells above, signal
routing on M2 to M7 and the power grid to M9.

## Status

The block is **not signed off**. The whole `signoff run` was made on the
routed GDS of run 10 and recorded in `runs/signoff.csv`; its verdict is
SIGNOFF OPEN, with two misses listed in `signoff/pending`: SS setup at
-15.4 ps and 16 slew pins at SS. The scripted ECO stage that is to repair
them fails on the routed database (see Open). The whole design is this one
flat block, so its timing is flat timing: no other level exists.

The RTL is frozen at the RTL of commit 16ec400 (specification, section
12) and the outline is fixed.

Closed:
- Specification, interface and design review (`doc/`), with the Python
  reference model and Murphi models of the NAV record protocol.
- RTL of every unit, with all seven SRAMs, TAPS = 3; frozen.
- Outline: die 188.325 x 125.550 um (23,644.2 um2), core 183.978 x 121.230
  um (22,303.7 um2), held by the floorplan check.
- Self-checking bench: signoff `bench` 16 of 16; `mutants` and `coverage`
  in CI.
- Layout from a clean build folder to the finished GDS (`make finish`):
  synthesis, floorplan, power grid, placement with scan chains stitched by location
  and a buffered `scan_en`, clock tree with the SRAM clocks on the register
  tree and `axi_clk` balanced to `core_clk`, the constraints read again
  after the tree and repair at SS and FF, global route without overflow,
  detailed route with no violation, fill and GDS.
- The whole sign-off run on that GDS, in both modes at every corner,
  recorded (excerpt in `runs/signoff-run10.txt`). Every check passes but
  slack and electrical, and antenna is not applicable (the kit has no
  antenna rules): among them gate simulation, equivalence of the RTL and
  both netlists, structure, crossings, placement, macros, grid, routing,
  power, IR drop, DRC (on 50 of 247 windows), the LVS that traces metal
  and vias to the cells' pins, corners, parasitics, clocks and
  constraints.
- Project checks for the targets that sign-off does not measure, run on
  the final database of run 10 and each seen to fail on a bad input of its
  own (`make checks-bad`, in CI).

Open (the two sign-off misses and the idle power target stand in
`signoff/pending` with their figures):
- SS setup: -15.4 ps on 20 endpoints, every one from
  `u_energy.accumulator_operand[0]` to the 16 channel accumulators; the
  register drives all 16 channels. The ECO stage sizes only (buffering and
  cloning need global routes that a routed database read from disk does
  not hold), so the fix may need a copy of that register per channel
  group.
- Electrical: 16 clock-gate enable pins over the 0.32 ns slew limit at SS,
  worst 0.359 ns. The ECO stage's slew repair, written for this, has not
  been reached.
- The ECO stage (`flow/eco.tcl`) fails on the routed database of run 10:
  its sizing left setup unchanged over 11 passes, and it then stopped with
  RSZ-0074 on a net that global-route repair had buffered
  (`runs/layout-run10.rst`, section 10). So `make final`, and with it
  `make signoff` from a clean checkout, stops at the ECO stage; the
  recorded sign-off run was made on the finished layout, copied to
  `final/` by hand.
- Idle power at TT is 19.2% of full load against 15%: flops clocked in
  every cycle without toggling in `u_nav`, `u_backoff`, `u_classify` and
  `u_timebase` draw about half of the excess (`runs/layout-run10.rst`,
  section 6). The fix is an RTL change with that report as its reason.
- Synthesis maps to LVT, RVT and SLVT (69% RVT), not the plan's LVT
  default; an LVT-only trial missed by 78 ps (`runs/vt-mix.rst`).
- Size: about 66,000 placed cells and 9,668 flops against a plan of about
  52,000 cells and 7,700 flops, so the outline is 188.3 x 125.6 um rather
  than the planned 172 x 115 um.

Weaknesses known and not yet addressed:
- Detailed routing takes 2 h 50 min at 12 threads and 28 GB, so `make
  signoff` from a clean checkout would take well over 3.5 hours; most
  violations of its first passes lie on M2.
- The clock-tree, routing and ECO stages each load the libraries and
  define the slack table in their own copy of the same code.
- The flow repairs hold in the `func` constraints only; shift-mode hold
  is judged by the sign-off run alone (it passes).
- Two compare points of the RTL equivalence (`u_energy.im_high_square[15]`
  and `re_high_square[15]`) rest on 20,000 random cycles, not on a proof.
- The timing of every SRAM path rests on typical-only SRAM views.

## Targets and measured results

Every figure names its run (`runs/README.rst`). Run 10 is the rebuild of
the frozen RTL from a clean build folder on the scripts of commit 96d4bf7
(`runs/layout-run10.rst`); its sign-off run is the one recorded in
`runs/signoff.csv`, on the finished layout before the ECO stage, made
from the checkout of commit 6ae5ff6 with the pending list that commit
83c76e3 holds. The checks of `make checks`, `make arrivals` and `make
power` ran on that layout from the same checkout, except the floorplan
check, which ran with its wire decoder of commit ed64104. All
timing rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Source |
|--------|-------|----------|--------|
| Setup, SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | -15.4 ps on 20 of 20,145 endpoints (-0.155 ns in all), missed | run 10, sign-off |
| Hold at SS and FF | 8 ps uncertainty | +2.0 ps worst | run 10, sign-off |
| Port-register clock arrivals | within 30 ps of the mean | core_clk 17.8 ps at SS, 13.6 at FF; axi_clk 12.8 and 12.4 (routed, extracted) | run 10, `make arrivals` |
| NAV update to grant drop | at most 6 cycles | 3 cycles | run 10, sign-off bench |
| Throughput | at least 320 Msps | 333.3 Msps | run 10, sign-off bench |
| Outline | 3:2 at 54% | 188.325 x 125.550 um die, 53.97% at the floorplan | run 10, `make checks` |
| Routing | signals M2 to M7 over M1 pins, power to M9 | no violation after 7 iterations, 380,346 um | run 10 |
| Global route overflow | none | none | run 10 |
| Slew at SS | 0.32 ns | 16 clock-gate enable pins over, worst 0.359 ns, missed | run 10, sign-off |
| SLVT share | at most 25% of cells | 7.70% of 66,292 cells | run 10, `make checks` |
| Clock gating | at least 90% of flops | 94.00% of 9,668 | run 10, `make checks` |
| Scan chains | at most 500 flops, one clock each | 24 chains, at most 405 flops, each shifts without error | run 10, `make checks` |
| Control outputs after reset | never unknown | none unknown in 40,317 core_clk cycles (Icarus, four-state) | run 10, `make checks` |
| Idle power, TT | at most 15% of full load | 19.2% (4.750 of 24.750 mW), missed | run 10, `make power` |
| 4 of 16 channels, TT | at most 70% of full load | 62.3% (15.422 mW) | run 10, `make power` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | CI, 0ba3eea |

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
| `make final` | every stage to the final GDS: clock tree, global route, detailed route, finishing, ECO and final finishing |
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
