# cell counts of both levels at one pixel lane, beside the committed two, for the sizing record in runs/
LANES1 := build/lanes1

.PHONY: lanes-count

lanes-count: $(LANES1)/ddc_chan/cells.json $(LANES1)/ddc_top/cells.json
	$(PYTHON) -c "import json; [print(n, json.load(open('$(LANES1)/' + n + '/cells.json'))['logic_cells']) for n in ('ddc_chan', 'ddc_top')]"

# the lane count is the default of each level's LANES parameter, so a copy of the RTL carries the other value
$(LANES1)/rtl.stamp: $(TOP_RTL)
	mkdir -p $(LANES1)/rtl
	cp $(TOP_RTL) $(LANES1)/rtl/
	sed -i -E 's/(parameter int LANES = )2/\11/' $(LANES1)/rtl/ddc_top.sv $(LANES1)/rtl/ddc_chan.sv
	touch $@

$(LANES1)/ddc_chan/cells.json: $(LANES1)/rtl.stamp constraints/ddc_chan.func.sdc tools/synth.tcl
	$(call synthesize,ddc_chan,$(LANES1)/ddc_chan/synth.v,constraints/ddc_chan.func.sdc,$(addprefix $(LANES1)/,$(CHAN_RTL)),$(CHAN_SRAMS),,,)
	$(PYTHON) scripts/netlist_cells.py $(LANES1)/ddc_chan/synth.v --top ddc_chan $(call lefs_of,$(CHAN_SRAMS)) -o $@

$(LANES1)/ddc_top/cells.json: $(LANES1)/rtl.stamp constraints/ddc_top.func.sdc tools/synth.tcl
	$(call synthesize,ddc_top,$(LANES1)/ddc_top/synth.v,constraints/ddc_top.func.sdc,$(addprefix $(LANES1)/,$(TOP_RTL)),$(TOP_SRAMS),ddc_chan,,)
	$(PYTHON) scripts/netlist_cells.py $(LANES1)/ddc_top/synth.v --top ddc_top $(call lefs_of,$(TOP_SRAMS)) -o $@
