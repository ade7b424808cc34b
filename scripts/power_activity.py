# ===========================================================================
# power_activity.py   Pin activity of each level from a netlist run
# ===========================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TZ \d+\))? \(TX (\d+)\)(?: \(TB \d+\))? \(TC (\d+)\)")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE (\d+)\s*(s|ms|us|ns|ps|fs)\)")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}

# The tile's root clock gate, whose output runs only while a probe is in hand
ROOT_GATE = ("u_control.u_root_gate.u_gate", "GCLK")


def read_activity(path, scopes):
    """Duration, time unit in seconds and, for each scope, its nets and its cells' pins."""
    wanted = {tuple(scope.split("/")) for scope in scopes}
    nets = {scope: {} for scope in wanted}
    pins = {scope: {} for scope in wanted}
    duration = unit = None
    stack = []
    kinds = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1].replace("\\", ""))
                kinds.append("instance")
                continue
            if text == "(NET":
                kinds.append("net")
                continue
            if text == ")":
                if kinds and kinds.pop() == "instance":
                    stack.pop()
                continue
            match = NET.match(text)
            if match:
                scope = tuple(stack)
                name = match.group(1).replace("\\", "")
                record = tuple(int(match.group(index)) for index in (2, 3, 4, 5))
                if scope in wanted:
                    nets[scope][name] = record
                elif scope[:-1] in wanted:
                    pins[scope[:-1]][(scope[-1], name)] = record
                continue
            if kinds and kinds[-1] == "net":
                raise SystemExit(f"{path}:{number}: cannot parse {text}")
            if text.startswith("(DURATION"):
                duration = int(DURATION.match(text).group(1))
            elif text.startswith("(TIMESCALE"):
                found = TIMESCALE.match(text)
                if not found:
                    raise SystemExit(f"{path}: cannot read {text}")
                unit = int(found.group(1)) * UNITS[found.group(2)]
    if duration is None or unit is None:
        raise SystemExit(f"{path}: no DURATION or TIMESCALE")
    for scope in wanted:
        if not nets[scope]:
            raise SystemExit(f"{path}: nothing below {'/'.join(scope)}")
    return duration, unit, nets, pins


def driver_pins(module, modules):
    """Every output pin of the level's instances, with the net bit it drives."""
    drivers = []
    for instance in module.instances:
        inner = modules.get(instance.cell)
        for pin, bits in instance.pins.items():
            if inner is not None:
                if inner.direction.get(pin) != "output":
                    continue
                names = inner.bits(pin)
            else:
                if pin not in netlist.OUTPUT_PINS:
                    continue
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for name, bit in zip(names, bits):
                if not bit.startswith("1'b"):
                    drivers.append((instance.name, name, bit))
    return drivers


def level_pins(module, modules, nets, pins, cycles):
    """Activity lines of one scope, and what they cover."""
    lines = []
    unknown_names = []
    counts = {"drivers": 0, "from_nets": 0, "from_pins": 0, "missed": 0, "unknown": 0, "ports": 0,
              "x_time": 0, "known_time": 0, "x_nets": 0}

    def rate(record, name):
        low, high, unknown, toggles = record
        counts["x_time"] += unknown
        counts["known_time"] += low + high
        if unknown:
            counts["x_nets"] += 1
            unknown_names.append(name)
        if low + high == 0:
            counts["unknown"] += 1
            return 0.0, 0.5
        return toggles / cycles, high / (low + high)

    for port in module.ports:
        if module.direction.get(port) != "input":
            continue
        for bit in module.bits(port):
            if bit in nets:
                activity, duty = rate(nets[bit], bit)
                lines.append(f"port - {bit} {activity:.6g} {duty:.6g}")
                counts["ports"] += 1

    root_gate = None
    for instance, pin, net in driver_pins(module, modules):
        counts["drivers"] += 1
        if net in nets:
            record = nets[net]
            counts["from_nets"] += 1
        elif (instance, pin) in pins:
            record = pins[(instance, pin)]
            counts["from_pins"] += 1
        else:
            counts["missed"] += 1
            continue
        activity, duty = rate(record, f"{instance}/{pin}")
        lines.append(f"pin {instance} {pin} {activity:.6g} {duty:.6g}")
        if (instance, pin) == ROOT_GATE:
            root_gate = activity
    if root_gate is not None:
        counts["busy_pct"] = 100.0 * root_gate / 2.0
    counts["x_examples"] = unknown_names[:5]
    return lines, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity file of the netlist run")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period")
    parser.add_argument("--level", action="append", required=True,
                        help="MODULE:SCOPE[,SCOPE...], scopes as written in the activity file (ppe_tb/dut)")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for one activity file a scope")
    args = parser.parse_args()

    levels = [(name, scopes.split(",")) for name, scopes in (level.split(":") for level in args.level)]
    duration, unit, nets, pins = read_activity(args.activity, [scope for _, scopes in levels for scope in scopes])
    cycles = duration * unit / (args.period_ns * 1e-9)
    modules = netlist.read(args.netlist)
    os.makedirs(args.out, exist_ok=True)
    print(f"window {duration * unit * 1e9:.1f} ns, {cycles:.0f} cycles")

    summary = {"window_ns": duration * unit * 1e9, "scopes": {}}
    for name, scopes in levels:
        for scope in scopes:
            key = tuple(scope.split("/"))
            lines, counts = level_pins(modules[name], modules, nets[key], pins[key], cycles)
            target = os.path.join(args.out, scope.replace("/", ".") + ".act")
            with open(target, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            summary["scopes"][scope] = counts
            x_pct = 100.0 * counts["x_time"] / max(1, counts["x_time"] + counts["known_time"])
            busy = f"  busy {counts['busy_pct']:.1f}%" if "busy_pct" in counts else ""
            print(f"{scope:20s} driver pins {counts['drivers'] - counts['missed']}/{counts['drivers']}"
                  f"  unknown throughout {counts['unknown']}  unknown time {x_pct:.1f}%"
                  f"  input ports {counts['ports']}{busy}")
    with open(os.path.join(args.out, "coverage.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    # The window starts after reset, so a net at X there has no defined
    # activity, and counting it as quiet would understate the power.
    unknown = {scope: counts for scope, counts in summary["scopes"].items() if counts["x_nets"]}
    for scope, counts in unknown.items():
        print(f"X: {counts['x_nets']} nets of {scope} are unknown for part of the window,"
              f" {counts['unknown']} of them throughout; for example {', '.join(counts['x_examples'])}")
    if unknown:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
