TOP := hhd
LEVELS ?= 7
PARAMS ?= LEVELS=$(LEVELS)
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BUILD ?= build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC := constraints/hhd_func.sdc
SDC_SHIFT := constraints/hhd_shift.sdc
FLOW_COMMON := flow/config.tcl flow/open.tcl flow/setup.tcl flow/rc_table.tcl

include tools/flow.mk
-include tools/sim.mk
-include tools/views.mk
-include tools/checks.mk

.DELETE_ON_ERROR:
.PHONY: synth synth-units floorplan scan pdn place cts route eco final layout ci-flow equiv early check-floorplan check-final signoff \
	check-floorplan-case image FORCE

# STAMPS
# A stage runs again only when the digest of its inputs changes, so that a rebuilt database with
# the same content leaves the stages after it alone. $1 stamp, $2 input files, $3 settings.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo "$3"; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL) $(SDC_FUNC) tools/synth.tcl,$(PARAMS) $(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(call run_synth,$(BUILD)/synth)

# Cells by unit, from a second synthesis that keeps the modules.
synth-units: $(BUILD)/synth/$(TOP).v
	$(call run_synth,$(BUILD)/synth-units,1)
	@grep -E "^=== |cells$$" $(BUILD)/synth-units/cells.rpt

# LAYOUT STAGES
# $1 stage, $2 input, $3 further inputs
define layout_stage
$1: $(BUILD)/$1/$(TOP).odb

$(BUILD)/$1/inputs.sha256: $2 FORCE
	$$(call stamp,$$@,$2 $(FLOW_COMMON) $(ROUTER_SETUP) $(SDC_FUNC) flow/$1.tcl $3,$(ROUTER_VERSION) $(PLATFORM_DIR))

$(BUILD)/$1/$(TOP).odb: $(BUILD)/$1/inputs.sha256
	$$(call run_stage,flow/$1.tcl,$2,$(BUILD)/$1)
	@cat $(BUILD)/$1/summary.rpt

$(BUILD)/$1/$(TOP).def $(BUILD)/$1/$(TOP).v: $(BUILD)/$1/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan/$(TOP).odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn/$(TOP).odb,flow/chains.tcl))
$(eval $(call layout_stage,cts,$(BUILD)/place/$(TOP).odb,flow/clocks.tcl))
$(eval $(call layout_stage,route,$(BUILD)/cts/$(TOP).odb,flow/clocks.tcl))
$(eval $(call layout_stage,eco,$(BUILD)/route/$(TOP).odb,flow/clocks.tcl))
$(eval $(call layout_stage,final,$(BUILD)/eco/$(TOP).odb,flow/clocks.tcl))

# ROUTED CHECKS
route: $(BUILD)/route/wiring.rpt
final: $(BUILD)/final/wiring.rpt $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png
layout: route final

$(BUILD)/%/wiring.rpt: $(BUILD)/%/$(TOP).odb
	$(call run_wiring_check,$<,$(@D))

# GDS
# The routed DEF is streamed with the platform's layer map and the kit's cell layouts, each cell
# kept as an instance. The macro has no layout and stays an empty cell.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_CELLS),--gds $(gds)) \
		--allow-empty 'fakeram_.*' --out $@ > $(BUILD)/final/stream.log 2>&1 || (cat $(BUILD)/final/stream.log; rm -f $@; exit 1)
	@tail -1 $(BUILD)/final/stream.log

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LAYERS="M4 M5 M6 M7" IMAGE=$(abspath $@) \
	openroad -no_init -exit scripts/layout_image.tcl > $(BUILD)/final/image.log 2>&1 || (tail -20 $(BUILD)/final/image.log; exit 1)

# CONTINUOUS INTEGRATION
# Synthesis through placement, failing on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
ci-flow: $(BUILD)/checks/checks.rpt

$(BUILD)/checks/inputs.sha256: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FUNC) flow/checks.tcl,$(ROUTER_VERSION))

$(BUILD)/checks/checks.rpt: $(BUILD)/checks/inputs.sha256
	$(call run_stage,flow/checks.tcl,$(BUILD)/place/$(TOP).odb,$(BUILD)/checks)

equiv: ci-flow
	$(call run_equiv,$(abspath $(realpath $(dir $(BUILD))))/$(notdir $(BUILD))/equiv,$(abspath $(BUILD)/place/$(TOP).v),$(abspath $(BUILD)/synth/stages))

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $< --out build/signoff/early

# FLOORPLAN AND SCAN TARGETS
CHECK_FLOORPLAN = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVELS=$(LEVELS) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/floorplan/$(TOP).def $(BUILD)/place/$(TOP).def
	@mkdir -p $(BUILD)/check-floorplan
	STAGE=floorplan DEF=$(BUILD)/floorplan/$(TOP).def $(CHECK_FLOORPLAN) > $(BUILD)/check-floorplan/floorplan.log 2>&1; \
	status=$$?; grep -E "^(FAIL|starting)" $(BUILD)/check-floorplan/floorplan.log; exit $$status
	STAGE=place DEF=$(BUILD)/place/$(TOP).def $(CHECK_FLOORPLAN) > $(BUILD)/check-floorplan/place.log 2>&1; \
	status=$$?; grep -E "^(FAIL|placed|floorplan)" $(BUILD)/check-floorplan/place.log; exit $$status

# The check must fail on a placement that breaks the targets, and for the planted faults rather
# than for a crash.
check-floorplan-case:
	@mkdir -p $(BUILD)/check-floorplan
	! STAGE=place DEF=tests/cases/floorplan_bad.def $(CHECK_FLOORPLAN) > $(BUILD)/check-floorplan/bad.log 2>&1
	grep -q "floorplan checks failed" $(BUILD)/check-floorplan/bad.log
	grep -q "is not a scan flop" $(BUILD)/check-floorplan/bad.log
	grep -q "not on the west edge" $(BUILD)/check-floorplan/bad.log
	grep -q "SLVT is .* above 28%" $(BUILD)/check-floorplan/bad.log
	grep -q "die is 110.160 x 99.360 um, not the 120.528 x 179.820 um fixed at RTL freeze" $(BUILD)/check-floorplan/bad.log

# PICTURE
image: $(BUILD)/place/$(TOP).def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LAYERS="M4" IMAGE=$(abspath $(BUILD))/place/$(TOP).png \
	openroad -no_init -exit scripts/layout_image.tcl

# FINAL LAYOUT TARGETS
# The routed block is held to the same floorplan and scan targets as the placed one.
check-final: $(BUILD)/final/$(TOP).def
	@mkdir -p $(BUILD)/check-floorplan
	STAGE=place DEF=$< $(CHECK_FLOORPLAN) > $(BUILD)/check-floorplan/final.log 2>&1; \
	status=$$?; grep -E "^(FAIL|SLVT|placed|floorplan)" $(BUILD)/check-floorplan/final.log; exit $$status

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command, then the project's own checks,
# each run even when an earlier one fails.
OWN_CHECKS := check-floorplan check-floorplan-case check-final reset-xcheck reset-xcheck-case scan-shift scan-shift-case \
	rc-correlation rc-correlation-case margins margins-case

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

# The extraction and slack files that the RC and margin checks read are built first, because the
# sign-off command plants those checks' faults into copies of them.
signoff: layout views $(ANALYSIS)/extract/route.spef $(MARGIN_SLACKS)
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	exit $$status
