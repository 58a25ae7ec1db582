#!/usr/bin/env python3
"""Compare the block's timing model between two hand-offs, port by port.

Reads the model figures that `make check-handoff` writes for each corner
(check/model_CORNER.figures: each input's setup and hold, each output's
latest and earliest clock to output, in ps) from an earlier and a later
hand-off, and prints the largest change of each figure at each corner.
Exits 1 when a file is missing, a line does not parse, a port or its clock
differs between the two, or a figure is present in one and not the other.
"""

import argparse
import sys
from pathlib import Path

FIGURES = {"input": ("setup", "hold"), "output": ("clock to output", "early clock to output")}


def read(path):
    """Return {(kind, port): (clock, first, second)} from one figures file"""
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock" and len(fields) == 4:
            continue
        if fields[0] not in FIGURES or len(fields) != 8 or fields[1] != "model":
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        kind, _, port, clock, first, second = fields[:6]
        values = []
        for text in (first, second):
            values.append(None if text == "-" else float(text))
        ports[(kind, port)] = (clock, *values)
    if not ports:
        raise ValueError(f"{path}: no port figures")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("earlier", type=Path, help="check folder of the earlier hand-off")
    parser.add_argument("later", type=Path, help="check folder of the later hand-off")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()

    faults = []
    print(f"Block timing model: {args.later} against {args.earlier} (ps, later minus earlier)")
    print(f"{'corner':6s} {'figure':22s} {'ports':>5s} {'changed':>7s} {'least':>8s} {'most':>8s}  port of the largest")
    for corner in args.corners:
        try:
            earlier = read(args.earlier / f"model_{corner}.figures")
            later = read(args.later / f"model_{corner}.figures")
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if set(earlier) != set(later):
            faults.append(f"{corner}: the ports differ: {sorted(set(earlier) ^ set(later))[:5]}")
            continue
        for kind, names in FIGURES.items():
            for index, name in enumerate(names, 1):
                count, changed, largest, where = 0, 0, 0.0, "-"
                least, most = 0.0, 0.0
                for (port_kind, port), old in sorted(earlier.items()):
                    if port_kind != kind:
                        continue
                    new = later[(port_kind, port)]
                    if old[0] != new[0]:
                        faults.append(f"{corner}: {port} is timed to {old[0]}, then to {new[0]}")
                        continue
                    if (old[index] is None) != (new[index] is None):
                        faults.append(f"{corner}: {port} has its {name} in one hand-off only")
                        continue
                    if old[index] is None:
                        continue
                    count += 1
                    change = new[index] - old[index]
                    if abs(change) >= 0.05:
                        changed += 1
                    least, most = min(least, change), max(most, change)
                    if abs(change) > abs(largest):
                        largest, where = change, port
                print(f"{corner:6s} {name:22s} {count:5d} {changed:7d} {least:+8.1f} {most:+8.1f}  {where}")
    for fault in faults:
        print(f"FAULT {fault}")
    print("FAIL" if faults else "DONE")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
