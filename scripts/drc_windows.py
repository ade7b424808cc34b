# ===========================================================================
# drc_windows.py   Windows of the die that drc runs covered
# ===========================================================================
#
# Each drc run leaves drc/window<N>.gds for every window it drew, holding
# the shapes that touch the window grown by 0.6 um and the nearest tap.
# A file's window is the grid square that touches the most of its shapes.
# Only outlines are read; no rule of the deck is checked.
#
#   python3 scripts/drc_windows.py build/ppe_tile/ppe_tile.gds RUN [RUN ...]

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


def main():
    parser = argparse.ArgumentParser(description="Names the 10 um windows that ASAP7 drc runs checked, and their union.")
    parser.add_argument("gds", help="the GDS that the drc check read")
    parser.add_argument("runs", nargs="+", help="signoff --out folders, the release run's first")
    parser.add_argument("--list", action="store_true", help="print each run's windows")
    parser.add_argument("--missing", action="store_true", help="print the windows in no run")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
