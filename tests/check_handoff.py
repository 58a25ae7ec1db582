#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TESTS = Path(__file__).resolve().parent
PARTS = TESTS / "check_handoff"
CORNERS = ("slow", "typ", "fast")
COMPARED = ("slow", "fast")
DESIGN = "lautoka_vsa"
PARTITION = "vsa_slice"


def say(message):
    print(f"check_handoff: {message}", flush=True)


class Check:
    def __init__(self, args):
        self.args = args
        self.out = Path(args.out)
        self.faults = []
        self.rows = []

    def fault(self, message):
        self.faults.append(message)
        say(f"FAIL, {message}")

    def run(self, label, command, env, timeout):
        """Run one tool session with its log in the output folder"""
        log = self.out / f"{label}.log"
        say(f"{label}: {' '.join(command[:1] + command[-1:])}")
        started = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            self.fault(f"{label} ran past {timeout} s, see {log}")
            return False
        except OSError as error:
            self.fault(f"{label} did not start: {error}")
            return False
        text = log.read_text(errors="replace")
        for line in text.splitlines():
            if line.startswith("check_handoff:") or line.startswith("flat_timing:"):
                print("  " + line, flush=True)
        say(f"{label}: exit {result.returncode}, {time.time() - started:.0f} s")
        if result.returncode != 0:
            self.fault(f"{label} failed, see {log}")
            return False
        return True


def tool_env(**settings):
    import os
    env = dict(os.environ)
    env.update({key: str(value) for key, value in settings.items()})
    return env


def views(handoff):
    """Every file of the hand-off"""
    files = [handoff / "gds" / f"{DESIGN}.gds", handoff / "lef" / f"{DESIGN}.lef",
             handoff / "lib" / f"{DESIGN}_views.sdc"]
    files += [handoff / "lib" / f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    for level in (DESIGN, PARTITION):
        files.append(handoff / "netlist" / f"{level}.v")
        files += [handoff / "spef" / f"{level}_{corner}.spef" for corner in CORNERS]
        files += [handoff / "sdc" / f"{level}_{mode}.sdc" for mode in ("func", "shift")]
    return files


# GDS
def check_gds(check, gds, lef):
    say(f"gds: reading {gds}")
    try:
        import klayout.db as kdb
    except ImportError as error:
        check.fault(f"gds: no KLayout module in this Python ({error})")
        return
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        check.fault(f"gds: top cells are {tops}, not {DESIGN}")
        return
    top = layout.top_cells()[0]
    box = top.bbox().to_dtype(layout.dbu)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read_text(), re.M)
    if not size:
        check.fault("gds: the abstract has no SIZE")
        return
    width, height = float(size.group(1)), float(size.group(2))
    say(f"gds: {DESIGN} spans ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}), "
        f"the abstract {width:.3f} x {height:.3f} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        check.fault("gds: the layout does not span the abstract's outline")
    counts = {}
    walk = top.begin_instances_rec()
    while not walk.at_end():
        name = layout.cell(walk.inst_cell().cell_index()).name
        counts[name] = counts.get(name, 0) + 1
        walk.next()
    for name, expected in ((PARTITION, 8), ("fakeram7_128x64", 32)):
        cell = layout.cell(name)
        shapes = 0 if cell is None else sum(cell.shapes(index).size() for index in layout.layer_indexes())
        say(f"gds: {counts.get(name, 0)} instances of {name}, {shapes} shapes in the cell itself")
        if counts.get(name, 0) != expected:
            check.fault(f"gds: {counts.get(name, 0)} instances of {name}, not {expected}")
    partition = layout.cell(PARTITION)
    if partition is None or partition.bbox().empty():
        check.fault(f"gds: {PARTITION} has no layout")


# Netlists, parasitics and constraints
def check_reads(check, handoff, libs):
    partition_views = [lib for lib in libs["typ"] if Path(lib).name == f"{PARTITION}_typ.lib"]
    if not partition_views:
        check.fault(f"read: no {PARTITION}_typ.lib among the typical libraries")
        return
    flat_libs = [lib for lib in libs["typ"] if lib not in partition_views]
    for level, level_libs in ((PARTITION, flat_libs), (DESIGN, libs["typ"])):
        for mode in ("func", "shift"):
            label = f"read_{level}_{mode}"
            check.run(label, ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(check.args.threads),
                              str(PARTS / "read.tcl")],
                      tool_env(DESIGN=level, LIBS=" ".join(level_libs), NETLIST=handoff / "netlist" / f"{level}.v",
                               SPEF=handoff / "spef" / f"{level}_typ.spef", SDC=handoff / "sdc" / f"{level}_{mode}.sdc",
                               LOG=check.out / label),
                      check.args.timeout)


