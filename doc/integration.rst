Ocarina-FRC integration notes
=============================

Ocarina-FRC (``ocarina_frc``) is the shape expander and trapezoid fracturer of
one rasterizer slice, and the chip holds 16 of them. It takes the shape records
of one swath on a 128-bit AXI4-Stream from the fetch unit, flattens cell
references, turns every polygon into exact edges, and sends the filled area of
the swath to its rasterizer as 128-bit trapezoid records on a valid/ready link.
It is one flat hard block in ASAP7 with 17 SRAM macros, clocked at 800 MHz,
with an AHB-Lite slave on the 200 MHz fabric clock. Its ports and registers are
specified in *Ocarina-FRC interface*, and its floorplan, clocking and budgets
in *Ocarina-FRC specification*.

The block comes in two revisions with the same ports, outline and pins. The
base revision orders edges on equal grid x by arrival. The ECO revision adds
``CONTROL.edge_order``, which puts an entering edge ahead of a leaving one. It
is a scripted patch on the routed base, with the clock tree and the macros
unchanged. What differs at the ports and registers is given under Revisions.

The 1 GHz grade is the base revision laid out again with the core clock at
1.0 ns on the same outline and pins, and it has an ECO revision of its own,
the same patch on the grade's routed layout. Both are described under their
own headings below, as are the ECO-ready base and the metal-only ECO on it,
and everything else here is of the two 800 MHz revisions.

The RTL was mended after release 1.3, and every configuration was laid out
again from it (r36) and signed off by a record run (r37). Three things change
for the chip:

- A trapezoid's bottom corner is a 17-bit two's complement value, its low 15
  bits where they were (``trap_data[64:50]`` and ``[49:35]``) and its high bits
  in ``trap_data[34:33]`` and ``[32:31]``, which were zero. It can lie outside
  the lane's strip and outside the swath, and the two bottom corners can cross,
  so the rasterizer must fill only the scanlines ``[top, bottom)`` and take
  nothing from the width at the bottom. Every record whose sides stay in their
  strip is bit for bit what it was.
- ``trap_valid`` and ``trap_last``, like ``shape_tready``, are low from the
  first cycle of a core reset; each is its register ANDed with the
  synchronized reset.
- A lane with 256 live pieces, new ones included, finishes a scanline in 265
  cycles with the output taking its records.

The ports, outline, pins, bump grid and supply layers are those of release 1.0
in every configuration. Where a figure below names a run before r36, it is
that of the RTL before the mends, and the README's tables give the figures of
r37. A figure marked *estimate* rests on the SRAMs' timing model, which the kit
gives for the typical corner only.

