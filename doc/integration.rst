Integration notes
=================

The chip places two copies of the hard block ``ofdm_acq``, one for each OFDM channel. Each copy is
a flat, routed block on ASAP7 with the M1-M7 stack, 342.39 x 228.26 um, with nine SRAMs in a row
along its north edge and its logic in a band along the south edge. This guide gives what you need
to place, feed, clock, time and test a copy. It covers release 1.0 (commit 2b4b28c) and release
1.1, which is release 1.0 with one functional ECO (section Releases). The figures come from release
1.0's routed block in ``build/rel`` (run 14, commit 3a76e80) unless a table names another run. Its
layout is that of run 13, which the release run built again with the same figures. Release 2.0, a
smaller layout of release 1.1, differs in the ways that section Compact derivative (release 2.0)
gives.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Results folder
     - Built by
     - Function
   * - 1.0
     - 2b4b28c
     - ``build/ofdm_acq``
     - ``make finish``
     - ``ID`` reads 0xAC01
   * - 1.1
     - cc4011e
     - ``build/ofdm_acq_eco``
     - ``make eco``, on release 1.0's final database
     - ``ID`` reads 0xAC02; ``STATUS`` bit 12 ``SEARCH_EXHAUSTED`` (sticky), cleared by bit 12 of
       ``STICKY_CLEAR`` (``doc/interface.rst``, section Register ring)

Both releases are built by make from every later commit: ``make finish`` builds release 1.0 from
the frozen RTL in ``rtl/``, and ``make eco`` applies the patches in ``eco/`` to a copy of the RTL,
synthesizes it, and changes release 1.0's final database into release 1.1's
(``runs/eco_release_1_1.rst``). Release 1.1 keeps release 1.0's outline, pins, pin order, placed
cells, power grid and clock tree: it adds 154 cells in free sites, removes 38 and routes 348 nets
again. Everything in this guide holds for both releases, except the views' names, the ``ID`` value,
``STATUS`` bit 12 and the scan chain lengths (section Test).

Each release has views of its own. Both name the cell ``ofdm_acq``, so a chip reads the views of one
release only.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0
     - Release 1.1
   * - Layout
     - ``build/ofdm_acq/8_final.gds``
     - ``build/ofdm_acq_eco/8_final.gds``
   * - Abstract
     - ``views/ofdm_acq.lef``
     - ``views/ofdm_acq_eco.lef``
   * - Timing models
     - ``views/ofdm_acq_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views/ofdm_acq_eco_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Netlist, parasitics, constraints
     - ``8_final.v``, ``8_final*.spef``, ``8_final.sdc`` in ``build/ofdm_acq``
     - the same names in ``build/ofdm_acq_eco``
   * - Scan chains
     - ``build/ofdm_acq/scan_chains.tsv``
     - ``build/ofdm_acq_eco/scan_chains.tsv``

The shift-mode constraints ``constraints/ofdm_acq_shift.sdc`` serve both.

Views
-----

Build every view from a checkout with ``make finish``, which ends with ``make views``. The abstract
and the timing models are also committed under ``views/``. Files in the table lie in the results
folder (``build/ofdm_acq`` by default).

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``8_final.gds``
   * - Abstract
     - ``views/ofdm_acq.lef``. The finish stage's ``8_final.lef`` leaves the layers open between the
       block's shapes and is not the chip's abstract.
   * - Netlist
     - ``8_final.v``
   * - Parasitics
     - ``8_final.spef``, and ``8_final_slow.spef``, ``8_final_typical.spef`` and ``8_final_fast.spef``
       (the kit has one RC model, so they differ only in their header)
   * - Constraints
     - ``8_final.sdc`` (mode ``func``) and ``constraints/ofdm_acq_shift.sdc`` (mode ``shift``)
   * - Timing model
     - ``views/ofdm_acq_slow.lib``, ``_typical.lib`` and ``_fast.lib``, one corner a session, from the
       functional constraints without ``set_driving_cell``

