#!/usr/bin/env python3
# ==========================================================================
# reset_sim.py   Four-state reset simulation of RTL and netlists
# ==========================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset" / "pme_reset_tb.sv"
STDCELL = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")
TIMEOUT = 120


def fail(message):
    print(f"reset_sim: FAIL {message}")
    sys.exit(1)


def run(command, log):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIMEOUT} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not on PATH")
    log.write_text(result.stdout)
    return result, time.monotonic() - start


# ==========================================================================
# Cell models
# ==========================================================================

# The kit's Verilog holds the RVT flavour only. The _L and _SL cells have
# the same function and pins, so each is a renamed copy of its RVT model.
# Specify blocks are dropped because Icarus refuses their ifnone edge
# paths, and the delayed_ nets that their timing checks drive are tied to
# the pins instead.
def cell_models(names, target):
    modules = {}
    primitives = {}
    sources = sorted(STDCELL.glob("asap7sc7p5t_*_RVT_*.v")) + [STDCELL / "empty.v"]
    for source in sources:
        if not source.is_file():
            fail(f"cell models not found: {source}")
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    missing = []
    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    for name in sorted(names):
        base = re.sub(r"_(L|SL)$", "_R", name)
        if base not in modules:
            missing.append(name)
            continue
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", modules[base], flags=re.S | re.M)
        body = re.sub(r"^module\s+\w+", f"module {name}", body, count=1)
        header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
        pins = header.group(1).replace(" ", "").split(",") if header else []
        ties = [f"\tassign delayed_{pin} = {pin};"
                for pin in pins if re.search(rf"\bdelayed_{pin}\b", body)]
        body = body.replace("endmodule", "\n".join(ties + ["endmodule"]))
        lines += [body, ""]
    if missing:
        fail(f"no model for cells: {' '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")


# ==========================================================================
# Netlist ports
# ==========================================================================

# The bench connects the RTL's vector ports by name, and iverilog's width
# warnings stop the run. A port split into escaped bits (\ahb_haddr[0])
# is refused here by name, because iverilog would only say it is missing.
def check_ports(netlist):
    text = netlist.read_text()
    if not re.search(r"^module\s+edgero_pme\s*\(", text, re.M):
        fail(f"no module edgero_pme in {netlist}")
    declarations = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", text, re.M)
    if not declarations:
        fail(f"no ports found in {netlist}")
    split = sorted({name[1:].split("[")[0] for name in declarations if re.fullmatch(r"\\\w+\[\d+\]", name)})
    if split:
        fail(f"{netlist} splits {len(split)} ports into single bits, such as {split[0]}")
    return text


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation in Icarus Verilog")
    parser.add_argument("design", choices=["rtl", "netlist"])
    parser.add_argument("netlist", nargs="?", help="gate-level netlist of edgero_pme")
    parser.add_argument("--root", default=str(ROOT), help="folder that holds the rtl/ to simulate")
    parser.add_argument("--build", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", action="store_true",
                        help="the netlist has stitched scan chains, so scan_out is data")
    options = parser.parse_args()

    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    models = [str(ROOT / path) for path in design["bench"]["files"] if path.startswith("models/")]
    plusargs = [f"+seed={options.seed}"]

    if options.design == "rtl":
        if options.netlist or options.chains:
            fail("rtl takes no netlist and has no chains")
        sources = [Path(options.root) / path for path in design["files"]]
        for source in sources:
            if not source.is_file():
                fail(f"missing RTL file {source}")
        cells = set()
        for source in sources:
            cells |= set(CELL_NAME.findall(source.read_text()))
        design_files = [str(source) for source in sources]
    else:
        if not options.netlist or not Path(options.netlist).is_file():
            fail(f"netlist not found: {options.netlist}")
        text = check_ports(Path(options.netlist))
        cells = set(CELL_NAME.findall(text))
        design_files = [str(Path(options.netlist).resolve())]

    if not options.chains:
        plusargs.append("+scan_out_low")
    cell_models(cells, build / "cells.v")

    # Compile
    command = ["iverilog", "-g2012", "-o", str(build / "reset_sim.vvp"), "-s", "pme_reset_tb",
               str(BENCH), str(build / "cells.v")] + models + design_files
    result, compile_seconds = run(command, build / "compile.log")
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {build / 'compile.log'}")

    # A width or port warning means the bench does not see the design's ports
    warnings = [line for line in result.stdout.splitlines() if "warning" in line.lower()]
    if warnings:
        print("\n".join(warnings[:20]))
        fail(f"iverilog gave {len(warnings)} warnings, see {build / 'compile.log'}")

    # Simulate
    command = ["vvp", "-n", str(build / "reset_sim.vvp")] + plusargs
    result, simulate_seconds = run(command, build / "simulate.log")
    report = [line for line in result.stdout.splitlines() if line.startswith("reset_sim:")]
    print("\n".join(report))
    print(f"reset_sim: {options.design} {options.netlist or options.root}, "
          f"compile {compile_seconds:.1f} s, simulation {simulate_seconds:.1f} s")

    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {build / 'simulate.log'}")
    if not report or report[-1] != "reset_sim: PASS":
        if not any(line.startswith("reset_sim: FAIL") for line in report):
            fail(f"no verdict from the testbench, see {build / 'simulate.log'}")
        sys.exit(1)


if __name__ == "__main__":
    main()
