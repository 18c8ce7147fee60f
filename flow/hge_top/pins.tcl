# hge_top pins from release 1.2

set placement_file $::env(HGE_TOP_FLOW)/pin_placement.txt
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# read the committed placement
set outline {}
set pins {}
set stream [open $placement_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  switch -- [lindex $line 0] {
    outline { set outline [lmap value [lrange $line 1 4] { expr {round($value * $dbu)} }] }
    pin { lappend pins [lrange $line 1 end] }
    supply {}
    default { utl::error FLW 30 "pins: $placement_file has an unexpected line: $line" }
  }
}
close $stream
if {[llength $outline] != 4 || [llength $pins] == 0} {
  utl::error FLW 31 "pins: $placement_file has no outline or no pins"
}

# Stop when the die that the floorplan derives from the slice's abstract is not release 1.2's outline, which the
# SoC's floorplan keeps.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$die_box ne $outline} {
  utl::error FLW 32 "pins: the die [lmap value $die_box { expr {$value / double($dbu)} }] differs from the\
    committed outline [lmap value $outline { expr {$value / double($dbu)} }] of $placement_file"
}

# match the netlist's signal ports with the committed pins
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}
set committed [lmap pin $pins { lindex $pin 1 }]
foreach name [dict keys $ports] {
  if {$name ni $committed} {
    utl::error FLW 33 "pins: port $name of the netlist has no pin in $placement_file"
  }
}

# Place every pin fixed at its committed centre and size, on its edge. place_pin draws a pin of an even number
# of nanometres about its centre, so release 1.2's M6 and M7 pins, 69 nm deep, come out 70 nm deep. Such a
# shape is drawn again as the committed rectangle, to keep the abstract of 1.2.
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set redrawn 0
foreach pin $pins {
  lassign $pin edge name direction use layer
  if {![dict exists $ports $name]} {
    utl::error FLW 34 "pins: $name of $placement_file is no port of the netlist"
  }
  if {[dict get $ports $name] ne $direction} {
    utl::error FLW 35 "pins: $name is [dict get $ports $name] in the netlist and $direction in $placement_file"
  }
  set wanted [lmap value [lrange $pin 5 8] { expr {round($value * $dbu)} }]
  lassign $wanted left bottom right top

  # Round a centre that falls on half a nanometre towards the middle of the die, as place_pin does, so that it
  # reports no snap.
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_x [expr {$centre_x < $middle_x ? ceil($centre_x) : floor($centre_x)}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set centre_y [expr {$centre_y < $middle_y ? ceil($centre_y) : floor($centre_y)}]
  set location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
  set size [list [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary

  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$placed eq $wanted} continue
  foreach got $placed want $wanted {
    if {abs($got - $want) > 1} {
      utl::error FLW 36 "pins: place_pin put $name at $placed, not at the committed $wanted"
    }
  }
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$wanted
  $bpin setPlacementStatus FIRM
  incr redrawn
}

# every port placed and fixed
foreach name [dict keys $ports] {
  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ne "FIRM"} {
    utl::error FLW 37 "pins: port $name is not placed as one fixed pin"
  }
}
puts "pins: [llength $pins] pins placed and fixed from $placement_file, $redrawn drawn again at 1 nm less depth"
