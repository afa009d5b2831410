#!/usr/bin/env python3
"""Respin design descriptions

Writes designs/coil_group_respin.json and designs/kspace_engine_respin.json
from the base files: the RTL comes from the patched copy that make
respin-rtl leaves in build/respin/rtl, and every bench run gets
+revision=respin. The JSON files it writes are committed with it.
"""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("coil_group", "kspace_engine")
RESPIN_RTL = "build/respin/rtl/"


def moved(files):
    return [RESPIN_RTL + name[len("rtl/"):] if name.startswith("rtl/") else name for name in files]


def respin(design):
    design = json.loads(json.dumps(design))
    design["files"] = moved(design["files"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["plusargs"] = [f"{run} +revision=respin" for run in bench["plusargs"]]
    return design


def main():
    for level in LEVELS:
        base = json.loads((ROOT / "designs" / f"{level}.json").read_text())
        if any("+revision=" in run for run in base["bench"]["plusargs"]):
            sys.exit(f"respin_designs: designs/{level}.json already names a revision")
        path = ROOT / "designs" / f"{level}_respin.json"
        path.write_text(json.dumps(respin(base), indent=2) + "\n")
        print(f"respin_designs: wrote {path.relative_to(ROOT)} "
              f"({len(base['bench']['plusargs'])} runs, RTL from {RESPIN_RTL})")


if __name__ == "__main__":
    main()
