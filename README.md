# Bromyard-LBT

Bromyard-LBT is the listen-before-talk sensor of a 6 GHz NR-U small-cell SoC.
It splits a 320 MHz span into 16 channels of 20 MHz with a polyphase filter
bank and a 16-point FFT, measures energy over 9 µs slots, correlates for the
legacy Wi-Fi training fields, keeps NAV records from the co-located Wi-Fi
receiver, and runs 16 Category-4 backoff engines that grant channels to the
MAC slot scheduler. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with seven SRAMs.

![Placed layout: SRAM row along the south edge, logic above, power grid to M9](doc/images/bromyard_lbt_placed.png)

The picture shows the placed trial design of run 7 (commit 16ec400), drawn
from its DEF by `scripts/layout_picture.py`: the seven SRAMs in one row
along the south edge, the standard-cell area above, and the power grid up
to M9. It is not routed yet.

## Status

The block is **not signed off**. The RTL is frozen (specification, section
12) and the outline fixed. The flow runs from a clean checkout through
synthesis, placement, the clock tree, global and detailed routing, fill,
GDS and a scripted ECO stage (`flow/layout.mk`). The whole design is this
one flat block, so its timing is flat timing: no other level exists.

Closed:
- Specification, interface and design review (`doc/`), with the Python
  reference model and Murphi models of the NAV record protocol.
- RTL of every unit, with all seven SRAMs, TAPS = 3; frozen at the RTL of
  commit 16ec400.
- Outline: die 188.325 x 125.550 um (23,644.2 um2), core 183.978 x 121.230
  um (22,303.7 um2), fixed at the freeze.
- Self-checking bench: signoff `bench` 16 of 16; `mutants` and `coverage`
  in CI.
- Constraints for `func` and `shift`; synthesis, floorplan, power grid,
  placement with a buffered `scan_en`, clock tree with balanced `axi_clk`
  and SRAM clocks on the register tree, global routing without overflow.
- Project checks for the targets that sign-off does not measure
  (`make checks`, `make arrivals`, `make power`), each seen to fail on a
  bad input of its own (`make checks-bad`, in CI).

Open (each with its figure in `signoff/pending`):
- The rebuild of this commit from a clean build folder (run 9 in
  `runs/README.rst`) was still in detailed routing when this README was
  written; its routed figures, the ECO and the sign-off run on its GDS
  follow in a later commit.
- Idle power at TT is 19.2% of full load on the finished netlist of run 8,
  against a 15% target (`runs/layout-route.rst`, section 5).
- Synthesis maps to LVT, RVT and SLVT (69% RVT), not the plan's LVT
  default; an LVT-only trial missed by 78 ps (`runs/vt-mix.rst`).
- Size: about 66,000 placed cells and 9,668 flops against a plan of about
  52,000 cells and 7,700 flops, so the outline is 188.3 x 125.6 um rather
  than the planned 172 x 115 um.

## Targets and measured results

Every figure names its run (`runs/README.rst`). Run 8 is the first routed
layout (`runs/layout-route.rst`); its databases were lost with the machine
that held them, and its figures were read off its reports. Run 9 is the
rebuild of the committed scripts from a clean build folder. All timing
rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Source |
|--------|-------|----------|--------|
| Setup, SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | -7.8 ps (TNS -28.5 ps), routed and extracted, before ECO; sign-off read the same | run 8 |
| Hold at SS and FF | 8 ps uncertainty | +3.4 ps at SS, +1.7 ps at FF, routed and extracted | run 8 |
| Port-register clock arrivals | within 30 ps of the mean | core_clk 17.8 ps at SS, 14.3 at FF; axi_clk 11.3 and 8.3 (after the tree, placement parasitics) | run 9, `build/flow/cts/timing.rpt` |
| East ports | 650 ps in and out | slack +268 ps in, +166 ps out at placement | run 7 |
| West and north ports | 450, 500, 900 ps | slack +468 (DFE), +416 (NAV), +834 (AXI out), +1013 (AXI in) ps at placement | run 7 |
| NAV update to grant drop | at most 6 cycles | 3 cycles | bench, 0ba3eea |
| Throughput | at least 320 Msps | 333.3 Msps | bench, 0ba3eea |
| Outline | 3:2 at 54% | 188.325 x 125.550 um die, 53.97% | run 7, fixed at freeze |
| Routing | signals M1 to M7, power M8 and M9 | detailed route with no violation | run 8 |
| Global route overflow | none | none; 494,578 um | run 9 |
| SLVT share | at most 25% of cells | 7.72% of 65,699 cells | run 8, `make checks` |
| Clock gating | at least 90% of flops | 94.00% | run 8, `make checks` |
| Idle power, TT | at most 15% of full load | 19.2% (4.748 of 24.747 mW), missed | run 8, `make power` |
| 4 of 16 channels, TT | at most 70% of full load | 62.3% (15.419 mW) | run 8, `make power` |
| Scan chains | at most 500 flops | 24 chains, at most 405 flops, each shifts without error | run 8, `make checks` |
| Control outputs after reset | never unknown | none unknown (Icarus, four-state) | run 8, `make checks` |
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
| `scripts/` | project checks that the sign-off command does not make |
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
| `make final` | every stage to the final GDS: clock tree, global route, detailed route, finishing, ECO and final finishing |
| `make checks CHECK_ODB=...` | floorplan and outline, SLVT share, clock gating, scan shift through every chain and the four-state run, on a database |
| `make arrivals` | port-register clock arrivals at SS and FF on the ECO's database and extraction |
| `make power CHECK_ODB=...` | standard-cell power at TT in the three load cases, from a database's netlist |
| `make signoff` | `make final`, the whole sign-off run on the final layout, then every project check on it; one command from a clean checkout |
| `make model` | model-checks the NAV record protocol (outside CI) |

CI runs `bash .ci/run`, which checks that the generated cases are current
and then runs the three parts of `make ci` (`ci-function`, `checks-bad`,
`ci-flow`) as steps of their own.
