==========================
Zumaia-HGE specification
==========================

Zumaia-HGE estimates the homography between two consecutive camera frames from up to 2,048 feature matches. The
matcher streams the matches in descriptor quality order, best first. The block stores them in eight SRAM banks, draws
four-match samples by PROSAC from the best n matches, solves each sample for a hypothesis on one FP32 fused
multiply-add, and counts the hypothesis's inliers against every match in parallel scoring lanes. Each hypothesis that
beats the best inlier count is refined by weighted least squares, up to four times. Eight coefficients and the inlier
count of the best hypothesis leave on the result stream.

The block is one flat macro in ASAP7, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It has two clocks,
``core_clk`` for everything but the register port and ``reg_clk`` for the register port, and two active-low resets.
The ports, the register map and the register-port handshake are specified in the interface document. The reference
model in ``model/`` implements the function exactly as specified here, and each result of the block must equal the
model's.

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Modules
   * - ingest
     - AXI4-Stream slave for the match stream. Writes match i to bank i mod 8, row i div 8, counts N and ends the frame.
     - ``hge_ingest``
   * - match banks (8)
     - One ``fakeram_256x64`` each behind a wrapper with its read register and port arbitration.
     - ``hge_match_bank``
   * - schedule memory
     - One ``fakeram7_256x32`` behind a wrapper, written and read from the register port, read by the sampler.
     - ``hge_sched_mem``
   * - sampler
     - PROSAC growth of n from the schedule, xorshift draws of four distinct indices below n.
     - ``hge_sampler``
   * - gather
     - Bank-to-slot network that loads the four records of a sample into the solver's slots.
     - ``hge_gather``
   * - solver
     - FP32 FMA, matrix register file, sequencer, pivot search, reciprocal seed table, conversions and the integer
       pre-test.
     - ``hge_solver``
   * - hypothesis broadcast
     - Queue of hypotheses in draw order, the refit source register and the registered fan-out to the lanes.
     - ``hge_broadcast``
   * - scoring sequencer and lane feed
     - Issues matches to the lanes in index order and steers bank read data to each lane.
     - ``hge_score_seq``, ``hge_lane_feed``
   * - lanes (LANES)
     - Projection, residual, error band and inlier test. In refit passes, the 23 weighted normal-equation products.
     - ``hge_lane``
   * - adder tree and accumulators
     - Inlier count of each pass. Pairwise product sums in each arm, the hub sum and 23 accumulators of 48 bits.
     - ``hge_tree``
   * - control and result
     - Estimation sequence, hazard rules, best model, refit iterations, stopping rule, statistics and result stream.
     - ``hge_control``, ``hge_result``, ``hge_core_regs``
   * - register port
     - ``reg_clk`` side of the port, the crossing into ``core_clk`` and the reset synchronizers.
     - ``hge_regport``, ``hge_regport_core``, ``hge_reset_sync``, ``hge_sync``

A frame is loaded first. Estimation starts when the frame ends and runs the sampler, gather, solver and lanes as one
pipeline. The sampler draws a sample, the gather reads its four records from the banks, and the solver turns it into a
hypothesis or rejects it. Accepted hypotheses wait in the broadcast's queue and are scored in draw order, one pass over
all N matches each. When a pass's count beats the best count, the lanes run refit passes that form the weighted normal
equations, and the solver refits. Estimation ends at the stopping rule or the draw limit, and the result unit sends
the best hypothesis.

Scoring takes priority at the banks, and the gather uses the cycles that scoring leaves free. At LANES = 3 a scoring
pass reads two banks in the first cycle of each pair and one in the second, and each bank three times in 16 cycles,
which leaves each bank free in 13 cycles of 16.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Parameter
     - Default
     - Meaning
   * - ``LANES``
     - 3
     - Number of scoring lanes, 3 to 6, a parameter of the top and of each module that depends on it.
   * - ``SCAN_CHAINS``
     - 40
     - Width of ``scan_in`` and ``scan_out``.

Both defaults were chosen from the first full synthesis (run record synthesis-1), which gave 64,065 cells at
LANES = 3 and 72,427 at LANES = 4. LANES = 3 comes nearest the 49,000 cells of the statement of work, and the solver
still keeps up with three lanes (section `Lane rate`_). SCAN_CHAINS follows from the flop count (section `Scan`_).

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Quantity
     - Format
     - Value and range
   * - match coordinates X, Y, U, V
     - int16 (Q0.15)
     - code × 2\ :sup:`-15`, in [-1, 1). A match is {V, U, Y, X} from bit 63 down, X in bits 15:0. X, Y are the
       point in the first image, U, V the point in the second.
   * - hypothesis coefficients h11, h12, h13, h21, h22, h23, h31, h32
     - int16 (Q2.13)
     - code × 2\ :sup:`-13`, in [-4, 4), step 2\ :sup:`-13`. h33 is 1. A hypothesis is a 128-bit vector with
       coefficient i in bits 16i + 15 to 16i, h11 at i = 0 and h32 at i = 7.
   * - solver values
     - FP32
     - IEEE 754 binary32 encodings, with the FMA of section `FP32 arithmetic`_, which never produces a subnormal.
   * - refit sums S\ :sub:`j`
     - int48
     - two's complement, value S\ :sub:`j` × 2\ :sup:`-s_j` with the scale s\ :sub:`j` of table `Refit products`_.
   * - lane products
     - int36
     - w × term of one match, before summation.
   * - inlier count
     - 12 bits unsigned
     - 0 to 2,048.
   * - stop reason
     - 2 bits unsigned
     - 0 no estimation, 1 stopping rule, 2 draw limit.
   * - hypothesis count k
     - 16 bits unsigned
     - 0 to MAX_DRAWS.
   * - refined flag
     - 1 bit
     - 1 when the best model's coefficients came from a refit solve.
   * - result coefficients
     - FP32
     - the exact value of the Q2.13 code, +0 for code 0.
   * - PIVOT_MIN
     - FP32, positive
     - pivot threshold of the minimal solve (magnitude) and the refit (signed).
   * - AREA_MIN
     - 32 bits unsigned
     - pre-test threshold on twice the triangle area in code units (2\ :sup:`-30` a unit).
   * - INLIER_THR
     - 16 bits unsigned
     - error threshold in code units of the second image (2\ :sup:`-15` a unit).
   * - STOP_LOG
     - Q8.8 unsigned
     - ln(1/η) of the stopping rule, η the accepted probability of missing the best model.
   * - schedule word
     - {T[19:0], n[11:0]}
     - draw threshold T and subset size n of one growth step (section `Sampler`_).

The match coordinates are image-centered and scaled by a power of two so that they fill [-1, 1). The hypothesis maps
(x, y) to (u, v) = ((h11 x + h12 y + h13) / w, (h21 x + h22 y + h23) / w) with w = h31 x + h32 y + 1. The Q2.13 range
holds the rotations, zooms, shears and perspective terms of consecutive video frames with a wide margin. A solution
outside it is rejected.

Scoring
=======

The lanes score a hypothesis in exact integer arithmetic. For a match (X, Y, U, V) and the codes h11 to h32, all
signed, with ``>>>`` the arithmetic shift (floor)::

    den = h31*X + h32*Y + 2^28
    nu  = h11*X + h12*Y + h13*2^15
    nv  = h21*X + h22*Y + h23*2^15
    d16 = clamp(den >>> 14, -32768, 32767)
    ru  = U*d16 - 2*nu
    rv  = V*d16 - 2*nv
    e   = |ru| + |rv|
    e16 = min(e >>> 14, 65535)

den, nu and nv carry the scale 2\ :sup:`-28`, and d16 is the denominator w at 2\ :sup:`-14`. ru and rv are then u w
minus the numerator at 2\ :sup:`-29`, and e16 is the L1 error at 2\ :sup:`-15`, the scale of a coordinate code. The
error is not divided by w. It is the algebraic transfer error, which equals the geometric one where w is near 1.

A match is an inlier when e16 < INLIER_THR. The inlier count of a hypothesis is the number of inliers among matches 0
to N - 1. In refit passes each match also gets a weight from its error band.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Error band (thr = INLIER_THR)
     - Weight w
   * - e16 < thr >> 3
     - 8
   * - thr >> 3 <= e16 < thr >> 2
     - 4
   * - thr >> 2 <= e16 < thr >> 1
     - 2
   * - thr >> 1 <= e16 < thr
     - 1
   * - thr <= e16
     - 0

Refit products
==============

