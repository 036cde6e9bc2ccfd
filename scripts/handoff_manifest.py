#!/usr/bin/env python3
"""Hand-off views and manifest"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RC_RULES = PLATFORM / "rcx_patterns.rules"
TOP = "dse_top"
PARTITIONS = {"dse_lane": 4, "dse_rebuild": 1}
LEVELS = list(PARTITIONS) + [TOP]
SRAM = "fakeram_256x64"
SRAM_COUNT = 56
CORNERS = {"slow": ("SS", 0.63, 100.0), "typical": ("TT", 0.70, 25.0), "fast": ("FF", 0.77, 0.0)}
MODES = {"func": "functional mode", "shift": "scan shift mode"}
DOCUMENTS = {
    "interface.rst": "specification of the ports, registers and resets",
    "integration.rst": "integration notes",
    "budgets.rst": "port budgets of the partitions and the floorplan figures",
    "ingest_pin_order.rst": "order and position of the ingest pins",
}
MANIFEST = "manifest.txt"


class HandoffError(Exception):
    def __init__(self, message, status):
        super().__init__(message)
        self.status = status


def log(message):
    print(f"handoff: {message}", flush=True)


def results(work, level):
    return work / "results" / "asap7" / level / "base"


def inventory(work):
    """Every hand-off file as (source, destination, kind, level, content)."""
    items = []
    for level in LEVELS:
        folder = results(work, level)
        if level == TOP:
            items.append((folder / "6_final.gds", f"{level}/{level}.gds", "gds", level,
                          "layout of the assembled engine, both partitions merged in"))
        abstract = "abstract of the partition" if level in PARTITIONS else "abstract of the engine"
        items.append((folder / f"{level}.lef", f"{level}/{level}.lef", "lef", level,
                      f"{abstract}, pins and the layout's own shapes as obstructions"))
        for corner, (tag, voltage, temperature) in CORNERS.items():
            items.append((folder / f"{level}_{corner}.lib", f"{level}/{level}_{corner}.lib", f"lib:{corner}", level,
                          f"timing view at {tag}, {voltage:.2f} V, {temperature:g} C"))
        for corner, (tag, _, _) in CORNERS.items():
            items.append((folder / f"{level}_{corner}.latency", f"{level}/{level}_{corner}.latency", "latency", level,
                          f"mean clk_core arrival at the registers at {tag}, in ps"))
        items.append((folder / "6_final.v", f"{level}/{level}.v", "netlist", level,
                      "routed netlist"))
        items.append((folder / "6_final.spef", f"{level}/{level}.spef", "spef", level,
                      "parasitics of the routed layout, the platform's one RC corner, for SS, TT and FF"))
        for mode, name in MODES.items():
            items.append((ROOT / "flow" / "constraints" / f"{level}_{mode}.sdc", f"{level}/{level}_{mode}.sdc",
                          "sdc", level, f"constraints of the {name}"))
    for name, content in DOCUMENTS.items():
        items.append((ROOT / "doc" / name, f"doc/{name}", "doc", TOP, content))
    return items


def check_present(items, work):
    inputs = [source for source, *_ in items] + [results(work, name) / "6_final.gds" for name in PARTITIONS]
    missing = [source for source in inputs if not source.is_file() or source.stat().st_size == 0]
    for source in missing:
        log(f"missing or empty input {source}")
    if missing:
        raise HandoffError(f"{len(missing)} of {len(inputs)} inputs missing", 2)
    log(f"all {len(inputs)} inputs present")


def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


def check_content(source, kind, level):
    """A reason why the file is not the view it should be, or None."""
    text = head(source)
    if kind.startswith("lib:"):
        _, voltage, temperature = CORNERS[kind[4:]]
        if not re.search(rf"^\s*library\s*\(\s*{level}\s*\)", text, re.M):
            return f"no library ({level})"
        found_voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        found_temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
        if not found_voltage or not found_temperature:
            return "no nom_voltage or nom_temperature"
        if abs(float(found_voltage[1]) - voltage) > 1e-3 or abs(float(found_temperature[1]) - temperature) > 1e-3:
            return f"written at {found_voltage[1]} V, {found_temperature[1]} C, not {voltage} V, {temperature:g} C"
    elif kind == "lef":
        if not re.search(rf"^\s*MACRO\s+{level}\s*$", text, re.M):
            return f"no MACRO {level}"
    elif kind == "netlist":
        if not re.search(rf"^\s*module\s+{level}\b", text, re.M):
            return f"no module {level}"
    elif kind == "spef":
        if not re.search(rf'^\*DESIGN\s+"{level}"', text, re.M):
            return f'no *DESIGN "{level}"'
    elif kind == "latency":
        try:
            float(text.strip())
        except ValueError:
            return f"not a number: {text.strip()[:40]!r}"
    elif kind == "sdc":
        if "create_clock" not in text:
            return "no create_clock"
    return None


def check_contents(items):
    faults = 0
    for source, _, kind, level, _ in items:
        if kind == "gds":
            continue
        reason = check_content(source, kind, level)
        if reason:
            log(f"{source}: {reason}")
            faults += 1
    if faults:
        raise HandoffError(f"{faults} of {len(items)} inputs fail their content check", 1)
    log("every view names its level, and each Liberty file its corner")


def rc_models():
    """Number of extraction models in the platform's rules."""
    if not RC_RULES.is_file():
        raise HandoffError(f"no extraction rules at {RC_RULES}", 2)
    with open(RC_RULES) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["DensityRate"]:
                return int(fields[1])
    raise HandoffError(f"no DensityRate line in {RC_RULES}", 2)


