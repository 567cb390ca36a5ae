#!/usr/bin/env python3
import argparse
import collections
import hashlib
import itertools
import json
import os
import re
import string
import subprocess
import sys

parser = argparse.ArgumentParser(description="every port of a level against its reference, sample by sample, in every bench run")
steps = parser.add_subparsers(dest="step", required=True)
sources = steps.add_parser("sources")
sources.add_argument("--design", required=True)
sources.add_argument("--models", nargs="+", required=True)
sources.add_argument("--recorder", required=True)
sources.add_argument("--replace", nargs="*", default=[], help="RTL=OTHER: simulate OTHER in place of the RTL file RTL")
sources.add_argument("--headers", nargs="*", default=[])
sources.add_argument("--work", required=True)
runs = steps.add_parser("runs")
runs.add_argument("--design", required=True)
runs.add_argument("--plusargs", nargs="*", default=[])
runs.add_argument("--skip", nargs="*", default=[], help="bench runs left out, by their plusargs")
runs.add_argument("--work", required=True)
compare = steps.add_parser("compare")
compare.add_argument("--name", required=True)
compare.add_argument("--reference", nargs=3, required=True, metavar=("LEVEL", "DESIGN", "WORK"))
compare.add_argument("--level", nargs=3, required=True, metavar=("LEVEL", "DESIGN", "WORK"))
compare.add_argument("--report", required=True)
compare.add_argument("--status", type=int, default=0, help="exit status of the builds and runs")
compare.add_argument("--log", default="the make log")
compare.add_argument("--skip", nargs="*", default=[], help="bench runs left out, by their plusargs")
compare.add_argument("--skip-reason", default="")
compare.add_argument("--mask", nargs="*", default=[], help="PORT[MSB:LSB]: bits left out in the samples below")
compare.add_argument("--mask-when", nargs="*", default=[], help="PORT=HEX: the samples that take the masked value")
compare.add_argument("--mask-held-until", nargs="*", default=[],
                     help="PORT=HEX: the masked bits stay left out after such a sample while the port keeps its value, "
                          "up to the next sample that meets these")
compare.add_argument("--mask-reason", default="")
args = parser.parse_args()


def run_folder(arguments):
    return re.sub(r"[^A-Za-z0-9]+", "_", arguments).strip("_")


# a file is rewritten only when its text changes, so make reruns nothing on a bare touch
def write_if_changed(path, text):
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    with open(path, "w") as handle:
        handle.write(text)


if args.step in ("sources", "runs"):
    with open(args.design) as handle:
        design = json.load(handle)
    os.makedirs(args.work, exist_ok=True)

if args.step == "sources":
    replace = dict(item.split("=", 1) for item in args.replace)
    unknown = [path for path in replace if path not in design["files"]]
    if unknown:
        sys.exit("port_record: not an RTL file of the design: " + " ".join(unknown))
    bench_files = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bench_files.py")
    bench_list = subprocess.run([sys.executable, bench_files, args.design] + args.models, capture_output=True, text=True)
    if bench_list.returncode != 0:
        sys.exit("port_record: no file list of the bench: " + bench_list.stderr.strip())
    lines = [f"--top-module {design['bench']['top']}", f"+define+PORT_RECORD_TARGET={design['top']}"]
    lines += [replace.get(line, line) for line in bench_list.stdout.splitlines() if line]
    lines.append(args.recorder)
    files_text = "\n".join(lines) + "\n"

    # the binary is rebuilt when the content of a source, a header or the simulator changes
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = [version.strip(), hashlib.md5(files_text.encode()).hexdigest() + "  files.f"]
    folders = (design.get("inc") or []) + (design["bench"].get("inc") or [])
    headers = args.headers + sorted(os.path.join(folder, name) for folder in folders
                                    for name in os.listdir(folder) if name.endswith((".svh", ".vh")))
    for path in [line for line in lines if not line.startswith(("+", "-"))] + headers:
        with open(path, "rb") as handle:
            digest.append(hashlib.md5(handle.read()).hexdigest() + "  " + path)
    write_if_changed(os.path.join(args.work, "files.f"), files_text)
    write_if_changed(os.path.join(args.work, "sources.md5"), "\n".join(digest) + "\n")
    sys.exit(0)

