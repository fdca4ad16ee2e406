# ----------------------------------------------------------------------
# sdf_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------
include  = "signoff/sdf_top.limits.toml"
design   = "design.json"
patience = 3

# Build folders of the two levels and of the run-time register file views
[vars]
top      = "build/sdf_top/results/asap7/sdf_top/base"
part     = "build/sdf_part/results/asap7/sdf_part/base"
views    = "build/views"
abstract = "build/sdf_top/part_views"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
# One constraint file serves both modes: SIGNOFF_MODE selects the clock
# periods and the case analysis of scan_en and test_mode.
[[mode]]
name = "func"
sdc  = ["constraints/sdf_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdf_top.sdc"]

# ----------------------------------------------------------------------
# Port budgets outside the specification's
# ----------------------------------------------------------------------
# Scan data take 30% of the period on each side of the block. In shift
# the functional ports keep their func budgets, which a 10 ns period
# meets with room.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["cs*"]
modes     = ["shift"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["tower_in*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["tower_out*"]
modes     = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["cand_*"]
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes     = ["shift"]
input_ns  = [0.0, 1.1]

[[timing.port]]
name      = ["hreadyout", "hrdata*", "hresp"]
modes     = ["shift"]
output_ns = [0.0, 1.1]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# The partition is hardened and signed off at its own level. Its LEF
# and Liberty are written from its placed database by make top-views, one
# corner per session, from its constraints without the driving cell and
# the derates, which the top applies itself.
[[macro]]
name = "sdf_part"
lef  = "$abstract/sdf_part.lef"
gds  = "$part/6_final.gds"
lib  = { slow = "$abstract/sdf_part_slow.lib", typical = "$abstract/sdf_part_typ.lib", fast = "$abstract/sdf_part_fast.lib" }

# The register file sits inside the partition, so it needs its entry here
# too. Its Liberty is the run-time copy without internal power, and its
# model is the project's two-port one.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$views/fakeregfile_128x64.lib", typical = "$views/fakeregfile_128x64.lib", fast = "$views/fakeregfile_128x64_fast.lib" }
model = ["views/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift both resets drive the reset nets from the ports and are held inactive"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset inputs; each is caught by an asynchronously cleared synchronizer in both clocks, followed by two plain flops in the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sender/host_hs$*", "u_cfg_sender/cfg_req$*", "u_cfg_sender/rd_req$*"]
reason = "hclk toggles of the handshake reset, the configuration word request and the counter read request, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_receiver/clk_hs$*", "u_cfg_receiver/cfg_ack$*", "u_cfg_receiver/rd_ack$*"]
reason = "clk toggles of the handshake reset and the two acknowledgements, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["ready_all$*"]
reason = "STATUS.READY level of all six partitions into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sender/cfg_req_addr*", "u_cfg_sender/cfg_req_data*", "u_cfg_sender/rd_index*"]
reason = "configuration word and counter index held on hclk, captured on clk behind the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_receiver/rd_data*"]
reason = "counter value held on clk, captured on hclk behind the synchronized read acknowledgement"

[[crossing]]
scheme = "static"
from   = ["u_part[*].sts_queue_drop[1]"]
to     = ["u_result_station[*].queue_drop_out[1]"]
reason = "the partition ties this drop count bit low, since only lane 1 can find its bank queue full (interface specification, section 3)"

# ----------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cand_data[7]"]
reason = "reserved bit of the candidate word, zero by the interface specification, section 4.4"

[[allow]]
what   = "constant_output"
names  = ["hrdata[29]", "hrdata[31]"]
reason = "zero in every register: the ID value 0x5DF0_0001 has them low and no other register has a field above bit 25 (interface specification, section 6.2)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is accepted on htrans[1] alone, so BUSY and IDLE need no decode (interface specification, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable field lies above bit 25, and unused bits are ignored on write (interface specification, section 6.2)"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the chains through the partitions and the top are stitched after synthesis; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
# The stream latency trace must see one extra register on one stream.
[[fault]]
patch   = "tests/faults/stream_extra_station.patch"
build   = "make -f flow/top.mk top-synth"
command = "make -f flow/top.mk top-stream-latency"
says    = "STREAM LATENCY FAIL"
needs   = ["build/sdf_part/results/asap7/sdf_part/base/1_2_yosys.v", "build/views/fakeregfile_128x64.lib"]

