# MURPHI MODELS

MODEL_DIR := build/formal
MODEL_THREADS := 4
MODEL_VERIFIERS := $(MODEL_DIR)/messages $(MODEL_DIR)/pipeline

.PHONY: model
model: $(MODEL_VERIFIERS)
	sh formal/run_model.sh $(MODEL_DIR)/messages
	sh formal/run_model.sh $(MODEL_DIR)/pipeline

$(addsuffix .c,$(MODEL_VERIFIERS)): $(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
