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

# LINE RATE
# The 400G grade's own run at a 400GbE port's minimum-frame rate, on the RTL that RTL names (the
# grade's, from the Makefile). The period is the first clock's of the grade's design.json unless
# LINE_RATE_PERIOD is given, and axi_clk runs at twice it. A run passes when Poppy exits 0 and its
# last line is LINE RATE PASS. The run's line is not echoed, because a planted fault of sign-off
# looks for the failure message in make's output.
LINE_RATE_DIR ?= build/verif/line-rate
LINE_RATE_DESIGN ?= build/$(TOP)-400g/design.json
LINE_RATE_PERIOD ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(LINE_RATE_DESIGN))
LINE_RATE_SOURCES = $(RTL) sim/fakeram_256x64.sv $(BENCH_CELLS) tests/line_rate_tb.sv

.PHONY: line-rate line-rate-case

# The run is for the grade alone, so RTL must list the grade's own copy of the sources.
check_line_rate_rtl = [ -n "$(filter $(dir $(LINE_RATE_DESIGN))src/%,$(RTL))" ] || \
	{ echo "RTL must list the 400G grade's sources, $(dir $(LINE_RATE_DESIGN))src"; exit 1; }

# $1 folder
define prepare_line_rate
	@mkdir -p $1
	@printf '%s\n' $(LINE_RATE_SOURCES) > $1/files.f
endef

# $1 folder, $2 clk period in ns
run_line_rate = poppy sim -f $1/files.f --top line_rate_tb --threads $(BENCH_THREADS) +period_ns=$2 > $1/line_rate.log 2>&1

line-rate:
	@$(check_line_rate_rtl)
	@[ -n "$(LINE_RATE_PERIOD)" ] || { echo "no clock period in $(LINE_RATE_DESIGN)"; exit 1; }
	$(call prepare_line_rate,$(LINE_RATE_DIR))
	@echo "line-rate run at $(LINE_RATE_PERIOD) ns, log $(LINE_RATE_DIR)/line_rate.log"
	@$(call run_line_rate,$(LINE_RATE_DIR),$(LINE_RATE_PERIOD)) || (grep -e '^failure' -e 'RATE FAIL' $(LINE_RATE_DIR)/line_rate.log; exit 1)
	@grep -v -e 'warning' $(LINE_RATE_DIR)/line_rate.log
	@[ "$$(grep -v -e 'warning' $(LINE_RATE_DIR)/line_rate.log | tail -n 1)" = "LINE RATE PASS" ]

# At 0.833 ns, the period first planned for the grade, forced slots leave 590.86 Mpps while a read
# waits, so the parser's queue grows and the run must fail on the wait bound alone.
line-rate-case:
	@$(check_line_rate_rtl)
	$(call prepare_line_rate,$(LINE_RATE_DIR)/case)
	! $(call run_line_rate,$(LINE_RATE_DIR)/case,0.833)
	grep -m 1 'LINE RATE FAIL [0-9]* descriptors waited longer than 5 cycles' $(LINE_RATE_DIR)/case/line_rate.log
	@grep -e '^accepted' -e '^largest wait' $(LINE_RATE_DIR)/case/line_rate.log
	! grep -q -e 'LINE RATE PASS' -e '^failure' $(LINE_RATE_DIR)/case/line_rate.log

# MACRO CLOCKS
# Release 1.3 clocks every SRAM macro through a gate that the macro's ce_in opens. The port-rate run
# of tests/line_rate_tb.sv runs with tests/counting_fakeram.sv in place of the SRAM model, which
# counts for each macro the edges at its clock pin and the cycles with ce_in high at the rising edge
# of clk. A run passes when the bench passes and every macro has exactly one edge in each cycle that
# reads or writes it and none in any other. The RTL run takes the sources that RTL names, the
# netlist run MACRO_CLOCKS_NETLIST in Poppy with the kit's cell models, without specify blocks and
# from X. The kit models its RVT cells only, so the LVT and SLVT cells take the RVT models of the
# same function, and cells without connections (fill) are left out. With MACRO_CLOCKS_ADDRESSED=1
# (release 1.4) the reads step through the lanes, and each read slot must clock the addressed
# lane's macro alone, in its read and its write-back.
MACRO_CLOCKS_DIR ?= build/verif/macro-clocks
MACRO_CLOCKS_DESIGN ?= design.json
MACRO_CLOCKS_NETLIST ?= $(BUILD)/final/$(TOP).v
MACRO_CLOCKS_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(MACRO_CLOCKS_DESIGN))
MACRO_CLOCKS_ADDRESSED ?=
MACRO_CLOCKS_RUN = +slots=298 +epoch_changes=2 $(if $(MACRO_CLOCKS_ADDRESSED),+addressed_reads)
MACRO_CLOCKS_COUNT = $(shell echo $$((2 * $(LEVELS) - 1)))
MACRO_CLOCKS_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_CLOCKS_OPEN_LANE := 4
MACRO_CLOCKS_LEFT_OUT_LANE := 5
MACRO_CLOCKS_LEFT_OUT_PATCH := tests/cases/addressed_lane_left_out.patch

