Huambo-RBF interface
====================

Huambo-RBF has three streams in ``core_clk`` and a configuration ring in ``ring_clk``. Snapshot blocks
enter on a valid/ready stream, loopback samples on a valid-only stream, and eigenvectors leave on a
valid-only stream. The ring is a byte-wide daisy chain of frames, and the ring node in ``ring_clk`` gives
the frames access to the register file. The register file sits in ``core_clk`` beside the engine, the
input stage and the loopback estimator, which read it directly.

This document specifies what you see at the ports and in the registers, and the testbench checks
against it. Number formats, the update engine and the context memory are in the Huambo-RBF
specification, and the update schedule is in the Huambo-RBF algorithm.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output except ``scan_out`` is driven
by a flip-flop. A complex value is packed with I in the low half and Q in the high half (``{Q, I}``).

===================== ==== ===== ============ ===========================================================
Port                  Dir  Width Clock        Content
===================== ==== ===== ============ ===========================================================
``core_clk``          in   1                  983.04 MHz (1.01725 ns)
``ring_clk``          in   1                  122.88 MHz (8.138 ns), asynchronous to ``core_clk``
``core_rst_n``        in   1     none         active low, asynchronous at the port
``ring_rst_n``        in   1     none         active low, asynchronous at the port
``snap_valid``        in   1     core_clk     a snapshot beat is offered
``snap_data``         in   128   core_clk     chain c in bits 32c+31 to 32c, Q1.15 ``{Q, I}``
``snap_tag``          in   8     core_clk     subband of the beat
``snap_ready``        out  1     core_clk     the design takes a beat offered in this cycle
``lb_valid``          in   1     core_clk     a loopback sample is present
``lb_data``           in   160   core_clk     transmit reference in bits 31 to 0, receive chain k in
                                              bits 32k+63 to 32k+32, Q1.15 ``{Q, I}``
``eig_valid``         out  1     core_clk     an eigenvector beat is present
``eig_data``          out  128   core_clk     V[i][j] of column j in bits 32i+31 to 32i, Q1.15 ``{Q, I}``
``eig_tag``           out  8     core_clk     subband of the update
``ring_in_valid``     in   1     ring_clk     a ring byte is present
``ring_in_data``      in   8     ring_clk     ring byte
``ring_out_valid``    out  1     ring_clk     a ring byte is present
``ring_out_data``     out  8     ring_clk     ring byte
``scan_en``           in   1     shift clock  scan shift enable, 0 in functional mode
``scan_mode``         in   1     shift clock  scan test mode, 0 in functional mode
``scan_in``           in   16    shift clock  scan chain inputs
``scan_out``          out  16    shift clock  scan chain outputs, tied low in the RTL
===================== ==== ===== ============ ===========================================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. In scan test mode (``scan_mode`` = 1)
each reset port drives its domain's reset directly, bypassing the synchronizers, so the tester controls
the resets.

Snapshot stream
---------------

A beat is taken in a cycle in which ``snap_valid`` and ``snap_ready`` are both high. The source may raise
or drop ``snap_valid`` in any cycle and may change ``snap_data`` and ``snap_tag`` whenever no beat is taken.
``snap_ready`` comes from a register and never depends on ``snap_valid`` in the same cycle.

Four beats of one tag form a block. The design corrects each beat with the coefficient set that was
active when the block's first beat was taken, so all four beats of a block use one set. After a beat is
taken, ``snap_ready`` stays low for at least the next three cycles, which is the rate of the correction
multiplier. While the open block holds three beats, ``snap_ready`` also stays low until the engine can
accept the block, so a fourth beat never waits inside the design. Beats of the next block can be taken
while an update runs.

A beat whose tag differs from the tag of an open, incomplete block closes that block. The incomplete
block is dropped, ``DROPPED`` counts it, and the new beat becomes the first beat of a new block. A core
reset drops an open block without counting it.

The following table shows a block taken at the fastest rate. Cycle 0 is the cycle in which the first beat
is taken.

===== ============== ============== ================================================
Cycle ``snap_valid`` ``snap_ready`` Event
===== ============== ============== ================================================
0     1              1              beat 1 taken, coefficient set sampled
1..3  1              0
4     1              1              beat 2 taken
8     1              1              beat 3 taken
12    1              1              beat 4 taken if the engine is free, else later
===== ============== ============== ================================================

Latency and interval
~~~~~~~~~~~~~~~~~~~~

