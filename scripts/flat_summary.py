# ===========================================================================
# flat_summary.py  Verdict and table of the flat timing sessions
# ===========================================================================

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", type=pathlib.Path)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--signoff", nargs="*", default=[], type=pathlib.Path,
                    help="report.json of each level, whose timed corners must all be timed here")
arguments = parser.parse_args()

failures = []


def fail(session, item, text):
    failures.append(f"FAIL {session} {item}: {text}")


# ---- Corners of the sign-off runs -------------------------------------------
levels = {}
for report in arguments.signoff:
    if not report.is_file():
        fail("-", "corners", f"{report} is missing")
        continue
    figures = json.loads(report.read_text()).get("figures", {})
    levels[report.parent.name] = figures
    timed = set()
    for key in figures:
        for mode in arguments.modes:
            found = re.fullmatch(rf"setup_slack_{mode}_(\w+)_ns", key)
            if found:
                timed.add(found.group(1))
    if not timed:
        fail("-", "corners", f"{report} names no timed corner")
    for corner in sorted(timed - set(arguments.corners)):
        fail("-", "corners", f"{report} times corner {corner}, which is not timed flat")

# ---- Sessions ---------------------------------------------------------------
rows = []
for mode in arguments.modes:
    for corner in arguments.corners:
        session = f"{mode} {corner}"
        folder = arguments.run / mode / corner
        status = folder / "status"
        result = folder / "result.tsv"
        log = folder / "session.log"
        if not status.is_file() or not result.is_file() or not log.is_file():
            fail(session, "error", f"session did not run ({folder})")
            continue
        values = dict(line.split("\t", 1) for line in result.read_text().splitlines() if "\t" in line)
        warnings = [line for line in log.read_text(errors="replace").splitlines() if re.match(r"\s*Warning", line)]
        if status.read_text().strip() != "0" or "error" in values or values.get("complete") != "1":
            fail(session, "error", values.get("error", f"sta exit {status.read_text().strip()}, see {log}"))
            continue
        if warnings:
            fail(session, "warnings", f"{len(warnings)} sta warnings, first: {warnings[0].strip()}")
        for key, item in (("unlinked_cells", "unlinked"), ("unannotated_nets", "unannotated"),
                          ("unclocked_registers", "unclocked"), ("unconstrained_endpoints", "unconstrained")):
            if int(values[key]) > 0:
                fail(session, item, f"{values[key]} {key.replace('_', ' ')}")
        for check in ("setup", "hold"):
            worst = float(values[f"{check}_wns"])
            count = int(values[f"{check}_violations"])
            if abs(worst) > 1e6:
                fail(session, check, "no path was timed")
            elif worst < 0 or count > 0:
                fail(session, check, f"{count} violating endpoints, worst slack {worst:.1f} ps")
        rows.append([mode, corner, values["setup_wns"], values["setup_tns"], values["setup_violations"],
                     values["hold_wns"], values["hold_tns"], values["hold_violations"],
                     values["unlinked_cells"], values["unannotated_nets"], str(len(warnings)),
                     values.get("seconds", "?")])

# ---- Table ------------------------------------------------------------------
header = ["mode", "corner", "setup WNS", "setup TNS", "setup viol", "hold WNS", "hold TNS", "hold viol",
          "unlinked", "unannotated", "warnings", "seconds"]
widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
lines = ["  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                   for column, (cell, width) in enumerate(zip(row, widths)))
         for row in [header] + rows]
lines.insert(1, "  ".join("-" * width for width in widths))
lines.append("")

# ---- Beside each level's sign-off -------------------------------------------
if levels and rows:
    names = sorted(levels)
    header = ["mode", "corner", "check", "flat"] + names
    table = []
    for row in rows:
        for check, column in (("setup", 2), ("hold", 5)):
            figures = [levels[name].get(f"{check}_slack_{row[0]}_{row[1]}_ns") for name in names]
            table.append(row[:2] + [check, row[column]] + ["-" if value is None else f"{value * 1000:.1f}" for value in figures])
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    lines.append("worst slack in ps, flat and as each level's sign-off run reports it")
    lines.extend("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                           for column, (cell, width) in enumerate(zip(row, widths)))
                 for row in [header] + table)
    lines.append("")

lines.extend(failures)
lines.append(f"flat timing: {'FAIL' if failures else 'PASS'} ({len(rows)} of "
             f"{len(arguments.modes) * len(arguments.corners)} sessions read, slack in ps)")
text = "\n".join(lines) + "\n"
(arguments.run / "summary.txt").write_text(text)
print(text, end="")
sys.exit(1 if failures else 0)
