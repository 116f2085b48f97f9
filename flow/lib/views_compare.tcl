set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
set views $::env(VIEWS_DIR)
set side $::env(VIEWS_SIDE)

# a few ports of each interface
set ports {
  ic_req_valid ic_req_addr[20] ic_req_ready
  ic_fill_valid ic_fill_data[128] ic_fill_ready
  redir_valid redir_pc[30] redir_ready
  q_valu0_valid q_salu_data[40] q_tex_ready
  lit0_req_valid lit0_resp_data[10] lit1_req_ptr[2] lit1_req_ready
  s_axi_awvalid s_axi_wdata[5] s_axi_rdata[17] s_axi_bvalid
}

# worst slack through a port
proc port_slack {port delay} {
  set found [get_ports $port]
  set from_to [expr {[get_property $found direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks -path_delay $delay $from_to $found -format end -no_line_splits]
  if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} {
    error "no $delay path through $port"
  }
  return $slack
}

# flat design
if {$side eq "flat"} {
  read_db $build/6_final.odb
  read_sdc $views/${design}_model.sdc
  read_spef $build/6_final_slow.spef
  set file [open $views/compare_flat_ss.txt w]
  foreach port $ports {
    puts $file [list $port [port_slack $port max] [port_slack $port min]]
  }
  close $file
  exit 0
}

# abstract in a wrapper of one instance
set buses [dict create]
set file [open $views/${design}_pins.txt]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string match "pin *" $line] || $line eq ""} continue
  lassign $line name direction
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $buses $bus]} {
      set width [expr {max($width, [lindex [dict get $buses $bus] 1])}]
    }
    dict set buses $bus [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}
close $file
set wrapper $views/compare_wrapper.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction width
  puts $file "  $direction [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  $design u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

read_lef $views/$design.lef
read_liberty $views/${design}_ss.lib
read_verilog $wrapper
link_design ${design}_wrapper
read_sdc $views/${design}_model.sdc

# slack table
set file [open $views/compare_flat_ss.txt]
set flat [read $file]
close $file
set report [open $views/compare_ss.rpt w]
puts $report [format "%-20s %8s %8s %8s %8s %8s %8s" port setup_flat abstract diff hold_flat abstract diff]
foreach line [split [string trim $flat] \n] {
  lassign $line port setup_flat hold_flat
  set setup [port_slack $port max]
  set hold [port_slack $port min]
  puts $report [format "%-20s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $port $setup_flat $setup \
    [expr {round(10 * ($setup - $setup_flat)) / 10.0}] $hold_flat $hold [expr {round(10 * ($hold - $hold_flat)) / 10.0}]]
}
close $report
