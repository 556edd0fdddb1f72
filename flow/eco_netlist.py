"""Flat gate-level netlists and Liberty views for the functional ECO.

Both the synthesized netlists and the netlist written from a layout are
read bit by bit. Instance and net names lose their Verilog escapes, so that
a register of the synthesis and the same register of the layout share one
name.
"""

import hashlib
import os
import re
import subprocess


# Liberty: pin directions, functions and sequential cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.buses = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        type_name = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                opened = text.endswith("{")
                header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
                if opened:
                    kind, name = (header.group(1), header.group(2)) if header else (text.split()[0], "")
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "type":
                        type_name = name
                        types[name] = [0, 0]
                    elif kind in ("ff", "latch") and cell:
                        cell.sequential = True
                    continue
                if text.startswith("}"):
                    if stack:
                        stack.pop()
                    continue
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if not attribute or not stack:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if kind == "type" and key in ("bit_from", "bit_to"):
                    types[type_name][0 if key == "bit_from" else 1] = int(value)
                elif cell is None:
                    continue
                elif key == "clock_gating_integrated_cell" and kind == "cell":
                    cell.sequential = True
                elif kind in ("pin", "bus") and len(stack) >= 3 and stack[-2][0] in ("cell", "bus"):
                    pin = name
                    if stack[-2][0] == "bus":
                        continue
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.clocks.add(pin)
                    elif key == "bus_type" and kind == "bus":
                        cell.buses[pin] = types.get(value, [0, 0])
    return cells


# functions of the cells, as Python over integers that hold many patterns

def compile_function(text):
    expression = text.replace("*", " & ").replace("+", " | ").replace("!", " ~ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w\]])\b([01])\b", lambda m: "mask" if m.group(1) == "1" else "0", expression)
    return compile(f"({expression}) & mask", text, "eval")


# netlists

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-F]+|[{}(),;.\[\]:]")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.order = []
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.read(path)

    def bits(self, tokens):
        """Net bits of one connection, most significant first."""
        names = []
        for token in tokens:
            if token in "{},":
                continue
            if re.match(r"\d+'", token):
                value = token.split("'")[1]
                width = int(token.split("'")[0])
                number = int(value[1:], 16 if value[0] == "h" else 2)
                names.extend(f"const{(number >> bit) & 1}" for bit in reversed(range(width)))
            else:
                names.append(clean(re.sub(r"\s+", "", token) if not token.startswith("\\") else token))
        return names

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
                continue
            self.instance(statement)

    def declare(self, kind, rest):
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
        names = match.group(3) if match else rest
        for name in re.split(r",(?![^\[]*\])", names):
            name = clean(name)
            if not name or kind == "wire":
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    self.ports[f"{name}[{bit}]"] = kind
                    self.order.append(f"{name}[{bit}]")
            else:
                self.ports[name] = kind
                self.order.append(name)

    def instance(self, statement):
        tokens = TOKEN.findall(statement)
        master = tokens[0]
        name = clean(tokens[1])
        cell = self.cells.get(master)
        pins = {}
        position = tokens.index("(", 2) + 1
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = self.bits(tokens[start:end])
            position = end + 1
            if not nets:
                continue
            if len(nets) == 1 and not (cell and pin in cell.buses):
                pins[pin] = nets[0]
            else:
                width = len(nets)
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - offset}]"] = net
        self.instances[name] = (master, pins)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f"no Liberty view of {master}")
        return cell.directions.get(pin.split("[")[0], "input")

    def link(self):
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        return self

    def kind(self, name):
        """logic, sequential (flops, latches, clock gates) or macro"""
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell.sequential:
            return "sequential"
        if not cell.functions:
            return "macro"
        return "logic"


def register_key(name):
    """A register's name without the cell suffix that synthesis gives it"""
    return name.split("$", 1)[0]


