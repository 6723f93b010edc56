# halimede_prc, the top of release 1.0

include = ["signoff/halimede_prc.limits.toml", "signoff/halimede_prc.power.toml", "signoff/halimede_prc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/halimede_prc/halimede_prc.v"
def = "build/halimede_prc/final/halimede_prc.def"
gds = "build/halimede_prc/final/halimede_prc.gds"
