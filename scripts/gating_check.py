#!/usr/bin/env python3
# ===========================================================================
# gating_check.py   Gated flop and SLVT shares of a netlist
# ===========================================================================
"""Usage: gating_check.py [--top NAME] [--min-gated PCT] [--max-slvt PCT] NETLIST...

The netlists are read together, so a level's netlist can be given with the
netlists of the blocks that it instantiates. Exits 1 on a miss."""

import argparse
import re
import sys
from collections import Counter

import netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Level:
    """Flop clock sources and cell counts of one module, its blocks included."""

    def __init__(self, module, modules, levels):
        self.module = module
        self.drivers = {}
        for instance in module.instances:
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                output = child.direction.get(pin) == "output" if child else pin in netlist.OUTPUT_PINS
                if output:
                    for bit in bits:
                        self.drivers[bit] = (instance, pin)
        for left, right in module.assigns:
            for bit, source in zip(left, right):
                self.drivers[bit] = ("alias", source)
        self.memo = {}

        # Own flops and cells
        self.sources = Counter()
        self.ungated = Counter()
        self.vt = Counter()
        for instance in module.instances:
            if instance.cell in modules:
                continue
            suffix = KIT_CELL.search(instance.cell)
            if suffix and not PHYSICAL.match(instance.cell):
                self.vt[suffix.group(1)] += 1
            if FLOP.match(instance.cell):
                source = self.trace(instance.pins["CLK"][0])
                self.sources[source] += 1
                if source != "gate":
                    self.ungated[instance.name.split(".")[0]] += 1

        # Blocks: a flop clocked from a block's pin takes the source of the
        # net on that pin here.
        for instance in module.instances:
            if instance.cell not in modules:
                continue
            child = levels.setdefault(instance.cell, Level(modules[instance.cell], modules, levels))
            self.vt.update(child.vt)
            for source, count in child.sources.items():
                if isinstance(source, tuple):
                    bits = instance.pins.get(source[1], [])
                    source = self.trace(bits[0]) if bits else "free"
                self.sources[source] += count
            for name, count in child.ungated.items():
                self.ungated[f"{instance.name}.{name}"] += count

    def trace(self, bit):
        """'gate' behind a clock gate, ('port', name) from an input, else 'free'."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = "free"
        if self.module.direction.get(bit.split("[")[0]) == "input":
            result = ("port", bit)
        elif bit not in self.drivers:
            result = "free"
        else:
            driver, pin = self.drivers[bit]
            if driver == "alias":
                result = self.trace(pin)
            elif CLOCK_GATE.match(driver.cell) and pin == "GCLK":
                result = "gate"
            elif PASS_THROUGH.match(driver.cell) and driver.pins.get("A"):
                result = self.trace(driver.pins["A"][0])
            else:
                result = "free"
        self.memo[bit] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top")
    parser.add_argument("--min-gated", type=float, default=90.0)
    parser.add_argument("--max-slvt", type=float, default=28.0)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = netlist.read(options.netlists)
    top = options.top or netlist.top_of(modules)
    sys.setrecursionlimit(100000)
    level = Level(modules[top], modules, {})

    flops = sum(level.sources.values())
    gated = level.sources["gate"]
    cells = sum(level.vt.values())
    if flops == 0 or cells == 0:
        print(f"MISS {top}: no flip-flops or no kit cells found")
        return 1
    gated_pct = 100.0 * gated / flops
    slvt_pct = 100.0 * level.vt["SL"] / cells

    print(f"Level {top}: {' '.join(options.netlists)}")
    print(f"  flip-flops          {flops:8d}")
    print(f"  behind a clock gate {gated:8d}")
    print(f"  standard cells      {cells:8d}  (taps, fillers and decaps left out)")
    for flavour in ("R", "L", "SL"):
        print(f"  _{flavour:<2} cells           {level.vt[flavour]:8d}  {100.0 * level.vt[flavour] / cells:6.2f}%")
    if level.ungated:
        print("  ungated flops by instance")
        for name, count in level.ungated.most_common(12):
            print(f"    {count:6d}  {name}")
    print(f"FIGURE gated_flops_pct {gated_pct:.2f}")
    print(f"FIGURE slvt_cells_pct {slvt_pct:.2f}")

    missed = False
    if gated_pct < options.min_gated:
        print(f"MISS gated_flops_pct {gated_pct:.2f} below {options.min_gated:g}")
        missed = True
    if slvt_pct > options.max_slvt:
        print(f"MISS slvt_cells_pct {slvt_pct:.2f} above {options.max_slvt:g}")
        missed = True
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
