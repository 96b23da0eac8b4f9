# Power grid

# Straps at a pitch of 5.4 um on M5 and M6 hold the static drop under the specification's limit with the
# M7 feed points. They take 5% of M5's tracks and 9% of M6's, which global routing fills to 7% at most.
# M7 runs through the chip's feed points: VDD at x = 20 + 40i, VSS at x = 40 + 40i from the die origin.
# The offset counts from the core's west edge (2.052 um) to a strap's middle, so each strap ends
# 52 nm east of its feed points and the last one stays inside the core. The deck allows M7 up to
# 0.64 um wide.
set m7_width 0.64
build_grid 5.4 $m7_width [expr {20.0 - 2.0 - $m7_width / 2}] [expr {20.0 - $m7_width}]
