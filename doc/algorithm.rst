Detection algorithm
===================

This chapter defines the arithmetic of Doline-JD exactly. Every stored or
transferred quantity is an integer, and every sum of products is formed exactly
in a wide accumulator, so the order in which the hardware adds terms never
changes a result. Results are rounded only at the points named here. The
reference model (``model/``) implements these definitions and is the golden
reference for the bit-exact testbench. The section Constants gives every
constant's value. The RTL package holds the same values, and the model reads
them from it.

Notation
--------

All values are complex integers unless stated. For an integer ``a`` and a shift
``s >= 1``:

* ``rnd(a, s) = floor((a + 2^(s-1)) / 2^s)`` (round half up, arithmetic shift),
* ``sat16(a)`` clamps to [-32768, 32767], ``sat12(a)`` to [-2048, 2047],
* ``q16(a, s) = sat16(rnd(a, s))``,
* ``op(v) = floor(v / 16)`` turns a stored 16-bit value into a 12-bit MAC operand,
* ``conj`` negates the imaginary part.

The complex functions apply to the real and imaginary parts separately. Every
shift constant used with ``rnd`` is at least 1.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Use
   * - ``S_X``
     - 10
     - shift of a tap-times-chip sum back to chip scale (edge terms, residual)
   * - ``S_R``
     - 10
     - rounding of the correlation sums into ``D`` and ``B``
   * - ``S_MF``
     - 6
     - scale of ``D`` and ``B`` in the factor
   * - ``S_U``
     - 6
     - rounding of the channel matched filter
   * - ``S_Y``
     - 2
     - rounding of the despreader
   * - ``S_MZ``
     - 6
     - scale of ``y`` in the forward substitution
   * - ``SA_Z``, ``SP_Z``
     - 6, 12
     - roundings before and after the pivot, forward substitution
   * - ``S_MD``
     - 6
     - scale of ``z`` in the back substitution
   * - ``SA_D``, ``SP_D``
     - 7, 11
     - roundings before and after the pivot, back substitution
   * - ``SA_F``, ``SP_F``
     - 6, 12
     - roundings before and after the pivot, factor
   * - ``P_PIV``
     - 22
     - scale of the reciprocal pivot
   * - ``P_QPSK``
     - 89
     - QPSK pilot level per axis
   * - ``P_16``
     - 40
     - 16QAM pilot step per axis (levels ``P_16`` and ``3 P_16``)
   * - ``P_MID``
     - 503
     - midamble edge chip amplitude
   * - ``THR_16``
     - 5120
     - 16QAM slicer threshold, ``2 P_16 2^6``
   * - ``S_G``
     - 12
     - rounding of the least-squares Gram matrix
   * - ``S_V``
     - 11
     - rounding of the least-squares right-hand side
   * - ``S_LN``, ``S_LD``
     - 0, 2
     - shifts of the least-squares loading ``LAMBDA``
   * - ``S_DT``
     - 1
     - rounding of the tap change into 16-bit tap units
   * - ``T_FLOOR``
     - 1024
     - least-squares pivot floor
   * - ``D_ONE``
     - 8192
     - diagonal entry of an inactive code
   * - ``P1_STEPS``
     - 2
     - pass-1 factor steps after the first block row

Sum widths
~~~~~~~~~~

Each exact sum is formed in one unit, in two's complement of the width below
for each of its real and imaginary parts. The bounds hold for any value at the
ports, because every MAC operand is a 12-bit value (``op`` of a 16-bit value,
or a 12-bit chip), so a complex product is at most ``2^23`` in each part. No
result of a sum wraps or saturates before its rounding point. A partial sum
may wrap, because the final sum is exact modulo the width.

.. list-table::
   :header-rows: 1

   * - Unit
     - Sums
     - Width (bits)
     - Largest magnitude of a result
   * - MAC lanes
     - tap autocorrelation, edge terms, matched filter, factor, substitution, least-squares residual, Gram matrix and right-hand side
     - 31
     - a Gram entry of a six-symbol window with its loading, at most ``96 x 2^23 + 2^27`` (939,524,096), below ``2^30``
   * - Response builder, tap lags
     - tap autocorrelation ``sum_l conj(h12[l]) h12[l + lag]`` as the lanes deliver it
     - 29 real, 28 imaginary
     - ``16 x 2^23 = 2^27`` at lag 0, ``15 x 2^23`` at the other lags
   * - Response builder, correlation
     - ``R0``, ``R1``, formed from the lags in a stage of 32 bits and four butterfly stages
     - 36
     - ``2 x 2048^2 x 2,736`` (22,951,231,488) for ``R0``, below ``2^35``
   * - Response builder, despreader
     - ``y[s][k]`` before its rounding
     - 21
     - ``16 x 2^15`` per part
   * - Soft slicer, final revision
     - noise sums ``V_k``
     - 29, unsigned
     - below ``2^29`` (section Noise sums)