def fingerprint(cell):
    """Own shapes by layer, children by name and the bounding box of a cell."""
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    box = cell.bbox()
    return shapes, children, (box.left, box.bottom, box.right, box.top)


def placements(top, name):
    return sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)


def merge_partition(layout, name, partition):
    """Copy a partition's cell tree into the empty cell of that name.

    Cells that the top already holds with the same name and extent are
    shared, so the standard cells appear once. A same-named cell of another
    extent is copied under a name prefixed with the partition's.
    """
    mapping = db.LayerMapping()
    mapping.create_full(layout, partition)
    wanted = set(partition.cell(name).called_cells()) | {partition.cell(name).cell_index()}
    targets = {}
    for index in partition.each_cell_bottom_up():
        if index not in wanted:
            continue
        source = partition.cell(index)
        existing = layout.cell(source.name)
        if existing is not None and not existing.is_empty():
            if existing.bbox() == source.bbox():
                targets[index] = existing.cell_index()
                continue
            target = layout.create_cell(f"{name}_{source.name}")
        elif existing is not None:
            target = existing
        else:
            target = layout.create_cell(source.name)
        target.copy_shapes(source, mapping)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = targets[array.cell_index]
            target.insert(array)
        targets[index] = target.cell_index()


def assemble(source, destination, work):
    """Copy or build the engine's GDS and return notes on its content."""
    log(f"reading {source}")
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(TOP)
    if top is None:
        raise HandoffError(f"{source} has no cell {TOP}", 1)

    # Compare each partition with its own GDS
    merged = []
    notes = []
    for name, count in PARTITIONS.items():
        found = placements(top, name)
        if found != count:
            raise HandoffError(f"{TOP} places {name} {found} times, not {count}", 1)
        partition_gds = results(work, name) / "6_final.gds"
        partition = db.Layout()
        partition.read(str(partition_gds))
        if partition.cell(name) is None:
            raise HandoffError(f"{partition_gds} has no cell {name}", 1)
        if abs(partition.dbu - layout.dbu) > 1e-12:
            raise HandoffError(f"{partition_gds} has a database unit of {partition.dbu}, the top {layout.dbu}", 1)
        cell = layout.cell(name)
        if cell.is_empty():
            log(f"{name} is empty in the top's GDS, merging {partition_gds}")
            merge_partition(layout, name, partition)
            merged.append(name)
        if fingerprint(cell) != fingerprint(partition.cell(name)):
            raise HandoffError(f"{name} in {source} differs from {partition_gds}; write the top's GDS again", 1)
        sram = sum(instance.size() for instance in partition.cell(name).each_inst()
                   if instance.cell.name == SRAM)
        placed = f"{count} placement{'s' if count > 1 else ''}"
        notes.append(f"{name}: {placed}, with the shapes and cells of the partition's own {partition_gds.name}, "
                     f"{sram} {SRAM} in each")
        log(f"{name}: {placed}, {'merged here' if name in merged else 'merged by the flow'}, matches its own GDS")

    # Keep the SRAM a black box
    sram_cell = layout.cell(SRAM)
    sram_total = sum(PARTITIONS[name] * fingerprint(layout.cell(name))[1].get(SRAM, 0) for name in PARTITIONS)
    if sram_total != SRAM_COUNT:
        raise HandoffError(f"the assembled engine places {sram_total} {SRAM}, not {SRAM_COUNT}", 1)
    if sram_cell is None or not sram_cell.is_empty():
        raise HandoffError(f"{SRAM} is not an empty cell in the assembled GDS", 1)
    notes.append(f"{SRAM}: {sram_total} placements of an empty cell. The platform has no GDS of this SRAM, "
                 f"so it stays a black box of its LEF's outline and pins.")
    log(f"{SRAM}: {sram_total} placements, empty cell (black box)")

    # Write the merged layout, or copy the flow's own
    if merged:
        layout.write(str(destination))
        notes.insert(0, f"Partitions merged into the flow's GDS by this script: {', '.join(merged)}.")
    else:
        shutil.copyfile(source, destination)
        notes.insert(0, "The flow's GDS already holds both partitions, and is copied unchanged.")
    return notes


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def revision():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no git revision found"
    return f"commit {commit}{', with uncommitted changes' if changes else ''}"


