#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="assertions bound into the RTL, in every bench run")
steps = parser.add_subparsers(dest="step", required=True)
prepare = steps.add_parser("prepare")
prepare.add_argument("--design", required=True, help="the level's design description, for the RTL, the bench and its runs")
prepare.add_argument("--models", nargs="+", required=True)
prepare.add_argument("--checkers", nargs="+", required=True)
prepare.add_argument("--replace", nargs="*", default=[],
                     help="RTL=OTHER: simulate OTHER in place of the RTL file RTL (a bad input)")
prepare.add_argument("--work", required=True)
analyze = steps.add_parser("analyze")
analyze.add_argument("--name", required=True)
analyze.add_argument("--rules", nargs="+", required=True,
                     help="NAME=TEXT: a log line that holds TEXT is a failure of the rule NAME")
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
        sys.exit("bench_assertions: not an RTL file of the design: " + " ".join(unknown))
    # the file list of make's bench targets, with paths from the checkout
    bench_files = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bench_files.py")
    bench_list = subprocess.run([sys.executable, bench_files, args.design] + args.models, capture_output=True, text=True)
    if bench_list.returncode != 0:
        sys.exit("bench_assertions: no file list of the bench: " + bench_list.stderr.strip())
    sources = []
    for line in bench_list.stdout.splitlines():
        if line.startswith("+incdir+"):
            sources.append("+incdir+" + os.path.abspath(line[len("+incdir+"):]))
        elif line.startswith("+"):
            sources.append(line)
        elif line:
            sources.append(os.path.abspath(replace.get(line, line)))
    sources += [os.path.abspath(path) for path in args.checkers]
    missing = [path for path in sources if not path.startswith("+") and not os.path.exists(path)]
    if missing:
        sys.exit("bench_assertions: missing " + " ".join(missing))
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit("bench_assertions: the bench lists no runs")
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "runs.txt"), "w") as listing:
        for arguments in runs:
            folder = os.path.join(args.work, run_folder(arguments))
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "files.f"), "w") as handle:
                handle.write("\n".join(sources + arguments.split() + [f"+period_ns={period}"]) + "\n")
            listing.write(run_folder(arguments) + " " + arguments + "\n")
    sys.exit(0)

rules = dict(item.split("=", 1) for item in args.rules)
lines = [f"# {args.name}: assertions bound into the RTL, in every testbench run",
         "", f"{'run':<20} {'status':<7} {'bench':<6} " + " ".join(f"{rule:>14}" for rule in rules)]
faults = []
failed = set()
# a rule is judged only where every run ran to its end
unjudged = False
try:
    with open(os.path.join(args.work, "runs.txt")) as handle:
        runs = [line.split(" ", 1) for line in handle.read().splitlines() if line]
except OSError:
    runs = []
    unjudged = True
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
        unjudged = True
        lines.append(f"{arguments:<20} none")
        continue
    hits = {rule: [line for line in log if text in line] for rule, text in rules.items()}
    words = [line for line in log if not line.startswith("- ")]
    last = words[-1].strip() if words else ""
    bench = "pass" if last == "BENCH PASS" and not any("BENCH FAIL" in line for line in log) else "FAIL"
    lines.append(f"{arguments:<20} {status:<7} {bench:<6} " + " ".join(f"{len(hits[rule]):>14}" for rule in rules))
    for rule, found in hits.items():
        if found:
            failed.add(rule)
            faults.append(f"{arguments}: {len(found)} failures of {rule}, first: {found[0].strip()}")
    if bench != "pass":
        faults.append(f"{arguments}: the bench did not end with BENCH PASS")
        unjudged = True
    elif status != 0 and not any(hits.values()):
        faults.append(f"{arguments}: the simulator exited with {status}")
        unjudged = True
if not runs and not faults:
    faults.append("no runs")
    unjudged = True
lines.append("")
lines += [f"fault: {fault}" for fault in faults]
for rule in rules:
    verdict = "FAIL" if rule in failed or unjudged else "PASS"
    lines.append(f"{verdict} {args.name}/{rule}: {len(runs)} runs")
lines.append(f"{'FAIL' if faults else 'PASS'} {args.name}")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