A refit pass forms, for every match, the terms of the weighted normal equations of the direct linear transform with
h33 = 1 and adds w × term into 23 sums. All arithmetic is exact::

    L1 (16 x 16 bits):  XX = X*X  XY = X*Y  YY = Y*Y  UX = U*X  UY = U*Y  VX = V*X  VY = V*Y  UU = U*U  VV = V*V
    R2 = UU + VV     r2h = R2 >>> 17
    uxh = UX >>> 16  uyh = UY >>> 16  vxh = VX >>> 16  vyh = VY >>> 16
    L2:  UXX = uxh*X  UXY = uxh*Y  UYY = uyh*Y  VXX = vxh*X  VXY = vxh*Y  VYY = vyh*Y  R2X = r2h*X  R2Y = r2h*Y
    r2xh = R2X >>> 16   r2yh = R2Y >>> 16
    L3:  R2XX = r2xh*X  R2XY = r2xh*Y  R2YY = r2yh*Y

Each shifted value fits int16, and each product is one 16 × 16 multiply. The shifts drop low bits that lie far below
the precision of FP32 after the conversion of the sums. The scale s\ :sub:`j` of a sum is the power of two of its term,
so the sum's value is S\ :sub:`j` × 2\ :sup:`-s_j`.

.. list-table:: Refit products
   :header-rows: 1
   :widths: 6 10 12 8 14 14 14

   * - j
     - Sum
     - Term
     - s\ :sub:`j`
     - max \|term\|
     - max \|w × term\|
     - max \|S\ :sub:`j`\|, N = 2,048
   * - 0
     - W
     - 1
     - 0
     - 1
     - 2\ :sup:`3`
     - 2\ :sup:`14`
   * - 1 to 4
     - X, Y, U, V
     - X, Y, U, V
     - 15
     - 2\ :sup:`15`
     - 2\ :sup:`18`
     - 2\ :sup:`29`
   * - 5 to 11
     - XX, XY, YY, UX, UY, VX, VY
     - L1 products
     - 30
     - 2\ :sup:`30`
     - 2\ :sup:`33`
     - 2\ :sup:`44`
   * - 12 to 17
     - UXX, UXY, UYY, VXX, VXY, VYY
     - L2 products
     - 29
     - 2\ :sup:`29`
     - 2\ :sup:`32`
     - 2\ :sup:`43`
   * - 18, 19
     - R2X, R2Y
     - L2 products
     - 28
     - 2\ :sup:`29`
     - 2\ :sup:`32`
     - 2\ :sup:`43`
   * - 20 to 22
     - R2XX, R2XY, R2YY
     - L3 products
     - 27
     - 2\ :sup:`28`
     - 2\ :sup:`31`
     - 2\ :sup:`42`

The sums are packed as ``sums[48*j +: 48]``.

The bounds follow from the code range. A coordinate code is at least -2\ :sup:`15` and at most 2\ :sup:`15` - 1, and an
L1 product is at most 2\ :sup:`30` in magnitude, reached by (-2\ :sup:`15`)\ :sup:`2`. UX lies in
[-2\ :sup:`30` + 2\ :sup:`15`, 2\ :sup:`30`], so uxh and the other high halves lie in [-2\ :sup:`14`, 2\ :sup:`14`] and
an L2 product of uxh is at most 2\ :sup:`29`. R2 is at most 2\ :sup:`31`, so r2h is at most 2\ :sup:`14`, R2X at most
2\ :sup:`29`, r2xh at most 2\ :sup:`13` and an L3 product at most 2\ :sup:`28`. The largest weight is 8 = 2\ :sup:`3`
and a frame has at most 2,048 = 2\ :sup:`11` matches, so the largest sum is at most
2\ :sup:`30` × 2\ :sup:`3` × 2\ :sup:`11` = 2\ :sup:`44` in magnitude. A 48-bit two's complement accumulator holds
magnitudes up to 2\ :sup:`47` - 1, which leaves a factor of 8 of headroom, and no accumulator can overflow. The lane
products fit 36 bits (2\ :sup:`33` needs 35), the arm sums of up to three lanes fit 38 bits and the hub sum fits
39 bits.

FP32 arithmetic
===============

The solver has one arithmetic unit, a fused multiply-add on FP32 encodings. Its result is defined as follows.

1. A subnormal input (exponent field 0, fraction not 0) is replaced by a zero of the same sign.
2. If an input is NaN, or a × b is Inf × 0, or the sum is (+Inf) + (-Inf), the result is 0x7FC00000. Otherwise an
   infinite input gives the IEEE infinity.
3. a × b + c is formed exactly. If it is exactly zero and both a × b and c are zero, the result is a zero with the sign
   (sign(a) XOR sign(b)) AND sign(c). Any other exact zero is +0.
4. The exact value is rounded to a 24-bit significand, to nearest with ties to even, with an unbounded exponent.
5. A rounded magnitude of 2\ :sup:`128` or more gives an infinity of the result's sign. A rounded magnitude below
   2\ :sup:`-126` gives a zero of the result's sign.

Rule 5 flushes after rounding. Results that IEEE arithmetic would deliver as subnormals become zero, and the product
of 2\ :sup:`-126` and 1 - 2\ :sup:`-24` is zero here. Multiplication is mul(a, b) = fma(a, b, -0), so that a zero
product keeps its sign. Addition is fma(a, 1.0, c). Negation flips the sign bit and is exact.

.. list-table:: Conversions
   :header-rows: 1
   :widths: 18 82

   * - Conversion
     - Definition
   * - I2F16(code)
     - int16 to FP32, the exact value code × 2\ :sup:`-15`. Code 0 gives +0.
   * - I2F48(S, s)
     - int48 to FP32, S × 2\ :sup:`-s` rounded to nearest even at 24 bits, flushed below 2\ :sup:`-126`. S = 0 gives
       +0. The largest sum needs 45 bits, and the conversion rounds.
   * - F2Q(f)
     - FP32 to a Q2.13 code, v = f × 2\ :sup:`13` rounded to the nearest integer with ties to even. It fails if f is
       NaN or infinite or v lies outside [-32768, 32767]. A zero of either sign gives 0.
   * - result
     - Q2.13 code to FP32, the exact value code × 2\ :sup:`-13`. Code 0 gives 0x00000000.

Reciprocal
----------

The reciprocal is a table seed and two Newton steps on the FMA. For a normal a with biased exponent E and fraction
f[22:0], the seed uses i = f[22:16] and the table

    T[i] = (2 × 131072 + (257 + 2i)) div (2 × (257 + 2i)),

which is 131072 / (257 + 2i) rounded half up, the reciprocal of the midpoint of the interval of i scaled by 2\ :sup:`9`.
T[0] = 510 and T[127] = 257, and each entry is stored as T[i] - 256 in 8 bits. The seed r0 has the sign of a, the biased
exponent 253 - E and the fraction (T[i] - 256) << 15. If 253 - E <= 0 the seed is a zero of the sign of a.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - a (after the subnormal rule)
     - seed r0
   * - normal, 253 - E > 0
     - table seed
   * - normal, 253 - E <= 0
     - zero with the sign of a
   * - zero
     - infinity with the sign of a
   * - infinity
     - zero with the sign of a
   * - NaN
     - 0x7FC00000

Each Newton step computes e = fma(-a, r, 1.0) and then r = fma(r, e, r). recip(a) is r after the second step. The
seed's relative error is below 2\ :sup:`-7.7`, and each step squares it. Two steps reach the precision of FP32.
The result is not always the correctly rounded reciprocal, and the sequence above defines it.

Solver
======

Minimal solve
-------------

An attempt takes the four records of a sample, slot k = 0 to 3 with codes X\ :sub:`k`, Y\ :sub:`k`, U\ :sub:`k`,
V\ :sub:`k`. The order of independent operations is free. The data dependencies below define the result.

Pre-test. The attempt is rejected at once if three points of either image are nearly collinear. In exact integer
arithmetic, for the points (X, Y) and separately the points (U, V), and for each triple (a, b, c) in (0, 1, 2),
(0, 1, 3), (0, 2, 3) and (1, 2, 3)::

    area = (Xb - Xa)*(Yc - Ya) - (Yb - Ya)*(Xc - Xa)        (35-bit signed)

The attempt is rejected (pre-test reject) if \|area\| < AREA_MIN for any of the eight areas. The pre-test also rejects a
sample with a repeated point, since its areas are 0.

Build. With x = I2F16(X\ :sub:`k`) and likewise y, u and v, the system A has 8 rows and 9 columns::

    row 2k   = [ x, y, 1.0, 0, 0, 0, -mul(u,x), -mul(u,y), u ]
    row 2k+1 = [ 0, 0, 0, x, y, 1.0, -mul(v,x), -mul(v,y), v ]

Zeros are +0 and each minus sign is an exact sign flip.

Elimination with partial pivoting, for k = 0 to 7::

    p = the row i in k..7 (current order) with the largest |A[i][k]|, lowest i on a tie
    reject if A[p][k] is NaN or |A[p][k]| < PIVOT_MIN
    swap rows p and k
    r_k = recip(A[k][k])
    for i = k+1..7:
        f = mul(A[i][k], r_k)
        for j = k+1..8:
            A[i][j] = fma(-f, A[k][j], A[i][j])

