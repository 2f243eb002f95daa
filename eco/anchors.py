#!/usr/bin/env python3
"""Signals of the released logic that the step limit ECO taps.

Finds, in a grade's synthesized netlist, the cell that drives each signal that eco/step_limit.tcl reads, by
simulating the netlist on random register and port values and comparing every net with the signal's function as
the RTL defines it. Writes one line a signal: name, cell, output pin.

Usage: anchors.py NETLIST OUTPUT
"""

import gzip
import os
import random
import re
import sys

WIDTH = 256
MASK = (1 << WIDTH) - 1
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARIES = ("asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz")
CONFIG_TYPE = 1
HEADER_TYPE = 2


def progress(text):
    print(f"anchors: {text}", flush=True)


def fail(text):
    print(f"anchors: FAIL {text}", flush=True)
    sys.exit(1)


# Cell functions
def read_functions():
    """Return {cell: (output pin, Python expression over its input pins)} for single-output gates."""
    functions = {}
    for name in LIBRARIES:
        with gzip.open(os.path.join(LIB_DIR, name), "rt") as stream:
            text = stream.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*cell|\s*\})", text,
                                     re.S):
            outputs = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?"
                                 r"function\s*:\s*\"([^\"]+)\"", body, re.S)
            if len(outputs) != 1:
                continue
            pin, function = outputs[0]
            expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            functions[cell] = (pin, expression)
    return functions


