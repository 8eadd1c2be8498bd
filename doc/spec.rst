===========================
Chickadee-CFP specification
===========================

Chickadee-CFP is the color-flow Doppler processor of the handheld ultrasound SoC. For each
line it takes an ensemble of 12 firings by 256 range gates of beamformed I/Q, finds up to two
clutter components from the line's own temporal covariance, removes them from every gate, and
returns velocity, power and variance for each gate. It is closed as one flat block
(``chickadee``) on IHP SG13G2 at 115 MHz.

The estimator is the autocorrelation method of Kasai and Namekawa, "Real-Time
Two-Dimensional Blood Flow Imaging Using Ultrasound Doppler" (1987), section 2. The mean
Doppler phase is taken from the argument of the lag-one autocorrelation, and the spectral
spread from its magnitude against the lag-zero term. The clutter filter takes the covariance
route to the temporal singular vectors described in Bonciani, "Development and Implementation
of Innovative Algorithms for High Frame Rate Ultrasound" (2026), chapter 5, sections 5.2.1
and 5.2.2. We replace the eigen solver by a fixed number of power iterations, so that the
whole line runs on one multiply-accumulate array with a fixed schedule.

The ports and registers are specified in ``interface.rst``. The Python model
``model/cfp_model.py`` defines every result bit, and the RTL is bit-exact against it. The
model also checks each bound given below and raises ``BoundError`` when one is broken.

Data flow
=========

The ensemble buffer holds two lines. One line is loaded into one half while the previous
line is processed from the other half. Processing runs three phases in turn, all on the
shared MAC array.

#. Covariance. The array forms the 78 unique entries of the 12x12 Hermitian covariance R
   over the 256 gates, one entry per lane at a time. The line's exponent is chosen from the
   largest diagonal, and every entry is stored in the covariance SRAM as a pair of 24-bit
   mantissas.
#. Eigen. For rank 1 or 2 the unit finds the first clutter vector by eight power
   iterations, and for rank 2 a second vector by eight more iterations that keep it
   orthogonal to the first. A sequential divider then gives each vector's scaled inverse W.
   Rank 0 skips the phase.
#. Projection and estimation. Each lane takes one gate at a time, removes the clutter
   vectors from its 12 samples and forms the lag sums of the filtered samples. The estimator
   turns them into three 8-bit codes, which leave through an 8-deep result FIFO.

The clutter rank is fetched from the register domain when the line's processing starts and is
taken before its eigen phase begins.

Number formats
==============

Complex quantities are pairs of two's complement parts. A bound on a part applies to the real
and the imaginary part separately.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - quantity
     - format
     - range and scale
   * - sample x\ :sub:`i`
     - 16-bit signed parts
     - I in ``iq_data[31:16]``, Q in ``iq_data[15:0]``
   * - diagonal R\ :sub:`ii` before narrowing
     - unsigned, whole 48-bit word
     - at most 2^39
   * - mantissa Rm\ :sub:`ij`
     - 24-bit signed parts
     - R\ :sub:`ij` is about Rm\ :sub:`ij` 2^e, every part strictly inside ±2^23
   * - line exponent e
     - 5-bit unsigned
     - 0 to 17
   * - vectors V1, V2
     - 16-bit signed parts
     - largest part in [2^12, 2^13], scale free
   * - second-vector iterate Z
     - 24-bit signed parts
     - largest part in [2^18, 2^19] after each product
   * - deflation coefficient s
     - 24-bit signed parts
     - 13 fraction bits
   * - N, n
     - N below 2^31, n = msb(N)
     - n is 24 to 30
   * - reciprocal r
     - 17-bit unsigned
     - (2^15, 2^16]
   * - weights W1, W2
     - 16-bit signed parts
     - w = W 2^-(n+1), largest part in [2^12, 2^14]
   * - projection coefficients c1, c2
     - 24-bit signed parts
     - 16 fraction bits
   * - filtered sample y\ :sub:`i`
     - 16-bit signed parts
     - saturated
   * - MAC sums
     - 42-bit signed
     - bounds below
   * - CORDIC angle
     - signed
     - π is 2^16
   * - velocity, power, variance
     - 8 bits each
     - velocity signed, power and variance unsigned

Arithmetic
==========

Every narrowing rounds half to even, and complex values are narrowed part by part. The model
is written with these primitives:

- ``rhe_shift(x, s)`` is x / 2^s rounded half to even for s > 0, and x 2^s exactly for
  s <= 0.
- ``msb(M)`` is the position of the leading one of M >= 1.
- ``sat16(x)`` clamps x to [-32768, 32767].

Scaling a vector to bit b replaces every part by ``rhe_shift(part, msb(M) - b)``, where M is
the largest \|part\| of the vector. The largest part then lies in [2^b, 2^(b+1)], and the upper
end is reached only when rounding carries.

Covariance and exponent
-----------------------

The entries are issued in a fixed order, the 12 diagonals first and then (i, j) for i < j in
row-major order. At LANES = L, lane l takes entry L p + l in pass p.

R\ :sub:`ij` is the sum over the 256 gates of x\ :sub:`gi` conj(x\ :sub:`gj`). The diagonals
are real and stay unrounded until every entry is done. The line exponent e is the smallest
e >= 0 with ``rhe_shift(max R_ii, e) < 2^23``. Because every part of R\ :sub:`ij` is at most
max R\ :sub:`kk` in magnitude and rounding half to even is monotonic and odd, each narrowed
part then lies strictly inside ±2^23. The off-diagonal entries are therefore narrowed as they
leave the array, and the diagonals in a short pass at the end. For the same reason the
mirrored entries R\ :sub:`ij` = conj(Rm\ :sub:`ji`) (j < i) used by the eigen unit fit
24 bits after their imaginary part is negated.

The comparison is made on the rounded value (DR-5). A largest diagonal of 2^24 - 1 gives
e = 2, because at e = 1 it rounds to exactly 2^23, and 2^32 - 26 gives e = 10 for the same
reason at e = 9. An all-zero line gives e = 0, and the largest possible diagonal (2^39) gives
e = 17.

First vector
------------

V1 starts at 2^12 (real) in every component. Each of the eight iterations forms z = R V1,
where row i is the 42-bit sum over j of R\ :sub:`ij` V1\ :sub:`j`, and scales z to bit 12 to
give the next V1.

Second vector
-------------

V2 starts at (-1)^i 2^12 (real), which is orthogonal to the first start vector. Each of the
eight iterations runs these steps:

#. Orthogonalize V2. It is widened by 2^6 into the 24-bit iterate format, deflated once,
   checked by the residue rule and scaled back to bit 12.
#. Form z = R V2 and scale it to bit 18. This is the 24-bit iterate Z.
#. Deflate Z twice and apply the residue rule.
#. Scale Z to bit 12 to give the next V2.

After the eighth iteration V2 is orthogonalized once more.

A deflation pass removes the V1 component of a 24-bit iterate Z in three steps:

- S is the 42-bit sum over i of Z\ :sub:`i` conj(W1\ :sub:`i`).
- s = ``rhe_shift(S, n1 - 12)``. Since S 2^-(n1+1) is w1\ :sup:`H` Z, s carries that
  coefficient with 13 fraction bits in 24 bits.
- Each Z\ :sub:`i` becomes Z\ :sub:`i` - ``rhe_shift(s V1_i, 13)``, still in 24 bits.

