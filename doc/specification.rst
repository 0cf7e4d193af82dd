Huambo-RBF specification
========================

Huambo-RBF tracks, for each of 256 subbands, the square-root factor R of the exponentially weighted 4x4
downlink channel covariance and its two dominant eigenvectors V. A block of four snapshots of one subband
updates R by Householder triangularization of the stacked matrix [sqrt(lambda) R ; X^H], then one
orthogonal-iteration step (Z = R^H R V) and a two-column Householder QR of Z give the new V. The block is
one flat level, ``huambo_rbf``, clocked by ``core_clk`` at 983.04 MHz and ``ring_clk`` at 122.88 MHz.

This document is the reference for the RTL, the reference model and the testbench. Port behaviour, the ring
frame format and the register map are in the interface document (Huambo-RBF interface).

Clocks, resets and modes
------------------------

============== ========== ==========================================================================
Name           Kind       Value
============== ========== ==========================================================================
``core_clk``   clock      983.04 MHz (1.01725 ns): datapath, SRAMs, snapshot, loopback, eigenvector ports
``ring_clk``   clock      122.88 MHz (8.138 ns), asynchronous to ``core_clk``: ring node
``core_rst_n`` reset      active low, asynchronous at the port, synchronized into ``core_clk``
``ring_rst_n`` reset      active low, asynchronous at the port, synchronized into ``ring_clk``
``func``       mode       both clocks at speed, ``scan_en`` = 0, ``scan_mode`` = 0
``shift``      mode       both clocks at 100 MHz, ``scan_en`` = 1, ``scan_mode`` = 1
============== ========== ==========================================================================

Every flip-flop has a synchronous reset or none.

Number formats
--------------

================ ======== ========= ===================================================================
Name             Bits     Format    Use
================ ======== ========= ===================================================================
sample           16       Q1.15     snapshot and loopback I and Q, stored R and V entries
coefficient      16       Q2.14     per-chain correction coefficients, I and Q
working word W   18       Q3.15     every entry of the working file, I and Q (two guard bits)
accumulator      40       Q10.30    lane and estimator accumulators, I and Q
exponent         6        signed    block exponent of R, -32 to 31
================ ======== ========= ===================================================================

A complex value is packed with I in the low half and Q in the high half (``{Q, I}``).

Rounding drops n low bits to nearest with ties away from zero, then saturates to the target width:

* ``round(v, n)`` for n > 0 is ``(v + 2^(n-1)) >> n`` for v >= 0 and ``-((-v + 2^(n-1)) >> n)`` for v < 0.
* ``round(v, 0)`` is v, and ``round(v, n)`` for n < 0 is ``v * 2^(-n)``, exact.
* ``sat(v, b)`` clamps v to [-2^(b-1), 2^(b-1) - 1].

Input correction
----------------

Each snapshot sample x of chain k is multiplied by the chain's coefficient c_k (Q2.14), so
``y = sat(round(c_k * x, 14), 16)`` per component, where the complex product is exact
(``re = cr*xr - ci*xi``, ``im = cr*xi + ci*xr``). Chain 0 uses c_0 = 1.0 (16384), which leaves it unchanged.
All four beats of a block use the coefficient set that was active when the block's first beat was accepted.

Update engine
-------------

The engine is a statically scheduled machine. The update sequencer steps through a schedule ROM, one word a
cycle, and each word controls every lane, the reciprocal square root, the exponent unit, the context write
and the output. The same schedule ROM drives the reference model, which executes it cycle by cycle with the
latencies given here, so the model and the RTL agree bit for bit by construction of the machine, not of a
particular schedule. The generator writes the ROM for the configured ``LANES`` together with a package that
lists the word bits that no word sets, which the sequencer does not store, and the lanes from which the
schedule issues the reciprocal square root, which keep a select. The lanes keep no shift source from 4 to
7 and the reciprocal square root no slot over 1, which the schedules of 3 to 5 lanes never use, and
elaboration stops on a schedule that uses them.

Steps
~~~~~

