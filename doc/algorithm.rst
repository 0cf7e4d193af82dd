Huambo-RBF algorithm
====================

An update turns the stored factor R and eigenvectors V of one subband, together with a block of four
corrected snapshots, into a new R and V. It runs as a fixed program of complex multiply-accumulate
chains, reciprocal-square-root passes and exponent operations on the update engine of the Huambo-RBF
specification. The program, its schedule and the ROM image come from ``model/schedule.py``, and the
reference model executes the same ROM words cycle by cycle, so this document, the model and the RTL
cannot drift apart.

The update has three parts, in this order of data flow:

1. the exponent choice and the alignment of the stacked matrix ``A = [sqrt(lambda) R ; X^H]``,
2. four Householder reflectors that make A upper triangular again, which gives the new R,
3. one orthogonal-iteration step ``Z = R^H R V`` and a two-column Householder QR of Z, which gives the new V.

The working file keeps every value in the W format (Q3.15, so magnitudes below 4), and every chain sums
exact products in the 40-bit accumulator before one rounding at write-back. The sections below give the
bounds that keep each written value below 4.

Exponent and alignment
----------------------

The engine loads the snapshot rows (``A[4+n][c] = conj(x[n][c])``) and the stored R without any shift.
Eight chains form the column norms, four of the stored R (without lambda) for EXPR and four of the
snapshot rows for EXPX, and EXPSET then picks the new exponent from both as the specification defines.
Because ``ceil_half(B - 29)`` is applied to the bit length B of a squared norm, each part has every
squared column norm below 1/2 in the new scale, so every column of the stacked matrix has a norm below 1.
Reflections keep column norms, so every entry of every later column of A, and of the new R, stays below
1 as well.

Only after EXPSET does the engine align the two parts. One lane operation per entry forms
``sqrt(lambda) * r_ij`` with the dynamic shift SHR_R, and one per snapshot entry forms ``x * 1`` with
SHR_X. These operations may issue up to three steps before EXPSET, since their write-back, four steps
after issue, reads the shift registers.

A snapshot is never shifted to the old exponent, so a weak subband (exponent near -6) that receives
samples near 0.5 cannot overflow: the new exponent rises to fit the snapshots, and R is shifted down.

Triangularization
-----------------

Reflector k works on the five entries of column k that can be nonzero below the diagonal: the pivot
``x0 = A[k][k]`` and ``x1..x4 = A[4..7][k]``. Rows k+1 to 3 of column k are zero already, and reflector k
touches only row k and rows 4 to 7, so the pivot is still the aligned ``sqrt(lambda) r_kk``, which is real
and non-negative.

The reflector is used in a normalized form. With ``n2 = sum |x_i|^2`` and one reciprocal-square-root pass
on n2 (slot outputs ``sqrt``, ``m_r``, ``s_r`` and ``zf``):

=============================== ==========================================================================
Quantity                        Formed as
=============================== ==========================================================================
norm                            the ``sqrt`` output, written to ``A[k][k]`` as the new r_kk
``xh_i = x_i / norm``           ``x_i * m_r`` with shift ``s_r``, for i = 0 to 4
``u = (1 - zf) + xh_0``         three-term chain, written back and passed to a second rsq pass
``w``                           ``[u, xh_1, xh_2, xh_3, xh_4]``, so ``H = I - w w^H / u``
``d_j = (w^H y_j) / 2``         five-term chain for each later column j (y_j is its row k and rows 4 to 7)
new ``r_kj``                    ``w^H y_j - y_kj``, a six-term chain, the negated row k of ``H y_j``
new ``A[4+n][j]``               ``y_nj - 2 xh_n d_j / u``, from ``p = xh_n * d_j`` and the ``m_q`` of u
=============================== ==========================================================================

Because ``||w||^2 = 2u`` holds to the rounding of xh, H is a reflection, and ``H x = -norm e0``. The new
row k is negated, so the new diagonal is ``+norm``, real and non-negative, which lets bank R0 hold four
16-bit diagonals. The model asserts this at every context write.

The normalized form matters in fixed point. The textbook form ``w = [x0 + norm, x1..x4]``,
``d = norm (norm + x0)``, ``c_j = w^H y_j / d`` divides by d, which is tiny when column k is much weaker
than the later columns (correlated chains, the normal case for a beamformer). Then c_j saturates the W
format, and the rounding of norm makes H non-orthogonal by a relative error of about ``2^-16 / norm``. In
the normalized form ``u`` lies in [1, 2], ``|d_j| < 1`` and ``|p| < 1``, and H stays orthogonal to about
``2^-15`` whatever the column norm.

A zero column (n2 = 0) gives ``m_r = 0``, ``zf = 1`` and so ``u = 0``. The second pass then returns
``m_q = 0``, H acts as the identity, and row k is only negated, which keeps ``R^H R``.

The last reflector (k = 3) has no later column, so it needs only the first pass. Its n2 chain is also
written back, as ``|r_33|^2`` for the orthogonal-iteration step.

Inverse of u
~~~~~~~~~~~~

The second pass of an R reflector takes ``u = 1 + xh_0`` with ``xh_0`` in [0, 1], or 0 for a zero column.
The pivot pass of a Z reflector takes a u that lies in [1, 2] as well, as the next section shows. For
``2^30 <= v < 2^32`` the unit has ``j = 4``, so ``s_q = 1`` whenever ``m_q`` is not zero. A write-back
of ``x * m_q`` with shift ``s_q`` gives ``x / (2V)``, so ``x * m_q`` with a constant shift of 14
(``shc = -1``) gives ``2x / u``. The update chains use that constant shift instead of the dynamic one, so
that ``y * 0.5`` and ``p * m_q`` can share one chain and one rounding. A constant 0.5 is formed in step 0 from ``1 * 1`` with ``shc = 1``.

