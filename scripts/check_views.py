# ==========================================================================
# check_views.py   Hand-off views read back against the final database
# ==========================================================================

import fnmatch
import os
import re
import subprocess
import sys
import tempfile

if len(sys.argv) != 3:
    print("usage: python3 check_views.py VIEWS_DIR FINAL.odb")
    sys.exit(2)
views_dir, database_path = sys.argv[1:]

failures = []
passes = []
notes = []


def judge(ok, item, detail):
    (passes if ok else failures).append(f"{item}: {detail}")


def verdict():
    for line in notes:
        print(f"note {line}")
    for line in passes:
        print(f"pass {line}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"check_views: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


# ==========================================================================
# Settings
# ==========================================================================

names = ("design", "pin_layer_h", "pin_layer_v", "track_pitch", "max_routing_layer",
         "memory_inputs", "memory_outputs")
script = "source flow/config.tcl\n" + "".join(f"puts [list {name} ${name}]\n" for name in names)
try:
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
except (OSError, subprocess.TimeoutExpired) as error:
    failures.append(f"settings: tclsh could not read flow/config.tcl ({error})")
    verdict()
if result.returncode:
    failures.append(f"settings: flow/config.tcl: {result.stderr.strip()[-200:]}")
    verdict()
settings = {}
for line in result.stdout.splitlines():
    key, _, value = line.partition(" ")
    settings[key] = value.strip("{}")

design = settings["design"]
memory_inputs = settings["memory_inputs"].split()
memory_outputs = settings["memory_outputs"].split()


def is_memory(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


# ==========================================================================
# Abstract
# ==========================================================================


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "origin": (0.0, 0.0), "grid": 0.001}
    pin = None
    layer = None
    in_obstruction = False
    unread = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DATABASE":
                macro["grid"] = 1 / float(words[2])
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "shapes": []}
                macro["pins"][pin["name"]] = pin
            elif keyword == "USE" and pin:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin:
                    pin["shapes"].append((layer, box))
                else:
                    unread.append(number)
            elif keyword == "END":
                if in_obstruction and len(words) == 1:
                    in_obstruction = False
                elif pin and len(words) > 1 and words[1].replace("\\", "") == pin["name"]:
                    pin = None
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "MACRO",
                                 "FOREIGN", "CLASS", "SYMMETRY", "SITE", "DIRECTION", "PORT", "SHAPE",
                                 "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                                 "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                unread.append(number)
    return macro, unread


lef_path = os.path.join(views_dir, f"{design}.lef")
try:
    macro, unread = read_lef(lef_path)
except (OSError, ValueError, IndexError) as error:
    macro, unread = None, []
    failures.append(f"lef: cannot read {lef_path} ({error})")

if macro:
    judge(not unread, "lef", f"{len(unread)} lines not understood" + (f", first line {unread[0]}" if unread else ""))
    if macro["size"] is None:
        failures.append("lef: no SIZE")
        macro = None

