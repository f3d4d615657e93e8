# project checks beside the sign-off command: scan shift, unknown outputs after reset, flat timing

OWN := build/own
# The top's final layout (release 1.6's routed top; the metal-only change names its own) and its netlist, the
# placed one until the top is routed
TOP_FINAL ?= $(TOP)/6_1_eco
TOP_FINAL_GDS ?= $(TOP)/final.gds
TOP_NETLIST = $(firstword $(wildcard $(TOP_FINAL).v $(TOP)/6_final.v) $(TOP)/3_place.v)
XCHECK_VIEWS ?= chan-rtl chan-netlist top-rtl top-netlist top-layout

.PHONY: own-checks antenna-strict-chan antenna-strict-top floorplan-routed-chan floorplan-routed-top scan-chan scan-top scan-cut scan-misstated floorplan-chain-bad xcheck xcheck-reset flat-timing floorplan-routed budgets-table \
	antenna-strict antenna-cases pins-chan pins-top pins-check-bad pins-floorplan-bad

own-checks: gating-chan gating-top scan-chan scan-top scan-cut scan-misstated xcheck xcheck-reset flat-timing floorplan-routed floorplan-chain-bad antenna-strict \
	pins-chan pins-top

scan-chan: $(CHAN)/6_final.def
	$(PYTHON) scripts/scan_shift.py ddc_chan --netlist $(CHAN)/6_final.v --record $(CHAN)/place.log --work $(OWN)/scan_chan

scan-top: $(CHAN)/6_final.def $(TOP)/3_place.def
	$(PYTHON) scripts/scan_shift.py ddc_top --netlist $(TOP_NETLIST) --record $(TOP)/place.log \
		--partition-netlist $(CHAN)/6_final.v --partition-record $(CHAN)/place.log --work $(OWN)/scan_top

# a partition netlist with one scan connection cut must fail on exactly one chain
scan-cut: $(CHAN)/6_final.def
	mkdir -p $(OWN)
	! $(PYTHON) scripts/scan_shift.py ddc_chan --netlist $(CHAN)/6_final.v --record $(CHAN)/place.log \
		--work $(OWN)/scan_cut --cut > $(OWN)/scan_cut.log 2>&1
	grep -q "^1 passed, 1 failed" $(OWN)/scan_cut.log || { cat $(OWN)/scan_cut.log; exit 1; }

xcheck: $(CHAN)/6_final.def $(TOP)/synth.v $(TOP)/3_place.def
	$(PYTHON) scripts/xcheck.py $(XCHECK_VIEWS) --chan-netlist $(CHAN)/6_final.v \
		--top-netlist $(TOP)/synth.v --top-layout $(TOP_NETLIST) --work $(OWN)/xcheck

# the top's stitching record with chain 4 stated one flop longer than stitched must fail on that chain alone
scan-misstated: $(CHAN)/6_final.def $(TOP)/3_place.def
	mkdir -p $(OWN)/scan_misstated
	awk '/^scan: scan_in\[4\] -> scan_out\[4\], [0-9]+ flops/ {$$5 = $$5 + 1} {print}' $(TOP)/place.log \
		> $(OWN)/scan_misstated/place.log
	! $(PYTHON) scripts/scan_shift.py ddc_top --netlist $(TOP_NETLIST) --record $(OWN)/scan_misstated/place.log \
		--partition-netlist $(CHAN)/6_final.v --partition-record $(CHAN)/place.log --work $(OWN)/scan_misstated \
		> $(OWN)/scan_misstated.log 2>&1
	grep -q "^7 passed, 1 failed" $(OWN)/scan_misstated.log && grep -q "^FAIL chain 4: " $(OWN)/scan_misstated.log \
		|| { cat $(OWN)/scan_misstated.log; exit 1; }

# the partition's RTL without the reset of its signature store's clear flag must leave cfg_ready unknown
xcheck-reset:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/xcheck.py chan-rtl --drop-reset rtl/sig_store.sv:clear_busy --work $(OWN)/xcheck_reset \
		> $(OWN)/xcheck_reset.log 2>&1
	grep -q "^FAIL chan-rtl cfg_ready: unknown" $(OWN)/xcheck_reset.log || { cat $(OWN)/xcheck_reset.log; exit 1; }

# flat timing of both levels from their sign-off runs; without the top's sign-off parasitics its placed
# netlist is timed instead, which fails by design
TOP_SIGNOFF ?= $(or $(SIGNOFF_TOP_OUT),build/signoff/ddc_top)
CHAN_SIGNOFF ?= build/signoff/ddc_chan
FLAT_TOP = $(if $(wildcard $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef),--top-netlist $(TOP_SIGNOFF)/layout/final.v \
	--top-parasitics $(TOP_SIGNOFF)/parasitics,--top-netlist $(TOP)/3_place.v --placed)

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_TOP) --chan-netlist $(CHAN_SIGNOFF)/layout/final.v \
		--chan-parasitics $(CHAN_SIGNOFF)/parasitics --work $(OWN)/flat

