# refusal counters of revision 1, spliced into the signed-off layout
set patch_cells [read_patch_netlist $::env(ECO_PATCH_NETLIST)]
set patch_prefix eco_refusal
set tap_buffer BUFx4_ASAP7_75t_R
set register_tap_buffer BUFx2_ASAP7_75t_R
set leaf_size 20

# start registers by name, brackets unescaped
set start_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_csr|u_reset_sync_core|u_decode[01])\.} $name]} {
    dict set start_registers $name $inst
  }
}
proc start_register {pattern} {
  global start_registers
  set found [dict keys $start_registers $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] start cells match $pattern"
  }
  dict get $start_registers [lindex $found 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# cut points
# The R4 clock gate's enable of each decode pipe is !stall | rst, the function of the new
# lag registers' inputs, so they load that net and copy none of the accept logic. Register
# outputs are QN nets. The read data registers keep their places and take the patch's
# outputs at D, with their routed next state passed through the patch.
set inputs [dict create]
foreach port {0 1} {
  dict set inputs r4_load$port [pin_net [start_register "u_decode$port.u_r4_gate.u_icg"] ENA]
}
dict set inputs req_n [pin_net [start_register {u_csr.req$*}] QN]
dict set inputs ack_n [pin_net [start_register {u_csr.ack$*}] QN]
dict set inputs req_write_n [pin_net [start_register {u_csr.req_write$*}] QN]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set inputs aw_addr_n\[$bit\] [pin_net [start_register "u_csr.aw_addr\\\[$bit\\\]$*"] QN]
  dict set inputs ar_addr_n\[$bit\] [pin_net [start_register "u_csr.ar_addr\\\[$bit\\\]$*"] QN]
}
set outputs [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set register [start_register "u_csr.ack_data\\\[$bit\\\]$*"]
  dict set inputs data_d\[$bit\] [pin_net $register D]
  dict set outputs data_next\[$bit\] [$register findITerm D]
}
set register [start_register {u_csr.ack_error$*}]
dict set inputs error_d [pin_net $register D]
dict set outputs error_next [$register findITerm D]
set reset_root [pin_net [start_register {u_reset_sync_core.stage2_n$*}] QN]
set scan_enable_root [[$block findBTerm $scan_enable_port] getNet]
set gate_locations [dict create]
foreach port {0 1} {
  dict set gate_locations r4_load$port [inst_center [start_register "u_decode$port.u_r4_gate.u_icg"]]
}

# register names of the revised RTL's synthesis
# The patch's registers take them, since the equivalence check pairs registers by name. The
# suffix after $ tells the kind of flop that synthesis inferred, and differs where the patch
# sees a cut point as a plain input: the lag registers are plain flops in the patch and flops
# with a synchronous set in the whole design, where their input holds the reset.
set synthesis_names [dict create]
set file [open $::env(ECO_NAMES_NETLIST)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*\S+\s+\\(u_csr\.u_refusal\.[^ $]+)(\$\S*)\s} $line -> base suffix]} {
    dict set synthesis_names $base $base$suffix
  }
}
close $file

# cells and nets of the patch
# registers take the names that synthesis of the revised RTL gives them inside ifu_csr and
# become scan flops, the other cells and nets take the patch's prefix
set new_insts {}
set new_registers {}
set reset_loads {}
set clock_loads {}
set pinned [dict create]
set patch_nets [dict create]
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
    set base u_csr.[lindex [split $name $] 0]
    if {![dict exists $synthesis_names $base]} {
      error "eco: register $base is not in the synthesis of the revised RTL"
    }
    set inst_name [string map {[ \\[ ] \\]} [dict get $synthesis_names $base]]
  } else {
    set inst_name $patch_prefix$name
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell_master $inst_name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $inst_name"
  }
  lappend new_insts $inst
  if {[string match SDF* $master]} {
    lappend new_registers $inst
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {$net eq "core_clk"} {
      lappend clock_loads $iterm
    } elseif {$net eq "core_rst"} {
      lappend reset_loads $iterm
    } elseif {[dict exists $inputs $net]} {
      $iterm connect [dict get $inputs $net]
      if {[dict exists $gate_locations $net]} {
        dict set pinned [$inst getName] [dict get $gate_locations $net]
      }
    } else {
      if {![dict exists $patch_nets $net]} {
        set net_name $patch_prefix[regsub -all {[^A-Za-z0-9_]} $net _]
        dict set patch_nets $net [odb::dbNet_create $block $net_name]
      }
      $iterm connect [dict get $patch_nets $net]
    }
  }
}
dict for {port iterm} $outputs {
  if {![dict exists $patch_nets $port]} {
    error "eco: the patch does not drive $port"
  }
  set register [$iterm getInst]
  $iterm disconnect
  $iterm connect [dict get $patch_nets $port]
  set driver [[driver_iterm [dict get $patch_nets $port]] getInst]
  dict set pinned [$driver getName] [inst_center $register]
}
puts "eco: [llength $new_insts] patch cells, [llength $new_registers] registers"

