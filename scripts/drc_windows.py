# ===========================================================================
# drc_windows.py   Windows of the die that drc runs covered
# ===========================================================================
#
# Each drc run leaves drc/window<N>.gds for every window it drew, holding
# the shapes that touch the window grown by 0.6 um and the nearest tap.
# A file's window is the grid square that touches the most of its shapes.
# Only outlines are read; no rule of the deck is checked. With --patched,
# the windows of an ECO are those that its rerouted nets pass through in
# the patched DEF, and those that hold a cell that it added, moved, resized
# or removed, old and new place, or a fill cell that it removed or placed.
# Each must be in some run.
#
#   python3 scripts/drc_windows.py build/ppe_tile/ppe_tile.gds RUN [RUN ...]
#   python3 scripts/drc_windows.py GDS RUN ... --patched DEF ECO_REPORT

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6
SLACK_UM = 1e-6


class Missing(Exception):
    pass


def grid(gds):
    """Column and line edges (um) of the die's windows."""
    layout = db.Layout()
    layout.read(str(gds))
    top = Path(gds).stem
    if not layout.has_cell(top) or layout.cell(top).bbox().empty():
        raise Missing(f"{gds} has no cell {top} with shapes")
    box = layout.cell(top).dbbox()
    columns, lines = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
    return np.linspace(box.left, box.right, columns + 1), np.linspace(box.bottom, box.top, lines + 1)


def outlines(path):
    """Every shape's bounding box in the window file, um: x0, y0, x1, y1."""
    layout = db.Layout()
    layout.read(str(path))
    cells = layout.top_cells()
    if len(cells) != 1:
        raise Missing(f"{path} has {len(cells)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        found = cells[0].begin_shapes_rec(index)
        while not found.at_end():
            box = found.shape().dbbox().transformed(found.dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            found.next()
    if not boxes:
        raise Missing(f"{path} holds no shape")
    return np.array(boxes)


def window_of(path, xs, ys):
    """(column, line) of the window that the file was cut for, and how many of its shapes miss that window."""
    boxes = outlines(path)
    low_x, high_x = xs[:-1] - MARGIN_UM - SLACK_UM, xs[1:] + MARGIN_UM + SLACK_UM
    low_y, high_y = ys[:-1] - MARGIN_UM - SLACK_UM, ys[1:] + MARGIN_UM + SLACK_UM
    # A box touches the grown windows of a run of columns and a run of lines; count it on that rectangle.
    c0 = np.searchsorted(high_x, boxes[:, 0], side="left")
    c1 = np.searchsorted(low_x, boxes[:, 2], side="right") - 1
    r0 = np.searchsorted(high_y, boxes[:, 1], side="left")
    r1 = np.searchsorted(low_y, boxes[:, 3], side="right") - 1
    inside = (c0 <= c1) & (r0 <= r1)
    steps = np.zeros((len(xs) + 1, len(ys) + 1), np.int64)
    for dc, dr, sign in ((c0, r0, 1), (c1 + 1, r0, -1), (c0, r1 + 1, -1), (c1 + 1, r1 + 1, 1)):
        np.add.at(steps, (dc[inside], dr[inside]), sign)
    counts = steps.cumsum(0).cumsum(1)[:len(xs) - 1, :len(ys) - 1]
    best = counts.max()
    places = np.argwhere(counts == best)
    if len(places) != 1:
        squares = ", ".join(f"({i}, {j})" for i, j in places[:4])
        raise Missing(f"{path}: {len(places)} windows touch all {best} shapes that any touches ({squares}); the window is not known")
    i, j = places[0]
    return (int(i), int(j)), len(boxes) - int(best)


def run_windows(folder, xs, ys):
    """The windows of one run, in the order of its files."""
    folder = Path(folder)
    drc = folder if folder.name == "drc" else folder / "drc"
    files = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not files:
        raise Missing(f"{drc} holds no window*.gds")
    numbers = [int(re.sub(r"\D", "", path.stem)) for path in files]
    if numbers != list(range(len(files))):
        raise Missing(f"{drc}: the window files are not numbered 0 to {len(files) - 1}")
    if not (drc / "deck.drc").is_file():
        raise Missing(f"{drc} holds no deck.drc")
    if not list(drc.glob("window*.log.cmd")):
        raise Missing(f"{drc}: the deck has not started on any window, so the cutting may not have ended")
    report = drc.parent / "report.json"
    total = (len(xs) - 1) * (len(ys) - 1)
    if report.is_file():
        notes = json.loads(report.read_text())["checks"]["drc"]["notes"]
        said = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        said = [tuple(map(int, match.groups())) for match in said if match]
        if said != [(len(files), total)]:
            raise Missing(f"{report} says {said or 'nothing'} of the windows; the folder has {len(files)} of {total}")
    windows, missed = [], 0
    for path in files:
        square, misses = window_of(path, xs, ys)
        windows.append(square)
        missed = max(missed, misses)
    if len(set(windows)) != len(windows):
        raise Missing(f"{drc}: two window files name the same window")
    return windows, missed, report.is_file()


def rerouted_nets(report):
    """Names of the nets that an ECO report lists as rerouted."""
    lines = Path(report).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("nets rerouted")), None)
    if start is None:
        raise Missing(f"{report} has no 'nets rerouted' section")
    count = int(lines[start].split()[2])
    names = [line.split()[0] for line in lines[start + 1:start + 1 + count] if line.startswith("  ")]
    if len(names) != count:
        raise Missing(f"{report} lists {len(names)} of {count} rerouted nets")
    return set(names)


