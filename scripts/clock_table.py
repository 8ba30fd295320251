#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_table.py          Offset control clock tables in reST
# ----------------------------------------------------------------------
"""Format the rows of flow/scripts/clock_table.tcl as reST tables.

Each --table argument is LABEL=SLOW.tsv,FAST.tsv. A missing file, a
corner without its rows or an unparsed line stops the script.
"""

import argparse
import sys


STAGES = [
    "copy to limit", "lowest to limit", "scan into limit", "quad to lowest",
    "limit to load", "new to load", "scan into load", "load to partition pins",
    "load to partition_offset", "from copy", "from lowest", "from new", "from limit",
]
GROUPS = ["copy", "lowest", "quad", "new", "limit", "load", "partition"]


def read_rows(path, corner):
    clocks, stages, moves = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 8 and fields[1] == corner:
                clocks[fields[2]] = [int(fields[3])] + [float(value) for value in fields[4:]]
            elif fields[0] == "stage" and len(fields) == 6 and fields[1] == corner:
                stages[(fields[2], fields[3])] = (float(fields[4]), fields[5])
            elif fields[0] == "move" and len(fields) == 6 and fields[1] == corner:
                moves[fields[2]] = (fields[3], float(fields[4]), float(fields[5]))
            else:
                sys.exit(f"clock_table: {path}:{number}: unparsed line")
    for group in GROUPS:
        if group not in clocks:
            sys.exit(f"clock_table: {path}: no clock row for {group}")
    for stage in STAGES:
        for side in ("max", "min"):
            if (stage, side) not in stages:
                sys.exit(f"clock_table: {path}: no {side} row for {stage}")
    return clocks, stages, moves


def table(rows, widths):
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", default=[], help="LABEL=SLOW.tsv,FAST.tsv")
    parser.add_argument("--moves", nargs=2, metavar="SLOW.tsv,FAST.tsv",
                        help="moved clock pins: the database before, then after")
    arguments = parser.parse_args()
    if not arguments.table and not arguments.moves:
        sys.exit("clock_table: nothing to format")

    if arguments.moves:
        sides = []
        for files in arguments.moves:
            slow_file, fast_file = files.split(",")
            sides.append((read_rows(slow_file, "slow")[2], read_rows(fast_file, "fast")[2]))
        (before_slow, before_fast), (after_slow, after_fast) = sides
        names = sorted(after_slow)
        for side in (before_slow, before_fast, after_fast):
            if sorted(side) != names:
                sys.exit("clock_table: the moved pins differ between the files")
        if not names:
            sys.exit("clock_table: no moved clock pin")
        print("Moved clock pins and their arrival, in ps (late at SS, early at FF):")
        print()
        rows = [["register or gate", "net before", "net after", "SS late", "FF early"]]
        for name in names:
            rows.append([f"``{name}``", f"``{before_slow[name][0]}``", f"``{after_slow[name][0]}``",
                         f"{before_slow[name][1]:.1f} to {after_slow[name][1]:.1f}",
                         f"{before_fast[name][2]:.1f} to {after_fast[name][2]:.1f}"])
        widths = [max(len(str(row[column])) for row in rows) for column in range(5)]
        print(table(rows, widths))
        print()

    for entry in arguments.table:
        label, files = entry.split("=", 1)
        slow_file, fast_file = files.split(",")
        slow_clocks, slow_stages, _ = read_rows(slow_file, "slow")
        fast_clocks, fast_stages, _ = read_rows(fast_file, "fast")

        print(f"Clock arrival at the registers' clock pins, {label}, in ps (late at SS, early at FF):")
        print()
        rows = [["group", "registers", "SS late", "FF early"]]
        for group in GROUPS:
            slow = slow_clocks[group]
            fast = fast_clocks[group]
            rows.append([f"``{group}``", slow[0], f"{slow[1]:.1f} to {slow[2]:.1f}", f"{fast[3]:.1f} to {fast[4]:.1f}"])
        print(table(rows, [13, 9, 16, 16]))
        print()
        print(f"Worst slack of each stage, {label}, in ps:")
        print()
        rows = [["stage", "setup SS", "hold SS", "hold FF", "worst setup end"]]
        for stage in STAGES:
            setup, end = slow_stages[(stage, "max")]
            rows.append([stage, f"{setup:+.1f}", f"{slow_stages[(stage, 'min')][0]:+.1f}",
                         f"{fast_stages[(stage, 'min')][0]:+.1f}", f"``{end}``"])
        print(table(rows, [24, 8, 7, 7, 48]))
        print()


if __name__ == "__main__":
    main()
