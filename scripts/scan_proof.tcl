set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(SCAN_PROOF_NETLIST)
set top $::env(SCAN_PROOF_TOP)
set blocks $::env(SCAN_PROOF_BLOCKS)
set free_bits $::env(SCAN_PROOF_FREE_BITS)
set timeout $::env(SCAN_PROOF_TIMEOUT)
set out $::env(SCAN_PROOF_OUT)
file mkdir $out

set report [open $out/scan_proof.rpt w]
set failures 0
set started [clock seconds]

proc say {line} {
  puts $::report $line
  flush $::report
  puts "scan proof: $line"
}

proc result {passed line} {
  if {$passed} {
    say "PASS $line"
  } else {
    incr ::failures
    say "FAIL $line"
  }
}

proc finish {} {
  say "run time [expr {[clock seconds] - $::started}] s"
  if {$::failures} {
    say "FAIL scan proof: $::failures failed"
    exit 1
  }
  say "PASS scan proof"
  exit 0
}

# Yosys prints a command's answer only to its log, so it is read back from a file.
proc answer {name args} {
  set path $::out/$name.txt
  yosys tee -q -o $path {*}$args
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc count {args} {
  if {![regexp {(\d+) objects} [answer count select -count {*}$args] -> number]} {
    error "no count from select $args"
  }
  return $number
}

proc sat_verdict {name args} {
  set text [answer $name sat {*}$args]
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    return proven
  }
  if {[string match "*SAT proof finished - model found: FAIL!*" $text]} {
    return refuted
  }
  return undecided
}

foreach path [concat $netlist $blocks] {
  if {![file isfile $path]} {
    result 0 "missing file $path"
  }
}
if {$failures} {
  finish
}

# cell functions from the kit's Liberty, clock gates and SRAMs as black boxes
set libs [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*]
foreach lib $libs {
  yosys read_liberty -ignore_miss_func $lib
}
foreach lib [lsearch -all -inline $libs *_SEQ_*] {
  yosys read_liberty -lib -nooverwrite $lib
}
yosys read_liberty -lib $platform/lib/NLDM/fakeram7_64x256.lib

# hardened blocks as black boxes
set block_types {}
foreach block $blocks {
  set handle [open $block]
  regexp {\mmodule\s+(\w+)} [read $handle] -> name
  close $handle
  yosys read_verilog -lib $block
  lappend block_types t:$name
}

yosys read_verilog $netlist
yosys delete t:TAPCELL_* t:FILLER* t:DECAP*
yosys hierarchy -check -top $top
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp {\minput\s+(?:\[(\d+):0\]\s+)?scan_in\s*;} $text -> msb]} {
  result 0 "no scan_in input on $top"
  finish
}
set width [expr {$msb eq "" ? 1 : $msb + 1}]

# Flattening resolves a net with two drivers to one of them, so the check
# comes first.
set problems [answer check check $top]
if {![regexp {Found and reported (\d+) problems} $problems -> number] || $number > 0} {
  result 0 "netlist check: [string trim $problems]"
  finish
}

# Register cells get public names before flattening, so that expose keeps them.
yosys rename -enumerate -pattern state_% t:\$_DFF_P_ t:\$_DFF_N_ t:\$_DFFSR_* t:\$_DLATCH_*
yosys flatten -noscopeinfo
yosys opt_clean

# Each register becomes a black box whose inputs are observed and whose
# output is free, the same in both copies.
set map [open $out/state_map.v w]
puts $map {(* techmap_celltype = "$_DFF_P_ $_DFF_N_" *)
module proof_flop (input C, input D, output Q);
  proof_register _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFFSR_PNN_ $_DFFSR_PPP_ $_DFFSR_PNP_ $_DFFSR_PPN_ $_DFFSR_NNN_ $_DFFSR_NPP_ $_DFFSR_NNP_ $_DFFSR_NPN_" *)
module proof_flop_set_reset (input C, input S, input R, input D, output Q);
  proof_register_set_reset _TECHMAP_REPLACE_ (.C(C), .S(S), .R(R), .D(D), .Q(Q));
endmodule

(* techmap_celltype = "$_DLATCH_P_ $_DLATCH_N_" *)
module proof_latch (input E, input D, output Q);
  proof_register_latch _TECHMAP_REPLACE_ (.E(E), .D(D), .Q(Q));
endmodule}
close $map
set cells [open $out/state_cells.v w]
puts $cells {(* blackbox *) module proof_register (input C, input D, output Q); endmodule
(* blackbox *) module proof_register_set_reset (input C, input S, input R, input D, output Q); endmodule
(* blackbox *) module proof_register_latch (input E, input D, output Q); endmodule}
close $cells
yosys read_verilog -lib $out/state_cells.v
yosys techmap -map $out/state_map.v
yosys select -assert-none t:\$_*DFF* t:\$_*LATCH* t:\$_SR_* t:\$dff t:\$adff t:\$dffsr t:\$dlatch t:\$sr t:\$aldff t:\$sdff*
yosys design -save prepared

