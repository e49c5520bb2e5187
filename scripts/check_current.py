#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

GRID_COLUMNS = ['Node0 Layer', 'Node0 X location', 'Node0 Y location',
                'Node1 Layer', 'Node1 X location', 'Node1 Y location', 'Current']
SHAPE_COLUMNS = ['net', 'kind', 'layer', 'xmin', 'ymin', 'xmax', 'ymax', 'cuts']
BUCKET = 5.0  # um
TOLERANCE = 0.0005  # um, below the 5 nm manufacturing grid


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


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def buckets(xmin, ymin, xmax, ymax):
    for column in range(math.floor(xmin / BUCKET), math.floor(xmax / BUCKET) + 1):
        for row in range(math.floor(ymin / BUCKET), math.floor(ymax / BUCKET) + 1):
            yield column, row


def inside(shape, x, y):
    return overlaps(shape, x, y, x, y)


def overlaps(shape, xmin, ymin, xmax, ymax):
    return (shape[0] - TOLERANCE <= xmax and xmin <= shape[2] + TOLERANCE and
            shape[1] - TOLERANCE <= ymax and ymin <= shape[3] + TOLERANCE)


class Shapes:
    """Supply wires, pins and vias by net and layer, in a bucket grid."""

    def __init__(self):
        self.grid = defaultdict(lambda: defaultdict(list))
        self.count = defaultdict(int)

    def add(self, net, layer, shape):
        table = self.grid[(net, layer)]
        for key in buckets(*shape[:4]):
            table[key].append(shape)
        self.count[(net, layer)] += 1

    def at(self, net, layer, x, y):
        table = self.grid.get((net, layer))
        if table is None:
            return []
        found = table.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])
        return [shape for shape in found if inside(shape, x, y)]

    def touching(self, net, layer, xmin, ymin, xmax, ymax):
        table = self.grid.get((net, layer))
        if table is None:
            return []
        found = set()
        for key in buckets(xmin, ymin, xmax, ymax):
            found.update(shape for shape in table.get(key, []) if overlaps(shape, xmin, ymin, xmax, ymax))
        return list(found)


def read_shapes(path, kinds, failures):
    shapes = Shapes()
    with open(path, newline='') as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != SHAPE_COLUMNS:
            failures.append(f'{path}: unparsed header {header}')
            return shapes
        for line, row in enumerate(reader, 2):
            if len(row) != len(SHAPE_COLUMNS):
                failures.append(f'{path} line {line}: unparsed line {",".join(row)}')
                continue
            net, kind, layer = row[:3]
            try:
                box = tuple(number(field) for field in row[3:7])
                cuts = int(row[7]) if kind == 'via' else None
            except ValueError:
                failures.append(f'{path} line {line}: unparsed line {",".join(row)}')
                continue
            expected = 'CUT' if kind == 'via' else 'ROUTING'
            if kind not in ('wire', 'pin', 'via') or kinds.get(layer) != expected or box[0] > box[2] \
                    or box[1] > box[3] or (cuts is not None and cuts < 1):
                failures.append(f'{path} line {line}: unparsed line {",".join(row)}')
                continue
            shapes.add(net, layer, box + (cuts, kind))
    return shapes


