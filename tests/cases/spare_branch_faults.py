# Copies a layout with one fault in its spare branches, which the spare inventory
# must fail: 'domain' moves the clock pin of a spare flop below a clk_ahb spare
# gate onto a clk_hist branch, 'enable' moves a clk_ahb spare gate's enable onto
# a tie-high.
# Usage: python3 tests/cases/spare_branch_faults.py IN.def OUT.def domain|enable
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_inventory import read_def  # noqa: E402

source, target, fault = sys.argv[1:4]
_, cells, nets, _ = read_def(source)
net_of = {pin: net for net, pins in nets.items() for pin in pins}


def flops_below(gate):
    found = []
    pending = [net_of[(gate, "GCLK")]]
    while pending:
        net = pending.pop()
        for inst, pin in nets[net]:
            if pin == "A" and re.match(r"sg13g2_(buf|inv)", cells[inst][0]):
                pending.extend(net_of[(inst, out)] for out in ("X", "Y") if (inst, out) in net_of)
            elif pin == "CLK" and re.match(r"spare_\d+_flop\d+$", inst):
                found.append((inst, net))
    return found


def gate_of(clock):
    names = sorted(name for name in cells if re.match(rf"spare_gate_{clock}_(sw|se|nw|ne)$", name))
    if not names:
        sys.exit(f"no spare gate of {clock}")
    return names[0]


ahb_gate = gate_of("clk_ahb")
if fault == "domain":
    instance, _ = flops_below(ahb_gate)[0]
    pin = "CLK"
    destination = flops_below(gate_of("clk_hist"))[0][1]
elif fault == "enable":
    instance, pin = ahb_gate, "GATE"
    destination = net_of.get((f"{ahb_gate}_tie_high", "L_HI")) or \
        next(net for net, pins in nets.items() if any(cells.get(inst, ("",))[0].startswith("sg13g2_tiehi") for inst, _ in pins))
else:
    sys.exit("the fault is domain or enable")

with open(source) as handle:
    text = handle.read()
nets_start = text.index("\nNETS ")
head, body = text[:nets_start], text[nets_start:]
pin_text = f"( {instance} {pin} )"
if body.count(pin_text) != 1:
    sys.exit(f"{pin_text} is on {body.count(pin_text)} nets")
body = body.replace(pin_text, "", 1)
match = re.search(r"\n\s*- " + re.escape(destination) + r" (\([^;+]*?\))", body)
if not match:
    sys.exit(f"no net {destination}")
body = body[:match.end(1)] + " " + pin_text + body[match.end(1):]
with open(target, "w") as handle:
    handle.write(head + body)
print(f"moved {pin_text} from {net_of[(instance, pin)]} onto {destination}, written to {target}")
