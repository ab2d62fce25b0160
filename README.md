# Bromyard-LBT

Bromyard-LBT is the listen-before-talk sensor of a 6 GHz NR-U small-cell SoC.
It splits a 320 MHz span into 16 channels of 20 MHz with a polyphase filter
bank and a 16-point FFT, measures energy over 9 µs slots, correlates for the
legacy Wi-Fi training fields, keeps NAV records from the co-located Wi-Fi
receiver, and runs 16 Category-4 backoff engines that grant channels to the
MAC slot scheduler. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with seven SRAMs.

![Final layout of ECO 2, run 18: SRAM row along the south edge, logic above, power grid to M9](doc/images/bromyard_lbt_routed.png)

The picture is ECO 2's signed-off layout of run 18 (`runs/layout-run18.rst`),
drawn by the finishing stage from its GDS with KLayout: the seven SRAMs in
one row along the south edge, the standard cells above, signal routing on
M2 to M7 and the power grid to M9.

## Status

**Release 1.2 is ECO 2 on run 18's ECO 1 and base layout.** All three
layouts of run 18 are signed off, and `signoff run --release` gave SIGNOFF
PASS on each at commit 5514c91 (`runs/signoff-release-1.2.txt`): the base
with 29 checks passed, ECO 1 with 30 and ECO 2 with 30, the lock check
passed in each. After it, the specification and integration notes give
the bounds at the edges of a reset (a request from L + 1 to R0 + 1 has no
effect, `axi_rst_n` is held low for at least four edges) and the restart
rule of section 5.3, and ECO 2's bench gained `nav_rescan`. None of these
changes the RTL, the constraints or a layout.

**Run 19 rebuilt the base layout from an empty build folder and signed it
off** (`runs/layout-run19.rst`, `runs/signoff-run19.txt`). `make signoff
JOBS=8 SIGNOFF_FLAGS=--record` ran from a clean clone of commit 67e4c35
beside the locked limits, with an empty build folder, and gave SIGNOFF
PASS on the base with 28 checks passed (setup +3.52 ps at SS, hold
+3.20 ps at FF) and every base project check met, 4 h 37 min after the
start. Its timing ECO was routed and checked with the tiled rule check.
Run 19's ECO 1 was routed in six rounds with the tiled check (73 nets)
and gave SIGNOFF PASS with 29 checks passed (setup +4.47 ps, FF hold
+3.25 ps). Its ECO 1 project checks and ECO 2 never finished: the
machine was replaced while they ran, and run 19's build folder went with
it. The release and the table below therefore stay on run 18.
`runs/signoff.csv` holds run 19's base and ECO 1 figures and run 18's
ECO 2 figures.

**Run 20 rebuilds every level from an empty build folder** on the
replacement machine, from a clean clone of commit 1f3d6ba
(`runs/layout-run20.rst`). Commit 1f3d6ba differs from 67e4c35 in
documents, in ECO 2's model, design and document patches (the `nav_rescan`
case), and in the make rules of the ECO synthesis stamps and model checks,
not in the RTL, the constraints or the layout scripts. It runs the steps of
`make signoff JOBS=8 SIGNOFF_FLAGS=--record`, with the ECO layouts built
beside the base sign-off. Its detailed route gave run 19's violation
counts after every iteration (20,428 to 0) and run 19's extracted
figures, and its timing ECO report matched the lines that run 19's record
quotes (setup +3.5 ps at SS, hold +3.1 ps at FF). Its base sign-off run gave SIGNOFF PASS with 28 checks
passed at 18:28 UTC (`runs/signoff-run20.txt`), 5 h 45 min after the
start, with the 14 recorded figures of run 19 (setup +3.52 ps at SS, hold
+3.20 ps at FF). The finishing stage's picture of its base layout is
`doc/images/bromyard_lbt_run20_base.png`. Its base project checks and ECO 1's route were running
when this was written, and ECO 1's sign-off and ECO 2 had not started, so
the release and the table below stay on run 18.

