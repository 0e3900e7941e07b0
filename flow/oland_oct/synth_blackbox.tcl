# The netlist reader of OpenROAD takes no parameters on a cell, so the engine's
# black-box instances lose theirs. They are all defaults, and slang also lists
# the engine's genvars among them.
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump =$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}