# first places
# a cell sits at the mean of the pins on its nets, and nets of many pins (the reset) are left
# out of the mean. The lag registers are pinned beside their clock gate and the cells that
# drive a register's D beside that register.
set start_x 0.0
set start_y 0.0
dict for {port iterm} $outputs {
  lassign [inst_center [$iterm getInst]] x y
  set start_x [expr {$start_x + $x / [dict size $outputs]}]
  set start_y [expr {$start_y + $y / [dict size $outputs]}]
}
set places [dict create]
foreach inst $new_insts {
  if {[dict exists $pinned [$inst getName]]} {
    dict set places [$inst getName] [dict get $pinned [$inst getName]]
  } else {
    dict set places [$inst getName] [list $start_x $start_y]
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $pinned $name]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} continue
        if {[dict exists $places $other_name]} {
          lassign [dict get $places $other_name] x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# register outputs into the patch
# Each gets a buffer beside its register, so that the start net gains one short stub and not
# the patch's wires. The reset is taken at its synchronizer in the same way: the patch's read
# select needs it early, and a tap on a leaf of the reset tree arrived 120 ps too late.
proc buffer_beside_driver {net loads cell name} {
  global dbu
  set pins {}
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lassign [pin_location [driver_iterm $net]] x y
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name $name -net_name $name
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set tap_index 0
dict for {port net} $inputs {
  if {![string match *_n* $port]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  buffer_beside_driver $net $loads $register_tap_buffer ${patch_prefix}_tap_$tap_index
  incr tap_index
}
puts "eco: $tap_index register outputs buffered into the patch"
buffer_beside_driver $reset_root $reset_loads $tap_buffer ${patch_prefix}_reset

# clock leaves
# The new registers get leaf buffers of their own, driven from the level above the nearest
# register leaf as the memories are, so no start register's leaf gains a load. Registers are
# grouped by place, about twenty a leaf, and each new buffer stands among its registers. The
# new buffers still load the level above: the leaves beside them come 5 ps later at SS.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    set driver [driver_iterm $net]
    if {$registers > 0 && $driver ne "NULL"} {
      lappend leaves [list $net {*}[pin_location $driver]]
    }
  }
  return $leaves
}

set register_count [llength $clock_loads]
set group_count [expr {($register_count + $leaf_size - 1) / $leaf_size}]
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [inst_center [$a getInst]] 0] - [lindex [inst_center [$b getInst]] 0]}
}}} $clock_loads]
set centers {}
for {set group 0} {$group < $group_count} {incr group} {
  set pick [lindex $sorted [expr {($group * $register_count + $register_count / 2) / $group_count}]]
  lappend centers [inst_center [$pick getInst]]
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $group_count {}]
  foreach iterm $clock_loads {
    lassign [inst_center [$iterm getInst]] x y
    set best 0
    set best_distance inf
    for {set group 0} {$group < $group_count} {incr group} {
      lassign [lindex $centers $group] center_x center_y
      set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
      if {$distance < $best_distance && [llength [lindex $members $group]] < $leaf_size + 4} {
        set best $group
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] [list $iterm]]
  }
  for {set group 0} {$group < $group_count} {incr group} {
    if {[llength [lindex $members $group]] > 0} {
      lset centers $group [centroid [lindex $members $group]]
    }
  }
}

