# Slice hand-off views, and the top's layout through placement

TOP_DIR := $(BUILD)/stats_engine
SLICE_VIEW_DIR := $(BUILD)/stats_slice/abstract
TOP_NETLIST ?= $(SYNTH_DIR)/stats_engine/synth.v

# The slice's database that the views are written from. The top's routed stages and the
# full sign-off take the finished slice, whose abstract shows its own M6 shapes. Every
# other goal takes it too once it exists, so that the one folder of views does not
# change source from goal to goal. A fresh checkout (CI) places the top on the placed
# slice.
TOP_ROUTED_GOALS := clock-top route-top finish-top gds-top top-route-check signoff
ifneq ($(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)),)
SLICE_ABSTRACT_SOURCE ?= finish
endif
SLICE_ABSTRACT_SOURCE ?= $(if $(wildcard $(BUILD)/stats_slice/finish/stats_slice.odb),finish,place)
SLICE_ABSTRACT_DB := $(BUILD)/stats_slice/$(SLICE_ABSTRACT_SOURCE)/stats_slice.odb

# Slice views
$(SLICE_VIEW_DIR)/inputs.sha: $(SLICE_ABSTRACT_DB) FORCE
	$(call content_stamp,$@,flow/stats_slice/abstract.tcl flow/lib/stage.tcl tools/pnr_top_stage.tcl \
		constraints/stats_slice_func.sdc $(SLICE_ABSTRACT_DB),"$(TOP_LAYOUT_TOOL)" $(SLICE_ABSTRACT_SOURCE))

$(SLICE_VIEW_DIR)/stats_slice.lef: export ABSTRACT_SOURCE := $(SLICE_ABSTRACT_SOURCE)
$(SLICE_VIEW_DIR)/stats_slice.lef: export ABSTRACT_VIEW := lef
$(SLICE_VIEW_DIR)/stats_slice.lef: $(SLICE_VIEW_DIR)/inputs.sha
	$(call top_layout_run,flow/stats_slice/abstract.tcl,placement,$(SLICE_VIEW_DIR)/lef.log,4)

# One session a corner, since several corners loaded together give every view the slow
# clock to output.
SLICE_VIEW_CORNERS := slow typical fast
SLICE_TIMING_VIEWS := $(foreach view,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_DIR)/stats_slice_$(view).lib)

# $(call slice_timing_view,VIEW)
define slice_timing_view
$(SLICE_VIEW_DIR)/stats_slice_$(1).lib: export ABSTRACT_SOURCE := $(SLICE_ABSTRACT_SOURCE)
$(SLICE_VIEW_DIR)/stats_slice_$(1).lib: export ABSTRACT_VIEW := $(1)
$(SLICE_VIEW_DIR)/stats_slice_$(1).lib: $(SLICE_VIEW_DIR)/inputs.sha
	$$(call top_layout_run,flow/stats_slice/abstract.tcl,clocked timed,$(SLICE_VIEW_DIR)/$(1).log,4)
endef
$(foreach view,$(SLICE_VIEW_CORNERS),$(eval $(call slice_timing_view,$(view))))

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEW_DIR)/stats_slice.lef $(SLICE_TIMING_VIEWS)

# Top stages
# Each stage runs again only when the content of its inputs changes: its script, the
# shared settings, the constraints, the dont-use lists, the slice's timing view and the
# database of the stage before it.
TOP_COMMON_INPUTS := flow/stats_engine/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl tools/pnr_top_stage.tcl \
	$(TOP_SDC) $(BUILD)/lib/restricted_dont_use.txt $(BUILD)/lib/flow_dont_use.txt $(SLICE_VIEW_DIR)/stats_slice_slow.lib

# $(call top_stage,STAGE,CHECKS,INPUTS,THREADS)
define top_stage
$(TOP_DIR)/$(1)/inputs.sha: $(TOP_COMMON_INPUTS) $(3) FORCE
	$$(call content_stamp,$$@,flow/stats_engine/$(1).tcl $(TOP_COMMON_INPUTS) $(3),"$(TOP_LAYOUT_TOOL)" $(TOP_NETLIST) $(4))

