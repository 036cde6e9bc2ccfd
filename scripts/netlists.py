"""Netlists of each level for the project's own checks."""

import functools
import hashlib
import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]
LEVELS = ["dse_lane", "dse_rebuild", "dse_top"]
PARTITIONS = {"dse_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "dse_rebuild": ["u_rebuild"]}
FLOW_STAGES = ["6_final", "6_1_fill", "5_route", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "4_1_cts",
               "3_place", "3_6_place_repair_timing", "3_5_place_dp", "3_4_place_resized", "3_3_place_gp",
               "2_floorplan", "2_1_floorplan"]
ROUTED_STAGES = FLOW_STAGES[:FLOW_STAGES.index("5_2_route") + 1]
PLACED_STAGES = FLOW_STAGES[:FLOW_STAGES.index("3_place") + 1]


def liberty(corner):
    """Standard-cell Liberty files of every Vt flavour at a corner (SS, TT or FF)."""
    return [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{suffix}"
            for vt in ("RVT", "LVT", "SLVT") for group, suffix in LIBRARY_GROUPS]


def results(level):
    return ROOT / "build" / "flow" / "results" / "asap7" / level / "base"


@functools.lru_cache(maxsize=None)
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signoff_output(level):
    """Output folder of the newest sign-off run of a level on its present final database, or None.

    An early run also writes layout/final.v, from a placed database, so only a
    run that is not early and whose database equals 6_final.odb counts.
    """
    database = results(level) / "6_final.odb"
    if not database.is_file():
        return None
    key = str(database.relative_to(ROOT))
    found = []
    for report in (ROOT / "build" / "signoff").glob("*/report.json"):
        try:
            run = json.loads(report.read_text())
        except (OSError, ValueError):
            continue
        if run.get("top") != level or run.get("early") or not (report.parent / "layout" / "final.v").is_file():
            continue
        if run.get("inputs", {}).get(key) != digest(database):
            continue
        found.append((report.stat().st_mtime, report.parent))
    return max(found)[1] if found else None


def signoff_netlist(level):
    output = signoff_output(level)
    return output / "layout" / "final.v" if output else None


def flow_stage(level, stages):
    """Most finished of the given flow stages that has a database, as (stage, path), or (None, None).

    A stage older than a less finished one is left over from an earlier run
    and is passed over.
    """
    every = FLOW_STAGES + ["1_synth"]
    present = {stage: results(level) / f"{stage}.odb" for stage in every}
    present = {stage: path for stage, path in present.items() if path.is_file()}
    for stage in stages:
        if stage not in present:
            continue
        earlier = every[every.index(stage) + 1:]
        newest = max((present[name].stat().st_mtime for name in earlier if name in present), default=0)
        if present[stage].stat().st_mtime >= newest:
            return stage, present[stage]
    return None, None


def best_source(level, latest=None, include_synthesis=True):
    """Most finished netlist or database of a level, as (path, description).

    latest names the last flow stage to consider (for example 3_place).
    """
    final = signoff_netlist(level)
    if final and latest is None:
        return final, "sign-off netlist"
    stages = FLOW_STAGES
    if latest is not None:
        stages = stages[stages.index(latest):] if latest in stages else []
    stage, database = flow_stage(level, stages)
    if stage is not None:
        netlist = database.with_suffix(".v")
        if netlist.is_file() and netlist.stat().st_mtime >= database.stat().st_mtime:
            return netlist, f"flow stage {stage}"
        return database, f"flow stage {stage}"
    synthesis = results(level) / "1_2_yosys.v"
    if include_synthesis and synthesis.is_file():
        return synthesis, "synthesis netlist"
    return None, None


def write_netlist(database, target):
    """Verilog netlist of an OpenROAD database."""
    target.parent.mkdir(parents=True, exist_ok=True)
    if target.is_file() and target.stat().st_mtime > database.stat().st_mtime:
        return target
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {target}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        raise RuntimeError(f"openroad could not write a netlist from {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return target


def netlist_of(level, work, latest=None, include_synthesis=True):
    """Verilog netlist path and description, writing one from a database when needed."""
    source, description = best_source(level, latest, include_synthesis)
    if source is None:
        return None, None
    if source.suffix == ".odb":
        return write_netlist(source, Path(work) / f"{level}_{source.stem}.v"), description + f" ({source.name})"
    return source, description + f" ({source.name})"


def stage_netlist(level, stage, work):
    """Netlist of one named flow stage, written from its database when needed."""
    database = results(level) / f"{stage}.odb"
    netlist = database.with_suffix(".v")
    if netlist.is_file() and (not database.is_file() or netlist.stat().st_mtime >= database.stat().st_mtime):
        return netlist, f"flow stage {stage} ({netlist.name})"
    if database.is_file():
        return write_netlist(database, Path(work) / f"{level}_{stage}.v"), f"flow stage {stage} ({database.name})"
    return None, None


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "always", "initial", "specify", "endspecify"}


def read_modules(path):
    """{module: {instance: master}} of a structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        instances = {}
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(",
                             statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(2)] = found.group(1)
        modules[name] = instances
    return modules
