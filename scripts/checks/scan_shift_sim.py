#!/usr/bin/env python3

import argparse
import collections
import gzip
import math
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


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Module:
    """Instances, pin connections and assign aliases of one structural module."""

    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def finish(self):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = self.canonical(net)
                    self.loads[pins[pin]].append((name, pin))


def read_connections(paths):
    """{module: Module} of structural netlists; bus pins joined in braces are left out."""
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\\\S+|[\w$]+)\s*\(.*?\)\s*;", body, flags=re.S)
            if not header:
                continue
            module = modules.setdefault(net_name(header.group(1)), Module(net_name(header.group(1))))
            for statement in body[header.end():].split(";"):
                statement = statement.strip()
                assign = re.match(rf"assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*$", statement + " ", flags=re.S)
                if assign:
                    left, right = net_name(assign.group(1)), net_name(assign.group(2))
                    left, right = module.canonical(left), module.canonical(right)
                    if left != right:
                        module.alias[left] = right
                    continue
                instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not instance or instance.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                    continue
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){}]*?)\s*\)", instance.group(3)):
                    net = net.strip()
                    pins[pin] = net_name(net) if net and not re.match(r"\d+'", net) else None
                module.instances[net_name(instance.group(2))] = (net_name(instance.group(1)), pins)
    for module in modules.values():
        module.finish()
    return modules


def kit_base(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else master


def reset_flops(module, net):
    """The reset flops whose D a scan multiplexer's output reaches, directly or through buffers,
    inverters and delay cells that a repair put behind it."""
    flops = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for load, load_pin in module.loads.get(current, []):
            master, pins = module.instances[load]
            base = kit_base(master)
            if load_pin == "D" and base.startswith("DFFASR"):
                flops.append(load)
            elif base.startswith(("BUF", "HB", "INV")) and load_pin == "A" and pins.get("Y"):
                pending.append(pins["Y"])
    return flops


def trace_segment(module, start, end, lane_master):
    """Chain elements from net start to net end, as (kind, edge or level, name, how the flop takes
    its scan input), passing buffers, inverters and delay cells; and an error or None."""
    elements = []
    net = module.canonical(start)
    end = module.canonical(end)
    visited = set()
    while True:
        if net == end:
            return elements, None
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end and current != net:
                found.append(("end", None, None))
            for name, pin in module.loads.get(current, []):
                master, pins = module.instances[name]
                base = kit_base(master)
                if master == lane_master and pin == "scan_in":
                    found.append(("partition", name, pins.get("scan_out")))
                elif base.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, pins.get("QN") or pins.get("Q")))
                elif name.endswith("_scan_mux") and pin == "A2":
                    flops = reset_flops(module, pins.get("Y"))
                    if len(flops) != 1:
                        return elements, f"scan multiplexer {name} drives {len(flops)} reset flops"
                    found.append(("muxed", flops[0], module.instances[flops[0]][1].get("QN")))
                elif base.startswith(("DLL", "DHL")) and pin == "D":
                    found.append(("latch", name, pins.get("Q")))
                elif base.startswith(("BUF", "HB", "INV")) and pin == "A" and pins.get("Y"):
                    pending.append(pins["Y"])
        if len(found) != 1:
            after = elements[-1][2] if elements else start
            what = "ends" if not found else f"forks to {', '.join(sorted(str(f[1]) for f in found))[:200]}"
            return elements, f"{module.name} chain {what} after {after}"
        kind, name, output = found[0]
        if kind == "end":
            return elements, None
        if name in visited:
            return elements, f"{module.name} chain loops at {name}"
        visited.add(name)
        if kind == "partition":
            elements.append(("partition", None, name, None))
        elif kind == "latch":
            level = "low" if kit_base(module.instances[name][0]).startswith("DLL") else "high"
            elements.append(("latch", level, name, None))
        else:
            base = kit_base(module.instances[name][0])
            edge = "fall" if base.startswith(("SDFL", "DFFL")) else "rise"
            elements.append(("flop", edge, name, kind))
        if output is None:
            return elements, f"{module.name} chain element {name} drives nothing"
        net = output


