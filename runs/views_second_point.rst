Timing models at a second operating point
=========================================

Run ``views_second_point`` checks the timing models of the final layout of run ``clean_chain_ends`` at an
operating point other than the hand-off SDC's, and fits them again. It ran the recipe of ``make views``
by hand in a build folder of its own whose ``flow/`` links the final database, DEF, SPEF and GDS of that
run, so that make would not rebuild the chain. The constraint sessions ran on three threads and wrote both
hand-off SDCs byte for byte as in ``clean_chain_ends``. The model sessions (commit 30ac143) took about
6 minutes a corner on three threads, and the Liberty check 8 minutes on one.

The second point
----------------

The calibration in ``flow/views.tcl`` moves each constraint and each early delay table until the model
agrees with the flat timing under the hand-off SDC, and the Liberty check then compared them under the
same SDC. That agreement shows that the shift was applied, not that the model holds where the top level
will use it. The check now also times the flat layout and the models with a ``BUFx2_ASAP7_75t_R`` on
every data input and 20 fF on every output. A BUFx2 is half the SDC's ``BUFx4_ASAP7_75t_R`` and stands for
a neighbour that drives the pin from a small cell. 20 fF is four times the SDC's load, about 70 um of
route and a few gate inputs. The rules are those of the first point, with the same 5 ps.

What the models missed
----------------------

On the views of ``clean_chain_ends`` the first point agreed within 2.83 ps and the second did not. The
largest differences, model less flat, in ps:

====== ======================= ======================= =========================== ===========================
Corner Setup                   Hold                    Latest arrival              Earliest arrival
====== ======================= ======================= =========================== ===========================
SS     +5.24 ``lb_valid``      -11.42 ``lb_valid``     -8.19 ``eig_data[59]``      -4.85 ``eig_data[59]``
TT     -6.95 ``lb_data[130]``  -3.81 ``lb_valid``      -8.39 ``eig_data[59]``      -5.41 ``eig_data[59]``
FF     -7.66 ``lb_data[130]``  +2.81 ``lb_data[130]``  -10.20 ``eig_data[59]``     -6.67 ``eig_data[59]``
====== ======================= ======================= =========================== ===========================

Of 1,956 figures a corner, 406 were over 5 ps at SS (364 hold slacks, all but 6 at ``lb_*`` and
``snap_*``, and 41 latest arrivals at ``eig_data``), 38 at TT and 131 at FF (105 setup slacks of ``lb_*``
and ``snap_*``).

The inputs miss because ``write_timing_model`` writes every setup and hold constraint as a single value,
taken at the SDC's slews. In the flat timing the slack follows the slew at the pin and the driver's delay
into the port wire, in the model it does not. Hold at SS moved most, since the SDC's ``-min`` slews come
from FF (6.5 to 19.1 ps) and a BUFx2 gives up to 55 ps at SS. At TT and FF the SDC's ``-max`` slews come
from SS, so the BUFx2 gives smaller ones there and setup moved the other way.

The outputs miss because the clock-to-output tables leave out the resistance of the port wire between the
output's driver and the pin. ``eig_data[59]`` is driven by a ``BUFx2_ASAP7_75t_L`` through a wire of
5.73 fF and 1.39 kohm in all (SPEF). At 20 fF and SS the flat slew at the pin is 191.8 ps against the
model's 152.5 ps, and the arrival is 8.19 ps later. The early model kept the written slope with its one
shift, so it missed in the same way. Note that OpenSTA adds a model's output pin capacitance (5.73 fF
here) to the load when it reads the table.

The fit
-------

The model session now times the flat layout and the written model at three points: the hand-off SDC's,
a ``BUFx16f_ASAP7_75t_R`` on every data input, and an ``INVx1_ASAP7_75t_R`` on every data input with 40 fF
on every output. Each setup and hold constraint becomes a table over the slew at its input
(``constrained_pin_transition``) through the fitted values, and each clock-to-output table of the model
and of the early model gets a shift that follows the load between 5 and 40 fF. A point within 2 ps (or
0.5 fF) of one before it is dropped, and the SDC's point is always kept.

A first version fitted at the SDC's point and the INVx1 point alone, each constraint on two slews. It
passed at SS (3.49 ps) but failed at TT by 10.74 ps (``snap_data[75]`` setup) and at FF by 48.10 ps
(``lb_valid`` setup). At TT and FF the SDC's ``-max`` slews come from SS, and the INVx1's falling slews
at the faster corners lie within a few ps of them, so the slope rested on a small difference and was
carried far down to the BUFx2's slews. The BUFx16f point bounds the slews from below and the 2 ps rule
keeps near points out. The constraint tables came out as follows:

