#!/usr/bin/env python3
"""Budgets for rst_n and presetn at the slice's pins, from the flat port timing of the routed layout: for each port
and clock, the bound of the constraints, the longest internal delay (recovery or setup included) and what is left."""

import argparse
import csv
import sys
from pathlib import Path

PORTS = ("rst_n", "presetn")


def budgets(path):
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row["port"] not in PORTS or row["direction"] != "input" or row["kind"] != "setup":
            continue
        if row["exception"] != "1":
            raise ValueError(f"{path}: {row['port']} to {row['endpoint']} has no bound of its own")
        try:
            bound = float(row["required_ns"]) + float(row["margin_ns"])
            internal = float(row["data_ns"]) + float(row["margin_ns"])
            slack = float(row["slack_ns"])
        except ValueError:
            raise ValueError(f"{path}: unreadable figures for {row['port']} to {row['endpoint']}")
        # The table starts each path at the pin with no input delay, so what is left is the slack
        if abs(bound - internal - slack) > 0.001:
            raise ValueError(f"{row['port']} to {row['endpoint']}: bound {bound:.3f} less {internal:.3f} is not "
                             f"its slack {slack:.3f}")
        key = (row["port"], row["clock"])
        if key not in rows or internal > rows[key][1]:
            rows[key] = (bound, internal, row["endpoint"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="a port timing table of make check-models (func_fast at the slow corner)")
    arguments = parser.parse_args()
    try:
        rows = budgets(Path(arguments.timing))
    except (OSError, ValueError, KeyError) as error:
        print(f"reset-budgets: FAIL cannot read {arguments.timing}: {error}")
        return 2
    missing = [port for port in PORTS if not any(key[0] == port for key in rows)]
    if missing:
        print(f"reset-budgets: FAIL no bounded path from {', '.join(missing)} in {arguments.timing}")
        return 1
    print(f"{'port':8} {'clock':8} {'bound ns':>9} {'internal ns':>12} {'budget ns':>10}  latest end")
    for (port, clock), (bound, internal, endpoint) in sorted(rows.items()):
        print(f"{port:8} {clock:8} {bound:9.3f} {internal:12.3f} {bound - internal:10.2f}  {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
