#!/usr/bin/env python3
"""XOR of a respin's GDS against the base GDS, layer by layer.

Usage: xor_gds.py BASE.gds RESPIN.gds REPORT.txt [--threads N]

The kit's layer properties and technology ($FLOW_HOME/platforms/asap7/KLayout)
name the layers. A metal-only respin may change M1 to M7 and the vias V1 to V6.
Every other layer must match: those below M1 (V0 included) and the marker
layers, and those above M7. The exit status is 0 only when they do.
"""
import argparse
import multiprocessing
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_TOP = 7
ABOVE_LAYERS = ("V7", "M8", "V8", "M9", "V9")
WORK = {}


def kit_names(kit):
    """Names of (layer, datatype) from the layer properties, then the technology's layer map."""
    names = {}
    properties = ElementTree.parse(os.path.join(kit, "asap7.lyp")).getroot()
    for entry in properties.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", name)
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1)
    technology = open(os.path.join(kit, "asap7.lyt")).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_class(name):
    """base, metal or above, from the first word of a layer's name (M3 pin, V0 drawing, V0.LABEL)."""
    word = re.split(r"[\s.]", name)[0]
    match = re.fullmatch(r"([MV])(\d)", word)
    if not match:
        return "base"
    kind, level = match.group(1), int(match.group(2))
    if kind == "V" and level == 0:
        return "base"
    if (kind == "M" and level <= METAL_TOP) or (kind == "V" and level < METAL_TOP):
        return "metal"
    return "above"


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {path}")
    return layout, tops[0]


def texts_of(layout, top, index):
    """Flat set of the texts on a layer, as (string, x, y) in micrometres."""
    found = set()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, round(text.x * layout.dbu, 6), round(text.y * layout.dbu, 6)))
        shapes.next()
    return found


def region_of(top, index, store, scale):
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index), store)
    return region.transformed(db.ICplxTrans(scale)) if scale != 1 else region


def compare_layer(key):
    """Shapes of a layer in the base and the respin, and the count of their differences."""
    layer_start = time.time()
    (base, base_top), (respin, respin_top) = WORK["base"], WORK["respin"]
    found = WORK["indexes"][key]
    store = db.DeepShapeStore()
    base_region = region_of(base_top, found.get("base"), store, 1)
    respin_region = region_of(respin_top, found.get("respin"), store, respin.dbu / base.dbu)
    base_texts = texts_of(base, base_top, found.get("base"))
    respin_texts = texts_of(respin, respin_top, found.get("respin"))
    difference = (base_region ^ respin_region).merged().count() + len(base_texts ^ respin_texts)
    return (key, base_region.count() + len(base_texts), respin_region.count() + len(respin_texts), difference,
            time.time() - layer_start)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout"))
    arguments = parser.parse_args()
    start = time.time()
    lines = []
    failures = []

    def finish():
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as file:
            file.write(f"XOR of {arguments.respin} against {arguments.base}, written by scripts/xor_gds.py\n")
            file.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
        for failure in failures:
            print(f"FAIL {failure}")
        verdict = "FAIL" if failures else "PASS"
        print(f"{verdict} xor: {arguments.respin} against {arguments.base} in {time.time() - start:.0f} s")
        sys.exit(1 if failures else 0)

    # read the kit's names and both layouts
    try:
        names = kit_names(arguments.kit)
    except (OSError, ElementTree.ParseError) as error:
        failures.append(f"read: layer names of the kit in {arguments.kit}: {error}")
        finish()
    layouts = {}
    for role in ("base", "respin"):
        path = getattr(arguments, role)
        if not os.path.isfile(path):
            failures.append(f"read: missing {role} GDS {path}")
            continue
        try:
            layouts[role] = read_layout(path)
        except (RuntimeError, ValueError) as error:
            failures.append(f"read: {role} GDS {path}: {error}")
    if failures:
        finish()
    (base, base_top), (respin, respin_top) = layouts["base"], layouts["respin"]
    print(f"xor_gds: read {arguments.base} ({base_top.name}) and {arguments.respin} ({respin_top.name}) "
          f"in {time.time() - start:.0f} s")

    # every layer of either file, and the kit's drawing layers even where both lack them
    indexes = {}
    for role, layout in (("base", base), ("respin", respin)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            indexes.setdefault((info.layer, info.datatype), {})[role] = index
    for key, name in names.items():
        if name.endswith(" drawing"):
            indexes.setdefault(key, {})

    # compare the layers flat, each on a hierarchical store of its own, several at once
    WORK.update(layouts, indexes=indexes)
    header = f"{'layer':<16} {'GDS':>7}  {'class':<10} {'base':>9} {'respin':>9} {'differ':>7}  verdict"
    lines.append(header)
    print(header)
    changed = {"base": [], "metal": [], "above": []}
    compared = {"base": 0, "metal": 0, "above": 0}
    unnamed = [key for key in sorted(indexes) if key not in names]
    for key in unnamed:
        failures.append(f"name: layer {key[0]}/{key[1]} is named nowhere in the kit's layer properties "
                        f"(present in {' and '.join(sorted(indexes[key]))})")
    keys = [key for key in sorted(indexes) if key in names]
    try:
        with ProcessPoolExecutor(max(1, arguments.threads), mp_context=multiprocessing.get_context("fork")) as pool:
            for key, base_count, respin_count, difference, seconds in pool.map(compare_layer, keys):
                name = names[key]
                gds = f"{key[0]}/{key[1]}"
                kind = layer_class(name)
                compared[kind] += 1
                label = {"base": "base", "metal": f"metal M1-M{METAL_TOP}", "above": "above"}[kind]
                verdict = "FAIL" if difference and kind != "metal" else "PASS"
                if difference:
                    changed[kind].append(f"{name} ({gds}) {difference}")
                line = f"{name:<16} {gds:>7}  {label:<10} {base_count:>9} {respin_count:>9} {difference:>7}  {verdict}"
                lines.append(line)
                print(f"{line}   {seconds:.1f} s", flush=True)
    except Exception as error:
        failures.append(f"compare: stopped after {len(lines) - 1} of {len(keys)} layers: {type(error).__name__} {error}")
        finish()

    # verdicts by class
    summary = []
    if changed["base"]:
        failures.append(f"base: {len(changed['base'])} of {compared['base']} layers below M1 or markers differ: "
                        + ", ".join(changed["base"]))
    else:
        summary.append(f"PASS base: {compared['base']} layers below M1 and marker layers, no difference")
    if changed["above"]:
        failures.append(f"above: {len(changed['above'])} layers above M{METAL_TOP} differ: " + ", ".join(changed["above"]))
    else:
        summary.append(f"PASS above: {compared['above']} layers above M{METAL_TOP} ({', '.join(ABOVE_LAYERS)}), "
                       "no difference")
    summary.append(f"PASS metal: {len(changed['metal'])} of {compared['metal']} layers of M1-M{METAL_TOP} and "
                   f"V1-V{METAL_TOP - 1} differ" + (": " + ", ".join(changed["metal"]) if changed["metal"] else ""))
    lines.append("")
    lines.extend(summary)
    print("\n".join(summary))
    finish()


if __name__ == "__main__":
    main()
