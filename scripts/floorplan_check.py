#!/usr/bin/env python3
# ===========================================================================
# floorplan_check.py   Placed level against its floorplan and scan targets
# ===========================================================================
"""Usage: floorplan_check.py [--global] LEVEL DEF SETTINGS LIMITS LEF...

LEVEL is ppe_tile or ppe_top. With --global the cells are not yet legal,
so only the rows are held to the keep-outs. Exits 1 and lists each miss."""

import re
import sys
import tomllib
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def tcl_words(text):
    """Split a Tcl list, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    for line in open(path):
        line = line.split(";#")[0].strip()
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(tcl_words(match.group(2)))
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    masters, name, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not pin:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "place": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["place"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = ORIENT[words[index + 5]]
            elif word == "HALO":
                component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        design["components"][words[1]] = component
    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": words[words.index("NET") + 1].replace("\\", ""), "use": "SIGNAL", "layer": None, "place": None}
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for key in ("PLACED", "FIXED"):
            if key in words:
                index = words.index(key)
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = pin
    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        design["nets"][words[1].replace("\\", "")] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, text):
        if not condition:
            self.misses.append(text)
        return condition


def box_of(component, masters, units):
    """Outline of a placed component in DEF units."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(check, design, masters, settings):
    units = design["units"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]))
    core = core[:3] + (core[3] + round(0.27 * units),)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area, blocked = 0.0, 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            halo = component["halo"] or (0, 0, 0, 0)
            box = box_of(component, masters, units)
            box = (max(box[0] - halo[0], core[0]), max(box[1] - halo[1], core[1]),
                   min(box[2] + halo[2], core[2]), min(box[3] + halo[3], core[3]))
            blocked += (box[2] - box[0]) * (box[3] - box[1]) / units ** 2
        elif not master["class"].startswith("CORE SPACER"):
            cell_area += width * height
    utilization = cell_area / (core_area - blocked)
    print(f"utilization        {utilization:.3f}")
    if "utilization" in settings:
        target, growth = float(settings["utilization"]), float(settings["utilization_growth"])
        check.expect(target - 0.01 <= utilization <= target + growth,
                     f"utilization {utilization:.3f} outside {target:.2f} to {target + growth:.2f}")


def check_macros(check, design, masters, settings, level, legal):
    units = design["units"]
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    kind = "bank" if level == "ppe_tile" else "tile"
    halo_x, halo_y = float(settings[f"{kind}_halo_x"]), float(settings[f"{kind}_halo_y"])
    boxes = {}
    for name, component in macros.items():
        check.expect(component["place"] is not None, f"macro {name} is not placed")
        wanted = (round(halo_x * units), round(halo_y * units), round(halo_x * units), round(halo_y * units))
        check.expect(component["halo"] == wanted, f"macro {name} has halo {component['halo']}, not {wanted}")
        boxes[name] = box_of(component, masters, units)
    keepouts = {}
    for macro, outline in boxes.items():
        halo = macros[macro]["halo"] or (0, 0, 0, 0)
        keepouts[macro] = (outline[0] - halo[0], outline[1] - halo[1], outline[2] + halo[2], outline[3] + halo[3])
    height = round(0.27 * units)
    for row in design["rows"]:
        box = (row[0], row[1], row[2], row[1] + height)
        for macro, keepout in keepouts.items():
            check.expect(not overlap(box, keepout), f"row at y {row[1] / units:.3f} runs into the keep-out of {macro}")
    for name, component in design["components"].items():
        if not legal or name in macros or component["place"] is None:
            continue
        box = box_of(component, masters, units)
        for macro, keepout in keepouts.items():
            check.expect(not overlap(box, keepout), f"cell {name} lies in the keep-out of {macro}")

    by_x = sorted(boxes, key=lambda name: boxes[name][0])
    if level == "ppe_tile":
        check.expect(len(by_x) == 8, f"{len(by_x)} banks, not 8")
        check.expect(len({boxes[name][1] for name in by_x}) == 1, "banks are not in one row")
        top = max(row[1] for row in design["rows"]) + round(0.27 * units)
        check.expect(all(abs(top - boxes[name][3]) <= units for name in by_x), "bank row is not along the north edge")
        for index, name in enumerate(by_x):
            wanted = "MY" if index % 2 == 0 else "R0"
            check.expect(macros[name]["orient"] == wanted, f"bank {name} is {macros[name]['orient']}, not {wanted}")
        for left, right in zip(by_x[0::2], by_x[1::2]):
            channel = (boxes[right][0] - boxes[left][2]) / units
            check.expect(8.0 <= channel <= 10.0, f"channel between {left} and {right} is {channel:.2f} um")
    else:
        middle = (design["die"][1] + design["die"][3]) / 2
        north = [name for name in by_x if boxes[name][1] > middle]
        south = [name for name in by_x if boxes[name][1] < middle]
        check.expect(len(north) == 4 and len(south) == 4, "tiles are not in two rows of four")
        for row, wanted in ((north, "R0"), (south, "MX")):
            for name in row:
                check.expect(macros[name]["orient"] == wanted, f"tile {name} is {macros[name]['orient']}, not {wanted}")
            for left, right in zip(row, row[1:]):
                channel = (boxes[right][0] - boxes[left][2]) / units
                check.expect(channel <= 12.0, f"channel between {left} and {right} is {channel:.2f} um")
        width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
        check.expect(abs(width / height - 2.0) < 0.01, f"die is {width / height:.3f} to 1, not 2 to 1")


