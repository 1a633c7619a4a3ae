#!/usr/bin/env python3

import csv
import re
import sys


def kind(instance, cell):
    if cell.startswith("RM_IHPSG13") or cell == "cle_slice":
        return "memories and slices"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if "dfr" in cell or "sdf" in cell:
        return "registers"
    if re.match(r"(clkbuf|clkinv|clkload|cts)", instance.split(".")[-1]) or "_root" in instance:
        return "clock tree"
    if "dlygate" in cell:
        return "delay cells"
    return "other logic and buffers"


def unit(instance):
    return instance.split(".")[0] if "." in instance else "(level)"


def read(path):
    kinds = {}
    units = {}
    total = 0.0
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                power = float(row["total_w"]) * 1e3
            except (KeyError, ValueError):
                sys.exit(f"FAIL: unreadable line in {path}: {row}")
            total += power
            group = kind(row["instance"], row["cell"])
            count, sum_mw = kinds.get(group, (0, 0.0))
            kinds[group] = (count + 1, sum_mw + power)
            if group == "registers":
                name = re.sub(r"\[\d+\]$", "", unit(row["instance"]))
                count, sum_mw = units.get(name, (0, 0.0))
                units[name] = (count + 1, sum_mw + power)
    if not kinds:
        sys.exit(f"FAIL: no instances in {path}")
    return kinds, units, total


def table(title, rows):
    widths = [max(len(str(row[i])) for row in rows + [title]) for i in range(len(title))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(title, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: power_table.py BEFORE.tsv AFTER.tsv [UNIT ...]")
    before_kinds, before_units, before_total = read(sys.argv[1])
    after_kinds, after_units, after_total = read(sys.argv[2])

    order = ["registers", "clock tree", "clock gates", "memories and slices", "delay cells", "other logic and buffers"]
    rows = []
    for group in order:
        count_before, mw_before = before_kinds.get(group, (0, 0.0))
        count_after, mw_after = after_kinds.get(group, (0, 0.0))
        if count_before or count_after:
            rows.append([group, f"{count_before:,}", f"{mw_before:.2f}", f"{count_after:,}", f"{mw_after:.2f}"])
    rows.append(["total", "", f"{before_total:.2f}", "", f"{after_total:.2f}"])
    print(table(["Cell kind", "Cells before", "mW before", "Cells after", "mW after"], rows))
    print()

    names = sys.argv[3:] or sorted(set(before_units) | set(after_units))
    rows = []
    for name in names:
        count_before, mw_before = before_units.get(name, (0, 0.0))
        count_after, mw_after = after_units.get(name, (0, 0.0))
        rows.append([name, f"{count_before:,}", f"{mw_before:.2f}", f"{mw_after:.2f}"])
    print(table(["Unit", "Registers", "mW before", "mW after"], rows))


if __name__ == "__main__":
    main()
