Hand-off views
==============

``make finish`` ends with the views that the chip's top level reads, all from the routed and
filled block of the same run. ``make views`` builds them alone, ``make views-check`` compares them
with the routed block, and ``make views-update`` copies the abstract and the Liberty views into
``views/``, where they are committed.

=====================  ============================================  ======================================
View                   File (under the results folder)               Written by
=====================  ============================================  ======================================
Layout                 ``8_final.gds``                               ``flow/gds.py``, M1 to M7 only
Abstract               ``views/ofdm_acq.lef``                        ``flow/abstract.tcl``, keep-out left free
Netlist                ``8_final.v``                                 ``flow/finish.tcl``, no taps or fill
Constraints            ``8_final.sdc``                               ``flow/finish.tcl``, functional mode
Parasitics             ``8_final.spef`` and ``8_final_CORNER.spef``  ``flow/finish.tcl``, ``flow/views.tcl``
Timing model           ``views/ofdm_acq_CORNER.lib``                 ``flow/views.tcl``, one corner a session
=====================  ============================================  ======================================

The corners are slow (SS), fast (FF) and typical (TT). The SRAM has a typical view only, which every
corner reads under the constraints' 10% derate. The kit ships one RC model, so the SPEF files come
from the same extraction rules and differ only in their header. The timing models are written from
a copy of the functional SDC without ``set_driving_cell`` (``views/ofdm_acq_views.sdc`` under the
results folder, made by the Makefile). The copies under ``views/`` begin with a fixed line that
names ``make views`` and the layout, written by the Makefile in place of the writer's own header, so
that a copy built from an equal layout is equal to the committed one.

The finish stage still writes ``8_final.lef`` with the bloated shapes of the block. It is not the
abstract for the chip (see below).

Committed views
---------------

================================  ========  =========================================================
File                              Size      Contents
================================  ========  =========================================================
``views/ofdm_acq.lef``            43 KB     size, 267 signal pins, VDD and VSS on M7, obstructions
``views/ofdm_acq_slow.lib``       692 KB    timing model, SS
``views/ofdm_acq_fast.lib``       718 KB    timing model, FF
``views/ofdm_acq_typical.lib``    719 KB    timing model, TT
================================  ========  =========================================================

The sign-off's ``rebuilt`` check compares each committed file with the one just built: the abstract
must be equal as text, and every Liberty figure must agree within 1% or 0.5 ps. It passed 4 of 4
items on the routed build of commit 3a76e80 with the views rebuilt by this flow. Views written from
scratch a second time were equal byte for byte, and the Liberty views of the 8-thread build equal
those of a 4-thread one once the derate fix below is applied to them. After a change that moves the
layout, run ``make views-update`` and commit ``views/`` with it, or the sign-off fails.

Models against flat timing
--------------------------

