# ======================================================================
# Makefile  Build, flow and check targets of Sundowner-SDF
# ======================================================================
# Each flow stage reruns when the content of its inputs changes, not
# their dates: a stage's hash covers its files, its settings, the tools'
# versions and the hash of the stage before it, and is rewritten only
# when it differs.

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4
BUILD        := $(PROJECT_ROOT)/build
STAMPS       := $(BUILD)/stamps

export FLOW_HOME

.PHONY: all views part-synth part-sdc part-floorplan part-place part-cts part-route part-final part-check \
        part-eco-run part-final-checks part-scan-run part-clock-report-run part-vt-final-run \
        reset-x reset-x-rtl ci-reset-x flat-timing flat-timing-parasitics bus-tracks \
        part-sdc-run part-floorplan-run part-check-run part-check-floorplan-run \
        part-check-placed-run part-check-vt-run part-early part-clean \
        ci ci-part-function ci-top-function ci-part-flow ci-part-check \
        ci-part-early ci-top-early FORCE

all: part-place part-check

.PHONY: signoff part-signoff top-signoff handoff

# ----------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------
MACRO_LIB        := $(BUILD)/views/fakeregfile_128x64.lib
MACRO_FAST_LIB   := $(BUILD)/views/fakeregfile_128x64_fast.lib
MACRO_KIT_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

views: $(MACRO_LIB) $(MACRO_FAST_LIB)

$(MACRO_LIB): $(STAMPS)/views.hash
	tclsh scripts/macro_liberty.tcl $(MACRO_KIT_LIB) $@

$(MACRO_FAST_LIB): $(STAMPS)/views.hash
	tclsh scripts/macro_liberty.tcl $(MACRO_KIT_LIB) $@ fakeregfile_128x64_fast

# ----------------------------------------------------------------------
# Partition flow
# ----------------------------------------------------------------------
PART_WORK        := $(BUILD)/sdf_part
PART_RESULTS     := $(PART_WORK)/results/asap7/sdf_part/base
PART_REPORTS     := $(PART_WORK)/reports/asap7/sdf_part/base
PART_RTL         := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/sdf_part.json)
PART_MODES       := implementation func shift

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 has no scan twin. SDF* stays usable so that repair can size the
# scan flops that scan_swap.tcl puts in.
PART_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/sdf_part/config.mk \
    WORK_HOME=$(PART_WORK) \
    PROJECT_ROOT=$(PROJECT_ROOT) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS="$(PART_DONT_USE)"

part-synth:     $(PART_RESULTS)/1_synth.odb
part-sdc:       $(PART_REPORTS)/sdc_check.ok
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place:     $(PART_RESULTS)/3_place.odb
part-cts:       $(PART_RESULTS)/4_cts.odb
part-route:     $(PART_RESULTS)/5_route.odb
part-final:     $(PART_RESULTS)/6_final.gds

$(PART_RESULTS)/1_synth.odb: $(STAMPS)/part-synth.hash $(MACRO_LIB) $(MACRO_FAST_LIB)
	$(PART_ORFS) clean_synth
	$(PART_ORFS) synth
	$(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=1_vt_share \
	    VT_SHARE_DB=$(PART_RESULTS)/1_synth.odb run

$(PART_REPORTS)/sdc_check.ok: $(PART_RESULTS)/1_synth.odb $(STAMPS)/part-floorplan.hash
	$(MAKE) --no-print-directory part-sdc-run
	touch $@

$(PART_RESULTS)/2_floorplan.odb: $(STAMPS)/part-floorplan.hash $(PART_REPORTS)/sdc_check.ok
	$(MAKE) --no-print-directory part-floorplan-run

$(PART_RESULTS)/3_place.odb: $(STAMPS)/part-place.hash $(PART_RESULTS)/2_floorplan.odb
	$(PART_ORFS) clean_place
	$(PART_ORFS) do-place

$(PART_RESULTS)/4_cts.odb: $(STAMPS)/part-cts.hash $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) clean_cts
	$(PART_ORFS) do-cts

$(PART_RESULTS)/5_route.odb: $(STAMPS)/part-route.hash $(PART_RESULTS)/4_cts.odb
	$(PART_ORFS) clean_route
	$(PART_ORFS) do-route
	$(MAKE) --no-print-directory part-eco-run

