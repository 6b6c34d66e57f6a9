#!/usr/bin/env python3
# ===========================================================================
# damage_flop.py  Tie one scan flop pin low in a netlist copy
# ===========================================================================
import re
import sys

netlist_path, order_path, level, chain, position, pin, out_path = sys.argv[1:]

# ---- Flop by chain position -----------------------------------------------------
names = [line.split(" ", 3)[3].rstrip("\n") for line in open(order_path)
         if line.split(" ", 3)[:3] == [level, chain, position]]
if len(names) != 1:
    sys.exit(f"scan fault: no flop at {level} chain {chain} position {position}")
name = names[0]

# ---- Damage -------------------------------------------------------------------
text  = open(netlist_path).read()
found = re.search(rf"^\s*SDFH\w*\s+{re.escape(name)}\s", text, re.M)
if not found:
    sys.exit(f"scan fault: {name} not in {netlist_path}")
start, end = found.start(), text.index(";", found.start())
cell, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"scan fault: {name} has no {pin} pin")
open(out_path, "w").write(text[:start] + cell + text[end:])
print(f"scan fault: {level} chain {chain} position {position} {name}, {pin} tied to 0")
