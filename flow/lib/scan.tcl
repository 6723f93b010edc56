# Scan insertion by database edits: the router has no scan commands

# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both store the complement of their data (QN only), so
# the function is unchanged and each chain inverts at every stage. Scan data pins stay open until stitching.
proc swap_scan_flops {scan_en} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # The masters differ in pins, so the cell is made again under its own name.
    set inst_name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# Chains by location, after a first global placement: the flops are cut into equal groups from west to east,
# one group for each chain, and each group is walked in strips of ten rows, alternating direction.
proc stitch_scan_chains {chains scan_in scan_out buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]

  set core [$block getCoreArea]
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_pitch [expr {10 * $site_height}]
  set members [lrepeat $chains {}]
  set count [llength $flops]
  set index 0
  foreach entry $flops {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    set chain [expr {$index * $chains / $count}]
    set row [expr {($y - [$core yMin]) / $row_pitch}]
    set key [expr {$row % 2 ? -$x : $x}]
    lset members $chain [linsert [lindex $members $chain] end [list $row $key $inst]]
    incr index
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered [lsort -integer -index 0 [lsort -real -index 1 [lindex $members $chain]]]
    set previous [$block findNet ${scan_in}\[$chain\]]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$output getNet]
    }

    # The RTL ties the scan output low through a port buffer: the buffer now takes the chain's last flop.
    set port_net [$block findNet ${scan_out}\[$chain\]]
    set port_driver [lindex [lmap iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm getInst } else continue
    }] 0]
    if {$port_driver eq "" || [[$port_driver getMaster] findMTerm A] eq "NULL"} {
      if {$port_driver ne ""} {
        odb::dbInst_destroy $port_driver
      }
      set port_driver [odb::dbInst_create $block [$db findMaster $buffer] scan_out_buffer_$chain]
      [$port_driver findITerm Y] connect $port_net
    }
    set input [$port_driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $ordered]
  }
  return $lengths
}
