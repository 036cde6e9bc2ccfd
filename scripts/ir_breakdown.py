#!/usr/bin/env python3
"""Where the top's static IR drop lies, from sign-off's voltage files.

Reads NET.voltage.csv of sign-off's ir check (one row per instance terminal:
instance, terminal, layer, x, y, voltage) and splits the drop into:

* the terminal of each hardened partition, where the analysis takes in the
  partition's whole current;
* the top's own cells within --radius um of each such terminal;
* the top's own cells elsewhere (the mesh between the bumps and the cells).

It prints each group's worst drop in mV and in percent of the supply, and
fails (exit status 1) on a file without rows, a row that it cannot read, or a
partition without its terminal. With --limit it also fails where a top cell
outside the radius drops more than the limit, in percent of the supply. With
--power (the analysis script NET.tcl beside the voltage files) it fails
where a partition is charged with no power, since the analysis then takes in
no current at its terminal. Sign-off charges each copy with its partition's
own sign-off run, and a build without those runs gives the partitions zero
power. The power check's instances.tsv lists the partitions at 0 W either
way, so the charge is read from the script that the analysis ran.
"""

import argparse
import csv
import math
import re
import sys


def read_rows(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [h.strip() for h in header[:6]] != [
                "Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0].replace("\\", ""), row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: unreadable row {row}: {error}")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv", nargs="+", help="NET.voltage.csv files of sign-off's ir check")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--partitions", default="u_lane0,u_lane1,u_lane2,u_lane3,u_rebuild")
    parser.add_argument("--radius", type=float, default=5.0, help="um around a partition's terminal")
    parser.add_argument("--limit", type=float, help="percent of the supply for the top cells elsewhere")
    parser.add_argument("--power", help="NET.tcl of sign-off's ir check, with the power charged to each instance")
    args = parser.parse_args()
    partitions = args.partitions.split(",")
    status = 0

    # Check that every partition drew current
    if args.power:
        power = {}
        try:
            with open(args.power) as handle:
                lines = [line for line in handle if line.startswith("set ::so::watts [list ")]
            if len(lines) != 1:
                raise ValueError(f"{len(lines)} lines set ::so::watts, expected one")
            values = re.findall(r'"([^"]*)"', lines[0])
            if len(values) % 2:
                raise ValueError("::so::watts holds an odd number of items")
            for name, watts in zip(values[0::2], values[1::2]):
                if name in partitions:
                    power[name] = float(watts)
        except (OSError, ValueError) as error:
            print(f"ir_breakdown: FAIL: {args.power}: {error}")
            return 1
        for name in partitions:
            if name not in power:
                print(f"ir_breakdown: FAIL: {name} is not charged in {args.power}")
                status = 1
            elif power[name] <= 0:
                print(f"ir_breakdown: FAIL: {name} carries {power[name] * 1e3:.3f} mW, so the drop leaves out its current")
                status = 1
            else:
                print(f"  {name:10s} power {power[name] * 1e3:.1f} mW")
    for path in args.csv:
        try:
            rows = read_rows(path)
        except ValueError as error:
            print(f"ir_breakdown: FAIL: {error}")
            status = 1
            continue
        ground = all(row[5] < args.supply / 2 for row in rows)

        def drop(volts):
            return volts if ground else args.supply - volts

        print(f"ir_breakdown: {path} ({'ground' if ground else 'supply'} net, {len(rows)} terminals)")
        points = {}
        for name in partitions:
            found = [row for row in rows if row[0] == name]
            if not found:
                print(f"ir_breakdown: FAIL: no terminal of {name}")
                status = 1
                continue
            points[name] = found
            for row in found:
                print(f"  {name:10s} terminal {row[1]} on {row[2]} at ({row[3]:.2f}, {row[4]:.2f}):"
                      f" {drop(row[5]) * 1e3:6.2f} mV, {drop(row[5]) / args.supply * 100:5.2f}%")
        own = [row for row in rows if row[0] not in partitions]
        near = {name: [] for name in points}
        far = []
        for row in own:
            closest = None
            for name, found in points.items():
                for point in found:
                    if math.hypot(row[3] - point[3], row[4] - point[4]) <= args.radius:
                        closest = name
            (near[closest] if closest else far).append(row)
        for name, group in near.items():
            if group:
                worst = max(group, key=lambda row: drop(row[5]))
                print(f"  top cells within {args.radius:g} um of {name}'s terminal: {len(group)},"
                      f" worst {drop(worst[5]) * 1e3:.2f} mV ({drop(worst[5]) / args.supply * 100:.2f}%)"
                      f" at {worst[0]}")
            else:
                print(f"  top cells within {args.radius:g} um of {name}'s terminal: none")
        if far:
            worst = max(far, key=lambda row: drop(row[5]))
            print(f"  top cells elsewhere: {len(far)}, worst {drop(worst[5]) * 1e3:.2f} mV"
                  f" ({drop(worst[5]) / args.supply * 100:.2f}%) at {worst[0]} ({worst[3]:.1f}, {worst[4]:.1f})")
            if args.limit is not None:
                share = drop(worst[5]) / args.supply * 100
                verdict = "pass" if share <= args.limit else "FAIL"
                print(f"ir_breakdown: {verdict}: top cells elsewhere drop {share:.2f}% against {args.limit:g}%")
                if share > args.limit:
                    status = 1
        elif args.limit is not None:
            print("ir_breakdown: FAIL: no top cell lies outside the radius")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
