#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter, defaultdict

# EXPECTED DIFFERENCES
# Each entry must be found exactly as written, so a define or patch that did
# not take effect fails the check too. Nothing else may differ.

# CLE_MACS_PER_SLICE=3 runs the g_mac loop of cle_slice a third time. The
# third MAC's accumulator is the pass g_acc[2] of the loop in slice_acc, which
# holds registers and no instance, so it adds no instance name.
ADDED_BY_DEFINE = [
    ("cle_slice", "g_mac[2].u_mac", "slice_mac", "third pass of the g_mac loop, one MAC a pass"),
]

# Ports that carry one field a MAC: module, port, bits a MAC.
WIDTH_BY_DEFINE = [
    ("slice_acc", "sums", 50),
    ("slice_smp_win", "samples", 16),
]

# Release 1.3's eco/rtl.patch adds the FIFO's discard event and its STATUS
# bit, which the base RTL lacks.
ADDED_BY_PATCH = [
    ("cle_sym_fifo", "discard_evt", "output", "discard event of release 1.3"),
    ("cle_cfg_regs", "discard_evt", "input", "STATUS bit 5 of release 1.3"),
]


def base_name(name):
    # Yosys names a parametrised or uniquified copy "$paramod\NAME\P=V" or
    # (read_slang) "NAME$path.to.instance".
    if name.startswith("$paramod"):
        return name.split("\\")[1]
    return name.split("$")[0]


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, module in modules.items() if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules, expected one")
    return modules, tops[0]


def describe(path):
    """Per base module: copies, ports and children over every copy in the tree."""
    modules, top = load(path)
    copies = Counter()
    shapes = defaultdict(set)
    widths = defaultdict(lambda: defaultdict(set))
    pending = [top]
    while pending:
        name = pending.pop()
        if name not in modules:
            raise ValueError(f"{path}: module {name} is instantiated but not in the design")
        module = modules[name]
        base = base_name(name)
        copies[base] += 1
        ports = frozenset((port, data["direction"]) for port, data in module.get("ports", {}).items())
        for port, data in module.get("ports", {}).items():
            widths[base][port].add(len(data["bits"]))
        children = {}
        for cell, data in module.get("cells", {}).items():
            if data["type"].startswith("$") and not data["type"].startswith("$paramod"):
                continue
            children[cell] = base_name(data["type"])
            pending.append(data["type"])
        shapes[base].add((ports, frozenset(children.items())))
    return copies, shapes, widths


def merged(shapes):
    """Ports and children of a base module, and whether its copies agree."""
    ports = set()
    children = set()
    for port_set, child_set in shapes:
        ports |= port_set
        children |= child_set
    return ports, children, len(shapes) == 1


