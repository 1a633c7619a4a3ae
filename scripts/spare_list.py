#!/usr/bin/env python3
"""Spare-cell list of a routed level, with the checks of its groups.

Reads the level's DEF and the cell LEF, writes one line a spare cell
(instance, cell, x, y, group) and fails unless every group is complete,
every spare input is tied by its own group's tie cells, no spare output is
connected, the spare cells make up 1 to 3% of the logic cells, and every
register has a complete group's centre within the level's spare distance.

After a metal ECO (--used), the spares in the ECO's list are held to the
connections it gives and the rest to the rules above, and the distance to a
group that is still complete is reported, not held.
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
# Spare cells over the level's placed cells other than fill, macros, spares
# and their ties (specification, Spare cells)
SHARE_RANGE = (0.01, 0.03)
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


def plain(name):
    """A DEF name without its escapes, as the ECO's list writes it."""
    return name.replace("\\", "") if name else name


def read_used(path, spares, cells):
    """Signal pins of each spare in use and their nets, from the ECO's list."""
    used = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["instance", "cell", "group", "pin", "net"]:
            fail(f"{path}: columns {reader.fieldnames}, expected instance,cell,group,pin,net")
        for row in reader:
            name, pin = row["instance"], row["pin"]
            if name not in spares:
                fail(f"used list: {name} is no spare cell of the DEF")
            master, _, _, group = spares[name]
            if row["cell"] != master or not row["group"].isdigit() or int(row["group"]) != group:
                fail(f"used list: {name} is {row['cell']} of group {row['group']}, the DEF has {master} of group {group}")
            if pin not in cells[master]["pins"]:
                fail(f"used list: {master} has no signal pin {pin} ({name})")
            if pin in used.setdefault(name, {}):
                fail(f"used list: {name}/{pin} is listed twice")
            if not row["net"]:
                fail(f"used list: {name}/{pin} has no net")
            used[name][pin] = row["net"]
    if not used:
        fail(f"used list {path} names no spare")
    return used


