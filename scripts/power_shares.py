# ===========================================================================
# power_shares.py   Power of the workloads and their shares
# ===========================================================================

import argparse
import concurrent.futures
import glob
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

# Channel configurations, each judged against its own full load, and the
# probe lengths of the busy channels. Full load takes the heavier length.
CONFIGS = {"4096": "all channels at 4,096 subcarriers", "2048": "all channels at 2,048 subcarriers",
           "mixed": "channels 1 and 4 at 4,096 subcarriers, the others at 2,048"}
PROBE_LENGTHS = (1, 2)
KINDS = [("workload", m) for m in PROBE_LENGTHS] + [("two_channels", m) for m in PROBE_LENGTHS] + [("idle", None)]
RUNS = [(config, test, m) for config in CONFIGS for test, m in KINDS]
WINDOW_FIGURES = {"workload": "workload", "idle": "idle", "two_channels": "two_channel"}
NAMES = {"workload": "full load", "idle": "idle", "two_channels": "two channels"}
BENCH = "ppe_tb"
DUT_SCOPE = "ppe_tb/dut"
TILES = [f"{DUT_SCOPE}/u_tile_{index}" for index in range(8)]

# Cell groups of the breakdown, as power_level.tcl writes them, and the
# largest difference allowed between their sum and the report's total
GROUPS = {"clock": "Clock tree", "register": "Registers", "combinational": "Combinational logic"}
THRESHOLDS = ("SLVT", "LVT", "RVT")
BREAKDOWN_TOLERANCE = 0.001

# The bank model starts from this seed in the netlist runs, so that no net is unknown
BANK_SEED = 1


def run_name(config, test, m):
    return f"{config}_{test}" + (f"_m{m}" if m else "")


def plusargs(args, config, test, m):
    return [f"+test={test}", f"+channels={config}"] + ([f"+probe_m={m}"] if m else []) + args.plusarg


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

def window(args, config, test, m):
    """The window that the RTL bench prints for one run, with its round figures."""
    name = run_name(config, test, m)
    folder = os.path.join(args.work, "windows")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, f"{name}.log")
    run([args.bench, "+verilator+seed+1", *plusargs(args, config, test, m), f"+period_ns={args.period_ns:.6f}"], log)
    with open(log) as handle:
        if "BENCH PASS" not in handle.read():
            sys.exit(f"{name}: the testbench did not pass; see {log}")
    found = figures(log)
    prefix = WINDOW_FIGURES[test]
    names = (f"{prefix}_start_ns", f"{prefix}_end_ns")
    if not all(key in found for key in names):
        sys.exit(f"{name}: the run prints no {' and '.join(names)}; see {log}")
    start, end = (found[key] for key in names)
    if not 0 < start < end:
        sys.exit(f"{name}: window {start} to {end} ns is empty; see {log}")
    rounds = {key: value for key, value in found.items() if key.startswith(f"{prefix}_round")}
    return {"start_ns": start, "end_ns": end, "cycles": found.get(f"{prefix}_window_cycles"), "rounds": rounds,
            "probe_subcarriers_per_kcycle": found.get(f"{prefix}_probe_subcarriers_per_kcycle"),
            "bus_subcarriers_per_kcycle": found.get(f"{prefix}_bus_subcarriers_per_kcycle")}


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


