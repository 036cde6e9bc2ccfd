#!/usr/bin/env python3
"""Scan shift simulation of a level's stitched netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

ROOT = netlists.ROOT
MODELS = [ROOT / "tests" / "fourstate" / "fakeram_256x64.v", ROOT / "tests" / "fourstate" / "ICGx1_ASAP7_75t_R.v"]
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
ICG_MASTER = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
# Stitching happens after global placement, so earlier databases have no chains
STITCHED = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_1_cts", "3_place", "3_5_place_dp",
            "3_4_place_resized", "3_3_place_gp"]


def cannot_run(message):
    print(f"SCAN FLUSH ERROR: {message}")
    sys.exit(2)


def run(command, log, environment=None):
    print(f"  running {Path(str(command[0])).name}, log in {log}")
    with open(log, "w") as handle:
        return subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                              env=environment).returncode


def stitched_database(level):
    for stage in STITCHED:
        path = netlists.results(level) / f"{stage}.odb"
        if path.is_file():
            return path
    return None


def trace(level, database, work):
    """Netlist and chains of one level's database."""
    work.mkdir(parents=True, exist_ok=True)
    print(f"Tracing the chains of {level} in {database.relative_to(ROOT) if database.is_relative_to(ROOT) else database}")
    environment = dict(os.environ, DSE_SCAN_DB=str(database), DSE_SCAN_NETLIST=str(work / "netlist.v"),
                       DSE_SCAN_REPORT=str(work / "chains.txt"))
    if run(["openroad", "-exit", "-no_init", ROOT / "scripts" / "scan_chains.tcl"], work / "trace.log", environment) != 0:
        print((work / "trace.log").read_text()[-3000:])
        cannot_run(f"the chain trace of {level} failed")
    chains = {}
    for line in (work / "chains.txt").read_text().splitlines():
        fields = line.split(None, 4)
        if fields[0] == "chain":
            index = int(fields[1])
            chains[index] = {"end": fields[2], "flops": int(fields[3]), "inversions": int(fields[4].split()[0]),
                             "problem": fields[4].split(None, 1)[1] if fields[2] == "broken" else "",
                             "segments": [], "names": []}
        elif fields[0] == "segment":
            chains[int(fields[1])]["segments"].append(line.split()[2:])
        elif fields[0] == "flop":
            chains[int(fields[1])]["names"].append(line.split(None, 2)[2])
    for line in (work / "trace.log").read_text().splitlines():
        if "FLW-092" in line:
            print("  " + line)
    return work / "netlist.v", chains


def stitched_lengths(level):
    """Chain lengths that the stitching step logged, or None without a log."""
    log = ROOT / "build" / "flow" / "logs" / "asap7" / level / "base" / "3_3_place_gp.log"
    if not log.is_file():
        return None
    found = re.findall(r"Scan chain (\d+) \(\S+\): (\d+) flops", log.read_text())
    return {int(index): int(count) for index, count in found} or None


def cell_models(work):
    """Verilog models of the standard cells, from Liberty."""
    target = work / "cells.v"
    if target.is_file():
        return target
    libraries = netlists.liberty("TT")
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        cannot_run(f"missing Liberty files: {', '.join(missing)}")
    print("Writing cell models from Liberty")
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    if run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {target}.part"], work / "cells.log") != 0:
        cannot_run("Yosys could not read the Liberty files")
    os.replace(f"{target}.part", target)
    return target


def stubs(netlist_files, cells, work):
    """Empty modules for cells without pins (taps), and the masters still missing."""
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text(), re.M))
    for model in MODELS:
        defined.update(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    texts = [path.read_text() for path in netlist_files]
    for text in texts:
        defined.update(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    lines = []
    for text in texts:
        for master in sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M)) - defined):
            lines.append(f"module {master} ();\nendmodule\n")
            defined.add(master)
    target = work / "stubs.v"
    target.write_text("// Pinless cells\n\n" + "\n".join(lines))
    missing = set()
    for text in texts:
        for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\.", text, re.M):
            if master not in defined:
                missing.add(master)
    # Every size and flavour of the kit's clock gate has the function of
    # ICGx1_ASAP7_75t_R, whose model read_liberty leaves out; the top's trunk
    # and its split gates use ICGx4_ASAP7_75t_L.
    gates = sorted(master for master in missing if ICG_MASTER.match(master))
    if gates:
        template = (ROOT / "tests" / "fourstate" / "ICGx1_ASAP7_75t_R.v").read_text()
        lines.extend(template.replace("ICGx1_ASAP7_75t_R", gate) for gate in gates)
        target.write_text("// Pinless cells and clock gates\n\n" + "\n".join(lines))
        missing -= set(gates)
    if missing:
        cannot_run(f"no model for {', '.join(sorted(missing))}")
    return target


