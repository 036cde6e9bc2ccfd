#!/usr/bin/env python3
# Floorplan generator
#
# Run under 'openroad -python'. It reads the frozen outline and a level's
# synthesized database, and writes the floorplan hook (floorplan.tcl), the die
# and core areas for the flow (floorplan.mk) and the figures (floorplan.json)
# into the level's floorplan folder. With --propose it sizes a new outline
# from the synthesized areas and wire counts instead.

import argparse
import json
import math
import os
import re
import sys

import odb
import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Track pitches of the ASAP7 platform, in um
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
OFFSET = {"M4": 0.012, "M5": 0.012, "M6": 0.016, "M7": 0.016}
ROW = 0.27
SITE = 0.054
PIN_DEPTH = 0.5


def log(message):
    print(f"floorplan: {message}", flush=True)


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def on_track(value, layer):
    return round(OFFSET[layer] + round((value - OFFSET[layer]) / PITCH[layer]) * PITCH[layer], 3)


def pin_column_x(x, orient, width):
    # The SRAM pins are 24 nm squares on M4 along one edge, inside the
    # macro's M4 obstruction. With an M5 track through a column the router
    # found no path to some of its pins (DRT-0255), so the column is set
    # midway between two M5 tracks. The shift is always east, since the west
    # columns stand on the core edge.
    pin = 0.024
    left = x if orient == "R0" else x + width - pin
    middle = OFFSET["M5"] + PITCH["M5"] / 2
    delta = (middle - (left + pin / 2)) % PITCH["M5"]
    return round(x + delta, 3)


def sram_y(y):
    # The SRAM pins are 24 nm squares whose centres lie 12 nm above a
    # multiple of 48 nm from the macro's origin, the M4 track pattern. An
    # origin off that grid leaves every pin half off its M4 track, so the
    # router's wire onto a pin overlaps the macro's M4 obstruction (the
    # shorts and spacing faults of the first routes). Origins are raised to
    # the next multiple of the M4 pitch.
    return snap_up(y, PITCH["M4"])


def partition_origin(layer, grid):
    # A partition's pins lie on its own tracks of their layer, which start
    # at the same offset as the top's. Its origin must then be a multiple of
    # that layer's pitch, and of the site or row grid, or every pin stands
    # off the top's tracks and pin access finds no access point (DRT-0073).
    pitch_nm, grid_nm = round(PITCH[layer] * 1000), round(grid * 1000)
    return pitch_nm * grid_nm // math.gcd(pitch_nm, grid_nm) / 1000


def strap_offset(columns, core_x, pitch=5.4, pair=0.312):
    # The M5 supply straps cross the SRAMs to reach their M4 rails. A strap
    # over or beside a pin column leaves the router no way onto the pins
    # (shorts and spacing faults at every pin), so the straps' offset from
    # the core edge is chosen for the widest clearance from every column.
    best, best_clearance = 0.3, -1.0
    for step in range(int(pitch / 0.012)):
        offset = round(step * 0.012, 3)
        clearance = pitch
        for column in columns:
            phase = (column - core_x - offset) % pitch
            clearance = min(clearance, max(0.0, phase - pair), max(0.0, pitch - phase))
        if clearance > best_clearance + 1e-9:
            best, best_clearance = offset, clearance
    return best, best_clearance


def load_block(work, level, stage):
    path = os.path.join(work, "results", "asap7", level, "base", f"{stage}.odb")
    if not os.path.exists(path):
        sys.exit(f"floorplan: {path} is missing; synthesize {level} first")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    log(f"read {path}")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def scan_area(block, master):
    # Count every flop at the area of its scan twin, which the flow swaps in.
    name = master.getName()
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
    if match:
        twin = block.getDataBase().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin:
            master = twin
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def synthesized_areas(block):
    cells = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        else:
            cells += scan_area(block, master)
    return cells, macros


def signal_ports(block):
    return [term for term in block.getBTerms()
            if term.getSigType() not in ("POWER", "GROUND") and term.getName() != "clk_core"]


def bus_slice(name):
    # Data buses are cut into 64-bit slices, one for each SRAM column.
    match = re.match(r"(wr_data|match_data|copy_data|rebuilt_data)\[(\d+)\]$", name)
    if match:
        return int(match.group(2)) // 64, int(match.group(2)) % 64, match.group(1)
    return None


