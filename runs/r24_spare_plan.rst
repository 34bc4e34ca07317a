r24: the spare plan of the ECO-ready base
=========================================

Release 1.0's base cannot take the edge-order change in metal: it has no spare
cells, and synthesis dropped the 64 key-bit registers (bit 8 of the lane keys,
the leaving bit) because no base logic reads them. Before laying out an
ECO-ready base, the cells that the change still needs once those registers are
kept were listed, and the spares sized from that list. Figures are from commit b65427d
(``make GRADE=spare``, build folder ``build/spare``).

Keeping the key-bit registers
-----------------------------

Synthesis reads the 64 register names from ``eco/key_registers.txt`` and keeps
them beside every register it keeps anyway (``SYNTH_KEEP_REGISTERS``; see
tools/README.rst for the command). Their next-state logic is the same in the
base and ECO RTL, since a key loads with its entry, so the base layout holds
them with their data gates and the change no longer adds them. The RTL, the
constraints and the other synthesis settings are those of the base.

.. list-table:: Synthesis of the base RTL
   :header-rows: 1

   * - Figure
     - Base (release 1.0)
     - ECO-ready base
   * - Registers
     - 22,518
     - 22,582
   * - Cells
     - 93,071
     - 96,050
   * - Cell area (um2)
     - 34,660.8
     - 35,031.8
   * - Worst slack on the synthesis estimate (ps)
     - −161.4
     - −185.1
   * - Total negative slack on the estimate (ns)
     - −63.0
     - −7.1

The 64 registers and their data gates account for about 210 cells (the
all-layer ECO copied 2.3 gates a register on average). The other 2,770 cells
come from how synthesis mapped the rest of the block once the list was given:
its estimate moved from −63.0 ns to −7.1 ns of total negative slack for 1.1%
more area. Run r30 later traced it to the order in which synthesis takes the
gates, which any change to its input draws anew, and not to the kept
registers. The layout meets every target with this netlist (r25).

What the change still needs
---------------------------

``scripts/eco_patch.py`` ran on the routed ECO-ready base with its spares left
out (``--spares 'spare_*'``), against the ECO RTL synthesized on the patch
types alone (below). The patch is 115 cells, 35 moved pins and 4 gates taken
out, checked equal to the ECO synthesis on 4,096 random states (24,907 points,
none differ).

.. list-table:: Cells of the change
   :header-rows: 1

   * - Part
     - Cells
   * - Tie terms of the 24 compare sites
     - 24 MAJx2, 24 NOR2x1, 16 OR2x2 (shared by the two sites that compare the same first key), 1 INVx1
   * - Edge-order buffer at each lane's entry
     - 4 BUFx4
   * - Header copy of ``edge_order`` and its enable
     - 1 SDFHx4, 6 gates
   * - ``CONTROL[8]``, its write decode and write-data port buffer
     - 1 SDFHx1 (fabric clock), 9 gates with 1 BUFx4
   * - Two-flop synchronizer
     - 2 SDFHx1 (core clock), 1 AND2x2, 1 NOR2x1
   * - Read-back of ``CONTROL[8]`` into ``read_data[8]``
     - 25 gates, 13 of them AND2x2 of the address decode
   * - Repair (r25)
     - 6 BUFx4 for slew

Every type is already a spare type: the tie terms use the cells of the
800 MHz patch, and the cones come from a synthesis of the ECO RTL restricted to
15 patch types (``spare_patch_types`` in ``flow/config_spare``). The read-back
is larger than at 800 MHz (13 cells) because the restricted synthesis rebuilt
the address decode from AND2 gates, where the base's own decode nets could not
be reused. The header's flop must be strong (M2): at 800 MHz an SDFHx1 there
gave 0.365 ns of slew at the far lane buffers.

Spare plan
----------

The rule is that the change and its repair use at most half of each type
that lies within ``spare_reach`` (50 um) of a patch cell's place, counting
every patch cell of that type whose place lies within the same distance. A
place is where the change wants the cell: beside the base register that does
the same job for a flop, the centre of its connected pins for a gate, beside
its only load for a gate with one. ``flow/metal_patch.tcl`` checks the rule
before it takes any spare and again with the repair buffers, and fails the
stage on a shortfall (``reports/spare_plan.txt``).

.. list-table:: Spare groups (``flow/config_spare``)
   :header-rows: 1

   * - Group
     - Where
     - Cells each
     - Count
   * - Compare site
     - centre of the site's kept arrival part
     - 4 MAJx2, 4 NOR2x1, 3 OR2x2, 2 INVx1, 1 AO22x1, 2 BUFx2
     - 24
   * - Lane entry
     - centre of the lane's six sites
     - 4 BUFx4, 2 BUFx8
     - 4
   * - Register block
     - beside ``u_regs.control[0]``
     - 42 gates of 12 types, 2 SDFHx1 on ``fabric_clk``
     - 1
   * - Read-back
     - beside ``u_regs.read_data[8]``
     - 32 AND2x2, 12 NOR2x1, 8 AO22x1, 16 others
     - 1
   * - Synchronizer
     - beside ``u_enable_sync.meta``
     - 16 gates with 4 hold buffers, 4 SDFHx1 on ``core_clk``
     - 1
   * - Header
     - beside ``u_swath_ctrl.state[0]``
     - 24 gates with 2 BUFx12f, 2 SDFHx4 on ``core_clk``
     - 1
   * - Write-data port
     - nearest rows to ``ahb_hwdata[8]``
     - 4 BUFx4, 2 BUFx2
     - 1
   * - General island
     - each tile of a 10 x 6 grid over the core
     - 2 NAND2, 2 NOR2, 2 INV, BUFx2, 3 BUFx4, 2 AND2, 2 OR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2, XNOR2, MAJ,
       2 HB1xp67, 1 SDFHx1 on ``core_clk``
     - 60

That is 2,072 spare cells and 407 TIELOx1 cells (at most 12 tied inputs on a
tie), 223.8 um2 of spares. Utilization of the placed core rose from 52.7% to
53.5% against the 52% plan (within its 2 points); the outline is release 1.0's.
The tightest types after repair were AND2x2 (15 needed within reach of the
read-back, 50 free), MAJx2 (6 in lane 1, 16 free) and BUFx4 (6 along the
repaired nets, 16 free).

How the spares are wired
------------------------

- Gates and ties are placed after global placement and held (``dont_touch``),
  every input on a tie of their own group, every output open.
- Flops sit on ``core_clk`` or ``fabric_clk`` before the tree is built, so each
  ends on an ungated leaf and counts in insertion delay and skew. Their D pins
  are tied; they are links of the scan chains, never the last one, and are held
  from the chains' stitching on, but freed while the tree is built (the builder
  stops on a held flop).
- The kept compare nets (``x_first``, ``x_equal``, ``arrival_first``) are held
  against repair, so every site keeps its name (at 1 GHz repair had renamed one,
  r20).

What did not work first
-----------------------

- With the flops free after the tree, repair resized both header SDFHx4 spares
  to SDFHx1 and SDFHx2, and the change had no strong flop left. The flops are now
  held from stitching on.
- The rule failed at 25, 30 and 40 um with groups at the arrival part's driver:
  some arrival nets run 40 to 70 um from driver to compare, and the change wants
  the majority cell at the compare. The site groups went to the centre of the
  net's pins, and the read-back decode lies 45 um from ``read_data[8]`` among
  the address nets, which 50 um covers.
