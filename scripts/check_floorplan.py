#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of the specification, and with
--chains a stitched DEF to the scan chains."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.65
UTILIZATION_TOLERANCE = 0.03
WIDTH_TO_HEIGHT = 1.6
LEAST_CHANNEL = 40.0
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NORTH_ROW = ["u_buffer_y1", "u_buffer_y2", "u_buffer_y3"]
SOUTH_ROW = ["u_buffer_x1", "u_buffer_x2", "u_buffer_x3"]
OUTPUT_HIGH = "u_output/u_ram_high"
OUTPUT_LOW = "u_output/u_ram_low"
EVENT_BUFFER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
OUTPUT_BUFFER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: {line}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Size of each cell and the side of the cell that holds its signal pins, in the cell's own frame."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: {name} has no size")
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin_body)
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                heights = [float(y) for y in re.findall(r"RECT [\d.-]+ ([\d.-]+)", pin_body)]
                pins[pin] = (use.group(1) if use else "SIGNAL", direction.group(1) if direction else "", heights)
            cells[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return cells


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "cells": {}, "pins": {},
              "soft": [], "nets": {}}
    for row in re.findall(r"^ROW .*$", text, re.M):
        match = re.fullmatch(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", row)
        if not match:
            raise Unreadable(row)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, y / scale))
    for entry in statements(text, "COMPONENTS"):
        match = re.fullmatch(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)(?: \+ HALO [-\d ]+)?", entry)
        if not match:
            raise Unreadable(entry)
        name, master, _, x, y, orientation = match.groups()
        layout["cells"][unescape(name)] = (master, int(x) / scale, int(y) / scale, orientation)
    for entry in statements(text, "PINS"):
        if "+ SPECIAL" in entry:
            continue
        match = re.match(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+).*\+ LAYER (\w+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+$", entry, re.S)
        if not match:
            raise Unreadable(entry)
        name, direction, layer, x, y = match.groups()
        layout["pins"][unescape(name)] = (direction, layer, int(x) / scale, int(y) / scale)
    if "BLOCKAGES" in text:
        for entry in statements(text, "BLOCKAGES"):
            match = re.fullmatch(r"- PLACEMENT( \+ SOFT)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not match:
                raise Unreadable(entry)
            if match.group(1):
                layout["soft"].append([int(value) / scale for value in match.groups()[1:]])
    for entry in statements(text, "NETS"):
        match = re.match(r"- (\S+)((?:\s*\( \S+ \S+ \))*)", entry)
        if not match:
            raise Unreadable(entry)
        layout["nets"][unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return layout


def bounds(cell, cells):
    master, x, y, orientation = cell
    width, height = cells[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(cell, cells):
    """The edge of the placed macro that holds its signal pins."""
    master, _, _, orientation = cell
    width, height = cells[master]["size"]
    heights = [y for use, _, ys in cells[master]["pins"].values() if use == "SIGNAL" for y in ys]
    if not heights:
        raise Unreadable(f"{master} has no signal pins")
    at_bottom = max(heights) < height / 2
    flipped = orientation in ("FS", "S")
    return "south" if at_bottom != flipped else "north"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def source(net, layout, ends, outputs):
    """What drives a net, back through buffers and inverters, and how often it is inverted on the way."""
    inversions = 0
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in layout["nets"].get(net, [])
                   if inst == "PIN" or pin in outputs[layout["cells"][inst][0]]]
        if len(drivers) != 1:
            return "?", inversions
        inst, pin = drivers[0]
        if inst == "PIN":
            return f"port {pin}", inversions
        master = layout["cells"][inst][0]
        if not re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
            return master, inversions
        inversions += master.startswith("sg13g2_inv_")
        net = ends.get((inst, "A"))
    return "?", inversions


def check(layout, cells, settings, chains=False):
    misses = []
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[3] for r in layout["rows"]))
    site_height = cells["sg13g2_inv_1"]["size"][1]
    core = (core[0], core[1], core[2], core[3] + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Settings
    expected = {"CORE_UTILIZATION": UTILIZATION, "CORE_WIDTH_TO_HEIGHT": WIDTH_TO_HEIGHT}
    for key, value in expected.items():
        if abs(float(settings.get(key, "nan")) - value) > 1e-6:
            misses.append(f"settings: {key} is {settings.get(key)}, not {value}")
    if float(settings.get("MACRO_CHANNEL", 0)) < LEAST_CHANNEL:
        misses.append(f"settings: MACRO_CHANNEL under {LEAST_CHANNEL} um")
    if float(settings.get("MACRO_HALO", 0)) <= 0 or float(settings.get("CHANNEL_MOUTH", 0)) <= 0:
        misses.append("settings: no macro halo or channel mouth")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in ROUTING_LAYERS:
            misses.append(f"settings: {key} is {settings.get(key)}, outside Metal1 to Metal5")
    halo = float(settings.get("MACRO_HALO", 0))
    mouth = float(settings.get("CHANNEL_MOUTH", 0))

    # Outline and utilization
    width_to_height = (core[2] - core[0]) / (core[3] - core[1])
    if abs(width_to_height - WIDTH_TO_HEIGHT) > 0.01:
        misses.append(f"outline: core is {width_to_height:.3f} wide to high")
    area = sum(cells[master]["size"][0] * cells[master]["size"][1] for master, *_ in layout["cells"].values())
    if abs(area / core_area - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"outline: utilization {area / core_area:.3f}")

    # Macros
    placed = {name: cell for name, cell in layout["cells"].items() if cell[0] in (EVENT_BUFFER, OUTPUT_BUFFER)}
    wanted = {name: (EVENT_BUFFER, "N", "south") for name in NORTH_ROW}
    wanted.update({name: (EVENT_BUFFER, "FS", "north") for name in SOUTH_ROW})
    wanted[OUTPUT_HIGH] = (OUTPUT_BUFFER, "FS", "north")
    wanted[OUTPUT_LOW] = (OUTPUT_BUFFER, "N", "south")
    macros = {}
    for prefix in wanted:
        found = [name for name in placed if name == prefix or name.startswith(prefix + "/")]
        if len(found) == 1:
            macros[prefix] = placed[found[0]]
    if len(macros) != len(wanted) or len(placed) != len(wanted):
        misses.append(f"macros: found {sorted(placed)}")
        return misses
    for name, (master, orientation, side) in wanted.items():
        if macros[name][0] != master or macros[name][3] != orientation:
            misses.append(f"macro {name}: {macros[name][0]} in {ORIENTATIONS.get(macros[name][3], macros[name][3])}")
        if pin_side(macros[name], cells) != side:
            misses.append(f"macro {name}: pins face {pin_side(macros[name], cells)}, not {side}")
    box = {name: bounds(cell, cells) for name, cell in macros.items()}
    for row, edge, index in ((NORTH_ROW, core[3], 3), (SOUTH_ROW, core[1], 1)):
        for name in row:
            if abs(box[name][index] - edge) > 0.01:
                misses.append(f"macro {name}: not against the core edge")
        for west, east in zip(row, row[1:]):
            gap = box[east][0] - box[west][2]
            if gap < LEAST_CHANNEL:
                misses.append(f"macros {west} and {east}: channel of {gap:.1f} um")
            mouth_box = (box[west][2], box[west][1] - mouth, box[east][0], box[west][3] + mouth)
            covered = [soft for soft in layout["soft"] if soft[0] <= mouth_box[0] + 0.01 and soft[2] >= mouth_box[2] - 0.01
                       and soft[1] <= max(mouth_box[1], core[1]) + 0.01 and soft[3] >= min(mouth_box[3], core[3]) - 0.01]
            if not covered:
                misses.append(f"macros {west} and {east}: no soft blockage over the channel mouth")
    band = (box[SOUTH_ROW[0]][3], box[NORTH_ROW[0]][1])
    if not (band[0] < box[OUTPUT_LOW][1] < box[OUTPUT_LOW][3] <= box[OUTPUT_HIGH][1] < box[OUTPUT_HIGH][3] < band[1]):
        misses.append("output buffers: not back to back inside the band")
    for name in (OUTPUT_HIGH, OUTPUT_LOW):
        if abs(box[name][2] - core[2]) > 0.01:
            misses.append(f"macro {name}: not at the east end")

    # Keep-outs
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in box.values()]
    for row in layout["rows"]:
        row_box = (row[0], row[1], row[2], row[1] + site_height)
        if any(overlaps(row_box, keep_out) for keep_out in keep_outs):
            misses.append(f"keep-out: row at ({row[0]:.2f}, {row[1]:.2f}) inside a macro halo")
            break
    for name, cell in layout["cells"].items():
        if name not in placed and any(overlaps(bounds(cell, cells), keep_out) for keep_out in keep_outs):
            misses.append(f"keep-out: {name} inside a macro halo")
            break

    # Pins
    die = layout["die"]
    sides = {}
    for name, (_, layer, x, y) in layout["pins"].items():
        if layer not in ROUTING_LAYERS:
            misses.append(f"pin {name}: on {layer}")
        sides[name] = ("west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else
                       "south" if y <= die[1] + 1 else "north" if y >= die[3] - 1 else "inside")
    rules = [("hit_*", "west"), ("clk_bx3", "west"), ("clk_bx2", "west"), ("rst_n", "west"), ("seg_*", "east"),
             ("err_*", "east"), ("pclk", "north"), ("presetn", "north"), ("apb_*", "north"), ("scan_*", "south"),
             ("test_mode", "south")]
    for name, side in sides.items():
        rule = next((want for pattern, want in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            misses.append(f"pin {name}: no side planned")
        elif side != rule:
            misses.append(f"pin {name}: on the {side} edge, not {rule}")
    hit_y = [layout["pins"][n][3] for n in sides if n.startswith("hit_y")]
    hit_x = [layout["pins"][n][3] for n in sides if n.startswith("hit_x")]
    hits = hit_y + hit_x
    if not hit_y or not hit_x or min(hit_y) <= max(hit_x) or min(hits) < band[0] or max(hits) > band[1]:
        misses.append("pins: hit streams not in the band with y planes above x planes")
    for bit in range(64):
        name = f"seg_data[{bit}]"
        y = layout["pins"].get(name, (None, None, None, None))[3]
        high = y is not None and y >= box[OUTPUT_HIGH][3]
        low = y is not None and y <= box[OUTPUT_LOW][1]
        if not (high if bit >= 32 else low):
            misses.append(f"pin {name}: not beside its lane")
    row_end = max(box[name][2] for name in NORTH_ROW + SOUTH_ROW)
    for name, side in sides.items():
        if side in ("north", "south") and layout["pins"][name][2] < row_end:
            misses.append(f"pin {name}: over a macro row")

    # Scan
    outputs = {master: {pin for pin, (use, direction, _) in cell["pins"].items() if direction == "OUTPUT"}
               for master, cell in cells.items()}
    plain = [p for p in settings.get("SCAN_PLAIN_INSTANCES", "").split() if p]
    ends = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            ends[(inst, pin)] = net
    scan_count = 0
    for name, (master, *_) in layout["cells"].items():
        if name.startswith("spare_"):
            continue
        if re.fullmatch(r"sg13g2_sdfrbpq_\d", master):
            scan_count += 1
            driver, inversions = source(ends.get((name, "SCE")), layout, ends, outputs)
            if (driver, inversions % 2) != ("port scan_en", 0):
                misses.append(f"scan: {name} has no scan enable")
        elif re.fullmatch(r"sg13g2_s?df\w*", master):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in plain):
                continue
            driver, inversions = source(ends.get((name, "RESET_B")), layout, ends, outputs)
            if (driver, inversions % 2) in (("sg13g2_tiehi", 0), ("sg13g2_tielo", 1)):
                misses.append(f"scan: {name} is a plain {master}")
    if scan_count == 0:
        misses.append("scan: no scan flops")
    chain_count = int(settings.get("SCAN_CHAINS", "0"))
    if chains and chain_count:
        misses += check_chains(layout, outputs, ends, chain_count)
    return misses


def clock_root(name, layout, ends, outputs):
    """The cell that a register's clock comes from, back through buffers, inverters and clock gates."""
    net = ends.get((name, "CLK"))
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in layout["nets"].get(net, [])
                   if inst != "PIN" and pin in outputs[layout["cells"][inst][0]]]
        if len(drivers) != 1:
            return "?"
        inst = drivers[0][0]
        master = layout["cells"][inst][0]
        if re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
            net = ends.get((inst, "A"))
        elif re.fullmatch(r"sg13g2_s?lgcp_\d+", master):
            net = ends.get((inst, "CLK"))
        else:
            return inst
    return "?"


def scan_successors(net, layout, ends):
    """Scan inputs and scan outputs that a net reaches through buffers, inverters and delay cells, each
    with the count of inversions on the way."""
    found = []
    pending = [(net, 0)]
    for _ in range(4096):
        if not pending:
            break
        net, inversions = pending.pop()
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master = layout["cells"][inst][0]
            if pin == "SCD" and re.fullmatch(r"sg13g2_sdfrbpq_\d", master):
                found.append(("flop", inst, inversions))
            elif pin == "A" and re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", master):
                pending.append((ends.get((inst, "X")), inversions))
            elif pin == "A" and re.fullmatch(r"sg13g2_inv_\d+", master):
                pending.append((ends.get((inst, "Y")), inversions + 1))
    return found


def check_chains(layout, outputs, ends, count):
    misses = []
    flops = {name for name, (master, *_) in layout["cells"].items()
             if re.fullmatch(r"sg13g2_sdfrbpq_\d", master) and not name.startswith("spare_")}
    visited = set()
    lengths = {}
    for index in range(count):
        chain = []
        step = scan_successors(ends.get(("PIN", f"scan_in[{index}]")), layout, ends)
        while True:
            if len(step) != 1:
                misses.append(f"chain {index}: {len(step)} successors after {chain[-1] if chain else f'scan_in[{index}]'}")
                break
            kind, name, inversions = step[0]
            if inversions % 2:
                misses.append(f"chain {index}: inverted on the way to {name}")
            if kind == "port":
                if name != f"scan_out[{index}]":
                    misses.append(f"chain {index}: ends on {name}")
                break
            if name in visited:
                misses.append(f"chain {index}: {name} is on a chain already")
                break
            visited.add(name)
            chain.append(name)
            step = scan_successors(ends.get((name, "Q")), layout, ends)
        if not chain:
            continue
        roots = {clock_root(name, layout, ends, outputs) for name in chain}
        if len(roots) != 1:
            misses.append(f"chain {index}: registers of {len(roots)} clocks, {sorted(roots)}")
        if fnmatch.fnmatchcase(chain[-1], "*/stage_first*"):
            misses.append(f"chain {index}: ends on the synchronizer stage {chain[-1]}")
        lengths[index] = (len(chain), next(iter(roots)))
    if flops - visited:
        misses.append(f"chains: {len(flops - visited)} scan flops on no chain, first {sorted(flops - visited)[0]}")
    by_root = {}
    for length, root in lengths.values():
        by_root.setdefault(root, []).append(length)
    for root, counts in by_root.items():
        if max(counts) > 1.05 * min(counts) + 1:
            misses.append(f"chains: lengths {min(counts)} to {max(counts)} on {root}")
    return misses


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=root / "flow" / "settings.mk")
    parser.add_argument("--chains", action="store_true", help="also trace the stitched scan chains")
    arguments = parser.parse_args()
    try:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
        sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
        cells = read_lef([platform / "sg13g2_stdcell.lef", sram / f"{EVENT_BUFFER}.lef", sram / f"{OUTPUT_BUFFER}.lef"])
        settings = read_settings(arguments.settings)
        layout = read_def(arguments.def_file)
        unknown = {master for master, *_ in layout["cells"].values()} - set(cells)
        if unknown:
            raise Unreadable(f"cells without LEF: {sorted(unknown)}")
        if not layout["rows"]:
            raise Unreadable("no rows")
        misses = check(layout, cells, settings, arguments.chains)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"floorplan check: cannot read: {error}")
        return 2
    shown = {}
    for miss in misses:
        kind = miss.split(" ", 1)[0]
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 10:
            print(f"floorplan check: {miss}")
    for kind, count in shown.items():
        if count > 10:
            print(f"floorplan check: {count - 10} more misses of {kind}")
    print(f"floorplan check: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