def sram_part(name):
    match = re.search(r"g_macro\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else 0


def sram_bank(name):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else 0


class Writer:
    def __init__(self, title):
        self.lines = [f"# {title}", ""]

    def comment(self, text):
        if self.lines[-1] != "":
            self.lines.append("")
        self.lines.append(f"# {text}")

    def add(self, text):
        self.lines.append(text)

    def text(self):
        return "\n".join(self.lines) + "\n"


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        log(f"{path} unchanged")
        return
    with open(path, "w") as handle:
        handle.write(text)
    log(f"wrote {path}")


def tcl_name(name):
    return "{" + name + "}"


def place_pins(writer, pins, edge, start, end, die):
    # Spread pins evenly between start and end along one edge, on tracks.
    if not pins:
        return
    layer = "M5" if edge in ("north", "south") else "M4"
    step = (end - start) / len(pins)
    if step < 2 * PITCH[layer]:
        sys.exit(f"floorplan: {len(pins)} pins do not fit {end - start:.1f} um of the {edge} edge")
    width, height = die
    for index, name in enumerate(pins):
        along = on_track(start + step * (index + 0.5), layer)
        if edge == "north":
            x, y, size = along, height - PIN_DEPTH / 2, (0.024, PIN_DEPTH)
        elif edge == "south":
            x, y, size = along, PIN_DEPTH / 2, (0.024, PIN_DEPTH)
        elif edge == "west":
            x, y, size = PIN_DEPTH / 2, along, (PIN_DEPTH, 0.024)
        else:
            x, y, size = width - PIN_DEPTH / 2, along, (PIN_DEPTH, 0.024)
        writer.add(f"place_pin -pin_name {tcl_name(name)} -layer {layer} "
                   f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]} {size[1]}}}")


# Partition sizing

def partition_size(outline, level, cells, macros, block):
    targets = outline["targets"]
    sram_area = sum(microns(block, m.getMaster().getWidth()) * microns(block, m.getMaster().getHeight())
                    for m in macros)
    needed = (cells * (1 + targets["growth"]) + sram_area) / targets["utilization"]
    settings = outline[level]
    sram = block.getDataBase().findMaster(outline["sram"]["master"])
    sram_height = microns(block, sram.getHeight())
    sram_width = microns(block, sram.getWidth())
    halo = outline["sram"]["halo"]
    columns = len(macros) // settings["sram_rows"]
    pair_width = 2 * sram_width + settings["sram_gap"]
    if settings["pin_edge"] == "north":
        height = settings["height"]
        width = needed / height
    else:
        height = settings.get("height", 0)
        width = needed / height if height else math.sqrt(needed)
    stack = settings["sram_rows"] * sram_height + 2 * halo
    if settings["pin_edge"] == "west":
        stack = 2 * stack
    return {
        "cell_area": round(cells, 1),
        "sram_area": round(sram_area, 1),
        "core_needed": round(needed, 1),
        "width": round(width, 1),
        "height": round(height, 1),
        "sram_columns": columns,
        "sram_stack_height": round(stack, 1),
        "pair_width": round(pair_width, 2),
    }


