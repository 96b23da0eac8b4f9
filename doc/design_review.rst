Design review
=============

The plan was reviewed before design work by reading the requirements and the plan and working concrete cases through it.
Only faults that could be shown with a failing case were kept. A second set of cases came from a later reading of the plan.
Each row gives the failing case, its severity, the fix now in the specification, and the testbench run or layout run that
covers it. Runs are named as in the testbench (``+test=NAME``), and the Status column of the verification plan in the
specification says which of them pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tracking started at timing lock, before the PLC offset was known, so for 64 or more symbols the pilot pattern pointed
       at data cells and the loop filters integrated random angles.
     - serious
     - The tracker starts only after the first detection, with pilot positions counted from the detected PLC bin, after the
       history valid bits and the loop filters are cleared.
     - ``offset_frame2``: no correction before ``plc_valid``, the model's corrections after.
   * - R2
     - One bank mux and capture served both the forward stream and the correlator, so during a forward burst the
       correlator's reads were lost and every post-lock peak was wrong.
     - serious
     - Two read paths, each with its own 4:1 bank mux and capture.
     - ``workload`` and ``cp192_4k`` check ``PEAK_OFFSET`` on symbols whose end overlaps a forward burst; placed timing of
       both capture paths.
   * - R3
     - A two-entry skid buffer 300 um from the reader lost samples on a one-cycle stall, since about five samples are in
       flight and the SRAM output is unknown after a cycle without access.
     - moderate
     - A 16-entry output FIFO at the east edge that grants the reader credits.
     - ``stalls``: random ``fft_out_ready`` stalls of 1 to 20 cycles, every sample once and in order.
   * - R4
     - Forwarding started 8,190 cycles before the last sample left 0.1 cycle of margin, less than the commit delay, so the
       last sample sent was one symbol old.
     - moderate
     - Start at committed sample 6,683 (8K) or 3,350 (4K), 16 samples of margin, and never read past the committed
       pointer.
     - ``workload``, ``cp192_4k``, ``cp1024_4k``: every forwarded sample compared with the model, in both FFT sizes.
   * - R5
     - Memories keep their contents across a restart, so gate-level runs from all-ones memories subtract stale terms and
       compare pilots with stale valid entries, while RTL from zeroed memories passes.
     - serious
     - Terms not written since the restart count as zero, no peak before N + L new samples, history cleared and loop
       filters reset before tracking.
     - Gate-level runs of the bench from random and all-ones starts at sign-off; ``cp1024_4k`` with a mode and CP change.
   * - R6
     - Synchronous resets behind clock gates whose enables are low during reset never see an edge, so sums and integrators
       stay unknown after reset.
     - serious
     - Every clock gate's enable is ORed with its domain's synchronized reset.
     - Four-state simulation after reset (no control output unknown); the three reset runs.
   * - R7
     - On overrun the plan withdrew ``fft_out_valid`` and the bin port carried no symbol tag, so search and tracking could
       slip by a symbol.
     - serious
     - Valid is never withdrawn, a bad symbol goes out at full length, a tag FIFO pairs each burst with its symbol's flags,
       and search and tracking skip bad symbols but count them.
     - ``overrun``: ``OVERRUN`` set, symbol count and PLC frame alignment kept.
   * - R8
     - ``rst_core_n`` alone left the FIFO's write side accepting samples, and the read pointer's return to zero replayed
       stale samples.
     - serious
     - The synchronized ``rst_core_n`` holds the FIFO's write side in reset and samples are dropped.
     - ``rst_core``: reset alone in mid-traffic, a sample in the first cycle after release.
   * - R9
     - Configuration was taken only in idle, but nothing returned the sequencer to idle short of a core reset, and after a
       wrong timing peak h0 stepped for ever.
     - moderate
     - A ``RUN`` bit taken at any time, clearing it returns to idle, a ``CFG_PENDING`` status bit, and a return to timing
       search once every offset has been tried.
     - ``cfg_during_run``: a mode write during acquisition, then ``RUN`` cleared and set.
   * - R10
     - VSS feed points at (40 + 40i, 40 + 40j) um left the band below y = 40 um and the west 38 um with no VSS feed, and an
       estimate gave 16.2 mV of VSS drop against 17.5 mV before via drops.
     - serious
     - VSS feed points at (40 + 40i, 20 + 40j) um, on the same rows as VDD.
     - Static IR drop on the routed block with those feed points, both rails.
   * - R11
     - An SRAM clock advance of 60 ps shrinks to about 34 ps at FF, leaving 0 to 4 ps of hold margin on each of the 468 SRAM
       inputs.
     - moderate
     - Advance of about 100 ps at SS (about 55 ps at FF), SRAM input hold checked at FF after every stage, and room for one
       delay cell per input in the channels.
     - Hold at FF after the clock tree and after routing, with the SRAM input pins listed in the run record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One matching row was taken as a detection. In 4K mode with 16 lanes, data matches row 1 about 0.2 times a symbol, so a
       wrong PLC position went north and tracking steered the front-end from wrong pilots.
     - serious
     - A detection needs the eight-row sum to reach ``SUM_THRESH``. A false hit resumes the row 1 search, and h0 is not
       stepped at the end of that frame.
     - ``false_hit``.
   * - S2
     - After ``rst_smp_n`` the forward in progress could not both complete at full length and stay behind the committed
       pointer, so the FFT was left with a partial symbol.
     - serious
     - After a sample-domain reset the reader ignores the committed pointer until that symbol has gone out at full length,
       tagged bad, and no new forward starts before then.
     - ``rst_smp``: reset during a forward burst.
   * - S3
     - A skipped bad symbol left the previous period's pilots marked valid, so the next comparison spanned two periods and
       doubled the phase and slope errors.
     - serious
     - As a bad symbol's bins return, the history at its pilot positions is marked invalid.
     - ``overrun``: corrections after the bad symbol compared with the model; ``pilot_break`` for a symbol that breaks
       instead (row F4).
   * - S4
     - After ``rst_core_n`` alone the core copies returned to defaults while the registers showed the programmed values with
       nothing pending, and acquisition ran on defaults.
     - serious
     - After a core reset the whole configuration is marked pending and sent again, and ``RUN`` is acted on only once it
       has been taken.
     - ``rst_core``: acquisition resumes and detects without any register being written again.
   * - S5
     - A core reset in mid-symbol left the FFT stream and the tag FIFO out of step, since the plan did not say what the FFT
       does with the interrupted symbol.
     - moderate
     - The FFT channel that serves the block is reset with ``rst_core_n`` and drops partial input and pending bins.
     - ``rst_core``: the testbench's FFT follows that rule and the bin stream realigns.
   * - S6
     - After lock, a preamble lost to an overrun either stepped h0 away from a good lock or, if lock was kept for ever, let
       a real loss go undetected.
     - serious
     - After detection h0 is held. Consecutive missed preambles are counted, frames with a bad preamble symbol are not
       counted, and ``LOSS_COUNT`` misses return to timing search with ``LOSS_OF_LOCK`` set.
     - ``false_hit``: after detection a frame without its preamble is a miss, and with ``LOSS_COUNT`` = 1 the block
       returns to timing search with ``LOSS_OF_LOCK`` set. ``bad_preamble``: with ``LOSS_COUNT`` = 2, a miss, then a frame
       whose row 4 symbol is lost to an overrun, then a second miss, and the lock is lost only at the second miss.
       ``bad_preamble_hit``: the same with the preamble sent in the middle frame and its row 1 symbol lost, which gives no
       report and keeps the miss count. ``bad_preamble_late``: two frames with their preamble present and a later row lost
       (row 5, then row 8), between two misses, give no report and keep the miss count. All three run in the sign-off's
       extra bench.

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The plan's ten chains put every ``clk_core`` flop on chains 0 to 7. The first synthesis holds about 10,800
       ``clk_core`` flops at eight lanes, so a core chain needs about 1,350 flops against the limit of 1,000.
     - moderate
     - Sixteen chains: 0 to 13 on ``clk_core`` (about 780 flops each), 14 on ``clk_smp`` and 15 on ``clk_ring``, with
       ``scan_in`` and ``scan_out`` 16 bits wide.
     - The floorplan and scan target check on the placed layout, and the scan shift simulation through every chain.
   * - R13
     - A ready input that has to pass a port register cannot serve a valid/ready source with registered outputs: the
       source learns of a transfer a cycle late and sends the sample twice.
     - moderate
     - ``fft_out_ready`` is the one input with logic behind its pin: it advances the head of the east output FIFO through
       about two gates. Its 410 ps input delay leaves about 470 ps, so the path is short against its budget.
     - Placed timing of the ``fft_out_ready`` path; ``stalls``.
   * - R14
     - With a pin register and an output register only, the ring node must answer a header before it knows whether a data
       word follows, so the lone-header rule needed logic behind the ``ring_in_valid`` pin.
     - minor
     - The ring latency is three ``clk_ring`` cycles, and the answer is decided with the next word's valid already
       registered.
     - ``ring_access`` (a lone header passes unexecuted).

