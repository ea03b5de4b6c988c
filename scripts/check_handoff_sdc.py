#!/usr/bin/env python3
"""Port-path slacks of the routed layout with each hand-off SDC against those with the working SDC."""

import argparse
import os
import re
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_run import ROOT, CheckError, existing, report, report_error, run

NAME = "handoff-sdc"
MODES = ("func_fast", "func_slow", "scan_shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
TOLERANCE_NS = 0.0005
TIME_LIMIT_S = 900
FIGURE = re.compile(r"(setup|hold) (in|out) (\S+) (none|-?\d+\.\d+)")
# A hand-off SDC must read without the working SDC's variables, procs and sourced helpers.
SCRIPT_WORD = re.compile(r"^\s*(source|set|proc|if|foreach|for|while|namespace|package|uplevel|upvar)\b")


def self_contained(path):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        unbraced = re.sub(r"\{[^{}]*\}", "", line)
        if SCRIPT_WORD.match(line) or "$" in unbraced:
            raise CheckError(f"{path}:{number} does not read on its own: {line.strip()}")


def edited(source, script, work):
    """A copy of source edited by a sed script, which must change it."""
    copy = Path(work) / f"{source.stem}.edited.sdc"
    text = run(["sed", "-f", str(script), str(source)], Path(work) / f"{source.stem}.edit.log", 60)
    if text == source.read_text():
        raise CheckError(f"{script} leaves {source} unchanged")
    copy.write_text(text)
    return copy


def slacks(layout, label, sdc, corner, arguments):
    """{(side, direction, port): slack or None} and the warnings of one timing session."""
    work = Path(arguments.work)
    figures = work / f"{label}.slack"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, RESULTS_DIR=str(arguments.results), THREADS=str(arguments.threads),
                       SLACK_CORNER=corner, SLACK_SPEF=str(Path(arguments.spef_dir) / f"{corner}.spef"),
                       SLACK_SDC=str(sdc), SLACK_FIGURES=str(figures))
    command = layout + ["-exit", str(ROOT / "flow" / "port_slack.tcl")]
    log = work / f"{label}.log"
    output = run(command, log, TIME_LIMIT_S, env=environment)
    errors = [line for line in output.splitlines() if "[ERROR" in line or line.startswith("Error")]
    if errors:
        raise CheckError(f"{label}: {errors[0]} (see {log})")
    if not figures.is_file():
        raise CheckError(f"{label}: no figures written, see {log}")
    found = {}
    lines = figures.read_text().splitlines()
    if not lines or not re.fullmatch(r"ports \d+", lines[-1]):
        raise CheckError(f"{label}: {figures} is cut short")
    for line in lines[:-1]:
        match = FIGURE.fullmatch(line)
        if not match:
            raise CheckError(f"{label}: unreadable line in {figures}: {line!r}")
        side, direction, port, value = match.groups()
        found[(side, direction, port)] = None if value == "none" else float(value)
    if len(found) != 2 * int(lines[-1].split()[1]):
        raise CheckError(f"{label}: {len(found)} figures for {lines[-1].split()[1]} ports")
    warnings = {line.strip() for line in output.splitlines() if "[WARNING" in line}
    return found, warnings


def worst(found, side, direction):
    values = [value for (s, d, _), value in found.items() if s == side and d == direction and value is not None]
    return min(values) if values else None


