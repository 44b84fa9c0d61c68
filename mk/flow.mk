# Layout of the slice through placement, its floorplan check and the early sign-off run

SLICE_DIR := $(BUILD)/stats_slice
SLICE_NETLIST ?= $(BUILD)/synth/stats_slice/synth.v
export SLICE_NETLIST
SLICE_COMMON := flow/stats_slice/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl tools/pnr_stage.tcl \
	constraints/stats_slice_func.sdc $(BUILD)/lib/restricted_dont_use.txt $(BUILD)/lib/flow_dont_use.txt

# Rewrites STAMP only when the digest of FILES and TEXT changes, so that a stage runs
# again only when the content of its inputs changed, whatever their dates.
# $(call layout_stamp,STAMP,FILES,TEXT)
define layout_stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' $(3); sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Stages, each from the database of the one before
$(SLICE_DIR)/floorplan/inputs.sha: $(SLICE_NETLIST) $(BUILD)/lib/dont_use.txt FORCE
	$(call layout_stamp,$@,$(SLICE_COMMON) flow/stats_slice/floorplan.tcl $(SLICE_NETLIST),"$(LAYOUT_TOOL)")

$(SLICE_DIR)/grid/inputs.sha: $(SLICE_DIR)/floorplan/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_COMMON) flow/stats_slice/grid.tcl $<,"$(LAYOUT_TOOL)")

$(SLICE_DIR)/pins/inputs.sha: $(SLICE_DIR)/grid/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_COMMON) flow/stats_slice/pins.tcl $<,"$(LAYOUT_TOOL)")

$(SLICE_DIR)/global_place/inputs.sha: $(SLICE_DIR)/pins/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_COMMON) flow/stats_slice/global_place.tcl $<,"$(LAYOUT_TOOL)" $(PLACE_THREADS))

$(SLICE_DIR)/place/inputs.sha: $(SLICE_DIR)/global_place/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_COMMON) flow/stats_slice/place.tcl $<,"$(LAYOUT_TOOL)" $(PLACE_THREADS))

$(SLICE_DIR)/floorplan/stats_slice.odb: $(SLICE_DIR)/floorplan/inputs.sha
	$(call layout_stage,stats_slice,floorplan,$(LAYOUT_THREADS))

$(SLICE_DIR)/grid/stats_slice.odb: $(SLICE_DIR)/grid/inputs.sha
	$(call layout_stage,stats_slice,grid,$(LAYOUT_THREADS))

$(SLICE_DIR)/pins/stats_slice.odb: $(SLICE_DIR)/pins/inputs.sha
	$(call layout_stage,stats_slice,pins,$(LAYOUT_THREADS))

$(SLICE_DIR)/global_place/stats_slice.odb: $(SLICE_DIR)/global_place/inputs.sha
	$(call layout_stage,stats_slice,global_place,$(PLACE_THREADS))

$(SLICE_DIR)/place/stats_slice.odb: $(SLICE_DIR)/place/inputs.sha
	$(call layout_stage,stats_slice,place,$(PLACE_THREADS))

$(SLICE_DIR)/place/stats_slice.png: $(SLICE_DIR)/place/stats_slice.odb flow/lib/picture.tcl flow/lib/picture_view.tcl
	$(call layout_picture,$(SLICE_DIR)/place/stats_slice.def,$@)

.PHONY: global-place-slice place-slice
global-place-slice: $(SLICE_DIR)/global_place/stats_slice.odb
place-slice: $(SLICE_DIR)/place/stats_slice.odb $(SLICE_DIR)/place/stats_slice.png

# Floorplan and scan targets on the routed slice, and the check itself on bad inputs
.PHONY: floorplan-check test-floorplan-check
floorplan-check: $(SLICE_DIR)/finish/stats_slice.odb
	$(call layout_check,checks/floorplan_check.tcl,$(SLICE_DIR)/finish/stats_slice.def,$(SLICE_DIR)/finish/floorplan_check.log)

