#!/usr/bin/env python3
# usage: macro_antenna_lef.py TECH.lef OUT_DIR MACRO.lef [MACRO.lef ...]
#
# Run-time copies of the SRAM macros' LEF abstracts whose input pins carry the
# macro's own wire in their antenna gate area. The flow reads these copies in
# place of the kit's files, and writes into OUT_DIR only a file whose content
# differs, so that an unchanged copy leaves the flow's stages alone.
#
# The router's antenna check (check_antennas, repair_antennas) takes a macro
# input pin's ANTENNAGATEAREA as the gate and leaves out the pin's
# ANTENNAPARTIALMETALAREA, the macro's own wire up to its gates. On the GDS
# that wire counts: on run 66's base, A_ADDR[0] of tone bank 0 (odd) read
# 226.3 on Metal3 in the kit's antenna deck, 44.3 of it from the macro's
# Metal2 (8.90 um2 on a gate of 0.20085 um2), where the router read 180.7.
#
# With the pin's own ratio r (the largest ANTENNAMAXAREACAR that the LEF gives
# the pin, on any layer, or else its ANTENNAPARTIALMETALAREA over its smallest
# ANTENNAGATEAREA) and the routing layers' cumulative limit R of the
# technology LEF, a routed metal area A with a drawn ratio (A + r * g) / g at
# or above R is the same as A / g' at or above R for g' = g * (1 - r / R).
# The copy states each of the pin's gate areas times (1 - r / R) and times
# (1 - HEADROOM), so the router reads every such pin HEADROOM stricter than
# that: the LEF's figures and the drawn layout differ by a little (45.2
# against 45.5 for A_ADDR[0]). A pin whose factor would not be positive stops
# the script.
import os
import re
import sys

HEADROOM = 0.05


def cumulative_limit(tech_lef):
    """The cumulative area ratio of the routing layers, which must agree."""
    limits = set()
    layer = None
    kind = None
    with open(tech_lef) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[0] == "ANTENNACUMAREARATIO" and kind == "ROUTING":
                limits.add(float(words[1]))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if len(limits) != 1:
        sys.exit(f"macro_antenna_lef: routing layers' ANTENNACUMAREARATIO in {tech_lef}: {sorted(limits)}, expected one value")
    return limits.pop()


def rewrite(text, limit, name):
    """The LEF text with each input pin's gate area replaced, and a count."""
    out = []
    pin = None
    lines = []
    changed = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if pin is None:
            if len(words) == 2 and words[0] == "PIN":
                pin = words[1]
                lines = [line]
            else:
                out.append(line)
            continue
        lines.append(line)
        if words[:2] == ["END", pin]:
            block, n = rewrite_pin(pin, lines, limit, name)
            out.extend(block)
            changed += n
            pin = None
    if pin is not None:
        sys.exit(f"macro_antenna_lef: {name}: pin {pin} has no END")
    return "".join(out), changed


def rewrite_pin(pin, lines, limit, name):
    direction = None
    gates = []
    partial = 0.0
    car = {}
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "DIRECTION":
            direction = words[1]
        elif words[0] == "ANTENNAGATEAREA":
            gates.append(float(words[1]))
        elif words[0] == "ANTENNAPARTIALMETALAREA":
            partial += float(words[1])
        elif words[0] == "ANTENNAMAXAREACAR":
            car[words[3]] = max(car.get(words[3], 0.0), float(words[1]))
    if direction != "INPUT" or not gates:
        return lines, 0
    if car:
        own = max(car.values())
    else:
        own = partial / min(gates)
    factor = (1.0 - own / limit) * (1.0 - HEADROOM)
    if factor <= 0:
        sys.exit(f"macro_antenna_lef: {name} {pin}: own ratio {own:.1f} leaves no gate area under {limit}")
    out = []
    for line in lines:
        m = re.match(r"(\s*ANTENNAGATEAREA\s+)(\S+)(.*)", line, re.S)
        if m:
            out.append(f"{m.group(1)}{float(m.group(2)) * factor:.6f}{m.group(3)}")
        else:
            out.append(line)
    return out, 1


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__ if __doc__ else "usage: macro_antenna_lef.py TECH.lef OUT_DIR MACRO.lef [MACRO.lef ...]")
    tech, out_dir, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    limit = cumulative_limit(tech)
    os.makedirs(out_dir, exist_ok=True)
    for lef in lefs:
        name = os.path.basename(lef)
        with open(lef) as f:
            text = f.read()
        new, changed = rewrite(text, limit, name)
        if changed == 0:
            sys.exit(f"macro_antenna_lef: {name}: no input pin with an antenna gate area")
        header = (f"# Generated by scripts/macro_antenna_lef.py from {lef}: each input pin's\n"
                  f"# ANTENNAGATEAREA carries the macro's own wire (limit {limit:g}, headroom {HEADROOM:g});\n"
                  f"# {changed} pins changed, nothing else.\n")
        new = header + new
        path = os.path.join(out_dir, name)
        old = None
        if os.path.exists(path):
            with open(path) as f:
                old = f.read()
        if old != new:
            with open(path + ".new", "w") as f:
                f.write(new)
            os.replace(path + ".new", path)
        print(f"macro_antenna_lef: {name}: {changed} input pins, written to {path}" + ("" if old != new else " (unchanged)"))


if __name__ == "__main__":
    main()
