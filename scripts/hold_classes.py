#!/usr/bin/env python3
# ===========================================================================
# hold_classes.py   Worst hold paths sorted into classes
# ===========================================================================
"""Usage: hold_classes.py [--count N] [--limit-ps P] LABEL=REPORT[@ns]...

Reads full min-path reports of OpenSTA (report_checks -path_delay min
-format full) and prints the N worst paths of each report with their class.
Exits 1 when a report cannot be read or holds no path, and when a slack is
below P ps, if given. A report whose times are in ns carries @ns."""

import argparse
import re
import sys

START = re.compile(r"^Startpoint: (\S+)[ \t]*(?:\n\s*)?(?:\((.*)\))?", re.M)
END = re.compile(r"^Endpoint: (\S+)[ \t]*(?:\n\s*)?(?:\((.*)\))?", re.M)
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", re.M)
PIN = re.compile(r"[\^v] (\S+) \((\S+)\)\s*$")
TILE = re.compile(r"^(u_tile_\d+)/")


def tile_of(name):
    match = TILE.match(name)
    return match.group(1) if match else "top"


def classify(path):
    start, start_kind = path["start"]
    end, end_kind = path["end"]
    lines = path["lines"]
    cells = [cell for _, cell in lines]
    pins = [pin for pin, _ in lines]
    clock_pins = " ".join(pins)
    end_pin = path["end_pin"]
    if "port" in start_kind or "port" in end_kind:
        kind = "port path"
    elif any(cell.startswith("fakeram") for cell in cells):
        kind = "bank interface"
    elif end_pin.endswith("/SI"):
        kind = "scan hop"
        if tile_of(start) != tile_of(end):
            kind += ", tile to tile" if "top" not in (tile_of(start), tile_of(end)) else ", tile to top"
    elif "reset" in start or "reset" in end:
        kind = "reset synchronizer"
    else:
        kind = "register to register"
    if "west_clock_tap" in clock_pins:
        kind += ", west branch"
    elif "stage_clock_tap" in clock_pins or "_tap/" in clock_pins:
        kind += ", stage tap"
    return kind


def read_paths(text):
    paths = []
    blocks = re.split(r"(?=^Startpoint: )", text, flags=re.M)
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        start = START.search(block)
        end = END.search(block)
        slack = SLACK.search(block)
        if not (start and end and slack):
            raise ValueError(f"unreadable path: {block[:200]!r}")
        lines = []
        end_pin = ""
        for line in block.splitlines():
            match = PIN.search(line)
            if match:
                lines.append((match.group(1), match.group(2)))
            if "data arrival time" in line and lines and not end_pin:
                end_pin = lines[-1][0]
        paths.append({"start": (start.group(1), start.group(2) or ""),
                      "end": (end.group(1), end.group(2) or ""),
                      "slack": float(slack.group(1)), "lines": lines, "end_pin": end_pin})
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit-ps", type=float)
    parser.add_argument("reports", nargs="+")
    options = parser.parse_args()

    failed = 0
    for entry in options.reports:
        label, _, report = entry.partition("=")
        scale = 1.0
        if report.endswith("@ns"):
            report, scale = report[:-3], 1000.0
        try:
            with open(report) as handle:
                paths = read_paths(handle.read())
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: {error}")
            failed = 1
            continue
        if not paths:
            print(f"FAIL {label}: no path in {report}")
            failed = 1
            continue
        paths.sort(key=lambda path: path["slack"])
        counts = {}
        print(f"{label}  ({report})")
        print(f"{'rank':>4} {'slack ps':>9}  {'class':<36} start -> end")
        for rank, path in enumerate(paths[:options.count], 1):
            kind = classify(path)
            counts[kind] = counts.get(kind, 0) + 1
            print(f"{rank:4d} {path['slack'] * scale:9.1f}  {kind:<36} {path['start'][0]} -> {path['end_pin'] or path['end'][0]}")
        print("classes: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items(), key=lambda item: -item[1])))
        worst = paths[0]["slack"] * scale
        print(f"FIGURE worst_hold_ps {label} {worst:.1f}")
        if options.limit_ps is not None and worst < options.limit_ps:
            print(f"MISS {label}: worst hold {worst:.1f} ps below {options.limit_ps} ps")
            failed = 1
        print()
    return failed


if __name__ == "__main__":
    sys.exit(main())
