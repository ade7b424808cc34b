# ===========================================================================
# ir_levels.py   Tile and top IR drop, added per rail
# ===========================================================================

import argparse
import csv
import json
import os
import sys

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: cannot parse '{text}' as a number")


def rows(path, header=None):
    """Lines of a tab- or comma-separated file with its header checked."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    delimiter = "," if path.endswith(".csv") else "\t"
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter=delimiter, quoting=csv.QUOTE_NONE)
        names = next(reader, None)
        if names is None or (header is not None and names != header):
            raise InputError(f"{path}:1: cannot parse the header {names}")
        for fields in reader:
            if len(fields) != len(names):
                raise InputError(f"{path}:{reader.line_num}: cannot parse {delimiter.join(fields)!r}")
            yield reader.line_num, dict(zip(names, fields))


# ---------------------------------------------------------------------------
# Load of each level
# ---------------------------------------------------------------------------

def instance_power(path):
    power = []
    for line, row in rows(path):
        if not {"instance", "cell", "total_w"} <= row.keys():
            raise InputError(f"{path}: no instance, cell and total_w columns")
        power.append((row["instance"], row["cell"], number(row["total_w"], path, line)))
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def write_load(path, load):
    """Rewritten only when it changes, so that make keeps the analysis."""
    text = "instance\twatts\n" + "".join(f"{name}\t{watts:.6e}\n" for name, watts in load)
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def full_load(path):
    """Cell power of the heaviest tile and of the top's own cells in the largest full load, in W."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: cannot parse ({error})")
    for key in ("config", "probe_m", "tile_cells_max", "top_cells"):
        if key not in figures:
            raise InputError(f"{path}: no {key}")
    return figures


