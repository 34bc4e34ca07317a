Ocarina-FRC specification
=========================

Ocarina-FRC is the shape expander and trapezoid fracturer of one rasterizer
slice. It flattens the cell references of a swath, builds exact edges from the
polygons, and sweeps the swath scanline by scanline in four lanes, each owning
a quarter of the swath width. It is built in ASAP7 at 800 MHz as one flat level,
``ocarina_frc``, with 17 SRAM macros. What the ports and registers show is
given in *Ocarina-FRC interface*, and this document describes how the block
does it.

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
   * - Output merge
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
order in which the sweep inserts them. A bucket of n pieces, n of 2 or more,
takes ``max(2, ceil(log2 n))`` passes, each of which writes all n pieces in n
to about 4n/3 cycles (Sort merge, below).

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
     - x left the range -1 to 16384 on this scanline (only when the piece ends here), and the key x is then 16384 for a quotient of 0 or more and -1 otherwise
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
     - a left side keeps its trapezoid's top scanline here, and a right side keeps its partner's arrival in 120:113 and sets 124 when the partner is the left boundary
   * - 127:125
     - spare
     -

In the bucket, before insertion, ``link`` holds the start scanline and
``role`` is 0.

The advance is ``x += q``, ``r += s``, and when ``r >= dy`` after the add,
``r -= dy`` and ``x += 1``. Because ``r`` is half the true remainder and the
true step is even, this equals the exact step of ``x(r)`` given in
*Ocarina-FRC interface* (Polygons and edges). The step backwards is
``x -= q + c`` with ``c = (r < s)``, which the emitter uses to recover a
piece's x on the previous scanline.

Lane pipeline
-------------

Requirement 4 asks that an edge read from one table lands in the other within
7 cycles of the read, counted from the clock edge at which the table samples
the read address, so that a scanline's turnaround stays short. The lane meets
it for an entry that goes on in the cycle after its read, as the table below
counts, and misses it for an entry that waits in the insertion select.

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
     - the table samples the write, after the entry has spent 0 to 4 cycles in the ordering window, which releases it straight to the table's write port

Insertion select. The new-piece merge sits at the read side. Each cycle it
compares the advanced key of the captured table entry with the key of the
bucket's next new piece and passes the smaller. The read address for the next
edge is chosen in the same cycle. When the table entry goes on, the address
moves to the entry after the one already in flight. When the entry waits,
because a new piece went first or the output holds the pass, the select keeps
it in the lane's capture register and reads the following entry again, since
that entry's first read arrives while the register is held. A waiting entry is
therefore still there in the next cycle, and every new piece costs exactly one
cycle, a lone one included. A full lane of 256 live pieces with 128 lone new
ones takes 265 cycles a scanline. This is the first of the three one-cycle
recurrences.

An entry that waits k cycles in the capture register lands up to 7 + k cycles
after its read, so requirement 4 is not met. Behind new pieces alone, k is at
most the number of new pieces that go ahead of it on one scanline, which is
below 256, so an entry lands at most 262 cycles after its read. With a held
output there is no bound, since the entry waits as long as the output holds.
The lane testbench reports the longest landing counted from the read, 25 edges
for twenty new pieces ahead of an entry and 246 for the closing burst of 244
pieces. The lane's landing assertion checks the 7 cycles from the edge before
the take, which is the count for an entry that does not wait, and not
requirement 4's count.

The cause is the single read port. Reading a waiting entry again lands it
within 7 cycles, but leaves an empty cycle, so a lone new piece costs two and
the full lane above takes 392 cycles, against requirement 2's 270. Keeping
the entry after a waiting one in the lane's other capture register and reading
the two in turn lands every entry within 9 cycles at one cycle a new piece,
because the read that arrives in a cycle was chosen before the select knew
whether the waiting entry would go on. Counting the window's age limit from
the read then gives 7 cycles, but the window can no longer restore the
two-place moves of entries that waited, and the workload takes 3 extra passes
where the interface allows none.

A table entry whose last scanline lies before the read scanline has ended. The
span emitter still reads it, but it is not written again. No new piece goes
ahead of an ended entry, because the new piece's place is only known against
the next live entry. If a new piece took the ended entry's cycle instead, it
could land ahead of any number of live entries. The ended entry goes on to the
window as a ghost, which carries its advanced key and takes its cycle in the
stream but is never held or written.

Ordering window. The window holds up to two entries in key order and takes at
most one a cycle. It releases the smallest of its entries and the incoming one
when it would otherwise hold three, releases its oldest table entry when that
has been held four cycles, and drains in order when the stream ends. New
pieces have no age limit, because the limit serves the landing rule, which
covers only entries read from a table, and releasing one early would put it
out of order. A ghost is
never held. When the window holds two entries, a ghost releases the smaller
one if that one goes first, and otherwise nothing leaves. An entry can
therefore move up to two places either way in one pass. A larger move leaves a
descent, which the write side detects by comparing each written key with the
one before. The window is the second recurrence.

Ghosts, and cycles in which a full output holds the pass, still count toward a
table entry's four cycles, so a move of two places across one of them can leave
a descent. In the stream X, A, ghost, B, C, where X belongs between B and C, X
reaches its limit as C arrives and is written ahead of B. The next pass then
restores the order.

Sort merge. In the sort phase a two-input merge reads both runs from one
single-port memory through two prefetch buffers of three entries each and
writes at most one entry a cycle. Its compare-select is the third recurrence. A
read lands in its buffer two cycles after it is issued, and each entry holds a
place of its run's three from the cycle after its read until the cycle in which
the merge takes it, three cycles at least, so one place serves at most one read
in four cycles and a run read alone gives three entries in four cycles. Each
cycle the read goes to the run whose places hold fewer entries, the first run
on a tie and the other run when one is full, counting the reads in flight on
each side. A pass of n entries thus takes about n cycles where the merge takes
from both runs in turn and about 4n/3 where it takes from one run alone. The
sort bench (``tests/sort``) and the lane testbench hold every pass to
``ceil(4n/3) + 6`` cycles, counted from the sort's start or from the cycle
after the previous pass's last write; the 6 covers the read latency and the
turn between passes. That bound is the most that the sort bench measured, on
45,280 buckets of 0 to 256 entries in six orders (r43), and that the lane
testbench measured on its scenes; it is not proved.

The first form of each recurrence is kept beside the restructured one as its
reference, and ``make sec`` proves them sequentially equivalent from reset.

Span emitter
------------

