# routed design and parasitics of one corner, with the flow's settings already sourced
proc read_corner {corner design spef} {
  global tech_lef cell_lefs macro_names platform liberty_files fast_liberty_files
  switch $corner {
    slow {set libraries $liberty_files}
    fast {set libraries $fast_liberty_files}
    default {error "corner $corner is neither slow nor fast"}
  }
  foreach path [list $design $spef] {
    if {![file readable $path] || [file size $path] == 0} {
      error "cannot read $path"
    }
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
  foreach file $libraries {
    read_liberty $file
  }
  read_def $design
  read_spef $spef
}
