# Sign-off of every level, and the project's own checks of what the sign-off command
# does not measure

OWN_DIR := $(BUILD)/own_checks
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_THREADS := 4
IR_TOTAL_MAX_PCT := 2.0

# Data of the checks
# By default the checks read the routed views that sign-off writes for each level.
# CHECK_STAGE=place points them at the placed databases while the layout is brought up.
# CHECK_TOP=eco points the top's checks at the release 1.1 ECO, beside the released slices.
# CHECK_TOP=grade points both levels' checks at release 2.0, the 1.2 GHz grade, whose
# constraints and slice utilization bar are its own. CHECK_TOP=eco21 points the top's
# checks at the release 2.1 ECO, beside release 2.0's slices. CHECK_TOP=lp points both
# levels' checks at release 3.0.
CHECK_STAGE ?= final
CHECK_TOP ?= release
PLACED_VIEWS := $(OWN_DIR)/place
SLICE_CHECK_LEF = $(SLICE_VIEW_DIR)/stats_slice.lef
SLICE_REPORT := stats_slice
SLICE_FINAL_DEF = $(SLICE_DIR)/finish/stats_slice.def
SLICE_UTILIZATION :=
FLAT_SDC_PATTERN :=
ifeq ($(CHECK_TOP),release)
TOP_REPORT := stats_engine
TOP_FINAL_DEF = $(TOP_DIR)/final/stats_engine.def
else ifeq ($(CHECK_TOP),eco)
TOP_REPORT := stats_engine_eco
TOP_FINAL_DEF = $(ECO_TOP)/final/stats_engine.def
ifneq ($(CHECK_STAGE),final)
$(error CHECK_TOP=eco needs CHECK_STAGE=final)
endif
else ifeq ($(CHECK_TOP),grade)
TOP_REPORT := stats_engine_1200
SLICE_REPORT := stats_slice_1200
TOP_FINAL_DEF = $(GRADE_TOP_DIR)/final/stats_engine.def
SLICE_FINAL_DEF = $(GRADE_SLICE_DIR)/finish/stats_slice.def
SLICE_CHECK_LEF = $(GRADE_SLICE_VIEWS)/stats_slice.lef
SLICE_UTILIZATION := $(GRADE_SLICE_UTILIZATION)
FLAT_SDC_PATTERN := constraints/stats_engine_1200_MODE.sdc
ifneq ($(CHECK_STAGE),final)
$(error CHECK_TOP=grade needs CHECK_STAGE=final)
endif
else ifeq ($(CHECK_TOP),eco21)
TOP_REPORT := stats_engine_1200_eco
SLICE_REPORT := stats_slice_1200
TOP_FINAL_DEF = $(ECO21_TOP)/final/stats_engine.def
SLICE_FINAL_DEF = $(GRADE_SLICE_DIR)/finish/stats_slice.def
SLICE_CHECK_LEF = $(GRADE_SLICE_VIEWS)/stats_slice.lef
SLICE_UTILIZATION := $(GRADE_SLICE_UTILIZATION)
FLAT_SDC_PATTERN := constraints/stats_engine_1200_MODE.sdc
ifneq ($(CHECK_STAGE),final)
$(error CHECK_TOP=eco21 needs CHECK_STAGE=final)
endif
else ifeq ($(CHECK_TOP),lp)
TOP_REPORT := stats_engine_1200_lp
SLICE_REPORT := stats_slice_1200_lp
TOP_FINAL_DEF = $(LP_TOP_DIR)/final/stats_engine.def
SLICE_FINAL_DEF = $(LP_SLICE_DIR)/finish/stats_slice.def
SLICE_CHECK_LEF = $(LP_SLICE_VIEWS)/stats_slice.lef
SLICE_UTILIZATION := $(LP_SLICE_UTILIZATION)
FLAT_SDC_PATTERN := constraints/stats_engine_1200_MODE.sdc
ifneq ($(CHECK_STAGE),final)
$(error CHECK_TOP=lp needs CHECK_STAGE=final)
endif
else
$(error CHECK_TOP must be release, eco, grade, eco21 or lp)
endif
ifeq ($(CHECK_STAGE),final)
CHECK_DATA ?= $(OWN_DIR)/$(if $(filter eco grade eco21 lp,$(CHECK_TOP)),$(CHECK_TOP),final)
SLICE_CHECK_NETLIST ?= $(SIGNOFF_DIR)/$(SLICE_REPORT)/layout/final.v
TOP_CHECK_NETLIST ?= $(SIGNOFF_DIR)/$(TOP_REPORT)/layout/final.v
TOP_CHECK_DEF ?= $(TOP_FINAL_DEF)
slice_check_spef = $(SIGNOFF_DIR)/$(SLICE_REPORT)/parasitics/$(1).spef
top_check_spef = $(SIGNOFF_DIR)/$(TOP_REPORT)/parasitics/$(1).spef
else ifeq ($(CHECK_STAGE),place)
CHECK_DATA ?= $(OWN_DIR)/place
SLICE_CHECK_NETLIST ?= $(PLACED_VIEWS)/stats_slice.v
TOP_CHECK_NETLIST ?= $(PLACED_VIEWS)/stats_engine.v
TOP_CHECK_DEF ?= $(TOP_DIR)/place/stats_engine.def
slice_check_spef = $(PLACED_VIEWS)/stats_slice.spef
top_check_spef = $(PLACED_VIEWS)/stats_engine.spef
else
$(error CHECK_STAGE must be final or place)
endif

