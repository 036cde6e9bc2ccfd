"""Channel widths between the top's partitions."""

import argparse
import sys
import traceback
from pathlib import Path

import odb
import yaml

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

PARTITION_MASTERS = ("dse_lane", "dse_rebuild")
ROUNDING_UM = 0.005
OUTWARD = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


class CannotRun(Exception):
    pass


def logic_regions(outline):
    """Boxes (x0, y0, x1, y1) of the top's designed logic regions."""
    frozen = outline["frozen"]
    die_width, die_height = frozen["die"]
    notch_x, _ = frozen["notch"]
    hub_east = die_width - outline["targets"]["edge_margin"] - frozen["dse_rebuild"][0]
    return {
        "spine": (0.0, frozen["spine"][0], notch_x, frozen["spine"][1]),
        "strip under the notch": (notch_x, frozen["strip"][0], die_width, frozen["strip"][1]),
        "hub column": (notch_x, 0.0, hub_east, frozen["strip"][0]),
    }


def die_edges(block, units):
    """Boundary edges of the die as (x0, y0, x1, y1), horizontal or vertical."""
    points = [(point.getX() / units, point.getY() / units) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) < 4:
        box = block.getDieArea()
        x0, y0, x1, y1 = (value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return [points[i] + points[(i + 1) % len(points)] for i in range(len(points))]


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def facing(box, side, partitions, edges):
    """Nearest partition or die edge beyond one side of a box, as (gap, name, gap box) or None."""
    x0, y0, x1, y1 = box
    found = []
    for name, (a0, b0, a1, b1) in partitions.items():
        if (a0, b0, a1, b1) == box:
            continue
        if side in ("east", "west") and overlap(y0, y1, b0, b1) > 0:
            gap = a0 - x1 if side == "east" else x0 - a1
            low, high = max(y0, b0), min(y1, b1)
        elif side in ("north", "south") and overlap(x0, x1, a0, a1) > 0:
            gap = b0 - y1 if side == "north" else y0 - b1
            low, high = max(x0, a0), min(x1, a1)
        else:
            continue
        if gap >= -ROUNDING_UM:
            found.append((gap, name, low, high))
    for ex0, ey0, ex1, ey1 in edges:
        if ex0 == ex1 and side in ("east", "west") and overlap(y0, y1, min(ey0, ey1), max(ey0, ey1)) > 0:
            gap = ex0 - x1 if side == "east" else x0 - ex0
            low, high = max(y0, min(ey0, ey1)), min(y1, max(ey0, ey1))
        elif ey0 == ey1 and side in ("north", "south") and overlap(x0, x1, min(ex0, ex1), max(ex0, ex1)) > 0:
            gap = ey0 - y1 if side == "north" else y0 - ey0
            low, high = max(x0, min(ex0, ex1)), min(x1, max(ex0, ex1))
        else:
            continue
        if gap >= -ROUNDING_UM:
            found.append((gap, "die edge", low, high))
    if not found:
        return None
    gap, name, low, high = min(found)
    gap = max(gap, 0.0)
    if side == "east":
        region = (x1, low, x1 + gap, high)
    elif side == "west":
        region = (x0 - gap, low, x0, high)
    elif side == "north":
        region = (low, y1, high, y1 + gap)
    else:
        region = (low, y0 - gap, high, y0)
    return gap, name, region


def region_of(gap_box, regions):
    """Logic region that covers most of a gap, or None."""
    area = (gap_box[2] - gap_box[0]) * (gap_box[3] - gap_box[1])
    for name, (r0, s0, r1, s1) in regions.items():
        width = overlap(gap_box[0], gap_box[2], r0, r1)
        height = overlap(gap_box[1], gap_box[3], s0, s1)
        if area > 0 and width > 0 and height > 0 and width * height >= area / 2:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", help="measure this flow stage of dse_top instead of the most finished one")
    parser.add_argument("--move", action="append", default=[], metavar="INSTANCE=DX,DY",
                        help="move a partition by DX, DY um before measuring, in memory only")
    options = parser.parse_args()

    outline = yaml.safe_load((netlists.ROOT / "flow" / "floorplan" / "outline.yaml").read_text())
    limit = outline["targets"]["channel"]
    regions = logic_regions(outline)

    # Most finished placed database of the top
    if options.stage:
        path = netlists.results("dse_top") / f"{options.stage}.odb"
        stage = options.stage if path.is_file() else None
    else:
        stage, path = netlists.flow_stage("dse_top", netlists.PLACED_STAGES)
    if stage is None:
        wanted = options.stage or "placed or later"
        print(f"dse_top: no {wanted} database in {netlists.results('dse_top')}")
        print("CHANNELS FAIL (missing input)")
        return 2
    print(f"dse_top: reading flow stage {stage} ({path})", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Partition boxes
    instances = {instance.getName(): instance for instance in block.getInsts()
                 if instance.getMaster().getName() in PARTITION_MASTERS}
    if not instances:
        raise CannotRun("the top holds no partition instance")
    for move in options.move:
        name, offsets = move.split("=")
        dx, dy = (round(float(value) * units) for value in offsets.split(","))
        if name not in instances:
            raise CannotRun(f"no partition {name} to move")
        x, y = instances[name].getLocation()
        instances[name].setPlacementStatus("PLACED")
        instances[name].setLocation(x + dx, y + dy)
        print(f"  moved {name} by {offsets} um for this run")
    partitions = {}
    for name, instance in sorted(instances.items()):
        box = instance.getBBox()
        partitions[name] = tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        print(f"  {name:10s} {instance.getMaster().getName():12s} {instance.getOrient():3s} "
              "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*partitions[name]))
    edges = die_edges(block, units)

    # Gaps beyond every side, each pair once
    seen = set()
    rows = []
    for name, box in partitions.items():
        for side in OUTWARD:
            found = facing(box, side, partitions, edges)
            if found is None:
                rows.append((name, side, "nothing", None, "no die edge beyond it"))
                continue
            gap, neighbour, gap_box = found
            key = (name, side) if neighbour == "die edge" else frozenset((name, neighbour))
            if key in seen:
                continue
            seen.add(key)
            region = region_of(gap_box, regions)
            rows.append((name, side, neighbour, gap, region))

    print()
    print(f"{'partition':10s} {'side':6s} {'faces':10s} {'gap um':>8s}  kind")
    failures = 0
    unknown = 0
    for name, side, neighbour, gap, region in rows:
        if gap is None:
            unknown += 1
            print(f"{name:10s} {side:6s} {neighbour:10s} {'-':>8s}  {region}")
            continue
        if region:
            kind = f"logic region ({region}), not judged"
        elif gap > limit + ROUNDING_UM:
            kind = f"plain channel, FAIL: over {limit:g} um"
            failures += 1
        else:
            kind = "plain channel"
        print(f"{name:10s} {side:6s} {neighbour:10s} {gap:8.2f}  {kind}")

    if unknown:
        print(f"CHANNELS FAIL (cannot measure): {unknown} partition sides face neither a partition nor the die edge")
        return 2
    if failures:
        print(f"CHANNELS FAIL: {failures} plain channel{'s' if failures > 1 else ''} wider than {limit:g} um")
        return 1
    plain = sum(1 for row in rows if not row[4])
    print(f"CHANNELS PASS: {plain} plain channels at most {limit:g} um, on flow stage {stage}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"CHANNELS ERROR: {error}")
        status = 2
    except Exception:
        traceback.print_exc()
        print("CHANNELS ERROR: the check script failed")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
