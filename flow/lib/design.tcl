# Reading the design and saving each stage

source flow/lib/spares.tcl

set platform $::env(PLATFORM_DIR)

# Slow and fast corners
# ICGx1 and AND2x2 are instantiated in RVT, and the other flavours come in by synthesis and repair.
proc read_libraries {{corners {slow fast}}} {
  global platform vts macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $vts {
      foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
      }
    }

    # The SRAM views are typical only, so both corners read the same file.
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Timing setup after a design or database is in
proc read_constraints {} {
  global platform sdc
  read_sdc $sdc
  source $platform/setRC.tcl
  hold_spare_groups
}

# Settings that need the design, and the layers once tracks are made
proc apply_settings {} {
  global dont_use
  set_dont_use $dont_use
}

proc apply_layers {} {
  global min_layer max_layer min_clock_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
}

# Start a stage from the netlist
proc read_netlist {netlist top} {
  read_libraries
  read_verilog $netlist
  link_design $top
  apply_settings
}

# Start a stage from the saved database of an earlier one
proc read_stage {stage} {
  global results
  read_libraries
  read_db $results/$stage.odb
  apply_settings
  apply_layers
}

# The open tools read DEF, and the router its own database.
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}
