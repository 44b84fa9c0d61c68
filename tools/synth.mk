# Synthesis of both levels with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS := 4
SYNTH_EFFORT := medium
SYNTH_LEAK_PRICE := 0.04
SYNTH_SDC_DIR := /opt/signoff
SLICE_SDC ?= constraints/stats_slice_func.sdc
TOP_SDC ?= constraints/stats_engine_func.sdc

# $(call synth_settings,TOP,SDC,BLACKBOX)
synth_settings = top=$(1) sdc=$(2) blackbox=$(3) threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
	leak_price=$(SYNTH_LEAK_PRICE) "$$(gatesyn --version)"

# $(call synth_run,TOP,SDC,BLACKBOX)
define synth_run
	@rm -f $(@D)/synth.v
	@echo "synthesis of $(1) into $(@D)"
	@gatesyn tools/synth.tcl -top $(1) -out $(@D) -sdc $(2) -sdc_dir $(SYNTH_SDC_DIR) \
		-threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) -leak_price $(SYNTH_LEAK_PRICE) \
		$(addprefix -lib ,$(SS_LIBS) $(MACRO_LIBS)) \
		-dont_use $(LIB_DIR)/restricted_dont_use.txt -dont_use $(LIB_DIR)/flow_dont_use.txt \
		$(addprefix -blackbox ,$(3)) $(addprefix -rtl ,$(RTL_FILES)) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
endef

# Slice alone
$(SYNTH_DIR)/stats_slice/inputs.sha: $(BUILD)/lib/dont_use.txt FORCE
	$(call content_stamp,$@,tools/synth.tcl $(SLICE_SDC) $(RTL_FILES) $(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(SS_LIBS) $(MACRO_LIBS),$(call synth_settings,stats_slice,$(SLICE_SDC),))

$(SYNTH_DIR)/stats_slice/synth.v: $(SYNTH_DIR)/stats_slice/inputs.sha
	$(call synth_run,stats_slice,$(SLICE_SDC),)

# Top with the slice as a black box
$(SYNTH_DIR)/stats_engine/inputs.sha: $(BUILD)/lib/dont_use.txt FORCE
	$(call content_stamp,$@,tools/synth.tcl $(TOP_SDC) $(RTL_FILES) $(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(SS_LIBS) $(MACRO_LIBS),$(call synth_settings,stats_engine,$(TOP_SDC),stats_slice))

$(SYNTH_DIR)/stats_engine/synth.v: $(SYNTH_DIR)/stats_engine/inputs.sha
	$(call synth_run,stats_engine,$(TOP_SDC),stats_slice)

.PHONY: synth-slice synth-top synth
synth-slice: $(SYNTH_DIR)/stats_slice/synth.v
synth-top: $(SYNTH_DIR)/stats_engine/synth.v
synth: synth-slice synth-top
