#!/usr/bin/env python3
"""Every run of the top-level testbench on the RTL with the assertions bound into it: bank loads against pairs in
flight, and memory enables while scan_en is high."""

import argparse
import os
import re
import sys
from pathlib import Path

from check_run import ROOT, CheckError, design, existing, kit_models, patched_copies, report, report_error, rtl_files, \
    simulate

NAME = "assertions"
TIME_LIMIT_S = 300
ASSERTION = re.compile(r"tsf_assertions\.sv:\d+: (.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", nargs="*", default=[], help="files that replace RTL files of their name")
    parser.add_argument("--patch", help="a change to the RTL, applied to copies of the files that it names")
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    failed = []
    fired = 0
    try:
        if arguments.patch:
            arguments.replace += patched_copies(Path(arguments.patch).resolve(), work / "patched")
        bench = design()["bench"]
        # The bound modules come first, so that their time scale holds for the testbench behind them.
        files = kit_models() + rtl_files(existing(arguments.replace)) + existing(
            [ROOT / "tests" / "netlist" / "tsf_assertions.sv"] + [ROOT / name for name in bench["files"]])
        runs = bench["plusargs"]
        if not runs:
            raise CheckError("design.json lists no run of the bench")
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            # A failed assertion ends the simulator with an error, so its log is read back.
            simulator_log = work / f"{bench['top']}.log"
            simulator_log.unlink(missing_ok=True)
            try:
                output = simulate(work, bench["top"], files, plusargs.split(), TIME_LIMIT_S)
            except CheckError:
                if not simulator_log.is_file():
                    raise
                output = simulator_log.read_text(errors="replace")
            (work / f"{name}.log").write_text(output)
            messages = [match.group(1) for match in map(ASSERTION.search, output.splitlines()) if match]
            lines = [line for line in output.splitlines() if line.strip()]
            passed = not messages and bool(lines) and lines[-1].strip() == "BENCH PASS"
            fired += len(messages)
            if not passed:
                failed.append(name)
                first = messages[0] if messages else (lines[-1] if lines else "no output")
                print(f"{NAME}: {name} failed, {len(messages)} assertions fired, first: {first}")
    except CheckError as error:
        return report_error(NAME, error)

    changes = [arguments.patch] if arguments.patch else arguments.replace
    replaced = "".join(f" with {os.path.relpath(os.path.abspath(path), ROOT)}" for path in changes)
    figure = (f"{len(runs) - len(failed)} of {len(runs)} runs pass, {fired} assertions fired"
              f"{'; failed: ' + ', '.join(failed) if failed else ''} (RTL{replaced})")
    return report(NAME, not failed, figure)


if __name__ == "__main__":
    sys.exit(main())
