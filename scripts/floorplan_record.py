#!/usr/bin/env python3
# Floorplan record of the top

import argparse
import os
import re
import subprocess
import sys

import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SITE = "asap7sc7p5t"
PIN_DEPTH = 0.5
KEEP = []


def log(message):
    print(f"floorplan_record: {message}", flush=True)


def fail(message, status=2):
    print(f"floorplan_record: FAIL: {message}", flush=True)
    sys.exit(status)


def um(value, units):
    return f"{value / units:.3f}"


# Outline geometry

def corners(points):
    # Drop the closing point and every point on a straight run, then start at
    # the southwest corner and go counterclockwise.
    points = [(p.getX(), p.getY()) for p in points]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    changed = True
    while changed and len(points) > 3:
        changed = False
        for index in range(len(points)):
            before, here, after = points[index - 1], points[index], points[(index + 1) % len(points)]
            cross = (here[0] - before[0]) * (after[1] - here[1]) - (here[1] - before[1]) * (after[0] - here[0])
            if cross == 0:
                points.pop(index)
                changed = True
                break
    area = sum(points[i - 1][0] * points[i][1] - points[i][0] * points[i - 1][1] for i in range(len(points)))
    if area < 0:
        points.reverse()
    start = points.index(min(points, key=lambda p: (p[1], p[0])))
    return points[start:] + points[:start]


def notch_box(die):
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(die) != 6:
        return None
    missing = [c for c in ((box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3]))
               if c not in die]
    inner = [p for p in die if box[0] < p[0] < box[2] and box[1] < p[1] < box[3]]
    if len(missing) != 1 or len(inner) != 1:
        return None
    (x0, y0), (x1, y1) = missing[0], inner[0]
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def edges(die):
    # Edges of the counterclockwise outline, each named for the side it
    # faces. An edge inside the bounding box bounds the notch and is named
    # for the notch's side (the ingest edge is the notch's south side).
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    named = []
    for index, start in enumerate(die):
        end = die[(index + 1) % len(die)]
        if start[1] == end[1]:
            outward = "south" if end[0] > start[0] else "north"
            outer = start[1] in (min(ys), max(ys))
        else:
            outward = "east" if end[1] > start[1] else "west"
            outer = start[0] in (min(xs), max(xs))
        opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}[outward]
        named.append(((start, end), outward if outer else f"notch_{opposite}"))
    return named


def pin_side(box, die_edges):
    for (start, end), name in die_edges:
        if start[1] == end[1]:
            low, high = sorted((start[0], end[0]))
            touches = box.yMin() == start[1] or box.yMax() == start[1]
            inside = low <= box.xMin() and box.xMax() <= high
        else:
            low, high = sorted((start[1], end[1]))
            touches = box.xMin() == start[0] or box.xMax() == start[0]
            inside = low <= box.yMin() and box.yMax() <= high
        if touches and inside:
            return name
    return "off_edge"


# Record

def record_lines(block):
    units = block.getDbUnitsPerMicron()
    lines = []

    die = corners(block.getDieAreaPolygon().getPoints())
    lines.append("die " + " ".join(f"{um(x, units)} {um(y, units)}" for x, y in die))
    core = corners(block.getCoreAreaPolygon().getPoints())
    lines.append("core " + " ".join(f"{um(x, units)} {um(y, units)}" for x, y in core))
    notch = notch_box(die)
    lines.append("notch " + (" ".join(um(v, units) for v in notch) if notch else "none"))

    partitions = sorted((i for i in block.getInsts() if i.getMaster().getType() == "BLOCK"),
                        key=lambda inst: inst.getName())
    for inst in partitions:
        x, y = inst.getLocation()
        lines.append(f"partition {inst.getName()} {inst.getMaster().getName()} "
                     f"{um(x, units)} {um(y, units)} {inst.getOrient()}")

    die_edges = edges(die)
    order = {name: rank for rank, (_, name) in enumerate(die_edges)}
    order["off_edge"] = len(order)
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in term.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            pins.append((order["off_edge"], 0, 0, f"pin {term.getName()} {term.getIoType().lower()} "
                                                  f"none off_edge - -"))
        for box in boxes:
            side = pin_side(box, die_edges)
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            pins.append((order[side], x, y, f"pin {term.getName()} {term.getIoType().lower()} "
                                            f"{box.getTechLayer().getName()} {side} {um(x, units)} {um(y, units)}"))
    lines.extend(line for _, _, _, line in sorted(pins))
    return lines


