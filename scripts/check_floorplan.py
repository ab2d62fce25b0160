#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan, pin, layer and scan chain targets
# ----------------------------------------------------------------------------
"""Usage: check_floorplan.py FLOORPLAN PLACED
       check_floorplan.py --spares PLACED

FLOORPLAN and PLACED are OpenDB databases (.odb) or DEF files (.def) of the
floorplan and of the placed design. With --spares only the spare groups of
PLACED are counted. Exits 1 on any violation, 2 on an input that cannot be
read."""

import os
import re
import sys

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
# Outline fixed at the RTL freeze (specification, section 12), in um
FROZEN_DIE = (188.325, 125.550)
FROZEN_CORE = (183.978, 121.230)
SRAM_ROW = [
    ("fakeregfile_128x64", "u_lag16_mem"),
    ("fakeregfile_128x64", "u_lag16_mem"),
    ("fakeram_256x64", "u_lag64_mem"),
    ("fakeram_256x64", "u_lag64_mem"),
    ("fakeram_256x64", "u_lag64_mem"),
    ("fakeram_256x64", "u_lag64_mem"),
    ("fakeregfile_64x64", "u_nav_mem"),
]
SRAM_ORIENT = "R0"
SRAM_HALO = 2.0
SRAM_CHANNEL = 6.0
PIN_SIDES = [(r"^dfe_", "west"), (r"^mac_", "east"), (r"", "north")]
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYER = "M9"
CHAINS = 24
CHAIN_LIMIT = 450
CLOCKS = ("core_clk", "axi_clk")
# Spare groups (specification, section 8.1): one in each square of a 12 x 5
# grid over the logic area above the SRAM row and its halo
SPARE_PREFIX = "spare_"
SPARE_GROUP = {"NAND2x1": 1, "NOR2x1": 1, "AOI21x1": 1, "OAI21x1": 1, "XOR2x1": 1, "INVx1": 1, "BUFx2": 2,
               "SDFHx1": 1, "TIELOx1": 1}
SPARE_GRID = (12, 5)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [
    f"lef/{master}.lef" for master in sorted({master for master, _ in SRAM_ROW})]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ============================================================================
# Reading
# ============================================================================

def load(path):
    import odb
    if not os.path.isfile(path):
        raise OSError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, lef))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise OSError(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def area(block, rect):
    return microns(block, rect.dx()) * microns(block, rect.dy())


# ============================================================================
# Outline and utilization
# ============================================================================

def check_outline(floorplan):
    die, core = floorplan.getDieArea(), floorplan.getCoreArea()
    width, height = microns(floorplan, die.dx()), microns(floorplan, die.dy())
    check(width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"outline {width:.3f} x {height:.3f} um is 3:2, wider than tall (ratio {width / height:.4f})")

    for label, rect, frozen in (("die", die, FROZEN_DIE), ("core", core, FROZEN_CORE)):
        size = (microns(floorplan, rect.dx()), microns(floorplan, rect.dy()))
        check(all(abs(a - b) < 0.0005 for a, b in zip(size, frozen)),
              f"{label} {size[0]:.3f} x {size[1]:.3f} um equals the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")

    insts = [inst for inst in floorplan.getInsts() if not is_tap(inst)]
    plain = [inst.getName() for inst in insts if inst.getMaster().getName().startswith("DFFHQN")]
    check(not plain, f"every flop is a scan flop at the floorplan ({len(plain)} are not)")
    used = sum(microns(floorplan, inst.getMaster().getWidth()) * microns(floorplan, inst.getMaster().getHeight())
               for inst in insts)
    if not area(floorplan, core):
        return check(False, "the floorplan has a core area")
    utilization = 100 * used / area(floorplan, core)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.2f}% (target {UTILIZATION}% within {UTILIZATION_TOLERANCE})")


# ============================================================================
# SRAM row
# ============================================================================

