#!/usr/bin/env python3
# Timing model table generator

import re
import sys

CHECKS = ("setup_", "hold_", "recovery_", "removal_")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TEMPLATE = "constraint_transition"

# Clock arcs move by a few hundredths of a ps between runs, because the timer keeps the worst slew at a gate where a
# data input joins an output path
CLOCK_ARC_SPREAD = 0.1


class Group:
    def __init__(self, header, depth):
        self.header = header
        self.depth = depth
        self.children = []
        self.footer = None

    def name(self):
        return re.match(r"\s*([A-Za-z_0-9]+)", self.header).group(1)

    def argument(self):
        match = re.match(r"\s*[A-Za-z_0-9]+\s*\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return match.group(1) if match else ""

    def groups(self, name=None):
        return [child for child in self.children if isinstance(child, Group) and (name is None or child.name() == name)]

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, str):
                match = re.match(rf"\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;?\s*$", child)
                if match:
                    return match.group(1).strip()
        return None

    def complex(self, name):
        for child in self.children:
            if isinstance(child, str):
                match = re.match(rf"\s*{name}\s*\((.*)\)\s*;\s*$", child)
                if match:
                    return match.group(1)
        return None

    def lines(self):
        result = [self.header]
        for child in self.children:
            result.extend(child.lines() if isinstance(child, Group) else [child])
        result.append(self.footer)
        return result


