# Testbench runs in the team's four-state simulator (Poppy)
#
# make sim          every run of the bench, in four states
# make sim RUN=ecc  one run, by test name or by run name (test=random,seed=7)

SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
RUN ?= $(BENCH_RUNS)

POPPY_FLAGS := --timescale 1ns/1ps --top stats_engine_tb --threads $(SIM_THREADS) --seed $(SIM_SEED)

.PHONY: sim
sim: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)
	@for run in $(RUN); do \
		case $$run in *=*) args="+$$(echo $$run | sed 's/,/ +/g')" ;; *) args="+test=$$run" ;; esac; \
		poppy sim $(POPPY_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $$args +period_ns=$(BENCH_PERIOD_NS) \
			> $(SIM_DIR)/$$run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
			echo "pass: $$run"; \
		else \
			echo "FAIL: $$run (exit $$status, $(SIM_DIR)/$$run.log)"; grep -m3 -i 'error\|fail' $(SIM_DIR)/$$run.log; exit 1; \
		fi; \
	done

# Each deliberate bug in tests/cases is a patch on a copy of the RTL whose second line
# names the run that must fail on it ("fails: RUN"). One thread each, for make -j.
# Poppy ends a run with a failed RTL assertion with exit 1 after the bench has printed its
# verdict, so the exit status counts as well as the last line.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_*.patch))

.PHONY: sim-faults
sim-faults: $(BENCH_FAULTS:tests/cases/%.patch=$(SIM_DIR)/faults/%.caught)

$(SIM_DIR)/faults/%.caught: tests/cases/%.patch $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@rm -rf $(SIM_DIR)/faults/$* && mkdir -p $(SIM_DIR)/faults/$*
	@cp -r rtl $(SIM_DIR)/faults/$*/rtl
	@patch -s -p1 -d $(SIM_DIR)/faults/$* < $<
	@run=$$(sed -n 's/^fails: //p' $< | head -1); \
	if [ -z "$$run" ]; then echo "FAIL: $< names no run"; exit 1; fi; \
	poppy sim $(subst --threads $(SIM_THREADS),--threads 1,$(POPPY_FLAGS)) $(BENCH_MODELS) $(addprefix $(SIM_DIR)/faults/$*/,$(BENCH_RTL)) $(BENCH_TB) \
		+test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/faults/$*/$$run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/faults/$*/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
		echo "FAIL: run $$run passes with $<"; exit 1; fi; \
	echo "caught $* in $$run: $$(grep -v ' warning: ' $(SIM_DIR)/faults/$*/$$run.log | grep -m1 'ERROR: ' | sed 's/.*ERROR: [^ ]* //' | cut -c1-150)"; \
	touch $@

# The release 1.1 bench on the patched copy, against each deliberate bug in the lines
# that the ECO patch changes (tests/cases/eco_bench_*.patch, on the patched RTL)
ECO_BENCH_JSON := designs/stats_engine_eco.json
ECO_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BENCH_JSON)"))["files"]))')
ECO_BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BENCH_JSON)"))["bench"]["files"]))')
ECO_BENCH_FAULTS := $(sort $(wildcard tests/cases/eco_bench_*.patch))

.PHONY: eco-sim-faults
eco-sim-faults: $(ECO_BENCH_FAULTS:tests/cases/%.patch=$(SIM_DIR)/eco_faults/%.caught)

$(SIM_DIR)/eco_faults/%.caught: tests/cases/%.patch $(BUILD)/eco/source/applied $(BENCH_MODELS)
	@rm -rf $(SIM_DIR)/eco_faults/$* && mkdir -p $(SIM_DIR)/eco_faults/$*/build/eco/source
	@cp -r $(BUILD)/eco/source/rtl $(SIM_DIR)/eco_faults/$*/build/eco/source/rtl
	@patch -s -p1 -d $(SIM_DIR)/eco_faults/$*/build/eco/source < $<
	@run=$$(sed -n 's/^fails: //p' $< | head -1); \
	if [ -z "$$run" ]; then echo "FAIL: $< names no run"; exit 1; fi; \
	poppy sim $(subst --threads $(SIM_THREADS),--threads 1,$(POPPY_FLAGS)) $(BENCH_MODELS) $(addprefix $(SIM_DIR)/eco_faults/$*/,$(ECO_BENCH_RTL)) $(ECO_BENCH_TB) \
		+test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/eco_faults/$*/$$run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/eco_faults/$*/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
		echo "FAIL: run $$run passes with $<"; exit 1; fi; \
	echo "caught $* in $$run: $$(grep -v ' warning: ' $(SIM_DIR)/eco_faults/$*/$$run.log | grep -m1 'ERROR: ' | sed 's/.*ERROR: [^ ]* //' | cut -c1-150)"; \
	touch $@

