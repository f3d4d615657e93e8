# power breakdown tables of the sign-off runs, and the figures check that must refuse a report that does not add up

.PHONY: power-tables power-breakdown-bad

POWER_TABLES := $(OWN)/power

power-tables:
	mkdir -p $(POWER_TABLES)
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_CHAN_OUT) > $(POWER_TABLES)/ddc_chan.rst
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_TOP_OUT) --partition-report $(SIGNOFF_CHAN_OUT)/report.json \
		> $(POWER_TABLES)/ddc_top.rst

# a report whose sequential and total power lie 0.1 mW above its cells' sum
power-breakdown-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/power_breakdown.py tests/cases/power_bad > $(OWN)/power_bad.log 2>&1
	grep -q "^standard cells sum to 0.4000 mW, report.json's clock, sequential, combinational and pad power to 0.5000 mW$$" \
		$(OWN)/power_bad.log || { cat $(OWN)/power_bad.log; exit 1; }
