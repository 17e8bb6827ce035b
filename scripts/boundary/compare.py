#!/usr/bin/env python3
# Engine models against flat timing
#
# Reads two boundary.tsv files that reading.tcl wrote at one corner, one with the
# engines as their Liberty models (view) and one flat, and takes the view's slack
# minus flat slack on every engine pin for setup and hold. A positive difference
# means that the models read the pin kinder than flat timing. For each check and
# pin direction it prints the least, median and most difference with their pins,
# the most kindness rounded up to 0.01 ns (the margin to take on the models) and
# the worst slack of each reading. Pins in one reading only, and pins that a
# reading reaches with no constrained path, are listed, and the script then exits with status 1.
import argparse
import csv
import math
import statistics


def load(path):
    rows = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter='\t'):
            rows[(row['pin'], row['check'])] = row
    return rows


def rounded_up(value):
    return math.ceil(round(value * 100, 6)) / 100


parser = argparse.ArgumentParser()
parser.add_argument('view')
parser.add_argument('flat')
parser.add_argument('--label', default='')
args = parser.parse_args()

view = load(args.view)
flat = load(args.flat)
label = f'{args.label} ' if args.label else ''
problems = 0

# Report pins that only one reading holds
for name, here, there in (('view', view, flat), ('flat', flat, view)):
    only = sorted(key for key in here if key not in there)
    if only:
        problems += 1
        print(f'{label}{len(only)} pin checks only in the {name} reading, such as {only[:3]}')

# Report pins without a constrained path
for name, rows in (('view', view), ('flat', flat)):
    empty = sorted(key for key, row in rows.items() if row['slack'] == 'none')
    if empty:
        problems += 1
        print(f'{label}{len(empty)} pin checks without a path in the {name} reading, such as {empty[:3]}')

# Compare each check and direction
for check in ('hold', 'setup'):
    for direction in ('output', 'input'):
        keys = [key for key, row in view.items()
                if key[1] == check and row['direction'] == direction and key in flat
                and row['slack'] != 'none' and flat[key]['slack'] != 'none']
        if not keys:
            problems += 1
            print(f'{label}{check} {direction}: no pin in both readings')
            continue
        differences = sorted((float(view[key]['slack']) - float(flat[key]['slack']), key[0]) for key in keys)
        median = statistics.median(difference for difference, _ in differences)
        worst_view = min(keys, key=lambda key: float(view[key]['slack']))
        worst_flat = min(keys, key=lambda key: float(flat[key]['slack']))
        print(f'{label}{check} {direction}: {len(keys)} pins, view minus flat '
              f'least {differences[0][0]:+.4f} ({differences[0][1]}), median {median:+.4f}, '
              f'most {differences[-1][0]:+.4f} ({differences[-1][1]}), margin {rounded_up(max(differences[-1][0], 0)):.2f}')
        print(f'{label}{check} {direction}: worst view {float(view[worst_view]["slack"]):+.4f} at {worst_view[0]} '
              f'({view[worst_view]["startpoint"]} to {view[worst_view]["endpoint"]}), '
              f'worst flat {float(flat[worst_flat]["slack"]):+.4f} at {worst_flat[0]} '
              f'({flat[worst_flat]["startpoint"]} to {flat[worst_flat]["endpoint"]})')

# A pin that only one reading holds, a pin without a path or a check without pins leaves the
# comparison incomplete
if problems:
    print(f'{label}comparison incomplete: {problems} problems above')
    raise SystemExit(1)
print(f'{label}comparison complete')