# Port timing
def read_figures(path):
    """{label: {port: (kind, clock, late, early, sram, bound)}} and {label: {clock: period}}"""
    figures, periods = {}, {}
    if not path.exists():
        raise ValueError(f"{path} does not exist")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "clock":
            periods.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif len(fields) == 8 and fields[0] in ("input", "output") and re.fullmatch(r"[01]{2}", fields[6]):
            kind, label, port, clock, late, early, bound, sram = fields
            value = (kind, clock, None if late == "-" else float(late), None if early == "-" else float(early),
                     sram == "1", (bound[0] == "1", bound[1] == "1"))
            figures.setdefault(label, {})[port] = value
        else:
            raise ValueError(f"{path}:{number} is not understood: {line}")
    return figures, periods


def write_wrapper(netlist, path):
    """A module with the block's ports around one instance of its timing model"""
    text = netlist.read_text()
    module = re.search(rf"^module {DESIGN}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{netlist} has no module {DESIGN}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", module.group(1), re.M)
    if not ports:
        raise ValueError(f"{netlist} declares no ports")
    lines = [f"module handoff_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(ports)


def write_constraints(path, figures, periods, model_sdc):
    """The wrapper's clocks, loads and zero port delays, on the clocks that flat timing found"""
    lines = [f"create_clock -name {clock} -period {period:.3f} [get_ports {clock}]" for clock, period in periods.items()]
    lines.append("set_propagated_clock [all_clocks]")
    lines += [line for line in model_sdc.read_text().splitlines() if line.startswith("set_load ")]
    for port, (kind, clock, *_) in sorted(figures.items()):
        if clock == "-":
            continue
        command = "set_input_delay" if kind == "input" else "set_output_delay"
        lines.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
    path.write_text("\n".join(lines) + "\n")


def compare(check, corner, flat, model, table):
    """Compare the model's port figures with flat timing; every port must agree"""
    tolerance = check.args.tolerance
    nominal, derated = flat["nominal"], flat["derated"]
    worst = {}
    ocv = {}
    estimates = 0
    ports = sorted(set(nominal) | set(model))
    for port in ports:
        if port not in nominal or port not in model:
            check.fault(f"{corner}: port {port} is missing from the {'model' if port in nominal else 'flat'} figures")
            continue
        kind, clock, late, early, sram, bound = nominal[port]
        model_clock, model_late, model_early = model[port][1:4]
        if late is not None and clock != model_clock:
            check.fault(f"{corner}: {port} is timed on {clock} flat and on {model_clock} in the model")
        estimates += sram
        names = ("setup", "hold") if kind == "input" else ("clock to output", "early clock to output")
        for name, flat_value, model_value, derated_value, bounded in (
                (names[0], late, model_late, derated[port][2], bound[0]),
                (names[1], early, model_early, derated[port][3], bound[1])):
            # The early clock to output is one figure in the model, and a set_max_delay bound
            # is no check that the model keeps, so both are reported, not judged.
            judged = name != "early clock to output" and not bounded
            if flat_value is None or model_value is None:
                if judged and (flat_value is None) != (model_value is None):
                    check.fault(f"{corner}: {port} {name} is timed only in the "
                                f"{'model' if flat_value is None else 'flat run'}")
                continue
            difference = model_value - flat_value
            notes = ("  max delay" if bounded else "") + ("  estimate" if sram else "")
            table.append(f"{corner:5} {kind:6} {port:18} {clock:9} {name:22} {flat_value:9.1f} {model_value:9.1f} "
                         f"{difference:7.1f} {derated_value:9.1f}{notes}")
            # A bounded figure has no clock edge to count from, so it stays out of the summary.
            key = name if judged else f"{name} (not judged)"
            if not bounded and abs(difference) > abs(worst.get(key, (0.0, ""))[0]):
                worst[key] = (difference, port)
            if judged and abs(difference) > tolerance:
                check.fault(f"{corner}: {port} {name} is {model_value:.1f} ps in the model and {flat_value:.1f} ps "
                            f"flat, {difference:+.1f} ps against a tolerance of {tolerance} ps")
            gap = derated_value - flat_value
            if abs(gap) > abs(ocv.get(name, (0.0, ""))[0]):
                ocv[name] = (gap, port)
    timed = sum(1 for value in nominal.values() if value[1] != "-")
    say(f"{corner}: {timed} timed ports of {len(ports)} compared, {estimates} through an SRAM")
    for name, (difference, port) in sorted(worst.items()):
        say(f"{corner}: largest {name} difference, model minus flat: {difference:+.1f} ps at {port}")
    for name, (gap, port) in sorted(ocv.items()):
        say(f"{corner}: largest {name} change from the block's derates, left out of the model: {gap:+.1f} ps at {port}")
    return worst, ocv


def model_figures(check, corner, lib, figures, periods):
    wrapper = check.out / "handoff_wrapper.v"
    constraints = check.out / f"wrapper_{corner}.sdc"
    write_constraints(constraints, figures, periods, check.args.handoff / "lib" / f"{DESIGN}_views.sdc")
    out = check.out / f"model_{corner}.figures"
    if not check.run(f"model_{corner}", ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                         str(PARTS / "model.tcl")],
                     tool_env(MODEL_LIB=lib, WRAPPER=wrapper, CONSTRAINTS=constraints, HANDOFF_FIGURES=out),
                     check.args.timeout):
        return None
    return read_figures(out)[0].get("model", {})


