#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py   Scan shift simulation through every chain
# ===========================================================================
"""Usage: scan_shift.py --work DIR --simulate CMD --cells DIR --sram FILE
                     [--package FILE] [--cut-chain N] [--through PORT:INSTANCE:FIRST-LAST]...
                     [--balance PORT,PORT,... --balance-pct P] LEVEL:NETLIST:CHAINS...

The first LEVEL is simulated. A later LEVEL is a block that it instantiates.
A chain named by --through passes through the listed chains of that block
instance and then through the first level's own part of the chain. Any
other chain of the first level that its own CHAINS file does not list
passes through that chain of every instance of the block in turn. The
chains named by --balance may be at most P percent longer than their mean. CMD runs the
simulator on a file list (-f FILE) and a top (--top NAME). Exits 1 when a
chain is broken or its length or polarity differs from the chain files."""

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import netlist

CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MODEL_HEADER = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);((?:\s*(?:input|output)[^;]*;)*)", re.M)
MODEL_PORT = re.compile(r"(input|output)\s+([^;]*);")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")
SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 200


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        next(handle)
        for row in handle:
            index, clock, position, instance = row.rstrip("\n").split("\t")
            chains[int(index)].append(instance.replace("\\", ""))
    return chains


def flavour_models(modules, cell_dir, path):
    """Models of the LVT and SLVT cells: each wraps its RVT twin."""
    ports = {}
    for name in CELL_MODELS:
        text = (Path(cell_dir) / name).read_text()
        for match in MODEL_HEADER.finditer(text):
            model = netlist.Module(match.group(1))
            model.ports = [port.strip() for port in match.group(2).split(",")]
            for direction, names in MODEL_PORT.findall(match.group(3)):
                for port in names.split(","):
                    model.direction[port.strip()] = direction
            ports[model.name] = model
    used = {instance.cell for module in modules.values() for instance in module.instances}
    lines = ["// LVT and SLVT cells as their RVT twins", "`timescale 1ns/10ps"]
    for cell in sorted(used):
        if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
            lines.append(f"module {cell}; endmodule")
            continue
        match = FLAVOUR.match(cell)
        if not match:
            continue
        twin = ports.get(f"{match.group(1)}_ASAP7_75t_R")
        if twin is None:
            raise SystemExit(f"no model for {cell}")
        declarations = " ".join(f"{twin.direction[port]} {port};" for port in twin.ports)
        connections = ", ".join(f".{port}({port})" for port in twin.ports)
        lines.append(f"module {cell} ({', '.join(twin.ports)}); {declarations}")
        lines.append(f"    {twin.name} twin ({connections});")
        lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def cut_copy(source, destination, instance):
    """The netlist with the scan input of one flop tied low."""
    text = Path(source).read_text()
    start = text.find(f"\\{instance} ")
    if start < 0:
        raise SystemExit(f"cannot find {instance} in {source}")
    end = text.index(";", start)
    cell = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end], count=1)
    Path(destination).write_text(text[:start] + cell + text[end:])


