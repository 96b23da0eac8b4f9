Hand-off views
==============

``make finish`` now ends with the views that the chip's top level reads, all from the routed and
filled block of the same run. ``make views`` builds the timing views alone.

=====================  =======================================  ==========================================
View                   File (under the results folder)          Written by
=====================  =======================================  ==========================================
Layout                 ``8_final.gds``                          ``flow/gds.py``, M1 to M7 only
Abstract               ``8_final.lef``                          ``flow/finish.tcl``, keep-out left free
Netlist                ``8_final.v``                            ``flow/finish.tcl``, no taps or fill
Constraints            ``8_final.sdc``                          ``flow/finish.tcl``, functional mode
Parasitics             ``8_final.spef``, ``8_final_slow.spef``,  ``flow/finish.tcl``, ``flow/views.tcl``
                       ``8_final_fast.spef``
Timing model           ``8_final_slow.lib``, ``8_final_fast.lib``  ``flow/views.tcl``, one corner a session
=====================  =======================================  ==========================================

The kit ships one RC model, so the three SPEF files come from the same extraction rules and differ
only in their header. The timing models are written from a copy of the functional SDC without
``set_driving_cell`` (``views/ofdm_acq_views.sdc``, made by the Makefile), each in a session that
reads the libraries of its own corner only.

Traps
-----

``write_timing_model`` was tried once each way on the run 4 layout, for the fast corner:

- with both corners loaded in the session, and with one;
- from the SDC with ``set_driving_cell`` on every input, and from the copy without it.

All three files were equal apart from the library name, so neither trap showed with this version of
the place-and-route tool. The flow keeps one corner a session and the SDC without drivers anyway.
The clock-to-output of ``fft_out_valid`` at the smallest clock slew and load reads 215 ps in the
fast view and 379 ps in the slow one of run 7, so the fast view does not carry slow arcs.

``write_abstract_lef`` copies every obstruction of the block into the abstract. The keep-out's
routing blockages on M1 to M5 then appear as obstructions over the north-east corner, and the chip
would see the corner that is kept free for its process monitor as blocked. ``flow/finish.tcl``
removes those blockages after the database and DEF are written and before the abstract. In run 7
the abstract has no M1 to M5 shape in the corner, and M6 and M7 shapes where the straps and
wires cross it. The abstract also lists the threshold-voltage implant layers (LVTN, LVTP, SLVTN,
SLVTP) as obstructions, about 14,000 rectangles, which a top-level tool ignores.

Not checked
-----------

No top level has read these views yet. The Liberty views have not been compared with flat timing
of the block, and the SPEF and Liberty files are not judged by the sign-off (its ``rebuilt`` check
names no view).
