#!/usr/bin/env python3
"""Regional clock gates of pms in the workload simulation: closed when idle, open for commands."""
import argparse
import re
import sys
from pathlib import Path

CHANNELS = 4
LATENCY = 22
MIN_SPACING = 4 * CHANNELS
IDLE_SETTLE = 64
RING_FORWARD = 16
PACKET_BYTES = 13
MIN_IDLE_EDGES = 1000
SHARED = CHANNELS


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Gate query

def read_query(path):
    """Instance names that Yosys listed for select -list t:ICG*, by their name with '.' as the only separator."""
    names = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        found = re.fullmatch(r"pms/(\S+)", line.strip())
        if found:
            names[found.group(1).replace("/", ".")] = found.group(1)
    return names


def region_of(name):
    found = re.fullmatch(r"channel_slot\[(\d+)\]\.u_gate\.u_icg", name)
    if found:
        return int(found.group(1))
    if name == "u_gate_shared.u_icg":
        return SHARED
    return None


def gate_list(rtl_query, netlist_query):
    """The gates in region order, each with its RTL name and the name that the simulation reaches it by."""
    names = read_query(rtl_query)
    instances = {name: name for name in names}
    if netlist_query:
        routed = read_query(netlist_query)
        if sorted(routed) != sorted(names):
            fail(f"the netlist's clock gates {sorted(routed)} are not the RTL's {sorted(names)}")
        instances = {name: "\\" + routed[name] + " " for name in names}
    if not names:
        fail(f"no clock gate in {rtl_query}")
    regions = {}
    for name in names:
        region = region_of(name)
        if region is None:
            fail(f"clock gate {name} belongs to no region")
        if region in regions:
            fail(f"two clock gates in one region: {regions[region]} and {name}")
        regions[region] = name
    missing = [region for region in range(CHANNELS + 1) if region not in regions]
    if missing:
        fail(f"no clock gate found for {', '.join(region_label(region) for region in missing)}")
    return [(regions[region], instances[regions[region]]) for region in range(CHANNELS + 1)]


def region_label(region):
    return "the shared region" if region == SHARED else f"channel {region}"


def write_pins(gates, path):
    lines = []
    for index, (_, instance) in enumerate(gates):
        lines.append(f"assign enable[{index}] = pms_tb.dut.{instance}.ENA;")
        lines.append(f"assign gated[{index}] = pms_tb.dut.{instance}.GCLK;")
    Path(path).write_text("\n".join(lines) + "\n")


# Simulation log

def read_log(path):
    log = {"edges": {}, "commands": [], "reports": [], "ring": [], "resets": [], "figures": {}, "verdict": None,
           "period_ps": None}
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "G" and len(fields) == 4:
                enable = [int(bit) for bit in reversed(fields[2])]
                passed = [int(bit) for bit in reversed(fields[3])]
                if len(enable) != CHANNELS + 1 or len(passed) != CHANNELS + 1:
                    raise ValueError
                log["edges"][int(fields[1])] = (enable, passed)
            elif fields[0] == "C" and len(fields) == 3:
                log["commands"].append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "V" and len(fields) == 3:
                log["reports"].append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "R" and len(fields) == 3:
                log["ring"].append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "S" and len(fields) == 3 and re.fullmatch(r"[01]{3}", fields[2]):
                log["resets"].append((int(fields[1]), fields[2]))
            elif fields[0] == "P" and len(fields) == 2:
                log["period_ps"] = int(fields[1])
            elif fields[0] == "FIGURE" and len(fields) == 3:
                log["figures"][fields[1]] = float(fields[2])
            elif line.startswith("BENCH PASS"):
                log["verdict"] = "pass"
            elif line.startswith("BENCH FAIL"):
                log["verdict"] = "fail"
        except ValueError:
            fail(f"unreadable line {number} of {path}: {line}")
    if log["verdict"] != "pass":
        fail(f"the workload bench did not pass in {path}")
    for key in ("idle_start_ns", "idle_end_ns"):
        if key not in log["figures"]:
            fail(f"no FIGURE {key} in {path}")
    if not log["edges"]:
        fail(f"no gate state in {path}")
    if not log["period_ps"]:
        fail(f"no clk_syn period in {path}")
    first, last = min(log["edges"]), max(log["edges"])
    if len(log["edges"]) != last - first + 1:
        fail(f"gate state missing for {last - first + 1 - len(log['edges'])} clk_syn edges in {path}")
    return log


