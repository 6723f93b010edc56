# Release 1.1 ECO: CHAIN_MUTE on the routed top of release 1.0
#
# The change is built from plain cells on the 1.0 database. The parser gains the register and its decode, the
# egress gains its block framing and one mute bit per chain, and every egress data bit is forced to zero through
# the two select inputs of its OAI22, which the 1.0 netlist already drives high together in reset. Each select
# leaf net of the 1.0 trees gets an OR with the chain's mute for the pins of that chain, so no 1.0 cell moves or
# goes away, and only new and touched nets are routed again.

source flow/halimede_prc/setup.tcl
source flow/halimede_prc/repair.tcl
read_stage eco
read_partition_views
set ::clock_tree_built 1
read_constraints
free_test_ports
set_propagated_clock [all_clocks]

set results build/eco/layout
file mkdir $results/reports

set partition_outputs [get_pins -of_objects [get_cells {u_part0 u_part1 u_part2 u_part3}] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $partition_outputs]
set_dont_touch [get_cells -hierarchical *u_clamp*]
set_dont_touch [get_cells -hierarchical *u_bypass*]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc_at_arrivals
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 > $results/reports/eco.before_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 > $results/reports/eco.before_fast.txt
set before [list [worst_slack -max] [worst_slack -min]]

set block [ord::get_db_block]
set db [ord::get_db]
set insts_before [llength [$block getInsts]]
set original_insts [dict create]
foreach inst [$block getInsts] {
  dict set original_insts [$inst getName] 1
}
set original_nets [dict create]
foreach net [$block getNets] {
  dict set original_nets [$net getName] 1
}

# Cells of the 1.0 netlist by their RTL register names
proc cell {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the 1.0 top"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# A new cell, its inputs on existing nets and its output on a new net NAME_y
proc gate {master name inputs {output Y}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "cannot add $master $name"
  }
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  if {$output ne ""} {
    [$inst findITerm $output] connect [odb::dbNet_create $block ${name}_y]
  }
  return $inst
}

