# ------------------------------------------------------------------------------
# Makefile : lecco_prx and lecco_prx_q512 from RTL to GDS and sign-off
# ------------------------------------------------------------------------------

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
HDR_WINDOW_BYTES ?= 64

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

# BLOCK=lecco_prx_q512 builds the 512-slot derivative from the same sources,
# constraint files and flow scripts, in build/q512 with its own design file,
# SRAM masters, layout settings and reference registers. GRADES lists each
# sign-off grade as tag:hand-off name:core period.
BLOCK           ?= lecco_prx

ifeq ($(BLOCK),lecco_prx)
TOP             := lecco_prx
DESIGN_JSON     ?= design.json
SRAM_MASTERS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
BUILD           := build
FLOW_SETTINGS   := settings.tcl
SIGNOFF_155     := signoff/$(TOP)_155.toml
GRADES          := 136:$(TOP):7.348 155:$(TOP)_155:6.430
LEF_REFERENCE   ?= views/1.1/$(TOP).lef
LEF_COMPARE     ?= --moved

# The layout closes at the 155.52 MHz grade's core period; the 136.08 MHz
# grade times the same layout at 7.348 ns. The constraints read CORE_PERIOD,
# which checks set to the grade that they time, so synthesis and every
# layout stage take FLOW_PERIOD explicitly.
FLOW_PERIOD     := 6.430
VIEW_GRADE      := $(TOP)_155
export CORE_PERIOD ?= $(FLOW_PERIOD)

# The key read takes one cycle, and the reference registers are lecco_prx's.
unexport KEY_READ_CYCLES PORT_REFERENCE_PINS

else ifeq ($(BLOCK),lecco_prx_q512)
TOP             := lecco_prx_q512
DESIGN_JSON     ?= design_q512.json
SRAM_MASTERS    := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
BUILD           := build/q512
FLOW_SETTINGS   := settings_q512.tcl
SIGNOFF_155     :=
GRADES          := 136:$(TOP):7.348
LEF_REFERENCE   ?= views/3.0/$(TOP).lef
LEF_COMPARE     ?= --moved

# One grade, 136.08 MHz, at which the layout closes too
FLOW_PERIOD     := 7.348
VIEW_GRADE      := $(TOP)
export CORE_PERIOD := $(FLOW_PERIOD)

# The key macros' read takes two cycles, which the functional constraints
# turn into a multicycle path.
export KEY_READ_CYCLES := 2
export PORT_REFERENCE_PINS := $(TOP).reference_pins.sdc

else
$(error BLOCK is lecco_prx or lecco_prx_q512, not $(BLOCK))
endif
export FLOW_SETTINGS

SYNTH_DIR       ?= $(BUILD)/synth
PNR_DIR         ?= $(BUILD)/pnr
EQ_DIR          ?= $(BUILD)/equiv
VIEWS_DIR       ?= $(BUILD)/views
NETLIST         := $(SYNTH_DIR)/$(TOP).v

