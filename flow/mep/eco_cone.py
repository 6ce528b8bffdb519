"""Functional patch of a routed database from a new netlist.

For each named register, the fan-in cone of its D pin in the new netlist is
copied into the routed netlist, from register, macro and port outputs up to
the pin, and the old cone's cells that then drive nothing are removed. The
result is a Tcl file of edits in the database's own names, for the ECO stage.

    eco_cone.py new=SYNTH.v old=ROUTED.v libs="A.lib B.lib" registers="u_a.b u_c.*" out=EDITS.tcl
"""

import fnmatch
import re
import sys

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])


# cells: pin directions, and whether a cell holds state
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                   re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["state"] = True
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]")


def canonical(token):
    # the database escapes the brackets of an escaped name, not those of a bus bit
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def parse_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def signal(start):
        # a name with an optional bit select, a constant, or a concatenation
        token = tokens[start]
        if token == "{":
            bits = []
            start += 1
            while tokens[start] != "}":
                if tokens[start] == ",":
                    start += 1
                    continue
                bit, start = signal(start)
                bits.extend(bit)
            return bits, start + 1
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(width))
            return ["1'b" + digit for digit in digits], start + 1
        name = canonical(token)
        if start + 1 < len(tokens) and tokens[start + 1] == "[":
            name += "[" + tokens[start + 2] + "]"
            return [name], start + 4
        return [name], start + 1

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout"):
            direction = token
            position += 1
            low = high = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = canonical(tokens[position])
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = direction
                position += 1
        elif token in ("module", "wire", "endmodule"):
            while position < len(tokens) and tokens[position] != ";" and token != "endmodule":
                position += 1
        elif position + 2 < len(tokens) and tokens[position + 2] == "(" and re.match(r"[\w\\]", tokens[position + 1]):
            cell = token
            name = canonical(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = signal(position)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                position += 1
            instances[name] = (cell, pins)
        position += 1
    return ports, instances


cells = read_liberty(settings["libs"].split())


def direction(cell, pin):
    pins = cells[cell]["pins"]
    if pin in pins:
        return pins[pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    for name, value in pins.items():
        if name == bus or name.startswith(bus + "["):
            return value
    raise SystemExit(f"eco_cone: no direction for {cell}/{pin}")


class Netlist:
    def __init__(self, path):
        self.ports, self.instances = parse_netlist(path)
        self.driver = {}
        self.loads = {}
        for port, way in self.ports.items():
            if way == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise SystemExit(f"eco_cone: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def holds_state(self, name):
        return cells[self.instances[name][0]]["state"]

    def passive(self, name):
        # antenna diodes and the like: inputs only
        cell = self.instances[name][0]
        return all(value != "output" for value in cells[cell]["pins"].values())

    def register(self, base):
        # a register keeps its name up to the cell type that synthesis appends
        found = [name for name in self.instances
                 if self.holds_state(name) and name.split("$")[0] == base]
        if len(found) != 1:
            raise SystemExit(f"eco_cone: {len(found)} registers named {base}")
        return found[0]

    def source(self, net):
        # where a net starts, through buffers, as a name both netlists share
        while True:
            if net.startswith("1'b"):
                return ("constant", net)
            if net not in self.driver:
                raise SystemExit(f"eco_cone: net {net} has no driver")
            name, pin = self.driver[net]
            if name == "port":
                return ("port", pin)
            cell = self.instances[name][0]
            if cell.startswith("sg13g2_buf_") and not self.holds_state(name):
                net = self.instances[name][1]["A"]
                continue
            if self.holds_state(name) or cell.startswith("RM_"):
                return ("pin", name.split("$")[0], pin)
            return ("gate", name, pin)

    def resolve(self, net):
        # synthesis's own buffers and inverter pairs are left to the layout's
        while net in self.driver and self.driver[net][0] != "port":
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if cell.startswith("sg13g2_buf_"):
                net = pins["A"]
                continue
            if cell.startswith("sg13g2_inv_") and pins["A"] in self.driver:
                inner, _ = self.driver[pins["A"]]
                if inner != "port" and self.instances[inner][0].startswith("sg13g2_inv_"):
                    net = self.instances[inner][1]["A"]
                    continue
            break
        return net

    def cone(self, net, resolve=False):
        # combinational cells behind a net, up to state, macros, ports and constants
        if resolve:
            net = self.resolve(net)
        gates = []
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b") or net not in self.driver or self.driver[net][0] == "port":
                leaves.add(net)
                continue
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.holds_state(name) or cell.startswith("RM_"):
                leaves.add(net)
                continue
            if name not in gates:
                gates.append(name)
            for input_pin, input_net in pins.items():
                if direction(cell, input_pin) == "input":
                    stack.append(self.resolve(input_net) if resolve else input_net)
        return gates, leaves


new = Netlist(settings["new"])
old = Netlist(settings["old"])
patterns = settings["registers"].split()

targets = []
for name in new.instances:
    if new.holds_state(name) and not new.instances[name][0].startswith("sg13g2_lgcp"):
        base = name.split("$")[0]
        if any(fnmatch.fnmatchcase(base.replace("\\", ""), pattern) for pattern in patterns):
            targets.append(base)
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(base.replace("\\", ""), pattern) for base in targets):
        raise SystemExit(f"eco_cone: no register of the new netlist matches {pattern}")

lines = []
added = []
removed = set()
nets_made = []
nets_touched = set()
serial = 0

for base in sorted(targets):
    new_register = new.register(base)
    old_register = old.register(base)
    new_gates, new_leaves = new.cone(new.instances[new_register][1]["D"], resolve=True)
    old_d = old.instances[old_register][1]["D"]
    old_gates, _ = old.cone(old_d)

    # old cells that drive nothing once the register's D pin leaves them
    dead = set()
    changed = True
    while changed:
        changed = False
        for gate in old_gates:
            if gate in dead:
                continue
            cell, pins = old.instances[gate]
            outputs = [net for pin, net in pins.items() if direction(cell, pin) == "output"]
            if all(load == (old_register, "D") or load[0] in dead or
                   (load[0] != "port" and old.passive(load[0]))
                   for net in outputs for load in old.loads.get(net, [])):
                dead.add(gate)
                changed = True
    for gate in list(dead):
        cell, pins = old.instances[gate]
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                dead.update(load[0] for load in old.loads.get(net, [])
                            if load[0] != "port" and old.passive(load[0]))

    # each leaf of the new cone joins the old cone's own net from the same
    # start where there is one, so that buffering done in the layout is kept
    live_nets = {}
    for gate in old_gates:
        if gate in dead:
            continue
        cell, pins = old.instances[gate]
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                live_nets.setdefault(old.source(net), net)
    for gate in old_gates:
        cell, pins = old.instances[gate]
        for pin, net in pins.items():
            if direction(cell, pin) == "input" and (net not in old.driver or old.driver[net][0] not in dead):
                live_nets.setdefault(old.source(net), net)

    mapping = {}
    for leaf in sorted(new_leaves):
        start = new.source(leaf)
        if start[0] == "gate":
            raise SystemExit(f"eco_cone: leaf {leaf} of {base} starts at a gate")
        if start in live_nets:
            mapping[leaf] = live_nets[start]
        elif start[0] == "port":
            mapping[leaf] = start[1]
        elif start[0] == "constant":
            serial += 1
            tie = f"eco_tie_{serial}"
            mapping[leaf] = f"eco_net_{tie}"
            nets_made.append(mapping[leaf])
            lines.append(f"eco_net {{{mapping[leaf]}}}")
            master = "sg13g2_tiehi" if start[1] == "1'b1" else "sg13g2_tielo"
            pin = "L_HI" if start[1] == "1'b1" else "L_LO"
            lines.append(f"eco_instance {{{tie}}} {master} {{{old_register}}}")
            lines.append(f"eco_connect {{{tie}}} {pin} {{{mapping[leaf]}}}")
            added.append(tie)
        else:
            mapping[leaf] = old.instances[old.register(start[1])][1][start[2]]
        nets_touched.add(mapping[leaf])

    # the new cone, cell by cell
    lines.append(f"# {base}: {len(new_gates)} cells in, {len(dead)} out")
    names = {}
    for gate in new_gates:
        serial += 1
        names[gate] = f"eco_{serial}"
    for gate in new_gates:
        cell, pins = new.instances[gate]
        for pin, net in pins.items():
            if direction(cell, pin) == "output" and net not in mapping:
                mapping[net] = f"eco_net_{names[gate]}"
                nets_made.append(mapping[net])
                lines.append(f"eco_net {{{mapping[net]}}}")
    old_d_kept = old.driver.get(old_d, ("port",))[0] not in dead
    for gate in new_gates:
        cell, pins = new.instances[gate]
        lines.append(f"eco_instance {{{names[gate]}}} {cell} {{{old_register}}}")
        for pin, net in pins.items():
            if direction(cell, pin) == "input":
                net = new.resolve(net)
            lines.append(f"eco_connect {{{names[gate]}}} {pin} {{{mapping[net]}}}")
        added.append(names[gate])

    new_d = mapping[new.resolve(new.instances[new_register][1]["D"])]
    lines.append(f"eco_disconnect {{{old_register}}} D")
    lines.append(f"eco_connect {{{old_register}}} D {{{new_d}}}")
    nets_touched.add(new_d)
    if old_d_kept:
        nets_touched.add(old_d)
    for gate in sorted(dead):
        cell, pins = old.instances[gate]
        for pin, net in pins.items():
            if direction(cell, pin) == "input":
                nets_touched.add(net)
        lines.append(f"eco_remove {{{gate}}}")
        removed.add(gate)

    # nets that only dead cells drove go with them
    for gate in sorted(dead):
        cell, pins = old.instances[gate]
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                lines.append(f"eco_remove_net {{{net}}}")
                nets_touched.discard(net)

nets_touched -= set(nets_made)
with open(settings["out"], "w") as target:
    target.write(f"# generated by flow/mep/eco_cone.py from {settings['new']} and {settings['old']}\n")
    target.write(f"# registers: {' '.join(sorted(targets))}\n")
    target.write("\n".join(lines) + "\n")
    target.write(f"set eco_added {{{' '.join('{' + name + '}' for name in added)}}}\n")
    target.write(f"set eco_nets {{{' '.join('{' + name + '}' for name in sorted(set(nets_made) | nets_touched))}}}\n")

print(f"eco_cone: {len(targets)} registers, {len(added)} cells added, {len(removed)} removed, "
      f"{len(nets_made)} nets made, {len(nets_touched)} nets rewired")
