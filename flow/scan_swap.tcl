source flow/load.tcl
load_database $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net, which the clock gates' test enables already share
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Each flop is replaced by the scan flop of the same edge, drive and
# threshold under its own name. swapMaster refuses a master with more pins.
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
    continue
  }
  set listed 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {$listed} {
    incr excluded
    continue
  }

  set scan_master [$db findMaster SDF${edge}${drive}_$suffix]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

global_connect
puts "scan flops: $swapped swapped, $excluded excluded"

write_db $::env(FLOW_OUT)
