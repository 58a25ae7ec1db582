#!/usr/bin/env python3
# Four-state simulation in Icarus

import argparse
import json
import shutil
import subprocess
import sys
import threading
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
TIME_LIMIT_S = 600


def fail(text):
    print(f"four_state: {text}", flush=True)
    print("FOUR-STATE FAIL", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(PROJECT / "designs/lautoka_vsa.json"))
    parser.add_argument("--root", default=str(PROJECT),
                        help="folder that holds the RTL named in the design's file list")
    parser.add_argument("--out", default=str(PROJECT / "build/four_state"))
    args = parser.parse_args()

    # Find the tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # Collect the sources: the design's list, the SRAM model, the clock gate model and the testbench
    root = Path(args.root).resolve()
    design = json.loads(Path(args.design).read_text())
    sources = [root / name for name in design["files"]]
    sources.append(root / "rtl/models/fakeram7_128x64.sv")
    sources.append(HERE / "icg_model.v")
    sources.append(HERE / "four_state_tb.sv")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing sources: " + ", ".join(missing))
    print(f"four_state: {len(sources)} sources from {root}", flush=True)

    # Compile. Icarus simulates no concurrent assertion, so they are left out of this run.
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb",
                       "-o", str(image)] + [str(path) for path in sources]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        print(compiled.stderr, end="")
        fail(f"iverilog failed, see {out / 'compile.log'}")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"four_state: compiled by {version[0] if version else 'iverilog'} with -g2012, every variable "
          "starting unknown", flush=True)

    # Run and pass on the progress lines, stopping a run that hangs
    verdict = None
    lines = []
    with subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, cwd=out) as run:
        timer = threading.Timer(TIME_LIMIT_S, run.kill)
        timer.start()
        for line in run.stdout:
            lines.append(line)
            if line.startswith("four_state:") or line.startswith("FOUR-STATE"):
                print(line, end="", flush=True)
            if line.startswith("FOUR-STATE PASS"):
                verdict = verdict or "pass"
            elif line.startswith("FOUR-STATE FAIL"):
                verdict = "fail"
        run.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    (out / "run.log").write_text("".join(lines))
    if timed_out:
        fail(f"vvp ran past {TIME_LIMIT_S} s, see {out / 'run.log'}")
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}, see {out / 'run.log'}")
    if verdict != "pass":
        if verdict is None:
            fail(f"the simulation gave no verdict, see {out / 'run.log'}")
        sys.exit(1)

if __name__ == "__main__":
    main()
