#!/usr/bin/env python3
"""Summarize scripts/compare_rc.tcl: how far each estimate's setup slack lies
above the extracted slack, over endpoints whose extracted slack is under a
bound. Usage: compare_rc.py SLACKS.txt"""
import sys

import numpy as np

rows = []
with open(sys.argv[1]) as f:
    for line in f:
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"unparsed line: {line.rstrip()}")
        values = [float(v) for v in fields[1:]]
        if all(abs(v) < 1e20 for v in values):
            rows.append(values)
if not rows:
    sys.exit("no timed endpoint")
extracted, stock, fitted = np.array(rows).T
print(f"endpoints timed: {len(rows)}")
for bound in (0.5, 1.0):
    near = extracted < bound
    for label, view in (("platform", stock), ("fitted", fitted)):
        error = view[near] - extracted[near]
        print(f"extracted slack < {bound} ns ({near.sum()} endpoints), {label} minus extracted: "
              f"mean {error.mean():+.3f}, median {np.median(error):+.3f}, most optimistic {error.max():+.3f} ns")
print(f"worst slack: extracted {extracted.min():.3f}, platform {stock.min():.3f}, fitted {fitted.min():.3f} ns")
