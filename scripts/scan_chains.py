#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import re
import sys

MAX_LENGTH = 600
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)(?=\s*,|\s*$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = []
        self.sinks = {}
        self.by_instance = {}

    def add_sink(self, net, sink):
        self.sinks.setdefault(net, []).append(sink)


def read_netlist(path):
    modules = {}
    module = None
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, high, low, names = match.groups()
            if kind in ("input", "output"):
                for port in names.split(","):
                    port = port.strip()
                    if high is None:
                        module.ports[port] = (kind, None)
                    else:
                        module.ports[port] = (kind, (int(high), int(low)))
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = match.groups()
            module.add_sink(source, ("assign", target, None))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, instance, body = match.groups()
        pins = {pin: split_bits(expression) for pin, expression in PIN.findall(body)}
        module.cells.append((cell, instance, pins))
        module.by_instance[instance] = (cell, pins)
        for pin, bits in pins.items():
            width = len(bits)
            for position, net in enumerate(bits):
                index = width - 1 - position if width > 1 else None
                module.add_sink(net, (cell, instance, (pin, index)))
    return modules


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def pin_net(pins, pin, index):
    bits = pins.get(pin)
    if bits is None:
        return None
    if index is None:
        return bits[0]
    return bits[len(bits) - 1 - index]


# Follow buffers and inverters from a net to the scan sinks it reaches
def next_hops(module, net, known_blocks):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.match(r"^scan_out\[(\d+)\]$", current)
        if match:
            found.append(("out", int(match.group(1)), inversions))
        for cell, instance, pin in module.sinks.get(current, []):
            if cell == "assign":
                stack.append((instance, inversions))
                continue
            name, index = pin
            pins = module.by_instance[instance][1]
            if cell.startswith("SDFH") and name == "SI":
                found.append(("flop", instance, inversions, pin_net(pins, "QN", None)))
            elif cell in known_blocks and name == "scan_in":
                found.append(("block", instance, inversions, cell, index))
            elif name == "A" and is_buffer(cell):
                stack.append((pin_net(pins, "Y", None), inversions))
            elif name == "A" and is_inverter(cell):
                stack.append((pin_net(pins, "Y", None), inversions + 1))
    return found


def trace(module, blocks):
    high, low = module.ports["scan_in"][1]
    chains = []
    for chain in range(low, high + 1):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        status = "ok"
        visited = set()
        while True:
            hops = next_hops(module, net, blocks)
            if len(hops) != 1:
                status = "broken" if not hops else f"forks into {len(hops)} sinks"
                break
            hop = hops[0]
            inversions += hop[2]
            if hop[0] == "out":
                if hop[1] != chain:
                    status = f"ends at scan_out[{hop[1]}]"
                break
            if hop[0] == "flop":
                instance = hop[1]
                if instance in visited:
                    status = "loops"
                    break
                visited.add(instance)
                length += 1
                inversions += 1
                net = hop[3]
            else:
                # Step over a partition chain by the partition's own report
                instance, cell, index = hop[1], hop[3], hop[4]
                inner = blocks[cell].get(index, {"status": "missing"})
                if inner["status"] != "ok":
                    status = f"{instance} chain {index} {inner['status']}"
                    break
                length += inner["length"]
                inversions += inner["inversions"]
                net = pin_net(module.by_instance[instance][1], "scan_out", index)
            if net is None:
                status = "broken"
                break
        if status == "ok" and length > MAX_LENGTH:
            status = f"too long ({length} > {MAX_LENGTH})"
        chains.append({"chain": chain, "length": length, "inversions": inversions, "status": status})
    return chains


def write_tables(path, chains):
    lengths = ", ".join(str(entry["length"] if entry["status"] == "ok" else 0) for entry in chains)
    inverts = ", ".join(str(entry["inversions"] % 2) for entry in chains)
    longest = max(entry["length"] for entry in chains)
    with open(path, "w") as table:
        table.write("// Generated by scripts/scan_chains.py from the placed netlist\n\n")
        table.write(f"localparam int CHAINS = {len(chains)};\n")
        table.write(f"localparam int LONGEST = {longest};\n")
        table.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        table.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")


def write_wrapper(path, module):
    connections = []
    for port, (kind, width) in module.ports.items():
        if port in ("clk", "csr_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            if port != "csr_clk" or "csr_clk" in module.ports:
                connections.append(f"    .{port} ({port})")
        elif port in ("rst_n", "csr_rst_n"):
            connections.append(f"    .{port} (1'b1)")
        elif kind == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    with open(path, "w") as wrapper:
        wrapper.write("// Generated by scripts/scan_chains.py from the placed netlist\n\n")
        wrapper.write("module scan_dut #(parameter int CHAINS = 1) (\n")
        wrapper.write("  input  logic clk,\n  input  logic csr_clk,\n  input  logic scan_en,\n")
        wrapper.write("  input  logic test_mode,\n  input  logic [CHAINS-1:0] scan_in,\n")
        wrapper.write("  output logic [CHAINS-1:0] scan_out\n);\n\n")
        wrapper.write(f"  {module.name} u_level (\n" + ",\n".join(connections) + "\n  );\n\n")
        if "csr_clk" not in module.ports:
            wrapper.write("  logic unused_csr_clk;\n  assign unused_csr_clk = csr_clk;\n\n")
        wrapper.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="chain report of a partition, JSON")
    parser.add_argument("--report", required=True, help="chain report to write, JSON")
    parser.add_argument("--tables", required=True, help="bench tables to write")
    parser.add_argument("--wrapper", required=True, help="bench wrapper to write")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    # Read the level and the chains of its partitions
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan chains: no module {arguments.top} in {arguments.netlist}")
    module = modules[arguments.top]
    blocks = {}
    for block_report in arguments.block:
        report = json.load(open(block_report))
        blocks[report["top"]] = {entry["chain"]: entry for entry in report["chains"]}

    # Trace every chain and report it
    print(f"scan chains of {arguments.top}: {len(module.cells)} cells")
    chains = trace(module, blocks)
    for entry in chains:
        parity = "inverting" if entry["inversions"] % 2 else "non-inverting"
        print(f"  chain {entry['chain']:2d}: {entry['length']:4d} flops, {parity}, {entry['status']}")
    failed = [entry for entry in chains if entry["status"] != "ok"]
    json.dump({"top": arguments.top, "chains": chains}, open(arguments.report, "w"), indent=1)
    write_tables(arguments.tables, chains)
    write_wrapper(arguments.wrapper, module)
    longest = max(entry["length"] for entry in chains)
    print(f"scan chains of {arguments.top}: {len(chains)} chains, longest {longest}, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
