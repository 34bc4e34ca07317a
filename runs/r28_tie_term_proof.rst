r28: the metal-only ECO's tie-term fault and the equivalence proof
==================================================================

The metal-only ECO's proof test (``make GRADE=spare metal-equiv-refute-test``)
runs the ECO's proof on two copies of its netlist, each with one spare given
another cell type (``tests/cases/equiv/spare_gate.py``). The read-back gate at
the D input of ``read_data[8]`` made an OA22 is refuted, with a trace at
``ahb_hrdata[8]``. The tie term of lane 0's insertion compare
(``eco_b_leaving_15``, on the spare NOR2 ``spare_l0_u_insert_u_new_vs_carry_NOR2x1_4``)
made a NAND2 ends undecided within the test's minute, so that case shows only
that a wrong netlist is not passed. Three further runs looked for a refutation
of that case, on the layout rebuilt from commit 8e3295c (metal-only ECO final DEF
bba75541, the one of r26):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Budget
     - Result
   * - The test's tie-term case in refutation mode, as the read-back case runs
     - 30 minutes
     - undecided after 184 s: the checker found no relation between the two
       netlists' registers and compared no point
   * - The same, with both resets (``core_rst_n``, ``fabric_rst_n``) named and
       held for four cycles, so that runs start from the reset state
     - 25 minutes
     - undecided: the search for a relation between the registers used its
       share of the budget at 1,192 s, and no point was compared
   * - The same netlists compared register by register, each register of the
       RTL's synthesis paired with one of the layout's
     - 25 minutes
     - undecided after 61 s: 44,555 registers found no partner one to one, and
       no point was compared

The read-back case was refuted in 163 s in the first run, two cycles deep.
The changed gate takes a term of a kept key bit and lane 0's copy of the edge
order (``eco_edge_order_lane0_6``) into lane 0's insertion compare, so a
difference reaches an output port only after a shape has passed the front end
and the lane's sort, far deeper than the read-back path, and the checker could
neither relate the registers nor reach a difference at a port. The case stays in the
test as a fault that is not passed, and is listed as open in the README. The
checker's own settings and messages for the three runs are in ``tools/README.rst``.
