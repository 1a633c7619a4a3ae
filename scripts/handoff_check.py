#!/usr/bin/env python3
import argparse
import functools
import hashlib
import re
import struct
import subprocess
import sys
from pathlib import Path

CHECKS = Path("build/checks")
TWO_MAC_HANDOFF = Path("build/handoff")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Derivative level, its design name, and the two-MAC levels that deliver the
# same design.
LEVELS = {
    "cle_slice_m3": ("cle_slice", ["cle_slice"]),
    "cle_top_m3": ("cle_top", ["cle_top"]),
}

# Release records whose GDS checksums stand for the two-MAC layouts of
# earlier releases, which the build folder no longer holds.
RELEASE_RECORDS = [Path("runs/signoff/v1.2.txt"), Path("runs/signoff/v1.3.txt")]

PRODUCT = {
    "product": "three-MAC derivative",
    "define": "CLE_MACS_PER_SLICE=3",
    "release": "1.6",
    "levels": "cle_slice_m3 cle_top_m3",
}


class Result:
    def __init__(self):
        self.faults = []
        self.shared = []

    def fail(self, name, message):
        self.faults.append(f"{name}: {message}")
        print(f"    FAIL {message}")

    def good(self, message):
        print(f"    ok   {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded_checksums():
    checksums = {}
    for record in RELEASE_RECORDS:
        if not record.exists():
            raise OSError(f"missing release record {record}")
        for line in record.read_text().splitlines():
            match = re.match(r"^([0-9a-f]{64})  (build/\S+)$", line)
            if match:
                checksums.setdefault(match.group(2), set()).add(match.group(1))
    return checksums


def generated(command, output):
    """Writes a command's output, for hand-off files that no build file holds."""
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.PIPE, text=True)
    if done.returncode != 0:
        raise OSError(f"{' '.join(command)} failed: {done.stderr.strip()}")
    return output


# CONTENT READERS

def lef_size(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path}: no MACRO or SIZE line")
    return macro.group(1), (float(size.group(1)), float(size.group(2)))


def gds_real(data):
    sign = -1 if data[0] & 0x80 else 1
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


@functools.lru_cache(maxsize=None)
def gds_outlines(path):
    """Width and height in um of the placement boundary (layer 189/4) of each structure."""
    data = Path(path).read_bytes()
    position = 0
    metres = None
    while position < len(data) and metres is None:
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError(f"{path}: bad record at byte {position}")
        if kind == 0x0305:
            metres = gds_real(data[position + 12:position + 20])
        position += length
    if metres is None:
        raise ValueError(f"{path}: no UNITS record")
    micrometres = metres * 1e6

    # Structures start with BGNSTR (28 bytes) and STRNAME.
    starts = []
    for match in re.finditer(re.escape(b"\x00\x1c\x05\x02"), data):
        name_at = match.start() + 28
        if data[name_at + 2:name_at + 4] == b"\x06\x06":
            length = struct.unpack_from(">H", data, name_at)[0]
            starts.append((match.start(), data[name_at + 4:name_at + length].rstrip(b"\0").decode()))

    outlines = {}
    boundary = re.escape(b"\x00\x04\x08\x00\x00\x06\x0d\x02\x00\xbd\x00\x06\x0e\x02\x00\x04")
    for match in re.finditer(boundary, data):
        xy_at = match.end()
        length, kind = struct.unpack_from(">HH", data, xy_at)
        if kind != 0x1003:
            continue
        points = struct.unpack_from(f">{(length - 4) // 4}i", data, xy_at + 4)
        xs, ys = points[0::2], points[1::2]
        owner = [name for start, name in starts if start < match.start()]
        if owner:
            outlines[owner[-1]] = ((max(xs) - min(xs)) * micrometres, (max(ys) - min(ys)) * micrometres)
    return outlines


def spare_groups(path):
    data = Path(path).read_bytes()
    return {int(group) for group in re.findall(rb"spare_g(\d{3})_", data)}


