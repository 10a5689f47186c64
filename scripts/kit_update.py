#!/usr/bin/env python3
# usage: kit_update.py --out DIR [--flow-home DIR] [--pdk-root DIR] [--layer-rc FILE] [--klayout-python EXE]
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WITHDRAWN = ("sg13g2_dlygate*", "sg13g2_mux2_1")
EXPECTED_WITHDRAWN = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_mux2_1")
CAPACITANCE_SCALE = 1.08
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
# signals stay below TopMetal1, so the flow's layer parasitics stop at Metal5
ESTIMATE_LAYERS = ROUTING_LAYERS[:5]
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
PROJECT_LAYER_RC = Path(__file__).resolve().parent.parent / "flow" / "layer_rc.tcl"
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def withdrawn(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in WITHDRAWN)


def scaled(token):
    value = float(token)
    return token if value == 0 else f"{value * CAPACITANCE_SCALE:.6g}"


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def line_span(text, start, end):
    """From the start of the line holding start to the end of the line holding end."""
    begin = text.rfind("\n", 0, start) + 1
    stop = text.find("\n", end)
    return begin, len(text) if stop < 0 else stop + 1


def cut(text, spans):
    kept, at = [], 0
    for begin, end in sorted(spans):
        kept.append(text[at:begin])
        at = end
    kept.append(text[at:])
    return "".join(kept)


def tidy(text, begin, stop):
    """One of two blank lines left round a cut block goes with it."""
    if text[max(begin - 2, 0):begin] == "\n\n" and text[stop:stop + 1] == "\n":
        stop += 1
    return begin, stop


class Probe:
    """Collects the faults of a second reading, of the written text."""

    def __init__(self):
        self.faults = []

    def fail(self, message):
        self.faults.append(message)


class View:
    def __init__(self, kind, source, output, key, shown):
        self.kind, self.source, self.output, self.key, self.shown = kind, source, output, key, shown
        self.faults, self.notes, self.removed = [], [], []
        self.result = None

    def fail(self, message):
        self.faults.append(message)

    def check_removed(self, found):
        self.removed = sorted(name for name in found if withdrawn(name))
        for name in EXPECTED_WITHDRAWN:
            if name not in found:
                self.fail(f"withdrawn cell {name} not found")


# cell views

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|/\*.*?\*/|/\*|"|[{}]', re.S)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*$')


def liberty_cells(text, view):
    """{cell: (start, end)} of the cell groups of the library, each cut at whole lines."""
    cells, stack = {}, []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token in ("/*", '"'):
            view.fail(f"line {line_of(text, match.start())}: unterminated {'comment' if token == '/*' else 'string'}")
            return None
        if token == "{":
            head = text[text.rfind("\n", 0, match.start()) + 1:match.start()]
            stack.append((match.start(), LIBERTY_CELL.match(head) if len(stack) == 1 else None))
        elif token == "}":
            if not stack:
                view.fail(f"line {line_of(text, match.start())}: unbalanced brace")
                return None
            start, cell = stack.pop()
            if cell:
                tail = text[match.end():text.find("\n", match.end())]
                if tail.strip():
                    view.fail(f"line {line_of(text, match.start())}: cell {cell[1]} ends inside a line")
                cells[cell[1]] = line_span(text, start, match.start())
    if stack:
        view.fail("unbalanced braces at the end of the file")
        return None
    if not cells:
        view.fail("no cell group")
        return None
    return cells


def lef_macros(text, view):
    macros = {}
    for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$", text, re.M):
        name = match.group(1)
        end = re.compile(rf"^[ \t]*END[ \t]+{re.escape(name)}[ \t]*$", re.M).search(text, match.end())
        following = re.compile(r"^[ \t]*MACRO[ \t]", re.M).search(text, match.end())
        if not end or following and following.start() < end.start():
            view.fail(f"line {line_of(text, match.start())}: MACRO {name} has no END")
            continue
        macros[name] = tidy(text, *line_span(text, match.start(), end.start()))
    if not macros:
        view.fail("no MACRO")
    return macros


