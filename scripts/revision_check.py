#!/usr/bin/env python3
# ===========================================================================
# revision_check.py   REVISION against the release, and its ties moved
# ===========================================================================
"""Usage: revision_check.py --release-file FILE --rtl FILE
                         [--work DIR --simulate CMD --cells DIR --sram FILE
                          [--package FILE] --testbench FILE TOP_NETLIST TILE_NETLIST]

Compares the RTL's REVISION constant with the release being made, whose
number (MAJOR.MINOR) stands in the release file. With the netlists it then
finds the read term and both tie cells of each REVISION bit in the top's
netlist by their instance names and checks how they connect: the read
term's A is driven by one tie of its own bit alone, and the other tie, the
spare, drives nothing. The testbench then runs on both netlists. It reads
the release's value over the ring, moves each bit in turn to its spare tie
and reads again. CMD runs the simulator on a file list (-f FILE) and a top
(--top NAME). Exits 1 on any fault, and on a missing file or cell."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_shift import CELL_MODELS, flavour_models  # noqa: E402

TOP = "ppe_top"
BENCH = "revision_tb"
BITS = 16
PREFIX = "u_regs.u_revision.g_bit[{bit}]."
READ_TERM = re.compile(r"AND2x\d+_ASAP7_75t_(R|L|SL)$")
TIES = {"u_tie_high": ("TIEHI", "H"), "u_tie_low": ("TIELO", "L")}


def release_revision(path):
    """Release number and its REVISION, the major and minor number in a byte each."""
    text = Path(path).read_text().strip()
    match = re.fullmatch(r"(0|[1-9][0-9]{0,2})\.(0|[1-9][0-9]{0,2})", text)
    if not match or max(int(match.group(1)), int(match.group(2))) > 255:
        raise SystemExit(f"FAIL: {path} holds '{text}', not MAJOR.MINOR with both below 256")
    return text, int(match.group(1)) << 8 | int(match.group(2))


def rtl_revision(path):
    """The REVISION constant of the register file."""
    found = re.findall(r"localparam\s+logic\s*\[15:0\]\s*REVISION\s*=\s*16'h([0-9A-Fa-f]{1,4})\s*;",
                       Path(path).read_text())
    if len(found) != 1:
        raise SystemExit(f"FAIL: {path} holds {len(found)} REVISION constants, not one")
    return int(found[0], 16)


def escaped(name):
    return f"\\{name} "


def connections(module, blocks):
    """Drivers and loads of every net bit, as (instance, pin) pairs."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for instance in module.instances:
        block = blocks.get(instance.cell)
        for pin, nets in instance.pins.items():
            if block is not None:
                output = block.direction.get(pin) == "output"
            else:
                output = pin in netlist.OUTPUT_PINS
            for net in nets:
                (drivers if output else loads)[net].append((instance.name, pin))
    for left, right in module.assigns:
        for target, source in zip(left, right):
            loads[source].append(("assign", target))
            drivers[target].append(("assign", source))
    for port in module.ports:
        if module.direction.get(port) == "output":
            for net in module.bits(port):
                loads[net].append(("port", net))
    return drivers, loads


def single_net(instance, pin):
    nets = instance.pins.get(pin)
    if nets is None:
        return None
    if len(nets) > 1:
        raise SystemExit(f"FAIL: {instance.name} pin {pin} takes {len(nets)} bits")
    return nets[0] if nets else ""


def describe(pairs):
    return ", ".join(f"{name}/{pin}" for name, pin in pairs) or "nothing"


