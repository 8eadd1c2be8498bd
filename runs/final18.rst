final18: the holding registers' loads that a reset cannot raise
================================================================

The STATUS holding word (``status_hold_q``, on ``core_clk``) and the fetched rank
(``fetch_hold_q``, on ``cfg_clk``) have no reset and are read by the other clock after a reset
of their own domain. Their loads were ``status_req_sync & ~status_ack_q`` and ``fetch_req_sync
& ~fetch_ack_q``. Both terms come from flip-flops that the domain's reset clears
asynchronously, and with a read or fetch answered both are 1, so the load is 0. The reset's
assertion is not timed against the clock, and if the acknowledge clears before the
synchronizer's second stage, the load is high for the difference. A clock edge inside that
pulse loads the holding word with fields that the same reset is clearing, or violates its
setup, and the other side then takes that word.

Fix (909e0b4): each load is now the AND of the synchronized request and an armed flag
(``status_armed_q``, ``fetch_armed_q``). The flag is the inverse of the acknowledge, registered
from the same synchronized request, but the reset clears it to 0. Both inputs of the AND clear
to 0, so a clear in any order can only lower the load. From the first clock edge after the
reset the flag equals the inverted acknowledge, and the synchronized request is still 0 then,
so every load happens at the same edge as before.

The check
---------

``make reset-load`` (``scripts/reset_load.py``, b35c135) elaborates the RTL in Yosys, flattens
it, maps it to single-bit gates and finds every register without a reset that a flip-flop on
another clock reads. For each, it takes the load (the flip-flop's enable and the enables of
the clock gates before it) and the flip-flops with an asynchronous reset that it is formed
from, and enumerates every start state, every partly completed clear and every value of the
other inputs (``scan_en`` and ``test_mode`` at 0). It fails if a partial clear raises the load
or if the load is on with every cleared input at its reset value. A cone with more than 22
input variables, a cell type it does not know or a design with no such register fails the
check.

On the RTL before the fix (``tests/cases/reset_load_inverted_ack/cfp_regs.patch``, the reverse
of 909e0b4; ``make reset-load-test``)::

   reset_load: FAIL u_regs.fetch_hold_q (2 bits, cfg_clk, read on core_clk) under reset cfg_rst_sync_n: a partial clear raises the load: u_regs.fetch_req_sync=1 not yet cleared, u_regs.fetch_ack_q=1 cleared
   reset_load: FAIL u_regs.status_hold_q (32 bits, core_clk, read on cfg_clk) under reset core_rst_sync_n: a partial clear raises the load: u_regs.status_ack_q=1 cleared, u_regs.status_req_sync=1 not yet cleared

On the fixed RTL::

   reset_load: pass u_regs.fetch_hold_q (2 bits, cfg_clk, read on core_clk) under reset cfg_rst_sync_n: the reset never raises the load
   reset_load: pass u_regs.status_hold_q (32 bits, core_clk, read on cfg_clk) under reset core_rst_sync_n: the reset never raises the load
   reset_load: PASS (2 holding registers)

These two are the only registers without a reset that the other clock reads, so no other
register needed the fix. The check reads the RTL, not the netlist. In final18's synthesized
netlist we read the load of ``status_hold_q`` as one ``sg13g2_nand2_1`` of ``status_req_sync``
and ``status_armed_q`` into the select of the holding multiplexers, and that of
``fetch_hold_q`` likewise from ``fetch_req_sync`` and ``fetch_armed_q``. No script checks the
netlist's form, and sign-off's equivalence check holds the netlist's next-state functions to
the RTL's.

The check is structural and shows no pulse. A two-state simulation clears every flip-flop
at the same instant, so no simulation of ours can show one either.

The build
---------

``make signoff NUM_CORES=12`` in a fresh clone of 909e0b4 (the fix and the crossing reasons,
before the check was committed), with ``build/`` a link to an empty folder, started at
07:52:08 UTC. It had not finished when this record was written, so final18 is not signed off.

=====================================================  ==========================
step                                                   ends (UTC)
=====================================================  ==========================
synthesis, 35,497 cells (final17: 35,481)              07:55:20
floorplan                                              07:56:21
placement                                              08:18:29
clock tree and repair, 411 hold buffers (final17: 404) 08:25:04
global route and repair                                08:58:03
detailed route (2 h 41 min), 0 markers                 11:38:40
fill, report, GDS merge                                11:43:31
base extraction                                        11:46:40
ECO stage                                              routing again at 13:00
=====================================================  ==========================

- The tree step's repair left setup at -0.07 ns on the placement estimate (final17: -0.00).
  Global routing's repairs ended at -1.645 ns after the antenna repair and -0.127 ns after
  the second repair (final16: -1.159 and -0.322 ns), with 125 and 2 more hold buffers.
- Detailed routing reached 0 markers at its 16th iteration after 7,085 s (final17: 47 min in
  all). The antenna check then found 67 violations. The flow inserted 144 diodes and routed
  again to 0 markers, found 4 more, inserted 7 diodes and routed to 0 markers again. We have
  not found why the first pass took so long. Its last 42 markers were Metal2 spacing and
  shorts, and its layout has not been looked at.
- On sign-off's extraction of the routed base, the ECO stage read setup -0.206 ns (TNS
  -0.206 ns) at slow and hold +0.049 ns at fast, with 13 slew and 7 capacitance pins over
  their limits. It made 5 drivers stronger, added 50 cells and estimated setup +0.156 ns,
  hold +0.049 ns and 3 slew pins still over. One over its limit was an ensemble SRAM data pin
  (``u_ens_buf/gen_bank[5].u_bank/u_macro/A_DIN[29]``) whose driver was already
  ``sg13g2_buf_16``. It then routed 1,233 nets again, to 0 markers after about 50 min. Its
  antenna check found 12 violations, and it inserted 19 diodes and was routing again when the
  session's runs were stopped at 13:00.

Open: the ECO stage's route, the whole sign-off run, the views from this layout and the own
checks on it. The committed views and ``runs/signoff.csv`` are still final17's.
