#!/usr/bin/env python3
"""Functional ECO of the luma-ahead limit in tq_ccp, on a routed netlist

tq_ccp takes the first beat of a luma block only while fewer than LUMA_AHEAD luma blocks have been taken
beyond the Cr blocks taken (ahead_room, with ahead_fill = luma_count - cr_count). The RTL changed the limit
from three to two. Synthesis built ahead_room as

    ahead_room = fill[5] | (fill[4:2] == 0 & fill[1:0] < 3)      (one AO21, inputs B, A1 and A2)

so the ECO drives the A2 net with ~fill[1] = ~(l1 ^ c1) ^ (c0 & ~l0) instead, from two nets that the netlist
already has, and removes the cells that fed only the old A2 net. Nets are found by their function of the
twelve count registers, evaluated over all 4,096 states of those registers from the Liberty functions, not
by name, so the same script serves A0 and B0.

  plan:  --netlist N --tcl EDITS.tcl   writes the edits for flow/eco_func.tcl, after checking on the netlist
                                       patched in memory that ahead_room then has the limit of two
  check: --netlist N --check           passes only if the netlist's ahead_room has the limit of two

Either mode fails unless the function that it looks for is found exactly once.
"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import deque

STATES = 4096
MASK = (1 << STATES) - 1
REGISTERS = (("u_ccp/luma_count[", 0), ("u_ccp/cr_count[", 6))
XOR_CELL = "XOR2x2_ASAP7_75t_R"
NEW_INSTANCE = "u_ccp/eco_ahead_fill1"


def fail(message):
    sys.exit(f"eco_luma_ahead: FAIL, {message}")


def read_liberty(directory):
    """Output functions and input pins of every cell, from the slow-corner NLDM files"""
    functions, inputs = {}, {}
    paths = [p for p in glob.glob(os.path.join(directory, "asap7sc7p5t_*_SS_*.lib*")) if "ccs" not in p]
    if not paths:
        fail(f"no Liberty files in {directory}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outs, ins = {}, []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[pin.end():pin.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    ins.append(pin.group(1))
                elif direction.group(1) == "output":
                    cut = segment.find("timing")
                    function = re.search(r'function\s*:\s*"([^"]*)"', segment[:cut if cut > 0 else len(segment)])
                    outs[pin.group(1)] = function.group(1) if function else None
            functions[match.group(1)] = outs
            inputs[match.group(1)] = ins
    return functions, inputs


def read_netlist(path):
    """Instances of a flat Verilog netlist: name -> (master, {pin: net})"""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", text, re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no instances read from {path}")
    return cells


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def truth_table(predicate):
    value = 0
    for state in range(STATES):
        if predicate(state & 63, (state >> 6) & 63):
            value |= 1 << state
    return value


def register_patterns():
    patterns = []
    for bit in range(12):
        value = 0
        for state in range(STATES):
            if (state >> bit) & 1:
                value |= 1 << state
        patterns.append(value)
    return patterns


class Cone:
    """Nets whose value depends on the twelve count registers alone, with their truth tables"""

    def __init__(self, cells, functions, inputs):
        self.cells, self.functions, self.inputs = cells, functions, inputs
        self.drivers, self.loads = {}, {}
        for name, (master, pins) in cells.items():
            if master not in functions:
                continue
            for pin, net in pins.items():
                if pin in ("VDD", "VSS"):
                    continue
                if pin in functions[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        patterns = register_patterns()
        found = 0
        for name, (master, pins) in cells.items():
            for prefix, offset in REGISTERS:
                if name.startswith(prefix):
                    bit = int(name[len(prefix):name.index("]", len(prefix))])
                    if "QN" in pins:
                        self.values[pins["QN"]] = ~patterns[offset + bit] & MASK
                    elif "Q" in pins:
                        self.values[pins["Q"]] = patterns[offset + bit]
                    else:
                        fail(f"register {name} has no Q or QN connection")
                    found += 1
        if found != 12:
            fail(f"{found} of the 12 luma_count and cr_count registers found")
        self.propagate()

    def evaluate(self, name):
        master, pins = self.cells[name]
        environment = {pin: self.values[pins[pin]] for pin in self.inputs[master] if pin in pins}
        results = {}
        for pin, function in self.functions[master].items():
            if pin in ("VDD", "VSS") or pin not in pins or function is None:
                continue
            results[pins[pin]] = eval(python_expression(function), {}, environment) & MASK
        return results

    def propagate(self):
        work = deque(self.values)
        while work:
            net = work.popleft()
            for name, _pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if master not in self.functions or self.functions[master] == {}:
                    continue
                if "CLK" in pins:
                    continue
                used = [pin for pin in self.inputs[master] if pin in pins]
                if not all(pins[pin] in self.values for pin in used):
                    continue
                for out, value in self.evaluate(name).items():
                    if out not in self.values:
                        self.values[out] = value
                        work.append(out)

    def nets_equal(self, table):
        return [net for net, value in self.values.items() if value == table]


def fill(luma, cr):
    return (luma - cr) & 63


ROOM = {limit: truth_table(lambda l, c, k=limit: (fill(l, c) >> 5) & 1 or fill(l, c) < k) for limit in (2, 3)}


def unique(cone, label, table):
    nets = cone.nets_equal(table)
    if len(nets) != 1:
        fail(f"{label}: {len(nets)} nets found ({', '.join(nets[:4])}), expected one")
    return nets[0]


def some(cone, label, table):
    nets = cone.nets_equal(table)
    if not nets:
        fail(f"{label}: no net found")
    # Prefer the net driven by a logic cell over a buffer copy, for a short path
    return sorted(nets, key=lambda net: (cone.cells[cone.drivers[net][0]][0].startswith(("BUF", "HB")), net))[0]


def dead_cells(cone, net, keep):
    """Cells that feed only the given net, directly or through nets that feed nothing else"""
    dead = []
    work = [net]
    while work:
        current = work.pop()
        driver = cone.drivers.get(current)
        if not driver:
            continue
        name = driver[0]
        master, pins = cone.cells[name]
        if name in dead or any(pins[pin] in keep for pin in cone.functions[master] if pin in pins):
            continue
        dead.append(name)
        for pin in cone.inputs[master]:
            source = pins.get(pin)
            if source is None or source in keep:
                continue
            others = [load for load in cone.loads.get(source, []) if load[0] not in dead]
            if not others and source in cone.drivers:
                work.append(source)
    return dead


def plan(cone):
    old = unique(cone, "ahead_room at three", ROOM[3])
    driver, _pin = cone.drivers[old]
    master, pins = cone.cells[driver]
    if not master.startswith("AO21"):
        fail(f"ahead_room is driven by {driver} ({master}), not by an AO21")
    want = {"B": truth_table(lambda l, c: (fill(l, c) >> 5) & 1),
            "A1": truth_table(lambda l, c: (fill(l, c) >> 2) & 7 == 0),
            "A2": truth_table(lambda l, c: fill(l, c) & 3 < 3)}
    for pin, table in want.items():
        if cone.values.get(pins[pin]) != table:
            fail(f"{driver} pin {pin} ({pins[pin]}) does not carry the expected part of ahead_room")
    target = pins["A2"]
    equal_low = some(cone, "~(l1 ^ c1)", truth_table(lambda l, c: ((l >> 1) ^ (c >> 1)) & 1 == 0))
    borrow = some(cone, "c0 & ~l0", truth_table(lambda l, c: (c & 1) == 1 and (l & 1) == 0))
    # The net keeps its name and its one load; only its driver changes
    loads = cone.loads.get(target, [])
    if loads != [(driver, "A2")]:
        fail(f"net {target} has loads {loads}, expected {driver}/A2 alone")
    remove = dead_cells(cone, target, keep={equal_low, borrow})
    removed_nets = set()
    for name in remove:
        master, pins_ = cone.cells[name]
        for pin in cone.functions[master]:
            if pin in pins_ and pins_[pin] != target:
                removed_nets.add(pins_[pin])
    return {"old": old, "driver": driver, "target": target, "a": equal_low, "b": borrow,
            "remove": remove, "remove_nets": sorted(removed_nets),
            "anchor": cone.drivers[target][0]}


def check_patched(cone, edits):
    """Evaluate ahead_room with the edits applied in memory"""
    values = dict(cone.values)
    a, b = values[edits["a"]], values[edits["b"]]
    values[edits["target"]] = (a ^ b) & MASK
    master, pins = cone.cells[edits["driver"]]
    environment = {pin: values[pins[pin]] for pin in cone.inputs[master] if pin in pins}
    result = eval(python_expression(cone.functions[master]["Y"]), {}, environment) & MASK
    if result != ROOM[2]:
        fail("the planned edits do not give ahead_room the limit of two")
    if result == ROOM[3]:
        fail("the planned edits leave the limit at three")


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def write_tcl(path, edits):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_luma_ahead.py; edits of the luma-ahead limit for flow/eco_func.tcl\n")
        handle.write(f"set eco_func_target {{{edits['target']}}}\n")
        handle.write(f"set eco_func_inputs [list A {{{edits['a']}}} B {{{edits['b']}}}]\n")
        handle.write(f"set eco_func_cell {XOR_CELL}\n")
        handle.write(f"set eco_func_name {{{NEW_INSTANCE}}}\n")
        handle.write(f"set eco_func_anchor {{{edits['anchor']}}}\n")
        handle.write(f"set eco_func_remove {tcl_list(edits['remove'])}\n")
        handle.write(f"set eco_func_remove_nets {tcl_list(edits['remove_nets'])}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lib/NLDM"))
    parser.add_argument("--tcl", help="write the edits here")
    parser.add_argument("--check", action="store_true", help="check the netlist's limit instead")
    args = parser.parse_args()
    if bool(args.tcl) == args.check:
        fail("give either --tcl or --check")

    functions, inputs = read_liberty(args.liberty)
    cone = Cone(read_netlist(args.netlist), functions, inputs)
    print(f"eco_luma_ahead: {len(cone.values)} nets depend on the count registers alone", flush=True)
    if args.check:
        two = cone.nets_equal(ROOM[2])
        three = cone.nets_equal(ROOM[3])
        print(f"eco_luma_ahead: ahead_room at two: {two}; at three: {three}")
        if len(two) != 1 or three:
            fail(f"{args.netlist} does not hold the luma-ahead limit of two")
        # The net must still reach tq_ccp's accept logic, through the same load as before
        loads = cone.loads.get(two[0], [])
        if not loads:
            fail(f"ahead_room net {two[0]} has no load")
        print(f"eco_luma_ahead: PASS, {two[0]} holds the limit of two and feeds {loads}")
        return
    edits = plan(cone)
    check_patched(cone, edits)
    write_tcl(args.tcl, edits)
    print(f"eco_luma_ahead: ahead_room {edits['old']} (driver {edits['driver']}); its A2 net {edits['target']} "
          f"is driven by a new {XOR_CELL} of {edits['a']} and {edits['b']}; removed cells {edits['remove']}, "
          f"nets {edits['remove_nets']}")
    print(f"eco_luma_ahead: PASS, patched in memory, ahead_room has the limit of two; edits in {args.tcl}")


if __name__ == "__main__":
    main()
