"""Cell, flop and threshold counts from a synthesis cell report: cell_counts.py REPORT [SLVT_LIMIT_PCT]."""
import re
import sys

slvt_limit = float(sys.argv[2]) if len(sys.argv) > 2 else 32.0

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

cells = 0
flops = 0
area = 0.0
by_vt = {name: 0 for name in VT_NAMES.values()}
macros = 0
in_table = False
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) == 3 and fields[2] == "cells":
        in_table = True
        area = float(fields[1])
        continue
    if not in_table or len(fields) != 3 or not fields[0].isdigit():
        continue
    count, name = int(fields[0]), fields[2]
    cells += count
    if "_ASAP7_75t_" not in name:
        macros += count
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match:
        by_vt[VT_NAMES[match.group(1)]] += count
    if re.match(r"(DFF|SDF|ASYNC)", name):
        flops += count

print(f"cells {cells}")
print(f"flops {flops}")
print(f"macros {macros}")
print(f"area_um2 {area:.1f}")
for name, count in by_vt.items():
    share = 100.0 * count / max(cells - macros, 1)
    print(f"{name} {count} {share:.1f}%")
print(f"chains {-(-flops // 250)}")

slvt_share = 100.0 * by_vt["SLVT"] / max(cells - macros, 1)
if slvt_share > slvt_limit:
    print(f"SLVT takes {slvt_share:.1f}% of the cells, over the limit of {slvt_limit:.0f}%", file=sys.stderr)
    sys.exit(1)
