# ==========================================================================
# check_floorplan.py   Placed layout against the floorplan and scan targets
# ==========================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 4 or sys.argv[3] not in ("global", "legal"):
    print("usage: openroad -python check_floorplan.py PLACED.odb SETTINGS.tcl global|legal")
    sys.exit(2)
odb_path, settings_path, placement = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {settings_path}")


def setting(name):
    return design.evalTclString(f"set ::{name}")


def number(name):
    return float(setting(name))


failures = []
passes = []
notes = []


def judge(ok, item, detail):
    (passes if ok else failures).append(f"{item}: {detail}")


# Items that only a legal placement can judge
def legal_only(item, reason):
    if placement == "legal":
        return True
    notes.append(f"{item}: not judged on a global placement, {reason}")
    return False


database = odb.dbDatabase.create()
if odb.read_db(database, odb_path) is None:
    print(f"FAIL read: cannot read {odb_path}")
    sys.exit(1)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0
middle = (core_x0 + core_x1) / 2
halo = number("macro_halo")


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


# ==========================================================================
# Outline and utilization
# ==========================================================================

aspect = number("aspect_ratio")
judge(abs(core_width / core_height - aspect) < 0.02 * aspect,
      "outline", f"core {core_width:.3f} x {core_height:.3f} um, ratio {core_width / core_height:.3f}")

area_report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(odb_path))), "scan", "synth_area.rpt")
synth_area = {}
try:
    with open(area_report) as handle:
        for line in handle:
            key, value = line.split()
            synth_area[key] = float(value)
