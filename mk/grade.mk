# Release 2.0, the 1.2 GHz speed grade: its source, synthesis and the layout of both
# levels, in folders of their own beside release 1.0's.

GRADE_DIR := $(BUILD)/grade
GRADE_SOURCE := $(GRADE_DIR)/source
# Release 1.0's RTL and bench with release 1.1's patch, then the grade's own, in order
GRADE_PATCHES := eco/release_1_1.patch $(wildcard eco/release_2_0_bench.patch) $(wildcard eco/release_2_0_rtl.patch)
GRADE_SLICE_SDC := constraints/stats_slice_1200_func.sdc
GRADE_TOP_SDC := constraints/stats_engine_1200_func.sdc
GRADE_SLICE_DIR := $(BUILD)/stats_slice_1200
GRADE_TOP_DIR := $(BUILD)/stats_engine_1200
GRADE_SLICE_VIEWS := $(GRADE_SLICE_DIR)/abstract

# Patched copy of rtl/ and tb/
$(GRADE_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$@,$(GRADE_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)),grade-source $(GRADE_PATCHES))

$(GRADE_SOURCE)/applied: $(GRADE_SOURCE)/inputs.sha
	@rm -rf $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $@
	@cp -r rtl tb $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
		patch -s -p1 -d $(GRADE_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@find $(GRADE_SOURCE) -name '*.orig' -delete
	@touch $@
	@echo "grade: $(GRADE_PATCHES) applied in $(GRADE_SOURCE)"

.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/applied

# Synthesis of both levels at the grade's period, with the release's script and settings
GRADE_RTL = $(addprefix $(GRADE_SOURCE)/,$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv))))
GRADE_SYNTH := $(GRADE_DIR)/synth

