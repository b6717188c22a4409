# ==============================================================================
# agg_slice_fast.limits.toml    targets of the 1.15 GHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Sign-off allows 1.5 times this in synthesized cells, so the ceiling is
# 96,000, twice the specification's 48,000 instances
cells = 64000

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
# Crossings and asynchronous inputs are bounded by one core clock period
max_delay_ns = 0.870

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on the core clock pin
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

# Clock pins, driven by the chip clock trees
[[timing.port]]
name       = ["clk", "ring_clk"]
driver     = "BUFx4_ASAP7_75t_R"

# Ingress from the adjacent parser
[[timing.port]]
name       = "in_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Egress to the traffic manager
[[timing.port]]
name       = "out_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Register ring, on the ring clock
[[timing.port]]
name       = "ring_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

# Scan ports, and every port in scan shift
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Power and layout
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

# M8 and M9 are removed from the stack
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ------------------------------------------------------------------------------
# Throughput and latency, from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_packet"
max    = 2.0

[[goal]]
figure = "bench_latency_cycles"
max    = 10

# ------------------------------------------------------------------------------
# Footprint, kept from the 1.06 GHz grade
# ------------------------------------------------------------------------------

# Die of 227.56 x 163.89 um around a core of 223.24 x 159.57 um (1.40:1),
# so the abstract drops into the chip floorplan of the 1.06 GHz grade
[[goal]]
figure = "die_area_um2"
max    = 37300

[[goal]]
figure = "die_width_um"
max    = 227.6

[[goal]]
figure = "die_height_um"
max    = 163.9
