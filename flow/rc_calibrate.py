#!/usr/bin/env python3
# Wire RC calibration

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

LAYERS = [f"M{index}" for index in range(1, 10)]
VIAS = [f"V{index}" for index in range(1, 10)]

# Cut layers that set_layer_rc knows, V9 being the pad cut
PROBE_VIAS = VIAS[:8]

# A layer or via with less signal wire than this in the database keeps the kit's value
MIN_LENGTH = 200.0
MIN_CUTS = 200

# Nets shorter than this are left out of the long-net error figures of the fit
LONG_NET = 50.0

# Nets with more extracted capacitance than this give the comparison of the estimates
LONG_NET_CAP = 10.0

# Values that stand for zero in the global-route probes
# A layer or via set to zero could fall back to another value, so it gets a value too small to count instead.
PROBE_OFF = 1e-12


# Write each routed net's wire length per layer and via count per cut layer
# This part runs inside openroad -python, which gives odb. A via of several cuts counts as the fraction
# 1/cuts of a via, so that the fitted value stays the resistance of one cut.
def dump_wires(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    units = block.getDefUnits()
    cut_counts = {}
    with open(out_path, "w") as out:
        out.write("net type ndr " + " ".join(LAYERS + VIAS) + "\n")
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            lengths = dict.fromkeys(LAYERS + VIAS, 0.0)
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            while paths.getNextPath(path):
                x, y = path.point.getX(), path.point.getY()
                while paths.getNextShape(segment):
                    shape = segment.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        if via.getName() not in cut_counts:
                            cuts = [box.getTechLayer().getName() for box in via.getBoxes()
                                    if box.getTechLayer().getType() == "CUT"]
                            cut_counts[via.getName()] = (cuts[0], len(cuts))
                        layer, cuts = cut_counts[via.getName()]
                        lengths[layer] += 1.0 / cuts
                    elif segment.layer.getName() in lengths:
                        end_x, end_y = segment.point.getX(), segment.point.getY()
                        lengths[segment.layer.getName()] += (abs(end_x - x) + abs(end_y - y)) / units
                    x, y = segment.point.getX(), segment.point.getY()
            ndr = 1 if net.getNonDefaultRule() is not None else 0
            values = " ".join(f"{lengths[name]:.4f}" for name in LAYERS + VIAS)
            out.write(f"{net.getName()} {net.getSigType()} {ndr} {values}\n")


# Read the wire table that dump_wires wrote
def read_wires(path):
    nets = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"rc_calibrate: FAIL: unreadable wire line: {line.strip()}")
            nets[fields[0].replace("\\", "")] = (fields[1], fields[2] == "1", [float(value) for value in fields[3:]])
    return nets


# Read each net's total resistance and capacitance from a SPEF, in kOhm and fF, and its pin count
# The capacitance is the net's total on its *D_NET line, because the estimate's SPEF leaves the capacitance at pins
# out of its *CAP section. A second resistor between the same two nodes is counted once, as the timer, which
# reduces each net as a tree, ignores it. The estimate writes such pairs.
def read_spef(path):
    scale = {"C_UNIT": None, "R_UNIT": None}
    to_fF = {"PF": 1e3, "FF": 1.0, "F": 1e15}
    to_kOhm = {"OHM": 1e-3, "KOHM": 1.0}
    names = {}
    nets = {}
    section = None
    name = None
    node_pairs = set()
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                unit = fields[2].upper()
                factor = (to_fF if keyword == "*C_UNIT" else to_kOhm).get(unit)
                if factor is None:
                    sys.exit(f"rc_calibrate: FAIL: unknown unit in {path}: {line.strip()}")
                scale[keyword[1:]] = float(fields[1]) * factor
            elif keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1].replace("\\", "")
            elif keyword == "*D_NET":
                if len(fields) != 3 or None in scale.values():
                    sys.exit(f"rc_calibrate: FAIL: unreadable line in {path}: {line.strip()}")
                name = names.get(fields[1], fields[1].replace("\\", ""))
                nets[name] = [0.0, float(fields[2]) * scale["C_UNIT"], 0]
                node_pairs = set()
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN"):
                section = keyword
            elif keyword in ("*END", "*INDUCT", "*PORTS"):
                section = None
            elif section == "*CONN" and keyword in ("*I", "*P"):
                nets[name][2] += 1
            elif section in ("*CAP", "*RES"):
                try:
                    value = float(fields[-1])
                except ValueError:
                    value = None
                if section == "*CAP" and len(fields) in (3, 4) and value is not None:
                    pass
                elif section == "*RES" and len(fields) == 4 and value is not None:
                    pair = frozenset(fields[1:3])
                    if pair not in node_pairs:
                        node_pairs.add(pair)
                        nets[name][0] += value * scale["R_UNIT"]
                else:
                    sys.exit(f"rc_calibrate: FAIL: unreadable line in {path}: {line.strip()}")
            elif section == "*CONN":
                sys.exit(f"rc_calibrate: FAIL: unreadable line in {path}: {line.strip()}")
    if None in scale.values() or not nets:
        sys.exit(f"rc_calibrate: FAIL: {path} gives no units or no nets")
    return nets