Magnitudes are compared as the unsigned value of bits 30:0 of the encodings, for the pivot search and against
PIVOT_MIN.

Back-substitution, for i = 7 down to 0::

    s = A[i][8]
    for j = i+1..7 (ascending):
        s = fma(-A[i][j], h[j], s)
    h[i] = mul(s, r_i)

Rounding. q[i] = F2Q(h[i]) for i = 0 to 7, in the order h11, h12, h13, h21, h22, h23, h31, h32. If any conversion fails
the attempt is rejected. A rejection for a pivot or a rounding failure is a late reject.

An accepted attempt issues 280 FMA operations: 16 to build the matrix, 32 in the reciprocals, 196 in the elimination
and 36 in the back-substitution.

Refit
-----

The refit solves the weighted normal equations N h = r from the 23 sums. Each sum is converted with
sv\ :sub:`j` = I2F48(S\ :sub:`j`, s\ :sub:`j`). N is symmetric, indexed 0 to 7 in the order h11 to h32, and takes its
upper triangle by name::

    N00 = XX   N01 = XY   N02 = X    N11 = YY   N12 = Y    N22 = W
    N33 = XX   N34 = XY   N35 = X    N44 = YY   N45 = Y    N55 = W
    N03 = N04 = N05 = N13 = N14 = N15 = N23 = N24 = N25 = 0
    N06 = -UXX N07 = -UXY N16 = -UXY N17 = -UYY N26 = -UX  N27 = -UY
    N36 = -VXX N37 = -VXY N46 = -VXY N47 = -VYY N56 = -VX  N57 = -VY
    N66 = R2XX N67 = R2XY N77 = R2YY
    r = [ UX, UY, U, VX, VY, V, -R2X, -R2Y ]

The negations are exact sign flips and the zeros are +0. The factorization is LDL\ :sup:`T`, left-looking, for
j = 0 to 7::

    d = N[j][j]
    for k = 0..j-1 (ascending):
        d = fma(-W[j][k], L[j][k], d)
    fail if d is NaN or d < PIVOT_MIN (signed compare)
    rd_j = recip(d)
    for i = j+1..7:
        w = N[j][i]
        for k = 0..j-1 (ascending):
            w = fma(-W[i][k], L[j][k], w)
        W[i][j] = w
        L[i][j] = mul(w, rd_j)

The compare is on real values with -0 equal to +0. Any negative d fails, and a zero d fails for a positive PIVOT_MIN.
The solution follows in three sweeps::

    forward:  for i = 0..7:  z = r_i;  for k = 0..i-1 (ascending): z = fma(-L[i][k], z_k, z);  z_i = z
    diagonal: y_i = mul(z_i, rd_i)
    back:     for i = 7 down to 0:  t = y_i;  for k = i+1..7 (ascending): t = fma(-L[k][i], h_k, t);  h_i = t

Each h\ :sub:`i` is rounded with F2Q, and any failure fails the refit. A refit issues 208 FMA operations: 144 in the
factorization (reciprocals included), 28 forward, 8 on the diagonal and 28 back.

Degenerate samples and failures
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - Catches
     - Outcome
   * - pre-test, \|area\| < AREA_MIN
     - three nearly collinear points in either image, repeated points
     - pre-test reject within 40 cycles
   * - pivot NaN or below PIVOT_MIN
     - a singular or badly conditioned system that passed the pre-test
     - late reject
   * - F2Q failure after the minimal solve
     - a coefficient outside [-4, 4) or not finite
     - late reject
   * - refit pivot NaN or below PIVOT_MIN, or F2Q failure
     - too few or degenerate weighted inliers
     - refit failure, the refit iterations end
   * - N < 4
     - a frame too small for a sample
     - immediate result
   * - MAX_DRAWS reached
     - frames whose samples are all degenerate, or a low stopping threshold
     - estimation ends

Sampler
=======

The sampler draws from a 32-bit xorshift generator. Its state s is set to SEED when estimation starts, or to 1 if SEED
is 0. One step is::

    s ^= s << 13;  s ^= s >> 17;  s ^= s << 5        (32-bit, logical shifts)

The schedule holds SCHED_LEN words. A value above 256 acts as 256. Word p is {T\ :sub:`p`\ [31:12], n\ :sub:`p`\ [11:0]}
and means that draws with numbers below T\ :sub:`p` use the best n\ :sub:`p` matches. A pointer p starts at 0. Before
draw number d, where d counts every draw of the frame from 0, rejected ones included::

    while p < SCHED_LEN and d >= T_p:  p = p + 1
    n = n_p if p < SCHED_LEN, else N
    n_eff = min(max(n, 4), N)

For example, the words {10, 100} and {50, 400} give n = 100 for draws 0 to 9, n = 400 for draws 10 to 49 and n = N from
draw 50 on. An empty schedule gives n = N from the first draw. Because n is clamped to N, a schedule written for larger
frames never reaches rows beyond the frame.

The four indices are drawn in slot order. For slot j = 0 to 3 the sampler repeats::

    s = step(s)
    idx = (s[31:16] * n_eff) >> 16

until idx differs from the indices of slots 0 to j - 1, and slot j gets match idx. Every candidate consumes one step,
repeats included. The generator state carries on from draw to draw and is not reset between draws of a frame.

The draw limit ends estimation when MAX_DRAWS draws have been made. A frame whose samples are all degenerate, such as
2,048 identical matches, ends there with the identity result and count 0, or with the best hypothesis found before.

Estimation
==========

Defining sequence
-----------------

N is the number of matches of the frame. If N < 4 the result is the identity (h11 = h22 = 1.0, the other coefficients
0.0) with count 0, stop reason 0 and no hypotheses, and it is produced at once. Otherwise the result is defined by this
sequence::

    best = identity, best_count = 0, k = 0, d = 0
    loop:
        if d == MAX_DRAWS: reason = 2; break
        draw a sample;  d = d + 1
        solve it (minimal solve);  if rejected: continue
        c = count(H);  k = k + 1
        if c > best_count:
            best, best_count, Hcur = H, c, H
            repeat up to 4 times:                           # refit iterations
                sums = refit sums of Hcur over matches 0..N-1
                H' = refit(sums);  if it fails: break
                c' = count(H')
                if c' > best_count:  best, best_count, Hcur = H', c', H'
                else: break
        if best_count > 0 and k * best_count^4 * 256 >= STOP_LOG * N^4: reason = 1; break
    result = best as FP32, best_count, reason, k

The stopping rule is the usual confidence test k ≥ ln(1/η) / ε\ :sup:`4` with ε = best_count / N, in exact integers.
It is checked after every scored hypothesis, new best or not. The default STOP_LOG of 0x049B is ln 100 in Q8.8
(η = 0.01). The products need 72 bits (k < 2\ :sup:`16`, best_count\ :sup:`4` ≤ 2\ :sup:`44`, N\ :sup:`4` ≤
2\ :sup:`44`).

Refit iterations
----------------

A hypothesis that beats the best count starts the refit iterations. The first refit pass reruns that hypothesis over
all matches and forms its sums. The solver refits them, and the lanes run the refit hypothesis in the next refit pass,
which gives both its count and its sums. If the count beats the best count, the refit hypothesis becomes the best and
the next iteration refits its sums. The iterations end after the fourth refit, when a refit fails, or when a count does
not improve. Each new best found by scoring thus costs at most four refits and five refit passes.

Pipelined schedule
------------------

The hardware overlaps the sequence. The sampler draws ahead, the solver solves ahead and the lanes score one hypothesis
while the next ones wait. Samples are drawn in order and hypotheses are scored in draw order, and only the order of the
defining sequence decides the result. Hypotheses drawn or solved ahead of a stop are discarded. Four rules keep the
pipeline equal to the sequence.

1. A scoring pass starts only while at most one earlier hypothesis still awaits its count comparison. On short frames
   the count of a pass is known after the next pass has started, so without this rule a third hypothesis would enter
   the lanes while the first could still become a new best.
2. A sample is drawn only after a queue slot has been reserved for its hypothesis. The broadcast holds two ready
   hypotheses. A rejected attempt returns its slot, and a reject and a pass start in the same cycle return one
   slot each. Without the rule a finished attempt could find the queue full
   while the refit waits for the solver, and the block would hang.
3. A pending refit gets the solver before any new attempt. An attempt already running finishes first.
4. On a new best, the pass in the lanes is frozen, which means it is ended early and its count is discarded. After the
   refit iterations the frozen hypothesis restarts at match 0, ahead of the queued ones.

A refit pass starts only when all earlier passes have returned their counts, because it clears the tree's tallies.
At the stop, the control aborts a running attempt, ends the pass in the lanes, flushes the queue and waits for the
last pass to leave the tree before it loads the result.

