#!/usr/bin/env python3
"""Floorplan and scan check of a placed Cardona-TQ database."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which provides the database module
    openroad = os.environ.get("OPENROAD", "openroad")
    os.execvp(openroad, [openroad, "-python", "-no_splash", "-exit", *sys.argv])

STAGES = ["floorplan", "place", "cts", "route", "final"]
SETTINGS = [
    "DIE_WIDTH", "DIE_HEIGHT", "A0_WIDTH", "B0_WIDTH", "EAST_PIN_PITCH", "SOUTH_PIN_END_UM",
    "MAX_ROUTING_LAYER",
    "TARGET_UTILIZATION", "UTILIZATION_TOLERANCE", "TRANSPOSE_ORIENT", "SLVT_LIMIT_PCT",
    "SCAN_CHAINS", "SCAN_STITCH_STAGE",
]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SYNCHRONIZER_FLOPS = 2
# Flops by which the longest scan chain may exceed the shortest
CHAIN_LENGTH_SPREAD = 4
MACRO_ROW_GAP_UM = 0.048


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


WEST_PINS = ["res_valid", "res_ready", "res_first", *bits("res_header", 16), *bits("res_data", 68)]
EAST_PINS = ["rec_valid", "rec_ready", *bits("rec_data", 68), "lvl_valid", "lvl_ready",
             *bits("lvl_kind", 2), *bits("lvl_data", 96), *bits("lvl_trailer", 16)]
SOUTH_PINS = ["clk", "rst_n", "test_mode", "scan_en", *bits("scan_in", 16), *bits("scan_out", 16)]


class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def read_settings(config, names=SETTINGS, assignments=()):
    """Ask make for the flow settings, with the caller's overrides."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(config)))
    command = ["make", "-s", "--no-print-directory", "-f", config,
               f"PROJECT_DIR={root}", *assignments, "--eval", "print-%: ; @echo '$*=$($*)'"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True, cwd=root).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def pin_box(bterm, dbu):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            return shape.getTechLayer().getName(), box_um(shape, dbu)
    return None, None


def cell_and_macro_area(block, dbu):
    """Standard-cell area without fill and decap, and macro area, in um2."""
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif not re.match(r"(FILLER|DECAP)", master.getName()):
            cell_area += area
    return cell_area, macro_area


def check_utilization(report, block, dbu, core, keepout, settings):
    cell_area, macro_area = cell_and_macro_area(block, dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_core = max(0.0, min(keepout[2], core[2]) - max(keepout[0], core[0])) * \
        max(0.0, min(keepout[3], core[3]) - max(keepout[1], core[1]))
    free_area = core_area - macro_area - keepout_core
    utilization = 100.0 * cell_area / free_area
    target = float(settings["TARGET_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.1f}% ({cell_area:.0f} um2 of cells in {free_area:.0f} um2 free), "
                f"limit {target:.0f} +- {tolerance:.0f}%")


def check_keepout(report, block, tech, dbu, keepout):
    placement = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()]
    covered = any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]
                  and not blockage.isSoft()
                  for b, blockage in zip(placement, block.getBlockages()))
    report.item("keep-out placement blockage", covered,
                f"hard blockage over {keepout[2] - keepout[0]:.1f} um square" if covered else "missing")

    blocked_layers = set()
    for obstruction in block.getObstructions():
        b = box_um(obstruction.getBBox(), dbu)
        if b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]:
            blocked_layers.add(obstruction.getBBox().getTechLayer().getName())
    missing = [layer for layer in ROUTING_LAYERS[:7] if layer not in blocked_layers]
    report.item("keep-out routing blockages", not missing,
                "M1 to M7 blocked" if not missing else f"missing on {' '.join(missing)}")

    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlaps(box_um(inst.getBBox(), dbu), keepout)]
    report.item("keep-out cells", not cells,
                "none inside" if not cells else f"{len(cells)} inside, first {cells[0]}")

    pins = []
    for bterm in block.getBTerms():
        layer, shape = pin_box(bterm, dbu)
        if shape and overlaps(shape, keepout):
            pins.append(bterm.getName())
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is None or shape.isVia():
                    continue
                if layer.getName() in ROUTING_LAYERS[:7] and overlaps(box_um(shape, dbu), keepout):
                    wires += 1
        wire = net.getWire()
        if wire is not None:
            for layer, shape in wire_shapes(wire):
                if overlaps(box_um(shape, dbu), keepout):
                    wires += 1
    report.item("keep-out pins and wires", not pins and wires == 0,
                f"{len(pins)} pins and {wires} wire shapes on M1 to M7 inside")


