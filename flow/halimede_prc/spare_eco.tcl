# halimede_prc metal-only ECO with spare cells: IDCODE version 0x1 to 0x2
#
# A trial of the procedure in the integration notes, section Using a spare, on the final routed database. The
# fix flips IDCODE bits 28 (1 to 0) and 29 (0 to 1): bit 28's D input is cleared and bit 29's set while
# capture_idcode is 1, which is in Capture-DR with IDCODE selected and tck_rst_n high:
#
#   capture_idcode = state == CAPTURE_DR (4'h3) & instruction == IR_IDCODE (4'h1) & tck_rst_n
#
# The TAP's state and instruction flops have only QN outputs. Two levels of NOR2 and NAND2 take the eight bits
# (an inverter supplies Q where a term needs it), a NOR2 joins them, and a NAND2 and an inverter add the reset.
# No cell moves and no filler is removed. The spares nearest the TAP flops are used, each kind in turn.
# SPARE_ECO_OUT names the folder for the database, DEF, netlist and reports.

source flow/halimede_prc/setup.tcl
set out $::env(SPARE_ECO_OUT)
file mkdir $out
read_stage eco
read_partition_views
set ::clock_tree_built 1
read_constraints
free_test_ports
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The one flop whose name matches
proc inst_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [string match DFF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# Cells and places, to show afterwards that nothing moved
proc placement_signature {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $lines]
}
set placed_before [placement_signature]

# The TAP's flops
foreach bit {0 1 2 3} {
  set state_qn($bit) [pin_net [inst_named "u_tap.state\\\[$bit\\\]*"] QN]
  set instr_qn($bit) [pin_net [inst_named "u_tap.instruction\\\[$bit\\\]*"] QN]
}
set bit28 [inst_named "u_tap.dr_shift\\\[28\\\]*"]
set bit29 [inst_named "u_tap.dr_shift\\\[29\\\]*"]
set tck_rst [pin_net [inst_named "u_tap.state\\\[0\\\]*"] RESETN]
set anchor [$bit28 getLocation]
puts "TAP anchor [$bit28 getName] at $anchor, tck_rst_n as [$tck_rst getName]"

# Spares by kind, nearest the anchor first
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind n]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
  dict lappend free $kind [list $distance [$inst getName]]
}
foreach kind [dict keys $free] {
  dict set free $kind [lsort -integer -index 0 [dict get $free $kind]]
}
set used {}
proc take_spare {kind} {
  global free used
  set list [dict get $free $kind]
  if {![llength $list]} {
    error "no spare $kind left"
  }
  dict set free $kind [lrange $list 1 end]
  set name [lindex $list 0 1]
  lappend used $name
  return [[ord::get_db_block] findInst $name]
}

# One spare gate: inputs on the given nets, the output on a new net. Inputs not named stay on their tie net.
set new_nets {}
proc spare_gate {kind inputs output} {
  global new_nets
  set block [ord::get_db_block]
  set inst [take_spare $kind]
  # Spares and their tie nets are dont_touch, so that no repair takes them; a used spare keeps the mark.
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_g*_lo [$tie getName]]} {
      error "[$inst getName]/$pin is not on its group's low net"
    }
    set tie_mark [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $tie_mark
    $iterm connect $net
  }
  set net [odb::dbNet_create $block $output]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  lappend new_nets $output
  puts [format "%-24s %-6s %s -> %s" [$inst getName] $kind \
    [join [lmap {pin n} $inputs {list $pin [$n getName]}]] $output]
  return $net
}

# Q of a flop whose cell has only QN: an inverter that already hangs on QN, or a spare one
proc q_of {qn name} {
  foreach iterm [$qn getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match INV* [$master getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return [spare_gate inv [list A $qn] $name]
}

# capture_idcode. A NOR2 of two complements gives the AND of two terms, a NAND2 of two of those the NAND of
# four, and a NOR2 of two of those the AND of eight. The terms are s0, s1, ~s2, ~s3, i0, ~i1, ~i2, ~i3.
set state_q(2) [q_of $state_qn(2) eco_spare_state2]
set state_q(3) [q_of $state_qn(3) eco_spare_state3]
set instr_q(1) [q_of $instr_qn(1) eco_spare_instr1]
set instr_q(2) [q_of $instr_qn(2) eco_spare_instr2]
set instr_q(3) [q_of $instr_qn(3) eco_spare_instr3]
set pair0 [spare_gate nor2 [list A $state_qn(0) B $state_qn(1)] eco_spare_s01]
set pair1 [spare_gate nor2 [list A $state_q(2) B $state_q(3)] eco_spare_s23]
set pair2 [spare_gate nor2 [list A $instr_qn(0) B $instr_q(1)] eco_spare_i01]
set pair3 [spare_gate nor2 [list A $instr_q(2) B $instr_q(3)] eco_spare_i23]
set state_n [spare_gate nand2 [list A $pair0 B $pair1] eco_spare_state_n]
set instr_n [spare_gate nand2 [list A $pair2 B $pair3] eco_spare_instr_n]
set both [spare_gate nor2 [list A $state_n B $instr_n] eco_spare_capture_idcode_raw]
set capture_n [spare_gate nand2 [list A $both B $tck_rst] eco_spare_capture_idcode_n]
set capture [spare_gate inv [list A $capture_n] eco_spare_capture_idcode]

# Bit 28 becomes D & ~capture_idcode, a NOR2 of ~D and capture_idcode, and bit 29 D | capture_idcode, a NAND2
# of ~D and its complement.
foreach {flop gate name} [list $bit28 nor2 eco_spare_d28 $bit29 nand2 eco_spare_d29] {
  set d [$flop findITerm D]
  set old [$d getNet]
  $d disconnect
  set old_n [spare_gate inv [list A $old] ${name}_old_n]
  set other [expr {$gate eq "nor2" ? $capture : $capture_n}]
  set new [spare_gate $gate [list A $old_n B $other] $name]
  $d connect $new
}

if {[placement_signature] ne $placed_before} {
  error "the ECO moved, added or removed a cell"
}
puts "spares used: [llength $used]"
set list [open $out/spares_used.txt w]
puts $list [join $used \n]
close $list

# Routing as the integration notes give it: the nets that gained or lost a pin lose their wires, the tie nets
# among them, and only those are routed again. Every such net is on a pin of a used spare: the old D nets feed
# the new inverters, and the flops' D pins hang on the spares' outputs.
set touched [dict create]
foreach inst_name $used {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  # The group's tie nets lost a pin.
  regexp {^(spare_g\d+)_} $inst_name -> group
  foreach tie [list ${group}_lo ${group}_hi] {
    set net [$block findNet $tie]
    if {$net ne "NULL"} {
      dict set touched $tie $net
    }
  }
}
puts "nets routed again: [dict size $touched]"
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/spare_eco.drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer

if {[placement_signature] ne $placed_before} {
  error "routing moved, added or removed a cell"
}

# Timing on the new wires, every clock, both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc_at_arrivals
report_checks -scenes slow -path_delay max -through [get_nets eco_spare_capture_idcode] -fields {slew cap} \
  > $out/spare_eco.slow.txt
report_checks -scenes fast -path_delay min -to [get_pins -of_objects [get_nets {eco_spare_d28 eco_spare_d29}] \
  -filter "direction == input"] > $out/spare_eco.fast.txt
puts [format "spare ECO: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

write_db $out/halimede_prc.odb
write_def $out/halimede_prc.def
write_verilog $out/halimede_prc.v
