#!/usr/bin/env python3
"""Hold a placed pms DEF and the flow settings to the floorplan and scan targets."""
import argparse
import glob
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# the kit's memories have their pins on M4, the first centred 60 nm above the origin
M4_TRACK_ORIGIN = 0.012
M4_TRACK_STEP = 0.048
M4_PIN_CENTRE = 0.060
SHARED_SHARE = 0.12
TARGET_RATIO = 5.0
TARGET_UTILISATION = 0.52
UTILISATION_TOLERANCE = 0.04
MACRO_ORIENTS = {"N", "FN", "FS", "S"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# pin plan (flow/scripts/pins.tcl): M5 north and south, M4 west and east
M5_TRACK_ORIGIN = 0.012
M5_TRACK_STEP = 0.048
PIN_DEPTH = 0.084
BUS_PITCH = 0.240
FLUX_PITCH = 0.960
EDGE_PITCH = 0.960
CLOCK_PITCH = 0.960
RING_HEIGHT = 0.755
PIN_TOLERANCE = 0.001
SUPPLY_LAYER = "M8"


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            included = re.match(r"\s*include\s+\$\(PMS_FLOW\)/(\S+)", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y, 1) * ROW_HEIGHT * units) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name, master, status, int(x) / units, int(y) / units, orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            if name:
                location = None
                if placed:
                    x, y = int(placed.group(1)), int(placed.group(2))
                    if shape:
                        x0, y0, x1, y1 = (int(value) for value in shape.groups())
                        x, y = x + (x0 + x1) / 2, y + (y0 + y1) / 2
                    location = (x / units, y / units)
                pins.append((name.group(1), layer.group(1) if layer else None, location,
                             use.group(1) if use else "SIGNAL"))
    return die, rows, components, pins


def channel_of(name):
    name = name.replace("\\", "")
    for pattern in (r"u_channel_(\d+)[./]", r"u_channel\[(\d+)\]", r"\[(\d+)\]\.u_channel[./]"):
        match = re.search(pattern, name)
        if match:
            return int(match.group(1))
    return -1


def regions(core_left, core_right, channel_count):
    core_width = core_right - core_left
    shared_sites = round(SHARED_SHARE * core_width / SITE_WIDTH)
    channel_sites = int((core_width / SITE_WIDTH - shared_sites) / channel_count)
    shared_sites = round(core_width / SITE_WIDTH) - channel_count * channel_sites
    west = (channel_count + 1) // 2
    spans = {}
    left = core_left
    for channel in range(channel_count):
        if channel == west:
            spans["shared"] = (left, left + shared_sites * SITE_WIDTH)
            left = spans["shared"][1]
        spans[channel] = (left, left + channel_sites * SITE_WIDTH)
        left = spans[channel][1]
    if "shared" not in spans:
        spans["shared"] = (left, left + shared_sites * SITE_WIDTH)
    return spans


def on_track(value, origin, step):
    return origin + round((value - origin) / step) * step


def bits(base, count, first=0):
    return [f"{base}[{bit}]" for bit in range(first, count)]


def planned_pins(die, spans, channel_count):
    """Pin name to (edge, layer, x, y) of the pin centre, as the pin plan places it."""
    plan = {}

    def bus(edge, first, pitch, names):
        for index, name in enumerate(names):
            position = first + index * pitch
            if edge == "north":
                plan[name] = (edge, "M5", position, die[3] - PIN_DEPTH / 2)
            elif edge == "south":
                plan[name] = (edge, "M5", position, die[1] + PIN_DEPTH / 2)
            elif edge == "west":
                plan[name] = (edge, "M4", die[0] + PIN_DEPTH / 2, position)
            else:
                plan[name] = (edge, "M4", die[2] - PIN_DEPTH / 2, position)

    shared = spans["shared"]
    middle = on_track((shared[0] + shared[1]) / 2, M5_TRACK_ORIGIN, M5_TRACK_STEP)
    bus("north", middle - 3 * CLOCK_PITCH, CLOCK_PITCH,
        ["rst_seq_n", "rst_syn_n", "clk_seq", "clk_syn", "clk_ring", "rst_ring_n"])
    commands = bits("cmd_data", 72) + ["cmd_valid", "cmd_ready"]
    bus("north", middle - 4 * CLOCK_PITCH - (len(commands) - 1) * BUS_PITCH, BUS_PITCH, commands)
    bus("north", middle + 4 * CLOCK_PITCH, BUS_PITCH, ["vz_valid"] + bits("vz_data", 28) + ["vz_ready"])
    for channel in range(channel_count):
        span = spans[channel]
        centre = on_track((span[0] + span[1]) / 2, M5_TRACK_ORIGIN, M5_TRACK_STEP)
        bus("south", centre - 8 * FLUX_PITCH, FLUX_PITCH,
            bits("flux_code", 16 * (channel + 1), 16 * channel) + [f"flux_valid[{channel}]"])
    ring_first = on_track(die[1] + RING_HEIGHT * (die[3] - die[1]), M4_TRACK_ORIGIN, M4_TRACK_STEP)
    bus("west", ring_first, EDGE_PITCH, bits("ring_in", 9))
    bus("east", ring_first, EDGE_PITCH, bits("ring_out", 9))
    scan = bits("scan_out", 16) + bits("scan_in", 16) + ["scan_en"]
    bus("west", ring_first - len(scan) * EDGE_PITCH, EDGE_PITCH, scan)
    return plan


