#!/usr/bin/env python3
"""Twenty mode switches on a netlist, hits sent on clk_bx3 and clk_bx2: core_clk phases, and the events that close
after each window."""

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
        judged = number(found, "events_judged")
        clean = number(found, "events_judged", 1)
        in_window = number(found, "events_judged", 2)
        first_after = number(found, "first_after_window")
        flag7 = number(found, "flag7_checked")
        lost = number(found, "words_lost_in_stops")
        trailers = number(found, "words_lost_in_stops", 1)
    except CheckError as error:
        return report_error(NAME, error)

    passed = (errors == 0 and "MODE SWITCH PASS" in output and switches == SWITCHES and shortest >= SHORTEST_PHASE_PS
              and first_after == SWITCHES and judged > 0 and trailers > 0)
    if arguments.rtl:
        source = " ".join(["RTL"] + [f"with {os.path.relpath(path, ROOT)}" for path in arguments.design])
    else:
        source = os.path.relpath(os.path.abspath(arguments.design[0]), ROOT)
    figure = (f"shortest core_clk phase {shortest / 1000:.3f} ns (at least {SHORTEST_PHASE_PS / 1000:.3f}) over "
              f"{switches} switches, first event after the window at C + {LATENCY} in {first_after} of {switches}, "
              f"{judged} events judged ({clean} with no word in a window, {in_window} open in one, flag 7 seen on "
              f"{flag7}), {lost} words lost in the clock stops ({trailers} trailers), {errors} errors ({source})")
    return report(NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
