# Before-and-after table of a level's sign-off figures

import argparse
import json
import re
import sys

ROWS = [
    ("cells_added", "Cells added (frozen)", 1, "{:.0f}"),
    ("cells_removed", "Cells removed (frozen)", 1, "{:.0f}"),
    ("cells_resized", "Cells resized (frozen)", 1, "{:.0f}"),
    ("cells_moved", "Cells moved (frozen)", 1, "{:.0f}"),
    ("nets_rerouted", "Nets routed again (frozen)", 1, "{:.0f}"),
    ("placed_cells", "Placed cells", 1, "{:.0f}"),
    ("cell_area_um2", "Cell area (um2)", 1, "{:.1f}"),
    ("wire_length_um", "Wire length (um)", 1, "{:.0f}"),
    ("setup_slack_func_SS_ns", "Setup at SS, func (ps)", 1000, "{:+.1f}"),
    ("setup_slack_shift_SS_ns", "Setup at SS, shift (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "Hold at FF, func (ps)", 1000, "{:+.1f}"),
    ("hold_slack_shift_FF_ns", "Hold at FF, shift (ps)", 1000, "{:+.1f}"),
    ("signal_slew_SS_ns", "Worst signal slew at SS (ps)", 1000, "{:.1f}"),
    ("clock_slew_ps", "Clock slew at TT (ps)", 1, "{:.1f}"),
    ("ir_drop_pct", "Static IR drop (%)", 1, "{:.2f}"),
    ("power_mw", "Power on the workload (mW)", 1, "{:.2f}"),
    ("router_violations", "Router check markers", 1, "{:.0f}"),
    ("drc_violations", "DRC markers judged", 1, "{:.0f}"),
]

parser = argparse.ArgumentParser()
parser.add_argument("before", help="report.json of release 1.0's sign-off run")
parser.add_argument("after", help="report.json of the patched level's sign-off run")
parser.add_argument("--frozen", help="report.json of a run of the frozen check alone, whose figures take precedence")
args = parser.parse_args()

def signal_slew(report, path):
    """Worst signal slew at SS over both modes, in ns, from the electrical check's items"""
    items = report.get("checks", {}).get("electrical", {}).get("items", [])
    worst = None
    for item in items:
        if item["name"] in ("slew/func/SS", "slew/shift/SS"):
            match = re.search(r"worst \S+ ([0-9.]+) ns", item["text"])
            if not match:
                sys.exit(f"change_table: unparsed slew item in {path}: {item['text']}")
            value = float(match.group(1))
            worst = value if worst is None else max(worst, value)
    if worst is None:
        sys.exit(f"change_table: no slew items at SS in the electrical check of {path}")
    return worst


def load(path):
    report = json.load(open(path))
    figures = dict(report["figures"])
    figures["signal_slew_SS_ns"] = signal_slew(report, path)
    return figures


before = load(args.before)
after = load(args.after)
if args.frozen:
    after.update(json.load(open(args.frozen))["figures"])


def cell(figures, key, scale, form):
    if key not in figures:
        return "--"
    return form.format(figures[key] * scale)


lines = [("Figure", "Release 1.0", "Release 1.1")]
for key, label, scale, form in ROWS:
    lines.append((label, cell(before, key, scale, form) if not key.startswith("cells_") and key != "nets_rerouted" else "--",
                  cell(after, key, scale, form)))
widths = [max(len(line[column]) for line in lines) for column in range(3)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(lines[0], widths)))
print(rule)
for line in lines[1:]:
    print("  ".join(text.ljust(width) for text, width in zip(line, widths)))
print(rule)
