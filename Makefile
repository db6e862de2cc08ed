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
# The new digest goes to a file of the shell's own, since levels of sign-off that run side by side
# may stamp one stage at the same time.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo "$3"; } > $1.new$$$$ && if cmp -s $1.new$$$$ $1; then rm $1.new$$$$; else mv $1.new$$$$ $1; fi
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
# $1 stage, $2 input, $3 further inputs, $4 further settings
define layout_stage
$1: $(BUILD)/$1/$(TOP).odb

$(BUILD)/$1/inputs.sha256: $2 FORCE
	$$(call stamp,$$@,$2 $(FLOW_COMMON) $(ROUTER_SETUP) $(SDC_FUNC) flow/$1.tcl $3,$(ROUTER_VERSION) $(PLATFORM_DIR)$4)

$(BUILD)/$1/$(TOP).odb: $(BUILD)/$1/inputs.sha256
	$$(call run_stage,flow/$1.tcl,$2,$(BUILD)/$1)
	@cat $(BUILD)/$1/summary.rpt

$(BUILD)/$1/$(TOP).def $(BUILD)/$1/$(TOP).v: $(BUILD)/$1/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan/$(TOP).odb))
# The 400G grade adds its spare cells in the placement stage (PLACE_SPARES names the script).
$(eval $(call layout_stage,place,$(BUILD)/pdn/$(TOP).odb,flow/chains.tcl $(if $(PLACE_SPARES),$(PLACE_SPARES) flow/spares.tcl flow/eco_cells.tcl)))
# SPARE_FLOPS_ON_LEAVES=1 keeps the spare flops out of the tree builder's sinks, and CTS_BALANCED=1
# balances the tree without timing (release 1.3).
$(eval $(call layout_stage,cts,$(BUILD)/place/$(TOP).odb,flow/clocks.tcl,$(if $(SPARE_FLOPS_ON_LEAVES), SPARE_FLOPS_ON_LEAVES=$(SPARE_FLOPS_ON_LEAVES))$(if $(CTS_BALANCED), CTS_BALANCED=$(CTS_BALANCED))))
$(eval $(call layout_stage,route,$(BUILD)/cts/$(TOP).odb,flow/clocks.tcl))
# A grade's ECO_HOLD_MARGIN (ps) is a setting of the ECO stage.
$(eval $(call layout_stage,eco,$(BUILD)/route/$(TOP).odb,flow/clocks.tcl,$(if $(ECO_HOLD_MARGIN), ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))))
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

EARLY_CONFIG ?= signoff/$(TOP).toml
EARLY_OUT ?= build/signoff/early

early: $(BUILD)/place/$(TOP).def
	signoff run $(EARLY_CONFIG) -j $(THREADS) --early $< --out $(EARLY_OUT)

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
# each run even when an earlier one fails. Every release is built first: release 1.0, the functional
# ECO of release 1.1 on it, the metal-only ECO of release 1.2 on that, the 400G grade, release 1.3,
# and the functional ECO of release 1.4 on release 1.3. The levels are then signed off, two at a time.
OWN_CHECKS := check-floorplan check-floorplan-case check-final reset-xcheck reset-xcheck-case scan-shift scan-shift-case \
	rc-correlation rc-correlation-case margins margins-case
ECO_OWN_CHECKS := eco-frozen-list eco-check-final eco-spare-case eco-scan-shift eco-scan-shift-case eco-reset-xcheck \
	eco-rc-correlation eco-rc-correlation-case eco-margins eco-margins-case
METAL_OWN_CHECKS := metal-frozen-list metal-check-final metal-spare-case metal-scan-shift metal-scan-shift-case \
	metal-reset-xcheck metal-rc-correlation metal-rc-correlation-case metal-margins metal-margins-case \
	metal-clock-spacing metal-clock-spacing-case view-signoff

ADDRESSED_OWN_CHECKS := addressed-frozen-list addressed-check-final addressed-spare-case addressed-scan-shift \
	addressed-scan-shift-case addressed-reset-xcheck addressed-rc-correlation addressed-rc-correlation-case \
	addressed-margins addressed-margins-case addressed-view-signoff \
	addressed-equiv addressed-equiv-case addressed-lockstep addressed-lockstep-case addressed-macro-clocks \
	addressed-macro-clocks-netlist addressed-macro-clocks-case addressed-gate-enables addressed-gate-enables-case \
	addressed-gate-enables-lane-case addressed-equiv-reset addressed-equiv-reset-case addressed-lane-timing

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

# Each level is the sign-off command on its configuration, then the project's own checks of that
# release, each run even when an earlier one fails. The levels run SIGNOFF_JOBS at a time, each on
# THREADS cores, once every layout, view and analysis file is built, and each leaves its status in
# build/signoff/NAME.status, since the sign-off command empties its own folder.
SIGNOFF_JOBS ?= 2
SIGNOFF_LEVELS := $(TOP) $(TOP)_1_1 $(TOP)_1_2 $(TOP)_400g $(TOP)_1_3 $(TOP)_1_4 $(TOP)_1_3_port $(TOP)_1_4_port
SIGNOFF_CHECKS_$(TOP) := $(OWN_CHECKS)
SIGNOFF_CHECKS_$(TOP)_1_1 := $(ECO_OWN_CHECKS)
SIGNOFF_CHECKS_$(TOP)_1_2 := $(METAL_OWN_CHECKS)
SIGNOFF_CHECKS_$(TOP)_400g = $(GRADE_OWN_CHECKS)
SIGNOFF_CHECKS_$(TOP)_1_3 = $(LOW_POWER_OWN_CHECKS)
SIGNOFF_CHECKS_$(TOP)_1_4 = $(ADDRESSED_OWN_CHECKS)

.PHONY: $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	@status=0; \
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$* || status=1; \
	for check in $(SIGNOFF_CHECKS_$*); do $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	echo $$status > build/signoff/$*.status

# The extraction and slack files that the RC and margin checks read are built first, because the
# sign-off command plants those checks' faults into copies of them.
signoff: layout views $(ANALYSIS)/extract/route.spef $(MARGIN_SLACKS) eco-views eco-analysis metal-views metal-analysis \
	grade-views grade-analysis grade-trial-analysis low-power-views low-power-analysis low-power-trial-analysis \
	addressed-views addressed-analysis
	@mkdir -p build/signoff && rm -f $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).status)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		result=$$(cat build/signoff/$$level.status 2>/dev/null || echo "no status"); \
		[ "$$result" = 0 ] || { echo "FAILED sign-off level $$level: $$result"; status=1; }; done; \
	exit $$status

# RELEASE 1.1 ECO
# Release 1.1 is a functional change made on release 1.0's routed database. The RTL and bench
# changes stay as patches in eco/, applied in name order to a copy of the sources, and the 1.0
# stages above rebuild the start. Every path here is literal, because the GDS and picture rules
# run again in a recursive make with BUILD pointing at the 1.1 folder.
ECO_BUILD := build/$(TOP)-1.1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/1.1-*.patch))
ECO_START := build/$(TOP)/final
ECO_START_SYNTH := build/$(TOP)/synth
ECO_START_DIGEST := c2e90451fc3c7289247cb840fde93cad688c33f6b2b153adec73fd8bfc9a5bad
ECO_STAGE := $(ECO_BUILD)/final
ECO_SCRIPTS := flow/functional_eco.tcl flow/eco_cells.tcl flow/spares.tcl scripts/eco_diff.py
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')

# The final database of 1.1 comes from the ECO stage alone. The recursive make marks it as old (-o)
# so that the GDS and picture rules take it as it stands. The guards stop the 1.0 stages from
# running in the 1.1 folder, and synthesis there from taking other sources than the patched copy.
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_STAGE)/$(TOP).odb

.PHONY: eco-source eco-synth eco-start functional-eco eco-layout eco-guard

$(ECO_BUILD)/floorplan/inputs.sha256: eco-guard
ifeq ($(filter $(ECO_SOURCE)/%,$(RTL)),)
$(ECO_BUILD)/synth/inputs.sha256: eco-guard
endif
eco-guard:
	@echo "the release folders are built by their ECO stages from the patched sources: run make eco-layout or make metal-layout"; exit 1