The first review also checked these and found them sound: macro orientations against the LEF's pin order, score capacity at
20 lanes (2,040 of 2,048 words per memory), one window closing per cycle for every lane count up to 20 in both modes, four
correlator accesses within 5.37 cycles up to a CP of 1,024, the outline and macro positions, pin counts per edge, the port
budgets, the seven-stage bin pipeline, the accumulator's depth, and one set of scan chains per clock. The even and odd score
memories work only if the score read-modify-write has an odd read-to-write latency, which the specification requires.

Release 1.1 change
------------------

Release 1.1 adds ``SEARCH_EXHAUSTED`` and a new ``ID`` to the frozen design, as a patch and an ECO on the routed layout.
The rows give the failing cases that the change could bring and the test or run that covers each. Runs marked as extra
are in the ECO configuration's extra bench, and the main runs check bits 12 to 15 of ``STATUS`` in every case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The search runs out of offsets while a status snapshot is in flight. If the event only showed in the snapshot of
       its own cycle, it was lost and firmware saw no reason for the return to timing search.
     - serious
     - The event is collected with the other sticky events between snapshots and crosses on the same handshake.
     - ``exhausted`` (extra): a search with no preamble through every offset, with ``STATUS`` read after each
       symbol, sets the bit only once the last offsets' frame has ended, and it reads back through the ring.
   * - E2
     - Any return to timing search set the bit, so a loss of lock, a sample reset or a core reset in PLC search read
       as an exhausted search.
     - serious
     - Only the sequencer's exit from PLC search on the exhausted flag sets it, and a synchronized sample reset in the
       same cycle wins. ``RUN`` low goes to idle before the case is decoded.
     - ``false_hit`` (detection, then loss of lock), ``bad_preamble`` (loss of lock), ``rst_smp`` and ``rst_core``,
       each with bit 12 clear;
       ``plc_search_run_cleared`` and ``plc_search_rst_core`` (extra), ``RUN`` cleared and a core reset in the last
       offsets' frame.
   * - E3
     - A ``STICKY_CLEAR`` of bit 12 in the ring cycle that brings a new event cleared the event with it.
     - moderate
     - Set wins over clear in the ring node, for bit 12 as for bits 5 to 8.
     - ``exhausted_same_cycle`` (extra): the clear lands in the snapshot's own ring cycle, and the bit stays set.
   * - E4
     - Firmware could not tell release 1.1 from release 1.0.
     - moderate
     - ``ID`` reads 0xAC02.
     - ``ring_access`` and every extra run read ``ID``.
   * - E5
     - A core or sample reset cleared the bit, or a ring reset left it set, so firmware lost the event or saw a stale one.
     - minor
     - The bit resets with the other sticky bits, on ``rst_ring_n`` only.
     - ``exhausted`` (kept through ``rst_smp_n`` and ``rst_core_n``) and ``exhausted_same_cycle`` (cleared by
       ``rst_ring_n``), both extra.
   * - E6
     - A new register left off the scan chains, on the wrong clock branch, or with a short scan path that misses hold.
     - moderate
     - Each new flop is a scan flop in the nearest chain of its own clock, clocked from the nearest leaf buffer of its
       branch, and its ends are padded on extracted wires.
     - The ECO layout's floorplan and scan check with the new chain file, the scan shift simulation of its netlist,
       and the sign-off's ``crossings``, ``clocks`` and ``slack`` checks.
   * - E7
     - An ECO that copies the wrong cones, or misses a changed register, gives a layout that no longer matches the
       patched RTL.
     - serious
     - The changed endpoints come from a comparison of both synthesized netlists, and the ECO netlist must equal the
       patched RTL synthesized again.
     - The sign-off's ``equiv`` and ``rtl`` checks in the ECO configuration, and gate-level runs of the bench on it.
   * - E8
     - The ECO moves or resizes released cells, or disturbs the clock tree beyond the new flops.
     - moderate
     - Released cells stay locked while the new ones are legalized, and only nets whose pins changed lose their wires.
     - The ``frozen`` check against release 1.0's final layout, with goals on the cells moved, resized and added and the
       nets routed again (``runs/eco_release_1_1.rst``).