The emitter works on the read stream of scanline y, which is in key order. It
keeps the running winding, the current span's left side, and a pending list of
up to eight sides of the previous scanline's trapezoids met without their
partner. A side is written back into its own entry before the entry enters the
window:

- Every live in-strip piece gets ``role`` for scanline y.
- A right side whose span continues keeps ``top_x`` and ``link``. One that
  opens a trapezoid gets its own x as ``top_x`` and the left side's arrival in
  ``link``.
- A left side cannot learn whether its trapezoid continues until the right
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
     - one-cycle pulse for the first input error of the swath (codes 1, 2, 3, 5), after which the front end drains the input to ``shape_tlast`` by itself and pulses ``load_done`` when the drain ends
   * - ``header_enable``
     - back
     - the front end may accept a header, high while the back end is idle and the enable has been seen for 4 cycles
   * - ``abort``
     - back
     - one-cycle pulse for an error found in the back end during load (code 4), on which the front end stops sending pieces, drains the input to ``shape_tlast`` and pulses ``load_done``
   * - ``edge_order``
     - back
     - the swath's copy of ``CONTROL.edge_order``, held from ``swath_start``, and 0 in the base revision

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

Floorplan
---------

The block is a 3:2 rectangle at 52% utilization, where utilization counts
cells, taps and macros over the core. Data flows from west to east. Shapes
enter on the west edge, the front end builds edges in the west region, the
lanes sweep in the middle and trapezoids leave on the east edge.

Area
~~~~

The planned size is about 93,000 cells at four lanes. The first synthesis
(run r01) put a lane at about 15,300 cells, where the first plan had allowed
7,000, and the block at 94,864 cells. The RTL frozen at commit 70e18ea
synthesizes to 93,071 cells (run r07).

The floorplan script derives the outline from the synthesized netlist. It
measures the cells and the macros, and it counts every flop at the size of its
scan twin, because the swap comes after the outline is fixed. The outline was
derived this way at RTL freeze and is now fixed in ``flow/config``, so later
runs no longer derive it.

.. list-table::
   :header-rows: 1

   * - Item
     - Count and size
     - Area (um2)
   * - ``fakeram_256x128``
     - 14, 16.72 x 84 um
     - 19,663
   * - ``fakeram_256x64``
     - 2, 16.72 x 42 um
     - 1,404
   * - ``fakeram7_128x64``
     - 1, 16.72 x 21.6 um
     - 361
   * - Standard cells after synthesis
     - 93,071
     - 13,678
   * - Scan growth, flops at their scan twins' size
     -
     - 1,642
   * - Taps and end caps, estimated
     - 10,452, 0.108 x 0.27 um
     - 305
   * - Total
     -
     - 37,053

The macro sizes are those of the kit's LEF views. The tap term depends on the
outline, so the script takes two passes. The first pass leaves the taps out
and finds 804 rows of 325.566 um. The second adds 13 cells for each of those
rows (a tap every 50 um along a row, two end caps and the row pieces beside
the macros), which gives the tap term in the table.

At 52% the core needs 37,053 / 0.52 = 71,256 um2. A 3:2 rectangle of that
area is sqrt(71,256 / 1.5) = 217.95 um high. The script rounds the height up
to an even number of 0.27 um rows, 808 rows or 218.16 um, and the width up to
whole sites of 0.054 um, 71,256 / 218.16 = 326.62 um, so 6,049 sites or
326.646 um. The core is then 71,261 um2, with sides in the ratio 1.497. A
margin of 2.16 um on each side gives a die of 330.966 x 222.48 um, or
73,633 um2, which the sign-off limits hold as the die-area goal.

The placed layout of run r08, which r09 signed off, holds 110,064 cells once
the clock tree, hold repair and port buffers are in, and its utilization
reads 52.7%.

Arrangement
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (um)
     - Contents
   * - Front end
     - 60
     - shape input registers, front-end macro column, receiver, expander, transformer, edge builder, AHB slave and registers
   * - Lanes 0 and 1
     - 90.16
     - macro columns 0 to 2 and the channels of lanes 0 and 1
   * - Gap
     - 36.33
     - the backs of columns 2 and 3 with their halos
   * - Lanes 2 and 3
     - 90.16
     - macro columns 3 to 5 and the channels of lanes 2 and 3
   * - Output
     - 50
     - output merge, output-buffer column, output registers

A lane pair is three macro columns and two channels, 3 x 16.72 + 2 x 20 =
90.16 um. The gap is what the core width leaves, 326.646 - 60 - 50 -
2 x 90.16 = 36.33 um. The frozen core came out wider than the first estimate,
so the front-end and output regions keep their planned widths and the gap
takes the rest. On a core narrower than planned, the script would take the
difference from the front-end and output regions in proportion and keep the
lane pairs whole.

The lane array is six columns of two stacked 256x128 macros, flush with the
north and south core edges. Each lane's logic sits in a vertical channel of
20 um, and the pins of its three macros face into that channel. Lanes 0 and 1
mirror each other about the column that holds their buckets, and so do lanes 2
and 3.

.. list-table::
   :header-rows: 1

   * - Column
     - North macro
     - South macro
     - Pins face
   * - 0
     - lane 0 table A
     - lane 0 table B
     - east
   * - 1
     - lane 0 bucket
     - lane 1 bucket
     - west (north), east (south)
   * - 2
     - lane 1 table A
     - lane 1 table B
     - west
   * - 3
     - lane 2 table A
     - lane 2 table B
     - east
   * - 4
     - lane 2 bucket
     - lane 3 bucket
     - west (north), east (south)
   * - 5
     - lane 3 table A
     - lane 3 table B
     - west

A macro has its pins on the west edge in R0, so a south macro is placed R0 to
face west and MY to face east. The north macros are flipped (MX and R180), so
that their clock and address pins, at the top of the R0 view, face the
corridor as those of the south macro below do. A lane of about 15,300 cells
(run r01), at the frozen netlist's mean of 0.147 um2 a cell, takes about
2,240 um2, or half of its 20 by 218.16 um channel. The corridor and the gap
between the lane pairs give its logic more room.

The corridor is the height that the stacked macros leave at mid height,
218.16 - 2 x 84 = 50.16 um at the frozen outline. It carries the edge bus
from the edge builder to the buckets and the lane outputs to the output merge,
each with a register stage, and the plan needs about 25 um for them.

The front-end macros (vertex staging 0 and 1, then the placement stack) stand
in one column from the south edge, 18 um in from the west edge, with their pins
east. One row (0.27 um) separates neighbours, so the column is 106.14 um tall.
The 18 um strip to its west holds the shape input registers, and the
112.02 um above it holds the AHB slave and the registers. The two
output-buffer macros (even addresses north, odd south) stand 18 um in from the
east edge with their pins east, towards the output registers and the
trapezoid pins.