def partition_floorplan(outline, level, block, work):
    cells, macros = synthesized_areas(block)
    width, height = outline["frozen"][level]
    settings = outline[level]
    targets = outline["targets"]
    sram = block.getDataBase().findMaster(outline["sram"]["master"])
    sram_width = microns(block, sram.getWidth())
    sram_height = microns(block, sram.getHeight())
    gap = settings["sram_gap"]
    rows = settings["sram_rows"]
    inset = targets["core_inset"]
    core_area = (width - 2 * inset) * (height - 2 * inset)
    sram_area = len(macros) * sram_width * sram_height
    estimate = (cells * (1 + targets["growth"]) + sram_area) / core_area
    log(f"{level}: {width} x {height} um, {len(macros)} SRAMs, cells {cells:.0f} um2, "
        f"estimated routed utilization {100 * estimate:.1f}%")
    if estimate > targets["utilization"] + 0.02:
        sys.exit(f"floorplan: {level} estimate {100 * estimate:.1f}% is over the "
                 f"{100 * targets['utilization']:.0f}% target; the frozen outline no longer fits")

    writer = Writer(f"{level} floorplan, generated by floorplan.py")
    writer.add(f"# Die 0 0 {width} {height}, core inset {inset}")

    # SRAM placement: columns hold one 64-bit part each, rows hold the banks.
    # Columns come in facing pairs with their pin edges toward the pair's gap,
    # flush with the core edge so that no sliver of row is left beside them.
    pair_width = 2 * sram_width + gap
    # The flow trims the core to whole sites and rows.
    core_right = inset + snap_down(width - 2 * inset, SITE)
    core_top = inset + snap_down(height - 2 * inset, ROW)
    parts = sorted({sram_part(m.getName()) for m in macros})
    banks = sorted({sram_bank(m.getName()) for m in macros})
    placements = []
    if settings["pin_edge"] == "north":
        # Pairs at the west and east ends, stacked up from the south edge
        origins = [inset, snap_down(core_right - pair_width - SITE, SITE)]
        for m in macros:
            part = parts.index(sram_part(m.getName()))
            bank = banks.index(sram_bank(m.getName()))
            pair, side = divmod(part, 2)
            x = origins[pair] + side * (sram_width + gap)
            y = inset + bank * snap_up(sram_height, ROW)
            placements.append((m.getName(), x, y, "MY" if side == 0 else "R0", part))
        half = pair_width / 2
        column_span = {part: (origins[part // 2] + (part % 2) * half,
                              origins[part // 2] + (part % 2 + 1) * half)
                       for part in range(len(parts))}
        control_span = (origins[0] + pair_width, origins[1])
    else:
        # Pairs stacked along the east edge, parts 0 and 1 in the north pair
        x_pair = snap_down(core_right - pair_width - SITE, SITE)
        stack = rows * snap_up(sram_height, ROW)
        origins = [snap_down(core_top - stack, ROW), inset]
        for m in macros:
            part = parts.index(sram_part(m.getName()))
            bank = banks.index(sram_bank(m.getName()))
            pair, side = divmod(part, 2)
            x = x_pair + side * (sram_width + gap)
            y = origins[pair] + bank * snap_up(sram_height, ROW)
            placements.append((m.getName(), x, y, "MY" if side == 0 else "R0", part))
        column_span = None
        control_span = None

    writer.comment("Place SRAMs in facing columns, pin columns between M5 tracks")
    columns = set()
    for name, x, y, orient, part in sorted(placements, key=lambda item: (item[4], item[2])):
        x = pin_column_x(snap(x, SITE), orient, sram_width)
        columns.add(round(x + 0.012 if orient == "R0" else x + sram_width - 0.012, 3))
        writer.add(f"place_macro -macro_name {tcl_name(name)} -location "
                   f"{{{x:.3f} {sram_y(y):.3f}}} -orientation {orient} -exact")
    offset, clearance = strap_offset(sorted(columns), inset)
    log(f"M5 straps at {offset} um from the core edge, {clearance:.2f} um clear of the SRAM pin columns")

    # Pins: data slices beside their SRAM column, everything else between the pairs
    slices = {part: [] for part in range(len(parts))}
    control = []
    for term in sorted(block.getBTerms(), key=lambda t: t.getName()):
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        found = bus_slice(term.getName())
        if found:
            slices[found[0]].append((found[1], found[2], term.getName()))
        else:
            control.append(term.getName())
    edge = settings["pin_edge"]
    writer.comment(f"Place pins on the {edge} edge")
    if column_span is None:
        # The pin edge is clear of SRAMs, so the edge is shared out by pin
        # count: the south pair's slices, then control, then the north pair's.
        order = [("slice", 3), ("slice", 2), ("control", None), ("slice", 1), ("slice", 0)]
        counts = [len(slices[key]) if kind == "slice" else len(control) for kind, key in order]
        length = (height if edge == "west" else width) - 2
        position = 1.0
        column_span = {}
        for (kind, key), count in zip(order, counts):
            span = (position, position + length * count / sum(counts))
            position = span[1]
            if kind == "slice":
                column_span[key] = span
            else:
                control_span = (span[0] - 1, span[1] + 1)
    for part, members in slices.items():
        ordered = [name for _, _, name in sorted(members)]
        if edge == "west":
            ordered.reverse()
        start, end = column_span[part]
        place_pins(writer, ordered, edge, start, end, (width, height))
    control.sort(key=control_order)
    place_pins(writer, control, edge, control_span[0] + 1, control_span[1] - 1, (width, height))

    figures = {
        "level": level,
        "width": width,
        "height": height,
        "cell_area": round(cells, 1),
        "sram_count": len(macros),
        "sram_area": round(sram_area, 1),
        "estimated_utilization": round(estimate, 4),
        "pin_edge": edge,
        "pins": sum(len(s) for s in slices.values()) + len(control),
        "macros": {name: [round(x, 3), round(y, 3), orient] for name, x, y, orient, _ in placements},
    }
    figures["m5_strap_offset"] = offset
    makefile = (f"export DIE_AREA = 0 0 {width} {height}\n"
                f"export CORE_AREA = {inset} {inset} {width - inset:.2f} {height - inset:.2f}\n"
                f"export DSE_M5_STRAP_OFFSET = {offset}\n")
    return writer.text(), makefile, figures


def control_order(name):
    # Keep each port group together, with clock and reset in the middle.
    for rank, prefix in enumerate(("wr_", "emit_", "copy_", "cfg_", "clk", "rst", "scan",
                                   "match_", "slot_", "rebuilt_", "check_")):
        if name.startswith(prefix):
            return (rank, name)
    return (99, name)


# Top sizing

def top_wires(block):
    counts = {"spine": 0, "strip": 0, "rebuild": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        signals = [iterm for iterm in inst.getITerms()
                   if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND", "CLOCK")]
        if master.getName() == "dse_lane":
            counts["spine"] += len(signals)
        elif master.getName() == "dse_rebuild":
            counts["rebuild"] += len(signals)
    counts["strip"] = len([t for t in block.getBTerms() if t.getName().startswith("ingest_")])
    return counts


def horizontal_density(outline):
    # Wires per um of height on M4 and M6 at the allowed track use
    return (1 / PITCH["M4"] + 1 / PITCH["M6"]) * outline["targets"]["track_use"]


def propose(outline, lane, rebuild, wires):
    targets = outline["targets"]
    margin = targets["edge_margin"]
    channel = targets["channel"]
    density = horizontal_density(outline)
    spine = math.ceil(wires["spine"] / density)
    strip = math.ceil(wires["strip"] / density) + outline["dse_top"]["register_band"]
    lane_w, lane_h = lane["width"], lane["height"]
    west = margin + 2 * lane_w + channel
    width = west / (1 - targets["notch_width"])
    height = 2 * margin + 2 * lane_h + spine
    notch_y = height * (1 - targets["notch_height"])
    rebuild_h = notch_y - strip - margin
    rebuild_w = rebuild["core_needed"] / rebuild_h
    return {
        "spine_height": spine,
        "strip_height": strip,
        "die": [snap_up(width, 2), snap_up(height, 2)],
        "notch": [snap_up(west, 2), snap(notch_y, 1)],
        "dse_lane": [snap_up(lane_w, 2), lane_h],
        "dse_rebuild": [snap_up(rebuild_w, 2), snap_down(rebuild_h, 1)],
        "hub_column": round(width - margin - rebuild_w - west, 1),
    }


def top_floorplan(outline, block, work):
    targets = outline["targets"]
    frozen = outline["frozen"]
    margin = targets["edge_margin"]
    channel = targets["channel"]
    width, height = frozen["die"]
    notch_x, notch_y = frozen["notch"]
    spine_low, spine_high = frozen["spine"]
    strip_low, strip_high = frozen["strip"]
    lane_w, lane_h = frozen["dse_lane"]
    rebuild_w, rebuild_h = frozen["dse_rebuild"]

    wires = top_wires(block)
    density = horizontal_density(outline)
    spine_need = wires["spine"] / density
    strip_need = wires["strip"] / density + outline["dse_top"]["register_band"]
    log(f"spine carries {wires['spine']} wires: needs {spine_need:.1f} um, has {spine_high - spine_low:.1f}")
    log(f"strip carries {wires['strip']} wires: needs {strip_need:.1f} um, has {strip_high - strip_low:.1f}")
    if spine_need > spine_high - spine_low or strip_need > strip_high - strip_low:
        sys.exit("floorplan: the frozen spine or strip is too small for its wires")

    writer = Writer("dse_top floorplan, generated by floorplan.py")
    writer.add(f"# Die {width} x {height} with the notch from ({notch_x}, {notch_y}), "
               f"core inset {targets['core_inset']}")

    # Partitions, found by master
    lanes = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "dse_lane"],
                   key=lambda inst: inst.getName())
    rebuilds = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dse_rebuild"]
    if len(lanes) != 4 or len(rebuilds) != 1:
        sys.exit("floorplan: expected four dse_lane and one dse_rebuild instances")
    lane_master = lanes[0].getMaster()
    if abs(microns(block, lane_master.getWidth()) - lane_w) > 0.5:
        sys.exit("floorplan: the lane view does not match the frozen lane outline")
    lane_spots = {
        0: (margin, margin, "R0"),
        1: (margin + lane_w + channel, margin, "R0"),
        3: (margin, spine_high, "MX"),
        2: (margin + lane_w + channel, spine_high, "MX"),
    }
    rebuild_x = width - margin - rebuild_w
    writer.comment("Place lanes on both sides of the spine, pins toward it")
    placements = {}
    for inst in lanes:
        index = int(re.search(r"(\d+)$", inst.getName()).group(1))
        x, y, orient = lane_spots[index]
        # The lane's pins are on M5, upright: its x origin goes on the M5
        # pitch and the site grid, the west copies down to the grid and the
        # east copies down too, so that the channel between them stays
        # under its width.
        x = snap_down(x, partition_origin("M5", SITE))
        y = snap(y, ROW)
        placements[inst.getName()] = [x, y, orient]
        writer.add(f"place_macro -macro_name {inst.getName()} -location {{{x:.3f} "
                   f"{y:.3f}}} -orientation {orient} -exact")
    writer.comment("Place the rebuild partition under the notch, pins toward the hub column")
    # The rebuild's pins are on M4, level: its y origin goes on the M4 pitch
    # and the row grid, raised off the die edge.
    rebuild_x = snap_down(rebuild_x, SITE)
    rebuild_y = snap_up(margin, partition_origin("M4", ROW))
    placements[rebuilds[0].getName()] = [rebuild_x, rebuild_y, "R0"]
    writer.add(f"place_macro -macro_name {rebuilds[0].getName()} -location {{{rebuild_x:.3f} "
               f"{rebuild_y:.3f}}} -orientation R0 -exact")

    # Ports, grouped by interface
    ingest, results, west = [], [], []
    for term in sorted(block.getBTerms(), key=lambda t: t.getName()):
        name = term.getName()
        if name.startswith("ingest_") or name in ("clk_core", "rst_core_n"):
            ingest.append(name)
        elif name.startswith("result_"):
            results.append(name)
        else:
            west.append(name)
    ingest.sort(key=top_ingest_order)
    results.sort(key=bus_order)
    west.sort(key=bus_order)
    hub_low, hub_high = notch_x, rebuild_x
    writer.comment("Place ingest pins on the notch's south-facing edge")
    pins = place_edge_pins(writer, ingest, "M5", "down", notch_x + 2, width - margin, notch_y)
    writer.comment("Place result pins on the south edge under the hub column")
    pins.update(place_edge_pins(writer, results, "M5", "up", hub_low + 1, hub_high - 1, 0.0))
    writer.comment("Place APB and test pins on the west edge beside the spine")
    pins.update(place_edge_pins(writer, west, "M4", "east", spine_low + 2, spine_high - 2, 0.0))

    # Reset synchronizers beside their pins
    # Left free, a synchronizer follows its fanout into the die, which
    # lengthens both the pin's wire and the gated ready and valid outputs.
    band = outline["dse_top"]["register_band"]
    writer.comment("Keep each reset synchronizer beside its reset pin")
    writer.add("set block [ord::get_db_block]")
    writer.add("set dbu [$block getDbUnitsPerMicron]")
    for pin, prefix in (("rst_core_n", "u_core_reset."), ("rst_apb_n", "u_apb_reset.")):
        members = [inst.getName() for inst in block.getInsts() if inst.getName().startswith(prefix)
                   and not inst.getMaster().isBlock()]
        if not members:
            sys.exit(f"floorplan: no reset synchronizer cells start with {prefix}")
        x, y = pins[pin]
        if pin == "rst_core_n":
            box = (max(x - band / 2, notch_x), y - band, max(x - band / 2, notch_x) + band, y)
        else:
            box = (x, y - band / 2, x + band, y + band / 2)
        region = pin.replace("_n", "_sync")
        writer.add(f"set region [odb::dbRegion_create $block {region}]")
        writer.add("$region setRegionType INCLUSIVE")
        writer.add("odb::dbBox_create $region " + " ".join(f"[expr {{int({v:.3f} * $dbu)}}]" for v in box))
        writer.add(f"foreach name {{{' '.join(tcl_name(m) for m in members)}}} {{")
        writer.add("  $region addInst [$block findInst $name]")
        writer.add("}")

    # Notch blockage on every layer
    writer.comment("Block the notch on every layer")
    writer.add(f"create_blockage -region {{{notch_x} {notch_y} {width} {height}}}")
    writer.add("foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {")
    writer.add("  set tech_layer [[ord::get_db_tech] findLayer $layer]")
    writer.add(f"  odb::dbObstruction_create $block $tech_layer [expr {{int({notch_x} * $dbu)}}] "
               f"[expr {{int({notch_y} * $dbu)}}] [expr {{int({width} * $dbu)}}] [expr {{int({height} * $dbu)}}]")
    writer.add("}")

    hub_width = rebuild_x - notch_x
    budgets = port_budgets(outline, placements, block, lane_master, rebuilds[0].getMaster(),
                           (notch_x, notch_y), (spine_low, spine_high))
    for name, value in budgets.items():
        log(f"budget {name}: {value}")
    figures = {
        "level": "dse_top",
        "die": [width, height],
        "notch": [notch_x, notch_y],
        "notch_share": [round((width - notch_x) / width, 3), round((height - notch_y) / height, 3)],
        "spine": [spine_low, spine_high],
        "strip": [strip_low, strip_high],
        "hub_column": [notch_x, rebuild_x],
        "hub_column_width": round(hub_width, 1),
        "wires": wires,
        "spine_needed": round(spine_need, 1),
        "strip_needed": round(strip_need, 1),
        "partitions": placements,
        "channels": {"lane0_lane1": channel, "lane3_lane2": channel},
        "budgets": budgets,
    }
    die = f"0 0 {width} 0 {width} {notch_y} {notch_x} {notch_y} {notch_x} {height} 0 {height}"
    inset = targets["core_inset"]
    low, right, top = inset, round(width - inset, 2), round(height - inset, 2)
    core = (f"{low} {low} {right} {low} {right} {notch_y - inset:.2f} {notch_x - inset:.2f} "
            f"{notch_y - inset:.2f} {notch_x - inset:.2f} {top} {low} {top}")
    makefile = f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n"
    return writer.text(), makefile, figures


def pin_points(block, master, placement):
    # Pin centres of a placed partition, in top coordinates
    x0, y0, orient = placement
    width = microns(block, master.getWidth())
    height = microns(block, master.getHeight())
    points = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND", "CLOCK") or mterm.getName() == "clk_core":
            continue
        box = mterm.getBBox()
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        if orient == "MX":
            y = height - y
        points.append((x0 + x, y0 + y))
    return points


def port_budgets(outline, placements, block, lane_master, rebuild_master, corner, spine):
    # Port budgets of the partitions from the distance between their pins and
    # the top register across the boundary: a near lane's station stands at
    # the hub, a far lane's halfway along the spine, and the rebuild
    # partition's buses end at the hub.
    timing = outline["budgets"]
    per_um = timing["wire_ps_per_mm"] * (1 + timing["derate"]) / 1000
    hub = (corner[0], (spine[0] + corner[1]) / 2)
    launch = timing["clock_to_output_ps"] * (1 + timing["derate"]) + timing["skew_ps"]
    capture = timing["setup_ps"] + timing["skew_ps"]
    distances = {}
    for name, placement in placements.items():
        master = lane_master if name.startswith("u_lane") else rebuild_master
        points = pin_points(block, master, placement)
        centre_x = sum(p[0] for p in points) / len(points)
        edge_y = sum(p[1] for p in points) / len(points)
        if name in ("u_lane0", "u_lane3"):
            station = ((centre_x + hub[0]) / 2, (spine[0] + spine[1]) / 2)
        else:
            station = hub
        distances[name] = max(abs(x - station[0]) + abs(y - station[1]) for x, y in points)
    lane = max(d for n, d in distances.items() if n.startswith("u_lane"))
    rebuild = max(d for n, d in distances.items() if not n.startswith("u_lane"))
    farthest_reset = max(abs(x - corner[0]) + abs(y - corner[1])
                         for name, placement in placements.items()
                         for x, y in pin_points(block, lane_master if name.startswith("u_lane")
                                                 else rebuild_master, placement))
    return {
        "distance_um": {name: round(d, 1) for name, d in distances.items()},
        "reset_distance_um": round(farthest_reset, 1),
        "lane_input_ps": math.ceil(launch + lane * per_um),
        "lane_output_ps": math.ceil(capture + lane * per_um),
        "rebuild_input_ps": math.ceil(launch + rebuild * per_um),
        "rebuild_output_ps": math.ceil(capture + rebuild * per_um),
        "reset_input_ps": math.ceil(launch + farthest_reset * per_um),
    }


def bus_order(name):
    match = re.match(r"(\w+?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, 0)


def top_ingest_order(name):
    # Clock and reset stand at the west end, beside the ingest bus.
    rank = {"clk_core": 0, "rst_core_n": 1}.get(name, 2)
    return (rank,) + bus_order(name)


def place_edge_pins(writer, pins, layer, facing, start, end, position):
    placed = {}
    step = (end - start) / max(len(pins), 1)
    if step < 2 * PITCH[layer]:
        sys.exit(f"floorplan: {len(pins)} pins do not fit {end - start:.1f} um")
    for index, name in enumerate(pins):
        along = on_track(start + step * (index + 0.5), layer)
        if facing == "down":
            x, y, size = along, position - PIN_DEPTH / 2, (0.024, PIN_DEPTH)
        elif facing == "up":
            x, y, size = along, position + PIN_DEPTH / 2, (0.024, PIN_DEPTH)
        else:
            x, y, size = position + PIN_DEPTH / 2, along, (PIN_DEPTH, 0.024)
        writer.add(f"place_pin -pin_name {tcl_name(name)} -layer {layer} "
                   f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]} {size[1]}}}")
        placed[name] = (x, y)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Generate a level's floorplan from the frozen outline")
    parser.add_argument("--level", required=True, choices=["dse_lane", "dse_rebuild", "dse_top"])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--outline", default=os.path.join(ROOT, "flow", "floorplan", "outline.yaml"))
    parser.add_argument("--propose", action="store_true")
    args = parser.parse_args(sys.argv[1:])

    with open(args.outline) as handle:
        outline = yaml.safe_load(handle)
    log(f"outline {args.outline}")

    if args.propose:
        lane_block = load_block(args.work, "dse_lane", "1_synth")
        rebuild_block = load_block(args.work, "dse_rebuild", "1_synth")
        lane_cells, lane_macros = synthesized_areas(lane_block)
        rebuild_cells, rebuild_macros = synthesized_areas(rebuild_block)
        lane = partition_size(outline, "dse_lane", lane_cells, lane_macros, lane_block)
        rebuild = partition_size(outline, "dse_rebuild", rebuild_cells, rebuild_macros, rebuild_block)
        wires = {"spine": 4 * len(signal_ports(lane_block)),
                 "strip": int(outline["dse_top"].get("ingest_wires", 329))}
        if args.level == "dse_top":
            wires = top_wires(load_block(args.work, "dse_top", "1_synth"))
        proposal = propose(outline, lane, rebuild, wires)
        print(json.dumps({"dse_lane": lane, "dse_rebuild": rebuild, "wires": wires,
                          "proposal": proposal}, indent=2))
        return

    block = load_block(args.work, args.level, "1_synth")
    if args.level == "dse_top":
        tcl, makefile, figures = top_floorplan(outline, block, args.work)
    else:
        tcl, makefile, figures = partition_floorplan(outline, args.level, block, args.work)

    folder = os.path.join(args.work, "floorplan", args.level)
    os.makedirs(folder, exist_ok=True)
    write_if_changed(os.path.join(folder, "floorplan.tcl"), tcl)
    write_if_changed(os.path.join(folder, "floorplan.mk"), makefile)
    write_if_changed(os.path.join(folder, "floorplan.json"), json.dumps(figures, indent=2) + "\n")


main()
