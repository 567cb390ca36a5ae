#!/usr/bin/env python3
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument('what', choices=['sdc', 'views'])
parser.add_argument('--results', required=True)
parser.add_argument('--signoff')
parser.add_argument('--modes', nargs='+', default=['func'])
parser.add_argument('--corners', nargs='+', required=True)
parser.add_argument('--limit', type=float, required=True)
parser.add_argument('--bound-ports', nargs='*', default=[],
                    help='ports whose path delay bound may differ by more than the limit')
parser.add_argument('--report', required=True)
arguments = parser.parse_args()

lines = []
faults = []


def read_result(path):
    worst = {}
    ports = {}
    try:
        text = open(path).read().splitlines()
    except OSError:
        faults.append(f'no result {path}')
        return worst, ports
    for line in text:
        words = line.split()
        if len(words) == 3 and words[0] == 'worst':
            worst[words[1]] = float(words[2])
        elif len(words) == 5 and words[0] == 'port' and words[4] == 'none':
            ports[words[1], words[3]] = (words[2], None, '')
        elif len(words) == 6 and words[0] == 'port':
            ports[words[1], words[3]] = (words[2], float(words[4]), words[5])
        else:
            faults.append(f'{path}: unread line "{line}"')
    if set(worst) != {'setup', 'hold'}:
        faults.append(f'{path}: no worst setup or hold slack')
    return worst, ports


# worst slack of the hand-off constraints against sign-off's own, mode by mode and corner by corner
def compare_sdc():
    try:
        figures = json.load(open(arguments.signoff))['figures']
    except (OSError, ValueError, KeyError) as error:
        faults.append(f'no sign-off figures in {arguments.signoff}: {error}')
        figures = {}
    lines.append(f'{"mode":6} {"corner":6} {"check":5} {"sign-off (ps)":>13} {"hand-off (ps)":>13} {"difference (ps)":>15}')
    for mode in arguments.modes:
        for corner in arguments.corners:
            worst, _ = read_result(f'{arguments.results}/block_{mode}_{corner}.txt')
            for check in ('setup', 'hold'):
                key = f'{check}_slack_{mode}_{corner}_ns'
                if key not in figures or check not in worst:
                    faults.append(f'{mode} {corner} {check}: a figure is missing')
                    continue
                signoff = figures[key] * 1000
                difference = round(worst[check] - signoff, 2) + 0.0
                lines.append(f'{mode:6} {corner:6} {check:5} {signoff:13.2f} {worst[check]:13.2f} {difference:+15.2f}')
                if abs(difference) > arguments.limit:
                    faults.append(f'{mode} {corner} {check} differs by {difference:+.2f} ps')


def interface(name, direction):
    for pattern, label in ((r'axi_', 'AXI'), (r'apb_', 'APB'), (r'done|irq', 'status'), (r'scan_', 'scan')):
        if re.match(pattern, name):
            return f'{label} {direction}s'
    return name


# each port's worst slack through the view at a top against the block's own, corner by corner
def compare_views():
    lines.append(f'path delay bounds excused at: {" ".join(arguments.bound_ports) or "no port"}')
    for corner in arguments.corners:
        _, block = read_result(f'{arguments.results}/block_func_{corner}.txt')
        _, view = read_result(f'{arguments.results}/view_{corner}.txt')
        if not block or set(block) != set(view):
            faults.append(f'{corner}: the block and the view do not list the same ports')
            continue
        groups = {}
        untimed = []
        for (name, check), (direction, slack, kind) in sorted(block.items()):
            other = view[name, check][1]
            if slack is None and other is None:
                untimed.append(f'{name} {check}')
                continue
            row = interface(name, direction)
            if slack is None or other is None:
                faults.append(f'{corner} {name} {check}: timed on one side only')
                continue
            difference = round(other - slack, 2) + 0.0
            if abs(difference) > arguments.limit:
                row = name
                if name in arguments.bound_ports and kind == 'bound':
                    lines.append(f'{corner} {name} {check}: {difference:+.2f} ps, explained: a path delay bound '
                                 'that leaves out clock latency, which the view\'s arcs hold')
                elif kind == 'bound':
                    faults.append(f'{corner} {name} {check} differs by {difference:+.2f} ps, a path delay bound '
                                  'at a port that is not excused')
                else:
                    faults.append(f'{corner} {name} {check} differs by {difference:+.2f} ps')
            group = groups.setdefault((row, check), [0, slack, other, difference])
            group[0] += 1
            group[1] = min(group[1], slack)
            group[2] = min(group[2], other)
            if abs(difference) > abs(group[3]):
                group[3] = difference
        lines.append(f'{"corner":6} {"ports":24} {"check":5} {"count":>5} {"block (ps)":>11} {"view (ps)":>11} {"largest difference (ps)":>24}')
        for (row, check), (count, slack, other, difference) in groups.items():
            lines.append(f'{corner:6} {row:24} {check:5} {count:5} {slack:11.2f} {other:11.2f} {difference:+24.2f}')
        lines.append(f'{corner} untimed in both: {", ".join(untimed)}')
        lines.append('')


if arguments.what == 'sdc':
    compare_sdc()
else:
    compare_views()
name = f'handoff_{arguments.what}'
lines += [f'fault: {fault}' for fault in faults]
lines.append(f'{"FAIL" if faults else "PASS"} {name}')
with open(arguments.report, 'w') as report:
    report.write('\n'.join(lines) + '\n')
print('\n'.join(lines))
