Repeatability of the tree and global routing stages
===================================================

Run ``release_check`` rebuilt release 1.1 from a clean checkout at the same thread counts and reached
another layout (Huambo-RBF runs, Clean rebuild of release 1.1). Its tree stage gave the same timing as
``clean_chain_ends`` to 0.1 ps, and global routing's first timing already differed. These runs took
the databases of ``clean_chain_ends`` and ran single stages twice, side by side, at 14 threads, with
the stage scripts of commit 349578a.

Global routing
--------------

The stage ran twice on ``clean_chain_ends``'s ``7_cts.odb`` (each run on 7 cores with 14 threads),
with the databases and guides written after each step:

=================================== ============================== ==============================
Step                                run a                          run b
=================================== ============================== ==============================
pin access (``pin_access``)         database equal byte for byte to run b
global route, guides                equal byte for byte to run b
global route, timing                -46.9 / -312.6 ps, hold -16.8  -46.9 / -312.6 ps, hold -16.8
``repair_design``, database         equal byte for byte to run b
after ``repair_timing``             -18.4 / -36.6 ps, hold +3.3    -15.3 / -33.6 ps, hold +2.6
=================================== ============================== ==============================

The first three steps repeat and equal ``clean_chain_ends``'s figures. The two output databases differ
in the orientation of three cells only (``hold16279``, ``u_engine.g_lane[0].u_lane.real_2[23]_reg``
and ``u_engine.u_context.read_banks[111]_reg``, ``S`` against ``FS`` or ``N`` against ``FN``), which is
the work of ``optimize_mirroring`` after the repair. The flipped pins moved the final global routes
and 3.1 ps of setup.

Tree stage
----------

The tree stage ran twice on ``clean_chain_ends``'s ``6_stitch.odb``. ``7_1_tree.odb``, written before
the repair, was equal in both runs and to ``clean_chain_ends``'s. Both runs read -113.1 ps of setup
and +0.8 ps of hold after the repair, and their ``7_cts.odb`` differed again in three cell orientations
only, set by ``optimize_mirroring``. Run b's database equalled ``clean_chain_ends``'s, run a's did not.

Global routing's first steps on run a's ``7_cts.odb`` read -46.6 / -285.1 ps of setup and -20.8 ps of
hold, against -46.9 / -312.6 ps and -16.8 ps on run b's. Three mirrored cells are therefore enough to
move global routing's timing by as much as ``release_check`` moved (-47.3 / -280.1 ps, -23.7 ps).

Fix
---

``optimize_mirroring`` is no longer run in the placement, tree and global routing stages. It only
shortens wire by flipping cells, and its choice between equal flips depends on the run. The
placement of ``clean_rebuild`` and ``clean_chain_ends`` had come out equal with it, which shows only
that it does not always differ. Detailed routing and the ECO were not repeated in these runs.

After the fix
-------------

Global routing then ran twice more side by side at 14 threads (each on two cores), on the tree stage's
database of the ``gate_roots`` trial and with the stage script of commit 1f5b397, which no longer
mirrors cells. Both runs read -9.5 / -23.6 ps of setup and -45.9 ps of hold after routing and -44.1 /
-159.1 ps and +14.1 ps after the repair, with 104,768 placed cells and 15,495 hold buffers each. Their
DEF files and global-route guides are equal line for line. The two ``.odb`` files still differ in a
few bytes that neither the DEF nor the guides show.
