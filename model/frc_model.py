"""Reference model of ocarina_frc, from shape beats to trapezoid records."""

from dataclasses import dataclass, field

SWATH_WIDTH = 16384
LANES = 4
LANE_CAPACITY = 256
STACK_DEPTH = 128
PENDING_LIMIT = 8
EDGE_LIMIT = 1 << 15
MAX_HEIGHT = 4096
SCANLINE_OVERHEAD = 15

# Input record types
HEADER = 1
PLACE = 2
POP = 3
POLYGON = 4
END = 5

# Output record types
TRAPEZOID = 1
END_RECORD = 2

# Error codes
MALFORMED = 1
STACK_OVERFLOW = 2
STACK_UNDERFLOW = 3
EDGE_OVERFLOW = 4
LONG_EDGE = 5
CROSSING_OVERFLOW = 6

# Orientation matrices (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = (
    (1, 0, 0, 1),
    (0, -1, 1, 0),
    (-1, 0, 0, -1),
    (0, 1, -1, 0),
    (1, 0, 0, -1),
    (0, 1, 1, 0),
    (-1, 0, 0, 1),
    (0, -1, -1, 0),
)

LEFT_BOUNDARY = "L"
RIGHT_BOUNDARY = "R"

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


# Record builders

def coordinate_field(value):
    return value & MASK32


def header(number, height, x_origin=0, y_origin=0, tlast=0):
    data = HEADER << 124
    data |= (number & 0xFFFF) << 108
    data |= (height & 0x1FFF) << 95
    data |= coordinate_field(y_origin) << 32
    data |= coordinate_field(x_origin)
    return (tlast, data)


def place(orientation, x_offset, y_offset, tlast=0):
    data = PLACE << 124
    data |= (orientation & 7) << 64
    data |= coordinate_field(y_offset) << 32
    data |= coordinate_field(x_offset)
    return (tlast, data)


def pop(tlast=0):
    return (tlast, POP << 124)


def end(tlast=1):
    return (tlast, END << 124)


def vertex_half(x, y):
    return (coordinate_field(y) << 32) | coordinate_field(x)


def polygon(vertices, count=None):
    """Polygon record followed by its vertex beats."""
    if count is None:
        count = len(vertices)
    beats = [(0, (POLYGON << 124) | (count & 0x1FF))]
    for index in range(0, len(vertices), 2):
        low = vertex_half(*vertices[index])
        high = 0
        if index + 1 < len(vertices):
            high = vertex_half(*vertices[index + 1])
        beats.append((0, (high << 64) | low))
    return beats


