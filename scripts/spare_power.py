"""Power of the spare cells, their clock gates and the clock cells that serve them alone."""
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import group_of  # noqa: E402
from power_units import GROUPS, PHYSICAL, ClockTree, Netlist, fail, read_instances, read_liberty  # noqa: E402

SPARE_CELL = re.compile(r"^spare_\d+_[a-z0-9]+$")
SPARE_FLOP = re.compile(r"^spare_\d+_flop\d+$")
SPARE_GATE = re.compile(r"^spare_gate_\w+_(sw|se|nw|ne)(_\w+)?$")
PARTS = ("spare cells", "spare clock gates", "spare clock cells")


def main():
    parser = argparse.ArgumentParser(description="Power of the spares from a sign-off instance report.")
    parser.add_argument("instances", help="build/signoff/NAME/power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist of the same run (layout/final.v)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty view of the cells or a macro")
    parser.add_argument("--limit-mw", type=float, default=0.4)
    arguments = parser.parse_args()

    rows = [row for row in read_instances(arguments.instances) if not row[1].startswith(PHYSICAL)]
    power = {name: figures for name, _, figures in rows}
    group = {name: group_of(name, cell) for name, cell, _ in rows}
    netlist = Netlist(arguments.netlist, read_liberty(arguments.liberty))
    missing = sorted(set(power) - set(netlist.instances))
    if missing:
        fail(f"{len(missing)} instances of the report are not in the netlist, {missing[0]} first")
    unlisted = sorted(name for name in netlist.instances
                      if (SPARE_CELL.match(name) or SPARE_GATE.match(name)) and name not in power)
    if unlisted:
        fail(f"{len(unlisted)} spare cells of the netlist have no power in the report, {unlisted[0]} first")

    # SPARE CELLS AND GATES
    part = {}
    for name in power:
        if SPARE_CELL.match(name):
            part[name] = "spare cells"
        elif SPARE_GATE.match(name):
            part[name] = "spare clock gates"
    spare_flops = {name for name in part if SPARE_FLOP.match(name)}
    if not spare_flops:
        fail(f"{arguments.instances}: no spare flop (spare_N_flopK)")
    spare_clocked = {name for name in part if netlist.instances[name][0].startswith("sg13g2_sdfrbp")}

    # CLOCK CELLS
    # A clock cell counts as the spares' when every clock pin below it is a
    # spare flop's or a spare gate's enable flop's. One that also serves other
    # registers is listed with the spares' share of it, which the limit
    # leaves out.
    tree = ClockTree(netlist)
    unclocked = sorted(spare_flops - set(tree.domain_of))
    if unclocked:
        fail(f"{len(unclocked)} spare flops are on no traced clock, {unclocked[0]} first")
    shared_count = 0
    shared_share = 0.0
    for name in tree.node:
        if name not in power:
            fail(f"clock cell {name} of the netlist has no power in the report")
        sinks = [sink for sink, _ in tree.below(name)]
        spare_sinks = sum(1 for sink in sinks if sink in spare_clocked)
        if not spare_sinks or name in part:
            continue
        if spare_sinks == len(sinks):
            part[name] = "spare clock cells"
        else:
            shared_count += 1
            shared_share += power[name][3] * spare_sinks / len(sinks)

    # TABLE
    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, kind in part.items():
        totals[kind][group[name]] += power[name][3]
        counts[kind] += 1
    whole = sum(figures[3] for figures in power.values())
    spares = sum(sum(totals[kind].values()) for kind in PARTS)
    gates = sorted(name for name in part if SPARE_GATE.match(name) and "lgcp" in netlist.instances[name][0])
    print(f"SPARE POWER {arguments.instances}: {len(spare_flops)} spare flops, {len(gates)} spare clock gates")
    print(f"  {'part':<18} {'cells':>6} " + " ".join(f"{name:>13}" for name in GROUPS) + f" {'total mW':>9}")
    for kind in PARTS:
        figures = " ".join(f"{totals[kind][name] * 1e3:>13.4f}" for name in GROUPS)
        print(f"  {kind:<18} {counts[kind]:>6} {figures} {sum(totals[kind].values()) * 1e3:>9.4f}")
    figures = " ".join(f"{sum(totals[kind][name] for kind in PARTS) * 1e3:>13.4f}" for name in GROUPS)
    print(f"  {'spares':<18} {sum(counts.values()):>6} {figures} {spares * 1e3:>9.4f}")
    print(f"  clock cells shared with other registers: {shared_count}, the spares' share of them "
          f"{shared_share * 1e3:.4f} mW (not counted)")
    print(f"  block {whole * 1e3:.3f} mW, spares {100 * spares / whole:.2f} %")
    if spares * 1e3 > arguments.limit_mw:
        print(f"SPARE POWER FAILED: {spares * 1e3:.3f} mW, above the limit of {arguments.limit_mw:.3f} mW")
        sys.exit(1)
    print(f"SPARE POWER PASSED: {spares * 1e3:.3f} mW, within the limit of {arguments.limit_mw:.3f} mW")


if __name__ == "__main__":
    main()
