#!/usr/bin/env python3
"""Spare cells of a layout by function, used and unused, and the reach of those left."""
import argparse
import collections
import csv
import os
import re
import sys

import numpy

# Function of each spare, by its name in the cluster and its master family
FUNCTIONS = {
    "flop": (r"flop\d+", "sg13g2_sdfrbp"),
    "nand2": (r"nand2", "sg13g2_nand2"),
    "nor2": (r"nor2", "sg13g2_nor2"),
    "mux2": (r"mux2", "sg13g2_mux2"),
    "inv": (r"inv\d+", "sg13g2_inv"),
    "a21o": (r"ao21", "sg13g2_a21o"),
    "buf": (r"buf", "sg13g2_buf"),
    "tie": (r"tie\d+", "sg13g2_tiehi"),
}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
# Cells without logic, which no fix is made for
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap|antenna)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
SPARE_GATE = re.compile(r"^spare_gate_(\w+)_(sw|se|nw|ne)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp_")


def fail(message):
    print(f"SPARE INVENTORY ERROR: {message}")
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def statements(handle, end):
    """DEF statements of one section, each from its '-' to its ';'."""
    text = []
    for line in handle:
        if line.startswith(end):
            if text:
                fail(f"unterminated statement before {end}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"no {end}")


def read_def(path):
    units = None
    cells = {}
    nets = {}
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif line.startswith("COMPONENTS"):
                for statement in statements(handle, "END COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if not match:
                        fail(f"unparsed or unplaced component: {statement[:100]}")
                    name, master, x, y, orient = match.groups()
                    cells[unescape(name)] = (master, int(x), int(y), orient)
            elif line.startswith("NETS"):
                for statement in statements(handle, "END NETS"):
                    match = re.match(r"-\s+(\S+)", statement)
                    if not match:
                        fail(f"unparsed net: {statement[:100]}")
                    head = statement.split("+", 1)[0]
                    pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    nets[unescape(match.group(1))] = pins
    if units is None or not cells or not nets:
        fail(f"{path} has no units, components or nets")
    return units, cells, nets, rows


def master_size(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            with open(path) as handle:
                master = None
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        master = words[1]
                    elif master and len(words) >= 4 and words[0] == "SIZE":
                        sizes[master] = (float(words[1]), float(words[3]))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


# The mapping names a spare cell in a column 'spare' or 'instance'. With 'pin'
# and 'net' columns, each row is a pin that the ECO wires to that net.
def read_mapping(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = [row for row in rows if row and not row[0].startswith("#")]
    header = rows[0] if rows else []
    column = next((header.index(name) for name in ("spare", "instance") if name in header), None)
    if column is None:
        fail(f"{path} has no header with a column 'spare' or 'instance'")
    used = {}
    pins = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path} line {number}: {len(row)} fields, the header has {len(header)}")
        fields = dict(zip(header, (field.strip() for field in row)))
        name = unescape(row[column].strip())
        if name in ("", "-"):
            continue
        role = fields.get("role", " ".join(field for index, field in enumerate(row) if index != column))
        if "pin" in fields and "net" in fields:
            pins.append((name, fields["pin"], unescape(fields["net"]), number))
        if SPARE_NAME.match(name):
            roles = used.setdefault(name, [])
            if role and role not in roles:
                roles.append(role)
    if not used:
        fail(f"{path} names no spare")
    return used, pins


# SPARE BRANCHES
# The spare flops of each clock and core quarter hang below one spare clock
# gate, spare_gate_CLOCK_REGION. Its enable is a tie-low, or a flop of its own
# whose D is one (the timer folds a tied enable into a constant clock), and its
# test enable is scan_mode, so the flops shift with their domain's chain.
def check_branches(args, units, cells, nets, rows, spares, chain_of, centre):
    failures = []

    def fault(text):
        failures.append(text)
        if len(failures) <= 20:
            print(f"FAIL {text}")

    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def driver(net):
        pins = nets.get(net, [])
        found = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin in OUTPUTS | {"GCLK"}]
        if found:
            return found[0]
        ports = [(inst, pin) for inst, pin in pins if inst == "PIN"]
        return ports[0] if ports else None

    # Source of a net above its buffers: ('PIN', port), (gate, 'GCLK') where
    # the walk stops at clock gates, or the first other driver.
    def source(net, through_gates):
        for _ in range(100):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found
            inst, pin = found
            master = cells[inst][0]
            if BUFFER.match(master):
                net = net_of.get((inst, "A"))
            elif CLOCK_GATE.match(master) and pin == "GCLK" and through_gates:
                net = net_of.get((inst, "CLK"))
            else:
                return found
            if net is None:
                return (inst, "A")
        fail(f"no end above net {net}")

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        found = source(net, True) if net else None
        return found[1] if found and found[0] == "PIN" else None

    def is_tie_low(net):
        found = driver(net) if net else None
        return found is not None and found[0] != "PIN" and found[1] == "L_LO" and \
            cells[found[0]][0].startswith("sg13g2_tielo")

    # Chain domains, from the flops of each chain that are no spares
    votes = collections.defaultdict(collections.Counter)
    for flop, chain in chain_of.items():
        if flop not in cells:
            fault(f"chain {chain} names {flop}, which the layout lacks")
        elif flop not in spares and not flop.startswith("spare_gate_"):
            votes[chain][clock_of(flop)] += 1
    chain_domain = {}
    for chain, count in votes.items():
        domain, _ = count.most_common(1)[0]
        chain_domain[chain] = domain
        if len(count) > 1:
            print(f"  note: chain {chain} mixes clocks {dict(count)}, taken as {domain}")

    # Core quarters, from the rows
    if not rows:
        fail(f"{args.def_file} has no ROW statements")
    heights = sorted({y for _, y, _ in rows})
    step = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    middle_x = (min(x for x, _, _ in rows) + max(x + width for x, _, width in rows)) / 2 / units
    middle_y = (heights[0] + heights[-1] + step) / 2 / units

    gates = {name: SPARE_GATE.match(name) for name in cells if SPARE_GATE.match(name)}
    if not gates:
        fault("no spare clock gate spare_gate_CLOCK_REGION in the layout")
    below = {}
    print(f"  {'gate':26s} {'clock':8s} {'flops':>5s}  enable")
    for name in sorted(gates):
        clock, region = gates[name].groups()
        master = cells[name][0]
        if not CLOCK_GATE.match(master):
            fault(f"{name} is a {master}, not a clock gate")
            continue
        traced = clock_of(name)
        if traced != clock:
            fault(f"{name} is clocked from {traced or 'no port'}, not {clock}")
        above = source(net_of.get((name, "CLK")), False)
        if above and above[0] != "PIN" and SPARE_GATE.match(above[0]):
            fault(f"{name} is clocked below the spare gate {above[0]}")
        sce = net_of.get((name, "SCE"))
        sce_source = source(sce, False) if sce else None
        if sce_source != ("PIN", "scan_mode"):
            fault(f"{name}/SCE is driven from {sce_source}, not scan_mode")
        enable = net_of.get((name, "GATE"))
        enable_source = source(enable, False) if enable else None
        if is_tie_low(enable):
            enable_text = f"tie-low {enable_source[0]}"
        elif enable_source and enable_source[0] != "PIN" and enable_source[1] == "Q" and \
                cells[enable_source[0]][0].startswith("sg13g2_sdfrbp") and \
                is_tie_low(net_of.get((enable_source[0], "D"))):
            enable_text = f"flop {enable_source[0]} with D on a tie-low"
            if clock_of(enable_source[0]) != clock:
                fault(f"{enable_source[0]} enables {name} but is clocked from {clock_of(enable_source[0])}")
        else:
            enable_text = f"{enable_source}"
            fault(f"{name}/GATE is driven from {enable_source}, neither a tie-low nor a flop whose D is one")

        # Everything below the gate, through buffers, must be a spare flop's clock pin.
        flops = []
        pending = [net_of.get((name, "GCLK"))]
        while pending:
            net = pending.pop()
            if net is None:
                fault(f"{name}/GCLK is on no net")
                continue
            for inst, pin in nets[net]:
                if inst == name or pin in OUTPUTS:
                    continue
                master = cells.get(inst, ("PIN",))[0]
                if BUFFER.match(master) and pin == "A":
                    pending.extend(net_of.get((inst, output)) for output in ("X", "Y") if (inst, output) in net_of)
                elif pin == "CLK" and spares.get(inst) == "flop":
                    flops.append(inst)
                else:
                    fault(f"{name} clocks {inst}/{pin}, which is no spare flop")
        if not flops:
            fault(f"{name} clocks no spare flop")
        for flop in flops:
            below[flop] = name
        print(f"  {name:26s} {clock:8s} {len(flops):5d}  {enable_text}")

    # Every spare flop below a gate of its own domain and quarter
    for flop in sorted(name for name, kind in spares.items() if kind == "flop"):
        if flop not in below:
            found = source(net_of.get((flop, "CLK")), False)
            fault(f"{flop} is clocked from {found}, not from a spare clock gate")
            continue
        clock, region = gates[below[flop]].groups()
        chain = chain_of.get(flop)
        if chain is None:
            fault(f"{flop} is on no scan chain")
        elif chain_domain.get(chain) != clock:
            fault(f"{flop} is on chain {chain} of {chain_domain.get(chain)}, below {below[flop]}")
        cluster = [centre(name) for name in spares if name.startswith(flop.rsplit("_", 1)[0] + "_")]
        x = (min(xy[0] for xy in cluster) + max(xy[0] for xy in cluster)) / 2
        y = (min(xy[1] for xy in cluster) + max(xy[1] for xy in cluster)) / 2
        quarter = ("s" if y < middle_y else "n") + ("w" if x < middle_x else "e")
        if quarter != region:
            fault(f"{flop}'s cluster lies in the {quarter} quarter, below {below[flop]}")

    # Register unit: clk_ahb spare flops within reach of its nearest cell
    unit = [centre(name) for name, (master, _, _, _) in cells.items()
            if name.startswith("u_ahb_regs.") and not PHYSICAL.match(master)]
    if not unit:
        fault("no cell of u_ahb_regs")
    else:
        unit_xy = numpy.array(unit)
        ahb = sorted(flop for flop, gate in below.items() if gates[gate].group(1) == "clk_ahb")
        distances = sorted((float(numpy.sqrt(((unit_xy - numpy.array(centre(flop))) ** 2).sum(axis=1)).min()), flop)
                           for flop in ahb)
        near = [flop for distance, flop in distances if distance <= args.unit_reach]
        print(f"  clk_ahb spare flops within {args.unit_reach:.0f} um of u_ahb_regs (flop centre to the nearest "
              f"cell centre): {len(near)} of {len(ahb)}, at least {args.unit_flops} needed")
        for distance, flop in distances[:max(len(near), args.unit_flops) + 2]:
            print(f"    {flop:22s} {distance:7.1f} um")
        if len(near) < args.unit_flops:
            fault(f"{len(near)} clk_ahb spare flops within {args.unit_reach:.0f} um of u_ahb_regs, "
                  f"{args.unit_flops} needed")
    print(f"  {len(below)} spare flops below {len(gates)} spare clock gates, {len(failures)} faults")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--mapping", help="tab-separated mapping with a column 'spare' or 'instance'")
    parser.add_argument("--used", action="append", default=[], help="used spare instances, comma-separated")
    parser.add_argument("--chains", help="chain list (chain and flop a line, in shift order); "
                        "default scan_chains.txt beside the DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cell centres")
    parser.add_argument("--unit-flops", type=int, default=8, help="clk_ahb spare flops needed by u_ahb_regs")
    parser.add_argument("--unit-reach", type=float, default=150.0, help="um from a flop to a u_ahb_regs cell")
    args = parser.parse_args()
    if not args.chains:
        args.chains = os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "scan_chains.txt")
    if not args.lef:
        args.lef = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]

    units, cells, nets, rows = read_def(args.def_file)
    sizes = master_size(args.lef)
    used_roles, mapped_pins = read_mapping(args.mapping) if args.mapping else ({}, [])
    for word in args.used:
        for name in word.split(","):
            if name.strip():
                used_roles.setdefault(unescape(name.strip()), [])

    # SPARES BY FUNCTION
    spares = {}
    for name, (master, x, y, orient) in cells.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        role = match.group(2)
        found = [function for function, (pattern, family) in FUNCTIONS.items() if re.fullmatch(pattern, role)]
        if len(found) != 1 or not master.startswith(FUNCTIONS[found[0]][1] + "_") and master != FUNCTIONS[found[0]][1]:
            fail(f"{name} ({master}) matches no spare function")
        spares[name] = found[0]
    if not spares:
        fail(f"no spare cell (spare_N_NAME) in {args.def_file}")
    for name in used_roles:
        if name not in spares:
            fail(f"used spare {name} is no spare cell of {args.def_file}")

    # MAPPED PINS
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    misplaced = 0
    for inst, pin, net, number in mapped_pins:
        if inst not in cells:
            fail(f"mapping line {number}: no instance {inst} in {args.def_file}")
        if net_of.get((inst, pin)) != net:
            misplaced += 1
            if misplaced <= 10:
                print(f"FAIL {inst}/{pin} is on {net_of.get((inst, pin), 'no net')} in the layout, "
                      f"the mapping says {net}")
    if mapped_pins:
        print(f"  {len(mapped_pins) - misplaced} of {len(mapped_pins)} mapped pins on their nets")

    # WIRING SEEN IN THE LAYOUT
    # A gate is wired when an input leaves the cluster's ties or its output
    # drives a pin; a flop when D or RESET_B leaves the ties or Q_N drives a
    # pin (Q already drives the chain); a tie when it drives a pin of a cell
    # that is no spare.
    ties = {net for net, pins in nets.items()
            if any(spares.get(inst) == "tie" and pin in OUTPUTS for inst, pin in pins)}
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_of.setdefault(inst, {})[pin] = net
    wired = set()
    for name, function in spares.items():
        pins = pins_of.get(name, {})
        if function == "tie":
            if any(inst not in spares for net in pins.values() for inst, _ in nets[net]):
                wired.add(name)
        elif function == "flop":
            if any(pins.get(pin) not in ties for pin in ("D", "RESET_B")) or \
                    len(nets.get(pins.get("Q_N"), [])) > 1:
                wired.add(name)
        else:
            inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
            outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
            if any(net not in ties for net in inputs) or any(len(nets[net]) > 1 for net in outputs):
                wired.add(name)
    mismatches = sorted(wired - set(used_roles)) + sorted(set(used_roles) - wired)
    for name in sorted(wired - set(used_roles)):
        print(f"FAIL {name} is wired in the layout but not listed as used")
    for name in sorted(set(used_roles) - wired):
        print(f"FAIL {name} is listed as used but still on its ties in the layout")

    # DISTANCE TO THE NEAREST UNUSED SPARE
    def centre(name):
        master, x, y, orient = cells[name]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    logic = [name for name, (master, _, _, _) in cells.items()
             if not PHYSICAL.match(master) and not master.startswith("RM_")
             and (name not in spares or name in used_roles)]
    logic_xy = numpy.array([centre(name) for name in logic])
    print(f"SPARE INVENTORY {args.def_file}: {len(spares)} spare cells, {len(used_roles)} used, "
          f"distances from {len(logic)} logic cells")
    print(f"  {'function':9s} {'placed':>6s} {'used':>5s} {'unused':>6s} {'farthest um':>12s}  cell")
    short = []
    for function in FUNCTIONS:
        members = sorted(name for name, kind in spares.items() if kind == function)
        unused = [name for name in members if name not in used_roles]
        if not members:
            fail(f"no spare {function}")
        if not unused:
            print(f"  {function:9s} {len(members):6d} {len(members):5d} {0:6d} {'none left':>12s}")
            short.append(function)
            continue
        unused_xy = numpy.array([centre(name) for name in unused])
        nearest = numpy.full(len(logic), numpy.inf)
        for first in range(0, len(logic), 4096):
            block = logic_xy[first:first + 4096, None, :] - unused_xy[None, :, :]
            nearest[first:first + 4096] = numpy.sqrt((block ** 2).sum(axis=2)).min(axis=1)
        worst = int(nearest.argmax())
        print(f"  {function:9s} {len(members):6d} {len(members) - len(unused):5d} {len(unused):6d} "
              f"{nearest[worst]:12.1f}  {logic[worst]}")
    for name in sorted(used_roles):
        master, x, y, _ = cells[name]
        print(f"  used {name:22s} {master:18s} at {x / units:8.1f} {y / units:8.1f} um"
              f"{'  ' + ' '.join(used_roles[name]) if used_roles[name] else ''}")

    # CHAIN ENDS
    # A chain must not end on a synchronizer's first stage; a used spare flop
    # can be one under its new function, which only the mapping names.
    chain_failures = []
    chain_of = {}
    last = {}
    try:
        with open(args.chains) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 2:
                    fail(f"{args.chains} line {number}: expected a chain and a flop")
                last[words[0]] = unescape(words[1])
                chain_of[unescape(words[1])] = words[0]
    except OSError as error:
        fail(f"cannot read {args.chains}: {error}")
    if not last:
        fail(f"{args.chains} lists no flop")
    for chain in sorted(last, key=lambda chain: int(chain) if chain.isdigit() else chain):
        flop = last[chain]
        roles = used_roles.get(flop, [])
        first_stage = re.search(r"stage1(\[\d+\])?(\$\S*)?$", flop) or \
            any(re.search(r"stage1\b", role) for role in roles)
        if flop in used_roles:
            print(f"  chain {chain} ends on the used spare flop {flop} {' '.join(roles)}")
        if first_stage:
            print(f"FAIL chain {chain} ends on a synchronizer's first stage, {flop}")
            chain_failures.append(chain)
    print(f"  {len(last)} chains checked at their last flop")

    branch_failures = check_branches(args, units, cells, nets, rows, spares, chain_of, centre)

    if misplaced or mismatches or short or chain_failures or branch_failures:
        print(f"SPARE INVENTORY FAILED: {misplaced} mapped pins off their nets, {len(mismatches)} spares wired against the list, "
              f"{len(short)} functions without an unused spare, {len(chain_failures)} chains ending on a first stage, "
              f"{len(branch_failures)} spare branch faults")
        sys.exit(1)
    print("SPARE INVENTORY PASSED")


if __name__ == "__main__":
    main()
