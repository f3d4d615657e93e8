# synthesis, layout and equivalence commands; the rest of the flow names only these variables

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 8
CPUS ?= 0-7

CELL_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Synthesis avoids the clock gate without a test enable, the scan flops (swapped in after the
# floorplan), latches, three-state drivers and the cells that the platform bars.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* \
                 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*

# $(call synthesize,TOP,NETLIST,SDC,FILES,SRAMS,BLACKBOXES,BLOCK_LIBS,BLOCK_LEFS,RESET_CLOCKS)
synthesize = mkdir -p $(dir $(2)) && env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(5),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(7)" \
	SYNTH_MACRO_LEFS="$(foreach m,$(5),$(SRAM_DIR)/lef/$(m).lef) $(8)" SYNTH_BLACKBOX="$(6)" \
	SYNTH_CELL_LIB="$(CELL_LIB_SLOW)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TECH_LEF="$(TECH_LEF)" SYNTH_CELL_LEF="$(CELL_LEF)" \
	SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_RESET_CLOCKS="$(9)" SYNTH_THREADS=$(THREADS) \
	taskset -c $(CPUS) gatesyn tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
	|| { tail -20 $(dir $(2))synth.log; exit 1; }

# Unit checks build one module for area alone, without constraints. The latch cells are freed so that a latch
# reaches the netlist, where the check names it, and a read of an undriven signal or an open input fails the run.
UNIT_DONT_USE = $(filter-out sg13g2_dl*,$(SYNTH_DONT_USE)) sg13g2_dlygate*

# $(call synthesize_unit,TOP,NETLIST,FILES,SRAMS,BLACKBOXES,PARAMETERS)
synthesize_unit = mkdir -p $(dir $(2)) && taskset -c $(CPUS) gatesyn --top $(1) --threads $(THREADS) --no-loops \
	--lib $(CELL_LIB_SLOW) $(foreach m,$(4),--lib $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach m,$(4),--lef $(SRAM_DIR)/lef/$(m).lef) \
	$(foreach cell,$(UNIT_DONT_USE),--dont-use '$(cell)') $(foreach box,$(5),--blackbox $(box)) \
	$(foreach value,$(6),-G $(value)) --stat $(basename $(2)).stat -o $(2) $(3) > $(basename $(2)).log 2>&1 \
	|| { tail -20 $(basename $(2)).log; exit 1; }; \
	if grep -E '^Warning: \[WIR-00[14]\]' $(basename $(2)).log; then exit 1; fi

# layout scripts run in the router's shell, which takes OpenROAD's Tcl
# $(call layout,SCRIPT,LOG)
layout = taskset -c $(CPUS) laypnr -exit $(1) > $(2) 2>&1 || { grep -E "Error|ERROR" $(2) | head; tail -20 $(2); exit 1; }

# the router's check of the wiring by metal alone, sourced by the layout scripts that need it
WIRING_CHECK := tools/wiring_check.tcl

# $(call equivalence,LEVEL,NETLIST,FOLDER)
equivalence = tools/equiv.sh $(1) $(2) $(3)

# testbenches in the simulator, from the repository root, with the kit's cell and SRAM models; a failed
# assertion or $error gives a non-zero exit
# $(call simulate,LOG,TOP,FILES AND PLUSARGS)
simulate = CPUS=$(CPUS) SIM_THREADS=$(THREADS) tools/simulate.sh $(1) $(2) $(3)
