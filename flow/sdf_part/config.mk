# ======================================================================
# config.mk  Partition flow settings for sdf_part
# ======================================================================
# Read by OpenROAD-flow-scripts through the root Makefile, which sets
# PROJECT_ROOT, WORK_HOME and the cell lists that the platform would
# otherwise overwrite.

export PLATFORM               = asap7
export DESIGN_NAME            = sdf_part
export DESIGN_NICKNAME        = sdf_part

export PART_SCRIPTS           = $(PROJECT_ROOT)/flow/scripts
export MACRO_VIEWS            = $(PROJECT_ROOT)/build/views

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------
PART_RTL                     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/sdf_part.json)
export VERILOG_FILES         ?= $(addprefix $(PROJECT_ROOT)/,$(PART_RTL))
export SDC_FILE               = $(PROJECT_ROOT)/constraints/sdf_part.sdc
export PART_SDC               = $(SDC_FILE)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeregfile_128x64_fast.lib

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(MACRO_VIEWS)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# The outline gives 53% utilization at the first floorplan: cells and
# macros of 8,561 um2 (the scan netlist with SEED_SLOTS = 12) over a core
# of 177.984 x 90.720 um. The width is a multiple of 0.432 um, the top's
# column grid, and the core holds 336 rows. It is inset by one row height
# at the north and south edges, since the outer rails' vias must lie
# inside the die.
export DIE_AREA               = 0 0 177.984 91.260
export CORE_AREA              = 0 0.270 177.984 90.990

export FOOTPRINT_TCL          = $(PART_SCRIPTS)/part_pins.tcl
export POST_FLOORPLAN_TCL     = $(PART_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(PART_SCRIPTS)/part_macros.tcl
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# part_pins.tcl keeps the signal pins clear of the M5 straps.
export PDN_TCL                = $(PART_SCRIPTS)/part_pdn.tcl
export POST_PDN_TCL           = $(PART_SCRIPTS)/supply_check.tcl
export PDN_STRAP_PITCH        = 5.4
export PDN_M5_OFFSET          = 0.300
export PDN_M5_WIDTH           = 0.120
export PDN_M5_SPACING         = 0.072

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The density follows the cell area: the lower bound plus a margin.
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL  = $(PART_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(PART_SCRIPTS)/post_detail_place.tcl

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
# Hold is repaired to 16 ps. Run part_route_2 repaired to 10 ps and ended
# at +1.9 ps at its own FF sign-off, and flat timing read its copies up to
# 3.1 ps worse again (up to 6 ps is usual at this size).
export HOLD_SLACK_MARGIN      = 16
export SKIP_CTS_REPAIR_TIMING = 1
# Timing repair removes no buffers. In run part_route_4 the repair after
# the global route removed one buffer of the scan_en tree, after the slew
# repair, and left 96 scan enables on one BUFx10 at 0.45 ns against 0.32.
export SKIP_BUFFER_REMOVAL    = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_BUFFER      = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PART_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(PART_SCRIPTS)/post_cts_sdc.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(PART_SCRIPTS)/post_global_route.tcl
