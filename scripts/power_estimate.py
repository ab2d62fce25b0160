#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_estimate.py : placed standard-cell power per load case
# ----------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

UNITS = ["u_sample_in", "u_pfb", "u_fft16", "u_energy", "u_corr16", "u_corr64",
         "u_classify", "u_nav", "u_timebase", "u_backoff", "u_axi_regs"]
OTHER = "rest"
RUNS = ["workload", "idle", "quarter"]
STAGES = ["netlist", "bench", "power"]
TARGETS = {"idle": 0.15, "quarter": 0.70}
SCOPE = "power_harness/bench/dut"
CLOCK_HZ = 1.0e9
MACRO_PREFIXES = ("fakeram", "fakeregfile")
SCAN_PINS = {"SI", "SE"}

# ============================================================================
# Harness
# ============================================================================

# The harness ends the simulation with the window, so the bench's verdict
# comes from a second run of the same binary without +vcd.
HARNESS = """\
module power_harness;

    timeunit 1ns;
    timeprecision 1ps;

    bromyard_lbt_tb bench ();

    string vcd_path;
    real   from_ns   = 0.0;
    real   window_ns = 0.0;

    initial begin
        if ($value$plusargs("vcd=%s", vcd_path)) begin
            void'($value$plusargs("from_ns=%f", from_ns));
            void'($value$plusargs("window_ns=%f", window_ns));
            #(from_ns);
            $dumpfile(vcd_path);
            $dumpvars(0, bench.dut);
            #(window_ns);
            $dumpflush;
            $display("POWER WINDOW %0.1f ns to %0.1f ns", from_ns, from_ns + window_ns);
            $finish;
        end
    end

endmodule
"""

# Verilator takes no scope from $dumpvars, so tracing is limited here to the
# cell pins of the block. Synthesis names most cells _N_, so underscore names
# are traced, except the internal nets of the cell models.
TRACE_CONFIG = """\
`verilator_config
tracing_off -scope "power_harness.*"
tracing_on  -scope "power_harness.bench.dut.*"
tracing_off -scope "power_harness.bench.dut.*._*_"
"""


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT,
                                env=env)
    if result.returncode != 0:
        sys.exit(f"failed ({result.returncode}): {' '.join(map(str, command))}, see {log}")


# ============================================================================
# Netlist and cell models
# ============================================================================

def write_netlist(odb, out, threads):
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {out}/bromyard_lbt.v\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
        out / "write_netlist.log")


def write_cell_models(flow_home, out):
    library_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    lines = []
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        for vt in ["LVT", "RVT", "SLVT"]:
            for path in sorted(library_dir.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")):
                lines.append(f"read_liberty -ignore_miss_func {path}")

    # The clock gate has no function in Liberty, so its model comes from
    # tb/models. The purge drops the unused inverted state of each flop model.
    lines.append("opt_clean -purge")
    lines.append(f"write_verilog -noattr {out}/cells.v")
    script = out / "cells.ys"
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", out / "cells.log", script], out / "cells.out")


# ============================================================================
# Gate-level bench
# ============================================================================

def build_bench(out, threads):
    (out / "power_harness.sv").write_text(HARNESS)
    (out / "power_harness.vlt").write_text(TRACE_CONFIG)
    models = sorted((PROJECT / "tb/models").glob("*.v"))
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "power_harness", "-Mdir", out / "obj", "-j", str(threads),
         "--build-jobs", str(threads), "-o", "power_sim",
         out / "power_harness.vlt", out / "cells.v", *models, out / "bromyard_lbt.v",
         "tb/bromyard_lbt_tb.sv", out / "power_harness.sv"],
        out / "verilator.log")


def simulate(out, name, arguments):
    log = out / f"{name}.log"
    command = [out / "obj/power_sim", *arguments]
    with open(log, "w") as stream:
        subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT)
    return log.read_text().splitlines()