Every macro has a 2 um halo, which is a hard blockage for placement and a gap
in the rows. Taps are placed every 25 um, and row pieces shorter than 14 um
beside the macros are dropped.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``shape_*``
     - 131
     - M4
   * - East
     - ``trap_*``
     - 131
     - M4
   * - North, over the front-end region
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - 89
     - M5
   * - South, at the mouth of lane channel 1
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - M5

The north segment is the densest, with 89 pins on 60 um, and that is under a
tenth of its M5 tracks at 48 nm. The core clock pin stands in the middle of
lane channel 1, 123.4 um from the west core edge, with ``core_rst_n`` 2 um east
of it. The scan pins are spread along the south edge, clear of the clock pins,
with chain 15 westmost (next to the fabric logic) and chains 0 to 14 in order
from west to east.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - everything but the AHB slave and its registers
   * - ``fabric_clk``
     - 5.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - the AHB slave and its registers

In ``shift`` the tester drives both clock ports at 10 ns with ``scan_en``
high.

The 1 GHz grade runs ``core_clk`` at 1.0 ns and keeps every other figure of
this section. Its constraints (``constraints/fast/func.sdc``) differ from
``constraints/func.sdc`` only in the period and in the bounds of one core
period: the core reset's wires and the crossings at 1.0 ns, and
``fabric_rst_n`` into the core at its 2.0 ns budget plus one core period. The
port budgets stay in ps, since the wires to the neighbours set them, so the
grade leaves 250 ps less inside for every core-clocked port.

Core clock tree
~~~~~~~~~~~~~~~

The core clock enters at the south mouth of lane channel 1, runs up that
channel to the corridor and spreads from there as a balanced tree. The SRAMs
hang on the register tree rather than on a tree of their own, so a macro's
clock pin is balanced with the flop that captures its read data. Insertion
delay must be 350 ps or less, and skew within 80 ps, at every register and
macro clock pin, at both corners. The reason is at chip level. Neighbouring
slices and rasterizers exchange data flop to flop on a clock that the top
balances, so the port budgets hold only if every register of this block sees
the clock close to the block's mean arrival.

The fabric clock enters on the north edge of the front-end region and has its
own small tree, which has no limit beyond the timing of its paths.

Clock gates are the kit's integrated clock gate behind ``frc_clock_gate``. Its
test enable is tied to ``scan_en``, so every gated register shifts.

Resets
~~~~~~

Every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``core_rst_n`` is asserted asynchronously at the pin and
passes the two-flop synchronizer ``frc_reset_sync`` before it reaches any
logic. From there the core reset is timed as ordinary data at 1.25 ns.
``fabric_rst_n`` is the AHB ``HRESETn``. It is released synchronously to
``fabric_clk`` and goes directly to the AHB slave and registers, so a transfer
in the first cycle after its release is served. What a reset of either domain
alone does is given in *Ocarina-FRC interface* (Clocks and resets).

Crossings
~~~~~~~~~

All crossings sit in ``frc_status_cdc`` and use ``frc_sync``, whose two stages
carry no other load.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``CONTROL.enable``
     - fabric to core
     - Two-flop synchronizer. A header is accepted only after the synchronized enable has been high for 4 core cycles.
   * - counters, status and end-record events
     - core to fabric
     - Request and acknowledge handshake. The core holds the bundle still in a register while the request is open.
   * - core reset
     - pin to fabric
     - Two-flop synchronizer on ``fabric_clk``, read as ``STATUS.core_reset``.
   * - fabric reset
     - pin to core
     - Two-flop synchronizer on ``core_clk``. It resets only the core side of the handshake.

The 4-cycle rule is there because bits written together in one AHB write cross
in separate synchronizers and can land a cycle apart. Waiting 4 cycles after
the enable settles lets the edge-order bit of the ECO revision settle too,
before the header copies both. The constraints bound every crossing path to
one core clock period with clock latency ignored, so the held data has settled
before its qualifier leaves the synchronizer on the other side.

Timing budgets
--------------

The core clock period is 1.25 ns. Setup uncertainty is 40 ps, and cells and
wires are derated by 5% early and late. The worst register-to-register path
therefore has about (1.25 - 0.04) / 1.05 = 1.15 ns of delay before derating,
and in the 1 GHz grade about (1.0 - 0.04) / 1.05 = 0.91 ns.
The SRAMs have only a typical timing view, which both corners use, so they get
10% each way in place of a slow and a fast view, and every figure that rests on
them is an estimate. Setup and hold are checked at both corners. Hold is
tightest at FF, where it is fixed, with 8 ps of uncertainty.

Ports
~~~~~

Port delays count from the mean clock arrival at the block's registers. What
is left inside the block is the period less the port delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
     - Left inside the block
   * - Shape input
     - ``core_clk``
     - 625 ps
     - 1.25 - 0.625 - 0.04 = 0.585 ns
   * - Trapezoid output
     - ``core_clk``
     - 500 ps
     - 1.25 - 0.50 - 0.04 = 0.71 ns
   * - AHB-Lite
     - ``fabric_clk``
     - 2.0 ns
     - 5.0 - 2.0 - 0.04 = 2.96 ns

Every input, the clocks included, is driven by the LVT ``BUFx4_ASAP7_75t_L``
and every output carries 4 fF. ``fabric_rst_n`` is the AHB reset and takes the
AHB budget. In ``shift`` mode both clocks run at 10 ns, the functional ports
keep the budgets above, and ``scan_in`` and ``scan_out`` get 2.5 ns, a quarter
of the shift period. In ``func`` mode ``scan_in`` gets the shape input's
625 ps, so that the scan data pin of each chain's first register is still
checked.

Inputs are captured and outputs launched by registers next to their pins,
with two exceptions that the protocols need. ``trap_ready`` drives the enable
of the output register directly, through the select of the two-entry skid
buffer, and has the whole 0.71 ns for that. The AHB address-phase inputs feed
the response registers directly, including the decode for the read data, and
have 2.96 ns. ``shape_tready``, ``trap_valid`` and ``trap_last`` are their
registers ANDed with the synchronized core reset, so that each is low from the
first cycle of a reset. The reset register's path to the trap pins crosses the
block and has the 0.71 ns output budget, which the sign-off's port timing
judges.

Inside the block
~~~~~~~~~~~~~~~~

