# Equivalence of netlists with the RTL, by eqcheck

EQ_DIR := $(BUILD)/eq
EQ_THREADS := 4
EQ_BUDGET_S := 1800
EQ_SLICE_NETLIST ?= $(BUILD)/synth/stats_slice/synth.v

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in
# the real folder with its inputs in in/. Only exit 0, a proof, passes.
# $(call eq_run,DIR,TOP,RTL,NETLIST,HINTS,CLOCKS[,BLACKBOXES[,RENAMED]])
define eq_run
	@rm -rf $(1) && mkdir -p $(1)/in
	@gatesyn ref --top $(2) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(7)) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	@! grep -E '^(x|undriven|full_case|parallel_case|z) ' $(1)/in/ref.findings || echo "note: the reference holds values that the RTL leaves open"
	@tclsh tools/eqcheck_job.tcl -template tools/eqcheck_job.yaml.in -netlist $(4) -out $(1) -top $(2) \
		-budget $(EQ_BUDGET_S) -threads $(EQ_THREADS) $(addprefix -clock ,$(6)) $(addprefix -hints ,$(5)) \
		$(addprefix -lib ,$(SS_LIBS) $(MACRO_LIBS)) -drop scan_out $(addprefix -renamed ,$(8))
	@cd $$(realpath $(1)) && for attempt in 1 $(if $(EQ_RETRY),2); do eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		cp run.log run$$attempt.log; grep -h 'Verdict' run.log || tail -5 run.log; echo "eqcheck exit $$status"; \
		[ $$status -eq 2 ] || break; done; exit $$status
endef

.PHONY: eq-slice
eq-slice: $(EQ_SLICE_NETLIST) $(BUILD)/synth/stats_slice/synth.v
	$(call eq_run,$(EQ_DIR)/stats_slice,stats_slice,$(RTL_FILES),$(EQ_SLICE_NETLIST),$(BUILD)/synth/stats_slice/stages,core_clk)

# The same job on a register mapped by hand, once right and once with its enable swapped
.PHONY: test-eq eq-case-good eq-case-bad
eq-case-good:
	$(call eq_run,$(EQ_DIR)/case_good,eq_case,tests/cases/eq_case.sv,tests/cases/eq_case_good.v,,clk)

eq-case-bad:
	$(call eq_run,$(EQ_DIR)/case_bad,eq_case,tests/cases/eq_case.sv,tests/cases/eq_case_bad.v,,clk)

# Only a verdict of not equivalent (exit 1) counts as a rejection, not a tool that failed to run
test-eq: eq-case-good
	@$(MAKE) --no-print-directory eq-case-bad > $(EQ_DIR)/case_bad.log 2>&1; \
	if grep -q '^eqcheck exit 1$$' $(EQ_DIR)/case_bad.log; then echo "ok: equivalence rejected tests/cases/eq_case_bad.v"; \
	else cat $(EQ_DIR)/case_bad.log; echo "FAIL: no verdict of not equivalent on tests/cases/eq_case_bad.v"; exit 1; fi

# The release 1.1 top after its ECO against the patched RTL, with the slices as black boxes
EQ_ECO_NETLIST ?= $(BUILD)/eco/stats_engine/final/stats_engine.v

.PHONY: eq-eco
eq-eco: $(EQ_ECO_NETLIST) $(BUILD)/eco/source/applied
	$(call eq_run,$(EQ_DIR)/stats_engine_eco,stats_engine,$(ECO_RTL),$(EQ_ECO_NETLIST),$(BUILD)/eco/synth/stats_engine/stages,core_clk reg_clk,stats_slice)

# The release 2.1 top after its metal-only ECO against the patched RTL, the same way.
# Its flags are spare flops, which the search pairs with the RTL's registers only with
# the map of eco/release_2_1.registers among the hints. In fresh clean checkouts the
# first search ended with no answer (exit 2) where a second try proved the same job, so
# a job with no answer runs once more. Only a proof (exit 0) passes, and both logs stay.
EQ_ECO21_NETLIST ?= $(BUILD)/eco21/stats_engine/final/stats_engine.v
eq-eco21: EQ_RETRY := 1

.PHONY: eq-eco21
eq-eco21: $(EQ_ECO21_NETLIST) $(BUILD)/eco21/source/applied $(BUILD)/eco21/synth/stats_engine/synth.v eco/release_2_1.registers
	$(call eq_run,$(EQ_DIR)/stats_engine_eco21,stats_engine,$(ECO21_RTL),$(EQ_ECO21_NETLIST),$(BUILD)/eco21/synth/stats_engine/stages,core_clk reg_clk,stats_slice,eco/release_2_1.registers)