# Pins by edge and layer, an edge being touched within one database unit
if macro:
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    grid = macro["grid"]

    def edge_of(box):
        x0, y0, x1, y1 = box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y
        if y0 <= grid:
            return "south", (x0 + x1) / 2
        if y1 >= height - grid:
            return "north", (x0 + x1) / 2
        if x0 <= grid:
            return "west", (y0 + y1) / 2
        if x1 >= width - grid:
            return "east", (y0 + y1) / 2
        return "inside", (x0 + x1) / 2

    # Edge layers as flow/floorplan.tcl places the pins
    edge_layers = {"south": settings["pin_layer_v"], "north": settings["pin_layer_v"],
                   "west": settings["pin_layer_h"], "east": settings["pin_layer_h"]}
    rules = ((r"mem_", "south"), (r"cmt_", "north"), (r"ahb_", "west"), (r"eng_clk$", "south"))

    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    places = {}
    misplaced = []
    wrong_layer = []
    for name, pin in sorted(signal_pins.items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        layer, box = pin["shapes"][0]
        edge, along = edge_of(box)
        places[name] = (edge, along)
        for pattern, wanted in rules:
            if re.match(pattern, name) and edge != wanted:
                misplaced.append(f"{name} on the {edge} edge, not the {wanted}")
        if edge in edge_layers and any(shape_layer != edge_layers[edge] for shape_layer, _ in pin["shapes"]):
            wrong_layer.append(f"{name} on {layer}, not {edge_layers[edge]}")
        elif edge not in edge_layers:
            misplaced.append(f"{name} lies inside the outline")
    for line in misplaced[:10] + wrong_layer[:10]:
        failures.append(f"pins: {line}")
    judge(not misplaced, "pins", f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins on their "
          "interface's edge (mem_* south, cmt_* north, ahb_* west, eng_clk south)")
    judge(not wrong_layer, "pins", f"{len(signal_pins) - len(wrong_layer)} of {len(signal_pins)} signal pins on their "
          f"edge's layer ({settings['pin_layer_v']} south and north, {settings['pin_layer_h']} west)")

    # The floorplan snaps the clock pin to the track nearest the middle, so
    # it may sit half a track pitch off, plus one grid step of rounding.
    tolerance = float(settings["track_pitch"]) / 2 + grid
    edge, along = places.get("eng_clk", (None, float("nan")))
    judge(edge == "south" and abs(along - width / 2) <= tolerance, "pins",
          f"eng_clk at x {along:.3f} on the {edge} edge, middle {width / 2:.3f}, tolerance {tolerance:.3f} um")

    top = int(settings["max_routing_layer"].lstrip("M"))
    for index in range(1, top + 1):
        layer = f"M{index}"
        boxes = [box for box in macro["obstructions"].get(layer, []) if box[2] > box[0] and box[3] > box[1]]
        if boxes:
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            passes.append(f"obstructions: {layer} {len(boxes)} shapes over {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
        else:
            failures.append(f"obstructions: no obstruction on {layer}")

# ==========================================================================
# Timing models
# ==========================================================================


def read_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    tokens = [token for token in re.findall(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|\n|[(){}:;,]', text, re.S)
              if not token.startswith("/*")]
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while True:
            skip_lines()
            if tokens[position] == "}":
                position += 1
                return node
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] != "}":
                    position += 1
                node["attributes"][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_lines()
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attributes"][name] = values
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")

    skip_lines()
    if tokens[position] != "library":
        raise ValueError("no library group")
    position += 2
    arguments = []
    while tokens[position] != ")":
        arguments.append(tokens[position].strip('"'))
        position += 1
    position += 1
    skip_lines()
    position += 1
    return group("library", arguments)


def children(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and x > axis[index]:
        index += 1
    x0, x1 = axis[index - 1], axis[index]
    return values[index - 1] + (x - x0) / (x1 - x0) * (values[index] - values[index - 1])


# Setup and hold of each input and clock-to-output tables of each output,
# by clock
def model_arcs(library, cell_name):
    templates = {}
    for template in children(library, "lu_table_template"):
        variable = template["attributes"].get("variable_1")
        templates[template["arguments"][0]] = (variable, numbers(template["attributes"].get("index_1", [])))
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    pins = {}
    members = children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]
    for pin in members:
        name = pin["arguments"][0].replace("\\", "")
        arcs = pins.setdefault(name, {"setup": {}, "hold": {}, "output": {}})
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for table in children(timing, "rise_constraint") + children(timing, "fall_constraint"):
                    if table["arguments"] != ["scalar"]:
                        raise ValueError(f"{name}: {check} table {table['arguments']} is not scalar")
                    transition = "rise" if table["kind"] == "rise_constraint" else "fall"
                    arcs[check][(clock, transition)] = numbers(table["attributes"]["values"])[0]
            elif kind == "rising_edge":
                # Delay and transition tables, each indexed by the load
                for group, rise, fall in (("output", "cell_rise", "cell_fall"),
                                          ("transition", "rise_transition", "fall_transition")):
                    for table in children(timing, rise) + children(timing, fall):
                        variable, axis = templates.get(table["arguments"][0], (None, []))
                        if variable != "total_output_net_capacitance":
                            raise ValueError(f"{name}: {table['kind']} table indexed by {variable}")
                        if "index_1" in table["attributes"]:
                            axis = numbers(table["attributes"]["index_1"])
                        values = numbers(table["attributes"]["values"])
                        if len(values) != len(axis):
                            raise ValueError(f"{name}: {len(values)} {table['kind']} values on {len(axis)} loads")
                        transition = "rise" if table["kind"] == rise else "fall"
                        arcs.setdefault(group, {})[(clock, transition)] = (axis, values)
    return pins


# The SS model is the setup view, with the latest clock-to-output, and the
# FF model the hold view, with the earliest (flow/views_timing.tcl).
corners = ("SS", "FF")
arrivals = {"SS": "max", "FF": "min"}
arrival_names = {"max": "latest", "min": "earliest"}
models = {}
for corner in corners:
    path = os.path.join(views_dir, f"{design}_{corner}.lib")
    try:
        library = read_liberty(path)
        units = (library["attributes"].get("time_unit"), library["attributes"].get("capacitive_load_unit"))
        if units != ("1ps", ["1", "fF"]):
            raise ValueError(f"units {units}, not 1ps and 1 fF")
        if library["arguments"] != [f"{design}_{corner}"]:
            raise ValueError(f"library {library['arguments']}, not {design}_{corner}")
        models[corner] = model_arcs(library, design)
    except (OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"liberty: cannot read {path} ({error})")

if macro:
    lef_ports = set(signal_pins)
    for corner, pins in models.items():
        missing = sorted(lef_ports - set(pins))
        extra = sorted(set(pins) - lef_ports - {"VDD", "VSS"})
        judge(not missing and not extra, "ports",
              f"{corner} model and abstract share {len(lef_ports & set(pins))} signal ports"
              + (f", model lacks {missing[:3]}" if missing else "") + (f", model adds {extra[:3]}" if extra else ""))

# ==========================================================================
# Database timing
# ==========================================================================

# The database is timed as flow/views_timing.tcl timed it for the model,
# one corner a session, with the view's own SPEF and no driver on the clock
# ports. write_timing_model leaves the SDC's derates out, so the compared
# figures are taken with the derates unset. The derated ones are printed
# beside them. Outputs are read at the latest arrival at SS and at the
# earliest at FF (ARRIVAL).
timing_script = r"""
source flow/common.tcl

set corner $::env(VIEW_CORNER)
read_db $::env(DATABASE)
suppress_message STA 1212
foreach file [concat [cell_libs $corner $place_flavours] [macro_libs]] {
    read_liberty $file
}
read_spef $::env(VIEWS)/${design}_$corner.spef

set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints constraints/func.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

puts "VIEWCHECK unit [sta::time_sta_ui 1e-12]"
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "VIEWCHECK die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"

# ==========================================================================
# Ports compared
# ==========================================================================

# A path end is read before the next search, which frees it.
set arrival $::env(ARRIVAL)
set path [lindex [find_timing_paths -from [get_ports $memory_inputs] -path_delay max -sort_by_slack] 0]
set worst_input [get_full_name [get_property $path startpoint]]
set path [lindex [find_timing_paths -from [get_ports $memory_inputs] -path_delay min -sort_by_slack] 0]
set worst_hold_input [get_full_name [get_property $path startpoint]]
set path [lindex [find_timing_paths -to [get_ports $memory_outputs] -path_delay $arrival -sort_by_slack] 0]
set worst_output [get_full_name [get_property $path endpoint]]
set inputs [lsort -unique [concat $worst_input $worst_hold_input $::env(MODEL_INPUTS)]]
set outputs [lsort -unique [concat $worst_output $::env(MODEL_OUTPUTS)]]
puts "VIEWCHECK worst $worst_input $worst_hold_input $worst_output"

# ==========================================================================
# Figures
# ==========================================================================

# Setup of an input against the clock pin: data delay from the port, plus
# the check, less the capture clock's latency, the worst over endpoints
proc setup {name transition} {
    set found {}
    foreach path [find_timing_paths -${transition}_from [get_ports $name] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path is_unconstrained] || [$path is_path_delay]} continue
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set delay [expr {[$path data_arrival_time] + [$path margin] - [$path target_clk_delay]}]
        set value [expr {[sta::time_sta_ui $delay] - $start}]
        set clock [get_property [get_property $path endpoint_clock] name]
        if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
            dict set found $clock $value
        }
    }
    return $found
}

# Hold of an input against the clock pin: the capture clock's latency, as
# the hold check takes it (the latest), plus the check, less the earliest
# data delay from the port, the worst over endpoints
proc hold {name transition} {
    set found {}
    foreach path [find_timing_paths -${transition}_from [get_ports $name] -path_delay min \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path is_unconstrained] || [$path is_path_delay]} continue
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set delay [expr {[$path target_clk_delay] + [$path margin] - [$path data_arrival_time]}]
        set value [expr {[sta::time_sta_ui $delay] + $start}]
        set clock [get_property [get_property $path endpoint_clock] name]
        if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
            dict set found $clock $value
        }
    }
    return $found
}

# Latest (SS) or earliest (FF) arrival at an output from its clock's edge
# at the clock port
proc clock_to_output {name transition} {
    set path [lindex [find_timing_paths -${transition}_to [get_ports $name] -path_delay $::arrival] 0]
    if {$path eq "" || [sta::Pin_is_top_level_port [get_property $path startpoint]]} {
        return {}
    }
    return [list [get_property [get_property $path startpoint_clock] name] [sta::time_sta_ui [$path data_arrival_time]]]
}

proc figures {inputs outputs} {
    set found {}
    foreach name $inputs {
        foreach check {setup hold} {
            foreach transition {rise fall} {
                set figure [$check $name $transition]
                if {![dict size $figure]} {
                    puts "VIEWCHECK missing $name $check $transition"
                }
                dict for {clock value} $figure {
                    dict set found [list $name $check $transition $clock] $value
                }
            }
        }
    }
    foreach name $outputs {
        foreach transition {rise fall} {
            set figure [clock_to_output $name $transition]
            if {[llength $figure]} {
                dict set found [list $name output $transition [lindex $figure 0]] [lindex $figure 1]
            } else {
                puts "VIEWCHECK missing $name clock-to-output $transition"
            }
        }
    }
    return $found
}

foreach port [all_outputs] {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    puts "VIEWCHECK load [get_full_name $port] [expr {$load * 1e15}]"
}

set derated [figures $inputs $outputs]
unset_timing_derate
set plain [figures $inputs $outputs]
dict for {key value} $plain {
    set other [expr {[dict exists $derated $key] ? [dict get $derated $key] : "nan"}]
    puts "VIEWCHECK figure [join $key] $value $other"
}

# Every output's clock-to-output and transition at its pin, and every
# input's hold, for the survey
foreach port [all_outputs] {
    foreach transition {rise fall} {
        set figure [clock_to_output [get_full_name $port] $transition]
        if {[llength $figure]} {
            puts "VIEWCHECK survey [get_full_name $port] $transition [join $figure] [get_property $port slew_${arrival}_$transition]"
        }
    }
}
foreach port [all_inputs] {
    foreach transition {rise fall} {
        dict for {clock value} [hold [get_full_name $port] $transition] {
            puts "VIEWCHECK hold [get_full_name $port] $transition $clock $value"
        }
    }
}
puts "VIEWCHECK done"
"""


# Model's largest setup and hold among the memory inputs, and its largest
# (SS) or least (FF) clock-to-output among the memory outputs, so that an
# arc that moved the wrong way in the model is compared as well
def model_worst(pins, arrival):
    names = []
    for check in ("setup", "hold"):
        inputs = [(max(arcs[check].values()), name) for name, arcs in pins.items()
                  if arcs[check] and is_memory(name, memory_inputs)]
        names += [max(inputs)[1]] if inputs else []
    pick = max if arrival == "max" else min
    outputs = [(pick(values[0] for _, values in arcs["output"].values()), name) for name, arcs in pins.items()
               if arcs["output"] and is_memory(name, memory_outputs)]
    return " ".join(names), pick(outputs)[1] if outputs else ""


threads = max(1, int(os.environ.get("THREADS", "4")) // 2)
sessions = {}
with tempfile.TemporaryDirectory() as scratch:
    script_path = os.path.join(scratch, "views_timing_check.tcl")
    with open(script_path, "w") as handle:
        handle.write(timing_script)
    for corner in models:
        model_inputs, model_output = model_worst(models[corner], arrivals[corner])
        environment = dict(os.environ, VIEW_CORNER=corner, DATABASE=database_path, VIEWS=views_dir,
                           THREADS=str(threads), ARRIVAL=arrivals[corner], MODEL_INPUTS=model_inputs,
                           MODEL_OUTPUTS=model_output)
        log = open(os.path.join(views_dir, f"check_views_{corner}.log"), "w+")
        try:
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", script_path],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            failures.append(f"timing {corner}: openroad did not start ({error})")
            continue
        sessions[corner] = (process, log)
    for corner, (process, log) in sessions.items():
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        log.seek(0)
        sessions[corner] = (status, log.read())
        log.close()

# ==========================================================================
# Comparison
# ==========================================================================

# Within 2% of the database's figure, or 0.1 ps, because 2% of a setup or
# hold close to zero would be a bound of hundredths of a ps.
share = 0.02
floor = 0.1
rows = []
for corner, (status, output) in sessions.items():
    lines = [line.split()[1:] for line in output.splitlines() if line.startswith("VIEWCHECK ")]
    if status != 0 or ["done"] not in lines:
        errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR|Signal)", line)]
        failures.append(f"timing {corner}: the openroad session stopped ({status})"
                        + (f": {errors[0]}" if errors else "") + f", see check_views_{corner}.log")
        continue
    loads = {}
    figures = []
    survey = []
    hold_survey = []
    arrival = arrival_names[arrivals[corner]]
    for fields in lines:
        if fields[0] == "unit" and abs(float(fields[1]) - 1.0) > 1e-6:
            failures.append(f"timing {corner}: the session counts time in units of {fields[1]} ps")
        elif fields[0] == "die" and macro:
            die = (float(fields[1]), float(fields[2]))
            judge(all(abs(a - b) <= grid for a, b in zip(die, macro["size"])), "outline",
                  f"{corner} database die {die[0]:.3f} x {die[1]:.3f} um, "
                  f"abstract {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um")
        elif fields[0] == "worst":
            notes.append(f"timing {corner}: worst memory input {fields[1]} for setup and {fields[2]} for hold, "
                         f"worst memory output {fields[3]} at its {arrival} arrival in the database")
        elif fields[0] == "missing":
            failures.append(f"timing {corner}: the database gives no {fields[2]} {fields[3]} of {fields[1]}")
        elif fields[0] == "load":
            loads[fields[1]] = float(fields[2])
        elif fields[0] == "figure":
            figures.append(fields[1:])
        elif fields[0] == "survey":
            survey.append(fields[1:])
        elif fields[0] == "hold":
            hold_survey.append(fields[1:])
    if not figures:
        failures.append(f"timing {corner}: no figure from the database")
    pins = models[corner]
    for port, kind, transition, clock, value, derated in figures:
        value, derated = float(value), float(derated)
        arcs = pins.get(port, {}).get(kind, {})
        if kind in ("setup", "hold"):
            model = arcs.get((clock, transition))
            figure = kind
        else:
            table = arcs.get((clock, transition))
            model = interpolate(*table, loads[port]) if table else None
            figure = f"clk-to-out {arrivals[corner]} {loads[port]:g} fF"
        if model is None:
            failures.append(f"timing {corner}: the model has no {kind} arc of {port} {transition} on {clock}")
            continue
        difference = model - value
        ok = abs(difference) <= max(share * abs(value), floor)
        rows.append((corner, port, figure, transition, model, value, derated, difference))
        judge(ok, f"timing {corner}", f"{figure} {transition} of {port} is {model:.2f} ps in the model, "
              f"{value:.2f} ps in the database")

    # Every output's clock-to-output arc and transition at the
    # constraints' load, each within the same bound
    for kind, title in (("output", f"{arrival} clock-to-output"), ("transition", "transition")):
        spread = []
        for port, transition, clock, value, slew in survey:
            table = pins.get(port, {}).get(kind, {}).get((clock, transition))
            value = float(value if kind == "output" else slew)
            if not table:
                failures.append(f"timing {corner}: the model has no {title} table of {port} {transition} on {clock}")
                continue
            difference = interpolate(*table, loads[port]) - value
            spread.append((difference / value if value else 0.0, abs(difference) <= max(share * abs(value), floor),
                           port, transition))
        if not spread:
            failures.append(f"timing {corner}: no output {title} from the database")
            continue
        outside = [item for item in spread if not item[1]]
        low, high = min(spread), max(spread)
        judge(not outside, f"timing {corner}",
              f"output {title} at the constraints' load: {len(outside)} of {len(spread)} arcs differ by more "
              f"than {share:.0%}, from {low[0]:+.1%} ({low[2]} {low[3]}) to {high[0]:+.1%} ({high[2]} {high[3]})")

    # Every input's hold against the database's hold check, both ways
    spread = []
    timed = set()
    for port, transition, clock, value in hold_survey:
        value = float(value)
        timed.add((port, clock, transition))
        model = pins.get(port, {}).get("hold", {}).get((clock, transition))
        if model is None:
            failures.append(f"timing {corner}: the model has no hold arc of {port} {transition} on {clock}")
            continue
        difference = model - value
        spread.append((difference, abs(difference) <= max(share * abs(value), floor), port, transition))
    untimed = sorted(f"{port} {transition} on {clock}" for port, arcs in pins.items()
                     for clock, transition in arcs["hold"] if (port, clock, transition) not in timed)
    if untimed:
        failures.append(f"timing {corner}: the database gives no hold for {len(untimed)} hold arcs of the model, "
                        f"such as {untimed[0]}")
    if not spread:
        failures.append(f"timing {corner}: no input hold from the database")
    else:
        outside = [item for item in spread if not item[1]]
        low, high = min(spread), max(spread)
        judge(not outside, f"timing {corner}",
              f"input hold: {len(outside)} of {len(spread)} constraints differ by more than {share:.0%} or "
              f"{floor} ps, from {low[0]:+.2f} ps ({low[2]} {low[3]}) to {high[0]:+.2f} ps ({high[2]} {high[3]})")

if rows:
    print("Model against the database in ps, the database without derates and with them")
    print(f"  {'corner':<7} {'port':<24} {'figure':<22} {'edge':<5} "
          f"{'model':>9} {'database':>9} {'derated':>9} {'diff':>7}")
    for corner, port, figure, transition, model, value, derated, difference in rows:
        percent = f"{100 * difference / value:+.1f}%" if value else "-"
        print(f"  {corner:<7} {port:<24} {figure:<22} {transition:<5} "
              f"{model:9.2f} {value:9.2f} {derated:9.2f} {percent:>7}")
    print()

for corner in corners:
    if corner not in sessions and corner in models:
        failures.append(f"timing {corner}: the database was not timed")

verdict()
