#!/usr/bin/env python3
# ============================================================================
# check_pin_map.py  Built pins against the committed pin map
# ============================================================================

import argparse
import csv
import re
import sys

TOLERANCE_UM = 0.0005


def read_map(path):
    pins = {}
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith('#')]
    for row in csv.DictReader(rows):
        x, y = float(row['x_um']), float(row['y_um'])
        width, height = float(row['width_um']), float(row['height_um'])
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        if row['pin'] in pins:
            raise ValueError(f'{path}: {row["pin"]} given twice')
        pins[row['pin']] = (row['layer'], box)
    if not pins:
        raise ValueError(f'{path}: no pin read')
    return pins


# Every signal pin of the LEF with the layer and box of each of its shapes
def read_lef(path):
    pins = {}
    name = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'PIN':
                name, shapes, use = words[1], [], 'SIGNAL'
                continue
            if name is None:
                continue
            if words[0] == 'USE':
                use = words[1]
            elif words[0] == 'PORT':
                in_port = True
            elif words[0] == 'LAYER' and in_port:
                layer = words[1]
            elif words[0] == 'RECT' and in_port:
                values = [float(word) for word in words[1:5]]
                shapes.append((layer, tuple(values)))
            elif words[0] == 'END' and len(words) == 1:
                in_port = False
            elif words[0] == 'END' and words[1] == name:
                if use not in ('POWER', 'GROUND'):
                    pins[name] = shapes
                name = None
    return pins


# Every pin of the DEF's PINS section, placed, with its shapes in um
def read_def(path):
    text = open(path).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    section = re.search(r'\nPINS\s+\d+\s*;(.*?)\nEND PINS', text, re.S)
    if not units or not section:
        raise ValueError(f'{path}: no UNITS or PINS section')
    dbu = float(units.group(1))
    pins = {}
    for entry in section.group(1).split(';'):
        head = re.match(r'\s*-\s+(\S+)', entry)
        if not head:
            continue
        name = head.group(1).replace('\\', '')
        if re.search(r'\+\s*USE\s+(POWER|GROUND)', entry):
            continue
        place = re.search(r'\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r'\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry):
            if not place or place.group(3) != 'N':
                raise ValueError(f'{path}: {name} is not placed in orientation N')
            dx, dy = int(place.group(1)), int(place.group(2))
            box = ((dx + int(x1)) / dbu, (dy + int(y1)) / dbu, (dx + int(x2)) / dbu, (dy + int(y2)) / dbu)
            shapes.append((layer, box))
        pins[name] = shapes
    if not pins:
        raise ValueError(f'{path}: no pin read')
    return pins


def read_views_csv(path):
    pins = {}
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith('#')]
    for row in csv.DictReader(rows):
        x, y = float(row['x_um']), float(row['y_um'])
        width, height = float(row['width_um']), float(row['height_um'])
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        pins.setdefault(row['pin'], []).append((row['layer'], box))
    return pins


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


# A built pin matches when the mapped shape is among its shapes and none of
# its shapes lies on another layer.
def compare(label, committed, built):
    wrong = []
    for name, (layer, box) in sorted(committed.items()):
        shapes = built.get(name)
        if not shapes:
            wrong.append(f'{name} missing')
            continue
        layers = sorted({shape_layer for shape_layer, _ in shapes})
        if layers != [layer]:
            wrong.append(f'{name} on {",".join(layers)}, not {layer}')
        elif not any(same_box(box, shape) for _, shape in shapes):
            nearest = min(shapes, key=lambda shape: sum(abs(a - b) for a, b in zip(box, shape[1])))[1]
            wrong.append(f'{name} at ({nearest[0]:.3f} {nearest[1]:.3f}), not ({box[0]:.3f} {box[1]:.3f})')
    extra = sorted(set(built) - set(committed))
    wrong += [f'{name} not in the map' for name in extra]
    if not wrong:
        print(f'ok    {label}: {len(committed)} pins as in the map')
        return True
    print(f'miss  {label}: {len(wrong)} of {len(committed)} pins differ from the map')
    for line in wrong:
        print(f'miss  {label}: {line}')
    return False


def main():
    parser = argparse.ArgumentParser(description='Compare built pins with the committed pin map')
    parser.add_argument('--map', required=True)
    parser.add_argument('--lef')
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--csv')
    args = parser.parse_args()
    if not (args.lef or args.def_file or args.csv):
        parser.error('nothing to compare')

    try:
        committed = read_map(args.map)
        results = []
        if args.lef:
            results.append(compare(f'lef {args.lef}', committed, read_lef(args.lef)))
        if args.def_file:
            results.append(compare(f'def {args.def_file}', committed, read_def(args.def_file)))
        if args.csv:
            results.append(compare(f'csv {args.csv}', committed, read_views_csv(args.csv)))
    except (OSError, ValueError, KeyError) as error:
        print(f'FAIL  check-pin-map: {error}')
        return 1

    if all(results):
        print(f'PASS  check-pin-map: {len(committed)} pins as in {args.map}')
        return 0
    print('FAIL  check-pin-map')
    return 1


if __name__ == '__main__':
    sys.exit(main())