Orthogonal iteration
--------------------

The step forms ``T = R V`` (rows 0 to 2, since row 3 is ``r_33 V[3]``) and ``Z = R^H T``. The last term
of ``Z[3][m]``, ``conj(r_33) T[3][m]``, is taken as ``|r_33|^2 V[3][m]`` from the written-back norm of the
last column, so Z does not wait for the last square root.

Z must not saturate. Every column of R has a norm below 1, so ``||R||_2^2 <= ||R||_F^2 < 4``, every
entry of T is below 2, and every column of Z has a norm below 4. The engine first writes a coarse
``Z / 2`` (``shc = 1``, column norms below 2, entries below 2), forms the squared norm of each coarse
column and runs one rsq pass on it. It then writes Z again with ``shc = 1`` and that slot's ``s_r`` as
dynamic shift. Each column of the written Z then has a norm between 0.5 and 1 up to the coarse rounding, far
below the limit of 4, and it keeps its full precision even when V is close to the null space of R, where
the column of Z is small. Scaling a column by a power of two changes neither Q nor the new V. If a
coarse column rounds to zero, the pass returns ``s_r = 0`` and the column is written as ``Z / 2``.

QR of Z
-------

Both reflectors of Z use complex pivots. For a column z with pivot ``alpha = z[0]``:

========================= =================================================================================
Quantity                  Formed as
========================= =================================================================================
phase                     ``alpha * m_r + zf_alpha - zf_alpha * zf_z`` with shift ``s_r``, from rsq passes
                          on ``|alpha|^2`` and ``||z||^2``, which is 1 when alpha = 0 and 0 when z = 0
``zh_i = z_i / ||z||``    ``z_i * m_r`` with shift ``s_r`` of the ``||z||^2`` pass
``w``                     ``[zh_0 + phase, zh_1, ...]``
``u``                     ``1 + Re(conj(phase) zh_0)``, the I part of a two-term chain, into an rsq pass
``H``                     ``I - w w^H / u``
========================= =================================================================================

``phase`` and ``zh_0`` are both rounded positive multiples of alpha, so their components have equal
signs and ``Re(conj(phase) zh_0) >= 0``. Hence u lies in [1, 2] and the constant shift above applies. For
z = 0 the phase is 0, w = 0 and H is the identity.

The first reflector H0 is applied to the second column of Z (``d = w^H z_1 / 2``, then
``y = z_1 - 2 zh d / u``). Rows 1 to 3 of the result give the second reflector H1. The new eigenvectors
are the first two columns of ``Q = H0 H1``:

* ``V[:,0] = H0 e0 = e0 - w conj(w_0) / u``,
* ``V[:,1] = H0 H1 e1``. Columns 1 to 3 of H0 (matrix M) are formed while H1 is computed, and with
  ``s_c = w'_c conj(w'_0) / 2`` for the reflector vector w' of H1, ``V[:,1] = M[:,1] - 2 (M s) / u'``.

The products ``w_r conj(w_c)`` are written halved, since ``|w_0|`` can reach 2.

Schedule
--------

``model/schedule.py`` writes the update as chains of lane operations, rsq passes and exponent operations
with their data dependences, and places them with a list scheduler. At each step the scheduler starts the
ready chains of highest priority, where the priority is the longest latency path to the end of the
update. It orders the terms of a chain so that the operands that are ready last come last, holds a lane
idle while an rsq or exponent read of its accumulator is pending, and then assigns the four rsq slots and
the working-file entries 2 to 95 from the lifetimes of the values. A separate check then tests every
latency and resource rule on the placed program. The latencies that it uses are those of the
specification:

=================================================== =================================
Event                                               Step
=================================================== =================================
lane operation issued, operands read                t
accumulator written, readable by rsq and EXP        t + 3, from t + 4
write-back written, readable by lanes               t + 4, from t + 5
dynamic shift read for the write-back               t + 4
rsq issued                                          T, at least 4 after its chain ends
rsq results written, readable                       T + 11, from T + 12
EXPSET shifts readable                              its step + 1
block load, context load                            written in 0 and 3
=================================================== =================================

The latency is the correction delay of the input stage (6 cycles from the cycle in which the fourth beat
is taken to step 0), plus the steps to ``out``, plus 1 cycle in the output stage. The interval assumes
that ``engine_idle`` is high in step ``ROM_LENGTH`` and that ``snap_ready``, registered from it, lets the
waiting fourth beat be taken in the next cycle. More lanes do not shorten the update, since it is a
serial chain of rsq passes.

.. schedule figures begin (generated by model/schedule.py)

Figures for ``LANES`` = 4:

=================================================== ================
Figure                                              Value
=================================================== ================
lane chains, lane operations                        211, 411
rsq passes, exponent operations                     15, 9
``ROM_LENGTH``                                      274
step of ``ctx_wr``, ``out`` and ``done``            273
latency, fourth beat taken to first ``eig_valid``   280 cycles
interval between update starts, blocks waiting      281 cycles
lane utilization                                    0.38
``ROM_LENGTH`` with 3 lanes                         279
``ROM_LENGTH`` with 5 lanes                         274
=================================================== ================

