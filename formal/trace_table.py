#!/usr/bin/env python3
"""Print a counterexample trace of the FIFO link check as one row per global step."""
import re
import sys

COLUMNS = [
    ("wclk", "write_clk"), ("rclk", "read_clk"), ("wrst", "write_rst_n"), ("rrst", "read_rst_n"),
    ("wstop", "write_stop"), ("whold", "write_hold"), ("rstop", "read_stop"), ("rhold", "read_hold"),
    ("pv", "push_valid"), ("pr", "push_ready"), ("push", "push_event"),
    ("p", "pop"), ("pv", "pop_valid"), ("pop", "pop_event"),
    ("ralv", "u_fifo.read_alive"), ("rup", "u_fifo.read_up"), ("wfl", "u_fifo.write_flushed"),
    ("wcf", "u_fifo.write_confirm"), ("rcfs", "u_fifo.read_confirm_seen"), ("wbin", "u_fifo.write_bin"),
    ("walv", "u_fifo.write_alive"), ("wup", "u_fifo.write_up"), ("rfl", "u_fifo.read_flushed"),
    ("rcf", "u_fifo.read_confirm"), ("wcfs", "u_fifo.write_confirm_seen"), ("rbin", "u_fifo.read_bin"),
    ("wgs", "u_fifo.write_gray_seen"), ("rgs", "u_fifo.read_gray_seen"), ("outst", "outstanding"),
]


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    with open(path) as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                hier = ".".join(scope[1:] + [fields[4]])
                names.setdefault(fields[3], []).append(hier)
            elif line.startswith("#"):
                if values:
                    steps.append(dict(values))
            elif line and line[0] in "b01xz":
                if line[0] == "b":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:]
                for hier in names.get(code, []):
                    values[hier] = value
    if values:
        steps.append(dict(values))
    return steps


def main():
    steps = read_vcd(sys.argv[1])
    # a VCD time stamp repeats the step's values, so keep one row per smt_step
    rows = {}
    for values in steps:
        if "smt_step" in values:
            rows[int(values["smt_step"], 2)] = values
    print("step " + " ".join(f"{label:>{max(len(label), 2)}}" for label, _ in COLUMNS))
    for step in sorted(rows):
        values = rows[step]
        cells = []
        for label, name in COLUMNS:
            raw = values.get(name, "?")
            text = str(int(raw, 2)) if set(raw) <= {"0", "1"} else raw
            cells.append(f"{text:>{max(len(label), 2)}}")
        print(f"{step:>4} " + " ".join(cells))


if __name__ == "__main__":
    main()