def simulate(args, config, test, m, frame, files):
    """Activity of the routed netlists over the window, from one run cut at its end."""
    name = run_name(config, test, m)
    folder = os.path.join(args.work, "gates")
    activity = os.path.join(folder, f"{name}.activity")
    log = os.path.join(folder, f"{name}.log")
    if os.path.exists(activity):
        os.remove(activity)
    fields = {"activity": os.path.basename(activity), "scope": DUT_SCOPE.replace("/", "."),
              "from_ps": round(frame["start_ns"] * 1000), "to_ps": round(frame["end_ns"] * 1000), "cache": "cache"}
    command = shlex.split(args.simulate.format(**fields))
    command += ["-f", os.path.abspath(files), "--top", BENCH, *plusargs(args, config, test, m),
                f"+bank_seed={BANK_SEED}", f"+period_ns={args.period_ns:.6f}"]

    # The run stops at the window's end, before the bench's verdict, so it
    # passes when the bench has reported no error up to there.
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if re.search(r"error|BENCH FAIL", line, re.I)]
    if errors:
        raise RuntimeError(f"{name}: the netlist run reports errors; see {log}\n" + "\n".join(errors[:10]))
    if not os.path.exists(activity):
        raise RuntimeError(f"{name}: the netlist run wrote no activity; see {log}")
    with open(activity) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    scale = re.search(r"\(TIMESCALE (\d+)\s*ps\)", head)
    if not duration or not scale:
        raise RuntimeError(f"{name}: {activity} has no DURATION in ps")
    covered_ns = int(duration.group(1)) * int(scale.group(1)) / 1000.0
    if abs(covered_ns - (frame["end_ns"] - frame["start_ns"])) > args.period_ns:
        raise RuntimeError(f"{name}: the activity covers {covered_ns:.1f} ns of the "
                           f"{frame['end_ns'] - frame['start_ns']:.1f} ns window; see {log}")
    return activity


def map_activity(args, name, activity):
    """Pin activity of each scope; fails on a missed driver or a net at X."""
    folder = os.path.join(args.work, "activity", name)
    shutil.rmtree(folder, ignore_errors=True)
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_activity.py"),
               "--activity", activity, "--period-ns", str(args.period_ns), "--out", folder,
               "--netlist", args.top_netlist, "--netlist", args.tile_netlist,
               "--level", f"ppe_top:{DUT_SCOPE}", "--level", f"ppe_tile:{','.join(TILES)}"]
    log = os.path.join(args.work, "activity", f"{name}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read().rstrip()
    if result.returncode != 0:
        raise RuntimeError(f"{name}: the activity is not usable ({result.returncode}); see {log}\n{text}")
    with open(os.path.join(folder, "coverage.json")) as handle:
        coverage = json.load(handle)
    for scope, counts in coverage["scopes"].items():
        if counts["missed"] or counts["drivers"] == 0:
            raise RuntimeError(f"{name}: {counts['missed']} of {counts['drivers']} driver pins of {scope} have no "
                               f"activity; see {log}")
        if scope in TILES and "busy_pct" not in counts:
            raise RuntimeError(f"{name}: no root clock gate in {scope}; see {log}")
    return text


def netlist_run(args, config, test, m, frame, files, start):
    name = run_name(config, test, m)
    activity = simulate(args, config, test, m, frame, files)
    text = map_activity(args, name, activity)
    return f"{name}: netlist run and activity done after {elapsed(start)}\n{text}"


# ---------------------------------------------------------------------------
# Power of each level
# ---------------------------------------------------------------------------

def sessions(args):
    # Each session reads its level once and then reports its share of the
    # runs, one scope at a time; the sessions run side by side.
    for level in ("top", "tile"):
        shutil.rmtree(os.path.join(args.work, "power", level), ignore_errors=True)
        os.makedirs(os.path.join(args.work, "power", level))
    names = [run_name(*item) for item in RUNS]
    plans = [("top", "top", [(name, DUT_SCOPE) for name in names])]
    groups = (len(names) + 1) // 2
    for index in range(groups):
        part = names[index::groups]
        if part:
            plans.append(("tile", f"tile_{index}", [(name, scope) for name in part for scope in TILES]))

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
    failed = []
    for name, log, session in started:
        session.wait()
        log.close()
        if session.returncode != 0:
            failed.append(f"power session {name} failed; see {log.name}")
    if failed:
        sys.exit("\n".join(failed))


def measure(args):
    if not args.simulate.strip():
        sys.exit("no command for the netlist runs with activity (SIMULATE_ACTIVITY)")
    start = time.time()
    windows = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs * 2) as pool:
        found = [pool.submit(window, args, *item) for item in RUNS]
        for item, job in zip(RUNS, found):
            name = run_name(*item)
            windows[name] = job.result()
            print(f"{name}: window {windows[name]['start_ns']:.0f} to {windows[name]['end_ns']:.0f} ns")
    with open(os.path.join(args.work, "windows.json"), "w") as handle:
        json.dump(windows, handle, indent=1)

    # The netlist runs share one compiled model, which is built afresh each
    # time, since a stale one would take over a gigabyte of its own. The
    # shortest run builds it alone; the longest of the others go first.
    folder = os.path.join(args.work, "gates")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = file_list(args, folder)
    order = sorted(RUNS, key=lambda item: windows[run_name(*item)]["end_ns"])
    order = order[:1] + order[:0:-1]
    failures = []
    try:
        print(netlist_run(args, *order[0], windows[run_name(*order[0])], files, start))
    except RuntimeError as error:
        failures.append(str(error))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(netlist_run, args, *item, windows[run_name(*item)], files, start) for item in order[1:]]
        for job in jobs:
            try:
                print(job.result(), flush=True)
            except RuntimeError as error:
                failures.append(str(error))
    if failures:
        sys.exit("\n".join(failures))

    sessions(args)
    print(f"power sessions done after {elapsed(start)}")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def level_power(folder, name, scope):
    """Logic, clock tree and macro power of one scope, in mW."""
    path = os.path.join(folder, f"{name}.{scope.replace('/', '.')}.json")
    with open(path) as handle:
        groups = json.load(handle)
    logic = sum(groups[group]["total"] for group in ("Sequential", "Combinational"))
    return {"logic": logic * 1e3, "clock": groups["Clock"]["total"] * 1e3, "banks": groups["Macro"]["total"] * 1e3}