if args.step == "runs":
    runs = [arguments for arguments in design["bench"]["plusargs"] if arguments not in args.skip]
    if not runs:
        sys.exit("port_record: the bench lists no runs")
    extra = " ".join(args.plusargs)
    write_if_changed(os.path.join(args.work, "runs.txt"),
                     "".join(f"{run_folder(arguments)} {arguments} {extra}\n" for arguments in runs))
    sys.exit(0)


def top_ports(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    for path in design["files"]:
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"\bmodule\s+" + design["top"] + r"\s*\((.*?)\);", text, re.S)
        if header:
            return re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header.group(1))
    return []


def run_list(work):
    with open(os.path.join(work, "runs.txt")) as handle:
        return [line.split(" ", 1) for line in handle.read().splitlines() if line]


def bench_verdict(folder):
    try:
        with open(os.path.join(folder, "sim.log"), errors="replace") as handle:
            log = handle.read().splitlines()
        with open(os.path.join(folder, "status")) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        return "none"
    words = [line for line in log if not line.startswith("- ")]
    if status == 124:
        return "timeout"
    if not words or words[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in log):
        return "FAIL"
    return "pass" if status == 0 else f"exit {status}"


# a sample line is CLOCK CLK_CYCLE PCLK_CYCLE and one hex value a port, and the last line is
# end CLK_SAMPLES PCLK_SAMPLES
def parse(line, sample):
    if sample.fullmatch(line) or re.fullmatch(r"end \d+ \d+\n?", line):
        return line.split()
    return None


# a masked field is PORT[MSB:LSB] and a term of a condition PORT=HEX
def field(text):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if not match or int(match.group(2)) < int(match.group(3)):
        sys.exit(f"port_record: not PORT[MSB:LSB]: {text}")
    return match.group(1), int(match.group(2)), int(match.group(3))


def term(text):
    match = re.fullmatch(r"(\w+)=([0-9a-fA-F]+)", text)
    if not match:
        sys.exit(f"port_record: not PORT=HEX: {text}")
    return match.group(1), int(match.group(2), 16)


def bits(value):
    return "".join(format(int(digit, 16), "04b") if digit in string.hexdigits else digit * 4 for digit in value)


class Mask:
    """the masked bits of one record, sample by sample"""

    def __init__(self, fields, when, until, ports):
        index = {port: number for number, port in enumerate(ports)}
        self.fields = [(index[port], msb, lsb) for port, msb, lsb in fields]
        self.when = [(index[port], value) for port, value in when]
        self.until = [(index[port], value) for port, value in until]
        self.held = None

    @staticmethod
    def meets(values, terms):
        return all(all(digit in string.hexdigits for digit in values[number]) and int(values[number], 16) == value
                   for number, value in terms)

    # "answer" in a sample that meets the condition, "held" while the port keeps that sample's value,
    # otherwise None
    def step(self, values):
        kept = [values[number] for number, _, _ in self.fields]
        if self.meets(values, self.when):
            self.held = kept
            return "answer"
        if not self.until or self.meets(values, self.until) or kept != self.held:
            self.held = None
            return None
        return "held"

    def apply(self, values):
        values = list(values)
        for number, msb, lsb in self.fields:
            value = bits(values[number])
            if msb >= len(value):
                raise ValueError(f"bit {msb} is beyond the {len(value)} bits recorded")
            values[number] = value[:len(value) - 1 - msb] + "-" * (msb - lsb + 1) + value[len(value) - lsb:]
        return values


def compare_records(reference_path, level_path, ports, names, mask=None):
    """returns (clk samples, pclk samples, differing samples, first difference, fault, masked samples by kind)"""
    masks = mask and [Mask(*mask, ports), Mask(*mask, ports)]
    masked = collections.Counter()
    return compare_samples(reference_path, level_path, ports, names, masks, masked) + (masked,)


