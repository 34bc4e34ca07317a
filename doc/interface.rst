Ocarina-FRC interface
=====================

Ocarina-FRC takes the mask shape records of one swath on a 128-bit AXI4-Stream,
flattens cell references, turns every polygon into edges with exact integer
slopes and emits the filled area of the swath as trapezoid records on a 128-bit
valid/ready link. This document gives everything that can be seen at the ports
and registers, in enough detail to build a reference model and a testbench from
it. The project's reference model follows it line by line.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric_clk
     - AHB ``HRESETn``, active low, released synchronously to ``fabric_clk``
   * - ``shape_tdata``
     - in
     - 128
     - core_clk
     - shape record beat
   * - ``shape_tvalid``
     - in
     - 1
     - core_clk
     - beat valid
   * - ``shape_tlast``
     - in
     - 1
     - core_clk
     - last beat of a swath
   * - ``shape_tready``
     - out
     - 1
     - core_clk
     - beat accepted when high with ``shape_tvalid``
   * - ``trap_data``
     - out
     - 128
     - core_clk
     - trapezoid or end record
   * - ``trap_valid``
     - out
     - 1
     - core_clk
     - record valid
   * - ``trap_last``
     - out
     - 1
     - core_clk
     - high with the end record of a swath
   * - ``trap_ready``
     - in
     - 1
     - core_clk
     - record taken when high with ``trap_valid``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - fabric_clk
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode; low in functional operation
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - scan chain outputs, low in functional mode

Both streams follow the usual valid/ready rules. A source never withdraws
``valid`` or changes its data before the transfer. ``shape_tready`` and
``trap_valid`` are driven from registers, so a beat is accepted or offered
with no combinational path from input to output.

Clocks and resets
-----------------

``core_clk`` runs everything but the AHB slave and its registers, which run on
``fabric_clk``. The two clocks are asynchronous.

``core_rst_n`` may be asserted at any time. It is sampled by a two-flop
synchronizer, so the core is in reset from the second ``core_clk`` edge after
the pin falls until the second edge after it rises, and ``core_clk`` must run
during reset. While the core is in reset, ``shape_tready`` and ``trap_valid``
are low, and any swath in progress is dropped. The registers keep their values
and stay accessible, and ``STATUS.core_reset`` reads 1.

A ``core_rst_n`` pulse is taken when the synchronizer sees it low at one rising
edge of ``core_clk``, and a single cycle of reset in the core is enough. The
shortest pulse that is sure to be taken is therefore one ``core_clk`` period
(1.25 ns) plus the synchronizer's setup and hold time. ``STATUS.core_reset``
samples the pin on ``fabric_clk``, so it can miss a pulse shorter than a
``fabric_clk`` period (5.0 ns).

A core reset restarts both streams. The fetch unit and the rasterizer are
reset with the core at chip level, so after a core reset the first beat that
the block accepts is the header of a new swath, and the rasterizer discards a
swath that had no end record. A beat that was valid but not accepted when the
reset came is not part of the new stream. If the first beat after a core reset
is not a header, the swath is malformed (error 1) and the block drains to the
next ``shape_tlast``.

``fabric_rst_n`` is the AHB ``HRESETn``. It resets the AHB slave and the
registers directly, so a transfer in the first cycle after its release is
served. It does not stop a swath that is running. The core copies
``CONTROL.enable`` and ``CONTROL.edge_order`` when it accepts a swath header
and keeps them for the whole swath, so a register write or a fabric reset takes
effect at the next swath.

Shape input
-----------

A swath is one packet on the stream, from a header to the beat with
``shape_tlast``. Every beat carries one record, or two vertices of a polygon.
The record type is in bits 127:124. Reserved bits are ignored. Coordinates are
30-bit two's complement values carried in 32-bit fields. A field whose top
three bits are not all equal is malformed.

.. list-table:: Records
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 1
     - header
     - 123:108 swath number, 107:95 height in scanlines (1 to 4096), 63:32 swath y origin, 31:0 swath x origin
   * - 2
     - place
     - 66:64 orientation, 63:32 y offset, 31:0 x offset
   * - 3
     - pop
     - none
   * - 4
     - polygon
     - 8:0 vertex count n (3 to 256), followed by ceil(n/2) vertex beats
   * - 5
     - end
     - none; must carry ``shape_tlast``