The residue rule takes an iterate whose largest part is below 2^5 after deflation as having
nothing left outside V1, and the second vector is then zero.

We orthogonalize before each product as well as deflating twice after it. A single pass after
the product leaves a remainder of V1 in the iterate, and the next product amplifies that
remainder by the ratio of the two eigenvalues. With clutter 60 dB above the flow this brought
the second vector back onto the first (DR2-1 in ``design_review.rst``).

Scaled inverse
--------------

For each nonzero vector V the divider path forms its weight vector in three steps:

- N is the 42-bit sum of \|V\ :sub:`i`\ \|^2 and n = msb(N). The largest part of V is at least
  2^12 and every part at most 2^13, so N lies in [2^24, 12 · 2^27) and n is 24 to 30.
- r is 2^(n+16) / N rounded half to even, from the sequential divider. It lies in
  (2^15, 2^16].
- W\ :sub:`i` = ``rhe_shift(r V_i, 15)``. The true weight is w = W 2^-(n+1), which
  approximates V / (V\ :sup:`H` V), and the largest part of W lies in [2^12, 2^14].

Zero-iterate rule
-----------------

An iterate that is exactly zero cannot be scaled (DR-4). If z = 0 in any iteration of the
first vector, V1, W1 and n1 are set to zero. If z = 0 in an iteration of the second vector,
or the residue rule applies after any of its deflations, V2, W2 and n2 are set to zero. The
divider is never started for a zero vector, so no divisor is zero, and a zero vector removes
nothing in projection.

The degenerate lines reach these rules as follows. An all-zero line gives z = 0 at the first
product. A constant full-scale line at rank 2 gives z = 0 at the second vector's first
product. An alternating line of ±32767 is orthogonal to every row of R, so the first
product of the first vector is zero. A zero first vector does not stop the second, whose
deflations then subtract nothing because W1 = 0. On the alternating line at
rank 2 the second vector therefore takes the alternating component.

Rank 0 leaves both vectors zero, rank 1 leaves the second one zero, and rank 3 acts as
rank 2.

Projection and lag sums
-----------------------

For each gate and for k = 1, 2:

- C\ :sub:`k` is the sum over i of x\ :sub:`i` conj(W\ :sub:`k,i`), and
  c\ :sub:`k` = ``rhe_shift(C_k, n_k - 15)`` with 16 fraction bits. A zero vector gives
  c\ :sub:`k` = 0.
- y\ :sub:`i` = ``sat16(x_i - rhe_shift(c1 V1_i + c2 V2_i, 16))``. The two products are
  summed on the array, and x\ :sub:`i` is added in the narrowing stage after it.
- E = \|y\ :sub:`0`\ \|^2 + \|y\ :sub:`11`\ \|^2, Q is the sum of \|y\ :sub:`i`\ \|^2 for
  i = 1 to 10, and R1 is the sum of y\ :sub:`i+1` conj(y\ :sub:`i`) for i = 0 to 10.

The lag-zero sum is R0 = E + Q. E and Q are kept apart because the variance needs both.

Accumulation bounds
===================

Every sum on the array is a 42-bit two's complement accumulation, and each one has a
worst-case bound below 2^41, so no sum can wrap. In the table a is the 24-bit operand and b
the 16-bit one. Part bounds used are \|x\| <= 2^15, \|Rm\| < 2^23, \|V\| <= 2^13, \|W\| <= 2^14,
\|Z\| <= 2^19 and \|y\| <= 2^15.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 8 50

   * - sum
     - a
     - b
     - terms
     - bound
   * - R\ :sub:`ij`
     - x\ :sub:`gi`
     - conj(x\ :sub:`gj`)
     - 256
     - A product part is two 16-bit products, at most 2 · 2^30 = 2^31, so the sum is at most
       256 · 2^31 = 2^39.
   * - z = R V
     - Rm\ :sub:`ij`
     - V\ :sub:`j`
     - 12
     - A product part is at most 2 · 2^23 · 2^13 = 2^37, so the sum is below
       12 · 2^37 = 1.5 · 2^40.
   * - N
     - V\ :sub:`i`
     - conj(V\ :sub:`i`)
     - 12
     - \|V\ :sub:`i`\ \|^2 <= 2 · 2^26 = 2^27, so N < 12 · 2^27 < 2^31.
   * - r V\ :sub:`i`
     - r
     - V\ :sub:`i`
     - 1
     - r <= 2^16 and \|V\| <= 2^13 give 2^29.
   * - S
     - Z\ :sub:`i`
     - conj(W1\ :sub:`i`)
     - 12
     - By Cauchy-Schwarz every partial sum is at most \|\|W1\|\| \|\|Z\|\|. With 24 parts each,
       \|\|W1\|\| <= √24 · 2^14 and \|\|Z\|\| <= √24 · 2^19, so the sum is at most
       24 · 2^33 < 2^38. The second pass sees the once-deflated iterate. A pass is a
       projection, so that iterate's parts stay at most \|\|Z\|\| (the rounding of W1 and s
       moved the norm by less than 10^-4 in the model's cases), which both fits 24 bits and
       keeps the same bound.
   * - P = s V1\ :sub:`i`
     - s
     - V1\ :sub:`i`
     - 1
     - \|s\| <= 2^13 \|\|Z\|\| / \|\|V1\|\| <= 2 \|\|Z\|\| < 2^22.3 because
       \|\|V1\|\| >= 2^12. A part is at most 2 · 2^23 · 2^13 = 2^37.
   * - C\ :sub:`k`
     - x\ :sub:`i`
     - conj(W\ :sub:`k,i`)
     - 12
     - A product part is at most 2 · 2^15 · 2^14 = 2^30, so the sum is below
       12 · 2^30 < 2^34.
   * - y sum
     - c\ :sub:`k`
     - V\ :sub:`k,i`
     - 2
     - \|c\| <= 2^16 \|\|x\|\| / \|\|V\|\| <= √24 · 2^19 < 2^21.3, so two products give at most
       2 · 2 · 2^23 · 2^13 = 2^38.
   * - E
     - y\ :sub:`i`
     - conj(y\ :sub:`i`)
     - 2
     - \|y\ :sub:`i`\ \|^2 <= 2 · 2^30 = 2^31, so E <= 2^32.
   * - Q
     - y\ :sub:`i`
     - conj(y\ :sub:`i`)
     - 10
     - Q <= 10 · 2^31 < 2^35.
   * - R1
     - y\ :sub:`i+1`
     - conj(y\ :sub:`i`)
     - 11
     - A product part is at most 2^31, so each part is below 11 · 2^31 < 2^35.

Estimator
=========

R0 = 0 gives all three codes 0. Otherwise the estimator computes the codes below, and
``interface.rst`` gives their places in the result word.

Velocity
--------

A vectoring CORDIC runs on R1 = (X, Y) with the angle in units of π / 2^16.

#. If X < 0, the angle starts at +2^16 when Y >= 0 and at -2^16 otherwise, and (X, Y) is
   negated. Otherwise the angle starts at 0.
#. Steps i = 0 to 13 follow. If Y > 0, (X, Y) becomes (X + (Y >> i), Y - (X >> i)) and the
   angle grows by A\ :sub:`i`. Otherwise (X, Y) becomes (X - (Y >> i), Y + (X >> i)) and the
   angle falls by A\ :sub:`i`. The shift is arithmetic (rounding toward minus infinity).