A tap set near full scale that matches one code's chip rotation comes close
to the ``R0`` bound, for example ``h[l] = 32752 (1 + j) j^l`` with no
scrambling, which gives ``R0[0][0] = 22,928,823,648`` and ``D`` entries
saturated at 32,767. A tap set within the energy range of the chapter
Interface (section Taps in) has ``sum |h12|^2 <= 2^20``, and since
``sum_m |g_k[m]|^2 <= 16^2 sum |h12|^2``, every ``R0`` and ``R1`` entry is
then at most ``2^28``. The model forms every sum with no width limit and stops
with an error if a sum reaches ``2^39`` (``ACC_WIDTH = 40``). It does not
check the narrower widths of the units, which rest on the bounds above.

Slot and codes
--------------

A slot holds 864 received chips ``e[0..863]`` (12-bit I and Q). Field 1 is
chips 0 to 351, the midamble 352 to 495, field 2 496 to 847, and the guard 848
to 863. Field ``f`` (1 or 2) starts at chip offset ``o_1 = 0`` or ``o_2 = 496``.
Each field carries 22 symbols of spreading factor 16 for each of up to 16 codes.
Symbol ``s`` of field ``f`` has the symbol index ``s + 22 (f - 1)`` at the
output port.

Code ``k`` (0 to 15) uses the effective chip sequence

``b_k[q] = w_k[q] * v[q] * j^q`` for ``q = 0..15``,

where ``w_k[q] = (-1)^popcount(k & q)`` is row ``k`` of the Sylvester Hadamard
matrix, ``v[q] = 1 - 2 * SCRAMBLE[q]`` is the scrambling code of the
descriptor, and ``j^q`` is the chip rotation. Every ``b_k[q]`` is one of
``1, j, -1, -j``, so a product with it is a swap and negation.

Code ``k`` is active when bit ``k`` of the descriptor's code mask is set, and
uses 16QAM when bit ``k`` of the modulation mask is set, QPSK otherwise.

The midamble edge chips are ``m[i] = (1 - 2 * MID_HEAD[i]) * j^i`` for
``i = 0..14`` and ``m[129 + i] = (1 - 2 * MID_TAIL[i]) * j^(129 + i)`` for
``i = 0..14``. Only these 30 midamble chips reach a data field through the
16-tap channel.

Signal scale
------------

The arithmetic assumes one scale for chips, taps and symbols, and the upstream
estimator and the front end must deliver it. A transmitted symbol of code ``k``
is counted in pilot units, in which every active code is sent at one reference
amplitude. A QPSK symbol has ``P_QPSK`` per axis and a 16QAM symbol ``P_16`` or
``3 P_16`` per axis, so both have a mean energy near ``E_s = 2 P_QPSK^2``. A
midamble chip has ``P_MID``. The transmitted chip ``x[n]`` is the sum over
active codes of ``b_k[q]`` times the symbol. The received chips and the taps
then satisfy

``e[n] = 2^(-S_X) * sum_l h12[l] * x[n - l] + noise``,

with ``h12`` the 12-bit taps defined below. The descriptor's ``NOISE`` is the
variance ``sigma^2`` of that complex noise at the scale of the correlation
blocks, ``NOISE = sigma^2 * 2^(2 S_X - S_R) / E_s``. With these constants, a
tap set of energy ``sum |h12|^2 = 2^19`` puts 16 codes at about 250 per axis of
``e``, and gives diagonal correlation values near 8192.

The taps are therefore the channel per unit code amplitude, not per unit
amplitude of the midamble on which they are measured. The slicer's threshold,
the pilot values, ``NOISE`` and the least-squares residual all rest on this
scale. Taps measured against the midamble are larger by the ratio of the
midamble's amplitude to one code's, and every pass-1 solution shrinks by the
same ratio. For four equal codes under a common midamble at their total power
the ratio is 2, so an outer 16QAM level comes out near ``1.5 P_16 2^6`` (3,840),
below ``THR_16`` (5,120), and is sliced as inner. The chapter Interface,
section Taps in, gives the rule at the port.

