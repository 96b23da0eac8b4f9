Sign-off of the routed block
============================

The whole sign-off ran once, on the layout of run 9, with every check in both modes::

  signoff run signoff/ofdm_acq.toml -D results=build/pd -j 8 --out build/so_final --record

It took 72 minutes on 8 cores. ``runs/signoff_excerpt.txt`` holds its summary.

Verdict of run 9
----------------

25 checks passed and 5 had nothing to judge (frozen, antenna, rebuilt, levels, faults). Four
failed:

- ``electrical``: ten pins over the slew limit of 320 ps at the slow and typical corners, in both
  modes, all on the net that carries ``scan_mode`` to the seven reset synchronizers' bypass
  cells (worst ``u_rst_smp.u_bypass/A1``, 536 ps at the slow corner).
- ``gatesim``, ``goals`` and ``record``: every item passed, and each check failed only because a
  row of ``signoff/pending`` still named it. Those rows are removed.

Timing passed with extracted parasitics: setup slack 51.7 ps and hold slack 3.1 ps over all modes
and corners. The static drop was 1.43% on VDD and 1.82% on VSS at 82.1 mW, the router's checker
and the deck found no violation, and the bench, coverage, mutants and the gate-level runs passed.

Slew on the scan_mode net
-------------------------

Setup repair after placement had rebuffered ``scan_mode`` and left an INVx1 at the south edge to
drive the seven bypass cells across the die. The functional constraints hold ``scan_mode`` at 0 by
case analysis, and repair does not look at a net that is constant, so no later step resized it. Freeing ``scan_mode`` for the first ``repair_design`` alone (run 10) did not
help, since the rebuffering came after it. From run 11 the flow repairs slew with ``scan_en`` and
``scan_mode`` free after every timing repair before routing (``repair_design_free`` in
``flow/setup.tcl``). The net is now driven by a BUFx3, and the slew checks pass.

========================================  ==============  ==============  ==============
Figure                                    Run 9           Run 10          Run 11
========================================  ==============  ==============  ==============
Worst slew, scan_mode net, slow (ps)      536             498             under 320
``electrical`` items passed               9 of 13         9 of 13         13 of 13
Setup slack, sign-off (ps)                51.7            met             50.0
Hold slack, sign-off (ps)                 3.1             met             3.1
========================================  ==============  ==============  ==============

Run 11
------

The checks that a change of the layout can move ran again on run 11, with ``--record``:

=============  ==============  ===================================================
Check          Items           Figure
=============  ==============  ===================================================
structure      6 of 6
equiv          6 of 6
lvs            7 of 7
grid           7 of 7
macros         7 of 7
placement      4 of 4          cell area 8,946.7 um2
electrical     13 of 13
slack          42 of 42        setup 50.0 ps, hold 3.1 ps
clocks         22 of 22
ir             2 of 2          VDD 1.46%, VSS 1.68% at 82.1 mW
routing        6 of 6          wire length 324,637 um
drc            3 of 3          161 of 805 windows drawn
=============  ==============  ===================================================

``runs/signoff.csv`` holds the figures of run 9's whole run, with those of these checks renewed
from run 11.

The function checks (design, bench, coverage, mutants, gatesim), the logic checks other than
``structure`` and ``equiv``, and the timing checks ``corners``, ``parasitics``, ``sdc``,
``constrained`` and ``exceptions`` were not run again on run 11. They passed on run 9, and runs 10
and 11 changed only buffers and sizes on test and reset nets.

The project's own checks on run 11: the floorplan and scan check passed 53 of 53 items on the final
DEF, the GDS layer check 5 of 5, and the SLVT check 1 of 1 (5.46% SLVT). The scan shift simulation of the final netlist passed all 16 chains (22 of 22 items), written to
``build/pd/scan_sim``. The four-state check reads the RTL only and was not run here.