# SOURCES
# Each release has its own copy of the sources with its own patches, so that a later release's
# patches change nothing in an earlier release's build. $1 release folder, $2 patches in order,
# $3 a command that edits the new design.json ($$@.new), if any, $4 the files that command reads.
define release_source
$1/source.sha256: FORCE
	$$(call stamp,$$@,design.json $(sort $(wildcard rtl/* tb/* sim/*)) $2 $4,)

# Paths into rtl/, tb/ and sim/ are rewritten to the copy, since sign-off resolves them from the
# project root.
$1/design.json: $1/source.sha256
	rm -rf $1/src && mkdir -p $1/src
	cp -r rtl tb sim design.json $1/src/
	for patch in $2; do patch -d $1/src -p1 --batch --quiet < $$$$patch || exit 1; done
	python3 -c 'import json, os, sys; \
		moved = lambda value: os.path.join(sys.argv[2], value) if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb", "sim") else walk(value); \
		walk = lambda value: {key: moved(item) for key, item in value.items()} if isinstance(value, dict) else [moved(item) for item in value] if isinstance(value, list) else value; \
		json.dump(walk(json.load(open(sys.argv[1]))), open(sys.argv[3], "w"), indent=2)' \
		$1/src/design.json $1/src $$@.new
	$3
	mv $$@.new $$@
endef

eco-source: $(ECO_BUILD)/design.json

$(eval $(call release_source,$(ECO_BUILD),$(ECO_PATCHES)))

# SYNTHESIS
eco-synth: $(ECO_BUILD)/design.json
	$(ECO_MAKE) RTL="$(ECO_RTL)" $(ECO_BUILD)/synth/$(TOP).v

# START
# The start database must be release 1.0's, so the rebuilt final DEF is held to its digest before
# anything is patched.
eco-start: $(ECO_BUILD)/start.sha256

$(ECO_BUILD)/start.sha256: $(ECO_START)/$(TOP).def
	@mkdir -p $(@D)
	echo "$(ECO_START_DIGEST)  $<" > $@.new
	sha256sum --check --strict $@.new || (echo "$< is not release 1.0's final DEF"; rm -f $@.new; exit 1)
	mv $@.new $@

# ECO STAGE
# The netlist comparison and the patch run in one stage, writing the final database, DEF and
# netlist of 1.1 and the list of start cells that the patch removed or moved.
functional-eco: $(ECO_STAGE)/changes.rpt

$(ECO_STAGE)/eco_inputs.sha256: $(ECO_BUILD)/start.sha256 eco-synth FORCE
	$(call stamp,$@,$(ECO_START)/$(TOP).odb $(ECO_START)/$(TOP).v $(ECO_START_SYNTH)/$(TOP).v \
		$(ECO_START_SYNTH)/registers.tsv $(ECO_BUILD)/synth/$(TOP).v $(ECO_BUILD)/synth/registers.tsv \
		$(FLOW_COMMON) $(ROUTER_SETUP) $(SDC_FUNC) flow/clocks.tcl flow/scan.tcl $(ECO_SCRIPTS),$(ROUTER_VERSION) $(PLATFORM_DIR))

$(ECO_STAGE)/changes.rpt: $(ECO_STAGE)/eco_inputs.sha256
	@mkdir -p $(@D) && rm -f $@ $(ECO_STAGE)/$(TOP).gds $(ECO_STAGE)/$(TOP).png $(ECO_STAGE)/wiring.rpt
	python3 scripts/eco_diff.py --start-synth $(ECO_START_SYNTH) --synth $(ECO_BUILD)/synth \
		--layout $(ECO_START)/$(TOP).v --platform $(PLATFORM_DIR) --out $(ECO_STAGE) > $(ECO_STAGE)/eco_diff.log 2>&1 || (tail -20 $(ECO_STAGE)/eco_diff.log; exit 1)
	@cat $(ECO_STAGE)/endpoints.rpt
	$(call run_stage,flow/functional_eco.tcl,$(ECO_START)/$(TOP).odb,$(ECO_STAGE))
	@cat $(ECO_STAGE)/summary.rpt $(ECO_STAGE)/changes.rpt

# GDS AND PICTURE
eco-layout: functional-eco
	$(ECO_MAKE) $(ECO_STAGE)/wiring.rpt $(ECO_STAGE)/$(TOP).gds $(ECO_STAGE)/$(TOP).png

# RELEASE 1.1 CHECKS
# The project's own checks on the 1.1 layout and RTL, after make eco-layout. Each runs the 1.0 target
# of the same name in a recursive make on the 1.1 folder, except the list of removed cells, which is
# compared as a file. They do not remake the layout, so that a planted fault stays in the copy that
# sign-off checks.
.PHONY: eco-check-final eco-spare-fault eco-spare-case eco-scan-shift eco-scan-shift-case eco-reset-xcheck \
	eco-frozen-list

eco-check-final:
	$(ECO_MAKE) check-final

# A copy of the final DEF with its first spare flop taken off its chain and an input of a spare gate
# left open. eco-spare-fault writes it over the final DEF, for the planted fault of sign-off.
# $1 bad DEF, $2 release folder (1.1 by default)
define spare_off_chain
	@mkdir -p $(or $2,$(ECO_BUILD))/check-floorplan
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(or $2,$(ECO_BUILD))/final/$(TOP).def BAD_DEF=$1 \
		openroad -no_init -exit tests/cases/spare_off_chain.tcl > $(or $2,$(ECO_BUILD))/check-floorplan/spare_off_chain.log 2>&1 \
		|| (tail -20 $(or $2,$(ECO_BUILD))/check-floorplan/spare_off_chain.log; exit 1)
endef

eco-spare-fault:
	$(call spare_off_chain,$(ECO_STAGE)/$(TOP).def)

eco-spare-case:
	$(call spare_off_chain,$(ECO_BUILD)/check-floorplan/spare_off_chain.def)
	! STAGE=place DEF=$(ECO_BUILD)/check-floorplan/spare_off_chain.def $(CHECK_FLOORPLAN) > $(ECO_BUILD)/check-floorplan/spare_bad.log 2>&1
	grep -m 1 "spare flops are on no chain" $(ECO_BUILD)/check-floorplan/spare_bad.log
	grep -m 1 "has input B floating" $(ECO_BUILD)/check-floorplan/spare_bad.log

# The chains of 1.1 are those that the ECO stage traced in its final database.
ECO_SCAN := SCAN_CHAIN_STAGE=final SCAN_DIR=build/verif/scan-1.1

eco-scan-shift:
	$(ECO_MAKE) $(ECO_SCAN) scan-shift

eco-scan-shift-case:
	$(ECO_MAKE) $(ECO_SCAN) scan-shift-case

eco-reset-xcheck: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(ECO_RTL)" XCHECK_DIR=build/verif/xcheck-1.1 reset-xcheck

# The sign-off configuration of 1.1 includes a committed copy of the list of start cells that the
# patch removed or moved, which must be the list that the stage wrote.
eco-frozen-list:
	@cmp -s signoff/hhd_1_1.frozen.toml $(ECO_STAGE)/frozen_except.toml \
		|| { diff signoff/hhd_1_1.frozen.toml $(ECO_STAGE)/frozen_except.toml | head -20; \
		echo "signoff/hhd_1_1.frozen.toml differs from the list that the ECO stage wrote"; exit 1; }
	@echo "signoff/hhd_1_1.frozen.toml equals the ECO stage's list"

# VIEWS AND FLOW RESULTS OF 1.1
# The hand-off views, the RC correlation and the stage margins of the 1.1 layout. The routed database
# for the RC check is the ECO stage's, which keeps its global routes, and the margins take placement
# and tree from the start build.
ECO_ANALYSIS_MAKE := $(ECO_MAKE) ROUTED=$(ECO_STAGE) MARGIN_START=build/$(TOP)

.PHONY: eco-views eco-analysis eco-rc-correlation eco-rc-correlation-case eco-margins eco-margins-case

eco-views: eco-layout
	$(ECO_MAKE) views

eco-analysis: eco-views
	$(ECO_ANALYSIS_MAKE) $(ECO_BUILD)/analysis/extract/route.spef \
		$(foreach stage,place cts route eco start signoff,$(ECO_BUILD)/analysis/margins/$(stage).slack)

# ECO_KEEP names further files that the recursive make must take as they stand (-o), as the planted
# faults of sign-off need.
ECO_KEEP ?=

eco-rc-correlation eco-rc-correlation-case eco-margins eco-margins-case:
	$(ECO_ANALYSIS_MAKE) $(foreach file,$(ECO_KEEP),-o $(file)) $(patsubst eco-%,%,$@)

# RELEASE 1.2 METAL-ONLY ECO
# Release 1.2 changes metal and vias only: the base layers of release 1.1 are held and the change
# is made from the spare cells that 1.1 carries. Its sources are the 1.1 patches followed by the
# 1.2 patches, in a copy and a build folder of their own.
METAL_BUILD := build/$(TOP)-1.2
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.2-*.patch))
METAL_START := $(ECO_STAGE)
METAL_START_SYNTH := $(ECO_BUILD)/synth
METAL_STAGE := $(METAL_BUILD)/final
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_BUILD)/design.json"))["files"]))')
METAL_MAKE := $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) -o $(METAL_STAGE)/$(TOP).odb

.PHONY: metal-source metal-synth

$(METAL_BUILD)/floorplan/inputs.sha256: eco-guard
ifeq ($(filter $(METAL_BUILD)/src/%,$(RTL)),)
$(METAL_BUILD)/synth/inputs.sha256: eco-guard
endif

metal-source: $(METAL_BUILD)/design.json

$(eval $(call release_source,$(METAL_BUILD),$(METAL_PATCHES)))

metal-synth: $(METAL_BUILD)/design.json
	$(METAL_MAKE) RTL="$(METAL_RTL)" $(METAL_BUILD)/synth/$(TOP).v

.PHONY: metal-reset-xcheck
metal-reset-xcheck: $(METAL_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(METAL_RTL)" XCHECK_DIR=build/verif/xcheck-1.2 reset-xcheck

# START
# The start database must be release 1.1's, so the rebuilt final DEF is held to its digest before
# anything is changed. The check runs on every call, so its line is not echoed: its message must
# appear only when the DEF differs.
METAL_START_DIGEST := b81da2250e8d4d7e44410cbbea1bd33c46d0183b1232829d2dec0266000d2d6f

.PHONY: metal-start metal-eco metal-layout metal-masks metal-change-image
metal-start: $(METAL_BUILD)/start.sha256

$(METAL_BUILD)/start.sha256: functional-eco FORCE
	@mkdir -p $(@D)
	echo "$(METAL_START_DIGEST)  $(METAL_START)/$(TOP).def" > $@.new
	@sha256sum --check --strict $@.new || (echo "$(METAL_START)/$(TOP).def is not release 1.1's final DEF"; rm -f $@.new; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO STAGE
# The comparison writes the patch, a scripted stage maps it onto spares and rewires them, a scratch
# session routes the changed nets alone on the lowest layers that take them, and their routes are
# spliced into the patched DEF, which must keep every other net as the start has it. A net that
# only gained pins keeps its wiring and takes routed branches.
METAL_SCRIPTS := scripts/metal_patch.py scripts/eco_diff.py scripts/splice_def.py flow/metal_eco.tcl flow/metal_route.tcl \
	flow/metal_load.tcl flow/metal_final.tcl flow/eco_cells.tcl
METAL_LAYERS := M3 M4 M5 M6 M7
# Metal and via layers that the frozen check can hold, bottom up. Those that the change leaves alone
# are written to the frozen settings of 1.2.
METAL_FROZEN_LAYERS := V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

metal-eco: $(METAL_STAGE)/changes.rpt

$(METAL_STAGE)/eco_inputs.sha256: $(METAL_BUILD)/start.sha256 metal-synth FORCE
	$(call stamp,$@,$(METAL_START)/$(TOP).odb $(METAL_START)/$(TOP).def $(METAL_START)/$(TOP).v \
		$(METAL_START_SYNTH)/$(TOP).v $(METAL_START_SYNTH)/registers.tsv $(METAL_BUILD)/synth/$(TOP).v \
		$(METAL_BUILD)/synth/registers.tsv $(FLOW_COMMON) $(ROUTER_SETUP) $(SDC_FUNC) flow/clocks.tcl $(METAL_SCRIPTS), \
		$(ROUTER_VERSION) $(PLATFORM_DIR) $(METAL_LAYERS) $(METAL_FROZEN_LAYERS) $(METAL_TIMER_SETTINGS))

define metal_step
	@echo "$1 $$(( $$(date +%s%N) / 1000000 - $$(cat $(METAL_STAGE)/clock) ))" >> $(METAL_STAGE)/times.txt
	@date +%s%N | awk '{ print int($$1 / 1000000) }' > $(METAL_STAGE)/clock
endef

$(METAL_STAGE)/changes.rpt: $(METAL_STAGE)/eco_inputs.sha256
	@mkdir -p $(@D) && cd $(@D) && rm -f changes.rpt times.txt $(TOP).* routed*.def route_*.rpt branches*.txt spliced.* patched.def wiring.rpt
	@date +%s%N | awk '{ print int($$1 / 1000000) }' > $(METAL_STAGE)/clock
	python3 scripts/metal_patch.py --start-synth $(METAL_START_SYNTH) --synth $(METAL_BUILD)/synth \
		--layout $(METAL_START)/$(TOP).v --def $(METAL_START)/$(TOP).def --platform $(PLATFORM_DIR) --out $(METAL_STAGE) \
		> $(METAL_STAGE)/metal_patch.log 2>&1 || (tail -20 $(METAL_STAGE)/metal_patch.log; exit 1)
	@cat $(METAL_STAGE)/endpoints.rpt
	$(call metal_step,comparison)
	$(call run_script,flow/metal_eco.tcl,$(METAL_STAGE),metal_eco,STAGE_INPUT=$(METAL_START)/$(TOP).odb)
	@cat $(METAL_STAGE)/patch.rpt
	$(call metal_step,patch)
	@for layer in $(METAL_LAYERS); do \
		$(call run_script,flow/metal_route.tcl,$(METAL_STAGE),metal_route_$$layer,PATCHED_DEF=$(METAL_STAGE)/patched.def \
			CHANGED_NETS=$(METAL_STAGE)/changed_nets.txt EXTENDED_NETS=$(METAL_STAGE)/extended_nets.txt TOP_LAYER=$$layer) || exit 1; \
		cat $(METAL_STAGE)/route_$$layer.rpt >> $(METAL_STAGE)/route_attempts.rpt; \
		if grep -q "^unrouted 0" $(METAL_STAGE)/route_$$layer.rpt && grep -q "^violations 0" $(METAL_STAGE)/route_$$layer.rpt; then \
			cp $(METAL_STAGE)/routed_$$layer.def $(METAL_STAGE)/routed.def; \
			cp $(METAL_STAGE)/branches_$$layer.txt $(METAL_STAGE)/branches.txt; break; fi; \
	done; test -s $(METAL_STAGE)/routed.def || (echo "the changed nets route cleanly on no layer range"; exit 1)
	$(call metal_step,routing)
	python3 scripts/splice_def.py --patched $(METAL_STAGE)/patched.def --routed $(METAL_STAGE)/routed.def \
		--changed $(METAL_STAGE)/changed_nets.txt --branches $(METAL_STAGE)/branches.txt --start $(METAL_START)/$(TOP).def \
		--out $(METAL_STAGE)/spliced.def
	$(call run_script,flow/metal_load.tcl,$(METAL_STAGE),metal_load,SPLICED_DEF=$(METAL_STAGE)/spliced.def DONT_TOUCH=$(METAL_STAGE)/dont_touch.txt)
	$(call metal_step,splice)
	$(call run_script,flow/metal_final.tcl,$(METAL_STAGE),metal_final,STAGE_INPUT=$(METAL_STAGE)/spliced.odb TIMER_SETTINGS='$(METAL_TIMER_SETTINGS)')
	$(call metal_step,reports)
	python3 scripts/metal_changes.py --stage $(METAL_STAGE) --start $(METAL_START) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--layers "$(METAL_FROZEN_LAYERS)" --frozen $(METAL_STAGE)/frozen.toml > $@.new && mv $@.new $@
	@cat $(METAL_STAGE)/summary.rpt $@

# GDS AND PICTURE
metal-layout: metal-eco
	$(METAL_MAKE) $(METAL_STAGE)/wiring.rpt $(METAL_STAGE)/$(TOP).gds $(METAL_STAGE)/$(TOP).png

# RELEASE 1.2 CHECKS
# The project's own checks on the 1.2 layout, as for 1.1, each on the 1.2 folder.
.PHONY: metal-check-final metal-spare-fault metal-spare-case metal-scan-shift metal-scan-shift-case metal-frozen-list

metal-check-final:
	$(METAL_MAKE) check-final

METAL_SCAN := SCAN_CHAIN_STAGE=final SCAN_DIR=build/verif/scan-1.2

metal-scan-shift:
	$(METAL_MAKE) $(METAL_SCAN) scan-shift

metal-scan-shift-case:
	$(METAL_MAKE) $(METAL_SCAN) scan-shift-case

# The sign-off configuration of 1.2 includes a committed copy of the frozen layers and the bound on
# rerouted nets, which must be those that the stage wrote.
metal-frozen-list:
	@cmp -s signoff/hhd_1_2.frozen.toml $(METAL_STAGE)/frozen.toml \
		|| { diff signoff/hhd_1_2.frozen.toml $(METAL_STAGE)/frozen.toml | head -20; \
		echo "signoff/hhd_1_2.frozen.toml differs from the settings that the metal-only ECO stage wrote"; exit 1; }
	@echo "signoff/hhd_1_2.frozen.toml equals the metal-only ECO stage's settings"

metal-spare-fault:
	$(call spare_off_chain,$(METAL_STAGE)/$(TOP).def,$(METAL_BUILD))

metal-spare-case:
	$(call spare_off_chain,$(METAL_BUILD)/check-floorplan/spare_off_chain.def,$(METAL_BUILD))
	! STAGE=place DEF=$(METAL_BUILD)/check-floorplan/spare_off_chain.def $(CHECK_FLOORPLAN) > $(METAL_BUILD)/check-floorplan/spare_bad.log 2>&1
	grep -m 1 "spare flops are on no chain" $(METAL_BUILD)/check-floorplan/spare_bad.log
	grep -m 1 "has input B floating" $(METAL_BUILD)/check-floorplan/spare_bad.log

# CLOCK SPACING OF THE 1.2 CHANGES
# The changed nets were routed in a scratch session that held the clock tree's wider spacing only as
# wider copies of its wires, and sign-off holds every net to the LEF's spacing. This check measures
# every shape of the changed nets against every shape of the nets with a non-default rule on the
# same layer, at that rule's spacing. The case moves one changed wire 0.027 um from a clock wire on
# M3, between the LEF's 0.018 um and the rule's 0.036 um. Both read the final DEF as it stands.
METAL_CLOCK_SPACING ?= $(METAL_BUILD)/check-floorplan
METAL_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: metal-clock-spacing metal-clock-spacing-case

# $1 DEF, $2 report
metal_clock_spacing = python3 scripts/clock_spacing.py --def $1 --lef $(METAL_TECH_LEF) --nets $(METAL_STAGE)/changed_nets.txt > $2

metal-clock-spacing:
	@test -s $(METAL_STAGE)/$(TOP).def -a -s $(METAL_STAGE)/changed_nets.txt || (echo "no 1.2 final DEF or changed net list to check"; exit 1)
	@mkdir -p $(METAL_CLOCK_SPACING)
	$(call metal_clock_spacing,$(METAL_STAGE)/$(TOP).def,$(METAL_CLOCK_SPACING)/clock_spacing.rpt) \
		|| (cat $(METAL_CLOCK_SPACING)/clock_spacing.rpt; exit 1)
	@cat $(METAL_CLOCK_SPACING)/clock_spacing.rpt

metal-clock-spacing-case:
	@test -s $(METAL_STAGE)/$(TOP).def -a -s $(METAL_STAGE)/changed_nets.txt || (echo "no 1.2 final DEF or changed net list to check"; exit 1)
	@mkdir -p $(METAL_CLOCK_SPACING)
	python3 tests/cases/clock_spacing_near.py --def $(METAL_STAGE)/$(TOP).def --nets $(METAL_STAGE)/changed_nets.txt \
		--out $(METAL_CLOCK_SPACING)/clock_spacing_near.def
	! $(call metal_clock_spacing,$(METAL_CLOCK_SPACING)/clock_spacing_near.def,$(METAL_CLOCK_SPACING)/clock_spacing_near.rpt)
	grep -q "closer to a clock net than the clock rule's spacing" $(METAL_CLOCK_SPACING)/clock_spacing_near.rpt
	@grep "^violation\|^FAIL" $(METAL_CLOCK_SPACING)/clock_spacing_near.rpt

# VIEWS AGAINST SIGN-OFF
# The port arcs of a release's SS views, read at a top level in OpenSTA, against sign-off's timing
# of the final netlist on the views' SPEF, in both modes (run record Liberty views timed as
# sign-off). Port budgets are 0 against their own clock and the clock uncertainty is removed,
# because a timing model carries neither. The views and the layout are read as they stand and never
# rebuilt from here, so every call runs the whole comparison. VIEW_SIGNOFF_BUILD names the release.
VIEW_SIGNOFF_BUILD ?= $(METAL_BUILD)
VIEW_SIGNOFF ?= $(VIEW_SIGNOFF_BUILD)/analysis/view-signoff
VIEW_SIGNOFF_PERIOD_func ?= 909
VIEW_SIGNOFF_PERIOD_shift := 10000
VIEW_SIGNOFF_LIB_func := $(VIEW_SIGNOFF_BUILD)/views/$(TOP)_ss.lib
VIEW_SIGNOFF_LIB_shift := $(VIEW_SIGNOFF_BUILD)/views/$(TOP)_shift_ss.lib

# Shift mode leaves scan_en free, so it also gets a 0 budget against both clocks.
# $1 mode
define view_signoff_mode
	sed -e '/^set_clock_uncertainty/d' \
		-e 's/^set_\(input\|output\)_delay {\*}\$$core -\(max\|min\) [0-9.]*/set_\1_delay -clock clk -\2 0/' \
		-e 's/^set_\(input\|output\)_delay {\*}\$$axi -\(max\|min\) [0-9.]*/set_\1_delay -clock axi_clk -\2 0/' \
		$(VIEW_SIGNOFF_BUILD)/views/logs/$(TOP)_$1_undriven.sdc > $(VIEW_SIGNOFF)/zero_$1.sdc
	$(if $(filter shift,$1),printf 'set_input_delay 0 -clock clk [get_ports scan_en]\nset_input_delay 0 -clock axi_clk -add_delay [get_ports scan_en]\n' >> $(VIEW_SIGNOFF)/zero_$1.sdc)
	@! grep -q 'set_clock_uncertainty\|{\*}\$$' $(VIEW_SIGNOFF)/zero_$1.sdc || (echo "zero_$1.sdc still holds a budget or an uncertainty"; exit 1)
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) STAGE_INPUT=$(VIEW_SIGNOFF_BUILD)/final/$(TOP).v STAGE_DIR=$(VIEW_SIGNOFF) \
		SDC=$(VIEW_SIGNOFF)/zero_$1.sdc SPEF=$(VIEW_SIGNOFF_BUILD)/views/$(TOP)_ss.spef PATHS=$(VIEW_SIGNOFF)/block_$1.paths \
		openroad -no_init -exit -threads $(ANALYSIS_THREADS) scripts/view_signoff_block.tcl > $(VIEW_SIGNOFF)/block_$1.log 2>&1 \
		|| (tail -20 $(VIEW_SIGNOFF)/block_$1.log; exit 1)
	@mkdir -p $(VIEW_SIGNOFF)/chip_$1
	VIEW_LIB=$(VIEW_SIGNOFF_LIB_$1) VIEW_NETLIST=$(VIEW_SIGNOFF_BUILD)/views/$(TOP).v VIEW_CELL=$(TOP) OUT_DIR=$(VIEW_SIGNOFF)/chip_$1 \
		MACRO_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib SDC=$(VIEW_SIGNOFF)/zero_$1.sdc PATHS=$(VIEW_SIGNOFF)/chip_$1.paths \
		sta -no_init -no_splash -exit scripts/view_signoff_chip.tcl > $(VIEW_SIGNOFF)/chip_$1.log 2>&1 \
		|| (tail -20 $(VIEW_SIGNOFF)/chip_$1.log; exit 1)
	python3 scripts/view_signoff_compare.py $(VIEW_SIGNOFF)/chip_$1.paths $(VIEW_SIGNOFF)/block_$1.paths \
		--period $(VIEW_SIGNOFF_PERIOD_$1) > $(VIEW_SIGNOFF)/compare_$1.rpt 2>&1 || (cat $(VIEW_SIGNOFF)/compare_$1.rpt; exit 1)
	@cat $(VIEW_SIGNOFF)/compare_$1.rpt
endef

.PHONY: view-signoff
view-signoff:
	@for file in final/$(TOP).v views/$(TOP)_ss.spef views/$(TOP).v views/$(TOP)_ss.lib views/$(TOP)_shift_ss.lib \
		views/logs/$(TOP)_func_undriven.sdc views/logs/$(TOP)_shift_undriven.sdc; do \
		test -s $(VIEW_SIGNOFF_BUILD)/$$file || { echo "no $(VIEW_SIGNOFF_BUILD)/$$file to compare"; exit 1; }; done
	@mkdir -p $(VIEW_SIGNOFF)
	$(call view_signoff_mode,func)
	$(call view_signoff_mode,shift)

# VIEWS AND FLOW RESULTS OF 1.2
# The layout of 1.2 comes from DEF and has no global routes, which the RC check's estimates need,
# so a copy of the final database without its wires is routed globally for it. The margins take placement and tree
# from the 1.0 build, and the metal-only ECO stage is timed as that stage times.
METAL_ANALYSIS_MAKE := $(METAL_MAKE) ROUTED=$(METAL_BUILD)/estimate MARGIN_START=build/$(TOP) \
	ECO_MARGIN_SETTINGS=ROUTER_SETUP=tools/router_setup_joint_off.tcl

.PHONY: metal-views metal-analysis metal-rc-correlation metal-rc-correlation-case metal-margins metal-margins-case

metal-views: metal-layout
	$(METAL_MAKE) views

$(METAL_BUILD)/estimate/$(TOP).odb: $(METAL_STAGE)/$(TOP).odb flow/metal_estimate.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(call run_script,flow/metal_estimate.tcl,$(@D),metal_estimate,STAGE_INPUT=$<)

$(METAL_BUILD)/estimate/$(TOP).def: $(METAL_STAGE)/$(TOP).def
	@mkdir -p $(@D)
	cp $< $@

metal-analysis: metal-views $(METAL_BUILD)/estimate/$(TOP).odb $(METAL_BUILD)/estimate/$(TOP).def
	$(METAL_ANALYSIS_MAKE) -o $(METAL_BUILD)/estimate/$(TOP).odb $(METAL_BUILD)/analysis/extract/route.spef \
		$(foreach stage,place cts route eco start signoff,$(METAL_BUILD)/analysis/margins/$(stage).slack)

# METAL_KEEP names further files that the recursive make must take as they stand (-o), as the
# planted faults of sign-off need.
METAL_KEEP ?=

metal-rc-correlation metal-rc-correlation-case metal-margins metal-margins-case:
	$(METAL_ANALYSIS_MAKE) -o $(METAL_BUILD)/estimate/$(TOP).odb $(foreach file,$(METAL_KEEP),-o $(file)) $(patsubst metal-%,%,$@)

# MASKS
# The layers whose shapes differ between the 1.1 and 1.2 streams, which are the masks that the
# change needs.
metal-masks: $(METAL_BUILD)/final/masks.rpt

$(METAL_BUILD)/final/masks.rpt: $(ECO_STAGE)/$(TOP).gds $(METAL_STAGE)/$(TOP).gds scripts/gds_layer_diff.py
	python3 scripts/gds_layer_diff.py $(ECO_STAGE)/$(TOP).gds $(METAL_STAGE)/$(TOP).gds --top $(TOP) \
		--names $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@.new > /dev/null && mv $@.new $@
	@tail -1 $@

# POWER WITH A COUNTER READ WAITING
# A measurement outside the release's sign-off: the power of the final layout at a 200GbE port's
# rate with a counter read always waiting. The configuration reads a copy of the release's
# design.json whose only bench run is the port-rate run of tests/line_rate_tb.sv.
POLL_THREADS ?= 4

# $1 release folder
define poll_design
$1/poll/design.json: $1/design.json scripts/poll_design.py
	@mkdir -p $1/poll
	python3 scripts/poll_design.py $1/design.json $$@
endef

.PHONY: metal-poll-power
$(eval $(call poll_design,$(METAL_BUILD)))

metal-poll-power: $(METAL_BUILD)/poll/design.json
	signoff run signoff/$(TOP)_1_2_poll.toml --only power -j $(POLL_THREADS) --out build/signoff/poll-1.2

# PICTURE OF THE CHANGE
# The changed nets and the used spares, highlighted on M1 to M3 over the front strip and channel 0.
METAL_SPARES_USED = $(shell sed -n 's/^g[0-9]*  *\([^ ]*\) .*/\1/p' $(METAL_STAGE)/patch.rpt)

metal-change-image: $(METAL_STAGE)/change.png

$(METAL_STAGE)/change.png: $(METAL_STAGE)/changes.rpt scripts/change_image.tcl
	{ cat scripts/change_image.tcl; echo exit; } > $(METAL_STAGE)/change_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(METAL_STAGE)/$(TOP).def LAYERS="M1 M2 M3 V1 V2" \
	NETS=$(METAL_STAGE)/changed_nets.txt CELLS="$(METAL_SPARES_USED)" AREA="0 35 30 95" IMAGE=$(abspath $@) \
	openroad -gui -no_init $(METAL_STAGE)/change_image.tcl > $(METAL_STAGE)/change_image.log 2>&1 || (tail -20 $(METAL_STAGE)/change_image.log; exit 1)
	@test -s $@ || (echo "no $@ written"; exit 1)

# DOCUMENT PICTURES
# The README's pictures are small palette copies of the delivered release's pictures.
.PHONY: doc-images
doc-images: $(METAL_STAGE)/$(TOP).png $(METAL_STAGE)/change.png
	convert $(METAL_STAGE)/$(TOP).png -resize 360x -colors 128 doc/images/hhd_layout.png
	convert $(METAL_STAGE)/change.png -resize 400x -colors 128 doc/images/hhd_1_2_change.png

# RELEASE 2.0, THE 400G GRADE
# The 400G grade is release 1.2's function laid out anew for a 0.826 ns core clock. Its sources are
# the 1.1 and 1.2 patches followed by the grade's own timing patches, if any, in a copy and a build
# folder of their own. Its design.json is release 1.2's with the clock periods of the grade's
# limits. The full flow runs in the grade's folder with the grade's constraints, each gate input
# timed alone in every stage, and spare cells added in the placement stage.
GRADE_BUILD := build/$(TOP)-400g
GRADE_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/2.0-*.patch))
GRADE_CONFIG := signoff/$(TOP)_400g.toml
GRADE_LIMITS := signoff/$(TOP)_400g.limits.toml
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_BUILD)/design.json"))["files"]))')
GRADE_SETTINGS := SDC_FUNC=constraints/$(TOP)_400g_func.sdc SDC_SHIFT=constraints/$(TOP)_400g_shift.sdc \
	ROUTER_SETUP=tools/router_setup_joint_off.tcl PLACE_SPARES=flow/place_spares.tcl ECO_HOLD_MARGIN=10 \
	SETUP_MARGINS=flow/setup_margins_400g.tcl EARLY_CONFIG=$(GRADE_CONFIG) EARLY_OUT=build/signoff/early-400g \
	SCAN_DIR=build/verif/scan-400g ROUTED=$(GRADE_BUILD)/eco
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" $(GRADE_SETTINGS)

