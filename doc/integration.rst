Integration notes
=================

These notes are for the chip's top-level owner. The block ``ofdm_acq`` is delivered as a hard block, placed twice on the chip,
once per OFDM channel. Build every view from a checkout with ``make finish`` (layout) and ``make signoff`` (layout and
sign-off).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File after ``make finish``
   * - Layout
     - ``build/ofdm_acq/8_final.gds``
   * - Abstract
     - ``build/ofdm_acq/8_final.lef``
   * - Netlist
     - ``build/ofdm_acq/8_final.v``
   * - Parasitics
     - ``build/ofdm_acq/8_final.spef``, and ``8_final_slow.spef`` and ``8_final_fast.spef`` beside it (the kit has one RC
       model, so the three differ only in their header)
   * - Constraints
     - ``constraints/ofdm_acq_func.sdc`` and ``constraints/ofdm_acq_shift.sdc``
   * - Timing model
     - ``build/ofdm_acq/8_final_slow.lib`` and ``8_final_fast.lib``, each written in a session that loads its own
       corner's libraries only, from the functional constraints without ``set_driving_cell`` (``make views``)

Every figure that rests on the SRAMs' timing is an estimate, because fakeram7_2048x39 has a typical view only. The
constraints derate those instances by 10%.

Power
-----

The block's top straps are vertical on M7. The chip's grid must feed them at these points, measured from the block's origin
(its south-west die corner):

.. list-table::
   :header-rows: 1

   * - Net
     - Feed points (um)
   * - VDD
     - (20 + 40i, 20 + 40j)
   * - VSS
     - (40 + 40i, 20 + 40j)

for every i and j that fall inside the die. The static IR drop inside the block is held to 2.5% per rail with these points
as ideal sources and 4 mW per SRAM. The block is one level, so that budget is its own. A drop in the chip's grid above the
feed points adds to it.

M8 and M9 are not used: the block's GDS has no shape on M8, M9 or the vias above M7, and its routing stops at M7. The
chip's own straps may run over the block on M8 and M9.

The north-east corner of the block (30 x 30 um) is kept free for the chip's process monitor: it holds no cell and no routing
on M1 to M5. M6 and M7 may cross it.

Pins
----

Pins sit on M4 on the west and east edges and on M5 on the north and south edges, in interface order. The east pins stay
below y = 195 um, clear of the keep-out. The clock pins of ``clk_core`` and ``clk_ring`` are on the south edge, with
``clk_core`` at its middle; ``clk_smp`` is on the west edge with the sample interface.

Drive every input with at least the strength of BUFx2_ASAP7_75t_L and load every output with no more than 4 fF, as the
constraints assume. Port budgets count from the mean clock arrival at the block's registers.

The block meets hold at the fast corner by at least 9.8 ps alone (whole sign-off run on commit e85d6b7). Its worst hold
path starts at ``scan_in[0]``, so the chip's scan source should arrive no earlier than the constraints' input delay
assumes. The flow keeps this margin on purpose, because a block's paths read a few ps worse inside the chip's flat timing
than alone. Note that a timer that holds ``scan_en`` at 0 by case analysis may read the full adders' CI to SN arcs in
``diff_prod`` faster than the sign-off does. The flow pads those ends too, and reads at least 10.3 ps in both views.

Straps and channels
-------------------

``ring_id`` selects the block's node id on the register ring. Tie it to a different value on each of the two copies.
``ring_in_*`` of one copy may be fed from ``ring_out_*`` of the other, or from another node, since each word leaves three
``clk_ring`` cycles after it arrived.

The FFT channel that serves a copy must be reset with that copy's ``rst_core_n``, because the block drops its tag of every
symbol in flight when its core resets. After the reset the FFT must start again at the next ``fft_out_sop``. The FFT returns
one contiguous burst of bins per symbol, in the order that the symbols were sent, with at least 32 core cycles between the
last bin of one burst and the first bin of the next.

The corrections ``fe_corr_timing`` and ``fe_corr_phase`` are stable whenever ``fe_corr_toggle`` is stable, so the front-end
can take them on its own clock after synchronizing the toggle.

Test
----

``scan_mode`` at 1 bypasses the block's reset synchronizers, and ``scan_en`` at 1 shifts. The block has sixteen chains:
0 to 13 on ``clk_core``, 14 on ``clk_smp`` and 15 on ``clk_ring``, none longer than 1,000 flops, all shifted at 10 ns.
ASAP7's scan flops have an inverted output only, so a chain may deliver the shifted data inverted. The flow writes each
chain's length and polarity to ``build/ofdm_acq/scan_chains.tsv``.