def write_manifest(out, items, work, gds_notes):
    rows = []
    for _, destination, _, _, content in items:
        path = out / destination
        rows.append((destination, path.stat().st_size, digest(path), content))
    width = max(len(row[0]) for row in rows)
    lines = [
        "Cornerstone-DSE hand-off views",
        f"Generated by scripts/handoff_manifest.py from {work} at {revision()}.",
        "",
        f"{'file':{width}s}  {'bytes':>11s}  {'sha256':64s}  content",
    ]
    lines += [f"{name:{width}s}  {size:>11d}  {sha}  {content}" for name, size, sha, content in rows]
    lines += ["", "Assembled GDS"] + [f"  {note}" for note in gds_notes]
    lines += [
        "",
        "Parasitics",
        f"  The platform's extraction rules ({RC_RULES.name}) hold one model, so each level has one SPEF,",
        "  which serves the SS, TT and FF timing views alike. Read a partition's SPEF under each of its",
        "  instances (u_lane0 to u_lane3, u_rebuild) to time the engine flat.",
        "",
        "Constraints",
        "  Each SDC sources /opt/signoff/sdc.tcl for at_mean_arrival, which anchors the port budgets at the",
        "  mean clock arrival of the level's registers. Set ::clock_tree_built to 1 before reading an SDC on",
        "  a routed layout, and leave DSE_IMPLEMENTATION and DSE_WRITE_VIEWS unset in the environment,",
        "  since those select the flow's own variants.",
    ]
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    sums = [f"{sha}  {name}" for name, _, sha, _ in rows]
    (out / "SHA256SUMS").write_text("# Generated by scripts/handoff_manifest.py\n" + "\n".join(sums) + "\n")
    log(f"wrote {MANIFEST} and SHA256SUMS, {len(rows)} files")


def prepare(out):
    """Remove an earlier hand-off and return an empty staging folder beside it."""
    if out.exists():
        if any(out.iterdir()) and not (out / MANIFEST).is_file():
            raise HandoffError(f"{out} holds files but no {MANIFEST}; not removing it", 2)
        shutil.rmtree(out)
    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    for folder in LEVELS + ["doc"]:
        (staging / folder).mkdir(parents=True)
    return staging


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="flow work folder (holds results/asap7/LEVEL/base)")
    parser.add_argument("--out", required=True, help="hand-off folder, replaced whole")
    options = parser.parse_args()
    work = Path(options.work).resolve()
    out = Path(options.out).resolve()
    log(f"views from {work}")

    # Build the hand-off beside its place, so that a failure leaves none
    staging = prepare(out)
    try:
        items = inventory(work)
        check_present(items, work)
        check_contents(items)

        # Hand off one SPEF a level only while the rules have one model
        models = rc_models()
        if models != 1:
            raise HandoffError(f"{RC_RULES.name} holds {models} extraction models; the hand-off extracts only one", 1)
        log(f"{RC_RULES.name} holds one extraction model, so one SPEF serves every corner")

        # Copy the views and assemble the engine's GDS
        gds_notes = []
        for source, destination, kind, _, _ in items:
            if kind == "gds":
                gds_notes = assemble(source, staging / destination, work)
            else:
                shutil.copyfile(source, staging / destination)
        log(f"copied {len(items)} files")
        write_manifest(staging, items, work, gds_notes)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise
    staging.rename(out)
    log(f"views and manifest in {out}")
    log("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except HandoffError as error:
        log(f"HANDOFF FAIL: {error}")
        sys.exit(error.status)
    except Exception as error:
        log(f"HANDOFF ERROR: the script failed: {error!r}")
        sys.exit(2)
