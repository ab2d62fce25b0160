# ----------------------------------------------------------------------------
# lbt_netlist.py : netlist and Liberty readers for project checks
# ----------------------------------------------------------------------------

import datetime
import glob
import gzip
import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SCRATCH = os.path.join(ROOT, "build", "checks")

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class InputError(Exception):
    """An input that cannot be read, parsed or resolved."""


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


# ============================================================================
# Liberty
# ============================================================================

def liberty_files(corner="SS"):
    files = []
    for group in LIBERTY_GROUPS:
        for vt in VT_SUFFIXES.values():
            found = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise InputError(f"expected one {group} {vt} {corner} Liberty file in {PLATFORM}, found {len(found)}")
            files += found
    return files


def macro_liberty_files():
    files = [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in design()["macros"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise InputError(f"missing macro Liberty {missing}")
    return files


def read_liberty(paths):
    """Cell name -> {"pins": {pin: direction}, "clock_pins": set, "sequential": bool, "clock_gate": bool}."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth, cell, pin, pin_depth = 0, None, None, 0
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                if match and match.group(1) == "cell":
                    cell = cells.setdefault(match.group(2), {"pins": {}, "clock_pins": set(),
                                                             "sequential": False, "clock_gate": False})
                    pin = None
                elif match and cell is not None and pin is None:
                    pin, pin_depth = match.group(2), depth
                elif cell is not None:
                    stripped = line.strip()
                    if pin is not None:
                        direction = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                        if direction:
                            cell["pins"][pin] = direction.group(1)
                        if re.match(r"clock\s*:\s*\"?true", stripped):
                            cell["clock_pins"].add(pin)
                    if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                        cell["sequential"] = True
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cell["clock_gate"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell, pin = None, None
    for name, cell in cells.items():
        cell["pins"] = {pin: direction for pin, direction in cell["pins"].items() if direction in ("input", "output", "inout")}
        if not cell["pins"]:
            raise InputError(f"Liberty cell {name} has no signal pins")
    return cells


def kit_cells():
    return read_liberty(liberty_files() + macro_liberty_files())


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=]")
DIRECTIONS = ("input", "output", "inout")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position, found = 0, []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise InputError(f"unexpected text {gap.strip()[:40]!r}")
        found.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise InputError(f"unexpected text {text[position:].strip()[:40]!r}")
    return found


def read_verilog(path):
    """One flat structural module as written by OpenROAD write_verilog."""
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    if tokens.count("module") != 1:
        raise InputError(f"{path} holds {tokens.count('module')} modules, expected one flat module")
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path} ends early")
        token = tokens[index]
        if expected is not None and token != expected:
            raise InputError(f"{path}: expected {expected!r}, found {token!r} near token {index}")
        index += 1
        return token

    def peek():
        return tokens[index] if index < len(tokens) else None

    def reference():
        token = take()
        if token in ("(", ")", ",", ";", "{", "}"):
            raise InputError(f"{path}: bad net reference {token!r} near token {index}")
        if peek() == "[":
            take("[")
            bit = take()
            take("]")
            token = f"{token}[{bit}]"
        return token

    def expression():
        if peek() == "{":
            take("{")
            parts = [reference()]
            while peek() == ",":
                take(",")
                parts.append(reference())
            take("}")
            return parts
        return [reference()]

    take("module")
    netlist = Netlist(take())
    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in DIRECTIONS or token == "wire":
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [take()]
            while peek() == ",":
                take(",")
                names.append(take())
            take(";")
            if token in DIRECTIONS:
                for name in names:
                    if width is None:
                        netlist.ports[name] = token
                    else:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            netlist.ports[f"{name}[{bit}]"] = token
        elif token == "assign":
            target = reference()
            take("=")
            source = reference()
            take(";")
            netlist.aliases.append((target, source))
        else:
            master, name = token, take()
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                nets = [] if peek() == ")" else expression()
                take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                raise InputError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (master, pins)
    if not netlist.instances:
        raise InputError(f"{path} holds no instances")
    return netlist


def netlist_input(path):
    """A Verilog netlist path for PATH, written from it by OpenROAD if it is a database."""
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    print(f"input {path} modified {stamp:%Y-%m-%d %H:%M:%S} UTC")
    if not path.endswith(".odb"):
        return path
    os.makedirs(SCRATCH, exist_ok=True)
    netlist = os.path.join(SCRATCH, os.path.basename(path)[:-4] + f"_{stamp:%Y%m%d_%H%M%S}.v")

    # Checks can run side by side on one database, so each writes its own
    # file and renames it into place.
    partial = f"{netlist}.{os.getpid()}"
    script = f"{partial}.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{partial}}}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"OpenROAD could not write the netlist: {error}")
    finally:
        os.remove(script)
    if result.returncode != 0 or not os.path.isfile(partial):
        raise InputError(f"OpenROAD could not write the netlist: {result.stdout[-400:]} {result.stderr[-400:]}")
    os.replace(partial, netlist)
    print(f"netlist {netlist}")
    return netlist


# ============================================================================
# Connectivity
# ============================================================================

class Connectivity:
    """Drivers and loads of every net, with every master resolved against the kit."""

    def __init__(self, netlist, cells):
        self.netlist, self.cells = netlist, cells
        self.macros = set(design()["macros"])
        self.driver, self.loads = {}, {}
        unknown = sorted({master for master, _ in netlist.instances.values()
                          if master not in cells and not PHYSICAL_ONLY.match(master)})
        if unknown:
            raise InputError(f"unknown cells {unknown[:5]} ({len(unknown)} masters)")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for target, source in netlist.aliases:
            self.loads.setdefault(source, []).append(("alias", target))
            self.set_driver(target, ("alias", source))
        for name, (master, pins) in netlist.instances.items():
            if PHYSICAL_ONLY.match(master):
                continue
            directions = cells[master]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin, directions.get(pin.split("[")[0]))
                if direction is None:
                    raise InputError(f"{name} ({master}) has no pin {pin}")
                if re.match(r"\d+'", net):
                    continue
                if direction == "output":
                    self.set_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def set_driver(self, net, driver):
        if net in self.driver:
            raise InputError(f"net {net} has two drivers {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def inputs(self, name):
        master, pins = self.netlist.instances[name]
        directions = self.cells[master]["pins"]
        return [pin for pin in pins if directions.get(pin) == "input"]

    def is_flop(self, name):
        cell = self.cells.get(self.master(name))
        return bool(cell and cell["sequential"] and not cell["clock_gate"] and not CLOCK_GATE.match(self.master(name)))

    def clock_pin(self, name):
        pins = sorted(self.cells[self.master(name)]["clock_pins"])
        if len(pins) != 1:
            raise InputError(f"{name} ({self.master(name)}) has clock pins {pins}")
        return pins[0]

    def clock_source(self, net):
        """(port or None, clock gates passed, inversions) on the way back from a clock net."""
        gates, inversions, seen = 0, 0, set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, gates, inversions
            kind, pin = driver
            if kind == "port":
                return pin, gates, inversions
            if kind == "alias":
                net = pin
                continue
            master = self.master(kind)
            if CLOCK_GATE.match(master):
                gates += 1
                net = self.pin_net(kind, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                inputs = self.inputs(kind)
                net = self.pin_net(kind, inputs[0]) if len(inputs) == 1 else None
            else:
                return None, gates, inversions
        return None, gates, inversions


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "top"
