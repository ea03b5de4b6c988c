#!/usr/bin/env python3
"""Write a Liberty view whose clock-to-output tables hold figures timed on the routed layout.

The view as the layout tool writes it indexes each output's delay and slew by a few loads taken
from its driving cell's library, and a load between those points is interpolated with an error of
several picoseconds. This script replaces the delay and slew tables of every output arc with the
figures of flow/output_tables.tcl, timed at a grid of clock slews and output loads, and leaves every
other line of the view as it was. It fails on anything it does not expect: an arc without figures,
figures without an arc, a grid with a hole, or a group it cannot read.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

DELAY_TEMPLATE = "tsf_output_delay"
SLEW_TEMPLATE = "tsf_output_slew"
HEADER = ["port", "clock", "edge", "kind", "transition", "slew_ns", "load_pf", "value_ns", "port_slew_ns"]
OPEN = re.compile(r"^(\s*)(\w+)\s*\(([^)]*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
TABLES = {"cell_rise": ("delay", "rise"), "cell_fall": ("delay", "fall"),
          "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}


class ViewError(Exception):
    pass


def read_figures(path):
    """Figures by arc (port, clock, edge, kind, transition), each a dict by (slew, load)."""
    figures = {}
    slews, loads = set(), set()
    header = None
    with open(path, newline="") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            row = next(csv.reader([line]))
            if header is None:
                if row != HEADER:
                    raise ViewError(f"{path}:{number}: unexpected header {row}")
                header = row
                continue
            if len(row) != len(HEADER):
                raise ViewError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            entry = dict(zip(HEADER, row))
            if entry["kind"] not in ("clock_to_output_max", "clock_to_output_min") \
                    or entry["edge"] not in ("rise", "fall") or entry["transition"] not in ("rise", "fall"):
                raise ViewError(f"{path}:{number}: cannot read {row}")
            try:
                slew, load = float(entry["slew_ns"]), float(entry["load_pf"])
                value, port_slew = float(entry["value_ns"]), float(entry["port_slew_ns"])
            except ValueError as error:
                raise ViewError(f"{path}:{number}: {error}") from None
            key = (entry["port"], entry["clock"], entry["edge"], entry["kind"], entry["transition"])
            point = (slew, load)
            if point in figures.setdefault(key, {}):
                raise ViewError(f"{path}:{number}: second figure of {key} at slew {slew}, load {load}")
            figures[key][point] = (value, port_slew)
            slews.add(slew)
            loads.add(load)
    if header is None or not figures:
        raise ViewError(f"{path}: no figures")
    slews, loads = sorted(slews), sorted(loads)
    for key, points in figures.items():
        missing = [(slew, load) for slew in slews for load in loads if (slew, load) not in points]
        if missing:
            raise ViewError(f"{path}: {key} has no figure at {len(missing)} points, first {missing[0]}")
    if slews[0] != 0.0:
        raise ViewError(f"{path}: the slews start at {slews[0]}, not at 0")
    return figures, slews, loads


def group_end(lines, start):
    """Index of the line that closes the group opened at lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        if OPEN.match(lines[index]):
            depth += 1
        elif CLOSE.match(lines[index]):
            depth -= 1
            if depth == 0:
                return index
        elif "{" in lines[index] or "}" in lines[index]:
            raise ViewError(f"line {index + 1}: cannot read '{lines[index].strip()}'")
    raise ViewError(f"line {start + 1}: group never closes")


def numbers_text(values):
    return ",".join(f"{value:.7g}" for value in values)


def table_lines(indent, name, template, slews, totals, rows):
    inner = indent + "  "
    lines = [f"{indent}{name}({template}) {{"]
    if slews is None:
        lines.append(f'{inner}index_1("{numbers_text(totals)}");')
        lines.append(f'{inner}values("{",".join(f"{value:.5f}" for value in rows[0])}");')
    else:
        lines.append(f'{inner}index_1("{numbers_text(slews)}");')
        lines.append(f'{inner}index_2("{numbers_text(totals)}");')
        body = [f'"{",".join(f"{value:.5f}" for value in row)}"' for row in rows]
        separator = ", \\\n" + inner + " " * len("values(")
        lines.append(f"{inner}values({separator.join(body)});")
    lines.append(f"{indent}}}")
    return lines


