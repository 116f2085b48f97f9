# misses at either corner
set setup_misses 0
set hold_misses 0
foreach corner {slow fast} {
  incr setup_misses [lindex [corner_slack $corner max] 2]
  incr hold_misses [lindex [corner_slack $corner min] 2]
}
puts "eco: $setup_misses setup and $hold_misses hold endpoints miss before repair"
if {$setup_misses == 0 && $hold_misses == 0} {
  puts "eco: no setup or hold violation at either corner, nothing to repair"
}

# timing repair
# setup ends are aimed a few picoseconds past zero, because the new wires are estimated until
# the route is extracted. Hold is aimed at zero, since any margin pads the many ends that pass
# narrowly and turns a handful of fixes into hundreds of buffers
set eco_setup_margin 5
set eco_hold_margin 0
set hold_options {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
  set hold_options $::env(ECO_HOLD_ARGS)
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_misses > 0} {
  repair_hold -hold_margin $eco_hold_margin {*}$hold_options
}
