import json
import pathlib
import sys

copy_dir = pathlib.Path(sys.argv[1])

# FILE LIST
# Paths in rtl/files.f are relative to the checkout, so each is moved under the copy.
list_file = copy_dir / "rtl" / "files.f"
lines = []
for line in list_file.read_text().splitlines():
    word = line.strip()
    if word and not word.startswith(("+", "#", "//")):
        line = str(copy_dir / word)
    lines.append(line)
list_file.write_text("\n".join(lines) + "\n")

# DESIGN DESCRIPTION
design_file = copy_dir / "design.json"
design = json.loads(design_file.read_text())
design["files"] = [str(copy_dir / name) for name in design["files"]]
design["bench"]["files"] = [str(copy_dir / name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [str(copy_dir / name) for name in design["bench"]["inc"]]
design["model"] = str(copy_dir / design["model"])

missing = [name for name in design["files"] + design["bench"]["files"] + [design["model"]] if not pathlib.Path(name).is_file()]
missing += [name for name in design["bench"]["inc"] if not pathlib.Path(name).is_dir()]
if missing:
    sys.exit("copy_design.py: missing in the copy: " + ", ".join(missing))
design_file.write_text(json.dumps(design, indent=2) + "\n")
