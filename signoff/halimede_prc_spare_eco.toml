# halimede_prc after the trial metal-only ECO with spare cells (flow/halimede_prc/spare_eco.tcl, make spare-eco):
# IDCODE version 0x1 to 0x2 on the final routed top. The ECO's layout is judged against the final layout it
# started from, and the routing, parasitics and timing checks run on it. The RTL and the synthesized netlist stay
# those of the release, so the function checks are not for this configuration; the ECO's netlist is proved
# against the changed RTL by make equiv-spare-eco.

include = ["signoff/halimede_prc.limits.toml", "signoff/halimede_prc.power.toml", "signoff/halimede_prc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/halimede_prc/halimede_prc.v"
def = "build/spare_eco/halimede_prc.def"
gds = "build/spare_eco/halimede_prc.gds"

[frozen]
start = "build/halimede_prc/final/halimede_prc.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "a metal-only ECO: spare cells take the new logic and the router changes metal and vias alone, so the cells, their places, the fill and the pins stay as they were"