#. The code is ``rhe_shift(angle, 9)`` wrapped to 8-bit signed.

The step angles A\ :sub:`i` = round(2^16 atan(2^-i) / π) are 16384, 9672, 5110, 2594, 1302,
652, 326, 163, 81, 41, 20, 10, 5 and 3. A code is π/128 of phase per firing interval. It is
positive for a phase that advances from firing to firing, and ±π gives -128. The TONE line
(0.9 rad per firing) gives 37 at rank 0.

The CORDIC takes R1 as the array delivers it, without normalization. In the model the code
lies within 0.54 of the exact phase (in codes) for \|R1\| of 2^12 and above, and within 0.51
from 2^15. The shifted terms run out early for small R1, and over random phases the error
reaches 0.76 of a code at \|R1\| near 2^8 and 4.7 codes near 2^4. R1 = 0 gives velocity 0.

After the last step X holds K \|R1\|, with K = 1.64676 for 14 steps.

Power
-----

With L = msb(R0), the mantissa is the top 16 bits of R0 (R0 >> (L - 15) for L >= 15, and
R0 << (15 - L) otherwise), in [2^15, 2^16). The fraction is the number of thresholds
T\ :sub:`k` = round(2^(15 + (2k + 1)/16)) for k = 0 to 7 that the mantissa meets or exceeds.
The thresholds are 34219, 37316, 40693, 44376, 48393, 52773, 57549 and 62757. The code is
min(8 L + fraction, 255), so it saturates at 255 from R0 = 62757 · 2^16.

This is 8 log2 R0 rounded to the nearest code (DR-9), except within 10^-3 of a code of a
half-code boundary, where the 16-bit thresholds and the truncated mantissa can round either
way. R0 = 3 · 2^20 gives 173 (8 log2 R0 = 172.68) and R0 = 2,604,544 gives 171 (170.50).

Variance
--------

The variance code is 256 (1 - \|R1\| / (R0 - (\|y\ :sub:`0`\ \|^2 + \|y\ :sub:`11`\ \|^2) / 2)).
R1 has 11 terms and R0 has 12. The denominator is the mean of the two 11-term energy sums
(y\ :sub:`0` to y\ :sub:`10` and y\ :sub:`1` to y\ :sub:`11`), so a steady tone gives \|R1\|
equal to it and a code of 0 (DR2-3).

In integers the estimator forms D = 2Q + E and m2 = ``rhe_shift(X_final · 79594, 16)``,
where 79594 = round(2^17 / K), so m2 approximates 2 \|R1\|. The code is 0 when m2 >= D, and
otherwise min(255, 256 (D - m2) / D rounded half to even).

Clutter filter accuracy
=======================

Forming R squares the dynamic range of the data. Bonciani (chapter 5, section 5.2.1) gives
this as the usual objection to finding singular vectors from the covariance, and
section 5.2.2 reports that it leaves power Doppler images unharmed. In this block the 24-bit
mantissas set the limit. With clutter 60 dB above the flow, the flow's share of the largest
entry is about 10^-6 (2^-20), which leaves it about three bits of a mantissa that is just
under 2^23 at full scale. About 60 dB of clutter over flow is therefore the practical limit
for finding a second vector beside the clutter.

We measured this in the model on the CLUTTER_60DB line of ``model/gen_cases.py``. It holds
stationary clutter of amplitude 11,500 to 23,000, flow of at most 23 (60 dB below the clutter
peak) and noise with a standard deviation of 2 per part.

.. list-table::
   :header-rows: 1

   * - rank
     - mean power code over 256 gates
   * - 0
     - 252.2
   * - 1
     - 87.9
   * - 2
     - 58.0

Rank 1 removes the clutter and leaves the flow and the noise. The clutter of this line is
stationary and so of rank one, which means that the second vector takes the strongest
remaining component, the flow. Rank 2 then leaves little more than the noise (noise alone
gives R0 of about 96, a code of 53). The line checks that the second vector stays off the
first, so rank-2 power must stay below rank-1 power.

MAC array
=========

Each lane (``cfp_mac_lane``, LANES copies) is one complex multiply-accumulate unit with a
24-bit operand a, a 16-bit operand b and a conjugate select on b. The product is exact
(41 bits) and is added to a 42-bit accumulator that wraps, which the bounds above make
harmless. An op flagged clear starts a new sum, and an op flagged last makes the sum
available.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - input registers for the op fields, and for each part (``cfp_booth_part``, real and
       imaginary) its own copy of the two multiplicands and of b recoded to radix-4 Booth
       digits
   * - 2
     - Booth partial products and the first four full-adder levels, each part to four rows
   * - 3
     - second compression to one carry-save pair per part
   * - 4
     - accumulate loop into ``acc_re_q`` and ``acc_im_q``

The latency is 4. An op driven from a unit's register in cycle c gives its result, when it is
the last of its sum, in cycle c + 4. Dependent ops issue back to back, so the accumulate loop
closes in one cycle. The recoding of b sits ahead of the stage-1 registers and each part
keeps its own operand registers, so that a registered digit drives only its own part's rows;
with one register for both parts the digits reached the rows through seven fan-out buffers
(``runs/lane_stage1.rst``). The loop holds only the 3:2 merge of the carry-save pair with the
accumulator, the 42-bit parallel-prefix adder (``cfp_prefix_add``) and the clear/hold select.
Narrowing and rounding take place in the stage after it. No multicycle path, false path or
retiming may touch the loop.

Schedule and line budget
========================

The line budget is 24,576 cycles at two lanes and scales inversely with the lane count. The
model's ``schedule(lanes, rank)`` gives the cycles of each phase exactly as the RTL issues
them, for a line whose vectors run all their iterations. The workload run of the testbench
measures the same total at rank 2 (41,698 cycles at LANES = 1).

.. list-table::
   :header-rows: 1

   * - phase
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - covariance
     - 19,982
     - 10,001
     - 6,676
   * - eigen at rank 1
     - 1,281
     - 1,275
     - 1,275
   * - eigen at rank 2
     - 3,497
     - 3,335
     - 3,335
   * - projection and estimation
     - 18,215
     - 9,129
     - 6,149
   * - phase changes
     - 4
     - 4
     - 4
   * - total at rank 2
     - 41,698
     - 22,469
     - 16,164
   * - total at rank 1
     - 39,482
     - 20,409
     - 14,104
   * - total at rank 0
     - 38,202
     - 19,135
     - 12,830
   * - line budget
     - 49,152
     - 24,576
     - 16,384
   * - margin at rank 2
     - 15.2%
     - 8.6%
     - 1.3%

The counts are built as follows:

- Covariance takes ceil(78 / LANES) passes of 256 gates back to back, plus 11 + 3 LANES
  cycles of fill and drain. The drain grows by three cycles a lane because the results of
  the last pass go through one narrower, one lane every three cycles. The diagonals are
  narrowed in idle SRAM cycles once the exponent is known.
- A first-vector iteration takes 153 cycles. The 144 matrix entries are read one per cycle
  from the covariance SRAM, so this phase barely scales with LANES. A second-vector
  iteration takes 230 + 3G cycles, where G = 12 / min(LANES, 2), and each norm, division and
  weight step takes 42 + G cycles, 20 of them in the divider.
- A vector whose iterate is exactly zero ends its phase early, so the degenerate lines run
  shorter than the table.