``make views-check`` times the routed block (``8_final.odb`` with the block's SPEF of the corner and
the views' SDC) in one session a corner, and the model of that corner as the one cell of a small
wrapper in another. Both sides take the same boundary: input slew 0 ps with 4 fF on every output
(the constraints' own), and 40 ps with 1 fF. Clock uncertainty is set to 0 on both sides, because
the chip adds its own. Each arc is the requirement at the port against the clock's edge at its own
port, for rising and falling data:

- setup and hold of every input: fe_smp_*, fft_out_ready, fft_bin_*, ring_in_*, ring_id*, scan_in*;
- latest and earliest clock-to-output of every output: fe_corr_*, fft_out_*, plc_*, ring_out_*,
  scan_out*.

That is 2,072 arcs a corner. An arc that one side has and the other lacks, or that runs between two
clocks, fails the check, as does any arc that differs by more than 1.0 ps. The tolerance allows for
the model's tables: they hold 0.01 ps, and their load axis has points at about 0.15, 2.88 and 11.5
or 23 fF, so the loads of 1 and 4 fF are interpolated. That leaves up to 0.7 ps here. 1 ps is 0.1% of the core
period and 4% of its setup uncertainty.

The routed build of commit 3a76e80 gave:

=========  ============================  ===============================================
Corner     Largest difference (model     Arc
           minus flat)
=========  ============================  ===============================================
slow       +0.62 ps                      latest clock-to-output of plc_bin[1], fall, 40 ps, 1 fF
fast       +0.49 ps                      latest clock-to-output of fft_out_i[7], rise, 40 ps, 1 fF
typical    +0.69 ps                      latest clock-to-output of plc_bin[1], fall, 40 ps, 1 fF
=========  ============================  ===============================================

Setup and hold arcs agree within 0.04 ps at every corner. Every clock-to-output arc of the model
reads up to 0.7 ps later than flat timing on the late side and up to 0.3 ps earlier on the early
side, which errs on the safe side for the chip. The OpenSTA timer, given the same wrapper by hand,
reads the three models to the same 2,072 arcs within 0.001 ps.

Derates in the clock-to-output arcs
-----------------------------------

Before the fix the setup and hold arcs already agreed, but every clock-to-output arc missed by far:

=========  ==============================================  ============
Corner     Before (arc)                                     After
=========  ==============================================  ============
slow       -25.70 ps, latest of fft_out_i[7] rise           +0.62 ps
           +24.82 ps, earliest of fft_out_i[6] rise
fast       -15.53 ps, latest of fft_out_i[7] fall           +0.49 ps
           +15.19 ps, earliest of fft_out_i[2] fall
=========  ==============================================  ============

``write_timing_model`` carries the constraints' derates (0.95 early, 1.05 late) into the setup and
hold arcs, but leaves them out of the clock-to-output arcs. With the derates removed from the flat
session (the SRAMs' own kept), those arcs agreed within 0.6 ps, and the setup and hold arcs then
missed by 5 to 25 ps. The model then gave the chip outputs that arrive 25 ps too
early on the late side and 25 ps too late on the early side, which would hide setup and hold misses
at the receiving blocks. Writing the derates per kind (cell and net, or clock and data) changed
nothing. ``flow/views.tcl`` now scales the delay tables of every clock-to-output arc after the model
is written, the late ones by the late derate and the early ones (those that the writer puts in the
groups with an ``sdf_cond``) by the early derate, both read from the SDC. Transition tables are left
as written.

The models therefore carry the block's on-chip variation in every port arc. Do not derate the
block's instance again at the chip. Its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
are left as written: they are the nominal latency from the clock port to the block's sinks, which
matched flat timing without derates by hand (clk_core 132.37 to 245.97 ps at the slow corner).

Abstract
--------

The finish stage's ``8_final.lef`` holds the block's shapes, each bloated, and leaves much of every
layer open. The chip's router could then route through the block on M1 to M7:

=====  ===========  ===========================================
Layer  Rectangles   Area free outside the keep-out (um2)
=====  ===========  ===========================================
M1     20           5,531
M2     483          5,431
M3     5,644        29,486
M4     8,365        31,723
M5     5,777        59,410
M6     3,705        48,368
M7     1,280        67,255
=====  ===========  ===========================================

``make views`` now writes the chip's abstract with ``flow/abstract.tcl``. It takes the keep-out's
routing blockages out of the database as the finish stage does, writes the abstract with
``-bloat_occupied_layers``, and replaces its obstructions by one cover of the die on each of M1 to
M7, with the 30 x 30 um keep-out cut out of M1 to M5. The implant layers are left out. Pins are the
same as in ``8_final.lef``, and the cover lies over them, as the writer's own cover does.

``make views-check`` reads the M1-M7 technology LEF, the cell LEFs and the abstract in a fresh
session, as the chip's router does, and checks:

==================  ================================================================  ============
Check               Rule                                                               Result
==================  ================================================================  ============
read                no warning or error from reading the abstract                      pass
shapes read         every rectangle in the file reaches the database                   296 of 296
layers              no shape on a layer other than M1 to M7                            pass
size                SIZE equals the routed layout's die, class BLOCK                   342.39 x 228.26 um
ports               the same 267 signal pins as the Liberty views                      pass
pins                M4 on the west and east edges, M5 on the north and south edges,   pass
                    east pins below y = 195 um, north pins clear of the keep-out
supplies            VDD and VSS on M7                                                  pass
obstructions        M1 to M7 covered over the die, M1 to M5 free over the keep-out     0 um2 open
==================  ================================================================  ============

Bad input
---------

With one Liberty arc raised by 5 ps (the setup of fft_out_ready at the slow corner), the pin of
fft_out_valid moved to y = 200.112 um and an M8 obstruction added to the abstract, the check failed
on all three, with five failing items (``runs/views_check_bad_input.txt``). ``8_final.lef`` fails the
obstruction items on all seven layers, and the models written before the fix fail the tolerance at
both corners, as the tables above show.

Traps
-----

``write_timing_model`` was tried once each way on the run 4 layout, for the fast corner:

- with both corners loaded in the session, and with one;
- from the SDC with ``set_driving_cell`` on every input, and from the copy without it.

All three files were equal apart from the library name, so neither trap showed with this version of
the place-and-route tool. The flow keeps one corner a session and the SDC without drivers anyway.
The model writer also warns that it leaves out path exceptions given with ``-through`` or ``-to``.
The SDC's exceptions between clocks touch no port arc, which the check confirms, since no compared
arc runs between two clocks.

Not checked
-----------

No top level has read these views yet. The wrapper is a top of one instance with no wires, so the
pin access of the chip's router to pins under the cover is untried. The arcs of the three resets
are not compared, because their flat timing is a ``set_max_delay -ignore_clock_latency`` that a
setup arc cannot carry, and scan_en and scan_mode have none, being held at 0. The check compares
port arcs at two boundaries only. It does not compare the clock pins' arcs (minimum period, pulse
width, clock tree paths), pin capacitances or the Liberty limits, and the clock tree paths were
compared by hand at the slow corner only. The shift mode has no views. The sign-off does not judge
the SPEF files.
