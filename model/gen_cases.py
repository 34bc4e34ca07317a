#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases/ from the reference model."""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import frc_model as m  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
CYCLE_BUDGET = 150_000


# Shapes

def circle(cx, cy, radius, count, phase=0.0):
    return [(cx + round(radius * math.cos(phase + 2 * math.pi * i / count)),
             cy + round(radius * math.sin(phase + 2 * math.pi * i / count)))
            for i in range(count)]


def ring_sector(cx, cy, inner, outer, start, stop, count):
    angles = [start + (stop - start) * i / (count - 1) for i in range(count)]
    outside = [(cx + round(outer * math.cos(a)), cy + round(outer * math.sin(a))) for a in angles]
    inside = [(cx + round(inner * math.cos(a)), cy + round(inner * math.sin(a))) for a in reversed(angles)]
    return outside + inside


def rotated_rectangle(cx, cy, width, height, angle):
    c, s = math.cos(angle), math.sin(angle)
    corners = [(-width / 2, -height / 2), (width / 2, -height / 2), (width / 2, height / 2), (-width / 2, height / 2)]
    return [(cx + round(x * c - y * s), cy + round(x * s + y * c)) for x, y in corners]


def random_polygon(rng, cx, cy, radius, count):
    """Star-shaped polygon with edges at arbitrary angles."""
    angles = sorted(rng.uniform(0, 2 * math.pi) for _ in range(count))
    return [(cx + round(radius * rng.uniform(0.45, 1.0) * math.cos(a)),
             cy + round(radius * rng.uniform(0.45, 1.0) * math.sin(a))) for a in angles]


def quad(left_bottom, right_bottom, right_top, left_top, bottom, top):
    return [(left_bottom, bottom), (right_bottom, bottom), (right_top, top), (left_top, top)]


# Cell hierarchy: a cell is a list of ("polygon", vertices) and ("ref", orientation, x, y, cell)

def emit(cell):
    beats = []
    for item in cell:
        if item[0] == "polygon":
            beats += m.polygon(item[1])
        else:
            _, orientation, x, y, child = item
            beats.append(m.place(orientation, x, y))
            beats += emit(child)
            beats.append(m.pop())
    return beats


class Stream:
    def __init__(self, first_number=0):
        self.beats = []
        self.number = first_number

    def swath(self, height, beats, x_origin=0, y_origin=0):
        """One swath, with its shapes given relative to the swath origin."""
        self.beats.append(m.header(self.number, height, x_origin, y_origin))
        if x_origin or y_origin:
            beats = [m.place(0, x_origin, y_origin)] + beats + [m.pop()]
        self.beats += beats
        self.beats.append(m.end())
        self.number += 1

    def raw(self, beats):
        self.beats += beats
        self.number += 1


def shapes(*vertex_lists):
    beats = []
    for vertices in vertex_lists:
        beats += m.polygon(vertices)
    return beats


# Workload

def dense_strips():
    """128 strips filling lane 1, all live on scanlines 56 to 71."""
    rng = random.Random(11)
    polygons = []
    for slot in range(128):
        x0 = 4096 + 32 * slot
        kind = slot % 8
        bottom = 8 + rng.randrange(0, 40)
        top = 90 + rng.randrange(0, 34)
        lean = rng.randrange(-3, 4)
        if kind == 0:
            # right side jumps the thin strip of the next slot
            polygons.append(quad(x0 + 4, x0 + 22, x0 + 62, x0 + 4, 56, 72))
        elif kind == 1:
            polygons.append(quad(x0 + 4, x0 + 5, x0 + 5, x0 + 4, bottom, top))
        elif kind == 3:
            polygons.append(quad(x0 + 26, x0 + 27, x0 + 27, x0 + 26, bottom, top))
        elif kind == 4:
            # left side jumps the thin strip of the previous slot
            polygons.append(quad(x0 + 10, x0 + 28, x0 + 28, x0 - 30, 56, 72))
        elif kind == 5:
            polygons.append(quad(x0 + 4, x0 + 12, x0 + 40, x0 + 4, bottom, top))
        elif kind == 6:
            polygons.append(quad(x0 + 4, x0 + 16, x0 + 16, x0 + 4, bottom, top))
        elif kind == 7:
            polygons.append(quad(x0 + 8, x0 + 24, x0 + 24, x0 - 20, bottom, top))
        else:
            polygons.append(quad(x0 + 6 - lean, x0 + 18 - lean, x0 + 18 + lean, x0 + 6 + lean, bottom, top))
    return shapes(*polygons)