- Projection takes 71 slots per group of LANES gates (c1 12, c2 12, the previous group's E 2,
  Q 10 and R1 11, then y 24), plus 37 + 2 LANES cycles for the first reads, the last
  group's lag sums and the drain into the estimator.

LANES is 1. The rule is to take the lane count whose synthesized cell total lies nearest
the planned 30,000 among the counts whose schedule meets the budget. The flow's synthesis
gave 48,788 cells at one lane, 69,956 at two and 90,736 at three (runs/lanes.rst), and all
three schedules meet their budgets, so one lane is taken. It leaves 15% of the line budget.
The RTL stays parameterized, and the model and unit benches cover all three counts.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - macro
     - count
     - use
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
     - 6
     - ensemble banks ``gen_bank[b].u_bank``. Bank b holds firing 2b in bits 31:0 and firing
       2b + 1 in bits 63:32 of a gate, at address {half, gate}.
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78 um)
     - 1
     - covariance ``u_cov_sram``. Word k holds entry k of the entry order, the real mantissa
       in bits 47:24 and the imaginary one in bits 23:0. A diagonal is first written whole
       and rewritten as a mantissa by the diagonal pass. Words 78 to 255 are unused.

The clutter vectors, their weights and the iterate are held in registers in ``cfp_eigen``,
behind a clock gate.

The loader holds firing 2b in a pair register and writes the word with firing 2b + 1.
Processing reads win a bank's port, and the loader writes in free bank cycles. A read request
in cycle c gives the capture registers' data in cycle c + 2. The eigen phase never reads the
banks and projection reads them in short bursts, so the next line loads fully during the
eigen and projection phases of the current one.

The wrappers tie A_DLY to 1, set A_BM to all ones, tie the BIST inputs off and drop A_MEN
when the macro is idle. Clock to A_DOUT is 6.48 ns at the slow corner, 6.8 ns with the 5%
derate, out of 8.695 ns, so every A_DOUT bit goes straight into a flip-flop placed at its
pin. The input hold times are long (A_DIN about 1.05 to 1.09 ns and A_ADDR about 0.85 ns at
the slow corner, 0.46 ns at the fast corner). We therefore take the SRAM clock pins from high
in the tree, aimed at about 1.2 ns ahead of the registers at the slow corner, and judge that
lead by the SRAM input hold slack at the slow and fast corners with the derates, bounded
above by the input setup slack (DR-11, DR-13). Any hold miss left at an SRAM pin is fixed
with delay cells in the channel beside it. In final8 (release 1.2) the leads are 0.83 to
1.44 ns at slow and 0.32 to 0.59 ns at fast, every SRAM input's hold met by +0.616 ns at slow
and +0.192 ns at fast at worst (``make clock-paths``; final5: 0.79 to 1.54 ns, +0.545 and
+0.157 ns).

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - drives
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - everything except the register file
   * - ``cfg_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - ``cfp_regs`` only

``core_clk`` runs at up to 115 MHz and ``cfg_clk`` at up to 25 MHz, with the ``cfg_clk``
period at least four ``core_clk`` periods.

In ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 40 ns. Timing is closed
at the slow corner (1.08 V, 125 C) with hold also at the fast corner, with 260 ps of setup
and 50 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``iq_*``
     - ``core_clk``
     - 3.9 ns
   * - ``res_*``
     - ``core_clk``
     - 3.5 ns
   * - ``bm_*``
     - ``core_clk``
     - 4.3 ns
   * - ``cfg_*``
     - ``cfg_clk``
     - 16 ns
   * - ``scan_*``, ``test_mode``
     - the chain's clock
     - 40% of its period (3.48 ns on ``core_clk`` and 16 ns on ``cfg_clk`` in ``func``,
       16 ns in ``shift``, DR-10)

Minimum delays are 0 ns. Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF, and
``bm_out_*`` with 20 fF because its sink is far.

Resets are ``core_rst_n`` and ``cfg_rst_n``, active low. Each is asserted asynchronously and
released through ``cfp_reset_sync`` (two flip-flops) in its own domain. With ``test_mode`` = 1
the reset pin drives the registers directly. ``interface.rst`` gives what each reset alone
does.

The two holding words that the other clock reads, ``status_hold_q`` and ``fetch_hold_q``,
have no reset. Each loads on the AND of its synchronized request and an armed flag
(``status_armed_q``, ``fetch_armed_q``), the inverse of its acknowledge, with both cleared to
0 by the domain's reset. A reset's assertion is not timed against the clock, and its clears
complete in any order, so this form lets them lower the load but never raise it. ``make
reset-load`` checks the form on the elaborated RTL.

The clock gates are ``cfp_clock_gate`` cells around ``sg13g2_slgcp_1`` with SCE tied to
``scan_en``. They stop the eigen vector and iterate registers, the projection x and y
buffers, the register file and the two B-mode data stages. The first B-mode data stage is
enabled by ``bm_in_valid`` and the second by the first stage's valid flip-flop. The two valid
flip-flops are never gated, and the pass-through has no reset, so its latency stays two cycles
through a core reset (DR-6, DR-7). The clock must run during reset.

Clock tree
----------

``core_clk`` enters on the north edge above the east region and clocks 7,765 flip-flops, 67
clock gates and the seven SRAMs (final5 and final8, ``runs/final8.rst``: ``make clock-report`` counts the
flip-flops, ``make scan-shift`` 7,853 scan flip-flops on both clocks, 88 of them on
``cfg_clk``). The tree follows the floorplan, so that no clock net crosses a bank row: over a
bank only Metal5 is free and it runs east-west, and a tree grown over the whole block had
routed a branch between the channels 2.73 mm for leaves 323 um apart
(``runs/clock_zones.rst``).

- A root buffer (``sg13g2_buf_16``) beside the ``core_clk`` pin drives the trunk: the east
  region's tap and a trunk buffer on the east region's west edge at channel A's mouth, which
  drives channel A's tap and a second trunk buffer at channel B's mouth, which drives channel
  B's tap. Each register and clock gate on ``core_clk`` joins the east sub-tree if it lies
  east of the bank columns, and otherwise the channel on its side of the middle bank row, so
  that the west spine's sinks go with the channel beside them.
- The tree builder grows one tree below each tap (``flow/pre_cts.tcl``), under a clock of its
  own that exists only in that step, and moves each tap to the root point of its tree. Its
  branches use ``sg13g2_buf_8`` with at most 500 um of wire between buffers, its leaves
  ``sg13g2_buf_4`` with at most 8 sinks in a cluster of at most 150 um (the kit's fanout limit
  of 8 holds on clock nets too), and it adds no dummy loads. Clusters of 60 um had left 140 of
  final6's 641 free leaves with four registers or fewer; the dummy loads took 0.69 mW
  (``runs/clock_power.rst``).
- ``flow/post_cts.tcl`` then balances the three sub-trees at their taps, one
  ``sg13g2_buf_4`` at a time between the trunk and the earliest tap, on the mean register
  arrival at the slow corner, with the east sub-tree aimed 0.03 ns later than the channels
  (DR-14). It trims the branches that arrive early: working down from each tap, a buffer or
  gate whose registers all arrive at least 0.15 ns before the latest register gets one
  buffer ahead of it, twice, and a register still more than 0.3 ns early gets a buffer of
  its own. A trim buffer drives a single clock pin and is a ``sg13g2_buf_2``. The arrivals it works on are the placement estimate with the clock wire RC of
  ``flow/clock_rc.tcl`` plus each sub-tree's gap to sign-off's extraction, both measured on
  the routed trial tree2 (DR-17, ``runs/clock_tree.rst``).
