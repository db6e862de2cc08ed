#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import sys
import textwrap
from bisect import bisect_right

# PORTS
OUTPUTS = [
    ("desc_ready", 1),
    ("verdict_valid", 1),
    ("verdict_data", 48),
    ("s_axi_awready", 1),
    ("s_axi_wready", 1),
    ("s_axi_bresp", 2),
    ("s_axi_bvalid", 1),
    ("s_axi_arready", 1),
    ("s_axi_rdata", 32),
    ("s_axi_rresp", 2),
    ("s_axi_rvalid", 1),
]
INPUTS = [
    ("desc_valid", 1),
    ("desc_data", 64),
    ("s_axi_awaddr", 16),
    ("s_axi_awvalid", 1),
    ("s_axi_wdata", 32),
    ("s_axi_wstrb", 4),
    ("s_axi_wvalid", 1),
    ("s_axi_bready", 1),
    ("s_axi_araddr", 16),
    ("s_axi_arvalid", 1),
    ("s_axi_rready", 1),
]
CLOCKS = ["clk", "axi_clk"]
UNTABLED = [("clk", 1), ("rst_n", 1), ("axi_clk", 1), ("axi_rst_n", 1), ("scan_en", 1), ("scan_in", 8), ("scan_out", 8)]
WIDTHS = dict(OUTPUTS + INPUTS + UNTABLED)

# Bits that the block never reads or that are tied to 0 have no arc in the timing model. Any
# other bit without its arcs is an error, and so is an arc on one of these bits.
NO_ARC = {
    "desc_data": {48: "never read", 49: "never read", **{bit: "never read" for bit in range(56, 64)}},
    "s_axi_bresp": {0: "constant 0"},
    "s_axi_rresp": {0: "constant 0"},
}


class Fault(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word[1:-1] if word.startswith('"') else word, line, word.startswith('"')))
        line += word.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key):
        values = self.attributes.get(key)
        return values[-1] if values else None


def parse_liberty(path):
    with open(path) as stream:
        tokens = tokenize(stream.read(), path)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != word or tokens[position][2]:
            found = tokens[position] if position < len(tokens) else ("end of file", "end", False)
            raise Fault(f"{path}:{found[1]}: expected {word!r}, found {found[0]!r}")
        position += 1

    def statement(parent):
        nonlocal position
        key, line, quoted = tokens[position]
        if quoted or key in "(){}:;,":
            raise Fault(f"{path}:{line}: unexpected {key!r}")
        position += 1
        if position < len(tokens) and tokens[position][0] == ":":
            position += 1
            value = tokens[position][0]
            position += 1
            expect(";")
            parent.attributes.setdefault(key, []).append(value)
            return
        expect("(")
        arguments = []
        while tokens[position][0] != ")" or tokens[position][2]:
            word, word_line, word_quoted = tokens[position]
            if not word_quoted and word in "(){}:;":
                raise Fault(f"{path}:{word_line}: unexpected {word!r} in the arguments of {key}")
            if word != "," or word_quoted:
                arguments.append(word)
            position += 1
        position += 1
        if position < len(tokens) and tokens[position][0] == "{":
            position += 1
            group = Group(key, arguments, line)
            while tokens[position][0] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
            return
        expect(";")
        parent.attributes.setdefault(key, []).append(arguments)

    top = Group("file", [], 0)
    try:
        while position < len(tokens):
            statement(top)
    except IndexError:
        raise Fault(f"{path}: ends inside a group") from None
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# UNITS
def time_to_ps(library, path):
    unit = library.get("time_unit")
    match = re.fullmatch(r"(1|10|100)(fs|ps|ns|us)", unit or "")
    if not match:
        raise Fault(f"{path}: time_unit {unit!r} is not understood")
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]
    return int(match.group(1)) * scale


def load_unit_ff(library, path):
    values = library.get("capacitive_load_unit")
    unit = {"ff": 1.0, "pf": 1e3}.get(str(values[1]).lower()) if values and len(values) == 2 else None
    if unit is None or not re.fullmatch(r"1|10|100", values[0]):
        raise Fault(f"{path}: capacitive_load_unit {values!r} is not understood")
    return int(values[0]) * unit


