# Release 2.0's layout checks in CI. Release 2.1 changes only the top's metal, so
# release 2.0's databases are the newest placed ones.

# Files in mk/ are read in name order, before grade.mk sets the grade's names, so the
# prerequisites below name the folders outright. The recipes are expanded later and
# use the names.

# Equivalence of the grade's slice after global placement with the grade's RTL
.PHONY: grade-eq-slice
grade-eq-slice: $(BUILD)/stats_slice_1200/global_place/stats_slice.odb $(BUILD)/grade/synth/stats_slice/synth.v
	$(call eq_run,$(EQ_DIR)/stats_slice_1200,stats_slice,$(GRADE_RTL),$(GRADE_SLICE_DIR)/global_place/stats_slice.v,$(GRADE_SYNTH)/stats_slice/stages,core_clk)

# Floorplan and scan targets of the routed grade slice, with the grade's utilization bar
.PHONY: grade-floorplan-check
grade-floorplan-check: export CHECK_UTILIZATION = $(GRADE_SLICE_UTILIZATION)
grade-floorplan-check: $(BUILD)/stats_slice_1200/finish/stats_slice.odb
	$(call layout_check,checks/floorplan_check.tcl,$(GRADE_SLICE_DIR)/finish/stats_slice.def,$(GRADE_SLICE_DIR)/finish/floorplan_check.log)

# Floorplan targets of the placed grade top. The check reads the slice's abstract from
# release 1.0's folder, which has the grade's outline and pins.
.PHONY: grade-top-floorplan-check
grade-top-floorplan-check: $(BUILD)/stats_engine_1200/place/stats_engine.odb $(BUILD)/stats_slice/abstract/stats_slice.lef
	$(call top_floorplan_check,$(GRADE_TOP_DIR)/place/stats_engine.def,$(GRADE_TOP_DIR)/place/stats_engine.guide,$(GRADE_TOP_DIR)/floorplan_check.log)

# The own checks on their bad inputs, made from the grade's placed databases
GRADE_PLACED_VIEWS = $(OWN_DIR)/grade_place

.PHONY: grade-check-views grade-test-own-checks
grade-check-views: $(BUILD)/stats_slice_1200/place/stats_slice.odb $(BUILD)/stats_engine_1200/place/stats_engine.odb
	@mkdir -p $(GRADE_PLACED_VIEWS)
	@$(call check_layout_run,checks/placed_views.tcl,VIEW_DB=$(GRADE_SLICE_DIR)/place/stats_slice.odb \
		VIEW_NETLIST=$(GRADE_PLACED_VIEWS)/stats_slice.v VIEW_SPEF=$(GRADE_PLACED_VIEWS)/stats_slice.spef,$(GRADE_PLACED_VIEWS)/stats_slice.log) \
		|| { tail -5 $(GRADE_PLACED_VIEWS)/stats_slice.log; exit 1; }
	@$(call check_layout_run,checks/placed_views.tcl,VIEW_DB=$(GRADE_TOP_DIR)/place/stats_engine.odb \
		VIEW_BLOCK_LIB=$(GRADE_SLICE_VIEWS)/stats_slice_slow.lib VIEW_NETLIST=$(GRADE_PLACED_VIEWS)/stats_engine.v \
		VIEW_SPEF=$(GRADE_PLACED_VIEWS)/stats_engine.spef,$(GRADE_PLACED_VIEWS)/stats_engine.log) \
		|| { tail -5 $(GRADE_PLACED_VIEWS)/stats_engine.log; exit 1; }
	@echo "placed views of release 2.0 in $(GRADE_PLACED_VIEWS)"

grade-test-own-checks: grade-check-views
	@$(MAKE) --no-print-directory test-own-checks CHECK_STAGE=place PLACED_VIEWS=$(GRADE_PLACED_VIEWS) \
		TOP_CHECK_DEF=$(GRADE_TOP_DIR)/place/stats_engine.def SLICE_CHECK_LEF=$(GRADE_SLICE_VIEWS)/stats_slice.lef
