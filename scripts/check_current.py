#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys


def read_lef(path):
    """Layer stack and DC current limits (mA per um of width, or per cut) of a technology LEF."""
    stack = []
    limits = {}
    errors = []
    layer = None
    kind = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            if layer is None:
                if words[0] == 'LAYER' and len(words) == 2:
                    layer = words[1]
                    kind = None
                continue
            if words == ['END', layer]:
                if kind in ('ROUTING', 'CUT'):
                    stack.append((layer, kind))
                layer = None
            elif words[0] == 'TYPE':
                kind = words[1].rstrip(';')
            elif words[0] == 'DCCURRENTDENSITY':
                match = re.fullmatch(r'DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;', ' '.join(words))
                if match:
                    limits[layer] = float(match.group(1))
                else:
                    errors.append(f'{path} line {number}: unparsed current limit "{line.strip()}"')
    return stack, limits, errors


# Column roles, found by name in the header
def header_roles(header):
    roles = {'layer': [], 'current': [], 'width': [], 'cuts': []}
    for index, name in enumerate(header):
        key = name.strip().lower()
        if 'layer' in key:
            roles['layer'].append(index)
        elif 'current' in key:
            roles['current'].append(index)
        elif 'width' in key:
            roles['width'].append(index)
        elif re.search(r'\bcuts?\b|cut_?count|\bvias\b', key):
            roles['cuts'].append(index)
    problems = []
    if len(roles['current']) != 1:
        problems.append(f'{len(roles["current"])} current columns')
    if len(roles['layer']) not in (1, 2):
        problems.append(f'{len(roles["layer"])} layer columns')
    for role in ('width', 'cuts'):
        if len(roles[role]) > 1:
            problems.append(f'{len(roles[role])} {role} columns')
    found = {'layer': roles['layer']}
    for role in ('current', 'width', 'cuts'):
        found[role] = roles[role][0] if roles[role] else None
    found['milliamperes'] = bool(roles['current']) and bool(
        re.search(r'\bma\b|_ma\b|\(ma\)', header[roles['current'][0]].strip().lower()))
    return found, problems


def number(text):
    value = float(text)
    if value != value or value in (float('inf'), float('-inf')):
        raise ValueError(text)
    return value


def main():
    parser = argparse.ArgumentParser(description='Grid currents against the DC current density limits.')
    parser.add_argument('folder', nargs='?', default='build/signoff/cmc/ir')
    parser.add_argument('--lef', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                      'platforms/ihp-sg13g2/lef/sg13g2_tech.lef'))
    parser.add_argument('--nets', default='VDD,VSS', help='supply nets that must have a file')
    parser.add_argument('--list', type=int, default=20, help='errors and overruns printed of each')
    arguments = parser.parse_args()

    failures = []
    if not os.path.isfile(arguments.lef):
        print(f'FAIL technology LEF {arguments.lef} does not exist')
        return 1
    stack, limits, errors = read_lef(arguments.lef)
    failures += errors
    names = [name for name, kind in stack]
    kinds = dict(stack)
    print('limits: ' + ', '.join(
        f'{name} {limits[name]:g} mA/{"cut" if kinds[name] == "CUT" else "um"}' for name in names if name in limits))

    files = sorted(glob.glob(os.path.join(arguments.folder, '*.current.csv')))
    for net in arguments.nets.split(','):
        if net and os.path.join(arguments.folder, f'{net}.current.csv') not in files:
            failures.append(f'{arguments.folder}/{net}.current.csv does not exist')

    # Worst ratio per layer: ratio, file, line, current in mA, limit in mA
    worst = {}
    overruns = []
    unsized = {}
    segments = 0
    for path in files:
        label = os.path.basename(path)
        with open(path, newline='') as table:
            rows = list(csv.reader(table))
        if len(rows) < 2:
            failures.append(f'{label} is empty')
            continue
        header = rows[0]
        roles, problems = header_roles(header)
        if problems:
            failures.append(f'{label}: unparsed header {",".join(header)} ({", ".join(problems)})')
            continue
        for line, row in enumerate(rows[1:], 2):
            if not row or all(not field.strip() for field in row):
                continue
            if len(row) != len(header):
                failures.append(f'{label} line {line}: {len(row)} fields, the header has {len(header)}')
                continue
            layers = [row[index].strip() for index in roles['layer']]
            if len(layers) == 2 and layers[0] != layers[1]:
                # A segment between two metals crosses the cut layer that lies between them
                if layers[0] not in names or layers[1] not in names:
                    failures.append(f'{label} line {line}: unknown layer {layers[0]} or {layers[1]}')
                    continue
                low, high = sorted((names.index(layers[0]), names.index(layers[1])))
                if high - low != 2 or kinds[names[low + 1]] != 'CUT':
                    failures.append(f'{label} line {line}: {layers[0]} and {layers[1]} are not adjacent metals')
                    continue
                layer = names[low + 1]
            else:
                layer = layers[0]
            if layer not in limits:
                failures.append(f'{label} line {line}: layer {layer} has no current limit')
                continue
            try:
                current = abs(number(row[roles['current']]))
                current *= 1.0 if roles['milliamperes'] else 1000.0
                role, unit = ('cuts', 'cuts') if kinds[layer] == 'CUT' else ('width', 'um')
                if roles[role] is None:
                    unsized[(label, role)] = unsized.get((label, role), 0) + 1
                    continue
                size = number(row[roles[role]])
            except ValueError:
                failures.append(f'{label} line {line}: unparsed line {",".join(row)}')
                continue
            if size <= 0:
                failures.append(f'{label} line {line}: {layer} segment of size {size:g}')
                continue
            segments += 1
            limit = limits[layer] * size
            ratio = current / limit
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, label, line, current, limit)
            if ratio > 1.0:
                overruns.append(f'{label} line {line}: {layer} carries {current:.4g} mA over {size:g} {unit}, '
                                f'limit {limit:.4g} mA (ratio {ratio:.3f})')

    # WORST RATIO PER LAYER
    for layer in names:
        if layer in worst:
            ratio, label, line, current, limit = worst[layer]
            print(f'{layer}: worst ratio {ratio:.3f} at {label} line {line} ({current:.4g} mA against {limit:.4g} mA)')

    for (label, role), count in sorted(unsized.items()):
        failures.append(f'{label}: {count} segments need a {role} column, and the header has none')
    for messages, kind in ((failures, 'errors'), (overruns, 'segments over their limits')):
        for message in messages[:arguments.list]:
            print(f'FAIL {message}')
        if len(messages) > arguments.list:
            print(f'FAIL {len(messages) - arguments.list} more {kind}')
    top = max(worst.values(), default=None)
    summary = f'{segments} segments in {len(files)} files'
    if top:
        summary += f', worst ratio {top[0]:.3f}'
    if failures or overruns or not segments:
        print(f'FAIL current density: {len(overruns)} overruns, {len(failures)} errors, {summary}')
        return 1
    print(f'PASS current density: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
