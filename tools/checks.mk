# FOUR-STATE RESET CHECK
# Poppy runs the RTL with the project's SRAM model and the kit's clock-gate cell. It is given no
# start value, so every register and memory starts at X. A run passes when it exits 0 and its
# last line is XCHECK PASS.
CHECK_THREADS ?= 4
XCHECK_DIR ?= build/verif/xcheck
XCHECK_BENCH := tests/reset_xcheck_tb.sv
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: reset-xcheck reset-xcheck-case scan-shift scan-shift-case

# $1 file list, $2 log
run_xcheck = poppy sim -f $1 --top reset_xcheck_tb --threads $(CHECK_THREADS) > $2 2>&1

# $1 log, $2 line that must close it
last_line_is = [ "$$(grep -v -e 'warning' -e '^ *Time:' $1 | tail -n 1)" = "$2" ]

reset-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL) sim/fakeram_256x64.sv $(XCHECK_CELLS) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	$(call run_xcheck,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/reset_xcheck.log) || (grep -i -e 'error' -e 'XCHECK FAIL' $(XCHECK_DIR)/reset_xcheck.log; exit 1)
	@grep -v -e 'warning' $(XCHECK_DIR)/reset_xcheck.log
	@$(call last_line_is,$(XCHECK_DIR)/reset_xcheck.log,XCHECK PASS)

# Each bad input must fail the check for its own reason, shown by its message. The kit-style SRAM
# model, which ORs a write into the old word, leaves X behind the clear pass, and the write
# response flag without its reset is X once the AXI reset ends.
reset-xcheck-case:
	@mkdir -p $(XCHECK_DIR)/case
	patch --quiet -o - sim/fakeram_256x64.sv tests/cases/xcheck_sram_or_write.patch > $(XCHECK_DIR)/case/fakeram_256x64.sv
	@printf '%s\n' $(RTL) $(XCHECK_DIR)/case/fakeram_256x64.sv $(XCHECK_CELLS) $(XCHECK_BENCH) > $(XCHECK_DIR)/case/sram.f
	! $(call run_xcheck,$(XCHECK_DIR)/case/sram.f,$(XCHECK_DIR)/case/sram.log)
	grep -m 1 'XCHECK FAIL counter read-back after the clear' $(XCHECK_DIR)/case/sram.log
	! grep -q 'XCHECK PASS' $(XCHECK_DIR)/case/sram.log
	patch --quiet -o - rtl/hhd_axi.sv tests/cases/xcheck_bvalid_no_reset.patch > $(XCHECK_DIR)/case/hhd_axi.sv
	@printf '%s\n' $(patsubst rtl/hhd_axi.sv,$(XCHECK_DIR)/case/hhd_axi.sv,$(RTL)) sim/fakeram_256x64.sv $(XCHECK_CELLS) \
		$(XCHECK_BENCH) > $(XCHECK_DIR)/case/bvalid.f
	! $(call run_xcheck,$(XCHECK_DIR)/case/bvalid.f,$(XCHECK_DIR)/case/bvalid.log)
	grep -m 1 'XCHECK FAIL s_axi_bvalid is X' $(XCHECK_DIR)/case/bvalid.log
	! grep -q 'XCHECK PASS' $(XCHECK_DIR)/case/bvalid.log

# SCAN SHIFT
# The final netlist runs in Poppy from X with the kit's cell models and without specify blocks.
# Chain lengths come from the chain report of the stage whose database the netlist was written
# from, checked against the netlist first. Release 1.0 keeps the chains of placement to the end,
# so placement's report serves. A layout whose chains the ECO stage changed, spares included,
# takes SCAN_CHAIN_STAGE=final and its own SCAN_DIR.
SCAN_NETLIST ?= $(BUILD)/final/$(TOP).v
SCAN_CHAIN_STAGE ?= place
SCAN_REPORT ?= $(BUILD)/$(SCAN_CHAIN_STAGE)/chains.rpt
SCAN_DIR ?= build/verif/scan
SCAN_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# $1 netlist, $2 folder
define prepare_scan_shift
	@mkdir -p $2
	tclsh scripts/scan_shift.tcl $1 $(SCAN_REPORT) $2
	@printf '%s\n' $(SCAN_CELLS) sim/fakeram_256x64.sv $2/$(notdir $1) tests/scan_shift_tb.sv > $2/files.f
endef

# $1 folder
run_scan_shift = poppy sim -f $1/files.f -f $1/chains.f --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) \
	> $1/scan_shift.log 2>&1

scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT)
	$(call prepare_scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	$(call run_scan_shift,$(SCAN_DIR)) || (grep 'SCAN FAIL' $(SCAN_DIR)/scan_shift.log; exit 1)
	@grep -e '^chain' -e '^SCAN' $(SCAN_DIR)/scan_shift.log
	@$(call last_line_is,$(SCAN_DIR)/scan_shift.log,SCAN PASS 8 chains)

# A copy of the netlist with chain 3 cut at its 200th flop must fail on that chain alone.
scan-shift-case: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)/case/cut
	tclsh tests/cases/scan_cut_chain.tcl $(SCAN_NETLIST) $(SCAN_REPORT) 3 200 $(SCAN_DIR)/case/cut/$(TOP).v
	$(call prepare_scan_shift,$(SCAN_DIR)/case/cut/$(TOP).v,$(SCAN_DIR)/case)
	! $(call run_scan_shift,$(SCAN_DIR)/case)
	grep -m 1 'SCAN FAIL chain 3: .*It follows no scan input' $(SCAN_DIR)/case/scan_shift.log
	[ "$$(grep -c 'SCAN FAIL' $(SCAN_DIR)/case/scan_shift.log)" -eq 1 ]