def leaf_cells(rng):
    contact = [("polygon", m.rectangle(0, 0, 14, 14))]
    octagon = [("polygon", circle(0, 0, 18, 8, math.pi / 8))]
    slanted = [("polygon", rotated_rectangle(0, 0, 40, 10, math.radians(30)))]
    blob = [("polygon", random_polygon(rng, 0, 0, 26, 11))]
    return contact, octagon, slanted, blob


def workload_first(rng):
    """Dense strips in lane 1, curved and nested shapes elsewhere."""
    contact, octagon, slanted, blob = leaf_cells(rng)
    pair = [("ref", 0, 0, 0, octagon), ("ref", 5, 40, 6, slanted), ("ref", 6, 80, 0, contact)]
    row = [("ref", 0, 90 * i, 0, pair) for i in range(3)]
    block = [("ref", 0, 0, 0, row), ("ref", 4, 20, 60, row)]

    beats = []
    # lane 0
    beats += emit([("ref", 2, 3600, 100, block)])
    beats += shapes(circle(1800, 60, 40, 48), ring_sector(2600, 40, 30, 55, 0.2, 2.9, 24))
    beats += shapes(random_polygon(rng, 3300, 60, 40, 17))

    # lane 1
    beats += dense_strips()

    # lanes 2 and 3
    beats += emit([("ref", 1, 9000, 10, block), ("ref", 7, 11000, 110, block), ("ref", 3, 13000, 120, block)])
    beats += shapes(circle(10200, 64, 50, 96), circle(10240, 70, 30, 48), circle(14500, 50, 45, 64))
    beats += shapes(ring_sector(15400, 60, 20, 60, -1.0, 2.0, 32), random_polygon(rng, 12400, 70, 45, 21))
    return beats


def workload_second(rng):
    """Curvilinear shapes across all lanes, nested four deep."""
    contact, octagon, slanted, blob = leaf_cells(rng)
    cell = [("ref", 0, 0, 0, blob), ("ref", 3, 30, 40, slanted)]
    first = [("ref", orientation, 140 * i, 10 * i, cell) for i, orientation in enumerate((0, 3, 5, 6))]
    second = [("ref", orientation, 140 * i, 10 * i, cell) for i, orientation in enumerate((1, 2, 4, 7))]
    bank = [("ref", 0, 0, 0, first), ("ref", 6, 600, 40, second)]
    top = [("ref", 0, 200, 10, bank), ("ref", 2, 11000, 90, bank), ("ref", 5, 12600, 8, bank)]

    beats = emit(top)
    beats += shapes(circle(1500, 48, 44, 64))
    beats += shapes(ring_sector(4096, 48, 24, 46, -3.0, 0.0, 40), ring_sector(4096, 48, 24, 46, 0.14, 3.0, 40))
    beats += shapes(circle(6000, 48, 40, 128, 0.3))
    beats += shapes(*[random_polygon(rng, 6800 + 160 * i, 48, 40, 9 + 2 * i) for i in range(4)])
    beats += shapes(circle(9500, 46, 40, 64), circle(9540, 52, 30, 48))
    beats += shapes(circle(14900, 40, 38, 72), rotated_rectangle(15800, 50, 900, 20, math.radians(3)))
    return beats


def workload_third(rng):
    """An array of rotated and mirrored cells, with overlaps."""
    contact, octagon, slanted, blob = leaf_cells(rng)
    cell = [("ref", 0, 0, 0, octagon), ("ref", 0, 20, 6, slanted), ("ref", 4, 10, 30, contact)]
    row = [("ref", (2 * i) % 8, 120 * i, 0, cell) for i in range(8)]
    array = [("ref", 0, 0, 14, row), ("ref", 6, 2000, 44, row)]
    beats = emit([("ref", 0, 100 + 4000 * k, 0, array) for k in range(4)])
    beats += shapes(rotated_rectangle(3000, 32, 12, 60, math.radians(20)))
    beats += shapes(rotated_rectangle(11000, 30, 10, 56, math.radians(-25)))
    return beats


