"""Logic of a functional ECO, taken from the changed RTL's netlist for the routed layout.

Both netlists are simulated over the same random register, port and macro values, so that every
net gets a signature of its function. The fan-in cone of each changed register is walked back from
its data pin in the new netlist. It stops wherever the layout already has a net of the same
signature, and at registers, macros and ports, which keep their names. What remains is the logic
to add. The result is a Tcl file for the ECO stage: the cells to add with their connections, the
nets they reuse with the layout's candidates for each, and the changed registers.
"""
import argparse
import fnmatch
import random
import re
import sys

# Vectors in blocks with ones at different rates, so that rare conditions (a field of zeros, say) occur.
BLOCK = 2048
RATES = ("half", "eighth", "seven_eighths", "quarter")
VECTORS = BLOCK * len(RATES)
MASK = (1 << VECTORS) - 1
SEQUENTIAL = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13_")
REGISTERS = ("sg13g2_df", "sg13g2_sdf")
CLOCK_PINS = {"CLK", "GATE"}
CONTROL_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}
# A function that is nearly constant over the vectors can match a different one by chance.
LEAST_ONES = 16


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Output pins of each cell, with the function of each combinational output."""
    cells = {}
    for path in paths:
        cell = pin = direction = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "output":
                        cells[cell].setdefault(pin, None)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == "output":
                    cells[cell][pin] = match.group(1)
    return cells


def is_output(library, master, pin):
    return pin.split("[")[0] in library[master]


def python_function(text):
    """A Liberty function as a Python expression over pin names; None for state outputs."""
    if text is None or re.search(r"\bI?Q\b|IQN|int_", text):
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return compile(expression, text, "eval")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("eco_cones: no module in " + path)
    body = module.group(2)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_cones: " + path + " has assign statements, which this reader does not take")

    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("wire", "input", "output", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
            if not pin.group(2):
                continue
            if pin.group(2).startswith("{"):
                bits = [plain(bit) for bit in pin.group(2)[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin.group(1)] = plain(pin.group(2))
        instances[name] = (master, pins)
    return inputs, instances


class Netlist:
    def __init__(self, path, library, seeds):
        self.inputs, self.instances = read_netlist(path)
        self.library = library
        self.seeds = seeds
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            if master not in library:
                sys.exit(f"eco_cones: {master} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if is_output(library, master, pin):
                    self.drivers[net] = (name, pin)
        self.values = {}

    def source(self, key):
        """The same random value for the same register, port or macro pin in every netlist."""
        if key not in self.seeds:
            generator = random.Random(key)
            value = 0
            for index, rate in enumerate(RATES):
                words = [generator.getrandbits(BLOCK) for _ in range(3)]
                block = {
                    "half": words[0],
                    "eighth": words[0] & words[1] & words[2],
                    "seven_eighths": words[0] | words[1] | words[2],
                    "quarter": words[0] & words[1],
                }[rate]
                value |= block << (index * BLOCK)
            self.seeds[key] = value
        return self.seeds[key]

    def support(self, net):
        """Registers, ports and macro pins that a net depends on, behind its combinational cells."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.inputs or current not in self.drivers:
                leaves.add("port " + current)
                continue
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            if master.startswith(SEQUENTIAL) or python_function(self.library[master].get(pin)) is None:
                leaves.add(f"state {name} {'Q' if pin == 'Q_N' else pin}")
                continue
            for input_pin, input_net in pins.items():
                if not is_output(self.library, master, input_pin):
                    stack.append(input_net)
        return leaves

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.inputs:
                self.values[current] = self.source("port " + current)
                stack.pop()
                continue
            if current not in self.drivers:
                sys.exit(f"eco_cones: net {current} has no driver")
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            function = python_function(self.library[master].get(pin))
            if master.startswith(SEQUENTIAL) or function is None:
                value = self.source(f"state {name} {'Q' if pin == 'Q_N' else pin}")
                if pin == "Q_N":
                    value = ~value & MASK
                self.values[current] = value
                stack.pop()
                continue
            missing = [input_net for input_pin, input_net in pins.items()
                       if not is_output(self.library, master, input_pin) and input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            names = {input_pin: self.values[input_net] for input_pin, input_net in pins.items()
                     if not is_output(self.library, master, input_pin)}
            names.update(ZERO=0, ONE=MASK)
            self.values[current] = eval(function, {}, names) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the changed RTL, synthesized")
    parser.add_argument("--layout", required=True, help="the netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    seeds = {}
    new = Netlist(args.netlist, library, seeds)
    layout = Netlist(args.layout, library, seeds)

    # LAYOUT SIGNATURES
    by_signature = {}
    for net in sorted(layout.drivers):
        name, pin = layout.drivers[net]
        master = layout.instances[name][0]
        if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")) or "clk" in net.split("_"):
            continue
        by_signature.setdefault(layout.value(net), []).append(net)

    targets = sorted(name for name, (master, _) in new.instances.items()
                     if master.startswith(REGISTERS)
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not targets:
        sys.exit("eco_cones: no register matches " + " ".join(args.registers))

    # CONES
    cone = []
    seen = set()
    boundaries = {}
    stack = []
    for name in targets:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if is_output(library, master, pin) or pin in CLOCK_PINS | CONTROL_PINS | SCAN_PINS:
                continue
            stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.inputs:
            boundaries[net] = ("port", [net])
            continue
        name, pin = new.drivers[net]
        master, pins = new.instances[name]
        if master.startswith(SEQUENTIAL):
            kind = "new" if name in targets and name not in layout.instances else "register"
            boundaries[net] = (kind, [name, pin])
            continue
        value = new.value(net)
        ones = bin(value).count("1")
        if LEAST_ONES <= ones <= VECTORS - LEAST_ONES and value in by_signature:
            # The same function must also rest on the same registers, which rules out most chance matches.
            leaves = new.support(net)
            matches = [candidate for candidate in by_signature[value] if layout.support(candidate) == leaves]
            if matches:
                boundaries[net] = ("reuse", matches)
                continue
        cone.append(name)
        for input_pin, input_net in pins.items():
            if not is_output(library, master, input_pin):
                stack.append(input_net)

    # TWINS
    # A new register takes its clock and reset from the layout's nets that feed the same pins of an
    # existing register, one whose pin the new netlist drives from the same root behind buffers.
    def root(net):
        while net in new.drivers:
            name, pin = new.drivers[net]
            master, pins = new.instances[name]
            if not master.startswith("sg13g2_buf"):
                break
            net = pins["A"]
        return net

    roots = {}
    for name, (master, pins) in sorted(new.instances.items()):
        if not master.startswith(REGISTERS) or name not in layout.instances or name in targets:
            continue
        for pin in ("CLK", "RESET_B"):
            if pin in pins:
                roots.setdefault((pin, root(pins[pin])), name)
    twins = {}
    for name in targets:
        if name in layout.instances:
            continue
        master, pins = new.instances[name]
        for pin in ("CLK", "RESET_B"):
            if pin not in pins:
                continue
            key = (pin, root(pins[pin]))
            if key not in roots:
                sys.exit(f"eco_cones: no existing register shares {pin} with {name}")
            twins.setdefault(name, []).append((pin, roots[key]))

    # TCL
    def braced(value):
        return "{" + value + "}"

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py; do not edit.\n")
        handle.write("set ::eco_cone_cells {\n")
        for name in sorted(cone):
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{braced(name)} {master} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_boundaries {\n")
        for net, (kind, candidates) in sorted(boundaries.items()):
            listed = " ".join(braced(candidate) for candidate in candidates)
            handle.write(f"    {{{braced(net)} {kind} {{{listed}}}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_twins {\n")
        for name, pairs in sorted(twins.items()):
            listed = " ".join(f"{pin} {braced(twin)}" for pin, twin in pairs)
            handle.write(f"    {braced(name)} {{{listed}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_registers {\n")
        for name in targets:
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{braced(name)} {master} {{{connections}}}}}\n")
        handle.write("}\n")

    kinds = {}
    for kind, _ in boundaries.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"eco_cones: {len(targets)} registers, {len(cone)} cells to add, boundary nets: {summary}")


if __name__ == "__main__":
    main()