# Measure each net's global route as the estimate reads it
# The estimate is linear in the layer values, so one estimate with a single layer at 1 kOhm/um and 1 fF/um, and
# every other layer and via at nothing, gives each net's length on that layer as the estimate sees it, pin
# connections included. One estimate with a single via at 1 kOhm gives the via count.
def measure_global_routes(odb_path, folder, threads):
    layers = LAYERS
    vias = PROBE_VIAS
    probes = [("layer", name) for name in layers] + [("via", name) for name in vias]
    script = os.path.join(folder, "probe.tcl")
    with open(script, "w") as out:
        out.write("source flow/settings.tcl\nsuppress_message STA 1212\ndefine_corners fast\n")
        out.write("foreach lib [concat $corner_libs(fast) $slvt_libs(fast) $macro_libs] {\n  read_liberty $lib\n}\n")
        out.write(f"read_db {os.path.abspath(odb_path)}\n")
        for kind, name in probes:
            for layer in layers:
                value = 1.0 if (kind, name) == ("layer", layer) else PROBE_OFF
                out.write(f"set_layer_rc -layer {layer} -resistance {value} -capacitance {value}\n")
            for via in vias:
                value = 1.0 if (kind, name) == ("via", via) else PROBE_OFF
                out.write(f"set_layer_rc -via {via} -resistance {value}\n")
            out.write(f"estimate_parasitics -global_routing -spef_file {folder}/{name}.spef\n")
            out.write(f'puts "rc_calibrate: probed {name}"\n')
    print(f"rc_calibrate: estimating {len(probes)} probes on {odb_path}", flush=True)
    log = os.path.join(folder, "probe.log")
    with open(log, "w") as output:
        probe = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads), script],
                               stdout=output, stderr=subprocess.STDOUT)
    if probe.returncode != 0 or not all(os.path.exists(f"{folder}/{name}.spef") for _, name in probes):
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-20:]))
        sys.exit(f"rc_calibrate: FAIL: openroad could not estimate the global routes of {odb_path}")

    # Collect the lengths for resistance and for capacitance, which differ where the estimate writes a resistor twice
    routes = {}
    for index, (kind, name) in enumerate(probes):
        spef = read_spef(f"{folder}/{name}.spef")
        for net, (resistance, capacitance, pins) in spef.items():
            entry = routes.setdefault(net, {"R": [0.0] * len(LAYERS + VIAS), "C": [0.0] * len(LAYERS), "pins": pins})
            if entry["pins"] != pins:
                sys.exit(f"rc_calibrate: FAIL: net {net} changes its pins between probes")
            position = (LAYERS + VIAS).index(name)
            entry["R"][position] = resistance
            if kind == "layer":
                entry["C"][position] = capacitance
        os.remove(f"{folder}/{name}.spef")
    return routes