# The ECO patches the routed database in place, before the finishing
# stage reads it.
part-eco-run:
	$(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/part_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_DB=$(PART_RESULTS)/5_route.odb run

# The commit of the checkout is kept beside the final database for the
# hand-off manifest.
$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/5_route.odb
	rm -f $(PART_RESULTS)/6_final.commit
	$(PART_ORFS) clean_finish
	$(PART_ORFS) do-finish
	$(PART_ORFS) do-gds
	(git -C $(PROJECT_ROOT) describe --always --dirty --abbrev=12 2>/dev/null || echo unknown) > $(PART_RESULTS)/6_final.commit

# The -run targets redo one step on what is already built, without
# looking at dependencies.
part-sdc-run:
	for mode in $(PART_MODES); do \
	    rm -f $(PART_REPORTS)/sdc_check_$$mode.ok; \
	    $(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/sdc_check.tcl \
	        RUN_LOG_NAME_STEM=1_sdc_check_$$mode SIGNOFF_MODE=$$mode run || exit 1; \
	    test -f $(PART_REPORTS)/sdc_check_$$mode.ok || exit 1; \
	done

part-floorplan-run:
	$(PART_ORFS) clean_floorplan
	$(PART_ORFS) do-floorplan

# ----------------------------------------------------------------------
# Partition checks
# ----------------------------------------------------------------------
# The project's own floorplan and scan check, and the SLVT share, on the
# floorplan and placed databases with the flow's settings. Every check
# runs, and the target then fails if any of them failed.
part-check: $(PART_REPORTS)/floorplan_check.ok

$(PART_REPORTS)/floorplan_check.ok: $(PART_RESULTS)/3_place.odb $(STAMPS)/part-check.hash
	rm -f $@
	$(MAKE) --no-print-directory part-check-run
	touch $@

part-check-run:
	$(MAKE) --no-print-directory -k part-check-floorplan-run part-check-placed-run part-check-vt-run

part-check-floorplan-run:
	rm -f $(PART_REPORTS)/floorplan_check_floorplan.pass
	-$(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=2_floorplan_check \
	    CHECK_DB=$(PART_RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan \
	    CHECK_MARK=$(PART_REPORTS)/floorplan_check_floorplan.pass run
	test -f $(PART_REPORTS)/floorplan_check_floorplan.pass

part-check-placed-run:
	rm -f $(PART_REPORTS)/floorplan_check_placed.pass
	-$(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=3_floorplan_check \
	    CHECK_DB=$(PART_RESULTS)/3_place.odb CHECK_STAGE=placed \
	    CHECK_MARK=$(PART_REPORTS)/floorplan_check_placed.pass run
	test -f $(PART_REPORTS)/floorplan_check_placed.pass

part-check-vt-run:
	rm -f $(PART_REPORTS)/vt_share.pass
	-$(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=3_vt_share \
	    VT_SHARE_DB=$(PART_RESULTS)/3_place.odb CHECK_MARK=$(PART_REPORTS)/vt_share.pass run
	test -f $(PART_REPORTS)/vt_share.pass

# ----------------------------------------------------------------------
# Partition checks on the final layout
# ----------------------------------------------------------------------
# What the sign-off command does not measure: the scan chains shifted in
# simulation, the clock tree's insertion delay and skew at both corners,
# and the VT mix with the tree in.
PART_SCAN_NETLIST ?= $(PART_RESULTS)/6_final.v
PART_CLOCK_DB     ?= $(PART_RESULTS)/6_final.odb
PART_CLOCK_SPEF   ?= $(PART_RESULTS)/6_final.spef
SCAN_LIBERTY      := --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/*_LVT_SS_*' \
                     --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SLVT_SS_*' \
                     --liberty $(MACRO_LIB) --model views/fakeregfile_128x64.sv

part-final-checks:
	$(MAKE) --no-print-directory -k part-scan-run part-clock-report-run part-vt-final-run

part-scan-run: $(MACRO_LIB)
	python3 scripts/scan_shift_sim.py --top sdf_part --balanced 0-3 \
	    --stitch-log $(PART_WORK)/logs/asap7/sdf_part/base/3_3_place_gp.log $(SCAN_LIBERTY) \
	    --jobs $(NUM_CORES) --work $(BUILD)/scan/sdf_part $(PART_SCAN_NETLIST)

part-clock-report-run:
	for corner in slow fast; do \
	    $(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report_$$corner \
	        CORNERS=$$corner CLOCK_DB=$(abspath $(PART_CLOCK_DB)) CLOCK_SPEF=$(abspath $(PART_CLOCK_SPEF)) run || exit 1; \
	done

part-vt-final-run:
	rm -f $(PART_REPORTS)/vt_share_final.pass
	-$(PART_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=6_vt_share \
	    VT_SHARE_DB=$(PART_RESULTS)/6_final.odb CHECK_MARK=$(PART_REPORTS)/vt_share_final.pass run
	test -f $(PART_REPORTS)/vt_share_final.pass

# ----------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------
# Icarus Verilog on the RTL and on the synthesized and final netlists of
# both levels: no control output may be unknown after reset.
reset-x-rtl:
	python3 scripts/reset_x_check.py --level rtl --work $(BUILD)/reset_x_rtl

reset-x:
	python3 scripts/reset_x_check.py --jobs 2 --work $(BUILD)/reset_x

# ----------------------------------------------------------------------
# Flat timing and bus tracks
# ----------------------------------------------------------------------
# Both final netlists in one sta session a corner, with every copy of the
# partition read with its own SPEF, and the top's wires counted across the
# cuts of the bus plan.
flat-timing:
	tclsh scripts/flat_timing.tcl $(BUILD)/flat_timing
	grep -Eq '^slow\.result +PASS$$' $(BUILD)/flat_timing/summary.txt
	grep -Eq '^fast\.result +PASS$$' $(BUILD)/flat_timing/summary.txt

# The parasitics that flat timing reads, at the slow corner alone: every
# loaded net of both levels must have them, whatever the slack. The check
# is silent, so that its message shows only when it fails.
flat-timing-parasitics:
	-tclsh scripts/flat_timing.tcl $(BUILD)/flat_timing_parasitics --corner slow
	@grep -Eq '^slow\.unannotated_loaded_nets +0$$' $(BUILD)/flat_timing_parasitics/summary.txt || \
	    { echo "flat_timing: loaded nets lack parasitics"; exit 1; }

bus-tracks:
	python3 scripts/bus_tracks.py $(TOP_RESULTS)/6_final.def --output $(BUILD)/bus_tracks/tracks.txt

part-early: $(PART_RESULTS)/3_place.odb
	signoff run signoff/sdf_part.toml --early $(PART_RESULTS)/3_place.odb

part-clean:
	rm -rf $(PART_WORK) $(STAMPS)/part-*.hash

# ----------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------
# config.mk is arranged by stage under ruled titles, and each stage hashes
# only its own sections, so that a placement setting does not rerun
# synthesis. Everything outside the later stages' sections counts for
# synthesis.
PART_CONFIG       := flow/sdf_part/config.mk
LATER_SECTIONS    := Floorplan|Power grid|Placement|Clock tree and repair|Routing
TOOL_VERSIONS      = $(shell { yosys -V; openroad -version; } 2>/dev/null)

config_sections = awk -v want='$(1)' -v invert='$(2)' ' \
    /^\# -+$$/ { rule++; next } \
    rule % 2 == 1 && /^\# / { title = substr($$0, 3); next } \
    { hit = title ~ ("^(" want ")$$"); if (invert ? !hit : hit) print }' $(PART_CONFIG)

HASH_views          = scripts/macro_liberty.tcl $(MACRO_KIT_LIB)
HASH_part-synth     = $(STAMPS)/views.hash designs/sdf_part.json $(PART_RTL) \
                      constraints/sdf_part.sdc scripts/vt_share.tcl
HASH_part-floorplan = $(STAMPS)/part-synth.hash flow/scripts/sdc_check.tcl flow/scripts/part_pins.tcl \
                      flow/scripts/scan_swap.tcl flow/scripts/part_macros.tcl \
                      flow/scripts/part_pdn.tcl flow/scripts/supply_check.tcl
HASH_part-place     = $(STAMPS)/part-floorplan.hash flow/scripts/post_global_place.tcl \
                      flow/scripts/scan_stitch.tcl flow/scripts/timing_check.tcl \
                      flow/scripts/part_reports.tcl flow/scripts/post_detail_place.tcl
HASH_part-cts       = $(STAMPS)/part-place.hash flow/scripts/pre_cts.tcl flow/scripts/sram_clocks.tcl \
                      flow/scripts/post_cts_sdc.tcl
HASH_part-route     = $(STAMPS)/part-cts.hash flow/scripts/post_global_route.tcl flow/scripts/part_eco.tcl
HASH_part-check     = $(STAMPS)/part-place.hash scripts/floorplan_check.tcl scripts/vt_share.tcl

SETTINGS_part-synth     = $(call config_sections,$(LATER_SECTIONS),1); echo '$(PART_DONT_USE) $(TOOL_VERSIONS)'
SETTINGS_part-floorplan = $(call config_sections,Floorplan|Power grid,0)
SETTINGS_part-place     = $(call config_sections,Placement,0)
SETTINGS_part-cts       = $(call config_sections,Clock tree and repair,0)
SETTINGS_part-route     = $(call config_sections,Routing,0)

$(STAMPS)/part-synth.hash: $(STAMPS)/views.hash
$(STAMPS)/part-floorplan.hash: $(STAMPS)/part-synth.hash
$(STAMPS)/part-place.hash: $(STAMPS)/part-floorplan.hash
$(STAMPS)/part-cts.hash: $(STAMPS)/part-place.hash
$(STAMPS)/part-route.hash: $(STAMPS)/part-cts.hash
$(STAMPS)/part-check.hash: $(STAMPS)/part-place.hash

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_$*); $(or $(SETTINGS_$*),true); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

FORCE:

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Both levels from a clean checkout to GDS, ECOs included, the sign-off
# command on each and the project's own checks. The partition's flow runs
# alone on PART_FLOW_CORES, the thread count of its signed-off run
# part_route_5, so that it repeats that run. Its sign-off and checks then run on
# PART_CORES beside the top's flow on TOP_CORES, and the top's sign-off on
# TOP_CORES beside the checks of both levels' final layouts on PART_CORES.
# Each step records PASS or FAIL with its log under build/signoff_steps. A
# step runs even when one before it failed, unless it needs that one's
# result, and the target fails if any step failed.
PART_CORES    ?= 3
TOP_CORES     ?= 11
PART_FLOW_CORES ?= 6
SIGNOFF_LOG   := $(BUILD)/signoff_steps
SIGNOFF_STEPS := part-flow part-signoff part-final-checks top-flow top-hold-eco bus-tracks top-signoff \
                 flat-timing top-final-checks top-stream-latency reset-x

# A sign-off step passes on SIGNOFF PASS alone, since OPEN exits with 0 too.
signoff_verdict = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    $(BUILD)/signoff/$(1)/report.json

# One line, so that make -n runs the sub-make and shows its plan in the
# step's log.
define signoff_step
	@mkdir -p $(SIGNOFF_LOG); echo "signoff: $(1) started $$(date '+%F %T')"; \
	if ( $(2) ) > $(SIGNOFF_LOG)/$(1).log 2>&1; then echo PASS > $(SIGNOFF_LOG)/$(1).result; \
	else echo FAIL > $(SIGNOFF_LOG)/$(1).result; fi; \
	echo "signoff: $(1) $$(cat $(SIGNOFF_LOG)/$(1).result) $$(date '+%F %T')"
endef

# Steps whose databases later steps read stop them when they fail.
define signoff_needed
	@test "$$(cat $(SIGNOFF_LOG)/$(1).result 2>/dev/null)" = PASS
endef

signoff:
	rm -rf $(SIGNOFF_LOG)
	-$(MAKE) --no-print-directory -k -j2 $(addprefix signoff-,$(SIGNOFF_STEPS))
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    result=$$(cat $(SIGNOFF_LOG)/$$step.result 2>/dev/null || echo "NOT RUN"); \
	    echo "signoff: $$result $$step"; \
	    if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed or not run"; \
	test $$failed -eq 0

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))

# Partition
signoff-part-flow:
	$(call signoff_step,part-flow,$(MAKE) --no-print-directory -j1 part-final NUM_CORES=$(PART_FLOW_CORES))
	$(call signoff_needed,part-flow)

signoff-part-signoff: signoff-part-flow
	$(call signoff_step,part-signoff,signoff run signoff/sdf_part.toml -j $(PART_CORES) --record \
	    --out $(BUILD)/signoff/sdf_part && $(call signoff_verdict,sdf_part))

signoff-part-final-checks: signoff-part-signoff
	$(call signoff_step,part-final-checks,$(MAKE) --no-print-directory -j1 part-final-checks NUM_CORES=$(PART_CORES))

# Top, from views of the partition's final database. The top's sign-off
# follows the partition's, which its levels check reads, and both record
# into the same runs/signoff.csv. The bus-track count runs first, so that
# a failing count, which also makes the track fault of the top's sign-off
# error, shows before that run.
signoff-top-flow: signoff-part-flow
	$(call signoff_step,top-flow,$(MAKE) --no-print-directory -j1 top-final TOP_CORES=$(TOP_CORES))
	$(call signoff_needed,top-flow)

# The hold ECO on the final database (flow/top.mk) buffers what the routed
# ECO left under its margin, timed on the final SPEF. In run release_2 the
# routed ECO left two scan inputs between sorter branches at -11.2 and
# -2.3 ps at the fast corner.
signoff-top-hold-eco: signoff-top-flow
	$(call signoff_step,top-hold-eco,$(MAKE) --no-print-directory -j1 top-hold-eco TOP_CORES=$(TOP_CORES))
	$(call signoff_needed,top-hold-eco)

signoff-bus-tracks: signoff-top-hold-eco
	$(call signoff_step,bus-tracks,$(MAKE) --no-print-directory -j1 bus-tracks)

signoff-top-signoff: signoff-bus-tracks signoff-part-signoff signoff-part-final-checks
	$(call signoff_step,top-signoff,signoff run signoff/sdf_top.toml -j $(TOP_CORES) --record \
	    --out $(BUILD)/signoff/sdf_top && $(call signoff_verdict,sdf_top))

# Checks of both final layouts, one after another beside the top's
# sign-off
signoff-flat-timing: signoff-top-hold-eco signoff-part-final-checks
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory -j1 flat-timing)

signoff-top-final-checks: signoff-flat-timing
	$(call signoff_step,top-final-checks,$(MAKE) --no-print-directory -j1 top-final-checks TOP_CORES=$(PART_CORES))

signoff-top-stream-latency: signoff-top-final-checks
	$(call signoff_step,top-stream-latency,$(MAKE) --no-print-directory -j1 top-stream-latency-run)

signoff-reset-x: signoff-top-stream-latency
	$(call signoff_step,reset-x,$(MAKE) --no-print-directory -j1 reset-x)

# Each level alone, on what is built
part-signoff: part-final
	signoff run signoff/sdf_part.toml -j $(PART_CORES) --record --out $(BUILD)/signoff/sdf_part

top-signoff: part-final top-final
	signoff run signoff/sdf_top.toml -j $(TOP_CORES) --record --out $(BUILD)/signoff/sdf_top

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# Views of both levels from the signed-off databases into build/handoff,
# with a manifest. No flow stage runs, and a missing input stops it.
handoff:
	tclsh scripts/handoff.tcl $(BUILD)/handoff --cores $(NUM_CORES)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# Independent steps run in parallel. Each records PASS or FAIL with its
# log under build/ci, and the summary fails when any step failed.
CI_OUT             := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench
# Both levels run the same bench in place, so coverage and mutants run once,
# at the top.
CI_TOP_CHECKS      ?= lock,design,bench,coverage,mutants
CI_STEPS           := part-function top-function part-flow part-check part-early top-early reset-x

define ci_step
	@mkdir -p $(CI_OUT)
	@echo "ci: $(1) started"
	@if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then echo PASS > $(CI_OUT)/$(1).result; \
	 else echo FAIL > $(CI_OUT)/$(1).result; fi
	@echo "ci: $(1) $$(cat $(CI_OUT)/$(1).result)"
endef

ci:
	rm -rf $(CI_OUT)
	$(MAKE) --no-print-directory -j4 $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    result=$$(cat $(CI_OUT)/$$step.result 2>/dev/null || echo FAIL); \
	    echo "ci: $$result $$step"; \
	    if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	        tail -n 40 $(CI_OUT)/$$step.log 2>/dev/null; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-part-function:
	$(call ci_step,part-function,signoff run signoff/sdf_part.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/signoff-part-function)

ci-top-function:
	$(call ci_step,top-function,test -f signoff/sdf_top.toml && \
	    signoff run signoff/sdf_top.toml --only $(CI_TOP_CHECKS) --out $(CI_OUT)/signoff-top-function)

ci-reset-x:
	$(call ci_step,reset-x,$(MAKE) --no-print-directory reset-x-rtl)

ci-part-flow:
	$(call ci_step,part-flow,$(MAKE) --no-print-directory part-place)

ci-part-check: ci-part-flow
	$(call ci_step,part-check,$(MAKE) --no-print-directory part-check-run)

ci-part-early: ci-part-flow
	$(call ci_step,part-early,signoff run signoff/sdf_part.toml --early $(PART_RESULTS)/3_place.odb \
	    --out $(CI_OUT)/signoff-part-early)

# The top's synthesis leaves the partitions as black boxes. In CI it
# reads the estimated partition views, so that it never waits for, or
# rebuilds, the partition's placement that runs beside it. It works in a
# folder of its own: in the top's build folder, a synthesis from the
# estimate made the flow place the top again on its next run.
CI_TOP_WORK := $(CI_OUT)/sdf_top
ci-top-early:
	$(call ci_step,top-early,test -f signoff/sdf_top.toml && \
	    $(MAKE) --no-print-directory top-synth TOP_WORK=$(CI_TOP_WORK) TOP_PART_VIEWS=$(CI_TOP_WORK)/estimate TOP_CORES=3 && \
	    signoff run signoff/sdf_top.toml --early $(CI_TOP_WORK)/results/asap7/sdf_top/base/1_2_yosys.v \
	    --out $(CI_OUT)/signoff-top-early)

-include flow/top.mk
