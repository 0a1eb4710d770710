MODEL_DIR := $(BUILD)/murphi
MODEL_FLAGS := --threads 2 --deadlock-detection off --pack-state off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model model-tools
.SECONDARY:

model: model-messages model-pipeline

model-tools:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.c: murphi/%.m | model-tools
	mkdir -p $(MODEL_DIR)
	rumur $(MODEL_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run past five minutes fails, as does any error trace
model-%: $(MODEL_DIR)/%.bin
	timeout 300 $< > $(MODEL_DIR)/$*.out 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.out; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.out
	grep 'states,' $(MODEL_DIR)/$*.out
