# Power grid of the compact derivative

# M5 at half the released pitch: the first IR run (run c1) read the worst drop of both rails in the
# channels whose width holds no M7 feed column, where the 5.4 um pitch leaves two straps a rail to carry
# the read side's current down to the rails.
# M7 runs through the chip's feed points, 40 um apart on each rail: VDD at x = 3 + 40i and VSS at
# x = 17 + 40i from the die origin. On this 299.9 um die the released offsets (20 and 40) leave the
# west 20 um without VSS and the east 20 um without VDD, and no 20 um interleave gives both rails a
# feed within 20 um of both edges. The offset counts from the core's west edge to a strap's middle.
set m7_width 0.64
set vdd_x 3.0
set vss_x 17.0
build_grid 2.7 $m7_width [expr {$vdd_x - $core_x0 - $m7_width / 2}] [expr {$vss_x - $vdd_x - $m7_width}]
