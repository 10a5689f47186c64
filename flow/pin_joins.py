# usage: openroad -python -no_init -exit flow/pin_joins.py --odb DB --out LIST
# Lists the signal ports whose cell diffusion (an input's diode, an output's
# driver) is joined to the pin only through layers above the pin's layer:
# the layers that eco/views_check.py's antenna rules 1 and 2 judge. One port
# a line, with the pin's layer, the layer at which the diffusion joins and
# the cell pins (instance/pin) that hold it.
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from views_antenna import diffusion_by_layer, net_shapes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    routing = sorted(((layer.getName(), layer.getRoutingLevel()) for layer in db.getTech().getLayers()
                      if layer.getType() == "ROUTING"), key=lambda entry: entry[1])
    names = [name for name, _ in routing]

    rows = []
    ports = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        ports += 1
        pin_layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if len(pin_layers) != 1:
            sys.exit(f"pin_joins: port {bterm.getName()} has pins on {sorted(pin_layers)}")
        pin_layer = pin_layers.pop()
        cell_pieces = []
        cell_diffusion = {}
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND") or not mterm.getDiffArea():
                continue
            node = f"{iterm.getInst().getName()}/{mterm.getName()}"
            cell_diffusion[node] = [(value, layer.getRoutingLevel() if layer else 0) for value, layer in mterm.getDiffArea()]
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    cell_pieces.append((node, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                                        layer.getRoutingLevel()))
        if not cell_diffusion:
            continue
        _, _, pieces = net_shapes(bterm)
        joined, _ = diffusion_by_layer(pieces + cell_pieces, cell_diffusion, routing)
        total = joined[names[-1]]
        if joined[pin_layer] + 1e-9 >= total:
            continue
        at = next((name for name in names if joined[name] + 1e-9 >= total), "none")
        rows.append(" ".join([bterm.getName(), pin_layer, at] + sorted(cell_diffusion)))
    with open(arguments.out, "w") as out:
        out.write("".join(row + "\n" for row in rows))
    print(f"pin_joins: {len(rows)} of {ports} signal ports join their cells' diffusion above the pin's layer")


main()
