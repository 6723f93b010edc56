# Power intent of halimede_prc: always-on top, switched partitions u_part0 to u_part3

# Domains
# The top is the always-on domain and the partitions form one domain below it, as in "Low-power design
# and its UPF implementation, part 2", section Power domain.
create_power_domain PD_TOP -include_scope
create_power_domain PD_PRC -elements {u_part0 u_part1 u_part2 u_part3}

# Supply ports and nets
# Written as in the same document, section Supply network. VDD_PRC is switched outside the block, so
# there is no power switch here.
create_supply_port VDD -direction in
create_supply_port VDD_PRC -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_PRC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_PRC -ports VDD_PRC
connect_supply_net VSS -ports VSS

# Each hardened partition has supply pins VDD and VSS, and its VDD is the switched rail.
connect_supply_net VDD_PRC -ports {u_part0/VDD u_part1/VDD u_part2/VDD u_part3/VDD}
connect_supply_net VSS -ports {u_part0/VSS u_part1/VSS u_part2/VSS u_part3/VSS}

# Supply sets
# Same document, section Supply set and supply set handle.
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_PRC -function {power VDD_PRC} -function {ground VSS}

associate_supply_set SS_AON -handle PD_TOP.primary
associate_supply_set SS_PRC -handle PD_PRC.primary

# Rail states
add_port_state VDD -state {ON 0.63}
add_port_state VDD_PRC -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {ON 0.0}

create_pst prc_pst -supplies {VDD VDD_PRC VSS}
add_pst_state functional -pst prc_pst -state {ON ON ON}
add_pst_state bypass -pst prc_pst -state {ON OFF ON}

# Isolation of partition outputs
# Clamp to 0 from the always-on supply set, as in the isolation examples of "Low-power design and its UPF
# implementation, part 2", section Supply set and supply set handle. Both rails run at one voltage, so inputs
# need neither isolation nor level shifters.
set_isolation prc_iso \
    -domain PD_PRC \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set SS_AON \
    -isolation_signal u_power_seq/iso_n \
    -isolation_sense low \
    -location parent

set_isolation prc_inputs -domain PD_PRC -applies_to inputs -no_isolation
set_level_shifter prc_no_shift -domain PD_PRC -applies_to both -no_shift

# Clamp cells
# The library has no isolation cells, so the top's RTL holds a prc_clamp on each of the 412 partition output
# bits, and its one AND2 cell, u_and, is declared here as a cell of the strategy with the -instance option of
# set_isolation ("IEEE Standard for Design and Verification of Low-Power, Energy-Aware Electronic Systems"), so
# nothing is inserted. The clamps and the iso_n tree lie in the parent, all of it always-on area, which avoids
# the split always-on regions of "ICC Power thing", section Step 1. The gate netlist is flat, and there
# u_gather/part[0]/data_bit[5]/u_clamp/u_and is the cell u_gather.part[0].data_bit[5].u_clamp.u_and.
set clamp_cells {}
foreach clamp_part {0 1 2 3} {
  set gather "u_gather/part\[$clamp_part\]"
  set pins "u_part$clamp_part"
  lappend clamp_cells [list $gather/u_clamp_valid/u_and $pins/out_valid]
  for {set clamp_bit 0} {$clamp_bit < 96} {incr clamp_bit} {
    lappend clamp_cells [list $gather/data_bit\[$clamp_bit\]/u_clamp/u_and $pins/out_data\[$clamp_bit\]]
  }
  lappend clamp_cells [list $gather/u_clamp_done/u_and $pins/bist_done]
  lappend clamp_cells [list $gather/u_clamp_fail/u_and $pins/bist_fail]
  for {set clamp_bit 0} {$clamp_bit < 4} {incr clamp_bit} {
    lappend clamp_cells [list $gather/scan_bit\[$clamp_bit\]/u_clamp/u_and $pins/scan_out\[$clamp_bit\]]
  }
}

set_isolation prc_iso -domain PD_PRC -update -instance $clamp_cells
