#!/usr/bin/env python3
"""Design description

Writes designs/kspace_engine.json and designs/coil_group.json from the
RTL and bench folders. Run it after adding or removing an RTL file; the
JSON files it writes are committed and say that they are generated.
"""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = [
    "+test=workload",
    "+test=stalls +seed=1",
    "+test=stalls +seed=2",
    "+test=orders",
    "+test=malformed",
    "+test=edges",
    "+test=reset_clk +seed=3",
    "+test=reset_ring +seed=4",
    "+test=reset_min +seed=5",
    "+test=ring +seed=6",
    "+test=ties",
    "+test=starved",
]


def listed(folder):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))


def main():
    package = ["rtl/lib/kspace_pkg.sv"]
    library = [name for name in listed("rtl/lib") if name not in package]
    group = listed("rtl/group")
    top = listed("rtl/top")
    bench = listed("tb")
    if not group or not top or not bench:
        sys.exit("design_json: rtl/group, rtl/top or tb is empty")

    clocks = [
        {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
        {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0},
    ]
    common = {
        "inc": [],
        "spec": "doc/specification.rst",
        "model": "model/kspace_model.py",
        "platform": "asap7",
        "lineage": {"kind": "own", "documents": []},
    }

    engine = {
        "top": "kspace_engine",
        "files": package + library + group + top,
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": "kspace_engine_tb",
            "files": bench,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": RUNS,
        },
        "macros": ["coil_group", "fakeram_256x128", "fakeram7_256x32"],
        "flow": {"config": "flow/kspace_engine", "sdc": ["constraints/kspace_engine/func.sdc"]},
        "goal": {"figure": "bench_group_cycles", "claimed": None},
        **common,
    }

    partition = {
        "top": "coil_group",
        "files": package + library + group,
        "clocks": [clocks[0]],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {
            "top": "kspace_engine_tb",
            "files": package + library + top + bench,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "instance": "dut.u_group0",
            "plusargs": RUNS,
        },
        "macros": ["fakeram7_256x32"],
        "flow": {"config": "flow/coil_group", "sdc": ["constraints/coil_group/func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        **common,
    }

    for name, data in (("kspace_engine", engine), ("coil_group", partition)):
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(data, indent=2) + "\n")
        print(f"design_json: wrote {path.relative_to(ROOT)} ({len(data['files'])} RTL files)")


if __name__ == "__main__":
    main()