The latency L is the number of ``core_clk`` cycles from the cycle in which the fourth beat of a block is
taken to the first cycle of ``eig_valid`` for that block. L is fixed and does not depend on the arrival
pattern or on earlier traffic. Its value follows from the correction step and the update schedule, and
it is given in the Huambo-RBF algorithm, section Schedule. It is at most 400. Updates start at most every
393 cycles when blocks are waiting, because the fourth beat of the next block is taken as soon as the
engine is free.

Eigenvector stream
------------------

Each update produces two beats in consecutive cycles, V column 0 first and then column 1, each entry
saturated to Q1.15. ``eig_tag`` carries the tag of the block in both beats. ``eig_valid`` is low in every
other cycle, and ``eig_data`` and ``eig_tag`` have no meaning while it is low. The stream cannot be
stalled.

Loopback stream
---------------

``lb_valid`` marks a sample in its cycle. The radio sends one sample every 8 ``core_clk`` cycles
(122.88 Msps). The estimator takes samples only while ``CAL_ENABLE`` is 1 and the core is out of reset.
A sample that arrives fewer than 4 cycles after the previous sample taken is an overrun. It is dropped and
sets ``OVERRUN`` in ``STATUS``. A sample is an overrun only while ``CAL_ENABLE`` is 1. With a previous
sample in cycle m, a sample in cycle m + 4 is taken and one in cycle m + 3 is dropped.

Calibration windows follow one another while ``CAL_ENABLE`` is 1. A window holds 2^``CAL_WINDOW``
samples. At the end of each window the estimator forms the coefficients c_k = rho_0 / rho_k of chains 1
to 3, and the register file stores all three in ``MEAS1`` to ``MEAS3`` in one cycle and increments
``CAL_COUNT``. Samples that arrive while the estimator forms the coefficients are ignored, and they are
not overruns. With the window's last sample in cycle m and the engine idle, ``MEAS1`` to ``MEAS3`` and
``CAL_COUNT`` change at the end of cycle m + 97, samples in cycles m + 1 to m + 96 are ignored, and a sample
in cycle m + 97 is the first of the next window. While updates run, that cycle lies between m + 94 and
m + 99, because the estimator shares the engine's reciprocal square root. The rule that fixes it is given
in the Huambo-RBF peripheral units, section Sequence.

Configuration ring
------------------

The ring carries frames of 8 bytes. A frame is sent on 8 consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, and consecutive frames are separated by at least one idle cycle
(``ring_in_valid`` low). A run is a sequence of consecutive cycles with the valid signal high.

==== ============ ==================================================================================
Byte Field        Content
==== ============ ==================================================================================
0    hop count    number of nodes still to pass; the frame is executed by the node that receives 0
1    opcode       ``0x01`` read, ``0x02`` write, any other value is not an access
2    address      byte address of a 32-bit register
3..6 data         register data, least significant byte first (byte 3 carries bits 7 to 0)
7    status       sent as 0 by the source, written by the node that executes the frame
==== ============ ==================================================================================

Forwarding
~~~~~~~~~~

Every node forwards every byte with a fixed delay of D = 8 ``ring_clk`` cycles. A byte that a node
samples at ``ring_in`` on edge n appears on ``ring_out`` after edge n + 7, so the next node samples it on
edge n + 8. Runs keep their length and their gaps. Every node decrements the first byte of every run
by 1, modulo 256, and forwards the other bytes unchanged unless it executes the frame.
``ring_out_data`` has no meaning while ``ring_out_valid`` is low.

Execution
~~~~~~~~~

A node executes a frame when the run is exactly 8 bytes long and its first byte arrives as 0. The frame
then leaves this node with a hop count of 255, so no later node executes it. A run that is shorter or
longer than 8 bytes is never executed by any node, and it is forwarded with only its first byte
decremented. A frame that a reset cuts short becomes such a run.

When it executes a frame, the node writes the status byte. For a read with status ok it also replaces
bytes 3 to 6 with the register value. In every other case bytes 3 to 6 leave as they came. A write takes
its data from bytes 3 to 6.

====== ===================================================================================================
Status Meaning
====== ===================================================================================================
0x00   ok
0x01   reset aborted: the core was in reset during the access, which leaves no lasting effect
0x02   bad address or read-only write: no register was changed
0x03   bad opcode: no access was made
0x04   busy: the crossing to the core was still in use, or the core answered too late, see below
====== ===================================================================================================