====== ============== ============== ============
Corner Three slews    Two slews      One value
====== ============== ============== ============
SS     718            582            0
TT     1,134          158            8
FF     1,086          211            3
====== ============== ============== ============

Results
-------

========= ================ =============== ================ =======================================
Corner    SDC point before Second point    SDC point after  Second point after
                           before
========= ================ =============== ================ =======================================
SS        -2.83            -11.42          0.00             -3.49 (``lb_data[130]`` setup, fall)
TT        -2.49            -8.39           0.00             -2.84 (``lb_data[130]`` setup, rise)
FF        -2.83            -10.20          0.00             +2.77 (``lb_data[130]`` hold, fall)
========= ================ =============== ================ =======================================

After the fit the largest latest and earliest arrival differences at the second point are 0.94 and
0.85 ps (``scan_out[8]``) at every corner. The check ends::

    PASS check_liberty: largest differences ss -0.00 ps, tt 0.00 ps, ff -0.00 ps, and with
    BUFx2_ASAP7_75t_R and 20 fF ss -3.49 ps, tt -2.84 ps, ff 2.77 ps, within 5 ps; SDC func and shift
    read alone

The SDC's point is now fitted for every figure, the latest arrivals included, so it confirms only the fit.
The second point is the independent comparison.

Bad inputs
----------

``make views-bad-inputs`` now also steepens the load slope of the FF model's clock-to-output tables of
``eig_valid`` by 1.5 about the SDC's 5 fF, so the delay at the SDC's load is unchanged.

======================================= ======== ===================================================
Input                                   Verdict  Reason given
======================================= ======== ===================================================
the FF models as built                  PASS     2.77 ps at the second point
``eig_valid`` 10% slower                FAIL     ff: the model differs by 30.52 ps (eig_valid late
                                                 rise), over 5.0 ps, and by 32.43 ps at the second
                                                 point
``eig_valid`` slope 1.5 times as steep  FAIL     ff: at the second point the model differs by
                                                 9.53 ps (eig_valid late rise), over 5.0 ps
======================================= ======== ===================================================

The steepened model agrees to 0.00 ps at the SDC's point and fails only at the second. The cases of
both checks gave 7 passed, 0 failed, in 9 minutes.

Corners and the clock port's driver
-----------------------------------

Each model session reads the kit's Liberty of its own corner alone, one OpenROAD process a corner, and
the check times each corner in sessions of its own. The logs of the three model sessions name only the
files of their corner, and the nominal voltage and temperature of each model are those of its corner
(0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C). So the fast model has the fast clock-to-output
delays.

``write_timing_model`` reads the hand-off SDC, which has an input slew on the clock ports and no driving
cell anywhere, so no driver's delay enters the model's arcs. The hand-off SDC's budgets, though, count
from clock arrivals that the constraint sessions read under the project SDC, where a
``BUFx4_ASAP7_75t_R`` also drives each clock port. At SS the reference register of ``core_clk``
(``u_input_stage.block_coef[119]_reg/CLK``) sees the clock at 352.48 ps with that driver and at 339.14 ps
under the hand-off SDC, 13.34 ps apart (2.45 ps for ``ring_clk``). Under the hand-off SDC the outputs
therefore keep 13.3 ps more setup slack than sign-off found (336.7 against 323.3 ps at ``eig_*``, 314.8
against 301.5 ps at ``snap_ready``). The inputs lose the driver's delay into their own port wires as well,
which mostly offsets it: ``lb_valid`` keeps 29.4 ps against sign-off's 29.7 ps, and ``snap_tag[3]`` 28.6 ps
against 36.4 ps. This run leaves the budgets as they are. Counting them exactly would take the
clock arrivals without the clock ports' driver and each input driver's delay into its own budget.

What is not checked
-------------------

The check compares one point besides the SDC's. Drivers stronger than the BUFx16f, weaker than the
INVx1 or loads over 40 fF fall on the linear extension of the tables. The slew at the outputs is not
compared, and the model's transition tables are still those of ``write_timing_model`` (152.5 against
191.8 ps at ``eig_data[59]`` with 20 fF at SS), so a top-level gate behind a long port wire sees a faster
edge than the flat layout gives. The clock-port driver's delay was measured at SS only. The shift mode
is not modelled, as before.
