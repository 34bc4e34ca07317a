r30: where the ECO-ready base's extra cells come from
=====================================================

The ECO-ready base keeps the 64 key-bit registers of ``eco/key_registers.txt``
by name, and its synthesis gave 96,050 cells against 93,071 for the same RTL
without the list (r24). About 210 of those cells are the registers and their
data gates. To find where the other 2,770 came from, the base RTL of commit
b399b79 was synthesized again with the settings of
``make GRADE=spare`` (``constraints/func.sdc``, a recurrence share of 0.25,
4 threads), changing only the list of kept registers and, in the last runs,
the seed of synthesis. The lists were copies of lines of
``eco/key_registers.txt``.

Cause
-----

The extra cells are not a cost of keeping the registers. They are the draw of
the order in which synthesis takes the gates, and any change to its input
draws that order anew. Synthesis documents this as about 2% of the result
either way. Four sets of runs show it:

- An empty list gives the netlist of the run without a list, bit for bit.
  A list that names one register which is kept anyway (``u_regs.control[0]``)
  adds no register and one logic node before mapping, yet gave 97,412 cells,
  more than the full list.
- With two other seeds, the run without a list gave 95,899 and 97,134 cells,
  and the full list gave 96,489 and 92,130. The full list at seed 2 is 941
  cells and 80.9 um2 below the release 1.0 base, with all 64 registers kept.
  Over the three seeds the full list averages 94,890 cells and the run without
  a list 95,368.
- The halves of the list and its five register kinds land anywhere from 380 to
  1,991 cells above the run without a list, with no relation to the number of
  registers that they add, and a half moves lanes that it names no register
  in (the first half adds 711 cells to lane 2 and takes 585 from lane 3).
- Every case repeats exactly. The runs without a list and with the full list
  were made twice and gave identical netlists, and the full list reproduces
  r24's figures.

The intermediate netlists that synthesis writes show the same. Up to the
point where it maps to cells, the full list differs from the run without a
list by 204 logic nodes, the registers' data cones. After mapping the
difference is 404 nodes, and after sizing 1,768. The slack estimate follows the
draw too, not the cell count: the one-name list has the most cells and the
worst total negative slack (−91.3 ns).

.. list-table:: Synthesis of the base RTL (estimate of synthesis, ideal clocks)
   :header-rows: 1

   * - Kept-register list
     - Seed
     - Registers
     - Cells
     - Change
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
   * - none (release 1.0 base)
     - 0
     - 22,518
     - 93,071
     - 0
     - 34,660.8
     - −161.4
     - −63.0
   * - empty file
     - 0
     - 22,518
     - 93,071
     - 0
     - 34,660.8
     - −161.4
     - −63.0
   * - ``u_regs.control[0]`` alone
     - 0
     - 22,518
     - 97,412
     - +4,341
     - 35,176.5
     - −293.2
     - −91.3
   * - full list (ECO-ready base)
     - 0
     - 22,582
     - 96,050
     - +2,979
     - 35,031.8
     - −185.1
     - −7.1
   * - first 32 lines (lanes 0 and 1)
     - 0
     - 22,550
     - 95,062
     - +1,991
     - 34,891.4
     - −240.3
     - −64.9
   * - last 32 lines (lanes 2 and 3)
     - 0
     - 22,550
     - 93,451
     - +380
     - 34,720.3
     - −247.0
     - −104.6
   * - ``previous_key``, ``stage_key``, ``written_key`` (12)
     - 0
     - 22,554
     - 94,396
     - +1,325
     - 34,794.9
     - −243.8
     - −75.5
   * - ``u_insert.held_key`` (4)
     - 0
     - 22,522
     - 94,222
     - +1,151
     - 34,825.0
     - −162.2
     - −31.9
   * - ``u_new.key`` (16)
     - 0
     - 22,530
     - 94,954
     - +1,883
     - 34,913.3
     - −131.4
     - −8.3
   * - ``u_merge.a_key``, ``b_key`` (24)
     - 0
     - 22,542
     - 94,055
     - +984
     - 34,842.2
     - −152.4
     - −11.1
   * - ``u_window.hi_key``, ``lo_key`` (8)
     - 0
     - 22,546
     - 94,406
     - +1,335
     - 34,870.9
     - −117.2
     - −17.4
   * - none
     - 1
     - 22,518
     - 95,899
     - +2,828
     - 34,959.1
     - −91.1
     - −8.7
   * - none
     - 2
     - 22,518
     - 97,134
     - +4,063
     - 35,093.5
     - −114.9
     - −44.9
   * - full list
     - 1
     - 22,582
     - 96,489
     - +3,418
     - 35,007.9
     - −84.5
     - −15.3
   * - full list
     - 2
     - 22,582
     - 92,130
     - −941
     - 34,579.9
     - −163.0
     - −83.9