def run_bench(out, runs, case_dir, from_ns, window_ns, threads):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for name in runs:
            base = [f"+test={name}", f"+case_dir={case_dir}", "+period_ns=1"]
            jobs[name, "bench"] = pool.submit(simulate, out, f"{name}.bench", base)
            jobs[name, "window"] = pool.submit(
                simulate, out, f"{name}.window",
                base + [f"+vcd={out}/{name}.vcd", f"+from_ns={from_ns}", f"+window_ns={window_ns}"])

    for name in runs:
        window = jobs[name, "window"].result()
        if not any(line.startswith("POWER WINDOW") for line in window):
            sys.exit(f"{name}: the run ended before the activity window closed")


def last_line(path, prefix):
    lines = path.read_text().splitlines() if path.exists() else []
    return next((line for line in reversed(lines) if line.startswith(prefix)), "missing")


# ============================================================================
# Power
# ============================================================================

def estimate_power(odb, out, name, flow_home):
    results = out / name
    results.mkdir(exist_ok=True)
    env = dict(os.environ, FLOW_HOME=str(flow_home), POWER_ODB=str(odb),
               POWER_VCD=str(out / f"{name}.vcd"), POWER_SCOPE=SCOPE, POWER_RESULTS=str(results))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
         "scripts/power_estimate.tcl"], results / "power.log", env)


