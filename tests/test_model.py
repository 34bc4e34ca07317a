"""Checks of the reference model: hand-computed records, and every case drawn against its polygons."""

import bisect
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import frc_model as m  # noqa: E402
import gen_cases  # noqa: E402


def swath(number, height, *shapes, x_origin=0, y_origin=0):
    beats = [m.header(number, height, x_origin, y_origin)]
    for shape in shapes:
        beats.extend(shape if isinstance(shape, list) else [shape])
    beats.append(m.end())
    return beats


def trap(lane, top, bottom, left_top, right_top, left_bottom, right_bottom):
    return m.trapezoid_record(lane, top, bottom, left_top, right_top, left_bottom, right_bottom)


def lanes_of(result, index=0):
    return result.swaths[index].lane_records


def end_of(result, index=0):
    return m.decode_end(result.swaths[index].end)


# Shapes

def test_unit_square():
    result = m.run(swath(3, 4, m.polygon(m.rectangle(0, 0, 1, 1))))
    assert result.records == [(0, trap(0, 0, 1, 0, 1, 0, 1)), (1, m.end_record(3, 0, 0, 1))]
    assert result.stats == [1, 2, 1, 0]


def test_clockwise_square_matches():
    counter = m.run(swath(3, 4, m.polygon(m.rectangle(20, 1, 25, 3))))
    clockwise = m.run(swath(3, 4, m.polygon(m.rectangle(20, 1, 25, 3)[::-1])))
    assert counter.records == clockwise.records
    assert lanes_of(counter)[0] == [trap(0, 1, 3, 20, 25, 20, 25)]


def test_triangle_samples_scanline_centres():
    result = m.run(swath(0, 20, m.polygon([(10, 0), (0, 10), (20, 10)])))
    # the left side reaches x = -1 on scanline 10 and is clipped to 0
    assert lanes_of(result)[0] == [trap(0, 0, 10, 9, 10, 0, 20)]


def test_west_boundary_fills_from_zero():
    vertices = [(-100 + 1000, 500), (600 + 1000, 500), (600 + 1000, 700), (100 + 1000, 700)]
    result = m.run(swath(1, 300, m.polygon(vertices), x_origin=1000, y_origin=500))
    assert lanes_of(result)[0] == [
        trap(0, 0, 100, 0, 600, 0, 600),
        trap(0, 100, 200, 0, 600, 100, 600),
    ]
    assert result.swaths[0].pieces == 3


def test_strip_boundary_split():
    result = m.run(swath(0, 4, m.polygon(m.rectangle(4000, 0, 4200, 2))))
    assert lanes_of(result)[0] == [trap(0, 0, 2, 4000, 4096, 4000, 4096)]
    assert lanes_of(result)[1] == [trap(1, 0, 2, 4096, 4200, 4096, 4200)]


def test_boundary_winding_through_empty_lanes():
    result = m.run(swath(0, 2, m.polygon(m.rectangle(100, 0, 16000, 1))))
    assert lanes_of(result) == [
        [trap(0, 0, 1, 100, 4096, 100, 4096)],
        [trap(1, 0, 1, 4096, 8192, 4096, 8192)],
        [trap(2, 0, 1, 8192, 12288, 8192, 12288)],
        [trap(3, 0, 1, 12288, 16000, 12288, 16000)],
    ]
    assert result.swaths[0].pieces == 2


def test_right_side_changes_at_vertex():
    vertices = [(0, 0), (10, 0), (10, 5), (12, 10), (0, 10)]
    result = m.run(swath(0, 10, m.polygon(vertices)))
    assert lanes_of(result)[0] == [
        trap(0, 0, 5, 0, 10, 0, 10),
        trap(0, 5, 10, 0, 10, 0, 12),
    ]


def test_mirrored_and_rotated_placements():
    mirrored = swath(0, 20, m.place(6, 100, 0), m.polygon([(0, 0), (10, 0), (0, 10)]), m.pop())
    assert lanes_of(m.run(mirrored))[0] == [trap(0, 0, 10, 90, 100, 100, 100)]

    nested = swath(0, 20, m.place(1, 50, 0), m.place(0, 10, 0),
                   m.polygon(m.rectangle(0, 0, 4, 2)), m.pop(), m.pop())
    assert lanes_of(m.run(nested))[0] == [trap(0, 10, 14, 48, 50, 48, 50)]


