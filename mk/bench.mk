# Top-level testbench, built with Verilator as sign-off builds it

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 0.952

# Sources and runs as sign-off takes them from the design description
BENCH_JSON := designs/stats_engine.json
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')
# A run is named as sign-off names it: its plusargs without the plus signs, joined by commas
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.replace(" +", ",").lstrip("+") for arg in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))')
BENCH_MODELS := macros/fakeregfile_128x64.v macros/fakeram7_256x32.v macros/ICGx2_ASAP7_75t_R.v

VERILATOR_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
	--top-module stats_engine_tb -j $(BENCH_THREADS)

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_JSON)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o bench $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench
bench: $(BENCH_DIR)/obj/bench
	@for run in $(BENCH_RUNS); do \
		args="+$$(echo $$run | sed 's/,/ +/g')"; \
		timeout 300 $< +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		if grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
			echo "pass: $$run"; \
		else \
			echo "FAIL: $$run ($(BENCH_DIR)/$$run.log)"; grep -m3 -i 'error\|fail' $(BENCH_DIR)/$$run.log; exit 1; \
		fi; \
	done
	@grep -h '^FIGURE' $(BENCH_DIR)/*.log
