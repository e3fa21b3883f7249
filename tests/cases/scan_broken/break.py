#!/usr/bin/env python3
# ==========================================================================
# break.py   Scan chain faults laid into a copy of a netlist
# ==========================================================================

import re
import sys

if len(sys.argv) != 3:
    print("usage: break.py NETLIST.v BROKEN.v")
    sys.exit(2)
source, target = sys.argv[1:]
with open(source) as handle:
    statements = handle.read().split(";")

net_pattern = r"(\\\S+ |[^\s(),{}]+)"


def pin(statement, name):
    found = re.search(r"\." + name + r"\(\s*" + net_pattern + r"\s*\)", statement)
    return found.group(1) if found else None


# Statement of the first scan flop after a chain's input, through buffers
def first_flop(chain):
    net = f"scan_in[{chain}]"
    for _ in range(20):
        for index, statement in enumerate(statements):
            if re.match(r"\s*SDFH", statement) and pin(statement, "SI") == net:
                return index
        buffers = [statement for statement in statements
                   if re.match(r"\s*(BUF|HB)", statement) and pin(statement, "A") == net]
        if len(buffers) != 1:
            break
        net = pin(buffers[0], "Y")
    print(f"no scan flop found behind scan_in[{chain}]")
    sys.exit(1)


def rewire(index, name, net):
    statement = statements[index]
    changed = statement.replace(f".{name}({pin(statement, name)})", f".{name}({net})")
    if changed == statement:
        print(f"pin {name} of statement {index} not found")
        sys.exit(1)
    statements[index] = changed


# Engine chain 5 cut at its first flop, whose SI takes its own QN
index = first_flop(5)
rewire(index, "SI", pin(statements[index], "QN"))

# First flop of engine chain 9 taken off its scan enable net, which is
# scan_en or a buffer of it, so that it loads D while the chain shifts. Its
# wiring is intact.
index = first_flop(9)
rewire(index, "SE", "1'b0")

with open(target, "w") as handle:
    handle.write(";".join(statements))