Compact derivative (release 2.0)
--------------------------------

These rows come from reading the requirements, the derivative's plan and the released block's records, and working
cases through them. Rows D6 to D10 came up later, while the grid was derived, the port registers and spares were
placed, the hold repair was reworked and the release run judged the layout. The
figures of the covering runs go in ``runs/compact.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Static IR was judged against the whole 2.5%. On the 299.9 x 199.9 um die the released feed offsets leave 35 feeds
       a rail, against 54 on VDD and 48 on VSS before, so each feed carries 2.35 mW instead of 1.52 and 1.71 mW. The
       released grid then scales to about 2.2%, which with the chip grid's 0.80% on VSS makes 3.0%.
     - serious
     - Each rail stays at or under 1.70%, a goal in the derivative's sign-off configuration. The feed offsets are new,
       and M5 runs at half the released pitch, where the first IR map showed the drop (the channels). The first IR run
       is on the first routed layout, since the sign-off's power check stops on a layout without routed nets.
     - The sign-off's ``ir`` check on the routed derivative with the goal on ``ir_drop_pct``, each rail's figure in
       ``runs/compact.rst``, and the chip's share in the integration notes.
   * - D2
     - A first plan moved the channel logic into the 28 um south band. The band has 8,250 um2 (19,000 um2 in release 1.0),
       so at 0.6 density it holds about 4,950 um2 of cells, 54% of them, and the read logic would sit 100 um and more
       below the ``rd_out`` pins, beyond the read path's budget.
     - serious
     - The read side stays in the channels near ``rd_out``. Channels of 12 um and a 19 um west band make the row fit,
       and ``diff_prod``, the output FIFO and the east port registers take the column below the keep-out.
     - Placed timing of the memory read paths (critical paths in ``runs/compact.rst``), the floorplan check of the port
       registers' distances, and the congestion map at global route (``runs/compact_congestion.png``).
   * - D3
     - Spare clusters spaced by distance alone give about 40 flops and 40 buffers over the die, and only 2 to 4 of each
       within release 1.1's 60 x 54 um change window, where that change needed 4 flops and 8 hold pads.
     - moderate
     - Spares are about 1% of the cells, each cluster has at least two flops and four buffers, and clusters are denser
       near the sequencer, the status registers and the ring node.
     - The cluster table ``runs/compact_spare_cells.tsv``, and the floorplan check, which counts the spares within reach
       of each of those units and measures every row's distance to a cluster.
   * - D4
     - Sorting the hold endpoints by class misses the main cause. Of release 1.0's 4,487 hold buffers, 2,175 come from
       the 15 ps target that covers global routing's estimate.
     - moderate
     - Global routing's hold estimate is calibrated against extraction, hold is repaired to a smaller target before
       routing and the rest is padded on the extracted database. The classes that remain are then fixed at their cause.
     - The hold buffer count by class before and after, and hold slack at the fast corner with ``scan_en`` free and
       held, in ``runs/compact.rst``.
   * - D5
     - With the east pins kept below y = 195 um as in release 1.0, eight ``fft_out`` pins would stand beside the keep-out,
       where M4 is barred.
     - moderate
     - The east pins end below 166 um, and the ``plc_*`` pins sit above the last channel.
     - The floorplan check of pin sides and of the keep-out.
   * - D6
     - The plan's feed pattern, VSS 20 um east of VDD on a 40 um pitch, cannot give both rails a feed within 20 um of the
       west and of the east edge of a 299.9 um die. The released offsets leave the first VSS column at 40 um and the last
       VDD column about 40 um from the east edge. Any other offset brings both rails within 20 um of the west edge only
       with a column at x = 0, and the other rail's last column then stands about 40 um from the east edge.
     - moderate
     - VDD at x = 3 + 40i and VSS at x = 17 + 40i, on the same rows y = 20 + 40j.
     - The floorplan check's feed-point test (every point on a strap of its own net), and the sign-off's ``ir`` check.
   * - D7
     - ``fft_out_ready`` and ``fft_bin_valid`` reach their first registers through logic (the output FIFO's handshake and
       a synchronous-reset gate). A rule that follows only buffers and inverters finds no register for them and leaves
       their registers wherever placement puts them.
     - moderate
     - Every register that such an input reaches before any other register, up to 16 cells deep, counts as a first
       register. For ``fft_out_ready`` these are the output FIFO's output registers, read pointer, count and credit, so
       each ``fft_out_*`` output register serves two pins. The ``fft_out`` group therefore spans 44 um of the east edge,
       and each register is fixed midway between the pins that it serves.
     - The floorplan check's port-register test, which applies the same rule and fails on a port without a register
       (runs c6 to c8 in ``runs/compact.rst``).
   * - D8
     - Extra spare clusters fixed where one trial placement put the sequencer (x = 104 um) missed it once the port
       registers moved: the next placement put it at x = 62 um, with 117 spare gates within reach against 142.
     - moderate
     - Two lines of clusters across the whole stretch of the band where trial placements put the sequencer, the status
       registers and the ring node (x = 40 to 160 um), in place of the band's middle line there. At 15 um apart they
       still left the sequencer 126 gates on CI's placed layout, so they stand 12 um apart.
     - The floorplan check's reach test for each of the three units, on the placed and the routed layout (runs c9 and
       c10, CI run ci-1c).
   * - D9
     - Restitching the chains by clock arrival alone, latest leaf first, cut the scan-in hold buffers to a tenth but
       strung long links across the die. Each link loads a functional ``QN`` net, and setup at the slow corner fell
       from 24.0 to 3.5 ps.
     - moderate
     - Each chain steps to the nearest leaf group clocked no more than 4 ps later than the last, and to a later group
       only where none is left.
     - Runs c4 and c5 in ``runs/compact.rst``, and the floorplan check's chain tests on the reordered chains.
   * - D10
     - Setup repair in the placement stage may rebuffer a reset input's net and leave the port wired straight to its
       synchronizers. The release run's build of run c10 did so on ``rst_ring_n``, and the sign-off failed it on port
       buffers, where runs c1 to c9 had kept the buffer by chance.
     - serious
     - Once the ports are buffered, every net that joins a port to its buffer alone is kept from repair.
     - The sign-off's ``electrical`` check (port buffers) on run c11 (so-c3) and in the release run.