def ports(netlist, module):
    """(direction, name, width) of a module's ports."""
    text = netlist.read_text()
    body = re.search(rf"^module\s+{module}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        cannot_run(f"module {module} not found in {netlist}")
    found = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                body.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        found.append((direction, name, width))
    return found


def write_setup(level, netlist, chains, work):
    indices = sorted(chains)
    if indices != list(range(len(indices))):
        cannot_run(f"scan inputs are not numbered from 0: {indices}")
    lengths = [chains[index]["total"] for index in indices]
    inverts = [chains[index]["parity"] for index in indices]
    (work / "scan_chains.svh").write_text(
        f'  localparam string LEVEL = "{level}";\n'
        f"  localparam int CHAINS = {len(indices)};\n"
        f"  localparam int LONGEST = {max(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(invert) for invert in inverts)}}};\n")

    connections = []
    for direction, name, width in ports(netlist, level):
        if direction != "input":
            value = "scan_out_bits" if name == "scan_out" else ""
        elif name.startswith("clk_"):
            value = "clock"
        elif name in ("scan_enable", "scan_mode") or name.startswith("rst_"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in_bits"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    (work / "scan_dut.svh").write_text(f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n")


def cut_link(netlist, chains, chain, position, target):
    """Copy of the netlist with one flop's scan input tied low."""
    names = chains[chain]["names"]
    if not 0 <= position < len(names):
        cannot_run(f"chain {chain} has no flop {position} in the top netlist")
    name = names[position]
    escaped = "\\" + name.replace("\\", "") + " " if not re.fullmatch(r"\w+", name) else name
    text = netlist.read_text()
    pattern = re.compile(re.escape(escaped) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        cannot_run(f"instance {name} not found in {netlist}")
    pins = re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", match.group(1), count=1)
    if pins == match.group(1):
        cannot_run(f"{name} has no SI connection to cut")
    target.write_text(text[:match.start(1)] + pins + text[match.end(1):])
    print(f"  cut the scan input of {name} (chain {chain}, flop {position})")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=netlists.LEVELS)
    parser.add_argument("--database", help="stitched database (default: the most finished stage)")
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="tie one flop's scan input low in a copy of the netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    work = Path(options.work) / options.level
    work.mkdir(parents=True, exist_ok=True)
    print(f"Scan flush of {options.level}")

    # Trace the level and, at the top, the partitions it holds
    levels = [options.level] + ([name for name in netlists.PARTITIONS] if options.level == "dse_top" else [])
    traced = {}
    for level in levels:
        database = Path(options.database) if options.database and level == options.level else stitched_database(level)
        if database is None or not database.is_file():
            cannot_run(f"no stitched database of {level} (looked for {', '.join(s + '.odb' for s in STITCHED)} "
                       f"in {netlists.results(level)})")
        traced[level] = trace(level, database, work / level)

    # Hold the trace to what the stitching step logged
    mismatches = 0
    for level in levels:
        logged = stitched_lengths(level)
        if logged is None:
            print(f"  {level}: no stitching log, so lengths rest on the trace alone")
            continue
        for index, chain in sorted(traced[level][1].items()):
            if chain["end"] != "broken" and logged.get(index) != chain["flops"]:
                print(f"  {level} chain {index}: {chain['flops']} flops traced, {logged.get(index)} logged by stitching")
                mismatches += 1

    # Add up each chain through the partitions it passes
    netlist, chains = traced[options.level]
    problems = 0
    for index, chain in sorted(chains.items()):
        total = chain["flops"]
        parity = chain["inversions"]
        for _, instance, master, inner in chain["segments"]:
            if master not in traced:
                cannot_run(f"chain {index} passes {instance}, a {master} with no database")
            part = traced[master][1].get(int(inner))
            if part is None or part["end"] == "broken":
                print(f"  chain {index}: chain {inner} inside {instance} is broken")
                problems += 1
                continue
            total += part["flops"]
            parity += part["inversions"]
        chain["total"] = total
        chain["parity"] = parity % 2
        if chain["end"] == "broken":
            print(f"  chain {index} is broken in the database: {chain['problem']}")
            problems += 1
        elif chain["end"] != f"scan_out[{index}]":
            print(f"  chain {index} ends at {chain['end']}")
            problems += 1
        elif total == 0:
            print(f"  chain {index} holds no flop")
            problems += 1
        print(f"  chain {index}: {total} flops, {len(chain['segments'])} partition chains")
    if problems or mismatches:
        print(f"SCAN FLUSH FAIL: {problems} chains broken in the database, {mismatches} differ from the stitching log")
        return 1

    # Simulation sources
    cells = cell_models(Path(options.work))
    if options.cut:
        chain, position = (int(part) for part in options.cut.split(":"))
        netlist = cut_link(netlist, chains, chain, position, work / "netlist_cut.v")
    netlist_files = [netlist] + [traced[level][0] for level in levels[1:]]
    pinless = stubs(netlist_files, cells, work)
    write_setup(options.level, netlist, chains, work)

    # Build and run
    print("Building the simulation with Verilator")
    command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_flush_tb", "-Mdir", work / "obj",
               "-I" + str(work), "-o", "scan_flush"]
    command += [cells, pinless] + MODELS + netlist_files + [BENCH]
    if run(command, work / "verilator.log") != 0:
        print((work / "verilator.log").read_text()[-4000:])
        cannot_run("Verilator could not build the simulation")
    print("Shifting")
    status = run([work / "obj" / "scan_flush"], work / "run.log")
    output = (work / "run.log").read_text()
    for line in output.splitlines():
        if line.startswith(("Scan flush", "  ", "SCAN FLUSH")):
            print(line)
    verdicts = [line for line in output.splitlines() if line.startswith("SCAN FLUSH ")]
    if status != 0 or not verdicts:
        print(output[-3000:])
        cannot_run(f"the simulation ended without a verdict (status {status})")
    return 0 if verdicts[-1].startswith("SCAN FLUSH PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        cannot_run(f"the check script failed: {error!r}")