``NOISE`` must be at least 164 times the tap energy of the chapter Interface
(section Taps in), 82 at the nominal 0.5. That is its value at 20 dB chip SNR
with 16 codes, since at a tap energy of 0.5 the noise variance gives
``NOISE = 8192 * 10^(-SNR/10)``, with the SNR in dB. At a higher SNR, hold
``NOISE`` at the smallest value. Below it the loading is too small for the
12-bit operands: some slots saturate values in the substitution, and their
pass 2 comes out between -8 and +6 dB in the model runs, so quality falls as
the SNR rises. The block does not check the value. Section Quality gives the
model runs that set the figure.

The output symbols are ``2^6`` times the transmitted symbol in pilot units, so
a QPSK symbol comes out near ``64 P_QPSK`` per axis. The table gives the scale
of every stored quantity, where ``F`` is the exact Cholesky factor of the
correlation matrix in the units of ``D``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Stored value
     - Constraint on the constants
   * - ``C``, ``L``
     - ``2^7 F``
     - ``S_MF = 6``
   * - Pivot ``p``
     - ``2^P_PIV / sqrt(t)``
     - ``SA_F + SP_F = SA_Z + SP_Z = SA_D + SP_D = P_PIV - 4``
   * - ``z``
     - ``2^(S_MZ + 1) F^-1 y``
     -
   * - ``d``
     - ``2^(S_MZ + S_MD + 2) D^-1 y``
     - output ``2^6`` pilot units needs ``S_MZ + S_MD + S_R = S_X + S_U + S_Y + 4``
   * - ``delta``
     - ``2^(S_MZ + S_MD + 2 + S_G - S_V - S_X)`` times the tap change in ``h12`` units
     - ``rnd(delta, S_DT)`` in 16-bit tap units needs ``S_MZ + S_MD + S_G = S_V + S_X + S_DT + 2``

Midamble and code amplitudes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``P_MID`` is the amplitude of a common midamble at the total power of 16
codes, whose energy ``16 E_s`` gives 503.5 in pilot units, rounded to 503.
With fewer active codes under a common midamble, the midamble is weaker than
``P_MID`` in these units, and the edge terms remove more than it put in. With
four 16QAM codes its chip is near 253, and the pass-1 SINR of the two symbol
rows next to the midamble drops to 15.5 dB, against 19.1 dB with the midamble
at ``P_MID``
(``make model-tap-scale``, and ``model/tap_scale.py --midamble pmid``). The
middle rows reach 19.3 dB in both runs.

The block has one tap set for all codes, so every active code must arrive at
the same amplitude. A code sent at half the amplitude of the others comes out
at half scale, and its outer 16QAM levels are all sliced as inner. Taps measured
against the midamble scale every code alike and do not help. Neither the RTL
nor the model supports unequal code amplitudes or a midamble amplitude other
than ``P_MID``. Both would need two descriptor fields and an RTL change:

* a gain ``a_k`` per code in the descriptor, which multiplies the combined
  response ``g_k`` in the correlation blocks and the despread value
  ``y[s][k]``, and multiplies each pilot before it is respread,
* a midamble amplitude in the descriptor, which replaces ``P_MID`` in the edge
  chips.

The solutions then stay at the reference amplitude in pilot units, so the
slicer, the soft pilots and the output scale are unchanged.

Taps
----

A tap set is 16 complex 16-bit values ``h[0..15]``. The MAC operand of a tap is
``h12[l] = op(h[l])``. The combined response of active code ``k`` is

``g_k[m] = sum over q of b_k[q] * h12[m - q]``, for ``m = 0..30``,

with ``h12`` zero outside 0 to 15, and ``g_k = 0`` for an inactive code.
These values are exact and are never stored.

Correlation blocks
------------------

For a tap set, the diagonal block and the block below it are