With both clocks at their specified frequencies the node never returns busy, whatever the spacing of the
frames. Busy can appear only when six ``core_clk`` periods are longer than one ``ring_clk`` period, that
is with ``core_clk`` below about 740 MHz, for example in a test at a reduced clock. A write answered
with busy may or may not have taken effect, because one that was started but answered too late is still
carried out.

Timing of an access
~~~~~~~~~~~~~~~~~~~

The table counts ``ring_clk`` edges at the node from the edge at which it samples byte 0. It holds for
frames at the minimum spacing, in which the next frame's byte 0 is sampled at edge 9.

==== ================== ======================================== ==========================================
Edge Sampled at input   Node                                     ``ring_out`` after the edge
==== ================== ======================================== ==========================================
0    byte 0
1..5 bytes 1 to 5
6    byte 6             read: request raised
7    byte 7                                                      byte 0, decremented
8    idle                                                        byte 1
9    (next frame)       run of exactly 8 seen, frame executed;   byte 2
                        read data arrives; write: request raised
10                                                               byte 3 (read data bits 7 to 0)
11                                                               byte 4
12                      write: acknowledgment arrives            byte 5
13                                                               byte 6
14                                                               byte 7, status
15                      next request possible                    idle
16                                                               next frame's byte 0
==== ================== ======================================== ==========================================

A read is started before the node knows the run length because its data must be in place for byte 3.
Reads have no side effects, so a read started for a run that turns out not to be a frame changes nothing.
A write is started only after the idle cycle that ends a run of exactly 8 bytes.

A read returns the value that the register holds in the ``core_clk`` cycle that ends at the fourth
``core_clk`` edge after ``ring_clk`` edge 6. The register file carries out a write at the fourth
``core_clk`` edge after ``ring_clk`` edge 9. Either is one edge later, at the fifth, when the first
synchronizer stage resolves late.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The design places the register file in ``core_clk`` and passes each access through one request and
acknowledge handshake between the ring node and the core side. The handshake has four phases on level
signals, each passed through a two-stage synchronizer. The ring side raises the request with the opcode,
address and write data in registers that it holds stable while the request is high. The core side captures
them, carries out the access in the register file and raises the acknowledgment with the read data and
status in registers that it holds until the next access.

The delay D follows from the round trip, with ``ring_clk`` at 8.138 ns and ``core_clk`` at 1.017 ns:

* Core side, from the ring edge that raises the request: up to 3 ``core_clk`` cycles for the synchronizer
  (one for the phase, one when the first stage resolves late, one for the second stage), one to capture the
  request, one for the register file and one to raise the acknowledgment. That is 6 x 1.017 ns = 6.10 ns,
  which leaves about 1.9 ns of an 8.138 ns ``ring_clk`` period for clock-to-output, wire and setup.
* Ring side: the acknowledgment is therefore stable before the first ``ring_clk`` edge after the request,
  the second stage holds it after the second edge, and the node takes the result at the third edge. A
  request raised at edge R is answered at edge R + 3.
* Return to zero: the request falls after R + 3, the core side drops the acknowledgment within
  4 x 1.017 ns = 4.07 ns, and the ring side sees it low after R + 5. The next request can be raised at
  R + 6.
* A write raised at edge 9 frees the crossing at edge 15. The next frame's byte 0 comes at edge 9 at the
  earliest, so a read raised at its byte 6 is raised at edge 15 or later and never finds the crossing busy.
  That read is answered at edge 18, and its byte 3 leaves the node at edge 9 + 3 + 7 = 19. In general a
  read raised at edge 6 is answered at edge 9 and byte 3 leaves at edge D + 2, so D = 8 is the smallest
  delay that serves both a read at byte 6 and a write after the idle cycle.
* A write raised at edge 9 is answered at edge 12 and its status byte leaves at edge 14, two edges to
  spare.

The request fields must reach the core-side capture registers within one ``core_clk`` period of the
request, and the read data and status must reach the ring-side capture registers within one ``ring_clk``
period of the acknowledgment. The request and acknowledgment wires themselves must fit in the 1.9 ns
left in the round trip. The constraints give all these paths a maximum delay.

Register map
------------

Registers are 32 bits wide at byte addresses that are multiples of 4. Unused bits read as 0 and ignore
writes. A read of an address that is not in the table, or not a multiple of 4, and a write to such an
address or to a read-only register return status 0x02 and change nothing. A read never changes a
register.

======= =============== ====== ============ ===========================================================
Address Name            Access Reset        Content
======= =============== ====== ============ ===========================================================
0x00    ``ID``          RO     0x48524246   constant (``HRBF`` in ASCII)
0x04    ``CONTROL``     RW     0x00000000   bit 0 ``CAL_ENABLE``, bit 1 ``COEF_SOURCE`` (0 manual,
                                            1 measured)