- Each clock gate is placed at the centre of the registers it gates before the tree is built.
  Every register or gate clock pin more than 300 um from its net's driver gets a leaf buffer
  beside it, and a branch net over the fanout limit is split by position.
- The SRAM clock pins are held off the tree and taken afterwards from a net of their own
  side's sub-tree whose driver switches about 1.2 ns ahead of the mean register clock at the
  slow corner, or from their channel's SRAM branch, a ``sg13g2_buf_16`` on the channel's
  trunk buffer that drives only SRAM clock wires (DR-13). Where that net is more than 150 um
  from the pin, a ``sg13g2_buf_8`` beside the pin drives it.
- The trunk and branch nets, those that drive no register, are routed at twice the default
  width and spacing. The rule goes on after the repair that follows the tree; set while the
  tree is built it stops that repair (ODB-0445).

The sizes follow from the output transition of the buffers at the typical corner, read from
the Liberty tables as a slope against load (about 0.92 ns/pF for ``sg13g2_buf_4``, 0.47 for
``sg13g2_buf_8`` and 0.24 for ``sg13g2_buf_16``, plus about 20 ps unloaded), and from the
wire's own RC.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - level
     - load at its limit
     - slew at typical
   * - leaf, ``sg13g2_buf_4``
     - 8 clock pins of 2.9 fF and about 375 um of wire for a 150 um cluster (68 fF)
     - 20 + 0.92 · 91 fF = 104 ps. The 150 ps limit would allow about 590 um of wire.
   * - branch, ``sg13g2_buf_8``
     - 500 um of wire (90 fF, 220 ohm) and the next buffer (8.6 fF)
     - 20 + 0.47 · 99 fF = 66 ps, and about 20 ps more from the wire's own RC
   * - trunk and taps, ``sg13g2_buf_16``
     - up to about 1.4 mm of trunk wire (about 250 fF)
     - 20 + 0.24 · 250 fF = 80 ps, and the wire's RC on top at the far end

The tree as built is reported by ``make clock-report`` (cells by size, levels, insertion,
spread over the flip-flop clock pins and the SRAM clock lead per corner) and ``make
clock-paths`` (each SRAM's lead with its worst input setup and hold slack, and the launch and
capture clocks of the worst paths); ``make signoff`` runs both on sign-off's extraction. In
final8 (``runs/final8.rst``, release 1.2) the tree has 1,967 cells (10 ``sg13g2_buf_16``, 999
``sg13g2_buf_8``, 636 ``sg13g2_buf_4``, 255 ``sg13g2_buf_2`` and the 67 gates), 37,629 um^2
and 12 levels. On the extraction the flip-flop clock arrives 1.855 to 2.295 ns after the pin
at slow (mean 1.982 ns, spread 440 ps), 1.165 to 1.517 ns at typical (352 ps) and 0.770 to
1.068 ns at fast (298 ps), with the SRAM clock pins 0.869 to 1.510 ns ahead of the mean at
slow and every SRAM input's setup and hold met; the worst clock-pin slew is 131 ps at typical
and the port skew 0.117 ns. The clock network takes 10.46 mW of the 47.35 mW on the workload.
Release 1.1's tree (final6, 60 um clusters, dummy loads, ``sg13g2_buf_4`` trims) had 1,982
cells and 39,300 um^2, spread 374 ps at slow and took 12.07 of 49.5 mW; release 1.0's single
tree (final4) had 1,805 cells and 57,954 um^2 and spread 1,947 ps at slow, its branches
between the channels routed round the bank rows, and took 14.3 of 51.8 mW.

The ECO stage checks the tree once more on sign-off's extraction (``flow/eco.tcl``): a clock
net whose worst flip-flop pin passes 0.200 ns at slow, about 136 ps at typical, gets a
stronger driver, and a trim buffer all of whose registers come out more than 0.05 ns after
the 99th percentile of the register clocks at slow is taken out again. The gated trees below
the eigen unit's clock gates are where both happened in final8: each gate's 32 or 84
registers lie across several hundred microns of the datapath, so their leaves hold about four
registers and one gate's branch ran about 2 mm.

The design is full scan with 8 chains, 7 on ``core_clk`` and 1 on ``cfg_clk``. No chain ends
on the first stage of a synchronizer. The scan ports stand in the RTL with ``scan_out`` tied
low, and the chains are stitched in the flow.

Floorplan
=========

The core is a 2:1 rectangle, long side east-west, because the block sits in the signal chain
between the beamformer on the west and the scan converter on the east.

.. code-block:: text

   north edge pins: cfg_*, clocks, resets, scan (above the east region)
   +------+-------------------+-------------------+-----------------------+
   |      | bank0 R0          | bank1 R0          | register port         |
   | west |  channel A: capture strips, lanes and sequencer at the east end |
   | spine| bank4 MX          | bank5 R0          | eigen unit and        |
   |      |  channel B: capture strips, estimator and FIFO at the east end |
   |      | bank2 MX          | bank3 MX          | covariance logic      |
   |      |                   |                   |   | cov. SRAM MX  | P |
   +------+-------------------+-------------------+-----------------------+
   west edge: iq_* (channel A), bm_in_* (channel B)     east edge: res_*, bm_out_*
   P: the pass-through's second stage, beside the covariance SRAM

The SRAM pins lie on the macro's south edge in R0, so MX turns them north. Every pin edge
faces a channel, and each channel serves three banks. The outer rows sit flush with the core
edge.

The outline is fixed at RTL freeze at 2,578.08 x 1,288.98 um (die_area_um2 at most 3,323,100),
2:1 at a starting utilization of 53%. Utilization is (standard-cell area at synthesis + macro
area) / core area, as the flow's CORE_UTILIZATION defines it. The sizes were derived from it
at freeze, and ``flow/floorplan.py`` now takes the die as a number and checks that the
synthesized area still gives at most 53.5% in it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - size
     - derivation
   * - macro area
     - 6 · 784.48 · 191.34 + 596.48 · 118.78 = 971,464 um^2
   * - cell area A\ :sub:`cell`
     - from the first synthesis, see ``runs/``
   * - core area
     - A = (A\ :sub:`cell` + 971,464 um^2) / 0.53
   * - core height and width
     - H = sqrt(A / 2), W = 2 H
   * - channel width
     - c = (H - 3 · 191.34 um) / 2
   * - west region width
     - 60 um spine + 2 · 784.48 um = 1,629 um
   * - east region width
     - W - 1,629 um, which must hold the 596.48 um covariance SRAM

The planning estimate of about 0.50 mm^2 of cells gave a core of about 2,356 x 1,178 um. The
synthesis of run fp4 gave 761,033 um^2 of cells, so the core is 2,558.88 x 1,273.86 um and the
die 2,578.08 x 1,288.98 um (die_area_um2 = 3,323,094), with channels of about 327 um and an
east region of about 790 um. Those are the outline's figures from then on. The current RTL
synthesizes to 756,117 um^2, a utilization of 0.530 (final3).

- The west spine holds the I/Q input registers, the loader and the pass-through's first
  stage, and carries the bank write bus between the channels.