$(TOP_DIR)/$(1)/stats_engine.odb: $(TOP_DIR)/$(1)/inputs.sha
	$$(call top_layout_run,flow/stats_engine/$(1).tcl,$(2),$(TOP_DIR)/$(1)/$(1).log,$(4))
endef

$(TOP_DIR)/floorplan/stats_engine.odb: export TOP_NETLIST := $(TOP_NETLIST)
$(eval $(call top_stage,floorplan,clocked timed,$(TOP_NETLIST) $(SLICE_VIEW_DIR)/stats_slice.lef,4))
$(eval $(call top_stage,grid,power_grid clocked timed,$(TOP_DIR)/floorplan/stats_engine.odb,4))
$(eval $(call top_stage,pins,power_grid clocked timed,$(TOP_DIR)/grid/stats_engine.odb,4))
# Cells stand off the rows until legalization, so the grid is checked one stage later.
$(eval $(call top_stage,global_place,clocked timed,$(TOP_DIR)/pins/stats_engine.odb,$(TOP_PLACE_THREADS)))
$(eval $(call top_stage,place,placement power_grid clocked timed,$(TOP_DIR)/global_place/stats_engine.odb,$(TOP_PLACE_THREADS)))

$(TOP_DIR)/place/stats_engine.png: $(TOP_DIR)/place/stats_engine.odb flow/stats_engine/picture.tcl flow/lib/picture_view.tcl
	$(call top_picture,$(TOP_DIR)/place/stats_engine.def,$@)

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/floorplan/stats_engine.odb
place-top: $(TOP_DIR)/place/stats_engine.odb $(TOP_DIR)/place/stats_engine.png

# Floorplan targets of the placed top, and the check on a floorplan that misses them
.PHONY: top-floorplan-check test-top-floorplan-check
top-floorplan-check: $(TOP_DIR)/place/stats_engine.odb $(SLICE_VIEW_DIR)/stats_slice.lef
	$(call top_floorplan_check,$(TOP_DIR)/place/stats_engine.def,$(TOP_DIR)/place/stats_engine.guide,$(TOP_DIR)/floorplan_check.log)

test-top-floorplan-check: $(SLICE_VIEW_DIR)/stats_slice.lef
	@mkdir -p $(CHECK_DIR)
	$(call expect_fail,$(call top_floorplan_check_command,tests/cases/top_floorplan_bad.def,tests/cases/top_floorplan_bad.guide),a top floorplan that misses its targets)
	$(call expect_fail,$(call top_floorplan_check_command,tests/cases/top_floorplan_bad.def,tests/cases/missing.guide),a top floorplan without its routing guides)
	@if $(call top_floorplan_check_command,tests/cases/top_route_astray.def,tests/cases/top_floorplan_bad.guide) > $(CHECK_DIR)/astray.log 2>&1; \
		then echo "FAIL: accepted a top wire on a slice's own M6 track"; exit 1; fi
	@grep -q "M6 shapes of the top's wires off its reserved tracks" $(CHECK_DIR)/astray.log \
		|| { tail -5 $(CHECK_DIR)/astray.log; echo "FAIL: the check missed the top wire on a slice's own M6 track"; exit 1; }
	@echo "ok: rejected a top wire on a slice's own M6 track"

# Constraints and taps of the placed top
.PHONY: early-top
early-top: $(TOP_DIR)/place/stats_engine.odb $(SLICE_VIEW_DIR)/stats_slice.lef $(SLICE_TIMING_VIEWS)
	signoff run signoff/stats_engine.toml --early $(TOP_DIR)/place/stats_engine.def --out $(TOP_DIR)/early

