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
