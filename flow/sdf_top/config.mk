# ======================================================================
# config.mk  Flow settings of the top level sdf_top
# ======================================================================

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_HOOKS := $(TOP_ROOT)/flow/sdf_top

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
export DIE_AREA            = 0 0 488 194
export CORE_AREA           = 0 0.27 488 193.86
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
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
