#!/usr/bin/env python3
"""Breakdown of the sign-off's power figure by class, by unit and by register group.

Reads what a sign-off `power` run leaves in its folder: power/instances.tsv (each instance's internal,
switching and leakage power, as the sign-off computed them) and activity/activity.tcl (each pin's
transition density and duty from the workload's simulation of the final netlist), together with the
final netlist and the memories' Liberty views. Nothing is simulated or computed again, so the classes
add up to the sign-off's power_mw.

Classes: clock network (every cell on a path from a clock port to a register or memory clock pin,
buffers, inverters, clock gates and the clock mux's cells, with the switching of the nets they drive),
register internal, register output switching, combinational, each memory port (the clock pin's
energy for the access that the port's enables select, at their duty), the rest of each memory (its
other pins), and leakage.

A register's load fraction is the share of workload cycles in which its output changes, that is its
output's transitions over the window's core clock cycles; a unit's is the mean over its registers.

Exit status 1 when an input is missing or a line can't be read, or the classes don't add up.
"""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "Z"}
CLOCK_PORTS = ("clk_bx3", "clk_bx2", "scan_clk", "pclk")
REGISTER = re.compile(r"^sg13g2_(sdf|df|dlh|dll)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_N"}
PORT_ACCESS = ("A", "B")
PORT_PINS = {port: (f"{port}_MEN", f"{port}_WEN", f"{port}_REN") for port in PORT_ACCESS}


class InputError(Exception):
    pass


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {line.strip()!r}")
            name, cell = fields[0], fields[1]
            rows[name] = (cell, *map(float, fields[2:]))
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line.rstrip("\n"))
        if not match:
            raise InputError(f"{path}:{number}: {line.strip()!r}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        cells[name] = cell
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.replace("\\", "").strip()
            if not net or net.startswith("{") or "'" in net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells, drivers, sinks


def clock_network(cells, drivers, sinks):
    """Cells on the paths from the clock ports to clock pins of registers and memories."""
    network = set()
    endpoints = collections.defaultdict(set)  # clock cell: instances whose clock pins it reaches
    outputs = collections.defaultdict(list)
    for net, (name, _pin) in drivers.items():
        outputs[name].append(net)
    frontier = list(CLOCK_PORTS)
    seen = set()
    order = []
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            cell = cells[name]
            if REGISTER.match(cell) or cell.startswith("RM_"):
                continue
            if pin in ("D", "SCD", "SCE", "RESET_B", "GATE") and not cell.startswith("sg13g2_lgcp"):
                continue
            if cell.startswith("sg13g2_lgcp") and pin != "CLK":
                continue
            if name not in network:
                network.add(name)
                order.append(name)
            frontier.extend(outputs[name])
    # Reached endpoints, from the leaves up
    def reach(name, stack=()):
        if name in endpoints:
            return endpoints[name]
        found = set()
        for net in outputs[name]:
            for sink, pin in sinks.get(net, []):
                cell = cells[sink]
                if sink in network and sink not in stack:
                    found |= reach(sink, stack + (name,))
                elif (REGISTER.match(cell) and pin == "CLK") or (cell.startswith("RM_") and pin.endswith("_CLK")):
                    found.add(sink)
        endpoints[name] = found
        return found
    sys.setrecursionlimit(100000)
    for name in order:
        reach(name)
    return network, endpoints


def unit_of(name):
    first = name.split("/")[0]
    if first.startswith("spare_"):
        return "spare cells"
    if first.startswith("u_"):
        return first
    return "logic cells (their names carry no unit)"


def clock_energy(liberty, pin):
    """Rise energies (pJ) of a clock pin's internal power groups, by their condition."""
    text = Path(liberty).read_text()
    start = re.search(r"pin\(\s*%s\s*\)\s*\{" % pin, text)
    if not start:
        raise InputError(f"{liberty}: no pin {pin}")
    depth, end = 1, start.end()
    while depth:
        if end >= len(text):
            raise InputError(f"{liberty}: pin {pin} has no end")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    body = text[start.end():end]
    energies = {}
    for match in re.finditer(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\);', body):
        energies.setdefault(match.group(1), float(match.group(2)))
    return energies


def workload_timing(config):
    """The core clock's period in the power check's mode, and the window, from the configuration."""
    settings = tomllib.loads(Path(config).read_text())
    limits = {}
    for name in settings.get("include", []):
        limits.update(tomllib.loads(Path(name).read_text()))
    power = {**limits.get("power", {}), **settings.get("power", {})}
    mode = power.get("mode", settings["mode"][0]["name"])
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock["name"] == "core_clk" and mode in clock["modes"]]
    if len(periods) != 1 or "from_ns" not in power or "to_ns" not in power:
        raise InputError(f"{config}: no single core_clk period in {mode}, or no power window")
    return periods[0], (power["from_ns"], power["to_ns"])