# Both blocks read lecco_prx's constraint files.
FUNC_SDC        := constraints/lecco_prx.func.sdc
SHIFT_SDC       := constraints/lecco_prx.shift.sdc
FLOW_SDC        := constraints/lecco_prx.flow.sdc
# The reference registers are named after the layout for sign-off's modes,
# which the layout itself never reads.
REFERENCE_PINS  := constraints/$(TOP).reference_pins.sdc
SDC_FILES       := $(filter-out %.reference_pins.sdc,$(wildcard constraints/*.sdc))
SIGNOFF_CONFIG  := signoff/$(TOP).toml

empty           :=
comma           := ,
space           := $(empty) $(empty)

RTL_FILES := $(shell python3 -c 'import glob, json, sys; \
	files = json.load(open("$(DESIGN_JSON)"))["files"]; \
	print(" ".join(dict.fromkeys(f for pattern in files for f in sorted(glob.glob(pattern)))))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))')

include tools/tools.mk
include scripts/checks.mk

# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all synth floorplan global_place spares place cts route eco finish views pictures picture equiv early check-floorplan ci ci-functional ci-change \
        ci-q512 ci-q512-place ci-flow signoff bench model clean-flow FORCE

# make alone builds the released layouts of both blocks from the RTL, the
# derivative in a make call of its own.
all: finish
ifeq ($(BLOCK),lecco_prx)
all: derivative
endif

.PHONY: derivative final start
derivative:
	env -u CORE_PERIOD $(MAKE) --no-print-directory BLOCK=lecco_prx_q512 finish

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates: the
# stamp holds a digest of the inputs and is rewritten only when it differs.
# $(call stamp,FILE,INPUT FILES,SETTINGS TEXT)
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/setup.tcl $(sort flow/settings.tcl flow/$(FLOW_SETTINGS)) $(SDC_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(HDR_WINDOW_BYTES) $(TOP) $(FLOW_PERIOD) \
		$(RTL_DEFINES) $(SRAM_MASTERS) $(KEY_READ_CYCLES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: HDR_WINDOW_BYTES=$(HDR_WINDOW_BYTES)"
	@CORE_PERIOD=$(FLOW_PERIOD) $(call run_synthesis,$(SYNTH_DIR),$(FUNC_SDC))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(call layout_stage,STAGE,PREVIOUS OUTPUT,SCRIPTS)
define layout_stage
$(PNR_DIR)/$(1).sha256: $(2) FORCE
	$$(call stamp,$$@,$(2) $(3) $(FLOW_COMMON) tools/tools.mk,$(TOP) $(FLOW_PERIOD) $(KEY_READ_CYCLES))

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).sha256
	@mkdir -p $(PNR_DIR)
	@echo "layout: $(1)"
	@CORE_PERIOD=$(FLOW_PERIOD) $$(call run_layout,$(1))
endef

# A make call that reads a finished layout in another folder (the ECO's views
# and checks) or as it stands (the failing runs of the view checks) sets
# LAYOUT_FROZEN, so that no stage can be rebuilt there.
ifndef LAYOUT_FROZEN
$(eval $(call layout_stage,floorplan,$(NETLIST),flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl))
$(eval $(call layout_stage,global_place,$(PNR_DIR)/floorplan.def,flow/global_place.tcl))
$(eval $(call layout_stage,spares,$(PNR_DIR)/global_place.def,flow/spares.tcl))
$(eval $(call layout_stage,place,$(PNR_DIR)/spares.def,flow/place.tcl flow/scan.tcl))
$(eval $(call layout_stage,cts,$(PNR_DIR)/place.def,flow/cts.tcl))
$(eval $(call layout_stage,route,$(PNR_DIR)/cts.def,flow/route.tcl))
$(eval $(call layout_stage,eco,$(PNR_DIR)/route.def,flow/eco.tcl))
$(eval $(call layout_stage,finish,$(PNR_DIR)/eco.def,flow/finish.tcl))
endif

floorplan: $(PNR_DIR)/floorplan.def
global_place: $(PNR_DIR)/global_place.def
spares:    $(PNR_DIR)/spares.def
place:     $(PNR_DIR)/place.def
cts:       $(PNR_DIR)/cts.def
route:     $(PNR_DIR)/route.def
eco:       $(PNR_DIR)/eco.def
finish:    $(PNR_DIR)/$(TOP).gds

# ------------------------------------------------------------------------------
# Metal-only change on release 3.1's layouts
# ------------------------------------------------------------------------------

# The start is release 3.1's routed layout of each block, built from its
# commit in a worktree at the thread count that its release run used, and
# checked against the DEF and GDS digests recorded for it. A different start
# stops the build, since its masks are not the ones being changed. Make
# variables of this call stay out of the worktree's own make.
START_COMMIT  := 5b886fc
START_THREADS := 8
START_TREE    := build/start/$(START_COMMIT)
START_DIGESTS := flow/changes/start.digests
START_PNR     := $(START_TREE)/$(BUILD)/pnr
START_ENV     := env -u CORE_PERIOD -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u BLOCK -u KEY_READ_CYCLES \
                 -u PORT_REFERENCE_PINS -u FLOW_SETTINGS -u THREADS -u HDR_WINDOW_BYTES -u LAYOUT_FROZEN \
                 -u PNR_DIR -u CHANGE_LIST

FINAL_DIR     ?= $(BUILD)/final
CHANGE_LIST   := flow/changes/$(TOP).tsv

start: $(START_TREE).checked

$(START_TREE).checked: FORCE
	@mkdir -p $(dir $(START_TREE))
	@if ! git -C $(START_TREE) rev-parse --verify -q HEAD > /dev/null 2>&1 || \
	    [ "$$(git -C $(START_TREE) rev-parse HEAD)" != "$$(git rev-parse $(START_COMMIT)^{commit})" ]; then \
	    rm -rf $(START_TREE); git worktree prune; \
	    git worktree add --detach $(START_TREE) $(START_COMMIT); \
	fi
	@echo "start: release 3.1's layouts from $(START_COMMIT) at $(START_THREADS) threads"
	@$(START_ENV) $(MAKE) -C $(START_TREE) all THREADS=$(START_THREADS) > $(START_TREE).log 2>&1 \
	    || { tail -30 $(START_TREE).log; exit 1; }
	@cd $(START_TREE) && { sha256sum build/pnr/finish.def build/q512/pnr/finish.def; \
	    python3 $(CURDIR)/scripts/gds_digest.py build/pnr/lecco_prx.gds build/q512/pnr/lecco_prx_q512.gds; } \
	    > $(CURDIR)/$@.new
	@if ! grep -v "^#" $(START_DIGESTS) | diff - $@.new; then \
	    echo "start: the layouts built from $(START_COMMIT) differ from the recorded ones"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "start: DEF and GDS digests of both blocks as recorded"

# The checks of the placed and clocked design read the start's databases,
# whose cells the change keeps in place.
$(FINAL_DIR)/start.def: $(START_TREE).checked
	@mkdir -p $(FINAL_DIR)
	cp $(START_PNR)/finish.def $@
	cp $(START_PNR)/$(TOP).gds $(FINAL_DIR)/start.gds
	cp $(START_PNR)/place.def $(START_PNR)/place.odb $(START_PNR)/place.log $(START_PNR)/cts.odb $(FINAL_DIR)/

# The change stage: the list applied to the start, the changed nets routed
# with every other net held, their wiring spliced into the start's DEF, and
# the database, netlists and parasitics of the result.
$(FINAL_DIR)/metal_change.sha256: $(FINAL_DIR)/start.def FORCE
	$(call stamp,$@,$< $(CHANGE_LIST) flow/metal_change.tcl flow/metal_change_final.tcl flow/splice_def.py \
		$(FLOW_COMMON) tools/tools.mk,$(TOP) $(FLOW_PERIOD) $(KEY_READ_CYCLES))

$(FINAL_DIR)/finish.def: $(FINAL_DIR)/metal_change.sha256
	@echo "layout: metal_change"
	@CORE_PERIOD=$(FLOW_PERIOD) $(call run_script,flow/metal_change.tcl,$(FINAL_DIR)/metal_change.log, \
		PNR_DIR=$(FINAL_DIR) START_DEF=$(FINAL_DIR)/start.def CHANGE_LIST=$(CHANGE_LIST))
	@python3 flow/splice_def.py $(FINAL_DIR)/start.def $(FINAL_DIR)/metal_change.routed.def \
		$(FINAL_DIR)/metal_change.nets $(FINAL_DIR)/finish.def.new
	@CORE_PERIOD=$(FLOW_PERIOD) $(call run_script,flow/metal_change_final.tcl,$(FINAL_DIR)/metal_change_final.log, \
		PNR_DIR=$(FINAL_DIR) LAYOUT_DEF=$(FINAL_DIR)/finish.def.new)
	@mv $(FINAL_DIR)/finish.def.new $@
	@cat $(FINAL_DIR)/metal_change.pins.rpt

final: $(FINAL_DIR)/$(TOP).gds

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(SRAM_MASTERS),$(PDK_SRAM)/lef/$(macro).lef)
CELL_GDS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MASTERS),$(PDK_SRAM)/gds/$(macro).gds)

%/$(TOP).gds: %/finish.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$*/finish.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)"

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Drawn by OpenROAD, which the router has no command for. The global-route
# picture carries the congestion map.
# $(call draw,STAGE,PICTURE,MICRONS PER PIXEL)
define draw
QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) STAGE=$(1) PICTURE=$(2) RESOLUTION=$(3) \
	openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(basename $(2)).picture.log 2>&1 \
	&& test -s $(2) || { tail -20 $(basename $(2)).picture.log; exit 1; }