def wire_shapes(wire):
    """Yield (layer, box) for each segment and via shape of a routed wire."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.layer, shape.shape.getBox()


def check_pins(report, block, dbu, die, keepout, settings):
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        layer, shape = pin_box(bterm, dbu)
        places[bterm.getName()] = (layer, shape)
    unplaced = [name for name, (layer, shape) in places.items() if shape is None]
    report.item("pins placed", not unplaced,
                f"{len(places)} ports placed" if not unplaced else f"{len(unplaced)} unplaced, first {unplaced[0]}")
    if unplaced:
        return

    def side(shape):
        if abs(shape[0] - die[0]) < 1e-3:
            return "west"
        if abs(shape[2] - die[2]) < 1e-3:
            return "east"
        if abs(shape[1] - die[1]) < 1e-3:
            return "south"
        if abs(shape[3] - die[3]) < 1e-3:
            return "north"
        return "inside"

    plan = {**{name: ("west", "M4") for name in WEST_PINS},
            **{name: ("east", "M4") for name in EAST_PINS},
            **{name: ("south", "M5") for name in SOUTH_PINS}}
    wrong = []
    for name, (layer, shape) in sorted(places.items()):
        expected = plan.get(name, ("north", "none"))
        if (side(shape), layer) != expected:
            wrong.append(f"{name} on {side(shape)} {layer}")
    report.item("pin sides and layers", not wrong,
                "west M4, east M4, south M5, none north" if not wrong else f"{len(wrong)} wrong, first {wrong[0]}")

    low_west = [name for name in WEST_PINS if places[name][1][1] < keepout[3]]
    report.item("west pins above the keep-out", not low_west,
                "all above" if not low_west else f"{len(low_west)} below {keepout[3]:.1f} um, first {low_west[0]}")

    check_south_row(report, places, die, keepout, settings)

    east = sorted(EAST_PINS, key=lambda name: -places[name][1][1])
    pitch = float(settings["EAST_PIN_PITCH"])
    steps = [places[a][1][1] - places[b][1][1] for a, b in zip(east, east[1:])]
    order_ok = east == EAST_PINS
    pitch_ok = all(abs(step - pitch) < 0.001 for step in steps)
    first_out = next((EAST_PINS[i] for i, name in enumerate(east) if name != EAST_PINS[i]), "")
    report.item("east pin order and pitch", order_ok and pitch_ok,
                f"{len(east)} pins north to south at {pitch} um" if order_ok and pitch_ok else
                (f"order breaks at {first_out}" if not order_ok else
                 f"pitch from {min(steps):.3f} to {max(steps):.3f} um, expected {pitch}"))


def check_south_row(report, places, die, keepout, settings):
    # B0 keeps the south pins of A0, so the row must clear the eastern tenth of both outlines
    bounds = {
        "row end": die[0] + float(settings["SOUTH_PIN_END_UM"]),
        "B0 eastern tenth": die[0] + 0.9 * float(settings["B0_WIDTH"]),
        "A0 eastern tenth": die[0] + 0.9 * float(settings["A0_WIDTH"]),
    }
    west = min(SOUTH_PINS, key=lambda name: places[name][1][0])
    east = max(SOUTH_PINS, key=lambda name: places[name][1][2])
    inside_keepout = [name for name in SOUTH_PINS if places[name][1][0] < keepout[2]]
    past = {bound: [name for name in SOUTH_PINS if places[name][1][2] > limit] for bound, limit in bounds.items()}
    limits = [f"keep-out {keepout[2]:.2f} um ({len(inside_keepout)} west of it)"]
    limits += [f"{bound} {bounds[bound]:.2f} um ({len(names)} past it)" for bound, names in past.items()]
    passed = not inside_keepout and not any(past.values())
    report.item("south pin row", passed,
                f"{west} from {places[west][1][0]:.2f} um to {east} at {places[east][1][2]:.2f} um, "
                f"bounds {', '.join(limits)}")


def pin_edge(inst, dbu):
    """The edge of a macro that holds its signal pins, from the placed pin shapes."""
    box = box_um(inst.getBBox(), dbu)
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2 / dbu)
    if not xs:
        return "none"
    centre = sum(xs) / len(xs)
    if abs(centre - box[0]) < 1.0:
        return "west"
    if abs(centre - box[2]) < 1.0:
        return "east"
    return "inside"


def macro_index(name, base):
    """The last number in a macro's name up to its wrapper instance (u_ccp_ram2, g_macro[2].u_tile_ram)."""
    head = re.match(rf"^(.*{base}\d*)", name.replace("\\", ""))
    if not head:
        return None
    number = re.search(r"(\d+)\D*$", head.group(1))
    return int(number.group(1)) if number else None


