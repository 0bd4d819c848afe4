#!/usr/bin/env python3
"""Write the block's setup and hold views from write_timing_model's model.

flow/scripts/write_liberty.tcl times the model's figures once as write_timing_model
does (no derates, ideal pin slews) and once with the block's sign-off derates at
each pin slew of its tables. Both views get the derated check margins as tables
over the data and the clock pin slew, and the insertion delay as tables over the
clock pin slew, the earliest arrival early-derated and the latest late-derated.
Their clock-to-output arcs differ: the setup view carries the latest path with the
late derate, the hold view the earliest path with the early derate, each as a
table over the clock pin slew and the load.

A view lumps the clock pin's net into the pin's capacitance, so a top's driver
reaches the pin later than flat timing, where the block's clock wire lies behind
the pin. flow/scripts/clock_pin_load.tcl times a set of drivers both ways, and the
largest lag of each clock, through the views' own insertion tables, is added to
that clock's setup margins in the setup view and taken from its clock-to-output
arcs in the hold view.

The model gives a data input the capacitance of its whole net in the block. A top's
driver of that input also drives paths of the top's own, which a larger load makes
later, so their hold slack is flattered, while flat timing sees part of the block's
wire hidden behind its resistance. The setup view keeps the model's capacitance;
the hold view gives each data input the least capacitance of the pins on its net,
without the wire, as clock_pin_load.tcl reports it.

It fails, and writes nothing, when a line of either figure file does not parse,
when the model has an arc of a type it does not know or a table where a scalar
stands, when an arc of the model lacks a figure or a table point, when a figure
matches no arc, or when an underated figure differs from the model's value by more
than TOLERANCE_PS (the timing did not reproduce the model), or when the clock
pin figures do not parse, lack a pair or cover no clock of the model, or when
the data inputs' figures do not match the model's data inputs with a load one for
one or exceed the model's capacitance.

Usage: derate_liberty.py MODEL_LIB PLAIN_FIGURES DERATED_FIGURES PIN_LOAD_FIGURES SETUP_LIB HOLD_LIB
"""

import re
import statistics
import sys

TOLERANCE_PS = 0.05
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
EDGE_TYPES = {"rising_edge"}
CHECK_TEMPLATE = "view_check"
TREE_TEMPLATE = "view_tree"
VIEWS = ("setup", "hold")


class DerateError(Exception):
    pass


# Figure files
# margin PORT CLOCK setup|hold rise|fall DATA_SLEW CLOCK_SLEW VALUE
# arrival PORT CLOCK late|early rise|fall CLOCK_SLEW VALUE
# tree CLOCK min|max rise|fall CLOCK_SLEW VALUE
FIELDS = {"margin": 8, "arrival": 7, "tree": 6}
KINDS = {"margin": ("setup", "hold"), "arrival": ("late", "early"), "tree": ("min", "max")}


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
                raise DerateError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            kind_index = 2 if fields[0] == "tree" else 3
            if fields[kind_index] not in KINDS[fields[0]] or fields[kind_index + 1] not in ("rise", "fall"):
                raise DerateError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slews = tuple(float(text) for text in fields[kind_index + 2:-1])
                value = float(fields[-1])
            except ValueError:
                raise DerateError(f"{path}:{number}: unparsed figure: {line.rstrip()}")
            key = tuple(fields[:kind_index + 2]) + slews
            if key in figures:
                raise DerateError(f"{path}:{number}: figure given twice: {line.rstrip()}")
            figures[key] = value
    if not figures:
        raise DerateError(f"{path}: no figure")
    return figures