The timing models carry the block's on-chip variation in every port arc, so do not derate the
block's instances again at the chip.

Pins
----

Pins sit on M4 on the west and east edges and on M5 on the north and south edges, grouped by
interface. In the block's own frame (R0, origin at the south-west die corner):

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Position (um)
   * - West
     - front-end
     - ``fe_corr_toggle``, ``fe_corr_timing``, ``fe_corr_phase``, then ``clk_smp``, ``rst_smp_n``,
       ``fe_smp_valid``, ``fe_smp_i``, ``fe_smp_q``
     - y = 4 to 222, ``clk_smp`` at y = 70
   * - East
     - FFT
     - ``fft_bin_valid``, ``fft_bin_index``, ``fft_bin_i``, ``fft_bin_q``, then ``fft_out_ready``,
       ``fft_out_valid``, ``fft_out_sop``, ``fft_out_i``, ``fft_out_q``
     - y = 4 to 190
   * - North
     - PLC decoder
     - ``plc_valid``, ``plc_bin``, ``plc_score``, ``plc_symbol``
     - x = 296 to 311
   * - South
     - ring, clocks, resets, test
     - ``rst_core_n``, ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_id``, ``ring_out_*``, ``clk_core``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - x = 10 to 332, ``clk_core`` at x = 171.18

Drive every input with at least the strength of BUFx2_ASAP7_75t_L and load every output with no
more than 4 fF, as the constraints assume.

Orientation
-----------

You can place a copy in R0, MX, MY or R180. Mirroring keeps every pin on its layer and every
layer in its direction, and it changes no wire, so the parasitics and timing views hold in all
four. R90 and R270 are not allowed, since they would turn the rows and put the M4 pins on the
north and south edges.

A mirror moves the interfaces to the opposite edge, and with them the north-east keep-out, which
must hold the chip's process monitor in every copy. Positions below are in the placed copy's frame,
from the south-west corner of its footprint.

.. list-table::
   :header-rows: 1

   * - Orientation
     - FFT
     - Front-end
     - PLC decoder
     - Ring, clocks, test
     - Keep-out, 30 x 30 um
   * - R0
     - east
     - west
     - north, x = 296 to 311
     - south
     - north-east, x = 312.39 to 342.39, y = 198.26 to 228.26
   * - MY (flipped east to west)
     - west
     - east
     - north, x = 31 to 47
     - south, order reversed
     - north-west, x = 0 to 30, y = 198.26 to 228.26
   * - MX (flipped north to south)
     - east
     - west
     - south, x = 296 to 311
     - north
     - south-east, x = 312.39 to 342.39, y = 0 to 30
   * - R180
     - west
     - east
     - south, x = 31 to 47
     - north, order reversed
     - south-west, x = 0 to 30, y = 0 to 30

The keep-out holds no cell of the block and no block wire on M1 to M5, and the block's M6 and M7
straps and wires cross it. The chip's monitor and its wires on M1 to M5 reach it from the two die
edges that bound it.

The die is not a whole number of M4 or M5 pitches (0.048 um), so a mirrored copy's pins do not
fall on the tracks of an unmirrored copy at the same grid. Place each copy so that its pin centres
land on the chip's tracks:

.. list-table::
   :header-rows: 1

   * - Pins
     - Pin centres from the copy's origin, modulo 0.048 um
   * - North and south (M5), R0 and MX
     - 0.012 um in x
   * - North and south (M5), MY and R180
     - 0.042 um in x
   * - West and east (M4), R0 and MY
     - 0.012 um in y
   * - West and east (M4), MX and R180
     - 0.008 um in y

The chip has no layer above M7, and the block routes on M2 to M7 and carries its straps on M5 to
M7 over the whole footprint, so no chip wire can cross a copy. The abstract covers the die on M1 to
M7 and leaves only M1 to M5 open over the keep-out.

Power
-----