# RELEASE 1.3 RTL AGAINST RELEASE 1.2 RTL
# Both are written as references by synthesis, and 1.3's is lowered to Yosys's gate cells, since
# eqcheck takes word cells on the golden side alone. Registers are paired by name. As written, the
# only points that may differ are the 13 macro clock pins, and the only registers without a partner
# the 13 macro clock gates. With every macro clock pin taken back to clk the run must prove the two
# equal. The checker refuses paths through links, so it runs in the real build folder.
RTL_EQUIV_DIR = $(realpath build)/rtl-equiv-1.3
RTL_EQUIV_MACRO_CLOCKS := 's/^    \.clk\(\\u_lane_gen\[[0-9]+\]\.u_lane\.u_sram\.macro_clk \),$$/    .clk(clk),/'
RTL_EQUIV_POINTS := 'u_lane_gen\[([0-9]|1[0-2])\]\.u_lane\.u_sram\.u_macro\.clk'

# $1 folder, $2 candidate, $3 report
define rtl_equiv_run
	printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['$2', 'in/golden.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
		"registers: paired" "golden_x: free" "coarse_cells: true" "fine_cells: both" "clock: [clk, axi_clk]" \
		"control_rule: off" "constants: {scan_en: 0}" "threads: $(THREADS)" "budget_wall_s: 1200" \
		"report_json: $3" > $1/$(basename $3).yaml
	cd $1 && eqcheck --config $(basename $3).yaml > $(basename $3).log 2>&1; test -s $1/$3
endef

# $1 golden sources, $2 candidate sources
define rtl_equiv_inputs
	rm -rf $(RTL_EQUIV_DIR) && mkdir -p $(RTL_EQUIV_DIR)/in
	gatesyn ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach param,$(PARAMS),-G $(param)) \
		-o $(RTL_EQUIV_DIR)/in/golden.v $1 > $(RTL_EQUIV_DIR)/golden.log 2>&1 || (tail -20 $(RTL_EQUIV_DIR)/golden.log; exit 1)
	gatesyn ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach param,$(PARAMS),-G $(param)) \
		-o $(RTL_EQUIV_DIR)/in/candidate_words.v $2 > $(RTL_EQUIV_DIR)/candidate.log 2>&1 || (tail -20 $(RTL_EQUIV_DIR)/candidate.log; exit 1)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib; \
		read_liberty -lib $(filter %SEQ_RVT_SS_nldm_220123.lib,$(EQUIV_LIBS)); read_verilog -icells $(RTL_EQUIV_DIR)/in/candidate_words.v; \
		hierarchy -top $(TOP); techmap; opt_clean -purge; write_verilog -noexpr -noattr $(RTL_EQUIV_DIR)/in/candidate.v" \
		> $(RTL_EQUIV_DIR)/lower.log 2>&1 || (tail -20 $(RTL_EQUIV_DIR)/lower.log; exit 1)
	sed -E $(RTL_EQUIV_MACRO_CLOCKS) $(RTL_EQUIV_DIR)/in/candidate.v > $(RTL_EQUIV_DIR)/in/candidate_ungated.v
	[ "$$(grep -c '^    \.clk(clk),$$' $(RTL_EQUIV_DIR)/in/candidate_ungated.v)" -eq 13 ] || (echo "not 13 macro clock pins taken back to clk"; exit 1)
endef

# $1 golden sources, $2 candidate sources
define rtl_equiv_check
	$(call rtl_equiv_inputs,$1,$2)
	$(call rtl_equiv_run,$(RTL_EQUIV_DIR),in/candidate.v,gated.json)
	python3 tools/equiv_points.py $(RTL_EQUIV_DIR)/gated.json --differ $(RTL_EQUIV_POINTS) --count 13
	$(call rtl_equiv_run,$(RTL_EQUIV_DIR),in/candidate_ungated.v,ungated.json)
	python3 tools/equiv_points.py $(RTL_EQUIV_DIR)/ungated.json
endef

# A candidate whose lane 4 SRAM never writes must fail the run without gates.
define rtl_equiv_case
	$(call rtl_equiv_inputs,$1,$2)
	perl -0pe 's/(\\u_lane_gen\[4\]\.u_lane\.u_sram\.u_macro  \((?:(?!\);).)*?\.we_in\()[^)]*\)/$${1}1'"'"'b0)/s' \
		$(RTL_EQUIV_DIR)/in/candidate_ungated.v > $(RTL_EQUIV_DIR)/in/candidate_no_write.v
	! cmp -s $(RTL_EQUIV_DIR)/in/candidate_ungated.v $(RTL_EQUIV_DIR)/in/candidate_no_write.v
	$(call rtl_equiv_run,$(RTL_EQUIV_DIR),in/candidate_no_write.v,no_write.json)
	! python3 tools/equiv_points.py $(RTL_EQUIV_DIR)/no_write.json > $(RTL_EQUIV_DIR)/no_write.rpt
	grep -m 1 "EQUIV FAIL the run did not prove the designs equal" $(RTL_EQUIV_DIR)/no_write.rpt
endef
