#!/usr/bin/env python3
"""Stimulus and expected edge-bus pieces for the front-end bench.

Writes stimulus.txt and expect.txt into the given folder. The pieces come from
the reference model's load phase, with the lane limit lifted: the bench plays
the back end and aborts on the 257th piece of a lane itself.

stimulus.txt:  B <tlast> <data>   one beat
               R <cycles>         core reset once every beat before it is taken
expect.txt:    S <number> <height>          swath_start
               P <entry> <lanes> <beat>     one piece on the edge bus
               Q <entry> <lanes> <beat>     the same, winding not checked
               A                            abort after the piece before it
               E <code> <where>             load_error, then load_done
               D                            load_done
               X                            a reset ends the swath here
"""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import frc_model as m  # noqa: E402
import gen_cases  # noqa: E402

m.LANE_CAPACITY = 1 << 30
LANE_LIMIT = 256


# Table entry of one piece, as the front end sends it

def entry_of(piece):
    last = piece.end - 1
    winding = 1 if piece.winding < 0 else 0
    if piece.west:
        x, q, r, s, dy = 0x7FFF, 0, 0, 0, 1
    else:
        numerator = (2 * (piece.start - piece.ya) + 1) * piece.dx
        x = (piece.xa + numerator // (2 * piece.dy)) & 0x7FFF
        q = (piece.dx // piece.dy) & 0xFFFF
        r = (numerator % (2 * piece.dy)) // 2
        s = piece.dx % piece.dy
        dy = piece.dy
    value = x
    value |= q << 16
    value |= r << 32
    value |= s << 47
    value |= dy << 62
    value |= last << 77
    value |= winding << 89
    value |= piece.start << 113
    return value


def expect_packet(packet, lanes):
    """Expected lines for one packet, and whether the bench must abort."""
    result = m.load_swath(packet, lanes)
    lines = []
    first = packet[0][1]
    if first >> 124 == m.HEADER:
        lines.append(f"S {(first >> 108) & 0xFFFF:x} {(first >> 95) & 0x1FFF:x}")
    # The area, and with it the winding, is exact only for polygons whose
    # edges are all short. A polygon with a long edge ends the swath before
    # any trapezoid, so the winding of its earlier pieces is never used.
    counts = [0] * lanes
    for piece in result.pieces:
        mask = sum(1 << lane for lane in piece.lanes)
        kind = "Q" if result.error == m.LONG_EDGE and piece.beat == result.where else "P"
        lines.append(f"{kind} {entry_of(piece):032x} {mask:x} {piece.beat:x}")
        overflow = False
        for lane in piece.lanes:
            counts[lane] += 1
            overflow |= counts[lane] > LANE_LIMIT
        if overflow:
            lines.append("A")
            return lines
    if result.error:
        lines.append(f"E {result.error:x} {result.where:x}")
    else:
        lines.append("D")
    return lines


# Shapes

def star(rng, cx, cy, radius, count, squash=1.0):
    angles = sorted(rng.uniform(0, 2 * math.pi) for _ in range(count))
    return [(cx + round(radius * rng.uniform(0.4, 1.0) * math.cos(a)),
             cy + round(squash * radius * rng.uniform(0.4, 1.0) * math.sin(a))) for a in angles]


def clockwise(vertices):
    return list(reversed(vertices))


def random_cell(rng, height, depth=0):
    """Polygons and nested placements around the swath."""
    beats = []
    for _ in range(rng.randrange(1, 5)):
        choice = rng.random()
        if choice < 0.15 and depth < 4:
            orientation = rng.randrange(8)
            x = rng.randrange(-6000, 22000)
            y = rng.randrange(-400, height + 400)
            beats.append(m.place(orientation, x, y))
            beats += random_cell(rng, height, depth + 1)
            beats.append(m.pop())
            continue
        if depth:
            cx, cy = rng.randrange(-3000, 3000), rng.randrange(-300, 300)
        else:
            cx, cy = rng.randrange(-4000, 20400), rng.randrange(-200, height + 200)
        if choice < 0.35:
            # shallow and wide, across one or both swath sides
            vertices = star(rng, cx, cy, rng.randrange(2000, 16000), rng.randrange(3, 12), 0.002)
        elif choice < 0.5:
            vertices = star(rng, cx, cy, rng.randrange(200, 16000), rng.randrange(3, 40), 0.05)
        elif choice < 0.6:
            x0, y0 = cx, cy
            vertices = m.rectangle(x0, y0, x0 + rng.randrange(1, 300), y0 + rng.randrange(1, 300))
        else:
            vertices = star(rng, cx, cy, rng.randrange(3, 900), rng.randrange(3, 48))
        if rng.random() < 0.5:
            vertices = clockwise(vertices)
        beats += m.polygon(vertices)
    return beats


def random_swath(rng, number):
    height = rng.choice([1, 2, 7, 40, 120, 300, 1000, 4096])
    x_origin = rng.choice([0, rng.randrange(-(1 << 29), 1 << 29)])
    y_origin = rng.choice([0, rng.randrange(-(1 << 29), 1 << 29)])
    body = random_cell(rng, height)
    if x_origin or y_origin:
        body = [m.place(0, x_origin, y_origin)] + body + [m.pop()]
    return [m.header(number, height, x_origin, y_origin)] + body + [m.end()]


def front_cases():
    """Directed cases for the transform, area, clipping and split arithmetic."""
    stream = gen_cases.Stream(0x700)
    shapes = gen_cases.shapes

    # every orientation of one asymmetric cell, nested under a mirrored place
    cell = [("polygon", [(0, 0), (400, 0), (400, 90), (130, 90), (60, 300), (0, 250)])]
    refs = [("ref", c, 1500 + 1700 * c, 400, cell) for c in range(8)]
    stream.swath(800, gen_cases.emit([("ref", 4, 0, 700, refs)]))
    stream.swath(800, gen_cases.emit([("ref", 7, 15000, 100, [("ref", 5, 200, 300, refs[:4])])]))

    # vertical edges on both sides of x = 0 and x = 16384
    stream.swath(60, shapes(m.rectangle(-1, 0, 0, 30), m.rectangle(-3, 5, -1, 40),
                            m.rectangle(16383, 0, 16384, 30), m.rectangle(16384, 5, 16390, 40),
                            m.rectangle(0, 31, 16384, 33)))

    # shallow edges crossing both sides within a few scanlines, both directions
    stream.swath(12, shapes([(-16000, 0), (16000, 3), (30000, 11), (-2000, 9)],
                            [(30000, 1), (-1000, 2), (-16000, 8), (15000, 5)]))

    # short edges across x = 0 and x = 16384 in every small slope, where the
    # crossing scanline sits on a rounding tie
    small = []
    for run in range(1, 9):
        for rise in range(1, 9):
            for side in (0, 16384):
                for shift in (-run, 1 - run, -1, 0):
                    x, y = side + shift, 3 * (run + rise) % 40
                    small.append([(x, y), (x + run, y + rise), (x - 20, y + rise)])
                    small.append([(x + run, y), (x, y + rise), (x + 20, y)])
    stream.swath(48, shapes(*small))

    # clipped at the bottom and top, and entirely above or below
    stream.swath(20, shapes([(100, -5000), (9000, 25), (200, 30)], [(300, -50), (400, -10), (350, -2)],
                            [(500, 21), (600, 40), (550, 50)], [(700, 19), (800, 20), (750, 21)]))

    # zero area, repeated vertices, a needle
    stream.swath(30, shapes([(100, 0), (200, 10), (100, 0), (200, 10)],
                            [(300, 0), (300, 0), (400, 0), (400, 20), (400, 20), (300, 20)]))

    # longest edges that are accepted, and the largest vertex count
    stream.swath(4096, shapes([(-16383, -100), (16384, 4000), (-16383, 4095)],
                              [(9000, 0), (9000 + 32767, 32767), (9000, 200)],
                              gen_cases.circle(8192, 2048, 2000, 256), gen_cases.circle(100, 100, 90, 255)))

    # coordinates near the 30-bit wrap of the offset sum
    top = (1 << 29) - 40
    stream.swath(40, [m.place(0, top, 0)] + shapes([(-20, 0), (30, 0), (30, 30)]) + [m.pop()],
                 x_origin=(1 << 29) - 100)

    # long edges: exactly 32768 in x or y, in the last edge and after pieces
    stream.raw([m.header(stream.number, 50)] + shapes(m.rectangle(10, 0, 20, 10))
               + m.polygon([(0, 0), (100, 0), (100, 10), (100 - 32768, 10)]) + [m.end()])
    stream.raw([m.header(stream.number, 50)] + m.polygon([(0, 0), (10, 0), (10, 32768)]) + [m.end()])
    stream.raw([m.header(stream.number, 50)] + m.polygon([(0, 32767), (10, 0), (20, 0), (0, -1)])
               + [m.end()])

    # an error in a vertex beat while the earlier polygon is still in flight
    bad = m.polygon([(0, 0), (50, 0), (50, 50), (0, 50), (1, 1)])
    bad[2] = (0, bad[2][1] | (0xA0000000 << 64))
    stream.raw([m.header(stream.number, 64)] + shapes(gen_cases.circle(3000, 30, 25, 64)) + bad + [m.end()])

    # header in the middle of a swath, and a polygon with shape_tlast
    stream.raw([m.header(stream.number, 9)] + shapes(m.rectangle(0, 0, 3, 3)) + [m.header(1, 9), m.end()])
    stream.raw([m.header(stream.number, 9), (1, m.polygon(m.rectangle(0, 0, 3, 3))[0][1])])

    # a single-beat swath: a header with shape_tlast
    stream.raw([m.header(stream.number, 9, tlast=1)])

    # underflow after pieces, and an overflow past 128 saved transforms
    stream.raw([m.header(stream.number, 40)] + shapes(m.rectangle(50, 0, 60, 9)) + [m.pop(), m.end()])
    stream.raw([m.header(stream.number, 40)] + [m.place(1, 3, 0)] * 128 + shapes(m.rectangle(0, 0, 9, 9))
               + [m.pop()] * 128 + [m.place(0, 0, 0)] * 129 + [m.end()])

    # 257 pieces for lane 3, the last one also going to lane 2
    bars = [m.rectangle(12400 + 15 * i, 0, 12408 + 15 * i, 6) for i in range(128)]
    stream.raw([m.header(stream.number, 16)] + shapes(*bars, [(12000, 0), (12500, 0), (12200, 8)]) + [m.end()])
    return stream.beats


# Streams and files

def packets_with_resets(rng, beats, lanes, cut_share=1):
    """Split into packets and cut a few clean ones short with a reset."""
    out = []
    for packet in m.split_packets(beats):
        clean = expect_packet(packet, lanes)[-1] == "D"
        if clean and len(packet) > 4 and rng.random() < 0.08 * cut_share:
            out.append(("cut", packet, rng.randrange(1, len(packet) - 1)))
        else:
            out.append(("whole", packet, None))
        if rng.random() < 0.03 * cut_share:
            out.append(("idle_reset", None, None))
    return out


def write_case(folder, items, lanes, rng):
    stimulus = []
    expect = []
    for kind, packet, cut in items:
        if kind == "idle_reset":
            stimulus.append(f"R {rng.randrange(1, 6)}")
            expect.append("X")
            continue
        beats = packet if cut is None else packet[:cut]
        for tlast, data in beats:
            stimulus.append(f"B {tlast} {data:032x}")
        lines = expect_packet(packet, lanes)
        if cut is not None:
            lines = [line for line in lines if line[0] in "SPQ"] + ["X"]
            stimulus.append(f"R {rng.randrange(1, 6)}")
        expect += lines
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (folder / "expect.txt").write_text("\n".join(expect) + "\n")
    pieces = sum(1 for line in expect if line[0] in "PQ")
    return len(stimulus), pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--swaths", type=int, default=40)
    parser.add_argument("--rate", action="store_true",
                        help="one swath of dense circles inside the swath, to measure the piece rate")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.rate:
        # four circles of 60 edges in every strip, each well inside its strip
        pitch = 16384 / (4 * args.lanes)
        circles = [gen_cases.circle(round((i + 0.5) * pitch), 2000, 300, 60, 0.01 * i)
                   for i in range(4 * args.lanes)]
        stream = gen_cases.Stream(0x900)
        stream.swath(4096, gen_cases.shapes(*circles))
        count, pieces = write_case(args.folder, packets_with_resets(rng, stream.beats, args.lanes, 0), args.lanes,
                                   rng)
        print(f"{count} stimulus lines, {pieces} pieces")
        return

    # the model's streams start with a beat that is not a header, as after a reset
    beats = gen_cases.errors() + front_cases() + gen_cases.basic() + gen_cases.reset() + gen_cases.small()
    number = 0x800
    for _ in range(args.swaths):
        beats += random_swath(rng, number)
        number += 1
    beats += gen_cases.workload()

    items = packets_with_resets(rng, beats, args.lanes)
    count, pieces = write_case(args.folder, items, args.lanes, rng)
    print(f"{count} stimulus lines, {pieces} pieces, {len(items)} swaths")


if __name__ == "__main__":
    main()