def find_bits(module, blocks):
    """Read term, tie in use and spare tie of each bit; the faults found."""
    instances = {instance.name: instance for instance in module.instances}
    drivers, loads = connections(module, blocks)
    bits = []
    faults = []
    for bit in range(BITS):
        prefix = PREFIX.format(bit=bit)
        read_term = instances.get(prefix + "u_read_term")
        ties = {name: instances.get(prefix + name) for name in TIES}
        missing = [prefix + name for name, cell in [("u_read_term", read_term), *ties.items()] if cell is None]
        if missing:
            faults += [f"bit {bit}: no instance {name}" for name in missing]
            continue
        if not READ_TERM.match(read_term.cell):
            faults.append(f"bit {bit}: the read term is a {read_term.cell}, not an AND2")
            continue

        # Output net of each tie, empty where the pin is left open
        outputs = {}
        for name, (kind, pin) in TIES.items():
            tie = ties[name]
            if not tie.cell.startswith(kind + "x") or not set(tie.pins) <= {pin}:
                faults.append(f"bit {bit}: {tie.name} is a {tie.cell} with pins {sorted(tie.pins)}, "
                              f"expected a {kind} cell")
            else:
                outputs[name] = single_net(tie, pin) or ""
        if len(outputs) != len(TIES):
            continue

        net = single_net(read_term, "A")
        if not net:
            faults.append(f"bit {bit}: the read term's A is not connected")
            continue
        sources = drivers.get(net, [])
        in_use = [name for name, output in outputs.items() if output == net]
        if len(in_use) != 1 or len(sources) != 1:
            faults.append(f"bit {bit}: the read term's A (net {net}) is driven by {describe(sources)}, "
                          f"not by one tie of its own bit")
            continue
        used = in_use[0]
        spare = next(name for name in TIES if name != used)
        others = [load for load in loads.get(net, []) if load != (read_term.name, "A")]
        if others:
            faults.append(f"bit {bit}: its tie {ties[used].name} also drives {describe(others)}")
            continue
        spare_net = outputs[spare]
        sharing = [pair for pair in loads.get(spare_net, []) + drivers.get(spare_net, [])
                   if pair[0] != ties[spare].name]
        if spare_net and sharing:
            faults.append(f"bit {bit}: the spare tie {ties[spare].name} shares net {spare_net} with "
                          f"{describe(sharing)}")
            continue
        bits.append({"bit": bit, "read_term": read_term.name, "net": net, "used": ties[used].name,
                     "used_pin": TIES[used][1], "spare": ties[spare].name, "spare_pin": TIES[spare][1],
                     "spare_net": outputs[spare]})
    return bits, faults


def instance_span(text, name):
    """Start of the line and end of the statement that place an instance."""
    start = text.find(escaped(name))
    if start < 0:
        raise SystemExit(f"FAIL: cannot find {name} in the netlist text")
    return text.rfind("\n", 0, start) + 1, text.index(";", start) + 1


