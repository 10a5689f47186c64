"""Swap the kit update's withdrawn cells in a gate-level netlist.

The rules are those of eco/eco.tcl, so the synthesized netlist that the ECO's
sign-off reads holds the same cells as the ECO database. Every replacement has
the pins of the cell that it replaces.
"""

import argparse
import fnmatch
import json
import re
import sys

RULES = [("sg13g2_dlygate*", "sg13g2_buf_2"), ("sg13g2_mux2_1", "sg13g2_mux2_2")]


def replacement(cell):
    for pattern, name in RULES:
        if fnmatch.fnmatchcase(cell, pattern):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()

    with open(args.manifest) as file:
        withdrawn = json.load(file)["withdrawn"]
    if not withdrawn:
        sys.exit("swap_netlist: the manifest lists no withdrawn cell")
    missing = [cell for cell in withdrawn if replacement(cell) is None]
    if missing:
        sys.exit(f"swap_netlist: no replacement for {', '.join(missing)}")

    instance = re.compile(r"^(\s*)(\S+)(\s+\S+\s*\()")
    counts = {cell: 0 for cell in withdrawn}
    lines = []
    with open(args.netlist) as file:
        for line in file:
            match = instance.match(line)
            if match and match.group(2) in counts:
                counts[match.group(2)] += 1
                line = match.group(1) + replacement(match.group(2)) + line[match.end(2):]
            lines.append(line)
    with open(args.out, "w") as file:
        file.writelines(lines)
    for cell, count in counts.items():
        print(f"swap_netlist: {cell} -> {replacement(cell)}: {count} instances")


if __name__ == "__main__":
    main()
