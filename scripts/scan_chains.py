#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write a shift testbench for them."""
import argparse
import csv
import re
import subprocess
import sys

# Longest chain of the specification, 900 flops in the three-MAC derivative
CHAIN_LIMITS = {"cle_slice_m3": 900, "cle_top_m3": 900}
CHAIN_LIMIT = 800

# Chains of one shift clock may differ by this share of the longest.
BALANCE = 0.01


def fail(message):
    print(f"scan_chains: {message}")
    print("scan_chains: FAIL")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_cell_pins(path):
    """Input and output pins of each cell model."""
    pins = {}
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        inputs = set(re.findall(r"\binput\s+(?:\[[^\]]*\]\s*)?(\w+)", body))
        outputs = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\w+)", body))
        pins[name] = (inputs, outputs)
    return pins


def expand(value):
    """Bits of a connection, least significant first."""
    value = value.strip()
    if value.startswith("{"):
        bits = []
        for part in split_top(value[1:-1]):
            bits = expand(part) + bits
        return bits
    match = re.fullmatch(r"([^\s\[]+)\[(\d+):(\d+)\]", value)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    return [value]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (direction, width, name)
        self.instances = []  # (cell, name, {pin_bit: net})
        self.aliases = {}


def read_netlist(path):
    modules = {}
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(net_name(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            port = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if port:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 0
                module.ports.append((port.group(1), width, net_name(port.group(4))))
                continue
            if re.match(r"(wire|reg|supply0|supply1)\b", statement):
                continue
            alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if alias:
                for left, right in zip(expand(alias.group(1)), expand(alias.group(2))):
                    module.aliases[net_name(left)] = net_name(right)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                bits = expand(value) if value.strip() else []
                if len(bits) == 1:
                    pins[pin] = net_name(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = net_name(bit)
            module.instances.append((net_name(instance.group(1)), net_name(instance.group(2)), pins))
        modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.loads = {}
        self.drivers = {}
        self.sync_pattern = None

    def index(self, module):
        if module.name in self.loads:
            return
        loads = {}
        drivers = {}
        for cell, name, pins in module.instances:
            inputs, outputs = self.pin_directions(cell)
            for pin, net in pins.items():
                net = module.aliases.get(net, net)
                base = pin.split("[")[0]
                if base in outputs or pin in outputs:
                    drivers[net] = (cell, name, pin, pins)
                else:
                    loads.setdefault(net, []).append((cell, name, pin, pins))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def pin_directions(self, cell):
        if cell in self.cell_pins:
            return self.cell_pins[cell]
        if cell in self.modules:
            module = self.modules[cell]
            inputs = {name for direction, _, name in module.ports if direction == "input"}
            outputs = {name for direction, _, name in module.ports if direction == "output"}
            return inputs, outputs
        fail(f"no model or module for cell {cell}")

    def is_scan_flop(self, cell):
        inputs, _ = self.pin_directions(cell)
        return "SCD" in inputs and "SCE" in inputs

    def next_elements(self, module, net, depth=0):
        found = []
        net = module.aliases.get(net, net)
        for direction, width, name in module.ports:
            if direction == "output" and name.startswith("scan_out"):
                bits = [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]
                for bit in bits:
                    if module.aliases.get(bit, bit) == net or bit == net:
                        found.append(("port", bit, None))
        for cell, name, pin, pins in self.loads[module.name].get(net, []):
            if cell in self.modules:
                if pin.startswith("scan_in"):
                    found.append(("block", name, (cell, pin, pins)))
            elif self.is_scan_flop(cell):
                if pin == "SCD":
                    found.append(("flop", name, pins))
            elif cell.startswith("sg13g2_dll"):
                if pin == "D":
                    found.append(("latch", name, pins))
            elif depth < 64:
                inputs, outputs = self.pin_directions(cell)
                if len(inputs) == 1 and len(outputs) == 1:
                    output = pins.get(next(iter(outputs)))
                    if output:
                        found.extend(self.next_elements(module, output, depth + 1))
        return found

    def trace(self, module, start):
        """Flops from port scan_in bit START to its scan_out port, with blocks counted."""
        self.index(module)
        net = module.aliases.get(start, start)
        length = 0
        order = []
        while True:
            elements = self.next_elements(module, net)
            if len(elements) != 1:
                fail(f"{module.name}: {len(elements)} chain successors of net {net} from {start}")
            kind, name, data = elements[0]
            if kind == "port":
                return length, name, order
            if kind == "flop":
                length += 1
                order.append(name)
                net = data["Q"]
            elif kind == "latch":
                net = data["Q"]
            else:
                cell, pin, pins = data
                inner, end, _ = self.trace(self.modules[cell], pin)
                if end != pin.replace("scan_in", "scan_out"):
                    fail(f"{name}: {pin} leaves the block by {end}")
                length += inner
                order.append(f"{name}/{pin}")
                net = pins.get(end)
                if net is None:
                    fail(f"{name}: {end} is not connected")
            net = module.aliases.get(net, net)


def settings(level):
    """Design name, limit, shift constraints and each chain's clock from the flow's settings."""
    script = (f"source flow/{level}/settings.tcl\n"
              "puts \"$top $scan_chain_limit $sdc(shift) [lmap chain $scan_chains {dict get $chain clock}]\"")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"settings of {level} not read: {result.stderr.strip()}")
    top, limit, shift_sdc, *chain_clocks = result.stdout.split()
    return top, int(limit), shift_sdc, chain_clocks


def shift_periods(path, clocks):
    """Period of each shift clock, from the shift constraints."""
    periods = {}
    for line in open(path):
        match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    missing = sorted(clock for clock in clocks if clock not in periods)
    if missing:
        fail(f"no period of {', '.join(missing)} in {path}")
    return periods


def check_balance(lengths, chain_clocks):
    """Chains of each shift clock within BALANCE of the longest of that clock."""
    failed = False
    for clock in sorted(set(chain_clocks)):
        own = [length for length, chain_clock in zip(lengths, chain_clocks) if chain_clock == clock]
        spread = max(own) - min(own)
        allowed = int(BALANCE * max(own))
        status = "ok" if spread <= allowed else "FAIL"
        failed |= status == "FAIL"
        print(f"  {status:5} {clock}: {len(own)} chain{'s' if len(own) > 1 else ''} of {min(own)} to {max(own)} flops, "
              f"spread {spread}, at most {allowed}")
    return failed


def eco_registers(path):
    """Spare registers that a metal ECO took into use with their scan data pin."""
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"instance", "pin"} <= set(reader.fieldnames):
            fail(f"{path} has no instance and pin columns")
        return sorted({row["instance"] for row in reader if row["pin"] == "SCD"})


def compare_with_base(orders, base_orders, added):
    """Chains that differ from the base only by the ECO's registers, each on one chain."""
    failed = False
    placed = {}
    for chain, (order, base_order) in enumerate(zip(orders, base_orders)):
        kept = [name for name in order if name not in added]
        if kept != base_order:
            print(f"scan_chains: chain {chain} differs from the base by more than the ECO's registers")
            failed = True
            continue
        for position, name in enumerate(order):
            if name in added:
                placed.setdefault(name, []).append((chain, order[position - 1] if position else "scan_in"))
        grown = len(order) - len(base_order)
        if grown:
            inserted = ", ".join(f"{name} after {after}" for name, spots in placed.items()
                                 for where, after in spots if where == chain)
            print(f"scan_chains: chain {chain} is {grown} longer than in the base: {inserted}")
    for name in added:
        chains = placed.get(name, [])
        if len(chains) != 1:
            print(f"scan_chains: {name} is on {len(chains)} chains, expected one")
            failed = True
    unchanged = sum(1 for order, base_order in zip(orders, base_orders) if order == base_order)
    print(f"scan_chains: {unchanged} of {len(orders)} chains as in the base, "
          f"{sum(len(placed.get(name, [])) == 1 for name in added)} of the ECO's {len(added)} register(s) on one chain")
    return failed


def write_bench(path, module, lengths, clocks):
    chains = len(lengths)
    cycles = max(lengths) + 64
    lines = ["// Scan shift bench, written by scripts/scan_chains.py.", "`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append(f"    localparam integer CHAINS = {chains};")
    lines.append(f"    localparam integer CYCLES = {cycles};")
    lines.append("    integer length [0:CHAINS-1];")
    lines.append("    reg sent [0:CHAINS-1][0:CYCLES-1];")
    lines.append("    reg clock = 1'b0;")
    lines.append(f"    reg [{chains - 1}:0] scan_in = 0;")
    lines.append(f"    wire [{chains - 1}:0] scan_out;")
    lines.append("")
    lines.append("    // Every clock shifts at 25 MHz.")
    lines.append("    always #20 clock = ~clock;")
    lines.append("")
    connections = []
    for direction, width, name in module.ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f"        .{name} ({name})")
        elif direction == "output":
            connections.append(f"        .{name} ()")
        elif name in clocks:
            connections.append(f"        .{name} (clock)")
        elif name.startswith("rst") or name in ("scan_en", "test_mode"):
            connections.append(f"        .{name} (1'b1)")
        else:
            connections.append(f"        .{name} ({max(width, 1)}'d0)")
    lines.append(f"    {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("    // A random bit enters each chain while the clock is low, and each")
    lines.append("    // output is compared just before the next rising edge with the bit")
    lines.append("    // sent its own length of edges before.")
    lines.append("    integer cycle;")
    lines.append("    integer chain;")
    lines.append("    integer errors = 0;")
    lines.append("    integer compared = 0;")
    lines.append("    initial begin")
    for chain, length in enumerate(lengths):
        lines.append(f"        length[{chain}] = {length};")
    lines.append("        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append("            #5;")
    lines.append("            for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("                sent[chain][cycle] = $urandom % 2;")
    lines.append("                scan_in[chain] = sent[chain][cycle];")
    lines.append("            end")
    lines.append("            #10;")
    lines.append("            for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("                if (cycle >= length[chain]) begin")
    lines.append("                    compared = compared + 1;")
    lines.append("                    if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin")
    lines.append("                        errors = errors + 1;")
    lines.append("                        if (errors <= 20) begin")
    lines.append("                            $display(\"scan_shift: chain %0d edge %0d gave %b, sent %b\", chain, cycle,")
    lines.append("                                scan_out[chain], sent[chain][cycle - length[chain]]);")
    lines.append("                        end")
    lines.append("                    end")
    lines.append("                end")
    lines.append("            end")
    lines.append("            #25;")
    lines.append("        end")
    lines.append("        if (errors != 0 || compared == 0) begin")
    lines.append("            $display(\"scan_shift: %0d of %0d bits wrong\", errors, compared);")
    lines.append("            $display(\"scan_shift: FAIL\");")
    lines.append("            $error(\"scan_shift: chains do not shift their traced lengths\");")
    lines.append("        end else begin")
    lines.append(f"            $display(\"scan_shift: {chains} chains, %0d bits out after exactly their lengths\", compared);")
    lines.append("            $display(\"scan_shift: PASS\");")
    lines.append("        end")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--base-netlists", nargs="+",
                        help="the netlists before a metal ECO, whose chains the ECO may only lengthen by its own registers")
    parser.add_argument("--used", help="the ECO's list of spares taken into use (instance,cell,group,pin,net)")
    arguments = parser.parse_args()
    level, out_dir = arguments.level, arguments.out_dir
    if bool(arguments.base_netlists) != bool(arguments.used):
        fail("--base-netlists and --used go together")
    cell_pins = {}
    for path in arguments.models:
        cell_pins.update(read_cell_pins(path))
    design, limit, shift_sdc, chain_clocks = settings(level)
    count = len(chain_clocks)
    clocks = set(chain_clocks)
    periods = shift_periods(shift_sdc, clocks)
    limit = min(limit, CHAIN_LIMITS.get(level, CHAIN_LIMIT))

    def read_all(paths):
        modules = {}
        for path in paths:
            modules.update(read_netlist(path))
        if design not in modules:
            fail(f"no module {design} in {' '.join(paths)}")
        return modules

    modules = read_all(arguments.netlists)
    top = modules[design]
    tracer = Tracer(modules, cell_pins)

    width = next((width for direction, width, name in top.ports if name == "scan_in"), 0)
    failed = False
    if width != count:
        print(f"scan_chains: {width} scan inputs, {count} chains in the settings")
        failed = True
    lengths = []
    orders = []
    for chain in range(width):
        length, end, order = tracer.trace(top, f"scan_in[{chain}]")
        blocks = [name for name in order if "/" in name]
        status = "ok" if end == f"scan_out[{chain}]" and length <= limit else "FAIL"
        failed |= status == "FAIL"
        print(f"  {status:5} chain {chain}: {length} flops to {end}{' through ' + ', '.join(blocks) if blocks else ''}")
        lengths.append(length)
        orders.append(order)
    print(f"scan_chains: {width} chains, longest {max(lengths) if lengths else 0}, limit {limit}")
    if not lengths:
        fail("no chains")
    if width == count:
        failed |= check_balance(lengths, chain_clocks)

    # A pattern shifts in for as many cycles as the longest chain, every
    # clock at its shift period.
    cycles = max(lengths)
    period = max(periods[clock] for clock in clocks)
    print(f"scan_chains: shift of one pattern {cycles} cycles at {period:g} ns, {cycles * period / 1000:.2f} us")

    # BASE
    # After a metal ECO every chain must keep the base's order, with the
    # ECO's spare registers the only flops added.
    if arguments.base_netlists:
        base_modules = read_all(arguments.base_netlists)
        base_top = base_modules[design]
        base_tracer = Tracer(base_modules, cell_pins)
        base_width = next((width for direction, width, name in base_top.ports if name == "scan_in"), 0)
        if base_width != width:
            fail(f"{width} scan inputs, {base_width} in the base")
        base_orders = [base_tracer.trace(base_top, f"scan_in[{chain}]")[2] for chain in range(width)]
        added = eco_registers(arguments.used)
        if not added:
            print(f"scan_chains: no spare register with a scan data pin in {arguments.used}")
        failed |= compare_with_base(orders, base_orders, set(added))

    # The bench is written for chains over the limit too, so that their
    # shift is still simulated.
    open(f"{out_dir}/{level}.lengths", "w").write(" ".join(map(str, lengths)) + "\n")
    write_bench(f"{out_dir}/scan_tb.sv", top, lengths, clocks)
    print(f"scan_chains: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
