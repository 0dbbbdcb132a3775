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
# The base layers, fill included, and the masks of M8, M9 and the vias under
# them are those of the routed release. A patch whose nets keep to M2 and M3
# leaves V4 to M7 as well, which the layer comparison of make eco checks;
# one that reroutes a net with wire above M4 changes those masks too.
[frozen]
start  = "$release/flow/voqtx_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the patch is made in metal alone, below M8"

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
