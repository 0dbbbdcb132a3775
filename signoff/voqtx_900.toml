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

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------
# The goals of release 1.2, widened for the grade: power by the clock
# (900/800) and 10% for the grade's sizing, buffering and SLVT; cells and
# area by those 10%.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 6.68

[[goal]]
figure = "placed_cells"
max    = 102300

[[goal]]
figure = "cell_area_um2"
max    = 17480