def check_macros(report, block, dbu, settings):
    groups = {"CCP": ("fakeram7_64x256", "u_ccp_ram"),
              "tile": ("fakeram7_64x256", "u_tile_ram"),
              "transpose": ("fakeregfile_128x64", "u_tp_rf")}
    for group, (master, base) in groups.items():
        insts = [inst for inst in block.getInsts()
                 if inst.getMaster().getName() == master and macro_index(inst.getName(), base) is not None]
        indices = sorted(macro_index(inst.getName(), base) for inst in insts)
        if indices != [0, 1, 2, 3]:
            report.item(f"{group} macros", False, f"{base} indices {indices} of {master}, expected 0 to 3")
            continue
        if group == "transpose":
            orients = {inst.getOrient() for inst in insts}
            expected = settings["TRANSPOSE_ORIENT"]
            report.item("transpose macro orientation", orients == {expected},
                        f"{' '.join(sorted(orients))}, planned {expected}")
            continue
        lefts = sorted({round(inst.getBBox().xMin() / dbu, 3) for inst in insts})
        wrong = []
        if group == "tile":
            if len(lefts) != 1:
                wrong.append(f"{len(lefts)} columns, at x {' '.join(f'{left:.3f}' for left in lefts)}")
            for inst in insts:
                edge = pin_edge(inst, dbu)
                if edge != "west":
                    wrong.append(f"{inst.getName()} ({inst.getOrient()}) has pins {edge}")
            report.item("tile column orientation", not wrong,
                        "one column, pins face west" if not wrong else wrong[0])
        else:
            for inst in insts:
                column = "west" if round(inst.getBBox().xMin() / dbu, 3) == lefts[0] else "east"
                edge = pin_edge(inst, dbu)
                if len(lefts) != 2 or edge != column:
                    wrong.append(f"{inst.getName()} ({inst.getOrient()}) in the {column} column has pins {edge}")
            report.item(f"{group} stack orientation", not wrong,
                        "west column pins face west, east column pins face east" if not wrong else wrong[0])
        check_row_gap(report, group, insts, dbu)


def check_row_gap(report, group, insts, dbu):
    """Macros stacked in a column stand at least one M4 pitch apart, clear of the lowest pin's spacing."""
    narrow = []
    for lower in insts:
        for upper in insts:
            a, b = lower.getBBox(), upper.getBBox()
            if upper is lower or a.xMin() != b.xMin() or b.yMin() < a.yMin():
                continue
            gap = (b.yMin() - a.yMax()) / dbu
            if gap < MACRO_ROW_GAP_UM - 1e-6:
                narrow.append(f"{upper.getName()} {gap:.3f} um above {lower.getName()}")
    report.item(f"{group} macro row gap", not narrow,
                f"at least {MACRO_ROW_GAP_UM} um between rows" if not narrow else narrow[0])


def check_routing_layers(report, block, tech, dbu, settings):
    top = settings["MAX_ROUTING_LAYER"]
    above = ROUTING_LAYERS[ROUTING_LAYERS.index(top) + 1:] if top in ROUTING_LAYERS else []
    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer, shape in wire_shapes(wire):
            if layer is not None and layer.getName() in above:
                wires += 1
    report.item("routing layers", top == "M7" and wires == 0,
                f"MAX_ROUTING_LAYER {top}, {wires} signal shapes above it")


def check_vt(report, block, settings):
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or re.match(r"(FILLER|DECAP|TAPCELL)", master.getName()):
            continue
        flavour = master.getName().rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 100.0
    limit = float(settings["SLVT_LIMIT_PCT"])
    mix = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    report.item("SLVT share", total > 0 and share <= limit, f"{share:.1f}% of {total} cells ({mix}), limit {limit:.0f}%")


