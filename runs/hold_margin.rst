Hold margin of the routed block
===============================

Runs 11 to 13 in ``runs/runs.csv``. Timing figures come from the flow's own reports and, where named,
from the sign-off's ``slack`` check.

Cause
-----

Run 11 met hold at the fast corner by 3.1 ps in the sign-off. Inside a chip's flat timing a block's
own paths read a few ps worse than in the block alone, so a margin that thin can turn into a miss
at the top. The flow repaired hold to zero before routing and padded the routed database only when
hold was negative.

Run 12: hold margins
--------------------

Hold repair after the clock tree and after global routing now aims at 15 ps, and the ECO stage pads
every end under 10 ps on the extracted database. Global routing still reads hold about 10 ps better
than extraction after detailed routing, so the routed block came out at 5.0 ps and the ECO padded
one end to reach 10.4 ps.

=========================================  ==========  ==========
Figure                                     Run 11      Run 12
=========================================  ==========  ==========
Hold buffers inserted before routing       2,312       4,487
Cells after routing                        55,208      57,384
Cell area (um2)                            8,946.7     9,113.2
Setup slack, sign-off (ps)                 50.0        51.3
Hold slack, sign-off (ps)                  3.1         9.8
=========================================  ==========  ==========

Run 13: the functional view
---------------------------

The flow took its hold figure with ``scan_en`` free, so that the shift paths count. With ``scan_en``
held at 0 by case analysis, as in the functional mode, the router's timing reads the CI to SN arcs
of the full adders in ``diff_prod`` as negative, and two ends were short::

  u_diff_prod.u_d1_imag._2144_/SN (FAx1_ASAP7_75t_L)   -3.77 ps   (11.71 ps with scan_en free)
  u_diff_prod.u_d1_imag.rows_stage3[32]$_DFF_P_/D      slack -7.81 ps
  u_diff_prod.u_d2_real.rows_stage3[32]$_DFF_P_/D      slack -1.76 ps

The same ends, arcs and input slews read 44.6 ps of slack with ``scan_en`` free, and the sign-off
passed hold at 9.8 ps on run 12 with them in place, so the sign-off does not see them. Run 11 had
the same two ends (-8.1 and -1.8 ps in its final report). The cause of the difference in the arc
delays was not found. Since another timer at the chip level may read them as the router does, the
flow now takes the worse of both views as its hold figure, and the ECO pads both. Run 13 padded
the two ends with 7 cells and reads 10.3 ps in both views.

Not checked
-----------

The sign-off has not yet judged run 13 on its own; the whole sign-off run that follows it does.
