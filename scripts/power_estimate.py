#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
from power_tables import analyse  # noqa: E402
from scan_shift import NetlistError  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
MACRO_LIBS = [KIT / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in MACROS]
SRAM_CORES = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODELS = ROOT / "tests" / "models" / "sg13g2_clock_gates.v"
SRAM_MODELS = ROOT / "tests" / "models" / "sg13g2_sram_timing.sv"
RCX_RULES = FLOW_HOME / "platforms" / "ihp-sg13g2" / "rcx_patterns.rules"
SCOPE = "power_top/bench/dut"

WRAPPER = """module power_top;
  prd_tb bench ();
  initial begin
    string saif;
    if (!$value$plusargs("saif=%s", saif))
      saif = "activity.saif";
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
  end
endmodule
"""


def trace_config(bench, cells):
    """Trace the ports of every cell below the bench's instance of the
    netlist, and neither the bench's own variables nor the cells' inner nets."""
    lines = bench.read_text().splitlines()
    first = next(i for i, line in enumerate(lines, 1) if re.match(r"\s*prd\s+dut\s*\(", line))
    last = next(i for i, line in enumerate(lines, 1) if i > first and line.strip() == ");")
    config = ["`verilator_config",
              f'tracing_off -file "*/{bench.parent.name}/{bench.name}" -lines 1-{first - 1}',
              f'tracing_off -file "*/{bench.parent.name}/{bench.name}" -lines {last + 1}-{len(lines)}']

    # The bench includes the macro models, and its tracing_off covers them,
    # so the macro modules are traced again. Their package is kept out, since
    # a second top scope in the SAIF stops OpenSTA's reader.
    start = None
    switches = []
    for number, line in enumerate(SRAM_MODELS.read_text().splitlines(), 1):
        if re.match(r"(module RM_IHPSG13_|package )", line):
            start = number
        elif re.match(r"end(module|package)", line) and start:
            switch = "tracing_on" if line.startswith("endmodule") else "tracing_off"
            switches.append(f'{switch} -file "*/models/{SRAM_MODELS.name}" -lines {start}-{number}')
            start = None
    config += sorted(switches, key=lambda entry: entry.startswith("tracing_off"))

    # inner nets of the cell models
    ports = set()
    for number, line in enumerate(cells.read_text().splitlines(), 1):
        match = re.match(r"\s*(module|input|output|wire|reg)\b\s*(\[[^]]*\])?\s*([^;(]+)", line)
        if not match:
            continue
        if match[1] == "module":
            ports = set()
        elif match[1] in ("input", "output"):
            ports.add(match[3].strip())
        elif match[3].strip() not in ports:
            config.append(f'tracing_off -file "*/{cells.parent.name}/{cells.name}" -lines {number}')

    # Verilator 5.046 stops with an internal error in V3Localize at the
    # bench's fork of its clocks when it traces this bench. Keeping the
    # bench's variables public avoids it.
    config.append('public_flat_rd -module "prd_tb" -var "*"')
    return "\n".join(config) + "\n"


class Run:
    def __init__(self):
        self.times = []

    def command(self, name, command, log, cwd=None, env=None, timeout=7200):
        started = time.time()
        with open(log, "w") as output:
            result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=env, timeout=timeout)
        self.times.append((name, time.time() - started))
        print(f"{name}: {self.times[-1][1]:.0f} s", flush=True)
        if result.returncode != 0:
            tail = Path(log).read_text(errors="replace").splitlines()[-12:]
            raise NetlistError(f"{name} exited with {result.returncode} (see {log}):\n" + "\n".join(tail))


def replace_if_changed(new, path):
    """keep the old file, and its time, when nothing changed, so that the
    simulation is not built again"""
    if path.exists() and path.read_bytes() == new.read_bytes():
        new.unlink()
    else:
        new.replace(path)


def stage_settings(stage, results, out):
    """clock tree built, and the parasitics for the stage"""
    number = stage.split("_")[0]
    if not number.isdigit():
        raise NetlistError(f"stage {stage} does not start with its number")
    tree = int(number) >= 4
    if int(number) <= 4:
        return tree, "placement"
    if stage.startswith("5_1"):
        return tree, "global_routing"
    spef = results / f"{stage}.spef"
    if spef.exists():
        return tree, spef
    return tree, out / f"{stage}.spef"


