# ===========================================================================
# power_shares.py   Power of three workloads and their shares
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_shift import CELL_MODELS, flavour_models  # noqa: E402

# Targets of the specification, percent of full load
LIMITS = {"idle_power_share_pct": 15.0, "two_channel_power_share_pct": 38.0}

TESTS = ("workload", "idle", "two_channels")
NAMES = {"workload": "workload", "idle": "idle", "two_channels": "two channels"}
FIGURE_NAMES = {"workload": "full_load", "idle": "idle", "two_channels": "two_channel"}
WINDOW_FIGURES = {"workload": "workload", "idle": "idle", "two_channels": "two_channel"}
BENCH = "ppe_tb"
DUT_SCOPE = "ppe_tb/dut"
TILES = [f"{DUT_SCOPE}/u_tile_{index}" for index in range(8)]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"failed ({result.returncode}): {' '.join(command)}; see {log}")


def figures(log):
    found = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\S+) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def elapsed(start):
    return f"{(time.time() - start) / 60:.1f} min"


# ---------------------------------------------------------------------------
# Windows from the testbench's own runs
# ---------------------------------------------------------------------------

def window(args, test):
    folder = os.path.join(args.work, "windows")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, f"{test}.log")
    run([args.bench, "+verilator+seed+1", f"+test={test}", f"+period_ns={args.period_ns:.6f}"], log)
    with open(log) as handle:
        if "BENCH PASS" not in handle.read():
            sys.exit(f"{test}: the testbench did not pass; see {log}")
    found = figures(log)
    prefix = WINDOW_FIGURES[test]
    names = (f"{prefix}_start_ns", f"{prefix}_end_ns")
    if not all(name in found for name in names):
        sys.exit(f"{test}: the run prints no {' and '.join(names)}; see {log}")
    start, end = (found[name] for name in names)
    if not 0 < start < end:
        sys.exit(f"{test}: window {start} to {end} ns is empty; see {log}")
    return start, end


# ---------------------------------------------------------------------------
# Netlist runs
# ---------------------------------------------------------------------------

def file_list(args, folder):
    """Packages, bank model, cells, both routed netlists and the bench."""
    modules = netlist.read([args.top_netlist, args.tile_netlist])
    flavours = os.path.join(folder, "flavour_cells.v")
    flavour_models(modules, args.cells, flavours)
    # empty.v is left out, since the flavour file declares every filler cell
    cells = [os.path.join(args.cells, name) for name in CELL_MODELS if name != "empty.v"]
    files = args.sources + cells + [flavours, args.tile_netlist, args.top_netlist, args.testbench]
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    return path


def simulate(args, test, start_ns, end_ns, files):
    """Activity of the routed netlists over the window, from one run cut at its end."""
    folder = os.path.join(args.work, "gates")
    activity = os.path.join(folder, f"{test}.activity")
    log = os.path.join(folder, f"{test}.log")
    if os.path.exists(activity):
        os.remove(activity)
    fields = {"activity": os.path.basename(activity), "scope": DUT_SCOPE.replace("/", "."),
              "from_ps": round(start_ns * 1000), "to_ps": round(end_ns * 1000), "cache": "cache"}
    command = shlex.split(args.simulate.format(**fields))
    command += ["-f", os.path.abspath(files), "--top", BENCH, f"+test={test}", f"+period_ns={args.period_ns:.6f}"]

    # The run stops at the window's end, before the bench's verdict, so it
    # passes when the bench has reported no error up to there.
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if re.search(r"error|BENCH FAIL", line, re.I)]
    if errors:
        sys.exit(f"{test}: the netlist run reports errors; see {log}\n" + "\n".join(errors[:10]))
    if not os.path.exists(activity):
        sys.exit(f"{test}: the netlist run wrote no activity; see {log}")
    with open(activity) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    scale = re.search(r"\(TIMESCALE (\d+)\s*ps\)", head)
    if not duration or not scale:
        sys.exit(f"{test}: {activity} has no DURATION in ps")
    covered_ns = int(duration.group(1)) * int(scale.group(1)) / 1000.0
    if abs(covered_ns - (end_ns - start_ns)) > args.period_ns:
        sys.exit(f"{test}: the activity covers {covered_ns:.1f} ns of the {end_ns - start_ns:.1f} ns window; "
                 f"see {log}")
    return activity


