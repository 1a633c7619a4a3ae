#!/usr/bin/env python3
"""Worst antenna ratio of each slice input pin of a top, from two reports."""

import argparse
import csv
import re
import sys

RATIO = re.compile(r"^\s+(Partial|Cumulative) (area|side area) ratio:\s+([0-9.]+)\s*$")
REQUIRED = re.compile(r"^\s+Required ratio:\s+([0-9.]+) \(([A-Za-z ]+)\)\s*(\(VIOLATED\))?\s*$")
NET = re.compile(r"^Net: (\S+)\s*$")
PIN = re.compile(r"^\s+Pin:\s+(\S+) \((\S+)\)\s*$")
LAYER = re.compile(r"^\s+Layer: (\S+)\s*$")


def read_report(path, wanted):
    """Worst ratio over required of each wanted pin: {pin: (share, layer, kind, ratio, required, violated)}."""
    worst = {}
    net = pin = layer = None
    value = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = NET.match(line)
            if match:
                net, pin, layer, value = match.group(1), None, None, None
                continue
            match = PIN.match(line)
            if match:
                pin, layer, value = match.group(1), None, None
                continue
            match = LAYER.match(line)
            if match:
                layer, value = match.group(1), None
                continue
            match = RATIO.match(line)
            if match:
                value = float(match.group(3))
                continue
            match = REQUIRED.match(line)
            if match and value is not None:
                required = float(match.group(1))
                kind = match.group(2)
                violated = match.group(3) is not None
                key = (net, pin)
                if key in wanted and required > 0:
                    share = value / required
                    if key not in worst or share > worst[key][0]:
                        worst[key] = (share, layer, kind, value, required, violated)
                    if violated and not worst[key][5]:
                        worst[key] = (share, layer, kind, value, required, True)
                value = None
                continue
            if line.startswith("Net:") or "ratio" in line or line.lstrip().startswith(("Pin:", "Layer:")):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("pins")
    parser.add_argument("abstract_report")
    parser.add_argument("pin_layer_report")
    parser.add_argument("table")
    arguments = parser.parse_args()

    try:
        with open(arguments.pins) as pins:
            wanted = {tuple(line.split()) for line in pins if line.strip()}
        if not wanted:
            raise ValueError(f"{arguments.pins}: no slice input pins")
        readings = {
            "as written": read_report(arguments.abstract_report, wanted),
            "pin layer": read_report(arguments.pin_layer_report, wanted),
        }
    except (OSError, ValueError) as error:
        print(f"slice_antennas: {error}")
        print("slice_antennas: FAIL")
        return 1

    failures = []
    for name, worst in readings.items():
        missing = sorted(wanted - set(worst))
        for net, pin in missing:
            failures.append(f"{pin} on {net} is not in the {name} report")
        for (net, pin), (share, layer, kind, value, required, violated) in worst.items():
            if violated or share > 1.0:
                failures.append(f"{pin} on {net}, {name}: {kind} ratio {value:.2f} on {layer} against {required:.2f}")

    with open(arguments.table, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["net", "pin", "written_layer", "written_ratio", "written_required",
                         "pin_layer_layer", "pin_layer_ratio", "pin_layer_required"])
        for key in sorted(wanted):
            row = list(key)
            for name in readings:
                entry = readings[name].get(key)
                row += [entry[1], f"{entry[3]:.2f}", f"{entry[4]:.2f}"] if entry else ["", "", ""]
            writer.writerow(row)

    print(f"slice_antennas: {arguments.level}, {len(wanted)} slice input pins on "
          f"{len({net for net, _ in wanted})} nets")
    for name, worst in readings.items():
        ranked = sorted(worst.items(), key=lambda item: -item[1][0])
        print(f"  {name}: worst five of {len(worst)}")
        for (net, pin), (share, layer, kind, value, required, violated) in ranked[:5]:
            print(f"    {pin:32s} {net:14s} {layer:7s} {value:8.2f} of {required:7.2f} ({share:4.0%}, {kind})")
    for failure in failures:
        print(f"  FAIL {failure}")
    if failures:
        print("slice_antennas: FAIL")
        return 1
    print("slice_antennas: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
