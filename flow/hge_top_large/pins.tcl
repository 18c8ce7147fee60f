# hge_top_large pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Side of each port, by name: samples, table load, core clock and reset and scan south, features north, AHB,
# TAP, fabric clock and the other resets west. The first pattern that matches wins.
set side_rules {
  south {smp_* tbl_* core_clk core_rst_n scan_*}
  north {feat_*}
  west {ahb_* tck tms tdi tdo trst_n fabric_clk fabric_rst_n}
}
proc side_of {name rules} {
  foreach {side patterns} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  utl::error FLW 40 "pins: port $name matches no side rule"
}

# find the slices and the reorder macros
set slices {}
set reorder_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(HGE_SLICE_NAME)} {
    lappend slices $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend reorder_macros $inst
  }
}
if {[llength $slices] != 4 || [llength $reorder_macros] != 8} {
  utl::error FLW 41 "pins: expected four slices and eight reorder macros, found [llength $slices] and\
    [llength $reorder_macros]"
}
set axis [expr {([$die xMin] + [$die xMax]) / 2}]

# Bound the spine by the slices' inner edges, the west channel by the west slices, and the north span by the
# reorder macro columns, so that no pin lands over a macro.
set spine_left [$die xMin]
set spine_right [$die xMax]
set channel_bottom [$die yMin]
set channel_top [$die yMax]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMax] <= $axis} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
    if {[$box yMin] == [$die yMin]} {
      set channel_bottom [$box yMax]
    } else {
      set channel_top [$box yMin]
    }
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set reorder_left $spine_left
set reorder_right $spine_right
foreach inst $reorder_macros {
  set box [$inst getBBox]
  if {[$box xMax] <= $axis} {
    set reorder_left [expr {max($reorder_left, [$box xMax])}]
  } else {
    set reorder_right [expr {min($reorder_right, [$box xMin])}]
  }
}

# Keep the pins 1 um clear of the slices and the macros, and 0.5 um clear of the channel's edges.
set clearance [expr {round(1.0 * $dbu)}]
set channel_clearance [expr {round(0.5 * $dbu)}]
set spans [dict create \
  south [list [expr {$spine_left + $clearance}] [expr {$spine_right - $clearance}]] \
  north [list [expr {$reorder_left + $clearance}] [expr {$reorder_right - $clearance}]] \
  west [list [expr {$channel_bottom + $channel_clearance}] [expr {$channel_top - $channel_clearance}]]]
set layers {south {M5 M7} north {M5 M7} west {M4 M6}}
foreach side {south north west} {
  lassign [dict get $spans $side] low high
  puts [format "pins: %s span %.3f to %.3f um on %s" $side [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    [join [dict get $layers $side] { and }]]
}

# Give each port the point where its data go: the slice pin that it meets directly, or else the mean position
# of the cells on its net, which the placement without pins has spread. A port that meets nothing stays on the
# spine's axis. South and north pins are ordered along x, west pins along y.
proc attachment {bterm side} {
  set die [[ord::get_db_block] getDieArea]
  set net [$bterm getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set sum_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set count 1
        break
      }
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    set sum_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set sum_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set count 1
  }
  if {$side eq "west"} {
    return [expr {$sum_y / $count}]
  }
  return [expr {$sum_x / $count}]
}

# sort each side's ports by their attachment
set ports {south {} north {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [side_of $name $side_rules]
  dict lappend ports $side [list [attachment $bterm $side] $name]
}

# Find the tracks of a layer across a side's span, in database units.
proc tracks_of {layer_name side low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coordinates [expr {$side eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  return [lmap value $coordinates { expr {$value >= $low && $value <= $high ? $value : [continue]} }]
}

# Place the ports of each side in their order, alternately on its two layers, and spread each layer's share
# evenly over the tracks of the span. A pin is as wide as its layer's wires and deep enough for the layer's
# minimum area.
set placed 0
foreach side {south north west} {
  set order [lmap entry [lsort -real -index 0 [dict get $ports $side]] { lindex $entry 1 }]
  lassign [dict get $spans $side] low high
  foreach layer_name [dict get $layers $side] share {0 1} {
    set names [lmap {first second} $order { expr {$share ? $second : $first} }]
    set names [lmap name $names { expr {$name eq "" ? [continue] : $name} }]
    set tracks [tracks_of $layer_name $side $low $high]
    if {[llength $names] > [llength $tracks]} {
      utl::error FLW 42 "pins: [llength $names] $side pins on $layer_name but only [llength $tracks] tracks"
    }
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set area [expr {[$layer getArea] / double($dbu * $dbu)}]
    set depth [expr {ceil(max(2 * $width, $area / $width) * 1000) / 1000.0}]
    set size [expr {$side eq "west" ? [list $depth $width] : [list $width $depth]}]
    set step [expr {[llength $names] > 1 ? double([llength $tracks] - 1) / ([llength $names] - 1) : 0}]
    set offset [expr {[llength $names] > 1 ? 0 : [llength $tracks] / 2}]
    set index 0
    foreach name $names {
      set track [lindex $tracks [expr {$offset + round($index * $step)}]]
      incr index
      set along [expr {$track / double($dbu)}]
      switch $side {
        south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
        north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      incr placed
    }
    puts [format "pins: %d %s pins on %s, every %.1f tracks" [llength $names] $side $layer_name $step]
  }
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {FIRM FIXED}} {
    utl::error FLW 43 "pins: port [$bterm getName] is not placed as one fixed pin"
  }
}
puts "pins: $placed pins placed from the data flow"
