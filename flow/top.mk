# ======================================================================
# top.mk  Make targets of the top level sdf_top
# ======================================================================

TOP_CONFIG  := $(CURDIR)/flow/sdf_top/config.mk
TOP_WORK    := $(CURDIR)/build/sdf_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/sdf_top/base
TOP_CORES   ?= 3

# Partition views come from the partition's placed database. The
# estimate stands in only while that database is missing.
TOP_PART_DB    ?= $(CURDIR)/build/sdf_part/results/asap7/sdf_part/base/3_place.odb
TOP_VIEWS      := $(TOP_WORK)/part_views
TOP_ESTIMATE   := $(TOP_WORK)/estimate
TOP_PART_VIEWS ?= $(if $(wildcard $(TOP_PART_DB)),$(TOP_VIEWS),$(TOP_ESTIMATE))

# The platform overwrites DONT_USE_CELLS, so the list is given here.
# DFFHQx4 has no scan twin, and the scan swap needs every flop to have one.
# SDF* stays usable so that repair can size the swapped scan flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) \
    PART_VIEWS=$(TOP_PART_VIEWS) \
    NUM_CORES=$(TOP_CORES) \
    DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-estimate top-synth top-floorplan top-place top-stream-latency top-early top-clean

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# One openroad session for each corner, so that each timing model sees
# the delays of its own corner only.
TOP_VIEW_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/sdf_part/config.mk \
    WORK_HOME=$(TOP_VIEWS)/work \
    PROJECT_ROOT=$(CURDIR) \
    NUM_CORES=$(TOP_CORES) \
    VIEWS_DB=$(TOP_PART_DB) \
    VIEWS_DIR=$(TOP_VIEWS) \
    RUN_SCRIPT=$(CURDIR)/flow/sdf_top/partition_views.tcl

$(TOP_VIEWS)/sdf_part.lef: $(TOP_PART_DB) flow/sdf_top/partition_views.tcl constraints/sdf_part.sdc
	rm -f $(TOP_VIEWS)/sdf_part*.lib $(TOP_VIEWS)/sdf_part.lef
	$(TOP_VIEW_FLOW) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(TOP_VIEW_FLOW) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' RUN_LOG_NAME_STEM=views_typ run
	$(TOP_VIEW_FLOW) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	test -f $(TOP_VIEWS)/sdf_part_slow.lib -a -f $(TOP_VIEWS)/sdf_part_typ.lib -a -f $(TOP_VIEWS)/sdf_part_fast.lib

top-views: $(TOP_VIEWS)/sdf_part.lef

# ----------------------------------------------------------------------
# Partition estimate
# ----------------------------------------------------------------------
$(TOP_ESTIMATE)/sdf_part.lef: flow/sdf_top/partition_estimate.tcl
	tclsh flow/sdf_top/partition_estimate.tcl $(TOP_ESTIMATE)

top-estimate: $(TOP_ESTIMATE)/sdf_part.lef

# ----------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------
top-synth: $(if $(filter $(TOP_ESTIMATE),$(TOP_PART_VIEWS)),top-estimate,top-views)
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
