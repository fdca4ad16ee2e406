# ----------------------------------------------------------------------
# sdf_part.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------
include         = "signoff/sdf_part.limits.toml"
design          = "designs/sdf_part.json"

[files]
synth           = "build/sdf_part/results/asap7/sdf_part/base/1_2_yosys.v"
odb             = "build/sdf_part/results/asap7/sdf_part/base/6_final.odb"
gds             = "build/sdf_part/results/asap7/sdf_part/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name            = "func"
sdc             = ["constraints/sdf_part.sdc"]

[[mode]]
name            = "shift"
sdc             = ["constraints/sdf_part.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Inputs arrive by 40% of the period and outputs leave by 40%, counted
# from the mean clock arrival, in all six placements.
[[timing.port]]
name            = ["*"]
input_pct       = [0.0, 40.0]
output_pct      = [0.0, 60.0]
driver          = "BUFx4_ASAP7_75t_L"
load_ff         = 5

# ----------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------
# The Liberty is a run-time copy of the kit's without internal power
# (make views), since each macro counts as macro_mw.
[[macro]]
name            = "fakeregfile_128x64"
lef             = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib             = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }
model           = ["views/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold            = { scan_en = 0 }
ports           = ["scan_in*", "scan_out*"]
stage           = "layout"
reason          = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

# ----------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------
[[allow]]
what            = "constant_output"
names           = ["sts_queue_drop[1]"]
reason          = "only lane 1 can find its bank queue full, so at most one update is dropped per cycle; the port keeps the two-bit width of the other drop counts (interface specification, section 3)"

# ----------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------
[[fault]]
name            = "flipped_macro"
build           = "openroad -exit -no_splash tests/faults/flip_macro.tcl"
command         = "make part-check-placed-run"
says            = "FAIL macro_orientation"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/3_place.odb"]

[[fault]]
name            = "slvt_heavy"
build           = "openroad -exit -no_splash tests/faults/slvt_swap.tcl"
command         = "make part-check-vt-run"
says            = "vt_share: FAIL"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/3_place.odb"]

[[fault]]
patch           = "tests/faults/sdc_unmatched.patch"
command         = "make part-sdc-run"
says            = "warnings while reading the constraints"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/1_synth.odb"]

[[fault]]
patch           = "tests/faults/output_unconstrained.patch"
command         = "make part-sdc-run"
says            = "check_setup is not clean"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/1_synth.odb"]

[[fault]]
patch           = "tests/faults/macro_overlap.patch"
command         = "make part-floorplan-run"
says            = "Found overlap with other macros"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/1_synth.odb", "build/sdf_part/results/asap7/sdf_part/base/1_synth.sdc"]

[[fault]]
patch           = "tests/faults/supply_unconnected.patch"
command         = "make part-floorplan-run"
says            = "supply pins unconnected"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/1_synth.odb", "build/sdf_part/results/asap7/sdf_part/base/1_synth.sdc"]

[[fault]]
name            = "clock_tree_skipped"
build           = "openroad -exit -no_splash tests/faults/clock_no_tree.tcl"
command         = "make part-clock-report-run PART_CLOCK_DB=build/sdf_part/results/asap7/sdf_part/base/4_cts.odb PART_CLOCK_SPEF="
says            = "has no built tree"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/3_place.odb", "build/sdf_part/results/asap7/sdf_part/base/4_cts.odb"]

[[fault]]
name            = "scan_flop_skipped"
build           = "openroad -exit -no_splash -no_init tests/faults/scan_skip_flop.tcl"
command         = "make part-scan-run"
says            = "SCAN SHIFT FAIL"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/3_place.odb", "build/sdf_part/results/asap7/sdf_part/base/6_final.v"]

[[fault]]
name            = "scan_clock_gate_off"
build           = "openroad -exit -no_splash -no_init tests/faults/scan_gate_off.tcl"
command         = "make part-scan-run"
says            = "SCAN SHIFT FAIL"
needs           = ["build/sdf_part/results/asap7/sdf_part/base/3_place.odb", "build/sdf_part/results/asap7/sdf_part/base/6_final.v"]