[[fault]]
patch   = "tests/faults/reset_x_hreadyout.patch"
command = "make reset-x-rtl"
says    = "reset_x_check: FAIL"

# A scan that starts seven cycles early misses the window's last updates,
# which only the hazards run's full-queue block sends that late.
[[fault]]
patch   = "tests/faults/scan_start_early.patch"
fails   = "bench"

# A partition left unplaced in the floorplan must stop the utilization
# report.
[[fault]]
name    = "partition_unplaced"
build   = "openroad -exit -no_splash tests/faults/clock_partition_unplaced.tcl"
command = "make -f flow/top.mk top-utilization-run"
says    = "unplaced or outside the core"
needs   = ["build/sdf_top/results/asap7/sdf_top/base/2_floorplan.odb"]

# Views written from the placed partition carry no clock insertion delay.
[[fault]]
name    = "views_ideal_clock"
build   = "bash tests/faults/views_ideal_clock.sh"
command = "tclsh flow/sdf_top/view_check.tcl build/sdf_top/part_views/sdf_part_slow.lib build/sdf_top/part_views/sdf_part_fast.lib"
says    = "which a partition with its clock tree cannot have"
needs   = ["build/sdf_part/results/asap7/sdf_part/base/3_place.odb"]

# Scan chains of the final netlist
[[fault]]
name    = "scan_sync_in_chain"
build   = "openroad -exit -no_splash -no_init tests/faults/scan_sync_in_chain.tcl"
command = "make top-scan-run"
says    = "chain 7 holds u_ready_sync.stage1"
needs   = ["build/sdf_top/results/asap7/sdf_top/base/6_final.odb", "build/sdf_top/results/asap7/sdf_top/base/6_final.v", "build/sdf_part/results/asap7/sdf_part/base/6_final.v"]

[[fault]]
name    = "scan_mixed_clock"
build   = "openroad -exit -no_splash -no_init tests/faults/scan_mixed_clock.tcl"
command = "make top-scan-run"
says    = "chain 6 mixes the clocks clk, hclk"
needs   = ["build/sdf_top/results/asap7/sdf_top/base/6_final.odb", "build/sdf_top/results/asap7/sdf_top/base/6_final.v", "build/sdf_part/results/asap7/sdf_part/base/6_final.v"]

[[fault]]
name    = "scan_sync_end"
build   = "openroad -exit -no_splash -no_init tests/faults/scan_sync_end.tcl"
command = "make top-scan-run"
says    = "chain 6 is broken, it reaches the non-scan flop"
needs   = ["build/sdf_top/results/asap7/sdf_top/base/6_final.odb", "build/sdf_top/results/asap7/sdf_top/base/6_final.v", "build/sdf_part/results/asap7/sdf_part/base/6_final.v"]

# Flat timing must stop when a partition copy's SPEF lacks a loaded net.
[[fault]]
name    = "flat_spef_drop"
build   = "tclsh tests/faults/flat_spef_drop.tcl build/sdf_part/results/asap7/sdf_part/base/6_final.spef build/sdf_part/results/asap7/sdf_part/base/6_final.spef"
command = "make flat-timing-parasitics"
says    = "loaded nets lack parasitics"
needs   = ["build/sdf_top/results/asap7/sdf_top/base/6_final.v", "build/sdf_top/results/asap7/sdf_top/base/6_final.spef", "build/sdf_part/results/asap7/sdf_part/base/6_final.v", "build/sdf_part/results/asap7/sdf_part/base/6_final.spef"]

# The track count must fail on a spine crowded past the bus plan's limit.
[[fault]]
name    = "spine_crowded"
build   = "python3 tests/faults/flat_tracks_crowded.py build/sdf_top/results/asap7/sdf_top/base/6_final.def"
command = "make bus-tracks"
says    = "result FAIL"
needs   = ["build/sdf_top/results/asap7/sdf_top/base/6_final.def"]