# Every netlist of both levels: synthesized, placed, routed and each ECO's, the ECO's
# own netlists among the checks of that ECO's top
BANNED_CHECK_NETLISTS = $(SYNTH_DIR)/stats_slice/synth.v $(SYNTH_DIR)/stats_engine/synth.v \
	$(PLACED_VIEWS)/stats_slice.v $(PLACED_VIEWS)/stats_engine.v \
	$(if $(filter final,$(CHECK_STAGE)),$(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)) \
	$(if $(filter eco,$(CHECK_TOP)),$(ECO_SYNTH)/synth.v) \
	$(if $(filter grade eco21,$(CHECK_TOP)),$(GRADE_SYNTH)/stats_slice/synth.v $(GRADE_SYNTH)/stats_engine/synth.v) \
	$(if $(filter eco21,$(CHECK_TOP)),$(ECO21_SYNTH)/synth.v) \
	$(if $(filter lp,$(CHECK_TOP)),$(LP_SYNTH)/stats_slice/synth.v $(LP_SYNTH)/stats_engine/synth.v)

# Simulation models
SIM_CELL_MODELS = $(OWN_DIR)/cells/asap7_cells.v
SIM_MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeram7_256x32.v

$(SIM_CELL_MODELS): checks/sim_cells.tcl
	@tclsh checks/sim_cells.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Placed views
# Netlists and estimated parasitics of both placed databases, written again whenever
# a database is newer. The banned-cell check reads them at every stage.
.PHONY: check-views
check-views:
	@mkdir -p $(PLACED_VIEWS)
	@if [ ! -s $(PLACED_VIEWS)/stats_slice.v -o $(SLICE_DIR)/place/stats_slice.odb -nt $(PLACED_VIEWS)/stats_slice.v ]; then \
		$(call check_layout_run,checks/placed_views.tcl,VIEW_DB=$(SLICE_DIR)/place/stats_slice.odb \
		VIEW_NETLIST=$(PLACED_VIEWS)/stats_slice.v VIEW_SPEF=$(PLACED_VIEWS)/stats_slice.spef,$(PLACED_VIEWS)/stats_slice.log) \
		|| { tail -5 $(PLACED_VIEWS)/stats_slice.log; rm -f $(PLACED_VIEWS)/stats_slice.v; exit 1; }; fi
	@if [ ! -s $(PLACED_VIEWS)/stats_engine.v -o $(TOP_DIR)/place/stats_engine.odb -nt $(PLACED_VIEWS)/stats_engine.v ]; then \
		$(call check_layout_run,checks/placed_views.tcl,VIEW_DB=$(TOP_DIR)/place/stats_engine.odb \
		VIEW_BLOCK_LIB=$(SLICE_VIEW_DIR)/stats_slice_slow.lib VIEW_NETLIST=$(PLACED_VIEWS)/stats_engine.v \
		VIEW_SPEF=$(PLACED_VIEWS)/stats_engine.spef,$(PLACED_VIEWS)/stats_engine.log) \
		|| { tail -5 $(PLACED_VIEWS)/stats_engine.log; rm -f $(PLACED_VIEWS)/stats_engine.v; exit 1; }; fi
	@for file in $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(TOP_CHECK_DEF); do \
		test -s $$file || { echo "missing: $$file"; exit 1; }; done
	@echo "check data ($(CHECK_STAGE)): $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(TOP_CHECK_DEF)"

