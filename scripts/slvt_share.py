#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells of a netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
args = parser.parse_args()

lines = [f"netlist {args.netlist}"]
failures = []
flavors = collections.Counter()
try:
    with open(args.netlist) as handle:
        text = handle.read()
except OSError as error:
    text = ""
    failures.append(f"can't read the netlist: {error.strerror}")

# fill, tap and decap cells carry no logic and are not counted
physical = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
for cell in re.findall(r"^\s*(\w+?_ASAP7_75t_(?:L|R|SL))\s+\\?\S+\s*\(", text, re.M):
    if physical.match(cell):
        flavors["physical"] += 1
    else:
        flavors[cell.rsplit("_", 1)[1]] += 1

cells = flavors["L"] + flavors["R"] + flavors["SL"]
if cells == 0:
    failures.append("the netlist holds no standard cell")
else:
    share = 100.0 * flavors["SL"] / cells
    lines.append("")
    lines.append("flavor  cells   share")
    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        lines.append(f"{name:6s}  {flavors[flavor]:6d}  {100.0 * flavors[flavor] / cells:5.1f}%")
    lines.append(f"total   {cells:6d}  (fill, tap and decap cells left out: {flavors['physical']})")
    lines.append("")
    lines.append(f"SLVT share {share:.1f}%, limit {args.limit:.1f}%")
    if share > args.limit:
        failures.append(f"SLVT share {share:.1f}% is over {args.limit:.1f}%")

for failure in failures:
    lines.append(f"fault: {failure}")
lines.append("FAIL slvt_share" if failures else "PASS slvt_share")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