# Release 2.0: the bench presets (BENCH_PRESETS) reach inside the design, which sign-off's
# bench may not, so they run here only: the registers run with the saturated drop
# counts on the grade's RTL, and against each deliberate bug in tests/cases/grade_bench_*.patch
GRADE_BENCH_JSON := designs/stats_engine_1200.json
GRADE_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_BENCH_JSON)"))["files"]))')
GRADE_BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_BENCH_JSON)"))["bench"]["files"]))')
GRADE_BENCH_PERIOD_NS := 0.833
GRADE_BENCH_FAULTS := $(sort $(wildcard tests/cases/grade_bench_*.patch))

.PHONY: grade-sim-presets grade-sim-faults
grade-sim-presets: $(BUILD)/grade/source/applied $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)/grade
	@poppy sim $(POPPY_FLAGS) +define+BENCH_PRESETS $(BENCH_MODELS) $(GRADE_BENCH_RTL) $(GRADE_BENCH_TB) \
		+test=registers +period_ns=$(GRADE_BENCH_PERIOD_NS) > $(SIM_DIR)/grade/registers_presets.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/grade/registers_presets.log | tail -1 | grep -qx 'BENCH PASS'; then \
		echo "pass: registers with the bench presets ($(SIM_DIR)/grade/registers_presets.log)"; \
	else \
		echo "FAIL: registers with the bench presets (exit $$status, $(SIM_DIR)/grade/registers_presets.log)"; \
		grep -m3 -i 'error\|fail' $(SIM_DIR)/grade/registers_presets.log; exit 1; fi

grade-sim-faults: $(GRADE_BENCH_FAULTS:tests/cases/%.patch=$(SIM_DIR)/grade_faults/%.caught)

$(SIM_DIR)/grade_faults/%.caught: tests/cases/%.patch $(BUILD)/grade/source/applied $(BENCH_MODELS)
	@rm -rf $(SIM_DIR)/grade_faults/$* && mkdir -p $(SIM_DIR)/grade_faults/$*/build/grade/source
	@cp -r $(BUILD)/grade/source/rtl $(SIM_DIR)/grade_faults/$*/build/grade/source/rtl
	@patch -s -p1 -d $(SIM_DIR)/grade_faults/$*/build/grade/source < $<
	@run=$$(sed -n 's/^fails: //p' $< | head -1); \
	if [ -z "$$run" ]; then echo "FAIL: $< names no run"; exit 1; fi; \
	poppy sim $(subst --threads $(SIM_THREADS),--threads 1,$(POPPY_FLAGS)) +define+BENCH_PRESETS $(BENCH_MODELS) \
		$(addprefix $(SIM_DIR)/grade_faults/$*/,$(GRADE_BENCH_RTL)) $(GRADE_BENCH_TB) \
		+test=$$run +period_ns=$(GRADE_BENCH_PERIOD_NS) > $(SIM_DIR)/grade_faults/$*/$$run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/grade_faults/$*/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
		echo "FAIL: run $$run passes with $<"; exit 1; fi; \
	echo "caught $* in $$run: $$(grep -v ' warning: ' $(SIM_DIR)/grade_faults/$*/$$run.log | grep -m1 'ERROR: ' | sed 's/.*ERROR: [^ ]* //' | cut -c1-150)"; \
	touch $@

