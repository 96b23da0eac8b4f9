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
