#!/usr/bin/env python3
"""Scan faults planted in a netlist copy"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from scan_shift import (BUFFER, CLOCK_GATE, FIRST_STAGE, INVERTER, Design, Failure, parse_verilog,
                        read_lef_directions, trace_chain)

SLICE_FAULTS = ("skip", "gate")
TOP_FAULTS = ("swap", "end", "plain")


def statement(text, master, name):
    """Span of one instance statement"""
    match = re.search(rf"^\s*{re.escape(master)}\s+\\?{re.escape(name)}\s*\(", text, re.M)
    if match is None:
        raise Failure(f"no instance {name} of {master} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, leaf, pin):
    """Expression on one pin of one instance"""
    start, end = statement(text, leaf[1], leaf[0])
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if match is None:
        raise Failure(f"{leaf[0]} has no {pin} connection")
    return match.group(1).strip()


def reconnect(text, master, name, pin, expression):
    """Text with one pin of one instance connected anew, and the old connection"""
    start, end = statement(text, master, name)
    body = text[start:end]
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if match is None:
        raise Failure(f"{name} has no {pin} connection")
    body = body[:match.start(1)] + expression + body[match.end(1):]
    return text[:start] + body + text[end:], match.group(1)


def chain_of(design, chain):
    flops = trace_chain(design, chain, {})[0]
    if len(flops) < 3:
        raise Failure(f"chain {chain} has only {len(flops)} flip-flops")
    return flops


def output_head(design, net):
    """Buffer or inverter input that leads from a net to a scan output port"""
    for index, pin in design.loads.get(net, []):
        name, master, pins, partition = design.leaves[index]
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            if any(entry[0] == "port" and entry[1].startswith("scan_out") for entry in design.forward(pins["Y"])):
                return design.leaves[index]
    raise Failure(f"no buffer leads from {net} to a scan output")


def skip(text, design, chain):
    """Feed a mid-chain flip-flop's successor from its predecessor and tie its own scan input low"""
    flops = chain_of(design, chain)
    skipped = design.leaves[flops[len(flops) // 2]]
    successor = design.leaves[flops[len(flops) // 2 + 1]]
    text, source = reconnect(text, skipped[1], skipped[0], "SI", "1'b0")
    text, old = reconnect(text, successor[1], successor[0], "SI", source)
    print(f"plant_fault: chain {chain} skips {skipped[0]} (SI tied low), "
          f"{successor[0]} takes SI from {source.strip()} in place of {old.strip()}")
    return text


def gate(text, design):
    """Tie the test enable of the clock gate with the most registers behind it low"""
    behind = Counter()
    for name, master, pins, partition in design.leaves:
        if "CLK" in pins:
            behind[pins["CLK"]] += 1
    gates = [leaf for leaf in design.leaves if CLOCK_GATE.match(leaf[1]) and not leaf[3]]
    if not gates:
        raise Failure("no clock gate in the netlist")
    chosen = max(gates, key=lambda leaf: (behind[leaf[2].get("GCLK", "")], leaf[0]))
    text, old = reconnect(text, chosen[1], chosen[0], "SE", "1'b0")
    print(f"plant_fault: clock gate {chosen[0]} ({behind[chosen[2].get('GCLK', '')]} registers) "
          f"takes SE from 1'b0 in place of {old.strip()}")
    return text


def swap(text, design):
    """Exchange the middle flip-flops of chains 8 and 9, which keeps both lengths"""
    west_chain, east_chain = chain_of(design, 8), chain_of(design, 9)
    west = design.leaves[west_chain[len(west_chain) // 2]]
    east = design.leaves[east_chain[len(east_chain) // 2]]
    west_next = design.leaves[west_chain[len(west_chain) // 2 + 1]]
    east_next = design.leaves[east_chain[len(east_chain) // 2 + 1]]
    west_in, east_in = connection(text, west, "SI"), connection(text, east, "SI")
    west_out, east_out = connection(text, west, "QN"), connection(text, east, "QN")
    text = reconnect(text, west[1], west[0], "SI", east_in)[0]
    text = reconnect(text, east[1], east[0], "SI", west_in)[0]
    text = reconnect(text, west_next[1], west_next[0], "SI", east_out)[0]
    text = reconnect(text, east_next[1], east_next[0], "SI", west_out)[0]
    print(f"plant_fault: {west[0]} moves from chain 8 to chain 9 and {east[0]} from chain 9 to chain 8")
    return text


def end(text, design):
    """Move a synchronizer's first stage to the end of its chain"""
    for chain in (10, 11, 8, 9):
        flops = trace_chain(design, chain, {})[0]
        stages = [index for index in flops[:-1] if FIRST_STAGE.search(design.leaves[index][0])]
        if stages:
            break
    else:
        raise Failure("no synchronizer first stage inside chains 8 to 11")
    stage = design.leaves[stages[0]]
    successor = design.leaves[flops[flops.index(stages[0]) + 1]]
    last = design.leaves[flops[-1]]
    head = output_head(design, last[2]["QN"])
    stage_in, stage_out = connection(text, stage, "SI"), connection(text, stage, "QN")
    last_out = connection(text, last, "QN")
    text = reconnect(text, successor[1], successor[0], "SI", stage_in)[0]
    text = reconnect(text, stage[1], stage[0], "SI", last_out)[0]
    text = reconnect(text, head[1], head[0], "A", stage_out)[0]
    print(f"plant_fault: chain {chain} ends on {stage[0]} after {last[0]}, through {head[0]}")
    return text


def plain(text, design):
    """Swap a mid-chain flip-flop of chain 11 for a plain one and close the chain around it"""
    flops = chain_of(design, 11)
    flop = design.leaves[flops[len(flops) // 2]]
    successor = design.leaves[flops[len(flops) // 2 + 1]]
    match = re.match(r"SDF([HL])x\d_ASAP7_75t_(\w+)$", flop[1])
    if match is None:
        raise Failure(f"{flop[0]} is a {flop[1]}")
    master = f"DFF{match.group(1)}QNx1_ASAP7_75t_{match.group(2)}"
    text = reconnect(text, successor[1], successor[0], "SI", connection(text, flop, "SI"))[0]
    start, stop = statement(text, flop[1], flop[0])
    body = text[start:stop].replace(flop[1], master, 1)
    body = re.sub(r",?\s*\.(SE|SI)\([^()]*\)", "", body)
    body = re.sub(r"\(\s*,", "(", body)
    text = text[:start] + body + text[stop:]
    print(f"plant_fault: {flop[0]} becomes a {master}, {successor[0]} takes its scan input")
    return text


def main():
    parser = argparse.ArgumentParser(description="Plant a scan fault in a copy of a netlist")
    parser.add_argument("--fault", choices=SLICE_FAULTS + TOP_FAULTS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="netlist of vsa_slice, for a fault in the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=1)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    modules = parse_verilog(args.netlist)
    top = "vsa_slice" if args.fault in SLICE_FAULTS else "lautoka_vsa"
    if top == "lautoka_vsa":
        if not args.slice_netlist:
            raise Failure(f"the fault {args.fault} is planted in the top and needs --slice-netlist")
        modules = {**parse_verilog(args.slice_netlist), **modules}
    design = Design(modules, top, read_lef_directions(args.lef))

    # Plant the fault
    if args.fault == "skip":
        text = skip(text, design, args.chain)
    elif args.fault == "gate":
        text = gate(text, design)
    elif args.fault == "swap":
        text = swap(text, design)
    elif args.fault == "end":
        text = end(text, design)
    else:
        text = plain(text, design)

    Path(args.out).write_text(text)
    print(f"plant_fault: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"plant_fault: {error}")
        sys.exit(1)