The block's top straps run vertically on M7, 0.64 um wide, VDD through x = 20 + 40i um and VSS
through x = 40 + 40i um in R0. The chip feeds them at fixed points: 54 on VDD and 48 on VSS, six rows of
each. The pattern is not symmetric about the die's centre lines, so a mirrored copy moves its feed
points. In the placed copy's frame, for every i and j that fall inside the die:

.. list-table::
   :header-rows: 1

   * - Orientation
     - VDD feed points (um)
     - VSS feed points (um)
   * - R0
     - (20 + 40i, 20 + 40j)
     - (40 + 40i, 20 + 40j)
   * - MY
     - (2.39 + 40i, 20 + 40j)
     - (22.39 + 40i, 20 + 40j)
   * - MX
     - (20 + 40i, 8.26 + 40j)
     - (40 + 40i, 8.26 + 40j)
   * - R180
     - (2.39 + 40i, 8.26 + 40j)
     - (22.39 + 40i, 8.26 + 40j)

A mirror maps x to 342.39 - x and y to 228.26 - y. In every orientation VSS lies 20 um east of
VDD, so one chip pattern of feed points can serve both copies if each copy's origin is set to
match it.

The specification allows a static drop of 2.5% on each rail. The block and the chip's grid form
two levels whose drops add, so the limit is shared out between them. With ideal sources at the
feed points the block takes the share below, and the rest is left to the chip's grid from its
supply to the feed points of each copy, with both copies drawing. The block's figures come from
the whole sign-off run on commit 829de5c, and the sign-off's ``power`` and ``ir`` checks on
``build/rel`` (commit 3a76e80) gave the same.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Left for the chip's grid
   * - VDD
     - 1.46% (10.2 mV)
     - 1.04% (7.3 mV)
   * - VSS
     - 1.70% (11.9 mV)
     - 0.80% (5.6 mV)

The block draws 82.2 mW at TT on the bench's workload, so two copies draw 164.4 mW. The SRAMs
take 63.9 mW of it, each at 4 mW on top of its Liberty power, so the power and the drop are
estimates. The worst points lie in the channels between the SRAMs, near x = 100 to 111 um and
y = 158 to 161 um in R0. The drop is static, and the sign-off judges no dynamic drop and no
current density.

Clocks
------

