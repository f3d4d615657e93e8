# Functional ECO of release 1.4 on release 1.3's routed top: NINTH counts every drop. The frozen sources
# stay as released; the patches below are applied to a copy of them, which is synthesized with the
# top's own script for the ECO's reference netlist.

ECO := build/ddc_top-ninth
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/ninth/rtl.patch $(wildcard eco/ninth/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# the copy holds rtl/ and tb/ as committed, with the patches applied in order
eco_src.files = $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv)
eco_src.command = rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	echo $(ECO_PATCHES) > $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha256
	$(eco_src.command)