def test_needle_and_repeated_vertex_keep_orientation():
    clockwise = [(60, 40), (100, 40), (80, 20), (80, 20), (80, 10), (80, 20)]
    assert m.signed_area2(clockwise) < 0
    alone = m.run(swath(0, 50, m.polygon(clockwise)))
    assert lanes_of(alone)[0] == [trap(0, 10, 20, 80, 80, 80, 80), trap(0, 20, 40, 79, 80, 59, 100)]

    beats = swath(0, 50, m.polygon(m.rectangle(60, 5, 100, 40)), m.polygon(clockwise))
    assert lanes_of(m.run(beats, edge_order=0))[0] == [
        trap(0, 5, 10, 60, 100, 60, 100),
        trap(0, 10, 20, 60, 80, 60, 80),
        trap(0, 10, 20, 80, 100, 80, 100),
        trap(0, 20, 40, 60, 100, 60, 100),
    ]
    assert lanes_of(m.run(beats, edge_order=1))[0] == [trap(0, 5, 40, 60, 100, 60, 100)]


def test_edge_order_tie_break():
    beats = swath(0, 8, m.polygon(m.rectangle(0, 2, 10, 6)), m.polygon(m.rectangle(10, 0, 20, 8)))
    base = m.run(beats, edge_order=0)
    eco = m.run(beats, edge_order=1)
    assert lanes_of(base)[0] == [
        trap(0, 2, 6, 0, 10, 0, 10),
        trap(0, 0, 8, 10, 20, 10, 20),
    ]
    assert lanes_of(eco)[0] == [
        trap(0, 0, 2, 10, 20, 10, 20),
        trap(0, 2, 6, 0, 20, 0, 20),
        trap(0, 6, 8, 10, 20, 10, 20),
    ]


# Errors

def error_of(beats):
    result = m.run(beats + swath(9, 4, m.polygon(m.rectangle(0, 0, 2, 2))))
    assert len(result.swaths) == 2
    assert result.swaths[1].error == 0 and result.swaths[1].trapezoids == 1
    fields = end_of(result)
    assert fields["trapezoids"] == 0
    return fields["error"], fields["where"]


def test_first_beat_not_header():
    assert error_of([m.place(0, 0, 0), m.pop(), m.end()]) == (1, 0)


def test_unknown_type():
    assert error_of([m.header(0, 4), (0, 7 << 124), m.end()]) == (1, 1)


def test_vertex_count_limits():
    short = [m.header(0, 4), m.place(0, 0, 0)] + m.polygon([(0, 0), (1, 1)]) + [m.end()]
    assert error_of(short) == (1, 2)
    long = [m.header(0, 4)] + m.polygon([(0, 0), (1, 1), (2, 0)], count=257) + [m.end()]
    assert error_of(long) == (1, 1)


def test_height_limits():
    assert error_of([m.header(0, 0), m.end()]) == (1, 0)
    assert error_of([m.header(0, 4097), m.end()]) == (1, 0)
    assert m.run([m.header(0, 4096), m.end()]).swaths[0].error == 0


def test_coordinate_field_not_30_bit():
    beats = [m.header(0, 4)] + m.polygon([(0, 0), (1, 0x20000000), (0, 1)]) + [m.end()]
    assert error_of(beats) == (1, 1 + 1)
    corner = -(1 << 29)
    negative = [m.header(0, 8, corner, corner)]
    negative += m.polygon([(corner, corner), (corner + 4, corner), (corner, corner + 4)]) + [m.end()]
    result = m.run(negative)
    # at the apex both sides meet on x = 0 and the earlier arrival, the right side, goes first
    assert lanes_of(result)[0] == [trap(0, 0, 3, 0, 3, 0, 0), trap(0, 3, 4, 0, 0, 0, 0)]
    assert lanes_of(m.run(negative, edge_order=1))[0] == [trap(0, 0, 4, 0, 3, 0, 0)]


def test_tlast_rules():
    early = [m.header(0, 4), m.place(0, 0, 0, tlast=1)]
    assert error_of(early) == (1, 1)
    late = [m.header(0, 4), m.end(tlast=0), m.pop(), m.end(tlast=1)]
    assert error_of(late) == (1, 1)


def test_stack_limits():
    deep = [m.header(0, 4)] + [m.place(0, 1, 0)] * 129 + [m.end()]
    assert error_of(deep) == (2, 129)
    full = [m.header(0, 4)] + [m.place(0, 1, 0)] * 128 + [m.pop()] * 128 + [m.end()]
    assert m.run(full).swaths[0].error == 0
    assert error_of([m.header(0, 4), m.place(0, 0, 0), m.pop(), m.pop(), m.end()]) == (3, 3)


def test_long_edge():
    beats = [m.header(0, 40)] + m.polygon([(0, 0), (32768, 10), (0, 20)]) + [m.end()]
    assert error_of(beats) == (5, 1)
    limit = [m.header(0, 40)] + m.polygon([(0, 0), (32767, 10), (0, 20)]) + [m.end()]
    assert m.run(limit).swaths[0].error == 0