.PHONY: macro-clocks macro-clocks-netlist macro-clocks-case macro-clocks-lane-case

# $1 netlist, $2 folder
define prepare_macro_clocks_netlist
	@mkdir -p $2
	sed -E -e '/^\s*\S+\s+\S+\s*\(\);\s*$$/d' -e 's/_ASAP7_75t_(L|SL)(\s)/_ASAP7_75t_R\2/' $1 > $2/$(TOP).v
	@printf '%s\n' $(MACRO_CLOCKS_CELLS) tests/counting_fakeram.sv $2/$(TOP).v tests/line_rate_tb.sv > $2/files.f
endef

# $1 folder, $2 further options
run_macro_clocks = poppy sim -f $1/files.f --top line_rate_tb $2 --threads $(BENCH_THREADS) $(MACRO_CLOCKS_RUN) \
	+period_ns=$(MACRO_CLOCKS_PERIOD) > $1/macro_clocks.log 2>&1

# $1 folder
define check_macro_clocks
	@grep -e '^period' -e '^accepted' -e '^macro ' -e '^addressed reads' -e '^lane ' -e 'MACRO CLOCKS FAIL' -e 'RATE FAIL' \
		-e '^failure' $1/macro_clocks.log
	@grep -q '^LINE RATE PASS' $1/macro_clocks.log
	$(if $(MACRO_CLOCKS_ADDRESSED),@grep -q '^addressed reads: [1-9][0-9]* counter reads over $(MACRO_CLOCKS_COUNT) lanes' \
		$1/macro_clocks.log || { echo "no addressed read check in $1/macro_clocks.log"; exit 1; })
	@[ "$$(grep -c '^macro .* clock edges' $1/macro_clocks.log)" -eq $(MACRO_CLOCKS_COUNT) ] || \
		{ echo "$(MACRO_CLOCKS_COUNT) macros expected in $1/macro_clocks.log"; exit 1; }
	@! grep -q 'MACRO CLOCKS FAIL' $1/macro_clocks.log
	@echo "MACRO CLOCKS PASS $(MACRO_CLOCKS_COUNT) macros"
endef

macro-clocks:
	@mkdir -p $(MACRO_CLOCKS_DIR)/rtl
	@printf '%s\n' $(RTL) tests/counting_fakeram.sv $(BENCH_CELLS) tests/line_rate_tb.sv > $(MACRO_CLOCKS_DIR)/rtl/files.f
	@echo "macro clock run on the RTL, log $(MACRO_CLOCKS_DIR)/rtl/macro_clocks.log"
	@$(call run_macro_clocks,$(MACRO_CLOCKS_DIR)/rtl) || { grep -e 'rror' -e 'FAIL' $(MACRO_CLOCKS_DIR)/rtl/macro_clocks.log; exit 1; }
	$(call check_macro_clocks,$(MACRO_CLOCKS_DIR)/rtl)

macro-clocks-netlist: $(MACRO_CLOCKS_NETLIST)
	$(call prepare_macro_clocks_netlist,$(MACRO_CLOCKS_NETLIST),$(MACRO_CLOCKS_DIR)/netlist)
	@echo "macro clock run on $(MACRO_CLOCKS_NETLIST), log $(MACRO_CLOCKS_DIR)/netlist/macro_clocks.log"
	@$(call run_macro_clocks,$(MACRO_CLOCKS_DIR)/netlist,-nospecify) || \
		{ grep -e 'rror' -e 'FAIL' $(MACRO_CLOCKS_DIR)/netlist/macro_clocks.log; exit 1; }
	$(call check_macro_clocks,$(MACRO_CLOCKS_DIR)/netlist)

