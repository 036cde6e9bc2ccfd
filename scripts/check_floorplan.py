#!/usr/bin/env python3
# Floorplan and scan check
#
# Run under 'openroad -python':
#   openroad -python -exit scripts/check_floorplan.py dse_lane [--stage 3_place]
#   openroad -python -exit scripts/check_floorplan.py dse_lane --def tests/cases/FILE.def

import argparse
import os
import re
import sys

import odb
import yaml
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOLERANCE = 0.6
KEEP = []


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, name, passed, detail):
        state = "pass" if passed else "FAIL"
        print(f"check_floorplan: {self.level}: {state} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def load(args):
    if args.def_file:
        tech = Tech()
        tech.readLef(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            tech.readLef(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        tech.readLef(os.path.join(PLATFORM, "lef", "fakeram_256x64.lef"))
        design = Design(tech)
        design.readDef(args.def_file)
        print(f"check_floorplan: read {args.def_file}", flush=True)
        # Keep the session alive for as long as the block is used
        KEEP.extend([tech, design])
        return design.getBlock()
    else:
        database = odb.dbDatabase.create()
        source = os.path.join(args.work, "results", "asap7", args.level, "base", f"{args.stage}.odb")
        if not os.path.exists(source):
            sys.exit(f"check_floorplan: {source} is missing")
        odb.read_db(database, source)
        KEEP.append(database)
    print(f"check_floorplan: read {source}", flush=True)
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def config_value(level, name):
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as handle:
        for line in handle:
            match = re.match(rf"export {name}\s*=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


def limits(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml")) as handle:
        text = handle.read()
    top = re.search(r'top_layer\s*=\s*"(\w+)"', text).group(1)
    supply = re.search(r'top_supply_layer\s*=\s*"(\w+)"', text).group(1)
    return top, supply


def pin_boxes(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def check_layers(check, block, level):
    top, supply = limits(level)
    flow_top = config_value(level, "MAX_ROUTING_LAYER")
    check.result("routing layers", flow_top == top, f"flow routes to {flow_top}, limit {top}")
    highest = ""
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer and layer.getRoutingLevel() > (block.getTech().findLayer(highest).getRoutingLevel()
                                                       if highest else 0):
                    highest = layer.getName()
    if highest:
        check.result("supply layers", highest == supply, f"grid reaches {highest}, limit {supply}")


def scan_hop(net, depth=0):
    # Next element of a chain on a net: a scan flop, a scan output port or a
    # partition's scan input, looking through repair and port buffers.
    if net is None or depth > 4:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("SDFH") \
                and iterm.getMTerm().getName() == "SI":
            return ("flop", inst)
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            return ("end", term.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().isBlock() \
                and iterm.getMTerm().getName().startswith("scan_in"):
            return ("end", f"{inst.getName()}/{iterm.getMTerm().getName()}")
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
            found = scan_hop(inst.findITerm("Y").getNet(), depth + 1)
            if found:
                return found
    return None


def chain_walk(block, start_net):
    flops = []
    names = set()
    net = start_net
    for _ in range(200000):
        hop = scan_hop(net)
        if hop is None:
            return flops, None
        kind, item = hop
        if kind == "end":
            return flops, item
        if item.getName() in names:
            return flops, None
        names.add(item.getName())
        flops.append(item)
        net = item.findITerm("QN").getNet()
    return flops, None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        inputs = [t.getName() for t in net.getBTerms() if t.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if name.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "INV", "CLK", "HB")):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def check_chains(check, block, domains):
    scan_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    inputs = sorted((t for t in block.getBTerms() if re.match(r"scan_in\[\d+\]$", t.getName())),
                    key=lambda t: int(re.search(r"\d+", t.getName()).group()))
    covered = 0
    lengths = {}
    for term in inputs:
        index = int(re.search(r"\d+", term.getName()).group())
        flops, end = chain_walk(block, term.getNet())
        covered += len(flops)
        roots = {clock_root(f) for f in flops}
        domain = domains.get(index, "clk_core")
        lengths.setdefault(domain, []).append(len(flops))
        check.result(f"chain {index}", end is not None and roots <= {domain} and flops,
                     f"{len(flops)} flops on {sorted(r or '?' for r in roots)}, ends at {end}")
        if flops:
            last = flops[-1].getName()
            check.result(f"chain {index} end", "stage1" not in last, f"last flop {last}")
    check.result("chains cover every scan flop", covered == len(scan_flops),
                 f"{covered} of {len(scan_flops)}")
    for domain, counts in lengths.items():
        check.result(f"chains of {domain} balanced", max(counts) - min(counts) <= 1, f"lengths {counts}")


def check_partition(check, block, outline, level):
    settings = outline[level]
    width, height = outline["frozen"][level]
    die = block.getDieArea()
    die_w, die_h = um(block, die.dx()), um(block, die.dy())
    check.result("outline", abs(die_w - width) < 0.01 and abs(die_h - height) < 0.01,
                 f"{die_w} x {die_h}, frozen {width} x {height}")

    # Utilization: cells with buffers, taps and SRAMs over the core area
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
                for i in block.getInsts())
    target = outline["targets"]["utilization"]
    check.result("utilization", cells / core_area <= target,
                 f"{100 * cells / core_area:.1f}% of {core_area:.0f} um2, target {100 * target:.0f}%")

    # Pins on the edge facing the top's buses, supplies on M6
    edge = settings["pin_edge"]
    wrong = []
    for term in block.getBTerms():
        for box in pin_boxes(block, term):
            if term.getSigType() in ("POWER", "GROUND"):
                if box.getTechLayer().getName() != limits(level)[1]:
                    wrong.append(term.getName())
                continue
            distance = {"north": die_h - um(block, box.yMax()), "south": um(block, box.yMin()),
                        "west": um(block, box.xMin()), "east": die_w - um(block, box.xMax())}[edge]
            if distance > TOLERANCE:
                wrong.append(term.getName())
    check.result("pin side", not wrong, f"all signal pins on the {edge} edge" if not wrong
                 else f"{len(wrong)} pins off it, first {sorted(set(wrong))[:3]}")

    # SRAMs in facing columns, pin edges toward a gap of at most 12 um
    srams = [i for i in block.getInsts() if i.getMaster().isBlock()]
    faults = []
    edges = []
    for inst in srams:
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            faults.append(f"{inst.getName()} {orient}")
            continue
        pin_x = box.xMin() if orient == "R0" else box.xMax()
        edges.append((inst, orient, um(block, pin_x), box))
    for inst, orient, pin_x, box in edges:
        facing = [o for o in edges if o[1] != orient and 0 < (pin_x - o[2] if orient == "R0" else o[2] - pin_x)
                  <= settings["sram_gap"] + TOLERANCE and o[3].yMin() < box.yMax() and box.yMin() < o[3].yMax()]
        if not facing:
            faults.append(f"{inst.getName()} faces no SRAM")
    check.result("SRAM orientation", not faults and len(srams) > 0,
                 f"{len(srams)} SRAMs in facing columns" if not faults else "; ".join(faults[:3]))

    # No cell under an SRAM
    overlaps = 0
    sram_boxes = [i.getBBox() for i in srams]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for other in sram_boxes:
            if box.xMin() < other.xMax() and other.xMin() < box.xMax() and \
               box.yMin() < other.yMax() and other.yMin() < box.yMax():
                overlaps += 1
    check.result("SRAM keep-out", overlaps == 0, f"{overlaps} cells over SRAMs")

    check_chains(check, block, {})
    check_layers(check, block, level)


def in_notch(block, box, notch_x, notch_y):
    return um(block, box.xMax()) > notch_x + 0.01 and um(block, box.yMax()) > notch_y + 0.01


def check_top(check, block, outline):
    frozen = outline["frozen"]
    width, height = frozen["die"]
    notch_x, notch_y = frozen["notch"]
    channel = outline["targets"]["channel"]

    # L outline and the blocked notch
    polygon = block.getDieAreaPolygon()
    points = sorted({(um(block, p.getX()), um(block, p.getY())) for p in polygon.getPoints()})
    expected = sorted([(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)])
    check.result("L outline", points == expected, f"{points}")
    rows = [r for r in block.getRows() if in_notch(block, r.getBBox(), notch_x, notch_y)]
    cells = [i for i in block.getInsts() if i.isPlaced() and in_notch(block, i.getBBox(), notch_x, notch_y)]
    pins = [t.getName() for t in block.getBTerms() for b in pin_boxes(block, t)
            if in_notch(block, b, notch_x, notch_y)]
    straps = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if in_notch(block, box, notch_x, notch_y):
                    straps += 1
    layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if in_notch(block, o.getBBox(), notch_x, notch_y)}
    check.result("notch keep-out", not rows and not cells and not pins and not straps,
                 f"rows {len(rows)}, cells {len(cells)}, pins {len(pins)}, straps {straps}")
    check.result("notch obstructions", {f"M{n}" for n in range(1, 10)} <= layers,
                 f"blocked on {sorted(layers)}")

    # Partitions: rows of lanes, mirrored above the spine, rebuild under the notch
    parts = {i.getName(): i for i in block.getInsts() if i.getMaster().isBlock()}
    expected_orient = {"u_lane0": "R0", "u_lane1": "R0", "u_lane2": "MX", "u_lane3": "MX", "u_rebuild": "R0"}
    faults = [f"{n} {parts[n].getOrient()}" for n in expected_orient if n in parts
              and parts[n].getOrient() != expected_orient[n]]
    missing = [n for n in expected_orient if n not in parts]
    check.result("partition orientation", not faults and not missing, "; ".join(faults + missing) or "as planned")
    rebuild = parts.get("u_rebuild")
    if rebuild:
        check.result("rebuild under the notch", um(block, rebuild.getBBox().xMin()) >= notch_x
                     and um(block, rebuild.getBBox().yMax()) <= notch_y, "east of the hub column")
    for west, east in (("u_lane0", "u_lane1"), ("u_lane3", "u_lane2")):
        if west in parts and east in parts:
            gap = um(block, parts[east].getBBox().xMin() - parts[west].getBBox().xMax())
            check.result(f"channel {west}-{east}", 0 < gap <= channel + 0.01, f"{gap:.2f} um")

    # Pins on their sides
    rebuild_x = um(block, rebuild.getBBox().xMin()) if rebuild else width
    wrong = []
    for term in block.getBTerms():
        name = term.getName()
        for box in pin_boxes(block, term):
            x0, y0, x1, y1 = (um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if name.startswith("ingest_") or name in ("clk_core", "rst_core_n"):
                good = abs(y1 - notch_y) < TOLERANCE and x0 >= notch_x
            elif name.startswith("result_"):
                good = y0 < TOLERANCE and notch_x <= x0 and x1 <= rebuild_x
            else:
                good = x0 < TOLERANCE
            if not good:
                wrong.append(name)
    check.result("pin sides", not wrong, "ingest on the notch edge, results south, APB and test west"
                 if not wrong else f"{len(wrong)} off their side, first {wrong[:3]}")

    check_chains(check, block, {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core",
                                4: "clk_apb", 5: "clk_apb"})
    check_layers(check, block, "dse_top")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("level", choices=["dse_lane", "dse_rebuild", "dse_top"])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args(sys.argv[1:])

    with open(os.path.join(ROOT, "flow", "floorplan", "outline.yaml")) as handle:
        outline = yaml.safe_load(handle)
    block = load(args)
    check = Check(args.level)
    if args.level == "dse_top":
        check_top(check, block, outline)
    else:
        check_partition(check, block, outline, args.level)
    if check.failures:
        print(f"check_floorplan: {args.level}: {check.failures} checks FAILED", flush=True)
        sys.exit(1)
    print(f"check_floorplan: {args.level}: all checks passed", flush=True)


main()
