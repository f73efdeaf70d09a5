#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py  --  changed register cones copied into a released netlist
# ==============================================================================

"""Copies the fan-in cones of changed registers from a patched netlist into the
netlist of a release. A register counts as changed when the registers, macro
pins and ports that its data and clock gate enable read differ between the two
netlists; a change that keeps them is left to the equivalence check of the
result. Cones end at registers, clock gates, macros and ports, and their
leaves are found in the release by name. Registers that the patch adds are
copied, and registers that it removes are dropped, so that their cones are
left without loads. Clock gates pair by the first register that they clock,
because synthesis numbers them anew."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


class Netlist:
    def __init__(self, path, macro_outputs):
        self.head = []
        self.instances = {}
        self.order = []
        self.macro_outputs = macro_outputs
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                cell, name = match.group(1), match.group(2).strip()
                pins = {}
                index += 1
                while not lines[index].strip().startswith(");"):
                    pin = PIN.match(lines[index])
                    if not pin:
                        raise SystemExit(f"eco_splice: {path}: unread line {lines[index]!r}")
                    pins[pin.group(1)] = pin.group(2).strip()
                    index += 1
                self.instances[name] = (cell, pins)
                self.order.append(name)
            elif line.strip() == "endmodule":
                break
            elif line.strip():
                self.head.append(line)
            index += 1
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin) and net:
                    self.driver[net] = (name, pin)

    def is_output(self, cell, pin):
        if cell in self.macro_outputs:
            return pin in self.macro_outputs[cell]
        return pin in OUTPUT_PINS


def macro_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
            if match and module:
                outputs[module].add(match.group(1))
    return outputs


def bit_free(net):
    return net.startswith("1'b")


def is_leaf_cell(netlist, cell):
    return bool(REGISTER.match(cell) or CLOCK_GATE.match(cell) or cell in netlist.macro_outputs)


def leaves_of(netlist, net, memo):
    """Registers, macro pins and ports that a net reads through logic."""
    if net in memo:
        return memo[net]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or not current or bit_free(current):
            continue
        seen.add(current)
        if current in memo:
            found |= memo[current]
            continue
        source = netlist.driver.get(current)
        if source is None:
            found.add("port " + current)
            continue
        name, pin = source
        cell, pins = netlist.instances[name]
        if is_leaf_cell(netlist, cell):
            found.add(name if not CLOCK_GATE.match(cell) else "gate")
            continue
        for other, other_net in pins.items():
            if not netlist.is_output(cell, other):
                stack.append(other_net)
    memo[net] = frozenset(found)
    return memo[net]


def gate_keys(netlist):
    """Each clock gate by the first register that it clocks."""
    clocked = {}
    for name, (cell, pins) in netlist.instances.items():
        if REGISTER.match(cell):
            clocked.setdefault(pins.get("CLK", ""), []).append(name)
    keys = {}
    for name, (cell, pins) in netlist.instances.items():
        if CLOCK_GATE.match(cell):
            registers = clocked.get(pins.get("GCLK", ""), [])
            if registers:
                keys[name] = min(registers)
    return keys


def register_gate(netlist, register):
    net = netlist.instances[register][1].get("CLK", "")
    source = netlist.driver.get(net)
    if source and CLOCK_GATE.match(netlist.instances[source[0]][0]):
        return source[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the release")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--report", required=True, help="list of what was copied")
    parser.add_argument("--boxes", nargs="*", default=[], help="Verilog of macros and blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = macro_outputs(args.boxes)
    release = Netlist(args.release, outputs)
    patched = Netlist(args.patched, outputs)

    # Changed registers and clock gates
    release_keys = gate_keys(release)
    patched_keys = gate_keys(patched)
    release_gate_by_key = {key: name for name, key in release_keys.items()}
    release_memo = {}
    patched_memo = {}
    points = []
    gate_points = {}
    for name, (cell, pins) in patched.instances.items():
        if not REGISTER.match(cell) or name not in release.instances:
            continue
        old_pins = release.instances[name][1]
        new_gate = register_gate(patched, name)
        old_gate = register_gate(release, name)
        new_leaves = set(leaves_of(patched, pins.get("D", ""), patched_memo))
        old_leaves = set(leaves_of(release, old_pins.get("D", ""), release_memo))
        if new_gate:
            new_leaves |= leaves_of(patched, patched.instances[new_gate][1].get("ENA", ""), patched_memo) | {name}
        if old_gate:
            old_leaves |= leaves_of(release, release.instances[old_gate][1].get("ENA", ""), release_memo) | {name}
        if new_leaves == old_leaves:
            continue
        points.append(name)
        if (new_gate is None) != (old_gate is None) or \
                (new_gate and release_gate_by_key.get(patched_keys[new_gate]) != old_gate):
            raise SystemExit(f"eco_splice: changed register {name} has another clock gate in the patched netlist")
        if new_gate:
            gate_points[old_gate] = new_gate

    added = [name for name, (cell, _) in patched.instances.items()
             if REGISTER.match(cell) and name not in release.instances]
    removed = [name for name, (cell, _) in release.instances.items()
               if REGISTER.match(cell) and name not in patched.instances]

    # Cone copies
    copies = {}
    new_nets = {}
    count = [0]

    def fresh(prefix):
        count[0] += 1
        return f"eco_{prefix}_{count[0]}"

    def release_net(net):
        """Net of the release that carries the patched netlist's net."""
        if net in new_nets:
            return new_nets[net]
        if bit_free(net):
            return net
        source = patched.driver.get(net)
        if source is None:
            # A port, whose net has the same name in both netlists
            new_nets[net] = net
            return net
        name, pin = source
        cell, pins = patched.instances[name]
        if CLOCK_GATE.match(cell):
            raise SystemExit(f"eco_splice: a copied cone reads the clock gate {name}")
        if REGISTER.match(cell) or cell in outputs:
            if name not in release.instances:
                if name in added:
                    copy_register(name)
                    return release.instances[name][1][pin]
                raise SystemExit(f"eco_splice: {name} of the patched netlist is not in the release")
            old_pins = release.instances[name][1]
            if not old_pins.get(pin):
                old_pins[pin] = fresh("net")
            new_nets[net] = old_pins[pin]
            return old_pins[pin]
        copy = fresh("cell")
        out = fresh("net")
        new_nets[net] = out
        copies[copy] = (cell, {})
        for other, other_net in pins.items():
            if patched.is_output(cell, other):
                copies[copy][1][other] = out if other_net == net else ""
            else:
                copies[copy][1][other] = release_net(other_net) if other_net else ""
        return out

    def copy_register(name):
        cell, pins = patched.instances[name]
        release.instances[name] = (cell, {})
        release.order.append(name)
        for pin, net in pins.items():
            if patched.is_output(cell, pin):
                release.instances[name][1][pin] = fresh("net")
        gate = register_gate(patched, name)
        for pin, net in pins.items():
            if pin == "CLK" and gate:
                gate_name = release_gate_by_key.get(patched_keys[gate])
                if gate_name is None:
                    raise SystemExit(f"eco_splice: added register {name} has a clock gate that the release lacks")
                release.instances[name][1][pin] = release.instances[gate_name][1]["GCLK"]
            elif pin == "CLK":
                release.instances[name][1][pin] = release_clock(name, net)
            elif not patched.is_output(cell, pin):
                release.instances[name][1][pin] = release_net(net) if net else ""

    def release_clock(name, net):
        """Clock net of the release that registers on the same clock use."""
        for other, (cell, pins) in patched.instances.items():
            if other != name and REGISTER.match(cell) and pins.get("CLK") == net and other in release.instances \
                    and other not in added:
                return release.instances[other][1]["CLK"]
        raise SystemExit(f"eco_splice: added register {name} shares its clock with no register of the release")

    for name in added:
        if name not in release.instances:
            copy_register(name)
    for point in points:
        if point not in patched.instances:
            raise SystemExit(f"eco_splice: changed register {point} is not in the patched netlist")
        if point in added:
            continue
        cell, pins = patched.instances[point]
        for pin, net in pins.items():
            if patched.is_output(cell, pin) or pin in ("CLK",):
                continue
            release.instances[point][1][pin] = release_net(net) if net else ""
    for old_gate, new_gate in gate_points.items():
        net = patched.instances[new_gate][1]["ENA"]
        release.instances[old_gate][1]["ENA"] = release_net(net)
    for name in removed:
        cell, pins = release.instances.pop(name)
        release.order.remove(name)

    with open(args.report, "w") as report:
        for name in sorted(points):
            report.write(f"register {name}\n")
        for name in sorted(gate_points):
            report.write(f"gate     {name}\n")
        for name in sorted(added):
            report.write(f"added    {name}\n")
        for name in sorted(removed):
            report.write(f"removed  {name}\n")

    with open(args.out, "w") as out:
        for line in release.head:
            out.write(line + "\n")
        declared = set()
        for cell, pins in list(copies.values()) + [release.instances[n] for n in release.order]:
            for net in pins.values():
                if net.startswith("eco_") and net not in declared:
                    declared.add(net)
                    out.write(f"  wire {net};\n")
        for name in release.order:
            cell, pins = release.instances[name]
            write_instance(out, cell, name, pins)
        for name, (cell, pins) in copies.items():
            write_instance(out, cell, name, pins)
        out.write("endmodule\n")

    print(f"eco_splice: {len(points)} changed registers, {len(gate_points)} changed clock gates, "
          f"{len(added)} added, {len(removed)} removed, {len(copies)} cells copied")


def write_instance(out, cell, name, pins):
    label = name if name.endswith(" ") or not name.startswith("\\") else name + " "
    out.write(f"  {cell} {label} (\n")
    items = [f"    .{pin}({net} )" if net.startswith("\\") else f"    .{pin}({net})" for pin, net in pins.items()]
    out.write(",\n".join(items) + "\n  );\n")


if __name__ == "__main__":
    sys.exit(main())
