#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SRAM_MODEL = ROOT / "rtl" / "models" / "fakeram7_128x64.sv"

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")

# Register names of the first stage in vsa_sync, vsa_reset_sync and vsa_reset_pipe
FIRST_STAGE = re.compile(r"(^|[./])(meta|stage\[0\])(\[\d+\])?(\$|$)")

# Clock domain of each top chain
TOP_CHAIN_CLOCKS = {8: "clk_main", 9: "clk_main", 10: "clk_sink", 11: "clk_ring"}

# Chains that the top stitches from its own registers of one clock
TOP_CLOCK_CHAINS = {"clk_main": (8, 9), "clk_sink": (10,), "clk_ring": (11,)}

TOKEN = re.compile(
    r"\\(\S+)|//[^\n]*|/\*.*?\*/|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*|\d+)|(\S)",
    re.S)

SIM_TIMEOUT = 3600


def say(message):
    print(f"scan_shift: {message}", flush=True)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


class Failure(Exception):
    pass


# Structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, constant, word, punctuation = match.groups()
        if escaped is not None:
            tokens.append(escaped)
        elif constant is not None:
            tokens.append(constant)
        elif word is not None:
            tokens.append(word)
        elif punctuation is not None:
            tokens.append(punctuation)
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["constx"] * width
    number = int(digits, base)
    return [f"const{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def split_top_level(tokens):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


def expand(tokens, module):
    """Bits of an expression, most significant first"""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        for part in split_top_level(tokens[1:-1]):
            bits.extend(expand(part, module))
        return bits
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise Failure(f"cannot read the expression {' '.join(tokens)} in {module.name}")


def parse_verilog(path):
    tokens = tokenize(Path(path).read_text())
    modules = {}
    position = 0
    module = None
    pending = []
    pending_assigns = []

    def statement():
        nonlocal position
        end = position
        while tokens[end] != ";":
            end += 1
        body = tokens[position:end]
        position = end + 1
        return body

    def declare(body, direction):
        kept = [token for token in body if token not in ("wire", "reg", "logic", "signed")]
        width = None
        if kept and kept[0] == "[":
            width = (int(kept[1]), int(kept[3]))
            kept = kept[5:]
        for name in kept:
            if name == ",":
                continue
            if width:
                module.ranges[name] = width
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            body = statement()
            if "(" in body:
                inner = body[body.index("(") + 1:len(body) - 1 - body[::-1].index(")")]
                for part in split_top_level(inner):
                    if part[0] in ("input", "output", "inout"):
                        declare(part[1:], part[0])
                    else:
                        module.ports.append(part[-1])
            pending = []
            pending_assigns = []
        elif token == "endmodule":
            for master, name, connections in pending:
                module.instances.append(
                    (master, name, {pin: expand(expr, module) for pin, expr in connections.items()}))
            for left, right in pending_assigns:
                module.assigns.append((expand(left, module), expand(right, module)))
            modules[module.name] = module
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout"):
            declare(statement()[1:], token)
        elif token in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
            declare(statement()[1:], None)
        elif token == "assign":
            body = statement()[1:]
            split = body.index("=")
            pending_assigns.append((body[:split], body[split + 1:]))
        else:
            body = statement()
            master, name = body[0], body[1]
            if name == "#":
                raise Failure(f"parameters on instance of {master} in {module.name}")
            connections = {}
            index = 3
            while index < len(body) - 1:
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    start = index + 3
                    index = start
                    while True:
                        if body[index] == "(":
                            depth += 1
                        elif body[index] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    connections[pin] = body[start:index]
                index += 1
            pending.append((master, name, connections))
    return modules


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1).lower() if direction else "inout"
            directions[macro.group(1)] = pins
    return directions


# Flat view

