#!/usr/bin/env python3

import argparse
import glob
import json
import os
import pathlib
import re
import subprocess
import sys

NAME = "four_state_sim"
HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def design_files():
    """The design's own list and the macro models when it has one, else every RTL and model file, packages first."""
    config = ROOT / "designs" / "warp_engine.json"
    if config.exists():
        try:
            design = json.loads(config.read_text())
        except ValueError as error:
            fail(f"cannot read {config}: {error}")
        files = [str(ROOT / f) for f in design.get("files") or []]
        includes = [str(ROOT / d) for d in design.get("inc") or []]
        if not files:
            fail(f"{config} lists no files")
        # the macros' simulation models are not part of the design's list
        models = sorted(glob.glob(str(ROOT / "models" / "*.sv")))
        if not models:
            fail("no macro models found in models/")
        return without_kit_cells(files + models), includes
    files = []
    for folder in ("rtl/common", "rtl/lane", "rtl/top", "models"):
        files += sorted(glob.glob(str(ROOT / folder / "*.sv")))
    files.sort(key=lambda f: not f.endswith("_pkg.sv"))
    if not files:
        fail("no RTL found")
    return without_kit_cells(files), []


def without_kit_cells(files):
    """Drops the project's own models of kit cells, since the kit's model is read instead."""
    kept = []
    for path in files:
        if re.search(r"_ASAP7_75t_(R|L|SL)\.s?v$", path):
            print(f"note: {os.path.relpath(path, ROOT)} left out for the kit's own model")
        else:
            kept.append(path)
    return kept


def lanes_in_loop(files):
    """True where the top instantiates its partitions as g_lane[k].u_lane rather than u_lane0 to u_lane7."""
    for path in files:
        text = pathlib.Path(path).read_text(errors="replace")
        if re.search(r"\bmodule\s+warp_engine\b", text):
            return bool(re.search(r"\bg_lane\b", text) and re.search(r"\bwarp_lane\b[^;]*?\bu_lane\s*\(", text))
    fail("no file defines warp_engine")


def run(command, log, timeout, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{what} took more than {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Icarus run of the RTL in which no control output may be X or Z after reset.")
    parser.add_argument("--files", nargs="+", help="RTL in place of the design's")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / NAME))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    clock_gate_model = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not clock_gate_model.exists():
        fail(f"missing the kit's cell model {clock_gate_model}")
    files, includes = (args.files, []) if args.files else design_files()
    for path in files:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    image = build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_harness"]
    if lanes_in_loop(files):
        command.append("-DLANES_IN_LOOP")
    command += [f"-I{d}" for d in includes]
    command += files + [str(clock_gate_model), str(HERE / "four_state_harness.sv")]
    result = run(command, build / "compile.log", args.timeout, "compilation")
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"iverilog stopped with exit {result.returncode}, see {build / 'compile.log'}")

    result = run(["vvp", "-n", str(image)], build / "run.log", args.timeout, "simulation")
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    print("\n".join(line for line in lines if not line.startswith(("CHECK ", "VCD")) and "$finish" not in line))
    verdicts = [line for line in lines if line.startswith("CHECK ")]
    if result.returncode != 0:
        fail(f"vvp stopped with exit {result.returncode}")
    if len(verdicts) != 1:
        fail("the harness gave no verdict")
    print(verdicts[0])
    sys.exit(0 if verdicts[0] == f"CHECK PASS {NAME}" else 1)


if __name__ == "__main__":
    main()
