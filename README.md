# Bromyard-LBT

Bromyard-LBT is the listen-before-talk sensor of a 6 GHz NR-U small-cell SoC.
It splits a 320 MHz span into 16 channels of 20 MHz with a polyphase filter
bank and a 16-point FFT, measures energy over 9 µs slots, correlates for the
legacy Wi-Fi training fields, keeps NAV records from the co-located Wi-Fi
receiver, and runs 16 Category-4 backoff engines that grant channels to the
MAC slot scheduler. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with seven SRAMs.

![Final layout of release 1.1: SRAM row along the south edge, logic above, power grid to M9](doc/images/bromyard_lbt_routed.png)

The picture is ECO 1's signed-off layout (run 16, `runs/layout-run16.rst`)
on run 15's base layout, drawn by the finishing stage from its GDS with
KLayout: the seven SRAMs in one row along the south edge, the standard
cells above, signal routing on M2 to M7 and the power grid to M9.

## Status

**Release 1.1 is signed off on both layouts.** The base layout with spare
cells (run 15) and ECO 1 on it (run 16) each gave SIGNOFF PASS with every
project check met, and `signoff run --release` gave SIGNOFF PASS on each
(`runs/signoff-release-1.1.txt`): the base with 29 checks passed at commit
b3d1a2f, ECO 1 with 30 at commit 6a3148f, the lock check passed in both.
The two commits differ only in `signoff/pending`, which was then empty; it now holds run 17's slew miss and ECO 2's missing layout.
**Still open:** the two layouts come from separate make runs. The one
single-pass `make signoff` of release 1.1 so far, run 17 from a clean
clone of commit 35941d7 (`runs/layout-run17.rst`), rebuilt the base layout
in 4 h 26 min and its base sign-off failed one check: electrical, 20 pins
of one buffer tree up to 4.3 ps over the 0.32 ns slew limit at FF, after
a detailed route that did not repeat run 15's (27 other checks passed,
setup +2.89 ps, hold +1.43 ps), and every base project check passed. Its final base layout is drawn from its GDS in
`doc/images/bromyard_lbt_run17_base.png` by the finishing stage (`flow/finish.tcl`). Its
ECO 1 was built and routed clean in four rounds, and the frozen check with
the narrowed exception passed on it; its sign-off run had not ended when
these documents were written.

**ECO 2 is built in sources and stages but not laid out.** It repairs two
function bugs of release 1.1 and times `scan_en` (`eco/eco2`, below),
keeping ECO 1's layout as its start. Its patched bench passes (12 runs,
16 cases) and fails on release 1.1's RTL, its edit stages ran on run 17's
routed base and on a trial ECO 1, and sign-off's equivalence check passed
on that trial against the synthesized patched RTL. No ECO 2 layout has
been routed or signed off.

**Base layout with spare cells, run 15** (`runs/layout-run15.rst`). Sixty
groups of ten spare cells (NAND2, NOR2, AOI21, OAI21, XOR2, INV, two BUFx2,
a scan flop and a tie cell) stand on a 12 x 5 grid over the logic area
(specification, section 8.1). The layout was built by `make signoff
JOBS=8 SIGNOFF_FLAGS=--record` from a clean clone of commit 0cf5b36 to the
routed database in 4 h 0 min. Its first sign-off run failed electrical on
five pins at FF, which the timing ECO stage had read at SS only. With
that stage mended, `make signoff` at commit 6d7e43e went on in the same
build folder, found every stage up to detailed routing unchanged by its
content stamps, and redid the timing ECO, final finishing and the base
sign-off (`runs/signoff-run15.txt`, SIGNOFF PASS, 27 checks passed) with
its project checks.

