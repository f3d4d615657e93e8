# clock gating of the final netlists, with a reason for every ungated group of eight bits or more

.PHONY: gating-chan gating-top gating-bad gating-tied-bad

gating-chan: $(CHAN)/6_final.def
	$(PYTHON) scripts/gating_report.py ddc_chan $(CHAN)/6_final.v flow/ungated.tsv --out $(OWN)/gating_ddc_chan.txt

gating-top: $(TOP_FINAL).def
	$(PYTHON) scripts/gating_report.py ddc_top $(TOP_FINAL).v flow/ungated.tsv --out $(OWN)/gating_ddc_top.txt

# a hand-written netlist whose 8-bit group hold_q has no clock gate and no reason must fail on that group alone
gating-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/gating_report.py gating_bad tests/cases/gating_bad/gating_bad.v tests/cases/gating_bad/ungated.tsv \
		--out $(OWN)/gating_bad.txt > $(OWN)/gating_bad.log 2>&1
	grep -q "^GATING FAIL gating_bad: 1 cause;" $(OWN)/gating_bad.log \
		&& grep -q "^ungated group hold_q (clk, 8 bits) has no reason$$" $(OWN)/gating_bad.log \
		|| { cat $(OWN)/gating_bad.log; exit 1; }

# a spare flop whose clock lies on a tie cell, with no reason given, must fail on that register alone
gating-tied-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/gating_report.py gating_tied tests/cases/gating_tied/gating_tied.v tests/cases/gating_tied/ungated.tsv \
		--out $(OWN)/gating_tied.txt > $(OWN)/gating_tied.log 2>&1
	grep -q "^GATING FAIL gating_tied: 1 cause;" $(OWN)/gating_tied.log \
		&& grep -q "^register spare_x0y0_dfrbp_1_0 (1 bit) has a tied clock and no reason$$" $(OWN)/gating_tied.log \
		|| { cat $(OWN)/gating_tied.log; exit 1; }