def workload():
    rng = random.Random(5)
    stream = Stream(0x100)
    stream.swath(128, workload_first(rng), x_origin=-20000, y_origin=3000)
    stream.swath(96, workload_second(rng))
    stream.swath(64, workload_third(rng), x_origin=500000, y_origin=-700)
    return stream.beats


# Review cases

def basic():
    stream = Stream(0x200)

    # unit squares and triangles
    stream.swath(16, shapes(m.rectangle(0, 0, 1, 1), m.rectangle(5, 3, 6, 4), m.rectangle(4095, 2, 4097, 3),
                            [(20, 0), (30, 0), (25, 10)], [(40, 10), (45, 0), (50, 10)],
                            [(60, 0), (70, 0), (60, 12)]))

    # clockwise polygon
    stream.swath(40, shapes([(100, 0), (100, 30), (160, 30), (160, 20), (130, 20), (170, 0)]))

    # one cell placed as R0 and as MXR180, overlapping
    cell = [("polygon", [(0, 0), (300, 0), (300, 50), (120, 50), (60, 200), (0, 200)])]
    stream.swath(220, emit([("ref", 0, 1000, 10, cell), ("ref", 6, 1250, 10, cell)]))

    # abutting polygons, the later one starting lower
    stream.swath(90, shapes(m.rectangle(2000, 20, 2100, 60), m.rectangle(2100, 0, 2200, 80)))

    # west boundary, relative to a moved origin
    stream.swath(200, shapes([(-100, 0), (600, 0), (600, 200), (100, 200)]), 70000, 1200)

    # east boundary
    stream.swath(200, shapes([(15800, 0), (16300, 0), (16500, 200), (16000, 200)]))

    # strip boundary, and edges exactly on x = 4096
    stream.swath(200, shapes([(3900, 0), (4300, 0), (4400, 100), (3800, 100)],
                             m.rectangle(4096, 110, 4200, 150), m.rectangle(4000, 160, 4096, 190)))

    # crossing pair with a new edge between them on the crossing scanline
    stream.swath(100, shapes([(4900, 0), (5000, 0), (5200, 100), (5100, 100)],
                             [(5200, 0), (5300, 0), (5100, 100), (5000, 100)],
                             [(5100, 50), (5150, 80), (5050, 80)]))

    # right side changes at a vertex with twenty edges between the sides
    large = [(4200, 0), (5200, 0), (5300, 100), (5250, 200), (4400, 200)]
    contacts = [m.rectangle(4450 + 60 * i, 80, 4480 + 60 * i, 120) for i in range(10)]
    stream.swath(200, shapes(large, *contacts))

    # clockwise polygon with a repeated lowest vertex and a needle, over a counter-clockwise one
    needle = [(8800, 250), (9200, 250), (9000, 100), (9000, 100), (9000, 50), (9000, 100)]
    stream.swath(300, shapes(m.rectangle(8500, 0, 9500, 300), needle))

    # ten contacts starting on one scanline ahead of an active edge
    contacts = [m.rectangle(4100 + 80 * i, 40, 4140 + 80 * i, 60) for i in range(10)]
    stream.swath(100, shapes(m.rectangle(5000, 0, 5500, 100), *contacts))

    # thin clockwise rectangles over a counter-clockwise one
    stream.swath(48, shapes(m.rectangle(100, 0, 16300, 46), *thin_clockwise()))

    # six to eight unpaired sides in one scanline, one count per lane
    stream.swath(16, crossing_fan(6, 1000) + crossing_fan(7, 5000) + crossing_fan(8, 9000)
                 + crossing_fan(8, 13000))
    return stream.beats


def thin_clockwise():
    """Clockwise rectangles 2^k wide and 1 to 3 high, listed from a bottom corner.

    Their doubled area is small beside the terms of its sum, so one wrong bit
    in the width of a term turns their orientation, and they cut a hole.
    """
    polygons = []
    for k in range(14):
        width = 1 << k
        height = 1 + k % 3
        x = 200 + 37 * k
        y = 3 * k + 2
        corners = [(x, y), (x, y + height), (x + width, y + height), (x + width, y)]
        first = 0 if k % 2 == 0 else 3
        polygons.append(corners[first:] + corners[:first])
    return polygons


