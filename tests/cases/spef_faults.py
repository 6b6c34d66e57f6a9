# ===========================================================================
# spef_faults.py  Damaged copies of a level's SPEF
# ===========================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["scale", "drop"])
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("damaged", type=pathlib.Path)
parser.add_argument("--total-ff", type=float, default=2000.0)
arguments = parser.parse_args()

lines = arguments.source.read_text().splitlines(keepends=True)

# ---- Units and names --------------------------------------------------------
farads = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
unit = 1e-15
names = {}
for line in lines:
    found = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
    if found:
        unit = float(found.group(1)) * farads[found.group(2).upper()]
    found = re.match(r"(\*\d+)\s+(\S+)", line)
    if found:
        names[found.group(1)] = found.group(2)
    if line.startswith("*D_NET"):
        break


def pins(block, direction):
    found = []
    for line in block:
        match = re.match(r"\*I\s+(\S+)\s+([IOB])\b(.*)", line)
        if match and match.group(2) == direction:
            cell = re.search(r"\*D\s+(\S+)", match.group(3))
            found.append((match.group(1), cell.group(1) if cell else ""))
    return found


# ---- Victim net -------------------------------------------------------------
# The first net that a logic cell drives into exactly one flop's D pin, so
# that every copy of the slice gets one register-to-register path with the
# victim's load on it.
start = None
end = None
for index, line in enumerate(lines):
    if not line.startswith("*D_NET"):
        continue
    stop = next(number for number in range(index, len(lines)) if lines[number].startswith("*END"))
    block = lines[index:stop]
    found_drivers = pins(block, "O")
    found_loads = pins(block, "I")
    if any(line.startswith("*P") for line in block) or len(found_drivers) != 1 or len(found_loads) != 1:
        continue
    if re.match(r"(TIE|DFF|SDF|ICG|fakeram)", found_drivers[0][1]):
        continue
    if found_loads[0][0].rsplit(":", 1)[-1] != "D" or not re.match(r"(DFF|SDF)", found_loads[0][1]):
        continue
    start, end = index, stop
    drivers, loads = found_drivers, found_loads
    break
if start is None:
    sys.exit(f"{arguments.source}: no logic-to-flop net found")
net = lines[start].split()[1]
label = names.get(net, net)


def timer_name(pin):
    instance, name = pin.rsplit(":", 1)
    return names.get(instance, instance).replace("\\", "") + "/" + name


# The pin that must show the fault, as the timer names it inside a slice
expected = timer_name(drivers[0][0] if arguments.fault == "drop" else loads[0][0])

# ---- Damage -----------------------------------------------------------------
if arguments.fault == "drop":
    damaged = lines[:start] + lines[end + 1:]
    print(f"dropped net {label}")
else:
    fields = lines[start].split()
    total_ff = float(fields[2]) * unit / 1e-15
    factor = arguments.total_ff / total_ff
    damaged = list(lines)
    damaged[start] = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
    section = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("*"):
            section = line.split()[0]
            continue
        parts = line.split()
        if section == "*CAP" and len(parts) in (3, 4):
            parts[-1] = f"{float(parts[-1]) * factor:.6g}"
            damaged[index] = " ".join(parts) + "\n"
    print(f"scaled net {label} from {total_ff:.3f} fF to {arguments.total_ff:.0f} fF")

print(f"expect {expected}")
arguments.damaged.parent.mkdir(parents=True, exist_ok=True)
arguments.damaged.write_text("".join(damaged))