# the floorplan and scan targets on both routed layouts, as CI holds the placed partition to them
floorplan-routed: floorplan-routed-chan floorplan-routed-top

floorplan-routed-chan: $(CHAN)/cells.json
	$(PYTHON) scripts/check_floorplan.py ddc_chan --def $(CHAN)/6_final.def

floorplan-routed-top: $(TOP)/cells.json
	$(PYTHON) scripts/check_floorplan.py ddc_top --def $(TOP_FINAL).def

# the routed top with u_chan0's scan output cut from the chain behind it must fail that chain
floorplan-chain-bad: $(TOP)/cells.json
	mkdir -p $(OWN)
	sed 's/( u_chan0 scan_out\[0\] )//' $(TOP_FINAL).def > $(OWN)/floorplan_chain_bad.def
	! $(PYTHON) scripts/check_floorplan.py ddc_top --def $(OWN)/floorplan_chain_bad.def > $(OWN)/floorplan_chain_bad.log 2>&1
	grep -q "^FAIL chain scan_in\[0\] -> scan_out\[0\]: u_chan0 chain 0, 0 flops" $(OWN)/floorplan_chain_bad.log \
		|| { cat $(OWN)/floorplan_chain_bad.log; exit 1; }

# the table of each instance's budget margins in the partition budgets document, from the last flat timing run
BUDGET_RUN ?= make flat-timing on top-47 and route-18, release 1.7
budgets-table:
	$(PYTHON) scripts/budget_table.py $(OWN)/flat/budgets.tsv --run "$(BUDGET_RUN)" -o doc/budgets_measured.rst

# The kit's antenna deck in a stricter reading (a diode protects a gate only once the layers so far join it)
# on both GDS files, since the partition's abstract shows the top's router no gate behind a partition pin.
# The top takes about half an hour.
antenna-strict: antenna-strict-chan antenna-strict-top

antenna-strict-chan: $(CHAN)/final.gds
	$(PYTHON) scripts/antenna_strict.py $(CHAN)/final.gds ddc_chan --work $(OWN)/antenna_strict --threads $(THREADS)

antenna-strict-top: $(TOP_FINAL_GDS)
	$(PYTHON) scripts/antenna_strict.py $(TOP_FINAL_GDS) ddc_top --work $(OWN)/antenna_strict --threads $(THREADS)

# the same check on three small layouts: a long input wire without a diode fails in both readings, with a
# diode joined only through Metal2 only in the stricter one, and with a diode on the wire in neither
ANTENNA_CASES := $(OWN)/antenna_cases
antenna-cases:
	mkdir -p $(ANTENNA_CASES)
	$(PYTHON) tests/cases/antenna_strict/make_cases.py $(ANTENNA_CASES)
	! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/antenna_bare.gds antenna_bare \
		--work $(ANTENNA_CASES)/bare > $(ANTENNA_CASES)/bare.log 2>&1
	grep -q "^FAIL antenna-strict antenna_bare: [1-9]" $(ANTENNA_CASES)/bare.log || { cat $(ANTENNA_CASES)/bare.log; exit 1; }
	! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/antenna_m2_diode.gds antenna_m2_diode \
		--work $(ANTENNA_CASES)/m2_diode > $(ANTENNA_CASES)/m2_diode.log 2>&1
	grep -q "^FAIL antenna-strict antenna_m2_diode: [1-9]" $(ANTENNA_CASES)/m2_diode.log || { cat $(ANTENNA_CASES)/m2_diode.log; exit 1; }
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/antenna_m2_diode.gds antenna_m2_diode \
		--work $(ANTENNA_CASES)/m2_diode_stock --stock
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/antenna_m1_diode.gds antenna_m1_diode \
		--work $(ANTENNA_CASES)/m1_diode

# the pins of both routed layouts, and the partition's abstract, against the committed pin plans; a later
# layout of the top can be named in TOP_PINS_DEF
TOP_PINS_DEF ?= $(TOP_FINAL).def

pins-chan: $(CHAN)/6_final.def $(VIEWS)
	$(PYTHON) scripts/pin_check.py $(CHAN)/6_final.def --plan flow/pins/ddc_chan.pins --lef $(CHAN)/views/ddc_chan.lef

pins-top: $(TOP_PINS_DEF)
	$(PYTHON) scripts/pin_check.py $(TOP_PINS_DEF) --plan flow/pins/ddc_top.pins

# The pin check must fail on a layout with one pin moved, one missing and one extra, on one with a changed
# layer and a changed shape, each on exactly those pins, and on a layout that it cannot read.
PINS_BAD := tests/cases/pins_moved

