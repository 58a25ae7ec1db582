#!/usr/bin/env python3
"""Partition abstract outline"""

import re
import sys


# Stretch every obstruction to the outline
# The abstract writer ends the whole-block obstruction at the placed content,
# which leaves a strip along the north edge open to the top's router.
def stretch(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"abstract_outline: {path} has no SIZE or no OBS section")
    width, height = size.groups()
    rects = re.findall(r"RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;", obs.group(1))
    if not rects:
        sys.exit(f"abstract_outline: {path} has no obstruction")
    body = re.sub(r"RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;",
                  f"RECT  0 0 {width} {height} ;", obs.group(1))
    open(path, "w").write(text[:obs.start(1)] + body + text[obs.end(1):])
    print(f"abstract_outline: {len(rects)} obstructions of {path} now cover 0 0 {width} {height}")


for lef in sys.argv[1:]:
    stretch(lef)