# Solve min |A x - b| with x >= 0 (Lawson and Hanson)
def nnls(matrix, target):
    import numpy

    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    for _ in range(3 * columns):
        gradient = matrix.T @ (target - matrix @ solution)
        free = ~passive & (gradient > 1e-12 * numpy.abs(gradient).max())
        if not free.any():
            break
        passive[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
    return solution


# Read the kit's stock values
def read_stock(path):
    stock = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if match:
                stock[match.group(1)] = (float(match.group(2)), float(match.group(3)) if match.group(3) else None)
    return stock


# Fit one set of lengths to the extracted totals and give the per-net relative errors
# Given via resistances stay as they are, and only the layers are fitted to the rest of the resistance.
def fit(resistance_lengths, capacitance_lengths, totals, long_nets, via_resistance=None):
    import numpy

    if via_resistance is None:
        resistance = nnls(resistance_lengths, totals[:, 0])
    else:
        via_part = resistance_lengths[:, len(LAYERS):] @ via_resistance
        resistance = numpy.concatenate([nnls(resistance_lengths[:, :len(LAYERS)], totals[:, 0] - via_part),
                                        via_resistance])
    capacitance = nnls(capacitance_lengths, totals[:, 1])
    estimates = {"R": resistance_lengths @ resistance, "C": capacitance_lengths @ capacitance}
    quality = {}
    for column, quantity in enumerate(("R", "C")):
        extracted = totals[:, column]
        error = numpy.abs(estimates[quantity] - extracted) / numpy.maximum(extracted, 1e-9)
        for group, mask in (("all", numpy.ones(len(error), dtype=bool)), ("long", long_nets)):
            quality[quantity, group] = (int(mask.sum()), numpy.median(error[mask]), numpy.percentile(error[mask], 95),
                                        estimates[quantity][mask].sum() / extracted[mask].sum())
    return resistance, capacitance, quality


# Print the quality of a fit
def print_quality(label, quality, long_label):
    for (quantity, group), (count, median, high, total) in quality.items():
        print(f"rc_calibrate: {label}: {quantity} error over {count} nets, {'all' if group == 'all' else long_label}: "
              f"median {100 * median:.1f}%, 95th percentile {100 * high:.1f}%, sum of fit to sum of SPEF {total:.3f}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump_wires(sys.argv[2], sys.argv[3])
        return

    import numpy

    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to sign-off's extraction")
    parser.add_argument("--odb", required=True, help="routed database that sign-off read")
    parser.add_argument("--groute-odb", required=True, help="global-routed database of the same build")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=PATH, once per corner")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--design", required=True, help="design commit of that run")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--threads", type=int, default=4, help="openroad threads")
    parser.add_argument("--command", default="make layer_rc", help="command named in the header")
    arguments = parser.parse_args()
    start = time.time()
    stock = read_stock(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl"))

    # Measure the routed wires and the global routes
    for path in (arguments.odb, arguments.groute_odb):
        if not os.path.isfile(path):
            sys.exit(f"rc_calibrate: FAIL: no database {path}")
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "wires.txt")
        print(f"rc_calibrate: reading wires of {arguments.odb}", flush=True)
        dump = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-python", os.path.abspath(__file__),
                               "--dump", arguments.odb, table], stdout=subprocess.DEVNULL)
        if dump.returncode != 0 or not os.path.exists(table):
            sys.exit(f"rc_calibrate: FAIL: openroad could not read the wires of {arguments.odb}")
        wires = read_wires(table)
        if not wires:
            sys.exit(f"rc_calibrate: FAIL: {arguments.odb} holds no routed signal net")
        print(f"rc_calibrate: {len(wires)} routed nets", flush=True)
        routes = measure_global_routes(arguments.groute_odb, folder, arguments.threads)
    print(f"rc_calibrate: {len(routes)} nets in the global-route estimate", flush=True)

    # Fit each corner
    results = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        print(f"rc_calibrate: reading {corner} parasitics {path}", flush=True)
        spef = read_spef(path)
        missing = [name for name in wires if name not in spef]
        if missing:
            sys.exit(f"rc_calibrate: FAIL: {len(missing)} routed nets have no SPEF entry, first {missing[0]}")

        # Fit the drawn wires of every net without a non-default rule
        drawn_nets = [name for name, (kind, ndr, lengths) in wires.items() if not ndr]
        drawn = numpy.array([wires[name][2] for name in drawn_nets])
        drawn_totals = numpy.array([spef[name][:2] for name in drawn_nets])
        drawn_fit = fit(drawn, drawn[:, :len(LAYERS)], drawn_totals, drawn[:, :len(LAYERS)].sum(axis=1) >= LONG_NET)
        print_quality(f"{corner}, drawn wire", drawn_fit[2], f"{LONG_NET:.0f} um and longer")

        # Fit the global routes of the nets that kept their pins up to sign-off
        changed = [name for name in drawn_nets if name in routes and routes[name]["pins"] != spef[name][2]]
        route_nets = [name for name in drawn_nets if name in routes and name not in changed]
        if len(route_nets) < 0.9 * len(drawn_nets):
            sys.exit(f"rc_calibrate: FAIL: only {len(route_nets)} of {len(drawn_nets)} nets have the same pins in "
                     f"{arguments.groute_odb} and the SPEF")
        route_r = numpy.array([routes[name]["R"] for name in route_nets])
        route_c = numpy.array([routes[name]["C"] for name in route_nets])
        route_totals = numpy.array([spef[name][:2] for name in route_nets])
        long_nets = route_totals[:, 1] > LONG_NET_CAP

        # Keep each via at its drawn value, since a via in the estimate is one cut as in the layout
        # Fitted freely, the estimate's via counts trade against its M2 pin connections and some vias come out at zero.
        cuts = drawn[:, len(LAYERS):].sum(axis=0)
        via_resistance = numpy.array([drawn_fit[0][len(LAYERS) + index] if cuts[index] >= MIN_CUTS
                                      else stock.get(name, (0.0, None))[0] for index, name in enumerate(VIAS)])
        route_fit = fit(route_r, route_c, route_totals, long_nets, via_resistance)
        print(f"rc_calibrate: {corner}: {len(route_nets)} nets with a global route fitted, {len(changed)} with other "
              f"pins at sign-off and {len(drawn_nets) - len(route_nets) - len(changed)} without a route left out",
              flush=True)
        print_quality(f"{corner}, global route", route_fit[2], f"over {LONG_NET_CAP:.0f} fF")

        # Compare the estimates that each set of values gives on the long nets
        stock_r = numpy.array([stock[name][0] if name in stock else 0.0 for name in LAYERS + VIAS])
        stock_c = numpy.array([(stock[name][1] or 0.0) if name in stock else 0.0 for name in LAYERS])
        comparison = {}
        for label, (resistance, capacitance) in (("stock", (stock_r, stock_c)), ("drawn", drawn_fit[:2]),
                                                 ("global route", route_fit[:2])):
            estimate_r = route_r[long_nets] @ resistance
            estimate_c = route_c[long_nets] @ capacitance
            extracted_r, extracted_c = route_totals[long_nets, 0], route_totals[long_nets, 1]
            product = numpy.median(estimate_r * estimate_c / numpy.maximum(extracted_r * extracted_c, 1e-12))
            comparison[label] = (estimate_c.sum() / extracted_c.sum() - 1, estimate_r.sum() / extracted_r.sum() - 1,
                                 product)
            print(f"rc_calibrate: {corner}: {int(long_nets.sum())} nets over {LONG_NET_CAP:.0f} fF, estimate with "
                  f"{label} values: C {100 * comparison[label][0]:+.1f}%, R {100 * comparison[label][1]:+.1f}%, "
                  f"median R*C ratio {product:.3f}")
        results[corner] = (drawn_fit, route_fit, comparison, spef)

    # Find the layers with enough data in both fits
    drawn_used = numpy.array([wires[name][2] for name in wires if not wires[name][1]]).sum(axis=0)
    route_used = numpy.array([routes[name]["R"] for name in routes if name in wires and not wires[name][1]]).sum(axis=0)
    signal_used = numpy.array([routes[name]["C"] for name in routes
                               if name in wires and wires[name][0] == "SIGNAL"]).sum(axis=0)
    has_data = {name: (min(drawn_used[index], route_used[index]) >= MIN_LENGTH if name in LAYERS
                       else drawn_used[index] >= MIN_CUTS) for index, name in enumerate(LAYERS + VIAS)}
    unset = [name for name in LAYERS + VIAS if has_data[name] and name not in stock]
    if unset:
        sys.exit(f"rc_calibrate: FAIL: signal wire on {', '.join(unset)}, which the kit's file does not set")
    corners = list(results)
    for corner in corners:
        for label, (resistance, capacitance, _) in (("drawn", results[corner][0]), ("global route", results[corner][1])):
            for index, name in enumerate(LAYERS + VIAS):
                if has_data[name] and (resistance[index] <= 0 or (name in LAYERS and capacitance[index] <= 0)):
                    sys.exit(f"rc_calibrate: FAIL: {corner}, {label}: {name} has wire but the fit gives it no "
                             "resistance or capacitance")
    same = all(numpy.allclose(results[corner][1][0], results[corners[0]][1][0], rtol=1e-3) and
               numpy.allclose(results[corner][1][1], results[corners[0]][1][1], rtol=1e-3) for corner in corners)

    # Print the comparison table
    for corner in (corners[:1] if same else corners):
        drawn_fit, route_fit = results[corner][:2]
        print(f"\n{'Every corner' if same else corner}: wire in um or cuts, R in kOhm/um or kOhm a cut, C in fF/um")
        print(f"{'layer':6} {'drawn':>10} {'route':>10} {'stock R':>9} {'drawn R':>9} {'route R':>9} {'ratio':>5} "
              f"{'stock C':>9} {'drawn C':>9} {'route C':>9} {'ratio':>5}")
        for index, name in enumerate(LAYERS + VIAS):
            if name not in stock:
                continue
            stock_r, stock_c = stock[name]
            cells = [f"{name:6} {drawn_used[index]:10.1f} {route_used[index]:10.1f} {stock_r:9.5f}"]
            for values in (drawn_fit[0], route_fit[0]):
                cells.append(f"{values[index]:9.5f}" if has_data[name] else f"{'-':>9}")
            cells.append(f"{route_fit[0][index] / stock_r:5.2f}" if has_data[name] else f"{'-':>5}")
            if name in LAYERS:
                cells.append(f"{stock_c:9.5f}")
                for values in (drawn_fit[1], route_fit[1]):
                    cells.append(f"{values[index]:9.5f}" if has_data[name] else f"{'-':>9}")
                cells.append(f"{route_fit[1][index] / stock_c:5.2f}" if has_data[name] else f"{'-':>5}")
            print(" ".join(cells))

    # Derive the clock trunks' own figures for comparison with M5
    clock_nets = [name for name in wires if wires[name][1]]
    for corner in corners:
        resistance = results[corner][0][0]
        spef = results[corner][3]
        length = sum(sum(wires[name][2][:len(LAYERS)]) for name in clock_nets)
        via_r = sum(numpy.dot(wires[name][2][len(LAYERS):], resistance[len(LAYERS):]) for name in clock_nets)
        if length > 0:
            print(f"rc_calibrate: {corner}: clock nets with a non-default rule, {length:.0f} um drawn: "
                  f"{(sum(spef[name][0] for name in clock_nets) - via_r) / length:.5f} kOhm/um, "
                  f"{sum(spef[name][1] for name in clock_nets) / length:.5f} fF/um")

    # Write the Tcl file
    inputs = ", ".join(f"{os.path.basename(item.partition('=')[2])} ({item.partition('=')[0]})" for item in arguments.spef)
    with open(arguments.out, "w") as out:
        out.write("# Wire RC fitted to sign-off's extraction\n")
        out.write(f"# Generated by flow/rc_calibrate.py ({arguments.command}) from run {arguments.run}, design "
                  f"{arguments.design}: global routes of {os.path.basename(arguments.groute_odb)}, drawn wires of "
                  f"{os.path.basename(arguments.odb)} and sign-off's {inputs}.\n")
        out.write("# Do not edit. Commit it together with its generator.\n")
        out.write("# Units are kOhm/um and fF/um, and kOhm for one via cut, per micron of global route as "
                  "estimate_parasitics -global_routing reads it.\n# A layer or via with too little signal wire keeps "
                  "the kit's value.\n")
        out.write("# Clock wires take M5's values, because the flow sets the clock wire from that layer.\n")
        for corner in (corners[:1] if same else corners):
            resistance, capacitance, quality = results[corner][1]
            comparison = results[corner][2]
            option = "" if same else f" -corner {corner}"
            out.write(f"\n# {'Every corner' if same else 'Corner ' + corner}\n")
            count, median, high, _ = quality["C", "long"]
            out.write(f"# Fit over {quality['C', 'all'][0]} nets. Nets over {LONG_NET_CAP:.0f} fF ({count}): C error "
                      f"median {100 * median:.1f}%, 95th percentile {100 * high:.1f}%, R error median "
                      f"{100 * quality['R', 'long'][1]:.1f}%, 95th percentile {100 * quality['R', 'long'][2]:.1f}%\n")
            out.write("# Their sums against extraction: " + ", ".join(
                f"{label} values C {100 * values[0]:+.1f}% R {100 * values[1]:+.1f}%" for label, values in comparison.items())
                + "\n")
            for index, name in enumerate(LAYERS):
                if name not in stock:
                    continue
                value_r, value_c = (resistance[index], capacitance[index]) if has_data[name] else stock[name]
                out.write(f"set_layer_rc{option} -layer {name} -resistance {value_r:.5e} -capacitance {value_c:.5e}\n")
            for index, name in enumerate(VIAS):
                if name not in stock:
                    continue
                value_r = resistance[len(LAYERS) + index] if has_data[name] else stock[name][0]
                out.write(f"set_layer_rc{option} -via {name} -resistance {value_r:.5e}\n")

            # Weight the signal wire by the global-route length of signal nets on each layer
            weights = numpy.array([signal_used[index] if has_data[name] else 0.0 for index, name in enumerate(LAYERS)])
            signal_r = numpy.dot(weights, resistance[:len(LAYERS)]) / weights.sum()
            signal_c = numpy.dot(weights, capacitance[:len(LAYERS)]) / weights.sum()
            out.write(f"set_wire_rc{option} -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}\n")
    print(f"rc_calibrate: wrote {arguments.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
