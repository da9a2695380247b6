# LANE FLOW
# OpenROAD-flow-scripts runs from the project's root. Threads are pinned, so that a run repeats exactly.
# Placement, the tree and global routing depend on the thread count, and lane run 9 took them on three
# threads. The detailed router repeats exactly at any count, so it and the stages after it take twelve.
LANE_CPUS ?= 0-2
LANE_THREADS ?= 3
LANE_ROUTE_CPUS ?= 3-14
LANE_ROUTE_THREADS ?= 12
LANE_VARIANT ?= base
LANE_WORK := $(CURDIR)/build/det_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/det_lane/$(LANE_VARIANT)
# The platform's list is replaced on the command line only. DFFHQx4 has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
lane_orfs = taskset -c $(or $(2),$(LANE_CPUS)) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/det_lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(or $(3),$(LANE_THREADS)) DONT_USE_CELLS='$(LANE_DONT_USE)'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-abstract

lane-synth:
	$(call lane_orfs,$(LANE_VARIANT)) synth

lane-floorplan:
	$(call lane_orfs,$(LANE_VARIANT)) floorplan

lane-place:
	$(call lane_orfs,$(LANE_VARIANT)) place

lane-cts:
	$(call lane_orfs,$(LANE_VARIANT)) cts

# Global route alone, where a change of placement or tree is judged before the detailed route
lane-grt:
	$(call lane_orfs,$(LANE_VARIANT)) $(LANE_RESULTS)/5_1_grt.odb

lane-route: lane-grt
	$(call lane_orfs,$(LANE_VARIANT),$(LANE_ROUTE_CPUS),$(LANE_ROUTE_THREADS)) route

lane-final: lane-route
	$(call lane_orfs,$(LANE_VARIANT),$(LANE_ROUTE_CPUS),$(LANE_ROUTE_THREADS)) finish

# One ORFS step alone, without its prerequisites (lane-step-cts, lane-step-grt, lane-step-5_2_route, ...),
# for a variant that starts from a database copied from another
lane-step-%:
	$(call lane_orfs,$(LANE_VARIANT)) do-$*

# LANE ECO
# Output port nets renamed on a final database whose port buffers were added before e86fe26 (lane run 16)
.PHONY: lane-eco-port-names

