# ===========================================================================
# power_shares.py   Idle and two-channel shares of full-load power
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

# Targets of the specification, percent of full load
LIMITS = {"idle_power_share_pct": 15.0, "two_channel_power_share_pct": 38.0}

TESTS = ("workload", "idle", "two_channels")
WINDOW_FIGURES = {"workload": "workload", "two_channels": "two_channel"}
TILES = [f"dut/u_tile_{index}" for index in range(8)]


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


# ---------------------------------------------------------------------------
# Activity windows from the testbench
# ---------------------------------------------------------------------------

def trace(args, test):
    folder = os.path.join(args.work, "activity", test)
    os.makedirs(folder, exist_ok=True)
    plusargs = ["+verilator+seed+1", f"+test={test}", f"+period_ns={args.period_ns:.6f}"]

    log = os.path.join(folder, "bench.log")
    run([args.bench] + plusargs, log)
    with open(log) as handle:
        if "BENCH PASS" not in handle.read():
            sys.exit(f"{test}: the testbench did not pass; see {log}")
    if test in WINDOW_FIGURES:
        found = figures(log)
        prefix = WINDOW_FIGURES[test]
        start, end = found[f"{prefix}_start_ns"], found[f"{prefix}_end_ns"]
    else:
        start, end = args.idle_window_ns
    print(f"{test}: window {start:.0f} to {end:.0f} ns")

    stops = {}
    for edge, time in (("start", start), ("end", end)):
        stops[edge] = os.path.join(folder, f"{edge}.saif")
        run([args.bench] + plusargs + [f"+saif_file={stops[edge]}", f"+saif_stop_ns={time:.3f}"],
            os.path.join(folder, f"{edge}.log"))

    levels = [f"ppe_top:{args.top_netlist}:dut", f"ppe_tile:{args.tile_netlist}:{','.join(TILES)}"]
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_activity.py"),
               "--start", stops["start"], "--end", stops["end"], "--period-ns", str(args.period_ns),
               "--out", folder]
    for level in levels:
        command += ["--level", level]
    run(command, os.path.join(folder, "mapping.log"))
    with open(os.path.join(folder, "mapping.log")) as handle:
        print(handle.read().rstrip())
    for saif in stops.values():
        os.remove(saif)
    return {"window_ns": end - start}


# ---------------------------------------------------------------------------
# Power of each level
# ---------------------------------------------------------------------------

def measure(args):
    windows = {test: trace(args, test) for test in TESTS}
    with open(os.path.join(args.work, "windows.json"), "w") as handle:
        json.dump(windows, handle, indent=1)

    # The tile has eight scopes a test, so each test of the tile takes a
    # session of its own, and the sessions run side by side.
    for level in ("top", "tile"):
        shutil.rmtree(os.path.join(args.work, "power", level), ignore_errors=True)
        os.makedirs(os.path.join(args.work, "power", level))
    plans = [("top", "top", [(test, "dut") for test in TESTS])]
    plans += [("tile", f"tile_{test}", [(test, scope) for scope in TILES]) for test in TESTS]

    sessions = []
    for level, name, runs in plans:
        folder = os.path.join(args.work, "power", level)
        activity = [os.path.join(args.work, "activity", test, scope.replace("/", ".") + ".act") for test, scope in runs]
        environment = dict(os.environ, POWER_OUT=folder, POWER_ACTIVITY=" ".join(activity))
        for key, value in getattr(args, f"{level}_env"):
            environment[key] = value
        log = open(os.path.join(folder, f"session_{name}.log"), "w")
        sessions.append((name, log, subprocess.Popen(shlex.split(args.layout) + [args.script], env=environment,
                                                      stdout=log, stderr=subprocess.STDOUT)))
    for name, log, session in sessions:
        session.wait()
        log.close()
        if session.returncode != 0:
            sys.exit(f"power session {name} failed; see {log.name}")


# ---------------------------------------------------------------------------
# Shares
# ---------------------------------------------------------------------------

