#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state_sim.py : unknown control outputs after reset, in Icarus
# ----------------------------------------------------------------------------
"""Usage: four_state_sim.py [EXTRA.sv ...]

Compiles the RTL of design.json with the SRAM and clock-gate models and the
harness tb/four_state/four_state_tb.sv, and runs it with every register
starting unknown. Each EXTRA file is compiled in as a further top module.
Exits 1 when a control output is unknown after its domain's reset has
acted, 2 when the run cannot be built or does not finish."""

import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "checks", "four_state")
HARNESS = os.path.join(ROOT, "tb", "four_state", "four_state_tb.sv")
MODELS = os.path.join(ROOT, "tb", "models")
TIMEOUT = 1200

# The harness makes six writes and five reads
MINIMUM = {"writes": 6, "reads": 5, "core_checks": 1, "axi_checks": 1, "unknown_before_reset": 1}


def main(arguments):
    if any(argument.startswith("-") for argument in arguments):
        print(__doc__)
        return 2
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    sources += [os.path.join(MODELS, f"{macro}.v") for macro in design["macros"]]
    sources += [os.path.join(MODELS, "ICGx1_ASAP7_75t_L.v"), HARNESS]
    tops = ["four_state_tb"]
    for extra in arguments:
        if not os.path.isfile(extra):
            print(f"FAIL  cannot read the input: {extra} does not exist")
            return 2
        with open(extra) as handle:
            tops += re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M)
        sources.append(os.path.abspath(extra))
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  cannot read the input: missing {missing}")
        return 2

    # Build and run
    os.makedirs(WORK, exist_ok=True)
    program = os.path.join(WORK, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", program] + [option for top in tops for option in ("-s", top)] + sources
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        if built.returncode != 0:
            print(f"FAIL  Icarus could not compile the design: {(built.stdout + built.stderr)[-800:]}")
            return 2
        for line in (built.stdout + built.stderr).splitlines():
            print(f"      iverilog: {line}")
        run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  the simulation did not finish: {error}")
        return 2
    output = run.stdout + run.stderr
    with open(os.path.join(WORK, "four_state.log"), "w") as handle:
        handle.write(output)
    results = {name: int(value) for name, value in re.findall(r"^RESULT (\w+) (-?\d+)$", output, flags=re.M)}
    if run.returncode != 0 or "DONE" not in output or not results:
        print(f"FAIL  the simulation did not finish: {output[-800:]}")
        return 2

    # Figures and verdict
    for name in ("unknown", "unknown_before_reset", "core_known_edges", "axi_known_edges",
                 "core_checks", "axi_checks", "writes", "reads", "timeouts", "grant_cycles"):
        print(f"FIGURE {'unknown_control_samples' if name == 'unknown' else name} {results.get(name, 'missing')}")
    for line in re.findall(r"^UNKNOWN .*$", output, flags=re.M)[:10]:
        print(f"      {line}")
    short = [name for name, least in MINIMUM.items() if results.get(name, 0) < least]
    if short or results.get("timeouts", 1):
        print(f"FAIL  the run is not complete: {short or 'AXI transfers timed out'}"
              + (" (no unknown value was seen before reset, so the run did not start at X)"
                 if "unknown_before_reset" in short else ""))
        return 2
    if results.get("unknown", 1):
        print(f"FAIL  {results['unknown']} samples of control outputs are unknown after reset")
        return 1
    print(f"PASS  no control output is unknown in {results['core_checks']} core_clk and "
          f"{results['axi_checks']} axi_clk cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
