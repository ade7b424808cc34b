#!/usr/bin/env python3
# ===========================================================================
# release_manifest.py   Hashes of a release's routed databases
# ===========================================================================
"""Usage:
    release_manifest.py write --release N --commit SHA --build DIR --out FILE [--final LEVEL=STEM]...
    release_manifest.py commit FILE
    release_manifest.py check FILE DIR
    release_manifest.py file FILE LEVEL KIND

write records the size and SHA-256 of each level's routed database, DEF,
netlist and SPEF under DIR, named 13_final.* or, for a patched level, by
the stem that --final gives (for example ppe_tile=eco/14_eco). commit prints the commit that a manifest names.
check hashes the same files under DIR, prints a FAULT line for each one
that is missing or differs, and exits 1 if any does or if a line of the
manifest cannot be read. file prints the one file of a level and kind (def,
v, odb, spef) that a manifest names."""

import argparse
import hashlib
import os
import re
import sys

LEVELS = ("ppe_tile", "ppe_top")
KINDS = ("odb", "def", "v", "spef")
COLUMNS = "level\tfile\tbytes\tsha256"
ROW = re.compile(r"^(\w+)\t([\w./]+)\t(\d+)\t([0-9a-f]{64})$")
COMMIT = re.compile(r"^# commit\s+([0-9a-f]{40})$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(options):
    if not re.fullmatch(r"[0-9a-f]{40}", options.commit):
        raise SystemExit(f"FAIL: commit {options.commit} is not a full hash")
    lines = [
        f"# Routed databases of release {options.release}",
        "# Written by scripts/release_manifest.py (make release-manifest). Not to be edited.",
        f"# commit    {options.commit}",
        "# The GDS is left out, because its header holds the time it was written.",
        COLUMNS,
    ]
    stems = {level: "13_final" for level in LEVELS}
    for item in options.final:
        level, _, stem = item.partition("=")
        if level not in stems or not stem:
            raise SystemExit(f"FAIL: --final {item} names no level and stem")
        stems[level] = stem
    for level in LEVELS:
        for name in (f"{stems[level]}.{kind}" for kind in KINDS):
            path = os.path.join(options.build, level, name)
            if not os.path.isfile(path):
                raise SystemExit(f"FAIL: no {path}")
            lines.append(f"{level}\t{name}\t{os.path.getsize(path)}\t{digest(path)}")
    with open(options.out + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(options.out + ".part", options.out)
    print(f"wrote {options.out}: {len(LEVELS) * len(KINDS)} files of commit {options.commit}")


def read(path):
    commit = None
    rows = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = COMMIT.match(line)
        if match:
            commit = match.group(1)
        elif line.startswith("#") or line == COLUMNS:
            continue
        else:
            match = ROW.match(line)
            if not match:
                raise SystemExit(f"FAIL: {path} line {number} is not a row: {line!r}")
            rows.append((match.group(1), match.group(2), int(match.group(3)), match.group(4)))
    if commit is None:
        raise SystemExit(f"FAIL: {path} names no commit")
    if not rows:
        raise SystemExit(f"FAIL: {path} lists no file")
    return commit, rows


def check(options):
    _, rows = read(options.manifest)
    faults = 0
    for level, name, size, sha in rows:
        path = os.path.join(options.build, level, name)
        if not os.path.isfile(path):
            print(f"FAULT {level}/{name}: missing under {options.build}")
            faults += 1
        elif os.path.getsize(path) != size or digest(path) != sha:
            print(f"FAULT {level}/{name}: {os.path.getsize(path)} bytes, sha256 {digest(path)[:16]}..."
                  f" where the manifest has {size} bytes, sha256 {sha[:16]}...")
            faults += 1
        else:
            print(f"match {level}/{name}")
    if faults:
        print(f"FAIL {faults} of {len(rows)} files differ from {options.manifest}")
        return 1
    print(f"PASS {len(rows)} files equal {options.manifest}")
    return 0


def name_file(options):
    _, rows = read(options.manifest)
    names = [name for level, name, _, _ in rows if level == options.level and name.endswith("." + options.kind)]
    if len(names) != 1:
        print(f"FAIL: {options.manifest} lists {len(names)} {options.kind} files of {options.level}")
        return 1
    print(names[0])
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--release", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--build", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--final", action="append", default=[])
    namer = commands.add_parser("commit")
    namer.add_argument("manifest")
    checker = commands.add_parser("check")
    checker.add_argument("manifest")
    checker.add_argument("build")
    finder = commands.add_parser("file")
    finder.add_argument("manifest")
    finder.add_argument("level")
    finder.add_argument("kind")
    options = parser.parse_args()

    if options.command == "write":
        write(options)
        return 0
    if options.command == "commit":
        print(read(options.manifest)[0])
        return 0
    if options.command == "file":
        return name_file(options)
    return check(options)


if __name__ == "__main__":
    sys.exit(main())
