#!/usr/bin/env python3
# ===========================================================================
# view_compare.py   Timing views of a patched block against a release
# ===========================================================================
"""Usage: view_compare.py [--tolerance-ps PS] BEFORE_DIR AFTER_DIR VIEW...

Reads each Liberty view (for example ppe_tile_ss.lib) from both folders and
compares every pin's capacitances and every timing arc's tables, value by
value. Prints the largest change of each view and the arc that holds it.
Exits 1 when a pin or arc is in one view only, when a table changes shape,
or when a value moves by more than the tolerance (ps, or fF for
capacitances), and 2 on a file that cannot be read."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;')
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond")


def read_view(path):
    """Values of a view by key: (pin, attribute) and (pin, arc, table)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        print(f"view_compare: {error}", file=sys.stderr)
        sys.exit(2)
    text = re.sub(r"\\\n", " ", text)
    values = {}
    stack = []
    pin = None
    arc = None
    arcs = Counter()
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("/*", "*")):
            continue
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind in ("pin", "bus"):
                pin = name
            elif kind == "timing":
                arc = {}
            elif arc is not None and kind not in ("timing",):
                table = kind
            continue
        if stripped == "}":
            if not stack:
                print(f"view_compare: {path} line {number}: unbalanced brace", file=sys.stderr)
                sys.exit(2)
            kind = stack.pop()
            if kind == "timing":
                arc = None
            elif kind in ("pin", "bus"):
                pin = None
            elif table == kind:
                table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            name, value = attribute.groups()
            if arc is not None and table is None and name in ARC_KEYS:
                arc[name] = value.strip()
                if name == "related_pin":
                    arc["_index"] = None
            elif pin is not None and arc is None and name in CAPACITANCES:
                values[(pin, name)] = [float(value)]
            continue
        complex_attribute = COMPLEX.match(line)
        if complex_attribute and complex_attribute.group(1) == "values" and arc is not None and table:
            if arc.get("_index") is None:
                signature = (pin,) + tuple(arc.get(key, "") for key in ARC_KEYS)
                arcs[signature] += 1
                arc["_index"] = arcs[signature]
            signature = (pin,) + tuple(arc.get(key, "") for key in ARC_KEYS) + (arc["_index"], table)
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", complex_attribute.group(2))
            values[signature] = [float(item) for item in numbers]
    if stack:
        print(f"view_compare: {path}: {len(stack)} groups left open", file=sys.stderr)
        sys.exit(2)
    if not values:
        print(f"view_compare: {path} holds no pin or arc", file=sys.stderr)
        sys.exit(2)
    return values


def describe(key):
    return " ".join(str(part) for part in key if part not in ("", None))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    faults = []
    print(f"{'view':24s} {'values':>8s} {'changed':>8s} {'largest':>9s}  arc")
    for view in options.views:
        before = read_view(Path(options.before) / view)
        after = read_view(Path(options.after) / view)
        for key in sorted(set(before) - set(after), key=str)[:5]:
            faults.append(f"{view}: {describe(key)} only in {options.before}")
        for key in sorted(set(after) - set(before), key=str)[:5]:
            faults.append(f"{view}: {describe(key)} only in {options.after}")
        compared = changed = 0
        largest = (0.0, None)
        for key in sorted(set(before) & set(after), key=str):
            old, new = before[key], after[key]
            if len(old) != len(new):
                faults.append(f"{view}: {describe(key)} has {len(new)} values, {len(old)} before")
                continue
            for first, second in zip(old, new):
                compared += 1
                delta = second - first
                if delta:
                    changed += 1
                if abs(delta) > abs(largest[0]):
                    largest = (delta, key)
        arc = describe(largest[1]) if largest[1] else "-"
        print(f"{view:24s} {compared:8d} {changed:8d} {largest[0]:+9.2f}  {arc}")
        print(f"FIGURE view_change_{Path(view).stem} {abs(largest[0]):.2f}")
        if abs(largest[0]) > options.tolerance_ps:
            faults.append(f"{view}: {arc} moves by {largest[0]:+.2f}, more than {options.tolerance_ps:g}")
    for fault in faults:
        print(f"MISS {fault}")
    print("VIEWS " + ("FAIL" if faults else "PASS") + f" (tolerance {options.tolerance_ps:g} ps)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
