# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same file.
proc read_spef_each_corner {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc extract_corners {label reader} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS)/$label.spef
  write_spef $spef
  $reader $spef
}

# NET AND CELL STATE
# Taken before a change, so that the nets to route again and the cells to
# legalize can be found afterwards.
proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
