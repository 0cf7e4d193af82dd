Context clear cases of the release 1.3 bench
============================================

Run ``ctx_clear_bench`` checked the context clear's cases of the release 1.3 bench
(``eco/ctx_clear/tb.patch`` and ``eco/ctx_clear/tb/huambo_tb_ctx_clear.sv``) on the patched RTL, on
release 1.2's RTL and on copies of the patched RTL with one planted fault each. Every configuration ran
``signoff run CONFIG -j 3 --only design,bench``. The configurations for release 1.2 and the faults were
copies of the ECO's sign-off configuration and design file that pointed at source copies in a scratch
folder, with the patched bench and model and the RTL as named below. The last run of the ECO's own
configuration added ``lock``, ``coverage`` and ``mutants``. The scratch folders and logs are not
committed.

Cause and fix
-------------

With the cases as first written, the bench passed on the patched RTL, and a clear that came one edge late
passed too. The bench allowed either context wherever the first synchronizer stage of the ring crossing
could resolve late, which it took to be every clear, so the point one edge before the context read
accepted both outcomes. A simulation without delays resolves late only where a ``core_clk`` edge lies
next to ``ring_clk`` edge 9. The bench now allows the late edge only within 20 ps of edge 9.

A read of ``CTX_CLEAR`` was checked only by its answer. The ring crossing keeps the data of the last write
for a read, so a block whose read of 0x44 also cleared would clear the last subband written once more,
and nothing showed it. The second batch of clears in the ``ring`` run now writes 0xA5 to ``SCRATCH`` just
before a read of ``CTX_CLEAR``, and the next update of the primed subband 0xA5 must be unchanged.

On release 1.2's RTL the cases failed, but their messages went through the bench's own error print, which
stops after 30 lines, so most cases failed without a line that named them. Each case now prints its
first four failures, each progress line gives the errors found since the one before, and two checks got
messages of their own: the update after the swept one in ``repeat``, and the update after the clear that
follows a ring reset.

Results
-------

The patched RTL passed every run. From the last run, ``signoff run signoff/huambo_rbf-ctx_clear.toml -j 3
--only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 569 s
   pass all | 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   pass control | 95 % (at least 70), 19 of 20 caught (10 others proved equivalent)

Release 1.2's RTL with the same bench:

.. code-block:: text

   FAIL  bench        9 of 16 items passed, 60 s
   ERROR clear: clear -4 edges from the context read of subband 103: the update read the old context, which the documents do not allow
   clear: nominal clear edge -4 from the context read of subband 103: allowed cleared, update read the old context, 7 error(s)
   ERROR clear: ring reset, clear at frame edge -3 + 7.05 ns: clear after the reset: update of subband 80 (fourth beat at edge 194586) differs from the model

=================== ============== ================ ===================================================
Run                 Cases          Cases failing on Errors on release 1.2
                                   release 1.2
=================== ============== ================ ===================================================
``ring``            4              4                29
``repeat``          15 and sweep   16               73
``coef``            10             10               30
``tags``            5              5                15
``reset_core``      7, 23 and 2    32               107, all on status bytes and read data
``reset_ring``      19             19               134
``reset_both``      19             19               62, all on status bytes and read data
=================== ============== ================ ===================================================

Every case fails on release 1.2. The clear of a never-written subband and every case after a core reset
fail only on the status of the clears (0x02) and on the read of ``CTX_CLEAR``, since their updates start
from an invalid context in both releases. The release 1.2 cases of the same runs passed.

Planted faults, each in its own copy of the patched RTL:

=========================================== ================== ===========================================
Fault                                       Earlier cases      These cases
=========================================== ================== ===========================================
``writing & clear_kill`` dropped from the   ``repeat,clear=1`` ``repeat,clear=1`` fails at 7 points, clear
status write data (an update revives the    fails              edge 0 to 3 after the context read and 3 to
cleared context)                                               1 before the write
clear request registered once more (every   pass               ``repeat,clear=1`` fails one edge before
clear one edge late)                                           the context read
read of ``CTX_CLEAR`` also clears           pass               ``ring,clear=1`` fails on update 1016
                                                               (subband 0xA5)
subband compare dropped from ``clear_hit``  the same 3 runs    ``tags``, ``coef`` and ``ring`` with
                                            fail               ``+clear=1`` fail
clear carried out during the status clear,  pass               ``reset_core,clear=1`` fails, six subbands
so that its write replaces one write of the                    named (see below)
sweep
=========================================== ================== ===========================================

The fault that the change request names gave, in ``test=repeat,clear=1``:

.. code-block:: text

   ERROR clear: clear 0 edges from the context read, next update after one that read the old context: update of subband 229 (fourth beat at edge 17086) differs from the model
   clear: nominal clear edge 0 from the context read of subband 229: allowed old, update read the old context, 3 error(s)

