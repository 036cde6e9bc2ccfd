#!/usr/bin/env python3
"""Flat timing of dse_top with the partitions' netlists in place."""

import argparse
import os
import subprocess
import sys
import tomllib
from pathlib import Path

import yaml

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

ROOT = netlists.ROOT
CORNERS = {"SS": ["SS", "WC", "slow"], "FF": ["FF", "BC", "fast"]}
POST_TREE = netlists.FLOW_STAGES[:netlists.FLOW_STAGES.index("4_1_cts") + 1]
SRAM_LIBERTY = netlists.PLATFORM / "lib" / "NLDM" / "fakeram_256x64.lib"


def cannot_run(message):
    print(f"FLAT TIMING ERROR: {message}")
    sys.exit(2)


def parasitics(level, netlist, corner):
    """SPEF that belongs to the netlist in use, or None."""
    signoff = netlists.signoff_netlist(level)
    if signoff is not None and Path(netlist) == signoff:
        folder = signoff.parent.parent / "parasitics"
        for name in CORNERS[corner]:
            for path in sorted(folder.glob("*.spef")):
                if path.stem.lower() == name.lower():
                    return path
        return None
    for stage in netlists.ROUTED_STAGES:
        if Path(netlist).stem.endswith(stage):
            spef = netlists.results(level) / f"{stage}.spef"
            return spef if spef.is_file() else None
    return None


def modes(level):
    configuration = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
    found = [(mode["name"], mode["sdc"]) for mode in configuration.get("mode", [])]
    if not found:
        cannot_run(f"signoff/{level}.toml names no mode")
    return found


def flow_plan(options, work):
    """Netlists, parasitics, modes and clock state of the design in the flow."""
    print(f"Flat timing of {options.level}")
    levels = [options.level] + (list(netlists.PARTITIONS) if options.level == "dse_top" else [])
    sources = {}
    for level in levels:
        try:
            if options.stage:
                netlist, description = netlists.stage_netlist(level, options.stage, work / "netlists")
            else:
                netlist, description = netlists.netlist_of(level, work / "netlists", include_synthesis=False)
        except RuntimeError as error:
            cannot_run(str(error))
        if netlist is None:
            cannot_run(f"no {options.stage or 'placed or final'} netlist of {level} under build/signoff or build/flow")
        print(f"  {level}: {description}")
        sources[level] = netlist
    tree_built = any(Path(sources[options.level]).stem.endswith(stage) for stage in POST_TREE) \
        or netlists.signoff_netlist(options.level) == sources[options.level]

    spef = {}
    missing = set()
    for corner in CORNERS:
        spef[corner] = []
        for level in levels:
            path = parasitics(level, sources[level], corner)
            if path is None:
                missing.add(level)
                continue
            instances = netlists.PARTITIONS.get(level, ["-"]) if level != options.level else ["-"]
            spef[corner] += [(instance, path) for instance in instances]
    netlist_files = [sources[level] for level in reversed(levels)]
    copies = [instance for level in levels[1:] for instance in netlists.PARTITIONS[level]]
    return (options.level, netlist_files, spef, sorted(missing), modes(options.level), tree_built,
            [options.level] + copies)


def case_plan(folder):
    """The same from a test case folder and its case.toml.

    The case may list the levels that must have port registers. Without the
    list, every level with clocked registers must have them.
    """
    case = tomllib.loads((folder / "case.toml").read_text())
    print(f"Flat timing of the test case in {folder}")
    netlist_files = [folder / name for name in case["netlists"]]
    pairs = [(instance, folder / name) for instance, name in case["parasitics"].items()]
    for path in netlist_files + [path for _, path in pairs]:
        if not path.is_file():
            cannot_run(f"missing {path}")
    sessions = [(mode["name"], [str(folder / name) for name in mode["sdc"]]) for mode in case["mode"]]
    return (case["top"], netlist_files, {corner: pairs for corner in CORNERS}, [], sessions, case["tree_built"],
            case.get("levels"))


def skew_bound():
    """Port register skew allowed by the interface budget, in ps."""
    outline = ROOT / "flow" / "floorplan" / "outline.yaml"
    try:
        return float(yaml.safe_load(outline.read_text())["budgets"]["skew_ps"])
    except (OSError, KeyError, TypeError, ValueError, yaml.YAMLError) as error:
        cannot_run(f"no budgets: skew_ps in {outline.relative_to(ROOT)} ({error!r})")


