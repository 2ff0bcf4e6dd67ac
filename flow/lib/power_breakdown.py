#!/usr/bin/env python3
"""Standard-cell power of one sign-off power run, by group."""

import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def read_netlist(path):
    cells = {}
    pins = {}
    text = open(path).read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        name = name.replace('\\', '').strip()
        cells[name] = cell
        connections = {}
        for pin, net in PIN.findall(body):
            net = net.strip().replace('\\', '')
            if net.startswith('{'):
                for index, bit in enumerate(net.strip('{}').split(',')):
                    connections[f'{pin}[{index}]'] = bit.strip()
            else:
                connections[pin] = net
        pins[name] = connections
    return cells, pins


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace('\\', '')
            activity[name] = float(match.group(2))
    return activity


def register_group(name):
    name = re.sub(r'\$_.*$', '', name)
    name = re.sub(r'(\[\d+\])+$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def kind_of(cell):
    if cell.startswith(('DFF', 'SDF', 'DHL', 'DLL')):
        return 'flop'
    if cell.startswith('ICG'):
        return 'gate'
    if cell.startswith(('BUF', 'INV', 'HB')):
        return 'buffer'
    if cell.startswith(('FILLER', 'TAP', 'DECAP')):
        return 'fill'
    return 'logic'


def trace_tree(cells, pins, clock):
    """Gate depth of each clock net and tree buffer, from the clock port."""
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))
    depth = {clock: 0}
    tree = {}
    frontier = [clock]
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            kind = kind_of(cells[name])
            if kind == 'buffer' and pin == 'A':
                out = pins[name].get('Y')
                tree[name] = depth[net]
                if out and out not in depth:
                    depth[out] = depth[net]
                    frontier.append(out)
            elif kind == 'gate' and pin == 'CLK':
                out = pins[name].get('GCLK')
                tree[name] = depth[net]
                if out and out not in depth:
                    depth[out] = depth[net] + 1
                    frontier.append(out)
    return depth, tree


def hold_endpoints(cells, pins, ports):
    """Hold buffers by the register group or port at the end of their chain."""
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in ('Y', 'QN', 'Q', 'GCLK'):
                loads[net].append((name, pin))
    counts = defaultdict(int)
    for name in cells:
        if not name.startswith('hold'):
            continue
        net = pins[name].get('Y')
        ends = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                ends.add(f'port {register_group(net)}')
            for load, pin in loads[net]:
                kind = kind_of(cells[load])
                if kind == 'buffer' and pin == 'A':
                    stack.append(pins[load].get('Y'))
                elif kind == 'flop':
                    ends.add(f'{register_group(load)}.{pin}')
                elif cells[load].startswith(('fakeram', 'rbe_slice')):
                    ends.add(f'{cells[load]}.{pin.split("[")[0]}')
                else:
                    ends.add(f'logic {register_group(load)}')
        for end in ends or {'none'}:
            counts[end] += 1 / max(len(ends), 1)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True, help='sign-off run folder')
    parser.add_argument('--clock', default='core_clk')
    parser.add_argument('--label', required=True)
    parser.add_argument('--top-groups', type=int, default=25)
    parser.add_argument('--json')
    parser.add_argument('--hold', action='store_true', help='hold buffers by endpoint')
    args = parser.parse_args()

    cells, pins = read_netlist(f'{args.run}/layout/final.v')
    activity = read_activity(f'{args.run}/activity/activity.tcl')
    if args.clock not in activity:
        sys.exit(f'power_breakdown: no activity for the clock {args.clock}')
    free_rate = activity[args.clock]
    depth, tree = trace_tree(cells, pins, args.clock)

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    flop_groups = defaultdict(lambda: [0, 0.0, 0.0])
    leakage = 0.0
    total = 0.0
    rows = 0
    for line in open(f'{args.run}/power/instances.tsv'):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'instance':
            continue
        rows += 1
        name, cell = fields[0], fields[1]
        internal, switching, leak, power = map(float, fields[2:6])
        kind = kind_of(cell)
        if cell.startswith(('fakeram', 'rbe_slice')):
            continue
        if kind == 'fill' and power == 0.0:
            continue
        total += power
        leakage += leak
        if kind == 'flop':
            group = register_group(name)
            share = activity.get(f'{name}.CLK')
            if share is None:
                sys.exit(f'power_breakdown: no clock activity for {name}')
            entry = flop_groups[group]
            entry[0] += 1
            entry[1] += power
            entry[2] += share / free_rate
            key = 'flip-flops'
        elif kind == 'gate':
            key = f'clock gates, {depth_name(tree.get(name, -1), "gates")}'
        elif kind == 'buffer' and name in tree:
            key = f'clock buffers, {depth_name(tree[name], "buffers")}'
        elif name.startswith('hold'):
            key = 'hold buffers'
        else:
            key = 'other logic'
        entry = groups[key]
        entry[0] += 1
        entry[1] += power
    if rows == 0:
        sys.exit('power_breakdown: the instance table is empty')

    print(f'{args.label}: standard cells {total * 1e3:.3f} mW, leakage {leakage * 1e3:.4f} mW')
    for key in sorted(groups):
        count, power, _ = groups[key]
        print(f'  {key:44s} {count:7d} {power * 1e3:8.3f} mW')
    print(f'  flip-flop groups, largest first (count, mW, mean clocked share of cycles):')
    ranked = sorted(flop_groups.items(), key=lambda item: -item[1][1])
    for group, (count, power, share) in ranked[:args.top_groups]:
        print(f'    {group:50s} {count:6d} {power * 1e3:8.3f} {share / count:6.3f}')
    rest = ranked[args.top_groups:]
    print(f'    {"other groups (" + str(len(rest)) + ")":50s} {sum(e[0] for _, e in rest):6d} '
          f'{sum(e[1] for _, e in rest) * 1e3:8.3f}')

    if args.hold:
        ports = set(re.findall(r'^\s*output\s+(?:\[[^]]*\]\s*)?(\w+);', open(f'{args.run}/layout/final.v').read(), re.M))
        counts = hold_endpoints(cells, pins, ports)
        print('  hold buffers by endpoint, largest first:')
        for end, count in sorted(counts.items(), key=lambda item: -item[1])[:args.top_groups]:
            print(f'    {end:60s} {count:8.1f}')

    if args.json:
        json.dump({'label': args.label, 'standard_cells_mw': total * 1e3, 'leakage_mw': leakage * 1e3,
                   'groups': {key: {'count': e[0], 'mw': e[1] * 1e3} for key, e in groups.items()},
                   'flops': {g: {'count': e[0], 'mw': e[1] * 1e3, 'clocked_share': e[2] / e[0]}
                             for g, e in flop_groups.items()}},
                  open(args.json, 'w'), indent=1)


def depth_name(depth, noun):
    if depth < 0:
        return 'off the tree'
    if depth == 0:
        return 'trunk (above every gate)'
    return f'below {depth} gate' + ('s' if depth > 1 else '')


if __name__ == '__main__':
    main()