The stopping rule is decided a fixed number of cycles after each comparison, set by the bit lengths of its operands.
Here b(x) is the bit length of x, k the number of hypotheses compared so far with this one, and c the best count. A
comparison made in cycle t is counted in STAT_HYPOTHESES from cycle t + 1. If the best count is the one of the
previous check, the rule is decided in cycle t + b(k) + 2, which is at most 18 cycles after the comparison. After the
refit iterations of a new best, the rule is decided in cycle t\ :sub:`i` + b(c) + b(c\ :sup:`2`) + b(k) + 4, at most
55 cycles after the cycle t\ :sub:`i` in which the iterations end, that is, in which the count and sums of the last
refit pass are both known or a refit fails. While the best count is 0 the rule is not evaluated, and the hypothesis
retires in the cycle after its comparison. When the decision ends the estimation and nothing else is in flight, as
when the hypothesis used the last draw that MAX_DRAWS allows, ``result_tvalid`` is high from the fourth cycle after
the decision.

Frames and results
------------------

A frame ends at the beat with ``match_tlast`` or at its 2,048th beat. After a 2,048th beat without ``match_tlast``, the
following beats are accepted and discarded up to and including the next beat with ``match_tlast``, and the overrun is
recorded. Estimation starts when the frame ends and runs while the tail is discarded. The configuration registers are
copied when estimation starts.

``match_tready`` is a flop output, so it falls one cycle after the beat that ends a frame. A beat accepted in that
cycle is held in the skid register and becomes beat 0 of the next frame, which is loaded once the estimation has
ended. A source that must not run ahead of the result holds ``match_tvalid`` low after the last beat of a frame.

A frame that ends while an earlier result is on the result stream is estimated at once. Its result passes to the
result unit as soon as the earlier result's ninth beat is presented, whether or not that beat has moved, and
``match_tready`` rises at the second edge after that. From the end of that estimation until then ``match_tready``
stays low, except while the tail of an overrun is discarded. While a ninth beat is held, one result can wait in the
result unit and one more in the estimator. The beats of a result are listed in the interface document.

The count beat carries the result's inlier count, the stop reason, the refined flag and k, the hypotheses compared
outside refits. The
reason is 1 when the stopping rule ended the sequence, 2 when the draw limit did, and 0 for a frame of fewer than four
matches, which also sends k = 0. The rule is checked after each hypothesis and the limit only before the next draw, so
a hypothesis of the last allowed draw that meets the rule gives reason 1. Every compared hypothesis comes from its own
draw, and draws made ahead of a stop are never compared, so k ≤ d ≤ MAX_DRAWS ≤ 65,535 and the 16 bits of the field hold
k whole without saturation. The control latches whether the rule fired, and the reason and k enter the result unit
together with the coefficients, in the cycle in which the estimator hands the result over. A result that waits for
``result_tready`` while the next frame is estimated therefore keeps the reason and k of its own frame, although the
statistics counters have cleared and count again.

The refined flag is written with the best model and with its priority. The frame's start clears it with the identity,
a refit hypothesis that beats the best count (section `Refit iterations`_) sets it, and a minimal-sample hypothesis
that beats the best count clears it, so a minimal new best after a refit best leaves 0. It is 0 for a frame whose best
count stays 0 and for a frame of fewer than four matches. It enters the result unit with the coefficients, like the
reason and k, and goes out in bit 14 of the count beat (from version 3 of the block on).

Statistics
==========

The block counts the events below per frame. The counters clear when a frame ends and its estimation starts, also for
a frame of fewer than four matches, whose counts stay 0, and hold after it ends. Their
addresses are in the register map of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Event
   * - draws
     - draws made, including draws made ahead of a stop and then abandoned. How many draws are made ahead of a stop,
       and how many of them are rejected before it, depends on the pipeline's timing.
   * - rejects
     - minimal attempts rejected by the pre-test or late, before the stop
   * - pre-test rejects
     - of those, rejects by the pre-test
   * - hypotheses
     - hypotheses whose count has been compared, outside refits (k of the sequence)
   * - refits
     - refit solves started
   * - scoring tests
     - N for each compared hypothesis. A pass abandoned by a freeze or a stop adds nothing
   * - scoring cycles
     - cycles from the first cycle of the first scoring pass to the cycle in which the last hypothesis's count is
       known, less the refit cycles
   * - refit cycles
     - cycles from the cycle after a comparison finds a new best until the cycle in which the frozen or next hypothesis
       restarts at match 0, or until estimation ends if none is left
   * - solve cycles
     - cycles in which a minimal attempt occupies the solver
   * - accept cycles
     - of those, cycles of accepted attempts

The throughput figure is lane_rate = scoring tests / (LANES × scoring cycles). One lane tests one match in two
cycles, which makes 0.5 the largest possible figure. The workload must reach 0.475 or more.

Units
=====

A figure marked RTL follows from the registers of the RTL and holds exactly. A figure marked measured comes from a run
of a unit testbench on the RTL as it stands, and the limit beside it is the budget that the RTL must meet.

.. list-table:: Latencies and budgets
   :header-rows: 1
   :widths: 46 30 12 12

   * - Path
     - Cycles
     - Limit
     - Status
   * - beat accepted at the port to its SRAM write
     - 2 (boundary register, write register)
     -
     - RTL
   * - last beat accepted to the start of estimation
     - 2
     -
     - RTL
   * - bank access to read data in the wrapper register
     - 2
     -
     - RTL
   * - bank access of the gather to the solver's slot register
     - 4
     - 5
     - RTL
   * - scoring issue to the lane input register
     - 5
     -
     - RTL
   * - lane input to lane output (inlier flag)
     - 7
     -
     - RTL
   * - last match issued to its pass's count
     - 13
     -
     - RTL
   * - lane product register to the accumulators
     - 4 (arm sum, transport, hub sum, accumulate)
     - 5
     - RTL
   * - scoring pass, N matches
     - 2 ⌈N / LANES⌉
     -
     - RTL
   * - refit pass, N matches
     - 4 ⌈N / LANES⌉
     -
     - RTL
   * - minimum distance between two pass starts
     - 6
     -
     - RTL
   * - FMA, issue of an operation to the issue of a dependent one
     - 4 (the result is forwarded)
     -
     - RTL
   * - pre-test reject, ``attempt_start`` to ``done``
     - 22
     - 40
     - measured
   * - accepted minimal attempt, ``attempt_start`` to ``done``
     - 437 mean, 439 at most
     - 450
     - measured
   * - late reject, ``attempt_start`` to ``done``
     - 439 at most
     - 450
     - measured
   * - refit solve, ``refit_start`` to ``done``
     - 378
     -
     - measured
   * - sample slots free again after ``attempt_start``
     - about 20
     -
     - RTL
   * - stopping-rule check after a comparison
     - at most 55 after a new best count, at most 18 otherwise (section `Pipelined schedule`_)
     -
     - RTL

Ingest
------

The ingest registers each beat in its boundary register and writes it one cycle later through a write register to bank
i mod 8, row i div 8. The boundary register is also the skid register of section `Frames and results`_, and
``match_tready`` is the output of the ready flop. The frame end pulse carries N (1 to 2,048) to the control.

Match banks
-----------

Each bank is a ``fakeram_256x64`` behind ``hge_match_bank``. A write comes first, then a scoring read, then a gather
read. The gather's request is registered in the wrapper and waits for a cycle in which neither the ingest nor the
scoring uses the bank. The SRAM's read data is valid in the cycle after the access, and the wrapper registers it, so
read data is valid two cycles after the access. ``ce_in`` is low in reset.

Schedule memory
---------------

The schedule is a ``fakeram7_256x32`` behind ``hge_sched_mem``. The sampler's reads have priority. A register access
waits for a cycle without a sampler read. A register write during estimation is performed, and whether the frame in
progress reads the old or the new word is free. The SRAM's ``ce_in`` and ``we_in`` come from flops alone, which are
reset synchronously, so they change only just after ``core_clk`` edges and the schedule keeps its words through
either reset.

Sampler unit
------------

The sampler fetches a schedule word when its pointer moves and decides n_eff before each draw. The generator steps once
a cycle during a draw. The candidate index is formed by a 16 × 12 multiply in the next cycle and compared with the
indices already kept in the cycle after. A draw thus takes one cycle per candidate after a start of two cycles. A draw
proceeds only with a credit, given by the control when it reserves a queue slot, and only while fewer than MAX_DRAWS
draws have been made.

Gather
------

The gather takes the four indices of a draw, holds one further draw in a queue of one, and reads the records while the
solver's slots are free. Each arm has one read in flight. Banks 0, 1, 4 and 5 belong to the north arm and banks 2, 3,
6 and 7 to the east arm. A record passes the bank's read register, the arm register and the hub multiplexer into the
solver's slot register, four cycles after its bank access. The sample is ready when all four slots are loaded.

Solver unit
-----------

The FMA has five stages, after the staged pipeline of the compact FPU reference (Compact FPU Design and Embedding in a
Ubiquitous Processor for Multimedia Performance Enhancement, section 2.2).