# The grade's margins come from two routed layouts of its own flow: the delivered one and a trial
# without spare cells, which its own folder rebuilds from the same sources. The routing margin and
# the RC correlation are taken on the ECO stage's database, which carries the hold repair.
GRADE_TRIAL := build/$(TOP)-400g-trial
GRADE_TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_TRIAL) RTL="$(GRADE_RTL)" $(GRADE_SETTINGS) PLACE_SPARES= \
	ROUTED=$(GRADE_TRIAL)/eco

ifeq ($(filter $(GRADE_BUILD)/src/%,$(RTL)),)
$(GRADE_BUILD)/synth/inputs.sha256 $(GRADE_TRIAL)/synth/inputs.sha256: grade-guard
endif
.PHONY: grade-guard
grade-guard:
	@echo "the 400G grade is built from its patched sources: run make grade-layout"; exit 1

# SOURCES
.PHONY: grade-source grade-synth grade-ci-flow grade-equiv grade-early grade-layout grade-views grade-analysis \
	grade-trial grade-trial-analysis
grade-source: $(GRADE_BUILD)/design.json

$(eval $(call release_source,$(GRADE_BUILD),$(GRADE_PATCHES),python3 scripts/grade_design.py $(GRADE_LIMITS) $$@.new,scripts/grade_design.py $(GRADE_LIMITS)))

