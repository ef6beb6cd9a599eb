#!/usr/bin/env python3

import argparse
import collections
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

NAME = "scan_shift_sim"
HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CHAINS = 8
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
LIBRARIES = ["AO_{vt}VT_TT_nldm_211120.lib.gz", "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
             "OA_{vt}VT_TT_nldm_211120.lib.gz", "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
             "SEQ_{vt}VT_TT_nldm_220123.lib"]


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def run(command, log, timeout, what, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{what} took more than {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        fail(f"{what} stopped with exit {result.returncode}, see {log}")
    return result


def read_modules(paths):
    """{module: Counter(master)} of structural netlists."""
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\\\S+|[\w$]+)", body)
            if not header:
                continue
            counts = modules.setdefault(header.group(1), collections.Counter())
            for statement in body[header.end():].split(";"):
                match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    counts[match.group(1)] += 1
    return modules


def flatten(module, modules):
    total = collections.Counter()
    for master, count in modules.get(module, {}).items():
        if master in modules:
            for leaf, leaf_count in flatten(master, modules).items():
                total[leaf] += count * leaf_count
        else:
            total[master] += count
    return total


def cell_models(masters, build, timeout):
    """Functional models of the kit cells from the kit's Liberty, and of the clock gates, which Yosys leaves out."""
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    flavours = sorted({KIT_CELL.match(m).group(2) for m in masters if KIT_CELL.match(m)})
    libraries = build / "liberty"
    libraries.mkdir(exist_ok=True)
    reads = []
    for vt in flavours:
        for template in LIBRARIES:
            source = folder / ("asap7sc7p5t_" + template.format(vt=vt))
            if not source.exists():
                fail(f"missing Liberty {source}")
            target = libraries / source.name.removesuffix(".gz")
            if not target.exists():
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rb") as inside, open(target, "wb") as outside:
                    shutil.copyfileobj(inside, outside)
            reads.append(f"read_liberty -ignore_miss_func {target}")
    for macro in ("fakeram_256x128", "fakeram7_256x32"):
        reads.append(f"read_liberty -lib {folder / (macro + '.lib')}")
    models = build / "cells.v"
    macros = build / "macros.v"
    script = build / "cells.ys"
    script.write_text("\n".join(reads + [f"write_verilog -noattr {models}",
                                         f"write_verilog -noattr -blackboxes {macros}"]) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "cells.log", timeout, "yosys")

    gates = []
    for master in sorted(m for m in masters if m.startswith("ICG")):
        gates.append("\n".join([
            f"module {master} (GCLK, ENA, SE, CLK);",
            "  input ENA, SE, CLK;",
            "  output GCLK;",
            "  reg enabled;",
            "  always_latch if (!CLK) enabled = ENA | SE;",
            "  assign GCLK = CLK & enabled;",
            "endmodule"]))
    gate_models = build / "clock_gates.v"
    gate_models.write_text("\n".join(gates) + "\n")
    return [models, macros, gate_models]


def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain of the stitched netlists.")
    parser.add_argument("top_netlist")
    parser.add_argument("lane_netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / NAME))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    for path in (args.top_netlist, args.lane_netlist):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # flops of the whole die, by kind
    modules = read_modules([args.top_netlist, args.lane_netlist])
    if "warp_engine" not in modules or "warp_lane" not in modules:
        fail("the netlists must define warp_engine and warp_lane")
    cells = flatten("warp_engine", modules)
    kinds = collections.Counter()
    for master, count in cells.items():
        base = KIT_CELL.match(master).group(1) if KIT_CELL.match(master) else master
        if base.startswith("SDF"):
            kinds["scan"] += count
        elif base.startswith("DFFASR"):
            kinds["asynchronous"] += count
        elif base.startswith("DFF"):
            kinds["plain"] += count
    plain = sorted(m for m in cells if KIT_CELL.match(m) and KIT_CELL.match(m).group(1).startswith("DFF")
                   and not KIT_CELL.match(m).group(1).startswith("DFFASR"))
    if kinds["scan"] == 0:
        fail("the netlists hold no scan flop")

    models = cell_models(set(cells), build, args.timeout)
    verilator = build / "obj"
    if verilator.exists():
        shutil.rmtree(verilator)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_harness", "--Mdir", str(verilator), "-j", str(args.threads),
               "-o", "shift", str(HERE / "scan_shift_harness.sv"), *map(str, models),
               args.top_netlist, args.lane_netlist]
    run(command, build / "verilator.log", args.timeout, "verilator")
    limit = kinds["scan"] + 16
    result = run([str(verilator / "shift"), f"+limit={limit}"], build / "shift.log", args.timeout, "the shift run")

    lines = result.stdout.splitlines()
    if "SHIFT DONE" not in lines:
        fail("the shift run ended without its report")
    failed = []
    chained = 0
    for chain in range(CHAINS):
        line = next((l for l in lines if l.startswith(f"CHAIN {chain} ")), None)
        if line is None:
            fail(f"no result for chain {chain}")
        words = line.split()
        if words[2] == "UNKNOWN":
            print(f"chain {chain}: scan_out[{chain}] stays unknown after the flush FAIL")
            failed.append(f"chain {chain} unknown")
            continue
        if words[2] == "BROKEN":
            print(f"chain {chain}: no bit reached scan_out[{chain}] within {limit} shifts FAIL")
            failed.append(f"chain {chain} broken")
            continue
        length, parity, wrong = int(words[3]), int(words[5]), int(words[7])
        chained += length
        verdict = "PASS" if length > 0 and wrong == 0 else "FAIL"
        inverting = "inverting" if parity else "not inverting"
        print(f"chain {chain}: length {length}, {inverting}, {64 - wrong} of 64 pattern bits right {verdict}")
        if verdict == "FAIL":
            failed.append(f"chain {chain} {'empty' if length == 0 else 'pattern'}")

    print(f"scan flops {kinds['scan']}, on the chains {chained}"
          f" {'PASS' if chained == kinds['scan'] else 'FAIL'}")
    if not failed and chained != kinds["scan"]:
        failed.append(f"{kinds['scan'] - chained} scan flops on no chain")
    if kinds["plain"]:
        print(f"flops without scan {kinds['plain']} ({', '.join(plain)}) FAIL")
        failed.append(f"{kinds['plain']} flops without scan")
    if kinds["asynchronous"]:
        print(f"flops with asynchronous reset {kinds['asynchronous']}, not scannable in the kit, left off the chains")

    if failed:
        fail(", ".join(failed))
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    main()