def run_power(args, name):
    top = level_power(os.path.join(args.work, "power", "top"), name, DUT_SCOPE)
    tiles = {"logic": 0.0, "clock": 0.0, "banks": 0.0}
    each = []
    for scope in TILES:
        part = level_power(os.path.join(args.work, "power", "tile"), name, scope)
        each.append(part["logic"] + part["clock"])
        for key in tiles:
            tiles[key] += part[key]
    with open(os.path.join(args.work, "activity", name, "coverage.json")) as handle:
        coverage = json.load(handle)
    busy = [coverage["scopes"][scope]["busy_pct"] for scope in TILES]
    unknown = sum(counts["x_nets"] for counts in coverage["scopes"].values())
    cells = top["logic"] + top["clock"] + tiles["logic"] + tiles["clock"]
    return {"top": top, "tiles": tiles, "each_tile": each, "cells": cells, "total": cells + tiles["banks"],
            "top_cells": top["logic"] + top["clock"], "busy": busy, "unknown_nets": unknown,
            "window_ns": coverage["window_ns"]}


def scope_breakdown(stem):
    """Groups and leakage by threshold class of one report, in mW, checked against its total."""
    with open(f"{stem}.json") as handle:
        reported = json.load(handle)["Total"]
    with open(f"{stem}.groups.json") as handle:
        groups = json.load(handle)
    for group, entries in groups.items():
        allowed = ("-",) if group == "macro" else THRESHOLDS if group in GROUPS else ()
        if not entries or any(key not in allowed for key in entries):
            raise RuntimeError(f"{stem}.groups.json: unknown group or class in {group}: {', '.join(entries)}")
    parts = {group: 1e3 * sum(entry["total"] for entry in groups.get(group, {}).values())
             for group in [*GROUPS, "macro"]}
    leakage = {threshold: 1e3 * sum(groups.get(group, {}).get(threshold, {}).get("leakage", 0.0) for group in GROUPS)
               for threshold in THRESHOLDS}
    sums = {"total": sum(parts.values()),
            "leakage": sum(leakage.values()) + 1e3 * sum(entry["leakage"] for entry in groups.get("macro", {}).values())}
    differences = []
    for key, value in sums.items():
        expected = 1e3 * reported[key]
        difference = abs(value - expected) / expected if expected else abs(value)
        if difference > BREAKDOWN_TOLERANCE:
            raise RuntimeError(f"breakdown of {stem}: the groups' {key} power adds up to {value:.6f} mW against the "
                               f"report's {expected:.6f} mW, {100.0 * difference:.2f}% off")
        differences.append(difference)
    return {"parts": parts, "leakage": leakage, "total": 1e3 * reported["total"], "difference": max(differences)}


