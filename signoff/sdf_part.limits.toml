# ----------------------------------------------------------------------
# sdf_part.limits.toml  Partition limits from the specification
# ----------------------------------------------------------------------
kind            = "block"
kit             = "asap7"
cells           = 52000                       # twice the planned 26,000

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

[limits]
ir_drop_pct     = 1.0                         # partition's share of 3% from the M9 grid

[routing]
top_layer       = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0                      # per macro, an estimate from integration

# ----------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------
[[goal]]
figure          = "die_area_um2"              # 177.984 x 91.26 um, 53% at the first floorplan
min             = 16200
max             = 16250