endef

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl flow/$(FLOW_SETTINGS)
	$(call draw,$*,$@,1.0)

# About 1,500 pixels across, small enough to go with a run record
$(PNR_DIR)/global_route.png: $(PNR_DIR)/global_route.def $(wildcard $(PNR_DIR)/congestion.rpt) flow/picture.tcl flow/$(FLOW_SETTINGS)
	$(call draw,global_route,$@,1.4)
	@echo "picture: $$(stat -c %s $@) bytes"

pictures: $(PNR_DIR)/place.png $(PNR_DIR)/global_route.png $(PNR_DIR)/finish.png

# Small picture of the routed block for the README, and the cells by unit
picture: $(VIEWS_DIR)/$(TOP).png $(VIEWS_DIR)/$(TOP)_units.png
unit-picture: $(VIEWS_DIR)/$(TOP)_units.png
.PHONY: unit-picture

$(VIEWS_DIR)/$(TOP).png: $(PNR_DIR)/finish.def flow/picture.tcl flow/$(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_DIR)
	$(call draw,finish,$@,5.0)
	@echo "picture: $$(stat -c %s $@) bytes"

$(VIEWS_DIR)/$(TOP)_units.png: $(PNR_DIR)/finish.def flow/unit_picture.py
	@mkdir -p $(VIEWS_DIR)
	@rm -f $@
	klayout -zz -r flow/unit_picture.py -rd def_file=$< -rd lefs="$(CELL_LEFS)" -rd out=$@ -rd width=2000 \
		> $(basename $@).picture.log 2>&1 && test -s $@ || { tail -20 $(basename $@).picture.log; exit 1; }
	@echo "picture: $$(stat -c %s $@) bytes"

