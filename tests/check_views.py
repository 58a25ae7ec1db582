#!/usr/bin/env python3
"""Slice timing view check"""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

CLOCK = "clk_main"
SUPPLIES = {"VDD", "VSS"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    """Liberty groups and simple attributes, enough for the timing arcs"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:,]+|,', text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = args
                index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        index += 1
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def pins_of(cell):
    """Every pin of a cell, bus bits included, as {name: group}"""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
        if not bus.children("pin"):
            pins[bus.args[0]] = bus
    return pins


def delay_at(table, template, load):
    """Delay at the smallest input slew and the given load, by linear interpolation"""
    values = [numbers([row]) for row in table.attributes["values"]]
    index_1 = numbers(table.attributes.get("index_1", template.get("index_1", [])))
    index_2 = numbers(table.attributes.get("index_2", template.get("index_2", [])))
    variable_1 = template.get("variable_1", "")
    row = values[0]
    loads = index_2
    if "capacitance" in variable_1:
        row = [line[0] for line in values]
        loads = index_1
    if len(row) == 1 or not loads:
        return row[0]
    position = min(max(bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    share = (load - low) / (high - low)
    return row[position - 1] + share * (row[position] - row[position - 1])


def clock_to_output(path, load):
    """Worst clock-to-output arc of the view, in ps, and its pin"""
    root = parse_liberty(Path(path).read_text(errors="replace"))
    library = root.groups[0]
    scale = {"1ps": 1.0, "1ns": 1000.0}[library.attributes.get("time_unit", "1ns")]
    templates = {group.args[0]: group.attributes for group in library.groups if group.kind.endswith("template")}
    cells = [cell for cell in library.children("cell") if cell.args[0] == "vsa_slice"]
    if not cells:
        raise ValueError("no cell vsa_slice")
    pins = pins_of(cells[0])
    worst, worst_pin = None, None
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != CLOCK:
                continue
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.children("cell_rise") + timing.children("cell_fall"):
                template = templates.get(table.args[0], {}) if table.args else {}
                delay = delay_at(table, template, load) * scale
                if worst is None or delay > worst:
                    worst, worst_pin = delay, name
    return worst, worst_pin, pins


def lef_pins(path):
    text = Path(path).read_text(errors="replace")
    macro = re.search(r"^MACRO\s+vsa_slice\b(.*?)^END\s+vsa_slice\b", text, re.M | re.S)
    if not macro:
        raise ValueError("no macro vsa_slice")
    return set(re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M)) - SUPPLIES


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with the LEF, the Liberty files and the measured clock to output")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--load", type=float, default=5.0, help="output load of the constraints, fF")
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed share between view and timing")
    args = parser.parse_args()
    views = Path(args.views)
    failed = 0

    def report(ok, item, message):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")
        failed += not ok

    # Read the abstract
    lef = views / "vsa_slice.lef"
    try:
        lef_names = lef_pins(lef)
        report(True, "lef", f"{lef}: {len(lef_names)} signal pins")
    except (OSError, ValueError) as error:
        report(False, "lef", f"{lef}: {error}")
        lef_names = None

    # Compare each corner's view with the timing of its own session
    measured = {}
    for corner in args.corners:
        liberty = views / f"vsa_slice_{corner}.lib"
        figure = views / f"vsa_slice_{corner}.clock_to_output"
        try:
            delay, pin, pins = clock_to_output(liberty, args.load)
            session = float(figure.read_text().split()[0])
        except (OSError, ValueError, KeyError, IndexError) as error:
            report(False, f"{corner}/read", f"{liberty} or {figure}: {error}")
            continue
        if delay is None:
            report(False, f"{corner}/clock_to_output", f"{liberty} has no clock-to-output arc")
            continue
        measured[corner] = delay
        print(f"check_views: {corner} view {delay:.1f} ps at {pin}, its session {session:.1f} ps")
        if lef_names is not None:
            missing = lef_names ^ (set(pins) - SUPPLIES)
            report(not missing, f"{corner}/pins", f"{len(set(pins) - SUPPLIES)} signal pins" + (f", differ from the LEF in {sorted(missing)[:5]}" if missing else ", as in the LEF"))
        apart = abs(delay - session) / session
        report(apart <= args.tolerance, f"{corner}/clock_to_output",
               f"view {delay:.1f} ps against {session:.1f} ps timed at the {corner} corner ({100 * apart:.1f}% apart)")

    # A fast view with the slow clock to output hides hold misses at the top
    if "slow" in measured and "fast" in measured:
        ratio = measured["fast"] / measured["slow"]
        report(ratio < 0.9, "fast/slow", f"fast clock to output is {100 * ratio:.0f}% of the slow one")

    print(f"check_views: {failed} failed" if failed else "check_views: all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
