"""Macro accesses, clock gating coverage and clock network of a sign-off run, from its activity and netlist."""
import argparse
import collections
import fnmatch
import math
import os
import re
import sys

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import ClockTree, Netlist, fail, is_gate, read_instances, read_liberty, unit_of  # noqa: E402

CONE_LEAVES = 12
CONE_DEPTH = 6
GROUP_ROWS = 60
QUIET = 0.001
MACROS = set()  # cells with a macro power view, filled in main


# ACTIVITY
def read_activity(path):
    # The file ends in the loop that hands the table to the timer; reading stops there.
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                break
            match = line_form.match(line)
            if not match:
                fail(f"{path}:{number}: line not read")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number")
            if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
                fail(f"{path}:{number}: toggles {toggles} or duty {duty} out of range")
            activity[key] = (toggles, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}" if instance else pin
    if key not in activity:
        fail(f"no activity for pin {key}")
    return activity[key]


# BOOLEAN EXPRESSIONS
def parse_expression(text):
    """Liberty function or when string as a nested tuple: ('var', name), ('const', v), (op, ...)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"expression '{text}' not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def conjunction():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        term = primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def primary():
        token = take()
        if token == "(":
            term = either()
            if take() != ")":
                fail(f"expression '{text}' has an open parenthesis")
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"expression '{text}' not read at '{token}'")
        return ("var", token)

    tree = either()
    if position != len(tokens):
        fail(f"expression '{text}' not read to its end")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(term) for term in tree[1:]))


def evaluate(tree, values, mask):
    """Truth table of an expression as a bit mask, the variables given as bit masks."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    terms = [evaluate(term, values, mask) for term in tree[1:]]
    if kind == "not":
        return mask & ~terms[0]
    result = terms[0]
    for term in terms[1:]:
        result = result & term if kind == "and" else result | term if kind == "or" else result ^ term
    return result


def patterns(count):
    """Bit mask of each of count variables over the 2**count assignments."""
    size = 1 << count
    found = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        value = 0
        for start in range(0, size, 2 * block):
            value |= unit << start
        found.append(value)
    return found, (1 << size) - 1


def probability(table, duties):
    """Probability that a truth table over independent variables of the given duties is true."""
    total = 0.0
    for assignment in range(1 << len(duties)):
        if table >> assignment & 1:
            weight = 1.0
            for index, duty in enumerate(duties):
                weight *= duty if assignment >> index & 1 else 1.0 - duty
            total += weight
    return total


def when_probability(text, duty_of):
    tree = parse_expression(text)
    names = sorted(variables(tree))
    values, mask = patterns(len(names))
    table = evaluate(tree, dict(zip(names, values)), mask)
    return probability(table, [duty_of(name) for name in names])


