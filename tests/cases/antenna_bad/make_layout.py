#!/usr/bin/env python3
# usage: make_layout.py KIND OUT.gds
# Cases of scripts/check_antenna_gds.py, written from the kit's cells at run
# time (no cell of the kit is kept in the repository). An sg13g2_inv_1 whose
# input carries 400 um of 0.2 um Metal2 (80 um2 on about 0.24 um2 of gate,
# a ratio near 330 against 200), and:
#   bare:  nothing else on the net                          -> must fail
#   diode: an sg13g2_antennanp joined on Metal2             -> must pass
#   above: the same diode joined only through Metal3, so
#          the gate's Metal1 and Metal2 part has no diode   -> must fail
import os
import sys

import klayout.db as kdb

KINDS = ("bare", "diode", "above")


def layer(name):
    """(layer, datatype) of a drawn layer, from the kit's layer map."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    with open(path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == name and ("NET" in fields[1].split(",") or "VIA" in fields[1].split(",")):
                return int(fields[2]), int(fields[3])
    raise SystemExit(f"no drawn {name} in {path}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in KINDS:
        raise SystemExit(f"usage: make_layout.py {{{'|'.join(KINDS)}}} OUT.gds")
    kind, out = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    top = layout.create_cell("antenna_bad")
    layers = {name: layout.layer(*layer(name)) for name in ("Metal2", "Metal3", "Via1", "Via2")}

    def box(name, x0, y0, x1, y1):
        top.shapes(layers[name]).insert(kdb.DBox(x0, y0, x1, y1))

    def via1(x, y):
        box("Via1", x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box("Metal2", x - 0.1, y - 0.15, x + 0.1, y + 0.15)

    # the gate: inv_1's input A (Metal1 0.31-0.625 x 1.52-1.85) and its wire
    top.insert(kdb.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), kdb.DTrans(0, 0)))
    via1(0.4675, 1.685)
    box("Metal2", 0.3675, 1.585, 400.3675, 1.785)
    if kind in ("diode", "above"):
        # antennanp's A (Metal1 0.405-1.05 x 0.57-1.16), the cell at x 5
        top.insert(kdb.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), kdb.DTrans(5.0, 0)))
        via1(5.7275, 0.865)
        if kind == "diode":
            box("Metal2", 5.6275, 0.715, 5.8275, 1.785)
        else:
            # Metal3 from the diode's pad to the wire, with a Via2 at each end
            box("Metal2", 5.6275, 0.615, 6.8275, 0.915)
            box("Via2", 6.6325, 0.67, 6.8225, 0.86)
            box("Metal3", 6.5275, 0.615, 6.9275, 1.785)
            box("Via2", 6.6325, 1.59, 6.8225, 1.78)
    layout.write(out)


if __name__ == "__main__":
    main()