Ports and pins
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Layer
     - Pins
   * - Shape input
     - ``shape_tdata[127:0]``, ``shape_tvalid``, ``shape_tlast`` in, ``shape_tready`` out
     - ``core_clk``
     - west
     - M4
     - 131
   * - Trapezoid output
     - ``trap_data[127:0]``, ``trap_valid``, ``trap_last`` out, ``trap_ready`` in
     - ``core_clk``
     - east
     - M4
     - 131
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` out
     - ``fabric_clk``
     - north, over the west 60 um of the core
     - M5
     - 87
   * - Fabric clock and reset
     - ``fabric_clk``, ``fabric_rst_n``
     - ``fabric_clk``
     - north, with the AHB pins
     - M5
     - 2
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     -
     - south
     - M5
     - 2
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - both
     - south
     - M5
     - 34
   * - Supply
     - ``VDD``, ``VSS``
     -
     - over the whole block
     - M8, M9
     - mesh straps

The LEF (``ocarina_frc.lef``) gives the outline, every pin shape and a
blockage over the whole outline on each layer that the block uses, M1 to M9,
so the top routes nothing across the block. The supply pins are the block's
own mesh straps on M8 and M9. The top connects to the M9 straps from above,
where the IR analysis places the bumps (see Bumps and IR drop).

.. list-table:: Outline and pin places
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 330.966 x 222.48 um, 73,633 um2
     - ``flow/config``, r07
   * - Core
     - 326.646 x 218.16 um, 2.16 um inside the die on every side
     - ``flow/config``
   * - ``core_clk``
     - 123.44 um from the west core edge, at the south mouth of lane channel 1
     - ``flow/floorplan.tcl``
   * - ``core_rst_n``
     - 2 um east of ``core_clk``
     - ``flow/floorplan.tcl``
   * - Scan pins
     - along the south edge, chain 15 westmost, then chains 0 to 14 from west to east, with ``scan_en`` and ``test_mode`` between chains 6 and 7
     - ``flow/floorplan.tcl``
   * - Mesh straps
     - 1.6 um wide, one ``VDD`` and ``VSS`` pair every 5.4 um
     - ``flow/config``

The shape and trapezoid pins take the whole west and east edges, so the fetch
unit's bus arrives from the west and the rasterizer abuts on the east. The
ECO revision keeps the base's pins and outline, which its sign-off checks,
and the two revisions' LEF views are the same file.

Clocks
------

``core_clk`` runs at 1.25 ns and ``fabric_clk`` at 5.0 ns, and the two are
asynchronous. The block has its own tree for each. The core clock tree keeps
insertion at 350 ps or less and skew within 80 ps at every register and macro
clock pin, at both corners.

Neighbouring slices and rasterizers exchange data flop to flop on a core
clock that the top balances. The port budgets therefore count from the mean
clock arrival at the block's registers, and the top tree must balance the
blocks at their registers rather than at their clock pins. The figures below
are what the top balances against.

.. list-table:: Clock arrival
   :header-rows: 1

   * - Figure
     - Base, SS
     - Base, FF
     - ECO, SS
     - ECO, FF
   * - ``core_clk`` insertion, latest register or macro clock pin (``make check-clock``)
     - 256.0 ps
     - 166.9 ps
     - 255.9 ps
     - 166.9 ps
   * - ``core_clk`` skew (``make check-clock``)
     - 24.6 ps
     - 17.1 ps
     - 24.3 ps
     - 16.6 ps
   * - ``core_clk`` mean arrival at the registers (hand-off SDC)
     - 233.6 ps
     - 152.0 ps
     - 233.9 ps
     - 152.1 ps
   * - ``core_clk`` earliest and latest sink in the Liberty view
     - 214.4 and 247.2 ps
     - 139.9 and 160.9 ps
     - 214.4 and 247.1 ps
     - 139.9 and 160.8 ps
   * - ``fabric_clk`` skew (``make check-clock``)
     - 6.5 ps
     - 7.3 ps
     - 6.5 ps
     - 7.3 ps
   * - ``fabric_clk`` earliest and latest sink in the Liberty view
     - 141.4 and 150.9 ps
     - 99.0 and 107.4 ps
     - 141.6 and 151.5 ps
     - 99.1 and 108.1 ps

All of them are estimates, since the SRAMs' clock pins count among the sinks.
The Liberty figures are taken at the smallest input slew. The SRAMs' clock
pins hang on register leaves of the tree, so they fall inside the registers'
spread. The ECO revision keeps every clock-tree cell of the base and adds its
68 new flops on existing leaves, which moves the mean arrival by 0.3 ps at SS.

Port timing
-----------

The budgets are the delay outside the block, counted from the mean clock
arrival at the registers. The block meets them at both corners with the
driver and load below. What is left inside is the period less the budget and
the 40 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside, in and out
     - Left inside
   * - ``shape_*``
     - ``core_clk``
     - 625 ps
     - 585 ps
   * - ``trap_*``
     - ``core_clk``
     - 500 ps
     - 710 ps
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 2.0 ns
     - 2.96 ns
   * - ``scan_in[14:0]`` in ``func``
     - ``core_clk``
     - 625 ps
     -
   * - ``scan_in[15]`` in ``func``
     - ``fabric_clk``
     - 625 ps
     -
   * - ``core_rst_n``
     - asynchronous
     - none, bounded to one ``core_clk`` period inside
     -
   * - Every input
     -
     - driven by ``BUFx4_ASAP7_75t_L``
     -
   * - Every output
     -
     - 4 fF of load
     -

The fetch unit sits far from the block, so the shape input gets half the
period. Inputs are captured and outputs launched by registers next to their
pins, except for ``trap_ready``, which drives the output register's enable
through the skid buffer's select, and the AHB address-phase inputs, which
feed the response registers directly. Both use the whole time left inside.

The Liberty views hold the inside part of each budget. Every timed input has
a setup and a hold arc against its clock pin, and every timed output a
clock-to-output arc, and each arc counts from the clock port, with the block's
tree inside it. The top adds its own driver, wires and outside logic to these
arcs. The setup and hold values include the block's derates (5% on cells and
wires, 10% on the SRAMs). The clock-to-output arcs and the clock tree paths do
not, so the top's own cell derate must cover them, and the top must not derate
the models' checks a second time.

.. list-table:: Liberty views, base revision
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``shape_tvalid`` setup at SS, with the block's derates
     - 118.1 ps
     - r08 views, estimate
   * - ``shape_tvalid`` setup at SS, without them
     - 93.2 ps
     - r08 views, estimate
   * - Cell area in the models (the outline is given by the LEF)
     - 37,795 um2
     - r08 views

These three figures were read from the views of r08's layout, which the
release run rebuilt unchanged, and were not read again from its views.

The models have no input driver, so the top counts its own driver and wire
into each port. They keep the case analysis of ``func`` and the exceptions on
``core_rst_n``, but not the bounds and hold cuts between the two clocks.
``fabric_rst_n`` therefore has arcs against ``core_clk`` and ``core_rst_n``
against ``fabric_clk``, both ending at reset synchronizers in the block. The
top must treat the two clocks as asynchronous, as the block does. Scan shift
has no model, and is timed on the netlist and SPEF with
``ocarina_frc_shift.sdc``.

The untimed ports are the clocks, ``scan_en``, ``test_mode`` and
``scan_out``, which case analysis holds in ``func``, the constant outputs
``ahb_hreadyout`` and ``ahb_hresp``, and the unread inputs listed in the
sign-off configuration. ``core_rst_n`` has no hold arc, because its hold check
is cut. Note that ``ahb_hwdata[8]`` is unread in the base revision and has no
arc in its views, while the ECO revision reads it. The top must time it like
the other AHB inputs.

.. list-table:: Worst slack inside the block, release run r13 (estimates)
   :header-rows: 1

   * - Mode and corner
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - ``func``, SS
     - +115.3 ps
     - +34.0 ps
     - +115.3 ps
     - +34.1 ps
   * - ``func``, TT
     - +298.8 ps
     - +20.8 ps
     - +277.6 ps
     - +20.6 ps
   * - ``func``, FF
     - +353.3 ps
     - +12.0 ps
     - +336.9 ps
     - +11.7 ps
   * - ``shift``, SS
     - +7,062.7 ps
     - +34.0 ps
     - +7,062.3 ps
     - +34.1 ps
   * - ``shift``, FF
     - +7,225.7 ps
     - +12.0 ps
     - +7,225.1 ps
     - +11.7 ps

Resets
------

Both resets are active low, and both must be asserted at power-up, because
only ``fabric_rst_n`` resets the registers and ``ahb_irq``. The sequence below
is the one that ``make check-reset`` runs on the final netlist from an unknown
state. With it, every control output is known after reset, in both revisions
(r13). Shorter
resets have not been checked.

.. list-table:: Power-up sequence
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Run both clocks, with ``core_rst_n`` and ``fabric_rst_n`` low and ``scan_en`` and ``test_mode`` low.
   * - 2
     - Release ``fabric_rst_n`` just after a ``fabric_clk`` rising edge, after 4 or more ``fabric_clk`` cycles.
   * - 3
     - Release ``core_rst_n`` after 16 or more ``core_clk`` cycles, at any time relative to the clock.
   * - 4
     - Write ``CONTROL`` with the enable, the interrupt enables and, in the ECO revision, ``edge_order``, all in one write.
   * - 5
     - Offer the first swath header. It is taken once the core has seen the enable for 4 ``core_clk`` cycles.

The status registers follow the core's values within 16 ``fabric_clk`` cycles
of the later release.

``core_rst_n`` may be asserted at any time. It passes a two-flop synchronizer,
so the core is in reset from the second ``core_clk`` edge after the pin falls
until the second edge after it rises, and ``core_clk`` must run while it is
low. ``fabric_rst_n`` is the AHB ``HRESETn``. It must be released
synchronously to ``fabric_clk``, and it is used directly, so a transfer in the
first cycle after its release is served. Only its copy into the core is
synchronized.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - Core
     - Any swath in progress is dropped, and ``shape_tready`` and ``trap_valid`` stay low. The registers keep their values and stay accessible, ``STATUS.core_reset`` reads 1, and the counters read 0 afterwards. A header offered in the first cycle after the reset is taken within 12 core cycles while the enable stays set (``test=core_reset``).
   * - Fabric
     - The AHB slave and the registers are reset, and ``CONTROL.enable`` with them, so no further header is taken until software sets the enable again, with ``edge_order`` in the ECO revision. A running swath finishes with the settings it copied at its header. The status copies are refilled from the core within 16 fabric cycles.

A core reset restarts both streams, so the chip must reset the fetch unit and
the rasterizer together with the core. After it, the first beat that the
block takes must be a swath header, and the rasterizer discards a swath that
had no end record.

Crossings
---------

Every crossing is inside the block. The enable and the ECO's edge-order bit go
from the fabric to the core through two-flop synchronizers, the counters and
status come back by a request and acknowledge handshake, and each reset is
synchronized into the other domain. The constraints bound every crossing path
to one core clock period and cut hold between the clocks. The top needs no
constraint of its own for them.

Power
-----

Power is measured by the sign-off on the final netlist, at SS in ``func``,
with the activity of the testbench's workload run (``test=workload``), which
keeps the input and the output at full rate. The sign-off adds a fixed 4 mW for
each macro, the figure that the specification's limits set for IR analysis, on
top of the power that the macros' own Liberty views give. Both macro figures
rest on the typical-only SRAM model and are estimates.

.. list-table:: Power on the workload, release run r13
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Total
     - 134.4 mW
     - 134.5 mW
   * - In the 17 macros
     - 107.0 mW, 80%
     - 107.0 mW, 80%
   * - Of that, added at 4 mW a macro
     - 68 mW
     - 68 mW
   * - Cells, clock tree and wires
     - 27.4 mW
     - 27.5 mW
   * - Clock power
     - 8.2 mW
     - 8.2 mW
   * - Leakage
     - 3.8 mW
     - 3.8 mW
   * - Mean density over the die
     - 1.83 W/mm2
     - 1.83 W/mm2

The cells' share is the total less the macros' figure of the sign-off's
report. The total is the sum of internal (56.4 mW), switching (6.2 mW) and
leakage (3.8 mW) power and the 68 mW added for the macros.

Bumps and IR drop
-----------------

The block was analysed with its supply fed at the chip's bumps, in the plan
given below. Each bump is modelled as its 16 um pad, fed at points along the
M9 straps of its rail under the pad. ``signoff/power_sources.toml`` holds
those points, written from the routed layout by ``make power-sources``. The
top must place its bumps on this grid, or analyse the block again with its
own.

.. list-table:: Bump plan
   :header-rows: 1

   * - Item
     - Value
   * - Grid, each rail
     - 50 um
   * - ``VSS`` bumps
     - on the multiples of 50 um from the die's lower-left corner
   * - ``VDD`` bumps
     - 25 um off the ``VSS`` grid in x and in y
   * - Pad
     - 16 um square
   * - Pads over the die, each rail
     - 35, of which 24 whole and 11 reaching over the die's edge
   * - Feed points
     - every 2 um along each M9 strap of the rail under a pad

.. list-table:: Static IR drop at SS, release run r13
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - ``VDD``
     - 1.43%, 9.04 mV
     - 1.43%, 9.04 mV
   * - ``VSS``
     - 1.49%, 9.37 mV
     - 1.49%, 9.37 mV
   * - Worst place, both rails
     - the placement stack macro (``u_front_end.u_expander.u_stack.u_macro``)
     - the same
   * - Limit, each rail
     - 2%, 12.6 mV at 0.63 V
     - 2%
   * - Left for the levels above, if the chip's 2% covers both
     - ``VDD`` 3.56 mV (0.57%), ``VSS`` 3.23 mV (0.51%)
     - the same

The drop rests on the 4 mW taken for each macro, and the worst place is a
macro. The block takes the drop in the table from the bump pads down. The
drop in the bumps, the package and any chip grid above the pads adds to it,
because the levels' drops add. So if the chip's 2% is shared between the
levels, the levels above may take only what the last row leaves, and a
different share must be agreed and the block checked against it.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are on ``core_clk`` and
chain 15, which holds every fabric register, on ``fabric_clk``, so no chain
crosses a domain and there are no lockup latches. The stitcher cuts the core
registers into 15 strips of equal count, so chains 0 to 14 differ by one
register at most. Each chain starts at the register nearest its ``scan_in``
pin, and no chain ends on the first stage of a synchronizer.

.. list-table:: Chain lengths in registers, release run r13
   :header-rows: 1

   * - Chain
     - Clock
     - Base
     - ECO
   * - 0, 1, 2
     - ``core_clk``
     - 1,485 each
     - 1,485, 1,485, 1,489
   * - 3
     - ``core_clk``
     - 1,486
     - 1,488
   * - 4, 5, 6
     - ``core_clk``
     - 1,485 each
     - 1,486, 1,491, 1,488
   * - 7
     - ``core_clk``
     - 1,486
     - 1,486
   * - 8, 9, 10
     - ``core_clk``
     - 1,485 each
     - 1,495, 1,501, 1,486
   * - 11
     - ``core_clk``
     - 1,486
     - 1,486
   * - 12, 13
     - ``core_clk``
     - 1,485 each
     - 1,493, 1,486
   * - 14
     - ``core_clk``
     - 1,486
     - 1,501
   * - 15
     - ``fabric_clk``
     - 239
     - 240

The lengths come from the stitcher's record of each build
(``scan_chains.txt`` among the layout's reports), and ``make check-scan``
shifts through every chain with them (2,972 shifts in the base, 3,002 in the
ECO). The ECO revision's 68 new flops take the chain position of their nearest
register of the same clock, so the chains of the two revisions differ, and
test patterns must be made from each revision's own netlist.

.. list-table:: Test-mode settings
   :header-rows: 1

   * - Signal
     - Functional operation
     - Scan shift
   * - ``scan_en``
     - 0
     - 1, which selects every register's scan input and opens every clock gate
   * - ``test_mode``
     - 0
     - 1, which lets ``scan_out`` follow the chains
   * - ``core_clk``, ``fabric_clk``
     - 1.25 ns and 5.0 ns
     - 10 ns each, in phase
   * - ``core_rst_n``, ``fabric_rst_n``
     - as the chip needs
     - held high
   * - ``scan_in``
     - 625 ps budget, reaching only the first register of each chain
     - 2.5 ns budget
   * - ``scan_out``
     - 0
     - 2.5 ns budget

In a shift, the tester changes ``scan_in`` a quarter period after a rising
edge and samples ``scan_out`` a quarter period before the next one, which
gives each side the 2.5 ns of its budget. ``make check-scan`` shifts that way
through all 16 chains of the final netlist. Every link of a chain is a ``QN``
output, so a register at an even position (0 is next to ``scan_in``) holds
its bit inverted, and a chain of odd length gives its bits inverted at
``scan_out``. For example, a bit shifted into a chain of 1,485 registers
appears inverted at its ``scan_out`` after 1,485 clocks.

``shift`` is the only test mode that the constraints time. The project makes
no test patterns, and no capture mode is constrained.

Revisions
---------

.. list-table:: What differs at the ports and registers
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Ports, pins and outline
     - as listed above
     - the same
   * - ``ahb_hwdata[8]``
     - unread
     - written into ``CONTROL.edge_order``
   * - ``CONTROL`` bit 8, ``edge_order``
     - reads 0, writes are ignored
     - read and write, 0 after a fabric reset
   * - Order of pieces on equal key x
     - by arrival
     - with ``edge_order`` set, an entering piece (winding +1) ahead of a leaving one, then by arrival
   * - Trapezoid records
     - as specified
     - with ``edge_order`` set, abutting polygons give one trapezoid where the base gives two, so ``TRAPEZOIDS`` can differ
   * - ``ID``
     - 0x46524301
     - 0x46524301
   * - Cells
     - 110,064 placed
     - 110,354 placed: 294 added and 4 removed, every base cell in place
   * - Hand-off views
     - ``build/handoff/base``
     - ``build/handoff/eco``

With ``edge_order`` at 0, the ECO revision gives the same records as the base.
Both revisions are signed off with the release bars in the release run (r13).

Setting the edge order
~~~~~~~~~~~~~~~~~~~~~~

Software sets ``edge_order`` in the same write as the enable. The core copies
both when it accepts a swath header and holds them for the whole swath, and it
accepts a header only after the synchronized enable has been high for 4 core
cycles. The two bits cross in separate synchronizers and can land a cycle
apart, and that wait lets a bit written with the enable settle before the
header copies it.

.. list-table:: ``CONTROL`` values with both interrupts enabled
   :header-rows: 1

   * - Order
     - Value
   * - By arrival
     - 0x00000007
   * - Entering before leaving (ECO revision)
     - 0x00000107

The 4-cycle wait restarts only when the enable falls. Writing bit 8 alone
while the enable stays 1 can therefore reach the core after a waiting header
has copied the old order. To change the order of an enabled block, we clear
the enable in one write (0x00000006) and set it with the new order in a later
write. A swath that was accepted before keeps the order that it copied, and a
fabric reset mid-swath does not change it either.

The same driver serves both revisions, because the base ignores bit 8. The
``ID`` word is the same in both, but a read of ``CONTROL`` after a write with
bit 8 set tells them apart, because bit 8 reads back 1 in the ECO revision
only.

The 1 GHz grade
---------------

The 1 GHz grade is the base revision's RTL laid out again with ``core_clk`` at
1.0 ns. Its ports, outline, pin positions, macro positions, bump grid and
supply layers are those of the 800 MHz revisions, and so is its LEF. Its
netlist, clock tree and placement are its own, so its cell names, SPEF,
Liberty views and reference pins differ from the base's. It takes the base
RTL, so ``ahb_hwdata[8]`` is unread and ``CONTROL.edge_order`` reads 0, as in
the base. Its ECO revision is described under its own heading.
``fabric_clk`` stays at 5.0 ns. Every port budget stays in ps, since the wires
to the neighbours set them, so the time left inside shrinks by the 250 ps of
period. The core reset and the crossings are bounded to one core period
(1.0 ns), and ``fabric_rst_n`` into the core to 3.0 ns.

The figures are those of the grade's run r18, whose layout the release run
r19 rebuilt with the same sign-off figures. They are estimates where they
involve the SRAMs.

.. list-table:: Clocks and ports of the 1 GHz grade
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion, latest register or macro clock pin (``make GRADE=fast check-clock``)
     - 234.5 ps
     - 155.1 ps
   * - ``core_clk`` skew (``make GRADE=fast check-clock``)
     - 29.1 ps
     - 20.7 ps
   * - ``core_clk`` mean arrival at the registers (hand-off SDC)
     - 213.9 ps
     - 141.1 ps
   * - ``core_clk`` earliest and latest sink in the Liberty view
     - 190.8 and 229.5 ps
     - 126.4 and 151.7 ps
   * - ``fabric_clk`` earliest and latest sink in the Liberty view
     - 126.6 and 135.5 ps
     - 87.7 and 94.7 ps
   * - ``shape_tvalid`` setup arc, at the smallest slews, with the block's derates
     - 69.9 ps
     - 23.2 ps
   * - Time left inside for ``shape_*`` (625 ps outside, 40 ps uncertainty)
     - 335 ps
     - 335 ps
   * - Time left inside for ``trap_*`` (500 ps outside)
     - 460 ps
     - 460 ps
   * - Time left inside for ``ahb_*`` and ``fabric_rst_n`` (2.0 ns outside)
     - 2.96 ns
     - 2.96 ns

The models' cell area is 37,441 um2. The base's ``shape_tvalid`` arc at the
same slews is 123.9 ps at SS.

.. list-table:: Worst slack inside the 1 GHz grade, run r18 (estimates)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func``, SS
     - +39.6 ps
     - +30.4 ps
   * - ``func``, TT
     - +120.9 ps
     - +18.7 ps
   * - ``func``, FF
     - +162.5 ps
     - +12.3 ps
   * - ``shift``, SS
     - +7,056.4 ps
     - +30.4 ps
   * - ``shift``, FF
     - +7,229.3 ps
     - +12.3 ps

The worst setup path at SS runs from ``shape_tvalid`` to the receiver's skid
buffer. The input reaches 262 registers, 256 of them the skid buffer's bits.

.. list-table:: Power, IR drop and scan of the 1 GHz grade, run r18
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload at SS
     - 148.7 mW, 116.3 mW (78%) of it in the macros
   * - Clock power and leakage
     - 8.4 mW and 4.0 mW
   * - Static IR drop at SS, fed at the same bumps
     - ``VDD`` 1.56% (9.84 mV), ``VSS`` 1.62% (10.2 mV), both at the placement stack macro
   * - Left for the levels above, if the chip's 2% covers both
     - ``VDD`` 2.76 mV (0.44%), ``VSS`` 2.40 mV (0.38%)
   * - SLVT share (``make GRADE=fast check-vt``)
     - 5.6% (5,822 of 104,116 cells)
   * - Scan chains
     - 16, of the same lengths as the base: chains 0 to 14 on ``core_clk`` with 1,485 or 1,486 registers, chain 15 on ``fabric_clk`` with 239

The bump feed points are those of ``signoff/power_sources.toml``, which the
grade's own check writes again from its layout and finds unchanged. The
workload runs the same number of core cycles, so it takes 20% less time and
its power is higher, mostly in the macros.

Why the grade's ``shape_tvalid`` arc is shorter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup arc is, roughly, the delay from the pin to the worst register it
reaches, plus that register's setup time, less the clock's arrival there. We
timed the worst path from ``shape_tvalid`` at SS on both routed layouts (the
flow's extraction, releases 1.0 and 1.1):

.. list-table:: Worst path from ``shape_tvalid`` at SS
   :header-rows: 1

   * - Part
     - Base (800 MHz)
     - 1 GHz grade
   * - Pin to the skid buffer's D pin
     - 345.4 ps, 8 cells
     - 236.9 ps, 10 cells
   * - Setup time of the capturing flop
     - 15.9 ps
     - 22.2 ps
   * - Clock arrival at that flop
     - 218.1 ps
     - 190.8 ps
   * - Difference
     - 143.2 ps
     - 68.3 ps

The clock arrives 27 ps earlier in the grade, but the data path is 108 ps
shorter, and that decides it. In the base, the decode of ``shape_tvalid``
into the skid buffer's load enable drives 42 loads from one BUFx4 (70 ps) and
ends in an AO332 (74 ps), and hold repair put a BUFx4 between the pin and its
input buffer (31 ps) and another before the D pin (33 ps). The grade's synthesis for
1.0 ns built the same decode from SLVT gates, split the enable into buffers of
19 loads (43 ps) with an AO332 of 42 ps, and needed no hold buffer after the
input. The grade's arc is therefore 55 ps shorter at SS (69.9 against
123.9 ps at the smallest slews, with the derates).

The ECO of the 1 GHz grade
--------------------------

The grade's ECO revision is the edge-order patch of the 800 MHz ECO, applied
as a scripted stage to the grade's routed database (``make GRADE=fast
eco-layout``). At the ports and registers it differs from the grade exactly as
the 800 MHz ECO differs from the base (see Revisions): ``ahb_hwdata[8]`` is
written into ``CONTROL.edge_order``, which reads back, is 0 after a fabric
reset, and crosses into the core through its own two-flop synchronizer
(``u_status_cdc.u_edge_order_sync``) beside the enable's. The header copies it
under the same 4-cycle rule, so software sets it as under Setting the edge
order. Its pins, outline, LEF, macros, bump feed points and clock tree are the
grade's. It adds 265 cells and removes 4 (269 of the 300 allowed), and its
netlist, SPEF and Liberty views are its own.

Its figures are those of its record run r22, which the release run r23
rebuilt with the same sign-off figures and byte-identical views. They are
estimates where they involve the SRAMs.

.. list-table:: Clocks, ports and slack of the grade's ECO
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion, latest register or macro clock pin (``make GRADE=fast check-clock-fast-eco``)
     - 234.6 ps
     - 155.1 ps
   * - ``core_clk`` skew (the same check)
     - 29.2 ps
     - 20.7 ps
   * - ``core_clk`` mean arrival at the registers (hand-off SDC)
     - 214.0 ps
     - 141.2 ps
   * - ``core_clk`` earliest and latest sink in the Liberty view
     - 190.8 and 229.6 ps
     - 126.5 and 151.8 ps
   * - ``fabric_clk`` earliest and latest sink in the Liberty view
     - 126.7 and 135.6 ps
     - 87.8 and 94.8 ps
   * - ``shape_tvalid`` setup arc, at the smallest slews, with the block's derates
     - 69.9 ps
     - 23.2 ps
   * - Time left inside for each port group
     - as the grade
     - as the grade
   * - Setup slack, ``func``
     - +37.0 ps (``shape_tvalid`` to the skid buffer)
     - +162.3 ps
   * - Setup slack, ``shift``
     - +7,056.3 ps
     - +7,229.5 ps
   * - Hold slack, both modes
     - +30.0 ps
     - +12.1 ps

The models' cell area is 37,486 um2. The worst tie-break path at SS, through
lane 3's sort merge, has 33.8 ps by the flow's extraction, which the
sign-off's setup figure covers.

.. list-table:: Power, IR drop and scan of the grade's ECO, run r22
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload at SS
     - 148.8 mW, 116.3 mW (78%) of it in the macros
   * - Clock power and leakage
     - 8.4 mW and 4.0 mW
   * - Static IR drop at SS, fed at the grade's bumps
     - ``VDD`` 1.56% (9.84 mV), ``VSS`` 1.62% (10.2 mV), both at the placement stack macro
   * - Left for the levels above, if the chip's 2% covers both
     - ``VDD`` 2.76 mV (0.44%), ``VSS`` 2.40 mV (0.38%)
   * - SLVT share (``make GRADE=fast check-vt-fast-eco``)
     - 5.6% (5,824 of 104,377 cells)
   * - Scan chains
     - 16, with the 68 new flops each ahead of its nearest register of the same clock: chains 0 to 14 on ``core_clk`` with 1,485 to 1,497 registers, chain 15 on ``fabric_clk`` with 240

Every chain keeps the grade's registers in the grade's order, which the ECO's
placement check holds against the grade's chain record, and
``scan_chains.txt`` of ``build/fast/eco/reports`` gives the new order. The
views are in ``build/handoff/fast/eco``.

The ECO-ready base and the metal-only ECO
-----------------------------------------

The ECO-ready base (``ocarina_frc-spare``) is the base revision laid out again
with the 64 key-bit registers kept and 2,072 spare cells, so that the
edge-order change can go in by metal masks alone. At its ports and registers it
is the base: ``CONTROL`` bit 8 reads 0, and the kept registers are read by
nothing but their scan chains. The metal-only ECO (``ocarina_frc-metal-eco``)
is that change made on the spares, and at its ports and registers it is the
ECO revision (see Revisions and Setting the edge order). Both have release
1.0's pins, outline, LEF, macros and bump feed points, and the metal-only
ECO has the ECO-ready base's clock tree and every cell of it in place. Their
views are in ``build/handoff/spare`` and ``build/handoff/spare/eco``.

Their figures come from their record runs (r26) and the views built from the
same layouts. The release run of 1.3 (r27) rebuilt both to the same final DEFs
and gave the same sign-off figures, and the views in these folders are the
ones it wrote. They are estimates where they involve the SRAMs.

.. list-table:: Clocks, ports and slack
   :header-rows: 1

   * - Figure
     - ECO-ready base, SS and FF
     - Metal-only ECO, SS and FF
   * - ``core_clk`` insertion, latest register or macro clock pin (``check-clock``)
     - 240.2 ps, 165.5 ps
     - 240.2 ps, 165.5 ps
   * - ``core_clk`` skew (the same check)
     - 20.5 ps, 22.9 ps
     - 20.4 ps, 22.9 ps
   * - ``core_clk`` mean arrival at the registers (hand-off SDC)
     - 227.8 ps, 150.5 ps
     - 227.9 ps, 150.6 ps
   * - ``core_clk`` earliest and latest sink in the Liberty view
     - 205.3 and 235.0 ps, 133.6 and 161.8 ps
     - 205.3 and 235.0 ps, 133.7 and 161.9 ps
   * - ``fabric_clk`` earliest and latest sink in the Liberty view
     - 125.9 and 134.3 ps, 86.8 and 94.9 ps
     - 126.0 and 135.2 ps, 86.9 and 95.0 ps
   * - Setup slack, ``func``
     - +119.8 ps, +368.6 ps
     - +107.1 ps, +355.6 ps
   * - Setup slack, ``shift``
     - +7,087.7 ps, +7,242.5 ps
     - +7,087.8 ps, +7,242.6 ps
   * - Hold slack, both modes
     - +30.1 ps, +12.1 ps
     - +30.2 ps, +12.1 ps

.. list-table:: Power, IR drop, cells and masks
   :header-rows: 1

   * - Figure
     - ECO-ready base
     - Metal-only ECO
   * - Power on the workload at SS
     - 133.7 mW, 107.0 mW (80%) of it in the macros
     - 133.7 mW, 107.0 mW (80%) of it in the macros
   * - Static IR drop at SS, fed at the bumps
     - ``VDD`` 1.43% (9.04 mV), ``VSS`` 1.49% (9.37 mV), at the placement stack macro
     - ``VDD`` 1.43% (9.04 mV), ``VSS`` 1.49% (9.37 mV), at the placement stack macro
   * - SLVT share (``check-vt``)
     - 1.4% (1,586 of 113,864 cells)
     - the same cells
   * - Scan chains
     - 16: chains 0 to 14 on ``core_clk`` with 1,493 or 1,494 registers, spares included, chain 15 on ``fabric_clk`` with 241
     - the ECO-ready base's chains, by name and order
   * - Masks that differ from the ECO-ready base
     - none
     - V1, M2, V2, M3, V3, M4, V4 and M5 (``ocarina_frc_masks.txt``)

The spare list (``ocarina_frc_spares.txt`` in both folders) gives each spare's
instance, cell, place and orientation, its tie cell, and for a flop its clock
leaf and its chain with the position in it (``chain:position/length``). In the
metal-only ECO's list the 121 spares that the change took read ``used`` in
place of a tie cell. A later metal change at chip level takes free spares from
that list: it must move a gate's inputs off the tie and its output onto the new
net, and a flop's D pin off the tie, and leave every flop's clock and chain as
they are. No spare flop ends a chain, so any of them may become a
synchronizer's first stage. The mask list gives, for each changed layer, the
area drawn only in the ECO-ready base and only in the ECO; these are the masks
that a metal-only change is made on.

The power-recovered base and its metal-only ECO
-----------------------------------------------

The power-recovered base (``ocarina_frc-lp``) is the ECO-ready base with a
clock gate in front of every macro and of 42 register banks (see the
specification's section "Power-recovered revision"). At its ports, registers
and pins it is the base revision, and its metal-only ECO
(``ocarina_frc-lp-metal-eco``) is the ECO revision, so the sections above hold
for both. What differs for the chip is power, and the macros' clock, which now
arrives through each macro's own gate beside it. Both are built and checked;
they are not yet released. Their views are written to ``build/handoff/lp`` and
``build/handoff/lp/eco`` by ``make GRADE=lp handoff``, with a spare list and a
mask list as for the ECO-ready base.

Power by component
~~~~~~~~~~~~~~~~~~

The figures are the sign-off's, on the workload at SS in ``func``, from the
release run of 1.3 (r27) for the ECO-ready base and from the record run of the
power-recovered base (r35). The macro figures rest on the typical-only SRAM
model and are estimates.

.. list-table::
   :header-rows: 1

   * - Component
     - ECO-ready base (r27)
     - Power-recovered base (r35)
   * - Fixed macro power, 4 mW a macro
     - 68.0 mW
     - 68.0 mW
   * - Macro clock pins and macro leakage (the macros' Liberty views)
     - 39.0 mW
     - 9.9 mW
   * - Registers, clock pins and data (sequential cells)
     - 16.5 mW
     - 14.9 mW
   * - Clock tree
     - 7.1 mW
     - 6.6 mW
   * - Other cells (combinational)
     - 3.1 mW
     - 3.0 mW
   * - Total
     - 133.7 mW
     - 102.4 mW
   * - Of the total, leakage of the cells
     - 3.8 mW
     - 4.0 mW

The drop of 31.3 mW is 104% of the 30.10 mW that the gates as built were
predicted to save before layout (r32: 28.82 mW from the macros' clock pins,
1.28 mW from the registers' clock pins, less the gates' own power). The macros'
2.2 mW of leakage stays, so their clock pins draw about 7.7 mW against 36.8 mW.
The register figure holds the registers' data power too; the gates take
1.57 mW off it, against 1.28 mW predicted for their clock pins alone.

Clock of the macros
~~~~~~~~~~~~~~~~~~~

Each macro's clock passes its gate and a BUFx16f beside it. The gate is open
whenever the macro is selected and in ``shift`` (its test enable is
``scan_en``), so scan and the macros' timing at the ports are as before. At SS
the macro clock pins arrive at 217 to 235 ps against a median register arrival
near 245 ps, so up to 30 ps early, within the tree's skew of 29.7 ps at SS and
28.2 ps at FF (``check-clock``), and their clock slew is at most 22 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Power-recovered base, SS and FF
   * - ``core_clk`` insertion, latest register or macro clock pin
     - 246.7 ps, 167.1 ps
   * - ``core_clk`` skew
     - 29.7 ps, 28.2 ps
   * - Setup slack, ``func``
     - +134.7 ps, +350.2 ps
   * - Hold slack, both modes
     - +26.2 ps, +12.2 ps
   * - Static IR drop at SS, fed at the bumps
     - ``VDD`` 0.97% (6.09 mV), ``VSS`` 1.00% (6.30 mV), at the placement stack macro
   * - SLVT share
     - 3.3% (3,716 of 112,677 cells)

Views
-----

``make handoff`` writes the hand-off views of both revisions, those of the
base to ``build/handoff/base`` and those of the ECO to ``build/handoff/eco``,
and checks each set before it ends. It starts from the final databases of the
layout flow and of the ECO, which make builds first where they are missing or
out of date, and takes about three minutes on 4 threads once the layouts
exist. ``HANDOFF_FROM_base`` and ``HANDOFF_FROM_eco`` can name other folders
that hold ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``, for
example copies kept while a layout is being rebuilt. Under ``GRADE=fast`` the
same target writes the grade's views to ``build/handoff/fast`` and those of its
ECO to ``build/handoff/fast/eco`` (``HANDOFF_FROM_fast`` and
``HANDOFF_FROM_fast-eco``).

``make signoff`` builds the views and, once both sign-offs have passed, runs
``make handoff-records``, which adds to each revision's folder a ``records/``
folder, listed in its manifest: the sign-off's verdict line and figures, the
loop proofs of ``make sec``, the proof of the placed netlist against the RTL,
the own checks' results and, for the ECO, its proof against the patched RTL
and its disturbance report. The grade and its ECO get the same records, from
their own sign-offs and checks. It checks that the sign-off judged the same GDS
and final DEF as the views were made from, by checksum.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ocarina_frc.gds``
     - the routed layout merged with the kit's cell layouts, with the SRAMs left as abstracts because the kit ships no layout for them
   * - LEF
     - ``ocarina_frc.lef``
     - outline, signal pins, supply pins on the M8 and M9 straps, and the blockage over the outline
   * - Liberty
     - ``ocarina_frc_SS.lib``, ``ocarina_frc_FF.lib``
     - one timing model per corner, of the routed block in ``func``
   * - Netlist
     - ``ocarina_frc.v``
     - final netlist, scan stitched, without taps, decaps and fillers
   * - Netlist with supply pins
     - ``ocarina_frc_pg.v``
     - the same with every cell's ``VDD`` and ``VSS`` pins and the decaps, for LVS and power-aware simulation
   * - SPEF
     - ``ocarina_frc_SS.spef``, ``ocarina_frc_FF.spef``
     - parasitics of every routed net, one file per corner
   * - SDC
     - ``ocarina_frc_func.sdc``, ``ocarina_frc_shift.sdc``
     - one per mode, readable without the sign-off's own procedures
   * - Manifest
     - ``manifest.txt``
     - size in bytes and SHA-256 checksum of each file above

The corners are SS and FF and the modes ``func`` and ``shift``, as for
sign-off. The LEF is the same file in both revisions, and the GDS, netlists,
Liberty, SPEF and SDC differ.

Every view repeats byte for byte when it is built again at any thread count,
the GDS included, which is written without timestamps. The SS and FF SPEF
files of one revision differ slightly although the kit's rules hold one
model, because the extraction follows the Liberty of its session: 15 nets of
the base and 16 of the ECO differ in some resistances and node capacitances,
by at most 0.75% of a value.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

The GDS and the netlist are the layout flow's own, copied. The layout tool
writes the rest from the final database: the LEF with ``flow/handoff.tcl``,
the parasitics and timing models with ``flow/handoff_corner.tcl``, and the
constraints with ``flow/handoff_mode.tcl``.

Each corner gets a session that loads its own libraries alone, so that no
time of the other corner can leak into its model. The session extracts the
routed wires with the kit's rules, writes the SPEF, and then writes the model
from a copy of ``constraints/func.sdc`` without the ``set_driving_cell`` line.
A model writer that counts the driver into every arc, on the clock ports too,
makes hold at the top look better than it is. On r06 the models came out the
same with and without the driver, apart from rounding, and the copy guards
against a writer that does count it. The kit's extraction rules hold a single
model, so the two SPEF files differ only in the few values noted above, and
the corners differ in their cell libraries.

In ``constraints/`` the port budgets take the mean clock arrival from
``at_mean_arrival``, a procedure of the sign-off command, which an integrator
does not have. The hand-off copies name instead the register clock pin that it
picks on the routed tree, the one nearest the mean at both corners, for
example::

  set outside [list -clock core_clk -reference_pin [get_pins {u_back_end.u_trap_merge.skid_data[1][55]$_DFFE_PP_/CLK}]]

A comment in each file gives the chosen pins with their arrivals and the mean
at each corner. A fixed number would not serve, because the mean arrival moves
between the corners (see Clocks). On the r06 layout, the copies and the
originals gave the same worst setup and hold slack into and out of the ports,
at both corners and in both modes. That comparison was not repeated on r08.

``scripts/check_handoff.py`` then compares the views with the netlist and with
each other, and fails on any of these misses:

- a pin of the LEF or of either Liberty, or a port of either SPEF, that the
  netlist lacks, or a port that they lack, or a direction that differs
- a signal pin off M4 and M5, or a supply pin that does not reach M9
- a GDS whose top cell or outline differs from the LEF's
- a clock pin not marked as a clock, a timed input without a setup and a
  hold arc, or a timed output without a clock-to-output arc, at either corner,
  or arcs that differ between the corners
- a port on no extracted net, or SPEF files with different nets
- an SDC that still needs a sign-off procedure, or that gives a warning or a
  query that matches nothing when it is read on the netlist with the kit's
  Liberty
- a manifest that does not match the files

``make handoff-test`` runs the check on a copy of the LEF in which
``tests/cases/handoff_check/rename_pin.sed`` has renamed ``trap_ready``, and
passes only if the check refuses it.

Not covered
-----------

The supply-pin netlist has not been through LVS or simulation. The comparison
of the hand-off SDC copies with the originals was made on the r06 layout only,
and the Liberty figures of ``shape_tvalid`` and the models' cell area come
from r08's views.