Reciprocal-square-root passes:

======================================== ======== ======== ==============
Pass                                     Issued   Slot     Results from
======================================== ======== ======== ==============
norm of column 0                         26       0        38
inverse pivot of reflector 0             47       0        59
norm of column 1                         71       0        83
inverse pivot of reflector 1             92       0        104
norm of column 2                         116      0        128
inverse pivot of reflector 2             137      0        149
norm of column 3                         161      0        173
norm of coarse Z column 0                171      0        183
norm of coarse Z column 1                172      1        184
phase of Z reflector 0                   189      0        201
norm of Z reflector 0                    191      1        203
inverse pivot of Z reflector 0           212      0        224
phase of Z reflector 1                   233      0        245
norm of Z reflector 1                    235      1        247
inverse pivot of Z reflector 1           256      0        268
======================================== ======== ======== ==============

.. schedule figures end

A reflector of R takes 45 steps from one norm pass to the next: 7 for the norm chain, 12 for the pass, 5
to normalize the column, 4 for the pivot chain, 12 for the second pass and 5 for the update of the next
column. The dot products and products of the later columns fill the wait for the second pass. The
scaling of Z costs about 20 steps, each Z reflector about 44, and the last entries of V are readable 17
steps after the last pass.

Accuracy
--------

``model/reference.py`` runs the same algorithm in complex128: the same exponent (from the same integer
norms), the same reflector conventions and phases, and the same Z. ``python3 -m model.accuracy`` runs
many updates on 40 subbands, each with 1 to 4 paths, noise of 0.01 to 0.2 of the path level, amplitudes
from 2^-9 to 2^-1 and a forgetting factor drawn from 0.25 to 1, starting from cleared contexts. Each update
starts the model and the reference from the same stored context, so the figures are the error of one
update, in LSB of the Q1.15 outputs. The run ``python3 -m model.accuracy --updates 20000`` (seed 1) gave:

================================================ ============ ============== ========== =========
Output                                           Largest      99.9th pct     Median     Updates
================================================ ============ ============== ========== =========
R                                                7.02         4.25           1.03       20000
V column 0                                       5.97         4.32           1.72       20000
V column 1, ``s2/s1`` of Z in [0.1, 1)           160.75       60.20          2.91       10854
V column 1, ``s2/s1`` in [0.01, 0.1)             200.33       121.46         5.11       4563
V column 1, ``s2/s1`` in [0.001, 0.01)           2068.86      1090.91        50.33      2991
V column 1, ``s2/s1`` below 0.001                53558.98     49147.19       479.96     1592
================================================ ============ ============== ========== =========

The second column depends on how well Z separates its two columns (``s2/s1`` is the ratio of the
singular values of the exact Z). Its error grows about as ``1 / (s2/s1)``, because errors of a few LSB in
R and in T become a large part of the small second direction. Below ``s2/s1`` = 0.001 the second column
is determined by rounding, as it would be in any 16-bit implementation. For a subband with a weak second
path, use the first column only.

Files and commands
------------------

Run these from the repository root:

========================================== ===========================================================
Command                                    Result
========================================== ===========================================================
``python3 -m model.schedule``              schedules, checks, writes ``rtl/huambo_schedule_rom.sv``
                                           and the generated parts of this document
``python3 -m model.vectors``               writes ``tests/cases``
``python3 -m model.accuracy``              prints the error against the floating-point reference
``python3 -m pytest model/tests -q``       unit checks of the model
========================================== ===========================================================

Schedule table
--------------

The table below lists every step in which something is issued. A lane cell shows the term of a chain, as
``a*b`` (``conj(a)*b`` when the A operand is conjugated, a leading ``-`` for subtraction and ``+`` for a
term that adds to the accumulator), and ``-> name`` on the term that writes the chain back. The names are:

============================================ ===============================================================
Name                                         Value
============================================ ===============================================================
``x{n}{c}``, ``r{i}{j}``, ``v{i}{m}``        loaded snapshot (conjugated), stored R and stored V
``1``, ``sqrt_lambda``                       constant 1.0 and address 2
``half``                                     the constant 0.5
``xnorm{c}``, ``rnorm{c}``                   column norms for EXPX and EXPR
``a{r}{c}``, ``a{r}{c}.{k}``                 aligned entry of A, and the same entry after reflector k
``n{k}``, ``xh{k}{i}``, ``u{k}``             norm pass, normalized column and pivot of reflector k
``d{k}{j}``, ``p{k}{j}{i}``                  half dot product and its products with the column
``rn{i}{j}``                                 entry of the new R
``t{i}{m}``, ``zc{c}{m}``, ``zs{m}``         T, coarse Z / 2 and its column norm pass
``z{c}{m}``                                  scaled Z
``alpha{k}``, ``znorm{k}``, ``uz{k}``        rsq passes of Z reflector k
``zh{k}{i}``, ``phase{k}``                   normalized column and phase of Z reflector k
``wz0``, ``dz0``, ``pz{i}``, ``y{i}``        pivot of w, dot product, products and reduced second column
``q{i}``, ``pm{r}{c}``, ``m{r}{c}``          products ``w_r conj(w_c) / 2`` and the columns of H0
``s{c}``, ``g{r}``                           ``s_c`` and ``M s`` for the second column
``vn{i}{m}``                                 entry of the new V
============================================ ===============================================================

