"""Finds the registers and outputs whose logic differs between two synthesized netlists.

Writes the cells, registers and connections that the layout must take from the new
netlist, as a Tcl file for the ECO stage and a short text report.
"""
import argparse
import hashlib
import re
import sys

# LIBERTY
# Pin directions, and which cells hold state, from the Liberty files.


def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    directions.setdefault(cell, {})
                elif cell:
                    match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                    match = re.match(r"\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match and pin:
                        directions[cell][pin] = match.group(1)
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and pin:
                        functions.setdefault(cell, {})[pin] = match.group(1)
                    if re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                        sequential.add(cell)
                depth += line.count("{") - line.count("}")
                if cell and depth <= cell_depth:
                    cell = None
                    pin = None
    # A cell with an output that no function describes, such as a memory, is taken as state.
    for cell, pins in directions.items():
        if any(direction == "output" and pin not in functions.get(cell, {}) for pin, direction in pins.items()):
            sequential.add(cell)
    return directions, functions, sequential


def python_expression(function):
    """A Liberty function as a Python expression on integers of WIDTH bits."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_&|^~() ]", text):
        sys.exit(f"cone_diff.py: cannot read the Liberty function '{function}'")
    if text.strip() == "0":
        return "0"
    if text.strip() == "1":
        return "MASK"
    return f"(({text}) & MASK)"


# NETLIST
# A flat gate-level netlist with named pin connections and no assign statements.


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, flags=re.M):
        body = body.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in body.split(","):
                ports[name.strip()] = direction
    if "assign " in text:
        sys.exit(f"cone_diff.py: {path} holds assign statements, which this reader does not follow")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = net
        instances[name.strip()] = (master, pins)
    return ports, instances


def plain(name):
    """A netlist name without Verilog's escape, as the database spells it."""
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, path, directions, functions, sequential):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"cone_diff.py: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"cone_diff.py: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_state(self, name):
        return self.instances[name][0] in self.sequential

    def is_buffer(self, master):
        return master.startswith("sg13g2_buf_")

    # Signature of the logic behind a net, through buffers, down to registers and ports
    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                kind = "port" if self.ports.get(top) == "input" else "open"
                self.memo[top] = f"{kind}:{top}"
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            if self.is_state(name):
                self.memo[top] = f"state:{plain(name)}/{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if self.directions[master][p] != "output")
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if self.is_buffer(master) and len(inputs) == 1:
                self.memo[top] = self.memo[inputs[0][1]]
            else:
                text = master + "/" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
                self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    # Values of every net for random values of the ports and state outputs. A register's
    # inverted output is the complement of its true output.
    def simulate(self, seed, width):
        mask = (1 << width) - 1
        source_values = {}

        # Each source's value follows from its name alone, so both netlists see the same.
        def source_value(key):
            if key not in source_values:
                digest = hashlib.shake_256(f"{seed}/{'/'.join(key)}".encode()).digest(width // 8)
                source_values[key] = int.from_bytes(digest, "little")
            return source_values[key]

        values = {}
        order = sorted(self.driver) + sorted(n for n, d in self.ports.items() if d == "input")
        compiled = {}
        for net in order:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                source = self.driver.get(top)
                if source is None:
                    values[top] = source_value(("port", top)) if self.ports.get(top) == "input" else 0
                    stack.pop()
                    continue
                name, pin = source
                master, pins = self.instances[name]
                if self.is_state(name):
                    key = plain(name)
                    if pin == "Q_N":
                        values[top] = ~source_value(("state", key, "Q")) & mask
                    else:
                        values[top] = source_value(("state", key, pin))
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if self.directions[master][p] != "output"}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(python_expression(self.functions[master][pin]), master, "eval")
                scope = {p: values[n] for p, n in inputs.items()}
                scope["MASK"] = mask
                values[top] = eval(compiled[key], {}, scope)
                stack.pop()
        return values

    # Endpoints: every input pin of a state cell, and every output port
    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_state(name):
                continue
            for pin, net in pins.items():
                if self.directions[master][pin] != "output":
                    points[("pin", plain(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    # Combinational cells behind a net, up to state cells and ports
    def cone(self, net, cells):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.is_state(source[0]):
                continue
            name = source[0]
            master, pins = self.instances[name]
            cells.add(name)
            for pin, input_net in pins.items():
                if self.directions[master][pin] != "output":
                    stack.append(input_net)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    args = parser.parse_args()

    directions, functions, sequential = read_liberty(args.lib)
    old = Design(args.old, directions, functions, sequential)
    new = Design(args.new, directions, functions, sequential)

    if set(old.ports) != set(new.ports):
        sys.exit("cone_diff.py: the two netlists have different ports")

    # CHANGED ENDPOINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        sys.exit(f"cone_diff.py: endpoints missing from the new netlist: {removed[:5]}")
    # An endpoint whose logic differs in structure is compared by simulation, from the same
    # random values of the ports and register outputs in both netlists.
    suspects = []
    for point in sorted(new_points):
        if point not in old_points or old.signature(old_points[point]) != new.signature(new_points[point]):
            suspects.append(point)
    changed = [point for point in suspects if point not in old_points]
    compared = [point for point in suspects if point in old_points]
    for seed in range(args.rounds):
        old_values = old.simulate(seed, 1024)
        new_values = new.simulate(seed, 1024)
        for point in compared:
            if point not in changed and old_values.get(old_points[point], 0) != new_values.get(new_points[point], 0):
                changed.append(point)
    changed.sort()
    structural = len(suspects)

    new_registers = sorted({point[1] for point in changed if point[0] == "pin" and point not in old_points})
    new_register_set = set(new_registers)
    for name in new_registers:
        if new.instances["\\" + name if ("\\" + name) in new.instances else name][0] not in sequential:
            sys.exit(f"cone_diff.py: {name} is not a state cell")

    # CONES
    # A new register's clock pin is hung on the layout's clock tree, so its cone is not copied.
    cells = set()
    for point in changed:
        if point[0] == "pin" and point[1] in new_register_set and point[2] == "CLK":
            continue
        net = new_points[point]
        cells_before = len(cells)
        new.cone(net, cells)

    # Nets that the copied cells read but do not drive are joined to the layout's nets of the
    # same source: a register output or an input port.
    cone_outputs = set()
    for name in cells:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if directions[master][pin] == "output":
                cone_outputs.add(net)
    boundary = {}
    for name in cells:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if directions[master][pin] == "output" or net in cone_outputs:
                continue
            source = new.driver.get(net)
            if source is None:
                if new.ports.get(net) != "input":
                    sys.exit(f"cone_diff.py: {net} has no driver")
                boundary[net] = ("port", net)
            else:
                boundary[net] = ("pin", plain(source[0]), source[1])
    for name in new_registers:
        master, pins = new.instances["\\" + name if ("\\" + name) in new.instances else name]
        for pin, net in pins.items():
            if directions[master][pin] == "output" or pin == "CLK" or net in cone_outputs:
                continue
            source = new.driver.get(net)
            boundary[net] = ("port", net) if source is None else ("pin", plain(source[0]), source[1])

    # TCL
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/cone_diff.py from the 1.0 and patched synthesized netlists.\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            pin_list = " ".join(f"{pin} {tcl_word(plain(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(plain(name))} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.instances["\\" + name if ("\\" + name) in new.instances else name]
            pin_list = " ".join(f"{pin} {tcl_word(plain(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, source in sorted(boundary.items()):
            out.write(f"  {tcl_word(plain(net))} {{{' '.join(tcl_word(word) for word in source)}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for point in changed:
            if point[0] == "pin" and point[1] in new_register_set:
                continue
            out.write(f"  {{{' '.join(tcl_word(word) for word in point)} {tcl_word(plain(new_points[point]))}}}\n")
        out.write("}\n")

    # REPORT
    with open(args.report, "w") as out:
        out.write(f"endpoints with other structure: {structural}\n")
        out.write(f"changed endpoints: {len(changed)} ({args.rounds} x 1024 random states)\n")
        for point in changed:
            out.write("  " + " ".join(point) + "\n")
        out.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name}\n")
        out.write(f"cone cells: {len(cells)}\n")
        counts = {}
        for name in cells:
            counts[new.instances[name][0]] = counts.get(new.instances[name][0], 0) + 1
        for master in sorted(counts):
            out.write(f"  {master} {counts[master]}\n")
        out.write(f"boundary nets: {len(boundary)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
