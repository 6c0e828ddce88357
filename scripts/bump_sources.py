#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : writes the top's bump feed points for sign-off
# ============================================================================
"""Bump feed points of prx_top for the sign-off command's ir check.

Runs under "openroad -python", and starts itself there when run by python3.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7")
IR_COMMON = os.path.join(ROOT, "scripts", "ir_common.tcl")
OUTPUT = os.path.join(ROOT, "signoff", "prx_top_bumps.toml")

RAILS = ("VDD", "VSS")
LAYER = "M9"
RULE = "# " + "=" * 76


class SourceError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def lattice_settings(path):
    """Bump pitch and land from the drop scripts, so both use one array."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error}")
    settings = {}
    for name in ("ir_bump_pitch_um", "ir_bump_land_um"):
        match = re.search(rf"^set\s+{name}\s+([0-9.]+)\s*$", text, re.MULTILINE)
        if not match:
            raise SourceError(f"{path} sets no {name}")
        settings[name] = float(match.group(1))
    return settings["ir_bump_pitch_um"], settings["ir_bump_land_um"]


def read_block(path):
    if not os.path.isfile(path):
        raise SourceError(f"database {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SourceError(f"{path} holds no block")
    return chip.getBlock()


def straps(block, rail):
    """The net's M9 straps as (x low, y low, x high, y high) in um."""
    net = block.findNet(rail)
    if net is None:
        raise SourceError(f"the database has no net {rail}")
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not boxes:
        raise SourceError(f"{rail} has no {LAYER} straps")
    for x_low, y_low, x_high, y_high in boxes:
        if x_high - x_low >= y_high - y_low:
            raise SourceError(f"{rail} {LAYER} shape at x {x_low:.3f} um is not a vertical strap")
    return sorted(set(boxes))


# ============================================================================
# Bumps
# ============================================================================

def axis(low, high, pitch, land):
    size = high - low
    count = int((size - land) / pitch) + 1
    if count < 1:
        raise SourceError(f"the die ({size:.3f} um) is smaller than one bump land")
    first = low + (size - (count - 1) * pitch) / 2.0
    return [first + index * pitch for index in range(count)]


def bumps(block, pitch, land):
    """VDD and VSS bump centres on the checkerboard, VDD at the lower left."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = axis(die.xMin() / dbu, die.xMax() / dbu, pitch, land)
    rows = axis(die.yMin() / dbu, die.yMax() / dbu, pitch, land)
    centres = {rail: [] for rail in RAILS}
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            centres[RAILS[(column + row) % 2]].append((x, y))
    return centres, len(columns), len(rows), die.dx() / dbu, die.dy() / dbu


# A strap that crosses a land's side edge would be fed over a sliver, which
# the drop scripts' analysis turns into a feed at its nearest node, so it
# stops the generator instead of being rounded either way. A strap that ends
# inside a land (the corner bumps, whose lands reach past the grid's end at
# the die edge) is fed only where it lies under the land.
def feed_points(rail, centre, land, rail_straps):
    x, y = centre
    half = land / 2.0
    points = []
    for x_low, y_low, x_high, y_high in rail_straps:
        if x_high <= x - half or x_low >= x + half:
            continue
        if x_low < x - half or x_high > x + half:
            raise SourceError(f"{rail} strap {x_low:.3f} to {x_high:.3f} um crosses the edge "
                              f"of the land at ({x:.3f}, {y:.3f}) um")
        width = x_high - x_low
        strap_x = (x_low + x_high) / 2.0
        low = max(y - half, y_low)
        high = min(y + half, y_high)
        count = int((high - low) / width)
        if count < 1:
            continue
        middle = (low + high) / 2.0
        for index in range(count):
            points.append((strap_x, middle + (index - (count - 1) / 2.0) * width))
    if not points:
        raise SourceError(f"the {rail} land at ({x:.3f}, {y:.3f}) um holds no {rail} strap")
    return points


# ============================================================================
# Output
# ============================================================================

def render(odb_path, pitch, land, layout, sources):
    centres, columns, rows, width, height = layout
    per_bump = sorted({len(points) for rail in RAILS for points in sources[rail]})
    count = str(per_bump[0]) if len(per_bump) == 1 else f"{per_bump[0]} to {per_bump[-1]}"
    lines = [
        RULE,
        "# prx_top_bumps.toml : bump feed points of the top",
        RULE,
        f"# Generated by scripts/bump_sources.py from {os.path.basename(odb_path)}; do not edit.",
        f"# Die {width:.3f} x {height:.3f} um, {columns} x {rows} bumps on a {pitch:.1f} um checkerboard",
        f"# ({len(centres['VDD'])} VDD, {len(centres['VSS'])} VSS). Each bump is fed at {count} points "
        f"on its net's {LAYER}",
        f"# straps within its {land:.1f} um land.",
    ]
    lines.extend(["", "[power.sources]"])
    for rail in RAILS:
        lines.append(f"{rail} = [")
        lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for points in sources[rail] for x, y in points)
        lines.append("]")
    return "\n".join(lines) + "\n"


def body(text):
    return [line for line in text.splitlines() if line and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default=os.path.join(RESULTS, "prx_top", "base", "6_final.odb"))
    parser.add_argument("--out", default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with --out instead of writing it; fail if they differ")
    arguments = parser.parse_args()

    try:
        pitch, land = lattice_settings(IR_COMMON)
        block = read_block(arguments.odb)
        layout = bumps(block, pitch, land)
        sources = {}
        for rail in RAILS:
            rail_straps = straps(block, rail)
            sources[rail] = [feed_points(rail, centre, land, rail_straps) for centre in layout[0][rail]]
        text = render(arguments.odb, pitch, land, layout, sources)
    except SourceError as error:
        print(f"bump_sources: FAIL, {error}")
        return 1

    if arguments.check:
        try:
            with open(arguments.out) as stream:
                committed = stream.read()
        except OSError as error:
            print(f"bump_sources: FAIL, cannot read {arguments.out}: {error}")
            return 1
        if body(committed) != body(text):
            print(f"bump_sources: FAIL, {arguments.out} differs from the bumps of {arguments.odb}")
            return 1
        print(f"bump_sources: PASS, {arguments.out} matches {arguments.odb}")
        return 0

    with open(arguments.out, "w") as stream:
        stream.write(text)
    totals = {rail: sum(len(points) for points in sources[rail]) for rail in RAILS}
    print(f"bump_sources: wrote {arguments.out}, {totals['VDD']} VDD and {totals['VSS']} VSS points")
    return 0


if __name__ == "__main__":
    # openroad -python prints a traceback for SystemExit, so leave directly
    status = main()
    sys.stdout.flush()
    os._exit(status)
