#!/usr/bin/env python3
"""Plan of the release 1.1 metal-only ECO on the routed 1.0 netlist.

Finds the nets to change by query: registers by name, the gates between them by structure, and
decode terms by function, from a bit-parallel simulation of the netlist with the kit's cell
functions. Writes the plan that flow/eco_metal.tcl carries out with spare cells: each new gate by
kind, the nets on its inputs, and the pins that its output takes over. Every step is checked by
simulation before the plan is written, and the script stops on anything it does not find exactly.

1. ERR_STATUS[k] takes a cause only when ERR_MASK[k] is 0. The flag register err_flags[k] already
   loads f & ~m & ~reset. In the status register's input gate, the net that carries the cause as
   ~(f & ~reset) is replaced by the inverse of the flag register's input, ~(f & ~m & ~reset): one
   spare inverter for each flag.
2. ID reads 0x54534602: a read capture of word 0 loads 0 into reg_rdata[0] and 1 into reg_rdata[1].
   r = take & ~write & (address == 0), from existing decode nets; two spare muxes at the registers'
   inputs select 0 and ~reset when r is 1.
"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
WIDTH = 8192


class PlanError(Exception):
    pass


def cell_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
        if match and cell:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", expression)
            functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(Path(path).read_text()):
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            outputs = self.outputs(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise PlanError(f"{path}: no cells read")

    def outputs(self, master):
        if master.startswith("RM_"):
            return {"A_DOUT", "B_DOUT"} | {f"{side}_DOUT[{bit}]" for side in "AB" for bit in range(32)}
        if "dfrbpq" in master:
            return {"Q"}
        if master == "sg13g2_lgcp_1":
            return {"GCLK"}
        if master == "sg13g2_tielo":
            return {"L_LO"}
        if master == "sg13g2_tiehi":
            return {"L_HI"}
        if master not in self.functions:
            raise PlanError(f"no function for cell {master}")
        return set(self.functions[master])

    def register(self, name):
        """The flip-flop whose instance name is NAME followed by synthesis's suffix."""
        found = [cell for cell, (master, _) in self.cells.items()
                 if "dfrbpq" in master and (cell == name or cell.startswith(name + "$"))]
        if len(found) != 1:
            raise PlanError(f"register {name}: {len(found)} flip-flops")
        return found[0]

    def pin(self, cell, pin):
        return self.cells[cell][1][pin]

    def logic_driver(self, net):
        """The gate behind NET, through buffers and delay cells."""
        while True:
            if net not in self.driver:
                raise PlanError(f"net {net} has no driver")
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if not master.startswith(BUFFERS):
                return cell, net
            net = pins["A"]

    def simulate(self, fixed, seed, replace=None):
        """Values of every net for WIDTH random patterns; registers, memories and inputs are free.
        REPLACE maps (cell, pin) to a net that the pin reads in place of its own."""
        rng = random.Random(seed)
        mask = (1 << WIDTH) - 1
        values = dict(fixed)
        logic = {}
        for name, (master, pins) in self.cells.items():
            if master == "sg13g2_tielo":
                values[pins["L_LO"]] = 0
            elif master == "sg13g2_tiehi":
                values[pins["L_HI"]] = mask
            elif master.startswith("RM_") or "dfrbpq" in master or master == "sg13g2_lgcp_1":
                for pin, net in pins.items():
                    if pin in self.outputs(master) and net not in values:
                        values[net] = rng.getrandbits(WIDTH)
            else:
                for pin, code in self.functions[master].items():
                    if pin in pins:
                        logic[pins[pin]] = (name, code)
        replace = replace or {}
        sys.setrecursionlimit(200000)

        def value(net):
            if net in values:
                return values[net]
            if net in logic:
                name, code = logic[net]
                master, pins = self.cells[name]
                inputs = {pin: value(replace.get((name, pin), other)) for pin, other in pins.items()
                          if pin not in self.outputs(master)}
                result = eval(code, {"v": inputs}) & mask
            else:
                result = rng.getrandbits(WIDTH)
            values[net] = result
            return result

        for net in list(logic):
            value(net)
        return values


def biased(rng, ones_in=8):
    """Patterns with a 1 in about one of ONES_IN places, so that decodes of 0 are frequent."""
    result = (1 << WIDTH) - 1
    for _ in range(ones_in.bit_length() - 1):
        result &= rng.getrandbits(WIDTH)
    return result


def nets_with(values, target):
    mask = (1 << WIDTH) - 1
    same = sorted(net for net, value in values.items() if value == target)
    inverse = sorted(net for net, value in values.items() if value == ~target & mask)
    return same, inverse