def fail(message):
    print(f"model_tables: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_model(path):
    """Parse a Liberty file as written by write_timing_model, one statement a line."""
    root = Group("", -1)
    stack = [root]
    with open(path) as stream:
        for number, line in enumerate(stream.read().splitlines(), 1):
            text = line.strip()
            if text.endswith("{"):
                group = Group(line, len(stack) - 1)
                stack[-1].children.append(group)
                stack.append(group)
            elif text == "}":
                if len(stack) == 1:
                    fail(f"{path} line {number}: unmatched closing brace")
                stack.pop().footer = line
            elif "{" in text or "}" in text:
                fail(f"{path} line {number}: a brace inside a statement is not supported: {text}")
            else:
                stack[-1].children.append(line)
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [value.strip() for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def value_spread(first, second):
    """Return the largest difference between two groups' values, or None if they differ in anything else."""
    if len(first) != len(second):
        return None
    largest = 0.0
    for one, other in zip(first, second):
        if one == other:
            continue
        if not (one.strip().startswith("values") and other.strip().startswith("values")):
            return None
        values = numbers(one[one.index("(") + 1:one.rindex(")")])
        others = numbers(other[other.index("(") + 1:other.rindex(")")])
        if len(values) != len(others):
            return None
        for value, other_value in zip(values, others):
            largest = max(largest, abs(float(value) - float(other_value)))
    return largest


def same_shape(reference, other, path, where="library"):
    """Fail unless two trees differ only in their table values."""
    if isinstance(reference, str) or isinstance(other, str):
        if isinstance(reference, str) and isinstance(other, str):
            both_values = reference.strip().startswith("values") and other.strip().startswith("values")
            if reference != other and not both_values:
                fail(f"{path}: in {where}, '{other.strip()}' where the first model has '{reference.strip()}'")
            return
        fail(f"{path}: in {where}, a group and a statement differ")
    if reference.header != other.header or len(reference.children) != len(other.children):
        fail(f"{path}: in {where}, '{other.header.strip()}' does not match the first model's "
             f"'{reference.header.strip()}'")
    inner = f"{where} / {reference.header.strip().rstrip('{').strip()}"
    for first, second in zip(reference.children, other.children):
        same_shape(first, second, path, inner)


def time_scale(library):
    unit = library.attribute("time_unit")
    match = re.match(r"^1(ps|ns)$", unit or "")
    if not match:
        fail(f"unknown time_unit {unit}")
    return {"ps": 1.0, "ns": 1000.0}[match.group(1)]


def format_index(values):
    return ", ".join(f"{value:.5f}" for value in values)


def template_group(name, depth, variables, indexes):
    indent = "  " * depth
    group = Group(f"{indent}lu_table_template({name}) {{", depth)
    for number, variable in enumerate(variables, 1):
        group.children.append(f"{indent}  variable_{number} : {variable};")
    for number, index in enumerate(indexes, 1):
        group.children.append(f'{indent}  index_{number}("{index}");')
    group.footer = f"{indent}}}"
    return group


def table_group(reference, template, indexes, rows):
    """Build a table group with the reference's name, one values row for each transition."""
    indent = reference.header[:len(reference.header) - len(reference.header.lstrip())]
    group = Group(f"{indent}{reference.name()}({template}) {{", reference.depth)
    for number, index in enumerate(indexes, 1):
        group.children.append(f'{indent}  index_{number}("{index}");')
    if len(rows) == 1:
        group.children.append(f'{indent}  values("{rows[0]}");')
    else:
        group.children.append(f'{indent}  values("{rows[0]}", \\')
        for row in rows[1:-1]:
            group.children.append(f'{indent}         "{row}", \\')
        group.children.append(f'{indent}         "{rows[-1]}");')
    group.footer = reference.footer
    return group


def main(arguments):
    if len(arguments) < 3:
        fail("usage: model_tables.py OUTPUT TRANSITION=MODEL TRANSITION=MODEL ...")
    output = arguments[0]
    runs = []
    for argument in arguments[1:]:
        transition, _, path = argument.partition("=")
        try:
            runs.append((float(transition), path))
        except ValueError:
            fail(f"'{argument}' is not TRANSITION=MODEL")
    transitions = [transition for transition, _ in runs]
    if transitions != sorted(set(transitions)):
        fail(f"transitions {transitions} do not rise")

    # Read every model and hold them to one shape
    libraries = [read_model(path) for _, path in runs]
    for library, (_, path) in zip(libraries[1:], runs[1:]):
        same_shape(libraries[0], library, path)
    print(f"model_tables: {len(runs)} models of one shape, transitions {', '.join(f'{t:g}' for t in transitions)} ps",
          flush=True)
    library = libraries[0]
    scale = time_scale(library)
    transition_index = format_index([transition / scale for transition in transitions])
    templates = {group.argument(): group for group in library.groups("lu_table_template")}
    new_templates = {}
    cells = library.groups("cell")
    if len(cells) != 1:
        fail(f"{len(cells)} cells in the model")
    pins = cells[0].groups("pin") + [pin for bus in cells[0].groups("bus") for pin in bus.groups("pin")]
    clocks = {pin.argument() for pin in pins if pin.attribute("clock") == "true"}
    counts = {"constraint": 0, "combinational": 0, "clock": 0}
    largest_spread = 0.0

    # Walk every arc of every model in step
    def arcs(library):
        cell = library.groups("cell")[0]
        pins = cell.groups("pin") + [pin for bus in cell.groups("bus") for pin in bus.groups("pin")]
        return [(pin, timing) for pin in pins for timing in pin.groups("timing")]

    arc_lists = [arcs(other) for other in libraries]
    for position, (pin, timing) in enumerate(arc_lists[0]):
        timing_type = timing.attribute("timing_type") or "combinational"
        related = timing.attribute("related_pin")
        where = f"{pin.argument()} {timing_type} from {related}"
        is_check = timing_type.startswith(CHECKS)
        is_data = not is_check and related is not None and related not in clocks
        if not is_check and not is_data:
            # Clock arcs do not depend on the data inputs' transition
            for other, (_, path) in zip(arc_lists[1:], runs[1:]):
                spread = value_spread(other[position][1].lines(), timing.lines())
                if spread is None or spread > CLOCK_ARC_SPREAD:
                    fail(f"{path}: the clock arc {where} differs from the first model's")
                largest_spread = max(largest_spread, spread)
            counts["clock"] += 1
            continue
        for index, child in enumerate(timing.children):
            if not isinstance(child, Group):
                continue
            tables = [other[position][1].children[index] for other in arc_lists]
            name = child.name()
            template = child.argument()
            if is_check and name in CONSTRAINT_TABLES:
                if template != "scalar":
                    fail(f"{where}: {name} over {template}, expected a scalar at each transition")
                rows = [", ".join(numbers(table.complex("values"))) for table in tables]
                if any(len(numbers(row)) != 1 for row in rows):
                    fail(f"{where}: {name} holds more than one value")
                new_templates[CONSTRAINT_TEMPLATE] = template_group(
                    CONSTRAINT_TEMPLATE, library.depth + 1, ["constrained_pin_transition"], [transition_index])
                timing.children[index] = table_group(child, CONSTRAINT_TEMPLATE, [transition_index], [", ".join(rows)])
            elif is_data and name in DELAY_TABLES:
                over_load = template in templates and templates[template].attribute("variable_2") is None \
                    and templates[template].attribute("variable_1") == "total_output_net_capacitance"
                if template == "scalar":
                    loads = None
                elif over_load:
                    loads = child.complex("index_1") or templates[template].complex("index_1")
                    loads = ", ".join(numbers(loads))
                else:
                    fail(f"{where}: {name} over {template}, expected a scalar or a table over output load")
                rows = [", ".join(numbers(table.complex("values"))) for table in tables]
                if loads is None:
                    new_name = "input_transition"
                    new_templates[new_name] = template_group(
                        new_name, library.depth + 1, ["input_net_transition"], [transition_index])
                    timing.children[index] = table_group(child, new_name, [transition_index], [", ".join(rows)])
                else:
                    new_name = f"input_transition_{template}"
                    new_templates[new_name] = template_group(
                        new_name, library.depth + 1, ["input_net_transition", "total_output_net_capacitance"],
                        [transition_index, loads])
                    timing.children[index] = table_group(child, new_name, [transition_index, loads], rows)
            elif child.lines() != tables[-1].lines():
                fail(f"{where}: {name} changes with the input transition and has no table rule")
        counts["combinational" if is_data else "constraint"] += 1

    # Add the new templates after the existing ones
    position = max([index for index, child in enumerate(library.children)
                    if isinstance(child, Group) and child.name() == "lu_table_template"], default=None)
    if position is None:
        position = min(index for index, child in enumerate(library.children)
                       if isinstance(child, Group) and child.name() in ("type", "cell")) - 1
    for offset, name in enumerate(sorted(new_templates), 1):
        if name in templates:
            fail(f"the model already has a template {name}")
        library.children.insert(position + offset, new_templates[name])

    # Write the merged model
    with open(output, "w") as stream:
        stream.write("\n".join(library.lines()) + "\n")
    print(f"model_tables: wrote {output}: {counts['constraint']} check arcs and {counts['combinational']} "
          f"combinational arcs tabled over the input transition, {counts['clock']} clock arcs kept, which differ "
          f"between the models by up to {largest_spread:.5f} in the library's time unit", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
