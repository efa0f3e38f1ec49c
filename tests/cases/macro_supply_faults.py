# Copies a placed or final DEF with a fault in the macros' supply connections:
# 'moved' shifts one macro east after the grid was built, by the 8.84 um between
# its VSS! and VDD! straps, so that its supply shapes meet the other rail's vias;
# 'unjoined' leaves every VDDARRAY! pin off VDD, as a grid script without that
# global connection would.
# Usage: python3 tests/cases/macro_supply_faults.py IN.def OUT.def moved INSTANCE
#        python3 tests/cases/macro_supply_faults.py IN.def OUT.def unjoined
import re
import sys

source, target, fault = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

if fault == "moved":
    instance = sys.argv[4]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
    pattern = re.compile(rf"^(\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \S+ ;)$", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no placed instance {instance} in {source}")
    x = int(match.group(2)) + round(8.84 * units)
    text = pattern.sub(lambda found: f"{found.group(1)}{x} {found.group(3)}{found.group(4)}", text, count=1)
    print(f"{instance} moved to {x / units:.2f} {int(match.group(3)) / units:.2f} um")
elif fault == "unjoined":
    text, count = re.subn(r"^(\s*- VDD \(.*?) \( \* VDDARRAY! \)", r"\1", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no VDDARRAY! connection on VDD in {source}")
    print("VDDARRAY! left off VDD")
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as handle:
    handle.write(text)