# Release 2.1: every run of its design description on the ECO's patched copy, four-state,
# at the grade's period (make eco21-sim ECO21_RUN=inject_rearm for one run, by test or run
# name). The bench probes (BENCH_PROBES) reach inside the design, which sign-off's bench may
# not, so the re-arm sweeps run with them here only. Each deliberate bug in
# tests/cases/eco21_bench_*.patch is a patch on the patched RTL.
ECO21_BENCH_JSON := designs/stats_engine_1200_eco.json
ECO21_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO21_BENCH_JSON)"))["files"]))')
ECO21_BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO21_BENCH_JSON)"))["bench"]["files"]))')
ECO21_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.replace(" +", ",").lstrip("+") for arg in json.load(open("$(ECO21_BENCH_JSON)"))["bench"]["plusargs"]))')
ECO21_BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(ECO21_BENCH_JSON)"))["clocks"][0]["period_ns"])')
ECO21_BENCH_FAULTS := $(sort $(wildcard tests/cases/eco21_bench_*.patch))
ECO21_RUN ?= $(ECO21_BENCH_RUNS)

.PHONY: eco21-sim eco21-sim-probes eco21-sim-faults
eco21-sim: $(BUILD)/eco21/source/applied $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)/eco21
	@failed=0; \
	for run in $(ECO21_RUN); do \
		case $$run in *=*) args="+$$(echo $$run | sed 's/,/ +/g')" ;; *) args="+test=$$run" ;; esac; \
		poppy sim $(POPPY_FLAGS) $(BENCH_MODELS) $(ECO21_BENCH_RTL) $(ECO21_BENCH_TB) $$args +period_ns=$(ECO21_BENCH_PERIOD_NS) \
			> $(SIM_DIR)/eco21/$$run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/eco21/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
			echo "pass: $$run"; \
		else \
			echo "FAIL: $$run (exit $$status, $(SIM_DIR)/eco21/$$run.log)"; grep -m3 -i 'error\|fail' $(SIM_DIR)/eco21/$$run.log; failed=1; \
		fi; \
	done; \
	exit $$failed

eco21-sim-probes: $(BUILD)/eco21/source/applied $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)/eco21
	@poppy sim $(POPPY_FLAGS) +define+BENCH_PROBES $(BENCH_MODELS) $(ECO21_BENCH_RTL) $(ECO21_BENCH_TB) \
		+test=inject_rearm +period_ns=$(ECO21_BENCH_PERIOD_NS) > $(SIM_DIR)/eco21/inject_rearm_probes.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/eco21/inject_rearm_probes.log | tail -1 | grep -qx 'BENCH PASS'; then \
		grep 'sweep' $(SIM_DIR)/eco21/inject_rearm_probes.log; \
		echo "pass: inject_rearm with the bench probes ($(SIM_DIR)/eco21/inject_rearm_probes.log)"; \
	else \
		echo "FAIL: inject_rearm with the bench probes (exit $$status, $(SIM_DIR)/eco21/inject_rearm_probes.log)"; \
		grep -m3 -i 'error\|fail' $(SIM_DIR)/eco21/inject_rearm_probes.log; exit 1; fi

eco21-sim-faults: $(ECO21_BENCH_FAULTS:tests/cases/%.patch=$(SIM_DIR)/eco21_faults/%.caught)

$(SIM_DIR)/eco21_faults/%.caught: tests/cases/%.patch $(BUILD)/eco21/source/applied $(BENCH_MODELS)
	@rm -rf $(SIM_DIR)/eco21_faults/$* && mkdir -p $(SIM_DIR)/eco21_faults/$*/build/eco21/source
	@cp -r $(BUILD)/eco21/source/rtl $(SIM_DIR)/eco21_faults/$*/build/eco21/source/rtl
	@patch -s -p1 -d $(SIM_DIR)/eco21_faults/$*/build/eco21/source < $<
	@run=$$(sed -n 's/^fails: //p' $< | head -1); \
	if [ -z "$$run" ]; then echo "FAIL: $< names no run"; exit 1; fi; \
	poppy sim $(subst --threads $(SIM_THREADS),--threads 1,$(POPPY_FLAGS)) --build-threads 1 $(BENCH_MODELS) \
		$(addprefix $(SIM_DIR)/eco21_faults/$*/,$(ECO21_BENCH_RTL)) $(ECO21_BENCH_TB) \
		+test=$$run +period_ns=$(ECO21_BENCH_PERIOD_NS) > $(SIM_DIR)/eco21_faults/$*/$$run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/eco21_faults/$*/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
		echo "FAIL: run $$run passes with $<"; exit 1; fi; \
	echo "caught $* in $$run: $$(grep -v ' warning: ' $(SIM_DIR)/eco21_faults/$*/$$run.log | grep -m1 'ERROR: ' | sed 's/.*ERROR: [^ ]* //' | cut -c1-150)"; \
	touch $@