def check_srams(block):
    core = block.getCoreArea()
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getBBox().xMin())
    check(len(srams) == len(SRAM_ROW), f"{len(srams)} SRAMs placed ({len(SRAM_ROW)} planned)")
    indices = {}
    for position, (inst, (master, stem)) in enumerate(zip(srams, SRAM_ROW)):
        name, box = inst.getName(), inst.getBBox()
        index = re.search(re.escape(stem) + r"\D*(\d+)", name)
        indices.setdefault(stem, []).append(int(index.group(1)) if index else 0)
        check(inst.getMaster().getName() == master and stem in name,
              f"SRAM {position} from the west is {name} ({master} {stem} planned)")
        check(inst.getOrient() == SRAM_ORIENT, f"{name} orientation {inst.getOrient()} ({SRAM_ORIENT}, pins to the west)")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({inst.getPlacementStatus()})")
        check(box.yMin() == core.yMin() and core.xMin() <= box.xMin() and box.xMax() <= core.xMax(),
              f"{name} stands on the south edge of the core")
        grid = block.getDataBase().getTech().getManufacturingGrid()
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} lies on the manufacturing grid")
        halo = inst.getHalo()
        sides = [microns(block, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else [0] * 4
        check(min(sides) >= SRAM_HALO, f"{name} halo {sides} um (at least {SRAM_HALO})")
        west = srams[position - 1].getBBox().xMax() if position else core.xMin()
        channel = microns(block, box.xMin() - west)
        check(channel >= SRAM_CHANNEL, f"{name} pin channel on its west side {channel:.2f} um (at least {SRAM_CHANNEL})")
    for stem, found in indices.items():
        check(found == sorted(found), f"{stem} instances run west to east in index order {found}")

    keepouts = []
    for inst in srams:
        box, halo = inst.getBBox(), inst.getHalo()
        keepouts.append((box.xMin() - (halo.xMin() if halo else 0), box.yMin() - (halo.yMin() if halo else 0),
                         box.xMax() + (halo.xMax() if halo else 0), box.yMax() + (halo.yMax() if halo else 0)))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for xl, yl, xh, yh in keepouts:
            if box.xMin() < xh and box.xMax() > xl and box.yMin() < yh and box.yMax() > yl:
                intruders.append(inst.getName())
    check(not intruders, f"no cell inside an SRAM or its halo ({len(intruders)}: {intruders[:3]})")


# ============================================================================
# Pins and layers
# ============================================================================

def check_pins(block):
    die = block.getDieArea()
    wrong, unplaced = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next(side for pattern, side in PIN_SIDES if re.search(pattern, name))
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        box = boxes[0]
        edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(), "north": box.yMax() == die.yMax()}[side]
        if not edge:
            wrong.append(f"{name} at ({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f}) not {side}")
    check(not unplaced, f"every signal pin is placed ({len(unplaced)} are not)")
    check(not wrong, f"signal pins on their planned edges ({len(wrong)} off: {wrong[:3]})")


def wire_top(wire):
    """The highest routing level that a net's wire reaches, vias included."""
    import odb
    decoder, top = odb.dbWireDecoder(), 0
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return top
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            top = max(top, decoder.getLayer().getRoutingLevel())
        elif op == odb.dbWireDecoder.TECH_VIA:
            top = max(top, decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif op == odb.dbWireDecoder.VIA:
            top = max(top, decoder.getVia().getTopLayer().getRoutingLevel())


def check_layers(block):
    tech = block.getDataBase().getTech()
    level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel()}
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    check((low, high) == tuple(level[name] for name in SIGNAL_LAYERS),
          f"signal routing layers {low}..{high} (M2..M7 planned)")

    pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(all(level[name] <= level[SIGNAL_LAYERS[1]] for name in pin_layers), f"signal pins on {sorted(pin_layers)}")
    signal_top = max((wire_top(net.getWire()) for net in block.getNets()
                      if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None), default=0)
    check(signal_top <= level[SIGNAL_LAYERS[1]], f"no signal wire above {SIGNAL_LAYERS[1]} (highest routing level {signal_top})")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            check(False, f"supply net {name} exists")
            continue
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if not box.isVia()}
        top = max((level[layer] for layer in layers), default=0)
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check(top == level[SUPPLY_LAYER] and pins == {SUPPLY_LAYER},
              f"{name} grid tops out on {SUPPLY_LAYER} with block pins there (straps {sorted(layers)}, pins {sorted(pins)})")


# ============================================================================
# Scan chains
# ============================================================================

