#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_share.py : threshold-voltage mix of placed standard cells
# ----------------------------------------------------------------------------
"""Usage: check_vt_share.py PLACED

PLACED is the placed database (.odb) or a netlist written from it (.v).
Exits 1 when the SLVT share is above the limit, 2 on an input that cannot be
read."""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lbt_netlist  # noqa: E402

SLVT_LIMIT_PCT = 25.0


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 2
    try:
        netlist = lbt_netlist.read_verilog(lbt_netlist.netlist_input(arguments[0]))
        cells = lbt_netlist.kit_cells()
    except (lbt_netlist.InputError, OSError) as error:
        print(f"FAIL  cannot read the input: {error}")
        return 2

    # Count by suffix
    macros = set(lbt_netlist.design()["macros"])
    counts, skipped, unknown = collections.Counter(), collections.Counter(), set()
    for master, _ in netlist.instances.values():
        if master in macros:
            skipped["macro"] += 1
            continue
        if lbt_netlist.PHYSICAL_ONLY.match(master):
            skipped["physical"] += 1
            continue
        suffix = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if master not in cells or suffix is None:
            unknown.add(master)
            continue
        counts[lbt_netlist.VT_SUFFIXES[suffix.group(1)]] += 1
    if unknown:
        print(f"FAIL  unknown cells {sorted(unknown)[:5]} ({len(unknown)} masters)")
        return 2
    total = sum(counts.values())
    if not total:
        print("FAIL  the netlist holds no standard cells")
        return 2

    # Figures and verdict
    shares = {vt: 100.0 * counts[vt] / total for vt in ("SLVT", "LVT", "RVT")}
    print(f"FIGURE counted_cells {total}")
    print(f"FIGURE skipped_physical_cells {skipped['physical']}")
    print(f"FIGURE skipped_macros {skipped['macro']}")
    for vt, share in shares.items():
        print(f"FIGURE {vt.lower()}_cells {counts[vt]}")
        print(f"FIGURE {vt.lower()}_share_pct {share:.2f}")
    if shares["SLVT"] > SLVT_LIMIT_PCT:
        print(f"FAIL  SLVT share {shares['SLVT']:.2f}% of {total} cells is above {SLVT_LIMIT_PCT}%")
        return 1
    print(f"PASS  SLVT share {shares['SLVT']:.2f}% of {total} cells is within {SLVT_LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