The three ordering recurrences (insertion select, ordering window and sort
merge) must keep at least a quarter of the period, 312 ps, of setup slack after
placement. We need the margin for the ECO, which adds a tie-break level to
every one of their compares and cannot move the clock tree or the macros to
pay for it. The descent detector gets the same change, but it ends in a
register and is not a recurrence. The 1 GHz grade was laid out with no such
margin. Its worst compare site kept 96.3 ps after routing, and 33.8 ps once its
own ECO had added the tie-break level (runs r20 and r21).

SRAM read data arrives 218 ps after the clock (240 ps with the late derate)
and is captured in a flop before any logic. The edge bus and the lane outputs
get a register stage in the corridor, because the edge builder and lane 3's
bucket are up to about 180 um apart.

Synthesis maps to LVT only. Repair may swap cells to SLVT where timing needs
it, up to 28% of the cells.

Power and IR drop
-----------------

The limit is a static drop of 2% per rail at the SS corner, 12.6 mV at
0.63 V. Every macro is taken at 4 mW, 68 mW for the 17, and the logic at its
power on the workload run.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails along the rows
   * - M5
     - straps 0.12 um wide, one pair every 2.7 um
   * - M6
     - straps 0.288 um wide, one pair every 5.4 um
   * - M7
     - sparse straps 0.544 um wide, one pair every 13.5 um, so that about 92% of M7 stays free for signals
   * - M8, M9
     - mesh 1.6 um wide, one pair every 5.4 um, over the whole block
   * - M4
     - the SRAMs' supply pins, reached by the M5 straps that run over them

Signals route on M1 to M7. The block's supply pins are its M9 straps.

Bumps
~~~~~

The IR analysis is fed where the chip's bumps are. For this plan each rail's
bumps stand on a 50 um grid, the two rails offset by 25 um. On the frozen die
that gives 35 pads per rail, 24 whole and 11 that reach over the die's edge
(``signoff/power_sources.toml``). Each bump is a 16 um pad, and it is given to
the analysis as feed points along the M9 straps of its rail under the pad. We
never feed every strap, which is the default and would hide the drop between
bumps.

We place the VSS bumps on the multiples of 50 um from the die's lower-left
corner and the VDD bumps 25 um off in x and y. Under a pad lie one or two M9
straps of its rail, and each gets a feed point every 2 um along the pad's
height. ``scripts/bump_sources.py`` reads the routed DEF and writes these points
to ``signoff/power_sources.toml``, which the sign-off configuration includes.
``make power-sources`` writes them again from the current layout and fails
when the committed file differs.

The strap pitches come from the drop at bump feed. On the first routed layout,
with M5 at 5.4 um, M7 at 27 um and the mesh at 10.8 um, the drop was 2.48% at
the placement stack macro and about 10 mV in the densest logic. The macros'
M4 pins reach the grid only where an M5 strap crosses them, so the M5 pitch
sets the macros' drop, and the mesh and M7 pitches set that between bumps.
With the pitches in the table the same layout and power estimate to 1.26%
(run record r07).

Budget
~~~~~~

Over its own footprint a 256x128 macro draws 4 mW / 1,404 um2 = 2.85 W/mm2, a
256x64 5.7 W/mm2 and the 128x64 11.1 W/mm2. The 17 macros together draw
68 mW / 21,428 um2 = 3.2 W/mm2 of macro area, or 68 mW / 71,261 um2 =
0.95 W/mm2 spread over the core. The lane array is denser, 48 mW over
2 x 90.16 x 218.16 um = 1.22 W/mm2.

To first order the drop at a point grows with the current drawn around it, so
we split the 12.6 mV between the macros and the logic. The grid must hold the
macros alone to half of it, 6.3 mV. That leaves the other half to the lane
logic, which can then draw up to the macros' own density over the lane array,
about 48 mW for the four lanes or 12 mW a lane. The first routed pass checks
both shares.

In a hierarchy the IR-drop limit is shared between the levels, because their
drops add. This block is one flat level and takes the whole 2% for now. If the
chip assigns it a share, the limit and the budget above shrink with it.

Test
----

The block has full scan with 16 chains. Chains 0 to 14 are on ``core_clk`` and
chain 15 on ``fabric_clk``, so no chain crosses a domain and no lockup latch is
needed. The flops are swapped for their scan twins (same drive and threshold)
after the floorplan and stitched by location after global placement. The core
registers are cut into 15 strips of equal count from west to east, and each
chain runs up and back down its strip, so that both ends sit near the scan pins
on the south edge. The register nearest a chain's ``scan_in`` pin goes first,
because in functional mode the path from that pin carries the hold buffers and
must fit the 625 ps input budget. The fabric registers form chain 15 alone. No chain may end
on the first stage of a synchronizer, whose output would then reach a port.
``scan_out`` is held low unless ``test_mode`` is high.

``scan_en`` has its own buffer tree, grouped by location with at most 24 loads
a buffer. It also drives the test enable of every clock gate, which joins the
tree like a scan register. ``scan_en`` and ``test_mode`` enter in the middle of
the south edge, and each drives one large buffer beside its pin, which drives
the top of its tree.

Verification
------------

The reference model in ``model/`` follows *Ocarina-FRC interface* and has its
own tests. It generates the test vectors in ``tests/cases``, whose format and
cases are described in *Test vectors* there. The self-checking testbench in
``tb/`` runs the vectors through the block in both revisions, with the runs
listed beside it, and the workload run prints the throughput figure
``lane_scanline_cycles``. Unit benches for the front end, a lane, the back end
and the registers are in ``tests/``, and the sort bench in ``tests/sort``
checks the lane's merge sort on its own memories, entry by entry and against
the pass bound above, in CI.

``make sec`` proves each restructured ordering loop sequentially equivalent to
its first form from reset in ``func``. It also proves that inverting the clamp
branch of the bucket queue's key changes no output of that unit, a mutant that
no testbench input reaches (see the testbench README).

The sign-off command checks the testbench on the RTL and the netlists, with
coverage and mutants, equivalence, the clock-domain crossings, setup and hold
in both modes at SS and FF with extracted parasitics, port budgets, electrical
limits, placement, routing, the power grid, static IR drop, DRC and LVS. Our
own scripts cover a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, and the targets
that the command does not measure: utilization, SLVT share, clock insertion and
skew, pin sides, macro orientation, scan chains and the ECO's disturbance.

ECO revision
------------

The ECO revision orders an entering edge before a leaving one at equal key x
when ``CONTROL.edge_order`` (bit 8) is set. The key becomes
``{key x, leaving, arrival}`` at every compare site. The leaving bit already
rides in every key (bit 8 of the 24-bit key), and the base compare skips it.

