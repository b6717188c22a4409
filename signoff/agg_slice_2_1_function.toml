# ============================================================================
# agg_slice_2_1_function.toml    function checks of release 2.1, counters run at 943 ps
# ============================================================================

include  = "signoff/agg_slice_fast.limits.toml"
name     = "agg_slice_fast-2.1-function"
design   = "design_2_1_function.json"

# The counters run of the locked bench fails at 870 ps on the RTL of release
# 1.3 as on the grade's, because its model's windows for a ring write's
# landing are fixed in core cycles. This configuration runs it at 943 ps and
# every other run at 870 ps, so that coverage and the mutant draws of the
# grade's RTL can be measured. It stands in for those items of agg_slice_fast-2.1
# and is never a sign-off of the grade.
patience = 3

# ----------------------------------------------------------------------------
# Flow results of the grade on the seven-metal stack
# ----------------------------------------------------------------------------

# A stage other than the final one can be read while routing runs, for
# example -D stage=5_1_grt for the logic checks
[vars]
stage = "6_final"

[files]
synth = "build/r21/flow/results/asap7/agg_slice/base/1_2_yosys.v"
odb   = "build/r21/flow/results/asap7/agg_slice/base/$stage.odb"
gds   = "build/r21/flow/results/asap7/agg_slice/base/$stage.gds"

# The derived technology LEF has no layer above M7; the cells are the kit's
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
sdc  = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/2_1/shift.sdc"]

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