def flow_values(level):
    """Spare distance and filler cells of the level."""
    script = f"source flow/config.tcl\nputs \"$spare_distance $filler_cells\""
    result = subprocess.run(["tclsh"], input=f"set ::env(FLOW_LEVEL) {level}\nset ::env(PDK_ROOT) .\n" + script,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"spare distance of {level} not read: {result.stderr.strip()}")
    distance, *fillers = result.stdout.splitlines()[-1].split()
    return float(distance), set(fillers)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--used", help="the ECO's spares in use (instance,cell,group,pin,net), for a level after a metal ECO")
    parser.add_argument("--ties-unloaded", help="the ECO's list of tie cells that it left without loads")
    parser.add_argument("--reach", help="CSV of each register's distance to the nearest complete group")
    arguments = parser.parse_args()
    if (arguments.ties_unloaded or arguments.reach) and not arguments.used:
        fail("--ties-unloaded and --reach need --used")

    cells = read_lef(arguments.lef)
    components, nets = read_def(arguments.def_file)
    limit, fillers = flow_values(arguments.level)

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

    # SHARE OF LOGIC
    logic_cells = sum(1 for name, (master, _, _) in components.items()
                      if name not in spares and master in cells and master not in fillers)
    spare_cells = sum(1 for master, _, _, _ in spares.values() if master != TIE_CELL)
    if not logic_cells:
        fail("no logic cells")
    share = spare_cells / logic_cells
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        fail(f"{spare_cells} spare cells are {100 * share:.2f}% of {logic_cells} logic cells, "
             f"not {100 * SHARE_RANGE[0]:g} to {100 * SHARE_RANGE[1]:g}%")
    used = read_used(arguments.used, spares, cells) if arguments.used else {}

    # GROUPS
    # A group in which a spare is used need not hold the whole mix, but only
    # a group with a free cell of every kind counts as complete.
    complete = []
    centres = []
    touched = []
    for group, names in sorted(groups.items()):
        masters = [spares[name][0] for name in names]
        missing = [kind for kind, pattern in GROUP_KINDS.items() if not any(re.fullmatch(pattern, m) for m in masters)]
        in_use = [name for name in names if name in used]
        if missing and not in_use:
            fail(f"group {group} lacks {', '.join(missing)}")
        free = [spares[name][0] for name in names if name not in used]
        spent = [kind for kind, pattern in GROUP_KINDS.items() if not any(re.fullmatch(pattern, m) for m in free)]
        points = []
        for name in names:
            master, x, y, _ = spares[name]
            width, height = cells[master]["size"]
            points.append((x + width / 2, y + height / 2))
        centre = (group, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centres.append(centre)
        if not spent:
            complete.append(centre)
        if in_use:
            touched.append((group, len(in_use), spent))
    if not complete:
        fail("no complete group")

    # CONNECTIONS
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    unloaded = []
    for name, (master, _, _, group) in sorted(spares.items()):
        listed = used.get(name, {})
        for pin, direction in cells[master]["pins"].items():
            net = pin_net.get((name, pin))
            if pin in listed:
                if plain(net) != listed[pin]:
                    fail(f"{name}/{pin} is on net {plain(net) or 'none'}, the used list gives {listed[pin]}")
            elif direction == "OUTPUT" and master == TIE_CELL:
                others = [instance for instance, _ in nets[net] if instance != name] if net is not None else []
                if not others and used:
                    unloaded.append(name)
                    continue
                if net is None:
                    fail(f"{name}: tie output open")
                strangers = [instance for instance in others if spares.get(instance, (None, 0, 0, -1))[3] != group]
                if strangers:
                    fail(f"{name}: ties {strangers[0]} outside its group")
            elif direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    fail(f"{name}/{pin} drives net {net}{', which the used list does not give' if used else ''}")
            elif direction == "INPUT":
                if net is None:
                    fail(f"{name}/{pin} is open")
                drivers = [instance for instance, _ in nets[net]
                           if instance in spares and spares[instance][0] == TIE_CELL and spares[instance][3] == group]
                if not drivers and used:
                    state = "a spare in use" if listed else "a free spare"
                    fail(f"{name}/{pin} of {state} is on net {plain(net)}, not on a tie of group {group}, "
                         f"and the used list does not give it")
                if not drivers:
                    fail(f"{name}/{pin} is not tied by its group")

    # DISTANCES
    worst = (0.0, None)
    worst_all = 0.0
    reach = []
    for name, (master, x, y) in components.items():
        if name in spares or not REGISTER.fullmatch(master):
            continue
        width, height = cells[master]["size"]
        cx, cy = x + width / 2, y + height / 2
        nearest, group = min((abs(cx - gx) + abs(cy - gy), group) for group, gx, gy in complete)
        reach.append((name, group, nearest))
        if nearest > worst[0]:
            worst = (nearest, name)
        if used:
            worst_all = max(worst_all, min(abs(cx - gx) + abs(cy - gy) for _, gx, gy in centres))
    registers = len(reach)
    if not registers:
        fail("no registers")

    if arguments.ties_unloaded:
        recorded = {line.strip() for line in open(arguments.ties_unloaded) if line.strip()}
        if recorded != set(unloaded):
            fail(f"tie cells without loads {sorted(unloaded) or 'none'}, the ECO's list gives {sorted(recorded) or 'none'}")

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "group"] + (["use", "nets"] if used else []))
        for name in sorted(spares):
            master, x, y, group = spares[name]
            row = [name, master, f"{x:.3f}", f"{y:.3f}", group]
            if used:
                row += ["used" if name in used else "free", " ".join(f"{pin}={net}" for pin, net in used.get(name, {}).items())]
            writer.writerow(row)
    if arguments.reach:
        with open(arguments.reach, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["register", "nearest_group", "distance_um"])
            for name, group, distance in sorted(reach, key=lambda entry: (-entry[2], entry[0])):
                writer.writerow([plain(name), group, f"{distance:.1f}"])

    logic = [name for name in spares if spares[name][0] != TIE_CELL]
    area = sum(cells[spares[name][0]]["size"][0] * cells[spares[name][0]]["size"][1] for name in spares)
    print(f"spare_list: {arguments.level}: {len(groups)} groups, {len(logic)} spare cells and "
          f"{len(spares) - len(logic)} tie cells, {area:.1f} um2")
    print(f"spare_list: spare cells {100 * share:.2f}% of {logic_cells} logic cells, "
          f"{100 * SHARE_RANGE[0]:g} to {100 * SHARE_RANGE[1]:g}% allowed")
    if not used:
        print(f"spare_list: {registers} registers, largest distance to a group centre {worst[0]:.1f} um "
              f"({worst[1]}), limit {limit:.1f} um")
        if worst[0] > limit:
            fail(f"{worst[1]} is {worst[0]:.1f} um from the nearest group")
        print("spare_list: PASS")
        return

    # AFTER A METAL ECO
    # The spare distance binds the base layers, which a metal ECO keeps, so
    # the reach left after it is reported and not held.
    pins = sum(len(listed) for listed in used.values())
    print(f"spare_list: {len(used)} spare cells in use in {len(touched)} groups, {pins} pins on the nets of the used list")
    for group, count, spent in touched:
        print(f"spare_list: group {group}: {count} cell(s) in use, "
              f"{'no free ' + ', '.join(spent) if spent else 'a free cell of every kind left'}")
    for name in unloaded:
        print(f"spare_list: note: tie cell {name} has no load")
    print(f"spare_list: {len(unloaded)} tie cell(s) without loads")
    print(f"spare_list: {len(complete)} of {len(groups)} groups complete")
    print(f"spare_list: {registers} registers, largest distance to a complete group's centre {worst[0]:.1f} um "
          f"({plain(worst[1])}), {worst_all:.1f} um with every group")
    beyond = sorted(((distance, name, group) for name, group, distance in reach if distance > limit), reverse=True)
    for distance, name, group in beyond[:10]:
        print(f"spare_list: note: {plain(name)} is {distance:.1f} um from group {group}")
    print(f"spare_list: note: {len(beyond)} register(s) beyond {limit:.1f} um of a complete group"
          f"{' (all in ' + arguments.reach + ')' if beyond and arguments.reach else ''}, reported and not held")
    print("spare_list: PASS")


if __name__ == "__main__":
    main()
