#!/usr/bin/env python3
"""Count the store macros of the single-port derivative in each of its views.

usage: macro_count.py SLICE_DEF ENGINE_DEF ENGINE_GDS VIEW [VIEW ...]

The slice DEF must place exactly two fakeram7_64x256, the engine DEF eight
slices, and the engine's merged GDS must instantiate the macro 16 times
through its hierarchy. No view (netlists, DEFs, LEFs, Liberty files and the
GDS cell names) may name a register file or the withdrawn 128x64 memory.
"""
import re
import sys

import klayout.db as db

MACRO = "fakeram7_64x256"
SLICE = "lgu_slice"
SLICES = 8
WITHDRAWN = re.compile(r"fakeregfile_\w+|fakeram7_128x64\w*")


def def_components(path):
    counts = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return counts
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    raise ValueError(f"{path}: no COMPONENTS section")


def gds_instances(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, not one")
    names = [layout.cell(index).name for index in range(layout.cells())]
    if not layout.has_cell(cell_name):
        return 0, names
    target = layout.cell_by_name(cell_name)
    paths = tops[0].begin_instances_rec()
    paths.targets = [target]
    count = 0
    while not paths.at_end():
        count += 1
        paths.next()
    return count, names


def withdrawn_names(path):
    found = set()
    with open(path, errors="replace") as source:
        for line in source:
            found.update(WITHDRAWN.findall(line))
    return found


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: macro_count.py SLICE_DEF ENGINE_DEF ENGINE_GDS VIEW [VIEW ...]")
    slice_def, engine_def, engine_gds, *views = sys.argv[1:]
    failed = 0
    try:
        slice_macros = def_components(slice_def).get(MACRO, 0)
        engine_slices = def_components(engine_def).get(SLICE, 0)
        gds_macros, gds_names = gds_instances(engine_gds, MACRO)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL macro_count: {error}")
        sys.exit(1)
    for label, value, expected in (
        (f"{MACRO} in the slice DEF", slice_macros, 2),
        (f"{SLICE} in the engine DEF", engine_slices, SLICES),
        (f"{MACRO} in the engine GDS", gds_macros, 2 * SLICES),
    ):
        verdict = "pass" if value == expected else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {label}: {value}, expected {expected}")
    names = {name for name in gds_names if WITHDRAWN.fullmatch(name)}
    if names:
        print(f"FAIL {engine_gds}: cells {' '.join(sorted(names))}")
        failed += 1
    for view in [slice_def, engine_def] + views:
        try:
            names = withdrawn_names(view)
        except OSError as error:
            print(f"FAIL macro_count: {error}")
            failed += 1
            continue
        if names:
            print(f"FAIL {view}: names {' '.join(sorted(names))}")
            failed += 1
    if failed:
        print(f"FAIL macro_count: {failed} findings")
        sys.exit(1)
    print(f"PASS macro_count: {2 * SLICES} {MACRO} in the engine and no register file "
          f"or withdrawn memory in {len(views) + 3} views")


if __name__ == "__main__":
    main()
