Clocks behind the gates in shift mode
=====================================

In the shift mode, ``scan_en`` is 1. OpenSTA passes no rising edge through an ``ICGx1_ASAP7_75t_R``
whose ``SE`` is held at 1 by case analysis, so a shift constraint that holds the port would leave every
flop behind a clock gate without a shift check. The shift constraints therefore hold ``SE`` at 1 on the
scan flops' own pins and leave the gates' test enables free, and they end by stopping with an error when
a rising clock edge reaches no scan flop.

The check was run on the four-lane netlist after the scan flop swap and placement (11,167 scan flops),
once with the shift constraints as committed and once with ``set_case_analysis 1 [get_ports scan_en]``
added:

============================ ===========================================================
Constraints                  Result of ``read_sdc``
============================ ===========================================================
as committed                 read cleanly
``scan_en`` held at the port ``11105 scan flops get no rising clock edge in shift mode``
============================ ===========================================================

So 11,105 of the 11,167 flops sit behind a gate, and the committed constraints clock all of them. The
same constraints also read cleanly in ``signoff run --early`` on the three-lane placement. Shift timing
itself (setup and hold at SS and FF with a built tree) has not been run.
