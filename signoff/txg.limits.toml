# ==============================================================================
# txg.limits.toml    Specification limits of the txg block
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells, twice the planned size
cells = 150000

[limits]
ir_drop_pct = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
# Bound on each clock-domain crossing, one core period
max_delay_ns = 0.689

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.689
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.075]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Host interface, AXI4 read and write masters
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Emulation pipeline, stream and metadata
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.240]

# Notification block, doorbell
[[timing.port]]
name      = "db_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Fabric, AHB-Lite slave
[[timing.port]]
name      = "s_ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Resets, scan and every port in shift, half the period of their clock
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Every macro counted as active
[power]
macro_mw.fakeram_256x64 = 2.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

# Two beats in five clocks, packets of 1,024 bytes and more
[[goal]]
figure = "bench_large_beats_per_clock"
min    = 0.4

# One 64-byte packet every six clocks
[[goal]]
figure = "bench_small_clocks_per_packet"
max    = 6.0

# Payload read issue to stream output
[[goal]]
figure = "bench_read_latency_cycles"
max    = 5

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die fixed at RTL freeze: 62% starting utilization, 1.2:1 core,
# 252.828 x 211.410 um
[[goal]]
figure = "die_area_um2"
max    = 53451