# Activity from the ports

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_commands(commands, resets):
    """Well-formed commands with their start cycle s0 and last cycle, after the interface's malformed rules."""
    accepted = []
    last_start = {}
    last_pulse = {}
    for edge, word in commands:
        channel, opcode, delay = field(word, 0, 3), field(word, 3, 2), field(word, 5, 2)
        base, half, flat = field(word, 7, 10), field(word, 17, 11), field(word, 28, 12)
        if opcode > 1 or channel >= CHANNELS or delay == 3:
            continue
        pulse = opcode == 0
        if pulse and (half == 0 or half > 1024 or base + half > 1024 or 2 * half + flat < MIN_SPACING):
            continue
        start = edge + LATENCY + delay
        if last_start.get(channel) == start:
            continue
        if pulse and channel in last_pulse and start < last_pulse[channel] + MIN_SPACING:
            continue
        last_start[channel] = start
        if pulse:
            last_pulse[channel] = start
        end = start + 2 * half + flat if pulse else start
        accepted.append({"edge": edge, "channel": channel, "pulse": pulse, "start": start, "end": end})

    # A pulse to a channel that is playing ends the earlier pulse at its own start.
    for channel in range(CHANNELS):
        mine = [command for command in accepted if command["channel"] == channel and command["pulse"]]
        for earlier, later in zip(mine, mine[1:]):
            earlier["end"] = min(earlier["end"], later["start"])
    return accepted


def decode_packets(ring, ring_period_ps):
    """Ring accesses that the block takes, with the clk_ring times of their first byte and of byte 12."""
    packets = []
    current = None
    for time, byte in ring:
        if byte & 0x100:
            current = [time, [byte & 0xff]]
        elif current is not None:
            current[1].append(byte & 0xff)
            if len(current[1]) == PACKET_BYTES:
                packets.append((current[0], time, current[1]))
                current = None
    accesses = []
    for first, last, data in packets:
        hops, opcode, address = data[0], data[1] & 3, (data[2] << 8) | data[3]
        if opcode == 3 or (opcode != 2 and hops != 0):
            continue
        kind, channel = address >> 12, (address >> 8) & 0xf
        channels = []
        if channel < CHANNELS or channel == 0xf:
            targets = list(range(CHANNELS)) if channel == 0xf else [channel]
            if kind in (2, 3, 4) or (kind == 1 and opcode != 0 and (address & 0xff) <= 4):
                channels = targets
        accesses.append({"first": first, "done": last + RING_FORWARD * ring_period_ps, "channels": channels,
                         "address": address, "opcode": opcode})
    return accesses


def pair_reports(pulses, reports):
    """The clk_syn edge at which the second word of each pulse's report left the port, in channel order."""
    second_words = {}
    for edge, word in reports:
        if field(word, 3, 1):
            second_words.setdefault(field(word, 0, 3), []).append(edge)
    for channel in range(CHANNELS):
        mine = [pulse for pulse in pulses if pulse["channel"] == channel]
        words = second_words.get(channel, [])
        if len(words) != len(mine):
            fail(f"channel {channel}: {len(mine)} pulses but {len(words)} reports")
        for pulse, edge in zip(mine, words):
            pulse["report"] = edge


def reset_spans(resets):
    """Times in ps at which any reset input is low, from time 0 when one starts low."""
    spans = []
    low_since = None
    for time, levels in resets:
        if "0" in levels and low_since is None:
            low_since = time
        elif "0" not in levels and low_since is not None:
            spans.append((low_since, time))
            low_since = None
    if low_since is not None:
        spans.append((low_since, float("inf")))
    return spans


