#!/usr/bin/env python3
"""Writes designs/*.json from the RTL hierarchy.

Generated files: designs/dse_top.json, designs/dse_lane.json, designs/dse_rebuild.json.
Each level lists the RTL files of its own hierarchy; a partition's bench is the
top-level testbench with the rest of the RTL, run on one placed copy.
"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/dse_pkg.sv"

# Sign-off's design check takes at most twelve runs, so the stripes run holds
# the four-stripe, late-failure, wrap and abort-race tests in turn
TOP_RUNS = [
    "+test=workload", "+test=healthy", "+test=random_settings +seed=3", "+test=backpressure",
    "+test=crc_errors", "+test=map_change", "+test=settings_midstripe", "+test=shared_lane",
    "+test=core_reset", "+test=apb_reset", "+test=resets +seed=5", "+test=stripes",
]
BENCH_FILES = [
    "tb/fakeram_256x64.sv", "tb/dse_tb_model_pkg.sv",
    "tb/ICGx1_ASAP7_75t_R.sv", "tb/dse_tb.sv",
]
LEVELS = {
    "dse_top": {"instance": None, "macros": ["fakeram_256x64", "dse_lane", "dse_rebuild"]},
    "dse_lane": {"instance": "dut.u_lane0", "macros": ["fakeram_256x64"]},
    "dse_rebuild": {"instance": "dut.u_rebuild", "macros": ["fakeram_256x64"]},
}


def modules():
    """{module: file} over rtl/."""
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            found[name] = path.relative_to(ROOT).as_posix()
    return found


def hierarchy(top, table):
    """Files of top and everything it instantiates, package first."""
    files, waiting, seen = [], [top], set()
    while waiting:
        name = waiting.pop()
        if name in seen or name not in table:
            continue
        seen.add(name)
        files.append(table[name])
        text = (ROOT / table[name]).read_text()
        waiting += [word for word in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M | re.S) if word in table]
    return [PACKAGE] + sorted(set(files) - {PACKAGE})


def design(level, table):
    own = hierarchy(level, table)
    config = LEVELS[level]
    bench = {"top": "dse_tb", "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps", "plusargs": TOP_RUNS}
    if config["instance"]:
        rest = [path for path in hierarchy("dse_top", table) if path not in own]
        bench |= {"files": rest + BENCH_FILES, "instance": config["instance"]}
    else:
        bench["files"] = BENCH_FILES
    return {
        "top": level, "files": own, "inc": [],
        "clocks": [{"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889}]
        + ([{"port": "clk_apb", "period_ns": 5.0, "target_ns": 5.0}] if level == "dse_top" else []),
        "reset": {"port": "rst_core_n", "active": "low", "sync": level != "dse_top"},
        **({"more_resets": [{"port": "rst_apb_n", "active": "low", "sync": False}]} if level == "dse_top" else {}),
        "bench": bench,
        "spec": "doc/interface.rst", "model": "model/dse_model.py", "macros": config["macros"], "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk",
                 "sdc": [f"flow/constraints/{level}_func.sdc"]},
        "goal": {"figure": "bench_ingest_beats_per_cycle" if level == "dse_top" else "setup_slack_ns", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    table = modules()
    for level in LEVELS:
        path = ROOT / "designs" / f"{level}.json"
        path.write_text(json.dumps(design(level, table), indent=2) + "\n")
        print(f"wrote {path.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
