# Hold buffers of a level by path class, with the clock paths' divergence behind each
# HOLD_LEVEL is prc_partition or halimede_prc (the default), HOLD_STAGE the saved stage to read (eco).

set level [expr {[info exists ::env(HOLD_LEVEL)] ? $::env(HOLD_LEVEL) : "halimede_prc"}]
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "eco"}]
source flow/$level/setup.tcl
read_stage $stage
set ::clock_tree_built 1
if {$level eq "halimede_prc"} {
  read_partition_views
  read_constraints
  free_test_ports
} else {
  read_constraints
}
set_propagated_clock [all_clocks]
# The route stage writes the extraction that the ECO stage reads back; a stage without one is estimated.
set spef [expr {[file exists $results/$stage.spef] ? "$results/$stage.spef" : "$results/route.spef"}]
if {$stage in {route eco} && [file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
if {$level eq "halimede_prc"} {
  read_sdc_at_arrivals
}

set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc plain {name} {
  string map {\\ ""} $name
}

# Endpoints behind each hold buffer
# A buffer's chain is followed forward to the first pins that are not hold buffers.
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[is_hold [$pin getInst]]} {
        lappend todo [$pin getInst]
      } else {
        lappend ends $pin
      }
    }
    foreach port [$net getBTerms] {
      lappend ends $port
    }
  }
  return $ends
}

# Clock path of a register: the cells from its clock pin back to the port
proc clock_cells {inst} {
  set cells {}
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  if {$pin eq "NULL"} {
    return {}
  }
  set net [$pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    lappend cells $cell
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

proc clock_pin_name {inst} {
  foreach term {CLK clk} {
    if {[$inst findITerm $term] ne "NULL"} {
      return "[$inst getName]/$term"
    }
  }
  return ""
}

proc unit_of {name} {
  global level
  set name [plain $name]
  if {$level eq "prc_partition"} {
    if {[regexp {^gen_lane} $name]} {
      return lanes
    }
    if {[regexp {^u_([a-z_]+?)\.} $name -> unit]} {
      return $unit
    }
    return partition
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return "top"
}

proc path_class {start_name end_pin_name start_is_port end_is_port start_master end_master} {
  global level
  if {[regexp {/SI$} $end_pin_name] || [string match scan_out* $end_pin_name]} {
    return shift
  }
  if {$start_is_port || $end_is_port} {
    return ports
  }
  if {[string match fakeram* $start_master] || [string match fakeram* $end_master]} {
    return sram
  }
  set from [unit_of $start_name]
  set to [unit_of $end_pin_name]
  if {$level eq "prc_partition"} {
    return "$from>$to"
  }
  if {$from eq "u_passthrough" && $to eq "u_passthrough"} {
    return passthrough
  }
  if {$from eq "u_zf_engine" || $to eq "u_zf_engine"} {
    return zf_engine
  }
  return "other:$from>$to"
}

# Each hold buffer is charged to the worst hold path through it at the fast corner, classed by its start and end
set classes [dict create]
set ends_seen [dict create]
set buffer_count 0
set untimed {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffer_count
  set paths [find_timing_paths -path_delay min -through [get_pins [plain [$inst getName]]/Y] -corner fast \
    -group_path_count 1]
  if {![llength $paths]} {
    dict lappend classes untimed [list 1 0 0 0 ""]
    lappend untimed [$inst getName]
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set key [get_full_name $end]
  set start_is_port [get_property $start is_port]
  set end_is_port [get_property $end is_port]
  set start_master ""
  set end_master ""
  set launch_sep 0.0
  set capture_sep 0.0
  set depth 0
  if {!$start_is_port} {
    set start_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    set start_master [[$start_inst getMaster] getName]
  }
  if {!$end_is_port} {
    set end_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
    set end_master [[$end_inst getMaster] getName]
  }
  if {!$start_is_port && !$end_is_port} {
    set launch_cells [clock_cells $start_inst]
    set capture_cells [clock_cells $end_inst]
    set common ""
    foreach cell $capture_cells {
      if {$cell in $launch_cells} {
        set common $cell
        break
      }
    }
    if {$common ne ""} {
      set depth [lsearch $capture_cells $common]
      set output [expr {[$common findITerm Y] ne "NULL" ? "Y" : "GCLK"}]
      set split [get_property [get_pins "[plain [$common getName]]/$output"] arrival_min_rise]
      set launch_pin [clock_pin_name $start_inst]
      set capture_pin [clock_pin_name $end_inst]
      if {$launch_pin ne "" && $capture_pin ne ""} {
        set launch_sep [expr {[get_property [get_pins [plain $launch_pin]] arrival_min_rise] - $split}]
        set capture_sep [expr {[get_property [get_pins [plain $capture_pin]] arrival_min_rise] - $split}]
      }
    }
  }
  set class [path_class $start_name $key $start_is_port $end_is_port $start_master $end_master]
  dict lappend classes $class [list 1 $launch_sep $capture_sep $depth $key]
}

set report [open $results/reports/hold_classes.$stage.txt w]
puts $report "hold buffers (instances named hold*): $buffer_count"
puts $report "seps: clock arrival at the fast corner after the launch and capture paths part, averaged over buffers"
puts $report [format "%-13s %6s %8s %9s %9s %10s %10s" class ends buffers launch_sep capture_sep derate_ps depth]
set rows {}

# Totals by class; the derate figure is what the 5% early and late derates take from hold on the two
# separate branches, counted at the fast corner's early arrivals
dict for {class entries} $classes {
  set ends [llength [lsort -unique [lmap entry $entries { lindex $entry 4 }]]]
  set buffers 0.0
  set launch 0.0
  set capture 0.0
  set depth 0
  foreach entry $entries {
    lassign $entry count launch_sep capture_sep entry_depth
    set buffers [expr {$buffers + $count}]
    set launch [expr {$launch + $launch_sep}]
    set capture [expr {$capture + $capture_sep}]
    incr depth $entry_depth
  }
  set launch [expr {$launch / $buffers}]
  set capture [expr {$capture / $buffers}]
  set derate [expr {0.05 / 0.95 * ($launch + $capture)}]
  lappend rows [list $class $ends $buffers $launch $capture $derate [expr {double($depth) / $buffers}]]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts $report [format "%-13s %6d %8.0f %9.1f %9.1f %10.1f %10.1f" {*}$row]
}
puts $report "untimed ends: [lrange [lsort $untimed] 0 40]"
close $report
puts "hold classes written for $buffer_count buffers"