def compare(reference, derivative, expect, labels):
    faults = []
    notes = []
    ref_copies, ref_shapes, ref_widths = describe(reference)
    der_copies, der_shapes, der_widths = describe(derivative)

    # Expected entries, consumed as they are found
    added = {(parent, instance): (kind, reason) for parent, instance, kind, reason in ADDED_BY_DEFINE} if expect == "define" else {}
    widened = {(module, port): bits for module, port, bits in WIDTH_BY_DEFINE} if expect == "define" else {}
    patched = {(module, port): (direction, reason) for module, port, direction, reason in ADDED_BY_PATCH} if expect == "patch" else {}
    found = set()

    print(f"name_check: {labels[0]} ({reference}) against {labels[1]} ({derivative})")
    names = sorted(set(ref_copies) | set(der_copies))
    width = max(len(name) for name in names)
    print(f"{'module':<{width}}  {'copies':<9} {'ports':<7} {'children':<9} result")

    for base in names:
        if base not in ref_copies or base not in der_copies:
            side = labels[1] if base in der_copies else labels[0]
            faults.append(f"module {base} only in the {side} design")
            print(f"{base:<{width}}  {str(ref_copies[base]) + '/' + str(der_copies[base]):<9} {'':<7} {'':<9} FAIL")
            continue
        ref_ports, ref_children, ref_agree = merged(ref_shapes[base])
        der_ports, der_children, der_agree = merged(der_shapes[base])
        before = len(faults)

        for design, agree in ((labels[0], ref_agree), (labels[1], der_agree)):
            if not agree:
                faults.append(f"{base}: its copies in the {design} design differ in ports or children")

        # Ports
        for port, direction in sorted(der_ports - ref_ports):
            if patched.get((base, port), (None,))[0] == direction:
                found.add(("patch", base, port))
                notes.append(f"  {base}.{port} ({direction}): added by the patch, {patched[(base, port)][1]}")
            else:
                faults.append(f"{base}: port {port} ({direction}) only in the {labels[1]} design")
        for port, direction in sorted(ref_ports - der_ports):
            faults.append(f"{base}: port {port} ({direction}) only in the {labels[0]} design")
        for port, _ in sorted(ref_ports & der_ports):
            before_width = sorted(ref_widths[base][port])
            after_width = sorted(der_widths[base][port])
            if before_width == after_width:
                continue
            bits = widened.get((base, port))
            if bits and before_width == [2 * bits] and after_width == [3 * bits]:
                found.add(("width", base, port))
                notes.append(f"  {base}.{port}: {2 * bits} to {3 * bits} bits, {bits} a MAC")
            else:
                faults.append(f"{base}: port {port} is {before_width} bits in the {labels[0]} design, {after_width} in the {labels[1]}")

        # Child instances
        ref_map = dict(ref_children)
        der_map = dict(der_children)
        if len(ref_map) != len(ref_children) or len(der_map) != len(der_children):
            faults.append(f"{base}: one instance name with two module types among its copies")
        for instance in sorted(set(der_map) - set(ref_map)):
            entry = added.get((base, instance))
            if entry and entry[0] == der_map[instance]:
                found.add(("define", base, instance))
                notes.append(f"  {base}/{instance} ({der_map[instance]}): added by the define, {entry[1]}")
            else:
                faults.append(f"{base}: instance {instance} ({der_map[instance]}) only in the {labels[1]} design")
        for instance in sorted(set(ref_map) - set(der_map)):
            faults.append(f"{base}: instance {instance} ({ref_map[instance]}) only in the {labels[0]} design")
        for instance in sorted(set(ref_map) & set(der_map)):
            if ref_map[instance] != der_map[instance]:
                faults.append(f"{base}: instance {instance} is {ref_map[instance]} in the {labels[0]} design, {der_map[instance]} in the {labels[1]}")

        result = "PASS" if len(faults) == before else "FAIL"
        counts = [f"{ref_copies[base]}/{der_copies[base]}", f"{len(ref_ports)}/{len(der_ports)}", f"{len(ref_map)}/{len(der_map)}"]
        print(f"{base:<{width}}  {counts[0]:<9} {counts[1]:<7} {counts[2]:<9} {result}")

    # Entries that were expected but not found
    for parent, instance, kind, _ in ADDED_BY_DEFINE if expect == "define" else []:
        if ("define", parent, instance) not in found:
            faults.append(f"{parent}/{instance} ({kind}) expected from the define, not found")
    for module, port, _ in WIDTH_BY_DEFINE if expect == "define" else []:
        if ("width", module, port) not in found:
            faults.append(f"{module}.{port} expected to widen with the define, not found")
    for module, port, direction, _ in ADDED_BY_PATCH if expect == "patch" else []:
        if ("patch", module, port) not in found:
            faults.append(f"{module}.{port} ({direction}) expected from the patch, not found")

    print(f"{len(ref_copies)} modules, {sum(ref_copies.values())} copies in the {labels[0]} design, "
          f"{sum(der_copies.values())} in the {labels[1]} design")
    if notes:
        print("Expected differences:")
        for note in notes:
            print(note)
    for fault in faults:
        print(f"  FAIL {fault}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Module, port and instance names of two elaborated designs")
    parser.add_argument("reference", help="Yosys JSON of the reference design")
    parser.add_argument("derivative", help="Yosys JSON of the design held to it")
    parser.add_argument("--expect", choices=["define", "patch"], required=True,
                        help="define: three MACs against two; patch: release 1.3 against the base RTL")
    parser.add_argument("--labels", nargs=2, default=["two-MAC", "three-MAC"])
    args = parser.parse_args()

    try:
        faults = compare(args.reference, args.derivative, args.expect, args.labels)
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"name_check: FAIL, cannot read the designs: {error}")
        return 1
    if faults:
        print(f"name_check: FAIL, {len(faults)} difference(s)")
        return 1
    print("name_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