def write_record(path, lines, source, command):
    header = [
        "# dse_top floorplan record",
        f"# Generated by scripts/floorplan_record.py from {source}.",
        f"# Regenerate with: {command}",
        "# Lengths in um from the die's southwest corner, outlines counterclockwise,",
        "# pin positions at the centre of the pin shape.",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    log(f"wrote {path}: {len(lines)} lines")


def read_record(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in ("die", "core", "notch"):
                key = fields[0]
            elif fields[0] in ("partition", "pin") and len(fields) > 2:
                key = f"{fields[0]} {fields[1]}"
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
            entries.setdefault(key, []).append(" ".join(fields))
    return entries


def compare(expected_path, lines):
    expected = read_record(expected_path)
    actual = {}
    for line in lines:
        fields = line.split()
        key = fields[0] if fields[0] in ("die", "core", "notch") else f"{fields[0]} {fields[1]}"
        actual.setdefault(key, []).append(line)
    differences = []
    for key in sorted(set(expected) | set(actual)):
        want, have = sorted(expected.get(key, [])), sorted(actual.get(key, []))
        if want != have:
            differences.append((key, want, have))
    pins = len([k for k in expected if k.startswith("pin ")])
    if not differences:
        log(f"pass: the regenerated floorplan matches {expected_path} "
            f"({len(expected)} entries, {pins} pins)")
        return 0
    log(f"FAIL: the regenerated floorplan differs from {expected_path} in {len(differences)} entries")
    for key, want, have in differences[:20]:
        log(f"  recorded:    {' | '.join(want) or key + ' absent'}")
        log(f"  regenerated: {' | '.join(have) or key + ' absent'}")
    if len(differences) > 20:
        log(f"  and {len(differences) - 20} more")
    return 1


# Regeneration from the synthesized top

def stub_ports(path):
    ports = []
    with open(path) as handle:
        text = handle.read()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                text, re.M):
        if msb:
            step = 1 if int(lsb) <= int(msb) else -1
            ports.extend((direction, f"{name}[{bit}]") for bit in range(int(lsb), int(msb) + step, step))
        else:
            ports.append((direction, name))
    return ports


def write_view(path, level, ports, outline):
    # The view only links the top netlist and gives floorplan.py the
    # partition's size. Its pins are spread along the pin edge of the outline
    # and feed nothing but floorplan.py's budget figures, which the record
    # does not hold.
    width, height = outline["frozen"][level]
    edge = outline[level]["pin_edge"]
    layer = "M5" if edge in ("north", "south") else "M4"
    length = width if edge in ("north", "south") else height
    step = length / (len(ports) + 1)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {level}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
    for index, (direction, name) in enumerate(ports):
        along = round(step * (index + 1), 3)
        if edge == "north":
            rect = (along - 0.012, height - PIN_DEPTH, along + 0.012, height)
        elif edge == "south":
            rect = (along - 0.012, 0, along + 0.012, PIN_DEPTH)
        elif edge == "west":
            rect = (0, along - 0.012, PIN_DEPTH, along + 0.012)
        else:
            rect = (width - PIN_DEPTH, along - 0.012, width, along + 0.012)
        use = "CLOCK" if name.startswith("clk") else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT " + " ".join(f"{v:.3f}" for v in rect) + " ;",
                  "    END", f"  END {name}"]
    lines += [f"END {level}", "", "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {path}: {width} x {height} um, {len(ports)} pins on the {edge} edge")


def make_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"export {name}\s*=\s*(.+)$", line.strip())
            if match:
                return match.group(1)
    fail(f"{path} has no {name}")


