#!/usr/bin/env python3
"""Every run of the top-level testbench on a reference revision's RTL, with the later function changes patched in,
and on the RTL under test, with the design's signals dumped: each signal that both have holds the same value after
every time step, gated clocks aside."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from check_run import ROOT, CheckError, design, existing, kit_models, patched_copies, report, report_error, rtl_files, \
    simulate

NAME = "register-trace"
REFERENCE = "f3997b7"
REFERENCE_PATCH = ROOT / "tests" / "cases" / "register-trace" / "release_2p1_mends.patch"
TIME_LIMIT_S = 300
FOUND_SHARE = 0.9
DUT = "dut"
GATE_MODULE = "tsf_clock_gate"
GATE_OUTPUT = "gated_clk"
TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise CheckError(f"git {' '.join(words)} failed: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def reference_rtl(revision, folder, patch=None):
    """The RTL files that design.json lists at a revision, written out of git into folder, with a patch applied."""
    try:
        commit = git("rev-parse", "--verify", f"{revision}^{{commit}}").decode().strip()
    except CheckError:
        raise CheckError(f"no commit {revision} in this repository")
    names = json.loads(git("show", f"{commit}:design.json"))["files"]
    shutil.rmtree(folder, ignore_errors=True)
    paths = []
    for name in names:
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(git("show", f"{commit}:{name}"))
        paths.append(path)
    if patch:
        if not patch.is_file():
            raise CheckError(f"no reference patch {patch}")
        result = subprocess.run(["patch", "-p1", "-s", "-i", str(patch)], cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{patch} does not apply to {revision}: {result.stdout.strip()} {result.stderr.strip()}")
    return commit, paths


def gate_instances(files):
    """Names of the clock gate instances in a set of RTL files."""
    found = set()
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        found.update(re.findall(rf"\b{GATE_MODULE}\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)", text))
    return found


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def traced_run(work, files, plusargs, extra, seed):
    """One run of the bench with every signal dumped; returns the dump and the bench's last line."""
    top = design()["bench"]["top"]
    name = run_name(plusargs)
    dump = work / f"{name}.vcd"
    dump.unlink(missing_ok=True)
    try:
        output = simulate(work, top, files, plusargs.split() + extra, TIME_LIMIT_S, trace=dump, seed=seed)
    except CheckError:
        # A failing bench ends the simulator with an error; its dump is still compared when the bench finished.
        log = work / f"{top}.log"
        output = log.read_text(errors="replace") if log.is_file() else ""
        if not dump.is_file() or not re.search(r"^BENCH (PASS|FAIL)", output, re.M):
            raise
    (work / f"{name}.log").write_text(output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    return dump, lines[-1] if lines else "no output"


# VCD reading

def read_header(handle, scope, gates):
    """Signals under a scope of a VCD file, by name relative to it, as (code, width); the codes of the clock gates'
    outputs; and the time unit in ns. The handle is left at the first value change."""
    path = []
    signals = {}
    gated = set()
    unit_ns = None
    declaration = []
    for line in handle:
        for word in line.split():
            declaration.append(word)
            if word != "$end":
                continue
            keyword = declaration[0]
            if keyword == "$scope":
                path.append(declaration[2])
            elif keyword == "$upscope":
                path.pop()
            elif keyword == "$timescale":
                match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(declaration[1:-1]))
                if not match:
                    raise CheckError(f"unreadable time scale {' '.join(declaration)}")
                unit_ns = int(match.group(1)) * TIME_UNITS_NS[match.group(2)]
            elif keyword == "$var" and path[:len(scope)] == scope and declaration[1] != "parameter":
                code, width, name = declaration[3], int(declaration[2]), declaration[4]
                signals.setdefault(".".join(path[len(scope):] + [name]), (code, width))
                if name == GATE_OUTPUT and re.sub(r"\[\d+\]$", "", path[-1]) in gates:
                    gated.add(code)
            elif keyword == "$enddefinitions":
                if unit_ns is None:
                    raise CheckError(f"{handle.name} has no time scale")
                return signals, gated, unit_ns
            declaration = []
    raise CheckError(f"{handle.name} ends in its header")