A vertex beat has no type field. It holds vertex 2j in bits 63:0 and vertex
2j+1 in bits 127:64, each as y in the upper 32 bits and x in the lower 32 bits.
For odd n the upper half of the last vertex beat is ignored.

A swath is a header, then any number of place, pop and polygon records, then an
end record with ``shape_tlast``. The swath is 16,384 grid units wide and
``height`` scanlines high, with its lower left corner at the origin that the
header gives.

Placements
~~~~~~~~~~

The block keeps a current transform, which maps cell coordinates to mask
coordinates as ``p_mask = O + M p``. It starts as the identity at the header.
A place record with orientation ``c`` and offset ``(ox, oy)`` pushes the
current transform onto the placement stack and makes ``(M M_c, O + M (ox, oy))``
the current one. A pop restores the transform last pushed. Orientations are
mirror first, then rotation, as in GDSII:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - (x, y) maps to
   * - 0
     - R0
     - (x, y)
   * - 1
     - R90
     - (-y, x)
   * - 2
     - R180
     - (-x, -y)
   * - 3
     - R270
     - (y, -x)
   * - 4
     - MX
     - (x, -y)
   * - 5
     - MXR90
     - (y, x)
   * - 6
     - MXR180
     - (-x, y)
   * - 7
     - MXR270
     - (-y, -x)

Offsets, and the transformed vertex coordinates, are computed in 30-bit two's
complement arithmetic and wrap. The stack holds 128
transforms. A place with 128 transforms already saved is a stack overflow
(error 2), and a pop with none saved is a stack underflow (error 3).
Placements left open at the end record are discarded.

Polygons and edges
~~~~~~~~~~~~~~~~~~

Each vertex is transformed to mask coordinates and then made swath-relative,
``X = x_mask - x_origin`` and ``Y = y_mask - y_origin``, in exact integers.
Vertex i and vertex i+1 form edge i, and the last vertex closes to vertex 0.

Every edge must be shorter than 2^15 grid units in x and in y. An edge with
``|dX| >= 32768`` or ``|dY| >= 32768`` is a long edge (error 5).
Horizontal edges (equal Y) are then dropped.

The polygon's orientation comes from the sign of twice its signed area,
``A2 = sum (X_i - X_i+1)(Y_i + Y_i+1)`` over all edges, computed exactly
on the swath-relative coordinates. Each edge has a raw winding of +1 when it
runs downward (``Y_i+1 < Y_i``) and -1 when it runs upward. When ``A2 < 0``
the polygon is clockwise and every winding is negated, so every polygon counts
+1 inside whatever its vertex order or mirroring. Repeated vertices and
zero-width needles change neither the area nor the result. A polygon with
``A2 = 0`` keeps its raw windings.

Scanline ``r`` covers ``r <= Y < r + 1`` and is sampled at its centre. For an
edge with lower end ``(xa, ya)``, upper end ``(xb, yb)``, ``dy = yb - ya > 0``
and ``dx = xb - xa``, the edge is active on scanlines ``ya <= r < yb``, clipped
to ``0 <= r < height``, and its grid x on scanline r is

``x(r) = xa + floor((2 (r - ya) + 1) dx / (2 dy))``

with floor division. The value is exact, and the lanes reproduce it with an
integer step of quotient and remainder.

Swath boundaries
~~~~~~~~~~~~~~~~

Because ``x(r)`` is monotonic, an edge falls into at most three pieces along
its active scanlines:

- scanlines where ``x(r) < 0`` form a west piece, replaced by a vertical edge
  at x = -1 with the same winding;
- scanlines where ``0 <= x(r) < 16384`` form the main piece, with the exact
  slope of the edge;
- scanlines where ``x(r) >= 16384`` are dropped.

Each piece has a start scanline ``s`` (its first) and an end scanline ``e``
(one past its last). Pieces are made in edge order, and within an edge in
scanline order.

Lanes and strips
~~~~~~~~~~~~~~~~

The swath is split into ``LANES`` strips (4 in this block). Strip k spans
``S_k <= x < S_k+1`` with ``S_k = floor(k * 16384 / LANES)``, so
``S = 0, 4096, 8192, 12288, 16384``. Strip 0 is open to the west and includes
x = -1. A piece goes to every lane whose strip meets ``[min(x(s), x(e-1)),
max(x(s), x(e-1))]``. The west piece goes to lane 0 only.

