#!/usr/bin/env python3
"""The base revision's floorplan, for the final revision to start from.

Reads a level's floorplan DEF of the base revision and writes the part that
the final revision keeps: the outline, rows, tracks and pins with their
shapes, and the macros (the register files, or the tiles at the top) where
they stood, as placed but not fixed.
Standard cells, nets and the power grid stay behind: the final netlist
brings its own cells and nets, and the base's grid script builds the same
grid again.

usage: floorplan_def.py BASE_DEF MACRO_PATTERN OUT_DEF
MACRO_PATTERN is a regular expression on the component's master.
"""

import re
import sys


def main():
    base, pattern, out_path = sys.argv[1:4]
    macro = re.compile(pattern)
    out = []
    section = None
    kept = dropped = 0
    statement = []
    for line in open(base):
        words = line.split()
        if section is None:
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                statement = []
                components = []
                continue
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = words[0]
                continue
            out.append(line)
            continue
        if words[:2] == ["END", section]:
            if section == "COMPONENTS":
                out.append(f"COMPONENTS {len(components)} ;\n")
                out.extend(components)
                out.append("END COMPONENTS\n")
            section = None
            continue
        if section != "COMPONENTS":
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            fields = "".join(statement).split()
            if len(fields) >= 3 and fields[0] == "-" and macro.search(fields[2]):
                # PLACED, so that the base's macro script may place them
                # again, where it put them at base.
                components.extend(re.sub(r"\+ (FIXED|FIRM|COVER)\b", "+ PLACED", part) for part in statement)
                kept += 1
            else:
                dropped += 1
            statement = []
    if section is not None:
        sys.exit(f"floorplan_def: {base} ends inside {section}")
    if kept == 0:
        sys.exit(f"floorplan_def: no component of {base} matches {pattern}")
    open(out_path, "w").write("".join(out))
    print(f"floorplan_def: {kept} macros kept, {dropped} components left out, nets and grid left out")


if __name__ == "__main__":
    main()