# TABLE LOOKUP
def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Fault(f"{where}: {text!r} is not a list of numbers") from None


def interpolate(axis, point, where):
    if len(axis) == 1:
        return 0, 0, 0.0
    if not axis[0] <= point <= axis[-1]:
        raise Fault(f"{where}: {point:g} lies outside the table's {axis[0]:g} to {axis[-1]:g}")
    upper = min(max(bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, templates, point, path):
    where = f"{path}:{table.line}"
    values = table.attributes.get("values")
    if not values or len(values) != 1:
        raise Fault(f"{where}: {table.kind} has no values")
    rows = [numbers(row, where) for row in values[0]]
    if table.name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Fault(f"{where}: scalar {table.kind} holds more than one value")
        return rows[0][0]
    template = templates.get(table.name)
    if template is None:
        raise Fault(f"{where}: no lu_table_template {table.name!r}")
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise Fault(f"{where}: template {table.name} indexes {variable}, which is not set")
        index = table.get(f"index_{number}") or template.get(f"index_{number}")
        if index is None:
            raise Fault(f"{where}: template {table.name} has no index_{number}")
        axes.append((numbers(index[0], where), point[variable]))
    if template.get("variable_3") is not None:
        raise Fault(f"{where}: three-variable tables are not read")
    if len(axes) == 1:
        axes.insert(0, ([0.0], 0.0))
        rows = [[value for row in rows for value in row]]
    if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
        raise Fault(f"{where}: {table.kind} does not match the size of its indexes")
    row_low, row_high, row_weight = interpolate(*axes[0], where)
    column_low, column_high, column_weight = interpolate(*axes[1], where)

    def along_row(row):
        return rows[row][column_low] + (rows[row][column_high] - rows[row][column_low]) * column_weight

    low = along_row(row_low)
    return low + (along_row(row_high) - low) * row_weight


# TIMING MODEL
class TimingModel:
    def __init__(self, path, transition_ps, load_ff):
        self.path = path
        library = parse_liberty(path)
        self.corner = library.name.rsplit("_", 1)[-1].upper()
        try:
            self.voltage = float(library.get("nom_voltage"))
            self.temperature = float(library.get("nom_temperature"))
        except (TypeError, ValueError):
            raise Fault(f"{path}: no nominal voltage or temperature") from None
        self.time_scale = time_to_ps(library, path)
        transition = transition_ps / self.time_scale
        self.point = {
            "related_pin_transition": transition,
            "constrained_pin_transition": transition,
            "input_net_transition": transition,
            "total_output_net_capacitance": load_ff / load_unit_ff(library, path),
        }
        self.templates = {group.name: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise Fault(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}
        self.collect_pins(cells[0])

    def collect_pins(self, group):
        for child in group.groups:
            if child.kind == "pin":
                for name in child.names:
                    self.pins[name] = child
            elif child.kind in ("bus", "bundle"):
                self.collect_pins(child)

    def pin(self, name):
        if name not in self.pins:
            raise Fault(f"{self.path}: no pin {name}")
        return self.pins[name]

    def arcs(self, name, types):
        return [timing for timing in self.pin(name).children("timing") if timing.get("timing_type") in types]

    def worst(self, timing, kinds, pick):
        figures = []
        for kind in kinds:
            tables = timing.children(kind)
            if len(tables) != 1:
                raise Fault(f"{self.path}:{timing.line}: arc has {len(tables)} {kind} tables")
            figures.append(lookup(tables[0], self.templates, self.point, self.path) * self.time_scale)
        return pick(figures)

    def clock_of(self, timings, name):
        clocks = {(timing.get("related_pin"), timing.get("timing_type")) for timing in timings}
        if len(clocks) != 1 or None in next(iter(clocks)):
            raise Fault(f"{self.path}: {name} has arcs against {sorted(map(str, clocks))}")
        return next(iter(clocks))


def bits(name, width):
    return [(None, name)] if width == 1 else [(bit, f"{name}[{bit}]") for bit in range(width)]


def worst_over_bits(model, name, width, types, kinds, pick):
    found = {kind: None for kind in kinds}
    clock = None
    for bit, pin in bits(name, width):
        timings = model.arcs(pin, types)
        reason = NO_ARC.get(name, {}).get(bit)
        if reason:
            if timings:
                raise Fault(f"{model.path}: {pin} is listed as {reason} but has an arc")
            continue
        if not timings:
            raise Fault(f"{model.path}: {pin} has no {' or '.join(sorted(types))} arc")
        pin_clock = model.clock_of(timings, pin)
        if clock not in (None, pin_clock):
            raise Fault(f"{model.path}: {pin} is timed against {pin_clock}, other bits against {clock}")
        clock = pin_clock
        for kind in kinds:
            value = pick(model.worst(timing, [kind], pick) for timing in timings)
            if found[kind] is None or pick(value, found[kind][0]) == value:
                found[kind] = (value, bit)
    if clock is None:
        raise Fault(f"{model.path}: {name} has no timed bit")
    return clock, found


# REPORT
def cell(figure):
    value, bit = figure
    return f"{value:.1f}" if bit is None else f"{value:.1f} ([{bit}])"


def clock_name(clock):
    pin, timing_type = clock
    edge = "rising" if "rising" in timing_type else "falling"
    return f"``{pin}`` {edge}"


def table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(item.ljust(width) for item, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def titled(release, text):
    return f"{release}, {text}" if release else text[0].upper() + text[1:]


def expected_ports():
    return {pin for name, width in OUTPUTS + INPUTS + UNTABLED for _, pin in bits(name, width)}


def check_ports(found, path):
    missing = sorted(expected_ports() - found)
    extra = sorted(found - expected_ports())
    if missing or extra:
        raise Fault(f"{path}: ports missing {missing or 'none'}, ports not expected {extra or 'none'}")


def port_figures(model):
    figures = {}
    for name, width in OUTPUTS:
        clock, found = worst_over_bits(model, name, width, {"rising_edge", "falling_edge"},
                                       ["cell_rise", "cell_fall"], max)
        figures[name] = {"clock": clock, "rise": found["cell_rise"], "fall": found["cell_fall"]}
    for name, width in INPUTS:
        figures[name] = {}
        clocks = set()
        for check in ("setup", "hold"):
            clock, found = worst_over_bits(model, name, width, {f"{check}_rising", f"{check}_falling"},
                                           ["rise_constraint", "fall_constraint"], max)
            clocks.add(clock[0])
            figures[name][check] = max(found.values(), key=lambda figure: figure[0])
            figures[name]["clock"] = clock
        if len(clocks) != 1:
            raise Fault(f"{model.path}: setup and hold of {name} are against {', '.join(sorted(clocks))}")
    return figures


def port_table(model, release):
    figures = port_figures(model)
    rows = []
    for name, _ in OUTPUTS:
        port = figures[name]
        rows.append([f"``{name}``", clock_name(port["clock"]), cell(port["rise"]), cell(port["fall"]), "", ""])
    for name, _ in INPUTS:
        port = figures[name]
        rows.append([f"``{name}``", clock_name(port["clock"]), "", "", cell(port["setup"]), cell(port["hold"])])
    title = titled(release, f"{model.corner}, {model.voltage:.2f} V, {model.temperature:g} C")
    header = ["Port", "Clock edge", "Clock to output, rise (ps)", "Clock to output, fall (ps)",
              "Setup (ps)", "Hold (ps)"]
    return table(title, header, rows)


def insertion_table(models, release):
    rows = []
    for model in models:
        row = [model.corner]
        for clock in CLOCKS:
            figures = []
            for timing_type, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
                timings = model.arcs(clock, {timing_type})
                if len(timings) != 1:
                    raise Fault(f"{model.path}: {clock} has {len(timings)} {timing_type} arcs")
                figures.append(model.worst(timings[0], ["cell_rise", "cell_fall"], pick))
            row.append(f"{figures[0]:.1f} to {figures[1]:.1f}")
        rows.append(row)
    header = ["Corner"] + [f"``{clock}`` insertion (ps)" for clock in CLOCKS]
    return table(titled(release, "clock insertion delay"), header, rows)


# SHIFT MODE
# Each scan port's bits are grouped by the clock edge that times them. A bit timed by two clocks is
# an error, except on scan_en, which reaches both domains and must be timed against each.
SCAN_FIGURES = [
    ("scan_in", 8, [("Setup", {"setup_rising", "setup_falling"}, ["rise_constraint", "fall_constraint"]),
                    ("Hold", {"hold_rising", "hold_falling"}, ["rise_constraint", "fall_constraint"])]),
    ("scan_out", 8, [("Clock to output, rise", {"rising_edge", "falling_edge"}, ["cell_rise"]),
                     ("Clock to output, fall", {"rising_edge", "falling_edge"}, ["cell_fall"])]),
    ("scan_en", 1, [("Setup", {"setup_rising", "setup_falling"}, ["rise_constraint", "fall_constraint"]),
                    ("Hold", {"hold_rising", "hold_falling"}, ["rise_constraint", "fall_constraint"])]),
]


def edge_of(timing):
    return (timing.get("related_pin"), "rising" if "rising" in timing.get("timing_type") else "falling")


def scan_groups(model):
    groups = {}
    for name, width, figures in SCAN_FIGURES:
        for bit, pin in bits(name, width):
            for label, types, kinds in figures:
                by_clock = {}
                for timing in model.arcs(pin, types):
                    value = model.worst(timing, kinds, max)
                    clock = edge_of(timing)
                    by_clock[clock] = max(value, by_clock.get(clock, value))
                if not by_clock:
                    raise Fault(f"{model.path}: {pin} has no {label.lower()} arc, so the view holds it constant")
                if any(clock not in CLOCKS for clock, _ in by_clock):
                    raise Fault(f"{model.path}: {pin} is timed against {sorted(by_clock)}")
                if width > 1 and len(by_clock) > 1:
                    raise Fault(f"{model.path}: {pin} is timed against {sorted(by_clock)}")
                if width == 1 and sorted({clock for clock, _ in by_clock}) != sorted(CLOCKS):
                    raise Fault(f"{model.path}: {pin} has {label.lower()} arcs against {sorted(by_clock)} only")
                for clock, value in by_clock.items():
                    group = groups.setdefault((name, clock), {"bits": [], "figures": {}})
                    if bit not in group["bits"]:
                        group["bits"].append(bit)
                    found = group["figures"].get(label)
                    if found is None or value > found[0]:
                        group["figures"][label] = (value, bit)
    return groups


def bit_list(numbers):
    if numbers == [None]:
        return ""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][-1] + 1:
            runs[-1].append(number)
        else:
            runs.append([number])
    return ", ".join(f"[{run[0]}] to [{run[-1]}]" if len(run) > 2 else ", ".join(f"[{item}]" for item in run)
                     for run in runs)


def scan_table(models, release):
    per_model = [scan_groups(model) for model in models]
    order = []
    for name, _, figures in SCAN_FIGURES:
        keys = sorted({key for key in per_model[0] if key[0] == name}, key=lambda key: CLOCKS.index(key[1][0]))
        order += [(key, label) for key in keys for label, _, _ in figures]
    for model, groups in zip(models[1:], per_model[1:]):
        if {key: group["bits"] for key, group in groups.items()} != {key: group["bits"] for key, group in per_model[0].items()}:
            raise Fault(f"{model.path}: the scan bits fall to other clocks than in {models[0].path}")
    rows = []
    for key, label in order:
        group = per_model[0][key]
        bit_label = bit_list(group["bits"])
        rows.append([f"``{key[0]}``", bit_label, clock_name((key[1][0], key[1][1])), label]
                    + [cell(groups[key]["figures"][label]) if len(group["bits"]) > 1 else f"{groups[key]['figures'][label][0]:.1f}"
                       for groups in per_model])
    header = ["Port", "Bits", "Clock edge", "Figure"] + [f"{model.corner} (ps)" for model in models]
    return table(titled(release, "scan ports in shift mode"), header, rows)


# BUDGETS
# Port delays as the views' own constraints give them, per port bit, direction and bound.
DELAY = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{?(\w+)\}?\]\s+-(min|max)\b.*"
                   r"\[get_ports\s+\{([^}]*)\}\]\s*$")


