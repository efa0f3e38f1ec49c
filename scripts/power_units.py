"""Power of a sign-off run by unit, crossed with the groups of power_groups.py."""
import argparse
import collections
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import group_of  # noqa: E402

GROUPS = ("macros", "clock network", "registers", "combinational")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_")


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


# INSTANCE REPORT
def read_instances(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if not all(math.isfinite(value) for value in figures):
                fail(f"{path}:{number}: a power figure is not finite")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], figures))
    if not rows:
        fail(f"{path}: no instance")
    return rows


# LIBERTY
def read_liberty(paths):
    """Pin direction, clock flag and function of every cell, from the cell and macro views."""
    cells = {}
    opener = re.compile(r'^\s*(cell|bus|pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    for path in paths:
        depth = 0
        cell = None
        stack = []
        with open(path) as stream:
            for line in stream:
                line = re.sub(r"/\*.*?\*/", "", line)
                match = opener.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {})
                    stack.append((depth, kind, name))
                elif cell is not None and stack and stack[-1][1] in ("pin", "bus"):
                    pin = cell.setdefault(re.sub(r"\[.*", "", stack[-1][2]), {})
                    attribute = re.match(r'^\s*(direction|clock|function)\s*:\s*"?([^";]*)"?\s*;?', line)
                    if attribute:
                        pin.setdefault(attribute.group(1), attribute.group(2).strip())
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1][0]:
                    stack.pop()
                if depth == 1:
                    cell = None
    if not cells:
        fail("no cell in the Liberty views " + " ".join(paths))
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        text = open(path).read()
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|'\w+|\d+|\S", text)
        position = 0

        def clean(token):
            return token[1:] if token.startswith("\\") else token

        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "inout"):
                width = None
                position += 1
                if re.fullmatch(r"\[\d+:\d+\]", tokens[position]):
                    width = [int(value) for value in tokens[position][1:-1].split(":")]
                    position += 1
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = clean(tokens[position])
                        if width:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
                    position += 1
            elif token in ("wire", "assign"):
                if token == "assign":
                    fail(f"{path}: assign statements are not read")
                while tokens[position] != ";":
                    position += 1
            elif token in ("module", "endmodule"):
                while token == "module" and tokens[position] != ";":
                    position += 1
            elif token in cells:
                name = clean(tokens[position + 1])
                if tokens[position + 2] != "(":
                    fail(f"{path}: instance {name} is not followed by its connections")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        fail(f"{path}: connection of {name} not read at '{' '.join(tokens[position:position + 4])}'")
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        position += 1
                        continue
                    if tokens[position] == "{":
                        items = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                            elif re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1].startswith("'"):
                                items.append(None)
                                position += 2
                            else:
                                items.append(clean(tokens[position]))
                                position += 1
                        for bit, net in enumerate(reversed(items)):
                            if net is not None:
                                pins[f"{pin}[{bit}]"] = net
                        position += 1
                    else:
                        pins[pin] = clean(tokens[position])
                        position += 1
                    if tokens[position] != ")":
                        fail(f"{path}: connection of {name}.{pin} not read at '{tokens[position]}'")
                    position += 1
                if tokens[position + 1] != ";":
                    fail(f"{path}: instance {name} does not end with ');'")
                position += 1
                self.instances[name] = (token, pins)
            else:
                fail(f"{path}: statement starting with '{token}' not read (a cell without a Liberty view?)")
            position += 1
        if not self.instances:
            fail(f"{path}: no instance")

        # CONNECTIVITY
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.sinks[port].append(("", port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.sinks[net].append((name, pin))
                else:
                    fail(f"pin {pin} of {cell} has direction {direction or 'none'}")

    def pin_info(self, cell, pin):
        return self.cells[cell].get(re.sub(r"\[.*", "", pin), {})

    def direction(self, cell, pin):
        return self.pin_info(cell, pin).get("direction")

    def is_clock_pin(self, cell, pin):
        return self.pin_info(cell, pin).get("clock") == "true"

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(cell, pin) == "output"]


# UNITS
def unit_of(instance, by_index=False):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in ("u_hist_path", "u_tracker") and len(parts) > 2 and parts[1].startswith(("u_", "g_")):
        unit = parts[0] + "." + parts[1]
    else:
        unit = parts[0]
    return unit if by_index else re.sub(r"\[\d+\]", "[*]", unit)


def is_buffer(netlist, name):
    cell, pins = netlist.instances[name]
    outputs = netlist.outputs(name)
    inputs = [pin for pin in pins if netlist.direction(cell, pin) == "input"]
    if len(outputs) != 1 or len(inputs) != 1:
        return False
    function = netlist.pin_info(cell, outputs[0][0]).get("function", "").replace(" ", "")
    return function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})")