0x08    ``SQRT_LAMBDA`` RW     0x00007D6A   bits 15 to 0: sqrt(lambda) in Q1.15 (default sqrt(0.96))
0x0C    ``CAL_WINDOW``  RW     0x00000006   bits 3 to 0: log2 of the calibration window, 4 to 7
0x10    ``COEF1``       RW     0x00004000   manual coefficient of chain 1, Q2.14 ``{Q, I}``
0x14    ``COEF2``       RW     0x00004000   manual coefficient of chain 2
0x18    ``COEF3``       RW     0x00004000   manual coefficient of chain 3
0x1C    ``MEAS1``       RO     0x00004000   measured coefficient of chain 1, Q2.14 ``{Q, I}``
0x20    ``MEAS2``       RO     0x00004000   measured coefficient of chain 2
0x24    ``MEAS3``       RO     0x00004000   measured coefficient of chain 3
0x28    ``UPDATES``     RO     0x00000000   completed updates, modulo 2^32
0x2C    ``DROPPED``     RO     0x00000000   dropped incomplete blocks, modulo 2^32
0x30    ``STATUS``      W1C    0x00000000   bit 0 ``OVERRUN`` (sticky), bits 15 to 8 ``CAL_COUNT``
0x34    ``SCRATCH``     RW     0x00000000   free for software
0x44    ``CTX_CLEAR``   WO     0x00000000   bits 7 to 0: subband whose context a write clears (release
                                            1.3); a read returns 0x00000000 with status 0x00
======= =============== ====== ============ ===========================================================

``CAL_WINDOW`` takes bits 3 to 0 of a write and limits them to the range 4 to 7, so a write of 2 reads back
as 4 and a write of 9 as 7. ``SQRT_LAMBDA`` stores bits 15 to 0 as written, and values of 0x8000 and above
are negative in Q1.15 and have no use.

``UPDATES`` increments at the end of the cycle of the update's first ``eig_valid`` beat, and ``DROPPED`` at
the end of the cycle after the beat that drops the block.

``STATUS`` is write-1-to-clear by field. A write with bit 0 set clears ``OVERRUN``, and a write with any
of bits 15 to 8 set clears ``CAL_COUNT``. Other bits of the write are ignored. ``OVERRUN`` is set by a
loopback overrun. ``CAL_COUNT`` counts completed calibration windows modulo 256.

Addresses 0x38, 0x3C and 0x40 are not mapped. ``CTX_CLEAR`` exists from release 1.3 on. Release 1.2
answers every access to 0x44 with status 0x02.

When configuration is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect at the end of the ``core_clk`` cycle in which the register file carries it out, which
is before the node sends the frame's status byte. A write to ``CTX_CLEAR`` takes effect later, at its
clear edge (see Context clear), which is also before the status byte. Once the status byte of a write has left the node, every
later use reads the new value.

===================== =================================================================================
Value                 Taken
===================== =================================================================================
``SQRT_LAMBDA``       by the engine in step 0 of each update
coefficient set       by the input stage in the cycle in which a block's first beat is taken; the set is
                      ``COEF1`` to ``COEF3`` with ``COEF_SOURCE`` = 0, ``MEAS1`` to ``MEAS3`` with 1
``CAL_ENABLE``        by the estimator for each sample; clearing it abandons the window in progress,
                      but coefficients already being formed are still stored
``CAL_WINDOW``        by the estimator at the start of each window
===================== =================================================================================

Context clear
~~~~~~~~~~~~~

A write of n to ``CTX_CLEAR`` (bits 7 to 0, bits 31 to 8 ignored) clears the context of subband n. The
next update of n that reads the context after the clear starts as from a context that was never written:
R = 0, V = [e0 e1], exponent 0 and update count 0, as after the status clear that follows a core reset.
Contexts of other subbands, ``snap_ready``, the latency, the interval, the eigenvector stream,
``UPDATES``, ``DROPPED`` and ``STATUS`` are not affected. The write returns status 0x00.

The clear writes the status word of n as invalid in the status SRAM at one ``core_clk`` edge, called
the clear edge below. Count ``core_clk`` edges from the one at which the register file carries out the
write (see Timing of an access) as edge 0. The clear edge is edge 2, or edge 3 when the engine reads or
writes a context at edge 2, so it comes long before the status byte leaves the node at ``ring_clk``
edge 14.