# Changed nets and spare islands of the metal-only change, and a zoom on the
# changed wiring
change-picture: $(VIEWS_DIR)/$(TOP)_change.png
.PHONY: change-picture

$(VIEWS_DIR)/$(TOP)_change.png $(VIEWS_DIR)/$(TOP)_change_zoom.png &: $(FINAL_DIR)/finish.def $(CHANGE_LIST) \
		flow/change_picture.py
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(TOP)_change.png $(VIEWS_DIR)/$(TOP)_change_zoom.png
	klayout -zz -r flow/change_picture.py -rd def_file=$(FINAL_DIR)/finish.def -rd lefs="$(CELL_LEFS)" \
		-rd nets=$(FINAL_DIR)/metal_change.nets -rd changes=$(CHANGE_LIST) -rd out=$(VIEWS_DIR)/$(TOP)_change.png \
		-rd out2=$(VIEWS_DIR)/$(TOP)_change_zoom.png -rd width=1500 > $(VIEWS_DIR)/$(TOP)_change.picture.log 2>&1 \
		&& test -s $(VIEWS_DIR)/$(TOP)_change_zoom.png || { tail -20 $(VIEWS_DIR)/$(TOP)_change.picture.log; exit 1; }
	@echo "picture: $$(stat -c %s $(VIEWS_DIR)/$(TOP)_change.png) and $$(stat -c %s $(VIEWS_DIR)/$(TOP)_change_zoom.png) bytes"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: handoff-views check-views check-handoff-sdc handoff-sdc-references

CORNERS      := slow fast
MODES        := func shift
HANDOFF_DIR  := constraints/handoff
VIEWS_WORK   := $(PNR_DIR)/views
VIEW_SDC     := $(VIEWS_WORK)/view_func.sdc
VIEW_SPEF    := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS    := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

# Hand-off SDC of each grade: lecco_prx.func.sdc at 136.08 MHz and
# lecco_prx_155.func.sdc at 155.52 MHz, lecco_prx_q512.func.sdc for the
# derivative. Shift mode has no core period, so one file serves every grade.
# The timing models are written with the constraints of VIEW_GRADE, the
# grade that the layout closes at.
grade_name    = $(word 2,$(subst :, ,$(1)))
HANDOFF_SDC  := $(foreach grade,$(GRADES),$(call grade_name,$(grade)).func.sdc) $(TOP).shift.sdc
VIEW_FILES   := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .lane_skew.rpt) $(addprefix $(VIEWS_DIR)/,$(HANDOFF_SDC)) \
                $(VIEW_SPEF) $(VIEW_LIBS)
