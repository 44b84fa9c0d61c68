# Release 3.0: the 1.2 GHz grade with gated macro clocks, a new layout of both levels on
# release 2.0's outline, pins and pin order

LP_DIR := $(BUILD)/lp
LP_SOURCE := $(LP_DIR)/source
# Release 2.1's patched copy, then release 3.0's RTL and bench patches, in order
LP_PATCHES := eco/release_3_0_rtl.patch $(wildcard eco/release_3_0_bench.patch)
LP_SLICE_DIR := $(BUILD)/stats_slice_1200_lp
LP_TOP_DIR := $(BUILD)/stats_engine_1200_lp
LP_SLICE_VIEWS := $(LP_SLICE_DIR)/abstract

# Patched copy of release 2.1's rtl/ and tb/
$(LP_SOURCE)/inputs.sha: $(ECO21_SOURCE)/applied FORCE
	$(call content_stamp,$@,$(LP_PATCHES) $(sort $(wildcard $(ECO21_SOURCE)/rtl/*.sv $(ECO21_SOURCE)/tb/*.sv)),lp-source $(LP_PATCHES))

$(LP_SOURCE)/applied: $(LP_SOURCE)/inputs.sha
	@rm -rf $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $@
	@cp -r $(ECO21_SOURCE)/rtl $(ECO21_SOURCE)/tb $(LP_SOURCE)/
	@for patch in $(LP_PATCHES); do \
		patch -s -p1 -d $(LP_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@find $(LP_SOURCE) -name '*.orig' -delete
	@touch $@
	@echo "lp: $(LP_PATCHES) applied in $(LP_SOURCE)"

.PHONY: lp-source
lp-source: $(LP_SOURCE)/applied

# Synthesis of both levels with release 2.0's script, settings and constraints
LP_RTL = $(addprefix $(LP_SOURCE)/,$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv))))
LP_SYNTH := $(LP_DIR)/synth

$(LP_SYNTH)/stats_slice/inputs.sha: $(LP_SOURCE)/applied $(BUILD)/lib/dont_use.txt FORCE
	$(call content_stamp,$@,tools/synth.tcl $(GRADE_SLICE_SDC) $(LP_RTL) $(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(SS_LIBS) $(MACRO_LIBS),$(call synth_settings,stats_slice,$(GRADE_SLICE_SDC),))

$(LP_SYNTH)/stats_slice/synth.v: RTL_FILES = $(LP_RTL)
$(LP_SYNTH)/stats_slice/synth.v: $(LP_SYNTH)/stats_slice/inputs.sha
	$(call synth_run,stats_slice,$(GRADE_SLICE_SDC),)

$(LP_SYNTH)/stats_engine/inputs.sha: $(LP_SOURCE)/applied $(BUILD)/lib/dont_use.txt FORCE
	$(call content_stamp,$@,tools/synth.tcl $(GRADE_TOP_SDC) $(LP_RTL) $(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(SS_LIBS) $(MACRO_LIBS),$(call synth_settings,stats_engine,$(GRADE_TOP_SDC),stats_slice))

$(LP_SYNTH)/stats_engine/synth.v: RTL_FILES = $(LP_RTL)
$(LP_SYNTH)/stats_engine/synth.v: $(LP_SYNTH)/stats_engine/inputs.sha
	$(call synth_run,stats_engine,$(GRADE_TOP_SDC),stats_slice)

.PHONY: lp-synth
lp-synth: $(LP_SYNTH)/stats_slice/synth.v $(LP_SYNTH)/stats_engine/synth.v

# Release 2.0's pins, shape for shape, from its pins stages
$(LP_DIR)/pins/stats_slice.tsv: $(GRADE_SLICE_DIR)/pins/stats_slice.odb flow/lib/pin_table.tcl
	@mkdir -p $(@D)
	@$(call check_layout_run,flow/lib/pin_table.tcl,PIN_DB=$< PIN_TABLE=$@,$(@D)/stats_slice.log) || { rm -f $@; tail -5 $(@D)/stats_slice.log; exit 1; }

$(LP_DIR)/pins/stats_engine.tsv: $(GRADE_TOP_DIR)/pins/stats_engine.odb flow/lib/pin_table.tcl
	@mkdir -p $(@D)
	@$(call check_layout_run,flow/lib/pin_table.tcl,PIN_DB=$< PIN_TABLE=$@,$(@D)/stats_engine.log) || { rm -f $@; tail -5 $(@D)/stats_engine.log; exit 1; }

# Slice stages. Each stage's inputs are its script, the release 2.0 and 1.0 scripts that
# it runs, the shared settings, the constraints and the database before it.
LP_SLICE_COMMON := flow/lib/low_power.tcl $(GRADE_SLICE_COMMON)

# $(call lp_slice_stage,STAGE,BEFORE,THREADS)
define lp_slice_stage
$(LP_SLICE_DIR)/$(1)/inputs.sha: $(2) FORCE
	$$(call layout_stamp,$$@,$(LP_SLICE_COMMON) flow/stats_slice_1200_lp/$(1).tcl $(wildcard flow/stats_slice_1200/$(1).tcl) $(wildcard flow/stats_slice/$(1).tcl) $(2),"$(LAYOUT_TOOL)" $(3))

$(LP_SLICE_DIR)/$(1)/stats_slice.odb: $(LP_SLICE_DIR)/$(1)/inputs.sha
	$$(call layout_stage,stats_slice_1200_lp,$(1),$(3))
endef

$(LP_SLICE_DIR)/floorplan/stats_slice.odb: export SLICE_NETLIST := $(LP_SYNTH)/stats_slice/synth.v
$(eval $(call lp_slice_stage,floorplan,$(LP_SYNTH)/stats_slice/synth.v,$(LAYOUT_THREADS)))
$(eval $(call lp_slice_stage,grid,$(LP_SLICE_DIR)/floorplan/stats_slice.odb,$(LAYOUT_THREADS)))
$(LP_SLICE_DIR)/pins/stats_slice.odb: export RELEASED_PINS := $(LP_DIR)/pins/stats_slice.tsv
$(eval $(call lp_slice_stage,pins,$(LP_SLICE_DIR)/grid/stats_slice.odb $(LP_DIR)/pins/stats_slice.tsv flow/lib/copy_pins.tcl,$(LAYOUT_THREADS)))
$(eval $(call lp_slice_stage,global_place,$(LP_SLICE_DIR)/pins/stats_slice.odb flow/lib/spares.tcl,$(PLACE_THREADS)))
$(eval $(call lp_slice_stage,place,$(LP_SLICE_DIR)/global_place/stats_slice.odb,$(PLACE_THREADS)))
$(eval $(call lp_slice_stage,clock,$(LP_SLICE_DIR)/place/stats_slice.odb,$(ROUTE_THREADS)))
$(eval $(call lp_slice_stage,route,$(LP_SLICE_DIR)/clock/stats_slice.odb,$(ROUTE_THREADS)))
$(eval $(call lp_slice_stage,eco,$(LP_SLICE_DIR)/route/stats_slice.odb,$(ROUTE_THREADS)))
$(eval $(call lp_slice_stage,finish,$(LP_SLICE_DIR)/eco/stats_slice.odb,$(ROUTE_THREADS)))

.PHONY: lp-place-slice lp-clock-slice lp-finish-slice
lp-place-slice: $(LP_SLICE_DIR)/place/stats_slice.odb
lp-clock-slice: $(LP_SLICE_DIR)/clock/stats_slice.odb
lp-finish-slice: $(LP_SLICE_DIR)/finish/stats_slice.odb

$(LP_SLICE_DIR)/clock/congestion.png: $(LP_SLICE_DIR)/clock/stats_slice.odb flow/lib/congestion_picture.tcl flow/lib/picture_view.tcl
	$(call congestion_picture,$(LP_SLICE_DIR)/clock/stats_slice.def,$@)

$(LP_SLICE_DIR)/%/stats_slice.png: $(LP_SLICE_DIR)/%/stats_slice.odb flow/lib/picture.tcl flow/lib/picture_view.tcl
	$(call layout_picture,$(LP_SLICE_DIR)/$*/stats_slice.def,$@)

# Slice views for the top, from the finished slice once it exists, else from the placed
# one; one session a corner
LP_ABSTRACT_SOURCE ?= $(if $(wildcard $(LP_SLICE_DIR)/finish/stats_slice.odb),finish,place)
LP_ABSTRACT_DB := $(LP_SLICE_DIR)/$(LP_ABSTRACT_SOURCE)/stats_slice.odb

$(LP_SLICE_VIEWS)/inputs.sha: $(LP_ABSTRACT_DB) FORCE
	$(call content_stamp,$@,flow/stats_slice_1200_lp/abstract.tcl flow/stats_slice_1200/abstract.tcl flow/stats_slice/abstract.tcl \
		flow/lib/low_power.tcl flow/lib/grade.tcl flow/lib/stage.tcl tools/pnr_top_stage.tcl $(GRADE_SLICE_SDC) $(LP_ABSTRACT_DB),"$(TOP_LAYOUT_TOOL)" $(LP_ABSTRACT_SOURCE))

$(LP_SLICE_VIEWS)/stats_slice.lef: export ABSTRACT_SOURCE := $(LP_ABSTRACT_SOURCE)
$(LP_SLICE_VIEWS)/stats_slice.lef: export ABSTRACT_VIEW := lef
$(LP_SLICE_VIEWS)/stats_slice.lef: $(LP_SLICE_VIEWS)/inputs.sha
	$(call top_layout_run,flow/stats_slice_1200_lp/abstract.tcl,placement,$(LP_SLICE_VIEWS)/lef.log,4)

# $(call lp_slice_view,VIEW)
define lp_slice_view
$(LP_SLICE_VIEWS)/stats_slice_$(1).lib: export ABSTRACT_SOURCE := $(LP_ABSTRACT_SOURCE)
$(LP_SLICE_VIEWS)/stats_slice_$(1).lib: export ABSTRACT_VIEW := $(1)
$(LP_SLICE_VIEWS)/stats_slice_$(1).lib: $(LP_SLICE_VIEWS)/inputs.sha
	$$(call top_layout_run,flow/stats_slice_1200_lp/abstract.tcl,clocked timed,$(LP_SLICE_VIEWS)/$(1).log,4)
endef
$(foreach view,$(SLICE_VIEW_CORNERS),$(eval $(call lp_slice_view,$(view))))
LP_SLICE_TIMING_VIEWS := $(foreach view,$(SLICE_VIEW_CORNERS),$(LP_SLICE_VIEWS)/stats_slice_$(view).lib)

.PHONY: lp-slice-abstract
lp-slice-abstract: $(LP_SLICE_VIEWS)/stats_slice.lef $(LP_SLICE_TIMING_VIEWS)

# Top stages: each runs again when the content of its inputs changes
LP_TOP_NETLIST := $(LP_SYNTH)/stats_engine/synth.v
LP_TOP_COMMON := flow/lib/low_power.tcl flow/lib/grade.tcl flow/stats_engine/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl tools/pnr_top_stage.tcl \
	$(GRADE_TOP_SDC) $(BUILD)/lib/restricted_dont_use.txt $(BUILD)/lib/flow_dont_use.txt $(LP_SLICE_VIEWS)/stats_slice_slow.lib

# $(call lp_top_stage,STAGE,CHECKS,INPUTS,THREADS)
define lp_top_stage
$(LP_TOP_DIR)/$(1)/inputs.sha: $(LP_TOP_COMMON) $(3) FORCE
	$$(call content_stamp,$$@,flow/stats_engine_1200_lp/$(1).tcl $(wildcard flow/stats_engine_1200/$(1).tcl) $(wildcard flow/stats_engine/$(1).tcl) $(LP_TOP_COMMON) $(3),"$(TOP_LAYOUT_TOOL)" $(4))

$(LP_TOP_DIR)/$(1)/stats_engine.odb: $(LP_TOP_DIR)/$(1)/inputs.sha
	$$(call top_layout_run,flow/stats_engine_1200_lp/$(1).tcl,$(2),$(LP_TOP_DIR)/$(1)/$(1).log,$(4))
endef

LP_TOP_TIMED := $(LP_SLICE_VIEWS)/stats_slice_fast.lib
$(LP_TOP_DIR)/floorplan/stats_engine.odb: export TOP_NETLIST := $(LP_TOP_NETLIST)
$(eval $(call lp_top_stage,floorplan,clocked timed,$(LP_TOP_NETLIST) $(LP_SLICE_VIEWS)/stats_slice.lef,4))
$(eval $(call lp_top_stage,grid,power_grid clocked timed,$(LP_TOP_DIR)/floorplan/stats_engine.odb,4))
$(LP_TOP_DIR)/pins/stats_engine.odb: export RELEASED_PINS := $(LP_DIR)/pins/stats_engine.tsv
$(eval $(call lp_top_stage,pins,power_grid clocked timed,$(LP_TOP_DIR)/grid/stats_engine.odb $(LP_DIR)/pins/stats_engine.tsv flow/lib/copy_pins.tcl,4))
$(eval $(call lp_top_stage,global_place,clocked timed,$(LP_TOP_DIR)/pins/stats_engine.odb flow/lib/spares.tcl,$(TOP_PLACE_THREADS)))
$(eval $(call lp_top_stage,place,placement power_grid clocked timed,$(LP_TOP_DIR)/global_place/stats_engine.odb,$(TOP_PLACE_THREADS)))
$(eval $(call lp_top_stage,clock,placement power_grid clocked timed,$(LP_TOP_DIR)/place/stats_engine.odb $(LP_TOP_TIMED),$(TOP_LAYOUT_THREADS)))
$(eval $(call lp_top_stage,route,$(TOP_ROUTED_CHECKS),$(LP_TOP_DIR)/clock/stats_engine.odb $(LP_TOP_TIMED) $(LP_SLICE_VIEWS)/stats_slice.lef,$(TOP_LAYOUT_THREADS)))
$(eval $(call lp_top_stage,eco,$(TOP_ROUTED_CHECKS),$(LP_TOP_DIR)/route/stats_engine.odb $(LP_TOP_TIMED),$(TOP_LAYOUT_THREADS)))

$(LP_TOP_DIR)/final/inputs.sha: $(LP_TOP_COMMON) $(LP_TOP_DIR)/eco/stats_engine.odb $(LP_TOP_TIMED) FORCE
	$(call content_stamp,$@,flow/stats_engine_1200_lp/finish.tcl flow/stats_engine_1200/finish.tcl flow/stats_engine/finish.tcl $(LP_TOP_COMMON) $(LP_TOP_DIR)/eco/stats_engine.odb $(LP_TOP_TIMED),"$(TOP_LAYOUT_TOOL)" $(TOP_LAYOUT_THREADS))

$(LP_TOP_DIR)/final/stats_engine.odb: $(LP_TOP_DIR)/final/inputs.sha
	$(call top_layout_run,flow/stats_engine_1200_lp/finish.tcl,$(TOP_ROUTED_CHECKS),$(LP_TOP_DIR)/final/finish.log,$(TOP_LAYOUT_THREADS))

.PHONY: lp-place-top lp-clock-top lp-finish-top
lp-place-top: $(LP_TOP_DIR)/place/stats_engine.odb
lp-clock-top: $(LP_TOP_DIR)/clock/stats_engine.odb
lp-finish-top: $(LP_TOP_DIR)/final/stats_engine.odb

# GDS of both levels with the kit's cell layouts, the top with the four slices merged in
$(LP_SLICE_DIR)/finish/stats_slice.gds: $(LP_SLICE_DIR)/finish/stats_slice.odb flow/lib/merge_gds.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(LP_SLICE_DIR)/finish/stats_slice.def --top stats_slice \
		--tech $(SLICE_PLATFORM)/KLayout/asap7.lyt --lef $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,R L SL,--lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		--lef $(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef \
		$(foreach flavour,R L SL,--gds $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--allow-empty 'fake.*' --out $@

$(LP_TOP_DIR)/final/stats_engine.gds: $(LP_TOP_DIR)/final/stats_engine_cells.gds $(LP_SLICE_DIR)/finish/stats_slice.gds flow/stats_engine/merge_gds.py
	$(PYTHON_EXE) flow/stats_engine/merge_gds.py $< $(LP_SLICE_DIR)/finish/stats_slice.gds $@

.PHONY: lp-slice-gds lp-top-gds
lp-slice-gds: $(LP_SLICE_DIR)/finish/stats_slice.gds
lp-top-gds: $(LP_TOP_DIR)/final/stats_engine.gds

# Power of both levels on the workload by group, by unit and by macro, from the power
# reports of the sign-off runs, into the run record (generated, with this rule):
# make power-breakdown POWER_RELEASE=2.0 or 3.0
POWER_RELEASE ?= 3.0
POWER_RUNS_2.0 = $(SIGNOFF_DIR)/stats_slice_1200 $(SIGNOFF_DIR)/stats_engine_1200
POWER_RUNS_3.0 = $(SIGNOFF_DIR)/stats_slice_1200_lp $(SIGNOFF_DIR)/stats_engine_1200_lp
POWER_MACROS := --macro-mw fakeregfile_128x64=2.86 --macro-mw fakeram7_256x32=1.72

.PHONY: power-breakdown
power-breakdown:
	@test -n "$(POWER_RUNS_$(POWER_RELEASE))" || { echo "POWER_RELEASE must be 2.0 or 3.0"; exit 1; }
	@{ echo "# Generated by make power-breakdown POWER_RELEASE=$(POWER_RELEASE) (flow/lib/power_breakdown.py) from the power reports of"; \
		echo "# the sign-off runs in $(POWER_RUNS_$(POWER_RELEASE))."; \
		python3 flow/lib/power_breakdown.py --run $(word 1,$(POWER_RUNS_$(POWER_RELEASE))) --depth 2 $(POWER_MACROS) \
			--title "release $(POWER_RELEASE), slice" && \
		python3 flow/lib/power_breakdown.py --run $(word 2,$(POWER_RUNS_$(POWER_RELEASE))) --depth 1 $(POWER_MACROS) \
			--title "release $(POWER_RELEASE), top with its four slices"; } > runs/release_$(subst .,_,$(POWER_RELEASE))_power.txt.new \
		|| { cat runs/release_$(subst .,_,$(POWER_RELEASE))_power.txt.new; rm -f runs/release_$(subst .,_,$(POWER_RELEASE))_power.txt.new; exit 1; }
	@mv runs/release_$(subst .,_,$(POWER_RELEASE))_power.txt.new runs/release_$(subst .,_,$(POWER_RELEASE))_power.txt
	@cat runs/release_$(subst .,_,$(POWER_RELEASE))_power.txt

# The breakdown of a run without a power report must fail.
.PHONY: test-power-breakdown
test-power-breakdown:
	@if python3 flow/lib/power_breakdown.py --run tests/cases/power_run_missing --title bad > /dev/null 2>&1; then \
		echo "FAIL: the power breakdown accepted a run without a report"; exit 1; \
	else echo "ok: the power breakdown refused a run without a report"; fi
	@if python3 flow/lib/power_breakdown.py --run tests/cases/power_run_short --title bad > $(BUILD)/power_breakdown_bad.log 2>&1; then \
		echo "FAIL: the power breakdown accepted instances that do not add up to the report's total"; exit 1; \
	else echo "ok: the power breakdown refused tests/cases/power_run_short: $$(tail -1 $(BUILD)/power_breakdown_bad.log)"; fi

# Baseline of the attempts: release 2.1's top netlist with release 2.0's top scripts and
# slices, into build/stats_engine_1200_base (make lp-baseline-top)
LP_BASE_DIR := $(BUILD)/stats_engine_1200_base

# $(call lp_base_stage,STAGE,FOLDER,CHECKS,BEFORE)
define lp_base_stage
$(LP_BASE_DIR)/$(2)/stats_engine.odb: export LP_BASELINE := 1
$(LP_BASE_DIR)/$(2)/stats_engine.odb: export BASELINE_STAGE := $(1)
$(LP_BASE_DIR)/$(2)/stats_engine.odb: export RELEASED_PINS := $(GRADE_DIR)/pins/stats_engine.tsv
$(LP_BASE_DIR)/$(2)/stats_engine.odb: export TOP_NETLIST := $(ECO21_SYNTH)/synth.v
$(LP_BASE_DIR)/$(2)/stats_engine.odb: $(4) flow/lib/baseline_stage.tcl flow/lib/low_power.tcl
	$$(call top_layout_run,flow/lib/baseline_stage.tcl,$(3),$(LP_BASE_DIR)/$(2)/$(1).log,$(TOP_LAYOUT_THREADS))
endef

$(eval $(call lp_base_stage,floorplan,floorplan,clocked timed,$(ECO21_SYNTH)/synth.v $(GRADE_SLICE_VIEWS)/stats_slice.lef $(GRADE_SLICE_TIMING_VIEWS)))
$(eval $(call lp_base_stage,grid,grid,power_grid clocked timed,$(LP_BASE_DIR)/floorplan/stats_engine.odb))
$(eval $(call lp_base_stage,pins,pins,power_grid clocked timed,$(LP_BASE_DIR)/grid/stats_engine.odb $(GRADE_DIR)/pins/stats_engine.tsv))
$(eval $(call lp_base_stage,global_place,global_place,clocked timed,$(LP_BASE_DIR)/pins/stats_engine.odb))
$(eval $(call lp_base_stage,place,place,placement power_grid clocked timed,$(LP_BASE_DIR)/global_place/stats_engine.odb))
$(eval $(call lp_base_stage,clock,clock,placement power_grid clocked timed,$(LP_BASE_DIR)/place/stats_engine.odb))
$(eval $(call lp_base_stage,route,route,$(TOP_ROUTED_CHECKS),$(LP_BASE_DIR)/clock/stats_engine.odb))
$(eval $(call lp_base_stage,eco,eco,$(TOP_ROUTED_CHECKS),$(LP_BASE_DIR)/route/stats_engine.odb))
$(eval $(call lp_base_stage,finish,final,$(TOP_ROUTED_CHECKS),$(LP_BASE_DIR)/eco/stats_engine.odb))

.PHONY: lp-baseline-top
lp-baseline-top: $(LP_BASE_DIR)/final/stats_engine.odb

# Equivalence with release 3.0's RTL: the slice after global placement (in CI), and the
# final netlists of both levels, the top with its slices as black boxes
.PHONY: lp-eq-slice-placed eq-lp-slice eq-lp-top
lp-eq-slice-placed: $(LP_SLICE_DIR)/global_place/stats_slice.odb $(LP_SYNTH)/stats_slice/synth.v
	$(call eq_run,$(EQ_DIR)/stats_slice_1200_lp_placed,stats_slice,$(LP_RTL),$(LP_SLICE_DIR)/global_place/stats_slice.v,$(LP_SYNTH)/stats_slice/stages,core_clk)

eq-lp-slice: $(LP_SLICE_DIR)/finish/stats_slice.odb $(LP_SYNTH)/stats_slice/synth.v
	$(call eq_run,$(EQ_DIR)/stats_slice_1200_lp,stats_slice,$(LP_RTL),$(LP_SLICE_DIR)/finish/stats_slice.v,$(LP_SYNTH)/stats_slice/stages,core_clk)

eq-lp-top: $(LP_TOP_DIR)/final/stats_engine.odb $(LP_SYNTH)/stats_engine/synth.v
	$(call eq_run,$(EQ_DIR)/stats_engine_1200_lp,stats_engine,$(LP_RTL),$(LP_TOP_DIR)/final/stats_engine.v,$(LP_SYNTH)/stats_engine/stages,core_clk reg_clk,stats_slice)

# Floorplan and scan targets: the routed slice with release 2.0's utilization bar, and
# the placed top with release 3.0's own slice abstract
LP_SLICE_UTILIZATION = $(GRADE_SLICE_UTILIZATION)

.PHONY: lp-floorplan-check lp-top-floorplan-check
lp-floorplan-check: export CHECK_UTILIZATION = $(LP_SLICE_UTILIZATION)
lp-floorplan-check: $(LP_SLICE_DIR)/finish/stats_slice.odb
	$(call layout_check,checks/floorplan_check.tcl,$(LP_SLICE_DIR)/finish/stats_slice.def,$(LP_SLICE_DIR)/finish/floorplan_check.log)

lp-top-floorplan-check: $(LP_TOP_DIR)/place/stats_engine.odb $(LP_SLICE_VIEWS)/stats_slice.lef
	$(call top_floorplan_check,$(LP_TOP_DIR)/place/stats_engine.def,$(LP_TOP_DIR)/place/stats_engine.guide,$(LP_TOP_DIR)/floorplan_check.log)

# Constraints and taps of both placed levels, before routing
.PHONY: lp-early-slice lp-early-top
lp-early-slice: $(LP_SLICE_DIR)/place/stats_slice.odb
	signoff run signoff/stats_slice_1200_lp.toml --early $(LP_SLICE_DIR)/place/stats_slice.def --out $(LP_SLICE_DIR)/early

lp-early-top: $(LP_TOP_DIR)/place/stats_engine.odb $(LP_SLICE_VIEWS)/stats_slice.lef $(LP_SLICE_TIMING_VIEWS)
	signoff run signoff/stats_engine_1200_lp.toml --early $(LP_TOP_DIR)/place/stats_engine.def --out $(LP_TOP_DIR)/early

# Macro clock pins and their gates against the registers: make lp-macro-clocks LP_STAGE=clock
LP_STAGE ?= finish

.PHONY: lp-macro-clocks
lp-macro-clocks:
	@mkdir -p $(LP_DIR)/macro_clocks
	@$(call check_layout_run,flow/lib/macro_clock_report.tcl,REPORT_DESIGN=stats_slice REPORT_DB=$(LP_SLICE_DIR)/$(LP_STAGE)/stats_slice.odb \
		REPORT_SDC=$(GRADE_SLICE_SDC) REPORT_SPEF=$(if $(filter finish,$(LP_STAGE)),$(LP_SLICE_DIR)/finish/stats_slice.spef),$(LP_DIR)/macro_clocks/slice_$(LP_STAGE).log) \
		|| { tail -5 $(LP_DIR)/macro_clocks/slice_$(LP_STAGE).log; exit 1; }
	@$(call check_layout_run,flow/lib/macro_clock_report.tcl,REPORT_DESIGN=stats_engine REPORT_DB=$(LP_TOP_DIR)/$(if $(filter finish,$(LP_STAGE)),final,$(LP_STAGE))/stats_engine.odb \
		REPORT_SDC=$(GRADE_TOP_SDC) REPORT_SPEF=$(if $(filter finish,$(LP_STAGE)),$(LP_TOP_DIR)/final/stats_engine.spef),$(LP_DIR)/macro_clocks/top_$(LP_STAGE).log) \
		|| { tail -5 $(LP_DIR)/macro_clocks/top_$(LP_STAGE).log; exit 1; }
	@grep -h '^registers\|^macro clock' $(LP_DIR)/macro_clocks/slice_$(LP_STAGE).log $(LP_DIR)/macro_clocks/top_$(LP_STAGE).log

# Scan enable tree of both levels under the scan enable mode, at SS and FF
LP_SCAN_ENABLE_DIR := $(LP_DIR)/scan_enable

.PHONY: lp-scan-enable
lp-scan-enable: $(LP_SLICE_DIR)/finish/stats_slice.odb $(LP_TOP_DIR)/final/stats_engine.odb $(LP_SLICE_TIMING_VIEWS)
	@mkdir -p $(LP_SCAN_ENABLE_DIR)
	@for corner in slow fast; do \
		$(call check_layout_run,flow/lib/scan_enable_report.tcl,REPORT_DESIGN=stats_slice REPORT_CORNER=$$corner \
			REPORT_DB=$(LP_SLICE_DIR)/finish/stats_slice.odb REPORT_SPEF=$(LP_SLICE_DIR)/finish/stats_slice.spef \
			REPORT_SDC=constraints/stats_slice_1200_scan_enable.sdc,$(LP_SCAN_ENABLE_DIR)/slice_$$corner.log) \
			|| { tail -5 $(LP_SCAN_ENABLE_DIR)/slice_$$corner.log; exit 1; }; \
		$(call check_layout_run,flow/lib/scan_enable_report.tcl,REPORT_DESIGN=stats_engine REPORT_CORNER=$$corner \
			REPORT_DB=$(LP_TOP_DIR)/final/stats_engine.odb REPORT_SPEF=$(LP_TOP_DIR)/final/stats_engine.spef \
			REPORT_SDC=constraints/stats_engine_1200_scan_enable.sdc,$(LP_SCAN_ENABLE_DIR)/top_$$corner.log) \
			|| { tail -5 $(LP_SCAN_ENABLE_DIR)/top_$$corner.log; exit 1; }; \
	done
	@grep -h '^scan_en tree\|^enable' $(LP_SCAN_ENABLE_DIR)/slice_slow.log $(LP_SCAN_ENABLE_DIR)/slice_fast.log \
		$(LP_SCAN_ENABLE_DIR)/top_slow.log $(LP_SCAN_ENABLE_DIR)/top_fast.log

# Pictures of both levels: placement, routed, congestion and the spare cell map
$(LP_TOP_DIR)/%/stats_engine.png: $(LP_TOP_DIR)/%/stats_engine.odb flow/stats_engine_1200_lp/picture.tcl flow/stats_engine/picture.tcl flow/lib/picture_view.tcl
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_TOP_DIR)/$*/stats_engine.def PICTURE_FILE=$@ \
		openroad -no_splash -exit flow/stats_engine_1200_lp/picture.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

$(LP_TOP_DIR)/global_route/congestion.png: $(LP_TOP_DIR)/route/stats_engine.odb flow/lib/congestion_picture.tcl flow/lib/picture_view.tcl
	$(call congestion_picture,$(LP_TOP_DIR)/global_route/stats_engine.def,$@)

$(LP_SLICE_DIR)/finish/spares.png: $(LP_SLICE_DIR)/finish/stats_slice.odb flow/lib/spare_picture.tcl flow/lib/picture_view.tcl
	$(call spare_picture,stats_slice,$(LP_SLICE_DIR)/finish/stats_slice.def,$@,)

$(LP_TOP_DIR)/final/spares.png: $(LP_TOP_DIR)/final/stats_engine.odb flow/lib/spare_picture.tcl flow/lib/picture_view.tcl
	$(call spare_picture,stats_engine,$(LP_TOP_DIR)/final/stats_engine.def,$@,$(LP_SLICE_VIEWS)/stats_slice.lef)

.PHONY: lp-pictures
lp-pictures: $(LP_SLICE_DIR)/place/stats_slice.png $(LP_SLICE_DIR)/finish/stats_slice.png $(LP_SLICE_DIR)/clock/congestion.png \
	$(LP_TOP_DIR)/place/stats_engine.png $(LP_TOP_DIR)/final/stats_engine.png $(LP_TOP_DIR)/global_route/congestion.png \
	$(LP_SLICE_DIR)/finish/spares.png $(LP_TOP_DIR)/final/spares.png
	@mkdir -p runs
	@for pair in slice_place:$(LP_SLICE_DIR)/place/stats_slice.png slice_route:$(LP_SLICE_DIR)/finish/stats_slice.png \
		slice_congestion:$(LP_SLICE_DIR)/clock/congestion.png top_place:$(LP_TOP_DIR)/place/stats_engine.png \
		top_route:$(LP_TOP_DIR)/final/stats_engine.png top_congestion:$(LP_TOP_DIR)/global_route/congestion.png \
		slice_spares:$(LP_SLICE_DIR)/finish/spares.png top_spares:$(LP_TOP_DIR)/final/spares.png; do \
		cp $${pair#*:} runs/release_3_0_$${pair%%:*}.png; done
	@ls -l runs/release_3_0_*.png | awk '{ print "  " $$5 "  " $$9 }'

# Spare cells of both levels by cell and region, and the utilization with and without
# them, into the run record (generated, with this rule)
.PHONY: lp-spare-report
lp-spare-report: $(LP_SLICE_DIR)/finish/stats_slice.odb $(LP_TOP_DIR)/final/stats_engine.odb
	@{ echo "# Generated by make lp-spare-report (flow/lib/spare_report.py) from the final DEFs of both levels of release 3.0."; \
		python3 flow/lib/spare_report.py --def $(LP_SLICE_DIR)/finish/stats_slice.def $(addprefix --lef ,$(GRADE_CELL_LEFS)) && \
		python3 flow/lib/spare_report.py --def $(LP_TOP_DIR)/final/stats_engine.def $(addprefix --lef ,$(GRADE_CELL_LEFS)) \
			--lef $(LP_SLICE_VIEWS)/stats_slice.lef; } > runs/release_3_0_spares.txt
	@cat runs/release_3_0_spares.txt

# The own checks on their bad inputs, made from release 3.0's placed databases
LP_PLACED_VIEWS = $(OWN_DIR)/lp_place

.PHONY: lp-check-views lp-test-own-checks
lp-check-views: $(LP_SLICE_DIR)/place/stats_slice.odb $(LP_TOP_DIR)/place/stats_engine.odb
	@mkdir -p $(LP_PLACED_VIEWS)
	@$(call check_layout_run,checks/placed_views.tcl,VIEW_DB=$(LP_SLICE_DIR)/place/stats_slice.odb \
		VIEW_NETLIST=$(LP_PLACED_VIEWS)/stats_slice.v VIEW_SPEF=$(LP_PLACED_VIEWS)/stats_slice.spef,$(LP_PLACED_VIEWS)/stats_slice.log) \
		|| { tail -5 $(LP_PLACED_VIEWS)/stats_slice.log; exit 1; }
	@$(call check_layout_run,checks/placed_views.tcl,VIEW_DB=$(LP_TOP_DIR)/place/stats_engine.odb \
		VIEW_BLOCK_LIB=$(LP_SLICE_VIEWS)/stats_slice_slow.lib VIEW_NETLIST=$(LP_PLACED_VIEWS)/stats_engine.v \
		VIEW_SPEF=$(LP_PLACED_VIEWS)/stats_engine.spef,$(LP_PLACED_VIEWS)/stats_engine.log) \
		|| { tail -5 $(LP_PLACED_VIEWS)/stats_engine.log; exit 1; }
	@echo "placed views of release 3.0 in $(LP_PLACED_VIEWS)"

lp-test-own-checks: lp-check-views
	@$(MAKE) --no-print-directory test-own-checks CHECK_STAGE=place PLACED_VIEWS=$(LP_PLACED_VIEWS) \
		TOP_CHECK_DEF=$(LP_TOP_DIR)/place/stats_engine.def SLICE_CHECK_LEF=$(LP_SLICE_VIEWS)/stats_slice.lef

# Release 3.0 rebuilt: its final databases must equal those of its release runs, whose
# digests runs/release_3_0.sha256 keeps, so that a later ECO starts from them
.PHONY: release-3-0-digests
release-3-0-digests:
	@sha256sum --check --strict runs/release_3_0.sha256
