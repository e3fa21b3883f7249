#!/usr/bin/env python3
# ==========================================================================
# break.py   View faults laid into a copy of the hand-off views
# ==========================================================================

import os
import re
import sys

if len(sys.argv) != 3:
    print("usage: break.py VIEWS_DIR BROKEN_DIR")
    sys.exit(2)
source, target = sys.argv[1:]
design = "edgero_pme"
os.makedirs(target, exist_ok=True)


def read(name):
    with open(os.path.join(source, name)) as handle:
        return handle.read()


def write(name, text):
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)


# Unchanged views are linked, the SPEFs being large
for name in (f"{design}.v", f"{design}_SS.spef", f"{design}_FF.spef"):
    link = os.path.join(target, name)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(source, name)), link)

# ==========================================================================
# Abstract
# ==========================================================================

lef = read(f"{design}.lef")
height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", lef).group(1))


def pin_block(text, name):
    found = re.search(r"  PIN " + re.escape(name) + r"\n.*?  END " + re.escape(name) + r"\n", text, re.S)
    if not found:
        print(f"pin {name} not found")
        sys.exit(1)
    return found


# mem_rd_req_valid taken from the south edge to the north
found = pin_block(lef, "mem_rd_req_valid")
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", found.group(0))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = found.group(0).replace(rect.group(0), f"RECT  {x0:g} {height - (y1 - y0):g} {x1:g} {height:g} ;")
lef = lef.replace(found.group(0), moved)

# ahb_hwrite on the vertical pin layer at the west edge
found = pin_block(lef, "ahb_hwrite")
lef = lef.replace(found.group(0), found.group(0).replace("LAYER M4 ;", "LAYER M5 ;"))

# No obstruction on M6
obstruction = lef[lef.index("  OBS\n"):]
layer = re.search(r"    LAYER M6 ;\n(     RECT [^\n]*\n)+", obstruction)
if not layer:
    print("no M6 obstruction to remove")
    sys.exit(1)
lef = lef.replace(obstruction, obstruction.replace(layer.group(0), ""))
write(f"{design}.lef", lef)

# ==========================================================================
# Timing models
# ==========================================================================

memory_inputs = r"mem_(rd_crd|rd_ret|wr_crd|wr_ack)_"
memory_outputs = r"mem_(rd_req|wr_req|wr_dat)_"


def scaled(match, factor):
    values = [float(value) * factor for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


# Pin groups of one kind, each edited as a whole
def edit_pins(text, pattern, edit):
    pieces = re.split(r'(?=\n    pin\(")', text)
    count = 0
    for index, piece in enumerate(pieces):
        if re.match(r'\n    pin\("' + pattern, piece):
            pieces[index] = edit(piece)
            count += 1
    if not count:
        print(f"no pin matches {pattern}")
        sys.exit(1)
    return "".join(pieces)


# SS: every memory input's setup 10% larger
def setup_larger(piece):
    head, found, tail = piece.partition("timing_type : setup_rising;")
    if not found:
        return piece
    tail = re.sub(r'(values\(")([^"]*)("\))', lambda match: scaled(match, 1.10), tail, count=2)
    return head + found + tail


write(f"{design}_SS.lib", edit_pins(read(f"{design}_SS.lib"), memory_inputs, setup_larger))


# FF: the copy with the latest arrivals that flow/views_timing.tcl writes
# beside the hold view, and every memory input's hold 10% short
def hold_shorter(piece):
    head, found, tail = piece.partition("timing_type : hold_rising;")
    if not found:
        return piece
    tail = re.sub(r'(values\(")([^"]*)("\))', lambda match: scaled(match, 0.90), tail, count=2)
    return head + found + tail


with open(os.path.join(source, "latest", f"{design}_FF.lib")) as handle:
    latest = handle.read()
write(f"{design}_FF.lib", edit_pins(latest, memory_inputs, hold_shorter))