def steps(handle, widths):
    """(time, {code: value}) for each time step of a VCD file that changes a wanted code, the last change of a step
    winning, and last the end of the run with the changes at it. Vectors are widened to their full width."""
    time = 0
    changes = {}
    for line in handle:
        first = line[:1]
        if first == "b" or first == "B":
            value, code = line[1:].split()
            width = widths.get(code)
            if width:
                value = value.lower()
                if len(value) < width:
                    value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                changes[code] = value
        elif first == "#":
            if changes:
                yield time, changes
                changes = {}
            time = int(line[1:])
        elif first and first in "01xzXZ":
            code = line[1:].strip()
            if code in widths:
                changes[code] = first.lower()
        elif first and first in "rR":
            value, code = line[1:].split()
            if code in widths:
                changes[code] = "r" + value
    yield time, changes


def shown(value, width):
    if value is None:
        return "no value"
    if value.startswith("r"):
        return value[1:]
    if width > 1 and set(value) <= {"0", "1"}:
        return f"{width}'h{int(value, 2):0{(width + 3) // 4}x}"
    return f"{width}'b{value}"


def ns(ticks, unit_ns):
    return f"{ticks * unit_ns:.3f}".rstrip("0").rstrip(".") + " ns"


def compare(job):
    try:
        return compare_dumps(*job)
    except (OSError, ValueError, IndexError) as error:
        raise CheckError(f"{job[0]}: cannot read the dumps: {error}")