def test_edge_overflow():
    shapes = []
    for i in range(128):
        shapes += m.polygon(m.rectangle(8200 + 20 * i, 0, 8210 + 20 * i, 4))
    shapes += m.polygon([(10000, 0), (10010, 0), (10005, 3)])
    result = m.run(swath(0, 8, *shapes))
    assert end_of(result) == {"number": 0, "error": 4, "where": 1 + 128 * 3, "trapezoids": 0}
    assert result.swaths[0].pieces == 256


def test_tie_behind_crossing_moves_two_places():
    x, y = 8192 + 0xAAA - 1, 10
    cluster = [
        m.rectangle(x, y - 6, x + 40, y + 6),
        m.rectangle(x, y - 5, x + 44, y + 6),
        [(x + 12, y - 1), (x - 8, y + 1), (x + 20, y + 1)],
        m.rectangle(x - 30, y, x, y + 4),
    ]
    beats = swath(0, 36, *[m.polygon(vertices) for vertices in cluster])
    # the triangle's left side passes both sides on x between scanlines 9 and 10
    side = m.split_edge(x + 12, y - 1, x - 8, y + 1, 1, 36, m.LANES)[0]
    assert [side.x_at(r) for r in (y - 1, y, y + 1)] == [x + 7, x - 3, x - 13]
    for edge_order in (0, 1):
        stats = m.run(beats, edge_order).swaths[0].lane_stats[2]
        assert (stats.max_displacement, stats.extra_passes) == (2, 0)


def test_crossing_overflow():
    shapes = []
    for i in range(9):
        left = 1000 + 20 * i
        foot = 810 + 20 * i
        shapes += m.polygon([(foot, 4), (foot + 1600, 8), (left, 8), (left, 4)])
    result = m.run(swath(0, 16, *shapes))
    fields = end_of(result)
    assert (fields["error"], fields["where"]) == (6, 5)
    assert result.swaths[0].trapezoids == 0
    # one fewer trapezoid stays within the limit
    result = m.run(swath(0, 16, *shapes[:-3]))
    assert result.swaths[0].error == 0


# Sides drawn between their corners against the polygons' own coverage
#
# This check decodes the input and the records by itself and follows only the
# interface's rules: the edge's x on each scanline, nonzero winding and the
# swath's width. Each side is drawn as the straight line between its corners,
# and every scanline of a swath without an error must be covered as the
# polygons cover it, except within one grid unit of an edge.

SWATH_WIDTH = 16384
ORIENTATIONS = ((1, 0, 0, 1), (0, -1, 1, 0), (-1, 0, 0, -1), (0, 1, -1, 0),
                (1, 0, 0, -1), (0, 1, 1, 0), (-1, 0, 0, 1), (0, -1, -1, 0))
EPSILON = 1e-9


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def geometry(record):
    """Scanlines and corners of a trapezoid record, with 17-bit bottom corners."""
    left_bottom = ((record >> 33) & 3) << 15 | (record >> 50) & 0x7FFF
    right_bottom = ((record >> 31) & 3) << 15 | (record >> 35) & 0x7FFF
    return ((record >> 108) & 0x1FFF, (record >> 95) & 0x1FFF, (record >> 80) & 0x7FFF,
            (record >> 65) & 0x7FFF, signed(left_bottom, 17), signed(right_bottom, 17))


def polygons_of(packet):
    """Height and swath-relative polygons of a packet that loads without an error."""
    header = packet[0][1]
    height = (header >> 95) & 0x1FFF
    x_origin, y_origin = signed(header, 32), signed(header >> 32, 32)
    matrix, offset, stack = (1, 0, 0, 1), (0, 0), []
    polygons = []
    index = 1
    while index < len(packet):
        data = packet[index][1]
        kind = data >> 124
        index += 1
        if kind == 2:
            stack.append((matrix, offset))
            a, b, c, d = matrix
            e, f, g, h = ORIENTATIONS[(data >> 64) & 7]
            x, y = signed(data, 32), signed(data >> 32, 32)
            offset = (signed(offset[0] + a * x + b * y, 30), signed(offset[1] + c * x + d * y, 30))
            matrix = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
        elif kind == 3:
            matrix, offset = stack.pop()
        elif kind == 4:
            count = data & 0x1FF
            halves = []
            for beat in packet[index:index + (count + 1) // 2]:
                halves += [beat[1] & ((1 << 64) - 1), beat[1] >> 64]
            index += (count + 1) // 2
            a, b, c, d = matrix
            vertices = []
            for half in halves[:count]:
                x, y = signed(half, 32), signed(half >> 32, 32)
                vertices.append((signed(offset[0] + a * x + b * y, 30) - x_origin,
                                 signed(offset[1] + c * x + d * y, 30) - y_origin))
            polygons.append(vertices)
    return height, polygons


def edges_of(polygons):
    """(ya, yb, xa, dx, winding) of every edge that is not horizontal."""
    edges = []
    for vertices in polygons:
        area2 = sum((x0 - x1) * (y0 + y1) for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]))
        for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
            if y0 == y1:
                continue
            winding = 1 if y1 < y0 else -1
            if area2 < 0:
                winding = -winding
            if y0 > y1:
                x0, y0, x1, y1 = x1, y1, x0, y0
            edges.append((y0, y1, x0, x1 - x0, winding))
    return edges


