# ------------------------------------------------------------------------------
# Makefile : lecco_prx from RTL to GDS and sign-off
# ------------------------------------------------------------------------------

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
TOP             := lecco_prx
DESIGN_JSON     ?= design.json
HDR_WINDOW_BYTES ?= 64
SRAM_MASTERS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

BUILD           := build
SYNTH_DIR       ?= $(BUILD)/synth
PNR_DIR         ?= $(BUILD)/pnr
EQ_DIR          ?= $(BUILD)/equiv
VIEWS_DIR       ?= $(BUILD)/views
NETLIST         := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC        := constraints/$(TOP).func.sdc
SHIFT_SDC       := constraints/$(TOP).shift.sdc
FLOW_SDC        := constraints/$(TOP).flow.sdc
SDC_FILES       := $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG  := signoff/$(TOP).toml

empty           :=
comma           := ,
space           := $(empty) $(empty)

RTL_FILES := $(shell python3 -c 'import glob, json, sys; \
	files = json.load(open("$(DESIGN_JSON)"))["files"]; \
	print(" ".join(dict.fromkeys(f for pattern in files for f in sorted(glob.glob(pattern)))))')

include tools/tools.mk
include scripts/checks.mk

# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all synth floorplan place cts route eco finish views pictures picture equiv early check-floorplan ci ci-functional \
        ci-flow signoff bench model clean-flow FORCE

all: finish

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

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(HDR_WINDOW_BYTES) $(TOP))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: HDR_WINDOW_BYTES=$(HDR_WINDOW_BYTES)"
	@$(call run_synthesis,$(SYNTH_DIR),$(FUNC_SDC))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(call layout_stage,STAGE,PREVIOUS OUTPUT,SCRIPTS)
define layout_stage
$(PNR_DIR)/$(1).sha256: $(2) FORCE
	$$(call stamp,$$@,$(2) $(3) $(FLOW_COMMON) tools/tools.mk,$(TOP))

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).sha256
	@mkdir -p $(PNR_DIR)
	@echo "layout: $(1)"
	@$$(call run_layout,$(1))
endef

# A make call that reads a finished layout in another folder (the ECO's views
# and checks) sets LAYOUT_FROZEN, so that no stage can be rebuilt there.
ifndef LAYOUT_FROZEN
$(eval $(call layout_stage,floorplan,$(NETLIST),flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl))
$(eval $(call layout_stage,place,$(PNR_DIR)/floorplan.def,flow/place.tcl flow/scan.tcl))
$(eval $(call layout_stage,cts,$(PNR_DIR)/place.def,flow/cts.tcl))
$(eval $(call layout_stage,route,$(PNR_DIR)/cts.def,flow/route.tcl))
$(eval $(call layout_stage,eco,$(PNR_DIR)/route.def,flow/eco.tcl))
$(eval $(call layout_stage,finish,$(PNR_DIR)/eco.def,flow/finish.tcl))
endif

floorplan: $(PNR_DIR)/floorplan.def
place:     $(PNR_DIR)/place.def
cts:       $(PNR_DIR)/cts.def
route:     $(PNR_DIR)/route.def
eco:       $(PNR_DIR)/eco.def
finish:    $(PNR_DIR)/$(TOP).gds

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

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl flow/settings.tcl
	$(call draw,$*,$@,1.0)

# About 1,500 pixels across, small enough to go with a run record
$(PNR_DIR)/global_route.png: $(PNR_DIR)/global_route.def $(wildcard $(PNR_DIR)/congestion.rpt) flow/picture.tcl flow/settings.tcl
	$(call draw,global_route,$@,1.4)
	@echo "picture: $$(stat -c %s $@) bytes"

pictures: $(PNR_DIR)/place.png $(PNR_DIR)/global_route.png $(PNR_DIR)/finish.png

# Small picture of the routed block for the README, and the cells by unit
picture: $(VIEWS_DIR)/$(TOP).png $(VIEWS_DIR)/$(TOP)_units.png
unit-picture: $(VIEWS_DIR)/$(TOP)_units.png
.PHONY: unit-picture

$(VIEWS_DIR)/$(TOP).png: $(PNR_DIR)/finish.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call draw,finish,$@,5.0)
	@echo "picture: $$(stat -c %s $@) bytes"