**ECO 1, run 16** (`runs/layout-run16.rst`), metal revision 2, adds STATUS
bit 2 (a MAC request or NAV update offered while the core is clearing
after a reset, W1C) and sets the ID to 0x4C425402 (`eco/eco1`, patches of
the specification, interface, RTL, model, cases, design file and bench,
applied by make to a copy). `flow/eco1.tcl` builds it from 33 spares (30
gates, one buffer, two flops) on the final base database, and
`flow/eco1_route.tcl` routes only its 73 changed nets with every other net
held as fixed metal. The router misses corner and end-of-line spacing
against held wires (run 15's first ECO 1 layout failed routing on 61
markers and drc on 28 deck errors), so the stage now checks the changed
nets' area with the router's rule check after each round and mends the
markers by extending line ends or by routing the named nets again: 61, 13,
4 and 0 markers over four rounds. `make signoff-eco1` at b3d1a2f built it
on a copy of run 15's base stages, and its recorded sign-off run at
6a3148f (`runs/signoff-run16-eco1.txt`) gave SIGNOFF PASS with 29 checks
passed, only the 73 changed nets rerouted and no cell added or moved.

**ECO 2** (`eco/eco2`, on ECO 1) makes three changes. An AXI write now
takes effect one `axi_clk` edge after its handshake and only if both
valids were high at it, so a write that a master entering reset abandons
loads nothing, raises no BVALID and requests no core action; a read
returns data only if ARVALID was high at its handshake. The expiry scan
takes the edge after each NAV update's second read while it runs, so a
flood of updates can no longer starve it (specification 5.2 states the
queue's service by edge). The shift mode no longer holds `scan_en` by case
analysis and times it from its port with its 5 ns budget. `flow/eco2.tcl`
builds the logic from 15 spare gates and one spare flop,
`flow/eco2_shift.tcl` puts spare buffers ahead of every load of the
`scan_en` port net until its hold meets 15 ps at SS and FF, and the
changed nets are routed by the same checked rounds as ECO 1's. Its
sign-off configuration's frozen table excepts only the one flop that it
clocks, and ECO 1's now names its two flops.

Release 1.0 (commit 8ed95a0, run 14) is rebuilt by `git checkout 8ed95a0`
and `make signoff JOBS=8` in a clean checkout with an empty build folder.
One such rebuild on another machine gave SIGNOFF PASS with 29 checks passed
and every project check met in 3 h 56 min. Its figures equalled run 14's
at global route (+2.9 ps) and in every project check, but detailed routing
did not repeat exactly across machines at the same thread count: setup
+2.95 ps against +1.44, hold +1.99 ps against +2.11, clock slew at TT
36.22 ps against 37.09. A rebuild's routed figures can therefore move by a
few picoseconds of slack and about 1 ps of clock slew, and a rebuild is
judged by its own sign-off run, not by equality with the recorded one.

Closed:
- Specification, interface and design review (`doc/`), with the Python
  reference model and Murphi models of the NAV record protocol. The review
  table holds E1 to E6 for the spare cells and ECO 1, each covered on a
  signed-off layout.
- RTL of every unit, with all seven SRAMs, TAPS = 3, locked at release 1.0;
  ECO 1's function is in `eco/eco1`.
- Self-checking bench, 12 runs; signoff `bench`, `mutants` and `coverage`
  in CI. ECO 1's patched bench carries two new cases (`discard_set`,
  `discard_w1c`) after two short base runs, so it keeps twelve runs.
- Layout stages with spare cells to the final GDS, and ECO 1's stages on
  it, its route checked and mended in rounds.
- Hand-off views (`make views`) of ECO 1's signed-off layout, read back
  (16 model arcs agree with the block within 0.76 ps, run 16). The
  integration notes are in `doc/integration.rst`.
- Project checks for the targets that sign-off does not measure, each seen
  to fail on a bad input of its own (`make checks-bad`, in CI), the spare
  count among them. The ECO route's own check fails on every first route
  (61 markers in run 16) and passes only after the mends.