def merged(spans):
    out = []
    for low, high in sorted(spans):
        if high - low <= EPSILON:
            continue
        if out and low <= out[-1][1] + EPSILON:
            out[-1][1] = max(out[-1][1], high)
        else:
            out.append([low, high])
    return out


def holder(x, spans):
    """The span of a merged list that starts at or before x, if any."""
    index = bisect.bisect_right(spans, x, key=lambda span: span[0]) - 1
    return spans[index] if index >= 0 else None


def inside(x, spans):
    span = holder(x, spans)
    return span is not None and x < span[1]


def active_edges(edges, height):
    lines = [[] for _ in range(height)]
    for edge in edges:
        for y in range(max(edge[0], 0), min(edge[1], height)):
            lines[y].append(edge)
    return lines


def coverage(edges, y):
    """Covered spans of scanline y, and the x of every edge on it."""
    crossings = sorted((xa + (2 * (y - ya) + 1) * dx // (2 * (yb - ya)), winding)
                       for ya, yb, xa, dx, winding in edges)
    spans = []
    total = 0
    for (x, winding), (next_x, _) in zip(crossings, crossings[1:] + [(None, 0)]):
        total += winding
        if total and next_x is not None:
            spans.append((max(x, 0), min(next_x, SWATH_WIDTH)))
    return merged(spans), [min(max(x, 0), SWATH_WIDTH) for x, _ in crossings]


def drawn(records, height):
    """Spans of every scanline, each side drawn as a straight line between its corners."""
    spans = [[] for _ in range(height)]
    for record in records:
        top, bottom, left_top, right_top, left_bottom, right_bottom = geometry(record)
        assert 0 <= top < bottom <= height, (top, bottom, height)
        for y in range(top, bottom):
            share = (y - top) / (bottom - top)
            left = left_top + (left_bottom - left_top) * share
            right = right_top + (right_bottom - right_top) * share
            spans[y].append((left, right))
    return [merged(line) for line in spans]


def misdrawn(beats, records):
    """Scanlines on which drawn and own coverage differ further than a grid unit from every edge."""
    packets = [[]]
    for beat in beats:
        packets[-1].append(beat)
        if beat[0]:
            packets.append([])
    swath_records = [[]]
    for tlast, record in records:
        if tlast:
            swath_records[-1] = (swath_records[-1], record)
            swath_records.append([])
        else:
            swath_records[-1].append(record)

    faults = []
    for packet, (trapezoids, end) in zip(packets[:-1], swath_records[:-1]):
        number = (end >> 108) & 0xFFFF
        if (end >> 104) & 0xF:
            continue
        height, polygons = polygons_of(packet)
        lines = active_edges(edges_of(polygons), height)
        shown = drawn(trapezoids, height)
        for y in range(height):
            own, anchors = coverage(lines[y], y)
            near = merged((x - 1 - EPSILON, x + 1 + EPSILON) for x in anchors)
            cuts = sorted({x for span in own + shown[y] for x in span})
            for low, high in zip(cuts, cuts[1:]):
                middle = (low + high) / 2
                if high - low <= EPSILON or inside(middle, own) == inside(middle, shown[y]):
                    continue
                window = holder(low, near)
                if window is None or high > window[1]:
                    faults.append(f"swath {number} scanline {y}: [{low:.2f}, {high:.2f}) is "
                                  f"{'missing' if inside(middle, own) else 'drawn but not covered'}")
    return faults


CASE_BUILDS = {name: build for name, build, _ in gen_cases.CASE_LIST}


@pytest.mark.parametrize("edge_order", (0, 1))
@pytest.mark.parametrize("name", CASE_BUILDS)
def test_sides_follow_their_edges(name, edge_order):
    beats = CASE_BUILDS[name]()
    faults = misdrawn(beats, m.run(beats, edge_order).records)
    assert not faults, f"{len(faults)} faults, first: " + "; ".join(faults[:4])


def test_bottom_corner_past_the_west_edge():
    beats = swath(0, 40, m.polygon([(100, 0), (600, 0), (600, 30), (-200, 30)]))
    record = lanes_of(m.run(beats))[0][0]
    # the left side is at 95 - 10 r and leaves the swath after scanline 9, so its bottom corner is -5
    assert geometry(record) == (0, 10, 95, 600, -5, 600)
    assert (record >> 50) & 0x7FFF == 0x7FFB and (record >> 33) & 3 == 3

