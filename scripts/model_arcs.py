#!/usr/bin/env python3
# ============================================================================
# model_arcs.py  worst port arcs of the timing models
# ============================================================================

import argparse
import re
import sys

GROUPS = [
    ("stream_in",  "stream inputs",     "input",  ["load_valid", "load_data", "result_ready"]),
    ("stream_out", "stream outputs",    "output", ["load_ready", "result_valid", "result_data"]),
    ("axil_in",    "AXI4-Lite inputs",  "input",  ["s_axil_*"]),
    ("axil_out",   "AXI4-Lite outputs", "output", ["s_axil_*"]),
    ("scan_in",    "scan_in",           "input",  ["scan_in"]),
    ("scan_out",   "scan_out",          "output", ["scan_out"]),
]
CHECKS = ("setup", "hold")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|\\[ \t]*\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Strings keep their quotes here, so that no quoted text is taken for syntax.
def tokenize(text):
    found = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token[0] == "\\" or token.startswith("/*"):
            continue
        found.append(token)
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    try:
        with open(path) as file:
            tokens = tokenize(file.read())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    root = Group("file", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                if len(stack) == 1:
                    raise Failure(f"{path}: unmatched closing brace")
                stack.pop()
                position += 1
                continue
            if name == ";":
                position += 1
                continue
            following = tokens[position + 1]
            if following == ":":
                end = position + 2
                while tokens[end] not in (";", "}"):
                    end += 1
                stack[-1].attributes[name] = " ".join(unquote(token) for token in tokens[position + 2:end])
                position = end
            elif following == "(":
                end = tokens.index(")", position)
                args = [unquote(token) for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    group = Group(name, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position += 1
                else:
                    stack[-1].complex[name] = args
            else:
                raise Failure(f"{path}: unexpected '{following}' after '{name}'")
    except (IndexError, ValueError):
        raise Failure(f"{path}: file ends inside a group")
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def axis_weights(index, value):
    if len(index) == 1:
        return [(0, 1.0)]
    upper = 1
    while upper < len(index) - 1 and value > index[upper]:
        upper += 1
    lower = upper - 1
    share = (value - index[lower]) / (index[upper] - index[lower])
    return [(lower, 1.0 - share), (upper, share)]


# Bilinear, and linear beyond the ends of an index as timers extrapolate.
# A transition variable without a value is read at its smallest index.
def lookup(table, templates, point, slews):
    rows = [numbers(row) for row in table.complex.get("values", [])]
    if not rows:
        raise Failure(f"{table.kind} table without values")
    template = templates.get(table.args[0] if table.args else "scalar")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            break
        index_text = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        index = numbers(index_text[0])
        value = point.get(variable)
        if value is None:
            if not variable.endswith("transition"):
                raise Failure(f"no value for table variable {variable}")
            value = index[0]
            slews.add(value)
        axes.append(axis_weights(index, value))
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(row[i] * weight for i, weight in axes[0])
    return sum(rows[i][j] * first * second for i, first in axes[0] for j, second in axes[1])


# ----------------------------------------------------------------------------
# Port arcs of one model
# ----------------------------------------------------------------------------
def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def model_pins(library):
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{len(cells)} cells in library {library.args}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append((group.args[0], group.attributes.get("direction"), group))
        elif group.kind == "bus":
            for pin in group.children("pin"):
                direction = pin.attributes.get("direction", group.attributes.get("direction"))
                pins.append((pin.args[0], direction, pin))
    return pins


def pin_arcs(pin, direction, templates, load, slews):
    for timing in pin.children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        clock = timing.attributes.get("related_pin")
        if direction == "input" and re.fullmatch(r"(setup|hold)_(rising|falling)", kind):
            tables = ("rise_constraint", "fall_constraint")
            point = {}
        elif direction == "output" and kind in ("rising_edge", "falling_edge"):
            tables = ("cell_rise", "cell_fall")
            point = {"total_output_net_capacitance": load}
        else:
            continue
        values = [lookup(table, templates, point, slews) for table_kind in tables
                  for table in timing.children(table_kind)]
        if not values:
            continue
        if direction == "input":
            yield kind.split("_")[0], max(values), clock
        else:
            yield "setup", max(values), clock
            yield "hold", min(values), clock


# Worst arcs of each group: the largest setup and hold constraints of the
# inputs, and the latest (setup) and earliest (hold) clock-to-output delays
# of the outputs. Each entry is (value, port, related clock).
def model_arcs(library, loads, slews):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    pins = model_pins(library)
    arcs = {}
    for key, title, direction, patterns in GROUPS:
        found = {}
        for pattern in patterns:
            matched = False
            for name, pin_direction, pin in pins:
                if pin_direction != direction or not glob_match(pattern, base_name(name)):
                    continue
                if direction == "output" and name not in loads:
                    raise Failure(f"no set_load for output {name}")
                for check, value, clock in pin_arcs(pin, direction, templates, loads.get(name), slews):
                    matched = True
                    earliest = direction == "output" and check == "hold"
                    if check not in found or (value < found[check][0] if earliest else value > found[check][0]):
                        found[check] = (value, name, clock)
            if not matched:
                raise Failure(f"no arc on any {direction} {pattern} in the {title} group")
        for check in CHECKS:
            if check not in found:
                raise Failure(f"no {check} arc in the {title} group")
        arcs[key] = found
    return arcs


# ----------------------------------------------------------------------------
# Output loads from the constraints
# ----------------------------------------------------------------------------
def output_loads(sdc_path, ports):
    try:
        with open(sdc_path) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"cannot read {sdc_path}: {error.strerror}")
    text = re.sub(r"(?m)^\s*#.*$", "", text).replace("\\\n", " ")
    collections = {name: patterns.split()
                   for name, patterns in re.findall(r"\bset\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text)}
    loads = {}
    load_command = r"\bset_load\s+(?:-pin_load\s+)?([-\d.]+)\s+(\$\w+|\[get_ports\s+(?:\{[^}]*\}|[^\s\]]+)\])"
    for value, target in re.findall(load_command, text):
        if target.startswith("$"):
            if target[1:] not in collections:
                raise Failure(f"{sdc_path}: set_load on {target}, which holds no get_ports")
            patterns = collections[target[1:]]
        else:
            patterns = re.sub(r"^\[get_ports\s+\{?|\}?\]$", "", target).split()
        for port in ports:
            if any(glob_match(pattern, port) for pattern in patterns):
                loads[port] = float(value)
    return loads


# ----------------------------------------------------------------------------
# Flat slack
# ----------------------------------------------------------------------------
def flat_slack(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    slack = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        group, check, value, port = fields
        slack[group, check] = (float(value), port)
    for key, title, _, _ in GROUPS:
        for check in CHECKS:
            if (key, check) not in slack:
                raise Failure(f"{path}: no {check} slack for the {title} group")
    return slack


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Worst port arcs of the timing models beside the flat port slack.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "SLACK"),
                        help="corner name, its timing model and its flat port slack figures")
    parser.add_argument("--sdc", required=True, help="constraints that set the output loads")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    corners = []
    slews = set()
    used_loads = set()
    for name, liberty, slack_file in options.corner:
        library = read_liberty(liberty)
        outputs = [pin for pin, direction, _ in model_pins(library) if direction == "output"]
        loads = output_loads(options.sdc, outputs)
        corners.append((name, liberty, model_arcs(library, loads, slews), flat_slack(slack_file)))
        used_loads.update(loads.values())

    lines = ["Port arcs of the timing models beside the flat port slack, func mode", ""]
    for name, liberty, _, _ in corners:
        lines.append(f"  {name} model      {liberty}")
    lines.append("  slew          " + ", ".join(f"{slew:g}" for slew in sorted(slews))
                 + " ps at clock and data pins, the smallest index of each table")
    lines.append("  output load   " + ", ".join(f"{load:g}" for load in sorted(used_loads))
                 + f" fF, each output's set_load in {options.sdc}")
    lines.append("  flat slack    final layout with its extracted parasitics and the func constraints")
    lines.append("")
    lines.append("Input arcs are the largest setup and hold constraints to the clock pin. Output arcs are the")
    lines.append("latest (setup row) and earliest (hold row) delays from the clock pin. Arcs and slacks in ps.")
    lines.append("")

    header = f"{'group':<18} {'check':<5} {'clock':<10}"
    for name, *_ in corners:
        header += f" {name + ' arc':>8} {'port':<17} {name + ' slack':>9} {'port':<17}"
    header = header.rstrip()
    lines += [header, "-" * len(header)]
    for key, title, _, _ in GROUPS:
        for check in CHECKS:
            clock = corners[0][2][key][check][2]
            row = f"{title if check == 'setup' else '':<18} {check:<5} {clock:<10}"
            for _, _, arcs, slack in corners:
                value, port, _ = arcs[key][check]
                flat, flat_port = slack[key, check]
                row += f" {value:8.1f} {port:<17} {flat:+9.1f} {flat_port:<17}"
            lines.append(row.rstrip())
    lines.append("")

    with open(options.out, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
