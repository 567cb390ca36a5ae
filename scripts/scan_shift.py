#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

CHAINS = 8
MARGIN = 1024

parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
steps = parser.add_subparsers(dest="step", required=True)
prepare = steps.add_parser("prepare")
prepare.add_argument("--netlist", required=True)
prepare.add_argument("--top", required=True, help="module of the netlist that the bench instantiates")
prepare.add_argument("--models", nargs="+", required=True)
prepare.add_argument("--bench", required=True)
prepare.add_argument("--work", required=True)
analyze = steps.add_parser("analyze")
analyze.add_argument("--work", required=True)
analyze.add_argument("--name", default="scan_shift")
analyze.add_argument("--report", required=True)
analyze.add_argument("--status", type=int, required=True, help="exit status of the simulation")
args = parser.parse_args()


def instances(text, pattern):
    return re.findall(r"^\s*(" + pattern + r")\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)


OUTPUT_PINS = {"Y", "H", "L", "Q", "QN", "GCLK", "CON", "SN"}


def gate_test_enables(text):
    # where each clock gate's SE comes from, through buffers and inverters
    drivers = {}
    gates = []
    for cell, name, connections in instances(text, r"\w+_ASAP7_75t_\w+"):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*(\\\S+\s|[^\s)]*)\s*\)", connections))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, pins)
        if cell.startswith("ICG"):
            gates.append(pins.get("SE", ""))
    sources = {}
    for net in gates:
        inverted = 0
        for _ in range(64):
            if net not in drivers:
                break
            cell, pins = drivers[net]
            if cell.startswith(("BUF", "HB")):
                net = pins.get("A", "")
            elif cell.startswith(("INV", "CKINV")):
                net = pins.get("A", "")
                inverted ^= 1
            else:
                break
        if net in drivers and drivers[net][0].startswith("TIE"):
            source = ("tied low" if drivers[net][0].startswith("TIELO") else "tied high")
            if inverted:
                source = {"tied low": "tied high", "tied high": "tied low"}[source]
        elif net == "scan_en":
            source = "scan_en inverted" if inverted else "scan_en"
        else:
            source = "other logic"
        sources[source] = sources.get(source, 0) + 1
    return sources


def chain_pattern(chain, cycles):
    # zeros, alternating bits, walking ones, then bits drawn per chain so that
    # every chain's delay is unique and a short between two chains shows
    bits = [0] * 16
    bits += [index % 2 for index in range(128)]
    for gap in range(1, 24):
        bits += [1] + [0] * gap
    draw = random.Random(1000 + chain)
    while len(bits) < cycles:
        bits.append(draw.getrandbits(1))
    return bits[:cycles]