All twelve runs took 2.77 s of CPU time against the bench's 40 s. Coverage was 1292 of 1296 lines and
922 of 924 branches, with only release 1.2's two unreachable branches missed. Of the 50 mutants drawn,
none changed a term that the clear added. One changed ``~scan_en`` in the status SRAM's select, a line
that the clear extends, and ``fullscale`` caught it. The four survivors are those that the Huambo-RBF verification plan argues for release
1.2 (gate enable of lane 2, bit 3 of ``-shift``, the load of ``rsq_ready`` in a reset, bit 7 of
``second_7`` row 0).

The model's tests passed in the patched copy (``python3 -m pytest -q model/tests``, as ``make
eco-model-test`` runs them): ``40 passed``. On a copy of ``tests/cases`` with the first digit of line 2
of ``ctx_clear/repeat/records.hex`` changed, given to the model by ``HUAMBO_CASES``, the test of the
vectors failed as the README of the vectors says:

.. code-block:: text

   E               AssertionError: .../stale/cases/ctx_clear/repeat/records.hex is out of date
   FAILED model/tests/test_ctx_clear.py::test_vectors_up_to_date - AssertionErro...
   1 failed, 39 passed in 7.96s

Clears during the status clear with every subband primed
---------------------------------------------------------

The clears during the status clear after a core reset were first checked only by their answers and by
the edge at which ``snap_ready`` rises. The subbands of those cases were never written before the reset,
so a block whose clear took one of the status clear's SRAM cycles, with the sweep address still
advancing, passed. It skips one address, whose context stays valid, and the sweep keeps its length.

``reset_core`` with ``+clear=1`` now ends with a case that primes all 256 subbands, because the order of
the status clear is not specified. Two core resets follow. During each status clear three clears arrive
at the fastest frame rate, and after it every subband is updated once and must start from an invalid
context. The model writes each of these updates with the beats of both contexts, the cleared one and the
one from before the reset, so the bench names every subband that kept its context. The run's records
went from 67 to 835.

The patched RTL passed ``signoff run signoff/huambo_rbf-ctx_clear.toml -j 3 --only lock,design,bench``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 104 s
   clear: 256 subbands primed
   clear: round 1: clear edges 80, 152 and 223 after the core reset rises, snap_ready at 260; 0 of 256 subbands kept their context
   clear: round 2: clear edges 106, 178 and 250 after the core reset rises, snap_ready at 260; 0 of 256 subbands kept their context

The fault was planted in a copy of the patched context memory by dropping ``~clearing`` from
``clear_next`` and from the load of ``clear_pending``. A clear during the status clear then writes its
own subband in place of the sweep's address in that cycle. The bench as committed before this case,
given the vectors of its own commit by ``+cases``, passed it (16 of 16 items), and the new case fails
``reset_core`` alone (15 of 16 items). Each of the six clears left one context valid:

.. code-block:: text

   ERROR clear: round 1: subband 220 kept its context through the status clear
   ERROR eigenvector stream at core_clk edge 370476: update 1374 beat 1 mismatch: eig_data f582196b2ed717e442fde8890000a788, expected ea0bd854fc2b067936d4f5d00000965b
   clear: round 1: clear edges 80, 152 and 223 after the core reset rises, snap_ready at 260; 3 of 256 subbands kept their context, 9 error(s)
   clear: round 2: clear edges 106, 178 and 250 after the core reset rises, snap_ready at 260; 3 of 256 subbands kept their context, 9 error(s)

The subbands named were 77, 149 and 220, then 103, 175 and 247. Each is three less than its clear edge,
the address that this RTL's status clear would have written in that cycle. On release 1.2's RTL the case
fails only on the status of the six clears (``status 2, expected 0``), since release 1.2 has no clear and
its status clear leaves every subband invalid.

============================= ======================== ===================== ===================
Configuration                 ``reset_core,clear=1``   Other runs            Subbands that kept
                                                                             their context
============================= ======================== ===================== ===================
patched RTL                   pass                     pass                  0 of 512
fault, bench before this case pass                     pass                  not checked
fault, bench with this case   fail, 18 errors          pass                  6 of 512
release 1.2 RTL               fail, 107 errors         the other six clear   0 of 512
                                                       runs fail
============================= ======================== ===================== ===================

All twelve runs took 6.46 s of CPU time, 3.66 s of it in ``reset_core``, against 2.77 s before and the
bench's 40 s. An earlier run of the same bench took 5.36 s. ``reset_core`` now ends at 514 us of
simulated time, inside the 600 us of its watchdog. The model's tests passed in the patched copy with one
more test, which checks that each round of these records covers every subband once and that its two
contexts differ: ``41 passed in 13.75s``.

What was not checked
--------------------

* The ECO's netlists (``gatesim``), which need the ECO's layout.
* Coverage and mutants with the primed case. The figures above are from the bench before it.
* A clear in the first 76 cycles of the status clear. Such a clear needs a frame that starts before the
  core reset ends, and the primed case sends its first frame at the first ``ring_clk`` edge after the rise.
* A clear whose ``ring_clk`` edge 9 lies within 20 ps of a ``core_clk`` edge, where either outcome
  is accepted. None of the 15 clears of ``repeat`` fell there (``0 where either history is allowed``).
