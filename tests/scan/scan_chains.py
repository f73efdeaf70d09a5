#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py  --  scan chain tracing and shift bench wrapper
# ==============================================================================

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

SCAN_CELL = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER_CELL = re.compile(r"^INVx\w+_ASAP7_75t_(L|R|SL)$")
GATE_CELL = re.compile(r"^AND2x\d_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Parsing
# ------------------------------------------------------------------------------

def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"`[^\n]*", "", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive", "endtable", "endspecify"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"{path}: text after the last statement")


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for statement in statements(path):
            if not statement:
                continue
            if statement[0] == "module":
                module = statement[1]
                outputs[module] = set()
                direction = None
                for word in statement[2:]:
                    if word in ("input", "output", "inout"):
                        direction = word
                    elif direction == "output" and re.match(r"[A-Za-z_]", word) and word not in ("reg", "wire", "logic"):
                        outputs[module].add(word)
            elif statement[0] == "endmodule":
                module = None
            elif module and statement[0] == "output":
                outputs[module].update(name for name in statement[1:] if re.match(r"[A-Za-z_]", name) and name not in ("reg", "wire"))
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_range(statement, start):
    if start < len(statement) and statement[start] == "[":
        close = statement.index("]", start)
        high, low = int(statement[start + 1]), int(statement[start + 3])
        return (high, low), close + 1
    return None, start


def parse_expression(module, items):
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d", item):
            bits.append(None)
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            close = items.index("]", position)
            if close - position == 3:
                bits.append(f"{item}[{items[position + 2]}]")
            else:
                high, low = int(items[position + 2]), int(items[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{item}[{index}]" for index in range(high, low + step, step))
            position = close + 1
            continue
        width = module.ranges.get(item)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{item}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(item)
        position += 1
    return bits


def parse_netlist(path):
    modules = {}
    module = None
    for statement in statements(path):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif keyword in ("input", "output", "inout", "wire"):
            width, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                if width:
                    module.ranges[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            left = parse_expression(module, statement[1:equal])
            right = parse_expression(module, statement[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(left, right))
        elif len(statement) >= 3 and statement[2] == "(":
            cell, name = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] != ".":
                    if statement[position] == ",":
                        position += 1
                        continue
                    raise NetlistError(f"{path}: connection by order at {name}")
                pin = statement[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = parse_expression(module, statement[position + 3:end])
                position = end + 1
            module.instances.append((cell, name, pins))
        else:
            raise NetlistError(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:6])}")
    return modules


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self, module, outputs, partition_ports):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                if cell in partition_ports:
                    direction = partition_ports[cell].get(pin)
                    if direction is None:
                        raise NetlistError(f"{name}: {cell} has no port {pin}")
                    is_output = direction == "output"
                elif cell in outputs:
                    is_output = pin in outputs[cell]
                else:
                    raise NetlistError(f"{name}: no model of {cell}")
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    key = (name, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    (self.drivers if is_output else self.loads).setdefault(net, []).append(key)
        for left, right in module.assigns:
            if right is not None:
                self.loads.setdefault(right, []).append(("=", left, None))

    def pin_net(self, instance, pin, bit=None):
        bits = self.cells[instance][1].get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - bit] if bit is not None else bits[0]

    def buffer_tree(self, net):
        """Nets reached from net through buffers and inverters, with parity."""
        reached = [(net, 0)]
        seen = {net}
        position = 0
        while position < len(reached):
            current, parity = reached[position]
            position += 1
            for instance, pin, _ in self.loads.get(current, []):
                if instance == "=":
                    following, step = pin, 0
                else:
                    cell = self.cells[instance][0]
                    if BUFFER_CELL.match(cell):
                        step = 0
                    elif INVERTER_CELL.match(cell):
                        step = 1
                    else:
                        continue
                    following = self.pin_net(instance, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    reached.append((following, parity ^ step))
        return reached


def port_bit(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def trace_chain(graph, bit, partition_chains, members=None):
    """Length, inversion and end of the chain from scan_in[bit]."""
    net = f"scan_in[{bit}]"
    length, parity = 0, 0
    visited = set()
    while True:
        ends = []
        for reached, step in graph.buffer_tree(net):
            out_bit = port_bit(reached, "scan_out")
            if out_bit is not None and graph.module.ports.get("scan_out") == "output":
                ends.append(("port", out_bit, step))
            for instance, pin, index in graph.loads.get(reached, []):
                if instance == "=":
                    continue
                cell = graph.cells[instance][0]
                if SCAN_CELL.match(cell) and pin == "SI":
                    ends.append(("flop", instance, step))
                elif cell in partition_chains and pin == "scan_in":
                    ends.append(("partition", (instance, cell, index), step))
                elif GATE_CELL.match(cell):
                    gate_out = graph.pin_net(instance, "Y")
                    for gated, gate_step in graph.buffer_tree(gate_out):
                        out_bit = port_bit(gated, "scan_out")
                        if out_bit is not None:
                            ends.append(("port", out_bit, step ^ gate_step))
        ends = list({(kind, str(where)): (kind, where, step) for kind, where, step in ends}.values())
        if len(ends) == 0:
            return length, parity, f"open after {length} flip-flops at net {net}"
        if len(ends) > 1:
            names = ", ".join(f"{kind} {where}" for kind, where, _ in ends[:3])
            return length, parity, f"fork after {length} flip-flops at net {net} ({names})"
        kind, where, step = ends[0]
        parity ^= step
        if kind == "port":
            if where != bit:
                return length, parity, f"ends at scan_out[{where}]"
            return length, parity, None
        if where in visited:
            return length, parity, f"loop at {where}"
        visited.add(where)
        if kind == "flop":
            if members is not None:
                members.append(where)
            length += 1
            parity ^= 1
            net = graph.pin_net(where, "QN")
            if net is None:
                return length, parity, f"open at {where}/QN"
        else:
            instance, cell, index = where
            chain = partition_chains[cell].get(index)
            if chain is None or chain[2] is not None:
                return length, parity, f"partition {instance} chain {index} is broken"
            length += chain[0]
            parity ^= chain[1]
            net = graph.pin_net(instance, "scan_out", index)
            if net is None:
                return length, parity, f"open at {instance}/scan_out[{index}]"


def trace_level(module, outputs, partitions):
    partition_ports = {name: part.ports for name, (part, _) in partitions.items()}
    partition_chains = {name: chains for name, (_, chains) in partitions.items()}
    graph = Graph(module, outputs, partition_ports)
    width = module.ranges.get("scan_in")
    if module.ports.get("scan_in") != "input" or width is None:
        raise NetlistError(f"{module.name} has no scan_in bus")
    chains = {}
    for bit in range(min(width), max(width) + 1):
        chains[bit] = trace_chain(graph, bit, partition_chains)
    flops = sum(1 for cell, _, _ in module.instances if SCAN_CELL.match(cell))
    own = sum(length for length, _, _ in chains.values())
    own -= sum(partition_chains[cell][bit][0]
               for cell, _, pins in module.instances if cell in partition_chains
               for bit in partition_chains[cell])
    return chains, flops, own


# ------------------------------------------------------------------------------
# Bench wrapper
# ------------------------------------------------------------------------------

def tie_value(name):
    if re.search(r"rst_n", name):
        return "'1"
    return "'0"


def write_wrapper(path, level, module, chains):
    count = len(chains)
    lengths = ", ".join(str(chains[bit][0]) for bit in range(count))
    inverts = ", ".join(f"1'b{chains[bit][1]}" for bit in range(count))
    connections = []
    for port, direction in module.ports.items():
        if port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ({tie_value(port)})")
        else:
            connections.append(f"    .{port} ()")
    with open(path, "w") as handle:
        handle.write(f"""// Written by scan_chains.py from the {level} netlist

package scan_chain_pkg;
  localparam string LEVEL = "{level}";
  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
endpackage

module scan_dut (
  input  logic              scan_clk,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [{count - 1}:0] scan_in,
  output logic [{count - 1}:0] scan_out
);

  {module.name} u_level (
{(","+chr(10)).join(connections)}
  );

endmodule
""")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the cell models")
    parser.add_argument("--extra-model", action="append", default=[], help="model of a macro")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("netlist")
    options = parser.parse_args()

    model_files = sorted(glob.glob(os.path.join(options.models, "*.v"))) + options.extra_model
    if not model_files:
        raise NetlistError(f"no cell models in {options.models}")
    outputs = cell_outputs(model_files)

    partitions = {}
    for path in options.partition:
        for name, module in parse_netlist(path).items():
            chains, _, _ = trace_level(module, outputs, {})
            partitions[name] = (module, chains)
            for bit, (length, invert, fault) in sorted(chains.items()):
                if fault:
                    print(f"scan trace: partition {name} chain {bit}: {fault}")

    modules = parse_netlist(options.netlist)
    if options.top not in modules:
        raise NetlistError(f"{options.netlist} has no module {options.top}")
    top = modules[options.top]
    chains, flops, chained = trace_level(top, outputs, partitions)

    faults = 0
    if chained != flops:
        print(f"scan trace: {options.top} FAULT {flops} scan flip-flops, {chained} of them on chains")
        faults += 1
    for bit, (length, invert, fault) in sorted(chains.items()):
        state = f"FAULT {fault}" if fault else "ok"
        print(f"scan trace: {options.top} chain {bit:2d}  {length:5d} flip-flops  "
              f"{'inverting' if invert else 'true     '}  {state}")
        faults += fault is not None
    write_wrapper(options.wrapper, options.top, top, chains)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan trace: {error}")
        sys.exit(2)