# Release 3.0: every run of its design description on the patched copy, four-state, at its
# period (make lp-sim LP_RUN=macro_gates for one run, by test or run name). The macro
# models check every gated clock pin in each run. Each deliberate bug in
# tests/cases/lp_bench_*.patch is a patch on the patched RTL. make lp-sim-on-2-1 runs the
# release 3.0 bench's new tests on release 2.1's RTL and lists each outcome, since a
# failure there is a weakness of release 2.1 and not of the new release.
LP_BENCH_JSON := designs/stats_engine_1200_lp.json
LP_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_BENCH_JSON)"))["files"]))')
LP_BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_BENCH_JSON)"))["bench"]["files"]))')
LP_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.replace(" +", ",").lstrip("+") for arg in json.load(open("$(LP_BENCH_JSON)"))["bench"]["plusargs"]))')
LP_BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(LP_BENCH_JSON)"))["clocks"][0]["period_ns"])')
LP_BENCH_FAULTS := $(sort $(wildcard tests/cases/lp_bench_*.patch))
LP_NEW_TESTS := inject_same_counter inject_reg_reset release_procedure macro_gates swap_edge
LP_RUN ?= $(LP_BENCH_RUNS)

.PHONY: lp-sim lp-sim-probes lp-sim-held-open lp-sim-faults lp-sim-on-2-1
lp-sim: $(BUILD)/lp/source/applied $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)/lp
	@failed=0; \
	for run in $(LP_RUN); do \
		case $$run in *=*) args="+$$(echo $$run | sed 's/,/ +/g')" ;; *) args="+test=$$run" ;; esac; \
		poppy sim $(POPPY_FLAGS) $(BENCH_MODELS) $(LP_BENCH_RTL) $(LP_BENCH_TB) $$args +period_ns=$(LP_BENCH_PERIOD_NS) \
			> $(SIM_DIR)/lp/$$run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/lp/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
			echo "pass: $$run ($$(grep -m1 '^macro clock check' $(SIM_DIR)/lp/$$run.log | cut -d' ' -f4-))"; \
		else \
			echo "FAIL: $$run (exit $$status, $(SIM_DIR)/lp/$$run.log)"; grep -m3 -i 'error\|fail' $(SIM_DIR)/lp/$$run.log; failed=1; \
		fi; \
	done; \
	exit $$failed

# The re-arm sweeps of the same counter with the bench probes inside the design
lp-sim-probes: $(BUILD)/lp/source/applied $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)/lp
	@poppy sim $(POPPY_FLAGS) +define+BENCH_PROBES $(BENCH_MODELS) $(LP_BENCH_RTL) $(LP_BENCH_TB) \
		+test=inject_same_counter +period_ns=$(LP_BENCH_PERIOD_NS) > $(SIM_DIR)/lp/inject_same_counter_probes.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/lp/inject_same_counter_probes.log | tail -1 | grep -qx 'BENCH PASS'; then \
		grep 'sweep' $(SIM_DIR)/lp/inject_same_counter_probes.log; \
		echo "pass: inject_same_counter with the bench probes ($(SIM_DIR)/lp/inject_same_counter_probes.log)"; \
	else \
		echo "FAIL: inject_same_counter with the bench probes (exit $$status, $(SIM_DIR)/lp/inject_same_counter_probes.log)"; \
		grep -m3 -i 'error\|fail' $(SIM_DIR)/lp/inject_same_counter_probes.log; exit 1; fi

# Every run on a copy with every macro clock gate held open (tests/cases/lp_gates_held_open.patch),
# in which the models drop the word after each edge without a read, so that a consumer
# that takes its word later than the first edge after the read fails. The bench then
# expects an edge on every macro clock pin in each idle cycle.
LP_HELD_OPEN := $(SIM_DIR)/lp_held_open

