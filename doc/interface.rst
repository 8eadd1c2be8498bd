=======================
Chickadee-CFP interface
=======================

The block has two streams on ``core_clk``, the I/Q input on the west edge and the result
output on the east edge, and a B-mode pass-through that crosses from west to east on the same
clock. The register port on the north edge runs on ``cfg_clk``. The clocks, the resets and the
scan ports also enter on the north edge.

Every stream and register-port output comes straight from a flip-flop, and every input goes
into a flip-flop through at most a skid mux, so no combinational path crosses the block. The
timing budgets of the ports are given in ``spec.rst``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns)
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 25 MHz (40 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - register reset, active low, asserted asynchronously
   * - ``iq_valid``
     - in
     - 1
     - core
     - a sample is offered
   * - ``iq_first``
     - in
     - 1
     - core
     - the offered sample is firing 0 of gate 0
   * - ``iq_data``
     - in
     - 32
     - core
     - I in bits 31:16 and Q in bits 15:0, 16-bit two's complement each
   * - ``iq_ready``
     - out
     - 1
     - core
     - the block takes the offered sample, 0 during core reset
   * - ``res_valid``
     - out
     - 1
     - core
     - a result word is offered, 0 during core reset
   * - ``res_ready``
     - in
     - 1
     - core
     - the sink takes the offered word
   * - ``res_data``
     - out
     - 32
     - core
     - result word
   * - ``bm_in_valid``
     - in
     - 1
     - core
     - B-mode beat valid
   * - ``bm_in_data``
     - in
     - 128
     - core
     - B-mode envelope data
   * - ``bm_out_valid``
     - out
     - 1
     - core
     - ``bm_in_valid`` two cycles later
   * - ``bm_out_data``
     - out
     - 128
     - core
     - ``bm_in_data`` of the beat two cycles earlier
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - register access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - cfg
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - access done, 0 during cfg reset
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - chain
     - scan shift enable and the test enable (SCE) of every clock gate, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - chain
     - 0 in ``func``. With ``test_mode`` = 1 the reset pins drive the registers directly.
   * - ``scan_in``
     - in
     - 8
     - chain
     - scan chain inputs, stitched in the flow
   * - ``scan_out``
     - out
     - 8
     - chain
     - scan chain outputs, tied low in the RTL

I/Q stream
==========

A sample is transferred at each ``core_clk`` edge at which ``iq_valid`` and ``iq_ready`` are
both high. ``iq_data`` and ``iq_first`` are ignored in cycles without a transfer. The block
takes up to one sample per cycle.

A line is 3,072 samples in gate order, firings 0 to 11 of gate 0 first, then gate 1, up to
gate 255. ``iq_first`` is high with firing 0 of gate 0 (DR-1). The loader counts the gate and
firing of each sample, and the rules below keep that count aligned with the source.

- After a core reset the loader accepts samples with ``iq_ready`` high and drops them until a
  sample arrives with ``iq_first`` high. That sample becomes gate 0, firing 0 of a new line.
  Dropped samples are not counted as errors.
- A sample with ``iq_first`` high at any other position is a framing error. It is counted in
  STATUS, the samples taken so far for the broken line are discarded, and the line restarts
  with this sample as gate 0, firing 0.
- Once aligned, the loader starts the next line after sample 3,071 by count. A first sample
  of a line with ``iq_first`` low is taken as gate 0, firing 0 without an error.

``iq_ready`` is low during a core reset. It also falls while the loaded half is full and
processing has not yet released the other half, and while a completed bank word waits behind
a processing read and another word could complete behind it.

Processing releases a half when the line's projection phase ends. The first sample of the
next line is taken into the input register before ``iq_ready`` falls, and it waits there
until the half is released.

The line time is the period between the last result words of consecutive lines, with the
source offering samples and the sink ready. It equals the schedule total in the
Chickadee-CFP specification (Schedule and line budget) and is within 24,576 cycles at
LANES = 2 (16,384 at 3, 49,152 at 1).

Result stream
=============

A word is transferred at each ``core_clk`` edge at which ``res_valid`` and ``res_ready`` are
both high. While ``res_valid`` is high and ``res_ready`` is low, ``res_data`` does not change.
Each line gives 256 words, gates 0 to 255 in order, and lines leave in the order they
arrived. There is no line marker, and the gate field returning to 0 starts each line.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 7:0
     - velocity
     - signed, π/128 of phase per firing interval
   * - 15:8
     - power
     - unsigned, 8 log2 R0, saturating at 255
   * - 23:16
     - variance
     - unsigned, 256 per unit, saturating at 255
   * - 31:24
     - gate
     - 0 to 255

The codes are defined in ``spec.rst``. A gate whose filtered samples are all zero gives
velocity, power and variance 0.

When ``res_ready`` is held low, projection stops once the 8-word result FIFO has no room for
a whole group of LANES gates, and it resumes when the group fits. The line then takes longer
and ``iq_ready`` falls once the next line has filled its half. No result is ever dropped
except by a core reset.

B-mode pass-through
===================

The pass-through is two register stages with no reset and no flow control. A beat sampled at
a ``core_clk`` edge leaves at the second edge after it.

- ``bm_out_valid`` after edge k + 1 equals ``bm_in_valid`` sampled at edge k, and the sink
  takes it at edge k + 2.
- When ``bm_in_valid`` is high at edge k, ``bm_out_data`` after edge k + 1 equals
  ``bm_in_data`` sampled at edge k, and the sink takes it at edge k + 2.
- When ``bm_in_valid`` is low at edge k, ``bm_out_data`` keeps the data of the last valid
  beat.

The latency is exactly two cycles for isolated beats, bursts and burst ends (DR-6), and it is
the same during and after a core reset (DR-7). ``core_clk`` must run while ``core_rst_n`` is
low. After power-up ``bm_out_valid`` is known from the second edge at which ``bm_in_valid``
is known, and ``bm_out_data`` from the first valid beat. The sink has no ready, so it must
take every beat.

Register port
=============

Accesses are four-phase on ``cfg_clk``.

#. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and keeps them
   unchanged while ``cfg_req`` is high.
#. The block raises ``cfg_ack``. A write has taken effect in its register when ``cfg_ack``
   rises, and a read's ``cfg_rdata`` is valid while ``cfg_ack`` is high.
#. The host drops ``cfg_req``.
#. The block drops ``cfg_ack``. Only then may the host raise ``cfg_req`` again.

The latency from ``cfg_req`` to ``cfg_ack`` is not fixed, so the host waits for it. A local
register raises ``cfg_ack`` at the second ``cfg_clk`` edge after ``cfg_req`` rises, and a
STATUS read at the sixth at the rated clocks, or later while the core domain is in reset.
After a write, ``cfg_rdata`` has no meaning.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 60

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - rw
     - 0
     - [1:0] clutter rank. Bits 31:2 read 0 and ignore writes.
   * - 0x01
     - SCRATCH
     - rw
     - 0
     - [31:0] free for the host
   * - 0x02
     - ID
     - ro
     - fixed
     - [31:16] 0xCFD0, [15:8] LANES, [7:0] version, 0x02 (0xCFD00102 at LANES = 1; see
       Revisions)
   * - 0x10
     - STATUS
     - ro
     - core
     - [15:0] lines completed, [23:16] framing errors, [28:24] exponent of the last line,
       [30:29] rank of the last line, [31] core busy
   * - other
     -
     - ro
     -
     - read 0. Writes are ignored and still acknowledged.

A write to ID or STATUS is ignored and acknowledged.

CTRL rank 0 switches the clutter filter off, rank 1 removes one vector and rank 2 two. A write
of 3 reads back as 3 and acts as 2.

The STATUS fields are cleared by a core reset and not by a cfg reset.

- Lines completed counts lines whose processing has finished, so the last results of a line
  can still be in the result FIFO when it counts. It wraps at 2^16.
- Framing errors counts misplaced ``iq_first`` samples and saturates at 255.
- The exponent is e of the last line whose covariance phase has finished.
- The rank of the last line is the clutter rank that the last completed line used, with 3
  reported as 2. It is loaded at the ``core_clk`` edge that counts that line in lines
  completed, so every snapshot pairs a count with the rank of the line it counted. It reads 0
  until a line completes after a core reset.
- Core busy is high while a line is being processed. It is low for one cycle between lines
  processed back to back.

Revisions
---------

The host tells the block's revisions apart by the ID version field. Revision 2 added the
rank of the last line to STATUS, so that the host can see which rank a line used when a CTRL
write came close to its copy edge (see Configuration fetch). Everything else is the same in
both. Release 1.3 carried revision 2 as a metal-only change on its base, and release 1.4
carries it in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - revision
     - releases
     - ID [7:0]
     - STATUS [30:29]
   * - 1
     - 1.0 to 1.2
     - 0x01
     - read 0
   * - 2
     - 1.3 and 1.4
     - 0x02
     - rank of the last completed line (0, 1 or 2)

Configuration fetch
===================

Each line uses the rank that CTRL held at one ``cfg_clk`` edge, the copy edge. The fetch is a
four-phase handshake on synchronized levels.

#. When the line's processing starts, the core raises its fetch request.
#. The cfg side sees the synchronized request, copies CTRL into a holding word at the copy
   edge and raises its acknowledge. It copies once for each request, and again after a cfg
   reset that meets the request if the request is still high at the first ``cfg_clk`` edge
   after the cfg domain left reset.
#. The core sees the synchronized acknowledge, takes the holding word and drops its request.
#. The cfg side sees the request low and drops its acknowledge.

The core does not start the line's eigen phase before it has taken the word. The fetch takes
about 40 core cycles and completes well inside the covariance phase, so it costs no line time.
If ``cfg_clk`` is stopped or ``cfg_rst_n`` is held low, the line waits at the end of its
covariance phase until the fetch is answered. A new fetch starts only after the previous
acknowledge has fallen, so a stale acknowledge is never taken. The holding word is not
cleared by a cfg reset, and the reset's assertion cannot load it, so the core never takes a
word that changes under it.

With processing idle when the line's last sample arrives, counting the ``core_clk`` edge that
accepts that sample as edge 0, processing starts at edge 3 and the core raises its fetch request
at edge 5. The copy edge is the third ``cfg_clk`` edge after the request, so the host sees the
outcome of a CTRL write as follows:

- A write acknowledged less than five ``core_clk`` periods plus two ``cfg_clk`` periods after
  edge 0 applies to that line. This is 123.5 ns at 115 MHz and 25 MHz, and it includes every
  write acknowledged before the last sample is accepted.
- A write acknowledged later applies to the next line.
- Within 1 ns of that point the request meets a ``cfg_clk`` edge in the synchronizer, so a
  write acknowledged there applies to that line or to the next one. The line uses either the
  old or the new rank as a whole. A STATUS read after the line completes shows which
  one.

When processing is still busy with the previous line, the line's processing starts when the
previous one finishes, and the same rules hold with that start taken as edge 3. The fetch
starts with the line's own processing and never earlier, so a rank written while the previous
line is processed applies to this line (DR2-2).

STATUS read
===========

A STATUS read crosses to the core by a four-phase handshake on synchronized levels. The
cfg side raises its request, the core copies the live status word into a holding word at one
``core_clk`` edge and acknowledges, and the cfg side takes that word into ``cfg_rdata`` and
raises ``cfg_ack``. The fields are therefore one consistent snapshot. Unless a core reset
meets the read, the snapshot is taken after ``cfg_req`` rises and at least three ``cfg_clk``
periods before ``cfg_ack`` rises, because the acknowledge crosses back through the
synchronizer and two more registers. A field that changes in those last three periods shows
the change only in the next read.

A read whose request reaches the core while the core domain is in reset is answered only
after the reset ends. A read that meets a core reset returns the word sampled before the
reset if the cfg side had dropped its request before the first ``core_clk`` edge after the
core domain left reset (the edge at which ``iq_ready`` rises). Otherwise it returns the
cleared word sampled after the reset, and that snapshot can be less than three ``cfg_clk``
periods before ``cfg_ack`` rises. The holding word is not cleared by a core reset.

The cfg side takes the word one ``cfg_clk`` cycle after it drops its request, without waiting
for the core's acknowledge to fall. A core reset can reload the holding word for at most
three core cycles (26 ns at 115 MHz) after the drop, which is less than one ``cfg_clk``
period because the ``cfg_clk`` period must be at least four ``core_clk`` periods
(Chickadee-CFP specification, Clocks, resets and test). The register port is not used in the
shift mode, where both clocks run at 40 ns.

Resets
======

Each reset is asserted asynchronously and released through two flip-flops in its own domain,
so a domain leaves reset at the second or third edge of its own clock after its reset pin
rises. When ``core_rst_n`` rises at least 1 ns before a ``core_clk`` edge, counting that edge
as the first, the core domain leaves reset at the second edge and ``iq_ready`` rises at the
third. No toggle or event state crosses between the domains, so after either reset the two
handshakes resume from their levels.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - core reset alone
     - cfg reset alone
   * - I/Q input
     - ``iq_ready`` is 0 during reset. After it, samples are taken and dropped until
       ``iq_first``.
     - unaffected
   * - line being loaded, lines loaded and waiting
     - lost, and their results never appear
     - unaffected
   * - line being processed
     - aborted in whichever phase it is, and its remaining results never appear. Lines
       loaded after the reset give the results of the model.
     - continues. An unanswered fetch completes after the reset with the registers as they
       then stand.
   * - result stream
     - FIFO emptied, ``res_valid`` 0 during reset
     - unaffected
   * - STATUS fields
     - cleared
     - unaffected
   * - CTRL, SCRATCH
     - untouched
     - set to 0
   * - register port
     - serves every access, except that a STATUS read waits for the end of the core reset
     - ``cfg_ack`` is 0 and nothing is served. A request still high when the reset ends is
       served then.
   * - configuration fetch
     - the core's request drops, and the cfg side returns to idle when it sees it low
     - the cfg side's acknowledge drops, and the fetch resumes from the core's request level
   * - B-mode pass-through
     - unaffected, exactly two cycles
     - unaffected

Because the resets assert asynchronously, ``iq_ready``, ``res_valid`` and ``cfg_ack`` fall
when the reset pin falls. A transfer counts only at a clock edge at which both of its
handshake signals were high before the reset fell.

The first line after either reset uses the registers as they then stand. After a cfg reset
that is rank 0 unless CTRL has been written since.

Accesses in the first cycle after a reset
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - outcome
   * - ``iq_valid`` high in the first cycle after ``core_rst_n`` rises
     - not taken until ``iq_ready`` rises at the third ``core_clk`` edge after the release. The sample starts a line if it carries ``iq_first`` and is dropped
       otherwise.
   * - ``bm_in_valid`` high in the first cycle after ``core_rst_n`` rises
     - passes with the usual two-cycle latency
   * - STATUS read in the first cycle after ``core_rst_n`` rises
     - answered once the core domain is out of reset, with the cleared fields
   * - CTRL write in the first cycle after ``core_rst_n`` rises
     - takes effect as usual and applies to the first line after the reset, which cannot
       start before 3,072 samples have been taken
   * - ``cfg_req`` high in the first cycle after ``cfg_rst_n`` rises
     - served once the cfg domain is out of reset. A write takes effect, and a read returns
       the reset values (CTRL 0, SCRATCH 0) of registers not yet written.
   * - configuration fetch pending when ``cfg_rst_n`` rises
     - answered after the release with CTRL as it then stands, which includes a write
       acknowledged before the copy edge

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - a CTRL write and a fetch copy on the same ``cfg_clk`` edge
     - The copy takes the value before the write, and the write applies to the next line.
       Both happen on ``cfg_clk``, so a line always gets one whole rank.
   * - a CTRL write and a line already in its eigen or projection phase
     - no effect on that line
   * - a STATUS read and a core reset
     - the word sampled before the reset if the cfg side had dropped its request before the
       first ``core_clk`` edge after the core domain left reset (the edge at which
       ``iq_ready`` rises), otherwise the cleared word sampled after it. The word is never
       a mix of the two.
   * - a STATUS read and a line completing in the same core cycle
     - order free. The snapshot shows the count before or after that line, with the rank
       that goes with that count.
   * - a STATUS read and a cfg reset
     - the read is abandoned. If ``cfg_req`` is still high when the reset ends, it is
       served again once the core's previous acknowledge has fallen.
   * - a register write and a cfg reset
     - a write acknowledged before the reset is cleared by it. A write whose request is still
       high when the reset ends, acknowledged before the reset or not, is served again after
       it and takes effect.
   * - a fetch and a core reset
     - the line is aborted. The next line's fetch starts after the old acknowledge has
       fallen, so it takes CTRL as it stands then.
   * - a loader write and a processing read on one bank
     - The read wins and the write waits for a free cycle of that bank. The two use
       different halves, so the data are unaffected and only ``iq_ready`` may fall.
   * - ``iq_valid`` during a core reset
     - not taken, because ``iq_ready`` is 0. The source keeps offering and the rule for the
       first cycle after the reset applies.
   * - ``res_ready`` during a core reset
     - no transfer, because ``res_valid`` is 0. Words not taken before the reset are lost.
   * - ``bm_in_valid`` during a core reset
     - passes with the usual two-cycle latency

Test ports
==========

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and both clocks
run at 40 ns. There are 8 scan chains, seven on ``core_clk`` and one on ``cfg_clk``, stitched
in the flow, so their order and the index of the ``cfg_clk`` chain are fixed by the scan
insertion. The SRAMs are not on the chains.