def rewrite_timing(lines, where, port, capacitance, figures, slews, loads, used):
    """The lines of one timing group of an output, its tables replaced."""
    attributes = {}
    for line in lines[1:-1]:
        match = ATTRIBUTE.match(line)
        if match:
            attributes[match.group(1)] = match.group(2).strip('"')
    kind = attributes.get("timing_type")
    if kind not in ("rising_edge", "falling_edge"):
        raise ViewError(f"{where}: {port} has an arc of type {kind}")
    related = attributes.get("related_pin")
    if not related or " " in related:
        raise ViewError(f"{where}: {port} has an arc related to '{related}'")
    edge = "rise" if kind == "rising_edge" else "fall"
    # The writer marks the early arcs with an sdf_cond.
    role = "clock_to_output_min" if "sdf_cond" in attributes else "clock_to_output_max"

    result = [lines[0]]
    index = 1
    found = set()
    while index < len(lines) - 1:
        match = OPEN.match(lines[index])
        if not match:
            result.append(lines[index])
            index += 1
            continue
        end = group_end(lines, index)
        indent, name = match.group(1), match.group(2)
        if name not in TABLES:
            raise ViewError(f"{where}: {port} has a group {name} in an arc")
        table, transition = TABLES[name]
        key = (port, related, edge, role, transition)
        if key not in figures:
            raise ViewError(f"{where}: no figures for {port} {role} {transition} from the {edge} edge of {related}")
        if (name, key) in found:
            raise ViewError(f"{where}: second {name} for {key}")
        found.add((name, key))
        used.add(key)
        totals = [load + capacitance[transition] for load in loads]
        points = figures[key]
        if table == "delay":
            rows = [[points[(slew, load)][0] for load in loads] for slew in slews]
            result += table_lines(indent, name, DELAY_TEMPLATE, slews, totals, rows)
        else:
            # The output's slew hangs on its load, and on the clock's slew not at all
            rows = [[points[(slews[0], load)][1] for load in loads]]
            result += table_lines(indent, name, SLEW_TEMPLATE, None, totals, rows)
        index = end + 1
    result.append(lines[-1])
    return result


def rewrite_pin(lines, start, figures, slews, loads, used):
    """The lines of one pin group, with the tables of its output arcs replaced."""
    attributes = {}
    depth = 0
    for line in lines:
        if OPEN.match(line):
            depth += 1
        elif CLOSE.match(line):
            depth -= 1
        elif depth == 1:
            match = ATTRIBUTE.match(line)
            if match:
                attributes[match.group(1)] = match.group(2).strip('"')
    port = OPEN.match(lines[0]).group(3).strip().strip('"')
    if attributes.get("direction") != "output":
        return lines, 0
    try:
        default = float(attributes.get("capacitance", "0"))
        capacitance = {transition: float(attributes.get(f"{transition}_capacitance", default))
                       for transition in ("rise", "fall")}
    except ValueError as error:
        raise ViewError(f"line {start + 1}: {port}: {error}") from None

    largest = max(loads) + max(capacitance.values())
    result = []
    index = 0
    arcs = 0
    while index < len(lines):
        line = lines[index]
        match = OPEN.match(line)
        if index > 0 and match and match.group(2) == "timing":
            end = group_end(lines, index)
            result += rewrite_timing(lines[index:end + 1], f"line {start + index + 1}", port, capacitance,
                                     figures, slews, loads, used)
            arcs += 1
            index = end + 1
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and attribute.group(1) == "max_capacitance":
            # The view holds no figure past its largest load, so it allows no more.
            line = f"{line[:len(line) - len(line.lstrip())]}max_capacitance : {largest:.5f};"
        result.append(line)
        index += 1
    return result, arcs


def rewrite(text, figures, slews, loads):
    lines = text.split("\n")
    result = []
    used = set()
    templates_end = None
    pins = arcs = 0
    index = 0
    while index < len(lines):
        match = OPEN.match(lines[index])
        if match and match.group(2) == "lu_table_template":
            end = group_end(lines, index)
            if match.group(3).strip() in (DELAY_TEMPLATE, SLEW_TEMPLATE):
                raise ViewError(f"line {index + 1}: the view already has a template {match.group(3)}")
            result += lines[index:end + 1]
            templates_end = len(result)
            index = end + 1
            continue
        if match and match.group(2) == "pin":
            end = group_end(lines, index)
            pin_lines, pin_arcs = rewrite_pin(lines[index:end + 1], index, figures, slews, loads, used)
            result += pin_lines
            pins += bool(pin_arcs)
            arcs += pin_arcs
            index = end + 1
            continue
        result.append(lines[index])
        index += 1
    if templates_end is None:
        raise ViewError("the view has no lu_table_template")
    unused = sorted(set(figures) - used)
    if unused:
        raise ViewError(f"{len(unused)} arcs with figures are not in the view, first {unused[0]}")
    templates = [
        f"  lu_table_template({DELAY_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{numbers_text(slews)}");',
        f'    index_2("{numbers_text(loads)}");',
        "  }",
        f"  lu_table_template({SLEW_TEMPLATE}) {{",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1("{numbers_text(loads)}");',
        "  }",
    ]
    result[templates_end:templates_end] = templates
    return "\n".join(result), pins, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("view", help="Liberty view as the layout tool wrote it")
    parser.add_argument("figures", help="output figures of flow/output_tables.tcl")
    parser.add_argument("-o", "--output", required=True, help="Liberty view to write")
    options = parser.parse_args()
    try:
        figures, slews, loads = read_figures(options.figures)
        text, pins, arcs = rewrite(Path(options.view).read_text(), figures, slews, loads)
    except (ViewError, OSError) as error:
        print(f"FAIL {options.view}: {error}")
        return 1
    note = (f"/* Output tables: clock-to-output delays and output slews timed on the routed layout by\n"
            f"   flow/output_tables.tcl and written by scripts/output_tables.py, at clock slews of\n"
            f"   {numbers_text(slews)} ns and output loads of {numbers_text(loads)} pF (each table's\n"
            f"   index adds the pin's own capacitance). Generated file: do not edit. */\n")
    first = text.index("\n") + 1
    Path(options.output).write_text(text[:first] + note + text[first:])
    print(f"{options.output}: {arcs} output arcs of {pins} outputs, {len(slews)} slews by {len(loads)} loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
