# Hand-off views for chip integration, written from the finished databases alone

VIEW_TOP_GDS := $(BUILD)/stats_engine/final/stats_engine.gds
VIEW_RESTRICTED_LIST := $(LIB_DIR)/restricted_dont_use.txt

# Inputs
# The databases are read and never rebuilt from here, so they are no prerequisites of
# make's own. A stamp for each group holds the digest of its files and changes only
# with their content.
VIEW_INPUTS_slice := $(VIEW_SLICE_DB)
VIEW_INPUTS_top := $(VIEW_TOP_DB) $(foreach corner,$(VIEW_CORNERS),$(VIEW_SLICE_VIEWS)/stats_slice_$(corner).lib)
VIEW_INPUTS_gds := $(VIEW_TOP_GDS)
VIEW_INPUTS_restricted := $(VIEW_RESTRICTED_LIST)

$(VIEWS_DIR)/inputs/%.sha: FORCE
	@for file in $(VIEW_INPUTS_$*); do test -s $$file || { \
		echo "views: $$file is missing. The views are written from the finished databases alone, so finish the layout first."; exit 1; }; done
	$(call content_stamp,$@,$(VIEW_INPUTS_$*),"$(TOP_LAYOUT_TOOL)")

# Copies
$(VIEWS_DIR)/stats_engine.gds: $(VIEWS_DIR)/inputs/gds.sha
	cp $(VIEW_TOP_GDS) $@

$(VIEWS_DIR)/restricted_dont_use.txt: $(VIEWS_DIR)/inputs/restricted.sha
	cp $(VIEW_RESTRICTED_LIST) $@

$(VIEWS_DIR)/restricted_cells.tcl: flow/restricted_cells.tcl
	@mkdir -p $(dir $@)
	cp $< $@

# Views
VIEW_FILES := stats_engine.gds stats_engine.lef \
	$(foreach corner,$(VIEW_CORNERS),stats_engine_$(corner).lib) \
	stats_engine.v stats_engine_supplies.v stats_slice.v stats_slice_supplies.v \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),stats_engine_$(mode)_$(corner).sdc)) \
	stats_engine.spef stats_slice.spef \
	restricted_cells.tcl restricted_dont_use.txt \
	stats_engine_scan.def stats_slice_scan.def stats_engine_scan.txt stats_slice_scan.txt $(VIEW_EXTRA_FILES)
VIEW_EXTRA_FILES ?=

# The manifest is written on every call, so that it names the checkout at hand.
$(VIEWS_DIR)/MANIFEST.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) flow/views/manifest.tcl FORCE
	@tclsh flow/views/manifest.tcl $(VIEWS_DIR) "$(VIEW_FILES)" "$(foreach group,slice top gds restricted,$(VIEW_INPUTS_$(group)))" > $@.new
	@mv $@.new $@
	@echo "views: $@"

# Release 2.0: the same set from the grade's own databases and constraints, with the
# spare cell lists. Its LEF must keep release 1.0's outline and pins.
VIEWS_WITH_GRADE ?= 1
VIEWS_GRADE_SETTINGS = VIEWS_WITH_ECO=0 VIEWS_WITH_GRADE=0 VIEWS_WITH_ECO21=0 VIEWS_WITH_LP=0 VIEWS_DIR=$(VIEWS_DIR)/release_2_0 \
	VIEW_TOP_DB=$(GRADE_TOP_DIR)/final/stats_engine.odb VIEW_TOP_GDS=$(GRADE_TOP_DIR)/final/stats_engine.gds \
	VIEW_SLICE_DB=$(GRADE_SLICE_DIR)/finish/stats_slice.odb VIEW_SLICE_VIEWS=$(GRADE_SLICE_VIEWS) \
	VIEW_CONSTRAINTS=constraints/stats_engine_1200 VIEW_EXTRA_FILES="stats_engine_spares.txt stats_slice_spares.txt"

# $(call views_grade_lef,LOG)
define views_grade_lef
	@python3 flow/views/compare_lef.py $(VIEWS_DIR)/stats_engine.lef $(VIEWS_DIR)/release_2_0/stats_engine.lef \
		--macro stats_engine > $(1) 2>&1; cat $(1)
