Ocarina-FRC specification
=========================

Ocarina-FRC is the shape expander and trapezoid fracturer of one rasterizer
slice. It flattens the cell references of a swath, builds exact edges from the
polygons, and sweeps the swath scanline by scanline in four lanes, each owning
a quarter of the swath width. It is built in ASAP7 at 800 MHz as one flat level,
``ocarina_frc``, with 17 SRAM macros. What the ports and registers show is in
``interface.rst``. This document describes how the block does it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
   * - Shape receiver
     - ``frc_shape_rx``
     -
   * - Reference expander
     - ``frc_ref_expander``
     - placement stack, 128x64
   * - Vertex transformer
     - ``frc_vertex_xform``
     - vertex staging, two 256x64
   * - Edge builder
     - ``frc_edge_builder``, ``frc_divider``
     -
   * - Active-edge lane (x4)
     - ``frc_lane`` and its parts
     - bucket, table A, table B, 256x128 each
   * - Trapezoid emitter output merge
     - ``frc_trap_merge``
     - output buffer, two 256x128
   * - Swath control
     - ``frc_swath_ctrl``
     -
   * - Control and status
     - ``frc_ahb_regs``, ``frc_status_cdc``
     -

The parameter ``LANES`` (3 to 5, set to 4) sets the lane count. Memories, clock
gates and synchronizers sit behind the wrappers ``frc_sram_256x128``,
``frc_sram_256x64``, ``frc_sram_128x64``, ``frc_clock_gate`` and ``frc_sync``.

Phases of a swath
-----------------

A swath runs in three phases, and the next swath's load starts after the sweep
ends.

Load. The receiver decodes records. The reference expander keeps the current
transform in registers and the saved ones in the placement stack. The vertex
transformer writes transformed, swath-relative vertices into one staging
memory while it accumulates the polygon's doubled area, then hands the full
polygon to the edge builder and fills the other staging memory with the next
polygon. The edge builder reads vertices back in order, forms each edge, finds
its scanline range and pieces with a shared pipelined divider, and sends each
piece with a lane mask on the edge bus. Each lane writes the pieces it takes
into its bucket at its next arrival number.

Sort. Each lane merge-sorts its bucket by ``(start scanline, key x at start,
[leaving,] arrival)``, using its idle tables A and B as ping-pong buffers. The
last pass writes into the bucket, so it ends up holding the new pieces in the
order in which the sweep inserts them. A bucket of n pieces takes
``ceil(log2 n)`` passes of about n cycles.

Sweep. The lanes run in lockstep, one scanline at a time. For scanline y+1 each
lane reads its table of scanline y in order, advances each piece exactly,
inserts the bucket's new pieces for y+1, restores order, and writes the other
table. On the same read stream, the span emitter pairs the sides of scanline y
and sends the trapezoids that close there. A pass that writes a descent is
followed by extra ordering passes (no advance, no insertion, no emission) until
one writes none. Then every lane gives the winding sum of its strip for y+1,
and the next scanline starts.

Table entry
-----------

Bucket and table entries share one 128-bit format.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - x
     - grid x on the table's scanline, two's complement modulo 2^15
   * - 15
     - xlim
     - x left the range -1 to 16384 on this scanline (only when the piece ends here); the key x is then 16384 for a quotient of 0 or more and -1 otherwise
   * - 31:16
     - q
     - slope quotient ``floor(dx / dy)``, signed
   * - 46:32
     - r
     - remainder, ``floor(R / 2)`` where R is the remainder of the centre-sampled step, below dy
   * - 61:47
     - s
     - remainder step ``dx mod dy``
   * - 76:62
     - dy
     - denominator
   * - 88:77
     - last
     - last live scanline, ``e - 1``
   * - 89
     - w
     - winding, 1 for -1
   * - 97:90
     - arrival
     - arrival number in the lane
   * - 99:98
     - role
     - side on the previous scanline: 0 none, 1 left, 2 right
   * - 112:100
     - top_x
     - x of its side at the trapezoid's top, relative to ``B_k``
   * - 124:113
     - link
     - a left side keeps its trapezoid's top scanline here; a right side keeps its partner's arrival in 120:113 and sets 124 when the partner is the left boundary
   * - 127:125
     - spare
     -

In the bucket, before insertion, ``link`` holds the start scanline and
``role`` is 0.

The advance is ``x += q``, ``r += s``, and when ``r >= dy`` after the add,
``r -= dy`` and ``x += 1``. Because ``r`` is half the true remainder and the
true step is even, this equals the exact step of ``x(r)`` in
``interface.rst``. The step backwards is ``x -= q + c`` with ``c = (r < s)``,
which the emitter uses to recover a piece's x on the previous scanline.

Lane pipeline
-------------

An edge read from one table lands in the other within 7 cycles of the read,
so that a scanline's turnaround stays short. The cycles are counted from the
clock edge at which the table samples the read address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - table samples the read address
   * - 1
     - read data captured in a register
   * - 2
     - insertion select, advance and span emitter registered
   * - 3 to 7
     - the table samples the write; an entry spends 0 to 4 cycles in the ordering window, which releases it straight to the table's write port

