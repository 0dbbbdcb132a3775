# ----------------------------------------------------------------------------
# voqtx_900.toml : sign-off configuration of the voqtx block, 900 MHz grade
# ----------------------------------------------------------------------------
# core_clk at 900 MHz (1.111 ns) on the outline, ports and interface of the
# 800 MHz part (release 1.4, whose configuration stands in its own commit).
include = ["signoff/voqtx_900.limits.toml", "signoff/voqtx.common.toml"]

[files]
synth = "build/synth/voqtx.v"
def   = "build/flow/voqtx_final.def"
gds   = "build/flow/voqtx_final.gds"