The three clocks are mutually asynchronous, and each copy has its own three clock pins. Balance
the chip's tree to each pin with the block's insertion delay below. The delay is counted from the
pin to the register clock pins, without OCV derates, and leaves out the input driver that the
constraints put on the pin, which the chip's driver replaces. It holds for the slew that driver
gives at the pin, about 45 ps at SS. The figures come from ``make paths`` on ``build/rel`` ("Memory
clock branch", section Insertion delay of the routed block).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - SS min / mean / max (ps)
     - TT min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk_core``
     - 909 ps
     - 234.4 / 248.2 / 257.1
     - 175.9 / 184.4 / 194.3
     - 141.4 / 148.6 / 159.5
   * - ``clk_smp``
     - 4.882 ns
     - 152.0 / 157.3 / 159.1
     - 113.7 / 117.7 / 119.0
     - 91.3 / 95.6 / 97.0
   * - ``clk_ring``
     - 10 ns
     - 130.6 / 138.1 / 139.7
     - 97.9 / 103.1 / 104.4
     - 79.2 / 83.3 / 84.7

The nine SRAMs hang on a branch of their own that leads the ``clk_core`` registers' mean by 93 to
99 ps at SS, 69 to 75 ps at TT and 55 to 62 ps at FF. That advance is part of the block's timing.
Balance the chip to the registers' mean, not to the SRAMs.

Timing at the edge
------------------

Port budgets count from the mean clock arrival at the block's registers, so they hold whatever the
chip's insertion delay is, as long as the chip times its side against the same mean.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget, max
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - East, in
     - ``fft_bin_*``, ``fft_out_ready``
     - 410 ps input delay
     - 125.0
     - 20.2
   * - East, out
     - ``fft_out_*``
     - 360 ps output delay
     - 197.5
     - 78.4
   * - West, in
     - ``fe_smp_*``
     - 2.2 ns input delay
     - 2,360.7
     - 14.5
   * - West, out
     - ``fe_corr_*``
     - 450 ps output delay
     - 207.2
     - 48.5
   * - North, out
     - ``plc_*``
     - 400 ps output delay
     - 194.5
     - 29.2
   * - South, in
     - ``ring_in_*``, ``ring_id``
     - 4.0 ns input delay
     - 5,520.3
     - 17.8
   * - South, out
     - ``ring_out_*``
     - 4.0 ns output delay
     - 5,536.8
     - 35.9
   * - Test, in
     - ``scan_in``, ``scan_en``, ``scan_mode``
     - 40% of the chain's clock
     - 315.2
     - 9.8

Every minimum delay is 0 ps. The slacks are from the sign-off's timing group on ``build/rel`` where
its reports hold the path and from ``make paths`` otherwise ("Critical paths of the routed block").

The block keeps a hold margin at its edge. It meets hold at FF by 9.8 ps alone, in both modes
(sign-off timing group on ``build/rel``, and the whole sign-off on commit 829de5c), because the
flow repairs hold to 15 ps before routing and pads the routed block to 10 ps. A block's paths read
a few ps worse inside the chip's flat timing than alone, and the margin covers that, so do not
spend it at the top. The worst hold path starts at ``scan_in[0]``, so the chip's scan source must
arrive no earlier than the mean clock arrival at the block's registers. A timer that holds
``scan_en`` at 0 by case analysis may read the full adders' CI to SN arcs in ``diff_prod`` faster
than the sign-off does. The flow pads those ends too, and reads at least 10.3 ps with ``scan_en``
held and free.

Constraints
-----------

The flow writes the functional mode only, as ``8_final.sdc``. That file has every port budget
resolved against a named register clock pin (``-reference_pin``), so it stands alone, but in the
chip those pins need the copy's instance path. For scan shift use ``constraints/ofdm_acq_shift.sdc``
as it is: every clock at 10 ns, ``scan_en`` and ``scan_mode`` held at 1, and 4.0 ns on every port.
It finds its reference pins when it is read, through the sign-off's port-budget script
``/opt/signoff/sdc.tcl``, so read the block's parasitics before it. The functional source,
``constraints/ofdm_acq_func.sdc``, works the same way.

SRAM timing
-----------

fakeram7_2048x39 has a typical Liberty view only, which every corner reads. The constraints derate
those instances by 10%, early and late, so every figure on a path through an SRAM is an estimate:
the read path (500.5 ps of setup at SS), the SRAM inputs (373.0 ps of setup at SS, 22.1 ps of hold
at FF) and the memory clock advance. Time them again when a view of the real memory exists.

Register ring and straps
------------------------

The register ring is a daisy chain on ``clk_ring``, and each copy is one node of it. Feed
``ring_in_*`` of one copy from ``ring_out_*`` of the other or of any other node. Every word leaves
``ring_out_*`` three ``clk_ring`` cycles after it arrived, unchanged unless the copy answers it. A
copy answers the frames whose node id (header bits 11:8) equals its ``ring_id``.

Tie ``ring_id`` (4 bits) to a different value on each copy, and to a value that no other node on
the ring uses. It is registered at the pin like the ring's data and timed with the ring's budget,
so tie cells at the chip serve.

Keep ``ring_in_valid`` low at a copy from the assertion of its ``rst_ring_n`` until the third
``clk_ring`` edge after the release. The node drops every word while it is in reset, other nodes'
frames included, and takes the first word after it as a header, so a frame cut by the release is
read from its data word. A data word with bit 14 clear and this copy's id in bits 11:8 is then
executed as an access.

Reset and the FFT
-----------------

Reset the FFT channel that serves a copy with that copy's ``rst_core_n``. The block drops its tag
of every symbol in flight when its core resets, and the FFT must then drop partial input and
pending bins and start again at the next ``fft_out_sop``. The FFT returns one contiguous burst of
N bins for each symbol, in the order that the symbols were sent, with at least 32 core cycles
between the last bin of one burst and the first bin of the next.

Each reset asserts asynchronously and is released through its own domain's synchronizer, and each
may be used alone ("Mandrel-ACQ interface", section Clocks and resets). The corrections
``fe_corr_timing`` and ``fe_corr_phase`` are stable whenever ``fe_corr_toggle`` is stable, so the
front-end can take them on its own clock after synchronizing the toggle. From release 2.2 they keep their values
through a core reset, and only a reset of all three domains together sets them and the toggle to 0.

Test
----

``scan_mode`` at 1 bypasses the block's reset synchronizers, and ``scan_en`` at 1 shifts, opens
every clock gate and holds every SRAM chip enable low. Shift at 10 ns. The chains are stitched by
location in each layout run and written to ``scan_chains.tsv`` in the results folder, with each
flop's position and polarity. ASAP7's scan flop (SDFH) has an inverted output only, so every flop
inverts the bit it passes on, and a chain of odd length delivers its data inverted at ``scan_out``.
In ``build/rel``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - At ``scan_out``
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk_core``
     - 756
     - true
   * - 1, 3, 5, 7, 9, 11, 13
     - ``clk_core``
     - 757
     - inverted
   * - 14
     - ``clk_smp``
     - 566
     - true
   * - 15
     - ``clk_ring``
     - 525
     - inverted

The 16 chains hold 11,682 scan flops. The reset synchronizers' 14 flops are not on a chain.

Release 1.1 adds four scan flops: one to chain 1 and two to chain 2 (``clk_core``) and one to chain
15 (``clk_ring``). Chains 1 and 2 then hold 758 flops and chain 15 holds 526, so chains 1 and 15
deliver their data true at ``scan_out``, not inverted. Take each release's test patterns from its
own ``scan_chains.tsv``.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is release 1.1's function laid out again in a smaller die, with the port registers at
their pins and spare cells in the base layers. The cell is still ``ofdm_acq``, with release 1.1's
ports, interfaces, port budgets, register ring and test (``ID`` reads 0xAC02), so the rules above
hold for it. Its outline, positions, views and figures are its own. ``make compact`` builds it into
``build/ofdm_acq_compact/``, and the positions and delays below come from its run c11, the layout of
release 2.0. Each rail's IR drop is in ``runs/compact.rst``, and the figures in the sections above
are the releases'.

The die is 299.865 x 199.910 um (59,946.0 um2, against 78,153.9 um2 for releases 1.0 and 1.1). The
nine SRAMs stand in one row along the north edge above a south logic band of about 29 um. The
keep-out is the 30 x 30 um square at x = 269.865 to 299.865 um and y = 169.910 to 199.910 um in R0,
under the same rules as in the releases. You can place a copy in R0, MX, MY or R180 as before, and a
mirror now maps x to 299.865 - x and y to 199.910 - y. The die is again not a whole number of M4 or
M5 pitches, so take the pin centres of a mirrored copy from its abstract.

Pins keep their edges, layers and order, in new spans. In R0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Position (um)
   * - West, M4
     - front-end
     - ``fe_corr_toggle``, ``fe_corr_timing``, ``fe_corr_phase``, then ``clk_smp``,
       ``rst_smp_n``, ``fe_smp_valid``, ``fe_smp_i``, ``fe_smp_q``
     - y = 4 to 60, then 70 to 193.9, ``clk_smp`` at y = 70
   * - East, M4
     - FFT
     - ``fft_bin_valid``, ``fft_bin_index``, ``fft_bin_i``, ``fft_bin_q``, then
       ``fft_out_ready``, ``fft_out_valid``, ``fft_out_sop``, ``fft_out_i``, ``fft_out_q``
     - y = 4 to 100, then 120 to 164
   * - North, M5
     - PLC decoder
     - ``plc_valid``, ``plc_bin``, ``plc_score``, ``plc_symbol``
     - x = 225.8 to 255.8
   * - South, M5
     - ring, clocks, resets, test
     - ``rst_core_n``, ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_id``, ``ring_out_*``,
       then ``clk_core``, then ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - x = 10 to 145.9, ``clk_core`` at x = 149.9, then 153.9 to 289.9

The SRAMs keep the releases' orientations, all at y = 31.050 um in R0:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
   * - ``u_smp_buffer.u_bank0.u_ram``
     - R180
     - 19.008
   * - ``u_smp_buffer.u_bank1.u_ram``
     - MX
     - 51.354
   * - ``u_smp_buffer.u_bank2.u_ram``
     - R180
     - 73.386
   * - ``u_smp_buffer.u_bank3.u_ram``
     - MX
     - 105.732
   * - ``u_cp_corr.u_terms.u_ram``
     - R180
     - 127.764
   * - ``u_pilot_track.u_hist0.u_ram``
     - R180
     - 160.110
   * - ``u_pilot_track.u_hist1.u_ram``
     - MX
     - 192.456
   * - ``u_plc_search.u_score0.u_ram``
     - R180
     - 214.488
   * - ``u_plc_search.u_score1.u_ram``
     - MX
     - 246.834

The M7 straps take the chip's feed at 40 points on each rail, eight columns of five, where the
releases had 54 on VDD and 48 on VSS. In R0 VSS lies 14 um east of VDD, so in MY and R180 it lies
14 um west of it, and a chip pattern of feed points fits a mirrored copy only if it is mirrored
with it. For i = 0 to 7 and j = 0 to 4:

.. list-table::
   :header-rows: 1

   * - Orientation
     - VDD feed points (um)
     - VSS feed points (um)
   * - R0
     - (3 + 40i, 20 + 40j)
     - (17 + 40i, 20 + 40j)
   * - MY
     - (16.865 + 40i, 20 + 40j)
     - (2.865 + 40i, 20 + 40j)
   * - MX
     - (3 + 40i, 19.91 + 40j)
     - (17 + 40i, 19.91 + 40j)
   * - R180
     - (16.865 + 40i, 19.91 + 40j)
     - (2.865 + 40i, 19.91 + 40j)

The clock tree is built as in the releases, with the SRAM branch ahead of the registers, so balance
the chip's tree to the registers' mean at each clock pin as before. Insertion delays on extracted
wires of run c11, from the pin to the registers (``make paths``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS min / mean / max (ps)
     - TT mean (ps)
     - FF mean (ps)
   * - ``clk_core``
     - 10,710
     - 247.3 / 260.2 / 271.4
     - 192.6
     - 154.5
   * - ``clk_smp``
     - 570
     - 122.7 / 134.1 / 137.5
     - 99.0
     - 79.6
   * - ``clk_ring``
     - 530
     - 128.8 / 132.7 / 134.3
     - 98.7
     - 79.7

The SRAMs' clock pins are 100.3 to 103.4 ps ahead of the ``clk_core`` mean at SS, and 60.8 to 64.3 ps
at FF.

The derivative's sign-off holds each rail's static drop at or under 1.70%, so the chip's grid keeps
0.80% (5.6 mV) of the 2.5% on each rail. On VDD that is less than the 1.04% that the releases leave.

Each copy needs the derivative's own views. They name the cell ``ofdm_acq`` like the releases'
views, so a chip reads one release only.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``views/ofdm_acq_compact.lef``
   * - Timing models
     - ``views/ofdm_acq_compact_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Layout, netlist, parasitics, constraints
     - ``8_final.gds``, ``8_final.v``, ``8_final*.spef``, ``8_final.sdc`` in ``build/ofdm_acq_compact``
   * - Scan chains
     - ``build/ofdm_acq_compact/scan_chains_ordered.tsv``
   * - Spare cells
     - ``runs/compact_spare_cells.tsv``

``make compact`` writes the abstract and the timing models to ``build/ofdm_acq_compact/views/``, and
``make compact-views-update`` copies them into ``views/``. Take the scan chains' lengths and
polarities from the derivative's own ``scan_chains_ordered.tsv``: the chains are stitched again once
the clock tree is built, so their order differs from the releases'.

The spare cells are there for a later change in the metal layers. The table lists every cluster's
cells (instances named ``spare_*``) with their masters and positions. A spare flop is an SDFHx1
clocked by ``clk_core`` and hung on its tree. Its other inputs are tied low, it has no reset and it
is on no scan chain, so a change that uses one resets it through a spare gate on D. Every other
spare input is tied low through its cluster's TIELOx1, and every spare output is open.
Metal-only change (release 2.1)
-------------------------------

Release 2.1 is release 2.0 with one change in the metal layers: ``CTRL`` bit 2 ``HALT_ON_EXHAUST``
and ``ID`` 0xAC03 (the interface description). Its base layers, outline, pins, power grid, clock
tree and feed points are release 2.0's, so everything said above for release 2.0 holds for it,
and a chip that was laid out around release 2.0 takes release 2.1 without a change of its own.
Only the masks of M1 to M4 and V1 to V3 differ. ``make metal-layout`` builds it from release 2.0's
final database into ``build/ofdm_acq_metal/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``views/ofdm_acq_metal.lef``
   * - Timing models
     - ``views/ofdm_acq_metal_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Layout, netlist, parasitics, constraints
     - ``8_final.gds``, ``8_final.v``, ``8_final*.spef``, ``8_final.sdc`` in ``build/ofdm_acq_metal``
   * - Scan chains
     - ``build/ofdm_acq_metal/scan_chains.tsv``
   * - Spare cells
     - ``runs/metal_spare_cells.tsv``, with the spares that release 2.1 uses marked

Chains 4 and 15 are two flops longer than in release 2.0 (759 and 528 flops), and their polarities
are unchanged. The release 2.1 timing models differ from release 2.0's by at most 2.95 ps (clock to
``ring_out_data[4]`` at SS, whose register sits on the ``clk_ring`` leaf that the change loads), and
10 of 783 arcs at SS differ by more than 1 ps. Take the models of the release that you place. The spare table marks the 29 spares that release
2.1 uses; the others are still free for a later change, with the same rules as above.

Software that uses the halt clears ``RUN`` before it resets the core if the block must stay
halted, and clears ``SEARCH_EXHAUSTED`` before it sets ``RUN`` again or resets the core with ``RUN``
set.

Mended releases 2.2 and 3.1
---------------------------

Releases 2.2 and 3.1 are the levels that are delivered now: release 2.1 and release 3.0 with five faults mended
("Mandrel-ACQ interface" gives each rule), with the same register map, ``ID`` 0xAC03, pins and outline. Release 2.2
(``ofdm_acq`` at 909 ps) is laid out again by the speed grade's flow in release 2.0's outline with release 2.0's pins,
so a chip laid out around release 2.0 or 2.1 takes it in the same slot; ``make fixes`` builds it into
``build/ofdm_acq_fixes/``. Release 3.1 is the grade laid out again from the mended RTL by ``make 1g25``. Both are new
layouts, not metal changes: every mask differs from the release before, and the spare cells and scan chains are
their own.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.2
     - Release 3.1
   * - Abstract
     - ``views/ofdm_acq_fixes.lef``
     - ``views/ofdm_acq_1g25.lef``
   * - Timing models
     - ``views/ofdm_acq_fixes_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views/ofdm_acq_1g25_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Layout, netlist, parasitics, constraints
     - ``8_final.*`` in ``build/ofdm_acq_fixes``, ``func`` from ``constraints/ofdm_acq_func.sdc``
     - ``8_final.*`` in ``build/ofdm_acq_1g25``
   * - Scan chains
     - ``build/ofdm_acq_fixes/scan_chains_ordered.tsv``
     - ``build/ofdm_acq_1g25/scan_chains_ordered.tsv``
   * - Spare cells
     - ``runs/fixes_spare_cells.tsv``, with a clock column
     - ``runs/1g25_spare_cells.tsv``

What changes for the chip:

- The corrections ``fe_corr_timing``, ``fe_corr_phase`` and ``fe_corr_toggle`` keep their values through a core
  reset. Only a reset of all three domains together sets them to 0.
- A symbol being forwarded when ``RUN`` is cleared, the ring is reset or the sequencer returns to timing search goes
  out whole, so the FFT always receives N samples of one symbol after each ``fft_out_sop``.
- Symbol 0 can start one symbol period later than before (a peak in the first 8 samples of its window).
- The block has about 6,000 more cells, for the pilot tracker's break records, and draws more power; the
  figures of each release are in the README.

Speed grade of 1.25 GHz (releases 3.0 and 3.1)
-----------------------------------------------

Release 3.0 is the level ``ofdm_acq_1g25``: release 2.1's function and registers, ``ID`` 0xAC03, with ``clk_core`` at
800 ps, laid out again in release 2.0's outline with release 2.0's pins, so that the chip's slot and its wiring to the
block take either grade. Its abstract has the same pins and shapes as ``views/ofdm_acq_compact.lef`` (the project's
pins check compares them), and the cell is still named ``ofdm_acq``, so a chip reads the views of one grade.
``make 1g25`` builds it into ``build/ofdm_acq_1g25/`` with its own flow (``flow/1g25/``). Release 3.0 is commit
5710793, signed off with the other four releases in the release run so-19.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``views/ofdm_acq_1g25.lef``
   * - Timing models
     - ``views/ofdm_acq_1g25_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Layout, netlist, parasitics, constraints
     - ``8_final.gds``, ``8_final.v``, ``8_final*.spef``, ``8_final.sdc`` in ``build/ofdm_acq_1g25``
   * - Scan chains
     - ``build/ofdm_acq_1g25/scan_chains_ordered.tsv``, stitched again by clock leaf after the tree
   * - Spare cells
     - ``runs/1g25_spare_cells.tsv``, with a clock column

What differs for the chip:

- ``clk_core`` runs at 800 ps. The port budgets keep their values in ps (east inputs 410, east outputs 360, north 400,
  west corrections 450), so the chip's side of each budget is unchanged and the block's side is 109 ps shorter.
  Scan ports of the core chains get 40% of 800 ps. The constraints are ``constraints/ofdm_acq_1g25_func.sdc`` and,
  for shift, ``constraints/ofdm_acq_shift.sdc``.
- The forward margin F is 6,866 in 8K mode and 3,441 in 4K mode. The FFT may stall the forward stream for at most
  1,326 samples (6.5 us) of an 8K symbol before the buffer overruns, against 1,509 in the other releases. The grade
  also works with ``clk_core`` at 909 ps.
- The first sample of a forward burst leaves one cycle later than in release 2.1, because ``fft_out_ready`` now loads
  only the port register and the FIFO advances one cycle after a take (``doc/spec.rst``, section Speed grade).
- Clock insertion from each clock's root, without derates, in release 3.1 (``runs/1g25_paths.txt``): ``clk_core``
  231.6 / 250.0 / 262.7 ps at SS (min / mean / max) and 139.8 / 149.0 / 157.7 ps at FF, with the SRAMs 92.6 to
  96.1 ps (SS) and 56.5 to 60.9 ps (FF) ahead of the mean; ``clk_smp`` 137.4 ps and ``clk_ring`` 141.1 ps mean at SS. Balance the chip to
  the registers' mean, as for the other releases.
- The spare flops are on three clocks: 110 on ``clk_core``, 12 on ``clk_ring`` beside the ring node and 6 on
  ``clk_smp`` in the west band, so a later metal change of the grade needs no flop moved between clocks.
- The static IR drop of the block alone is 1.31% on VDD and 1.46% on VSS in release 3.1 (1.36% and 1.47% in release
  3.0), against release 2.2's 1.23% and 1.31%, with the same 40 feed points a rail; the block draws more at 800 ps. Size the chip grid's share of
  the 2.5% for the grade if both grades may sit in one slot.

The power grid, feed points, keep-out, orientation rules and SRAM placement are release 2.0's.
