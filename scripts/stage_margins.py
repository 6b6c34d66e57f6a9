#!/usr/bin/env python3
# ===========================================================================
# stage_margins.py  Stage WNS less margin against routed, extracted WNS
# ===========================================================================

import argparse
import json
import os
import re
import sys

LEVELS = ("hxm_slice", "hxm_top")
STAGES = (("3_place", "Placement", "place"), ("4_cts", "Clock tree", "cts"), ("5_1_grt", "Global route", "grt"))
ROUTED = "6_final"
TOLERANCE_PS = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("--run-dir", required=True, help="folder holding hxm_slice/ and hxm_top/")
parser.add_argument("--run-name", default="")
parser.add_argument("--report", required=True)
parser.add_argument("--json", required=True)
arguments = parser.parse_args()

lines = []
failures = []


class ParseError(Exception):
    pass


def read_figures(path):
    if not os.path.exists(path):
        raise ParseError(f"stage missing: {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ParseError(f"{path}:{number}: unparsed line '{line.strip()}'")
            figures[words[0]] = words[1]
    return figures


def number(figures, key, path):
    if key not in figures:
        raise ParseError(f"{path}: no {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise ParseError(f"{path}: {key} is not a number ({figures[key]})")


def planned_margins(level):
    path = os.path.join("flow", level, "setup.tcl")
    with open(path) as handle:
        text = handle.read()
    return {name: float(value) for name, value in re.findall(r"set setup_margin_(\w+)_ps\s+(\S+)", text)}


result = {"run_dir": os.path.abspath(arguments.run_dir), "run_name": arguments.run_name, "levels": {}}
lines.append(f"measured  {arguments.run_name or 'run'} in {result['run_dir']}")
lines.append(f"limit     stage WNS less its margin within {TOLERANCE_PS:.0f} ps of the routed, extracted WNS")
for level in LEVELS:
    rows = []
    result["levels"][level] = rows
    lines.append("")
    lines.append(f"---- {level} (ps) ----")
    lines.append(f"{'stage':<14}{'margin':>8}{'WNS':>9}{'less':>9}{'routed':>9}{'diff':>8}  verdict")
    try:
        routed_path = os.path.join(arguments.run_dir, level, f"{ROUTED}.figures")
        routed = number(read_figures(routed_path), "wns_ps", routed_path)
    except (ParseError, OSError) as problem:
        failures.append(f"{level}: {problem}")
        lines.append(f"FAIL {level}: {problem}")
        continue
    planned = planned_margins(level)
    for stage, title, key in STAGES:
        path = os.path.join(arguments.run_dir, level, f"{stage}.figures")
        try:
            figures = read_figures(path)
            wns = number(figures, "wns_ps", path)
            margin = number(figures, "margin_ps", path)
        except (ParseError, OSError) as problem:
            failures.append(f"{level} {stage}: {problem}")
            lines.append(f"FAIL {level} {stage}: {problem}")
            continue
        less = wns - margin
        difference = less - routed
        verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
        lines.append(f"{title:<14}{margin:>8.1f}{wns:>9.1f}{less:>9.1f}{routed:>9.1f}{difference:>+8.1f}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{level} {stage}: {difference:+.1f} ps")
            lines.append(f"FAIL {level} {stage}: WNS less margin {less:.1f} ps, routed {routed:.1f} ps, "
                         f"{difference:+.1f} ps apart")
        if key in planned and planned[key] != margin:
            lines.append(f"note: the run used {margin:.0f} ps at {stage}, the flow now sets {planned[key]:.0f} ps")
        rows.append({"stage": stage, "title": title, "margin_ps": margin, "wns_ps": wns, "less_ps": less,
                     "routed_ps": routed, "difference_ps": difference, "verdict": verdict})

lines.append("")
lines.append(f"stage-margins {'FAIL' if failures else 'PASS'}: {len(failures)} failing item(s)")
result["failures"] = failures
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(arguments.json, "w") as handle:
    json.dump(result, handle, indent=1)
print("\n".join(lines))
sys.exit(1 if failures else 0)
