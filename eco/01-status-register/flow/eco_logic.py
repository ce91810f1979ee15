#!/usr/bin/env python3
"""Functional ECO: the smallest netlist patch that turns a routed netlist into a new synthesized one.

Both netlists are flat, as OpenROAD writes them. Registers, memories and ports are the cut points, and
they keep their names from synthesis to layout. Every net of both netlists gets a signature from a
bit-parallel simulation of the same random cut-point values. The patch re-drives the most upstream
named nets whose function changed, builds their new logic from the synthesized cells, and reuses every
routed net whose signature the new logic needs. The patched netlist is simulated again on other values
before the patch is written.
"""
import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# Liberty
def read_liberty(paths):
    """Each cell's output functions, its input pins, its clock pins and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            if name in cells:
                continue
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            inputs, outputs, clocks = [], {}, set()
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                chunk = body[pin.end():pin.end() + 4000]
                stop = re.search(r"\n\s*(timing|internal_power)\s*\(", chunk)
                head = chunk[:stop.start()] if stop else chunk
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                    if re.search(r"clock\s*:\s*\"?true", head):
                        clocks.add(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", head)
                    outputs[pin_name] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs, "clocks": clocks, "sequential": sequential}
    return cells


def compile_function(expression, inputs):
    """A Liberty function as a Python function of numpy words."""
    text = expression.strip()
    if text in ("0", "1"):
        value = text
        return lambda pins: (np.full(WORDS, ALL_ONES) if value == "1" else np.zeros(WORDS, np.uint64))
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*&+|^()]|\S", text)
    python = []
    previous = None
    for token in tokens:
        operand_before = previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in (")", "'"))
        if token == "'":
            python.append("^ALL")
        elif token == "!":
            if operand_before:
                python.append("&")
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token == "^":
            python.append("^")
        elif token == "(":
            if operand_before:
                python.append("&")
            python.append("(")
        elif token == ")":
            python.append(")")
        elif re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise ValueError(f"function {expression}: unknown pin {token}")
            if operand_before:
                python.append("&")
            python.append(f"p[{token!r}]")
        else:
            raise ValueError(f"function {expression}: unparsed token {token}")
        previous = token
    code = compile("".join(python), expression, "eval")
    return lambda pins: eval(code, {"ALL": ALL_ONES}, {"p": pins})


# Netlists
def read_netlist(path):
    """Ports, and each instance's master and pin connections, from OpenROAD's write_verilog."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            name = declaration.group(5).strip().lstrip("\\").strip()
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
            else:
                ports[name] = declaration.group(1)
        elif head == "wire":
            continue
        elif head == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:80]}")
            master, name, connections = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip().lstrip("\\")
                if net:
                    pins[pin] = net
            instances[name] = {"master": master, "pins": pins}
    return ports, instances


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port_dir in self.ports.items():
            if port_dir == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, instance in self.instances.items():
            cell = self.library.get(instance["master"])
            for pin, net in instance["pins"].items():
                if cell is None:
                    if pin in self.macro_outputs(instance["master"]):
                        self.driver[net] = ("macro", name, pin)
                    else:
                        self.loads[net].append((name, pin))
                elif pin in cell["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    macro_pins = {}

    def macro_outputs(self, master):
        return self.macro_pins.get(master, set())


def read_macro_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            pins = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    pins.add(pin.group(1))
            outputs[macro.group(1)] = pins
    return outputs


# Simulation
def state_key(netlist, instance_name, pin):
    """Cut-point key: a register's state, whichever polarity the pin gives, or a macro's output."""
    instance = netlist.instances[instance_name]
    cell = netlist.library.get(instance["master"])
    if cell is not None and cell["sequential"] and pin in ("Q", "QN"):
        return ("state", instance_name), pin == "QN"
    return ("out", instance_name, pin), False


class Stimulus:
    def __init__(self, seed, held):
        self.seed = seed
        self.held = held
        self.values = {}
        # Each block of words has its own density of ones, so that wide equality compares
        # (an address decode, say) are met in some patterns.
        densities = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]
        self.densities = np.repeat(densities, WORDS // len(densities))

    def value(self, key):
        if key not in self.values:
            if key[0] == "port" and key[1] in self.held:
                self.values[key] = np.full(WORDS, ALL_ONES) if self.held[key[1]] else np.zeros(WORDS, np.uint64)
            else:
                digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
                generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
                bits = generator.random((WORDS, 64)) < self.densities[:, None]
                self.values[key] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
        return self.values[key]


def simulate(netlist, stimulus, functions, overrides=None):
    """Every net's words; overrides give some nets fixed words in place of their drivers."""
    overrides = overrides or {}
    values = {}
    state = {}

    def source(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        return driver

    order = []
    visiting = set()
    for start in list(netlist.driver):
        if start in values or start in visiting:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            if net in overrides:
                values[net] = overrides[net]
                continue
            driver = source(net)
            if driver[0] == "undriven":
                values[net] = np.zeros(WORDS, np.uint64)
                continue
            if driver[0] == "port":
                values[net] = stimulus.value(("port", driver[1]))
                continue
            if driver[0] == "macro":
                values[net] = stimulus.value(("out", driver[1], driver[2]))
                continue
            instance_name, pin = driver
            instance = netlist.instances[instance_name]
            cell = netlist.library[instance["master"]]
            if cell["sequential"]:
                key, inverted = state_key(netlist, instance_name, pin)
                words = stimulus.value(key)
                values[net] = ~words if inverted else words
                continue
            inputs = [instance["pins"].get(name) for name in cell["inputs"]]
            if not expanded:
                if net in visiting:
                    raise ValueError(f"combinational loop through {net}")
                visiting.add(net)
                stack.append((net, True))
                for input_net in inputs:
                    if input_net is not None and input_net not in values:
                        stack.append((input_net, False))
                continue
            visiting.discard(net)
            pins = {}
            for name, input_net in zip(cell["inputs"], inputs):
                pins[name] = values[input_net] if input_net is not None else np.zeros(WORDS, np.uint64)
            values[net] = functions[instance["master"]][pin](pins)
    return values


def compare_points(netlist):
    """Register, memory and output inputs by name, with the net on each."""
    points = {}
    for name, instance in netlist.instances.items():
        cell = netlist.library.get(instance["master"])
        if cell is None:
            for pin, net in instance["pins"].items():
                if pin not in netlist.macro_outputs(instance["master"]) and pin.lower() not in ("clk", "clock"):
                    points[("pin", name, pin)] = net
        elif cell["sequential"]:
            for pin in cell["inputs"]:
                if pin in cell["clocks"] or pin in ("SI", "SE") or pin not in instance["pins"]:
                    continue
                points[("pin", name, pin)] = instance["pins"][pin]
    for name, port_dir in netlist.ports.items():
        if port_dir == "output":
            points[("port", name)] = name
    return points


def is_buffer(netlist, instance_name):
    instance = netlist.instances.get(instance_name)
    if instance is None:
        return False
    cell = netlist.library.get(instance["master"])
    if cell is None or cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    function = next(iter(cell["outputs"].values())) or ""
    return function.replace("(", "").replace(")", "").strip() == cell["inputs"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="new synthesized netlist, flat")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--hold", default="scan_en=0", help="ports held, name=value,...")
    parser.add_argument("--inserted", default="scan_in*,scan_out*",
                        help="ports that the layout added or rewired, not compared")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-new-loads", type=int, default=8,
                        help="new loads on one start net beyond which they get a buffer")
    parser.add_argument("--buffer", default="BUFx4f_ASAP7_75t_R")
    parser.add_argument("--patch", required=True, help="edit list for the database")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    Netlist.macro_pins = read_macro_outputs(arguments.lef)
    start = Netlist(arguments.start, library)
    synth = Netlist(arguments.synth, library)
    held = {}
    for item in filter(None, arguments.hold.split(",")):
        port, value = item.split("=")
        held[port] = int(value)

    functions = {}
    for netlist in (start, synth):
        for instance in netlist.instances.values():
            master = instance["master"]
            cell = library.get(master)
            if cell is None or cell["sequential"] or master in functions:
                continue
            functions[master] = {pin: compile_function(function, cell["inputs"])
                                 for pin, function in cell["outputs"].items() if function is not None}

    if arguments.buffer not in library:
        sys.exit(f"eco_logic: no buffer {arguments.buffer} in the Liberty files")
    buffer_cell = library[arguments.buffer]
    functions[arguments.buffer] = {pin: compile_function(function, buffer_cell["inputs"])
                                   for pin, function in buffer_cell["outputs"].items()}

    report = []

    # Cut points
    def registers(netlist):
        return {name for name, instance in netlist.instances.items()
                if library.get(instance["master"], {}).get("sequential") or instance["master"] not in library}
    start_registers, synth_registers = registers(start), registers(synth)
    added_registers = sorted(synth_registers - start_registers)
    if added_registers:
        report.append(f"new registers or memories: {len(added_registers)}: {' '.join(added_registers[:20])}")
        print("\n".join(report))
        sys.exit("eco_logic: the new netlist has registers that the start lacks; this ECO adds none")

    stimulus = Stimulus("first", held)
    start_values = simulate(start, stimulus, functions)
    synth_values = simulate(synth, stimulus, functions)

    start_points = compare_points(start)
    synth_points = compare_points(synth)
    inserted = [pattern for pattern in arguments.inserted.split(",") if pattern]
    common = sorted((point for point in set(start_points) & set(synth_points)
                     if not (point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in inserted))),
                    key=str)
    missing = sorted(set(synth_points) - set(start_points), key=str)
    if missing:
        sys.exit(f"eco_logic: compare points of the new netlist missing at the start: {missing[:10]}")

    def mismatches(values):
        return [point for point in common
                if not np.array_equal(values[start_points[point]], synth_values[synth_points[point]])]

    before = mismatches(start_values)
    report.append(f"compare points: {len(common)}; differing before the patch: {len(before)}")
    for point in before:
        report.append(f"  differs: {'/'.join(point[1:])}")
    print("\n".join(report), flush=True)
    if not before:
        sys.exit("eco_logic: no compare point differs; there is nothing to patch")

    # Rectification nets: the most upstream named nets whose function changed
    def top_of_buffers(net):
        while True:
            driver = start.driver.get(net)
            if driver is None or driver[0] in ("port", "macro") or not is_buffer(start, driver[0]):
                return net
            cell = library[start.instances[driver[0]]["master"]]
            net = start.instances[driver[0]]["pins"][cell["inputs"][0]]

    def synth_fanin(net, limit=100000):
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            driver = synth.driver.get(current)
            if driver is None or driver[0] in ("port", "macro"):
                continue
            instance = synth.instances[driver[0]]
            cell = library[instance["master"]]
            if cell["sequential"]:
                continue
            for pin in cell["inputs"]:
                input_net = instance["pins"].get(pin)
                if input_net is not None and input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)
        return seen

    def named(net):
        leaf = net.rsplit("/", 1)[-1]
        return not (re.fullmatch(r"_\d+_|net\d+|clknet_.*|.*\$.*", leaf))

    overrides = {}
    rectified = {}
    values = start_values
    for round_index in range(20):
        remaining = mismatches(values)
        if not remaining:
            break
        candidates = [net for net in synth.driver
                      if net in start.driver and net in values and named(net)
                      and not any(fnmatch.fnmatchcase(net, pattern) for pattern in inserted)
                      and synth.driver[net][0] not in ("port",)
                      and not np.array_equal(values[net], synth_values[net])]
        if not candidates:
            break
        candidate_set = set(candidates)
        upstream = [net for net in candidates if not (synth_fanin(net) & candidate_set)]
        for net in sorted(upstream):
            top = top_of_buffers(net)
            rectified[top] = net
            overrides[top] = synth_values[net]
            report.append(f"round {round_index + 1}: re-drive {top} with the new function of {net}")
            print(report[-1], flush=True)
        values = simulate(start, stimulus, functions, overrides)
    pin_fixes = []
    for point in mismatches(values):
        if point[0] != "pin":
            sys.exit(f"eco_logic: output {point[1]} still differs and has no named net to re-drive")
        pin_fixes.append(point)
        report.append(f"re-drive pin {point[1]}/{point[2]} with the new function of {synth_points[point]}")

    # Nets that may feed the new logic: none in the fan-out of a re-driven net
    fanout = set()
    stack = list(rectified)
    for point in pin_fixes:
        stack.append(start.instances[point[1]]["pins"][point[2]])
    while stack:
        net = stack.pop()
        if net in fanout:
            continue
        fanout.add(net)
        for load in start.loads.get(net, []):
            if load[0] == "port":
                continue
            instance = start.instances[load[0]]
            cell = library.get(instance["master"])
            if cell is None or cell["sequential"]:
                continue
            for pin, out_net in instance["pins"].items():
                if pin in cell["outputs"]:
                    stack.append(out_net)
    by_signature = defaultdict(list)
    for net, words in start_values.items():
        if net in fanout:
            continue
        driver = start.driver.get(net)
        if driver is None:
            continue
        by_signature[words.tobytes()].append(net)

    def anchor_rank(net):
        driver = start.driver[net]
        buffered = driver[0] not in ("port", "macro") and is_buffer(start, driver[0])
        master = start.instances[driver[0]]["master"] if driver[0] not in ("port", "macro") else ""
        delay_cell = master.startswith("HB")
        return (delay_cell, buffered, net)

    # New logic
    new_cells = {}
    new_nets = []
    built = {}
    counter = [0]

    def name_for(synth_instance):
        counter[0] += 1
        hierarchy = synth_instance.rsplit("/", 1)[0] + "/" if "/" in synth_instance else ""
        return f"{hierarchy}{arguments.prefix}_{counter[0]}"

    def build(synth_net):
        if synth_net in built:
            return built[synth_net]
        words = synth_values[synth_net].tobytes()
        if words in by_signature:
            built[synth_net] = min(by_signature[words], key=anchor_rank)
            return built[synth_net]
        driver = synth.driver.get(synth_net)
        if driver is None or driver[0] in ("port", "macro"):
            sys.exit(f"eco_logic: no net at the start carries {synth_net}")
        instance = synth.instances[driver[0]]
        cell = library[instance["master"]]
        if cell["sequential"]:
            sys.exit(f"eco_logic: register output {synth_net} has no net at the start")
        name = name_for(driver[0])
        output_net = f"{name}_net"
        built[synth_net] = output_net
        pins = {}
        for pin in cell["inputs"]:
            if pin in instance["pins"]:
                pins[pin] = build(instance["pins"][pin])
        pins[driver[1]] = output_net
        new_cells[name] = {"master": instance["master"], "pins": pins, "from": driver[0]}
        new_nets.append(output_net)
        by_signature[words].append(output_net)
        return output_net

    moves = []
    for top, synth_net in sorted(rectified.items()):
        root = build(synth_net)
        for load in start.loads.get(top, []):
            if load[0] == "port":
                sys.exit(f"eco_logic: re-driven net {top} is a port")
            moves.append((load[0], load[1], top, root))
    for point in pin_fixes:
        root = build(synth_points[point])
        moves.append((point[1], point[2], start.instances[point[1]]["pins"][point[2]], root))

    # Start nets that take many new loads get a buffer of their own, so that
    # their existing loads keep their slew.
    new_loads = defaultdict(list)
    for name, cell in new_cells.items():
        library_cell = library[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin in library_cell["inputs"] and net in start.driver:
                new_loads[net].append((name, pin))
    for net in sorted(new_loads):
        if len(new_loads[net]) <= arguments.max_new_loads:
            continue
        counter[0] += 1
        hierarchy = new_loads[net][0][0].rsplit("/", 1)[0] + "/" if "/" in new_loads[net][0][0] else ""
        name = f"{hierarchy}{arguments.prefix}_{counter[0]}"
        output_net = f"{name}_net"
        new_cells[name] = {"master": arguments.buffer, "pins": {"A": net, "Y": output_net}, "from": f"buffer of {net}"}
        new_nets.append(output_net)
        for load, pin in new_loads[net]:
            new_cells[load]["pins"][pin] = output_net
        report.append(f"buffer {name} for the {len(new_loads[net])} new loads of {net}")

    # Apply to a copy and sweep the cells that lost every load
    patched = start
    for name, cell in new_cells.items():
        patched.instances[name] = {"master": cell["master"], "pins": dict(cell["pins"])}
    for instance, pin, old, new in moves:
        patched.instances[instance]["pins"][pin] = new
    patched.rebuild()
    removed = []
    candidates = [top for top in rectified] + [old for _, _, old, _ in moves]
    while candidates:
        net = candidates.pop()
        if patched.loads.get(net):
            continue
        driver = patched.driver.get(net)
        if driver is None or driver[0] in ("port", "macro"):
            continue
        instance_name = driver[0]
        instance = patched.instances.get(instance_name)
        if instance is None:
            continue
        cell = library[instance["master"]]
        if cell["sequential"]:
            continue
        outputs = [instance["pins"][pin] for pin in cell["outputs"] if pin in instance["pins"]]
        if any(patched.loads.get(out) for out in outputs):
            continue
        removed.append((instance_name, instance["master"]))
        del patched.instances[instance_name]
        for pin, input_net in instance["pins"].items():
            if pin in cell["outputs"]:
                patched.driver.pop(input_net, None)
                continue
            patched.loads[input_net] = [load for load in patched.loads[input_net] if load[0] != instance_name]
            candidates.append(input_net)
    patched.rebuild()

    # Check on other values
    check = Stimulus("second", held)
    check_start = simulate(patched, check, functions)
    check_synth = simulate(synth, check, functions)
    after = [point for point in common
             if not np.array_equal(check_start[start_points[point] if point[0] == "port" else
                                               patched.instances[point[1]]["pins"][point[2]]],
                                   check_synth[synth_points[point]])]
    report.append(f"differing after the patch, on new values: {len(after)}")

    # The same check must fail with one load move left out
    instance, pin, old, new = moves[0]
    patched.instances[instance]["pins"][pin] = old
    patched.rebuild()
    faulty = simulate(patched, check, functions)
    caught = [point for point in common
              if not np.array_equal(faulty[start_points[point] if point[0] == "port" else
                                           patched.instances[point[1]]["pins"][point[2]]],
                                    check_synth[synth_points[point]])]
    patched.instances[instance]["pins"][pin] = new
    patched.rebuild()
    report.append(f"self-test: with the move of {instance}/{pin} left out, {len(caught)} compare points differ")
    for point in after:
        report.append(f"  still differs: {'/'.join(point[1:])}")

    with open(arguments.patch, "w") as handle:
        for name, cell in new_cells.items():
            handle.write(f"add {name} {cell['master']}\n")
        for net in new_nets:
            handle.write(f"net {net}\n")
        for name, cell in new_cells.items():
            for pin, net in sorted(cell["pins"].items()):
                handle.write(f"connect {name} {pin} {net}\n")
        for instance, pin, old, new in moves:
            handle.write(f"move {instance} {pin} {old} {new}\n")
        for name, master in removed:
            handle.write(f"remove {name} {master}\n")

    cone = set()
    stack = [synth_net for synth_net in rectified.values()] + [synth_points[point] for point in pin_fixes]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = synth.driver.get(net)
        if driver is None or driver[0] in ("port", "macro"):
            continue
        instance = synth.instances[driver[0]]
        if library[instance["master"]]["sequential"]:
            continue
        cone.add(driver[0])
        stack.extend(instance["pins"][pin] for pin in library[instance["master"]]["inputs"] if pin in instance["pins"])
    report.append(f"changed cone as synthesized: {len(cone)} cells, the fan-in of the re-driven nets back to "
                  f"registers, memories and ports; {len([c for c in new_cells.values() if c['from'] in cone])} "
                  f"of them are new")
    report.append(f"cells added: {len(new_cells)}")
    for name, cell in new_cells.items():
        report.append(f"  add {name} {cell['master']} (from {cell['from']})")
    report.append(f"cells removed: {len(removed)}")
    for name, master in removed:
        report.append(f"  remove {name} {master}")
    report.append(f"loads moved: {len(moves)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if after:
        sys.exit("eco_logic: the patched netlist still differs from the new one")
    if not caught:
        sys.exit("eco_logic: self-test: the check missed a patch with one load move left out")
    print("eco_logic: done")


if __name__ == "__main__":
    main()