$(VIEWS_DIR)/$(TOP)_units.png: $(PNR_DIR)/finish.def flow/unit_picture.py
	@mkdir -p $(VIEWS_DIR)
	@rm -f $@
	klayout -zz -r flow/unit_picture.py -rd def_file=$< -rd lefs="$(CELL_LEFS)" -rd out=$@ -rd width=2000 \
		> $(basename $@).picture.log 2>&1 && test -s $@ || { tail -20 $(basename $@).picture.log; exit 1; }
	@echo "picture: $$(stat -c %s $@) bytes"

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
VIEW_FILES   := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v $(foreach mode,$(MODES),.$(mode).sdc) .lane_skew.rpt) \
                $(VIEW_SPEF) $(VIEW_LIBS)
VIEW_ENV      = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/$(TOP).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/finish.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).%.sdc: $(HANDOFF_DIR)/$(TOP).%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEW_SPEF) &: $(PNR_DIR)/finish.def flow/extract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: abstract and parasitics"
	@$(call run_script,flow/extract.tcl,$(VIEWS_WORK)/extract.log,$(VIEW_ENV))

$(VIEW_SDC): $(HANDOFF_DIR)/$(TOP).func.sdc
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
VIEW_CHECK_SDC = $(if $(filter bare,$(call head_of,$(1))),$(VIEW_SDC),$(HANDOFF_DIR)/$(TOP).func.sdc)
VIEW_CHECKS   := $(foreach environment,bare driven,$(foreach corner,$(CORNERS),$(environment)_$(corner)))

$(VIEW_CHECK_DIR)/block_%.tsv: $(PNR_DIR)/finish.def $(VIEW_SPEF) $(VIEW_SDC) $(HANDOFF_DIR)/$(TOP).func.sdc \
                               scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=$(call VIEW_CHECK_SDC,$*) VIEW_PLAIN=1)

$(VIEW_CHECK_DIR)/model_%.tsv: $(VIEW_MODELS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEW_SDC) \
                               $(HANDOFF_DIR)/$(TOP).func.sdc scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=$(call VIEW_CHECK_SDC,$*) VIEW_PLAIN=1 \
		VIEW_MODEL=$(VIEW_MODEL_DIR)/$(TOP)_$(call corner_of,$*).lib)

# The resets' set_max_delay -ignore_clock_latency can't be carried by the
# model, whose arcs hold the clock insertion, so their setup side is shown but
# not judged.
check-views: $(foreach check,$(VIEW_CHECKS),$(VIEW_CHECK_DIR)/block_$(check).tsv $(VIEW_CHECK_DIR)/model_$(check).tsv)
	@python3 scripts/compare_views.py models $(VIEW_CHECK_DIR) --checks $(VIEW_CHECKS) \
		--bounded rx_rst_n core_rst_n hresetn | tee $(VIEW_CHECK_DIR)/models.rpt

# The hand-off constraints against the project's, for each mode and corner
$(VIEW_CHECK_DIR)/project_%.tsv: $(PNR_DIR)/finish.def $(VIEW_SPEF) $(SDC_FILES) scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=constraints/$(TOP).$(call head_of,$*).sdc)

