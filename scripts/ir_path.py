#!/usr/bin/env python3
"""Split the static drop at the worst supply pin by layer and via level.

Reads the grid's resistances from an OpenROAD write_pg_spice netlist and the segment currents and pin
voltages of a sign-off ir run. The drop at a node is the least sum of current times resistance over
the paths from a source, which equals the true drop along a path on which the current never turns.
"""
import argparse
import collections
import csv
import heapq
import re
import sys


def node_key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def parse_node(name):
    match = re.match(r'(?:ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$', name)
    if not match:
        sys.exit(f'ir_path: unparsed node {name}')
    layer, x, y = match.groups()
    return (layer, int(x), int(y)), name.startswith('ITerm')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spice', required=True)
    parser.add_argument('--current', required=True)
    parser.add_argument('--voltage', required=True)
    parser.add_argument('--supply', type=float, default=0.7)
    parser.add_argument('--ground', action='store_true', help='the net is a ground net')
    parser.add_argument('--region', nargs=4, type=float, help='also sum the drop by level inside x0 y0 x1 y1')
    args = parser.parse_args()

    # Resistances
    resistance = {}
    terminal_nodes = set()
    with open(args.spice) as spice:
        for line in spice:
            if not line.startswith('R'):
                continue
            name, first, second, value = line.split()
            (a, a_terminal), (b, b_terminal) = parse_node(first), parse_node(second)
            if a_terminal:
                terminal_nodes.add(a)
            if b_terminal:
                terminal_nodes.add(b)
            ohms = float(value.split('=')[1])
            pair = (a, b) if a <= b else (b, a)
            if pair in resistance:
                previous = resistance[pair]
                resistance[pair] = previous * ohms / (previous + ohms)
            else:
                resistance[pair] = ohms
    if not resistance:
        sys.exit('ir_path: no resistors in the netlist')

    # Segment currents
    current = {}
    with open(args.current) as table:
        for row in csv.DictReader(table):
            a = node_key(row['Node0 Layer'], row['Node0 X location'], row['Node0 Y location'])
            b = node_key(row['Node1 Layer'], row['Node1 X location'], row['Node1 Y location'])
            pair = (a, b) if a <= b else (b, a)
            current[pair] = current.get(pair, 0.0) + abs(float(row['Current']))
    matched = sum(1 for pair in current if pair in resistance)
    if matched < 0.99 * len(current):
        sys.exit(f'ir_path: only {matched} of {len(current)} current segments match a resistor')

    # Worst pin
    worst = None
    with open(args.voltage) as table:
        for row in csv.DictReader(table):
            volts = float(row['Voltage'])
            drop = volts if args.ground else args.supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    drop, row = worst
    target = node_key(row['Layer'], row['X location'], row['Y location'])
    print(f'worst pin {row["Instance"]}/{row["Terminal"]} at ({row["X location"]}, {row["Y location"]}): '
          f'{drop * 1000:.2f} mV by the run')

    # Least drop from the top layer's nodes, which the run feeds
    neighbours = collections.defaultdict(list)
    for (a, b), ohms in resistance.items():
        volts = current.get((a, b), 0.0) * ohms
        neighbours[a].append((b, volts))
        neighbours[b].append((a, volts))
    top = max(int(layer[1:]) for layer, x, y in neighbours if layer.startswith('M'))
    source_layer = f'M{top}'
    distance = {}
    parent = {}
    queue = [(0.0, node) for node in neighbours if node[0] == source_layer]
    for _, node in queue:
        distance[node] = 0.0
    heapq.heapify(queue)
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        for other, volts in neighbours[node]:
            total = here + volts
            if total < distance.get(other, float('inf')):
                distance[other] = total
                parent[other] = node
                heapq.heappush(queue, (total, other))
    if target not in distance:
        sys.exit(f'ir_path: the worst pin {target} is not on the grid')
    print(f'least drop from {source_layer}: {distance[target] * 1000:.2f} mV')

    # Split along the path
    def level(a, b):
        if a[0] == b[0]:
            return a[0]
        low, high = sorted([a[0], b[0]], key=lambda layer: int(layer[1:]))
        return f'{low}-{high}'

    split = collections.OrderedDict()
    node = target
    steps = []
    while node in parent:
        up = parent[node]
        part = distance[node] - distance[up]
        split[level(node, up)] = split.get(level(node, up), 0.0) + part
        steps.append((up, node, part))
        node = up
    print(f'path from {node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}) to the pin, {len(steps)} segments')
    print(f'{"level":>8} {"mV":>8} {"share":>7}')
    for name, volts in sorted(split.items(), key=lambda item: -item[1]):
        print(f'{name:>8} {volts * 1000:8.2f} {volts / distance[target] * 100:6.1f}%')

    if args.region:
        x0, y0, x1, y1 = (round(value * 1000) for value in args.region)
        inside = [node for node in distance if x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
        by_layer = collections.defaultdict(list)
        for node in inside:
            by_layer[node[0]].append(distance[node])
        print(f'worst drop by layer inside the region ({len(inside)} nodes)')
        for layer in sorted(by_layer, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0):
            print(f'{layer:>8} {max(by_layer[layer]) * 1000:8.2f} mV')


if __name__ == '__main__':
    main()
