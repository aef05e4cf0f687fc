# ------------------------------------------------------------------------------
# checks.mk : the project's own checks and their failing runs
# ------------------------------------------------------------------------------

include tools/checks.mk

.PHONY: checks check-lane-skew check-clock-tree check-utilization check-spares check-spares-fail check-masks check-masks-fail check-scan \
        check-xstate check-xstate-netlist check-xstate-rtl check-current-density check-lef check-crc-proof check-own-fail power-breakdown clock-tree-report

CHECKS_DIR     ?= $(BUILD)/checks
CHECK_STAGE    ?= finish
CHECK_DB       ?= $(PNR_DIR)/$(CHECK_STAGE).odb
CHECK_SPEF     ?= $(if $(filter finish,$(CHECK_STAGE)),$(PNR_DIR)/$(TOP).spef)
CHECK_EDITS    ?=

SCAN_NETLIST   ?= $(PNR_DIR)/finish.v
SCAN_REFERENCE ?= $(SCAN_NETLIST)
SCAN_REPORT    ?= $(PNR_DIR)/place.log
XCHECK_NETLIST ?= $(NETLIST)

CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
                 sg13g2_stdcell/verilog/sg13g2_udp.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
               $(foreach macro,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

checks: check-lane-skew check-clock-tree check-utilization check-spares check-scan check-xstate

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

# The results also go to SCRIPT.rpt beside the log.
# $(call layout_check,SCRIPT,FIRST LINE OF THE RESULTS,MORE ENVIRONMENT)
define layout_check
@mkdir -p $(CHECKS_DIR)
@$(call run_check_script,scripts/$(1).tcl,$(CHECKS_DIR)/$(1).log,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_EDITS=$(CHECK_EDITS) $(3))
@sed -n '/^$(2)/,$$p' $(CHECKS_DIR)/$(1).log | tee $(CHECKS_DIR)/$(1).rpt
endef

# The lane table is timed with the hand-off views' parasitics of each corner
# (make views), as the hand-off lane skew report is, rather than with the
# flow's nominal extraction read for both corners: the views scale its
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, as sign-off
# does. Cleared, both fall back to CHECK_SPEF.
LANE_SPEF_SLOW ?= $(VIEWS_DIR)/$(TOP)_slow.spef
LANE_SPEF_FAST ?= $(VIEWS_DIR)/$(TOP)_fast.spef

check-lane-skew:
	$(call layout_check,lane_skew,lane ,CHECK_SPEF_SLOW=$(LANE_SPEF_SLOW) CHECK_SPEF_FAST=$(LANE_SPEF_FAST))

check-clock-tree:
	$(call layout_check,clock_tree,clock )

check-utilization:
	$(call layout_check,utilization,standard cells)

# On a layout that a change list rewires, the cells that it names count as
# used, and any other wired spare fails.
SPARE_CHANGE_LIST ?=

check-spares:
	$(call layout_check,spare_check,island ,CHANGE_LIST=$(SPARE_CHANGE_LIST))

# The spare check's failing runs alone, which CI runs on the placed database
check-spares-fail:
	@mkdir -p $(FAIL_DIR); \
	failed=0; \
	$(call expect_failure,spare_islands,FAIL spare_islands, \
		$(RECURSE) check-spares CHECK_EDITS=tests/cases/spare_island_faults.tcl) || failed=1; \
	$(call expect_failure,spare_ties,FAIL spare_ties, \
		$(RECURSE) check-spares CHECK_EDITS=tests/cases/spare_tie_faults.tcl) || failed=1; \
	$(call expect_failure,spare_clock,FAIL spare_clock, \
		$(RECURSE) check-spares CHECK_EDITS=tests/cases/spare_clock_faults.tcl) || failed=1; \
	$(spare_used_failure) \
	exit $$failed

# On a changed layout, a change list that leaves out the antenna diode's row
# must fail as a use that no list names.
spare_used_failure = $(if $(SPARE_CHANGE_LIST),$(call expect_failure,spare_used,FAIL spare_used, \
	grep -v antennanp $(SPARE_CHANGE_LIST) > $(FAIL_DIR)/change_list.tsv && \
	$(RECURSE) check-spares SPARE_CHANGE_LIST=$(FAIL_DIR)/change_list.tsv) || failed=1;)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# Chain lengths come from the stitching report beside the placed database,
# else from a trace of the reference netlist.
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan: $(SCAN_NETLIST) is missing"; exit 1; }
	@python3 scripts/scan_chains.py --netlist $(SCAN_REFERENCE) --out $(CHECKS_DIR)/scan/chains.f \
		$(if $(wildcard $(SCAN_REPORT)),--report $(SCAN_REPORT))
	@$(call run_simulation,scan_flush_tb,$(CELL_MODELS),$(SCAN_NETLIST) tests/scan/scan_flush_tb.sv,$(CHECKS_DIR)/scan,$(CHECKS_DIR)/scan/chains.f)
	@grep -q "^SCAN FLUSH PASS" $(CHECKS_DIR)/scan/sim.log

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

check-xstate: check-xstate-netlist check-xstate-rtl

check-xstate-netlist:
	@test -f $(XCHECK_NETLIST) || { echo "FAIL xstate: $(XCHECK_NETLIST) is missing"; exit 1; }
	@$(call run_simulation,xcheck_tb,$(CELL_MODELS),$(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv,$(CHECKS_DIR)/xcheck_netlist)
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck_netlist/sim.log

check-xstate-rtl:
	@$(call run_simulation,xcheck_tb,$(CELL_MODELS),$(RTL_FILES) tests/xcheck/xcheck_tb.sv,$(CHECKS_DIR)/xcheck_rtl)
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck_rtl/sim.log

# ------------------------------------------------------------------------------
# Current density of the supply grid
# ------------------------------------------------------------------------------

# The currents come from the IR analysis of a finished sign-off run, which
# must be of the same layout as DENSITY_DEF.
DENSITY_RUN ?= $(BUILD)/signoff_full
DENSITY_DEF ?= $(PNR_DIR)/finish.def
DENSITY_REPORT ?= $(CHECKS_DIR)/current_density.rpt

check-current-density:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/current_density.py --run $(DENSITY_RUN) --def $(DENSITY_DEF) \
		$(addprefix --lef ,$(CELL_LEFS)) --report $(DENSITY_REPORT)

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# A reading aid beside sign-off's power figure, not a check: power by class,
# unit and clock gate, from a sign-off run's power table and activity.
POWER_RUN    ?= $(BUILD)/signoff_full
POWER_REPORT ?= $(CHECKS_DIR)/power_breakdown.rpt

power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	@python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
		$(PNR_DIR)/finish.v $(POWER_REPORT)

# Loads, routed wire and edges of every clock net by level, and each clock
# gate's distance from the cells that it drives; a reading aid like the
# power breakdown.
CLOCK_TREE_REPORT ?= $(CHECKS_DIR)/clock_tree_report.rpt

clock-tree-report: $(PNR_DIR)/finish.def
	@mkdir -p $(dir $(CLOCK_TREE_REPORT))
	@python3 scripts/clock_tree_report.py $(PNR_DIR)/finish.def $(CELL_LIB_SLOW) $(CLOCK_TREE_REPORT)

# ------------------------------------------------------------------------------
# Outline and pins against a reference release
# ------------------------------------------------------------------------------

# The abstract's outline, pin shapes and pin order must equal the reference
# release's. With LEF_COMPARE=--moved the die differs, and each edge's pins
# must be the reference's moved as one group along and with their edge, as
# the pin rule places them: release 4.0 holds both blocks so against
# release 3.2's abstracts (release 1.1's and release 3.0's).
LEF_REFERENCE ?= views/1.1/$(TOP).lef
LEF_COMPARE   ?=
LEF_CANDIDATE ?= $(VIEWS_DIR)/$(TOP).lef

check-lef:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/compare_lef.py $(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_CANDIDATE) | tee $(CHECKS_DIR)/lef.rpt

# ------------------------------------------------------------------------------
# CRC update against release 1.1
# ------------------------------------------------------------------------------

# Reads release 1.1's checker from the repository's history.
CRC_SOURCE ?= rtl/lecco_crc_check.sv

check-crc-proof:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/crc_proof.py --current $(CRC_SOURCE) --work $(CHECKS_DIR)/crc_proof | tee $(CHECKS_DIR)/crc_proof.rpt

# ------------------------------------------------------------------------------
# Failing runs
# ------------------------------------------------------------------------------

FAIL_DIR = $(CHECKS_DIR)/fail

# Passes when COMMAND fails and its output holds MESSAGE.
# $(call expect_failure,NAME,MESSAGE,COMMAND)
define expect_failure
( if $(3) > $(FAIL_DIR)/$(1).out 2>&1; then \
	echo "FAIL $(1): passed on its bad input"; exit 1; fi; \
  if ! grep -qF "$(2)" $(FAIL_DIR)/$(1).out; then \
	echo "FAIL $(1): failed without '$(2)', see $(FAIL_DIR)/$(1).out"; exit 1; fi; \
  echo "PASS $(1): failed on its bad input with '$(2)'" )
endef

RECURSE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory CHECKS_DIR=$(FAIL_DIR)

# The view checks' failing runs take the routed layout and the hand-off views
# as they stand (make -o), so that an input edited since they were built can
# neither start the flow nor rewrite the good views. make passes no -o to the
# calls that a check makes for each grade, so LAYOUT_FROZEN goes along too.
AS_BUILT = LAYOUT_FROZEN=1 $(addprefix -o ,$(PNR_DIR)/finish.def $(VIEW_SDC) $(VIEW_FILES))

# Every check runs on its bad input even when an earlier one misbehaves. The
# moved capture flop is timed with placement estimates, because the extracted
# parasitics describe its old place.
check-own-fail:
	@mkdir -p $(FAIL_DIR); \
	rm -rf $(FAIL_DIR)/models $(FAIL_DIR)/handoff; \
	failed=0; \
	$(call expect_failure,lane_skew,FAIL lane_skew_slow, \
		$(RECURSE) check-lane-skew CHECK_SPEF= LANE_SPEF_SLOW= LANE_SPEF_FAST= \
		CHECK_EDITS=tests/cases/lane_skew_faults.tcl) || failed=1; \
	$(call expect_failure,clock_tree,FAIL core_clk_skew_slow, \
		$(RECURSE) check-clock-tree CHECK_EDITS=tests/cases/clock_tree_faults.tcl) || failed=1; \
	$(call expect_failure,utilization,FAIL core_utilization, \
		$(RECURSE) check-utilization CHECK_EDITS=tests/cases/utilization_faults.tcl) || failed=1; \
	$(call expect_failure,spare_islands,FAIL spare_islands, \
		$(RECURSE) check-spares CHECK_EDITS=tests/cases/spare_island_faults.tcl) || failed=1; \
	$(call expect_failure,spare_ties,FAIL spare_ties, \
		$(RECURSE) check-spares CHECK_EDITS=tests/cases/spare_tie_faults.tcl) || failed=1; \
	$(call expect_failure,spare_clock,FAIL spare_clock, \
		$(RECURSE) check-spares CHECK_EDITS=tests/cases/spare_clock_faults.tcl) || failed=1; \
	$(spare_used_failure) \
	$(call expect_failure,scan,wrong bits at scan_out, \
		python3 tests/cases/scan_fault.py $(SCAN_NETLIST) $(FAIL_DIR)/scan_fault.v && \
		$(RECURSE) check-scan SCAN_NETLIST=$(FAIL_DIR)/scan_fault.v SCAN_REFERENCE=$(SCAN_NETLIST)) || failed=1; \
	$(call expect_failure,xstate,unknown control outputs, \
		python3 tests/cases/xcheck_fault.py $(XCHECK_NETLIST) $(FAIL_DIR)/xcheck_fault.v && \
		$(RECURSE) check-xstate-netlist XCHECK_NETLIST=$(FAIL_DIR)/xcheck_fault.v) || failed=1; \
	$(call expect_failure,floorplan,CHECK FLOORPLAN FAIL, \
		( $(call run_check_script,scripts/check_floorplan.tcl,$(FAIL_DIR)/floorplan.log, \
			CHECK_DB=$(PNR_DIR)/place.odb CHECK_EDITS=tests/cases/floorplan_faults.tcl) )) || failed=1; \
	$(call expect_failure,models,FAIL models, \
		sh tests/cases/model_fault.sh $(VIEWS_DIR) $(FAIL_DIR)/model_fault $(TOP) && \
		$(RECURSE) $(AS_BUILT) check-views VIEW_MODEL_DIR=$(FAIL_DIR)/model_fault \
			VIEW_CHECK_DIR=$(FAIL_DIR)/models) || failed=1; \
	$(call expect_failure,handoff_sdc,FAIL constraints, \
		python3 tests/cases/handoff_sdc_fault.py $(HANDOFF_DIR) $(FAIL_DIR)/handoff_fault $(TOP) && \
		$(RECURSE) $(AS_BUILT) check-handoff-sdc HANDOFF_CHECK_SDC=$(FAIL_DIR)/handoff_fault \
			VIEW_CHECK_DIR=$(FAIL_DIR)/handoff) || failed=1; \
	$(call expect_failure,exceptions,reaches no endpoint, \
		$(RECURSE) $(AS_BUILT) exception-endpoints FUNC_SDC=tests/cases/exception_unmatched.sdc \
			EXCEPTION_DIR=$(FAIL_DIR)/exceptions) || failed=1; \
	$(call expect_failure,route_gate,at global route is below, \
		mkdir -p $(FAIL_DIR)/route_gate && cp $(PNR_DIR)/cts.odb $(FAIL_DIR)/route_gate/ && \
		( $(call run_check_script,flow/route.tcl,$(FAIL_DIR)/route_gate/route.log, \
			PNR_DIR=$(FAIL_DIR)/route_gate ROUTE_GATE_SLACK=5.0) )) || failed=1; \
	$(call expect_failure,crc_proof,FAIL crc_update, \
		python3 tests/cases/crc_fault.py $(CRC_SOURCE) $(FAIL_DIR)/crc_fault.sv && \
		$(RECURSE) check-crc-proof CRC_SOURCE=$(FAIL_DIR)/crc_fault.sv) || failed=1; \
	$(call expect_failure,lef,FAIL pin_shapes, \
		python3 tests/cases/lef_fault.py $(LEF_CANDIDATE) $(FAIL_DIR)/moved_pin.lef && \
		$(RECURSE) check-lef LEF_CANDIDATE=$(FAIL_DIR)/moved_pin.lef) || failed=1; \
	$(call expect_failure,current_density,FAIL VDD Via1, \
		python3 tests/cases/current_density_fault.py $(DENSITY_RUN) $(FAIL_DIR)/current_density_run && \
		$(RECURSE) check-current-density DENSITY_RUN=$(FAIL_DIR)/current_density_run) || failed=1; \
	$(call expect_failure,power_breakdown,power_breakdown: FAIL, \
		mkdir -p $(FAIL_DIR)/power_run/power && \
		python3 tests/cases/power_table_fault.py $(POWER_RUN)/power/instances.tsv $(FAIL_DIR)/power_run/power/instances.tsv && \
		ln -sfn $(abspath $(POWER_RUN))/activity $(FAIL_DIR)/power_run/activity && \
		$(RECURSE) power-breakdown POWER_RUN=$(FAIL_DIR)/power_run POWER_REPORT=$(FAIL_DIR)/power_breakdown.rpt) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "BAD INPUTS FAIL"; exit 1; fi; \
	echo "BAD INPUTS PASS"

# ------------------------------------------------------------------------------
# Mask list against release 3.1
# ------------------------------------------------------------------------------

# Release 3.2 may change Metal1 to Metal4 and Via1 to Via3 only. No GDS is
# kept in the repository, so MASK_START, release 3.1's GDS of the block, has
# no default.
MASK_START   ?=
MASK_FINAL   ?= $(PNR_DIR)/$(TOP).gds
MASK_REPORT  ?= $(CHECKS_DIR)/mask_list.rpt
MASK_THREADS ?= 4

check-masks:
	@test -n "$(MASK_START)" || { echo "FAIL masks: MASK_START is not set"; exit 1; }
	@mkdir -p $(dir $(MASK_REPORT))
	@klayout -zz -r scripts/mask_list.py -rd start=$(MASK_START) -rd final=$(MASK_FINAL) \
		-rd report=$(MASK_REPORT) -rd threads=$(MASK_THREADS)

# Passes when COMMAND passes and its output holds MESSAGE.
# $(call expect_pass,NAME,MESSAGE,COMMAND)
define expect_pass
( if ! $(3) > $(FAIL_DIR)/$(1).out 2>&1; then \
	echo "FAIL $(1): failed on its good input, see $(FAIL_DIR)/$(1).out"; exit 1; fi; \
  if ! grep -qF "$(2)" $(FAIL_DIR)/$(1).out; then \
	echo "FAIL $(1): passed without '$(2)', see $(FAIL_DIR)/$(1).out"; exit 1; fi; \
  echo "PASS $(1): passed with '$(2)'" )
endef

# The bad copies are made from MASK_START. The added Metal2 shape is a change
# that the check must let through.
MASK_FAULTS = $(FAIL_DIR)/masks

check-masks-fail:
	@test -n "$(MASK_START)" || { echo "FAIL masks: MASK_START is not set"; exit 1; }; \
	mkdir -p $(MASK_FAULTS); \
	python3 tests/cases/mask_faults.py $(MASK_START) $(MASK_FAULTS) > $(MASK_FAULTS)/faults.log 2>&1 || \
		{ cat $(MASK_FAULTS)/faults.log; echo "FAIL masks: no bad inputs"; exit 1; }; \
	failed=0; \
	$(call expect_failure,masks_moved_cell,FAIL base Activ.drawing, \
		$(RECURSE) check-masks MASK_FINAL=$(MASK_FAULTS)/moved_cell.gds \
		MASK_REPORT=$(MASK_FAULTS)/moved_cell.rpt) || failed=1; \
	$(call expect_failure,masks_metal5_wire,FAIL held Metal5.drawing, \
		$(RECURSE) check-masks MASK_FINAL=$(MASK_FAULTS)/metal5_wire.gds \
		MASK_REPORT=$(MASK_FAULTS)/metal5_wire.rpt) || failed=1; \
	$(call expect_pass,masks_metal2_shape,PASS mask_list: 1 changed layer (Metal2.drawing), \
		$(RECURSE) check-masks MASK_FINAL=$(MASK_FAULTS)/metal2_shape.gds \
		MASK_REPORT=$(MASK_FAULTS)/metal2_shape.rpt) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Mutants of key flag 0
# ------------------------------------------------------------------------------

# Every mutant of the flag 0 expression, and the RTL as it stands (none), runs
# the headers runs, which hold the flag's directed cases, on the simulator.
# FLAG_MUTANT_EXTRA=unchanged adds a mutant that changes nothing, which must
# fail the check as a survivor that the list does not name.
.PHONY: check-flag-mutants check-flag-mutants-block check-flag-mutants-fail

FLAG_MUTANT_DIR   ?= $(BUILD)/flag_mutants
FLAG_MUTANT_EXTRA ?=
FLAG_MUTANT_RUNS  ?= test=headers,seed=2 test=headers,seed=12
FLAG_MUTANTS       = none $(shell python3 tests/mutants/flag_mutants.py names $(FLAG_MUTANT_EXTRA))
FLAG_BLOCK_DIR     = $(FLAG_MUTANT_DIR)/$(TOP)

# A key macro with a model of the testbench's own takes it in place of the kit's.
FLAG_OWN_MODELS    = $(wildcard $(addprefix tb/models/,$(addsuffix .sv,$(SRAM_MASTERS))))
FLAG_MUTANT_MODELS = $(filter-out $(patsubst tb/models/%.sv,\%/%.v,$(FLAG_OWN_MODELS)),$(CELL_MODELS)) $(FLAG_OWN_MODELS)

$(FLAG_BLOCK_DIR)/%/done: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@python3 tests/mutants/flag_mutants.py write $* rtl/lecco_key_extract.sv $(@D)/lecco_key_extract.sv
	@for run in $(FLAG_MUTANT_RUNS); do \
	    mkdir -p $(@D)/$$run; \
	    { echo "+incdir+tb"; tr ',' '\n' <<< "$$run" | sed 's/^/+/'; } > $(@D)/$$run/plusargs.f; \
	    ( $(call run_simulation,lecco_prx_tb,$(FLAG_MUTANT_MODELS),$(patsubst rtl/lecco_key_extract.sv,$(@D)/lecco_key_extract.sv,$(RTL_FILES)) tb/lecco_prx_tb.sv,$(@D)/$$run,$(@D)/$$run/plusargs.f) ) \
	        > $(@D)/$$run/summary.txt 2>&1; \
	    echo $$? > $(@D)/$$run/status; \
	done
	@touch $@

check-flag-mutants-block: $(addprefix $(FLAG_BLOCK_DIR)/,$(addsuffix /done,$(FLAG_MUTANTS)))
	@echo "== flag 0 mutants of $(TOP)"
	@python3 tests/mutants/flag_mutants.py judge --survivors tests/mutants/flag_survivors.txt \
		--runs "$(FLAG_MUTANT_RUNS)" $(FLAG_BLOCK_DIR) $(FLAG_MUTANTS)

# Both blocks, the derivative in a make call of its own
ifeq ($(BLOCK),lecco_prx)
check-flag-mutants:
	@failed=0; \
	$(MAKE) --no-print-directory check-flag-mutants-block || failed=1; \
	env -u CORE_PERIOD $(MAKE) --no-print-directory BLOCK=lecco_prx_q512 check-flag-mutants-block || failed=1; \
	exit $$failed
else
check-flag-mutants: check-flag-mutants-block
endif

# The check's bad input: a mutant that changes nothing must come out as an
# unexpected survivor.
check-flag-mutants-fail:
	@mkdir -p $(FAIL_DIR)
	@$(call expect_failure,flag_mutants,unchanged survives, \
		$(RECURSE) check-flag-mutants-block FLAG_MUTANT_EXTRA=unchanged FLAG_MUTANT_DIR=$(FAIL_DIR)/flag_mutants)

