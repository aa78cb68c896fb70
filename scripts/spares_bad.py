#!/usr/bin/env python3
"""Damaged copies of a level's DEF and spare record, one for each rule of the spare check."""

import argparse
import os
import re
import shutil
import sys

from check_spares import RECORD_HEADER, TIE_NET, read_record

RESIZED = {'sg13g2_nand2_1': 'sg13g2_nand2_2', 'sg13g2_nor2_1': 'sg13g2_nor2_2', 'sg13g2_a21oi_1': 'sg13g2_a21oi_2',
           'sg13g2_mux2_1': 'sg13g2_mux2_2', 'sg13g2_inv_2': 'sg13g2_inv_4', 'sg13g2_buf_2': 'sg13g2_buf_4'}
MOVE_UM = 400


def survey(path):
    """Die, units, a scan net, a functional net, a clock net and each spare pin's net, as the DEF spells them."""
    found = {'dbu': 1000, 'die': None, 'scan': None, 'functional': None, 'clock': None, 'spare_nets': {}}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    found['dbu'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    found['die'] = [int(word) for word in re.findall(r'-?\d+', line)[:4]]
                elif words[0] == 'NETS':
                    section = words[0]
                continue
            if words[:2] == ['END', section]:
                section = None
                continue
            if section != 'NETS':
                continue
            if words[0] == '-':
                net = words[1]
                pins = re.findall(r'\( (\S+) (\S+) \)', line.split(' + ')[0])
                spare = net.startswith('spare_') or any(inst.startswith('spare_') for inst, _ in pins)
                if '+ USE SIGNAL' in line and not spare and len(pins) > 1:
                    if found['scan'] is None and any(pin == 'SCD' for _, pin in pins):
                        found['scan'] = net
                    if found['functional'] is None and any(pin == 'D' for _, pin in pins) \
                            and not any(pin in ('SCD', 'SCE') for _, pin in pins):
                        found['functional'] = net
                if '+ USE CLOCK' in line and found['clock'] is None:
                    found['clock'] = net
            if 'spare_' in line and net is not None:
                for inst, pin in re.findall(r'\( (spare_\S+) (\S+) \)', line.split(' + ')[0]):
                    found['spare_nets'][(inst, pin)] = net
    missing = [key for key in ('die', 'scan', 'functional', 'clock') if found[key] is None]
    if missing:
        raise SystemExit(f'spares_bad: no {", ".join(missing)} found in {path}')
    return found


def rewrite(source, target, moves=None, masters=None, removed=(), added=None, chain=None):
    moves = moves or {}
    masters = masters or {}
    added = added or {}
    section = None
    name = None
    with open(source) as reading, open(target, 'w') as writing:
        for line in reading:
            words = line.split()
            if chain and words[:1] == ['SCANCHAINS']:
                line = f'SCANCHAINS {int(words[1]) + 1} ;\n{chain}'
                chain = None
            elif chain and words[:2] == ['END', 'DESIGN']:
                line = f'SCANCHAINS 1 ;\n{chain}END SCANCHAINS\n{line}'
            if words[:1] in (['COMPONENTS'], ['NETS'], ['SCANCHAINS']):
                section = words[0]
            elif words[:1] == ['END'] and words[1:2] == [section]:
                section = None
            elif section == 'COMPONENTS':
                if words[:1] == ['-']:
                    name = words[1]
                if name in masters and words[:1] == ['-']:
                    line = line.replace(f' {words[2]} ', f' {masters[name]} ', 1)
                if name in moves:
                    dx, dy = moves[name]
                    line = re.sub(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)',
                                  lambda m: f'+ {m.group(1)} ( {int(m.group(2)) + dx} {int(m.group(3)) + dy} )', line)
            elif section == 'NETS':
                for inst, pin in removed:
                    line = line.replace(f' ( {inst} {pin} )', '')
                if words[:1] == ['-']:
                    name = words[1]
                    if name in added:
                        pins = ' '.join(f'( {inst} {pin} )' for inst, pin in added[name])
                        line = line.replace(f'- {name} ', f'- {name} {pins} ', 1)
            writing.write(line)


def write_record(path, record):
    with open(path, 'w') as handle:
        handle.write(RECORD_HEADER + '\n')
        for name, row in record.items():
            pins = ','.join(f'{pin}={net}' for pin, net in row['pins'].items())
            fields = [name, row['master'], row['cluster'], str(row['x']), str(row['y']), row['orient'], pins]
            handle.write('\t'.join(fields) + '\n')


def case_files(folder, case):
    return os.path.join(folder, f'{case}.def'), os.path.join(folder, f'{case}.tsv')


