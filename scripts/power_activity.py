# ===========================================================================
# power_activity.py   Pin activity of each level from testbench SAIF
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
DURATION = re.compile(r"^\(DURATION (\d+)\)")
BENCH_ROOT = "TOP/ppe_tb/"


def read_saif(path):
    """Duration and, for every traced bit below the bench, its high time and toggles."""
    duration = None
    bits = {}
    scopes = []
    kinds = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text.split()[1].replace("\\", ""))
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    scopes.pop()
            elif text.startswith("(DURATION"):
                duration = int(DURATION.match(text).group(1))
            else:
                match = NET.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    bits["/".join(scopes + [name])] = (int(match.group(3)), int(match.group(4)))
    if duration is None:
        raise SystemExit(f"{path}: no DURATION")
    return duration, bits


def window(start_path, end_path):
    """Activity between the two stop times, as toggles and high time."""
    end_duration, end_bits = read_saif(end_path)
    if start_path is None:
        return end_duration, end_bits
    start_duration, start_bits = read_saif(start_path)
    bits = {}
    for name, (high, toggles) in end_bits.items():
        start_high, start_toggles = start_bits.get(name, (0, 0))
        bits[name] = (high - start_high, toggles - start_toggles)
    return end_duration - start_duration, bits


def register_name(instance):
    """RTL bit of a register from its mapped instance name."""
    return instance.split("$", 1)[0] if "$" in instance else None


def level_pins(module, scope, bits, steps_per_cycle, duration):
    """Pin lines of one level instance, with counts of mapped and missed cells."""
    prefix = BENCH_ROOT + scope + "/"
    lines = []
    counts = {"registers": 0, "registers_missed": 0, "gates": 0, "gates_missed": 0, "macros": 0, "ports": 0}

    def rate(high, toggles):
        return toggles * steps_per_cycle / duration, high / duration

    for port in module.ports:
        if module.direction.get(port) != "input":
            continue
        for bit in module.bits(port):
            if prefix + bit in bits:
                activity, duty = rate(*bits[prefix + bit])
                lines.append(f"port - {bit} {activity:.6g} {duty:.6g}")
                counts["ports"] += 1

    scoped = {}
    for name in bits:
        if name.startswith(prefix):
            head, _, net = name[len(prefix):].rpartition("/")
            scoped.setdefault(head, []).append(net)

    for instance in module.instances:
        cell = instance.cell
        path = instance.name.replace(".", "/")
        if "QN" in instance.pins or "Q" in instance.pins:
            register = register_name(instance.name)
            key = prefix + register.replace(".", "/") if register else None
            if key not in bits:
                counts["registers_missed"] += 1
                continue
            activity, duty = rate(*bits[key])
            for pin, pin_duty in (("Q", duty), ("QN", 1.0 - duty)):
                if pin in instance.pins:
                    lines.append(f"pin {instance.name} {pin} {activity:.6g} {pin_duty:.6g}")
            counts["registers"] += 1
        elif cell.startswith("ICG") or cell.startswith("fakeram"):
            nets = scoped.get(path, [])
            kind = "gates" if cell.startswith("ICG") else "macros"
            if not nets:
                if kind == "gates":
                    counts["gates_missed"] += 1
                continue
            for net in nets:
                activity, duty = rate(*bits[prefix + path + "/" + net])
                lines.append(f"pin {instance.name} {net} {activity:.6g} {duty:.6g}")
            counts[kind] += 1
    return lines, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", help="SAIF written up to the window's start")
    parser.add_argument("--end", required=True, help="SAIF written up to the window's end")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period")
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:NETLIST:SCOPE[,SCOPE...] (scopes below the bench, e.g. dut/u_tile_0)")
    parser.add_argument("--out", required=True, help="folder for one activity file a scope")
    args = parser.parse_args()

    duration, bits = window(args.start, args.end)
    steps_per_cycle = args.period_ns * 1000.0
    os.makedirs(args.out, exist_ok=True)
    print(f"window {duration / 1000.0:.1f} ns, {len(bits)} bits")

    for level in args.level:
        name, path, scopes = level.split(":")
        module = netlist.read([path])[name]
        for scope in scopes.split(","):
            lines, counts = level_pins(module, scope, bits, steps_per_cycle, duration)
            target = os.path.join(args.out, scope.replace("/", ".") + ".act")
            with open(target, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            mapped = counts["registers"]
            total = mapped + counts["registers_missed"]
            print(f"{scope:14s} registers {mapped}/{total}  clock gates {counts['gates']}"
                  f"/{counts['gates'] + counts['gates_missed']}  macros {counts['macros']}"
                  f"  input ports {counts['ports']}")


if __name__ == "__main__":
    main()
