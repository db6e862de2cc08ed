VIEWS := $(BUILD)/views
ANALYSIS := $(BUILD)/analysis
ROUTED ?= $(BUILD)/route
FINAL ?= $(BUILD)/final
# A layout made by a functional ECO has no placement, tree or routing stage of its own. Its margins
# take those stages from the build that the ECO started from (MARGIN_START=build/hhd).
MARGIN_START ?=
# The metal-only ECO stage times each gate input alone, and its margin stage is timed so too
# (ECO_MARGIN_SETTINGS=ROUTER_SETUP=tools/router_setup_joint_off.tcl).
ECO_MARGIN_SETTINGS ?=
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
ANALYSIS_THREADS := 4
RC_TABLE ?= flow/rc_table.tcl
SETUP_MARGINS ?= flow/setup_margins.tcl
VIEW_COMMON := $(FLOW_COMMON) flow/views.tcl

.PHONY: views rc-correlation rc-fit rc-correlation-case margins margins-case

# EXTRACTION
# The open extractor reads the DEF with the kit's rules and via resistances, as sign-off does.
# $1 DEF, $2 SPEF, $3 log
define extract
	@mkdir -p $(dir $2) $(dir $3) && rm -f $2
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DEF=$1 SPEF=$2 openroad -no_init -exit -threads $(ANALYSIS_THREADS) flow/extract.tcl > $3 2>&1 || (tail -20 $3; exit 1)
	@grep -q '^\*D_NET' $2 || (echo "$2 holds no extracted net"; exit 1)
endef

# $1 script, $2 database, $3 log, $4 settings
analysis = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) ROUTER_SETUP=$(ROUTER_SETUP) STAGE_INPUT=$2 STAGE_DIR=$(dir $3) $4 laypnr -threads $(ANALYSIS_THREADS) -exit -log $3 $1 > /dev/null 2>&1

# HAND-OFF VIEWS
SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)

# The views are timed with each gate input on its own, as OpenSTA times them under sign-off (see
# RC_TIMER_SETTINGS). At laypnr's default the SS views of 1.0 and 1.1 read 23 to 27 hold arcs of the
# AXI inputs up to 16.1 ps above sign-off and the setup of desc_valid 8.7 ps above it. With the
# setting every port arc is within 1.0 ps of sign-off (run record Liberty views timed as sign-off).
# The settings are stamped, so that a change writes the views again.
VIEW_TIMER_SETTINGS := set_joint_inputs 0

$(VIEWS)/logs/timer.sha256: FORCE
	$(call stamp,$@,flow/views.tcl,$(VIEW_TIMER_SETTINGS))

views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) $(SHIFT_VIEWS) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
	@ls -l $^

$(VIEWS)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so every corner's SPEF comes out the same.
$(VIEWS)/$(TOP)_%.spef: $(FINAL)/$(TOP).def flow/extract.tcl flow/config.tcl
	$(call extract,$<,$@,$(VIEWS)/logs/$(TOP)_$*.spef.log)

# $1 view, $2 corner, $3 constraints, $4 file
define write_view
	@mkdir -p $(VIEWS)/logs && rm -f $4
	$(call analysis,flow/views.tcl,$(FINAL)/$(TOP).odb,$(VIEWS)/logs/$(notdir $4).log,VIEW=$1 VIEW_CORNER=$2 VIEW_FILE=$4 SDC=$3 SPEF=$(VIEWS)/$(TOP)_$2.spef TIMER_SETTINGS='$(VIEW_TIMER_SETTINGS)') || (tail -30 $(VIEWS)/logs/$(notdir $4).log; exit 1)
	@test -s $4 || (echo "no $4 written"; exit 1)
endef

# The timing model counts a port's driving cell into every arc, so it is written from a copy of the
# functional constraints without set_driving_cell.
$(VIEWS)/logs/$(TOP)_func_undriven.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(VIEWS)/$(TOP)_%.lib: $(FINAL)/$(TOP).odb $(VIEWS)/$(TOP)_%.spef $(VIEWS)/logs/$(TOP)_func_undriven.sdc $(VIEW_COMMON) $(VIEWS)/logs/timer.sha256
	$(call write_view,liberty,$*,$(VIEWS)/logs/$(TOP)_func_undriven.sdc,$@)

