#!/usr/bin/env python3
"""Run the slice's layout checks on deliberately wrong inputs.

Each case breaks one rule, made from a copy of the placed slice's DEF, and
the check must fail on it with the expected finding. The script exits with 1
if any check passes a bad input or fails for another reason.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

EXPECTED = {
    'rotated': ('floorplan', 'pins away from the column'),
    'overlap': ('floorplan', 'overlaps'),
    'outside': ('floorplan', 'leaves the die'),
    'no_keep_out': ('floorplan', 'no placement blockage'),
    'pin_side': ('floorplan', 'is not on the south edge'),
    'high_layer': ('floorplan', 'signals may route up to TopMetal1'),
    'broken_chain': ('floorplan', 'scan: chain 0'),
    'long_chain': ('floorplan', 'over 100'),
    'bare_bank': ('floorplan', 'supply pin shapes'),
    'crowded': ('utilization', 'more than'),
}


def rewrite_component(text, master, change, count=1):
    lines = text.split('\n')
    done = 0
    for index, line in enumerate(lines):
        if done < count and f' {master} ' in line and re.search(r'\+ (FIXED|FIRM|PLACED)', line):
            lines[index] = change(line)
            done += 1
    return '\n'.join(lines)


def write_cases(args):
    with open(args.def_file) as handle:
        text = handle.read()
    cases = {}

    # a west bank turned with its pins to the die edge
    cases['rotated'] = rewrite_component(text, args.bank, lambda line: re.sub(r'\) W ;', ') E ;', line))

    # the second bank moved onto the first
    places = list(re.finditer(rf' {args.bank} \+ \w+ \( (-?\d+) (-?\d+) \)', text))
    second = places[1]
    cases['overlap'] = (text[:second.start(1)] + f'{places[0].group(1)} {int(places[0].group(2)) - 100000}'
                        + text[second.end(2):])

    # the die shrunk under the east banks
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    narrow = int(die.group(3)) - 200000
    cases['outside'] = text.replace(die.group(0), f'DIEAREA ( {die.group(1)} {die.group(2)} ) ( {narrow} {die.group(4)} )')

    # keep-outs dropped
    cases['no_keep_out'] = re.sub(r'BLOCKAGES \d+ ;.*?END BLOCKAGES\n', '', text, flags=re.S)

    # a front-end pin moved to the north edge
    cases['pin_side'] = re.sub(r'(- fe_data\[0\] .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)',
                               lambda match: match.group(1) + die.group(4), text, count=1, flags=re.S)

    # two rows in three taken away, for the utilization check
    kept = []
    rows = 0
    for line in text.splitlines(keepends=True):
        if line.startswith('ROW '):
            rows += 1
            if rows % 3:
                continue
        kept.append(line)
    cases['crowded'] = ''.join(kept)

    # signal layers up to TopMetal1
    cases['high_layer'] = text

    # scan inputs taken off the first forty nets that reach one
    cases['broken_chain'] = re.sub(r'\( (\S+) SCD \)', '', text, count=40)

    # the grid's vias onto the banks' Metal4 pins taken out
    cases['bare_bank'] = re.sub(r' \( -?\d+ -?\d+ \) via4_5\S*', '', text)

    # good chains, checked against a limit of 100 flops
    cases['long_chain'] = text

    for name, body in cases.items():
        with open(os.path.join(args.out, f'{name}.def'), 'w') as handle:
            handle.write(body)
        if name == 'high_layer':
            with open(os.path.join(args.out, f'{name}.layers'), 'w') as handle:
                handle.write('signal Metal1 TopMetal1\n')
        else:
            shutil.copyfile(args.layers, os.path.join(args.out, f'{name}.layers'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--layers', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--bank', required=True)
    parser.add_argument('--utilization', default='52')
    parser.add_argument('--tolerance', default='5')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_cases(args)

    here = os.path.dirname(os.path.abspath(__file__))
    lefs = [word for lef in args.lef for word in ('--lef', lef)]
    wrong = 0
    for name, (check, expected) in EXPECTED.items():
        def_file = os.path.join(args.out, f'{name}.def')
        if check == 'floorplan':
            command = [sys.executable, os.path.join(here, 'check_slice_floorplan.py'), '--def', def_file,
                       '--layers', os.path.join(args.out, f'{name}.layers'), '--bank', args.bank] + lefs
            if name == 'long_chain':
                command += ['--chain-limit', '100']
        else:
            command = [sys.executable, os.path.join(here, 'utilization.py'), '--def', def_file,
                       '--target', args.utilization, '--tolerance', args.tolerance] + lefs
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(args.out, f'{name}.log'), 'w') as handle:
            handle.write(output)
        found = [line for line in output.splitlines() if line.startswith('FAIL') and expected in line]
        if result.returncode == 1 and found:
            print(f'{name:<13} fails as expected: {found[0]}')
        else:
            print(f'{name:<13} WRONG: exit {result.returncode}, no finding "{expected}"')
            wrong += 1
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