The engine reads the context of an update at one edge and writes it at a later one. With the fourth beat
of the block taken at ``core_clk`` edge b (the edge that ends the cycle in which the beat is taken), the
context is read at edge b + 7, at the end of step 1, and written at edge b + L, at the end of step
``ROM_LENGTH``, which is the edge that ends the cycle of the update's first ``eig_valid`` beat. L and
``ROM_LENGTH`` are those of the Huambo-RBF algorithm, section Schedule (285 and 279 at three lanes).

======================================================== =======================================================
Clear edge of subband n                                   Outcome
======================================================== =======================================================
before the context read of an update of n                the update starts from the cleared context
at the context read of an update of n (the clear         the update reads the old context and sends its
waits one edge)                                          eigenvectors as usual; its context write leaves n
                                                         invalid, so the next update of n starts cleared
between the context read and the context write of an     the same: the update completes from the old context,
update of n                                              and its context write does not make n valid again
at the context write of an update of n (the clear        the update writes its context, and the clear makes
waits one edge)                                          n invalid at the next edge
after the context write of the last update of n          n is invalid; the next update of n starts cleared
at the context read or write of another subband          the clear waits one edge and has no effect on that
                                                         update
while the status clear after a core reset runs,          no SRAM cycle is taken; the status clear leaves every
including its last cycle (edge 0 falls in it)            context invalid, and no update starts before it ends
======================================================== =======================================================

A clear never takes a cycle of the status clear, lengthens it, or delays ``snap_ready`` or the node's
answer, and the node never answers busy because of it at the specified clocks. Clears can follow one
another at the fastest frame rate, to one subband or to several. Two clears of one subband with no update
of it between them have the effect of one.

A core reset aborts a clear whose clear edge has not yet come. Since the status clear after the reset
leaves every context invalid, the outcome is the same either way. A ring reset that cuts the frame of a
clear follows the rule for a write in Ring reset alone: the clear may or may not take effect, and it is
never repeated. A clear written in the first frame that the rules allow after either reset takes effect
as described above.

Resets
------

Each reset port passes through its own two-stage synchronizer and a registered distribution stage, and
the logic of its domain sees a synchronous, active-high reset. Each reset port is also synchronized into
the other clock in the same way, where it clears that side's half of the ring crossing. A reset of either
domain therefore aborts an access on both sides, and no access is repeated or invented afterward.

The register file, the engine, the input stage, the estimator and the output stage belong to the core
domain. Only the ring node belongs to the ring domain. Both clocks must run while either reset is
asserted.

Counting the ``ring_clk`` edges after a reset port changes as 1, 2, 3 and so on, the logic behind it
follows the change from edge 4. The count is one edge later when the first synchronizer stage resolves
late. The same holds for ``core_clk`` edges in the core domain.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset port must stay low for at least 4 ``ring_clk`` periods (32.6 ns, 32 ``core_clk`` periods).
The figure is set by the crossing. After the port falls, the ring side has cleared its request within
4 ``ring_clk`` periods (the first edge that samples the port, the second stage, the distribution stage,
then the request register). The core side,
which is held in reset by its own synchronized copy, starts sampling the request again no earlier than
3 ``core_clk`` cycles after the port rises. The port must therefore be low for at least
4 x 8.138 ns - 3 x 1.017 ns = 29.5 ns, so that the core side never sees a request left over from before
the reset. The same figure holds in the other direction. The own needs of each domain are smaller (one
edge of reset reaches every register, because every clock gate is forced open during reset), so the
crossing sets the figure for both ports.

Core reset alone
~~~~~~~~~~~~~~~~

======================== ==================================================================================
Port                     Behaviour
======================== ==================================================================================
``snap_ready``           low from ``core_clk`` edge 4 after ``core_rst_n`` falls; stays low during the reset
                         and rises at ``core_clk`` edge 260 after ``core_rst_n`` rises, when the status
                         clear has ended; every context is invalid afterward
snapshot beats           an open block is dropped without being counted
``eig_valid``            low from edge 4; an update in progress is lost, and the first beat after the reset
                         belongs to a later update
``lb_valid``             ignored; the estimator restarts with ``CAL_ENABLE`` = 0
registers                every register returns to its reset value; software must write the configuration
                         again
ring, other nodes        frames for other nodes are forwarded as usual
ring, this node          accesses for this node are answered with status 0x01, see below
======================== ==================================================================================

