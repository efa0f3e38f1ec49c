"""Power of a sign-off run by group: macros, clock network, registers and combinational cells."""
import csv
import sys

# GROUPS
# Clock network: the tree's buffers and the clock gates. Registers: scan flops and latches.
def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if instance.startswith(("clkbuf_", "clk_hist_trunk", "clk_hist_spine_", "lead_buffer_")) or "lgcp" in cell:
        return "clock network"
    if cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dll", "sg13g2_dlh")):
        return "registers"
    return "combinational"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py build/signoff/NAME/power/instances.tsv")
    totals = {}
    counts = {}
    with open(sys.argv[1]) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if rows.fieldnames is None or not expected <= set(rows.fieldnames):
            sys.exit(f"power_groups.py: {sys.argv[1]} lacks the columns {sorted(expected)}")
        for row in rows:
            if row["cell"].startswith(("sg13g2_fill_", "sg13g2_decap_")):
                continue
            group = group_of(row["instance"], row["cell"])
            figures = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            totals[group] = [a + b for a, b in zip(totals.get(group, [0.0] * 4), figures)]
            counts[group] = counts.get(group, 0) + 1
    if not totals:
        sys.exit(f"power_groups.py: no instance in {sys.argv[1]}")
    whole = sum(value[3] for value in totals.values())
    print(f"{'group':<15} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9} {'share':>6}")
    for group in ("macros", "clock network", "registers", "combinational"):
        internal, switching, leakage, total = totals.get(group, [0.0] * 4)
        print(f"{group:<15} {counts.get(group, 0):>7} {internal * 1e3:>12.2f} {switching * 1e3:>13.2f} "
              f"{leakage * 1e3:>11.3f} {total * 1e3:>9.2f} {100 * total / whole:>5.1f}%")
    print(f"{'total':<15} {sum(counts.values()):>7} {'':>12} {'':>13} {'':>11} {whole * 1e3:>9.2f}")


if __name__ == "__main__":
    main()
