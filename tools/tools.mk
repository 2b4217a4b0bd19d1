# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# SIMULATION
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_THREADS := 3

# $(call sim_check,TOP,FILE LISTS) runs a self-checking testbench in four states, with the cell models' timing off
# and the SRAM models' functional view.
sim_check = $(SIM_RUN) -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    --top $(1) $(addprefix -f ,$(2))

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

TOOL_INPUTS := tools/tools.mk $(SYNTH_SCRIPT)

# PRESENCE
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad verilator yosys

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOL_COMMANDS)"