def level_power(folder, test, scope):
    """Standard-cell and macro power of one scope, in mW."""
    name = f"{test}.{scope.replace('/', '.')}"
    with open(os.path.join(folder, name + ".json")) as handle:
        groups = json.load(handle)
    with open(os.path.join(folder, name + ".annotation")) as handle:
        counts = dict(line.split() for line in handle if line.strip())
    annotated = sum(int(value) for key, value in counts.items() if key != "unannotated")
    pins = annotated + int(counts.get("unannotated", 0))
    with open(os.path.join(folder, name + ".clock")) as handle:
        origins = dict(line.split() for line in handle if line.strip())
    free_clock = int(origins.get("clock", 0))
    clock_pins = sum(int(count) for count in origins.values())
    cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    return cells * 1e3, groups["Macro"]["total"] * 1e3, (annotated, pins, free_clock, clock_pins)


def report(args):
    substitute = dict(pair.split("=") for pair in args.substitute)
    powers = {}
    print(f"{'test':14s} {'top mW':>9s} {'tiles mW':>9s} {'cells mW':>9s} {'banks mW':>9s}"
          f" {'annotated':>10s} {'free clock':>11s}")
    for test in TESTS:
        source = substitute.get(test, test)
        top, _, counts = level_power(os.path.join(args.work, "power", "top"), source, "dut")
        tiles = banks = 0.0
        for scope in TILES:
            cells, macro, scope_counts = level_power(os.path.join(args.work, "power", "tile"), source, scope)
            tiles += cells
            banks += macro
            counts = [total + part for total, part in zip(counts, scope_counts)]
        annotated, pins, free_clock, clock_pins = counts
        powers[test] = top + tiles
        note = f"  (activity of {source})" if source != test else ""
        print(f"{test:14s} {top:9.3f} {tiles:9.3f} {top + tiles:9.3f} {banks:9.3f}"
              f" {100.0 * annotated / pins:9.1f}% {free_clock:5d}/{clock_pins:<5d}{note}")
    print("annotated: pins set from the testbench (register outputs, clock-gate and bank pins, inputs);"
          " the rest are propagated")
    print("free clock: register clock pins that take the ungated clock, of all register clock pins")

    sources = set()
    for level in ("top", "tile"):
        folder = os.path.join(args.work, "power", level)
        for log in sorted(name for name in os.listdir(folder) if name.startswith("session_")):
            with open(os.path.join(folder, log)) as handle:
                sources.update(f"{level} {line.strip()}" for line in handle
                               if line.startswith(("layout:", "parasitics:")))
    for line in sorted(sources):
        print(line)

    names = {"workload": "full_load", "idle": "idle", "two_channels": "two_channel"}
    for test in TESTS:
        print(f"FIGURE {names[test]}_cell_power_mw {powers[test]:.3f}")
    shares = {"idle_power_share_pct": 100.0 * powers["idle"] / powers["workload"],
              "two_channel_power_share_pct": 100.0 * powers["two_channels"] / powers["workload"]}
    failed = False
    for name, value in shares.items():
        print(f"FIGURE {name} {value:.1f}")
        if value > LIMITS[name]:
            print(f"MISS {name} {value:.1f} over {LIMITS[name]:.0f}")
            failed = True
    return 1 if failed else 0


def environment_pairs(text):
    return [tuple(item.split("=", 1)) for item in shlex.split(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for traces, activity and reports")
    sub = parser.add_subparsers(dest="step", required=True)

    measuring = sub.add_parser("measure")
    measuring.add_argument("--bench", required=True, help="testbench model built with the tracing harness")
    measuring.add_argument("--period-ns", type=float, default=0.9765625)
    measuring.add_argument("--idle-window-ns", type=float, nargs=2, required=True)
    measuring.add_argument("--top-netlist", required=True)
    measuring.add_argument("--tile-netlist", required=True)
    measuring.add_argument("--layout", required=True, help="command line of the power sessions")
    measuring.add_argument("--script", required=True)
    measuring.add_argument("--top-env", type=environment_pairs, required=True, help="NAME=VALUE ... of the top")
    measuring.add_argument("--tile-env", type=environment_pairs, required=True, help="NAME=VALUE ... of the tile")

    reporting = sub.add_parser("report")
    reporting.add_argument("--substitute", action="append", default=[],
                           help="TEST=OTHER: take OTHER's activity for TEST")

    args = parser.parse_args()
    if args.step == "measure":
        measure(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