# Scan shift
# $(call scan_shift,NAME,DEFINES,NETLISTS,COUNTED_NETLISTS,PLUSARGS)
define scan_shift
	@mkdir -p $(CHECK_DATA)
	@flops=$$(tclsh checks/scan_flops.tcl $(4)) || exit 1; \
		$(call sim_netlist,scan_shift_tb,$(2),checks/scan_shift_tb.sv $(3) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS),+scan_flops=$$flops $(5),$(CHECK_DATA)/$(1).log); \
		status=$$?; grep -h '^chain\|^scan shift\|ERROR' $(CHECK_DATA)/$(1).log || tail -5 $(CHECK_DATA)/$(1).log; \
		test $$status -eq 0 && grep -q '^scan shift: PASS' $(CHECK_DATA)/$(1).log
endef

.PHONY: own-check-scan-slice own-check-scan-top own-check-scan-flat
own-check-scan-slice: $(SIM_CELL_MODELS)
	$(call scan_shift,scan_slice,,$(SLICE_CHECK_NETLIST),$(SLICE_CHECK_NETLIST),)

# The top alone has empty slices, so only its own chains 16 to 20 are pushed through.
own-check-scan-top: $(SIM_CELL_MODELS)
	$(call scan_shift,scan_top,SCAN_TOP,$(TOP_CHECK_NETLIST) checks/stats_slice_stub.sv,$(TOP_CHECK_NETLIST),+first_chain=16)

own-check-scan-flat: $(SIM_CELL_MODELS)
	$(call scan_shift,scan_flat,SCAN_TOP,$(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST),$(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST),)

# Control outputs after reset
.PHONY: own-check-reset
own-check-reset: $(SIM_CELL_MODELS)
	@mkdir -p $(CHECK_DATA)
	@$(call sim_netlist,reset_x_tb,,checks/reset_x_tb.sv $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS),,$(CHECK_DATA)/reset.log); \
		status=$$?; grep -h '^sweep\|^register\|^MISS\|^reset\|unknown\|ERROR' $(CHECK_DATA)/reset.log || tail -5 $(CHECK_DATA)/reset.log; \
		test $$status -eq 0 && grep -q '^reset: PASS' $(CHECK_DATA)/reset.log

# Flat timing, one session a mode and corner
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SDC ?=

.PHONY: own-check-flat-timing
own-check-flat-timing:
	@mkdir -p $(CHECK_DATA)/flat_timing
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		result=$(CHECK_DATA)/flat_timing/$$mode.$$corner.txt; log=$(CHECK_DATA)/flat_timing/$$mode.$$corner.log; rm -f $$result; \
		$(call check_layout_run,checks/flat_timing.tcl,FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(or $(FLAT_SDC),$(subst MODE,$$mode,$(FLAT_SDC_PATTERN))) \
			FLAT_TOP_NETLIST=$(TOP_CHECK_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_CHECK_NETLIST) \
			FLAT_PARASITICS="$(call top_check_spef,$$corner) $(call slice_check_spef,$$corner)" FLAT_RESULT=$$result,$$log) || failed=1; \
		if [ -s $$result ]; then cat $$result; else echo "$$mode $$corner: no result"; grep -h '^flat timing' $$log || tail -3 $$log; failed=1; fi; \
	done; done; exit $$failed

# Slice utilization, from the floorplan check of the routed slice
.PHONY: own-check-slice-utilization
own-check-slice-utilization:
	@mkdir -p $(CHECK_DATA)
	@$(call check_layout_run,checks/floorplan_check.tcl,CHECK_DEF=$(SLICE_FINAL_DEF) CHECK_UTILIZATION="$(SLICE_UTILIZATION)",$(CHECK_DATA)/slice_utilization.log); \
		grep -h '^\(ok\|MISS\) *utilization' $(CHECK_DATA)/slice_utilization.log \
		|| { echo "no utilization line in $(CHECK_DATA)/slice_utilization.log"; tail -3 $(CHECK_DATA)/slice_utilization.log; exit 1; }; \
		grep -q '^ok *utilization' $(CHECK_DATA)/slice_utilization.log

# Layout targets of the top
# $(call top_layout_check,SCRIPT,NAME)
define top_layout_check
	@mkdir -p $(CHECK_DATA)
	@$(call check_layout_run,$(1),CHECK_DEF=$(TOP_CHECK_DEF) CHECK_SLICE_LEF=$(SLICE_CHECK_LEF),$(CHECK_DATA)/$(2).log); \
		status=$$?; grep -h '^ok \|^MISS\|^ *off the' $(CHECK_DATA)/$(2).log || tail -5 $(CHECK_DATA)/$(2).log; exit $$status