.. list-table::
   :header-rows: 1

   * - Compare site
     - Instances per lane
   * - Insertion select (new piece against both carries)
     - 2
   * - Ordering window (against its low and high entries)
     - 2
   * - Sort merge (the two list heads)
     - 1
   * - Descent detector
     - 1
   * - Read-order check (feeds an assertion only, removed by synthesis)
     - 1

Flat synthesis would merge each compare into the logic around it, and a patch
would then need a new 15-bit equality at every site. So ``frc_key_compare``
keeps its three parts as named nets: ``x_first``, ``x_equal`` and
``arrival_first``, with ``a_first = x_first | (x_equal & arrival_first)``. The
ECO form is ``a_first = x_first | (x_equal & tie_first)``, where ``tie_first``
is ``arrival_first`` when both leaving bits (each ANDed with ``edge_order``)
agree and the second operand's leaving bit when they differ. At each site the
ECO adds ``tie_first`` in about three cells and moves the loads of
``arrival_first`` to it. The two carry compares of the insertion select share
their operands' arrival and leaving bits, so synthesis keeps one
``arrival_first`` for both, and one tie term serves them. That gives 20 tie
terms for the four lanes.

In the fabric domain the change adds one flop, ``CONTROL[8]``, and its read
path. It crosses to the core through a new two-flop synchronizer placed beside
the enable's, and the core copies it at the header as it copies the enable,
under the same 4-cycle rule.

The ECO is a script on the routed base database. It adds or moves at most 300
standard cells, and cells that legalization moves count too, so new cells go
into free sites next to their loads. The clock tree and the macros are frozen.
New flops join existing clock leaves and existing scan chains. The RTL change
is a patch in ``eco/``, which make applies to a copy, so that the base RTL and
scripts stay as they are and make can still rebuild the base database. The
changed netlist is proved equivalent to the patched RTL. The revision has its
own sign-off configuration with the same limits, a ``[frozen]`` table for the
tree and the macros, and its own cell limit.

What the ECO adds
~~~~~~~~~~~~~~~~~

``make eco-layout`` runs the ECO on the routed base (``flow/eco_*.tcl`` with
``scripts/eco_patch.py``). Each tie term is one majority cell,
``tie_first = MAJ(!(a[8] & edge_order), b[8] & edge_order, arrival_first)``,
with a NOR2 or OR2 for the gated leaving bits, and every load of
``arrival_first`` moves to it. The header copy of ``edge_order`` reaches each
lane through one buffer.

The base has no leaving bit in its lane key pipelines. No base logic reads
bit 8 of a key register, so synthesis dropped those registers. The ECO puts
them back, which is most of its cost: 60 key-bit registers in the four lanes
(the stage, window, written, previous and new-piece keys and the sort heads),
besides ``CONTROL[8]``, the two synchronizer stages and the header copy. Their data gates are copies of the gates that load the entry registers
beside them. The rest of the logic is copied from the ECO revision's own
synthesis, and a base net is reused only where it is fed by the same
registers.

The table gives the ECO on the base of release 1.0 (r10), before the mends,
when it still had the held-head register and 24 tie terms. On the mended RTL's
base (r36) it adds 291 cells, 64 scan flops and 20 majority cells among them,
and removes 4, 295 of 300.

.. list-table::
   :header-rows: 1

   * - Cells (r10)
     - Count
   * - Scan flops (key bit 8, control bit, synchronizer, header copy)
     - 68
   * - Majority cells and leaving-bit gates of the tie terms
     - 64
   * - Lane buffers of ``edge_order`` and one inverter
     - 5
   * - Data gates of the key-bit registers, with shared inverters
     - 117
   * - Gates from the ECO synthesis, and the port buffer of ``ahb_hwdata[8]``
     - 40
   * - Added in all
     - 294
   * - Removed (the old read-back of ``CONTROL[8]``)
     - 4

No base cell is moved or resized, because legalization locks every other cell.
``scripts/eco_disturbance.py`` (``make eco-check``) counts added, removed,
moved and resized cells from the two DEFs and checks the clock tree and the
macros, 298 of 300 on the strict count in r10 and 295 in r36. The margin is thin, so a change to
the ECO that adds hold buffers must be counted again. Each new flop takes the
clock leaf, scan enable and chain position of its nearest register of the
same clock, ahead of it, so no chain gains a new end and no synchronizer's
first stage ends one.

The ECO on the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same change goes onto the grade's routed database under the same rules,
from the same patched RTL (``make GRADE=fast eco-layout``, in
``build/fast/eco``). The grade's synthesis for 1.0 ns shares less logic with
the key-bit registers, so the 800 MHz patch would need 325 cells and remove
4, over the limit. The grade takes a compact form of it
(``scripts/eco_patch.py --compact``):

- The window's ``lo_key[8]`` and ``hi_key[8]`` copy the gates of
  ``lo_data[89]`` and ``hi_data[89]``, like the other key registers.
- A gate of an entry register's cone that no new register reaches is not
  copied. The key register reads the base's net.
- A scan flop has only QN, so a new register's true value needs an inverter.
  Where every reader of that inverter is an AND-OR gate whose other inputs
  have their complement in the base, each reader becomes its dual on the
  complemented inputs (AO332 to OAI332 on QN, say), and the inverter goes.

Layout repair of the grade renamed one kept arrival part (lane 2's
``u_in_vs_lo``). The patch finds it as the net with the arrival part's values
and sources that meets the site's kept ``x_equal`` at one gate.

.. list-table::
   :header-rows: 1

   * - Cells of the grade's ECO (r21)
     - Count
   * - Scan flops (key bit 8, control bit, synchronizer, header copy)
     - 68
   * - Majority cells and leaving-bit gates of the tie terms
     - 64
   * - Lane buffers of ``edge_order`` and inverters of table leaving bits
     - 7
   * - Data gates of the key-bit registers, with their remaining inverters
     - 92
   * - Gates from the ECO synthesis, and the port buffer of ``ahb_hwdata[8]``
     - 32
   * - Buffers added by the repair step
     - 2
   * - Added in all
     - 265
   * - Removed (the old read-back of ``CONTROL[8]``)
     - 4

Many duals exist only in the weak xp33 drive, so a gate whose only load is a
new flop's D pin is placed beside that flop, and the port buffer beside its
pin. A repair step then spends what the patch leaves of the limit (33 cells):
it may size the new cells and buffer their nets to 10% below the slew and
capacitance limits, and repair setup and hold, with every base cell and base
net held. It fails if it would add more cells than are left. On the grade it
resized two new cells and added two buffers, 269 of 300 in all (r21). On the
mended RTL's grade (r36) the ECO adds 258 cells and removes 4, 262 of 300.