# MACRO VIEWS
def read_macro_power(path):
    """Scalar internal power groups of every pin of a macro view, in pJ, and its leakage in nW."""
    groups = collections.defaultdict(list)
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"{path}: no cell")
    leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
    # Internal power is in capacitance times voltage squared, pJ for 1 pF and 1 V.
    if not (re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
            and re.search(r'voltage_unit\s*:\s*"1V"', text) and re.search(r'leakage_power_unit\s*:\s*"1nW"', text)):
        fail(f"{path}: units are not 1 pF, 1 V and 1 nW")
    pin = None
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)|internal_power\s*\(\s*\)\s*\{", text):
        if match.group(1):
            pin = re.sub(r"\[.*", "", match.group(2))
            continue
        depth, start = 1, match.end()
        end = start
        while depth:
            end += 1
            depth += {"{": 1, "}": -1}.get(text[end - 1], 0)
        body = text[start:end]
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        figures = {}
        for kind in ("rise_power", "fall_power"):
            found = re.search(kind + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([0-9.eE+-]+)"?\s*\)', body)
            if re.search(kind, body) and not found:
                fail(f"{path}: {pin} has a {kind} table that is not a scalar")
            figures[kind] = float(found.group(1)) if found else 0.0
        groups[pin].append((when.group(1) if when else "1", figures["rise_power"], figures["fall_power"]))
    if not groups:
        fail(f"{path}: no internal power")
    return cell.group(1), groups, float(leakage.group(1)) if leakage else 0.0


def macro_section(netlist, tree, activity, macro_views, report, observed):
    print("MACRO ACCESSES")
    print("Accesses a second are MEN's duty times the domain clock's rises. The report prices an access at its clock\n"
          "pin's rises times MEN's duty, so on a gated macro clock it counts fewer accesses than there are.")
    header = (f"{'macro':<44} {'port':>4} {'kind':>5} {'clock MHz':>9} {'MEN duty':>8} {'access/s':>10} "
              f"{'pJ':>6} {'mW':>6} {'priced mW':>9}")
    print(header)
    totals = collections.defaultdict(float)
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if cell not in macro_views:
            continue
        _, groups, leakage = macro_views[cell]
        domain = tree.domain_of.get(name)
        if domain is None:
            fail(f"macro {name} has no traced clock")
        domain_rises = pin_activity(activity, "", domain)[0] / 2

        def duty_of(pin, name=name):
            return pin_activity(activity, name, pin)[1]

        modeled = leakage * 1e-9
        for port in ("A", "B"):
            clock_rises = pin_activity(activity, name, f"{port}_CLK")[0] / 2
            men = duty_of(f"{port}_MEN")
            wen, ren = duty_of(f"{port}_WEN"), duty_of(f"{port}_REN")
            for control in (f"{port}_WEN", f"{port}_REN"):
                if pin_activity(activity, name, control)[0] != 0:
                    fail(f"{name}.{control} toggles, so the access kind is not fixed")
            kind = "write" if wen > 0.5 else "read"
            energy = None
            for when, rise, _ in groups[f"{port}_CLK"]:
                if when_probability(when, lambda pin: {f"{port}_MEN": 1.0, f"{port}_WEN": wen,
                                                       f"{port}_REN": ren}.get(pin, 0.0)) > 0.5:
                    energy = rise
            if energy is None:
                fail(f"{cell}: no clock pin power for an access of port {port}")
            accesses = men * domain_rises
            priced = clock_rises * men * energy * 1e-12
            totals["accesses"] += accesses * energy * 1e-12
            totals["priced"] += priced
            print(f"{name:<44} {port:>4} {kind:>5} {domain_rises / 1e6:>9.2f} {men:>8.4f} {accesses:>10.4g} "
                  f"{energy:>6.2f} {accesses * energy * 1e-9:>6.3f} {priced * 1e3:>9.3f}")

        # Whole macro as the report prices it, to compare with the instance report
        for pin_base, entries in groups.items():
            bits = [pin for pin in pins if re.sub(r"\[.*", "", pin) == pin_base]
            for bit in bits:
                toggles, _ = pin_activity(activity, name, bit)
                for when, rise, fall in entries:
                    weight = when_probability(when, duty_of)
                    if pin_base.endswith("_CLK"):
                        modeled += weight * toggles / 2 * rise * 1e-12
                    else:
                        modeled += weight * toggles / 2 * (rise + fall) * 1e-12
        totals["modeled"] += modeled
        if report is not None:
            if name not in report:
                fail(f"macro {name} is not in the instance report")
            totals["report"] += report[name][3]
            print(f"{'':<44} model of the report {modeled * 1e3:.3f} mW, instance report {report[name][3] * 1e3:.3f} mW")
    print(f"all macros: accesses at the kit's energies {totals['accesses'] * 1e3:.2f} mW, as priced "
          f"{totals['priced'] * 1e3:.2f} mW, whole model {totals['modeled'] * 1e3:.2f} mW"
          + (f", instance report {totals['report'] * 1e3:.2f} mW" if report is not None else ""))

    if observed:
        print()
        print("OBSERVED ACCESSES (observer in the workload run)")
        print(f"{'macro':<44} {'kind':<13} {'reads':>7} {'of zero':>7} {'writes':>7} {'same':>7} {'same/s':>10} "
              f"{'write pJ':>8} {'same mW':>8}")
        names = {"0": "count", "1": "readout", "2": "reset clear"}
        for path, kinds in sorted(observed["counts"].items()):
            instance = observed_macro(path)
            if instance not in netlist.instances:
                fail(f"observed macro {instance} is not in the netlist")
            cell = netlist.instances[instance][0]
            write_energy = next(rise for when, rise, _ in macro_views[cell][1]["B_CLK"]
                                if parse_expression(when) == parse_expression("B_MEN & B_WEN & !B_REN"))
            seconds = observed["time_ns"][path] * 1e-9
            for kind, figures in sorted(kinds.items()):
                label = names[kind] if "g_rmw" in path else {"0": "write-back", "2": "profile clear"}[kind]
                rate = figures["write_same"] / seconds
                print(f"{instance:<44} {label:<13} {figures['reads']:>7} {figures['read_zero']:>7} "
                      f"{figures['writes']:>7} {figures['write_same']:>7} {rate:>10.4g} {write_energy:>8.2f} "
                      f"{rate * write_energy * 1e-9:>8.3f}")
    print()


def observed_macro(path):
    """Macro of an observer: one per memory (u_power_observer) or one per half of a split HIST memory."""
    unit, observer = re.sub(r"^[^.]+\.dut\.", "", path).rsplit(".", 1)
    halves = {"u_power_observer": "", "u_power_observer_lo": ".u_lo", "u_power_observer_hi": ".u_hi"}
    if observer not in halves:
        fail(f"observer {path} names no macro")
    return f"{unit}.u_sram{halves[observer]}.u_macro"


def read_observed(path):
    found = {"counts": collections.defaultdict(dict), "time_ns": {}}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("POWER_OBSERVER "):
                continue
            words = line.split()
            if len(words) == 6 and words[2] == "cycles":
                found["time_ns"][words[1]] = float(words[5])
            elif len(words) == 14 and words[2] == "kind":
                found["counts"][words[1]][words[3]] = {words[k]: int(words[k + 1]) for k in range(4, 14, 2)}
            else:
                fail(f"{path}: observer line not read: {line.strip()}")
    if not found["counts"] or set(found["counts"]) != set(found["time_ns"]):
        fail(f"{path}: no complete observer counts")
    return found


# CLOCK GATES
def root_gates(tree):
    """The first gate of each domain that reaches more than half of its clock pins."""
    roots = set()
    for domain in tree.domains:
        whole = len(tree.below(domain))
        for name, (source_domain, _, _, gate) in tree.node.items():
            if source_domain == domain and gate is None and is_gate(tree.netlist, name) \
                    and len(tree.below(name)) > whole / 2:
                roots.add(name)
    return roots


def gate_section(netlist, tree, activity, report, unit_name):
    print("CLOCK GATES")
    roots = root_gates(tree)
    print(f"{'gate':<52} {'domain':<8} {'GATE duty':>9} {'registers':>9} {'macros':>6} {'units':<28} "
          f"{'register mW':>11} {'clock mW':>8}")
    gated_registers = set()
    summary = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    for name in sorted(name for name in tree.node if is_gate(netlist, name)):
        sinks = [sink for sink, _ in tree.below(name)]
        own = [sink for sink in sinks if own_gate(tree, sink) == name]
        registers = [sink for sink in own if netlist.instances[sink][0] not in MACROS]
        macros = [sink for sink in own if netlist.instances[sink][0] in MACROS]
        if name not in roots:
            gated_registers.update(registers)
        units = collections.Counter(unit_name(sink) for sink in own)
        register_power = sum(report[sink][3] for sink in registers) if report else 0.0
        clock_power = sum(report[cell][3] for cell in clock_cells_below(tree, name)) if report else 0.0
        duty = pin_activity(activity, name, "GATE")[1]
        print(f"{name:<52} {tree.node[name][0]:<8} {duty:>9.4f} {len(registers):>9} {len(macros):>6} "
              f"{','.join(sorted(units)):<28} {register_power * 1e3:>11.3f} {clock_power * 1e3:>8.3f}")
        key = re.sub(r"\[\d+\]", "[*]", name)
        for index, value in enumerate((1, len(registers), len(macros), duty, register_power, clock_power)):
            summary[key][index] += value
    print(f"{'gates of one kind':<52} {'count':>5} {'registers':>9} {'macros':>6} {'mean duty':>9} "
          f"{'register mW':>11} {'clock mW':>8}")
    for key, (count, registers, macros, duty, register_power, clock_power) in sorted(summary.items()):
        print(f"{key:<52} {count:>5} {registers:>9} {macros:>6} {duty / count:>9.4f} {register_power * 1e3:>11.3f} "
              f"{clock_power * 1e3:>8.3f}")
    print(f"root gates: {', '.join(sorted(roots))}; registers behind another gate: {len(gated_registers)} "
          f"of {sum(1 for sink in tree.domain_of if netlist.instances[sink][0] not in MACROS)}")
    print()
    return roots, gated_registers


def own_gate(tree, sink):
    """Nearest clock gate above a clock pin's instance."""
    if not hasattr(tree, "source_of"):
        tree.source_of = {}
        for (name, _), source in tree.sink_of.items():
            tree.source_of.setdefault(name, source)
    source = tree.source_of[sink]
    return tree.gate_of(source) if source in tree.node else None


def clock_cells_below(tree, name):
    found = [name]
    for child in tree.children.get(name, []):
        found.extend(clock_cells_below(tree, child))
    return found


# LOAD ENABLES
def load_enable(netlist, activity, register, combinational):
    """Probability that a free-clock register holds its value, if its D is a function that can pass its own Q."""
    cell, pins = netlist.instances[register]
    q_nets = {pins.get("Q"): False, pins.get("Q_N"): True}
    q_nets.pop(None, None)
    leaves = [pins["D"]]
    expanded = {}
    depth = {pins["D"]: 0}
    known_paths = {}

    def reaches_q(net, level):
        """Whether the own Q can be reached from a net within the cone's depth."""
        if net in q_nets:
            return True
        if (net, level) not in known_paths:
            driver = netlist.driver.get(net)
            found = False
            if driver and driver[0] in combinational and level < CONE_DEPTH:
                driver_cell, driver_pins = netlist.instances[driver[0]]
                function = netlist.pin_info(driver_cell, driver[1]).get("function")
                if function:
                    found = any(reaches_q(driver_pins[pin], level + 1)
                                for pin in sorted(variables(parse_expression(function))))
            known_paths[(net, level)] = found
        return known_paths[(net, level)]

    # Nets on a path to the own Q are expanded first, so that a hold mux is found before the cut.
    while True:
        candidates = []
        for net in leaves:
            if net in q_nets or net in expanded:
                continue
            driver = netlist.driver.get(net)
            if not driver or not driver[0] or driver[0] not in combinational or depth[net] >= CONE_DEPTH:
                continue
            driver_cell, driver_pins = netlist.instances[driver[0]]
            function = netlist.pin_info(driver_cell, driver[1]).get("function")
            if not function:
                continue
            inputs = {pin: driver_pins[pin] for pin in sorted(variables(parse_expression(function)))}
            added = len(set(inputs.values()) - set(leaves))
            candidates.append((not reaches_q(net, depth[net]), added, depth[net], net, function, inputs))
        fitting = sorted(item for item in candidates if len(leaves) - 1 + item[1] <= CONE_LEAVES)
        if not fitting:
            break
        _, added, level, net, function, inputs = fitting[0]
        expanded[net] = (parse_expression(function), inputs)
        leaves.remove(net)
        for value in inputs.values():
            depth[value] = min(depth.get(value, level + 1), level + 1)
            if value not in leaves:
                leaves.append(value)
    own = [net for net in leaves if net in q_nets]
    if not own:
        return None
    others = [net for net in leaves if net not in q_nets]
    values, mask = patterns(len(others) + 1)
    q_value = values[0]
    known = {net: values[index + 1] for index, net in enumerate(others)}
    for net, inverted in q_nets.items():
        known[net] = (mask & ~q_value) if inverted else q_value

    def table(net):
        if net in known:
            return known[net]
        tree, inputs = expanded[net]
        known[net] = evaluate(tree, {pin: table(value) for pin, value in inputs.items()}, mask)
        return known[net]

    function = table(pins["D"])
    size = 1 << (len(others) + 1)
    bits = numpy.unpackbits(numpy.frombuffer(function.to_bytes(max(size // 8, 1), "little"), dtype=numpy.uint8),
                            bitorder="little")[:size].astype(bool)
    # Q is the lowest variable, so even entries have Q = 0. Hold where D follows Q.
    hold = bits[1::2] & ~bits[0::2]
    if not hold.any():
        return 0.0
    weights = numpy.ones(1)
    for net in others:
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} in the D cone of {register} has no driver")
        duty = pin_activity(activity, driver[0], driver[1])[1]
        weights = numpy.concatenate([weights * (1 - duty), weights * duty])
    return min(1.0, float(weights[hold].sum()))


def enable_section(netlist, tree, activity, report, unit_name, gated, group_rows):
    print("FREE-CLOCK REGISTERS AND LOAD ENABLES")
    print(f"A load-enable register has a D that passes its own Q for some values of the other leaves of its D cone\n"
          f"(at most {CONE_LEAVES} leaves, {CONE_DEPTH} levels). P(load) is 1 - P(hold) with the cone's leaves taken as\n"
          f"independent at their duty. The enable gain is each register's internal power and its share of its leaf's\n"
          f"power, times P(hold), for a gate that opens only on a load. The bound gain takes every free-clock register\n"
          f"and a gate that opens only when Q changes (Q's changes a clock cycle). Quiet registers change in fewer\n"
          f"than {QUIET:.1%} of the cycles. No gate cell is counted.")
    registers = [sink for sink in tree.domain_of if netlist.instances[sink][0] not in MACROS]
    combinational = {name for name in netlist.instances if name not in tree.node and name not in tree.domain_of}
    leaf_share = {}
    for source, sinks in tree.sinks.items():
        if source in tree.node and report:
            for sink, _ in sinks:
                leaf_share[sink] = report[source][3] / len(sinks)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_group = collections.defaultdict(lambda: collections.defaultdict(float))
    for register in registers:
        unit = unit_name(register)
        row = by_unit[unit]
        if register in gated:
            row["gated"] += 1
            continue
        hold = load_enable(netlist, activity, register, combinational)
        domain = tree.domain_of[register]
        cycles = pin_activity(activity, "", domain)[0] / 2
        changes = min(1.0, pin_activity(activity, register, "Q")[0] / cycles)
        internal = report[register][0] if report else 0.0
        power = report[register][3] if report else 0.0
        clocked = internal + leaf_share.get(register, 0.0)
        group = re.sub(r"\[\d+\]|\$.*", "", register)
        entry = by_group[(group, domain)]
        for counted in (row, entry):
            counted["free"] += 1
            counted["power"] += power
            counted["changes"] += changes
            counted["bound gain"] += clocked * (1 - changes)
            if changes < QUIET:
                counted["quiet"] += 1
                counted["quiet gain"] += clocked * (1 - changes)
        if hold is None:
            row["no feedback"] += 1
            continue
        if hold == 0.0:
            row["feedback, no hold"] += 1
            continue
        for counted in (row, entry):
            counted["enable"] += 1
            counted["P(load) sum"] += 1 - hold
            counted["enable power"] += power
            counted["gain"] += clocked * hold
    print(f"{'unit':<26} {'gated':>6} {'free':>6} {'enable':>6} {'no hold':>7} {'no fb':>6} {'P(load)':>7} "
          f"{'enable mW':>9} {'gain mW':>8} {'free mW':>8} {'changes':>7} {'bound mW':>8} {'quiet':>5} {'quiet mW':>8}")
    for unit in sorted(by_unit, key=lambda key: -by_unit[key]["bound gain"]):
        row = by_unit[unit]
        mean = row["P(load) sum"] / row["enable"] if row["enable"] else 0.0
        change = row["changes"] / row["free"] if row["free"] else 0.0
        print(f"{unit:<26} {row['gated']:>6.0f} {row['free']:>6.0f} {row['enable']:>6.0f} "
              f"{row['feedback, no hold']:>7.0f} {row['no feedback']:>6.0f} {mean:>7.3f} "
              f"{row['enable power'] * 1e3:>9.3f} {row['gain'] * 1e3:>8.3f} {row['power'] * 1e3:>8.3f} "
              f"{change:>7.3f} {row['bound gain'] * 1e3:>8.3f} {row['quiet']:>5.0f} {row['quiet gain'] * 1e3:>8.3f}")
    whole = {key: sum(row[key] for row in by_unit.values())
             for key in ("gated", "free", "enable", "enable power", "gain", "power", "bound gain", "quiet",
                         "quiet gain")}
    print(f"{'all':<26} {whole['gated']:>6.0f} {whole['free']:>6.0f} {whole['enable']:>6.0f} {'':>7} {'':>6} {'':>7} "
          f"{whole['enable power'] * 1e3:>9.3f} {whole['gain'] * 1e3:>8.3f} {whole['power'] * 1e3:>8.3f} {'':>7} "
          f"{whole['bound gain'] * 1e3:>8.3f} {whole['quiet']:>5.0f} {whole['quiet gain'] * 1e3:>8.3f}")
    print()
    print(f"{'register group':<44} {'domain':<8} {'count':>5} {'enable':>6} {'P(load)':>7} {'changes':>7} "
          f"{'power mW':>8} {'gain mW':>8} {'bound mW':>8}")
    for (group, domain), entry in sorted(by_group.items(), key=lambda item: -item[1]["bound gain"])[:group_rows]:
        mean = entry["P(load) sum"] / entry["enable"] if entry["enable"] else float("nan")
        print(f"{group:<44} {domain:<8} {entry['free']:>5.0f} {entry['enable']:>6.0f} {mean:>7.3f} "
              f"{entry['changes'] / entry['free']:>7.3f} {entry['power'] * 1e3:>8.3f} {entry['gain'] * 1e3:>8.3f} "
              f"{entry['bound gain'] * 1e3:>8.3f}")
    print()


# CLOCK NETWORK
def read_placement(path):
    places = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[re.sub(r"\\(.)", r"\1", match.group(1))] = (int(match.group(2)), int(match.group(3)))
    units = 1000
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not places:
        fail(f"{path}: no placed component")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def clock_section(netlist, tree, activity, report, places):
    print("CLOCK NETWORK")
    for domain in tree.domains:
        cells = [name for name, node in tree.node.items() if node[0] == domain]
        gates = [name for name in cells if is_gate(netlist, name)]
        leaves = [name for name in cells if tree.sinks.get(name)]
        sinks = tree.below(domain)
        levels = collections.Counter(tree.node[name][2] for name in cells)
        power = sum(report[name][3] for name in cells) if report else 0.0
        rises = pin_activity(activity, "", domain)[0] / 2
        print(f"{domain}: {rises / 1e6:.2f} MHz, {len(sinks)} clock pins, {len(cells)} clock cells "
              f"({len(gates)} gates, {len(cells) - len(gates)} buffers and inverters), {len(leaves)} leaves, "
              f"{max(levels) if levels else 0} levels, {power * 1e3:.3f} mW")
        direct = tree.sinks.get(domain, [])
        if direct:
            print(f"  clock pins on the port net itself: {len(direct)}")
        # Drivers from the port down to the first branch of the tree below the root gate
        top = [name for name in cells if levels[tree.node[name][2]] <= 4]
        for name in sorted(top, key=lambda key: (tree.node[key][2], key)):
            print(f"  level {tree.node[name][2]} {name} ({netlist.instances[name][0]}) from {tree.node[name][1]}: "
                  f"{len(tree.children.get(name, []))} clock cells, {len(tree.sinks.get(name, []))} clock pins")
        for level in sorted(levels):
            at_level = [name for name in cells if tree.node[name][2] == level]
            kinds = collections.Counter(netlist.instances[name][0] for name in at_level)
            level_power = sum(report[name][3] for name in at_level) if report else 0.0
            print(f"  level {level:>2}: {len(at_level):>5} cells, {level_power * 1e3:>7.3f} mW, "
                  + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()))
        fanout = collections.Counter(len(tree.sinks[name]) for name in leaves)
        bins = [(1, 1), (2, 3), (4, 5), (6, 7), (8, 8), (9, 12), (13, 10 ** 9)]
        histogram = []
        for low, high in bins:
            count = sum(value for key, value in fanout.items() if low <= key <= high)
            label = str(low) if low == high else (f"{low}-{high}" if high < 10 ** 9 else f">{low - 1}")
            histogram.append(f"{label}: {count}")
        print(f"  leaf fanout (clock pins a leaf): {', '.join(histogram)}; mean "
              f"{sum(len(tree.sinks[name]) for name in leaves) / max(len(leaves), 1):.2f}")
        by_gate = collections.defaultdict(list)
        for name in leaves:
            by_gate[tree.gate_of(name)].append(name)
        print(f"  {'leaves by the gate above':<50} {'leaves':>6} {'pins':>6} {'ideal':>5} {'leaf mW':>8} "
              f"{'internal':>8} {'pin um':>7}")
        for gate in sorted(by_gate, key=lambda key: -len(by_gate[key])):
            group = by_gate[gate]
            pins = sum(len(tree.sinks[name]) for name in group)
            group_power = sum(report[name][3] for name in group) if report else 0.0
            internal = sum(report[name][0] for name in group) if report else 0.0
            distance = ""
            if places:
                lengths = [abs(places[name][0] - places[sink][0]) + abs(places[name][1] - places[sink][1])
                           for name in group for sink, _ in tree.sinks[name]
                           if name in places and sink in places and netlist.instances[sink][0] not in MACROS]
                distance = f"{sum(lengths) / len(lengths):>7.1f}" if lengths else f"{'-':>7}"
            print(f"  {gate or '(no gate)':<50} {len(group):>6} {pins:>6} {math.ceil(pins / 8):>5} "
                  f"{group_power * 1e3:>8.3f} {internal * 1e3:>8.3f} {distance}")
        other = [load for source, loads in tree.other.items()
                 if (source == domain or tree.node.get(source, (None,))[0] == domain) for load in loads]
        if other:
            print(f"  non-clock loads of the clock network: {len(other)} "
                  + ", ".join(f"{name}.{pin}" if name else pin for name, pin in other[:6]))
    print()


def macro_clock_section(netlist, tree, activity, report):
    print("MACRO CLOCKS")
    print("A macro's own branch is its gate and every clock cell above it that drives no other clock pin. Stopped is\n"
          "the share of the domain's rises that the gate holds back from the macro.")
    print(f"{'macro':<48} {'gate duty':>9} {'MHz':>7} {'stopped':>7} {'level':>5} {'branch':>6} {'branch mW':>9} "
          f"{'fed from':<32} cells")
    for name, (cell, _) in sorted(netlist.instances.items()):
        if cell not in MACROS:
            continue
        sources = {tree.sink_of.get((name, pin)) for pin in ("A_CLK", "B_CLK")}
        if len(sources) != 1 or None in sources:
            fail(f"macro {name} has its two clock pins on {len(sources - {None})} clock nets")
        source = sources.pop()
        if source not in tree.node:
            fail(f"macro {name} is clocked straight from the port {source}")
        branch = []
        node = source
        while node in tree.node and {sink for sink, _ in tree.below(node)} == {name}:
            branch.append(node)
            node = tree.node[node][1]
        gate = tree.gate_of(source)
        duty = pin_activity(activity, gate, "GATE")[1] if gate else 1.0
        rises = pin_activity(activity, name, "A_CLK")[0] / 2
        domain_rises = pin_activity(activity, "", tree.domain_of[name])[0] / 2
        power = sum(report[cell_name][3] for cell_name in branch) if report else 0.0
        kinds = collections.Counter(netlist.instances[cell_name][0] for cell_name in branch)
        print(f"{name:<48} {duty:>9.4f} {rises / 1e6:>7.2f} {1 - rises / domain_rises:>7.1%} "
              f"{tree.node[source][2]:>5} {len(branch):>6} {power * 1e3:>9.4f} {node:<32} "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print()


def price_section(netlist, tree, report, patterns_wanted):
    print("REGISTER SETS")
    print("Internal power and the share of the leaf buffer's power of each register, the part that a gate saves.")
    print(f"{'registers':<60} {'count':>5} {'power mW':>8} {'internal mW':>11} {'leaf share mW':>13}")
    leaf_share = {}
    for source, sinks in tree.sinks.items():
        if source in tree.node:
            for sink, _ in sinks:
                leaf_share[sink] = report[source][3] / len(sinks)
    for pattern in patterns_wanted:
        hits = [name for name in tree.domain_of if fnmatch.fnmatchcase(name, pattern)
                and netlist.instances[name][0] not in MACROS]
        if not hits:
            fail(f"no register matches {pattern}")
        print(f"{pattern:<60} {len(hits):>5} {sum(report[name][3] for name in hits) * 1e3:>8.3f} "
              f"{sum(report[name][0] for name in hits) * 1e3:>11.3f} "
              f"{sum(leaf_share.get(name, 0.0) for name in hits) * 1e3:>13.3f}")
    print()


def show_section(activity, report, patterns_wanted):
    print("PINS")
    for pattern in patterns_wanted:
        hits = sorted(key for key in activity if fnmatch.fnmatchcase(key, pattern))
        if not hits:
            fail(f"no pin matches {pattern}")
        for key in hits:
            toggles, duty = activity[key]
            instance = key.rsplit(".", 1)[0]
            power = f"  instance {report[instance][3] * 1e6:.3f} uW" if report and instance in report else ""
            print(f"{key:<70} toggles/s {toggles:>11.4g} duty {duty:.5f}{power}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Macro accesses, gating coverage and clock network of a run.")
    parser.add_argument("--activity", required=True, help="build/signoff/NAME/activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist, build/signoff/NAME/layout/final.v")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty view of the cells or a macro")
    parser.add_argument("--instances", help="the run's power/instances.tsv, to price registers and clock cells")
    parser.add_argument("--def", dest="placement", help="final DEF, for distances from leaves to their pins")
    parser.add_argument("--observed", help="log of the workload run with the power observer bound in")
    parser.add_argument("--write-observer", help="write the observer's SystemVerilog to this file and stop")
    parser.add_argument("--show", action="append", default=[], help="print the activity of pins matching a glob")
    parser.add_argument("--group-rows", type=int, default=GROUP_ROWS, help="register groups listed")
    parser.add_argument("--price", action="append", default=[], help="price the registers matching a glob")
    parser.add_argument("--sections", default="macros,gates,enables,clock",
                        help="comma-separated: macros, gates, enables, clock")
    arguments = parser.parse_args()

    if arguments.write_observer:
        with open(arguments.write_observer, "w") as stream:
            stream.write(OBSERVER)
        return
    activity = read_activity(arguments.activity)
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    macro_views = {}
    for path in arguments.liberty:
        text = open(path).read(200000)
        if "A_MEN" in text:
            name, groups, leakage = read_macro_power(path)
            macro_views[name] = (name, groups, leakage)
    MACROS.update(macro_views)
    report = None
    if arguments.instances:
        report = {name: figures for name, _, figures in read_instances(arguments.instances)}
        missing = [name for name in netlist.instances if name not in report]
        if missing:
            fail(f"{len(missing)} netlist instances are not in the instance report, {missing[0]} first")
    tree = ClockTree(netlist)

    def unit_name(name):
        return unit_of(name) or "top"

    sections = set(arguments.sections.split(","))
    unknown = sections - {"macros", "gates", "enables", "clock"}
    if unknown:
        fail(f"unknown sections {sorted(unknown)}")
    observed = read_observed(arguments.observed) if arguments.observed else None
    if "macros" in sections:
        missing = {cell for cell, _ in netlist.instances.values() if cell.startswith("RM_")} - set(macro_views)
        if missing:
            fail(f"no macro view given for {sorted(missing)}")
        macro_section(netlist, tree, activity, macro_views, report, observed)
    roots, gated = gate_section(netlist, tree, activity, report, unit_name) if sections & {"gates", "enables"} \
        else (root_gates(tree), set())
    if "enables" in sections:
        enable_section(netlist, tree, activity, report, unit_name, gated, arguments.group_rows)
    if "clock" in sections:
        places = read_placement(arguments.placement) if arguments.placement else None
        clock_section(netlist, tree, activity, report, places)
        macro_clock_section(netlist, tree, activity, report)
    if arguments.price:
        if report is None:
            fail("--price needs --instances")
        price_section(netlist, tree, report, arguments.price)
    if arguments.show:
        show_section(activity, report, arguments.show)


# OBSERVER
# It is bound into the RTL of the workload run, never into the locked testbench files. It reads the macro
# models' arrays at the write edge, before the write lands, so "same" means the word already held the value.
OBSERVER = r"""package power_observer_pkg;
  bit hist_cleared;
endpackage

module power_observer_clear (
  input logic clk,
  input logic clear_done
);
  always @(posedge clk)
    power_observer_pkg::hist_cleared <= clear_done;
endmodule

module power_observer_hist (
  input logic        clk,
  input logic        a_men,
  input logic        read_valid,
  input logic [31:0] a_word,
  input logic        b_men,
  input logic        write_valid,
  input logic [31:0] b_old,
  input logic [31:0] b_new
);
  // kinds: 0 count, 1 readout, 2 reset clear
  longint reads[3], read_zero[3], writes[3], write_same[3], write_zero_on_zero[3], cycles;
  int kind;
  string where;

  always @(posedge clk) begin
    cycles++;
    if (a_men) begin
      kind = read_valid ? 0 : (power_observer_pkg::hist_cleared ? 1 : 2);
      reads[kind]++;
      if (a_word == 32'd0) read_zero[kind]++;
    end
    if (b_men) begin
      kind = write_valid ? 0 : (power_observer_pkg::hist_cleared ? 1 : 2);
      writes[kind]++;
      if (b_old === b_new) write_same[kind]++;
      if (b_old === 32'd0 && b_new === 32'd0) write_zero_on_zero[kind]++;
    end
  end

  // Take the path outside the loop, since Verilator adds the loop's own scope to %m inside it.
  final begin
    $display("POWER_OBSERVER %m cycles %0d time_ns %0.3f", cycles, $realtime);
    where = $sformatf("%m");
    foreach (reads[k])
      $display("POWER_OBSERVER %s kind %0d reads %0d read_zero %0d writes %0d write_same %0d write_zero_on_zero %0d",
               where, k, reads[k], read_zero[k], writes[k], write_same[k], write_zero_on_zero[k]);
  end
endmodule

module power_observer_prof (
  input logic        clk,
  input logic        read_en,
  input logic        write_en,
  input logic        clear,
  input logic [31:0] old_word,
  input logic [31:0] new_word
);
  // kinds: 0 write-back, 2 profile clear
  longint reads, writes[3], write_same[3], cycles;
  logic clear_q = 1'b0;
  int kind;

  always @(posedge clk) begin
    cycles++;
    if (read_en) reads++;
    if (write_en) begin
      kind = clear_q ? 2 : 0;
      writes[kind]++;
      if (old_word === new_word) write_same[kind]++;
    end
    clear_q <= clear;
  end

  final begin
    $display("POWER_OBSERVER %m cycles %0d time_ns %0.3f", cycles, $realtime);
    $display("POWER_OBSERVER %m kind 0 reads %0d read_zero 0 writes %0d write_same %0d write_zero_on_zero 0",
             reads, writes[0], write_same[0]);
    $display("POWER_OBSERVER %m kind 2 reads 0 read_zero 0 writes %0d write_same %0d write_zero_on_zero 0",
             writes[2], write_same[2]);
  end
endmodule

bind scr_hist_readout power_observer_clear u_power_observer (.clk(clk), .clear_done(clear_done));

// One observer for each 512x32 half of a HIST memory
bind scr_hist_rmw power_observer_hist u_power_observer_lo (
  .clk         (clk),
  .a_men       (a_men & ~a_addr[9]),
  .read_valid  (read_valid),
  .a_word      (u_sram.u_lo.u_macro.u_array.words[a_addr[8:0]]),
  .b_men       (b_men & ~b_addr[9]),
  .write_valid (write_valid),
  .b_old       (u_sram.u_lo.u_macro.u_array.words[b_addr[8:0]]),
  .b_new       (write_word)
);

bind scr_hist_rmw power_observer_hist u_power_observer_hi (
  .clk         (clk),
  .a_men       (a_men & a_addr[9]),
  .read_valid  (read_valid),
  .a_word      (u_sram.u_hi.u_macro.u_array.words[a_addr[8:0]]),
  .b_men       (b_men & b_addr[9]),
  .write_valid (write_valid),
  .b_old       (u_sram.u_hi.u_macro.u_array.words[b_addr[8:0]]),
  .b_new       (write_word)
);

bind scr_trk_prof_lane power_observer_prof u_power_observer (
  .clk      (clk),
  .read_en  (port_read_en),
  .write_en (port_write_en),
  .clear    (clear),
  .old_word (u_sram.u_macro.u_array.words[port_write_addr]),
  .new_word (port_write_data)
);
"""


if __name__ == "__main__":
    main()
