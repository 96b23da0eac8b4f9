Critical paths of the routed block
==================================

The worst path of each kind on the layout in ``build/rel`` (commit 3a76e80, ``make finish
THREADS=8``), from two runs on the same layout:

- the sign-off's timing group, ``signoff run signoff/ofdm_acq.toml --only timing -D
  results=build/rel -j 4``, with an output folder of its own. Its ``setup.rpt`` and ``hold.rpt``
  under ``timing/MODE/CORNER/`` hold the five worst paths of each path group;
- the project's path report, ``make paths RESULTS=build/rel THREADS=4`` (``flow/paths.tcl``). It
  reads ``8_final.odb``, the corner's SPEF of the flow and the mode's SDC, one corner and mode a
  session, and writes the worst path of each group listed below to ``paths_CORNER_MODE.rpt`` and
  ``.tsv`` under ``PATHS_DIR``.

The timing group passed its eight checks in 1,212 s (``SIGNOFF PARTIAL``, since the other checks
were not run), with setup slack 51.3 ps at SS and hold slack 9.8 ps at FF, the figures of the
whole run on commit 829de5c. Where the sign-off's reports hold the path, its figure is the one
given. The two runs extract the layout each on its own and differ by up to 6 ps on a path (51.3
against 45.6 ps on the worst ``clk_core`` path, 9.8 against 11.3 ps on the worst hold path). The
timing excerpt beside this record holds the paths themselves.

Slack
-----

Setup at SS, 0.63 V, 100 C, and hold at FF, both in mode ``func`` unless named.

==========================================  ====================================================  ==========  =============
Path                                        Worst path                                            Slack (ps)  From
==========================================  ====================================================  ==========  =============
``clk_core`` register to register, setup    ``u_pilot_track.wide_a[0]`` to ``wide_digit[2][19]``  51.3        sign-off
SRAM read, setup                            ``u_bank0.u_ram/rd_out[24]`` to ``fwd3_data[24]``     500.5       path report
SRAM input, setup                           ``bank_wdata[23]`` to ``u_bank2.u_ram/wd_in[23]``     373.0       path report
SRAM input, hold at FF                      ``address[0][1]`` to ``u_score0.u_ram/addr_in[1]``    22.1        path report
East input, setup                           ``fft_out_ready`` to ``u_out_fifo.read_ptr[4]``       125.0       path report
East output, setup                          ``u_out_fifo.fft_out_i[6]`` to ``fft_out_i[6]``       197.5       path report
West input, setup                           ``fe_smp_i[5]`` to ``u_smp_fifo.port_data[5]``        2,360.7     sign-off
West output, setup                          ``fe_corr_phase[14]``                                 207.2       path report
North output, setup                         ``plc_bin[1]``                                        194.5       path report
South input, setup                          ``ring_in_data[0]`` to ``u_ring_node.pin_data[0]``    5,520.3     sign-off
South output, setup                         ``ring_out_data[0]``                                  5,536.8     path report
``shift``, worst setup                      ``fft_out_ready`` to ``u_out_fifo.read_ptr[4]``       5,352.3     sign-off
``shift``, scan chain setup                 ``u_diff_prod.port_q[12]`` to ``fft_out_valid`` SI    9,466.3     path report
Hold at FF                                  ``scan_in[0]`` to ``fe_corr_timing[2]`` SI            9.8         sign-off
``shift``, hold at FF                       ``scan_in[0]`` to ``fe_corr_timing[2]`` SI            9.8         sign-off
==========================================  ====================================================  ==========  =============

The port interfaces' hold at FF, from the path report: east 20.2 ps (``fft_bin_q[13]`` in) and
78.4 ps (out), west 14.5 ps (``fe_smp_i[11]`` in) and 48.5 ps (out), north 29.2 ps, south 17.8 ps
(``ring_in_data[9]`` in) and 35.9 ps (out). At TT the worst setup path is the east input,
``fft_out_ready``, at 210.9 ps in both runs.

The earlier excerpt named a reset path (``rst_core_n``, +603 ps) as the worst setup path. It is the
first path of ``setup.rpt`` because the report lists the ``path delay`` group (the
``set_max_delay`` bounds) ahead of the clocks, and it is not the worst.

What limits each path
---------------------