endef

# Release 2.1: the same set from the ECO'd grade top and release 2.0's slice, whose spare
# lists mark the spares that the ECO took. Its LEF must keep release 2.0's outline and pins.
VIEWS_WITH_ECO21 ?= 1
VIEWS_ECO21_SETTINGS = VIEWS_WITH_ECO=0 VIEWS_WITH_GRADE=0 VIEWS_WITH_ECO21=0 VIEWS_WITH_LP=0 VIEWS_DIR=$(VIEWS_DIR)/release_2_1 \
	VIEW_TOP_DB=$(ECO21_TOP)/final/stats_engine.odb VIEW_TOP_GDS=$(ECO21_TOP)/final/stats_engine.gds \
	VIEW_SLICE_DB=$(GRADE_SLICE_DIR)/finish/stats_slice.odb VIEW_SLICE_VIEWS=$(GRADE_SLICE_VIEWS) \
	VIEW_CONSTRAINTS=constraints/stats_engine_1200 VIEW_EXTRA_FILES="stats_engine_spares.txt stats_slice_spares.txt"

# $(call views_eco21_lef,LOG): the LEF against release 2.0's, and the scan chain tables,
# which the ECO leaves as they are, byte for byte
define views_eco21_lef
	@python3 flow/views/compare_lef.py $(VIEWS_DIR)/release_2_0/stats_engine.lef $(VIEWS_DIR)/release_2_1/stats_engine.lef \
		--macro stats_engine > $(1) 2>&1; cat $(1)
	@for file in stats_engine_scan.txt stats_engine_scan.def stats_slice_scan.txt; do \
		if cmp -s $(VIEWS_DIR)/release_2_0/$$file $(VIEWS_DIR)/release_2_1/$$file; then \
			echo "pass  scan: release 2.1's $$file equals release 2.0's"; \
		else echo "FAIL  scan: release 2.1's $$file differs from release 2.0's"; fi; done | tee -a $(1)
	@! grep -q '^FAIL' $(1)
endef

# Release 3.0: the same set from its own databases of both levels, with the spare cell
# lists and the constraints of the scan enable mode. Its LEF must keep release 2.0's
# outline and pins.
VIEWS_WITH_LP ?= 1
VIEWS_LP_SETTINGS = VIEWS_WITH_ECO=0 VIEWS_WITH_GRADE=0 VIEWS_WITH_ECO21=0 VIEWS_WITH_LP=0 VIEWS_DIR=$(VIEWS_DIR)/release_3_0 \
	VIEW_MODES="func shift scan_enable" \
	VIEW_TOP_DB=$(LP_TOP_DIR)/final/stats_engine.odb VIEW_TOP_GDS=$(LP_TOP_DIR)/final/stats_engine.gds \
	VIEW_SLICE_DB=$(LP_SLICE_DIR)/finish/stats_slice.odb VIEW_SLICE_VIEWS=$(LP_SLICE_VIEWS) \
	VIEW_CONSTRAINTS=constraints/stats_engine_1200 VIEW_EXTRA_FILES="stats_engine_spares.txt stats_slice_spares.txt"

# $(call views_lp_lef,LOG)
define views_lp_lef
	@python3 flow/views/compare_lef.py $(VIEWS_DIR)/release_2_0/stats_engine.lef $(VIEWS_DIR)/release_3_0/stats_engine.lef \
		--macro stats_engine > $(1) 2>&1; cat $(1)
endef

# Release 1.1: the same set again from the ECO'd top, beside release 1.0's. Its slice
# views equal release 1.0's, and so must its LEF, since the ECO moves no pin.
VIEWS_WITH_ECO ?= 1
VIEWS_ECO_SETTINGS = VIEWS_WITH_ECO=0 VIEWS_WITH_GRADE=0 VIEWS_WITH_ECO21=0 VIEWS_WITH_LP=0 VIEWS_DIR=$(VIEWS_DIR)/release_1_1 \
	VIEW_TOP_DB=$(ECO_TOP)/final/stats_engine.odb VIEW_TOP_GDS=$(ECO_TOP)/final/stats_engine.gds

