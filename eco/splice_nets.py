"""Splice the wiring of the changed nets from the routing copy into the edited DEF."""
import sys


def net_entries(path):
    """Lines before NETS, each net's lines by name, and the lines after."""
    head, nets, tail = [], {}, []
    order = []
    part = head
    name = None
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if part is head and stripped.startswith("NETS "):
                head.append(line)
                part = nets
                continue
            if part is nets:
                if stripped.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    order.append(name)
                    nets[name] = []
                nets[name].append(line)
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"splice_nets: {path} has no complete NETS section")
    return head, nets, order, tail


def main():
    edited, routed, changed_list, out = sys.argv[1:5]
    changed = [line.strip() for line in open(changed_list) if line.strip()]
    head, nets, order, tail = net_entries(edited)
    _, routed_nets, _, _ = net_entries(routed)
    for name in changed:
        if name not in nets or name not in routed_nets:
            sys.exit(f"splice_nets: net {name} is missing from {edited if name not in nets else routed}")
        if "+ ROUTED" not in "".join(routed_nets[name]):
            sys.exit(f"splice_nets: net {name} has no wiring in {routed}")
        nets[name] = routed_nets[name]
    with open(out, "w") as out_file:
        out_file.writelines(head)
        for name in order:
            out_file.writelines(nets[name])
        out_file.writelines(tail)
    print(f"splice_nets: {len(changed)} nets from {routed} into {out}")


if __name__ == "__main__":
    main()
