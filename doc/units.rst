Huambo-RBF peripheral units
===========================

Three units surround the update engine in the ``core_clk`` domain. The input stage takes snapshot beats,
corrects them by the per-chain coefficients and presents complete blocks to the engine. The loopback
mismatch estimator correlates the receive chains with the transmit reference and forms the measured
coefficients. The output stage sends the two eigenvector beats of each update. Each unit has its own
coarse clock gate, and each is reset by the synchronous, active-high core reset ``rst``. The formats and
rounding rules are those of the Huambo-RBF specification, and the port behaviour is that of the Huambo-RBF
interface.

Input stage
-----------

Framing and pacing
~~~~~~~~~~~~~~~~~~

A beat is taken in a cycle in which ``snap_valid`` and ``snap_ready`` are both high. The beat, its tag and
its place in the block are captured at the end of that cycle in boundary registers that no coarse gate
covers. A beat opens a new block when no block is open or when its tag differs from the tag of the open
block. In the second case the open block is dropped and ``block_dropped`` is high in the next cycle. The
coefficient set ``coef_active`` is captured at the end of the cycle in which a block's first beat is
taken and is used for all four beats. A core reset drops an open block without a ``block_dropped`` pulse.

``snap_ready`` comes from a register that no clock gate covers. With t the cycle of the value, it is high
when all of these held in cycle t - 1:

* ``rst`` was low,
* ``engine_idle`` had been high at least once since the reset, or was high in t - 1,
* no beat was taken in cycles t - 3 to t - 1,
* the open block held fewer than three beats, or ``engine_idle`` was high.

A beat can therefore be taken at most every four cycles, and a fourth beat only while the engine is idle.
A fourth beat that you offer while the engine is busy waits at the port, never inside the design.

Correction
~~~~~~~~~~

Chain 0 passes unchanged, since its coefficient is 1.0. Chains 1 to 3 share one complex multiplier, one
chain a cycle. The boundary register moves chains 2 and 3 into the chain 1 position in the two cycles
after a beat is taken, and the coefficient register rotates once per chain, so the multiplier always reads
fixed positions and its operands only change while a beat is corrected.

The coefficient register holds each component as eight radix-4 Booth digits (one, two and negative), coded
when the set is captured. The real and imaginary parts each come from one carry-save tree of two Booth
products (``cr * xr + ci * (-xi)`` and ``cr * xi + ci * xr``), with the negation of ``ci * xi`` made by
inverting the negative flag of every digit. Both trees add 2^13. The carry-save words are registered,
resolved by one 33-bit addition in the next cycle and rounded in the third. With w = v + 2^13, the rounded
value is ``w >> 14``, less one when w[13:0] is zero and v is negative (w < 2^13), which gives round to
nearest with ties away from zero. The result saturates to 16 bits. It equals
``sat(round(c_k * x, 14), 16)`` of the specification bit for bit.

With t the cycle in which the fourth beat of a block is taken, the block is presented as follows.

===== ====================================================================================
Cycle Work at the end of the cycle
===== ====================================================================================
t     beat captured in the boundary register
t+1   chain 0 written, chain 1 products to carry-save
t+2   beats 1 to 3 and the tag copied to the presented block, chain 1 resolved, chain 2 products
t+3   chain 1 rounded and written, chain 2 resolved, chain 3 products
t+4   chain 2 rounded and written, chain 3 resolved
t+5   chain 3 rounded and written, ``blk_valid`` set
t+6   ``blk_valid`` high (step 0 of the engine), cleared at the end of the cycle
===== ====================================================================================

The correction step therefore takes C_CORR = 6 cycles, whatever the arrival pattern.

Intake buffers
~~~~~~~~~~~~~~

Beats 1 to 3 of the open block are written, corrected and unaligned, into a pending buffer of 384 bits.
The presented block (``blk_data``, 512 bits, and ``blk_tag``) is written only between the taking of a
fourth beat and its ``blk_valid``. Since a fourth beat is only taken while the engine is idle, both stay
stable from ``blk_valid`` until the next ``blk_valid``, and the beats of the next block can be taken during
an update.

Loopback mismatch estimator
---------------------------

Windows and overruns
~~~~~~~~~~~~~~~~~~~~

A sample is taken when ``lb_valid`` is high, ``CAL_ENABLE`` is set, no window is being finished and no
sample was taken in the three cycles before. A sample that arrives within those three cycles while
``CAL_ENABLE`` is set is dropped, and ``lb_overrun`` is high in the next cycle. ``cal_window_log2`` is
captured with the first sample of a window, and the window closes with its 2^W-th sample. From then until
the coefficients are stored, samples are ignored and are not overruns. While ``CAL_ENABLE`` is clear and
no window is being finished, the sample count returns to zero, which abandons a partial window.