proc out {inst} {
  foreach pin {Y QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The gate behind a net, past the buffers that repair put in
proc logic_driver {net} {
  while 1 {
    set inst [driver $net]
    if {$inst eq "" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [net_of $inst A]
  }
}

# A new scan flop, on the clock and scan enable of a 1.0 flop
proc scan_flop {name d neighbour} {
  set inst [gate SDFHx1_ASAP7_75t_L $name [dict create D $d CLK [net_of $neighbour CLK] SE [net_of $neighbour SE]] ""]
  regsub {\$.*} $name "" register
  [$inst findITerm QN] connect [odb::dbNet_create [ord::get_db_block] [string map {. _ [ _ ] ""} $register]_qn]
  return $inst
}

# New flops join the chain of ANCHOR right after it: the scan input that took the anchor's output now takes the
# last new flop's.
proc stitch_after {anchor flops} {
  set previous [net_of $anchor QN]
  set next ""
  foreach iterm [$previous getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "[$anchor getName] drives no scan input directly"
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of $flop QN]
  }
  $next disconnect
  $next connect $previous
  puts "scan: [llength $flops] flops after [$anchor getName], before [[$next getInst] getName]"
}

# Each new cell starts at the middle of the placed cells it connects to, and legalizing moves it to free sites.
# A cell that touches only new cells waits for them.
proc place_near_loads {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
      if {[$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

proc add_chain_mute {} {
  global added_cells
  set added_cells {}

  # Parser: CHAIN_MUTE at address 0x04
  # Every 1.0 register keeps its value as QN, so the logic below reads complements.
  set parser_reset [net_of [cell {parser_rst_n$_SDFF_PP1_}] QN]
  set take_n [net_of [cell {u_fb_parser.take$_DFF_P_}] QN]
  set last_n [net_of [cell {u_fb_parser.last$_DFF_P_}] QN]
  set state0_n [net_of [cell {u_fb_parser.state[0]$_DFFE_PP_}] QN]
  set state1_n [net_of [cell {u_fb_parser.state[1]$_DFFE_PP_}] QN]
  foreach bit {0 1 2 3 8 9 10 11 12 13 14 15} {
    set word_n($bit) [net_of [cell "u_fb_parser.word\[$bit\]\$_DFF_P_"] QN]
  }
  set anchor [cell {u_fb_parser.select_map$_DFFE_PP_}]

  set select_mute [scan_flop {u_fb_parser.select_mute$_DFFE_PP_} [odb::dbNet_create [ord::get_db_block] eco_select_mute_d] $anchor]
  set select_mute_n [out $select_mute]
  for {set m 0} {$m < 4} {incr m} {
    set chain_mute($m) [scan_flop "u_fb_parser.chain_mute\[$m\]\$_DFFE_PP_" \
      [odb::dbNet_create [ord::get_db_block] eco_chain_mute${m}_d] $anchor]
    set chain_mute_n($m) [out $chain_mute($m)]
  }

  # Header decode, as for the other registers
  set header_n [out [gate NAND2x1_ASAP7_75t_R eco_header_n [dict create A $state0_n B $state1_n]]]
  set header_take [out [gate NOR2x1_ASAP7_75t_R eco_header_take [dict create A $take_n B $header_n]]]
  set word10 [out [gate INVx1_ASAP7_75t_R eco_word10 [dict create A $word_n(10)]]]
  set high [out [gate AND4x1_ASAP7_75t_R eco_address_high \
    [dict create A $word_n(15) B $word_n(14) C $word_n(13) D $word_n(12)]]]
  set low [out [gate AND4x1_ASAP7_75t_R eco_address_low \
    [dict create A $word_n(11) B $word10 C $word_n(9) D $word_n(8)]]]
  set address4 [out [gate AND2x2_ASAP7_75t_R eco_address4 [dict create A $high B $low]]]
  set select_hold [out [gate NOR2x1_ASAP7_75t_R eco_select_hold [dict create A $header_take B $select_mute_n]]]
  set select_next_n [out [gate AOI21x1_ASAP7_75t_R eco_select_next_n \
    [dict create A1 $header_take A2 $address4 B $select_hold]]]
  set inst [gate NOR2x1_ASAP7_75t_R eco_select_mute_reset [dict create A $parser_reset B $select_next_n] ""]
  [$inst findITerm Y] connect [net_of $select_mute D]

  # Write at the data word of a CHAIN_MUTE packet, which 1.0 counted as an error
  set last_select [out [gate NOR2x1_ASAP7_75t_R eco_last_select [dict create A $last_n B $select_mute_n]]]
  set state1 [out [gate INVx1_ASAP7_75t_R eco_state1 [dict create A $state1_n]]]
  set done_n [out [gate NAND3x1_ASAP7_75t_R eco_done_n [dict create A $last_select B $state0_n C $state1]]]
  set write [out [gate NOR2x1_ASAP7_75t_R eco_write [dict create A $done_n B $take_n]]]
  set write_n [out [gate INVx1_ASAP7_75t_R eco_write_n [dict create A $write]]]
  for {set m 0} {$m < 4} {incr m} {
    set next_n [out [gate AO22x1_ASAP7_75t_R eco_chain_mute${m}_next_n \
      [dict create A1 $write A2 $word_n($m) B1 $write_n B2 $chain_mute_n($m)]]]
    set inst [gate NOR2x1_ASAP7_75t_R eco_chain_mute${m}_reset [dict create A $parser_reset B $next_n] ""]
    [$inst findITerm Y] connect [net_of $chain_mute($m) D]
  }

  set error_flop [cell {u_fb_parser.error_pulse$_DFF_P_}]
  set error_d [net_of $error_flop D]
  [$error_flop findITerm D] disconnect
  set error_gate [gate AND2x2_ASAP7_75t_R eco_error_d [dict create A $error_d B $done_n]]
  [$error_flop findITerm D] connect [out $error_gate]

  stitch_after $anchor [list $select_mute {*}[lmap m {0 1 2 3} {set chain_mute($m)}]]

  # Egress reset, rebuilt from the synchronizer as rst_bb_sync_n
  set bypass [cell u_rst_bb_sync.u_bypass]
  set synced [out [gate NOR2x1_ASAP7_75t_R eco_reset_synced \
    [dict create A [net_of [cell {u_rst_bb_sync.stage2$_DFF_PN0_}] QN] B [net_of $bypass B]]]]
  set egress_reset [out [gate NOR2x1_ASAP7_75t_R eco_egress_reset [dict create A [net_of $bypass Y] B $synced]]]

  # Egress block framing
  set line_valid_n [net_of [cell {u_passthrough.stage[12].valid_q$_DFF_P_}] QN]
  set line_first_n [net_of [cell {u_passthrough.stage[12].first_q$_DFF_P_}] QN]
  set line_last_n [net_of [cell {u_passthrough.stage[12].last_q$_DFF_P_}] QN]
  for {set m 0} {$m < 4} {incr m} {
    set valid_flop($m) [cell "u_gather.chain\[$m\].valid_q\$_DFF_P_"]
  }
  set open [scan_flop {u_gather.open_q$_DFFE_PP_} [odb::dbNet_create [ord::get_db_block] eco_open_d] $valid_flop(0)]
  set line_valid [out [gate INVx1_ASAP7_75t_R eco_line_valid [dict create A $line_valid_n]]]
  set open_q [out [gate INVx1_ASAP7_75t_R eco_open [dict create A [out $open]]]]
  set open_next_n [out [gate AOI22x1_ASAP7_75t_R eco_open_next_n \
    [dict create A1 $line_valid A2 $line_last_n B1 $line_valid_n B2 $open_q]]]
  set inst [gate NOR2x1_ASAP7_75t_R eco_open_reset [dict create A $egress_reset B $open_next_n] ""]
  [$inst findITerm Y] connect [net_of $open D]
  set start [out [gate NAND2x1_ASAP7_75t_R eco_start [dict create A $line_first_n B $open_q]]]
  set start_n [out [gate AND2x2_ASAP7_75t_R eco_start_n [dict create A $line_first_n B $open_q]]]

  # Mute of each chain's block
  set flops [list $open]
  for {set m 0} {$m < 4} {incr m} {
    set held [scan_flop "u_gather.chain\[$m\].mute_q\$_DFFE_PP_" \
      [odb::dbNet_create [ord::get_db_block] eco_mute${m}_d] $valid_flop($m)]
    lappend flops $held
    set mute($m) [out [gate AOI22x1_ASAP7_75t_R eco_mute$m \
      [dict create A1 $start B1 $start_n A2 $chain_mute_n($m) B2 [out $held]]]]
    set mute_n [out [gate INVx1_ASAP7_75t_R eco_mute${m}_n [dict create A $mute($m)]]]
    set hold_n [out [gate AO22x1_ASAP7_75t_R eco_mute${m}_next_n \
      [dict create A1 $line_valid A2 $mute_n B1 $line_valid_n B2 [out $held]]]]
    set inst [gate NOR2x1_ASAP7_75t_R eco_mute${m}_reset [dict create A $egress_reset B $hold_n] ""]
    [$inst findITerm Y] connect [net_of $held D]
  }
  stitch_after $valid_flop(0) $flops

  # Egress data: both select inputs of each bit's OAI22 also take the chain's mute
  set groups [dict create]
  for {set m 0} {$m < 4} {incr m} {
    for {set bit 0} {$bit < 96} {incr bit} {
      set gate [logic_driver [net_of [cell "u_gather.chain\[$m\].data_q\[$bit\]\$_DFF_P_"] D]]
      if {![string match OAI22* [[$gate getMaster] getName]]} {
        error "chain $m bit $bit: egress data comes from [[$gate getMaster] getName], not an OAI22"
      }
      set selects {}
      foreach pin {A1 A2 B1 B2} {
        set source [logic_driver [net_of $gate $pin]]
        if {![regexp {(data_q|result_q)} [$source getName]]} {
          lappend selects $pin
        }
      }
      if {[llength $selects] != 2 || [string index [lindex $selects 0] 0] eq [string index [lindex $selects 1] 0]} {
        error "chain $m bit $bit: select pins $selects of [$gate getName] are not one in each term"
      }
      foreach pin $selects {
        dict lappend groups [list $m [[net_of $gate $pin] getName]] [$gate findITerm $pin]
      }
    }
  }
  set index 0
  dict for {key pins} $groups {
    lassign $key m leaf
    set or [gate OR2x2_ASAP7_75t_R eco_mute_select$index \
      [dict create A [[ord::get_db_block] findNet $leaf] B $mute($m)]]
    foreach pin $pins {
      $pin disconnect
      $pin connect [out $or]
    }
    incr index
  }
  puts "select groups: $index OR gates for [expr {4 * 96 * 2}] select pins"

  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      lappend added_cells $inst
    }
  }
  set waiting $added_cells
  while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
      if {![place_near_loads $inst]} {
        lappend still $inst
      }
    }
    if {[llength $still] == [llength $waiting]} {
      error "no placed neighbour for [lmap inst $still {$inst getName}]"
    }
    set waiting $still
  }
  puts "cells added by the edit: [llength $added_cells]"

  # Buffers and sizes for the new nets and cells only; every 1.0 cell and net stays as it is.
  global original_nets original_insts
  estimate_parasitics -placement
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst $added_cells {
    unset_dont_touch [get_cells [$inst getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $original_nets [$net getName]]} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
  repair_design
  repair_timing -setup -setup_margin 15 -repair_tns 100
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

incremental_edit add_chain_mute $results/reports/eco.drc.rpt

set_dont_touch [get_nets -of_objects $partition_outputs]
set_dont_touch [get_cells -hierarchical *u_clamp*]
set_dont_touch [get_cells -hierarchical *u_bypass*]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "after the edit: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

filler_placement $fillers
global_connect
check_placement

save_stage eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
write_verilog $results/eco.v

set added 0
set added_masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $original_insts [$inst getName]] && ![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  }
}
puts "cells added: $added"
dict for {master count} [lsort -stride 2 -index 0 $added_masters] {
  puts [format "  %-24s %4d" $master $count]
}
puts [format "ECO: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  [lindex $before 0] [worst_slack -max] [lindex $before 1] [worst_slack -min]]
report_stage eco

# Signal nets with more than one pin and no wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set summary [open $results/reports/eco.summary.txt a]
puts $summary "cells added $added"
puts $summary "unrouted nets [llength $unrouted]"
close $summary
if {[llength $unrouted]} {
  puts "unrouted: [lrange $unrouted 0 19]"
}