BOX = r"(-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)"
CHANGED = re.compile(r"^  (\S+)\s+(added|moved|resized|removed|rewired)\s+(\S+)\s+at " + BOX
                     + r"(?:\s+from(?: (\S+))? " + BOX + r")?$")
FILL = re.compile(r"^  (\S+)\s+(\S+)\s+at " + BOX + r"$")


def section(lines, title, pattern, report):
    """The matched lines of a counted section of an ECO report."""
    start = next((index for index, line in enumerate(lines) if re.match(title + r"\s+\d+$", line)), None)
    if start is None:
        raise Missing(f"{report} has no '{title}' section")
    count = int(lines[start].split()[-1])
    found = []
    for line in lines[start + 1:start + 1 + count]:
        match = pattern.match(line)
        if not match:
            raise Missing(f"{report}: unparsed line under '{title}': {line.strip()}")
        found.append(match)
    if len(found) != count:
        raise Missing(f"{report} lists {len(found)} of {count} under '{title}'")
    return found


def changed_places(report):
    """(what, name, box in um) of every cell that an ECO report lists as added, moved, resized or removed,
    old places included, and of every fill cell removed or placed."""
    lines = Path(report).read_text().splitlines()
    places = []
    for match in section(lines, "cells changed", CHANGED, report):
        name, change = match.group(1), match.group(2)
        if change == "rewired":
            continue
        places.append((change, name, tuple(float(value) for value in match.group(4, 5, 6, 7))))
        if match.group(9) is not None:
            places.append((change, name, tuple(float(value) for value in match.group(9, 10, 11, 12))))
        elif change in ("moved", "resized"):
            raise Missing(f"{report}: {name} is {change} without its old place")
    for title, what in (("fill removed", "fill removed"), ("fill placed", "fill placed")):
        for match in section(lines, title, FILL, report):
            places.append((what, match.group(1), tuple(float(value) for value in match.group(3, 4, 5, 6))))
    return places


def box_windows(box, xs, ys):
    """Windows that a box overlaps with some area."""
    x0, y0, x1, y1 = box
    if x1 <= x0 or y1 <= y0 or x1 <= xs[0] or x0 >= xs[-1] or y1 <= ys[0] or y0 >= ys[-1]:
        raise Missing(f"box {x0} {y0} {x1} {y1} lies off the die")
    columns = range(max(int(np.searchsorted(xs, x0, side="right")) - 1, 0),
                    min(int(np.searchsorted(xs, x1, side="left")), len(xs) - 1))
    lines = range(max(int(np.searchsorted(ys, y0, side="right")) - 1, 0),
                  min(int(np.searchsorted(ys, y1, side="left")), len(ys) - 1))
    return {(column, line) for column in columns for line in lines}