def map_activity(args, test, activity):
    folder = os.path.join(args.work, "activity", test)
    shutil.rmtree(folder, ignore_errors=True)
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_activity.py"),
               "--activity", activity, "--period-ns", str(args.period_ns), "--out", folder,
               "--netlist", args.top_netlist, "--netlist", args.tile_netlist,
               "--level", f"ppe_top:{DUT_SCOPE}", "--level", f"ppe_tile:{','.join(TILES)}"]
    log = os.path.join(args.work, "activity", f"{test}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    run(command, log)
    with open(os.path.join(folder, "coverage.json")) as handle:
        coverage = json.load(handle)
    for scope, counts in coverage["scopes"].items():
        if counts["missed"] or counts["drivers"] == 0:
            sys.exit(f"{test}: {counts['missed']} of {counts['drivers']} driver pins of {scope} have no activity; "
                     f"see {log}")
        if scope in TILES and "busy_pct" not in counts:
            sys.exit(f"{test}: no root clock gate in {scope}; see {log}")
    with open(log) as handle:
        print(handle.read().rstrip())


# ---------------------------------------------------------------------------
# Power of each level
# ---------------------------------------------------------------------------

def sessions(args):
    # The tile has eight scopes a test, so each test of the tile takes a
    # session of its own, and the sessions run side by side.
    for level in ("top", "tile"):
        shutil.rmtree(os.path.join(args.work, "power", level), ignore_errors=True)
        os.makedirs(os.path.join(args.work, "power", level))
    plans = [("top", "top", [(test, DUT_SCOPE) for test in TESTS])]
    plans += [("tile", f"tile_{test}", [(test, scope) for scope in TILES]) for test in TESTS]

    started = []
    for level, name, scopes in plans:
        folder = os.path.join(args.work, "power", level)
        activity = [os.path.join(args.work, "activity", test, scope.replace("/", ".") + ".act") for test, scope in scopes]
        environment = dict(os.environ, POWER_OUT=folder, POWER_ACTIVITY=" ".join(activity))
        for key, value in getattr(args, f"{level}_env"):
            environment[key] = value
        log = open(os.path.join(folder, f"session_{name}.log"), "w")
        started.append((name, log, subprocess.Popen(shlex.split(args.layout) + [args.script], env=environment,
                                                    stdout=log, stderr=subprocess.STDOUT)))
    for name, log, session in started:
        session.wait()
        log.close()
        if session.returncode != 0:
            sys.exit(f"power session {name} failed; see {log.name}")


def measure(args):
    if not args.simulate.strip():
        sys.exit("no command for the netlist runs with activity (SIMULATE_ACTIVITY)")
    start = time.time()
    windows = {}
    for test in TESTS:
        windows[test] = window(args, test)
        print(f"{test}: window {windows[test][0]:.0f} to {windows[test][1]:.0f} ns")
    with open(os.path.join(args.work, "windows.json"), "w") as handle:
        json.dump({test: {"start_ns": first, "end_ns": last} for test, (first, last) in windows.items()},
                  handle, indent=1)

    # The netlist runs share one compiled model, which is built afresh each
    # time, since a stale one would take over a gigabyte of its own.
    folder = os.path.join(args.work, "gates")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = file_list(args, folder)
    for test in TESTS:
        activity = simulate(args, test, *windows[test], files)
        print(f"{test}: netlist run done after {elapsed(start)}")
        map_activity(args, test, activity)

    sessions(args)
    print(f"power sessions done after {elapsed(start)}")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def level_power(folder, test, scope):
    """Logic, clock tree and macro power of one scope, in mW."""
    name = f"{test}.{scope.replace('/', '.')}"
    with open(os.path.join(folder, name + ".json")) as handle:
        groups = json.load(handle)
    logic = sum(groups[group]["total"] for group in ("Sequential", "Combinational"))
    return {"logic": logic * 1e3, "clock": groups["Clock"]["total"] * 1e3, "banks": groups["Macro"]["total"] * 1e3}


def workload_power(args, source):
    top = level_power(os.path.join(args.work, "power", "top"), source, DUT_SCOPE)
    tiles = {"logic": 0.0, "clock": 0.0, "banks": 0.0}
    each = []
    for scope in TILES:
        part = level_power(os.path.join(args.work, "power", "tile"), source, scope)
        each.append(part["logic"] + part["clock"])
        for key in tiles:
            tiles[key] += part[key]
    with open(os.path.join(args.work, "activity", source, "coverage.json")) as handle:
        coverage = json.load(handle)
    busy = [coverage["scopes"][scope]["busy_pct"] for scope in TILES]
    unknown = sum(counts["x_time"] for counts in coverage["scopes"].values())
    known = sum(counts["known_time"] for counts in coverage["scopes"].values())
    cells = top["logic"] + top["clock"] + tiles["logic"] + tiles["clock"]
    return {"top": top, "tiles": tiles, "each_tile": each, "cells": cells, "total": cells + tiles["banks"],
            "busy_pct": sum(busy) / len(busy), "busy_range": (min(busy), max(busy)),
            "unknown_pct": 100.0 * unknown / max(1, unknown + known), "window_ns": coverage["window_ns"]}


def rst_table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_table(path, run_name, powers, shares):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                            text=True).stdout.splitlines()
    changed = [line for line in status if not line.endswith(os.path.relpath(path))]
    source = f"commit {commit or 'unknown'}{' with local changes' if changed else ''}"
    source = f"run {run_name} ({source})" if run_name else source
    title = os.path.basename(path)
    lines = [".. " + "=" * 75, f".. {title}   Power of the three workloads at TT", ".. " + "=" * 75,
             f".. Generated by scripts/power_shares.py (make check-power) from {source}.",
             ".. Do not edit: rerun the check.", ""]
    lines += textwrap.wrap(
        f"The power of each workload in {source} is listed below in mW, for each level and in total. It was "
        "measured at TT in func mode on the routed and extracted tile and top, with the switching activity of a "
        "zero-delay simulation of both routed netlists that runs the testbench over the window that the "
        "workload prints. The tiles' row adds all eight. The clock tree takes the cells on clock nets, clock "
        "gates included, and the logic all other standard cells. The banks' figure rests on their typical-only "
        "Liberty view and is an estimate.", 79) + [""]
    header = ["Workload", "Window, ns", "Level", "Logic", "Clock tree", "Banks (estimate)", "Total"]
    rows = []
    for test in TESTS:
        power = powers[test]
        top, tiles = power["top"], power["tiles"]
        rows.append([NAMES[test], f"{power['window_ns']:,.0f}", "top", f"{top['logic']:.3f}", f"{top['clock']:.3f}",
                     "--", f"{top['logic'] + top['clock']:.3f}"])
        rows.append([NAMES[test], "", "tiles", f"{tiles['logic']:.3f}", f"{tiles['clock']:.3f}", f"{tiles['banks']:.3f}",
                     f"{tiles['logic'] + tiles['clock'] + tiles['banks']:.3f}"])
        rows.append([NAMES[test], "", "total", f"{top['logic'] + tiles['logic']:.3f}", f"{top['clock'] + tiles['clock']:.3f}",
                     f"{tiles['banks']:.3f}", f"{power['total']:.3f}"])
    lines += rst_table(rows, header) + [""]

    low, high = powers["workload"]["busy_range"]
    lines += textwrap.wrap(
        "The standard-cell power of both levels, clock trees included, is set against full load below. A tile "
        "counts as busy while its root clock gate runs, and the figure is the mean over the eight tiles. In the "
        "workload run every channel starts its next probe as soon as its tile is idle, so all eight accumulate "
        "and finalize back to back. Its tiles are still busy for only "
        f"{low:.0f}% to {high:.0f}% of the window, because the FFT bus carries one channel's symbol at a time, "
        "so after finalizing a tile waits with its root gate closed until its channel's next probe comes "
        "round.", 79) + [""]
    header = ["Workload", "Standard cells, mW", "Share of full load", "Target", "Result", "Tiles busy"]
    rows = []
    for test in TESTS:
        power = powers[test]
        key = {"idle": "idle_power_share_pct", "two_channels": "two_channel_power_share_pct"}.get(test)
        share, target, result = "100%", "--", "--"
        if key:
            share = f"{shares[key]:.1f}%"
            target = f"at most {LIMITS[key]:.0f}%"
            result = "met" if shares[key] <= LIMITS[key] else "missed"
        rows.append([NAMES[test], f"{power['cells']:.3f}", share, target, result, f"{power['busy_pct']:.0f}%"])
    lines += rst_table(rows, header) + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def report(args):
    substitute = dict(pair.split("=") for pair in args.substitute)
    powers = {test: workload_power(args, substitute.get(test, test)) for test in TESTS}

    print(f"{'test':14s} {'window ns':>10s} {'top mW':>8s} {'top clk':>8s} {'tiles mW':>9s} {'tile clk':>9s}"
          f" {'cells mW':>9s} {'banks mW':>9s} {'busy':>6s} {'unknown':>8s}")
    for test in TESTS:
        power = powers[test]
        note = f"  (activity of {substitute[test]})" if test in substitute else ""
        print(f"{test:14s} {power['window_ns']:10.0f} {power['top']['logic']:8.3f} {power['top']['clock']:8.3f}"
              f" {power['tiles']['logic']:9.3f} {power['tiles']['clock']:9.3f} {power['cells']:9.3f}"
              f" {power['tiles']['banks']:9.3f} {power['busy_pct']:5.1f}% {power['unknown_pct']:7.1f}%{note}")
        print(f"{'':14s} tiles {' '.join(f'{value:.3f}' for value in power['each_tile'])} mW,"
              f" busy {power['busy_range'][0]:.0f} to {power['busy_range'][1]:.0f}%")
    print("cells: logic and clock tree of both levels; banks: typical-only Liberty view, an estimate")
    print("busy: mean share of the window with a tile's root clock gate running;"
          " unknown: share of net time at x in the simulation, counted as no toggle")

    sources = set()
    for level in ("top", "tile"):
        folder = os.path.join(args.work, "power", level)
        for log in sorted(name for name in os.listdir(folder) if name.startswith("session_")):
            with open(os.path.join(folder, log)) as handle:
                sources.update(f"{level} {line.strip()}" for line in handle
                               if line.startswith(("layout:", "parasitics:")))
    for line in sorted(sources):
        print(line)

    for test in TESTS:
        print(f"FIGURE {FIGURE_NAMES[test]}_cell_power_mw {powers[test]['cells']:.3f}")
        print(f"FIGURE {FIGURE_NAMES[test]}_total_power_mw {powers[test]['total']:.3f}")
    shares = {"idle_power_share_pct": 100.0 * powers["idle"]["cells"] / powers["workload"]["cells"],
              "two_channel_power_share_pct": 100.0 * powers["two_channels"]["cells"] / powers["workload"]["cells"]}
    failed = False
    for name, value in shares.items():
        print(f"FIGURE {name} {value:.1f}")
        if value > LIMITS[name]:
            print(f"MISS {name} {value:.1f} over {LIMITS[name]:.0f}")
            failed = True
    if args.table:
        write_table(args.table, args.run, powers, shares)
        print(f"table: {args.table}")
    return 1 if failed else 0


