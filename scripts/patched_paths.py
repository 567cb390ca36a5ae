#!/usr/bin/env python3
"""Setup and hold into the registers that a metal-only patch changed, before and after it."""
import argparse
import json
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            group, name, slack = line.split()
            slacks[name] = (group, float(slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch.json of the patch")
    parser.add_argument("--registers", help="write the registers, a line each, and stop")
    parser.add_argument("--before", nargs=2, metavar=("SS", "FF"))
    parser.add_argument("--after", nargs=2, metavar=("SS", "FF"))
    parser.add_argument("--hold-margin-ps", type=float, default=8.0)
    args = parser.parse_args()
    with open(args.patch) as handle:
        patches = json.load(handle)
    registers = [(patch["group"], key.split(" ", 1)[1]) for patch in patches for key in patch["endpoints"]
                 if key.startswith("register ")]
    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("".join(f"{group} {name}\n" for group, name in registers))
        return
    before = [read(path) for path in args.before]
    after = [read(path) for path in args.after]
    faults = []
    print(f"{'registers':44s} {'count':>5s} {'setup SS before':>16s} {'after':>8s} {'hold FF before':>15s} {'after':>8s}")
    for group in sorted({group for group, _ in registers}):
        names = [name for item, name in registers if item == group]
        worst = [min(table[name][1] for name in names) for table in (before[0], after[0], before[1], after[1])]
        print(f"{group:44s} {len(names):5d} {worst[0]:16.1f} {worst[1]:8.1f} {worst[2]:15.1f} {worst[3]:8.1f}")
        if worst[1] < 0:
            faults.append(f"setup at SS into {group} is {worst[1]:.1f} ps after the patch")
        if worst[3] < args.hold_margin_ps:
            faults.append(f"hold at FF into {group} is {worst[3]:.1f} ps after the patch, under the {args.hold_margin_ps:.0f} ps kept")
    print("slack in ps; the registers whose next state the patch changed, timed on the layouts' own extraction")
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL patched_paths" if faults else "PASS patched_paths")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