def port_register_rows(report):
    """Rows of port_registers.rpt as (group, clock, count, min, mean, max, skew)."""
    if not report.is_file():
        cannot_run(f"the session wrote no {report}")
    lines = report.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["group", "clock", "registers"]:
        cannot_run(f"{report} has no table header")
    return [line.split() for line in lines[1:] if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="dse_top", choices=netlists.LEVELS,
                        help="time one partition alone instead (to try the sessions before the top exists)")
    parser.add_argument("--stage", help="take every level's netlist from this flow stage (for trials)")
    parser.add_argument("--without-parasitics", action="store_true",
                        help="run the sessions when a level has no SPEF, without wire delay; the check still cannot pass")
    parser.add_argument("--case", help="time a test case folder with its own netlists, SPEF and constraints")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "flat_timing"))
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    bound = skew_bound()
    if options.case:
        plan = case_plan(Path(options.case))
    else:
        plan = flow_plan(options, work)
    top, netlist_files, spef_files, missing_parasitics, sessions, tree_built, levels = plan

    # Without parasitics the slack leaves out wire delay, so the check cannot judge
    if missing_parasitics:
        print(f"  no parasitics for {', '.join(missing_parasitics)}")
        if not options.without_parasitics:
            cannot_run(f"no SPEF for {', '.join(missing_parasitics)}; flat timing needs every level routed and extracted")

    # Sessions, one for each corner and mode
    # Latencies read with several corners loaded mix them, so each session
    # loads one corner, as sign-off does.
    rows = []
    port_rows = []
    for corner in CORNERS:
        libraries = netlists.liberty(corner) + [SRAM_LIBERTY]
        absent = [str(path) for path in libraries if not path.is_file()]
        if absent:
            cannot_run(f"missing Liberty files: {', '.join(absent)}")
        spef = [str(item) for pair in spef_files[corner] for item in pair]

        for mode, sdc in sessions:
            for path in sdc:
                if not (ROOT / path).is_file():
                    cannot_run(f"missing constraints {path}")
            reports = work / f"{mode}_{corner}"
            environment = dict(os.environ, DSE_FLAT_TOP=top, DSE_FLAT_CORNER=corner, DSE_FLAT_MODE=mode,
                               DSE_FLAT_REPORTS=str(reports),
                               DSE_FLAT_LIBS=" ".join(str(path) for path in libraries),
                               DSE_FLAT_NETLISTS=" ".join(str(path) for path in netlist_files),
                               DSE_FLAT_SPEF=" ".join(spef), DSE_FLAT_SDC=" ".join(sdc),
                               DSE_FLAT_TREE_BUILT="1" if tree_built else "0")
            for name in ("DSE_SCAN_FREE", "DSE_IMPLEMENTATION", "DSE_WRITE_VIEWS"):
                environment.pop(name, None)
            for stale in ("summary.txt", "port_registers.rpt"):
                (reports / stale).unlink(missing_ok=True)
            log = work / f"{mode}_{corner}.log"
            print(f"Session {mode} at {corner}, log in {log}")
            with open(log, "w") as handle:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
                                         str(ROOT / "scripts" / "flat_timing.tcl")],
                                        cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
            text = log.read_text()
            for line in text.splitlines():
                if line.startswith("  ") or "Error" in line:
                    print(line)
            summary = reports / "summary.txt"
            if status != 0 or not summary.is_file() or "Error" in text:
                print(text[-3000:])
                cannot_run(f"the {mode} session at {corner} failed")
            rows.append(summary.read_text().split())
            if tree_built:
                table = port_register_rows(reports / "port_registers.rpt")
                port_rows += [[mode, corner] + row for row in table]

    # Summary table
    print()
    print(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'failing':>8s} "
          f"{'hold WNS':>10s} {'hold TNS':>11s} {'failing':>8s}")
    failing = 0
    incomplete = 0
    for corner, mode, _, unannotated, partial, setup_wns, setup_tns, setup_count, hold_wns, hold_tns, hold_count in rows:
        if int(unannotated) + int(partial) > 0:
            incomplete += 1
        print(f"{mode:6s} {corner:6s} {setup_wns:>10s} {setup_tns:>11s} {setup_count:>8s} "
              f"{hold_wns:>10s} {hold_tns:>11s} {hold_count:>8s}")
        if float(setup_wns) < 0 or float(hold_wns) < 0:
            failing += 1
    print("Times are in ps.")

    # Port register table
    # A level or clock without port registers is an error, because the skew
    # check would pass on nothing.
    print()
    errors = []
    misses = []
    if not tree_built:
        print("Port register skew is left out: the clocks are ideal before the tree is built.")
        errors.append("port register skew cannot be judged before the clock tree is built")
    else:
        print(f"Clock arrival at port registers, skew bound {bound:g} ps from the interface budget")
        print(f"{'mode':6s} {'corner':6s} {'group':12s} {'clock':9s} {'registers':>9s} {'min':>9s} {'mean':>9s} "
              f"{'max':>9s} {'skew':>9s}")
        for mode, corner, group, clock, count, low, mean, high, skew in port_rows:
            over = count != "0" and float(skew) > bound
            print(f"{mode:6s} {corner:6s} {group:12s} {clock:9s} {count:>9s} {low:>9s} {mean:>9s} {high:>9s} "
                  f"{skew:>9s}{'  over' if over else ''}")
            if count == "0":
                errors.append(f"no port registers found for {group} {clock} in {mode} at {corner}")
            elif over:
                misses.append(f"port register skew of {group} {clock} is {skew} ps in {mode} at {corner}, "
                              f"over {bound:g} ps")
        for mode, corner in dict.fromkeys((row[1], row[0]) for row in rows):
            measured = {row[2] for row in port_rows if row[:2] == [mode, corner]}
            for level in levels or []:
                if level not in measured:
                    errors.append(f"no clocked registers found for {level} in {mode} at {corner}")
            if not measured:
                errors.append(f"no port registers found at any level in {mode} at {corner}")
        print("Times are in ps.")

    # Verdict
    if failing:
        print(f"FLAT TIMING FAIL: negative slack in {failing} of {len(rows)} sessions")
    for miss in misses:
        print(f"FLAT TIMING FAIL: {miss}")
    if missing_parasitics:
        errors.append(f"no parasitics for {', '.join(missing_parasitics)}, so the figures above leave out wire delay")
    if incomplete:
        errors.append(f"{incomplete} sessions have drivers whose nets the SPEF files leave out (see annotation.rpt)")
    for error in errors:
        print(f"FLAT TIMING ERROR: {error}")
    if errors:
        return 2
    if failing or misses:
        return 1
    print(f"FLAT TIMING PASS: {len(rows)} sessions")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        cannot_run(f"the check script failed: {error!r}")
