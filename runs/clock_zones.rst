Clock tree trial: one tree a channel (z1, not adopted)
======================================================

Why
---

final2's ``core_clk`` port skew (0.797 ns at slow) was read again on a rerun of its commit
(final2r, the same database cell for cell) with sign-off's extraction (``-D variant=base
--only parasitics,clocks``, the same 0.79723 ns and 1,255.8 ps as final2). The registers
clocked more than 0.5 ns after the mean (2.276 ns at slow) were 125 of ``u_est``, 109 of the
result FIFO, 99 of the CORDIC, 90 of the bank capture strips and 12 of ``u_proj``, all in
channel B. Their leaf buffers hang on H-tree nets driven from channel A:
``clknet_7_48__leaf_core_clk_trunk_regs`` drives four leaf buffers 323 um away across bank 5
and was routed 2.73 mm long (1.62 mm of it on Metal5), 551 fF and 2.3 kohm in the
extraction; the leaf buffers' input slew was 1.19 ns at slow against 0.10 ns on the
placement estimate, and the stage took 1.17 ns against 0.26 ns. The bank rows block Metal1
to Metal4 and Metal5 runs east-west, so a clock wire between the channels goes round a bank.
The same net class (``clknet_7_2``) carried ``u_bm_pipe/s1_valid`` 1,271 um from its driver,
the 1,256 ps clock-pin slew.

Trial
-----

z1 split the sinks west of the east region by channel before the tree was built, each
channel under a ``sg13g2_buf_16`` at its east mouth, the east region's sinks left on the
trunk. The tree step ran on final3's placed database (``3_place.odb``) at 3 threads;
``make clock-report`` on its estimate:

- core_clk insertion 2.161 to 2.698 ns at slow, skew 537 ps, 1,830 tree cells, 17 levels
  (final3's own tree, on the same placement but read on the extraction after routing:
  1,805 cells, 15 levels, 1,949 ps; the two figures are not on the same parasitics);
- the SRAM clock taps fell apart: lead 0.198 to 1.470 ns at slow, since the channel trees'
  early nets no longer lay next to the banks.

Decision
--------

final3 (commit 774c23a), built at the same time with the result FIFO's store taken off the
``res_ready`` path and the far clock pins given leaf buffers, met the port skew and the
clock-pin slew in sign-off without z1. z1 was not adopted and is not in the flow. Its idea
stays open for a tree with less skew: the SRAM taps would have to be taken from the channel
trees.