# A copy of the netlist whose lane 4 SRAM gate has its enable tied high must fail for that macro
# alone, on the edges that reach it in the cycles without an access.
macro-clocks-case: $(MACRO_CLOCKS_NETLIST)
	@mkdir -p $(MACRO_CLOCKS_DIR)/case/open
	tclsh tests/cases/sram_gate_open.tcl $(MACRO_CLOCKS_NETLIST) $(MACRO_CLOCKS_OPEN_LANE) $(MACRO_CLOCKS_DIR)/case/open/$(TOP).v
	$(call prepare_macro_clocks_netlist,$(MACRO_CLOCKS_DIR)/case/open/$(TOP).v,$(MACRO_CLOCKS_DIR)/case)
	$(call run_macro_clocks,$(MACRO_CLOCKS_DIR)/case,-nospecify)
	grep -m 1 'MACRO CLOCKS FAIL u_lane_gen\[$(MACRO_CLOCKS_OPEN_LANE)\]\.u_lane\.u_sram\.u_macro: [0-9]* clock edges for [0-9]* accesses ([1-9][0-9]* cycles with an edge and no access' \
		$(MACRO_CLOCKS_DIR)/case/macro_clocks.log
	[ "$$(grep -c 'MACRO CLOCKS FAIL' $(MACRO_CLOCKS_DIR)/case/macro_clocks.log)" -eq 1 ]
	grep -q '^LINE RATE PASS' $(MACRO_CLOCKS_DIR)/case/macro_clocks.log

# A copy of the RTL in which one lane still acts in every counter read slot, as in release 1.3, must
# fail for that lane's macro alone, on the reads of the other lanes.
macro-clocks-lane-case:
	@rm -rf $(MACRO_CLOCKS_DIR)/lane-case && mkdir -p $(MACRO_CLOCKS_DIR)/lane-case/rtl
	cp $(RTL) $(MACRO_CLOCKS_DIR)/lane-case/rtl/
	patch -d $(MACRO_CLOCKS_DIR)/lane-case -p1 --batch --quiet < $(MACRO_CLOCKS_LEFT_OUT_PATCH)
	@printf '%s\n' $(addprefix $(MACRO_CLOCKS_DIR)/lane-case/rtl/,$(notdir $(RTL))) tests/counting_fakeram.sv $(BENCH_CELLS) \
		tests/line_rate_tb.sv > $(MACRO_CLOCKS_DIR)/lane-case/files.f
	$(call run_macro_clocks,$(MACRO_CLOCKS_DIR)/lane-case,+addressed_reads)
	grep -m 1 'MACRO CLOCKS FAIL u_lane_gen\[$(MACRO_CLOCKS_LEFT_OUT_LANE)\]\.u_lane\.u_sram\.u_macro: clocked in [1-9][0-9]* cycles of counter reads to other lanes' \
		$(MACRO_CLOCKS_DIR)/lane-case/macro_clocks.log
	[ "$$(grep -c 'MACRO CLOCKS FAIL' $(MACRO_CLOCKS_DIR)/lane-case/macro_clocks.log)" -eq 1 ]
	grep -q '^LINE RATE PASS' $(MACRO_CLOCKS_DIR)/lane-case/macro_clocks.log

# LOCKSTEP
# Release 1.4 against release 1.3 in one simulation, on the copies that LOCKSTEP_NEW_DESIGN and
# LOCKSTEP_OLD_DESIGN describe. scripts/rename_modules.py writes a copy of the old release's RTL
# and SRAM model with every module and package given _r13, and tests/lockstep_tb.sv drives both
# designs from one stimulus and compares every output port of the two twice in every clk cycle
# (axi_clk at half its rate). The run takes the first clock's period of the new design.json and
# LOCKSTEP_EPOCHS epoch changes at the floor length in each of its three traffic stretches: at 2,
# about 476,000 clk cycles, 45 seconds with 4 threads. A run passes when Poppy exits 0, nothing
# reads LOCKSTEP FAIL or MISMATCH, and its last line is LOCKSTEP PASS.
LOCKSTEP_DIR ?= build/verif/lockstep-1.4
LOCKSTEP_NEW_DESIGN ?= build/$(TOP)-1.4/design.json
LOCKSTEP_OLD_DESIGN ?= build/$(TOP)-1.3/design.json
LOCKSTEP_SEED ?= 1
LOCKSTEP_EPOCHS ?= 2
LOCKSTEP_CASES := skip_forwards held_select
LOCKSTEP_NEW_SRC = $(patsubst %/,%,$(dir $(LOCKSTEP_NEW_DESIGN)))/src
LOCKSTEP_OLD_SRC = $(patsubst %/,%,$(dir $(LOCKSTEP_OLD_DESIGN)))/src
LOCKSTEP_NEW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOCKSTEP_NEW_DESIGN))
LOCKSTEP_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(LOCKSTEP_NEW_DESIGN))

.PHONY: lockstep lockstep-case lockstep-old