def compare_samples(reference_path, level_path, ports, names, masks, masked):
    sample = re.compile(r"p?clk \d+ \d+(?: [0-9a-fxz]+){%d}\n?" % len(ports))
    with open(reference_path) as reference, open(level_path) as level:
        for handle, name in ((reference, names[0]), (level, names[1])):
            header = handle.readline().split()
            if header[:1] != ["ports"] or header[1:] != ports:
                return 0, 0, 0, None, f"the record of {name} does not list the ports of the block"
        counts = {"clk": 0, "pclk": 0}
        differing = 0
        first = None
        ended = False
        for number, (line_a, line_b) in enumerate(itertools.zip_longest(reference, level), start=2):
            if ended:
                return counts["clk"], counts["pclk"], differing, first, f"line {number} follows the end line"
            if line_a is None or line_b is None:
                short = names[0] if line_a is None else names[1]
                return counts["clk"], counts["pclk"], differing, first, f"the record of {short} ends at line {number - 1} without its end line"
            sample_a = parse(line_a, sample)
            sample_b = parse(line_b, sample)
            if sample_a is None or sample_b is None:
                name = names[0] if sample_a is None else names[1]
                return counts["clk"], counts["pclk"], differing, first, f"line {number} of the record of {name} is not a sample"
            labels = [words[:1] if words[0] == "end" else words[:3] for words in (sample_a, sample_b)]
            if labels[0] != labels[1]:
                return counts["clk"], counts["pclk"], differing, first, \
                    f"line {number} is {' '.join(labels[0])} for {names[0]} and {' '.join(labels[1])} for {names[1]}"
            if sample_a[0] == "end":
                ended = True
                if sample_a[1:] != sample_b[1:] or [int(word) for word in sample_a[1:]] != [counts["clk"], counts["pclk"]]:
                    return counts["clk"], counts["pclk"], differing, first, \
                        f"the end lines ({' '.join(sample_a)}, {' '.join(sample_b)}) do not count the samples read"
                continue
            counts[sample_a[0]] += 1
            values_a, values_b = sample_a[3:], sample_b[3:]
            if masks:
                kinds = [mask.step(values) for mask, values in zip(masks, (values_a, values_b))]
                if all(kinds):
                    masked[kinds[0]] += 1
                    if values_a != values_b:
                        masked["hidden"] += 1
                    try:
                        values_a, values_b = masks[0].apply(values_a), masks[1].apply(values_b)
                    except ValueError as error:
                        return counts["clk"], counts["pclk"], differing, first, f"line {number}: the mask: {error}"
            if values_a != values_b:
                differing += 1
                if first is None:
                    ports_differing = [(port, a, b) for port, a, b, masked_a, masked_b in
                                       zip(ports, sample_a[3:], sample_b[3:], values_a, values_b) if masked_a != masked_b]
                    first = f"clk cycle {sample_a[1]} (pclk cycle {sample_a[2]}, sampled on {sample_a[0]}): " + "; ".join(
                        f"{port} {names[0]} {a}, {names[1]} {b}" for port, a, b in ports_differing)
        if not ended:
            return counts["clk"], counts["pclk"], differing, first, "neither record has its end line"
        return counts["clk"], counts["pclk"], differing, first, None


reference_level, reference_design, reference_work = args.reference
level, level_design, level_work = args.level
names = (reference_level, level)
faults = []
if args.status != 0:
    faults.append(f"the builds or runs stopped with status {args.status}, see {args.log}")
ports = top_ports(level_design)
if not ports:
    faults.append(f"no port list of {level} in its design description's files")
elif top_ports(reference_design) != ports:
    faults.append(f"{reference_level} and {level} differ in their port lists")
if os.path.realpath(reference_work) == os.path.realpath(level_work):
    faults.append("the level and its reference share one work folder")
try:
    runs = run_list(level_work)
    if run_list(reference_work) != runs:
        faults.append(f"the runs of {level} are not those of {reference_level}")
