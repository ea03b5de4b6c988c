#!/usr/bin/env python3
"""Clock insertion delay and skew of the core tree in each functional mode, and clock gates without a load, from the
layout after the tree."""

import argparse
import math
import os
import re
import sys

from check_run import ROOT, CheckError, existing, report, report_error, run

NAME = "clock-tree"
INSERTION_LIMIT_NS = 2.7
SKEW_LIMIT_NS = 0.6
MODES = {"func_fast": "clk_bx3", "func_slow": "clk_bx2"}
MEMORY = re.compile(r"RM_IHPSG13_\w+")
MEMORY_CLOCK_PINS = 16
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
TIME_LIMIT_S = 1800


def measure(mode, source, layout, spef, work, threads):
    script = ROOT / "scripts" / "clock_tree.tcl"
    sdc = existing([ROOT / "constraints" / f"tsf_slice_{mode}.sdc"])[0]
    os.environ.update(CLOCK_TREE_DEF=str(layout), CLOCK_TREE_SDC=str(sdc), CLOCK_TREE_SOURCE=source,
                      CLOCK_TREE_SPEF=str(spef or ""), THREADS=str(threads))
    command = os.environ.get("OPENROAD", "openroad").split() + ["-exit", "-no_init", str(script)]
    output = run(command, os.path.join(work, f"{mode}.log"), TIME_LIMIT_S)
    done = re.search(r"^SINKS DONE (\d+)$", output, re.M)
    sinks = re.findall(r"^SINK (\S+) (\S+) (\S+)$", output, re.M)
    if not done or int(done.group(1)) != len(sinks) or not sinks:
        raise CheckError(f"{mode}: the sink list is incomplete, see {work}/{mode}.log")
    arrivals = {}
    memory_pins = 0
    for cell, pin, value in sinks:
        if CLOCK_GATE.fullmatch(cell):
            continue
        try:
            arrival = float(value)
        except ValueError:
            raise CheckError(f"{mode}: no clock arrival at {pin}")
        if not math.isfinite(arrival) or arrival > 1e3:
            raise CheckError(f"{mode}: no clock arrival at {pin}")
        arrivals[pin] = arrival
        memory_pins += bool(MEMORY.fullmatch(cell))
    if memory_pins != MEMORY_CLOCK_PINS:
        raise CheckError(f"{mode}: {memory_pins} memory clock pins among the sinks, not {MEMORY_CLOCK_PINS}")
    done = re.search(r"^GATES DONE (\d+)$", output, re.M)
    gates = re.findall(r"^GATE (\S+) (\d+)$", output, re.M)
    if not done or int(done.group(1)) != len(gates) or not gates:
        raise CheckError(f"{mode}: the clock gate list is incomplete, see {work}/{mode}.log")
    unloaded = sorted(name for name, loads in gates if int(loads) == 0)
    latest = max(arrivals, key=arrivals.get)
    earliest = min(arrivals, key=arrivals.get)
    return {"insertion": arrivals[latest], "skew": arrivals[latest] - arrivals[earliest],
            "latest": latest, "earliest": earliest, "sinks": len(arrivals), "gates": len(gates), "unloaded": unloaded}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="DEF after the clock tree")
    parser.add_argument("--spef", help="parasitics of the routed layout; without them, estimated from placement")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    figures = {}
    try:
        if not arguments.layout:
            raise CheckError("no layout with a clock tree given")
        layout = existing([arguments.layout])[0]
        spef = existing([arguments.spef])[0] if arguments.spef else None
        for mode, source in MODES.items():
            figures[mode] = measure(mode, source, layout, spef, os.path.abspath(arguments.work), arguments.threads)
    except CheckError as error:
        return report_error(NAME, error)

    passed = all(figure["insertion"] <= INSERTION_LIMIT_NS and figure["skew"] <= SKEW_LIMIT_NS
                 and not figure["unloaded"] for figure in figures.values())
    for mode, figure in figures.items():
        if not passed:
            print(f"{NAME}: {mode} latest sink {figure['latest']}, earliest {figure['earliest']}")
    unloaded = next(iter(figures.values()))["unloaded"]
    for name in unloaded[:10]:
        print(f"{NAME}: clock gate {name.replace(chr(92), '')} has no load")
    parts = [f"{mode} insertion {figure['insertion']:.3f} ns skew {figure['skew']:.3f} ns"
             for mode, figure in figures.items()]
    sinks = next(iter(figures.values()))["sinks"]
    source = os.path.relpath(os.path.abspath(arguments.layout), ROOT)
    parasitics = f"parasitics {os.path.relpath(os.path.abspath(arguments.spef), ROOT)}" if arguments.spef else \
        "parasitics estimated from placement"
    gates = next(iter(figures.values()))["gates"]
    figure = (f"{', '.join(parts)} (at most {INSERTION_LIMIT_NS} and {SKEW_LIMIT_NS}, slow corner, late derate), "
              f"{sinks} sinks with {MEMORY_CLOCK_PINS} memory clock pins; {len(unloaded)} of {gates} clock gates "
              f"without a load (none allowed) ({source}, {parasitics})")
    return report(NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