def environment_pairs(text):
    return [tuple(item.split("=", 1)) for item in shlex.split(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for runs, activity and reports")
    sub = parser.add_subparsers(dest="step", required=True)

    measuring = sub.add_parser("measure")
    measuring.add_argument("--bench", required=True, help="testbench model of the RTL, for the windows")
    measuring.add_argument("--period-ns", type=float, default=0.9765625)
    measuring.add_argument("--simulate", required=True,
                           help="netlist run with {activity}, {scope}, {from_ps}, {to_ps} and {cache} to fill in")
    measuring.add_argument("--cells", required=True, help="folder of the kit's cell models")
    measuring.add_argument("--sources", nargs="+", required=True, help="packages and bank model, in order")
    measuring.add_argument("--testbench", required=True)
    measuring.add_argument("--top-netlist", required=True)
    measuring.add_argument("--tile-netlist", required=True)
    measuring.add_argument("--layout", required=True, help="command line of the power sessions")
    measuring.add_argument("--script", required=True)
    measuring.add_argument("--top-env", type=environment_pairs, required=True, help="NAME=VALUE ... of the top")
    measuring.add_argument("--tile-env", type=environment_pairs, required=True, help="NAME=VALUE ... of the tile")

    reporting = sub.add_parser("report")
    reporting.add_argument("--substitute", action="append", default=[],
                           help="TEST=OTHER: take OTHER's activity for TEST")
    reporting.add_argument("--table", help="reStructuredText table to write")
    reporting.add_argument("--run", default="", help="name of the run, for the table's header")

    args = parser.parse_args()
    if args.step == "measure":
        measure(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