class Design:
    def __init__(self, modules, top, directions):
        self.parent = {}
        self.leaves = []
        self.faults = []
        self.top = modules[top]
        self.modules = modules
        self.directions = directions
        self.port_direction = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_direction[bit] = self.top.directions.get(port, "inout")
        self.flatten(self.top, "", {}, "")
        self.connect()

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const") or "/" not in first and "/" in second:
                self.parent[second] = first
            else:
                self.parent[first] = second

    def flatten(self, module, prefix, port_map, partition):
        def net(bit):
            if bit.startswith("const"):
                return bit
            return port_map.get(bit, prefix + bit)

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(net(left), net(right))
        for master, name, connections in module.instances:
            if master in self.modules:
                child = self.modules[master]
                child_map = {}
                for port in child.ports:
                    bits = child.bits(port)
                    given = connections.get(port, [])
                    if given and len(given) != len(bits):
                        self.faults.append(
                            f"{prefix}{name} connects {len(given)} bits to {master} port {port} of {len(bits)}")
                    for index, bit in enumerate(bits):
                        if index < len(given):
                            child_map[bit] = net(given[index])
                self.flatten(child, f"{prefix}{name}/", child_map, f"{prefix}{name}")
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            self.leaves.append((prefix + name, master, pins, partition))

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.out_ports = defaultdict(list)
        missing = set()
        for index, (name, master, pins, partition) in enumerate(self.leaves):
            known = self.directions.get(master)
            if known is None:
                missing.add(master)
                known = {}
            for pin in list(pins):
                pins[pin] = self.find(pins[pin])
                direction = known.get(pin, "input")
                if direction == "output":
                    self.driver[pins[pin]] = ("cell", index, pin)
                else:
                    self.loads[pins[pin]].append((index, pin))
        for bit, direction in self.port_direction.items():
            net = self.find(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
            elif direction == "output":
                self.out_ports[net].append(bit)
        if missing:
            raise Failure(f"no LEF view of {', '.join(sorted(missing))}")

    def forward(self, net):
        """Scan inputs and output ports reached through buffers and inverters"""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.out_ports.get(current, []):
                found.append(("port", port, inverted))
            for index, pin in self.loads.get(current, []):
                name, master, pins, partition = self.leaves[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, inverted))
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], inverted))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], inverted ^ 1))
        return found

    def root(self, net, through_gates=False):
        """Port, tie or cell pin behind buffers and inverters, and whether it is inverted"""
        inverted = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if net.startswith("const"):
                return net[5:], inverted
            if driver is None:
                return "nothing", inverted
            if driver[0] == "port":
                return driver[1], inverted
            name, master, pins, partition = self.leaves[driver[1]]
            if BUFFER.match(master):
                net = pins.get("A", "")
            elif INVERTER.match(master):
                net = pins.get("A", "")
                inverted ^= 1
            elif through_gates and CLOCK_GATE.match(master):
                net = pins.get("CLK", "")
            elif TIE.match(master):
                return ("1" if master.startswith("TIEHI") else "0"), inverted
            else:
                return f"{name}/{driver[2]} ({master})", inverted
        return "a loop", inverted

    def describe(self, net):
        loads = self.loads.get(net, [])
        if not loads and not self.out_ports.get(net):
            return "drives nothing"
        kinds = Counter(f"{self.leaves[index][1]}/{pin}" for index, pin in loads[:50])
        return "drives " + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common(4))


# Chains

def stitch_share(total, chains, chain):
    return (chain + 1) * total // chains - chain * total // chains


def trace_chain(design, chain, on_chain):
    """Flip-flops of one chain in shift order, its inversion and faults"""
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in design.port_direction or end not in design.port_direction:
        return [], 0, [f"chain {chain} has no {start} or {end} port"], False
    flops = []
    faults = []
    inverted = 0
    closed = False
    net = design.find(start)
    while True:
        found = [entry for entry in design.forward(net) if entry[0] == "flop" or entry[1].startswith("scan_out")]
        where = f"the output of {design.leaves[flops[-1]][0]}" if flops else start
        if not found:
            faults.append(f"chain {chain} stops after {len(flops)} flip-flops, {where} {design.describe(net)}")
            break
        if len(found) > 1:
            names = [design.leaves[entry[1]][0] if entry[0] == "flop" else entry[1] for entry in found[:3]]
            faults.append(f"chain {chain} forks after {len(flops)} flip-flops, into {', '.join(names)}")
            break
        kind, target, parity = found[0]
        inverted ^= parity
        if kind == "port":
            closed = target == end
            if not closed:
                faults.append(f"chain {chain} leaves on {target}, not {end}")
            break
        if target in on_chain:
            faults.append(f"chain {chain} meets {design.leaves[target][0]} of chain {on_chain[target]} again")
            break
        on_chain[target] = chain
        flops.append(target)
        inverted ^= 1
        net = design.leaves[target][2].get("QN", "")
    if not closed:
        driver = design.root(design.find(end))[0]
        faults.append(f"chain {chain}: {end} is " + (f"tied to {driver}" if driver in ("0", "1") else f"driven by {driver}"))
    return flops, inverted, faults, closed