endef

.PHONY: own-check-channels own-check-m6-reservation
own-check-channels:
	$(call top_layout_check,checks/slice_channels.tcl,slice_channels)

own-check-m6-reservation:
	$(call top_layout_check,checks/m6_reservation.tcl,m6_reservation)

# Netlist targets
.PHONY: own-check-slvt own-check-banned
own-check-slvt:
	@tclsh checks/slvt_share.tcl -max $(SLVT_MAX_PCT) $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)

own-check-banned:
	@tclsh checks/banned_cells.tcl -list $(LIB_DIR)/restricted_dont_use.txt $(BANNED_CHECK_NETLISTS)

# IR drop shared between the levels
.PHONY: own-check-ir-split
own-check-ir-split:
	@tclsh checks/ir_split.tcl -max $(IR_TOTAL_MAX_PCT) $(SIGNOFF_DIR)/$(SLICE_REPORT)/report.json $(SIGNOFF_DIR)/$(TOP_REPORT)/report.json

# All own checks
# Each runs on its own, into its own log, and every one is run whatever the others gave.
OWN_CHECKS := scan-slice scan-top scan-flat reset flat-timing slice-utilization channels slvt banned m6-reservation ir-split

.PHONY: own-checks
own-checks:
	@mkdir -p $(CHECK_DATA)
	@passed=0; failed=0; \
	if ! $(MAKE) --no-print-directory check-views > $(CHECK_DATA)/check-views.log 2>&1; then \
		echo "FAIL  check-views, the data of the checks:"; sed 's/^/      /' $(CHECK_DATA)/check-views.log; failed=1; fi; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory own-check-$$check > $(CHECK_DATA)/$$check.result 2>&1; then \
			passed=$$((passed + 1)); echo "pass  $$check"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$check"; \
		fi; \
		grep -v '^make\|^$$' $(CHECK_DATA)/$$check.result | tail -n 24 | sed 's/^/      /'; \
	done; \
	echo "own checks on the $(CHECK_STAGE) data$(if $(filter eco,$(CHECK_TOP)), of the release 1.1 top)$(if $(filter grade,$(CHECK_TOP)), of release 2.0)$(if $(filter eco21,$(CHECK_TOP)), of the release 2.1 top)$(if $(filter lp,$(CHECK_TOP)), of release 3.0): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The own checks on bad inputs
# $(call expect_miss,COMMAND,PATTERN,WHAT): the command must fail and print PATTERN
define expect_miss
	@mkdir -p $(OWN_DIR)/cases
	@if $(1) > $(OWN_DIR)/cases/last.log 2>&1; then \
		cat $(OWN_DIR)/cases/last.log; echo "FAIL: accepted $(3)"; exit 1; \
	elif ! grep -q '$(2)' $(OWN_DIR)/cases/last.log; then \
		cat $(OWN_DIR)/cases/last.log; echo "FAIL: $(3) failed, but not with '$(2)'"; exit 1; \
	else echo "ok: refused $(3): $$(grep -m1 '$(2)' $(OWN_DIR)/cases/last.log)"; fi
endef

CASE_DIR := $(OWN_DIR)/cases
CASE_CHECK := $(MAKE) --no-print-directory CHECK_DATA=$(CASE_DIR)

