#!/usr/bin/env python3
"""Shift simulation of a stitched netlist through every chain, against the chains that its connections give."""

import argparse
import os
import re
import sys
from collections import defaultdict

from check_run import ROOT, CheckError, existing, kit_models, report, report_error, simulate

NAME = "scan-shift"
CHAINS = 16
MARGIN = 64
TIME_LIMIT_S = 1800
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*|dl[hl]\w*)_\d+")
INVERTING = re.compile(r"sg13g2_inv_\d+")

# The stitch gates each chain's last register with test_mode on its way to scan_out; in shift the
# gate passes the chain, so the trace goes through it.
OUTPUT_GATE = re.compile(r"scan_out_gate_\d+")


def read_netlist(path):
    """Instances of a flat netlist as {name: (cell, {pin: net})}, and the loads of each net."""
    text = open(path).read()
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        instances[name.strip()] = (cell, pins)
    if not instances:
        raise CheckError(f"no instances in {path}")
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        loads[source].append(("assign", target))
    return instances, loads


def scan_successors(net, instances, loads):
    """Scan data pins and chain outputs that a net reaches through buffers, inverters and latches."""
    found = []
    seen = set()
    waiting = [(net, 0)]
    while waiting:
        current, inversions = waiting.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if name == "assign":
                waiting.append((pin, inversions))
                continue
            cell, pins = instances[name]
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append((name, inversions))
            elif PASS_THROUGH.fullmatch(cell) and pin in ("A", "D") or OUTPUT_GATE.fullmatch(name) and pin == "A":
                output = pins.get("X", pins.get("Y", pins.get("Q")))
                if output is not None:
                    waiting.append((output, inversions + bool(INVERTING.fullmatch(cell))))
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            found.append((f"scan_out[{match.group(1)}]", inversions))
    return found


def trace_chains(path):
    """Length and inversion count of each chain, from scan_in[i] to scan_out[i]."""
    instances, loads = read_netlist(path)
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        visited = set()
        while True:
            successors = scan_successors(net, instances, loads)
            flops = [entry for entry in successors if not entry[0].startswith("scan_out")]
            outputs = [entry for entry in successors if entry[0].startswith("scan_out")]
            if len(flops) > 1:
                raise CheckError(f"chain {chain} branches after {length} registers into {flops[0][0]} and "
                                 f"{flops[1][0]}")
            if flops:
                name, step = flops[0]
                if name in visited:
                    raise CheckError(f"chain {chain} loops at {name}")
                visited.add(name)
                length += 1
                inversions += step
                net = instances[name][1].get("Q")
                if net is None:
                    raise CheckError(f"{name} has no Q")
                continue
            ends = [name for name, _ in outputs]
            if ends != [f"scan_out[{chain}]"]:
                raise CheckError(f"chain {chain} ends after {length} registers at {', '.join(ends) or 'no output'}")
            inversions += outputs[0][1]
            break
        chains.append((length, inversions % 2))
    return chains


def measured_delay(bits_in, bits_out, inverted):
    """The delay at which the output repeats the input over every cycle after it, or None."""
    flip = {"0": "1", "1": "0"}
    expected = "".join(flip[bit] for bit in bits_in) if inverted else bits_in
    for delay in range(len(bits_in) - MARGIN):
        if bits_out[delay:] == expected[:len(bits_in) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--work", default=ROOT / "build" / "checks" / NAME)
    arguments = parser.parse_args()
    try:
        netlist = existing([arguments.netlist])
        chains = trace_chains(netlist[0])
        cycles = max(length for length, _ in chains) + MARGIN + 1
        bench = existing([ROOT / "tests" / "netlist" / "tsf_scan_shift_tb.sv"])
        output = simulate(arguments.work, "tsf_scan_shift_tb", kit_models() + netlist + bench, [f"+cycles={cycles}"],
                          TIME_LIMIT_S, ("NETLIST",))
        if f"SCAN SHIFT DONE {cycles}" not in output:
            raise CheckError("the testbench did not finish")
        streams = dict(((int(chain), kind), bits) for chain, kind, bits in
                       re.findall(r"^STREAM (\d+) (in|out) ([01x]+)$", output, re.M))
        if len(streams) != 2 * CHAINS or any(len(bits) != cycles for bits in streams.values()):
            raise CheckError("the testbench printed incomplete streams")
    except (CheckError, OSError) as error:
        return report_error(NAME, error)

    misses = []
    lengths = []
    for chain, (length, inverted) in enumerate(chains):
        delay = measured_delay(streams[(chain, "in")], streams[(chain, "out")], inverted)
        lengths.append(str(delay) if delay is not None else "none")
        if length == 0:
            misses.append(f"chain {chain} holds no register")
        elif delay is None:
            misses.append(f"chain {chain} holds {length} registers and its output never repeats its input")
        elif delay != length:
            misses.append(f"chain {chain} holds {length} registers but shifts by {delay}")
    for miss in misses:
        print(f"{NAME}: {miss}")
    source = os.path.relpath(os.path.abspath(arguments.netlist), ROOT)
    total = sum(length for length, _ in chains)
    figure = f"chain lengths {' '.join(lengths)} ({total} registers) shifted {cycles} cycles ({source})"
    return report(NAME, not misses, figure)


if __name__ == "__main__":
    sys.exit(main())
