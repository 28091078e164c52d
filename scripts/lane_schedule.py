#!/usr/bin/env python3
"""Bank budget of one relaxation iteration for a lane count and a grouping of the bands, and a
lower bound on its length from a schedule that reads in the order of need with no bound on
buffering. Each group is swept down its rows and each row across its bands, and the lanes take
LANES consecutive pixels of that stream per cycle. A processing cycle runs three cycles after the
last read it needs, and an iteration is the first processing cycle, the processing cycles and the
nine cycles to the next iteration's first read, as with the band sweep (4 + 511 + 9 = 524).

Usage: lane_schedule.py LANES GROUPS [--horizon N]  (GROUPS as 3,3,3,3,4)
       lane_schedule.py --table
"""
import argparse
import math
import sys

BANDS = 16
ROWS = 32
LATENCY = 3          # request to processing cycle
TAIL = 9             # last processing cycle to the next iteration's first request


def stream(groups):
    """Words (band, row) in sweep order, and the group of each band."""
    if sum(groups) != BANDS or min(groups) < 1:
        raise ValueError(f"groups {groups} do not cover {BANDS} bands")
    order = []
    group_of = {}
    first = 0
    for g, width in enumerate(groups):
        for b in range(first, first + width):
            group_of[b] = (g, first, first + width - 1)
        for y in range(ROWS):
            for b in range(first, first + width):
                order.append((b, y))
        first += width
    return order, group_of


