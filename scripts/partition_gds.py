#!/usr/bin/env python3
"""Compare the partitions inside a top's GDS with each partition's own GDS.

Usage: partition_gds.py TOP.gds PARTITION.gds... [--def TOP.def] [--report FILE]

For each partition GDS, the top's GDS must place the partition's top cell as
often as the top's DEF places its macro, and that cell must be the partition
itself: the same tree of cells by name, the same instances in each cell, and
no difference on any layer by XOR of each cell's own shapes and texts. Equal
trees and equal cells give an equal layout under every instance. The exit
status is 0 only when every partition matches.
"""
import argparse
import os
import re
import sys
import time

import klayout.db as db

from xor_gds import kit_names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {path}")
    return layout, tops[0]


def placed_in_def(path, macro):
    """Count of components of a macro in a DEF."""
    count = 0
    inside = False
    pattern = re.compile(r"^\s*-\s+\S+\s+" + re.escape(macro) + r"\s")
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and pattern.match(line):
                count += 1
    if not inside:
        raise ValueError(f"no COMPONENTS in {path}")
    return count


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def instances_of(layout, cell):
    """Instances of a cell as comparable entries in micrometres."""
    entries = []
    for instance in cell.each_inst():
        array = (str(instance.da), str(instance.db), instance.na, instance.nb) if instance.is_regular_array() else ()
        entries.append((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array))
    return sorted(entries)


def texts_of(layout, cell, index):
    found = set()
    if index is None:
        return found
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        found.add((text.string, round(text.x, 6), round(text.y, 6)))
    return found


def shape_count(cell, index):
    return 0 if index is None else cell.shapes(index).size()


def compare_cell(top_layout, top_cell, own_layout, own_cell, keys, top_layers, own_layers, scale):
    """Layers on which a cell differs, with the count of differing polygons or texts."""
    differences = {}
    for key in keys:
        top_index, own_index = top_layers.get(key), own_layers.get(key)
        top_region = db.Region(top_cell.shapes(top_index)) if top_index is not None else db.Region()
        own_region = db.Region(own_cell.shapes(own_index)) if own_index is not None else db.Region()
        if scale != 1:
            own_region = own_region.transformed(db.ICplxTrans(scale))
        count = (top_region ^ own_region).merged().count()
        count += len(texts_of(top_layout, top_cell, top_index) ^ texts_of(own_layout, own_cell, own_index))
        if count:
            differences[key] = count
    return differences


def check_partition(top_layout, top_cell, path, def_file, names, failures, lines):
    start = time.time()
    own_layout, own_top = read_layout(path)
    name = own_top.name
    label = f"{name} ({path})"

    # instances of the partition in the top
    cell = top_layout.cell(name)
    if cell is None:
        failures.append(f"{label}: the top's GDS has no cell {name}")
        return
    placed = [instance for instance in top_cell.each_inst() if instance.cell_index == cell.cell_index()]
    lines.append(f"{name}: {len(placed)} instances in {top_cell.name}: "
                 + ", ".join(str(instance.dcplx_trans) for instance in placed))
    if not placed:
        failures.append(f"{label}: {top_cell.name} places no instance of {name}")
        return
    if def_file:
        expected = placed_in_def(def_file, name)
        if expected != len(placed):
            failures.append(f"{label}: {len(placed)} instances in the GDS, {expected} in {def_file}")

    # the same tree of cells by name
    own_cells = {own_layout.cell(index).name: own_layout.cell(index)
                 for index in [own_top.cell_index()] + list(own_top.called_cells())}
    top_cells = {top_layout.cell(index).name: top_layout.cell(index)
                 for index in [cell.cell_index()] + list(cell.called_cells())}
    missing = sorted(set(own_cells) - set(top_cells))
    extra = sorted(set(top_cells) - set(own_cells))
    if missing:
        failures.append(f"{label}: {len(missing)} cells of the partition are not under it in the top, "
                        f"such as {', '.join(missing[:3])}")
    if extra:
        failures.append(f"{label}: {len(extra)} cells under it in the top are not in the partition, "
                        f"such as {', '.join(extra[:3])}")

    # each cell's instances and shapes
    top_layers, own_layers = layer_indexes(top_layout), layer_indexes(own_layout)
    keys = sorted(set(top_layers) | set(own_layers))
    scale = own_layout.dbu / top_layout.dbu
    placement_faults = []
    layer_faults = {}
    duplicated = 0
    for cell_name in sorted(set(own_cells) & set(top_cells)):
        top_entry, own_entry = top_cells[cell_name], own_cells[cell_name]
        if instances_of(top_layout, top_entry) != instances_of(own_layout, own_entry):
            placement_faults.append(cell_name)
        for key, count in compare_cell(top_layout, top_entry, own_layout, own_entry, keys,
                                       top_layers, own_layers, scale).items():
            layer_faults.setdefault(key, []).append((cell_name, count))
        duplicated += sum(shape_count(top_entry, top_layers.get(key)) - shape_count(own_entry, own_layers.get(key))
                          for key in keys)
    if placement_faults:
        failures.append(f"{label}: instances differ in {len(placement_faults)} cells, such as "
                        f"{', '.join(placement_faults[:3])}")
    for key, faults in sorted(layer_faults.items()):
        layer = f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"
        total = sum(count for _, count in faults)
        failures.append(f"{label}: {layer} differs by {total} in {len(faults)} of {len(own_cells)} cells, such as "
                        + ", ".join(f"{cell_name} {count}" for cell_name, count in faults[:3]))
    compared = len(set(own_cells) & set(top_cells))
    lines.append(f"{name}: {compared} cells and {len(keys)} layers compared in {time.time() - start:.0f} s")
    if duplicated:
        # The merge reads the kit's cells and then the partition's GDS, which holds the same kit
        # cells, so their shapes stand twice in the top. Only the XOR above decides.
        lines.append(f"{name}: the top's copy holds {duplicated} more shapes than the partition's own GDS")
    if not missing and not extra and not placement_faults and not layer_faults:
        lines.append(f"PASS {name}: every instance in {top_cell.name} is the partition's own GDS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("partitions", nargs="+")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout"))
    arguments = parser.parse_args()
    start = time.time()
    lines = []
    failures = []

    try:
        names = kit_names(arguments.kit)
        for path in [arguments.top] + arguments.partitions + ([arguments.def_file] if arguments.def_file else []):
            if not os.path.isfile(path):
                raise OSError(f"missing {path}")
        top_layout, top_cell = read_layout(arguments.top)
        print(f"partition_gds: read {arguments.top} ({top_cell.name}) in {time.time() - start:.0f} s", flush=True)
        for path in arguments.partitions:
            check_partition(top_layout, top_cell, path, arguments.def_file, names, failures, lines)
            print("\n".join(lines[-4:]), flush=True)
    except (OSError, RuntimeError, ValueError) as error:
        failures.append(f"read: {error}")

    lines.extend(f"FAIL {failure}" for failure in failures)
    verdict = "FAIL" if failures else "PASS"
    summary = (f"{verdict} partition_gds: {len(arguments.partitions)} partitions in {arguments.top}, "
               f"{len(failures)} failures, {time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(summary)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as file:
            file.write(f"Partitions in {arguments.top}, written by scripts/partition_gds.py\n")
            file.write("\n".join(lines + [summary]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