def read_registers(liberty_dir):
    """Register cells of the kit, and whether each has an asynchronous set or reset"""
    paths = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_SEQ_*_TT_*.lib*"))
    if not paths:
        raise Failure(f"no sequential Liberty in {liberty_dir}")
    registers = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            state = re.search(r"^\s*(ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", cell, re.M)
            if state:
                registers[name] = bool(re.search(r"^\s*(clear|preset)\s*:", state.group(2), re.M))
    return registers


Place = namedtuple("Place", "x y status gated clock order")


def read_places(path):
    """Scan flip-flop places in database units, by instance name, with the units per um and the band height"""
    lines = Path(path).read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) != 4 or header[0] != "units" or header[2] != "band":
        raise Failure(f"{path} holds no scan flip-flop places")
    places = {}
    for order, line in enumerate(lines[1:]):
        x, y, status, gated, clock, name = line.split(maxsplit=5)
        places[name.replace("\\", "")] = Place(int(x), int(y), status, gated == "1", clock, order)
    return places, int(header[1]), int(header[3])


class Plan:
    """Chain lengths, where each chain lies, and the chains each scan flip-flop may sit on"""

    def __init__(self):
        self.lengths = {}
        self.notes = {}
        self.allowed = {}
        self.x = {}


def stitch_columns(plan, flops, chains, x):
    """Cut flip-flops by x into one column of equal count per chain, west to east

    The stitch sorts by x alone, so flip-flops that share the x of a column's
    edge may sit on either column.
    """
    order = sorted(flops, key=lambda index: x[index])
    total = len(order)
    spans = {}
    for column, chain in enumerate(chains):
        first = column * total // len(chains)
        last = (column + 1) * total // len(chains)
        plan.lengths[chain] = last - first
        if last > first:
            spans[chain] = (x[order[first]], x[order[last - 1]])
            plan.notes[chain] = f"at x {plan.x[order[first]]:.2f} to {plan.x[order[last - 1]]:.2f} um"
    for index in flops:
        plan.allowed[index] = {chain for chain, (west, east) in spans.items() if west <= x[index] <= east}


def serpentine(entries, band, direction):
    """Entries through bands of rows, turning at each band's end"""
    keyed = []
    for entry in entries:
        row = entry[1].y // band
        keyed.append((direction * row, -entry[1].x if row % 2 else entry[1].x, entry))
    keyed.sort(key=lambda key: key[1])
    keyed.sort(key=lambda key: key[0])
    return [key[2] for key in keyed]


