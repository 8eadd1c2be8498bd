Register names between the RTL and the netlist
==============================================

Before detailed routing had finished, the sign-off checks that read only the netlist were run
on the globally routed database of the first pass (grt1, ``5_1_grt.odb`` in place of the
final database, from a scratch configuration outside the repository). ``equiv``,
``structure``, ``placement`` and ``macros`` passed. ``gatesim`` passed 22 of 22 items, every
bench run on the synthesized and on that netlist from three random starts and from all ones.
``crossings`` found the register block's four handshake synchronizers and its two held words
unlisted; they are now listed in ``signoff/chickadee.toml`` and the check passed 6 of 6 items.
``grid`` found 3,512 supply pins of repair buffers on no net; the flow's final step runs
``global_connect`` before it writes the final database, so that check waits for it.

``rtl`` failed::

   fail registers: 824 of 7503 registers' next states differ from the RTL:
        gen_lane[0].u_lane.s2_row[0][100], ... and 819 more
   fail macros: 62 of 1922 macro inputs differ from the RTL:
        u_ens_buf.gen_bank[5].u_bank.u_macro/A_ADDR[0], ... and 57 more
   note: 242 registers of the RTL have no partner: gen_lane[0].u_lane.s3_sum_im[40], ...
   note: 198 registers of the final netlist have no partner: u_ens_buf.wbuf_sel_q[0], ...

Synthesis reads the unpacked register arrays as memories and merges words of one into wider
ones before it maps them to flip-flops. The eigen unit's ``fetch_row_q``, three words of four
bits in the RTL, came out as one register ``fetch_row_q[0][0]`` to ``fetch_row_q[0][11]``; the
projection's Y buffer, twelve words of 32 bits, came out as three words of 128 bits, where the
check's reading of the RTL has six of 64; the MAC lane's ``s2_row`` kept its name with another
bit order. Registers paired by name then compared different bits, and their fan-out differed
in turn. Since the gate-level bench passed on the same netlist, the logic was right and only
the names were not.

These three arrays and ``fetch_col_q`` are now packed arrays, which synthesis keeps as plain
registers with one flat name. On the new RTL, synthesized alone, ``rtl`` passed::

   PASS  rtl          7 of 7 items passed, 386 s
        note: not a full proof: 2 of 25213 compare points rest on 20000 random cycles
              (u_regs.status_hold_q[29], u_regs.status_hold_q[30])

and ``equiv``, the bench (15 of 15 items), ``coverage`` and ``make fourstate`` passed on it.
The other unpacked arrays of the RTL were matched by the check and were left as they are.