def chain_length(stages):
    """Shift count from scan_in to scan_out, in the harness's timing: rising edges at whole
    cycles, falling edges half a cycle later, scan_out read just before each rising edge.
    A low-transparent latch passes its bit at the next falling edge at the latest, a
    high-transparent one at the next rising edge."""
    time = -0.5
    for kind, level in stages:
        if kind == "rise":
            time = math.floor(time) + 1
        elif kind == "fall":
            time = math.floor(time + 0.5) + 0.5
        elif level == "low" and time - math.floor(time) < 0.5:
            time = math.floor(time) + 0.5
        elif level == "high" and time - math.floor(time) >= 0.5:
            time = math.floor(time) + 1
    return math.floor(time) + 1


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

    # chains as the netlists connect them
    failed = []
    connections = read_connections([args.top_netlist, args.lane_netlist])
    top, lane = connections["warp_engine"], connections["warp_lane"]
    lane_elements, error = trace_segment(lane, "scan_in", "scan_out", "warp_lane")
    if error:
        print(f"partition chain: {error} FAIL")
        failed.append("partition chain broken")
        lane_elements = None
    traced = collections.Counter()
    expected = {}
    for chain in range(CHAINS):
        elements, error = trace_segment(top, f"scan_in[{chain}]", f"scan_out[{chain}]", "warp_lane")
        copies = [element[2] for element in elements if element[0] == "partition"]
        if not error and (len(copies) != 1 or not copies[0].endswith(f"u_lane{chain}")):
            error = f"chain passes {', '.join(copies) or 'no partition'}, expected u_lane{chain}"
        if error or lane_elements is None:
            if error:
                print(f"chain {chain}: {error} FAIL")
                failed.append(f"chain {chain} traced broken")
            continue
        stages = []
        counts = collections.Counter()
        for element in elements:
            if element[0] == "partition":
                level_elements = lane_elements
                counts["copies"] += 1
            else:
                level_elements = [element]
            for kind, edge_or_level, name, scan_input in level_elements:
                stages.append((edge_or_level if kind == "flop" else "latch", edge_or_level))
                if kind == "flop":
                    counts["flops"] += 1
                    counts["falling"] += edge_or_level == "fall"
                    counts["muxed"] += scan_input == "muxed"
                    traced[("top" if level_elements is not lane_elements else "lane", scan_input, name)] += 1
                else:
                    counts["latches"] += 1
        expected[chain] = (chain_length(stages), counts)
    top_scan = {name for name, (master, _) in top.instances.items() if kit_base(master).startswith("SDF")}
    lane_scan = {name for name, (master, _) in lane.instances.items() if kit_base(master).startswith("SDF")}
    lane_muxed = {name for name, (master, _) in lane.instances.items() if f"{name}_scan_mux" in lane.instances}
    top_muxed = {name for name, (master, _) in top.instances.items() if f"{name}_scan_mux" in top.instances}
    on_chain = {(level, name) for level, kind, name in traced}
    repeated = [name for (level, kind, name), count in traced.items() if count > (1 if level == "top" else len(expected))]

    limit = max([length for length, _ in expected.values()] + [kinds["scan"]]) + 16
    models = cell_models(set(cells), build, args.timeout)
    verilator = build / "obj"
    if verilator.exists():
        shutil.rmtree(verilator)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_harness", "--Mdir", str(verilator), "-j", str(args.threads),
               "-o", "shift", str(HERE / "scan_shift_harness.sv"), *map(str, models),
               args.top_netlist, args.lane_netlist]
    run(command, build / "verilator.log", args.timeout, "verilator")
    result = run([str(verilator / "shift"), f"+limit={limit}"], build / "shift.log", args.timeout, "the shift run")

    lines = result.stdout.splitlines()
    if "SHIFT DONE" not in lines:
        fail("the shift run ended without its report")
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
        inverting = "inverting" if parity else "not inverting"
        text = f"chain {chain}: length {length}, {inverting}, {64 - wrong} of 64 pattern bits right"
        if chain in expected:
            stages, counts = expected[chain]
            text += (f"; traced {counts['flops']} flops ({counts['muxed']} reset synchronizer flops behind scan"
                     f" multiplexers, {counts['falling']} on the falling edge) and {counts['latches']} lockup latches,"
                     f" expected length {stages}")
        verdict = "PASS" if length > 0 and wrong == 0 and chain in expected and expected[chain][0] == length else "FAIL"
        print(f"{text} {verdict}")
        if length == 0 or wrong:
            failed.append(f"chain {chain} {'empty' if length == 0 else 'pattern'}")
        elif chain in expected and expected[chain][0] != length:
            failed.append(f"chain {chain} length {length}, expected {expected[chain][0]}")
    print("the expected length counts one stage a flop and none a lockup latch, and half a cycle where a flop"
          " follows one of the other edge, as a falling-edge flop takes its bit half a cycle after the"
          " rising-edge flop before it")

    # every scan flop, and every reset flop behind a scan multiplexer, on a chain
    chained = len(expected)
    off_top = sorted(top_scan - {name for level, name in on_chain if level == "top"})
    off_lane = sorted(lane_scan - {name for level, name in on_chain if level == "lane"})
    off_muxed = sorted((top_muxed - {name for level, name in on_chain if level == "top"})
                       | {f"warp_lane/{name}" for name in lane_muxed - {n for level, n in on_chain if level == "lane"}})
    if chained == CHAINS and lane_elements is not None:
        missing = len(off_top) + len(off_lane) + len(off_muxed)
        print(f"scan flops {kinds['scan']}, reset synchronizer flops behind scan multiplexers"
              f" {len(top_muxed) + CHAINS * len(lane_muxed)}; not on a chain {missing}"
              f"{' (' + ', '.join((off_top + off_lane + off_muxed)[:5]) + ')' if missing else ''}"
              f" {'PASS' if missing == 0 else 'FAIL'}")
        if missing:
            failed.append(f"{missing} scan flops on no chain")
    if repeated:
        print(f"flops on more than one chain: {', '.join(repeated[:5])} FAIL")
        failed.append(f"{len(repeated)} flops on more than one chain")
    if kinds["plain"]:
        print(f"flops without scan {kinds['plain']} ({', '.join(plain)}) FAIL")
        failed.append(f"{kinds['plain']} flops without scan")
    unscanned = kinds["asynchronous"] - len(top_muxed) - CHAINS * len(lane_muxed)
    if unscanned:
        print(f"flops with asynchronous reset and no scan multiplexer {unscanned}, not scannable in the kit,"
              f" left off the chains")

    if failed:
        fail(", ".join(failed))
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    main()