VIEW_ENV      = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/$(TOP).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/finish.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/%.sdc: $(HANDOFF_DIR)/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEW_SPEF) &: $(PNR_DIR)/finish.def flow/extract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: abstract and parasitics"
	@$(call run_script,flow/extract.tcl,$(VIEWS_WORK)/extract.log,$(VIEW_ENV))

$(VIEW_SDC): $(HANDOFF_DIR)/$(VIEW_GRADE).func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v set_driving_cell $< > $@

# One corner a session, so that no corner's figures leak into another's view.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_SDC) flow/views.tcl
	@echo "views: $* corner"
	@$(call run_script,flow/views.tcl,$(VIEWS_WORK)/views_$*.log,$(VIEW_ENV) CORNER=$* VIEW_SDC=$(VIEW_SDC))

# The lane table of the skew check, timed with the parasitics of each corner.
# A spread over the limit fails the views too.
$(VIEWS_DIR)/$(TOP).lane_skew.rpt: $(PNR_DIR)/finish.def $(VIEW_SPEF) scripts/lane_skew.tcl scripts/check_setup.tcl
	@echo "views: lane skew"
	@$(call run_script,scripts/lane_skew.tcl,$(VIEWS_WORK)/lane_skew.log,CHECK_DB=$(PNR_DIR)/finish.odb \
		CHECK_SPEF_SLOW=$(VIEWS_DIR)/$(TOP)_slow.spef CHECK_SPEF_FAST=$(VIEWS_DIR)/$(TOP)_fast.spef LANE_SKEW_REPORT=$@)
	@grep -h "^PASS\|^FAIL" $@

# Committed copies of the abstract and the timing models
HANDOFF_VIEWS ?= views
handoff-views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS)
	@mkdir -p $(HANDOFF_VIEWS)
	cp $^ $(HANDOFF_VIEWS)/

# ------------------------------------------------------------------------------
# Hand-off view checks
# ------------------------------------------------------------------------------

VIEW_CHECK_DIR     = $(CHECKS_DIR)/views
HANDOFF_CHECK_SDC ?= $(HANDOFF_DIR)
VIEW_MODEL_DIR    ?= $(VIEWS_DIR)
VIEW_MODELS        = $(foreach corner,$(CORNERS),$(VIEW_MODEL_DIR)/$(TOP)_$(corner).lib)

# $(call time_view,RESULTS,ENVIRONMENT): one timing session of the block or
# of its model, whose slacks go to RESULTS.
define time_view
@mkdir -p $(dir $(1))
@$(call run_script,scripts/view_timing.tcl,$(basename $(1)).log,$(VIEW_ENV) CHECK_DB=$(PNR_DIR)/finish.odb \
	VIEW_RESULTS=$(1) $(2))
endef

head_of   = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

# Each timing model against the routed block timed in full at its corner,
# with the constraints that the models are written from (bare) and with the
# hand-off constraints and their driving cells (driven). Both count the
# budgets from the clock ports, because the model has no register to refer to.
VIEW_CHECK_SDC = $(if $(filter bare,$(call head_of,$(1))),$(VIEW_SDC),$(HANDOFF_DIR)/$(VIEW_GRADE).func.sdc)
VIEW_CHECKS   := $(foreach environment,bare driven,$(foreach corner,$(CORNERS),$(environment)_$(corner)))

$(VIEW_CHECK_DIR)/block_%.tsv: $(PNR_DIR)/finish.def $(VIEW_SPEF) $(VIEW_SDC) $(HANDOFF_DIR)/$(VIEW_GRADE).func.sdc \
                               scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=$(call VIEW_CHECK_SDC,$*) VIEW_PLAIN=1)

$(VIEW_CHECK_DIR)/model_%.tsv: $(VIEW_MODELS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEW_SDC) \
                               $(HANDOFF_DIR)/$(VIEW_GRADE).func.sdc scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=$(call VIEW_CHECK_SDC,$*) VIEW_PLAIN=1 \
		VIEW_MODEL=$(VIEW_MODEL_DIR)/$(TOP)_$(call corner_of,$*).lib)

# The resets' set_max_delay -ignore_clock_latency can't be carried by the
# model, whose arcs hold the clock insertion, so their setup side is shown but
# not judged.
check-views: $(foreach check,$(VIEW_CHECKS),$(VIEW_CHECK_DIR)/block_$(check).tsv $(VIEW_CHECK_DIR)/model_$(check).tsv)
	@python3 scripts/compare_views.py models $(VIEW_CHECK_DIR) --checks $(VIEW_CHECKS) \
		--bounded rx_rst_n core_rst_n hresetn | tee $(VIEW_CHECK_DIR)/models.rpt

