#!/usr/bin/env python3
# ===========================================================================
# scan_func_proof.py  Scan inputs reach no functional register
# ===========================================================================
import argparse
import gzip
import itertools
import re
import sys

cell_pattern   = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern    = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
range_pattern  = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
port_pattern   = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*$", re.S)

BUFFERS   = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
SLICE     = "hxm_slice"


# ---- Liberty ------------------------------------------------------------------
def scan_functions(paths):
    """next_state of every scan flop in the given Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                found = re.match(r"\s*next_state\s*:\s*\"(.*)\"", line)
                if found and cell and cell.startswith("SDF"):
                    functions[cell] = found.group(1)
    if not functions:
        sys.exit("SCAN-FUNC FAIL no scan flop with a next_state in " + " ".join(paths))
    return functions


def evaluate(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    text = re.sub(r"\b([A-Z]\w*)\b", lambda name: str(bool(values[name.group(1)])), text)
    return eval(text)


def ignores_scan_input(function):
    """True when next_state with SE at 0 depends on D alone."""
    for d, si in itertools.product((0, 1), repeat=2):
        if evaluate(function, {"D": d, "SI": si, "SE": 0}) != evaluate(function, {"D": d, "SI": 1 - si, "SE": 0}):
            return False
    return True


# ---- Netlist ------------------------------------------------------------------
def bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in reversed(value[1:-1].split(","))]
    whole = range_pattern.match(value)
    if whole:
        name, high, low = whole.group(1), int(whole.group(2)), int(whole.group(3))
        return [f"{name}[{n}]" for n in range(low, high + 1)]
    return [value]


class Netlist:
    def __init__(self, path, blocks=None):
        self.blocks = blocks or {}
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        self.loads   = {}
        self.drivers = {}
        self.cells   = {}
        for statement in text.split(";"):
            port = port_pattern.match(statement)
            if port:
                names = [port.group(5)] if not port.group(2) else \
                        [f"{port.group(5)}[{n}]" for n in range(int(port.group(4)), int(port.group(3)) + 1)]
                (self.inputs if port.group(1) == "input" else self.outputs).update(names)
                continue
            assign = assign_pattern.match(statement)
            if assign:
                output, source = assign.group(1), assign.group(2)
                self.cells["assign " + output] = ("assign", {"A": [source], "Y": [output]})
                self.drivers[output] = ("assign " + output, "Y")
                self.loads.setdefault(source, []).append(("assign " + output, "A", 0))
                continue
            cell = cell_pattern.match(statement)
            if not cell or cell.group(1) in ("module", "wire", "input", "output"):
                continue
            master, name = cell.group(1), cell.group(2)
            pins = {pin: bits(value) for pin, value in pin_pattern.findall(cell.group(3))}
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if self.is_output(master, pin):
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        if not self.cells:
            sys.exit(f"SCAN-FUNC FAIL no cell read from {path}")

    def is_output(self, master, pin):
        if master in self.blocks:
            return pin in self.blocks[master]
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

    def output_names(self):
        return {re.sub(r"\[\d+\]$", "", name) for name in self.outputs}


# ---- Scan input cones -----------------------------------------------------------
def forward(netlist, start, functions, failures):
    """Follows a scan input through buffers to the pins that it reaches."""
    reached, stack, seen = [], [start], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            reached.append(("port", net))
        for name, pin, index in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if master == "assign" or master.startswith(BUFFERS + INVERTERS):
                stack.extend(pins["Y"])
            elif master in functions and pin == "SI":
                reached.append(("flop", name))
            elif master == SLICE and pin == "scan_in":
                reached.append(("slice", f"{name}/scan_in[{index}]"))
            else:
                failures.append(f"{start} reaches {name}/{pin} ({master})")
    return reached


def backward(netlist, net, parity=0, depth=0):
    """Source of a net through buffers, inverters and non-scan registers, with its inversion."""
    while net in netlist.drivers and depth < 64:
        depth += 1
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if master == "assign" or master.startswith(BUFFERS):
            net = pins["A"][0]
        elif master.startswith(INVERTERS):
            net, parity = pins["A"][0], parity ^ 1
        elif master.startswith("DFFHQN") and pin == "QN":
            net, parity = pins["D"][0], parity ^ 1
        elif master.startswith("DFFHQ") and pin == "Q":
            net = pins["D"][0]
        else:
            return f"{name}/{pin} ({master})", parity
    return net, parity


def held_at_zero(netlist, net, enable):
    source, parity = backward(netlist, net)
    return source == enable and parity == 0, source, parity


def prove(title, netlist, functions, enable, slices_expected):
    failures, flops, slices = [], set(), set()
    ports = sorted((p for p in netlist.inputs if p.startswith("scan_in")), key=lambda p: int(re.sub(r"\D", "", p)))
    if not ports:
        failures.append("no scan_in port")
    for port in ports:
        reached = forward(netlist, port, functions, failures)
        if not any(kind in ("flop", "slice") for kind, _ in reached):
            failures.append(f"{port} reaches no chain")
        for kind, name in reached:
            if kind == "flop":
                flops.add(name)
            elif kind == "slice":
                slices.add(name)
    for name in sorted(flops):
        master, pins = netlist.cells[name]
        if not ignores_scan_input(functions[master]):
            failures.append(f"{name}: {master} next_state {functions[master]} depends on SI with SE at 0")
        good, source, parity = held_at_zero(netlist, pins["SE"][0], enable)
        if not good:
            failures.append(f"{name}/SE comes from {source}{' inverted' if parity else ''}, not {enable}")
    for pin in sorted(slices):
        instance = pin.split("/")[0]
        if "scan_en" not in netlist.cells[instance][1]:
            failures.append(f"{instance} has no scan_en connection")
            continue
        good, source, parity = held_at_zero(netlist, netlist.cells[instance][1]["scan_en"][0], enable)
        if not good:
            failures.append(f"{instance}/scan_en comes from {source}{' inverted' if parity else ''}, not {enable}")
    if slices_expected and len(slices) != slices_expected:
        failures.append(f"{len(slices)} slice scan inputs reached, {slices_expected} expected")
    print(f"{title}: {len(ports)} scan inputs reach {len(flops)} scan flop SI pins and {len(slices)} slice "
          f"scan inputs, each held by {enable} = 0")
    for failure in failures:
        print(f"SCAN-FUNC FAIL {title} {failure}")
    return not failures


parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--slice", required=True)
parser.add_argument("--top")
options = parser.parse_args()

functions = scan_functions(options.liberty)
slice_netlist = Netlist(options.slice)
passed = prove(SLICE, slice_netlist, functions, "scan_en", 0)
if options.top:
    top_netlist = Netlist(options.top, {SLICE: slice_netlist.output_names()})
    passed = prove("hxm_top", top_netlist, functions, "scan_en", 32) and passed
print("SCAN-FUNC PASS" if passed else "SCAN-FUNC FAIL")
sys.exit(0 if passed else 1)
