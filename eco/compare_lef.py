# Abstract comparison of two partition LEF files

import argparse
import re
import sys


def read_lef(path):
    macro = {"size": None, "class": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obs = False
    for raw in open(path):
        line = raw.strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (words[1], words[3])
        elif words[0] == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": set()}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = (layer,) + tuple(f"{float(value):.4f}" for value in words[1:5])
            if in_obs:
                macro["obstructions"].add(rect)
            elif pin is not None:
                macro["pins"][pin]["shapes"].add(rect)
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            macro["pins"][pin][words[0].lower()] = words[1]
    return macro


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
args = parser.parse_args()

reference = read_lef(args.reference)
candidate = read_lef(args.candidate)
differences = []

# Compare the outline and class
for key in ("size", "class"):
    if reference[key] != candidate[key]:
        differences.append(f"{key}: {reference[key]} against {candidate[key]}")

# Compare the pins
for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
    old = reference["pins"].get(name)
    new = candidate["pins"].get(name)
    if old is None or new is None:
        differences.append(f"pin {name}: only in {'the candidate' if old is None else 'the reference'}")
    elif old != new:
        differences.append(f"pin {name}: direction, use or shapes differ")

# Compare the obstructions
only_old = reference["obstructions"] - candidate["obstructions"]
only_new = candidate["obstructions"] - reference["obstructions"]
if only_old or only_new:
    differences.append(f"obstructions: {len(only_old)} shapes only in the reference, {len(only_new)} only in the candidate")

pin_shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
print(f"{'item':<14} {'reference':>12} {'candidate':>12}")
print(f"{'outline':<14} {' x '.join(reference['size'] or ('?',)):>12} {' x '.join(candidate['size'] or ('?',)):>12}")
print(f"{'pins':<14} {len(reference['pins']):>12} {len(candidate['pins']):>12}")
print(f"{'pin shapes':<14} {pin_shapes:>12} {sum(len(pin['shapes']) for pin in candidate['pins'].values()):>12}")
print(f"{'obstructions':<14} {len(reference['obstructions']):>12} {len(candidate['obstructions']):>12}")
if not reference["pins"] or not reference["obstructions"] or reference["size"] is None:
    differences.append("the reference has no outline, pins or obstructions")
for line in differences[:20]:
    print("difference: " + line)
if differences:
    print(f"LEF FAIL: {len(differences)} differences")
    sys.exit(1)
print("LEF PASS: outline, pins and obstructions are equal")