Step 0 is the ``core_clk`` cycle in which the input stage presents a complete, corrected block
(``blk_valid`` high). Step t is the t-th cycle after it. A register "written in step t" takes its new value
at the rising edge that ends step t, and logic reads it from step t+1. ROM word t is the word in force in
step t.

Working file
~~~~~~~~~~~~

The working file holds 80 complex W entries, addressed by 7 bits, plus read-only addresses for the
reciprocal-square-root results.

============ ====================================================================================
Address      Content
============ ====================================================================================
0            constant 0
1            constant 1.0 (I = 32768, Q = 0)
2            sqrt(lambda), real, written in step 0 from the ``SQRT_LAMBDA`` register
3 to 34      stacked matrix A, 8 rows by 4 columns, A[r][c] at 3 + 4r + c
35 to 42     eigenvectors V, 4 rows by 2 columns, V[i][j] at 35 + 2i + j
43 to 79     general entries of the schedule
80 to 95     read as 0, never written
96 to 111    reciprocal-square-root slots, read only: slot k (0 to 3) at 96 + 4k
112 to 127   read as 0
============ ====================================================================================

Load paths outside the ROM:

* Step 0 writes A rows 4 to 7 from the block: ``A[4+n][c] = conj(x[n][c])``, where x[n][c] is chain c of
  beat n (beat 0 is the first of the block), each Q1.15 component sign-extended to 18 bits, and
  writes sqrt(lambda) to address 2 as a real W value, the Q1.15 register sign-extended like the
  samples.
* Step 3 writes A rows 0 to 3 and V from the context read: ``A[i][i] = r_ii`` (real), ``A[i][j] = r_ij``
  for i < j, ``A[i][j] = 0`` for i > j, ``V[i][j]`` from the V banks. If the context's valid bit is clear,
  R = 0 and V = [e0 e1], with V[0][0] = V[1][1] = 1.0 (I = 32768 in W). Step 3 also sets
  E_OLD to the stored exponent, or 0 for an invalid context. ROM words read these values from step 4.

The RTL is built for one schedule. A lane result is held for one step and reaches its entry through a
decoded flop of its own lane, and each lane has that flop only for the entries that the schedule has it
write back. A ROM word must therefore name in ``dst`` only an entry that its lane writes in the schedule
that the RTL was generated from. At ``LANES`` = 3 the lanes write back these entries:

====== ======= ===============================================================================
Lane   Count   Entries
====== ======= ===============================================================================
0      24      18, 36, 39, 42 to 50, 52 to 57, 59 to 63 and 69
1      25      4, 9, 14, 35, 38, 44 to 51, 53 to 55, 57 to 61, 63, 64, 66 and 67
2      31      3, 5, 6, 8, 10, 13, 37, 40, 41, 44 to 62, 64, 65 and 68
====== ======= ===============================================================================

A part of an entry that no source can set is not stored and reads as 0. These are the general entries
that no lane writes (70 to 79), A below the diagonal, and the imaginary parts of sqrt(lambda) and of
any diagonal entry of A that no lane writes. No ROM word reads entries 70 to 79, or another of these
parts before a load has set it to 0. The schedule generator writes the lane count and the written entries
with the ROM, into the package ``huambo_schedule_pkg`` (``ROM_LANES`` and ``WRITTEN_ENTRIES``), and the
design stops at elaboration when ``LANES`` differs from ``ROM_LANES``. A model test fails when a word of
the schedule writes back an entry that the package leaves clear for its lane.

Lanes
~~~~~

Each of the ``LANES`` lanes computes one complex product a cycle and accumulates it. Lane word fields, for
lane l:

======== ====== ============================================================================
Field    Bits   Meaning
======== ====== ============================================================================
en       1      the lane issues an operation this step
a        7      working-file address of operand A
b        7      working-file address of operand B
ca       1      use conj(A)
neg      1      subtract the product
acc      1      add to the accumulator (1) or start from zero (0)
wb       1      write the rounded result back
dst      7      working-file address of the result (2 to 79)
shsel    4      dynamic shift source: 0 none, 1 + 2k slot k s_r, 2 + 2k slot k s_q, 9 SHR_R, 10 SHR_X
shc      5      constant shift, signed
======== ====== ============================================================================

