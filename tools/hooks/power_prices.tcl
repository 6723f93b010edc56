# Power in the prices of laypnr's placement and repair, for the partition's stages from placement to routing
# (flow/prc_partition/setup.tcl, price_power). set_power_test -vectorless has the steps price the power of the
# design with random inputs; set_opt_config -area_per_power 1 makes 1% of power worth 1% of area, which also has
# placement line registers up for their clock. Both hold for the session only.
set_power_test -vectorless
set_opt_config -area_per_power 1