say "netlist $netlist, top $top, blocks [join $blocks { }]"
say "[count t:proof_register*] registers, [count t:ICG*] clock gates, [count t:fakeram7_64x256] SRAMs, [expr {[llength $block_types] ? [count {*}$block_types] : 0}] blocks"

# The prepared design with scan_en held at the given value, and every
# register, clock gate, SRAM and block turned inside out: their outputs
# free, their inputs observed.
proc load_with_enable {enable} {
  yosys design -load prepared
  yosys cd $::top
  yosys connect -set scan_en 1'b$enable
  yosys delete -port w:scan_en
  yosys cd
  yosys expose -evert t:proof_register* t:ICG* t:fakeram7_64x256 {*}$::block_types
}

# Outputs named in SCAN_PROOF_HELD_OUTPUTS must be 0 whenever scan_en is 0,
# from any state: the top's functional constraints give the paths to its
# scan outputs the shift period, which holds only if no functional data
# reaches them. A block's output of the same name is taken as 0, which the
# block's own proof shows for its scan_en at 0, and this proof shows for
# the blocks' scan_en pins below. With scan_en at 1 the same claim must
# fail, as a check that the proof sees the outputs' gates.
set held_outputs [expr {[info exists ::env(SCAN_PROOF_HELD_OUTPUTS)] ? $::env(SCAN_PROOF_HELD_OUTPUTS) : ""}]
foreach output $held_outputs {
  foreach enable {0 1} {
    load_with_enable $enable
    set held 0
    set assumptions {}
    foreach pin [split [string trim [answer held_pins select -list $top/i:*.$output]] "\n"] {
      if {$pin eq ""} {
        continue
      }
      lappend assumptions -set [lindex [split $pin /] 1] 0
      incr held
    }
    if {$enable == 0 && $held} {
      say "$held block outputs named $output taken as 0"
    }
    set verdict [sat_verdict held_${output}_$enable -prove $output 0 {*}$assumptions -timeout $timeout $top]
    if {$enable == 0} {
      result [expr {$verdict eq "proven"}] "$output with scan_en 0: [expr {$verdict eq "proven" ? "0 from any state" : $verdict eq "refuted" ? "not always 0" : $verdict}]"
    } else {
      result [expr {$verdict eq "refuted"}] "$output with scan_en 1: [expr {$verdict eq "refuted" ? "not always 0, as it must be" : "$verdict, so the proof does not see the gates"}]"
    }
  }
}

# one proof with scan_en at 0, and with it at 1 as a check that the proof sees the chain
foreach enable {0 1} {
  load_with_enable $enable

  # The scan outputs are left out, because the chip reads them only in shift
  # mode, which is a rule of the interface and not of this netlist. A block's
  # own proof covers its scan input.
  yosys cd $top
  yosys delete -port w:scan_out
  yosys delete -port w:*.scan_in
  yosys cd

  # the blocks' shift enables, held by the top's
  if {$enable == 0} {
    foreach pin [split [string trim [answer enables select -list $top/o:*.scan_en]] "\n"] {
      if {$pin eq ""} {
        continue
      }
      set name [lindex [split $pin /] 1]
      result [expr {[sat_verdict block_enable -prove $name 0 -timeout $timeout $top] eq "proven"}] "$name is 0 in functional mode"
    }
  }

  # The second copy takes the scan inputs under test from inputs of its own.
  yosys rename $top proof_a
  yosys copy proof_a proof_b
  yosys cd proof_b
  yosys rename scan_in scan_in_b
  yosys delete -port w:scan_in_b
  yosys add -input scan_in $width
  yosys add -input scan_in_free $width
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    set source [expr {$bit in $free_bits ? "scan_in_free" : "scan_in"}]
    lappend bits [expr {$width == 1 ? $source : "$source\[$bit\]"}]
  }
  yosys connect -set scan_in_b [join $bits ,]
  yosys cd
  yosys add -input scan_in_free $width proof_a

  yosys miter -equiv -flatten -make_outcmp proof_a proof_b miter
  yosys hierarchy -top miter
  yosys opt -fast
  set signals [count miter/w:cmp_*]
  set verdict [sat_verdict trigger_$enable -prove trigger 0 -timeout $timeout miter]

  # observed signals that the free scan inputs reach in structure
  set reached [split [string trim [answer reached select -list miter/w:in_scan_in_free %co* miter/w:cmp_* %i]] "\n"]
  set reached [lsearch -all -inline -not $reached ""]
  if {$enable == 0} {
    result [expr {$verdict eq "proven"}] "scan_in bits $free_bits with scan_en 0: $verdict over $signals observed signals, [llength $reached] of them reached in structure"
    foreach point [lrange $reached 0 19] {
      set name [string range [lindex [split $point /] 1] 4 end]
      set alone [sat_verdict point -prove [lindex [split $point /] 1] 1 -timeout $timeout miter]
      say "  $name: [expr {$alone eq "proven" ? "independent" : $alone eq "refuted" ? "depends on scan_in" : "undecided"}]"
    }
  } else {
    result [expr {$verdict eq "refuted"}] "scan_in bits $free_bits with scan_en 1: [expr {$verdict eq "refuted" ? "a register takes scan_in, as it must" : "$verdict, so the proof does not see the chain"}]"
  }
}

finish
