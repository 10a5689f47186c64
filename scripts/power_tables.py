#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Design, Netlist, NetlistError  # noqa: E402

ANNOTATION_LIMIT = 0.95

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
MACRO = re.compile(r"RM_IHPSG13_")
SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)")

GROUPS = ["SRAM macros", "sequential", "clock tree", "clock gates", "combinational"]
SHARED = "(shared)"


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    """RTL unit from a flat name: its path up to the first u_ instance"""
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return None


def read_saif(path, scope):
    """toggle counts {instance: {net: tc}} below scope ("" for the scope's own
    nets), and the duration in s"""
    toggles = defaultdict(dict)
    stack = []
    kinds = []
    duration = None
    unit = 1e-12
    scope_parts = scope.split("/")
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(plain(text.split(None, 1)[1]))
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    stack.pop()
            elif text.startswith("(TIMESCALE "):
                match = re.match(r"\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)", text)
                if not match:
                    raise NetlistError(f"unparsed SAIF line: {text[:80]}")
                unit = int(match[1]) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[match[2]]
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(") and kinds and kinds[-1] == "net":
                match = SAIF_NET.match(text)
                if not match:
                    raise NetlistError(f"unparsed SAIF line: {text[:80]}")
                if stack[:len(scope_parts)] == scope_parts:
                    instance = "/".join(stack[len(scope_parts):])
                    toggles[instance][plain(match[1])] = int(match[4])
    if duration is None:
        raise NetlistError(f"no DURATION in {path}")
    return toggles, duration * unit


def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(vcd|saif|input|unannotated)\s+(\d+)$", line.strip())
        if match:
            counts[match[1]] = int(match[2])
    if "unannotated" not in counts:
        raise NetlistError(f"no annotation counts in {path}")
    return counts


def read_instances(path):
    power = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\t"):
        raise NetlistError(f"{path} has no instance table")
    for line in lines[1:]:
        name, master, *figures = line.split("\t")
        power[plain(name)] = (master, [float(value) for value in figures])
    return power


class Graph:
    def __init__(self, design, directions):
        self.design = design
        self.cell = {plain(name): cell for name, cell in design.cell.items()}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, pins in design.pins.items():
            cell = design.cell[name]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if directions[cell].get(base) == "output":
                    self.outputs[plain(name)].append(net)
                else:
                    self.inputs[plain(name)].append((pin, net))
        self.loads = defaultdict(list)
        for name, pins in self.inputs.items():
            for pin, net in pins:
                self.loads[net].append((name, pin))
        self.drivers = {}
        for name, nets in self.outputs.items():
            for net in nets:
                self.drivers[net] = name

    def net(self, name, pin):
        for other, net in self.inputs[name]:
            if other == pin:
                return net
        return None

    def stops(self, name):
        cell = self.cell[name]
        return bool(SEQUENTIAL.match(cell) or MACRO.match(cell) or CLOCK_GATE.match(cell)
                    or unit_of(name))

    def clock_network(self, ports):
        """cells on the clock nets: buffers, inverters and delay cells reached
        from the clock ports, and the clock gates"""
        tree = set()
        gates = set()
        stack = [self.design.find(port) for port in ports]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cell[name]
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    tree.add(name)
                    stack += self.outputs[name]
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    gates.add(name)
                    stack += self.outputs[name]
        return tree, gates

    def cone_units(self, start, forward, memo):
        """units of the named cells that a cell reaches through unnamed ones"""
        if start in memo:
            return memo[start] or frozenset()
        memo[start] = None
        stack = [(start, iter(self.neighbours(start, forward)), set())]
        while stack:
            name, children, units = stack[-1]
            for child in children:
                if self.stops(child):
                    if unit_of(child):
                        units.add(unit_of(child))
                elif child in memo:
                    # None marks a cell still on the stack, so a loop adds nothing
                    units |= memo[child] or set()
                else:
                    memo[child] = None
                    stack.append((child, iter(self.neighbours(child, forward)), set()))
                    break
            else:
                stack.pop()
                memo[name] = frozenset(units)
                if stack:
                    stack[-1][2].update(units)
        return memo[start]

    def neighbours(self, name, forward):
        if forward:
            return [load for net in self.outputs[name] for load, _ in self.loads.get(net, [])]
        return [self.drivers[net] for _, net in self.inputs[name] if net in self.drivers]


def attribute_units(graph, names):
    """unit of every cell: its name's, else that of the named cells in its
    fan-out when they are one unit, else that of its fan-in, else shared"""
    fanout = {}
    fanin = {}
    unit = {}
    for name in names:
        if unit_of(name):
            unit[name] = unit_of(name)
            continue
        units = graph.cone_units(name, True, fanout)
        if len(units) != 1:
            sources = graph.cone_units(name, False, fanin)
            units = sources if len(sources) == 1 else units
        unit[name] = next(iter(units)) if len(units) == 1 else SHARED
    return unit


def clock_gate_of(graph, name, memo):
    """clock gate (or clock port) that drives a flop's clock pin"""
    net = graph.net(name, "CLK")
    trail = []
    found = "(unresolved)"
    for _ in range(200):
        if net in memo:
            found = memo[net]
            break
        trail.append(net)
        driver = graph.drivers.get(net)
        if driver is None:
            port = [bit for bit, kind in graph.design.netlist.ports.items() if kind == "input"
                    and graph.design.find(bit) == net]
            found = f"(ungated {port[0]})" if port else "(undriven)"
            break
        cell = graph.cell[driver]
        if CLOCK_GATE.match(cell):
            found = driver
            break
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = graph.net(driver, "A")
        else:
            found = f"({cell} {driver})"
            break
    for step in trail:
        memo[step] = found
    return found


def domain_of(graph, gate, memo):
    """clock port behind a clock gate"""
    if gate.startswith("("):
        return gate.strip("()").split()[-1] if gate.startswith("(ungated") else "?"
    return domain_of(graph, clock_gate_of(graph, gate, memo), memo)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[i]) if i == 0 else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def write_tsv(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")


def analyse(out, netlist_path, cells_json, saif, scope, bench_cycles=None):
    out = Path(out)
    faults = []
    report = []

    directions = {}
    for name, module in json.loads(Path(cells_json).read_text())["modules"].items():
        directions[name] = {pin: port["direction"] for pin, port in module["ports"].items()}
    netlist = Netlist(netlist_path)
    design = Design(netlist, directions)
    graph = Graph(design, directions)
    names = sorted(graph.cell)

    # annotation of the netlist by the SAIF
    counts = read_annotation(out / "annotation.txt")
    pins = sum(counts.values())
    annotated_pins = pins - counts["unannotated"]
    listing = (out / "unannotated.txt").read_text().splitlines()
    if "Unannotated pins:" not in listing:
        raise NetlistError(f"no pin list in {out}/unannotated.txt")
    unannotated = {plain(line.strip()) for line in listing[listing.index("Unannotated pins:") + 1:]}
    nets = 0
    annotated_nets = 0
    for net, driver in design.drivers.items():
        kind, name, pin = driver
        nets += 1
        path = plain(name) if kind == "port" else f"{plain(name)}/{pin}"
        annotated_nets += path not in unannotated
    pin_share = annotated_pins / pins if pins else 0.0
    report.append(f"annotation: {annotated_pins} of {pins} pins ({100 * pin_share:.1f}%), "
                  f"{annotated_nets} of {nets} driven nets ({100 * annotated_nets / max(nets, 1):.1f}%)\n")
    if pin_share < ANNOTATION_LIMIT:
        fault = (f"annotation: the SAIF gives the activity of {100 * pin_share:.1f}% of the pins, "
                 f"under {100 * ANNOTATION_LIMIT:.0f}%")
        print("".join(report) + f"FAIL {fault}")
        return [fault]
    missing = defaultdict(int)
    for path in unannotated:
        if "/" in path:
            name, pin = path.rsplit("/", 1)
            missing[f"{graph.cell.get(name, '?')}/{pin}"] += 1
        else:
            missing["port"] += 1
    if missing:
        worst = sorted(missing.items(), key=lambda item: -item[1])[:8]
        report.append("unannotated pins by cell pin: " + ", ".join(f"{key} {count}" for key, count in worst) + "\n")

    # power of every instance
    power = read_instances(out / "instances.tsv")
    absent = [name for name in names if name not in power]
    if absent:
        faults.append(f"power: {len(absent)} netlist instances have no power figure, first {absent[0]}")
    design_total = None
    for line in (out / "design_power.tsv").read_text().splitlines()[1:]:
        group, *figures = line.split("\t")
        if group == "total":
            design_total = [float(value) for value in figures]
    if design_total is None:
        raise NetlistError("no design total in design_power.tsv")

    tree, gates = graph.clock_network(["core_clk", "fe_clk"])
    group_of = {}
    for name in names:
        cell = graph.cell[name]
        if MACRO.match(cell):
            group_of[name] = "SRAM macros"
        elif SEQUENTIAL.match(cell):
            group_of[name] = "sequential"
        elif name in gates:
            group_of[name] = "clock gates"
        elif name in tree:
            group_of[name] = "clock tree"
        else:
            group_of[name] = "combinational"
    unit = attribute_units(graph, names)

    total = [0.0] * 4
    by_group = defaultdict(lambda: [0, [0.0] * 4])
    by_master = defaultdict(lambda: [0, [0.0] * 4])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_count = defaultdict(int)
    for name in names:
        if name not in power:
            continue
        figures = power[name][1]
        group = group_of[name]
        for i in range(4):
            total[i] += figures[i]
            by_group[group][1][i] += figures[i]
        by_group[group][0] += 1
        if group == "sequential":
            by_master[graph.cell[name]][0] += 1
            for i in range(4):
                by_master[graph.cell[name]][1][i] += figures[i]
        by_unit[unit[name]][group] += figures[3]
        by_unit[unit[name]]["total"] += figures[3]
        unit_count[unit[name]] += 1

    mismatch = abs(total[3] - design_total[3]) / design_total[3] if design_total[3] else 1.0
    if mismatch > 0.001:
        faults.append(f"power: instances sum to {mw(total[3])} mW, the design to {mw(design_total[3])} mW")

    header = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share"]
    rows = []
    for group in GROUPS:
        count, figures = by_group[group]
        rows.append([group, count] + [mw(value) for value in figures] + [f"{100 * figures[3] / total[3]:.1f}%"])
        if group == "sequential":
            for master, (count, figures) in sorted(by_master.items(), key=lambda item: -item[1][1][3]):
                rows.append([f"  {master}", count] + [mw(value) for value in figures]
                            + [f"{100 * figures[3] / total[3]:.1f}%"])
    rows.append(["total", sum(by_group[group][0] for group in GROUPS)] + [mw(value) for value in total] + ["100.0%"])
    write_tsv(out / "power_groups.tsv", header, rows)
    report.append(table(f"Power by group (mW), total {mw(total[3])} mW", header, rows))

    header = ["unit", "cells", "total_mw", "share"] + [f"{group.replace(' ', '_')}_mw" for group in GROUPS]
    rows = []
    for name, figures in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        rows.append([name, unit_count[name], mw(figures["total"]), f"{100 * figures['total'] / total[3]:.1f}%"]
                    + [mw(figures[group]) for group in GROUPS])
    write_tsv(out / "power_units.tsv", header, rows)
    report.append(table("Power by unit (mW)", header, rows))

    # clocking of every flop
    toggles, duration = read_saif(saif, scope)
    if "core_clk" not in toggles.get("", {}):
        raise NetlistError(f"no core_clk net at scope {scope} in {saif}")
    cycles = toggles[""]["core_clk"] // 2
    if cycles == 0:
        raise NetlistError("core_clk never toggles in the SAIF")
    report.append(f"workload: {cycles} core_clk cycles over {duration * 1e3:.3f} ms in the SAIF"
                  + (f", {bench_cycles} counted by the bench" if bench_cycles else "") + "\n")

    gate_memo = {}
    flops = []
    for name in names:
        cell = graph.cell[name]
        if not FLOP.match(cell):
            continue
        pins = toggles.get(name)
        if pins is None or "CLK" not in pins:
            faults.append(f"clocking: flop {name} has no clock toggles in the SAIF")
            continue
        output = pins.get("Q", pins.get("Q_N"))
        gate = clock_gate_of(graph, name, gate_memo)
        flops.append((name, cell, unit[name], gate, domain_of(graph, gate, gate_memo), pins["CLK"] // 2, output or 0))
    write_tsv(out / "flops.tsv", ["flop", "master", "unit", "clock_gate", "domain", "clock_edges", "q_toggles"], flops)

    def summary(key):
        rows = defaultdict(lambda: [0, 0, 0])
        for flop in flops:
            entry = rows[key(flop)]
            entry[0] += 1
            entry[1] += flop[5]
            entry[2] += flop[6]
        result = []
        for name, (count, edges, changes) in sorted(rows.items(), key=lambda item: -item[1][1]):
            result.append([name, count, f"{edges / (count * cycles):.3f}", f"{edges / cycles:.1f}",
                           f"{100 * changes / edges:.2f}" if edges else "-", f"{(edges - changes) / cycles:.1f}"])
        return result

    header_keys = ["flops", "clocked_share", "clocked_per_cycle", "q_change_pct", "clocked_unchanged_per_cycle"]
    edges = sum(flop[5] for flop in flops)
    changes = sum(flop[6] for flop in flops)
    report.append(f"flops: {len(flops)}, clocked per core_clk cycle {edges / cycles:.1f} "
                  f"({100 * edges / (len(flops) * cycles):.1f}%), Q changes in {100 * changes / max(edges, 1):.1f}% "
                  f"of clocked cycles\n")
    rows = summary(lambda flop: f"{flop[2]} ({flop[4]})")
    write_tsv(out / "clocking_units.tsv", ["unit"] + header_keys, rows)
    report.append(table("Flop clocking by unit (shares of core_clk cycles)", ["unit"] + header_keys, rows))
    # the flow splits each clock gate of the RTL into copies named _splitN
    rows = summary(lambda flop: re.sub(r"_split\d+$", "", flop[3]))
    write_tsv(out / "clocking_gates.tsv", ["clock_gate"] + header_keys, rows)
    report.append(table("Flop clocking by clock gate of the RTL", ["clock_gate"] + header_keys, rows))
    rows = summary(lambda flop: f"{flop[2]} / {re.sub(r'_split[0-9]+$', '', flop[3])}")
    rows.sort(key=lambda row: -float(row[5]))
    write_tsv(out / "clocking_unit_gates.tsv", ["unit / clock_gate"] + header_keys, rows)
    report.append(table("Flop clocking by unit and clock gate, most clocked without a change first",
                        ["unit / clock_gate"] + header_keys, rows))

    for fault in faults:
        report.append(f"FAIL {fault}\n")
    text = "\n".join(report)
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return faults


def main():
    parser = argparse.ArgumentParser(description="power and clocking tables of a power-estimate folder")
    parser.add_argument("out", type=Path, help="the folder of the estimate")
    parser.add_argument("--saif", type=Path, help="default: OUT/workload.saif")
    parser.add_argument("--scope", default="power_top/bench/dut")
    args = parser.parse_args()
    try:
        netlists = sorted((args.out / "netlist").glob("*.v"))
        if len(netlists) != 1:
            raise NetlistError(f"{args.out}/netlist holds {len(netlists)} netlists, not one")
        faults = analyse(args.out, netlists[0], args.out / "models" / "cells.json",
                         args.saif or args.out / "workload.saif", args.scope)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"POWER ESTIMATE FAIL: cannot run: {error}")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