test-floorplan-check:
	@mkdir -p $(SLICE_DIR)/check_test
	@if $(MAKE) --no-print-directory floorplan-check-on CHECK_INPUT=tests/cases/floorplan_bad.def > $(SLICE_DIR)/check_test/bad.log 2>&1; \
		then cat $(SLICE_DIR)/check_test/bad.log; echo "FAIL: the floorplan check accepted tests/cases/floorplan_bad.def"; exit 1; \
		else grep -c '^MISS' $(SLICE_DIR)/check_test/bad.log | xargs echo "ok: the floorplan check rejected tests/cases/floorplan_bad.def, misses:"; fi
	@if $(MAKE) --no-print-directory floorplan-check-on CHECK_INPUT=tests/cases/floorplan_util_high.def.gz > $(SLICE_DIR)/check_test/util_high.log 2>&1; \
		then cat $(SLICE_DIR)/check_test/util_high.log; echo "FAIL: the floorplan check accepted tests/cases/floorplan_util_high.def.gz"; exit 1; \
		elif ! grep -q '^MISS utilization' $(SLICE_DIR)/check_test/util_high.log; then \
		cat $(SLICE_DIR)/check_test/util_high.log; echo "FAIL: tests/cases/floorplan_util_high.def.gz failed, but not on utilization"; exit 1; \
		else grep '^MISS utilization' $(SLICE_DIR)/check_test/util_high.log | sed 's/^/ok: the floorplan check rejected tests\/cases\/floorplan_util_high.def.gz: /'; fi
	@if $(MAKE) --no-print-directory floorplan-check-on CHECK_INPUT=$(SLICE_DIR)/finish/stats_slice.def CHECK_UTILIZATION="52.9 fifty" > $(SLICE_DIR)/check_test/bar.log 2>&1; \
		then cat $(SLICE_DIR)/check_test/bar.log; echo "FAIL: the floorplan check took a utilization bar that is no number"; exit 1; \
		else grep -m1 '^MISS' $(SLICE_DIR)/check_test/bar.log | sed 's/^/ok: the floorplan check refused a bar that is no number: /'; fi

.PHONY: floorplan-check-on
floorplan-check-on: export CHECK_UTILIZATION := $(CHECK_UTILIZATION)
floorplan-check-on:
	$(call layout_check,checks/floorplan_check.tcl,$(CHECK_INPUT),$(SLICE_DIR)/check_test/check.log)

# Constraints and taps of the placed slice, before routing
.PHONY: early-slice
early-slice: $(SLICE_DIR)/place/stats_slice.odb
	signoff run signoff/stats_slice.toml --early $(SLICE_DIR)/place/stats_slice.def --out $(SLICE_DIR)/early

# The flow's own checks, each on a bad input
.PHONY: test-layout-checks
test-layout-checks: $(SLICE_DIR)/grid/stats_slice.odb
	$(call layout_case,tests/cases/sdc_case.tcl,CASE_SDC=tests/cases/sdc_unmatched.sdc,a constraint that matches nothing)
	$(call layout_case,tests/cases/sdc_case.tcl,CASE_SDC=tests/cases/sdc_unconstrained.sdc,unconstrained endpoints)
	$(call layout_case,tests/cases/macro_overlap.tcl,,overlapping macros)
	$(call layout_case,tests/cases/supply_open.tcl,,a macro off the supply)

# Clock tree, routing, ECO and the final database, with the slow and fast corners loaded
SLICE_CORNER_COMMON := flow/lib/stage.tcl flow/lib/corners.tcl tools/pnr_stage.tcl \
	constraints/stats_slice_func.sdc $(BUILD)/lib/restricted_dont_use.txt $(BUILD)/lib/flow_dont_use.txt

$(SLICE_DIR)/clock/inputs.sha: $(SLICE_DIR)/place/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_CORNER_COMMON) flow/stats_slice/clock.tcl $<,"$(LAYOUT_TOOL)" $(ROUTE_THREADS))

