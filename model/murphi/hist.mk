# histogram update pipeline model, included from the top makefile

HIST_MODEL_DIR := build/murphi_hist

.PHONY: model-hist model-hist-single

model-hist: $(HIST_MODEL_DIR)/hist_pipe
	$(HIST_MODEL_DIR)/hist_pipe | tee $(HIST_MODEL_DIR)/hist_pipe.log
	grep -q "No error found" $(HIST_MODEL_DIR)/hist_pipe.log

$(HIST_MODEL_DIR)/hist_pipe: model/murphi/hist_pipe.m
	mkdir -p $(HIST_MODEL_DIR)
	rumur --threads 4 --output $(HIST_MODEL_DIR)/hist_pipe.c $<
	cc -O2 -mcx16 -std=c11 -o $@ $(HIST_MODEL_DIR)/hist_pipe.c -lpthread

# the same model with one forwarding register must fail
model-hist-single: model/murphi/hist_pipe.m
	mkdir -p $(HIST_MODEL_DIR)
	sed 's/FWD_DEPTH: 2;/FWD_DEPTH: 1;/' $< > $(HIST_MODEL_DIR)/hist_single.m
	rumur --threads 4 --output $(HIST_MODEL_DIR)/hist_single.c $(HIST_MODEL_DIR)/hist_single.m
	cc -O2 -mcx16 -std=c11 -o $(HIST_MODEL_DIR)/hist_single $(HIST_MODEL_DIR)/hist_single.c -lpthread
	! $(HIST_MODEL_DIR)/hist_single > $(HIST_MODEL_DIR)/hist_single.log
	grep -q "collided with a write" $(HIST_MODEL_DIR)/hist_single.log