def shown(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def text(value):
    return "none" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=ROOT / "build" / "views", help="folder of the hand-off SDCs")
    parser.add_argument("--results", default=ROOT / "build" / "flow", help="folder of 10_eco.odb")
    parser.add_argument("--spef-dir", required=True, help="folder of CORNER.spef")
    parser.add_argument("--edit", nargs=3, metavar=("MODE", "CORNER", "SED"),
                        help="time the hand-off SDC of MODE at CORNER as the sed script SED changes it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    arguments.work = work

    pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
    try:
        layout = shlex.split(os.environ.get("LAYOUT", ""))
        if not layout:
            raise CheckError("LAYOUT is not set; run the check through make")
        arguments.results = Path(arguments.results).absolute()
        existing([arguments.results / "10_eco.odb"])
        existing([Path(arguments.spef_dir) / f"{corner}.spef" for corner in CORNERS])
        handoffs = {}
        for mode, corner in pairs:
            path = existing([Path(arguments.views) / f"tsf_slice_{mode}_{corner}.sdc"])[0]
            if arguments.edit and tuple(arguments.edit[:2]) == (mode, corner):
                path = edited(path, existing([arguments.edit[2]])[0], work)
            self_contained(path)
            handoffs[mode, corner] = path
        if arguments.edit and tuple(arguments.edit[:2]) not in handoffs:
            raise CheckError(f"no hand-off SDC of {arguments.edit[0]} at {arguments.edit[1]}")

        jobs = {}
        with ThreadPoolExecutor(max_workers=2) as pool:
            for mode, corner in pairs:
                working = existing([ROOT / "constraints" / f"tsf_slice_{mode}.sdc"])[0]
                jobs[mode, corner, "working"] = pool.submit(slacks, layout, f"{mode}_{corner}_working", working,
                                                            corner, arguments)
                jobs[mode, corner, "handoff"] = pool.submit(slacks, layout, f"{mode}_{corner}_handoff",
                                                            handoffs[mode, corner], corner, arguments)
            results = {key: job.result() for key, job in jobs.items()}
    except CheckError as error:
        return report_error(NAME, error)

    failures = []
    rows = []
    compared = 0
    timed = 0
    largest = 0.0
    for mode, corner in pairs:
        working, working_warnings = results[mode, corner, "working"]
        handoff, handoff_warnings = results[mode, corner, "handoff"]
        for warning in sorted(handoff_warnings - working_warnings):
            failures.append(f"{mode} {corner}: the hand-off SDC alone gives {warning}")
        for key in sorted(set(working) | set(handoff)):
            side, direction, port = key
            if key not in working or key not in handoff:
                failures.append(f"{mode} {corner}: {side} of {port} timed with one SDC only")
                continue
            mine, theirs = handoff[key], working[key]
            if mine is not None and theirs is not None:
                largest = max(largest, abs(mine - theirs))
                timed += 1
            if (mine is None) != (theirs is None) or (mine is not None and abs(mine - theirs) > TOLERANCE_NS):
                failures.append(f"{mode} {corner}: {side} slack of {port} {text(mine)} ns with the hand-off SDC, "
                                f"{text(theirs)} ns with the working SDC")
            compared += 1
        cells = []
        for side in ("setup", "hold"):
            for direction in ("in", "out"):
                cells.append(f"{text(worst(working, side, direction))} {text(worst(handoff, side, direction))}")
        rows.append(f"{mode:<10} {corner:<15} " + "  ".join(f"{cell:>17}" for cell in cells))

    print(f"{'mode':<10} {'corner':<15} " + "  ".join(f"{title:>17}" for title in
                                                      ("setup in", "setup out", "hold in", "hold out")))
    print(f"{'':<27}" + "  ".join(f"{'working handoff':>17}" for _ in range(4)))
    for row in rows:
        print(row)
    for failure in failures[:20]:
        print(f"{NAME}: {failure}")
    if len(failures) > 20:
        print(f"{NAME}: and {len(failures) - 20} more differences")
    figure = (f"{compared} worst port-path slacks (setup and hold of each data port, {timed} with a constrained path) "
              f"in {len(pairs)} modes and corners, "
              f"{len(failures)} differ by more than {TOLERANCE_NS * 1000:.1f} ps, largest difference "
              f"{largest * 1000:.3f} ps (working SDC against hand-off SDC, {shown(arguments.results / '10_eco.odb')}, "
              f"parasitics {shown(Path(arguments.spef_dir).absolute())})")
    return report(NAME, not failures, figure)


if __name__ == "__main__":
    sys.exit(main())
