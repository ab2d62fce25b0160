#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_port_arrivals.py : port register clock arrivals against the mean
# ----------------------------------------------------------------------------
"""Usage: check_port_arrivals.py ARRIVALS
       check_port_arrivals.py --odb ODB --spef-ss SPEF --spef-ff SPEF ARRIVALS

With --odb, ARRIVALS is written first by scripts/port_arrivals.tcl. Exits 1
when a port register lies more than 30 ps from its clock's mean, 2 on an
input that cannot be judged."""

import argparse
import collections
import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LIMIT_PS = 30.0
CORNERS = ("ss", "ff")


def write_arrivals(options):
    paths = {"ODB": options.odb, "SPEF_SS": options.spef_ss, "SPEF_FF": options.spef_ff,
             "OUT": options.arrivals}
    env = dict(os.environ, **{name: str(Path(path).resolve()) for name, path in paths.items()})
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = options.arrivals.with_suffix(".log")
    options.arrivals.unlink(missing_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                                 PROJECT / "scripts/port_arrivals.tcl"],
                                cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        raise ValueError(f"openroad failed ({result.returncode}), see {log}")


def read_arrivals(path):
    arrivals = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            clock, corner, arrival, port, pin = fields
            if corner not in CORNERS or port not in ("0", "1"):
                raise ValueError
            arrivals[clock, corner].append((float(arrival), port == "1", pin))
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'") from None
    if not arrivals:
        raise ValueError(f"{path} holds no arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Port register clock arrivals against the mean.")
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("--odb")
    parser.add_argument("--spef-ss")
    parser.add_argument("--spef-ff")
    options = parser.parse_args()
    given = [options.odb, options.spef_ss, options.spef_ff]
    if any(given) and not all(given):
        parser.error("--odb, --spef-ss and --spef-ff go together")

    try:
        if options.odb:
            write_arrivals(options)
        arrivals = read_arrivals(options.arrivals)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 2

    # Coverage
    clocks = sorted({clock for clock, _ in arrivals})
    problems = []
    for clock in clocks:
        for corner in CORNERS:
            if (clock, corner) not in arrivals:
                problems.append(f"{clock} has no arrivals at {corner}")
            elif not any(port for _, port, _ in arrivals[clock, corner]):
                problems.append(f"{clock} has no port register at {corner}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 2

    # Port skew by clock and corner
    print(f"{'clock':<9} {'corner':<6} {'registers':>9} {'ports':>6} {'mean ps':>8} "
          f"{'skew ps':>8}  worst port register")
    worst = 0.0
    for clock in clocks:
        for corner in CORNERS:
            rows = arrivals[clock, corner]
            mean = sum(arrival for arrival, _, _ in rows) / len(rows)
            skew, pin = max((abs(arrival - mean), pin) for arrival, port, pin in rows if port)
            ports = sum(port for _, port, _ in rows)
            print(f"{clock:<9} {corner:<6} {len(rows):>9} {ports:>6} {mean:>8.1f} {skew:>8.1f}  {pin}")
            worst = max(worst, skew)

    if worst > LIMIT_PS:
        print(f"FAIL  a port register lies {worst:.1f} ps from its clock's mean, limit {LIMIT_PS:.0f} ps")
        return 1
    print(f"PASS  every port register lies within {worst:.1f} ps of its clock's mean, "
          f"limit {LIMIT_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
