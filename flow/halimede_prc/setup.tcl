# halimede_prc: settings shared by every stage

set design halimede_prc
set results build/halimede_prc
set netlist build/synth/halimede_prc/halimede_prc.v
set sdc constraints/halimede_prc/func.sdc
set partition_views build/prc_partition/views

# A stand-in netlist, abstract or SDC can be named from the environment while the real ones are not built.
if {[info exists ::env(TOP_NETLIST)]} {
  set netlist $::env(TOP_NETLIST)
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
if {[info exists ::env(TOP_SDC)]} {
  set sdc $::env(TOP_SDC)
}
file mkdir $results

set vts {LVT RVT SLVT}
set macros {fakeram7_256x256}

source flow/lib/design.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

set_thread_count 4

# Cells the flow never adds
set dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*_R DFF*_SL DFFASRHQN* *_SL}

# Repair with the delay cells
# The platform bars every cell named *xp*, the hold buffers HB1xp67 to HB4xp67 among them. A CSI SRAM input
# needs about 50 ps of hold at the fast corner, which took three BUFx2 cells and takes one HB4xp67, so hold
# repair may use them. Slew repair may not, because it took them for buffers on long wires. The ports' own
# buffers and nets are held meanwhile, or hold repair turns a port buffer into a delay cell or puts one
# between the port and its buffer.
set delay_cells {HB?xp67_ASAP7_75t_L HB?xp67_ASAP7_75t_R}

proc port_nets {} {
  get_nets -quiet -of_objects [get_ports -quiet -filter "direction == input || direction == output"]
}

proc free_delay_cells {} {
  global delay_cells
  set_dont_touch [get_cells -quiet port_buffer_*]
  set_dont_touch [port_nets]
  unset_dont_use $delay_cells
}

proc bar_delay_cells {} {
  global dont_use
  set_dont_use $dont_use
  unset_dont_touch [get_cells -quiet port_buffer_*]
  unset_dont_touch [port_nets]
}

# Routing on M1-M7, M8 and M9 for supply only
# The partitions' abstracts block M1-M6 over them, so top nets cross a partition on M7 alone.
set min_layer M2
set max_layer M7
set min_clock_layer M4

# Fill after routing
# Each flavour has its own implant layer, so every flavour brings its own fillers.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}

# Partition abstract and timing views
proc read_partition_views {} {
  global partition_views
  if {[[ord::get_db] findMaster prc_partition] eq "NULL"} {
    read_lef $partition_views/prc_partition.lef
  }
  foreach corner {slow fast} {
    set view $partition_views/prc_partition_$corner.lib
    if {[file exists $view]} {
      read_liberty -corner $corner $view
    }
  }
}

# Instances by name, with the netlist's escapes taken out, so patterns read as the RTL hierarchy
proc find_insts {pattern} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} { set inst } else continue
  }
}

# Test ports as the flow times them
# The constraints hold scan_en at 0 by case analysis, and repair then leaves the port's net, its tree and every
# constant gate behind it as they are. The flow times scan_en as a free input, so that its tree is buffered
# like any other net and hold repair sees the shift paths. The scan ports' paths are false in the functional
# constraints, so their hold is timed again here, as shift mode times it on the same clock with a minimum delay
# of 0. Sign-off still holds each mode to its own constraints.
proc free_test_ports {} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports scan_in*]
  unset_path_exceptions -hold -to [get_ports scan_out*]
}

# test_mode stays at 0 for timing, because with it free the raw resets would reach the reset logic through the
# synchronizers' bypass gates. Repair of slew and load frees it for the time being, or the test_mode net and the
# constant gates behind it would keep their loads as they are. Constant nets get no wire estimate, so the wires
# are estimated again once it is free (the test_mode net read 39 ps without them and 665 ps with them).
proc repair_design_with_test_mode {args} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}

# Port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are
# read. Read before any wire is estimated, they pick a register that is well off the mean once wires are in
# (34 ps late on the first routed top), so after the tree they are read again once the parasitics are in.
proc read_sdc_at_arrivals {} {
  global sdc
  read_sdc $sdc
  free_test_ports
  set_propagated_clock [all_clocks]
}

# Port buffers
# Every port that switches gets a buffer of its own, so that its net joins the pin to one buffer or inverter pin
# alone. The chain outputs mostly leave through the inverter after their QN flops, which counts as such a cell.
# The clock inputs are the roots of their trees, and inputs that nothing reads are left as they are. On scan_out
# the buffer comes after the isolation clamp, so each partition output still drives its clamp and nothing else.
set port_buffer BUFx4_ASAP7_75t_R
set clock_ports {clk_bb clk_fb tck}

proc unbuffered_ports {} {
  global clock_ports
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    if {[llength $pins] == 1 && [regexp {^(BUF|INV)} [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    lappend ports $port
  }
  return $ports
}

proc add_port_buffers {} {
  global port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer]

  # Rows lie in the spine alone, so each buffer starts at the point of the spine nearest its pin.
  set rows_box [[lindex [$block getRows] 0] getBBox]
  set left [$rows_box xMin]
  set bottom [$rows_box yMin]
  set right [$rows_box xMax]
  set top [$rows_box yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }

  set added 0
  foreach port [unbuffered_ports] {
    set name [string map {[ _ ] ""} [$port getName]]
    set net [$port getNet]

    # A repair cell that setup repair hung on an input's own net, beside the port's buffer, goes behind it. A
    # cell between the port and its buffer gets a new buffer in front instead, since moving it would close a
    # loop.
    set own [$block findInst port_buffer_$name]
    if {$own ne "NULL" && [$port getIoType] eq "INPUT" && [[$own findITerm A] getNet] eq $net} {
      set inner [[$own findITerm Y] getNet]
      foreach pin [$net getITerms] {
        if {[$pin getInst] ne $own} {
          $pin disconnect
          $pin connect $inner
          puts "[[$pin getInst] getName] moved behind port_buffer_$name"
        }
      }
      continue
    }
    set suffix ""
    set index 0
    while {[$block findInst port_buffer_$name$suffix] ne "NULL" || [$block findNet port_$name$suffix] ne "NULL"} {
      set suffix _[incr index]
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$name$suffix]
    set inner [odb::dbNet_create $block port_$name$suffix]
    if {[$port getIoType] eq "INPUT"} {
      foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The driver side moves to the new net, so the port's net keeps the port's name.
      foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $left), $right - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $bottom), $top - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
