# Copies a DEF with one pin of a spare cell moved from its tie net onto another
# net, as an ECO that uses the spare would leave it.
# Usage: python3 tests/cases/eco2_spare_rewired.py IN.def OUT.def INSTANCE PIN NET
import re
import sys

source, target, instance, pin, net = sys.argv[1:6]
with open(source) as handle:
    text = handle.read()
pin_text = f"( {instance} {pin} )"
nets_start = text.index("\nNETS ")
head, nets = text[:nets_start], text[nets_start:]
if nets.count(pin_text) != 1:
    sys.exit(f"{pin_text} is on {nets.count(pin_text)} nets")
nets = nets.replace(pin_text + " ", "", 1) if pin_text + " " in nets else nets.replace(pin_text, "", 1)
match = re.search(r"\n\s*- " + re.escape(net) + r" (\([^;]*?\))", nets)
if not match:
    sys.exit(f"no net {net}")
nets = nets[:match.end(1)] + " " + pin_text + nets[match.end(1):]
with open(target, "w") as handle:
    handle.write(head + nets)
print(f"moved {pin_text} onto {net}, written to {target}")