An operation issued in step t reads its operands in step t (values written up to step t-1) and computes
``p = (ca ? conj(A) : A) * B`` exactly (37 bits a component), then
``ACC = (acc ? ACC : 0) + (neg ? -p : p)`` in 40 bits, two's complement. ACC is written in step t+3.
A lane operation in step t+1 with acc = 1 adds to the ACC of the operation in step t, so chains issue on
consecutive steps. With wb = 1, ``W[dst] = sat(round(ACC, n), 18)`` per component, with
``n = 15 + shc + SHR[shsel]``, is written in step t+4 and read from step t+5. The dynamic shift is the
value of SHR[shsel] in step t+4. A lane with en = 0 holds its operand registers and accumulator.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

An ``rsq`` field (en, lane, slot) issues the accumulator I component v of the named lane (its value in the
issuing step, so at least 4 steps after the last lane operation that it depends on) into the pipelined unit.
Results are written into the slot in step T+11 and read from step T+12. The estimator uses the same unit in
any step whose ROM word issues nothing.

For v <= 0: m_r = m_q = sqrt = 0, zf = 1.0, s_r = s_q = 0. Otherwise, with unsigned integer arithmetic:

1. b is the position of the highest one of v (0 to 38), ``j = (39 - b) >> 1``, ``t40 = v << 2j``,
   ``t = t40 >> 16`` (24 bits, Q0.24, 2^22 <= t < 2^24).
2. Seed: ``y = SEED[t >> 18] << 6`` (Q2.22), with ``SEED[i] = floor(2^16 / sqrt((i + 0.5) / 64) + 0.5)``
   for i = 16 to 63 (64 entries; entries below 16 are never used and are 0).
3. Two Newton steps, each: ``s1 = (y*y + 2^21) >> 22``, ``s2 = (t*s1 + 2^23) >> 24``,
   ``h = 3*2^22 - s2`` (signed), ``y = (y*h + 2^22) >> 23`` (arithmetic shift).
4. ``m_r = (y + 2^6) >> 7``, ``m_q = (y*y + 2^30) >> 31``, ``sq = (t*y + 2^30) >> 31``.
5. ``s_r = 5 - j``, ``s_q = 9 - 2j``, ``sqrt = sat(round(sq, j - 5), 18)``, zf = 0.

With V = v * 2^-30, a lane write-back of ``x * m_r`` with shift s_r gives x / sqrt(V), of ``x * m_q``
with shift s_q gives x / (2V) (m_q holds a quarter of y squared), and ``sqrt`` is sqrt(V) as a W value. Slot k reads at 96 + 4k (m_r),
97 + 4k (m_q), 98 + 4k (sqrt) and 99 + 4k (zf), all real.

Exponent unit
~~~~~~~~~~~~~

Field ``exp`` (op, lane). BR and BX are cleared in step 0. With bitlen(v) = 0 for v <= 0, else the
position of the highest one plus 1, all read from the named lane's ACC I component in the issuing step:

* EXPR: ``BR = max(BR, bitlen(ACC))``; EXPX: ``BX = max(BX, bitlen(ACC))``.
* EXPSET: with ``ceil_half(x) = (x + 1) >> 1`` (arithmetic), ``mR = E_OLD + ceil_half(BR - 29)`` if
  BR > 0, ``mX = ceil_half(BX - 29)`` if BX > 0; e is the larger of those defined, or E_OLD if neither
  is; ``E_NEW = clamp(e, -32, 31)``, ``SHR_R = E_NEW - E_OLD``, ``SHR_X = E_NEW``, written in that step.

The schedule feeds EXPR with the column norms of the stored R (the sum of the squared magnitudes of r_ij, without lambda, which is at
most 1) and EXPX with those of the snapshot rows, both unshifted, so the new exponent is chosen from both
parts before either is scaled. Every column norm of the stacked matrix in the new scale is then below 1, and
every entry of every intermediate column too, since reflections keep column norms.

Control fields
~~~~~~~~~~~~~~

