# ----------------------------------------------------------------------
# sdf_top.limits.toml  Top-level limits from the specification
# ----------------------------------------------------------------------
kind            = "block"
kit             = "asap7"
cells           = 28000                       # twice the planned 14,000 of the top's own cells

[[timing.clock]]
name            = ["hclk"]
modes           = ["func"]
period_ns       = 2.5
uncertainty_ns  = [0.008, 0.075]

[[timing.clock]]
name            = ["hclk"]
modes           = ["shift"]
period_ns       = 10.0
uncertainty_ns  = [0.008, 0.075]

[[timing.clock]]
name            = ["clk"]
modes           = ["func"]
period_ns       = 1.0
uncertainty_ns  = [0.008, 0.030]

[[timing.clock]]
name            = ["clk"]
modes           = ["shift"]
period_ns       = 10.0
uncertainty_ns  = [0.008, 0.030]

[[timing.clock]]
name            = ["*"]
modes           = ["func"]
period_ns       = 1.0
uncertainty_ns  = [0.008, 0.030]

[[timing.clock]]
name            = ["*"]
modes           = ["shift"]
period_ns       = 10.0
uncertainty_ns  = [0.008, 0.030]

[[timing.port]]
name            = ["cs*"]
modes           = ["func"]
input_ns        = [0.0, 0.4]

[[timing.port]]
name            = ["tower_in*"]
modes           = ["func"]
input_ns        = [0.0, 0.5]

[[timing.port]]
name            = ["tower_out*"]
modes           = ["func"]
output_ns       = [0.0, 0.5]

[[timing.port]]
name            = ["cand_*"]
modes           = ["func"]
output_ns       = [0.0, 0.45]

[[timing.port]]
name            = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes           = ["func"]
input_ns        = [0.0, 1.1]

[[timing.port]]
name            = ["hreadyout", "hrdata*", "hresp"]
modes           = ["func"]
output_ns       = [0.0, 1.1]

[[timing.port]]
name            = ["*"]
driver          = "BUFx4_ASAP7_75t_L"
load_ff         = 5

[limits]
ir_drop_pct     = 2.0                         # top's share of 3% from the M9 grid

[routing]
top_layer       = "M7"
top_supply_layer = "M9"

[[goal]]
figure          = "bench_event_interval"      # sustained workload, cycles per event
max             = 25.0

[[goal]]
figure          = "bench_max_event_latency"   # end of window to last candidate word
max             = 200

[[goal]]
figure          = "bench_min_tower_latency"
min             = 2

[[goal]]
figure          = "bench_max_tower_latency"
max             = 2

# ----------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------
[[goal]]
figure          = "die_area_um2"              # 565.92 x 241.11 um
min             = 136000
max             = 136500
