#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import sys

ORIENTS_ALLOWED = {"N": "R0", "FN": "MY", "FS": "MX"}

# Allow 1% on a top's aspect, because its central region grows in whole 4.32 um steps of 0.4% of the strip
ASPECT_TOLERANCE = 0.01

LANE_EDGES = [
    ("south", r"^(sym_|cfg_|stat_|scan_|rst_n$)"),
    ("north", r"^(acc_|jm_|clk$)"),
]


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\S+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    macros[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units))
    parts = sections(text)

    components = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "fixed": bool(place) and place.group(1) == "FIXED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    nets = {}
    wire_layers = set()
    for entry in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head = body.split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", parts.get("SPECIALNETS", "")))

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT\s+(\+\s+SOFT\s+)?(?:\+\s+\S+\s+\S+\s+)*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", parts.get("BLOCKAGES", "")):
        box = [int(value) / units for value in match.groups()[1:]]
        blockages.append({"soft": bool(match.group(1)), "box": box})

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "special_layers": special_layers, "blockages": blockages}


def layer_number(name):
    return int(name[1:])


def placed_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(macro, orient):
    """Edge of the placed macro that holds its signal pins."""
    width, height = macro["size"]
    xs = []
    ys = []
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    side = None
    if xs and max(xs) < width * 0.1:
        side = "west"
    elif xs and min(xs) > width * 0.9:
        side = "east"
    elif ys and max(ys) < height * 0.1:
        side = "south"
    elif ys and min(ys) > height * 0.9:
        side = "north"
    flips = {"FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
             "S": {"west": "east", "east": "west", "south": "north", "north": "south"}}
    return flips.get(orient, {}).get(side, side)


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"  ok    {message}")
        else:
            self.failures += 1
            print(f"  FAIL  {message}")


def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + float(SETTINGS["row_height"]))


def check_settings(check, level):
    print("Settings")
    check.expect(math.isclose(float(SETTINGS["target_utilization"]), 0.54),
                 f"target utilization {SETTINGS['target_utilization']} is 0.54")
    top = "ekf_tracker" if level == "ekf_lane" else level
    lane_top = SETTINGS["signal_layers(ekf_lane)"].split("-")[1]
    top_top = SETTINGS[f"signal_layers({top})"].split("-")[1]
    check.expect(lane_top == "M6", f"lane signals route up to {lane_top}, M6 allowed")
    check.expect(top_top == "M7", f"top signals route up to {top_top}, M7 allowed")
    check.expect(float(SETTINGS["south_band_limit"]) <= 12.0 and float(SETTINGS["south_band_height"]) <= 12.0,
                 f"south band {SETTINGS['south_band_height']} um within 12 um")
    check.expect(float(SETTINGS["channel_width"]) <= 12.0, f"lane channels {SETTINGS['channel_width']} um within 12 um")


def check_layers(check, layout, level):
    print("Routing layers")
    top_signal = layer_number(SETTINGS[f"signal_layers({level})"].split("-")[1])
    top_supply = 6 if level == "ekf_lane" else 9
    above = sorted(layer for layer in layout["wire_layers"] if layer_number(layer) > top_signal)
    check.expect(not above, f"no signal wire above M{top_signal} ({', '.join(above) or 'none'})")
    high_pins = sorted({pin["layer"] for pin in layout["pins"].values()
                        if pin["layer"] and pin["layer"].startswith("M") and layer_number(pin["layer"]) > top_signal
                        and not pin["net"].startswith(("VDD", "VSS"))})
    check.expect(not high_pins, f"no signal pin above M{top_signal} ({', '.join(high_pins) or 'none'})")
    supply = sorted(layout["special_layers"], key=layer_number)
    check.expect(supply and layer_number(supply[-1]) <= top_supply,
                 f"supply grid on {', '.join(supply)}, up to M{top_supply}")
    if level == "ekf_lane":
        supply_pins = {pin["layer"] for pin in layout["pins"].values() if pin["net"] in ("VDD", "VSS")}
        check.expect(supply_pins == {"M6"}, f"supply pins on {', '.join(sorted(supply_pins))}, the M6 straps")


def cell_area(layout, macros):
    area = 0.0
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro is not None:
            area += macro["size"][0] * macro["size"][1]
    return area