``ctx_wr`` in step T reads R (A rows 0 to 3) and V (35 to 42) in step T, saturates each component to 16 bits
and writes all nine SRAMs at address ``blk_tag``, with the status word (E_NEW, valid, count + 1).
``out`` in step T reads V, saturates it to Q1.15 and hands both columns to the output stage, which drives
``eig_valid`` with column 0 in step T+1 and column 1 in step T+2. ``done`` marks the last word; the engine is
idle from the next step. ROM word 0 carries neither ``ctx_wr`` nor ``out``, because no earlier step can
announce them to the SRAM and output gates.

ROM word packing
~~~~~~~~~~~~~~~~

Lane l occupies bits [35l+34 : 35l], least significant first: en, a, b, ca, neg, acc, wb, dst, shsel, shc.
Then, from bit 35*LANES: rsq_en, rsq_lane (3), rsq_slot (2), exp_op (2: 0 none, 1 EXPR, 2 EXPX, 3 EXPSET),
exp_lane (3), ctx_wr, out, done. The word is 35*LANES + 14 bits wide.

Context memory map
------------------

Every SRAM is addressed by the subband.

======== ================= ===================================================================
SRAM     Macro             Word
======== ================= ===================================================================
R0       fakeram_256x64    r00, r11, r22, r33, 16 bits each, r00 in bits 15:0 (real, non-negative)
R1       fakeram_256x64    r01 in bits 31:0, r02 in bits 63:32
R2       fakeram_256x64    r03, r12
R3       fakeram_256x64    r13, r23
V0       fakeram_256x64    V[0][0], V[1][0]
V1       fakeram_256x64    V[2][0], V[3][0]
V2       fakeram_256x64    V[0][1], V[1][1]
V3       fakeram_256x64    V[2][1], V[3][1]
S        fakeram7_256x32   exponent in bits 5:0, valid in bit 6, update count in bits 15:8, 0 above
======== ================= ===================================================================

After ``core_rst_n`` the status SRAM is written with 0 at every address (256 cycles) while ``snap_ready`` is low.

Context clear
~~~~~~~~~~~~~

From release 1.3 the status SRAM has a second writer. A write to ``CTX_CLEAR`` raises ``clear_request``
for one cycle with the subband in ``acc_wdata`` bits 7 to 0, which the ring access port holds until its
next access. The context memory keeps the request pending and writes the status word of that subband
with 0 in the first cycle from the next one in which the engine neither reads nor writes a context. The
engine's accesses are single cycles at steps 1 and ``ROM_LENGTH`` (279 at three lanes, Huambo-RBF
algorithm, section Schedule) and never adjacent, so the clear waits at most one cycle. A clear taken or
pending while the status clear after a core reset runs, in its last cycle too, is dropped, because that
clear leaves every word at 0 anyway.

A clear that lands while an update of the same subband runs, after its context read, sets a kill flag.
The update's own status write in step ``ROM_LENGTH`` then writes 0 in place of its status word, so a clear
is never undone by an update that read the old context. The flag is cleared when the next context read is
captured (step 2). The R and V banks are written as usual and are ignored while the status word is
invalid.

The clear adds three registers to the context memory (``clear_pending``, ``clear_go``, ``clear_kill``),
all on the ungated clock, and opens the status SRAM's clock gate for its cycle. The interface document
gives the timing seen at the ports.

Unit interfaces
---------------

The units talk over these internal signals (all in ``core_clk``).

