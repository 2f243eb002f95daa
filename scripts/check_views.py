#!/usr/bin/env python3
# Hand-off view read-back

import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_DIR = os.path.abspath(os.environ.get("BUILD_DIR", "build/ime"))
DATABASE = os.path.abspath(os.environ.get("DATABASE", os.path.join(BUILD_DIR, "final.odb")))
SPEF_DIR = os.path.abspath(os.environ.get("SPEF_DIR", "build/signoff/ime/parasitics"))
OUT_DIR = os.path.abspath(os.environ.get("OUT_DIR", "build/checks/views"))
THREADS = max(2, int(os.environ.get("CHECK_THREADS", "4")))
VIEW_DIR = os.path.join(BUILD_DIR, "handoff")
CORNERS = {"slow": "SS", "fast": "FF"}
TRANSITIONS = [8.0, 130.0]
GROUPS = ["ref_", "cur_", "cmd_", "result_", "scan_"]
TOOL_SECONDS = 1800

failures = []


def progress(text):
    print(f"check_views: {text}", flush=True)


def fail(text):
    failures.append(text)
    print(f"check_views: fail: {text}", flush=True)


# Tool runs

RTL_PORTS_TCL = """\
yosys -import
source flow/settings.tcl
foreach lib [concat $corner_libs(slow) $macro_libs] {
  read_liberty -lib $lib
}
read_slang --top $::env(TOP) -D SYNTHESIS --ignore-assertions {*}$::env(INCLUDES) {*}$::env(RTL_FILES)
hierarchy -top $::env(TOP)
tee -q -o $::env(PORT_LIST) portlist $::env(TOP)
"""

NETLIST_PORTS_TCL = """\
yosys -import
read_verilog $::env(NETLIST)
tee -q -o $::env(PORT_LIST) portlist $::env(TOP)
"""

MEASURE_TCL = r"""
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set spef $::env(SPEF)
suppress_message STA 1212
suppress_message STA 1140

proc emit {args} {
  puts "VIEWS [join $args]"
}

proc measure {} {
  global corner spef corner_libs slvt_libs macro_libs pin_sides pin_layer supply_pin_layer
  global supply_net ground_net clock_port

  # Read the corner's Liberty for every threshold voltage, then the database
  define_corners $corner
  foreach lib [concat $corner_libs($corner) $slvt_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)

  # Report the die and the pin plan
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  emit die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]
  foreach {side patterns} $pin_sides {
    emit side $side $pin_layer($side) {*}$patterns
  }
  emit supply $supply_pin_layer $supply_net $ground_net

  # Find cells that the timer cannot see
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$signal && [llength [get_lib_cells -quiet */$name]] == 0} {
      emit unlinked $name
    }
  }

  # Time the block as the model was written, with sign-off's parasitics
  set ::clock_tree_built 1
  read_sdc constraints/ime_model.sdc
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  with_output_to_variable annotation {report_parasitic_annotation}
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    emit unannotated $bare
  }

  # Set ideal budgets on every data port
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "expected one clock in the model's constraints, found [llength $clocks]"
  }
  set clock [lindex $clocks 0]
  set time_scale [expr {[sta::time_ui_sta 1.0] / 1e-12}]
  set period [expr {[get_property $clock period] * $time_scale}]
  set clock_pin [get_ports $clock_port]
  emit clock [get_name $clock] $period [expr {[get_property $clock_pin slew_max_rise] * $time_scale}] $clock_port
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in [list $clock_port $supply_net $ground_net]} {
      continue
    }
    switch [get_property $port direction] {
      input {lappend inputs $port}
      output {lappend outputs $port}
    }
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # Measure each input edge on its worst path at every set transition
  foreach transition $::env(TRANSITIONS) {
    set_input_transition $transition $inputs
    foreach port $inputs {
      foreach delay {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_from $port -path_delay $delay]
          if {[llength $ends] == 0} {
            emit in [get_name $port] $delay $edge $transition none
            continue
          }
          set path_end [lindex $ends 0]
          emit in [get_name $port] $delay $edge $transition [expr {[get_property $path_end slack] * $time_scale}] \
            [expr {[get_property $port slew_${delay}_$edge] * $time_scale}]
        }
      }
    }
  }

  # Measure each output transition at the model's load
  foreach port $outputs {
    # The port load functions work in farads
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) / 1e-15}]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay max]
      if {[llength $ends] == 0} {
        emit out [get_name $port] $edge none
        continue
      }
      set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      emit out [get_name $port] $edge [expr {$arrival * $time_scale}] $load
    }
  }
  emit done
}

if {[catch measure message]} {
  puts "VIEWS error [string map {"\n" " "} $message]"
  exit 1
}
"""


