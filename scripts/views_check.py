#!/usr/bin/env python3
# ===========================================================================
# views_check.py   Hand-off views of one level against each other
# ===========================================================================
"""Usage: views_check.py FOLDER LEVEL

Exits 1 and lists each fault; a file that is missing or cannot be read is
a fault too."""

import hashlib
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]
MODE_ENDS = {"func": "", "shift": "_shift"}
AREA_TOLERANCE = 0.01
MANIFEST = "manifest.tsv"
MANIFEST_COLUMNS = ["file", "bytes", "sha256", "mode", "corner", "source"]


class ViewError(Exception):
    pass


# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


class Ports:
    """Direction and bit indices of each port, by base name."""

    def __init__(self, source):
        self.source = source
        self.direction = {}
        self.bits = {}

    def add(self, name, direction, index=None):
        base, bit = split_bit(name) if index is None else (name, index)
        if base in self.direction and self.direction[base] != direction:
            raise ViewError(f"{self.source}: {base} is both {self.direction[base]} and {direction}")
        self.direction[base] = direction
        bits = self.bits.setdefault(base, set())
        if bit is not None:
            bits.add(bit)


def width_text(bits):
    if not bits:
        return "one bit"
    if bits == set(range(min(bits), max(bits) + 1)):
        return f"[{max(bits)}:{min(bits)}]"
    return f"{len(bits)} bits in [{max(bits)}:{min(bits)}] with gaps"


def compare_ports(reference, other, faults, label):
    """Every port of the reference in the other, alike, and nothing more."""
    for name in sorted(reference.direction):
        if name not in other.direction:
            faults.append(f"{label}: pin {name} of the LEF is missing")
            continue
        if other.direction[name] != reference.direction[name]:
            faults.append(f"{label}: pin {name} is {other.direction[name]}, "
                          f"{reference.direction[name]} in the LEF")
        if other.bits[name] != reference.bits[name]:
            faults.append(f"{label}: pin {name} is {width_text(other.bits[name])}, "
                          f"{width_text(reference.bits[name])} in the LEF")
    for name in sorted(set(other.direction) - set(reference.direction)):
        faults.append(f"{label}: pin {name} is not in the LEF")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "inout"}


def read_lef(path, level):
    """Outline in um2, signal ports and supply ports of the level's macro."""
    signals, supplies = Ports(path), Ports(path)
    macro, size, pin, direction, use = None, None, None, None, "SIGNAL"
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ViewError(f"{path}: more than one MACRO")
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise ViewError(f"{path}: unreadable SIZE line: {line.strip()}")
            size = float(words[1]) * float(words[3])
        elif words[0] == "PIN":
            pin, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and pin is not None:
            if words[1] not in LEF_DIRECTIONS:
                raise ViewError(f"{path}: pin {pin} has direction {words[1]}")
            direction = LEF_DIRECTIONS[words[1]]
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            if direction is None:
                raise ViewError(f"{path}: pin {pin} has no direction")
            (supplies if use in ("POWER", "GROUND") else signals).add(pin, direction)
            pin = None
    if macro != level:
        raise ViewError(f"{path}: macro {macro}, not {level}")
    if size is None or not signals.direction or not supplies.direction:
        raise ViewError(f"{path}: no SIZE, signal pins or supply pins")
    return size, signals, supplies


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens, position = [], 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token.strip('"') if token.startswith('"') else token)
    return tokens