def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_root(net):
    """The clock port that reaches a net through clock gates, buffers and inverters."""
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def downstream(net):
    """SI pins and scan outputs reached from a net through buffers and inverters."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                nets.append(inst.findITerm("Y").getNet())
    return found


def check_chains(block):
    # A spare flop counts once it is stitched into a chain
    spares = {inst.getName() for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX)}
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in spares}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not re.match(r"(SDFH|ICG)", inst.getMaster().getName())]
    check(not plain, f"every flop is a scan flop ({len(plain)} are not: {plain[:3]})")
    chained, lengths = set(), []
    ports = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())),
                   key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    check(len(ports) == CHAINS, f"{len(ports)} scan inputs ({CHAINS} planned)")
    broken, long, mixed = [], [], []
    for port in ports:
        index = re.search(r"\d+", port.getName()).group()
        reached, chain, clocks, end = downstream(port.getNet()), [], set(), None
        while True:
            flops_here = [inst for kind, inst in reached if kind == "flop"]
            ends = [bterm for kind, bterm in reached if kind == "port"]
            if len(flops_here) + len(ends) != 1:
                break
            if ends:
                end = ends[0].getName()
                break
            flop = flops_here[0]
            if flop.getName() in chained:
                break
            chained.add(flop.getName())
            chain.append(flop)
            clocks.add(clock_root(flop.findITerm("CLK").getNet()))
            reached = downstream(flop.findITerm("QN").getNet())
        lengths.append(len(chain))
        if end != f"scan_out[{index}]" or not chain:
            broken.append(f"{index} ends at {end}")
        if len(chain) > CHAIN_LIMIT:
            long.append(f"{index} holds {len(chain)}")
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            mixed.append(f"{index} on {sorted(map(str, clocks))}")
        print(f"      chain {index:>2}  {len(chain):4d} flops  {' '.join(sorted(map(str, clocks)))}")
    check(not broken, f"each chain runs from scan_in[N] through its flops to scan_out[N] ({len(broken)} do not: {broken[:3]})")
    check(not long, f"each chain holds at most {CHAIN_LIMIT} flops ({long[:3]})")
    check(not mixed, f"each chain is clocked by one of {', '.join(CLOCKS)} alone ({mixed[:3]})")
    check(flops <= chained, f"every scan flop is on a chain ({len(flops - chained)} of {len(flops)} are not)")
    stitched = sorted(chained & spares)
    print(f"      spare flops on a chain: {len(stitched)} {' '.join(stitched)}")


# ============================================================================
# Spare cells
# ============================================================================

def check_spares(block):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not srams:
        return check(False, "spare groups stand above the SRAM row (no SRAM is placed, so there is no logic area)")
    logic_yl = max(inst.getBBox().yMax() + (inst.getHalo().yMax() if inst.getHalo() else 0) for inst in srams)
    columns, rows = SPARE_GRID
    width, height = core.xMax() - core.xMin(), core.yMax() - logic_yl
    counts = {}
    outside = 0
    for inst in block.getInsts():
        if not inst.getName().startswith(SPARE_PREFIX):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        column, row = int((x - core.xMin()) * columns // width), int((y - logic_yl) * rows // height)
        if not (0 <= column < columns and 0 <= row < rows):
            outside += 1
            continue
        kind = inst.getMaster().getName().split("_")[0]
        counts.setdefault((column, row), {}).setdefault(kind, 0)
        counts[(column, row)][kind] += 1
    short = [f"({column}, {row})" for row in range(rows) for column in range(columns)
             if any(counts.get((column, row), {}).get(kind, 0) < need for kind, need in SPARE_GROUP.items())]
    total = sum(sum(kinds.values()) for kinds in counts.values())
    print(f"      spare cells {total} in the logic area, {outside} outside it")
    check(not short, f"each of the {columns} x {rows} squares of the logic area holds a whole spare group "
          f"({len(short)} do not: {' '.join(short[:4])})")
    check(not outside, f"no spare cell lies outside the logic area ({outside} do)")


# ============================================================================
# Main
# ============================================================================

def main(arguments):
    spares_only = arguments[:1] == ["--spares"]
    if spares_only:
        arguments = arguments[1:] * 2
    if len(arguments) != 2 or (spares_only and arguments[0] != arguments[1]):
        print(__doc__)
        return 2
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *arguments])
    try:
        if spares_only:
            floorplan = placed = load(arguments[0])
        else:
            floorplan, placed = (load(path) for path in arguments)
    except OSError as error:
        print(f"FAIL  cannot read the input: {error}")
        return 2
    try:
        if not spares_only:
            check_outline(floorplan)
            check_srams(placed)
            check_pins(placed)
            check_layers(placed)
            check_chains(placed)
        check_spares(placed)
    except Exception as error:
        print(f"FAIL  cannot read the design: {type(error).__name__}: {error}")
        return 2
    print(f"{len(failures)} violations" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