def check_utilization(check, layout, scan_layout, macros):
    print("Utilization")
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({component["master"] for component in scan_layout["components"].values()
                      if component["master"] not in macros})
    check.expect(not unknown, f"every master has a LEF ({', '.join(unknown[:3]) or 'all'})")
    plain_flops = sum(component["master"].startswith("DFF") for component in scan_layout["components"].values())
    utilization = cell_area(scan_layout, macros) / core_area
    target = float(SETTINGS["target_utilization"])
    check.expect(plain_flops == 0, f"scan netlist: {plain_flops} plain flops left")
    check.expect(abs(utilization - target) <= TOLERANCE,
                 f"scan netlist utilization {100 * utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"
                 f" um core, target {100 * target:.0f}% +- {100 * TOLERANCE:.1f}")
    spares = {name: component for name, component in layout["components"].items() if is_spare(name)}
    spare_area = cell_area({"components": spares}, macros)
    placed = cell_area(layout, macros)
    print(f"  info  placed utilization after repair {100 * (placed - spare_area) / core_area:.1f}% of the design's cells,"
          f" {100 * placed / core_area:.1f}% with the spares")


def is_spare(name):
    return name.startswith(SETTINGS["spare_prefix"])


def check_spares(check, layout, macros):
    """Spare groups: fixed, every input on a tie cell of its own group, outputs open, flops off clocks and chains."""
    print("Spare cells")
    spares = {name: component for name, component in layout["components"].items() if is_spare(name)}
    groups = {re.match(r"(.*?\d+)_", name).group(1) for name in spares}
    loose = sorted(name for name, component in spares.items() if not component["fixed"])
    check.expect(groups and not loose, f"{len(groups)} groups, {len(spares)} cells, all fixed ({', '.join(loose[:3]) or 'none'} loose)")

    tie = SETTINGS["spare_tie"]
    pins_of = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            pins_of[(component, pin)] = net
    untied = []
    driven = []
    for name, component in spares.items():
        macro = macros[component["master"]]
        group = re.match(r"(.*?\d+)_", name).group(1)
        for pin, info in macro["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pins_of.get((name, pin))
            if info["direction"] == "INPUT":
                drivers = [other for other, other_pin in layout["nets"].get(net, [])
                           if other != name and layout["components"].get(other, {}).get("master") == tie]
                if len(drivers) != 1 or not drivers[0].startswith(group + "_"):
                    untied.append(f"{name}/{pin}")
            elif component["master"] != tie and net is not None:
                driven.append(f"{name}/{pin}")
    check.expect(not untied, f"every spare input on its group's tie cell ({', '.join(untied[:3]) or 'all'})")
    check.expect(not driven, f"spare outputs unconnected ({', '.join(driven[:3]) or 'all'})")
    flops = [name for name, component in spares.items() if component["master"].startswith(("DFF", "SDF"))]
    scan = [name for name in flops if spares[name]["master"].startswith("SDF")]
    check.expect(flops and not scan, f"{len(flops)} spare flops, none a scan flop ({', '.join(scan[:3]) or 'none'})")
    return set(flops)


def check_memories(check, layout, macros):
    print("Memories and keep-outs")
    core = core_box(layout)
    halo = float(SETTINGS["macro_halo"])
    snap = float(SETTINGS["x_grid"])
    buffer = macros[SETTINGS["hold_buffer"]]["size"]
    buffer_area = buffer[0] * buffer[1]
    memories = {name: component for name, component in layout["components"].items()
                if component["master"] == SETTINGS["sram_cell"]}
    check.expect(len(memories) == 3, f"{len(memories)} memories, 3 expected")
    boxes = []
    for name, component in sorted(memories.items()):
        macro = macros[component["master"]]
        orient = component["orient"]
        check.expect(orient in ORIENTS_ALLOWED,
                     f"{name} in {orient} ({ORIENTS_ALLOWED.get(orient, 'rotated')}), never rotated")
        box = placed_box(component, macro)
        boxes.append(box)
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}
        edges = sorted(edge for edge, gap in gaps.items() if -1e-6 <= gap <= snap)
        check.expect(bool(edges), f"{name} on the {'/'.join(edges) or 'no'} boundary")
        if "buffer" in name:
            check.expect("south" in edges, f"{name} (buffer) at the south edge")
        side = pin_side(macro, orient)
        check.expect(side is not None and side not in edges, f"{name} pins face {side}, into the lane")

        inputs = sum(1 for name, pin in macro["pins"].items()
                     if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT" and not name.endswith("clk"))
        height = box[3] - box[1]
        depth = inputs * float(SETTINGS["hold_buffers_per_pin"]) * buffer_area / (height * float(SETTINGS["keepout_fill"]))
        front = {"east": (box[2] + halo, box[1], box[2] + halo + depth, box[3]),
                 "west": (box[0] - halo - depth, box[1], box[0] - halo, box[3])}.get(side)
        covered = front and any(
            blockage["soft"] and blockage["box"][0] <= front[0] + 0.01 and blockage["box"][2] >= front[2] - 0.01
            and blockage["box"][1] <= front[1] + 0.01 and blockage["box"][3] >= front[3] - 0.01
            for blockage in layout["blockages"])
        check.expect(bool(covered), f"{name} keeps {depth:.2f} um in front of its pins free of logic")

    inside = 0
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro is None or macro["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + macro["size"][0], y0 + macro["size"][1]
        for box in boxes:
            if x0 < box[2] + halo - 1e-6 and x1 > box[0] - halo + 1e-6 and y0 < box[3] + halo - 1e-6 and y1 > box[1] - halo + 1e-6:
                inside += 1
    check.expect(inside == 0, f"{inside} cells within the {halo} um halo of a memory")


def pin_edge(pin, die):
    if pin["y"] is None:
        return None
    if pin["y"] <= die[1] + 1.0:
        return "south"
    if pin["y"] >= die[3] - 1.0:
        return "north"
    if pin["x"] <= die[0] + 1.0:
        return "west"
    return "east"


def check_lane_pins(check, layout):
    print("Pin sides")
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        for edge, pattern in LANE_EDGES:
            if re.match(pattern, name) and pin_edge(pin, layout["die"]) != edge:
                wrong.append(f"{name} on {pin_edge(pin, layout['die'])}")
    check.expect(not wrong, f"{len(layout['pins'])} pins on their edges ({', '.join(wrong[:5]) or 'all'})")


def check_top(check, layout, macros, lane_count, aspect):
    print("Lanes and regions")
    die = layout["die"]
    core = core_box(layout)
    lanes = sorted(((int(re.search(r"g_lane\\?\[(\d+)\\?\]", name).group(1)), name, component)
                    for name, component in layout["components"].items() if component["master"] == "ekf_lane"))
    count = len(lanes)
    if lane_count is None:
        check.expect(6 <= count <= 8, f"{count} lanes in the netlist")
    else:
        check.expect(count == lane_count, f"{count} lanes in the netlist, {lane_count} expected")
    check.expect(all(component["orient"] == "N" for _, _, component in lanes), "every lane in R0")
    boxes = [placed_box(component, macros["ekf_lane"]) for _, _, component in lanes]
    check.expect(all(boxes[i][0] < boxes[i + 1][0] for i in range(count - 1)), "lanes in index order from west to east")
    check.expect(len({round(box[1], 3) for box in boxes}) == 1, "lanes in one row")
    west = count // 2
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(count - 1) if i != west - 1]
    check.expect(0.0 < min(gaps) and max(gaps) <= 12.0,
                 f"channels between lanes {min(gaps):.2f} to {max(gaps):.2f} um, at most 12")
    open_channels = 0
    for i in range(count - 1):
        if i == west - 1:
            continue
        channel = (boxes[i][2], boxes[i][1], boxes[i + 1][0], boxes[i][3])
        open_channels += not any(
            blockage["soft"] and blockage["box"][0] <= channel[0] + 0.01 and blockage["box"][2] >= channel[2] - 0.01
            and blockage["box"][1] <= channel[1] + 0.01 and blockage["box"][3] >= channel[3] - 0.01
            for blockage in layout["blockages"])
    check.expect(open_channels == 0, f"channels kept free of logic ({open_channels} open)")
    band = boxes[0][1] - core[1]
    check.expect(band <= 12.0, f"south band {band:.2f} um, at most 12")
    spine = core[3] - boxes[0][3]
    check.expect(spine >= float(SETTINGS["spine_height"]) - 1e-6, f"spine {spine:.2f} um, from {SETTINGS['spine_height']}")
    central = (boxes[west - 1][2], boxes[west][0])
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    print(f"  info  outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({ratio:.2f}:1),"
          f" central region {central[1] - central[0]:.2f} um wide")
    if aspect is not None:
        check.expect(abs(ratio / aspect - 1) <= ASPECT_TOLERANCE,
                     f"aspect {ratio:.3f}:1 within {100 * ASPECT_TOLERANCE:.0f}% of {aspect:g}:1,"
                     f" die area {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2")

    print("Pin sides")
    wrong = []
    lane_bits = 256 // 8
    for name, pin in layout["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        edge = pin_edge(pin, layout["die"])
        bit = re.match(r"sym_data\[(\d+)\]$", name)
        if bit and int(bit.group(1)) // lane_bits < count:
            box = boxes[int(bit.group(1)) // lane_bits]
            if edge != "south" or not box[0] <= pin["x"] <= box[2]:
                wrong.append(f"{name} not under its lane")
        elif name in ("clk", "rst_n", "scan_en", "sym_valid", "sb_cfg"):
            if edge != "south" or not central[0] <= pin["x"] <= central[1]:
                wrong.append(f"{name} not south of the centre")
        elif name.startswith("st_"):
            if edge != "north" or not central[0] <= pin["x"] <= central[1]:
                wrong.append(f"{name} not north of the centre")
        elif edge != "south":
            wrong.append(f"{name} on {edge}")
    check.expect(not wrong, f"{len(layout['pins'])} pins on their edges ({', '.join(wrong[:5]) or 'all'})")
    return lanes


def chain_loads(layout, net, target):
    """Scan inputs and the target behind a net and the buffers and inverters that it drives, each with its
    polarity (repair may split a net with a pair of inverters)."""
    found = []
    pending = [(net, False)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for component, pin in layout["nets"].get(net, []):
            master = layout["components"].get(component, {}).get("master", "")
            if (component, pin) == target or (master.startswith("SDF") and pin == "SI"):
                found.append(((component, pin), inverted))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                pending.append((OUTPUTS.get((component, "Y")), inverted))
            elif master.startswith("INV") and pin == "A":
                pending.append((OUTPUTS.get((component, "Y")), not inverted))
    return found


def trace_chain(layout, start_net, target):
    """Follow a chain from a net through scan flops, buffers and inverter pairs to a target pin, or to a break."""
    flops = []
    net = start_net
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        loads = chain_loads(layout, net, target)
        if any(inverted for _, inverted in loads):
            return flops, "inverted"
        loads = [load for load, _ in loads]
        if loads == [target]:
            return flops, "reached"
        if len(loads) != 1:
            return flops, "break"
        flops.append(loads[0][0])
        net = OUTPUTS.get((loads[0][0], "QN"))
    return flops, "break"


def check_chains(check, layout, macros, level, lanes, spare_flops):
    print("Scan chains")
    global OUTPUTS
    OUTPUTS = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            OUTPUTS[(component, pin)] = net
    scan_in = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in layout["pins"]
                     if name.startswith("scan_in["))
    own = scan_in[-2:]
    chained = set()
    lengths = []
    for bit in own:
        flops, end = trace_chain(layout, layout["pins"][f"scan_in[{bit}]"]["net"], ("PIN", f"scan_out[{bit}]"))
        check.expect(end == "reached", f"chain {bit}: {len(flops)} flops from scan_in[{bit}] to scan_out[{bit}] ({end})")
        chained.update(flops)
        lengths.append(len(flops))
    flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDF")}
    check.expect(flops == chained, f"{len(chained)} of {len(flops)} scan flops on the level's own chains")
    check.expect(not spare_flops & chained, f"no spare flop on a chain ({len(spare_flops & chained)} found)")
    check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} balanced")
    if level != "ekf_lane":
        wrong = 0
        for index, name, _ in lanes:
            for bit in (0, 1):
                chain = 2 * index + bit
                into = layout["pins"].get(f"scan_in[{chain}]", {}).get("net")
                flops, end = trace_chain(layout, into, (name, f"scan_in[{bit}]"))
                wrong += end != "reached" or bool(flops)
                flops, end = trace_chain(layout, OUTPUTS.get((name, f"scan_out[{bit}]")), ("PIN", f"scan_out[{chain}]"))
                wrong += end != "reached" or bool(flops)
        check.expect(wrong == 0, f"lane chains 0 to {2 * len(lanes) - 1} reach their lanes ({wrong} wrong ends)")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=["ekf_lane", "ekf_tracker", "ekf_tracker8"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the lane's abstract")
    parser.add_argument("--scan-def", help="DEF of the scan netlist before placement, for utilization")
    parser.add_argument("--tolerance", type=float, default=0.015, help="allowed utilization error")
    parser.add_argument("--lanes", type=int, help="the number of lanes that a top must hold")
    parser.add_argument("--aspect", type=float, help="the aspect ratio, length to height, that a top must meet")
    args = parser.parse_args()

    global SETTINGS, TOLERANCE
    SETTINGS = read_settings(args.settings)
    TOLERANCE = args.tolerance
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs.append(os.path.join(platform, SETTINGS["sram_cell"] + ".lef"))
    print(f"Reading {args.def_file}")
    macros = read_lefs(lefs + args.lef)
    layout = read_def(args.def_file)

    check = Check()
    check_settings(check, args.level)
    check_layers(check, layout, args.level)
    lanes = []
    if args.level == "ekf_lane":
        scan_layout = read_def(args.scan_def) if args.scan_def else layout
        check_utilization(check, layout, scan_layout, macros)
        check_memories(check, layout, macros)
        check_lane_pins(check, layout)
    else:
        lanes = check_top(check, layout, macros, args.lanes, args.aspect)
    spare_flops = check_spares(check, layout, macros)
    check_chains(check, layout, macros, args.level, lanes, spare_flops)

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