def read_instances(path):
    table = {}
    for line in path.read_text().splitlines():
        name, cell, internal, switching, leakage, total = line.split("\t")
        table[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return table


def read_clock_roots(path):
    return {name: float(watts) * 1e3 for name, capacitance, watts in
            (line.split("\t") for line in path.read_text().splitlines())}


def read_registers(path):
    table = {}
    for line in path.read_text().splitlines():
        name, cell, clock_rate, output_rate = line.split("\t")
        table[name] = (cell, float(clock_rate), float(output_rate))
    return table


# ============================================================================
# Unit of every instance
# ============================================================================

def output_pins(model_files):
    outputs = collections.defaultdict(set)
    declaration = re.compile(r"\boutput\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?\s+(\w+)")
    for path in model_files:
        for module in re.split(r"\bendmodule\b", Path(path).read_text()):
            header = re.search(r"\bmodule\s+(\w+)", module)
            if header:
                outputs[header.group(1)].update(declaration.findall(module))
    return outputs


def read_netlist(path):
    text = path.read_text()
    text = text[text.index(");") + 2:]
    constant = re.compile(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    instances = {}
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, expression in connection.findall(body):
            pins[pin] = token.findall(constant.sub("", expression))
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def named_unit(name):
    # Cells that synthesis or repair named themselves carry no unit
    if "." not in name and "$" not in name:
        return None
    head = re.sub(r"\[.*", "", name.split(".")[0])
    return head if head in UNITS else OTHER


def assign_units(instances, outputs):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    drivers[net].append(name)
                elif pin not in SCAN_PINS:
                    loads[net].append(name)

    fanout = {}
    fanin = {}
    for name, (master, pins) in instances.items():
        fanout[name] = [load for pin, nets in pins.items() if pin in outputs[master]
                        for net in nets for load in loads[net]]
        fanin[name] = [driver for pin, nets in pins.items()
                       if pin not in outputs[master] and pin not in SCAN_PINS
                       for net in nets for driver in drivers[net]]

    units = {name: named_unit(name) for name in instances}
    units = {name: unit for name, unit in units.items() if unit}

    # An unnamed cell belongs to the unit that most of its loads belong to,
    # and failing that, to the unit of most of its drivers.
    for neighbours in (fanout, fanin):
        state = {}
        for start in instances:
            if start in units or start in state:
                continue
            stack = [(start, iter(neighbours[start]))]
            state[start] = "open"
            while stack:
                name, remaining = stack[-1]
                for other in remaining:
                    if other not in units and other not in state:
                        state[other] = "open"
                        stack.append((other, iter(neighbours[other])))
                        break
                else:
                    stack.pop()
                    state[name] = "done"
                    votes = collections.Counter(units[other] for other in neighbours[name]
                                                if other in units)
                    if votes:
                        units[name] = votes.most_common(1)[0][0]
    return {name: units.get(name, OTHER) for name in instances}


# ============================================================================
# Tables
# ============================================================================

def is_macro(cell):
    return cell.startswith(MACRO_PREFIXES)


def table(header, rows, formats):
    cells = [header] + [[format_ % value for format_, value in zip(formats, row)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) if format_ == "%s" else text.rjust(width)
                               for text, width, format_ in zip(row, widths, formats)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def unit_figures(power, units):
    figures = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in units:
            continue
        key = "macros" if is_macro(cell) else units[name]
        entry = figures[key]
        entry[0] += 1
        entry[1] += cell.startswith("SDFH")
        entry[2] += internal * 1e3
        entry[3] += switching * 1e3
        entry[4] += leakage * 1e3
        entry[5] += total * 1e3
    return figures


def register_groups(registers, power, units):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ""])
    for name, (cell, clock_rate, output_rate) in registers.items():
        if not cell.startswith("SDFH"):
            continue
        group = re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", name))
        entry = groups[group]
        entry[0] += 1
        entry[1] += clock_rate / (2.0 * CLOCK_HZ)
        entry[2] += output_rate / CLOCK_HZ
        entry[3] += power[name][4] * 1e3
        entry[4] = units.get(name, OTHER)
    return groups


def report(out, runs, instances, units):
    power = {name: read_instances(out / name / "instances.tsv") for name in runs}
    registers = {name: read_registers(out / name / "registers.tsv") for name in runs}
    roots = {name: read_clock_roots(out / name / "clock_roots.tsv") for name in runs}
    figures = {name: unit_figures(power[name], units) for name in runs}
    keys = UNITS + [OTHER]
    standard = {name: sum(figures[name][key][5] for key in keys) for name in runs}
    root = {name: sum(roots[name].values()) for name in runs}
    reference = runs[0]
    text = []

    # Bench verdicts on the netlist
    rows = [[name, last_line(out / f"{name}.bench.log", "BENCH "),
             last_line(out / f"{name}.window.log", "POWER WINDOW").removeprefix("POWER WINDOW ")]
            for name in runs]
    text.append(table(["Run", "Bench on the placed netlist", "Activity window"], rows,
                      ["%s", "%s", "%s"]))
    text.append("")

    # Per unit, per run
    for name in runs:
        rows = []
        for key in keys:
            count, flops, internal, switching, leakage, total = figures[name][key]
            rows.append([key, count, flops, internal, switching, leakage, total,
                         100.0 * total / standard[name]])
        rows.append(["standard cells", *[sum(figures[name][key][index] for key in keys)
                                         for index in range(6)], 100.0])
        rows.append(["root clock nets", len(roots[name]), 0, 0.0, root[name], 0.0, root[name],
                     100.0 * root[name] / standard[name]])
        macros = figures[name]["macros"]
        rows.append(["SRAM macros", macros[0], 0, *macros[2:6], 100.0 * macros[5] / standard[name]])
        text.append(f"Run {name} (mW)")
        text.append(table(["Unit", "Cells", "Flops", "Internal", "Switching", "Leakage", "Total",
                           "Share %"], rows,
                          ["%s", "%d", "%d", "%.3f", "%.3f", "%.4f", "%.3f", "%.1f"]))
        text.append("")

    # Load cases side by side
    rows = []
    for key in keys + ["standard cells", "root clock nets", "SRAM macros"]:
        if key == "standard cells":
            values = [standard[name] for name in runs]
        elif key == "root clock nets":
            values = [root[name] for name in runs]
        elif key == "SRAM macros":
            values = [figures[name]["macros"][5] for name in runs]
        else:
            values = [figures[name][key][5] for name in runs]
        ratios = [100.0 * value / values[0] if values[0] else 0.0 for value in values[1:]]
        rows.append([key, *values, *ratios])
    header = ["Unit", *[f"{name} mW" for name in runs], *[f"{name} %" for name in runs[1:]]]
    text.append(f"Total power per unit, ratios against {reference}")
    text.append(table(header, rows, ["%s"] + ["%.3f"] * len(runs) + ["%.1f"] * (len(runs) - 1)))
    text.append("")

    # Ratios against the targets
    rows = []
    for name in runs[1:]:
        if name in TARGETS:
            for label, extra in (("cells", 0.0), ("cells and root clock nets", 1.0)):
                ratio = ((standard[name] + extra * root[name])
                         / (standard[reference] + extra * root[reference]))
                rows.append([f"{name} / {reference}", label, 100.0 * ratio, 100.0 * TARGETS[name],
                             "met" if ratio <= TARGETS[name] else "missed"])
    text.append("Standard-cell power ratios")
    text.append(table(["Ratio", "Counted", "Estimate %", "Target %", "Result"], rows,
                      ["%s", "%s", "%.1f", "%.0f", "%s"]))
    text.append("")

    # Register groups with the highest power in the lighter cases
    for name in runs[1:]:
        groups = register_groups(registers[name], power[name], units)
        ranked = sorted(groups.items(), key=lambda item: -item[1][3])[:15]
        rows = [[group, entry[4], entry[0], entry[1] / entry[0], entry[2] / entry[0], entry[3]]
                for group, entry in ranked]
        text.append(f"Flop groups with the highest power in {name}")
        text.append(table(["Group", "Unit", "Flops", "Clocked / cycle", "Toggles / cycle",
                           "Power mW"], rows, ["%s", "%s", "%d", "%.3f", "%.4f", "%.4f"]))
        text.append("")

    # Clocking of each unit's flops
    flops = collections.Counter()
    ungated = collections.Counter()
    for name, (master, pins) in instances.items():
        if master.startswith("SDFH"):
            flops[units[name]] += 1
            ungated[units[name]] += pins["CLK"][0] in roots[reference]
    rows = []
    for key in keys + ["all"]:
        clocked = []
        for name in runs:
            rates = [clock_rate for register, (cell, clock_rate, output_rate)
                     in registers[name].items()
                     if cell.startswith("SDFH") and key in ("all", units[register])]
            clocked.append(sum(rates) / (2.0 * CLOCK_HZ * len(rates)))
        if key == "all":
            rows.append([key, sum(flops.values()), sum(ungated.values()), *clocked])
        else:
            rows.append([key, flops[key], ungated[key], *clocked])
    text.append("Flops on a root clock net, and the mean share of cycles in which flops are clocked")
    text.append(table(["Unit", "Flops", "On a root clock", *runs], rows,
                      ["%s", "%d", "%d"] + ["%.3f"] * len(runs)))

    summary = "\n".join(text) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Placed standard-cell power at TT per load case.")
    parser.add_argument("--odb", default="build/flow/place/bromyard_lbt.odb")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--case-dir", default="tests/cases")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--from-ns", type=float, default=5000.0)
    parser.add_argument("--window-ns", type=float, default=40000.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--stages", nargs="*", default=STAGES, choices=STAGES,
                        help="stages to run, none to rebuild the tables from earlier results")
    arguments = parser.parse_args()

    out = (PROJECT / arguments.out).resolve()
    odb = (PROJECT / arguments.odb).resolve()
    out.mkdir(parents=True, exist_ok=True)

    if "netlist" in arguments.stages:
        write_netlist(odb, out, arguments.threads)
        write_cell_models(arguments.flow_home, out)
        build_bench(out, arguments.threads)
    if "bench" in arguments.stages:
        run_bench(out, arguments.runs, arguments.case_dir, arguments.from_ns, arguments.window_ns,
                  arguments.threads)
    if "power" in arguments.stages:
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(3, arguments.threads)) as pool:
            list(pool.map(lambda name: estimate_power(odb, out, name, arguments.flow_home),
                          arguments.runs))

    models = [out / "cells.v", *sorted((PROJECT / "tb/models").glob("*.v"))]
    instances = read_netlist(out / "bromyard_lbt.v")
    units = assign_units(instances, output_pins(models))
    report(out, arguments.runs, instances, units)


if __name__ == "__main__":
    main()