- Each bank's 64 read capture registers sit in a 25 um strip along its pin edge.
- The eigen unit and the projection unit share the east region between the covariance band
  and the register port. They exchange 1,642 wires (V1, W1, V2, W2 and their exponents), which
  is more than a channel mouth carries, so they are never split across a region boundary.
- The MAC lane and the sequencer take the east end of channel A, and the estimator with its
  result FIFO the east end of channel B, near the east pins. Channel B already carries the
  128-bit pass-through and the read data of three banks.
- The covariance logic sits on the pin edge of its SRAM, and the register port in a band under
  the north pins. Since release 1.2 the covariance box runs down to the core's south edge and
  holds the SRAM, which sits at the box's east edge, so that the box also takes the corner
  west of the SRAM; the pass-through's second stage takes a 100 um column on the core's east
  edge beside the SRAM, and ``bm_out_*`` leave along it (``runs/floorplan_corner.rst``).
- The floorplan script places units by region from the synthesized unit areas and reports
  each region's density, which must stay under about 60% once routed (DR-12). A region is
  sized for 1.3 times its units' area at synthesis, since the routed third build (cal1b) held
  1.16 to 1.33 times that area in each region without its clock buffers (scan flip-flops,
  sizing, repair and hold buffers). The measured figures are in
  ``runs/floorplan_regions.rst`` and ``runs/clock_tree.rst``. Since release 1.1 the east
  region's boxes are sized from routed areas instead (``flow/floorplan.py``). In release 1.1
  they divided the region above the covariance SRAM from final4's areas, and eigen_proj held
  61.6% once routed (final6): the four boxes held 60.9% of their area. Since release 1.2 the
  covariance box also takes the corner beside the SRAM (above), 37,500 um^2 that belonged to
  no box, and every box is sized from final6's routed areas at the density the four have
  together, 58.8%, the register port rounded up to whole rows. Once routed, final8 holds
  eigen_proj at 59.4%, cov and regs at 58.7%, bm_stage2 at 36.4% (``runs/final8.rst``). The
  covariance region holds the SRAM as a member, so that the placer counts it as fixed area,
  and the placer's step limit is 1.0: at the stock 1.05 global placement diverged with the
  SRAM inside a region (``runs/floorplan_corner.rst``).
- Nets longer than 1,500 um are buffered after placement and after global routing. The
  resizer puts the length beyond which a buffer shortens the delay at 1,723 um for this wire
  RC and its buffers (RSZ-0065), and the ensemble write bus had run 1.6 mm behind one buffer
  to two banks. With a limit of 800 um the repair buffered 867 nets with 1,089 buffers, and
  global routing then overflowed on 31 edges at the bank corners and in the west spine (run
  e1, ``runs/clock_tree.rst``).
- The pass-through's first stage sits within 100 um of the west pins and its second stage
  within 100 um of the east pins. The bus crosses in the full cycle between them on Metal3 in
  channel B and on Metal5, with repeaters and no logic.
- Signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so only Metal5 crosses
  them.
- Since release 1.3 the projection unit's x buffer sits in the channel mouths. It is loaded
  straight from the capture registers, two firings from each bank, so the firings of banks 0,
  1 and 4 join the lanes region in channel A and those of banks 2, 3 and 5 the estimator
  region in channel B. That takes 27,173 um^2 (final8's figure) out of the east region, which
  more than covers the spare cells' share there (below).

Spare cells
-----------

From release 1.3 the base holds spare sets, so that a later functional fix can be made in the
metal layers alone. A set is two rows of cells, with widths from the kit's LEF:

.. list-table::
   :header-rows: 1

   * - row
     - cells (width in um)
     - width
   * - lower
     - ``sg13g2_sdfrbpq_1`` (16.80), ``sg13g2_mux2_1`` (4.80), ``sg13g2_nand2_1`` (1.92),
       ``sg13g2_a21oi_1`` (2.40), ``sg13g2_inv_1`` (1.44), ``sg13g2_buf_4`` (3.84),
       ``sg13g2_tielo`` (1.92), ``sg13g2_tiehi`` (1.92)
     - 35.04 um
   * - upper
     - ``sg13g2_sdfrbpq_1`` (16.80), ``sg13g2_mux2_1`` (4.80), ``sg13g2_nor2_1`` (1.92),
       ``sg13g2_o21ai_1`` (2.40), ``sg13g2_xor2_1`` (3.84), ``sg13g2_inv_1`` (1.44),
       two ``sg13g2_tielo`` (1.92 each)
     - 35.04 um

A set is 35.04 x 7.56 um, 264.9 um^2. Its 31 inputs sit on its own tie cells, 24 low and 7
high, and since the kit's fanout limit is 8, that takes three tie-low cells and one tie-high.
The flip-flops' clock pins are tied low, their resets inactive and their scan enables low, and
every output is open. The sets are named ``spare_NN_ROLE`` (``spare_07_ff0``) and are on no
scan chain.

Every point of the rows must lie within 150 um (Manhattan) of a set, so that a fix anywhere
reaches a set with a short wire. A set at the centre of a diamond of that radius covers
45,000 um^2, and a staggered grid of such diamonds has rows 150 um apart, sets 300 um apart
in a row and alternate rows shifted by 150 um. ``flow/floorplan.py`` lays that grid over the
core with a reach of 145 um (5 um kept for the snap to rows and sites), leaves out the points
that fall on a macro or its halo, adds sets greedily where row points are still out of
reach, and drops any set whose points the others cover. Over the 2.35 mm^2 of rows an open
field would need about 52 sets. The channels are 330 um tall between the bank rows, which
takes three rows of sets where an open field needs two, and the 50 um west spine and the
strips beside the banks need sets of their own, so the plan has 80 sets, 21,192 um^2. The sets
are placed fixed at the end of global placement (``flow/spares.tcl``), so that the density
check in CI counts them, and every cell but the flip-flops is dont_touch (a dont_touch
flip-flop stops the tree builder). ``make check-floorplan`` checks every set, its ties, its
open outputs and the reach, and reports the sets by region.

Power grid
==========

The grid has three layers:

- Metal1 rails along the standard-cell rows (0.44 um, from the cells).
- Metal5 stripes east-west over each SRAM, 4 um wide at a 60 um pitch for each net, so three
  VDD and three VSS stripes cross a 191 um bank. One VDD stripe falls in the periphery band of
  the macro's VDD! pins in either orientation. The stripes cross the macros' Metal4 supply pins
  (VDD!, VDDARRAY!, VSS!) and are fed from TopMetal1 above them.
- TopMetal1 stripes north-south over the whole core, 4 um wide at a 75.6 um pitch for each net.
  These stripes are the block's supply pins.

Nothing is drawn on TopMetal2, which belongs to the top. The Metal5 stripes take about 12% of
the Metal5 tracks over a bank, which leaves the rest for the pass-through bus and the bank read
buses.

The limit is a static drop of 3% per rail, and we size against it by hand as follows. The
current is I = P / V at the slow corner's 1.08 V, and each rail has 32.4 mV. The sheet
resistances come from the kit's technology LEF (0.021 ohm/sq on TopMetal1, 0.103 ohm/sq on
Metal5, 0.135 ohm/sq on Metal1, 20 ohm per cut of Via1 to Via4 and 4 ohm per cut of TopVia1).
We size for 60 mW, the top of our 30 to 60 mW estimate at 115 MHz, so I = 56 mA.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - path
     - worst case assumed
     - drop
   * - TopMetal1
     - fed at one end only over the core height of 1,274 um. 34 VDD stripes share 56 mA
       (1.6 mA each), and a stripe has 6.7 ohm, so the drop is I R / 2.
     - 5.5 mV
   * - Metal5 over a bank
     - one bank writing every cycle (80 pJ a write in the typical Liberty, at 115 MHz,
       8.5 mA) shared by three stripes, with segments of 75.6 um between TopMetal1 stripes fed
       at both ends (I R / 8).
     - under 0.1 mV
   * - Metal1 rail
     - the whole current in the cell rows, with segments of 75.6 um fed at both ends
     - under 0.1 mV
   * - via stack Metal1 to TopMetal1
     - one cut per level (84 ohm) carrying the rail current of one segment
     - about 1 mV
   * - total
     -
     - about 7 mV of 32.4 mV

