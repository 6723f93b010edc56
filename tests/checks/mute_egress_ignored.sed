# Gather whose egress ignores CHAIN_MUTE
# The data register of every chain clears on reset alone, so a muted chain still presents its bins.
s/if \(!rst_n \|\| mute\) begin/if (!rst_n) begin/