.. list-table:: FMA stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Unpack, subnormal inputs to zero, exponent sum, special operands of the product.
   * - 2
     - First half of the 24 × 24 multiply (two 24 × 12 partial products), alignment of the addend into a 76-bit window,
       class of the result (NaN, infinity, zero, number).
   * - 3
     - Second half of the multiply and the add or subtract.
   * - 4
     - Leading-zero count and normalizing shift.
   * - 5
     - Round to nearest even, overflow to infinity, flush to zero.

The solver keeps the 8 × 9 matrix and two banks of eight factors in a register file of 88 words. Rows are swapped
through a permutation table, not moved. Two instruction streams share the FMA's single issue slot. The chain stream
carries the critical path: the pivot, the four operations of its reciprocal, the factors of the step, the update of the
next column and the back-substitution. The bulk stream carries the loads and the update of the remaining columns, and
takes the slots that the chain stream leaves. At most one operation issues a cycle, and it issues only when no operation
in the first three stages still writes one of its sources. A result leaving the fifth stage is forwarded to the
operation entering the first, so a dependent operation issues four cycles after its producer. The pivot search compares
the candidates of the next column as the FMA writes them, and the next pivot is known as soon as the last candidate
leaves the FMA.

The loads also pass through the FMA. A match code enters as fma(+0, +0, I2F16(code)), which is exact. A refit sum
enters as fma(hi, 1.0, lo), where hi is S[47:24] × 2\ :sup:`24-s` and lo is S[23:0] × 2\ :sup:`-s`. Both halves convert
exactly, and the FMA rounds their sum once, which is I2F48 by definition. A negated entry of N negates both hi and lo.

The pre-test runs on its own integer logic beside the FMA. It forms one of the 16 products a cycle and decides 22
cycles after ``attempt_start``. The slots are read by the pre-test and the loads in the first cycles of the attempt and
are free again after about 20 cycles. The gather then loads the next sample while the solve goes on.

The measured figures of the latency table come from the solver's unit testbench on 2,000 cases generated by the
reference model (981 accepted, 503 pre-test rejects, 116 late rejects, 221 refits and 179 refit failures). A refit
takes 378 cycles whatever its data, because its schedule has no pivot search, and a refit that fails at a pivot ends
sooner.

Hypothesis broadcast
--------------------

The broadcast holds four hypotheses in draw order: up to two ready to score and up to two scored and awaiting their
count comparison. It also holds the refit source, loaded from the oldest awaiting hypothesis on a new best or from the
solver after a refit, and the current pass's hypothesis. The hypothesis of a pass is registered once per arm and loaded
into each lane with the pass's first match. The lanes of an arm share one 128-bit bus.

Scoring sequencer and lane feed
-------------------------------

The sequencer issues matches in index order, in groups of LANES consecutive matches, and lane l tests matches l,
l + LANES, l + 2 LANES and so on. In a scoring pass a group takes two cycles. Lanes 0 to ⌈LANES/2⌉ - 1 take their
match in the first cycle and the others in the second, so at LANES = 3 lanes 0 and 1 issue together and lane 2 one
cycle later. In a refit pass a group takes four cycles, and every lane takes its match in the first.

Match i lies in bank i mod 8. At LANES = 3 the first index of a group runs through every value mod 8, so every lane
reads every bank in turn. The feed registers the bank requests next to the banks and selects for lane l the read
data of bank (b + l) mod 8, where b is the group's first match index mod 8. Each pass carries a tag bit, by which the
tree keeps two passes' tallies apart.

Lanes
-----

Each lane has seven 16 × 16 multipliers with registered operands, mapped to LVT. A scoring match uses four of them
over three cycles, and matches two cycles apart never collide. A refit match uses all seven over nine cycles, each for
four consecutive cycles, and refit matches four cycles apart never collide.

.. list-table:: Lane pipeline (cycle after the match enters the lane)
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - X, Y with h31, h32 into the operand registers. The hypothesis is registered with the pass's first match.
   * - 1
     - h31 X and h32 Y. X, Y with h11, h12 and h21, h22 into the operand registers.
   * - 2
     - den and d16. h11 X, h12 Y, h21 X, h22 Y registered. U, V with d16 into the operand registers.
   * - 3
     - nu and nv registered. U d16 and V d16 registered. In refit passes UU and VV.
   * - 4
     - ru and rv registered. In refit passes UX, UY, VX and VY.
   * - 5
     - e16 registered. In refit passes XX, XY and YY.
   * - 6
     - Inlier flag and weight band registered. In refit passes the L2 products start.
   * - 7
     - Inlier flag out. In refit passes the weighted products of phase 0 (sums 0 to 5) are formed.
   * - 8 to 10
     - Refit passes only. Phases 1 to 3 (sums 6 to 11, 12 to 17 and 18 to 22). The L3 products are formed in
       cycles 8 and 9.

Adder tree and accumulators
---------------------------

Lanes 0 to ⌊LANES/2⌋ - 1 form the north arm and the others the east arm, so at LANES = 3 the north arm holds lane 0 and
the east arm lanes 1 and 2. Each arm adds its lanes' six products, registers the sum at the arm's edge and transports it
to the hub in a second register stage. The hub adds the two arms, and the accumulators of the product's phase add the
hub sum, each a one-cycle 48-bit loop. ``sums_clear`` clears the accumulators before a refit pass. The inlier counts are
tallied per pass tag and delivered one cycle after the pass's last match leaves the lanes.

Control and result
------------------

The control keeps the estimation state, the queue reservations, the hypotheses awaiting comparison and the best model,
and applies the hazard rules of section `Pipelined schedule`_. The stopping rule is checked by a serial multiplier, one
multiplier bit a cycle. N\ :sup:`4` × STOP_LOG is formed once per frame when estimation starts, and best_count\ :sup:`4`
is kept until the best count changes. A product takes one cycle more than its multiplier has bits, so
best_count\ :sup:`2`, best_count\ :sup:`4` and k × best_count\ :sup:`4` take b(c) + 1, b(c\ :sup:`2`) + 1 and
b(k) + 1 cycles, and a check with best_count\ :sup:`4` kept forms only the last. These lengths give the decision cycles
of section `Pipelined schedule`_. The result unit converts each Q2.13 code to FP32 as it loads the beat, and
``result_tready`` enables the output flops in the same cycle.

In the 1.2 GHz grade ``result_tready`` has about 177 ps at SS from the pin to the capturing flops. The result unit
forms each flop's next value twice, once for a beat that is taken and once for one that is held, and
``result_tready`` selects between them in the last multiplexer ahead of the flop. ``result_tdata``,
``result_tlast`` and the flop behind the ``result_tvalid`` gate drive only their ports, and internal copies of the
valid and last flags serve the handshake. The STAT_FRAMES count takes the ninth beat's acceptance through a flop
before its clock gate, and its read adds that flop while the count has not yet moved, so a read returns the value of
the 1.0 GHz part in every cycle.

Register port
-------------

The ``reg_clk`` side registers the request at its boundary and answers ID_STATUS alone. Any other address starts a
transfer. The address and write data are held, and the request toggle flips. In ``core_clk`` the toggle passes a
two-flop synchronizer, and the access reaches ``hge_core_regs`` as a one-cycle request with the held words. The
response flips the completion toggle back with the read data held beside it, and a two-flop synchronizer in
``reg_clk`` raises ``reg_ack``. A schedule word takes a few ``core_clk`` cycles more than a register, because it
waits for a free SRAM cycle. The ``reg_ack`` timing is given in the interface document.

The copy of the other domain's reset asserts between edges, so its term reaches only flops that it also clears (in
``core_clk`` the seen toggle, ``req_valid`` and the reply flag, in ``reg_clk`` the request toggle and the busy flag) and
the acknowledge, which it blocks at once. The held words, the request and the read data load without it, and the core side marks an access
outstanding from the cycle in which ``req_valid`` presents it. An access hit by a reset at the edge that takes it in or
sees its completion is therefore performed and answered whole or not at all.

Resets
======

Each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own domain. Each reset
is also synchronized into the other domain with asynchronous assertion and synchronous release. The synchronizer
outputs are the only asynchronous resets. Every other flop has a synchronous active-low reset or none, because the
ASAP7 scan flops have no asynchronous reset. A clock gate is enabled while its reset is asserted, and gated flops
see the edges that reset them. The held address, write data and read data registers of the crossing have no reset.
The effect of each reset on the ports and on pending register accesses is specified in the interface document.

Minimum reset length
--------------------

Each reset must stay low for at least 20 ns with both clocks running, and over at least five rising edges of each
clock. At the clocks' own periods that is 20 ``core_clk`` and 5 ``reg_clk`` cycles. The length follows from the crossing. Either reset clears the request and completion toggles and their
synchronizers on both sides, and each side releases two edges of its own clock after the reset rises, the core side
within about 2 ns. Each toggle flop is cleared only at an edge of its own clock. If a reset ended before every toggle
flop had seen such an edge, the side that releases first could find a stale toggle and take a phantom request or
completion. The ``reg_clk`` flops are the slow ones, so each reset must contain a full ``reg_clk`` period with setup
to spare, which takes up to two periods (8 ns) from an arbitrary start phase.