Slot outputs appear as ``pass.m_r``, ``pass.m_q``, ``pass.sqrt`` and ``pass.zf``.

.. schedule table begin (generated by model/schedule.py)

.. list-table::
   :header-rows: 1

   * - Step
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - rsq
     - exp
     - control
   * - 0
     - ``1*1 -> half``
     -
     -
     -
     -
     -
     -
   * - 1
     - ``conj(x00)*x00``
     - ``conj(x01)*x01``
     - ``conj(x02)*x02``
     - ``conj(x03)*x03``
     -
     -
     -
   * - 2
     - ``+conj(x10)*x10``
     - ``+conj(x11)*x11``
     - ``+conj(x12)*x12``
     - ``+conj(x13)*x13``
     -
     -
     -
   * - 3
     - ``+conj(x20)*x20``
     - ``+conj(x21)*x21``
     - ``+conj(x22)*x22``
     - ``+conj(x23)*x23``
     -
     -
     -
   * - 4
     - ``+conj(x30)*x30``
     - ``+conj(x31)*x31``
     - ``+conj(x32)*x32``
     - ``+conj(x33)*x33``
     -
     -
     -
   * - 5
     - ``conj(r03)*r03``
     -
     -
     -
     -
     -
     -
   * - 6
     - ``+conj(r13)*r13``
     - ``conj(r02)*r02``
     -
     -
     -
     -
     -
   * - 7
     - ``+conj(r23)*r23``
     - ``+conj(r12)*r12``
     - ``conj(r01)*r01``
     -
     -
     -
     -
   * - 8
     - ``+conj(r33)*r33``
     - ``+conj(r22)*r22``
     - ``+conj(r11)*r11``
     - ``conj(r00)*r00``
     -
     - ``EXPX xnorm0``
     -
   * - 9
     -
     -
     -
     -
     -
     - ``EXPX xnorm1``
     -
   * - 10
     -
     -
     -
     -
     -
     - ``EXPX xnorm2``
     -
   * - 11
     -
     -
     -
     -
     -
     - ``EXPX xnorm3``
     -
   * - 12
     -
     -
     -
     -
     -
     - ``EXPR rnorm3``
     -
   * - 13
     - ``r00*sqrt_lambda -> a00``
     - ``x00*1 -> a40``
     - ``x10*1 -> a50``
     - ``x20*1 -> a60``
     -
     - ``EXPR rnorm2``
     -
   * - 14
     - ``x30*1 -> a70``
     - ``r01*sqrt_lambda -> a01``
     - ``x01*1 -> a41``
     - ``x11*1 -> a51``
     -
     - ``EXPR rnorm1``
     -
   * - 15
     - ``x21*1 -> a61``
     - ``x31*1 -> a71``
     - ``r11*sqrt_lambda -> a11``
     - ``r02*sqrt_lambda -> a02``
     -
     - ``EXPR rnorm0``
     -
   * - 16
     - ``x02*1 -> a42``
     - ``x12*1 -> a52``
     - ``x22*1 -> a62``
     - ``x32*1 -> a72``
     -
     - ``EXPSET``
     -
   * - 17
     - ``r12*sqrt_lambda -> a12``
     - ``r03*sqrt_lambda -> a03``
     - ``x03*1 -> a43``
     - ``x13*1 -> a53``
     -
     -
     -
   * - 18
     - ``conj(a00)*a00``
     - ``x23*1 -> a63``
     - ``x33*1 -> a73``
     - ``r22*sqrt_lambda -> a22``
     -
     -
     -
   * - 19
     - ``+conj(a40)*a40``
     - ``r13*sqrt_lambda -> a13``
     - ``r23*sqrt_lambda -> a23``
     - ``r33*sqrt_lambda -> a33``
     -
     -
     -
   * - 20
     - ``+conj(a50)*a50``
     -
     -
     -
     -
     -
     -
   * - 21
     - ``+conj(a60)*a60``
     -
     -
     -
     -
     -
     -
   * - 22
     - ``+conj(a70)*a70``
     -
     -
     -
     -
     -
     -
   * - 26
     -
     -
     -
     -
     - ``n0 (slot 0)``
     -
     -
   * - 38
     - ``a00*n0.m_r -> xh00``
     - ``a40*n0.m_r -> xh01``
     - ``a50*n0.m_r -> xh02``
     - ``a60*n0.m_r -> xh03``
     -
     -
     -
   * - 39
     - ``a70*n0.m_r -> xh04``
     - ``n0.sqrt*1 -> rn00``
     -
     -
     -
     -
     -
   * - 41
     - ``1*1``
     -
     -
     -
     -
     -
     -
   * - 42
     - ``-n0.zf*1``
     -
     -
     -
     -
     -
     -
   * - 43
     - ``+xh00*1 -> u0``
     - ``-a01*1``
     - ``-a02*1``
     - ``-a03*1``
     -
     -
     -
   * - 44
     - ``conj(xh01)*a41``
     - ``+conj(xh01)*a41``
     - ``+conj(xh01)*a42``
     - ``+conj(xh01)*a43``
     -
     -
     -
   * - 45
     - ``+conj(xh02)*a51``
     - ``+conj(xh02)*a51``
     - ``+conj(xh02)*a52``
     - ``+conj(xh02)*a53``
     -
     -
     -
   * - 46
     - ``+conj(xh03)*a61``
     - ``+conj(xh03)*a61``
     - ``+conj(xh03)*a62``
     - ``+conj(xh03)*a63``
     -
     -
     -
   * - 47
     - ``+conj(xh04)*a71``
     - ``+conj(xh04)*a71``
     - ``+conj(xh04)*a72``
     - ``+conj(xh04)*a73``
     - ``u0 (slot 0)``
     -
     -
   * - 48
     - ``+conj(u0)*a01 -> d01``
     - ``+u0*a01 -> rn01``
     - ``+u0*a02 -> rn02``
     - ``+u0*a03 -> rn03``
     -
     -
     -
   * - 49
     - ``conj(xh01)*a42``
     - ``conj(xh01)*a43``
     -
     -
     -
     -
     -
   * - 50
     - ``+conj(xh02)*a52``
     - ``+conj(xh02)*a53``
     -
     -
     -
     -
     -
   * - 51
     - ``+conj(xh03)*a62``
     - ``+conj(xh03)*a63``
     -
     -
     -
     -
     -
   * - 52
     - ``+conj(xh04)*a72``
     - ``+conj(xh04)*a73``
     - ``rn00*v00``
     - ``rn00*v01``
     -
     -
     -
   * - 53
     - ``+conj(u0)*a02 -> d02``
     - ``+conj(u0)*a03 -> d03``
     - ``+rn01*v10``
     - ``+rn01*v11``
     -
     -
     -
   * - 54
     - ``xh01*d01 -> p011``
     - ``xh02*d01 -> p012``
     - ``+rn02*v20``
     - ``+rn02*v21``
     -
     -
     -
   * - 55
     - ``xh03*d01 -> p013``
     - ``xh04*d01 -> p014``
     - ``+rn03*v30 -> t00``
     - ``+rn03*v31 -> t01``
     -
     -
     -
   * - 58
     - ``a41*half``
     - ``a51*half``
     - ``xh01*d02 -> p021``
     - ``xh02*d02 -> p022``
     -
     -
     -
   * - 59
     - ``-p011*u0.m_q -> a41.0``
     - ``-p012*u0.m_q -> a51.0``
     - ``a61*half``
     - ``a71*half``
     -
     -
     -
   * - 60
     - ``xh03*d02 -> p023``
     - ``xh04*d02 -> p024``
     - ``-p013*u0.m_q -> a61.0``
     - ``-p014*u0.m_q -> a71.0``
     -
     -
     -
   * - 61
     - ``xh01*d03 -> p031``
     - ``xh02*d03 -> p032``
     - ``xh03*d03 -> p033``
     - ``xh04*d03 -> p034``
     -
     -
     -
   * - 62
     - ``a42*half``
     - ``a52*half``
     - ``conj(rn00)*t00 -> zc00``
     - ``conj(rn00)*t01 -> zc01``
     -
     -
     -
   * - 63
     - ``-p021*u0.m_q -> a42.0``
     - ``-p022*u0.m_q -> a52.0``
     - ``conj(a11)*a11``
     -
     -
     -
     -
   * - 64
     - ``a62*half``
     - ``a72*half``
     - ``+conj(a41.0)*a41.0``
     -
     -
     -
     -
   * - 65
     - ``-p023*u0.m_q -> a62.0``
     - ``-p024*u0.m_q -> a72.0``
     - ``+conj(a51.0)*a51.0``
     - ``a43*half``
     -
     -
     -
   * - 66
     - ``a53*half``
     - ``a63*half``
     - ``+conj(a61.0)*a61.0``
     - ``-p031*u0.m_q -> a43.0``
     -
     -
     -
   * - 67
     - ``-p032*u0.m_q -> a53.0``
     - ``-p033*u0.m_q -> a63.0``
     - ``+conj(a71.0)*a71.0``
     - ``a73*half``
     -
     -
     -
   * - 68
     -
     -
     -
     - ``-p034*u0.m_q -> a73.0``
     -
     -
     -
   * - 71
     -
     -
     -
     -
     - ``n1 (slot 0)``
     -
     -
   * - 83
     - ``a11*n1.m_r -> xh10``
     - ``a41.0*n1.m_r -> xh11``
     - ``a51.0*n1.m_r -> xh12``
     - ``a61.0*n1.m_r -> xh13``
     -
     -
     -
   * - 84
     - ``a71.0*n1.m_r -> xh14``
     - ``n1.sqrt*1 -> rn11``
     -
     -
     -
     -
     -
   * - 86
     - ``1*1``
     -
     -
     -
     -
     -
     -
   * - 87
     - ``-n1.zf*1``
     -
     -
     -
     -
     -
     -
   * - 88
     - ``+xh10*1 -> u1``
     - ``-a12*1``
     - ``-a13*1``
     -
     -
     -
     -
   * - 89
     - ``conj(xh11)*a42.0``
     - ``+conj(xh11)*a42.0``
     - ``+conj(xh11)*a43.0``
     - ``conj(xh11)*a43.0``
     -
     -
     -
   * - 90
     - ``+conj(xh12)*a52.0``
     - ``+conj(xh12)*a52.0``
     - ``+conj(xh12)*a53.0``
     - ``+conj(xh12)*a53.0``
     -
     -
     -
   * - 91
     - ``+conj(xh13)*a62.0``
     - ``+conj(xh13)*a62.0``
     - ``+conj(xh13)*a63.0``
     - ``+conj(xh13)*a63.0``
     -
     -
     -
   * - 92
     - ``+conj(xh14)*a72.0``
     - ``+conj(xh14)*a72.0``
     - ``+conj(xh14)*a73.0``
     - ``+conj(xh14)*a73.0``
     - ``u1 (slot 0)``
     -
     -
   * - 93
     - ``+conj(u1)*a12 -> d12``
     - ``+u1*a12 -> rn12``
     - ``+u1*a13 -> rn13``
     - ``+conj(u1)*a13 -> d13``
     -
     -
     -
   * - 97
     - ``rn11*v10``
     - ``rn11*v11``
     -
     -
     -
     -
     -
   * - 98
     - ``+rn12*v20``
     - ``+rn12*v21``
     - ``xh11*d12 -> p121``
     - ``xh12*d12 -> p122``
     -
     -
     -
   * - 99
     - ``+rn13*v30 -> t10``
     - ``+rn13*v31 -> t11``
     - ``xh13*d12 -> p123``
     - ``xh14*d12 -> p124``
     -
     -
     -
   * - 100
     - ``xh11*d13 -> p131``
     - ``xh12*d13 -> p132``
     - ``xh13*d13 -> p133``
     - ``xh14*d13 -> p134``
     -
     -
     -
   * - 103
     - ``a42.0*half``
     - ``a52.0*half``
     - ``a62.0*half``
     - ``a72.0*half``
     -
     -
     -
   * - 104
     - ``-p121*u1.m_q -> a42.1``
     - ``-p122*u1.m_q -> a52.1``
     - ``-p123*u1.m_q -> a62.1``
     - ``-p124*u1.m_q -> a72.1``
     -
     -
     -
   * - 105
     - ``a43.0*half``
     - ``a53.0*half``
     - ``a63.0*half``
     - ``a73.0*half``
     -
     -
     -
   * - 106
     - ``-p131*u1.m_q -> a43.1``
     - ``-p132*u1.m_q -> a53.1``
     - ``-p133*u1.m_q -> a63.1``
     - ``-p134*u1.m_q -> a73.1``
     -
     -
     -
   * - 107
     - ``conj(rn01)*t00``
     - ``conj(rn01)*t01``
     -
     -
     -
     -
     -
   * - 108
     - ``+conj(rn11)*t10 -> zc10``
     - ``+conj(rn11)*t11 -> zc11``
     - ``conj(a22)*a22``
     -
     -
     -
     -
   * - 109
     -
     -
     - ``+conj(a42.1)*a42.1``
     -
     -
     -
     -
   * - 110
     -
     -
     - ``+conj(a52.1)*a52.1``
     -
     -
     -
     -
   * - 111
     -
     -
     - ``+conj(a62.1)*a62.1``
     -
     -
     -
     -
   * - 112
     -
     -
     - ``+conj(a72.1)*a72.1``
     -
     -
     -
     -
   * - 116
     -
     -
     -
     -
     - ``n2 (slot 0)``
     -
     -
   * - 128
     - ``a22*n2.m_r -> xh20``
     - ``a42.1*n2.m_r -> xh21``
     - ``a52.1*n2.m_r -> xh22``
     - ``a62.1*n2.m_r -> xh23``
     -
     -
     -
   * - 129
     - ``a72.1*n2.m_r -> xh24``
     - ``n2.sqrt*1 -> rn22``
     -
     -
     -
     -
     -
   * - 131
     - ``1*1``
     -
     -
     -
     -
     -
     -
   * - 132
     - ``-n2.zf*1``
     -
     -
     -
     -
     -
     -
   * - 133
     - ``+xh20*1 -> u2``
     - ``-a23*1``
     -
     -
     -
     -
     -
   * - 134
     - ``conj(xh21)*a43.1``
     - ``+conj(xh21)*a43.1``
     -
     -
     -
     -
     -
   * - 135
     - ``+conj(xh22)*a53.1``
     - ``+conj(xh22)*a53.1``
     -
     -
     -
     -
     -
   * - 136
     - ``+conj(xh23)*a63.1``
     - ``+conj(xh23)*a63.1``
     -
     -
     -
     -
     -
   * - 137
     - ``+conj(xh24)*a73.1``
     - ``+conj(xh24)*a73.1``
     -
     -
     - ``u2 (slot 0)``
     -
     -
   * - 138
     - ``+conj(u2)*a23 -> d23``
     - ``+u2*a23 -> rn23``
     -
     -
     -
     -
     -
   * - 142
     - ``rn22*v20``
     - ``rn22*v21``
     -
     -
     -
     -
     -
   * - 143
     - ``+rn23*v30 -> t20``
     - ``+rn23*v31 -> t21``
     - ``xh21*d23 -> p231``
     - ``xh22*d23 -> p232``
     -
     -
     -
   * - 144
     - ``xh23*d23 -> p233``
     - ``xh24*d23 -> p234``
     -
     -
     -
     -
     -
   * - 146
     - ``conj(rn02)*t00``
     - ``conj(rn02)*t01``
     -
     -
     -
     -
     -
   * - 147
     - ``+conj(rn12)*t10``
     - ``+conj(rn12)*t11``
     -
     -
     -
     -
     -
   * - 148
     - ``+conj(rn22)*t20 -> zc20``
     - ``+conj(rn22)*t21 -> zc21``
     - ``a43.1*half``
     - ``a53.1*half``
     -
     -
     -
   * - 149
     - ``a63.1*half``
     - ``a73.1*half``
     - ``-p231*u2.m_q -> a43.2``
     - ``-p232*u2.m_q -> a53.2``
     -
     -
     -
   * - 150
     - ``-p233*u2.m_q -> a63.2``
     - ``-p234*u2.m_q -> a73.2``
     -
     -
     -
     -
     -
   * - 153
     - ``conj(a33)*a33``
     -
     -
     -
     -
     -
     -
   * - 154
     - ``+conj(a43.2)*a43.2``
     -
     -
     -
     -
     -
     -
   * - 155
     - ``+conj(a53.2)*a53.2``
     -
     -
     -
     -
     -
     -
   * - 156
     - ``+conj(a63.2)*a63.2``
     -
     -
     -
     -
     -
     -
   * - 157
     - ``+conj(a73.2)*a73.2 -> n3``
     -
     -
     -
     -
     -
     -
   * - 159
     - ``conj(rn03)*t00``
     - ``conj(rn03)*t01``
     -
     -
     -
     -
     -
   * - 160
     - ``+conj(rn13)*t10``
     - ``+conj(rn13)*t11``
     -
     -
     -
     -
     -
   * - 161
     - ``+conj(rn23)*t20``
     - ``+conj(rn23)*t21``
     -
     -
     - ``n3 (slot 0)``
     -
     -
   * - 162
     - ``+n3*v30 -> zc30``
     - ``+n3*v31 -> zc31``
     -
     -
     -
     -
     -
   * - 164
     - ``conj(zc00)*zc00``
     - ``conj(zc01)*zc01``
     -
     -
     -
     -
     -
   * - 165
     - ``+conj(zc10)*zc10``
     - ``+conj(zc11)*zc11``
     -
     -
     -
     -
     -
   * - 166
     - ``+conj(zc20)*zc20``
     - ``+conj(zc21)*zc21``
     -
     -
     -
     -
     -
   * - 167
     - ``+conj(zc30)*zc30``
     - ``+conj(zc31)*zc31``
     -
     -
     -
     -
     -
   * - 171
     -
     -
     -
     -
     - ``zs0 (slot 0)``
     -
     -
   * - 172
     -
     -
     -
     -
     - ``zs1 (slot 1)``
     -
     -
   * - 173
     - ``n3.sqrt*1 -> rn33``
     -
     -
     -
     -
     -
     -
   * - 176
     - ``conj(rn03)*t00``
     -
     -
     -
     -
     -
     -
   * - 177
     - ``+conj(rn13)*t10``
     - ``conj(rn02)*t00``
     - ``conj(rn03)*t01``
     -
     -
     -
     -
   * - 178
     - ``+conj(rn23)*t20``
     - ``+conj(rn12)*t10``
     - ``+conj(rn13)*t11``
     - ``conj(rn01)*t00``
     -
     -
     -
   * - 179
     - ``+n3*v30 -> z30``
     - ``+conj(rn22)*t20 -> z20``
     - ``+conj(rn23)*t21``
     - ``+conj(rn11)*t10 -> z10``
     -
     -
     -
   * - 180
     - ``conj(rn00)*t00 -> z00``
     - ``conj(rn02)*t01``
     - ``+n3*v31 -> z31``
     - ``conj(rn01)*t01``
     -
     -
     -
   * - 181
     - ``conj(rn00)*t01 -> z01``
     - ``+conj(rn12)*t11``
     -
     - ``+conj(rn11)*t11 -> z11``
     -
     -
     -
   * - 182
     -
     - ``+conj(rn22)*t21 -> z21``
     -
     -
     -
     -
     -
   * - 184
     - ``conj(z10)*z10``
     -
     -
     -
     -
     -
     -
   * - 185
     - ``+conj(z20)*z20``
     - ``conj(z00)*z00``
     -
     -
     -
     -
     -
   * - 186
     - ``+conj(z30)*z30``
     -
     -
     -
     -
     -
     -
   * - 187
     - ``+conj(z00)*z00``
     -
     -
     -
     -
     -
     -
   * - 189
     -
     -
     -
     -
     - ``alpha0 (slot 0)``
     -
     -
   * - 191
     -
     -
     -
     -
     - ``znorm0 (slot 1)``
     -
     -
   * - 201
     - ``z00*alpha0.m_r``
     -
     -
     -
     -
     -
     -
   * - 202
     - ``+alpha0.zf*1``
     -
     -
     -
     -
     -
     -
   * - 203
     - ``-alpha0.zf*znorm0.zf -> phase0``
     - ``z00*znorm0.m_r -> zh00``
     - ``z10*znorm0.m_r -> zh01``
     - ``z20*znorm0.m_r -> zh02``
     -
     -
     -
   * - 204
     - ``z30*znorm0.m_r -> zh03``
     -
     -
     -
     -
     -
     -
   * - 207
     - ``1*1``
     -
     -
     -
     -
     -
     -
   * - 208
     - ``+conj(phase0)*zh00``
     - ``conj(zh00)*z01``
     - ``zh00*1``
     - ``conj(zh01)*zh01 -> pm11``
     -
     -
     -
   * - 209
     - ``conj(zh02)*zh02 -> pm22``
     - ``+conj(phase0)*z01``
     - ``+phase0*1 -> wz0``
     - ``conj(zh03)*zh03 -> pm33``
     -
     -
     -
   * - 210
     - ``conj(zh02)*zh01 -> pm12``
     - ``+conj(zh01)*z11``
     - ``conj(zh03)*zh01 -> pm13``
     - ``conj(zh01)*zh02 -> pm21``
     -
     -
     -
   * - 211
     - ``conj(zh03)*zh02 -> pm23``
     - ``+conj(zh02)*z21``
     - ``conj(zh01)*zh03 -> pm31``
     - ``conj(zh02)*zh03 -> pm32``
     -
     -
     -
   * - 212
     -
     - ``+conj(zh03)*z31 -> dz0``
     -
     -
     - ``uz0 (slot 0)``
     -
     -
   * - 214
     - ``conj(zh01)*wz0 -> pm01``
     - ``conj(zh02)*wz0 -> pm02``
     - ``conj(zh03)*wz0 -> pm03``
     - ``conj(wz0)*wz0 -> q0``
     -
     -
     -
   * - 215
     - ``conj(wz0)*zh01 -> q1``
     - ``conj(wz0)*zh02 -> q2``
     - ``conj(wz0)*zh03 -> q3``
     -
     -
     -
     -
   * - 217
     - ``zh01*dz0 -> pz1``
     - ``zh02*dz0 -> pz2``
     - ``zh03*dz0 -> pz3``
     -
     -
     -
     -
   * - 223
     - ``z11*half``
     - ``z21*half``
     - ``z31*half``
     - ``1*half``
     -
     -
     -
   * - 224
     - ``-pz1*uz0.m_q -> y1``
     - ``-pz2*uz0.m_q -> y2``
     - ``-pz3*uz0.m_q -> y3``
     - ``-pm11*uz0.m_q -> m11``
     -
     -
     -
   * - 225
     - ``1*half``
     - ``1*half``
     - ``-pm01*uz0.m_q -> m01``
     - ``-pm02*uz0.m_q -> m02``
     -
     -
     -
   * - 226
     - ``-pm22*uz0.m_q -> m22``
     - ``-pm33*uz0.m_q -> m33``
     - ``-pm03*uz0.m_q -> m03``
     - ``-pm12*uz0.m_q -> m12``
     -
     -
     -
   * - 227
     - ``-pm13*uz0.m_q -> m13``
     - ``-pm21*uz0.m_q -> m21``
     - ``-pm23*uz0.m_q -> m23``
     - ``-pm31*uz0.m_q -> m31``
     -
     -
     -
   * - 228
     - ``-pm32*uz0.m_q -> m32``
     - ``1*half``
     - ``-q1*uz0.m_q -> vn10``
     - ``-q2*uz0.m_q -> vn20``
     -
     -
     -
   * - 229
     - ``conj(y1)*y1``
     - ``-q0*uz0.m_q -> vn00``
     - ``conj(y1)*y1``
     - ``-q3*uz0.m_q -> vn30``
     -
     -
     -
   * - 230
     - ``+conj(y2)*y2``
     -
     -
     -
     -
     -
     -
   * - 231
     - ``+conj(y3)*y3``
     -
     -
     -
     -
     -
     -
   * - 233
     -
     -
     -
     -
     - ``alpha1 (slot 0)``
     -
     -
   * - 235
     -
     -
     -
     -
     - ``znorm1 (slot 1)``
     -
     -
   * - 245
     - ``y1*alpha1.m_r``
     -
     -
     -
     -
     -
     -
   * - 246
     - ``+alpha1.zf*1``
     -
     -
     -
     -
     -
     -
   * - 247
     - ``-alpha1.zf*znorm1.zf -> phase1``
     - ``y1*znorm1.m_r -> zh10``
     - ``y2*znorm1.m_r -> zh11``
     - ``y3*znorm1.m_r -> zh12``
     -
     -
     -
   * - 251
     - ``1*1``
     -
     -
     -
     -
     -
     -
   * - 252
     - ``+conj(phase1)*zh10``
     - ``conj(zh10)*zh10``
     - ``conj(zh10)*zh11``
     - ``conj(zh10)*zh12``
     -
     -
     -
   * - 253
     -
     - ``+conj(phase1)*zh10``
     - ``+conj(phase1)*zh11 -> s2``
     - ``+conj(phase1)*zh12 -> s3``
     -
     -
     -
   * - 254
     -
     - ``+conj(zh10)*phase1``
     -
     -
     -
     -
     -
   * - 255
     -
     - ``+conj(phase1)*phase1 -> s1``
     -
     -
     -
     -
     -
   * - 256
     -
     -
     -
     -
     - ``uz1 (slot 0)``
     -
     -
   * - 258
     - ``m02*s2``
     - ``m12*s2``
     - ``m22*s2``
     - ``m32*s2``
     -
     -
     -
   * - 259
     - ``+m03*s3``
     - ``+m13*s3``
     - ``+m23*s3``
     - ``+m33*s3``
     -
     -
     -
   * - 260
     - ``+m01*s1 -> g0``
     - ``+m11*s1 -> g1``
     - ``+m21*s1 -> g2``
     - ``+m31*s1 -> g3``
     -
     -
     -
   * - 267
     - ``m01*half``
     - ``m11*half``
     - ``m21*half``
     - ``m31*half``
     -
     -
     -
   * - 268
     - ``-g0*uz1.m_q -> vn01``
     - ``-g1*uz1.m_q -> vn11``
     - ``-g2*uz1.m_q -> vn21``
     - ``-g3*uz1.m_q -> vn31``
     -
     -
     -
   * - 273
     -
     -
     -
     -
     -
     -
     - ``ctx_wr, out, done``

.. schedule table end