def stitch_branches(plan, flops, chains, places, units, band):
    """Split flip-flops in the stitch's walk order, clock branch by clock branch from west to east

    A branch holds one clock gate's registers, or the free registers of a
    50 um strip. The stitch sorts stably, so ties keep the database order.
    """
    entries = sorted(((index, places[index]) for index in flops), key=lambda entry: entry[1].order)
    branches = {}
    for entry in entries:
        place = entry[1]
        key = place.clock if place.gated else f"{place.clock}/{place.x // (50 * units)}"
        branches.setdefault(key, []).append(entry)
    walk = []
    held = {}
    for members in sorted(branches.values(), key=lambda members: sum(entry[1].x for entry in members) // len(members)):
        half = len(members) // 2
        members = sorted(members, key=lambda entry: entry[1].x)
        walk += serpentine(members[:half], band, 1) + serpentine(members[half:], band, -1)
    total = len(walk)
    for column, chain in enumerate(chains):
        first = column * total // len(chains)
        last = (column + 1) * total // len(chains)
        plan.lengths[chain] = last - first
        for entry in walk[first:last]:
            plan.allowed[entry[0]] = {chain}
            held.setdefault(chain, set()).add(entry[0])
    for chain, members in held.items():
        count_branches = sum(1 for branch in branches.values() if any(entry[0] in members for entry in branch))
        west = min(plan.x[index] for index in members)
        east = max(plan.x[index] for index in members)
        plan.notes[chain] = f"in {count_branches} clock branches at x {west:.2f} to {east:.2f} um"


def stitch_plan(design, level, chains, scan, clock_of, places):
    """What the stitch rule gives for every chain"""
    plan = Plan()
    positions, units, band = places

    def located(flops):
        missing = [index for index in flops if design.leaves[index][0] not in positions]
        if missing:
            raise Failure(f"no place for {len(missing)} scan flip-flops, first {design.leaves[missing[0]][0]}")
        found = {index: positions[design.leaves[index][0]] for index in flops}
        loose = [index for index, place in found.items() if place.status not in ("PLACED", "FIXED", "FIRM", "LOCKED")]
        if loose:
            raise Failure(f"{len(loose)} scan flip-flops are not placed, first {design.leaves[loose[0]][0]}")
        plan.x.update({index: place.x / units for index, place in found.items()})
        return found

    # Cut the slice into equal columns by x
    if level == "slice":
        found = located(scan)
        stitch_columns(plan, scan, list(range(chains)), {index: place.x for index, place in found.items()})
        return plan

    # Run partition chains along a row of four
    by_partition = defaultdict(list)
    for index in scan:
        by_partition[design.leaves[index][3]].append(index)
    slices = sorted(partition for partition in by_partition if partition)
    for chain in range(8):
        row = slices[4 * (chain // 4):4 * (chain // 4) + 4]
        plan.lengths[chain] = sum(stitch_share(len(by_partition[partition]), 4, chain % 4) for partition in row)
    for position, partition in enumerate(slices):
        row = position // 4
        for index in by_partition[partition]:
            plan.allowed[index] = set(range(4 * row, 4 * row + 4))

    # Split the top's own flip-flops by clock, the main clock's in halves of the branch walk
    by_clock = defaultdict(list)
    for index in by_partition.get("", []):
        by_clock[clock_of(index)].append(index)
    say("top scan flip-flops by clock: "
        + ", ".join(f"{clock} {len(flops)}" for clock, flops in sorted(by_clock.items())))
    if band <= 0:
        raise Failure("the placement database has no rows")
    for clock, flops in by_clock.items():
        clock_chains = TOP_CLOCK_CHAINS.get(clock, ())
        if len(clock_chains) > 1:
            stitch_branches(plan, flops, clock_chains, located(flops), units, band)
        elif clock_chains:
            plan.lengths[clock_chains[0]] = len(flops)
            plan.allowed.update({index: {clock_chains[0]} for index in flops})
        else:
            plan.allowed.update({index: set() for index in flops})
    for chains_of_clock in TOP_CLOCK_CHAINS.values():
        for chain in chains_of_clock:
            plan.lengths.setdefault(chain, 0)
    return plan


def register_behind(design, net):
    """Register that drives a net through buffers and inverters, if any"""
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None or driver[0] != "cell":
            return None
        name, master, pins, partition = design.leaves[driver[1]]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        elif "CLK" in pins and not CLOCK_GATE.match(master):
            return driver[1]
        else:
            return None
    return None


def crossing_stage(design, index, clock_of):
    """Whether a flip-flop is built as a synchronizer's first stage

    It samples a register of another clock, and apart from scan inputs it
    feeds exactly one register, of its own clock.
    """
    source = register_behind(design, design.leaves[index][2].get("D", ""))
    if source is None or clock_of(source) == clock_of(index):
        return False
    loads = []
    stack = [design.leaves[index][2].get("QN", "")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if any(not port.startswith("scan_out") for port in design.out_ports.get(net, [])):
            return False
        for load, pin in design.loads.get(net, []):
            name, master, pins, partition = design.leaves[load]
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                stack.append(pins.get("Y", ""))
            elif not (SCAN_FLOP.match(master) and pin == "SI"):
                loads.append((load, pin))
    return (len(loads) == 1 and loads[0][1] == "D" and "CLK" in design.leaves[loads[0][0]][2]
            and clock_of(loads[0][0]) == clock_of(index))


def check_structure(design, level, chains, registers, places):
    """Trace every chain and hold it to the stitch plan"""
    faults = list(design.faults)
    scan = [index for index, leaf in enumerate(design.leaves) if SCAN_FLOP.match(leaf[1])]
    plain = [index for index, leaf in enumerate(design.leaves)
             if not SCAN_FLOP.match(leaf[1]) and (leaf[1] in registers or PLAIN_REGISTER.match(leaf[1]))]
    say(f"{len(design.leaves)} cells, {len(scan)} scan flip-flops, {len(plain)} other flip-flops or latches")

    # Count registers by partition
    scan_by_partition = Counter(design.leaves[index][3] for index in scan)
    plain_by_partition = Counter(design.leaves[index][3] for index in plain)
    for partition in sorted(set(scan_by_partition) | set(plain_by_partition)):
        say(f"{partition or design.top.name}: {scan_by_partition[partition]} scan flip-flops, "
            f"{plain_by_partition[partition]} without scan")

    clock_cache = {}

    def clock_of(index):
        net = design.leaves[index][2].get("CLK", "")
        if net not in clock_cache:
            clock_cache[net] = design.root(net, through_gates=True)[0]
        return clock_cache[net]

    plan = stitch_plan(design, level, chains, scan, clock_of, places)

    # Trace each chain
    on_chain = {}
    traced = {}
    for chain in range(chains):
        flops, inverted, chain_faults, closed = trace_chain(design, chain, on_chain)
        text = f"chain {chain}: {len(flops)} flip-flops"
        if closed:
            text += f" from scan_in[{chain}] to scan_out[{chain}], {'inverting' if inverted else 'not inverting'}"
            if inverted != len(flops) % 2:
                text += " (inverters on the path)"
        clocks = Counter(clock_of(index) for index in flops)
        if clocks:
            text += ", in " + ", ".join(clocks)
        text += f", stitch plan {plan.lengths[chain]}"
        if chain in plan.notes:
            text += f" {plan.notes[chain]}"
        if closed and len(flops) != plan.lengths[chain]:
            chain_faults.append(f"chain {chain} has {len(flops)} flip-flops, the stitch plan gives {plan.lengths[chain]}")

        # Check membership against the stitch plan
        misplaced = [index for index in flops if index in plan.allowed and chain not in plan.allowed[index]]
        if misplaced:
            first = misplaced[0]
            where = " or ".join(str(other) for other in sorted(plan.allowed[first])) or "none"
            at = f", x {plan.x[first]:.2f} um" if first in plan.x else ""
            chain_faults.append(f"chain {chain} holds {count(len(misplaced), 'flip-flop')} that the stitch plan "
                                f"puts on other chains, first {design.leaves[first][0]} (plan chain {where}{at})")

        want = TOP_CHAIN_CLOCKS.get(chain, "clk_main")
        if len(clocks) > 1 or (clocks and want not in clocks):
            chain_faults.append(f"chain {chain} is clocked by {', '.join(clocks)}, not {want} alone")

        # Check the end of the chain
        if flops:
            last = design.leaves[flops[-1]][0]
            if FIRST_STAGE.search(last):
                chain_faults.append(f"chain {chain} ends on {last}, the first stage of a synchronizer")
            elif crossing_stage(design, flops[-1], clock_of):
                chain_faults.append(f"chain {chain} ends on {last}, the first stage of a synchronizer "
                                    "(it samples another clock and feeds one register)")
        say(f"{text}: {'FAIL' if chain_faults else 'pass'}")
        for fault in chain_faults:
            say(f"  {fault}")
        faults.extend(chain_faults)
        traced[chain] = (len(flops), inverted) if closed else None

    # Check that every scan flip-flop is on a chain
    off = [index for index in scan if index not in on_chain]
    if off:
        examples = []
        for index in off[:3]:
            name, master, pins, partition = design.leaves[index]
            examples.append(f"{name} (SI from {design.root(pins.get('SI', ''))[0]})")
        faults.append(f"{len(off)} scan flip-flops on no chain, first {', '.join(examples)}")
    say(f"scan flip-flops on a chain: {len(on_chain)} of {len(scan)}: {'FAIL' if off else 'pass'}")

    # Excuse only registers with an asynchronous set or reset, which have no scan twin in the kit
    scan_with_reset = any(reset for name, reset in registers.items() if SCAN_FLOP.match(name))
    excluded = [index for index in plain if registers.get(design.leaves[index][1]) and not scan_with_reset]
    say(f"registers excluded from scan, with an asynchronous set or reset and no scan twin: {len(excluded)}")
    for index in excluded:
        name, master, pins, partition = design.leaves[index]
        say(f"  excluded: {name} ({master}, clock {clock_of(index)})")
    unscanned = [index for index in plain if index not in excluded]
    if unscanned:
        kinds = Counter(design.leaves[index][1] for index in unscanned)
        where = Counter(design.leaves[index][3] or design.top.name for index in unscanned)
        faults.append(f"{count(len(unscanned), 'register')} without scan and without an asynchronous set or reset "
                      f"({', '.join(f'{count} {kind}' for kind, count in kinds.most_common())}; "
                      f"in {', '.join(f'{name} {count}' for name, count in where.most_common())}), "
                      f"first {design.leaves[unscanned[0]][0]}")
    say(f"other registers without scan: {len(unscanned)}: {'FAIL' if unscanned else 'pass'}")

    # Check the scan enable of every scan flip-flop and clock gate
    wrong = Counter()
    first = None
    for name, master, pins, partition in design.leaves:
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            source, inverted = design.root(pins.get("SE", ""))
            if source != "scan_en" or inverted:
                wrong[f"{'inverted ' if inverted else ''}{source}"] += 1
                first = first or name
    if wrong:
        sources = ", ".join(f"{count} from {source}" for source, count in wrong.most_common(3))
        faults.append(f"{sum(wrong.values())} scan enables not from scan_en ({sources}), first at {first}")
    say(f"scan enables from scan_en: {'FAIL' if wrong else 'pass'}")
    return faults, traced, plan.lengths


# Simulation

def liberty_models(liberty_dir, work):
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for kind in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
            found = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{kind}_{flavour}_TT_*.lib*"))
            if not found:
                raise Failure(f"no {kind} {flavour} Liberty in {liberty_dir}")
            libraries.append(found[0])
    target = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {target}"], work / "liberty_cells.log", 600)
    return target


def run(command, log, timeout):
    if shutil.which(command[0]) is None:
        raise Failure(f"{command[0]} is not installed")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        text = Path(log).read_text(errors="replace").splitlines()
        errors = [line for line in text if "%Error" in line or "error" in line.lower()][:5]
        raise Failure(f"{command[0]} stopped with status {result.returncode}, see {log}"
                      + "".join(f"\n    {line}" for line in errors))


def simulate(args, netlists, chains, cycles, work):
    # Write one random pattern for each chain
    random.seed(args.seed)
    patterns = [[random.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    pattern_file = work / "pattern.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Build the simulation model
    models = liberty_models(args.liberty_dir, work)
    sources = [str(HERE / "scan_shift_tb.sv"), str(models), str(HERE / "cells.v"), str(SRAM_MODEL)] + netlists
    for source in sources:
        if not Path(source).is_file():
            raise Failure(f"missing {source}")
    define = ["+define+SCAN_SHIFT_TOP"] if args.level == "top" else []
    out_file = work / "scan_out.txt"
    plusargs = [f"+cycles={cycles}", f"+pattern={pattern_file}", f"+out={out_file}"]

    start = time.time()
    say(f"building the {args.simulator} model of {', '.join(Path(path).name for path in netlists)}")
    if args.simulator == "verilator":
        build = work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
             "-Mdir", str(build), "-o", "scan_shift_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-CFLAGS", "-O1"]
            + define + sources, work / "build.log", SIM_TIMEOUT)
        binary = [str(build / "scan_shift_sim"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    else:
        binary_file = work / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary_file)] + define + sources,
            work / "build.log", SIM_TIMEOUT)
        binary = ["vvp", "-n", str(binary_file)]
    say(f"built in {time.time() - start:.0f} s")

    # Shift and read scan_out back
    start = time.time()
    say(f"shifting {cycles} cycles through {chains} chains")
    run(binary + plusargs, work / "sim.log", SIM_TIMEOUT)
    lines = out_file.read_text().split()
    if len(lines) != cycles:
        raise Failure(f"the simulation wrote {len(lines)} of {cycles} cycles, see {work / 'sim.log'}")
    say(f"simulated in {time.time() - start:.0f} s")
    outputs = [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]
    return patterns, outputs


def as_number(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit in (1, "1"):
            value |= 1 << index
    return value


def measure(pattern, output):
    """Delay and polarity at which scan_out repeats the pattern, if any"""
    if any(bit not in "01" for bit in output):
        return None
    cycles = len(pattern)
    shifted_in = as_number(pattern)
    shifted_out = as_number(output)
    for delay in range(cycles - 64):
        mask = (1 << (cycles - delay)) - 1
        difference = ((shifted_out >> delay) ^ shifted_in) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None


def check_shift(chain, traced, pattern, output):
    cycles = len(pattern)
    if traced is not None:
        length, inverted = traced
        wrong = sum(1 for cycle in range(length, cycles)
                    if output[cycle] != str(pattern[cycle - length] ^ inverted))
        if not wrong:
            say(f"chain {chain}: {cycles - length} pattern bits back after {length} cycles, "
                f"{'inverted' if inverted else 'true'}, as traced: pass")
            return []
        found = f"{wrong} of {cycles - length} bits differ from the trace"
    else:
        found = "the trace found no chain"
    seen = measure(pattern, output)
    if seen is not None:
        found += f"; scan_out repeats the pattern after {seen[0]} cycles, {'inverted' if seen[1] else 'true'}"
    elif set(output) <= {"0"} or set(output) <= {"1"}:
        found += f"; scan_out stays at {output[0]}"
    elif any(bit not in "01" for bit in output):
        found += f"; scan_out is unknown in {sum(1 for bit in output if bit not in '01')} cycles"
    else:
        found += "; no delay repeats the pattern"
    say(f"chain {chain}: shift FAIL, {found}")
    return [f"chain {chain} shift: {found}"]


# Inputs

def simulation_copy(path, work):
    """The netlist, with instances renamed where Verilator wants no net of the same name"""
    text = Path(path).read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?\\?(\S+?)\s*;", text, re.M))
    header = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\?)(\S+?)(\s*\()", re.M)
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(3) not in nets or match.group(1).strip() == "module":
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}{match.group(3)}_cell{' ' if match.group(2) else ''}{match.group(4)}"

    text = header.sub(rename, text)
    if not renamed:
        return str(path)
    target = work / f"{Path(path).stem}_sim.v"
    target.write_text(text)
    say(f"{renamed} instances of {Path(path).name} share a net's name, renamed in {target.name} for the simulator")
    return str(target)


def database_views(database, netlist=None, places=None):
    """Write the netlist or the scan flip-flop places of a database"""
    environment = {"SCAN_ODB": str(database)}
    if netlist:
        environment["SCAN_NETLIST"] = str(netlist)
    if places:
        environment["SCAN_PLACES"] = str(places)
    if shutil.which("openroad") is None:
        raise Failure("openroad is not installed")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "write_netlist.tcl")]
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True, timeout=900)
    written = [Path(path) for path in (netlist, places) if path]
    if result.returncode or not all(path.is_file() for path in written):
        raise Failure(f"openroad could not read {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def netlist_of(path, name, work, places=None):
    """A Verilog netlist, written first when a database is given, with the places if asked"""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing netlist {path}")
    if path.suffix != ".odb":
        return path
    target = work / f"{name}.v"
    say(f"writing {target.name}{' and the scan flip-flop places' if places else ''} from {path}")
    for stale in (target, places):
        if stale and Path(stale).exists():
            Path(stale).unlink()
    database_views(path, netlist=target, places=places)
    return target


def places_of(path, netlist_path, work):
    """Scan flip-flop places of the placement database, from the netlist's run when it is the same"""
    places = work / "scan_places.txt"
    if Path(path).suffix == ".txt":
        if not Path(path).is_file():
            raise Failure(f"missing placement file {path}")
        say(f"reading the scan flip-flop places from {path}")
        places = Path(path)
    elif Path(path).resolve() != Path(netlist_path).resolve():
        path = Path(path)
        if not path.is_file() or path.suffix != ".odb":
            raise Failure(f"missing placement database {path}")
        say(f"reading the scan flip-flop places from {path}")
        if places.exists():
            places.unlink()
        database_views(path, places=places)
    positions, units, band = read_places(places)
    say(f"{len(positions)} scan flip-flop places at {units} units per um")
    return positions, units, band


def load(args, work):
    if not args.placement:
        raise Failure("the stitch plan needs --placement, the database that the chains were stitched in")
    same = Path(args.placement).resolve() == Path(args.netlist).resolve()
    if same and Path(args.netlist).suffix != ".odb":
        raise Failure(f"the placement must be a database, not {args.placement}")
    netlists = [netlist_of(args.netlist, f"{args.level}_netlist", work, work / "scan_places.txt" if same else None)]
    if args.level == "top":
        if not args.slice_netlist:
            raise Failure("the top needs --slice-netlist")
        netlists.append(netlist_of(args.slice_netlist, "slice_netlist", work))
    places = places_of(args.placement, args.netlist, work)
    for path in args.lef:
        if not Path(path).is_file():
            raise Failure(f"missing LEF {path}")
    modules = {}
    for path in netlists:
        say(f"reading {path}")
        modules.update(parse_verilog(path))
    top = "lautoka_vsa" if args.level == "top" else "vsa_slice"
    if top not in modules:
        raise Failure(f"no module {top} in {', '.join(map(str, netlists))}")
    if args.level == "top" and "vsa_slice" not in modules:
        raise Failure("no module vsa_slice in the slice netlist")
    directions = read_lef_directions(args.lef)
    return Design(modules, top, directions), [str(path) for path in netlists], places


def arguments(argv=None):
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--slice-netlist", help="netlist or database of vsa_slice, for the top")
    parser.add_argument("--placement", help="database of the level as the chains were stitched, after global placement, or its scan flip-flop places")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--liberty-dir", required=True, help="folder of the ASAP7 NLDM Liberty files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=100, help="pattern bits beyond twice the longest chain")
    return parser.parse_args(argv)