grade-synth: $(GRADE_BUILD)/design.json
	$(GRADE_MAKE) $(GRADE_BUILD)/synth/$(TOP).v

# CONTINUOUS INTEGRATION
grade-ci-flow grade-equiv grade-early: $(GRADE_BUILD)/design.json
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# LAYOUT, VIEWS AND FLOW RESULTS
grade-layout: $(GRADE_BUILD)/design.json
	$(GRADE_MAKE) layout

grade-views: grade-layout
	$(GRADE_MAKE) views

grade-analysis: grade-views
	$(GRADE_MAKE) $(GRADE_BUILD)/analysis/extract/route.spef \
		$(foreach stage,place cts route signoff,$(GRADE_BUILD)/analysis/margins/$(stage).slack)

grade-trial: $(GRADE_BUILD)/design.json
	$(GRADE_TRIAL_MAKE) layout

grade-trial-analysis: grade-trial
	$(GRADE_TRIAL_MAKE) $(GRADE_TRIAL)/views/$(TOP)_ss.spef \
		$(foreach stage,place cts route signoff,$(GRADE_TRIAL)/analysis/margins/$(stage).slack)

# THE GRADE'S OWN CHECKS
# Each runs the 1.0 target of the same name on the grade's folder. They do not remake the layout,
# so that a planted fault stays in the copy that sign-off checks. GRADE_KEEP names further files
# that the recursive make must take as they stand (-o), as the planted faults of sign-off need.
GRADE_KEEP ?=
GRADE_CHECK_MAKE = $(GRADE_MAKE) $(foreach stage,synth/$(TOP).v floorplan/$(TOP).odb place/$(TOP).odb final/$(TOP).odb \
	route/$(TOP).odb,-o $(GRADE_BUILD)/$(stage)) $(foreach file,$(GRADE_KEEP),-o $(file))
GRADE_OWN_CHECKS := grade-check-floorplan grade-check-floorplan-case grade-check-final grade-spare-case grade-scan-shift \
	grade-scan-shift-case grade-reset-xcheck grade-line-rate grade-line-rate-case \
	grade-rc-correlation grade-rc-correlation-case grade-margins grade-margins-case grade-view-signoff

.PHONY: $(GRADE_OWN_CHECKS) grade-spare-fault

grade-check-floorplan grade-check-floorplan-case grade-check-final grade-scan-shift grade-scan-shift-case \
	grade-rc-correlation grade-rc-correlation-case grade-margins grade-margins-case: $(GRADE_BUILD)/design.json
	$(GRADE_CHECK_MAKE) $(patsubst grade-%,%,$@)

grade-spare-fault:
	$(call spare_off_chain,$(GRADE_BUILD)/final/$(TOP).def,$(GRADE_BUILD))

grade-spare-case:
	$(call spare_off_chain,$(GRADE_BUILD)/check-floorplan/spare_off_chain.def,$(GRADE_BUILD))
	! STAGE=place DEF=$(GRADE_BUILD)/check-floorplan/spare_off_chain.def $(CHECK_FLOORPLAN) > $(GRADE_BUILD)/check-floorplan/spare_bad.log 2>&1
	grep -m 1 "spare flops are on no chain" $(GRADE_BUILD)/check-floorplan/spare_bad.log
	grep -m 1 "has input B floating" $(GRADE_BUILD)/check-floorplan/spare_bad.log

