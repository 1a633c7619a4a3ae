#!/usr/bin/env python3
"""Spare-cell list of a routed level, with the checks of its groups.

Reads the level's DEF and the cell LEF, writes one line a spare cell
(instance, cell, x, y, group) and fails unless every group is complete,
every spare input is tied by its own group's tie cells, no spare output is
connected, and every register has a complete group's centre within the
level's spare distance.
"""

import argparse
import csv
import re
import subprocess
import sys

# Kinds of cell that a complete group holds, by cell name
GROUP_KINDS = {
    "inverter": r"sg13g2_inv_\d+",
    "nand2": r"sg13g2_nand2_\d+",
    "nor2": r"sg13g2_nor2_\d+",
    "aoi": r"sg13g2_a21oi_\d+",
    "oai": r"sg13g2_o21ai_\d+",
    "xor2": r"sg13g2_xor2_\d+",
    "xnor2": r"sg13g2_xnor2_\d+",
    "mux2": r"sg13g2_mux2_\d+",
    "buffer": r"sg13g2_buf_(4|8|16)",
    "register": r"sg13g2_sdfrbpq_\d+",
    "clock gate": r"sg13g2_slgcp_\d+",
}
TIE_CELL = "sg13g2_tielo"
REGISTER = re.compile(r"sg13g2_s?dfrbpq?_\d+")
SPARE = re.compile(r"spare_g(\d+)_(\w+)$")


def fail(message):
    print(f"spare_list: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    """Size and signal pin directions of each cell."""
    cells = {}
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": None, "pins": {}}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            cells[name]["pins"][pin] = words[1]
        elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
            cells[name]["pins"].pop(pin, None)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    components = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            fail(f"component {match.group(1)} has no placement")
        components[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    start, end = text.index("\nNETS"), text.index("END NETS")
    nets = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        header = entry.split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    return components, nets


def spare_distance(level):
    script = f"source flow/config.tcl\nputs $spare_distance"
    result = subprocess.run(["tclsh"], input=f"set ::env(FLOW_LEVEL) {level}\nset ::env(PDK_ROOT) .\n" + script,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"spare distance of {level} not read: {result.stderr.strip()}")
    return float(result.stdout.split()[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("out")
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef)
    components, nets = read_def(arguments.def_file)
    limit = spare_distance(arguments.level)

    groups = {}
    spares = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            if master not in cells:
                fail(f"{name}: cell {master} not in the LEF")
            spares[name] = (master, x, y, int(match.group(1)))
            groups.setdefault(int(match.group(1)), []).append(name)
    if not groups:
        fail("no spare cells")

    # GROUPS
    complete = []
    for group, names in sorted(groups.items()):
        masters = [spares[name][0] for name in names]
        missing = [kind for kind, pattern in GROUP_KINDS.items() if not any(re.fullmatch(pattern, m) for m in masters)]
        if missing:
            fail(f"group {group} lacks {', '.join(missing)}")
        points = []
        for name in names:
            master, x, y, _ = spares[name]
            width, height = cells[master]["size"]
            points.append((x + width / 2, y + height / 2))
        complete.append((group, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))

    # CONNECTIONS
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    for name, (master, _, _, group) in spares.items():
        for pin, direction in cells[master]["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and master == TIE_CELL:
                if net is None:
                    fail(f"{name}: tie output open")
                others = [instance for instance, _ in nets[net] if instance != name]
                strangers = [instance for instance in others if spares.get(instance, (None, 0, 0, -1))[3] != group]
                if strangers:
                    fail(f"{name}: ties {strangers[0]} outside its group")
            elif direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    fail(f"{name}/{pin} drives net {net}")
            elif direction == "INPUT":
                if net is None:
                    fail(f"{name}/{pin} is open")
                drivers = [instance for instance, _ in nets[net]
                           if instance in spares and spares[instance][0] == TIE_CELL and spares[instance][3] == group]
                if not drivers:
                    fail(f"{name}/{pin} is not tied by its group")

    # DISTANCES
    worst = (0.0, None)
    registers = 0
    for name, (master, x, y) in components.items():
        if name in spares or not REGISTER.fullmatch(master):
            continue
        registers += 1
        width, height = cells[master]["size"]
        cx, cy = x + width / 2, y + height / 2
        nearest = min(abs(cx - gx) + abs(cy - gy) for _, gx, gy in complete)
        if nearest > worst[0]:
            worst = (nearest, name)
    if not registers:
        fail("no registers")

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "group"])
        for name in sorted(spares):
            master, x, y, group = spares[name]
            writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", group])

    logic = [name for name in spares if spares[name][0] != TIE_CELL]
    area = sum(cells[spares[name][0]]["size"][0] * cells[spares[name][0]]["size"][1] for name in spares)
    print(f"spare_list: {arguments.level}: {len(groups)} groups, {len(logic)} spare cells and "
          f"{len(spares) - len(logic)} tie cells, {area:.1f} um2")
    print(f"spare_list: {registers} registers, largest distance to a group centre {worst[0]:.1f} um "
          f"({worst[1]}), limit {limit:.1f} um")
    if worst[0] > limit:
        fail(f"{worst[1]} is {worst[0]:.1f} um from the nearest group")
    print("spare_list: PASS")


if __name__ == "__main__":
    main()