Open and known weaknesses:
- A single-pass `make signoff` that passes. Run 17 (one make from a clean
  clone of 35941d7) failed the base sign-off on slew (above); the timing
  ECO's slew repair can only swap Vt, and the placement-stage repair
  leaves that buffer tree within 2% of the limit (`runs/layout-run17.rst`,
  section 4).
- ECO 2's layout, its sign-off run and project checks, and the hand-off
  views and integration notes for it. `make signoff` now includes ECO 2,
  so no commit from here on has had its whole make run.
- The extracted margins stay thin: +1.08 ps setup at SS and +2.55 ps hold
  at FF on the base, +0.99 ps and +2.59 ps on ECO 1. The second
  global-route repair round held +9.3 ps to global route, and detailed
  routing took it back; the cause was not found.
- The ECO route's rule check leaves out markers on one net alone, taken as
  cuts at the check's tile edges, and its patch rule and pin-pad rules are
  proven only on run 16's markers (the pin-pad rules were not needed).
- Four mutants survive the locked bench in every sign-off run since run 14
  (two SRAM enables stuck at 1, two inverted conditions in `u_energy` and
  `u_fft16`, listed in `runs/signoff-run16-eco1.txt`). The bench is locked
  at release 1.0, so no test was added for them; the mutants check
  passes at 93.3% (90.0% of control mutants).
