#!/usr/bin/env python3
"""Scan shift simulation of final netlists against their chain records (flow/scan_chains.tcl)."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
SETTLE_SHIFTS = 32


class CheckFailed(Exception):
    pass


class CannotRun(Exception):
    pass


def default_liberty():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {vt} TT Liberty in {LIBRARY}")
            files.append(found[0])
    return files


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# netlist: modules, their ports and instances
def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            ports = []
            for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
                direction, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for port in names.split(","):
                    ports.append((direction, port.strip(), width))
            instances = {}
            for instance in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
                cell, instance_name = instance.groups()
                if cell not in KEYWORDS:
                    instances[instance_name.lstrip("\\")] = cell
            modules[name] = {"ports": ports, "instances": instances}
    return modules


# record: chain index -> (length, polarity, elements)
def read_records(paths):
    records = {}
    for path in paths:
        design = None
        chains = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "design":
                design = fields[1]
            elif fields[0] == "chain" and len(fields) >= 4 and fields[3] in ("true", "inverted"):
                chains[int(fields[1])] = (int(fields[2]), fields[3] == "inverted", fields[4:])
            else:
                raise CheckFailed(f"{path}:{number}: unreadable record line")
        if design is None or not chains:
            raise CheckFailed(f"{path}: no design line or no chain")
        records[design] = chains
    return records


def expand(records, design, chain, prefix=()):
    """Flops of one chain in shift order, as (instance path, complement) pairs."""
    if design not in records or chain not in records[design]:
        raise CheckFailed(f"no record of {design} chain {chain}")
    flops = []
    for element in records[design][chain][2]:
        complement = element.startswith("~")
        element = element.lstrip("~")
        if element.startswith("@"):
            instance, module, inner = element[1:].rsplit(":", 2)
            for path, inside in expand(records, module, int(inner), prefix + (instance,)):
                flops.append((path, inside ^ complement))
        else:
            flops.append((prefix + (element,), complement))
    return flops


def check_structure(modules, records, top, chains):
    """Every recorded flop is a scan flop of the netlist, and every scan flop is recorded."""
    seen = {}
    for chain, flops in chains.items():
        length = records[top][chain][0]
        if len(flops) != length:
            raise CheckFailed(f"chain {chain}: record gives {length} flops, its elements {len(flops)}")
        for path, _ in flops:
            module = top
            for instance in path[:-1]:
                cell = modules.get(module, {}).get("instances", {}).get(instance)
                if cell not in modules:
                    raise CheckFailed(f"chain {chain}: {'/'.join(path[:-1])} has no netlist")
                module = cell
            cell = modules[module]["instances"].get(path[-1])
            if cell is None:
                raise CheckFailed(f"chain {chain}: {'/'.join(path)} is not in the netlist of {module}")
            if not SCAN_FLOP.match(cell):
                raise CheckFailed(f"chain {chain}: {'/'.join(path)} is a {cell}, not a scan flop")
            if path in seen:
                raise CheckFailed(f"{'/'.join(path)} is on chains {seen[path]} and {chain}")
            seen[path] = chain

    def walk(module, prefix):
        for instance, cell in modules[module]["instances"].items():
            if cell in modules:
                walk(cell, prefix + (instance,))
            elif SCAN_FLOP.match(cell) and prefix + (instance,) not in seen:
                raise CheckFailed(f"scan flop {'/'.join(prefix + (instance,))} is on no recorded chain")

    walk(top, ())
    return len(seen)


def cell_models(build, liberty, cells):
    """Functional models from Liberty, plus the clock gates and physical cells that it leaves out."""
    models = build / "cells.v"
    stamp = build / "cells.libs"
    listing = "\n".join(str(path) for path in liberty)
    if not models.exists() or not stamp.exists() or stamp.read_text() != listing:
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
        subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                       check=True, timeout=600)
        stamp.write_text(listing)
    defined = set(re.findall(r"^module\s+(\S+)\(", models.read_text(), re.M))

    extra = []
    for cell in sorted(cells - defined):
        if CLOCK_GATE.match(cell):
            # test enable SE opens the gate like ENA; the latch is transparent while CLK is low
            extra += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      "  reg enable;",
                      "  always_latch if (!CLK) enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;",
                      "endmodule"]
        elif PHYSICAL_ONLY.match(cell):
            extra += [f"module {cell} ();", "endmodule"]
        else:
            raise CannotRun(f"no model for cell {cell}")
    extras = build / "cells_extra.v"
    extras.write_text("\n".join(extra) + "\n")
    return [models, extras]


def write_bench(bench, modules, top, chains, records, clocks, seed):
    ports = {name: (direction, width) for direction, name, width in modules[top]["ports"]}
    for name in ["scan_en", "test_mode", "scan_in", "scan_out"] + clocks:
        if name not in ports:
            raise CheckFailed(f"{top} has no port {name}")
    count = ports["scan_in"][1]
    if sorted(chains) != list(range(count)) or ports["scan_out"][1] != count:
        raise CheckFailed(f"{top} has {count} scan_in bits, the record chains {sorted(chains)}")

    cycles = max(len(flops) for flops in chains.values()) + SETTLE_SHIFTS
    generator = random.Random(seed)
    patterns = {chain: generator.getrandbits(cycles) for chain in chains}

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clock = 0;",
             f"  logic [{count - 1}:0] scan_in = '0;", f"  wire [{count - 1}:0] scan_out;",
             "  int mismatches = 0;", "  int checks = 0;", ""]

    connections = []
    for direction, name, width in modules[top]["ports"]:
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{escape(name)}({value})")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # Flop states are read as QN, the complement of the stored bit, from LENGTH shifts on. Later
    # snapshots make a swapped pair of flops fail even where its two pattern bits happen to agree.
    for chain, flops in sorted(chains.items()):
        length = len(flops)
        complement = sum(int(flipped) << index for index, (_, flipped) in enumerate(flops))
        lines += [f"  localparam int LENGTH_{chain} = {length};",
                  f"  localparam bit [{cycles - 1}:0] PATTERN_{chain} = {cycles}'h{patterns[chain]:x};",
                  f"  localparam bit [{length - 1}:0] COMPLEMENT_{chain} = {length}'h{complement:x};",
                  f"  localparam bit POLARITY_{chain} = {int(records[top][chain][1])};",
                  f"  logic [{length - 1}:0] state_{chain};",
                  f"  bit stream_reported_{chain} = 0;",
                  f"  int first_flop_{chain} = LENGTH_{chain};",
                  f"  int first_shift_{chain};",
                  f"  bit first_value_{chain};",
                  f"  bit first_expected_{chain};"]
        for index, (path, _) in enumerate(flops):
            reference = ".".join(["dut"] + [escape(part) for part in path] + ["QN"])
            lines.append(f"  assign state_{chain}[{index}] = {reference};")
        lines.append("")

    lines += ["  initial begin",
              f"    for (int shift = 1; shift <= {cycles}; shift++) begin"]
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[shift - 1];")
    # scan_out is sampled one time unit after the falling edge: a chain may end on a lockup latch
    # that opens on that edge, and passes the bit on only after it.
    lines += ["      #5 clock = 1;", "      #5 clock = 0;", "      #1;"]
    for chain in sorted(chains):
        lines += [
            f"      if (shift >= LENGTH_{chain}) begin",
            "        checks++;",
            f"        if (scan_out[{chain}] !== (PATTERN_{chain}[shift - LENGTH_{chain}] ^ POLARITY_{chain})) begin",
            "          mismatches++;",
            f"          if (!stream_reported_{chain}) $display(\"MISMATCH stream chain %0d shift %0d scan_out %b expected %b\",",
            f"            {chain}, shift, scan_out[{chain}], PATTERN_{chain}[shift - LENGTH_{chain}] ^ POLARITY_{chain});",
            f"          stream_reported_{chain} = 1;",
            "        end",
            "      end",
            f"      if (shift >= LENGTH_{chain} && shift <= LENGTH_{chain} + {SETTLE_SHIFTS}) begin",
            f"        for (int index = 0; index < LENGTH_{chain}; index++) begin",
            "          checks++;",
            f"          if (state_{chain}[index] !== !(PATTERN_{chain}[shift - 1 - index] ^ COMPLEMENT_{chain}[index])) begin",
            "            mismatches++;",
            f"            if (index < first_flop_{chain}) begin",
            f"              first_flop_{chain} = index;",
            f"              first_shift_{chain} = shift;",
            f"              first_value_{chain} = state_{chain}[index];",
            f"              first_expected_{chain} = !(PATTERN_{chain}[shift - 1 - index] ^ COMPLEMENT_{chain}[index]);",
            "            end",
            "          end",
            "        end",
            "      end"]
    lines.append("    end")
    # the lowest flop that ever held a wrong bit is where a chain breaks
    for chain in sorted(chains):
        lines += [f"    if (first_flop_{chain} < LENGTH_{chain})",
                  f"      $display(\"MISMATCH state chain %0d shift %0d flop %0d QN %b expected %b\", {chain},"
                  f" first_shift_{chain}, first_flop_{chain}, first_value_{chain}, first_expected_{chain});"]
    lines += [f"    $display(\"SCAN_SHIFT %s shifts {cycles} checks %0d mismatches %0d\","
              " mismatches ? \"FAIL\" : \"PASS\", checks, mismatches);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    bench.write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top or of a block")
    parser.add_argument("--record", action="append", required=True, help="chain record of the top or of a block")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--liberty", action="append", help="Liberty for the cell models (default: ASAP7 TT)")
    parser.add_argument("--clock", action="append", help="clock ports (default: clk and ring_clk where present)")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    start = time.monotonic()
    build = arguments.build
    build.mkdir(parents=True, exist_ok=True)
    try:
        for path in arguments.netlist + arguments.record + arguments.model:
            if not Path(path).is_file():
                raise CannotRun(f"missing file {path}")
        modules = read_netlists(arguments.netlist)
        records = read_records(arguments.record)
        top = arguments.top
        if top not in modules or top not in records:
            raise CheckFailed(f"no netlist or no record of {top}")
        chains = {chain: expand(records, top, chain) for chain in records[top]}
        flops = check_structure(modules, records, top, chains)
        clocks = arguments.clock or [name for _, name, _ in modules[top]["ports"] if name in ("clk", "ring_clk")]
        cycles = write_bench(build / "scan_shift_tb.sv", modules, top, chains, records, clocks, arguments.seed)

        cells = set()
        for module in modules.values():
            cells |= {cell for cell in module["instances"].values() if cell not in modules}
        for path in arguments.model:
            cells -= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        models = cell_models(build, arguments.liberty or default_liberty(), cells)
    except CheckFailed as failure:
        print(f"SCAN_SHIFT FAIL: {failure}")
        return 1
    except (CannotRun, OSError, subprocess.SubprocessError) as error:
        print(f"SCAN_SHIFT FAIL: could not prepare the simulation: {error}")
        return 2

    lengths = ", ".join(f"{chain}: {len(chains[chain])}" for chain in sorted(chains))
    print(f"{top}: {flops} scan flops on chains {lengths}; {cycles} shifts, seed {arguments.seed}")

    # Verilator at -O2 for the model, with random initial flop states
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "--Mdir", str(objects), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]

    # Blocks under the top are compiled once for all their instances. Scoped DFG optimization would
    # then take most of Verilator's time, so it is left out.
    blocks = sorted(name for name in modules if name != top)
    if blocks:
        config = build / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'no_inline -module "{name}"\n' for name in blocks))
        command += ["-fno-dfg-scoped", str(config)]
    command += [str(path) for path in models] + arguments.model + arguments.netlist + [str(build / "scan_shift_tb.sv")]
    log = build / "verilator.log"
    with open(log, "w") as output:
        try:
            built = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f"SCAN_SHIFT FAIL: Verilator ran past {arguments.timeout} s, see {log}")
            return 2
    if built.returncode:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:10]))
        print(f"SCAN_SHIFT FAIL: Verilator could not build the simulation, see {log}")
        return 2
    compiled = time.monotonic()

    try:
        run = subprocess.run([str(objects / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{arguments.seed}"],
                             capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"SCAN_SHIFT FAIL: the simulation ran past {arguments.timeout} s")
        return 2
    (build / "simulation.log").write_text(run.stdout + run.stderr)

    # name the flop behind each state mismatch
    verdict = None
    for line in run.stdout.splitlines():
        state = re.match(r"MISMATCH state chain (\d+) shift (\d+) flop (\d+) (.*)", line)
        if state:
            chain, shift, index = (int(field) for field in state.groups()[:3])
            path, complement = chains[chain][index]
            print(f"MISMATCH chain {chain}: after {shift} shifts flop {index} of {len(chains[chain])} ({'/'.join(path)})"
                  f" does not hold the {'complement of the ' if complement else ''}bit shifted in at shift"
                  f" {shift - index} ({state.group(4)})")
        elif line.startswith("MISMATCH"):
            print(line)
        elif line.startswith("SCAN_SHIFT"):
            verdict = line
    finished = time.monotonic()
    print(f"set-up and Verilator build {compiled - start:.0f} s, simulation {finished - compiled:.1f} s")
    if verdict is None or run.returncode:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"SCAN_SHIFT FAIL: the simulation ended without a verdict (exit {run.returncode})")
        return 2
    print(verdict)
    return 0 if verdict.startswith("SCAN_SHIFT PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
