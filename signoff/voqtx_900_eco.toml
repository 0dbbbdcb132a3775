# ----------------------------------------------------------------------------
# voqtx_900_eco.toml : sign-off configuration of a metal-only patch on the
# 900 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/voqtx_900.limits.toml", "signoff/voqtx.common.toml"]

# The release build that the patch starts from, the patch's own folder, and
# the synthesized netlist of the RTL that the patch implements
[vars]
release = "build"
eco     = "build/patch"
synth   = "build/synth/voqtx.v"

[files]
synth = "$synth"
def   = "$eco/voqtx_final.def"
gds   = "$eco/voqtx_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The base layers, fill included, and the masks from V4 up are those of the
# routed release. A patch on the spares moves tie inputs of the gates'
# enable ORs, which stand beside their gates, and reaches its loads on M2
# to M4.
[frozen]
start  = "$release/flow/voqtx_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the patch is made in metal alone, below V4"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The patch keeps the goals of the release that it starts from.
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