grade-reset-xcheck: $(GRADE_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(GRADE_RTL)" XCHECK_DIR=build/verif/xcheck-400g $(patsubst grade-%,%,$@)

grade-line-rate grade-line-rate-case: $(GRADE_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(GRADE_RTL)" $(patsubst grade-%,%,$@)

# The grade's views against sign-off's timing, as for release 1.2.
.PHONY: grade-view-signoff
grade-view-signoff:
	$(MAKE) --no-print-directory VIEW_SIGNOFF_BUILD=$(GRADE_BUILD) VIEW_SIGNOFF_PERIOD_func=826 view-signoff

# The README's picture of the grade is a small palette copy of its layout picture.
.PHONY: grade-doc-image
grade-doc-image: $(GRADE_BUILD)/final/$(TOP).png
	convert $< -resize 360x -colors 128 doc/images/hhd_400g_layout.png

# PORT TABLES
# Each release's port timing and pin tables, printed into doc/port_timing from its views and final
# DEF as they stand, so that no layout or view is rebuilt for them. The grade's shift views start
# their output tables at 4.2504 fF, the load on the net of scan_out[7] alone, so they are read there.
PORT_TABLES := doc/port_timing

# $1 file name, $2 build folder, $3 release named in the titles, $4 further options
define port_table
$(PORT_TABLES)/$1.rst: FORCE
	@mkdir -p $$(@D)
	python3 scripts/port_timing.py --release '$3' --views $2/views --def $2/final/$(TOP).def $4 > $$@.new \
		|| { rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call port_table,1.0,build/$(TOP),Release 1.0))
$(eval $(call port_table,1.1,$(ECO_BUILD),Release 1.1))
$(eval $(call port_table,1.2,$(METAL_BUILD),Release 1.2))
$(eval $(call port_table,400g,$(GRADE_BUILD),400G grade,--shift-load 4.2504))
$(eval $(call port_table,1.3,build/$(TOP)-1.3,Release 1.3))
$(eval $(call port_table,1.4,build/$(TOP)-1.4,Release 1.4))

.PHONY: port-tables
port-tables: $(foreach release,1.0 1.1 1.2 400g 1.3 1.4,$(PORT_TABLES)/$(release).rst)

# RELEASE 1.3, THE LOW-POWER LAYOUT
# Release 1.3 is release 1.2's function laid out anew at 0.909 ns with every macro clocked only in
# the cycles that read or write it. Its sources are the 1.1 and 1.2 patches followed by its own
# power patches, in a copy and a build folder of their own, and its design.json is release 1.2's
# with the paths moved to that copy. The full flow runs there with the grade's settings at the
# clocks of release 1.0. Two configurations judge the same final files: signoff/hhd_1_3.toml at
# saturation, with the IR drop, and signoff/hhd_1_3_port.toml at a 200GbE port's rate.
LOW_POWER_BUILD := build/$(TOP)-1.3
LOW_POWER_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/1.3-*.patch))
LOW_POWER_CONFIG := signoff/$(TOP)_1_3.toml
LOW_POWER_PORT_CONFIG := signoff/$(TOP)_1_3_port.toml
LOW_POWER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOW_POWER_BUILD)/design.json"))["files"]))')
LOW_POWER_SETTINGS := ROUTER_SETUP=tools/router_setup_joint_off.tcl PLACE_SPARES=flow/place_spares.tcl ECO_HOLD_MARGIN=10 \
	SPARE_FLOPS_ON_LEAVES=1 CTS_BALANCED=1 \
	SETUP_MARGINS=flow/setup_margins_1_3.tcl EARLY_CONFIG=$(LOW_POWER_CONFIG) EARLY_OUT=build/signoff/early-1.3 \
	SCAN_DIR=build/verif/scan-1.3 ROUTED=$(LOW_POWER_BUILD)/eco
LOW_POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOW_POWER_BUILD) RTL="$(LOW_POWER_RTL)" $(LOW_POWER_SETTINGS)

# The margins come from two routed layouts of the release's own flow: the delivered one and a trial
# without spare cells, as for the grade.
LOW_POWER_TRIAL := build/$(TOP)-1.3-trial
LOW_POWER_TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(LOW_POWER_TRIAL) RTL="$(LOW_POWER_RTL)" $(LOW_POWER_SETTINGS) \
	PLACE_SPARES= ROUTED=$(LOW_POWER_TRIAL)/eco

ifeq ($(filter $(LOW_POWER_BUILD)/src/%,$(RTL)),)
$(LOW_POWER_BUILD)/synth/inputs.sha256 $(LOW_POWER_TRIAL)/synth/inputs.sha256: low-power-guard
endif
.PHONY: low-power-guard
low-power-guard:
	@echo "release 1.3 is built from its patched sources: run make low-power-layout"; exit 1

# SOURCES
.PHONY: low-power-source low-power-synth low-power-ci-flow low-power-equiv low-power-early low-power-layout \
	low-power-views low-power-analysis low-power-trial low-power-trial-analysis
low-power-source: $(LOW_POWER_BUILD)/design.json

$(eval $(call release_source,$(LOW_POWER_BUILD),$(LOW_POWER_PATCHES)))

low-power-synth: $(LOW_POWER_BUILD)/design.json
	$(LOW_POWER_MAKE) $(LOW_POWER_BUILD)/synth/$(TOP).v

# CONTINUOUS INTEGRATION
low-power-ci-flow low-power-equiv low-power-early: $(LOW_POWER_BUILD)/design.json
	$(LOW_POWER_MAKE) $(patsubst low-power-%,%,$@)

# LAYOUT, VIEWS AND FLOW RESULTS
low-power-layout: $(LOW_POWER_BUILD)/design.json
	$(LOW_POWER_MAKE) layout

low-power-views: low-power-layout
	$(LOW_POWER_MAKE) views

low-power-analysis: low-power-views
	$(LOW_POWER_MAKE) $(LOW_POWER_BUILD)/analysis/extract/route.spef \
		$(foreach stage,place cts route signoff,$(LOW_POWER_BUILD)/analysis/margins/$(stage).slack)

low-power-trial: $(LOW_POWER_BUILD)/design.json
	$(LOW_POWER_TRIAL_MAKE) layout

low-power-trial-analysis: low-power-trial
	$(LOW_POWER_TRIAL_MAKE) $(LOW_POWER_TRIAL)/views/$(TOP)_ss.spef \
		$(foreach stage,place cts route signoff,$(LOW_POWER_TRIAL)/analysis/margins/$(stage).slack)

# OWN CHECKS OF 1.3
# Each runs the 1.0 target of the same name on the release's folder, with the databases taken as
# they stand, so that a planted fault stays in the copy that sign-off checks.
LOW_POWER_KEEP ?=
LOW_POWER_CHECK_MAKE = $(LOW_POWER_MAKE) $(foreach stage,synth/$(TOP).v floorplan/$(TOP).odb place/$(TOP).odb \
	final/$(TOP).odb route/$(TOP).odb,-o $(LOW_POWER_BUILD)/$(stage)) $(foreach file,$(LOW_POWER_KEEP),-o $(file))
LOW_POWER_OWN_CHECKS := low-power-check-floorplan low-power-check-floorplan-case low-power-check-final low-power-spare-case \
	low-power-scan-shift low-power-scan-shift-case low-power-reset-xcheck \
	low-power-rc-correlation low-power-rc-correlation-case low-power-margins low-power-margins-case low-power-view-signoff \
	low-power-macro-clocks-netlist low-power-macro-clocks-case low-power-gate-enables low-power-gate-enables-case \
	low-power-gate-enables-lane-case low-power-rtl-equiv low-power-rtl-equiv-case

.PHONY: $(LOW_POWER_OWN_CHECKS) low-power-spare-fault

low-power-check-floorplan low-power-check-floorplan-case low-power-check-final low-power-scan-shift \
	low-power-scan-shift-case low-power-rc-correlation low-power-rc-correlation-case low-power-margins \
	low-power-margins-case: $(LOW_POWER_BUILD)/design.json
	$(LOW_POWER_CHECK_MAKE) $(patsubst low-power-%,%,$@)

low-power-spare-fault:
	$(call spare_off_chain,$(LOW_POWER_BUILD)/final/$(TOP).def,$(LOW_POWER_BUILD))

low-power-spare-case:
	$(call spare_off_chain,$(LOW_POWER_BUILD)/check-floorplan/spare_off_chain.def,$(LOW_POWER_BUILD))
	! STAGE=place DEF=$(LOW_POWER_BUILD)/check-floorplan/spare_off_chain.def $(CHECK_FLOORPLAN) \
		> $(LOW_POWER_BUILD)/check-floorplan/spare_bad.log 2>&1
	grep -m 1 "spare flops are on no chain" $(LOW_POWER_BUILD)/check-floorplan/spare_bad.log
	grep -m 1 "has input B floating" $(LOW_POWER_BUILD)/check-floorplan/spare_bad.log