def rectangle(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def trapezoid_record(lane, top, bottom, left_top, right_top, left_bottom, right_bottom):
    data = TRAPEZOID << 124
    data |= (lane & 7) << 121
    data |= (top & 0x1FFF) << 108
    data |= (bottom & 0x1FFF) << 95
    data |= (left_top & 0x7FFF) << 80
    data |= (right_top & 0x7FFF) << 65
    # Bottom corners are 17-bit two's complement, bits 14:0 in their fields and bits 16:15 at 34:33 and 32:31.
    for corner in (left_bottom, right_bottom):
        assert -(1 << 16) <= corner < (1 << 16), corner
    data |= (left_bottom & 0x7FFF) << 50
    data |= (right_bottom & 0x7FFF) << 35
    data |= ((left_bottom >> 15) & 3) << 33
    data |= ((right_bottom >> 15) & 3) << 31
    return data


def end_record(number, error, where, trapezoids):
    data = END_RECORD << 124
    data |= (number & 0xFFFF) << 108
    data |= (error & 0xF) << 104
    data |= (where & 0xFFFF) << 88
    data |= (trapezoids & 0xFFFF) << 72
    return data


def decode_trapezoid(data):
    return {
        "lane": (data >> 121) & 7,
        "top": (data >> 108) & 0x1FFF,
        "bottom": (data >> 95) & 0x1FFF,
        "left_top": (data >> 80) & 0x7FFF,
        "right_top": (data >> 65) & 0x7FFF,
        "left_bottom": signed17(((data >> 33) & 3) << 15 | (data >> 50) & 0x7FFF),
        "right_bottom": signed17(((data >> 31) & 3) << 15 | (data >> 35) & 0x7FFF),
    }


def signed17(value):
    return value - (1 << 17) if value >> 16 else value


def decode_end(data):
    return {
        "number": (data >> 108) & 0xFFFF,
        "error": (data >> 104) & 0xF,
        "where": (data >> 88) & 0xFFFF,
        "trapezoids": (data >> 72) & 0xFFFF,
    }


# Arithmetic helpers

def field_value(field_bits):
    """Signed value of a 32-bit coordinate field, or None when it is not a 30-bit value."""
    top = field_bits >> 29
    if top not in (0, 7):
        return None
    if field_bits >> 31:
        return field_bits - (1 << 32)
    return field_bits


def wrap30(value):
    value &= (1 << 30) - 1
    if value >> 29:
        value -= 1 << 30
    return value


def compose(matrix, other):
    a, b, c, d = matrix
    e, f, g, h = other
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def apply(matrix, x, y):
    a, b, c, d = matrix
    return (a * x + b * y, c * x + d * y)


def strip_bounds(lanes):
    return [k * SWATH_WIDTH // lanes for k in range(lanes + 1)]


# Pieces

@dataclass
class Piece:
    """One piece of an edge, as the lanes see it."""

    west: bool
    xa: int
    ya: int
    dx: int
    dy: int
    start: int
    end: int
    winding: int
    lanes: list
    edge: int = 0
    beat: int = 0
    arrival: dict = field(default_factory=dict)

    def x_at(self, y):
        return self.xa + ((2 * (y - self.ya) + 1) * self.dx) // (2 * self.dy)

    def key_x(self, y):
        if self.west:
            return -1
        return min(max(self.x_at(y), -1), SWATH_WIDTH)

    @property
    def leaving(self):
        return 1 if self.winding < 0 else 0


def first_true(predicate, low, high):
    """First r in [low, high) with predicate(r), for a predicate that turns true once."""
    while low < high:
        middle = (low + high) // 2
        if predicate(middle):
            high = middle
        else:
            low = middle + 1
    return low


def split_edge(x0, y0, x1, y1, winding, height, lanes):
    """Pieces of one non-horizontal edge, in scanline order."""
    if y0 < y1:
        xa, ya, xb, yb = x0, y0, x1, y1
    else:
        xa, ya, xb, yb = x1, y1, x0, y0
    probe = Piece(False, xa, ya, xb - xa, yb - ya, 0, 0, winding, [])
    first = max(ya, 0)
    last = min(yb, height)
    if first >= last:
        return []

    x_at = probe.x_at
    runs = []
    if probe.dx >= 0:
        main_start = first_true(lambda r: x_at(r) >= 0, first, last)
        east_start = first_true(lambda r: x_at(r) >= SWATH_WIDTH, main_start, last)
        runs.append((True, first, main_start))
        runs.append((False, main_start, east_start))
    else:
        main_start = first_true(lambda r: x_at(r) < SWATH_WIDTH, first, last)
        west_start = first_true(lambda r: x_at(r) < 0, main_start, last)
        runs.append((False, main_start, west_start))
        runs.append((True, west_start, last))

    bounds = strip_bounds(lanes)
    pieces = []
    for west, start, stop in runs:
        if start >= stop:
            continue
        if west:
            piece_lanes = [0]
        else:
            low = min(x_at(start), x_at(stop - 1))
            high = max(x_at(start), x_at(stop - 1))
            piece_lanes = [k for k in range(lanes) if bounds[k] <= high and low < bounds[k + 1]]
        pieces.append(Piece(west, xa, ya, probe.dx, probe.dy, start, stop, winding, piece_lanes))
    return pieces


# Load phase

@dataclass
class LoadResult:
    number: int = 0
    height: int = 0
    error: int = 0
    where: int = 0
    pieces: list = field(default_factory=list)
    lane_counts: list = field(default_factory=list)
    written: int = 0
    beats: int = 0


class SwathError(Exception):
    def __init__(self, code, where):
        super().__init__(code, where)
        self.code = code
        self.where = where


def load_swath(packet, lanes):
    """Decode one packet (header to tlast) into pieces, or stop at its first input error."""
    result = LoadResult(lane_counts=[0] * lanes, beats=len(packet))
    try:
        load_records(packet, lanes, result)
    except SwathError as error:
        result.error = error.code
        result.where = error.where
    return result


def load_records(packet, lanes, result):
    tlast, data = packet[0]
    if data >> 124 != HEADER:
        raise SwathError(MALFORMED, 0)
    result.number = (data >> 108) & 0xFFFF
    if tlast:
        raise SwathError(MALFORMED, 0)
    height = (data >> 95) & 0x1FFF
    x_origin = field_value(data & MASK32)
    y_origin = field_value((data >> 32) & MASK32)
    if not 1 <= height <= MAX_HEIGHT or x_origin is None or y_origin is None:
        raise SwathError(MALFORMED, 0)
    result.height = height

    transform = ((1, 0, 0, 1), (0, 0))
    stack = []
    index = 1
    while index < len(packet):
        tlast, data = packet[index]
        kind = data >> 124

        if kind == PLACE:
            x_offset = field_value(data & MASK32)
            y_offset = field_value((data >> 32) & MASK32)
            if tlast or x_offset is None or y_offset is None:
                raise SwathError(MALFORMED, index)
            if len(stack) == STACK_DEPTH:
                raise SwathError(STACK_OVERFLOW, index)
            stack.append(transform)
            matrix, (ox, oy) = transform
            orientation = ORIENTATIONS[(data >> 64) & 7]
            dx, dy = apply(matrix, x_offset, y_offset)
            transform = (compose(matrix, orientation), (wrap30(ox + dx), wrap30(oy + dy)))
            index += 1

        elif kind == POP:
            if tlast:
                raise SwathError(MALFORMED, index)
            if not stack:
                raise SwathError(STACK_UNDERFLOW, index)
            transform = stack.pop()
            index += 1

        elif kind == POLYGON:
            record = index
            count = data & 0x1FF
            if tlast or not 3 <= count <= 256:
                raise SwathError(MALFORMED, index)
            vertices = []
            for _ in range((count + 1) // 2):
                index += 1
                if index >= len(packet):
                    raise ValueError("packet ends inside a polygon")
                tlast, data = packet[index]
                if tlast:
                    raise SwathError(MALFORMED, index)
                halves = [data & MASK64]
                if len(vertices) + 2 <= count:
                    halves.append(data >> 64)
                for half in halves:
                    x = field_value(half & MASK32)
                    y = field_value((half >> 32) & MASK32)
                    if x is None or y is None:
                        raise SwathError(MALFORMED, index)
                    vertices.append((x, y))
            index += 1
            vertices = [transform_vertex(transform, x, y, x_origin, y_origin) for x, y in vertices]
            build_polygon(vertices, record, result, lanes)

        elif kind == END:
            if not tlast:
                raise SwathError(MALFORMED, index)
            return

        else:
            raise SwathError(MALFORMED, index)

    raise ValueError("packet without an end record or error")


def transform_vertex(transform, x, y, x_origin, y_origin):
    matrix, (ox, oy) = transform
    mx, my = apply(matrix, x, y)
    return (wrap30(ox + mx) - x_origin, wrap30(oy + my) - y_origin)


def signed_area2(vertices):
    count = len(vertices)
    total = 0
    for i in range(count):
        x0, y0 = vertices[i]
        x1, y1 = vertices[(i + 1) % count]
        total += (x0 - x1) * (y0 + y1)
    return total


def build_polygon(vertices, record, result, lanes):
    """Edges of one polygon, checked and split in edge order, into the lane buckets."""
    area2 = signed_area2(vertices)
    count = len(vertices)
    for i in range(count):
        x0, y0 = vertices[i]
        x1, y1 = vertices[(i + 1) % count]
        if abs(x1 - x0) >= EDGE_LIMIT or abs(y1 - y0) >= EDGE_LIMIT:
            raise SwathError(LONG_EDGE, record)
        if y0 == y1:
            continue
        winding = 1 if y1 < y0 else -1
        if area2 < 0:
            winding = -winding
        for piece in split_edge(x0, y0, x1, y1, winding, result.height, lanes):
            piece.edge = i
            piece.beat = record

            # Lanes with room still take a piece that overflows another lane.
            overflow = False
            for lane in piece.lanes:
                if result.lane_counts[lane] == LANE_CAPACITY:
                    overflow = True
                    continue
                piece.arrival[lane] = result.lane_counts[lane]
                result.lane_counts[lane] += 1
                result.written += 1
            if piece.arrival:
                result.pieces.append(piece)
            if overflow:
                raise SwathError(EDGE_OVERFLOW, record)


# Sweep phase

@dataclass
class LaneStats:
    max_live: int = 0
    max_held: int = 0
    max_displacement: int = 0
    extra_passes: int = 0
    max_pending: int = 0


@dataclass
class SweepResult:
    lane_records: list
    error: int = 0
    where: int = 0
    scanlines: int = 0
    cycles: int = 0
    lane_stats: list = field(default_factory=list)


def order_key(piece, lane, y, edge_order):
    if edge_order:
        return (piece.key_x(y), piece.leaving, piece.arrival[lane])
    return (piece.key_x(y), piece.arrival[lane])


def strip_of(x, bounds):
    """Strip that holds key x, or None for x = 16384."""
    if x < bounds[1]:
        return 0
    for k in range(1, len(bounds) - 1):
        if x < bounds[k + 1]:
            return k
    return None


def window_pass(stream):
    """One pass through a two-entry ordering window.

    The age limit of the window is left out, so the count of extra passes is
    exact only for entries that move toward the front of the stream.
    """
    held = []
    out = []
    for item in stream:
        held.append(item)
        if len(held) == 3:
            smallest = min(held)
            held.remove(smallest)
            out.append(smallest)
    out.extend(sorted(held))
    return out


def has_descent(stream):
    return any(stream[i] > stream[i + 1] for i in range(len(stream) - 1))


def sweep(pieces, lanes=LANES, edge_order=0):
    """Pair the sides of every lane scanline by scanline and close trapezoids in order."""
    bounds = strip_bounds(lanes)
    result = SweepResult(lane_records=[[] for _ in range(lanes)],
                         lane_stats=[LaneStats() for _ in range(lanes)])
    if not pieces:
        return result
    last = max(piece.end for piece in pieces)
    lane_pieces = [[p for p in pieces if k in p.arrival] for k in range(lanes)]
    open_traps = [dict() for _ in range(lanes)]
    previous_order = [[] for _ in range(lanes)]

    for y in range(0, last + 1):
        # boundary windings
        strip_winding = [0] * lanes
        for piece in pieces:
            if piece.start <= y < piece.end:
                strip = strip_of(piece.key_x(y), bounds)
                if strip is not None:
                    strip_winding[strip] += piece.winding
        boundary_winding = [sum(strip_winding[:k]) for k in range(lanes)]

        scanline_cost = 0
        failed = False
        for k in range(lanes):
            left_clip = 0 if k == 0 else bounds[k]
            right_clip = bounds[k + 1]
            held = [p for p in lane_pieces[k] if p.start <= y <= p.end]
            order = sorted(held, key=lambda p: order_key(p, k, y, edge_order))
            position = {p.arrival[k]: i for i, p in enumerate(order)}
            stats = result.lane_stats[k]
            live = sum(1 for p in held if y < p.end)
            stats.max_live = max(stats.max_live, live)
            stats.max_held = max(stats.max_held, len(held))

            # ordering effort
            passes = 0
            if y > 0:
                passes = ordering_passes(previous_order[k], order, k, y, edge_order, stats)
            previous_order[k] = order
            scanline_cost = max(scanline_cost, (len(held) + SCANLINE_OVERHEAD) * (1 + passes))

            # spans
            def side_x(side):
                if side == LEFT_BOUNDARY:
                    return left_clip
                if side == RIGHT_BOUNDARY:
                    return right_clip
                piece = order[position[side]]
                return min(max(piece.key_x(y), left_clip), right_clip)

            # A bottom corner off the strip, or limited at the swath's edge, is the edge's own x there, so
            # that the side drawn between the corners follows the edge on every scanline it covers.
            def bottom_x(side):
                if side in (LEFT_BOUNDARY, RIGHT_BOUNDARY):
                    return side_x(side)
                piece = order[position[side]]
                x = piece.key_x(y)
                if piece.west or (strip_of(x, bounds) == k and x == piece.x_at(y)):
                    return side_x(side)
                return piece.x_at(y)

            winding = boundary_winding[k]
            spans = []
            walk = []
            for p in order:
                x = p.key_x(y)
                if y < p.end and strip_of(x, bounds) == k:
                    if x < left_clip:
                        winding += p.winding
                    else:
                        walk.append(p)
            left_side = LEFT_BOUNDARY if winding != 0 else None
            for p in walk:
                before = winding
                winding += p.winding
                if before == 0 and winding != 0:
                    left_side = p.arrival[k]
                elif before != 0 and winding == 0:
                    spans.append((left_side, p.arrival[k]))
            if winding != 0:
                spans.append((left_side, RIGHT_BOUNDARY))

            # closing order
            def close_position(side):
                if side == LEFT_BOUNDARY:
                    return -1
                if side == RIGHT_BOUNDARY:
                    return len(order)
                return position[side]

            previous = open_traps[k]
            current = set(spans)
            closing = []
            for sides, (top, left_top, right_top) in previous.items():
                if sides in current:
                    continue
                at = max(close_position(sides[0]), close_position(sides[1]))
                record = trapezoid_record(k, top, y, left_top, right_top,
                                          bottom_x(sides[0]), bottom_x(sides[1]))
                closing.append((at, record))
            closing.sort()

            # unpaired sides
            cut, pending_peak = pending_walk(previous, order, k)
            stats.max_pending = max(stats.max_pending, pending_peak)
            if cut is not None:
                failed = True
                closing = [item for item in closing if item[0] < cut]
            result.lane_records[k].extend(record for _, record in closing)

            next_traps = {}
            for sides in spans:
                if sides in previous:
                    next_traps[sides] = previous[sides]
                else:
                    next_traps[sides] = (y, side_x(sides[0]), side_x(sides[1]))
            open_traps[k] = next_traps

        result.scanlines = y + 1
        result.cycles += scanline_cost
        if failed:
            result.error = CROSSING_OVERFLOW
            result.where = y
            break

    return result


def pending_walk(previous, order, lane):
    """Walk one scanline in key order and find the ninth unpaired side, if any.

    A side counts while its partner has not been met. The boundary sides, and the pieces whose partner
    is a boundary, never count.
    """
    partner = {}
    for left, right in previous:
        partner[left] = right
        partner[right] = left
    pending = 0
    peak = 0
    met = set()
    for i, p in enumerate(order):
        arrival = p.arrival[lane]
        if arrival not in partner:
            continue
        other = partner[arrival]
        if other in (LEFT_BOUNDARY, RIGHT_BOUNDARY):
            pass
        elif other in met:
            pending -= 1
        else:
            pending += 1
        met.add(arrival)
        peak = max(peak, pending)
        if pending > PENDING_LIMIT:
            return i, peak
    return None, peak


def ordering_passes(previous_order, order, lane, y, edge_order, stats):
    """Extra ordering passes that the lane needs before scanline y (estimate)."""
    continuing = [p for p in previous_order if p.end >= y]
    arriving = [p for p in order if p.start == y]
    keys = [order_key(p, lane, y, edge_order) for p in continuing]
    new_keys = [order_key(p, lane, y, edge_order) for p in arriving]

    # insertion select merges new pieces into the advanced stream
    stream = []
    i = j = 0
    while i < len(keys) or j < len(new_keys):
        if j < len(new_keys) and (i == len(keys) or new_keys[j] < keys[i]):
            stream.append(new_keys[j])
            j += 1
        else:
            stream.append(keys[i])
            i += 1

    target = {key: index for index, key in enumerate(sorted(stream))}
    displacement = max((abs(index - target[key]) for index, key in enumerate(stream)), default=0)
    stats.max_displacement = max(stats.max_displacement, displacement)

    passes = 0
    written = window_pass(stream)
    while has_descent(written):
        passes += 1
        written = window_pass(written)
    stats.extra_passes += passes
    return passes


# Whole stream

@dataclass
class SwathResult:
    number: int
    error: int
    where: int
    pieces: int
    trapezoids: int
    lane_records: list
    end: int
    beats: int = 0
    lane_counts: list = field(default_factory=list)
    lane_stats: list = field(default_factory=list)
    load_cycles: int = 0
    sweep_cycles: int = 0
    scanlines: int = 0

    @property
    def records(self):
        out = [(0, record) for lane in self.lane_records for record in lane]
        out.append((1, self.end))
        return out


@dataclass
class StreamResult:
    swaths: list

    @property
    def records(self):
        return [record for swath in self.swaths for record in swath.records]

    @property
    def stats(self):
        return [
            len(self.swaths),
            sum(swath.pieces for swath in self.swaths),
            sum(swath.trapezoids for swath in self.swaths),
            sum(1 for swath in self.swaths if swath.error),
        ]

    @property
    def cycles(self):
        return sum(swath.load_cycles + swath.sweep_cycles for swath in self.swaths)


def split_packets(beats):
    packets = []
    current = []
    for tlast, data in beats:
        current.append((tlast, data & MASK128))
        if tlast:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends without shape_tlast")
    return packets


def sort_cycles(count):
    passes = max(count - 1, 0).bit_length()
    return passes * count


def run_swath(packet, edge_order=0, lanes=LANES):
    loaded = load_swath(packet, lanes)
    lane_records = [[] for _ in range(lanes)]
    error, where = loaded.error, loaded.where
    stats = [LaneStats() for _ in range(lanes)]
    sweep_cycles = 0
    scanlines = 0
    if not error:
        swept = sweep(loaded.pieces, lanes, edge_order)
        lane_records = swept.lane_records
        error, where = swept.error, swept.where
        stats = swept.lane_stats
        sweep_cycles = swept.cycles
        scanlines = swept.scanlines
    trapezoids = sum(len(records) for records in lane_records)
    return SwathResult(
        number=loaded.number,
        error=error,
        where=where,
        pieces=loaded.written,
        trapezoids=trapezoids,
        lane_records=lane_records,
        end=end_record(loaded.number, error, where, trapezoids),
        beats=loaded.beats,
        lane_counts=loaded.lane_counts,
        lane_stats=stats,
        load_cycles=loaded.beats + max(sort_cycles(n) for n in loaded.lane_counts),
        sweep_cycles=sweep_cycles,
        scanlines=scanlines,
    )


def run(beats, edge_order=0, lanes=LANES):
    """Model a stream of swaths; records come lane by lane, then the end record."""
    swaths = [run_swath(packet, edge_order, lanes) for packet in split_packets(beats)]
    return StreamResult(swaths)
