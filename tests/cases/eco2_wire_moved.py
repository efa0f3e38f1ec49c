"""Writes a copy of a DEF whose first held Metal5 segment is moved one track up.

Usage: python3 tests/cases/eco2_wire_moved.py IN.def OUT.def
The wire check must then fail on that net, both as a held net and on Metal5.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = None
in_nets = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("- ") or line.lstrip().startswith("- "):
            current = line.split()[1]
        if in_nets and moved is None and not current.startswith("eco_"):
            match = re.match(r"(\s*(?:\+ ROUTED|NEW) Metal5 \( )(\d+) (\d+)( \) \( \S+ \* \).*)", line)
            if match:
                line = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 2240}{match.group(4)}\n"
                moved = current
        writer.write(line)
if moved is None:
    sys.exit("eco2_wire_moved: no Metal5 segment found")
print(f"moved a Metal5 segment of {moved}")