def check_breakdowns(args):
    """Every breakdown in the power folders against its report; returns the count and the largest difference."""
    stems = sorted(path[:-len(".groups.json")]
                   for level in ("top", "tile")
                   for path in glob.glob(os.path.join(args.work, "power", level, "*.groups.json")))
    failures = []
    largest = 0.0
    for stem in stems:
        try:
            largest = max(largest, scope_breakdown(stem)["difference"])
        except (OSError, KeyError, ValueError, RuntimeError) as error:
            failures.append(f"breakdown of {stem}: {error}" if not isinstance(error, RuntimeError) else str(error))
    if failures:
        sys.exit("\n".join(failures))
    return len(stems), largest


def level_breakdown(args, name):
    """Breakdown of the top and of all eight tiles together for one run."""
    top = scope_breakdown(os.path.join(args.work, "power", "top", f"{name}.{DUT_SCOPE.replace('/', '.')}"))
    tiles = None
    for scope in TILES:
        part = scope_breakdown(os.path.join(args.work, "power", "tile", f"{name}.{scope.replace('/', '.')}"))
        if tiles is None:
            tiles = part
            continue
        for key in ("parts", "leakage"):
            tiles[key] = {item: tiles[key][item] + part[key][item] for item in tiles[key]}
        tiles["total"] += part["total"]
    return {"tiles": tiles, "top": top}


def rst_table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def label(test, m):
    return NAMES[test] + (f", M = {m}" if m else "")


def judge(powers):
    """Shares of each configuration against its own full load, the heavier probe length."""
    verdicts = {}
    for config in CONFIGS:
        full_m = max(PROBE_LENGTHS, key=lambda m: powers[run_name(config, "workload", m)]["cells"])
        two_m = max(PROBE_LENGTHS, key=lambda m: powers[run_name(config, "two_channels", m)]["cells"])
        full = powers[run_name(config, "workload", full_m)]["cells"]
        verdicts[config] = {
            "full_m": full_m, "two_m": two_m, "full_cells": full,
            "idle_power_share_pct": 100.0 * powers[run_name(config, "idle", None)]["cells"] / full,
            "two_channel_power_share_pct": 100.0 * powers[run_name(config, "two_channels", two_m)]["cells"] / full}
    return verdicts


