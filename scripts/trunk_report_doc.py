# ==========================================================================
# trunk_report_doc.py   Clock tree account of the routed block, as rst
# ==========================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="Write the clock tree account of a final database from its trunk report.")
parser.add_argument("database", help="final database, FINAL.odb")
parser.add_argument("report", help="trunk report of that database on extracted parasitics")
parser.add_argument("output", help="document to write")
parser.add_argument("--run", help="name of the run, by default the database's build folder")
parser.add_argument("--commit", default="HEAD", help="commit that the database was built from")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL trunk_report_doc: {message}")
    sys.exit(1)


# ==========================================================================
# Trunk report
# ==========================================================================

try:
    with open(arguments.report) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.report} ({error})")
if os.path.getmtime(arguments.report) < os.path.getmtime(arguments.database):
    fail(f"{arguments.report} is older than {arguments.database}")

number = r"(-?\d+(?:\.\d+)?)"
regions = []
groups = {}
gated = None
verdicts = []
rules = None
for index, line in enumerate(lines):
    if index == 0:
        found = re.fullmatch(r"eng_clk tree of (\S+)", line)
        if not found or os.path.realpath(found.group(1)) != os.path.realpath(arguments.database):
            fail(f"the report is of {found.group(1) if found else 'no database'}, not {arguments.database}")
    elif index == 1:
        found = re.fullmatch(r"Late arrivals from the eng_clk port with its SDC driver, derated, (.+)", line)
        found = found and re.fullmatch(r"extracted parasitics \((.+)\)", found.group(1))
        if not found:
            fail(f"the report is not on extracted parasitics: {line}")
        rules = os.path.basename(found.group(1))
    elif not line.strip() or re.fullmatch(r"\s*(region\s+sinks|count)\s.*", line):
        continue
    elif found := re.fullmatch(r"(taps|port regs)\s+(\d+)" + 4 * (r"\s+" + number), line):
        groups[found.group(1)] = [int(found.group(2))] + [float(value) for value in found.groups()[2:]]
    elif found := re.fullmatch(r"(\S+)\s+(\d+)" + 4 * (r"\s+" + number), line):
        regions.append([found.group(1), int(found.group(2))] + [float(value) for value in found.groups()[2:]])
    elif found := re.fullmatch(r"(\S+)\s+0", line):
        regions.append([found.group(1), 0, None, None, None, None])
    elif found := re.fullmatch(r"Flops behind a regional gate: (\d+) of (\d+) \(" + number + r"%\)", line):
        gated = (int(found.group(1)), int(found.group(2)), float(found.group(3)))
    elif found := re.fullmatch(r"(PASS|FAIL) ([^:]+): " + number + r", target " + number + r" (.+)", line):
        verdicts.append(found.groups())
    else:
        fail(f"line {index + 1} of the report not understood: {line}")

if not regions or regions[-1][0] != "all" or set(groups) != {"taps", "port regs"} or gated is None or len(verdicts) < 5:
    fail("the report lacks a section (regions, taps and port registers, gated share or targets)")

# ==========================================================================
# Run and commit
# ==========================================================================


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.decode().strip()}")
    return result.stdout


commit = git("rev-parse", "--short", arguments.commit).decode().strip()
run = arguments.run or os.path.dirname(os.path.dirname(os.path.abspath(arguments.database)))

# The final stage's stamp holds the hashes of its scripts, which must be
# those of the commit, or of the working tree with its changes named.
stamp = os.path.join(os.path.dirname(arguments.database), "inputs.sha256")
try:
    with open(stamp) as handle:
        entries = [line.split() for line in handle if re.match(r"[0-9a-f]{64} ", line)]
except OSError as error:
    fail(f"cannot read the final stage's stamp {stamp} ({error})")
tracked = set(git("ls-tree", "-r", "--name-only", commit).decode().split())
changed = []
for digest, path in entries:
    if path not in tracked:
        continue
    if hashlib.sha256(git("show", f"{commit}:{path}")).hexdigest() == digest:
        continue
    if os.path.exists(path) and hashlib.sha256(open(path, "rb").read()).hexdigest() == digest:
        changed.append(path)
    else:
        fail(f"{path} of the final stage's stamp is neither that of {commit} nor that of the working tree")
built_from = f"commit {commit}" + (f" with changes to {', '.join(changed)}" if changed else "")

# ==========================================================================
# Other clocks
# ==========================================================================

spef = os.path.splitext(arguments.report)[0] + ".spef"
if not os.path.exists(spef):
    fail(f"no SPEF {spef} beside the report")