def start(name, command, script, environment):
    path = os.path.join(OUT_DIR, name + ".tcl")
    with open(path, "w") as stream:
        stream.write(script)
    log = open(os.path.join(OUT_DIR, name + ".log"), "w")
    process = subprocess.Popen(command + [path], stdout=log, stderr=subprocess.STDOUT,
                               env={**os.environ, **environment})
    return name, process, log


def finish(jobs):
    results = {}
    for name, process, log in jobs:
        try:
            status = process.wait(timeout=TOOL_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "time-out"
        log.close()
        results[name] = status
        progress(f"{name}: exit {status}, log {log.name}")
    return results


# Port lists

def read_port_list(path, top):
    """Return {base: (direction, msb, lsb)} from a yosys portlist."""
    ports = {}
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        lines = stream.read().splitlines()
    if f"module {top}" not in [line.strip() for line in lines]:
        return None
    for line in lines:
        match = re.match(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line.strip())
        if match:
            ports[match.group(4)] = (match.group(1), int(match.group(2)), int(match.group(3)))
    return ports


def bits_of(ports):
    """Expand {base: (direction, msb, lsb)} to {bit name: direction}."""
    bits = {}
    for base, (direction, msb, lsb) in ports.items():
        if msb == lsb == 0:
            bits[base] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{base}[{index}]"] = direction
    return bits


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def compare_ports(view, bits, rtl, supplies):
    """Compare a view's {bit: direction} with the RTL, one item for each port that differs."""
    expected = bits_of(rtl)
    by_base = {}
    for name, direction in bits.items():
        base, _ = split_bit(name)
        by_base.setdefault(base, {})[name] = direction
    bad = 0
    for base in sorted(set(rtl) | set(by_base)):
        if base in supplies and base not in rtl:
            continue
        if base not in rtl:
            fail(f"{view}: port {base} is not in the RTL top")
            bad += 1
            continue
        want = {name: direction for name, direction in expected.items() if split_bit(name)[0] == base}
        have = by_base.get(base, {})
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        turned = sorted(name for name in set(want) & set(have) if want[name] != have[name])
        problems = []
        if missing:
            problems.append(f"{len(missing)} of {len(want)} bits missing ({', '.join(missing[:4])})")
        if extra:
            problems.append(f"{len(extra)} bits beyond the RTL width ({', '.join(extra[:4])})")
        if turned:
            problems.append(f"direction {have[turned[0]]} instead of {want[turned[0]]} on {len(turned)} bits")
        if problems:
            fail(f"{view}: port {base}: {'; '.join(problems)}")
            bad += 1
    progress(f"{view}: {len(bits)} port bits read, {bad} ports differ from the RTL top")


# LEF

def read_lef(path, top):
    """Return the macro's size, origin and pins from an abstract LEF."""
    with open(path) as stream:
        tokens = re.sub(r"#.*", "", stream.read()).split()
    macro = None
    position = 0
    pin = None
    in_port = False
    in_obs = False
    layer = None
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO" and tokens[position + 1] == top:
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            position += 2
            continue
        if macro is None:
            position += 1
            continue
        if in_obs:
            in_obs = token != "END"
            position += 1
            continue
        if token == "OBS":
            in_obs = True
        elif token == "SIZE":
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif token == "ORIGIN":
            macro["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
            position += 3
        elif token == "PIN" and pin is None:
            pin = {"name": tokens[position + 1], "direction": None, "use": "SIGNAL", "shapes": []}
            position += 2
            continue
        elif pin is not None and token == "DIRECTION":
            pin["direction"] = tokens[position + 1].lower()
        elif pin is not None and token == "USE":
            pin["use"] = tokens[position + 1]
        elif pin is not None and token == "PORT":
            in_port = True
        elif in_port and token == "LAYER":
            layer = tokens[position + 1]
        elif in_port and token == "RECT":
            values = tokens[position + 1:position + 5]
            pin["shapes"].append((layer, tuple(float(value) for value in values)))
            position += 5
            continue
        elif in_port and token == "END":
            in_port = False
        elif pin is not None and token == "END" and tokens[position + 1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
            position += 2
            continue
        elif token == "END" and tokens[position + 1] == top:
            return macro
        position += 1
    raise ValueError(f"no complete MACRO {top}")


def check_lef(path, top, rtl, plan):
    if not os.path.exists(path):
        fail(f"LEF {path} is missing")
        return
    try:
        macro = read_lef(path, top)
    except (ValueError, IndexError) as error:
        fail(f"LEF {path} cannot be parsed: {error}")
        return
    supplies = set(plan["supply_nets"])
    signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_ports("LEF", signals, rtl, supplies)

    # Hold the outline to the die
    if plan["die"] is None:
        fail("LEF: no die from the database to compare the size with")
        return
    x0, y0, x1, y1 = plan["die"]
    width, height = x1 - x0, y1 - y0
    tolerance = 0.0005
    if macro["size"] is None:
        fail("LEF: the macro has no SIZE")
        return
    size = f"SIZE {macro['size'][0]} x {macro['size'][1]} um, die {width:.3f} x {height:.3f} um"
    if abs(macro["size"][0] - width) > tolerance or abs(macro["size"][1] - height) > tolerance:
        fail(f"LEF: {size}")
    else:
        progress(f"LEF: {size}")
    if macro["origin"] != (0.0, 0.0):
        fail(f"LEF: ORIGIN {macro['origin']} instead of 0 0")

    # Place each pin on its planned edge and layer of the die
    touches = {
        "north": lambda rect: abs(rect[3] - height) <= tolerance,
        "south": lambda rect: abs(rect[1]) <= tolerance,
        "west": lambda rect: abs(rect[0]) <= tolerance,
        "east": lambda rect: abs(rect[2] - width) <= tolerance,
    }
    placed = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if name not in supplies:
                fail(f"LEF: supply pin {name} is not a supply net of the plan")
            layers = {layer for layer, _ in pin["shapes"]}
            if not pin["shapes"] or layers != {plan["supply_layer"]}:
                fail(f"LEF: supply pin {name} on {', '.join(sorted(layers)) or 'no layer'}, planned {plan['supply_layer']}")
            continue
        sides = [side for side, (_, patterns) in plan["sides"].items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(sides) != 1:
            fail(f"LEF: pin {name} matches {len(sides)} edges of the pin plan")
            continue
        side = sides[0]
        layer = plan["sides"][side][0]
        if not pin["shapes"]:
            fail(f"LEF: pin {name} has no shape")
            continue
        for shape_layer, rect in pin["shapes"]:
            inside = rect[0] >= -tolerance and rect[1] >= -tolerance and rect[2] <= width + tolerance \
                and rect[3] <= height + tolerance
            if shape_layer != layer or not touches[side](rect) or not inside:
                fail(f"LEF: pin {name} has a {shape_layer} shape at {rect}, planned on the {side} edge on {layer}")
                break
        else:
            placed += 1
    progress(f"LEF: {placed} signal pins on their planned edge and layer")


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+|\n')
    line = 1
    tokens = []
    for match in pattern.finditer(text):
        token = match.group(0)
        if token == "\n":
            line += 1
            continue
        tokens.append((token, line))
    return tokens


def parse_liberty(text):
    tokens = tokenize_liberty(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_body(group, outermost=False):
        nonlocal position
        while position < len(tokens):
            token, line = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position][0] == ":":
                position += 1
                words = []
                while position < len(tokens) and tokens[position][0] != ";" and tokens[position][1] == line:
                    words.append(value(tokens[position][0]))
                    position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.simple[name] = " ".join(words)
            elif tokens[position][0] == "(":
                position += 1
                arguments = []
                while tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        arguments.append(value(tokens[position][0]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    group.groups.append(parse_body(Group(name, arguments)))
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise ValueError(f"unexpected '{tokens[position][0]}' after '{name}' on line {line}")
        if outermost:
            return group
        raise ValueError("unexpected end of file")

    root = Group("root", [])
    parse_body(root, outermost=True)
    if not root.find("library"):
        raise ValueError("no library group")
    return root.find("library")[0]


def liberty_units(library):
    time_unit = library.simple.get("time_unit", "1ns")
    match = re.match(r"^(\d+)(ps|ns)$", time_unit)
    if not match:
        raise ValueError(f"unknown time_unit {time_unit}")
    time_scale = int(match.group(1)) * {"ps": 1.0, "ns": 1000.0}[match.group(2)]
    load_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    cap_scale = float(load_unit[0]) * {"ff": 1.0, "pf": 1000.0}[load_unit[1].lower()]
    return time_scale, cap_scale


def numbers(arguments):
    return [float(number) for argument in arguments for number in argument.split(",") if number.strip()]


def interpolate(axes, values, point):
    """Evaluate a table by linear interpolation on each axis, extrapolating from the end segments."""
    if not axes:
        return values[0]
    axis = axes[0]
    size = len(axis)
    stride = len(values) // size
    rows = [values[row * stride:(row + 1) * stride] for row in range(size)]
    if size == 1:
        return interpolate(axes[1:], rows[0], point[1:])
    segment = 0
    while segment < size - 2 and point[0] > axis[segment + 1]:
        segment += 1
    low = interpolate(axes[1:], rows[segment], point[1:])
    high = interpolate(axes[1:], rows[segment + 1], point[1:])
    fraction = (point[0] - axis[segment]) / (axis[segment + 1] - axis[segment])
    return low + fraction * (high - low)


def table_value(table, templates, units, conditions):
    """Evaluate a Liberty table group in ps at the given slews (ps) and load (fF)."""
    time_scale, cap_scale = units
    values = numbers(table.complex.get("values", [[]])[0])
    if table.arguments[0] == "scalar":
        if len(values) != 1:
            raise ValueError("a scalar table holds more than one value")
        return values[0] * time_scale
    template = templates.get(table.arguments[0])
    if template is None:
        raise ValueError(f"no template {table.arguments[0]}")
    axes = []
    point = []
    for number in (1, 2, 3):
        variable = template.simple.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if variable not in conditions or not index:
            raise ValueError(f"cannot evaluate a table over {variable}")
        scale = cap_scale if "capacitance" in variable else time_scale
        axes.append([entry * scale for entry in numbers(index[0])])
        point.append(conditions[variable])
    expected = 1
    for axis in axes:
        expected *= len(axis)
    if len(values) != expected:
        raise ValueError(f"{len(values)} values for a table of {expected}")
    return interpolate(axes, values, point) * time_scale


def read_liberty(path, top):
    with open(path) as stream:
        library = parse_liberty(stream.read())
    cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {top}")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.arguments[0]] = pin
    buses = {}
    for bus in cells[0].find("bus"):
        buses[bus.arguments[0]] = bus
        for pin in bus.find("pin"):
            pins[pin.arguments[0]] = pin
    types = {group.arguments[0]: group for group in library.find("type")}
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    return library, pins, buses, types, templates


def check_liberty_ports(view, pins, buses, types, rtl, supplies):
    bits = {}
    for name, pin in pins.items():
        direction = pin.simple.get("direction")
        if name in supplies and name not in rtl:
            if pin.find("timing"):
                fail(f"{view}: supply pin {name} carries timing arcs")
            continue
        bits[name] = direction
    compare_ports(view, bits, rtl, supplies)
    for name, bus in buses.items():
        bus_type = types.get(bus.simple.get("bus_type"))
        if bus_type is None:
            fail(f"{view}: bus {name} has no type")
            continue
        width = int(bus_type.simple.get("bit_width", "0"))
        bounds = (int(bus_type.simple.get("bit_from", "-1")), int(bus_type.simple.get("bit_to", "-1")))
        if name not in rtl:
            continue
        _, msb, lsb = rtl[name]
        if width != abs(msb - lsb) + 1 or bounds != (msb, lsb):
            fail(f"{view}: bus {name} is [{bounds[0]}:{bounds[1]}] of {width} bits, RTL [{msb}:{lsb}]")


def table_variables(table, templates):
    if table.arguments[0] == "scalar":
        return []
    template = templates.get(table.arguments[0])
    if template is None:
        return []
    return [template.simple[f"variable_{number}"] for number in (1, 2, 3) if f"variable_{number}" in template.simple]


def model_arcs(view, pins, templates, units, clock, block):
    """Return {(kind, port, edge, transition): value in ps} evaluated at the block's slews and load."""
    arcs = {}
    untabled = []
    kinds = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold",
             "removal_rising": "hold", "rising_edge": "clock-to-output"}
    ignored = {"min_clock_tree_path", "max_clock_tree_path"}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            timing_type = timing.simple.get("timing_type", "combinational")
            if timing_type in ignored and name == clock["name_port"]:
                continue
            related = timing.simple.get("related_pin")
            if timing_type not in kinds or related != clock["name_port"]:
                fail(f"{view}: unexpected {timing_type} arc on {name} from {related}")
                continue
            kind = kinds[timing_type]

            # Index an output arc by the whole load on the port's net
            # A timer adds the pin's own capacitance, which holds the wire inside the block, to the load outside it.
            own_load = float(pin.simple.get("capacitance", 0.0)) * units[1] if kind == "clock-to-output" else 0.0
            tables = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
                      "clock-to-output": ("cell_rise", "cell_fall")}[kind]

            # Evaluate an input arc at each set transition, and a clock-to-output arc once at the model's load
            points = [None] if kind == "clock-to-output" else TRANSITIONS
            for edge, table_kind in zip(("rise", "fall"), tables):
                table = timing.find(table_kind)
                if not table:
                    continue
                variables = table_variables(table[0], templates)
                if kind != "clock-to-output" and "constrained_pin_transition" not in variables:
                    untabled.append(f"{name} {kind} {edge}")
                for transition in points:
                    key = (kind, name, edge, transition)
                    measured = block.get(key)
                    conditions = {
                        "related_pin_transition": clock["slew"],
                        "input_net_transition": clock["slew"],
                        "constrained_pin_transition": measured["slew"] if measured else transition,
                        "total_output_net_capacitance": (measured["load"] if measured else 0.0) + own_load,
                    }
                    try:
                        value = table_value(table[0], templates, units, conditions)
                    except (ValueError, IndexError, ZeroDivisionError) as error:
                        fail(f"{view}: {kind} {edge} arc of {name} cannot be evaluated: {error}")
                        break
                    # Keep the larger of a setup and a recovery, or of a hold and a removal
                    arcs[key] = max(arcs.get(key, value), value)
    if untabled:
        fail(f"{view}: {len(untabled)} input arcs are not tables over the pin's transition ({', '.join(untabled[:3])})")
    return arcs


def group_of(port):
    for prefix in GROUPS:
        if port.startswith(prefix):
            return prefix
    return "other"


# Block timing

def read_measurement(path):
    """Parse the VIEWS lines of one corner's timing run."""
    result = {"die": None, "sides": {}, "supply_layer": None, "supply_nets": [], "clock": None,
              "block": {}, "driven": [], "unlinked": [], "unannotated": None, "done": False, "error": None}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] != "VIEWS":
                continue
            tag, fields = words[1], words[2:]
            if tag == "die":
                result["die"] = tuple(float(field) for field in fields)
            elif tag == "side":
                result["sides"][fields[0]] = (fields[1], fields[2:])
            elif tag == "supply":
                result["supply_layer"] = fields[0]
                result["supply_nets"] = fields[1:]
            elif tag == "unlinked":
                result["unlinked"].append(fields[0])
            elif tag == "unannotated":
                result["unannotated"] = int(fields[0])
            elif tag == "clock":
                result["clock"] = {"name": fields[0], "period": float(fields[1]), "slew": float(fields[2]),
                                   "port": fields[3]}
            elif tag == "in":
                port, delay, edge, transition = fields[0], fields[1], fields[2], float(fields[3])
                if fields[4] == "none":
                    continue
                slack, slew = float(fields[4]), float(fields[5])
                if abs(slew - transition) > 0.01:
                    result["driven"].append(f"{port} {edge} {slew:.2f} ps at {transition:g} ps")
                period = result["clock"]["period"]
                if delay == "max":
                    key, value = ("setup", port, edge, transition), period - slack
                else:
                    key, value = ("hold", port, edge, transition), -slack
                result["block"][key] = {"value": value, "slew": slew, "load": 0.0}
            elif tag == "out":
                port, edge = fields[0], fields[1]
                if fields[2] == "none":
                    continue
                result["block"][("clock-to-output", port, edge, None)] = {
                    "value": float(fields[2]), "slew": 0.0, "load": float(fields[3])}
            elif tag == "done":
                result["done"] = True
            elif tag == "error":
                result["error"] = " ".join(fields)
    return result


def compare_timing(corner, arcs, block):
    """Compare the model's arcs with the block, one item for each group and kind that differs."""
    # The block is timed with the model's own constraints, which drive no input, with zero port delays and sign-off's
    # SPEF, once at each of a small and a large input transition. Each table is evaluated at the transition that the
    # block then sees at its pin, and at the model's load, so an input arc that still holds a driver's delay, or that
    # does not follow the transition, differs from the block.
    for group in GROUPS + ["other"]:
        if not any(group_of(key[1]) == group for key in arcs):
            fail(f"{corner} {group}* has no arc in the model")
        for kind in ("setup", "hold", "clock-to-output"):
            keys = sorted({key for key in list(arcs) + list(block) if key[0] == kind and group_of(key[1]) == group})
            if not keys:
                continue
            off = []
            unmatched = []
            worst = None
            for key in keys:
                label = f"{key[1]} {key[2]}" + ("" if key[3] is None else f" at {key[3]:g} ps")
                if key not in arcs:
                    unmatched.append(f"{label} has a path but no arc")
                    continue
                if key not in block:
                    unmatched.append(f"{label} has an arc but no path")
                    continue
                model = arcs[key]
                measured = block[key]["value"]
                difference = model - measured
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, label, model, measured)
                if abs(difference) > max(1.0, 0.01 * abs(measured)):
                    off.append(key)
            summary = ""
            if worst:
                difference, label, model, measured = worst
                summary = (f"worst {label}: model {model:.2f} ps, block {measured:.2f} ps, "
                           f"difference {difference:+.2f} ps")
            problems = []
            count = f"{len(keys)} points of {len({key[1:3] for key in keys})} arcs"
            if off:
                problems.append(f"{len(off)} of {count} outside 1% or 1 ps, {summary}")
            if unmatched:
                problems.append(f"{len(unmatched)} unmatched ({'; '.join(unmatched[:3])})")
            if problems:
                fail(f"{corner} {group}* {kind}: {'; '.join(problems)}")
            else:
                progress(f"{corner} {group}* {kind}: {count} within 1% or 1 ps, {summary}")


# Main

def main():
    os.chdir(ROOT)
    os.makedirs(OUT_DIR, exist_ok=True)
    with open("design.json") as stream:
        design = json.load(stream)
    top = design["top"]
    progress(f"views in {VIEW_DIR}, database {DATABASE}, parasitics in {SPEF_DIR}")

    # Read the RTL top and the netlists' ports with yosys
    for name in ("rtl_ports", "netlist_ports", "power_netlist_ports"):
        if os.path.exists(os.path.join(OUT_DIR, name + ".txt")):
            os.remove(os.path.join(OUT_DIR, name + ".txt"))
    includes = " ".join(f"-I {folder}" for folder in design.get("inc", []))
    jobs = [start("rtl_ports", ["yosys", "-q", "-c"], RTL_PORTS_TCL,
                  {"TOP": top, "RTL_FILES": " ".join(design["files"]), "INCLUDES": includes,
                   "PORT_LIST": os.path.join(OUT_DIR, "rtl_ports.txt")})]
    netlists = {"netlist": "ime_top.v", "power netlist": "ime_top_power.v"}
    for view, file_name in netlists.items():
        name = view.replace(" ", "_") + "_ports"
        if os.path.exists(os.path.join(VIEW_DIR, file_name)):
            jobs.append(start(name, ["yosys", "-q", "-c"], NETLIST_PORTS_TCL,
                              {"TOP": top, "NETLIST": os.path.join(VIEW_DIR, file_name),
                               "PORT_LIST": os.path.join(OUT_DIR, name + ".txt")}))
    finish(jobs)

    # Time the block at both corners
    jobs = []
    if not os.path.exists(DATABASE):
        fail(f"no database {DATABASE}")
    for corner, spef_name in CORNERS.items():
        spef = os.path.join(SPEF_DIR, spef_name + ".spef")
        if not os.path.exists(DATABASE):
            break
        if not os.path.exists(spef):
            fail(f"{corner}: no sign-off SPEF {spef}")
            continue
        jobs.append(start(f"timing_{corner}", ["openroad", "-exit", "-no_splash", "-threads", str(THREADS // 2)],
                          MEASURE_TCL, {"VIEW_CORNER": corner, "SPEF": spef, "DATABASE": DATABASE,
                                        "TRANSITIONS": " ".join(f"{transition:g}" for transition in TRANSITIONS)}))
    statuses = finish(jobs)
    measurements = {}
    for corner in CORNERS:
        name = f"timing_{corner}"
        if name not in statuses:
            continue
        measurement = read_measurement(os.path.join(OUT_DIR, name + ".log"))
        if statuses[name] != 0 or not measurement["done"]:
            fail(f"{corner}: the timing run did not finish ({measurement['error'] or statuses[name]})")
            continue
        if measurement["driven"]:
            fail(f"{corner}: {len(measurement['driven'])} input edges see a transition other than the set one, so the "
                 f"model's constraints drive them ({', '.join(measurement['driven'][:3])})")
        if measurement["unlinked"]:
            fail(f"{corner}: {len(measurement['unlinked'])} masters have no Liberty ({', '.join(measurement['unlinked'][:4])})")
        bare = measurement["unannotated"]
        progress(f"{corner}: clock {measurement['clock']['name']} {measurement['clock']['period']:.0f} ps, "
                 f"{len(measurement['block'])} timed points at input transitions of "
                 f"{' and '.join(f'{transition:g}' for transition in TRANSITIONS)} ps, "
                 f"{'no annotation report' if bare is None else f'{bare} drivers without parasitics'}")
        measurements[corner] = measurement

    # Compare the ports of every view with the RTL top
    rtl = read_port_list(os.path.join(OUT_DIR, "rtl_ports.txt"), top)
    if not rtl:
        fail(f"no port list of the RTL top, see {os.path.join(OUT_DIR, 'rtl_ports.log')}")
        return
    progress(f"RTL top {top}: {len(rtl)} ports, {len(bits_of(rtl))} bits")
    plan = next(iter(measurements.values()), None)
    supplies = set(plan["supply_nets"]) if plan else {"VDD", "VSS"}
    for view, file_name in netlists.items():
        name = view.replace(" ", "_") + "_ports"
        ports = read_port_list(os.path.join(OUT_DIR, name + ".txt"), top)
        if ports is None:
            fail(f"{view} {file_name} is missing or cannot be read, see {os.path.join(OUT_DIR, name + '.log')}")
            continue
        if view == "power netlist":
            for supply in supplies:
                if ports.get(supply, ("",))[0] != "inout":
                    fail(f"power netlist: no inout port {supply}")
        compare_ports(view, bits_of(ports), rtl, supplies if view == "power netlist" else set())

    # Check the abstract against the RTL, the die and the pin plan
    if plan:
        check_lef(os.path.join(VIEW_DIR, f"{top}.lef"), top, rtl, plan)
    else:
        fail("LEF: not checked, because no timing run gave the die and pin plan")

    # Check both timing models
    for corner in CORNERS:
        view = f"{corner} Liberty"
        path = os.path.join(VIEW_DIR, f"{top}_{corner}.lib")
        if not os.path.exists(path):
            fail(f"{view} {path} is missing")
            continue
        try:
            library, pins, buses, types, templates = read_liberty(path, top)
            units = liberty_units(library)
        except (ValueError, IndexError, KeyError) as error:
            fail(f"{view} {path} cannot be parsed: {error}")
            continue
        check_liberty_ports(view, pins, buses, types, rtl, supplies)
        if corner not in measurements:
            fail(f"{view}: arcs not compared, because the block was not timed")
            continue
        measurement = measurements[corner]
        clock = {"name_port": measurement["clock"]["port"], "slew": measurement["clock"]["slew"]}
        clock_ports = [name for name, pin in pins.items() if pin.simple.get("clock") == "true"]
        if clock_ports != [clock["name_port"]]:
            fail(f"{view}: clock pins {', '.join(clock_ports) or 'none'}, expected {clock['name_port']}")
            continue
        arcs = model_arcs(view, pins, templates, units, clock, measurement["block"])
        timed = {key[1] for key in arcs}
        quiet = sorted(name for name in pins if name not in timed | supplies | {clock["name_port"]})
        progress(f"{view}: {len({key[:3] for key in arcs})} arcs at {len(arcs)} points, "
                 f"{len(quiet)} ports without an arc ({', '.join(quiet[:8])})")
        compare_timing(corner, arcs, measurement["block"])


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"could not run: {type(error).__name__}: {error}")
    if failures:
        print(f"check_views: FAIL ({len(failures)} items)")
        sys.exit(1)
    print("check_views: PASS")
    sys.exit(0)