pins-check-bad:
	mkdir -p $(OWN)/pins_bad
	! $(PYTHON) scripts/pin_check.py $(PINS_BAD)/moved.def --plan $(PINS_BAD)/ddc_chan.pins > $(OWN)/pins_bad/moved.log 2>&1
	test $$(grep -c "^FAIL" $(OWN)/pins_bad/moved.log) -eq 3 \
		&& grep -q "^FAIL $(PINS_BAD)/moved.def pin clk: moved to (918720, 360), planned (918240, 360)$$" $(OWN)/pins_bad/moved.log \
		&& grep -q "^FAIL $(PINS_BAD)/moved.def pin pix_valid: missing" $(OWN)/pins_bad/moved.log \
		&& grep -q "^FAIL $(PINS_BAD)/moved.def pin rst_n: extra" $(OWN)/pins_bad/moved.log \
		|| { cat $(OWN)/pins_bad/moved.log; exit 1; }
	! $(PYTHON) scripts/pin_check.py $(PINS_BAD)/reshaped.def --plan $(PINS_BAD)/ddc_chan.pins > $(OWN)/pins_bad/reshaped.log 2>&1
	test $$(grep -c "^FAIL" $(OWN)/pins_bad/reshaped.log) -eq 2 \
		&& grep -q "^FAIL $(PINS_BAD)/reshaped.def pin cfg_ready: layer Metal4, planned Metal2$$" $(OWN)/pins_bad/reshaped.log \
		&& grep -q "^FAIL $(PINS_BAD)/reshaped.def pin flag_die\[2\]: shape (200, 1000), planned (200, 720)$$" \
			$(OWN)/pins_bad/reshaped.log \
		|| { cat $(OWN)/pins_bad/reshaped.log; exit 1; }
	! $(PYTHON) scripts/pin_check.py $(PINS_BAD)/unreadable.def --plan $(PINS_BAD)/ddc_chan.pins > $(OWN)/pins_bad/unreadable.log 2>&1
	grep -q "^FAIL pin clk: cannot read + POLYGON" $(OWN)/pins_bad/unreadable.log || { cat $(OWN)/pins_bad/unreadable.log; exit 1; }
	@echo "pins-check-bad: the pin check failed on the moved, reshaped and unreadable pins, as it must"

# The partition's floorplan must stop on a plan without the port clk and with an entry for no port, and on
# one whose shape for flag_die[2] is 721 units long, which place_pin does not draw as planned. Both runs
# write their databases beside their logs.
PINS_FLOORPLAN_BAD := $(OWN)/pins_floorplan_bad

pins-floorplan-bad: $(CHAN)/synth.v
	mkdir -p $(PINS_FLOORPLAN_BAD)/unplanned $(PINS_FLOORPLAN_BAD)/odd
	sed '/^clk /d' flow/pins/ddc_chan.pins > $(PINS_FLOORPLAN_BAD)/unplanned/ddc_chan.pins
	echo "no_such_port  Metal2  -100  -360  100  360  950880  360  N" >> $(PINS_FLOORPLAN_BAD)/unplanned/ddc_chan.pins
	! PIN_PLAN=$(PINS_FLOORPLAN_BAD)/unplanned/ddc_chan.pins STAGES=$(PINS_FLOORPLAN_BAD)/unplanned LEVEL=ddc_chan \
		OUTLINE=$(OUTLINE) $(call layout,flow/place.tcl,$(PINS_FLOORPLAN_BAD)/unplanned/place.log)
	grep -q "pins: ports without a plan entry: clk, plan entries without a port: no_such_port$$" \
		$(PINS_FLOORPLAN_BAD)/unplanned/place.log || { tail -5 $(PINS_FLOORPLAN_BAD)/unplanned/place.log; exit 1; }
	sed 's/^\(flag_die\[2\] *Metal4 *-100 *-360 *100 *\)360 /\1361 /' flow/pins/ddc_chan.pins > $(PINS_FLOORPLAN_BAD)/odd/ddc_chan.pins
	! PIN_PLAN=$(PINS_FLOORPLAN_BAD)/odd/ddc_chan.pins STAGES=$(PINS_FLOORPLAN_BAD)/odd LEVEL=ddc_chan \
		OUTLINE=$(OUTLINE) $(call layout,flow/place.tcl,$(PINS_FLOORPLAN_BAD)/odd/place.log)
	grep -q "pins: flag_die\[2\] was placed as .*, planned Metal4 821660 0 821860 721$$" \
		$(PINS_FLOORPLAN_BAD)/odd/place.log || { tail -5 $(PINS_FLOORPLAN_BAD)/odd/place.log; exit 1; }
	@echo "pins-floorplan-bad: the floorplan stopped on the unplanned port, the unknown entry and the odd shape, as it must"

