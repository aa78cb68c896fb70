#!/usr/bin/env python3
"""Sites of spare-cell clusters over the placed logic of one level."""

import argparse
import sys


def read_rows(path, width):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != width:
                sys.exit(f"spare_sites: cannot read '{line.rstrip()}' in {path}")
            rows.append(tuple(float(field) for field in fields))
    return rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Bins:
    """Logic area gathered in square bins."""

    def __init__(self, cells, zones, size):
        self.size = size
        self.weight = {}
        for x, y, area in cells:
            key = (int(x // size), int(y // size))
            self.weight[key] = self.weight.get(key, 0.0) + area
        self.centre = {key: ((key[0] + 0.5) * size, (key[1] + 0.5) * size) for key in self.weight}
        self.candidates = {key for key in self.weight
                           if not any(x1 <= self.centre[key][0] <= x2 and y1 <= self.centre[key][1] <= y2
                                      for x1, y1, x2, y2 in zones)}

    def nearest_candidate(self, point, rings):
        key = (int(point[0] // self.size), int(point[1] // self.size))
        for dx, dy in rings:
            other = (key[0] + dx, key[1] + dy)
            if other in self.candidates:
                return other
        return None

    def worst(self, points):
        return max(min(distance(self.centre[b], point) for point in points) for b in self.weight)


def plan(bins, site_reach):
    """Fewest sites that serve every bin within the reach, or None."""
    # A cell lies up to one bin's Manhattan size from its bin's centre, so
    # bins are served within the reach less that.
    reach = site_reach - bins.size
    span = int(reach // bins.size) + 1
    offsets = [(dx, dy) for dx in range(-span, span + 1) for dy in range(-span, span + 1)
               if abs(dx) + abs(dy) <= span]
    reach_of = {}
    for key in bins.candidates:
        reach_of[key] = [(key[0] + dx, key[1] + dy) for dx, dy in offsets
                         if (key[0] + dx, key[1] + dy) in bins.weight
                         and distance(bins.centre[key], bins.centre[(key[0] + dx, key[1] + dy)]) <= reach]
    covered_by = {key: [] for key in bins.weight}
    for key, near in reach_of.items():
        for other in near:
            covered_by[other].append(key)
    rings = sorted(((dx, dy) for dx in range(-2 * span, 2 * span + 1) for dy in range(-2 * span, 2 * span + 1)),
                   key=lambda offset: abs(offset[0]) + abs(offset[1]))

    def cover(sites):
        covered = set()
        for site in sites:
            covered.update(reach_of[site])
        uncovered = set(bins.weight) - covered
        while uncovered:
            options = covered_by[min(uncovered)]
            if not options:
                return None
            best = max(options, key=lambda key: (sum(1 for b in reach_of[key] if b in uncovered), -key[1], -key[0]))
            sites.append(best)
            uncovered.difference_update(reach_of[best])
        return sites

    # Diamonds of the reach centred on a checkerboard lattice of that pitch
    # tile the plane. The lattice offset that needs the fewest sites wins,
    # each lattice point moved to the nearest bin that can take a cluster.
    xs = [point[0] for point in bins.centre.values()]
    ys = [point[1] for point in bins.centre.values()]
    step = max(bins.size, reach / 8)
    best_sites = None
    for step_x in range(int(2 * reach // step)):
        for step_y in range(int(reach // step)):
            origin_x = min(xs) - reach + step_x * step
            origin_y = min(ys) - reach + step_y * step
            sites = set()
            row = 0
            while origin_y + row * reach <= max(ys) + reach:
                column = row % 2
                while origin_x + column * reach <= max(xs) + reach:
                    point = (origin_x + column * reach, origin_y + row * reach)
                    site = bins.nearest_candidate(point, rings)
                    if site is not None and distance(bins.centre[site], point) <= reach:
                        sites.add(site)
                    column += 2
                row += 1
            sites = cover(sorted(sites))
            if sites is not None and (best_sites is None or len(sites) < len(best_sites)):
                best_sites = sites
    if best_sites is None:
        return None

    # redundant sites out, then each site towards the centre of its logic
    points = [bins.centre[key] for key in best_sites]
    for index in sorted(range(len(points)), key=lambda i: -points[i][1]):
        trial = [point for i, point in enumerate(points) if i != index and point is not None]
        if trial and bins.worst(trial) <= reach:
            points[index] = None
    points = [point for point in points if point is not None]
    for _ in range(4):
        owner = {b: min(range(len(points)), key=lambda i: distance(bins.centre[b], points[i])) for b in bins.weight}
        moved = False
        for index in range(len(points)):
            served = [b for b in bins.weight if owner[b] == index]
            if not served:
                continue
            total = sum(bins.weight[b] for b in served)
            target = (sum(bins.centre[b][0] * bins.weight[b] for b in served) / total,
                      sum(bins.centre[b][1] * bins.weight[b] for b in served) / total)
            nearest = bins.nearest_candidate(target, rings)
            if nearest is None or bins.centre[nearest] == points[index]:
                continue
            trial = points[:index] + [bins.centre[nearest]] + points[index + 1:]
            if bins.worst(trial) <= reach:
                points = trial
                moved = True
        if not moved:
            break
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="x y area of each logic cell centre, in um")
    parser.add_argument("--avoid", required=True, help="x1 y1 x2 y2 of each zone that takes no cluster")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--clusters", type=int, help="the most clusters that the area allows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_rows(args.cells, 3)
    if not cells:
        sys.exit(f"spare_sites: no logic cells in {args.cells}")
    zones = read_rows(args.avoid, 4)

    # With a count of clusters given, the reach is widened until that many
    # serve all the logic; the bins grow with it to bound the run time.
    site_reach = args.reach
    while True:
        bins = Bins(cells, zones, max(10.0, round(site_reach / 14)))
        if not bins.candidates:
            sys.exit("spare_sites: every bin with logic lies in a zone that takes no cluster")
        points = plan(bins, site_reach)
        if points is None:
            sys.exit("spare_sites: some logic lies beyond reach of every site that can take a cluster")
        if not args.clusters or len(points) <= args.clusters:
            break
        site_reach = round(site_reach * 1.05 + 5)

    points.sort(key=lambda point: (point[1], point[0]))
    with open(args.out, "w") as handle:
        for x, y in points:
            handle.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_sites: {len(points)} clusters over {len(cells)} logic cells, "
          f"largest distance {bins.worst(points) + bins.size:.1f} um with the bins' size, for a reach of {site_reach:.0f} um")


if __name__ == "__main__":
    main()