$(SLICE_DIR)/route/inputs.sha: $(SLICE_DIR)/clock/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_CORNER_COMMON) flow/stats_slice/route.tcl $<,"$(LAYOUT_TOOL)" $(ROUTE_THREADS))

$(SLICE_DIR)/eco/inputs.sha: $(SLICE_DIR)/route/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_CORNER_COMMON) flow/stats_slice/eco.tcl $<,"$(LAYOUT_TOOL)" $(ROUTE_THREADS))

$(SLICE_DIR)/finish/inputs.sha: $(SLICE_DIR)/eco/stats_slice.odb FORCE
	$(call layout_stamp,$@,$(SLICE_CORNER_COMMON) flow/stats_slice/finish.tcl $<,"$(LAYOUT_TOOL)" $(ROUTE_THREADS))

$(SLICE_DIR)/clock/stats_slice.odb: $(SLICE_DIR)/clock/inputs.sha
	$(call layout_stage,stats_slice,clock,$(ROUTE_THREADS))

$(SLICE_DIR)/route/stats_slice.odb: $(SLICE_DIR)/route/inputs.sha
	$(call layout_stage,stats_slice,route,$(ROUTE_THREADS))

$(SLICE_DIR)/eco/stats_slice.odb: $(SLICE_DIR)/eco/inputs.sha
	$(call layout_stage,stats_slice,eco,$(ROUTE_THREADS))

$(SLICE_DIR)/finish/stats_slice.odb: $(SLICE_DIR)/finish/inputs.sha
	$(call layout_stage,stats_slice,finish,$(ROUTE_THREADS))

.PHONY: clock-slice route-slice finish-slice
clock-slice: $(SLICE_DIR)/clock/stats_slice.odb
route-slice: $(SLICE_DIR)/route/stats_slice.odb
finish-slice: $(SLICE_DIR)/finish/stats_slice.odb

# GDS of the final slice, with the kit's cell layouts as instances. The counter macro has
# no layout in the kit, so it stays an empty cell.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
$(SLICE_DIR)/finish/stats_slice.gds: $(SLICE_DIR)/finish/stats_slice.odb flow/lib/merge_gds.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(SLICE_DIR)/finish/stats_slice.def --top stats_slice \
		--tech $(SLICE_PLATFORM)/KLayout/asap7.lyt --lef $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,R L SL,--lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		--lef $(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef \
		$(foreach flavour,R L SL,--gds $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--allow-empty 'fake.*' --out $@

$(SLICE_DIR)/finish/stats_slice.png: $(SLICE_DIR)/finish/stats_slice.odb flow/lib/picture.tcl flow/lib/picture_view.tcl
	$(call layout_picture,$(SLICE_DIR)/finish/stats_slice.def,$@)

# Global-route congestion of the slice, routed again from the database that routing starts from
$(SLICE_DIR)/clock/congestion.png: $(SLICE_DIR)/clock/stats_slice.odb flow/lib/congestion_picture.tcl flow/lib/picture_view.tcl
	$(call congestion_picture,$(SLICE_DIR)/clock/stats_slice.def,$@)

.PHONY: slice-gds
slice-gds: $(SLICE_DIR)/finish/stats_slice.gds $(SLICE_DIR)/finish/stats_slice.png

# Feed points of the slice's IR-drop run, where the top's via stacks land on its M5
# straps: the top's M8 straps and the slice's own M5 straps, by the top's rule. Committed.
.PHONY: slice-power-sources
slice-power-sources: $(BUILD)/stats_engine/grid/stats_engine.def $(SLICE_DIR)/finish/stats_slice.odb
	python3 flow/lib/slice_power_sources.py --top-def $< --slice-def $(SLICE_DIR)/finish/stats_slice.def \
		--instance u_slice0 --out signoff/stats_slice_power.toml