def plan(netlist, seed):
    mask = (1 << WIDTH) - 1
    rng = random.Random(seed)
    gates = []
    checks = []

    reset_register = netlist.register(r"\u_core_reset/stage[1]")
    reset_net = netlist.pin(reset_register, "Q")
    address = [netlist.pin(netlist.register(rf"\u_apb/reg_address[{bit}]"), "Q") for bit in range(10)]
    handshake = {name: netlist.pin(netlist.register(register), "Q") for name, register in (
        ("sync", r"\u_config/u_request_sync/stage_last"), ("stale", r"\u_config/request_stale"),
        ("acknowledge", r"\u_config/reg_acknowledge"), ("write", r"\u_apb/reg_write"))}
    fixed = {net: biased(rng) for net in address}
    fixed.update({net: rng.getrandbits(WIDTH) for net in handshake.values()})
    fixed[reset_net] = biased(rng)
    values = netlist.simulate(fixed, seed)
    # The synchronizer's register may hold its value inverted (a flop with a reset to 0 standing for
    # one that is set): the reset is the polarity under which the registers below all load 0.
    cleared = [netlist.pin(netlist.register(name), "D") for name in
               [rf"\u_config/reg_rdata[{bit}]" for bit in range(2)] + [rf"\u_config/err_status[{bit}]" for bit in range(8)]]
    polarities = [value for value in (values[reset_net], ~values[reset_net] & mask)
                  if all(values[net] & value == 0 for net in cleared)]
    if len(polarities) != 1:
        raise PlanError(f"the core reset's polarity is not clear from {reset_register}")
    in_reset = polarities[0]
    running = ~in_reset & mask
    reset_nets = set(sum(nets_with(values, in_reset), []))

    # 1. Error status: one inverter for each flag
    for bit in range(8):
        flag = netlist.register(rf"\u_output/err_flags[{bit}]")
        status = netlist.register(rf"\u_config/err_status[{bit}]")
        mask_net = netlist.pin(netlist.register(rf"\u_config/err_mask[{bit}]"), "Q")
        flag_gate, flag_net = netlist.logic_driver(netlist.pin(flag, "D"))
        status_gate, _ = netlist.logic_driver(netlist.pin(status, "D"))
        flag_inputs = {net for pin, net in netlist.cells[flag_gate][1].items()
                       if pin not in netlist.outputs(netlist.cells[flag_gate][0])}
        if mask_net not in flag_inputs:
            raise PlanError(f"flag {bit}: the mask register does not feed {flag_gate}")
        shared = [(pin, net) for pin, net in netlist.cells[status_gate][1].items()
                  if net in flag_inputs and net != mask_net and net not in reset_nets]
        if len(shared) != 1:
            raise PlanError(f"flag {bit}: {len(shared)} cause nets shared by {flag_gate} and {status_gate}")
        pin, cause_net = shared[0]
        new_net = f"eco_err_status_cause_{bit}"
        gates.append({"name": f"err_status_{bit}", "kind": "inv", "inputs": {"A": flag_net},
                      "output": new_net, "takes": [[status_gate, pin]], "old_net": cause_net,
                      "anchors": [flag_gate, status_gate]})
        # Check: with the mask at 0 nothing changes; with it at 1 the status can only hold or clear.
        values[new_net] = ~values[flag_net] & mask
        status_d = netlist.pin(status, "D")
        patched = netlist.simulate({**fixed, new_net: values[new_net]}, seed,
                                   replace={(status_gate, pin): new_net})[status_d]
        unmasked = ~values[mask_net] & mask
        if (patched ^ values[status_d]) & unmasked & running:
            raise PlanError(f"flag {bit}: the patch changes the status with the mask at 0")
        if patched & ~values[status_d] & mask:
            raise PlanError(f"flag {bit}: the patch sets the status where 1.0 does not")
        if not values[status_d] & ~patched & values[mask_net]:
            raise PlanError(f"flag {bit}: no pattern shows a masked cause kept out")
        checks.append(f"flag {bit}: {status_gate} pin {pin} takes ~{flag_net} in place of {cause_net}")

    # 2. ID: decode of a read capture of word 0
    upper_zero = mask
    for net in address[2:]:
        upper_zero &= ~values[net] & mask
    take = values[handshake["sync"]] & ~values[handshake["stale"]] & ~values[handshake["acknowledge"]] & mask
    read_take = take & ~values[handshake["write"]] & mask
    _, upper_nonzero = nets_with(values, upper_zero)
    read_takes, _ = nets_with(values, read_take)
    # ~reset from the reset's own buffer tree, not from a gate that merely agreed on these patterns
    tree = {reset_net}
    frontier = [reset_net]
    while frontier:
        for cell, _ in netlist.loads.get(frontier.pop(), []):
            master, pins = netlist.cells[cell]
            if master.startswith(BUFFERS + ("sg13g2_inv_",)):
                output = next(net for pin, net in pins.items() if pin in netlist.outputs(master))
                if output not in tree:
                    tree.add(output)
                    frontier.append(output)
    running_nets = [net for net in nets_with(values, running)[0] if net in tree]
    for what, found in (("address[9:2] != 0", upper_nonzero), ("take & ~write", read_takes),
                        ("~reset", running_nets)):
        if not found:
            raise PlanError(f"no net carries {what}")
    checks.append(f"address[9:2] != 0: {upper_nonzero}; take & ~write: {read_takes}; ~reset: {len(running_nets)} nets")
    gates += [
        {"name": "id_upper", "kind": "nor", "inputs": {"A": upper_nonzero, "B": address[1]},
         "output": "eco_id_upper", "takes": [], "anchors": []},
        {"name": "id_take", "kind": "nand", "inputs": {"A": "eco_id_upper", "B": read_takes},
         "output": "eco_id_take_n", "takes": [], "anchors": []},
        {"name": "id_read", "kind": "nor", "inputs": {"A": "eco_id_take_n", "B": address[0]},
         "output": "eco_id_read", "takes": [], "anchors": []},
    ]
    read_word_0 = read_take & upper_zero & ~values[address[1]] & ~values[address[0]] & mask
    if not read_word_0:
        raise PlanError("no pattern reads word 0")
    for bit, selected in ((0, "low"), (1, "running")):
        register = netlist.register(rf"\u_config/reg_rdata[{bit}]")
        old = netlist.pin(register, "D")
        before = values[old] & read_word_0 & running
        expected_before = read_word_0 & running if bit == 0 else 0
        if before != expected_before:
            raise PlanError(f"reg_rdata[{bit}]: 1.0 does not load ID bit {bit} as {int(bit == 0)}")
        gates.append({"name": f"id_bit_{bit}", "kind": "mux",
                      "inputs": {"A0": old, "S": "eco_id_read", **({"A1": running_nets} if bit else {})},
                      "output": f"eco_rdata_{bit}", "takes": [[register, "D"]], "old_net": old,
                      "anchors": [register]})
        checks.append(f"reg_rdata[{bit}]: a read of word 0 loads {'~reset' if bit else '0'} through a mux")
    return gates, checks


