# Netlist of the spare-cell ECO with one pin on the wrong net
# The NAND2 that sets IDCODE bit 29 takes capture_idcode where it should take its complement, so bit 29 loads 1
# outside Capture-DR of IDCODE.
s/\.B\(eco_spare_capture_idcode_n\)/.B(eco_spare_capture_idcode)/
