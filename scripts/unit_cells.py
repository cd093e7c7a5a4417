#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

UNITS = ["dir_port", "dir_scheduler", "dir_walk", "dir_bank", "dir_issue", "dir_collectors", "dir_completion",
         "dir_registers", "saffron_dir"]


def read_stat(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                # The design hierarchy section repeats the totals.
                current = None if " " in header.group(1) else header.group(1)
                if current is not None:
                    modules[current] = defaultdict(float)
                continue
            if current is None:
                continue
            cell = re.match(r"^\s+(\d+)\s+(\d[\d.E+-]*)\s+(\S+)$", line)
            if not cell or cell.group(3) == "cells":
                continue
            count, area, kind = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            if kind.startswith("fake"):
                modules[current]["macros"] += count
                continue
            if kind.split("$")[0] in UNITS:
                continue
            if "_ASAP7_75t_" not in kind:
                raise ValueError(f"{current}: unexpected cell type {kind}")
            modules[current]["cells"] += count
            modules[current]["area"] += area
            if re.match(r"(S?DFF|DFFASR)", kind):
                modules[current]["flops"] += count
            if kind.startswith("ICG"):
                modules[current]["gates"] += count
    if not modules:
        raise ValueError(f"no module statistics in {path}")
    return modules


def main():
    if len(sys.argv) != 2:
        print("usage: unit_cells.py STAT_REPORT")
        return 2
    try:
        modules = read_stat(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"UNIT CELLS FAIL: {error}")
        return 1
    groups = defaultdict(list)
    for name, figures in modules.items():
        base = name.split("$")[0]
        if base not in UNITS:
            print(f"UNIT CELLS FAIL: module {name} is not one of the plan's units")
            return 1
        groups[base].append(figures)
    print(f"{'unit':16} {'copies':>6} {'cells each':>13} {'cells':>7} {'flops':>6} {'gates':>5} {'area um2':>9}")
    total = defaultdict(float)
    for unit in UNITS:
        copies = groups.get(unit)
        if not copies:
            print(f"UNIT CELLS FAIL: no module for {unit}")
            return 1
        counts = sorted(int(figures["cells"]) for figures in copies)
        each = f"{counts[0]:,}" if counts[0] == counts[-1] else f"{counts[0]:,} to {counts[-1]:,}"
        summed = {key: sum(figures[key] for figures in copies) for key in ("cells", "flops", "gates", "area")}
        for key, value in summed.items():
            total[key] += value
        print(f"{unit:16} {len(copies):>6} {each:>13} {int(summed['cells']):>7,} {int(summed['flops']):>6,} "
              f"{int(summed['gates']):>5} {summed['area']:>9.1f}")
    print(f"{'total':16} {'':>6} {'':>13} {int(total['cells']):>7,} {int(total['flops']):>6,} "
          f"{int(total['gates']):>5} {total['area']:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
