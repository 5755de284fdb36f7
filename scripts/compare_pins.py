#!/usr/bin/env python3
"""Pin and netlist comparison of the A0 and B0 outlines."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import Counter

try:
    import odb
except ImportError:
    # The worker is started under OpenROAD, which provides the database module
    odb = None

ITEMS = [
    "outline", "ports", "west pins", "north pins", "south pins",
    "A0 south pins clear of the eastern tenth", "B0 south pins clear of the eastern tenth",
    "east pins on the edge", "east pin order", "east pin pitch", "east pin shapes",
    "added cells", "removed cells", "cell functions", "pin connections",
]
# Names quoted in a failing line
FIRST = 3

BUFFER = re.compile(r"^(BUF|HB\d)$")
INVERTER = re.compile(r"^(INV|CKINVDC)$")
TIE = {"TIEHI": 1, "TIELO": 0}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
# Truth tables grow as 2 to the number of inputs, and ASAP7 cells have at most six
MAX_INPUTS = 12
SEQUENTIAL = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class Report:
    def __init__(self):
        self.lines = []
        self.results = {}
        self.appendix = []

    def header(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def item(self, name, passed, detail):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        self.record(line)

    def record(self, line):
        match = re.match(r"^(PASS|FAIL) ([^:]+):", line)
        if match:
            self.results[match.group(2)] = match.group(1) == "PASS"
            self.lines.append(line)
        elif line.startswith("Comparing "):
            self.lines.append(line)

    def skip(self, reason):
        for name in ITEMS:
            if name not in self.results:
                self.item(name, False, f"not run, {reason}")

    def close(self):
        passed = sum(self.results.values())
        failed = len(self.results) - passed
        self.header(f"compare_pins: {passed} passed, {failed} failed")
        return failed

    def write(self, path):
        if not path:
            return
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as report:
            report.write("\n".join(self.lines + self.appendix) + "\n")


def count(number, noun):
    return f"{number:,} {noun}" + ("" if number == 1 else "s")


def first(names):
    shown = ", ".join(str(name) for name in names[:FIRST])
    return shown + (", ..." if len(names) > FIRST else "")


def function_of(master):
    """The cell type of a master without drive strength and Vt (NAND2 for NAND2x1_ASAP7_75t_SL)."""
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if base == master:
        return master
    return re.sub(r"x[\dp]\w*$", "", base)


class Master:
    def __init__(self, master):
        self.name = master.getName()
        signal = [(mterm.getIndex(), mterm.getName(), mterm.getIoType()) for mterm in master.getMTerms()
                  if mterm.getSigType() not in ("POWER", "GROUND")]
        self.inputs = [(index, name) for index, name, io in signal if io in ("INPUT", "INOUT")]
        self.outputs = [(index, name) for index, name, io in signal if io == "OUTPUT"]
        base = function_of(self.name)
        single = len(self.inputs) == 1 and len(self.outputs) == 1
        if not signal:
            self.kind = "physical"
        elif BUFFER.match(base) and single:
            self.kind = "buffer"
        elif INVERTER.match(base) and single:
            self.kind = "inverter"
        elif base in TIE:
            self.kind = "tie"
        else:
            self.kind = "logic"
        self.function = self.kind if self.kind in ("buffer", "inverter") else base

    @property
    def repeater(self):
        return self.kind in ("buffer", "inverter")


class Layout:
    def __init__(self, label, path):
        self.label = label
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        chip = self.database.getChip()
        self.block = chip.getBlock() if chip is not None else None
        if self.block is None:
            raise RuntimeError(f"{path} holds no block")
        self.dbu = self.block.getDbUnitsPerMicron()
        die = self.block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.pins = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            shapes = []
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    shapes.append((layer.getName() if layer is not None else "via",
                                   box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            self.pins[bterm.getName()] = tuple(sorted(shapes))

    def um(self, value):
        return value / self.dbu

    def bounds(self, name):
        shapes = self.pins[name]
        return (min(s[1] for s in shapes), min(s[2] for s in shapes),
                max(s[3] for s in shapes), max(s[4] for s in shapes))

    def side(self, name):
        if not self.pins.get(name):
            return "none"
        x0, y0, x1, y1 = self.bounds(name)
        if x0 == self.die[0]:
            return "west"
        if x1 == self.die[2]:
            return "east"
        if y0 == self.die[1]:
            return "south"
        if y1 == self.die[3]:
            return "north"
        return "inside"

    def on_side(self, side):
        return [name for name in self.pins if self.side(name) == side]

    def where(self, name):
        shapes = self.pins.get(name)
        if shapes is None:
            return f"not in {self.label}"
        if not shapes:
            return f"no shape in {self.label}"
        layer, x0, y0, x1, y1 = shapes[0]
        return f"{layer} ({self.um(x0):.3f}, {self.um(y0):.3f}) in {self.label}"

    def layers(self, names):
        counts = Counter(shape[0] for name in names for shape in self.pins[name])
        return " ".join(f"{layer} {number}" for layer, number in sorted(counts.items()))


class Netlist:
    def __init__(self, layout):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        self.sources = {}
        masters = {}
        for inst in layout.block.getInsts():
            master = inst.getMaster()
            info = masters.get(master.getName())
            if info is None:
                info = masters[master.getName()] = Master(master)
            if info.kind == "physical":
                continue
            name = inst.getName()
            self.cells[name] = info
            iterms = inst.getITerms()
            feed = None
            if info.repeater:
                net = iterms[info.inputs[0][0]].getNet()
                feed = net.getId() if net is not None else None
            else:
                for index, pin in info.inputs:
                    net = iterms[index].getNet()
                    self.loads[(name, pin)] = net.getId() if net is not None else None
            for index, pin in info.outputs:
                net = iterms[index].getNet()
                if net is not None:
                    self.drivers.setdefault(net.getId(), []).append((name, pin, info, feed))

        for bterm in layout.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = bterm.getNet()
            if bterm.getIoType() == "INPUT":
                if net is not None:
                    self.drivers.setdefault(net.getId(), []).append((bterm.getName(), None, None, None))
            else:
                self.outputs[bterm.getName()] = net.getId() if net is not None else None
        self.open_nets = {net.getId(): net.getName() for net in layout.block.getNets()
                          if net.getId() not in self.drivers}

    def source(self, net):
        """The port, cell pin or constant behind a net, through buffers and inverters, and the inversion."""
        if net is None:
            return ("unconnected",), 0
        path = []
        parity = 0
        while True:
            if net in self.sources:
                origin, rest = self.sources[net]
                parity ^= rest
                break
            if any(net == step for step, _ in path):
                origin = ("loop",)
                break
            path.append((net, parity))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                origin = ("open", self.open_nets.get(net)) if not drivers else \
                    ("several drivers", tuple(sorted(f"{name}/{pin}" for name, pin, _, _ in drivers)))
                break
            name, pin, info, feed = drivers[0]
            if info is None:
                origin = ("port", name)
                break
            if info.kind == "tie":
                origin = ("constant", TIE[info.function])
                break
            if not info.repeater:
                origin = ("pin", name, pin)
                break
            if feed is None:
                origin = ("unconnected",)
                break
            parity ^= info.kind == "inverter"
            net = feed
        for step, at in path:
            self.sources[step] = (origin, parity ^ at)
        if origin[0] == "constant":
            return ("constant", origin[1] ^ parity), 0
        return origin, parity


def liberty_files():
    """The Liberty files that the flow reads, as the platform config names them for flow/config.mk."""
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(ROOT, "flow", "config.mk"),
               "-f", os.path.join(PLATFORM, "config.mk"), f"PROJECT_DIR={ROOT}", f"PLATFORM_DIR={PLATFORM}",
               "--eval", "print-%: ; @echo '$($*)'", "print-LIB_FILES"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        error = result.stderr.strip().splitlines() or [f"status {result.returncode}"]
        raise RuntimeError(f"make could not read LIB_FILES from {PLATFORM}/config.mk: {error[-1]}")
    paths = result.stdout.split()
    if not paths:
        raise RuntimeError(f"{PLATFORM}/config.mk names no Liberty files")
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"Liberty file {missing[0]} does not exist")
    return paths


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.buses = False

    @property
    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")
QUOTED = re.compile(r"\"[^\"]*\"")


def read_liberty(paths, wanted):
    """Pin directions, output functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            groups = []
            cell = None
            comment = False
            for line in stream:
                if comment or "/*" in line:
                    line, comment = uncomment(line, comment)
                if "{" not in line and "}" not in line and (cell is None or ":" not in line):
                    continue

                # Groups opened on the line
                group = GROUP.search(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    groups.append((kind, name))
                    if kind == "cell" and len(groups) == 2:
                        cell = LibertyCell(name) if name in wanted and name not in cells else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and len(groups) == 3:
                        cell.sequential |= kind in SEQUENTIAL
                        cell.buses |= kind in ("bus", "bundle")

                # Pin attributes directly in a pin group of a wanted cell
                if cell is not None and len(groups) == 3 and groups[-1][0] == "pin":
                    pin = groups[-1][1]
                    for attribute in ATTRIBUTE.finditer(line):
                        key, value = attribute.group(1), attribute.group(2).strip('"').strip()
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value

                # Groups closed on the line
                for _ in range(QUOTED.sub("", line).count("}")):
                    if not groups:
                        raise ValueError(f"{path}: a brace closes no group")
                    kind, _ = groups.pop()
                    if kind == "cell" and len(groups) == 1:
                        cell = None
            if groups:
                raise ValueError(f"{path}: {len(groups)} groups left open at the end")
    return cells


def uncomment(line, comment):
    text = ""
    while line:
        if comment:
            end = line.find("*/")
            if end < 0:
                return text, True
            line = line[end + 2:]
            comment = False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text += line[:start]
            line = line[start + 2:]
            comment = True
    return text, comment


TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])\b|([!'*&|+^()]))")


class Function:
    """A Liberty boolean function, evaluated on whole truth tables held as integers."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while text[position:].strip():
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"unexpected {text[position:].strip()[:8]!r} in {text!r}")
            name, constant, operator = match.groups()
            self.tokens.append(("name", name) if name else ("constant", int(constant)) if constant else
                               (operator, operator))
            position = match.end()
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"unexpected {self.tokens[self.position][1]!r} in {text!r}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def either(self):
        node = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.exclusive()
        while True:
            if self.peek() in ("*", "&"):
                self.take()
            elif self.peek() not in ("name", "constant", "(", "!"):
                return node
            node = ("and", node, self.exclusive())

    def exclusive(self):
        node = self.inverse()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.inverse())
        return node

    def inverse(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.inverse())
        else:
            node = self.operand()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def operand(self):
        kind = self.peek()
        if kind is None:
            raise ValueError(f"{self.text!r} ends early")
        kind, value = self.take()
        if kind == "(":
            node = self.either()
            if self.peek() != ")":
                raise ValueError(f"unbalanced parentheses in {self.text!r}")
            self.take()
            return node
        if kind in ("name", "constant"):
            return (kind, value)
        raise ValueError(f"unexpected {value!r} in {self.text!r}")

    def table(self, columns, full):
        return self.evaluate(self.tree, columns, full)

    def evaluate(self, node, columns, full):
        kind = node[0]
        if kind == "name":
            if node[1] not in columns:
                raise ValueError(f"{self.text!r} reads {node[1]}, which is not an input")
            return columns[node[1]]
        if kind == "constant":
            return full if node[1] else 0
        if kind == "not":
            return full ^ self.evaluate(node[1], columns, full)
        left = self.evaluate(node[1], columns, full)
        right = self.evaluate(node[2], columns, full)
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def truth_tables(cell, inputs, wiring):
    """Each output of a cell over the truth table of the inputs, with input pin p reading column wiring[p]."""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    columns = {}
    for index, pin in enumerate(inputs):
        columns[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    wired = {pin: columns[wiring.get(pin, pin)] for pin in inputs}
    return {pin: Function(cell.functions[pin]).table(wired, full) for pin in cell.outputs}


def swap_refusal(a0_cell, b0_cell, wiring):
    """Why a cell's function does not allow B0's exchange of its inputs, or None where it does."""
    for cell in (a0_cell, b0_cell):
        if cell.sequential:
            return f"{cell.name} is sequential"
        if cell.buses:
            return f"{cell.name} has bus pins"
        if not cell.outputs:
            return f"{cell.name} has no outputs in Liberty"
        blank = [pin for pin in cell.outputs if pin not in cell.functions]
        if blank:
            return f"output {blank[0]} of {cell.name} has no function"
    inputs = a0_cell.inputs
    if b0_cell.inputs != inputs or b0_cell.outputs != a0_cell.outputs:
        return f"{a0_cell.name} and {b0_cell.name} have other pins"
    strange = sorted(pin for pin in wiring if pin not in inputs)
    if strange:
        return f"{strange[0]} is not an input of {a0_cell.name} in Liberty"
    if len(inputs) > MAX_INPUTS:
        return f"{a0_cell.name} has {len(inputs)} inputs, more than the {MAX_INPUTS} that are evaluated"
    try:
        before = truth_tables(a0_cell, inputs, {})
        after = truth_tables(b0_cell, inputs, wiring)
    except ValueError as error:
        return f"function not evaluated: {error}"
    changed = [pin for pin in before if before[pin] != after[pin]]
    if changed:
        return f"{changed[0]} = {a0_cell.functions[changed[0]]} changes"
    return None


def exchanges(changes):
    """Each way of reading every differing pin's B0 source as the A0 source of another of them."""
    pins = sorted(changes)

    def extend(index, wiring):
        if index == len(pins):
            yield dict(wiring)
            return
        pin = pins[index]
        for other in pins:
            if other not in wiring.values() and changes[other][0] == changes[pin][1]:
                wiring[pin] = other
                yield from extend(index + 1, wiring)
                del wiring[pin]

    yield from extend(0, {})


def judge_swaps(differing, a0_net, b0_net):
    """Cells whose differing inputs exchanged their A0 sources, split into those the function allows and not."""
    candidates = sorted(name for name, changes in differing.items()
                        if len(changes) > 1 and Counter(a for a, _ in changes.values()) ==
                        Counter(b for _, b in changes.values()))
    if not candidates:
        return {}, {}
    masters = {net.cells[name].name for name in candidates for net in (a0_net, b0_net)}
    try:
        paths = liberty_files()
        print(f"Reading the Liberty functions of {count(len(masters), 'master')} from "
              f"{count(len(paths), 'file')}", flush=True)
        cells = read_liberty(paths, masters)
    except (OSError, RuntimeError, ValueError) as error:
        return {}, {name: f"Liberty not read: {error}" for name in candidates}

    swapped = {}
    refused = {}
    for name in candidates:
        a0_master = a0_net.cells[name].name
        b0_master = b0_net.cells[name].name
        missing = [master for master in (a0_master, b0_master) if master not in cells]
        if missing:
            refused[name] = f"no Liberty cell {missing[0]}"
            continue
        reason = None
        for wiring in exchanges(differing[name]):
            reason = swap_refusal(cells[a0_master], cells[b0_master], wiring)
            if reason is None:
                swapped[name] = wiring
                break
        if name not in swapped:
            refused[name] = reason or "no exchange of the A0 sources found"
    return swapped, refused


def describe(source):
    origin, parity = source
    kind = origin[0]
    if kind == "port":
        text = f"port {origin[1]}"
    elif kind == "pin":
        text = f"{origin[1]}/{origin[2]}"
    elif kind == "constant":
        text = f"constant {origin[1]}"
    elif kind == "open":
        text = f"undriven net {origin[1]}"
    elif kind == "several drivers":
        text = f"{len(origin[1])} drivers ({first(list(origin[1]))})"
    else:
        text = kind
    return ("inverted " if parity else "") + text


def check_outline(report, a0, b0):
    width = [layout.um(layout.die[2] - layout.die[0]) for layout in (a0, b0)]
    height = [layout.um(layout.die[3] - layout.die[1]) for layout in (a0, b0)]
    passed = a0.dbu == b0.dbu and a0.die[:2] == b0.die[:2] and \
        a0.die[3] - a0.die[1] == b0.die[3] - b0.die[1] and b0.die[2] <= a0.die[2]
    detail = f"A0 {width[0]:.3f} x {height[0]:.3f} um, B0 {width[1]:.3f} x {height[1]:.3f} um"
    if a0.dbu != b0.dbu:
        detail += f", {a0.dbu} and {b0.dbu} units per um"
    elif a0.die[:2] != b0.die[:2]:
        detail += ", lower-left corners differ"
    elif not passed:
        detail += ", B0 must have the height of A0 and be no wider"
    report.item("outline", passed, detail)


def check_ports(report, a0, b0):
    missing = sorted(set(a0.pins) - set(b0.pins))
    extra = sorted(set(b0.pins) - set(a0.pins))
    shapeless = sorted({name for layout in (a0, b0) for name, shapes in layout.pins.items() if not shapes})
    inside = sorted(name for name in a0.pins if a0.side(name) == "inside")
    problems = []
    if not a0.pins:
        problems.append("A0 has no signal ports")
    if missing:
        problems.append(f"{len(missing)} missing from B0 ({first(missing)})")
    if extra:
        problems.append(f"{len(extra)} not in A0 ({first(extra)})")
    if shapeless:
        problems.append(f"{len(shapeless)} without a shape ({first(shapeless)})")
    if inside:
        problems.append(f"{len(inside)} off the edges of A0 ({first(inside)})")
    counts = Counter(a0.side(name) for name in a0.pins)
    sides = ", ".join(f"{counts.get(side, 0)} {side}" for side in ("west", "east", "south", "north"))
    report.item("ports", not problems,
                f"{len(a0.pins)} signal ports in both ({sides} on A0)" if not problems else "; ".join(problems))


def check_side(report, side, a0, b0):
    names = sorted(a0.on_side(side))
    if not names:
        # A0 has no north pins, so the item holds B0 to the same
        extra = sorted(b0.on_side(side))
        report.item(f"{side} pins", side == "north" and not extra,
                    f"no {side} pins in A0" + (f", {len(extra)} in B0 ({first(extra)})" if extra else " or B0"))
        return
    moved = [name for name in names if b0.pins.get(name) != a0.pins[name]]
    if moved:
        name = moved[0]
        report.item(f"{side} pins", False,
                    f"{len(moved)} of {len(names)} differ, first {name} {a0.where(name)}, {b0.where(name)}")
    else:
        report.item(f"{side} pins", True,
                    f"{len(names)} pins ({a0.layers(names)} shapes) at the same place, layer and shape in B0")


def check_south_tenth(report, layout):
    name = f"{layout.label} south pins clear of the eastern tenth"
    names = layout.on_side("south")
    if not names:
        report.item(name, False, f"no south pins in {layout.label}")
        return
    width = layout.die[2] - layout.die[0]
    past = sorted(pin for pin in names if 10 * (layout.bounds(pin)[2] - layout.die[0]) >= 9 * width)
    east = max(names, key=lambda pin: layout.bounds(pin)[2])
    limit = layout.um(layout.die[0] + 0.9 * width)
    detail = f"{len(names)} pins, {east} ends furthest east at {layout.um(layout.bounds(east)[2]):.3f} um, " \
             f"limit {limit:.3f} um (0.9 of {layout.um(width):.3f} um)"
    if past:
        detail += f", {len(past)} past it ({first(past)})"
    report.item(name, not past, detail)


def east_order(layout, names):
    return sorted(names, key=lambda name: (-layout.bounds(name)[1], name))


def edge_shapes(layout, name):
    """Pin shapes relative to the east edge and the foot of the pin."""
    foot = layout.bounds(name)[1]
    return tuple((layer, x0 - layout.die[2], y0 - foot, x1 - layout.die[2], y1 - foot)
                 for layer, x0, y0, x1, y1 in layout.pins[name])


def check_east(report, a0, b0):
    a0_east = a0.on_side("east")
    b0_east = b0.on_side("east")
    common = sorted(set(a0_east) & set(b0_east))

    # Pin set on each edge
    missing = sorted(set(a0_east) - set(b0_east))
    extra = sorted(set(b0_east) - set(a0_east))
    if not a0_east:
        report.item("east pins on the edge", False, "no east pins in A0")
    elif missing or extra:
        problems = []
        if missing:
            problems.append(f"{len(missing)} of A0's off B0's east edge, first {missing[0]} {b0.where(missing[0])}")
        if extra:
            problems.append(f"{len(extra)} on B0's east edge that A0 has elsewhere ({first(extra)})")
        report.item("east pins on the edge", False, "; ".join(problems))
    else:
        report.item("east pins on the edge", True,
                    f"{len(a0_east)} pins, at x = {a0.um(a0.die[2]):.3f} um on A0 and {b0.um(b0.die[2]):.3f} um on B0")
    if not common:
        for name in ("east pin order", "east pin pitch", "east pin shapes"):
            report.item(name, False, "no east pins on the edges of both outlines")
        return

    # Order north to south
    a0_order = east_order(a0, common)
    b0_order = east_order(b0, common)
    if a0_order == b0_order:
        report.item("east pin order", True,
                    f"{len(common)} pins north to south from {a0_order[0]} to {a0_order[-1]} in both")
    else:
        index = next(i for i, (a, b) in enumerate(zip(a0_order, b0_order)) if a != b)
        report.item("east pin order", False,
                    f"breaks at position {index + 1} from the north, {a0_order[index]} in A0 and "
                    f"{b0_order[index]} in B0")

    # Pitch between neighbours
    a0_steps = [a0.bounds(a)[1] - a0.bounds(b)[1] for a, b in zip(a0_order, a0_order[1:])]
    b0_steps = [b0.bounds(a)[1] - b0.bounds(b)[1] for a, b in zip(b0_order, b0_order[1:])]
    if not a0_steps:
        report.item("east pin pitch", False, "a single east pin has no pitch")
    elif a0_steps == b0_steps:
        values = sorted(set(a0_steps))
        pitch = f"{a0.um(values[0]):.3f} um" if len(values) == 1 else \
            f"{a0.um(values[0]):.3f} to {a0.um(values[-1]):.3f} um"
        report.item("east pin pitch", True, f"{len(a0_steps)} steps of {pitch} in both")
    else:
        index = next(i for i, (a, b) in enumerate(zip(a0_steps, b0_steps)) if a != b)
        differ = sum(a != b for a, b in zip(a0_steps, b0_steps))
        report.item("east pin pitch", False,
                    f"{differ} steps differ, first below {b0_order[index]}: {a0.um(a0_steps[index]):.3f} um in A0, "
                    f"{b0.um(b0_steps[index]):.3f} um in B0")

    # Layer and shape from the edge
    differ = [name for name in common if edge_shapes(a0, name) != edge_shapes(b0, name)]
    if differ:
        name = differ[0]
        report.item("east pin shapes", False,
                    f"{len(differ)} of {len(common)} differ, first {name} {edge_shapes(a0, name)} in A0, "
                    f"{edge_shapes(b0, name)} in B0 (dbu from the edge)")
    else:
        layer, x0, y0, x1, y1 = edge_shapes(a0, common[0])[0]
        report.item("east pin shapes", True,
                    f"{len(common)} pins ({a0.layers(common)} shapes), each {a0.um(x1 - x0):.3f} x "
                    f"{a0.um(y1 - y0):.3f} um against the edge in both")

    # Pin table for the report
    width = max(len(name) for name in a0_east)
    report.appendix += ["", "East pins of A0, north to south", "",
                        f"{'pin':<{width}}  {'A0 y (um)':>10}  {'B0 y (um)':>10}  layer"]
    for name in east_order(a0, a0_east):
        b0_y = f"{b0.um(b0.bounds(name)[1]):10.3f}" if b0.pins.get(name) else f"{'-':>10}"
        layers = "/".join(sorted({shape[0] for shape in a0.pins[name]}))
        if b0.pins.get(name) and {shape[0] for shape in b0.pins[name]} != {shape[0] for shape in a0.pins[name]}:
            layers += " (B0 " + "/".join(sorted({shape[0] for shape in b0.pins[name]})) + ")"
        report.appendix.append(f"{name:<{width}}  {a0.um(a0.bounds(name)[1]):10.3f}  {b0_y}  {layers}")


def listing(report, title, lines):
    if lines:
        report.appendix += ["", title, ""] + lines


def check_netlist(report, a0, b0):
    print("Reading the A0 netlist", flush=True)
    a0_net = Netlist(a0)
    print("Reading the B0 netlist", flush=True)
    b0_net = Netlist(b0)

    # Cells beyond A0's
    added = sorted(name for name, info in b0_net.cells.items() if name not in a0_net.cells and not info.repeater)
    repeaters = sum(1 for name, info in b0_net.cells.items() if name not in a0_net.cells and info.repeater)
    if added:
        kinds = Counter(b0_net.cells[name].function for name in added).most_common(FIRST)
        report.item("added cells", False,
                    f"{count(len(added), 'cell')} of B0 neither in A0 nor a buffer or inverter "
                    f"({', '.join(f'{kind} {number}' for kind, number in kinds)}), first {first(added)}")
    else:
        report.item("added cells", True,
                    f"none beyond {repeaters:,} buffers and inverters ({len(b0_net.cells):,} cells in B0, "
                    f"{len(a0_net.cells):,} in A0)")
    listing(report, "B0 cells that are neither A0 cells nor buffers or inverters",
            [f"{name}  {b0_net.cells[name].name}" for name in added])

    # A0 cells that B0 lacks
    logic = [name for name, info in a0_net.cells.items() if not info.repeater]
    removed = sorted(name for name in logic if name not in b0_net.cells)
    report.item("removed cells", not removed and bool(logic),
                f"{len(removed):,} of A0's {len(logic):,} cells other than buffers and inverters missing from B0"
                + (f", first {first(removed)}" if removed else ""))
    listing(report, "A0 cells missing from B0", [f"{name}  {a0_net.cells[name].name}" for name in removed])

    # Masters of another function
    # A buffer or inverter of A0 may be removed and another added under the same name: B0's clock tree
    # names its cells as A0's did (clkload1023 is an inverter in A0 and a buffer in B0). Such pairs are
    # left to the check of pin connections, which traces the nets through buffers and inverters.
    kept = [name for name in a0_net.cells if name in b0_net.cells]
    reused = [name for name in kept if a0_net.cells[name].repeater and b0_net.cells[name].repeater
              and a0_net.cells[name].function != b0_net.cells[name].function]
    changed = sorted(name for name in kept if a0_net.cells[name].function != b0_net.cells[name].function
                     and not (a0_net.cells[name].repeater and b0_net.cells[name].repeater))
    resized = sum(1 for name in kept if a0_net.cells[name].name != b0_net.cells[name].name)
    if changed:
        name = changed[0]
        report.item("cell functions", False,
                    f"{count(len(changed), 'A0 cell')} of another function in B0, first {name} "
                    f"{a0_net.cells[name].name} in A0, {b0_net.cells[name].name} in B0")
    else:
        report.item("cell functions", bool(kept),
                    f"{len(kept):,} cells in both, {resized:,} of them on another drive strength or Vt, "
                    f"{len(reused):,} buffer or inverter names used for the other kind")
    listing(report, "A0 cells of another function in B0",
            [f"{name}  {a0_net.cells[name].name}  {b0_net.cells[name].name}" for name in changed])

    # Logical nets on each cell pin and output port
    print("Tracing the nets of both netlists through buffers and inverters", flush=True)
    rewired = []
    differing = {}
    pins = 0
    for (name, pin), net in a0_net.loads.items():
        if name not in b0_net.cells:
            continue
        pins += 1
        a0_source = a0_net.source(net)
        b0_source = b0_net.source(b0_net.loads[(name, pin)]) if (name, pin) in b0_net.loads else (("no pin",), 0)
        if a0_source != b0_source:
            differing.setdefault(name, {})[pin] = (a0_source, b0_source)
    for port, net in a0_net.outputs.items():
        pins += 1
        a0_source = a0_net.source(net)
        b0_source = b0_net.source(b0_net.outputs[port]) if port in b0_net.outputs else (("no port",), 0)
        if a0_source != b0_source:
            rewired.append((f"port {port}", "port", a0_source, b0_source))

    # Inputs exchanged where the cell's function is symmetric in them
    swapped, refused = judge_swaps(differing, a0_net, b0_net)
    exchanged = []
    for name, changes in differing.items():
        for pin, (a0_source, b0_source) in changes.items():
            entry = (f"{name}/{pin}", pin, a0_source, b0_source)
            (exchanged if name in swapped else rewired).append(entry)
    rewired.sort()
    exchanged.sort()
    swaps = f"{count(len(exchanged), 'pin')} on {count(len(swapped), 'cell')} swapped on symmetric inputs"

    if rewired:
        kinds = Counter(pin for _, pin, _, _ in rewired).most_common(FIRST)
        shown = "; ".join(f"{name} from {describe(a)} in A0, {describe(b)} in B0" for name, _, a, b in rewired[:FIRST])
        report.item("pin connections", False,
                    f"{len(rewired):,} of {pins:,} pins on another logical net "
                    f"({', '.join(f'{pin} {number:,}' for pin, number in kinds)})"
                    + (f" besides {swaps}" if swapped else "") + f", first {shown}")
    elif swapped:
        report.item("pin connections", True,
                    f"{pins - len(exchanged):,} of {pins:,} cell pins and output ports on the same logical net, "
                    f"through buffers and inverters, {swaps}")
    else:
        report.item("pin connections", pins > 0,
                    f"{pins:,} cell pins and output ports on the same logical net, through buffers and inverters")
    listing(report, "Pins on another logical net (A0 source, B0 source)",
            [f"{name}  {describe(a)}  {describe(b)}" for name, _, a, b in rewired])
    listing(report, "Cells with exchanged inputs not accepted as swaps (cell, pins, reason)",
            [f"{name}  {', '.join(sorted(differing[name]))}  {refused[name]}" for name in sorted(refused)])
    listing(report, "Pins swapped on symmetric inputs (A0 source, B0 source, B0 master)",
            [f"{name}  {describe(a)}  {describe(b)}  {b0_net.cells[name.rsplit('/', 1)[0]].name}"
             for name, _, a, b in exchanged])


def work(args):
    report = Report()
    report.header(f"Comparing A0 {args.a0} with B0 {args.b0}")
    missing = [f"the {label} database {path} does not exist"
               for label, path in (("A0", args.a0), ("B0", args.b0)) if not os.path.isfile(path)]
    status = 2
    try:
        if missing:
            report.skip(" and ".join(missing))
        else:
            print(f"Reading A0 {args.a0}", flush=True)
            a0 = Layout("A0", args.a0)
            print(f"Reading B0 {args.b0}", flush=True)
            b0 = Layout("B0", args.b0)
            check_outline(report, a0, b0)
            check_ports(report, a0, b0)
            for side in ("west", "north", "south"):
                check_side(report, side, a0, b0)
            check_south_tenth(report, a0)
            check_south_tenth(report, b0)
            check_east(report, a0, b0)
            check_netlist(report, a0, b0)
            report.skip("the comparison stopped before it")
            status = 1
    except Exception as error:
        report.skip(f"the comparison stopped: {error!r}")
    failed = report.close()
    report.write(args.report)
    return status if failed else 0


def supervise(args):
    # Run the comparison in a child, since OpenROAD aborts on an unreadable database and the items must still fail
    openroad = os.environ.get("OPENROAD", "openroad")
    command = [openroad, "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__),
               "--worker", "--a0", args.a0, "--b0", args.b0]
    if args.report:
        command += ["--report", args.report]
    report = Report()
    closed = False
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        report.skip(f"OpenROAD could not start: {error}")
        report.close()
        report.write(args.report)
        return 2
    for line in process.stdout:
        print(line, end="", flush=True)
        report.record(line.rstrip("\n"))
        closed = closed or line.startswith("compare_pins:")
    status = process.wait()
    if closed:
        return status
    report.skip(f"OpenROAD stopped on signal {-status}" if status < 0 else f"OpenROAD stopped with status {status}")
    report.close()
    report.write(args.report)
    return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True)
    parser.add_argument("--b0", required=True)
    parser.add_argument("--report")
    parser.add_argument("--worker", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.worker and odb is None:
        print("FAIL compare_pins could not run: no odb module outside OpenROAD", flush=True)
        sys.exit(2)
    sys.exit(work(args) if args.worker else supervise(args))


if __name__ == "__main__":
    main()