def moves():
    stream = Stream(0x300)

    # one and two places each way
    polygons = [
        m.rectangle(100, 0, 140, 40),
        quad(80, 90, 160, 80, 2, 42),
        quad(300, 301, 301, 300, 0, 48),
        quad(260, 280, 340, 260, 10, 26),
        quad(500, 501, 501, 500, 0, 48),
        quad(540, 560, 560, 460, 10, 26),
        m.rectangle(700, 0, 740, 40),
        quad(780, 800, 800, 710, 2, 42),
    ]
    mirrored = [[(9200 - x, y) for x, y in vertices] for vertices in polygons]
    stream.swath(48, shapes(*polygons, *mirrored))

    # ties on one key x at the front of each lane's stream
    stream.swath(88, front_ties())

    # an edge passing eight neighbours in one scanline
    thin = [m.rectangle(300 + 2 * i, 0, 301 + 2 * i, 30) for i in range(4)]
    stream.swath(32, shapes(*thin, [(320, 8), (330, 8), (330, 18), (200, 18)]))

    # new sides tied with a held entry while another side passes two
    stream.swath(36, held_ties())

    # the same ties where the held key has bit 12 or 13 clear
    stream.swath(64, edge_ties())

    # one new piece between a crossing pair, in every lane
    stream.swath(64, single_new())
    return stream.beats


