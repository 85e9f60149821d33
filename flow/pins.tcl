# Spread the named pins evenly along one edge of the die, between the
# positions from and to (um, from the south or west end), each on the nearest
# track of its layer. An empty name leaves its slot free.
proc place_edge_pins {edge layer names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set depth $::env(FLOOR_PIN_DEPTH)

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set pin_size [list 0.024 $depth]
  } else {
    set tracks [$grid getGridY]
    set pin_size [list $depth 0.024]
  }

  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set slot 0
  foreach name $names {
    set along [expr {round(($from + ($slot + 0.5) * $step) * $dbu)}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $along) < abs($nearest - $along)} {
        set nearest $track
      }
    }
    set along [expr {$nearest / double($dbu)}]
    incr slot
    if {$name eq ""} {
      continue
    }
    switch $edge {
      north {set location [list $along [expr {$height - $depth / 2}]]}
      south {set location [list $along [expr {$depth / 2}]]}
      west {set location [list [expr {$depth / 2}] $along]}
      east {set location [list [expr {$width - $depth / 2}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size
  }
}