def main():
    parser = argparse.ArgumentParser(description='Grid currents against the DC current density limits.')
    parser.add_argument('folder', nargs='?', default='build/signoff/cmc/ir')
    parser.add_argument('--shapes', default='build/checks/current/grid_shapes.csv',
                        help='supply shapes of the routed database')
    parser.add_argument('--lef', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                      'platforms/ihp-sg13g2/lef/sg13g2_tech.lef'))
    parser.add_argument('--nets', default='VDD,VSS', help='supply nets that must have a file')
    parser.add_argument('--list', type=int, default=20, help='errors and overruns printed of each')
    arguments = parser.parse_args()

    failures = []
    for path, what in ((arguments.lef, 'technology LEF'), (arguments.shapes, 'shape table')):
        if not os.path.isfile(path):
            print(f'FAIL {what} {path} does not exist')
            return 1

    # LIMITS
    # Cut-layer limits are taken per cut. Read per square micron of cut, as LEF defines the keyword, the
    # kit's Via1 to Via4 would allow 0.014 mA a cut, far less than the wires that they join.
    stack, limits, errors = read_lef(arguments.lef)
    failures += errors
    names = [name for name, kind in stack]
    kinds = dict(stack)
    print('limits: ' + ', '.join(
        f'{name} {limits[name]:g} mA/{"cut" if kinds[name] == "CUT" else "um"}' for name in names if name in limits))

    # SHAPES
    shapes = read_shapes(arguments.shapes, kinds, failures)
    nets = [net for net in arguments.nets.split(',') if net]
    for net in nets:
        if not any(key[0] == net for key in shapes.count):
            failures.append(f'{arguments.shapes} has no shape of {net}')

    # SEGMENTS
    # Worst per layer: ratio, file, line, current in mA, limit in mA, kind of shape
    worst = {}
    checked = defaultdict(int)
    overruns = []
    files = sorted(glob.glob(os.path.join(arguments.folder, '*.current.csv')))
    for net in nets:
        if os.path.join(arguments.folder, f'{net}.current.csv') not in files:
            failures.append(f'{arguments.folder}/{net}.current.csv does not exist')
    for path in files:
        label = os.path.basename(path)
        net = label[:-len('.current.csv')]
        with open(path, newline='') as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if header is None:
                failures.append(f'{label} is empty')
                continue
            if [name.strip() for name in header] != GRID_COLUMNS:
                failures.append(f'{label}: unparsed header {",".join(header)}')
                continue
            rows = 0
            for line, row in enumerate(reader, 2):
                rows += 1
                if len(row) != len(GRID_COLUMNS):
                    failures.append(f'{label} line {line}: unparsed line {",".join(row)}')
                    continue
                first, second = row[0].strip(), row[3].strip()
                try:
                    x0, y0, x1, y1 = (number(row[index]) for index in (1, 2, 4, 5))
                    current = abs(number(row[6])) * 1000.0
                except ValueError:
                    failures.append(f'{label} line {line}: unparsed line {",".join(row)}')
                    continue
                unknown = sorted({layer for layer in (first, second) if kinds.get(layer) != 'ROUTING'})
                if unknown:
                    failures.append(f'{label} line {line}: unknown layer {" and ".join(unknown)}')
                    continue

                # Wire segment, as wide as its narrowest shape across its direction
                if first == second:
                    if first not in limits:
                        failures.append(f'{label} line {line}: layer {first} has no current limit')
                        continue
                    horizontal = abs(x1 - x0) >= abs(y1 - y0)
                    found = shapes.at(net, first, (x0 + x1) / 2, (y0 + y1) / 2)
                    if not found:
                        failures.append(f'{label} line {line}: no {net} shape on {first} at the segment '
                                        f'from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})')
                        continue
                    width, kind = min((shape[3] - shape[1] if horizontal else shape[2] - shape[0], shape[5])
                                      for shape in found)
                    if width <= 0:
                        failures.append(f'{label} line {line}: {first} shape of width 0 at ({x0:g}, {y0:g})')
                        continue
                    judged = [(first, width, 'um', kind)]

                # Via, once for each cut layer that it passes
                # The two nodes of a via sit on the node grids of their own layers, so either can lie
                # outside the via. The via is the one that the box spanned by the nodes touches.
                else:
                    low, high = sorted((names.index(first), names.index(second)))
                    judged = []
                    for layer in names[low + 1:high]:
                        if kinds[layer] != 'CUT':
                            continue
                        if layer not in limits:
                            failures.append(f'{label} line {line}: layer {layer} has no current limit')
                            continue
                        found = shapes.touching(net, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                        if not found:
                            failures.append(f'{label} line {line}: no {net} via on {layer} between '
                                            f'({x0:g}, {y0:g}) and ({x1:g}, {y1:g})')
                            continue
                        judged.append((layer, min(shape[4] for shape in found), 'cuts', 'via'))

                for layer, size, unit, kind in judged:
                    limit = limits[layer] * size
                    ratio = current / limit
                    checked[layer] += 1
                    if layer not in worst or ratio > worst[layer][0]:
                        worst[layer] = (ratio, label, line, current, limit, kind)
                    if ratio > 1.0:
                        overruns.append(f'{label} line {line}: {layer} carries {current:.4g} mA over {size:g} '
                                        f'{unit}, limit {limit:.4g} mA (ratio {ratio:.3f})')
            if rows == 0:
                failures.append(f'{label} is empty')

    # WORST RATIO PER LAYER
    for layer in names:
        if layer in worst:
            ratio, label, line, current, limit, kind = worst[layer]
            print(f'{layer}: {checked[layer]} segments, worst ratio {ratio:.3f} in a {kind} at {label} line {line} '
                  f'({current:.4g} mA against {limit:.4g} mA)')

    for messages, kind in ((failures, 'errors'), (overruns, 'segments over their limits')):
        for message in messages[:arguments.list]:
            print(f'FAIL {message}')
        if len(messages) > arguments.list:
            print(f'FAIL {len(messages) - arguments.list} more {kind}')
    segments = sum(checked.values())
    summary = f'{segments} segments in {len(files)} files'
    if worst:
        summary += f', worst ratio {max(worst.values())[0]:.3f}'
    if failures or overruns or not segments:
        print(f'FAIL current density: {len(overruns)} overruns, {len(failures)} errors, {summary}')
        return 1
    print(f'PASS current density: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
