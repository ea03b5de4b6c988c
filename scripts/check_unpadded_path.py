#!/usr/bin/env python3
"""Unpadded close-to-output path of the RTL in the sustained fast workload."""

import argparse
import os
import sys

from check_run import ROOT, CheckError, existing, kit_models, number, report, report_error, results, rtl_files, \
    simulate

NAME = "unpadded-path"
LIMIT = 63
TIME_LIMIT_S = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", default="workload", help="run of the top-level testbench")
    parser.add_argument("--replace", nargs="*", default=[], help="files that replace RTL files of their name")
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    try:
        # The wrapper comes first, so that its time scale holds for the testbench behind it.
        benches = existing([ROOT / "tests" / "netlist" / "tsf_unpadded_path_tb.sv", ROOT / "tb" / "tsf_slice_tb.sv"])
        existing([ROOT / "tests" / "cases" / f"{arguments.test}.vec"])
        design = rtl_files(existing(arguments.replace))
        output = simulate(arguments.work, "tsf_unpadded_path_tb", kit_models() + design + benches,
                          [f"+test={arguments.test}"], TIME_LIMIT_S)
        if "BENCH PASS" not in output:
            raise CheckError("the testbench did not pass, so the close edges are not known")
        found = results(output)
        events = number(found, "unpadded_events")
        shortest = number(found, "unpadded_shortest")
        longest = number(found, "unpadded_longest")
        event = number(found, "unpadded_longest_event", 0)
        close = number(found, "unpadded_longest_event", 1, float)
    except CheckError as error:
        return report_error(NAME, error)

    passed = events > 0 and longest <= LIMIT
    source = " ".join(["RTL"] + [f"with {os.path.relpath(os.path.abspath(path), ROOT)}" for path in arguments.replace])
    figure = (f"longest {longest} cycles (at most {LIMIT}) from close to the edge the last record could "
              f"leave, shortest {shortest}, over {events} events of tests/cases/{arguments.test}.vec; longest at "
              f"event {event:02X} closed at {close:.1f} ns ({source})")
    return report(NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