Every other flop needs fewer edges. The reset synchronizers assert at once, a synchronous reset acts at the first edge,
and a clock gate passes its edge after one low phase of its clock. The 20 ns give five ``reg_clk`` edges and twenty
``core_clk`` edges. This is more than twice the length that the crossing needs, and the control flops of the core are
all cleared at the first of those edges. A clock slower than its limit gives fewer edges in 20 ns, so the reset must
also span five edges of each clock. After that ``core_clk`` may stop, and the crossing still clears, because the core
side stays in reset until its own synchronizer releases at the second ``core_clk`` edge after the release.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Clock
     - Mode func
     - Mode shift
     - Drives
   * - ``core_clk``
     - 1.0 ns, uncertainty 30 ps setup, 8 ps hold
     - 10 ns
     - all of the core, both SRAM types
   * - ``reg_clk``
     - 4.0 ns, uncertainty 120 ps setup, 8 ps hold
     - 10 ns
     - register port only

The 1.2 GHz part (releases 1.5 and 1.5.1) runs ``core_clk`` at 833 ps in mode func with the same uncertainty. ``reg_clk`` and
mode shift are unchanged.

The two clocks are asynchronous and never timed together. Each crossing passes a two-flop synchronizer or is a bus
held stable until a synchronized toggle has been seen (section `Register port`_). It is bounded by a maximum delay of
one ``core_clk`` period, and its hold check is cut. In the grade the bound, and that on the reset inputs, is 833 ps.

Mode func holds ``scan_en`` at 0, and mode shift holds it at 1. The port budgets count from
the mean clock arrival at the registers, and the port flops must stay within 5% of the period of that mean.

The ``core_clk`` tree is rooted at a pin on the south edge below the hub. A trunk runs to the hub and branches into
each arm. The SRAM clock pins are leaves of the register tree, with no gate in front of them. The ``reg_clk`` tree is
local to the register port at the south edge.

Clock gates are the ASAP7 integrated clock gate behind ``hge_clock_gate``, with the test enable on ``scan_en``. Gated
registers therefore shift in mode shift. A register group of 16 bits or more with a common enable has its own gate, and
the gate's enable is forced high while the reset is asserted.

Scan
----

Every flop except the two stages of each synchronizer is a scan flop. The synchronizers keep plain flops, because a
scan multiplexer ahead of the first stage would add delay to the crossing. A chain holds at most 500 flops, all of one
clock. With SCAN_CHAINS = 40, chains 0 to 38 carry the ``core_clk`` flops and chain 39 the ``reg_clk`` flops. The
netlist of commit 02d9139 has 16,125 ``core_clk`` flops and 129 ``reg_clk`` flops, synchronizers included. The core
flops need at least 33 chains, and the 39 chains hold about 413 each. The chains are stitched by location after the
first global placement, and until then the RTL ties ``scan_out`` low.

Floorplan
=========

Outline
-------

The outline is an L, the bounding box W × H less a northeast notch of 0.4 W × 0.45 H, which leaves room for the
matcher's descriptor buffer. The bounding box has the aspect H / W = 0.82, which gives the east arm room for two
stacked bank pairs and a strip of logic. All sizes are rounded up to a 0.54 µm grid, and the core keeps a margin of
2.16 µm inside the die. The RTL and the outline are frozen as of commit b8014a8, so the die is fixed as the polygon
(0, 0), (237.06, 0), (237.06, 106.92), (142.02, 106.92), (142.02, 194.40), (0, 194.40) in µm, with the bounding box
below. After the freeze a change to the RTL needs a reason from a report, a review or a failing test, named in its
commit, and the flow's settings hold the die at this size.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - bounding box W × H
     - 237.06 × 194.40 µm
   * - notch
     - 95.04 × 87.48 µm, from the inner corner (142.02, 106.92) to the northeast corner
   * - area of the L
     - 37,770 µm\ :sup:`2`

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - north arm (y > 106.92 µm)
     - Banks 0, 4, 1 and 5 under the north edge as two facing pairs, each pair with a 12 µm channel between its banks.
   * - east arm (x > 142.02 µm)
     - Banks 6, 2, 7 and 3 along the east edge as two facing pairs, one under the notch and one on the south edge.
   * - hub (southwest)
     - The schedule SRAM on the west edge.
   * - south edge
     - Result stream and register port pins, and the clock and reset pins.
   * - notch edges
     - Match stream pins near the inner corner.

Each bank's wrapper registers are fenced into the half of its pair's channel next to its pins, so that the read data
leaves the macro on a short wire. No other logic is fenced. At LANES = 3 every lane reads every bank, so the read
data of all eight banks converges on the lane feed, and the lanes, the feed and the arm adders are placed with the
rest of the logic by timing-driven global placement.

The plan has the arm sums, the hypothesis, the bank read data, the gather reads and the ingest writes of both arms
cross to the hub at the inner corner. A strip 6 µm wide and 30 µm long runs along each arm boundary from the inner
corner, kept free of placement by a soft blockage, to leave room for these wires.

In the routed layout the units lie as in the figure and the first table below. Registers and clock gates keep the
name of their unit in the flat netlist. Every other cell is given the unit that most of its fanout reaches through
logic, nearest registers first, and a cell whose fanout reaches no register takes the unit of most of its drivers. Of
the 73,461 standard cells outside the fill, the taps and the clock tree, 22.4% are assigned by name, 70.7% by fanout
and 5.8% by their drivers, and 1.1% stay unassigned. The table counts registers, clock gates and logic, and leaves out
the 8,944 repair buffers. For the solver, the lanes, the adder tree, the gather, the lane feed and the ingest the
counts agree with the counting run of synthesis (section `Cells`_) within 2%. The core's glue logic, 1,296 cells in
that run, is shared out among the units that it joins. The hypothesis broadcast comes out 596 cells above its count,
the largest difference. The box holds the 90% of a unit's cells nearest its median point, and the shares count cell
centres in the hub (x < 142.02 µm and y < 106.92 µm) and in the two arms. ``make picture`` draws the figure and writes
the figures of both tables from the routed DEF.

.. figure:: floorplan_units.png
   :width: 100%

   Standard cells of the routed layout by unit, with the SRAMs, the signal pins and the M8 and M9 mesh.

.. list-table:: Units after routing (µm)
   :header-rows: 1
   :widths: 28 9 8 8 8 15 24

   * - Unit
     - Cells
     - Hub
     - North arm
     - East arm
     - Centroid
     - 90% box, x and y
   * - ingest
     - 343
     - 0%
     - 72%
     - 28%
     - (104.4, 117.4)
     - 50.1 to 163.8, 101.4 to 133.5
   * - match bank wrappers (8)
     - 971
     - 0%
     - 51%
     - 49%
     - in the eight fences
     -
   * - schedule memory wrapper
     - 109
     - 100%
     - 0%
     - 0%
     - (11.9, 73.9)
     - 6.3 to 20.4, 60.9 to 84.1
   * - sampler
     - 1,368
     - 47%
     - 53%
     - 0%
     - (15.1, 106.3)
     - 5.3 to 36.0, 80.9 to 128.4
   * - gather
     - 941
     - 32%
     - 68%
     - 0%
     - (72.7, 113.6)
     - 36.3 to 110.9, 87.1 to 133.5
   * - solver
     - 17,573
     - 96%
     - 2%
     - 1%
     - (59.5, 42.8)
     - 12.4 to 125.3, 2.6 to 103.3
   * - hypothesis broadcast
     - 2,321
     - 54%
     - 46%
     - 0%
     - (70.0, 104.2)
     - 48.5 to 93.7, 80.1 to 129.2
   * - scoring sequencer
     - 521
     - 0%
     - 92%
     - 8%
     - (71.6, 127.3)
     - 47.6 to 77.9, 114.3 to 145.4
   * - lane feed
     - 1,236
     - 58%
     - 38%
     - 5%
     - (102.9, 105.0)
     - 54.9 to 133.2, 82.8 to 148.4
   * - lane 0
     - 8,851
     - 99%
     - 0%
     - 0%
     - (100.0, 55.3)
     - 73.7 to 134.8, 19.3 to 92.7
   * - lane 1
     - 8,919
     - 7%
     - 91%
     - 2%
     - (112.0, 130.8)
     - 76.0 to 139.7, 96.0 to 167.5
   * - lane 2
     - 8,804
     - 22%
     - 1%
     - 77%
     - (158.0, 79.3)
     - 127.0 to 188.0, 45.5 to 103.8
   * - adder tree and accumulators
     - 6,864
     - 47%
     - 3%
     - 50%
     - (139.7, 39.0)
     - 115.7 to 169.9, 6.9 to 67.1
   * - control
     - 3,416
     - 48%
     - 52%
     - 0%
     - (30.2, 102.4)
     - 7.0 to 66.0, 66.6 to 130.5
   * - core registers
     - 1,056
     - 99%
     - 1%
     - 0%
     - (23.0, 82.7)
     - 7.1 to 40.0, 64.4 to 102.2
   * - result
     - 615
     - 74%
     - 26%
     - 0%
     - (59.4, 91.7)
     - 39.9 to 74.9, 67.1 to 117.6
   * - register port and reset synchronizers
     - 609
     - 100%
     - 0%
     - 0%
     - (37.1, 63.6)
     - 20.8 to 53.7, 52.5 to 74.1