def compare_dumps(name, reference_dump, design_dump, scope, reference_gates, design_gates):
    """Compares one run's two dumps in time order and stops at the first difference."""
    with open(reference_dump) as reference, open(design_dump) as under_test:
        reference_signals, reference_gated, unit_ns = read_header(reference, scope, reference_gates)
        design_signals, design_gated, design_unit_ns = read_header(under_test, scope, design_gates)
        if not reference_signals:
            raise CheckError(f"{reference_dump} has no signal under {'.'.join(scope)}")
        if design_unit_ns != unit_ns:
            raise CheckError(f"{name}: the dumps have different time units")

        # signals of both, gated clocks left out
        found = [signal for signal, (code, width) in reference_signals.items()
                 if design_signals.get(signal, (None, None))[1] == width]
        gated = sorted(signal for signal in found if reference_signals[signal][0] in reference_gated or
                       design_signals[signal][0] in design_gated)
        compared = sorted(set(found) - set(gated))
        pairs = {}
        for signal in compared:
            pair = (reference_signals[signal][0], design_signals[signal][0])
            pairs.setdefault(pair, []).append(signal)
        reference_pairs = {}
        design_pairs = {}
        for pair in pairs:
            reference_pairs.setdefault(pair[0], []).append(pair)
            design_pairs.setdefault(pair[1], []).append(pair)
        reference_widths = {code: width for code, width in reference_signals.values() if code in reference_pairs}
        design_widths = {code: width for code, width in design_signals.values() if code in design_pairs}

        # both dumps in step, one time step at a time
        result = {"run": name, "reference_signals": len(reference_signals), "found": len(found), "gated": gated,
                  "compared": len(compared), "changes": 0, "difference": None}
        weights = {pair: len(signals) for pair, signals in pairs.items()}
        reference_values = dict.fromkeys(reference_pairs)
        design_values = dict.fromkeys(design_pairs)
        reference_steps = steps(reference, reference_widths)
        design_steps = steps(under_test, design_widths)
        reference_step = next(reference_steps, None)
        design_step = next(design_steps, None)
        while reference_step or design_step:
            time = min(step[0] for step in (reference_step, design_step) if step)
            touched = set()
            if reference_step and reference_step[0] == time:
                for code, value in reference_step[1].items():
                    if reference_values[code] != value:
                        reference_values[code] = value
                        touched.update(reference_pairs[code])
                reference_step = next(reference_steps, None)
                reference_end = time
            if design_step and design_step[0] == time:
                for code, value in design_step[1].items():
                    if design_values[code] != value:
                        design_values[code] = value
                        touched.update(design_pairs[code])
                design_step = next(design_steps, None)
                design_end = time
            differing = [pair for pair in touched if reference_values[pair[0]] != design_values[pair[1]]]
            if differing:
                lines = []
                for pair in sorted(differing, key=lambda pair: pairs[pair][0]):
                    signal, *aliases = pairs[pair]
                    width = reference_signals[signal][1]
                    if aliases:
                        signal += f" ({', '.join(aliases[:3])}{', ...' if len(aliases) > 3 else ''})"
                    lines.append(f"{signal} at {ns(time, unit_ns)}: reference "
                                 f"{shown(reference_values[pair[0]], width)}, RTL under test "
                                 f"{shown(design_values[pair[1]], width)}")
                result["difference"] = lines[0]
                result["differences"] = lines
                return result
            result["changes"] += sum(weights[pair] for pair in touched)
        if reference_end != design_end:
            result["difference"] = (f"the run ends at {ns(reference_end, unit_ns)} on the reference and at "
                                    f"{ns(design_end, unit_ns)} on the RTL under test")
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default=REFERENCE, help="git revision whose RTL is the reference")
    parser.add_argument("--reference-patch", default=str(REFERENCE_PATCH),
                        help="a change applied to the reference RTL; an empty value applies none")
    parser.add_argument("--patch", help="a change to the RTL under test, applied to copies of the files that it names")
    parser.add_argument("--seed", type=int, default=1, help="random seed of every run")
    parser.add_argument("--threads", type=int, default=4, help="comparisons side by side")
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    work = Path(arguments.work).absolute()
    for stale in work.glob("*.differences"):
        stale.unlink()
    failed = []
    try:
        reference_patch = Path(arguments.reference_patch).resolve() if arguments.reference_patch else None
        commit, reference_files = reference_rtl(arguments.reference, work / "reference-rtl", reference_patch)
        replacements = patched_copies(Path(arguments.patch).resolve(), work / "patched") if arguments.patch else []
        design_files = rtl_files(replacements)
        bench = design()["bench"]
        runs = bench["plusargs"]
        if not runs:
            raise CheckError("design.json lists no run of the bench")
        benches = existing([ROOT / name for name in bench["files"]])
        scope = [bench["top"], DUT]
        # The sign-off adds the first clock's period to every run, so it is added here too.
        period = design()["clocks"][0]["period_ns"]
        extra = [f"+period_ns={period}"] if period else []

        # Every simulation takes the simulator's own threads, so they run one after another.
        jobs = []
        for plusargs in runs:
            name = run_name(plusargs)
            reference_dump, verdict = traced_run(work / "reference", kit_models() + reference_files + benches,
                                                 plusargs, extra, arguments.seed)
            if verdict != "BENCH PASS":
                raise CheckError(f"the bench does not pass on the reference RTL in {name}: {verdict}")
            design_dump, verdict = traced_run(work / "design", kit_models() + design_files + benches, plusargs,
                                              extra, arguments.seed)
            if verdict != "BENCH PASS":
                failed.append(name)
                print(f"{NAME}: {name}: the bench does not pass on the RTL under test: {verdict}")
            jobs.append((name, reference_dump, design_dump, scope, gate_instances(reference_files),
                         gate_instances(design_files)))

        with ProcessPoolExecutor(max_workers=max(1, min(arguments.threads, len(jobs)))) as pool:
            compared = list(pool.map(compare, jobs))
    except CheckError as error:
        return report_error(NAME, error)

    gated = sorted({signal for result in compared for signal in result["gated"]})
    (work / "gated_clocks.txt").write_text("".join(f"{signal}\n" for signal in gated))
    for result in compared:
        share = result["found"] / result["reference_signals"]
        if share < FOUND_SHARE:
            failed.append(result["run"])
            print(f"{NAME}: {result['run']}: only {result['found']} of the reference's {result['reference_signals']} "
                  f"signals ({share:.1%}) are found in the RTL under test, at least {FOUND_SHARE:.0%} needed")
        if result["difference"]:
            failed.append(result["run"])
            others = len(result.get("differences", [])) - 1
            listed = work / f"{result['run']}.differences"
            listed.write_text("".join(f"{line}\n" for line in result.get("differences", [result["difference"]])))
            more = f"; {others} more signals differ at that time, see {os.path.relpath(listed, ROOT)}" if others else ""
            print(f"{NAME}: {result['run']} differs first in {result['difference']}{more}")

    signals = max(result["compared"] for result in compared)
    found = min(result["found"] / result["reference_signals"] for result in compared)
    changes = sum(result["changes"] for result in compared)
    source = f"RTL with {os.path.relpath(os.path.abspath(arguments.patch), ROOT)}" if arguments.patch else "RTL"
    reference = commit[:7]
    if reference_patch:
        reference += f" with {os.path.relpath(reference_patch, ROOT)}"
    figure = (f"{len(compared)} runs, {signals} signals and {changes} value changes compared, "
              f"{len(compared) - len(set(failed))} of {len(compared)} runs pass; {found:.1%} of the reference's "
              f"signals found, {len(gated)} gated clock nets left out ({source} against {reference})")
    return report(NAME, not failed, figure)


if __name__ == "__main__":
    sys.exit(main())
