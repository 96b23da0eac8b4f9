Memory clock branch
===================

The nine SRAMs take their clock from a branch of their own, which the clock tree step builds after
the register trees. The memories' clock pins must lead the mean clock arrival at the registers by
about 100 ps at the slow corner. The advance gives the SRAM read path (218 ps clock to output, derated
by 10%) room in the next cycle, and it keeps the memories' 50 ps input hold at the fast corner
positive without many delay cells.

Cause
-----

In run 1 the branch missed the target. Two things were wrong with it:

- SRAM C (``u_cp_corr.u_terms``) was clocked behind its unit's clock gate, so its branch started at
  the gate's output, after most of the tree, and could only lead by 46 ps.
- The other eight were tuned on estimated wires by adding whole delay buffers until they came
  within 10 ps of the target. One BUFx4 step is 22 to 28 ps, and extraction after routing reads
  the advance 8 to 9 ps smaller than the estimate. With one delay buffer the advance came out at 80 ps
  (run 1), without it at 113 ps (run 2).

Lines from the route stage of run 2 (extracted)::

  clocks: clock clk_core: registers from 258.3 to 303.8 ps, mean 279.9 ps at the slow corner
  clocks: 9 memories 47.0 to 113.5 ps ahead of their registers' mean at the slow corner (aim 100)

Fix
---

- The RTL now clocks SRAM C from the unit's free clock, so all nine share one branch from
  ``clk_core``.
- ``flow/cts.tcl`` adds delay buffers only while each one brings the latest memory closer to the
  target, and then sizes the last delay buffer and the head buffer (BUFx2 to BUFx24) for a finer
  step.
- The target on estimated wires is 108 ps, which extraction reads as about 100.
- ``flow/clocks.tcl`` reports, after the tree, after routing, after the ECO and at the finish, the
  advance of each memory, the port registers' distance from the mean, and the hold slack of all 440
  memory inputs at the fast corner (``build/pd/clock_targets_STAGE.rpt``).
- The memory inputs are padded to 20 ps of hold at global route with HB2xp67 delay cells, which
  are placed beside the pins in the channels between the SRAMs. With the advance at 100 ps none was
  needed in runs 5 to 11.

Results
-------

Extracted figures after the ECO stage, slow corner for the clock and fast corner for hold.

=====================================  ============  ==========  =============  =============
Figure                                 Run 1         Run 3       Run 7          Run 11
=====================================  ============  ==========  =============  =============
Memory advance, SRAM C (ps)            46.2          70.5        100.7          103.4
Memory advance, other eight (ps)       79.2 to 79.9  up to 88.3  95.8 to 101.2  97.5 to 103.2
Port registers from the mean (ps)      23.7          18.5        20.7           14.8
Worst memory input hold (ps)           9.6           14.8        15.8           21.5
Delay cells on memory inputs           25 BUFx2      7 HB2xp67   0              0
=====================================  ============  ==========  =============  =============

The run 1 figures come from a separate extraction of its ECO database, since the report did not exist
yet. The clock pin slew and the port skew are judged by the sign-off's ``clocks`` check.

Insertion delay of the routed block
-----------------------------------

``make paths`` (``flow/paths.tcl``) measures each clock's tree on the routed block, one corner a
session, in mode ``func``. The figures below are from ``build/rel`` (commit 3a76e80, ``make paths
RESULTS=build/rel THREADS=4``), with the flow's SPEF and the LVT and SLVT libraries of each corner
(``asap7sc7p5t_*_TT_nldm`` for TT).

Each arrival is taken with the OCV derates of the constraints removed, and counted from the input
of the tree's first buffer at the clock pin. The ``BUFx2`` that the constraints put in front of
every input takes 21.4 ps (SS), 14.9 ps (TT) and 11.1 ps (FF) to get there on ``clk_core``, and
the chip's own driver stands in its place. Skew is the spread from the earliest to the latest
register of the clock, and the advance is the registers' mean less each memory clock pin's arrival.

===========  ======  =========  ===========  ===========  ===========  =========  ===============
Clock        Corner  Registers  Min (ps)     Mean (ps)    Max (ps)     Skew (ps)  SRAM advance
===========  ======  =========  ===========  ===========  ===========  =========  ===============
clk_core     SS      10,597     234.4        248.2        257.1        22.7       93.1 to 98.8
clk_core     TT      10,597     175.9        184.4        194.3        18.4       68.6 to 75.2
clk_core     FF      10,597     141.4        148.6        159.5        18.1       55.0 to 62.2
clk_smp      SS      570        152.0        157.3        159.1        7.2
clk_smp      TT      570        113.7        117.7        119.0        5.3
clk_smp      FF      570        91.3         95.6         97.0         5.7
clk_ring     SS      529        130.6        138.1        139.7        9.1
clk_ring     TT      529        97.9         103.1        104.4        6.6
clk_ring     FF      529        79.2         83.3         84.7         5.5
===========  ======  =========  ===========  ===========  ===========  =========  ===============

The flow's own report (``clock_targets_finish.rpt``) counts late arrivals with the derate from the
clock port, driver included, so it reads the same SS advance as 97.8 to 103.7 ps, 5% more. The
advance scales with the corner as the specification expects, from about 95 ps at SS to about 60 ps
at FF.

The sign-off's ``clocks`` check on the same layout (timing group, ``--only timing``) passed 22 of 22
items. It counts from the clock port's edge, driver included, midway between early and late
arrivals under the derates, and gives a ``clk_core`` mean of 263.0 ps at SS, 195.1 ps at TT and
157.0 ps at FF, a skew of 20.6 ps and port registers within 9.1 ps of the mean.