# Clock tree and later stages, timed at the slow and fast corners
# Routing also waits for the routed slice's abstract, whose M6 shapes keep the top's
# wires on the reserved tracks. The route stage fails before detailed routing while the
# abstract has none, or while global-route timing is more than 2% short.
TOP_TIMED_INPUTS := $(SLICE_VIEW_DIR)/stats_slice_fast.lib
TOP_ROUTED_CHECKS := placement power_grid clocked timed routed route_violations
$(eval $(call top_stage,clock,placement power_grid clocked timed,$(TOP_DIR)/place/stats_engine.odb $(TOP_TIMED_INPUTS),$(TOP_LAYOUT_THREADS)))
$(eval $(call top_stage,route,$(TOP_ROUTED_CHECKS),$(TOP_DIR)/clock/stats_engine.odb $(TOP_TIMED_INPUTS) $(SLICE_VIEW_DIR)/stats_slice.lef,$(TOP_LAYOUT_THREADS)))
$(eval $(call top_stage,eco,$(TOP_ROUTED_CHECKS),$(TOP_DIR)/route/stats_engine.odb $(TOP_TIMED_INPUTS),$(TOP_LAYOUT_THREADS)))

# The finish stage writes the hand-off database, netlists and parasitics under final/.
$(TOP_DIR)/final/inputs.sha: $(TOP_COMMON_INPUTS) $(TOP_DIR)/eco/stats_engine.odb $(TOP_TIMED_INPUTS) FORCE
	$(call content_stamp,$@,flow/stats_engine/finish.tcl $(TOP_COMMON_INPUTS) $(TOP_DIR)/eco/stats_engine.odb $(TOP_TIMED_INPUTS),"$(TOP_LAYOUT_TOOL)" $(TOP_NETLIST) $(TOP_LAYOUT_THREADS))

$(TOP_DIR)/final/stats_engine.odb: $(TOP_DIR)/final/inputs.sha
	$(call top_layout_run,flow/stats_engine/finish.tcl,$(TOP_ROUTED_CHECKS),$(TOP_DIR)/final/finish.log,$(TOP_LAYOUT_THREADS))

# GDS: the top with the kit's cells, then the four slices merged in by KLayout
SLICE_GDS := $(BUILD)/stats_slice/finish/stats_slice.gds
$(TOP_DIR)/final/stats_engine.gds: $(TOP_DIR)/final/stats_engine_cells.gds $(SLICE_GDS) flow/stats_engine/merge_gds.py
	$(PYTHON_EXE) flow/stats_engine/merge_gds.py $< $(SLICE_GDS) $@

$(TOP_DIR)/final/stats_engine.png: $(TOP_DIR)/final/stats_engine.odb flow/stats_engine/picture.tcl flow/lib/picture_view.tcl
	$(call top_picture,$(TOP_DIR)/final/stats_engine.def,$@)

$(TOP_DIR)/global_route/congestion.png: $(TOP_DIR)/route/stats_engine.odb flow/lib/congestion_picture.tcl flow/lib/picture_view.tcl
	$(call congestion_picture,$(TOP_DIR)/global_route/stats_engine.def,$@)

# Placement, routed and congestion pictures of both levels, for the run records
.PHONY: pictures
pictures: $(SLICE_DIR)/place/stats_slice.png $(SLICE_DIR)/finish/stats_slice.png $(SLICE_DIR)/clock/congestion.png \
	$(TOP_DIR)/place/stats_engine.png $(TOP_DIR)/final/stats_engine.png $(TOP_DIR)/global_route/congestion.png

.PHONY: clock-top route-top finish-top gds-top
clock-top: $(TOP_DIR)/clock/stats_engine.odb
route-top: $(TOP_DIR)/route/stats_engine.odb
finish-top: $(TOP_DIR)/final/stats_engine.odb $(TOP_DIR)/final/stats_engine.png
gds-top: $(TOP_DIR)/final/stats_engine.gds

# Reserved M6 tracks and layer use of the routed top
.PHONY: top-route-check
top-route-check: $(TOP_DIR)/final/stats_engine.odb
	$(call top_floorplan_check,$(TOP_DIR)/final/stats_engine.def,$(TOP_DIR)/global_route/stats_engine.guide,$(TOP_DIR)/final/floorplan_check.log)

# IR-drop feed points of the top: the chip's bumps over its M9 straps
.PHONY: top-power-sources
top-power-sources: $(TOP_DIR)/grid/stats_engine.odb
	python3 flow/stats_engine/power_sources.py --def $(TOP_DIR)/grid/stats_engine.def --out signoff/stats_engine_power.toml
