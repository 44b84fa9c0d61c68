# Layout of the top and the slice's hand-off views with laypnr, pictures and checks with openroad

TOP_PLACE_THREADS ?= 4
TOP_LAYOUT_THREADS ?= 8
TOP_LAYOUT_TOOL := $(shell laypnr -version 2>&1 | tail -1)

# $(call top_layout_run,SCRIPT,CHECKS,LOG,THREADS)
# A failed run leaves no target behind, so that make runs it again.
define top_layout_run
	@mkdir -p $(dir $(3))
	@echo "layout: $(1)"
	@LAYOUT_SCRIPT=$(1) LAYOUT_CHECKS="$(2)" laypnr -threads $(4) -no_splash --no-guess -exit \
		-log $(3) tools/pnr_top_stage.tcl > /dev/null 2>&1 \
		|| { rm -f $@; grep -v '^\[INFO' $(3) | tail -20; exit 1; }
	@grep -h '^The run ends' $(3)
endef

# $(call top_picture,DEF,PNG[,VIEW]), VIEW placement or routed, else taken from the DEF
define top_picture
	@rm -f $(2)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_VIEW=$(3) \
		openroad -no_splash -exit flow/stats_engine/picture.tcl > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
	@test -s $(2) || { echo "no picture written: $(2)"; exit 1; }
endef

# $(call top_floorplan_check_command,DEF,GUIDES)
top_floorplan_check_command = CHECK_DEF=$(1) CHECK_GUIDES=$(2) openroad -no_splash -exit checks/top_floorplan_check.tcl

# $(call top_floorplan_check,DEF,GUIDES,LOG)
define top_floorplan_check
	@$(call top_floorplan_check_command,$(1),$(2)) > $(3) 2>&1; status=$$?; \
		grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license\|^read ' $(3); exit $$status
endef

# Top GDS from the finished database with the kit's cell layouts. The spine macros have
# no layout, and the slices are merged in afterwards.
$(BUILD)/stats_engine/final/stats_engine_cells.gds: $(BUILD)/stats_engine/final/stats_engine.odb tools/pnr_top_gds.tcl
	@GDS_DATABASE=$< GDS_FILE=$@ laypnr -threads $(TOP_LAYOUT_THREADS) -no_splash -exit \
		-log $(BUILD)/stats_engine/final/gds.log tools/pnr_top_gds.tcl > /dev/null 2>&1 \
		|| { rm -f $@; grep -v '^\[INFO' $(BUILD)/stats_engine/final/gds.log | tail -20; exit 1; }
	@test -s $@ || { echo "no GDS written: $@"; exit 1; }

# Top GDS of the release 1.1 ECO, the same way
$(BUILD)/eco/stats_engine/final/stats_engine_cells.gds: $(BUILD)/eco/stats_engine/final/stats_engine.odb tools/pnr_top_gds.tcl
	@GDS_DATABASE=$< GDS_FILE=$@ laypnr -threads $(TOP_LAYOUT_THREADS) -no_splash -exit \
		-log $(BUILD)/eco/stats_engine/final/gds.log tools/pnr_top_gds.tcl > /dev/null 2>&1 \
		|| { rm -f $@; grep -v '^\[INFO' $(BUILD)/eco/stats_engine/final/gds.log | tail -20; exit 1; }
	@test -s $@ || { echo "no GDS written: $@"; exit 1; }

# Top GDS of release 2.0, the 1.2 GHz grade, the same way
$(BUILD)/stats_engine_1200/final/stats_engine_cells.gds: $(BUILD)/stats_engine_1200/final/stats_engine.odb tools/pnr_top_gds.tcl
	@GDS_DATABASE=$< GDS_FILE=$@ laypnr -threads $(TOP_LAYOUT_THREADS) -no_splash -exit \
		-log $(BUILD)/stats_engine_1200/final/gds.log tools/pnr_top_gds.tcl > /dev/null 2>&1 \
		|| { rm -f $@; grep -v '^\[INFO' $(BUILD)/stats_engine_1200/final/gds.log | tail -20; exit 1; }
	@test -s $@ || { echo "no GDS written: $@"; exit 1; }

# Top GDS of release 2.1, the metal-only ECO on release 2.0's top, the same way
$(BUILD)/eco21/stats_engine/final/stats_engine_cells.gds: $(BUILD)/eco21/stats_engine/final/stats_engine.odb tools/pnr_top_gds.tcl
	@GDS_DATABASE=$< GDS_FILE=$@ laypnr -threads $(TOP_LAYOUT_THREADS) -no_splash -exit \
		-log $(BUILD)/eco21/stats_engine/final/gds.log tools/pnr_top_gds.tcl > /dev/null 2>&1 \
		|| { rm -f $@; grep -v '^\[INFO' $(BUILD)/eco21/stats_engine/final/gds.log | tail -20; exit 1; }
	@test -s $@ || { echo "no GDS written: $@"; exit 1; }

# Top GDS of release 3.0, the same way
$(BUILD)/stats_engine_1200_lp/final/stats_engine_cells.gds: $(BUILD)/stats_engine_1200_lp/final/stats_engine.odb tools/pnr_top_gds.tcl
	@GDS_DATABASE=$< GDS_FILE=$@ laypnr -threads $(TOP_LAYOUT_THREADS) -no_splash -exit \
		-log $(BUILD)/stats_engine_1200_lp/final/gds.log tools/pnr_top_gds.tcl > /dev/null 2>&1 \
		|| { rm -f $@; grep -v '^\[INFO' $(BUILD)/stats_engine_1200_lp/final/gds.log | tail -20; exit 1; }
	@test -s $@ || { echo "no GDS written: $@"; exit 1; }
