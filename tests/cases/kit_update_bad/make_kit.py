#!/usr/bin/env python3
# usage: make_kit.py KIT
# Writes the layouts and extraction rules of the bad kit into its copy KIT.
# The kit's layout lacks sg13g2_dlygate4sd3_1, the platform's rules have a
# row with a word in it, and the kit's rules have no TopMetal2 tables.
import sys
from pathlib import Path

import klayout.db as kdb

kit = Path(sys.argv[1])
platform = kit / "flow" / "platforms" / "ihp-sg13g2"
reference = kit / "pdk" / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
openrcx = kit / "pdk" / "ihp-sg13g2" / "libs.tech" / "librelane" / "openrcx"
cells = ["sg13g2_buf_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
         "sg13g2_mux2_1", "sg13g2_mux2_2"]


def layout(path, names):
    drawn = kdb.Layout()
    drawn.dbu = 0.001
    metal, label = drawn.layer(8, 0), drawn.layer(8, 25)
    for number, name in enumerate(names):
        cell = drawn.create_cell(name)
        cell.shapes(metal).insert(kdb.DBox(0, 0, 0.5 + number * 0.1, 3.78))
        cell.shapes(label).insert(kdb.DText("X", 0.2, 1.0))
    path.parent.mkdir(parents=True, exist_ok=True)
    drawn.write(str(path))


def rules(path, layers, bad_row=None):
    count = 7
    text = ["Extraction Rules for OpenRCX", "", "DIAGMODEL ON", "", f"LayerCount {count}", "DensityRate 1  0", "",
            "DensityModel 0", ""]
    for layer in layers:
        tables = {
            "RESOVER": [f"RESOVER {below}" for below in range(layer)],
            "OVER": [f"OVER {below}" for below in range(layer)],
            "UNDER": [f"UNDER {above}" for above in range(layer + 1, count + 1)],
            "DIAGUNDER": [f"DIAGUNDER {above}" for above in range(layer + 1, count + 1)],
            "OVERUNDER": [f"OVER {below} UNDER {above}" for below in range(1, layer) for above in range(layer + 1, count + 1)],
        }
        for section, names in tables.items():
            if not names:
                continue
            text += [f"Metal {layer} {section}", "WIDTH Table 1 entries:  0.2", ""]
            for name in names:
                row = "0 0.26 0 0.00022" if section == "RESOVER" else "0.21 0.000117445 2.05e-05 0.00022"
                if (layer, name) == bad_row:
                    row = "0.21 0.000117445 two 0.00022"
                text += [f"Metal {layer} {name}", "DIST count 1 width 0.2", row, "END DIST", ""]
    text.append("END DensityModel 0")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


layout(platform / "gds" / "sg13g2_stdcell.gds", cells)
layout(reference / "gds" / "sg13g2_stdcell.gds", [name for name in cells if name != "sg13g2_dlygate4sd3_1"])
rules(platform / "rcx_patterns.rules", range(1, 8), bad_row=(3, "OVER 1 UNDER 5"))
rules(openrcx / "IHP_rcx_patterns.rules", range(1, 7))
