#!/usr/bin/env python3
"""Utilization of the placed design, standard cells and memories over the core area, against 65%. Spare cells are
reported on their own and left out of the judged figure, because the outline was sized for the logic."""

import argparse
import os
import re
import sys

from check_run import ROOT, CheckError, existing, report, report_error, run

NAME = "utilization"
TARGET = 0.65

# The outline is sized for 65% (52% up to release 1.2) with the synthesized cells, their scan twins and the
# memories, and rounding the core to whole rows and sites moves that by under 0.01 points. Placement then only adds
# cells: port buffers and the repair of slew and of the fanout limit of 8, which took 1.7 points of the 1.x core on
# the first placed netlist and takes about 2.1 points of the smaller 2.0 core. Two and a half points above the
# target hold that repair; more means that the netlist has outgrown the frozen outline. Half a point below allows
# for cells that repair makes smaller; less means that the netlist has shrunk since the outline was fixed.
BELOW = 0.005
ABOVE = 0.025
TIME_LIMIT_S = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    try:
        layout = existing([arguments.layout])[0]
        os.environ["UTILIZATION_DEF"] = str(layout)
        command = os.environ.get("OPENROAD", "openroad").split() + ["-exit", "-no_init",
                                                                    str(ROOT / "scripts" / "utilization.tcl")]
        output = run(command, os.path.join(os.path.abspath(arguments.work), "utilization.log"), TIME_LIMIT_S)
        match = re.search(r"^UTILIZATION cells (\S+) spares (\S+) macros (\S+) core (\S+) fill (\d+)$", output, re.M)
        if not match:
            raise CheckError("no area line in the output")
        cells, spares, macros, core = (float(value) for value in match.group(1, 2, 3, 4))
        if core <= 0 or macros <= 0:
            raise CheckError(f"core area {core} um2 and memory area {macros} um2")
    except (CheckError, ValueError) as error:
        return report_error(NAME, error)

    utilization = (cells + macros) / core
    passed = TARGET - BELOW <= utilization <= TARGET + ABOVE
    source = os.path.relpath(os.path.abspath(arguments.layout), ROOT)
    with_spares = (cells + spares + macros) / core
    figure = (f"{100 * utilization:.2f}% (within {100 * (TARGET - BELOW):.1f}% to {100 * (TARGET + ABOVE):.1f}%): "
              f"cells {cells:.0f} um2 and memories {macros:.0f} um2 over core {core:.0f} um2 ({source}); "
              f"{100 * with_spares:.2f}% with {spares:.0f} um2 of spare cells")
    return report(NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
