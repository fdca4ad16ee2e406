# ======================================================================
# top.mk  Make targets of the top level sdf_top
# ======================================================================

TOP_CONFIG  := $(CURDIR)/flow/sdf_top/config.mk
TOP_WORK    ?= $(CURDIR)/build/sdf_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/sdf_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_CORES   ?= 3

# The partition's views are written from its final database, so that they
# carry its clock insertion delay. The name is fixed rather than found when
# make reads this file, because in a clean build the database appears only
# once the partition's flow has run. An early top can be started from the
# placed partition (TOP_PART_DB=.../3_place.odb), and CI's top reads the
# estimate through TOP_PART_VIEWS.
TOP_PART_RESULTS := $(CURDIR)/build/sdf_part/results/asap7/sdf_part/base
TOP_PART_DB      ?= $(TOP_PART_RESULTS)/6_final.odb
TOP_PART_SPEF    ?= $(if $(filter 6_final.odb,$(notdir $(TOP_PART_DB))),$(TOP_PART_RESULTS)/6_final.spef)
TOP_PART_TREE    ?= $(if $(filter 2_% 3_%,$(notdir $(TOP_PART_DB))),0,1)
TOP_PART_GDS     ?= $(TOP_PART_RESULTS)/6_final.gds
TOP_VIEWS        := $(TOP_WORK)/part_views
TOP_ESTIMATE     := $(TOP_WORK)/estimate
TOP_PART_VIEWS   ?= $(TOP_VIEWS)

# The platform overwrites DONT_USE_CELLS, so the list is given here.
# DFFHQx4 has no scan twin, and the scan swap needs every flop to have one.
# SDF* stays usable so that repair can size the swapped scan flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) \
    PART_VIEWS=$(TOP_PART_VIEWS) \
    PART_GDS=$(TOP_PART_GDS) \
    NUM_CORES=$(TOP_CORES) \
    DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-estimate top-synth top-floorplan top-place top-cts top-grt top-route top-final \
        top-eco-run top-hold-eco top-hold-eco-run top-final-checks top-scan-run top-clock-report-run top-utilization-run top-vt-share-run \
        top-stream-latency top-stream-latency-run top-early top-clean

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# One openroad session for each corner, so that each timing model sees
# the delays of its own corner only. Views of a partition with its tree
# must then carry its insertion delay (view_check.tcl).
TOP_VIEW_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/sdf_part/config.mk \
    WORK_HOME=$(TOP_VIEWS)/work \
    PROJECT_ROOT=$(CURDIR) \
    NUM_CORES=$(TOP_CORES) \
    VIEWS_DB=$(TOP_PART_DB) \
    VIEWS_SPEF="$(TOP_PART_SPEF)" \
    VIEWS_TREE=$(TOP_PART_TREE) \
    VIEWS_SDC=$(CURDIR)/constraints/sdf_part.sdc \
    VIEWS_DIR=$(TOP_VIEWS) \
    RUN_SCRIPT=$(CURDIR)/flow/sdf_top/partition_views.tcl

# The partition's database is hashed rather than named as a prerequisite,
# because the root Makefile has rules for it: the views must never start a
# partition run, only follow one that has finished.
$(TOP_VIEWS)/sdf_part.lef: $(TOP_STAMPS)/top-views.hash
	@test -f $(TOP_PART_DB) || { echo "top-views: no partition database $(TOP_PART_DB)"; exit 1; }
	rm -f $(TOP_VIEWS)/sdf_part*.lib $(TOP_VIEWS)/sdf_part.lef
	$(TOP_VIEW_FLOW) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(TOP_VIEW_FLOW) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' RUN_LOG_NAME_STEM=views_typ run
	$(TOP_VIEW_FLOW) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	test -f $(TOP_VIEWS)/sdf_part_slow.lib -a -f $(TOP_VIEWS)/sdf_part_typ.lib -a -f $(TOP_VIEWS)/sdf_part_fast.lib
	$(if $(filter 1,$(TOP_PART_TREE)),tclsh flow/sdf_top/view_check.tcl $(addprefix $(TOP_VIEWS)/sdf_part_,slow.lib typ.lib fast.lib))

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
# The synthesized database holds the partition's abstract from the views
# that it read, and the flow's synthesis looks only at the dates of the
# sources. The synthesis is cleaned when the hash of the views changes
# (top-synth.hash below): run top_route_7 was first placed on the
# estimate's abstract, whose pins lie elsewhere, after a synthesis from
# the estimate had replaced the one from the partition's views.
top-synth: $(if $(filter $(TOP_ESTIMATE),$(TOP_PART_VIEWS)),top-estimate,top-views)
	$(MAKE) --no-print-directory $(TOP_STAMPS)/top-synth.cleaned
	$(TOP_ORFS) synth

