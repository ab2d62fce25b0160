#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock_gating.py : share of flops behind clock gates
# ----------------------------------------------------------------------------
"""Usage: check_clock_gating.py PLACED

PLACED is the placed database (.odb) or a netlist written from it (.v).
Exits 1 when the gated share is below the target, 2 on an input that cannot
be read."""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lbt_netlist  # noqa: E402

GATED_TARGET_PCT = 90.0
SPARE_PREFIX = "spare_"


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 2
    try:
        netlist = lbt_netlist.read_verilog(lbt_netlist.netlist_input(arguments[0]))
        connectivity = lbt_netlist.Connectivity(netlist, lbt_netlist.kit_cells())
        clocks = {clock["port"] for clock in lbt_netlist.design()["clocks"]}
        missing = sorted(clock for clock in clocks if netlist.ports.get(clock) != "input")
        if missing:
            raise lbt_netlist.InputError(f"clock ports {missing} are not inputs of the netlist")

        # Trace every flop clock back to its port
        # A spare flop is left out while its clock is still tied
        flops, gated = collections.Counter(), collections.Counter()
        untraced, ungated, spares = [], [], 0
        for name in netlist.instances:
            if not connectivity.is_flop(name):
                continue
            net = connectivity.pin_net(name, connectivity.clock_pin(name))
            port, gates, _ = connectivity.clock_source(net)
            if name.lstrip("\\").startswith(SPARE_PREFIX) and port not in clocks:
                spares += 1
                continue
            unit = lbt_netlist.unit_of(name)
            flops[unit] += 1
            if port not in clocks:
                untraced.append(name)
            elif gates:
                gated[unit] += 1
            else:
                ungated.append(name)
    except (lbt_netlist.InputError, OSError) as error:
        print(f"FAIL  cannot read the input: {error}")
        return 2
    total = sum(flops.values())
    if not total:
        print("FAIL  the netlist holds no flops")
        return 2

    # Figures and verdict
    share = 100.0 * sum(gated.values()) / total
    print(f"FIGURE flops {total}")
    print(f"FIGURE gated_flops {sum(gated.values())}")
    print(f"FIGURE ungated_flops {len(ungated)}")
    print(f"FIGURE untraced_flops {len(untraced)}")
    print(f"FIGURE unused_spare_flops {spares}")
    print(f"FIGURE gated_share_pct {share:.2f}")
    for unit in sorted(flops):
        print(f"FIGURE gated_share_pct.{unit} {100.0 * gated[unit] / flops[unit]:.2f}")
    for unit in sorted(flops):
        print(f"      {unit:<22} {gated[unit]:6d} of {flops[unit]:6d} gated")
    if ungated:
        print("      ungated, for example " + ", ".join(name.lstrip("\\") for name in ungated[:4]))
    if untraced:
        print("      not traced to a clock port, for example " + ", ".join(name.lstrip("\\") for name in untraced[:4]))
    if share < GATED_TARGET_PCT:
        print(f"FAIL  {share:.2f}% of {total} flops are behind a clock gate, below {GATED_TARGET_PCT}%")
        return 1
    print(f"PASS  {share:.2f}% of {total} flops are behind a clock gate, at least {GATED_TARGET_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