$(VIEW_CHECK_DIR)/handoff_%.tsv: $(PNR_DIR)/finish.def $(VIEW_SPEF) $(wildcard $(HANDOFF_CHECK_SDC)/*.sdc) scripts/view_timing.tcl
	$(call time_view,$@,VIEW_CORNER=$(call corner_of,$*) VIEW_SDC=$(HANDOFF_CHECK_SDC)/$(TOP).$(call head_of,$*).sdc)

HANDOFF_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(foreach sdc,project handoff, \
                        $(VIEW_CHECK_DIR)/$(sdc)_$(mode)_$(corner).tsv)))

check-handoff-sdc: $(HANDOFF_SESSIONS)
	@python3 scripts/compare_views.py constraints $(VIEW_CHECK_DIR) --corners $(CORNERS) --modes $(MODES) \
		--handoff $(HANDOFF_CHECK_SDC) | tee $(VIEW_CHECK_DIR)/constraints.rpt

# After a new layout, names the registers nearest the mean in the hand-off
# SDC where check-handoff-sdc finds the old ones off. Check again afterwards.
handoff-sdc-references: $(HANDOFF_SESSIONS)
	@python3 scripts/compare_views.py constraints $(VIEW_CHECK_DIR) --corners $(CORNERS) --modes $(MODES) \
		--handoff $(HANDOFF_CHECK_SDC) --update | sed -n '/^Reference register/,$$p'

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

exception-endpoints: $(foreach mode,$(MODES),$(EXCEPTION_DIR)/$(mode).tsv) scripts/exception_table.py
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
# on the ECO's patched copy, then the flow through global placement with its
# checks, the equivalence proof and the early sign-off of the placed design,
# and the scan flush and four-state reset simulations of that netlist.
CI_STEPS := ci-functional ci-eco place check-floorplan equiv early \
            check-scan@SCAN_NETLIST=$(PNR_DIR)/place.v check-xstate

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

model:
	$(MAKE) -C model

# Release 1.0 and its sign-off, then the ECO of release 1.1 and its own
signoff:
	$(MAKE) finish views picture check-floorplan
	$(MAKE) checks check-views check-handoff-sdc
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full
	$(MAKE) check-current-density
	$(MAKE) eco-signoff

# ------------------------------------------------------------------------------
# Release 1.1: the IPv4 fragment flag, as a functional ECO on release 1.0
# ------------------------------------------------------------------------------

# Release 1.0's sources stay as they are. The patches in eco/ are applied to
# a copy in the build folder, which the ECO's synthesis, testbench and
# sign-off configuration read. The copy is made again whenever a source or a
# patch changes.
ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO_BUILD)/design.json
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_PNR      := $(ECO_BUILD)/pnr
ECO_VIEWS    := $(ECO_BUILD)/views
ECO_CONFIG   := signoff/$(TOP)_eco.toml

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(wildcard rtl/* tb/*) $(ECO_PATCHES) scripts/eco_design.py design.json,eco)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py design.json $(ECO_SRC) > $@.new && mv $@.new $@

# Synthesis of the patched RTL, the source of the ECO's new logic and the
# reference of its equivalence check
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH) $(ECO_SYNTH)/$(TOP).v

# The ECO's stages: the patch from the two syntheses and release 1.0's
# routed netlist, then the insertion with its routing, a repair round, and
# fill and outputs as in release 1.0.
ECO_LIBERTY := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
ECO_ENV      = PNR_DIR=$(ECO_PNR) RELEASE_DB=$(PNR_DIR)/finish.odb RELEASE_SPEF=$(PNR_DIR)/$(TOP).spef \
               ECO_PATCH=$(ECO_PNR)/patch.tcl ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK)

.PHONY: eco-patch eco-layout

ifndef LAYOUT_FROZEN
eco-patch: eco-synth $(PNR_DIR)/finish.def
	@mkdir -p $(ECO_PNR)
	@python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_SYNTH)/$(TOP).v --layout $(PNR_DIR)/finish.v \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_PNR)/patch.tcl.new --report $(ECO_PNR)/patch.txt
	@if cmp -s $(ECO_PNR)/patch.tcl.new $(ECO_PNR)/patch.tcl; then rm $(ECO_PNR)/patch.tcl.new; \
	 else mv $(ECO_PNR)/patch.tcl.new $(ECO_PNR)/patch.tcl; fi

$(ECO_PNR)/insert.sha256: eco-patch
	$(call stamp,$@,$(ECO_PNR)/patch.tcl $(PNR_DIR)/finish.def flow/eco_fragment.tcl flow/scan.tcl $(FLOW_COMMON) tools/tools.mk,insert)

$(ECO_PNR)/insert.def: $(ECO_PNR)/insert.sha256
	@echo "layout: ECO insert"
	@$(call run_script,flow/eco_fragment.tcl,$(ECO_PNR)/insert.log,$(ECO_ENV) ECO_STEP=insert)

$(ECO_PNR)/eco.sha256: $(ECO_PNR)/insert.def FORCE
	$(call stamp,$@,$(ECO_PNR)/insert.def flow/eco_fragment.tcl $(ECO_REPAIR_HOOK) $(FLOW_COMMON) tools/tools.mk,repair)

$(ECO_PNR)/eco.def: $(ECO_PNR)/eco.sha256
	@echo "layout: ECO repair"
	@$(call run_script,flow/eco_fragment.tcl,$(ECO_PNR)/eco.log,$(ECO_ENV) ECO_STEP=repair)

$(ECO_PNR)/finish.sha256: $(ECO_PNR)/eco.def FORCE
	$(call stamp,$@,$(ECO_PNR)/eco.def flow/finish.tcl $(FLOW_COMMON) tools/tools.mk,finish)

$(ECO_PNR)/finish.def: $(ECO_PNR)/finish.sha256
	@echo "layout: ECO finish"
	@$(call run_script,flow/finish.tcl,$(ECO_PNR)/finish.log,PNR_DIR=$(ECO_PNR))
endif

eco-layout: $(ECO_PNR)/$(TOP).gds

# Views, pictures and the project's own checks of the ECO layout, made by the
# rules of release 1.0 on the ECO's folders. The ECO adds the count of its
# logic cells, with fill left out.
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_FROZEN=1 PNR_DIR=$(ECO_PNR) SYNTH_DIR=$(ECO_SYNTH) HANDOFF_DIR=$(ECO_HANDOFF) \
           DESIGN_JSON=$(ECO_DESIGN) VIEWS_DIR=$(ECO_VIEWS) CHECKS_DIR=$(ECO_BUILD)/checks
ECO_MAX_CELLS := 200
ECO_HANDOFF   := constraints/handoff/1.1

.PHONY: eco-views eco-checks check-eco-cells check-eco-own-fail eco-release-bench eco-handoff-views eco-handoff-sdc-references eco-signoff ci-eco

eco-views: eco-layout
	@$(ECO_MAKE) views picture
	@$(MAKE) --no-print-directory $(ECO_VIEWS)/$(TOP)_eco.png

# The added cells among release 1.0's, in a window round them
$(ECO_VIEWS)/$(TOP)_eco.png: $(ECO_PNR)/finish.def $(PNR_DIR)/finish.def flow/eco_picture.py
	@mkdir -p $(ECO_VIEWS)
	klayout -zz -r flow/eco_picture.py -rd start_def=$(PNR_DIR)/finish.def -rd final_def=$(ECO_PNR)/finish.def \
		-rd lefs="$(CELL_LEFS)" -rd out=$@ -rd width=1600 > $(basename $@).picture.log 2>&1 \
		&& test -s $@ || { tail -20 $(basename $@).picture.log; exit 1; }
	@tail -1 $(basename $@).picture.log

eco-handoff-views: eco-layout
	@$(ECO_MAKE) handoff-views HANDOFF_VIEWS=views/1.1

check-eco-cells: eco-layout
	@mkdir -p $(ECO_BUILD)/checks
	@python3 scripts/eco_cells.py $(PNR_DIR)/finish.def $(ECO_PNR)/finish.def --max-logic-added $(ECO_MAX_CELLS) \
		| tee $(ECO_BUILD)/checks/eco_cells.rpt

# Release 1.1's hand-off SDC differs from release 1.0's only in the reference
# registers, which this names again after a new ECO layout.
eco-handoff-sdc-references: eco-views
	@$(ECO_MAKE) handoff-sdc-references

# The cell count's bad input: the ECO layout with one release 1.0 cell moved
# by a site
check-eco-own-fail: eco-layout
	@mkdir -p $(FAIL_DIR)
	@$(call expect_failure,eco_cells,cells moved, \
		python3 tests/cases/eco_cells_fault.py $(ECO_PNR)/finish.def $(FAIL_DIR)/eco_moved.def && \
		python3 scripts/eco_cells.py $(PNR_DIR)/finish.def $(FAIL_DIR)/eco_moved.def --max-logic-added $(ECO_MAX_CELLS))

eco-checks: eco-views check-eco-cells
	@$(ECO_MAKE) checks check-views check-handoff-sdc

eco-signoff:
	$(MAKE) eco-checks
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco
	@$(ECO_MAKE) check-current-density DENSITY_RUN=$(BUILD)/signoff_eco

# Release 1.0's testbench on the patched RTL, with key flag 1 left out of its
# key comparison: its traffic carries fragments, which it expects to see with
# flag 1 at zero. Every run passing shows that nothing else changed.
ECO_RELEASE_BENCH := $(ECO_BUILD)/release_bench

eco-release-bench: eco-src
	@rm -rf $(ECO_RELEASE_BENCH) && mkdir -p $(ECO_RELEASE_BENCH)
	@cp -r tb $(ECO_RELEASE_BENCH)/
	@patch -s -p1 -d $(ECO_RELEASE_BENCH) --no-backup-if-mismatch < eco/checks/release_bench_flag1.patch
	@python3 -c 'import json, sys; design = json.load(open("$(ECO_DESIGN)")); \
		release = json.load(open(sys.argv[1])); \
		design["bench"] = {**release["bench"], "files": [f.replace("tb/", "$(ECO_RELEASE_BENCH)/tb/", 1) \
			for f in release["bench"]["files"]], "inc": ["$(ECO_RELEASE_BENCH)/tb"]}; \
		design["model"] = "$(ECO_RELEASE_BENCH)/" + release["model"]; \
		json.dump(design, open("$(ECO_RELEASE_BENCH)/design.json", "w"), indent=2)' design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only design,bench -D design=$(ECO_RELEASE_BENCH)/design.json \
		--out $(BUILD)/signoff_release_bench

# The patch keeps applying and its testbench keeps passing.
ci-eco: eco-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci_eco

clean-flow:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQ_DIR)

FORCE:
