# Routed repair with hold repair on missed ends only (-hold_missed_only), for a trial of the top's ECO stage:
# make top-eco ROUTED_REPAIR_HOOK=tools/hooks/routed_repair_missed_only.tcl. Otherwise as routed_repair.tcl.
# Routed repair by the place-and-route tool's own command: setup, hold and limits repaired on extracted wires,
# the changed nets routed and extracted again after each round, and a round that loses undone. The ECO stage of
# the top (flow/halimede_prc/eco.tcl) sources this file in place of its own incremental round when
# ROUTED_REPAIR_HOOK names it (tools/tools.mk). The margins are the ECO stage's settings.
remove_fillers
repair_routed_timing -rounds 6 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -design_args $eco_design_args -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
