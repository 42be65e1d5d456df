import argparse
import heapq
import json
from collections import Counter, defaultdict

from settings import read_settings


def row_points(rows, pitch):
    # points every pitch along every fourth row, so about a micron apart across the rows
    points = set()
    for x0, y0, x1, y1 in rows:
        if round(y0 / (y1 - y0)) % 4:
            continue
        first = int(x0 / pitch) + 1
        for k in range(first, int(x1 / pitch) + 1):
            points.add((k * pitch, round((y0 + y1) / 2, 3)))
    return sorted(points)


def choose_islands(points, reach):
    # every point is a target and a candidate centre, at its exact Manhattan distance
    buckets = {}
    for i, (x, y) in enumerate(points):
        buckets.setdefault((int(x // reach), int(y // reach)), []).append(i)
    covers = []
    for x, y in points:
        bx, by = int(x // reach), int(y // reach)
        members = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for j in buckets.get((bx + dx, by + dy), ()):
                    px, py = points[j]
                    if abs(px - x) + abs(py - y) <= reach:
                        members.append(j)
        covers.append(members)

    # lazy greedy cover: the centre that reaches most uncovered targets, ties to the lowest index
    covered = [False] * len(points)
    heap = [(-len(members), i) for i, members in enumerate(covers)]
    heapq.heapify(heap)
    chosen = []
    left = len(points)
    while left > 0:
        gain, i = heapq.heappop(heap)
        fresh = sum(1 for j in covers[i] if not covered[j])
        if fresh < -gain:
            heapq.heappush(heap, (-fresh, i))
            continue
        chosen.append(i)
        for j in covers[i]:
            if not covered[j]:
                covered[j] = True
                left -= 1

    # a centre whose every target another centre also reaches is dropped, the latest chosen first
    count = [0] * len(points)
    for i in chosen:
        for j in covers[i]:
            count[j] += 1
    kept = []
    for i in reversed(chosen):
        if all(count[j] > 1 for j in covers[i]):
            for j in covers[i]:
                count[j] -= 1
        else:
            kept.append(i)
    return [points[i] for i in reversed(kept)]


def flop_domains(centres, flops, reach, slots, order):
    # Each domain's scan flops are covered by spare flops of that domain, in the order given, each island
    # taking a domain into a free slot where that reaches most flops not yet covered. A flop that no free
    # slot reaches takes the nearest one.
    within = [[k for k, (fx, fy, _) in enumerate(flops) if abs(fx - x) + abs(fy - y) <= reach] for x, y in centres]
    assigned = [[] for _ in centres]
    for domain in order:
        uncovered = {k for k, (_, _, root) in enumerate(flops) if root == domain}
        while uncovered:
            free = [i for i in range(len(centres)) if len(assigned[i]) < slots and domain not in assigned[i]]
            if not free:
                break
            gain, best = max((len(uncovered.intersection(within[i])), -i) for i in free)
            best = -best
            if gain == 0:
                fx, fy, _ = flops[min(uncovered)]
                best = min(free, key=lambda i: (abs(centres[i][0] - fx) + abs(centres[i][1] - fy), i))
                uncovered.discard(min(uncovered))
            assigned[best].append(domain)
            uncovered.difference_update(within[best])

    # free slots take the domains with most flops within reach, then repeat the island's first domain
    for i, members in enumerate(within):
        ranked = [root for root, _ in Counter(flops[k][2] for k in members).most_common()]
        if not ranked:
            x, y = centres[i]
            ranked = [min(flops, key=lambda flop: abs(flop[0] - x) + abs(flop[1] - y))[2]]
        for root in ranked:
            if len(assigned[i]) < slots and root not in assigned[i]:
                assigned[i].append(root)
        while len(assigned[i]) < slots:
            assigned[i].append(assigned[i][0])
    return assigned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.design) as handle:
        design = json.load(handle)
    mix = settings["spare_mix"]

    pitch = settings["spare_sample_pitch"]
    centres = choose_islands(row_points(design["rows"], pitch), settings["spare_place_reach"])
    # islands numbered from south-west to north-east
    centres.sort(key=lambda c: (round(c[1] / 10), c[0]))

    flops = [tuple(flop) for flop in design["flops"]]
    domains = flop_domains(centres, flops, settings["spare_place_reach"], mix[0::2].count("flop"),
                           settings["spare_flop_domains"])
    islands = [{"number": number, "x": centre[0], "y": centre[1], "domains": domains[number]}
               for number, centre in enumerate(centres)]

    by_domain = defaultdict(int)
    for island in islands:
        for domain in island["domains"]:
            by_domain[domain] += 1
    with open(args.out, "w") as handle:
        json.dump({"islands": islands}, handle, indent=1)
    with open(args.tcl, "w") as handle:
        for island in islands:
            handle.write(f"spare_island {island['number']} {island['x']:.3f} {island['y']:.3f} "
                         f"{{{' '.join(island['domains'])}}}\n")
    print(f"spares: {len(islands)} islands of {len(mix) // 2} cells, spare flops by clock: "
          + ", ".join(f"{domain} {count}" for domain, count in sorted(by_domain.items())))


if __name__ == "__main__":
    main()