def read_budgets(path):
    budgets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not re.match(r"set_(input|output)_delay\b", line):
                continue
            match = DELAY.match(line.strip())
            if not match:
                raise Fault(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
            direction, value, clock, bound, ports = match.groups()
            for port in ports.split():
                budgets.setdefault(port, {})[(direction, bound)] = (float(value), clock)
    if not budgets:
        raise Fault(f"{path}: no port delay")
    return budgets


def group_budget(budgets, names, direction, bound, path):
    found = {budgets.get(pin, {}).get((direction, bound)) for name in names for _, pin in bits(name, WIDTHS[name])}
    if found == {None}:
        return "none"
    if len(found) != 1:
        raise Fault(f"{path}: {', '.join(names)} have {direction} delays {sorted(map(str, found))}")
    value, clock = found.pop()
    return f"{value:g} {'after' if direction == 'input' else 'before'} ``{clock}``"


# WORST ARCS
# Each interface's largest setup, hold and clock-to-output figure over its ports, bits and edges.
# Setup and clock-to-output rows stand against the largest delay outside the block, hold rows
# against the smallest.
FUNCTIONAL_GROUPS = [
    ("Descriptor inputs", ["desc_valid", "desc_data"]),
    ("Descriptor and verdict outputs", ["desc_ready", "verdict_valid", "verdict_data"]),
    ("AXI inputs", [name for name, _ in INPUTS if name.startswith("s_axi")]),
    ("AXI outputs", [name for name, _ in OUTPUTS if name.startswith("s_axi")]),
]
SHIFT_GROUPS = [("Scan inputs", ["scan_in"]), ("Scan outputs", ["scan_out"]), ("Scan enable", ["scan_en"])]
FIGURE_NAMES = {"setup": "Setup", "hold": "Hold", "output": "Clock to output"}


def arc(name, figure):
    value, bit = figure
    return value, f"{value:.1f} ({name if bit is None else f'{name}[{bit}]'})"


def worst(candidates):
    best = None
    for candidate in candidates:
        if best is None or candidate[0] > best[0]:
            best = candidate
    return best[1]


def functional_worst(model):
    figures = port_figures(model)
    found = {}
    for group, names in FUNCTIONAL_GROUPS:
        if names[0] in dict(INPUTS):
            for check in ("setup", "hold"):
                found[(group, check)] = worst(arc(name, figures[name][check]) for name in names)
        else:
            found[(group, "output")] = worst(arc(name, figures[name][edge]) for name in names for edge in ("rise", "fall"))
    return found


def shift_worst(model):
    checks = {"Setup": "setup", "Hold": "hold", "Clock to output, rise": "output", "Clock to output, fall": "output"}
    candidates = {}
    for (name, _), group in scan_groups(model).items():
        for label, figure in group["figures"].items():
            candidates.setdefault((name, checks[label]), []).append(arc(name, figure))
    found = {}
    for group, names in SHIFT_GROUPS:
        for check in ("setup", "hold", "output"):
            if (names[0], check) in candidates:
                found[(group, check)] = worst(candidates[(names[0], check)])
    return found


def worst_table(views, release):
    corners = [model.corner for model in views["func"]]
    if corners != [model.corner for model in views["shift"]]:
        raise Fault("the functional and shift views are not of the same corners")
    bounds = {"setup": ("input", "max"), "hold": ("input", "min"), "output": ("output", "max")}
    rows = []
    for mode, groups, find in (("func", FUNCTIONAL_GROUPS, functional_worst), ("shift", SHIFT_GROUPS, shift_worst)):
        per_corner = [find(model) for model in views[mode]]
        path, budgets = views["budgets"][mode]
        for group, names in groups:
            for check in ("setup", "hold", "output"):
                if (group, check) not in per_corner[0]:
                    continue
                budget = group_budget(budgets, names, *bounds[check], path)
                rows.append([group, MODE_NAMES[mode], FIGURE_NAMES[check], budget]
                            + [found[(group, check)] for found in per_corner])
    header = ["Ports", "Mode", "Figure", "Budget (ps)"] + [f"{corner} (ps)" for corner in corners]
    return table(titled(release, "worst port arcs"), header, rows)


# VIEW FOLDER
CORNERS = ["ss", "tt", "ff"]
MODE_NAMES = {"func": "functional", "shift": "shift"}


def load_views(folder, top, transition, load, shift_load):
    views = {
        "func": [TimingModel(f"{folder}/{top}_{corner}.lib", transition, load) for corner in CORNERS],
        "shift": [TimingModel(f"{folder}/{top}_shift_{corner}.lib", transition, shift_load) for corner in CORNERS],
        "budgets": {},
    }
    for mode in MODE_NAMES:
        for model in views[mode]:
            check_ports(set(model.pins), model.path)
        path = f"{folder}/{top}_{mode}.sdc"
        views["budgets"][mode] = (path, read_budgets(path))
    return views


def heading(text, underline):
    return [text, underline * len(text), ""]


def reading(views, mode, transition, load):
    files = ", ".join(f"``{model.path.rsplit('/', 1)[-1]}``" for model in views[mode])
    return textwrap.wrap(f"Read from {files} at {transition:g} ps of transition on the clock and data pins and "
                         f"{load:g} fF on every output, in ps from the rising edge at the clock pin. The bit that "
                         "sets a figure is given in brackets.", 100) + [""]


def release_file(views, arguments, pins):
    command = shlex.join(["scripts/port_timing.py"] + sys.argv[1:])
    lines = heading(f"{arguments.release} port timing" if arguments.release else "Port timing", "=")
    lines += ["This file is generated by ``make port-tables``, which runs the command below. Do not edit it by",
              "hand.", "", "::", "", f"    {command}", ""]
    if arguments.def_file:
        with open(arguments.def_file, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        lines += [f"The final DEF had sha256 {digest}.", ""]
    lines += heading("Worst arcs", "-") + worst_table(views, arguments.release)
    lines += heading("Functional mode", "-") + reading(views, "func", arguments.transition, arguments.load)
    for model in views["func"]:
        lines += port_table(model, arguments.release)
    lines += insertion_table(views["func"], arguments.release)
    lines += heading("Shift mode", "-") + reading(views, "shift", arguments.transition, arguments.shift_load)
    lines += scan_table(views["shift"], arguments.release)
    if pins:
        lines += heading("Pins", "-") + pin_table(pins)
    return lines


# PIN COLUMN
def read_def_pins(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Fault(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    scale = int(units.group(1))
    west = int(die.group(1))
    pins = []
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise Fault(f"{path}: PINS declares {section.group(1)} pins and holds {len(statements)}")
    shape = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in statements:
        head = re.match(r"- (\S+) \+ NET \S+", statement)
        if not head:
            raise Fault(f"{path}: cannot read pin statement {statement[:60]!r}")
        if "+ SPECIAL" in statement:
            continue
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = shape.findall(statement)
        places = place.findall(statement)
        if not direction or len(shapes) != 1 or len(places) != 1:
            raise Fault(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} placements")
        layer, *box = shapes[0]
        x, y, orientation = places[0]
        if orientation != "N":
            raise Fault(f"{path}: pin {name} has orientation {orientation}")
        left, bottom, right, top = map(int, box)
        if int(x) + left != west:
            raise Fault(f"{path}: pin {name} is not on the west edge")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "layer": layer,
            "width": (top - bottom) / scale,
            "depth": (right - left) / scale,
            "y": int(y) / scale,
        })
    pins.sort(key=lambda pin: -pin["y"])
    return pins


def pin_table(pins):
    runs = []
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        if runs and runs[-1]["base"] == base and bit is not None and runs[-1]["bits"][-1] is not None:
            runs[-1]["bits"].append(bit)
            runs[-1]["pins"].append(pin)
        else:
            runs.append({"base": base, "bits": [bit], "pins": [pin]})
    names = [run["base"] for run in runs]
    split = sorted({name for name in names if names.count(name) > 1})
    if split:
        raise Fault(f"buses not in one run down the edge: {', '.join(split)}")
    rows = []
    for run in runs:
        layers = []
        for pin in run["pins"]:
            if (pin["layer"], pin["width"]) not in layers:
                layers.append((pin["layer"], pin["width"]))
        if len({layer for layer, _ in layers}) != len(layers):
            raise Fault(f"{run['base']} has pins of two widths on one layer")
        bit_range = "" if run["bits"] == [None] else f"[{run['bits'][0]}] to [{run['bits'][-1]}]"
        north, south = run["pins"][0]["y"], run["pins"][-1]["y"]
        rows.append([
            f"``{run['base']}``",
            bit_range,
            run["pins"][0]["direction"],
            ", ".join(layer for layer, _ in layers),
            ", ".join(f"{width:.3f}" for _, width in layers),
            f"{north:.3f}" if north == south else f"{north:.3f} to {south:.3f}",
        ])
    header = ["Port", "Bits, north first", "Direction", "Layers", "Width (um)", "Centre y (um)"]
    depths = sorted({pin["depth"] for pin in pins})
    note = f"{len(pins)} signal pins, {', '.join(f'{depth:.3f}' for depth in depths)} um deep."
    return table("West edge, north to south", header, rows) + [note, ""]


def main():
    parser = argparse.ArgumentParser(description="Port timing of the hand-off Liberty views and the west-edge pins.")
    parser.add_argument("liberty", nargs="*", help="timing model of one corner")
    parser.add_argument("--views", help="a release's view folder: every table of both modes")
    parser.add_argument("--worst", action="store_true", help="with --views, only the worst arc of each interface")
    parser.add_argument("--release", default="", help="release named in the titles, such as 'Release 1.2'")
    parser.add_argument("--top", default="hhd", help="block name in the view file names")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the pin column")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition at the pins, ps")
    parser.add_argument("--load", type=float, default=4.0, help="load on every output, fF")
    parser.add_argument("--shift-load", type=float, help="load on every output of the shift-mode views, fF")
    parser.add_argument("--shift", action="store_true", help="the views are of shift mode: table the scan ports")
    arguments = parser.parse_args()
    if arguments.views and arguments.liberty:
        parser.error("give either a view folder or Liberty files")
    if arguments.worst and not arguments.views:
        parser.error("--worst reads a view folder")
    if not (arguments.liberty or arguments.views or arguments.def_file):
        parser.error("give a view folder, a Liberty file or --def")
    if arguments.shift_load is None:
        arguments.shift_load = arguments.load
    lines = []
    try:
        pins = []
        if arguments.def_file and not arguments.worst:
            pins = read_def_pins(arguments.def_file)
            check_ports({pin["name"] for pin in pins}, arguments.def_file)
        if arguments.views:
            views = load_views(arguments.views, arguments.top, arguments.transition, arguments.load, arguments.shift_load)
            lines = worst_table(views, arguments.release) if arguments.worst else release_file(views, arguments, pins)
        else:
            load = arguments.shift_load if arguments.shift else arguments.load
            models = [TimingModel(path, arguments.transition, load) for path in arguments.liberty]
            for model in models:
                check_ports(set(model.pins), model.path)
            if arguments.shift and models:
                lines += scan_table(models, arguments.release)
            elif models:
                for model in models:
                    lines += port_table(model, arguments.release)
                lines += insertion_table(models, arguments.release)
            if pins:
                lines += pin_table(pins)
    except (Fault, OSError) as error:
        print(f"port_timing: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
