# Restricted library, synthesis inputs and netlist checks

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD)/lib
CHECK_DIR := $(BUILD)/checks
SLVT_MAX_PCT := 28

# SS corner (0.63 V, 100 C), standard cells first since the first file sets the units
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# Packages first, since the sources form one compilation unit
RTL_PACKAGES = rtl/stats_pkg.sv $(filter-out rtl/stats_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# Rewrites STAMP only when the digest of FILES and TEXT changes, so that a fresh
# checkout with new dates but the same content rebuilds nothing.
# $(call content_stamp,STAMP,FILES,TEXT)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' $(3); sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# Restricted list
$(LIB_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,flow/restricted_cells.tcl flow/flow_dont_use.txt $(sort $(wildcard $(ASAP7_LIB_DIR)/*_SS_*.lib*)),$(ASAP7_LIB_DIR))

$(LIB_DIR)/restricted_dont_use.txt $(LIB_DIR)/flow_dont_use.txt $(LIB_DIR)/dont_use.txt $(LIB_DIR)/restricted_report.txt &: $(LIB_DIR)/inputs.sha
	tclsh flow/restricted_cells.tcl $(ASAP7_LIB_DIR) flow/flow_dont_use.txt $(LIB_DIR)

.PHONY: restricted-lib
restricted-lib: $(LIB_DIR)/dont_use.txt

# Netlist checks on both levels
NETLISTS ?= $(BUILD)/synth/stats_slice/synth.v $(BUILD)/synth/stats_engine/synth.v

.PHONY: check-netlists check-banned check-slvt
check-netlists: check-banned check-slvt

check-banned: $(LIB_DIR)/dont_use.txt $(NETLISTS)
	tclsh checks/banned_cells.tcl -list $(LIB_DIR)/restricted_dont_use.txt -list $(LIB_DIR)/flow_dont_use.txt $(NETLISTS)

check-slvt: $(NETLISTS)
	tclsh checks/slvt_share.tcl -max $(SLVT_MAX_PCT) $(NETLISTS)

# The checks themselves, on the inputs in tests/cases
define expect_fail
	@if $(1) > $(CHECK_DIR)/last.log 2>&1; then cat $(CHECK_DIR)/last.log; echo "FAIL: accepted $(2)"; exit 1; else echo "ok: rejected $(2)"; fi
endef

.PHONY: test-netlist-checks
test-netlist-checks: $(LIB_DIR)/dont_use.txt
	@mkdir -p $(CHECK_DIR)
	tclsh checks/banned_cells.tcl -list $(LIB_DIR)/restricted_dont_use.txt tests/cases/netlist_clean.v
	tclsh checks/slvt_share.tcl -max $(SLVT_MAX_PCT) tests/cases/netlist_clean.v
	$(call expect_fail,tclsh checks/banned_cells.tcl -list $(LIB_DIR)/restricted_dont_use.txt tests/cases/netlist_banned.v,a netlist with banned cells)
	$(call expect_fail,tclsh checks/slvt_share.tcl -max $(SLVT_MAX_PCT) tests/cases/netlist_slvt_over.v,a netlist over the SLVT share)
	$(call expect_fail,tclsh checks/banned_cells.tcl -list $(LIB_DIR)/restricted_dont_use.txt tests/cases/netlist_garbled.v,an unparsable netlist (banned cells))
	$(call expect_fail,tclsh checks/slvt_share.tcl -max $(SLVT_MAX_PCT) tests/cases/netlist_garbled.v,an unparsable netlist (SLVT share))
	$(call expect_fail,tclsh checks/banned_cells.tcl -list $(LIB_DIR)/restricted_dont_use.txt tests/cases/missing.v,a missing netlist (banned cells))
	$(call expect_fail,tclsh checks/slvt_share.tcl -max $(SLVT_MAX_PCT) tests/cases/missing.v,a missing netlist (SLVT share))
	$(call expect_fail,tclsh checks/banned_cells.tcl -list tests/cases/missing.txt tests/cases/netlist_clean.v,a missing dont-use list)

# Cells that the rules must remove, and cells that must stay (the wrapper's clock gate among them)
RESTRICTED_REMOVED := AOI31xp33_ASAP7_75t_R OAI322xp33_ASAP7_75t_L AO33x2_ASAP7_75t_SL NAND2xp33_ASAP7_75t_R \
	BUFx2_ASAP7_75t_L ICGx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
RESTRICTED_KEPT := ICGx2_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R NAND3x1_ASAP7_75t_R \
	NAND2xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_L A2O1A1Ixp33_ASAP7_75t_R HB1xp67_ASAP7_75t_R

# $(call check_restricted,LIST)
check_restricted = ( test -s $(1) \
	&& for cell in $(RESTRICTED_REMOVED); do grep -qx $$cell $(1) || { echo "FAIL: $$cell should be removed"; exit 1; }; done \
	&& for cell in $(RESTRICTED_KEPT); do ! grep -qx $$cell $(1) || { echo "FAIL: $$cell should stay"; exit 1; }; done )

.PHONY: test-restricted-list
test-restricted-list: $(LIB_DIR)/restricted_dont_use.txt
	@mkdir -p $(CHECK_DIR)
	@$(call check_restricted,$<)
	@echo "ok: restricted list removes $(words $(RESTRICTED_REMOVED)) and keeps $(words $(RESTRICTED_KEPT)) sample cells"
	$(call expect_fail,$(call check_restricted,tests/cases/restricted_list_bad.txt),a list that keeps AOI31xp33 and removes ICGx2)