# The hand-off constraints of a grade against the project's at that grade's
# core period, for each mode and corner. HANDOFF_NAME names the grade's
# hand-off files, and shift mode is compared once, with the 136.08 MHz grade.
HANDOFF_NAME   ?= $(TOP)
HANDOFF_MODES   = $(if $(filter $(TOP),$(HANDOFF_NAME)),$(MODES),func)
handoff_sdc     = $(HANDOFF_CHECK_SDC)/$(if $(filter shift,$(1)),$(TOP),$(HANDOFF_NAME)).$(1).sdc

$(VIEW_CHECK_DIR)/project_%.tsv: $(PNR_DIR)/finish.def $(VIEW_SPEF) $(SDC_FILES) $(REFERENCE_PINS) scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=constraints/lecco_prx.$(call head_of,$*).sdc \
		PORT_REFERENCES=$(PROJECT_REFERENCES))

$(VIEW_CHECK_DIR)/handoff_%.tsv: $(PNR_DIR)/finish.def $(VIEW_SPEF) $(wildcard $(HANDOFF_CHECK_SDC)/*.sdc) scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=$(call handoff_sdc,$(call head_of,$*)))

HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(foreach sdc,project handoff, \
                       $(VIEW_CHECK_DIR)/$(sdc)_$(mode)_$(corner).tsv)))

# Each grade in a make call of its own, with its core period and folder. A
# failing grade does not stop the next, and the call fails at the end.
HANDOFF_GRADES := $(GRADES)
define each_grade
failed=""; \
for grade in $(HANDOFF_GRADES); do \
    IFS=: read tag name period <<< "$$grade"; \
    $(MAKE) --no-print-directory $(1) HANDOFF_NAME=$$name CORE_PERIOD=$$period \
        VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)/$$tag || failed="$$failed $$tag"; \
done; \
if [ -n "$$failed" ]; then echo "$(1) failed for grade$$failed"; exit 1; fi
endef

check-handoff-sdc:
	@$(call each_grade,check-handoff-grade)

# The project's sessions time sign-off's constraints, with the named
# reference registers, except while the names are chosen anew: those count
# from the mean, in a folder of their own.
PROJECT_REFERENCES ?= 1

handoff-sdc-references:
	@$(MAKE) --no-print-directory handoff-sdc-references-all VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)/references PROJECT_REFERENCES=0

handoff-sdc-references-all:
	@$(call each_grade,handoff-sdc-references-grade)

.PHONY: check-handoff-grade handoff-sdc-references-grade handoff-sdc-references-all

check-handoff-grade: $(HANDOFF_SESSIONS)
	@python3 scripts/compare_views.py constraints $(VIEW_CHECK_DIR) --corners $(CORNERS) --modes $(HANDOFF_MODES) \
		--handoff $(HANDOFF_CHECK_SDC) --top $(HANDOFF_NAME) --references $(REFERENCE_PINS) | tee $(VIEW_CHECK_DIR)/constraints.rpt

# After a new layout, names in the hand-off SDC and in the project's
# reference pins the registers nearest the mean where the old ones are off,
# and in the hand-off SDC the flops that the scan ports meet. Check again
# afterwards.
handoff-sdc-references-grade: $(HANDOFF_SESSIONS)
	@python3 scripts/compare_views.py constraints $(VIEW_CHECK_DIR) --corners $(CORNERS) --modes $(HANDOFF_MODES) \
		--handoff $(HANDOFF_CHECK_SDC) --top $(HANDOFF_NAME) --references $(REFERENCE_PINS) --update \
		| sed -n '/^Reference register/,$$p'

# ------------------------------------------------------------------------------
# Exception endpoints
# ------------------------------------------------------------------------------

.PHONY: exception-endpoints

EXCEPTION_DIR ?= $(BUILD)/exceptions
EXCEPTION_DB  ?= $(PNR_DIR)/finish.def
mode_sdc       = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

# One timing session a mode, each with its own SDC. The sessions take a
# second each, so they always run.
$(EXCEPTION_DIR)/%.tsv: $(PNR_DIR)/finish.def scripts/exception_endpoints.tcl FORCE
	@mkdir -p $(EXCEPTION_DIR)
	@$(call run_script,scripts/exception_endpoints.tcl,$(EXCEPTION_DIR)/$*.log,CHECK_DB=$(EXCEPTION_DB) \
		EXCEPTION_MODE=$* EXCEPTION_SDC=$(call mode_sdc,$*) EXCEPTION_RESULTS=$@)

# Each grade in a folder of its own, at its core period
exception-endpoints:
	@for grade in $(GRADES); do \
	    IFS=: read tag name period <<< "$$grade"; \
	    echo "== core period $$period ns"; \
	    $(MAKE) --no-print-directory exception-endpoints-grade CORE_PERIOD=$$period EXCEPTION_DIR=$(EXCEPTION_DIR)/$$tag || exit 1; \
	done

.PHONY: exception-endpoints-grade
exception-endpoints-grade: $(foreach mode,$(MODES),$(EXCEPTION_DIR)/$(mode).tsv) scripts/exception_table.py
	@python3 scripts/exception_table.py $(filter %.tsv,$^) | tee $(EXCEPTION_DIR)/exception_endpoints.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/place.def
	@$(call run_script,scripts/check_floorplan.tcl,$(PNR_DIR)/check_floorplan.log)
	@grep -h "^PASS\|^FAIL\|^CHECK" $(PNR_DIR)/check_floorplan.log

equiv: $(PNR_DIR)/place.def
	@mkdir -p $(EQ_DIR)
	@$(call run_equivalence,$(EQ_DIR),$(PNR_DIR)/place.v,$(SYNTH_DIR)/hints)

early: $(PNR_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PNR_DIR)/place.def --out $(BUILD)/signoff_early

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_bench

# What every landing runs: the specification's lock, the design and its
# testbench with coverage and mutants, the same lock, design and testbench
# at the 155.52 MHz grade and of the derivative, the mutants of key flag 0
# and the check's bad input, then the flow through placement with its
# checks, the spare check and its failing runs, the equivalence proof and the
# early sign-off of the placed design, the scan flush and four-state reset
# simulations of that netlist, and the derivative's placement with its spare
# check.
CI_STEPS := ci-functional $(if $(SIGNOFF_155),ci-155) $(if $(filter lecco_prx,$(BLOCK)),ci-q512) \
            check-flag-mutants check-flag-mutants-fail \
            place check-floorplan check-spares@CHECK_STAGE=place check-spares-fail@CHECK_STAGE=place \
            equiv early check-scan@SCAN_NETLIST=$(PNR_DIR)/place.v check-xstate \
            $(if $(filter lecco_prx,$(BLOCK)),ci-q512-place)

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $${step/@/ }; then passed=$$((passed + 1)); \
	    else echo "CI: $$passed passed, 1 failed"; exit 1; fi; \
	done; \
	echo "CI: $$passed passed, 0 failed"

ci-functional:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# The derivative's lock, design and testbench
ci-q512:
	signoff run signoff/lecco_prx_q512.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci_q512

ci-q512-place:
	env -u CORE_PERIOD $(MAKE) --no-print-directory BLOCK=lecco_prx_q512 place
	env -u CORE_PERIOD $(MAKE) --no-print-directory BLOCK=lecco_prx_q512 check-spares CHECK_STAGE=place

ci-155:
	signoff run $(SIGNOFF_155) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci_155

# The metal-only change of each block, the derivative in a make call of its own
ci-change:
	$(MAKE) --no-print-directory final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only frozen --out $(BUILD)/signoff_ci_frozen
	$(MAKE) --no-print-directory $(AS_FINAL) check-spares check-spares-fail check-masks
ifeq ($(BLOCK),lecco_prx)
	$(MAKE) --no-print-directory $(AS_FINAL) check-masks-fail
	env -u CORE_PERIOD $(MAKE) --no-print-directory BLOCK=lecco_prx_q512 ci-change
endif

model:
	$(MAKE) -C model

# One layout, signed off at both grades, each with the current density of its
# own activity. Both sign-off runs follow the own checks even where one of
# them fails, and the call fails at the end if any own check failed.
OWN_CHECKS := check-floorplan check-lef check-crc-proof checks check-views check-handoff-sdc

# Release 3.2's layouts, read in FINAL_DIR, which no layout stage may rebuild
# there
AS_FINAL   := PNR_DIR=$(FINAL_DIR) LAYOUT_FROZEN=1 SPARE_CHANGE_LIST=$(CHANGE_LIST) MASK_START=$(FINAL_DIR)/start.gds

# make signoff signs off both blocks: lecco_prx at both grades, then the
# derivative in a make call of its own. Both run even where the first fails,
# and the call fails at the end if either did.
ifeq ($(BLOCK),lecco_prx)
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-block || failed=1; \
	env -u CORE_PERIOD $(MAKE) --no-print-directory BLOCK=lecco_prx_q512 signoff-block || failed=1; \
	exit $$failed
else
signoff: signoff-block
endif

.PHONY: signoff-block
signoff-block:
	$(MAKE) finish synth
	$(MAKE) views picture
	@rm -f $(BUILD)/own_checks.failed
	@for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || echo $$check >> $(BUILD)/own_checks.failed; \
	done
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full
	$(MAKE) check-current-density || echo check-current-density >> $(BUILD)/own_checks.failed
ifneq ($(SIGNOFF_155),)
	signoff run $(SIGNOFF_155) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_155
	$(MAKE) check-current-density DENSITY_RUN=$(BUILD)/signoff_155 DENSITY_REPORT=$(CHECKS_DIR)/current_density_155.rpt \
		|| echo check-current-density-155 >> $(BUILD)/own_checks.failed
endif
	$(MAKE) power-mbist || echo power-mbist >> $(BUILD)/own_checks.failed
	@if [ -s $(BUILD)/own_checks.failed ]; then echo "own checks failed: $$(tr '\n' ' ' < $(BUILD)/own_checks.failed)"; exit 1; fi
	@echo "own checks passed"

# Power and static IR drop with the memory self-test's activity, beside the
# workload's of the whole sign-off, at each grade
.PHONY: power-mbist
power-mbist:
	signoff run $(basename $(SIGNOFF_CONFIG))_mbist.toml -j $(THREADS) --only power,ir --out $(BUILD)/signoff_mbist
ifneq ($(SIGNOFF_155),)
	signoff run $(basename $(SIGNOFF_155))_mbist.toml -j $(THREADS) --only power,ir --out $(BUILD)/signoff_mbist_155
endif

# The own checks' failing runs on the released layout
.PHONY: bad-inputs
bad-inputs:
	@failed=0; \
	$(MAKE) --no-print-directory check-own-fail || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Releases rebuilt by commit
# ------------------------------------------------------------------------------

# A clone holds no tags, so a release is named by its commit (release 1.0
# e7193a6, release 1.1 174de6b). The commit is checked out in a git worktree
# of its own under build/, and that release's own make signoff runs there,
# with the thread count pinned so that its layouts repeat. The digests of the
# routed DEF and the GDS of every block it builds, the GDS without the
# stream's dates, go to digests.txt beside it. No lock lies beside the
# worktree, so the lock check there has nothing to compare.
.PHONY: release-rebuild

RELEASE_DIR = $(BUILD)/releases/$(COMMIT)

release-rebuild:
	@test -n "$(COMMIT)" || { echo "release-rebuild: name the release's commit, COMMIT=..."; exit 1; }
	@git cat-file -e $(COMMIT)^{commit} || { echo "release-rebuild: no commit $(COMMIT)"; exit 1; }
	@if [ -d $(RELEASE_DIR) ]; then git worktree remove --force $(RELEASE_DIR); fi
	@git worktree prune
	git worktree add --detach $(RELEASE_DIR) $(COMMIT)
	env -u CORE_PERIOD -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(RELEASE_DIR) signoff THREADS=$(THREADS) \
		2>&1 | tee $(RELEASE_DIR).log
	@cd $(RELEASE_DIR) && { \
		sha256sum $$(find build \( -path build/start -o -path build/releases \) -prune -o -name finish.def -print | sort); \
		python3 $(CURDIR)/scripts/gds_digest.py $$(find build \( -path build/start -o -path build/releases \) -prune \
			-o -path '*/pnr/lecco_prx*.gds' -print -o -path '*/final/lecco_prx*.gds' -print | sort); } \
		| tee ../$(COMMIT).digests.txt

clean-flow:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQ_DIR)

FORCE:
