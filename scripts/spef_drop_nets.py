"""Copy a SPEF file without the parasitics of the nets that a list names.

Usage: spef_drop_nets.py IN.spef NAMES.txt OUT.spef

NAMES.txt holds one net name a line, as the database names it. SPEF, and
the database for a net named after a bus bit, escape the brackets and other
special characters of a name with a backslash; names are compared with those
escapes taken out. A listed name
that the file does not hold (a net made after the extraction) is counted
and skipped. Coupling capacitances of the kept nets that reach a dropped
net stay in the kept nets' sections. The script stops with an error on a
file that it cannot read: no name map entry for a D_NET index, a D_NET
section without its *END, or no D_NET at all.
"""

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    spef_in, names_path, spef_out = sys.argv[1:]
    with open(names_path) as names_file:
        wanted = {unescape(line.strip()) for line in names_file if line.strip()}

    name_map = {}
    dropped = set()
    kept_nets = 0
    in_map = False
    skipping = False
    in_net = False
    with open(spef_in) as source, open(spef_out, "w") as copy:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                copy.write(line)
                continue
            if in_map:
                entry = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if entry:
                    name_map[entry.group(1)] = unescape(entry.group(2))
                    copy.write(line)
                    continue
                if not line.strip():
                    copy.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                if in_net:
                    sys.exit(f"spef_drop_nets: a D_NET section before the *END of the last one: {line.strip()}")
                in_net = True
                token = line.split()[1]
                if token.startswith("*") and token[1:].isdigit():
                    if token not in name_map:
                        sys.exit(f"spef_drop_nets: no name map entry for {token}")
                    name = name_map[token]
                else:
                    name = unescape(token)
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
                else:
                    kept_nets += 1
            if not skipping:
                copy.write(line)
            if line.startswith("*END"):
                if not in_net:
                    sys.exit("spef_drop_nets: an *END outside a D_NET section")
                in_net = False
                skipping = False
    if in_net:
        sys.exit("spef_drop_nets: the last D_NET section has no *END")
    if kept_nets + len(dropped) == 0:
        sys.exit(f"spef_drop_nets: no D_NET section in {spef_in}")
    print(f"spef_drop_nets: {len(dropped)} nets dropped, {kept_nets} kept, "
          f"{len(wanted - dropped)} listed nets not in the file")


if __name__ == "__main__":
    main()