# The shift-mode model also leaves out the case analysis that holds scan_en high, so that scan_en
# keeps its setup and hold arcs to the scan flops and clock gates. The scan_in and scan_out arcs are
# the same with scan_en held or free.
$(VIEWS)/logs/$(TOP)_shift_undriven.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d; /^set_case_analysis 1 \[get_ports scan_en\]$$/d' $< > $@
	@! grep -q 'set_driving_cell\|set_case_analysis' $@ || (echo "$@ still drives or holds a port"; rm -f $@; exit 1)

$(SHIFT_VIEWS): $(VIEWS)/$(TOP)_shift_%.lib: $(FINAL)/$(TOP).odb $(VIEWS)/$(TOP)_%.spef $(VIEWS)/logs/$(TOP)_shift_undriven.sdc $(VIEW_COMMON) \
	$(VIEWS)/logs/timer.sha256
	$(call write_view,liberty,$*,$(VIEWS)/logs/$(TOP)_shift_undriven.sdc,$@)

# Each mode's constraints, which a grade with its own clocks names on make's command line.
MODE_SDC_func = $(SDC_FUNC)
MODE_SDC_shift = $(SDC_SHIFT)

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc): $(VIEWS)/$(TOP)_%.sdc: $(FINAL)/$(TOP).odb $(VIEWS)/$(TOP)_ss.spef \
	$(SDC_FUNC) $(SDC_SHIFT) $(VIEW_COMMON)
	$(call write_view,sdc,ss,$(MODE_SDC_$*),$@)

$(VIEWS)/$(TOP).lef: $(FINAL)/$(TOP).odb $(VIEWS)/$(TOP)_ss.spef $(VIEW_COMMON) $(SDC_FUNC)
	$(call write_view,lef,ss,$(SDC_FUNC),$@)

$(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).odb $(VIEWS)/$(TOP)_ss.spef $(VIEW_COMMON) $(SDC_FUNC)
	$(call write_view,netlist,ss,$(SDC_FUNC),$@)

# RC CORRELATION
# rc-correlation checks the table in use on the routed database. rc-fit writes the table anew from
# that database before the same check. Both also report the wire part of the same paths, for the
# kit's values and for the table, without a limit.
$(ANALYSIS)/extract/route.spef: $(ROUTED)/$(TOP).def flow/extract.tcl flow/config.tcl
	$(call extract,$<,$@,$(ANALYSIS)/extract/route.log)

RC_INPUTS := $(ROUTED)/$(TOP).odb $(ANALYSIS)/extract/route.spef flow/rc_correlation.tcl $(FLOW_COMMON) $(SDC_FUNC)

# laypnr times the inputs of a gate that carry one signal as switching together, unless told not
# to, and OpenSTA under sign-off times them one by one. On the 1.0 layout that read 32 of the 500
# worst endpoints at SS more than 1 ps below sign-off, by up to 16.5 ps. The session therefore
# times them one by one, for the extracted delays and the estimates alike.
RC_TIMER_SETTINGS := set_joint_inputs 0

# $1 1 to fit and write the table, $2 table, $3 output folder
rc_check = $(call analysis,flow/rc_correlation.tcl,$(ROUTED)/$(TOP).odb,$3/rc_correlation.log,SDC=$(SDC_FUNC) SPEF=$(ANALYSIS)/extract/route.spef RC_FIT=$1 RC_TABLE=$2 TIMER_SETTINGS='$(RC_TIMER_SETTINGS)')

rc-correlation: $(RC_INPUTS)
	@mkdir -p $(ANALYSIS)/rc
	$(call rc_check,0,$(RC_TABLE),$(ANALYSIS)/rc) || (tail -30 $(ANALYSIS)/rc/rc_correlation.log; exit 1)
	@cat $(ANALYSIS)/rc/rc_correlation.rpt

rc-fit: $(RC_INPUTS)
	@mkdir -p $(ANALYSIS)/rc-fit
	$(call rc_check,1,$(RC_TABLE),$(ANALYSIS)/rc-fit) || (tail -30 $(ANALYSIS)/rc-fit/rc_correlation.log; exit 1)
	@cat $(ANALYSIS)/rc-fit/rc_correlation.rpt

