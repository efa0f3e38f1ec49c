# Copies a floorplan or placed DEF off one target of the floorplan check: 'die'
# grows the die by one margin (10.08 um) to the east with the rows and macros
# where they were, 'flops' gives every sg13g2_sdfrbp_1 drive 2, which adds
# 0.96 x 3.78 um2 a flop, about 27,000 um2 or 0.7 points of utilization.
# Usage: python3 tests/cases/floorplan_off_target.py IN.def OUT.def die|flops
import re
import sys

source, target, fault = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

if fault == "die":
    pattern = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no rectangular DIEAREA in {source}")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
    width = int(match.group(1)) + round(10.08 * units)
    text = pattern.sub(f"DIEAREA ( 0 0 ) ( {width} {match.group(2)} ) ;", text, count=1)
    print(f"die grown to {width / units:.2f} x {int(match.group(2)) / units:.2f} um")
elif fault == "flops":
    head, components, tail = re.split(r"(?=^COMPONENTS )|(?<=^END COMPONENTS\n)", text, flags=re.M)
    components, count = re.subn(r"(^\s*- \S+ )sg13g2_sdfrbp_1 ", r"\1sg13g2_sdfrbp_2 ", components, flags=re.M)
    if count == 0:
        sys.exit(f"no sg13g2_sdfrbp_1 in {source}")
    text = head + components + tail
    print(f"{count} flops at drive 2, {count * 0.96 * 3.78:.0f} um2 more")
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as handle:
    handle.write(text)
