#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import sys
from pathlib import Path

# a view counts as empty when none of these is in it
MARKERS = {
    ".lib": [b"cell (", b"cell("],
    ".lef": [b"MACRO "],
    ".sdc": [b"create_clock"],
    ".spef": [b"*D_NET"],
    ".v": [b"module "],
    ".rst": [b"list-table"],
}
GDS_HEADER = b"\x00\x06\x00\x02"

# DEF orientations as KLayout rotations and mirrors, with the origin's shift in widths and heights of the master
ORIENTATIONS = {"R0": (0, False, 0, 0), "MY": (2, True, 1, 0), "MX": (0, True, 0, 1), "R180": (2, False, 1, 1)}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def holds(path, markers):
    tail = b""
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            text = tail + chunk
            if any(marker in text for marker in markers):
                return True
            tail = text[-64:]
    return False


def sources(arguments):
    # sign-off's report names each input by its path in the project and its hash
    inputs = json.loads(arguments.report.read_text())["inputs"]
    failures = []
    for path in arguments.files:
        tail = path.parts[-3:]
        keys = [key for key in inputs if Path(key).parts[-3:] == tail]
        if not keys:
            failures.append(f"{arguments.report} names no input {'/'.join(tail)}")
        elif inputs[keys[0]] != digest(path):
            failures.append(f"{path} is not the {keys[0]} that {arguments.report} was run on")
        else:
            print(f"sources: {path} is the {keys[0]} of {arguments.report}")
    return failures


def listing(arguments):
    failures = []
    rows = []
    for path in arguments.files:
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        size = path.stat().st_size
        rows.append((size, path))
        if size == 0:
            failures.append(f"{path} is empty")
        elif path.suffix == ".gds":
            with open(path, "rb") as file:
                if file.read(4) != GDS_HEADER:
                    failures.append(f"{path} has no GDS header")
        elif path.suffix == ".txt" and path.name.endswith("_insertion.txt"):
            try:
                float(path.read_text())
            except ValueError:
                failures.append(f"{path} holds no delay")
        elif path.suffix in MARKERS and not holds(path, MARKERS[path.suffix]):
            failures.append(f"{path} holds no {MARKERS[path.suffix][0].decode().strip()}")
    for size, path in rows:
        print(f"{size:>14,}  {path}")
    return failures


def placements(db, inst):
    if not inst.is_regular_array():
        return [str(inst.trans)]
    found = []
    for step_a in range(inst.na):
        for step_b in range(inst.nb):
            shift = inst.a * step_a + inst.b * step_b
            found.append(str(db.Trans(inst.trans.rot, inst.trans.is_mirror(), inst.trans.disp + shift)))
    return found


def hierarchy(layout, cell):
    found = set()
    for index in cell.called_cells():
        found.add(layout.cell(index))
    return found


def contents(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] += cell.shapes(index).size()
    instances = collections.Counter(inst.cell.name for inst in cell.each_inst())
    return shapes, instances


def gds(arguments):
    import klayout.db as db

    failures = []
    layout = db.Layout()
    layout.read(str(arguments.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"{arguments.gds} has top cells {tops}, not {arguments.top}")
        return failures
    top = layout.cell(arguments.top)

    # a bad copy: the slices' cell keeps its name and loses its layout
    if arguments.bad:
        for name in {line.split()[1] for line in arguments.placements.read_text().splitlines()[1:]}:
            if layout.has_cell(name):
                layout.cell(name).clear()
                print(f"bad case: the cell {name} is emptied")

    # every placed block where the database puts it
    lines = arguments.placements.read_text().splitlines()
    database_units = int(lines[0].split()[1])
    scale = 1.0 / database_units / layout.dbu
    placed = collections.defaultdict(list)
    for line in lines[1:]:
        name, master, x, y, orient, width, height = line.split()
        if orient not in ORIENTATIONS:
            failures.append(f"{name} stands in {orient}, which this check does not read")
            continue
        rotation, mirror, across, up = ORIENTATIONS[orient]
        origin_x = round((int(x) + across * int(width)) * scale)
        origin_y = round((int(y) + up * int(height)) * scale)
        placed[master].append(str(db.Trans(rotation, mirror, origin_x, origin_y)))
    for master, expected in placed.items():
        if not layout.has_cell(master):
            failures.append(f"{arguments.gds} has no cell {master}")
            continue
        found = []
        for inst in top.each_inst():
            if inst.cell.name == master:
                found += placements(db, inst)
        if sorted(found) != sorted(expected):
            failures.append(f"{master} stands at {sorted(found)} in the GDS, at {sorted(expected)} in the database")
        else:
            print(f"gds: {len(found)} instances of {master} where the database places them")

    # the block's cell carries the block's own layout, and no cell under the top is a bare name
    if arguments.block_gds:
        block_layout = db.Layout()
        block_layout.read(str(arguments.block_gds))
        for cell in block_layout.top_cells():
            if not layout.has_cell(cell.name):
                continue
            if contents(layout, layout.cell(cell.name)) != contents(block_layout, cell):
                failures.append(f"the cell {cell.name} in {arguments.gds} differs from {arguments.block_gds}")
            else:
                print(f"gds: the cell {cell.name} holds the shapes and instances of {arguments.block_gds}")
    for cell in hierarchy(layout, top):
        if cell.name in arguments.no_layout:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            failures.append(f"the cell {cell.name} in {arguments.gds} has no layout")
    return failures


def main():
    parser = argparse.ArgumentParser(description="checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources", help="sign-off ran on these very files")
    command.add_argument("--report", required=True, type=Path, help="sign-off's report.json")
    command.add_argument("files", nargs="+", type=Path)
    command = commands.add_parser("list", help="every view is there and not empty; sizes")
    command.add_argument("files", nargs="+", type=Path)
    command = commands.add_parser("gds", help="the blocks are inside the assembled GDS")
    command.add_argument("--gds", required=True, type=Path)
    command.add_argument("--top", required=True)
    command.add_argument("--placements", required=True, type=Path, help="block placements from the database")
    command.add_argument("--block-gds", type=Path, help="a block's own GDS, whose cell the top must hold")
    command.add_argument("--no-layout", nargs="*", default=[], help="cells that have an abstract and no layout")
    command.add_argument("--bad", action="store_true", help="empty the blocks' cells first")
    arguments = parser.parse_args()

    failures = {"sources": sources, "list": listing, "gds": gds}[arguments.command](arguments)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