def pin_side(location, die, tolerance=0.5):
    x, y = location
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def check(args):
    failures = []
    settings = read_config(args.config)
    platform = os.path.join(args.flow_home, "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram7_256x34", "fakeram_256x64", "fakeram7_128x64")]
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins = read_def(args.def_file)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    print(f"die {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")
    if abs(ratio - TARGET_RATIO) > 0.01 * TARGET_RATIO:
        failures.append(f"die ratio {ratio:.3f}, not {TARGET_RATIO:.0f}:1")
    if not rows:
        failures.append("no placement rows")
        return failures
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilisation: cells, taps and macros over the core
    used = 0.0
    macros = []
    cells = []
    for component in components:
        name, master = component[0], component[1]
        if master not in sizes:
            failures.append(f"{name}: master {master} is in no LEF")
            continue
        cell_width, cell_height, kind = sizes[master]
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += cell_width * cell_height
        if kind.startswith("BLOCK"):
            macros.append(component)
        elif "WELLTAP" not in kind and not master.startswith("TAPCELL"):
            cells.append(component)
    utilisation = used / core_area
    print(f"utilisation {100 * utilisation:.1f}% of {core_area:.0f} um2")
    if abs(utilisation - TARGET_UTILISATION) > UTILISATION_TOLERANCE:
        failures.append(f"utilisation {100 * utilisation:.1f}%, target {100 * TARGET_UTILISATION:.0f}%")

    # Macros: orientation, region, north edge, grid
    channel_count = sum(1 for component in macros if component[1] == "fakeram_256x64")
    if channel_count == 0 or len(macros) != 3 * channel_count:
        failures.append(f"{len(macros)} memories for {channel_count} channels")
    spans = regions(core[0], core[2], max(channel_count, 1))
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keep_outs = []
    for name, master, status, x, y, orient in macros:
        macro_width, macro_height, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        if orient not in MACRO_ORIENTS:
            failures.append(f"{name} is turned {orient}")
        if status not in ("FIXED", "FIRM"):
            failures.append(f"{name} is {status}, not fixed")
        channel = channel_of(name)
        if channel not in spans:
            failures.append(f"{name} belongs to no channel")
        else:
            left, right = spans[channel]
            if x < left - 1e-3 or x + macro_width > right + 1e-3:
                failures.append(f"{name} leaves the region of channel {channel}")
        # A memory may sit up to eight rows down, the step at which its pins
        # return to the M4 track grid.
        if core[3] - (y + macro_height) > 8 * ROW_HEIGHT + 1e-3 or y + macro_height > core[3] + 1e-3:
            failures.append(f"{name} is not against the north edge")
        if abs(math.remainder(y - M4_TRACK_ORIGIN + M4_PIN_CENTRE, M4_TRACK_STEP)) > 1e-3:
            failures.append(f"{name} has its pins off the M4 tracks")
        if abs(math.remainder(x - core[0], SITE_WIDTH)) > 1e-3 or abs(math.remainder(y - core[1], ROW_HEIGHT)) > 1e-3:
            failures.append(f"{name} is off the placement grid")
        keep_outs.append((name, x - halo_x, y - halo_y, x + macro_width + halo_x, y + macro_height + halo_y))

    # Keep-outs: no cell centre in a macro or its halo
    intruders = 0
    for name, master, status, x, y, orient in cells:
        cell_width, cell_height, _ = sizes[master]
        center_x, center_y = x + cell_width / 2, y + cell_height / 2
        for box in keep_outs:
            if box[1] < center_x < box[3] and box[2] < center_y < box[4]:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} lies in the keep-out of {box[0]}")
    if intruders > 5:
        failures.append(f"{intruders} cells in macro keep-outs in all")

    # Pins at the positions of the pin plan
    channel_count = len([key for key in spans if key != "shared"])
    plan = planned_pins(die, spans, channel_count)
    seen = set()
    moved = 0
    for name, layer, location, use in pins:
        if use in ("POWER", "GROUND"):
            if layer != SUPPLY_LAYER:
                failures.append(f"supply pin {name} on {layer}, not {SUPPLY_LAYER}")
            continue
        name = name.replace("\\", "")
        if location is None:
            failures.append(f"pin {name} is not placed")
            continue
        if name not in plan:
            failures.append(f"pin {name} is not in the pin plan")
            continue
        seen.add(name)
        edge, planned_layer, x, y = plan[name]
        side = pin_side(location, die)
        if side != edge or layer != planned_layer \
                or abs(location[0] - x) > PIN_TOLERANCE or abs(location[1] - y) > PIN_TOLERANCE:
            moved += 1
            if moved <= 10:
                failures.append(f"pin {name} is {side} on {layer} at {location[0]:.3f} {location[1]:.3f}, "
                                f"planned {edge} on {planned_layer} at {x:.3f} {y:.3f}")
    if moved > 10:
        failures.append(f"{moved} pins away from the pin plan in all")
    missing = sorted(set(plan) - seen)
    if missing:
        failures.append(f"{len(missing)} planned pins not placed, such as {missing[0]}")

    # Routing layers in the flow settings
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0] or settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        failures.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')}..{settings.get('MAX_ROUTING_LAYER')}, "
                        f"not {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")

    # Scan: every flop a scan flop
    plain = [component for component in cells if re.match(r"DFF|DHL|DLL", component[1])]
    scan = [component for component in cells if component[1].startswith("SDF")]
    print(f"flops: {len(scan)} scan, {len(plain)} plain")
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0][0]} ({plain[0][1]})")
    if not scan:
        failures.append("no scan flop")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    for path in (args.def_file, args.config):
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            return 2
    failures = check(args)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
