# PARASITICS OF A CHANGED DATABASE
# The change stages time a routed top whose nets are partly new. The nets that
# kept their pins keep their extracted wires, and the changed ones take
# placement estimates. Both go into one SPEF file, which is read once, because
# read_spef -corner replaces every parasitic that the corner held before, the
# estimates of estimate_parasitics included: a changed net left out of the
# extracted file is then timed on its pin capacitance alone
# (tests/cases/scripts/parasitics shows it on three buffers). In revision A's
# repair stage at commit 39b5db3 this put the hold buffer at m_occ_tready at
# 1.2 fF (82.9 ps) where its 36 um routed wire gave 8.5 fF (128.4 ps), and the
# stage that read +22.8 ps of setup before its route read -87.4 ps after it.

# Copies the SPEF file source to target without the nets named in the dict
# skip, whose old wires would be read against pins that they no longer have.
# Sets ::spef_skipped to the number of nets left out.
proc partial_spef {source target skip} {
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set mapping 0
  set skipping 0
  set ::spef_skipped 0
  while {[gets $in line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set mapping 1
    } elseif {$mapping && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set mapping 0
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      set skipping [dict exists $skip $name]
      incr ::spef_skipped $skipping
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $in
  close $out
}

# The unit of a SPEF header line such as "*C_UNIT 1 PF", in farads or ohms.
proc spef_unit {file key} {
  set scale {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp "^\\*$key\\s+(\\S+)\\s+(\\S+)\\s*$" $line -> number unit] && [dict exists $scale $unit]} {
      close $in
      return [expr {$number * [dict get $scale $unit]}]
    }
    if {[string match "*D_NET*" $line]} {
      break
    }
  }
  close $in
  error "parasitics: $file has no readable *$key line"
}

# Appends to the SPEF file target the placement estimates of the nets in the
# dict nets, in target's units. estimated is the file that
# estimate_parasitics writes for every net. Returns the number of nets
# appended; a changed net that the estimate leaves out is named in the log.
proc append_estimates {estimated target nets} {
  set c_scale [expr {[spef_unit $estimated C_UNIT] / [spef_unit $target C_UNIT]}]
  set r_scale [expr {[spef_unit $estimated R_UNIT] / [spef_unit $target R_UNIT]}]
  set in [open $estimated]
  set out [open $target a]
  set found [dict create]
  set copying 0
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set plain [string map {\\ {}} $name]
      set copying [dict exists $nets $plain]
      if {$copying} {
        dict set found $plain 1
        puts $out "*D_NET $name [expr {$total * $c_scale}]"
      }
      set section ""
      continue
    }
    if {!$copying} {
      continue
    }
    if {$line in {*CONN *CAP *RES *END}} {
      set section $line
      puts $out $line
      if {$line eq "*END"} {
        puts $out ""
        set copying 0
      }
    } elseif {$section in {*CAP *RES}
              && [regexp {^(\d+\s+\S+(?:\s+\S+)?)\s+([-+]?[0-9.]+(?:[eE][-+]?\d+)?)$} $line -> head value]} {
      set scale [expr {$section eq "*CAP" ? $c_scale : $r_scale}]
      puts $out "$head [expr {$value * $scale}]"
    } elseif {$section eq "*CONN" || [string trim $line] eq ""} {
      puts $out $line
    } else {
      error "parasitics: $estimated has an unparsed line in a net's $section section: $line"
    }
  }
  close $in
  close $out
  set missing {}
  foreach name [dict keys $nets] {
    if {![dict exists $found $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    puts "parasitics: [llength $missing] changed nets have no placement estimate: [lrange $missing 0 9]"
  }
  return [dict size $found]
}

# Writes target from the extracted SPEF file source without the nets in the
# dict changed, and from it one file per corner of CORNERS, target's name with
# the corner added, that holds the changed nets' placement estimates at that
# corner too; estimate_parasitics writes one file per corner once several are
# defined. reader then reads them, given target's name with CORNER added,
# which stands for the corner. Sets ::spef_skipped and ::spef_estimated.
proc read_changed_parasitics {source target changed reader} {
  set root [file rootname $target]
  foreach old [glob -nocomplain ${root}_*.spef] {
    file delete $old
  }
  partial_spef $source $target $changed
  estimate_parasitics -placement -spef_file ${root}_estimated.spef
  set corners $::env(CORNERS)
  foreach corner $corners {
    set estimated ${root}_estimated_$corner.spef
    if {![file exists $estimated] && [llength $corners] == 1} {
      set estimated ${root}_estimated.spef
    }
    if {![file exists $estimated]} {
      error "parasitics: estimate_parasitics wrote no $estimated"
    }
    file copy -force $target ${root}_$corner.spef
    set ::spef_estimated [append_estimates $estimated ${root}_$corner.spef $changed]
  }
  $reader ${root}_CORNER.spef
}
