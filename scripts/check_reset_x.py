#!/usr/bin/env python3
"""Four-state runs of the RTL and a netlist from unknown registers: no control output unknown after reset."""

import argparse
import os
import sys

from check_run import ROOT, CheckError, existing, kit_models, number, report, report_error, results, rtl_files, \
    simulate

NAME = "reset-x"
TIME_LIMIT_S = 600


def run(work, design, defines):
    bench = existing([ROOT / "tests" / "netlist" / "tsf_reset_x_tb.sv"])
    output = simulate(work, "tsf_reset_x_tb", kit_models() + design + bench, [], TIME_LIMIT_S, defines)
    if "RESET X PASS" not in output and "RESET X FAIL" not in output:
        raise CheckError("the testbench did not finish")
    found = results(output)
    return {
        "passed": "RESET X PASS" in output,
        "errors": number(found, "errors"),
        "unknown": number(found, "unknown_samples"),
        "core": number(found, "core_samples"),
        "apb": number(found, "apb_samples"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist run beside the RTL")
    parser.add_argument("--replace", nargs="*", default=[], help="files that replace RTL files of their name")
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    runs = {}
    try:
        runs["RTL"] = run(os.path.join(work, "rtl"), rtl_files(existing(arguments.replace)), ())
        if arguments.netlist:
            name = os.path.relpath(os.path.abspath(arguments.netlist), ROOT)
            runs[name] = run(os.path.join(work, "netlist"), existing([arguments.netlist]), ("NETLIST",))
    except CheckError as error:
        return report_error(NAME, error)

    passed = all(result["passed"] and result["errors"] == 0 and result["unknown"] == 0 and result["core"] > 0 and
                 result["apb"] > 0 for result in runs.values())
    parts = [f"{name} {result['unknown']} unknown of {result['core']} core and {result['apb']} APB samples"
             for name, result in runs.items()]
    replaced = "".join(f" with {os.path.relpath(os.path.abspath(path), ROOT)}" for path in arguments.replace)
    return report(NAME, passed, f"control outputs after reset: {'; '.join(parts)}{replaced}")


if __name__ == "__main__":
    sys.exit(main())
