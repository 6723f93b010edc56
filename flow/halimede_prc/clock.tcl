# halimede_prc clock tree: one tree for clk_bb from its south-west pin over the whole spine, with the partition
# pins among its sinks at their own insertion, and trees for clk_fb and tck

source flow/halimede_prc/setup.tcl
read_stage place
read_partition_views
read_constraints
free_test_ports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated as M5. The platform's figure of 51 ohm/um is well above M5's 19, and trees sized
# by it come out deeper than they need to be.
set_wire_rc -clock -layer M5

# The CSI SRAMs come off the clock until the register tree stands, because the tree builder would give them a
# tree of their own, well ahead of the registers that read them.
set root [[$block findBTerm clk_bb] getNet]
set srams {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256"} {
    $iterm disconnect
    lappend srams $iterm
  }
}

# Clock gates at the leaves
# A register's clock path and its neighbour's must part as late as possible, because the 5% derates fall on
# every cell after the point where they part. Behind one gate with a tree of its own, two stages of the
# pass-through line parted about five cells above their flops (runs/halimede_prc_hold_classes.rst). Each gate
# is therefore copied once for each small cluster of its flops, and each copy drives its cluster with no buffer
# below it, so the tree's last buffer is shared by the copies and ungated flops around it.
proc split_cluster {loads limit reach} {
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $reach} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set upper [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  concat [split_cluster $lower $limit $reach] [split_cluster $upper $limit $reach]
}

# Clusters of a few flops join the nearest cluster of the same gate that has room, so that stray flops of a
# stage do not each take a gate of their own.
proc merge_small_clusters {clusters smallest largest reach} {
  set clusters [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $clusters]
  set kept {}
  foreach members $clusters {
    if {[llength $members] >= $smallest || ![llength $kept]} {
      lappend kept $members
      continue
    }
    lassign [centre_of $members] x y
    set best -1
    set best_distance $reach
    set index 0
    foreach other $kept {
      lassign [centre_of $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= $best_distance && [llength $other] + [llength $members] <= $largest} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      lappend kept $members
    } else {
      lset kept $best [concat [lindex $kept $best] $members]
    }
  }
  return $kept
}

proc centre_of {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

set gate_cell ICGx5_ASAP7_75t_L
set cluster_limit 12
set cluster_reach [expr {30 * $dbu}]
set gate_master [[ord::get_db] findMaster $gate_cell]
set copies 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $loads]} continue
  incr gates
  $inst swapMaster $gate_master
  set clusters [split_cluster $loads $cluster_limit $cluster_reach]
  set clusters [merge_small_clusters $clusters 4 [expr {$cluster_limit + 2}] [expr {30 * $dbu}]]
  lassign [centre_of [lindex $clusters 0]] x y
  $inst setLocation $x $y
  set index 0
  foreach members [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$inst getName]_cluster$index"]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_cluster$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre_of $members] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gates: $gates, copies: $copies"
detailed_placement

# Trees
# One build from each clock's pin. The builder balances the branches behind every clock gate against the rest,
# and each partition pin against the top's registers by the insertion arcs of the partition's timing view, so
# the top's registers and the partitions' own arrive together. The earlier scheme, a trunk and an H-tree by hand
# to four leaves with a tree built under each leaf after the gated trees, left each leaf balanced to itself
# alone: 169 ps of spread at the top's registers, ten buffers below the leaves and 8,811 hold buffers
# (runs/halimede_prc_clock_tree_stock.rst).
# BUFx12f drives the root alone. With it in the whole tree, 382 of the tree's buffers were BUFx12f and took
# 7.0 mW of the top's 48.0 mW at TT. Without it the clock network took 1.8 mW less, but the long trunk from the
# south-west pin put insertion over both levels at 653.5 ps, over the 650 ps limit, and a BUFx12f root brings
# it back to about 550 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30

# The builder sizes the gates for its balance, and with clusters of 16 flops it took most of them to ICGx8DC,
# over twice the area of ICGx5. A gate above ICGx5 goes back to it, which drives a cluster of 12 with a clock
# edge well inside the limit, for a few picoseconds more spread over the top's registers.
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] && [$master getWidth] > [$gate_master getWidth]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock gates sized back to $gate_cell: $resized"
detailed_placement