def regenerate(args):
    from openroad import Design, Tech

    with open(args.outline) as handle:
        outline = yaml.safe_load(handle)
    log(f"outline {args.outline}")
    for path in [args.netlist] + args.stub:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # Write partition views from the port-only stubs
    views = os.path.join(args.work, "views")
    os.makedirs(views, exist_ok=True)
    view_files = []
    for path in args.stub:
        level = os.path.splitext(os.path.basename(path))[0]
        if level not in ("dse_lane", "dse_rebuild"):
            fail(f"{path} is not a partition stub")
        ports = stub_ports(path)
        if not ports:
            fail(f"{path} declares no ports")
        view_files.append(os.path.join(views, f"{level}.lef"))
        write_view(view_files[-1], level, ports, outline)

    # Link the synthesized top
    tech = Tech()
    tech.readLef(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    for vt in ("R", "L", "SL"):
        tech.readLef(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    tech.readLef(os.path.join(PLATFORM, "lef", "fakeram_256x64.lef"))
    for path in view_files:
        tech.readLef(path)
    design = Design(tech)
    KEEP.extend([tech, design])

    # Read no Liberty, since only geometry is recorded, and drop the warning
    # that every master gives for it
    design.evalTclString("suppress_message ORD 2011")
    design.readVerilog(args.netlist)
    design.link("dse_top")
    log(f"linked dse_top from {args.netlist}")
    results = os.path.join(args.work, "results", "asap7", "dse_top", "base")
    os.makedirs(results, exist_ok=True)
    design.writeDb(os.path.join(results, "1_synth.odb"))

    # Generate the floorplan from the outline
    command = [os.environ.get("OPENROAD", "openroad"), "-python", "-exit",
               os.path.join(ROOT, "flow", "scripts", "floorplan.py"),
               "--level", "dse_top", "--work", args.work, "--outline", args.outline]
    log("run " + " ".join(command))
    if subprocess.run(command).returncode != 0:
        fail("floorplan.py stopped on this outline, so no floorplan was regenerated")
    folder = os.path.join(args.work, "floorplan", "dse_top")

    # Apply it as the flow's floorplan step does
    die_area = make_value(os.path.join(folder, "floorplan.mk"), "DIE_AREA")
    core_area = make_value(os.path.join(folder, "floorplan.mk"), "CORE_AREA")
    for command in (f"initialize_floorplan -die_area {{{die_area}}} -core_area {{{core_area}}} -site {SITE}",
                    f"source {os.path.join(PLATFORM, 'openRoad', 'make_tracks.tcl')}",
                    f"source {os.path.join(folder, 'floorplan.tcl')}"):
        log(command)
        design.evalTclString(command)
    return design.getBlock()


def load_odb(path):
    import odb

    if not os.path.exists(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    KEEP.append(database)
    log(f"read {path}")
    return database.getChip().getBlock()


def shorten(path):
    path = os.path.relpath(os.path.abspath(path), ROOT)
    if not path.startswith(".."):
        return path
    match = re.search(r"(results/.*)$", path)
    return match.group(1) if match else os.path.normpath(os.path.join(ROOT, path))


def main():
    parser = argparse.ArgumentParser(description="Record the top's floorplan, or regenerate and compare it")
    parser.add_argument("--odb", help="floorplan database to record")
    parser.add_argument("--netlist", help="synthesized top to regenerate the floorplan from")
    parser.add_argument("--stub", action="append", default=[], help="port-only partition stub")
    parser.add_argument("--outline", default=os.path.join(ROOT, "flow", "floorplan", "outline.yaml"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "ci", "floorplan_record"))
    parser.add_argument("--out", help="record to write")
    parser.add_argument("--compare", help="record to compare with")
    args = parser.parse_args(sys.argv[1:])
    if bool(args.odb) == bool(args.netlist):
        fail("give exactly one of --odb and --netlist")
    if not args.out and not args.compare:
        fail("give --out, --compare or both")

    if args.odb:
        block = load_odb(args.odb)
        source = shorten(args.odb)
        command = (f"openroad -python -exit scripts/floorplan_record.py --odb {source} "
                   f"--out {os.path.relpath(os.path.abspath(args.out or args.compare), ROOT)}")
    else:
        block = regenerate(args)
        source = f"the floorplan that floorplan.py regenerates for {shorten(args.netlist)}"
        command = "make ci-floorplan-record"
    if block is None:
        fail("no block was loaded")
    lines = record_lines(block)
    log(f"{len([l for l in lines if l.startswith('pin ')])} pins, "
        f"{len([l for l in lines if l.startswith('partition ')])} partitions")

    if args.out:
        write_record(args.out, lines, source, command)
    if args.compare:
        sys.exit(compare(args.compare, lines))


# A crash must not read as a pass or as a difference
if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        import traceback
        traceback.print_exc()
        fail(f"stopped on {type(error).__name__}: {error}")
