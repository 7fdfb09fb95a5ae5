#!/usr/bin/env python3
"""Power by group (SRAMs, flops, clock network, logic) from the sign-off power run's instance table."""
import argparse
import csv
import re
import sys

GROUPS = ["SRAMs", "flops", "clock network", "logic"]
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|sdl)")
CLOCK = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|sdlclkp|dlclkp)")


def group_of(name, cell):
    if cell.startswith("sky130_sram_"):
        return "SRAMs"
    if CLOCK.match(cell) or name.startswith(("clkbuf_", "clock_trim_", "sram_clock_")):
        return "clock network"
    if FLOP.match(cell):
        return "flops"
    return "logic"


def read_table(path):
    totals = dict.fromkeys(GROUPS, 0.0)
    rows = 0
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                power = float(row["total_w"])
            except ValueError:
                sys.exit(f"{path}: unreadable power on line {reader.line_num}: {row['total_w']!r}")
            totals[group_of(row["instance"], row["cell"])] += power
            rows += 1
    if rows == 0:
        sys.exit(f"{path}: no instance")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="+", help="LABEL=instances.tsv")
    args = parser.parse_args()
    columns = []
    for item in args.table:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give LABEL=PATH")
        columns.append((label, read_table(path)))
    print(f"{'group':16}" + "".join(f"{label:>14}" for label, _ in columns))
    for group in GROUPS + ["total"]:
        values = [sum(totals.values()) if group == "total" else totals[group] for _, totals in columns]
        print(f"{group:16}" + "".join(f"{value * 1e3:11.2f} mW" for value in values))


if __name__ == "__main__":
    main()