$(TOP_STAMPS)/top-synth.cleaned: $(TOP_STAMPS)/top-synth.hash
	$(TOP_ORFS) clean_synth
	touch $@

# The flow's floorplan and placement, too, look only at dates, so they are
# cleaned when the hash of their hooks, the constraints or their sections
# of config.mk changes (top-place.hash below), and the clock tree's hash
# follows the placed database.
top-floorplan: top-synth
	$(MAKE) --no-print-directory $(TOP_STAMPS)/top-place.cleaned
	$(TOP_ORFS) floorplan

$(TOP_STAMPS)/top-place.cleaned: $(TOP_STAMPS)/top-place.hash
	$(TOP_ORFS) clean_floorplan clean_place
	touch $@

top-place: top-floorplan
	$(TOP_ORFS) place

# From the clock tree on, a stage reruns when the hash of its inputs
# changes: the database before it, its own hooks and its own section of
# config.mk. Each of the targets below can be started on its own to
# restart the flow from that stage.
top-cts: top-place
	$(MAKE) --no-print-directory $(TOP_RESULTS)/4_cts.odb

top-grt: top-cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_grt.odb

top-route: top-cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_route.odb

top-final: top-route
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/top-cts.hash
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts

# The global route (global_route.tcl) allows overflow for the detailed
# router to clear. It is kept as 5_1_0_grt.odb, and the timing ECO on its
# routes writes the 5_1_grt.odb that detailed routing reads.
$(TOP_RESULTS)/5_1_0_grt.odb: $(TOP_STAMPS)/top-route.hash $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/sdf_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	mv $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/top-grt-eco.hash $(TOP_RESULTS)/5_1_0_grt.odb
	rm -f $@
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/sdf_top/grt_eco.tcl RUN_LOG_NAME_STEM=5_1_1_grt_eco \
	    ECO_IN=5_1_0_grt.odb ECO_REPORT=$(TOP_WORK)/reports/asap7/sdf_top/base/5_1_1_grt_eco.rpt run

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/top-droute.hash $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The timing ECO reads the filled database and alone writes 5_route.odb,
# so that a failed ECO leaves no routed database that looks finished.
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/top-eco.hash $(TOP_RESULTS)/5_3_fillcell.odb
	rm -f $@
	$(MAKE) --no-print-directory top-eco-run

top-eco-run:
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/sdf_top/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_IN=5_3_fillcell.odb ECO_REPORT=$(TOP_WORK)/reports/asap7/sdf_top/base/5_4_eco.rpt run

# The commit of the checkout is kept beside the final database for the
# hand-off manifest.
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/top-final.hash $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/6_final.commit
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	(git -C $(CURDIR) describe --always --dirty --abbrev=12 2>/dev/null || echo unknown) > $(TOP_RESULTS)/6_final.commit

# ----------------------------------------------------------------------
# Hold ECO on the final database
# ----------------------------------------------------------------------
# For hold misses left on the final database; make signoff runs it after
# the top's flow (step top-hold-eco). hold_eco.tcl buffers every endpoint under
# 5 ps at any corner, timed on the final SPEF with paths from input ports
# against sign-off's reference register at each corner, and routes the
# changed nets globally. hold_eco_route.tcl then routes one cluster of them a run,
# leaving every other net's wire in place, and the run that finds none
# left writes 6_1_fill.odb. On run top_route_11's final database, 142
# buffers took 12 routing runs and the run that wrote the output. The
# final report and GDS follow in the flow variant hold_eco, whose results
# then replace the final database; the previous one is kept as
# 6_final_before_hold_eco. make signoff run again in a built folder finds
# the final database already replaced by this ECO's output (same content)
# and leaves it, so that the kept database stays the flow's, unless the
# ECO's scripts or constraints changed since (top-hold-eco.hash against
# the copy that the run kept): the flow's database then comes back from
# 6_final_before_hold_eco and the ECO runs on it again.
TOP_HOLD_RESULTS = $(TOP_WORK)/results/asap7/sdf_top/hold_eco
TOP_HOLD_ORFS = $(TOP_ORFS) FLOW_VARIANT=hold_eco CORNERS="slow typ fast" \
    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_PART_VIEWS)/sdf_part_typ.lib' \
    ECO_IN=../base/6_final.odb ECO_OUT=6_1_fill ECO_REPORT=$(TOP_WORK)/reports/asap7/sdf_top/hold_eco/6_0_hold_eco.rpt \
    HOLD_ECO_SPEF="slow $(TOP_RESULTS)/6_final.spef typ $(TOP_RESULTS)/6_final.spef fast $(TOP_RESULTS)/6_final.spef"
TOP_FINAL_FILES = odb gds v spef sdc def