def activity(commands, accesses, resets, period_ps, last_edge):
    """Intervals of clk_syn edges in which each region has work, from the specification's rules."""
    intervals = {region: [] for region in range(CHANNELS + 1)}
    for command in commands:
        intervals[command["channel"]].append((command["edge"], command["end"]))
        shared_end = command.get("report", command["start"])
        intervals[SHARED].append((command["edge"], max(shared_end, command["start"])))
    for access in accesses:
        span = (access["first"] // period_ps, -(-access["done"] // period_ps))
        intervals[SHARED].append(span)
        for channel in access["channels"]:
            intervals[channel].append(span)
    for low, high in reset_spans(resets):
        high = min(high, (last_edge + 1) * period_ps)
        for region in intervals:
            intervals[region].append((low // period_ps, -(-high // period_ps)))
    return intervals


# Judgement

def judge(log_path, gates, label, emit=print):
    log = read_log(log_path)
    edges = log["edges"]
    period_ps = log["period_ps"]
    ring_times = [time for time, _ in log["ring"]]
    if len(ring_times) < 2:
        fail("no clk_ring edges in the log")
    ring_period_ps = round((ring_times[-1] - ring_times[0]) / (len(ring_times) - 1))
    idle_start = round(log["figures"]["idle_start_ns"] * 1000 / period_ps)
    idle_end = round(log["figures"]["idle_end_ns"] * 1000 / period_ps)
    if idle_start not in edges or idle_end - 1 not in edges:
        fail(f"the log does not cover the idle window, edges {idle_start} to {idle_end}")

    # A reset after power-up abandons or cuts the work in flight, which these
    # rules do not follow, so such a run is refused rather than judged.
    spans = reset_spans(log["resets"])
    if len(spans) != 1 or spans[0][0] != 0:
        fail(f"resets other than the one at power-up in {log_path}: {spans}")

    # Port transfers count only outside resets, because the outputs are not
    # defined before a reset has acted (a netlist starts from random state).
    in_reset = reset_spans(log["resets"])
    transfers = {key: [(edge, word) for edge, word in log[key]
                       if not any(low <= edge * period_ps <= high for low, high in in_reset)]
                 for key in ("commands", "reports")}
    commands = decode_commands(transfers["commands"], log["resets"])
    pulses = [command for command in commands if command["pulse"]]
    pair_reports(pulses, transfers["reports"])
    accesses = decode_packets(log["ring"], ring_period_ps)
    intervals = activity(commands, accesses, log["resets"], period_ps, max(edges))
    emit(f"{label}: {len(transfers['commands'])} commands accepted, {len(commands)} well-formed ({len(pulses)} pulses), "
          f"{len(transfers['reports'])} report words, {len(accesses)} ring accesses taken; idle window edges "
          f"{idle_start} to {idle_end}")

    # The observation is read at both pins of every gate, and they must agree.
    for edge, (enable, passed) in edges.items():
        if enable != passed:
            fail(f"edge {edge}: gated clock edges {passed} disagree with the enables {enable}")

    status = 0
    for region, (name, _) in enumerate(gates):
        spans = sorted(intervals[region])

        # Closed once the settling time after the last activity has passed
        required = []
        latest_end = None
        before = {}
        index = 0
        for edge in range(idle_start, idle_end):
            while index < len(spans) and spans[index][0] <= edge:
                latest_end = spans[index][1] if latest_end is None else max(latest_end, spans[index][1])
                index += 1
            if latest_end is None or edge > latest_end + IDLE_SETTLE:
                required.append(edge)
                before[edge] = latest_end
        open_edges = [edge for edge in required if edges[edge][1][region]]

        def since(edge):
            if before[edge] is None:
                return "with no activity before it"
            return f"{edge - before[edge]} cycles after the region's last activity (limit {IDLE_SETTLE})"

        # Measured closing delay after the last activity before the idle window's end
        ended = max((end for begin, end in spans if begin < idle_end), default=None)
        last_open = max((edge for edge in range(idle_start, idle_end) if edges[edge][1][region]), default=None)
        idle_open = sum(edges[edge][1][region] for edge in range(idle_start, idle_end))

        # Open for the commands
        if region == SHARED:
            wanted = []
            for pulse in pulses:
                window = range(pulse["end"] - 1, pulse["report"] + 1)
                if not any(edges.get(edge, (None, [0] * (CHANNELS + 1)))[1][region] for edge in window):
                    wanted.append(pulse)
            opens = f"passes an edge between the last sample and the report for {len(pulses) - len(wanted)} of " \
                    f"{len(pulses)} pulses"
            missed = [f"the pulse accepted at edge {pulse['edge']} on channel {pulse['channel']}" for pulse in wanted]
            judged = len(pulses)
        else:
            mine = [command for command in commands if command["channel"] == region]
            missed = []
            woken = sum(1 for command in mine if command["edge"] + 1 in edges and not edges[command["edge"] + 1][1][region])
            for command in mine:
                for edge in range(command["edge"] + 2, command["end"] + 1):
                    if edge in edges and not edges[edge][1][region]:
                        missed.append(f"edge {edge} of the command accepted at edge {command['edge']}")
                        break
            judged = len(mine)
            opens = f"open from the second edge after acceptance to the last for {len(mine) - len(missed)} of " \
                    f"{len(mine)} commands, {woken} of them from a closed gate"

        if last_open is None:
            closing = "never open in the idle window"
        else:
            closing = f"open at {idle_open} idle edges, the last at edge {last_open}"
            if ended is not None:
                closing += f" (its last activity ends at edge {ended})"
        emit(f"{label}: {region_label(region)} ({name}): closed at {len(required) - len(open_edges)} of "
              f"{len(required)} idle edges past the {IDLE_SETTLE}-cycle limit, {closing}; {opens}")
        if len(required) < MIN_IDLE_EDGES:
            emit(f"FAIL {label}: {region_label(region)} gate: only {len(required)} idle-window edges past the "
                  f"settling limit, fewer than {MIN_IDLE_EDGES}, so no idle window was reached")
            status = 1
        if open_edges:
            emit(f"FAIL {label}: {region_label(region)} gate {name} open at {len(open_edges)} of {len(required)} "
                  f"idle edges where it must be closed, first at edge {open_edges[0]}, {since(open_edges[0])}")
            status = 1
        if missed:
            emit(f"FAIL {label}: {region_label(region)} gate {name} closed where it must be open, for "
                 f"{len(missed)} of {judged} commands, first at {missed[0]}")
            status = 1
    return status


def edited_log(log_path, out_path, region, first, last):
    """A copy of the log with one gate held closed from edge first to edge last."""
    lines = []
    for line in Path(log_path).read_text(errors="replace").splitlines():
        fields = line.split()
        if fields and fields[0] == "G" and len(fields) == 4 and first <= int(fields[1]) <= last:
            bits = [list(fields[2]), list(fields[3])]
            for vector in bits:
                vector[CHANNELS - region] = "0"
            line = f"G {fields[1]} {''.join(bits[0])} {''.join(bits[1])}"
        lines.append(line)
    Path(out_path).write_text("\n".join(lines) + "\n")


def self_test_open(log_path, gates, folder):
    """The open rules must fail on this run's log with one wake and one report window taken away."""
    log = read_log(log_path)
    in_reset = reset_spans(log["resets"])
    commands = decode_commands([(edge, word) for edge, word in log["commands"]
                                if not any(low <= edge * log["period_ps"] <= high for low, high in in_reset)],
                               log["resets"])
    if not commands:
        fail("self-test: no command to take a wake from")
    first = commands[0]
    pulse = [command for command in commands if command["pulse"]][-1]
    last_edge = max(log["edges"])
    cases = [(first["channel"], first["edge"] + 2, first["edge"] + 2, f"{region_label(first['channel'])} gate .* closed where"),
             (SHARED, pulse["end"] - 1, last_edge, "the shared region gate .* closed where")]
    Path(folder).mkdir(parents=True, exist_ok=True)
    status = 0
    for index, (region, low, high, expected) in enumerate(cases):
        path = Path(folder, f"open_{index}.log")
        edited_log(log_path, path, region, low, high)
        output = []
        result = judge(path, gates, "self-test", emit=output.append)
        text = "\n".join(output)
        found = re.search(rf"^FAIL self-test: {expected}.*$", text, re.M)
        if result == 0 or not found:
            print(f"FAIL self-test: {region_label(region)} held closed from edge {low} to {high} did not fail the "
                  f"open rule")
            status = 1
        else:
            print(f"self-test: {region_label(region)} held closed from edge {low} to {high} fails: "
                  f"{found.group(0).removeprefix('FAIL self-test: ')}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="gate list and pin include from the Yosys queries")
    pins.add_argument("rtl_query")
    pins.add_argument("--netlist-query")
    pins.add_argument("--include", required=True)
    check = commands.add_parser("judge", help="judge a simulation log")
    check.add_argument("rtl_query")
    check.add_argument("log")
    check.add_argument("--netlist-query")
    check.add_argument("--label", default="gate-check")
    check.add_argument("--self-test", metavar="FOLDER", help="then edit the log so that each open rule must fail")
    arguments = parser.parse_args()

    gates = gate_list(arguments.rtl_query, arguments.netlist_query)
    if arguments.command == "pins":
        write_pins(gates, arguments.include)
        for region, (name, instance) in enumerate(gates):
            print(f"gate {region_label(region)}: {name} ({instance.strip()})")
        return 0
    status = judge(arguments.log, gates, arguments.label)
    print(f"{arguments.label}: {'PASS' if status == 0 else 'FAIL'}")
    if status == 0 and arguments.self_test:
        status = self_test_open(arguments.log, gates, arguments.self_test)
    return status


if __name__ == "__main__":
    sys.exit(main())
