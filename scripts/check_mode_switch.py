#!/usr/bin/env python3
"""Twenty mode switches on a netlist: core_clk phases and the latency of the first event after each window."""

import argparse
import os
import sys

from check_run import ROOT, CheckError, kit_models, existing, number, report, report_error, results, rtl_files, \
    simulate

NAME = "mode-switch"
SWITCHES = 20
SHORTEST_PHASE_PS = 4158
LATENCY = 72
TIME_LIMIT_S = 1200


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="*", help="the netlist; with --rtl, files that replace RTL files of their name")
    parser.add_argument("--rtl", action="store_true", help="run the RTL of design.json")
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    try:
        if arguments.rtl:
            design = rtl_files(existing(arguments.design))
            defines = ()
        elif len(arguments.design) == 1:
            design = existing(arguments.design)
            defines = ("NETLIST",)
        else:
            raise CheckError("give one netlist, or --rtl")
        bench = existing([ROOT / "tests" / "netlist" / "tsf_mode_switch_tb.sv"])
        output = simulate(arguments.work, "tsf_mode_switch_tb", kit_models() + design + bench, [], TIME_LIMIT_S,
                          defines)
        if "MODE SWITCH PASS" not in output and "MODE SWITCH FAIL" not in output:
            raise CheckError("the testbench did not finish")
        found = results(output)
        errors = number(found, "errors")
        switches = number(found, "switches")
        shortest = min(number(found, "shortest_high_ps"), number(found, "shortest_low_ps"))
        events = number(found, "events")
        at_latency = number(found, "events_at_latency")
        latency_low = number(found, "first_after_window_latency", 0)
        latency_high = number(found, "first_after_window_latency", 1)
    except CheckError as error:
        return report_error(NAME, error)

    passed = (errors == 0 and "MODE SWITCH PASS" in output and switches == SWITCHES and shortest >= SHORTEST_PHASE_PS
              and latency_low == LATENCY and latency_high == LATENCY and at_latency == events and events > 0)
    latency = f"{latency_low}" if latency_low == latency_high else f"{latency_low} to {latency_high}"
    if arguments.rtl:
        source = " ".join(["RTL"] + [f"with {os.path.relpath(path, ROOT)}" for path in arguments.design])
    else:
        source = os.path.relpath(os.path.abspath(arguments.design[0]), ROOT)
    figure = (f"shortest core_clk phase {shortest / 1000:.3f} ns (at least {SHORTEST_PHASE_PS / 1000:.3f}) over "
              f"{switches} switches, first event after each window at {latency} cycles, {at_latency} of {events} "
              f"events at {LATENCY}, {errors} errors ({source})")
    return report(NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