def endpoints(netlist):
    """Endpoint pins: data, enable and reset pins of sequential cells, input
    pins of macros, and output ports, each with the net that drives it"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        cell = netlist.cells[master]
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "output" or pin in cell.clocks:
                continue
            key = register_key(name) if kind == "sequential" else name
            found[f"{key}/{pin}"] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            found[port] = port
    return found


def leaf_name(netlist, net):
    """Name of a cone's leaf: an input port, a sequential or macro output pin,
    or a constant"""
    if net in ("const0", "const1"):
        return net
    driver = netlist.drivers.get(net)
    if driver is None:
        return f"undriven:{net}"
    name, pin = driver
    if not name:
        return pin
    kind = netlist.kind(name)
    if kind == "sequential":
        return f"{register_key(name)}/{pin}"
    if kind == "macro":
        return f"{name}/{pin}"
    master = netlist.instances[name][0]
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "const1" if master == "sg13g2_tiehi" else "const0"
    return None


class Evaluator:
    """Structural signatures and random simulation of every net, each back to
    the leaves"""

    def __init__(self, netlist, patterns=2048):
        self.netlist = netlist
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.structure = {}
        self.values = {}
        self.code = {}

    def leaf_value(self, leaf):
        if leaf == "const0":
            return 0
        if leaf == "const1":
            return self.mask
        seed = hashlib.sha256(leaf.encode()).digest()
        value = 0
        block = seed
        while value.bit_length() < self.patterns:
            block = hashlib.sha256(block).digest()
            value = (value << 256) | int.from_bytes(block, "big")
        return value & self.mask

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.code:
            self.code[key] = compile_function(self.netlist.cells[master].functions[pin])
        return self.code[key]

    def net(self, net):
        if net in self.structure:
            return self.structure[net], self.values[net]
        # iterative depth-first walk, the cones are deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.structure:
                stack.pop()
                continue
            leaf = leaf_name(self.netlist, current)
            if leaf is not None:
                self.structure[current] = hashlib.sha256(f"leaf {leaf}".encode()).hexdigest()
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            inputs = sorted((p, n) for p, n in pins.items() if cell.directions.get(p) != "output")
            missing = [n for _, n in inputs if n not in self.structure]
            if missing:
                stack.extend(missing)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{p}={self.structure[n]}" for p, n in inputs) + ")"
            self.structure[current] = hashlib.sha256(text.encode()).hexdigest()
            values = {p: self.values[n] for p, n in inputs}
            self.values[current] = eval(self.function(master, pin), {"v": values, "mask": self.mask})
            stack.pop()
        return self.structure[net], self.values[net]

    def cone(self, net):
        """Logic cells and leaves behind a net"""
        cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = leaf_name(self.netlist, current)
            if leaf is not None:
                leaves.add((leaf, current))
                continue
            name, _ = self.netlist.drivers[current]
            cells.add(name)
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            stack.extend(n for p, n in pins.items() if cell.directions.get(p) != "output")
        return cells, leaves


def cone_assigns(netlist, evaluator, nets, prefix, ports):
    """Assignments of the cones behind the given nets, with leaves named by
    the shared port list and inner nets by the prefix; returns the cones'
    own net names and the assignments"""
    cells = set()
    leaves = {}
    for net in nets:
        found, leaf_nets = evaluator.cone(net)
        cells |= found
        for leaf, leaf_net in leaf_nets:
            leaves[leaf_net] = leaf
    names = {}

    def wire(net):
        if net in leaves:
            leaf = leaves[net]
            if leaf in ("const0", "const1"):
                return "1'b" + leaf[-1]
            return ports.setdefault(leaf, f"l{len(ports)}")
        return names.setdefault(net, f"{prefix}{len(names)}")

    body = []
    for name in sorted(cells):
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        values = {pin: wire(net) for pin, net in pins.items() if cell.directions.get(pin) != "output"}
        for pin, net in pins.items():
            if cell.directions.get(pin) != "output":
                continue
            expression = re.sub(r"\b\w+\b", lambda m: values.get(m.group(0), "1'b" + m.group(0)
                                if m.group(0) in ("0", "1") else m.group(0)), cell.functions[pin])
            expression = expression.replace("*", "&").replace("+", "|").replace("!", "~")
            body.append(f"  assign {wire(net)} = {expression};")
    return [wire(net) for net in nets], names, body


def prove(old, new, old_eval, new_eval, pairs, work, command):
    """Keys of the pairs (key, net of old, net of new) whose cones could not
    be proved equal. Both cones of every pair go into one miter, one output
    a pair, and a SAT sweep of the whole miter leaves the proved outputs
    constant."""
    os.makedirs(work, exist_ok=True)
    ports = {}
    old_outputs, old_names, old_body = cone_assigns(old, old_eval, [o for _, o, _ in pairs], "g", ports)
    new_outputs, new_names, new_body = cone_assigns(new, new_eval, [n for _, _, n in pairs], "n", ports)
    outputs = [f"t{index}" for index in range(len(pairs))]
    lines = [f"module miter ({', '.join(list(ports.values()) + outputs)});"]
    lines += [f"  input {name};" for name in ports.values()]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {name};" for name in list(old_names.values()) + list(new_names.values())]
    lines += old_body + new_body
    lines += [f"  assign t{index} = {a} ^ {b};" for index, (a, b) in enumerate(zip(old_outputs, new_outputs))]
    lines.append("endmodule")
    path = os.path.join(work, "miter.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    aiger = os.path.join(work, "miter.aig")
    swept = os.path.join(work, "swept.aig")
    log = os.path.join(work, "prove.log")
    with open(log, "w") as handle:
        steps = [command + ["-q", "-p", f"read_verilog {path}; proc; opt_clean; techmap; aigmap; "
                            f"write_aiger -map {aiger}.map {aiger}"],
                 ["yosys-abc", "-c", f"read {aiger}; strash; ifraig; fraig -C 100000; write_aiger {swept}"]]
        for step in steps:
            if subprocess.run(step, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
                raise RuntimeError(f"the cone proof did not run, see {log}")
    # output order from the map, constant outputs from the swept miter
    order = {}
    with open(f"{aiger}.map") as handle:
        for line in handle:
            words = line.split()
            if words[0] == "output":
                order[int(words[1])] = int(words[3][1:]) if words[3].startswith("t") else None
    with open(swept, "rb") as handle:
        header = handle.readline().split()
        inputs, latches, count = int(header[2]), int(header[3]), int(header[4])
        literals = [int(handle.readline()) for _ in range(latches + count)][latches:]
    unproven = {pairs[order[position]][0] for position, literal in enumerate(literals) if literal != 0}
    return unproven, len(pairs) - len(unproven)
