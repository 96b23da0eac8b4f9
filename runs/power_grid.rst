Power grid and static drop
==========================

The block is fed by the chip at fixed points on its M7 straps: VDD at (20 + 40i, 20 + 40j) um and
VSS at (40 + 40i, 20 + 40j) um, 54 and 48 points. The sign-off configuration names them as
``power.sources``, takes each SRAM at 4 mW on top of its Liberty power, and allows 2.5% of drop on
each rail. The workload of the bench gives about 82 mW in all.

Cause
-----

With the first grid (M5 straps 0.12 um at a pitch of 10.8 um, M6 straps 0.288 um at 10.8 um, M7
straps 0.544 um at 40 um) both rails failed. Lines from the ``ir`` check of run 5::

  fail drop/VDD: 3.4999 % (at most 2.5), 24.5 mV at clkbuf_3_1__f_u_cp_corr__01272_ (110.862, 194.13)
  fail drop/VSS: 3.3426 % (at most 2.5), 23.4 mV at clkbuf_3_1__f_u_cp_corr__01272_ (110.862, 194.4)

The map of run 4's voltage file shows the drop spread over the macro row, 10 to 20 mV, and worst in the
channels between the SRAMs, where the channel logic and the gated clock buffers of the correlator
sit. Run 4 had its worst points at the south ends of the channels (2.88% and 2.86%).

Trials
------

Each strap layer was varied alone on the routed run 4 and run 7 databases, with the grid rebuilt
in a scratch session and the drop solved with the instance powers of a sign-off power run and the
same feed points. These estimates differ from the sign-off's on the same layout by up to 19% either
way, so they served to rank the variants only.

============================================  ==========  ==========  =====================
Grid (change from the first grid)             VDD est. %  VSS est. %  Layout
============================================  ==========  ==========  =====================
first grid                                    3.42        3.26        run 4
M5 pitch 5.4 um                               2.49        2.34        run 4
M6 pitch 5.4 um                               2.84        2.51        run 4
M6 width 0.576 um                             3.15        2.73        run 4
M7 width 1.088 um                             3.12        2.53        run 4
M5 5.4, M7 1.088 (run 7 grid)                 2.28        1.98        run 7
M5 5.4, M7 0.64                               2.70        2.41        run 7
M5 5.4, M6 width 0.576, M7 0.64               2.41        2.04        run 7
M5 5.4, M6 5.4, M7 0.64 (run 8 grid)          2.20        1.82        run 7
M5 width 0.216 at 5.4, M7 0.64                2.40        2.09        run 7
M5 pitch 3.6, M7 0.64                         2.27        2.14        run 7
============================================  ==========  ==========  =====================

The rails between two M5 straps carry most of the drop, so the M5 pitch matters most. Run 7's grid
passed the drop (2.31% and 2.34% at sign-off) but broke the deck's rule M7.W.2, which allows M7 up
to 0.64 um wide (13 markers in the sampled windows). Run 8 keeps M7 at 0.64 um and takes the rest
from M6 at a pitch of 5.4 um.

Routing cost
------------

Routing resources by layer from global routing (the straps and their via stacks taken out), and
wire length by layer after global and detailed routing. Run 8 also has 257 port buffers more.

=========================  ===========  ===========  ===========  ===========
Figure                     Run 5        Run 6        Run 7        Run 8
=========================  ===========  ===========  ===========  ===========
M5 / M6 / M7 pitch (um)    10.8 / 10.8  5.4 / 10.8   5.4 / 10.8   5.4 / 5.4
M7 width (um)              0.544        0.544        1.088        0.64
M3 resources               2,196,745    2,145,285    2,145,285    2,145,285
M4 resources               1,634,323    1,602,490    1,602,490    1,602,490
M5 resources               2,662,321    2,518,671    2,518,671    2,518,605
M6 resources               1,963,494    1,962,276    1,962,276    1,788,997
M7 resources               2,060,972    2,060,972    2,003,842    2,050,728
First-route overflow       1,525        1,505        1,514        1,980
Overflow after repair      0            0            0            0
Global M5 / M6 / M7 (um)   47.8k 51.1k  42.1k 51.3k  42.5k 51.3k  42.6k 46.6k
                           37.2k        40.7k        40.2k        38.6k
Routed M5 / M6 / M7 (um)   51.4k 41.2k  50.4k 41.6k  51.0k 41.2k  50.9k 39.0k
                           23.9k        24.9k        24.3k        23.0k
Router violations          0            0            0            0
=========================  ===========  ===========  ===========  ===========

Halving the M5 pitch costs 5.4% of M5's resources, and its via stacks 2.3% of M3's and 1.9% of
M4's. Global routing then moves about 5k um of wire off M5, most of it to M7. Halving the M6 pitch costs 8.8% of M6's
resources and raises the first route's overflow from 1,514 to 1,980 tracks, which the router's
later rounds clear. The widest M7 (1.088 um) cost 2.8% of M7, 0.64 um costs 0.5%. The busiest layer after
global routing is M3 at 11%, and M6 and M7 stay under 7%.

Result
------

The sign-off's ``ir`` check on the final grid (M5 and M6 straps at 5.4 um, M7 at 0.64 um):

=====  ======  ===========================================  ===========================================
Run    Power   VDD drop                                     VSS drop
=====  ======  ===========================================  ===========================================
4      82.2    2.88% (20.1 mV), fail                        2.86% (20.0 mV), fail
5      82.1    3.50% (24.5 mV), fail                        3.34% (23.4 mV), fail
7      81.8    2.31%, pass (M7 too wide for the deck)       2.34%, pass
8      82.0    1.65% (11.5 mV)                              1.51% (10.5 mV)
9      82.1    1.43% (10.0 mV)                              1.82% (12.8 mV)
11     82.1    1.46% (10.2 mV)                              1.68% (11.7 mV)
=====  ======  ===========================================  ===========================================

Power is in mW. Runs 4 and 5 have the first grid, run 7 the grid with the wide M7 straps. The worst
points of runs 8 to 11 still lie in the channels between the SRAMs (x = 100 to 111 um, y = 155 to
163 um in runs 9 and 11). Current density is not judged by the sign-off, and the kit gives no limit for it.
