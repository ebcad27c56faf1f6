#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and the routed one.

Registers and ports whose fan-in cones differ between the released and the patched synthesis are the patch's ends.
Each changed cone is copied from the patched netlist down to nets that the released netlist already has (by the
structure of their own cones) and the routed netlist still carries, or to register outputs and ports. The result is a
Tcl file of plain lists that the ECO stage applies to the routed database.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/scripts")
from netlist import Netlist, NetlistError  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CHAIN_CELLS = re.compile(r"^(BUF|HB)")
CONSTANT = re.compile(r"^1'b[01]$")


class PatchError(Exception):
    pass


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return directions


def read_functions(lib_files):
    """cell -> output pin -> liberty function, for the combinational cells"""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    python = text.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "mask", python)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", python)) - {"mask"})
    return names, eval(f"lambda mask, {', '.join(names)}: ({python}) & mask" if names else f"lambda mask: ({python}) & mask")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def odb_name(name):
    """the database's name for a netlist name: an escaped identifier keeps its brackets escaped"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def base_cell(cell):
    match = re.match(r"^([A-Za-z0-9]+?)x[0-9p]+(f?)_ASAP7", cell)
    return match.group(1) if match else cell


class Design:
    def __init__(self, path, directions):
        try:
            self.netlist = Netlist(path)
        except NetlistError as error:
            raise PatchError(f"{path}: {error}")
        self.path = path
        self.directions = directions
        self.instances = {}
        for name, (cell, pins) in self.netlist.instances.items():
            bits = {}
            for pin, nets in pins.items():
                if len(nets) == 1 and (cell, pin) in directions:
                    bits[pin] = self.netlist.net(nets[0])
                    continue
                for index, net in enumerate(nets):
                    bits[f"{pin}[{len(nets) - 1 - index}]"] = self.netlist.net(net)
            self.instances[name] = (cell, bits)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "OUTPUT":
                    if net in self.drivers:
                        raise PatchError(f"{path}: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = {port for port, kind in self.netlist.ports.items() if kind == "input"}
        self.outputs = {port for port, kind in self.netlist.ports.items() if kind == "output"}
        self.signatures = {}

    def direction(self, cell, pin):
        try:
            return self.directions[(cell, pin)]
        except KeyError:
            raise PatchError(f"{self.path}: no direction for {cell}/{pin}")

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def is_boundary(self, name):
        cell = self.cell(name)
        return bool(SEQUENTIAL.match(cell)) or not cell.endswith(("_L", "_SL", "_R"))

    def input_pins(self, name):
        cell, pins = self.instances[name]
        return sorted(pin for pin in pins if self.direction(cell, pin) != "OUTPUT")

    def pin_net(self, name, pin):
        return self.pins(name)[pin]

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if CONSTANT.match(current):
                self.signatures[current] = self._hash(("constant", current))
                stack.pop()
                continue
            if current in self.inputs:
                self.signatures[current] = self._hash(("port", current))
                stack.pop()
                continue
            if current not in self.drivers:
                self.signatures[current] = self._hash(("undriven", current))
                stack.pop()
                continue
            inst, pin = self.drivers[current]
            if self.is_boundary(inst):
                self.signatures[current] = self._hash(("leaf", plain(inst), pin))
                stack.pop()
                continue
            inputs = [(input_pin, self.pin_net(inst, input_pin)) for input_pin in self.input_pins(inst)]
            missing = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise PatchError(f"{self.path}: combinational loop near {current}")
                continue
            parts = tuple((input_pin, self.signatures[input_net]) for input_pin, input_net in inputs)
            self.signatures[current] = self._hash(("gate", base_cell(self.cell(inst)), pin, parts))
            stack.pop()
        return self.signatures[net]

    def simulate(self, net, leaves, functions, mask, values):
        """value of net over the patterns in leaves, keyed by port or (register, pin)"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if CONSTANT.match(current):
                values[current] = mask if current.endswith("1") else 0
            elif current in self.inputs:
                values[current] = leaves(("port", current))
            elif current not in self.drivers:
                values[current] = leaves(("undriven", current))
            else:
                inst, pin = self.drivers[current]
                if self.is_boundary(inst):
                    values[current] = leaves(("leaf", plain(inst), pin))
                else:
                    cell = self.cell(inst)
                    if cell not in functions or pin not in functions[cell]:
                        raise PatchError(f"{self.path}: no function for {cell}/{pin}")
                    names, function = functions[cell][pin]
                    inputs = [self.pin_net(inst, name) for name in names]
                    missing = [input_net for input_net in inputs if input_net not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    values[current] = function(mask, *[values[input_net] for input_net in inputs])
            stack.pop()
        return values[net]

    @staticmethod
    def _hash(value):
        return hashlib.sha1(repr(value).encode()).hexdigest()

    def ends(self):
        """(instance or port, pin) -> signature of the net on each register, block and output port input"""
        table = {}
        for name in self.instances:
            if not self.is_boundary(name):
                continue
            for pin in self.input_pins(name):
                table[(plain(name), pin)] = self.signature(self.pin_net(name, pin))
        for port in self.outputs:
            table[(port, "")] = self.signature(self.netlist.net(port))
        return table


def chain_start(routed, name, pin):
    """the load pin at the head of a chain of single-fanout buffers and delay cells that ends on name/pin"""
    while True:
        net = routed.pin_net(name, pin) if pin else routed.netlist.net(name)
        driver = routed.drivers.get(net)
        if driver is None:
            return name, pin, net
        inst, _ = driver
        fanout = len(routed.loads.get(net, [])) + (net in routed.outputs)
        if not CHAIN_CELLS.match(routed.cell(inst)) or fanout != 1:
            return name, pin, net
        name, pin = inst, routed.input_pins(inst)[0]


def differing_ends(released, patched, candidates, functions, patterns):
    """ends whose function differs on random patterns of the register outputs and ports, drawn at several densities
    of ones, since rare enables and decodes decide most differences"""
    generator = random.Random(1)
    mask = (1 << patterns) - 1
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            value = 0
            for block in range(5):
                width = patterns // 5 if block < 4 else patterns - 4 * (patterns // 5)
                probability = [0.5, 0.1, 0.9, 0.02, 0.98][block]
                bits = 0
                for _ in range(width):
                    bits = (bits << 1) | (generator.random() < probability)
                value = (value << width) | bits
            leaf_values[key] = value
        return leaf_values[key]

    released_values = {}
    patched_values = {}
    differing = []
    for name, pin in candidates:
        if pin:
            old_net = released.pin_net(released_name(released, name), pin)
            new_net = patched.pin_net(released_name(patched, name), pin)
        else:
            old_net = released.netlist.net(name)
            new_net = patched.netlist.net(name)
        old = released.simulate(old_net, leaves, functions, mask, released_values)
        new = patched.simulate(new_net, leaves, functions, mask, patched_values)
        if old != new:
            differing.append((name, pin))
    return differing


def released_name(design, name):
    if name in design.instances:
        return name
    if "\\" + name in design.instances:
        return "\\" + name
    raise PatchError(f"{design.path}: no instance {name}")


def build_patch(released, patched, routed, prefix, functions, patterns):
    released_ends = released.ends()
    patched_ends = patched.ends()
    removed = sorted(set(released_ends) - set(patched_ends))
    if removed:
        raise PatchError(f"the patched netlist lacks {len(removed)} ends, first {removed[:5]}")

    by_signature = {}
    for net in released.drivers:
        by_signature.setdefault(released.signature(net), net)
    for net in released.inputs:
        by_signature.setdefault(released.signature(net), net)

    routed_names = {plain(name): name for name in routed.instances}
    restructured = sorted(key for key, signature in patched_ends.items()
                          if key in released_ends and released_ends[key] != signature)
    added = sorted(key for key in patched_ends if key not in released_ends)
    changed = sorted(added + differing_ends(released, patched, restructured, functions, patterns))
    new_registers = sorted({name for name, pin in changed if (name, pin) not in released_ends and pin})
    for name in new_registers:
        if plain(name) in routed_names:
            raise PatchError(f"new register {name} already stands in the routed netlist")

    patched_names = {plain(name): name for name in patched.instances}
    cells = {}
    new_nets = {}
    reused = {}

    def new_net(key):
        if key not in new_nets:
            new_nets[key] = f"{prefix}net_{len(new_nets)}"
        return ("new", new_nets[key])

    def routed_port_net(port):
        net = routed.netlist.net(port)
        loads = routed.loads.get(net, [])
        if len(loads) == 1 and CHAIN_CELLS.match(routed.cell(loads[0][0])):
            return routed.pin_net(loads[0][0], [pin for pin in routed.pins(loads[0][0])
                                                 if routed.direction(routed.cell(loads[0][0]), pin) == "OUTPUT"][0])
        return net

    def source(net):
        """the routed database's net, or a new one, for a net of the patched netlist"""
        if CONSTANT.match(net):
            raise PatchError(f"a copied cone reads the constant {net}, which the patch does not provide")
        if net in patched.inputs:
            return ("net", odb_name(routed_port_net(net)))
        inst, pin = patched.drivers[net]
        if patched.is_boundary(inst):
            if plain(inst) in new_registers:
                return new_net((plain(inst), pin))
            if plain(inst) not in routed_names:
                raise PatchError(f"register {inst} of the patched netlist is not in the routed netlist")
            return ("net", odb_name(routed.pin_net(routed_names[plain(inst)], pin)))
        signature = patched.signature(net)
        old = by_signature.get(signature)
        if old is not None and old in routed.drivers:
            reused[net] = old
            return ("net", odb_name(old))
        copy_gate(inst)
        return new_net((plain(inst), pin))

    def copy_gate(inst):
        key = plain(inst)
        if key not in cells:
            name = f"{prefix}{len(cells)}"
            cells[key] = None
            connections = []
            for input_pin in patched.input_pins(inst):
                connections.append((input_pin, source(patched.pin_net(inst, input_pin))))
            outputs = [output for output in patched.pins(inst)
                       if patched.direction(patched.cell(inst), output) == "OUTPUT"]
            for output in outputs:
                connections.append((output, new_net((key, output))))
            cells[key] = (name, patched.cell(inst), connections)

    registers = []
    for name in new_registers:
        inst = patched_names[name]
        connections = []
        for pin in patched.input_pins(inst):
            if pin == "CLK":
                continue
            connections.append((pin, source(patched.pin_net(inst, pin))))
        clock = patched.pin_net(inst, "CLK")
        siblings = sorted(odb_name(routed_names[plain(load)]) for load, load_pin in patched.loads.get(clock, [])
                          if load_pin == "CLK" and plain(load) in routed_names and plain(load) != name)
        if not siblings:
            raise PatchError(f"no register of the routed netlist shares the clock of {name}")
        output = new_net((name, "QN"))[1]
        registers.append((odb_name(inst), patched.cell(inst), output, connections, siblings))

    reconnections = []
    for name, pin in changed:
        if name in new_registers:
            continue
        if pin:
            inst = patched_names.get(name)
            if inst is None:
                raise PatchError(f"changed end {name}/{pin} is not an instance")
            new_source = source(patched.pin_net(inst, pin))
            target = routed_names[name]
        else:
            new_source = source(patched.netlist.net(name))
            target = name
        load, load_pin, old_net = chain_start(routed, target, pin)
        if new_source == ("net", odb_name(old_net)):
            continue
        reconnections.append((load, load_pin, new_source, old_net))

    referenced = set()
    for _, _, connections in cells.values():
        referenced.update(net for _, (kind, net) in connections if kind == "net")
    for _, _, _, connections, _ in registers:
        referenced.update(net for _, (kind, net) in connections if kind == "net")
    sweep = dead_cells(routed, reconnections, referenced)
    reconnections = [(odb_name(load), pin, net, odb_name(old)) for load, pin, net, old in reconnections]
    sweep = [odb_name(name) for name in sweep]
    return changed, restructured, registers, [cell for cell in cells.values()], reconnections, sweep, reused


def dead_cells(routed, reconnections, referenced):
    """cells of the routed netlist whose outputs reach no load once the ends are reconnected and the copied cells
    have taken their inputs"""
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    queue = []
    for load, load_pin, _, old_net in reconnections:
        loads.get(old_net, set()).discard((load, load_pin))
        queue.append(old_net)
    dead = []
    while queue:
        net = queue.pop()
        if loads.get(net) or net in routed.outputs or net not in routed.drivers or odb_name(net) in referenced:
            continue
        inst, _ = routed.drivers[net]
        if routed.is_boundary(inst) or inst in dead:
            continue
        output_nets = [routed.pin_net(inst, pin) for pin in routed.pins(inst)
                       if routed.direction(routed.cell(inst), pin) == "OUTPUT"]
        if any(loads.get(output) or output in routed.outputs or odb_name(output) in referenced for output in output_nets):
            continue
        dead.append(inst)
        for pin in routed.input_pins(inst):
            input_net = routed.pin_net(inst, pin)
            loads.get(input_net, set()).discard((inst, pin))
            queue.append(input_net)
    return dead


def tcl_word(text):
    return "{" + text + "}"


def write_patch(path, changed, registers, cells, reconnections, sweep):
    with open(path, "w") as handle:
        handle.write("# written by flow/eco/cones.py, not to be edited\n")
        handle.write("set eco_ends {\n")
        for name, pin in changed:
            handle.write(f"  {{{name} {pin or 'port'}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name, cell, output, connections, siblings in registers:
            pins = " ".join(f"{{{pin} {kind} {tcl_word(net)}}}" for pin, (kind, net) in connections)
            handle.write(f"  {{{tcl_word(name)} {cell} {tcl_word(output)} {{{pins}}} {{{' '.join(tcl_word(s) for s in siblings)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name, cell, connections in cells:
            pins = " ".join(f"{{{pin} {kind} {tcl_word(net)}}}" for pin, (kind, net) in connections)
            handle.write(f"  {{{name} {cell} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnections {\n")
        for load, pin, (kind, net), old_net in reconnections:
            handle.write(f"  {{{tcl_word(load)} {pin or 'port'} {kind} {tcl_word(net)} {tcl_word(old_net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_sweep {\n")
        for name in sweep:
            handle.write(f"  {tcl_word(name)}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="synthesized netlist of the released rtl")
    parser.add_argument("patched", help="synthesized netlist of the patched rtl")
    parser.add_argument("routed", help="netlist of the released routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=10000)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        released = Design(args.released, directions)
        patched = Design(args.patched, directions)
        routed = Design(args.routed, directions)
        functions = {cell: {pin: compile_function(text) for pin, text in pins.items()}
                     for cell, pins in read_functions(args.lib).items()}
        changed, restructured, registers, cells, reconnections, sweep, reused = build_patch(
            released, patched, routed, args.prefix, functions, args.patterns)
    except PatchError as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1
    if not changed:
        print("eco cones: the two netlists have the same cones, so there is nothing to patch", file=sys.stderr)
        return 1

    write_patch(args.out, changed, registers, cells, reconnections, sweep)
    with open(args.report, "w") as handle:
        handle.write(f"ends whose cone was synthesized anew {len(restructured)}, of which "
                     f"{len(changed) - len(registers) * 2} differ on {args.patterns} random patterns\n")
        handle.write(f"changed ends {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name} {pin or '(output port)'}\n")
        handle.write(f"new registers {len(registers)}\n")
        for name, cell, *_ in registers:
            handle.write(f"  {name} {cell}\n")
        handle.write(f"copied cells {len(cells)}\n")
        for name, cell, _ in cells:
            handle.write(f"  {name} {cell}\n")
        handle.write(f"reconnected loads {len(reconnections)}\n")
        for load, pin, (kind, net), old_net in reconnections:
            handle.write(f"  {load}/{pin or '(port)'} from {old_net} to {kind} {net}\n")
        handle.write(f"released nets reused {len(reused)}\n")
        handle.write(f"dead cells swept {len(sweep)}\n")
        for name in sweep:
            handle.write(f"  {name}\n")
    print(f"eco cones: {len(changed)} changed ends, {len(registers)} new registers, {len(cells)} copied cells, "
          f"{len(reconnections)} reconnected loads, {len(sweep)} dead cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
