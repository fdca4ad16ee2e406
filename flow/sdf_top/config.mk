# ======================================================================
# config.mk  Flow settings of the top level sdf_top
# ======================================================================

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_HOOKS := $(TOP_ROOT)/flow/sdf_top

export DESIGN_NAME     = sdf_top
export DESIGN_NICKNAME = sdf_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# The partition is a hardened block at this level. top.mk passes the
# views written from its placed database in PART_VIEWS, or the estimate
# while that database is missing.
PART_VIEWS ?= $(TOP_ROOT)/build/sdf_top/part_views
export PART_LEF      = $(PART_VIEWS)/sdf_part.lef
export PART_LIB_SLOW = $(PART_VIEWS)/sdf_part_slow.lib
export PART_LIB_FAST = $(PART_VIEWS)/sdf_part_fast.lib

export ADDITIONAL_LEFS = $(PART_LEF)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# Sources come from design.json so that the flow and sign-off read the
# same list. The partition is a black box here, given by its Liberty view,
# so its own file (one module a file) is left out. The kit's register file
# view only lets the partition's other files parse.
TOP_FILES := $(shell python3 -c \
    'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("/sdf_part.sv")))' \
    $(TOP_ROOT)/design.json)
export VERILOG_FILES   = $(addprefix $(TOP_ROOT)/,$(TOP_FILES))
export ADDITIONAL_LIBS = $(PART_LIB_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SDC_FILE             = $(TOP_ROOT)/constraints/sdf_top.sdc
export SYNTH_HDL_FRONTEND   = slang
# The record, AHB-Lite and handshake units keep their hierarchy, so that
# every cell of them carries its instance name into the placement regions.
export SYNTH_HIERARCHICAL   = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(TOP_HOOKS)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER               = WC
export ASAP7_USE_VT         = LVT

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Two rows of three 177.984 x 91.260 um partitions on a column step of
# 189.648 um (11.664 um channels), a spine of 49.95 um and strips of 4.05
# um (south) and 4.32 um (north) give rows of 557.280 x 240.570 um. The
# spine holds the sorters' lists to the merger besides the tower, record
# and candidate buses; at 30 um global routing overflowed there. The die
# adds about 4.3 um at the west and east ends for the tower stages and is
# a multiple of the 0.432 um column grid wide and of the 0.27 um row
# height high. The core is inset by one row at the north and south.
export DIE_AREA            = 0 0 565.920 241.110
export CORE_AREA           = 0 0.270 565.920 240.840
export POST_FLOORPLAN_TCL  = $(TOP_HOOKS)/floorplan.tcl
export IO_CONSTRAINTS      = $(TOP_HOOKS)/pins.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.27
export POST_TAPCELL_TCL    = $(TOP_HOOKS)/stations.tcl
export PDN_TCL             = $(TOP_HOOKS)/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export IO_PLACER_H      = M4 M6
export IO_PLACER_V      = M5 M7
export PLACE_DENSITY    = 0.60
# The scan chains are stitched by location after global placement.
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_stitch.tcl
# The detailed improver stops on cells of the inclusive regions (DPL-0400),
# so placement ends with the legalizer and mirroring.
export ENABLE_DPO       = 0

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, so
# timing is repaired only after post_cts.tcl has read the constraints
# again against the built tree.
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
# BUFx12f switches faster than BUFx12 (29.5 against 37.2 ps into 23 fF,
# slow corner), so every level of the tree is shorter.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_HOOKS)/post_cts.tcl
export TOP_SDC               := $(SDC_FILE)

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Global routing assigns layers by resistance. Without it, the long nets
# of the spine and of the strips took M2 and M4 (46 and 20 ohm/um against
# 12 on M6 and M7): on the clocked top of run top_route_2 the router's
# parasitics gave setup -414.6 ps over 3,111 endpoints (the clock-domain
# reset's fan-out had one stage of 423 ps) and hold -128.3 ps (a clock
# leaf net of 190 ps); with it, -87.0 ps over 218 endpoints and -35.8 ps,
# before any repair. Critical-net layer assignment alone
# (-critical_nets_percentage 20) made it worse (-542.5 ps).
export ENABLE_RESISTANCE_AWARE = 1
# The flow's repair after global routing reroutes every net it changes.
# In run top_route_3 that stopped the stage after 18 minutes with a heap
# underflow in the router's 3D maze (GRT-0183, on a repaired net across
# partition 1), and in run top_route_2 the reroute after repair ran 74
# minutes into overflow (GRT-0232). Timing is repaired by grt_eco.tcl
# in a stage of its own on the global routes, and again on the routed
# database. Run in this stage's hook, the same repair read setup -630 ps
# after its reroute: the legalizer, with the stage's cell padding, moved
# cells up to 35 um.
export SKIP_INCREMENTAL_REPAIR = 1
# The route may end with overflow, which the detailed router clears. With
# the strip clock feeds, in the first attempt of run top_route_7 (placed
# by mistake on the partition estimate's abstract), the route ended at 362
# (290 on M6; the report lists 69 gcells, each 1 to 3 tracks over), in the
# gcell column at x 109.4 um across the spine beside partition 3's sorter
# and at x 488.5 um beside partition 5's; both lie under a pair of M7
# straps (VSS and VDD at x 109.7 to 111.3 and 487.7 to 489.3 um), whose
# via stacks take M6 tracks there. The stage runs global_route.tcl, since
# the flow's own script ends with an incremental route that stops on the
# allowed overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/post_global_route.tcl

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# In run top_route_3 the router was down to 36 violations at its 15th
# iteration and then held 45 from the 20th, all at the west edge of the
# record regions of column 2, at 3 to 5 minutes an iteration. The stock
# limit of 64 iterations would have taken three more hours for them.
export DETAILED_ROUTE_END_ITERATION = 16

# ----------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------
# The partition's routed GDS is merged in. Its register files are the
# kit's abstract views, which have no layout.
PART_GDS ?= $(TOP_ROOT)/build/sdf_part/results/asap7/sdf_part/base/6_final.gds
export ADDITIONAL_GDS       = $(PART_GDS)
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/pre_final_report.tcl
