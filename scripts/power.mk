# power breakdown tables of the sign-off runs, and the figures check that must refuse a report that does not add up

.PHONY: power-tables power-breakdown-bad power-windows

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

# power in the workload's active window and after it, at both levels, each run with its own folder
POWER_WINDOWS := ddc_chan-active ddc_chan-idle ddc_top-active ddc_top-idle

power-windows:
	mkdir -p $(POWER_TABLES)
	for window in $(POWER_WINDOWS); do \
		taskset -c $(CPUS) signoff run signoff/$$window.toml --only power -j $(THREADS) --out build/signoff/$$window \
			> build/signoff/$$window.log 2>&1; tail -n 1 build/signoff/$$window.log; \
		grep -q "^PASS  power" build/signoff/$$window.log || exit 1; \
	done
	$(PYTHON) scripts/power_breakdown.py build/signoff/ddc_chan-active --netlist $(CHAN)/6_final.v > $(POWER_TABLES)/ddc_chan-active.rst
	$(PYTHON) scripts/power_breakdown.py build/signoff/ddc_chan-idle --netlist $(CHAN)/6_final.v > $(POWER_TABLES)/ddc_chan-idle.rst
	$(PYTHON) scripts/power_breakdown.py build/signoff/ddc_top-active --netlist $(TOP)/6_1_eco.v \
		--partition-report build/signoff/ddc_chan-active/report.json > $(POWER_TABLES)/ddc_top-active.rst
	$(PYTHON) scripts/power_breakdown.py build/signoff/ddc_top-idle --netlist $(TOP)/6_1_eco.v \
		--partition-report build/signoff/ddc_chan-idle/report.json > $(POWER_TABLES)/ddc_top-idle.rst