ECO-ready base
--------------

The ECO-ready base is the 800 MHz base laid out so that the edge-order change
can later go in by metal masks alone (``make GRADE=spare``, in
``build/spare``). It has the base's RTL, constraints, outline, macro places,
pins and bump feed points, and two additions.

First, synthesis keeps the 60 key-bit registers that the change reads
(``eco/key_registers.txt``). No base logic reads them, so the base dropped
them, and a metal change cannot add a register with its data gates. Their
next-state logic is the same in the base and ECO RTL, since a key loads with
its entry, so they cost 60 flops and their data gates (about 150 cells). The
netlist as a whole came out at 96,050 cells against the base's 93,071. The
difference is the draw of the order in which synthesis takes the gates, which
any change to its input draws anew: one name of a register that is kept
anyway gave 97,412 cells, and the full list with another seed 92,130 (run
r30).

Second, spare cells go in after global placement, sized from the change
itself. What the change still needs once the key registers are kept (115
cells and 6 repair buffers, r24) sets the groups, placed where those cells want
to sit, plus general islands for changes not known yet:

- a group at the centre of each of the 20 compare sites' kept arrival parts
  (majority, NOR2 and OR2 cells, inverters, an AO22 and two buffers);
- a group at each lane's entry (four BUFx4 and two BUFx8);
- groups beside the register block, the read-back of ``read_data[8]``, the
  enable synchronizer and the header, and at the rows nearest
  ``ahb_hwdata[8]``, with strong spares for the header (two SDFHx4, two
  BUFx12f);
- one general island in each tile of a 10 x 6 grid over the core, with two or
  three of the common gates, the AOI/OAI 21 and 22 cells, XOR2, XNOR2, MAJ,
  buffers, hold buffers and one scan flop.

The rule for the count is that the change and its repair use at most half of
the spares of each type that lie within 50 um of each place where the change
wants a cell, counting every cell of the change that wants one within the same
distance. ``flow/metal_patch.tcl`` checks it on every metal-only ECO and fails
on a shortfall. On the mended RTL the general islands carry four AND2 and OR2,
three NAND2 and NOR2 and six BUFx4, since the change's CONTROL decode and its
slew repair landed among the north islands, and the read-back group stands
where the change's read-back gates want it, 50 to 60 um from ``read_data[8]``.
The plan holds 2,548 spares and 455 tie cells (267.7 um2) on the ECO-ready
base (r36), where it held 2,072 and 407 before the mends, and utilization after
legalization is 53.4%.

Spare gates are held (``dont_touch``) with every input on a TIELO of their own
group (at most 12 inputs a tie) and every output open. Spare flops sit on
``core_clk`` or ``fabric_clk`` before the clock tree is built, so each ends on
an ungated leaf and counts in insertion delay and skew. Their D pins are tied
low, they are links of the scan chains, never the last one of a chain, and
they are held against resizing once the chains are stitched. The kept compare
nets (``x_first``, ``x_equal``, ``arrival_first``) are held against repair so
that every compare site keeps its name.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The edge-order change goes onto the ECO-ready base's spares as a scripted stage
on its routed database (``make GRADE=spare eco-layout``, in
``build/spare/eco``), from the ECO RTL as released.

- **Patch.** ``scripts/eco_patch.py`` builds the patch against the routed
  base, with its spares left out, from the ECO RTL synthesized on the 15 gate
  types of the general islands (``spare_patch_types``). The tie terms use the
  800 MHz patch's cells, which are spare types too.
- **Assignment.** Every cell takes the free spare of its type nearest the place
  where the change wants it: a flop beside the base register that does the same
  job (a second synchronizer stage beside its first), a gate at the centre of
  its connections, or beside its only load. Flops match their clock, and a flop
  that ends a chain is never taken. The gates that the change takes out stay in
  place, their inputs on the nearest spare tie and their outputs open.
- **Repair.** A new connection that breaks 240 ps of slew on placement
  estimates gets a spare BUFx4 halfway between its driver and the new loads, and
  a hold miss at a new flop or moved pin gets a spare hold buffer. The spare
  plan's rule is checked again with these buffers.
- **Routing.** The touched nets are routed on M2 to M5 in a session read from
  DEF, in which every other net, clock nets included, is special wiring. A
  touched net keeps its own wiring above M5 and its M5 jogs between two of its
  kept vias, and the router reaches that wiring through block pins placed where
  it lands outside a macro. The new wiring and the kept wiring are spliced into
  the patched DEF. Fillers and decaps stay, since the base layers count them.
- **Checks.** The nets whose wiring differs from the ECO-ready base must be
  exactly the patch's (``def_wiring.py diff``), the masks that differ must lie
  on M5 and below (``scripts/gds_layers.py``), and the sign-off's frozen check
  holds the base layers, the clock tree, the pins, the outline, and M6 to M9
  with V5 to V8.

The four new registers are spare flops under spare names. A metal change cannot
rename an instance without leaving the base layers' record, so the names stay,
and the proof's copy of the netlist renames the four spares by the stage's
register map (``reports/register_map.txt``). The crossing entry of
``CONTROL.edge_order`` names the spare that took ``CONTROL[8]``.

On the mended RTL's ECO-ready base (r37) the patch and its repair take 102
spares, 20 MAJx2 among them for the 20 tie terms and 5 BUFx4 for slew, and
262 nets are rerouted. The table gives the first metal-only ECO (r25).

.. list-table:: The metal-only ECO on the spares (r25)
   :header-rows: 1

   * - Part
     - Spares
   * - Tie terms of the 24 compare sites
     - 24 MAJx2, 24 NOR2x1, 16 OR2x2, 1 INVx1
   * - Lane entries
     - 4 BUFx4
   * - Header copy and its enable
     - 1 SDFHx4, 6 gates
   * - ``CONTROL[8]``, write decode, port buffer
     - 1 SDFHx1 on ``fabric_clk``, 9 gates
   * - Synchronizer
     - 2 SDFHx1 on ``core_clk``, 2 gates
   * - Read-back
     - 25 gates
   * - Slew repair
     - 6 BUFx4

Power-recovered revision
------------------------

