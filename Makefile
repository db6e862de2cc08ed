TOP := hhd
LEVELS ?= 7
PARAMS ?= LEVELS=$(LEVELS)
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BUILD ?= build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC := constraints/hhd_func.sdc
SDC_SHIFT := constraints/hhd_shift.sdc
FLOW_COMMON := flow/config.tcl flow/open.tcl flow/setup.tcl

include tools/flow.mk
-include tools/sim.mk

.DELETE_ON_ERROR:
.PHONY: synth synth-units floorplan scan pdn place ci-flow equiv early check-floorplan check-floorplan-case image FORCE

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
	$$(call stamp,$$@,$2 $(FLOW_COMMON) $(SDC_FUNC) flow/$1.tcl $3,$(ROUTER_VERSION) $(PLATFORM_DIR))

$(BUILD)/$1/$(TOP).odb: $(BUILD)/$1/inputs.sha256
	$$(call run_stage,flow/$1.tcl,$2,$(BUILD)/$1)
	@cat $(BUILD)/$1/summary.rpt

$(BUILD)/$1/$(TOP).def $(BUILD)/$1/$(TOP).v: $(BUILD)/$1/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan/$(TOP).odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn/$(TOP).odb,flow/chains.tcl))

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

# The check must fail on a placement that breaks the targets.
check-floorplan-case:
	! STAGE=place DEF=tests/cases/floorplan_bad.def $(CHECK_FLOORPLAN)

# PICTURE
image: $(BUILD)/place/$(TOP).def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LAYERS="M4" IMAGE=$(abspath $(BUILD))/place/$(TOP).png \
	openroad -no_init -exit scripts/layout_image.tcl