.PHONY: test-own-checks
test-own-checks: $(SIM_CELL_MODELS)
	@mkdir -p $(CASE_DIR)
	@tclsh tests/cases/scan_chain_cut.tcl $(SLICE_CHECK_NETLIST) $(CASE_DIR)/scan_chain_cut.v
	$(call expect_miss,$(CASE_CHECK) own-check-scan-slice SLICE_CHECK_NETLIST=$(CASE_DIR)/scan_chain_cut.v,MISS,a slice netlist with one scan input cut)
	@tclsh tests/cases/control_flop_unreset.tcl $(TOP_CHECK_NETLIST) exp_tvalid $(CASE_DIR)/control_flop_unreset.v
	$(call expect_miss,$(CASE_CHECK) own-check-reset TOP_CHECK_NETLIST=$(CASE_DIR)/control_flop_unreset.v,MISS: control outputs unknown,a top netlist whose exp_tvalid flop is never reset)
	$(call expect_miss,$(CASE_CHECK) own-check-flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_SDC=tests/cases/flat_timing_uncertainty.sdc,MISS,flat timing with 2 ns of clock uncertainty)
	$(call expect_miss,$(CASE_CHECK) own-check-flat-timing FLAT_MODES=func FLAT_CORNERS=SS 'top_check_spef=tests/cases/missing.spef',cannot read,flat timing without the top's parasitics)
	@$(call check_layout_run,tests/cases/slice_channel_wide.tcl,CASE_DEF=$(TOP_CHECK_DEF) CASE_SLICE_LEF=$(SLICE_CHECK_LEF) CASE_OUT=$(CASE_DIR)/slice_channel_wide.def,$(CASE_DIR)/slice_channel_wide.log)
	$(call expect_miss,$(CASE_CHECK) own-check-channels TOP_CHECK_DEF=$(CASE_DIR)/slice_channel_wide.def,MISS west channel,a top with a 15 um channel)
	@$(call check_layout_run,tests/cases/m6_strap_off_track.tcl,CASE_DEF=$(TOP_CHECK_DEF) CASE_SLICE_LEF=$(SLICE_CHECK_LEF) CASE_OUT=$(CASE_DIR)/m6_strap_off_track.def,$(CASE_DIR)/m6_strap_off_track.log)
	$(call expect_miss,$(CASE_CHECK) own-check-m6-reservation TOP_CHECK_DEF=$(CASE_DIR)/m6_strap_off_track.def,off the reserved tracks,a top with an M6 strap on a slice track)
	@tclsh checks/ir_split.tcl -max $(IR_TOTAL_MAX_PCT) tests/cases/ir_report_slice.json tests/cases/ir_report_top_low.json > /dev/null
	$(call expect_miss,tclsh checks/ir_split.tcl -max $(IR_TOTAL_MAX_PCT) tests/cases/ir_report_slice.json tests/cases/ir_report_top_high.json,FAIL: every rail,IR drops that add to 2.3%)
	$(call expect_miss,tclsh checks/ir_split.tcl -max $(IR_TOTAL_MAX_PCT) tests/cases/ir_report_slice.json tests/cases/ir_report_top_not_run.json,did not run,a report whose ir check did not run)

# Release 1.0 rebuilt: its final databases must equal those of its release runs, whose
# digests runs/release_1_0.sha256 keeps
.PHONY: release-1-0-digests
release-1-0-digests:
	@sha256sum --check --strict runs/release_1_0.sha256

# Every release from its sources to sign-off
# Each release's layout is built to its GDS and signed off, a slice before its top,
# since the top reads the slice's report, and then its own checks run. Release 1.1 is
# an ECO on release 1.0's top, and release 2.0 keeps release 1.0's pins and outline, so
# both build release 1.0's layout first. Release 2.1 is an ECO on release 2.0's top,
# which is held to its digests first. Release 3.0 is a new layout on release 2.0's pins,
# and its frozen check compares it with release 2.0's final databases. make signoff does
# all five, the slices side by side, then the older tops, then release 3.0's top, which
# reads its slice's run; make signoff-1.0, -1.1, -2.0, -2.1 or -3.0 one release.
RELEASE_1_0_BUILD := finish-slice slice-gds slice-abstract finish-top gds-top release-1-0-digests floorplan-check top-floorplan-check
RELEASE_1_1_BUILD := eco-top eco-gds eq-eco
RELEASE_2_0_BUILD := grade-finish-slice grade-slice-gds grade-slice-abstract grade-finish-top grade-top-gds release-2-0-digests \
	grade-floorplan-check grade-top-floorplan-check
RELEASE_2_1_BUILD := eco21-top eco21-gds eq-eco21
RELEASE_3_0_BUILD := lp-finish-slice lp-slice-gds lp-slice-abstract lp-finish-top lp-top-gds eq-lp-slice eq-lp-top \
	lp-floorplan-check lp-top-floorplan-check
SIGNOFF_BUILD_SETTINGS ?= SLICE_ABSTRACT_SOURCE=finish GRADE_ABSTRACT_SOURCE=finish LP_ABSTRACT_SOURCE=finish

# $(call signoff_side_by_side,CONFIGS): every configuration at once, each into its own folder
define signoff_side_by_side
	@mkdir -p $(OWN_DIR)
	@for config in $(1); do name=$$(basename $$config .toml); \
		signoff run $$config -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$$name > $(OWN_DIR)/signoff_$$name.log 2>&1 & \
	done; wait
endef

# $(call signoff_verdicts,CONFIGS,CHECK_TOPS): each verdict, then the own checks of each top
define signoff_verdicts
	@failed=0; \
	for config in $(1); do name=$$(basename $$config .toml); \
		verdict=$$(tail -n 1 $(OWN_DIR)/signoff_$$name.log); echo "$$name: $$verdict"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	for top in $(2); do $(MAKE) --no-print-directory own-checks CHECK_STAGE=final CHECK_TOP=$$top || failed=1; done; \
	test $$failed -eq 0
endef

RELEASE_SLICE_CONFIGS := signoff/stats_slice.toml
RELEASE_1_0_CONFIGS := signoff/stats_engine.toml
RELEASE_1_1_CONFIGS := signoff/stats_engine_eco.toml
GRADE_SLICE_CONFIGS := signoff/stats_slice_1200.toml
RELEASE_2_0_CONFIGS := signoff/stats_engine_1200.toml
RELEASE_2_1_CONFIGS := signoff/stats_engine_1200_eco.toml
LP_SLICE_CONFIGS := signoff/stats_slice_1200_lp.toml
RELEASE_3_0_CONFIGS := signoff/stats_engine_1200_lp.toml

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-3.0
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_SETTINGS) $(RELEASE_1_0_BUILD) $(RELEASE_1_1_BUILD) $(RELEASE_2_0_BUILD) $(RELEASE_2_1_BUILD) $(RELEASE_3_0_BUILD)
	$(call signoff_side_by_side,$(RELEASE_SLICE_CONFIGS) $(GRADE_SLICE_CONFIGS) $(LP_SLICE_CONFIGS))
	$(call signoff_side_by_side,$(RELEASE_1_0_CONFIGS) $(RELEASE_1_1_CONFIGS) $(RELEASE_2_0_CONFIGS) $(RELEASE_2_1_CONFIGS))
	$(call signoff_side_by_side,$(RELEASE_3_0_CONFIGS))
	$(call signoff_verdicts,$(RELEASE_SLICE_CONFIGS) $(RELEASE_1_0_CONFIGS) $(RELEASE_1_1_CONFIGS) $(GRADE_SLICE_CONFIGS) $(RELEASE_2_0_CONFIGS) $(RELEASE_2_1_CONFIGS) $(LP_SLICE_CONFIGS) $(RELEASE_3_0_CONFIGS),release eco grade eco21 lp)

