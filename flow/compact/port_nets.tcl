# Port nets kept as buffered

# Setup repair rebuffered rst_ring_n in run c10 and left the port wired straight to its synchronizers,
# which the sign-off's port buffer check fails. Each net that joins a port to its buffer alone is kept
# as it is now. Clocks, and the test controls that the port buffering passes over, stay free for the
# tree and for repair.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "post_port_buffers: $kept port nets kept from repair"
