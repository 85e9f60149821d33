# Study script, not a flow stage: the top's SRAM clock against its
# registers, at the corner that FLOW_CORNER names (slow unless set), on the
# placement estimate or on the extraction that FLOW_SPEF names. It prints
# the clock's late arrival at each SRAM's clock pin, at the top's core_clk
# registers and at the registers of the SRAMs' read data, the buffers
# between each SRAM's read data pins and their first other cell, and the
# worst hold and setup slack of paths from the SRAMs' read data and into
# the SRAMs' inputs.
#   make -f flow/flow.mk LEVEL=tag_top run RUN_IN=build/tag_top/final.odb \
#     SCRIPT=flow/study/sram_clock.tcl [FLOW_SPEF=...] [FLOW_CORNER=fast] [STUDY_LABEL=...]
source flow/load.tcl
load_database $::env(FLOW_IN)
set ::env(FLOW_TREE_BUILT) 1
load_constraints
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set label [expr {[info exists ::env(STUDY_LABEL)] ? $::env(STUDY_LABEL) : $::env(FLOW_DESIGN)}]

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 2} {
  error "sram clock: [llength $srams] SRAMs found, 2 expected"
}

set n 0
set sum 0.0
set reg_min ""
set reg_max ""
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
  if {[lsearch -exact $srams [get_full_name [get_cells -of_objects $pin]]] >= 0} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late eq "INF"} {
    error "sram clock: no arrival at [get_full_name $pin]"
  }
  incr n
  set sum [expr {$sum + $late}]
  if {$reg_min eq "" || $late < $reg_min} {set reg_min $late}
  if {$reg_max eq "" || $late > $reg_max} {set reg_max $late}
}
set mean [expr {$sum / $n}]
puts [format "STUDY %s top core_clk registers %d late min %.1f mean %.1f max %.1f" $label $n $reg_min $mean $reg_max]

# mean late clock arrival at the registers that a set of pins reaches
# through logic, found by following the nets' loads to the first register
# (a cell with a clock pin) on each branch, and the buffers on the way
proc capture_mean {pins} {
  set n 0
  set sum 0.0
  set seen [dict create]
  set buffers {}
  set nets {}
  foreach pin $pins {
    lappend nets [get_nets -of_objects $pin]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[string match "BUF*" [get_property [get_property $cell liberty_cell] name]]} {
        lappend buffers $name
      }
      set clks [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
      if {[llength $clks] > 0} {
        foreach clk $clks {
          incr n
          set sum [expr {$sum + [get_property $clk arrival_max_rise]}]
        }
      } elseif {[dict size $seen] < 100000} {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          set outnet [get_nets -quiet -of_objects $out]
          if {[llength $outnet] == 1} {
            lappend nets $outnet
          }
        }
      } else {
        error "sram clock: the read data cone passes 100,000 cells"
      }
    }
  }
  if {$n == 0} {
    error "sram clock: no register reached"
  }
  return [list $n [expr {$sum / $n}] $buffers]
}

# Buffers on a read data net: follow each load that is a buffer (a master
# named BUF*) to its output net, and count every such buffer once.
proc read_data_buffers {pin} {
  set seen [dict create]
  set nets [list [get_nets -of_objects $pin]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property [get_property $cell liberty_cell] name]
      if {[string match "BUF*" $master] && ![dict exists $seen [get_full_name $cell]]} {
        dict set seen [get_full_name $cell] 1
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return [dict keys $seen]
}

# buffers counted by the name that the flow gave them, digits left out
proc name_counts {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts [regsub -all {[0-9]+} [lindex [split $name /] end] {N}]
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

foreach sram $srams {
  set clk [get_pins $sram/clk]
  set late [get_property $clk arrival_max_rise]
  set buffers {}
  set outs [get_pins -of_objects [get_cells $sram] -filter "direction==output"]
  set connected 0
  foreach pin $outs {
    if {[llength [get_nets -quiet -of_objects $pin]] == 1} {
      incr connected
      lappend buffers {*}[read_data_buffers $pin]
    }
  }
  set ins [get_pins -of_objects [get_cells $sram] -filter "direction==input"]
  set ins [lsearch -all -inline -not -exact $ins $clk]
  lassign [capture_mean $outs] captures capture_late cone_buffers
  puts [format "STUDY %s %s read data registers %d, clock late mean %.1f, %.1f after the SRAM; buffers on the way %d (%s)" \
    $label $sram $captures $capture_late [expr {$capture_late - $late}] [llength $cone_buffers] [name_counts $cone_buffers]]
  set from_hold [get_property [find_timing_paths -path_delay min -through $outs] slack]
  set from_setup [get_property [find_timing_paths -path_delay max -through $outs] slack]
  set into_hold [get_property [find_timing_paths -path_delay min -to $ins] slack]
  set into_setup [get_property [find_timing_paths -path_delay max -to $ins] slack]
  puts [format "STUDY %s %s clock late %.1f, %.1f before the registers' mean; read data pins %d connected, buffers %d (%s)" \
    $label $sram $late [expr {$mean - $late}] $connected [llength $buffers] [name_counts $buffers]]
  puts [format "STUDY %s %s from read data: hold %.1f setup %.1f; into inputs: hold %.1f setup %.1f" \
    $label $sram $from_hold $from_setup $into_hold $into_setup]
}