lane-eco-port-names:
	$(call lane_orfs,$(LANE_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/common/port_net_names.tcl \
	  RUN_LOG_NAME_STEM=6_eco_port_names

# LANE VIEWS
# LEF and one Liberty file a corner for the top, from the latest database unless LANE_VIEW_STAGE says.
# With several corners in one session every view would get the slow clock-to-output, so each corner is
# written in a session of its own.
LANE_VIEWS ?= $(LANE_WORK)/abstract
LANE_VIEW_STAGE ?= $(firstword $(foreach stage,6_final 4_cts 3_place 3_3_place_gp,$(if $(wildcard $(LANE_RESULTS)/$(stage).odb),$(stage))))

lane-abstract:
	@test -n "$(LANE_VIEW_STAGE)" || { echo "lane-abstract: no placed lane in $(LANE_RESULTS)"; exit 1; }
	for corner in slow fast typical; do \
	  $(call lane_orfs,$(LANE_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/det_lane/abstract.tcl CORNERS=$$corner \
	    VIEW_ODB=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb VIEW_SPEF=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).spef \
	    VIEW_TREE_BUILT=$(if $(filter 3_place 3_3_place_gp,$(LANE_VIEW_STAGE)),0,1) VIEW_DIR=$(LANE_VIEWS) \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	@echo "lane views from $(LANE_VIEW_STAGE) in $(LANE_VIEWS)"

# LANE CHECKS IN CI
# The lane runs through global placement, then each mode's constraints are read on the placed database
LANE_CI_RESULTS := $(LANE_WORK)/results/asap7/det_lane/ci
LANE_CI_LOGS := $(LANE_WORK)/logs/asap7/det_lane/ci
LANE_CI_ODB := $(LANE_CI_RESULTS)/3_3_place_gp.odb

.PHONY: lane-ci-place lane-ci-check lane-ci-early

# CI checks the placement, which need not repeat lane run 9, on eight threads
lane-ci-place lane-ci-early: LANE_CPUS = 7-14
lane-ci-place lane-ci-early: LANE_THREADS = 8

lane-ci-place:
	$(call lane_orfs,ci) $(LANE_CI_ODB)
	for mode in func:1 shift:0; do \
	  $(call lane_orfs,ci) run RUN_SCRIPT=$(CURDIR)/flow/det_lane/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$${mode%:*} \
	    CHECK_ODB=$(LANE_CI_ODB) CHECK_SDC=$(CURDIR)/constraints/det_lane_$${mode%:*}.sdc \
	    CHECK_ENDPOINTS=$${mode#*:} > /dev/null || exit 1; \
	done
	python3 flow/common/ci_verdict.py $(LANE_CI_LOGS)/ci_func.log $(LANE_CI_LOGS)/ci_shift.log

lane-ci-check:
	LANE_ODB=$(LANE_CI_ODB) LANE_CONFIG=flow/det_lane/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_lane_floorplan.tcl

lane-ci-early:
	signoff run signoff/det_lane.toml --early $(LANE_CI_ODB) -j $(LANE_THREADS)

# TOP FLOW
# The top's settings and hooks are its own (flow/det_top). It reads the lane views that lane-abstract writes.
# Top run 17 took placement, the tree and global routing on three threads
TOP_CPUS ?= 0-2
TOP_THREADS ?= 3
TOP_ROUTE_CPUS ?= 3-10
TOP_ROUTE_THREADS ?= 8
TOP_VARIANT ?= base
TOP_WORK := $(CURDIR)/build/det_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/det_top/$(TOP_VARIANT)
# 0 when the views come from a placed lane, whose registers they time from an ideal clock. Give it on the
# command line with LANE_VIEWS that were not written from LANE_VARIANT's latest database.
LANE_TREE_BUILT ?= $(if $(filter 3_place 3_3_place_gp,$(LANE_VIEW_STAGE)),0,1)
top_orfs = taskset -c $(or $(2),$(TOP_CPUS)) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/det_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(or $(3),$(TOP_THREADS)) DONT_USE_CELLS='$(LANE_DONT_USE)' TOP_FUNC_SDC=$(CURDIR)/constraints/det_top_func.sdc \
	LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_RESULTS)/6_final.gds LANE_TREE_BUILT=$(LANE_TREE_BUILT)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-ci-early

top-synth:
	$(call top_orfs,$(TOP_VARIANT)) synth

top-floorplan:
	$(call top_orfs,$(TOP_VARIANT)) floorplan

top-place:
	$(call top_orfs,$(TOP_VARIANT)) place

top-cts:
	$(call top_orfs,$(TOP_VARIANT)) cts

top-grt:
	$(call top_orfs,$(TOP_VARIANT)) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-grt
	$(call top_orfs,$(TOP_VARIANT),$(TOP_ROUTE_CPUS),$(TOP_ROUTE_THREADS)) route

top-final: lane-abstract
	$(MAKE) --no-print-directory top-route
	$(call top_orfs,$(TOP_VARIANT),$(TOP_ROUTE_CPUS),$(TOP_ROUTE_THREADS)) finish

# One ORFS step alone, without its prerequisites (top-step-cts, top-step-route, top-step-finish,
# top-step-gds). New lane views are newer than every result, so the targets above would start again
# from synthesis.
top-step-%:
	$(call top_orfs,$(TOP_VARIANT)) do-$*

# In CI the top reads lane views written from the lane's own CI placement
top-ci-early: TOP_CPUS = 7-14
top-ci-early: TOP_THREADS = 8

top-ci-early:
	$(MAKE) --no-print-directory lane-abstract LANE_VARIANT=ci
	$(call top_orfs,ci) synth
	signoff run signoff/det_top.toml --early $(TOP_WORK)/results/asap7/det_top/ci/1_2_yosys.v -D lane_views=$(LANE_VIEWS) \
	  -j $(TOP_THREADS)

# TOP CHECK
# The floorplan and scan targets on the top's final database, unless TOP_CHECK_ODB names another
TOP_CHECK_ODB ?= $(TOP_RESULTS)/6_final.odb

.PHONY: top-check

top-check:
	DB=$(TOP_CHECK_ODB) openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

# PICTURES
# The GUI leaves out cells that are drawn smaller than a pixel, so the picture is drawn large and reduced
.PHONY: lane-picture lane-route-picture top-picture

lane-picture:
	PICTURE_ODB=$(LANE_RESULTS)/3_place.odb PICTURE_PNG=$(LANE_WORK)/det_lane_place_large.png PICTURE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/common/picture.tcl
	convert $(LANE_WORK)/det_lane_place_large.png -resize 300x -colors 16 runs/det_lane_place.png

lane-route-picture:
	PICTURE_ODB=$(LANE_RESULTS)/6_final.odb PICTURE_PNG=$(LANE_WORK)/det_lane_route_large.png PICTURE_WIDTH=900 \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/common/picture.tcl
	convert $(LANE_WORK)/det_lane_route_large.png -resize 300x -colors 16 runs/det_lane_route.png

top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(TOP_WORK)/det_top_route_large.png PICTURE_WIDTH=900 \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/common/picture.tcl
	convert $(TOP_WORK)/det_top_route_large.png -resize 300x -colors 16 runs/det_top_route.png