- DRC is judged on sampled windows (50 of the die's 247 per run; one
  further draw of 50 on ECO 1's layout also found no error).
- Specification 2.3 says that a request written from edge L to R0 + 1 has
  no effect. A request written at exactly H = L still acts at L + 2, one
  edge before the core reset clears its effect at L + 3, so it shows for
  one cycle in STATUS, GRANT or the LFSR (found by reading the RTL, not
  simulated).
- ECO 2's bench has no case in which a tick restarts a scan while updates
  wait, so the rule that the scan does not take the edge T + 2 of a new
  tick is untested; its mutants run (30 sampled mutants) drew one mutant
  of the new AXI logic and none of the new NAV arbitration.
- SRAM timing, power and IR drop rest on typical-only SRAM views and are
  estimates.
- The timing ECO's Vt swaps are greedy, and its repairs that need new
  wiring (`ECO_REROUTE=1`) are off and unproven.
- Synthesis maps to LVT, RVT and SLVT (64% RVT), not the plan's LVT
  default (`runs/vt-mix.rst`).
- Size: about 68,700 placed cells and 9,668 flops against a plan of about
  52,000 cells and 7,700 flops.

## Targets and measured results

The base column comes from run 15's base sign-off and project checks, run
by `make signoff` at commit 6d7e43e on the layout built from 0cf5b36. The
ECO 1 column comes from run 16: its recorded sign-off run at 6a3148f and
its project checks run by `make signoff-eco1` at b3d1a2f. Every row of
both columns is met. All timing rests on the typical-only SRAM views, so
it is an estimate.

| Target | Limit | Base (run 15) | ECO 1 (run 16) |
|--------|-------|---------------|----------------|
| Setup, SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +1.08 ps, both modes | +0.99 ps, both modes |
| Hold at SS and FF | 8 ps uncertainty | +2.55 ps (FF) | +2.59 ps (FF) |
| Slew, capacitance | 0.32 ns, Liberty | no pin over | no pin over |
| Clock slew at TT | 60 ps | 34.93 ps | 34.95 ps |
| Port-register clock arrivals | within 30 ps of the mean | 24.3 ps | 24.0 ps |
| NAV update to grant drop | at most 6 cycles | 3 cycles | 3 cycles, patched bench |
| Throughput | at least 320 Msps | 333.3 Msps | 333.3 Msps |
| Outline | frozen 188.325 x 125.550 um | equal (die 23,644 um2) | equal, frozen base |
| Routing | signals M2 to M7, power to M9 | no violation, 387,578 um | no violation, 73 nets rerouted, 388,656 um |
| DRC, sampled windows | no error | no error | no error |
| Static IR drop | 3% a rail | 2.547% | 2.547% |
| SLVT share | at most 25% of cells | 8.26% of 68,653 | 8.26% of 68,653 |
| Clock gating | at least 90% of flops | 97.29% of 9,668 | 97.28% of 9,670 |
| Scan chains | at most 500 flops, one clock each | 24 shift, at most 405 | 24 shift, at most 406, both ECO flops stitched |
| Control outputs after reset | never unknown | none unknown | none unknown (patched RTL) |
| Idle power, TT | at most 15% of full load | 12.0% (3.072 of 25.506 mW) | 12.1% (3.074 of 25.507 mW) |
| 4 of 16 channels, TT | at most 70% of full load | 64.5% (16.455 mW) | 64.5% (16.457 mW) |
| Spare cells | a whole group in each of 60 squares | 60 of 60 | 60 of 60, 33 used |
| ECO 1 frozen base | no cell added or moved | | 0 added, 0 moved, 0 resized, base layers equal |

The power figures are standard-cell power at TT from the netlist and the
bench's activity. The SRAMs add about 12.5 mW on the specification's
assumption, an estimate.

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
| `eco/eco2/` | ECO 2's patches of the documents, RTL, model, bench, design file and shift-mode constraints, applied after ECO 1's; the patched model writes every case again |
| `signoff/` | sign-off configurations of the base, ECO 1 and ECO 2, locked limits, pending items |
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
| `make eco1` | ECO 1 on the final base layout: the patched copy in `build/eco1/src` (patches of `eco/eco1` in order, cases regenerated and compared), synthesis of the patched RTL, the change from spare cells (`flow/eco1.tcl`) and the route of its nets alone in checked rounds (`flow/eco_route.tcl`), then finishing |
| `make eco2` | ECO 2 on ECO 1's final layout: the patched copy in `build/eco2/src` (ECO 1's patches, then those of `eco/eco2`, cases written by the patched model), synthesis of the patched RTL, the logic from spare cells (`flow/eco2.tcl`, with `flow/eco_edit.tcl`), spare buffers ahead of `scan_en` and on the new shift link in the shift mode (`flow/eco2_shift.tcl`), the route of the changed nets in checked rounds, then finishing. `make eco2-bench` runs the bench on the patched copy alone |
| `make views` | hand-off views from ECO 1's final database (`make views-base` for the base layout's): GDS, abstract LEF, netlist, SPEF and Liberty models at SS and FF, and the SDC of each mode standing alone. The SDC files, abstract and models are read back, and the models' arcs compared with the block's (`build/eco1/views/views_check.rpt`, 5 ps tolerance) |
| `make picture` | copies the finishing stage's picture of the final GDS to `doc/images` |
| `make checks CHECK_ODB=...` | floorplan and outline, SLVT share, clock gating, scan shift through every chain and the four-state run, on a database |
| `make arrivals` | port-register clock arrivals at SS and FF, by default on the ECO's database and extraction (`ARRIVAL_ODB`, `ARRIVAL_SPEF`) |
| `make power CHECK_ODB=...` | standard-cell power at TT in the three load cases, from a database's netlist |
| `make signoff` | `make final`, the whole sign-off run on the base layout and every project check on it, then `make signoff-eco1` and `make signoff-eco2`: each ECO, its own sign-off run (`signoff/bromyard_lbt_eco1.toml`, `signoff/bromyard_lbt_eco2.toml`) and every project check on its database; one command from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for all three) |
| `make model` | model-checks the NAV record protocol (outside CI) |

`signoff run signoff/bromyard_lbt.toml -j 8 --record` renews
`runs/signoff.csv` after a change that moves the main figures; CI cannot
record.

CI runs `bash .ci/run`, which checks that the generated cases are current
and then runs the three parts of `make ci` (`ci-function`, `checks-bad`,
`ci-flow`) as steps of their own.
