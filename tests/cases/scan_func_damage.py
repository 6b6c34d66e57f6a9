#!/usr/bin/env python3
# ===========================================================================
# scan_func_damage.py  Damaged netlists for the scan input proof
# ===========================================================================
import re
import sys

source, target, damage = sys.argv[1:4]
text = open(source).read()

# ---- First chain flop takes scan_in on D ------------------------------------
if damage == "si_to_d":
    statements = text.split(";")
    net = "scan_in[0]"
    for _ in range(16):
        buffer = next((st for st in statements if re.search(r"\.A\(" + re.escape(net) + r"\)", st)
                       and re.match(r"\s*(BUF|HB)", st)), None)
        if not buffer:
            break
        net = re.search(r"\.Y\(\s*([^()]*?)\s*\)", buffer).group(1)
    index = next((i for i, st in enumerate(statements)
                  if re.match(r"\s*SDFH", st) and re.search(r"\.SI\(" + re.escape(net) + r"\)", st)), None)
    if index is None:
        sys.exit(f"scan_func_damage: no flop with SI on {net}")
    flop = statements[index]
    d_net = re.search(r"\.D\(\s*([^()]*?)\s*\)", flop).group(1)
    flop = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI(@)", flop)
    flop = re.sub(r"\.D\(\s*[^()]*?\s*\)", lambda _: f".D({net} )", flop)
    flop = flop.replace(".SI(@)", f".SI({d_net} )")
    statements[index] = flop
    text = ";".join(statements)

# ---- A slice's scan enable held high ----------------------------------------
elif damage == "slice_enable_high":
    slice_cell = re.search(r"hxm_slice u_slice3 \([^;]*?\.scan_en\(\s*[^()]*?\s*\)", text, re.S)
    if not slice_cell:
        sys.exit("scan_func_damage: no scan_en pin on u_slice3")
    old = slice_cell.group(0)
    text = text.replace(old, old[: old.rindex(".scan_en(")] + ".scan_en(damage_tie_high)", 1)
    text = text.replace("endmodule", " TIEHIx1_ASAP7_75t_R damage_tie (.H(damage_tie_high));\nendmodule", 1)

else:
    sys.exit(f"scan_func_damage: unknown damage {damage}")

open(target, "w").write(text)
print(f"scan_func_damage: {damage} written to {target}")
