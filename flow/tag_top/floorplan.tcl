source flow/load.tcl
source flow/pins.tcl

load_netlist $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles by position, SRAMs by bank
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tag_tile" && [regexp {_(\d+)$} [$inst getName] -> position]} {
    lappend tiles [list $position $inst]
  } elseif {$master eq "fakeram7_64x256"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set srams [lmap entry [lsort -index 0 $srams] {lindex $entry 1}]
if {[llength $tiles] != $::env(FLOOR_TILES) || [llength $srams] != 2} {
  error "expected $::env(FLOOR_TILES) tiles and 2 SRAMs, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# The die stacks the south band, the tile row and the north band, and is
# four times as wide as it is high. The ends of the row take what is left.
# The north band is taller than the one the tile was sized for, so that
# the east-west buses can pass under the SRAMs (FLOOR_TOP_BAND_NORTH).
set margin $::env(FLOOR_TOP_MARGIN)
set channel $::env(FLOOR_CHANNEL)
set row_y [expr {$margin + $::env(FLOOR_BAND_SOUTH)}]
set die_height [expr {$row_y + $tile_height + $::env(FLOOR_TOP_BAND_NORTH) + $margin}]
set die_width [expr {round($::env(FLOOR_ASPECT) * $die_height / 0.432) * 0.432}]
set row_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $channel}]
set row_x [expr {floor(($die_width - $row_width) / 2 / 0.048) * 0.048}]
if {$channel > $::env(FLOOR_CHANNEL_MAX) || $row_x < $margin} {
  error "tile row does not fit: channel $channel um, row end $row_x um"
}

set outline [open $::env(FLOW_BUILD)/reports/outline.txt w]
puts $outline [format "tile                    %7.3f x %7.3f um" $tile_width $tile_height]
puts $outline [format "die                     %7.3f x %7.3f um" $die_width $die_height]
puts $outline [format "aspect                  %7.3f" [expr {$die_width / $die_height}]]
puts $outline [format "channel                 %7.3f um" $channel]
puts $outline [format "row ends                %7.3f um west, %.3f um east" $row_x [expr {$die_width - $row_x - $row_width}]]
close $outline

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tile row in R0, position 0 at the west end
set x $row_x
foreach tile $tiles {
  $tile setOrient R0
  $tile setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $tile setPlacementStatus FIRM
  set x [expr {$x + $tile_width + $channel}]
}

# The SRAMs stand at the centre of the north band, flush with the core's
# north edge. Their pins lie on the west edge of the macro, so bank 0 is
# mirrored and both pin edges face the gap between them.
set sram_y [expr {$die_height - $margin - $sram_height}]

# The SRAM's origin goes down onto the M4 grid, so that its pins lie on
# tracks; half a pitch off, the detailed router found no way to them.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {[lindex [$m4_grid getGridPatternY 0] 2] / double($dbu)}]
set m4_offset [expr {[lindex [$m4_grid getGridPatternY 0] 0] / double($dbu)}]
set pin [lindex [[[[lindex $srams 0] findITerm addr_in\[0\]] getMTerm] getMPins] 0]
set pin_box [lindex [$pin getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set sram_y [expr {floor(($sram_y + $pin_centre - $m4_offset) / $m4_pitch + 1e-6) * $m4_pitch - $pin_centre + $m4_offset}]
set centre [expr {$die_width / 2}]
set gap $::env(FLOOR_SRAM_GAP)
lassign $srams west_sram east_sram
$west_sram setOrient MY
$west_sram setLocation [expr {round(($centre - $gap / 2 - $sram_width) * $dbu)}] [expr {round($sram_y * $dbu)}]
$west_sram setPlacementStatus FIRM
$east_sram setOrient R0
$east_sram setLocation [expr {round(($centre + $gap / 2) * $dbu)}] [expr {round($sram_y * $dbu)}]
$east_sram setPlacementStatus FIRM

# south edge: jet input, under the input stage at the centre
set south [list jet_valid]
for {set bit 0} {$bit < 44} {incr bit} {
  lappend south "jet_data\[$bit\]"
}
place_edge_pins south $::env(FLOOR_PIN_LAYER_NS) $south [expr {$centre - 60}] [expr {$centre + 60}]

# north edge: decisions, east of the SRAMs
set north [list dec_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north "dec_word\[$bit\]"
}
set north_from [expr {$centre + $gap / 2 + $sram_width + 10}]
place_edge_pins north $::env(FLOOR_PIN_LAYER_NS) $north $north_from [expr {$north_from + 40}]

# West edge, north band: clocks, resets, run boundary and the ring.
set west_control [list ctl_run_boundary core_rst_n core_clk ring_rst_n ring_clk ring_in_frame]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_control "ring_in_data\[$bit\]"
}
lappend west_control ring_out_frame
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_control "ring_out_data\[$bit\]"
}
set band_north_y [expr {$row_y + $tile_height + $::env(FLOOR_TILE_HALO)}]
place_edge_pins west $::env(FLOOR_PIN_LAYER_EW) $west_control $band_north_y [expr {$die_height - $margin}]

# West edge, beside the tile row: scan, each chain's input and output together
set west_scan [list scan_en]
for {set chain 0} {$chain < 11} {incr chain} {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins west $::env(FLOOR_PIN_LAYER_EW) $west_scan $row_y [expr {$row_y + $tile_height}]

# Rows are cut around the macros with taps at the new ends. The halo of
# more than half a channel leaves the channels between tiles without rows,
# so that they carry only the neighbour wires.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2 + 0.054}] \
  -halo_width_y $::env(FLOOR_TILE_HALO)

write_db $::env(FLOW_OUT)