# $(call views_same_lef,LOG)
define views_same_lef
	@if cmp -s $(VIEWS_DIR)/stats_engine.lef $(VIEWS_DIR)/release_1_1/stats_engine.lef; then \
		echo "pass  lef: release 1.1's stats_engine.lef equals release 1.0's, sha256 $$(sha256sum < $(VIEWS_DIR)/stats_engine.lef | cut -c1-16)"; \
	else echo "FAIL  lef: release 1.1's stats_engine.lef differs from release 1.0's"; fi | tee $(1)
endef

.PHONY: views views-readback
views: $(VIEWS_DIR)/MANIFEST.txt
	@cd $(VIEWS_DIR) && ls -l $(VIEW_FILES) MANIFEST.txt | awk '{ printf "  %12s  %s\n", $$5, $$9 }'
ifeq ($(VIEWS_WITH_ECO),1)
	@echo "views of release 1.1 in $(VIEWS_DIR)/release_1_1"
	@$(MAKE) --no-print-directory views $(VIEWS_ECO_SETTINGS)
	@mkdir -p $(VIEWS_READBACK)
	$(call views_same_lef,$(VIEWS_READBACK)/lef_release_1_1.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_1_1.txt
endif
ifeq ($(VIEWS_WITH_GRADE),1)
	@echo "views of release 2.0 in $(VIEWS_DIR)/release_2_0"
	@$(MAKE) --no-print-directory views $(VIEWS_GRADE_SETTINGS)
	@mkdir -p $(VIEWS_READBACK)
	$(call views_grade_lef,$(VIEWS_READBACK)/lef_release_2_0.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_2_0.txt
endif
ifeq ($(VIEWS_WITH_ECO21),1)
	@echo "views of release 2.1 in $(VIEWS_DIR)/release_2_1"
	@$(MAKE) --no-print-directory views $(VIEWS_ECO21_SETTINGS)
	@mkdir -p $(VIEWS_READBACK)
	$(call views_eco21_lef,$(VIEWS_READBACK)/lef_release_2_1.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_2_1.txt
endif
ifeq ($(VIEWS_WITH_LP),1)
	@echo "views of release 3.0 in $(VIEWS_DIR)/release_3_0"
	@$(MAKE) --no-print-directory views $(VIEWS_LP_SETTINGS)
	@mkdir -p $(VIEWS_READBACK)
	$(call views_lp_lef,$(VIEWS_READBACK)/lef_release_3_0.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_3_0.txt
endif

# Read-back of every view by the tool that uses it, into one short log
views-readback: views $(VIEWS_READBACK_RESULTS)
	@cat $(VIEWS_READBACK_RESULTS) > $(VIEWS_READBACK)/readback.log
	@cat $(VIEWS_READBACK)/readback.log
	@! grep -q 'FAIL' $(VIEWS_READBACK)/readback.log
ifeq ($(VIEWS_WITH_ECO),1)
	@echo "read-back of release 1.1"
	@$(MAKE) --no-print-directory views-readback $(VIEWS_ECO_SETTINGS)
	$(call views_same_lef,$(VIEWS_READBACK)/lef_release_1_1.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_1_1.txt
endif
ifeq ($(VIEWS_WITH_GRADE),1)
	@echo "read-back of release 2.0"
	@$(MAKE) --no-print-directory views-readback $(VIEWS_GRADE_SETTINGS)
	$(call views_grade_lef,$(VIEWS_READBACK)/lef_release_2_0.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_2_0.txt
endif
ifeq ($(VIEWS_WITH_ECO21),1)
	@echo "read-back of release 2.1"
	@$(MAKE) --no-print-directory views-readback $(VIEWS_ECO21_SETTINGS)
	$(call views_eco21_lef,$(VIEWS_READBACK)/lef_release_2_1.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_2_1.txt
endif
ifeq ($(VIEWS_WITH_LP),1)
	@echo "read-back of release 3.0"
	@$(MAKE) --no-print-directory views-readback $(VIEWS_LP_SETTINGS)
	$(call views_lp_lef,$(VIEWS_READBACK)/lef_release_3_0.txt)
	@grep -q '^pass' $(VIEWS_READBACK)/lef_release_3_0.txt
endif