# The check must fail on a table with the M3 resistance in ohms rather than kilo-ohms per micron.
rc-correlation-case: $(RC_INPUTS)
	@mkdir -p $(ANALYSIS)/rc-case
	! $(call rc_check,0,tests/cases/rc_table_m3_ohms.tcl,$(ANALYSIS)/rc-case)
	grep -q "paths are estimated more than 10% off" $(ANALYSIS)/rc-case/rc_correlation.log
	@grep rc_table_m3_ohms $(ANALYSIS)/rc-case/rc_correlation.rpt

# STAGE MARGINS
# Each stage's endpoint slacks at SS, from its own database and estimate in laypnr, against
# sign-off's on the extracted final layout.
# $1 stage, $2 database, $3 further inputs
# $1 stage, $2 database, $3 further inputs, $4 further settings
define margin_stage
$(ANALYSIS)/margins/$1.slack: $2 flow/stage_slack.tcl $(FLOW_COMMON) $(SDC_FUNC) $3
	@mkdir -p $$(@D) && rm -f $$@
	$$(call analysis,flow/stage_slack.tcl,$2,$$(@D)/$1.log,MARGIN_STAGE=$1 SDC=$(SDC_FUNC) SPEF=$(VIEWS)/$(TOP)_ss.spef $4) || (tail -30 $$(@D)/$1.log; exit 1)
	@test -s $$@ || (echo "no $$@ written"; exit 1)
endef

# Sign-off's slacks are timed in OpenROAD, as the sign-off command times them, on the final netlist
# and the SPEF of the views. laypnr read the 1.0 layout's worst setup endpoint 10.7 ps below sign-off
# because of the joint inputs above. It also counts an output budget from the early clock arrival at
# the reference register of the constraints, where OpenSTA takes the late one, and read every output
# port 1.3 to 43.4 ps below sign-off. OpenROAD can't read laypnr's database, so the netlist is read.
# $1 stage, $2 netlist, $3 SPEF
define signoff_slack
$(ANALYSIS)/margins/$1.slack: $2 $3 flow/stage_slack.tcl $(FLOW_COMMON) $(SDC_FUNC)
	@mkdir -p $$(@D) && rm -f $$@
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) STAGE_INPUT=$2 STAGE_DIR=$$(@D) MARGIN_STAGE=$1 SDC=$(SDC_FUNC) \
		SPEF=$3 $(if $(MARGIN_CONE_DEPTH),MARGIN_CONE_DEPTH=$(MARGIN_CONE_DEPTH)) \
		openroad -no_init -exit -threads $(ANALYSIS_THREADS) flow/stage_slack.tcl \
		> $$(@D)/$1.log 2>&1 || (tail -30 $$(@D)/$1.log; exit 1)
	@test -s $$@ -a -s $$(@D)/$1.nets || (echo "no $$@ or $1.nets written"; exit 1)
endef

$(eval $(call signoff_slack,signoff,$(FINAL)/$(TOP).v,$(VIEWS)/$(TOP)_ss.spef))

ifeq ($(MARGIN_START),)
$(eval $(call margin_stage,place,$(BUILD)/place/$(TOP).odb))
$(eval $(call margin_stage,cts,$(BUILD)/cts/$(TOP).odb))
$(eval $(call margin_stage,route,$(ROUTED)/$(TOP).odb))
MARGIN_SLACKS := $(foreach stage,place cts route signoff,$(ANALYSIS)/margins/$(stage).slack)
else
# The ECO stage is timed on its own database as the routing stage is. The start is timed at
# sign-off as well, for the net that each endpoint read there. The start's files are only read, and
# no rule here builds them.
$(eval $(call margin_stage,place,$(MARGIN_START)/place/$(TOP).odb))
$(eval $(call margin_stage,cts,$(MARGIN_START)/cts/$(TOP).odb))
$(eval $(call margin_stage,route,$(MARGIN_START)/route/$(TOP).odb))
$(eval $(call margin_stage,eco,$(FINAL)/$(TOP).odb,,$(ECO_MARGIN_SETTINGS)))
$(eval $(call signoff_slack,start,$(MARGIN_START)/final/$(TOP).v,$(MARGIN_START)/views/$(TOP)_ss.spef))
MARGIN_SLACKS := $(foreach stage,place cts route eco start signoff,$(ANALYSIS)/margins/$(stage).slack)
endif

margin_check = MARGIN_DIR=$(ANALYSIS)/margins MARGINS=$1 MARGIN_ECO=$(if $(MARGIN_START),1,0) tclsh flow/margins.tcl

