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
    """Metal rectangles and cut areas of a port's net by layer name, and its
    pieces as (node, layer, rect, routing level at which the piece is made)."""
    metal = {}
    cuts = {}
    pieces = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            metal.setdefault(layer.getName(), []).append(rect)
            pieces.append(("pin", layer.getName(), rect, layer.getRoutingLevel()))
    wire = bterm.getNet().getWire()
    if wire is None:
        return metal, cuts, pieces
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            count += 1
            shape = item.shape
            if not shape.isVia():
                layer = shape.getTechLayer()
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                metal.setdefault(layer.getName(), []).append(rect)
                pieces.append((("wire", count), layer.getName(), rect, layer.getRoutingLevel()))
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
                    # both enclosures are one node, so the via joins its
                    # metals once the upper one is made
                    metal.setdefault(layer.getName(), []).append(rect)
                    pieces.append((("via", count), layer.getName(), rect, layer.getRoutingLevel()))
    return metal, cuts, pieces


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def diffusion_by_layer(pieces, cells, layers):
    """Diffusion joined to the pin with the layers up to each routing layer
    made, from a union-find over touching pieces on one layer, and the cell
    pins that the whole net leaves apart from the pin."""
    parent = {}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    placed = {}
    joined = {}
    for name, level in layers:
        for node, piece_layer, rect, made in pieces:
            if made != level:
                continue
            parent.setdefault(node, node)
            same = placed.setdefault(piece_layer, [])
            for other, other_rect in same:
                if touching(rect, other_rect):
                    parent[find(other)] = find(node)
            same.append((node, rect))
        if "pin" not in parent:
            joined[name] = 0.0
            continue
        root = find("pin")
        area = 0.0
        for node, entries in cells.items():
            if node in parent and find(node) == root:
                area += max((value for value, at in entries if at <= level), default=0.0)
        joined[name] = area
    root = find("pin") if "pin" in parent else None
    apart = [node for node in cells if node not in parent or find(node) != root]
    return joined, apart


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
    routing = sorted(((layer.getName(), layer.getRoutingLevel()) for layer in tech.getLayers()
                      if layer.getType() == "ROUTING"), key=lambda entry: entry[1])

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
        cell_pieces = []
        cell_diffusion = {}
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

            # a diffusion area that names no layer is joined wherever the
            # cell pin is
            node = cells[-1]
            cell_diffusion[node] = [(value, layer.getRoutingLevel() if layer else 0) for value, layer in mterm.getDiffArea()]
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    cell_pieces.append((node, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                                        layer.getRoutingLevel()))
        others = [other.getName() for other in net.getBTerms() if other.getName() != bterm.getName()]
        if others:
            errors.append(f"port {name} shares its net with ports {others}")

        metal, cuts, pieces = net_shapes(bterm)
        joined, apart = diffusion_by_layer(pieces + cell_pieces, cell_diffusion, routing)
        if apart:
            errors.append(f"port {name}: the net's shapes leave {len(apart)} cell pins apart from the pin, first {apart[0]}")
        elif abs(joined[routing[-1][0]] - diff) > 1e-6:
            errors.append(f"port {name}: {joined[routing[-1][0]]:.4f} um2 of diffusion joined on {routing[-1][0]}, "
                          f"the cells have {diff:.4f}")
        pins[name] = {
            "direction": bterm.getIoType(),
            "gate_area": round(gate, 6),
            "diff_area": round(diff, 6),
            "metal_area": {layer: round(union_area(rects) / square, 6) for layer, rects in sorted(metal.items())},
            "cut_area": {layer: round(area / square, 6) for layer, area in sorted(cuts.items()) if layer in ruled},
            "diff_area_by_layer": {layer: round(area, 6) for layer, area in joined.items()},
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
                    for layer, area in figures["diff_area_by_layer"].items():
                        lines.append(f"    ANTENNADIFFAREA {area:.4f} LAYER {layer} ;\n")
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


if __name__ == "__main__":
    main()
