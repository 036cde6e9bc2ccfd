#!/usr/bin/env python3
"""Four-state reset simulation of dse_top in Icarus Verilog."""

import argparse
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tests" / "fourstate"
MODELS = [BENCH_DIR / "fakeram_256x64.v", BENCH_DIR / "ICGx1_ASAP7_75t_R.v"]
BENCH = BENCH_DIR / "fourstate_tb.sv"
CONTROL_OUTPUTS = ["ingest_tready", "result_tvalid", "result_tlast", "result_tuser",
                   "apb_pready", "apb_pslverr", "apb_prdata", "scan_out"]
WIDEST = 4096


def cannot_run(message):
    print(f"FOURSTATE ERROR: {message}")
    sys.exit(2)


def run(command, log):
    print(f"  running {Path(str(command[0])).name}, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def design_files(replacements):
    files = json.loads((ROOT / "designs" / "dse_top.json").read_text())["files"]
    for original, substitute in replacements.items():
        if original not in files:
            cannot_run(f"{original} is not an RTL file of dse_top")
        files[files.index(original)] = substitute
        print(f"  {original} replaced by {substitute}")
    return files


def register_names(module):
    """Readable name and bit position for every driven bit."""
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        hdl = net.get("attributes", {}).get("hdlname", name.replace(".", " "))
        path = hdl.split(" ")
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            # Keep the name deepest in the hierarchy, where the register is declared
            key = (len(path), -len(name))
            if bit not in names or key > names[bit][0]:
                names[bit] = (key, path, position, len(net["bits"]))
    return names


FLOPS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce")


def drivers(cells):
    found = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        found[bit] = (name, port)
    return found


def cone(module, through_flops):
    """Flop bits and memories in the fan-in of the control outputs."""
    cells = module["cells"]
    driver = drivers(cells)
    writers = collections.defaultdict(list)
    for cell in cells.values():
        if cell["type"].startswith("$memwr"):
            writers[cell["parameters"]["MEMID"]].append(cell)

    waiting = [bit for port in CONTROL_OUTPUTS for bit in module["ports"][port]["bits"] if isinstance(bit, int)]
    seen = set()
    flop_bits = set()
    memories = set()
    while waiting:
        bit = waiting.pop()
        if bit in seen or bit not in driver:
            continue
        seen.add(bit)
        name, port = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in FLOPS:
            flop_bits.add(bit)
            if not through_flops:
                continue
            position = connections["Q"].index(bit)
            inputs = [connections["D"][position]]
            inputs += [b for pin in ("EN", "SRST") if pin in connections for b in connections[pin]]
        elif kind.startswith("$memrd"):
            memory = cell["parameters"]["MEMID"]
            memories.add(memory)
            inputs = connections["ADDR"] + connections["EN"]
            for writer in writers[memory] if through_flops else []:
                inputs += writer["connections"]["ADDR"] + writer["connections"]["EN"] + writer["connections"]["DATA"]
        elif kind.startswith("$"):
            inputs = [b for pin, bits in connections.items()
                      if cell["port_directions"][pin] == "input" for b in bits]
        elif through_flops:
            # Macros and cells: follow their inputs, not their clocks
            inputs = [b for pin, bits in connections.items()
                      if cell["port_directions"].get(pin) == "input" and pin not in ("clk", "CLK") for b in bits]
        else:
            inputs = []
        waiting += [b for b in inputs if isinstance(b, int)]
    return flop_bits, memories


SYNCHRONIZERS = {"core": "u_core_reset rst_n_out", "apb": "u_apb_reset rst_n_out"}


def reset_domains(module):
    """Reset net bits and reset flop bits of each domain.

    A reset net is a synchronizer output or a registered copy of one. A reset
    flop is one whose synchronous reset comes from a reset net through logic.
    """
    cells = module["cells"]
    driver = drivers(cells)

    # Reset nets, grown through registered copies
    domain_of = {}
    for name, net in module["netnames"].items():
        hdl = net.get("attributes", {}).get("hdlname", "")
        for domain, source in SYNCHRONIZERS.items():
            if hdl == source:
                domain_of.update((bit, domain) for bit in net["bits"] if isinstance(bit, int))
    missing = set(SYNCHRONIZERS) - set(domain_of.values())
    if missing:
        cannot_run(f"no reset synchronizer output found for {', '.join(sorted(missing))} ({list(SYNCHRONIZERS.values())})")
    grown = True
    while grown:
        grown = False
        for cell in cells.values():
            if cell["type"] in FLOPS:
                for d, q in zip(cell["connections"]["D"], cell["connections"]["Q"]):
                    if d in domain_of and q not in domain_of:
                        domain_of[q] = domain_of[d]
                        grown = True

    # Flops whose reset input comes from a reset net through logic alone
    flops = collections.defaultdict(set)
    for cell in cells.values():
        if "SRST" not in cell["connections"]:
            continue
        waiting = [b for b in cell["connections"]["SRST"] if isinstance(b, int)]
        seen = set()
        while waiting:
            bit = waiting.pop()
            if bit in domain_of:
                flops[domain_of[bit]].update(b for b in cell["connections"]["Q"] if isinstance(b, int))
                break
            if bit in seen or bit not in driver:
                continue
            seen.add(bit)
            source = cells[driver[bit][0]]
            if source["type"].startswith("$") and source["type"] not in FLOPS and not source["type"].startswith("$mem"):
                waiting += [b for pin, bits in source["connections"].items()
                            if source["port_directions"][pin] == "input" for b in bits if isinstance(b, int)]
    nets = collections.defaultdict(set)
    for bit, domain in domain_of.items():
        nets[domain].add(bit)
    return nets, flops


def reference(path):
    """Hierarchical reference below the bench's dut."""
    parts = []
    for part in path:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return "dut." + ".".join(parts)


class CheckWriter:
    """Writes the bench's include file of flop checks."""

    def __init__(self, module):
        self.module = module
        self.names = register_names(module)
        self.probes = {}
        self.lines = []

    def probe(self, path, width):
        if path not in self.probes:
            if width > WIDEST:
                cannot_run(f"{'.'.join(path)} is wider than {WIDEST} bits")
            self.probes[path] = f"probe_{len(self.probes)}"
            self.lines.append(f"  wire [{width - 1}:0] {self.probes[path]} = {reference(path)};")
        return self.probes[path]

    def grouped(self, bits):
        registers = collections.OrderedDict()
        for bit in sorted(bits):
            if bit not in self.names:
                cannot_run(f"flop bit {bit} has no readable name")
            _, path, position, width = self.names[bit]
            registers.setdefault(tuple(path), (width, set()))[1].add(position)
        return registers

    def check_task(self, task, bits, memories=()):
        calls = []
        registers = self.grouped(bits)
        for path, (width, positions) in registers.items():
            mask = sum(1 << position for position in positions)
            probe = self.probe(path, width)
            calls.append(f"    check_register(\"{'.'.join(path)}\", {WIDEST}'({probe}), {WIDEST}'({width}'h{mask:x}));")
        for memory in sorted(memories):
            info = self.module["memories"][memory.lstrip("\\")]
            path = info.get("attributes", {}).get("hdlname", memory.lstrip("\\")).split(" ")
            first = info["start_offset"]
            for word in range(first, first + info["size"]):
                calls.append(f"    check_register(\"{'.'.join(path)}[{word}]\", {WIDEST}'({reference(path)}[{word}]), "
                             f"{{{WIDEST}{{1'b1}}}});")
        self.lines.append(f"\n  task automatic {task}();")
        self.lines += calls or ["    ;"]
        self.lines.append("  endtask")
        return len(registers), len(bits)

    def all_low(self, function, bits):
        terms = []
        for path, (width, positions) in self.grouped(bits).items():
            probe = self.probe(path, width)
            terms += [f"({probe}[{position}] === 1'b0)" for position in sorted(positions)]
        self.lines.append(f"\n  function automatic bit {function}();")
        self.lines.append("    return " + "\n        && ".join(terms) + ";")
        self.lines.append("  endfunction")

    def write(self, target):
        header = f"""  int flop_reports = 0;

  task automatic check_register(input string name, input logic [{WIDEST - 1}:0] value, input logic [{WIDEST - 1}:0] mask);
    int unknown;
    unknown = 0;
    if ($isunknown(value & mask)) begin
      for (int i = 0; i < {WIDEST}; i++) begin
        if (mask[i] && $isunknown(value[i])) unknown++;
      end
      unknown_flops += unknown;
      flop_reports++;
      if (flop_reports <= 60) begin
        $display("  X in flop %s: %0d bits (%s)", name, unknown, phase);
      end
    end
  endtask
"""
        target.write_text(header + "\n".join(self.lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "fourstate"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="compile FILE in place of the RTL file RTL")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    replacements = dict(item.split("=", 1) for item in options.replace)

    # Collect the sources
    print("Four-state reset check of dse_top")
    files = design_files(replacements)
    for path in files + [str(p) for p in MODELS + [BENCH]]:
        if not (ROOT / path).is_file():
            cannot_run(f"missing source {path}")

    # Find the flops behind the control outputs
    print("Elaborating with Yosys to find the flops behind the control outputs")
    netlist = work / "dse_top.json"
    script = (f"read_verilog -lib {' '.join(str(p) for p in MODELS)}; "
              f"read_slang {' '.join(files)} --top dse_top; "
              f"proc; flatten; opt_expr; opt_clean; opt_dff -nodffe; opt_clean; write_json {netlist}")
    if run(["yosys", "-q", "-l", work / "yosys.log", "-p", script], work / "yosys.out") != 0:
        print((work / "yosys.out").read_text()[-3000:])
        cannot_run("Yosys could not elaborate the RTL")
    module = json.loads(netlist.read_text())["modules"]["dse_top"]
    direct, memories = cone(module, through_flops=False)
    behind, _ = cone(module, through_flops=True)
    nets, flops = reset_domains(module)
    writer = CheckWriter(module)
    registers, bits = writer.check_task("check_output_flops", direct, memories)
    print(f"  {bits} flop bits in {registers} registers drive the control outputs through logic")
    for domain in ("core", "apb"):
        held = behind & flops[domain]
        registers, bits = writer.check_task(f"check_{domain}_reset_flops", held)
        writer.all_low(f"{domain}_resets_low", nets[domain])
        print(f"  {bits} flop bits in {registers} registers behind them take the {domain} reset "
              f"({len(nets[domain])} reset nets)")
    print(f"  {len(behind) - len(behind & (flops['core'] | flops['apb']))} flop bits behind them have no reset "
          f"and are left to the output checks")
    writer.write(work / "cone_checks.svh")

    # Build the simulation
    print("Compiling with Icarus Verilog")
    command = ["iverilog", "-g2012", "-o", work / "fourstate.vvp", "-s", "fourstate_tb", "-I", work]
    command += files + MODELS + [BENCH]
    if run(command, work / "iverilog.log") != 0:
        print((work / "iverilog.log").read_text()[-6000:])
        cannot_run("Icarus Verilog could not compile the design (errors above)")

    # Run it
    print("Simulating")
    status = run(["vvp", "-n", work / "fourstate.vvp"], work / "vvp.log")
    output = (work / "vvp.log").read_text()
    for line in output.splitlines():
        if line.startswith(("Four-state", "Phase", "  ", "FOURSTATE")):
            print(line)
    verdicts = [line for line in output.splitlines() if line.startswith("FOURSTATE ")]
    if status != 0 or not verdicts:
        print(output[-3000:])
        cannot_run(f"the simulation ended without a verdict (vvp status {status})")
    if verdicts[-1].startswith("FOURSTATE PASS"):
        return 0
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        cannot_run(f"the check script failed: {error!r}")