signoff-1.0:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_SETTINGS) $(RELEASE_1_0_BUILD)
	$(call signoff_side_by_side,$(RELEASE_SLICE_CONFIGS))
	$(call signoff_side_by_side,$(RELEASE_1_0_CONFIGS))
	$(call signoff_verdicts,$(RELEASE_SLICE_CONFIGS) $(RELEASE_1_0_CONFIGS),release)

signoff-1.1:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_SETTINGS) $(RELEASE_1_0_BUILD) $(RELEASE_1_1_BUILD)
	$(call signoff_side_by_side,$(RELEASE_SLICE_CONFIGS))
	$(call signoff_side_by_side,$(RELEASE_1_1_CONFIGS))
	$(call signoff_verdicts,$(RELEASE_SLICE_CONFIGS) $(RELEASE_1_1_CONFIGS),eco)

signoff-2.0:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_SETTINGS) $(RELEASE_1_0_BUILD) $(RELEASE_2_0_BUILD)
	$(call signoff_side_by_side,$(GRADE_SLICE_CONFIGS))
	$(call signoff_side_by_side,$(RELEASE_2_0_CONFIGS))
	$(call signoff_verdicts,$(GRADE_SLICE_CONFIGS) $(RELEASE_2_0_CONFIGS),grade)

signoff-2.1:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_SETTINGS) $(RELEASE_1_0_BUILD) $(RELEASE_2_0_BUILD) $(RELEASE_2_1_BUILD)
	$(call signoff_side_by_side,$(GRADE_SLICE_CONFIGS))
	$(call signoff_side_by_side,$(RELEASE_2_1_CONFIGS))
	$(call signoff_verdicts,$(GRADE_SLICE_CONFIGS) $(RELEASE_2_1_CONFIGS),eco21)

signoff-3.0:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_SETTINGS) $(RELEASE_1_0_BUILD) $(RELEASE_2_0_BUILD) $(RELEASE_3_0_BUILD)
	$(call signoff_side_by_side,$(LP_SLICE_CONFIGS))
	$(call signoff_side_by_side,$(RELEASE_3_0_CONFIGS))
	$(call signoff_verdicts,$(LP_SLICE_CONFIGS) $(RELEASE_3_0_CONFIGS),lp)
