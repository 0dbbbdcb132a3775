# ----------------------------------------------------------------------------
# voqtx.toml : sign-off configuration of the voqtx block
# ----------------------------------------------------------------------------
include = ["signoff/voqtx.limits.toml", "signoff/voqtx.common.toml"]

[files]
synth = "build/synth/voqtx.v"
def   = "build/flow/voqtx_final.def"
gds   = "build/flow/voqtx_final.gds"

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------
# Release 1.1's power, area and cell count, with room for the spare cells.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 5.40

[[goal]]
figure = "placed_cells"
max    = 93000

[[goal]]
figure = "cell_area_um2"
max    = 15891