Metal-only change (release 2.1)
-------------------------------

These rows come from reading the requirements and the plan of the change against release 2.0's records. The
covering runs are in ``runs/metal_release_2_1.rst`` and in the bench of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan showed a halt as idle with ``RUN`` set and ``CFG_VALID``. After every start the core leaves idle about
       half a ring cycle after ``CFG_PENDING`` drops, but ``STATUS`` changes state only with the next snapshot, 3 to
       5.5 ring cycles later, so software that polls every 2 ring cycles reads a halt that is not there and restarts
       again.
     - serious
     - The halt is idle with ``RUN``, ``CFG_VALID`` and ``SEARCH_EXHAUSTED`` together, and software clears
       ``SEARCH_EXHAUSTED`` before it sets ``RUN`` again and before a core reset with ``RUN`` set (interface
       description). No logic is added.
     - Bench runs ``halt``, ``halt_rst_core`` and ``halt_rst_core_idle`` (extra bench): ``STATUS`` is read back to back
       after ``RUN`` is set again and after a core reset with ``RUN`` set, until the sequencer leaves idle, and the run
       fails on the halt pattern.
   * - M2
     - The flow routes clocks on M4 to M7. Moving a spare flop onto a ``clk_ring`` leaf by that route would use V4 and
       M5, which the change must keep, and release 1.1's ECO routing also moved 348 neighbouring nets and clock trunks.
     - serious
     - The changed nets, the clock branch included, are routed on M2 to M4 in a session where every other net is held
       as special wiring, and spliced back. The old ``clk_core`` twig is cut below M4 and its stub left. The taps
       are chosen among equal nets for wiring on M1 to M4 alone.
     - ``[frozen]`` layers M5 to M7 and V4 to V6 and the goal on ``nets_rerouted`` in the release 2.1 configuration;
       the GDS layers that differ from release 2.0's (M1 to M4 and V1 to V3), listed in the run record.
   * - M3
     - Released paths cannot all stay within 1 ps: the sequencer's ``state[0]`` and ``restart`` gain gates in their
       ``D`` cone, ``ring_out_data[0]`` and ``[2]`` gain an OR term, and the taps and the moved clock sinks add load.
     - moderate
     - The 1 ps limit applies to endpoints outside the changed cones, the tapped nets' fan-out and the moved leaves.
       The changed endpoints are listed and held to setup no worse than release 2.0's worst path and hold of 10 ps or
       more.
     - ``make metal-timing``: every endpoint at SS, TT and FF in both modes against release 2.0, in the run record.
       At SS 34 endpoints outside the change move up to 1.38 ps, a listed miss.
   * - M4
     - A core reset while halted ends the halt, and with ``RUN`` still set the core takes the configuration again and
       starts a search in the middle of a retune. While the core is in reset the ring refuses every access, so
       software cannot clear ``RUN`` then.
     - moderate
     - The interface description states that software which must stay halted clears ``RUN`` before it asserts
       ``rst_core_n``.
     - Bench runs ``halt_rst_core`` (``RUN`` kept: the core starts again) and ``halt_rst_core_idle`` (``RUN`` cleared
       first: the core stays idle with the configuration taken again).

