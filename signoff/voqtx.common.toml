# ----------------------------------------------------------------------------
# voqtx.common.toml : sign-off settings of the layout and its patches
# ----------------------------------------------------------------------------
design = "design.json"

# The constraint audit of each mode's slow corner ran past its 60 minutes in
# the first run of release 1.4 (r21), whose clock network has five spare
# root gates and their trunks, 53 island gates and SRAM taps beside the
# gates of release 1.3, where it took about 40; it is given twice as long.
patience = 6

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/voqtx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/voqtx_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port, clocks included, is driven by the main flavour's BUFx2 and loads
# 4 fF. Shift mode keeps the functional budgets of the 900 MHz grade, and the
# scan ports take 40% of the 10 ns shift period.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name      = "host_desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name      = "rx_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = "slot_*"
modes    = ["shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name      = "up*"
modes     = ["shift"]
input_ns  = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

# In functional mode the scan ports only reach the scan inputs of flops that
# scan_en holds off, and they keep 40% of the core period (444 ps).
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.444]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Platform and macros
# ----------------------------------------------------------------------------
# Every view comes from the run-time copy of the platform, from which the
# withdrawn fakeram_256x128 has been removed.
[platform]
lef = [
    "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
    "build/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[macro]]
name  = "fakeram_256x64"
lef   = "build/platform/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "build/platform/asap7/lef/fakeram7_64x28.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after the first global placement, and restitched along the built clock tree"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.write_gray*", "u_host_if.read_gray*"]
reason = "Gray-coded FIFO pointers, of which one bit changes for each write or read"

[[crossing]]
scheme = "qualified"
from   = ["u_host_if.g_entry*word*"]
reason = "FIFO words are loaded into the core-side output register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "the raw resets reach only the first stages of the reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "test_mode holds every synchronized reset released in shift mode, so the raw resets act on nothing"

# ----------------------------------------------------------------------------
# Clock gate probes
# ----------------------------------------------------------------------------
# The probes of tb/voqtx_gate_probes.sv are bound into the clock gate and SRAM
# cells, which reaches inside the design, so they stand in a bench of their
# own. It runs on the RTL for coverage and on the flattened RTL of the
# mutants, where the cells keep their instance names, and not on netlists.
[[extra_bench]]
top       = "voqtx_tb"
files     = ["tb/voqtx_model.sv", "tb/voqtx_tb.sv", "tb/voqtx_gate_probes.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=idle", "+test=relay", "+test=exhaust", "+test=random,uplink_random +seed=1"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "voqtx_ranker"
text   = ["(int'(refresh_voq) < NUM_VOQ)"]
reason = "the refresh counter wraps at NUM_VOQ, so the out-of-range arm of the read guard is never taken"
