#!/usr/bin/env python3
"""Build lane test cases and the records one lane must send for them.

Edges become pieces and lanes as the Ocarina-FRC interface defines them under
Polygons and edges, Swath boundaries and Lanes and strips. The expected records
follow its Spans and Trapezoids rules, walked scanline by scanline with plain
sets and sorts.
"""
import argparse
import os
import random

SWATH = 16384


class Piece:
    def __init__(self, edge, s, e, west):
        self.edge = edge
        self.s = s
        self.e = e
        self.west = west
        self.w = edge["w"]

    def x_at(self, y):
        if self.west:
            return -1
        xa, ya, dx, dy = self.edge["xa"], self.edge["ya"], self.edge["dx"], self.edge["dy"]
        return xa + ((2 * (y - ya) + 1) * dx) // (2 * dy)

    def key_x(self, y):
        return max(-1, min(SWATH, self.x_at(y)))

    def entry(self):
        if self.west:
            x, q, r, s, dy = -1, 0, 0, 0, 1
        else:
            xa, ya, dx, dy = self.edge["xa"], self.edge["ya"], self.edge["dx"], self.edge["dy"]
            x = self.x_at(self.s)
            q = dx // dy
            s = dx % dy
            r = (((2 * (self.s - ya) + 1) * dx) % (2 * dy)) // 2
        value = (x & 0x7FFF)
        value |= ((x >> 15) & 3) << 125
        value |= (q & 0xFFFF) << 16
        value |= r << 32
        value |= s << 47
        value |= dy << 62
        value |= (self.e - 1) << 77
        value |= (1 if self.w < 0 else 0) << 89
        value |= self.s << 113
        return value


def polygon_edges(points):
    """Edges of a polygon with the windings the interface gives them."""
    area2 = 0
    n = len(points)
    for i in range(n):
        x0, y0 = points[i]
        x1, y1 = points[(i + 1) % n]
        area2 += (x0 - x1) * (y0 + y1)
    edges = []
    for i in range(n):
        x0, y0 = points[i]
        x1, y1 = points[(i + 1) % n]
        if y0 == y1:
            continue
        w = 1 if y1 < y0 else -1
        if area2 < 0:
            w = -w
        edges.append(make_edge(x0, y0, x1, y1, w))
    return edges


def make_edge(x0, y0, x1, y1, w):
    if y0 > y1:
        x0, y0, x1, y1 = x1, y1, x0, y0
    assert abs(x1 - x0) < 32768 and y1 - y0 < 32768 and y1 > y0
    return {"xa": x0, "ya": y0, "dx": x1 - x0, "dy": y1 - y0, "yb": y1, "w": w}


def split_edge(edge, height):
    """Pieces of one edge in scanline order: west, main, and the dropped east part."""
    first = max(edge["ya"], 0)
    stop = min(edge["yb"], height)
    groups = []
    for y in range(first, stop):
        probe = Piece(edge, 0, 0, False)
        x = probe.x_at(y)
        zone = 0 if x < 0 else (1 if x < SWATH else 2)
        if groups and groups[-1][0] == zone:
            groups[-1][2] = y + 1
        else:
            groups.append([zone, y, y + 1])
    pieces = []
    for zone, s, e in groups:
        if zone == 2:
            continue
        pieces.append(Piece(edge, s, e, zone == 0))
    return pieces