Timing-driven placement put lane 0, which the adder tree counts in the north arm, in the hub between the solver and
the tree. Lane 1 fills the north arm below banks 1 and 5, and lane 2 lies in the east arm west of banks 6 and 7. The
adder tree forms one block on the south edge across the boundary of the hub and the east arm, with both arm sums, the
transport registers, the hub sum and the accumulators in it. The broadcast, the gather, the lane feed and the
sequencer lie west of the inner corner along the boundary of the north arm. The solver fills most of the hub, and
control, the core registers and the sampler lie along the west edge above the schedule SRAM.

The second table measures the arm sums, the hypothesis and the gather buses register to register. A pair is a driver
and a sink register joined through logic, so an adder gives a pair for every bit that a carry reaches. Distances are
Manhattan between register centres. The corner columns give the median distance of the drivers and of the sinks from
the inner corner at (142.02, 106.92), and the median distance from the corner to the straight line between driver and
sink.

No bus converges at the corner. The registers of the tree lie 60 to 100 µm from it, those of the broadcast, the
gather and the solver's slots 55 to 91 µm, and the straight lines of the links pass it at medians of 27 to 73 µm.
Stages whose ends were both free to move stay short, with medians of 4 to 43 µm and at most 86 µm. The longest stage
is the bank read data into the gather's arm registers, whose drivers are fenced beside the banks. It spans a median of
167.5 µm and at most 232.9 µm in one cycle from the banks of the east arm, and 80.8 µm and 125.4 µm from those of the
north arm.

.. list-table:: Register-to-register distances of the corner buses after routing (µm)
   :header-rows: 1
   :widths: 30 10 10 8 8 12 12 10

   * - Link
     - Arm or lane
     - Pairs
     - Median
     - Max
     - Drivers to corner
     - Sinks to corner
     - Line to corner
   * - lane products to arm sums
     - lane 0
     - 228
     - 5.5
     - 14.8
     - 77.3
     - 74.6
     - 63.8
   * - lane products to arm sums
     - lane 1
     - 4,428
     - 33.6
     - 85.8
     - 48.3
     - 60.4
     - 38.0
   * - lane products to arm sums
     - lane 2
     - 4,428
     - 17.6
     - 69.6
     - 50.3
     - 60.4
     - 41.2
   * - arm sums to transport
     - north
     - 228
     - 3.8
     - 10.0
     - 74.6
     - 72.8
     - 63.1
   * - arm sums to transport
     - east
     - 228
     - 5.0
     - 24.3
     - 60.1
     - 64.0
     - 50.1
   * - transport to hub sum
     - north
     - 4,674
     - 22.0
     - 70.8
     - 72.0
     - 76.5
     - 60.4
   * - transport to hub sum
     - east
     - 4,674
     - 27.6
     - 69.4
     - 63.4
     - 76.5
     - 53.9
   * - hub sum to accumulators
     -
     - 26,013
     - 30.8
     - 76.1
     - 84.3
     - 99.0
     - 72.5
   * - current hypothesis to arm copies
     - north
     - 128
     - 17.1
     - 57.1
     - 76.8
     - 68.9
     - 57.8
   * - current hypothesis to arm copies
     - east
     - 128
     - 14.5
     - 41.9
     - 76.8
     - 63.2
     - 56.4
   * - arm copies to lane hypothesis
     - lane 0
     - 128
     - 6.6
     - 21.9
     - 68.9
     - 71.8
     - 56.6
   * - arm copies to lane hypothesis
     - lane 1
     - 128
     - 23.3
     - 46.8
     - 63.2
     - 50.3
     - 42.1
   * - arm copies to lane hypothesis
     - lane 2
     - 128
     - 32.0
     - 64.4
     - 63.2
     - 34.2
     - 27.4
   * - bank read data to gather arm
     - north
     - 256
     - 80.8
     - 125.4
     - 123.6
     - 54.7
     - 48.6
   * - bank read data to gather arm
     - east
     - 256
     - 167.5
     - 232.9
     - 126.9
     - 55.1
     - 26.9
   * - gather arm to solver slots
     - north
     - 256
     - 43.1
     - 60.3
     - 54.7
     - 91.1
     - 48.8
   * - gather arm to solver slots
     - east
     - 256
     - 41.4
     - 64.7
     - 55.1
     - 91.1
     - 49.2

Macros
------

The SRAM pins are on M4 at the macro's west edge in orientation R0. Orientation MY mirrors the macro and turns its pins
east. Each pair faces its channel, and the wrapper's flops sit within a few microns of the pins. The places below are
those of the current outline.

.. list-table::
   :header-rows: 1
   :widths: 18 36 16 30

   * - Macro
     - Lower left corner (µm)
     - Orientation
     - Pins face
   * - bank 0
     - (17.766, 150.144)
     - MY
     - east, into the channel
   * - bank 4
     - (46.440, 150.144)
     - R0
     - west, into the channel
   * - bank 1
     - (78.786, 150.144)
     - MY
     - east, into the channel
   * - bank 5
     - (107.514, 150.144)
     - R0
     - west, into the channel
   * - bank 6
     - (189.432, 62.640)
     - MY
     - east, into the channel
   * - bank 2
     - (218.160, 62.640)
     - R0
     - west, into the channel
   * - bank 7
     - (189.432, 2.160)
     - MY
     - east, into the channel
   * - bank 3
     - (218.160, 2.160)
     - R0
     - west, into the channel
   * - schedule SRAM
     - (2.160, 23.520)
     - MY
     - east, towards the sampler

A halo of 1.08 µm around each macro keeps cells off its pins and supply stripes.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Pins
     - Edge
     - Place
   * - ``match_tdata[31:0]``, ``match_tvalid``
     - notch, north arm's east face
     - from the inner corner upwards
   * - ``match_tdata[63:32]``, ``match_tlast``, ``match_tready``
     - notch, east arm's north face
     - from the inner corner eastwards
   * - ``result_*``
     - south
     - west of the clock pins
   * - ``core_clk``, ``core_rst_n``
     - south
     - below the middle of the hub
   * - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - south
     - east of the clock pins
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - in the north arm, above the hub

Pins on vertical edges are on M4 and pins on horizontal edges on M5, 0.384 µm apart.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Layer
     - Use
     - Width and pitch
   * - M1, M2
     - rails on every cell row
     - 0.018 µm
   * - M5
     - vertical straps over the core and the SRAMs
     - 0.12 µm, pitch 5.4 µm
   * - M6
     - horizontal straps
     - 0.288 µm, pitch 5.4 µm
   * - M7
     - sparse vertical straps joining M6 to M8
     - 0.544 µm, pitch 21.6 µm
   * - M8, M9
     - horizontal and vertical mesh, block supply pins on M9
     - 1.6 µm, pitch 21.6 µm

The SRAMs' M4 supply stripes join the M5 straps that cross them. Signals are routed on M2 to M7 only, and M8 and M9
carry power alone. The static drop limit is 3% per rail, with 1.5 mW per match bank and 0.5 mW for the schedule SRAM.

Sizes and margins
=================

Cells
-----

The statement of work estimated the block at about 49,000 cells. Synthesis measured 64,865 cells at LANES = 3, the
smallest lane count that the statement of work accepts, so the planned size of the block is 65,000 cells. No function
was cut and none was added to approach the estimate.

The measured counts come from the counting run of synthesis, which keeps each unit as a module, on the RTL of commit
02d9139. They include every flop that the scan chains will carry, as a plain flop, and the clock gates, but not the
SRAMs. The first column is the architecture's estimate, with 6,000 cells a lane.