# The renamed copy of the old release, made anew for every run.
lockstep-old:
	@[ -f $(LOCKSTEP_NEW_DESIGN) ] && [ -f $(LOCKSTEP_OLD_DESIGN) ] || \
		{ echo "lockstep needs $(LOCKSTEP_NEW_DESIGN) and $(LOCKSTEP_OLD_DESIGN)"; exit 1; }
	@rm -rf $(LOCKSTEP_DIR)/r13
	python3 scripts/rename_modules.py --design $(LOCKSTEP_OLD_DESIGN) --suffix _r13 \
		--extra $(LOCKSTEP_OLD_SRC)/sim/fakeram_256x64.sv --out $(LOCKSTEP_DIR)/r13

# $1 folder, $2 the new release's RTL files
define prepare_lockstep
	@mkdir -p $1
	@{ cat $(LOCKSTEP_DIR)/r13/files.f; printf '%s\n' $2 $(LOCKSTEP_NEW_SRC)/sim/fakeram_256x64.sv $(BENCH_CELLS) \
		tests/lockstep_tb.sv; } > $1/files.f
endef

# $1 folder
run_lockstep = poppy sim -f $1/files.f --top lockstep_tb --threads $(BENCH_THREADS) +period_ns=$(LOCKSTEP_PERIOD) \
	+seed=$(LOCKSTEP_SEED) +epochs=$(LOCKSTEP_EPOCHS) > $1/lockstep.log 2>&1
lockstep_last = grep -v -e '^- ' -e '^[[:space:]]*$$' $1/lockstep.log | tail -n 1
show_lockstep = grep -v -i -e 'warning' -e '^- ' -e '^[[:space:]]*$$' $1/lockstep.log

lockstep: lockstep-old
	$(call prepare_lockstep,$(LOCKSTEP_DIR),$(LOCKSTEP_NEW_RTL))
	@echo "lockstep run of $(LOCKSTEP_NEW_DESIGN) against $(LOCKSTEP_OLD_DESIGN), log $(LOCKSTEP_DIR)/lockstep.log"
	@status=0; $(call run_lockstep,$(LOCKSTEP_DIR)) || status=$$?; \
	$(call show_lockstep,$(LOCKSTEP_DIR)); \
	[ $$status -eq 0 ] || { echo "Poppy exited $$status"; exit 1; }; \
	! grep -q -e 'LOCKSTEP FAIL' -e '^MISMATCH' $(LOCKSTEP_DIR)/lockstep.log || exit 1; \
	[ "$$($(call lockstep_last,$(LOCKSTEP_DIR)))" = "LOCKSTEP PASS" ]

# Each planted fault is a patch on a copy of the new release's RTL, and its run must end on port
# mismatches, with LOCKSTEP FAIL as its last line and a failing exit. The good run comes first and
# must pass, so that a failing case can't come from a bench that fails on anything.
# $1 case name
define lockstep_case
	@rm -rf $(LOCKSTEP_DIR)/case/$1 && mkdir -p $(LOCKSTEP_DIR)/case/$1/src
	@cp -r $(LOCKSTEP_NEW_SRC)/rtl $(LOCKSTEP_DIR)/case/$1/src/
	patch -d $(LOCKSTEP_DIR)/case/$1/src -p1 --batch --quiet < tests/cases/lockstep_$1.patch
	$(call prepare_lockstep,$(LOCKSTEP_DIR)/case/$1,$(patsubst $(LOCKSTEP_NEW_SRC)/%,$(LOCKSTEP_DIR)/case/$1/src/%,$(LOCKSTEP_NEW_RTL)))
	@! grep -q '^$(LOCKSTEP_NEW_SRC)/rtl/' $(LOCKSTEP_DIR)/case/$1/files.f
	@echo "lockstep run with tests/cases/lockstep_$1.patch, log $(LOCKSTEP_DIR)/case/$1/lockstep.log"
	! $(call run_lockstep,$(LOCKSTEP_DIR)/case/$1)
	@grep -m 3 '^MISMATCH' $(LOCKSTEP_DIR)/case/$1/lockstep.log
	@$(call lockstep_last,$(LOCKSTEP_DIR)/case/$1) | grep -x 'LOCKSTEP FAIL [0-9]* mismatches, the first at cycle [0-9]* on [a-z_]*'
	@! grep -q 'LOCKSTEP PASS' $(LOCKSTEP_DIR)/case/$1/lockstep.log
endef

lockstep-case: lockstep
	$(call lockstep_case,skip_forwards)
	$(call lockstep_case,held_select)
	@echo "LOCKSTEP CASES PASS: $(LOCKSTEP_CASES) fail on port mismatches"