Each lane numbers the pieces it receives from 0 in arrival order. This arrival
number is the piece's identity in the lane and its tie-break. A lane takes at
most 256 pieces a swath, and the 257th is an edge overflow (error 4).

Scanline order
~~~~~~~~~~~~~~

On scanline y a lane holds every piece with ``s <= y <= e``. Pieces with
``y < e`` are live. Pieces with ``y = e`` are ending: they take part in the
order and close trapezoids but add no winding.

A piece's key x on scanline y is ``x(y)`` limited to the range -1 to 16384
(the west piece is at -1). The pieces are ordered by the key
``(key x, arrival)``. With ``CONTROL.edge_order`` set in the ECO revision the
key is ``(key x, leaving, arrival)``, where leaving is 1 for a winding of -1,
so at equal x an entering edge comes before a leaving one. In the base revision
``edge_order`` reads 0 and the key has no leaving bit.

Spans
~~~~~

On scanline y, lane k walks its pieces in key order. Let ``B_k`` be the lane's
left clip, 0 for lane 0 and ``S_k`` otherwise. A piece is in the strip when its
key x lies in strip k. The lane's boundary winding ``W_k`` is the sum of the
windings of all live pieces in strips 0 to k-1, each counted once, in the lane
whose strip holds it.

The running winding starts at ``W_k``. Live in-strip pieces with key x below
``B_k`` (only lane 0's pieces at -1) add to it first. If it is then nonzero, a
span opens at ``B_k`` with the left boundary as its left side. Each further
live in-strip piece adds its winding. A piece that takes the running winding
from zero to nonzero is a left side and opens a span at its key x. A piece that
takes it from nonzero to zero is a right side and closes the span at its key x.
If the winding is nonzero after the last in-strip piece, the last span closes
at ``S_k+1`` with the right boundary as its right side. Ending pieces, and
pieces outside the strip, are never sides. Spans may have zero width.

Trapezoids
~~~~~~~~~~

A trapezoid stays open while the same two sides bound a span on consecutive
scanlines. A side is a piece (by its arrival number) or the lane's left or
right boundary. When the span of scanline y has the same left and right sides
as a span of scanline y-1, the trapezoid continues. Otherwise a new trapezoid
opens at y. Every trapezoid of scanline y-1 that does not continue is closed at
y, which becomes its bottom. The sweep runs until every piece has ended, so
every trapezoid closes.

A trapezoid record gives the scanline range ``[top, bottom)`` and the x of each
side at ``top`` and at ``bottom``. A boundary side's x is ``B_k`` or ``S_k+1``.
A piece side's x at ``top`` is its key x, which lies in the strip there. At
``bottom`` it is its key x where that lies in strip k and is not limited, with
-1 read as 0 in lane 0. Where the piece has left the strip, or its key x is
limited at the swath's west or east edge, the bottom corner is the piece's own
``x(bottom)`` from the formula above. That value lies within one step of the
strip, from -32769 to 49151, so a bottom corner is a 17-bit two's complement
number.

The rasterizer joins each side's two corners with a straight line, which
follows the edge within a grid unit on every scanline that the trapezoid
covers. The bottom corners are sampled on the bottom scanline, which the
trapezoid does not cover, so they can lie outside the strip or the swath and
can cross. At a pointed end inside the strip they cross by a grid unit at most:
the triangle (20,0), (30,0), (25,10) gives bottom corners 25 and 24. Where a
side has left the strip they can cross by up to the two sides' last steps, so
the rasterizer takes nothing from the width at the bottom and fills only the
scanlines ``[top, bottom)``. The polygon
(0,0), (10000,10), (0,10) in a swath of height 20 has the edge
``x(r) = 500 + 1000 r``, and lane 0's trapezoid ``[0,4)`` has right corners
500 and 4500, since scanline 4 lies in strip 1.

Within a lane, records leave in the order in which their trapezoids close.
Scanline by scanline, a trapezoid closes at the position, in key order, of
whichever of its two side pieces comes later. A trapezoid with a right
boundary side closes after all pieces of the scanline. A trapezoid with two
boundary sides closes at the same place. Across lanes the order is free.

While it walks a scanline, each lane holds the side pieces of the previous
scanline's trapezoids that it has met without their partners. The two boundary
sides are kept apart and do not count. A piece whose partner is a boundary side
does not count either. Eight is the limit. A ninth is a crossing overflow
(error 6), which can only happen when edges of several trapezoids pass each
other in a single scanline. The model checks the same limit.

Trapezoid output
----------------

.. list-table:: Trapezoid record (type 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - type, 1
   * - 123:121
     - lane
   * - 120:108
     - top scanline
   * - 107:95
     - bottom scanline (exclusive)
   * - 94:80
     - left x at top
   * - 79:65
     - right x at top
   * - 64:50
     - left x at bottom, bits 14:0
   * - 49:35
     - right x at bottom, bits 14:0
   * - 34:33
     - left x at bottom, bits 16:15
   * - 32:31
     - right x at bottom, bits 16:15
   * - 30:0
     - zero

.. list-table:: End record (type 2), sent with ``trap_last``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - type, 2
   * - 123:108
     - swath number from the header
   * - 107:104
     - error code, 0 when the swath completed
   * - 103:88
     - where: 0 when the swath completed, the beat index modulo 2^16 for input errors, the scanline for error 6
   * - 87:72
     - trapezoid records of this swath, modulo 2^16
   * - 71:0
     - zero

The beat index counts the beats of the swath from 0 at the header. For an
input error it is the index of the beat at fault: the malformed beat, the place
or pop record, or, for errors 4 and 5, the polygon record whose piece or edge
failed.

Errors
------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - malformed
     - first beat not a header, unknown type, bad vertex count or height, a coordinate field that is not a 30-bit value, ``shape_tlast`` on a beat other than an end record, or an end record without it
   * - 2
     - stack overflow
     - a place with 128 transforms saved
   * - 3
     - stack underflow
     - a pop with no transform saved
   * - 4
     - edge overflow
     - a 257th piece for one lane
   * - 5
     - long edge
     - an edge of 2^15 grid units or more in x or y
   * - 6
     - crossing overflow
     - a ninth unpaired side in one lane on one scanline

The first error aborts the swath. A header inside a swath is malformed. A field
error in a place record is reported as error 1 before any stack overflow. When
the first beat is not a header, the end record carries swath number 0.

Pieces of polygons completed before the beat at fault are written to the lanes
and counted. For errors 4 and 5, the pieces of the failing polygon's earlier
edges are written too, and a piece that overflows one lane is still written to
the other lanes that take it. Nothing after the fault is written. The block
stops processing, accepts and discards input up to and including the beat with
``shape_tlast`` (at once if the error beat carried it) and emits no further
trapezoid of that swath. Then, once the beat with ``shape_tlast`` has been
taken, it sends the end record with the code. Input errors (1 to 5) are found
while the swath loads, before any trapezoid is sent. Error 6 is found in the
sweep, after the whole input has been taken. The scanline on which it happens
is completed by the other lanes, and by the failing lane up to the side that
overflowed, and their records are sent. No record closes after that side in the
failing lane, and no later scanline is processed. ``IRQ.error`` is set when the
end record is sent.

Registers
---------

The AHB-Lite slave has zero wait states and always answers OKAY. Every access
is taken as a 32-bit access to the word at ``haddr[11:2]``. Read data is driven
in the data phase of a read. Write data is taken in the data phase of a write.
Unmapped words read as zero and ignore writes. Bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x46524301
   * - 0x004
     - CONTROL
     - RW
     - 0 enable, 1 done interrupt enable, 2 error interrupt enable, 8 edge_order (ECO revision only; reads 0 in the base)
   * - 0x008
     - STATUS
     - RO
     - 0 core_reset, 3:1 phase (0 idle, 1 load, 2 sort, 3 sweep, 4 finish), 4 error seen (an end record with an error code was sent since the core reset). Phase 4 is shown while input is discarded after an error and while the end record waits to enter the output. Phase 0 is shown once the end record has entered the output, even while records still wait at ``trap_valid``, and while a header waits with the enable clear.
   * - 0x00C
     - IRQ
     - W1C
     - 0 done (a swath's end record was sent), 1 error (an end record with an error code was sent)
   * - 0x010
     - ERROR
     - RO
     - 3:0 code, 31:16 where, of the first error since ``IRQ.error`` was last cleared. From the clear until that error, the old value stays.
   * - 0x014
     - SWATHS
     - RO
     - end records sent since the core reset
   * - 0x018
     - EDGES
     - RO
     - pieces written to lane buckets since the core reset; a piece that goes to two lanes counts twice
   * - 0x01C
     - TRAPEZOIDS
     - RO
     - trapezoid records sent since the core reset
   * - 0x020
     - EXTRA_PASSES
     - RO
     - extra ordering passes since the core reset, summed over the lanes
   * - 0x024
     - LONGEST_SCANLINE
     - RO
     - the longest scanline pass in core cycles since the core reset

``ahb_irq`` is high while ``(IRQ[0] & CONTROL[1]) | (IRQ[1] & CONTROL[2])``.
A write of 1 to an IRQ bit clears it. An event in the same fabric cycle as the
clearing write wins, and an error that arrives then is also loaded into ERROR.
A read in the cycle after a write returns the written value.

The counters and the status come from the core domain by handshake. They can
lag the core by up to 16 fabric cycles, and each read gives a consistent
snapshot of the core's values. While the core is in reset they keep their last
values. A core reset clears them in the core, and the register copies follow.
A fabric reset clears the copies, and they are refilled from the core within
16 fabric cycles. ``IRQ`` and ``ERROR`` are set by the same handshake, within
16 fabric cycles after the end record is taken at the port.
``STATUS.core_reset`` comes through a two-flop synchronizer.

The block starts a swath only while ``CONTROL.enable`` is 1. A header waits at
the input until the enable has been seen as 1 in the core for 4 core cycles,
so that an ``edge_order`` written in the same write is settled before the
header copies it. Clearing ``enable`` stops the block taking the next header,
never a swath in progress.

At the port we count ``core_clk`` rising edges after the ``fabric_clk`` edge
that ends the write's data phase. The enable's synchronizer takes the new value
at the first or the second of these edges, so each bound has one edge of
uncertainty. After a write that sets the enable, a header that is already
waiting, with the block idle, is taken at the 8th or 9th edge. After a write
that clears it, a header can still be taken up to the 4th or 5th edge, and
never later.

Throughput
----------

In the sweep, each lane passes over its table once per scanline at one piece a
cycle, and a new piece takes one cycle of its own. The ordering step restores,
in the same pass, the order of pieces that moved up to two places either way
past their neighbours since the last scanline. Places are counted in the stream
that the pass reads. A new piece counts as a place, and so do a piece that
ended on the scanline before, which keeps its place in the stream, and a cycle
in which a full output holds the pass. A two-place move with such a place
inside it may therefore leave a descent, and so does any larger move. The lane
removes a descent with extra ordering passes before the next scanline, counted
in ``EXTRA_PASSES``. A lane with 256 live pieces, new ones included, no such
move and an output that takes its records finishes a scanline in 270 core
cycles or fewer.
``LONGEST_SCANLINE`` reports the longest scanline pass, measured from the start
of one scanline to the start of the next.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records of different lanes
     - Order is free. The output merge takes the lanes round-robin.
   * - Records of one lane
     - In closing order, as defined above.
   * - AHB access while the core is in reset
     - Served normally. Counters and status read their last core values, with ``STATUS.core_reset`` set.
   * - Input during an error drain
     - Accepted and discarded up to ``shape_tlast``.
   * - Register write during a swath
     - Takes effect at the next swath header.
   * - Fabric reset during a swath
     - The swath runs to its end with the settings it copied. Its end record is still counted, and ``IRQ`` bits set after the reset ends.
   * - Record offered at ``trap_valid`` when a core reset begins
     - Not transferred, since ``trap_valid`` is low from the first cycle of the reset. It is dropped with the swath and sets no ``IRQ`` bit, ``ERROR`` or count.
   * - End record taken just before a core reset
     - Its ``IRQ`` bits and ``ERROR`` are still set, since a core reset alone does not drop an event on its way to the registers.
   * - End record taken just before a fabric reset
     - Its ``IRQ`` bits and ``ERROR`` can be set again after the reset, because a transfer that the reset cut off is sent once more. If ``fabric_rst_n`` falls within about one ``core_clk`` period before a ``fabric_clk`` edge while the transfer is open, they can be lost instead.
   * - Header while disabled
     - Waits at the input with ``shape_tready`` low.
   * - Event and W1C clear in the same cycle
     - The event wins and the bit stays set.
