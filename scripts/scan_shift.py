#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py   Scan shift simulation of a netlist's chains
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

CHAINS = 18
CLOCKS = ("eng_clk", "cxl_clk", "fab_clk")
RESETS = ("eng_rst_n", "cxl_rst_n", "fab_rst_n")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("netlist")
parser.add_argument("work", help="folder for the models, the bench build and the log")
parser.add_argument("--settings", default="flow/config.tcl")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
started = time.time()
findings = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {arguments.timeout} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    return result.returncode


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ==========================================================================
# Netlist
# ==========================================================================

# The flat netlist of write_verilog: port and wire declarations, then one
# instance a statement with named pins. Bus pins of the macros are
# concatenations, and they carry no chain.
try:
    with open(arguments.netlist) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {arguments.netlist}: {error}")

text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not module:
    fail(f"no module in {arguments.netlist}")
with open("design.json") as handle:
    design = json.load(handle)
if module.group(1) != design["top"]:
    fail(f"the netlist's module is {module.group(1)}, not {design['top']}")
body = module.group(3)

identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
declared = {}
ports = {}
cells = {}
loads = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?" + identifier + r"$", statement, re.S)
    if declaration:
        direction, first, last, name = declaration.groups()
        declared[name] = direction
        if first is None:
            ports[plain(name)] = direction
        else:
            for index in range(min(int(first), int(last)), max(int(first), int(last)) + 1):
                ports[f"{name}[{index}]"] = direction
        continue
    if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
        continue
    alias = re.match(r"assign\s+" + identifier + r"\s*=\s*(.*)$", statement, re.S)
    if alias:
        source = re.fullmatch(identifier, alias.group(2).strip())
        if source:
            loads.setdefault(plain(source.group(1)), []).append((f"assign {plain(alias.group(1))}", "A"))
            cells[f"assign {plain(alias.group(1))}"] = ("assign", {"A": plain(source.group(1)), "Y": plain(alias.group(1))})
        elif not re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", alias.group(2).strip()):
            fail(f"unparsed assignment: {statement[:80]}")
        continue
    instance = re.match(identifier + r"\s+" + identifier + r"\s*\((.*)\)$", statement, re.S)
    if not instance:
        fail(f"unparsed statement: {statement[:80]}")
    master, name, pin_text = plain(instance.group(1)), plain(instance.group(2)), instance.group(3)
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)", pin_text):
        if net:
            pins[pin] = plain(net)
    cells[name] = (master, pins)
    if SCAN_FLOP.match(master):
        if "SI" in pins:
            loads.setdefault(pins["SI"], []).append((name, "SI"))
    elif BUFFER.match(master) or INVERTER.match(master):
        if "A" in pins:
            loads.setdefault(pins["A"], []).append((name, "A"))

scan_flops = sorted(name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master))
if not scan_flops:
    fail(f"no scan flop in {arguments.netlist}")
for port in [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)] \
        + list(CLOCKS) + list(RESETS) + ["scan_en"]:
    if port not in ports:
        fail(f"the netlist has no port {port}")

# ==========================================================================
# Chains in the netlist
# ==========================================================================

outputs = {f"scan_out[{chain}]": chain for chain in range(CHAINS)}


# Chain ends that a net reaches through buffers and inverters: SI pins of
# scan flops and scan_out ports, each with the inversions on the way
def reached(net):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI":
                found.append(("flop", name, inversions))
            elif "Y" in pins:
                frontier.append((pins["Y"], inversions + bool(INVERTER.match(master))))
    return found


lengths = [-1] * CHAINS
polarities = [-1] * CHAINS
owner = {}
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    while True:
        ends = reached(net)
        if len(ends) != 1:
            where = "scan_in" if not length else f"flop {length}"
            findings.append(f"chain {chain}: {where} reaches {len(ends)} chain inputs, not one"
                            + "".join(f", {end[1]}" for end in ends[:3]))
            break
        kind, end, steps = ends[0]
        inversions += steps
        if kind == "port":
            if end != chain:
                findings.append(f"chain {chain}: scan_in[{chain}] leads to scan_out[{end}]")
            else:
                lengths[chain] = length
                polarities[chain] = inversions % 2
            break
        if end in owner:
            findings.append(f"chain {chain}: {end} is already on chain {owner[end]}")
            break
        owner[end] = chain
        length += 1
        inversions += 1
        net = cells[end][1].get("QN")
        if net is None:
            findings.append(f"chain {chain}: {end} has no QN net")
            break
    if lengths[chain] == 0:
        findings.append(f"chain {chain}: no scan flop between its ports")
        lengths[chain] = -1

off_chain = [name for name in scan_flops if name not in owner]
if off_chain:
    findings.append(f"chains: scan flops on no chain, {len(off_chain)} of {len(scan_flops)}, such as {off_chain[0]}")

