# ------------------------------------------------------------------------------
# checks.mk : command lines of the project's own checks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

SIMULATOR     := poppy
SIM_THREADS   ?= 1
SIM_TIMEOUT   ?= 900
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800

# $(call run_check_script,SCRIPT,LOG,ENVIRONMENT): one layout check in its own session.
define run_check_script
PNR_DIR=$(PNR_DIR) TOP=$(TOP) FLOW_SDC=$(FLOW_SDC) NETLIST=$(NETLIST) $(3) \
	timeout $(CHECK_TIMEOUT) $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit -log $(2) $(1) \
	> /dev/null 2>&1 || { status=$$?; tail -n 40 $(2) 2>/dev/null; echo "FAIL $(1): exit status $$status"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Four-state run without timing: -nospecify takes the cells' specify blocks
# out, and FUNCTIONAL selects the SRAM models' behavioural body. The block's
# defines select its top module. A time-out ends with status 124.
# $(call run_simulation,TOP,LIBRARY FILES,SOURCE FILES,RUN DIR,ARGUMENT FILES)
define run_simulation
mkdir -p $(4) && \
{ echo "-nospecify"; echo "+define+FUNCTIONAL"; $(foreach define,$(RTL_DEFINES),echo "+define+$(define)";) \
  echo "--timescale 1ns/1ps"; \
  $(foreach file,$(2),echo "-v $(file)";) $(foreach file,$(3),echo "$(file)";) } > $(4)/sources.f && \
{ timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(4)/sources.f $(addprefix -f ,$(5)) --top $(1) --seed 1 \
	--threads $(SIM_THREADS) > $(4)/sim.log 2>&1; \
  status=$$?; tail -n 14 $(4)/sim.log; \
  if [ $$status -ne 0 ]; then echo "FAIL $(1): exit status $$status"; fi; exit $$status; }
endef
