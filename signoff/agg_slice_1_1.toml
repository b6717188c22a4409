# ============================================================================
# agg_slice_1_1.toml    sign-off configuration of release 1.1
# ============================================================================

include  = "signoff/agg_slice.limits.toml"
name     = "agg_slice-1.1"
design   = "eco/design_1_1.json"
patience = 3

# ----------------------------------------------------------------------------
# ECO results on release 1.0's final database
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/flow/results/asap7/agg_slice/base/1_2_yosys.v"
odb   = "build/eco/flow/results/asap7/agg_slice/base/6_final.odb"
gds   = "build/eco/flow/results/asap7/agg_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.0's final database, which the ECO keeps
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/agg_slice/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops, then the 138 start gates that the ECO removes, as its cell
# report lists them
except = ["u_ring.malformed_count*",
          "_43471_", "_43472_", "_43494_", "_43496_", "_43561_", "_43562_", "_43565_", "_43566_",
          "_43595_", "_43596_", "_43597_", "_43598_", "_43599_", "_43600_", "_43603_", "_43604_",
          "_43605_", "_43606_", "_43609_", "_43611_", "_43612_", "_43614_", "_43616_", "_43617_",
          "_43618_", "_43619_", "_43620_", "_43698_", "_43699_", "_43703_", "_43704_", "_43705_",
          "_43706_", "_43707_", "_43763_", "_43764_", "_43766_", "_43767_", "_43768_", "_43769_",
          "_43770_", "_43771_", "_43829_", "_43830_", "_43833_", "_43834_", "_43835_", "_43836_",
          "_43892_", "_43893_", "_43901_", "_43903_", "_43904_", "_43960_", "_43961_", "_43999_",
          "_44000_", "_44001_", "_44003_", "_44005_", "_44006_", "_44007_", "_44008_", "_44009_",
          "_44010_", "_44011_", "_44012_", "_44041_", "_44042_", "_44044_", "_44045_", "_44047_",
          "_44048_", "_44049_", "_44050_", "_44051_", "_44080_", "_44082_", "_44084_", "_44085_",
          "_44087_", "_44088_", "_44089_", "_44090_", "_44091_", "_44120_", "_44122_", "_44124_",
          "_44125_", "_44126_", "_44127_", "_44128_", "_44129_", "_44130_", "_44131_", "_44160_",
          "_44161_", "_44163_", "_44164_", "_44166_", "_44167_", "_44168_", "_44169_", "_44170_",
          "_44197_", "_44199_", "_44200_", "_44201_", "_44202_", "_44203_", "_44205_", "_44206_",
          "_44207_", "_44236_", "_44238_", "_44240_", "_44241_", "_44245_", "_44246_", "_44247_",
          "_44249_", "_44250_", "_44251_", "_44252_", "_44253_", "_44312_", "_44313_", "_44314_",
          "_44315_", "_47243_", "_47244_", "_47245_", "_47246_", "_47247_", "_47248_", "_47249_",
          "place5974", "place7585"]
reason = """The sixteen flops of the MALFORMED counter are new, and each is clocked from \
an existing leaf of the tree. The 138 start gates are the old read-data select of the \
register file, which the new select replaces and leaves without a load, so the ECO \
removes them."""

# Every start cell stays in place. The new cells are bounded by twice the
# cells that the patch adds to synthesis, from the synth_cells of release
# 1.0's record (33,035). Rerouted nets are recorded.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "eco_cells_over_bound"
value  = "cells_added - 2 * (synth_cells - 33035)"
max    = 0

[[goal]]
figure = "nets_rerouted"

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
