#!/usr/bin/env python3
"""Power by unit, by group and by register from a sign-off power run's instance table.

The sign-off command's power run writes one row per leaf instance (instance, cell, internal,
switching, leakage and total power in watts) for the sign-off workload's activity. This script only
sums those rows: by unit (the first level of the hierarchy), by group (SRAM, flops, clock gates, clock
buffers, other logic) and, with --registers, by register (the instance name without its bit index and
its synthesis suffix). The macros' own allowance in the limits is not in the table and is not added.

    power_units.py INSTANCES.TSV [--registers PREFIX] [--top N] [--compare OTHER.TSV]

A table with no rows, a row that does not parse or a missing column fails.
"""
import argparse
import collections
import csv
import re
import sys

GROUPS = ["sram", "flops", "clock gates", "clock buffers", "logic", "physical"]


def group(cell):
    c = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "sram"
    if "dlclkp" in c:
        return "clock gates"
    if re.match(r"(s?e?df|dfbb|dlx|dlr|dlat)", c):
        return "flops"
    if c.startswith(("clkbuf", "clkinv", "clkdlybuf")):
        return "clock buffers"
    if c.startswith(("decap", "fill", "tapvpwr", "diode", "conb")):
        return "physical"
    return "logic"


def unit(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def register(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def read(path):
    rows = []
    with open(path) as f:
        table = csv.DictReader(f, delimiter="\t")
        need = {"instance", "cell", "total_w"}
        if not table.fieldnames or not need <= set(table.fieldnames):
            sys.exit(f"power_units: {path}: columns {sorted(need)} missing")
        for n, r in enumerate(table, 2):
            try:
                rows.append((r["instance"], r["cell"], float(r["total_w"])))
            except (TypeError, ValueError):
                sys.exit(f"power_units: {path}:{n}: row does not parse")
    if not rows:
        sys.exit(f"power_units: {path}: no rows")
    return rows


def by_unit(rows):
    power = collections.defaultdict(float)
    count = collections.Counter()
    for name, cell, w in rows:
        key = (unit(name), group(cell))
        power[key] += w
        count[key] += 1
    return power, count


def print_units(rows, other=None):
    power, count = by_unit(rows)
    units = sorted({u for u, _ in power})
    print(f"instances {len(rows)}, total {sum(w for _, _, w in rows) * 1e3:.3f} mW "
          "(the macros' allowance in the limits is not in the table)")
    print(f"{'unit':<14}" + "".join(f"{g:>20}" for g in GROUPS) + f"{'sum mW':>10}")
    for u in units:
        cells = "".join(f"{power[(u, g)] * 1e3:>12.3f} {count[(u, g)]:>7}" for g in GROUPS)
        print(f"{u:<14}{cells}{sum(power[(u, g)] for g in GROUPS) * 1e3:>10.3f}")
    totals = "".join(f"{sum(power[(u, g)] for u in units) * 1e3:>20.3f}" for g in GROUPS)
    print(f"{'sum mW':<14}{totals}")
    if other is not None:
        before, _ = by_unit(other)
        print(f"\nchange against the other table, mW (this minus other)")
        for u in sorted(set(units) | {u for u, _ in before}):
            cells = "".join(f"{(power[(u, g)] - before[(u, g)]) * 1e3:>20.3f}" for g in GROUPS)
            print(f"{u:<14}{cells}")
        print(f"{'total':<14}{(sum(w for _, _, w in rows) - sum(w for _, _, w in other)) * 1e3:>20.3f}")


def print_registers(rows, prefix, top):
    power = collections.defaultdict(float)
    count = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    for name, cell, w in rows:
        if group(cell) != "flops" or not name.startswith(prefix):
            continue
        r = register(name)
        power[r] += w
        count[r] += 1
        cells[r][cell.replace("sky130_fd_sc_hd__", "")] += 1
    if not power:
        sys.exit(f"power_units: no flops under {prefix!r}")
    print(f"flops under {prefix!r}: {sum(count.values())}, {sum(power.values()) * 1e3:.3f} mW")
    print(f"{'register':<48}{'flops':>7}{'mW':>9}{'uW each':>9}  cells")
    for r, w in sorted(power.items(), key=lambda kv: -kv[1])[:top]:
        kinds = ", ".join(f"{k} {n}" for k, n in cells[r].most_common())
        print(f"{r:<48}{count[r]:>7}{w * 1e3:>9.3f}{w * 1e6 / count[r]:>9.2f}  {kinds}")


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("table")
    ap.add_argument("--registers", metavar="PREFIX")
    ap.add_argument("--top", type=int, default=40)
    ap.add_argument("--compare", metavar="OTHER")
    a = ap.parse_args()
    rows = read(a.table)
    if a.registers is not None:
        print_registers(rows, a.registers, a.top)
    else:
        print_units(rows, read(a.compare) if a.compare else None)


if __name__ == "__main__":
    main()
