# ===========================================================================
# rc_fault.py  Damaged copy of the flow's wire RC file
# ===========================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("damaged", type=pathlib.Path)
parser.add_argument("--level", default="hxm_top")
parser.add_argument("--layer", default="M4")
parser.add_argument("--scale", type=float, default=1.10)
arguments = parser.parse_args()

# ---- Scale one layer's C in one level's section ----------------------------
pattern = re.compile(rf"^(\s*set_layer_rc -layer {arguments.layer} -resistance \S+ -capacitance )(\S+)$")
level = None
changed = 0
lines = []
for line in arguments.source.read_text().splitlines():
    opening = re.match(r"^\s*(\w+) \{$", line)
    if opening:
        level = opening.group(1)
    match = pattern.match(line)
    if match and level == arguments.level:
        line = f"{match.group(1)}{float(match.group(2)) * arguments.scale:.4E}"
        changed += 1
    lines.append(line)

if changed != 1:
    sys.exit(f"rc_fault: {changed} lines of {arguments.level} {arguments.layer} found, expected 1")
arguments.damaged.write_text("\n".join(lines) + "\n")
print(f"{arguments.damaged}: {arguments.level} {arguments.layer} C scaled by {arguments.scale}")
