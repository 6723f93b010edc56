# Setup (slow corner) or hold (fast corner) of both levels timed flat, in one mode of the top

source scripts/flat_design.tcl
set out $::env(LEVELS_OUT)
file mkdir $out
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# Whole design, ports included
set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/paths.txt

# Across the boundary and inside the partitions
# Both sides of the boundary register, so a path that crosses it starts at a register of one level, or a port,
# and ends at a register or clock gate of the other, or a port. In bypass the clamps hold every partition output
# at 0, so no path leaves a partition there.
set partition_starts {}
set partition_ends {}
set top_starts [all_inputs]
set top_ends [all_outputs]
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
  set gate [string match ICG* [get_property $cell ref_name]]
  if {[regexp {^u_part[0-3]/} [get_full_name $cell]]} {
    if {!$gate} {
      lappend partition_starts $cell
    }
    lappend partition_ends $cell
  } else {
    if {!$gate} {
      lappend top_starts $cell
    }
    lappend top_ends $cell
  }
}
set crossing {}
set labels {out "out of the partitions" in "into the partitions" inside "inside the partitions"
            registers "between registers" ports "from and to ports"}
set registers [concat [lrange $top_starts [llength [all_inputs]] end] $partition_starts]
set ends [concat [lrange $top_ends [llength [all_outputs]] end] $partition_ends]
foreach {direction from to} [list out $partition_starts $top_ends in $top_starts $partition_ends \
                               inside $partition_starts $partition_ends registers $registers $ends] {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    if {$mode eq "bypass" && $direction eq "out"} {
      continue
    }
    error "no $check path [dict get $labels $direction]"
  }
  set worst [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths] 0]
  dict set crossing $direction [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  if {$direction ne "registers"} {
    report_checks -from $from -to $to -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} > $out/partition_$direction.txt
  }
}

# Ports
# The top's SDC counts port budgets from the mean clock arrival of the registers, which a flat session takes over
# both levels, while the top's sign-off takes it over the top's own registers alone. Port paths are therefore
# reported here and judged by the top's sign-off.
set port_paths [concat \
  [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] \
  [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]]
if {[llength $port_paths]} {
  set worst [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $port_paths] 0]
  dict set crossing ports [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# Parasitics
# Every net that carries a timed signal must have its wires. Nets that the constants of the mode hold still, and
# ports that drive nothing, need none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$pin eq "" || $net eq ""} continue
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival eq "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e20} continue
  lappend missing $name
}
set file [open $out/unannotated.txt w]
puts $file [join $missing \n]
close $file

# Summary
set summary [open $out/summary.txt w]
puts $summary [join $sources \n]
foreach channel [list stdout $summary] {
  puts $channel [format "FIGURE flat_%s_wns_%s_ps %.1f" $check $mode $wns]
  puts $channel [format "FIGURE flat_%s_tns_%s_ps %.1f" $check $mode $tns]
  dict for {direction worst} $crossing {
    lassign $worst slack from to
    puts $channel [format "FIGURE flat_%s_%s_%s_ps %.1f" $check $direction $mode $slack]
    puts $channel [format "%s: worst %s slack %.1f ps, %s -> %s" [dict get $labels $direction] $check $slack \
      $from $to]
  }
  puts $channel "timed nets without parasitics: [llength $missing]"
}
set failed {}
dict for {direction worst} $crossing {
  if {$direction ne "ports" && [lindex $worst 0] < 0} {
    lappend failed [format "%s %s %.1f ps" $check [dict get $labels $direction] [lindex $worst 0]]
  }
}
if {[llength $missing]} {
  lappend failed "[llength $missing] timed nets without parasitics ($out/unannotated.txt)"
}
foreach channel [list stdout $summary] {
  if {[llength $failed]} {
    puts $channel "FLAT TIMING FAIL: $mode $corner: [join $failed {; }]"
  } else {
    puts $channel [format "FLAT TIMING PASS: %s %s: worst %s slack between registers %.1f ps" $mode $corner $check \
      [lindex [dict get $crossing registers] 0]]
  }
}
close $summary