def probability(condition, duty):
    """Probability of a Liberty condition of &, |, ! and pins, taking pins as independent with their
    duty, as the timer does with a when condition."""
    pins = sorted(set(re.findall(r"[A-Z]_[A-Z_]+", condition)))
    unknown = [pin for pin in pins if pin not in duty]
    if unknown:
        raise InputError(f"condition {condition!r} names {unknown}")
    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    total = 0.0
    for values in range(1 << len(pins)):
        state = {pin: bool(values >> index & 1) for index, pin in enumerate(pins)}
        if eval(expression, {}, state):
            weight = 1.0
            for pin, value in state.items():
                weight *= duty[pin] if value else 1 - duty[pin]
            total += weight
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="folder of a sign-off run with the power check")
    parser.add_argument("netlist", help="final netlist of the layout that the run read")
    parser.add_argument("--config", default="signoff/tsf_slice.toml",
                        help="sign-off configuration: the power window, and the core clock's period in its limits")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    args = parser.parse_args()
    run = Path(args.run)
    try:
        period, window = workload_timing(args.config)
        rows = read_instances(run / "power/instances.tsv")
        activity = read_activity(run / "activity/activity.tcl")
        cells, drivers, sinks = read_netlist(args.netlist)
        libraries = sorted((run / "power").glob("macro*.lib"))
        if not libraries:
            raise InputError(f"{run}/power: no memory Liberty")
    except (OSError, InputError) as error:
        print(f"power-breakdown: {error}", file=sys.stderr)
        return 1
    strangers = [name for name, row in rows.items() if row[4] > 0 and name not in cells]
    if strangers:
        print(f"power-breakdown: {len(strangers)} instances of the run are not in {args.netlist}, such as "
              f"{strangers[0]}", file=sys.stderr)
        return 1
    frequency = 1e3 / period * 1e6
    cycles = (window[1] - window[0]) / period
    network, endpoints = clock_network(cells, drivers, sinks)

    memories = {}
    for library in libraries:
        name = re.search(r"cell\s*\(\s*\"?(\w+)", library.read_text()).group(1)
        memories[name] = {port: clock_energy(library, f"{port}_CLK") for port in PORT_ACCESS}

    classes = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(collections.Counter)
    missing = []
    total = 0.0
    for name, (cell, internal, switching, leakage, whole) in rows.items():
        total += whole
        unit = unit_of(name)
        classes["leakage"] += leakage
        dynamic = internal + switching
        if name in network:
            reached = {unit_of(sink) for sink in endpoints.get(name, ())}
            owner = reached.pop() if len(reached) == 1 else "clock trunk and mux (shared)"
            classes["clock network"] += dynamic
            units[owner]["clock"] += dynamic
            units[owner]["leakage"] += leakage
            continue
        units[unit]["leakage"] += leakage
        if REGISTER.match(cell):
            classes["register internal"] += internal
            classes["register output switching"] += switching
            units[unit]["registers"] += dynamic
            units[unit]["count"] += 1
            key = name.replace("/", ".")
            if key + ".Q" not in activity:
                missing.append(key + ".Q")
                continue
            loads = activity[key + ".Q"][0] / frequency
            units[unit]["loads"] += loads
            group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            groups[group]["count"] += 1
            groups[group]["power"] += dynamic
            groups[group]["loads"] += loads
            groups[group]["clock"] += activity.get(key + ".CLK", (0, 0))[0] / 2 / frequency
        elif cell.startswith("RM_"):
            spent = 0.0
            for port in PORT_ACCESS:
                duty = {pin: activity.get(f"{key_of(name)}.{pin}", (0, 0))[1] for pin in PORT_PINS[port]}
                try:
                    port_power = sum(energy * 1e-12 * frequency * probability(condition, duty)
                                     for condition, energy in memories[cell][port].items())
                except InputError as error:
                    print(f"power-breakdown: {cell} {port}_CLK: {error}", file=sys.stderr)
                    return 1
                classes[f"memory {name} port {port}"] += port_power
                spent += port_power
            classes[f"memory {name} other pins"] += dynamic - spent
            units[unit]["memory"] += dynamic
        else:
            classes["combinational"] += dynamic
            units[unit]["logic"] += dynamic
    if missing:
        print(f"power-breakdown: {len(missing)} register outputs have no activity, such as {missing[0]}",
              file=sys.stderr)
        return 1
    added = sum(classes.values())
    if abs(added - total) > 1e-6 * total:
        print(f"power-breakdown: classes add to {added} W against {total} W", file=sys.stderr)
        return 1
    reported = json.load(open(run / "report.json")).get("figures", {}).get("power_mw")
    if reported is None or abs(reported - total * 1e3) > 1e-6 * reported:
        print(f"power-breakdown: instances add to {total * 1e3} mW against the run's power_mw {reported}",
              file=sys.stderr)
        return 1

    mw = 1e3
    print(f"Total {total * mw:.2f} mW; {cycles:.0f} core cycles of {period} ns in the window")
    print()
    print("| class | mW | share |")
    print("|---|---:|---:|")
    for name, value in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"| {name} | {value * mw:.3f} | {value / total:.1%} |")
    print()
    print("| unit | registers | load fraction | registers mW | clock network mW | memory mW | leakage mW | total mW |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|")
    for name, value in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items()
                                                                     if k not in ("count", "loads"))):
        count = value["count"]
        fraction = f"{value['loads'] / count:.4f}" if count else "-"
        whole = value["registers"] + value["clock"] + value["logic"] + value["memory"] + value["leakage"]
        print(f"| {name} | {count:.0f} | {fraction} | {value['registers'] * mw:.3f} | {value['clock'] * mw:.3f} | "
              f"{value['memory'] * mw:.3f} | {value['leakage'] * mw:.3f} | {whole * mw:.3f} |")
    print()
    print(f"Register groups, the {args.groups} that draw most (clock: share of cycles with a clock edge)")
    print()
    print("| group | registers | load fraction | clock | mW |")
    print("|---|---:|---:|---:|---:|")
    for name, value in sorted(groups.items(), key=lambda item: -item[1]["power"])[:args.groups]:
        count = value["count"]
        print(f"| {name} | {count:.0f} | {value['loads'] / count:.4f} | {value['clock'] / count:.3f} | "
              f"{value['power'] * mw:.3f} |")
    return 0


def key_of(name):
    return name.replace("/", ".")


if __name__ == "__main__":
    sys.exit(main())
