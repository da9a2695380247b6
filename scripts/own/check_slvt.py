#!/usr/bin/env python3
import collections
import os
import re
import subprocess
import sys

LIMIT = 32.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def verdict(result, figure):
    print(f"CHECK slvt {result} {figure}")
    sys.exit(0 if result == "PASS" else 1)


def netlist_masters(path):
    """Count masters in a structural Verilog netlist, expanding its hierarchy."""
    modules = collections.OrderedDict()
    current = None
    statement = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.split(r"[\s(;]", line.strip()[7:].strip())[0]
                modules[current] = collections.Counter()
                continue
            if words[0] == "endmodule":
                current = None
                continue
            match = statement.match(line)
            if current is None or not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            modules[current][match.group(1)] += 1
    if not modules:
        verdict("FAIL", f"no module in {path}")
    used = {name for counts in modules.values() for name in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        verdict("FAIL", f"{len(tops)} top modules in {path} ({' '.join(tops[:4])})")

    def expand(name):
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in expand(master).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return tops[0], expand(tops[0])


def database_masters(path):
    script = ("read_db $::env(SLVT_ODB)\n"
              "foreach inst [[ord::get_db_block] getInsts] {puts \"MASTER [[$inst getMaster] getName]\"}\n"
              "puts \"BLOCK [[ord::get_db_block] getName]\"\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "/dev/stdin"], input=script, text=True,
                            capture_output=True, env=dict(os.environ, SLVT_ODB=path), timeout=1800)
    counts = collections.Counter()
    block = None
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            counts[line[7:]] += 1
        elif line.startswith("BLOCK "):
            block = line[6:]
    if result.returncode != 0 or block is None:
        verdict("FAIL", f"database not read ({path}, exit {result.returncode})")
    return block, counts


def main():
    if len(sys.argv) != 2:
        verdict("FAIL", "usage: check_slvt.py NETLIST.v|DATABASE.odb")
    path = sys.argv[1]
    if not os.path.isfile(path):
        verdict("FAIL", f"no netlist or database at {path}")
    level, masters = database_masters(path) if path.endswith(".odb") else netlist_masters(path)

    # COUNT
    flavours = collections.Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if not match or master.startswith(PHYSICAL):
            continue
        flavours[match.group(2)] += count
    total = sum(flavours.values())
    if total == 0:
        verdict("FAIL", f"no ASAP7 standard cell in {path}")
    share = 100.0 * flavours["SL"] / total
    figure = (f"{share:.1f}% {level} ({flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT"
              f" of {total} cells, limit {LIMIT:.0f}%)")
    verdict("PASS" if share <= LIMIT else "FAIL", figure)


if __name__ == "__main__":
    main()