lp-sim-held-open: $(BUILD)/lp/source/applied $(BENCH_MODELS) tests/cases/lp_gates_held_open.patch
	@rm -rf $(LP_HELD_OPEN) && mkdir -p $(LP_HELD_OPEN)/build/lp/source
	@cp -r $(BUILD)/lp/source/rtl $(LP_HELD_OPEN)/build/lp/source/rtl
	@patch -s -p1 -d $(LP_HELD_OPEN)/build/lp/source < tests/cases/lp_gates_held_open.patch
	@failed=0; \
	for run in $(LP_RUN); do \
		case $$run in *=*) args="+$$(echo $$run | sed 's/,/ +/g')" ;; *) args="+test=$$run" ;; esac; \
		poppy sim $(POPPY_FLAGS) $(BENCH_MODELS) $(addprefix $(LP_HELD_OPEN)/,$(LP_BENCH_RTL)) $(LP_BENCH_TB) $$args \
			+gates_held_open +period_ns=$(LP_BENCH_PERIOD_NS) > $(LP_HELD_OPEN)/$$run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v ' warning: ' $(LP_HELD_OPEN)/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
			echo "pass with the gates held open: $$run"; \
		else \
			echo "FAIL with the gates held open: $$run (exit $$status, $(LP_HELD_OPEN)/$$run.log)"; \
			grep -m3 -i 'error\|fail' $(LP_HELD_OPEN)/$$run.log; failed=1; \
		fi; \
	done; \
	exit $$failed

lp-sim-faults: $(LP_BENCH_FAULTS:tests/cases/%.patch=$(SIM_DIR)/lp_faults/%.caught)

$(SIM_DIR)/lp_faults/%.caught: tests/cases/%.patch $(BUILD)/lp/source/applied $(BENCH_MODELS)
	@rm -rf $(SIM_DIR)/lp_faults/$* && mkdir -p $(SIM_DIR)/lp_faults/$*/build/lp/source
	@cp -r $(BUILD)/lp/source/rtl $(SIM_DIR)/lp_faults/$*/build/lp/source/rtl
	@patch -s -p1 -d $(SIM_DIR)/lp_faults/$*/build/lp/source < $<
	@run=$$(sed -n 's/^fails: //p' $< | head -1); \
	if [ -z "$$run" ]; then echo "FAIL: $< names no run"; exit 1; fi; \
	poppy sim $(subst --threads $(SIM_THREADS),--threads 1,$(POPPY_FLAGS)) --build-threads 1 $(BENCH_MODELS) \
		$(addprefix $(SIM_DIR)/lp_faults/$*/,$(LP_BENCH_RTL)) $(LP_BENCH_TB) \
		+test=$$run +period_ns=$(LP_BENCH_PERIOD_NS) > $(SIM_DIR)/lp_faults/$*/$$run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/lp_faults/$*/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
		echo "FAIL: run $$run passes with $<"; exit 1; fi; \
	echo "caught $* in $$run: $$(grep -v ' warning: ' $(SIM_DIR)/lp_faults/$*/$$run.log | grep -m1 'ERROR: ' | sed 's/.*ERROR: [^ ]* //' | cut -c1-200)"; \
	touch $@

lp-sim-on-2-1: $(BUILD)/lp/source/applied $(BUILD)/eco21/source/applied $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)/lp_on_2_1
	@for test in $(LP_NEW_TESTS); do \
		poppy sim $(POPPY_FLAGS) $(BENCH_MODELS) $(ECO21_BENCH_RTL) $(LP_BENCH_TB) +test=$$test \
			+period_ns=$(ECO21_BENCH_PERIOD_NS) > $(SIM_DIR)/lp_on_2_1/$$test.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v ' warning: ' $(SIM_DIR)/lp_on_2_1/$$test.log | tail -1 | grep -qx 'BENCH PASS'; then \
			echo "pass on release 2.1: $$test"; \
		else \
			echo "FAIL on release 2.1: $$test ($$(grep -v ' warning: ' $(SIM_DIR)/lp_on_2_1/$$test.log | grep -c 'ERROR: ') errors, $(SIM_DIR)/lp_on_2_1/$$test.log)"; \
			grep -v ' warning: ' $(SIM_DIR)/lp_on_2_1/$$test.log | grep -m2 'ERROR: ' | sed 's/.*ERROR: [^ ]* /  /' | cut -c1-200; \
		fi; \
	done