def copy_record(record):
    return {name: dict(row, pins=dict(row['pins'])) for name, row in record.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--out', required=True, help='folder for CASE.def, CASE.tsv and cases.txt')
    args = parser.parse_args()

    record = read_record(args.record)
    found = survey(args.def_file)
    os.makedirs(args.out, exist_ok=True)
    notes = []
    roles = {name: name.split('_', 2)[2] for name in record}
    gates = [name for name in record if not roles[name].startswith('tie') and roles[name] != 'flop']
    tied_inputs = [(name, pin) for name in gates for pin, net in record[name]['pins'].items() if TIE_NET.match(net)]
    flops = [name for name in record if roles[name] == 'flop']
    if len(tied_inputs) < 2 or not flops:
        raise SystemExit('spares_bad: the record needs two tied gate inputs and a flop')
    flop = flops[0]
    clock = found['spare_nets'].get((flop, 'CLK'), found['clock'])

    # reach: the cluster nearest the die's lower-left corner, moved towards the middle
    clusters = {}
    for name, row in record.items():
        if not row['cluster'].startswith('b'):
            clusters.setdefault(row['cluster'], []).append((row['x'], row['y']))
    corner = min(clusters, key=lambda cluster: sum(x + y for x, y in clusters[cluster]) / len(clusters[cluster]))
    die = found['die']
    mean_x = sum(x for x, _ in clusters[corner]) / len(clusters[corner])
    dx = MOVE_UM * found['dbu'] * (1 if mean_x < (die[0] + die[2]) / 2 else -1)
    damaged = copy_record(record)
    moves = {}
    for name, row in damaged.items():
        if row['cluster'] == corner:
            row['x'] += dx
            moves[name] = (dx, 0)
    def_file, record_file = case_files(args.out, 'reach')
    rewrite(args.def_file, def_file, moves=moves)
    write_record(record_file, damaged)
    notes.append(f'reach: cluster {corner} moved {dx / found["dbu"]:+.0f} um in x, record with it')

    # untied: a gate input off its tie net
    name, pin = tied_inputs[0]
    damaged = copy_record(record)
    damaged[name]['pins'][pin] = '-'
    def_file, record_file = case_files(args.out, 'untied')
    rewrite(args.def_file, def_file, removed=[(name, pin)])
    write_record(record_file, damaged)
    notes.append(f'untied: {name}/{pin} taken off {record[name]["pins"][pin]}, record with it')

    # the flop's D on a scan net and on a functional net
    for case, net in (('scan_net', found['scan']), ('functional_net', found['functional'])):
        damaged = copy_record(record)
        damaged[flop]['pins']['D'] = net.replace('\\', '')
        def_file, record_file = case_files(args.out, case)
        rewrite(args.def_file, def_file, removed=[(flop, 'D')], added={net: [(flop, 'D')]})
        write_record(record_file, damaged)
        notes.append(f'{case}: {flop}/D moved from {record[flop]["pins"]["D"]} to {net}, record with it')

    # the flop named in a scan chain
    chain = (f'- spare_chain\n  + START PIN scan_in[0]\n  + FLOATING {flop} ( IN D ) ( OUT Q )\n'
             '  + STOP PIN scan_out[0] ;\n')
    def_file, record_file = case_files(args.out, 'scan_chain')
    rewrite(args.def_file, def_file, chain=chain)
    shutil.copyfile(args.record, record_file)
    notes.append(f'scan_chain: {flop} named in a SCANCHAINS section')

    # a gate input on the clock net
    name, pin = tied_inputs[1]
    damaged = copy_record(record)
    damaged[name]['pins'][pin] = clock.replace('\\', '')
    def_file, record_file = case_files(args.out, 'clock')
    rewrite(args.def_file, def_file, removed=[(name, pin)], added={clock: [(name, pin)]})
    write_record(record_file, damaged)
    notes.append(f'clock: {name}/{pin} moved from {record[name]["pins"][pin]} to the clock net {clock}, record with it')

    # a gate resized, the record as placed
    name = next((name for name in gates if record[name]['master'] in RESIZED), None)
    if name is None:
        raise SystemExit('spares_bad: no spare gate to resize')
    master = RESIZED[record[name]['master']]
    def_file, record_file = case_files(args.out, 'resized')
    rewrite(args.def_file, def_file, masters={name: master})
    shutil.copyfile(args.record, record_file)
    notes.append(f'resized: {name} from {record[name]["master"]} to {master}, record as placed')

    # a record without rows
    def_file, record_file = case_files(args.out, 'empty_record')
    shutil.copyfile(args.def_file, def_file)
    with open(record_file, 'w') as handle:
        handle.write(RECORD_HEADER + '\n')
    notes.append('empty_record: the record holds its header only')

    with open(os.path.join(args.out, 'cases.txt'), 'w') as handle:
        handle.write('\n'.join(notes) + '\n')
    print('\n'.join(notes))
    return 0


if __name__ == '__main__':
    sys.exit(main())
