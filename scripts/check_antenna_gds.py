#!/usr/bin/env python3
# usage: check_antenna_gds.py LAYOUT.gds TOP_CELL WORK_DIR [THREADS]
#
# Antenna ratios of the layout as drawn, the SRAM macros' own metal and gates
# included. The sign-off's antenna check reads the routed wires of the
# database (check_antennas), where a macro pin is a gate area and a partial
# metal area of its abstract, and its DRC leaves antennas aside. This check
# runs the kit's KLayout antenna deck on the GDS, in a stricter form written
# into WORK_DIR from the kit's own deck: on each metal layer, a net's
# diffusion (a diode or a driver) counts only if the metal up to that layer
# joins it, where the kit's deck lets a diode anywhere on the net protect
# every layer. Every net is then judged against the cumulative ratio without
# a diode (200), and a gate whose lower part reaches a driver only through a
# higher layer is judged on that lower part alone.
#
# It fails on any marker of the deck, on a deck whose text no longer holds
# the lines that the stricter form replaces, and on a run that does not end
# with a readable report naming every metal layer's rule.
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
TIMEOUT_S = 4 * 3600
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

# the kit's text, its stricter form, and how often the text must occur
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
)


def fail(check, text):
    print(f"FAIL {check}: {text}")
    return 1


def strict_deck(work):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECK)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.exists(source):
        return None, f"no antenna deck at {source}"
    text = open(source).read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            return None, f"the kit's antenna deck holds '{old}' {found} times, not {count}"
        text = text.replace(old, new)
    lines, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text)
    if count != 1:
        return None, f"the kit's antenna deck sets script_dir {count} times, not once"
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as deck:
        deck.write(lines)
    return path, None


def main():
    if len(sys.argv) < 4:
        return fail("setup", "usage: check_antenna_gds.py LAYOUT.gds TOP_CELL WORK_DIR [THREADS]")
    # klayout reads the deck's paths from its own folder: absolute paths
    gds, top, work = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
    threads = sys.argv[4] if len(sys.argv) > 4 else "4"
    if not os.path.exists(gds):
        return fail("setup", f"no layout {gds}")
    os.makedirs(work, exist_ok=True)
    deck, problem = strict_deck(work)
    if deck is None:
        return fail("setup", problem)
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    try:
        with open(log, "w") as out:
            run = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return fail("setup", "no klayout on the PATH")
    except subprocess.TimeoutExpired:
        return fail("antenna_run", f"the deck ran past {TIMEOUT_S} s (log {log})")
    if run.returncode != 0:
        return fail("antenna_run", f"klayout ended with {run.returncode} (log {log})")
    if not os.path.exists(report):
        return fail("antenna_run", f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        return fail("antenna_run", f"report {report} unreadable: {error}")

    categories = [c.findtext("name") for c in root.iter("category")]
    missing = [m for m in METALS if f"Ant.b_{m}" not in categories]
    if missing:
        return fail("antenna_run", f"report names no rule Ant.b for {', '.join(missing)}")
    items = root.find("items")
    markers = {}
    places = {}
    gates = {}
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "?").strip("'")
        markers[category] = markers.get(category, 0) + 1
        values = [v.text or "" for v in item.iter("value")]
        places.setdefault(category, []).extend(values[:1])
        # the cumulative ratio of the rule's layer, from the marker's properties
        layer = category.split("_", 1)[-1]
        key = RATIOS.get(layer)
        ratio = None
        for value in values[1:]:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found and found.group(1) == key:
                ratio = float(found.group(2))
        corner = re.match(r"polygon: \(([-\d.]+),([-\d.]+)", values[0]) if values else None
        if corner and ratio is not None:
            spot = (round(float(corner.group(1)), 1), round(float(corner.group(2)), 1))
            lowest = gates.get(spot, (ratio, layer))
            gates[spot] = (max(ratio, lowest[0]), layer if METALS.index(layer) < METALS.index(lowest[1]) else lowest[1])
    print(f"antenna_gds: {len(categories)} rules of the deck, {sum(markers.values())} markers, top {top}, {gds}")
    failures = 0
    for category in sorted(markers):
        failures += fail("antenna_gds", f"{category}: {markers[category]} markers, first {places[category][0][:160]}")
    for (x, y), (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"  gate polygon at x {x} y {y} um: cumulative ratio {ratio:.1f} from {layer} on")
    if failures:
        return 1
    print("PASS antenna_gds: no marker on any rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