A kind of register can keep more registers than it names. ``stage_key[8]`` is
loaded from the key bits of ``u_new`` and ``u_window``, so its 12 names kept 36
registers.

Where the cells go
------------------

``scripts/cell_compare.py`` counts each netlist's cells by module and type.
Registers and macros carry their module in their names. An unnamed gate is
counted in the innermost module that holds every register, macro or port that
its output reaches. Nearly all the change is in the four lanes (+3,047 cells
for the full list, −68 outside them). Inside a lane it sits in the lane's own
select logic and in the new-edge queue ``u_new`` (four 128-bit entries that
shift on a pop and load from the bucket table). The one-name list grows the
same two places, although it keeps no register there.

.. code-block:: text

   $ python3 scripts/cell_compare.py none=build/p6/none/synth.v full=build/p6/full/synth.v \
       one=build/p6/kept_one/synth.v --liberty $LIBERTY --depth 3 --rows 5
   module                             none        full         one      d full       d one
   u_back_end.g_lane[3].u_lane       17513       18340       19033        +827       +1520
   u_back_end.g_lane[0].u_lane       16558       17527       18015        +969       +1457
   u_back_end.g_lane[2].u_lane       16571       17426       17634        +855       +1063
   u_back_end.g_lane[1].u_lane       17032       17428       17403        +396        +371
   u_back_end.u_trap_merge            2328        2221        2316        -107         -12
   total                             93071       96050       97412       +2979       +4341

``LIBERTY`` holds the five LVT SS libraries that synthesis reads and the three
SRAM views.

.. list-table:: Cells of lane 0's units
   :header-rows: 1

   * - Module
     - No list
     - Full list
     - ``u_regs.control[0]`` alone
   * - ``u_lane`` (own logic)
     - 4,234
     - 4,757
     - 5,080
   * - ``u_lane.u_new``
     - 2,258
     - 2,608
     - 2,663
   * - ``u_lane.u_emitter``
     - 4,500
     - 4,492
     - 4,611
   * - ``u_lane.u_sort.u_merge``
     - 3,919
     - 3,966
     - 3,923
   * - lane 0 in all
     - 16,558
     - 17,527
     - 18,015

The four lanes are the same RTL, yet without a list they already differ by up
to 955 cells (lane 0 16,558, lane 3 17,513). The change is in how the wide
selects are built. Three-level AND-OR gates give way to two-level inverting
gates and stronger inverters:

.. list-table:: Cell types that changed most (whole block)
   :header-rows: 1

   * - Type
     - No list
     - Full list
     - ``u_regs.control[0]`` alone
   * - OAI21x1
     - 1,087
     - 2,010
     - 2,179
   * - OAI22x1
     - 2,197
     - 3,096
     - 2,950
   * - NAND2x1
     - 817
     - 1,127
     - 1,226
   * - AOI21x1
     - 501
     - 777
     - 950
   * - AO332x1
     - 4,671
     - 3,938
     - 3,687
   * - AO32x1
     - 12,432
     - 11,877
     - 11,618
   * - AO331x1
     - 643
     - 390
     - 456
   * - BUFx2 to BUFx24
     - 413
     - 532
     - 639

Adders and products are not involved. The 40 sums and products that synthesis
builds whole take the same forms in every case (33 for speed, 7 for size), and
the full adders go from 1,676 to 1,659 with the full list.

Fix
---

None is needed for the released ECO-ready base. Its 1.1% of area is within the
spread of the draw, and r25's layout meets every target. A later ECO-ready
build can try a few seeds before its outline is frozen. Area and the slack
estimate trade against each other across draws (the full list at seed 2 has
the fewest cells and −83.9 ns), so a layout has to pick between them.

What was not checked
--------------------

- Only the full list was laid out (r25). Whether a smaller draw also meets the
  targets after layout is unknown.
- Three seeds per case give the size of the spread, not its distribution.
- The module of an unnamed gate comes from the registers that it reaches, so
  logic shared between modules is counted in their common parent.
- Static timing without wire loads (OpenSTA, ``constraints/func.sdc``) gave
  core_clk a worst slack of +21.5 ps without a list, +55.5 ps with the full
  list and +101.3 ps with one name. That run leaves out the recurrences'
  synthesis margin and the wire model of the estimate, so it tells nothing
  about which draw lays out better.
