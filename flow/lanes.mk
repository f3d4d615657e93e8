# cell counts of both levels at one and at two pixel lanes, from the same RTL, for the sizing record in runs/
LANES_DIR := build/lanes

.PHONY: lanes-count

lanes-count: $(foreach n,1 2,$(LANES_DIR)$(n)/ddc_chan/cells.json $(LANES_DIR)$(n)/ddc_top/cells.json)
	@for n in 1 2; do for level in ddc_chan ddc_top; do \
		$(PYTHON) -c "import json, sys; print('LANES', sys.argv[1], sys.argv[2], json.load(open(sys.argv[3]))['logic_cells'])" \
			$$n $$level $(LANES_DIR)$$n/$$level/cells.json; done; done

# the lane count is the default of each level's LANES parameter, so a copy of the RTL carries the value
lanes_rtl = mkdir -p $(LANES_DIR)$(1)/rtl && cp $(TOP_RTL) $(LANES_DIR)$(1)/rtl/ && \
	sed -i -E 's/(parameter int LANES = )2/\1$(1)/' $(LANES_DIR)$(1)/rtl/ddc_top.sv $(LANES_DIR)$(1)/rtl/ddc_chan.sv
lanes_chan = $(call synthesize,ddc_chan,$(LANES_DIR)$(1)/ddc_chan/synth.v,constraints/ddc_chan.func.sdc,$(addprefix $(LANES_DIR)$(1)/,$(CHAN_RTL)),$(CHAN_SRAMS),,,) && \
	$(PYTHON) scripts/netlist_cells.py $(LANES_DIR)$(1)/ddc_chan/synth.v --top ddc_chan $(call lefs_of,$(CHAN_SRAMS)) -o $(LANES_DIR)$(1)/ddc_chan/cells.json
lanes_top = $(call synthesize,ddc_top,$(LANES_DIR)$(1)/ddc_top/synth.v,constraints/ddc_top.func.sdc,$(addprefix $(LANES_DIR)$(1)/,$(TOP_RTL)),$(TOP_SRAMS),ddc_chan,,,$(TOP_RESET_CLOCKS)) && \
	$(PYTHON) scripts/netlist_cells.py $(LANES_DIR)$(1)/ddc_top/synth.v --top ddc_top $(call lefs_of,$(TOP_SRAMS)) -o $(LANES_DIR)$(1)/ddc_top/cells.json

lanes.files = $(TOP_RTL) constraints/ddc_chan.func.sdc constraints/ddc_top.func.sdc tools/synth.tcl scripts/netlist_cells.py \
              designs/ddc_chan.json designs/ddc_top.json
lanes.command = $(foreach n,1 2,$(call lanes_rtl,$(n)) $(call lanes_chan,$(n)) $(call lanes_top,$(n)))

$(foreach n,1 2,$(LANES_DIR)$(n)/rtl.stamp): $(LANES_DIR)%/rtl.stamp: $(STAMPS)/lanes.sha256
	$(call lanes_rtl,$*)
	touch $@

$(foreach n,1 2,$(LANES_DIR)$(n)/ddc_chan/cells.json): $(LANES_DIR)%/ddc_chan/cells.json: $(LANES_DIR)%/rtl.stamp
	$(call lanes_chan,$*)

$(foreach n,1 2,$(LANES_DIR)$(n)/ddc_top/cells.json): $(LANES_DIR)%/ddc_top/cells.json: $(LANES_DIR)%/rtl.stamp
	$(call lanes_top,$*)
