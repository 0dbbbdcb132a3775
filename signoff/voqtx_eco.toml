# ----------------------------------------------------------------------------
# voqtx_eco.toml : sign-off configuration of a metal-only patch
# ----------------------------------------------------------------------------
include = ["signoff/voqtx.limits.toml", "signoff/voqtx.common.toml"]

# The release build that the patch starts from, and the patch's own folder
[vars]
release = "build"
eco     = "build/eco"

# Equivalence compares with the release's synthesized netlist as long as the
# patch keeps the function; a functional patch names the netlist of its
# resynthesized RTL here.
[files]
synth = "$release/synth/voqtx.v"
def   = "$eco/voqtx_final.def"
gds   = "$eco/voqtx_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Only M1 to M4 and the vias V1 to V3 may change. The base layers, fill
# included, and every mask from V4 up are those of the routed release.
[frozen]
start  = "$release/flow/voqtx_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the patch is made in metal alone, on the lower four metals and their vias"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The patch keeps the goals of the release that it starts from.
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
