"""Routed utilization of the partitions."""

import argparse
import math
import sys
import traceback
from pathlib import Path

import odb
import yaml

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

PARTITIONS = ["dse_lane", "dse_rebuild"]
TOLERANCE_POINTS = 2.0
TECHNOLOGY_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                   "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]


class CannotRun(Exception):
    pass


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return database


def read_def(path):
    database = odb.dbDatabase.create()
    for name in TECHNOLOGY_LEFS:
        lef = netlists.PLATFORM / "lef" / name
        if not lef.is_file():
            raise CannotRun(f"missing {lef}")
        odb.read_lef(database, str(lef))
    if odb.read_def(database.getTech(), str(path)) is None:
        raise CannotRun(f"cannot read {path}")
    return database


def measure(block):
    """Areas in um2 by kind, and the core box in um."""
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise CannotRun("the block has no core area (no rows)")
    areas = {"cells": 0.0, "taps": 0.0, "SRAMs": 0.0, "set aside": 0.0}
    counts = dict.fromkeys(areas, 0)
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "FILLCELL", "DECAP")):
            kind = "set aside"
        elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            kind = "taps"
        elif master.isBlock():
            kind = "SRAMs"
        else:
            kind = "cells"
        areas[kind] += master.getWidth() * master.getHeight() / units ** 2
        counts[kind] += 1
    box = [value / units for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    die = block.getDieArea()
    margins = (die.dx() - core.dx()) / units, (die.dy() - core.dy()) / units
    return areas, counts, box, margins


def judge(level, label, block, target, frozen):
    print(f"{level}: {label}", flush=True)
    areas, counts, box, margins = measure(block)
    width, height = box[2] - box[0], box[3] - box[1]
    core_area = width * height
    used = areas["cells"] + areas["taps"] + areas["SRAMs"]
    share = 100.0 * used / core_area

    print(f"  core       {width:8.2f} x {height:.2f} um, {core_area:9.1f} um2")
    for kind in ("cells", "taps", "SRAMs"):
        print(f"  {kind:10s} {counts[kind]:8d}  {areas[kind]:9.1f} um2")
    if counts["set aside"]:
        print(f"  set aside: {counts['set aside']} fill and decap cells, {areas['set aside']:.1f} um2")
    print(f"  utilization {share:.1f}%, target {100 * target:.0f}% +/- {TOLERANCE_POINTS:.0f} points")

    # Size the core for the target at the same aspect ratio
    scale = math.sqrt(used / target / core_area)
    sized_width, sized_height = width * scale, height * scale
    print(f"  core at {100 * target:.0f}%: {sized_width:.2f} x {sized_height:.2f} um, "
          f"die {sized_width + margins[0]:.2f} x {sized_height + margins[1]:.2f} um"
          + (f" (frozen die {frozen[0]:g} x {frozen[1]:g})" if frozen else ""))

    if abs(share - 100 * target) > TOLERANCE_POINTS:
        print(f"  FAIL: {share:.1f}% is more than {TOLERANCE_POINTS:.0f} points from {100 * target:.0f}%")
        return 1
    print(f"  pass: {share:.1f}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=PARTITIONS)
    parser.add_argument("--stage", help="judge this flow stage (for example 3_place) instead of the routed one")
    parser.add_argument("--def", dest="def_file", help="judge this DEF alone, as the first level named")
    options = parser.parse_args()

    outline = yaml.safe_load((netlists.ROOT / "flow" / "floorplan" / "outline.yaml").read_text())
    target = outline["targets"]["utilization"]

    if options.def_file:
        level = options.levels[0]
        database = read_def(options.def_file)
        status = judge(level, f"DEF {options.def_file}", database.getChip().getBlock(), target, None)
        print(f"UTILIZATION {'PASS' if status == 0 else 'FAIL'}: {options.def_file}")
        return status

    statuses = []
    for level in options.levels:
        if options.stage:
            path = netlists.results(level) / f"{options.stage}.odb"
            stage = options.stage if path.is_file() else None
        else:
            stage, path = netlists.flow_stage(level, netlists.ROUTED_STAGES)
        if stage is None:
            wanted = options.stage or "routed (" + ", ".join(netlists.ROUTED_STAGES) + ")"
            print(f"{level}: no {wanted} database in {netlists.results(level)}")
            statuses.append(2)
            continue
        if stage not in netlists.ROUTED_STAGES:
            print(f"{level}: note: {stage} is not routed, so the figure leaves out what routing adds")
        print(f"{level}: reading {path}", flush=True)
        database = read_database(path)
        statuses.append(judge(level, f"flow stage {stage}", database.getChip().getBlock(), target,
                              outline["frozen"].get(level)))

    worst = max(statuses)
    verdict = {0: "PASS", 1: "FAIL", 2: "FAIL (missing input)"}[worst]
    print(f"UTILIZATION {verdict}: {len(statuses)} partitions, target {100 * target:.0f}% "
          f"+/- {TOLERANCE_POINTS:.0f} points")
    return worst


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"UTILIZATION ERROR: {error}")
        status = 2
    except Exception:
        traceback.print_exc()
        print("UTILIZATION ERROR: the check script failed")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