set leaves [register_leaves [[$block findBTerm core_clk] getNet]]
set leaf_index 0
foreach group_members $members {
  if {[llength $group_members] == 0} continue
  lassign [centroid $group_members] x y
  set leaf [nearest_net $leaves $x $y]
  set leaf_driver [[driver_iterm $leaf] getInst]
  set parent NULL
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  if {$parent eq "NULL"} {
    error "eco: the leaf [$leaf getName] has no driven buffer"
  }
  set pins {}
  foreach iterm $group_members {
    $iterm connect $parent
    lappend pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name ${patch_prefix}_clkbuf_$leaf_index -net_name ${patch_prefix}_clknet_$leaf_index
  puts [format "eco: leaf %d, %d registers below %s, beside %s" $leaf_index [llength $group_members] \
    [$parent getName] [$leaf getName]]

  set enables {}
  foreach iterm $group_members {
    lappend enables [[$iterm getInst] findITerm SE]
  }
  tap_tree $scan_enable_root $enables $tap_buffer ${patch_prefix}_scan_enable_$leaf_index
  incr leaf_index
}

# scan chains
# Each core_clk chain takes a run of new registers between two of its flops, so the chain
# ends and the scan ports stay. Runs are cut so that the chains come out one flop apart at
# most, and each run goes to the chain whose nearest hop it is closest to.
proc shift_inputs {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc chain_flops {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [shift_inputs $net]
    if {[llength $next] != 1} {
      error "eco: chain $chain branches or ends after [llength $flops] flops"
    }
    set next [lindex $next 0]
    if {[string match scan_out* [$next getName]]} break
    set inst [$next getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

set core_chains 15
set chains [dict create]
set total [llength $new_registers]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set flops [chain_flops $chain]
  dict set chains $chain $flops
  incr total [llength $flops]
}
set target [expr {($total + $core_chains - 1) / $core_chains}]
set spare [expr {$target * $core_chains - $total}]
set quotas [dict create]
dict for {chain flops} $chains {
  dict set quotas $chain [expr {$target - [llength $flops]}]
}
# the chains that stay one short are the ones that were shortest
foreach chain [lsort -command {apply {{a b} {
  global chains
  expr {[llength [dict get $chains $a]] - [llength [dict get $chains $b]]}
}}} [dict keys $chains]] {
  if {$spare == 0} break
  dict incr quotas $chain -1
  incr spare -1
}

# runs in the order of a walk through the new registers' places
set walk {}
set left $new_registers
set current [lindex [lsort -command {apply {{a b} {
  expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}
}}} $left] 0]
while {[llength $left]} {
  lappend walk $current
  set left [lsearch -all -inline -not -exact $left $current]
  lassign [inst_center $current] x y
  set best ""
  set best_distance inf
  foreach inst $left {
    lassign [inst_center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set current $best
}

set used [dict create]
set chain_lines {}
set position 0
foreach chain [lsort -integer -decreasing [dict keys $quotas]] {
  dict set used $chain 0
}
while {$position < [llength $walk]} {
  # the free chain with the nearest hop to the next run's first register
  lassign [inst_center [lindex $walk $position]] x y
  set best ""
  set best_distance inf
  dict for {chain flops} $chains {
    if {[dict get $used $chain]} continue
    foreach flop [lrange $flops 1 end] {
      lassign [inst_center $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $flop]
        set best_distance $distance
      }
    }
  }
  lassign $best chain receiver
  dict set used $chain 1
  set count [dict get $quotas $chain]
  set run [lrange $walk $position [expr {$position + $count - 1}]]
  incr position $count

  # receiver's serial input moves to the end of the run
  set serial_in [$receiver findITerm SI]
  set feed [$serial_in getNet]
  $serial_in disconnect
  foreach inst $run {
    [$inst findITerm SI] connect $feed
    set feed [[$inst findITerm QN] getNet]
  }
  $serial_in connect $feed
  puts [format "eco: chain %d takes %d registers ahead of %s" $chain $count [$receiver getName]]
}
if {[dict size [dict filter $used value 0]] > 0} {
  error "eco: chains left without new registers: [dict keys [dict filter $used value 0]]"
}

# chain report of the patched layout, traced again from the ports
set report [open $build/7_eco_scan_chains.rpt w]
puts $report [format "%-5s  %-8s  %6s  %-9s  %s  %s" chain clock length inverting first last]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  set length [llength $flops]
  set clock [expr {$chain < $core_chains ? "core_clk" : "axi_clk"}]
  puts $report [format "%-5d  %-8s  %6d  %-9s  %s  %s" $chain $clock $length [expr {$length % 2 ? "yes" : "no"}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
