#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="four-state simulation of the control outputs after reset")
steps = parser.add_subparsers(dest="step", required=True)
prepare = steps.add_parser("prepare")
prepare.add_argument("--design", required=True, help="the level's design description, for its top and RTL")
prepare.add_argument("--netlist", help="a netlist in place of the RTL")
prepare.add_argument("--models", nargs="+", required=True)
prepare.add_argument("--bench", required=True)
prepare.add_argument("--files", required=True)
prepare.add_argument("--plusargs", nargs="*", default=[])
analyze = steps.add_parser("analyze")
analyze.add_argument("--name", required=True)
analyze.add_argument("--log", required=True)
analyze.add_argument("--status", type=int, required=True)
analyze.add_argument("--report", required=True)
args = parser.parse_args()

if args.step == "prepare":
    with open(args.design) as handle:
        design = json.load(handle)
    sources = [f"+define+DESIGN_TOP={design['top']}"]
    if args.netlist:
        sources.append("-nospecify")
        sources += [os.path.abspath(model) for model in args.models]
        sources.append(os.path.abspath(args.netlist))
    else:
        # paths of the description are relative to the checkout, as make gives them
        sources += [f"+incdir+{os.path.abspath(folder)}" for folder in design.get("inc") or []]
        defines = design.get("defines") or []
        if isinstance(defines, dict):
            defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
        sources += [f"+define+{item}" for item in defines]
        sources += [os.path.abspath(model) for model in args.models]
        sources += [os.path.abspath(path) for path in design["files"]]
    sources.append(os.path.abspath(args.bench))
    sources += args.plusargs
    missing = [path for path in sources if path.startswith("/") and not os.path.exists(path)]
    os.makedirs(os.path.dirname(os.path.abspath(args.files)), exist_ok=True)
    with open(args.files, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    if missing:
        sys.exit("four_state: missing " + " ".join(missing))
    sys.exit(0)

lines = [f"simulation log {args.log}"]
failures = []
try:
    with open(args.log) as handle:
        log = handle.read().splitlines()
except OSError:
    log = []
    failures.append("no simulation log")

summary = None
outputs = []
for line in log:
    if line.startswith("four_state:"):
        lines.append(line[len("four_state: "):])
        match = re.match(r"four_state: (\d+) samples of the control outputs, (\d+) unknown, (\d+) faults", line)
        if match:
            summary = tuple(int(value) for value in match.groups())
        match = re.match(r"four_state: (\w+) unknown in (\d+) samples", line)
        if match:
            outputs.append(match.groups())

if args.status != 0:
    failures.append(f"the simulation ended with status {args.status}")
if summary is None:
    failures.append("the testbench did not finish")
else:
    samples, unknown, faults = summary
    if samples == 0:
        failures.append("no sample was taken")
    if unknown:
        failures.append(f"{unknown} of {samples} samples hold an unknown control output")
    for name, count in outputs:
        failures.append(f"{name} unknown in {count} samples")
    if faults:
        failures.append(f"{faults} accesses were not answered")

lines.append("")
for failure in failures:
    lines.append(f"fault: {failure}")
lines.append(f"FAIL {args.name}" if failures else f"PASS {args.name}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