**Run 18 signs off the base layout, ECO 1 and ECO 2**
(`runs/layout-run18.rst`, `runs/signoff-run18.txt`), each with SIGNOFF
PASS and every project check met: the base with 28 checks passed, ECO 1
with 29 and ECO 2 with 29, the lock check passed in each. `make signoff
JOBS=8 SIGNOFF_FLAGS=--record` ran from a clone of commit dac50e0 beside
the locked limits, in a copy of run 17's build folder. Its content stamps
found every stage from synthesis to detailed routing unchanged, so it
started at the timing ECO on run 17's routed database, and it signed off
the base and ECO 1. Its ECO 2 route was stopped by the kernel when the
route's rule check over one box reached 49 GB. Commit 0ed75be checks
ECO 2's changed nets in tiles, and `make signoff-eco2 JOBS=8
SIGNOFF_FLAGS=--record` at that commit, in the same build folder, routed
and signed off ECO 2; `make views` then built its hand-off views. The
timing ECO now mends the slew miss that failed run 17: it splits the far
half of a long net's loads onto a copy of the driver and routes only the
nets that it changed, in checked rounds. ECO 2's bench gained one case
(`nav_restart`) after the recorded run, at 49a8607. The RTL and the layout
are unchanged by it, and ECO 2's release run judged the bench with it (12
runs, 17 cases). A later case, `nav_rescan`, and the sentence of
specification 5.3 that it rests on came after release 1.2, so no full
sign-off run has yet judged them; ECO 2's function checks pass with them
(bench 16 of 16 items, 12 runs, 18 cases; mutants and coverage).

**Release 1.1 was signed off on runs 15 and 16.** The base layout
with spare cells (run 15) and ECO 1 on it (run 16) each gave SIGNOFF PASS
with every project check met, and `signoff run --release` gave SIGNOFF
PASS on each (`runs/signoff-release-1.1.txt`): the base with 29 checks
passed at commit b3d1a2f, ECO 1 with 30 at commit 6a3148f. Run 15's
database is not on this machine, and run 17's rebuild of the same netlist
routed differently (`runs/layout-run17.rst`). Run 18's base therefore has
its own detailed route and two changed cells in its timing ECO (one new
buffer and one split copy), so its ECO 1 and ECO 2 are metal changes of
run 18's base, not of release 1.1's masks.

**ECO 2** (`eco/eco2`, on ECO 1) is metal revision 3 (ID 0x4C425403) and
makes three changes. An AXI write now takes effect one `axi_clk` edge
after its handshake and only if both valids were high at it, so a write
that a master entering reset abandons loads nothing, raises no BVALID and
requests no core action; a read returns data only if ARVALID was high at
its handshake. The expiry scan takes the edge after each NAV update's
second read while it runs, so a flood of updates can no longer starve it
(specification 5.2 states the queue's service by edge). The shift mode no
longer holds `scan_en` by case analysis and times it from its port with
its 5 ns budget. `flow/eco2.tcl` builds the logic from 15 spare gates and
one spare flop and returns ECO 1's two bit-0 spares of the ID,
`flow/eco2_shift.tcl` puts spare buffers ahead of the loads of the
`scan_en` port net until its hold meets 15 ps at SS and FF, and the
changed nets are routed by the same rounds as ECO 1's, with the rule
check in tiles of 60 um (`flow/eco_check.tcl`). Its
sign-off configuration's frozen table excepts only the one flop that it
clocks, and ECO 1's names its two flops.

**ECO 1** (`eco/eco1`), metal revision 2, adds STATUS bit 2 (a MAC request
or NAV update offered while the core is clearing after a reset, W1C) and
sets the ID to 0x4C425402. `flow/eco1.tcl` builds it from 33 spares (30
gates, one buffer, two flops) on the final base database, and
`flow/eco_route.tcl` routes only its 73 changed nets with every other net
held as fixed metal, checks the changed nets with the router's rule check
after each round (over one box in run 18, in tiles since), and mends the
markers by extending line ends or by routing the named nets again (53, 8,
1 and 0 markers in run 18).

**Spare cells.** Sixty groups of ten spare cells (NAND2, NOR2, AOI21,
OAI21, XOR2, INV, two BUFx2, a scan flop and a tie cell) stand on a 12 x 5
grid over the logic area (specification, section 8.1), placed by the
flow from run 15 on.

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
  ECO 1's and ECO 2's function is in `eco/eco1` and `eco/eco2`.
- Self-checking bench, 12 runs; signoff `bench`, `mutants` and `coverage`
  in CI. ECO 1's patched bench carries two new cases (`discard_set`,
  `discard_w1c`) after two short base runs, so it keeps twelve runs.
  ECO 2's adds `axi_abandon`, `nav_flood`, `nav_restart` and `nav_rescan`
  the same way (18 cases); each of the first two fails on release 1.1's
  RTL, `nav_restart` fails on a copy of the patched RTL without the tick
  term, and `nav_rescan` on one that drops one more clear at a restart.
- Layout stages with spare cells to the final GDS, the timing ECO with
  its wiring repairs routed in checked rounds, and the stages of ECO 1 and
  ECO 2, each signed off in run 18.
- Hand-off views (`make views`) of ECO 2's signed-off layout of run 18,
  read back (16 model arcs agree with the block within 0.76 ps, and 288
  signal pins agree). The integration notes are in `doc/integration.rst`,
  with ECO 2's changes at the interface in section 1.4.
- Project checks for the targets that sign-off does not measure, each seen
  to fail on a bad input of its own (`make checks-bad`, in CI), the spare
  count among them. The ECO route's own check fails on every first route
  (61 markers in run 16, 53 for ECO 1 and 26 for ECO 2 in run 18) and
  passes only after the mends.

Open and known weaknesses:
- A `make signoff` from an empty build folder that passes in one pass at
  every level. Run 19 (a clean clone of 67e4c35) passed the base from an
  empty folder in 4 h 37 min (detailed routing 3 h 15 min) and signed off
  its ECO 1, but ECO 1's project checks and ECO 2 were lost with the
  machine before they finished. Run 20 repeated run 19's base on the
  replacement machine and signed it off, and its ECO 1 and ECO 2 were
  still being built when this was written.
  Run 17 failed the
  base on slew, and run 18 started from run 17's routed database.
- One rule check serves the route rounds of the timing ECO, ECO 1 and
  ECO 2: the tiled check of `flow/eco_check.tcl`, whose markers are judged
  and logged by the procedures of `flow/eco_markers.tcl`. Run 18 routed
  the base's timing ECO and ECO 1 with the one-box check that it replaced.
  Run 19's timing ECO (two nets, no marker after the first round) and its
  ECO 1 (73 nets, six rounds) were routed with the tiled check, and run 19
  signed off that ECO 1. Run alone on run 18's four ECO 1 round databases,
  the tiled check counted the same markers as the one-box check of run 18 (53, 8, 1 and 0,
  the same entries in the marker log, in tile order), in 5 to 6 minutes and
  19.6 GB at most a round. The route rounds that follow a check were not
  rerun. The stamps of the timing ECO and of the three ECO routes list the
  new files, so a make in run 18's build folder reruns every stage from
  the timing ECO on.
- The extracted margins stay thin: +2.89 ps setup at SS and +1.43 ps hold
  at FF on run 18's base, +3.95 ps and +0.61 ps on its ECO 1, and
  +4.97 ps and +0.66 ps on its ECO 2. Run 19's base has +3.52 ps and
  +3.20 ps, and its worst slew at FF is 0.3189 ns against the 0.32 ns
  limit. The second global-route repair
  round held +9.3 ps to global route, and detailed routing took it back;
  the cause was not found.
- The ECO route's rule check leaves out markers on one net alone, taken as
  cuts at the check's tile edges. Its patch rule and pin-pad rules have
  served the routes of runs 16, 18 and 19; a held net was released at a
  pin-access pad only once, in run 19's ECO 1 route, which was then
  signed off.
- Four mutants survive the locked bench in every sign-off run since run 14
  (two SRAM enables stuck at 1, two inverted conditions in `u_energy` and
  `u_fft16`, listed in `runs/signoff-run16-eco1.txt`), and the mutants
  check passes at 93.3% (90.0% of control mutants). No case can catch
  them, for the reasons in `tests/cases/README.rst`, section 3: three
  change no port and no sampled value for any stimulus within the
  interface specification (shown by reading the RTL and the macro models,
  and by runs of the twelve bench runs on ECO 2's patched RTL with each
  mutant and printing probes, not by a proof), and the fourth
  (`u_energy.armed`) fails four runs from a start of zeros but is hidden
  by the check's start with every flop at 1.
- DRC is judged on sampled windows (50 of the die's 247 per run; one
  further draw of 50 on ECO 1's layout also found no error).
- A scan that a tick restarts is covered by two cases of ECO 2's bench,
  `nav_restart` and `nav_rescan`. Together they cover an update's second
  read from T - 1 to T + 2 against the tick, and `nav_rescan` pins the
  clear edge of a lone record read before, at and after the tick with a
  TIMEBASE_LOAD, refused on the clear edge and taken one edge later. When
  `nav_rescan` was first written from specification 5.3, it failed on
  the RTL with four errors. The RTL drops the clears of the reads at T and
  T + 1 (`scan_stage1` and `scan_stage2` of `u_nav`, unchanged since
  release 1.0), so such a record stays valid until the restarted scan
  clears it, and a load in that window is refused. Specification 5.3 now
  states that rule, the patched model follows it and clears each record
  three edges after its read, and the case passes. A copy of the patched
  RTL that also drops the clear at T + 2 fails `nav_rescan` with three
  errors and passes every other run. No case has an update that writes a
  record between a read before the restart and its clear. ECO 2's third
  Murphi model, `nav_restart.m`, takes a tick at any edge of a scan and
  must reach eight restart paths, that one among them (specification
  5.4). `make eco2-model MURPHI_THREADS=3` at 69ad13c found no error in
  the three models: `nav_protocol` 2,226,790 states in 30 s,
  `nav_pipeline` 2,581,064 in 177 s and `nav_restart` 6,068,688 in 159 s,
  every restart path reached (6 min 19 s for the target). The restart
  model checks the invariants and deadlock but not liveness, which
  `make` checks only without restarts: with the liveness property kept,
  the restart model found no error in 533 s at three threads, most of it
  on one thread, once and outside `make`. The restart model takes no tick
  while an update accepted before the previous tick is undecided or a
  valid record is already a tick behind `now`. Faulted copies of it fail:
  a restart that keeps the reads in flight, or the read at T alone, fails
  the busy invariant, and one fault for each other check fails that check
  (the covers with the pipeline model's tick guard). A copy whose restart
  leaves the write at T + 2 out of the scan's written flags passes,
  because the restarted scan reads that record after the write. The
  mutants check's sample (30 mutants) drew one mutant of ECO 2's AXI logic
  and none of its NAV arbitration. On the bench with `nav_rescan`, `signoff
  run --only lock,design,bench,mutants,coverage` of ECO 2's configuration
  at ca4b9d5 passed all five checks (mutants 93.3%, control 90.0%, the
  same four survivors); no full sign-off run has judged it. The base model and
  ECO 1's still clear every record at the end of a scan, against the
  scan's value of `now`. Their cases pass on the RTL, so none of them
  shows a difference, but no case was built to look for one.
- SRAM timing, power and IR drop rest on typical-only SRAM views and are
  estimates.
- The timing ECO's Vt swaps are greedy. Its load split for a net whose
  far loads stay over the slew limit has served one net (run 18), and
  `repair_design` is run once per corner because it judges only the
  command scene, a behaviour seen on run 17's database and not found in
  its documentation.
- Synthesis maps to LVT, RVT and SLVT (64% RVT), not the plan's LVT
  default (`runs/vt-mix.rst`).
- Size: about 68,700 placed cells and 9,668 flops against a plan of about
  52,000 cells and 7,700 flops.

## Targets and measured results

The columns come from run 18: the base and ECO 1 from the sign-off runs
and project checks of `make signoff` at dac50e0, ECO 2 from those of `make
signoff-eco2` at 0ed75be in the same build folder. Every row of the three
columns is met. All timing rests on the typical-only SRAM views, so it is
an estimate. Release 1.1's figures (runs 15 and 16) are in the integration
notes, section 1.3.

| Target | Limit | Base (run 18) | ECO 1 (run 18) | ECO 2 (run 18) |
|--------|-------|---------------|----------------|----------------|
| Setup, SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +2.89 ps, both modes | +3.95 ps, both modes | +4.97 ps, both modes |
| Hold at SS and FF | 8 ps uncertainty | +1.43 ps (FF) | +0.61 ps (FF) | +0.66 ps (FF) |
| Slew, capacitance | 0.32 ns, Liberty | no pin over (worst 0.2994 ns, SS) | no pin over | no pin over |
| Clock slew at TT | 60 ps | 35.45 ps | 35.45 ps | 35.45 ps |
| Port-register clock arrivals | within 30 ps of the mean | 22.7 ps | 22.5 ps | 22.5 ps |
| NAV update to grant drop | at most 6 cycles | 3 cycles | 3 cycles, patched bench | 3 cycles, patched bench |
| Throughput | at least 320 Msps | 333.3 Msps | 333.3 Msps | 333.3 Msps |
| Outline | frozen 188.325 x 125.550 um | equal (die 23,644 um2) | equal, frozen base | equal, frozen base |
| Routing | signals M2 to M7, power to M9 | no violation, 387,590 um | no violation, 73 nets rerouted, 388,664 um | no violation, 51 nets rerouted, 389,242 um |
| DRC, sampled windows | no error | no error | no error | no error |
| Static IR drop | 3% a rail | 2.547% | 2.547% | 2.547% |
| SLVT share | at most 25% of cells | 8.26% of 68,655 | 8.26% of 68,655 | 8.26% of 68,655 |
| Clock gating | at least 90% of flops | 97.29% of 9,668 | 97.28% of 9,670 | 97.27% of 9,671 |
| Scan chains | at most 500 flops, one clock each | 24 shift, at most 405 | 24 shift, at most 406, both ECO flops stitched | 24 shift, at most 406, the write-pending flop stitched |
| Control outputs after reset | never unknown | none unknown | none unknown (patched RTL) | none unknown (patched RTL) |
| Idle power, TT | at most 15% of full load | 12.0% (3.073 of 25.506 mW) | 12.1% (3.074 of 25.508 mW) | 12.1% (3.075 of 25.509 mW) |
| 4 of 16 channels, TT | at most 70% of full load | 64.5% (16.455 mW) | 64.5% (16.457 mW) | 64.5% (16.458 mW) |
| Spare cells | a whole group in each of 60 squares | 60 of 60 | 60 of 60, 33 used | 60 of 60, 51 used |
| Frozen base | no cell added or moved | | 0 added, 0 moved, 0 resized, base layers equal | 0 added, 0 moved, 0 resized, base layers equal |
| `scan_en` in shift | 5 ns budget, timed | held by case analysis | held by case analysis | timed to every SE and test-enable pin, hold +0.66 ps (FF), setup +2.13 ns (SS) |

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
| `make final` | every stage to the final base GDS: clock tree, global route, detailed route, finishing, the timing ECO and final finishing. The timing ECO swaps Vt and repairs what needs new wiring (slew and capacitance in each corner, a split of a net whose far loads stay over the slew limit, timing), and routes the nets that it changed alone in checked rounds; `ECO_REROUTE=0` keeps it to Vt swaps |
| `make eco1` | ECO 1 on the final base layout: the patched copy in `build/eco1/src` (patches of `eco/eco1` in order, cases regenerated and compared), synthesis of the patched RTL, the change from spare cells (`flow/eco1.tcl`) and the route of its nets alone in checked rounds (`flow/eco_route.tcl`), then finishing |
| `make eco2` | ECO 2 on ECO 1's final layout: the patched copy in `build/eco2/src` (ECO 1's patches, then those of `eco/eco2`, cases written by the patched model), synthesis of the patched RTL, the logic from spare cells (`flow/eco2.tcl`, with `flow/eco_edit.tcl`), spare buffers ahead of `scan_en` and on the new shift link in the shift mode (`flow/eco2_shift.tcl`), the route of the changed nets in checked rounds with the rule check in tiles (`flow/eco_check.tcl`), then finishing. `make eco2-bench` runs the bench on the patched copy alone |
| `make views` | hand-off views from ECO 2's final database, with ECO 2's patched constraints (`make views-eco1` and `make views-base` for the other layouts): GDS, abstract LEF, netlist, SPEF and Liberty models at SS and FF, and the SDC of each mode standing alone. The SDC files, abstract and models are read back, and the models' arcs compared with the block's (`build/eco2/views/views_check.rpt`, 5 ps tolerance) |
| `make picture` | copies the finishing stage's picture of the final GDS to `doc/images` |
| `make checks CHECK_ODB=...` | floorplan and outline, SLVT share, clock gating, scan shift through every chain and the four-state run, on a database |
| `make arrivals` | port-register clock arrivals at SS and FF, by default on the ECO's database and extraction (`ARRIVAL_ODB`, `ARRIVAL_SPEF`) |
| `make power CHECK_ODB=...` | standard-cell power at TT in the three load cases, from a database's netlist |
| `make signoff` | `make final`, the whole sign-off run on the base layout and every project check on it, then `make signoff-eco1` and `make signoff-eco2`: each ECO, its own sign-off run (`signoff/bromyard_lbt_eco1.toml`, `signoff/bromyard_lbt_eco2.toml`) and every project check on its database; one command from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for all three) |
| `make model` | model-checks the NAV record protocol with the Murphi models of `model/` (outside CI); `make eco2-model` checks ECO 2's patched models the same way, with its third model of a tick that restarts the scan. `MURPHI_THREADS` sets Rumur's threads (4) |

`signoff run signoff/bromyard_lbt.toml -j 8 --record` renews
`runs/signoff.csv` after a change that moves the main figures; CI cannot
record.

CI runs `bash .ci/run`, which checks that the generated cases are current
and then runs the three parts of `make ci` (`ci-function`, `checks-bad`,
`ci-flow`) as steps of their own.
