#!/usr/bin/env python3
"""B0 outline from the cell area of A0."""

import argparse
import math
import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which provides the database module
    openroad = os.environ.get("OPENROAD", "openroad")
    os.execvp(openroad, [openroad, "-python", "-no_splash", "-exit", *sys.argv])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import cell_and_macro_area, read_settings  # noqa: E402

SETTINGS = ["DIE_HEIGHT", "A0_WIDTH", "B0_WIDTH", "B0_UTILIZATION", "CORE_MARGIN_UM"]


def site_width(block):
    widths = {row.getSite().getWidth() for row in block.getRows()}
    if len(widths) != 1:
        raise RuntimeError(f"rows of {len(widths)} site widths, expected one")
    return widths.pop()


def keepout_in_core(height, margin):
    """The south-west keep-out, a quarter of the die height on a side, less the core margin."""
    side = height / 4.0 - margin
    return max(0.0, side) ** 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database of A0")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--out", required=True, help="make fragment to write")
    args = parser.parse_args()

    settings = read_settings(args.config, SETTINGS, ["FLOW_VARIANT=a0"])
    height = float(settings["DIE_HEIGHT"])
    margin = float(settings["CORE_MARGIN_UM"])
    target = float(settings["B0_UTILIZATION"])
    limit = float(settings["B0_WIDTH"])

    # Measure A0
    print(f"b0_outline: reading {args.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    a0_width = die.dx() / dbu
    a0_height = die.dy() / dbu
    if abs(a0_height - height) > 1e-3:
        raise RuntimeError(f"A0 is {a0_height:.3f} um high, the flow sets DIE_HEIGHT {height}")
    cell_area, macro_area = cell_and_macro_area(block, dbu)
    keepout = keepout_in_core(height, margin)
    core_height = height - 2 * margin
    a0_free = (a0_width - 2 * margin) * core_height - macro_area - keepout
    print(f"b0_outline: A0 {a0_width:.3f} x {a0_height:.3f} um, {cell_area:.0f} um2 of cells, "
          f"{macro_area:.0f} um2 of macros, {keepout:.0f} um2 of keep-out in the core", flush=True)
    print(f"b0_outline: A0 utilization {100 * cell_area / a0_free:.2f}% of {a0_free:.0f} um2 free", flush=True)

    # Solve for the width at the target, then round up to whole placement sites
    # The core starts a whole number of sites from the die origin (1.08 um is 20 sites), so a die width on
    # the site grid gives rows that end exactly at the core's east edge, against which the tile stack is
    # placed. Rounding up keeps the utilization at or just below the target.
    exact = 2 * margin + (cell_area * 100 / target + macro_area + keepout) / core_height
    site = site_width(block)
    width_dbu = math.ceil(round(exact * dbu, 3) / site) * site
    width = width_dbu / dbu
    free = (width - 2 * margin) * core_height - macro_area - keepout
    utilization = 100 * cell_area / free
    strip = a0_width - width
    print(f"b0_outline: {exact:.3f} um gives {target:g}%, rounded up to {width:.3f} um "
          f"({width_dbu // site} sites of {site / dbu:.3f} um)", flush=True)
    print(f"b0_outline: B0 {width:.3f} x {height:.3f} um, die area {width * height:.0f} um2, "
          f"{free:.0f} um2 free, utilization {utilization:.2f}%", flush=True)
    print(f"b0_outline: strip removed from A0 {strip:.3f} um, {100 * strip / a0_width:.2f}% of its width",
          flush=True)

    if width > limit + 1e-9:
        print(f"b0_outline: FAIL, {width:.3f} um is wider than the B0 limit of {limit} um", flush=True)
        sys.exit(1)
    print(f"b0_outline: PASS, {width:.3f} um is within the B0 limit of {limit} um", flush=True)

    # Write the fragment
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as fragment:
        fragment.write(f"# B0 outline from {os.path.abspath(args.odb)}\n")
        fragment.write(f"# {cell_area:.1f} um2 of cells, {free:.1f} um2 free, {utilization:.2f}% utilization\n")
        fragment.write(f"B0_DIE_WIDTH = {width:.3f}\n")
    print(f"b0_outline: wrote {args.out}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"b0_outline: FAIL, {error!r}", flush=True)
        sys.exit(2)