Speed grade (release 3.0)
-------------------------

These rows come from the review of the plan's section "Faster speed grade (release 3.0)" and keep the names of that
review's findings; they are not the rows of the section Second review above. The covering runs are in
``runs/1g25.rst``, ``runs/1g25_flow.rst`` and ``runs/grade_bench.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The correlator's peak search, stages 13 to 18 of ``cp_corr``, is a loop that closes in five cycles only because
       the buffer writer issues at most one sample every five cycles. A plain register in its multiply or compare makes
       it six, so a sample is compared with the best of two samples before and n* can come out wrong; a six-cycle issue
       instead overruns the sample FIFO.
     - serious
     - The loop is listed as a recurrence bounded by five cycles, to be met by a lookahead on the sign or a second
       bypass, never a plain register. The trial at 800 ps left no failing endpoint in stages 13 to 18 after
       placement, so the grade adds no register and no cycle there.
     - Extra bench run ``backlog_lock`` (a backlog in the sample FIFO written one sample every five core cycles while
       the metric rises, lock at the model's n*) and the workload at 800 ps (main) and 909 ps (extra), all passing;
       the trial's family table in the run record.
   * - S2
     - ``fft_out_ready`` advances the output FIFO in the cycle it arrives, so a registered copy sends a sample twice or
       loses one, and left as released its slack is about +6 ps at 800 ps before the tree moves its capture flops.
     - serious
     - Ready drives only the load enable of the port register through a two-level tree; the read pointer, the prefetch
       register and the credits advance from the registered take ``moved`` (``grade/rtl_ready.patch``); the flow hangs
       the port register on its own clock buffer at or after the mean arrival.
     - The random-stall run ``stalls`` at 800 ps (main bench); the east input's slack after placement and at sign-off in
       the run record (at least +40 ps at SS).
   * - S3
     - The bench's bin-pipeline probe requires seven stages from the bin pins to the lane accumulators and binds the
       resolved ``lane_acc_i`` and ``lane_acc_q``; registers in ``diff_prod`` or carry-save accumulators fail it.
     - serious
     - The bin pipeline keeps seven stages and the accumulators stay resolved; the grade changes neither.
     - The probe's extra runs at 800 ps (24,585 to 540,490 accumulator updates checked a run, all passing); the stage
       table in the specification.
   * - S4
     - The bench compared forwarded data only on valid and ready, so the released F passed at 800 ps although the reader
       meets the writer near sample 7,993 (8K) and 4,006 (4K); and the sign-off ran the bench at the first clock of the
       design description, 909 ps.
     - serious
     - The grade's design description names ``clk_core`` at 0.8 ns. The grade's bench patch adds a check that fails
       when ``fft_out_valid`` drops inside a symbol while ready is high and the front-end sends a sample every cycle.
       F becomes 6,866 and 3,441.
     - The new check, seen failing with the released F at 800 ps (``runs/grade_gap_check_bad_input.txt``); the bench
       at 800 ps and the workload at 909 ps on the grade's RTL.
   * - S5
     - The CORDIC takes each direction from the sign of the exact y, so carry-save form changes the corrections, and
       splitting an iteration costs a cycle each; the score read-modify-write saturates at 32,767, which a carry-save
       sum cannot do.
     - serious
     - Both stay feed-forward: a failing CORDIC iteration is retimed within its stage, and the read-modify-write keeps
       an odd latency and a resolved sum. The trial needed neither, and no cycle was added.
     - Bench correction checks at 800 ps (16 updates in the main runs, 98 in the extra runs, compared with the model);
       ``symbol_cycles`` 8,242, at most 8,256.

Faults of releases 2.1 and 3.0 (mended in releases 2.2 and 3.1)
----------------------------------------------------------------

These rows are faults that simulation of both delivered levels showed after their release, each with an input that the
interface allows. The mends are the patch layer ``fixes/`` (specification, section Mended RTL), and each covering run
fails on the RTL of releases 2.1 and 3.0 and passes on both mended levels (``runs/fixes.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - ``RUN`` cleared (or a ring reset, or the halt) during a forward stops the symbol with samples missing until
       ``RUN`` is set again, and a return to timing search during a forward fills the rest of the symbol with samples
       that are not its own (8K, ``RUN`` low 3,562 samples into symbol 0; 4K, a loss of lock in symbol 48's forward).
     - serious
     - The writer keeps writing for the symbol in progress in idle, and a restart keeps the writer's address and the
       writes in flight while the new search counts from its own sample 0.
     - ``fwd_run_low`` and ``fwd_loss_restart`` (extra bench, with the full-rate check of every forward);
       ``rst_ring_track`` with the symbol's samples still coming.
   * - F2
     - A correlator peak on the first sample of the first window (n* = N + L) leaves symbol 0 to be overwritten two
       samples after the lock, before its first read, so five samples are foreign and ``OVERRUN`` is set with
       ``fft_out_ready`` high (up to d = 4 at 909 ps, d = 3 at 800 ps).
     - serious
     - A peak in the first 8 samples of its window moves symbol 0 one period later; the first read then leaves at
       least 19 core cycles in hand at the highest write rate.
     - ``lock_first_sample`` (4K, peak on the window's first sample, no ``OVERRUN``, every sample the symbol's own).
   * - F3
     - With 512 pilots of (-32768, -32768) a symbol, SS = 511 x 2^20 wraps in 28 bits and every correction turns by
       half a turn.
     - serious
     - Common sums 29 bits, slope sums 31 bits, CORDIC shift 0 to 13, from the largest legal sums (1,024 pilots).
     - ``pilot_full_scale`` (4K, ``PILOT`` 0x0083, every pilot bin at full scale, angle 0 expected).
   * - F4
     - A tracked burst that breaks after bin 666 with the next burst 33 cycles later leaves all but about 33 of the
       missing pilot positions with the history of the symbol before, so the next correction compares pilots two
       periods apart.
     - serious
     - A break record per pilot class replaces the sweep, and a read at or past the recorded position forms no z.
     - ``pilot_break`` (expected corrections from the generator with the broken positions invalid).
   * - F5
     - ``rst_core_n`` alone sets ``fe_corr_timing`` and ``fe_corr_phase`` to 0 with the toggle unchanged after an even
       number of updates, and with a flip that no symbol produced after an odd one.
     - serious
     - The corrections and their toggle are reset only by all three resets together, as at power-up.
     - ``corr_rst_core`` (two core resets, one at each parity, with a monitor on every change), and the four-state run.