The power-recovered revision (``ocarina_frc-lp``, ``make GRADE=lp``, in
``build/lp``) is the base RTL with ``eco/low_power.patch`` applied to a copy,
laid out as an ECO-ready base at 800 MHz: the 60 key-bit registers are kept,
the spares follow the ECO-ready base's plan, and the outline, macros, 387 pins
and feed points are release 1.0's. It gates the clock of every macro and of
every register bank of 16 flops or more whose next-state condition is false on
at least a quarter of the workload's cycles. Its ports behave exactly as the
base's, cycle for cycle. The edge-order change goes onto its spares as a
metal-only ECO (``ocarina_frc-lp-metal-eco``, in ``build/lp/eco``), by the
stages of the ECO-ready base's, from the ECO RTL with both patches applied
(``eco/low_power.patch``, then ``eco/edge_order.patch``).

Gates are placed by measurement. Run r29 measured each macro's select duty and
each register group's next-state duty on the workload before any layout, and
run r32 measured the gates as built: 17 macro gates and 42 bank gates on 2,169
flops, with a predicted saving of 30.10 mW on the workload (28.82 mW from the
macros' clock pins, 1.28 mW from the registers' clock pins, less the gates' own
power and the macro clock buffers). The insertion select has since lost its
held-head registers, and the emitter's bottom corners grew from 13 to 17 bits,
so the revision now has 38 bank gates on 2,101 flops. The table gives the
gates as they stand, with the duties that r32 measured.

Macro clock gates
~~~~~~~~~~~~~~~~~

In the power-recovered revision every SRAM wrapper gates its own macro's
clock. The wrapper keeps its name, ports and macro instance ``u_macro``, and
gains two inputs, ``clock_enable`` and ``test_enable``. Its gate
``u_clock_gate`` is the kit's ICGx1 behind ``frc_clock_gate``, and the clock
tree puts the macro's BUFx16f between the gate and ``u_macro``. The test
enable is ``scan_en``, so every macro clocks in ``shift`` as before.

The per-cycle select stays on the macro's ``ce_in``. The gate enable only has
to be high on every edge where the select is high, and it is built from
registers alone: state registers, registered selects and pointers. Where
they are registers of the insertion select or the ordering window (a table's
``table_done`` and ``window_empty``), the paths into the gate's enable start
at a recurrence's registers, so they are in every margin list that the
recurrences have, and the routed layout's site report judges them. Where a
select is itself a decode of registers, as in the vertex staging, the select
serves as the enable.

A gated macro keeps its read data over a closed edge, while an ungated one
drives X after a deselected edge in the simulation model. Read data is only
used under flags that a selected read sets, so the ports do not see the
difference.

