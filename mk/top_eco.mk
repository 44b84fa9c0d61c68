# Release 1.1: the patched copy of the RTL and testbench, its synthesis, and the ECO on
# the released top

ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCE := $(ECO_DIR)/source

# Patched copy of rtl/ and tb/, made again whenever the content of either or of the
# patch changes
$(ECO_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv)),eco-source)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $@
	@cp -r rtl tb $(ECO_SOURCE)/
	@patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH) || { echo "$(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	@find $(ECO_SOURCE) -name '*.orig' -delete
	@touch $@
	@echo "eco: $(ECO_PATCH) applied in $(ECO_SOURCE)"

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# Synthesis of the patched top with the release's script and settings
ECO_SYNTH := $(ECO_DIR)/synth/stats_engine
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv))))

$(ECO_SYNTH)/inputs.sha: $(ECO_SOURCE)/applied $(BUILD)/lib/dont_use.txt FORCE
	$(call content_stamp,$@,tools/synth.tcl $(TOP_SDC) $(ECO_RTL) $(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(SS_LIBS) $(MACRO_LIBS),$(call synth_settings,stats_engine,$(TOP_SDC),stats_slice))

$(ECO_SYNTH)/synth.v: RTL_FILES = $(ECO_RTL)
$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha
	$(call synth_run,stats_engine,$(TOP_SDC),stats_slice)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# Cones of the changed registers in the patched netlist
ECO_TOP := $(ECO_DIR)/stats_engine
ECO_LEFS := $(foreach flavour,R L SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SLICE_PLATFORM)/lef/fakeram7_256x32.lef $(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef $(SLICE_VIEW_DIR)/stats_slice.lef

$(ECO_TOP)/cones.tcl: $(ECO_SYNTH)/synth.v eco/release_1_1.registers flow/stats_engine/eco_cones.py $(SLICE_VIEW_DIR)/stats_slice.lef
	@mkdir -p $(@D)
	python3 flow/stats_engine/eco_cones.py --netlist $< $(addprefix --lef ,$(ECO_LEFS)) \
		--registers eco/release_1_1.registers --out $@

# The ECO on the released routed top, from its cones to the filled database
$(ECO_TOP)/final/inputs.sha: $(ECO_TOP)/cones.tcl $(TOP_DIR)/final/stats_engine.odb FORCE
	$(call content_stamp,$@,flow/stats_engine/eco_1_1.tcl $(TOP_COMMON_INPUTS) $(TOP_TIMED_INPUTS) $(ECO_TOP)/cones.tcl $(TOP_DIR)/final/stats_engine.odb,"$(TOP_LAYOUT_TOOL)" $(TOP_LAYOUT_THREADS))

$(ECO_TOP)/final/stats_engine.odb: export ECO_ROOT := $(ECO_TOP)
$(ECO_TOP)/final/stats_engine.odb: export ECO_CONES := $(ECO_TOP)/cones.tcl
$(ECO_TOP)/final/stats_engine.odb: $(ECO_TOP)/final/inputs.sha
	$(call top_layout_run,flow/stats_engine/eco_1_1.tcl,$(TOP_ROUTED_CHECKS),$(ECO_TOP)/final/eco.log,$(TOP_LAYOUT_THREADS))

.PHONY: eco-top
eco-top: $(ECO_TOP)/final/stats_engine.odb

# GDS of the ECO'd top with the released slices merged in
$(ECO_TOP)/final/stats_engine.gds: $(ECO_TOP)/final/stats_engine_cells.gds $(SLICE_GDS) flow/stats_engine/merge_gds.py
	$(PYTHON_EXE) flow/stats_engine/merge_gds.py $< $(SLICE_GDS) $@

.PHONY: eco-gds
eco-gds: $(ECO_TOP)/final/stats_engine.gds

# Placement picture of the ECO'd top and a close view of its new cells
$(ECO_TOP)/final/eco_place.png $(ECO_TOP)/final/eco_close.png &: $(ECO_TOP)/final/stats_engine.odb flow/stats_engine/eco_picture.tcl flow/lib/picture_view.tcl
	@rm -f $(ECO_TOP)/final/eco_place.png $(ECO_TOP)/final/eco_close.png
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP)/final/stats_engine.def PICTURE_VIEW=placement \
		PICTURE_FILE=$(ECO_TOP)/final/eco_place.png PICTURE_CLOSE_FILE=$(ECO_TOP)/final/eco_close.png \
		openroad -no_splash -exit flow/stats_engine/eco_picture.tcl > $(ECO_TOP)/final/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/final/eco_picture.log; exit 1; }
	@test -s $(ECO_TOP)/final/eco_close.png || { echo "no picture written"; exit 1; }
	@grep -h '^picture' $(ECO_TOP)/final/eco_picture.log

.PHONY: eco-pictures
eco-pictures: $(ECO_TOP)/final/eco_place.png $(ECO_TOP)/final/eco_close.png

# The ECO stage writes its netlist beside the database.
$(ECO_TOP)/final/stats_engine.v: $(ECO_TOP)/final/stats_engine.odb ;
