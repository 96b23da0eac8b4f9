# Power grid of the compact derivative

# join supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 (vertical), M6 (horizontal) and M7 (vertical)
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 at half the released pitch: the first IR run (run c1) read the worst drop of both rails in the
# channels whose width holds no M7 feed column, where the 5.4 um pitch leaves two straps a rail to carry
# the read side's current down to the rails.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -spacing 1.23 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 2.0

# M7 runs through the chip's feed points, 40 um apart on each rail: VDD at x = 3 + 40i and VSS at
# x = 17 + 40i from the die origin. On this 299.9 um die the released offsets (20 and 40) leave the
# west 20 um without VSS and the east 20 um without VDD, and no 20 um interleave gives both rails a
# feed within 20 um of both edges. The offset counts from the core's west edge to a strap's middle.
set m7_width 0.64
set vdd_x 3.0
set vss_x 17.0
set core_x0 [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 40.0 -spacing [expr {$vss_x - $vdd_x - $m7_width}] \
  -offset [expr {$vdd_x - $core_x0 - $m7_width / 2}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, because the default array breaks the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# join the straps over each memory to its M4 supply pins
define_pdn_grid -name memories -macro -cells fakeram7_2048x39 -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
