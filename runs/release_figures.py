#!/usr/bin/env python3
"""Release figures: excerpts of sign-off reports and a before-and-after table.

  excerpt  reads one level's sign-off folder (report.json, the timing
           reports, the routed netlist) and writes a short JSON excerpt
           under runs/figures, so that the table is made from committed files;
  table    prints the reStructuredText table of one level from two excerpts.

Every figure that the table names must be in both excerpts, and every
report line read must parse; otherwise the script exits 1.
"""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = [
    "power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
    "combinational_power_mw", "leakage_power_mw",
    "setup_slack_func_SS_ns", "setup_slack_shift_SS_ns",
    "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns",
    "clock_slew_ps", "placed_cells", "synth_cells", "wire_length_um",
    "utilisation_pct", "cell_area_um2",
]
ITEMS = {
    "drop/VDD": ("ir", r"^([0-9.]+) %"),
    "drop/VSS": ("ir", r"^([0-9.]+) %"),
    "slew/func/SS": ("electrical", r"worst \S+ ([0-9.]+) ns"),
}


class Fault(Exception):
    pass


def worst_path(report):
    """Startpoint, endpoint and slack of the report's path of least slack"""
    text = report.read_text()
    worst = None
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            raise Fault(f"{report}: a path without its start, end or slack")
        path = {"from": start.group(1), "to": end.group(1), "slack_ns": float(slack.group(1))}
        if worst is None or path["slack_ns"] < worst["slack_ns"]:
            worst = path
    if worst is None:
        raise Fault(f"{report}: no path")
    return worst


def excerpt(args):
    folder = args.signoff
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    out = {"generated_by": "runs/release_figures.py excerpt", "run": args.run, "commit": args.commit, "level": report["name"],
           "verdict": report["verdict"], "figures": {}, "items": {}, "paths": {}}
    for name in FIGURES:
        if name not in figures:
            raise Fault(f"{folder}/report.json lacks the figure {name}")
        out["figures"][name] = figures[name]
    for item, (check, pattern) in ITEMS.items():
        texts = [entry["text"] for entry in report["checks"].get(check, {}).get("items", [])
                 if entry["name"] == item]
        match = re.search(pattern, texts[0]) if len(texts) == 1 else None
        if not match:
            raise Fault(f"{folder}/report.json: no parsed item {check} {item}")
        out["items"][item] = float(match.group(1))
    for mode in ("func", "shift"):
        out["paths"][f"setup {mode} SS"] = worst_path(folder / "timing" / mode / "SS" / "setup.rpt")
        out["paths"][f"hold {mode} FF"] = worst_path(folder / "timing" / mode / "FF" / "hold.rpt")
    gates = 0
    for netlist in args.netlist:
        count = len(re.findall(r"^\s*ICGx\d+_ASAP7_75t_\w+\s", Path(netlist).read_text(), re.M))
        gates += count * args.copies.get(netlist, 1)
    out["clock_gates"] = gates
    args.out.write_text(json.dumps(out, indent=1, sort_keys=True) + "\n")
    print(f"wrote {args.out}")


ROWS = [
    ("Power on the workload (mW)", "f", "power_mw", "{:.2f}"),
    ("  macros", "f", "macro_power_mw", "{:.2f}"),
    ("  clock tree and gates", "f", "clock_power_mw", "{:.2f}"),
    ("  flip-flops", "f", "sequential_power_mw", "{:.2f}"),
    ("  combinational", "f", "combinational_power_mw", "{:.2f}"),
    ("  leakage", "f", "leakage_power_mw", "{:.2f}"),
    ("Setup, func, SS (ps)", "f", "setup_slack_func_SS_ns", "{:+.1f}", 1000),
    ("Setup, shift, SS (ps)", "f", "setup_slack_shift_SS_ns", "{:+.1f}", 1000),
    ("Hold, func, FF (ps)", "f", "hold_slack_func_FF_ns", "{:+.1f}", 1000),
    ("Hold, shift, FF (ps)", "f", "hold_slack_shift_FF_ns", "{:+.1f}", 1000),
    ("Worst signal slew, SS (ps)", "i", "slew/func/SS", "{:.1f}", 1000),
    ("Worst clock slew, TT (ps)", "f", "clock_slew_ps", "{:.1f}"),
    ("IR drop, VDD (%)", "i", "drop/VDD", "{:.2f}"),
    ("IR drop, VSS (%)", "i", "drop/VSS", "{:.2f}"),
    ("Placed cells", "f", "placed_cells", "{:,.0f}"),
    ("Clock gates", "g", "clock_gates", "{:,.0f}"),
    ("Synthesized cells", "f", "synth_cells", "{:,.0f}"),
    ("Wire length (um)", "f", "wire_length_um", "{:,.0f}"),
    ("Utilization, sign-off's count (%)", "f", "utilisation_pct", "{:.1f}"),
]


def value(data, kind, key):
    if kind == "f":
        return data["figures"][key]
    if kind == "i":
        return data["items"][key]
    return data[key]


def table(args):
    before = json.loads(args.before.read_text())
    after = json.loads(args.after.read_text())
    # Release 1.1's ECO configurations named their levels NAME-eco.
    if before["level"].split("-")[0] != after["level"].split("-")[0]:
        raise Fault(f"the excerpts are of {before['level']} and {after['level']}")
    head_before = f"Run {before['run']} ({before['commit']})"
    head_after = f"Run {after['run']} ({after['commit']})"
    lines = []
    for row in ROWS:
        label, kind, key, form = row[:4]
        scale = row[4] if len(row) > 4 else 1
        cells = []
        for data in (before, after):
            try:
                cells.append(form.format(value(data, kind, key) * scale))
            except KeyError:
                raise Fault(f"run {data['run']} lacks {key}")
        lines.append((label, *cells))
    for name in ("setup func SS", "setup shift SS", "hold func FF", "hold shift FF"):
        for data, index in ((before, 1), (after, 2)):
            if name not in data["paths"]:
                raise Fault(f"run {data['run']} lacks the worst path {name}")
        lines.append((f"Worst path, {name}", *(
            f"{d['paths'][name]['from']} to {d['paths'][name]['to']}" for d in (before, after))))
    widths = [max(len(line[i]) for line in lines + [("Figure", head_before, head_after)]) for i in range(3)]
    rule = "   " + "  ".join("=" * w for w in widths)
    print(f".. table:: {after['level']}: {head_before} against {head_after}\n")
    print(rule)
    print("   " + "  ".join(text.ljust(w) for text, w in zip(("Figure", head_before, head_after), widths)))
    print(rule)
    for line in lines:
        print("   " + "  ".join(text.ljust(w) for text, w in zip(line, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("excerpt")
    one.add_argument("signoff", type=Path, help="the level's sign-off folder")
    one.add_argument("--run", required=True)
    one.add_argument("--commit", required=True)
    one.add_argument("--netlist", nargs="*", default=[], help="routed netlists whose ICG cells count")
    one.add_argument("--copies", nargs="*", default=[], help="NETLIST=N: a netlist that stands N times")
    one.add_argument("--out", type=Path, required=True)
    two = commands.add_parser("table")
    two.add_argument("before", type=Path)
    two.add_argument("after", type=Path)
    args = parser.parse_args()
    try:
        if args.command == "excerpt":
            args.copies = {text.split("=")[0]: int(text.split("=")[1]) for text in args.copies}
            excerpt(args)
        else:
            table(args)
    except (Fault, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
