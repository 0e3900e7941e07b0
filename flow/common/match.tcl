# Every pattern must match something. A constraint whose pattern matches nothing
# is an error here, because STA would only warn and drop it.
proc matched {command args} {
  set options [lrange $args 0 end-1]
  set objects {}
  foreach pattern [lindex $args end] {
    if {[catch {$command {*}$options -quiet $pattern} found] || [llength $found] == 0} {
      error "[concat $command $options $pattern] matches nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}