def wire_windows(def_file, names, xs, ys):
    """Windows that the routed wires of the named nets pass through."""
    units, inside, current, found = None, False, None, set()
    windows = set()
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                if current not in names or units is None:
                    continue
                for statement in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                    last = None
                    for x, y in point.findall(statement):
                        if last is None and "*" in (x, y):
                            continue
                        here = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                        steps = 1 if last is None else int(max(abs(here[0] - last[0]), abs(here[1] - last[1])) / 0.25) + 1
                        start = here if last is None else last
                        for k in range(steps + 1):
                            px = start[0] + (here[0] - start[0]) * k / steps
                            py = start[1] + (here[1] - start[1]) * k / steps
                            column = int(np.searchsorted(xs, px, side="right")) - 1
                            row = int(np.searchsorted(ys, py, side="right")) - 1
                            if 0 <= column < len(xs) - 1 and 0 <= row < len(ys) - 1:
                                windows.add((column, row))
                        last = here
                        found.add(current)
    if not found:
        raise Missing(f"{def_file}: none of the {len(names)} nets has a routed wire")
    return windows, sorted(names - found)


def main():
    parser = argparse.ArgumentParser(description="Names the 10 um windows that ASAP7 drc runs checked, and their union.")
    parser.add_argument("gds", help="the GDS that the drc check read")
    parser.add_argument("runs", nargs="+", help="signoff --out folders, the release run's first")
    parser.add_argument("--list", action="store_true", help="print each run's windows")
    parser.add_argument("--missing", action="store_true", help="print the windows in no run")
    parser.add_argument("--patched", nargs=2, metavar=("DEF", "ECO_REPORT"),
                        help="fail unless every window of the patch's rerouted nets and changed cells is in some run")
    args = parser.parse_args()
    try:
        xs, ys = grid(args.gds)
        total = (len(xs) - 1) * (len(ys) - 1)
        print(f"die {xs[-1] - xs[0]:.3f} x {ys[-1] - ys[0]:.3f} um: {len(xs) - 1} columns of {xs[1] - xs[0]:.4f} um, "
              f"{len(ys) - 1} lines of {ys[1] - ys[0]:.4f} um, {total} windows")
        covered = set()
        for folder in args.runs:
            windows, missed, finished = run_windows(folder, xs, ys)
            new = set(windows) - covered
            covered |= new
            print(f"{folder}: {len(windows)} windows, {len(new)} new, union {len(covered)} of {total} "
                  f"({100 * len(covered) / total:.1f}%); at most {missed} shapes of a file outside its window"
                  + ("" if finished else "; the run has not ended"))
            if args.list:
                print("    " + " ".join(f"{i},{j}" for i, j in windows))
    except (Missing, OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    print(f"covered {len(covered)} of {total} windows ({100 * len(covered) / total:.1f}%); "
          f"{total - len(covered)} in no run ({100 * (total - len(covered)) / total:.1f}%)")
    if args.missing:
        print("in no run: " + " ".join(f"{i},{j}" for i, j in sorted(set(np.ndindex(len(xs) - 1, len(ys) - 1)) - covered)))
    if args.patched:
        try:
            names = rerouted_nets(args.patched[1])
            touched, unrouted = wire_windows(args.patched[0], names, xs, ys)
            places = changed_places(args.patched[1])
            held = {}
            for what, name, box in places:
                for window in box_windows(box, xs, ys):
                    held.setdefault(window, set()).add(what)
        except (Missing, OSError, ValueError) as error:
            print(f"drc_windows: {error}", file=sys.stderr)
            return 1
        if unrouted:
            print(f"patched: {len(unrouted)} rerouted nets have no wire left: {' '.join(unrouted)}")
        print(f"patched: {len(names)} rerouted nets pass through {len(touched)} windows, "
              f"{len(touched & covered)} of them in some run: " + " ".join(f"{i},{j}" for i, j in sorted(touched)))
        cells = len({name for what, name, box in places if not what.startswith("fill")})
        fill = len({name for what, name, box in places if what.startswith("fill")})
        print(f"patched: {cells} changed cells and {fill} fill cells lie in {len(held)} windows, "
              f"{len(set(held) & covered)} of them in some run: "
              + " ".join(f"{i},{j} ({', '.join(sorted(held[i, j]))})" for i, j in sorted(held)))
        windows = touched | set(held)
        left = sorted(windows - covered)
        print(f"patched: {len(windows)} windows in all, {len(windows) - len(left)} of them in some run")
        if left:
            print("PATCHED FAIL, in no run: " + " ".join(
                f"{i},{j}" + (f" ({', '.join(sorted(held[i, j]))})" if (i, j) in held else "") for i, j in left))
            return 1
        print("PATCHED PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