The TopMetal1 term sets the ratio. Holding it to a third of the budget (10.8 mV) with end feed
needs a width-to-pitch ratio of at least I ρ H / (2 W ΔV) = 2.7% for a core width W of
2,559 um, and 4 um every 75.6 um gives 5.3%. The other terms are small at this power, so the
Metal5 stripes are sized by the macro pin crossings and their track cost rather than by drop.
The current density stays far below the LEF's limits (2 mA/um on Metal5, 15 mA/um on
TopMetal1).

The sign-off run measures the static drop at the power of the sustained workload, with the
supply fed over the TopMetal1 pins and ideal supplies there. final8 (``runs/final8.rst``)
drew 47.35 mW on the workload and read a worst drop of 0.070% (0.84 mV); final5 drew 49.5 mW
and read 0.054% (0.65 mV), against the 7 mV of
the hand estimate at 60 mW; final3 read 0.08% (0.97 mV) at 51.8 mW and final2 0.10% on VDD
and 0.12% on VSS. The 3% is the block's
own share, because the top's drop adds to it.

Clock gating
============

The kit has no flip-flop with a load enable, so a register that holds its value takes the
clock on every cycle and feeds its output back through a multiplexer. From release 1.4 a
register group that holds on most cycles is clocked instead through a ``cfp_clock_gate``
(``sg13g2_slgcp_1``), and its multiplexer goes. The rules are:

- A load-enable gate takes exactly the load condition that selected the multiplexer, in the
  same cycle. The gate's latch holds it through the high phase, so every register loads at
  the same edges and with the same values as before.
- A phase gate stops registers that are loaded on every cycle but matter only while the
  schedule keeps their unit busy. Its enable is registered beside the gate and raised one
  cycle ahead from the unit's own state or the sequencer's start. A register behind a phase
  gate may hold a stale value while it is stopped, on cycles where nothing reads it.
- Never gated, multiplexer kept: the MAC lane and its accumulate loop (busy on 98% of the
  cycles), the stream port stages (``iq_`` input register, the result FIFO's output
  register), registers loaded on a synchronized crossing event (``status_hold_q``, the
  fetched rank), the pass-through valid flip-flops, the synchronizers, and groups under four
  bits. The result FIFO and the loader gate only on their own load, never on a phase.
- Every gate's SCE is ``scan_en``, so the gates are open while the chains shift and follow
  their enables at a capture edge (``make scan-capture``). Every gate's enable must be known
  once the resets are released (``make fourstate``).

Budget
------

The budget was worked out before the RTL changed, from the workload activity of every
register of release 1.3's RTL with revision 2's function (``make gating-activity``: load
duty and D toggles while held, over 170,335 core cycles) and from the per-instance power of
final15, a rebuild of release 1.3's base whose workload power equals final14's (47.99 mW;
``runs/final15.rst``). The tables are written by ``make gating-budget``.

.. include:: gating_budget.inc
   :start-after: .. figures start
   :end-before: .. figures end

A load-enable group of *b* bits with duty *u* and *d* D toggles per bit in each stopped
cycle saves *b* (1 - *u*) (35.7 - 20 *d*) fJ a cycle, and its gate costs 15.0 fJ, 7.2 fJ for
its clock pin on the free tree (5 fF) and 85.7 fJ in each open cycle. The 20 fJ of a D
transition is the Liberty figure of ``sg13g2_sdfrbpq_1``. A phase gate adds a registered
enable at 25 fJ a cycle. Groups with a positive net and at least four bits are gated:

.. include:: gating_budget.inc
   :start-after: .. load start
   :end-before: .. load end

Phase groups are costed with the share of a rank-2 line in which they must be clocked, from
the schedule table, and with their Q toggle rate for the D transitions they see while
stopped. The loader's and the estimator's shares are upper bounds:

.. include:: gating_budget.inc
   :start-after: .. phase start
   :end-before: .. phase end

These groups keep their multiplexers:

.. include:: gating_budget.inc
   :start-after: .. kept start
   :end-before: .. kept end

The budget leaves out the clock tree. Every leaf buffer below a closed gate stops too, and
the free tree loses most of its 4,100 register sinks, so the clock network's 10.48 mW
should fall as well. Power by unit in final15, from the same table:

.. include:: gating_budget.inc
   :start-after: .. units start
   :end-before: .. units end

Gates
-----