def load(args):
    # The sign-off runs give each instance's share of its level's cell
    # power; the power check's largest full load gives the totals.
    heaviest = full_load(args.full_load)
    tile_cells = []
    banks = 0
    replaced = 0.0
    for name, cell, watts in instance_power(args.tile_power):
        if cell == args.bank_master:
            replaced += watts
            banks += 1
        else:
            tile_cells.append((name, watts))
    top_cells = []
    tile_names = []
    for name, cell, watts in instance_power(args.top_power):
        if cell == args.tile_master:
            tile_names.append(name)
        else:
            top_cells.append((name, watts))
    if banks == 0 or not tile_names:
        raise InputError(f"found {banks} {args.bank_master} in {args.tile_power} and "
                         f"{len(tile_names)} {args.tile_master} in {args.top_power}")
    tile_factor = heaviest["tile_cells_max"] * 1e-3 / sum(watts for _, watts in tile_cells)
    top_factor = heaviest["top_cells"] * 1e-3 / sum(watts for _, watts in top_cells)

    tile = [(name, watts * tile_factor * args.scale) for name, watts in tile_cells]
    tile += [(name, args.bank_mw * 1e-3 * args.scale) for name, cell, _ in instance_power(args.tile_power)
             if cell == args.bank_master]
    tile_watts = sum(watts for _, watts in tile)
    top = [(name, watts * top_factor * args.scale) for name, watts in top_cells]
    top += [(name, tile_watts) for name in tile_names]
    top_watts = sum(watts for _, watts in top)
    tiles = len(tile_names)

    write_load(os.path.join(args.work, "ppe_tile", "load.tsv"), tile)
    write_load(os.path.join(args.work, "ppe_top", "load.tsv"), top)
    summary = {"scale": args.scale, "bank_mw": args.bank_mw, "banks": banks, "tiles": tiles,
               "bank_view_mw": replaced * 1e3, "full_load": heaviest,
               "tile_factor": tile_factor, "top_factor": top_factor,
               "tile_mw": tile_watts * 1e3, "top_cells_mw": (top_watts - tiles * tile_watts) * 1e3,
               "top_mw": top_watts * 1e3, "tile_power": args.tile_power, "top_power": args.top_power}
    with open(os.path.join(args.work, "load.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"load: {args.scale:g} x the largest full load, configuration {heaviest['config']} at M = "
          f"{heaviest['probe_m']}: every tile at the heaviest tile's {heaviest['tile_cells_max']:.3f} mW of cells "
          f"(sign-off's instance power x {tile_factor:.3f}), the top's cells at {heaviest['top_cells']:.3f} mW "
          f"(x {top_factor:.3f})")
    print(f"load: every one of {banks} banks at full access, {args.bank_mw:g} mW each"
          f" (an estimate) in place of {replaced * 1e3 / banks:.3f} mW from its typical-only view")
    print(f"load: tile {summary['tile_mw']:.2f} mW, top {summary['top_mw']:.2f} mW "
          f"({tiles} tiles and {summary['top_cells_mw']:.2f} mW of the top's own cells)")
    return 0


# ---------------------------------------------------------------------------
# Drops added over the levels
# ---------------------------------------------------------------------------

def drops(path, net, supply):
    """Drop in volts at every instance terminal of one rail."""
    found = []
    for line, row in rows(path, VOLTAGE_HEADER):
        if row["Terminal"] != net:
            raise InputError(f"{path}:{line}: terminal {row['Terminal']} is not on {net}")
        volts = number(row["Voltage"], path, line)
        drop = supply - volts if net == "VDD" else volts
        found.append((row["Instance"], number(row["X location"], path, line),
                      number(row["Y location"], path, line), drop))
    if not found:
        raise InputError(f"{path}: no instance")
    return found


def tile_names(path, master):
    names = [row["name"] for _, row in rows(path) if row["kind"] == "macro" and row["master"] == master]
    if not names:
        raise InputError(f"{path}: no {master} instance")
    return names


def total(args):
    percent = 100.0 / args.supply
    if args.load:
        with open(args.load) as handle:
            load = json.load(handle)
        print(f"load: {load['scale']:g} x full load; tile {load['tile_mw']:.2f} mW with {load['banks']} banks at"
              f" {load['bank_mw']:g} mW each (an estimate); top {load['top_mw']:.2f} mW with {load['tiles']} tiles")
    scale = load["scale"] if args.load else 1.0
    tiles = tile_names(os.path.join(args.top, "outline.tsv"), args.tile_master)
    summary = {"supply_v": args.supply, "limit_pct": args.limit_pct, "nets": {}}
    failed = False
    for net in NETS:
        tile = drops(os.path.join(args.tile, f"{net}.voltage.csv"), net, args.supply)
        top = drops(os.path.join(args.top, f"{net}.voltage.csv"), net, args.supply)

        at_pins = {name: drop for name, _, _, drop in top if name in tiles}
        missing = sorted(set(tiles) - at_pins.keys())
        if missing:
            raise InputError(f"{args.top}/{net}.voltage.csv: no drop at {' '.join(missing)}")
        cells = [entry for entry in top if entry[0] not in at_pins]

        tile_worst = max(tile, key=lambda entry: entry[3])
        cells_worst = max(cells, key=lambda entry: entry[3])
        worst_tile = max(at_pins, key=at_pins.get)
        added = tile_worst[3] + at_pins[worst_tile]

        verdict = "PASS" if added * percent <= args.limit_pct else "FAIL"
        print(f"IR {net} tile {tile_worst[3] * percent:.2f}% + top {at_pins[worst_tile] * percent:.2f}%"
              f" = {added * percent:.2f}% of {args.limit_pct:.1f}% {verdict}")
        cells_verdict = "PASS" if cells_worst[3] * percent <= args.limit_pct else "FAIL"
        print(f"IR {net} top cells {cells_worst[3] * percent:.2f}% of {args.limit_pct:.1f}% {cells_verdict}")
        failed = failed or verdict == "FAIL" or cells_verdict == "FAIL"

        # Each level against its share of the drop, which the specification
        # gives at full load
        level_worst = {"tile": tile_worst[3] * percent, "top": max(at_pins[worst_tile], cells_worst[3]) * percent}
        for level, share in (("tile", args.tile_share_pct), ("top", args.top_share_pct)):
            if share is None:
                continue
            bound = share * scale
            share_verdict = "PASS" if level_worst[level] <= bound else "FAIL"
            print(f"IR {net} {level} share {level_worst[level]:.2f}% of {bound:.2f}% ({share:g}% at full load"
                  f" x {scale:g}) {share_verdict}")
            failed = failed or share_verdict == "FAIL"

        summary["nets"][net] = {
            "tile_mv": tile_worst[3] * 1e3, "tile_at": [tile_worst[0], tile_worst[1], tile_worst[2]],
            "top_at_tiles_mv": {name: drop * 1e3 for name, drop in sorted(at_pins.items())},
            "top_cells_mv": cells_worst[3] * 1e3, "top_cells_at": list(cells_worst[:3]),
            "added_pct": added * percent, "verdict": verdict, "top_cells_verdict": cells_verdict}

    print(f"{'tile':10s} " + " ".join(f"{net + ' top %':>10s}" for net in NETS))
    for name in sorted(tiles):
        shares = [summary["nets"][net]["top_at_tiles_mv"][name] * 1e-3 * percent for net in NETS]
        print(f"{name:10s} " + " ".join(f"{share:10.2f}" for share in shares))
    for net in NETS:
        entry = summary["nets"][net]
        print(f"worst {net}: tile {entry['tile_mv']:.2f} mV at {entry['tile_at'][0]},"
              f" top cells {entry['top_cells_mv']:.2f} mV at {entry['top_cells_at'][0]}")

    with open(os.path.join(args.work, "levels.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the analysis")
    parser.add_argument("--tile-master", default="ppe_tile")
    sub = parser.add_subparsers(dest="step", required=True)

    loading = sub.add_parser("load")
    loading.add_argument("--tile-power", required=True, help="instance power of the tile at full load")
    loading.add_argument("--top-power", required=True, help="instance power of the top at full load")
    loading.add_argument("--scale", type=float, required=True)
    loading.add_argument("--bank-master", required=True)
    loading.add_argument("--bank-mw", type=float, required=True)
    loading.add_argument("--full-load", required=True, help="the power check's largest full load (JSON)")

    adding = sub.add_parser("total")
    adding.add_argument("--tile", required=True, help="folder of the tile's analysis")
    adding.add_argument("--top", required=True, help="folder of the top's analysis")
    adding.add_argument("--supply", type=float, required=True)
    adding.add_argument("--limit-pct", type=float, required=True)
    adding.add_argument("--load", help="summary of the load step")
    adding.add_argument("--tile-share-pct", type=float, help="the tile's share of the drop at full load")
    adding.add_argument("--top-share-pct", type=float, help="the top's share of the drop at full load")

    args = parser.parse_args()
    try:
        return load(args) if args.step == "load" else total(args)
    except InputError as error:
        print(f"IR FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
