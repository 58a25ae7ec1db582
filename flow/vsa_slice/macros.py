#!/usr/bin/env python3
"""Macro list and withdrawn-shape check"""

import argparse
import re
import sys
from pathlib import Path

# Shapes that the current memory release withdraws
WITHDRAWN = {"fakeram_256x128"}


def lef_macros(folder):
    names = set()
    for lef in sorted(Path(folder).glob("*.lef")):
        text = lef.read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                names.add((name, lef))
    return dict(names)


def liberty_libraries(folder):
    libraries = {}
    for lib in sorted(Path(folder).glob("*.lib")):
        with open(lib, errors="replace") as handle:
            head = handle.read(4096)
        match = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", head, re.M)
        if match:
            libraries[match.group(1)] = lib
    return libraries


def write_list(args):
    lefs = lef_macros(args.lef_dir)
    libs = liberty_libraries(args.lib_dir)
    shapes = sorted(set(lefs) & set(libs))
    print(f"macros: {len(shapes)} shapes with a LEF and a Liberty view")
    for name in sorted(WITHDRAWN & set(shapes)):
        print(f"macros: removing withdrawn shape {name}")
    shapes = [name for name in shapes if name not in WITHDRAWN]
    lines = [f"MACRO_SHAPES = {' '.join(shapes)}"]
    for name in shapes:
        lines.append(f"MACRO_LEF_{name} = {lefs[name]}")
        lines.append(f"MACRO_LIB_{name} = {libs[name]}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines) + "\n"
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"macros: wrote {out}")
    return 0


def check_netlists(args):
    failed = 0
    pattern = re.compile(r"^\s*(" + "|".join(sorted(WITHDRAWN)) + r")\s+(\\?\S+)\s*\(", re.M)
    for netlist in args.netlists:
        path = Path(netlist)
        if not path.is_file():
            print(f"FAIL {netlist}: no such netlist")
            failed += 1
            continue
        hits = pattern.findall(path.read_text(errors="replace"))
        for shape, instance in hits:
            print(f"FAIL {netlist}: instance {instance} uses withdrawn shape {shape}")
        if hits:
            failed += 1
        else:
            print(f"PASS {netlist}: no withdrawn shape")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="write the macro list for the flow")
    listing.add_argument("--lef-dir", required=True)
    listing.add_argument("--lib-dir", required=True)
    listing.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="fail on a netlist that uses a withdrawn shape")
    checking.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    return write_list(args) if args.command == "list" else check_netlists(args)


if __name__ == "__main__":
    sys.exit(main())
