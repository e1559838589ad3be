# Pin rows along a die edge

# Expands port patterns into port names, buses bit by bit from bit 0
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    foreach name [lsort -dictionary $matched] {
      lappend names $name
    }
  }
  return $names
}

# Places pins in the given order at an even pitch over {x_from x_to}, snapped to the layer's tracks
proc place_pin_row {names edge layer span} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set depth 0.288
  if {$edge eq "north"} {
    set y [expr {[$die yMax] / double($dbu) - $depth / 2}]
  } else {
    set y [expr {[$die yMin] / double($dbu) + $depth / 2}]
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track_grid [$block findTrackGrid $tech_layer]
  set track_origin [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
  set track_pitch [expr {([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / double($dbu)}]
  lassign $span x_from x_to
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($x_to - $x_from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + $index * $pitch}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.024 $depth]
    incr index
  }
  return $pitch
}