def remove_cells(view, text, parser, unit):
    cells = parser(text, view)
    if cells is None:
        return
    view.check_removed(cells)
    if view.faults:
        return
    result = cut(text, [cells[name] for name in view.removed])
    probe = Probe()
    after = parser(result, probe) or {}
    if probe.faults or sorted(after) != sorted(set(cells) - set(view.removed)):
        view.fail(f"the written {unit}s do not read back as the source without the withdrawn cells "
                  f"({'; '.join(probe.faults) or 'other names'})")
    if unit == "module" and result.count("`celldefine") != result.count("`endcelldefine"):
        view.fail("`celldefine and `endcelldefine no longer pair up")
    view.notes.append(f"{len(cells)} -> {len(after)} {unit}s")
    view.result = result


def update_tech_lef(view, text):
    lines = text.splitlines(keepends=True)
    layer, routing, found = None, False, {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words == ["END", layer]:
            layer = None
        elif layer and words[:1] == ["TYPE"]:
            routing = words[1:2] == ["ROUTING"]
        elif layer and words[:1] in (["CAPACITANCE"], ["EDGECAPACITANCE"]):
            form = (r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)(" + NUMBER + r")(\s*;\s*)$" if words[0] == "CAPACITANCE"
                    else r"^(\s*EDGECAPACITANCE\s+)(" + NUMBER + r")(\s*;\s*)$")
            match = re.match(form, line)
            if not match:
                view.fail(f"line {number} can't be parsed: {line.strip()}")
                continue
            if not routing:
                continue
            lines[number - 1] = match.group(1) + scaled(match.group(2)) + match.group(3)
            found.setdefault(layer, []).append(f"{words[0].lower()} {match.group(2)} -> {scaled(match.group(2))}")
    for name in ROUTING_LAYERS:
        if len(found.get(name, [])) != 2:
            view.fail(f"routing layer {name} has no CAPACITANCE CPERSQDIST and EDGECAPACITANCE pair")
    for name, changes in found.items():
        view.notes.append(f"{name}: {', '.join(changes)}")
    view.result = "".join(lines)


NETLIST_START = re.compile(r"^\.subckt\s+(\S+)", re.I | re.M)
NETLIST_END = re.compile(r"^\.ends\b.*$", re.I | re.M)


def netlist_cells(text, view):
    """{subcircuit: (start, end)}, with the banner that names it and the end comment that follows it."""
    cells = {}
    for match in NETLIST_START.finditer(text):
        name = match.group(1)
        end = NETLIST_END.search(text, match.end())
        following = NETLIST_START.search(text, match.end())
        if not end or following and following.start() < end.start():
            view.fail(f"line {line_of(text, match.start())}: .SUBCKT {name} has no .ENDS")
            continue
        begin, stop = line_span(text, match.start(), end.start())
        before = text[:begin].splitlines(keepends=True)
        while before and not before[-1].strip():
            before.pop()
        banner = []
        while before and before[-1].startswith("*"):
            banner.insert(0, before.pop())
        if any(re.match(rf"\*\s*cell name:\s*{re.escape(name)}\s*$", line, re.I) for line in banner):
            begin = len("".join(before))
        closing = re.match(r"\*\s*end of subcircuit definition\.?[ \t]*\n?", text[stop:], re.I)
        if closing:
            stop += closing.end()
        cells[name] = tidy(text, begin, stop)
    if not cells:
        view.fail("no .SUBCKT")
    return cells


VERILOG_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def verilog_cells(text, view):
    """{module: (start, end)}, from its type comment and `celldefine to its `endcelldefine."""
    cells = {}
    lines = text.splitlines(keepends=True)
    starts = [0]
    for line in lines:
        starts.append(starts[-1] + len(line))
    for match in VERILOG_MODULE.finditer(text):
        name, first = match.group(1), line_of(text, match.start()) - 1
        last = next((number for number in range(first, len(lines)) if re.match(r"\s*endmodule\b", lines[number])), None)
        if last is None:
            view.fail(f"line {first + 1}: module {name} has no endmodule")
            continue
        head = first
        while head > 0 and (not lines[head - 1].strip() or lines[head - 1].lstrip().startswith("//")):
            head -= 1
        if head > 0 and lines[head - 1].startswith("`celldefine"):
            head -= 1
            while head > 0 and re.match(r"`timescale|// type:", lines[head - 1]):
                head -= 1
            tail = last + 1
            while tail < len(lines) and (not lines[tail].strip() or lines[tail].lstrip().startswith("//")):
                tail += 1
            if tail == len(lines) or not lines[tail].startswith("`endcelldefine"):
                view.fail(f"line {first + 1}: module {name} has `celldefine but no `endcelldefine")
                continue
            last = tail
        else:
            head = first
        cells[name] = tidy(text, starts[head], starts[last + 1])
    if not cells:
        view.fail("no module")
    return cells


