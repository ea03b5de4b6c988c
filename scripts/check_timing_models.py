#!/usr/bin/env python3
"""Compare the block's Liberty timing models with the flat timing of the routed layout, port by port."""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+|\\\n|\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){};:,])
  | (?P<word>[^\s(){};:,"]+)
""", re.VERBOSE | re.DOTALL)


def tokens(text, name):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{name}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            yield ("word", value[1:-1].replace("\\\n", ""), line)
        elif kind in ("punct", "word"):
            yield (kind if kind == "word" else value, value, line)
        line += value.count("\n")
        position = match.end()
    yield ("end", "", line)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Parser:
    def __init__(self, text, name):
        self.name = name
        self.stream = tokens(text, name)
        self.ahead = next(self.stream)

    def take(self, kind=None):
        token = self.ahead
        if kind is not None and token[0] != kind:
            raise LibertyError(f"{self.name}:{token[2]}: expected '{kind}', found '{token[1]}'")
        self.ahead = next(self.stream)
        return token

    def arguments(self):
        self.take("(")
        values = []
        while self.ahead[0] != ")":
            values.append(self.take("word")[1])
            if self.ahead[0] == ",":
                self.take(",")
            elif self.ahead[0] != ")":
                raise LibertyError(f"{self.name}:{self.ahead[2]}: unexpected '{self.ahead[1]}' in a list")
        self.take(")")
        return values

    def statements(self, group, closing):
        while self.ahead[0] != closing:
            _, name, line = self.take("word")
            if self.ahead[0] == ":":
                self.take(":")
                words = [self.take("word")[1]]
                while self.ahead[0] == "word":
                    words.append(self.take("word")[1])
                self.take(";")
                group.attributes[name] = " ".join(words)
            elif self.ahead[0] == "(":
                values = self.arguments()
                if self.ahead[0] == "{":
                    self.take("{")
                    child = Group(name, values, line)
                    self.statements(child, "}")
                    self.take("}")
                    if self.ahead[0] == ";":
                        self.take(";")
                    group.groups.append(child)
                else:
                    if self.ahead[0] == ";":
                        self.take(";")
                    elif self.ahead[0] not in ("word", "}"):
                        raise LibertyError(f"{self.name}:{self.ahead[2]}: unexpected '{self.ahead[1]}' after {name}")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"{self.name}:{self.ahead[2]}: unexpected '{self.ahead[1]}' after {name}")

    def library(self):
        top = Group("file", [], 1)
        self.statements(top, "end")
        libraries = top.children("library")
        if len(libraries) != 1 or top.attributes or top.complex or len(top.groups) != 1:
            raise LibertyError(f"{self.name}: expected exactly one library group")
        return libraries[0]


def numbers(values, where):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError as error:
        raise LibertyError(f"{where}: {error}") from None


class Table:
    """A lookup table with its axes by variable name, interpolated and extrapolated linearly."""

    def __init__(self, group, templates, where):
        name = group.args[0] if group.args else "scalar"
        values = group.complex.get("values")
        if not values or len(values) != 1:
            raise LibertyError(f"{where}: table without one values list")
        rows = [numbers([row], where) for row in values[0]]
        if name == "scalar":
            self.variables, self.axes = [], []
        else:
            if name not in templates:
                raise LibertyError(f"{where}: unknown template {name}")
            self.variables, self.axes = [list(part) for part in templates[name]]
            for number in (1, 2):
                if f"index_{number}" in group.complex:
                    self.axes[number - 1] = numbers(group.complex[f"index_{number}"][0], where)
        shape = [len(axis) for axis in self.axes]
        if len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise LibertyError(f"{where}: table is not {shape[0]} by {shape[1]}")
        if len(shape) == 1:
            rows = [value for row in rows for value in row]
            if len(rows) != shape[0]:
                raise LibertyError(f"{where}: table has not {shape[0]} values")
        if not shape:
            rows = [value for row in rows for value in row]
            if len(rows) != 1:
                raise LibertyError(f"{where}: scalar table has {len(rows)} values")
        self.values = rows

    @staticmethod
    def weights(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
        return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])

    def at(self, point):
        if not self.axes:
            return self.values[0]
        given = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            low, high, fraction = self.weights(self.axes[0], given[0])
            return self.values[low] + fraction * (self.values[high] - self.values[low])
        row_low, row_high, row_fraction = self.weights(self.axes[0], given[0])
        column_low, column_high, column_fraction = self.weights(self.axes[1], given[1])

        def along(row):
            return self.values[row][column_low] + column_fraction * (self.values[row][column_high] - self.values[row][column_low])

        return along(row_low) + row_fraction * (along(row_high) - along(row_low))


def read_model(path, cell_name):
    text = Path(path).read_text()
    library = Parser(text, str(path)).library()
    if library.attributes.get("time_unit") != "1ns":
        raise LibertyError(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ns")
    units = library.complex.get("capacitive_load_unit")
    if units != [["1", "pF"]]:
        raise LibertyError(f"{path}: capacitance unit {units}, expected 1 pF")

    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        axes = [numbers(template.complex[f"index_{n}"][0], f"{path}:{template.line}")
                for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, axes)

    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: no single cell {cell_name}")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            pins[pin.args[0]] = read_pin(pin, templates, path)
    return pins


def read_pin(pin, templates, path):
    direction = pin.attributes.get("direction")
    if direction not in ("input", "output"):
        raise LibertyError(f"{path}:{pin.line}: pin {pin.args[0]} has direction {direction}")
    capacitance = {transition: float(pin.attributes.get(f"{transition}_capacitance", pin.attributes.get("capacitance", "0")))
                   for transition in ("rise", "fall")}
    arcs = {}
    for timing in pin.children("timing"):
        where = f"{path}:{timing.line}"
        kind = timing.attributes.get("timing_type", "combinational")
        related = timing.attributes.get("related_pin")
        match = re.fullmatch(r"(setup|hold)_(rising|falling)|(rising|falling)_edge", kind)
        if not match:
            if kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            raise LibertyError(f"{where}: timing type {kind} is not compared")
        if match.group(1):
            names = {"rise_constraint": "rise", "fall_constraint": "fall"}
            role, edge = match.group(1), match.group(2)
        else:
            names = {"cell_rise": "rise", "cell_fall": "fall"}
            # The early arcs are the groups that carry an sdf_cond.
            role = "clock_to_output_min" if "sdf_cond" in timing.attributes else "clock_to_output_max"
            edge = match.group(3)
        edge = "rise" if edge == "rising" else "fall"
        for table in timing.groups:
            if table.kind in names:
                key = (role, related, edge, names[table.kind])
                if key in arcs:
                    raise LibertyError(f"{where}: second {kind} arc of {pin.args[0]} from {related}")
                arcs[key] = Table(table, templates, f"{where} {table.kind}")
    return {"direction": direction, "capacitance": capacitance, "arcs": arcs}


# Flat figures

FIELDS = ["port", "direction", "kind", "clock", "edge", "transition", "value_ns", "exception", "endpoint",
          "data_ns", "margin_ns", "latency_ns", "required_ns", "slack_ns", "role"]
KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


def read_flat(path, clock_slew):
    ports = {}
    figures = {}
    header = None
    with open(path, newline="") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                # The flat timing must have had the clock slew at which the models are read.
                match = re.search(r" clock slew (\S+)$", line.rstrip("\n"))
                timed = float(match.group(1)) if match else 0.0
                if abs(timed - clock_slew) > 1e-9:
                    raise ValueError(f"{path}:{number}: timed at a clock slew of {timed} ns, read at {clock_slew}")
                continue
            row = next(csv.reader([line]))
            if header is None:
                if row != FIELDS:
                    raise ValueError(f"{path}:{number}: unexpected header {row}")
                header = row
                continue
            if len(row) != len(FIELDS):
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(FIELDS)}")
            entry = dict(zip(FIELDS, row))
            if entry["direction"] not in ("input", "output", "clock"):
                raise ValueError(f"{path}:{number}: direction '{entry['direction']}'")
            if not entry["kind"]:
                ports[entry["port"]] = entry["direction"]
                continue
            if entry["kind"] not in KINDS or entry["edge"] not in ("rise", "fall") \
                    or entry["transition"] not in ("rise", "fall") or entry["exception"] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: cannot read {row}")
            try:
                entry["value"] = float(entry["value_ns"])
                for name in ("data_ns", "margin_ns", "required_ns", "slack_ns"):
                    entry[name] = float(entry[name]) if entry[name] else None
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            key = (entry["kind"], entry["clock"], entry["edge"], entry["transition"])
            worse = min if entry["kind"] == "clock_to_output_min" else max
            known = figures.setdefault(entry["port"], {}).get(key)
            if known is None or worse(known["value"], entry["value"]) != known["value"]:
                if known is not None and known["exception"] == "1":
                    entry["bound_delay"], entry["bound_slack"] = known["bound_delay"], known["bound_slack"]
                figures[entry["port"]][key] = entry
                known = entry
            # The exception's own check: the longest delay and the least slack of all its ends
            if entry["exception"] == "1":
                delay = entry["data_ns"] + entry["margin_ns"]
                known["exception"] = "1"
                known["bound"] = entry["required_ns"] + entry["margin_ns"]
                known["bound_delay"] = max(known.get("bound_delay", delay), delay)
                known["bound_slack"] = min(known.get("bound_slack", entry["slack_ns"]), entry["slack_ns"])
    if header is None:
        raise ValueError(f"{path}: empty")
    return ports, figures


# Comparison

def compare(model_path, flat_path, options):
    model = read_model(model_path, options.cell)
    ports, flat = read_flat(flat_path, options.clock_slew)
    problems = []
    rows = []
    excluded = []

    for port in sorted(set(model) ^ set(ports)):
        side = "the model" if port in model else "the flat timing"
        problems.append(f"{port}: only in {side}")

    for port in sorted(set(model) & set(ports)):
        pin = model[port]
        direction = ports[port]
        if (direction == "output") != (pin["direction"] == "output"):
            problems.append(f"{port}: {pin['direction']} in the model, {direction} in the flat timing")
            continue
        measured = flat.get(port, {})
        keys = set(pin["arcs"]) | set(measured)
        for key in sorted(keys, key=str):
            kind, clock, edge, transition = key
            figure = measured.get(key)
            table = pin["arcs"].get(key)
            if table is None or figure is None:
                if port in options.exclude:
                    excluded.append((port, kind, clock, transition, None, figure, "excluded"))
                    continue
                side = "model" if figure is None else "flat timing"
                problems.append(f"{port} {kind} {transition} against {clock} {edge}: only in the {side}")
                continue
            # A clock-to-output table's input_net_transition is the clock's slew, as is a check's related pin.
            point = {"input_net_transition": options.clock_slew, "related_pin_transition": options.clock_slew,
                     "constrained_pin_transition": options.slew,
                     "total_output_net_capacitance": options.load + pin["capacitance"][transition]}
            try:
                value = table.at(point)
            except KeyError as error:
                problems.append(f"{port} {kind}: table variable {error} is not known")
                continue
            # The top derates the model's delay arcs as it does any cell, and its checks not at all.
            if kind == "clock_to_output_max":
                value *= options.derate[1]
            elif kind == "clock_to_output_min":
                value *= options.derate[0]
            difference = value - figure["value"]
            if port in options.exclude:
                excluded.append((port, kind, clock, transition, value, figure, "excluded"))
                continue
            if figure["exception"] == "1":
                excluded.append((port, kind, clock, transition, value, figure, "compared"))
            rows.append((abs(difference), difference, port, kind, clock, transition, value, figure["value"]))

    for port in options.exclude:
        if port not in ports:
            problems.append(f"{port}: excluded, but not a port of the flat timing")
    return rows, excluded, problems


def within(row, options):
    magnitude, _, _, _, _, _, _, flat = row
    return magnitude <= max(options.tolerance, options.relative * abs(flat))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="MODEL.lib FLAT.csv",
                        help="a Liberty model and the flat figures of the same mode and corner, in pairs")
    parser.add_argument("--cell", default="tsf_slice")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns, absolute")
    parser.add_argument("--relative", type=float, default=0.0, help="fraction of the flat figure, if larger")
    parser.add_argument("--slew", type=float, default=0.0, help="ns at the data ports, as in the flat timing")
    parser.add_argument("--clock-slew", type=float, default=None,
                        help="ns at the clock ports, as in the flat timing (default: --slew)")
    parser.add_argument("--load", type=float, required=True, help="pF at each output, from the constraints")
    parser.add_argument("--derate", type=float, nargs=2, required=True, metavar=("EARLY", "LATE"),
                        help="cell delay derates of the constraints")
    parser.add_argument("--exclude", action="append", default=[], metavar="PORT",
                        help="port whose bounds the model leaves out, reported apart")
    parser.add_argument("--show", type=int, default=10, help="worst differences listed")
    options = parser.parse_args()
    if len(options.pairs) % 2:
        parser.error("give each model with its flat figures")
    if options.clock_slew is None:
        options.clock_slew = options.slew

    failed = False
    summary = []
    worst = []
    exclusions = []
    for model_path, flat_path in zip(options.pairs[0::2], options.pairs[1::2]):
        name = Path(flat_path).stem
        for path in (model_path, flat_path):
            if not Path(path).is_file():
                print(f"FAIL {name}: missing {path}")
                failed = True
        if failed and not (Path(model_path).is_file() and Path(flat_path).is_file()):
            continue
        try:
            rows, excluded, problems = compare(model_path, flat_path, options)
        except (LibertyError, ValueError, OSError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        failed |= bool(problems)
        if not rows:
            print(f"FAIL {name}: nothing compared")
            failed = True
            continue
        outside = [row for row in rows if not within(row, options)]
        failed |= bool(outside)
        line = [name, len(rows), len(outside)]
        for kind in KINDS:
            of_kind = [row for row in rows if row[3] == kind]
            line.append(max(of_kind)[1] if of_kind else None)
        summary.append(line)
        worst += [(name,) + row for row in rows]
        exclusions += [(name,) + item for item in excluded]

    def cell(value):
        return "-" if value is None else f"{value * 1000:+.1f}"

    if summary:
        print(f"\nWorst difference, model minus flat, in ps (tolerance {options.tolerance * 1000:g} ps"
              + (f" or {options.relative * 100:g} %" if options.relative else "") + ")\n")
        print(f"{'mode and corner':40} {'arcs':>6} {'out':>4} {'setup':>8} {'hold':>8} {'c2q max':>8} {'c2q min':>8}")
        for name, count, bad, *values in summary:
            print(f"{name:40} {count:6d} {bad:4d} " + " ".join(f"{cell(value):>8}" for value in values))

    if worst:
        print(f"\n{options.show} largest differences\n")
        print(f"{'mode and corner':40} {'port':18} {'kind':20} {'clock':9} {'tr':4} {'model':>8} {'flat':>8} {'diff ps':>8}")
        for name, magnitude, difference, port, kind, clock, transition, value, flat in sorted(worst, key=lambda row: -row[1])[:options.show]:
            print(f"{name:40} {port:18} {kind:20} {clock:9} {transition:4} {value:8.4f} {flat:8.4f} {difference * 1000:+8.1f}")

    if exclusions:
        print("\nPath exceptions, which the model leaves out: it keeps the plain check against the clock."
              "\nExcluded ports are not compared; the others are compared on the plain check above.\n")
        print(f"{'mode and corner':40} {'port':12} {'kind':6} {'clock':9} {'tr':4} {'model':>8} {'plain':>8} "
              f"{'delay':>8} {'bound':>8} {'slack':>8}  status")
        for name, port, kind, clock, transition, value, figure, status in exclusions:
            model_text = "none" if value is None else f"{value:.4f}"
            if figure is None:
                print(f"{name:40} {port:12} {kind[:6]:6} {clock:9} {transition:4} {model_text:>8} {'no flat figure':>8}  {status}")
                continue
            plain = figure["value"]
            if figure["exception"] == "1":
                bound = f"{figure['bound']:8.4f}"
                delay = f"{figure['bound_delay']:8.4f}"
                slack = f"{figure['bound_slack']:8.4f}"
            else:
                bound = delay = slack = f"{'-':>8}"
            print(f"{name:40} {port:12} {kind[:6]:6} {clock:9} {transition:4} {model_text:>8} {plain:8.4f} "
                  f"{delay} {bound} {slack}  {status}")

    print("\nFAIL" if failed else "\nPASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
