proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Every global route of the flow, incremental ones too, goes through here
# with the flags that the environment gives (ROUTE_GRT_FLAGS): the router
# sets flags such as -resistance_aware afresh on each call.
proc flow_global_route {args} {
  global_route {*}$args {*}[env_list ROUTE_GRT_FLAGS]
}

# one corner a session, the slow one unless FLOW_CORNER names another
proc read_timing_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set corner [string toupper [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]]
  foreach lib [concat $::env(FLOW_${corner}_LIBS) [env_list FLOW_MACRO_LIBS_${corner}]] {
    read_liberty $lib
  }
}

# Repair sees the slow and the fast corner at once. Nothing is written
# from such a session but the database, because a timing view written with
# both loaded takes the slow corner's delays.
proc read_repair_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    set upper [string toupper $corner]
    foreach lib [concat $::env(FLOW_${upper}_LIBS) [env_list FLOW_MACRO_LIBS_${upper}]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_netlist {netlist} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) [env_list FLOW_MACRO_LEFS]] {
    read_lef $lef
  }
  read_timing_views
  read_verilog $netlist
  link_design $::env(FLOW_DESIGN)
}

proc load_database {database} {
  read_timing_views
  read_db $database
}

proc load_repair_database {database} {
  read_repair_views
  read_db $database
}

# The flow leaves scan_en free, so that shift paths get hold repair too.
# The sign-off modes hold it by case analysis. It switches only between
# shift and capture, so it is given the shift period of ten core cycles.
proc load_constraints {} {
  if {[info exists ::env(FLOW_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup -end 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE_BACKEND)
}