def net_text(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else escaped(net)


def faulty_copy(source, destination, fault, entry):
    """The netlist with one bit's read term on its spare tie, or its spare tie gone."""
    text = Path(source).read_text()
    spare_start, spare_end = instance_span(text, entry["spare"])
    if fault == "remove-spare":
        text = text[:spare_start] + text[spare_end:]
    else:
        net = entry["spare_net"]
        if not net:
            net = "revision_fault_net"
            cell = text[spare_start:spare_end].split()[0]
            placed = f" {cell} {escaped(entry['spare'])} (.{entry['spare_pin']}({net}));"
            text = text[:spare_start] + placed + text[spare_end:]
        term_start, term_end = instance_span(text, entry["read_term"])
        term = re.sub(r"\.A\([^()]*\)", lambda match: f".A({net_text(net)})", text[term_start:term_end], count=1)
        text = text[:term_start] + term + text[term_end:]
        if net == "revision_fault_net":
            first = min(term_start, spare_start)
            text = text[:first] + f" wire {net};\n" + text[first:]
    Path(destination).write_text(text)


def bench_names(bits, value, source, path):
    """The include that names this netlist's cells for the testbench."""
    def port(name, pin):
        return f"dut.{escaped(name)}.{pin}"

    lines = [f"// Names of {source}, written by revision_check.py", "",
             f"localparam logic [15:0] REVISION = 16'h{value:04x};", "",
             "function automatic logic [15:0] used_ties();"]
    lines.append("  return {" + ", ".join(port(entry["used"], entry["used_pin"]) for entry in reversed(bits)) + "};")
    lines += ["endfunction", "", "function automatic logic [15:0] spare_ties();"]
    lines.append("  return {" + ", ".join(port(entry["spare"], entry["spare_pin"]) for entry in reversed(bits)) + "};")
    lines += ["endfunction", "", "function automatic logic read_term_input(int b);", "  case (b)"]
    lines += [f"    {entry['bit']}: return {port(entry['read_term'], 'A')};" for entry in bits]
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", "",
              "function automatic string tie_name(int b, bit in_use);", "  case (b)"]
    lines += [f"    {entry['bit']}: return in_use ? \"{entry['used']}\" : \"{entry['spare']}\";" for entry in bits]
    lines += ["    default: return \"\";", "  endcase", "endfunction", ""]

    # The read term's A net takes the spare tie's output, as the metal
    # change would connect it.
    lines += ["task automatic move_bit(int b);", "  case (b)"]
    lines += [f"    {entry['bit']}: force dut.{escaped(entry['net'])} = {port(entry['spare'], entry['spare_pin'])};"
              for entry in bits]
    lines += ["  endcase", "endtask", "", "task automatic restore_bit(int b);", "  case (b)"]
    lines += [f"    {entry['bit']}: release dut.{escaped(entry['net'])};" for entry in bits]
    lines += ["  endcase", "endtask"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release-file", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work")
    parser.add_argument("--simulate")
    parser.add_argument("--cells")
    parser.add_argument("--sram")
    parser.add_argument("--package")
    parser.add_argument("--testbench")
    parser.add_argument("--fault", metavar="KIND:BIT", help="feed-from-spare or remove-spare, on a copy")
    parser.add_argument("netlists", nargs="*", metavar="TOP_NETLIST TILE_NETLIST")
    options = parser.parse_args()
    needed = ["work", "simulate", "cells", "sram", "testbench"]
    missing = [name for name in needed if getattr(options, name) is None]
    if options.netlists and (len(options.netlists) != 2 or missing):
        parser.error("the netlist check takes TOP_NETLIST, TILE_NETLIST and --" + ", --".join(needed))

    # RTL against the release being made
    for path in (options.release_file, options.rtl):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    release, value = release_revision(options.release_file)
    constant = rtl_revision(options.rtl)
    print(f"Release {release} in {options.release_file}: REVISION {value:04X}")
    print(f"RTL constant in {options.rtl}: REVISION {constant:04X}")
    if constant != value:
        print(f"REVISION FAIL: the RTL constant {constant:04X} differs from {value:04X} of release {release}")
        return 1
    if not options.netlists:
        return 0
    options.top_netlist, options.tile_netlist = options.netlists

    for path in (options.top_netlist, options.tile_netlist, options.testbench, options.sram):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # Cells of each bit
    modules = netlist.read([options.top_netlist, options.tile_netlist])
    if TOP not in modules or "ppe_tile" not in modules:
        print(f"FAIL: {options.top_netlist} and {options.tile_netlist} do not hold {TOP} and ppe_tile")
        return 1
    bits, faults = find_bits(modules[TOP], {"ppe_tile": modules["ppe_tile"]})

    # One fault on a copy, for the self-test
    if options.fault:
        kind, bit = options.fault.split(":")
        entry = next((entry for entry in bits if entry["bit"] == int(bit)), None)
        if kind not in ("feed-from-spare", "remove-spare") or entry is None:
            print(f"FAIL: cannot apply {options.fault} to {options.top_netlist}")
            return 1
        copy = work / f"{TOP}_{kind}_{bit}.v"
        faulty_copy(options.top_netlist, copy, kind, entry)
        print(f"Fault: {kind} on bit {bit}, in {copy}")
        options.top_netlist = str(copy)
        modules.update(netlist.read([options.top_netlist]))
        bits, faults = find_bits(modules[TOP], {"ppe_tile": modules["ppe_tile"]})
    print(f"Netlist {options.top_netlist}: {len(bits)} of {BITS} bits with a read term, a tie in use "
          f"and a spare tie")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    for entry in bits:
        print(f"  bit {entry['bit']:2d}  A net {entry['net']:10s}  in use {entry['used'].split('.')[-1]:10s}"
              f"  spare {entry['spare'].split('.')[-1]}")

    # Include, models and file list
    bench_names(bits, value, options.top_netlist, work / "revision_bits.svh")
    flavour_models(modules, options.cells, work / "flavour_cells.v")
    cells = [str(Path(options.cells) / name) for name in CELL_MODELS if name != "empty.v"]
    files = ([options.package] if options.package else []) + [options.sram] + cells + \
        [str(work / "flavour_cells.v"), options.tile_netlist, options.top_netlist, options.testbench]
    (work / "files.f").write_text(f"+incdir+{work.resolve()}\n" +
                                  "\n".join(str(Path(name).resolve()) for name in files) + "\n")

    # Simulation
    log_path = work / "simulation.log"
    command = f"{options.simulate} -f files.f --top {BENCH}"
    print(f"Simulating {BENCH} on both netlists")
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("REVISION"):
            print(line)
    if status != 0 or "REVISION PASS" not in (line.strip() for line in text.splitlines()):
        print(f"FAIL: the simulation ended with status {status} and no pass; see {log_path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