``clk_core`` register to register
   One digit product of the tracker's wide multiply, ``wide_a`` times four bits of ``wide_b``. The
   launching flop drives 15 loads (87 ps), and the sum then ripples through 12 full adders and
   five majority gates. The next four paths lie within 8 ps of it (the correlator's ``sum_e``
   at 54.0 ps and the differential product's ``result`` at 56.4 ps), so no single fix moves the
   block's figure much. The first step would be a setup margin for the post-route repair, which
   has room to swap: SLVT is at 5.25% of cells against a limit of 28%.

SRAM read
   The bank's clock-to-output, 240 ps with the 10% derate, then the 4:1 bank mux in three AO levels
   (177 ps). The memory clock's advance of about 95 ps puts the read well inside the next cycle,
   so this path needs no change. It rests on the typical-only SRAM view, and a real view could be
   up to 500 ps slower before this path fails.

SRAM input
   The write data of the four banks is one net: ``bank_wdata[23]`` reaches four macros through an
   INVx3 with 47 fF, arrives with 230 ps of slew, and loses the memory clock's advance. A buffer for
   each pair of banks would cut the slew if the margin were ever needed. Hold into the memories is
   set by the advance at FF (55 to 62 ps) against the SRAMs' 50 ps hold, and the channels still
   have room for delay cells.

East, FFT neighbor
   ``fft_out_ready`` is the one input with logic behind its pin, since it advances the output FIFO
   in the same cycle. After the 410 ps input delay the path spends 287 ps in the input buffer, two
   inverters and an inverter tree that drives 37 loads (43 ps, 72 ps of slew) ahead of the read
   pointer. The FIFO's read side is placed at (170, 221) um, near the north edge, while the pin is
   on the east edge at y = 104 um. Placing the read side near the east pins comes first, and then
   a two-level tree for the enable. The east output (197.5 ps) has the same cause: its register,
   the last flop of scan chain 6, sits at (204, 225) um, 236 um from its pin.

West, front-end
   The sample inputs have 2.2 ns of input delay against a 4.88 ns period and keep 2.36 ns. The
   worst west path is the correction output ``fe_corr_phase[14]``, whose register sits at (102, 44)
   um, about 100 um from its pin, behind three inverters and the port buffer. Moving the correction
   registers to the west band comes first.

North, PLC decoder
   ``plc_bin[1]``'s register lies at (232, 56) um in the south logic band, 170 to 240 um from the
   north pins, and the wire runs through an INVx1 that drives 7.9 fF (61 ps, 91 ps of slew).
   Placing the ``plc_*`` registers under their pins comes first, and upsizing that inverter is the
   quick fix.

South, ring
   The ring runs at 10 ns with 4.0 ns of input and output delay, and its paths are one or two
   gates long. Nothing here needs a change.

``shift``
   Every clock runs at 10 ns and every port has 4.0 ns, so the worst path is again
   ``fft_out_ready`` at 5.35 ns. The scan chains themselves keep more than 9.4 ns.

Hold
   The worst hold path starts at ``scan_in[0]``, whose minimum input delay of 0 ps counts from the
   mean clock arrival, while its capturing flop, the first of chain 0, sits 19 ps later in the tree.
   Both modes read it at 9.8 ps. The flow pads every end to 10 ps on purpose
   ("Hold margin of the routed block"), and the sign-off's extraction reads this end 0.2 ps under that. One
   delay cell more on ``scan_in[0]`` would be the first step if the chip wants more.

Port registers far from their pins
----------------------------------

The specification planned port flops within 30 um of their pins, and now states the distances below. On this layout many are not, the
outputs to the east, north and west worst of all. The distances below run from the register's
origin to its pin, summed over x and y, from a session by hand on ``8_final.odb`` that follows each
port through buffers and inverters to its registers, as ``flow/clocks.tcl`` does. Ports with logic
ahead of their register (``fft_out_ready``, ``ring_in_*``) are not traced.

==================================  =========  =============
Ports                               Registers  Distance (um)
==================================  =========  =============
``fft_out_i``, ``fft_out_q``        32         169 to 247
``fft_out_valid``, ``fft_out_sop``  2          140, 287
``plc_bin``, ``plc_symbol``         21         170 to 237
``plc_valid``                       1          192
``plc_score``                       20         3 to 50
``fe_corr_*``                       33         100 to 128
``fe_smp_*``                        33         8 to 127
``fft_bin_*``                       45         23 to 69
``ring_out_*``                      17         10 to 47
==================================  =========  =============

No check measures this. The port registers still meet the clock tree's 45 ps target (within 14.5 ps
of the mean at the finish stage), and every interface keeps at least 125 ps of setup slack at SS, so
timing does not show it. It does cost the repeaters on the output paths above, and it spends
wire across the macro row.

Not checked
-----------

The path report times with the flow's SPEF and the libraries that the flow reads (LVT and SLVT),
not with the sign-off's extraction. The sign-off's ``--only timing`` run judges slack and the rest
of the timing group, not these paths one by one.