def side_of(place, die):
    x, y = place
    sides = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(sides, key=sides.get)


def check_pins(check, design, settings, limits):
    if "pin_sides" in settings:
        words = tcl_words(settings["pin_sides"])
        sides = dict(zip(words[0::2], words[1::2]))
    else:
        sides = {settings["pin_edge"]: "*"}
    top_layer = limits["routing"]["top_layer"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == settings.get("supply_pin_layer", pin["layer"]),
                         f"supply pin {name} on {pin['layer']}")
            continue
        if not check.expect(pin["place"] is not None, f"pin {name} is not placed"):
            continue
        side = side_of(pin["place"], design["die"])
        wanted = [edge for edge, patterns in sides.items()
                  if any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
                         for pattern in tcl_words(patterns))]
        check.expect(side in wanted, f"pin {name} is on the {side} edge, not {' or '.join(wanted) or 'any'}")
        check.expect(LAYERS.index(pin["layer"]) <= LAYERS.index(top_layer), f"pin {name} on {pin['layer']}")


def check_layers(check, design, settings, limits):
    top_layer, supply_layer = limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"]
    check.expect(design["special_layers"], "no supply grid")
    signal_top = settings["signal_layers"].split("-")[1]
    check.expect(signal_top == top_layer, f"signal layers end at {signal_top}, not {top_layer}")
    for layer in design["special_layers"]:
        check.expect(LAYERS.index(layer) <= LAYERS.index(supply_layer), f"supply wires on {layer}")


def check_chains(check, design, masters, settings):
    """Trace each chain from scan_in through SI and QN to scan_out."""
    pin_of_net = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_of_net[net].append((component, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def clock_root(component):
        """The clock port behind a register, through buffers, inverters and gates."""
        for _ in range(64):
            master = masters[design["components"][component]["master"]]
            clock = "CLK" if "CLK" in master["pins"] else "A"
            net = net_of.get((component, clock))
            drivers = [(name, pin) for name, pin in pin_of_net.get(net, ())
                       if name == "PIN" or masters[design["components"][name]["master"]]["pins"].get(pin) == "OUTPUT"]
            if not drivers:
                return None
            component, pin = drivers[0]
            if component == "PIN":
                return pin
        return None

    def next_hop(net, index):
        """The next scan input or the chain's scan_out, through buffers and inverters."""
        frontier, seen = [net], {net}
        for _ in range(8):
            following = []
            for current in frontier:
                for name, pin in pin_of_net.get(current, ()):
                    if name == "PIN":
                        if pin == f"scan_out[{index}]":
                            return "end", None
                    elif pin == "SI":
                        return "flop", name
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][name]["master"]):
                        following.append(net_of.get((name, "Y")))
            frontier = [net for net in following if net and net not in seen]
            seen.update(frontier)
        return None, None

    words = tcl_words(settings["scan_chains"])
    chains = dict(zip(words[0::2], words[1::2]))
    on_chain = set()
    lengths = defaultdict(list)
    for clock, indices in chains.items():
        for index in tcl_words(indices):
            kind, flop, flops = "start", None, []
            net = port_net.get(f"scan_in[{index}]")
            while net is not None:
                kind, flop = next_hop(net, index)
                if kind != "flop" or flop in on_chain:
                    break
                flops.append(flop)
                on_chain.add(flop)
                net = net_of.get((flop, "QN"))
            check.expect(kind == "end" and flops, f"chain {index} does not run from scan_in to scan_out")
            roots = {clock_root(flop) for flop in flops}
            check.expect(roots == {clock}, f"chain {index} has clocks {sorted(map(str, roots))}, not {clock}")
            lengths[clock].append(len(flops))
            print(f"chain {index:<2}           {clock:<9} {len(flops):6d} flops")
    for clock, counts in lengths.items():
        check.expect(max(counts) - min(counts) <= 1, f"{clock} chains are not balanced: {counts}")
    loose = [name for name, component in design["components"].items()
             if component["master"].startswith("SDF") and name not in on_chain]
    check.expect(not loose, f"{len(loose)} scan flops on no chain, such as {loose[:3]}")


def main():
    arguments = sys.argv[1:]
    legal = "--global" not in arguments
    arguments = [word for word in arguments if word != "--global"]
    if len(arguments) < 5:
        sys.exit(__doc__)
    level, def_path, settings_path, limits_path, *lefs = arguments
    masters, design = read_lefs(lefs), read_def(def_path)
    settings = read_settings(settings_path)
    limits = tomllib.load(open(limits_path, "rb"))
    check = Check()
    check_utilization(check, design, masters, settings)
    check_macros(check, design, masters, settings, level, legal)
    check_pins(check, design, settings, limits)
    check_layers(check, design, settings, limits)
    check_chains(check, design, masters, settings)
    for miss in check.misses:
        print(f"MISS: {miss}")
    print(f"{level}: {'FAIL' if check.misses else 'PASS'}, {len(check.misses)} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