.. list-table:: Gate enables
   :header-rows: 1

   * - Macro
     - Gate
     - Enable
     - Why every selected edge is enabled
   * - Lane bucket
     - ``g_lane[n].u_lane.u_bucket.u_clock_gate``
     - ``ST_LOAD`` with ``load_valid``, or ``ST_SORT`` with the sort's bucket
       read or write select, or the prefetch queue's read
     - A load writes only in ``ST_LOAD`` with ``load_valid``. The sort selects
       the bucket only through its registered ``read_select`` and
       ``write_select``. Outside load and sort the select is the queue's read,
       which decodes its fill level, its reads in flight and its read pointer.
   * - Lane table A
     - ``g_lane[n].u_lane.u_table_a.u_clock_gate``
     - in a pass, ``!table_done`` while A is read and ``!window_empty`` while
       A is written; in ``ST_SORT``, the sort's read or write select of A
     - The insertion select reads only in the pass's first cycle or while its
       stream runs, and ``table_done`` is low in both. The window writes only
       an entry it holds, and its high slot is never valid without its low
       slot (``window_empty`` is the low slot's valid, inverted).
   * - Lane table B
     - ``g_lane[n].u_lane.u_table_b.u_clock_gate``
     - as table A, with the read and write roles swapped by ``read_b``
     - as table A
   * - Output buffer bank k
     - ``u_trap_merge.g_bank[k].u_buffer.u_clock_gate``
     - ``stage_valid`` with the write pointer on bank k, or a queue that is
       not empty with the read pointer on bank k
     - A write needs a valid staging register and goes to the write pointer's
       bank. A read needs a queue that is not empty and goes to the read
       pointer's bank.
   * - Vertex staging k
     - ``u_xform.g_stage[k].u_stage.u_clock_gate``
     - the macro's select, a write from ``t2`` or a read by the edge builder's
       slot reader
     - The enable is the select.
   * - Placement stack
     - ``u_expander.u_stack.u_clock_gate``
     - a valid place item, or a valid pop item in its first step, while the
       expander is not stopped
     - A push and a pop's read are selected only under these conditions, and
       then only when the depth neither overflows nor underflows.

Each wrapper asserts the rule on every rising edge of its clock
(``selected_edge_clocked``: ``ce`` implies ``clock_enable`` or
``test_enable``), and the testbench runs with assertions on.

Duty
^^^^

On the workload run (40,352 core cycles from reset to the end of the run,
3 swaths) the duties of the 17 enables add up to 3.45, so on an average cycle

Register-bank clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank gate is a ``frc_clock_gate`` named ``u_<bank>_gate``, with its
output ``<bank>_clock`` and ``scan_en`` on its test enable, so scan shift and
capture clock every flop as before. The bank's registers sit in an
``always_ff`` on that clock with their statements unchanged. The enable is the
bank's whole next-state condition, reset included, so a gated register takes
exactly the values of the ungated one on every cycle. For example, the output
merge's ``swath_records`` count is enabled by ``rst || take_lane || take_end``.
Without ``rst`` a core reset in a cycle with no take would leave the count of
the cut swath in the next end record.

Duty is the share of clock edges with the enable high on the workload run, counted from the release of the reset
(40,327 core_clk and 10,082 fabric_clk edges). Lane gates list lanes 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 14 22 6 14 26 22 12

   * - Bank
     - Registers
     - Width
     - Gate
     - Enable
     - Reason
     - Duty (%)
   * - lane row
     - ``row``, ``read_row``, ``winding``
     - 38
     - ``u_row_gate``
     - ``state == ST_IDLE && row_start``
     - loads once a scanline
     - 0.73 each
   * - lane previous key
     - ``previous_key``
     - 24
     - ``u_previous_key_gate``
     - ``written_valid``
     - loads on a written entry
     - 14.5, 48.9, 13.7, 9.2
   * - emitter event
     - ``event_left``, ``event_continues``, ``event_arrival``, ``event_link``, ``event_top_x``, ``event_bottom_x``
     - 52
     - ``u_event_gate``
     - ``take``
     - loads on a read side (recurrence enable)
     - 14.5, 48.9, 13.7, 9.2
   * - emitter partner
     - ``partner_top_x``, ``partner_bottom_x``, ``partner_top_row``
     - 42
     - ``u_partner_gate``
     - ``event_valid && right_boundary_pair``
     - loads on the right boundary's pair
     - 0.19, 0.02, 0, 0
   * - sort merge output
     - ``out_entry``
     - 128
     - ``u_out_entry_gate``
     - ``take_a || take_b``
     - loads on a merge take in the sort (recurrence enable)
     - 12.1, 13.4, 12.2, 8.1
   * - swath row
     - ``row_y``, ``winding_q``
     - 49
     - ``u_row_gate``
     - ``lanes_reported && !sweep_stop``
     - loads once a scanline
     - 0.73
   * - scanline timer
     - ``scanline_cycles``
     - 32
     - ``u_scanline_gate``
     - ``rst || row_start || (state == SWEEP)``
     - counts in the sweep only
     - 60.2
   * - longest scanline
     - ``stat_longest_scanline``
     - 32
     - ``u_longest_gate``
     - ``rst || ((row_start || sweep_end_q) && timing && (scanline_cycles > stat_longest_scanline))``
     - loads on a new maximum
     - 0.10
   * - trapezoid count
     - ``stat_trapezoids``
     - 32
     - ``u_trapezoids_gate``
     - ``rst || sent_trapezoid``
     - counts sent records
     - 4.02
   * - swath count
     - ``stat_swaths``
     - 32
     - ``u_swaths_gate``
     - ``rst || sent_end``
     - counts end records
     - 0.01
   * - end location
     - ``end_where``
     - 16
     - ``u_end_where_gate``
     - ``overflow_wins || front_wins || headerless || (lanes_reported && row_failed) || (swath_start && (state == IDLE))``
     - loads on an error or a swath start
     - 0.01
   * - end number
     - ``end_number``
     - 16
     - ``u_end_number_gate``
     - ``(swath_start && (state == IDLE)) || headerless``
     - loads on a swath start
     - 0.01
   * - merge staging
     - ``stage_data``
     - 128
     - ``u_stage_gate``
     - ``take_lane || take_end``
     - loads on a take
     - 4.02
   * - merge record count
     - ``swath_records``
     - 16
     - ``u_records_gate``
     - ``rst || take_lane || take_end``
     - counts takes
     - 4.03
   * - merge capture
     - ``capture_data``
     - 128
     - ``u_capture_gate``
     - ``read_pending``
     - loads on a buffer read
     - 4.02
   * - sent end record
     - ``sent_code``, ``sent_where``
     - 20
     - ``u_sent_gate``
     - ``trap_last``
     - loads on an end record
     - 0.01
   * - placement offset
     - ``offset_x``, ``offset_y``
     - 60
     - ``u_offset_gate``
     - ``rst || swath_clear || do_push || pop_load``
     - loads on a place or pop
     - 2.29
   * - beat index
     - ``beat_index``
     - 16
     - ``u_beat_gate``
     - ``rst || take``
     - counts input beats
     - 7.55
   * - AHB read data
     - ``read_data`` (``hrdata``)
     - 32
     - ``u_read_gate``
     - ``!rst_n || read_start``
     - loads on a read (fabric_clk)
     - 0.10
   * - status hold
     - ``hold``
     - 163
     - ``u_hold_gate``
     - ``link_rst | (launch & ~core_rst)``
     - loads on a transfer launch
     - 8.34
   * - end record hold
     - ``hold_code``, ``hold_where``
     - 20
     - ``u_end_hold_gate``
     - ``launch``
     - loads on a transfer launch
     - 8.33
   * - end record pending
     - ``pending_code``, ``pending_where``
     - 20
     - ``u_end_pending_gate``
     - ``(reclaim & hold_error) | (~launch & ~pending_error & end_error)``
     - loads on an error that waits
     - 0
   * - status snapshot
     - ``snapshot``
     - 163
     - ``u_snapshot_gate``
     - ``fabric_rst | capture``
     - loads on a capture (fabric_clk)
     - 33.3

The whole ``hold`` and ``snapshot`` bundles are gated, their error and phase bits included. ``pending_code`` shares
the always block and the condition of ``pending_where``, so it is gated with it.

Two bank gates in each lane take their enable from an ordering recurrence:
``u_event_gate`` (``take`` decodes the insertion select's new-piece compare) and
``u_out_entry_gate`` (``take_a || take_b`` decodes the sort merge's head
compare). Their paths start at the recurrences' registers, so they are in every
margin list, and the routed layout's site report judges every lane gate's
enable beside the compare sites. The gate of ``previous_key`` also clocks a
key-bit register (``previous_key[8]``), whose D logic is unchanged. The register block's ``error_where`` is not gated,
because its condition includes a core-domain signal and a gate on
``fabric_clk`` takes its enable from that domain only.

The testbench compares three gated banks with ungated copies of their registers
on every edge (``swath_records``, ``hold`` and ``previous_key``), and an enable narrowed by one term fails it. The reset bench
(``tb/reset_gate``) asserts the core reset with records waiting and a header
offered in the first cycle after, and fails on a count register whose gate
leaves the reset out.

Clock tree
~~~~~~~~~~

An ICGx1 cannot drive a macro clock pin (25 fF, 60 ps clock slew limit). The
tree step therefore takes each gated macro's gate off the tree with the macro's
clock pin, and after the register tree is built places the gate just outside
the macro's halo with the macro's BUFx16f beside it, gate to buffer to macro.
The gate's clock input hangs on the input net of one of the three leaf buffers
nearest it whose arrival lies near the median leaf, or of the buffer above that
leaf, whichever lands the macro pin nearest the median after the measured
delay of gate and buffer. This branch is taken only where the settings set
``sram_clock_gates`` (``flow/config_lp``), so the released layouts rebuild
unchanged. Once the gates are placed, every gate's test enable hangs on the
nearest leaf buffer of the ``scan_en`` tree, because the buffers that
placement's repair had put between the port and the gates were left far from
gates beside the macros. ``scripts/macro_gates.tcl`` checks that every macro
clock pin traces back through buffers to its own wrapper's gate.

The layout keeps the ECO-ready base's spare plan, with two groups placed for
this netlist: the read-back group at (212, 196) um, where the change's
read-back gates want to sit, and four AND2, two OR2 and two NOR2 more in the
group at ``ahb_hwdata[8]`` for the change's CONTROL write decode
(``flow/config_lp``, run r34).
