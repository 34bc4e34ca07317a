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

Views
-----

The hand-off views are built by ``make handoff`` from a clean checkout, a
target that is completed together with the layout. It writes the base revision to
``build/handoff/base`` and the ECO revision to ``build/handoff/eco``, with the
same file names in each.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``ocarina_frc.gds``
     - merged with the kit's cell layouts, with the SRAMs left as abstracts because the kit ships no layout for them
   * - LEF
     - ``ocarina_frc.lef``
     - outline, pins, routing blockages on M1 to M7, supply pins on M9
   * - Liberty
     - ``ocarina_frc_SS.lib``, ``ocarina_frc_FF.lib``
     - one per corner, from the routed block in ``func``
   * - Netlist
     - ``ocarina_frc.v``
     - final netlist, scan stitched
   * - SPEF
     - ``ocarina_frc_SS.spef``, ``ocarina_frc_FF.spef``
     - maximum RC with SS, minimum RC with FF
   * - SDC
     - ``ocarina_frc_func.sdc``, ``ocarina_frc_shift.sdc``
     - one per mode

Figures that rest on the SRAMs' timing are estimates, because the kit gives
the SRAMs only a typical view.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Clock
     - Budget in ``func``
   * - Shape input
     - ``shape_tdata[127:0]``, ``shape_tvalid``, ``shape_tlast`` in, ``shape_tready`` out
     - west
     - ``core_clk``
     - 625 ps in and out
   * - Trapezoid output
     - ``trap_data[127:0]``, ``trap_valid``, ``trap_last`` out, ``trap_ready`` in
     - east
     - ``core_clk``
     - 500 ps in and out
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` out
     - north, over the west 60 um
     - ``fabric_clk``
     - 2.0 ns in and out
   * - Fabric clock and reset
     - ``fabric_clk``, ``fabric_rst_n``
     - north, over the west 60 um
     - ``fabric_clk``
     - ``fabric_rst_n`` as an AHB input
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - south, 123.4 um from the west core edge
     -
     - ``core_rst_n`` asynchronous
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - south
     - both, 10 ns
     - ``shift`` only

The budgets are the delay outside the block, and the block meets them at both
corners. The fetch unit sits far from the block, so the shape input gets half
the period, and the rasterizer abuts it on the east.

Clocks
------

``core_clk`` runs at 1.25 ns and ``fabric_clk`` at 5.0 ns, and the two are
asynchronous. The block's own core clock tree keeps insertion at 350 ps or
less and skew within 80 ps at every register and macro clock pin. Port delays
count from the mean clock arrival at the block's registers, because
neighbouring slices and rasterizers exchange data flop to flop on a clock that
the top balances. The top tree must therefore balance the blocks at their
registers rather than at their clock pins, using the insertion delay that the
Liberty views give.

Resets
------

``core_rst_n`` is active low and may be asserted at any time. It is
synchronized inside the block, and ``core_clk`` must run while it is asserted.
``fabric_rst_n`` is the AHB ``HRESETn``. It must be released synchronously to
``fabric_clk``, and it is used directly, so a transfer in the first cycle after
its release is served.

A core reset drops any swath in progress and holds ``shape_tready`` and
``trap_valid`` low, while the registers keep their values. The chip must reset
the fetch unit and the rasterizer together with the core, because a core reset
restarts both streams. After it, the first beat that the block takes must be a
swath header, and the rasterizer discards a swath that had no end record. A
fabric reset alone resets the registers and the AHB slave and lets a running
swath finish.

Crossings
---------

Every crossing is inside the block. The enable and the ECO's edge-order bit go
from the fabric to the core through two-flop synchronizers, the counters and
status come back by a request and acknowledge handshake, and each reset is
synchronized into the other domain. The constraints bound every crossing path
to one core clock period and cut hold between the clocks. The top needs no
constraint of its own for them.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are on ``core_clk`` and
chain 15 on ``fabric_clk``, with no lockup latches. In ``shift`` the tester
drives both clocks at 10 ns with ``scan_en`` high. ``scan_out`` is held low
unless ``test_mode`` is high, and both must be low in functional operation.
``scan_en`` drives its own buffer tree and the test enables of the clock gates.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with pins on the block's M9 straps.
M8 and M9 carry power only. The block is analysed with each rail's bumps on a
50 um grid, the rails offset by 25 um, each bump a 16 um pad. The static drop
limit is 2% per rail at SS, and this block takes the whole of it as one flat
level. If the chip gives each level a share, the block's share must be agreed
and the block checked against it.

Status
------

The layout is in progress, and the views above are not built yet.