def strips(lanes):
    return [k * SWATH // lanes for k in range(lanes + 1)]


def lane_pieces(all_pieces, lane, lanes):
    bounds = strips(lanes)
    chosen = []
    for p in all_pieces:
        if p.west:
            if lane == 0:
                chosen.append(p)
            continue
        xs = (p.x_at(p.s), p.x_at(p.e - 1))
        lo, hi = min(xs), max(xs)
        if lo < bounds[lane + 1] and hi >= bounds[lane]:
            chosen.append(p)
    return chosen


def boundary_winding(all_pieces, lane, lanes, y):
    """Winding of the live pieces in strips 0 to lane - 1 (strip 0 holds x = -1)."""
    if lane == 0:
        return 0
    limit = strips(lanes)[lane]
    return sum(p.w for p in all_pieces if p.s <= y < p.e and p.key_x(y) < limit)


def row_sequence(all_pieces):
    """Scanlines that the swath control issues as row_y, with its jump rule."""
    if not all_pieces:
        return []
    starts = sorted(set(p.s for p in all_pieces))
    rows = []
    row = starts[0]
    while True:
        rows.append(row)
        if any(p.s <= row <= p.e for p in all_pieces):
            row += 1
            continue
        later = [s for s in starts if s > row]
        if not later:
            return rows
        row = later[0]


def expected_records(pieces, lane, lanes, windings, walked, cut_short=False):
    """Records of one lane in closing order, and the scanline of error 6 if one happens."""
    bounds = strips(lanes)
    clip = 0 if lane == 0 else bounds[lane]
    top_edge = bounds[lane + 1]
    arrival = {id(p): i for i, p in enumerate(pieces)}

    def in_strip(x):
        return (lane == 0 or x >= bounds[lane]) and x < top_edge

    def clamp(x):
        return max(clip, min(top_edge, x))

    def side_x(side, y, by_id):
        if side == "LB":
            return clip
        if side == "RB":
            return top_edge
        return clamp(by_id[side].key_x(y))

    # a bottom corner off the strip, or limited at the swath's edge, is the edge's own x
    def bottom_x(side, y, by_id):
        if side in ("LB", "RB"):
            return side_x(side, y, by_id)
        piece = by_id[side]
        x = piece.key_x(y)
        if piece.west or (in_strip(x) and x == piece.x_at(y)):
            return clamp(x)
        return piece.x_at(y)

    records = []
    open_traps = {}
    for y in walked:
        held = [p for p in pieces if p.s <= y <= p.e]
        held.sort(key=lambda p: (p.key_x(y), arrival[id(p)]))
        by_id = {arrival[id(p)]: p for p in held}
        position = {arrival[id(p)]: i for i, p in enumerate(held)}

        # spans of scanline y
        wind = windings(y)
        active = [p for p in held if y < p.e and in_strip(p.key_x(y))]
        for p in active:
            if p.key_x(y) < clip:
                wind += p.w
        left = "LB" if wind != 0 else None
        spans = []
        for p in active:
            if p.key_x(y) < clip:
                continue
            after = wind + p.w
            if wind == 0 and after != 0:
                left = arrival[id(p)]
            elif wind != 0 and after == 0:
                spans.append((left, arrival[id(p)]))
            wind = after
        if wind != 0:
            spans.append((left, "RB"))

        # closing position of every trapezoid of y - 1 that does not continue
        def place(side):
            if side == "LB":
                return -1
            if side == "RB":
                return len(held)
            return position[side]

        closing = []
        for pair, (top, left_top, right_top) in open_traps.items():
            if pair in spans:
                continue
            at = max(place(pair[0]), place(pair[1]))
            closing.append((at, pair, top, left_top, right_top))
        closing.sort(key=lambda c: c[0])

        # sides met without their partner, as the lane walks the stream
        cut = None
        pending = set()
        met = set()
        for i, p in enumerate(held):
            a = arrival[id(p)]
            for pair in open_traps:
                if a not in pair:
                    continue
                other = pair[1] if pair[0] == a else pair[0]
                if other in ("LB", "RB"):
                    continue
                if other in met:
                    pending.discard(pair)
                else:
                    pending.add(pair)
                    if len(pending) > 8:
                        cut = i
            met.add(a)
            if cut is not None:
                break

        for at, pair, top, left_top, right_top in closing:
            if cut is not None and at >= cut:
                break
            records.append((lane, top, y, left_top, right_top,
                            bottom_x(pair[0], y, by_id), bottom_x(pair[1], y, by_id)))
        if cut is not None:
            return records, y

        next_traps = {}
        for pair in spans:
            if pair in open_traps:
                next_traps[pair] = open_traps[pair]
            else:
                next_traps[pair] = (y, side_x(pair[0], y, by_id), side_x(pair[1], y, by_id))
        open_traps = next_traps
    assert cut_short or not open_traps
    return records, None


def record_word(rec):
    lane, top, bottom, lt, rt, lb, rb = rec
    value = 1 << 124
    value |= lane << 121
    value |= top << 108
    value |= bottom << 95
    value |= lt << 80
    value |= rt << 65
    value |= (lb & 0x7FFF) << 50
    value |= (rb & 0x7FFF) << 35
    value |= ((lb >> 15) & 3) << 33
    value |= ((rb >> 15) & 3) << 31
    return value


# Scenes

def rect(x0, y0, x1, y1):
    return polygon_edges([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])


def scene_square(rng):
    return {"edges": rect(100, 10, 200, 20)}


def scene_crossing(rng):
    edges = polygon_edges([(100, 0), (300, 0), (500, 40), (300, 40)])
    edges += polygon_edges([(500, 0), (700, 0), (300, 40), (100, 40)])
    edges += polygon_edges([(150, 5), (650, 30), (160, 35)])
    return {"edges": edges}


def scene_two_places(rng):
    # bar edges every 50, and two slanted edges that pass two of them a scanline,
    # one moving east and one west
    edges = []
    for i in range(10):
        edges += rect(1000 + 100 * i, 0, 1050 + 100 * i, 12)
    edges.append(make_edge(975, 0, 975 + 3 * 100, 3, 1))
    edges.append(make_edge(1975, 0, 1975 - 3 * 100, 3, -1))
    return {"edges": edges, "extra": 0}


def scene_long_move(rng):
    edges = []
    for i in range(10):
        edges += rect(2000 + 50 * i, 0, 2020 + 50 * i, 6)
    edges.append(make_edge(1990, 0, 1990 + 6 * 420, 6, 1))
    edges.append(make_edge(2600, 0, 2600 - 6 * 300, 6, -1))
    return {"edges": edges, "extra": 1}


def scene_full(rng):
    edges = []
    for i in range(127):
        x = 10 + 30 * i
        edges += polygon_edges([(x, 0), (x + 12, 0), (x + 17, 40), (x + 3, 40)])
    edges += rect(3900, 0, 3950, 40)
    return {"edges": edges, "timed": 256}


def scene_partner_change(rng):
    # A runs from 0 to 40; its right partner is B up to 20 and B2 after, with twenty
    # pieces between them that never bring the winding to zero
    edges = [make_edge(500, 0, 713, 40, 1)]
    edges.append(make_edge(3000, 0, 3000, 20, -1))
    edges.append(make_edge(3000, 20, 2500, 40, -1))
    for i in range(10):
        edges += rect(900 + 150 * i, 2, 960 + 150 * i, 38)
    return {"edges": edges}


def scene_insert_twenty(rng):
    edges = rect(2000, 0, 2100, 30)
    for i in range(10):
        edges += rect(100 + 60 * i, 10, 130 + 60 * i, 25)
    return {"edges": edges}


def scene_crossing_overflow(rng):
    # nine trapezoids open on scanline 0, and on scanline 1 every right side has fallen
    # west of the swath while every left side has moved east
    edges = []
    for i in range(9):
        x = 100 + 300 * i
        edges.append(make_edge(x - 1550, 0, x - 1550 + 30000, 10, 1))
        edges.append(make_edge(x + 1500, 0, x + 1500 - 30000, 10, -1))
    return {"edges": edges}


def scene_boundary(rng):
    edges = rect(1000, 5, 9000, 30)
    edges += rect(5000, 10, 5200, 20)
    edges += polygon_edges([(3000, 0), (4500, 0), (3500, 40)])
    return {"edges": edges}


def scene_random(rng):
    edges = []
    height = rng.choice([24, 48, 64])
    for _ in range(rng.randint(4, 40)):
        centre = rng.choice([0, 4096, 8192, 12288, 16384]) + rng.choice([0, 50, 2000, -2000, -50])
        y0 = rng.randint(-4, height - 2)
        y1 = y0 + rng.randint(1, 30)
        x0 = centre + rng.randint(-700, 700)
        kind = rng.random()
        if kind < 0.3:
            edges += rect(x0, y0, x0 + rng.randint(1, 300), y1)
        elif kind < 0.8:
            pts = [(x0, y0), (x0 + rng.randint(-600, 600), y1), (x0 + rng.randint(-600, 600), y0 + rng.randint(0, y1 - y0))]
            edges += polygon_edges(pts)
        else:
            pts = [(x0 + rng.randint(-900, 900), rng.randint(y0, y1)) for _ in range(rng.randint(4, 7))]
            edges += polygon_edges(pts)
    return {"edges": edges, "height": height}


def scene_dense(rng):
    # many crossing polygons around two strip boundaries, up to about 200 pieces a lane
    edges = []
    height = 48
    for _ in range(rng.randint(40, 60)):
        centre = rng.choice([4096, 8192]) + rng.randint(-1500, 1500)
        y0 = rng.randint(-2, height - 4)
        y1 = min(y0 + rng.randint(2, 24), height + 4)
        pts = [(centre + rng.randint(-900, 900), rng.randint(y0, y1)) for _ in range(rng.randint(3, 6))]
        edges += polygon_edges(pts)
    return {"edges": edges, "height": height}


def scene_closing_burst(rng):
    # 120 rectangles close on one scanline while a long one stays open
    edges = rect(10, 0, 4000, 2) + rect(3990, 0, 4090, 30)
    for i in range(120):
        edges += rect(20 + 32 * i, 3, 36 + 32 * i, 20)
    return {"edges": edges}


def scene_swath_edges(rng):
    # pieces clipped at scanline 0 and at the swath height, and edges that leave the swath
    # west and east on steep slopes, so that key x is limited on the scanline they end
    edges = polygon_edges([(100, -20), (900, -20), (700, 4096 + 30), (300, 4090)])
    edges += polygon_edges([(16000, 4050), (16384 + 3000, 4060), (15000, 4080)])
    edges += polygon_edges([(200, 4060), (-5000, 4070), (1500, 4085)])
    edges += polygon_edges([(8000, 4040), (8100, 4040), (16384 + 20000, 4041), (8050, 4070)])
    return {"edges": edges}


SCENES = {
    "square": scene_square,
    "crossing": scene_crossing,
    "two_places": scene_two_places,
    "long_move": scene_long_move,
    "full": scene_full,
    "partner_change": scene_partner_change,
    "insert_twenty": scene_insert_twenty,
    "crossing_overflow": scene_crossing_overflow,
    "boundary": scene_boundary,
    "random": scene_random,
    "dense": scene_dense,
    "closing_burst": scene_closing_burst,
    "swath_edges": scene_swath_edges,
}


def build(name, seed, folder, lanes=4):
    rng = random.Random(seed)
    scene = SCENES[name](rng)
    height = scene.get("height", 4096)
    all_pieces = []
    for edge in scene["edges"]:
        all_pieces += split_edge(edge, height)
    per_lane = [lane_pieces(all_pieces, lane, lanes) for lane in range(lanes)]
    for lane, pieces in enumerate(per_lane):
        assert len(pieces) <= 256, "scene gives lane %d more than 256 pieces" % lane
    rows = row_sequence(all_pieces)
    walked = [r - 1 for r in rows]

    def windings_of(lane):
        return lambda y: boundary_winding(all_pieces, lane, lanes, y)

    # error 6 stops every lane after the scanline on which the first one fails
    error_rows = []
    for lane in range(lanes):
        _, error_row = expected_records(per_lane[lane], lane, lanes, windings_of(lane), walked)
        if error_row is not None:
            error_rows.append(error_row)
    error_row = min(error_rows) if error_rows else None
    if error_row is not None:
        walked = [y for y in walked if y <= error_row]
        rows = [y + 1 for y in walked]
    results = [expected_records(per_lane[lane], lane, lanes, windings_of(lane), walked,
                                error_row is not None)[0] for lane in range(lanes)]

    # one file each, every lane's part at its own address
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "pieces.hex"), "w") as f:
        for lane in range(lanes):
            f.write("@%x\n" % (lane * 256))
            for p in per_lane[lane]:
                f.write("%032x\n" % p.entry())
    with open(os.path.join(folder, "records.hex"), "w") as f:
        for lane in range(lanes):
            f.write("@%x\n" % (lane * 4096))
            for rec in results[lane]:
                f.write("%032x\n" % record_word(rec))
    with open(os.path.join(folder, "rows.hex"), "w") as f:
        for r in rows:
            f.write("%04x\n" % r)
    meta = [len(rows), 1 if error_row is not None else 0, scene.get("extra", 2), scene.get("timed", 0)]
    meta += [len(p) for p in per_lane]
    meta += [len(r) for r in results]
    with open(os.path.join(folder, "meta.hex"), "w") as f:
        for value in meta:
            f.write("%08x\n" % value)
    return {"pieces": "/".join(str(len(p)) for p in per_lane), "rows": len(rows),
            "records": "/".join(str(len(r)) for r in results), "error_row": error_row}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scene", choices=sorted(SCENES))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    info = build(args.scene, args.seed, args.folder)
    print(" ".join("%s=%s" % item for item in info.items()))


if __name__ == "__main__":
    main()
