# ======================================================================
# top.mk  Make targets of the top level sdf_top
# ======================================================================

TOP_CONFIG  := $(CURDIR)/flow/sdf_top/config.mk
TOP_WORK    := $(CURDIR)/build/sdf_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/sdf_top/base
TOP_CORES   ?= 3

# Partition views: the placed abstract once it exists, else the estimate.
TOP_ESTIMATE   := $(TOP_WORK)/estimate
TOP_PART_VIEWS ?= $(TOP_ESTIMATE)

# The platform overwrites DONT_USE_CELLS, so the list is given here.
# DFFHQx4 has no scan twin, and the scan swap needs every flop to have one.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) \
    PART_VIEWS=$(TOP_PART_VIEWS) \
    NUM_CORES=$(TOP_CORES) \
    DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-estimate top-synth top-floorplan top-place top-stream-latency top-early top-clean

# ----------------------------------------------------------------------
# Partition estimate
# ----------------------------------------------------------------------
$(TOP_ESTIMATE)/sdf_part.lef: flow/sdf_top/partition_estimate.tcl
	tclsh flow/sdf_top/partition_estimate.tcl $(TOP_ESTIMATE)

top-estimate: $(TOP_ESTIMATE)/sdf_part.lef

# ----------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------
top-synth: $(if $(filter $(TOP_ESTIMATE),$(TOP_PART_VIEWS)),top-estimate)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# The partition's own synthesized netlist shows its input registers.
TOP_PART_NETLIST ?= $(CURDIR)/build/sdf_part/results/asap7/sdf_part/base/1_2_yosys.v
TOP_LIBERTY      := $(FLOW_HOME)/platforms/asap7/lib/NLDM/*LVT_SS_nldm*
TOP_MACRO_LIB    := $(CURDIR)/build/views/fakeregfile_128x64.lib

top-stream-latency: top-synth
	python3 scripts/stream_latency.py --liberty "$(TOP_LIBERTY)" --liberty $(TOP_MACRO_LIB) \
	    $(TOP_RESULTS)/1_2_yosys.v $(TOP_PART_NETLIST)

top-early: top-place
	signoff run signoff/sdf_top.toml --early $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