def check_timing(check, handoff, libs, flat_dir):
    ports = write_wrapper(handoff / "netlist" / f"{DESIGN}.v", check.out / "handoff_wrapper.v")
    say(f"timing: wrapper with {ports} port declarations")
    table = [f"{'corner':5} {'kind':6} {'port':18} {'clock':9} {'figure':22} {'flat':>9} {'model':>9} "
             f"{'diff':>7} {'derated':>9}"]
    summary = []
    flat_periods = None
    for corner in CORNERS:
        lib = check.args.lib_override.get(corner, handoff / "lib" / f"{DESIGN}_{corner}.lib")
        if corner not in COMPARED:
            # Read the typical model once with the slow flat clocks, since no flat run is made at TT.
            if flat_periods is None:
                check.fault("timing: no flat figures to constrain the typical model")
                continue
            figures, periods = flat_periods
            if model_figures(check, corner, lib, figures, periods) is None:
                continue
            say(f"{corner}: model read, not compared")
            continue
        flat_figures = flat_dir / f"flat_{corner}.figures"
        if flat_dir == check.out:
            flat_libs = " ".join(item for item in libs[corner] if not Path(item).name.startswith(PARTITION))
            ok = check.run(f"flat_{corner}", ["sta", "-no_init", "-no_splash", "-exit", "-threads",
                                              str(check.args.threads), str(PARTS / "flat.tcl")],
                           tool_env(TIMING_MODE="func", TIMING_CORNER=corner, TIMING_LIBS=flat_libs,
                                    TIMING_TOP_NETLIST=handoff / "netlist" / f"{DESIGN}.v",
                                    TIMING_TOP_SPEF=handoff / "spef" / f"{DESIGN}_{corner}.spef",
                                    TIMING_SLICE_NETLIST=handoff / "netlist" / f"{PARTITION}.v",
                                    TIMING_SLICE_SPEF=handoff / "spef" / f"{PARTITION}_{corner}.spef",
                                    TIMING_SDC=handoff / "lib" / f"{DESIGN}_views.sdc",
                                    TIMING_DESC_DEPTH=check.args.desc_depth, TIMING_OUT=check.out / "flat",
                                    HANDOFF_FIGURES=flat_figures),
                           check.args.flat_timeout)
            if not ok:
                continue
        try:
            flat, periods = read_figures(flat_figures)
        except ValueError as error:
            check.fault(f"timing: {error}")
            continue
        if set(flat) != {"derated", "nominal"}:
            check.fault(f"timing: {flat_figures} lacks the derated or nominal figures")
            continue
        if flat_periods is None:
            flat_periods = (flat["nominal"], periods["nominal"])
        model = model_figures(check, corner, lib, flat["nominal"], periods["nominal"])
        if model is None:
            continue
        worst, ocv = compare(check, corner, flat, model, table)
        for name, (difference, port) in sorted(worst.items()):
            summary.append(f"{corner:5} {name:22} model minus flat {difference:+7.1f} ps at {port}")
        for name, (gap, port) in sorted(ocv.items()):
            summary.append(f"{corner:5} {name:22} derates add     {gap:+7.1f} ps at {port}")
    return table, summary


