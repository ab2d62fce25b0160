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

The block is **not signed off**. The RTL is complete at full size and passes
its bench, the flow runs through placement and the clock tree, global
routing has no overflow, and detailed routing, GDS and the full sign-off run
are still open. The RTL is not frozen.

Closed:
- Specification, interface and design review (`doc/`), with the Python
  reference model and Murphi models of the NAV record protocol.
- RTL of every unit, with all seven SRAMs, TAPS = 3.
- Self-checking bench: 12 runs pass on the RTL; signoff `bench` 16 of 16,
  `mutants` 28 of 30 and 18 of 20 (CI run of commit 0ba3eea).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid,
  placement and clock tree, `signoff run --early` passing on the placed
  database.
- Coverage in CI: 98.95% of lines and 99.17% of branches.
- First power estimate at TT from the placed netlist: both ratios met.

Open:
- Setup at placement is 11.0 ps short (run 7), within the 50 ps allowed
  before the clock tree; timing repair is not run yet.
- Synthesis maps to LVT, RVT and SLVT (69% RVT), not the plan's LVT
  default; an LVT-only trial missed by 78 ps (`runs/vt-mix.rst`).
- Detailed routing (the first pass after the clock-tree trial left 21,753
  violations, and the run had not converged at this commit), GDS, the scripted ECO,
  hand-off views, the full `signoff run`, IR drop, DRC and LVS. The stages
  are in `flow/layout.mk`; the clock-tree stage has run, with SS setup
  -13.7 ps left to the repair after global routing.
- Gate simulation in sign-off and RTL freeze.
- Size: 57,408 placed cells and 9,668 flops against a plan of about 52,000
  cells and 7,700 flops, so the outline is 188.3 x 125.6 um rather than the
  planned 172 x 115 um.

## Targets and measured results

Every figure names its run. Bench figures come from the CI run of commit
0ba3eea; layout figures from run 7 in `runs/README.rst` (commit 16ec400),
placed with ideal clocks, and rest on the typical-only SRAM views, so they
are estimates. The power figures come from run 5 (74706ef).

| Target | Limit | Measured | Source |
|--------|-------|----------|--------|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | WNS -11.0 ps, TNS -0.12 ns at placement | run 7 |
| Hold at SS and FF | 8 ps uncertainty | +12.1 ps at SS, +9.1 ps at FF after the clock tree, placement parasitics | clock-tree trial, `runs/layout-cts.rst` |
| Port-register clock arrivals | within 30 ps of the mean | 17.8 ps at SS, 14.3 ps at FF | clock-tree trial, `runs/layout-cts.rst` |
| East ports | 650 ps in and out | slack +268 ps in, +166 ps out at placement | run 7 |
| West and north ports | 450, 500, 900 ps | slack +468 (DFE), +416 (NAV), +834 (AXI out), +1013 (AXI in) ps | run 7 |
| NAV update to grant drop | at most 6 cycles | 3 cycles | bench, 0ba3eea |
| Throughput | at least 320 Msps | 333.3 Msps | bench, 0ba3eea |
| Outline | 3:2 at 54% | 188.325 x 125.550 um die, 53.97% | run 7 |
| SRAMs | south edge | one row, data-flow order, checked | run 7, `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow; not routed | |
| Static IR drop | at most 3% per rail | not measured | |
| SLVT share | at most 25% of cells | 7.75% | run 7 |
| Clock gating | at least 90% of flops | 94.0% (9,088 of 9,668 flops) | run 7 |
| Idle power, TT | at most 15% of full load | 8.7% (13.6% with the root clock nets) | `runs/power-trial.rst`, run 5 |
| 4 of 16 channels, TT | at most 70% of full load | 62.8% (64.8% with the root clock nets) | `runs/power-trial.rst`, run 5 |
| Scan chains | at most 500 flops | 24 chains, at most 405 flops, each shifts without error | run 7, `make checks` |
| Control outputs after reset | never unknown | none unknown in 40,317 core and 20,157 AXI cycles (Icarus) | `make checks`, a12adc2 |
| Cells | 104,000 ceiling (plan 52,000) | 57,408 placed | run 7 |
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
| `make ci` | the test command: signoff lock, design, bench and mutants, then the flow through placement with `signoff run --early` and the floorplan check |
| `make cases` | regenerates the coefficient package and every bench case |
| `make bench` | signoff lock, design and bench |
| `make place` | synthesis, floorplan, power grid and placement |
| `make model` | model-checks the NAV record protocol (outside CI) |
| `make signoff` | every stage to GDS and the full sign-off run (the stages after placement are not in the repository yet) |

CI runs `bash .ci/run`, which calls `make ci`.
