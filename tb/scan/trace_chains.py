#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py  Scan chain lengths and parity from netlists
# ===========================================================================
import argparse
import re
import sys

SLICE_CHAINS = 4
SLICES       = 8
SPINE_CLOCKS = {32: "clk", 33: "fab_clk"}

cell_pattern   = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern    = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
range_pattern  = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


# ---- Netlist ------------------------------------------------------------------
def bits(value):
    """Bit nets of a pin connection, bit 0 first."""
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in reversed(value[1:-1].split(","))]
    whole = range_pattern.match(value)
    if whole:
        name, high, low = whole.group(1), int(whole.group(2)), int(whole.group(3))
        return [f"{name}[{n}]" for n in range(low, high + 1)]
    return [value]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:]
        self.drivers = {}
        self.flops   = {}
        self.slices  = {}
        for statement in body.split(";"):
            assign = assign_pattern.match(statement)
            if assign:
                self.add(assign.group(1), "assign", "assign", {"A": assign.group(2)})
                continue
            cell = cell_pattern.match(statement)
            if not cell:
                continue
            master, name = cell.group(1), cell.group(2)
            pins = {pin: net.strip() for pin, net in pin_pattern.findall(cell.group(3))}
            if master.startswith("SDFH"):
                self.flops[name] = pins
                self.add(pins.get("QN", ""), master, name, pins)
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                if "Y" in pins:
                    self.add(pins["Y"], master, name, pins)
            elif master.startswith("ICG"):
                self.add(pins["GCLK"], master, name, {"A": pins["CLK"]})
            elif master.startswith("TIEHI"):
                self.add(pins["H"], master, name, {})
            elif master.startswith("TIELO"):
                self.add(pins["L"], master, name, {})
            elif master == "hxm_slice":
                pins = {pin: bits(value) for pin, value in pins.items()}
                self.slices[name] = pins
                for k, net in enumerate(pins.get("scan_out", [])):
                    self.add(net, master, name, {"chain": k})

    def add(self, net, master, name, pins):
        self.drivers.setdefault(net, []).append((master, name, pins))

    def clock_root(self, net):
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            master, name, pins = self.drivers[net][0]
            if "A" not in pins:
                break
            net = pins["A"]
        return net


# ---- Chains -------------------------------------------------------------------
def trace(netlist, k, slice_chains, failures):
    """Follows chain k back from its scan_out port to its scan_in port."""
    net, length, parity, path, flops = f"scan_out[{k}]", 0, 0, set(), []
    while net in netlist.drivers:
        if len(netlist.drivers[net]) > 1:
            names = ", ".join(name for _, name, _ in netlist.drivers[net])
            failures.append(f"chain {k}: net {net} has {len(netlist.drivers[net])} drivers ({names})")
            break
        master, name, pins = netlist.drivers[net][0]
        if (name, pins.get("chain")) in path:
            failures.append(f"chain {k}: loop at {name}")
            break
        path.add((name, pins.get("chain")))
        if master.startswith("SDFH"):
            length += 1
            parity ^= 1
            flops.append(name)
            net = pins.get("SI", "")
        elif master == "hxm_slice":
            chain = pins["chain"]
            if slice_chains is None or (name, chain) != (f"u_slice{k // SLICE_CHAINS}", k % SLICE_CHAINS):
                failures.append(f"chain {k}: passes {name} chain {chain}")
                break
            length += slice_chains[chain][0]
            parity ^= slice_chains[chain][1]
            net = netlist.slices[name]["scan_in"][chain]
        elif master.startswith(("TIEHI", "TIELO")):
            net = f"{name} ({master})"
            break
        else:
            parity ^= master.startswith(("INV", "CKINV"))
            net = pins["A"]
    if net != f"scan_in[{k}]":
        failures.append(f"chain {k}: traced from scan_out[{k}] to {net or 'an open SI'}, not scan_in[{k}]")
    return length, parity, flops


def trace_level(netlist, chains, slice_chains, failures, order):
    results, on_chain = [], set()
    for k in chains:
        length, parity, flops = trace(netlist, k, slice_chains, failures)
        on_chain.update(flops)
        results.append((k, length, parity, len(flops)))
        order.extend((k, position, name) for position, name in enumerate(reversed(flops), 1))
        if k in SPINE_CLOCKS:
            strays = [name for name in flops if netlist.clock_root(netlist.flops[name]["CLK"]) != SPINE_CLOCKS[k]]
            if strays:
                failures.append(f"chain {k}: {len(strays)} flops not clocked by {SPINE_CLOCKS[k]}, first {strays[0]}")
    missing = len(set(netlist.flops) - on_chain)
    if missing:
        failures.append(f"{missing} scan flops are on no chain")
    return results


# ---- Report -------------------------------------------------------------------
def report(title, results, flops, failures):
    print(f"{title}\n{'chain':<8}{'flops':>8}{'own flops':>11}{'inverting':>11}")
    for k, length, parity, own in results:
        print(f"{k:<8}{length:>8}{own:>11}{'yes' if parity else 'no':>11}")
    print(f"{'total':<8}{sum(r[1] for r in results):>8}{sum(r[3] for r in results):>11}   of {flops} scan flops")
    for failure in failures:
        print(f"SCAN-TRACE FAIL {title} {failure}")


parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True)
parser.add_argument("--top")
parser.add_argument("--order")
parser.add_argument("plusargs")
options = parser.parse_args()

slice_netlist  = Netlist(options.slice)
slice_failures = []
slice_order    = []
slice_results  = trace_level(slice_netlist, range(SLICE_CHAINS), None, slice_failures, slice_order)
report("hxm_slice", slice_results, len(slice_netlist.flops), slice_failures)
results, failures = slice_results, slice_failures
order = [("hxm_slice",) + flop for flop in slice_order]

if options.top:
    top_netlist  = Netlist(options.top)
    top_failures = []
    if sorted(top_netlist.slices) != [f"u_slice{i}" for i in range(SLICES)]:
        top_failures.append(f"slice instances {sorted(top_netlist.slices)}")
    slice_chains = {k: (length, parity) for k, length, parity, _ in slice_results}
    top_order    = []
    results = trace_level(top_netlist, range(SLICES * SLICE_CHAINS + len(SPINE_CLOCKS)), slice_chains,
                          top_failures, top_order)
    report("hxm_top", results, len(top_netlist.flops), top_failures)
    failures = slice_failures + top_failures
    order += [("hxm_top",) + flop for flop in top_order]

# ---- Flop order ---------------------------------------------------------------
# Positions count from scan_in, so a damaged flop can be named by place.
if options.order:
    with open(options.order, "w") as out:
        out.writelines(f"{level} {k} {position} {name}\n" for level, k, position, name in order)

if failures:
    sys.exit(1)

with open(options.plusargs, "w") as out:
    out.write(" ".join(f"+length{k}={length} +parity{k}={parity}" for k, length, parity, _ in results) + "\n")
