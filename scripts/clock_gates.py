#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="clock gating rule of the stage datapath in every bench run")
steps = parser.add_subparsers(dest="step", required=True)
prepare = steps.add_parser("prepare")
prepare.add_argument("--design", required=True, help="the level's design description, for the RTL, the bench and its runs")
prepare.add_argument("--models", nargs="+", required=True)
prepare.add_argument("--checker", required=True)
prepare.add_argument("--replace", nargs="*", default=[],
                     help="RTL=OTHER: simulate OTHER in place of the RTL file RTL (a bad input)")
prepare.add_argument("--work", required=True)
analyze = steps.add_parser("analyze")
analyze.add_argument("--name", required=True)
analyze.add_argument("--work", required=True)
analyze.add_argument("--report", required=True)
args = parser.parse_args()


def run_folder(arguments):
    return re.sub(r"[^A-Za-z0-9]", "_", arguments)


if args.step == "prepare":
    with open(args.design) as handle:
        design = json.load(handle)
    replace = dict(item.split("=", 1) for item in args.replace)
    unknown = [path for path in replace if path not in design["files"]]
    if unknown:
        sys.exit("clock_gates: not an RTL file of the design: " + " ".join(unknown))
    # the file list of make's bench targets, with paths from the checkout
    bench_files = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bench_files.py")
    bench_list = subprocess.run([sys.executable, bench_files, args.design] + args.models, capture_output=True, text=True)
    if bench_list.returncode != 0:
        sys.exit("clock_gates: no file list of the bench: " + bench_list.stderr.strip())
    sources = []
    for line in bench_list.stdout.splitlines():
        if line.startswith("+incdir+"):
            sources.append("+incdir+" + os.path.abspath(line[len("+incdir+"):]))
        elif line.startswith("+"):
            sources.append(line)
        elif line:
            sources.append(os.path.abspath(replace.get(line, line)))
    sources.append(os.path.abspath(args.checker))
    missing = [path for path in sources if not path.startswith("+") and not os.path.exists(path)]
    if missing:
        sys.exit("clock_gates: missing " + " ".join(missing))
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit("clock_gates: the bench lists no runs")
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "runs.txt"), "w") as listing:
        for arguments in runs:
            folder = os.path.join(args.work, run_folder(arguments))
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "files.f"), "w") as handle:
                handle.write("\n".join(sources + arguments.split() + [f"+period_ns={period}"]) + "\n")
            listing.write(run_folder(arguments) + " " + arguments + "\n")
    sys.exit(0)

lines = [f"# {args.name}: the clock gating rule of every stage, asserted in every testbench run on the RTL",
         "", "run                 status  bench       rule failures"]
faults = []
try:
    with open(os.path.join(args.work, "runs.txt")) as handle:
        runs = [line.split(" ", 1) for line in handle.read().splitlines() if line]
except OSError:
    runs = []
    faults.append("no run list: the preparation failed")
for folder, arguments in runs:
    path = os.path.join(args.work, folder)
    try:
        with open(os.path.join(path, "sim.log")) as handle:
            log = handle.read().splitlines()
        with open(os.path.join(path, "status")) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        faults.append(f"{arguments}: no simulation log or exit status")
        lines.append(f"{arguments:<19} none")
        continue
    rule = [line for line in log if "clock gate of" in line]
    words = [line for line in log if not line.startswith("- ")]
    last = words[-1].strip() if words else ""
    bench = "pass" if last == "BENCH PASS" and not any("BENCH FAIL" in line for line in log) else "FAIL"
    lines.append(f"{arguments:<19} {status:<7} {bench:<11} {len(rule)}")
    if rule:
        faults.append(f"{arguments}: {len(rule)} failures of the clock gating rule, first: {rule[0].strip()}")
    if bench != "pass":
        faults.append(f"{arguments}: the bench did not end with BENCH PASS")
    elif status != 0 and not rule:
        faults.append(f"{arguments}: the simulator exited with {status}")
if not runs and not faults:
    faults.append("no runs")
lines.append("")
lines += [f"fault: {fault}" for fault in faults]
lines.append(f"{'FAIL' if faults else 'PASS'} {args.name}")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
