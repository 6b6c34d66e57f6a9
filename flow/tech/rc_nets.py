# ===========================================================================
# rc_nets.py  Routed wire lengths, extracted RC and per-layer regression
# ===========================================================================

import hashlib
import re

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]

# Nets shorter than this carry mostly pin and via capacitance, which a
# per-length estimate does not model, so they stay out of the regression.
FIT_MIN_LENGTH_UM = 20.0

# A layer with less routed wire than this in a level is not judged there.
MIN_LAYER_WIRE_UM = 500.0

# The per-layer fit is repeated on the nets within this band of the previous
# one, so that nets over the macros or in the densest link bundles, whose C
# per um no per-layer value describes, do not pull the values for the rest.
TRIM_BAND = 0.20
TRIM_ROUNDS = 30


class ParseError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def plain_name(name):
    return name.replace("\\", "")


# ---- DEF ------------------------------------------------------------------
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_NAME = re.compile(r"(?i)^via(\d)_?(\d)")


def read_def(path):
    """Per net: use, wire length per layer (um) and via count per cut layer."""
    nets = {}
    units = None
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = plain_name(text.split()[1])
                net = {"use": "SIGNAL", "length": dict.fromkeys(LAYERS, 0.0),
                       "vias": dict.fromkeys(CUTS, 0), "ndr": False}
                nets[name] = net
            if net is None:
                continue
            if "+ USE " in text:
                net["use"] = text.split("+ USE ")[1].split()[0]
            if "+ NONDEFAULTRULE" in text:
                net["ndr"] = True
            for keyword in ("+ ROUTED ", "NEW ", "+ FIXED "):
                if text.startswith(keyword):
                    add_segment(net, text[len(keyword):], units, path)
                    break
            if text.endswith(";"):
                net = None
    if units is None or not in_nets:
        raise ParseError(f"{path}: no UNITS or NETS section")
    return nets


def add_segment(net, text, units, path):
    words = text.split()
    layer = words[0]
    points = POINT.findall(text)
    if not points:
        raise ParseError(f"{path}: unparsed routing '{text}'")
    last = text.rsplit(")", 1)[-1].split()
    if last and last[0] not in ("RECT", ";") and VIA_NAME.match(last[0]):
        cut = f"V{VIA_NAME.match(last[0]).group(1)}"
        if cut in net["vias"]:
            net["vias"][cut] += 1
    if len(points) < 2 or layer not in net["length"]:
        return
    x, y = points[0]
    length = 0.0
    for next_x, next_y in points[1:]:
        next_x = x if next_x == "*" else next_x
        next_y = y if next_y == "*" else next_y
        length += abs(float(next_x) - float(x)) + abs(float(next_y) - float(y))
        x, y = next_x, next_y
    net["length"][layer] += length / units


# ---- SPEF -----------------------------------------------------------------
MAP_ENTRY = re.compile(r"^\*\d+\s+\S")

def read_spef(path):
    """Per net: total capacitance (fF) and the sum of its resistors (ohm)."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain_name(names.get(words[1], words[1]))
                net = {"cap": float(words[2]) * c_scale, "res": 0.0}
                nets[name] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and MAP_ENTRY.match(line):
                words = line.split()
                names[words[0]] = words[1]
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res" and net is not None and line.strip():
                net["res"] += float(line.split()[3]) * r_scale
    if c_scale is None or r_scale is None or not nets:
        raise ParseError(f"{path}: no units or no D_NET")
    return nets


# ---- Joined nets ----------------------------------------------------------
def routed_nets(def_path, spef_path):
    """Routed nets found in both files, as rows of lengths, vias, C and R."""
    layout = read_def(def_path)
    extracted = read_spef(spef_path)
    rows = []
    for name, net in layout.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        total = sum(net["length"].values())
        if total <= 0.0 or name not in extracted:
            continue
        rows.append({
            "name": name,
            "clock": net["use"] == "CLOCK",
            "length": [net["length"][layer] for layer in LAYERS],
            "vias": [net["vias"][cut] for cut in CUTS],
            "total": total,
            "cap": extracted[name]["cap"],
            "res": extracted[name]["res"],
        })
    if not rows:
        raise ParseError(f"{def_path} and {spef_path}: no routed net in both")
    return rows


def nnls(matrix, target):
    """Non-negative least squares by the active set method."""
    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    for _ in range(3 * columns):
        gradient = matrix.T @ (target - matrix @ solution)
        candidates = numpy.where(~passive & (gradient > 1e-12))[0]
        if candidates.size == 0:
            break
        passive[candidates[numpy.argmax(gradient[candidates])]] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            steps = solution[blocked] / (solution[blocked] - trial[blocked])
            solution = solution + steps.min() * (trial - solution)
            passive &= solution > 1e-15
    return solution


def trimmed_fit(lengths, values):
    """Per-layer values that give each net's value from its lengths."""
    matrix = lengths / values[:, None]
    kept = numpy.ones(len(values), dtype=bool)
    solution = nnls(matrix, numpy.ones(len(values)))
    for _ in range(TRIM_ROUNDS):
        inside = numpy.abs(matrix @ solution - 1.0) <= TRIM_BAND
        if (inside == kept).all():
            break
        kept = inside
        solution = nnls(matrix[kept], numpy.ones(int(kept.sum())))
    return solution


