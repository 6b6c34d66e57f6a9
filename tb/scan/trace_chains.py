#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py  Scan chain lengths and parity from a netlist
# ===========================================================================
import re
import sys

netlist_path, plusargs_path = sys.argv[1], sys.argv[2]
chains = 4

# ---- Netlist ------------------------------------------------------------------
text = open(netlist_path).read()
body = text[text.index(";", text.index("module ")) + 1:]
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern  = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)

driver = {}
flops  = set()
for statement in body.split(";"):
    assign = assign_pattern.match(statement)
    if assign:
        driver[assign.group(1)] = ("assign", "assign", {"A": assign.group(2)})
        continue
    cell = cell_pattern.match(statement)
    if not cell:
        continue
    master, name, pins = cell.group(1), cell.group(2), dict(pin_pattern.findall(cell.group(3)))
    if master.startswith("SDFH"):
        flops.add(name)
        driver[pins["QN"]] = (master, name, pins)
    elif re.match(r"(BUF|INV|HB)", master):
        driver[pins["Y"]] = (master, name, pins)

# ---- Chains -------------------------------------------------------------------
failures = []
results  = []
on_chain = set()
for k in range(chains):
    net, length, parity, path = f"scan_out[{k}]", 0, 0, set()
    while net in driver:
        master, name, pins = driver[net]
        if name in path:
            failures.append(f"chain {k}: loop at {name}")
            break
        path.add(name)
        if master.startswith("SDFH"):
            length += 1
            parity ^= 1
            on_chain.add(name)
            net = pins.get("SI", "")
        else:
            parity ^= master.startswith("INV")
            net = pins["A"]
    if net != f"scan_in[{k}]":
        failures.append(f"chain {k}: traced from scan_out[{k}] to {net or 'an open SI'}, not scan_in[{k}]")
    results.append((k, length, parity))

# ---- Report -------------------------------------------------------------------
print(f"{'chain':<8}{'flops':>8}{'inverting':>12}")
for k, length, parity in results:
    print(f"{k:<8}{length:>8}{'yes' if parity else 'no':>12}")
print(f"{'total':<8}{sum(r[1] for r in results):>8}   of {len(flops)} scan flops")

missing = len(flops - on_chain)
if missing:
    failures.append(f"{missing} scan flops are on no chain")
for failure in failures:
    print(f"SCAN-TRACE FAIL {failure}")
if failures:
    sys.exit(1)

with open(plusargs_path, "w") as out:
    out.write(" ".join(f"+length{k}={length} +parity{k}={parity}" for k, length, parity in results) + "\n")