top-hold-eco: $(TOP_STAMPS)/top-hold-eco.hash
	test -f $(TOP_RESULTS)/6_final.odb
	if ! cmp -s $(TOP_RESULTS)/6_final.odb $(TOP_HOLD_RESULTS)/6_final.odb; then \
	    $(MAKE) --no-print-directory top-hold-eco-run; \
	elif cmp -s $(TOP_STAMPS)/top-hold-eco.hash $(TOP_HOLD_RESULTS)/top-hold-eco.hash; then \
	    echo "top-hold-eco: 6_final.odb is already the hold ECO's output, left as it is"; \
	else \
	    echo "top-hold-eco: the ECO's inputs changed; it runs again on 6_final_before_hold_eco"; \
	    for kind in $(TOP_FINAL_FILES); do \
	        cp $(TOP_RESULTS)/6_final_before_hold_eco.$$kind $(TOP_RESULTS)/6_final.$$kind || exit 1; \
	    done; \
	    $(MAKE) --no-print-directory top-hold-eco-run; \
	fi

top-hold-eco-run: $(TOP_STAMPS)/top-hold-eco.hash
	rm -rf $(TOP_HOLD_RESULTS) $(TOP_WORK)/logs/asap7/sdf_top/hold_eco $(TOP_WORK)/reports/asap7/sdf_top/hold_eco
	mkdir -p $(TOP_WORK)/reports/asap7/sdf_top/hold_eco
	$(TOP_HOLD_ORFS) RUN_SCRIPT=$(CURDIR)/flow/sdf_top/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco run
	for run in $$(seq 30); do \
	    test -f $(TOP_HOLD_RESULTS)/6_1_fill.odb && break; \
	    $(TOP_HOLD_ORFS) RUN_SCRIPT=$(CURDIR)/flow/sdf_top/hold_eco_route.tcl \
	        RUN_LOG_NAME_STEM=6_0_hold_eco_route_$$run run || exit 1; \
	done
	test -f $(TOP_HOLD_RESULTS)/6_1_fill.odb
	cp $(TOP_HOLD_RESULTS)/6_1_fill.sdc $(TOP_HOLD_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=hold_eco do-6_report do-gds
	for kind in $(TOP_FINAL_FILES); do \
	    cp $(TOP_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_final_before_hold_eco.$$kind && \
	    cp $(TOP_HOLD_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_final.$$kind || exit 1; \
	done
	cp $(TOP_STAMPS)/top-hold-eco.hash $(TOP_HOLD_RESULTS)/top-hold-eco.hash

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# The partition's own synthesized netlist shows its input registers.
TOP_PART_NETLIST ?= $(CURDIR)/build/sdf_part/results/asap7/sdf_part/base/1_2_yosys.v
TOP_LIBERTY      := $(FLOW_HOME)/platforms/asap7/lib/NLDM/*LVT_SS_nldm*
TOP_MACRO_LIB    := $(CURDIR)/build/views/fakeregfile_128x64.lib

TOP_STREAM_LATENCY = python3 scripts/stream_latency.py --liberty "$(TOP_LIBERTY)" --liberty $(TOP_MACRO_LIB) \
    $(TOP_RESULTS)/1_2_yosys.v $(TOP_PART_NETLIST)

top-stream-latency: top-synth
	$(TOP_STREAM_LATENCY)

top-stream-latency-run:
	$(TOP_STREAM_LATENCY)

# Checks on the final layout that the sign-off command does not make:
# the scan chains shifted through the partitions, the clock tree at both
# corners, the utilization at the floorplan and the VT mix.
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_PART_NETLIST_FINAL ?= $(CURDIR)/build/sdf_part/results/asap7/sdf_part/base/6_final.v

top-final-checks:
	$(MAKE) --no-print-directory -k top-scan-run top-clock-report-run top-utilization-run top-vt-share-run

top-scan-run: $(MACRO_LIB)
	python3 scripts/scan_shift_sim.py --top sdf_top --clock 7=hclk --balanced 0-5 \
	    --stitch-log $(TOP_WORK)/logs/asap7/sdf_top/base/3_3_place_gp.log $(SCAN_LIBERTY) \
	    --jobs $(TOP_CORES) --work $(CURDIR)/build/scan/sdf_top $(TOP_SCAN_NETLIST) $(TOP_PART_NETLIST_FINAL)

top-clock-report-run:
	for corner in slow fast; do \
	    $(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report_$$corner \
	        CORNERS=$$corner CLOCK_DB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef run || exit 1; \
	done

top-utilization-run:
	UTILIZATION_DB=$(TOP_RESULTS)/2_floorplan.odb openroad -exit -no_splash -threads 1 scripts/utilization.tcl

top-vt-share-run:
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=6_vt_share \
	    VT_SHARE_DB=$(TOP_RESULTS)/6_final.odb run

top-early: top-place
	signoff run signoff/sdf_top.toml --early $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS)

# ----------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------
# Each stage hashes the database it starts from, its hooks and its own
# section of config.mk, so that a routing setting does not rebuild the
# clock tree.
top_config_section = awk -v want='$(1)' ' \
    /^\# -+$$/ { rule++; next } \
    rule % 2 == 1 && /^\# / { title = substr($$0, 3); next } \
    title == want { print }' $(TOP_CONFIG)

TOP_HOOKS_DIR := flow/sdf_top

HASH_top-views = $(TOP_PART_DB) $(TOP_PART_SPEF) flow/sdf_top/partition_views.tcl constraints/sdf_part.sdc
HASH_top-synth = $(TOP_PART_VIEWS)/sdf_part.lef $(TOP_PART_VIEWS)/sdf_part_slow.lib
HASH_top-place = $(TOP_RESULTS)/1_synth.odb constraints/sdf_top.sdc \
                 $(TOP_HOOKS_DIR)/floorplan.tcl $(TOP_HOOKS_DIR)/pins.tcl $(TOP_HOOKS_DIR)/stations.tcl \
                 $(TOP_HOOKS_DIR)/pdn.tcl $(TOP_HOOKS_DIR)/scan_stitch.tcl flow/scripts/scan_swap.tcl
HASH_top-cts   = $(TOP_RESULTS)/3_place.odb $(TOP_PART_VIEWS)/sdf_part_slow.lib \
                 $(TOP_PART_VIEWS)/sdf_part_fast.lib constraints/sdf_top.sdc \
                 $(TOP_HOOKS_DIR)/pre_cts.tcl $(TOP_HOOKS_DIR)/post_cts.tcl $(TOP_HOOKS_DIR)/clock_report.tcl \
                 $(TOP_HOOKS_DIR)/clock_feed.tcl \
                 $(TOP_HOOKS_DIR)/view_check.tcl
HASH_top-route = $(TOP_STAMPS)/top-cts.hash $(TOP_HOOKS_DIR)/global_route.tcl $(TOP_HOOKS_DIR)/post_global_route.tcl \
                 $(TOP_HOOKS_DIR)/route_layers.tcl
HASH_top-grt-eco = $(TOP_STAMPS)/top-route.hash $(TOP_HOOKS_DIR)/grt_eco.tcl $(TOP_HOOKS_DIR)/eco_common.tcl \
                   $(TOP_HOOKS_DIR)/route_layers.tcl \
                   $(TOP_HOOKS_DIR)/clock_report.tcl constraints/sdf_top.sdc
HASH_top-droute = $(TOP_STAMPS)/top-grt-eco.hash
HASH_top-eco   = $(TOP_STAMPS)/top-droute.hash $(TOP_HOOKS_DIR)/route_eco.tcl $(TOP_HOOKS_DIR)/eco_common.tcl \
                 $(TOP_HOOKS_DIR)/route_layers.tcl \
                 constraints/sdf_top.sdc
HASH_top-final = $(TOP_STAMPS)/top-eco.hash $(TOP_HOOKS_DIR)/pre_final_report.tcl $(TOP_PART_GDS)
HASH_top-hold-eco = $(TOP_HOOKS_DIR)/hold_eco.tcl $(TOP_HOOKS_DIR)/hold_eco_route.tcl \
                    $(TOP_HOOKS_DIR)/eco_common.tcl constraints/sdf_top.sdc

SETTINGS_top-views = echo '$(TOP_PART_DB) $(TOP_PART_TREE)'
SETTINGS_top-synth = true
SETTINGS_top-place = $(call top_config_section,Floorplan); $(call top_config_section,Placement)
SETTINGS_top-cts   = $(call top_config_section,Clock tree and repair); echo '$(TOOL_VERSIONS)'
SETTINGS_top-route = $(call top_config_section,Routing)
SETTINGS_top-grt-eco = $(call top_config_section,Routing)
SETTINGS_top-droute = $(call top_config_section,Detailed routing)
SETTINGS_top-eco   = $(call top_config_section,Detailed routing)
SETTINGS_top-final = $(call top_config_section,Final report and GDS)
SETTINGS_top-hold-eco = echo 'NUM_CORES=$(TOP_CORES)'

$(TOP_STAMPS)/top-route.hash: $(TOP_STAMPS)/top-cts.hash
$(TOP_STAMPS)/top-grt-eco.hash: $(TOP_STAMPS)/top-route.hash
$(TOP_STAMPS)/top-droute.hash: $(TOP_STAMPS)/top-grt-eco.hash
$(TOP_STAMPS)/top-eco.hash: $(TOP_STAMPS)/top-droute.hash
$(TOP_STAMPS)/top-final.hash: $(TOP_STAMPS)/top-eco.hash

$(TOP_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_$*); $(SETTINGS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi
