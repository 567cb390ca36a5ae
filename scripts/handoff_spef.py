#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('--handoff-results', required=True, help='block sessions on the hand-off SPEF')
parser.add_argument('--signoff-results', required=True, help="block sessions on sign-off's parasitics")
parser.add_argument('--signoff', required=True, help="sign-off's report.json of the same layout")
parser.add_argument('--corners', nargs='+', required=True)
parser.add_argument('--handoff-spef', required=True)
parser.add_argument('--signoff-parasitics', required=True)
parser.add_argument('--report', required=True)
arguments = parser.parse_args()

faults = []


def read_worst(path):
    worst = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 3 and words[0] == 'worst':
                worst[words[1]] = float(words[2])
    except (OSError, ValueError) as error:
        faults.append(f'no result {path}: {error}')
        return worst
    for check in ('setup', 'hold'):
        if check not in worst:
            faults.append(f'{path}: no worst {check} slack')
    return worst


try:
    figures = json.load(open(arguments.signoff))['figures']
except (OSError, ValueError, KeyError) as error:
    faults.append(f'no sign-off figures in {arguments.signoff}: {error}')
    figures = {}

# the block under the functional hand-off constraints, with each extraction, beside sign-off's own figure
lines = [
    f'hand-off parasitics {arguments.handoff_spef}',
    f'sign-off parasitics {arguments.signoff_parasitics}/CORNER.spef',
    '',
    f'{"corner":6} {"check":5} {"sign-off report (ps)":>20} {"sign-off SPEF (ps)":>18} {"hand-off SPEF (ps)":>18} '
    f'{"difference (ps)":>15}',
]
largest = None
for corner in arguments.corners:
    handoff = read_worst(f'{arguments.handoff_results}/block_func_{corner}.txt')
    signoff = read_worst(f'{arguments.signoff_results}/block_func_{corner}.txt')
    for check in ('setup', 'hold'):
        key = f'{check}_slack_func_{corner}_ns'
        if key not in figures:
            faults.append(f'sign-off gives no {key}')
            continue
        if check not in handoff or check not in signoff:
            continue
        reported = figures[key] * 1000
        difference = round(handoff[check] - signoff[check], 2) + 0.0
        lines.append(f'{corner:6} {check:5} {reported:20.2f} {signoff[check]:18.2f} {handoff[check]:18.2f} '
                     f'{difference:+15.2f}')
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, check, corner)

lines.append('')
lines.append('difference: worst slack with the hand-off SPEF less that with sign-off\'s')
if faults:
    lines += [f'fault: {fault}' for fault in faults]
    lines.append('FAIL handoff_spef')
else:
    lines.append(f'largest difference {largest[0]:+.2f} ps, {largest[1]} at {largest[2]}')

with open(arguments.report, 'w') as report:
    report.write('\n'.join(lines) + '\n')
raise SystemExit(1 if faults else 0)
