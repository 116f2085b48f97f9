# net pins by name, for comparing connections before and after an edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# a threshold swap keeps the cell's outline and pins
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}
