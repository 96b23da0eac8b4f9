Keep-out, port buffers and scan outputs
=======================================

Three faults of the layout's netlist and placement showed in checks, not in timing. Each is fixed
in the flow, and each fix was seen to work in the next run.

Repair buffers in the keep-out
------------------------------

The timing-driven global placement keeps the buffers of its own repair, and a placement blockage
only lowers the density that the placer sees, so a few cells land in the north-east keep-out. The
floorplan check reads the DEF after global placement, before legalization moves them out.
``flow/place_gpl.tcl`` now moves every movable cell that overlaps the keep-out to its west edge,
right after global placement, and reports the count.

======  ========================================  =================================
Run     Moved off the keep-out                    ``keepout/cells`` on ``3_1_gpl``
======  ========================================  =================================
2       0 cells                                   pass
3       4 cells                                   pass
5 to 8  7 cells                                   pass
9       11 cells                                  pass
======  ========================================  =================================

Ports wired straight to logic
-----------------------------

The sign-off's ``electrical`` check of run 7 failed on four ports::

  fail port_buffers: 4 ports meet logic with no buffer or pad between: rst_core_n, rst_ring_n, rst_smp_n, scan_out[12]

The resets reach the AND-OR bypass cells of the reset synchronizers directly, and the flop at the
end of chain 12 also drives an adder. The other ports had a buffer only because repair happened to
put one there. ``flow/place.tcl`` now runs ``buffer_ports`` on inputs and outputs (BUFx2) before
legalization. That added 257 buffers (115 inputs, 142 outputs), and the clock ports keep their tree
buffers. In run 8 the check passed (13 of 13 items), and setup slack at sign-off went from 38.8 to
49.1 ps.

Clock inverters on scan outputs
-------------------------------

The floorplan check of run 8's final DEF failed three chains::

  FAIL chains/0: scan_out[0] is fed by rebuffer3336/Y, not by u_smp_buffer.fwd3_data[1]$_DFFE_PP_/QN
  FAIL chains/3: scan_out[3] is fed by rebuffer3348/Y, not by u_smp_buffer.u_out_fifo.entries[15][5]$_DFFE_PP_/QN; polarity: scan_out[3] is -, traced +
  FAIL chains/7: scan_out[7] is fed by _1273_/Y, not by u_smp_buffer.u_out_fifo.fft_out_q[2]$_DFFE_PP_/QN

Repair had put CKINVDCx16 and CKINVDCx20 clock inverters on these data nets. The check follows
buffers and inverters by name and does not take a clock inverter as one, and the cells are far
larger than the nets need. The layout's cell limits now bar ``CKINVDC*``, since the clock tree
uses buffers only. Run 9 has no clock inverter, and the check passes 53 of 53 items on the final
DEF.