def main():
    args = arguments()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    faults = []
    try:
        # Trace the chains in the netlist
        design, netlists, places = load(args, work)
        registers = read_registers(args.liberty_dir)
        chains = 12 if args.level == "top" else 4
        structure_faults, traced, expected = check_structure(design, args.level, chains, registers, places)
        faults.extend(structure_faults)

        # Shift a pattern twice the longest chain through every chain
        longest = max([entry[0] for entry in traced.values() if entry] + list(expected.values()) + [1])
        cycles = 2 * longest + args.margin
        netlists = [simulation_copy(path, work) for path in netlists]
        patterns, outputs = simulate(args, netlists, chains, cycles, work)
        for chain in range(chains):
            faults.extend(check_shift(chain, traced.get(chain), patterns[chain], outputs[chain]))
    except Failure as error:
        faults.append(str(error))
        say(f"cannot run: {error}")
    except Exception as error:
        faults.append(f"{type(error).__name__}: {error}")
        say(f"cannot run: {type(error).__name__}: {error}")

    elapsed = time.time() - started
    if faults:
        say(f"{count(len(faults), 'fault')}:")
        for fault in faults:
            say(f"  {fault}")
        say(f"FAIL {args.level} after {elapsed:.0f} s")
        return 1
    say(f"PASS {args.level}, every chain shifts as traced, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