def bench_verdict(log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    bench = [line for line in lines if not line.startswith("- ")]
    errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if errors:
        return errors[0]
    if not bench or bench[-1].strip() != "BENCH PASS":
        return "the run does not end with BENCH PASS" + (f" (last line: {bench[-1][:100]})" if bench else "")
    return None


def main():
    parser = argparse.ArgumentParser(description="power of a stage's database on the workload's gate-level activity")
    parser.add_argument("--stage", required=True, help="stage name, e.g. 4_cts")
    parser.add_argument("--results", type=Path, required=True, help="folder that holds STAGE.odb")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--test", default="workload", help="bench run")
    parser.add_argument("--saif", type=Path, help="activity to use instead of simulating")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = args.out.resolve()
    results = args.results.resolve()
    run = Run()
    for folder in ("netlist", "models", "sim"):
        (out / folder).mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    openroad = ["openroad", "-no_init", "-threads", args.threads, "-exit"]
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), POWER_OUT=str(out))

    try:
        odb = results / f"{args.stage}.odb"
        if not odb.exists():
            raise NetlistError(f"no database {odb}")
        tree, parasitics = stage_settings(args.stage, results, out)

        # netlist without physical-only cells
        netlist = out / "netlist" / f"{args.stage}.v"
        run.command("netlist", openroad + [ROOT / "scripts" / "power_netlist.tcl"], out / "netlist" / "netlist.log",
                    env=dict(env, POWER_ODB=str(odb), POWER_NETLIST=str(netlist) + ".new"))
        replace_if_changed(Path(str(netlist) + ".new"), netlist)

        # cell models from the typical Liberty, pin directions of every cell
        models = out / "models"
        script = [f"read_liberty -lib {STDCELL_LIB} " + " ".join(str(lib) for lib in MACRO_LIBS),
                  f"write_json {models}/cells.json.new",
                  "design -reset",
                  f"read_liberty -ignore_miss_func {STDCELL_LIB}",
                  f"write_verilog -noattr {models}/cells.v.new"]
        (models / "cells.ys").write_text("\n".join(script) + "\n")
        run.command("models", ["yosys", "-q", "-s", models / "cells.ys"], models / "cells.log")
        for name in ("cells.json", "cells.v"):
            replace_if_changed(models / f"{name}.new", models / name)

        saif = out / f"{args.test}.saif"
        bench_cycles = None
        if args.saif:
            saif = args.saif.resolve()
        else:
            sim = out / "sim"
            trace = trace_config(ROOT / "tb" / "prd_tb.sv", models / "cells.v")
            for name, text in (("power_top.sv", WRAPPER), ("trace.vlt", trace)):
                if not (sim / name).exists() or (sim / name).read_text() != text:
                    (sim / name).write_text(text)
            # Synthesis names its cells _N_, which Verilator traces only with
            # --trace-underscore. With assertions compiled in, the SAIF writer
            # looks every value change up twice, so NDEBUG is set.
            build = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-CFLAGS", "-DNDEBUG",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", args.threads, "--top-module", "power_top",
                     "+define+FUNCTIONAL", f"-I{ROOT}", "--output-split", "20000", "--output-split-cfuncs", "5000",
                     "-Mdir", sim / "obj", "-o", "power_sim", sim / "trace.vlt"]
            sources = SRAM_CORES + [CLOCK_GATE_MODELS, models / "cells.v", netlist, ROOT / "tb" / "prd_tb.sv",
                                    sim / "power_top.sv"]
            binary = sim / "obj" / "power_sim"
            newest = max(path.stat().st_mtime for path in sources + [SRAM_MODELS, sim / "trace.vlt", Path(__file__)])
            if binary.exists() and binary.stat().st_mtime > newest:
                print("sim build: up to date")
            else:
                run.command("sim build", build + sources, sim / "build.log")

            # scan inputs stay at 0 from the bench, as the RTL top has them too
            log = sim / f"{args.test}.log"
            saif.unlink(missing_ok=True)
            try:
                run.command("sim run", [binary, f"+test={args.test}", f"+period_ns={period}",
                                        f"+saif={saif}"], log, cwd=ROOT, timeout=14400)
            except NetlistError as error:
                print(f"FAIL bench: {error}")
                raise
            failure = bench_verdict(log)
            if failure:
                print(f"FAIL bench: {failure}")
                raise NetlistError(f"bench: {failure}")
            match = re.search(r"in (\d+) core_clk cycles", log.read_text())
            bench_cycles = int(match[1]) if match else None

        if parasitics not in ("placement", "global_routing") and not parasitics.exists():
            run.command("extraction", openroad + [ROOT / "flow" / "extract.tcl"], out / "extract.log",
                        env=dict(env, EXTRACT_ODB=str(odb), EXTRACT_SPEF=str(parasitics), RCX_RULES=str(RCX_RULES)))

        if not saif.exists():
            raise NetlistError(f"no SAIF {saif}")
        run.command("power", openroad + [ROOT / "scripts" / "power_report.tcl"], out / "power.log",
                    env=dict(env, POWER_ODB=str(odb), POWER_TREE="1" if tree else "0",
                             POWER_PARASITICS=str(parasitics), POWER_GUIDES=str(results / "route.guide"),
                             POWER_SCOPE=SCOPE, POWER_SAIF=str(saif)))
        if "POWER DONE" not in (out / "power.log").read_text():
            raise NetlistError(f"the power session did not finish (see {out}/power.log)")

        started = time.time()
        print(f"stage {args.stage}, clocks {'propagated' if tree else 'ideal'}, parasitics {parasitics}, "
              f"activity {saif}")
        faults = analyse(out, netlist, models / "cells.json", saif, SCOPE, bench_cycles)
        run.times.append(("tables", time.time() - started))
    except (NetlistError, OSError, ValueError, IndexError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"POWER ESTIMATE FAIL: cannot run: {error}")
        return 1

    (out / "times.tsv").write_text("".join(f"{name}\t{seconds:.0f}\n" for name, seconds in run.times))
    if faults:
        print(f"POWER ESTIMATE FAIL: {len(faults)} faults, first {faults[0]}")
        return 1
    total = [line.split("\t") for line in (out / "power_groups.tsv").read_text().splitlines() if line.startswith("total")]
    print(f"POWER ESTIMATE PASS: {args.stage} {total[0][5]} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