low-power-reset-xcheck: $(LOW_POWER_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(LOW_POWER_RTL)" XCHECK_DIR=build/verif/xcheck-1.3 reset-xcheck

# MACRO CLOCKS
# Every macro is clocked in exactly the cycles that read or write it, on the release's RTL and on a
# netlist of its layout, the final one unless LOW_POWER_MACRO_CLOCKS_NETLIST names another (CI
# names the placed one). The netlist runs take no BUILD, so that no layout stage can run for them.
LOW_POWER_MACRO_CLOCKS_NETLIST ?= $(LOW_POWER_BUILD)/final/$(TOP).v

.PHONY: low-power-macro-clocks
low-power-macro-clocks: $(LOW_POWER_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(LOW_POWER_RTL)" MACRO_CLOCKS_DESIGN=$(LOW_POWER_BUILD)/design.json \
		MACRO_CLOCKS_DIR=build/verif/macro-clocks-1.3 macro-clocks

low-power-macro-clocks-netlist low-power-macro-clocks-case: $(LOW_POWER_BUILD)/design.json
	$(MAKE) --no-print-directory MACRO_CLOCKS_NETLIST=$(LOW_POWER_MACRO_CLOCKS_NETLIST) \
		MACRO_CLOCKS_DESIGN=$(LOW_POWER_BUILD)/design.json MACRO_CLOCKS_DIR=build/verif/macro-clocks-1.3 \
		$(patsubst low-power-%,%,$@)

# GATE ENABLES
# The macro clock run can't tell one lane's enable from another's, since every slot accesses every
# lane. The wiring is traced instead, on the same netlist: each macro's clock pin through buffers to
# a gate of its own, whose ENA has the same driver as the macro's ce_in and whose SE comes from
# scan_en, and the registers of the lanes in that driver's cone are the macro's own lane's. A copy
# with the enables of lanes 4 and 5 swapped must fail for those two macros alone, and a copy with
# both the gate's ENA and the macro's ce_in of lane 4 on lane 5's enable for lane 4 alone.
GATE_ENABLES_DIR := build/verif/gate-enables-1.3
GATE_ENABLES_SWAP := 4 5
GATE_ENABLES_OTHER := 4 5

.PHONY: low-power-gate-enables low-power-gate-enables-case low-power-gate-enables-lane-case
low-power-gate-enables: $(LOW_POWER_MACRO_CLOCKS_NETLIST)
	@mkdir -p $(GATE_ENABLES_DIR)
	python3 scripts/gate_enables.py $< --macros $(MACRO_CLOCKS_COUNT) > $(GATE_ENABLES_DIR)/gate_enables.log \
		|| { cat $(GATE_ENABLES_DIR)/gate_enables.log; exit 1; }
	@grep -v '^ok' $(GATE_ENABLES_DIR)/gate_enables.log

low-power-gate-enables-case: $(LOW_POWER_MACRO_CLOCKS_NETLIST)
	@mkdir -p $(GATE_ENABLES_DIR)/case
	tclsh tests/cases/sram_gate_swapped.tcl $< $(GATE_ENABLES_SWAP) $(GATE_ENABLES_DIR)/case/$(TOP).v
	! python3 scripts/gate_enables.py $(GATE_ENABLES_DIR)/case/$(TOP).v --macros $(MACRO_CLOCKS_COUNT) \
		> $(GATE_ENABLES_DIR)/case/gate_enables.log
	@cat $(GATE_ENABLES_DIR)/case/gate_enables.log | grep -v '^ok'
	for lane in $(GATE_ENABLES_SWAP); do \
		grep -q "^FAIL u_lane_gen\[$$lane\]\.u_lane\.u_sram\.u_macro: .*not enabled by the macro's ce_in driver" \
			$(GATE_ENABLES_DIR)/case/gate_enables.log || exit 1; done
	[ "$$(grep -c '^FAIL' $(GATE_ENABLES_DIR)/case/gate_enables.log)" -eq 2 ]

low-power-gate-enables-lane-case: $(LOW_POWER_MACRO_CLOCKS_NETLIST)
	@mkdir -p $(GATE_ENABLES_DIR)/lane-case
	tclsh tests/cases/sram_gate_other_lane.tcl $< $(GATE_ENABLES_OTHER) $(GATE_ENABLES_DIR)/lane-case/$(TOP).v
	! python3 scripts/gate_enables.py $(GATE_ENABLES_DIR)/lane-case/$(TOP).v --macros $(MACRO_CLOCKS_COUNT) \
		> $(GATE_ENABLES_DIR)/lane-case/gate_enables.log
	@cat $(GATE_ENABLES_DIR)/lane-case/gate_enables.log | grep -v '^ok'
	grep -q "^FAIL u_lane_gen\[$(word 1,$(GATE_ENABLES_OTHER))\]\.u_lane\.u_sram\.u_macro: .*cone reads registers of lanes $(word 2,$(GATE_ENABLES_OTHER)), not of lane $(word 1,$(GATE_ENABLES_OTHER)) alone" \
		$(GATE_ENABLES_DIR)/lane-case/gate_enables.log
	[ "$$(grep -c '^FAIL' $(GATE_ENABLES_DIR)/lane-case/gate_enables.log)" -eq 1 ]

# POWER WITH A COUNTER READ WAITING
# The same measurement as for release 1.2, on the final files of 1.3.
.PHONY: low-power-poll-power
$(eval $(call poll_design,$(LOW_POWER_BUILD)))

low-power-poll-power: $(LOW_POWER_BUILD)/poll/design.json
	signoff run signoff/$(TOP)_1_3_poll.toml --only power -j $(POLL_THREADS) --out build/signoff/poll-1.3

.PHONY: low-power-view-signoff
low-power-view-signoff:
	$(MAKE) --no-print-directory VIEW_SIGNOFF_BUILD=$(LOW_POWER_BUILD) view-signoff

# RTL AGAINST RELEASE 1.2
# Registers paired by name: the macro clock pins are the only points that differ, and with them
# taken back to clk the two are equal (tools/checks.mk).
.PHONY: low-power-rtl-equiv low-power-rtl-equiv-case
low-power-rtl-equiv: $(METAL_BUILD)/design.json $(LOW_POWER_BUILD)/design.json
	$(call rtl_equiv_check,$(METAL_RTL),$(LOW_POWER_RTL))

low-power-rtl-equiv-case: $(METAL_BUILD)/design.json $(LOW_POWER_BUILD)/design.json
	$(call rtl_equiv_case,$(METAL_RTL),$(LOW_POWER_RTL))

# SRAM OUTPUT HOLD
# The study of release 1.0 and the grade on the final layout of 1.3, read as it stands.
.PHONY: low-power-sram-hold
low-power-sram-hold: $(LOW_POWER_BUILD)/design.json
	$(LOW_POWER_CHECK_MAKE) -o $(LOW_POWER_BUILD)/views/$(TOP)_ss.spef sram-hold

# POWER FIGURES
# Release 1.3's power at the port's rate is judged by signoff/hhd_1_3_port.toml in make signoff.
# Release 1.2 is measured at the port's rate, and at saturation over release 1.3's window, for the
# power report. The configurations read the final files as they stand.
POWER_THREADS ?= 4

.PHONY: metal-rate298-power metal-saturated-power power-figures
metal-rate298-power:
	signoff run signoff/$(TOP)_1_2_rate298.toml --only power -j $(POWER_THREADS) --out build/signoff/rate298-1.2

metal-saturated-power:
	signoff run signoff/$(TOP)_1_2_saturated.toml --only power -j $(POWER_THREADS) --out build/signoff/saturated-1.2

# Every figure of the power report that the sign-off runs of release 1.3 do not give.
power-figures: metal-saturated-power metal-rate298-power metal-poll-power low-power-poll-power

# The README's picture of release 1.3 is a small palette copy of its layout picture.
.PHONY: low-power-doc-image
low-power-doc-image: $(LOW_POWER_BUILD)/final/$(TOP).png
	convert $< -resize 360x -colors 128 doc/images/hhd_1_3_layout.png

# RELEASE 1.4, COUNTER READS CLOCKING ONLY THE ADDRESSED LANE
# Release 1.4 is release 1.3's function with a counter read slot taken as idle by every lane but
# the addressed one, made as an ECO on release 1.3's routed, filled layout. Its sources are the 1.1,
# 1.2 and 1.3 patches followed by its own, in a copy and a build folder of their own. Two
# configurations judge the same final files: signoff/hhd_1_4.toml at saturation, with the IR drop,
# and signoff/hhd_1_4_port.toml at a 200GbE port's rate with a counter read always waiting.
ADDRESSED_BUILD := build/$(TOP)-1.4
ADDRESSED_PATCHES := $(LOW_POWER_PATCHES) $(sort $(wildcard eco/1.4-*.patch))
ADDRESSED_CONFIG := signoff/$(TOP)_1_4.toml
ADDRESSED_PORT_CONFIG := signoff/$(TOP)_1_4_port.toml
ADDRESSED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ADDRESSED_BUILD)/design.json"))["files"]))')
ADDRESSED_MAKE := $(MAKE) --no-print-directory BUILD=$(ADDRESSED_BUILD) -o $(ADDRESSED_BUILD)/final/$(TOP).odb \
	ROUTER_SETUP=tools/router_setup_joint_off.tcl

$(ADDRESSED_BUILD)/floorplan/inputs.sha256: eco-guard
ifeq ($(filter $(ADDRESSED_BUILD)/src/%,$(RTL)),)
$(ADDRESSED_BUILD)/synth/inputs.sha256: eco-guard
endif

# SOURCES AND SYNTHESIS
.PHONY: addressed-source addressed-synth
addressed-source: $(ADDRESSED_BUILD)/design.json

$(eval $(call release_source,$(ADDRESSED_BUILD),$(ADDRESSED_PATCHES)))

addressed-synth: $(ADDRESSED_BUILD)/design.json
	$(ADDRESSED_MAKE) RTL="$(ADDRESSED_RTL)" $(ADDRESSED_BUILD)/synth/$(TOP).v

.PHONY: addressed-reset-xcheck
addressed-reset-xcheck: $(ADDRESSED_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(ADDRESSED_RTL)" XCHECK_DIR=build/verif/xcheck-1.4 reset-xcheck

# START
# The start database must be release 1.3's, so the rebuilt final DEF is held to its digest before
# anything is changed.
ADDRESSED_START := $(LOW_POWER_BUILD)/final
ADDRESSED_START_SYNTH := $(LOW_POWER_BUILD)/synth
ADDRESSED_START_DIGEST := 1332054d58bbcee541eb5ca32d335f70808d3b0035a33e6bad31c4d9dd1adfb0
ADDRESSED_STAGE := $(ADDRESSED_BUILD)/final

.PHONY: addressed-start addressed-eco addressed-layout
addressed-start: $(ADDRESSED_BUILD)/start.sha256

$(ADDRESSED_BUILD)/start.sha256: FORCE
	@mkdir -p $(@D)
	echo "$(ADDRESSED_START_DIGEST)  $(ADDRESSED_START)/$(TOP).def" > $@.new
	@sha256sum --check --strict $@.new || (echo "$(ADDRESSED_START)/$(TOP).def is not release 1.3's final DEF"; rm -f $@.new; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# METAL-ONLY ATTEMPT
# The metal-only stage of release 1.2, with a comparison that patches a changed net with several
# loads from one spare gate: a net of the start is replaced by the new one at every load whose
# endpoints the change reaches, and endpoints left over take a gate of their own. Its layout missed
# timing (run record Release 1.4), so release 1.4 is the functional ECO below, and this stage is
# kept in a folder of its own for its figures.
ADDRESSED_METAL_STAGE := build/$(TOP)-1.4-metal/final
ADDRESSED_METAL_SCRIPTS := scripts/net_patch.py scripts/metal_patch.py $(METAL_SCRIPTS)
# A start net that gains more cells than this is routed anew rather than given branches.
ADDRESSED_BRANCH_LIMIT := 4
# Attempts on each layer range. After an attempt with markers, the held nets in those markers are
# freed and routed anew with the changed nets in the next one. The range starts at M4, since the
# freed nets include macro outputs, whose pins are on M4.
ADDRESSED_ROUTE_ROUNDS := 1 2 3
ADDRESSED_METAL_LAYERS := M4 M5 M6 M7

# The start is built by release 1.3's own stages first, in their folder.
.PHONY: addressed-metal-attempt
addressed-metal-attempt: low-power-layout
	$(MAKE) --no-print-directory $(ADDRESSED_METAL_STAGE)/changes.rpt

$(ADDRESSED_METAL_STAGE)/eco_inputs.sha256: $(ADDRESSED_BUILD)/start.sha256 addressed-synth FORCE
	$(call stamp,$@,$(ADDRESSED_START)/$(TOP).odb $(ADDRESSED_START)/$(TOP).def $(ADDRESSED_START)/$(TOP).v \
		$(ADDRESSED_START_SYNTH)/$(TOP).v $(ADDRESSED_START_SYNTH)/registers.tsv $(ADDRESSED_BUILD)/synth/$(TOP).v \
		$(ADDRESSED_BUILD)/synth/registers.tsv $(FLOW_COMMON) $(ROUTER_SETUP) $(SDC_FUNC) flow/clocks.tcl $(ADDRESSED_METAL_SCRIPTS), \
		$(ROUTER_VERSION) $(PLATFORM_DIR) $(ADDRESSED_METAL_LAYERS) $(METAL_FROZEN_LAYERS) $(METAL_TIMER_SETTINGS) \
		$(ADDRESSED_BRANCH_LIMIT) $(ADDRESSED_ROUTE_ROUNDS))

define addressed_step
	@echo "$1 $$(( $$(date +%s%N) / 1000000 - $$(cat $(ADDRESSED_METAL_STAGE)/clock) ))" >> $(ADDRESSED_METAL_STAGE)/times.txt
	@date +%s%N | awk '{ print int($$1 / 1000000) }' > $(ADDRESSED_METAL_STAGE)/clock
endef

$(ADDRESSED_METAL_STAGE)/changes.rpt: $(ADDRESSED_METAL_STAGE)/eco_inputs.sha256
	@mkdir -p $(@D) && cd $(@D) && rm -f changes.rpt times.txt $(TOP).* routed*.def route_*.rpt branches*.txt spliced.* patched.def \
		wiring.rpt free_nets.txt blocking_*.txt routed_nets_*.txt rerouted_*.txt patched_nets.txt
	@date +%s%N | awk '{ print int($$1 / 1000000) }' > $(ADDRESSED_METAL_STAGE)/clock
	python3 scripts/net_patch.py --start-synth $(ADDRESSED_START_SYNTH) --synth $(ADDRESSED_BUILD)/synth \
		--layout $(ADDRESSED_START)/$(TOP).v --def $(ADDRESSED_START)/$(TOP).def --platform $(PLATFORM_DIR) --out $(ADDRESSED_METAL_STAGE) \
		> $(ADDRESSED_METAL_STAGE)/net_patch.log 2>&1 || (tail -20 $(ADDRESSED_METAL_STAGE)/net_patch.log; exit 1)
	$(call addressed_step,comparison)
	$(call run_script,flow/metal_eco.tcl,$(ADDRESSED_METAL_STAGE),metal_eco,STAGE_INPUT=$(ADDRESSED_START)/$(TOP).odb BRANCH_LIMIT=$(ADDRESSED_BRANCH_LIMIT))
	@cat $(ADDRESSED_METAL_STAGE)/patch.rpt
	$(call addressed_step,patch)
	@rm -f $(ADDRESSED_METAL_STAGE)/route_attempts.rpt $(ADDRESSED_METAL_STAGE)/free_nets.txt && touch $(ADDRESSED_METAL_STAGE)/free_nets.txt; \
	for layer in $(ADDRESSED_METAL_LAYERS); do for round in $(ADDRESSED_ROUTE_ROUNDS); do \
		$(call run_script,flow/metal_route.tcl,$(ADDRESSED_METAL_STAGE),metal_route_$$layer,ALLOW_CONGESTION=1 \
			FREE_NETS=$(ADDRESSED_METAL_STAGE)/free_nets.txt PATCHED_DEF=$(ADDRESSED_METAL_STAGE)/patched.def \
			CHANGED_NETS=$(ADDRESSED_METAL_STAGE)/changed_nets.txt EXTENDED_NETS=$(ADDRESSED_METAL_STAGE)/extended_nets.txt TOP_LAYER=$$layer) || exit 1; \
		cat $(ADDRESSED_METAL_STAGE)/route_$$layer.rpt >> $(ADDRESSED_METAL_STAGE)/route_attempts.rpt; \
		echo "attempt up to $$layer, round $$round: $$(grep '^violations' $(ADDRESSED_METAL_STAGE)/route_$$layer.rpt), $$(grep -c . $(ADDRESSED_METAL_STAGE)/free_nets.txt) held nets freed"; \
		if grep -q "^unrouted 0" $(ADDRESSED_METAL_STAGE)/route_$$layer.rpt && grep -q "^violations 0" $(ADDRESSED_METAL_STAGE)/route_$$layer.rpt; then \
			cp $(ADDRESSED_METAL_STAGE)/routed_$$layer.def $(ADDRESSED_METAL_STAGE)/routed.def; \
			cp $(ADDRESSED_METAL_STAGE)/branches_$$layer.txt $(ADDRESSED_METAL_STAGE)/branches.txt; \
			cp $(ADDRESSED_METAL_STAGE)/changed_nets.txt $(ADDRESSED_METAL_STAGE)/patched_nets.txt; \
			cp $(ADDRESSED_METAL_STAGE)/routed_nets_$$layer.txt $(ADDRESSED_METAL_STAGE)/changed_nets.txt; break 2; fi; \
		before=$$(grep -c . $(ADDRESSED_METAL_STAGE)/free_nets.txt); \
		sort -u $(ADDRESSED_METAL_STAGE)/free_nets.txt $(ADDRESSED_METAL_STAGE)/blocking_$$layer.txt | grep . > $(ADDRESSED_METAL_STAGE)/free_nets.new; \
		mv $(ADDRESSED_METAL_STAGE)/free_nets.new $(ADDRESSED_METAL_STAGE)/free_nets.txt; \
		[ "$$(grep -c . $(ADDRESSED_METAL_STAGE)/free_nets.txt)" -gt "$$before" ] || break; \
	done; done; test -s $(ADDRESSED_METAL_STAGE)/routed.def || (echo "the changed nets route cleanly on no layer range"; exit 1)
	$(call addressed_step,routing)
	python3 scripts/splice_def.py --patched $(ADDRESSED_METAL_STAGE)/patched.def --routed $(ADDRESSED_METAL_STAGE)/routed.def \
		--changed $(ADDRESSED_METAL_STAGE)/changed_nets.txt --branches $(ADDRESSED_METAL_STAGE)/branches.txt --start $(ADDRESSED_START)/$(TOP).def \
		--out $(ADDRESSED_METAL_STAGE)/spliced.def
	$(call run_script,flow/metal_load.tcl,$(ADDRESSED_METAL_STAGE),metal_load,SPLICED_DEF=$(ADDRESSED_METAL_STAGE)/spliced.def DONT_TOUCH=$(ADDRESSED_METAL_STAGE)/dont_touch.txt)
	$(call addressed_step,splice)
	$(call run_script,flow/metal_final.tcl,$(ADDRESSED_METAL_STAGE),metal_final,STAGE_INPUT=$(ADDRESSED_METAL_STAGE)/spliced.odb TIMER_SETTINGS='$(METAL_TIMER_SETTINGS)')
	$(call addressed_step,reports)
	python3 scripts/metal_changes.py --stage $(ADDRESSED_METAL_STAGE) --start $(ADDRESSED_START) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--layers "$(METAL_FROZEN_LAYERS)" --frozen $(ADDRESSED_METAL_STAGE)/frozen.toml --copy none --check none > $@.new && mv $@.new $@
	@cat $(ADDRESSED_METAL_STAGE)/summary.rpt $@

# ECO STAGE
# A functional ECO like 1.1's: the comparison above writes its gates as new cells, which are placed
# beside the loads that they take over, legalized with every start cell held, repaired and routed.
# Release 1.3 carries spare cells of its own, so the stage adds none.
ADDRESSED_SCRIPTS := scripts/net_patch.py scripts/metal_patch.py scripts/eco_diff.py flow/functional_eco.tcl \
	flow/eco_cells.tcl flow/spares.tcl
ADDRESSED_ROUTER_SETUP := tools/router_setup_joint_off.tcl

.PHONY: addressed-start addressed-eco addressed-layout
addressed-eco: low-power-layout
	$(MAKE) --no-print-directory $(ADDRESSED_STAGE)/changes.rpt

$(ADDRESSED_STAGE)/eco_inputs.sha256: $(ADDRESSED_BUILD)/start.sha256 addressed-synth FORCE
	$(call stamp,$@,$(ADDRESSED_START)/$(TOP).odb $(ADDRESSED_START)/$(TOP).def $(ADDRESSED_START)/$(TOP).v \
		$(ADDRESSED_START_SYNTH)/$(TOP).v $(ADDRESSED_START_SYNTH)/registers.tsv $(ADDRESSED_BUILD)/synth/$(TOP).v \
		$(ADDRESSED_BUILD)/synth/registers.tsv $(FLOW_COMMON) $(ADDRESSED_ROUTER_SETUP) $(SDC_FUNC) flow/clocks.tcl flow/scan.tcl \
		$(ADDRESSED_SCRIPTS),$(ROUTER_VERSION) $(PLATFORM_DIR))

$(ADDRESSED_STAGE)/changes.rpt: export ECO_SPARES := 0
$(ADDRESSED_STAGE)/changes.rpt: export ECO_RELEASE := 1.4
$(ADDRESSED_STAGE)/changes.rpt: export ECO_FROZEN_COPY := signoff/hhd_1_4.frozen.toml
$(ADDRESSED_STAGE)/changes.rpt: export ECO_FROZEN_CHECK := addressed-frozen-list
$(ADDRESSED_STAGE)/changes.rpt: ROUTER_SETUP := $(ADDRESSED_ROUTER_SETUP)
$(ADDRESSED_STAGE)/changes.rpt: $(ADDRESSED_STAGE)/eco_inputs.sha256
	@mkdir -p $(@D) && rm -f $@ $(ADDRESSED_STAGE)/$(TOP).gds $(ADDRESSED_STAGE)/$(TOP).png $(ADDRESSED_STAGE)/wiring.rpt
	python3 scripts/net_patch.py --functional --start-synth $(ADDRESSED_START_SYNTH) --synth $(ADDRESSED_BUILD)/synth \
		--layout $(ADDRESSED_START)/$(TOP).v --def $(ADDRESSED_START)/$(TOP).def --platform $(PLATFORM_DIR) --out $(ADDRESSED_STAGE) \
		> $(ADDRESSED_STAGE)/net_patch.log 2>&1 || (tail -20 $(ADDRESSED_STAGE)/net_patch.log; exit 1)
	@cat $(ADDRESSED_STAGE)/endpoints.rpt
	$(call run_stage,flow/functional_eco.tcl,$(ADDRESSED_START)/$(TOP).odb,$(ADDRESSED_STAGE))
	@cat $(ADDRESSED_STAGE)/summary.rpt $(ADDRESSED_STAGE)/changes.rpt

# GDS AND PICTURE
addressed-layout: addressed-eco
	$(ADDRESSED_MAKE) $(ADDRESSED_STAGE)/wiring.rpt $(ADDRESSED_STAGE)/$(TOP).gds $(ADDRESSED_STAGE)/$(TOP).png

# LOCKSTEP
# Release 1.4 against release 1.3 in one simulation, every output port in every cycle of both
# clocks, and the two planted faults that the run must catch.
.PHONY: addressed-lockstep addressed-lockstep-case
addressed-lockstep addressed-lockstep-case: $(ADDRESSED_BUILD)/design.json $(LOW_POWER_BUILD)/design.json
	$(MAKE) --no-print-directory LOCKSTEP_NEW_DESIGN=$(ADDRESSED_BUILD)/design.json \
		LOCKSTEP_OLD_DESIGN=$(LOW_POWER_BUILD)/design.json LOCKSTEP_DIR=build/verif/lockstep-1.4 \
		$(patsubst addressed-%,%,$@)

# MACRO CLOCKS
# In a counter read slot only the addressed lane's macro gets an edge, on the RTL and on the final
# netlist. The case leaves lane 5 as in release 1.3 and must fail for that lane alone.
ADDRESSED_MACRO_CLOCKS_NETLIST ?= $(ADDRESSED_BUILD)/final/$(TOP).v
ADDRESSED_MACRO_CLOCKS := MACRO_CLOCKS_DESIGN=$(ADDRESSED_BUILD)/design.json MACRO_CLOCKS_DIR=build/verif/macro-clocks-1.4

.PHONY: addressed-macro-clocks addressed-macro-clocks-netlist addressed-macro-clocks-case
addressed-macro-clocks: $(ADDRESSED_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(ADDRESSED_RTL)" $(ADDRESSED_MACRO_CLOCKS) MACRO_CLOCKS_ADDRESSED=1 macro-clocks

addressed-macro-clocks-netlist: $(ADDRESSED_BUILD)/design.json
	$(MAKE) --no-print-directory MACRO_CLOCKS_NETLIST=$(ADDRESSED_MACRO_CLOCKS_NETLIST) $(ADDRESSED_MACRO_CLOCKS) \
		MACRO_CLOCKS_ADDRESSED=1 macro-clocks-netlist

addressed-macro-clocks-case: $(ADDRESSED_BUILD)/design.json
	$(MAKE) --no-print-directory RTL="$(ADDRESSED_RTL)" $(ADDRESSED_MACRO_CLOCKS) macro-clocks-lane-case

# POWER WITH A COUNTER READ ALWAYS WAITING
# Measurements outside sign-off: release 1.3's final files on release 1.4's bench with a counter
# read always waiting, and release 1.4's final files at the port's rate without reads.
$(LOW_POWER_BUILD)/reads/design.json: $(LOW_POWER_BUILD)/design.json $(ADDRESSED_BUILD)/design.json scripts/reads_design.py
	@mkdir -p $(@D)
	python3 scripts/reads_design.py $(LOW_POWER_BUILD)/design.json $(ADDRESSED_BUILD)/design.json $@

.PHONY: low-power-reads-power addressed-rate298-power
low-power-reads-power: $(LOW_POWER_BUILD)/reads/design.json
	signoff run signoff/$(TOP)_1_3_reads.toml --only power -j $(POWER_THREADS) --out build/signoff/reads-1.3

addressed-rate298-power: $(ADDRESSED_BUILD)/design.json
	signoff run signoff/$(TOP)_1_4_rate298.toml --only power -j $(POWER_THREADS) --out build/signoff/rate298-1.4

# RELEASE 1.4 CHECKS
# The project's own checks on the 1.4 layout, each the 1.0 or 1.3 target of the same name run on the
# 1.4 folder with the databases taken as they stand.
ADDRESSED_KEEP ?=
ADDRESSED_CHECK_MAKE = $(ADDRESSED_MAKE) $(foreach file,$(ADDRESSED_KEEP),-o $(file))
ADDRESSED_SCAN := SCAN_CHAIN_STAGE=final SCAN_DIR=build/verif/scan-1.4

.PHONY: addressed-check-final addressed-spare-fault addressed-spare-case addressed-scan-shift addressed-scan-shift-case \
	addressed-frozen-list addressed-gate-enables addressed-gate-enables-case addressed-gate-enables-lane-case \
	addressed-view-signoff

addressed-check-final:
	$(ADDRESSED_CHECK_MAKE) check-final

addressed-spare-fault:
	$(call spare_off_chain,$(ADDRESSED_STAGE)/$(TOP).def,$(ADDRESSED_BUILD))

addressed-spare-case:
	$(call spare_off_chain,$(ADDRESSED_BUILD)/check-floorplan/spare_off_chain.def,$(ADDRESSED_BUILD))
	! STAGE=place DEF=$(ADDRESSED_BUILD)/check-floorplan/spare_off_chain.def $(CHECK_FLOORPLAN) \
		> $(ADDRESSED_BUILD)/check-floorplan/spare_bad.log 2>&1
	grep -m 1 "spare flops are on no chain" $(ADDRESSED_BUILD)/check-floorplan/spare_bad.log
	grep -m 1 "has input B floating" $(ADDRESSED_BUILD)/check-floorplan/spare_bad.log

addressed-scan-shift:
	$(ADDRESSED_CHECK_MAKE) $(ADDRESSED_SCAN) scan-shift

addressed-scan-shift-case:
	$(ADDRESSED_CHECK_MAKE) $(ADDRESSED_SCAN) scan-shift-case

# The sign-off configurations of 1.4 include a committed copy of the list of start cells that the
# patch removed or moved, which must be the list that the stage wrote.
addressed-frozen-list:
	@cmp -s signoff/hhd_1_4.frozen.toml $(ADDRESSED_STAGE)/frozen_except.toml \
		|| { diff signoff/hhd_1_4.frozen.toml $(ADDRESSED_STAGE)/frozen_except.toml | head -20; \
		echo "signoff/hhd_1_4.frozen.toml differs from the list that the ECO stage wrote"; exit 1; }
	@echo "signoff/hhd_1_4.frozen.toml equals the ECO stage's list"

# The gate trace of release 1.3 on the 1.4 final netlist: each macro's gate enable and ce_in from
# one driver, its own lane's.
addressed-gate-enables addressed-gate-enables-case addressed-gate-enables-lane-case:
	$(MAKE) --no-print-directory LOW_POWER_MACRO_CLOCKS_NETLIST=$(ADDRESSED_MACRO_CLOCKS_NETLIST) \
		GATE_ENABLES_DIR=build/verif/gate-enables-1.4 $(patsubst addressed-%,low-power-%,$@)

addressed-view-signoff:
	$(MAKE) --no-print-directory VIEW_SIGNOFF_BUILD=$(ADDRESSED_BUILD) view-signoff

# LANE ENABLE TIMING
# Setup at SS into every lane's SRAM gate enable, address-stage gate enable and valid_read, and hold
# at FF into every macro's inputs, on the final databases of 1.3 and 1.4.
.PHONY: addressed-lane-timing
addressed-lane-timing: $(ADDRESSED_BUILD)/analysis/lane-timing/lane_enables.rpt $(LOW_POWER_BUILD)/analysis/lane-timing/lane_enables.rpt \
	$(ADDRESSED_STAGE)/lanes.rpt

# The patch cells of each lane, where they were placed and how far they reach.
$(ADDRESSED_STAGE)/lanes.rpt: $(ADDRESSED_STAGE)/changes.rpt scripts/eco_lanes.py scripts/metal_changes.py
	python3 scripts/eco_lanes.py --stage $(ADDRESSED_STAGE) --start $(ADDRESSED_START) > $@.new && mv $@.new $@
	@tail -7 $@

%/analysis/lane-timing/lane_enables.rpt: %/final/$(TOP).odb flow/lane_enable_timing.tcl $(FLOW_COMMON) $(SDC_FUNC)
	@mkdir -p $(@D)
	$(call run_script,flow/lane_enable_timing.tcl,$(@D),lane_enable_timing,STAGE_INPUT=$< TIMER_SETTINGS='$(METAL_TIMER_SETTINGS)')
	@cat $@

# VIEWS AND FLOW RESULTS OF 1.4
# As for 1.1: the routed database for the RC check is the ECO stage's, which keeps its global
# routes, and the margins take placement and tree from the 1.3 build.
ADDRESSED_ANALYSIS_MAKE := $(ADDRESSED_MAKE) ROUTED=$(ADDRESSED_STAGE) MARGIN_START=$(LOW_POWER_BUILD) \
	ECO_MARGIN_SETTINGS=ROUTER_SETUP=$(ADDRESSED_ROUTER_SETUP) SETUP_MARGINS=flow/setup_margins_1_3.tcl MARGIN_CONE_DEPTH=4

.PHONY: addressed-views addressed-analysis addressed-rc-correlation addressed-rc-correlation-case addressed-margins \
	addressed-margins-case

addressed-views: addressed-layout
	$(ADDRESSED_MAKE) views

addressed-analysis: addressed-views
	$(ADDRESSED_ANALYSIS_MAKE) $(ADDRESSED_BUILD)/analysis/extract/route.spef \
		$(foreach stage,place cts route eco start signoff,$(ADDRESSED_BUILD)/analysis/margins/$(stage).slack)

addressed-rc-correlation addressed-rc-correlation-case addressed-margins addressed-margins-case:
	$(ADDRESSED_ANALYSIS_MAKE) $(foreach file,$(ADDRESSED_KEEP),-o $(file)) $(patsubst addressed-%,%,$@)

# EQUIVALENCE OF THE FINAL NETLIST
# The 1.4 final netlist against the 1.4 RTL, with scan_en held at 0 and the scan outputs taken off.
# The case swaps the SRAM gate enables of lanes 4 and 5 in a copy of the netlist, whose proof must
# be refused. With no reset named the checker gives no trace for this copy, so its verdict is
# inconclusive rather than not equivalent, and the case asks only that the verdict is not EQUIVALENT.
.PHONY: netlist-equiv addressed-equiv addressed-equiv-case
netlist-equiv:
	$(call run_equiv,$(EQUIV_DIR),$(EQUIV_NETLIST),$(EQUIV_STAGES))

# $1 netlist, $2 folder name, $3 set to start from a reset
define addressed_equiv
	$(MAKE) --no-print-directory RTL="$(ADDRESSED_RTL)" EQUIV_DIR=$(abspath $(realpath build))/hhd-1.4/$2 \
		EQUIV_NETLIST=$(abspath $1) EQUIV_STAGES=$(abspath $(ADDRESSED_BUILD)/synth/stages) EQUIV_FROM_RESET=$3 netlist-equiv
endef

addressed-equiv: $(ADDRESSED_BUILD)/design.json
	$(call addressed_equiv,$(ADDRESSED_STAGE)/$(TOP).v,equiv-final)

addressed-equiv-case: $(ADDRESSED_BUILD)/design.json
	@mkdir -p $(ADDRESSED_BUILD)/equiv-case
	tclsh tests/cases/sram_gate_swapped.tcl $(ADDRESSED_STAGE)/$(TOP).v $(GATE_ENABLES_SWAP) $(ADDRESSED_BUILD)/equiv-case/$(TOP).v
	! $(call addressed_equiv,$(ADDRESSED_BUILD)/equiv-case/$(TOP).v,equiv-final-case) > $(ADDRESSED_BUILD)/equiv-case/make.log 2>&1
	$(call equiv_refused,$(realpath build)/hhd-1.4/equiv-final-case)

# The same proof from a reset of both domains, which also passes on the final netlist, disproves
# bad copies with a trace where the proof above gives no verdict. Three copies must each be
# disproved at the point that they change: the gate enables of lanes 4 and 5 swapped (a macro clock
# pin of those lanes), lane 5's SRAM enable as in 1.3 (its macro's ce_in) and lane 5's read-back
# select as in 1.3 (the AXI read data).
ADDRESSED_EQUIV_CASES := swapped enable select
ADDRESSED_EQUIV_POINT_swapped := u_lane_gen\[[45]\]\.u_lane\.u_sram\.u_macro\.clk
ADDRESSED_EQUIV_POINT_enable := u_lane_gen\[5\]\.u_lane\.u_sram\.u_macro\.ce_in
ADDRESSED_EQUIV_POINT_select := s_axi_rdata\[
.PHONY: addressed-equiv-reset addressed-equiv-reset-case
addressed-equiv-reset: $(ADDRESSED_BUILD)/design.json
	$(call addressed_equiv,$(ADDRESSED_STAGE)/$(TOP).v,equiv-final-reset,1)

addressed-equiv-reset-case: $(ADDRESSED_BUILD)/design.json
	@mkdir -p $(ADDRESSED_BUILD)/equiv-reset-case
	tclsh tests/cases/sram_gate_swapped.tcl $(ADDRESSED_STAGE)/$(TOP).v $(GATE_ENABLES_SWAP) \
		$(ADDRESSED_BUILD)/equiv-reset-case/swapped.v
	python3 tests/cases/lane_as_1_3.py $(ADDRESSED_START)/$(TOP).v $(ADDRESSED_STAGE)/$(TOP).v enable 5 \
		$(ADDRESSED_BUILD)/equiv-reset-case/enable.v
	python3 tests/cases/lane_as_1_3.py $(ADDRESSED_START)/$(TOP).v $(ADDRESSED_STAGE)/$(TOP).v select 5 \
		$(ADDRESSED_BUILD)/equiv-reset-case/select.v
	for case in $(ADDRESSED_EQUIV_CASES); do \
		! $(call addressed_equiv,$(ADDRESSED_BUILD)/equiv-reset-case/$$case.v,equiv-reset-$$case,1) \
			> $(ADDRESSED_BUILD)/equiv-reset-case/$$case.log 2>&1 || exit 1; done
	$(foreach case,$(ADDRESSED_EQUIV_CASES),$(call equiv_disproved,$(realpath build)/hhd-1.4/equiv-reset-$(case),$(ADDRESSED_EQUIV_POINT_$(case))) && ) true

# The README's picture of release 1.4 is a small palette copy of its layout picture.
.PHONY: addressed-doc-image
addressed-doc-image: $(ADDRESSED_STAGE)/$(TOP).png
	convert $< -resize 360x -colors 128 doc/images/hhd_1_4_layout.png
