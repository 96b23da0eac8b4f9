DRC over more of the die
========================

The sign-off runs the kit's DRC deck on a draw of windows, not on the whole die. The die is cut into
35 x 23 windows of 9.78 x 9.92 um (805 in all), and each run checks 161 of them. The draw depends on
the run's seed, so four more runs with ``--seed`` 1 to 4 checked other windows of the same layout:

::

  signoff run signoff/ofdm_acq.toml --only drc --seed N -D results=build/rel -j 2 --out build/drc_sN

The release runs' own draw comes first below. The four seeds ran side by side, on the layout in ``build/rel`` (commit 3a76e80, the flow of run 13 rebuilt with
equal figures), in 5,777 to 5,856 s each. Every one passed its three items, with no marker in a rule
that the sign-off judges. ``scripts/drc_windows.py`` maps each window that a run checked to its cell
of the grid, from the extent of the window's vias, and counts the distinct ones. Its two failure
cases are in ``runs/drc_windows_bad_input.txt``.

=======================================  ========  ========  =====================================
Run                                      Windows   New       Markers in rules not judged (stock)
=======================================  ========  ========  =====================================
Release runs, default draw               161       161       58,660
``--seed 1``                             161       64        59,070
``--seed 2``                             161       35        59,246
``--seed 3``                             161       29        57,980
``--seed 4``                             161       24        57,189
=======================================  ========  ========  =====================================

Over the five runs, 313 of the 805 windows were checked, and none had a judged marker. The draw is
not uniform: the runs keep returning to the same windows, and each new seed added fewer new ones, so
more seeds of the same kind would reach the rest of the die only slowly.

By kind of place, from the script's own classes (a window can be in more than one):

==================  =========  =====  =================================================================
Place               Checked    Of     What it holds
==================  =========  =====  =================================================================
Logic band          92         188    cells and signal wiring on M1 to M7, strap vias M5 to M7
Macro channels      24         36     delay cells at the SRAM pins, M4 pin escapes, strap vias
Macro edges         150        326    SRAM pin edge (M4), obstruction edges, M5 straps over the SRAMs
Over a macro        22         160    M5 to M7 straps and long wires only
Pin edges           38         112    port pins on M4 (west, east) and M5 (north, south)
Keep-out edge       4          16     rows that end one halo short, M5 straps that stop, pins kept south
Keep-out            1          9      M6 and M7 straps and wires only
==================  =========  =====  =================================================================

The M6 and M7 straps cross the whole die, so every window drawn holds strap vias. The V6 spacing of
the M6 to M7 connections (V6.S.1-2-3) is therefore judged in all 313 windows, with no marker.

Map of the windows, north up, one character a window (``#`` checked, ``m`` on or at the edge of an
SRAM and not checked, ``k`` the keep-out and not checked, ``.`` other and not checked)::

  22 ..mm##mmmm##m#mm###m##mm#mm#m###kkk
  21 .#m###mmmm##m##m###mmmmmmm#.mmm.kkk
  20 #.#m###mmm##mmmm##mmmmmm#m#.mmm.kk#
  19 ..#m##mmmm##mmmm###m#mmmmm#.m#m...#
  18 ..mm##m#mm##mmmm###mm#m#mmm.mmm..#.
  17 ..mm##mmmm#mm#m####m#mmm#mm.mmm....
  16 ..mm##mmm####m#m###m###mmm#.mmm....
  15 ..mmmmmm#m##m#mm##mm##mmmmm.mmm....
  14 ..m#mmm#mmmmmmmm###m##mmmm#.mmm....
  13 .#mm#mmmmmmmmmmm######mmm###m#m...#
  12 ..mm#m#mmmm#m#m####m##mmmm#.m#m....
  11 .##mmmmmmmmmmmmm###m##mmmmm#mmm....
  10 .#mmmmm#mmmm#mmm###m##mm#mm.mmm....
   9 #.mmmmmmmmmmmmmm##mm##mmmmm##m#....
   8 ..mmmmmmmmm###mmm.m###mm#m#.mmm#...
   7 ..mmmmmmmmm#mmmm##m###m#####mm#....
   6 ..m#mmmm#m##m##m###m##mm#m##mm###..
   5 ..#mmmmmmmm########m#############.#
   4 #.........#########.###..########..
   3 ..........#.########.############..
   2 .......#..#..####################..
   1 .##......#.....####.#############..
   0 ..##...###.......#......#########.#

What was left out
-----------------

- The east edge. Of the 76 windows east of the SRAM row (x above 303 um, rows 1 to 19), which hold
  the FFT pins on M4 and the logic behind them, 17 were checked, and of the easternmost column 3
  of 19. This is the largest gap, and it holds pin edges, where a marker is most likely.
- The west edge and the south-west logic band. The two western columns (the front-end pins) and
  the logic band west of x = 98 um below the SRAMs were checked in 16 of 86 windows.
- The keep-out and its edge: 5 of 25 windows, among them the corner where the M5 straps stop.
- The area over the SRAMs: 22 of 160 windows. Only straps and long wires lie there.

The channels between the SRAMs (24 of 36) and the logic band under the middle and east SRAMs were
covered best. No window of any run had a judged marker, so no cause was found to fix in the flow.
The windows left out are not known to be clean: the sign-off gives no way to choose the windows, and
the project runs no DRC deck of its own.

Release 2.0
-----------

The compact die (299.865 x 199.910 um) is cut into 30 x 20 windows of 9.995 um, and each run checks
120 of the 600. On run c11, the layout of release 2.0, the release run's draw (so-15) and three more
draws ran, the seeds at low priority beside other runs in 2,563 to 2,608 s each::

  signoff run signoff/ofdm_acq_compact.toml --only drc --seed N -D results=build/ofdm_acq_compact -j 2 --out build/drc_c_sN