Each taken sample is held in a boundary register for four cycles while the shared complex multiplier forms
``rx_k * conj(tx)`` for k = 0 to 3, one chain a cycle. The products are exact. Each is added to its own
40-bit two's complement accumulator, the first sample of a window starting from zero. The addition is split
into a low and a high half of 20 bits, the high half one cycle later with the carry of the low half. The
register file limits W to 4 to 7, so every partial sum stays within ``2^7 * 2^31 = 2^38`` and the
accumulators never wrap. Larger windows wrap modulo 2^40, and the reference model wraps the same way.

Coefficient arithmetic
~~~~~~~~~~~~~~~~~~~~~~

The coefficients c_k = rho_0 / rho_k (k = 1 to 3) are formed from the accumulators as integers, by these
steps. A shift right is arithmetic (floor).

1. ``normalize(z)`` of a complex integer z = (a, b) gives a shift s and the value (a >> s, b >> s), where
   s = max(0, L - 15) and L is the bit length of ``a' | b'``, with ``x' = x`` for x >= 0 and
   ``x' = -x - 1`` for x < 0. Both components of the result fit 16 bits.
2. (r_0, s_0) = normalize(rho_0) and (r_k, s_k) = normalize(rho_k).
3. ``D = Re(r_k * conj(r_k))`` is issued as ``est_rsq_arg`` (0 <= D <= 2^31) and gives m_q and s_q.
4. (p, s_p) = normalize(r_0 * conj(r_k)), with the product exact.
5. With ``n = 30 + s_q + s_k - s_0 - s_p``, each component of c_k is ``sat(round(p * m_q, n), 16)``.
6. If r_0 or r_k is zero, c_k is 1.0 (16384 + 0j) instead.

Step 5 follows from 1/D = m_q * 2^-(44 + s_q), which is how the reciprocal square root of the
specification defines m_q and s_q. The function ``measure`` in ``model/estimator.py`` is this definition,
and you get from it the coefficients that the RTL stores, bit for bit. Against floating-point division the result is
within a relative error of 1.7e-4 (median 4.8e-5) for 3,000 random correlation pairs with both
magnitudes above 2^10, which is the limit set by the precision of m_q.

In the RTL, n is limited to the range -3 to 32 before it is used. That changes no result: for n >= 32 the
rounded value is 0 because ``|p * m_q| <= 2^30``, and for n <= -3 every nonzero value saturates because
``m_q >= 2^13``. The rounding bias 2^(n-1), or 2^(n-1) - 1 for a negative component (the sign of p), enters
the multiplier tree as its addend, so the coefficient is the biased product shifted right by n, or left by
-n, and saturated. Saturation is decided from the bits at and above position n + 15.

Sequence
~~~~~~~~

The estimator reuses its multiplier for the formation. Each multiplication takes four cycles from issue to
a resolved result, since the carry-save words are resolved over two cycles, 17 low bits first. For each
chain the formation normalizes rho_k, issues D and then r_0 * conj(r_k), requests the reciprocal square
root with D and normalizes P while the request waits. ``est_rsq_req`` is held until ``est_rsq_grant``, and
m_q and s_q are captured when ``est_rsq_valid`` is high. The formation then takes n, multiplies P by m_q
with the bias and rounds. c1 and c2 are held until c3 is ready, then all three are written to
``coef_measured`` in one cycle and ``cal_done`` is high in the next cycle, at the end of which the register
file stores them. Samples are taken again from the cycle of ``cal_done``. After a reset
``coef_measured`` holds 1.0 for all three chains.

With the window's last sample in cycle m, the request for c1 is raised in cycle m + 20. With g_k the
cycle in which the request for c_k is granted, the request for the next chain is raised in g_k + 27, and
``cal_done`` is high in g_3 + 20. The engine grants a request in the first cycle, from the one in which
it is raised, in which the clock gate of the reciprocal square root is open and the schedule issues no
pass. In the cycle in which the request is raised, the gate is open when a pass started in one of the 12
cycles before or the schedule issues one in that cycle, and closed otherwise. It is open in every later
cycle of the request.

With the engine idle, each request waits one cycle for the gate, so g_1 = m + 21 and ``cal_done`` is high
in m + 97. A pass that the schedule started in the 12 cycles before a request saves that cycle, which
gives m + 94 at the earliest, and a pass that the schedule issues in the cycle of a grant delays the grant
by one cycle. Over every start step of one update, and of two consecutive updates at any spacing,
``cal_done`` falls in m + 94 to m + 99 at three to five lanes.

Output stage
------------

``out_valid`` loads column 0 of ``out_data`` into the ``eig_data`` register and column 1 into a holding
register. ``eig_valid``, ``eig_data`` and ``eig_tag`` come from registers.

