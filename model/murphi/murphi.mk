# bin protocol and bank pipeline models, run by make model
MURPHI_DIR := model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := bin_msgs bin_pipe
MURPHI_THREADS ?= 8

.PHONY: murphi
murphi: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.run: $(MURPHI_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a model that needs more than five minutes fails
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.run
	timeout 300 ./$< > $@.part 2>&1 || { tail -60 $@.part; exit 1; }
	grep -q "No error found" $@.part
	grep -E "cover|states," $@.part
	mv $@.part $@
