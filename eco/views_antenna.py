# usage: openroad -python -no_init -exit eco/views_antenna.py --odb DB --lef IN.lef --out OUT.lef --figures OUT.json
# Writes the antenna figures of every signal pin into the abstract, and the
# same figures to a side file that eco/views_check.py compares with.
import argparse
import json
import sys

import odb


def union_area(rects):
    """Area covered by rectangles (x0, y0, x1, y1), overlaps counted once."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        start = top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                if top is not None:
                    covered += top - start
                start, top = bottom, upper
            else:
                top = max(top, upper)
        if top is not None:
            covered += top - start
        total += covered * (right - left)
    return total


def net_shapes(bterm):
    """Metal rectangles and cut areas of a port's net, by layer name."""
    metal = {}
    cuts = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            metal.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = bterm.getNet().getWire()
    if wire is None:
        return metal, cuts
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                metal.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            origin = via.getBBox()
            dx = shape.xMin() - origin.xMin()
            dy = shape.yMin() - origin.yMin()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                rect = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
                if layer.getType() == "CUT":
                    cuts[layer.getName()] = cuts.get(layer.getName(), 0) + (rect[2] - rect[0]) * (rect[3] - rect[1])
                else:
                    metal.setdefault(layer.getName(), []).append(rect)
    return metal, cuts


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", required=True)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    square = float(units * units)

    # Every ratio rule of the kit is of the default (OXIDE1) model, so the
    # pins carry that model alone.
    oxide2 = [layer.getName() for layer in tech.getLayers() if layer.hasOxide2AntennaRule()]
    if oxide2:
        sys.exit(f"views_antenna: layers {oxide2} have OXIDE2 rules, which this script does not write")
    ruled = {layer.getName() for layer in tech.getLayers() if layer.hasDefaultAntennaRule()}

    pins = {}
    errors = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        net = bterm.getNet()
        if net is None:
            errors.append(f"port {name} has no net")
            continue

        gate = 0.0
        diff = 0.0
        cells = []
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_gate = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
            pin_diff = largest(mterm.getDiffArea())
            if not pin_gate and not pin_diff:
                errors.append(f"port {name}: {mterm.getMaster().getName()}/{mterm.getName()} has no antenna area")
            gate += pin_gate
            diff += pin_diff
            cells.append(f"{iterm.getInst().getName()}/{mterm.getName()} {mterm.getMaster().getName()}")
        others = [other.getName() for other in net.getBTerms() if other.getName() != bterm.getName()]
        if others:
            errors.append(f"port {name} shares its net with ports {others}")

        metal, cuts = net_shapes(bterm)
        pins[name] = {
            "direction": bterm.getIoType(),
            "gate_area": round(gate, 6),
            "diff_area": round(diff, 6),
            "metal_area": {layer: round(union_area(rects) / square, 6) for layer, rects in sorted(metal.items())},
            "cut_area": {layer: round(area / square, 6) for layer, area in sorted(cuts.items()) if layer in ruled},
            "cells": sorted(cells),
        }
        if bterm.getIoType() == "OUTPUT" and not diff:
            errors.append(f"output {name} has no driver with a diffusion area")

    if errors:
        for error in errors:
            print(f"views_antenna: {error}")
        sys.exit(1)

    # figures go after USE of each signal pin, in the order of LEF 5.8
    lines = []
    pending = set(pins)
    pin = None
    with open(arguments.lef) as lef:
        for line in lef:
            lines.append(line)
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1].replace("\\", "")
            elif words[:2] == ["USE", "SIGNAL"] and pin is not None:
                if pin not in pins:
                    sys.exit(f"views_antenna: {arguments.lef} has pin {pin}, which the database lacks")
                figures = pins[pin]
                for layer, area in figures["metal_area"].items():
                    lines.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;\n")
                for layer, area in figures["cut_area"].items():
                    lines.append(f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;\n")
                if figures["diff_area"]:
                    lines.append(f"    ANTENNADIFFAREA {figures['diff_area']:.4f} ;\n")
                if figures["direction"] != "OUTPUT" or figures["gate_area"]:
                    lines.append("    ANTENNAMODEL OXIDE1 ;\n")
                    lines.append(f"      ANTENNAGATEAREA {figures['gate_area']:.4f} ;\n")
                pending.discard(pin)
                pin = None
    if pending:
        sys.exit(f"views_antenna: {len(pending)} signal ports have no pin in {arguments.lef}, first {sorted(pending)[0]}")

    with open(arguments.out, "w") as out:
        out.writelines(lines)
    with open(arguments.figures, "w") as figures:
        json.dump({"generator": "eco/views_antenna.py", "database": arguments.odb,
                   "libraries": [lib.getName() for lib in db.getLibs()], "pins": pins}, figures, indent=1)
        figures.write("\n")

    inputs = [(p["gate_area"], n) for n, p in pins.items() if p["direction"] != "OUTPUT"]
    outputs = [(p["diff_area"], n) for n, p in pins.items() if p["direction"] == "OUTPUT"]
    metals = [(sum(p["metal_area"].values()), n) for n, p in pins.items()]
    single = sum(1 for p in pins.values() if len(p["cells"]) == 1)
    print(f"views_antenna: {len(pins)} signal pins, {single} of them on a net with one cell pin")
    print(f"views_antenna: largest gate area {max(inputs)[0]:.4f} um2 on {max(inputs)[1]}, "
          f"smallest diffusion area {min(outputs)[0]:.4f} um2 on {min(outputs)[1]}, "
          f"largest metal area {max(metals)[0]:.4f} um2 on {max(metals)[1]}")


main()