* ``R0[k][k'] = sum_{m=0..30} conj(g_k[m]) * g_k'[m]``,
* ``R1[k][k'] = sum_{m=0..14} conj(g_k[m]) * g_k'[m + 16]``.

They are stored as

* ``D[k][k'] = sat16(q16(R0[k][k'], S_R) + (k == k' ? NOISE : 0))``,
* ``B[k][k'] = q16(R1[k][k'], S_R)``,

where ``NOISE`` is the descriptor's noise variance (real). For an inactive code
``k``, row and column ``k`` of ``D`` and ``B`` are zero except
``D[k][k] = D_ONE``, which makes its unknowns solve to zero. Only the diagonal
and the lower triangle of ``D`` are used. The response builder may form these
sums any exact way (the hardware uses the tap autocorrelation and the code
structure).

Block-row factor
----------------

The matrix of a system with ``N`` block rows is block tridiagonal with ``D`` on
the diagonal and ``B`` below it. Its block Cholesky factor has a diagonal block
``L_b`` (lower triangular, with the reciprocal pivots ``p_b``) and, from block
row 1 on, a block ``C_b`` left of it. Only two block rows are kept:

* the exact first block row ``(L_0, p_0)``,
* a later block row ``(C, L, p)``, used for every block row from 1 on.

One factor step computes a block row ``(C, L, p)`` from ``D``, ``B`` and the
diagonal block ``(L', p')`` of the block row above it. The first block row is
the same step with no ``C`` terms. With ``fin(a, p, SA, SP) = q16(q16(a, SA) * p, SP)``
and ``p`` the unsigned pivot, for each row ``i = 0..15`` in order:

* ``C[i][j] = fin(B[i][j] * 2^S_MF - sum_{k<j} op(C[i][k]) * conj(op(L'[j][k])), p'[j], SA_F, SP_F)`` for ``j = 0..15`` in order,
* ``L[i][j] = fin(D[i][j] * 2^S_MF - sum_{k=0..15} op(C[i][k]) * conj(op(C[j][k])) - sum_{k<j} op(L[i][k]) * conj(op(L[j][k])), p[j], SA_F, SP_F)`` for ``j < i``,
* ``t_i = D[i][i] * 2^S_MF - sum_{k=0..15} |op(C[i][k])|^2 - sum_{k<i} |op(L[i][k])|^2`` (real),
* ``p[i] = pivot(t_i)``.

The pivot is the reciprocal square root

``pivot(t) = min(65535, isqrt(floor(2^(2 P_PIV) / max(t, 1))))``,

an unsigned 16-bit value. ``isqrt`` is the integer square root (floor).

Pass 1 builds ``(L_0, p_0)`` by the first step, then ``P1_STEPS`` steps, each
from the diagonal block of the one before, and keeps the last as the row for
block rows 1 to 21. Two steps give a slightly better result than three,
because the kept row then differs less from the exact second block row, which
is where the approximation meets the exact first block. A pass-2 segment builds its own ``(L_0, p_0)`` and one step from it,
which is its exact second block row, and uses that for block rows 1 to
``ns - 1``. Note that the first step of the segment starts from the segment's
own first block and not from the segment before it. A warm start from the
previous segment's row is wrong by the change of the channel between the two
segments, and it costs more than 10 dB of SINR at 120 and 350 km/h.

Edge terms and matched filter
-----------------------------

A system covers the chips ``[n0, n1)`` of field ``f``, which hold its
symbols. The known chips around it are the pilot chips ``x_f`` (zero in pass 1)
and the midamble edge chips. With ``xo[n] = x_f[n]`` outside ``[n0, n1)`` and
zero inside, the received chips with the edge terms removed are

``ec[n] = sat12(e[o_f + n] - rnd(sum_l h12[l] * xo[n - l], S_X))`` for ``n = n0 .. n1 + 14``.

The extended pilot chips ``x_f[n]`` are defined for ``n = -15 .. 366``:

* inside the field (``0 <= n < 352``), the respread pilots (pass 2) or zero (pass 1),
* for field 1 at ``n = 352 .. 366``, ``P_MID * m[n - 352]``,
* for field 2 at ``n = -15 .. -1``, ``P_MID * m[144 + n]``,
* zero elsewhere.

The channel matched filter and the despreader give, for each symbol ``s`` of
the system and each code ``k``,

* ``u[n] = q16(sum_{l=0..15} conj(h12[l]) * ec[n + l], S_U)`` for ``n = n0 .. n1 - 1``,
* ``y[s][k] = q16(sum_{q=0..15} conj(b_k[q]) * u[n0 + 16 s + q], S_Y)``, zero for an inactive code.

The despreader uses the full 16-bit ``u``. It needs no multiplier, because
``b_k[q]`` is a unit.

Substitution
------------

For block row ``b`` of a system, with ``(L_b, p_b) = (L_0, p_0)`` for ``b = 0``
and ``(L, p)`` otherwise, and ``C`` the off-diagonal block of the kept row:

* forward, ``z[b][i] = fin(y[b][i] * 2^S_MZ - [b > 0] sum_k op(C[i][k]) * op(z[b-1][k]) - sum_{j<i} op(L_b[i][j]) * op(z[b][j]), p_b[i], SA_Z, SP_Z)``,
* back, ``d[b][i] = fin(z[b][i] * 2^S_MD - sum_{j>i} conj(op(L_b[j][i])) * op(d[b][j]) - [b < N-1] sum_k conj(op(C[k][i])) * op(d[b+1][k]), p_b[i], SA_D, SP_D)``.

Forward substitution runs ``b`` upward and ``i`` upward, back substitution
``b`` downward and ``i`` downward. The term with the unknown solved last is
added last, which is what allows the five-cycle recurrence. Because the sums
are exact, the order of the other terms is free.

Pass 1
------

Pass 1 uses the midamble taps. Each field is one system with
``[n0, n1) = [0, 352)`` and 22 block rows, pilots zero (only the midamble edge
terms are removed). Its solutions ``d1[f][s][k]`` are sliced into pilots.

Slicing
-------

For the base revision, each axis ``a`` of ``d1`` becomes a pilot level:

* QPSK: ``+1`` if ``a >= 0``, else ``-1``,
* 16QAM: sign as above, magnitude 3 if ``|a| >= THR_16`` else 1.

``THR_16 = 2 P_16 * 2^6``, the midpoint between the 16QAM levels at the output
scale. The pilot value of a level is ``P_QPSK * level`` for QPSK and
``P_16 * level`` for 16QAM, so the pilot chips of field ``f`` are
``x_f[16 s + q] = sum over active k of b_k[q] * pilot_k[s]``.
Inactive codes contribute nothing. Every pilot chip fits 12 bits, because
``16 * 3 * P_16 < 2048``.

Pass 2
------

Each field is split into four segments of 6, 5, 5 and 6 symbols, starting at
symbols 0, 6, 11 and 16. The segments are processed in the order field 1
segments 0 to 3, then field 2 segments 0 to 3. For a segment with symbols
``s0 .. s0 + ns - 1`` and the window ``W = [16 s0, 16 (s0 + ns))``, with
``x = x_f`` the extended pilot chips of the whole field:

1. Residual. ``res[n] = sat12(e[o_f + n] - rnd(sum_l h12[l] * x[n - l], S_X))``
   for ``n`` in ``W``, with ``h12`` from the midamble taps ``h``. This is the
   edge-term removal of the matched filter with the pilots inside the window
   kept.
2. Normal equations.
   ``G[l][l'] = sum_{n in W} conj(x[n - l]) * x[n - l']`` and
   ``r[l] = sum_{n in W} conj(x[n - l]) * res[n]``, both exact.
3. Loaded system.
   ``A[l][l'] = sat16(q16(G[l][l'], S_G) + (l == l' ? LAMBDA : 0))`` and
   ``v[l] = q16(r[l], S_V)``, where
   ``LAMBDA = max(1, rnd(NOISE * 2^S_LN, S_LD))``.
4. Tap change. The first factor step of ``A`` (``D = A``, no ``C``) gives
   ``(L, p)`` and the pivot arguments ``t_i``. If any ``t_i`` is below
   ``T_FLOOR``, the segment keeps the midamble taps, ``h_s = h``. Otherwise the
   substitution with ``N = 1`` and ``y = v`` gives ``delta``, and the segment
   taps are ``h_s[l] = sat16(h[l] + rnd(delta[l], S_DT))``.
5. Correlation blocks ``D`` and ``B`` of ``h_s``.
6. The exact first block row of the segment, and one factor step from it.
7. Edge terms and matched filter with ``[n0, n1) = W``, taps ``h_s`` and the
   pilot chips of the neighbouring symbols.
8. Forward and back substitution with ``N = ns``.

The segment's ``d`` values are the output soft symbols, ``sym_re`` and
``sym_im`` of code ``k`` and symbol ``s0 + i``. Only active codes are output.

The floor catches a segment whose pilots do not excite every tap, for example
one code whose effective sequence sums to zero, sent with the same symbol over
the whole window. ``G`` is then singular, the loading alone is too small at a
high SNR, and the rounding of ``G`` can make a pivot argument negative. The
test case ``ls_singular`` covers it.

Final revision
--------------

The final revision replaces the hard pilot levels of pass 1 by soft pilots,
which approximate the conditional mean of each transmitted level given its
pass-1 solution. The confidence of each code comes from its own pass-1
residual. Everything else is as in the base revision. The soft pilots replace
``P_QPSK * level`` and ``P_16 * level`` at the same scale, so the pilot chips
are ``x_f[16 s + q] = sum over active k of b_k[q] * pilot_k[s]`` as before and
still fit 12 bits.

Noise sums
~~~~~~~~~~

For each active code ``k``, every axis ``a`` of every pass-1 solution
``d1[f][s][k]`` gives the 12-bit value ``alpha = op(a)`` and the level
``level`` of the base slicer (section Slicing). Its distance to that level is

``err = alpha - 4 P level``,

where ``P`` is ``P_QPSK`` for a QPSK code and ``P_16`` for a 16QAM code, so
``4 P`` is the level at the scale of ``op(d1)``. The value ``err`` fits 12 bits.
The noise sum of the code is the exact sum over both fields, all 22 symbols and
both axes,

``V_k = sum_{f, s} (err_re^2 + err_im^2)``,

which is below ``2^29``. The sum can be formed while the pass-1 back
substitution produces the solutions, but it is complete only when both fields
are solved, so the soft pilots are formed in a separate pass after it.

Reciprocal
~~~~~~~~~~

The reciprocal of ``V_k`` is taken by a leading-one shift and a 16-entry
table, with no division:

* ``V = max(V_k, SOFT_V_MIN)``,
* ``E = floor(log2(V))``, the position of the leading one,
* ``i = floor(V / 2^(E - 4)) mod 16``, the four bits below it,
* ``R_k = SOFT_RECIP_i`` and ``sh_k = E - SOFT_E0``.

``SOFT_RECIP_i = 128 round(512 / (33 + 2 i))``, so ``R_k`` is near
``2^(11 + E) / V`` and is a multiple of 128 from 1024 to 2048. It has at most
five significant bits, so its product with an axis value takes a few additions.
Because ``SOFT_V_MIN = 2^SOFT_E0``, the shift ``sh_k`` is never negative. The
pivot unit is not used.

Tables
~~~~~~

Two piecewise-linear tables ``T_QPSK`` and ``T_16`` of eight segments each
take an input ``0 <= x <= SOFT_X_MAX``. With ``m`` the modulation and ``j`` the
largest index in 0 to 7 with ``x >= SOFT_m_Xj``,

``T_m(x) = SOFT_m_Yj + floor(SOFT_m_Mj * (x - SOFT_m_Xj) / 2^SOFT_S_T)``.

``SOFT_m_X0`` is 0 and ``SOFT_m_M7`` is 0, so each table is flat at its peak
(``P_QPSK`` or ``P_16``) from its last breakpoint on. The breakpoints, values
and slopes are given in the last table of this chapter. They approximate
``P tanh(x / X_m)`` with ``X_m = 2^(SOFT_E0 + 11) / (4 P * 88 * 4)`` to within
2 pilot units, about 66.9 for QPSK and 148.9 for 16QAM.

Soft pilot of one axis
~~~~~~~~~~~~~~~~~~~~~~

For the axis value ``alpha`` of code ``k``:

* ``prod = |alpha| * R_k``, exact and unsigned (at most ``2^22``),
* ``x = min(floor(prod / 2^sh_k), SOFT_X_MAX)``,
* QPSK: ``mag = T_QPSK(x)``,
* 16QAM: ``outer = floor((prod - 8 P_16 R_k) / 2^sh_k)``, which may be
  negative, and
  ``mag = T_16(x) + P_16 + sgn(outer) * T_16(min(|outer|, SOFT_X_MAX))``,
  with ``sgn(outer) = -1`` for ``outer < 0`` and ``+1`` otherwise,
* ``pilot = mag`` if ``alpha >= 0``, else ``-mag``.

Inactive codes have zero pilots. A QPSK pilot lies in
``[-P_QPSK, P_QPSK]`` and a 16QAM pilot in ``[-3 P_16, 3 P_16]``. The floors
at the shifts and in the table are the only rounding points.

Note that ``x`` is about ``|alpha| 2^23 / V_k``. For QPSK, the conditional mean
of the level under Gaussian noise of the measured variance ``V_k / 88`` is
``P tanh(4 P |alpha| 88 / V_k)``, and the table uses four times that argument.
Of the factors 1, 2, 4 and 8, the factor of 4 gave the fewest pass-2 bit
errors in the model, over 24 slots of 16 codes at 20 dB, both at 120 and at
350 km/h. A larger factor moves the pilots towards the hard levels.

For 16QAM the pilot is the sum of two binary means, the inner one across zero
and the outer one across ``2 * 4 P_16`` (the threshold ``THR_16`` at the scale
of ``op``). At the levels 1 and 3 the two terms give ``P_16`` and ``3 P_16``.

Pilot memory words
~~~~~~~~~~~~~~~~~~

The final revision stores three pilots in each 64-bit word of ``u_pilots``.
Pilot ``j = 16 s + k`` of field ``f`` (symbol ``s``, code ``k``) is placed in
word ``SOFT_FIELD_WORDS * f + floor(j / 3)`` at slot ``m = j mod 3``, so
consecutive codes of one symbol share a word and the remodulator reads six
words for the 16 pilots of a symbol.

.. list-table::
   :header-rows: 1

   * - Bits of the word
     - Content
   * - ``20 m + 9`` to ``20 m``
     - real part of the pilot in slot ``m``, 10-bit two's complement
   * - ``20 m + 19`` to ``20 m + 10``
     - imaginary part of the pilot in slot ``m``
   * - 63 to 60
     - zero

Words 0 to 117 hold field 1 and words 118 to 235 field 2. Slots 1 and 2 of
words 117 and 235 are zero. Words ``SOFT_NOISE_BASE + k`` (240 to 255) hold
the noise sum ``V_k`` in bits 28 to 0 while it is formed. The first block row
of the back substitution writes it and the later rows add to it.

Pass 2 uses words 48 to 255 of ``u_pilots`` for its correlation blocks and
words 48 to 183 for its least-squares matrix, which overlap the pilot words.
The final revision therefore copies the pilot words into the free part of
``u_mfsol`` while segment 0's least squares runs, words 0 to 159 to addresses
96 to 255 and words 160 to 235 to addresses 352 to 427, and each segment after
the first loads its pilot window from that copy. The chapter Core schedule, section Buses and
ports, gives the copy's port priority and its order against the writes of
segment 0.

Soft slicing pass
~~~~~~~~~~~~~~~~~

After the pass-1 back substitution, the pass reads the 16 noise words and forms
``R_k`` and ``sh_k`` for every code. It then reads the words of ``u_mfsol`` in
address order, one a cycle. Each word holds the solutions ``(s, k)`` of both
fields, so four axes are sliced each cycle, and the pilot words of both fields
fill at the same rate (two writes for every three reads). At the model's
latencies (three cycles for a macro read, one for the reciprocal and three for
the soft slicer) the pass takes 379 cycles.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Use
   * - ``SOFT_V_MIN``
     - 4096
     - floor of the noise sum, ``2^SOFT_E0``
   * - ``SOFT_E0``
     - 12
     - shift reference of the reciprocal
   * - ``SOFT_S_T``
     - 8
     - fraction bits of the table slopes
   * - ``SOFT_X_MAX``
     - 1023
     - saturation of the table input
   * - ``SOFT_PILOT_BITS``
     - 10
     - bits per axis of a stored pilot
   * - ``SOFT_FIELD_WORDS``
     - 118
     - pilot words per field
   * - ``SOFT_NOISE_BASE``
     - 240
     - first noise word
   * - ``SOFT_RECIP_0`` to ``SOFT_RECIP_15``
     - 2048 to 1024
     - reciprocal mantissas

The two tables have these breakpoints ``X``, values ``Y`` and slopes ``M``
(``SOFT_QPSK_X0`` to ``SOFT_QPSK_M7`` and ``SOFT_16_X0`` to ``SOFT_16_M7``).

.. list-table::
   :header-rows: 1

   * - Constants
     - ``j`` = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``SOFT_QPSK_Xj``
     - 0
     - 20
     - 40
     - 60
     - 84
     - 112
     - 152
     - 216
   * - ``SOFT_QPSK_Yj``
     - 0
     - 26
     - 48
     - 64
     - 76
     - 83
     - 87
     - 89
   * - ``SOFT_QPSK_Mj``
     - 333
     - 282
     - 205
     - 128
     - 64
     - 26
     - 8
     - 0
   * - ``SOFT_16_Xj``
     - 0
     - 40
     - 80
     - 128
     - 184
     - 256
     - 352
     - 496
   * - ``SOFT_16_Yj``
     - 0
     - 10
     - 20
     - 28
     - 34
     - 38
     - 39
     - 40
   * - ``SOFT_16_Mj``
     - 64
     - 64
     - 43
     - 27
     - 14
     - 3
     - 2
     - 0

Quality
~~~~~~~

The table gives the bit error rates of the model over 24 slots at 20 dB chip
SNR and 2 GHz, with 16 codes of mixed QPSK and 16QAM
(``make model-final``). The last column is pass 2 with the transmitted symbols
as pilots, which bounds what any pilot rule can reach.

.. list-table::
   :header-rows: 1

   * - Speed
     - Modulation
     - Pass 1
     - Pass 2, base
     - Pass 2, final
     - True pilots
   * - 120 km/h
     - QPSK
     - 0.0148
     - 0.0114
     - 0.0111
     - 0.0008
   * - 120 km/h
     - 16QAM
     - 0.0712
     - 0.0549
     - 0.0542
     - 0.0177
   * - 350 km/h
     - QPSK
     - 0.1438
     - 0.1253
     - 0.1247
     - 0.0025
   * - 350 km/h
     - 16QAM
     - 0.2495
     - 0.2135
     - 0.2126
     - 0.0264

In this load the soft pilots gain 0.2 dB of output SINR at 120 km/h and
0.4 dB at 350 km/h, but they lower the bit error rate by at most 3% of its
value. With 8 QPSK codes at 350 km/h, the same
report shows a rise of about 1%. Note that at 350 km/h the errors of the
pass-1 decisions, not their rounding to hard levels, limit pass 2.

Against the exact floating-point MMSE block linear equalizer of each field,
which takes the MAC operands ``op(h)`` of the same midamble taps and the same
``NOISE``, pass 1 loses what the table gives on static 16-code slots, on the
report's four-path profile (0, 2, 5 and 9 chips at 0, -3, -6 and -10 dB), with
``NOISE`` at its smallest value of section Signal scale (82) or above.
The tap set has a -30 dB error, which the exact equalizer shares, or none
(exact). The figures are the mean loss over the 44 block rows and the loss of
the worst row, where the first two block rows of a field lose most. They are
those of the report's own slot seeds (1000 plus the SNR in dB plus the slot
number), one draw each, and they are examples, not limits. Other sets under the same conditions differ widely, since the metric
adds each block row's error over the slots, so one poorly conditioned slot
sets a set's figure. The columns on the right give the spread over 20 sets,
the report's own among them, rounded outward.

.. list-table::
   :header-rows: 1

   * - Chip SNR
     - Tap set
     - Slots a set
     - Report's seeds: mean, worst row (dB)
     - 20 sets: mean (dB)
     - 20 sets: worst row (dB)
   * - 20 dB
     - -30 dB
     - 30
     - 0.6, 3.8
     - 0.5 to 0.9
     - 2.4 to 5.7
   * - 30 dB
     - -30 dB
     - 30
     - 1.9, 8.5
     - 1.6 to 2.4
     - 5.5 to 11.5
   * - 40 dB
     - -30 dB
     - 30
     - 3.0, 12.6
     - 2.0 to 3.1
     - 6.4 to 13.1
   * - 30 dB
     - exact
     - 30
     - 2.5, 10.2
     - 2.1 to 3.0
     - 6.1 to 11.3
   * - 40 dB
     - exact
     - 30
     - 3.8, 13.8
     - 2.8 to 3.8
     - 7.2 to 13.9
   * - noiseless
     - exact
     - 8
     - 3.8, 12.9
     - 2.0 to 4.6
     - 7.3 to 13.2

With ``NOISE`` from the noise variance instead (8 at 30 dB, 1 at 40 dB), 16 of
the 600 slots saturated values in the substitution at each SNR, their pass 2
came out between -8.1 and 4.7 dB, and the mean loss ranged from 3.8 to 10.5 dB
at 30 dB and from 4.4 to 16.3 dB at 40 dB. At the smallest value no slot
saturated a value in the factor or the substitution, in 600 slots each at
30 dB, 40 dB and noiseless at tap energies of 0.25, 0.5 and 1 (two slots at a
tap energy of 1 saturated a few correlation or matched-filter values, from the
tap energy). At half of it, 1 or 2 slots of 120 did at 40 dB and noiseless at
each energy. Values in between were not run.

Pass 2 comes out 1.7 to 2.1 dB below the exact equalizer of each segment with
the same pilots and taps at 20 dB, 6.1 to 6.7 dB below it at 30 dB and 7.3 to
9.2 dB at 40 dB, and below pass 1 in 6 of the 8 segments at 20 dB and in all 8
at 30 and 40 dB, on the report's seeds with the -30 dB tap set. The 12-bit
operands and the kept block row set this floor.

The report's figures are from ``model/report.py --speeds 0 --noise-floor 82``
with ``--slots 30`` and ``--snr 20``, ``30`` or ``40``, with
``--tap-error-db=-inf`` added for the exact tap set, and with ``--slots 8
--snr 200 --tap-error-db=-inf`` for the noiseless slots; each prints the mean
and largest loss of the 44 block rows. The spreads and the saturation counts
are from ``model/quality_spread.py``, which runs the same slots in sets with
the slot seeds moved by ``--seed-step`` for each further set (1000 for the
spreads) and counts the saturated values of the block's arithmetic in each
slot. Run r40 gives every command and its figures.

``model/soft_table.py`` derives the reciprocal and table constants, and
``soft_table.py --check`` compares the package with that derivation and
bounds the table error.