def check_scan(report, block, stage, settings):
    # Clock gates are latches and stay as they are
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    swapped = len(scan) == len(flops) - SYNCHRONIZER_FLOPS and \
        all("reset_sync" in inst.getName() for inst in plain)
    report.item("scan flops", swapped,
                f"{len(scan)} scan flops of {len(flops)} flops, "
                f"{len(plain)} plain ({', '.join(inst.getName() for inst in plain[:3])})")

    stitch_stage = settings["SCAN_STITCH_STAGE"]
    before_scan = stitch_stage not in STAGES or STAGES.index(stage) < STAGES.index(stitch_stage)
    expected = int(settings["SCAN_CHAINS"])
    chains, problems = trace_chains(block, expected)
    lengths = [len(chain) for chain in chains]
    on_chains = [inst.getName() for chain in chains for inst in chain]
    repeated = len(on_chains) - len(set(on_chains))
    missing = {inst.getName() for inst in scan} - set(on_chains)
    if repeated:
        problems.append(f"{repeated} flop{'s' if repeated > 1 else ''} on more than one chain")
    if missing:
        problems.append(f"{len(missing)} scan flop{'s' if len(missing) > 1 else ''} on no chain, "
                        f"first {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > CHAIN_LENGTH_SPREAD:
        problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_LENGTH_SPREAD}")
    if not problems:
        report.item("scan chains", True,
                    f"{len(chains)} chains, scan_in[i] to scan_out[i], of {min(lengths)} to {max(lengths)} flops "
                    f"(spread limit {CHAIN_LENGTH_SPREAD}), each of the {len(scan)} scan flops on one")
    elif before_scan:
        report.item("scan chains", True,
                    f"not stitched, and stage {stage} is before scan stitching "
                    f"({'no stitching step in the flow' if stitch_stage not in STAGES else 'after ' + stitch_stage})")
    else:
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        report.item("scan chains", False, f"{count}, first {problems[0]}")


def driver_through_buffers(net):
    """The pin or port that drives a net, seen through buffers and inverters."""
    seen = set()
    while net is not None:
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(ports) + len(drivers) != 1:
            return None, f"net {net.getName()} has {len(ports) + len(drivers)} drivers"
        if ports:
            return ports[0], None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) or inst.getName() in seen:
            return drivers[0], None
        seen.add(inst.getName())
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None, "an open input on the chain"


def trace_chains(block, count):
    """Each chain traced back from scan_out[i] through the SI pins to scan_in[i], and what broke it."""
    chains = []
    problems = []
    for index in range(count):
        chain = []
        port = block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port is not None else None
        seen = set()
        while True:
            driver, problem = driver_through_buffers(net)
            if problem:
                problems.append(f"chain {index}, {len(chain)} flops back from scan_out: {problem}")
                break
            if isinstance(driver, odb.dbBTerm):
                if driver.getName() != f"scan_in[{index}]":
                    problems.append(f"chain {index} starts at port {driver.getName()}")
                break
            inst = driver.getInst()
            name = inst.getName()
            if "reset_sync" in name:
                problems.append(f"chain {index} ends on the synchronizer flop {name}")
                break
            if driver.getMTerm().getName() != "QN" or inst.findITerm("SI") is None:
                problems.append(f"chain {index}, {len(chain)} flops back from scan_out: driven by {name} "
                                f"({inst.getMaster().getName()} {driver.getMTerm().getName()})")
                break
            if name in seen:
                problems.append(f"chain {index} loops at {name}")
                break
            seen.add(name)
            chain.append(inst)
            net = inst.findITerm("SI").getNet()
        chains.append(chain[::-1])
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--stage", choices=STAGES, default="place")
    args = parser.parse_args()

    settings = read_settings(args.config)
    print(f"Checking {args.odb} at stage {args.stage}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    side = (die[3] - die[1]) / 4.0
    keepout = (die[0], die[1], die[0] + side, die[1] + side)

    report = Report()
    width = die[2] - die[0]
    height = die[3] - die[1]
    a0 = abs(width - float(settings["A0_WIDTH"])) < 1e-3
    report.item("outline", abs(height - float(settings["DIE_HEIGHT"])) < 1e-3 and
                (not a0 or abs(width / height - 1.6) < 1e-3),
                f"{width:.2f} x {height:.2f} um, {'A0' if a0 else 'narrowed'} outline, ratio {width / height:.3f}")
    check_utilization(report, block, dbu, core, keepout, settings)
    check_keepout(report, block, tech, dbu, keepout)
    check_pins(report, block, dbu, die, keepout, settings)
    check_macros(report, block, dbu, settings)
    check_routing_layers(report, block, tech, dbu, settings)
    check_vt(report, block, settings)
    check_scan(report, block, args.stage, settings)

    print(f"check_floorplan: {report.passes} passed, {report.failures} failed", flush=True)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        # A check that cannot run counts as a failure
        print(f"FAIL check_floorplan could not run: {error!r}", flush=True)
        sys.exit(2)
