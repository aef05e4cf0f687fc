# ------------------------------------------------------------------------------
# tools.mk : tool names and command lines of the flow
# ------------------------------------------------------------------------------

THREADS        ?= 8
EQ_WALL_S      ?= 1200
PDK_LIBS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW  := $(foreach macro,$(SRAM_MASTERS),$(PDK_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr
EQUIV_TOOL     := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The block's defines and SRAM masters reach the script as RTL_DEFINES and
# SRAM_MASTERS.
# $(call run_synthesis,OUT_DIR,SDC)
define run_synthesis
RTL_DEFINES="$(RTL_DEFINES)" SRAM_MASTERS="$(SRAM_MASTERS)" $(SYNTH_TOOL) --run-record $(1)/record.json tools/synth.tcl $(1) $(TOP) $(HDR_WINDOW_BYTES) $(THREADS) $(2) $(RTL_FILES) \
	> $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call run_script,SCRIPT,LOG,ENVIRONMENT): one script in its own session.
define run_script
PNR_DIR=$(PNR_DIR) TOP=$(TOP) FLOW_SDC=$(FLOW_SDC) NETLIST=$(NETLIST) $(3) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) \
	> /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call run_layout,STAGE): one flow stage, logged beside its database.
run_layout = $(call run_script,flow/$(1).tcl,$(PNR_DIR)/$(1).log)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
# $(call run_equivalence,WORK_DIR,NETLIST,HINTS_DIR)
define run_equivalence
rm -rf $(1)/in && mkdir -p $(1)/in
$(SYNTH_TOOL) ref --top $(TOP) -G HDR_WINDOW_BYTES=$(HDR_WINDOW_BYTES) $(addprefix -D ,$(RTL_DEFINES)) --lib $(CELL_LIB_SLOW) $(addprefix --lib ,$(SRAM_LIB_SLOW)) \
	--remove-port scan_out -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1 \
	|| { tail -20 $(1)/ref.log; exit 1; }
python3 tools/eqcheck_netlist.py $(2) $(1)/in/netlist.v scan_out
cp -r $(3) $(1)/in/hints
sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	-e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW))))|" \
	tools/eqcheck.yaml.in > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; exit $$status
endef
