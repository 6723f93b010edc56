# clk_bb insertion at every register and SRAM clock pin of both levels, flat, at the slow corner

source scripts/flat_design.tcl
set out $::env(LEVELS_OUT)
set insertion_limit $::env(LEVELS_INSERTION_LIMIT_PS)
set skew_limit $::env(LEVELS_SKEW_LIMIT_PS)
file mkdir $out

# Insertion is the late arrival of the rising edge at the clock pin, with the late derate. Clock gates are no
# sinks of the tree and are left out.
set groups [dict create]
set sinks [open $out/sinks.tsv w]
puts $sinks "pin\tgroup\tearly_ps\tlate_ps"
foreach pin [all_registers -rise_clock clk_bb -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell]} continue
  set level [expr {[regexp {^u_part[0-3]/} $name] ? "partition" : "top"}]
  set kind [expr {[string match fakeram* $cell] ? "SRAMs" : "registers"}]
  set group "$level $kind"
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    error "no clk_bb arrival at $name"
  }
  puts $sinks [format "%s\t%s\t%.1f\t%.1f" $name $group $early $late]
  dict lappend groups $group [list $late $name]
}
close $sinks
if {[dict size $groups] != 4} {
  error "clk_bb reaches only [join [dict keys $groups] {, }]"
}

# Range by group and over both levels
set all {}
set table [open $out/skew.txt w]
puts $table [join $sources \n]
puts $table [format "%-20s %7s %9s %9s  %s" group sinks first_ps last_ps "latest sink"]
foreach group {{top registers} {top SRAMs} {partition registers} {partition SRAMs}} {
  set sorted [lsort -real -index 0 [dict get $groups $group]]
  set all [concat $all $sorted]
  puts $table [format "%-20s %7d %9.1f %9.1f  %s" $group [llength $sorted] [lindex $sorted 0 0] \
    [lindex $sorted end 0] [lindex $sorted end 1]]
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] first first_pin
lassign [lindex $all end] last last_pin
set skew [expr {$last - $first}]
puts $table [format "%-20s %7d %9.1f %9.1f  %s" "both levels" [llength $all] $first $last $last_pin]
puts $table [format "skew %.1f ps, from %s to %s" $skew $first_pin $last_pin]
close $table

puts [format "FIGURE clock_insertion_min_ps %.1f" $first]
puts [format "FIGURE clock_insertion_max_ps %.1f" $last]
puts [format "FIGURE clock_skew_ps %.1f" $skew]
puts [format "insertion %.1f to %.1f ps over %d sinks, earliest %s, latest %s" $first $last [llength $all] \
  $first_pin $last_pin]

set failed {}
if {$last > $insertion_limit} {
  set over [llength [lmap sink $all { if {[lindex $sink 0] > $insertion_limit} { set sink } else continue }]]
  lappend failed [format "insertion %.1f ps over %.0f ps at %d sinks" $last $insertion_limit $over]
}
if {$skew > $skew_limit} {
  lappend failed [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $failed]} {
  puts "CLOCK SKEW FAIL: [join $failed {; }]"
} else {
  puts [format "CLOCK SKEW PASS: insertion at most %.1f ps, skew %.1f ps" $last $skew]
}