def write_table(path, run_label, windows, powers, verdicts, largest, chosen, breakdowns):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                            text=True).stdout.splitlines()
    changed = [line for line in status if not line.endswith(os.path.relpath(path))]
    source = f"commit {commit or 'unknown'}{' with local changes' if changed else ''}"
    source = f"run {run_label} ({source})" if run_label else source
    title = os.path.basename(path)
    lines = [".. " + "=" * 75, f".. {title}   Power of the workloads at TT", ".. " + "=" * 75,
             f".. Generated by scripts/power_shares.py (make check-power) from {source}.",
             ".. Do not edit: rerun the check.", ""]
    lines += textwrap.wrap(
        f"The power of each workload in {source} is listed below in mW, for each channel configuration. It was "
        "measured at TT in func mode on the routed and extracted tile and top, with the switching activity of a "
        "zero-delay simulation of both routed netlists that runs the testbench over the window that the run "
        "prints. Every channel delivers one symbol each period of 10 N cycles, and each window spans whole rounds "
        "of every busy channel. Standard cells are the logic and clock trees of both levels. The banks' figure "
        "rests on their typical-only Liberty view and is an estimate. A tile counts as busy while its root clock "
        "gate runs.", 79) + [""]
    for config, text in CONFIGS.items():
        verdict = verdicts[config]
        heading = f"Configuration {config}: {text}"
        lines += [heading, "-" * len(heading), ""]
        lines += textwrap.wrap(
            f"Full load takes M = {verdict['full_m']}, the heavier probe length, and the shares are set against "
            f"its {verdict['full_cells']:.3f} mW; the two-channel share takes the heavier of its runs, "
            f"M = {verdict['two_m']}. Channels 1 and 4 are the busy pair.", 79) + [""]
        header = ["Run", "Window, ns", "Top", "Tiles", "Cells", "Banks (estimate)", "Share", "Busy tiles, %"]
        rows = []
        for test, m in KINDS:
            name = run_name(config, test, m)
            power = powers[name]
            share = "--"
            if test == "workload":
                share = "100%" if m == verdict["full_m"] else f"{100.0 * power['cells'] / verdict['full_cells']:.1f}%"
            else:
                share = f"{100.0 * power['cells'] / verdict['full_cells']:.1f}%"
            busy = " ".join(f"{value:.0f}" for value in power["busy"])
            rows.append([label(test, m), f"{windows[name]['start_ns']:,.0f}-{windows[name]['end_ns']:,.0f}",
                         f"{power['top_cells']:.3f}", f"{power['tiles']['logic'] + power['tiles']['clock']:.3f}",
                         f"{power['cells']:.3f}", f"{power['tiles']['banks']:.3f}", share, busy])
        lines += rst_table(rows, header) + [""]

    lines += textwrap.wrap(
        "The shares of each configuration are judged against the specification's targets below. The largest "
        f"full load, {largest['cells']:.3f} mW of standard cells in configuration {largest['config']}, is the "
        "hand-off's full-load figure and the load of the IR check.", 79) + [""]
    header = ["Configuration", "Full load, mW", "Idle share", "Two-channel share", "Result"]
    rows = []
    for config in CONFIGS:
        verdict = verdicts[config]
        met = all(verdict[key] <= LIMITS[key] for key in LIMITS)
        rows.append([config, f"{verdict['full_cells']:.3f}", f"{verdict['idle_power_share_pct']:.1f}%",
                     f"{verdict['two_channel_power_share_pct']:.1f}%", "met" if met else "missed"])
    rows.append(["target", "--", f"at most {LIMITS['idle_power_share_pct']:.0f}%",
                 f"at most {LIMITS['two_channel_power_share_pct']:.0f}%", "--"])
    lines += rst_table(rows, header) + [""]

    heading = "Breakdown by cell group and threshold class"
    lines += [heading, "-" * len(heading), ""]
    lines += textwrap.wrap(
        f"Each level's power at full load ({chosen['full load']}) and at idle ({chosen['idle']}) is split below "
        "into clock tree, registers, combinational logic and macros, with the standard cells' leakage by threshold "
        "class. The clock tree holds every standard cell whose outputs all lie in the clock network (buffers, "
        "inverters and clock gates), as the timing tool's clock group counts it. Registers are the other cells "
        "with a flip-flop or latch, and combinational logic is the rest of the standard cells. The threshold "
        "class follows the cell name's suffix (_SL, _L and _R). Shares are of the level's total, and the groups "
        f"of every report add up to its total within {100.0 * BREAKDOWN_TOLERANCE:.1f}%.", 79) + [""]
    for level, title, macro in (("tiles", "Tiles, all eight together", "SRAM banks (estimate)"),
                                ("top", "Top, its own cells", "Tile instances")):
        if level == "top":
            lines += textwrap.wrap(
                "The top's tile instances carry no power in their timing view, so the tiles' power is listed "
                "in the tile table alone.", 79) + [""]
        rows = []
        items = [(GROUPS[group], "parts", group) for group in GROUPS] + [(macro, "parts", "macro"),
                                                                         ("Level total", "total", None)]
        items += [(f"Leakage, {threshold}", "leakage", threshold) for threshold in THRESHOLDS]
        for name, key, item in items:
            row = [name]
            for workload in ("full load", "idle"):
                found = breakdowns[workload][level]
                value = found[key] if item is None else found[key][item]
                digits = 4 if key == "leakage" else 3
                row += [f"{value:.{digits}f}", f"{100.0 * value / found['total']:.{digits - 2}f}%"]
            rows.append(row)
        lines += rst_table(rows, [title, "Full load, mW", "Share", "Idle, mW", "Share"]) + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def report(args):
    substitute = dict(pair.split("=") for pair in args.substitute)
    with open(os.path.join(args.work, "windows.json")) as handle:
        windows = json.load(handle)
    powers = {}
    activity_of = {}
    for config, test, m in RUNS:
        kind = run_name("", test, m).lstrip("_")
        source = run_name(config, *substitute[kind].split("@")) if kind in substitute else run_name(config, test, m)
        activity_of[run_name(config, test, m)] = source
        powers[run_name(config, test, m)] = run_power(args, source)
    checked, difference = check_breakdowns(args)

    print(f"{'run':24s} {'window ns':>16s} {'top mW':>7s} {'tiles mW':>9s} {'cells mW':>9s} {'banks mW':>9s}"
          f" {'X nets':>6s}  tiles busy, %")
    for config, test, m in RUNS:
        name = run_name(config, test, m)
        power = powers[name]
        print(f"{name:24s} {windows[name]['start_ns']:7.0f}-{windows[name]['end_ns']:<8.0f}"
              f" {power['top_cells']:7.3f} {power['cells'] - power['top_cells']:9.3f} {power['cells']:9.3f}"
              f" {power['tiles']['banks']:9.3f} {power['unknown_nets']:6d}  "
              + " ".join(f"{value:.0f}" for value in power["busy"]))
    print("cells: logic and clock tree of both levels; banks: typical-only Liberty view, an estimate")
    print("busy: share of the window with each tile's root clock gate running; X nets: nets unknown in the window")
    for item, source in substitute.items():
        print(f"note: the {item} runs take the activity of {source.replace('@', ' M = ')}")

    sources = set()
    for level in ("top", "tile"):
        folder = os.path.join(args.work, "power", level)
        for log in sorted(name for name in os.listdir(folder) if name.startswith("session_")):
            with open(os.path.join(folder, log)) as handle:
                sources.update(f"{level} {line.strip()}" for line in handle
                               if line.startswith(("layout:", "parasitics:")))
    for line in sorted(sources):
        print(line)

    verdicts = judge(powers)
    largest_config = max(CONFIGS, key=lambda config: verdicts[config]["full_cells"])
    heaviest = powers[run_name(largest_config, "workload", verdicts[largest_config]["full_m"])]
    largest = {"config": largest_config, "probe_m": verdicts[largest_config]["full_m"], "cells": heaviest["cells"],
               "total": heaviest["total"], "top_cells": heaviest["top_cells"],
               "tile_cells_max": max(heaviest["each_tile"]), "tile_banks": heaviest["tiles"]["banks"] / len(TILES)}
    chosen = {"full load": run_name(largest_config, "workload", verdicts[largest_config]["full_m"]),
              "idle": run_name(largest_config, "idle", None)}
    breakdowns = {}
    for workload, name in chosen.items():
        try:
            breakdowns[workload] = level_breakdown(args, activity_of[name])
        except (OSError, KeyError, ValueError, RuntimeError) as error:
            sys.exit(f"{name}: no usable breakdown ({error})")
    print(f"{'breakdown, mW':20s} {'clock tree':>10s} {'registers':>10s} {'combinational':>13s} {'macros':>8s}"
          f" {'total':>8s} {'SLVT leak':>9s} {'LVT leak':>9s} {'RVT leak':>9s}")
    for workload, levels in breakdowns.items():
        for level, found in levels.items():
            parts = found["parts"]
            print(f"{workload + ', ' + level:20s} {parts['clock']:10.3f} {parts['register']:10.3f}"
                  f" {parts['combinational']:13.3f} {parts['macro']:8.3f} {found['total']:8.3f}"
                  + "".join(f" {found['leakage'][threshold]:9.4f}" for threshold in THRESHOLDS))
    print(f"breakdown: full load {chosen['full load']}, idle {chosen['idle']}; the groups of all {checked} reports "
          f"add up to their totals within {100.0 * difference:.4f}% (limit {100.0 * BREAKDOWN_TOLERANCE:.1f}%)")

    failed = False
    for config in CONFIGS:
        verdict = verdicts[config]
        print(f"FIGURE {config}_full_load_cell_power_mw {verdict['full_cells']:.3f}")
        for key in LIMITS:
            print(f"FIGURE {config}_{key} {verdict[key]:.1f}")
            if verdict[key] > LIMITS[key]:
                print(f"MISS {config}_{key} {verdict[key]:.1f} over {LIMITS[key]:.0f}")
                failed = True
    print(f"FIGURE full_load_cell_power_mw {largest['cells']:.3f}")
    print(f"FIGURE full_load_total_power_mw {largest['total']:.3f}")
    for key in LIMITS:
        worst = max(verdicts[config][key] for config in CONFIGS)
        print(f"FIGURE {key} {worst:.1f}")
        if worst > LIMITS[key]:
            print(f"MISS {key} {worst:.1f} over {LIMITS[key]:.0f}")
    print(f"largest full load: configuration {largest_config}, M = {largest['probe_m']}, "
          f"{largest['cells']:.3f} mW of cells; heaviest tile {largest['tile_cells_max']:.3f} mW, "
          f"top {largest['top_cells']:.3f} mW")
    if args.load:
        with open(args.load, "w") as handle:
            json.dump(largest, handle, indent=1)
        print(f"load: {args.load}")
    if args.table:
        write_table(args.table, args.run, windows, powers, verdicts, largest, chosen, breakdowns)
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
    measuring.add_argument("--plusarg", action="append", default=[],
                           help="added to every bench run, such as +revision=0200")
    measuring.add_argument("--simulate", required=True,
                           help="netlist run with {activity}, {scope}, {from_ps}, {to_ps} and {cache} to fill in")
    measuring.add_argument("--cells", required=True, help="folder of the kit's cell models")
    measuring.add_argument("--sources", nargs="+", required=True, help="packages and bank model, in order")
    measuring.add_argument("--testbench", required=True)
    measuring.add_argument("--top-netlist", required=True)
    measuring.add_argument("--tile-netlist", required=True)
    measuring.add_argument("--layout", required=True, help="command line of the power sessions")
    measuring.add_argument("--script", required=True)
    measuring.add_argument("--jobs", type=int, default=6, help="netlist runs side by side")
    measuring.add_argument("--top-env", type=environment_pairs, required=True, help="NAME=VALUE ... of the top")
    measuring.add_argument("--tile-env", type=environment_pairs, required=True, help="NAME=VALUE ... of the tile")

    reporting = sub.add_parser("report")
    reporting.add_argument("--substitute", action="append", default=[],
                           help="KIND=TEST@M: take that run's activity for KIND (idle, workload_m1, ...) in every "
                                "configuration")
    reporting.add_argument("--load", help="JSON file of the largest full load, for the IR check")
    reporting.add_argument("--table", help="reStructuredText table to write")
    reporting.add_argument("--run", default="", help="name of the run, for the table's header")

    args = parser.parse_args()
    if args.step == "measure":
        measure(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