Insertion select. The new-piece merge sits at the read side. Each cycle it
compares the advanced key of the captured table entry with the key of the
bucket's next new piece and passes the smaller. The read address for the next
edge is chosen in the same cycle: the same entry again when a new piece went
first, else the following one. An entry that waits is read again, so the data
that is used is always one cycle old. This is the first of the three
one-cycle recurrences.

Ordering window. The window holds up to two entries in key order and takes at
most one a cycle. It releases the smallest of its entries and the incoming one
when it would otherwise hold three, releases its oldest when that has been
held four cycles, and drains in order when the stream ends. An entry can
therefore move up to two places either way in one pass. A larger move leaves a
descent, which the write side detects by comparing each written key with the
one before. The window is the second recurrence.

Sort merge. In the sort phase a two-input merge reads both runs from one
single-port memory through two small prefetch buffers and writes one entry a
cycle. Its compare-select is the third recurrence.

The first form of each recurrence is kept beside the restructured one as its
reference, and ``make sec`` proves them sequentially equivalent from reset.

Span emitter
------------

The emitter works on the read stream of scanline y, which is in key order. It
keeps the running winding, the current span's left side, and a pending list of
up to eight sides of the previous scanline's trapezoids met without their
partner. A side is written back into its own entry before the entry enters the
window:

- every live in-strip piece gets ``role`` for scanline y;
- a right side whose span continues keeps ``top_x`` and ``link``; one that
  opens a trapezoid gets its own x as ``top_x`` and the left side's arrival in
  ``link``;
- a left side cannot learn whether its trapezoid continues until the right
  side is read. When a trapezoid opens, the emitter sets the left side's bit in
  a 256-bit restart vector. On the next scanline, when that piece is read, its
  ``top_x`` becomes its x on scanline y, recovered with one backward step, and
  its ``link`` becomes y.

Pairs are matched by arrival: a right side carries its partner's arrival, and
a left side is found by its own. When the second side of a previous trapezoid
is read, the emitter either sees that the pair still bounds the current span,
or sends the closed trapezoid with both sides' top and current x. The left and
right boundaries are two registers that take part in the matching like pieces.

Internal interfaces
-------------------

The front end (``frc_front_end``: receiver, expander, transformer, edge
builder) and the back end (``frc_back_end``: swath control, lanes, output merge)
meet at the edge bus and a few control lines, all on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``edge_valid``, ``edge_ready``
     - front, back
     - a piece is offered, and taken when both are high
   * - ``edge_entry[127:0]``
     - front
     - the piece in table-entry format, ``role`` 0, ``link`` the start scanline, ``arrival`` 0 (each lane fills its own)
   * - ``edge_lanes[LANES-1:0]``
     - front
     - the lanes that take the piece
   * - ``edge_beat[15:0]``
     - front
     - beat index of the piece's polygon record, for error 4
   * - ``swath_start``
     - front
     - one-cycle pulse when a header is accepted, with ``swath_number[15:0]`` and ``swath_height[12:0]``
   * - ``load_done``
     - front
     - one-cycle pulse when the end record has been taken and the last piece has been sent
   * - ``load_error``, ``load_error_code[3:0]``, ``load_error_where[15:0]``
     - front
     - one-cycle pulse for the first input error of the swath (codes 1, 2, 3, 5); the front end then drains the input to ``shape_tlast`` by itself and pulses ``load_done`` when the drain ends
   * - ``header_enable``
     - back
     - the front end may accept a header; high while the back end is idle and the enable has been seen for 4 cycles
   * - ``abort``
     - back
     - one-cycle pulse for an error found in the back end during load (code 4); the front end stops sending pieces, drains the input to ``shape_tlast`` and pulses ``load_done``
   * - ``edge_order``
     - back
     - the swath's copy of ``CONTROL.edge_order``, held from ``swath_start``; 0 in the base revision

The back end takes ``cfg_enable`` and ``cfg_edge_order`` from the register
synchronizers, and gives the counters and status to ``frc_status_cdc``:
``stat_phase[2:0]``, ``stat_swaths``, ``stat_edges``, ``stat_trapezoids``,
``stat_extra_passes``, ``stat_longest_scanline`` (32 bits each), and
``stat_end_valid`` with ``stat_end_code[3:0]`` and ``stat_end_where[15:0]``, a
one-cycle pulse when an end record leaves the block.

Output merge
------------

Each lane sends its records into a small queue. The merge takes the lanes
round-robin into the output buffer, a 512-entry queue built from two 256x128
macros with even and odd addresses in separate macros, so that one record can
be written and one read every cycle. A lane whose queue is nearly full holds
its read side. The end record follows the last trapezoid of the swath.

The output register is enabled by ``trap_ready`` directly, with a two-entry skid
buffer in front of it, so a record can leave every cycle.
