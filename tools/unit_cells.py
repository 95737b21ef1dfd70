#!/usr/bin/env python3
"""Cell counts per unit of the synthesized netlist, by the top's instances."""

import re
import sys
from collections import Counter

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            match = INSTANCE.match(line)
            if current and match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def leaf_counts(modules, name, memo):
    if name in memo:
        return memo[name]
    counts = Counter()
    for master, _ in modules[name]:
        if master in modules:
            counts.update(leaf_counts(modules, master, memo))
        else:
            counts["cells"] += 1
            counts["slvt"] += master.endswith("_SL")
            counts["registers"] += master.startswith(("DFF", "SDF"))
    memo[name] = counts
    return counts


def main():
    modules = read_modules(sys.argv[1])
    top = sys.argv[2] if len(sys.argv) > 2 else "pdcch_frontend"
    memo = {}
    units = Counter()
    rows = {}
    for master, name in modules[top]:
        if master in modules:
            rows[name] = leaf_counts(modules, master, memo)
        else:
            units["cells"] += 1
            units["slvt"] += master.endswith("_SL")
            units["registers"] += master.startswith(("DFF", "SDF"))
    rows["(top level)"] = units
    total = leaf_counts(modules, top, memo)
    print(f"{'unit':36s} {'cells':>8s} {'registers':>10s} {'SLVT':>7s}")
    for name, counts in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:36s} {counts['cells']:8d} {counts['registers']:10d} {counts['slvt']:7d}")
    print(f"{'total':36s} {total['cells']:8d} {total['registers']:10d} {total['slvt']:7d}")
    share = 100.0 * total["slvt"] / total["cells"] if total["cells"] else 0.0
    print(f"SLVT share {share:.1f}% of cells")


if __name__ == "__main__":
    main()
