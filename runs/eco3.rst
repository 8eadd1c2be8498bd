ECO stage margins on final3's database (eco3d, eco3e)
=====================================================

final3 (``runs/final3.rst``) left one capacitance pin after its ECO stage:
``u_ens_buf/gen_bank[2].capture_q[62]`` at 302.5 fF against 300 fF at slow, on a net the
stage had itself routed again after repairing it to its 10% margin. Both trials below ran
the stage again (``make eco``) on a copy of final3's flow database and base extraction,
which the flow inputs of the trials' commits leave unchanged, at 8 and 12 threads, then
sign-off's extraction (``--only parasitics``) and ``--only slack,electrical,clocks`` on the
result. Figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - margins (capacitance, setup)
     - stage
     - setup slow
     - hold fast
     - capacitance pins
     - clocks
   * - final3
     - 10%, 0.05 ns
     - 32 cells, 67 nets, 12 min
     - +0.089 ns
     - +0.059 ns
     - 1 (302.5 fF)
     - met
   * - eco3d
     - 25%, 0.05 ns
     - 75 cells, 148 nets, 16 min
     - -0.004 ns (1 endpoint, ``gen_lane[0].u_lane/res_im[0]`` to ``u_eigen/peak_q[40]``)
     - met
     - 0
     - met
   * - eco3e
     - 25%, 0.15 ns
     - 148 nets, 14 min
     - +0.007 ns
     - +0.059 ns
     - 0
     - met (port skew 0.299 ns, clock-pin slew 115 ps)

The stage's own estimate before the reroute was +0.066 ns (eco3d) and +0.151 ns (eco3e); the
rerouted nets of the path cost 0.07 and 0.14 ns. ``make signoff`` takes eco3e's margins.
The setup margin left at slow is thin; a second pass of the stage on its own extraction was
not written.