except OSError:
    runs = []
    faults.append("no run list: the preparation failed")

notes = []
if args.skip:
    benches = {}
    for name, path in zip(names, (reference_design, level_design)):
        with open(path) as handle:
            benches[name] = json.load(handle)["bench"]["plusargs"]
    where = []
    for arguments in args.skip:
        found = [name for name in names if arguments in benches[name]]
        if not found:
            faults.append(f"{arguments} is left out but is a run of neither bench")
        where.append(f"{arguments} (" + ("both benches" if len(found) == 2 else
                                          f"the bench of {found[0]} alone" if found else "neither bench") + ")")
    notes.append("left out: " + ", ".join(where) + (f", because {args.skip_reason}" if args.skip_reason else ""))

mask = None
if args.mask:
    fields = [field(text) for text in args.mask]
    when = [term(text) for text in args.mask_when]
    until = [term(text) for text in args.mask_held_until]
    unknown = sorted({port for port, *_ in fields + when + until} - set(ports))
    if not when:
        faults.append("a mask without the condition of its samples")
    elif unknown:
        faults.append("the mask names ports that the block lacks: " + " ".join(unknown))
    else:
        mask = (fields, when, until)
    notes.append(f"masked: {' '.join(args.mask)} in the samples with {' '.join(args.mask_when)} on both sides" +
                 (f", and in the samples after one while the port keeps its value, up to the next with "
                  f"{' '.join(args.mask_held_until)}" if until else "") +
                 (f", because {args.mask_reason}" if args.mask_reason else ""))

lines = [f"# {args.name}: every port of {level} against {reference_level}, sample by sample at the falling edge of clk and of pclk, in every bench run" +
         (" but those left out" if args.skip else "")]
lines += notes
lines += ["", f"{'run':<64} {'bench':<11} {'clk':>8} {'pclk':>6} {'differ':>8}" + (f" {'masked':>8}" if args.mask else "")]
total_clk = total_pclk = 0
total_masked = collections.Counter()
for folder, arguments in runs:
    verdicts = [bench_verdict(os.path.join(work, folder)) for work in (reference_work, level_work)]
    paths = [os.path.join(work, folder, "record.txt") for work in (reference_work, level_work)]
    clk = pclk = differing = 0
    first = fault = None
    masked = collections.Counter()
    missing = [name for name, path in zip(names, paths) if not os.path.exists(path)]
    if missing:
        fault = "no record of " + " and ".join(missing)
    elif ports:
        clk, pclk, differing, first, fault, masked = compare_records(*paths, ports, names, mask)
    lines.append(f"{arguments:<64} {'/'.join(verdicts):<11} {clk:>8} {pclk:>6} {differing:>8}" +
                 (f" {masked['answer'] + masked['held']:>8}" if args.mask else ""))
    total_masked += masked
    for name, verdict in zip(names, verdicts):
        if verdict != "pass":
            faults.append(f"{arguments}: the run on {name} did not end in BENCH PASS with exit status 0 ({verdict})")
    if first:
        faults.append(f"{arguments}: {differing} samples differ, the first in {first}")
    if fault:
        faults.append(f"{arguments}: {fault}")
    total_clk += clk
    total_pclk += pclk
if not runs and not faults:
    faults.append("no runs")
lines.append("")
lines += [f"fault: {fault}" for fault in faults]
if faults:
    lines.append(f"FAIL {args.name}")
elif args.mask:
    answer, held = total_masked["answer"], total_masked["held"]
    lines.append(f"PASS {args.name}: {len(runs)} runs, {total_clk} clk cycles and {total_pclk} pclk cycles the same at every port, "
                 f"but {' '.join(args.mask)} in {answer + held} samples ({answer} answering, {held} holding the answer), "
                 f"{total_masked['hidden']} of them with a difference there")
else:
    lines.append(f"PASS {args.name}: {len(runs)} runs, {total_clk} clk cycles and {total_pclk} pclk cycles the same at every port")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
