# Bromyard-LBT

Bromyard-LBT is the listen-before-talk sensor of a 6 GHz NR-U small-cell SoC.
It splits a 320 MHz span into 16 channels of 20 MHz with a polyphase filter
bank and a 16-point FFT, measures energy over 9 µs slots, correlates for the
legacy Wi-Fi training fields, keeps NAV records from the co-located Wi-Fi
receiver, and runs 16 Category-4 backoff engines that grant channels to the
MAC slot scheduler. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with seven SRAMs.

![Routed layout of run 12: SRAM row along the south edge, logic above, power grid to M9](doc/images/bromyard_lbt_routed.png)

The picture is the finished layout of run 12 (`runs/layout-run12.rst`),
drawn by the finishing stage from its GDS with KLayout: the seven SRAMs in
one row along the south edge, the standard cells above, signal routing on
M2 to M7 and the power grid to M9.

## Status

The block is **not signed off**. The whole design is this one flat block,
so its timing is flat timing: no other level exists.

The RTL was frozen at commit 16ec400 and changed twice since, each with a
reason from a report (specification, section 12): unit clock gates for
idle power, and kept prefix-adder nodes for the accumulator setup path.
Run 12 (`runs/layout-run12.rst`) built that RTL from an empty build folder
and routed it clean: SS setup -0.9 ps and FF hold -0.0 ps after
extraction, against -15.4 ps and +1.9 ps in run 10. Its floorplan stage
still derived the outline from the netlist, so its die is 189.135 x
126.090 um, not the frozen 188.325 x 125.550 um; the stage now sets the
frozen outline (commit d573ced), and that layout has been taken through
global route but not yet routed. The ECO stage was not run on run 12, so
the final layout is its finished layout, copied to `final/` by hand.

The whole `signoff run` recorded in `runs/signoff.csv` is still run 10's
(RTL 16ec400, SIGNOFF OPEN, `runs/signoff-run10.txt`). A sign-off run on
run 12 was made without `--record` (`runs/signoff-run12.txt`): 25 checks
passed, among them equivalence, gate simulation, bench, mutants, DRC,
LVS, IR drop and routing; slack, electrical and clock slew failed by small
margins, and the record check compares with run 10. `signoff/pending`
lists the open items of run 12.

Closed:
- Specification, interface and design review (`doc/`), with the Python
  reference model and Murphi models of the NAV record protocol; the review
  of the unit clock gates (cases G1 to G5).
- RTL of every unit, with all seven SRAMs, TAPS = 3.
- Self-checking bench, 12 runs; signoff `bench`, `mutants` and `coverage`
  in CI. The `core_reset` run also resets the core with the unit clocks
  stopped.
- Layout from a clean build folder to the finished GDS (`make finish`):
  synthesis with inferred clock gates, floorplan, power grid, placement
  with scan chains stitched by location, clock tree with the SRAM clocks
  on the register tree and `axi_clk` balanced to `core_clk`, global route
  without overflow, detailed route without violations, fill and GDS.
- Project checks for the targets that sign-off does not measure, each seen
  to fail on a bad input of its own (`make checks-bad`, in CI).

Open:
- Run 12 misses SS setup by 0.9 ps and FF hold by under 0.05 ps after
  extraction; the ECO stage, which would repair them, was not run on it.
- The ECO stage has not yet completed on a routed database. On run 10's it
  was reworked four times (`runs/layout-run10.rst`, sections 10 and 11):
  it now swaps Vt first, which needs no new wiring, repairs on placement
  estimates under the extraction, and reroutes a net whose pin the router
  finds without an access point (DRT-1231). Its last trial reached
  routing with setup at -13.5 ps and was stopped. So `make final`, and
  with it `make signoff` from a clean checkout, is unproven past the ECO.
- Run 12's outline differs from the frozen one (see above).
- Synthesis maps to LVT, RVT and SLVT (69% RVT), not the plan's LVT
  default; an LVT-only trial missed by 78 ps (`runs/vt-mix.rst`).
- Size: about 67,000 placed cells and 9,668 flops against a plan of about
  52,000 cells and 7,700 flops.

Weaknesses known and not yet addressed:
- Detailed routing takes 2 h 46 min at 14 threads and 28 GB, so `make
  signoff` from a clean checkout takes well over 3.5 hours.
- The clock-tree, routing and ECO stages each load the libraries and
  define the slack table in their own copy of the same code.
- The flow repairs hold in the `func` constraints only; shift-mode hold
  is judged by the sign-off run alone.
- Two compare points of the RTL equivalence (`u_energy.im_high_square[15]`
  and `re_high_square[15]`) rest on 20,000 random cycles, not on a proof.
- The timing of every SRAM path rests on typical-only SRAM views.

## Targets and measured results

Every figure names its run (`runs/README.rst`). Run 12 was built from
commit 482a9d0 (RTL and scripts up to detailed route); its project checks
ran on its finished layout from the checkout of commit 48bef20, by the
scripts directly (`runs/layout-run12.rst`). All timing rests on the
typical-only SRAM views, so it is an estimate.

The table gives each target against the run 12 figure; `signoff` means
the sign-off run on run 12 (`runs/signoff-run12.txt`).

| Target | Limit | Measured | Source |
|--------|-------|----------|--------|
| Setup, SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | -0.9 ps on 2 of 20,159 endpoints (-1.7 ps in all), missed | run 12, signoff |
| Hold at SS and FF | 8 ps uncertainty | -0.05 ps on 1 endpoint at FF, missed | run 12, signoff |
| Slew at SS | 0.32 ns | 1 pin over, 0.338 ns, missed | run 12, signoff |
| Clock slew at TT | 60 ps | 6 of 9,668 clock pins over, worst 72.3 ps, missed | run 12, signoff |
| Port-register clock arrivals | within 30 ps of the mean | core_clk 16.1 ps at SS, 15.0 at FF; axi_clk 7.5 and 9.1 (routed, extracted) | run 12, `check_port_arrivals.py` |
| NAV update to grant drop | at most 6 cycles | 3 cycles | run 12, signoff bench |
| Throughput | at least 320 Msps | 333.3 Msps | run 12, signoff bench |
| Outline | frozen 188.325 x 125.550 um | 189.135 x 126.090 um, missed (the floorplan stage now sets the frozen outline: 54.41% on this netlist) | run 12, `check_floorplan.py` |
| Routing | signals M2 to M7 over M1 pins, power to M9 | no violation after 7 iterations, 386,995 um | run 12 |
| Global route overflow | none | none | run 12 |
| SLVT share | at most 25% of cells | 8.33% of 67,662 cells | run 12, `check_vt_share.py` |
| Clock gating | at least 90% of flops | 97.29% of 9,668 | run 12, `check_clock_gating.py` |
| Scan chains | at most 500 flops, one clock each | 24 chains, at most 405 flops, each shifts without error | run 12, `scan_shift_sim.py` |
| Control outputs after reset | never unknown | none unknown in 40,317 core_clk cycles (Icarus, four-state) | run 12, `four_state_sim.py` |
| Idle power, TT | at most 15% of full load | 11.4% (2.878 of 25.297 mW) | run 12, `make power` |
| 4 of 16 channels, TT | at most 70% of full load | 63.7% (16.104 mW) | run 12, `make power` |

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
