#!/usr/bin/env python3
"""Timing-model tables of doc/integration.rst, from the views' Liberty files.

For the func mode, reads prd_slow.lib, prd_typ.lib and prd_fast.lib that
``make views`` writes and prints the list-table of the Clocks section:
insertion delay of each clock pin (min_clock_tree_path and
max_clock_tree_path), clock-to-output of the report outputs and of
s_axis_tready at a load of 20 fF, and the setup and hold checks of
m_axis_tready and of the ingress inputs. For the shift mode, reads
prd_shift_slow.lib, prd_shift_typ.lib and prd_shift_fast.lib and prints the
table of the Scan section: setup and hold of scan_in and scan_en and
clock-to-output of scan_out, against either clock pin and edge. A figure
that the files do not hold stops the script with an error.

    python3 eco/model_table.py build/views "ECO 3"
    python3 eco/model_table.py build/views "ECO 3" shift
"""
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
LOAD_PF = 0.020


def fail(text):
    sys.exit(f"model_table: {text}")


def pins_of(text):
    """pin name -> list of timing groups (dict of attributes and tables)"""
    pins = {}
    for match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        depth, pos = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, pos)
            if brace is None:
                fail(f"unbalanced braces in pin {name}")
            depth += 1 if brace.group() == "{" else -1
            pos = brace.end()
        body = text[match.end():pos - 1]
        groups = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            depth, tpos = 1, timing.end()
            while depth:
                brace = re.compile(r"[{}]").search(body, tpos)
                depth += 1 if brace.group() == "{" else -1
                tpos = brace.end()
            tbody = body[timing.end():tpos - 1]
            group = {}
            for key in ("related_pin", "timing_type"):
                found = re.search(key + r'\s*:\s*"?([^";]+)"?\s*;', tbody)
                group[key] = found.group(1).strip() if found else None
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{(.*?)\}", tbody, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                values = re.search(r'values\("([^)]+)"\)', table.group(2))
                if values is None:
                    fail(f"no values in {table.group(1)} of pin {name}")
                row = [float(v) for v in values.group(1).replace('"', "").replace("\\", "").split(",")]
                axis = [float(v) for v in index.group(1).split(",")] if index else None
                group[table.group(1)] = (axis, row)
            groups.append(group)
        pins[name] = groups
    return pins


def at_load(table):
    axis, row = table
    if axis is None:
        return row[0]
    if len(axis) != len(row):
        fail("a two-dimensional table where a load table was expected")
    for i in range(len(axis) - 1):
        if axis[i] <= LOAD_PF <= axis[i + 1]:
            t = (LOAD_PF - axis[i]) / (axis[i + 1] - axis[i])
            return row[i] + t * (row[i + 1] - row[i])
    fail(f"load {LOAD_PF} pF outside the table's index")


def groups(pins, pin_re, related, kinds):
    clocks = (related,) if isinstance(related, str) else related
    found = [(name, g) for name, gs in pins.items() if re.fullmatch(pin_re, name)
             for g in gs if g["related_pin"] in clocks and g["timing_type"] in kinds]
    if not found:
        fail(f"no {'/'.join(kinds)} arc of {pin_re} against {'/'.join(clocks)}")
    return found


def c2q(pins, pin_re, clock, edges=("rising_edge",)):
    delays = [at_load(g[k]) for _, g in groups(pins, pin_re, clock, edges)
              for k in ("cell_rise", "cell_fall") if k in g]
    return min(delays), max(delays)


def check(pins, pin_re, clock, edges=("rising",)):
    setup = [max(g[k][1]) for _, g in groups(pins, pin_re, clock, tuple(f"setup_{e}" for e in edges))
             for k in ("rise_constraint", "fall_constraint") if k in g]
    hold = [max(g[k][1]) for _, g in groups(pins, pin_re, clock, tuple(f"hold_{e}" for e in edges))
            for k in ("rise_constraint", "fall_constraint") if k in g]
    return max(setup), max(hold)


def figures(path):
    pins = pins_of(path.read_text())
    out = {}
    for clock in ("core_clk", "fe_clk"):
        tree = [g for g in pins.get(clock, []) if g["timing_type"] in ("min_clock_tree_path", "max_clock_tree_path")]
        lows = [min(at_load(g[k]) for k in ("cell_rise", "cell_fall") if k in g)
                for g in tree if g["timing_type"] == "min_clock_tree_path"]
        highs = [max(at_load(g[k]) for k in ("cell_rise", "cell_fall") if k in g)
                 for g in tree if g["timing_type"] == "max_clock_tree_path"]
        if not lows or not highs:
            fail(f"no clock tree path on {clock} in {path}")
        out[f"{clock}_tree"] = (min(lows), max(highs))

    out["report"] = c2q(pins, r"m_axis_(?!tready).*", "core_clk")
    out["m_ready"] = check(pins, r"m_axis_tready", "core_clk")
    out["s_ready"] = c2q(pins, r"s_axis_tready", "fe_clk")
    out["ingress"] = check(pins, r"s_axis_(?!tready).*", "fe_clk")
    return out


# the tester's shift clock enters at both clock pins
SHIFT_CLOCKS = ("core_clk", "fe_clk")


def shift_figures(path):
    pins = pins_of(path.read_text())
    return {
        "scan_in": check(pins, r"scan_in\[\d+\]", SHIFT_CLOCKS, ("rising", "falling")),
        "scan_en": check(pins, r"scan_en", SHIFT_CLOCKS, ("rising", "falling")),
        "scan_out": c2q(pins, r"scan_out\[\d+\]", SHIFT_CLOCKS, ("rising_edge", "falling_edge")),
    }


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["func"], ["shift"]):
        fail("usage: model_table.py VIEWS_DIR LABEL [func|shift]")
    views, label = Path(sys.argv[1]), sys.argv[2]
    mode = sys.argv[3] if len(sys.argv) == 4 else "func"
    data = {}
    for corner in CORNERS:
        path = views / (f"prd_{corner}.lib" if mode == "func" else f"prd_shift_{corner}.lib")
        if not path.is_file():
            fail(f"missing {path}")
        data[corner] = figures(path) if mode == "func" else shift_figures(path)

    def span(key):
        return [f"{data[c][key][0]:.2f} to {data[c][key][1]:.2f}" for c in CORNERS]

    def pair(key):
        return [f"{data[c][key][0]:.2f}, {data[c][key][1]:.2f}" for c in CORNERS]

    if mode == "func":
        caption = f"Timing model of {label}"
        rows = [
            ("core_clk insertion delay, earliest to latest sink", span("core_clk_tree")),
            ("fe_clk insertion delay, earliest to latest sink", span("fe_clk_tree")),
            ("Report outputs, clock-to-output from core_clk", span("report")),
            ("``m_axis_tready`` setup and hold against core_clk", pair("m_ready")),
            ("``s_axis_tready``, clock-to-output from fe_clk", span("s_ready")),
            ("Ingress inputs, worst setup and hold against fe_clk", pair("ingress")),
        ]
    else:
        caption = f"Shift-mode timing model of {label}"
        rows = [
            ("``scan_in``, worst setup and hold", pair("scan_in")),
            ("``scan_en``, worst setup and hold", pair("scan_en")),
            ("``scan_out``, clock-to-output", span("scan_out")),
        ]
    print(f".. list-table:: {caption} (ns, outputs at 20 fF; eco/model_table.py)")
    print("   :header-rows: 1\n")
    print("   * - Figure\n     - slow\n     - typ\n     - fast")
    for name, values in rows:
        print(f"   * - {name}")
        for value in values:
            print(f"     - {value}")


if __name__ == "__main__":
    main()