def write_tcl(gates, path):
    lines = ["# Plan of the release 1.1 metal-only ECO, written by scripts/eco_plan.py: do not edit.",
             "# Each gate: spare kind, input pins with their nets (a list: the nearest driver is taken),",
             "# output net, and the pins that the output takes over from their old net.",
             "set eco_gates {"]
    for gate in gates:
        inputs = " ".join(f"{pin} {{{' '.join(value) if isinstance(value, list) else value}}}"
                          for pin, value in gate["inputs"].items())
        takes = " ".join(f"{{{cell} {pin}}}" for cell, pin in gate["takes"])
        anchors = " ".join(f"{{{cell}}}" for cell in gate["anchors"])
        lines.append(f"    {{name {gate['name']} kind {gate['kind']} inputs {{{inputs}}} output {gate['output']} "
                     f"takes {{{takes}}} anchors {{{anchors}}}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="routed 1.0 netlist")
    parser.add_argument("liberty", help="standard cell Liberty, for the cells' functions")
    parser.add_argument("--tcl", required=True, help="plan for flow/eco_metal.tcl")
    parser.add_argument("--json", required=True, help="plan and checks, for the record")
    parser.add_argument("--seed", type=int, default=11)
    options = parser.parse_args()
    try:
        netlist = Netlist(options.netlist, cell_functions(options.liberty))
        gates, checks = plan(netlist, options.seed)
    except (PlanError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    write_tcl(gates, options.tcl)
    Path(options.json).write_text(json.dumps({"gates": gates, "checks": checks}, indent=1) + "\n")
    for line in checks:
        print(line)
    print(f"{len(gates)} gates planned: " + ", ".join(
        f"{kind} {sum(gate['kind'] == kind for gate in gates)}" for kind in ("inv", "nand", "nor", "mux")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
