"""Largest differences between two Liberty views of the block, by pin and table kind."""
import re
import sys


def tables(path):
    """Every numeric table of a Liberty file, keyed by pin, related pin, timing type and table name."""
    found = {}
    pin = related = kind = None
    text = open(path).read()
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)|related_pin\s*:\s*"([^"]+)"|timing_type\s*:\s*"?(\w+)"?'
                             r'|(\w+)\s*\(\s*[\w"]*\s*\)\s*\{[^{}]*?values\s*\(([^;]*)\)\s*;', text, re.S):
        if match.group(1):
            pin, related, kind = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        elif match.group(4):
            numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(5))]
            key = (pin, related, kind, match.group(4))
            while key in found:
                key = key + ("again",)
            found[key] = numbers
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_diff.py OLD.lib NEW.lib")
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    if not old or not new:
        sys.exit("liberty_diff.py: a file holds no tables")
    only_old = sorted(set(old) - set(new), key=str)
    only_new = sorted(set(new) - set(old), key=str)
    print(f"tables: {len(old)} and {len(new)}; only in the first {len(only_old)}, only in the second {len(only_new)}")
    for key in only_old[:10]:
        print("  only in the first:", key)
    for key in only_new[:10]:
        print("  only in the second:", key)
    # Tables of another shape are compared by their largest entries.
    changes = []
    for key in set(old) & set(new):
        if len(old[key]) != len(new[key]):
            largest = abs(max(old[key]) - max(new[key]))
            changes.append((largest, key, "shape"))
            continue
        largest = max((abs(a - b) for a, b in zip(old[key], new[key])), default=0.0)
        if largest > 0:
            changes.append((largest, key, ""))
    changes.sort(key=lambda item: -item[0])
    print(f"tables that differ: {len(changes)}")
    for bound in (0.001, 0.005, 0.010, 0.050):
        print(f"  by more than {bound * 1000:.0f} ps (or pF/1000): {sum(1 for item in changes if item[0] > bound)}")
    for largest, key, note in changes[:15]:
        print(f"  {largest:.4f}  {' '.join(str(word) for word in key)} {note}")


if __name__ == "__main__":
    main()
