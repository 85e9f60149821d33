proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Threads every scan flop whose name matches one of the patterns into one
# chain from in_port to out_port. The flops are taken in columns from the
# input side, up one column and down the next, to keep the links short.
proc stitch_chain {in_port out_port patterns column} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set in_term [$block findBTerm $in_port]
  set out_term [$block findBTerm $out_port]
  set start_x [[$in_term getBBox] xCenter]
  set end_x [[$out_term getBBox] xCenter]
  set step [expr {round($column * $dbu)}]

  # order of the flops
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {abs($x - $start_x) / $step}]
    if {$band % 2} {
      set y [expr {-$y}]
    }
    lappend flops [list $band $y $inst]
  }
  set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]

  # A synchronizer's first stage goes straight before its second stage, so
  # that it feeds that flop and nothing else.
  foreach {first second} [env_list SCAN_FOLLOW] {
    foreach inst $order {
      set name [$inst getName]
      if {[string first $first $name] < 0} {
        continue
      }
      set partner [$block findInst [string map [list $first $second] $name]]
      if {$partner eq "NULL" || [lsearch -exact $order $partner] < 0} {
        error "$name has no $second in its chain"
      }
      set order [lsearch -all -inline -not -exact $order $inst]
      set order [linsert $order [lsearch -exact $order $partner] $inst]
    }
  }

  # scan input, after the port buffer if there is one
  set link [$in_term getNet]
  set loads [$link getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set link [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  foreach inst $order {
    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $link
    }
  }

  # The RTL ties the scan output low. Follow the port back through its
  # buffers to that tie and hang the last flop there instead.
  set sink $out_term
  set net [$out_term getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
    set driver [net_driver $net]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "$out_port is driven by logic, not by a tie"
  }
  $sink disconnect
  $sink connect $link
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  return [llength $order]
}
