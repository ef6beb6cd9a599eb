#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

NAME = "slvt_share"
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "specify", "endspecify"}


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def read_netlist(path, modules):
    """Adds {module: Counter(master)} of one structural Verilog file."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for body in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\\\S+|[\w$]+)", body)
        if not header:
            continue
        name = header.group(1)
        counts = collections.Counter()
        for statement in body[header.end():].split(";"):
            words = statement.split()
            if not words or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
            if match:
                counts[match.group(1)] += 1
        # a level that holds another as a black box gives it an empty module
        if modules.get(name) and counts:
            fail(f"module {name} is defined twice")
        if counts or name not in modules:
            modules[name] = counts


def read_database(path, modules):
    """Asks OpenROAD for the masters of a database's instances."""
    script = "\n".join([
        f"read_db {{{path}}}",
        "set block [ord::get_db_block]",
        "puts \"module [$block getName]\"",
        "foreach inst [$block getInsts] { puts \"cell [[$inst getMaster] getName]\" }",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script + "\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        fail(f"openroad could not read {path} (exit {result.returncode})")
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("module "):
            current = line.split()[1]
            modules[current] = collections.Counter()
        elif line.startswith("cell ") and current:
            modules[current][line.split()[1]] += 1
    if current is None:
        fail(f"openroad printed no block for {path}")


def flatten(module, modules, stack=()):
    """Counter of kit cells and of other leaf masters under one module."""
    if module in stack:
        fail(f"module {module} instantiates itself")
    total = collections.Counter()
    for master, count in modules[module].items():
        if master in modules:
            for leaf, leaf_count in flatten(master, modules, stack + (module,)).items():
                total[leaf] += count * leaf_count
        else:
            total[master] += count
    return total


def share(cells):
    standard = {m: c for m, c in cells.items() if KIT_CELL.search(m) and not PHYSICAL.match(m)}
    total = sum(standard.values())
    slvt = sum(c for m, c in standard.items() if m.endswith("_SL"))
    others = sorted(m for m in cells if not KIT_CELL.search(m))
    return total, slvt, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in netlists (.v) or databases (.odb).")
    parser.add_argument("--top", help="module whose whole hierarchy is counted (default: the one nobody instantiates)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.files:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        if path.endswith(".odb"):
            read_database(path, modules)
        else:
            read_netlist(path, modules)
    if not modules:
        fail("no module found")

    used = {m for counts in modules.values() for m in counts}
    tops = [args.top] if args.top else [m for m in modules if m not in used]
    if len(tops) != 1 or tops[0] not in modules:
        fail(f"cannot choose the top module among {', '.join(sorted(tops or modules)[:5])}")
    top = tops[0]

    for module in sorted(modules):
        if module == top:
            continue
        total, slvt, _ = share(flatten(module, modules))
        if total:
            print(f"{module} alone: {slvt} SLVT of {total} standard cells, {100.0 * slvt / total:.1f}%")

    total, slvt, others = share(flatten(top, modules))
    if total == 0:
        fail(f"{top} holds no standard cell")
    percent = 100.0 * slvt / total
    verdict = "PASS" if percent <= args.limit else "FAIL"
    note = f", not counted: {', '.join(others)}" if others else ""
    print(f"{top} whole: {slvt} SLVT of {total} standard cells, {percent:.1f}% {verdict}{note}")
    if verdict == "FAIL":
        fail(f"SLVT share of {top} is {percent:.1f}%, over {args.limit:.0f}%")
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    main()