=======================================  ========  ========  =====================================
Run on run c11                           Windows   New       Markers in rules not judged (stock)
=======================================  ========  ========  =====================================
Release run so-15, default draw          120       120       67,694
``--seed 1``                             120       58        70,177
``--seed 4``                             120       27        70,104
``--seed 5``                             120       24        69,916
=======================================  ========  ========  =====================================

Every run passed its three items. Over the four, 229 of the 600 windows were checked:

==================  =========  =====
Place               Checked    Of
==================  =========  =====
Logic band          71         80
Macro channels      28         34
Macro edges         86         273
Over a macro        7          135
Pin edges           43         96
East pin edge       13         20
West pin edge       5          20
Keep-out edge       5          16
Keep-out            0          9
==================  =========  =====

Map of run c11's windows, as above::

  19 .m#m##mmm#mmmmm#mm##mmm##mmkkk
  18 .mmm#mm#m#mmmmm#mm#mm#m#mmmkkk
  17 .mmm#mmmm##mmmm#mmmm#mm#mmmkkk
  16 .mmm#mmmm#mmmm##mm#mmm#mmmm.##
  15 .mmm#mmm###mmmm#mmmmmmmmmmm###
  14 .mm##mm#m##mmm##mmmmmmmmmmm###
  13 .#mm#mmmm##mmmm.mm##mmmmmmm..#
  12 .mmm#mmmm##mmmm##m#mmmmmmmm..#
  11 .mmm.mm#m##mmmm#mm#mmmmm#mm##.
  10 .mmm.mmmm#mm#mm#mm#mmmm##mm##.
   9 #mmm.mmmm##mmmm#mm##mmm#mm####
   8 #mmm.mmmm#mmm#m#mm##mmmm#m#.##
   7 .mmm#mmmm##mmmm.mm##mmm##mm###
   6 .mm##mmm###mm#m#mm#mmmm#mm####
   5 ##mm#mmmm##mmmm#m###mmm##m####
   4 ##mm#mmmm##mmmm#mm#mmmm#mmm###
   3 ##mm#mmmm##m#mm#mm#mmmm#mmm###
   2 .#############################
   1 .################....########.
   0 ...#############.......##..#..

The east pin edge (13 of 20 windows) and the west pin edge (5 of 20) were covered, and so were 5 of
the 16 windows at the keep-out's edge. None of the keep-out's own nine windows was drawn, here or in
the six earlier draws on runs c9 and c10 (runs so-c1, so-dc9 and so-dc10: 237 and 206 windows), so
more seeds of the same draw are not expected to reach them: the draw appears to pass over windows
that hold no cell. Those windows hold the M6 and M7 straps and vias that every other window holds
too. The west edge, where the west band's logic stands beside the pins, was drawn least of the edges.

Release 3.0
-----------

The grade's die is release 2.0's, so it has the same 30 x 20 windows of 9.995 um, and each run checks 120 of the 600.
On the grade's layout as the release run so-19 built it (run g6 again, on a clean clone of commit 5710793), the
release run's draw and three more draws ran, the seeds side by side at 4 threads each in 849 to 877 s::

  signoff run signoff/ofdm_acq_1g25.toml --only drc --seed N -j 4 --out build/g_drc_sN

=======================================  ========  ========  =====================================
Run on the grade's layout                Windows   New       Markers in rules not judged (stock)
=======================================  ========  ========  =====================================
Release run so-19, default draw          120       120       65,951
``--seed 1``                             120       59        67,769
``--seed 2``                             120       44        64,779
``--seed 3``                             120       19        67,651
=======================================  ========  ========  =====================================

Every run passed its three items. Over the four, 242 of the 600 windows were checked:

==================  =========  =====
Place               Checked    Of
==================  =========  =====
Logic band          68         80
Macro channels      25         34
Macro edges         101        273
Over a macro        8          135
Pin edges           49         96
East pin edge       12         20
West pin edge       7          20
Keep-out edge       4          16
Keep-out            0          9
==================  =========  =====

Map of the grade's windows, as above::

  19 .m#m##mmm#m#mmm#mm##mmm##m#kkk
  18 .mmm#mm#m#mmmmm##m#mm#m#mmmkkk
  17 .mmm#mmmm##mmmm#mm#m#mmm#mmkkk
  16 .mmm#mmmm##mmmm#mm#mmm#m#m##..
  15 .mmm#mmmm##mmmm#mm#mmmm##mm.#.
  14 .mmm#mm#m##mmm##mm#mmmmm#mm...
  13 #mmm#mmmm##mmmm#m###mmm##mm..#
  12 .mmm#m#mm##mm#m##m##mmm#mm#..#
  11 .m#m.mmmm##mmmm#mm##mmmmmmm###
  10 .mmm.mm#m#mm#mm##m##mmmm#mm###
   9 #mmm.mmmm#mmmmm#mm##m#m#mm####
   8 .mmm.mmmm#mmm#m#mm##mmmm#m####
   7 .mmm.mmmm##mmmm.mm##mmm##m####
   6 .mm#.mmm###mmmm#mm##mmmm#mm###
   5 ##mm#mmmm##mmmm.mm#mmmm#mm####
   4 ##mm#mmmm##mmm#.mm#mmmmmmmm###
   3 ##mm#mmmm##mm#m#mm#mmmm##mm###
   2 ########.###.#################
   1 ##.#####.##########.########..
   0 ..#######..##...######.####...

As on release 2.0, none of the keep-out's nine windows was drawn, and the draws return to the same windows: the
third seed added 19. 358 windows, most of them over the macros or at their edges, were not checked on the grade.
