# Threshold-voltage mix of the standard cells
import re
import sys
from collections import Counter

from netlist import Netlist, fail, is_macro

CHECK = "vt_mix"
LIMIT = 0.32
netlist = Netlist(sys.argv[1], sys.argv[2], CHECK)

# count by master suffix
counts = Counter()
macros = 0
unknown = Counter()
for cell in netlist.cells.values():
    if is_macro(cell["type"]):
        macros += 1
        continue
    match = re.fullmatch(r".+_ASAP7_75t_(SL|L|R)", cell["type"])
    if match:
        counts[match.group(1)] += 1
    else:
        unknown[cell["type"]] += 1
if unknown:
    fail(CHECK, f"cells of no known Vt flavour: {dict(unknown)}")
total = sum(counts.values())
if total == 0:
    fail(CHECK, "no standard cells")

# results
for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"{name:5} {counts[flavour]:7} {100.0 * counts[flavour] / total:5.1f}%")
print(f"total {total:7} standard cells, {macros} macros left out")
share = counts["SL"] / total
mix = f"SLVT {100.0 * share:.1f}%, LVT {100.0 * counts['L'] / total:.1f}%, RVT {100.0 * counts['R'] / total:.1f}% of {total} cells"
if share > LIMIT:
    fail(CHECK, f"{mix}, above the limit of 32% SLVT")
print(f"{CHECK}: PASS, {mix}")
