#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Usage: scan_shift_sim.py PLACED

PLACED is the placed database (.odb) or a netlist written from it (.v). The
chains are traced in the netlist and then shifted in Icarus with cell models
built by Yosys from the kit's Liberty. Exits 1 when a chain is too long,
mixes clocks or does not shift, 2 on an input that cannot be read."""

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lbt_netlist  # noqa: E402

CHAIN_LIMIT = 500
SIMULATION_TIMEOUT = 3600
WORK = os.path.join(lbt_netlist.SCRATCH, "scan")
HARNESS = os.path.join(lbt_netlist.ROOT, "tb", "scan", "scan_shift_tb.sv")
MODELS = os.path.join(lbt_netlist.ROOT, "tb", "models")


# ============================================================================
# Netlist trace
# ============================================================================

def sinks(connectivity, net):
    """SI pins and scan outputs reached from a net through buffers and inverters, with their inversion."""
    found, pending, seen = [], [(net, 0)], set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in connectivity.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
            elif name == "alias":
                pending.append((pin, inverted))
            elif pin == "SI":
                found.append(("flop", name, inverted))
            else:
                master = connectivity.master(name)
                if lbt_netlist.BUFFER.match(master) or lbt_netlist.INVERTER.match(master):
                    output = next(pin for pin, direction in connectivity.cells[master]["pins"].items() if direction == "output")
                    pending.append((connectivity.pin_net(name, output), inverted ^ bool(lbt_netlist.INVERTER.match(master))))
    return found


def trace(connectivity, index):
    """Flops, inversion, clocks and a fault (or None) of chain INDEX."""
    flops, clocks, inverted = [], set(), 0
    net, on_chain = f"scan_in[{index}]", set()
    while True:
        found = sinks(connectivity, net)
        if len(found) != 1:
            targets = ", ".join(target.lstrip("\\") for _, target, _ in found[:3])
            return flops, inverted, clocks, f"after {len(flops)} flops the chain reaches {len(found)} scan inputs or ports ({targets})"
        kind, target, step = found[0]
        inverted ^= step
        if kind == "port":
            if target != f"scan_out[{index}]":
                return flops, inverted, clocks, f"ends at {target}"
            return flops, inverted, clocks, None
        if target in on_chain:
            return flops, inverted, clocks, "loops at " + target.lstrip("\\")
        on_chain.add(target)
        flops.append(target)
        port, _, _ = connectivity.clock_source(connectivity.pin_net(target, connectivity.clock_pin(target)))
        clocks.add(port or "none")
        outputs = [pin for pin, direction in connectivity.cells[connectivity.master(target)]["pins"].items() if direction == "output"]
        if len(outputs) != 1:
            return flops, inverted, clocks, f"{target} has outputs {outputs}"
        inverted ^= outputs[0] == "QN"
        net = connectivity.pin_net(target, outputs[0])


# ============================================================================
# Simulation
# ============================================================================

def cell_models(netlist):
    os.makedirs(WORK, exist_ok=True)
    script = os.path.join(WORK, "cells.ys")
    models = os.path.join(WORK, "cells.v")
    with open(script, "w") as handle:
        for path in lbt_netlist.liberty_files():
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(models):
        raise lbt_netlist.InputError(f"Yosys could not build the cell models: {result.stderr[-400:]}")

    # Tap and fill cells have no Liberty and no signal pins
    physical = os.path.join(WORK, "physical.v")
    with open(physical, "w") as handle:
        for master in sorted({master for master, _ in netlist.instances.values() if lbt_netlist.PHYSICAL_ONLY.match(master)}):
            handle.write(f"module {master}; endmodule\n")
    return [models, physical, os.path.join(MODELS, "ICGx1_ASAP7_75t_L.v")] + [
        os.path.join(MODELS, f"{macro}.v") for macro in lbt_netlist.design()["macros"]]


def simulate(netlist_path, netlist, chains, table):
    sources = cell_models(netlist) + [HARNESS, netlist_path]
    program = os.path.join(WORK, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={chains}"] + sources
    print("run   " + " ".join(compile_command[:7]) + " ...")
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    if result.returncode != 0:
        raise lbt_netlist.InputError(f"Icarus could not compile the netlist: {(result.stdout + result.stderr)[-600:]}")
    result = subprocess.run(["vvp", "-n", program, f"+chains={table}"], capture_output=True, text=True,
                            timeout=SIMULATION_TIMEOUT)
    output = result.stdout + result.stderr
    with open(os.path.join(WORK, "scan_shift.log"), "w") as handle:
        handle.write(output)
    if result.returncode != 0 or "DONE" not in output:
        raise lbt_netlist.InputError(f"the simulation did not finish: {output[-600:]}")
    shifted = {}
    for line in output.splitlines():
        match = re.match(r"CHAIN (\d+) length (-?\d+) latency (-?\d+) mismatches (\d+) first_mismatch (-?\d+)", line)
        if match:
            index, length, latency, mismatches, first = map(int, match.groups())
            shifted[index] = (latency, mismatches, first)
    if len(shifted) != chains:
        raise lbt_netlist.InputError(f"the simulation reported {len(shifted)} of {chains} chains")
    return shifted


# ============================================================================
# Main
# ============================================================================

def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 2
    try:
        netlist_path = lbt_netlist.netlist_input(arguments[0])
        netlist = lbt_netlist.read_verilog(netlist_path)
        connectivity = lbt_netlist.Connectivity(netlist, lbt_netlist.kit_cells())
        ports = sorted((int(match.group(1)) for match in (re.match(r"scan_in\[(\d+)\]$", port) for port in netlist.ports) if match))
        if not ports or ports != list(range(len(ports))):
            raise lbt_netlist.InputError(f"scan_in ports {ports[:4]} are not a bus from 0")
        traces = [trace(connectivity, index) for index in ports]
    except (lbt_netlist.InputError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  cannot read the input: {error}")
        return 2

    # Stitching
    # Spare flops count once they are stitched into a chain
    chained = {flop for flops, _, _, _ in traces for flop in flops}
    scan_flops = {name for name in netlist.instances if connectivity.is_flop(name) and "SI" in netlist.instances[name][1]
                  and (name in chained or not name.lstrip("\\").startswith("spare_"))}
    print(f"FIGURE chains {len(ports)}")
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE scan_flops_off_chain {len(scan_flops - chained)}")
    if not scan_flops:
        print("FAIL  the scan chains are not stitched in this netlist: it holds no scan flops")
        return 1
    if not chained:
        print("FAIL  the scan chains are not stitched in this netlist: no scan_in port reaches a scan flop")
        return 1

    # Shift
    table = os.path.join(WORK, "chains.txt")
    os.makedirs(WORK, exist_ok=True)
    with open(table, "w") as handle:
        for index, (flops, inverted, _, fault) in enumerate(traces):
            handle.write(f"{index} {0 if fault else len(flops)} {inverted}\n")
    try:
        shifted = simulate(netlist_path, netlist, len(ports), table)
    except (lbt_netlist.InputError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  cannot simulate: {error}")
        return 2

    # Figures and verdict
    design_clocks = {clock["port"] for clock in lbt_netlist.design()["clocks"]}
    faults = []
    for index, (flops, _, clocks, fault) in enumerate(traces):
        latency, mismatches, first = shifted[index]
        clock = " ".join(sorted(clocks)) or "none"
        print(f"FIGURE chain_flops.{index} {len(flops)}")
        print(f"      chain {index:>2}  {len(flops):4d} flops  {clock:<9}  latency {latency:4d}  "
              f"mismatches {mismatches}" + (f" from cycle {first}" if mismatches else ""))
        if fault:
            faults.append((index, fault))
        elif mismatches or latency != len(flops):
            faults.append((index, f"does not shift ({mismatches} mismatches, latency {latency} for {len(flops)} flops)"))
        if len(flops) > CHAIN_LIMIT:
            faults.append((index, f"holds {len(flops)} flops, above {CHAIN_LIMIT}"))
        if len(clocks) != 1 or not clocks <= design_clocks:
            faults.append((index, f"is clocked by {clock}"))
    longest = max(len(flops) for flops, _, _, _ in traces)
    print(f"FIGURE longest_chain_flops {longest}")
    print(f"FIGURE failing_chains {len({index for index, _ in faults})}")
    if faults:
        for index, fault in faults[:10]:
            print(f"      chain {index} {fault}")
        index, fault = faults[0]
        print(f"FAIL  {len(faults)} scan faults, first: chain {index} {fault}")
        return 1
    print(f"PASS  {len(ports)} chains shift, the longest holds {longest} flops (limit {CHAIN_LIMIT}), each on one clock")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