margins: $(MARGIN_SLACKS) flow/margins.tcl $(SETUP_MARGINS)
	$(call margin_check,$(SETUP_MARGINS))

# The check must fail with margins tighter than the losses measured.
margins-case: $(MARGIN_SLACKS) flow/margins.tcl
	! $(call margin_check,tests/cases/setup_margins_tight.tcl) > $(ANALYSIS)/margins/case.log 2>&1
	grep -q "lose more slack than their stage's margin" $(ANALYSIS)/margins/case.log
	@grep -m3 FAIL $(ANALYSIS)/margins/case.log

# SRAM OUTPUT HOLD
# Hold out of the macros with their early clock-to-output derated 10, 20 and 30% below the
# typical-only view, one mode, corner and derate a session. The layout is read as it stands and
# never rebuilt from here, so that the study can't move the database that it measures.
SRAM_HOLD := $(ANALYSIS)/sram-hold
SRAM_HOLD_DB ?= $(FINAL)/$(TOP).odb
SRAM_HOLD_SPEF ?= $(VIEWS)/$(TOP)_ss.spef
SRAM_HOLD_DERATES := 10 20 30
SRAM_HOLD_CORNERS := ff ss
SRAM_HOLD_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(SRAM_HOLD_CORNERS), \
	$(foreach derate,$(SRAM_HOLD_DERATES),$(SRAM_HOLD)/$(mode)_$(corner)_$(derate).rpt)))

.PHONY: sram-hold sram-hold-case
.NOTPARALLEL: sram-hold sram-hold-case
$(SRAM_HOLD_REPORTS) sram-hold-case: ANALYSIS_THREADS := 2

sram_hold_inputs = @test -s $(SRAM_HOLD_DB) -a -s $(SRAM_HOLD_SPEF) || (echo "no $(SRAM_HOLD_DB) or $(SRAM_HOLD_SPEF) to time"; exit 1)

# $1 report, $2 constraints, $3 corner, $4 derate in percent
sram_hold_run = $(call analysis,flow/sram_hold.tcl,$(SRAM_HOLD_DB),$(basename $1).log,SDC=$2 SPEF=$(SRAM_HOLD_SPEF) HOLD_CORNER=$3 SRAM_EARLY_DERATE=$4 HOLD_REPORT=$1)

# $1 mode, $2 corner, $3 derate
define sram_hold_case
$(SRAM_HOLD)/$1_$2_$3.rpt: flow/sram_hold.tcl $(FLOW_COMMON) $(MODE_SDC_$1)
	$$(sram_hold_inputs)
	@mkdir -p $$(@D) && rm -f $$@
	$$(call sram_hold_run,$$@,$(MODE_SDC_$1),$2,$3) || (tail -30 $$(basename $$@).log; exit 1)
	@test -s $$@ || (echo "no $$@ written"; exit 1)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(SRAM_HOLD_CORNERS),$(foreach derate,$(SRAM_HOLD_DERATES), \
	$(eval $(call sram_hold_case,$(mode),$(corner),$(derate))))))

sram-hold: $(SRAM_HOLD_REPORTS)
	@for report in $^; do grep -q '^summary ' $$report || { echo "$$report has no summary line"; exit 1; }; done
	@{ echo "mode  corner derate sram_ends sram_worst_ps sram_failing design_worst_ps design_failing"; \
		sed -n 's/^summary //p' $^; } | tee $(SRAM_HOLD)/summary.rpt

# The script must fail when a derate on one macro instance in the constraints overrides the one
# that it sets on the library cell.
$(SRAM_HOLD)/case/override.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	{ cat $<; echo 'set_timing_derate -early 1.0 -cell_delay [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]'; } > $@

sram-hold-case: $(SRAM_HOLD)/case/override.sdc flow/sram_hold.tcl $(FLOW_COMMON)
	$(sram_hold_inputs)
	rm -f $(SRAM_HOLD)/case/override.rpt
	! $(call sram_hold_run,$(SRAM_HOLD)/case/override.rpt,$<,ss,20)
	grep -q "does not reach the clock-to-output arc" $(SRAM_HOLD)/case/override.log
	@grep -o "does not reach .*" $(SRAM_HOLD)/case/override.log | head -1