def is_gate(netlist, name):
    cell, _ = netlist.instances[name]
    return "GCLK" in netlist.cells[cell] and "GATE" in netlist.cells[cell]


class ClockTree:
    """Clock network from each clock port through buffers, inverters and clock gates to the clock pins."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.node = {}        # clock cell -> (domain, parent cell or port, level, nearest gate above)
        self.children = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)    # clock cell or port -> [(instance, pin)]
        self.sink_of = {}     # (instance, pin) -> driving clock cell or port
        self.domain_of = {}   # sequential instance -> domain
        self.other = collections.defaultdict(list)   # clock cell or port -> non-clock loads
        self.reached = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.trace(port)
        self.domains = sorted({domain for domain, *_ in self.node.values()} | set(self.domain_of.values()))

    def trace(self, port):
        found_clock = []
        frontier = [(port, port, 0, None)]
        visited = []
        while frontier:
            source, net, level, gate = frontier.pop()
            for name, pin in self.netlist.sinks.get(net, []):
                if not name:
                    self.other[source].append(("", pin))
                    continue
                cell, _ = self.netlist.instances[name]
                if is_gate(self.netlist, name) and pin == "CLK" or is_buffer(self.netlist, name):
                    if name in self.node:
                        fail(f"clock cell {name} is reached from two sources")
                    visited.append((name, source, level + 1, gate))
                    self.node[name] = (port, source, level + 1, gate)
                    below = name if is_gate(self.netlist, name) else gate
                    for _, out in self.netlist.outputs(name):
                        frontier.append((name, out, level + 1, below))
                elif self.netlist.is_clock_pin(cell, pin):
                    found_clock.append((source, name, pin))
                else:
                    self.other[source].append((name, pin))
        if not found_clock:
            for name, *_ in visited:
                del self.node[name]
            self.other.pop(port, None)
            for name, *_ in visited:
                self.other.pop(name, None)
            return
        for name, source, _, _ in visited:
            self.children[source].append(name)
        for source, name, pin in found_clock:
            self.sinks[source].append((name, pin))
            self.sink_of[(name, pin)] = source
            self.domain_of[name] = port

    def below(self, source):
        """Every clock pin reached from a clock cell or port."""
        if source not in self.reached:
            found = list(self.sinks.get(source, []))
            for child in self.children.get(source, []):
                found.extend(self.below(child))
            self.reached[source] = found
        return self.reached[source]

    def gate_of(self, name):
        """Nearest clock gate above a clock cell, the cell itself if it is one."""
        if is_gate(self.netlist, name):
            return name
        return self.node[name][3]


def combinational_units(netlist, named_unit):
    """Unit of every unnamed cell: the unit that most of its loads serve, scan enable and reset trees apart."""
    label = {}

    def pin_label(name, pin):
        if not name:
            return "ports"
        if name in label:
            return label[name]
        cell, _ = netlist.instances[name]
        if pin in ("SCE", "SCD") and cell.startswith("sg13g2_sdf"):
            return "scan"
        if pin == "RESET_B":
            return "reset trees"
        return named_unit.get(name)

    unnamed = [name for name in netlist.instances if name not in named_unit]
    unnamed_set = set(unnamed)
    pending = {}
    users = collections.defaultdict(list)
    for name in unnamed:
        count = 0
        for _, net in netlist.outputs(name):
            for sink, _ in netlist.sinks.get(net, []):
                if sink in unnamed_set:
                    count += 1
                    users[sink].append(name)
        pending[name] = count
    ready = [name for name, count in pending.items() if count == 0]
    while ready:
        name = ready.pop()
        votes = collections.Counter()
        for _, net in netlist.outputs(name):
            for sink, pin in netlist.sinks.get(net, []):
                votes[pin_label(sink, pin)] += 1
        votes.pop(None, None)
        if votes:
            label[name] = votes.most_common(1)[0][0]
        else:
            label[name] = "no load" if netlist.outputs(name) else "no output"
        for user in users[name]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    loops = [name for name in unnamed if name not in label]
    for name in loops:
        label[name] = "combinational loop"
    return label


# TABLE
def main():
    parser = argparse.ArgumentParser(description="Power by unit and group from a sign-off instance report.")
    parser.add_argument("instances", help="build/signoff/NAME/power/instances.tsv")
    parser.add_argument("--netlist", help="final netlist (layout/final.v) to trace clock and combinational cells")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty view of the cells or a macro")
    parser.add_argument("--by-index", action="store_true", help="keep generate indices apart (g_rmw[0] ...)")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    rows = [row for row in rows if not row[1].startswith(PHYSICAL)]
    if not rows:
        fail(f"{arguments.instances}: no instance but fill and decap")
    power = {name: figures for name, _, figures in rows}
    if len(power) != len(rows):
        fail(f"{arguments.instances}: an instance is listed twice")
    group = {name: group_of(name, cell) for name, cell, _ in rows}
    unit = {name: unit_of(name, arguments.by_index) for name, _, _ in rows}
    named = {name: value for name, value in unit.items() if value}
    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.defaultdict(lambda: collections.defaultdict(int))

    def book(unit_name, group_name, share, name):
        totals[unit_name][group_name] += share * power[name][3]
        cells[unit_name][group_name] += share

    if arguments.netlist:
        if not arguments.liberty:
            fail("--netlist needs the Liberty views of the cells and macros (--liberty)")
        netlist = Netlist(arguments.netlist, read_liberty(arguments.liberty))
        missing = sorted(set(power) - set(netlist.instances))
        if missing:
            fail(f"{len(missing)} instances of the report are not in the netlist, {missing[0]} first")
        tree = ClockTree(netlist)
        traced = set(tree.node)
        for name in power:
            if (group[name] == "clock network") != (name in traced):
                fail(f"{name} is {'outside' if name in traced else 'in'} the group clock network "
                     f"but {'on' if name in traced else 'off'} a traced clock path")
        sequential_unit = {name: named.get(name) or "top" for name in tree.domain_of}
        combinational = combinational_units(netlist, named)
        for name in power:
            if name in traced:
                served = collections.Counter(sequential_unit[sink] for sink, _ in tree.below(name))
                whole = sum(served.values())
                if not whole:
                    book("clock, no sink", group[name], 1.0, name)
                for unit_name, count in served.items():
                    book(unit_name, group[name], count / whole, name)
            elif name in named:
                book(named[name], group[name], 1.0, name)
            elif name in tree.domain_of:
                book("top", group[name], 1.0, name)
            else:
                book(combinational.get(name, "no load"), group[name], 1.0, name)
    else:
        for name in power:
            book(unit[name] or f"unnamed {group[name]}", group[name], 1.0, name)

    order = sorted(totals, key=lambda key: -sum(totals[key].values()))
    whole = sum(sum(value.values()) for value in totals.values())
    width = max(len(key) for key in order + ["unit"])
    print(f"{'unit':<{width}} {'cells':>8} " + " ".join(f"{name:>13}" for name in GROUPS) + f" {'total mW':>9} {'share':>6}")
    for key in order:
        figures = " ".join(f"{totals[key][name] * 1e3:>13.3f}" for name in GROUPS)
        count = sum(cells[key].values())
        total = sum(totals[key].values())
        print(f"{key:<{width}} {count:>8.0f} {figures} {total * 1e3:>9.3f} {100 * total / whole:>5.1f}%")
    figures = " ".join(f"{sum(totals[key][name] for key in order) * 1e3:>13.3f}" for name in GROUPS)
    print(f"{'total':<{width}} {len(power):>8} {figures} {whole * 1e3:>9.3f}")
    if arguments.netlist:
        by_domain = collections.defaultdict(lambda: [0, 0.0])
        for name, node in tree.node.items():
            by_domain[node[0]][0] += 1
            by_domain[node[0]][1] += power[name][3]
        print("clock network by domain: " + ", ".join(f"{domain} {count} cells {total * 1e3:.3f} mW"
                                                       for domain, (count, total) in sorted(by_domain.items())))
        print(f"clock cells are split over the units of the clock pins they reach; unnamed cells take the unit "
              f"that most of their loads serve")


if __name__ == "__main__":
    main()