def read_liberty_text(text, path):
    """The library group, with nested groups and simple attributes."""
    tokens = liberty_tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
        else:
            raise ViewError(f"{path}: unexpected '{token}' in {stack[-1].kind}")
    if len(stack) != 1:
        raise ViewError(f"{path}: file ends inside {stack[-1].kind}")
    libraries = root.named("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def read_liberty(path, level):
    """Area, signal ports and supply pins of the level's cell."""
    library = read_liberty_text(open(path).read(), path)
    cells = [cell for cell in library.named("cell") if cell.arguments == [level]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no single cell {level}")
    cell = cells[0]
    if "area" not in cell.attributes:
        raise ViewError(f"{path}: cell {level} has no area")
    types = {group.arguments[0]: group for group in library.named("type")}
    signals, supplies = Ports(path), Ports(path)
    for pin in cell.named("pin"):
        signals.add(pin.arguments[0], pin.attributes.get("direction"))
    for bus in cell.named("bus"):
        name = bus.arguments[0]
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ViewError(f"{path}: bus {name} has no type")
        low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
        members = set()
        for pin in bus.named("pin"):
            base, bit = split_bit(pin.arguments[0])
            if base != name or bit is None:
                raise ViewError(f"{path}: pin {pin.arguments[0]} in bus {name}")
            members.add(bit)
            signals.add(name, pin.attributes.get("direction", bus.attributes.get("direction")), bit)
        if members != set(range(low, high + 1)):
            raise ViewError(f"{path}: bus {name} has pins {width_text(members)}, "
                            f"its type [{high}:{low}]")
    for pin in cell.named("pg_pin"):
        supplies.add(pin.arguments[0], "inout")
    return float(cell.attributes["area"]), signals, supplies


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path, level):
    """Ports of the level's module."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(level) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {level}")
    ports = Ports(path)
    body = match.group(1)
    for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
        direction, rest = declaration.groups()
        rest = re.sub(r"\b(wire|logic|reg|signed)\b", "", rest)
        bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        names = rest[bus.end():] if bus else rest
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ViewError(f"{path}: unreadable port declaration: {declaration.group(0).strip()}")
            if bus:
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                for bit in range(low, high + 1):
                    ports.add(name, direction, bit)
            else:
                ports.add(name, direction)
    if not ports.direction:
        raise ViewError(f"{path}: module {level} has no ports")
    return ports


# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

def liberty_views(level):
    """File name, mode and corner of each Liberty view of the level."""
    return [(f"{level}{MODE_ENDS[mode]}_{corner}.lib", mode, corner) for mode in MODE_ENDS for corner in CORNERS]


def check_manifest(folder, views, faults):
    path = os.path.join(folder, MANIFEST)
    rows, header, commit = {}, None, None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("# commit"):
            commit = line.split()[2] if len(line.split()) > 2 else ""
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != MANIFEST_COLUMNS:
                raise ViewError(f"{path}: columns {header}, not {MANIFEST_COLUMNS}")
            continue
        if len(fields) != len(header):
            raise ViewError(f"{path}: unreadable row: {line}")
        if fields[0] in rows:
            faults.append(f"{MANIFEST}: {fields[0]} listed twice")
        rows[fields[0]] = dict(zip(header, fields))
    if commit is None or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit):
        faults.append(f"{MANIFEST}: no commit line with a full hash")

    # Liberty rows by mode and corner
    for name, mode, corner in views:
        if name not in rows:
            faults.append(f"{MANIFEST}: no row for {name}")
        elif (rows[name]["mode"], rows[name]["corner"]) != (mode, corner):
            faults.append(f"{MANIFEST}: {name} is listed as {rows[name]['mode']} {rows[name]['corner']}, "
                          f"not {mode} {corner}")
    names = {name for name, _, _ in views}
    for name in sorted(rows):
        if name.endswith(".lib") and name not in names:
            faults.append(f"{name}: not the Liberty view of a mode and corner")

    # Files against their rows
    present = {name for name in os.listdir(folder) if name != MANIFEST}
    for name in sorted(present - set(rows)):
        faults.append(f"{name}: not in the manifest")
    for name in sorted(set(rows) - present):
        faults.append(f"{name}: in the manifest but missing")
    for name in sorted(present & set(rows)):
        file_path = os.path.join(folder, name)
        if not os.path.isfile(file_path):
            faults.append(f"{name}: not a file")
            continue
        digest = hashlib.sha256()
        with open(file_path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if str(os.path.getsize(file_path)) != rows[name]["bytes"]:
            faults.append(f"{name}: {os.path.getsize(file_path)} bytes, {rows[name]['bytes']} in the manifest")
        if digest.hexdigest() != rows[name]["sha256"]:
            faults.append(f"{name}: sha256 differs from the manifest")
    return len(rows)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check(folder, level):
    faults = []

    def view(suffix):
        return os.path.join(folder, level + suffix)

    outline, signals, supplies = read_lef(view(".lef"), level)

    views = liberty_views(level)
    for label, _, _ in views:
        path = os.path.join(folder, label)
        if not os.path.isfile(path):
            faults.append(f"{label}: missing")
            continue
        area, lib_signals, lib_supplies = read_liberty(path, level)
        compare_ports(signals, lib_signals, faults, label)
        compare_ports(supplies, lib_supplies, faults, label + " supply")
        if abs(area - outline) > AREA_TOLERANCE * outline:
            faults.append(f"{label}: area {area:.3f} um2 is {100 * abs(area - outline) / outline:.1f}% "
                          f"off the outline's {outline:.3f} um2")

    compare_ports(signals, read_netlist(view(".v"), level), faults, f"{level}.v")
    everything = Ports("LEF")
    for ports in (signals, supplies):
        for name in ports.direction:
            for bit in ports.bits[name] or [None]:
                everything.add(name, ports.direction[name], bit)
    compare_ports(everything, read_netlist(view(".pg.v"), level), faults, f"{level}.pg.v")

    with open(view(".spef")) as stream:
        head = stream.read(4096)
    if not re.search(r'^\*DESIGN\s+"?' + re.escape(level) + r'"?\s*$', head, re.M):
        faults.append(f"{level}.spef: not the parasitics of {level}")

    files = check_manifest(folder, views, faults)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{level}: {len(signals.direction)} signal pins ({sum(max(len(bits), 1) for bits in signals.bits.values())} bits), "
          f"{len(supplies.direction)} supply pins, outline {outline:.3f} um2, {len(views)} Liberty views, "
          f"{files} files in the manifest, {len(faults)} faults")
    return 1 if faults else 0


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    folder, level = sys.argv[1:]
    try:
        return check(folder, level)
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