# Latest rising arrival at each register clock pin, by corner, with the
# report's constraints and parasitics
script = r"""
source flow/common.tcl

read_db $::env(DATABASE)
read_libs_corners
set_rc
set ::clock_tree_built 1
read_constraints constraints/func.sdc
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}

proc latest_arrivals {pin} {
    get_property $pin arrival_max_rise
    set found [dict create]
    foreach vertex [sta::Pin_vertices $pin] {
        if {$vertex eq "NULL"} continue
        set paths [sta::Vertex_path_iterator $vertex rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set scene [lindex [sta::Path_tag $path] 1]
            set value [expr {[sta::Path_arrival $path] * 1e12}]
            if {![dict exists $found $scene] || $value > [dict get $found $scene]} {
                dict set found $scene $value
            }
        }
        $paths finish
    }
    return $found
}

foreach clock $other_clocks {
    set values [dict create]
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        incr count
        dict for {scene value} [latest_arrivals $pin] {
            dict lappend values $scene $value
        }
    }
    foreach scene {SS FF} {
        if {![dict exists $values $scene] || [llength [dict get $values $scene]] != $count} {
            puts "DOC missing $clock $scene"
            continue
        }
        set list [dict get $values $scene]
        set high [tcl::mathfunc::max {*}$list]
        puts "DOC clock $clock $scene $count $high [expr {$high - [tcl::mathfunc::min {*}$list]}]"
    }
}
puts "DOC done"
"""

with tempfile.TemporaryDirectory() as scratch:
    script_path = os.path.join(scratch, "other_clocks.tcl")
    with open(script_path, "w") as handle:
        handle.write(script)
    environment = dict(os.environ, DATABASE=arguments.database, SPEF=spef)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script_path], env=environment,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish ({error})")
output = result.stdout + result.stderr
words = [line.split()[1:] for line in output.splitlines() if line.startswith("DOC ")]
if result.returncode or ["done"] not in words:
    errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR|Signal)", line)]
    fail(f"the openroad session stopped ({result.returncode})" + (f": {errors[0]}" if errors else ""))
missing = [fields for fields in words if fields[0] == "missing"]
if missing:
    fail(f"no arrival at every sink of {missing[0][1]} at {missing[0][2]}")
other = {}
for fields in words:
    if fields[0] == "clock":
        clock, corner, count, latest, skew = fields[1:]
        other.setdefault(clock, {"sinks": int(count)})[corner] = (float(latest), float(skew))
if not other:
    fail("no other clock measured")

# ==========================================================================
# Document
# ==========================================================================


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


title = "eng_clk trunk and clock trees of the routed block"
region_rows = [[name, f"{sinks:,}", ps(ss_latest), ps(ss_skew), ps(ff_latest), ps(ff_skew)]
               for name, sinks, ss_latest, ss_skew, ff_latest, ff_skew in regions]
group_rows = [[name, f"{values[0]:,}"] + [ps(value) for value in values[1:]] for name, values in groups.items()]
other_rows = [[f"``{clock}``", f"{figures['sinks']:,}", ps(figures.get("SS", (None, None))[0]),
               ps(figures.get("SS", (None, None))[1]), ps(figures.get("FF", (None, None))[0]),
               ps(figures.get("FF", (None, None))[1])] for clock, figures in sorted(other.items())]
verdict_rows = [[name, f"{float(value):.1f}", f"{float(limit):.1f} {unit}", state]
                for state, name, value, limit, unit in verdicts]

document = f""".. ==========================================================================
.. trunk_report.rst   Clock insertion and skew of the routed block
.. ==========================================================================

.. Generated by scripts/trunk_report_doc.py from the report that
.. scripts/trunk_report.tcl wrote. Run the generator again instead of
.. editing this file.

{"=" * len(title)}
{title}
{"=" * len(title)}

1. Clock network
================

The ``eng_clk`` trunk runs from its port to {groups["taps"][0]} taps, below which regional
trees reach the {regions[-1][1]:,} sinks of {len(regions) - 1} regions, the SRAM clock pins included.
``cxl_clk`` and ``fab_clk`` get ordinary trees from their ports.

The figures were measured on the final database of {run}, built from
{built_from}, with parasitics extracted by the platform's rules
(``{rules}``). Arrivals are the latest rising arrivals at the sinks,
from each clock port with its SDC driver, derated, under the functional
constraints. Skew is the latest arrival less the earliest over the sinks
of a group.

2. eng_clk insertion and skew
=============================

The following table gives the insertion and skew of the ``eng_clk`` sinks
by region and over all sinks, in ps. A region holds the sinks behind its
trunk taps, the port taps included.

{table(["Region", "Sinks", "SS insertion", "SS skew", "FF insertion", "FF skew"], region_rows)}

3. Taps and port registers
==========================

The trunk taps and the first and last registers of the memory ports are
listed in the following table, in ps. Spread is the latest arrival less
the earliest over the group.

{table(["Group", "Count", "SS latest", "SS spread", "FF latest", "FF spread"], group_rows)}

Of the {gated[1]:,} ``eng_clk`` flops, {gated[0]:,} ({gated[2]:.1f}%) are placed behind a regional
clock gate.

4. Other clocks
===============

The following table gives the insertion and skew of the clocks that get
ordinary trees from their ports, over all their register clock pins, in ps.

{table(["Clock", "Sinks", "SS insertion", "SS skew", "FF insertion", "FF skew"], other_rows)}

5. Targets
==========

The trunk report judged the ``eng_clk`` figures, the worse of both
corners, against the targets in the following table.

{table(["Item", "Value", "Target", "Verdict"], verdict_rows)}
"""

with open(arguments.output, "w") as handle:
    handle.write(document)
print(f"trunk_report_doc: wrote {arguments.output} for {run}, {built_from}")