with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
    handle.write(f"{'chain':<6} {'length':>7} {'inverted':>9}\n")
    for chain in range(CHAINS):
        handle.write(f"{chain:<6} {lengths[chain]:>7} {polarities[chain]:>9}\n")

# ==========================================================================
# Cell models and port connections
# ==========================================================================

# Liberty files of the flow's flavours at the slow corner; the functions
# are the same at every corner
settings = subprocess.run(["tclsh"], input=f"source {arguments.settings}\n"
                          "puts [join [cell_libs SS $place_flavours] \\n]\n",
                          capture_output=True, text=True)
liberty = settings.stdout.split()
if settings.returncode or not liberty:
    fail(f"cannot read the Liberty list from {arguments.settings}: {settings.stderr.strip()}")

# The opt passes drop the second state bit that the Liberty's IQNN gives
# every flop, and duplicate inverters, which saves a quarter of the run.
models = os.path.join(arguments.work, "cells.v")
script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty) \
    + f"opt_clean -purge\nopt_expr\nopt_merge\nopt_clean -purge\nwrite_verilog -noattr {models}\n"
with open(os.path.join(arguments.work, "cells.ys"), "w") as handle:
    handle.write(script)
if run(["yosys", "-q", "-s", os.path.join(arguments.work, "cells.ys")], os.path.join(arguments.work, "cells.log")):
    fail(f"yosys could not build the cell models, see {arguments.work}/cells.log")

macros = design["macros"]
macro_models = [os.path.join("models", f"{name}.v") for name in macros]

# Taps, fillers and decaps have no Liberty view and no pins, so they get
# empty modules. Any other master without a model stops the run.
with open(models) as handle:
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
with open("tb/scan/asap7_clock_gates.v") as handle:
    modelled |= set(re.findall(r"^`ASAP7_CLOCK_GATE\((\w+)\)", handle.read(), re.M))
modelled |= set(macros)
physical = set()
for name, (master, pins) in cells.items():
    if master in modelled or master in physical or master == "assign":
        continue
    if pins:
        fail(f"no model of {master} ({name})")
    physical.add(master)
physical_models = os.path.join(arguments.work, "physical.v")
with open(physical_models, "w") as handle:
    for master in sorted(physical):
        handle.write(f"module {master};\nendmodule\n")


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


connections = []
for port, direction in sorted(declared.items()):
    port = plain(port)
    if port in CLOCKS:
        signal = "scan_clk"
    elif port in RESETS:
        signal = "reset_n"
    elif re.fullmatch(r"scan_en|scan_(in|out)(\[\d+\])?", port):
        signal = port
    elif direction == "input":
        signal = "'0"
    else:
        signal = ""
    connections.append(f"        .{escaped(port)}({signal})")
with open(os.path.join(arguments.work, "scan_shift_ports.svh"), "w") as handle:
    handle.write(",\n".join(connections) + "\n")

# ==========================================================================
# Simulation
# ==========================================================================

bench = os.path.join(arguments.work, "scan_shift.vvp")
sources = ["tb/scan/scan_shift_tb.sv", "tb/scan/asap7_clock_gates.v", models, physical_models] + macro_models \
    + [arguments.netlist]
if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", arguments.work, "-o", bench] + sources,
       os.path.join(arguments.work, "compile.log")):
    fail(f"iverilog could not build the bench, see {arguments.work}/compile.log")
built = time.time()

plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)] \
    + [f"+inverted{chain}={polarities[chain]}" for chain in range(CHAINS)]
log = os.path.join(arguments.work, "simulation.log")
status = run(["vvp", "-n", bench] + plusargs, log)
finished = time.time()

with open(log) as handle:
    lines = handle.read().splitlines()
rows = [line for line in lines if re.match(r"\s*\d+\s+-?\d+\s+-?\d+\s+\d+\s+\d+\s+\d+\s+-?\d+\s+(pass|FAIL)$", line)]
summary = [line for line in lines if line.startswith("scan_shift_tb:")]
header = [line for line in lines if line.startswith("chain")]
for line in header + rows + summary:
    print(line)
if len(rows) != CHAINS or not summary:
    findings.append(f"simulation: {len(rows)} of {CHAINS} chain results and {len(summary)} summaries in {log}")
for line in rows:
    fields = line.split()
    if fields[-1] != "pass":
        findings.append(f"simulation: chain {fields[0]} returned {fields[4]} mismatches and {fields[5]} unknown bits "
                        f"at length {fields[1]}, measured length {fields[6]}")
if status and not any(line.startswith("simulation:") for line in findings):
    findings.append(f"simulation: vvp ended with status {status}, see {log}")

print(f"times: {built - started:.0f} s to trace and build, {finished - built:.0f} s to simulate")
for line in findings:
    print(f"FAIL {line}")
passed = sum(1 for line in rows if line.split()[-1] == "pass")
print(f"scan_shift: {len(scan_flops)} scan flops, {passed} of {CHAINS} chains passed, {len(findings)} findings")
sys.exit(1 if findings else 0)
