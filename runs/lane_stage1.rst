MAC lane stage 1: operand copies per part and Booth recoding ahead of the registers
===================================================================================

Why
---

final2's sign-off (``runs/final2.rst``) missed setup at the slow corner by 0.216 ns on three
endpoints, all from the lane's stage-1 registers to ``s2_row``. The flow was run again from
commit 6ba6063 at 12 threads (final2r; it reproduced final2's clock tree cell for cell:
1,794 tree cells, worst estimated clock-pin slew 359 ps at ``u_bm_pipe/s1_valid``), and
its clock-tree database (``4_cts.odb``, placement estimate with the fitted wire RC, slow
corner, propagated clocks) was read:

- the worst path into ``s2_row`` had 0.000 ns slack after the tree's repair. From
  ``s1_b_re[5]`` (clock pin at 2.588 ns) it passed four fan-out buffers (1.62 ns, three of
  them ``sg13g2_buf_1``), the recoding inverter (0.49 ns), three more fan-out buffers
  (1.73 ns) and only then the Booth row and the full-adder levels (3.26 ns) to 10.338 ns;
- each multiplier bit fed the recoding of both parts, and each recoded digit fed 25 Booth
  cells in each of the two parts, 50 in all, spread over the lane's region (1,260 x 277 um);
- the inputs of the stage-1 registers had 4.1 ns (``s1_a_*``) and 4.9 ns (``s1_b_*``) to
  spare.

The change
----------

``rtl/cfp_booth_part.sv`` holds one part of the product (real or imaginary): the Booth
recoding of ``b_re`` and ``b_im`` ahead of its own stage-1 registers, its own copy of the
two multiplicands, the sixteen rows and the correction row, and the first four full-adder
levels down to four rows. The lane instantiates it twice; since each part is a module of
its own in the hierarchical synthesis, the two copies are not merged. The pipeline, its
latency and ``s2_row`` are as before.

Figures
-------

Synthesis of the whole block (flow's synthesis, slow corner, ideal clock, no wires):

.. list-table::
   :header-rows: 1

   * - 
     - before (6ba6063)
     - after
   * - lane area (both parts and the lane)
     - 133,591 um^2
     - 130,081 um^2
   * - lane registers
     - 643
     - 2 x 96 in the parts, and the rest of the lane
   * - block area at synthesis
     - 1,732,060 um^2 (utilization 0.531)
     - 1,727,581 um^2 (utilization 0.530)
   * - longest stage-1 path, logic alone
     - 3.070 ns (``s1_b_im[7]`` to ``s2_row[16]``)
     - 2.388 ns (``first_two_q[4]`` to ``s2_row[19]``)

A first attempt moved the fourth full-adder level behind the stage-2 registers (six rows
registered a part instead of four). It added 30,126 um^2 to the lane (12,747 cells against
10,012) and put the block at 0.540 utilization in the fixed outline, over the plan's 0.53
with its 0.005 tolerance, so it was dropped before any layout.

The effect on the routed block is in the record of the run that follows.
