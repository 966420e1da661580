#!/usr/bin/env python3
"""Wire crossings of a routed DEF, by region of the ipp floorplan.

Usage: route_crossings.py DEF Y [Y ...]

For each height Y (um) it counts the nets with an upright wire across Y in the
west column, the spine, the east column and over each SRAM column, by layer,
and the nets whose pin box spans Y and, of those, the ones whose box spans the
spine. For channels A and B it gives the most nets with a level wire across
one x, over x on a 7.2 um pitch, and where. The regions come from the DEF:
the core from its rows, the SRAM columns from its 512x64 macros (784.48 um
wide). It stops on a DEF without rows, macros or routed nets.
"""
import collections
import re
import sys

SRAM_WIDTH = 784.48
SRAM_HEIGHT = 191.34
MACRO = re.compile(r'^\s*- (\S+) (RM_IHPSG13_1P_512x64\S*) \+ \w+ \( (\d+) (\d+) \)')
COMPONENT = re.compile(r'^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)')
ROW = re.compile(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)')
WIRE = re.compile(r'(?:\+ ROUTED|NEW) (\w+) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)')
PIN = re.compile(r'^\s*- (\S+) \+ NET')
PIN_PLACED = re.compile(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')


def fail(message):
    print(f'route_crossings: {message}', file=sys.stderr)
    sys.exit(1)


def read_def(path):
    dbu = None
    rows = []
    macros = []
    places = {}
    ports = {}
    nets = {}
    wires = []
    section = None
    net = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
                continue
            if line.startswith('ROW '):
                match = ROW.match(line)
                if not match:
                    fail(f'unparsed row: {line.strip()}')
                rows.append(tuple(int(v) for v in match.groups()))
                continue
            head = line.split(' ', 1)[0].strip()
            if head in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                section = head
                continue
            if head == 'END':
                section = None
                continue
            if section == 'COMPONENTS':
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                    if MACRO.match(line):
                        macros.append((int(match.group(3)), int(match.group(4))))
            elif section == 'PINS':
                match = PIN.match(line)
                if match:
                    port = match.group(1)
                match = PIN_PLACED.search(line)
                if match and port:
                    ports[port] = (int(match.group(1)), int(match.group(2)))
            elif section == 'NETS':
                stripped = line.strip()
                if stripped.startswith('- '):
                    net = stripped.split()[1]
                    nets[net] = []
                    stripped = ' '.join(stripped.split()[2:])
                if net is None:
                    continue
                if '+ ROUTED' in line or 'NEW ' in line:
                    match = WIRE.search(line)
                    if match:
                        wires.append((net,) + match.groups())
                    continue
                if stripped.startswith('+'):
                    continue
                for inst, pin in re.findall(r'\( (\S+) (\S+) \)', stripped):
                    if inst == 'PIN':
                        if pin in ports:
                            nets[net].append(ports[pin])
                    elif inst in places:
                        nets[net].append(places[inst])
    if dbu is None or not rows or not macros or not wires:
        fail(f'{path}: no units, rows, 512x64 macros or routed wires')
    return dbu, rows, macros, nets, wires


def main():
    if len(sys.argv) < 3:
        fail('usage: route_crossings.py DEF Y [Y ...]')
    dbu, rows, macros, nets, wires = read_def(sys.argv[1])
    heights = [float(v) for v in sys.argv[2:]]
    core_lx = min(r[0] for r in rows) / dbu
    core_ux = max(r[0] + r[2] * r[4] for r in rows) / dbu
    xs = sorted({x / dbu for x, _ in macros})
    if len(xs) != 2:
        fail(f'expected two SRAM columns, found x = {xs}')
    west_sram = (xs[0], xs[0] + SRAM_WIDTH)
    east_sram = (xs[1], xs[1] + SRAM_WIDTH)
    regions = {
        'west column': (core_lx, west_sram[0]),
        'west SRAMs': west_sram,
        'spine': (west_sram[1], east_sram[0]),
        'east SRAMs': east_sram,
        'east column': (east_sram[1], core_ux),
    }
    print('regions (um): ' + ', '.join(f'{k} {a:.2f} to {b:.2f}' for k, (a, b) in regions.items()))

    # Upright wires across each height
    upright = collections.defaultdict(collections.Counter)
    upright_nets = collections.defaultdict(set)
    level = []
    for net, layer, x1, y1, x2, y2 in wires:
        if x2 == '*' and y2 != '*':
            x = int(x1) / dbu
            low, high = sorted((int(y1) / dbu, int(y2) / dbu))
            for y in heights:
                if low < y < high:
                    for name, (a, b) in regions.items():
                        if a <= x <= b:
                            upright[(y, name)][layer] += 1
                            upright_nets[(y, name)].add(net)
        elif y2 == '*' and x2 != '*':
            low, high = sorted((int(x1) / dbu, int(x2) / dbu))
            level.append((int(y1) / dbu, low, high, net))
    for y in heights:
        print(f'upright nets across y = {y:.1f} um')
        for name in regions:
            layers = ', '.join(f'{k} {v}' for k, v in sorted(upright[(y, name)].items()))
            print(f'  {name:12s} {len(upright_nets[(y, name)]):5d}  ({layers})')
        spanning = 0
        spine_spanning = 0
        for pins in nets.values():
            if len(pins) < 2:
                continue
            low = min(p[1] for p in pins) / dbu
            high = max(p[1] for p in pins) / dbu
            if not low < y < high:
                continue
            spanning += 1
            left = min(p[0] for p in pins) / dbu
            right = max(p[0] for p in pins) / dbu
            if left <= regions['spine'][1] and right >= regions['spine'][0]:
                spine_spanning += 1
        print(f'  pin boxes across it: {spanning}, of which {spine_spanning} span the spine')

    # Level wires across each x in the channels: the channel is the widest gap
    # between SRAM rows of the west column above the south band.
    tops = sorted({y / dbu for x, y in macros if x / dbu == xs[0]})
    gaps = []
    for lower, upper in zip(tops, tops[1:]):
        gap = upper - (lower + SRAM_HEIGHT)
        if gap > 20.0:
            gaps.append((lower + SRAM_HEIGHT, upper))
    if len(gaps) != 2:
        fail(f'expected two channels between the SRAM rows, found {gaps}')
    for name, (low, high) in zip(('channel A', 'channel B'), gaps):
        wires_in = [(a, b, net) for y, a, b, net in level if low <= y <= high]
        best = (0, 0.0)
        step = 7.2
        x = west_sram[0]
        while x < east_sram[1]:
            count = len({net for a, b, net in wires_in if a < x < b})
            if count > best[0]:
                best = (count, x)
            x += step
        print(f'{name} ({low:.2f} to {high:.2f} um, {high - low:.2f} um): '
              f'at most {best[0]} nets across one x, at x = {best[1]:.1f} um')


if __name__ == '__main__':
    main()
