#!/usr/bin/env python3
"""Threshold-voltage mix of each level's standard cells."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

SLVT_LIMIT_PCT = 28.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count(path, top=None):
    """Leaf cells by flavour, physical-only cells, and macros, over the hierarchy."""
    modules = netlists.read_modules(path)
    if not modules:
        raise ValueError(f"{path} holds no module")
    if top is None:
        used = {master for instances in modules.values() for master in instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"{path} has no single top module ({', '.join(tops) or 'none'})")
        top = tops[0]

    flavours = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()

    def walk(module, weight):
        for master in modules[module].values():
            if master in modules:
                walk(master, weight)
                continue
            match = CELL.search(master)
            if match and PHYSICAL.match(master):
                physical[FLAVOURS[match.group(1)]] += weight
            elif match:
                flavours[FLAVOURS[match.group(1)]] += weight
            else:
                macros[master] += weight

    walk(top, 1)
    return flavours, physical, macros


def judge(label, path, top=None):
    """Print the mix of one netlist; return 0, 1 or 2 as the exit status."""
    print(f"{label}: {path}")
    try:
        flavours, physical, macros = count(path, top)
    except (OSError, ValueError) as error:
        print(f"  cannot count cells: {error}")
        return 2
    total = sum(flavours.values())
    if total == 0:
        print("  no standard cell found")
        return 2
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavours[name]:
            print(f"  {name:5s} {flavours[name]:8d}  {100.0 * flavours[name] / total:5.1f}%")
    print(f"  cells {total:8d}")
    if physical:
        print(f"  set aside: {sum(physical.values())} tap, fill and decap cells")
    if macros:
        print("  set aside: " + ", ".join(f"{number} {name}" for name, number in sorted(macros.items())))
    share = 100.0 * flavours["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        print(f"  FAIL: SLVT is {share:.1f}% of cells, above {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"  pass: SLVT is {share:.1f}% of cells")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=netlists.LEVELS)
    parser.add_argument("--netlist", help="judge this netlist alone")
    parser.add_argument("--top", help="top module of --netlist")
    parser.add_argument("--stage", help="judge this flow stage of every level instead of the most finished netlist")
    parser.add_argument("--work", default=str(netlists.ROOT / "build" / "checks" / "netlists"))
    options = parser.parse_args()

    if options.netlist:
        return judge("netlist", Path(options.netlist), options.top)

    statuses = []
    for level in options.levels:
        try:
            if options.stage:
                path, description = netlists.stage_netlist(level, options.stage, options.work)
            else:
                path, description = netlists.netlist_of(level, options.work)
        except RuntimeError as error:
            print(f"{level}: {error}")
            statuses.append(2)
            continue
        if path is None:
            wanted = f"{options.stage} netlist or database" if options.stage else "netlist"
            print(f"{level}: no {wanted} found under build/signoff or build/flow")
            statuses.append(2)
            continue
        if not description.startswith(("sign-off", "flow stage 6_final")):
            print(f"{level}: note: not the final netlist, so the mix can still change")
        statuses.append(judge(f"{level}, {description}", path, level))

    worst = max(statuses)
    verdict = {0: "PASS", 1: "FAIL", 2: "FAIL (missing input)"}[worst]
    print(f"VT MIX {verdict}: {len(statuses)} levels, SLVT limit {SLVT_LIMIT_PCT:.0f}% of cells")
    return worst


if __name__ == "__main__":
    sys.exit(main())