except (OSError, ValueError):
    failures.append(f"utilization: no synthesized area in {area_report}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
if synth_area:
    cells = sum(value for key, value in synth_area.items() if key != "macro")
    start = (cells + macro_area) / (core_width * core_height)
    target = number("start_utilization")
    judge(abs(start - target) < 0.005, "utilization", f"starting {start:.4f} against {target:.2f}")

placed_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and master.getType() not in ("CORE_SPACER",):
        placed_area += um(master.getWidth()) * um(master.getHeight())
placed = (placed_area + macro_area) / (core_width * core_height)
notes.append(f"utilization: placed {placed:.3f} with taps, scan flops and repair buffers")

# ==========================================================================
# Macros: kinds, orientation, pin sides, edges and keep-outs
# ==========================================================================


def pin_side(inst):
    x0, y0, x1, y1 = box_um(inst.getBBox())
    points = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        points.append(((um(pin.xMin() + pin.xMax()) / 2 - x0) / (x1 - x0),
                       (um(pin.yMin() + pin.yMax()) / 2 - y0) / (y1 - y0)))
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    for side, test in (("north", y > 0.95), ("south", y < 0.05), ("east", x > 0.95), ("west", x < 0.05)):
        if test:
            return side
    return "inside"


kinds = {}
for inst in macros:
    kinds.setdefault(inst.getMaster().getName(), []).append(inst)
for name, count in (("fakeram_256x128", 1), ("fakeram7_64x256", 4), ("fakeregfile_128x64", 2)):
    found = len(kinds.get(name, []))
    judge(found == count, "macros", f"{found} of {name}, expected {count}")

for inst in macros:
    status = inst.getPlacementStatus()
    x0, y0, x1, y1 = box_um(inst.getBBox())
    judge(status in ("FIRM", "LOCKED", "COVER"), "macros", f"{inst.getName()} is {status}")
    judge(x0 >= core_x0 - 0.001 and y0 >= core_y0 - 0.001 and x1 <= core_x1 + 0.001 and y1 <= core_y1 + 0.001,
          "macros", f"{inst.getName()} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), inside the core")

store = None
if len(kinds.get("fakeram_256x128", [])) == 1:
    store = kinds["fakeram_256x128"][0]
    x0, y0, x1, y1 = box_um(store.getBBox())
    track = number("track_pitch")
    row = number("row_height")
    band = number("min_row_segment") + halo
    judge(store.getOrient() in ("R0", "MY", "MX", "R180"), "orientation", f"descriptor store {store.getOrient()}, upright")
    judge(pin_side(store) == "east", "orientation", f"descriptor store pins face {pin_side(store)}")
    judge(0 <= y0 - core_y0 < track and halo - 0.001 <= core_y1 - y1 < halo + row + track, "edges",
          f"descriptor store from {y0:.3f} to {y1:.3f}, over the core's height with its halo")
    judge(x0 - core_x0 >= band - 0.001, "edges",
          f"descriptor store {x0 - core_x0:.3f} um from the west edge, room for a {band:.1f} um band and halo")
    band_rows = [r for r in block.getRows() if um(r.getBBox().xMax()) <= x0 - halo + 0.001]
    judge(len(band_rows) * row >= 0.9 * core_height, "rows",
          f"{len(band_rows)} rows west of the descriptor store, {len(band_rows) * row:.2f} um of {core_height:.2f}")

banks = sorted(kinds.get("fakeram7_64x256", []), key=lambda inst: inst.getBBox().xMin())
if len(banks) == 4:
    for index, inst in enumerate(banks):
        x0, y0, x1, y1 = box_um(inst.getBBox())
        facing = "east" if index % 2 == 0 else "west"
        judge(inst.getOrient() in ("R0", "MY", "MX", "R180"), "orientation", f"{inst.getName()} {inst.getOrient()}, upright")
        judge(pin_side(inst) == facing, "orientation", f"{inst.getName()} pins face {pin_side(inst)}, channel to the {facing}")
        judge(0 <= y0 - core_y0 < 0.048, "edges", f"{inst.getName()} bottom at {y0:.3f}, flush with the south edge to a track")
    for left, right in ((banks[0], banks[1]), (banks[2], banks[3])):
        channel = um(right.getBBox().xMin() - left.getBBox().xMax())
        judge(abs(channel - number("bank_channel")) < 2.5, "channels", f"bank channel {channel:.3f} um")
    east = um(banks[3].getBBox().xMax())
    judge(abs(east - core_x1) < 0.01 or core_x1 - east >= number("min_row_segment") + halo,
          "edges", f"last bank ends {core_x1 - east:.3f} um from the east edge")

score = sorted(kinds.get("fakeregfile_128x64", []), key=lambda inst: inst.getBBox().xMin())
if len(score) == 2:
    store_east = um(store.getBBox().xMax()) if store else core_x0
    for inst, facing in zip(score, ("east", "west")):
        x0, y0, x1, y1 = box_um(inst.getBBox())
        judge(inst.getOrient() in ("R0", "MY", "MX", "R180"), "orientation", f"{inst.getName()} {inst.getOrient()}, upright")
        judge(pin_side(inst) == facing, "orientation", f"{inst.getName()} pins face {pin_side(inst)}, channel to the {facing}")
        judge(y0 >= (core_y0 + core_y1) / 2 and 0 <= core_y1 - y1 < 0.048 and store_east < x0 and x1 < middle, "edges",
              f"{inst.getName()} at ({x0:.3f}, {y0:.3f}), flush with the north edge between the store and the middle")

keepout = number("middle_keepout")
for inst in macros:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    distance = max(x0 - middle, middle - x1, 0.0, y0 - core_y0)
    judge(distance >= keepout - 0.001, "keep-out", f"{inst.getName()} {distance:.3f} um from the middle of the south edge")

# Nothing but other macros inside a macro's halo. Global placement still
# lets cells overlap, so only a legal placement is judged.
halo_boxes = []
for inst in macros:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    halo_boxes.append((inst.getName(), x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001))
intruders = 0
halo_findings = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    x0, y0, x1, y1 = box_um(inst.getBBox())
    for name, hx0, hy0, hx1, hy1 in halo_boxes:
        if x0 < hx1 and hx0 < x1 and y0 < hy1 and hy0 < y1:
            intruders += 1
            if intruders <= 5:
                halo_findings.append(f"halos: {inst.getName()} lies in the halo of {name}")
            break
if legal_only("halos", "whose cells may still overlap"):
    judge(intruders == 0, "halos", f"{intruders} cells inside a {halo} um macro halo")
    failures += halo_findings

short_rows = [row for row in block.getRows()
              if um(row.getBBox().xMax() - row.getBBox().xMin()) < number("min_row_segment") - 0.001]
judge(not short_rows, "rows", f"{len(short_rows)} row segments shorter than {number('min_row_segment')} um")

partial = [b for b in block.getBlockages() if 0 < b.getMaxDensity() < 100]
full = [b for b in block.getBlockages() if b.getMaxDensity() in (0, 100) and not b.isSoft()]
judge(len(partial) >= 3 and not full, "channels",
      f"{len(partial)} partial density limits, {len(full)} full blockages")

# ==========================================================================
# Pins by interface and edge
# ==========================================================================

die = block.getDieArea()
die_x0, die_y0, die_x1, die_y1 = box_um(die)


def edge_of(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    x0, y0, x1, y1 = box_um(box)
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if y0 <= die_y0 + 0.001:
        return "south", x
    if y1 >= die_y1 - 0.001:
        return "north", x
    if x0 <= die_x0 + 0.001:
        return "west", y
    if x1 >= die_x1 - 0.001:
        return "east", y
    return "inside", x


rules = (
    (r"mem_", "south"),
    (r"cmt_", "north"),
    (r"ahb_", "west"),
    (r"eng_clk$", "south"),
    (r"fab_clk$|fab_rst_n$|scan_en$", "west"),
    (r"cxl_clk$|cxl_rst_n$", "north"),
    (r"scan_(in|out)\[(\d|1[0-6])\]$", "north"),
    (r"scan_(in|out)\[17\]$", "west"),
)
places = {}
misplaced = 0
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge, along = edge_of(bterm)
    places[name] = (edge, along)
    for pattern, wanted in rules:
        if re.match(pattern, name):
            if edge != wanted:
                misplaced += 1
                if misplaced <= 10:
                    failures.append(f"pins: {name} on the {edge} edge, not the {wanted}")
            break
    else:
        if edge is None:
            misplaced += 1
            failures.append(f"pins: {name} has no pin")
judge(misplaced == 0, "pins", f"{misplaced} ports off their interface's edge")


def span(pattern):
    found = [along for name, (edge, along) in places.items() if re.match(pattern, name) and along is not None]
    return (min(found), max(found)) if found else (math.nan, math.nan)


clock = places.get("eng_clk", (None, math.nan))[1]
judge(abs(clock - middle) < 2.0, "pins", f"eng_clk at {clock:.3f}, middle of the south edge at {middle:.3f}")
if banks:
    bank_x0 = um(banks[0].getBBox().xMin())
    data = span(r"mem_(rd_ret|wr_dat)_")
    judge(data[0] >= bank_x0 - 1.0 and data[1] <= core_x1, "pins",
          f"read return and write data pins {data[0]:.3f} to {data[1]:.3f}, under the staging row from {bank_x0:.3f}")
    request = span(r"mem_rd_(req|crd)_")
    acknowledge = span(r"mem_wr_ack_")
    judge(acknowledge[1] < request[0] and request[1] < middle, "pins",
          f"acknowledgement {acknowledge[0]:.3f} to {acknowledge[1]:.3f} west of read request {request[0]:.3f} to {request[1]:.3f}")
if score:
    commit = span(r"cmt_")
    judge(commit[0] >= um(score[0].getBBox().xMin()) - 15 and commit[1] <= um(score[1].getBBox().xMax()) + 15,
          "pins", f"commit pins {commit[0]:.3f} to {commit[1]:.3f}, above the commit queue")

# AHB port cells in the band west of the store, so that no register port
# wire has to cross the store on M1 to M4
if store:
    store_west = um(store.getBBox().xMin())
    port_cells = []
    for bterm in block.getBTerms():
        if bterm.getName().startswith("ahb_") and bterm.getNet():
            port_cells += [iterm.getInst() for iterm in bterm.getNet().getITerms()]
    east_of_band = [inst.getName() for inst in port_cells
                    if um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 > store_west]
    judge(port_cells and not east_of_band, "pins",
          f"{len(port_cells) - len(east_of_band)} of {len(port_cells)} cells on AHB ports west of the store at {store_west:.3f}"
          + (f", not {east_of_band[:3]}" if east_of_band else ""))
    fetch = [inst for inst in block.getInsts() if inst.getName().startswith("u_fetch.") and not inst.getMaster().isBlock()]
    fetch_x = sum(um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in fetch) / max(len(fetch), 1)
    judge(fetch and fetch_x > um(store.getBBox().xMax()), "orientation",
          f"fetch cells centred at x {fetch_x:.3f}, east of the store's pin edge at {um(store.getBBox().xMax()):.3f}")

chains = [places.get(f"scan_in[{chain}]", (None, math.nan))[1] for chain in range(16)]
judge(all(b > a for a, b in zip(chains, chains[1:])),
      "pins", f"engine chain inputs from {chains[0]:.3f} to {chains[-1]:.3f}, in order along the strip")

# ==========================================================================
# Scan flops and clock gates
# ==========================================================================

# Net at the head of a buffer chain, so that SE pins behind the scan_en
# tree count as on scan_en
def source_of(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


first_stage = re.compile(setting("sync_first_stage"))
scan_enable = block.findNet(setting("scan_enable_port"))
region_gates = setting("clock_regions").split()[1::3]
masters = {}
plain = []
unlinked = 0
gates = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    masters[master] = masters.get(master, 0) + 1
    if master.startswith("DFFHQN") and not first_stage.search(inst.getName()):
        plain.append(inst.getName())
    if master.startswith("SDFH") or master.startswith("ICG"):
        enable = source_of(inst.findITerm("SE").getNet())
        if enable is None or scan_enable is None or enable.getName() != scan_enable.getName():
            unlinked += 1
    if master.startswith("ICG"):
        gates[inst.getName()] = inst
scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
judge(scan_flops > 0, "scan", f"{scan_flops} scan flops")
judge(not plain, "scan", f"{len(plain)} plain flops outside the synchronizer first stages {plain[:3]}")
judge(unlinked == 0, "scan", f"{unlinked} scan flops or clock gates with SE off scan_en")

# One gate a region, and copies that share its enable
originals = [name for name in gates if re.fullmatch(r"(.+)\.gate", name)]
judge(sorted(originals) == sorted(f"{gate}.gate" for gate in region_gates), "scan",
      f"{len(originals)} regional clock gates {sorted(originals)}")
strays = []
for name, inst in gates.items():
    found = re.fullmatch(r"(.+)\.gate(_[0-9]+)?", name)
    original = gates.get(f"{found.group(1)}.gate") if found else None
    if original is None or source_of(inst.findITerm("ENA").getNet()).getName() != \
            source_of(original.findITerm("ENA").getNet()).getName():
        strays.append(name)
judge(not strays, "scan", f"{len(gates) - len(originals)} gate copies, {len(strays)} off their region's enable {strays[:3]}")

# ==========================================================================
# Scan chains
# ==========================================================================

# Chains 0 to 15 shift on eng_clk, 16 on cxl_clk and 17 on fab_clk. The
# engine chains differ in length by at most this share of their mean.
chain_clocks = ["eng_clk"] * 16 + ["cxl_clk", "fab_clk"]
chain_balance = 0.02


def is_repeater(inst):
    return re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


# Clock port behind a clock pin, through buffers, inverters and clock gates
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = signal_pins(inst, False)[0].getNet()
        else:
            return None
    return None


# SI pins and scan_out ports that a net reaches through buffers and inverters.
# Other ports and logic that a QN also feeds are no part of a chain.
def chain_ends(net):
    ends = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().replace("\\", "").startswith("scan_out["):
                ends.append(bterm.getName().replace("\\", ""))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                ends.append(inst)
            elif iterm.isInputSignal() and is_repeater(inst):
                frontier += [term.getNet() for term in signal_pins(inst, True)]
    return ends


def port_net(name):
    bterm = block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    return bterm.getNet() if bterm else None


scan_flop_names = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chain_of = {}
members = []
complete = 0
broken = []
for chain in range(len(chain_clocks)):
    net = port_net(f"scan_in[{chain}]")
    flops = []
    while True:
        ends = chain_ends(net) if net else []
        if len(ends) != 1 or isinstance(ends[0], str):
            break
        inst = ends[0]
        if inst.getName() in chain_of:
            break
        chain_of[inst.getName()] = chain
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
    members.append(flops)
    if len(ends) == 1 and ends[0] == f"scan_out[{chain}]" and flops:
        complete += 1
    elif len(broken) < 3:
        broken.append(f"chain {chain} stops after {len(flops)} flops at {[str(end) if isinstance(end, str) else end.getName() for end in ends[:2]]}")
judge(complete == len(chain_clocks), "chains",
      f"{complete} of {len(chain_clocks)} chains run from scan_in to scan_out" + (f", {'; '.join(broken)}" if broken else ""))

off_chain = sorted(scan_flop_names - set(chain_of))
judge(not off_chain, "chains", f"scan flops on no chain, {len(off_chain)} of {len(scan_flop_names)}"
      + (f", such as {off_chain[0]}" if off_chain else ""))

first_stages = [inst.getName() for flops in members for inst in flops if first_stage.search(inst.getName())]
judge(not first_stages, "chains", f"{len(first_stages)} synchronizer first stages on a chain"
      + (f", such as {first_stages[0]}" if first_stages else ""))

# A clock net holds thousands of pins, so each net is traced once.
clock_of = {}
crossing = []
for chain, flops in enumerate(members):
    clocks = set()
    for inst in flops:
        pin = inst.findITerm("CLK")
        key = pin.getNet().getName() if pin.getNet() else None
        if key not in clock_of:
            clock_of[key] = clock_port(pin)
        clocks.add(clock_of[key])
    if clocks - {chain_clocks[chain]}:
        crossing.append(f"chain {chain} on {sorted(str(clock) for clock in clocks)}")
judge(not crossing, "chains", f"{len(crossing)} chains leave their clock domain" + (f", {'; '.join(crossing[:3])}" if crossing else ""))

engine_lengths = [len(flops) for flops in members[:16]]
mean_length = sum(engine_lengths) / len(engine_lengths)
judge(max(engine_lengths) - min(engine_lengths) <= chain_balance * mean_length, "chains",
      f"engine chain lengths {min(engine_lengths)} to {max(engine_lengths)}, within {chain_balance:.0%} of their mean {mean_length:.1f}")

# Mean x of each engine chain that has flops, west to east like its ports
centres = [sum(um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in flops) / len(flops)
           for flops in members[:16] if flops]
judge(len(centres) > 1 and all(b > a for a, b in zip(centres, centres[1:])), "chains",
      "engine chain centres in the order of their ports, x " + " ".join(f"{centre:.0f}" for centre in centres))

# Each engine chain's pins stand above the part of the strip that it covers.
apart = []
for chain, flops in enumerate(members[:16]):
    along = [um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in flops]
    if not along or not min(along) <= chains[chain] <= max(along):
        apart.append(f"chain {chain} pin at {chains[chain]:.1f}")
judge(not apart, "chains", f"{16 - len(apart)} of 16 engine chains below their pins" + (f", not {'; '.join(apart[:3])}" if apart else ""))

# ==========================================================================
# Threshold flavours
# ==========================================================================

# Counted as flow/place.tcl and flow/cts.tcl count them, by the master's
# suffix, so taps count and macros do not. Fill and decap cells are placed
# only by the final stage and are left out too, so that the share on the
# final database is the one that placement and the tree stage bound.
fill_masters = set(setting("fill_cells").split())
flavour_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
flavours = dict.fromkeys(flavour_names, 0)
fill = dict.fromkeys(flavour_names, 0)
unflavoured = []
for inst in block.getInsts():
    master = inst.getMaster()
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
    if found and master.getName() in fill_masters:
        fill[found.group(1)] += 1
    elif found:
        flavours[found.group(1)] += 1
    elif not master.isBlock():
        unflavoured.append(master.getName())
counted = sum(flavours.values())
slvt_share_max = number("slvt_share_max")
notes.append("flavours: fill and decap cells left out, " + ", ".join(f"{flavour_names[key]} {count}"
                                                                  for key, count in fill.items()))
judge(not unflavoured, "flavours", f"{len(unflavoured)} cells of no threshold flavour"
      + (f", such as {unflavoured[0]}" if unflavoured else ""))
if counted:
    share = flavours["SL"] / counted
    judge(share <= slvt_share_max, "flavours",
          ", ".join(f"{flavour_names[key]} {count} ({count / counted:.1%})" for key, count in flavours.items())
          + f" of {counted} cells; SLVT share {share:.1%} against at most {slvt_share_max:.0%}")
else:
    failures.append("flavours: no cell of a threshold flavour")

# ==========================================================================
# Routing and supply layers
# ==========================================================================

tech_layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]


def layer_index(name):
    return tech_layers.index(name) if name in tech_layers else -1


low, high = setting("min_routing_layer"), setting("max_routing_layer")
judge(layer_index("M1") <= layer_index(low) and layer_index(high) == layer_index("M7"),
      "layers", f"signal routing {low} to {high}, within M1 to M7")

strap_layers = setting("straps").split()[0::4]
judge("M8" in strap_layers and "M9" in strap_layers, "layers", f"strap layers {' '.join(strap_layers)}")

supply_layers = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                supply_layers.setdefault(net.getName(), set()).add(sbox.getTechLayer().getName())
for net in ("VDD", "VSS"):
    layers = supply_layers.get(net, set())
    judge({"M8", "M9"} <= layers, "layers", f"{net} wires on {' '.join(sorted(layers, key=layer_index))}")

high_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if layer_index(box.getTechLayer().getName()) > layer_index("M7"):
                high_pins.append(bterm.getName())
judge(not high_pins, "layers", f"{len(high_pins)} signal pins above M7")

# ==========================================================================
# Verdict
# ==========================================================================

# A miss that signoff/pending lists under check_floorplan.ITEM stays open:
# it is printed but does not fail. A listed item that passes fails, so that
# its row is removed.
listed = {}
try:
    with open("signoff/pending") as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("check_floorplan."):
                listed[fields[0].split(".", 1)[1]] = fields[1].strip() if len(fields) > 1 else ""
except FileNotFoundError:
    pass

open_items = [line for line in failures if line.split(":")[0] in listed]
failures = [line for line in failures if line not in open_items]
for item in listed:
    if not any(line.split(":")[0] == item for line in open_items):
        failures.append(f"pending: check_floorplan.{item} is listed, and nothing under it fails")

for line in notes:
    print(f"note {line}")
for line in passes:
    print(f"pass {line}")
for line in open_items:
    print(f"OPEN {line} (listed: {listed[line.split(':')[0]]})")
for line in failures:
    print(f"FAIL {line}")
print(f"check_floorplan: {len(passes)} passed, {len(open_items)} open, {len(failures)} failed")
sys.exit(1 if failures else 0)
