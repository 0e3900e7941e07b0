set here [file dirname [info script]]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_def $here/sensor_tracks.def
set block [ord::get_db_block]

# SENSOR BUS OBSTRUCTIONS
# Made as the power grid stage makes them.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set track_width [$m7 getWidth]
set height [[$block getDieArea] yMax]
set index 0
foreach x $m7_tracks {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $track_width / 2}] 0 [expr {$x + $track_width / 2}] $height
  }
  incr index
}

# PLAIN ABSTRACT
# The tool's default settings. script-tests runs this script, and the track
# check must reject this abstract and pass the views stage's one.
file mkdir $::env(OUTPUT)/plain $::env(OUTPUT)/views
write_abstract_lef $::env(OUTPUT)/plain/oland_oct.lef

# VIEWS STAGE ABSTRACT
# The ABSTRACT section of the top's views stage, run as it stands.
set file [open $here/../../../../flow/oland_oct/views.tcl]
set section {}
set inside 0
foreach line [split [read $file] \n] {
  if {[regexp {^# [A-Z][A-Z ]*$} $line]} {
    set inside [expr {$line eq "# ABSTRACT"}]
  }
  if {$inside} {
    append section $line \n
  }
}
close $file
if {$section eq {}} {
  error "no ABSTRACT section in the views stage"
}
set corner slow
set views $::env(OUTPUT)/views
eval $section
puts "abstracts: [file size $::env(OUTPUT)/plain/oland_oct.lef] bytes plain, [file size $views/oland_oct.lef] bytes from the views stage"