The ring node sees the core reset at the ``ring_clk`` edges from edge 4 after ``core_rst_n`` falls up to
edge 3 after it rises. An access is answered with status 0x01 when the node sees the core reset at any
edge from its request edge up to the edge that fixes its result. For a read these are edges 6 to 10 of
the frame, and for a write edges 9 to 14, counted as in the access table. No other access is affected. A
read or write of an unmapped address and a write to a read-only register are accesses, since the register
file checks the address. A frame with a bad opcode is answered with status 0x03 whatever the core's reset.
A frame for this node whose byte 0 is sampled at or after the first ``ring_clk`` edge after ``core_rst_n``
rises is executed normally.

Ring reset alone
~~~~~~~~~~~~~~~~

======================== ==================================================================================
Port                     Behaviour
======================== ==================================================================================
``ring_out_valid``       forwarding continues up to edge 3 after ``ring_rst_n`` falls; from edge 4
                         ``ring_out_valid`` is low and ``ring_out_data`` is 0 until the node forwards the
                         first run that begins after the reset
``ring_in_valid``        ignored from edge 4 after the fall; after the reset the node ignores input until it
                         samples ``ring_in_valid`` low
registers                unchanged
core ports               unaffected
======================== ==================================================================================

The bytes held in the node when its reset takes effect are lost, so a frame in transit leaves as a short
run that no later node executes. A write whose frame is cut by a ring reset may or may not take effect,
depending on whether the core side had carried it out before the synchronized reset reached it. A frame
whose status byte left the node before the reset took effect is complete.

After ``ring_rst_n`` rises, the node's logic leaves reset at edge 4 and samples ``ring_in_valid`` from
that edge on. A run whose first byte is sampled at edge 5 or later after an idle sample is handled
normally, and ``ring_out_valid`` first rises 7 edges after that byte is sampled. A run still in progress
when the node leaves reset is discarded to its end. To be safe from a late synchronizer, keep
``ring_in_valid`` low up to edge 5 and start the first frame at edge 6.

Both resets
~~~~~~~~~~~

Both resets together give the union of the two tables. The order in which the ports rise is free.

Requests that meet
------------------

The register file carries out one ring access at a time, so two ring accesses never meet. The table lists
every other case where two requests can reach one register or one resource in the same cycle.

======================================================== ===========================================================
Case                                                     Outcome
======================================================== ===========================================================
ring write to ``COEF1`` to ``COEF3`` or ``CONTROL`` in   the block uses the value before the write; the ring cannot
the cycle in which a block's first beat is taken         choose the cycle, so near a first beat the order is free
writes of ``COEF1`` to ``COEF3`` while blocks arrive     each write is separate; a block whose first beat falls
                                                         between them uses a mixed set, so finish all three writes
                                                         before the first beat of the block that must use them
end of a calibration window in the cycle in which a      the block uses the previous measured set, all three
block's first beat is taken                              coefficients together
end of a calibration window and a ring write to          independent registers; both take effect
``COEF1`` to ``COEF3`` or ``CONTROL``
end of a calibration window and a ring read of           the read returns the previous value; reads of ``MEAS1``
``MEAS1`` to ``MEAS3``                                   to ``MEAS3`` are separate accesses, so check that
                                                         ``CAL_COUNT`` is unchanged across them
ring write to ``SQRT_LAMBDA`` in step 0 of an update     the update uses the value before the write
ring write to ``CONTROL`` or ``CAL_WINDOW`` during a     ``CAL_ENABLE`` acts on the next sample, ``CAL_WINDOW`` on
calibration window                                       the next window
loopback overrun and a write that clears ``OVERRUN``     ``OVERRUN`` stays set
in the same cycle
end of a calibration window and a write that clears      ``CAL_COUNT`` becomes 1
``CAL_COUNT`` in the same cycle
completed update or dropped block and a ring read of     the read returns the count before the increment
``UPDATES`` or ``DROPPED`` in the same cycle
completed update and dropped block in the same cycle     both counters increment
ring frame for this node and a core reset                status 0x01 or a normal result, by the rule in Core reset
                                                         alone
ring frame for this node and a ring reset                the frame is lost; a write may or may not take effect
two frames for this node at the minimum spacing          both are executed in order, never busy
context clear of subband n and the context read or       see Context clear: the update completes from the old
write of n at the same edge                              context, and n is invalid afterward
context clear and the status clear after a core reset    the clear takes no SRAM cycle; every context is invalid
context clear and a completed update, a dropped block    ``UPDATES``, ``DROPPED`` and ``STATUS`` are unchanged
or a loopback overrun                                    by the clear
======================================================== ===========================================================
