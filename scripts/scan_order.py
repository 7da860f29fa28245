#!/usr/bin/env python3
"""Scan order of the clk flops for the release 2.2 tree step (flow/lp_scan_restitch.tcl).

The chains are taken by location, leaf by leaf, and the hold need of each shift step between two
leaves is priced into the choice of the next leaf. From the last flop taken, the open leaves whose
nearest flop lies within --slack-um of the nearest one are the candidates, and the one taken has
the least cost

    distance to its nearest flop + weight * max(0, need - threshold)

where need estimates the hold that the step from the last leaf (launch) to this one (capture)
lacks at FF: the capture leaf's clock arrival less the launch leaf's, plus the derate on the clock
path that the two do not share,

    need = (capture - launch) + derate * ((launch - common) + (capture - common)),

with common the arrival at the output of their lowest common tree net. A leaf's flops are then
taken nearest first from the last flop, and that walk is shortened by 2-opt with its entry held.
The sequence is written one flop name a line; the stage cuts it into chains.

Inputs (tab-separated, with a header line):
  --flops: flop, leaf net, x, y (database units), leaf arrival at FF (ps)
  --tree:  net, parent net ('-' at the root), arrival at the net's driver at FF (ps)
"""
import argparse
import sys


def fail(message):
    sys.exit(f'scan_order: {message}')


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if len(header) != columns:
            fail(f'{path}: header has {len(header)} columns, expected {columns}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != columns:
                fail(f'{path}: unparsed line {number}: {line.rstrip()}')
            rows.append(fields)
    if not rows:
        fail(f'{path}: no rows')
    return rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def walk(here, flops, where):
    """Nearest first from here."""
    left = list(flops)
    run = []
    while left:
        pick = min(range(len(left)), key=lambda k: distance(here, where[left[k]]))
        here = where[left[pick]]
        run.append(left.pop(pick))
    return run


def two_opt(entry, run, where):
    """Shortens the walk entry, run[0], ..., run[-1]; the entry stays first and the end is free."""
    points = ([entry] if entry is not None else []) + [where[name] for name in run]
    names = ([None] if entry is not None else []) + list(run)
    first = 1 if entry is not None else 0
    count = len(points)
    improved = True
    while improved:
        improved = False
        for a in range(max(first, 1), count - 1):
            for b in range(a + 1, count):
                old = distance(points[a - 1], points[a]) + (distance(points[b], points[b + 1]) if b + 1 < count else 0)
                new = distance(points[a - 1], points[b]) + (distance(points[a], points[b + 1]) if b + 1 < count else 0)
                if new < old - 1e-9:
                    points[a:b + 1] = points[a:b + 1][::-1]
                    names[a:b + 1] = names[a:b + 1][::-1]
                    improved = True
    return names[first:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flops', required=True)
    parser.add_argument('--tree', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--slack-um', type=float, required=True)
    parser.add_argument('--weight-um-per-ps', type=float, required=True)
    parser.add_argument('--threshold-ps', type=float, required=True)
    parser.add_argument('--derate', type=float, required=True)
    parser.add_argument('--units', type=float, required=True, help='database units per um')
    args = parser.parse_args()

    parent = {}
    net_arrival = {}
    for net, up, arrival in read_table(args.tree, 3):
        parent[net] = None if up == '-' else up
        net_arrival[net] = float(arrival)
    for net, up in parent.items():
        if up is not None and up not in parent:
            fail(f'tree net {net} has parent {up}, which is not in the tree table')

    where = {}
    leaves = {}
    leaf_arrival = {}
    for flop, leaf, x, y, arrival in read_table(args.flops, 5):
        if leaf not in parent:
            fail(f'leaf {leaf} of {flop} is not in the tree table')
        where[flop] = (int(x) / args.units, int(y) / args.units)
        leaves.setdefault(leaf, []).append(flop)
        leaf_arrival[leaf] = float(arrival)

    ancestors = {}
    for leaf in leaves:
        chain = []
        net = leaf
        while net is not None:
            if net in chain:
                fail(f'tree loop at {net}')
            chain.append(net)
            net = parent[net]
        ancestors[leaf] = chain

    def need(launch, capture):
        above = set(ancestors[launch])
        common = next((net for net in ancestors[capture] if net in above), None)
        if common is None:
            fail(f'leaves {launch} and {capture} share no tree net')
        base = net_arrival[common]
        a = leaf_arrival[launch]
        c = leaf_arrival[capture]
        return (c - a) + args.derate * ((a - base) + (c - base))

    open_leaves = set(leaves)
    here = (min(point[0] for point in where.values()), 0.0)
    sequence = []
    last_leaf = None
    changes = 0
    priced = 0
    total_need = 0.0
    while open_leaves:
        reach = {leaf: min(distance(here, where[flop]) for flop in leaves[leaf]) for leaf in open_leaves}
        nearest = min(reach.values())
        candidates = sorted(leaf for leaf in open_leaves if reach[leaf] <= nearest + args.slack_um)
        if last_leaf is None:
            leaf = min(candidates, key=lambda item: (reach[item], item))
        else:
            costs = {item: reach[item] + args.weight_um_per_ps * max(0.0, need(last_leaf, item) - args.threshold_ps)
                     for item in candidates}
            leaf = min(candidates, key=lambda item: (costs[item], item))
            changes += 1
            step = need(last_leaf, leaf)
            if step > args.threshold_ps:
                priced += 1
                total_need += step - args.threshold_ps
        open_leaves.remove(leaf)
        run = two_opt(where[sequence[-1]] if sequence else None, walk(here, leaves[leaf], where), where)
        sequence.extend(run)
        here = where[run[-1]]
        last_leaf = leaf

    if len(sequence) != len(where) or len(set(sequence)) != len(where):
        fail(f'ordered {len(sequence)} flops of {len(where)}')
    with open(args.out, 'w') as handle:
        for flop in sequence:
            handle.write(flop + '\n')
    length = sum(distance(where[a], where[b]) for a, b in zip(sequence, sequence[1:]))
    print(f'scan_order: {len(sequence)} flops in {len(leaves)} leaves, {changes} changes of leaf, '
          f'{priced} over {args.threshold_ps:g} ps of estimated need ({total_need:.0f} ps in all), '
          f'uncut length {length:.1f} um')


if __name__ == '__main__':
    main()