def testbench(top, module, ports, cycles, path):
    inputs = [port for port in module.ports if module.direction[port] == "input"]
    outputs = [port for port in module.ports if module.direction[port] == "output"]
    width = len(ports)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "", "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] stimulus [0:{cycles - 1}];", f"  logic [{width - 1}:0] scan_in_bits;",
             f"  wire  [{width - 1}:0] scan_out_bits;"]
    for port in inputs + outputs:
        span = module.width.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {'logic' if port in inputs else 'wire '} {declared}{port};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in inputs + outputs))
    lines += ["  );", ""]

    # Shift mode with every clock on the one shift clock
    for port in inputs:
        if port in ("core_clk", "ring_clk"):
            lines.append(f"  assign {port} = clock;")
        elif port in ("scan_en", "scan_mode", "core_rst_n", "ring_rst_n"):
            lines.append(f"  assign {port} = 1'b1;")
        elif port != "scan_in":
            lines.append(f"  assign {port} = '0;")
    lines.append("  assign scan_in = scan_in_bits;")
    lines.append("  assign scan_out_bits = scan_out;")
    lines += ["", f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;", "",
              "  integer cycle;", "  integer result;", "  initial begin",
              '    $readmemb("stimulus.mem", stimulus);', '    result = $fopen("response.txt", "w");',
              "    scan_in_bits = stimulus[0];",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              '      $fdisplay(result, "%b", scan_out_bits);',
              f"      scan_in_bits = stimulus[cycle < {cycles - 1} ? cycle + 1 : cycle];",
              "    end", "    $fclose(result);", "    $finish;", "  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def measure(sent, received):
    """Delay and inversion at which the chain returns what it was sent."""
    cycles = len(sent)
    for delay in range(cycles - MARGIN_CYCLES // 2):
        if received[delay] not in "01":
            continue
        inverted = received[delay] != sent[0]
        if all(received[cycle] in "01" and (received[cycle] != sent[cycle - delay]) == inverted
               for cycle in range(delay, cycles)):
            return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--package")
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--through", action="append", default=[])
    parser.add_argument("--balance")
    parser.add_argument("--balance-pct", type=float, default=2.0)
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    levels = [entry.split(":") for entry in options.levels]
    top = levels[0][0]
    chains = {name: read_chains(path) for name, _, path in levels}
    netlists = [path for _, path, _ in levels]

    # Cut one connection in the middle of a chain of the first level
    if options.cut_chain is not None:
        victims = chains[top][options.cut_chain]
        victim = victims[len(victims) // 2]
        cut = work / f"{top}_cut.v"
        cut_copy(netlists[0], cut, victim)
        netlists[0] = str(cut)
        print(f"Cut: scan input of {victim}, position {len(victims) // 2} of chain {options.cut_chain}")

    modules = netlist.read(netlists)
    module = modules[top]
    span = module.width.get("scan_in", (0, 0))
    ports = list(range(min(span), max(span) + 1))

    # Predicted length of each chain
    blocks = [(name, sum(instance.cell == name for instance in module.instances)) for name, _, _ in levels[1:]]
    cell_of = {instance.name.replace("\\", ""): instance.cell for instance in module.instances}
    through = defaultdict(list)
    for entry in options.through:
        port, instance, span = entry.split(":")
        first, last = (int(end) for end in span.split("-"))
        if cell_of.get(instance) not in chains:
            raise SystemExit(f"--through {entry}: {instance} is no instance of a listed block")
        for block_chain in range(first, last + 1):
            segment = chains[cell_of[instance]].get(block_chain)
            if not segment:
                raise SystemExit(f"--through {entry}: {cell_of[instance]} has no chain {block_chain}")
            through[int(port)].append(len(segment))
    predicted = {}
    for port in ports:
        if port in through:
            predicted[port] = len(chains[top].get(port, [])) + sum(through[port])
        elif port in chains[top]:
            predicted[port] = len(chains[top][port])
        else:
            predicted[port] = sum(count * len(chains[name].get(port, [])) for name, count in blocks)
    cycles = max(predicted.values()) + MARGIN_CYCLES

    # Stimulus, models and file list
    generator = random.Random(options.seed)
    sent = {port: "".join(generator.choice("01") for _ in range(cycles)) for port in ports}
    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[port][cycle] for port in reversed(ports)) + "\n")
    flavour_models(modules, options.cells, work / "flavour_cells.v")
    testbench(top, module, ports, cycles, work / "scan_shift_tb.sv")
    files = ([options.package] if options.package else []) + [options.sram] + \
        [str(Path(options.cells) / name) for name in CELL_MODELS] + \
        [str(work / "flavour_cells.v")] + [str(Path(path).resolve()) for path in netlists] + \
        [str(work / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")

    # Simulation
    response = work / "response.txt"
    response.unlink(missing_ok=True)
    command = f"{options.simulate} -f files.f --top scan_shift_tb"
    print(f"Simulating {top}: {len(ports)} chains, {cycles} shift cycles")
    with open(work / "simulation.log", "w") as log:
        status = subprocess.run(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not response.exists():
        print(f"FAIL: the simulation ended with status {status}; see {work / 'simulation.log'}")
        return 1
    rows = response.read_text().split()
    received = {port: "".join(row[len(row) - 1 - port] for row in rows) for port in ports}

    # Verdict by chain
    print(f"{'chain':>5} {'flops':>6} {'expected':>9} {'measured':>9}  result")
    broken = 0
    for port in ports:
        length = predicted[port]
        delay, inverted = measure(sent[port], received[port])
        expected = f"{length}{'/inv' if length % 2 else ''}"
        if delay is None:
            unknown = received[port].count("x") + received[port].count("z")
            result, measured = f"BROKEN ({unknown} of {cycles} cycles unknown)", "none"
        else:
            # Sampled ahead of the next edge, so a chain of n flops shows n - 1
            flops = delay + 1
            measured = f"{flops}{'/inv' if inverted else ''}"
            result = "ok" if (flops, inverted) == (length, length % 2 == 1) else "BROKEN (length or polarity)"
        broken += result != "ok"
        print(f"{port:5d} {length:6d} {expected:>9} {measured:>9}  {result}")
    print(f"FIGURE scan_chains_broken {broken}")

    # Shift time follows the longest chain of a clock
    unbalanced = 0
    if options.balance:
        group = [int(port) for port in options.balance.split(",")]
        lengths = [predicted[port] for port in group]
        excess = 100.0 * (max(lengths) / (sum(lengths) / len(lengths)) - 1.0)
        unbalanced = excess > options.balance_pct
        print(f"Chains {options.balance}: {min(lengths)} to {max(lengths)} flops, "
              f"longest {excess:.2f}% over the mean (at most {options.balance_pct}%)")
        print(f"FIGURE scan_longest_over_mean_pct {excess:.2f}")
        if unbalanced:
            print("MISS scan_longest_over_mean_pct")
    return 1 if broken or unbalanced else 0


if __name__ == "__main__":
    sys.exit(main())