def plant(check, handoff):
    """Damaged copies: an M7 obstruction on a reserved band, an input setup 20 ps too small"""
    lef = (handoff / "lef" / f"{DESIGN}.lef").read_text()
    height = re.search(r"SIZE\s+\S+\s+BY\s+(\S+)", lef).group(1)
    planted_lef = check.out / f"{DESIGN}_planted.lef"
    damaged, count = re.subn(r"^(    LAYER M7 ;\n)", rf"\g<1>        RECT  0.100 0.000 1.000 {height} ;\n", lef,
                             count=1, flags=re.M)
    if count != 1:
        raise ValueError("the abstract has no M7 obstruction to plant beside")
    planted_lef.write_text(damaged)
    lib = (handoff / "lib" / f"{DESIGN}_slow.lib").read_text()
    arc = re.search(r'pin\("in_valid"\) \{.*?timing_type : setup_rising;(.*?)\n      \}', lib, re.S)
    if not arc or "values" not in arc.group(1):
        raise ValueError("the slow model has no setup of in_valid")
    shifted = re.sub(r'values\("(-?[0-9.]+)"\)', lambda match: f'values("{float(match.group(1)) - 20:.5f}")',
                     arc.group(1))
    value = max(float(number) for number in re.findall(r'values\("(-?[0-9.]+)"\)', arc.group(1)))
    planted_lib = check.out / f"{DESIGN}_slow_planted.lib"
    planted_lib.write_text(lib[:arc.start(1)] + shifted + lib[arc.end(1):])
    say(f"plant: M7 obstruction at x 0.100 to 1.000 um in {planted_lef.name}, "
        f"in_valid setup {value:.1f} -> {value - 20:.1f} ps in {planted_lib.name}")
    return planted_lef, planted_lib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--odb", required=True, help="routed top database")
    parser.add_argument("--slice-odb", required=True, help="routed partition database")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--desc-depth", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--flat-timeout", type=int, default=1800)
    parser.add_argument("--plant", action="store_true", help="check damaged copies, which must fail")
    parser.add_argument("--flat-figures", type=Path, help="folder of an earlier run's flat figures")
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner}", required=True)
    args = parser.parse_args()
    args.lib_override = {}
    if not args.desc_depth.strip():
        say("FAIL, no DESC_DEPTH given")
        return 1
    libs = {corner: getattr(args, f"libs_{corner}").split() for corner in CORNERS}
    args.out.mkdir(parents=True, exist_ok=True)
    check = Check(args)
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            say(f"FAIL, {tool} is not installed")
            return 1
    missing = [str(path) for path in views(args.handoff) + [Path(args.odb), Path(args.slice_odb)]
               + [Path(lib) for corner in CORNERS for lib in libs[corner]] if not path.is_file()]
    if missing:
        say(f"FAIL, {len(missing)} files missing, first: {missing[0]}")
        return 1

    if args.plant:
        return run_planted(check)

    check_gds(check, args.handoff / "gds" / f"{DESIGN}.gds", args.handoff / "lef" / f"{DESIGN}.lef")
    check.run("lef", ["openroad", "-no_init", "-no_splash", "-exit", str(PARTS / "lef.tcl")],
              tool_env(ODB=args.odb, LEF=args.handoff / "lef" / f"{DESIGN}.lef"), args.timeout)
    check_reads(check, args.handoff, libs)
    try:
        table, summary = check_timing(check, args.handoff, libs, check.out)
    except ValueError as error:
        check.fault(f"timing: {error}")
        table, summary = [], []

    report = check.out / "check_handoff.txt"
    lines = [f"Hand-off check of {args.handoff}", f"routed top {args.odb}", f"partition {args.slice_odb}",
             f"tolerance {args.tolerance} ps on setup, hold and clock to output, model against flat timing "
             "without derates or uncertainty", "", "Largest differences"] + summary + ["", "Ports"] + table
    lines += ["", "Faults"] + (check.faults or ["none"]) + ["", "FAIL" if check.faults else "PASS"]
    report.write_text("\n".join(lines) + "\n")
    say(f"report in {report}")
    if check.faults:
        say(f"FAIL, {len(check.faults)} faults")
        return 1
    say("PASS")
    return 0


