# ============================================================================
# agg_slice_1_3.toml    sign-off configuration of release 1.3
# ============================================================================

include  = "signoff/agg_slice.limits.toml"
name     = "agg_slice-1.3"
design   = "eco/design_1_3.json"
patience = 3

# ----------------------------------------------------------------------------
# Metal-only fix on release 1.2's final database
# ----------------------------------------------------------------------------

# The netlist is compared with the synthesis of the 1.3 RTL
[files]
synth = "build/metal/flow/results/asap7/agg_slice/base/1_2_yosys.v"
odb   = "build/metal/flow/results/asap7/agg_slice/base/6_final.odb"
gds   = "build/metal/flow/results/asap7/agg_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.2's final database, whose base layers the fix keeps
# ----------------------------------------------------------------------------

[frozen]
start  = "build/spare/flow/results/asap7/agg_slice/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7"]
except = ["spare_24_sdfh_0"]
reason = """The fix joins the spare flop spare_24_sdfh_0 to the clock leaf clknet_leaf_0_clk, \
so the tree gains this one sink. No cell is added, removed, moved or resized. The fix \
changes the masks M1 to M5 and V1 to V4, M1 only by the landing pads of new vias on \
cell pins, and leaves V5, M6, V6 and M7 as release 1.2 has them."""

# No cell changes. The nets that the plan changes are the upper bound on the
# nets whose wires differ.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 14

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# ----------------------------------------------------------------------------
# Macros, with the project's overwrite model
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_models.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/fakeram_models.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by its own three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "reset pins in scan shift, still sampled by their synchronizers, whose outputs scan_mode holds inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "register handshake request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_address", "u_ring.request_is_read", "u_ring.request_data", "u_ring.read_data"]
reason = "handshake address, data and read data, held while the handshake is open and taken under its synchronized request or acknowledge"

# ----------------------------------------------------------------------------
# Reserved header and descriptor fields
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_header[17]", "in_header[18]", "in_header[19]", "in_header[20]", "in_header[21]", "in_header[22]",
          "in_header[23]", "in_header[24]", "in_header[25]", "in_header[26]", "in_header[27]", "in_header[28]",
          "in_header[29]", "in_header[30]", "in_header[31]", "in_header[32]", "in_header[33]", "in_header[34]",
          "in_header[35]", "in_header[36]", "in_header[37]", "in_header[38]", "in_header[39]", "in_header[40]",
          "in_header[41]", "in_header[42]", "in_header[43]", "in_header[44]", "in_header[45]", "in_header[46]",
          "in_header[47]", "in_header[48]", "in_header[49]", "in_header[50]", "in_header[51]", "in_header[52]",
          "in_header[53]", "in_header[54]", "in_header[55]", "in_header[56]", "in_header[57]", "in_header[58]",
          "in_header[59]", "in_header[60]", "in_header[61]", "in_header[62]", "in_header[63]"]
reason = "reserved header bits 63:17, ignored by the slice (interface specification, section 3.2)"

[[allow]]
what   = "constant_output"
names  = ["out_desc[30]", "out_desc[31]", "out_desc[32]", "out_desc[33]", "out_desc[34]", "out_desc[35]",
          "out_desc[36]", "out_desc[37]", "out_desc[38]", "out_desc[39]", "out_desc[40]", "out_desc[41]",
          "out_desc[42]", "out_desc[43]", "out_desc[44]", "out_desc[45]", "out_desc[46]", "out_desc[47]",
          "out_desc[48]", "out_desc[49]", "out_desc[50]", "out_desc[51]", "out_desc[52]", "out_desc[53]",
          "out_desc[54]", "out_desc[55]", "out_desc[56]", "out_desc[57]", "out_desc[58]", "out_desc[59]",
          "out_desc[60]", "out_desc[61]", "out_desc[62]", "out_desc[63]"]
reason = "reserved descriptor bits 63:30, driven to zero (interface specification, section 5.1)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after floorplan and are stitched after global placement"