# Netlist
def read_netlist(path):
    """Return the instances {name: (master, {pin: net})} and the input ports of a flat Verilog netlist."""
    with open(path) as stream:
        text = stream.read()
    ports = set()
    for names in re.findall(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        high, low, declared = names
        for port in declared.split(","):
            port = port.strip()
            if high:
                ports.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                ports.add(port)
    instances = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances, ports


def simulate(instances, ports, functions, generator):
    """Give every net a random or computed value, and every register its stored value."""
    values = {}
    registers = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        if master in functions:
            drivers[pins.get(functions[master][0])] = name
    for port in sorted(ports):
        values[port] = generator.getrandbits(WIDTH)
    values["1'b0"] = 0
    values["1'b1"] = MASK

    # Registers hold random values, and a flop's QN gives the complement
    for name, (master, pins) in instances.items():
        if master in functions:
            continue
        match = re.match(r"(.*?)\$_", name)
        stored = generator.getrandbits(WIDTH)
        if match:
            registers[match.group(1)] = stored
        for pin, net in pins.items():
            if pin == "QN":
                values[net] = ~stored & MASK
            elif pin in ("Q", "Y") or pin.startswith("rd_out"):
                values[net] = stored

    # Evaluate gates in order of their inputs
    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if net not in drivers or depth > 2000:
            values[net] = generator.getrandbits(WIDTH)
            return values[net]
        master, pins = instances[drivers[net]]
        output, expression = functions[master]
        scope = {pin: evaluate(pins[pin], depth + 1) for pin in pins if pin != output}
        values[net] = eval(expression, {}, scope) & MASK
        return values[net]

    sys.setrecursionlimit(20000)
    for net in list(drivers):
        evaluate(net)
    return values, registers, drivers


def register(registers, name):
    if name not in registers:
        fail(f"no register {name} in the netlist")
    return registers[name]


def references(registers, values):
    """Each tapped signal as the RTL defines it, from the stored register values."""
    def bit(name):
        return register(registers, name)

    def equal(words, constant):
        result = MASK
        for index, word in enumerate(words):
            result &= word if (constant >> index) & 1 else ~word & MASK
        return result

    # Word at the command port's skid buffer output
    count = [bit(f"u_stream_cmd.count[{index}]") for index in range(2)]
    empty = ~(count[0] | count[1]) & MASK
    port = {}
    data = {}
    for index in (16, 17, 18, 60, 61, 62, 63):
        port[index] = bit(f"u_stream_cmd.port_q[{index}]")
        pointer = bit(f"u_stream_cmd.read_pointer[{index // 8}]")
        stored = (pointer & bit(f"u_stream_cmd.entry1[{index}]")) | (~pointer & bit(f"u_stream_cmd.entry0[{index}]"))
        data[index] = (empty & port[index]) | (~empty & stored & MASK)
    port_type = [port[index] for index in range(60, 64)]
    data_type = [data[index] for index in range(60, 64)]
    kept = equal(port_type, 1) | equal(port_type, 2) | equal(port_type, 3) | equal(port_type, 4)
    valid = (count[0] | count[1] | (bit("u_stream_cmd.port_valid_q") & kept)) & MASK

    # Decoder takes and the synchronized reset
    take_config = valid & equal(data_type, CONFIG_TYPE)
    take_header = valid & bit("u_stream_align.aligned") & equal(data_type, HEADER_TYPE) & \
        ~bit("u_cmd_decoder.header_valid") & MASK
    test_mode = values["test_mode"]
    reset_n = (test_mode & values["rst_n"]) | (~test_mode & bit("u_reset_sync.stage2") & MASK)

    # The step control's test of eight steps, steps_next != 8
    steps = [bit(f"u_step_control.s9_center_steps[{index}]") for index in range(4)]
    steps_seven = equal(steps, 7)
    return {
        "take_config": take_config,
        "take_config_n": ~take_config & MASK,
        "reset_n": reset_n,
        "take_header": take_header,
        "take_header_n": ~take_header & MASK,
        "data16": data[16],
        "data16_n": ~data[16] & MASK,
        "data17": data[17],
        "data17_n": ~data[17] & MASK,
        "data18": data[18],
        "data18_n": ~data[18] & MASK,
        "eight_steps_n": ~steps_seven & MASK,
    }


def inverted_compare(found, instances, functions, drivers):
    """Return the AND4 whose only load is an inverter that drives the compare, as synthesis may build it."""
    gates = []
    for inverter in found:
        master, pins = instances[inverter]
        if not master.startswith("INV"):
            continue
        source = pins.get("A")
        gate = drivers.get(source)
        if gate is None or not instances[gate][0].startswith("AND4"):
            continue
        loads = [name for name, (cell, cell_pins) in instances.items() for pin, net in cell_pins.items()
                 if net == source and pin != functions.get(cell, ("Y",))[0]]
        if loads == [inverter]:
            gates.append(gate)
    return gates


def main(arguments):
    if len(arguments) != 2:
        fail("usage: anchors.py NETLIST OUTPUT")
    netlist, output = arguments
    functions = read_functions()
    progress(f"{len(functions)} cell functions read")
    instances, ports = read_netlist(netlist)
    progress(f"{len(instances)} instances and {len(ports)} input bits in {netlist}")
    values, registers, drivers = simulate(instances, ports, functions, random.Random(1))
    progress(f"{len(values)} nets simulated on {WIDTH} random states")

    # Find the driver of each signal, preferring a gate to a buffer
    # A command data bit may be synthesized in either polarity, so its complement stands in where no gate drives it.
    lines = []
    table = references(registers, values)
    for signal in ("take_config", "take_config_n", "reset_n", "take_header", "take_header_n", "data16", "data17_n",
                   "data18_n", "eight_steps_n"):
        def driving_gates(name):
            found = sorted(drivers[net] for net, value in values.items() if value == table[name] and net in drivers)
            gates = [gate for gate in found if not instances[gate][0].startswith(("BUF", "HB"))]
            if name == "eight_steps_n":
                gates = [gate for gate in gates if instances[gate][0].startswith("OR4")]
            return found, gates

        found, gates = driving_gates(signal)
        if not gates and signal == "eight_steps_n":
            gates = inverted_compare(found, instances, functions, drivers)
        if not gates and signal.startswith("data"):
            complement = signal[:-2] if signal.endswith("_n") else signal + "_n"
            progress(f"{signal}: no gate drives it ({len(found)} buffers do), trying {complement}")
            signal = complement
            found, gates = driving_gates(signal)
        if not gates:
            fail(f"no gate drives {signal} ({len(found)} buffers do)")
        chosen = gates[0]
        master, pins = instances[chosen]
        progress(f"{signal:14s} {chosen} {master}, {len(found)} drivers in all")
        lines.append(f"{signal} {chosen} {functions[master][0]}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    progress(f"wrote {output}")


if __name__ == "__main__":
    main(sys.argv[1:])
