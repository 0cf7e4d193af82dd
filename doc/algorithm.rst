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

Figures for ``LANES`` = 3:

=================================================== ================
Figure                                              Value
=================================================== ================
lane chains, lane operations                        211, 411
rsq passes, exponent operations                     15, 9
``ROM_LENGTH``                                      279
step of ``ctx_wr``, ``out`` and ``done``            278
latency, fourth beat taken to first ``eig_valid``   285 cycles
interval between update starts, blocks waiting      286 cycles
lane utilization                                    0.49
``ROM_LENGTH`` with 4 lanes                         274
``ROM_LENGTH`` with 5 lanes                         274
=================================================== ================

Reciprocal-square-root passes:

======================================== ======== ======== ==============
Pass                                     Issued   Slot     Results from
======================================== ======== ======== ==============
norm of column 0                         27       0        39
inverse pivot of reflector 0             48       0        60
norm of column 1                         73       0        85
inverse pivot of reflector 1             94       0        106
norm of column 2                         119      0        131
inverse pivot of reflector 2             140      0        152
norm of column 3                         164      0        176
norm of coarse Z column 0                174      0        186
norm of coarse Z column 1                175      1        187
phase of Z reflector 0                   192      0        204
norm of Z reflector 0                    194      1        206
inverse pivot of Z reflector 0           215      0        227
phase of Z reflector 1                   236      0        248
norm of Z reflector 1                    238      1        250
inverse pivot of Z reflector 1           259      0        271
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