The gates added in release 1.4, besides the gates that release 1.3 already had (the
eigen elements, the projection's x, late-copy and y buffers, the register file and the
pass-through's data stages). A phase gate's enable is a flip-flop beside it, loaded with the
condition given.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - enable
     - registers (bits)
     - kind
   * - ``u_est``
     - ``queue[0].u_entry_gate``
     - take_input || take_next
     - queue entry 0 (148)
     - load
   * - ``u_est``
     - ``u_take_gate``
     - rotate_take
     - b_gate, b_velocity, b_power_sum, b_denominator, b_gain (124)
     - load
   * - ``u_est``
     - ``u_work_gate``
     - rotate_take || b_multiply != 0 || b_step < STEP_ROUND
     - b_work (54)
     - load
   * - ``u_est``
     - ``u_quotient_gate``
     - STEP_DIVIDE <= b_step < STEP_ROUND
     - b_quotient (8)
     - load
   * - ``u_est``
     - ``u_step_gate``
     - rotate_take || (b_full && b_step != STEP_PUSH)
     - b_step (4)
     - load
   * - ``u_est``
     - ``u_result_fifo.entry[k].u_entry_gate``
     - push && write_pointer == k
     - store entry k, 7 x 32
     - load
   * - ``u_est``
     - ``u_result_fifo.u_write_gate``, ``u_read_gate``
     - push; store_read
     - write_pointer, read_pointer (4 each)
     - load
   * - ``u_est``
     - ``u_cordic.u_data_gate``
     - flop loaded with queue count next != 0
     - CORDIC data registers (284)
     - phase
   * - ``u_est``
     - ``u_power_gate``
     - flop loaded with rotate_take || b_multiply[1:0] != 0
     - power code registers (31)
     - phase
   * - ``u_cov``
     - ``u_hold_gate``
     - running_q & result_valid[0]
     - hold entry and sums (91)
     - load
   * - ``u_cov``
     - ``u_search_gate``, ``u_largest_gate``
     - start or the search's and diagonal's own loads
     - search exponent and threshold (49), largest (42)
     - load
   * - ``u_cov``
     - ``u_narrow_gate``
     - narrow_load_q
     - narrower quotient and round (25)
     - load
   * - ``u_cov``
     - ``u_wdata_low_gate``, ``u_wdata_high_gate``
     - the two halves' write conditions
     - port write data (2 x 24)
     - load
   * - ``u_cov``
     - ``u_write_gate``, ``u_count_gate``, ``u_pass_gate``, ``u_sweep_entry_gate``, ``u_exponent_gate``, ``u_gate_count_gate``, ``u_diagonal_gate``, ``u_sweep_step_gate``
     - each counter's load, start included
     - write entry and lane, result count, pass, sweep entry, exponent, gate count, diagonal count, sweep step (4 to 8 bits each)
     - load
   * - ``u_cov``
     - ``u_pipe_gate``
     - flop set from start || issue_q || request_valid_q || wait_valid_q
     - request, wait, select and operand stages (126)
     - phase
   * - ``u_proj``
     - ``lane[0].u_lag_gate``, ``u_c1_gate``, ``u_c2_gate``, ``u_middle_gate``, ``u_edge_gate``
     - lag_hit; c1 and c2 loads; middle_hit; edge_hit
     - lag sums (72), c1 (48), c2 (48), middle (35), edge (33)
     - load
   * - ``u_proj``
     - ``u_read_gate``, ``u_send_gate``, ``u_group_gate``, ``u_slot_gate``
     - each counter's load
     - read_gate, send_gate, group, slot
     - load
   * - ``u_proj``
     - ``u_datapath_gate``
     - flop loaded with read_first || (active && !tail_end)
     - operand, coefficient and y1 registers (229)
     - phase
   * - ``u_ens_buf``
     - ``u_word_gate``, ``u_pair_gate``
     - word_done; consume
     - write buffer (74), pair (32)
     - load
   * - ``u_ens_buf``
     - ``gen_bank[b].u_capture_gate``
     - flop loaded with rd_en[b]
     - capture_q of bank b (6 x 64)
     - phase
   * - ``u_seq``
     - ``u_line_gate``, ``u_phase_gate``
     - proj_done in the projection phase; phase_q's transitions
     - lines_done and line_rank (18), phase_q (5)
     - load
   * - ``u_eigen``
     - ``u_narrow_in_gate``
     - narrow_load
     - narrower inputs (98)
     - load
   * - ``u_eigen``
     - ``u_update_gate``
     - result_product
     - update group and sums (76)
     - load
   * - ``u_eigen``
     - ``u_narrow_out_gate``
     - narrow_in_valid_q
     - narrower outputs and both narrowers' registers (57)
     - load
   * - ``u_eigen``
     - ``u_divider.u_step_gate``, ``u_divider.u_divisor_gate``, ``u_divider.u_shift_gate``, ``u_divider.u_quotient_gate``
     - start or busy and not finish; start; step and not start; finish
     - remainder and count (38), divisor (32), bits (18), quotient (17)
     - load
   * - ``u_eigen``
     - ``u_scale_gate``, ``u_matrix_gate``, ``u_sum_gate``, ``u_norm_gate``, ``u_weight_gate``, ``u_product_gate``, ``u_scale_step_gate``, ``u_iteration_gate``, ``u_update_count_gate``
     - each issue or step condition, its restart included
     - issue, count and index registers (4 to 10 bits each)
     - load
   * - ``u_eigen``
     - ``u_n1_gate``, ``u_n2_gate``
     - clear_all or the norm result of that vector
     - n1, n2 (5 each)
     - load
   * - ``u_eigen``
     - ``u_datapath_gate``
     - flop loaded with busy's next value, or start
     - lane operation, peak, fetch row and column, matrix index (168)
     - phase
   * - ``top``
     - ``u_frame_count_gate``
     - frame_error_q && frame_errors != 255
     - frame_errors (8)
     - load

Measured
--------

final16, the first build of the gated RTL (``runs/final16.rst``), measured 33.99 mW on the
workload against final15's 47.99 mW, from sign-off's per-instance power of both builds.
``make gating-measured`` follows each gate's clock through its sub-tree in final16's netlist
and compares the power of its flip-flops in the two tables, by name; like the budget, it
leaves out the free clock tree and the multiplexers that went:

.. include:: gating_measured.inc
   :start-after: .. figures start
   :end-before: .. figures end

The budget figure covers only the flip-flops whose register is in a budget group; the 485
whose registers were renamed in the gated RTL count in the measured saving and have no budget
figure. The rest of the gap between budget and measurement has not been traced group by
group. Power by unit, from the same two tables:

.. include:: gating_measured.inc
   :start-after: .. units start
   :end-before: .. units end

Each gate, with the budget's net for its newly gated flip-flops (none for a group that
release 1.3 already gated), the flip-flops' power in final15 less that in final16, and the
gate cell's own power:

.. include:: gating_measured.inc
   :start-after: .. gates start
   :end-before: .. gates end

Rank of the last line
=====================

STATUS bits 30:29 hold the rank of the last completed line (Chickadee-CFP interface,
Registers), and the ID version field reads 0x02. A CTRL write acknowledged within about 1 ns
of a line's copy edge applies to that line or to the next one, and the field tells the host
which. The block first carried the field as revision 2 of release 1.3, made there as a
metal-only ECO with spare cells on the routed base. From release 1.4 it is part of the RTL,
and ports and registers behave exactly as in that revision.

Two registers carry it:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - register
     - module
     - clock
     - reset
     - loaded
   * - ``line_rank[1:0]``
     - ``u_seq``
     - ``core_clk``
     - core, to 0
     - with ``lines_done``, in the cycle that ends the projection phase
   * - ``status_hold_q[30:29]``
     - ``u_regs``
     - ``core_clk``
     - none
     - with the rest of the holding word, on ``status_load``

``line_rank`` takes the rank that the eigen phase used, ``eigen_rank``, with 3 mapped to 2
(bit 1 is ``eigen_rank[1]`` and bit 0 is ``eigen_rank[0] & ~eigen_rank[1]``). The fetch
already maps 3 to 2 in ``fetch_hold_q``, so in operation the mapping changes nothing. It is
repeated at the register so that the field's range does not rest on the fetch path. Because
``line_rank`` and ``lines_done`` load at the same edge and share the asynchronous core reset,
a snapshot always pairs a count with the rank of the line it counted, and both read 0 after
a core reset.

The rank reaches ``cfg_clk`` inside the STATUS holding word, with no synchronizer of its own.
The core copies the whole status word into ``status_hold_q`` at one ``core_clk`` edge while
the read request stands, and the cfg side loads ``rdata_q`` from it one cycle after the
synchronized acknowledge (``take_q``), as for the other bits. The holding word therefore
stays still while it is sampled, and sign-off's qualified crossing for ``status_hold_q``
covers bits 30:29 with the rest of the word.

The testbench reads STATUS after every line of every run and checks bits 30:29
against the rank at which the line's results matched the model, with 3 read as 2, and checks
that ID reads version 0x02. Its ``rank_status`` run writes 3 and expects rank 2, resets the
core after rank-2 lines and expects 0, and then moves CTRL from 3 to 1 with the write
acknowledged within 1 ns before or after the copy point. There either rank is correct,
and the line's results must match the model at the rank that STATUS reports. A read early in
each of those lines' eigen phase must still show the previous line's rank.
