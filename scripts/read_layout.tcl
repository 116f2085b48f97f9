# Flow settings are read in an interpreter of their own, so that none of their
# names meets the check's.
proc flow_settings {} {
  if {[info exists ::env(CHECK_SETTINGS)]} {
    set path $::env(CHECK_SETTINGS)
  } elseif {[info exists ::env(FLOW_DIR)]} {
    set path [file join $::env(FLOW_DIR) setup.tcl]
  } else {
    error "no flow settings, set FLOW_DIR or CHECK_SETTINGS"
  }
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set reader [interp create]
  $reader eval [list source $path]
  set settings [dict create]
  foreach name [$reader eval {info vars}] {
    if {[$reader eval [list array exists $name]] == 0} {
      dict set settings $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
  return $settings
}

proc layout_lefs {settings} {
  if {[info exists ::env(LAYOUT_LEFS)]} {
    return $::env(LAYOUT_LEFS)
  }
  set lefs {}
  foreach name {tech_lef cell_lefs} {
    if {[dict exists $settings $name]} {
      lappend lefs {*}[dict get $settings $name]
    }
  }
  if {[dict exists $settings macro_names] && [dict exists $settings platform]} {
    foreach name [dict get $settings macro_names] {
      lappend lefs [file join [dict get $settings platform] lef $name.lef]
    }
  }
  return $lefs
}

proc read_layout {path lefs} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[string match *.odb $path]} {
    odb::read_db $db $path
  } else {
    if {[llength $lefs] == 0} {
      error "no LEF files given for $path"
    }
    foreach lef $lefs {
      if {![file readable $lef]} {
        error "cannot read $lef"
      }
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  }
  if {[$db getChip] == "NULL" || [[$db getChip] getBlock] == "NULL"} {
    error "no design in $path"
  }
  set block [[$db getChip] getBlock]

  # The DEF reader keeps what it read of a cut or damaged file, so the counts
  # that the file declares are compared with what arrived.
  if {![string match *.odb $path]} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\nEND DESIGN\s*$} $text]} {
      error "$path does not end with END DESIGN"
    }
    foreach {section count} [list COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]]] {
      if {[regexp "\n$section (\\d+) ;" $text -> declared] && $declared != $count} {
        error "$path declares $declared $section, $count were read"
      }
    }
  }
  return $block
}