def run_planted(check):
    """Both damaged copies must fail, each for its planted fault"""
    args = check.args
    if args.flat_figures is None or not all((args.flat_figures / f"flat_{corner}.figures").exists()
                                            for corner in COMPARED):
        say("FAIL, the planted check needs the flat figures of an earlier check-handoff run (--flat-figures)")
        return 1
    try:
        planted_lef, planted_lib = plant(check, args.handoff)
    except ValueError as error:
        say(f"FAIL, {error}")
        return 1
    seen = 0

    say("plant: fault 1, M7 obstruction over a reserved band")
    check.run("lef_planted", ["openroad", "-no_init", "-no_splash", "-exit", str(PARTS / "lef.tcl")],
              tool_env(ODB=args.odb, LEF=planted_lef), args.timeout)
    log = (check.out / "lef_planted.log").read_text(errors="replace")
    if re.search(r"FAIL, M7 obstruction at \(0\.100 .* lies on the reserved track", log) and "lef: PASS" not in log:
        say("plant: fault 1 failed as it must")
        seen += 1
    else:
        say("plant: FAIL, fault 1 was not found")

    say("plant: fault 2, in_valid setup 20 ps too small in the slow model")
    check.faults = []
    args.lib_override = {"slow": planted_lib}
    try:
        check_timing(check, args.handoff, {corner: [] for corner in CORNERS}, args.flat_figures)
    except ValueError as error:
        check.fault(f"timing: {error}")
    # Faults of the undamaged fast model are the real check's to report, not this one's.
    planted = [fault for fault in check.faults if fault.startswith("slow: in_valid setup")]
    others = [fault for fault in check.faults if fault not in planted and not fault.startswith("fast: ")]
    if planted and not others:
        say("plant: fault 2 failed as it must")
        seen += 1
    else:
        say(f"plant: FAIL, fault 2 gave {len(planted)} planted and {len(others)} other faults")
    if seen != 2:
        say(f"FAIL, {2 - seen} planted faults passed")
        return 1
    say("PASS, both damaged copies failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
