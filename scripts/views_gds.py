"""Read-back of a hand-off GDS in KLayout: top cell, instances and the cells they name."""
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db


def kit_cells(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    if not names:
        raise SystemExit(f"views_gds: no MACRO in {' '.join(lef_files)}")
    return names


def instances(cell):
    counts = Counter()
    for inst in cell.each_inst():
        counts[inst.cell.name] += inst.size() if inst.is_regular_array() else 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="LEFs whose macros are the kit's cells")
    parser.add_argument("--expect", nargs="*", default=[], metavar="CELL=COUNT",
                        help="a cell that the top cell must place exactly COUNT times")
    parser.add_argument("--same-as", metavar="GDS", help="GDS whose top cell must equal the placed cell of that name")
    options = parser.parse_args()

    failures = []
    if not os.path.isfile(options.gds) or os.path.getsize(options.gds) == 0:
        raise SystemExit(f"views_gds: {options.gds} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        raise SystemExit(f"views_gds: cannot read {options.gds}: {error}")

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        failures.append(f"top cell: {', '.join(tops) or 'none'} in {options.gds}, {options.top} expected")
    top = layout.cell(options.top)
    if top is None:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # Instances by cell
    kit = kit_cells(options.kit_lef)
    expected = {name: int(count) for name, count in (item.split("=") for item in options.expect)}
    counts = instances(top)
    vias = sum(count for name, count in counts.items() if name.startswith("VIA_"))
    cells = {name: count for name, count in counts.items() if not name.startswith("VIA_")}
    standard = sum(count for name, count in cells.items() if name in kit and name not in expected)
    if not standard:
        failures.append(f"{options.top} places no cell of the kit")
    for name, count in sorted(cells.items()):
        if name not in kit and name not in expected:
            failures.append(f"{options.top} places {count} of {name}, which is no kit cell")
        if name not in expected and layout.cell(name).is_empty():
            failures.append(f"{name} has no layout")
    for name, count in expected.items():
        if cells.get(name, 0) != count:
            failures.append(f"{options.top} places {cells.get(name, 0)} of {name}, {count} expected")

    box = top.dbbox()
    blocks = "".join(f", {cells.get(name, 0)} {name}" for name in expected)
    print(f"views_gds {options.gds}: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
          f"{sum(cells.values())} cell instances ({standard} of {len(cells) - len(expected)} kit cells{blocks}) "
          f"and {vias} vias")

    # Placed block against its own GDS
    if options.same_as:
        reference = db.Layout()
        reference.read(options.same_as)
        name = reference.top_cell().name
        placed = layout.cell(name)
        if placed is None:
            failures.append(f"{options.top} holds no cell {name}")
        else:
            if placed.dbbox() != reference.top_cell().dbbox():
                failures.append(f"{name} in {options.gds} spans {placed.dbbox()}, {reference.top_cell().dbbox()} in {options.same_as}")
            if instances(placed) != instances(reference.top_cell()):
                failures.append(f"{name} in {options.gds} places other instances than in {options.same_as}")
            print(f"views_gds {options.gds}: {name} compared with {options.same_as}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"views_gds {options.gds}: {len(failures)} failures")
        return 1
    print(f"views_gds {options.gds} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