$(GRADE_SYNTH)/stats_slice/inputs.sha: $(GRADE_SOURCE)/applied $(BUILD)/lib/dont_use.txt FORCE
	$(call content_stamp,$@,tools/synth.tcl $(GRADE_SLICE_SDC) $(GRADE_RTL) $(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(SS_LIBS) $(MACRO_LIBS),$(call synth_settings,stats_slice,$(GRADE_SLICE_SDC),))

$(GRADE_SYNTH)/stats_slice/synth.v: RTL_FILES = $(GRADE_RTL)
$(GRADE_SYNTH)/stats_slice/synth.v: $(GRADE_SYNTH)/stats_slice/inputs.sha
	$(call synth_run,stats_slice,$(GRADE_SLICE_SDC),)

$(GRADE_SYNTH)/stats_engine/inputs.sha: $(GRADE_SOURCE)/applied $(BUILD)/lib/dont_use.txt FORCE
	$(call content_stamp,$@,tools/synth.tcl $(GRADE_TOP_SDC) $(GRADE_RTL) $(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(SS_LIBS) $(MACRO_LIBS),$(call synth_settings,stats_engine,$(GRADE_TOP_SDC),stats_slice))

$(GRADE_SYNTH)/stats_engine/synth.v: RTL_FILES = $(GRADE_RTL)
$(GRADE_SYNTH)/stats_engine/synth.v: $(GRADE_SYNTH)/stats_engine/inputs.sha
	$(call synth_run,stats_engine,$(GRADE_TOP_SDC),stats_slice)

.PHONY: grade-synth
grade-synth: $(GRADE_SYNTH)/stats_slice/synth.v $(GRADE_SYNTH)/stats_engine/synth.v

# Release 1.0's pins, shape for shape: the grade keeps them. They are taken from release
# 1.0's pins stage, since no later stage moves a pin (the tables of the finished
# databases are the same), so that the grade needs only release 1.0's early stages.
$(GRADE_DIR)/pins/stats_slice.tsv: $(SLICE_DIR)/pins/stats_slice.odb flow/lib/pin_table.tcl
	@mkdir -p $(@D)
	@$(call check_layout_run,flow/lib/pin_table.tcl,PIN_DB=$< PIN_TABLE=$@,$(@D)/stats_slice.log) || { rm -f $@; tail -5 $(@D)/stats_slice.log; exit 1; }

$(GRADE_DIR)/pins/stats_engine.tsv: $(TOP_DIR)/pins/stats_engine.odb flow/lib/pin_table.tcl
	@mkdir -p $(@D)
	@$(call check_layout_run,flow/lib/pin_table.tcl,PIN_DB=$< PIN_TABLE=$@,$(@D)/stats_engine.log) || { rm -f $@; tail -5 $(@D)/stats_engine.log; exit 1; }

# Slice stages. Each stage's inputs are the grade's script, the released script that it
# runs, the shared settings, the grade's constraints and the database before it.
GRADE_SLICE_COMMON := flow/lib/grade.tcl flow/stats_slice/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl \
	flow/lib/corners.tcl tools/pnr_stage.tcl $(GRADE_SLICE_SDC) $(BUILD)/lib/restricted_dont_use.txt $(BUILD)/lib/flow_dont_use.txt
GRADE_SLICE_STAGES := floorplan grid pins global_place place clock route eco finish

# $(call grade_slice_stage,STAGE,BEFORE,THREADS)
define grade_slice_stage
$(GRADE_SLICE_DIR)/$(1)/inputs.sha: $(2) FORCE
	$$(call layout_stamp,$$@,$(GRADE_SLICE_COMMON) flow/stats_slice_1200/$(1).tcl $(wildcard flow/stats_slice/$(1).tcl) $(2),"$(LAYOUT_TOOL)" $(3))

$(GRADE_SLICE_DIR)/$(1)/stats_slice.odb: $(GRADE_SLICE_DIR)/$(1)/inputs.sha
	$$(call layout_stage,stats_slice_1200,$(1),$(3))
endef

$(GRADE_SLICE_DIR)/floorplan/stats_slice.odb: export SLICE_NETLIST := $(GRADE_SYNTH)/stats_slice/synth.v
$(eval $(call grade_slice_stage,floorplan,$(GRADE_SYNTH)/stats_slice/synth.v,$(LAYOUT_THREADS)))
$(eval $(call grade_slice_stage,grid,$(GRADE_SLICE_DIR)/floorplan/stats_slice.odb,$(LAYOUT_THREADS)))
$(GRADE_SLICE_DIR)/pins/stats_slice.odb: export RELEASED_PINS := $(GRADE_DIR)/pins/stats_slice.tsv
$(eval $(call grade_slice_stage,pins,$(GRADE_SLICE_DIR)/grid/stats_slice.odb $(GRADE_DIR)/pins/stats_slice.tsv flow/lib/copy_pins.tcl,$(LAYOUT_THREADS)))
$(eval $(call grade_slice_stage,global_place,$(GRADE_SLICE_DIR)/pins/stats_slice.odb,$(PLACE_THREADS)))
$(eval $(call grade_slice_stage,place,$(GRADE_SLICE_DIR)/global_place/stats_slice.odb,$(PLACE_THREADS)))
$(eval $(call grade_slice_stage,clock,$(GRADE_SLICE_DIR)/place/stats_slice.odb,$(ROUTE_THREADS)))
$(eval $(call grade_slice_stage,route,$(GRADE_SLICE_DIR)/clock/stats_slice.odb,$(ROUTE_THREADS)))
$(eval $(call grade_slice_stage,eco,$(GRADE_SLICE_DIR)/route/stats_slice.odb,$(ROUTE_THREADS)))
$(eval $(call grade_slice_stage,finish,$(GRADE_SLICE_DIR)/eco/stats_slice.odb,$(ROUTE_THREADS)))

.PHONY: grade-place-slice grade-finish-slice
grade-place-slice: $(GRADE_SLICE_DIR)/place/stats_slice.odb
grade-finish-slice: $(GRADE_SLICE_DIR)/finish/stats_slice.odb

$(GRADE_SLICE_DIR)/clock/congestion.png: $(GRADE_SLICE_DIR)/clock/stats_slice.odb flow/lib/congestion_picture.tcl flow/lib/picture_view.tcl
	$(call congestion_picture,$(GRADE_SLICE_DIR)/clock/stats_slice.def,$@)

$(GRADE_SLICE_DIR)/%/stats_slice.png: $(GRADE_SLICE_DIR)/%/stats_slice.odb flow/lib/picture.tcl flow/lib/picture_view.tcl
	$(call layout_picture,$(GRADE_SLICE_DIR)/$*/stats_slice.def,$@)

# Slice views for the grade's top, from the finished slice once it exists, else from the
# placed one; one session a corner, as for release 1.0
GRADE_ABSTRACT_SOURCE ?= $(if $(wildcard $(GRADE_SLICE_DIR)/finish/stats_slice.odb),finish,place)
GRADE_ABSTRACT_DB := $(GRADE_SLICE_DIR)/$(GRADE_ABSTRACT_SOURCE)/stats_slice.odb

$(GRADE_SLICE_VIEWS)/inputs.sha: $(GRADE_ABSTRACT_DB) FORCE
	$(call content_stamp,$@,flow/stats_slice_1200/abstract.tcl flow/stats_slice/abstract.tcl flow/lib/grade.tcl flow/lib/stage.tcl \
		tools/pnr_top_stage.tcl $(GRADE_SLICE_SDC) $(GRADE_ABSTRACT_DB),"$(TOP_LAYOUT_TOOL)" $(GRADE_ABSTRACT_SOURCE))

$(GRADE_SLICE_VIEWS)/stats_slice.lef: export ABSTRACT_SOURCE := $(GRADE_ABSTRACT_SOURCE)
$(GRADE_SLICE_VIEWS)/stats_slice.lef: export ABSTRACT_VIEW := lef
$(GRADE_SLICE_VIEWS)/stats_slice.lef: $(GRADE_SLICE_VIEWS)/inputs.sha
	$(call top_layout_run,flow/stats_slice_1200/abstract.tcl,placement,$(GRADE_SLICE_VIEWS)/lef.log,4)

# $(call grade_slice_view,VIEW)
define grade_slice_view
$(GRADE_SLICE_VIEWS)/stats_slice_$(1).lib: export ABSTRACT_SOURCE := $(GRADE_ABSTRACT_SOURCE)
$(GRADE_SLICE_VIEWS)/stats_slice_$(1).lib: export ABSTRACT_VIEW := $(1)
$(GRADE_SLICE_VIEWS)/stats_slice_$(1).lib: $(GRADE_SLICE_VIEWS)/inputs.sha
	$$(call top_layout_run,flow/stats_slice_1200/abstract.tcl,clocked timed,$(GRADE_SLICE_VIEWS)/$(1).log,4)
endef
$(foreach view,$(SLICE_VIEW_CORNERS),$(eval $(call grade_slice_view,$(view))))
GRADE_SLICE_TIMING_VIEWS := $(foreach view,$(SLICE_VIEW_CORNERS),$(GRADE_SLICE_VIEWS)/stats_slice_$(view).lib)

.PHONY: grade-slice-abstract
grade-slice-abstract: $(GRADE_SLICE_VIEWS)/stats_slice.lef $(GRADE_SLICE_TIMING_VIEWS)

# Top stages, as release 1.0's: each runs again when the content of its inputs changes
GRADE_TOP_NETLIST := $(GRADE_SYNTH)/stats_engine/synth.v
GRADE_TOP_COMMON := flow/lib/grade.tcl flow/stats_engine/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl tools/pnr_top_stage.tcl \
	$(GRADE_TOP_SDC) $(BUILD)/lib/restricted_dont_use.txt $(BUILD)/lib/flow_dont_use.txt $(GRADE_SLICE_VIEWS)/stats_slice_slow.lib

# $(call grade_top_stage,STAGE,CHECKS,INPUTS,THREADS)
define grade_top_stage
$(GRADE_TOP_DIR)/$(1)/inputs.sha: $(GRADE_TOP_COMMON) $(3) FORCE
	$$(call content_stamp,$$@,flow/stats_engine_1200/$(1).tcl $(wildcard flow/stats_engine/$(1).tcl) $(GRADE_TOP_COMMON) $(3),"$(TOP_LAYOUT_TOOL)" $(4))

$(GRADE_TOP_DIR)/$(1)/stats_engine.odb: $(GRADE_TOP_DIR)/$(1)/inputs.sha
	$$(call top_layout_run,flow/stats_engine_1200/$(1).tcl,$(2),$(GRADE_TOP_DIR)/$(1)/$(1).log,$(4))
endef

GRADE_TOP_TIMED := $(GRADE_SLICE_VIEWS)/stats_slice_fast.lib
$(GRADE_TOP_DIR)/floorplan/stats_engine.odb: export TOP_NETLIST := $(GRADE_TOP_NETLIST)
$(eval $(call grade_top_stage,floorplan,clocked timed,$(GRADE_TOP_NETLIST) $(GRADE_SLICE_VIEWS)/stats_slice.lef,4))
$(eval $(call grade_top_stage,grid,power_grid clocked timed,$(GRADE_TOP_DIR)/floorplan/stats_engine.odb,4))
$(GRADE_TOP_DIR)/pins/stats_engine.odb: export RELEASED_PINS := $(GRADE_DIR)/pins/stats_engine.tsv
$(eval $(call grade_top_stage,pins,power_grid clocked timed,$(GRADE_TOP_DIR)/grid/stats_engine.odb $(GRADE_DIR)/pins/stats_engine.tsv flow/lib/copy_pins.tcl,4))
$(eval $(call grade_top_stage,global_place,clocked timed,$(GRADE_TOP_DIR)/pins/stats_engine.odb,$(TOP_PLACE_THREADS)))
$(eval $(call grade_top_stage,place,placement power_grid clocked timed,$(GRADE_TOP_DIR)/global_place/stats_engine.odb,$(TOP_PLACE_THREADS)))
$(eval $(call grade_top_stage,clock,placement power_grid clocked timed,$(GRADE_TOP_DIR)/place/stats_engine.odb $(GRADE_TOP_TIMED),$(TOP_LAYOUT_THREADS)))
$(eval $(call grade_top_stage,route,$(TOP_ROUTED_CHECKS),$(GRADE_TOP_DIR)/clock/stats_engine.odb $(GRADE_TOP_TIMED) $(GRADE_SLICE_VIEWS)/stats_slice.lef,$(TOP_LAYOUT_THREADS)))
$(eval $(call grade_top_stage,eco,$(TOP_ROUTED_CHECKS),$(GRADE_TOP_DIR)/route/stats_engine.odb $(GRADE_TOP_TIMED),$(TOP_LAYOUT_THREADS)))

$(GRADE_TOP_DIR)/final/inputs.sha: $(GRADE_TOP_COMMON) $(GRADE_TOP_DIR)/eco/stats_engine.odb $(GRADE_TOP_TIMED) FORCE
	$(call content_stamp,$@,flow/stats_engine_1200/finish.tcl flow/stats_engine/finish.tcl $(GRADE_TOP_COMMON) $(GRADE_TOP_DIR)/eco/stats_engine.odb $(GRADE_TOP_TIMED),"$(TOP_LAYOUT_TOOL)" $(TOP_LAYOUT_THREADS))

$(GRADE_TOP_DIR)/final/stats_engine.odb: $(GRADE_TOP_DIR)/final/inputs.sha
	$(call top_layout_run,flow/stats_engine_1200/finish.tcl,$(TOP_ROUTED_CHECKS),$(GRADE_TOP_DIR)/final/finish.log,$(TOP_LAYOUT_THREADS))

.PHONY: grade-place-top grade-finish-top
grade-place-top: $(GRADE_TOP_DIR)/place/stats_engine.odb
grade-finish-top: $(GRADE_TOP_DIR)/final/stats_engine.odb

# GDS of the grade's slice with the kit's cell layouts, as for release 1.0
$(GRADE_SLICE_DIR)/finish/stats_slice.gds: $(GRADE_SLICE_DIR)/finish/stats_slice.odb flow/lib/merge_gds.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with KLayout's module"; exit 1; }
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(GRADE_SLICE_DIR)/finish/stats_slice.def --top stats_slice \
		--tech $(SLICE_PLATFORM)/KLayout/asap7.lyt --lef $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,R L SL,--lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		--lef $(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef \
		$(foreach flavour,R L SL,--gds $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--allow-empty 'fake.*' --out $@

.PHONY: grade-slice-gds
grade-slice-gds: $(GRADE_SLICE_DIR)/finish/stats_slice.gds

# Release 1.0's signed-off views timed at the grade's period: the worst endpoints of each
# level and their classes, the ground for the plan in the specification (Release 2.0).
# Reads the release runs' netlists and parasitics, so sign-off of release 1.0 runs first.
GRADE_PATHS_DIR := $(GRADE_DIR)/released_paths
RELEASED_SLICE_NETLIST = $(SIGNOFF_DIR)/stats_slice/layout/final.v
RELEASED_SLICE_SPEF = $(SIGNOFF_DIR)/stats_slice/parasitics/SS.spef

.PHONY: grade-released-paths
grade-released-paths:
	@mkdir -p $(GRADE_PATHS_DIR)
	@$(call check_layout_run,flow/lib/worst_paths.tcl,PATHS_LEVEL=slice PATHS_SDC=$(GRADE_SLICE_SDC) PATHS_COUNT=200 \
		PATHS_SLICE_NETLIST=$(RELEASED_SLICE_NETLIST) PATHS_SLICE_SPEF=$(RELEASED_SLICE_SPEF) \
		PATHS_OUT=$(GRADE_PATHS_DIR)/slice.tsv,$(GRADE_PATHS_DIR)/slice.log) || { tail -5 $(GRADE_PATHS_DIR)/slice.log; exit 1; }
	@$(call check_layout_run,flow/lib/worst_paths.tcl,PATHS_LEVEL=top PATHS_SDC=$(GRADE_TOP_SDC) PATHS_COUNT=300 \
		PATHS_SLICE_NETLIST=$(RELEASED_SLICE_NETLIST) PATHS_SLICE_SPEF=$(RELEASED_SLICE_SPEF) \
		PATHS_TOP_NETLIST=$(SIGNOFF_DIR)/stats_engine/layout/final.v PATHS_TOP_SPEF=$(SIGNOFF_DIR)/stats_engine/parasitics/SS.spef \
		PATHS_OUT=$(GRADE_PATHS_DIR)/top.tsv,$(GRADE_PATHS_DIR)/top.log) || { tail -5 $(GRADE_PATHS_DIR)/top.log; exit 1; }
	@{ echo "# Generated by make grade-released-paths (flow/lib/worst_paths.tcl, flow/lib/path_classes.py):"; \
		echo "# release 1.0's signed-off netlists and SS parasitics, timed at SS against the grade's constraints."; \
		python3 flow/lib/path_classes.py --level slice --count 50 $(GRADE_PATHS_DIR)/slice.tsv && \
		python3 flow/lib/path_classes.py --level slice --count 400 $(GRADE_PATHS_DIR)/slice.tsv && \
		python3 flow/lib/path_classes.py --level top --count 50 $(GRADE_PATHS_DIR)/top.tsv && \
		python3 flow/lib/path_classes.py --level top --count 500 $(GRADE_PATHS_DIR)/top.tsv; } > runs/release_2_0_released_paths.txt
	@cat runs/release_2_0_released_paths.txt

# Top GDS: the top with the kit's cells, then the grade's four slices merged in
$(GRADE_TOP_DIR)/final/stats_engine.gds: $(GRADE_TOP_DIR)/final/stats_engine_cells.gds $(GRADE_SLICE_DIR)/finish/stats_slice.gds flow/stats_engine/merge_gds.py
	$(PYTHON_EXE) flow/stats_engine/merge_gds.py $< $(GRADE_SLICE_DIR)/finish/stats_slice.gds $@

.PHONY: grade-top-gds
grade-top-gds: $(GRADE_TOP_DIR)/final/stats_engine.gds

# The grade's own worst endpoints and their classes, from the finished databases of both
# levels with the router's parasitics, for the attempt records: make grade-paths TAG=name
TAG ?= latest
GRADE_RUN_PATHS := $(GRADE_DIR)/paths/$(TAG)

.PHONY: grade-paths
grade-paths:
	@mkdir -p $(GRADE_RUN_PATHS)
	@$(call check_layout_run,flow/lib/worst_paths.tcl,PATHS_LEVEL=slice PATHS_SDC=$(GRADE_SLICE_SDC) PATHS_COUNT=200 \
		PATHS_SLICE_NETLIST=$(GRADE_SLICE_DIR)/finish/stats_slice.v PATHS_SLICE_SPEF=$(GRADE_SLICE_DIR)/finish/stats_slice.spef \
		PATHS_OUT=$(GRADE_RUN_PATHS)/slice.tsv,$(GRADE_RUN_PATHS)/slice.log) || { tail -5 $(GRADE_RUN_PATHS)/slice.log; exit 1; }
	@$(call check_layout_run,flow/lib/worst_paths.tcl,PATHS_LEVEL=top PATHS_SDC=$(GRADE_TOP_SDC) PATHS_COUNT=300 \
		PATHS_SLICE_NETLIST=$(GRADE_SLICE_DIR)/finish/stats_slice.v PATHS_SLICE_SPEF=$(GRADE_SLICE_DIR)/finish/stats_slice.spef \
		PATHS_TOP_NETLIST=$(GRADE_TOP_DIR)/final/stats_engine.v PATHS_TOP_SPEF=$(GRADE_TOP_DIR)/final/stats_engine.spef \
		PATHS_OUT=$(GRADE_RUN_PATHS)/top.tsv,$(GRADE_RUN_PATHS)/top.log) || { tail -5 $(GRADE_RUN_PATHS)/top.log; exit 1; }
	@python3 flow/lib/path_classes.py --level slice --count 50 $(GRADE_RUN_PATHS)/slice.tsv | tee $(GRADE_RUN_PATHS)/classes.txt
	@python3 flow/lib/path_classes.py --level top --count 50 $(GRADE_RUN_PATHS)/top.tsv | tee -a $(GRADE_RUN_PATHS)/classes.txt

# Constraints and taps of the grade's placed levels, before routing
.PHONY: grade-early-slice grade-early-top
grade-early-slice: $(GRADE_SLICE_DIR)/place/stats_slice.odb
	signoff run signoff/stats_slice_1200.toml --early $(GRADE_SLICE_DIR)/place/stats_slice.def --out $(GRADE_SLICE_DIR)/early

grade-early-top: $(GRADE_TOP_DIR)/place/stats_engine.odb $(GRADE_SLICE_VIEWS)/stats_slice.lef $(GRADE_SLICE_TIMING_VIEWS)
	signoff run signoff/stats_engine_1200.toml --early $(GRADE_TOP_DIR)/place/stats_engine.def --out $(GRADE_TOP_DIR)/early

# The grade's slice utilization bar (the specification, section Release 2.0), read by
# make own-checks CHECK_TOP=grade
GRADE_SLICE_UTILIZATION := 51.9 52.9

# The LEF comparison on a pair that differs in one pin and in the outline
.PHONY: test-compare-lef
test-compare-lef:
	@python3 flow/views/compare_lef.py tests/cases/lef_reference.lef tests/cases/lef_reference.lef --macro block_a
	@if python3 flow/views/compare_lef.py tests/cases/lef_reference.lef tests/cases/lef_pin_moved.lef --macro block_a; then \
		echo "FAIL: the LEF comparison accepted a moved pin and a wider outline"; exit 1; \
	else echo "ok: the LEF comparison refused tests/cases/lef_pin_moved.lef"; fi

# Pictures of both levels: placement, routed, congestion and the spare cell map
$(GRADE_TOP_DIR)/%/stats_engine.png: $(GRADE_TOP_DIR)/%/stats_engine.odb flow/stats_engine_1200/picture.tcl flow/stats_engine/picture.tcl flow/lib/picture_view.tcl
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_TOP_DIR)/$*/stats_engine.def PICTURE_FILE=$@ \
		openroad -no_splash -exit flow/stats_engine_1200/picture.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

$(GRADE_TOP_DIR)/global_route/congestion.png: $(GRADE_TOP_DIR)/route/stats_engine.odb flow/lib/congestion_picture.tcl flow/lib/picture_view.tcl
	$(call congestion_picture,$(GRADE_TOP_DIR)/global_route/stats_engine.def,$@)

# $(call spare_picture,DESIGN,DEF,PNG,SLICE_LEF)
define spare_picture
	@rm -f $(3)
	@QT_QPA_PLATFORM=offscreen PICTURE_DESIGN=$(1) PICTURE_DEF=$(2) PICTURE_FILE=$(3) PICTURE_SLICE_LEF=$(4) PICTURE_VIEW=placement \
		openroad -no_splash -exit flow/lib/spare_picture.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
	@test -s $(3) || { echo "no picture written: $(3)"; exit 1; }
endef

$(GRADE_SLICE_DIR)/finish/spares.png: $(GRADE_SLICE_DIR)/finish/stats_slice.odb flow/lib/spare_picture.tcl flow/lib/picture_view.tcl
	$(call spare_picture,stats_slice,$(GRADE_SLICE_DIR)/finish/stats_slice.def,$@,)

$(GRADE_TOP_DIR)/final/spares.png: $(GRADE_TOP_DIR)/final/stats_engine.odb flow/lib/spare_picture.tcl flow/lib/picture_view.tcl
	$(call spare_picture,stats_engine,$(GRADE_TOP_DIR)/final/stats_engine.def,$@,$(GRADE_SLICE_VIEWS)/stats_slice.lef)

.PHONY: grade-pictures
grade-pictures: $(GRADE_SLICE_DIR)/place/stats_slice.png $(GRADE_SLICE_DIR)/finish/stats_slice.png $(GRADE_SLICE_DIR)/clock/congestion.png \
	$(GRADE_TOP_DIR)/place/stats_engine.png $(GRADE_TOP_DIR)/final/stats_engine.png $(GRADE_TOP_DIR)/global_route/congestion.png \
	$(GRADE_SLICE_DIR)/finish/spares.png $(GRADE_TOP_DIR)/final/spares.png

# Spare cells of both levels by cell and region, and the utilization with and without
# them, into the run record's table (generated, with this rule)
GRADE_CELL_LEFS := $(foreach flavour,R L SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef $(SLICE_PLATFORM)/lef/fakeram7_256x32.lef

.PHONY: grade-spare-report test-spare-report
grade-spare-report: $(GRADE_SLICE_DIR)/finish/stats_slice.odb $(GRADE_TOP_DIR)/final/stats_engine.odb
	@{ echo "# Generated by make grade-spare-report (flow/lib/spare_report.py) from the final DEFs of both levels."; \
		python3 flow/lib/spare_report.py --def $(GRADE_SLICE_DIR)/finish/stats_slice.def $(addprefix --lef ,$(GRADE_CELL_LEFS)) && \
		python3 flow/lib/spare_report.py --def $(GRADE_TOP_DIR)/final/stats_engine.def $(addprefix --lef ,$(GRADE_CELL_LEFS)) \
			--lef $(GRADE_SLICE_VIEWS)/stats_slice.lef; } > runs/release_2_0_spares.txt
	@cat runs/release_2_0_spares.txt

# The report on release 1.0's slice, which has no spares, must fail.
test-spare-report: $(SLICE_DIR)/finish/stats_slice.odb
	@if python3 flow/lib/spare_report.py --def $(SLICE_DIR)/finish/stats_slice.def $(addprefix --lef ,$(GRADE_CELL_LEFS)) > $(GRADE_DIR)/spare_report_bad.log 2>&1; \
		then echo "FAIL: the spare report accepted release 1.0's slice"; exit 1; \
		else echo "ok: the spare report refused release 1.0's slice: $$(tail -1 $(GRADE_DIR)/spare_report_bad.log)"; fi

# Leakage by threshold voltage at TT of release 1.0 and release 2.0, from the hand-off
# netlists (make views first), into the run record's table (generated, with this rule)
.PHONY: grade-leakage
grade-leakage:
	@mkdir -p $(GRADE_DIR)/leakage
	@for release in 1_0 2_0; do \
		views=$(VIEWS_DIR)$$([ $$release = 2_0 ] && echo /release_2_0); \
		$(call check_layout_run,flow/lib/leakage_by_vt.tcl,LEAK_CORNER=TT LEAK_TOP_NETLIST=$$views/stats_engine.v \
			LEAK_SLICE_NETLIST=$$views/stats_slice.v LEAK_OUT=$(GRADE_DIR)/leakage/release_$$release.txt,$(GRADE_DIR)/leakage/release_$$release.log) \
			|| { tail -3 $(GRADE_DIR)/leakage/release_$$release.log; exit 1; }; done
	@{ echo "# Generated by make grade-leakage (flow/lib/leakage_by_vt.tcl) from the hand-off netlists of each release."; \
		for release in 1_0 2_0; do echo "# release $$release" | tr _ .; cat $(GRADE_DIR)/leakage/release_$$release.txt; done; } > runs/release_2_0_leakage.txt
	@cat runs/release_2_0_leakage.txt
