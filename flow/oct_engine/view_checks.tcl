source flow/common/corners.tcl

set corner $::env(CORNERS)
set view $::env(VIEWS)/oct_engine_$corner.lib

# DERATES ON THE MODEL'S CHECKS
# write_timing_model writes its arcs without the constraints' derates, and the
# top's derates reach only a model's delay arcs. Each setup and hold check of
# the model therefore lost 5% of the engine's own data path and of its clock
# path to the register, 46 ps of setup on oc_ready at SS in flat timing. Each
# check takes that part back here, as the difference of its input's slack with
# the derates at 1 and as the constraints set them. The input delays must be
# plain for that, so the constraints are read as before the tree, with every
# clock then propagated.
read_spef $::env(VIEWS)/oct_engine_$corner.spef
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set registers [all_registers -data_pins]

proc input_slacks {ports registers} {
  set slacks [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -to $registers -path_delay $side -group_path_count 1]
        if {[llength $ends]} {
          dict set slacks "$name $check $edge" [[lindex $ends 0] slack]
        }
      }
    }
  }
  return $slacks
}
set ports [all_inputs -no_clocks]
set derated [input_slacks $ports $registers]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set raw [input_slacks $ports $registers]

# PATCH
# The view's check values are scalars in ps. Every check of an input that has
# a path to a register takes its pad, and a check of an input without one
# stops the stage.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set edge ""
set patched 0
set widest 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {$type ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
    set key "$pin $type $edge"
    if {![dict exists $derated $key] || ![dict exists $raw $key]} {
      error "view checks: $view has a $type check on $pin ($edge), which reaches no register here"
    }
    set pad [expr {([dict get $raw $key] - [dict get $derated $key]) * 1e12}]
    if {$pad < -0.05} {
      error "view checks: the derates make $type on $pin ($edge) easier by [format %.1f [expr {-$pad}]] ps"
    }
    set pad [expr {max($pad, 0.0)}]
    set widest [expr {max($widest, $pad)}]
    set line [format "%s%.5f%s" $head [expr {$value + $pad}] $tail]
    incr patched
  }
  lappend out $line
}
if {$patched == 0} {
  error "view checks: no setup or hold check found in $view"
}
set file [open $view w]
puts -nonewline $file [join $out "\n"]
close $file
puts [format "view checks: %d check values of %s take the derates, by up to %.1f ps" $patched $view $widest]
