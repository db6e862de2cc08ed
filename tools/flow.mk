THREADS ?= 6
SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)
ROUTER_SETUP := tools/router_setup.tcl

# SYNTHESIS
# $1 netlist folder, $2 1 to keep the units apart for a count
define run_synth
	@mkdir -p $1 && rm -f $1/$(TOP).v
	TOP=$(TOP) RTL_FILES="$(RTL)" SYNTH_PARAMS="$(PARAMS)" SYNTH_DIR=$1 SYNTH_UNITS=$(or $2,0) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SDC=$(SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	gatesyn tools/synth.tcl > $1/synth.log 2>&1 || (tail -40 $1/synth.log; exit 1)
	@grep -h "FLOW-040" $1/synth.log
endef

# LAYOUT STAGES
# $1 stage script, $2 input database or netlist, $3 stage folder
define run_stage
	@mkdir -p $3 && rm -f $3/$(TOP).odb $3/$(TOP).def $3/$(TOP).v
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) STAGE_INPUT=$2 STAGE_DIR=$3 SDC=$(SDC_FUNC) ROUTER_SETUP=$(ROUTER_SETUP) \
	laypnr -threads $(THREADS) -exit -log $3/$(notdir $(basename $1)).log $1 > /dev/null 2>&1 \
	|| (tail -40 $3/$(notdir $(basename $1)).log; exit 1)
endef

# WIRING CHECK
# Opens, dead ends and loops in the routed metal, by the router's own check. $1 database, $2 folder
define run_wiring_check
	STAGE_INPUT=$1 STAGE_DIR=$2 laypnr -threads $(THREADS) -exit -log $2/wiring.log tools/wiring.tcl > /dev/null 2>&1 \
	|| (tail -20 $2/wiring.log; exit 1)
	@cat $2/wiring.rpt
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Scan outputs are taken off both sides and scan_en
# is held at 0, since the chains are not in the RTL.
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
	$(lastword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $1 equivalence folder, $2 netlist, $3 synthesis stages folder. With EQUIV_FROM_RESET set, the job
# starts both designs from a reset of both domains (mode reset) and writes the waves of a
# difference, instead of asking each power-up of the netlist to act as one of the RTL (mode replace).
define run_equiv
	rm -rf $1 && mkdir -p $1/in
	gatesyn ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach param,$(PARAMS),-G $(param)) \
		--remove-port scan_out --findings $1/in/findings.txt -o $1/in/ref.v $(RTL) > $1/ref.log 2>&1 \
		|| (tail -20 $1/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\);/);/; s/\bscan_out,\s*//; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' $2 > $1/in/net.v
	cp -r $3 $1/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
		"mode: $(if $(EQUIV_FROM_RESET),reset,replace)" \
		$(if $(EQUIV_FROM_RESET),"reset: {rst_n: 0$(comma) axi_rst_n: 0}" "reset_cycles: 4" "trace_vcd: difference.vcd") \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk, axi_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: equiv.json" > $1/job.yaml
	cd $1 && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	@tail -3 $1/equiv.log
endef

# $1 equivalence folder: the checker gave a verdict, and it is not equivalence.
equiv_refused = grep -m 1 "Verdict: " $1/equiv.log | grep -v "Verdict: EQUIVALENT"

# $1 equivalence folder, $2 pattern of a point: the checker disproved the job at that point.
equiv_disproved = grep -m 1 "Verdict: NOT-EQUIVALENT (exit 1)" $1/equiv.log && grep -m 1 -E "Found difference for PO: $2" $1/equiv.log

comma := ,
empty :=
space := $(empty) $(empty)

# ROUTER SCRIPTS OUTSIDE THE STAGES
# $1 script, $2 folder, $3 log name, $4 further settings
define run_script
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$2 SDC=$(SDC_FUNC) ROUTER_SETUP=$(ROUTER_SETUP) $4 \
	laypnr -threads $(THREADS) -exit -log $2/$3.log $1 > /dev/null 2>&1 || (tail -40 $2/$3.log; exit 1)
endef

# The router's timer takes the inputs of a gate that carry one net as switching together unless
# told otherwise. Sign-off times each input alone, and so does the metal-only ECO stage.
METAL_TIMER_SETTINGS := set_joint_inputs 0