=================================== ===== =================================================================
Signal                              Bits  Meaning
=================================== ===== =================================================================
``blk_valid``                       1     input stage: a corrected block is presented, step 0 of the engine
``blk_data``                        512   beat n chain c at [128n + 32c +: 32], {Q, I}, corrected, not conjugated
``blk_tag``                         8     subband of the block, held from ``blk_valid`` until the next one
``engine_idle``                     1     engine: no update running and status clear finished
``coef_active``                     96    register file: c_1..c_3 ({Q, I} Q2.14), c_1 in the low 32 bits
``sqrt_lambda``                     16    register file: Q1.15, taken in step 0
``clear_request``                   1     register file: a write to ``CTX_CLEAR`` was carried out (1.3)
``clear_subband``                   8     ring access port: ``acc_wdata`` bits 7 to 0, held (1.3)
``out_valid``, ``out_data``         1,256 engine to output stage: V column 0 in bits 127:0, column 1 above
``out_tag``                         8     subband of the update
``est_rsq_req``, ``est_rsq_arg``    1,40  estimator request; granted in a step with no ROM issue
``est_rsq_grant``                   1     the request is taken in this step
``est_rsq_*`` results               ...   m_r, m_q (18 bits), s_r, s_q (8 bits), 12 steps after the grant
=================================== ===== =================================================================

Floorplan
---------

The outline is fixed at RTL freeze:

============================= =========================
die                           239.760 x 149.850 um
core                          237.600 x 147.690 um
core area                     35,091.1 um2
margin, every side            1.08 um
aspect ratio                  1.6:1, long axis west to east
============================= =========================

It was sized from the synthesized netlist of the run ``place_final`` (Huambo-RBF runs table), whose
12,946 um2 of cells and 5,969 um2 of SRAMs fill the core to the starting utilization of 54%, with the die
height on the 0.27 um row grid. The flow's ``DIE_SIZE`` setting now holds it, and the floorplan script
sizes the outline from the netlist only when that setting is empty. The channels between the SRAMs are
11.9 um wide.

The nine SRAMs stand in one row, flush with the core's top edge: R banks 0 to 3 on the west half in R180,
the status SRAM in the middle in MX, V banks 0 to 3 on the east half in MX. Each macro's pin edge faces the
middle of the die, and the flip in Y brings ``clk``, ``ce_in``, ``we_in`` and ``addr_in`` to the lower end
of the pin edge, near the logic. The width left over is shared equally by the eight channels between the
macros. Each macro has a 2 um halo, and soft blockages cover the channels so that only repair and clock
buffers go there. Nothing is rotated by 90 degrees.

======================= ============================================================================
Pins                    Place
======================= ============================================================================
``snap_*``              west edge, northern half, below the SRAM row
``lb_*``                west edge, southern half
``eig_*``               east edge, centred (16 um window)
``core_clk``            middle of the south edge, on M5
``ring_*``              south edge, 2 to 30 um west of the middle, ``ring_clk`` and ``ring_rst_n``
                        among them
``core_rst_n``          south edge, 2 to 30 um east of the middle
``scan_*``              south edge, 2 to 30 um east of the middle
======================= ============================================================================

Signals route on M2 to M7. The grid has M1 and M2 rails on every row, M5 straps every 5.4 um, M6 straps
every 5.4 um, sparse M7 straps every 21.6 um that join M6 to the mesh, and an M8 and M9 mesh every
19.2 um. The block's supply pins are the M9 straps. The SRAMs' M4 supply pins are joined by M5 straps at
a 2.7 um pitch over each macro, which the M6 straps cross. Static IR drop is limited to 2% of the supply
per rail with 1.5 mW in each SRAM.

Clocking
--------

``core_clk`` enters at the middle of the south edge, and its tree is built from there. Each unit has a
coarse clock gate: one for each lane, the reciprocal square root, the estimator, the input stage, the
output stage, the working file and each SRAM port. The finer gates that synthesis infers from register
enables hang below them. The SRAM gates share a root with the coarse gates, so that the SRAM clock
arrives about one gate delay ahead of the registers, which eases the SRAMs' 50 ps input hold at no
cost to the read path.
``ring_clk`` has its own small tree for the ring node. In the ``shift`` mode both clocks run at 100 MHz
from one tester edge.

