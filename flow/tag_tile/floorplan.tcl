source flow/load.tcl
source flow/pins.tcl

load_netlist $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# synthesized area, with the growth of the scan flop swap
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFH${drive}_$suffix]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set core_area [expr {($cell_area + $scan_growth) * (1.0 + $::env(FLOOR_GROWTH)) / $::env(FLOOR_UTILIZATION)}]

# Solve for the tile height that makes the top a 4:1 rectangle with the
# planned bands and channels. The top's width falls as the tile gets taller.
set margin $::env(FLOOR_TILE_MARGIN)
set tiles $::env(FLOOR_TILES)
set channel $::env(FLOOR_CHANNEL)
set top_margin $::env(FLOOR_TOP_MARGIN)
set stack [expr {$::env(FLOOR_BAND_NORTH) + $::env(FLOOR_BAND_SOUTH) + 2 * $top_margin}]
set row_ends [expr {2 * ($top_margin + $channel)}]
set low 20.0
set high 400.0
while {$high - $low > 0.001} {
  set height [expr {($low + $high) / 2}]
  set width [expr {$core_area / ($height - 2 * $margin) + 2 * $margin}]
  set excess [expr {$tiles * $width + ($tiles - 1) * $channel + $row_ends - $::env(FLOOR_ASPECT) * ($height + $stack)}]
  if {$excess > 0} {
    set low $height
  } else {
    set high $height
  }
}

# Core height in steps of eight rows, width in steps of eight sites, which is
# also nine M5 tracks, so that every copy in the top has its pins on track.
set row_step 2.16
set column_step 0.432
set core_height [expr {round(($height - 2 * $margin) / $row_step) * $row_step}]
set core_width [expr {ceil($core_area / $core_height / $column_step) * $column_step}]
set tile_width [expr {$core_width + 2 * $margin}]
set tile_height [expr {$core_height + 2 * $margin}]

set outline [open $::env(FLOW_BUILD)/reports/outline.txt w]
puts $outline [format "synthesized cell area   %10.1f um2" $cell_area]
puts $outline [format "scan swap growth        %10.1f um2" $scan_growth]
puts $outline [format "placement allowance     %10.1f %%" [expr {100 * $::env(FLOOR_GROWTH)}]]
puts $outline [format "core area at %.0f%%       %10.1f um2" [expr {100 * $::env(FLOOR_UTILIZATION)}] $core_area]
puts $outline [format "solved tile height      %10.2f um" $height]
puts $outline [format "core                    %6.3f x %7.3f um" $core_width $core_height]
puts $outline [format "tile                    %6.3f x %7.3f um" $tile_width $tile_height]
close $outline

initialize_floorplan \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $margin $margin [expr {$tile_width - $margin}] [expr {$tile_height - $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# north edge: clock, reset and bus word, with the results interleaved
set north {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north [list [expr {$bit / 256.0}] "wb_data\[$bit\]"]
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north [list [expr {($bit + 0.5) / 64.0}] "res_data\[$bit\]"]
}
lappend north [list 0.4999 core_rst_n]
lappend north [list 0.5 core_clk]
for {set bit 0} {$bit < 7} {incr bit} {
  lappend north [list [expr {0.5001 + $bit * 0.0001}] "wb_op\[$bit\]"]
}
set north [lmap entry [lsort -real -index 0 $north] {lindex $entry 1}]
place_edge_pins north $::env(FLOOR_PIN_LAYER_NS) $north $margin [expr {$tile_width - $margin}]

# south edge: features and kept flags
set south [list ft_valid ft_kept ft_east_kept]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend south "ft_data\[$bit\]"
}
place_edge_pins south $::env(FLOOR_PIN_LAYER_NS) $south $margin [expr {$tile_width - $margin}]

# West and east edges use the same slots, so that east_out of one tile
# faces west_in of the next, and west_out faces east_in.
set west [list scan_in scan_en]
set east [list scan_out {}]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend west "west_in\[$bit\]" "west_out\[$bit\]"
  lappend east "east_out\[$bit\]" "east_in\[$bit\]"
}
place_edge_pins west $::env(FLOOR_PIN_LAYER_EW) $west $margin [expr {$tile_height - $margin}]
place_edge_pins east $::env(FLOOR_PIN_LAYER_EW) $east $margin [expr {$tile_height - $margin}]

# well taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(FLOW_OUT)