.. list-table:: Standard cells per unit at LANES = 3
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Estimate
     - Planned (measured)
     - Registers
   * - ingest
     - 600
     - 339
     - 176
   * - match bank wrappers (8)
     - 2,400
     - 920
     - 608
   * - schedule memory wrapper
     - 300
     - 92
     - 70
   * - sampler
     - 1,500
     - 1,340
     - 252
   * - gather
     - 1,500
     - 934
     - 262
   * - solver
     - 10,000
     - 17,719
     - 4,402
   * - hypothesis broadcast
     - 1,300
     - 1,725
     - 1,030
   * - scoring sequencer and lane feed
     -
     - 1,743
     - 427
   * - lanes (3)
     - 18,000
     - 26,524
     - 5,061
   * - adder tree and accumulators
     - 6,500
     - 6,863
     - 2,324
   * - control, core registers and result
     - 1,300
     - 4,872
     - 1,425
   * - register port and reset synchronizers
     - 900
     - 498
     - 217
   * - top and core glue
     -
     - 1,296
     - 0
   * - total
     - 44,300
     - 64,865
     - 16,254

The flat netlist of the same commit has 64,874 cells, the nine SRAMs included, and the same 16,254 registers. The
run record synthesis-1 gives each unit synthesized alone, which agrees with this table within a few percent for the
large units. The large units are that size for these reasons:

* The solver holds the 8 × 9 matrix of the four-point system and two banks of factors in a register file of
  88 FP32 words (2,816 flops). Its three read ports, two of them over all 88 words, feed the one fused
  multiply-add and take about 5,700 cells with the register file. The FMA, the reciprocal seed and the conversions make up most of the rest.
* Each lane forms the refit products of one match every four cycles in seven 16 × 16 multipliers, which take about
  4,000 of its 8,841 cells. The estimate assumed fewer multipliers than the refit products need at that rate.
* The hypothesis broadcast holds eight 128-bit hypotheses: four queue entries, the refit source, the current pass
  and one copy for each arm. The estimate counted three.
* Control, sequencing and result come to about 6,900 cells when synthesized alone (6,615 here, with the scoring
  sequencer and lane feed). Control carries nine 32-bit statistics counters, the best hypothesis and its count, the
  pending count comparisons and the stopping rule's serial multiplier with its 64-bit operands, and the core
  registers hold the configuration and the schedule port. The estimate of 1,300 left out the statistics and the
  stopping rule.

The adder tree is 363 cells over its estimate. The front units and the register port are below theirs.

Area and utilization
--------------------

The standard cells take 11,341 µm\ :sup:`2` with every flop counted at the size of its scan twin. The SRAMs take
5,969 µm\ :sup:`2`, eight banks of 16.72 × 42.0 µm and the schedule SRAM of 8.36 × 42.0 µm. At the starting
utilization of 46% the L needs (11,341 + 5,969) / 0.46 = 37,630 µm\ :sup:`2`. The L is 0.82 W H and H = 0.82 W, so

    W = √(37,630 / (0.82 × 0.82)) = 236.57 µm,

which rounds up to 237.06 µm, and H = 0.82 W rounds to 194.40 µm. The notch of 95.04 × 87.48 µm leaves an L of
37,770 µm\ :sup:`2`. Each facing pair of banks is 2 × 16.72 + 12 = 45.44 µm wide. The north arm, 142.02 µm wide,
keeps 15.6 µm between its pairs and at its ends, and the east arm keeps a strip of 47.4 µm west of its banks.

After placement and timing repair (commit b33a7da) the cells and SRAMs take 17,762 µm\ :sup:`2`, 47.0% of the L.

Stage budget
------------

.. list-table:: One core_clk stage at SS, 0.63 V, 100 C
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 1,000
   * - clock uncertainty, setup
     - -30
   * - RVT scan flop, clock to output
     - -106
   * - RVT scan flop, setup
     - -37
   * - 5% late derate on the data path, early derate on the capture branch
     - about -62
   * - logic between flops
     - about 765

The RTL is pipelined for 765 ps of logic a stage. A 48-bit add fits a stage at RVT. A 16 × 16 multiply needs LVT and
one full stage, and the FMA's 24 × 24 multiply takes two stages, so both map to LVT. The plan gives a wire longer than
about 60 µm a register stage of its own, which is why the arm sums, the gather bus and the hypothesis each cross
between two registers. In the routed layout one stage is longer: the bank read data of the east arm runs up to 232.9 µm
into the gather's arm registers (section `Regions`_), and meets timing with the rest. SLVT is kept for repair of
critical paths and is limited to 32% of the cells.

At placement (commit b33a7da) the worst setup slack is +0.058 ns and the total negative slack 0, at SS with the scan
flops swapped in, the clock gates, the 5% derates and 30 ps of uncertainty, and with ideal clocks. Hold is not yet
repaired at placement.

Stage budget of the 1.2 GHz grade
---------------------------------

The 1.2 GHz part implements the RTL afresh (version 3 in release 1.5, version 4 in release 1.5.1) with ``core_clk`` at 833 ps, at the same corner, derates and uncertainty. The
same derivation leaves about 606 ps of logic a stage.

.. list-table:: One core_clk stage of the grade at SS, 0.63 V, 100 C
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 833
   * - clock uncertainty, setup
     - -30
   * - RVT scan flop, clock to output
     - -106
   * - RVT scan flop, setup
     - -37
   * - 5% late derate on the data path, early derate on the capture branch
     - about -54
   * - logic between flops
     - about 606

The budget is the bar for cutting a path in RTL and for placed timing. A register group whose endpoints need more than
about 15% of the period (125 ps) beyond it at 833 ps is cut in RTL, outside the cycle counts below, and the rest is
left to sizing and threshold voltage. Synthesized for 833 ps and placed, version 3 has no such group. Its worst group
misses by 32 ps before repair (solver operand register, 23 stages), and the lane's product stage, 853 ps of cells in 27
stages in the netlist synthesized for 1.0 GHz, takes 654 ps of LVT logic in 19 stages. The grade's RTL therefore keeps
every pipeline stage of version 3 and changes only the result stream (section `Control and result`_).

These cycle counts are fixed by the interface and stay those of version 3. Their paths are closed by placement,
duplication, sizing and threshold voltage, never by a new register stage.

* The core leaves reset at the second ``core_clk`` edge after its synchronizer releases.
* ``result_tvalid`` rises four cycles after the stop decision.
* The first beat is taken six cycles after the write that sets CTRL.ENABLE.
* ``match_tready`` follows the pattern of version 3 after a ``tlast`` beat.

Both five-cycle latencies (product register to accumulators, bank read to solver input) hold, each 48-bit accumulate
stays a one-cycle loop, and the reset lengths of section `Minimum reset length`_ stand (20 ns is 24 ``core_clk``
cycles at 833 ps). SLVT is planned at no more than 20% of the cells, against the limit of 32%.

Lane rate
---------

With LANES lanes a scoring pass over N matches takes P = 2 ⌈N / LANES⌉ cycles, and one match is tested per lane every
two cycles. The lanes stay busy if a new hypothesis is ready whenever a pass ends. If the solver needs A attempts per
accepted hypothesis on average and t cycles per attempt, it delivers one hypothesis every A t cycles, so the condition
is

    t < P / A.

The queue of two ready hypotheses absorbs the variation of single attempts, not a deficit in the mean.

.. list-table:: Pass time and the solver's allowance at N = 2,048
   :header-rows: 1
   :widths: 12 18 18 20 20 20

   * - LANES
     - P (cycles)
     - refit pass
     - lane_rate, busy lanes
     - P / A, A = 1.25
     - P / A, A = 1.5
   * - 3
     - 1,366
     - 2,732
     - 0.4998
     - 1,093
     - 911
   * - 4
     - 1,024
     - 2,048
     - 0.5000
     - 819
     - 683
   * - 5
     - 820
     - 1,640
     - 0.4995
     - 656
     - 547
   * - 6
     - 684
     - 1,368
     - 0.4990
     - 547
     - 456

One sample in five rejected gives A = 1.25. The workload case draws 24 samples for 16 hypotheses (six pre-test and two
late rejects), which gives A = 1.5. Here t runs from one ``attempt_start`` to the next and includes any wait for the
gather of the next sample, which matters only after a short pre-test reject.

With the solve schedule measured on the solver's unit testbench (437 to 439 cycles for an accepted attempt, at most
439 for a late reject, 22 for a pre-test reject), the workload needs (16 × 439 + 2 × 439 + 6 × 22) / 16 = 502 cycles
of solver time per hypothesis, and the worst mix, all attempts at 439 cycles with A = 1.25, needs 549. P covers both
at every LANES up to 6. At LANES = 3 a pass over 2,048 matches takes 1,366 cycles, more than twice either figure, so
the solver keeps the queue full.

The workload run of the complete RTL at LANES = 3 (commit 02d9139) made 28 draws, four of them ahead of the stop, with
9 rejects (7 by the pre-test), 16 hypotheses and 6 refits. It spent 8,937 solver cycles on minimal attempts, or 559 per
hypothesis (STAT_SOLVE_CYCLES / STAT_HYPOTHESES). The lanes were idle in 54 of 21,900 scoring cycles, and lane_rate
was 0.4988.

The required 0.475 leaves 5% of the scoring cycles for the fill of the pipeline at the end of the frame (13 cycles) and
for any pass that waits for the solver.
