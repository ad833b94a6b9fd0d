# ============================================================================
# Makefile   Build, check and sign off gundi_evs
# ============================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
TOP          := gundi_evs
BUILD        := build
THREADS      ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

RTL_FILES    := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC    := constraints/gundi_evs_flow.sdc
SDC_FILES    := $(wildcard constraints/*.sdc)
# The hand-off scripts only read the final stage, so no stage waits on them.
HANDOFF_TCL  := flow/gundi_evs/handoff.tcl flow/gundi_evs/handoff_sdc.tcl flow/gundi_evs/timing_view.tcl
FLOW_FILES   := $(filter-out $(HANDOFF_TCL),$(wildcard flow/lib/*.tcl flow/gundi_evs/*.tcl scripts/scan_common.tcl))

SYNTH_DIR    := $(BUILD)/synth
PNR_DIR      := $(BUILD)/pnr
NETLIST      := $(SYNTH_DIR)/$(TOP).v
# Stage that sign-off reads: the ECO round on the routed design, filled
FINAL_STAGE  ?= 8_fill
SPEF_DIR     ?= $(BUILD)/signoff/layout_timing/parasitics

PHONY_STAGES := floorplan pdn pins place clock route eco fill
.PHONY: all synth $(PHONY_STAGES) final layout-check scan-sim check-chains reset-xsim picture gds handoff ci bench early check-floorplan model signoff clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a changed input and not for a newer date.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# The design description also lists the bench runs, so only the RTL files
# that it names enter the stamp, with their names.
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(PNR_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(FLOW_FILES) $(SDC_FILES))

# Inputs of the stages after the route that the flow stamp leaves out
$(PNR_DIR)/fill_inputs.sha: FORCE
	$(call content_stamp,flow/gundi_evs/fill_rules.json)

$(PNR_DIR)/gds_inputs.sha: FORCE
	$(call content_stamp,flow/gundi_evs/gds_boundary.py)

$(PNR_DIR)/handoff_inputs.sha: FORCE
	$(call content_stamp,$(HANDOFF_TCL) $(SDC_FILES) flow/lib/extract.tcl)

$(PNR_DIR)/check_inputs.sha: FORCE
	$(call content_stamp,scripts/check_abstract.tcl scripts/check_handoff_sdc.tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) \
	$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own, so a
# run restarts from the stage whose inputs changed.
# A route budget in seconds, where one is given, stops the router of the
# route stage and the ECO round with its violations left.
ROUTE_BUDGET_S ?=
PNR_ENV = BUILD_DIR=$(abspath $(PNR_DIR)) NETLIST=$(abspath $(NETLIST)) NUM_CORES=$(THREADS) \
          $(if $(ROUTE_BUDGET_S),ROUTE_DEADLINE=$$(( $$(date +%s) + $(ROUTE_BUDGET_S) ))) \
          POST_FLOORPLAN_TCL=$(abspath flow/gundi_evs/scan_swap.tcl) \
          POST_GLOBAL_PLACE_TCL=$(abspath flow/gundi_evs/scan_stitch.tcl) $(PNR_HOOKS)

STAGES := 1_floorplan 2_pdn 3_pins 4_place 5_clock 6_route
script_of = flow/gundi_evs/$(word 2,$(subst _, ,$(1))).tcl

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
pins:      $(PNR_DIR)/3_pins.odb
place:     $(PNR_DIR)/4_place.odb
clock:     $(PNR_DIR)/5_clock.odb
route:     $(PNR_DIR)/6_route.odb

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(PNR_DIR)/inputs.sha
$(PNR_DIR)/2_pdn.odb:       $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_pins.odb:      $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/4_place.odb:     $(PNR_DIR)/3_pins.odb
$(PNR_DIR)/5_clock.odb:     $(PNR_DIR)/4_place.odb
$(PNR_DIR)/6_route.odb:     $(PNR_DIR)/5_clock.odb

$(PNR_DIR)/%.odb:
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(RUN_PNR) $(call script_of,$*) > $(PNR_DIR)/$*.log 2>&1 || (tail -30 $(PNR_DIR)/$*.log; exit 1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(PNR_DIR)/4_place.odb
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/4_place.def --out $(BUILD)/signoff/early

# The routed design's structure, grid and routing, then its constraints,
# slack and clocks on the extracted parasitics: the part of the sign-off
# that CI runs on the final stage. The two run one after the other, so that
# the extraction and the timer do not share the machine with the routing
# check, and the failed and open items of each are printed again at its
# end, where a cut log keeps them.
LAYOUT_CHECKS := lock,design,structure,macros,grid,routing
TIMING_CHECKS := lock,design,slack,clocks,sdc,constrained,exceptions
signoff_part = mkdir -p $(BUILD); set -o pipefail; \
	signoff run signoff/$(TOP).toml --only $(2) --out $(BUILD)/signoff/$(1) 2>&1 | tee $(BUILD)/signoff_$(1).log || \
	(echo "sign-off part $(1) failed; its failed and open items:"; \
	 grep -E '^(FAIL|ERROR|OPEN) |^ +(fail|error) |^SIGNOFF' $(BUILD)/signoff_$(1).log | cut -c1-400; exit 1)

layout-check: final
	$(call signoff_part,layout,$(LAYOUT_CHECKS))
	$(call signoff_part,layout_timing,$(TIMING_CHECKS))

check-floorplan: $(PNR_DIR)/4_place.odb
	python3 scripts/check_floorplan.py $(PNR_DIR)/4_place.def

$(PNR_DIR)/%.v: $(PNR_DIR)/%.odb
	STAGE=$* $(PNR_ENV) $(RUN_PNR) flow/gundi_evs/netlist.tcl > $(PNR_DIR)/$*_netlist.log 2>&1 || (tail -20 $(PNR_DIR)/$*_netlist.log; exit 1)

# GDS of a routed stage, cell layouts merged
gds: $(PNR_DIR)/$(FINAL_STAGE).gds
$(PNR_DIR)/%.gds: $(PNR_DIR)/%.odb $(PNR_DIR)/gds_inputs.sha
	STAGE=$* $(PNR_ENV) $(RUN_PNR) flow/gundi_evs/gds.tcl > $(PNR_DIR)/$*_gds.log 2>&1 || (tail -20 $(PNR_DIR)/$*_gds.log; exit 1)

# ECO round on the routed stage, timed on its own extraction
eco: $(PNR_DIR)/7_eco.odb
$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/6_route.odb
	EXTRACT_OPTIONS="$(PNR_EXTRACT)" $(PNR_ENV) $(RUN_PNR) flow/gundi_evs/eco.tcl > $(PNR_DIR)/7_eco.log 2>&1 || (tail -30 $(PNR_DIR)/7_eco.log; exit 1)

# Metal fill of the ECO round's database
fill: $(PNR_DIR)/8_fill.odb
$(PNR_DIR)/8_fill.odb: $(PNR_DIR)/7_eco.odb $(PNR_DIR)/fill_inputs.sha
	$(PNR_ENV) $(RUN_PNR) flow/gundi_evs/fill.tcl > $(PNR_DIR)/8_fill.log 2>&1 || (tail -30 $(PNR_DIR)/8_fill.log; exit 1)
	grep -E "^fill" $(PNR_DIR)/8_fill.log

# The stage that sign-off reads
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
$(PNR_DIR)/final.def: $(PNR_DIR)/$(FINAL_STAGE).odb
	cp $(PNR_DIR)/$(FINAL_STAGE).def $@
$(PNR_DIR)/final.gds: $(PNR_DIR)/$(FINAL_STAGE).gds
	cp $< $@

# Scan shift through every chain of the stitched, placed netlist
scan-sim: $(PNR_DIR)/4_place.v
	SIM="$(RUN_SIM)" tclsh scripts/scan_shift_sim.tcl $< -work $(BUILD)/scan_sim

# Chain lengths, group shares and chain ends of the placed design
check-chains: $(PNR_DIR)/4_place.odb
	STAGE=4_place $(PNR_ENV) $(RUN_PNR) scripts/check_chains_stage.tcl

# Four-state reset simulation of the RTL
reset-xsim:
	SIM="$(RUN_SIM)" tclsh scripts/reset_xsim.tcl -work $(BUILD)/reset_xsim

# Layout picture for the README, from the placed stage
picture: $(PNR_DIR)/4_place.odb
	python3 scripts/layout_picture.py $(PNR_DIR)/4_place.def runs/layout_place.png 4

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The layout netlist is the last of the flow and is the default. Scan is
# compared in functional mode, so its enable and the test pins are held 0.
# The resets are named because the group clock muxes carry the functional
# clocks only once the shift select register is cleared, and the stitcher
# moved flops between muxes of one domain.
include tools/equiv.mk
.PHONY: equiv

EQUIV_STAGE       ?= layout
EQUIV_CLOCKS      := $(shell python3 -c 'import json;print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
ifeq ($(EQUIV_STAGE),synthesis)
EQUIV_NETLIST     ?= $(NETLIST)
EQUIV_HOLD        ?=
EQUIV_RESET       ?=
EQUIV_DROP_PORTS  ?=
else ifeq ($(EQUIV_STAGE),final)
EQUIV_NETLIST     ?= $(PNR_DIR)/$(FINAL_STAGE).v
EQUIV_HOLD        ?= scan_en=0 test_mode=0 test_shift=0
EQUIV_RESET       ?= sched_rst_n=0 fabric_rst_n=0 test_rst_n=0
EQUIV_DROP_PORTS  ?= scan_out
else
EQUIV_NETLIST     ?= $(PNR_DIR)/4_place.v
EQUIV_HOLD        ?= scan_en=0 test_mode=0 test_shift=0
EQUIV_RESET       ?= sched_rst_n=0 fabric_rst_n=0 test_rst_n=0
EQUIV_DROP_PORTS  ?= scan_out
endif
EQUIV_WORK        ?= $(BUILD)/equiv/$(EQUIV_STAGE)

equiv: $(EQUIV_NETLIST) $(NETLIST)
	EQUIV="$(RUN_EQUIV)" EQUIV_REF="$(RUN_EQUIV_REF)" \
	tclsh scripts/equiv_check.tcl -netlist $(EQUIV_NETLIST) -work $(EQUIV_WORK) \
	    -template $(EQUIV_TEMPLATE) -hints $(SYNTH_DIR)/stages -top $(TOP) \
	    -clocks "$(EQUIV_CLOCKS)" -hold "$(EQUIV_HOLD)" -reset "$(EQUIV_RESET)" -drop "$(EQUIV_DROP_PORTS)" \
	    -libs "$(EQUIV_LIBS)" -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET_S) \
	    $(RTL_FILES)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off of the final stage, then the project's own checks of
# what it does not measure: hold-buffer area, utilization over the L, and
# static drop in the shift mode and at 1.25 times the workload's power,
# which the functional check takes from the sign-off run's power table.
OWN_POWER ?= $(BUILD)/signoff/full/power/instances.tsv
OWN_ENV    = STAGE=$(FINAL_STAGE) SPEF=$(wildcard $(abspath $(SPEF_DIR))/typ_*.spef) $(PNR_ENV)
.PHONY: own-checks check-hold-area check-utilization check-ir-shift check-ir-func

signoff: final
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/full
	$(MAKE) own-checks SPEF_DIR=$(BUILD)/signoff/full/parasitics

own-checks: check-hold-area check-utilization check-ir-shift check-ir-func

check-hold-area: $(PNR_DIR)/$(FINAL_STAGE).odb
	$(OWN_ENV) $(RUN_PNR) scripts/check_hold_area.tcl > $(PNR_DIR)/check_hold_area.log 2>&1 || (tail -20 $(PNR_DIR)/check_hold_area.log; exit 1)
	grep -E "^hold_area|^HOLD" $(PNR_DIR)/check_hold_area.log

check-utilization: $(PNR_DIR)/$(FINAL_STAGE).odb
	$(OWN_ENV) $(RUN_PNR) scripts/check_utilization.tcl > $(PNR_DIR)/check_utilization.log 2>&1 || (tail -5 $(PNR_DIR)/check_utilization.log; exit 1)
	grep -E "^utilization|^UTIL" $(PNR_DIR)/check_utilization.log

# Phony targets take no pattern rule, so each mode has its own.
ir_check = IR_MODE=$(1) IR_POWER=$(if $(filter func,$(1)),$(abspath $(OWN_POWER))) $(OWN_ENV) $(RUN_PNR) scripts/check_ir_drop.tcl > $(PNR_DIR)/check_ir_$(1).log 2>&1 || (grep -E "^ir_|IR DROP|FAIL" $(PNR_DIR)/check_ir_$(1).log; exit 1); \
	grep -E "^ir_|^IR DROP" $(PNR_DIR)/check_ir_$(1).log

check-ir-shift: $(PNR_DIR)/$(FINAL_STAGE).odb
	$(call ir_check,shift)

check-ir-func: $(PNR_DIR)/$(FINAL_STAGE).odb
	$(call ir_check,func)

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))

# CI runs the function sign-off, the layout at full size to the final
# stage with the checks that need no workload power, and the proof that
# the final netlist equals the RTL. Its router runs to its own end, as in
# the runs of the run records: a route budget lets a route that does not
# close spend its time on new starts, which would give CI another layout.
# An own check that misses passes CI only where signoff/pending lists it
# as a project row own:NAME with its figure and cause.
listed = (grep -q '^own:$(1) ' signoff/pending && echo "$(1): missed, listed in signoff/pending")

ci: bench place early check-floorplan check-chains scan-sim reset-xsim
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) fill
	$(MAKE) layout-check
	$(MAKE) check-hold-area || $(call listed,hold_area)
	$(MAKE) check-utilization check-ir-shift
	$(MAKE) equiv EQUIV_STAGE=final

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff $(BUILD)/handoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of the final stage for chip integration. The abstract, the netlist
# and the parasitics of every corner come from one session. Each timing
# view and each mode's flat constraints are a session of their own, so
# that make -j writes them side by side.
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_MODES    := func shift capture
HANDOFF_CORNERS  := slow typ fast
HANDOFF_SPEF     := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)
HANDOFF_LAYOUT   := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF)
HANDOFF_TIMING   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_$(mode)_%.lib))
HANDOFF_SDC      := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_VIEWS    := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_LAYOUT) $(HANDOFF_TIMING) $(HANDOFF_SDC)
HANDOFF_CHECKS   := $(PNR_DIR)/check_abstract.log $(HANDOFF_MODES:%=$(PNR_DIR)/check_sdc_%.log)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@for view in $(HANDOFF_VIEWS); do \
	    if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; exit 1; fi; \
	done
	ls -l $(HANDOFF_VIEWS)
	grep -hE "^(abstract|obstructions|pins|ABSTRACT|$(TOP)_.*sdc on|HANDOFF)" $(HANDOFF_CHECKS)

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/$(FINAL_STAGE).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(PNR_DIR)/$(FINAL_STAGE).odb $(PNR_DIR)/handoff_inputs.sha
	@mkdir -p $(HANDOFF_DIR)
	STAGE=$(FINAL_STAGE) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) EXTRACT_OPTIONS="$(PNR_EXTRACT)" \
	$(PNR_ENV) $(RUN_PNR) flow/gundi_evs/handoff.tcl > $(PNR_DIR)/handoff.log 2>&1 || (tail -20 $(PNR_DIR)/handoff.log; exit 1)

# Timing view of one mode and corner, named $(TOP)_MODE_CORNER.lib
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(PNR_DIR)/$(FINAL_STAGE).odb $(HANDOFF_SPEF) $(PNR_DIR)/handoff_inputs.sha
	STAGE=$(FINAL_STAGE) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$(call view_corner,$*).spef) VIEW_FILE=$(abspath $@) \
	$(PNR_ENV) $(RUN_PNR) flow/gundi_evs/timing_view.tcl > $(PNR_DIR)/view_$*.log 2>&1 || (tail -20 $(PNR_DIR)/view_$*.log; exit 1)
	test -s $@

# Flat constraints of one mode, named $(TOP)_MODE.sdc
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/$(FINAL_STAGE).odb $(HANDOFF_DIR)/$(TOP)_slow.spef $(PNR_DIR)/handoff_inputs.sha
	STAGE=$(FINAL_STAGE) SDC_MODE=$* SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_slow.spef) SDC_FILE=$(abspath $@) \
	$(PNR_ENV) $(RUN_PNR) flow/gundi_evs/handoff_sdc.tcl > $(PNR_DIR)/sdc_$*.log 2>&1 || (tail -20 $(PNR_DIR)/sdc_$*.log; exit 1)
	test -s $@

# Checks of the views, each log kept only when its check passes
$(PNR_DIR)/check_abstract.log: $(HANDOFF_DIR)/$(TOP).lef $(PNR_DIR)/$(FINAL_STAGE).odb $(PNR_DIR)/check_inputs.sha
	ABSTRACT=$(abspath $<) DEF=$(abspath $(PNR_DIR)/$(FINAL_STAGE).def) \
	$(PNR_ENV) $(RUN_PNR) scripts/check_abstract.tcl > $@.new 2>&1 || (grep -E "^(ABSTRACT|obstruction)" $@.new || tail -5 $@.new; exit 1)
	mv $@.new $@

$(PNR_DIR)/check_sdc_%.log: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(PNR_DIR)/check_inputs.sha
	SDC=$(abspath $<) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) \
	$(PNR_ENV) $(RUN_PNR) scripts/check_handoff_sdc.tcl > $@.new 2>&1 || (grep -E "^HANDOFF" $@.new || tail -5 $@.new; exit 1)
	mv $@.new $@
