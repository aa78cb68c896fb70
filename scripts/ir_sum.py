#!/usr/bin/env python3
"""Static IR drop of the levels added up on each rail, against one limit."""

import argparse
import json
import re
import sys

DROP = re.compile(r'^(\d+(?:\.\d+)?(?:e-?\d+)?) % \(at most [\d.]+\), (\d+(?:\.\d+)?(?:e-?\d+)?) mV')


def read_level(name, path, rails):
    """Worst drop of each rail in a sign-off report, in percent and millivolts."""
    faults = []
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, [f'{name}: cannot read {path}: {error}']
    if report.get('name') != name:
        return None, [f'{path} is the report of {report.get("name")!r}, not of {name}']
    check = report.get('checks', {}).get('ir')
    if not isinstance(check, dict) or not check.get('items'):
        return None, [f'{name}: {path} has no ir check (the run left it out or it did not run)']

    notes = ' '.join(check.get('notes', []))
    items = {item.get('name'): item for item in check['items']}
    drops = {}
    for rail in rails:
        item = items.get(f'drop/{rail}')
        if item is None:
            faults.append(f'{name}: no drop figure of {rail} in {path}')
            continue
        match = DROP.match(item.get('text', ''))
        if not match:
            faults.append(f'{name}: unread drop of {rail}: {item.get("text")!r}')
            continue
        percent, millivolts = float(match.group(1)), float(match.group(2))
        if percent <= 0:
            faults.append(f'{name}: a drop of {percent} % on {rail} gives no supply voltage')
            continue
        # A rail fed over its whole pins is fed better than the level above
        # can feed it, so only a run fed at its listed sources counts.
        fed = re.search(rf'\b{rail} at the (\d+) points of power\.sources', notes)
        if not fed:
            faults.append(f'{name}: {rail} is not fed at power.sources in {path} ({notes or "no note"})')
            continue
        drops[rail] = (percent, millivolts, int(fed.group(1)))
    return {'verdict': report.get('verdict'), 'drops': drops}, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', nargs=2, action='append', metavar=('LEVEL', 'REPORT'), required=True,
                        help='a level and its sign-off report.json')
    parser.add_argument('--rail', action='append', default=[])
    parser.add_argument('--limit', type=float, required=True, help='percent of the supply')
    arguments = parser.parse_args()
    rails = arguments.rail or ['VDD', 'VSS']

    levels = {}
    faults = []
    for name, path in arguments.report:
        level, found = read_level(name, path, rails)
        faults.extend(found)
        if level:
            levels[name] = level
            print(f'{name}: {path}, verdict {level["verdict"]}')

    sums = {}
    for rail in rails:
        if not all(rail in level['drops'] for level in levels.values()) or len(levels) != len(arguments.report):
            continue
        drops = [level['drops'][rail] for level in levels.values()]
        supplies = [millivolts / percent / 10 for percent, millivolts, _ in drops]
        if max(supplies) - min(supplies) > 0.01 * max(supplies):
            faults.append(f'{rail}: the levels were solved at different supplies '
                          f'({", ".join(f"{volts:.3f} V" for volts in supplies)})')
            continue
        total = sum(percent for percent, _, _ in drops)
        sums[rail] = total
        parts = ', '.join(f'{name} {level["drops"][rail][0]:.4f} % ({level["drops"][rail][1]:g} mV, '
                          f'{level["drops"][rail][2]} feeds)' for name, level in levels.items())
        print(f'{rail}: {parts}; sum {total:.4f} % = {total * supplies[0] * 10:.2f} mV '
              f'(limit {arguments.limit:g} % = {arguments.limit * supplies[0] * 10:.1f} mV)')
        print(f'FIGURE ir_sum_{rail}_pct {total:.4f}')
        if total > arguments.limit:
            faults.append(f'{rail}: the levels drop {total:.4f} % together, over {arguments.limit:g} %')

    for fault in faults:
        print(f'FAIL {fault}')
    if faults or len(sums) != len(rails):
        if not faults:
            print('FAIL not every rail has a drop at every level')
        return 1
    print(f'the drops of {" and ".join(levels)} add up to at most {max(sums.values()):.4f} % on every rail')
    return 0


if __name__ == '__main__':
    sys.exit(main())