# SRAM clocks
# Each CSI SRAM joins the register tree at a last-level clock net. The net must reach clk_bb through buffers
# and inverters alone, because a net behind a clock gate would clock the SRAM only while that gate is enabled.
proc ungated_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        break
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|(CK)?INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The ungated clock net that clocks a register: its own clock net, or that of the gate ahead of it
proc ungated_net_of {register} {
  set net [[$register findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      return [[[$pin getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

# An SRAM is clocked from the net that clocks most of the registers which drive its inputs, so that its clock
# and theirs part at that net's buffer alone.
proc sram_clock_net {iterm} {
  set block [ord::get_db_block]
  set name [[$iterm getInst] getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set counts [dict create]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} continue
    set net [ungated_net_of $register]
    if {$net eq "NULL"} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || [ungated_source [[$driver getInst] findITerm A]] ne "clk_bb"} continue
    dict incr counts [$net getName]
  }
  set best ""
  set most 0
  dict for {net count} $counts {
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  puts "$name: clock from $best, which clocks $most of the registers ahead of it"
  if {$best eq ""} {
    error "no ungated clk_bb net clocks the registers ahead of $name"
  }
  return [$block findNet $best]
}
foreach iterm $srams {
  set net [sram_clock_net $iterm]
  $iterm connect $net
  puts "[[$iterm getInst] getName] clocked from [$net getName]"
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Shift paths in tree order
# With the gates copied at the leaves, a last-level net holds a few flops, and the walk from one such net to
# the next parted above the shared buffer. The walk of the flow library is replaced here by one that takes the
# flops of each ungated net together, and within it each gate's cluster in turn.
proc scan_leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      return [[[$pin getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

proc nearest_group {groups from} {
  lassign $from from_x from_y
  set best ""
  set best_distance 1e18
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set distance [expr {abs($sum_x / $count - $from_x) + abs($sum_y / $count - $from_y)}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

proc scan_walk_by_clock {flops from} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[scan_leaf_net $inst] getName] $inst
  }
  set ordered {}
  while {[dict size $leaves]} {
    set leaf [nearest_group $leaves $from]
    set clusters [dict create]
    foreach inst [dict get $leaves $leaf] {
      dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
    }
    dict unset leaves $leaf
    while {[dict size $clusters]} {
      set cluster [nearest_group $clusters $from]
      set members [dict get $clusters $cluster]
      dict unset clusters $cluster
      while {[llength $members]} {
        lassign $from from_x from_y
        set nearest 0
        set nearest_distance 1e18
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
          if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
          }
          incr index
        }
        set inst [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend ordered $inst
        set from [$inst getLocation]
      }
    }
  }
  return $ordered
}
puts "buffers left off the shift paths: [reorder_scan_segments scan_out {_sync\.stage1}]"

# Port budgets count from the mean clock arrival, which the constraints give only once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_at_arrivals

# Port registers at the mean arrival
# The port budgets count from the mean arrival at the top's registers, but the tree balances the registers of the
# streams and chains only among all its sinks. The ingress and egress banks sit at the ends of the spine behind
# clock gates of their own, and came out up to 64 ps off it there. Each gate, or ungated register, whose port
# registers are more than 6 ps off the mean at the slow corner moves to the ungated clock net nearby whose
# arrival makes up the difference. A net takes at most three such pins in a pass, because each one delays it.
# An early pin with no such net nearby gets a buffer ahead of it instead. The routed top kept the port registers
# about 10 ps earlier against the mean than the clock stage had them, so the margin is kept small.
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# The pin that sets a register's clock: the clock pin of the gate ahead of it, or its own
proc clock_handle {iterm} {
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] findITerm CLK]
    }
    if {![regexp {^(BUF|HB|(CK)?INV)} $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $iterm
}

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      if {[ungated_source $pin] eq "clk_bb" || [ungated_source [clock_handle $pin]] eq "clk_bb"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc port_register_pins {} {
  set block [ord::get_db_block]
  set names {}
  set inputs [get_ports -filter "direction == input" {stream* chain*}]
  set outputs [get_ports -filter "direction == output" {stream* chain*}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    if {$inst eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

proc mean_late_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / [llength $pins]}
}

# Ungated clk_bb nets of the register trees: {net x y arrival at the driver}
proc ungated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[ungated_source [$inst findITerm A]] ne "clk_bb"} continue
    lassign [$inst getLocation] x y
    lappend nets [list $net $x $y [late_arrival $output]]
  }
  return $nets
}

proc balance_port_registers {tolerance reach delay_cell} {
  set mean [mean_late_arrival [register_clock_pins]]
  set groups [dict create]
  foreach pin [port_register_pins] {
    dict lappend groups [clock_handle $pin] $pin
  }
  set candidates [ungated_clock_nets]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$reach * $micron}]
  set moved 0
  set taken [dict create]
  dict for {handle pins} $groups {
    set offset [expr {[mean_late_arrival $pins] - $mean}]
    if {abs($offset) <= $tolerance} continue
    # A move keeps the pin's own wire delay, plus about 0.1 ps a micron of the longer way.
    set target [expr {[late_arrival $handle] - $offset}]
    lassign [[$handle getInst] getLocation] x y
    set driver [driver_of [$handle getNet]]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set wire [expr {[late_arrival $handle] - [late_arrival $driver]}]
    set best ""
    set best_error [expr {abs($offset) - 4.0}]
    foreach candidate $candidates {
      lassign $candidate net net_x net_y arrival
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance > $reach || $net eq [$handle getNet]} continue
      if {[dict exists $taken $net] && [dict get $taken $net] >= 3} continue
      set error [expr {abs($arrival + $wire + 0.1 * ($distance - $span) / $micron - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    set name "[[$handle getInst] getName]/[[$handle getMTerm] getName]"
    if {$best eq "" && $offset < 0} {
      insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $handle] -buffer_name port_clock_delay \
        -net_name port_clock_delay
      puts [format "port registers: %s (%d) %+.1f ps off the mean, behind a %s" $name [llength $pins] $offset \
        $delay_cell]
      incr moved
      continue
    }
    if {$best eq ""} {
      puts [format "port registers: %s (%d) %+.1f ps off the mean, no nearer net" $name [llength $pins] $offset]
      continue
    }
    puts [format "port registers: %s (%d) %+.1f ps off the mean, moves from %s to %s" $name [llength $pins] \
      $offset [[$handle getNet] getName] [$best getName]]
    $handle disconnect
    $handle connect $best
    dict incr taken $best
    incr moved
  }
  return $moved
}

proc report_port_registers {file} {
  set report [open $file w]
  set all [register_clock_pins]
  set ports [port_register_pins]
  puts $report "late arrival of clk_bb at the slow corner, against the mean of the top's registers"
  set mean [mean_late_arrival $all]
  set offsets [lmap pin $ports { expr {[late_arrival $pin] - $mean} }]
  puts $report [format "registers %d, mean %.1f ps" [llength $all] $mean]
  puts $report [format "port registers %d, %+.1f to %+.1f ps" [llength $ports] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  set groups [dict create]
  foreach pin $ports offset $offsets {
    dict lappend groups [clock_handle $pin] $offset
  }
  dict for {handle values} $groups {
    puts $report [format "  %-60s %4d %+6.1f %+6.1f" "[[$handle getInst] getName]/[[$handle getMTerm] getName]" \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  close $report
}

report_port_registers $results/reports/clock.ports_before.txt
for {set pass 0} {$pass < 3} {incr pass} {
  if {![balance_port_registers 6.0 80.0 BUFx2_ASAP7_75t_L]} break
  estimate_parasitics -placement
}
read_sdc_at_arrivals
report_port_registers $results/reports/clock.ports.txt

# Arrival by group
# Late arrivals of clk_bb at the slow corner at the top's registers, the CSI SRAMs and each partition's
# registers. A partition's registers are counted from its pin, plus the insertion of its own tree that its
# slow timing view gives (min_ and max_clock_tree_path).
proc view_insertion {kind} {
  global partition_views
  set file [open $partition_views/prc_partition_slow.lib]
  set text [read $file]
  close $file
  if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^v\]*values\\s*\\(\"(\[^\"\]*)\"" $text -> values]} {
    return 0.0
  }
  set values [lrange [split $values ,] 0 4]
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

proc report_clock_groups {file} {
  set inside_min [view_insertion min]
  set inside_max [view_insertion max]
  set groups [dict create]
  foreach pin [get_pins -quiet */CLK] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![get_property $pin is_register_clock] || "clk_bb" ni $clocks} continue
    dict lappend groups top [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  foreach pin [get_pins -quiet */clk] {
    dict lappend groups srams [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  foreach pin [get_pins -quiet u_part*/clk_bb] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend groups pins $pin [list $early $late]
    dict lappend groups partitions [list [expr {$early + $inside_min}] [expr {$late + $inside_max}]]
  }
  set report [open $file w]
  puts $report [format "partition tree from its view: %.1f to %.1f ps" $inside_min $inside_max]
  puts $report "early: fast corner, early derate; late: slow corner, late derate"
  puts $report [format "%-12s %6s %8s %8s %8s %8s" group sinks early late_min late_max spread]
  set all_late {}
  foreach group {top srams partitions} {
    if {![dict exists $groups $group]} continue
    set early [lmap entry [dict get $groups $group] { lindex $entry 0 }]
    set late [lmap entry [dict get $groups $group] { lindex $entry 1 }]
    if {$group ne "srams"} {
      lappend all_late {*}$late
    }
    puts $report [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  }
  foreach {pin times} [dict get $groups pins] {
    puts $report [format "%-12s %15.1f %8.1f" [get_full_name $pin] {*}$times]
  }
  puts $report [format "registers of both levels: late %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late] \
    [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]
  close $report
}

report_clock_latency -clock clk_bb -include_internal_latency > $results/reports/clock.latency.txt
report_clock_skew -clock clk_bb -include_internal_latency > $results/reports/clock.skew.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $results/reports/clock.hold_before_repair.txt

# Repair after the tree
# The copied gates' enables and the shift paths stitched anew are wires that placement never saw, so they are
# buffered first.
# The margins leave room for the routed wires, since no repair_design runs after the tree.
# Repair must not size the gates up. At release 1.1 it took 260 of them to ICGx8DC, over twice the area of
# ICGx4, for a few picoseconds on the gated paths.
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set_max_fanout 24 [current_design]
repair_design_with_test_mode -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
free_delay_cells
repair_timing -hold -hold_missed_only
bar_delay_cells
puts "port buffers added again: [add_port_buffers]"
detailed_placement
check_placement
estimate_parasitics -placement
report_port_registers $results/reports/clock.ports_repaired.txt

report_clock_groups $results/reports/clock.groups.txt
report_stage clock
save_stage clock
