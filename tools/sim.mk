# TESTBENCH
# Each run is one plusargs entry of design.json, with the first clock's period added last, as
# sign-off runs it. Verilator is the sign-off simulator; Poppy gives the four-state runs. Both
# take the kit's clock-gate cell model and the project's own model of the SRAM macro.
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
BENCH_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(RTL) sim/fakeram_256x64.sv $(BENCH_CELLS) $(BENCH_FILES)
BENCH_VERILATOR := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-poppy bench-run

# $1 simulator command before the plusargs, $2 log folder
# A run passes when its last line, after the simulator's own report, is BENCH PASS.
define run_bench
	@mkdir -p $2
	@$(BENCH_RUNS) | { status=0; while IFS= read -r run; do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$1 $$run +period_ns=$(BENCH_PERIOD) > $2/$$name.log 2>&1; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $2/$$name.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $2/$$name.log; then \
			printf 'PASS %-24s %7.2f s\n' "$$name" "$$seconds"; \
		else \
			printf 'FAIL %-24s %7.2f s\n' "$$name" "$$seconds"; \
			grep -m 3 -e 'BENCH FAIL' -e 'rror' $2/$$name.log; \
			status=1; \
		fi; \
	done; exit $$status; }
endef

# VERILATOR
$(BENCH_VERILATOR): $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
		-j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) \
		> $(BENCH_DIR)/verilator.log 2>&1 || (grep -m 20 '%Error' $(BENCH_DIR)/verilator.log; exit 1)

bench: $(BENCH_VERILATOR)
	$(call run_bench,$(BENCH_VERILATOR) +verilator+seed+1 +verilator+rand+reset+2,$(BENCH_DIR)/verilator-runs)

# One run while debugging, for example make bench-run RUN='+test=epoch +trace_axi'
bench-run: $(BENCH_VERILATOR)
	$(BENCH_VERILATOR) $(RUN) +period_ns=$(BENCH_PERIOD)

# POPPY
$(BENCH_DIR)/poppy.f: $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_DIR)/poppy.f
	$(call run_bench,poppy sim -f $(BENCH_DIR)/poppy.f --top $(BENCH_TOP) --threads $(BENCH_THREADS),$(BENCH_DIR)/poppy-runs)
