#!/usr/bin/env python3
# ===========================================================================
# spare_check.py   Spare groups of a routed level
# ===========================================================================
"""Usage: spare_check.py --lef LEF... --def DEF --chains TSV --settings TCL [--max-distance UM]
                      [--used ECO_REPORT]

Reads the level's final DEF, its scan chain list and its layout settings,
and checks each spare group: its cells, the tie net that holds every input
low, open gate outputs, the flop in a scan chain, the share of the level's
logic cells, and a group within reach of each register group that the
settings name. After a patch, the spares that the patch's report lists as
changed are in use: they keep their group but are not held to the tie net,
and they count for no register group's reach. Prints MISS lines and exits 1
on any.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "L", "H"}


def settings(path):
    """The spare settings, read by sourcing the settings file in tclsh."""
    script = (
        f"source {{{path}}}\n"
        "puts \"prefix $spare_prefix\"\n"
        "puts \"tie $spare_tie\"\n"
        "puts \"flop $spare_flop\"\n"
        "puts \"cells [join $spare_cells { }]\"\n"
        "puts \"complex [join $spare_complex { }]\"\n"
        "foreach {name patterns} $spare_near { puts \"near $name [join $patterns { }]\" }\n"
    )
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode:
        sys.exit(f"spare_check: settings {path} unreadable: {result.stderr.strip()}")
    values = {"near": {}}
    for line in result.stdout.splitlines():
        key, _, rest = line.partition(" ")
        if key == "near":
            name, *patterns = rest.split()
            values["near"][name] = patterns
        elif key in ("prefix", "tie", "flop"):
            values[key] = rest.strip()
        elif key in ("cells", "complex"):
            values[key] = rest.split()
        else:
            sys.exit(f"spare_check: unparsed settings line: {line}")
    for key in ("prefix", "tie", "flop", "cells", "complex"):
        if not values.get(key):
            sys.exit(f"spare_check: settings {path} give no spare_{key}")
    if not values["near"]:
        sys.exit(f"spare_check: settings {path} name no register group")
    return values


def read_def(path):
    """Components with master and place, and the pins of every net."""
    units = None
    components = {}
    nets = {}
    section = None
    current = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y))
                elif line.strip().startswith("- "):
                    sys.exit(f"spare_check: unparsed component line: {line.strip()}")
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                    collecting = True
                if current is not None and collecting:
                    text, plus, _ = stripped.partition("+")
                    for instance, pin in PIN.findall(text):
                        nets[current].append((instance.replace("\\", ""), pin))
                    if plus or text.rstrip().endswith(";"):
                        collecting = False
    if units is None or not components or not nets:
        sys.exit(f"spare_check: {path} lacks units, components or nets")
    return units, components, nets


def lef_inputs(paths):
    """Input pins of every cell in the LEF files."""
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                    inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not inputs:
        sys.exit(f"spare_check: no input pin in {' '.join(paths)}")
    return inputs


def used_spares(path, prefix):
    """Spare cells among the changed cells of a patch report."""
    used = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("cells changed")), None)
    if start is None:
        sys.exit(f"spare_check: {path} has no 'cells changed' section")
    count = int(lines[start].split()[2])
    changed = lines[start + 1:start + 1 + count]
    if len(changed) != count or not all(line.startswith("  ") for line in changed):
        sys.exit(f"spare_check: {path} lists fewer than {count} changed cells")
    for line in changed:
        name = line.split()[0]
        if name.startswith(prefix):
            used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--max-distance", type=float, default=20.0)
    parser.add_argument("--share", type=float, nargs=2, default=[0.8, 1.5], metavar=("MIN", "MAX"))
    parser.add_argument("--used")
    options = parser.parse_args()

    spare = settings(options.settings)
    inputs = lef_inputs(options.lef)
    units, components, nets = read_def(options.def_file)
    prefix = spare["prefix"]
    misses = []
    used = used_spares(options.used, prefix) if options.used else set()
    for name in sorted(used):
        if name not in components:
            misses.append(f"used spare {name} is not in {options.def_file}")
        else:
            print(f"Used spare        {name}")

    # Groups and their cells
    groups = defaultdict(list)
    for name, (master, x, y) in components.items():
        if name.startswith(prefix):
            match = re.match(re.escape(prefix) + r"(\d+)_", name)
            if not match:
                misses.append(f"cell {name} has the prefix but no group number")
                continue
            groups[match.group(1)].append(name)
    if not groups:
        sys.exit(f"spare_check: no cell with the prefix {prefix} in {options.def_file}")

    expected = Counter(spare["cells"] + [spare["tie"], spare["flop"]])
    for number, members in sorted(groups.items()):
        masters = Counter(components[name][0] for name in members)
        complex_cells = [master for master in masters if master in spare["complex"]]
        if len(complex_cells) != 1 or masters[complex_cells[0]] != 1:
            misses.append(f"group {number}: {len(complex_cells)} kinds of AOI/OAI cell, expected one cell")
        else:
            del masters[complex_cells[0]]
        if masters != expected:
            misses.append(f"group {number}: cells {dict(masters)}, expected {dict(expected)}")

    # Pins of every spare cell
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith(prefix):
                pin_net[(instance, pin)] = net

    chained = set()
    with open(options.chains) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header:
            sys.exit(f"spare_check: {options.chains} has no instance column")
        column = header.index("instance")
        for line in handle:
            chained.add(line.rstrip("\n").split("\t")[column].replace("\\", ""))

    for number, members in sorted(groups.items()):
        tie = next((name for name in members if components[name][0] == spare["tie"]), None)
        flop = next((name for name in members if components[name][0] == spare["flop"]), None)
        if tie is None or flop is None:
            continue
        low = pin_net.get((tie, "L"))
        if low is None:
            misses.append(f"group {number}: tie {tie} drives no net")
            continue
        tied = set(nets[low])
        strangers = [f"{instance}/{pin}" for instance, pin in tied
                     if instance not in members or (instance, pin) == (flop, "QN")]
        if strangers:
            misses.append(f"group {number}: tie net {low} also reaches {', '.join(sorted(strangers)[:3])}")
        for name in members:
            if name in (tie, flop) or name in used:
                continue
            master = components[name][0]
            if master not in inputs:
                misses.append(f"group {number}: cell {master} of {name} is in no LEF given")
            for pin in sorted(inputs.get(master, ())):
                if (name, pin) not in pin_net:
                    misses.append(f"group {number}: input {name}/{pin} is open")
            for (instance, pin), net in pin_net.items():
                if instance != name:
                    continue
                if pin in OUTPUTS:
                    misses.append(f"group {number}: output {name}/{pin} drives {net}")
                elif net != low:
                    misses.append(f"group {number}: input {name}/{pin} on {net}, not on the tie net")
        if flop not in used and (flop, "D") not in tied:
            misses.append(f"group {number}: flop {flop} D is not on the tie net")
        for pin in ("CLK", "SE", "SI", "QN"):
            if (flop, pin) not in pin_net:
                misses.append(f"group {number}: flop {flop} {pin} is open")
        if flop not in chained:
            misses.append(f"group {number}: flop {flop} is in no scan chain")

    # Share of the level's logic cells
    logic = [name for name, (master, _, _) in components.items()
             if "_ASAP7_75t_" in master and not re.match(r"(FILLER|DECAP|TAPCELL)", master)]
    spare_cells = sum(len(members) for members in groups.values())
    share = 100.0 * spare_cells / len(logic)
    print(f"Spare groups      {len(groups)}, {spare_cells} cells of {len(logic)} logic cells ({share:.2f}%)")
    if not options.share[0] <= share <= options.share[1]:
        misses.append(f"spare share {share:.2f}% outside {options.share[0]:g} to {options.share[1]:g}%")

    # Reach of each register group
    spare_places = [(components[name][1], components[name][2]) for members in groups.values() for name in members
                    if name not in used]
    print(f"{'register group':18s} {'registers':>9s} {'nearest spare um':>17s}")
    for group, patterns in spare["near"].items():
        registers = [(x, y) for name, (master, x, y) in components.items()
                     if re.search(r"DF", master) and any(fnmatch_simple(pattern, name) for pattern in patterns)]
        if not registers:
            misses.append(f"register group {group}: no register matches {' '.join(patterns)}")
            continue
        nearest = min(math.hypot(rx - sx, ry - sy) for rx, ry in registers for sx, sy in spare_places) / units
        print(f"{group:18s} {len(registers):9d} {nearest:17.2f}")
        print(f"FIGURE spare_reach_{group}_um {nearest:.2f}")
        if nearest > options.max_distance:
            misses.append(f"register group {group}: nearest spare {nearest:.2f} um away, more than {options.max_distance:g}")

    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells_pct {share:.2f}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print("SPARES FAIL")
        return 1
    print("SPARES PASS")
    return 0


def fnmatch_simple(pattern, name):
    """Glob match with * alone, as the layout scripts' string match uses it."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


if __name__ == "__main__":
    sys.exit(main())