In the flow each clock gate is cloned down to 16 registers or 4 gates, a group whose sinks span more
than 45 um (half perimeter) is halved again, and every clone is placed at the centre of its sinks, so
that each gate drives one short net and the gates' insertion delays differ only by their gating depth.
Each clock port then feeds three roots with a tree of their own: gates that drive gates or an SRAM,
gates that drive registers, and ungated registers. The trees are built without sink clustering, leaf
nets whose clock pins span more than 35 um are split, and the wires from the clock entry to the roots'
first buffers are then buffered every 40 um. Every root starts behind a delay chain. The chains are
tuned until the centre of each root's range of register clock arrivals lies within 10 ps of the
latest root's, first on the placement estimate and again on global routing's, where one unit's
registers came up to 49 ps later than the placement estimate had put them. Clock buffers and gates
whose clock pins see more than 68 ps of slew at SS are then upsized. On the routed layout, a clock
buffer whose far loads are slowed by the wire rather than by the buffer gets a copy beside it that
drives those loads alone, so they keep the same number of stages. A buffer or gate that is still over
72 ps at SS once it stands at the fastest Vt gets a copy for the farther half of its loads, a gate's
copy on the same enable. These copies are routed before any timing repair of the routed layout,
because their nets can only be estimated until then.

The working file's gate covers the file's finer gates, which used to hang straight on the clock port,
so the tree above the coarse gates, which runs while the block is idle, no longer reaches them. The flow
can also give a coarse gate a tree of its own behind a clone at the centre of its unit, so that the
whole distribution across a unit stops when the unit idles. Built for all eight coarse gates, such
trees reached 527 ps of insertion delay and left the SRAM clocks 340 ps ahead of their read registers
(Huambo-RBF runs, Clock roots behind the unit gates, and Release 1.2 build), so the release gives no
gate its own tree. A coarse gate's enable must settle before its clones' clock, which comes one or two
gate delays before the clocks of the registers behind it.

A gate at the clock entry would see its clock at about 77 ps at SS, while the registers that launch
the coarse gates' enables are clocked at 333 to 386 ps. Its enable would then have to cross the die
within about 620 ps of its launch, less the 58 ps setup of the gate and 30 ps of uncertainty. The
enables of the present gates need up to about 840 ps (the lane 0 gate's ``issue`` term), so gates at
the entry would miss by up to 219 ps (Huambo-RBF design review,
G1). Such a gate needs an enable register of its own beside it, set a cycle earlier, which the
schedule does not provide today.

The clock tree is built against the clock-pin slew limit at the slow corner (SS, 0.63 V, 100 C), where the
slew is largest, and the slew at every pin of the clock network is measured on the final layout at SS, TT
and FF in both modes. The 60 ps limit of ASAP7 at typical binds the sign-off command's own check.

On the final layout of release 1.2 (Huambo-RBF runs, Release 1.2 rebuild) the tree has 231 buffers and
inverters above the coarse gates. The ``core_clk`` registers clock at 285.5 to 388.9 ps at SS, a spread
of 103.4 ps (74.8 ps at TT, 64.1 ps at FF), and the SRAMs at 324.2 to 339.7 ps. The worst pin of the
clock network sees 56.5 ps of slew at TT, and the worst register clock pin 54.3 ps.

Scan
----

Every flip-flop is a scan flip-flop (``SDFH``, which has only an inverted output, so the chains invert at
every stage). Sixteen chains, balanced to within one flip-flop, are stitched by location after global
placement, the ``ring_clk`` flops first, so that every chain ends on a ``core_clk`` flop. A chain passes
from one clock domain to the other only through a lockup latch
(``DLLx1_ASAP7_75t_*``). Each chain ends on a register that feeds a data output (the output stage's
``eig_*`` registers or ``snap_ready``), and each chain that starts on ``core_clk`` starts on a register
that a data input feeds; the stitch takes the one nearest the chain's last or first flop. Such a
register is timed against its port anyway, so the scan ports add no register to the set of port
registers whose mean clock arrival the port budgets count from, and no chain ends on the first stage of
a synchronizer. Chains cut by location alone ended wherever the tree put their last flop, and one drove
``scan_out[15]`` with a clock 53.3 ps from the port registers' mean, over the 50.9 ps limit (run
``clean_rebuild``). Every clock gate's test
enable is ``scan_en``. The flow's constraints leave ``scan_en`` and ``scan_mode`` free so that shift paths
get hold repair, and only the sign-off modes fix them by case analysis.