def update_gds(view, klayout_python, scratch):
    target = Path(scratch) / f"{'_'.join(view.key)}.gds"
    command = [klayout_python, __file__, "--gds", str(view.source), str(target)]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        view.fail(f"klayout step did not run: {error}")
        return
    found = []
    for line in run.stdout.splitlines():
        words = line.split(maxsplit=1)
        if words[:1] == ["cell"]:
            found.append(words[1])
        elif words[:1] == ["FAIL"]:
            view.fail(words[1])
        elif words[:1] == ["note"]:
            view.notes.append(words[1])
    if run.returncode != 0 and not view.faults:
        view.fail(f"klayout step exit {run.returncode}: {(run.stderr.strip().splitlines() or ['no message'])[-1]}")
    if not found:
        if not view.faults:
            view.fail("klayout step listed no cell")
        return
    view.check_removed(found)
    view.result = target


def gds_step(source, target):
    """Runs under klayout's Python: withdrawn cells out, every other cell compared with the source."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    names = sorted(cell.name for cell in layout.each_cell())
    for name in names:
        print(f"cell {name}")
    status = 0
    removed = [name for name in names if withdrawn(name)]
    for name in removed:
        cell = layout.cell(name)
        if cell.parent_cells():
            print(f"FAIL withdrawn cell {name} is placed inside another cell")
            status = 1
    if status:
        return status
    for name in removed:
        layout.prune_cell(layout.cell(name).cell_index(), -1)
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    libname = next((info.value for info in layout.each_meta_info() if info.name == "libname"), None)
    if libname:
        options.gds2_libname = libname
    layout.write(target, options)

    written, original = kdb.Layout(), kdb.Layout()
    written.read(target)
    original.read(source)
    kept = sorted(cell.name for cell in written.each_cell())
    if kept != [name for name in names if name not in removed]:
        print("FAIL the written layout does not hold exactly the cells that are not withdrawn")
        return 1
    for name in kept:
        for info in original.layer_infos():
            before = original.cell(name).begin_shapes_rec(original.layer(info))
            index = written.find_layer(info)
            after = kdb.Region() if index is None else kdb.Region(written.cell(name).begin_shapes_rec(index))
            texts = sorted(str(shape.text) for shape in original.cell(name).shapes(original.layer(info)).each() if shape.is_text())
            texts_after = [] if index is None else sorted(
                str(shape.text) for shape in written.cell(name).shapes(index).each() if shape.is_text())
            if not (kdb.Region(before) ^ after).is_empty() or texts != texts_after:
                print(f"FAIL cell {name} differs from the source on layer {info}")
                status = 1
    print(f"note {len(names)} -> {len(kept)} cells, the rest equal to the source shape by shape")
    return status


# capacitance views

RULES_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?\s*$")
RULES_OTHER = [re.compile(pattern) for pattern in (
    r"^Extraction Rules for OpenRCX\s*$", r"^DIAGMODEL (ON|OFF)\s*$", r"^DensityRate(\s+" + NUMBER + r")+\s*$",
    r"^DensityModel \d+\s*$", r"^END DensityModel \d+\s*$", r"^Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$",
    r"^WIDTH Table \d+ entries:( +" + NUMBER + r")*\s*$")]


def expected_tables(count):
    tables = set()
    for layer in range(1, count + 1):
        for below in range(layer):
            tables |= {(layer, "RESOVER", below, None), (layer, "OVER", below, None)}
        for above in range(layer + 1, count + 1):
            tables |= {(layer, "UNDER", above, None), (layer, "DIAGUNDER", above, None)}
            tables |= {(layer, "OVER", below, above) for below in range(1, layer)}
    return tables


def table_name(table):
    layer, kind, other, above = table
    return f"Metal {layer} {kind} {other}" + (f" UNDER {above}" if above is not None else "")


RULES_ROW = re.compile(rf"^(\s*{NUMBER}\s+)({NUMBER})(\s+)({NUMBER})(\s+{NUMBER}\s*)$")


def rules_rows(lines, view):
    """(line index, table, row match) of every table row, the tables by density model, and the layer count."""
    count, table, state, model = None, None, None, 0
    rows, tables, found = 0, {}, []
    expected_rows = 0
    for index, line in enumerate(lines):
        number = index + 1
        if state == "dist":
            header = re.match(r"^DIST count (\d+) width " + NUMBER + r"\s*$", line)
            if not header:
                view.fail(f"line {number} can't be parsed: {line.strip()}")
                state = None
                continue
            state, rows, expected_rows = "rows", 0, int(header[1])
            continue
        if state == "rows":
            if line.split() == ["END", "DIST"]:
                if rows != expected_rows:
                    view.fail(f"line {number}: {table_name(table)} has {rows} rows, its header says {expected_rows}")
                state = None
                continue
            rows += 1
            match = RULES_ROW.match(line)
            if not match:
                view.fail(f"line {number} can't be parsed: {line.strip()}")
                continue
            found.append((index, table, match))
            continue
        if not line.strip():
            continue
        match = RULES_TABLE.match(line)
        if match:
            table = (int(match[1]), match[2], int(match[3]), match[4] and int(match[4]))
            tables.setdefault(model, set()).add(table)
            state = "dist"
            continue
        counted = re.match(r"^LayerCount (\d+)\s*$", line)
        if counted:
            count = int(counted[1])
            continue
        if re.match(r"^DensityModel \d+\s*$", line):
            model = int(line.split()[1])
        if not any(pattern.match(line) for pattern in RULES_OTHER):
            view.fail(f"line {number} can't be parsed: {line.strip()}")
    if state:
        view.fail(f"{table_name(table)} has no END DIST")
    return count, tables, found


def update_rules(view, text):
    """Coupling and fringe (ground) of every capacitance table scaled, distances and resistance kept.

    A row holds distance, coupling, fringe and resistance. The rows of RESOVER tables hold resistance
    against two distances and are kept as they are."""
    lines = text.splitlines(keepends=True)
    count, tables, rows = rules_rows(lines, view)
    if count != len(ROUTING_LAYERS):
        view.fail(f"LayerCount {count}, expected {len(ROUTING_LAYERS)} ({ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]})")
    if not tables:
        view.fail("no table")
    wanted = expected_tables(len(ROUTING_LAYERS))
    for model, found in sorted(tables.items()):
        for layer, name in enumerate(ROUTING_LAYERS, 1):
            missing = sorted((table for table in wanted - found if table[0] == layer), key=str)
            if missing and not any(table[0] == layer for table in found):
                view.fail(f"layer {name} (Metal {layer}) missing")
            elif missing:
                view.fail(f"layer {name} (Metal {layer}) lacks {', '.join(table_name(table) for table in missing)}")
        for table in sorted(found - wanted, key=str):
            view.fail(f"unexpected table {table_name(table)}")
    if view.faults:
        return

    samples, scaled_rows = {}, 0
    for index, table, match in rows:
        if table[1] == "RESOVER":
            continue
        lines[index] = match[1] + scaled(match[2]) + match[3] + scaled(match[4]) + match[5]
        scaled_rows += 1
        fields = match.group().split()
        for column, kind in ((1, "coupling"), (2, "fringe")):
            if float(fields[column]) and (table[0], kind) not in samples:
                samples[(table[0], kind)] = (table_name(table), fields[0], fields[column], fields[3])
    result = "".join(lines)

    # read back: distances and resistance as they were, capacitance 1.08 times
    probe = Probe()
    _, tables_after, rows_after = rules_rows(result.splitlines(keepends=True), probe)
    wrong = probe.faults + [table_name(table) for (_, table, before), (_, _, after) in zip(rows, rows_after)
                            if not rule_row_scaled(table, before.group().split(), after.group().split())]
    if wrong or tables_after != tables or len(rows_after) != len(rows):
        view.fail(f"the written rules do not read back as the source scaled: {', '.join(wrong[:3]) or 'tables differ'}")
    view.notes.append(f"{sum(map(len, tables.values()))} tables, {scaled_rows} capacitance rows scaled, "
                      f"{len(rows) - scaled_rows} resistance rows kept")
    for layer, name in enumerate(ROUTING_LAYERS, 1):
        for kind in ("fringe", "coupling"):
            if (layer, kind) in samples:
                title, distance, before, resistance = samples[(layer, kind)]
                view.notes.append(f"{name}, first row of {title} with {kind} (distance {distance}): "
                                  f"{kind} {before} -> {scaled(before)}, resistance {resistance} kept")
    view.result = result


def rule_row_scaled(table, before, after):
    if before[0] != after[0] or before[3] != after[3]:
        return False
    factor = 1 if table[1] == "RESOVER" else CAPACITANCE_SCALE
    return all(abs(float(b) * factor - float(a)) <= 1e-5 * abs(float(b) * factor) for b, a in zip(before[1:3], after[1:3]))


CAPACITANCE = re.compile(r"-capacitance\s+(?:(" + NUMBER + r")(?=[\s;\]]|$)|(\[expr\s*\{\s*)(" + NUMBER + r")(\s*\*\s*\$[\w:]+\s*\}\]))")


def update_layer_rc(view, text):
    lines = text.splitlines(keepends=True)
    layers, others, unparsed = {}, [], set()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#") or "-capacitance" not in line:
            continue
        layer = re.search(r"\bset_layer_rc\b.*-layer\s+(\S+)", line)
        wire = re.search(r"\bset_wire_rc\b.*(-signal|-clock)", line)
        match = CAPACITANCE.search(line)
        if not match or line.count("-capacitance") != 1:
            view.fail(f"line {number}: -capacitance can't be parsed: {line.strip()}")
            unparsed.add(layer and layer[1])
            continue
        before = match[1] or match[3]
        value = scaled(match[1]) if match[1] else match[2] + scaled(match[3]) + match[4]
        lines[number - 1] = line[:match.start()] + "-capacitance " + value + line[match.end():]
        if layer:
            layers.setdefault(layer[1], []).append(f"{before} -> {scaled(before)}")
        elif wire:
            others.append(f"wire {wire[1][1:]} {before} -> {scaled(before)}")
        else:
            view.fail(f"line {number}: -capacitance outside set_layer_rc -layer and set_wire_rc: {line.strip()}")
    for name in ESTIMATE_LAYERS:
        if name not in layers and name not in unparsed:
            view.fail(f"layer {name} has no set_layer_rc -capacitance")
    for name, changes in layers.items():
        view.notes.append(f"{name}: capacitance {', '.join(changes)} pF/um, resistance kept")
    view.notes.extend(others)
    header = f"# written by scripts/kit_update.py from {view.shown}: wire capacitance x{CAPACITANCE_SCALE}, resistance kept\n"
    view.result = header + "".join(lines)


# views and report

def views(flow_home, pdk_root, layer_rc, out):
    platform = flow_home / "platforms" / "ihp-sg13g2"
    kit = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    roots = {"platforms": (flow_home / "platforms", "$FLOW_HOME/platforms"), "pdk": (pdk_root, "$PDK_ROOT")}
    found = []

    def add(kind, source, key, folder, name=None):
        root, shown = roots[folder]
        relative = source.relative_to(root)
        output = out / folder / (relative.parent / name if name else relative)
        found.append(View(kind, source, output, key, f"{shown}/{relative}"))

    for corner in CORNERS:
        add("liberty", platform / "lib" / f"sg13g2_stdcell_{corner}.lib", ("platform", "lib", corner), "platforms")
        add("liberty", kit / "lib" / f"sg13g2_stdcell_{corner}.lib", ("kit", "lib", corner), "pdk")
    for owner, base, folder in (("platform", platform, "platforms"), ("kit", kit, "pdk")):
        add("tech_lef", base / "lef" / "sg13g2_tech.lef", (owner, "tech_lef"), folder)
        add("cell_lef", base / "lef" / "sg13g2_stdcell.lef", (owner, "cell_lef"), folder)
        add("gds", base / "gds" / "sg13g2_stdcell.gds", (owner, "gds"), folder)
        add("cdl", base / "cdl" / "sg13g2_stdcell.cdl", (owner, "cdl"), folder)
        add("verilog", base / "verilog" / "sg13g2_stdcell.v", (owner, "verilog"), folder)
    add("spice", kit / "spice" / "sg13g2_stdcell.spice", ("kit", "spice"), "pdk")
    # Sign-off spreads its one IHP rule set to max and min RC only under this file name, so both copies keep it.
    add("rules", platform / "rcx_patterns.rules", ("platform", "rcx_rules"), "platforms", "IHP_rcx_patterns.rules")
    add("rules", pdk_root / "ihp-sg13g2" / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules",
        ("kit", "rcx_rules"), "pdk")
    add("layer_rc", platform / "setRC.tcl", ("platform", "set_rc"), "platforms")
    shown = f"flow/{layer_rc.name}" if layer_rc.resolve() == PROJECT_LAYER_RC else str(layer_rc)
    found.append(View("layer_rc", layer_rc, out / "project" / "flow" / "layer_rc.tcl", ("project", "layer_rc"), shown))
    return found


UPDATE = {
    "liberty": lambda view, text: remove_cells(view, text, liberty_cells, "cell"),
    "cell_lef": lambda view, text: remove_cells(view, text, lef_macros, "macro"),
    "cdl": lambda view, text: remove_cells(view, text, netlist_cells, "subcircuit"),
    "spice": lambda view, text: remove_cells(view, text, netlist_cells, "subcircuit"),
    "verilog": lambda view, text: remove_cells(view, text, verilog_cells, "module"),
    "tech_lef": update_tech_lef,
    "rules": update_rules,
    "layer_rc": update_layer_rc,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path)
    parser.add_argument("--flow-home", type=Path, default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--pdk-root", type=Path, default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--layer-rc", type=Path, default=PROJECT_LAYER_RC)
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE") or sys.executable)
    parser.add_argument("--gds", nargs=2, help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.gds:
        return gds_step(*args.gds)

    if not args.out or not args.flow_home or not args.pdk_root:
        print("FAIL setup: --out, FLOW_HOME and PDK_ROOT are needed")
        return 1
    out = Path(os.path.abspath(args.out))
    for root in (args.flow_home.resolve(), args.pdk_root.resolve()):
        if out.resolve() == root or root in out.resolve().parents or out.resolve() in root.parents:
            print(f"FAIL setup: the output folder {out} overlaps the installed kit {root}")
            return 1

    report = [f"kit update: withdrawn {' '.join(WITHDRAWN)}, wire capacitance x{CAPACITANCE_SCALE} on "
              f"{', '.join(ROUTING_LAYERS)}, resistance kept"]
    every = views(args.flow_home, args.pdk_root, args.layer_rc, out)
    if {view.output.resolve() for view in every} & {view.source.resolve() for view in every}:
        print(f"FAIL setup: the output folder {out} would overwrite a source")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        for view in every:
            if not view.source.is_file():
                view.fail("missing view")
            elif view.kind == "gds":
                update_gds(view, args.klayout_python, scratch)
            else:
                # latin-1 maps every byte to one character, so untouched bytes are written back as they were
                try:
                    text = view.source.read_bytes().decode("latin-1")
                except OSError as error:
                    view.fail(f"unreadable: {error}")
                else:
                    UPDATE[view.kind](view, text)
            if view.faults:
                report.append(f"{view.kind} {view.shown}: not updated, {len(view.faults)} fault{'s' * (len(view.faults) > 1)}")
                continue
            changes = "capacitance scaled" if view.kind in ("rules", "layer_rc", "tech_lef") else f"removed {' '.join(view.removed)}"
            report.append(f"{view.kind} {view.shown}: {changes}" + (f" ({view.notes[0]})" if view.notes else ""))
            report.extend(f"  {note}" for note in view.notes[1:])
            report.append(f"  -> {view.output}")

        faults = [f"FAIL {view.kind} {view.shown}: {fault}" for view in every for fault in view.faults]
        if faults:
            print("\n".join(report + faults))
            # an earlier manifest no longer stands for these sources
            (out / "manifest.json").unlink(missing_ok=True)
            print(f"kit update: {len(faults)} faults, nothing written")
            return 1

        manifest = {"generator": "scripts/kit_update.py", "withdrawn": sorted({name for view in every for name in view.removed}),
                    "capacitance_scale": CAPACITANCE_SCALE}
        for view in every:
            view.output.parent.mkdir(parents=True, exist_ok=True)
            if view.kind == "gds":
                view.output.write_bytes(view.result.read_bytes())
            else:
                view.output.write_bytes(view.result.encode("latin-1"))
            entry = manifest
            for key in view.key[:-1]:
                entry = entry.setdefault(key, {})
            entry[view.key[-1]] = str(view.output)
    report.append(f"kit update: {len(every)} views written, manifest {out / 'manifest.json'}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