# Clock pin figures
# flat CLOCK DRIVER DRIVER_SLEW min|max REGISTER_ARRIVAL
# lumped CLOCK DRIVER DRIVER_SLEW min|max PIN_ARRIVAL PIN_SLEW
# input PORT LEAST_PIN_CAPACITANCE
def read_pin_load(path):
    flat, lumped, inputs = {}, {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if fields and fields[0] == "input":
                if len(fields) != 3 or fields[1] in inputs:
                    raise DerateError(f"{path}:{number}: unparsed line or input given twice: {line.rstrip()}")
                try:
                    inputs[fields[1]] = float(fields[2])
                except ValueError:
                    raise DerateError(f"{path}:{number}: unparsed figure: {line.rstrip()}")
                continue
            size = {"flat": 6, "lumped": 7}.get(fields[0] if fields else None)
            if size is None or len(fields) != size or fields[4] not in ("min", "max"):
                raise DerateError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                key = (fields[1], fields[2], float(fields[3]), fields[4])
                values = tuple(float(text) for text in fields[5:])
            except ValueError:
                raise DerateError(f"{path}:{number}: unparsed figure: {line.rstrip()}")
            target = flat if fields[0] == "flat" else lumped
            if key in target:
                raise DerateError(f"{path}:{number}: figure given twice: {line.rstrip()}")
            target[key] = values
    if not flat or set(flat) != set(lumped):
        raise DerateError(f"{path}: the flat and the lumped figures do not pair up")
    if not inputs:
        raise DerateError(f"{path}: no data input's pin capacitance")
    return flat, lumped, inputs


# Lag of the views' clock behind flat timing, for each clock
def pin_load_guard(flat, lumped, derated, clock_slews, clocks):
    guards = {}
    for key in sorted(flat):
        clock, driver, slew, kind = key
        if clock not in clocks:
            raise DerateError(f"clock pin figures for {clock}, which the model does not have")
        arrival, pin_slew = lumped[key]
        tree = [derated.get(("tree", clock, kind, "rise", point)) for point in clock_slews]
        if None in tree:
            raise DerateError(f"no derated insertion delay of {clock} for the clock pin figures")
        lag = arrival + interpolate(clock_slews, tree, pin_slew) - flat[key][0]
        if clock not in guards or lag > guards[clock][0]:
            guards[clock] = (lag, f"{driver} at {slew:g} ps, {kind}")
    missing = sorted(set(clocks) - set(guards))
    if missing:
        raise DerateError(f"no clock pin figures for {', '.join(missing)}")
    return {clock: (max(0.0, lag), where) for clock, (lag, where) in guards.items()}


def axis(figures, record, position):
    return sorted({key[position] for key in figures if key[0] == record})


def number_list(values):
    return ", ".join(f"{value:g}" for value in values)


def table_values(rows):
    return ", ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)


# Linear interpolation in a one-dimensional table, as a timer reads it
def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def parse_numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Model:
    """The model's lines, its templates and every timing group's tables."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().splitlines()
        self.templates = {}
        self.capacitance = {}
        self.capacitance_line = {}
        self.direction = {}
        self.groups = []
        self.parse()

    def parse(self):
        pin = related = timing_type = sense = None
        number = 0
        lines = self.lines
        while number < len(lines):
            text = lines[number].strip()
            match = re.match(r'lu_table_template\((\w+)\)\s*\{', text)
            if match:
                name = match.group(1)
                end = number
                while lines[end].strip() != "}":
                    end += 1
                block = "\n".join(lines[number:end + 1])
                variable = re.search(r'variable_1\s*:\s*(\w+)', block)
                index = re.search(r'index_1\("([^"]*)"\)', block)
                if not variable or not index or "variable_2" in block:
                    raise DerateError(f"{self.path}:{number + 1}: template {name} is not a table over one axis")
                self.templates[name] = (variable.group(1), parse_numbers(index.group(1)))
                number = end + 1
                continue
            match = re.match(r'(pin|bus)\("(.+)"\)\s*\{', text)
            if match:
                pin = match.group(2) if match.group(1) == "pin" else None
            match = re.match(r'capacitance\s*:\s*([-0-9.eE+]+)\s*;', text)
            if match and pin:
                self.capacitance[pin] = float(match.group(1))
                self.capacitance_line[pin] = number
            match = re.match(r'direction\s*:\s*(\w+)\s*;', text)
            if match and pin:
                self.direction[pin] = match.group(1)
            if text.startswith("timing()"):
                related = timing_type = sense = None
            match = re.match(r'related_pin\s*:\s*"(.+)"\s*;', text)
            if match:
                related = match.group(1)
            match = re.match(r'timing_sense\s*:\s*(\w+)\s*;', text)
            if match:
                sense = match.group(1)
            match = re.match(r'timing_type\s*:\s*(\w+)\s*;', text)
            if match:
                timing_type = match.group(1)
                if timing_type not in CHECK_TYPES and timing_type not in TREE_TYPES and timing_type not in EDGE_TYPES:
                    raise DerateError(f"{self.path}:{number + 1}: arc {timing_type} of {pin} is not timed")
            match = re.match(r'(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)'
                             r'\((\w+)\)\s*\{', text)
            if match:
                end = number
                while lines[end].strip() != "}":
                    end += 1
                block = lines[number:end + 1]
                values = [line for line in block if line.strip().startswith("values")]
                if len(values) != 1:
                    raise DerateError(f"{self.path}:{number + 1}: unparsed table of {pin}")
                value_match = re.match(r'\s*values\("([^"]*)"\);\s*$', values[0])
                if not value_match:
                    raise DerateError(f"{self.path}:{number + 1}: unparsed values of {pin}: {values[0].strip()}")
                if timing_type is None:
                    raise DerateError(f"{self.path}:{number + 1}: table of {pin} outside a typed arc")
                self.groups.append({
                    "start": number, "end": end, "pin": pin, "related": related, "type": timing_type,
                    "sense": sense, "table": match.group(1), "template": match.group(2),
                    "values": parse_numbers(value_match.group(1)),
                    "indent": lines[number][:len(lines[number]) - len(lines[number].lstrip())],
                })
                number = end + 1
                continue
            number += 1


def check_reproduced(label, plain, value):
    if abs(plain - value) > TOLERANCE_PS:
        raise DerateError(f"{label}: underated figure {plain:.5f} ps differs from the model's {value:.5f} ps")


def build(model, plain, derated, pin_load):
    data_slews = axis(derated, "margin", 5)
    clock_slews = axis(derated, "arrival", 5)
    if axis(derated, "margin", 6) != clock_slews or axis(derated, "tree", 4) != clock_slews:
        raise DerateError("the derated figures do not share one set of clock slews")
    if len(data_slews) < 2 or len(clock_slews) < 2:
        raise DerateError("the derated figures cover fewer than two pin slews")
    clocks = {group["pin"] for group in model.groups if group["type"] in TREE_TYPES}
    flat_pins, lumped_pins, input_pins = pin_load
    guards = pin_load_guard(flat_pins, lumped_pins, derated, clock_slews, clocks)
    used_plain, used_derated = set(), set()
    replacements = {view: {} for view in VIEWS}
    edge_templates = {}
    summary = {"setup margin": [], "hold margin": [], "setup arc": [], "hold arc": [],
               "hold input capacitance": []}

    def lookup(figures, key, used):
        if key not in figures:
            raise DerateError(f"no figure for {' '.join(map(str, key))}")
        used.add(key)
        return figures[key]

    for group in model.groups:
        if group["table"].endswith("transition"):
            continue
        rf = "rise" if group["table"] in ("cell_rise", "rise_constraint") else "fall"
        label = f"{group['pin']} {group['related'] or ''} {group['type']} {group['table']}".replace("  ", " ")
        indent = group["indent"]
        if group["type"] in CHECK_TYPES:
            if group["template"] != "scalar" or len(group["values"]) != 1:
                raise DerateError(f"{label}: a table, not a scalar")
            kind = CHECK_TYPES[group["type"]]
            base = ("margin", group["pin"], group["related"], kind, rf)
            check_reproduced(label, lookup(plain, base + (0.0, 0.0), used_plain), group["values"][0])
            rows = [[lookup(derated, base + (data, clock), used_derated) for clock in clock_slews]
                    for data in data_slews]
            summary[f"{kind} margin"].append((rows[0][0] - group["values"][0], label))
            for view in VIEWS:
                guard = guards[group["related"]][0] if (view, kind) == ("setup", "setup") else 0.0
                values = [[value + guard for value in row] for row in rows]
                text = [f"{indent}{group['table']}({CHECK_TEMPLATE}) {{",
                        f"{indent}  values({table_values(values)});", f"{indent}}}"]
                replacements[view][group["start"]] = (group["end"], text)
        elif group["type"] in TREE_TYPES:
            if group["template"] != "scalar" or len(group["values"]) != 1:
                raise DerateError(f"{label}: a table, not a scalar")
            if group["sense"] != "positive_unate":
                raise DerateError(f"{label}: clock tree path of sense {group['sense']}")
            kind = TREE_TYPES[group["type"]]
            clock = group["pin"]
            check_reproduced(label, lookup(plain, ("tree", clock, kind, rf, 0.0), used_plain), group["values"][0])
            row = [lookup(derated, ("tree", clock, kind, rf, slew), used_derated) for slew in clock_slews]
            text = [f"{indent}{group['table']}({TREE_TEMPLATE}) {{",
                    f"{indent}  values({table_values([row])});", f"{indent}}}"]
            for view in VIEWS:
                replacements[view][group["start"]] = (group["end"], text)
        else:
            template = model.templates.get(group["template"])
            if template is None or template[0] != "total_output_net_capacitance":
                raise DerateError(f"{label}: table over {template and template[0]}, not the load")
            loads = template[1]
            if len(loads) != len(group["values"]):
                raise DerateError(f"{label}: {len(group['values'])} values for {len(loads)} loads")
            load = model.capacitance.get(group["pin"])
            if load is None:
                raise DerateError(f"{label}: the model gives no capacitance for {group['pin']}")
            base = ("arrival", group["pin"], group["related"])
            latest = lookup(plain, base + ("late", rf, 0.0), used_plain)
            lookup(plain, base + ("early", rf, 0.0), used_plain)
            check_reproduced(label, latest, interpolate(loads, group["values"], load))
            edge_templates[group["template"]] = loads
            for view, kind in (("setup", "late"), ("hold", "early")):
                guard = guards[group["related"]][0] if view == "hold" else 0.0
                shifts = [lookup(derated, base + (kind, rf, slew), used_derated) - latest - guard
                          for slew in clock_slews]
                rows = [[value + shift for value in group["values"]] for shift in shifts]
                summary[f"{view} arc"].append((shifts[0], label))
                text = [f"{indent}{group['table']}(view_edge_{group['template']}) {{",
                        f"{indent}  values({table_values(rows)});", f"{indent}}}"]
                replacements[view][group["start"]] = (group["end"], text)

    # The hold view's data inputs carry their pins' least capacitance
    # An input that the model gives no load, such as a supply pin or an unread input,
    # has nothing to lower and may lack a figure
    model_inputs = {pin for pin, direction in model.direction.items() if direction == "input"} - clocks
    data_inputs = {pin for pin in model_inputs if model.capacitance.get(pin, 1.0) > 0.0}
    extra = sorted(set(input_pins) - model_inputs)
    missing = sorted(data_inputs - set(input_pins))
    if extra or missing:
        raise DerateError(f"the data inputs' pin capacitances do not match the model's data inputs "
                          f"(not in the model: {' '.join(extra[:3]) or 'none'}; "
                          f"without a figure: {' '.join(missing[:3]) or 'none'})")
    for pin in sorted(data_inputs):
        if pin not in model.capacitance:
            raise DerateError(f"the model gives no capacitance for input {pin}")
        least = input_pins[pin]
        if least > model.capacitance[pin] + 1e-4:
            raise DerateError(f"input {pin}: pin capacitance {least:.5f} fF over the model's "
                              f"{model.capacitance[pin]:.5f} fF")
        number = model.capacitance_line[pin]
        line = model.lines[number]
        indent = line[:len(line) - len(line.lstrip())]
        replacements["hold"][number] = (number, [f"{indent}capacitance : {least:.4f};"])
        summary["hold input capacitance"].append((least - model.capacitance[pin], pin))

    for name, figures, used in (("underated", plain, used_plain), ("derated", derated, used_derated)):
        unused = sorted(set(figures) - used, key=str)
        if unused:
            raise DerateError(f"{len(unused)} {name} figures match no arc of the model, "
                              f"first {' '.join(map(str, unused[0]))}")
    if not summary["setup margin"] or not summary["setup arc"]:
        raise DerateError(f"{model.path}: no check or clock-to-output arc")

    templates = [
        f"  lu_table_template({CHECK_TEMPLATE}) {{",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f'    index_1("{number_list(data_slews)}");',
        f'    index_2("{number_list(clock_slews)}");',
        "  }",
        f"  lu_table_template({TREE_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        f'    index_1("{number_list(clock_slews)}");',
        "  }",
    ]
    for name, loads in sorted(edge_templates.items()):
        templates += [
            f"  lu_table_template(view_edge_{name}) {{",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            f'    index_1("{number_list(clock_slews)}");',
            f'    index_2("{number_list(loads)}");',
            "  }",
        ]
    return replacements, templates, summary, (data_slews, clock_slews), guards


# Underated latest insertion delay at an ideal pin slew, as the model gives it
def balance_comment(model):
    figures = []
    for group in model.groups:
        if group["type"] == "max_clock_tree_path" and group["table"] == "cell_rise":
            figures.append(f"{group['pin']} {group['values'][0]:.2f} ps")
    if not figures:
        raise DerateError(f"{model.path}: no max_clock_tree_path")
    return "/* Underated latest insertion delay at an ideal pin slew: " + ", ".join(figures) + " */"


def render(model, replacements, templates, view, comment):
    lines = []
    number = 0
    placed = False
    while number < len(model.lines):
        line = model.lines[number]
        if number == 0:
            match = re.match(r'library\s*\((\w+)\)\s*\{', line)
            if not match:
                raise DerateError(f"{model.path}:1: no library line")
            line = f"library ({match.group(1)}_{view}) {{"
        if not placed and line.strip().startswith("lu_table_template("):
            lines += templates
            placed = True
        if number in replacements:
            end, text = replacements[number]
            lines += text
            number = end + 1
            continue
        lines.append(line)
        number += 1
    if not placed:
        raise DerateError(f"{model.path}: no lu_table_template to place the views' templates beside")
    header = (f"/* {view.capitalize()} view, generated by flow/scripts/derate_liberty.py from write_timing_model's "
              f"model: check margins and insertion delay with the block's sign-off derates, "
              f"{'latest' if view == 'setup' else 'earliest'} clock-to-output paths with the "
              f"{'late' if view == 'setup' else 'early'} derate, "
              f"{'setup margins' if view == 'setup' else 'clock-to-output arcs'} moved by the lag of the "
              f"lumped clock pin load"
              f"{'' if view == 'setup' else ', data inputs with the least capacitance of their pins'} */")
    return "\n".join([header, comment] + lines) + "\n"


def main():
    if len(sys.argv) != 7:
        print(__doc__)
        return 2
    model_path, plain_path, derated_path, pin_load_path, setup_path, hold_path = sys.argv[1:]
    try:
        model = Model(model_path)
        replacements, templates, summary, slews, guards = build(
            model, read_figures(plain_path), read_figures(derated_path), read_pin_load(pin_load_path))
        comment = balance_comment(model)
        texts = {view: render(model, replacements[view], templates, view, comment) for view in VIEWS}
    except (DerateError, OSError) as error:
        print(f"derate_liberty: FAIL: {error}")
        return 1
    for view, path in (("setup", setup_path), ("hold", hold_path)):
        with open(path, "w") as file:
            file.write(texts[view])
    print(f"derate_liberty: tables over data slews {number_list(slews[0])} ps and clock slews "
          f"{number_list(slews[1])} ps")
    for name, values in summary.items():
        if not values:
            continue
        values.sort()
        if name == "hold input capacitance":
            print(f"derate_liberty: hold view's input capacitance less the model's: {len(values)} inputs, "
                  f"min {values[0][0]:+.4f} fF at {values[0][1]}, "
                  f"median {statistics.median(v for v, _ in values):+.4f} fF, max {values[-1][0]:+.4f} fF")
            continue
        print(f"derate_liberty: {name}s at the smallest slews less the model's: {len(values)}, "
              f"min {values[0][0]:+.1f} ps, median {statistics.median(v for v, _ in values):+.1f} ps, "
              f"max {values[-1][0]:+.1f} ps at {values[-1][1]}")
    for clock, (guard, where) in sorted(guards.items()):
        print(f"derate_liberty: clock pin load of {clock}: views {guard:+.2f} ps behind flat timing "
              f"at worst ({where}), added to its setup margins and taken from its hold arcs")
    print(f"derate_liberty: wrote {setup_path} and {hold_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
