Releases 2.2 and 3.1: run record
================================

Releases 2.2 and 3.1 mend five faults of releases 2.1 and 3.0 (``doc/design_review.rst``, rows F1 to F5) with the patch
layer ``fixes/``, and lay both levels out again from synthesis with the speed grade's flow in release 2.0's outline and
pins. This record gives the bench runs that show each fault and its mend, the layouts, and the sign-off runs. The
figures of the final layouts come from the record runs so-f3 and so-g4 (``runs/signoff.rst``).

.. image:: fixes_routed.png
   :width: 600

The bench
---------

Six runs were added (``tests/README.rst``, section Release 2.2 cases), and ``rst_ring_track`` was rebuilt, since its
old expectation was the stalled forward of fault 1. Each was run on copies of both levels in Verilator (as the
sign-off runs the bench) and in the four-state simulator, before and after the RTL patches.

=====================  =========================  =========================  ==================================
Run                    Release 2.1, 909 ps        Release 3.0, 800 ps        Both mended levels
=====================  =========================  =========================  ==================================
``fwd_run_low``        fail, 886 mismatches       fail, 886                  pass
``fwd_loss_restart``   fail, 561                  fail, 486                  pass
``lock_first_sample``  fail, 7                    fail, 6                    pass
``pilot_full_scale``   fail, 2                    fail, 2                    pass
``pilot_break``        fail, 1                    fail, 1                    pass
``corr_rst_core``      fail, 1                    fail, 1                    pass
``rst_ring_track``     fail, 201                  fail, 202                  pass
=====================  =========================  =========================  ==================================

Lines from the failing runs on release 2.1's RTL::

  fwd_run_low: forwarded symbol 0 stopped after 7309 of 8192 samples with RUN 0, all its samples sent
  fwd_loss_restart: forwarded symbol 24 sample 2889: expected fac2102e, got efee0392
  lock_first_sample: STATUS 0426 shows OVERRUN with fft_out_ready high throughout
  pilot_full_scale: expected timing 0000 phase 0000, got timing d000
  pilot_break: correction update 2: expected timing fffa phase 0432, got timing fff5 phase 0116
  corr_rst_core: fe_corr_timing/phase fffa/00d5 -> 0000/0000 with fe_corr_toggle 0 unchanged

With every patch of ``fixes/``, all 90 runs (the 12 main runs and the extra lists of both configurations, 44 at
909 ps and 46 at 800 ps) pass in both simulators on both levels, 180 in all. The first version of the pilot
tracker's patch passed in Verilator and failed every run with corrections in the four-state simulator: the break
records set only their "none" bit, and the compare of the whole record with a bin index read unknown bits as unknown.
The compare now tests the "none" bit first, which changes no gate (the netlist of release 2.2 was the same). A
sweep of the peak position in ``lock_first_sample`` showed symbol 0 overrun up to d = 4 at 909 ps and d = 3 at
800 ps on the old RTL; the first read of s_0 comes 27 to 30 core cycles after the commit of the window's last sample,
so the mended rule moves symbol 0 for d < 8. The new assertion ``first_read_in_time`` of the buffer fires on the old
timing with d = 0 and never in the 90 runs.

The layouts
-----------

=====  ==============================================================  =========  ========  ======  =========
Run    Change                                                          WNS SS     Hold FF   Cells   Result
=====  ==============================================================  =========  ========  ======  =========
f0     release 2.1's RTL through the new ``make fixes`` (flow check)   +22.0 ps   +10.2     54,706  trial
f1     mended RTL                                                      +21.5      +10.0     61,462  spares
f2     clk_smp spare flops four and two by distance from y = 140 um    +17.2      +10.1     61,347  clock slew
f3     ready's clock buffer within 65 ps of slew at SS                 +58.4      +10.0     61,368  signed off
g7     grade, mended RTL                                               +39.8      +10.0     62,442  own checks
g8     grade, the spare pick of f2 (and, unchanged, the slew bound)    +49.5      +10.0     62,227  signed off
=====  ==============================================================  =========  ========  ======  =========

Slacks are the flow's own at finish, in ps. Layout f1 failed the project's floorplan check::

  FAIL spares/clk_smp: 3 of 6 unused spare flops listed on clk_smp clocked from it within 45 um of u_smp_fifo's
  centre (44.3, 126.9) um and west of x = 19.0 um (at least 4)

The FIFO's cells lie around y = 127 um in release 2.2 and 153 um in the grade, and the two west clusters chosen by
``y >= 120`` were at 136 and 176 um. The four flops now go to the cluster nearest y = 140 um and two to the next,
which passes on both (4 of 6 within 45 um at (44.1, 125.8) um, and 6 of 6 in the grade).

The record run on f2 failed the sign-off's clock slew at the typical corner::

  fail slew/func/TT: 64.23 ps (at most 60), u_smp_buffer.u_out_fifo.fft_out_q[15]$_DFFE_PP_/CLK; 40 of 13301 pins over

The grade's tree step hangs the 40 registers behind ``fft_out_ready`` on one buffer sized for the least lag of at
least 4 ps after the ``clk_core`` mean, and at 909 ps that was a BUFx3. Measured on f2 at SS: BUFx3 94.1 ps of slew,
BUFx4f 72.3, BUFx5 61.5, BUFx6f 51.1, with the lag falling from +12.8 to -6.9 ps. The sizes now qualify only within
65 ps at SS (about 55 ps at TT), and where none also keeps the lag, the latest first arrival is taken: BUFx5 at
+4.0 ps and 63.1 ps on the trial routes in f3, where ``clocks`` passed 22 of 22. The grade keeps its BUFx8 (42.0 ps),
and its layout came out the same as g8.

Sign-off
--------

==================  ======================  ======================
Figure              Release 2.2 (f3)        Release 3.1 (g8)
==================  ======================  ======================
Verdict (record)    SIGNOFF PASS, 30        SIGNOFF PASS, 30
Setup SS/TT/FF      +66.3/+217.3/+271.6     +55.9/+162.9/+206.7
Hold FF/TT/SS       +9.5/+13.7/+20.9        +9.9/+14.1/+18.9
IR VDD / VSS        1.23% / 1.31%           1.31% / 1.46%
Power at TT         83.21 mW                88.87 mW
Cells placed        61,368                  62,227
SLVT                4.78%                   2.47%
Coverage            99.2% / 98.4%           99.2% / 98.3%
Mutants             86.7%, 80.0%            86.7%, 80.0%
==================  ======================  ======================

Every own check passed on both layouts: floorplan 76 of 76, pins against release 2.0's abstract 5 of 5, GDS layers
5 of 5, SLVT 1 of 1, views 29 of 29, scan shift 22 of 22, four-state 18 of 18. The draw of mutants left one new
survivor in the mended logic, survivor 26 (``core_rst`` stuck at 0 in the power-up reset of the corrections), which
no run exercised, since none asserts the sample and ring resets together without the core reset
(``runs/mutants.rst``).

Not run: a ``--seed`` DRC draw on either layout, the path report by kind (``make fixes-paths``), and a packed break
table.
