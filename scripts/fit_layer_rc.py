#!/usr/bin/env python3
"""Fit wire capacitance per micron and layer to an extracted routed layout.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef

Reads the routed length of every signal net on Metal2 to Metal5 from the DEF
and the net's total capacitance from the SPEF of the flow's extraction, and
fits capacitance per micron and layer by least squares over nets longer than
20 um. It prints the fit beside the platform's layer values and the spread of
extracted over estimated capacitance for both. flow/layer_rc.tcl holds the
fit of run 10's routed layout (the figures are copied from this output).
Exits non-zero when a file is missing or no net is matched.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# the platform's set_layer_rc capacitance in pF/um, Metal2 to Metal5
PLATFORM = [1.69121e-04, 1.82832e-04, 1.66454e-04, 8.57431e-05]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(Metal\d)\s+(?:\d+\s+)?(.*)")


def routed_lengths(path):
    lengths = {}
    net = None
    in_nets = False
    units = None
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                continue
            match = SEGMENT.match(text)
            if not match or net is None or match.group(1) not in LAYERS:
                continue
            rest = match.group(2)
            if "RECT" in rest:
                continue
            points = POINT.findall(rest)
            if len(points) < 2:
                continue
            x0, y0 = float(points[0][0]), float(points[0][1])
            total = 0.0
            for x, y in points[1:]:
                x1 = x0 if x == "*" else float(x)
                y1 = y0 if y == "*" else float(y)
                total += abs(x1 - x0) + abs(y1 - y0)
                x0, y0 = x1, y1
            lengths[net][LAYERS.index(match.group(1))] += total
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    return {n: [v / units for v in ls] for n, ls in lengths.items()}


def net_caps(path):
    names = {}
    caps = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    caps = net_caps(sys.argv[2])
    rows, extracted = [], []
    for net, cap in caps.items():
        if net in lengths and sum(lengths[net]) > 20:
            rows.append(lengths[net])
            extracted.append(cap)
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets matched between the DEF and the SPEF")
    a = np.array(rows)
    c = np.array(extracted)
    fit = np.linalg.lstsq(a, c, rcond=None)[0]
    print(f"nets fitted: {len(rows)}")
    for layer, value, platform in zip(LAYERS, fit, PLATFORM):
        print(f"{layer}: fit {value:.4e} pF/um, platform {platform:.4e} ({value / platform:.2f}x)")
    for label, model in (("fit", fit), ("platform", np.array(PLATFORM))):
        ratio = c / (a @ model)
        long_nets = a.sum(1) > 500
        print(f"extracted / {label} estimate, 5/25/50/75/95%: all "
              + " ".join(f"{v:.2f}" for v in np.percentile(ratio, [5, 25, 50, 75, 95]))
              + "; nets over 500 um " + " ".join(f"{v:.2f}" for v in np.percentile(ratio[long_nets], [5, 25, 50, 75, 95])))
    share = a[a.sum(1) > 500].sum(0)
    print("layer share of nets over 500 um: " + " ".join(f"{l} {s:.2f}" for l, s in zip(LAYERS, share / share.sum())))


if __name__ == "__main__":
    main()
