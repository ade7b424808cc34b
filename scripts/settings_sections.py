#!/usr/bin/env python3
# ===========================================================================
# settings_sections.py   Settings cut by stage for the rebuild rules
# ===========================================================================
"""Usage: settings_sections.py --out DIR --flow FLOW_DIR LEVEL:STAGE=SCRIPT,...

Writes DIR/LEVEL.N, the text of the first N sections of the level's
settings, for every N that a stage is given, and rewrites a file only when
its text changes, so that its date follows the content. A stage listed as
N=SCRIPT may read only variables of the first N sections, together with the
scripts that it sources; the run fails if one reads a variable of a later
section, or if a section title or a script is missing."""

import argparse
import os
import re
import sys

RULE = re.compile(r"^# -{20,}\s*$")
TITLE = re.compile(r"^# ([A-Z][A-Za-z ]+)\s*$")
SETTING = re.compile(r"^set\s+(\w+)\s", re.M)
SOURCED = re.compile(r"source\s+\$::env\(FLOW_DIR\)/(\w+\.tcl)")


def sections(path):
    """Titles and texts of the ruled sections, the banner first."""
    lines = open(path).read().splitlines(keepends=True)
    parts = [["", []]]
    index = 0
    while index < len(lines):
        title = TITLE.match(lines[index + 1]) if index + 1 < len(lines) else None
        if RULE.match(lines[index]) and title and index + 2 < len(lines) and RULE.match(lines[index + 2]):
            parts.append([title.group(1), []])
        parts[-1][1].append(lines[index])
        index += 1
    return [(title, "".join(text)) for title, text in parts]


def used_names(script, flow, seen):
    """Names that a script and the scripts it sources refer to."""
    if script in seen:
        return set()
    seen.add(script)
    path = os.path.join(flow, script)
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: no script {path}")
    text = open(path).read()
    names = set(re.findall(r"\$(?:::)?(\w+)", text)) | set(re.findall(r"::(\w+)", text))
    for line in re.findall(r"^\s*global\s+(.+)$", text, re.M):
        names.update(line.split())
    for other in SOURCED.findall(text):
        names |= used_names(other, flow, seen)
    return names


def write_if_changed(path, text):
    if os.path.isfile(path) and open(path).read() == text:
        return
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()

    failed = 0
    for entry in options.levels:
        level, _, stages = entry.partition(":")
        parts = sections(os.path.join(options.flow, "settings", f"{level}.tcl"))
        if len(parts) < 2:
            raise SystemExit(f"FAIL: {level} settings have no ruled sections")
        section_of = {}
        for number, (title, text) in enumerate(parts):
            for name in SETTING.findall(text):
                section_of.setdefault(name, (number, title))
        counts = set()
        for stage in stages.split(","):
            count, _, script = stage.partition("=")
            count = int(count)
            if count >= len(parts):
                raise SystemExit(f"FAIL: {level} settings have {len(parts) - 1} sections, {script} asks {count}")
            counts.add(count)
            for name in sorted(used_names(script, options.flow, set())):
                if name in section_of and section_of[name][0] > count:
                    number, title = section_of[name]
                    print(f"FAIL: {script} reads {name} of {level} section {number} ({title}),"
                          f" after its last section {count} ({parts[count][0]})")
                    failed = 1
        for count in sorted(counts):
            write_if_changed(os.path.join(options.out, f"{level}.{count}"),
                             "".join(text for _, text in parts[:count + 1]))
    return failed


if __name__ == "__main__":
    sys.exit(main())