if args.step == "prepare":
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b", text, re.M):
        sys.exit(f"scan_shift: {args.netlist} holds no module {args.top}")
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    flops = len(instances(text, r"SDF\w+_ASAP7_75t_\w+"))
    latches = len(instances(text, r"D[HL]Lx\d_ASAP7_75t_\w+"))
    # only flops with an asynchronous reset, which have no scan twin, may stay off the chains
    unchained = instances(text, r"DFF\w+_ASAP7_75t_\w+")
    with open(os.path.join(args.work, "unchained.txt"), "w") as handle:
        for cell, name, _ in unchained:
            handle.write(f"{cell} {name.lstrip(chr(92))}\n")
    cycles = -(-flops // CHAINS) + MARGIN
    patterns = [chain_pattern(chain, cycles) for chain in range(CHAINS)]
    with open(os.path.join(args.work, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:02x}\n")

    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("-nospecify\n")
        handle.write(f"+define+DESIGN_TOP={args.top}\n")
        for model in args.models:
            handle.write(os.path.abspath(model) + "\n")
        handle.write(os.path.abspath(netlist) + "\n")
        handle.write(os.path.abspath(args.bench) + "\n")
        handle.write(f"+pattern={os.path.abspath(os.path.join(args.work, 'pattern.hex'))}\n")
        handle.write(f"+dump={os.path.abspath(os.path.join(args.work, 'shift.txt'))}\n")
        handle.write(f"+cycles={cycles}\n")
    with open(os.path.join(args.work, "design.txt"), "w") as handle:
        handle.write(f"{args.netlist} {flops} {latches} {cycles}\n")
    with open(os.path.join(args.work, "gates.txt"), "w") as handle:
        for source, count in sorted(gate_test_enables(text).items()):
            handle.write(f"{count} {source}\n")
    print(f"scan_shift: {flops} scan flops, {latches} latches, {cycles} shift cycles")
    sys.exit(0)

# analyze
lines = []
failures = []


def say(line):
    lines.append(line)


try:
    with open(os.path.join(args.work, "design.txt")) as handle:
        source, flops, latches, cycles = handle.read().split()
    flops, latches, cycles = int(flops), int(latches), int(cycles)
except (OSError, ValueError):
    say(f"FAIL {args.name}: the shift was never prepared")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1)

say(f"netlist {source}")
say(f"scan flops {flops}, latches {latches}, chains {CHAINS}, shift cycles {cycles}")
try:
    with open(os.path.join(args.work, "unchained.txt")) as handle:
        unchained = [line.split() for line in handle.read().splitlines()]
    asynchronous = [name for cell, name in unchained if cell.startswith("DFFASR")]
    other = [name for cell, name in unchained if not cell.startswith("DFFASR")]
    say(f"flops off the chains: {len(asynchronous)} with asynchronous reset (reset synchronizers), {len(other)} others")
    for name in other[:10]:
        say(f"  not a scan flop: {name}")
    if other:
        failures.append(f"{len(other)} flops without asynchronous reset are not scan flops")
except OSError:
    pass
try:
    with open(os.path.join(args.work, "gates.txt")) as handle:
        gates = [line.split(" ", 1) for line in handle.read().splitlines()]
    say("clock gate test enables: " + (", ".join(f"{count} {source}" for count, source in gates) or "no clock gate"))
    for count, source in gates:
        if source != "scan_en":
            failures.append(f"{count} clock gates have their test enable {source if source.startswith('tied') else 'from ' + source}, so they may stay shut in shift")
except OSError:
    pass
if args.status != 0:
    failures.append(f"the simulation ended with status {args.status}")

outputs = []
try:
    with open(os.path.join(args.work, "shift.txt")) as handle:
        outputs = [line.strip() for line in handle if line.strip()]
except OSError:
    pass
if len(outputs) != cycles or any(len(word) != CHAINS for word in outputs):
    failures.append(f"the simulation wrote {len(outputs)} of {cycles} cycles")
    outputs = []

lengths = {}
if flops == 0:
    failures.append("the netlist holds no scan flop")
elif outputs:
    say("")
    say("chain  length  inverted  checked bits")
    for chain in range(CHAINS):
        sent = chain_pattern(chain, cycles)
        # scan_out[7] is the first character
        seen = [word[CHAINS - 1 - chain] for word in outputs]
        found = None
        for delay in range(1, cycles - 256):
            first = seen[delay]
            if first not in "01":
                continue
            inverted = int(first) ^ sent[0]
            if all(seen[cycle] in "01" and int(seen[cycle]) == sent[cycle - delay] ^ inverted
                   for cycle in range(delay, cycles)):
                found = (delay, inverted)
                break
        if found is None:
            unknown = sum(1 for value in seen[-256:] if value not in "01")
            say(f"{chain:5d}  none    -         0 ({unknown} unknown in the last 256 cycles)")
            failures.append(f"chain {chain}: scan_out does not follow scan_in at any length")
            continue
        delay, inverted = found
        lengths[chain] = delay
        say(f"{chain:5d}  {delay:6d}  {'yes' if inverted else 'no':8s}  {cycles - delay}")
        if inverted != delay % 2:
            say(f"       chain {chain}: the output polarity differs from that of {delay} inverting flops, so the chain holds an odd count of other inverters")

if lengths and len(lengths) == CHAINS:
    total = sum(lengths.values())
    spread = max(lengths.values()) - min(lengths.values())
    say("")
    say(f"flops shifted {total} of {flops}, longest minus shortest chain {spread}")
    if total != flops:
        failures.append(f"the chains shift {total} flops, the netlist holds {flops}")
    if spread > 1:
        failures.append(f"chain lengths differ by {spread}")

say("")
for failure in failures:
    say(f"fault: {failure}")
say(f"FAIL {args.name}" if failures else f"PASS {args.name}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
