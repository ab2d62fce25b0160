#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patched_design.py : design file of a patched copy
# ----------------------------------------------------------------------------
"""Usage: patched_design.py COPY OUT

Writes OUT, the design file of the patched copy COPY (a folder below the
repository root), with every path taken into COPY and each bench run given
+case_dir, so that sign-off can run the copy from the repository root.
Exits 2 when COPY holds no design file."""

import json
import os
import sys


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    copy, out = arguments
    path = os.path.join(copy, "design.json")
    if not os.path.isfile(path):
        print(f"FAIL  {path} does not exist")
        return 2
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return os.path.join(copy, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench.get("inc", [])]
    bench["data"] = [moved(name) for name in bench.get("data", [])]
    bench["plusargs"] = [f"{entry} +case_dir={moved('tests/cases')}" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key])
    flow = design.get("flow", {})
    if "config" in flow:
        flow["config"] = moved(flow["config"])
    flow["sdc"] = [moved(name) for name in flow.get("sdc", [])]

    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
