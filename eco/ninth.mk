# Functional ECO of release 1.4 on release 1.3's routed top: NINTH counts every drop. The frozen sources
# stay as released; the patches below are applied to a copy of them, which is synthesized with the
# top's own script for the ECO's reference netlist.

ECO := build/ddc_top-ninth
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/ninth/rtl.patch $(wildcard eco/ninth/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-frozen-src

eco-src: $(ECO_SRC)/applied

# the copy holds rtl/ and tb/ as committed, with the patches applied in order
eco_src.files = $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv)
eco_src.command = rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	echo $(ECO_PATCHES) > $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha256
	$(eco_src.command)

# the released RTL with the ECO's testbench, which must fail on NINTH alone
ECO_FROZEN := $(ECO)/frozen

eco-frozen-src: $(ECO_FROZEN)/applied

eco_frozen.files = eco/ninth/tb.patch $(TOP_RTL) $(wildcard tb/*.sv)
eco_frozen.command = rm -rf $(ECO_FROZEN) && mkdir -p $(ECO_FROZEN) && cp -r rtl tb $(ECO_FROZEN)/ && \
	patch -s -p1 -d $(ECO_FROZEN) < eco/ninth/tb.patch && echo eco/ninth/tb.patch > $(ECO_FROZEN)/applied

$(ECO_FROZEN)/applied: $(STAMPS)/eco_frozen.sha256
	$(eco_frozen.command)