========================== =================== =================== ===================
Signal                     cycle of out_valid  next cycle          cycle after
========================== =================== =================== ===================
``eig_valid``              0                   1                   1
``eig_data``               previous            column 0            column 1
``eig_tag``                previous            ``out_tag``         ``out_tag``
========================== =================== =================== ===================

``eig_valid``, ``eig_data`` and ``eig_tag`` reset to zero.

Clock gating
------------

Each unit has one coarse gate, an instance of ``huambo_clock_gate`` around the kit's ``ICGx1_ASAP7_75t_R``.
Its enable register is clocked by ``core_clk`` and opens the gate from the cycle after the unit receives
work. The gate enable is the register or ``rst``, so the gate is open during a reset and the first reset
edge reaches every register behind it. The enable register itself is set by ``rst``. The test enable is
``scan_en``.

================= ========================================================================================
Gate              The enable register is set at the end of a cycle with
================= ========================================================================================
input stage       a beat taken, a beat taken in either of the two cycles before, a chain in the
                  multiplier or in the addition, or ``blk_valid``
estimator         a sample taken, a sample in the boundary register or in any multiplier or accumulator
                  stage, a window being finished, or ``cal_done``
output stage      ``out_pending``, ``out_valid``, or the second beat pending
================= ========================================================================================

The working file in the engine has a gate of the same kind, ``u_file_gate``, whose enable is not a
register of its own. It is the OR of ``rst``, ``busy`` (the engine's running register or a block
offer), the context load step, a lane result in flight or held, and a pending read match. Each term is
a register or one gate on two registers, because the gate sits at the centre of the file, where its clock comes
about 250 ps before the registers that launch the enable. ``make formal`` proves that no register
behind the gate would change in a cycle with the enable low.

The registers below are not behind a coarse gate. The counts are those of the trial synthesis described
below. Registers with a load enable get a fine gate from synthesis, and the others are clocked in every
cycle.

===================== ================================================= ====== ===========================
Unit                  Registers                                         Flops  Clock
===================== ================================================= ====== ===========================
input stage           ``snap_ready``, started flag, ``block_dropped``,  9      every cycle
                      three taken-beat flags, gate enable, open count
input stage           beat data, tag and place, open tag, coefficient   290    fine gate (beat taken)
                      digits
estimator             ``lb_overrun``, taken-sample flag, gate enable,    4      every cycle
                      window-finish flag
estimator             sample, first-sample flag, sample count, window   180    fine gate (sample taken)
                      size
output stage          gate enable                                       1      every cycle
===================== ================================================= ====== ===========================

Trial synthesis
---------------

Each unit was synthesized alone with Yosys 0.69 as the flow does it (Booth multipliers, Kogge-Stone carry
units, fine clock-gate inference with a minimum of four flops), but with RVT cells only. It was then
placed, buffered and sized at 50% utilization in OpenROAD against the ASAP7 RVT SS Liberty (0.63 V,
100 C), with ideal clocks, 30 ps setup uncertainty, the port budgets of the Huambo-RBF interface and
250 ps for inputs from other units. Two ABC scripts were tried: the Yosys default, which turns the
Kogge-Stone adders back into ripple chains, and one without area rewriting
(``strash; &get -n; &st; &dch -f; &nf -D 600; &put``).

=================== ====== ======== ===== ================= ===================
Unit                Cells  Area um2 Flops Worst slack ps,   Worst slack ps,
                                          default script    no area rewriting
=================== ====== ======== ===== ================= ===================
input stage         7,883  1,104    1,408 -29.5             +3.1
estimator           10,847 1,468    1,299 -7.0              -0.9
output stage        683    137      267   met               not run
=================== ====== ======== ===== ================= ===================

The worst paths are the carry-save trees (Booth digit flags with a fanout of 34 into six levels of full
adders). Paths from the inputs, with the port budgets and 250 ps for signals from other units, have at
least 58 ps of slack. These figures rest on placement without routing and on the RVT cells alone.

Simulation models
-----------------

The testbench uses behavioural models of the kit cells, with the kit's module names and pins. They are
never synthesized.

======================= =========================================================================
Model                   Behaviour
======================= =========================================================================
``ICGx1_ASAP7_75t_R``   latch transparent while CLK is low on ``ENA | SE``, ``GCLK = CLK & latch``
``fakeram_256x64``      with ``ce_in`` high: ``we_in`` overwrites the word; ``rd_out`` takes the
``fakeram7_256x32``     word as it was before the edge, one cycle after the address; with ``ce_in``
                        low, ``rd_out`` holds its last value
======================= =========================================================================

The SRAM models hold ``rd_out`` rather than drive it unknown, so that the power runs see no toggling on
the read buses of idle macros. The design captures ``rd_out`` only in the cycle after a read, which works
with the kit's own models too.