The errors are taken per entry, with no phase removed. Since ``V[0][0]`` is real, the phase of column 0
follows ``Z[0][0]``. Where ``|Z[0][0]|`` is small against the column norm, rounding turns the whole
column, and its entries can differ from the exact update by tens of LSB or more while its direction stays
within a few LSB. The column 0 figures above hold for the channels of this run and are no bound for
other channels.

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
``python3 -m model.schedule``              schedules, checks, writes ``rtl/huambo_schedule_rom.sv``,
                                           the package of entries that each lane writes back
                                           (``rtl/huambo_schedule_pkg.sv``) and the generated parts of
                                           this document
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
   * - 1
     - ``conj(x00)*x00``
     - ``conj(x01)*x01``
     - ``conj(x02)*x02``
     -
     -
     -
   * - 2
     - ``+conj(x10)*x10``
     - ``+conj(x11)*x11``
     - ``+conj(x12)*x12``
     -
     -
     -
   * - 3
     - ``+conj(x20)*x20``
     - ``+conj(x21)*x21``
     - ``+conj(x22)*x22``
     -
     -
     -
   * - 4
     - ``+conj(x30)*x30``
     - ``+conj(x31)*x31``
     - ``+conj(x32)*x32``
     -
     -
     -
   * - 5
     - ``conj(x03)*x03``
     -
     -
     -
     -
     -
   * - 6
     - ``+conj(x13)*x13``
     - ``conj(r03)*r03``
     -
     -
     -
     -
   * - 7
     - ``+conj(x23)*x23``
     - ``+conj(r13)*r13``
     - ``conj(r02)*r02``
     -
     -
     -
   * - 8
     - ``+conj(x33)*x33``
     - ``+conj(r23)*r23``
     - ``+conj(r12)*r12``
     -
     - ``EXPX xnorm0``
     -
   * - 9
     - ``conj(r01)*r01``
     - ``+conj(r33)*r33``
     - ``+conj(r22)*r22``
     -
     - ``EXPX xnorm1``
     -
   * - 10
     - ``+conj(r11)*r11``
     - ``conj(r00)*r00``
     -
     -
     - ``EXPX xnorm2``
     -
   * - 12
     -
     -
     -
     -
     - ``EXPX xnorm3``
     -
   * - 13
     -
     -
     -
     -
     - ``EXPR rnorm3``
     -
   * - 14
     - ``r00*sqrt_lambda -> a00``
     - ``x00*1 -> a40``
     - ``x10*1 -> a50``
     -
     - ``EXPR rnorm2``
     -
   * - 15
     - ``x20*1 -> a60``
     - ``x30*1 -> a70``
     - ``r01*sqrt_lambda -> a01``
     -
     - ``EXPR rnorm1``
     -
   * - 16
     - ``x01*1 -> a41``
     - ``x11*1 -> a51``
     - ``x21*1 -> a61``
     -
     - ``EXPR rnorm0``
     -
   * - 17
     - ``x31*1 -> a71``
     - ``r11*sqrt_lambda -> a11``
     - ``r02*sqrt_lambda -> a02``
     -
     - ``EXPSET``
     -
   * - 18
     - ``x02*1 -> a42``
     - ``x12*1 -> a52``
     - ``x22*1 -> a62``
     -
     -
     -
   * - 19
     - ``conj(a00)*a00``
     - ``x32*1 -> a72``
     - ``r12*sqrt_lambda -> a12``
     -
     -
     -
   * - 20
     - ``+conj(a40)*a40``
     - ``r03*sqrt_lambda -> a03``
     - ``x03*1 -> a43``
     -
     -
     -
   * - 21
     - ``+conj(a50)*a50``
     - ``x13*1 -> a53``
     - ``x23*1 -> a63``
     -
     -
     -
   * - 22
     - ``+conj(a60)*a60``
     - ``x33*1 -> a73``
     - ``r22*sqrt_lambda -> a22``
     -
     -
     -
   * - 23
     - ``+conj(a70)*a70``
     - ``r13*sqrt_lambda -> a13``
     - ``r23*sqrt_lambda -> a23``
     -
     -
     -
   * - 24
     - ``r33*sqrt_lambda -> a33``
     -
     -
     -
     -
     -
   * - 27
     -
     -
     -
     - ``n0 (slot 0)``
     -
     -
   * - 39
     - ``a00*n0.m_r -> xh00``
     - ``a40*n0.m_r -> xh01``
     - ``a50*n0.m_r -> xh02``
     -
     -
     -
   * - 40
     - ``a60*n0.m_r -> xh03``
     - ``a70*n0.m_r -> xh04``
     - ``n0.sqrt*1 -> rn00``
     -
     -
     -
   * - 42
     - ``1*1``
     -
     -
     -
     -
     -
   * - 43
     - ``-n0.zf*1``
     -
     -
     -
     -
     -
   * - 44
     - ``+xh00*1 -> u0``
     - ``-a01*1``
     - ``-a02*1``
     -
     -
     -
   * - 45
     - ``conj(xh01)*a41``
     - ``+conj(xh01)*a41``
     - ``+conj(xh01)*a42``
     -
     -
     -
   * - 46
     - ``+conj(xh02)*a51``
     - ``+conj(xh02)*a51``
     - ``+conj(xh02)*a52``
     -
     -
     -
   * - 47
     - ``+conj(xh03)*a61``
     - ``+conj(xh03)*a61``
     - ``+conj(xh03)*a62``
     -
     -
     -
   * - 48
     - ``+conj(xh04)*a71``
     - ``+conj(xh04)*a71``
     - ``+conj(xh04)*a72``
     - ``u0 (slot 0)``
     -
     -
   * - 49
     - ``+conj(u0)*a01 -> d01``
     - ``+u0*a01 -> rn01``
     - ``+u0*a02 -> rn02``
     -
     -
     -
   * - 50
     - ``conj(xh01)*a42``
     - ``conj(xh01)*a43``
     - ``-a03*1``
     -
     -
     -
   * - 51
     - ``+conj(xh02)*a52``
     - ``+conj(xh02)*a53``
     - ``+conj(xh01)*a43``
     -
     -
     -
   * - 52
     - ``+conj(xh03)*a62``
     - ``+conj(xh03)*a63``
     - ``+conj(xh02)*a53``
     -
     -
     -
   * - 53
     - ``+conj(xh04)*a72``
     - ``+conj(xh04)*a73``
     - ``+conj(xh03)*a63``
     -
     -
     -
   * - 54
     - ``+conj(u0)*a02 -> d02``
     - ``+conj(u0)*a03 -> d03``
     - ``+conj(xh04)*a73``
     -
     -
     -
   * - 55
     - ``xh01*d01 -> p011``
     - ``xh02*d01 -> p012``
     - ``+u0*a03 -> rn03``
     -
     -
     -
   * - 56
     - ``xh03*d01 -> p013``
     - ``xh04*d01 -> p014``
     -
     -
     -
     -
   * - 57
     - ``rn00*v00``
     - ``rn00*v01``
     -
     -
     -
     -
   * - 58
     - ``+rn01*v10``
     - ``+rn01*v11``
     -
     -
     -
     -
   * - 59
     - ``+rn02*v20``
     - ``+rn02*v21``
     - ``a41*half``
     -
     -
     -
   * - 60
     - ``+rn03*v30 -> t00``
     - ``+rn03*v31 -> t01``
     - ``-p011*u0.m_q -> a41.0``
     -
     -
     -
   * - 61
     - ``a51*half``
     - ``a61*half``
     - ``a71*half``
     -
     -
     -
   * - 62
     - ``-p012*u0.m_q -> a51.0``
     - ``-p013*u0.m_q -> a61.0``
     - ``-p014*u0.m_q -> a71.0``
     -
     -
     -
   * - 63
     - ``xh01*d02 -> p021``
     - ``xh02*d02 -> p022``
     - ``xh03*d02 -> p023``
     -
     -
     -
   * - 64
     - ``xh04*d02 -> p024``
     - ``xh01*d03 -> p031``
     - ``xh02*d03 -> p032``
     -
     -
     -
   * - 65
     - ``conj(a11)*a11``
     - ``xh03*d03 -> p033``
     - ``xh04*d03 -> p034``
     -
     -
     -
   * - 66
     - ``+conj(a41.0)*a41.0``
     - ``conj(rn00)*t00 -> zc00``
     - ``conj(rn00)*t01 -> zc01``
     -
     -
     -
   * - 67
     - ``+conj(a51.0)*a51.0``
     - ``a42*half``
     - ``a52*half``
     -
     -
     -
   * - 68
     - ``+conj(a61.0)*a61.0``
     - ``-p021*u0.m_q -> a42.0``
     - ``-p022*u0.m_q -> a52.0``
     -
     -
     -
   * - 69
     - ``+conj(a71.0)*a71.0``
     - ``a62*half``
     - ``a72*half``
     -
     -
     -
   * - 70
     - ``a43*half``
     - ``-p023*u0.m_q -> a62.0``
     - ``-p024*u0.m_q -> a72.0``
     -
     -
     -
   * - 71
     - ``-p031*u0.m_q -> a43.0``
     - ``a53*half``
     - ``a63*half``
     -
     -
     -
   * - 72
     - ``a73*half``
     - ``-p032*u0.m_q -> a53.0``
     - ``-p033*u0.m_q -> a63.0``
     -
     -
     -
   * - 73
     - ``-p034*u0.m_q -> a73.0``
     -
     -
     - ``n1 (slot 0)``
     -
     -
   * - 85
     - ``a11*n1.m_r -> xh10``
     - ``a41.0*n1.m_r -> xh11``
     - ``a51.0*n1.m_r -> xh12``
     -
     -
     -
   * - 86
     - ``a61.0*n1.m_r -> xh13``
     - ``a71.0*n1.m_r -> xh14``
     - ``n1.sqrt*1 -> rn11``
     -
     -
     -
   * - 88
     - ``1*1``
     -
     -
     -
     -
     -
   * - 89
     - ``-n1.zf*1``
     -
     -
     -
     -
     -
   * - 90
     - ``+xh10*1 -> u1``
     - ``-a12*1``
     - ``-a13*1``
     -
     -
     -
   * - 91
     - ``conj(xh11)*a42.0``
     - ``+conj(xh11)*a42.0``
     - ``+conj(xh11)*a43.0``
     -
     -
     -
   * - 92
     - ``+conj(xh12)*a52.0``
     - ``+conj(xh12)*a52.0``
     - ``+conj(xh12)*a53.0``
     -
     -
     -
   * - 93
     - ``+conj(xh13)*a62.0``
     - ``+conj(xh13)*a62.0``
     - ``+conj(xh13)*a63.0``
     -
     -
     -
   * - 94
     - ``+conj(xh14)*a72.0``
     - ``+conj(xh14)*a72.0``
     - ``+conj(xh14)*a73.0``
     - ``u1 (slot 0)``
     -
     -
   * - 95
     - ``+conj(u1)*a12 -> d12``
     - ``+u1*a12 -> rn12``
     - ``+u1*a13 -> rn13``
     -
     -
     -
   * - 96
     - ``conj(xh11)*a43.0``
     -
     -
     -
     -
     -
   * - 97
     - ``+conj(xh12)*a53.0``
     -
     -
     -
     -
     -
   * - 98
     - ``+conj(xh13)*a63.0``
     -
     -
     -
     -
     -
   * - 99
     - ``+conj(xh14)*a73.0``
     - ``rn11*v10``
     - ``rn11*v11``
     -
     -
     -
   * - 100
     - ``+conj(u1)*a13 -> d13``
     - ``+rn12*v20``
     - ``+rn12*v21``
     -
     -
     -
   * - 101
     - ``xh11*d12 -> p121``
     - ``+rn13*v30 -> t10``
     - ``+rn13*v31 -> t11``
     -
     -
     -
   * - 102
     - ``xh12*d12 -> p122``
     - ``xh13*d12 -> p123``
     - ``xh14*d12 -> p124``
     -
     -
     -
   * - 105
     - ``a42.0*half``
     - ``xh11*d13 -> p131``
     - ``xh12*d13 -> p132``
     -
     -
     -
   * - 106
     - ``-p121*u1.m_q -> a42.1``
     - ``a52.0*half``
     - ``a62.0*half``
     -
     -
     -
   * - 107
     - ``a72.0*half``
     - ``-p122*u1.m_q -> a52.1``
     - ``-p123*u1.m_q -> a62.1``
     -
     -
     -
   * - 108
     - ``-p124*u1.m_q -> a72.1``
     - ``xh13*d13 -> p133``
     - ``xh14*d13 -> p134``
     -
     -
     -
   * - 109
     - ``a43.0*half``
     - ``a53.0*half``
     - ``conj(rn01)*t00``
     -
     -
     -
   * - 110
     - ``-p131*u1.m_q -> a43.1``
     - ``-p132*u1.m_q -> a53.1``
     - ``+conj(rn11)*t10 -> zc10``
     -
     -
     -
   * - 111
     - ``conj(a22)*a22``
     - ``conj(rn01)*t01``
     -
     -
     -
     -
   * - 112
     - ``+conj(a42.1)*a42.1``
     - ``+conj(rn11)*t11 -> zc11``
     - ``a63.0*half``
     -
     -
     -
   * - 113
     - ``+conj(a52.1)*a52.1``
     - ``a73.0*half``
     - ``-p133*u1.m_q -> a63.1``
     -
     -
     -
   * - 114
     - ``+conj(a62.1)*a62.1``
     - ``-p134*u1.m_q -> a73.1``
     -
     -
     -
     -
   * - 115
     - ``+conj(a72.1)*a72.1``
     -
     -
     -
     -
     -
   * - 119
     -
     -
     -
     - ``n2 (slot 0)``
     -
     -
   * - 131
     - ``a22*n2.m_r -> xh20``
     - ``a42.1*n2.m_r -> xh21``
     - ``a52.1*n2.m_r -> xh22``
     -
     -
     -
   * - 132
     - ``a62.1*n2.m_r -> xh23``
     - ``a72.1*n2.m_r -> xh24``
     - ``n2.sqrt*1 -> rn22``
     -
     -
     -
   * - 134
     - ``1*1``
     -
     -
     -
     -
     -
   * - 135
     - ``-n2.zf*1``
     -
     -
     -
     -
     -
   * - 136
     - ``+xh20*1 -> u2``
     - ``-a23*1``
     -
     -
     -
     -
   * - 137
     - ``conj(xh21)*a43.1``
     - ``+conj(xh21)*a43.1``
     -
     -
     -
     -
   * - 138
     - ``+conj(xh22)*a53.1``
     - ``+conj(xh22)*a53.1``
     -
     -
     -
     -
   * - 139
     - ``+conj(xh23)*a63.1``
     - ``+conj(xh23)*a63.1``
     -
     -
     -
     -
   * - 140
     - ``+conj(xh24)*a73.1``
     - ``+conj(xh24)*a73.1``
     -
     - ``u2 (slot 0)``
     -
     -
   * - 141
     - ``+conj(u2)*a23 -> d23``
     - ``+u2*a23 -> rn23``
     -
     -
     -
     -
   * - 145
     - ``rn22*v20``
     - ``rn22*v21``
     -
     -
     -
     -
   * - 146
     - ``+rn23*v30 -> t20``
     - ``+rn23*v31 -> t21``
     - ``xh21*d23 -> p231``
     -
     -
     -
   * - 147
     - ``xh22*d23 -> p232``
     - ``xh23*d23 -> p233``
     - ``xh24*d23 -> p234``
     -
     -
     -
   * - 149
     - ``conj(rn02)*t00``
     - ``conj(rn02)*t01``
     -
     -
     -
     -
   * - 150
     - ``+conj(rn12)*t10``
     - ``+conj(rn12)*t11``
     -
     -
     -
     -
   * - 151
     - ``+conj(rn22)*t20 -> zc20``
     - ``+conj(rn22)*t21 -> zc21``
     - ``a43.1*half``
     -
     -
     -
   * - 152
     - ``a53.1*half``
     - ``a63.1*half``
     - ``-p231*u2.m_q -> a43.2``
     -
     -
     -
   * - 153
     - ``-p232*u2.m_q -> a53.2``
     - ``-p233*u2.m_q -> a63.2``
     - ``a73.1*half``
     -
     -
     -
   * - 154
     -
     -
     - ``-p234*u2.m_q -> a73.2``
     -
     -
     -
   * - 156
     - ``conj(a33)*a33``
     -
     -
     -
     -
     -
   * - 157
     - ``+conj(a43.2)*a43.2``
     -
     -
     -
     -
     -
   * - 158
     - ``+conj(a53.2)*a53.2``
     -
     -
     -
     -
     -
   * - 159
     - ``+conj(a63.2)*a63.2``
     -
     -
     -
     -
     -
   * - 160
     - ``+conj(a73.2)*a73.2 -> n3``
     -
     -
     -
     -
     -
   * - 162
     - ``conj(rn03)*t00``
     - ``conj(rn03)*t01``
     -
     -
     -
     -
   * - 163
     - ``+conj(rn13)*t10``
     - ``+conj(rn13)*t11``
     -
     -
     -
     -
   * - 164
     - ``+conj(rn23)*t20``
     - ``+conj(rn23)*t21``
     -
     - ``n3 (slot 0)``
     -
     -
   * - 165
     - ``+n3*v30 -> zc30``
     - ``+n3*v31 -> zc31``
     -
     -
     -
     -
   * - 167
     - ``conj(zc00)*zc00``
     - ``conj(zc01)*zc01``
     -
     -
     -
     -
   * - 168
     - ``+conj(zc10)*zc10``
     - ``+conj(zc11)*zc11``
     -
     -
     -
     -
   * - 169
     - ``+conj(zc20)*zc20``
     - ``+conj(zc21)*zc21``
     -
     -
     -
     -
   * - 170
     - ``+conj(zc30)*zc30``
     - ``+conj(zc31)*zc31``
     -
     -
     -
     -
   * - 174
     -
     -
     -
     - ``zs0 (slot 0)``
     -
     -
   * - 175
     -
     -
     -
     - ``zs1 (slot 1)``
     -
     -
   * - 176
     - ``n3.sqrt*1 -> rn33``
     -
     -
     -
     -
     -
   * - 179
     - ``conj(rn03)*t00``
     -
     -
     -
     -
     -
   * - 180
     - ``+conj(rn13)*t10``
     - ``conj(rn02)*t00``
     - ``conj(rn03)*t01``
     -
     -
     -
   * - 181
     - ``+conj(rn23)*t20``
     - ``+conj(rn12)*t10``
     - ``+conj(rn13)*t11``
     -
     -
     -
   * - 182
     - ``+n3*v30 -> z30``
     - ``+conj(rn22)*t20 -> z20``
     - ``+conj(rn23)*t21``
     -
     -
     -
   * - 183
     - ``conj(rn01)*t00``
     - ``conj(rn00)*t00 -> z00``
     - ``+n3*v31 -> z31``
     -
     -
     -
   * - 184
     - ``+conj(rn11)*t10 -> z10``
     - ``conj(rn02)*t01``
     - ``conj(rn01)*t01``
     -
     -
     -
   * - 185
     - ``conj(rn00)*t01 -> z01``
     - ``+conj(rn12)*t11``
     - ``+conj(rn11)*t11 -> z11``
     -
     -
     -
   * - 186
     -
     - ``+conj(rn22)*t21 -> z21``
     -
     -
     -
     -
   * - 187
     - ``conj(z20)*z20``
     -
     -
     -
     -
     -
   * - 188
     - ``+conj(z30)*z30``
     - ``conj(z00)*z00``
     -
     -
     -
     -
   * - 189
     - ``+conj(z00)*z00``
     -
     -
     -
     -
     -
   * - 190
     - ``+conj(z10)*z10``
     -
     -
     -
     -
     -
   * - 192
     -
     -
     -
     - ``alpha0 (slot 0)``
     -
     -
   * - 194
     -
     -
     -
     - ``znorm0 (slot 1)``
     -
     -
   * - 204
     - ``z00*alpha0.m_r``
     -
     -
     -
     -
     -
   * - 205
     - ``+alpha0.zf*1``
     -
     -
     -
     -
     -
   * - 206
     - ``-alpha0.zf*znorm0.zf -> phase0``
     - ``z00*znorm0.m_r -> zh00``
     - ``z10*znorm0.m_r -> zh01``
     -
     -
     -
   * - 207
     - ``z20*znorm0.m_r -> zh02``
     - ``z30*znorm0.m_r -> zh03``
     -
     -
     -
     -
   * - 210
     - ``1*1``
     -
     -
     -
     -
     -
   * - 211
     - ``+conj(phase0)*zh00``
     - ``conj(zh00)*z01``
     - ``zh00*1``
     -
     -
     -
   * - 212
     - ``conj(zh01)*zh01 -> pm11``
     - ``+conj(phase0)*z01``
     - ``+phase0*1 -> wz0``
     -
     -
     -
   * - 213
     - ``conj(zh02)*zh02 -> pm22``
     - ``+conj(zh01)*z11``
     - ``conj(zh03)*zh03 -> pm33``
     -
     -
     -
   * - 214
     - ``conj(zh02)*zh01 -> pm12``
     - ``+conj(zh02)*z21``
     - ``conj(zh03)*zh01 -> pm13``
     -
     -
     -
   * - 215
     - ``conj(zh01)*zh02 -> pm21``
     - ``+conj(zh03)*z31 -> dz0``
     - ``conj(zh03)*zh02 -> pm23``
     - ``uz0 (slot 0)``
     -
     -
   * - 216
     - ``conj(zh01)*zh03 -> pm31``
     - ``conj(zh02)*zh03 -> pm32``
     -
     -
     -
     -
   * - 217
     - ``conj(zh01)*wz0 -> pm01``
     - ``conj(zh02)*wz0 -> pm02``
     - ``conj(zh03)*wz0 -> pm03``
     -
     -
     -
   * - 218
     - ``conj(wz0)*wz0 -> q0``
     - ``conj(wz0)*zh01 -> q1``
     - ``conj(wz0)*zh02 -> q2``
     -
     -
     -
   * - 219
     - ``conj(wz0)*zh03 -> q3``
     -
     -
     -
     -
     -
   * - 220
     - ``zh01*dz0 -> pz1``
     - ``zh02*dz0 -> pz2``
     - ``zh03*dz0 -> pz3``
     -
     -
     -
   * - 226
     - ``z11*half``
     - ``z21*half``
     - ``z31*half``
     -
     -
     -
   * - 227
     - ``-pz1*uz0.m_q -> y1``
     - ``-pz2*uz0.m_q -> y2``
     - ``-pz3*uz0.m_q -> y3``
     -
     -
     -
   * - 228
     - ``1*half``
     - ``1*half``
     - ``1*half``
     -
     -
     -
   * - 229
     - ``-pm11*uz0.m_q -> m11``
     - ``-pm22*uz0.m_q -> m22``
     - ``-pm33*uz0.m_q -> m33``
     -
     -
     -
   * - 230
     - ``-pm01*uz0.m_q -> m01``
     - ``-pm02*uz0.m_q -> m02``
     - ``-pm03*uz0.m_q -> m03``
     -
     -
     -
   * - 231
     - ``-pm12*uz0.m_q -> m12``
     - ``-pm13*uz0.m_q -> m13``
     - ``-pm21*uz0.m_q -> m21``
     -
     -
     -
   * - 232
     - ``conj(y1)*y1``
     - ``conj(y1)*y1``
     - ``-pm23*uz0.m_q -> m23``
     -
     -
     -
   * - 233
     - ``+conj(y2)*y2``
     - ``-pm31*uz0.m_q -> m31``
     - ``-pm32*uz0.m_q -> m32``
     -
     -
     -
   * - 234
     - ``+conj(y3)*y3``
     - ``1*half``
     - ``-q1*uz0.m_q -> vn10``
     -
     -
     -
   * - 235
     - ``-q2*uz0.m_q -> vn20``
     - ``-q0*uz0.m_q -> vn00``
     - ``-q3*uz0.m_q -> vn30``
     -
     -
     -
   * - 236
     -
     -
     -
     - ``alpha1 (slot 0)``
     -
     -
   * - 238
     -
     -
     -
     - ``znorm1 (slot 1)``
     -
     -
   * - 248
     - ``y1*alpha1.m_r``
     -
     -
     -
     -
     -
   * - 249
     - ``+alpha1.zf*1``
     -
     -
     -
     -
     -
   * - 250
     - ``-alpha1.zf*znorm1.zf -> phase1``
     - ``y1*znorm1.m_r -> zh10``
     - ``y2*znorm1.m_r -> zh11``
     -
     -
     -
   * - 251
     - ``y3*znorm1.m_r -> zh12``
     -
     -
     -
     -
     -
   * - 254
     - ``1*1``
     -
     -
     -
     -
     -
   * - 255
     - ``+conj(phase1)*zh10``
     - ``conj(zh10)*zh10``
     - ``conj(zh10)*zh11``
     -
     -
     -
   * - 256
     - ``conj(zh10)*zh12``
     - ``+conj(phase1)*zh10``
     - ``+conj(phase1)*zh11 -> s2``
     -
     -
     -
   * - 257
     - ``+conj(phase1)*zh12 -> s3``
     - ``+conj(zh10)*phase1``
     -
     -
     -
     -
   * - 258
     -
     - ``+conj(phase1)*phase1 -> s1``
     -
     -
     -
     -
   * - 259
     -
     -
     -
     - ``uz1 (slot 0)``
     -
     -
   * - 261
     - ``m02*s2``
     - ``m12*s2``
     - ``m22*s2``
     -
     -
     -
   * - 262
     - ``+m03*s3``
     - ``+m13*s3``
     - ``+m23*s3``
     -
     -
     -
   * - 263
     - ``+m01*s1 -> g0``
     - ``+m11*s1 -> g1``
     - ``+m21*s1 -> g2``
     -
     -
     -
   * - 264
     - ``m32*s2``
     -
     -
     -
     -
     -
   * - 265
     - ``+m33*s3``
     -
     -
     -
     -
     -
   * - 266
     - ``+m31*s1 -> g3``
     -
     -
     -
     -
     -
   * - 270
     - ``m01*half``
     - ``m11*half``
     - ``m21*half``
     -
     -
     -
   * - 271
     - ``-g0*uz1.m_q -> vn01``
     - ``-g1*uz1.m_q -> vn11``
     - ``-g2*uz1.m_q -> vn21``
     -
     -
     -
   * - 272
     - ``m31*half``
     -
     -
     -
     -
     -
   * - 273
     - ``-g3*uz1.m_q -> vn31``
     -
     -
     -
     -
     -
   * - 278
     -
     -
     -
     -
     -
     - ``ctx_wr, out, done``

.. schedule table end