def listed_groups(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance,cell,"):
        raise ValueError(f"{path}: no spare list header")
    return {int(line.split(",")[4]) for line in lines[1:] if line.strip()}


def same_size(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def show_size(size):
    return f"{size[0]:g} BY {size[1]:g}"


# FILES OF THE HAND-OFF

def build(level, name):
    return Path("build") / level / name


SUFFIXES = {"gds": ".gds", "lef": ".lef", "netlist": ".v", "spares": ".spares.csv", "liberty": ".lib", "spef": ".spef"}


def view_name(level, kind, corner):
    """The name of a view in the hand-off of a level."""
    if corner:
        return f"{level}_{CORNERS[corner]}{SUFFIXES[kind]}"
    return f"{level}{SUFFIXES[kind]}"


def built_view(level, kind, corner):
    """The build file that the hand-off copies for a view of a level."""
    views = CHECKS / "views" / level
    if kind == "gds":
        return build(level, "final/final.gds")
    if kind in ("lef", "liberty"):
        return build(level, f"abstract/{view_name(level, kind, corner)}")
    if kind == "netlist":
        return views / f"{level}.v"
    if kind == "spef":
        return views / (f"{level}.spef" if corner == "typ" else f"{level}_{corner}.spef")
    return CHECKS / "spares" / f"{level}.spares.csv"


def expected_files(level):
    """Hand-off name: kind, corner."""
    files = {view_name(level, kind, None): (kind, None) for kind in ("gds", "lef", "netlist", "spares")}
    for kind in ("liberty", "spef"):
        for corner in CORNERS:
            files[view_name(level, kind, corner)] = (kind, corner)
    files[f"{level}.budgets.csv"] = ("budgets", None)
    files[f"{level}.func.sdc"] = ("sdc", "func")
    files[f"{level}.shift.sdc"] = ("sdc", "shift")
    if level == "cle_top_m3":
        files["floorplan.txt"] = ("note", None)
    return files


def check_level(folder, level, scratch, records, result):
    design, two_mac_levels = LEVELS[level]
    files = expected_files(level)
    present = sorted(path.name for path in (folder / level).iterdir()) if (folder / level).is_dir() else []
    if not present:
        print(f"{level}/")
        result.fail(f"{level}/", "folder missing or empty")
        return

    for name in present:
        if name not in files or not (folder / level / name).is_file():
            print(f"{level}/{name}")
            result.fail(f"{level}/{name}", "not a file of the hand-off")
    for name in sorted(files):
        if name not in present:
            print(f"{level}/{name}")
            result.fail(f"{level}/{name}", "missing from the hand-off")

    for name in sorted(set(files) & set(present)):
        kind, corner = files[name]
        path = folder / level / name
        label = f"{level}/{name}"
        print(label)
        digest = sha256(path)

        # ORIGIN IN THE DERIVATIVE'S BUILD
        if kind == "budgets":
            origin = generated(["tclsh", "scripts/budget_table.tcl", level], scratch / "origin" / name)
        elif kind == "note":
            origin = generated([sys.executable, "scripts/floorplan_note.py", level], scratch / "origin" / name)
        elif kind == "sdc":
            origin = Path(f"constraints/{two_mac_levels[0]}.{corner}.sdc")
        else:
            origin = built_view(level, kind, corner)
        if not origin.exists():
            result.fail(label, f"origin {origin} missing")
        elif sha256(origin) != digest:
            result.fail(label, f"differs from its origin {origin}")
        else:
            result.good(f"same SHA-256 as {origin}")

        # TWO-MAC FILES
        if kind == "sdc":
            reason = "both products are timed with the same constraints"
            result.shared.append((label, origin, reason))
            result.good(f"shared by design: {reason}")
        elif kind == "budgets":
            two_mac = generated(["tclsh", "scripts/budget_table.tcl", two_mac_levels[0]], scratch / "two_mac" / f"{two_mac_levels[0]}.budgets.csv")
            reason = "the port budgets are read from the constraints, which both products share"
            if sha256(two_mac) != digest:
                result.fail(label, f"differs from the two-MAC table {two_mac}, though the constraints are shared")
            else:
                result.shared.append((label, two_mac, reason))
                result.good(f"shared by design: {reason}")
        elif kind == "note":
            result.good("derivative only, the two-MAC hand-off has no floorplan note")
        else:
            candidates = [candidate for other in two_mac_levels
                          for candidate in (TWO_MAC_HANDOFF / other / view_name(other, kind, corner), built_view(other, kind, corner))]
            compared = []
            matches = []
            for candidate in candidates:
                if candidate.exists():
                    compared.append(str(candidate))
                    if sha256(candidate) == digest:
                        matches.append(str(candidate))
                if str(candidate) in records:
                    compared.append(f"{candidate} (release record)")
                    if digest in records[str(candidate)]:
                        matches.append(f"{candidate} (release record)")
            if not compared:
                result.fail(label, f"no two-MAC file to compare with (none of {', '.join(str(candidate) for candidate in candidates)})")
            elif matches:
                result.fail(label, f"same SHA-256 as the two-MAC {', '.join(matches)}")
            else:
                result.good(f"differs from the two-MAC {', '.join(compared)}")

        # CONTENT MARKS
        if kind == "liberty":
            text = path.read_text(errors="replace")
            library = re.search(r"^\s*library \((\S+)\)", text, re.M)
            cell = re.search(r"^\s*cell \(\"?(\w+)\"?\)", text, re.M)
            if not library or library.group(1) != name[:-len(".lib")]:
                result.fail(label, f"library name {library.group(1) if library else 'missing'}, not {name[:-len('.lib')]}")
            elif not cell or cell.group(1) != design:
                result.fail(label, f"cell {cell.group(1) if cell else 'missing'}, not {design}")
            else:
                result.good(f"library {library.group(1)}, cell {design}")
        elif kind == "lef":
            macro, size = lef_size(path)
            gds = folder / level / view_name(level, "gds", None)
            outline = gds_outlines(str(gds)).get(design) if gds.exists() else None
            two_mac_sizes = [(candidate, lef_size(candidate)[1]) for candidate in candidates if candidate.exists()]
            if macro != design:
                result.fail(label, f"MACRO {macro}, not {design}")
            elif outline is None or not same_size(size, outline):
                result.fail(label, f"SIZE {show_size(size)} is not the outline of {gds}")
            elif any(same_size(other, size) for _, other in two_mac_sizes):
                result.fail(label, f"SIZE {show_size(size)} is that of the two-MAC {[str(c) for c, other in two_mac_sizes if same_size(other, size)]}")
            else:
                others = "".join(f", two-MAC {show_size(other)}" for _, other in two_mac_sizes[:1])
                result.good(f"MACRO {macro}, SIZE {show_size(size)} as the GDS outline{others}")
        elif kind == "gds":
            outlines = gds_outlines(str(path))
            lef = folder / level / view_name(level, "lef", None)
            if design not in outlines:
                result.fail(label, f"no structure {design} with an outline")
            elif not lef.exists() or not same_size(outlines[design], lef_size(lef)[1]):
                result.fail(label, f"outline {show_size(outlines[design])} is not the SIZE of {lef}")
            else:
                result.good(f"structure {design}, outline {show_size(outlines[design])} as the LEF")
            if level == "cle_top_m3":
                slice_lef = folder / "cle_slice_m3" / "cle_slice_m3.lef"
                inner = outlines.get("cle_slice")
                if inner is None or not slice_lef.exists() or not same_size(inner, lef_size(slice_lef)[1]):
                    result.fail(label, f"slice outline {show_size(inner) if inner else 'missing'} is not the SIZE of {slice_lef}")
                else:
                    result.good(f"structure cle_slice, outline {show_size(inner)} as {slice_lef}")
        elif kind in ("netlist", "spef"):
            groups = spare_groups(path)
            spares = folder / level / view_name(level, "spares", None)
            listed = listed_groups(spares) if spares.exists() else set()
            if not groups or groups != listed:
                result.fail(label, f"names {len(groups)} spare groups, the spare list {len(listed)}")
            else:
                result.good(f"names spare groups 0 to {max(groups)}, as the spare list")
            if level == "cle_slice_m3":
                third = rb"\g_mac[2]." if kind == "netlist" else rb"g_mac\[2\]"
                count = path.read_bytes().count(third)
                if count == 0:
                    result.fail(label, "no name of the third MAC (g_mac[2])")
                else:
                    result.good(f"{count} names of the third MAC (g_mac[2])")
        elif kind == "spares":
            result.good(f"{len(listed_groups(path))} spare groups")
        elif kind == "note":
            text = path.read_text()
            if not text.startswith(f"{level} floorplan\n") or "(cle_slice_m3)" not in text:
                result.fail(label, f"not headed '{level} floorplan', or without the slice cle_slice_m3")
            else:
                result.good(f"headed '{level} floorplan', slice cle_slice_m3")


def check_texts(folder, result):
    for name in ("PRODUCT.txt", "README.txt"):
        print(name)
        path = folder / name
        if not path.is_file():
            result.fail(name, "missing from the hand-off")
            continue
        text = path.read_text()
        if name == "PRODUCT.txt":
            fields = dict(line.split(": ", 1) for line in text.splitlines() if ": " in line)
            if fields != PRODUCT or len(text.splitlines()) != len(PRODUCT):
                result.fail(name, f"gives {fields}, not {PRODUCT}")
            else:
                result.good(", ".join(f"{key} {value}" for key, value in fields.items()))
        elif "three-MAC derivative" not in text.splitlines()[0] or PRODUCT["define"] not in text:
            result.fail(name, "does not name the three-MAC derivative and its define")
        else:
            result.good(f"names the three-MAC derivative and {PRODUCT['define']}")


def main():
    parser = argparse.ArgumentParser(description="The three-MAC hand-off holds the derivative's own views")
    parser.add_argument("folder", type=Path, help="hand-off folder, build/handoff_m3")
    parser.add_argument("--scratch", type=Path, default=CHECKS / "handoff", help="folder for regenerated tables")
    args = parser.parse_args()

    result = Result()
    print(f"handoff_check: {args.folder}")
    try:
        if not args.folder.is_dir():
            raise OSError(f"no folder {args.folder}")
        records = recorded_checksums()
        for entry in sorted(args.folder.iterdir()):
            if entry.name not in LEVELS and entry.name not in ("PRODUCT.txt", "README.txt"):
                print(entry.name)
                result.fail(entry.name, "not a file of the hand-off")
        check_texts(args.folder, result)
        for level in LEVELS:
            check_level(args.folder, level, args.scratch, records, result)
    except (OSError, ValueError, IndexError, KeyError, UnicodeDecodeError, struct.error) as error:
        result.faults.append(f"cannot be checked: {error}")

    if result.shared:
        print("Shared by design:")
        for label, source, reason in result.shared:
            print(f"  {label} = {source}, {reason}")
    for fault in result.faults:
        print(f"  FAIL {fault}")
    if result.faults:
        print(f"handoff_check: FAIL, {len(result.faults)} item(s)")
        return 1
    print("handoff_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