def needs(lanes, groups):
    """For each processing cycle: flow words (main reads), right words, gradient words,
    and the words it completes."""
    order, group_of = stream(groups)
    cycles = []
    pixels = 4 * len(order)
    for k in range(math.ceil(pixels / lanes)):
        mains, rights, grads, done = set(), set(), set(), []
        for n in range(lanes * k, min(lanes * (k + 1), pixels)):
            b, y = order[n // 4]
            x = n % 4
            _, first, last = group_of[b]
            mains.add(('m', b, y))
            grads.add(('g', b, y))
            if y > 0:
                mains.add(('m', b, y - 1))
            if y < ROWS - 1:
                mains.add(('m', b, y + 1))
            if x == 0 and b > first:
                mains.add(('m', b - 1, y))
            if x == 3 and b < BANDS - 1:
                if b < last:
                    mains.add(('m', b + 1, y))
                else:
                    rights.add(('r', b + 1, y))
            if x == 3:
                done.append((b, y))
        cycles.append((mains, rights, grads, done))
    return cycles


def simulate(lanes, groups, horizon=None):
    cycles = needs(lanes, groups)
    # request lists in order of first need
    flow_list, grad_list, seen = [], [], set()
    first_need = {}
    last_need = {}
    for k, (mains, rights, grads, _) in enumerate(cycles):
        for item in sorted(mains | rights, key=lambda t: (t[2], t[1], t[0])):
            last_need[item] = k
            if item not in seen:
                seen.add(item)
                flow_list.append(item)
                first_need[item] = k
        for item in sorted(grads, key=lambda t: (t[2], t[1])):
            last_need[item] = k
            if item not in seen:
                seen.add(item)
                grad_list.append(item)
                first_need[item] = k
    issued = {}
    queues = {('f', p): [i for i in flow_list if i[1] % 2 == p] for p in (0, 1)}
    queues.update({('g', p): [i for i in grad_list if i[1] % 2 == p] for p in (0, 1)})
    heads = {q: 0 for q in queues}
    proc_time = []
    t = 0
    k = 0
    held = set()
    peak_flow = 0
    busy = {q: 0 for q in queues}
    while k < len(cycles):
        # issue at most one read per bank this cycle, in need order, for cycles up to
        # `horizon` processing cycles ahead
        for q, items in queues.items():
            if heads[q] < len(items):
                item = items[heads[q]]
                if horizon is not None and first_need[item] > k + horizon:
                    continue
                issued[item] = t
                held.add(item)
                heads[q] += 1
                busy[q] += 1
        peak_flow = max(peak_flow, len([h for h in held if h[0] in 'mr']))
        # processing cycle k runs at t if all its words were issued by t - LATENCY
        mains, rights, grads, _ = cycles[k]
        ready = all(item in issued and issued[item] <= t - LATENCY for item in mains | rights | grads)
        if ready:
            proc_time.append(t)
            for item in list(held):
                if last_need[item] == k:
                    held.discard(item)
            k += 1
        t += 1
        if t > 8 * len(cycles) + 100:
            raise RuntimeError(f"no progress at processing cycle {k}: a horizon of {horizon} cycles is too short")
    first = proc_time[0]
    last = proc_time[-1]
    bubbles = (last - first + 1) - len(cycles)
    period = first + (last - first) + TAIL
    # writes: a word is written when its last pixel leaves the lanes; one write per bank and cycle
    write_queue = {0: [], 1: []}
    peak_queue = 0
    for k, (_, _, _, done) in enumerate(cycles):
        for b, y in done:
            write_queue[b % 2].append(proc_time[k])
    for p in (0, 1):
        times = sorted(write_queue[p])
        port_free = -1
        backlog = 0
        for w in times:
            port_free = max(port_free + 1, w)
            backlog = max(backlog, port_free - w)
        peak_queue = max(peak_queue, backlog)
    reads = {f"{q[0]}{q[1]}": busy[q] for q in queues}
    return {
        'lanes': lanes, 'groups': groups, 'processing': len(cycles), 'first': first,
        'bubbles': bubbles, 'period': period, 'bound': 2048 / lanes + 16,
        'peak_buffer_words': peak_flow, 'write_wait_cycles': peak_queue, 'reads': reads,
    }


def budget(lanes, groups):
    """Accesses per cycle that each memory serves in the steady state of each group, at
    one pixel per lane per cycle: the busier old-field bank (main words and right words),
    the busier gradient memory and the busier new-field bank. Returns the worst group."""
    worst = None
    first = 0
    for g, width in enumerate(groups):
        row_cycles = 4 * width / lanes
        mains = [sum(1 for b in range(first, first + width) if b % 2 == p) for p in (0, 1)]
        old = list(mains)
        if g < len(groups) - 1:
            old[(first + width) % 2] += 1
        figures = (max(old) / row_cycles, max(mains) / row_cycles, max(mains) / row_cycles)
        if worst is None or figures[0] > worst[0]:
            worst = figures
        first += width
    return worst


def show_budget(lanes, groups):
    old, grad, new = budget(lanes, groups)
    groups_text = ','.join(str(g) for g in groups)
    print(f"LANES {lanes} groups {groups_text}: per cycle, old-field bank {old:.3f}, gradient memory {grad:.3f}, "
          f"new-field bank {new:.3f}")


def show(r):
    ok = 'meets' if r['period'] <= r['bound'] else 'misses'
    groups = ','.join(str(g) for g in r['groups'])
    print(f"LANES {r['lanes']} groups {groups}: {r['processing']} processing cycles, first at {r['first']}, "
          f"{r['bubbles']} bubbles, iteration {r['period']} cycles, bound {r['bound']:.1f} ({ok}); "
          f"flow buffer {r['peak_buffer_words']} words, write wait {r['write_wait_cycles']} cycles; "
          f"reads F0/F1 {r['reads']['f0']}/{r['reads']['f1']}, G0/G1 {r['reads']['g0']}/{r['reads']['g1']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lanes', type=int, nargs='?')
    parser.add_argument('groups', nargs='?')
    parser.add_argument('--horizon', type=int)
    parser.add_argument('--table', action='store_true')
    args = parser.parse_args()
    if args.table:
        for lanes, groups in TABLE:
            show_budget(lanes, groups)
            show(simulate(lanes, groups))
        return 0
    if args.lanes is None or args.groups is None:
        parser.error('give LANES and GROUPS, or --table')
    try:
        show(simulate(args.lanes, [int(g) for g in args.groups.split(',')], args.horizon))
    except RuntimeError as error:
        print(f"LANES {args.lanes} groups {args.groups}: {error}")
        return 1
    return 0


SWEEP = [1] * 16
GROUPS = [3, 3, 3, 3, 4]
TABLE = [
    (2, SWEEP), (3, SWEEP), (4, SWEEP), (5, SWEEP), (6, SWEEP),
    (5, [2] * 8), (6, [2] * 8), (5, GROUPS), (6, GROUPS),
]

if __name__ == '__main__':
    sys.exit(main())
