#!/usr/bin/env python3
"""Edits of a routed layout that give it the patched synthesis's changed cones.

For every changed endpoint the old cone is taken out of the layout as far as
no unchanged endpoint uses it, and the new cone is copied in from the
patched netlist under new names. A net of the new cone that a layout net
is proved to carry already is taken from the layout rather than built
again. Changed endpoints that a repair tree of the layout feeds, all with
one new function, keep the tree, and only its root gets a new driver. The
edits go to a Tcl file of lists that flow/eco_logic.tcl reads.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Evaluator, Netlist, prove, read_liberty, register_key  # noqa: E402


ANTENNA = "sg13g2_antennanp"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
REPEATERS = BUFFERS + ("sg13g2_inv_",)
TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def read_locations(path):
    """Cell origins of a DEF, by the names of the netlist"""
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def tcl_name(name):
    """A name as the database holds it, brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


class Plan:
    def __init__(self, old, new, layout, old_eval, new_eval, layout_eval):
        self.old = old
        self.new = new
        self.layout = layout
        self.old_eval = old_eval
        self.new_eval = new_eval
        self.layout_eval = layout_eval
        self.old_registers = {register_key(n): n for n in old.instances if old.kind(n) == "sequential"}
        self.new_registers = {register_key(n): n for n in new.instances if new.kind(n) == "sequential"}
        self.layout_registers = {register_key(n): n for n in layout.instances if layout.kind(n) == "sequential"}
        self.matches = {}
        self.locations = {}
        self.anchor = None
        self.cell_anchor = {}
        self.resolved = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.reused = set()
        self.kept = set()
        self.ties = 0
        self.inverters = 0

    def layout_pin_net(self, instance, pin):
        return self.layout.instances[instance][1].get(pin)

    def leaf_net(self, net):
        """The layout net of a leaf of the patched netlist, or None for a new register's output"""
        if net in ("const0", "const1"):
            return self.tie("const1" if net == "const1" else "const0")
        name, pin = self.new.drivers[net]
        if not name:
            return pin
        master = self.new.instances[name][0]
        if master in TIES:
            return self.tie("const1" if master == "sg13g2_tiehi" else "const0")
        if self.new.kind(name) == "sequential":
            key = register_key(name)
            if key in self.layout_registers:
                return self.layout_pin_net(self.layout_registers[key], pin)
            return None
        return self.layout_pin_net(name, pin)

    def copies(self, net):
        """A layout net and the nets that buffers copy it to"""
        found = [net]
        stack = [net]
        while stack:
            for name, pin in self.layout.loads.get(stack.pop(), []):
                if not name or not self.layout.instances[name][0].startswith(BUFFERS):
                    continue
                for out_pin, out_net in self.layout.instances[name][1].items():
                    if out_pin == "X" and out_net not in found and out_net not in self.kept:
                        found.append(out_net)
                        stack.append(out_net)
        return found

    def nearest(self, net):
        """Of a layout net and its buffered copies, the one whose driver lies
        nearest the endpoint being built"""
        if self.anchor is None or net not in self.layout.drivers:
            return net
        best = net
        best_distance = None
        for copy in self.copies(net):
            driver = self.layout.drivers[copy][0]
            location = self.locations.get(driver)
            if location is None:
                continue
            distance = abs(location[0] - self.anchor[0]) + abs(location[1] - self.anchor[1])
            if best_distance is None or distance < best_distance:
                best, best_distance = copy, distance
        return best

    def tie(self, value):
        self.ties += 1
        master = "sg13g2_tiehi" if value == "const1" else "sg13g2_tielo"
        cell = f"eco_tie_{self.ties}"
        net = f"eco_tie_net_{self.ties}"
        self.cells.append((cell, master))
        self.cell_anchor[cell] = self.anchor
        self.nets.append(net)
        self.connections.append((cell, TIES[master], net))
        return net

    def invert(self, net):
        self.inverters += 1
        cell = f"eco_inv_{self.inverters}"
        output = f"eco_inv_net_{self.inverters}"
        self.cells.append((cell, "sg13g2_inv_1"))
        self.cell_anchor[cell] = self.anchor
        self.nets.append(output)
        self.connections.append((cell, "A", net))
        self.connections.append((cell, "Y", output))
        return output

    def rename(self, net, layout_net):
        """A new net taken over by a layout net, which its new driver then drives"""
        self.nets.remove(net)
        self.connections = [(cell, pin, layout_net if name == net else name) for cell, pin, name in self.connections]
        for key, value in self.resolved.items():
            if value == net:
                self.resolved[key] = layout_net

    def match(self, targets, work, command):
        """Layout nets that carry the same function as nets of the new cones:
        candidates by random simulation, each proved before it is used"""
        by_value = {}
        for net, driver in self.layout.drivers.items():
            if not driver[0] or self.layout.kind(driver[0]) != "logic" or net in self.kept:
                continue
            if self.layout.instances[driver[0]][0] in TIES:
                continue
            _, value = self.layout_eval.net(net)
            if value in (0, self.layout_eval.mask):
                continue
            # the first driver of a buffered net is preferred to its copies
            buffered = self.layout.instances[driver[0]][0].startswith(("sg13g2_buf", "sg13g2_dly"))
            if value not in by_value or (by_value[value][1] and not buffered):
                by_value[value] = (net, buffered)
        pairs = []
        seen = set()
        for net in targets:
            cells, _ = self.new_eval.cone(net)
            for name in cells:
                for pin, pin_net in self.new.instances[name][1].items():
                    if pin_net in seen or self.new.cells[self.new.instances[name][0]].directions.get(pin) != "output":
                        continue
                    seen.add(pin_net)
                    _, value = self.new_eval.net(pin_net)
                    if value in by_value:
                        pairs.append((pin_net, by_value[value][0], pin_net))
        # prove() takes its first netlist as the reference: the layout here
        unproven, _ = prove(self.layout, self.new, self.layout_eval, self.new_eval,
                            [(key, layout_net, new_net) for key, layout_net, new_net in pairs], work, command)
        self.matches = {new_net: layout_net for key, layout_net, new_net in pairs if key not in unproven}
        return len(pairs), len(self.matches)

    def resolve(self, net):
        """The layout net that carries a net of the patched netlist, building
        the cells that it needs"""
        if net in self.resolved:
            return self.resolved[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            driver = self.new.drivers.get(current)
            leaf = current in ("const0", "const1") or driver is None or not driver[0] \
                or self.new.kind(driver[0]) != "logic" or self.new.instances[driver[0]][0] in TIES
            if leaf:
                layout_net = self.leaf_net(current)
                if layout_net is not None and not layout_net.startswith("eco_tie_net_"):
                    layout_net = self.nearest(layout_net)
                    self.reused.add(layout_net)
                if layout_net is None:
                    layout_net = f"eco_{current}"
                    self.nets.append(layout_net)
                self.resolved[current] = layout_net
                stack.pop()
                continue
            reused = self.matches.get(current)
            if reused is not None:
                reused = self.nearest(reused)
                self.resolved[current] = reused
                self.reused.add(reused)
                stack.pop()
                continue
            name, _ = driver
            master, pins = self.new.instances[name]
            cell = self.new.cells[master]
            inputs = [n for p, n in pins.items() if cell.directions.get(p) != "output"]
            missing = [n for n in inputs if n not in self.resolved]
            if missing:
                stack.extend(missing)
                continue
            new_cell = f"eco_{name}"
            self.cells.append((new_cell, master))
            self.cell_anchor[new_cell] = self.anchor
            for pin, pin_net in pins.items():
                if cell.directions.get(pin) == "output":
                    layout_net = f"eco_{pin_net}"
                    self.nets.append(layout_net)
                    self.resolved[pin_net] = layout_net
                    self.connections.append((new_cell, pin, layout_net))
            for pin, pin_net in pins.items():
                if cell.directions.get(pin) != "output":
                    self.connections.append((new_cell, pin, self.resolved[pin_net]))
            stack.pop()
        return self.resolved[net]


def layout_cone(layout, net):
    """Logic cells of the layout behind a net, tie cells included"""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = layout.drivers.get(current)
        if driver is None or not driver[0]:
            continue
        name = driver[0]
        if layout.kind(name) != "logic":
            continue
        cells.add(name)
        master, pins = layout.instances[name]
        cell = layout.cells[master]
        stack.extend(n for p, n in pins.items() if cell.directions.get(p) != "output")
    return cells


def new_source(netlist, net):
    """A net of the patched netlist traced back through its buffers and
    inverters, with the parity of the inverters passed"""
    parity = 0
    while True:
        driver = netlist.drivers.get(net)
        if not driver or not driver[0] or netlist.kind(driver[0]) != "logic":
            return net, parity
        master, pins = netlist.instances[driver[0]]
        if not master.startswith(REPEATERS):
            return net, parity
        parity ^= master.startswith("sg13g2_inv_")
        net = pins["A"]


def repeater_tree(layout, net, endpoints):
    """The endpoints behind a layout net through buffers and inverters alone,
    each with the parity of its path, and the nets passed; None where the net
    reaches anything else"""
    found = []
    nets = []
    stack = [(net, 0)]
    while stack:
        current, parity = stack.pop()
        nets.append(current)
        if current in layout.ports:
            return None
        for name, pin in layout.loads.get(current, []):
            if not name:
                return None
            master, pins = layout.instances[name]
            if (name, pin) in endpoints:
                found.append((name, pin, parity))
            elif master == ANTENNA:
                continue
            elif layout.kind(name) == "logic" and master.startswith(REPEATERS) and pin == "A":
                output = pins.get("X", pins.get("Y"))
                stack.append((output, parity ^ master.startswith("sg13g2_inv_")))
            else:
                return None
    return found, nets


def trees(layout, new, targets):
    """Changed endpoints grouped by the highest layout net whose buffers and
    inverters reach only endpoints that change to one function: each root
    with the patched net and parity it must carry, its endpoints and the nets
    below it"""
    sources = {}
    for instance, pin, net in targets:
        if instance in layout.instances and layout.instances[instance][1].get(pin):
            sources[(instance, pin)] = new_source(new, net)
    groups = {}
    grouped = set()

    def function(net):
        tree = repeater_tree(layout, net, sources)
        if tree is None or not tree[0]:
            return None
        wanted = {(sources[(name, pin)][0], sources[(name, pin)][1] ^ parity) for name, pin, parity in tree[0]}
        return (wanted.pop(), tree) if len(wanted) == 1 else None

    def logic_driven(net):
        driver = layout.drivers.get(net)
        return bool(driver and driver[0] and layout.kind(driver[0]) == "logic"
                    and layout.instances[driver[0]][0] not in TIES)

    for (instance, pin) in sources:
        if (instance, pin) in grouped:
            continue
        root = layout.instances[instance][1][pin]
        if not logic_driven(root):
            continue
        found = function(root)
        if found is None:
            continue
        while True:
            name = layout.drivers[root][0]
            master, pins = layout.instances[name]
            if not master.startswith(REPEATERS) or not logic_driven(pins["A"]):
                break
            above = function(pins["A"])
            if above is None:
                break
            root, found = pins["A"], above
        (source, parity), (endpoints, nets) = found
        groups[root] = (source, parity, [(name, pin) for name, pin, _ in endpoints], nets)
        grouped |= {(name, pin) for name, pin, _ in endpoints}
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the released layout, without fill")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout, for its places")
    parser.add_argument("--cones", required=True, help="JSON of the cone comparison")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--summary", required=True, help="JSON of the edits' figures")
    parser.add_argument("--prove", nargs="+", default=["yosys"], help="command that runs Yosys")
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    old = Netlist(args.old, cells).link()
    new = Netlist(args.new, cells).link()
    layout = Netlist(args.layout, cells).link()
    with open(args.cones) as handle:
        cones = json.load(handle)
    plan = Plan(old, new, layout, Evaluator(old), Evaluator(new), Evaluator(layout))

    # endpoints to rewire, as layout pins or ports
    new_pins = {}
    for name, (master, pins) in new.instances.items():
        kind = new.kind(name)
        if kind == "logic":
            continue
        key = register_key(name) if kind == "sequential" else name
        for pin, net in pins.items():
            new_pins[f"{key}/{pin}"] = net
    new_registers = [name for name in cones["registers_added"]]
    gone_registers = set(cones["registers_removed"])
    targets = []
    for key in cones["changed"] + cones["added"]:
        if "/" not in key:
            targets.append(("", key, key))
            continue
        instance_key, pin = key.rsplit("/", 1)
        if instance_key in plan.layout_registers:
            instance = plan.layout_registers[instance_key]
        elif instance_key in layout.instances:
            instance = instance_key
        else:
            instance = plan.new_registers[instance_key]
        targets.append((instance, pin, new_pins[key]))

    # Endpoints behind one repeater tree keep it: its root is driven anew.
    # The tree's nets then carry the new function, so none of them is taken
    # for an old one.
    groups = trees(layout, new, targets)
    in_trees = {endpoint for _, _, endpoints, _ in groups.values() for endpoint in endpoints}
    for _, _, _, nets in groups.values():
        plan.kept.update(nets)
    targets = [target for target in targets if (target[0], target[1]) not in in_trees]
    print(f"repeater trees driven anew: {len(groups)}, with {len(in_trees)} endpoints")

    # new cones, on layout nets of the same function where they exist
    candidates, proved = plan.match([net for _, _, net in targets] + [source for source, _, _, _ in groups.values()],
                                    os.path.join(os.path.dirname(args.out), "prove"),
                                    args.prove)
    print(f"nets of the new cones with a layout net alike by simulation: {candidates}, proved: {proved}")
    rewired = []
    plan.locations = read_locations(args.def_file)
    module_centres = {}
    for name in layout.instances:
        if layout.kind(name) == "sequential" and name in plan.locations:
            module_centres.setdefault(name.rsplit(".", 1)[0], []).append(plan.locations[name])
    redriven = []
    for root in sorted(groups):
        source, parity, endpoints, _ = groups[root]
        plan.anchor = plan.locations.get(layout.drivers[root][0])
        layout_net = plan.resolve(source)
        if parity:
            layout_net = plan.invert(layout_net)
        if layout_net in plan.nets and layout_net.startswith("eco_"):
            plan.rename(layout_net, root)
            redriven.append(root)
        else:
            # the function is on a layout net already: the tree's first pins move to it
            for name, pin in layout.loads[root]:
                if layout.instances[name][0] != ANTENNA:
                    rewired.append((name, pin, layout_net))
    for instance, pin, net in targets:
        if instance in plan.locations:
            plan.anchor = plan.locations[instance]
        elif instance:
            points = module_centres.get(instance.rsplit(".", 1)[0])
            plan.anchor = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)) \
                if points else None
        else:
            plan.anchor = None
        layout_net = plan.resolve(net)
        rewired.append((instance, pin, layout_net))

    # new registers: outputs on their own nets, clocks chosen in the layout
    new_register_cells = []
    for name in new_registers:
        master, pins = new.instances[name]
        new_register_cells.append((name, master))
        output = pins["Q"]
        if output not in plan.resolved:
            plan.resolved[output] = f"eco_{output}"
            plan.nets.append(f"eco_{output}")
        rewired.append((name, "Q", plan.resolved[output]))

    # old cones that no unchanged endpoint uses
    dead_pins = set()
    candidates = set()
    for instance, pin, _ in rewired:
        if instance in new_registers:
            continue
        if not instance:
            net = pin
            driver = layout.drivers.get(net)
            if driver and driver[0]:
                candidates |= layout_cone(layout, net)
            dead_pins.add(("", pin))
            continue
        net = plan.layout_pin_net(instance, pin)
        if net is None:
            continue
        dead_pins.add((instance, pin))
        candidates |= layout_cone(layout, net)
    # a root driven anew loses its old driver
    for root in redriven:
        dead_pins |= set(layout.loads[root])
        candidates |= layout_cone(layout, root)
    # the scan pins of a register that goes keep their nets, which close its chain
    for name in gone_registers:
        master, pins = layout.instances[name]
        cell = layout.cells[master]
        for pin, net in pins.items():
            if cell.directions.get(pin) != "output" and pin not in ("SCD", "SCE"):
                dead_pins.add((name, pin))
                if pin not in cell.clocks:
                    candidates |= layout_cone(layout, net)
    removable = set(candidates)
    changed = True
    while changed:
        changed = False
        for name in sorted(removable):
            master, pins = layout.instances[name]
            cell = layout.cells[master]
            keep = False
            for pin, net in pins.items():
                if cell.directions.get(pin) != "output":
                    continue
                if net in plan.reused:
                    keep = True
                    break
                for load in layout.loads.get(net, []):
                    if load in dead_pins or load[0] in removable:
                        continue
                    if load[0] and layout.instances[load[0]][0] == ANTENNA:
                        continue
                    keep = True
                    break
            if keep:
                removable.discard(name)
                changed = True
    dead_nets = set()
    dead_antennas = set()
    for name in removable:
        master, pins = layout.instances[name]
        cell = layout.cells[master]
        for pin, net in pins.items():
            if cell.directions.get(pin) == "output" and net not in layout.ports and net not in redriven:
                dead_nets.add(net)
                dead_antennas |= {load[0] for load in layout.loads.get(net, [])
                                  if load[0] and layout.instances[load[0]][0] == ANTENNA}

    # scan chains through a register that goes: its output's loads move to its scan input
    scan_joins = []
    # and a run of such registers is passed over whole
    outputs = {layout.instances[name][1].get("Q"): name for name in gone_registers}
    for name in sorted(gone_registers):
        pins = layout.instances[name][1]
        if "SCD" in pins and "Q" in pins:
            source = pins["SCD"]
            passed = {name}
            while source in outputs and outputs[source] not in passed:
                passed.add(outputs[source])
                source = layout.instances[outputs[source]][1]["SCD"]
            scan_joins.append((pins["Q"], source))
            dead_nets.add(pins["Q"])

    # neighbours for the clock of each new register: registers of the same
    # module instance on the same clock in the released synthesis
    clock_candidates = {}
    reset_nets = {}
    for name in new_registers:
        clock_net = new.instances[name][1]["CLK"]
        clock_structure, _ = plan.new_eval.net(clock_net)
        prefix = name.rsplit(".", 1)[0] if "." in name else ""
        found = []
        fallback = []
        for key, old_name in plan.old_registers.items():
            if old_name in gone_registers or key not in plan.layout_registers:
                continue
            old_pins = old.instances[old_name][1]
            if "CLK" not in old_pins or "D" not in old_pins or plan.old_eval.net(old_pins["CLK"])[0] != clock_structure:
                continue
            (found if old_name.startswith(prefix + ".") else fallback).append(plan.layout_registers[key])
        clock_candidates[name] = found or fallback
        # the neighbour's reset net, where it carries the same reset
        reset_net = new.instances[name][1].get("RESET_B")
        if reset_net is not None:
            _, value = plan.new_eval.net(reset_net)
            for candidate in clock_candidates[name]:
                candidate_net = plan.layout_pin_net(candidate, "RESET_B")
                if candidate_net and plan.layout_eval.net(candidate_net)[1] == value:
                    reset_nets.setdefault(name, {})[candidate] = candidate_net
        if not clock_candidates[name]:
            sys.exit(f"eco plan: no register of the layout shares the clock of {name}")

    # new cells start at the mean of what they connect to: the drivers of
    # layout nets, the endpoints they feed and each other
    movable = [cell for cell, _ in plan.cells] + [name for name, _ in new_register_cells]
    members = {}
    for cell, pin, net in plan.connections:
        members.setdefault(net, []).append(("new", cell))
    for instance, pin, net in rewired:
        if pin == "RESET_B":
            continue
        if instance in new_registers:
            members.setdefault(net, []).append(("new", instance))
        elif instance in plan.locations:
            members.setdefault(net, []).append(("fixed", plan.locations[instance]))
    for root in redriven:
        members.setdefault(root, []).extend(("fixed", plan.locations[name]) for name, _ in layout.loads[root]
                                            if name in plan.locations)
    for net in members:
        driver = layout.drivers.get(net)
        if driver and driver[0] in plan.locations:
            members[net].append(("fixed", plan.locations[driver[0]]))
    cell_nets = {}
    for net, pins in members.items():
        for kind, item in pins:
            if kind == "new":
                cell_nets.setdefault(item, []).append(net)
    start = plan.cell_anchor
    position = {}
    for cell in movable:
        position[cell] = start.get(cell) or next(
            (item for net in cell_nets.get(cell, []) for kind, item in members[net] if kind == "fixed"), None)
    for _ in range(30):
        moved = {}
        for cell in movable:
            points = []
            for net in cell_nets.get(cell, []):
                for kind, item in members[net]:
                    if kind == "fixed":
                        points.append(item)
                    elif item != cell and position.get(item) is not None:
                        points.append(position[item])
            if points:
                moved[cell] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        position.update(moved)
    unplaced = [cell for cell in movable if position.get(cell) is None]
    if unplaced:
        sys.exit(f"eco plan: {len(unplaced)} new cells connect to nothing placed, such as {unplaced[0]}")

    def group(*words):
        return "{" + " ".join("{" + word + "}" for word in words) + "}"

    with open(args.out, "w") as handle:
        handle.write(f"set eco_remove [list {tcl_list(tcl_name(n) for n in sorted(removable | dead_antennas))}]\n")
        handle.write(f"set eco_remove_registers [list {tcl_list(tcl_name(n) for n in sorted(gone_registers))}]\n")
        handle.write(f"set eco_dead_nets [list {tcl_list(tcl_name(n) for n in sorted(dead_nets))}]\n")
        handle.write("set eco_cells [list " + " ".join(group(tcl_name(c), m) for c, m in plan.cells) + "]\n")
        handle.write("set eco_registers [list " + " ".join(group(tcl_name(c), m) for c, m in new_register_cells) + "]\n")
        handle.write(f"set eco_nets [list {tcl_list(tcl_name(n) for n in plan.nets)}]\n")
        handle.write("set eco_connections [list " + " ".join(
            group(tcl_name(i), p, tcl_name(n)) for i, p, n in plan.connections) + "]\n")
        handle.write("set eco_rewire [list " + " ".join(
            group(tcl_name(i), p, tcl_name(n)) for i, p, n in rewired) + "]\n")
        handle.write("set eco_scan_joins [list " + " ".join(
            group(tcl_name(q), tcl_name(d)) for q, d in scan_joins) + "]\n")
        handle.write("set eco_reset_nets [dict create")
        for name, nets in reset_nets.items():
            handle.write(f" {{{tcl_name(name)}}} [dict create "
                         + " ".join(f"{{{tcl_name(c)}}} {{{tcl_name(n)}}}" for c, n in nets.items()) + "]")
        handle.write("]\n")
        handle.write("set eco_locations [dict create "
                     + " ".join(f"{{{tcl_name(c)}}} {{{x} {y}}}" for c, (x, y) in position.items()) + "]\n")
        handle.write("set eco_clock_candidates [dict create")
        for name, found in clock_candidates.items():
            handle.write(f" {{{tcl_name(name)}}} [list {tcl_list(tcl_name(n) for n in found)}]")
        handle.write("]\n")

    summary = {
        "changed_endpoints": len(cones["changed"]),
        "new_endpoints": len(cones["added"]),
        "cells_added": len(plan.cells) + len(new_register_cells),
        "registers_added": len(new_register_cells),
        "cells_removed": len(removable) + len(gone_registers),
        "antenna_cells_removed": len(dead_antennas),
        "registers_removed": len(gone_registers),
        "nets_matched": proved,
        "nets_reused": len(plan.reused),
        "nets_added": len(plan.nets),
        "nets_removed": len(dead_nets),
        "pins_rewired": len(rewired),
        "trees_kept": len(groups),
        "tree_endpoints": len(in_trees),
        "roots_driven_anew": len(redriven),
        "old_cone_cells_kept": len(candidates - removable),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    for key, value in summary.items():
        print(f"{key}: {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