def layer_fit(rows, via_ohms):
    """Per-layer C (fF/um) and R (ohm/um), each fitted on relative error.

    Via resistance is taken as given and removed from each net first, since
    the estimate carries it per via. Layers without wire in the rows come
    back as None.
    """
    lengths = numpy.array([row["length"] for row in rows])
    vias = numpy.array([row["vias"] for row in rows], dtype=float)
    caps = numpy.array([row["cap"] for row in rows])
    resistances = numpy.array([row["res"] for row in rows]) - vias @ numpy.array(via_ohms)
    used = [index for index in range(len(LAYERS)) if lengths[:, index].sum() > 0.0]
    c_fit = trimmed_fit(lengths[:, used], caps)
    keep = resistances > 0.0
    r_fit = trimmed_fit(lengths[keep][:, used], resistances[keep])
    result = {}
    for layer in LAYERS:
        result[layer] = {"c": None, "r": None, "wire_um": 0.0}
    for position, index in enumerate(used):
        result[LAYERS[index]] = {"c": float(c_fit[position]), "r": float(r_fit[position]),
                                 "wire_um": float(lengths[:, index].sum())}
    return result


def wire_values(rows, estimate_spef, written_with, layers):
    """Extracted wire C and R per um for set_wire_rc, by net kind.

    Signal C is the value at which the placement estimate (a Steiner tree at
    one C per um, written with the values in written_with) meets extraction
    at the median, so it absorbs the routing detour. Clock C is the routed
    clock nets' total over their routed length: the estimate does not give
    every clock net the clock value, so no scale settles there. R is the
    per-layer R (vias apart) weighted by each kind's routed length on each
    layer, since most via resistance sits in the stack at each pin, in its
    own branch, where a value per um of trunk would overstate it.
    """
    estimated = read_spef(estimate_spef)
    result = {}
    for kind, clock in (("signal", False), ("clock", True)):
        nets = long_rows(rows, clock)
        if not nets:
            raise ParseError(f"no routed {kind} net over {FIT_MIN_LENGTH_UM:.0f} um")
        length = sum(row["total"] for row in nets)
        per_layer = numpy.array([row["length"] for row in nets]).sum(axis=0)
        missing = [LAYERS[index] for index in range(len(LAYERS))
                   if per_layer[index] > 0 and layers[LAYERS[index]]["r"] is None]
        if missing:
            raise ParseError(f"{kind} wire on {missing} has no fitted R")
        resistance = sum(per_layer[index] * layers[LAYERS[index]]["r"]
                         for index in range(len(LAYERS)) if per_layer[index] > 0)
        result[kind] = {"c": sum(row["cap"] for row in nets) / length,
                        "r": float(resistance / per_layer.sum()), "nets": len(nets)}
    nets = long_rows(rows, False)
    missing = [row["name"] for row in nets if row["name"] not in estimated]
    ratios = [row["cap"] / estimated[row["name"]]["cap"] for row in nets
              if row["name"] in estimated and estimated[row["name"]]["cap"] > 0]
    if missing or len(ratios) < len(nets) // 2:
        raise ParseError(f"{estimate_spef}: {len(missing)} of {len(nets)} signal nets missing or unestimated")
    result["signal"]["c"] = written_with["c"] * float(numpy.median(ratios))
    return result


def long_rows(rows, clock=None):
    return [row for row in rows
            if row["total"] > FIT_MIN_LENGTH_UM and (clock is None or row["clock"] == clock)]


def extraction_figures(rows, via_ohms):
    """What the per-layer estimate is fitted and judged against, for one level."""
    return {"layers": layer_fit(long_rows(rows), via_ohms)}


# ---- Estimate files -------------------------------------------------------
RC_LINE = re.compile(r"^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?$")
WIRE_LINE = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
LEVEL_OPEN = re.compile(r"^(\w+)\s*\{$")


def empty_estimate():
    return {"layers": {}, "vias": {}, "wires": {}}


def read_estimate(path):
    """Values of an rc file by level, in ohm/um, fF/um and ohm.

    Lines outside the level switch hold for every level, and a level's own
    lines override them. A file without a switch comes back under "*".
    """
    common = empty_estimate()
    levels = {}
    current = common
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text == "switch $::level {":
                depth = 1
                continue
            if depth == 1 and LEVEL_OPEN.match(text):
                name = LEVEL_OPEN.match(text).group(1)
                current = levels.setdefault(name, empty_estimate()) if name != "default" else None
                depth = 2
                continue
            if text == "}" and depth > 0:
                depth -= 1
                current = common if depth == 0 else None
                continue
            if current is None and text.startswith("error "):
                continue
            match = RC_LINE.match(text)
            if match and current is not None:
                kind, name, resistance, capacitance = match.groups()
                if kind == "layer":
                    current["layers"][name] = {"r": float(resistance) * 1e3, "c": float(capacitance)}
                else:
                    current["vias"][name] = float(resistance) * 1e3
                continue
            match = WIRE_LINE.match(text)
            if match and current is not None:
                kind, resistance, capacitance = match.groups()
                current["wires"][kind] = {"r": float(resistance) * 1e3, "c": float(capacitance)}
                continue
            raise ParseError(f"{path}:{number}: unparsed line '{text}'")
    if depth != 0:
        raise ParseError(f"{path}: unbalanced level switch")
    if not levels:
        return {"*": common}
    merged = {}
    for name, own in levels.items():
        merged[name] = empty_estimate()
        for part in ("layers", "vias", "wires"):
            merged[name][part].update(common[part])
            merged[name][part].update(own[part])
    return merged