def front_ties():
    """Sides that meet a vertical side of their own polygon on one key x, first in the lane's order.

    Each twisted quad gives its vertical side one arrival and the side that
    meets it the next, and the quads step right and up, so that each tie is the
    leftmost pair of its lane. Narrow strips on the right of the lane push the
    arrivals of the sides that give way to 1, 3, 5, 9, 17, 33, 65 and 129, so
    every arrival bit is the highest one set in one of them.
    """
    beats = []
    for lane in range(4):
        left = 4096 * lane + 300
        fillers = 0
        for k, arrival in enumerate((1, 3, 5, 9, 17, 33, 65, 129)):
            strips = []
            while fillers + 2 * k + 2 * len(strips) < arrival - 1:
                x = left + 3000 + 6 * (fillers // 2 + len(strips))
                strips.append(m.rectangle(x, 0, x + 2, 86))
            fillers += 2 * len(strips)
            x = left + 60 * k
            y = 10 * k
            beats += shapes(*strips, [(x, y), (x, y + 8), (x + 6, y + 8), (x - 4, y)])
    return beats


def tie_cluster(x, y, small_height=4):
    """Two table sides on x, a triangle side passing both, and a new rectangle whose right side ties on x."""
    return [
        m.rectangle(x, y - 6, x + 40, y + 6),
        m.rectangle(x, y - 5, x + 44, y + 6),
        [(x + 12, y - 1), (x - 8, y + 1), (x + 20, y + 1)],
        m.rectangle(x - 30, y, x, y + small_height),
    ]


def held_ties():
    """New right sides on the key x of the entry they wait behind, compared with its held key.

    In each cluster a short rectangle starts on scanline y. Its left side goes
    ahead of the entry on x, and its right side, also on x, is then compared
    with that entry's held key in the next cycle. The right side belongs behind
    a second side on x and behind a triangle side that moves from x + 7 to
    x - 3 between scanlines y - 1 and y, passing two places. The window can
    make that pass only while it carries nothing else, so a right side that
    wrongly goes ahead of the entry costs an extra ordering pass. The RTL keys
    hold key x + 1, which is 0xAAA or 0x555 above the strip's left edge, so
    each of the twelve low bits of the held key is 0 in one of the two
    clusters.
    """
    polygons = []
    for lane in range(4):
        for low_bits, y in ((0xAAA, 10), (0x555, 26)):
            polygons += tie_cluster(4096 * lane + low_bits - 1, y)
    return shapes(*polygons)


def sheared(vertices, slope, y0):
    return [(x + slope * (y - y0), y) for x, y in vertices]


def edge_ties():
    """The held-tie clusters placed where bits 12 and 13 of the held key are 0.

    Inside strips 1 to 3 the key x + 1 has those bits set, apart from the last
    grid unit of strips 1 and 3. We place one cluster on x = 8191 for lane 1,
    one on x = 16383 for lane 3 (key 0x4000), and one on x = 8190, just west
    of strip 2 (key 0x1FFF), for lane 2. The last two are sheared by an even
    number of grid units a scanline, which moves every piece of a scanline by
    the same amount, so their order and moves stay as in held_ties. The shear
    takes every piece of the lane 2 cluster into strip 2 at some scanline,
    and keeps the lane 3 triangle inside the swath.
    """
    polygons = []
    for x, y, slope, small_height in ((8191, 10, 0, 4), (8190, 30, 4, 12), (16383, 50, 8, 4)):
        base = x - slope // 2
        polygons += [sheared(vertices, slope, y) for vertices in tie_cluster(base, y, small_height)]
    return shapes(*polygons)


def single_new():
    """A crossing pair with one new piece between them on the scanline where they cross.

    The pair swaps on scanline 50, from x - 1 and x + 1 to x + 1 and x - 1,
    and the left side of a wide rectangle starts on x there. The rectangle's
    right side lies far off in the next lane, or past the east edge for lane
    3, so the left side is the only new piece near the pair. It goes ahead of
    the pair's first entry, and the second entry passes both, a move of two
    places.
    """
    polygons = []
    for lane in range(4):
        x = 4096 * lane + 1000
        polygons += [
            [(x - 200, 0), (x - 100, 0), (x + 100, 100), (x, 100)],
            [(x + 100, 0), (x + 200, 0), (x, 100), (x - 100, 100)],
            m.rectangle(x, 50, x + 6000, 56),
        ]
    return shapes(*polygons)


def crossing_fan(count, left):
    """Trapezoids whose right sides all pass every left side in one scanline."""
    polygons = []
    for i in range(count):
        foot = left - 190 + 20 * i
        polygons.append([(foot, 4), (foot + 1600, 8), (left + 20 * i, 8), (left + 20 * i, 4)])
    return shapes(*polygons)


def crossing_overflow():
    others = [m.rectangle(100, 0, 200, 3), m.rectangle(9000, 1, 9100, 5), m.rectangle(13000, 0, 13100, 9)]
    return shapes(*others) + crossing_fan(9, 5000)


def errors():
    stream = Stream(0x400)
    recovery = [0]

    def good():
        k = recovery[0]
        recovery[0] += 1
        triangle = [(100 + 40 * k, 0), (130 + 40 * k, 0), (110 + 40 * k, 20)]
        stream.swath(24, shapes(m.rectangle(4200 + 10 * k, 2, 4205 + 10 * k, 9), triangle))

    # first beat not a header
    stream.raw([m.place(0, 10, 10), m.pop(), m.end()])
    good()

    # unknown record type
    stream.raw([m.header(stream.number, 16), m.place(0, 1, 1), (0, (7 << 124) | 0x55), m.pop(), m.end()])
    good()

    # vertex counts 2 and 257
    stream.raw([m.header(stream.number, 16)] + m.polygon([(0, 0), (5, 5)]) + [m.end()])
    good()
    stream.raw([m.header(stream.number, 16)] + m.polygon([(0, 0), (5, 5), (9, 0), (4, 4)], count=257) + [m.end()])
    good()

    # heights 0 and 4097
    stream.raw([m.header(stream.number, 0)] + shapes(m.rectangle(0, 0, 4, 4)) + [m.end()])
    good()
    stream.raw([m.header(stream.number, 4097)] + shapes(m.rectangle(0, 0, 4, 4)) + [m.end()])
    good()

    # origin fields outside 30 bits, each with a top bit that alone would pass
    stream.raw([m.header(stream.number, 16, y_origin=0x60000000)] + shapes(m.rectangle(0, 0, 4, 4)) + [m.end()])
    good()
    stream.raw([m.header(stream.number, 16, x_origin=0x9FFFFFF0)] + shapes(m.rectangle(0, 0, 4, 4)) + [m.end()])
    good()

    # coordinate field outside 30 bits, in the second vertex of the first polygon
    stream.raw([m.header(stream.number, 16)] + m.polygon([(0, 0), (6, 0x20000000), (6, 6)]) + [m.end()])
    # the ignored upper half of an odd polygon may hold anything
    odd = m.polygon([(300, 0), (320, 0), (310, 10)])
    odd[-1] = (0, odd[-1][1] | (0x40000000DEADBEEF << 64))
    stream.swath(24, odd)

    # shape_tlast on a place record
    stream.raw([m.header(stream.number, 16), m.place(0, 4, 4, tlast=1)])
    good()

    # end record without shape_tlast, drained to the next one
    stream.raw([m.header(stream.number, 16), m.end(tlast=0)] + shapes(m.rectangle(0, 0, 4, 4)) + [m.pop(tlast=1)])
    good()

    # 129 nested places
    stream.raw([m.header(stream.number, 16)] + [m.place(i % 8, 1, 0) for i in range(129)] + [m.end()])
    good()

    # pop with an empty stack
    stream.raw([m.header(stream.number, 16), m.place(2, 0, 0), m.pop(), m.pop(), m.end()])
    good()

    # edge of 32768 in x, and one of 32767 that is accepted
    stream.raw([m.header(stream.number, 40)] + m.polygon([(500, 0), (500 + 32768, 10), (500, 20)]) + [m.end()])
    stream.swath(40, shapes([(500, 0), (500 + 32767, 10), (500, 20)]))

    # long edge in the second polygon while later polygons still fill the front end
    later = [circle(3000 + 400 * i, 20, 15, 24) for i in range(6)]
    stream.raw([m.header(stream.number, 40)]
               + shapes(m.rectangle(100, 0, 140, 30), [(600, 0), (600, 32768), (620, 10)], *later) + [m.end()])
    good()

    # 257th piece for lane 2, from a last polygon that lies in lane 2 only
    bars = [m.rectangle(8200 + 15 * i, i % 5, 8208 + 15 * i, 6 + i % 5) for i in range(128)]
    stream.raw([m.header(stream.number, 16)] + shapes(*bars, [(11000, 0), (11020, 10), (11000, 10)]) + [m.end()])
    good()

    # crossing overflow
    stream.swath(16, crossing_overflow())
    good()
    return stream.beats


def reset():
    stream = Stream(0x500)
    stream.swath(24, shapes(m.rectangle(10, 2, 60, 20), [(5000, 0), (5100, 0), (5050, 22)]))
    stream.swath(20, shapes(circle(9000, 10, 9, 16), m.rectangle(4090, 4, 4110, 12),
                            [(14000, 1), (14300, 19), (13900, 19)]))
    stream.swath(16, shapes(m.rectangle(16300, 0, 16500, 10), [(-50, 0), (40, 0), (40, 15), (-10, 15)]))
    stream.swath(12, emit([("ref", 3, 6000, 10, [("polygon", [(0, 0), (8, 0), (0, 8)])])]))
    return stream.beats


def small():
    stream = Stream(0x600)
    hexagon = [("polygon", circle(0, 0, 12, 6))]
    stream.swath(40, shapes(m.rectangle(100, 4, 130, 30), [(900, 2), (960, 2), (930, 36)],
                            m.rectangle(8150, 10, 8250, 20), circle(12500, 20, 15, 16))
                 + emit([("ref", 1, 3000, 20, hexagon)]))
    return stream.beats


# Sides that leave their strip

def boundary_crossings():
    """A shallow left and right side across each strip boundary, eastward and westward.

    Each side starts a little short of the boundary and ends far past it, so
    that the edge's x on the bottom scanline of the trapezoid before the
    boundary lies several grid units into the next strip.
    """
    polygons = []
    for k, boundary in enumerate((4096, 8192, 12288)):
        near = 20 + 9 * k
        far = 140 + 50 * k
        polygons += [
            quad(boundary - near, boundary + 400, boundary + 400, boundary + far, 0, 13),
            quad(boundary + near, boundary + 400, boundary + 400, boundary - far, 16, 29),
            quad(boundary - 400, boundary - near, boundary + far, boundary - 400, 32, 45),
            quad(boundary - 400, boundary + near, boundary - far, boundary - 400, 48, 61),
        ]
    return shapes(*polygons)


def swath_edge_crossings():
    """Sides across the west and east edges, and two sides of one scanline that reach past 2^15.

    The last two shapes are one scanline high and give bottom corners of 49150
    and -32767, which need bits 16:15 of the record.
    """
    return shapes(
        [(300, 0), (700, 0), (700, 20), (-420, 20)],
        quad(-500, 900, 900, 260, 22, 40),
        [(15900, 0), (16000, 0), (16700, 20), (15900, 20)],
        quad(15900, 16800, 16050, 15900, 22, 40),
        [(0, 42), (32767, 43), (0, 43)],
        [(16384, 44), (16384 - 32767, 45), (16300, 45), (16300, 44)],
    )


def shallow_shapes():
    """A band across every boundary, a triangle on one, a clockwise quad and a placed cell."""
    band = [(1000, 0), (1100, 0), (15100, 40), (15000, 40)]
    triangle = [(12000, 2), (12600, 2), (12290, 27)]
    clockwise = quad(3900, 4300, 3950, 3700, 20, 37)[::-1]
    tilted = rotated_rectangle(8192, 30, 3000, 12, math.radians(4))
    cell = [("polygon", [(0, -500), (12, 500), (0, 500)])]
    return shapes(band, triangle, clockwise, tilted) + emit([("ref", 5, 4096, 4, cell)])


def corners():
    stream = Stream(4)

    # a side across lanes 0 to 2, one across x = 4096 and one out to the west, each alone in its swath
    stream.swath(20, shapes([(0, 0), (10000, 10), (0, 10)]))
    stream.swath(40, shapes([(3000, 0), (4000, 0), (5000, 100), (3000, 100)]))
    stream.swath(40, shapes([(100, 0), (600, 0), (600, 30), (-200, 30)]))

    stream.swath(64, boundary_crossings())
    stream.swath(48, swath_edge_crossings())
    stream.swath(48, shallow_shapes())
    return stream.beats


# Lone new pieces in a full lane

def insert_pairs(offset):
    """64 rectangles in lane 1 and, from scanline 20, 64 more at the given offset.

    With an offset of 5 each new side falls alone between two table entries,
    and with 20 the new sides come in runs of two. The rectangles end on
    scanlines 33 to 40 so that no scanline waits for the output.
    """
    polygons = []
    for i in range(64):
        x = 4096 + 8 + 62 * i
        top = 40 - i % 8
        polygons.append(m.rectangle(x, 0, x + 10, top))
        polygons.append(m.rectangle(x + offset, 20, x + offset + 10, top))
    return shapes(*polygons)


def inserts():
    stream = Stream(0x700)
    stream.swath(40, insert_pairs(5))
    stream.swath(40, insert_pairs(20))
    return stream.beats


# Files

def write_hex(path, values):
    lines = [f"{len(values):033x}"]
    lines += [f"{tlast:x}{data:032x}" for tlast, data in values]
    path.write_text("\n".join(lines) + "\n")


def lane_summary(result):
    live = [0] * m.LANES
    displacement = [0] * m.LANES
    passes = 0
    for swath in result.swaths:
        for k, stats in enumerate(swath.lane_stats):
            live[k] = max(live[k], stats.max_live)
            displacement[k] = max(displacement[k], stats.max_displacement)
            passes += stats.extra_passes
    return live, displacement, passes


def swath_moves(base, eco, index):
    """Most places any piece moves between two scanlines of one swath, in either revision."""
    return max(stats.max_displacement for result in (base, eco) for stats in result.swaths[index].lane_stats)


def check_common(name, beats, base, eco):
    assert base.stats[:2] == eco.stats[:2] and base.stats[3] == eco.stats[3], name
    assert base.cycles < CYCLE_BUDGET and eco.cycles < CYCLE_BUDGET, f"{name}: {base.cycles} cycles"


def check_workload(base, eco):
    for result in (base, eco):
        assert all(swath.error == 0 for swath in result.swaths)
        live, displacement, passes = lane_summary(result)
        assert live[1] == 256, live
        assert max(displacement) <= 2, displacement
        assert passes == 0
        lane1 = [swath.lane_stats[1].max_displacement for swath in result.swaths]
        assert max(lane1) == 2
        for swath in result.swaths:
            assert max(swath.lane_counts) <= m.LANE_CAPACITY


def check_basic(base, eco):
    assert all(swath.error == 0 for swath in base.swaths + eco.swaths)
    assert base.swaths[3].records != eco.swaths[3].records
    thin, fans = base.swaths[-2:]
    assert thin.trapezoids == m.LANES
    assert [stats.max_pending for stats in fans.lane_stats] == [6, 7, 8, 8]


def check_moves(base, eco):
    for result in (base, eco):
        first, ties, second, held, edges, single = result.swaths
        assert max(s.max_displacement for s in first.lane_stats) == 2
        assert sum(s.extra_passes for s in first.lane_stats) == 0
        assert max(s.max_displacement for s in ties.lane_stats) == 1
        assert sum(s.extra_passes for s in ties.lane_stats) == 0
        assert max(s.max_displacement for s in second.lane_stats) >= 5
        assert sum(s.extra_passes for s in second.lane_stats) > 0
        assert [s.max_displacement for s in held.lane_stats] == [2] * m.LANES
        assert sum(s.extra_passes for s in held.lane_stats) == 0
        assert [s.max_displacement for s in edges.lane_stats] == [0, 2, 2, 2]
        assert sum(s.extra_passes for s in edges.lane_stats) == 0
        assert [s.max_displacement for s in single.lane_stats] == [2] * m.LANES
        assert sum(s.extra_passes for s in single.lane_stats) == 0


def check_errors(base, eco):
    expected = [1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 2, 0, 3, 0, 5, 0, 5, 0, 4, 0,
                6, 0]
    for result in (base, eco):
        assert [swath.error for swath in result.swaths] == expected, [s.error for s in result.swaths]
        overflow = result.swaths[-2]
        assert overflow.trapezoids > 0


def check_clean(base, eco):
    assert all(swath.error == 0 for swath in base.swaths + eco.swaths)


def check_corners(base, eco):
    check_clean(base, eco)
    for result in (base, eco):
        first = m.decode_trapezoid(result.swaths[0].lane_records[0][0])
        assert (first["top"], first["bottom"], first["right_top"], first["right_bottom"]) == (0, 4, 500, 4500)
        bounds = m.strip_bounds(m.LANES)
        outside = set()
        corners = []
        for swath in result.swaths:
            for lane, records in enumerate(swath.lane_records):
                for fields in map(m.decode_trapezoid, records):
                    for corner in (fields["left_bottom"], fields["right_bottom"]):
                        corners.append(corner)
                        if not bounds[lane] <= corner <= bounds[lane + 1]:
                            outside.add(lane)
        assert outside == set(range(m.LANES)), outside
        assert min(corners) < 0 and max(corners) >= 1 << 15, (min(corners), max(corners))


def check_inserts(base, eco):
    check_clean(base, eco)
    for result in (base, eco):
        live, displacement, passes = lane_summary(result)
        assert live == [0, 256, 0, 0] and max(displacement) == 0 and passes == 0, (live, displacement, passes)
    for swath in m.split_packets(inserts()):
        pieces = m.load_swath(swath, m.LANES).pieces
        lane = [piece for piece in pieces if 1 in piece.arrival]
        assert len(lane) == len(pieces) == 256
        assert sum(1 for piece in lane if piece.start <= 20 < piece.end) == 256
        assert sum(1 for piece in lane if piece.start == 20) == 128
        assert all(piece.end > 20 for piece in lane)


CASE_LIST = (
    ("workload", workload, check_workload),
    ("basic", basic, check_basic),
    ("moves", moves, check_moves),
    ("errors", errors, check_errors),
    ("reset", reset, check_clean),
    ("small", small, check_clean),
    ("corners", corners, check_corners),
    ("inserts", inserts, check_inserts),
)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    print(f"{'case':10} {'swaths':>6} {'beats':>6} {'base':>6} {'eco':>6} {'pieces':>7} "
          f"{'live per lane':>18} {'moves':>10} {'passes':>6} {'cycles':>8}")
    for name, build, check in CASE_LIST:
        beats = build()
        base = m.run(beats, edge_order=0)
        eco = m.run(beats, edge_order=1)
        check_common(name, beats, base, eco)
        check(base, eco)

        write_hex(CASES / f"{name}.in.hex", beats)
        write_hex(CASES / f"{name}.base.hex", base.records)
        write_hex(CASES / f"{name}.eco.hex", eco.records)
        write_hex(CASES / f"{name}.stats.hex", [(0, value) for value in base.stats])
        write_hex(CASES / f"{name}.swaths.hex", [(0, swath_moves(base, eco, i)) for i in range(len(base.swaths))])

        live, displacement, passes = lane_summary(base)
        print(f"{name:10} {len(base.swaths):6} {len(beats):6} {len(base.records):6} {len(eco.records):6} "
              f"{base.stats[1]:7} {str(live):>18} {str(displacement):>10} {passes:6} {base.cycles:8}")


if __name__ == "__main__":
    main()
